Run r22: release 1.6's recorded sign-off
========================================

``make signoff-area SIGNOFF_FLAGS=--record`` ran on commit ad213fe in the working copy. It rebuilt the layout from synthesis with the committed scripts, final DEF sha256 fe783a7771d7fd67..., and the sign-off command ended **SIGNOFF PASS** for ``virden_ctm_area`` with 29 checks passed (frozen, rebuilt, levels, faults and record not applicable, the last because the run wrote the figures). It wrote 16 figures of ``virden_ctm_area`` into runs/signoff.csv, and the own scripts wrote the trunk record runs/clock_trunks_area.txt. The run took about 22 minutes.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        39 of 39 items passed, 220 s
   PASS  power        4 of 4 items passed, 483 s
   PASS  gatesim      22 of 22 items passed, 549 s
   PASS  drc          3 of 3 items passed, 746 s
   PASS  lvs          12 of 12 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS virden_ctm_area: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first recorded run, on commit c526808, had also ended SIGNOFF PASS, but the trunk record failed one trunk: the post-route ECO stage's routing had moved ``clknet_2_1_0_u_correlator__000012_``, a trunk that no change touched, onto 5.76 um of Metal3 at the default width. The ECO stage now routes such a trunk again from Metal4 up (commit a044012), which moved one trunk here and none in releases 1.0 to 1.5, whose final DEFs rebuilt byte for byte.

Timing by mode and corner
-------------------------

Worst slack in sign-off, from its extraction, with the 7 % end-of-life derate at slow:

====== ======= ========= ========= ========= ========= ================================================
Mode   Corner  Setup     Recovery  Hold      Removal   Worst setup path
====== ======= ========= ========= ========= ========= ================================================
func   slow    +0.526    +0.942    +0.290    +0.733    pair 3's template leaf to its upper product
func   typical +2.063    +3.683    +0.168    +0.467    ``gs_ready`` to the skid register
func   fast    +2.731    +4.976    +0.085    +0.287    ``gs_ready`` to the skid register
shift  slow    +4.465    +1.214    +0.290              ``rst_n`` to ``group_first`` (recovery)
shift  typical +5.852    +3.912    +0.168
shift  fast    +6.507    +5.223    +0.085
====== ======= ========= ========= ========= ========= ================================================

All figures are in ns. The worst setup at slow is the one-stage product, from a pair's shared template leaf through the 12 x 12 multiply into the product register. The least hold is an echo memory address at the fast corner (+0.085 ns). The reset trees' recovery, the class that the plan reports apart, is +0.942 ns at slow in functional mode, into a lane's ``sum_first``.

Transition, clocks, IR drop and cells
-------------------------------------

- No pin is over the transition, capacitance or fanout limit in either mode. The worst data transition at slow is 0.763 ns at a hold buffer's input (``hold24027/A``), against 0.8 ns.
- Clock slew at every pin of the tree, from the own script on sign-off's parasitics: 0.333 ns at slow, 0.273 ns at typical and 0.231 ns at fast, in both modes, against 0.4 ns. At the register clock pins sign-off reads 86.4 ps at typical, against 150 ps.
- The port registers lie within 0.073 ns (clk, 258 registers) and 0.015 ns (pclk) of their mean arrival at slow.
- Static drop at the workload: 0.115 % on VDD (1.38 mV) and 0.077 % on VSS, against 2 %.
- 793 clock trunk nets, 85.3 mm on Metal5 and 61.4 mm on Metal4, with 0 pieces off the rule.
- 82,895 cells synthesized and 98,339 placed and routed without fill, 816 of them spare cells and their ties, 102 clusters of six gates at 150 um. The 10,008 flip-flops are all ``sg13g2_sdfrbpq_1`` and lie on 32 chains of 259 to 318.
- The die is 3.749 mm² against the ceiling of 3.75 mm², and the floorplan check holds 61.57 % with the spares (the last item of ``make area-check-floorplan``).

Function, coverage and mutants
------------------------------

Release 1.4's locked testbench passes its eleven runs on the RTL, and 22 gate-level runs pass on the synthesized and routed netlists. Coverage is 99.5 % of lines and 96.4 % of branches. The default draw catches 28 of 30 mutants over all modules and 18 of 20 in control logic, with one and two proved equivalent. Its survivors are 15 and 16 (``count_down`` and ``group_first`` without their resets, argued since release 1.0), 110 (``beam_open`` set on completion, proved in release 1.3's unit proof, whose units release 1.6 keeps unchanged), and 97, ``sum_valid`` of lane 45 stuck at 1, which doc/verification.rst takes up under Release 1.6.

Power
-----

Sign-off's power at the typical corner on the workload run is 68.998 mW, against the bar of 100.0 mW, and the idle run gives 11.996 mW (``make area-power``). By unit, against the base trial of run r21:

===================== ================ ================= ========
Unit or category      Base trial (mW)  Release 1.6 (mW)  Change
===================== ================ ================= ========
lane array            58.774           40.651            -18.123
clock network         14.902           12.844            -2.058
front end and gates   3.266            2.608             -0.658
echo buffers          2.999            2.875             -0.124
template broadcast    1.689            1.695             +0.006
peak search           1.621            2.251             +0.630
rest                  6.002            6.074             +0.072
total                 89.253           68.998            -20.255
===================== ================ ================= ========

In the lane array the gated flip-flops fell from 39.9 to 24.1 mW and the logic from 18.9 to 16.6 mW. The product registers are 14 bits narrower and switch on every multiply, and the q-only flip-flop has no inverted output. The peak search gained 0.63 mW with the inverters that the q-only master adds back.

Not checked
-----------

- The kit's extra DRC rules and density rules, and the hand-off LVS netlist through the kit's LVS, as in every release.
- Power comes from zero-delay activity, so glitch power is left out.
