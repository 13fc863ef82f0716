read_db $env(RELEASE_DB)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/extraction.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

set reports $env(FLOW_DIR)/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# RELEASED DESIGN
# Its figures on sign-off's extraction and its cells, against which the ECO is reported
extract_signoff_parasitics $reports/eco1_release.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/eco1_release.spef }
set release [open $reports/eco1_release.txt w]
puts $release [format "setup_slow_ns %.3f" [worst_slack -max -corner slow]]
puts $release [format "hold_fast_ns %.3f" [worst_slack -min -corner fast]]
puts $release [format "hold_slow_ns %.3f" [worst_slack -min -corner slow]]
puts $release "slew_violations [sta::max_slew_violation_count]"
puts $release "capacitance_violations [sta::max_capacitance_violation_count]"
close $release
set inventory [open $reports/eco1_release_cells.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $inventory "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
}
close $inventory

remove_fillers
global_route -start_incremental

# REGISTERS BY NAME
# The netlists name a register by its RTL name and a mapping suffix, which may differ between two
# synthesis runs.
proc base_name {name} {
  regsub -all {\\} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}
proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|sdfbbp|dlh|dll|s?lgcp)} [$master getName]]}
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_sequential [$inst getMaster]]} { dict set registers [base_name [$inst getName]] $inst }
}

# An input port's logic hangs on the buffer that the flow put on the port, which hold repair may
# have turned into a delay cell.
proc past_buffers {net} {
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} { lappend loads $term }
    }
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $net }
    foreach term [$inst getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set net [$term getNet] }
    }
  }
}

# CONES
# A port whose first cell is logic, such as an inverter that repair put there, takes a buffer of
# its own for the cone, so that no new gate hangs on the port.
source $env(ECO_CONES)
set nets [dict create]
set added {}
set port_buffers 0
foreach leaf $eco_leaves {
  lassign $leaf name kind reference pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} { error "no port $reference" }
    set net [past_buffers [$bterm getNet]]
    if {$net eq [$bterm getNet]} {
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${eco_prefix}_port_[incr port_buffers]"]
      set out [odb::dbNet_create $block "${eco_prefix}_port_net_$port_buffers"]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      lappend added $inst
      set net $out
    }
    dict set nets $name $net
    continue
  }
  if {![dict exists $registers $reference]} { error "no register $reference in the released design" }
  set term [[dict get $registers $reference] findITerm $pin]
  if {$term eq "NULL"} { error "no pin $pin on $reference" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${eco_prefix}_[dict size $nets]_[string map {. _ [ _ ] _} $reference]_$pin"]
    $term connect $net
  }
  dict set nets $name $net
}

set count 0
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $block $master "${eco_prefix}_[incr count]"]
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block "${eco_prefix}_net_[dict size $nets]"]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend added $inst
}

# ENDS
# Each changed register takes its input from the new cone. What drove it before is swept once
# nothing reads it.
set touched [dict create]
set dead {}
foreach end $eco_ends {
  lassign $end register pin net_name
  set term [[dict get $registers $register] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect [dict get $nets $net_name]
  dict set touched [$old getName] 1
  lappend dead [$old getName]
}

# SWEEP
proc net_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT" && [[$term getInst] getMaster] ne "NULL"
        && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] ne "INPUT"} { incr loads }
  }
  return $loads
}
set removed {}
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [net_loads $net]} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term getIoType] ne "OUTPUT" || [is_sequential [$inst getMaster]] || $inst in $added} continue
    set live 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [net_loads [$output getNet]]} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched $input 1
      lappend dead $input
    }
  }
  # A net without a driver goes, with the diodes that guard it.
  set driven 0
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set driven 1 }
  }
  if {$driven || [llength [$net getBTerms]]} continue
  foreach term [$net getITerms] {
    lappend removed "[[$term getInst] getName] sg13g2_antennanp"
    odb::dbInst_destroy [$term getInst]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# PLACEMENT
# A new cell starts at the mean place of the cells that it connects, found over a few rounds for
# cells that only connect new ones, and is then legalized into free sites with every other cell
# locked.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set places [dict create]
foreach inst $added { dict set places [$inst getName] {} }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set n 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places [$neighbour getName]]} {
          set place [dict get $places [$neighbour getName]]
          if {$place eq {}} continue
        } else {
          set place [cell_centre $neighbour]
        }
        incr x [lindex $place 0]
        incr y [lindex $place 1]
        incr n
      }
    }
    if {$n} { dict set places [$inst getName] [list [expr {$x / $n}] [expr {$y / $n}]] }
  }
}
foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} { error "[$inst getName] connects no placed cell" }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement

# CONE REPAIR
# The new cones span the register block, so some of their nets are long. Only those nets are
# repaired here, against the flow's margins, because sign-off's extraction reads slews above the
# estimates. Every other net and cell is held.
set cone_nets [dict create]
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set cone_nets [$net getName] 1 }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $cone_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set held_insts {}
foreach inst $locked {
  if {[$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
set present [dict create]
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
# Placement estimates read a 470 um cone net at 0.68 ns where sign-off's extraction at maximum RC
# read 0.85 ns, so the cone's nets are held to 0.5 ns.
set_max_transition 0.5 [current_design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} { lappend buffers $inst }
}
set added [concat $added $buffers]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ROUTING
# The nets of new cells, the leaves that gained a load and the nets that lost one are routed again.
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco1_patch_drc.rpt -verbose 1
check_antennas -report_file $reports/eco1_patch_antenna.rpt

# REPORT
set report [open $reports/eco1_patch.txt w]
puts $report "registers_changed [llength $eco_ends]"
puts $report "leaf_nets [llength $eco_leaves]"
puts $report "cells_added [llength $added]"
puts $report "buffers_added [llength $buffers]"
puts $report "cells_removed [llength $removed]"
puts $report "nets_rerouted $rerouted"
foreach inst $added { puts $report "added [$inst getName] [[$inst getMaster] getName]" }
foreach line $removed { puts $report "removed $line" }
close $report

write_db $env(FLOW_DIR)/8_route.odb
write_def $env(FLOW_DIR)/8_route.def
