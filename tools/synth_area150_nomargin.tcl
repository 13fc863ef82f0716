# NO LANE MARGINS
set env(LANE_MARGIN) 0
source [file join [file dirname [info script]] synth_area150.tcl]
