# FLOORPLAN
set macro_halo 20.0                 ;# um kept free of cells around every SRAM

# PLACEMENT
# The lane band's share in the plan. At the first full RTL, 0.55 and 0.68 gave the same slack and
# global-route overflow, with 6 % more and 4 % less wire.
set place_density 0.62
set place_adjustment 0.3            ;# routing estimate of the placer, on every signal layer
set tie_loads 8                     ;# inputs that one tie cell holds, as the fanout limit allows
set tie_reach 20.0                  ;# um, side of the square that those inputs share

# SPARES
# Clusters of the common gates with tied inputs, for a fix in metal only
set spare_cells {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_tie sg13g2_tielo
set spare_pitch 150.0               ;# um between clusters in x and y, for 102 clusters or more in the core

# Setup repair is left out only where the RTL's own timing is judged at placement.
set setup_repair 1

# RESET TREES
# Each synchronized reset is rebuilt as a balanced tree of buffers, clustered by place from the
# synchronizer at the centre of its loads, and kept out of later repair.
set reset_tree_build 1
set reset_sources {u_clk_reset u_pclk_reset}
set reset_fanout 8                  ;# loads of every tree buffer, as the fanout limit allows
set reset_buffer sg13g2_buf_8
set reset_leaf_buffer sg13g2_buf_4

# Extraction reads slews above the estimates, so repair keeps some of each limit in hand.
set slew_margin 15
set cap_margin 10

# Repair keeps every flip-flop on its scan master and uses no cell that the kit bars.
set barred_cells {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_dfrbp* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# CLOCK TREE
set cluster_size 8                  ;# the library's fanout limit binds the leaves
set max_fanout 8
# Leaves driven by sg13g2_buf_1 reached 205 ps at the typical corner, where sign-off allows 150 ps
# at every register, so the tree is built without it.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_buffer sg13g2_buf_4
set tree_net_slew 0.22               ;# ns at the slow corner on placement estimates, for 0.4 ns routed
# The builder spends skew on slack unless bounded, which leaves the crossings and hold to chance.
set clock_skew 0.15
set balance_buffer sg13g2_buf_4     ;# delays pclk to clk's insertion
set balance_step 0.12               ;# ns, about one such buffer at the slow corner
# SRAM reads need their clock earlier than the capture flip-flops, by a lead taken at the slow
# corner on placement estimates.
set macro_clock_lead 0.5
set macro_buffer_delay 0.15         ;# ns of the lead buffer and its wire
set macro_clock_buffer sg13g2_buf_8
# The first and last registers of the clk ports stay within this window of the mean clock arrival.
set port_registers {u_front_end.input_* u_row_fifo.skid_* u_row_fifo.gs_* u_row_fifo.word_taken* u_event_output.ev_*}
set port_lead_buffer sg13g2_buf_16
set port_group 8                    ;# leaves under one lead buffer
set port_clock_window 0.08
set port_clock_offset 0.0           ;# ns ahead of the mean at placement
set port_buffer sg13g2_buf_4
set port_step 0.12                  ;# ns, about one such buffer at the slow corner
set port_buffer_delay 0.2           ;# ns of a leaf buffer and its wire
# The lane's operand stage (the pair's template leaf and the lanes' search samples) takes its
# clock this lead before the product registers, through lead buffers in the tree.
set operand_clock_lead 0.5
set operand_buffer sg13g2_buf_4
set operand_buffer_delay 0.2        ;# ns of a lead buffer and its wire
set trunk_width 0.40                ;# twice the default on Metal4 and Metal5
set trunk_spacing 0.42

# ROUTING
# Signals stay on Metal1 to Metal5, below the power grid on TopMetal1 and TopMetal2. The router
# reaches Metal1 pins from Metal2.
set signal_layers Metal2-Metal5
set trunk_layers Metal4-Metal5      ;# clock nets that reach no register
set pin_reach 3.78                  ;# um below Metal4 that counts as a way into a pin, one cell row
# Metal2 carries most pin access and gives up the most capacity.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Hold is repaired to 0.1 ns on estimates, of which routing takes up to 0.07 ns, and the ECO restores
# 0.05 ns on sign-off's extraction. See the plan for the reasons.
set hold_margin 0.1                 ;# ns at both corners, ahead of routing
set recover_margin 0.9              ;# ns of setup that power recovery leaves every path on estimates
set eco_hold_margin 0.05            ;# ns at both corners, on the routed design
# Sign-off read a port input path 0.08 ns below the flow's own extraction, so setup is repaired to
# a margin on the routed design.
set eco_setup_margin 0.1            ;# ns at slow, on the routed design
set eco_clock_slew 0.36             ;# ns at slow on sign-off's extraction, under the 0.4 ns bound
set eco_port_early 0.08             ;# ns from the mean arrival at either corner, under the 0.1 ns window
set port_hold_cell sg13g2_dlygate4sd3_1 ;# in front of a delayed port register's input short of hold
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# LAYOUT TOOL
# Options that only the layout tool has, beyond OpenROAD's commands, are kept with its notes.
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
