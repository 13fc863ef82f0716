# LANE MARGIN ON THE PRODUCT REGISTERS ALONE
set env(LANE_MARGIN_REGISTERS) product
source [file join [file dirname [info script]] synth_area150.tcl]
