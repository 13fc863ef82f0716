r20: release run of all six releases, and CI with release 1.5
=============================================================

A fresh clone of 98d4d2f (tag v1.5), with build/ empty and an empty HOME, ran the six sign-offs one after the other on this machine, at 8 threads. Release 1.5 ran with the release bars.

=========================================================== ============================================= ========
Command                                                     Verdict                                       Time
=========================================================== ============================================= ========
``make signoff``                                            SIGNOFF PASS virden_ctm: 29 passed            1,170 s
``make signoff-eco1``                                       SIGNOFF PASS virden_ctm_eco1: 31 passed       1,276 s
``make signoff-lp``                                         SIGNOFF PASS virden_ctm_lp: 31 passed         1,377 s
``make signoff-150``                                        SIGNOFF PASS virden_ctm_150: 31 passed        1,251 s
``make signoff-eco2``                                       SIGNOFF PASS virden_ctm_eco2: 31 passed       1,411 s
``make signoff-band256 SIGNOFF_FLAGS=--release``            SIGNOFF PASS virden_ctm_band256: 30 passed    1,507 s
=========================================================== ============================================= ========

The run took 7,992 s. The folder beside the clone that the lock check compares with was put there only after release 1.0's run had started, so that run's lock check was not applicable (29 checks against run r17's 30). Every later run passed its lock check, and CI's function steps passed theirs in both dry runs below. Each sign-off's record check passed against the committed rows of runs/signoff.csv, release 1.5's with the release bars (record 18 of 18, goals 4 of 4), and the clone's files were unchanged after all six. Every own script passed on each layout, release 1.5's floorplan check with it (44 passed, 62.09 % with 864 spare and tie cells), and every hand-off view of releases 1.1 to 1.5 was read back. Release 1.5's LEF pins equal release 1.0's in name, direction, use, edge, layer and order, its routed netlist is EQUIVALENT to its RTL, and its power split and idle run gave 90.80 and 12.41 mW, as in run r19. The final DEFs are those of earlier runs byte for byte:

======== ============ ===============
Release  Final DEF    As in
======== ============ ===============
1.0      2c61a17a...  r06
1.1      33f81c71...  r08
1.2      21c4033e...  r11
1.3      71ac7329...  r13, r14
1.4      048a3367...  r16
1.5      d6de4b75...  r18, r19
======== ============ ===============

CI
--

A first CI dry run of 49166c5, with release 1.5's steps in the two fixed streams of release 1.4 (its layout and mutants in the layout stream, its function checks and hand-made mutants in the check stream), passed on a clean clone with an empty HOME in 1,963 s (32 min 43 s), over the 30 minutes that CI aims at. The check stream took 1,938 s and the layout stream 1,831 s. The mutant runs were the cause: with the layout stream busy to the end, they ran 20 to 50 % slower than in run r17 (release 1.3's 238 s became 346 s, release 1.4's 237 s became 354 s).

.. code-block:: text

   mutants 286 s          eco1-mutants 263 s     lp-mutants 229 s       s150-mutants 346 s
   eco2-mutants 354 s     eco2-hand-mutants 98 s band256-function 35 s  band256-hand-mutants 108 s
   band256-layout 102 s   band256-early 101 s    band256-equivalence 72 s  band256-mutants 298 s

The streams now share the check list (98d4d2f). The check stream takes it from the start, the mutant runs first, at seven jobs, and the layout stream takes it from the end, at eight, once its layouts are done. Each step is claimed by making its folder, so it runs once, and CI fails if a step is left unclaimed. The proofs and their failing mutants, which share a folder, are one step. Release 1.4's net reports are no longer written again by each of the three targets that read them.

A second dry run, of 98d4d2f on a clean clone with an empty HOME, passed in 1,598 s (26 min 38 s). The check stream took 1,573 s in 11 steps and the layout stream 1,563 s in 42, of which 4 were checks it claimed (both hand-made mutant targets and the function checks of releases 1.4 and 1.5). It left 18 GB in build/, within CI's 20 GB check. It built release 1.5's layout from synthesis through detailed routing with no router violation, its floorplan check, early sign-off run, route check and spare check passed, and its routed netlist was EQUIVALENT to its RTL.

======================= ========= =========
Stream                  First run Second run
======================= ========= =========
checks                  1,938 s   1,573 s
layout                  1,831 s   1,563 s
whole run               1,963 s   1,598 s
======================= ========= =========

Not checked
-----------

- The kit's extra DRC rules and density rules, and the hand-off LVS netlists through the kit's LVS, as in every release.
