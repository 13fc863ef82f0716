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
# Nets whose loads the ECO moved, drawn again at the next routing
set rewired {}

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

# Whether a net's wire has a shape or a via above the layer named
proc wired_above {net layer} {
  set limit [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] > $limit} { return 1 }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $limit} {
      return 1
    }
  }
  return 0
}

# Violations that a route report gives, and the signal nets with wire near them
proc violation_boxes {report} {
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

proc nets_near {boxes margin skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]
  }]
  set found {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set near 0
    while {!$near && [$shapes next $shape]} {
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} { set near 1; break }
      }
    }
    if {$near} { lappend found $net }
  }
  return $found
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
  foreach name $::rewired {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  set ::rewired {}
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

  # SPARE TIES
  # Release 1.4's change is made in Metal1 to Metal3 alone and cuts the spares' tie wiring there, so
  # a tie net that the router took above Metal3 is routed again on guides of Metal2 and Metal3.
  global signal_layers spare_tie_layers
  set high {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_tie_net_* [$net getName]] && [wired_above $net [lindex [split $spare_tie_layers -] end]]} {
      lappend high $net
    }
  }
  if {[llength $high]} {
    set_routing_layers -signal $spare_tie_layers -clock $trunk_layers
    global_route -start_incremental
    foreach net $high { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  set still [lmap net $high {
    expr {[$net getWire] eq "NULL" || [wired_above $net [lindex [split $spare_tie_layers -] end]] ? [$net getName] : [continue]}
  }]
  puts "eco: [llength $high] spare tie nets routed again on $spare_tie_layers, [llength $still] unrouted or still above"

  # ROUTE REPAIR
  # The router can leave a short beside a new cell that routing the same nets again does not clear,
  # so the signal nets near each violation are routed again, in a wider window each round, as in
  # the routing stage.
  set trunk_names [dict create]
  foreach net [clock_trunks] { dict set trunk_names [$net getName] 1 }
  foreach margin {1.0 2.0 4.0 8.0 16.0} {
    set boxes [violation_boxes $reports/eco_drc.rpt]
    if {![llength $boxes]} break
    set nets [nets_near $boxes $margin $trunk_names]
    puts [format "eco: %d violations, %d signal nets within %.1f um routed again" [llength $boxes] [llength $nets] $margin]
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  return [dict keys $touched]
}

# BEFORE
set before [eco_figures $reports/eco_before.spef]
set masters [masters_now]

# FIRST ROUND
# Clock splits and antenna diodes, then limits, setup at the slow corner and hold at both, against
# the margin that the flow keeps.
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
# Port budgets count from the mean arrival at slow, midway between each register's early and late
# arrival, so a port register's latency is read the same way. A leaf whose latest port register
# lies more than eco_port_early ahead of the mean takes the number of delay buffers in front of its
# registers that brings it nearest the mean. The clock splits speed up every leaf below them, so
# the leaves are read on the second round's extraction, once the splits have their wires.
proc clock_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-+0-9.eE]+):([-+0-9.eE]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# {leaf {pins buffers}} of the leaves to move, and the spread of all port registers around the mean
# at slow. A leaf with a register more than eco_port_early from the mean at either corner takes the
# count of delay buffers that brings its registers nearest the mean at both, or loses delay buffers
# ahead of it (a negative count), which the tree stage put in on placement estimates. A buffer's
# delay at fast is taken as its slow delay scaled by the ratio of the two corners' means.
proc port_plan {} {
  global port_registers port_step eco_port_early
  set mean [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  set step_fast [expr {$port_step * $mean_fast / $mean}]
  set leaves [dict create]
  foreach pattern $port_registers {
    foreach pin [get_pins -quiet $pattern/CLK] {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  if {![dict size $leaves]} { error "no port register matches $port_registers" }
  set plan [dict create]
  set offsets {}
  dict for {name pins} $leaves {
    set slow [lmap pin $pins { expr {[clock_latency $pin slow] - $mean} }]
    set fast [lmap pin $pins { expr {[clock_latency $pin fast] - $mean_fast} }]
    lappend offsets {*}$slow
    set ends [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    if {[tcl::mathfunc::max {*}[lmap end $ends { expr {abs($end)} }]] <= $eco_port_early} continue
    set best 0
    set least Inf
    foreach count {0 1 -1 2 -2 3 -3 4 -4} {
      lassign $ends low_slow high_slow low_fast high_fast
      set worst [expr {max(abs($low_slow + $count * $port_step), abs($high_slow + $count * $port_step),
        abs($low_fast + $count * $step_fast), abs($high_fast + $count * $step_fast))}]
      if {$worst < $least} { set least $worst; set best $count }
    }
    if {$best != 0} { dict set plan $name [list $pins $best] }
  }
  list $plan $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

# A delay buffer ahead of a leaf goes, and the leaf's loads move to the net above it, which then
# reaches registers and loses the trunk rule. Its wire is drawn again in the next routing.
proc remove_delay {net} {
  set driver ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
  if {$driver eq "" || ![string match *_delay* [$driver getName]] && ![string match port_eco_* [$driver getName]]} { return "" }
  set above [[$driver findITerm A] getNet]
  if {$above eq "NULL" || [llength [$above getITerms]] != 2} { return "" }
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  foreach term [$driver getITerms] { if {[$term getNet] ne "NULL"} { $term disconnect } }
  odb::dbInst_destroy $driver
  foreach term $loads {
    $term disconnect
    $term connect $above
  }
  odb::dbNet_destroy $net
  $above setNonDefaultRule NULL
  lappend ::rewired [$above getName]
  return $above
}

proc delay_port_leaves {plan} {
  global port_buffer
  set block [ord::get_db_block]
  set leaf 0
  set removed 0
  dict for {name entry} $plan {
    lassign $entry pins count
    incr leaf
    set net $name
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $port_buffer -net $net -load_pins $pins -buffer_name port_eco_${leaf}_$index \
        -net_name port_eco_${leaf}_$index
      # A net that now drives the delay buffer alone is a trunk.
      if {![llength [clock_sinks [$block findNet $net]]]} { assign_ndr -ndr clock_trunk -net $net }
      set net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
    }
    set db_net [$block findNet $name]
    for {set index 0} {$index < -$count} {incr index} {
      set db_net [remove_delay $db_net]
      if {$db_net eq ""} break
      incr removed
    }
  }
  return $removed
}

# A delayed register's data and scan inputs from registers on other leaves lose hold by the delay.
# Each such input below the hold margin at either corner takes a delay cell in front of it.
proc pad_port_holds {plan} {
  global eco_hold_margin port_hold_cell
  set padded 0
  dict for {name entry} $plan {
    if {[lindex $entry 1] < 0} continue
    foreach clock [lindex $entry 0] {
      set register [get_cells -of_objects $clock]
      foreach input [get_pins -quiet -of_objects $register -filter "direction == input"] {
        if {[get_property $input lib_pin_name] ni {D SCD}} continue
        set slack [get_property $input slack_min]
        if {$slack eq "INF" || $slack >= $eco_hold_margin} continue
        insert_buffer -buffer_cell $port_hold_cell -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
          -buffer_name port_hold_$padded -net_name port_hold_$padded
        puts [format "eco: %s hold %.3f ns, a delay cell in front" [get_full_name $input] $slack]
        incr padded
      }
    }
  }
  return $padded
}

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

# PORT ROUND
# The port register leaves are read on a new extraction, once the clock splits have their wires,
# and the leaves still early take their delay buffers, which are routed before the last round.
set middle [eco_figures $reports/eco_middle.spef]
puts [format "eco: after the first round setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow" \
  [dict get $middle setup_slow] [dict get $middle hold_fast] [dict get $middle hold_slow]]
lassign [port_plan] ports mean lowest highest
puts [format "eco: after the first round port registers %.3f to %.3f ns around the mean %.3f ns at slow" $lowest $highest $mean]
if {[dict size $ports]} {
  set round [masters_now]
  remove_fillers
  set removed [delay_port_leaves $ports]
  set buffers [tcl::mathop::+ 0 {*}[lmap {name entry} $ports { expr {max(0, [lindex $entry 1])} }]]
  puts "eco: [dict size $ports] leaves of port registers moved, $buffers delay buffers added and $removed removed"
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  puts "eco: [pad_port_holds $ports] inputs of delayed registers padded for hold"
  set touched [lsort -unique [concat $touched [place_and_route [changed_since $round]]]]
  set middle [eco_figures $reports/eco_ports.spef]
  puts [format "eco: after the port round setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow" \
    [dict get $middle setup_slow] [dict get $middle hold_fast] [dict get $middle hold_slow]]
}

# LAST ROUND
# The earlier rounds' buffers were timed without their wires, so limits, setup and hold are
# repaired once more on a new extraction where they fall short. Extraction at the slow corner
# reads slews above this one, so limits keep the flow's margins in every round.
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
lassign [port_plan] ports mean lowest highest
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
puts $report [format "port_registers_ns %.3f to %.3f around the mean %.3f at slow" $lowest $highest $mean]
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
