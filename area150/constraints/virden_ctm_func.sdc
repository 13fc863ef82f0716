# CLOCKS
# Release 1.7 runs at 150 MHz, rounded down to 6.666 ns so that pclk is exactly twice it.
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name pclk -period 13.332 -waveform {0 6.666} [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
# The slow corner carries the end-of-life derate on late cell delays, clock and data, on top of OCV.
set_timing_derate -early 0.95
if {$::env(SIGNOFF_ROLE) eq "slow"} {
  set_timing_derate -late -cell_delay 1.1235
  set_timing_derate -late -net_delay 1.05
} else {
  set_timing_derate -late 1.05
}

# LIMITS
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# BEAMFORMER INPUT (west)
set_input_delay {*}$clk_edge -max 3.1 [get_ports bf_*]
set_input_delay {*}$clk_edge -min 0 [get_ports bf_*]

# GATE EVENTS AND GRID STREAM (east)
set_input_delay {*}$clk_edge -max 3.5 [get_ports gs_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports gs_ready]
set east_outputs [get_ports {ev_* gs_data* gs_row* gs_valid gs_last}]
set_output_delay {*}$clk_edge -max 3.5 $east_outputs
set_output_delay {*}$clk_edge -min 0 $east_outputs

# AXI4-LITE (north)
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$pclk_edge -max 7.7 $axi_inputs
set_input_delay {*}$pclk_edge -min 0 $axi_inputs
set_output_delay {*}$pclk_edge -max 7.7 $axi_outputs
set_output_delay {*}$pclk_edge -min 0 $axi_outputs

# SCAN PORTS (south)
# The chains do not shift in this mode, so the paths of their ports are cut. They keep a delay on
# their chain's clock, as every port needs one in each mode. Layout puts pclk's flip-flops on the
# last chain.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_edge 0 [get_ports {scan_in[31]}]
set_output_delay {*}$pclk_edge 0 [get_ports {scan_out[31]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# ASYNCHRONOUS INPUTS (north)
# Encoder lines and resets change at any time and land only on two-flop synchronizers, so their
# wires are bounded to one clk period and hold is not checked.
set asynchronous [get_ports {enc_a enc_b enc_index rst_n prst_n}]
set_max_delay 6.666 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# GRID READ
# The 512x64 read needs 7.21 ns derated, more than one clk period allows. The grid control leaves
# each bank idle in the cycle after a read and captures in the second cycle, which a testbench
# assertion holds, so these paths get two cycles.
set grid_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set grid_capture {}
foreach macro $grid_macros {
  set wrapper [string range [get_full_name $macro] 0 end-[string length u_macro]]
  foreach register [all_registers -cells] {
    if {[string first ${wrapper}read_data_q [get_full_name $register]] == 0} { lappend grid_capture $register }
  }
}
if {![llength $grid_capture]} { error "no read_data_q register beside the grid memories" }
set_multicycle_path 2 -setup -from $grid_macros -to $grid_capture
set_multicycle_path 1 -hold -from $grid_macros -to $grid_capture
