set trunk_layers {Metal4 Metal5}
set least_width 0.40                ;# um, twice the default on Metal4 and Metal5
set least_spacing 0.42              ;# um
# The router tapers a trunk to the default width next to a cell pin and may jog on Metal2 or
# Metal3 to reach it. Such pieces up to one cell row long count as pin access, and longer ones
# fail as routing off the rule.
set access_length 3.78              ;# um

set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} { puts "FAIL $message" }
}

foreach lef $env(LEFS) { read_lef $lef }
read_def $env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# TRUNK RULE
# A rule is the trunk rule where it doubles the default width on both trunk layers.
set trunk_rules {}
foreach rule [$block getNonDefaultRules] {
  set doubled 1
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth]} { set doubled 0 }
  }
  if {$doubled} { lappend trunk_rules [$rule getName] }
}

# CLOCK NETWORK
# From the clock ports through buffers, inverters, delay cells, muxes and clock gates. A net that
# reaches a register or macro clock pin is a leaf, and every other clock net is a trunk.
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} { return 1 }
  if {[regexp {^sg13g2_s?lgcp_} $name] && $pin eq "CLK"} { return 1 }
  if {[regexp {^sg13g2_mux} $name] && $pin ne "S"} { return 1 }
  return 0
}

set clock_nets [dict create]
set queue {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the clock port $port"
    continue
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    if {![passes_clock $iterm]} {
      set leaf 1
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
  dict set clock_nets [$net getName] [list $net $leaf]
}

set trunks {}
set bare {}
dict for {name entry} $clock_nets {
  lassign $entry net leaf
  set rule [$net getNonDefaultRule]
  set on_rule [expr {$rule ne "NULL" && [$rule getName] in $trunk_rules}]
  if {[llength $trunk_rules] ? $on_rule : !$leaf} { lappend trunks $net }
  if {!$leaf && !$on_rule} { lappend bare $name }
}
set trunks [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $trunks]
if {![llength $trunk_rules]} { fail "no non-default rule doubles the width on [join $trunk_layers { and }]" }
if {[llength $bare]} { fail "[llength $bare] clock nets above the leaves lack the trunk rule: [lrange [lsort $bare] 0 9]" }
if {![llength $trunks]} { fail "no clock trunk net found" }

# SEGMENTS
# The wire of each trunk, path by path. A path keeps its rule until a via or a new path, and
# patches (RECT) carry no length.
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
proc um {value} { format %.3f [expr {$value / $::dbu}] }
set lowest_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set rows {}
set totals [dict create]
set access 0
set longest_access 0.0
set access_pieces [dict create]
set access_lengths [dict create]
set off_rule 0
set unrouted {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule "NULL"
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {[string is integer -strict $opcode]} { set opcode [lindex $opcodes $opcode] }
    switch -- $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set rule "NULL"
        set previous {}
      }
      RULE { set rule [$decoder getRule] }
      VIA - TECH_VIA {
        set layer [$decoder getLayer]
        set rule "NULL"
      }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
          if {$length > 0} {
            set name [$layer getName]
            set width [expr {($rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]) / $dbu}]
            set spacing [expr {($rule eq "NULL" || [$rule getSpacing] == 0 ? [$layer getSpacing] : [$rule getSpacing]) / $dbu}]
            set on_rule [expr {$name in $trunk_layers && $width >= $least_width - 1e-6 && $spacing >= $least_spacing - 1e-6}]
            set below [expr {[$layer getRoutingLevel] < $lowest_level}]
            if {$on_rule} {
              set kind trunk
              if {![dict exists $totals $name]} { dict set totals $name 0.0 }
              dict set totals $name [expr {[dict get $totals $name] + $length}]
            } elseif {($below || $name in $trunk_layers) && $length <= $access_length} {
              set kind access
              incr access
              set longest_access [expr {max($longest_access, $length)}]
              set key [expr {$below ? "below" : "taper"}]
              dict incr access_pieces "$key $name"
              if {![dict exists $access_lengths "$key $name"]} { dict set access_lengths "$key $name" 0.0 }
              dict set access_lengths "$key $name" [expr {max([dict get $access_lengths "$key $name"], $length)}]
            } else {
              set kind off-rule
              incr off_rule
              fail [format "%s: %.3f um on %s at width %.3f and spacing %.3f um" [$net getName] $length $name $width $spacing]
            }
            if {$kind ne "access"} {
              lappend rows [format "%-32s %-8s %-7s %6.3f %7.3f %9.3f  %s %s  %s %s" [$net getName] $kind $name $width $spacing \
                $length {*}[lmap value $previous { um $value }] {*}[lmap value $point { um $value }]]
            }
          }
        }
        set previous $point
      }
      RECT - ITERM - BTERM {}
      END_DECODE { break }
      default {
        fail "[$net getName]: unknown wire opcode $opcode"
        break
      }
    }
  }
}
if {[llength $unrouted]} { fail "[llength $unrouted] trunk nets are not routed: [lrange $unrouted 0 9]" }

# RECORD
set record [open $env(RECORD) w]
puts $record "Generated by scripts/clock_trunks.tcl from $env(DEF) (make own-checks). Do not edit."
puts $record ""
puts $record "Trunk rule: [join $trunk_rules {, }], at least $least_width um wide and $least_spacing um apart on [join $trunk_layers { and }]."
puts $record [format "Trunk nets: %d, with %s on the rule." [llength $trunks] \
  [join [lmap {name length} $totals { format "%.1f um on %s" $length $name }] " and "]]
puts $record [format "Pin access at the default width, not listed: %d pieces, the longest %.3f um, against an allowance of %.2f um." \
  $access $longest_access $access_length]
foreach key [lsort [dict keys $access_pieces]] {
  lassign $key kind name
  set where [expr {$kind eq "below" ? "via stacks into pins on $name, below the trunk layers" : "tapers at the default width on $name next to pins"}]
  puts $record [format "  %s: %d pieces, the longest %.3f um." $where [dict get $access_pieces $key] [dict get $access_lengths $key]]
}
if {![llength [lsearch -all -index 0 [dict keys $access_pieces] below]]} {
  puts $record "  Nothing of the trunks lies below [lindex $trunk_layers 0]."
}
puts $record [format "Off the rule: %d pieces." $off_rule]
if {$off_rule == 0} {
  puts $record "Below [lindex $trunk_layers 0] the trunks have only their ways into cell pins, none longer than the allowance."
}
puts $record ""
puts $record [format "%-32s %-8s %-7s %6s %7s %9s  %s" net kind layer width spacing length "from (x y) to (x y), um"]
foreach row $rows { puts $record $row }
close $record

puts [format "clock trunks: %d nets, %d segments recorded in %s, %d pin access pieces up to %.3f um" \
  [llength $trunks] [llength $rows] $env(RECORD) $access $longest_access]
if {[llength $failures]} {
  puts "FAIL [llength $failures] trunk failures"
  exit 1
}
puts "PASS every trunk segment lies on [join $trunk_layers { or }] at $least_width um or wider with $least_spacing um spacing"
