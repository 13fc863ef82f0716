read_db $env(DESIGN_DB)
foreach lib $env(LIBS) { read_liberty $lib }
source $env(RC_SETTINGS)

set name $env(SIGNOFF_MODE)_$env(SIGNOFF_CORNER)
set reports $env(FLOW_DIR)/reports
file mkdir $reports

# PARASITICS
# The port budgets count from the mean clock arrival, which the constraints find when they are
# read, so the parasitics come first. Read the other way round, release 1.3's port paths read up
# to 0.24 ns below sign-off's.
source [file dirname [info script]]/extraction.tcl
extract_signoff_parasitics $reports/$name.spef
read_spef $reports/$name.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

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

# CLOCK SLEW AND ARRIVAL
# The highest slew at any pin of the clock network and at the register clock pins alone, and the
# late arrival of each clock at its register and macro clock pins, with this corner's derates.
set clock_slew 0.0
set register_slew 0.0
set arrivals [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} { set clock_slew $slew }
  if {![get_property $pin is_register_clock]} continue
  if {$slew > $register_slew} { set register_slew $slew }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_full_name $clock] [get_property $pin arrival_max_rise]
  }
}

set summary [open $reports/timing_$name.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
dict for {kind count} $violators { puts $summary "${kind}_violations $count" }
puts $summary [format "clock_slew_ns %.3f" $clock_slew]
puts $summary [format "register_clock_slew_ns %.3f" $register_slew]
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  puts $summary [format "%s_arrival_min_ns %.3f" $clock [lindex $values 0]]
  puts $summary [format "%s_arrival_mean_ns %.3f" $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts $summary [format "%s_arrival_max_ns %.3f" $clock [lindex $values end]]
}
close $summary
