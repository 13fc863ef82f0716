# Nets of the clock network, from the clock ports through buffers, inverters and clock gates
proc clock_network {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue [lmap port {clk pclk} { [$block findBTerm $port] getNet }]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set passes [regexp {^sg13g2_(buf|inv)_} $master]
      if {[string match sg13g2_slgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} { set passes 1 }
      if {!$passes} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  dict values $found
}

# Register and macro clock pins on a net
proc clock_sinks {net} {
  lmap term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {![$term isInputSignal]} continue
    if {[$master isBlock] || [regexp {^sg13g2_sdfrbpq?_} [$master getName]]} { set term } else { continue }
  }
}

proc clock_trunks {} {
  lmap net [clock_network] { expr {[llength [clock_sinks $net]] ? [continue] : $net} }
}

# Signal wire length of a net by layer and width, in um
proc wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set long [expr {max([$shape getDX], [$shape getDY])}]
    set wide [expr {min([$shape getDX], [$shape getDY])}]
    set key [format "%s %.2f" [[$shape getTechLayer] getName] [expr {$wide / double($dbu)}]]
    set before [expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0.0}]
    dict set lengths $key [expr {$before + ($long - $wide) / double($dbu)}]
  }
  return [lsort -stride 2 -index 0 $lengths]
}

# Longest piece of a net's wire on the layers below the one named, in um
proc longest_below {net layer} {
  set limit [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set longest 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $longest }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $limit} continue
    set length [expr {(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / double($dbu)}]
    set longest [expr {max($longest, $length)}]
  }
  return $longest
}

# One line a clock net: kind, rule, driver, sinks and wire on each layer
proc write_clock_nets {file} {
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out [format "%-8s %-12s %-40s %-18s %5s  %s" kind rule net driver loads "wire um by layer and width"]
  foreach net [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [clock_network]] {
    set kind [expr {[llength [clock_sinks $net]] ? "leaf" : "trunk"}]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set driver port
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [[[$term getInst] getMaster] getName] } else { incr loads }
    }
    set layers [join [lmap {key length} [wire_by_layer $net] { format "%s wide %.1f" $key $length }] ", "]
    puts $out [format "%-8s %-12s %-40s %-18s %5d  %s" $kind $rule [$net getName] $driver $loads $layers]
  }
  close $out
}
