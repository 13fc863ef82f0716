# Worst setup and hold path of each class of s150/path_classes.txt on one database, for one mode
# and corner. Every class must match a path, and a class that matches none fails the run.
foreach lib $env(LIBS) { read_liberty $lib }
read_db $env(DESIGN_DB)
source $env(RC_SETTINGS)
if {[info exists env(SPEF)]} {
  read_spef $env(SPEF)
} else {
  estimate_parasitics -placement
}

# Port delays count from the mean arrival once the tree is built, so the constraints are read
# after the parasitics, from which that arrival is found.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# OBJECT QUERIES
proc objects {spec} {
  if {$spec eq "-"} { return {} }
  if {![regexp {^(\w+):(.+)$} $spec -> kind pattern]} { error "unparsed object '$spec'" }
  switch $kind {
    macro { set found [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] }
    cell { set found [get_cells -quiet -hierarchical $pattern] }
    register {
      set found {}
      foreach register [all_registers -cells] {
        if {[string match $pattern [get_full_name $register]]} { lappend found $register }
      }
    }
    port { set found [get_ports -quiet $pattern] }
    pin {
      lassign [split $pattern /] master pin
      set found [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $master"] -filter "lib_pin_name == $pin"]
    }
    clock { set found [get_clocks -quiet $pattern] }
    default { error "unknown object kind '$kind' in '$spec'" }
  }
  if {![llength $found]} { error "'$spec' matches nothing" }
  return $found
}

proc selection {from to} {
  set options {}
  foreach {flag spec} [list -from $from -to $to] {
    if {$spec ne "-"} { lappend options $flag [objects $spec] }
  }
  return $options
}

# The path groups each give their worst end.
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { lassign [list $slack $end] worst chosen }
  }
  return [list $worst $chosen]
}

# CLASSES
set table [open $env(CLASSES)]
set out [open $env(OUT) w]
close [open $env(OUT).paths w]
set failed 0
set count 0
puts $out [format "%-22s %9s %9s  %s" class setup_ns hold_ns "worst setup path"]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] ni {3 4} || ([llength $line] == 4 && [lindex $line 3] ne "setup_only")} {
    puts "FAIL unparsed class line '$line'"
    incr failed
    continue
  }
  lassign $line name from to only
  if {[catch {
    set selected [selection $from $to]
    set setup [find_timing_paths {*}$selected -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set hold [find_timing_paths {*}$selected -path_delay min -group_path_count 1 -endpoint_path_count 1]
  } message]} {
    puts "FAIL $name: $message"
    incr failed
    continue
  }
  # Inputs whose hold is cut by the constraints are marked setup_only in the list.
  if {![llength $setup] || (![llength $hold] && $only eq "")} {
    puts "FAIL $name: no constrained path"
    incr failed
    continue
  }
  lassign [worst_end $setup] setup_slack setup_end
  if {$only eq ""} {
    lassign [worst_end $hold] hold_slack hold_end
  } else {
    set hold_slack NaN
  }
  set start [get_full_name [get_property $setup_end startpoint]]
  set end [get_full_name [get_property $setup_end endpoint]]
  set hold_text cut
  if {$only eq ""} { set hold_text [format %.3f $hold_slack] }
  puts $out [format "%-22s %9.3f %9s  %s -> %s" $name $setup_slack $hold_text $start $end]
  set paths [open $env(OUT).paths a]
  puts $paths "CLASS $name"
  close $paths
  report_checks {*}$selected -path_delay max -fields {slew capacitance fanout} -digits 3 >> $env(OUT).paths
  incr count
}
close $table
close $out
if {$failed} {
  puts "path classes: $failed failed"
  exit 1
}
puts "path classes: $count reported in $env(OUT)"
