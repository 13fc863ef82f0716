# FUNCTIONAL MODE FOR LAYOUT
# Layout is timed in the functional mode with scan shift and the reset bypass left free, so that
# placement, the clock tree and hold repair also see the chains and buffer scan_en and test_mode.
# Sign-off reads the functional and shift files alone.
source [file dirname [info script]]/virden_ctm_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# SCAN PORTS (south)
# The chain ends are timed again, so that hold repair covers them as the shift mode needs.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
