VIRDEN-CTM plan
===============

VIRDEN-CTM turns beamformed A-scans into a minimum-thickness map. Samples enter on the west edge, where the interface gate finds the interface echo and three backwall gates capture 256-sample windows. A lane array in the middle of the block correlates echo 1 with echo 2 and echo 2 with echo 3. East of the array the two peaks are fitted to a fraction of a sample, converted to thickness and folded into a rolling grid of 128 encoder rows by 64 beams, and completed rows stream out on the east edge.

The block is one flat level, ``virden_ctm``, on IHP SG13G2 at 130 MHz. It has about 105,000 instances and 12 SRAM macros. This plan refines VIRDEN-CTM architecture and holds where the two differ. The behaviour at the ports and registers is specified in the interface specification (VIRDEN-CTM interface).

Units
-----

Data moves west to east through the units below. Instance counts are estimates until the first synthesis.

============================= ===================================== ============== ============
Unit                          Modules                               Memories       Instances
============================= ===================================== ============== ============
Input and gates               ``front_end``, ``event_output``,      six 256x16     4,000 est.
                              ``echo_buffers``
Correlator sequencer          ``correlator``                                       3,000 est.
Lane array                    ``lane_array``, ``lane``                             79,000 est.
Peak search                   ``peak_search``                                      4,000 est.
Interpolation and conversion  ``converter``, ``divider``                           5,000 est.
Grid                          ``grid``                              four 512x64    3,000 est.
Row FIFO and link             ``row_fifo``                          two 256x32     1,500 est.
Encoder                       ``encoder``                                          1,000 est.
AXI4-Lite registers           ``register_block``, ``status_block``                 4,500 est.
Total                                                               12             105,000 est.
============================= ===================================== ============== ============

``front_end`` contains ``backwall_gates`` and ``buffer_sets``, and ``encoder`` contains ``glitch_filter``. ``correlator`` contains the sequencer, ``lane_array`` (one ``lane`` per lag of a pass) and ``peak_search``. ``converter`` contains ``divider``. ``register_block`` runs on pclk, and ``status_block`` holds the counters, sticky bits and commands on the clk side.

Macros, clock gates and synchronizers are only instantiated through wrappers:

================ ===================================================================
Wrapper          Contents
================ ===================================================================
``echo_ram``     one 256x16 macro and its read capture flip-flops
``grid_ram``     one 512x64 macro, read data captured in the second cycle
``fifo_ram``     one 256x32 macro and its read capture flip-flops
``clock_gate``   ``sg13g2_slgcp_1`` with its test enable
``synchronizer`` two-stage synchronizer for the encoder inputs
``reset_sync``   two plain flip-flops per reset, bypassed in scan test
================ ===================================================================

All macros have their BIST ports tied inactive and ``A_DLY`` tied to 1.

Lane count
----------

``LANES`` is an RTL parameter. The plan started at 48, to be set within 24 to 64 after the first synthesis to come nearest 105,000 instances, and the ID register reports it. The first synthesis gave 78,440 cells at 48 lanes and 98,242 at 64, so one lane costs about 1,233 cells (run r01). 64 lanes, the top of the range, comes nearest, and placement gives 109,643 instances (run r02). ``LANES`` is 64. At 64 lanes a correlation runs three passes of 128 cycles and a beam takes 768 cycles, which is the throughput goal.

Beam schedule
-------------

A correlation runs P = ceil(192 / LANES) passes. A pass preloads the search delay line for LANES cycles and then runs 64 multiply-accumulate cycles with the template sample broadcast to every lane. The multiplier latency is hidden under the next preload. Each beam runs two correlations, so

    beam cycles = 2 x P x (64 + LANES)

which gives 2 x 4 x 112 = 896 cycles at 48 lanes. The next beam starts in the following cycle. Lane counts with little waste in the last pass are:

===== === ============ =========== ================ =======================
LANES P   Pass cycles  Beam cycles Unused lag slots Largest G_3 - G_1
===== === ============ =========== ================ =======================
24    8   88           1,408       0                1,136
32    6   96           1,152       0                880
39    5   103          1,030       3                758
48    4   112          896         0                624
64    3   128          768         0                496
===== === ============ =========== ================ =======================

A beam claims one of the two buffer sets when its first window opens (G_1) and returns it after the correlator's last read. Capture and hand-over add 16 cycles after the last window sample, the latency that the interface specification uses. With a beam interval I at least the beam cycles B, the correlator is idle when a set completes, so the set of beam N is free G_3 + 256 + 16 + B cycles after its ``bf_first``. Beam N + 2 claims a set at 2I + G_1, and no beam is dropped while

    G_3 + 256 - G_1 + 16 <= 2I - B

which is G_3 + 256 - G_1 + 16 <= I in the tightest case, I = B. The last column of the table is B - 272. In the sustained workload window 3 ends on the last sample (G_3 = I - 256), and the condition reduces to G_1 >= 16.

Up to three beams are in flight (one capturing, one correlating, one in conversion and grid update). Each carries its own context from ``bf_first`` to its grid write: the configuration fields that its later stages use, its encoder row and ``bf_beam``. A register write therefore never changes a beam in flight.

Arithmetic
----------

The gained sample is clamped to -2047 to +2047, so the largest product is 2047 x 2047 = 4,190,209, or 2,095,104 after the shift right by one. Sixty-four terms reach 64 x 2,095,104 = 134,086,656, below 2^27 = 134,217,728 by 131,072. The most negative sum is 64 x -2,095,105 = -134,086,720, because the arithmetic shift rounds down, and that also fits. The 28-bit signed accumulator cannot overflow.

The accumulate is a 28-bit add with clear on the first term of a pass, and it takes one cycle. The multiplier may be pipelined, the accumulate may not. The peak-search tree must take the accumulators within the LANES cycles of the next preload, before the next pass clears them. A peak at a pass edge needs a neighbour from the previous or next pass, so the search keeps the previous pass's last lane and fetches the next pass's first lane.

One sequential divider serves both fits of a beam. Each fit needs at most 8 quotient bits (the offset is clamped to 128/256 of a sample), so both fits take a small fraction of the 896 cycles.

Grid and FIFO budgets
---------------------

The grid holds four cells per 64-bit word in four 512x64 banks, with bank = row mod 4 and address = {row[6:2], beam[5:2]}. A row is 16 words in one bank. The bank accesses are:

- One update per beam: a read, an idle cycle, capture, and a masked write, about 4 bank cycles.
- One retired row: 16 reads with an idle cycle after each and 16 clearing writes, at least 48 bank cycles. The grid handles one word at a time (read, idle cycle, clear, hand-over to the FIFO), which takes about 81 cycles per row.
- The clear after ``rst_n``: 512 writes, all banks in parallel, which is 512 cycles and less than one beam.

In ordinary scanning a row retires once per 64 beams. Even when each beam opens a new row, the grid is busy about 85 of 768 cycles. A FLUSH of a full band of 128 rows takes about 128 x 81 = 10,400 cycles, about fourteen beam times.

The FIFO holds 16 rows of 32 words in two single-port 256x32 macros, eight 32-word slots each, with alternate rows in alternate macros. The grid writes one 32-bit word per cycle on average (64 bits every 2 cycles) and the link sends one word per cycle. While the link reads row r from one macro, row r + 1 is written into the other, so both run at full rate. Reads take priority when they meet on one macro. The link needs 32 cycles per row against the grid's 81, so the FIFO only fills while ``gs_ready`` is held low. A 16-entry queue of flip-flops beside the FIFO holds each row's ``gs_row``, and a skid buffer at the east edge keeps ``gs_ready`` away from the macros.

Timing
------

Setup is closed at the slow corner (1.08 V, 125 °C), and hold at both the slow and the fast corner (1.32 V). The derates are:

======== =================== =============== ======= ===========================
Corner   Late cell delay     Late net delay  Early   Basis
======== =================== =============== ======= ===========================
slow     1.1235              1.05            0.95    5% OCV x 7% end of life
fast     1.05                1.05            0.95    5% OCV
======== =================== =============== ======= ===========================

Setup uncertainty is 0.23 ns and hold uncertainty 0.05 ns on both clocks. A register-to-register path on clk has 7.692 - 0.23 = 7.462 ns, which is 7.462 / 1.1235 = 6.64 ns of Liberty delay at the slow corner.

Hold margin
~~~~~~~~~~~

The flow keeps hold slack in hand beyond the 0.05 ns uncertainty at both corners:

- Ahead of routing, hold is repaired to 0.1 ns on estimated parasitics. Routing took up to 0.07 ns of it (run r05 ended at +0.04 ns at the fast corner), nearly all on the SRAM control inputs, whose fast views carry hold times of 0.12 to 0.15 ns.
- On the routed design, the ECO stage repairs hold to 0.05 ns at both corners on sign-off's extraction, and only where some end is below that margin, because the repair also pads ends that already meet it.

The 0.05 ns covers the difference between the flow's timer and sign-off's (4 ps at the fast corner in run r05), the SRAMs' fast views, which are characterized at -55 °C against -40 °C for the cells, and the few ps by which a chip's flat timing reads hold inside a block worse than the block alone. It costs about 600 delay cells (run r06). A margin of 0.1 ns on the routed design took 1,400.

SRAM reads
~~~~~~~~~~

The clock-to-output times below are taken from the kit's slow Liberty views (A_CLK to A_DOUT, larger of rise and fall). The first column is the table's smallest entry (8 ps clock slew, 0.8 fF). The second is at the 0.4 ns clock-slew limit with a 5 fF load, which is closer to the layout. The capture flip-flop (``sg13g2_sdfrbp_1``) needs about 0.27 ns of setup at that clock slew.

======= ============= ========================== ================= ===================================
Macro   Liberty       At 0.4 ns slew, 5 fF       Derated x 1.1235  Left of 7.462 ns after setup
======= ============= ========================== ================= ===================================
256x16  4.99 ns       5.13 ns                    5.76 ns           1.43 ns
256x32  5.13 ns       5.26 ns                    5.91 ns           1.28 ns
512x64  6.42 ns       6.53 ns                    7.34 ns           -0.15 ns
======= ============= ========================== ================= ===================================

The echo and FIFO reads fit one cycle with about 1.3 ns for the wire to the capture flip-flops and their clock skew, so those flip-flops are placed along the macros' pin edges. The grid read does not fit, even with the smallest table entry (6.42 x 1.1235 = 7.21 ns leaves 0.25 ns before setup). The grid therefore leaves each bank idle in the cycle after a read and captures the data in the second cycle. The constraints carry a multicycle path of 2 for setup (1 for hold) from the 512x64 macros to their capture registers only, which leaves 2 x 7.692 - 0.23 - 7.34 - 0.27 = 7.54 ns. Hold on that path is checked at the launch edge, and the fastest read at the fast corner takes 2.3 ns. An assertion in ``grid_ram`` holds the idle cycle.

Ports
~~~~~

Port budgets count from the mean arrival of the clock at the registers, so the clock tree's insertion delay does not come out of them. All minimum delays are 0. Drivers are ``sg13g2_buf_4`` and loads 10 fF on all ports, clocks included.

=============================================== ====== ============== ==========================
Ports                                           Clock  Outside delay  Left inside after 0.23 ns
=============================================== ====== ============== ==========================
``bf_*``                                        clk    3.1 ns         4.36 ns
``ev_*``, ``gs_data``, ``gs_row``,              clk    3.5 ns         3.96 ns
``gs_valid``, ``gs_last``
``gs_ready``                                    clk    3.5 ns         3.96 ns
``s_axi_*``, both ways                          pclk   7.7 ns         7.45 ns
``scan_in``, ``scan_out`` (shift mode)          40 ns  10 ns          29.77 ns
=============================================== ====== ============== ==========================

The budget for ``gs_ready`` equals the east output budget, since the ready comes from the same neighbour. The ``bf_*`` inputs are registered next to their pins, and the east outputs leave flip-flops next to their pins. The 4.36 ns on ``bf_*`` covers the input wire, buffering and setup, and the 3.96 ns on the outputs covers clock-to-output, buffering and the wire.

Gate event
~~~~~~~~~~

The gate event passes five registers from port to port: input, compare, event, one transport stage near the middle of the die, and output. It leaves 5 cycles after its sample entered, against the bound of 6 (VIRDEN-CTM requirements, Targets). The path runs from about x 250 to x 3040, so each hop is at most about 1.5 mm. The spare cycle is kept for a second transport stage in case placement shows a hop too long.

Crossings
~~~~~~~~~

clk and pclk are synchronous, so both crossings are timed as ordinary paths with one clk period.

- pclk to clk ends only in clk registers that take configuration or commands: the beam context capture at ``bf_first``, the encoder settings and the command toggles of ``status_block``.
- clk to pclk ends only in the read-data capture registers of ``register_block``.

The longest of these paths runs about 1.2 mm, from the register block to the context capture at the west edge. The encoder inputs and the resets are asynchronous, bounded to one clk period of wire, and pass two-flip-flop synchronizers.

Area and outline
----------------

Macro areas follow from the LEF sizes:

======== =================== ===== ============= =============
Macro    Size (um)           Count Each (um²)    Total (um²)
======== =================== ===== ============= =============
256x16   236.80 x 118.78     6     28,127        168,763
512x64   784.48 x 191.34     4     150,102       600,410
256x32   416.64 x 118.78     2     49,488        98,977
Total                        12                  868,149
======== =================== ===== ============= =============

Standard cells were estimated at 2.8 mm² placed (VIRDEN-CTM requirements, Scope) less 0.87 mm² of macros, which is 1.93 mm². At 64 lanes the scan-mapped netlist measures 1.59 mm² on the floorplan and 1.68 mm² after placement and repair (run r02).

The first outline is 3080 x 1540 um (4.74 mm², 2:1, long axis west to east) with the core 20 um inside, which is 3040 x 1500 um (4.56 mm²). Cells and macros of 2.80 mm² fill 61.4% of that core. For an outline of height H, the core is (2H - 40)(H - 40), and a core area A gives

    H = (120 + sqrt(8A + 1600)) / 4

With A = 2.80 / 0.62 = 4.52 mm² this gives H = 1533 um, rounded up to 1540 um. At RTL freeze the scan-mapped netlist measured 2,462,795 um² of cells and macros (run r03), so A = 3.972 mm², H = 1439.3 um, and the outline became 2882.56 x 1441.28 um (4.155 mm²) once the core was rounded to whole sites and rows.

At RTL freeze the outline is refixed at 62% utilization. Utilization is measured on the floorplan with the scan-mapped netlist, as standard cells and macros over the core area. The scan swap adds 16.3 um² per flip-flop (``sg13g2_sdfrbp_1`` at 68.95 um² against ``sg13g2_dfrbp_1`` at 52.62 um²), so the figure must be taken after it. Clock tree, scan-enable tree and hold buffers raise the routed figure by a few points, which is reported but not held to 62%.

The outline must stay under 7 mm². At 2:1 that means H < 1870.8 um, a core under 6.78 mm² and, at 62%, at most 4.20 mm² of cells and macros. That leaves room for 3.33 mm² of standard cells, 1.7 times the estimate.

Floorplan
---------

The outline was refixed at RTL freeze (run r03). The die runs from (0, 0) to (2882.56, 1441.28) um and the core from (20.16, 22.68) to (2862.24, 1421.28), which is 5921 sites by 370 rows. The macros are placed in strips along the north and south core edges, with their pins facing the middle band:

=========================== =================================== =========== =====================
Macros                      Lower-left corners (um)             Orientation Pins face
=========================== =================================== =========== =====================
Echo set A, 3 x 256x16      x 39.84, 296.64, 553.44 at y 1302.5 R0          south
Echo set B, 3 x 256x16      x 39.84, 296.64, 553.44 at y 22.68  MX          north
Grid banks 0 and 1          x 1272.96, 2077.44 at y 1229.94     R0          south
Grid banks 2 and 3          x 1272.96, 2077.44 at y 22.68       MX          north
FIFO upper, 256x32          x 2445.6 at y 771.98                R0          south (channel)
FIFO lower, 256x32          x 2445.6 at y 553.2                 MX          north (channel)
=========================== =================================== =========== =====================

- Macros are never rotated by 90 degrees. Each keeps a halo of 20 um, clipped to the core, in which no standard cell is placed. Rows are cut 20 um from each macro.
- The echo strips run from x 39.84 to 790.24, three 236.8 um macros with two 20 um gaps. The grid strips end at the core's east edge and run from x 1272.96 to 2862.24. The scripts find the core edges and the macros by query.
- The FIFO macros stand at the east edge either side of a 100 um channel at mid-height, so their capture logic and the link share the channel.

The standard-cell regions follow the data flow:

=============================== ==================================================================
Region                          Contents
=============================== ==================================================================
West edge, x 20 to 250          input register, gain and gates, at mid-height between the echo strips
Echo pin edges                  echo write and read logic, along the south edge of set A and the north edge of set B
Middle band, x 250 to 2425      lane array, correlator sequencer and peak search
North gap, x 790 to 1273        register block and encoder, under their pins
East band, x 2425 to 2862       interpolation and conversion, grid control, FIFO logic and link
Grid pin edges                  grid capture flip-flops, along the banks' pin edges
=============================== ==================================================================

The lane array is laid out as a serpentine of columns so that delay-line neighbours sit side by side, with the template broadcast entering from the west and the peak tree draining east. The band is about 2.5 mm² (the middle band between the strips and the gap below the register block), which puts the lane, sequencer and peak-search cells near the core's average density. The narrower band east of the echo strips would have packed them above 80%. In run r02 the placer ordered the lanes along the delay line in a loop round the band, which keeps delay-line neighbours adjacent.

Pins are placed by script in data-flow order, on Metal3 on the west and east edges and on Metal2 on the north and south edges:

====== ===== ================================================================================
Edge   Pins  Order
====== ===== ================================================================================
West   24    ``bf_first``, ``bf_valid``, ``bf_beam``, ``bf_sample``, centred at mid-height, north to south
East   85    ``gs_valid``, ``gs_last``, ``gs_ready``, ``gs_row``, ``gs_data`` centred on the FIFO channel, then ``ev_*`` from y 575 southward
North  113   in the gap from x 820 to 1243, west to east: ``enc_*``, AXI write channels, ``clk``, ``pclk``, ``rst_n``, ``prst_n``, AXI read channels
South  66    in the gap from x 820 to 1243, west to east: ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
====== ===== ================================================================================

Bus bits run from the highest index down. The north gap holds 113 pins in 423 um, about 3.8 um apart, and the clock pins sit near its middle, where the tree's root is placed.

Clocking
--------

============ ========== ========================= =====================================
Clock        Port       Period                    Use
============ ========== ========================= =====================================
clk          ``clk``    7.692 ns (130 MHz)        processing, grid, FIFO, link, encoder
pclk         ``pclk``   15.384 ns (65 MHz)        AXI4-Lite slave and register file
============ ========== ========================= =====================================

Both clocks come from one source. pclk is clk divided by two and edge-aligned, so its rising edges fall on clk's even edges. Each is defined on its own port and the two are timed together. No clock is generated inside the block and there is no asynchronous clock.

The clock tree is built to these rules:

- The root of both trees is at the north gap, next to the clock pins.
- Trunks run on Metal4 and Metal5 at twice the default width and spacing, 0.40 um wide and 0.42 um apart. With the default track pitches (0.48 um on Metal4, 0.42 um on Metal5) a trunk segment takes its own track and one either side. Their tracks are budgeted before the buses are placed.
- Leaves use the default rule.
- A driver has at most 8 sinks, the library's fanout limit.
- Clock transition is at most 0.4 ns at every pin of the tree. The tree is built to meet it at the slow corner.

A record of every trunk segment on Metal4 or Metal5 with its width and spacing is kept with the layout (runs/clock_trunks.txt). Below Metal4 a trunk may have only its ways into cell pins, each at most one row (3.78 um) long, so every trunk net is routed again from Metal4 up after the first detailed route.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``. Coarse gates are instantiated per lane group and per unit, and synthesis infers gates on enabled registers with the same cell.

Resets
------

``rst_n`` resets the clk domain and ``prst_n`` the pclk domain. Each passes ``reset_sync``, two plain flip-flops without asynchronous clear, so both the assertion and the release reach the domain on its own clock edges. The synchronized reset drives the reset pins of the domain's flip-flops, and its paths are timed as recovery and removal, so every register, the crossing registers among them, enters and leaves reset on a timed edge.

The clk domain also reads the synchronized pclk reset as data. While it is low the front end takes no new beam context. The register block needs no such flag for the clk domain, because the status it reads comes from clk-domain flip-flops that hold their reset values while that domain is in reset. Because the clocks are synchronous, these paths are timed like the other crossings.

In scan test (``test_mode`` = 1) the synchronizers are bypassed, so the tester controls both resets directly. The behaviour at the ports under each reset, and the minimum reset lengths, are given in the interface specification (Resets).

Modes and scan
--------------

===== =========== ============= =========== ============================
Mode  Constraints ``test_mode`` ``scan_en`` Clocks
===== =========== ============= =========== ============================
func  functional  0             0           clk 7.692 ns, pclk 15.384 ns
shift scan shift  1             1           clk and pclk 40 ns (25 MHz)
===== =========== ============= =========== ============================

- Every flip-flop is a scan flip-flop, ``sg13g2_sdfrbp_1``. Synthesis maps to ``sg13g2_dfrbp_1``, which has the same pins apart from ``SCD`` and ``SCE``, and the layout flow swaps each for its scan twin before the power grid.
- There are 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``. A chain stays within one clock domain and holds at most 600 flip-flops, so the chains hold up to 19,200. A load then shifts in at most 600 x 40 ns = 24 us.
- The chains are stitched by placement after a first global placement.
- Clock gates take ``scan_en`` on their test enable, so every gated register shifts.
- ``scan_en`` gets its own buffer tree within the fanout limit.
- The SRAMs are not tested by scan. Memory test is not part of the requirements.

Power grid and layers
---------------------

- Metal1 rails run under the standard-cell rows.
- TopMetal1 straps run north to south, 3 um wide, in VDD and VSS pairs every 100 um.
- TopMetal2 straps run west to east, 8 um wide, in pairs every 100 um, out to the die edge. They are the block's supply pins (``VDD``, ``VSS``).
- Over the SRAMs, Metal5 stripes 2 um wide every 20 um cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect up to TopMetal1. ``VDDARRAY!`` joins VDD.

A TopMetal2 line wider than 5 um keeps 5 um from its neighbours where they run side by side for more than 50 um (rule TM2.bR). The 8 um straps stand 42 um apart. The static drop is held to 2% of the supply on each rail, measured from the TopMetal2 pins with the activity of the sustained workload.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only power, and Metal5 and TopMetal1 form the grid over the SRAMs. The SRAM strips block Metal1 to Metal4, so buses cross them on Metal5 only where the stripes leave tracks, and the congestion map is checked there.

Qualification grade
-------------------

The block is qualified for 15 years of service (VIRDEN-CTM requirements, Qualification change). The scripts take the kit's corners and tighten them as follows:

- A further 7% end-of-life derate on late cell delays, clock and data, on top of 5% OCV at the slow corner, which gives the 1.1235 above.
- Maximum transition 0.8 ns on data nets and 0.4 ns on clock nets.
- Clock trunks on Metal4 and Metal5 at double width and double spacing.

The derate weighs most on the long paths that cross the die (the sample stream, the template broadcast and the gate event) and on the grid read. The double-width trunks cost Metal4 and Metal5 tracks that the buses also need.

Checks of our own
-----------------

Sign-off does not measure everything above. Our own scripts check the rest:

- Utilization on the floorplan, outline ratio, pin edges, macro places and orientations, halos, routing layers and scan chains on the placed design, in CI.
- Clock-net slew at every pin of the tree, at each corner and mode, on the final layout, and the end-of-life derate in each constraint file.
- The trunk record and the TopMetal2 spacing.
- A scan shift simulation through every chain, and a four-state simulation in which no control output is unknown after reset.
- The read-back of the hand-off views (LEF, Liberty at each corner, both netlists, SPEF at each corner and both modes' SDC), by ``make handoff``.

Release 1.2 sources
-------------------

Release 1.2 is a new implementation of the block for lower power, with release 1.1's function, testbench, outline and pins. We keep it as a third tree beside the two released ones:

- Its RTL is release 1.0's rtl/ with the ECO 1.1 patches applied and then lp/rtl.patch, in a copy under build/lp/src. lp/rtl.patch is therefore the diff of release 1.2's RTL against release 1.1's, and ``make lp-rtl-diff`` writes the same diff from the two built copies into build/lp/rtl.diff.
- Its testbench, model and cases are release 1.1's, built in the copy as release 1.1 builds them. lp/make_cases.py adds four cases with release 1.1's model, and lp/runs.txt the run that plays them.
- Its layout runs the stage scripts of flow/ with the files of lp/flow/ in their place: its settings, its place stage with the spare cells and its clock tree stage. The make include is lp/lp.mk and the build folder build/lp.

The reason is that releases 1.0 and 1.1 must still be built and signed off from the same checkout with their final layouts unchanged. Release 1.1 is a patch on rtl/, and its layout starts from release 1.0's final database with a list of removed cells that holds only for that database. An edit of rtl/ would change what the ECO 1.1 patch applies to, and an edit of rtl/ or flow/settings.tcl would make release 1.0's stages run again on changed inputs and move both released layouts. Each stage of the flow is redone only when the content of one of its inputs changes, and none of release 1.2's files is an input of releases 1.0 and 1.1.

Release 1.2 gates its clocks in the RTL only, with enables that the RTL already has as load conditions, so synthesis infers no gates there (release 1.0's inferred gates took their enables from ``bf_valid`` and the AXI write ports). No gate enable comes combinationally from a port. The row FIFO's skid and link registers keep their data-input enables, so ``gs_ready`` stays in their data path.

Release 1.3 sources
-------------------

Release 1.3 is release 1.2 at 150 MHz (clk 6.666 ns, pclk 13.332 ns) in release 1.0's footprint. It is a fourth tree, kept apart for the same reason as release 1.2:

- Its RTL is release 1.2's copy with s150/rtl.patch applied, in build/s150/src. The patch changes two files: the lane accumulate and the row FIFO's link registers. ``make s150-rtl-diff`` writes the diff of the two built copies into build/s150/rtl.diff.
- Its testbench is release 1.2's with the added lines of s150/bench.patch, which places STATUS reads at each ``clk`` edge from two to nine after an ``rst_n`` release. Sign-off runs every bench run at the 6.666 ns period of the copy's design description.
- Its constraints are s150/constraints/, release 1.0's files with every figure that follows the period changed: the clocks and the bound on the asynchronous inputs in both modes. The grid read keeps its two cycles, now of 6.666 ns, and its assertion.
- Its layout runs the stage scripts of flow/ with the files of lp/flow/ and then s150/flow/ in their place. Synthesis uses its own script in tools/.

The figures of the plan at 150 MHz leave the SRAM reads 0.26 to 0.41 ns for wire and skew, the lane accumulate 0.13 ns at placement, and ``gs_ready`` about -0.62 ns as release 1.2 is built. Run r12 placed release 1.2 at 150 MHz as it is and gave each class its figure. We took these levers, each for a class of r12:

- SRAM reads. Each SRAM clock pin leads its read capture flip-flops by about 0.5 ns at the slow corner, built into the tree: the clock stage moves the pin up its branch to the buffer net that arrives early enough and drives it through an sg13g2_buf_8 beside the pin, then adds sg13g2_buf_4 delays if the lead is too large. The walk passes buffers only, so that no SRAM changes its clock gate. The SRAM inputs pay the lead and keep over 2.3 ns.
- Lane accumulate. The lane keeps its two stages. ``sum_first`` selects at the end between the terms' sum and the running sum, so it is off the carry path. Synthesis builds each sum as a carry-save tree with a parallel-prefix carry network where the clock asks for it, so its script gives the accumulators a margin of 0.4 ns and the whole design a late derate 5 % above sign-off's.
- ``gs_ready``. The next state of the skid and output registers is computed for both values of ``gs_ready`` from registered state, and ``gs_ready`` selects between them last. Synthesis budgets the port 0.7 ns later than sign-off, for its buffer tree and the clock tree's variation, which the port budget takes in full. The clock stage holds these registers, the ``bf_*`` input registers and the event outputs to the mean arrival: late leaves move up their branch, eight at most under a new sg13g2_buf_16, and early ones take sg13g2_buf_4 delays. The port budgets count from the mean of each register's latency midway between its early and late arrival, which lies about 0.16 ns below the mean of late arrivals at slow, so the clock stage compares late arrivals with the mean of late arrivals and aims 0.1 ns early on placement estimates, since routing delays the leaves. The ECO stage then moves every leaf that routing left more than 0.08 ns from the mean either way. The aim is 0.1 ns at slow and at fast, and the final layout has every port register within -0.053 to +0.078 ns of the mean at slow and -0.019 to +0.086 ns at fast (run r29).
- Gate event. The five registers stay. Both hops keep over 3 ns as placed, so the path is unchanged.
- Recovery. Setup repair runs only where a path fails after the changes. The power recovery margin stays at 0.9 ns, because the loss from the tree's estimates to sign-off does not shrink with the period: 0.51 ns in release 1.2 and 0.47 ns in release 1.3 (+0.524 ns on estimates after the tree, +0.057 ns at sign-off), which 0.9 ns covers with room for the hold padding that routing adds.

The ECO stage of release 1.3 (s150/flow/eco.tcl) adds to release 1.0's on sign-off's extraction:

- A clock net whose far pins read above 0.36 ns at slow is split: its driver becomes the largest tree buffer, and the loads beyond the median distance from it take another at their centre.
- The port register leaves are read on the extraction after the first round, once the splits have their wires, each register's latency midway between early and late as the port budgets read it, at slow and at fast. A leaf with a register more than 0.08 ns from the mean at either corner takes the number of sg13g2_buf_4 delays that brings it nearest the mean at both, or loses delay buffers that the clock stage put ahead of it. A net left driving a delay alone takes the trunk rule. A data or scan input of a delayed register that then falls under the hold margin takes an sg13g2_dlygate4sd3_1.
- Any trunk that the ECO routed below Metal4 is routed again from Metal4 up, a spare tie net that the router took above Metal3 is routed again on Metal2 and Metal3 guides, so that release 1.4's change can cut it in metal, and a route left with violations has the signal nets near each one routed again, in windows up to 16 um.
- A last round repairs limits, setup and hold again on a new extraction where the earlier rounds' buffers, timed without their wires, left a figure short. Every round repairs limits with the flow's margins.

Release 1.5
-----------

Release 1.5 is a derivative for crawlers that back up over a longer stretch when they re-scan a flagged area. Its band holds 256 rows in four 1024x64 grid memories. The function is otherwise release 1.4's, at the block's 130 MHz grade, in an outline of its own. It is a new part with release 1.0's pin names, edges, layers and order, and it does not replace releases 1.0 to 1.4.

Sources
~~~~~~~

Release 1.5 is a fifth tree, built by band256/band256.mk:

- Its RTL, model and testbench are release 1.4's copy (build/eco2/src) with the patches of band256/ applied, in build/band256/src. ``make band256-rtl-diff`` writes the RTL diff against release 1.4 into build/band256/rtl.diff.
- The RTL patch changes every width that follows from the band depth together: the bank address (10 bits), the clear counter (1,024 words), the distance test and the retirement condition (256 rows), and the high-drop wait, which follows from the distance test. The grid memory wrapper takes the 1024x64 macro, and ID reads version 4.
- Its constraints are band256/constraints/, release 1.0's files with the grid read's two cycles given to the 1024x64 macros.
- Its layout runs the stage scripts of flow/ with the files of lp/flow/ and then band256/flow/ in their place, and synthesis uses release 1.2's script. band256/flow/ holds the outline, the macro places and the pins.

Grid memories
~~~~~~~~~~~~~

Row r and beam b go to bank r mod 4, at word {r[7:2], b[5:2]} and cell b[1:0] of the word, written through the bit mask. A bank holds 64 rows of 16 words. After ``rst_n`` the grid writes 0xFFFF to all 1,024 words of every bank in parallel, which takes 1,024 cycles, longer than a beam's 768. The first result can reach the grid no earlier than 1,024 + L cycles after the first ``bf_first`` (VIRDEN-CTM interface, Grid and row stream), so the clear is done first, by L cycles.

======== =================== ===== ============= =============
Macro    Size (um)           Count Each (um²)    Total (um²)
======== =================== ===== ============= =============
256x16   236.80 x 118.78     6     28,127        168,763
1024x64  784.48 x 336.46     4     263,946       1,055,785
256x32   416.64 x 118.78     2     49,488        98,977
Total                        12                  1,323,524
======== =================== ===== ============= =============

The 1024x64 read from the kit's slow view takes 7.27 ns at the smallest table entry and 7.39 ns at 0.4 ns of clock slew and 5 fF, 8.30 ns derated. It keeps release 1.0's two-cycle capture: 2 x 7.692 - 0.23 - 8.30 - 0.27 = 6.58 ns remain for wire and skew, and 6.36 ns at the table's largest entry. The multicycle path of 2 (hold 1) names the 1024x64 macros, and the assertion in ``grid_ram`` still holds the idle cycle after a read. The fastest read at the fast corner takes 2.67 ns, so hold on that path is not at risk. The macro's input setup and hold come from its own views and equal the 512x64's.

Outline
~~~~~~~

The outline is fixed at the derivative's RTL freeze for 62% on the floorplan, counting the scan-mapped netlist, the spare and tie cells that placement adds and the macros over the core. The plan's estimate of 1.60 mm² of cells and 1.324 mm² of macros gave the trial outline of 3139.60 x 1569.80 um, whose core of 4.733 mm² the first synthesis filled to 59.4% (run r18). At freeze the scan-mapped netlist measured 1,478,823 um², the spares and ties about 7,900 um² and the macros 1,323,524 um², so A = 2,810,300 / 0.62 = 4.533 mm². With H = (120 + sqrt(8A + 1600)) / 4 = 1535.5 um and the core rounded to whole sites and rows, the outline is

- die (0, 0) to (3071.56, 1535.78) um, 4.717 mm², 2:1, long axis west to east
- core (20.16, 22.68) to (3051.36, 1515.78) um, 6315 sites by 395 rows, 4.526 mm²

which the floorplan check measures at 62.09% with 864 spare and tie cells. The locked ceiling of 5.13 mm² would hold up to 1.73 mm² of cells at 62%.

Floorplan
~~~~~~~~~

=========================== =================================== =========== =====================
Macros                      Lower-left corners (um)             Orientation Pins face
=========================== =================================== =========== =====================
Echo set A, 3 x 256x16      x 39.84, 296.64, 553.44 at y 1397.0 R0          south
Echo set B, 3 x 256x16      x 39.84, 296.64, 553.44 at y 22.68  MX          north
Grid banks 0 and 1          x 1462.08, 2266.56 at y 1179.32     R0          south
Grid banks 2 and 3          x 1462.08, 2266.56 at y 22.68       MX          north
FIFO upper, 256x32          x 2634.72 at y 819.23               R0          south (channel)
FIFO lower, 256x32          x 2634.72 at y 600.45               MX          north (channel)
=========================== =================================== =========== =====================

- A grid strip pair with its 20 um gap is 1,589 um long, more than the core's east half, so the strips run from x 1462 to the core's east edge. Each is 336 um deep, which leaves a middle band of 820 um between them before halos (1,019 um in release 1.0 on the same basis).
- The FIFO stands at the east edge either side of the 100 um channel at mid-height, and the east pins sit on the middle band's edge as in release 1.0.
- The echo strips stay in the west corners, with the input register at the west edge's middle.
- The lane array, about three quarters of the cells, fills the west half at full height between the echo strips and runs into the east middle band as far as the placer's density needs. The fit, conversion and grid control sit between the banks' pin edges.
- The north and south pins stand in the gap between the echo and grid strips, from x 820 to 1432, 610 um against 423 um in release 1.0.
- The power grid is release 1.0's. The Metal5 stripes of the SRAM grid cover the taller macros and reach their Metal4 supply pins.

The floorplan was judged at placement with the clock tree (run r18): the channels between the strips and the FIFO channel stay below 60% of estimated routing demand, and the long-axis classes keep over 1 ns at slow on estimates (gate event hops +4.8 and +5.4 ns, sample stream +5.6 ns, template broadcast +4.8 ns, ``gs_ready`` +1.1 ns).

Clocking
~~~~~~~~

The clock plan is release 1.2's: every register clock pin on an ``sg13g2_buf_4`` leaf, every clock gate driving buffers, trunks on Metal4 and Metal5 at 0.40 um width and 0.42 um spacing with their record in runs/clock_trunks_band256.txt, 0.4 ns of transition at every pin of the tree at slow, and 150 ps at the register clock pins at typical. The reset trees' recovery is reported as a path class of its own. The 32 chains keep one clock domain each and at most 600 flip-flops.

Power budget
~~~~~~~~~~~~

Release 1.5 runs release 1.4's RTL, which carries release 1.3's lane accumulate and link logic and release 1.4's zero test, so release 1.2's 89.36 mW was not its baseline. Before the outline was fixed, the first synthesis was laid out in the trial outline and sign-off's power check read 90.0 mW on the workload at the typical corner (run r18). Against release 1.2 the lane array's logic rose by 1.5 mW and the clock network fell by 0.6 mW, and the 1024x64 memories add about 0.01 mW at one update a beam. The budget is therefore the bar of 100.0 mW with 10 mW in hand, which the fixed outline, smaller than the trial one, does not spend. The final layout reads 90.8 mW, and 12.4 mW idle (run r19).

Release 1.6
-----------

Release 1.6 is the block for the next chip revision in a smaller die. Its function is release 1.4's at every port and register, at the block's 130 MHz grade, with release 1.4's testbench. The die must be at least 9.7 % smaller than the 4.155 mm² of releases 1.0 to 1.4 at the same 62 % utilization, so the area comes out of the cells. It is a new hard macro with release 1.0's pin names, edges, layers and order, and it does not replace releases 1.0 to 1.5. LANES stays 64, the arithmetic keeps its widths, the SRAMs are release 1.0's twelve, and full scan, the RTL's clock gates and at least 102 spare clusters stay.

Sources
~~~~~~~

Release 1.6 is a sixth tree, built by area/area.mk:

- Its RTL is release 1.4's copy (build/eco2/src) with area/rtl.patch applied, in build/area/src. The model, cases and testbench are release 1.4's, unchanged, and the design description sets every run at 7.692 ns. ``make area-rtl-diff`` writes the RTL diff against release 1.4.
- The patch changes ``lane`` and ``lane_array`` only. ``lane_pair`` holds one template leaf and its clock gate for lanes 2p and 2p + 1, which hang on the same tap of the template broadcast. Each lane holds one resolved product of 22 bits in place of the two partial products, and adds it with release 1.2's single sum.
- Synthesis uses tools/synth_area.tcl, release 1.2's script with the q-only flip-flop allowed. Its constraints are area/constraints/, release 1.0's files.
- Its layout runs the stage scripts of flow/ with the files of lp/flow/ and then area/flow/ in their place. area/flow/ holds the outline, the macro places and pins (release 1.5's query scripts with the 512x64 banks), the spare pitch and the scan swap.

Area budget
~~~~~~~~~~~

The core is built from whole sites (0.48 um) and rows (3.78 um) 20.16 um and 22.68 um inside the die. Under the 3.75 mm² ceiling the largest 2:1 die is 2738.40 x 1369.20 um (3.749 mm²), with a core of 5,621 sites by 350 rows, 2698.08 x 1323.00 um (3.570 mm²). At 62 % that core holds 2,213,127 um², which leaves 1,337,575 um² for the scan-mapped cells after the macros (868,149 um²) and 816 spare and tie cells (7,403 um²).

Release 1.4's RTL at 130 MHz with the 512x64 banks measured 1,462,376 um² of scan-mapped cells on the floorplan, with 3,669 flip-flops already on the q-only master where synthesis left Q_N unread, and 1,482,347 um² with every flip-flop on ``sg13g2_sdfrbp_1`` (run r21). About 145,000 um² (9.8 %) had to go. The correlator held 1,173,719 um² of it, the lane array 889,190 um² and the peak search 221,952 um², and flip-flops took 753,892 um².

Levers
~~~~~~

Each lever was measured at trial synthesis as the change in scan-mapped area on the floorplan, with the logic that it adds back, and placed with its clock tree in release 1.6's outline (``make area-trial``, run r21). The variants are cumulative in the order of the table.

=================================================== ============ ========= ====================
Variant                                             Cells (um²)  Change    Lane product class
=================================================== ============ ========= ====================
Release 1.4's RTL, every flip-flop ``sdfrbp_1``     1,482,347
Q-only scan twin where Q_N is unread (3,669)        1,462,376    -19,971   +1.076 ns
Release 1.2's single accumulate                     1,470,455    +8,079    +1.209 ns
Resolved product of 22 bits, single accumulate      1,360,956    -109,499  +0.877 ns
Shared template leaf                                1,326,715    -34,241   +0.758 ns
Q-only master in synthesis                          1,322,297    -4,418    +0.650 ns
Area goal in synthesis                              1,322,297    0         +0.650 ns
=================================================== ============ ========= ====================

Slacks are the worst setup of the lane product class at slow on placement estimates with the clock tree. The remaining variants tell the single accumulate apart from release 1.3's two sums and select: on the resolved product it saves 3,161 um² (1,360,956 against 1,364,117), with the shared leaf it costs 485 um², and with the q-only master in synthesis it saves 12,116 um² (1,322,297 against 1,334,413). Release 1.3's form had been chosen for 150 MHz, and at 130 MHz the two forms lie within synthesis's own scatter of a few thousand um², so release 1.6 keeps release 1.2's form, which gives the smallest netlist with the other levers.

- The resolved product takes 14 of the 36 product bits out of each lane and one of the two final adders. Its 12 x 12 multiply and final add share one stage, which kept +0.650 ns at placement and +0.53 ns routed at slow.
- The shared leaf removes 12 flip-flops and a clock gate from every pair. Its register drives both lanes' multipliers. Sign-off's electrical check passes, with its worst data transition of 0.763 ns at slow on a hold buffer's input, not on a leaf net (run r22).
- Under release 1.2's script synthesis reads Q_N of 6,343 of the 10,008 flip-flops, where the inverted output saves an inverter. Allowing the q-only master in synthesis puts every flip-flop on it, and the inverters and logic that it adds back (20,367 um² more buffers and inverters) cost less than the 54,476 um² that the q-only scan twins save.
- The area goal gave the same netlist byte for byte, because synthesis already trades every spare picosecond for area.
- The levers reach the target without further units, so the peak search, the converter's divider and the front end are unchanged.

============================= =========== =========== ==========
Unit or class                 Base (um²)  1.6 (um²)   Change
============================= =========== =========== ==========
Lane array                    889,190     745,129     -144,061
Peak search                   221,952     228,662     +6,710
Template broadcast            18,959      18,964      +5
Correlator control            43,618      43,364      -254
Front end                     78,981      78,045      -936
Row FIFO                      52,814      52,503      -311
Converter                     49,266      49,121      -145
Other units                   107,596     106,509     -1,087
Total                         1,462,376   1,322,297   -140,079
Flip-flops                    753,892     635,548     -118,344
Clock gates                   7,249       6,261       -988
Lane multiply and accumulate  485,163     440,609     -44,554
Buffers and inverters         38,935      59,302      +20,367
Rest                          177,114     180,555     +3,441
Tie cells                     22          22          0
============================= =========== =========== ==========

The base column is release 1.4's RTL with the q-only twin where Q_N is unread. The unit and class figures come from ``scripts/area_split.py`` on the scan-mapped floorplan, which gives each combinational cell of the correlator to the unit of the registers it feeds and counts as lane multiply and accumulate the cells whose fan-out ends only at the lanes' product and accumulator registers.

Outline
~~~~~~~

The outline was fixed at the RTL freeze as the largest 2:1 die under the ceiling, because the levers leave the netlist 15,300 um² under the budget and a smaller core would drop the spare grid below 102 clusters at 150 um:

- die (0, 0) to (2738.40, 1369.20) um, 3.749 mm², 2:1, long axis west to east, 9.8 % below 4.155 mm²
- core (20.16, 22.68) to (2718.24, 1345.68) um, 5,621 sites by 350 rows, 3.570 mm²

The floorplan check measures 61.57 % with the scan-mapped netlist and the 816 spare and tie cells, within half a point of 62 %.

Floorplan
~~~~~~~~~

====================== ==================================== =========== ===============
Macros                 Lower-left corners (um)              Orientation Pins face
====================== ==================================== =========== ===============
Echo set A, 3 x 256x16 x 39.84, 296.64, 553.44 at y 1226.90 R0          south
Echo set B, 3 x 256x16 x 39.84, 296.64, 553.44 at y 22.68   MX          north
Grid banks 0 and 1     x 1128.96, 1933.44 at y 1154.34      R0          south
Grid banks 2 and 3     x 1128.96, 1933.44 at y 22.68        MX          north
FIFO upper, 256x32     x 2301.60 at y 734.18                R0          south (channel)
FIFO lower, 256x32     x 2301.60 at y 515.40                MX          north (channel)
====================== ==================================== =========== ===============

- The echo strips stay in the west corners, and each grid strip pair with its 20 um gap runs 1,589 um from x 1,129 to the core's east edge. The middle band between the grid strips is 940 um before halos and 900 um after (1,016 um before halos in release 1.0).
- The FIFO stands at the east edge either side of the 100 um channel at mid-height, with the east pins on the middle band's edge.
- The north gap between the echo and grid strips' halos is 299 um (443 um in release 1.0). It holds the 113 AXI4-Lite, encoder, clock and reset pins 2.40 um apart, and the south gap the 66 test pins.
- The macros take 24 % of the core, against 22 % in release 1.0.
- The power grid is release 1.0's.

The floorplan was judged at placement with the clock tree (run r21). The density map is even over the lane array, and the congestion map stays below 60 % in the north and south gaps, the FIFO channel and the middle band, with spots of 70 to 80 % along the lane array's middle. The long-axis classes keep over 3.7 ns at slow on estimates (gate event hops +3.78 and +5.01 ns, sample stream +5.05 ns, template broadcast +4.62 ns), ``gs_ready`` +0.92 ns, and the lane classes, which the levers changed, +0.65 ns. The floorplan of release 1.5 therefore carried over with the 512x64 banks and no change.

Clocking and implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock plan is release 1.2's: every register clock pin on an ``sg13g2_buf_4`` leaf, trunks on Metal4 and Metal5 at 0.40 um width and 0.42 um spacing with their record in runs/clock_trunks_area.txt, 0.4 ns of transition at every pin of the tree at slow, and the reset trees' recovery as a path class. The clock-net classes take the q-only flip-flop as a register, so leaf nets of q-only sinks stay leaves. The 32 chains keep one clock domain each and at most 600 flip-flops, and their lengths add up to the 10,008 flip-flops. The spare grid's pitch is 150 um, which gives 102 clusters of six gates (612 gates) in the smaller core.

Power
~~~~~

The bar is release 1.2's 100.0 mW at the typical corner on the workload. Release 1.4's RTL in the trial reads 89.25 mW (run r21), and release 1.6 reads 69.0 mW (run r22). Fewer and smaller flip-flops take most of it: the lanes' product registers lose 14 bits each and switch on every multiply, and the q-only master has no inverted output to drive.

Release 1.7
-----------

Release 1.7 is the 150 MHz grade of release 1.6 for the next chip revision: clk 6.666 ns and pclk 13.332 ns in func, 40 ns in shift, with release 1.3's derates, uncertainties and port budgets in ns. It keeps release 1.6's die of 2738.40 x 1369.20 um and every pin at release 1.6's place, edge, layer and order, so a chip laid out for release 1.6 takes it unchanged. The function is release 1.6's, bit for bit and cycle for cycle at every port, with ID 0x5643_0340, the gate event at exactly 5 cycles, the lane's two stages and 768 cycles a beam (5.12 us). LANES, every unit, width and SRAM, full scan, the RTL's clock gates, the q-only flip-flops and at least 102 spare clusters stay. Utilization on the floorplan check must stay at or under 62.5 %, and power at or under 88.0 mW on the workload at 150 MHz.

Sources
~~~~~~~

Release 1.7 is a seventh tree, built by area150/area150.mk:

- Its RTL is release 1.6's copy (build/area/src) in build/area150/src. The tree applies area150/rtl.patch where it has one, and it has none: no RTL lever measured at trial paid for its area (below), so release 1.7's RTL is release 1.6's. The model, cases and testbench are release 1.4's, locked, and the design description sets every run at 6.666 ns.
- Synthesis uses tools/synth_area150.tcl, release 1.6's script with release 1.3's 150 MHz settings: the late cell derate 5 % over sign-off's and ``gs_ready`` budgeted at 4.2 ns. Release 1.3's 0.4 ns path margin is matched on the pair hierarchy (``*u_pair.u_*.accumulator*`` and ``*u_pair.u_*.product*``, which must match 1,792 and 1,408 bits), but the release sets it on neither, because of the area limit.
- The constraints in area150/constraints/ are release 1.6's with the 150 MHz clocks, and every constraint taken from the period follows it: the asynchronous inputs' bound of 6.666 ns in both modes, and the grid read's two-cycle path.
- The layout runs the stage scripts of flow/ with the files of lp/flow/, area/flow/ and then area150/flow/ in their place. area150/flow/ holds release 1.3's clock tree and ECO stages, with release 1.6's 150 um spare pitch, the operand clock lead, the reset trees and the hold rules below.

Timing budget
~~~~~~~~~~~~~

At 6.666 ns every class of release 1.6 loses about 1.03 ns against 7.692 ns. The records give each class its own routing loss: 0.11 ns on release 1.6's worst path, 0.35 ns on its reset trees, 0.33 ns on ``gs_ready`` and 0.65 ns on ``bf_*`` in release 1.3's first layout, and 0.47 to 0.51 ns on the worst paths of releases 1.2 and 1.3. The lane and SRAM classes were to reach routing with +0.3 ns placed, and the reset and port classes with +0.5 ns.

The table gives the worst setup of each class at slow on placement estimates with the clock tree and no setup repair (``make area150-trial``, run r24), and on the release's routed layout with the flow's extraction after the ECO stage (run r25).

=================== ============== ============== ============== ============== =================
Class               r21, 7.692 ns  Base, placed   Release,       Release,       Routing allowance
                                                  placed         routed
=================== ============== ============== ============== ============== =================
lane_accumulate     +0.662         +0.485         +0.243         +0.625         0.11 to 0.5 ns
product_from_leaf   +0.650         +0.305         -0.010         +0.190         0.11 to 0.5 ns
product_from_sample (not split)    +0.335         +0.362         +0.342         0.11 to 0.5 ns
echo_read           +0.895         +0.705         +0.642         +0.698         0.11 ns
fifo_read           +0.811         +0.620         +0.548         +0.674         0.11 ns
gs_ready            +0.915         -0.105         -0.400         +0.125         0.33 ns
bf_inputs           +1.697         +0.019         +0.483         +0.217         0.65 ns
reset_trees         +1.294         +0.633         +0.754         +2.286         0.35 ns
=================== ============== ============== ============== ============== =================

No variant within 62.5 % reached the planned placed margins without setup repair: the template leaf's path and ``gs_ready`` stay below them. The layout with setup repair was therefore routed and read on sign-off's extraction before the synthesis settings were fixed, where every class met (run r24), and the release's layout is judged on its routed figures. There every class meets, the least being ``gs_ready`` (+0.125 ns) and the leaf's path (+0.190 ns), and sign-off reads +0.083 ns at slow in func, +2.106 ns in shift (the resets' recovery from ``rst_n`` included) and +0.099 ns of hold at fast (run r25). The reset trees keep +2.286 ns of recovery in func and +2.239 ns in shift on the flow's extraction, against the +0.15 ns asked. Every long-axis class keeps over 2.5 ns.

Area budget
~~~~~~~~~~~

The floorplan check counts the scan-mapped netlist on the floorplan and the 816 spare and tie cells (7,403 um²) over the core of 3,569,560 um² with the macros (868,149 um²). Release 1.6 reads 61.57 % (1,322,297 um²), so 62.5 % leaves 33,165 um² for RTL and synthesis growth. Buffers, sizing and hold cells that layout adds are not in that figure and are judged by the density map and the routed utilization.

Release 1.6's RTL under release 1.3's three settings grew by 33,724 um² to 62.52 %, 31,175 um² of it in the lane array. The derate and the ``gs_ready`` budget alone took 28,437 um² (62.37 %), and the two lane margins the other 5,287 um². Synthesis draws its cells anew for any change of its script, so the single margins do not add: the product margin alone read 62.73 % and the accumulator margin alone 62.45 %.

Levers
~~~~~~

Each lever was measured on a cumulative variant in the plan's order, judged at placement with its clock tree (run r24). Changes are against the base variant, release 1.6's RTL with release 1.3's three settings and the SRAM clock lead.

=========================== =========== ============ =========== =========== ===========================
Variant                     Cells (um²) Floorplan    Accumulate  Leaf path   Sample path
=========================== =========== ============ =========== =========== ===========================
Base                        1,356,021   62.52 %      +0.485      +0.305      +0.335
End-select accumulate       1,368,310   62.86 %      +0.417      +0.249      +0.386
Operand clock lead          1,356,021   62.52 %      +0.519      +0.274      +0.548
Booth recoder ahead of leaf 1,378,570   63.15 %      +0.653      -0.002      +0.223
No lane margin              1,350,734   62.37 %      +0.288      +0.041      +0.198
Release: no margin, lead    1,350,734   62.37 %      +0.243      -0.010      +0.362
=========================== =========== ============ =========== =========== ===========================

- The end-select accumulate adds 12,289 um² and gives no placed gain on the accumulate, within the placer's scatter of about 0.1 ns. It is not taken.
- The operand clock lead costs no area on the floorplan check. It gives the search samples 0.21 ns, but the leaf through its clock gate gains little, because the lead buffers may not hang on a clock gate's own output net, which could not drive them. The operands reach -0.01 to 0.35 ns of lead against the planned 0.5 ns.
- The Booth recoder widens the leaf to 18 bits (192 flip-flops) and adds 22,549 um², and the leaf path loses 0.3 ns at placement, since each lane's partial products now select on the leaf's digits. It is not taken, so release 1.7 needs no recoder proof.
- Synthesis's lane margins give the accumulate 0.2 ns and the product paths 0.14 to 0.26 ns at placement for 5,287 um², but with them the floorplan reads 62.52 %. With the accumulator margin alone (62.45 %) the layout's port register raise put an input register 0.68 ns after the mean clock arrival, which sign-off's port skew check failed. The release takes no margin. Setup repair and the ECO stage close the lanes on the routed layout.
- Sizing and buffering come from the flow's repair only, on paths that fail. The ECO stage repairs setup to a margin of 0.1 ns on its extraction, because sign-off read a ``bf_*`` input path 0.08 ns below it.
- No area was taken from the peak search, the divider or the front end, because the release's netlist lies under the limit.

Clocking
~~~~~~~~

- SRAM clock lead. Release 1.3's lead buffers hang each SRAM's clock pin 0.5 ns ahead of its read captures at slow on placement estimates, and 12 of 12 clock pins move up their branch.
- Operand clock lead. The pair's template leaf, through its clock gate, and both lanes' search samples are hung 0.5 ns ahead of the pair's product registers, a leaf net at a time, through ``sg13g2_buf_4`` lead buffers, and delay buffers trim any that end early. A lead buffer hangs only on a net that a tree buffer drives. Tree buffers left without loads are then removed, branch by branch.
- Port registers. The west input registers, the link's skid and output registers and the event outputs are held to the mean clk arrival as in release 1.3, compared by their late arrivals against the mean of late arrivals. The tree stage holds them within 0.08 ns on placement estimates, and the ECO stage moves them on routed wires as in release 1.3. scripts/port_clocks.tcl reads every port register's latency against the constraints' own mean at slow and fast, and the final layout has every port register within -0.056 to +0.075 ns of the mean at slow and -0.041 to +0.046 ns at fast (run r29).
- Reset trees. Release 1.6's reset nets were buffered by repair in placement order, 27 buffers in a row from the synchronizer to the far lanes, about -0.08 ns of recovery at 6.666 ns. Each synchronized reset is now rebuilt at placement: the synchronizer's cells move to the centre of the reset's loads, and a tree of ``sg13g2_buf_8`` clusters with ``sg13g2_buf_4`` leaves, at most eight loads each, is built by splitting the loads by place. The tree is kept out of setup repair and power recovery. The synchronizer keeps its two stages, so the domain leaves reset at edge R + 2.
- Hold. Repair keeps the ``gs_ready`` cone out of hold padding at the tree and ECO stages, because padding there took 0.53 ns of its setup at slow in one layout while sign-off gave it +0.4 ns of hold at fast. The global route stage still pads it. The cause was found later (run r27) and is a change of the next release.

Power
~~~~~

The bar is 88.0 mW at the typical corner on the workload run at 150 MHz: release 1.6's 69.00 mW scaled to 150 MHz is 79.6 mW, and 8.4 mW (10.6 %) is left for what timing adds. The base variant of the trial, laid out with setup repair, reads 80.64 mW (run r24), and release 1.7 reads 80.85 mW, with 13.89 mW idle (run r25). The lane array takes 59.1 % of it (47.79 mW) and the clock network 18.1 % (14.66 mW), near release 1.6's shares at 130 MHz. Note that 79.6 mW and 10 % make 87.6 mW, so the bar's 8.4 mW are 10.6 % above the scaled figure, not 10 %.

Next release
------------

The flow's sessions that repair hold with both corners loaded read the port budgets and the derates differently from sign-off (run r27):

- The global route and ECO stages read the constraints before their parasitics, so the register that the port budgets count from is picked on unloaded wires. On release 1.7's global routes it arrived 0.13 ns ahead of the mean at fast, and hold repair padded the ``gs_ready`` and ``bf_*`` paths by that much more.
- Every two-corner session derates the fast corner with the slow corner's late cell derate of 1.1235, where sign-off uses 1.05, which takes about 0.05 ns of hold from every port path at fast.

Every release laid out from synthesis has both. The next release therefore reads the constraints again in each repairing stage once its parasitics are in hand, and gives the fast libraries' cells the fast corner's late derate as library cell derates, which the timer applies to that corner alone (``budgets/corner_budgets.tcl`` and ``budgets/stages.patch``). With both, no ``gs_ready`` end falls under the hold margin, so release 1.7's exclusion of that cone is dropped.

On a trial layout of release 1.7's sources the ``gs_ready`` and ``bf_*`` classes gain 0.17 ns each at slow, sign-off's worst setup rises from +0.083 ns to +0.127 ns with hold at +0.093 ns at fast, and the layout holds 943 fewer hold cells and takes 0.31 mW less at the workload (run r27). The input paths still take some delay cells, because at fast they must cover the tree's early and late spread and the 0.1 ns hold margin with no common clock path removed. A hold margin of their own for the port paths is the next lever to measure.
