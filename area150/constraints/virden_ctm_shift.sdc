# CLOCKS
# Both clocks shift at 25 MHz from the tester, edge-aligned.
create_clock -name clk -period 40 [get_ports clk]
create_clock -name pclk -period 40 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In scan shift every flip-flop takes its scan input, the clock gates are open and the tester drives
# the resets straight through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS (south)
set_input_delay {*}$clk_edge -max 10 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 10 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# ASYNCHRONOUS INPUTS (north)
# The tester holds the resets and the encoder lines still while the chains shift. Their wires are
# bounded to one functional clk period, as in functional mode, and hold is not checked.
set asynchronous [get_ports {enc_a enc_b enc_index rst_n prst_n}]
set_max_delay 6.666 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# FUNCTIONAL PORTS
# The tester holds the functional inputs still and ignores the functional outputs while the chains
# shift, so their paths are cut. They keep a delay, as every port needs one in each mode.
set pclk_edge [at_mean_arrival pclk]
set clk_inputs [get_ports {bf_* gs_ready}]
set clk_outputs [get_ports {ev_* gs_data* gs_row* gs_valid gs_last}]
set pclk_inputs [get_ports s_axi_* -filter "direction == input"]
set pclk_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$clk_edge 0 $clk_inputs
set_output_delay {*}$clk_edge 0 $clk_outputs
set_input_delay {*}$pclk_edge 0 $pclk_inputs
set_output_delay {*}$pclk_edge 0 $pclk_outputs
set_false_path -from [concat $clk_inputs $pclk_inputs]
set_false_path -to [concat $clk_outputs $pclk_outputs]
