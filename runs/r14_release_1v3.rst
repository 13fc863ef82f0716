r14: release 1.3
================

Release 1.3 is the block's 150 MHz grade: release 1.2's function, bench, gating and spare cells, release 1.0's outline and pins, clk at 6.666 ns and pclk at 13.332 ns. Run r12 is its baseline and run r13 gives the changes and the layouts that decided them. This record holds the release run of all four releases from one clone and the figures of release 1.3.

Release run
-----------

A fresh clone of 0e56e56, with build/ empty, ran the four releases' sign-offs one after the other (4,559 s in all):

=============================================== ======= ============================================== ==================
Command                                         Time    Sign-off                                       Final DEF (sha256)
=============================================== ======= ============================================== ==================
``make signoff``                                1,048 s SIGNOFF PASS ``virden_ctm``, 30 checks         2c61a17a... (r06)
``make signoff-eco1``                           1,150 s SIGNOFF PASS ``virden_ctm_eco1``, 31 checks    33f81c71... (r08)
``make signoff-lp``                             1,196 s SIGNOFF PASS ``virden_ctm_lp``, 31 checks      21c4033e... (r11)
``make signoff-150 SIGNOFF_FLAGS=--release``    1,165 s SIGNOFF PASS ``virden_ctm_150``, 31 checks     71ac7329... (r13)
=============================================== ======= ============================================== ==================

Each run's record check passed 18 of 18 items, and the clone's runs/signoff.csv and clock trunk records were unchanged afterwards (``git status`` clean). No own script printed a FAIL line in any of the four runs: derates, clock-pin slew at three corners in both modes, the trunk records, TopMetal2 spacing, the four-state reset check and scan shift through all 32 chains, and for release 1.3 the spare check. The hand-off views of releases 1.1, 1.2 and 1.3 read back, and the LEF pins of releases 1.2 and 1.3 equal release 1.0's (290 pins, 372 shapes). The end of the release run of release 1.3::

    PASS  slack        39 of 39 items passed, 239 s
    PASS  frozen       4 of 4 items passed, 344 s
    PASS  clocks       16 of 16 items passed, 380 s
    PASS  power        4 of 4 items passed, 493 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=87029 ... power_mw=104.03 period_ns=6.666 setup_slack_ns=0.057285 hold_slack_ns=0.098311 ...
    SIGNOFF PASS virden_ctm_150: 31 passed; not applicable: rebuilt, levels, faults

The goals of release 1.3 are bench_beam_cycles 768 (at most 768), bench_event_latency_cycles 5 (at most 6), die_area_um2 4.1546e+06 (at most 4.1546e+06) and power_mw 104.03 (at most 118.4). [frozen] finds no change to ports, pins, pin order or outline against release 1.0's final DEF. signoff/pending was empty at 0e56e56. The row of the project's own on the link registers came after the run, and sign-off does not judge it.

Timing
------

Sign-off's slack of release 1.3 by mode and corner, in ns:

========== ========== ========== ========== ==========
Mode       Corner     Setup      Hold       clk mean
                                            arrival
========== ========== ========== ========== ==========
func       slow       +0.057     +0.252     2.229
func       typical    +1.420     +0.167     1.439
func       fast       +1.940     +0.098     1.011
shift      slow       +0.405     +0.252     2.229
shift      typical    +3.067     +0.167     1.439
shift      fast       +4.330     +0.098     1.011
========== ========== ========== ========== ==========

The worst path at slow in func is the recovery check from the ``rst_n`` synchronizer's last stage to the converter's result registers, and in shift the recovery check from the ``rst_n`` port, bounded to one functional period (6.666 ns). TNS is 0 everywhere. The worst path of each class before and after, and the SRAM leads, are in run r13. At the macro types' inputs and outputs, on sign-off's extraction:

===================== ================ ================ ================ ================
SRAM type             Read setup slow  Read hold fast   Input setup slow Input hold fast
===================== ================ ================ ================ ================
256x16 echo           +0.801           +1.459           +2.330           +0.141
256x32 FIFO           +0.726           +1.437           +2.473           +0.147
512x64 grid (2 cyc.)  +5.268           +2.002           +2.709           +0.099
===================== ================ ================ ================ ================

Clocks
------

Sign-off's register clock-pin slew at typical is 103 ps at worst (bound 150 ps), and the own script reads 0.353 ns at slow at worst over all 16,856 pins of the tree (bound 0.4 ns). Sign-off's port skew is 0.333 ns, within its bound for a block with macros. The SRAM clock pins lead their read captures by 0.49 to 0.79 ns at slow and 0.19 to 0.34 ns at fast, at 40 to 57 ps of slew. The link's port registers lie -0.103 to +0.111 ns from the mean arrival at slow and -0.096 to +0.082 ns at fast, 11 ps outside the plan's 0.1 ns at slow, which signoff/pending lists.

Cells
-----

Synthesis gave 87,029 cells by sign-off's count (87,041 by its own), against 84,968 for release 1.2 at 130 MHz. The routed block has 104,627 cells without fill. Among them are the 612 spare gates and 204 tie cells of release 1.2's grid, listed in build/s150/flow/reports/spares.txt and checked by ``make s150-spares``. Utilization is 61.8 % placed and 63.8 % routed, and the clock trunk record holds 869 nets (runs/clock_trunks_150.txt).

Power
-----

Sign-off's power check on the workload run at the typical corner, split by scripts/power_breakdown.py (``make s150-power``), against release 1.2's at 130 MHz in run r11. mW, leakage included:

======================= ========= ========= ========= =========
Unit                    1.2       1.3       1.2 idle  1.3 idle
======================= ========= ========= ========= =========
lane array              58.440    67.478    0.011     0.011
clock network           14.866    18.006    4.300     5.646
front end and gates     3.268     3.679     2.214     2.625
echo buffers            2.997     3.505     0.084     0.096
template broadcast      2.019     2.327     0.000     0.000
peak search             1.688     2.008     0.059     0.067
row FIFO                1.388     1.600     1.391     1.603
status block            1.017     1.169     1.033     1.191
grid                    0.779     0.912     0.824     0.949
encoder                 0.785     0.902     0.793     0.914
register block          0.717     0.827     0.718     0.828
rest of correlator      0.647     0.790     0.397     0.458
event output            0.351     0.406     0.380     0.439
divider and converter   0.164     0.188     0.040     0.046
other                   0.231     0.230     0.017     0.020
total                   89.358    104.028   12.260    14.894
======================= ========= ========= ========= =========

By category, in mW:

=================== ========= ========= ========= =========
Category            1.2       1.3       1.2 idle  1.3 idle
=================== ========= ========= ========= =========
clock network       14.865    18.005    4.299     5.645
gated flip-flops    43.782    48.775    0.000     0.000
ungated flip-flops  8.034     9.220     7.558     8.713
logic               20.415    25.426    0.381     0.513
SRAMs               2.240     2.577     0.000     0.000
leakage             0.023     0.024     0.022     0.023
=================== ========= ========= ========= =========

The workload takes 679,485 ns at 6.666 ns against 784,069 ns at 7.692 ns, the same cycles. Power rose by 16.4 %, a little above the 15.4 % of the clock. Logic rose by 24.5 %, from the lanes' two sums and the sizing for the shorter period, and the clock network by 21.1 %, from the SRAM lead buffers and the port registers' lead and delay buffers. The figure is 104.03 mW against the bound of 118.4 mW. The static drop at the workload is 0.129 % on VDD and 0.126 % on VSS.

Pictures
--------

runs/pictures/r14_routed_wires.png shows the routed block with its signal and clock wires, and r14_clock_buffers.png marks the SRAM clock lead buffers in one colour and the port registers' clock buffers in the other (``make s150-pictures``).

What failed or was not checked
------------------------------

- The link's port registers miss the plan's 0.1 ns window at slow by 11 ps (run r13, signoff/pending).
- Five survivors of release 1.3's mutant draws are not argued (doc/verification.rst).
- The ``rst_n`` tree has +0.057 ns at slow, the least margin of any path, and was not given its own.
- The flow's final timing, release 1.0's stage, read the constraints before the parasitics and gave -0.120 ns at slow on this layout, so CI's route check failed on the release commit. A dry run of CI after the release found it. Release 1.3 now takes its own copy of the stage (s150/flow/timing.tcl), which reads the parasitics first. The layout and its DEF stay as they are, and the flow then reads +0.112 ns. A dry run of CI on a clean clone of 52727d6 with an empty HOME then passed in 1,514 s, 399 s of it for release 1.3's steps, and built release 1.3's final DEF byte for byte (sha256 71ac7329...).
- The hand-off LVS netlist is not run through the kit's LVS, and the kit's extra DRC rules are not run, as before.
