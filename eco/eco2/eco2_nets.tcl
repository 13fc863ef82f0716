# DESIGN AND PARASITICS
# The flow's extraction of this corner, as its final timing stage wrote it
read_db $env(DESIGN_DB)
foreach lib $env(LIBS) { read_liberty $lib }
source $env(RC_SETTINGS)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Names from the DEF keep their escapes, and brackets are patterns to the timer.
proc pattern {name} { string map {\\[ ? \\] ? [ ? ] ?} $name }

set report [open $env(OUT) w]

# NETS
# Load and worst transition of every net that the ECO added or rewired
puts $report "# net driver load_ff worst_transition_ns"
set channel [open $env(NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
  set net [get_nets -quiet [pattern $name]]
  if {[llength $net] != 1} {
    puts $report "net $name missing"
    continue
  }
  set driver "-"
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {[get_property $pin direction] eq "output"} { set driver [get_full_name $pin] }
  }
  set load [get_property $net capacitance]
  puts $report [format "net %s %s %s %.3f" $name $driver $load $worst]
}

# CHANGED PATHS
# Worst setup and hold into the registers whose next state the ECO changed
foreach endpoint $env(ENDPOINTS) {
  set pin [get_pins [pattern $endpoint]]
  foreach kind {max min} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} { error "no $kind path to $endpoint" }
    puts $report [format "path %s %s %.3f" [expr {$kind eq "max" ? "setup" : "hold"}] $endpoint \
      [get_property [lindex $paths 0] slack]]
  }
  report_checks -to $pin -path_delay max -fields {slew capacitance} -digits 3 >> $env(OUT).paths
}
close $report
