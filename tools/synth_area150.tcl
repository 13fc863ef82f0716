set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set_thread_count $env(THREADS)
read_liberty {*}$env(SLOW_LIBS)
read_lef {*}$env(LEFS)

# Flip-flops map to sg13g2_dfrbp_1 or to the q-only sg13g2_dfrbpq_1, and the layout swaps in their
# scan twins. The q-only twin is 5.45 um2 smaller, and Q_N is kept only where it saves more logic.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp* sg13g2_sdfbbp_1 sg13g2_dl* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# The platform's Liberty bars the clock gate with a test pin, which inferred gating needs.
unset_dont_use sg13g2_slgcp_1

# DESIGN
read_rtl -top $env(TOP) {*}$env(RTL_FILES)

# Only the modules of the top's own instances (u_*) stay apart, so that every cell of the flat
# netlist names its unit. Keeping every module, the lanes among them, cost 1 ns at the slow corner.
set units {}
foreach file $env(RTL_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\\mmodule\\s+$env(TOP)\\M" $text]} continue
  regsub -all {#\s*\((?:[^()]|\([^()]*\))*\)} $text {} text
  foreach {match module} [regexp -all -inline {\m(\w+)\s+u_\w+\s*\(} $text] {
    if {$module ni $units} { lappend units $module }
  }
}
if {![llength $units]} { error "no unit instances u_* found in the top module $env(TOP)" }
set_keep_hierarchy {*}$units
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Release 1.2 gates its clocks in the RTL alone. Inferred gates took their enables straight from
# bf_valid and the AXI write ports.
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC)

# 150 MHZ SETTINGS
# At 150 MHz layout loses more than the estimate allows for, on the lane adders and the link's
# selects above all, so the late cell derate here is 5 % over sign-off's.
set_timing_derate -late -cell_delay [expr {1.1235 * 1.05}]

# gs_ready's registers take the clock tree's whole on-chip variation on top of the port budget,
# and layout adds a buffer tree for its fan-out, so synthesis budgets it later than sign-off.
set_input_delay -clock clk -max 4.2 [get_ports gs_ready]

# Release 1.3's path margin on the lane accumulators, and now the product registers, is matched on
# the pair hierarchy and counted, but the release takes none. With both margins the floorplan read
# 62.52 %, over release 1.7's 62.5 %, with the product margin alone 62.73 %, and the layout with the
# accumulator margin alone lost its port register clocks, while the operand clock lead and repair
# close the lanes without one. Every bit of both lags of the 32 pairs must match, or a margin is lost
# without a word.
set lane_margin [expr {[info exists env(LANE_MARGIN)] ? $env(LANE_MARGIN) : 0.4}]
set margin_registers [expr {[info exists env(LANE_MARGIN_REGISTERS)] ? $env(LANE_MARGIN_REGISTERS) : {}}]
foreach {register bits} {accumulator 28 product 22} {
  set cells [get_cells -hierarchical *u_pair.u_*.${register}*]
  if {[llength $cells] != 64 * $bits} { error "path margin: [llength $cells] $register registers matched, not [expr {64 * $bits}]" }
  if {$lane_margin > 0 && $register in $margin_registers} {
    set_path_margin $lane_margin -to $cells
    puts "path margin: $lane_margin ns on [llength $cells] $register registers"
  } else {
    puts "path margin: none on [llength $cells] $register registers"
  }
}

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$env(TOP).v

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt

# Cells by top-level unit, from the kept-module paths in the flat netlist
set counts [dict create]
set netlist [open $out/$env(TOP).v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(} $line -> master instance]} continue
  set unit [lindex [split $instance .] 0]
  if {![string match u_* $unit]} { set unit top }
  dict incr counts $unit
}
close $netlist
set report [open $out/units.txt w]
puts $report [format "%-24s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-24s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-24s %8d" total $total]
close $report
