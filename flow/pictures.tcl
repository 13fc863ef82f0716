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
}

gui::show draw_pictures false
