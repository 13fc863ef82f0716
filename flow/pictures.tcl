foreach lef $env(LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)

proc draw_pictures {} {
  set out $::env(PICTURE_DIR)
  set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 500.0}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # PLACED LAYOUT
  # Cells, macros, halos and ports, without the power grid.
  save_image -resolution $resolution $out/placed.png

  # DENSITY
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -resolution $resolution $out/density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # CONGESTION
  # RUDY estimates routing demand from the pins of each net, before any route exists.
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution $out/congestion.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

  # WIRES
  # Signal and clock wires over the cells, without the power grid, and a small copy for the README.
  if {[info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -resolution $resolution $out/wires.png
    save_image -resolution [expr {$resolution * 2.5}] $out/wires_small.png
  }

  # CHANGED CELLS
  # An ECO's new cells in one colour and its changed registers in another, over the whole die and
  # zoomed to each 600 um square that holds some.
  if {[info exists ::env(PICTURE_CHANGED)]} {
    set block [ord::get_db_block]
    set channel [open $::env(PICTURE_CHANGED)]
    set squares [dict create]
    set side [ord::microns_to_dbu 600]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\S+)\s+(\S+)$} $line -> group name]} { error "unread line: $line" }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name to draw" }
      gui::highlight_inst $name [expr {$group eq "register" ? 1 : 0}]
      set box [$inst getBBox]
      set key "[expr {[$box xMin] / $side}] [expr {[$box yMin] / $side}]"
      if {![dict exists $squares $key]} { dict set squares $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      lassign [dict get $squares $key] x0 y0 x1 y1
      dict set squares $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    close $channel
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    save_image -resolution $resolution $out/changed.png
    set index 0
    foreach key [lsort [dict keys $squares]] {
      set margin [ord::microns_to_dbu 20]
      lassign [dict get $squares $key] x0 y0 x1 y1
      set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
        [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
      save_image -area $area -resolution 0.25 $out/changed_[incr index].png
    }
  }
}

gui::show draw_pictures false
