read_db $env(FLOW_DIR)/1_floorplan.odb
source [file dirname [info script]]/settings.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Extent in um of the macros of one master, as {x0 y0 x1 y1}
proc macro_extent {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} { error "no instance of $master_name" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap index {0 1 2 3} function {min min max max} {
    expr {[tcl::mathfunc::$function {*}[lmap box $boxes { lindex $box $index }]] / double($dbu)}
  }
}

# Ports in the order given, as bus bits from the highest index down.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary -decreasing $found]
  }
  return $names
}

# Places ports one pitch apart from a starting point, along x on the north and south edges and
# along y on the west and east edges, each on the nearest free track at the die's edge.
proc place_run {edge names start pitch} {
  global die_x1 die_y1
  set layer [expr {$edge in {north south} ? "Metal2" : "Metal3"}]
  set step 0
  foreach name $names {
    set along [expr {$start + $step * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_x1 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr step
  }
}

# BEAMFORMER INPUT
# West edge, centred at mid-height in front of the input register.
set west [ports_of {bf_first bf_valid bf_beam* bf_sample*}]
set pitch 3.36
place_run west $west [expr {$die_y1 / 2 + $pitch * ([llength $west] - 1) / 2.0}] -$pitch

# GRID STREAM AND GATE EVENTS
# East edge. The stream leaves from the FIFO channel at mid-height, and the events leave just south
# of the lower FIFO macro, where the middle band ends.
set stream [ports_of {gs_valid gs_last gs_ready gs_row* gs_data*}]
place_run east $stream [expr {$die_y1 / 2 + $pitch * ([llength $stream] - 1) / 2.0}] -$pitch
set events [ports_of {ev_valid ev_flag ev_time* ev_amplitude*}]
set fifo_y0 [lindex [macro_extent RM_IHPSG13_1P_256x32_c2_bm_bist] 1]
place_run east $events [expr {floor(($fifo_y0 - $macro_halo) / $pitch) * $pitch}] -$pitch

# AXI4-LITE, ENCODER, CLOCKS AND RESETS
# North gap between the echo strips' east end and the grid strips' west end, outside both halos,
# with the clocks in the middle.
set north [ports_of {enc_a enc_b enc_index s_axi_aw* s_axi_w* s_axi_b* clk pclk rst_n prst_n s_axi_ar* s_axi_r*}]
set north_x0 [expr {[lindex [macro_extent RM_IHPSG13_1P_256x16_c2_bm_bist] 2] + $macro_halo + 10}]
set north_x1 [expr {[lindex [macro_extent RM_IHPSG13_1P_512x64_c2_bm_bist] 0] - $macro_halo - 10}]
set pitch [expr {floor(($north_x1 - $north_x0) / ([llength $north] - 1) / 0.48) * 0.48}]
place_run north $north $north_x0 $pitch

# TEST
# South gap between the echo and grid strips.
set south [ports_of {test_mode scan_en scan_in* scan_out*}]
set pitch [expr {floor(($north_x1 - $north_x0) / ([llength $south] - 1) / 0.48) * 0.48}]
place_run south $south $north_x0 $pitch

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

write_db $env(FLOW_DIR)/2_pins.odb
write_def $env(FLOW_DIR)/2_pins.def
