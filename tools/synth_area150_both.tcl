# LANE MARGINS ON THE ACCUMULATORS AND PRODUCT REGISTERS
set env(LANE_MARGIN_REGISTERS) {accumulator product}
source [file join [file dirname [info script]] synth_area150.tcl]
