read_db $env(FLOW_DIR)/8_route.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/extraction.tcl
source [file dirname [info script]]/clock_nets.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

set reports $env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Worst slacks and limit violations on sign-off's parasitics
proc eco_figures {spef} {
  extract_signoff_parasitics $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  list setup_slow [worst_slack -max -corner slow] hold_fast [worst_slack -min -corner fast] \
    hold_slow [worst_slack -min -corner slow] slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]
}

# BEFORE
set before [eco_figures $reports/eco_before.spef]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# REPAIR
# Limits, then setup at the slow corner and hold at both, against the margin that the flow keeps.
# Limits keep the flow's margins too, since sign-off's extraction reads slews above this one.
remove_fillers

# CLOCK SLEW
# A clock net whose far pins read above the bound on sign-off's extraction is split: its driver
# becomes the largest tree buffer, and the loads beyond the median distance from it take another
# at their centre, since an upper net's driver can be the smallest.
set split 0
foreach net [clock_network] {
  set driver ""
  set loads {}
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst]; continue }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
    if {$pin eq ""} continue
    lappend loads [list $term $pin]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$driver eq "" || $worst <= $eco_clock_slew || [llength $loads] < 2} continue
  set origin [$driver getLocation]
  set ranked [lsort -real -index 0 [lmap load $loads {
    set box [[lindex $load 0] getBBox]
    list [expr {abs([$box xCenter] - [lindex $origin 0]) + abs([$box yCenter] - [lindex $origin 1])}] {*}$load
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set xs [lmap load $far { [[lindex $load 1] getBBox] xCenter }]
  set ys [lmap load $far { [[lindex $load 1] getBBox] yCenter }]
  set centre [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  incr split
  if {[[$driver getMaster] getName] in $tree_buffers} { replace_cell [$driver getName] [lindex $tree_buffers end] }
  set master [lindex $tree_buffers end]
  insert_buffer -buffer_cell $master -net [$net getName] -load_pins [lmap load $far { lindex $load 2 }] \
    -location $centre -buffer_name clock_split_$split -net_name clock_split_$split
  set branch [[lindex [lindex $far 0] 1] getNet]
  if {![llength [clock_sinks $branch]]} { assign_ndr -ndr clock_trunk -net [$branch getName] }
  puts [format "eco: %s split at %.3f ns, %d of %d loads behind clock_split_%d" [$net getName] $worst [llength $far] \
    [llength $loads] $split]
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
# Hold repair also pads ends that already meet the margin narrowly, so it runs only where an end
# is below the margin at either corner.
if {min([dict get $before hold_fast], [dict get $before hold_slow]) < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# PORT BUFFERS
# Repair can leave some loads of an input port's buffer on the port's own net, as it did with the
# first stage of prst_n's synchronizer. Those loads take a buffer of their own beside the port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk pclk}} continue
  set buffered 0
  set pins {}
  foreach term [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$term getInst] getMaster] getName]]} {
      set buffered 1
    } else {
      lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
    }
  }
  if {!$buffered || ![llength $pins]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins $pins \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name port_buffer -net_name port_buffer
  puts "eco: [llength $pins] loads of port [$bterm getName] behind a buffer of their own"
}

# PLACEMENT AND ROUTING
# Only new and resized cells may move, so the wires of all others stay sound. The nets of changed
# cells lose their wires and are routed again. A removed cell's nets already lack a pin, which the
# router mends.
proc changed_since {masters} {
  set added {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne $master} {
      lappend resized $inst
    }
  }
  set changed [dict create]
  foreach inst [concat $added $resized] { dict set changed [$inst getName] $inst }
  return $changed
}

proc place_and_route {changed} {
  global fill_cells reports
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  set touched [dict create]
  foreach inst [dict values $changed] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  return $touched
}

set touched [place_and_route [changed_since $masters]]

# TRUNK LAYERS
# The router's repairs can move a trunk that no change touched onto Metal2 or Metal3 beside a new
# cell. A trunk left below Metal4 for more than a pin's reach is routed again from Metal4 up, as in
# the routing stage. So is one drawn at the default width on Metal4 or Metal5 beyond a pin's reach,
# which the router can leave next to a port.
# Longest piece of a net's wire on a trunk layer without its non-default rule, in um
proc longest_off_rule {net} {
  global trunk_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  lassign [split $trunk_layers -] bottom top
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule NULL
  set previous {}
  set longest 0.0
  set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  while {1} {
    set opcode [$decoder next]
    if {[string is integer -strict $opcode]} { set opcode [lindex $opcodes $opcode] }
    if {$opcode eq "END_DECODE"} break
    switch -- $opcode {
      PATH - JUNCTION - SHORT - VWIRE { set layer [$decoder getLayer]; set rule NULL; set previous {} }
      RULE { set rule [$decoder getRule] }
      VIA - TECH_VIA { set layer [$decoder getLayer]; set rule NULL }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        set level [$layer getRoutingLevel]
        if {[llength $previous] && $rule eq "NULL" && $level >= $low && $level <= $high} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
          set longest [expr {max($longest, $length)}]
        }
        set previous $point
      }
    }
  }
  return $longest
}

# A trunk still off the rule after one pass is routed again alone, up to three passes.
proc route_trunks {} {
  global trunk_layers pin_reach reports
  set trunk_bottom [lindex [split $trunk_layers -] 0]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set strayed [lmap net [clock_trunks] {
      expr {[longest_below $net $trunk_bottom] > $pin_reach || [longest_off_rule $net] > $pin_reach ? $net : [continue]}
    }]
    if {![llength $strayed]} break
    foreach net $strayed { odb::dbWire_destroy [$net getWire] }
    detailed_route -bottom_routing_layer $trunk_bottom -output_drc $reports/eco_drc.rpt -verbose 1
    puts "eco: pass $pass, [llength $strayed] trunk nets routed again from $trunk_bottom up"
  }
}
route_trunks

# LIMITS AGAIN
# Trunks routed again can push signal wires aside after the limits were repaired, so limits are
# read once more on a new extraction, and any that is missed is repaired in a round of its own.
set middle [eco_figures $reports/eco_middle.spef]
if {![info exists eco_limits_again]} { set eco_limits_again 0 }
if {[dict get $middle slew] > 0 || [dict get $middle capacitance] > 0 || $eco_limits_again} {
  set round [dict create]
  foreach inst [$block getInsts] { dict set round [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set again [changed_since $round]
  set touched [dict merge $touched [place_and_route $again]]
  route_trunks
  puts "eco: limits repaired again, [dict size $again] cells changed"
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# AFTER
set added {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {[string match sg13g2_fill_* $master]} continue
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized $inst
  }
}
set removed 0
dict for {name master} $masters {
  if {![string match sg13g2_fill_* $master] && ![dict exists $present $name]} { incr removed }
}
set changed [dict create]
foreach inst [concat $added $resized] { dict set changed [$inst getName] $inst }

set after [eco_figures $reports/eco_after.spef]
set report [open $reports/eco.txt w]
puts $report "ECO on the routed design, on sign-off's extraction, setup at slow, hold at fast and slow"
puts $report [format "hold margin %.3f ns" $eco_hold_margin]
puts $report [format "%-12s %10s %10s" figure before after]
foreach key {setup_slow hold_fast hold_slow} {
  puts $report [format "%-12s %10.3f %10.3f" ${key}_ns [dict get $before $key] [dict get $after $key]]
}
foreach key {slew capacitance} {
  puts $report [format "%-12s %10d %10d" ${key}_violations [dict get $before $key] [dict get $after $key]]
}
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_removed $removed"
puts $report "nets_rerouted [dict size $touched]"
puts $report "antenna_violations $antennas"
if {![dict size $changed] && $removed == 0} { puts $report "no change: every figure was met before the ECO" }
foreach inst $added { puts $report "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized {
  puts $report "resized [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
}
close $report

write_db $env(FLOW_DIR)/9_eco.odb
write_def $env(FLOW_DIR)/9_eco.def
