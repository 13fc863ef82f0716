r11: release 1.2
================

Release 1.2 is the power recovery of the block: release 1.1's function and testbench, release 1.0's outline and pins, 235 clock gates in the RTL, spare gates over the core and a new layout from synthesis on. Run r10 gives the changes and what each returned. This record holds its recorded sign-off, the release run of all three releases from one clone, and the power, timing and clock figures of the release.

Recorded sign-off
-----------------

``make signoff-lp SIGNOFF_FLAGS=--record`` ran on the working tree at 59fe90a and wrote release 1.2's rows of runs/signoff.csv, committed in 78c41b2::

    PASS  frozen       4 of 4 items passed, 343 s
    PASS  power        4 of 4 items passed, 473 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=84968 ... power_mw=89.358 period_ns=7.692 setup_slack_ns=0.40075 hold_slack_ns=0.090753 ...
    SIGNOFF PASS virden_ctm_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The own scripts and the hand-off that ``make signoff-lp`` runs after the sign-off command then laid the layout out again with release 1.0's scripts and netlist, because they named release 1.2's flow folder, which made release 1.0's stage rules apply to it (commit 9cf4a0e mends the make calls). The layout was laid out again with release 1.2's own rules, and its DEF came out equal to the one that sign-off had passed (sha256 21c4033e...). On that layout every own script passed and ``make handoff-lp`` read back 124 items, with the LEF's 290 pins equal to release 1.0's.

Release run
-----------

A fresh clone of 78c41b2, with build/ empty, ran the three releases' sign-offs one after the other (3,481 s in all):

=============================================== ======= ============================================== ==================
Command                                         Time    Sign-off                                       Final DEF (sha256)
=============================================== ======= ============================================== ==================
``make signoff``                                1,125 s SIGNOFF PASS ``virden_ctm``, 30 checks         2c61a17a... (r06)
``make signoff-eco1``                           1,201 s SIGNOFF PASS ``virden_ctm_eco1``, 31 checks    33f81c71... (r08)
``make signoff-lp SIGNOFF_FLAGS=--release``     1,155 s SIGNOFF PASS ``virden_ctm_lp``, 31 checks      21c4033e... (above)
=============================================== ======= ============================================== ==================

Each run's record check passed 18 of 18 items, and the clone's runs/signoff.csv and clock trunk records were unchanged afterwards (``git status`` clean). The own scripts passed on each release's layout: derates (13 items), clock-pin slew at three corners in both modes, the trunk record, TopMetal2 spacing, the four-state reset check and scan shift through all 32 chains. ``make handoff-eco1`` and ``make handoff-lp`` read back 124 items each, and release 1.2's LEF pins equal release 1.0's. The end of the release run of release 1.2::

    PASS  frozen       4 of 4 items passed, 296 s
    PASS  power        4 of 4 items passed, 458 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=84968 ... power_mw=89.358 period_ns=7.692 setup_slack_ns=0.40075 hold_slack_ns=0.090753 ...
    SIGNOFF PASS virden_ctm_lp: 31 passed; not applicable: rebuilt, levels, faults

The goals of release 1.2 are bench_beam_cycles 768 (at most 768), bench_event_latency_cycles 5 (at most 6), die_area_um2 4.1546e+06 (at most 4.1546e+06) and power_mw 89.358 (at most 100). [frozen] finds no change to ports, pins, pin order or outline against release 1.0's final DEF.

Power
-----

Sign-off's power check on the workload run at the typical corner, split by scripts/power_breakdown.py (``make lp-power``), against release 1.1's split in run r09. mW, leakage included:

======================= ========= ========= ========= =========
Unit                    1.1       1.2       1.1 idle  1.2 idle
======================= ========= ========= ========= =========
lane array              66.906    58.440    0.012     0.011
clock network           22.415    14.866    9.710     4.300
peak search             7.993     1.688     9.211     0.059
front end and gates     4.406     3.268     3.377     2.214
echo buffers            3.053     2.997     0.084     0.084
rest of correlator      2.981     0.647     3.077     0.397
row FIFO                2.816     1.388     2.819     1.391
template broadcast      2.562     2.019     0.000     0.000
grid                    2.033     0.779     2.249     0.824
status block            1.013     1.017     1.031     1.033
encoder                 0.784     0.785     0.792     0.793
register block          0.628     0.717     0.628     0.718
event output            0.351     0.351     0.379     0.380
divider and converter   0.163     0.164     0.040     0.040
other                   0.304     0.231     0.017     0.017
total                   118.406   89.358    33.426    12.260
======================= ========= ========= ========= =========

By category, in mW:

=================== ========= ========= ========= =========
Category            1.1       1.2       1.1 idle  1.2 idle
=================== ========= ========= ========= =========
clock network       22.414    14.865    9.709     4.299
gated flip-flops    51.345    43.782    0.058     0.000
ungated flip-flops  20.647    8.034     23.194    7.558
logic               21.743    20.415    0.442     0.381
SRAMs               2.234     2.240     0.000     0.000
leakage             0.024     0.023     0.023     0.022
=================== ========= ========= ========= =========

9,741 of the 11,224 flip-flops (86.8 %) are behind a clock gate, against 6,950 (61.9 %) in release 1.1. The lane stage gates open in 48.2 % of cycles, the lane group and datapath gates in 96.5 %, the peak search gates in 0.75 % and the job, context and beam context gates in 0.13 %. The lane array still takes 58.4 mW, because its stages load in every other cycle of the back-to-back beams: 14.7 mW in the 2,240 product registers, 8.3 mW in the 1,792 accumulator bits and 5.9 mW in the 768 template leaves behind their gates, and 17.4 mW in the multiply-accumulate logic.

Timing
------

Worst slack in the recorded sign-off run, ns:

===== ======= ====================== ====================== ======================
Mode  Corner  Setup                  Hold                   Recovery / removal
===== ======= ====================== ====================== ======================
func  slow    +0.401 (``gs_ready``)  +0.257                 +1.557 / +0.827
func  typical +1.977                 +0.181                 +4.122 / +0.491
func  fast    +2.729                 +0.091                 +5.287 / +0.290
shift slow    +1.885 (``prst_n``)    +0.257                 +1.642
shift typical +4.381                 +0.181                 +4.217
shift fast    +5.554                 +0.091                 +5.415
===== ======= ====================== ====================== ======================

The worst setup path is ``gs_ready`` to ``u_row_fifo.skid_data[11]``, through the skid registers' data input, as in release 1.0. Those registers sit on an ungated branch whose clock reaches them earlier than the mean arrival that the port budget counts from, which costs about 0.4 ns against release 1.0's +0.869 ns. The enables of the 235 gates are setup checks at the gates' GATE pins, and in the layout tool's timer on sign-off's slow parasitics the worst of them has +2.41 ns (the front end's beam context gate, enabled by ``beam_start``), with +0.73 ns of hold at slow. The worst hold is the backwall capture address to an echo SRAM, +0.091 ns at the fast corner (release 1.0: +0.088 ns).

Clock slew on sign-off's parasitics, from the own script and sign-off's clocks check:

=========================== ====================== ====================== ======================
Pins                        Slow                   Typical                Bound
=========================== ====================== ====================== ======================
every clock pin             0.337 ns               0.290 ns               0.4 ns
register clock pins                                94 ps                  150 ps at typical
=========================== ====================== ====================== ======================

The worst clock pin is the input of a sg13g2_buf_16 on the upper net that the clock tree stage upsized. Every register clock pin is driven by a sg13g2_buf_4. Sign-off finds the port registers within 0.111 ns (clk) and 0.024 ns (pclk) of their mean arrival at slow, against a bound of 0.5 ns.

Cells
-----

Synthesis gives 84,968 cells and the final netlist holds 101,241, of which 612 are spare gates and 204 their tie cells (102 clusters on a 160 um grid, build/lp/flow/reports/spares.txt). The 235 clock gates are sg13g2_slgcp_1. The cell area is 1.638 mm2, 63.0 % of the core with the SRAMs, and the routed signal wire is 5.23 m.

Pictures
--------

- runs/pictures/r11_routed_wires.png: the routed layout with signal and clock wires.
- runs/pictures/r11_gates_spares.png: the clock gates (yellow) and spare clusters (green) over the die.
- runs/pictures/r11_gates_spares_zoom.png: a 600 um square in the lane array, with the lanes' stage gates among the cells and the spare clusters on their grid.

What failed or went unchecked
-----------------------------

- The first whole sign-off of the clock tree change failed electrical at 0.882 ns on a scan net (run r10), which a repair after power recovery mended.
- The record run's own scripts laid the layout out again with the wrong rules, as above. The released layout is the one sign-off passed.
- The clock trunks are 162.8 mm long against release 1.0's 120.8 mm (763 trunk nets against 437), because every gate takes its own trunk. The clock power fell by gating alone.
- The status block, encoder, register block, the row FIFO's skid and link registers and most of the front end stay ungated (r09, r10).
- The idle figure is for a configured, enabled block with no beams and the bench's random ``bf_sample`` words on the input. A block with ENABLE at 0 was not measured.
- The arguments for the mutant survivors are not proofs, and survivor 8 of seed 2 stays open (doc/verification.rst, Release 1.2).
