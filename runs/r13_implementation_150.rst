Run r13: release 1.3 implementation
===================================

Release 1.3 started from release 1.2's RTL and flow at 150 MHz (run r12) and closed in fourteen layouts. Four more tried to bring the link's registers inside 0.1 ns of the mean arrival and were not kept. Each change below names the class of r12 that it is for. Slack is the worst path of the class at the slow corner with the 7 % derate, in functional mode, from ``scripts/path_classes.tcl``.

Changes
-------

- RTL, lane accumulate (S3). ``sum_first`` selects between the terms' sum and the running sum at the end, and the two sums are written as separate additions.
- RTL, row FIFO link (S4). The skid and output registers take the next state for ``gs_ready`` low or high, both from registered state and the arriving word. ``gs_ready`` selects last.
- Synthesis (lane accumulate, ``gs_ready``). A late derate 5 % over sign-off's, ``gs_ready`` budgeted 0.7 ns later, and 0.4 ns of margin on the accumulators (tools/README.rst, Release 1.3 synthesis).
- Clock tree, SRAM reads (S2, S5). Each SRAM clock pin is moved up its branch to lead its read captures by about 0.5 ns at slow through an sg13g2_buf_8 beside the pin, with sg13g2_buf_4 delays where the lead came out too large.
- Clock tree, port registers (``gs_ready``, ``bf_*``, the east outputs). Late leaves of the west input registers, the link's skid and output registers and the event outputs are moved up under an sg13g2_buf_16, eight leaves at most, grouped by place. Early leaves take sg13g2_buf_4 delays.
- ECO stage (clock slew, trunks, port registers). A clock net above 0.36 ns at slow on sign-off's extraction is split, port register leaves more than 0.08 ns ahead of the mean arrival take a delay, trunks that the ECO routed below Metal4 are routed again from Metal4 up, and a second round repairs limits, setup and hold on a new extraction.

Layouts
-------

========  ==========================================================  =========================================================================
Layout    What changed                                                Result
========  ==========================================================  =========================================================================
judge 1   RTL changes alone, release 1.2's synthesis and tree         Lane accumulate +0.388 to +0.059 ns. Synthesis spent the freed time on area and built a 30-cell carry chain.
judge 2   synthesis derate, SRAM clock lead                           Echo read +0.172 to +0.762 ns, FIFO read +0.130 to +0.306 ns, lane +0.058 ns.
judge 3   ``gs_ready`` budget and accumulator margin in synthesis     Lane +0.260 ns. ``gs_ready``'s path was twelve cells deep in weak drivers that only setup repair sizes.
4         the whole flow, routed                                      Hold repair had put delay cells on the ``gs_ready`` paths and on the ``bf_beam[5]`` port buffer.
5         late port leaves moved up, one buffer each                  Sign-off timing: setup -0.053 ns at ``bf_beam[5]``, and fanout 29 on one tree buffer, as every moved leaf hung on the same net.
6         moves grouped under the fanout limit, SRAM delays           Sign-off timing: setup +0.107 ns, hold +0.087 ns. 8 register clock pins at 155.8 ps at typical behind sg13g2_buf_2 delays.
7         sg13g2_buf_4 delays                                         Whole sign-off: 30 checks passed, only the record missing. Own scripts: 0.496 ns at three tree pins at slow, one trunk with 7.68 um on Metal3.
8         ECO splits slow clock nets and reroutes low trunks          Own scripts pass. The link's registers -0.061 to +0.181 ns from the mean at slow, on sign-off's extraction.
9         west inputs and event outputs held too, sg13g2_buf_16       Port registers -0.175 to +0.085 ns at slow. The hold delay cells on the ``bf_*`` paths are gone.
          leads, leaves grouped by place
10        ECO delays early port leaves                                Port registers -0.097 to +0.084 ns, but the ECO repaired before the new buffers had wires.
11        groups of four leaves, no ECO delays                        69 delay buffers and -0.176 to +0.073 ns, so we kept groups of eight.
12        ECO in two rounds                                           Sign-off timing: setup +0.116 ns, hold +0.098 ns, 2 data pins at 0.89 ns at slow.
13        limits repaired with the flow's margins in both rounds      Sign-off timing passes. 8 leaf nets above their delay buffers lacked the trunk rule.
14        the trunk rule on those nets                                Final layout, sign-off below.
15        late groups raised 0.03 ns further in the tree stage        The same walk and the same layout: the branch offers no finer step.
16        ECO also takes out a tree-stage delay that routing left     Sign-off timing +0.071 ns. Link registers -0.106 to +0.064 ns at slow.
          late (over 0.08 ns)
17        ECO delays from 0.07 ns early                               No leaf more, the same layout as 16.
18        ECO thresholds 0.05 and 0.06 ns                             15 delays and 4 taken out, -0.109 to +0.113 ns: the 0.12 ns delay steps
                                                                      overshoot, and the ECO's extraction reads about 0.03 ns off sign-off's.
========  ==========================================================  =========================================================================

The judge layouts are placement with the tree and no setup repair (``make s150-judge``). They show the RTL's own timing on register paths but read weak drivers that repair would size. Up to layout 11 the class script read the constraints before the parasitics, so the port budgets counted from a mean arrival without wires, and its port classes read up to 0.35 ns low. We took every decision on port paths from sign-off's timing (layouts 5, 6, 7, 12, 13 and 14), and the tables here are from the corrected script, which agrees with sign-off's worst slack to 1 ps.

Before and after, by class
--------------------------

Release 1.2 routed at 150 MHz (r12, the flow's extraction) against release 1.3's final layout on sign-off's extraction of its recorded run:

======================  ============  ============  ============
Class                   r12 setup     1.3 setup     1.3 hold,
                        slow (ns)     slow (ns)     fast (ns)
======================  ============  ============  ============
echo read               +0.373        +0.801        +1.459
FIFO read               +0.256        +0.726        +1.437
grid read (2 cycles)    +4.672        +5.268        +2.002
echo SRAM inputs        +0.835        +2.330        +0.141
FIFO SRAM inputs        +2.569        +2.473        +0.147
grid SRAM inputs        +3.302        +2.709        +0.099
lane accumulate         +0.485        +0.650        +0.116
``gs_ready``            +0.019        +0.231        +0.240
``bf_*`` inputs         +0.049        +0.748        +0.292
``ev_*`` outputs        +1.302        +1.175        +0.261
``gs_*`` outputs        +1.147        +1.032        +0.162
AXI inputs              +1.451        +1.238        +0.175
AXI outputs             +3.621        +3.337        +0.120
clock gate enables      +1.475        +2.127        +0.238
gate event, west hop    +3.483        +2.816        +0.178
gate event, east hop    +3.158        +4.263        +0.123
clk to pclk             +3.985        +3.590        +0.357
pclk to clk             +1.120        +0.654        +0.461
``rst_n`` tree          +0.786        +0.056        +0.252
======================  ============  ============  ============

The ``rst_n`` tree, which no change aimed at, is now the worst path at slow: the recovery check from the synchronizer's last stage to the converter's result registers (+0.056 ns, sign-off +0.057 ns). The echo SRAM inputs gained 1.5 ns although they pay the lead, which we did not trace. In shift mode the final layout has +0.405 ns of setup at slow (the recovery check from ``rst_n``, bounded to 6.666 ns) and +0.099 ns of hold at fast.

Sign-off
--------

``make signoff-150 SIGNOFF_FLAGS=--record`` on layout 14::

    PASS  slack        39 of 39 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 408 s
    PASS  power        4 of 4 items passed, 492 s
    PASS  drc          3 of 3 items passed, 981 s
    figures: ... synth_cells=87029 ... power_mw=104.03 period_ns=6.666 setup_slack_ns=0.057285 hold_slack_ns=0.098311 ...
    SIGNOFF PASS virden_ctm_150: 30 passed; not applicable: rebuilt, levels, faults, record

The own scripts all passed on it: derates, clock-pin slew (worst 0.353 ns at slow on any tree pin), the trunk record (869 nets), TopMetal2 spacing, the four-state reset check, scan shift through all 32 chains and the spare cells (612). The hand-off views read back, with the LEF's 290 pins and 372 shapes equal to release 1.0's.

Clock arrivals
--------------

On sign-off's extraction of layout 14, the SRAM clock pins lead the mean of their read captures by 0.49 to 0.79 ns at slow (0.19 to 0.34 ns at fast), at 40 to 57 ps of slew:

=============================  ===============  ===============  ==========
SRAM                           Lead slow (ns)   Lead fast (ns)   Slew slow
=============================  ===============  ===============  ==========
256x16 echo, six               0.486 to 0.733   0.189 to 0.273   51-54 ps
256x32 FIFO, two               0.792, 0.658     0.336, 0.284     52-53 ps
512x64 grid, four              0.568 to 0.611   0.196 to 0.232   40-57 ps
=============================  ===============  ===============  ==========

The lead is larger than planned where the walk up a branch found the net at the fanout limit and took the one above it. The clock pins of the registers next to the ``clk`` ports, against the mean arrival:

==========================================  ===================  ===================
Registers                                   Slow (ns)            Fast (ns)
==========================================  ===================  ===================
link skid, output and ``word_taken`` (200)  -0.103 to +0.111     -0.096 to +0.082
west inputs (24)                            -0.076 to +0.051     -0.043 to +0.029
event outputs (34)                          -0.037 to +0.102     -0.059 to +0.077
==========================================  ===================  ===================

The link's registers are within 0.1 ns at fast and up to 11 ps outside it at slow. Sign-off's own bound (2 % of the period or 300 ps) holds.

What failed or was not checked
------------------------------

- Layouts 4 to 13 failed as the table says. Their fixes are in the flow.
- The link's registers reach 0.111 ns from the mean at slow, against the plan's 0.1 ns. The tree stage placed them within -0.099 to +0.059 ns on estimates, and routing of the lead nets moved them. Layouts 15 to 18 tried three more ways and reached 0.106 ns at best, with delay steps of about 0.12 ns against a window of 0.2 ns, so layout 14 stays. The miss is listed in signoff/pending.
- The judge layouts are not comparable with routed ones.
