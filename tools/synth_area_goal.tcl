# Release 1.6's script with the area goal, for the trial only
set channel [open [file join [file dirname [info script]] synth_area.tcl]]
set script [read $channel]
close $channel
if {![regsub {\nsynthesize -stages} $script "\nsynthesize -goal area -stages" script]} { error "no synthesize line in synth_area.tcl" }
eval $script
