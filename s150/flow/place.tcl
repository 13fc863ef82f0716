read_db $env(FLOW_DIR)/5_2_stitch.odb
foreach lib $env(SLOW_LIBS) { read_liberty $lib }
read_sdc $env(SDC)
source $env(RC_SETTINGS)
source [file dirname [info script]]/settings.tcl

set_dont_use $barred_cells
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $place_adjustment

# TIE CELLS
# Placement buffers the few shared tie nets of synthesis across the die, and the timer reads no
# slew on a constant net, so repair never mends them. Sign-off does, and read 1.6 ns at flip-flop
# resets. Each tie cell now serves a few inputs beside it.
source [file dirname [info script]]/ties.tcl
share_ties $tie_loads $tie_reach

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$setup_repair} { repair_timing -setup }

# SPARES
source [file dirname [info script]]/spares.tcl
place_spares $spare_cells $spare_tie $spare_pitch $tie_loads

# LEGALIZATION
detailed_placement
check_placement
report_spares $env(FLOW_DIR)/reports/spares.txt $spare_tie

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# The tie cells and spares are made on the database, so the supply rules of the power grid are
# applied again.
global_connect

write_db $env(FLOW_DIR)/5_place.odb
write_def $env(FLOW_DIR)/5_place.def
write_verilog $env(FLOW_DIR)/5_place.v
