read_db $env(FLOW_DIR)/7_groute.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_nets.tcl

# DETAILED ROUTE
set reports $env(FLOW_DIR)/reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# TRUNK LAYERS
# The router leaves a trunk's guides where two of its pins are close, as where a sink buffer stands
# beside its driver, and joins them on Metal2 and Metal3. Every trunk is therefore routed again with
# Metal4 as the lowest layer, so that below it only the via stacks into the pins remain.
set trunk_bottom [lindex [split $trunk_layers -] 0]
set trunks [clock_trunks]
foreach net $trunks { odb::dbWire_destroy [$net getWire] }
detailed_route -bottom_routing_layer $trunk_bottom -output_drc $reports/route_drc.rpt -verbose 1

set longest 0.0
set over 0
foreach net $trunks {
  set below [longest_below $net $trunk_bottom]
  set longest [expr {max($longest, $below)}]
  if {$below > $pin_reach} { incr over }
}
puts [format "route: %d trunk nets routed from %s up, longest piece below %.2f um, %d over %.2f um" \
  [llength $trunks] $trunk_bottom $longest $over $pin_reach]
check_antennas -report_file $reports/antenna.rpt

write_db $env(FLOW_DIR)/8_route.odb
write_def $env(FLOW_DIR)/8_route.def
