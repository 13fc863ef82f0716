r25: release 1.7's recorded sign-off
====================================

``make signoff-area150 SIGNOFF_FLAGS=--record`` ran on commit b2eab1d in the working copy. It rebuilt the layout from synthesis with the committed scripts, final DEF sha256 6cd84e4c4f2df249..., and the sign-off command ended **SIGNOFF PASS** for ``virden_ctm_area150`` with 29 checks passed (frozen, rebuilt, levels, faults and record not applicable, the last because the run wrote the figures). It wrote 16 figures into runs/signoff.csv, and the own scripts wrote the trunk record runs/clock_trunks_area150.txt. The own scripts stopped at the port register clocks, four registers 0.010 ns outside the 0.1 ns window. That miss was listed in signoff/pending (commit ed39e01), and ``make area150-own-checks handoff-area150 area150-power`` then ran to the end on the same layout.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  electrical   19 of 19 items passed, 305 s
   PASS  slack        39 of 39 items passed, 311 s
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS virden_ctm_area150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Four earlier whole runs on the way each failed one check, of sign-off or of the own scripts, and each led to a change before this one:

=================================== ============================================================= ==============================================
Layout                              What failed                                                   Change
=================================== ============================================================= ==============================================
product margin, operand lead        the own floorplan check: 62.73 %, over 62.5 %                 no lane margin
accumulator margin, operand lead    sign-off's port skew: an input register 0.68 ns late          no lane margin (the port raise's fault)
no margin, ECO without margin       sign-off's setup: -0.073 ns on ``bf_beam[1]``, two hold       the ECO repairs setup to 0.1 ns
                                    buffers in the path
no margin, ECO with margin          the trunk record: 16 pieces at the default width on six       the ECO routes such trunks again, up to three
                                    trunks, from the first routing                                passes
=================================== ============================================================= ==============================================

Timing by mode and corner
-------------------------

Worst slack in sign-off, from its extraction, with the 7 % end-of-life derate at slow:

====== ======= ========= ========= ========= ========= ================================================
Mode   Corner  Setup     Recovery  Hold      Removal   Worst setup path
====== ======= ========= ========= ========= ========= ================================================
func   slow    +0.083    +2.168    +0.336    +1.273    ``bf_sample[8]`` to its input register
func   typical +1.344    +4.010    +0.199    +0.766    ``gs_ready`` to a skid register
func   fast    +1.899    +4.859    +0.099    +0.470    ``gs_ready`` to a skid register
shift  slow    +2.470    +2.106    +0.336              ``prst_n`` to the status block's command
shift  fast    +5.122    +4.980    +0.099
====== ======= ========= ========= ========= ========= ================================================

The least hold, +0.099 ns at fast, is the grid's bank address into a 512x64 macro's A_ADDR. The reset trees keep +2.168 ns of recovery in func and +2.106 ns in shift at slow, where release 1.6's tree would read about -0.08 ns and +0.19 ns at 6.666 ns, and the synchronizer still releases the domain at edge R + 2.

Path classes
------------

The worst setup and hold of each class on the routed layout with the flow's extraction (``make area150-paths``), against the same layout placed with its tree and no routing:

=================== ========= ========= ============= =============
Class               Placed    Routed    Hold at slow  Hold at fast
=================== ========= ========= ============= =============
lane_accumulate     +0.433    +0.625    +0.338        +0.117
product_from_leaf   +0.311    +0.190    +0.370        +0.136
product_from_sample +0.253    +0.342    +0.346        +0.122
leaf_inputs         +4.645    +4.364    +0.324        +0.108
sample_stream       +4.265    +4.248    +0.326        +0.116
echo_read           +0.719    +0.698    +4.151        +1.504
fifo_read           +0.591    +0.674    +4.315        +1.530
grid_read           +5.266    +5.309    +5.578        +2.015
echo_inputs         +1.866    +2.271    +0.376        +0.151
fifo_inputs         +1.925    +1.710    +0.749        +0.279
grid_inputs         +2.801    +3.024    +0.353        +0.125
gs_ready            +0.114    +0.125    +0.869        +0.369
bf_inputs           +0.729    +0.217    +1.148        +0.446
gate_enables        +1.776    +1.671    +0.663        +0.241
reset_trees         +1.992    +2.286    +0.520        +0.256
=================== ========= ========= ============= =============

The placed column is the layout's own, with setup repair, on placement estimates with the tree (``make area150-placed-paths``). Routing cost the ``bf_*`` inputs 0.51 ns, near the 0.65 ns of release 1.3's first layout, and the lane and SRAM classes 0.12 ns at most, since the ECO stage repairs setup to 0.1 ns on its extraction. Hold at fast is read on every macro's inputs, on the captures of the early-clocked SRAMs, and on both operand paths into the product registers and the paths into the early operand registers, where the lead is a hold loss. The scan links out of the early registers are in the shift mode's hold, +0.099 ns at fast at worst.

Clocks
------

- 12 of 12 SRAM clock pins hang ahead of their read captures through lead buffers, and 154 of 180 operand groups moved up their branch, -0.05 to 0.31 ns ahead of their products.
- The clk port registers lie from -0.040 to +0.110 ns of the mean arrival at slow and within 0.092 ns at fast on sign-off's extraction, and the pclk ones within 0.018 ns (``scripts/port_clocks.tcl``, which also failed, as it must, with a window of 0.01 ns). Sign-off's own port skew check reads 0.109 ns at most against its 0.5 ns.
- Clock transition is 0.329 ns at most at slow over 14,732 clock pins, and 87 ps at the registers at typical. 681 trunk nets lie on Metal4 and Metal5 at the trunk rule, with 1,862 pin access pieces up to 2.52 um.
- 32 scan chains of 259 to 317 flip-flops shift in exactly their lengths, 10,008 in all, every one on ``sg13g2_sdfrbpq_1``.

Layout
------

The floorplan check reads 62.37 % with the 816 spare and tie cells, and the routed core 66.5 %. The block holds 102,448 placed cells, 612 spare gates in 102 clusters, and wires of 4,779 mm with 787,474 vias, Metal2 to Metal5. The worst data transition is 0.751 ns at slow, on a row FIFO gate, and the static drop 0.143 % on VDD and 0.108 % on VSS. DRC, LVS and antennas are clean. The routed netlist is EQUIVALENT to the RTL. The hand-off LEF has release 1.6's size, and its 290 pins with 369 shapes equal release 1.6's in name, direction, use, layer and place, and release 1.0's in edge, layer and order. ``make area150-lef-pins-fails`` shows the comparison failing on a copy of release 1.6's LEF with ``bf_beam[0]`` moved by one track. The pictures are runs/pictures/r25_routed_wires.png, r25_density.png and r25_congestion.png. Congestion stays below 60 % in the gaps and channels, with spots of 70 to 80 % in the lane array's middle and along the north grid strip.

Power
-----

Sign-off's power check gives 80.85 mW at the typical corner on the workload at 150 MHz (bar 88.0 mW), and the idle run 13.89 mW, both from zero-delay activity. By unit, with ``scripts/power_breakdown.py``:

===================== ========= ============
Unit or category      mW        Share
===================== ========= ============
lane array            47.792    59.1 %
clock network         14.662    18.1 %
rest                  18.391    22.8 %
total                 80.845
===================== ========= ============

Mutants and coverage
--------------------

The default draw catches 28 of 30 mutants and 18 of 20 in control logic, and coverage reads 99.47 % of lines and 96.43 % of branches. The survivors are release 1.6's 15, 16, 97 and 110 (doc/verification.rst, Release 1.7).

Not checked
-----------

- The kit's extra DRC and density rules, and the kit's LVS on the hand-off netlists.
- Power from activity with cell delays.
- Mutant draws with seeds 2 and 3.
