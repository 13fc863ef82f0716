foreach lef $env(LEFS) { read_lef $lef }
foreach lib $env(SLOW_LIBS) { read_liberty $lib }
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)
source [file dirname [info script]]/settings.tcl

# OUTLINE
# Fixed at the RTL freeze: the largest 2:1 die under the 3.75 mm2 ceiling, which the scan-mapped
# netlist and the spares fill to 61.6 %. The core holds 5621 sites by 350 rows from the first site
# and row past 20 um.
initialize_floorplan -die_area {0 0 2738.40 1369.20} -core_area {20.16 22.68 2718.24 1345.68} -site CoreSite

# MACROS
source [file dirname [info script]]/macros.tcl

# ROWS AND TRACKS
# Rows stop 20 um from every macro, so the halos hold no standard cell. The kit has no tap cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tracks on the cell grid (0.48 um sites, 0.42 um in each 3.78 um row) on the signal layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers

write_db $env(FLOW_DIR)/1_floorplan.odb
write_def $env(FLOW_DIR)/1_floorplan.def
