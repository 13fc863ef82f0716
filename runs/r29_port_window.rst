r29: the port register window of releases 1.3.1, 1.4.1 and 1.7.1
================================================================

The layouts of run r28 left releases 1.3.1 and 1.4.1 with 191 clk port registers up to 0.284 ns early at slow, and release 1.7.1 with ``input_valid`` and ``word_taken`` 0.449 and 0.434 ns early, against the plan's window of 0.1 ns around the mean arrival that the port budgets count from. This run found the causes on those layouts, mended them in the 150 MHz tree and ECO stages, laid out releases 1.3.1 and 1.7.1 again and release 1.4.1's metal change on the new release 1.3.1, and signed off the three with ``SIGNOFF_FLAGS=--record``.

Causes
------

Read on the final databases of run r28 with sign-off's extraction, at slow, for every port register: its early and late arrival, the latency midway between them, and the clock buffers above it with their arrivals (a script outside the tree, not committed).

- The port budgets count from the mean over all registers of each register's latency midway between its early and late arrival (the constraints' ``mean_clock_arrival``). On release 1.3.1 that mean was 2.103 ns, and the mean of the late arrivals 2.267 ns. Release 1.3's tree stage and ECO stage compared a leaf's late arrival with the first, so every leaf that they judged to be on the mean lay about 0.16 ns early by the budgets' measure. The worst skid register read -0.143 ns late-to-mean, where its latency lay -0.284 ns from the mean. Release 1.7's stages already compared late arrivals with the mean of late arrivals.
- The ECO stage gave a leaf that it read more than 0.08 ns early one delay buffer, whatever its lead, read the leaves right after the clock splits, before the split nets had wires, and did not read them again. In release 1.7.1 the split of ``clknet_3_1_0_clk`` (0.717 ns of slew at slow, where the tree stage had hung a port lead on a small driver) made that driver an sg13g2_buf_16, which moved every leaf below it earlier: ``input_valid`` and ``word_taken`` sat under one sg13g2_buf_4 delay each and still read -0.449 and -0.434 ns.

The shared ECO stage of flow/ splits clock nets the same way, but it holds no port register leaf to a window, and no release laid out with it has a window in its plan, so it does not change.

Changes
-------

In release 1.3's and release 1.7's flow files (s150/flow/, area150/flow/), in commit daee5f4 but for the last item:

- Release 1.3's tree stage compares late arrivals with the mean of late arrivals, as release 1.7's does, and aims its port register leaves 0.1 ns early on placement estimates (``port_clock_offset``), since routing delays them.
- Both ECO stages read each port register's latency as the budgets do, midway between early and late, at slow and at fast, on the extraction after the first round, once the splits have their wires. A leaf with a register more than 0.08 ns from the mean at either corner takes the count of sg13g2_buf_4 delays, up to four either way, that brings its registers nearest the mean at both corners, with a buffer's fast delay taken as its slow delay scaled by the ratio of the corners' means. A negative count removes delay buffers that the tree stage put ahead of the leaf, and the net above then reaches registers and loses the trunk rule.
- A data or scan input of a delayed register that then reads under the hold margin takes an sg13g2_dlygate4sd3_1.
- The port round is placed, routed and extracted before the last round, which repairs limits, setup and hold where the earlier rounds left them short.
- The ECO's routing repairs a violation that it leaves by routing again the signal nets with wire near it, in windows of 1, 2, 4, 8 and 16 um.
- Release 1.3's ECO routes a spare tie net that the router took above Metal3 again on guides of Metal2 and Metal3, so that release 1.4's change can cut it in metal.
- Release 1.4's metal change tries up to eight kept pins of a changed net as its start, in up to 16 passes (commit 0b2bcd4).

Layouts
-------

Each row is a layout of the release named, judged by the ECO stage's own reading of the port registers after its first round and by sign-off's ``--only electrical,slack`` where it got that far. Every change of the last column went into the next row.

Release 1.3.1 (port registers from the ECO's reading at slow; setup and hold from sign-off where it ran, else from the ECO's extraction):

===== ================================================ ============================ ===================================== ===============================================
Try   Flow                                             Port registers after ECO     Timing                                What it showed, and the change
===== ================================================ ============================ ===================================== ===============================================
1     late against the mean of late, no offset; one    -0.038 to +0.117 ns          setup -0.119 ns (ECO's extraction)    west input leaves 78 and 79 +0.117 ns, never
      ECO round of delays with its repairs                                                                                raised by the tree stage; aim early at placement
2     offset 0.05 ns; port round routed before a       -0.030 to +0.132 ns          setup +0.086 ns (ECO's extraction)    leaves under the tree stage's delay chains read
      last repair round                                                                                                   0.1 to 0.13 ns late once routed
3     offset 0.1 ns                                    (stopped)                    -                                     the trunk pass left a Metal3 short beside an
                                                                                                                          o21ai_1, and extraction refused the layout
4     route repair in windows of 1, 2 and 4 um         (stopped)                    -                                     the short stayed; windows up to 16 um
5     windows up to 16 um (cleared at 8 um)            -0.071 to +0.158 ns          setup +0.045 ns (ECO's extraction)    late leaves under tree-stage delays; the ECO
                                                                                                                          removes such delays
6     delays removed ahead of late leaves (24 leaves   -0.070 to +0.072 ns          sign-off setup +0.092, hold +0.100    release 1.4's plan found the tie nets of spare
      moved, 30 delays added, 8 removed)                                                                                  clusters 65 and 80 wired up to Metal5 and reached
                                                                                                                          230 um for the update path; tie pass
7     tie nets routed again with the router's top      (stopped)                    -                                     310,050 violations: the top layer bound marks all
      layer at Metal3                                                                                                     upper wiring; guides instead
8     tie nets routed again on Metal2 and Metal3       -0.071 to +0.060 ns          sign-off setup +0.117, hold +0.066    window check: slow -0.047 to +0.082 ns, but 8
      guides (5 nets, one stays above)                                                                                    skid registers +0.117 ns at fast; both corners
9     count chosen at both corners (26 leaves moved,   -0.094 to +0.059 ns          sign-off setup +0.109, hold +0.066    window check passes at both corners
      28 delays added, 10 removed)
===== ================================================ ============================ ===================================== ===============================================

Release 1.7.1:

===== ================================================ ============================ ===================================== ===============================================
Try   Flow                                             Port registers after ECO     Timing                                What it showed, and the change
===== ================================================ ============================ ===================================== ===============================================
1     ECO delays in its second round (12 delays on     -0.034 to +0.083 ns          hold -0.121 ns at fast, -0.199 ns at  that round repaired hold only where the first
      4 leaves)                                                                     slow (ECO's extraction)               round had left it short
2     port round routed before a last repair round     (stopped)                    -                                     the last round's hold repair put 124 hold cells
                                                                                                                          around one end and routing stalled at 217
                                                                                                                          violations after 40 passes; the end is
                                                                                                                          ``word_taken``'s scan input from
                                                                                                                          ``flight_slot[4]`` (-0.121 ns at fast)
3     delay cell in front of a delayed register's      -0.034 to +0.084 ns          sign-off setup +0.155, hold +0.078    window check passes at both corners
      input under the hold margin (one)
4     count chosen at both corners (4 leaves, 10       -0.065 to +0.068 ns          sign-off setup +0.155, hold +0.078    window check passes at both corners
      delays)
===== ================================================ ============================ ===================================== ===============================================

Release 1.4.1 was made again on each release 1.3.1 from try 6 on. On try 6 its plan failed as above. On try 8 the plan took cluster 65 for the update path, and the ECO's router found no clean branch for ``product_q[20]`` from its four nearest pins in eight passes. With eight start pins it closed in pass 10, and on try 9 the release's sign-off read setup +0.109 ns and hold +0.066 ns (``--only electrical,slack``).

The layouts of releases 1.3.1 and 1.7.1 came out of a second run from the floorplan byte for byte (sha256 prefixes 331d7cef and f3324e7c). Release 1.4.1's final DEF changed once more with the routing patch below (c2d5c289).

Sign-offs
---------

Each release's sign-off ran with ``SIGNOFF_FLAGS=--record`` in the working copy, one at a time, the first three beside a CI dry run of commit 1ee4830, which passed in 2,404 s and left 26 GB in build/.

=============================================== ======= ======= ====================================================== =======
Command                                         Release Commit  Verdict                                                Time
=============================================== ======= ======= ====================================================== =======
``make signoff-150 SIGNOFF_FLAGS=--record``     1.3.1   1ee4830 SIGNOFF PASS virden_ctm_150: 30 passed                 1,225 s
``make signoff-eco2 SIGNOFF_FLAGS=--record``    1.4.1   1ee4830 SIGNOFF FAIL: routing and drc, one Metal2 notch (M2.b) 1,188 s
                                                                at (2401.60, 799.87) on tie net 65_0
``make signoff-area150 SIGNOFF_FLAGS=--record`` 1.7.1   1ee4830 SIGNOFF PASS virden_ctm_area150: 29 passed             1,169 s
``make signoff-eco2 SIGNOFF_FLAGS=--record``    1.4.1   0ba8ce8 SIGNOFF PASS virden_ctm_eco2: 30 passed                1,110 s
=============================================== ======= ======= ====================================================== =======

Release 1.4's metal change cuts the stubs of a net that loses pins and keeps a routing patch only where a kept wire still reaches the patch's point. The router wrote the Metal2 patch beside tie net 65_0's via 5 database units off that point, so the cut dropped it and left a notch of 0.175 um against the 0.21 um rule. The change now keeps a patch within 10 database units of a kept point (commit 0ba8ce8). On the new layout sign-off's ``--only routing`` and ``--only drc`` passed (the GDS made again first), and then the whole sign-off. Every own script passed on each layout that passed sign-off, the port window check among them, and every hand-off view was read back.

======= ========== =========== ========= ========= ========= ======= ================
Release Setup slow Setup shift Hold fast Hold slow Power     Cells   Final DEF
======= ========== =========== ========= ========= ========= ======= ================
1.3.1   +0.109 ns  +0.899 ns   +0.066 ns +0.144 ns 105.17 mW 105,490 331d7cef396f9061
1.4.1   +0.109 ns  +0.899 ns   +0.066 ns +0.144 ns 105.18 mW 105,490 c2d5c2894bb188e3
1.7.1   +0.155 ns  +1.732 ns   +0.078 ns +0.246 ns 81.40 mW  102,919 f3324e7c380303aa
======= ========== =========== ========= ========= ========= ======= ================

Against run r28, release 1.3.1 gains 0.089 ns of setup at slow and loses 0.010 ns of hold at fast, and takes 0.40 mW more. Its worst static drop rose from 0.134 % to 0.220 % on VDD, at ``clkbuf_leaf_96_clk`` by the east edge.

Port register window
--------------------

scripts/port_clocks.tcl on sign-off's extraction of each recorded sign-off, in ns from the mean latency over all registers, midway between early and late arrival:

======= ====== ================= =================
Release Clock  Slow              Fast
======= ====== ================= =================
1.3.1   clk    -0.053 to +0.078  +0.031 to +0.086
1.3.1   pclk   -0.026 to +0.007  -0.019 to +0.005
1.4.1   clk    -0.053 to +0.078  +0.031 to +0.088
1.4.1   pclk   -0.026 to +0.007  -0.019 to +0.005
1.7.1   clk    -0.056 to +0.075  -0.041 to +0.046
1.7.1   pclk   -0.025 to +0.021  -0.036 to +0.020
======= ====== ================= =================

Every port register of both clocks lies within the plan's 0.1 ns at both corners, so the pending rows release_1v3_link_registers and release_1v7_port_registers and their lists went, and each window check runs with no register let outside. It was seen to fail on its planted fault, one register moved to +0.120 ns, in each sign-off, and ``make port-window-fails`` shows it failing on the latencies of run r28 (191, 191 and 4 misses on releases 1.3.1, 1.4.1 and 1.7.1).

Not run
-------

- The shared ECO stage's clock split was not changed, since no release laid out with it holds its port registers to a window. The port registers of releases 1.0.1, 1.1.1, 1.2.1, 1.5.1 and 1.6.1 were read on their r28 layouts: from -0.092 to +0.194 ns at slow and -0.042 to +0.130 ns at fast, release 1.2.1's clk registers all late (+0.052 to +0.194 ns at slow).
- Release 1.3.1's higher static drop was not studied.
