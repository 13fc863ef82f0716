r24: release 1.7's trial, levers and routed trials
==================================================

Release 1.6's RTL was synthesized at 150 MHz with release 1.3's three settings and laid out in release 1.6's outline with release 1.3's SRAM clock lead and port register leaves, as a judge layout with its clock tree and no setup repair. Each lever was then added in the plan's order. ``make area150-trial`` rebuilds every variant into build/area150_trial and writes the table below, and ``make area150-trial-power`` lays the base variant out to the end with setup repair and measures its power. The table ran on commit 2301916. Later commits changed only the ECO stage and its settings, which the placed variants do not reach, and the table was not run again. The power ran on commit 8efd501, with its target in the working copy (committed in b2eab1d, whose ECO stage also routes off-rule trunks again).

Variants
--------

.. code-block:: text

   trial            cells  mapped_um2  util_%  margin   sram  spares  lead_ns        lane_accumulate  product_from_leaf  product_from_sample  echo_read  fifo_read  gs_ready  bf_inputs  reset_trees  hold_fast
   base             87181  1356021     62.52   acc+pro  12    102     0              0.485            0.305              0.335                0.705      0.620      -0.105    0.019      0.633        0.088
   nomargin         86520  1350734     62.37   none     12    102     0              0.288            0.041              0.198                0.409      0.198      -0.309    0.525      0.469        0.092
   select           88452  1368310     62.86   acc+pro  12    102     0              0.417            0.249              0.386                0.634      0.803      -0.323    0.317      0.551        0.058
   lead             87181  1356021     62.52   acc+pro  12    102     0.011..0.318   0.519            0.274              0.548                0.705      0.620      -0.106    0.017      0.632        0.090
   booth            85766  1378570     63.15   acc+pro  12    102     -0.054..0.263  0.653            -0.002             0.223                0.804      0.634      -0.257    0.274      1.432        0.090
   product_lead     87585  1363696     62.73   pro      12    102     0.010..0.356   0.084            0.176              0.516                0.647      0.520      -0.094    0.086      0.602        0.090
   accumulate_lead  86904  1353639     62.45   acc      12    102     0.066..0.308   0.486            -0.001             0.325                0.646      0.642      -0.239    0.266      0.614        0.033
   final            86520  1350734     62.37   none     12    102     -0.009..0.345  0.243            -0.010             0.362                0.642      0.548      -0.400    0.483      0.754        0.103

Slacks are the worst setup of each class at slow and the least hold at fast, in ns, on placement estimates with the clock tree and no setup repair. mapped_um2 and util_% are the floorplan check's figures (scan-mapped netlist and the 816 spare and tie cells). The margin column is read from the synthesis log, which names the registers that each margin matched: 1,792 accumulator and 1,408 product bits in every variant. Every variant moved 12 of 12 SRAM clock pins up their branch and placed 102 spare clusters.

=============== ==================================================================================
Variant         RTL, synthesis and layout
=============== ==================================================================================
base            release 1.6's RTL, both lane margins, SRAM clock lead, no operand lead, release
                1.6's reset nets
nomargin        base without the lane margins
select          base with the end-select accumulate (area150/trial/select.patch)
lead            base with the operand clock lead of 0.5 ns
booth           lead with the Booth recoder ahead of the leaf (area150/trial/booth.patch)
product_lead    lead with the product margin alone
accumulate_lead lead with the accumulator margin alone
final           release 1.7: no lane margin, operand clock lead, reset trees rebuilt by place
=============== ==================================================================================

- The 150 MHz settings grow release 1.6's netlist by 28,437 um² without the lane margins and 33,724 um² with both, 31,175 um² of it in the lane array, so both margins read 62.52 %, over 62.5 %. The single margins do not add up, because synthesis draws its cells anew for any change of its script (62.73 % and 62.45 %).
- The end-select accumulate costs 12,289 um² and gains nothing on the accumulate at placement.
- The operand lead gives the search samples 0.21 ns for no area. The leaf, behind its clock gate, gains little, since the lead buffers may not hang on a gate's own output net.
- The Booth recoder costs 22,549 um² and the leaf path loses 0.3 ns.
- gs_ready and the leaf path stay below the planned placed margins in every variant under 62.5 %, so the plan's routing bars were not met at placement, and the layouts were routed with setup repair to be judged there.

The select and Booth variants were checked for function before they were measured. The Booth patch passed the locked testbench's eleven runs (sign-off's lock, design and bench checks on a copy of the configuration pointed at the variant), and a sweep of every pair of clamped samples on both lanes of one pair in a Verilator model matched the plain product, where a wrong digit code failed it. Neither is in the release.

Routed trials
-------------

Layouts with setup repair were routed through the ECO stage while the flow was brought up. The one read on sign-off's extraction had the accumulator margin, the operand lead and the reset trees: sign-off's slack and electrical checks passed, 39 and 19 items, with setup +0.054 ns at slow, hold +0.081 ns at fast, and shift setup, recovery included, +2.56 ns at slow. Its reset trees read +2.47 ns of recovery in func on the flow's extraction, where release 1.6's tree would read about -0.08 ns. The same configuration, laid out again after the port register leaves were judged against late arrivals, put an input register 0.68 ns after the mean arrival, which sign-off's port skew check failed.

These were read on the way, and each led to a change in area150/flow/:

========================================================= ==========================================================
Finding                                                   Change
========================================================= ==========================================================
Routing stopped on clock nets without wire: lead moves    Tree buffers left without loads are removed after every
emptied whole branches                                    planned arrival
Lead buffers hung on lane group gates' outputs, 0.71 ns   A lead buffer hangs only on a net that a tree buffer drives
of clock slew
The ECO's clock split took a clock gate as its buffer     The split takes the largest tree buffer behind a gate
Port leaves compared by late arrival against the          The mean is taken over late arrivals too
constraints' midway mean, 0.1 to 0.23 ns early
A reset tree buffer and its net shared a name, which      Tree nets are named apart from their buffers
stopped sign-off's crossings check
Hold padding on gs_ready took 0.53 ns of its setup        The gs_ready cone is kept out of hold repair
Sign-off read a bf_* path 0.08 ns below the flow          The ECO repairs setup to 0.1 ns
========================================================= ==========================================================

Two attempts to pull the link's output registers into the 0.1 ns port window by hanging their leaf buffers one level higher, at the tree stage and in the ECO stage, loaded the shared branch and left 34 and 76 registers outside it, and were dropped. The release's layout, without lane margins, holds the window (run r25).

Power
-----

``make area150-trial-power`` laid the base variant out to the end with setup repair (both lane margins, SRAM clock lead, no operand lead, release 1.6's reset nets) and ran ``signoff run --only power`` on it: 80.64 mW at the typical corner on the workload at 150 MHz, against the bar of 88.0 mW. Release 1.6's 69.00 mW at 130 MHz scales to 79.6 mW, so the trial's timing added about 1.0 mW. By unit and category (``scripts/power_breakdown.py``):

===================== ========= ===========================================
Unit or category      mW        Share
===================== ========= ===========================================
lane array            47.262    58.6 %, 27.854 of it gated flip-flops
clock network         15.150    18.8 %
echo buffers          3.425     4.2 %, 2.566 of it the SRAMs
front end and gates   3.277     4.1 %
peak search           2.615     3.2 %
template broadcast    1.892     2.3 %
rest                  7.018     8.7 %
total                 80.639
===================== ========= ===========================================

Not checked
-----------

- Only the final variant was signed off whole. The other variants were judged at placement, and only the base was measured for power.
- The placer's scatter between variants is about 0.1 ns on the lane classes, which is the size of several of the differences above.
