read_db $env(DESIGN_DB)
foreach lib $env(LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(RC_SETTINGS)

set name $env(SIGNOFF_MODE)_$env(SIGNOFF_CORNER)
set reports $env(FLOW_DIR)/reports
file mkdir $reports

# PARASITICS
source [file dirname [info script]]/extraction.tcl
extract_signoff_parasitics $reports/$name.spef
read_spef $reports/$name.spef

# PATHS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/setup_$name.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/hold_$name.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/limits_$name.txt
report_clock_skew -digits 3 > $reports/skew_$name.txt

# LIMITS
set violators {slew 0 capacitance 0 fanout 0}
set channel [open $reports/limits_$name.txt]
set kind ""
while {[gets $channel line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
  if {$kind ne "" && [regexp {\(VIOLATED\)} $line]} { dict incr violators $kind }
}
close $channel

# CLOCK SLEW
# The highest slew at any pin of the clock network, and at the register clock pins alone.
set clock_slew 0.0
set register_slew 0.0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} { set clock_slew $slew }
  if {[get_property $pin is_register_clock] && $slew > $register_slew} { set register_slew $slew }
}

set summary [open $reports/timing_$name.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
dict for {kind count} $violators { puts $summary "${kind}_violations $count" }
puts $summary [format "clock_slew_ns %.3f" $clock_slew]
puts $summary [format "register_clock_slew_ns %.3f" $register_slew]
close $summary
