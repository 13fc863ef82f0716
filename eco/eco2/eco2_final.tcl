# PATCHED DESIGN
# Release 1.3's final DEF with the spares wired, the stubs cut and the new branches spliced in
foreach lef $env(LEFS) { read_lef $lef }
read_def $env(PATCHED_DEF)
source $env(FLOW_SCRIPTS)/settings.tcl

set reports $env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHECKS
set channel [open $reports/eco2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
check_placement

# AREA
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
source $env(FLOW_SCRIPTS)/clock_nets.tcl
write_clock_nets $reports/clock_nets_routed.txt

write_db $env(FLOW_DIR)/final.odb
write_def $env(FLOW_DIR)/final.def
write_verilog -remove_cells $fill_cells $env(FLOW_DIR)/final.v
