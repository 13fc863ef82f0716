# Clock latency of every port register against its clock's mean over all registers, on one
# database and corner. A register more than the window from the mean fails the run.
foreach lib $env(LIBS) { read_liberty $lib }
read_db $env(DESIGN_DB)
source $env(RC_SETTINGS)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# LATENCIES
# Each register's latency lies midway between its early and late arrival, as the port budgets
# take it, and the mean found here must agree with the constraints' own.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set window $env(PORT_WINDOW)
set out [open $env(OUT) w]
set failed 0
set count 0
foreach {clock patterns} $env(PORT_REGISTERS) {
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} { puts "FAIL $clock: no register clock pins"; exit 1 }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $sinks { latency $pin }]] / [llength $sinks]}]
  set reference [mean_clock_arrival $clock]
  if {abs($mean - $reference) > 0.001} {
    puts [format "FAIL %s: mean latency %.4f ns over %d registers, the constraints' mean %.4f ns" $clock $mean [llength $sinks] $reference]
    exit 1
  }
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern/CLK]
    if {![llength $found]} { puts "FAIL $clock: $pattern matches no register"; exit 1 }
    lappend pins {*}$found
  }
  set offsets [lsort -real -index 0 [lmap pin $pins { list [expr {[latency $pin] - $mean}] [get_full_name $pin] }]]
  foreach entry $offsets {
    lassign $entry offset name
    puts $out [format "%-8s %8.3f  %s" $clock $offset $name]
    if {abs($offset) > $window} { incr failed }
  }
  incr count [llength $offsets]
  puts [format "%s: %d port registers from %.3f to %.3f ns around the mean %.3f ns" $clock [llength $offsets] \
    [lindex $offsets 0 0] [lindex $offsets end 0] $mean]
}
close $out
if {$failed} {
  puts "FAIL $failed of $count port registers more than $window ns from the mean arrival"
  exit 1
}
puts "PASS $count port registers within $window ns of the mean arrival"
