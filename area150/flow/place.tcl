read_db $env(FLOW_DIR)/5_2_stitch.odb
foreach lib $env(SLOW_LIBS) { read_liberty $lib }
read_sdc $env(SDC)
source $env(RC_SETTINGS)
source [file dirname [info script]]/settings.tcl

set_dont_use $barred_cells
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $place_adjustment

# TIE CELLS
# Placement buffers the few shared tie nets of synthesis across the die, and the timer reads no
# slew on a constant net, so repair never mends them. Sign-off does, and read 1.6 ns at flip-flop
# resets. Each tie cell now serves a few inputs beside it.
source [file dirname [info script]]/ties.tcl
share_ties $tie_loads $tie_reach

# RESET TREES
# Repair builds the reset nets' fanout trees in placement order, which put 27 buffers in a row
# between the synchronizer and the far lanes. Each reset is rebuilt here as a tree of clusters by
# place, under a synchronizer moved to the centre of its loads, and repair leaves it alone.
proc reset_tree_parts {source} {
  set block [ord::get_db_block]
  set selects [lmap inst [$block getInsts] {
    expr {[string match ${source}.* [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  if {[llength $selects] != 1} { error "reset tree: [llength $selects] reset selects in $source" }
  set root [[lindex $selects 0] findITerm X]
  set nets [list [$root getNet]]
  set buffers {}
  set loads {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $term
      }
    }
  }
  list [lindex $selects 0] $buffers $nets $loads
}

proc split_by_place {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $half / $count}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $half] [split_by_place [lrange $sorted $cut end] [expr {$count - $half}]]
}

proc centre_of_loads {loads} {
  set count [llength $loads]
  list [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / $count}]
}

proc reset_tree_node {loads parent prefix} {
  global reset_fanout reset_buffer reset_leaf_buffer reset_tree_count
  set block [ord::get_db_block]
  set leaf [expr {[llength $loads] <= $reset_fanout}]
  set name ${prefix}_[incr reset_tree_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$leaf ? $reset_leaf_buffer : $reset_buffer}]] $name]
  $inst setLocation {*}[centre_of_loads $loads]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $parent
  [$inst findITerm X] connect $net
  if {$leaf} {
    foreach load $loads {
      set term [lindex $load 0]
      $term disconnect
      $term connect $net
    }
    return
  }
  set count [expr {min($reset_fanout, ([llength $loads] + $reset_fanout - 1) / $reset_fanout)}]
  foreach group [split_by_place $loads $count] { reset_tree_node $group $net $prefix }
}

set reset_tree_count 0
foreach source [expr {$reset_tree_build ? $reset_sources : {}}] {
  lassign [reset_tree_parts $source] select buffers nets terms
  set loads [lmap term $terms {
    set box [$term getBBox]
    list $term [$box xCenter] [$box yCenter]
  }]
  set root [[$select findITerm X] getNet]
  foreach inst $buffers {
    foreach term [$inst getITerms] { if {[$term getNet] ne "NULL"} { $term disconnect } }
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] { odb::dbNet_destroy $net }
  lassign [centre_of_loads $loads] x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${source}.* [$inst getName]]} { $inst setLocation $x $y }
  }
  set before $reset_tree_count
  reset_tree_node $loads $root reset_tree_[string map {u_ "" _reset ""} $source]
  puts [format "reset tree: %s with %d loads, %d buffers in place of %d, synchronizer at %.1f %.1f um" $source \
    [llength $loads] [expr {$reset_tree_count - $before}] [llength $buffers] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc reset_tree_touch {flag} {
  global reset_sources
  foreach source $reset_sources {
    lassign [reset_tree_parts $source] select buffers nets terms
    set objects [concat [get_cells [lmap inst $buffers { string map {[ \\[ ] \\]} [$inst getName] }]] \
      [get_nets [lmap net $nets { string map {[ \\[ ] \\]} [$net getName] }]]]
    if {$flag} { set_dont_touch $objects } else { unset_dont_touch $objects }
  }
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
reset_tree_touch 1
if {$setup_repair} { repair_timing -setup }
reset_tree_touch 0

# SPARES
source [file dirname [info script]]/spares.tcl
place_spares $spare_cells $spare_tie $spare_pitch $tie_loads

# LEGALIZATION
detailed_placement
check_placement
report_spares $env(FLOW_DIR)/reports/spares.txt $spare_tie

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# The tie cells and spares are made on the database, so the supply rules of the power grid are
# applied again.
global_connect

write_db $env(FLOW_DIR)/5_place.odb
write_def $env(FLOW_DIR)/5_place.def
write_verilog $env(FLOW_DIR)/5_place.v
