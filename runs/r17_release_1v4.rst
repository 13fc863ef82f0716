r17: release run of all five releases, and CI with release 1.4
================================================================

A fresh clone of acc9801, with build/ empty and an empty HOME, ran the five sign-offs one after the other on this machine, at 8 threads. Release 1.4 ran with the release bars.

============================================= ============================================================= ========
Command                                       Verdict                                                       Time
============================================= ============================================================= ========
``make signoff``                              SIGNOFF PASS virden_ctm: 30 passed                            1,004 s
``make signoff-eco1``                         SIGNOFF PASS virden_ctm_eco1: 31 passed                       1,122 s
``make signoff-lp``                           SIGNOFF PASS virden_ctm_lp: 31 passed                         1,150 s
``make signoff-150``                          SIGNOFF PASS virden_ctm_150: 31 passed                        1,158 s
``make signoff-eco2 SIGNOFF_FLAGS=--release`` SIGNOFF PASS virden_ctm_eco2: 31 passed                       1,319 s
============================================= ============================================================= ========

The run took 5,753 s. Each sign-off's record check passed against the committed rows of runs/signoff.csv, release 1.4's with the release bars (record 18 of 18, goals 10 of 10), and the clone's runs/ folder was unchanged after the first four. Every own script passed on each layout, and every hand-off view of releases 1.1 to 1.4 was read back. The final DEFs are those of earlier runs byte for byte:

======== ============ ===============
Release  Final DEF    As in
======== ============ ===============
1.0      2c61a17a...  r06
1.1      33f81c71...  r08
1.2      21c4033e...  r11
1.3      71ac7329...  r13, r14
1.4      048a3367...  r16
======== ============ ===============

Release 1.4 in the release run rebuilt every step from release 1.3's layout on: the plan, the seven routing passes, the splice, the database, the GDS and its comparison with release 1.3's (Metal1, Metal2, Via1, Via2 and Metal3 changed, PASS), the ECO report (PASS, 0 cells changed, 80 nets rerouted), the hand-off views with the changed-mask list, and every own script including the spare check with the used list. Its only mark on the clone's files was the trunk record written over release 1.3's file, with the same content but for the line that names the DEF.

CI
--

A CI dry run of eb635c8 and e01d2b3 on a clean clone with an empty HOME stopped at the last step of its function stream, release 1.4's hand-made mutants, after 21 min 48 s. The recipe ran the sign-off command under the shell's ``-e`` and stopped at its failing exit on the first mutant, which the bench had caught. The target now reads the bench's runs from the report (aae79bf), and ``make eco2-hand-mutants`` in that clone then caught all three mutants in 69 s. Every other step passed, and the clone built the five final DEFs above byte for byte in 15 GB.

The steps now run as two streams. The layouts took 880 s and the function checks 1,311 s to release 1.4's mutants:

.. code-block:: text

   mutants 232 s          eco1-mutants 227 s     lp-mutants 182 s       s150-mutants 238 s
   s150-proofs 47 s       s150-proofs-fails 4 s  eco2-function 20 s     eco2-mutants 237 s
   s150-layout 82 s       eco2-layout 78 s       eco2-equivalence 70 s  eco2-report-fails 36 s

A second dry run, of 9a284f8 on a clean clone with an empty HOME, passed in 1,386 s (23 min 6 s), with 70 GB free at the start and 15 GB in build/ at the end. It built the five final DEFs above byte for byte, and release 1.4's routed netlist was EQUIVALENT to the patched RTL. The layout stream ended after 935 s with the spare check, and the function stream after 1,372 s with the hand-made mutants (64 s, all three caught).

Not checked
-----------

- The kit's extra DRC rules and density rules, and the hand-off LVS netlists through the kit's LVS, as in every release.
- The release run's release 1.4 own checks wrote the trunk record over release 1.3's file, as the target then named it. The record of release 1.4 is now its own file, held equal to release 1.3's by ``make eco2-trunks``.
