r28: the FLUSH and AXI repair in every release, and the sign-off of releases 1.0.1 to 1.7.1
===========================================================================================

Two faults of the RTL that every release is built from were mended, each release was laid out again from its repaired RTL, and each was signed off again with ``SIGNOFF_FLAGS=--record``. The repaired releases are 1.0.1 to 1.7.1.

The faults
----------

- FLUSH. The grid took a FLUSH's wait from its count of beams in flight alone. A start enters that count three cycles after the front end's compare stage, to meet the ``beam_ended`` of the beam before it, and the FLUSH command reaches the grid two cycles after the edge that takes the write. A beam whose ``bf_first`` was sampled one to three clk cycles before that edge was therefore neither counted nor awaited, and its later start pulse counted as a later beam. The count at the request now adds the starts still in the delay line, and their delayed pulses are marked so that they do not count as later beams (rtl/grid.sv).
- AXI order. An idle slave took a waiting write before a waiting read at every edge, so back-to-back writes held a read back for as long as they came. A read that has been passed over once for a write now goes before the next write (rtl/register_block.sv).

Every release's copy takes both mends through its patches, since no patch touches those lines. The interface specification gives the slave's handshake with a bound of six ``pclk`` edges, the order of a write and a read that wait together, and the FLUSH edge.

Port tests
----------

``flush_race_tb`` and ``axi_order_tb`` (tests/ports, VIRDEN-CTM verification, Port tests) were run on the copies of all eight releases made from the sources before the repair (commit 5ebc0b5) and after it:

============ ================================ ================================
Sources      flush_race_tb                    axi_order_tb
============ ================================ ================================
5ebc0b5      fails on every copy, 15 errors   fails on every copy, 8 errors
             (k of 1, 2 and 3)                (read taken 104 to 107 edges
                                              after its first sample)
84256a8 on   passes on every copy             passes on every copy
============ ================================ ================================

``make port-tests-fails`` repeats the first row on release 1.0's RTL from tests/ports/unmended.patch. Both benches take about two seconds each, and ``make ci-ports`` runs them on all eight copies in 19 s.

What the rebuilt layouts met
----------------------------

The new netlists moved every placement, and the flows met these on the way. Each change was judged on the layout that showed it and is in its own commit.

======== ============================================================ ==============================================================
Release  What failed                                                  Change
======== ============================================================ ==============================================================
1.2      one Metal3 short between the inputs of an o21ai beside a     the route stage routes again the signal nets with wire within
         trunk's via stack, left by the trunk pass; the same two      1, 2 and then 4 um of each violation (4 nets at 1 um)
         nets routed again kept it
1.3      a tree buffer left with a driver and no load                 every bare buffer that a raised group of port leaves leaves
         (clknet_6_13__f_clk) stopped the trunk pass                  behind goes, up the branch
1.7      the ECO's second round, entered for limits, padded 93 ends   the second round repairs hold only below the margin
         that met hold; routing then kept 74 violations after 42
         rounds around x 1,300 um, y 750 um
1.3, 1.7 SRAM lead nets at 0.49 and 0.52 ns against the 0.4 ns clock  a split clock net's driver and its new buffer are the largest
         bound: the tree sized their upper driver as a buf_2 before   tree buffer
         the leads hung on it, and the split copied that size
1.0      sign-off read 0.807 ns on one data pin against 0.8 ns        the ECO stage's limit repair keeps the flow's margins
1.1      three ``s_axi_araddr`` ports met the ECO's new gates         a port whose first cell is logic takes a buffer of its own
         directly, since repair had put inverters on them             for the new cone
1.1      sign-off's frozen check: the exceptions named the old        the list is the 58 cells that the patch stage removes
         layout's removed cells
1.2      ``prst_n`` met its synchronizer's first stage beside the     such loads take a buffer beside the port in the ECO stage
         port's buffer after a rebuffering move
1.3      sign-off read setup -0.045 ns on a grid update path where    the ECO repairs setup to 0.1 ns, as release 1.7's does
         the flow read +0.003 ns
1.4      the ECO named gates, nets and clusters of the old release    the ECO finds its change by simulating the netlist, and its
         1.3 netlist                                                  goal takes the new count of 71 nets
1.5      the clock roots kept 4.62 um at the default width next to    a trunk off its rule beyond a pin's reach is routed again
         their ports
1.6      4 trunks kept pieces up to 27.7 um at the default width      such trunks are routed again alone, up to three passes
1.2      the own clock slew check read 0.453 ns at clkbuf_3_2__f_clk  the shared ECO stage takes the 150 MHz stages' clock split
         at slow on sign-off's extraction
1.3      sign-off's antenna check read 333.8 against 200 on an SRAM   a diode beside that pin, listed in the release's settings
         address net, counting Metal2 that the layout tool's check
         leaves out (180.8 there)
1.4      the ECO's routing and splicing steps kept branches of the    both steps count release 1.3's DEF among their inputs
         layout before, since release 1.3's DEF was not among their
         inputs
1.7      the ECO gave the trunk rule to a port leaf that still drove  the rule goes only to a leaf with no register or macro left
         two registers, and the trunk record failed on its Metal2
         and Metal3 wiring
1.6      after the trunk passes sign-off read 0.809 ns on a data pin  a limits round after the trunk passes, which release 1.6's
         where the flow's extraction read under 0.8 ns                settings ask for always
======== ============================================================ ==============================================================

A second upper-driver sizing after the planned arrivals was tried on release 1.7 at the tree stage and dropped: its trunk pass did not converge (1,236 to 257 violations and rising again after 15 rounds), and it was stopped.

Sign-offs
---------

Each release's sign-off ran with ``SIGNOFF_FLAGS=--record`` in the working copy, one at a time, on the commit named, and wrote its rows of runs/signoff.csv. Runs that failed a check of sign-off or of the own scripts led to the changes in the table above, and the release was signed off again. The table gives each release's last run, which passed sign-off and every own script and read back every hand-off view. Some ran beside CI dry runs, which slowed them. At commit 637272b each release's layout targets, run once more, kept the final DEF of its sign-off byte for byte.

A make call for release 1.0's floorplan check with another release's flow folder rebuilt the first stages of releases 1.2 and 1.3 from release 1.0's netlist, and synthesized release 1.0 again over its earlier output. Both folders were cleared and built again, and releases 1.2, 1.3 and 1.0 gave their signed-off final DEFs again, release 1.0 only from an empty synthesis folder (tools/README.rst).

======================== ======= ======= ========================================== =======
Command                  Release Commit  Verdict                                    Time
======================== ======= ======= ========================================== =======
``make signoff``         1.0.1   94c2e37 SIGNOFF PASS virden_ctm: 29 passed         1,009 s
``make signoff-eco1``    1.1.1   0234b53 SIGNOFF PASS virden_ctm_eco1: 30 passed    1,136 s
``make signoff-lp``      1.2.1   e40d992 SIGNOFF PASS virden_ctm_lp: 30 passed      1,052 s
``make signoff-150``     1.3.1   1bf423b SIGNOFF PASS virden_ctm_150: 30 passed     1,184 s
``make signoff-eco2``    1.4.1   4a0a7ac SIGNOFF PASS virden_ctm_eco2: 30 passed    1,148 s
``make signoff-band256`` 1.5.1   c406bd3 SIGNOFF PASS virden_ctm_band256: 29 passed 1,550 s
``make signoff-area``    1.6.1   e40d992 SIGNOFF PASS virden_ctm_area: 29 passed    1,056 s
``make signoff-area150`` 1.7.1   e40d992 SIGNOFF PASS virden_ctm_area150: 29 passed 1,252 s
======================== ======= ======= ========================================== =======

Results
-------

Sign-off's figures, and the sha256 prefix of each final DEF, which the layout targets at commit 637272b keep byte for byte:

======= ========== ========= ========= ========= ======= ================
Release Setup slow Hold fast Hold slow Power     Cells   Final DEF
======= ========== ========= ========= ========= ======= ================
1.0.1   +0.727 ns  +0.089 ns +0.210 ns 117.84 mW 112,298 152c206898189e9f
1.1.1   +0.724 ns  +0.089 ns +0.212 ns 117.85 mW 112,452 03e3ff5e099304f3
1.2.1   +0.369 ns  +0.076 ns +0.219 ns 90.55 mW  102,666 31d3522929762a57
1.3.1   +0.020 ns  +0.076 ns +0.299 ns 104.78 mW 104,708 3b3b8aa41b4cbfff
1.4.1   +0.020 ns  +0.076 ns +0.299 ns 104.78 mW 104,708 78538dfaf951a907
1.5.1   +0.279 ns  +0.102 ns +0.288 ns 90.91 mW  103,296 79150abac0351d21
1.6.1   +0.616 ns  +0.078 ns +0.214 ns 69.21 mW  98,454  fd8cc305498f2ad9
1.7.1   +0.159 ns  +0.076 ns +0.246 ns 81.36 mW  102,909 6c62282654b4b3f6
======= ========== ========= ========= ========= ======= ================

Port register window
--------------------

The window judge ran in each of these releases' own scripts on sign-off's extraction:

- Releases 1.3.1 and 1.4.1: at slow 258 clk port registers from -0.284 to +0.009 ns around the mean, 191 of them outside 0.1 ns (the row FIFO's skid and link registers -0.284 to -0.065 ns, the event outputs -0.271 to +0.009 ns, the west input registers -0.109 to -0.087 ns); at fast every port register within -0.095 to +0.075 ns. The pending row names the 191 (signoff/port_window_1v3.txt).
- Release 1.7.1: ``input_valid`` at -0.449 ns and ``word_taken`` at -0.434 ns at slow (-0.165 and -0.155 ns at fast), and every other port register within -0.040 to +0.070 ns at slow and -0.041 to +0.045 ns at fast. The four west input registers that the row named before now lie within the window.
- Each run of the judge was seen to fail on its three planted faults: one more register outside the window, a listed register beyond its figure and a listed register inside the window.

The figures were first read on the sign-off extraction of ``--only slack,electrical`` runs of the same layouts, and the own scripts of the whole sign-offs read them again.

CI
--

CI dry runs on clean clones with an empty HOME passed on 50133b9 in 2,295 s, on c406bd3 in 2,122 s, on 1bf423b in 2,277 s, on 4a0a7ac in 2,141 s and on e40d992, the last commit that changes a file that a build or check reads, in 2,011 s, each beside a sign-off. Each left 25 to 26 GB in build/. CI now adds ``ci-ports``, the port tests on every release's copy with their failing inputs (18 to 25 s).

Not run
-------

- A release run of all eight from a fresh clone, and seeded mutant draws.
- The integration notes' per-release measurements (clock arrivals, supply) on the repaired layouts.
- The corner budgets trial on the repaired sources.
