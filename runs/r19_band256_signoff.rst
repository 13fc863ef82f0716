Run r19: release 1.5's recorded sign-off
========================================

``make signoff-band256 SIGNOFF_FLAGS=--record`` ran on commit c81ae06 in the working copy, on the layout of run r18 rebuilt from the committed sources: the same netlist and final DEF (sha256 d6de4b75bd85dab4...). It took 20 min 25 s, and the sign-off command ended **SIGNOFF PASS** for ``virden_ctm_band256`` with 29 checks passed (frozen, rebuilt, levels, faults and record not applicable, the last because the run wrote the figures). It wrote 16 figures of ``virden_ctm_band256`` into runs/signoff.csv, and the trunk record runs/clock_trunks_band256.txt. No setting, script or source was changed after run r18.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  slack        39 of 39 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  power        4 of 4 items passed, 746 s
   PASS  lvs          12 of 12 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 1175 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS virden_ctm_band256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing by mode and corner
-------------------------

Worst slack in sign-off, from its extraction, with the 7 % end-of-life derate at slow:

====== ======= ========= ========= ========= ========= ================================================
Mode   Corner  Setup     Recovery  Hold      Removal   Worst setup or recovery path
====== ======= ========= ========= ========= ========= ================================================
func   slow    +0.373    +1.751    +0.289    +0.912    ``current_context[66]`` to ``mask_floor[8]``
func   typical +2.213    +4.195    +0.151    +0.551    ``gs_ready`` to the skid register
func   fast    +2.839    +5.313    +0.073    +0.333    ``gs_ready`` to the skid register
shift  slow    +2.853    +1.421    +0.289              ``rst_n`` to a status flip-flop (recovery)
shift  typical +4.940    +4.087    +0.151
shift  fast    +5.926    +5.315    +0.073
====== ======= ========= ========= ========= ========= ================================================

All figures are in ns. The least hold is on the grid's bank enable into the 1024x64 A_REN pin at the fast corner (+0.073 ns). The outputs keep +2.383 ns of setup at slow and +0.220 ns of hold at fast. The reset trees' recovery is the class that the plan asked to report apart: +1.751 ns at slow in functional mode and +1.421 ns in shift mode, where ``rst_n`` drives the flip-flops directly.

Transition, clocks and IR drop
------------------------------

- No pin is over the transition, capacitance or fanout limit in either mode. The worst data transition at slow is 0.796 ns at ``rebuffer5041/A``, against 0.8 ns. The worst capacitance is a 1024x64 output, 48.4 fF against 64 fF.
- Clock slew at every pin of the tree, from the own script on sign-off's parasitics: 0.323 ns at slow, 0.269 ns at typical and 0.230 ns at fast, in both modes, against 0.4 ns. The worst pin is a grid capture gate's clock input. At the register clock pins sign-off reads 81.6 ps at typical, against 150 ps.
- The port registers lie within 0.091 ns (clk, 258 registers) and 0.019 ns (pclk) of their mean arrival at slow, and within 0.051 ns and 0.015 ns at fast.
- Static drop at the workload: 0.107 % on VDD (1.28 mV) and 0.083 % on VSS, against 2 %.
- 829 clock trunk nets, 91.9 mm on Metal5 and 72.7 mm on Metal4, with 0 pieces off the rule.

Power
-----

Sign-off's power at the typical corner on the workload run is 90.804 mW, against the bar of 100.0 mW, and 0.81 mW above the trial layout's (run r18). The idle run (``make band256-power``, no beams) gives 12.408 mW. By unit and category, from ``make band256-power``, against release 1.2 (run r11):

===================== ================= ================= ========
Unit or category      Release 1.2 (mW)  Release 1.5 (mW)  Change
===================== ================= ================= ========
lane array            58.440            59.979            +1.539
clock network         14.866            14.762            -0.104
echo buffers          2.997             3.113             +0.116
front end and gates   3.268             3.242             -0.026
template broadcast    2.019             2.092             +0.073
peak search           1.688             1.631             -0.057
grid                  0.779             0.795             +0.016
row FIFO              1.388             1.388             0.000
rest                  3.913             3.802             -0.111
total                 89.358            90.804            +1.446
gated flip-flops      43.782            43.738            -0.044
ungated flip-flops    8.034             8.055             +0.021
logic                 20.415            21.983            +1.568
SRAMs                 2.240             2.243             +0.003
===================== ================= ================= ========

The rise is the lane array's logic, which carries release 1.3's lane accumulate. The 1024x64 memories add 0.003 mW, and the clock network is 0.1 mW below release 1.2's in a die 14 % larger. 86.8 % of the flip-flops are behind a clock gate. The activity comes from a run without cell delays, so glitch power is left out and the figure is an estimate.

Cells and spares
----------------

Sign-off counts 82,777 cells, buffers and ties aside (synthesis gave 84,270 with them). The final layout holds 101,723 cells without fill, 1.646 mm² of standard cells (65.6 % of the core with the macros), of which 648 are spare gates in 108 clusters on the 160 um grid and 216 are their tie cells. The spare check passes on all of them.

Own scripts
-----------

Every own script passed on the final layout with this run's parasitics: the derate in all three constraint files, the clock slew above at each corner and mode, the trunk record, TopMetal2 spacing (0 pairs too close), the four-state reset simulation, scan shift through 32 chains of 259 to 356 flip-flops, the floorplan check (44 items, 62.09 %), the spare check, and the hand-off views with their pins held to release 1.0's names, edges, layers and order (85 east, 113 north, 66 south, 24 west). The routed netlist is EQUIVALENT to release 1.5's RTL (``make band256-equivalence``).

The layout picture is ``runs/pictures/r19_routed_wires_small.png``, with the full-size ``r19_routed_wires.png`` beside it.

Not run
-------

- The kit's extra DRC and density rules, as in every release.
- The kit's LVS on the hand-off netlists. Sign-off's LVS checks the GDS against the layout database.
- Power with an activity that has cell delays, so glitch power is not known.
