# LANE MARGIN ON THE ACCUMULATORS ALONE
set env(LANE_MARGIN_REGISTERS) accumulator
source [file join [file dirname [info script]] synth_area150.tcl]
