read_db $env(FLOW_DIR)/9_eco.odb
source [file dirname [info script]]/settings.tcl

set reports $env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHECKS
# The router writes one 'violation type' entry per marker left at the end of the ECO's route, and
# an empty file when it is clean.
set channel [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
check_placement

# AREA
# Utilization counts cells and macros over the core, without fill.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set summary [open $reports/route_summary.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $summary

# CLOCK TREE RECORD
source [file dirname [info script]]/clock_nets.tcl
write_clock_nets $reports/clock_nets_routed.txt

# HAND-OFF
# The netlist leaves out fill, which has no function.
write_db $env(FLOW_DIR)/final.odb
write_def $env(FLOW_DIR)/final.def
write_verilog -remove_cells $fill_cells $env(FLOW_DIR)/final.v
