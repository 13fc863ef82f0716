r23: release run of all seven releases, and CI with release 1.6
===============================================================

A fresh clone of cf25c4a, with build/ empty and an empty HOME, ran the sign-offs of releases 1.0 to 1.5 one after the other on this machine, at 8 threads, with the folder that the lock check compares with in place from the start. The same clone was then moved on to 5cd413d, which adds release 1.6's lane proofs, its documents and run records, and ran release 1.6's sign-off with the release bars.

=========================================================== ============================================= ========
Command                                                     Verdict                                       Time
=========================================================== ============================================= ========
``make signoff``                                            SIGNOFF PASS virden_ctm: 30 passed            1,039 s
``make signoff-eco1``                                       SIGNOFF PASS virden_ctm_eco1: 31 passed       1,094 s
``make signoff-lp``                                         SIGNOFF PASS virden_ctm_lp: 31 passed         1,178 s
``make signoff-150``                                        SIGNOFF PASS virden_ctm_150: 31 passed        1,175 s
``make signoff-eco2``                                       SIGNOFF PASS virden_ctm_eco2: 31 passed       1,282 s
``make signoff-band256``                                    SIGNOFF PASS virden_ctm_band256: 30 passed    1,480 s
``make signoff-area SIGNOFF_FLAGS=--release``               SIGNOFF PASS virden_ctm_area: 30 passed       1,205 s
=========================================================== ============================================= ========

The first six took 7,248 s and release 1.6 1,205 s. Between cf25c4a and 5cd413d no file that the sign-offs of releases 1.0 to 1.5 read changed: the Makefile gained one include line, for the lane proofs' targets, and the rest were documents, run records, pictures and tests/proofs. Each sign-off's record check passed against the committed rows of runs/signoff.csv, release 1.6's with the release bars (record 18 of 18, goals 4 of 4), and the clone's files were unchanged after all seven. Every own script passed on each layout, release 1.6's floorplan check with it (61.57 % with 816 spare and tie cells), and every hand-off view of releases 1.1 to 1.6 was read back. Release 1.6's LEF pins equal release 1.0's in name, direction, use, edge, layer and order, its routed netlist is EQUIVALENT to its RTL, and its power split and idle run gave 69.00 and 12.00 mW, as in run r22. The final DEFs are those of earlier runs byte for byte:

======== ================ ===============
Release  Final DEF        As in
======== ================ ===============
1.0      2c61a17acd2648f3 r06
1.1      33f81c7159e49ad9 r08
1.2      21c4033e1b4e0189 r11
1.3      71ac7329b6fb78f5 r13, r14
1.4      048a33675010ba9e r16
1.5      d6de4b75bd85dab4 r18, r19, r20
1.6      fe783a7771d7fd67 r22
======== ================ ===============

CI
--

A CI dry run of 5cd413d on a clean clone with an empty HOME passed in 1,685 s (28 min 5 s), within the 30 minutes that CI aims at, and left 21 GB in build/. Release 1.6 adds its layout through detailed routing with its checks to the layout stream, and its mutants, function checks and lane proofs to the shared check list. The check stream took 1,660 s in 10 steps and the layout stream 1,666 s in 52, of which 7 were checks it claimed (both hand-made mutant targets and the function checks of every release from 1.1 to 1.6). Release 1.6's layout was built from synthesis through detailed routing with no router violation, its floorplan check, early sign-off run, route check and spare check passed, its routed netlist was EQUIVALENT to its RTL, and both lane proofs held and refuted their two mutants.

.. code-block:: text

   area-layout 66 s       area-check-floorplan 6 s  area-early 67 s       area-timing 19 s
   area-check-route 4 s   area-equivalence 46 s     area-spares 6 s       area-mutants 220 s
   area-function 24 s     ci-proofs 156 s (release 1.3's and release 1.6's proofs)

========================= ================ ================
Stream                    Run r20 (1.5)    This run (1.6)
========================= ================ ================
checks                    1,573 s          1,660 s
layout                    1,563 s          1,666 s
whole run                 1,598 s          1,685 s
========================= ================ ================

The run needs 24 GB free under build/, which .ci/run now checks before it starts.

Not checked
-----------

- The kit's extra DRC rules and density rules, and the hand-off LVS netlists through the kit's LVS, as in every release.
- The seven sign-offs did not run from one commit: releases 1.0 to 1.5 ran on cf25c4a and release 1.6 on 5cd413d in the same clone, with the difference above.
