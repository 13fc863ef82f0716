Run r18: release 1.5's trial, outline and first layout
======================================================

Release 1.5's RTL (release 1.4's with the band of 256 rows and the 1024x64 grid memories) was synthesized at 130 MHz with release 1.2's script, laid out in a trial outline from the plan's estimate, and measured for power on the workload before the outline was fixed. The outline was then fixed at the RTL freeze, and the same flow was run in it through detailed routing and the ECO stage.

Trial synthesis
---------------

Synthesis gave 84,270 cells, 11,226 of them flip-flops, and called the clock met with 0.17 ns to spare on its own layout estimate. By unit:

=============== ======= ======================
Unit            Cells   Against release 1.4
=============== ======= ======================
correlator      70,611  release 1.3's lanes
front end       3,445
converter       3,032
row FIFO        2,388
grid            1,507   wider band control
register block  1,321
other           1,966
total           84,270  86,913 at 150 MHz
=============== ======= ======================

Release 1.4's 86,913 cells were synthesized for 150 MHz with a late derate 5 % above sign-off's. At 130 MHz release 1.2's script builds the same RTL smaller.

Trial outline and power
-----------------------

The trial outline was 3139.60 x 1569.80 um (core 4.733 mm²), from the plan's 1.60 mm² of cells and 1.324 mm² of macros at 62 %. Placement gave +0.975 ns at slow on estimates at 60.9 % utilization, the tree +0.939 ns and hold +0.100 ns, and the layout routed with no router violation. The floorplan check passed every item but one: the scan-mapped netlist with its 920 spare and tie cells filled the core to 59.38 %, against 62 %.

Sign-off's power check on the trial layout (``signoff run --only power`` on its final DEF, workload run, typical corner) gave 89.998 mW. Split by unit and category with ``scripts/power_breakdown.py`` against release 1.2's sign-off (run r11):

===================== ================= ================= ========
Unit or category      Release 1.2 (mW)  Release 1.5 trial Change
===================== ================= ================= ========
lane array            58.440            59.800            +1.360
clock network         14.866            14.284            -0.582
echo buffers          2.997             3.086             +0.089
front end and gates   3.268             3.110             -0.158
template broadcast    2.019             2.070             +0.051
peak search           1.688             1.622             -0.066
grid                  0.779             0.795             +0.016
row FIFO              1.388             1.387             -0.001
rest                  3.903             3.844             -0.059
total                 89.358            89.998            +0.640
logic (category)      20.415            21.797            +1.382
SRAMs (category)      2.240             2.241             +0.001
===================== ================= ================= ========

The lane array's logic carries release 1.3's lane accumulate, which adds 1.5 mW of switching. The larger grid memories add 0.01 mW at one update a beam, and the clock network is 0.6 mW lower with the tree of this placement. The power budget is therefore the bar of 100.0 mW against 90.0 mW measured, a margin of 10 mW. It is not spent by the outline, since the fixed outline is smaller than the trial one.

Outline at the RTL freeze
-------------------------

The floorplan check measured the scan-mapped netlist at 1,478,823 um² on the floorplan, and placement added 920 spare and tie cells (8,346 um²) in the trial outline. At 62 % with the macros that needs a core of 4.533 mm², and the outline became 3071.56 x 1535.78 um (4.717 mm², under the 5.13 mm² ceiling) with a core of 6315 sites by 395 rows (doc/plan.rst, Release 1.5). The floorplan check then read 62.09 % with 864 spare and tie cells.

====================== ================= =================
Figure                 Trial             Fixed
====================== ================= =================
die (um)               3139.60 x 1569.80 3071.56 x 1535.78
core (mm²)             4.733             4.526
utilization, floorplan 59.38 %           62.09 %
utilization, placed    60.9 %            63.9 %
WNS placed (ns)        +0.975            +1.035
WNS after tree (ns)    +0.939            +0.969
routed, flow (ns)      +0.352            +0.323
router violations      0                 0
====================== ================= =================

Floorplan at placement
----------------------

The placement pictures (``runs/pictures/r18_density.png``, ``r18_congestion.png``) show the lane array in the west half at full height between the echo strips, reaching into the east middle band to about x 2,500 um. The channels between the grid strips and the FIFO channel stay below 60 % of estimated routing demand. Global routing left 5 tracks over the adjusted capacity on 4 gcell edges, at the FIFO channel's mouth on the east edge (x 3,052 to 3,071 um, y 813 to 828 um) and at the lower FIFO macro's west side, and every one of them has free tracks. Release 1.0 left the same at the same channel.

The worst path of each class, from ``make band256-placed-paths`` (placement with the tree, on estimates) and ``make band256-paths`` (routed, on the flow's extraction), at slow in functional mode, with hold at fast:

======================  ===============  ========  ==============
Class                   Placed with      Routed    Routed hold,
                        tree (ns)        (ns)      fast (ns)
======================  ===============  ========  ==============
all                     +0.969           +0.323    +0.084
echo read               +1.048           +1.123    +1.668
FIFO read               +1.201           +1.203    +1.741
grid read (2 cycles)    +5.684           +5.778    +2.487
grid SRAM inputs        +3.880           +2.541    +0.084
lane accumulate         +1.034           +0.994    +0.113
sample stream           +5.640           +5.146    +0.115
template broadcast      +4.768           +4.639    +0.136
``gs_ready``            +1.117           +0.901    +0.186
``bf_*`` inputs         +1.730           +1.628    +0.283
``ev_*`` outputs        +2.212           +2.194    +0.284
gate event, west hop    +4.828           +4.870    +0.168
gate event, east hop    +5.456           +5.420    +0.136
clk to pclk             +5.198           +5.252    +0.251
pclk to clk             +2.497           +2.261    +0.206
reset trees             +1.670           +1.800    +0.143
======================  ===============  ========  ==============

The long-axis classes keep over 0.9 ns. The gate event's hops, which the plan lengthened by about 9 %, keep about 4.9 and 5.4 ns. The 1024x64 read keeps 5.8 ns of its two cycles, against the plan's 6.4 ns before wire and skew. The reset trees' recovery keeps +1.80 ns at slow in functional mode, and +1.505 ns in shift mode, where it is the worst class. The worst routed path at slow is a context register into the correlator's ``mask_floor`` (+0.323 ns), within one clock.

First sign-off
--------------

``signoff run --only`` with every layout, timing and deck group (size, equivalence, RTL, structure, crossings, placement, macros, grid, routing, antennas, DRC, LVS, corners, parasitics, slack, clocks, electrical, constraints and exceptions) passed all 20 on the fixed outline's first layout: setup +0.373 ns at slow, hold +0.073 ns, 82,777 cells against the limit's 210,000. The early run on the placed DEF passed in 84 s. Every own script passed on the layout with that run's parasitics: clock slew 0.323 ns worst at slow (0.269 ns typical), 829 trunk nets with 0 pieces off the rule, TopMetal2 spacing, four-state reset, scan shift through 32 chains of 259 to 356 flip-flops, and 648 spare cells. The bench, gate-level runs, power and IR drop waited for the testbench of release 1.5.

No setting of the flow was changed from release 1.2's, since the first layout in the fixed outline met every figure that was read.

Not run
-------

- The kit's extra DRC and density rules, as in every release.
- The trial outline's IR drop and gate-level runs, since the trial was for power and area alone.
