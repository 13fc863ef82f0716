read_db $env(DESIGN_DB)
source [file dirname [info script]]/settings.tcl

# Fill cells hold no device, and the kit's CDL gives them empty subcircuits, so both netlists leave
# them out. Decap, antenna and tie cells hold devices that layout extraction finds, and stay.
write_verilog -remove_cells $fill_cells $env(NETLIST_OUT).part
write_verilog -include_pwr_gnd -remove_cells $fill_cells $env(LVS_NETLIST_OUT).part
file rename -force $env(NETLIST_OUT).part $env(NETLIST_OUT)
file rename -force $env(LVS_NETLIST_OUT).part $env(LVS_NETLIST_OUT)
