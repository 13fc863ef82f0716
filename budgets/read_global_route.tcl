# The global route stage's session at its hold repair, read three ways on the same routes: as the
# flow reads it, with the constraints read again on the routes, and with the fast corner's derate.
read_db $env(DESIGN_DB)
source $env(FLOW_SCRIPTS)/corners.tcl
source $env(FLOW_SCRIPTS)/settings.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set picked [lindex [at_mean_arrival clk] 3]
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
global_route -start_incremental
estimate_parasitics -global_routing

# REPORTS
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "no path for $args" }
  format %+.3f [get_property [lindex $paths 0] slack]
}

proc under {args} {
  llength [find_timing_paths {*}$args -path_delay min -corner fast -slack_max 0.1 -group_path_count 100000 -endpoint_path_count 1]
}

proc reading {label reference out} {
  puts $out "== $label"
  puts $out "register that the port budgets count from: [get_full_name $reference]"
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner $reference}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $reference]" }
    puts $out [format "  %s: its arrival %.3f to %.3f ns, mean arrival %.3f ns" $corner $early $late [mean_clock_arrival clk $corner]]
  }
  puts $out [format "%-12s %10s %10s %10s %14s" ports hold_fast hold_slow setup_slow under_0.1_fast]
  foreach {name pattern} {gs_ready gs_ready bf_sample bf_sample* bf_beam bf_beam* bf_valid bf_valid bf_first bf_first} {
    set from [list -from [get_ports $pattern]]
    puts $out [format "%-12s %10s %10s %10s %14d" $name [worst {*}$from -path_delay min -corner fast] \
      [worst {*}$from -path_delay min -corner slow] [worst {*}$from -path_delay max -corner slow] [under {*}$from]]
  }
  puts $out [format "all ends under 0.1 ns of hold at fast: %d, from registers %d" [under] [under -from [all_registers -clock_pins]]]
  puts $out "-- hold at fast from gs_ready"
  with_output_to_variable text { report_checks -path_delay min -from [get_ports gs_ready] -corner fast -format full_clock_expanded -digits 3 }
  puts $out $text
}

set out [open $env(OUT) w]
reading "1. the flow: constraints read before the parasitics, the slow corner's derates" $picked $out
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set picked [lindex [at_mean_arrival clk] 3]
reading "2. constraints read again on the global routes" $picked $out
set_timing_derate -late 1.05
reading "3. as 2 with the fast corner's late derate on every cell (fast columns only)" $picked $out
close $out
