read_db $env(FLOW_DIR)/2_pins.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set q_only_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

# SCAN INPUT TIE
# Scan inputs share one tie-low net until the chains are stitched after placement.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm L_LO] connect $tie_net

# FLIP-FLOPS
# Each flip-flop is rebuilt under its own name and on its own nets, as sg13g2_sdfrbpq_1 where
# nothing reads Q_N and as sg13g2_sdfrbp_1 where something does. The q-only cell is 5.45 um2
# smaller and shares every other pin name, so only SCD and SCE are new.
set swapped 0
set q_only 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1} || ![regexp {^sg13g2_(dfrbp|sdfrbp|sdfbbp|dlh|dll)} $master]} continue
  if {![regexp {^sg13g2_dfrbpq?_} $master]} { error "[$inst getName] is a $master, which has no scan swap" }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set inverted [expr {[dict exists $nets Q_N] && [llength [[dict get $nets Q_N] getITerms]] + [llength [[dict get $nets Q_N] getBTerms]] > 1}]
  odb::dbInst_destroy $inst
  if {$inverted} {
    set flop [odb::dbInst_create $block $scan_master $name]
  } else {
    set flop [odb::dbInst_create $block $q_only_master $name]
    if {[dict exists $nets Q_N]} {
      odb::dbNet_destroy [dict get $nets Q_N]
      dict unset nets Q_N
    }
    incr q_only
  }
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect $tie_net
  incr swapped
}
puts "scan: $swapped flip-flops swapped, $q_only of them to sg13g2_sdfrbpq_1 and [expr {$swapped - $q_only}] to sg13g2_sdfrbp_1"

# CLOCK GATES
# Synthesis ties the test pin of the gates that it infers, so it is moved to scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test [$inst findITerm SCE]
  if {[$test getNet] eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr gates
}
puts "scan: test pins of $gates clock gates moved to scan_en"

write_db $env(FLOW_DIR)/3_scan.odb
write_def $env(FLOW_DIR)/3_scan.def
