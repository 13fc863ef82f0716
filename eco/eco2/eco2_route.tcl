# SCRATCH DESIGN
# Release 1.3's cells and supply grid, the nets of one pass alone, and all other wiring near them as
# routing blockages, so that nothing but the new branches can be drawn.
foreach lef $env(LEFS) { read_lef $lef }
read_def $env(SCRATCH_DEF)

# ROUTE
# The change stays on Metal1 to Metal3: pins on Metal1, wires on Metal2 and Metal3.
set reports $env(FLOW_DIR)/reports
file mkdir $reports
set_routing_layers -signal $env(ECO_LAYERS)
global_route -verbose
lassign [split $env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/eco2_route_drc_$env(ECO_PASS).rpt -verbose 1

write_def $env(ROUTED_DEF)
