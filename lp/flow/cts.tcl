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
repair_timing -setup
repair_timing -recover_power 100 -setup_margin $recover_margin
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
