Run r21: release 1.6's trial, levers and outline
================================================

Release 1.4's RTL was synthesized at 130 MHz with release 1.2's script and laid out in release 1.0's outline as the baseline. Each lever was then synthesized and placed with its clock tree in release 1.6's outline, measured on the floorplan as scan-mapped cells, split by unit and cell class with ``scripts/area_split.py``, and timed by path class. ``make area-trial`` rebuilds every variant into build/area_trial and writes the table below, and ``make area-trial-power`` lays the baseline out to the end and measures its power. Both ran on commit ad213fe.

Levers
------

.. code-block:: text

   trial        cells  flops  q_only  mapped_um2  util_%  all    lane_accumulate  lane_product  template_leaf  sample_stream  template_broadcast
   base         84499  11224  3669    1462376     58.86   0.756  0.826            1.076         1.207          5.741          5.007
   accumulate   85144  11224  3259    1470455     65.72   0.721  0.721            1.209         1.216          5.824          4.659
   product_sum  79236  10392  3675    1360956     62.66   0.860  0.884            0.877         1.026          5.920          5.264
   product      79454  10392  3572    1364117     62.74   0.919  0.928            0.958         0.987          5.751          5.070
   select       78276  10008  3625    1326230     61.68   0.983  1.032            0.983         0.983          5.609          4.688
   final_lp     78442  10008  3665    1326715     61.70   0.758  0.790            0.758         0.758          5.547          4.595
   select_q     83748  10008  10008   1334413     61.91   0.766  0.844            0.766         0.766          5.034          4.981
   final        82907  10008  10008   1322297     61.57   0.638  0.662            0.650         0.650          5.047          4.621
   goal         82907  10008  10008   1322297     61.57   0.638  0.662            0.650         0.650          5.047          4.621

The slacks are the worst setup of each class at slow on placement estimates with the clock tree, in ns. The base trial lies in release 1.0's core of 3.975 mm², the others in release 1.6's of 3.570 mm², so only the last rows are near 62 %. The variants are:

=========== ===================================================================================
Trial       RTL and synthesis
=========== ===================================================================================
base        release 1.4's RTL, release 1.2's script
accumulate  release 1.2's single accumulate on the two partial products
product_sum resolved 22-bit product with the single accumulate
product     resolved product with release 1.3's two sums and select
select      resolved product, shared leaf, two sums and select
final_lp    resolved product, shared leaf, single accumulate (area/rtl.patch), release 1.2's script
select_q    select with the q-only master in synthesis
final       area/rtl.patch with the q-only master in synthesis (release 1.6)
goal        final with synthesis's area goal
=========== ===================================================================================

- The single accumulate alone grew the netlist by 8,079 um², and the two accumulate forms lie within synthesis's scatter on the resolved product. With every other lever release 1.2's form gave the smallest netlist (final against select_q), so it stays, as the plan asked.
- The resolved product took 109,499 um² out, most of it in 896 product flip-flops, and the shared leaf 34,241 um² more, in 384 leaf flip-flops and 32 clock gates.
- Under release 1.2's script synthesis reads Q_N of 6,343 flip-flops, so the q-only twin served only 3,665. With the q-only master allowed in synthesis all 10,008 take it, and the netlist fell by a further 4,418 um² after the inverters that it adds back.
- The area goal gave the final netlist byte for byte.

By unit and cell class, base against final (scan-mapped, um²):

============================= =========== =========== ==========
Unit or class                 Base        Final       Change
============================= =========== =========== ==========
Lane array                    889,190     745,129     -144,061
Peak search                   221,952     228,662     +6,710
Other units                   351,234     348,506     -2,728
Flip-flops                    753,892     635,548     -118,344
Clock gates                   7,249       6,261       -988
Lane multiply and accumulate  485,163     440,609     -44,554
Buffers and inverters         38,935      59,302      +20,367
Rest and ties                 177,136     180,577     +3,441
Total                         1,462,376   1,322,297   -140,079
============================= =========== =========== ==========

Against release 1.4's RTL with every flip-flop on ``sg13g2_sdfrbp_1`` (1,482,347 um²) the cut is 160,050 um² (10.8 %), and the final netlist lies 15,278 um² under the 1,337,575 um² that 62 % of the largest core leaves.

Power
-----

``make area-trial-power`` laid the base trial out to the end in release 1.0's outline and ran ``signoff run --only power`` on it: 89.253 mW at the typical corner on the workload, split by unit and category with ``scripts/power_breakdown.py``:

===================== ================= ================ ========
Unit or category      Release 1.2 (mW)  Base trial (mW)  Change
===================== ================= ================ ========
lane array            58.440            58.774           +0.334
clock network         14.866            14.902           +0.036
front end and gates   3.268             3.266            -0.002
echo buffers          2.997             2.999            +0.002
template broadcast    2.019             1.689            -0.330
peak search           1.688             1.621            -0.067
rest                  6.080             6.002            -0.078
total                 89.358            89.253           -0.105
===================== ================= ================ ========

Path classes
------------

The worst setup path of every class at slow on placement estimates with the clock tree, the base trial in release 1.0's outline against release 1.6 in its own (ns, with release 1.6's hold at slow):

================== ============== ============== =============
Class              Base setup     1.6 setup      1.6 hold
================== ============== ============== =============
all                +0.756         +0.638         +0.121
echo_read          +1.134         +0.895         +4.630
fifo_read          +1.025         +0.811         +4.785
grid_read          +6.669         +6.957         +5.908
echo_inputs        +2.737         +3.769         +0.121
fifo_inputs        +3.463         +3.573         +0.246
grid_inputs        +3.921         +4.396         +0.144
lane_accumulate    +0.826         +0.662         +0.322
lane_product       +1.076         +0.650         +0.344
template_leaf      +1.207         +0.650         +0.308
sample_stream      +5.741         +5.047         +0.329
template_broadcast +5.007         +4.621         +0.320
gs_ready           +0.756         +0.915         +0.409
bf_inputs          +1.476         +1.697         +0.606
event_outputs      +2.925         +1.713         +0.395
grid_outputs       +2.638         +2.531         +0.323
axi_inputs         +3.236         +3.606         +0.310
axi_outputs        +4.971         +6.421         +0.392
gate_enables       +2.543         +2.625         +0.683
event_hop_west     +3.691         +3.780         +0.794
event_hop_east     +5.402         +5.013         +0.406
clk_to_pclk        +5.161         +4.791         +0.528
pclk_to_clk        +2.783         +3.054         +0.380
reset_trees        +1.746         +1.294         +0.620
================== ============== ============== =============

The lane classes lose 0.2 to 0.6 ns to the one-stage product, whose template leaf now feeds two lanes' multipliers, and keep +0.65 ns, the worst of the design. ``gs_ready`` gains 0.16 ns, the event outputs lose 1.2 ns and keep +1.7 ns, and every long-axis class (the sample stream, the broadcast and both event hops) keeps over 3.7 ns.

Outline and floorplan
---------------------

The final netlist filled the largest 2:1 core under the ceiling (5,621 sites by 350 rows) to 61.57 % on the floorplan with its 816 spare and tie cells, within half a point of 62 %. A smaller core would also have dropped the 150 um spare grid below 102 clusters, so this outline was fixed at the RTL freeze: 2738.40 x 1369.20 um, 3.749 mm².

The density map (runs/pictures/r21_density.png) is even over the lane array, with no gap empty but the halos. The congestion map (runs/pictures/r21_congestion.png) stays below 60 % in the north and south gaps, the FIFO channel and the middle band, with spots of 70 to 80 % along the lane array's middle, where the sample stream and the broadcast cross it. The long-axis classes keep over 4.5 ns, and the lane classes that the levers changed +0.65 ns, so the floorplan of release 1.5 carried over with the 512x64 banks and no change.

Not checked
-----------

- The trial variants other than the final one were not routed or signed off, and only the base was measured for power.
- The area split gives every combinational cell of the correlator to the unit of the registers that it feeds, and counts as lane multiply and accumulate only cells whose fan-out ends at the lanes' product and accumulator registers. Other units' adders count as the rest.
