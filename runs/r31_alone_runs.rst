r31: each release's sign-off target alone from a fresh clone
=============================================================

Releases 1.2 and 1.3 compare their ports, pins, pin order and outline with release 1.0's final layout in sign-off's [frozen] check, whose start is ``build/flow/final.def``. Their sign-off targets built their own layout and nothing of release 1.0's before the whole run, so each failed when it was run alone from a clean checkout. Run r30 ran ``make signoff`` first in the same clone, which built that DEF and hid the gap. ``make signoff`` also ran no hand-off, so release 1.0's views were written and read back in run r30 only by the LEF pin comparison of ``make signoff-lp``.

Before the mend
---------------

Two fresh clones of 6bc4297, each with an empty build folder and an empty HOME, ran one target each, with the whole run cut to the frozen check (``SIGNOFF_FLAGS='--only frozen'``). Both built their layout, the recorded one (final DEF 31d3522929762a57 and 331d7cef396f9061), and failed at the check:

.. code-block:: text

   make signoff-lp SIGNOFF_FLAGS='--only frozen'
   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/flow/final.def
   SIGNOFF FAIL virden_ctm_lp (not signed off): 0 passed; failed: frozen; not run: lock, ...

   make signoff-150 SIGNOFF_FLAGS='--only frozen'
   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/flow/final.def
   SIGNOFF FAIL virden_ctm_150 (not signed off): 0 passed; failed: frozen; not run: lock, ...

Make stopped there with status 2, so neither release's own scripts nor its hand-off ran.

The mend
--------

Commit 0dfe5ab changes the make includes alone:

- ``make signoff-lp`` and ``make signoff-150`` list release 1.0's final DEF among their prerequisites.
- ``make signoff`` runs ``make handoff`` after the own scripts, as every other release's target runs its own.

Each sign-off, own-check and hand-off target was read for what it takes from another release. The others already build it:

- ``make signoff-eco1`` lists release 1.0's layout, GDS and timing. Its ECO, [frozen] and scan check read them.
- ``make signoff-eco2`` lists release 1.3's layout, GDS and timing. Its ECO, [frozen], GDS comparison, scan check and spare check read them.
- The LEF pin comparisons of releases 1.2 to 1.6 call ``make handoff`` for release 1.0's views, whose file rules build release 1.0 from synthesis on.
- Release 1.7's pin comparison calls ``make handoff-area``, which builds release 1.6's layout and views, and release 1.0's with them.

The runs
--------

Each of the eight targets then ran alone in its own fresh clone of 0dfe5ab, with an empty build folder, an empty HOME and the folder that the lock check compares with beside it, one after the other on this machine at 8 threads, release 1.7.1 with the release bars. Each clone's build folder was removed after its run.

================================================ ======= ========================================== ======= ================ =============
Command                                          Release Verdict                                    Time    Final DEF        Releases laid out
================================================ ======= ========================================== ======= ================ =============
``make signoff``                                 1.0.1   SIGNOFF PASS virden_ctm: 30 passed         978 s   152c206898189e9f 1.0
``make signoff-eco1``                            1.1.1   SIGNOFF PASS virden_ctm_eco1: 31 passed    1,189 s 03e3ff5e099304f3 1.0, 1.1
``make signoff-lp``                              1.2.1   SIGNOFF PASS virden_ctm_lp: 31 passed      1,264 s 31d3522929762a57 1.0, 1.2
``make signoff-150``                             1.3.1   SIGNOFF PASS virden_ctm_150: 31 passed     1,225 s 331d7cef396f9061 1.0, 1.3
``make signoff-eco2``                            1.4.1   SIGNOFF PASS virden_ctm_eco2: 31 passed    1,481 s c2d5c2894bb188e3 1.0, 1.3, 1.4
``make signoff-band256``                         1.5.1   SIGNOFF PASS virden_ctm_band256: 30 passed 1,494 s 79150abac0351d21 1.0, 1.5
``make signoff-area``                            1.6.1   SIGNOFF PASS virden_ctm_area: 30 passed    1,381 s fd8cc305498f2ad9 1.0, 1.6
``make signoff-area150 SIGNOFF_FLAGS=--release`` 1.7.1   SIGNOFF PASS virden_ctm_area150: 30 passed 1,551 s f3324e7c380303aa 1.0, 1.6, 1.7
================================================ ======= ========================================== ======= ================ =============

Each make call returned 0, so every own script passed and every hand-off view was read back, release 1.0's in its own run and in each run that compares pins with it. Every final DEF equals the recorded one byte for byte (run r28 for releases 1.0.1, 1.1.1, 1.2.1, 1.5.1 and 1.6.1, run r29 for 1.3.1, 1.4.1 and 1.7.1), so the mend changed no layout. Each clone's files were unchanged after its run (``git status`` clean), so the trunk records and signoff.csv rows that the runs wrote equal the committed ones. The eight took 10,563 s.

CI
--

A CI dry run of 0dfe5ab on a clean clone with an empty HOME passed in 1,967 s after the eight runs, and left 26 GB in build/. CI runs none of the sign-off targets.

Not run
-------

- The targets were not run in parallel in one clone, or with another thread count.
- No trial, proof or ECO target outside the sign-off targets was run alone.
