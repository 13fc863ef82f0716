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

# ROUNDS
# Each round repairs on sign-off's extraction, lets only new and resized cells move, and routes
# their nets again.
proc masters_now {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

proc changed_since {masters} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} { dict set changed $name $inst }
  }
  return $changed
}

proc place_and_route {changed} {
  global fill_cells reports trunk_layers pin_reach
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  # A removed cell's nets already lack a pin, which the router mends.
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

  # TRUNK LAYERS
  # Trunks whose buffers changed were routed again above without a floor, so any that runs below
  # Metal4 beyond a pin's reach is routed once more from Metal4 up.
  set trunk_bottom [lindex [split $trunk_layers -] 0]
  set low {}
  foreach net [clock_trunks] {
    if {[longest_below $net $trunk_bottom] > $pin_reach} { lappend low $net }
  }
  if {[llength $low]} {
    foreach net $low { odb::dbWire_destroy [$net getWire] }
    detailed_route -bottom_routing_layer $trunk_bottom -output_drc $reports/eco_drc.rpt -verbose 1
  }
  set longest 0.0
  foreach net [clock_trunks] { set longest [expr {max($longest, [longest_below $net $trunk_bottom])}] }
  puts [format "eco: %d trunk nets routed again from %s up, longest piece below %.2f um" [llength $low] $trunk_bottom $longest]
  return [dict keys $touched]
}

# BEFORE
set before [eco_figures $reports/eco_before.spef]
set masters [masters_now]

# FIRST ROUND
# Clock splits and port register delays, then limits, setup at the slow corner and hold at both,
# against the margin that the flow keeps.
remove_fillers

# CLOCK SLEW
# A clock net whose far pins read above the bound on sign-off's extraction is split: its driver
# becomes the largest tree buffer, and the loads beyond the median distance from it take another
# at their centre. An upper net's driver can be the smallest, since the tree sized it before the
# SRAM and port leads were hung on its net.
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
  insert_buffer -buffer_cell [lindex $tree_buffers end] -net [$net getName] -load_pins [lmap load $far { lindex $load 2 }] \
    -location $centre -buffer_name clock_split_$split -net_name clock_split_$split
  set branch [[lindex [lindex $far 0] 1] getNet]
  if {![llength [clock_sinks $branch]]} { assign_ndr -ndr clock_trunk -net [$branch getName] }
  puts [format "eco: %s split at %.3f ns, %d of %d loads behind clock_split_%d" [$net getName] $worst [llength $far] \
    [llength $loads] $split]
}
# PORT REGISTERS
# Routing leaves some leaves of the port registers early against the mean arrival, which their
# port budgets count from. Each such leaf takes a delay buffer in front of its registers.
set mean [mean_clock_arrival clk slow]
set leaves [dict create]
foreach pattern $port_registers {
  foreach pin [get_pins -quiet $pattern/CLK] {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}
set delayed 0
dict for {name pins} $leaves {
  set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  if {$mean - $latest <= $eco_port_early} continue
  incr delayed
  insert_buffer -buffer_cell $port_buffer -net $name -load_pins $pins -buffer_name port_eco_$delayed -net_name port_eco_$delayed
  # A leaf that now drives the delay buffer alone is a trunk.
  if {![llength [clock_sinks [$block findNet $name]]]} { assign_ndr -ndr clock_trunk -net $name }
}
puts "eco: $delayed leaves of port registers delayed, against the mean arrival [format %.3f $mean] ns"

# ANTENNA DIODES
# Each pin listed in the settings takes a diode beside it on its net.
set diodes 0
foreach name $antenna_diode_pins {
  set term [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] antenna_diode_[incr diodes]]
  [$diode findITerm A] connect [$term getNet]
  set box [$term getBBox]
  $diode setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 4]}]
  $diode setPlacementStatus PLACED
}
puts "eco: $diodes antenna diodes"

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
if {min([dict get $before hold_fast], [dict get $before hold_slow]) < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set touched [place_and_route [changed_since $masters]]

# SECOND ROUND
# The first round's buffers were timed without their wires, so limits, setup and hold are repaired
# once more on a new extraction where they fall short. Extraction at the slow corner reads slews
# above this one, so limits keep the flow's margins in both rounds.
set middle [eco_figures $reports/eco_middle.spef]
puts [format "eco: after the first round setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow" \
  [dict get $middle setup_slow] [dict get $middle hold_fast] [dict get $middle hold_slow]]
if {[dict get $middle setup_slow] < 0 || min([dict get $middle hold_fast], [dict get $middle hold_slow]) < $eco_hold_margin
    || [dict get $middle slew] > 0 || [dict get $middle capacitance] > 0} {
  set round [masters_now]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  # Hold is repaired again only where it fell short. Repair also pads ends that meet the margin
  # narrowly, and this round's buffers land among finished wiring, where the router may not clear them.
  if {min([dict get $middle hold_fast], [dict get $middle hold_slow]) < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set touched [lsort -unique [concat $touched [place_and_route [changed_since $round]]]]
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# CHANGES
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
set changed [concat $added $resized]

# AFTER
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
puts $report "nets_rerouted [llength $touched]"
puts $report "antenna_violations $antennas"
if {![llength $changed] && $removed == 0} { puts $report "no change: every figure was met before the ECO" }
foreach inst $added { puts $report "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized {
  puts $report "resized [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
}
close $report

write_db $env(FLOW_DIR)/9_eco.odb
write_def $env(FLOW_DIR)/9_eco.def
