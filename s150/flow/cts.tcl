read_db $env(FLOW_DIR)/5_place.odb
source [file dirname [info script]]/corners.tcl
read_sdc $env(SDC)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_nets.tcl

set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $place_adjustment

# CLOCK TREE
# Both trees grow from the clock pins in the north gap. The trunk rule is given below, net by net,
# so the builder puts on none of its own.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cluster_size -buf_list $tree_buffers \
  -sink_clustering_buffer $leaf_buffer -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]

# UPPER TREE DRIVERS
# The builder sizes the upper nets, which run between clock gates and the buffers above their
# leaves, by placement estimates that read a third below the routed slew. A driver whose net is
# slower than the bound takes the next larger tree buffer.
estimate_parasitics -placement
set upsized 0
foreach net [clock_network] {
  set worst 0.0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst]; continue }
    set pin [get_pins -quiet [$term getName]]
    if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$driver eq "" || $worst <= $tree_net_slew} continue
  set master [[$driver getMaster] getName]
  set index [lsearch -exact $tree_buffers $master]
  if {$index < 0 || $index == [llength $tree_buffers] - 1} continue
  set larger [lindex $tree_buffers [expr {$index + 1}]]
  replace_cell [$driver getName] $larger
  puts [format "clock tree: %s on %s from %s to %s at %.3f ns" [$driver getName] [$net getName] $master $larger $worst]
  incr upsized
}
puts "clock tree: $upsized upper drivers upsized"

# CLOCK BALANCE
# pclk has a far smaller tree than clk, so buffers at its pin delay it until both reach their
# registers together. The crossings between them then keep their full cycle for setup and need
# no hold padding.
set ::clock_tree_built 1
set pin_box [[lindex [[[ord::get_db_block] findBTerm pclk] getBPins] 0] getBBox]
set pin_place [list [ord::dbu_to_microns [$pin_box xMin]] [expr {[ord::dbu_to_microns [$pin_box yMin]] - 10}]]
set delays 0
while {1} {
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival pclk slow]}]
  puts [format "clock balance: pclk %.3f ns ahead of clk after %d buffers" $lag $delays]
  if {$lag < $balance_step / 2 || $delays >= 20} break
  set root [[[ord::get_db_block] findBTerm pclk] getNet]
  set buffer [insert_buffer -buffer_cell $balance_buffer -net [$root getName] -location $pin_place \
    -buffer_name pclk_balance -net_name pclk_balance]
  set_dont_touch $buffer
  incr delays
}

# PLANNED ARRIVALS
# A group of clock pins that must arrive at a planned time is moved up its branch to the buffer
# net that arrives before that time, and driven there by a buffer of its own beside the pins.
# The walk passes buffers only, so that no pin changes its clock gate. A group that is still
# early takes delay buffers in front of it.
proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc arrival_of {term} {
  get_property [get_pins [escaped "[[$term getInst] getName]/[[$term getMTerm] getName]"]] arrival_max_rise
}

proc group_arrival {terms} { tcl::mathfunc::max {*}[lmap term $terms { arrival_of $term }] }

# A tree buffer left without loads goes, and so does each one above it that is then left bare.
proc drop_unloaded {net} {
  global tree_buffers
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {[lsearch -exact $tree_buffers [[$inst getMaster] getName]] < 0} return
    set above [[$inst findITerm A] getNet]
    foreach term [$inst getITerms] { if {[$term getNet] ne "NULL"} { $term disconnect } }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$above eq "NULL"} return
    set net $above
  }
}

proc plan_arrival {terms target buffer buffer_delay location name} {
  global tree_buffers max_fanout
  set leaf [[lindex $terms 0] getNet]
  set chosen $leaf
  set net $leaf
  while {[group_arrival $terms] > $target} {
    set driver [driver_of $net]
    if {$driver eq "" || [lsearch -exact $tree_buffers [[[$driver getInst] getMaster] getName]] < 0} break
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [driver_of $above]
    if {$above_driver eq ""} break
    set net $above
    # A net at the fanout limit is passed for the one above it.
    if {[llength [$above getITerms]] > $max_fanout} continue
    set chosen $above
    if {[arrival_of $above_driver] + $buffer_delay <= $target} break
  }
  if {$chosen ne $leaf} {
    set before [lsort -unique [lmap term $terms { $term getNet }]]
    foreach term $terms {
      $term disconnect
      $term connect $chosen
    }
    set pins [lmap term $terms { get_pins [escaped "[[$term getInst] getName]/[[$term getMTerm] getName]"] }]
    if {[llength $pins] == 1} {
      insert_buffer -buffer_cell $buffer -net [$chosen getName] -load_pins $pins -location $location \
        -buffer_name ${name}_lead -net_name ${name}_lead
    } else {
      insert_buffer -buffer_cell $buffer -net [$chosen getName] -load_pins $pins -location $location \
        -buffer_name ${name}_lead -net_name ${name}_lead
    }
    foreach net $before { drop_unloaded $net }
    estimate_parasitics -placement
  }
  return [expr {$chosen ne $leaf}]
}

proc delay_arrival {terms target buffer step name} {
  set count 0
  while {$target - [group_arrival $terms] > $step / 2 && $count < 4} {
    set pins [lmap term $terms { get_pins [escaped "[[$term getInst] getName]/[[$term getMTerm] getName]"] }]
    insert_buffer -buffer_cell $buffer -net [[[lindex $terms 0] getNet] getName] -load_pins $pins \
      -buffer_name ${name}_delay$count -net_name ${name}_delay$count
    estimate_parasitics -placement
    incr count
  }
  return $count
}

proc centre_of {terms} {
  set xs [lmap term $terms { [$term getBBox] xCenter }]
  set ys [lmap term $terms { [$term getBBox] yCenter }]
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# SRAM CLOCK LEAD
# Each SRAM's clock pin arrives the planned lead before its read capture flip-flops, through a
# buffer beside the pin, which also gives the pin a low slew.
estimate_parasitics -placement
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set moved 0
set index 0
foreach macro $macros {
  incr index
  set name [$macro getName]
  set wrapper [string range $name 0 end-[string length u_macro]]
  set captures [lmap pin [get_pins -quiet -of_objects [get_cells -quiet [escaped $wrapper]read_data_q*] \
    -filter "lib_pin_name == CLK"] { get_property $pin arrival_max_rise }]
  if {![llength $captures]} { error "no read capture flip-flop beside $name" }
  set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  set pin [$macro findITerm A_CLK]
  set box [$macro getBBox]
  lassign [centre_of [list $pin]] x y
  if {$y - [ord::dbu_to_microns [$box yMin]] < [ord::dbu_to_microns [$box yMax]] - $y} {
    set place [list $x [expr {[ord::dbu_to_microns [$box yMin]] - 5.0}]]
  } else {
    set place [list $x [expr {[ord::dbu_to_microns [$box yMax]] + 5.0}]]
  }
  incr moved [plan_arrival [list $pin] [expr {$capture - $macro_clock_lead}] $macro_clock_buffer $macro_buffer_delay \
    $place sram_clock_$index]
  delay_arrival [list $pin] [expr {$capture - $macro_clock_lead}] $port_buffer $port_step sram_clock_$index
  set arrival [arrival_of $pin]
  puts [format "sram clock: %s at %.3f ns, %.3f ns ahead of its captures, slew %.3f ns" $name $arrival \
    [expr {$capture - $arrival}] [get_property [get_pins [escaped $name]/A_CLK] slew_max]]
}
puts "sram clock: $moved of [llength $macros] clock pins moved up their branch"

# PORT REGISTERS
# Port budgets count from the mean arrival, so the registers next to the clk ports are held to it,
# a leaf at a time: the west input registers, the link's skid and output registers, which take
# gs_ready 3.5 ns into the cycle, and the event outputs.
# The leaves are compared by their late arrivals, so the mean is taken over late arrivals too. The
# constraints' mean lies midway between early and late, about 0.15 ns below it at slow.
set mean [expr {[tcl::mathop::+ {*}[lmap pin [all_registers -clock clk -clock_pins] { get_property $pin arrival_max_rise }]] \
  / [llength [all_registers -clock clk -clock_pins]] - $port_clock_offset}]
set leaves [dict create]
foreach pattern $port_registers {
  foreach pin [get_pins -quiet $pattern/CLK] {
    set term [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$term getNet] getName] $term
  }
}
if {![dict size $leaves]} { error "no port register matches $port_registers" }
# Late leaves are raised by their leaf buffers, a few under one new buffer, and every leaf that is
# then early takes delay buffers.
set late {}
dict for {net terms} $leaves {
  if {[group_arrival $terms] > $mean + $port_clock_window} { lappend late [[driver_of [$block findNet $net]] getInst] }
}
# Leaves are grouped by place, in columns of 200 um from west to east and by y within a column.
proc place_order {a b} {
  set column [expr {[[$a getBBox] xMin] / 200000 - [[$b getBBox] xMin] / 200000}]
  if {$column != 0} { return $column }
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}
set late [lsort -command place_order $late]
set raised 0
set index 0
for {set first 0} {$first < [llength $late]} {incr first $port_group} {
  set leaf_inputs [lmap inst [lrange $late $first [expr {$first + $port_group - 1}]] { $inst findITerm A }]
  set sinks [concat {*}[lmap term $leaf_inputs {
    set out [lindex [lmap it [[$term getInst] getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    lmap it [[$out getNet] getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }
  }]]
  set depth [expr {[group_arrival $sinks] - [group_arrival $leaf_inputs]}]
  incr raised [plan_arrival $leaf_inputs [expr {$mean - $depth}] $port_lead_buffer $port_buffer_delay [centre_of $leaf_inputs] \
    port_clock_[incr index]]
}
set delayed 0
dict for {net terms} $leaves {
  incr delayed [delay_arrival $terms [expr {$mean - $port_clock_window / 2}] $port_buffer $port_step port_clock_[incr index]]
}
estimate_parasitics -placement
set spread {}
foreach pattern $port_registers {
  foreach pin [get_pins -quiet $pattern/CLK] { lappend spread [expr {[get_property $pin arrival_max_rise] - $mean}] }
}
puts [format "port registers: %d groups of leaves raised, %d delay buffers, arrivals %.3f to %.3f ns around the mean %.3f ns" \
  $raised $delayed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $mean]

# TRUNKS
# Every clock net that reaches no register or macro is a trunk. It takes twice the width and
# spacing on Metal4 and Metal5, to which routing holds it.
create_ndr -name clock_trunk -width [list Metal4:Metal5 $trunk_width] -spacing [list Metal4:Metal5 $trunk_spacing]
set trunks [clock_trunks]
foreach net $trunks { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "clock tree: [llength $trunks] trunk nets on the double-width rule"
report_cts

# PORT BUDGETS
# The SDC is read again with the tree in place, so that port delays count from the mean arrival.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Cells off the critical paths are sized down while every path keeps the recovery margin, and
# hold is padded after that, only where an end is below its margin. Recovery sizes down to the
# bare slew limit, which a long scan net then broke in sign-off (0.88 ns), so the limits are
# repaired again with the place stage's margins.
estimate_parasitics -placement
if {$setup_repair} {
  repair_timing -setup
  repair_timing -recover_power 100 -setup_margin $recover_margin
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $env(FLOW_DIR)/6_cts.odb
write_def $env(FLOW_DIR)/6_cts.def
write_clock_nets $env(FLOW_DIR)/reports/clock_nets.txt
