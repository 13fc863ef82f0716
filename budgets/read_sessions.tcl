# Hold at fast on the port paths of one routed database, in the session that the flow's ECO stage
# opens (both corners, constraints before the parasitics), in that session with the parasitics first,
# and with the fast corner alone, under the slow corner's derates and under its own as sign-off reads it.
read_db $env(DESIGN_DB)
if {[string match fast_alone* $env(SESSION)]} {
  foreach lib $env(FAST_LIBS) { read_liberty $lib }
  source $env(RC_SETTINGS)
  set corner {}
} else {
  source $env(FLOW_SCRIPTS)/corners.tcl
  set corner {-corner fast}
}
set ::clock_tree_built 1
if {$env(SESSION) eq "flow"} {
  read_sdc $env(SDC)
  set_propagated_clock [all_clocks]
}
if {[string match fast_alone* $env(SESSION)]} {
  read_spef $env(SPEF)
} else {
  foreach name {slow fast} { read_spef -corner $name $env(SPEF) }
}
if {$env(SESSION) ne "flow"} {
  read_sdc $env(SDC)
  set_propagated_clock [all_clocks]
}

# PORT PATHS
# The launch is the reference register's clock arrival, to which the input delay is added.
set out [open $env(OUT) w]
puts $out [format "%-10s %-58s %8s %8s %8s %8s %8s" ports reference launch input capture required slack]
foreach {name pattern} {gs_ready gs_ready bf_sample bf_sample* bf_beam bf_beam* bf_valid bf_valid bf_first bf_first} {
  with_output_to_variable text { report_checks -path_delay min -from [get_ports $pattern] {*}$corner -format full_clock_expanded -digits 3 }
  set lines [split $text \n]
  set delay [lsearch -regexp $lines {input external delay}]
  if {$delay < 1} { error "$name: no input external delay in the path" }
  if {![regexp {^\s*(\S+)\s+(\S+)\s+\^\s+(\S+)/CLK} [lindex $lines $delay-1] -> step launch reference]} {
    error "$name: no reference register above the input delay"
  }
  regexp {^\s*(\S+)\s+\S+\s+v input external delay} [lindex $lines $delay] -> input
  set captures [lsearch -all -regexp $lines {/CLK \(}]
  regexp {^\s*\S+\s+(\S+)} [lindex $lines [lindex $captures end]] -> capture
  regexp {\n\s*(\S+)\s+data required time} $text -> required
  regexp {\n\s*(\S+)\s+slack} $text -> slack
  puts $out [format "%-10s %-58s %8s %8s %8s %8s %8s" $name $reference $launch $input $capture $required $slack]
  puts $out $text
}
close $out
