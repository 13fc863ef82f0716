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

# ROUTE REPAIR
# The trunk pass can leave a few signal shorts beside the trunks' via stacks, which routing the
# same nets again does not clear. The signal nets with wire near each violation are routed again,
# in a wider window each round.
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

set trunk_names [dict create]
foreach net $trunks { dict set trunk_names [$net getName] 1 }
foreach margin {1.0 2.0 4.0} {
  set boxes [violation_boxes $reports/route_drc.rpt]
  if {![llength $boxes]} break
  set nets [nets_near $boxes $margin $trunk_names]
  puts [format "route repair: %d violations, %d signal nets within %.1f um routed again" [llength $boxes] [llength $nets] $margin]
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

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
