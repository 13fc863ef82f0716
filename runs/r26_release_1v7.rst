r26: release run of all eight releases, and CI with release 1.7
===============================================================

A fresh clone of ed39e01 (tag v1.7), with build/ empty and an empty HOME, ran the sign-offs of releases 1.0 to 1.7 one after the other on this machine, at 8 threads, with the folder that the lock check compares with in place from the start, release 1.7's with the release bars. All eight ran from this one commit.

=================================================== ================================================ ========
Command                                             Verdict                                          Time
=================================================== ================================================ ========
``make signoff``                                    SIGNOFF PASS virden_ctm: 30 passed               1,275 s
``make signoff-eco1``                               SIGNOFF PASS virden_ctm_eco1: 31 passed          1,437 s
``make signoff-lp``                                 SIGNOFF PASS virden_ctm_lp: 31 passed            1,480 s
``make signoff-150``                                SIGNOFF PASS virden_ctm_150: 31 passed           1,390 s
``make signoff-eco2``                               SIGNOFF PASS virden_ctm_eco2: 31 passed          1,515 s
``make signoff-band256``                            SIGNOFF PASS virden_ctm_band256: 30 passed       1,798 s
``make signoff-area``                               SIGNOFF PASS virden_ctm_area: 30 passed          1,530 s
``make signoff-area150 SIGNOFF_FLAGS=--release``    SIGNOFF PASS virden_ctm_area150: 30 passed       1,781 s
=================================================== ================================================ ========

The eight took 12,206 s (3 h 23 min). The first three ran beside the CI dry run below, and every one ran slower than in run r23 on this machine. Each sign-off's record check passed against the committed rows of runs/signoff.csv, release 1.7's with the release bars (record 18 of 18, goals 4 of 4), and the clone's files were unchanged after all eight. Every own script passed on each layout, with release 1.7's port register miss listed in signoff/pending (four registers at +0.110 ns at slow), and every hand-off view of releases 1.1 to 1.7 was read back. Release 1.7's LEF has release 1.6's size and its 290 pins with 369 shapes equal release 1.6's, its floorplan check reads 62.37 % with the spares, and its power split and idle run gave 80.85 and 13.89 mW, as in run r25. The final DEFs are those of earlier runs byte for byte:

======== ================ ===============
Release  Final DEF        As in
======== ================ ===============
1.0      2c61a17acd2648f3 r06
1.1      33f81c7159e49ad9 r08
1.2      21c4033e1b4e0189 r11
1.3      71ac7329b6fb78f5 r13, r14
1.4      048a33675010ba9e r16
1.5      d6de4b75bd85dab4 r18, r19, r20
1.6      fe783a7771d7fd67 r22, r23
1.7      6cd84e4c4f2df249 r25
======== ================ ===============

CI
--

A CI dry run of ed39e01 on a clean clone with an empty HOME passed in 2,785 s (46 min 25 s) and left 25 GB in build/. It ran beside the release run above, which took about half the machine for its whole length, so it is slower than CI alone would be. Release 1.7 adds its layout through detailed routing with its floorplan check, early sign-off run, final timing, route check, equivalence and spare check to the layout stream, and its mutants, function checks, proofs and cycle comparison to the shared check list. The check stream took 2,763 s in 18 steps and the layout stream 2,741 s in 54.

.. code-block:: text

   area150-layout 238 s      area150-check-floorplan 8 s  area150-early 77 s     area150-timing 20 s
   area150-check-route 6 s   area150-equivalence 46 s     area150-spares 5 s     area150-mutants 296 s
   area150-function 28 s     ci-cycles 34 s               ci-proofs 308 s
