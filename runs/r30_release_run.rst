r30: release run of releases 1.0.1 to 1.7.1 from a fresh clone
==============================================================

A fresh clone of d6a1b39, with build/ empty and an empty HOME, ran the sign-offs of releases 1.0.1 to 1.7.1 one after the other on this machine, at 8 threads, with the folder that the lock check compares with in place from the start, release 1.7.1's with the release bars. All eight ran from this one commit, which holds the records of runs r28 and r29 and the port register window of run r29.

================================================ ======= ========================================== =======
Command                                          Release Verdict                                    Time
================================================ ======= ========================================== =======
``make signoff``                                 1.0.1   SIGNOFF PASS virden_ctm: 30 passed         1,083 s
``make signoff-eco1``                            1.1.1   SIGNOFF PASS virden_ctm_eco1: 31 passed    1,155 s
``make signoff-lp``                              1.2.1   SIGNOFF PASS virden_ctm_lp: 31 passed      1,114 s
``make signoff-150``                             1.3.1   SIGNOFF PASS virden_ctm_150: 31 passed     1,129 s
``make signoff-eco2``                            1.4.1   SIGNOFF PASS virden_ctm_eco2: 31 passed    1,259 s
``make signoff-band256``                         1.5.1   SIGNOFF PASS virden_ctm_band256: 30 passed 1,411 s
``make signoff-area``                            1.6.1   SIGNOFF PASS virden_ctm_area: 30 passed    1,250 s
``make signoff-area150 SIGNOFF_FLAGS=--release`` 1.7.1   SIGNOFF PASS virden_ctm_area150: 30 passed 1,213 s
================================================ ======= ========================================== =======

The eight took 9,614 s (2 h 40 min). The first two ran beside the CI dry run below. Each sign-off's record check passed against the committed rows of runs/signoff.csv, release 1.7.1's with the release bars, and after each one make ran the release's own scripts and its hand-off views with their read-back, all passing. The clone's files were unchanged after all eight (``git status`` clean), so every trunk record and signoff.csv row that the runs wrote equals the committed one.

The final DEFs are those of the recorded sign-offs byte for byte:

======= ================ =====
Release Final DEF        As in
======= ================ =====
1.0.1   152c206898189e9f r28
1.1.1   03e3ff5e099304f3 r28
1.2.1   31d3522929762a57 r28
1.3.1   331d7cef396f9061 r29
1.4.1   c2d5c2894bb188e3 r29
1.5.1   79150abac0351d21 r28
1.6.1   fd8cc305498f2ad9 r28
1.7.1   f3324e7c380303aa r29
======= ================ =====

CI
--

A CI dry run of d6a1b39 on a clean clone with an empty HOME passed in 2,218 s and left 26 GB in build/. It ran beside the first two sign-offs above. Its layout stream builds releases 1.3.1, 1.4.1 and 1.7.1 with the flow changes of run r29 (137, 109 and 88 s), and ci-ports runs ``make port-window-fails`` with the port tests (19 s).
