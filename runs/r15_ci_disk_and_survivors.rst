r15: CI disk, flow timing order and release 1.3's survivors
===========================================================

The landing after run r14 failed in CI after 366 s. This run finds the cause, makes the flow's final timing read as sign-off does in every release, and answers the five survivors of release 1.3's mutant draws that r14 left open. No layout input changed, and the four final DEFs are those of r06, r08, r11 and r13.

CI out of disk
--------------

CI stopped at release 1.0's first timing stage on a write error::

    [ERROR RCX-0171] cannot write build/flow/reports/func_typ_1p20V_25C.spef: No space left on device (os error 28)

The disk that CI shares with the build caches had 3.1 GB left, because the release run's clone, an earlier CI clone and the layouts of r12 and r13 held 118 GB. A whole CI run writes 13 GB under build/, mostly databases, DEFs and parasitics of the four layouts. We removed the stale caches, which left 79 GB free, and .ci/run now checks for 16 GB free under build/ before it starts and prints what build/ holds at the end. With the bound set to 1000 GB the check stops the run at once ("build/ has 78 GB free, and the run needs 1000 GB"). A dry run of 1a181de on a clean clone with an empty HOME then passed in 1,492 s, left 13 GB in build/, and built the final DEFs of releases 1.0, 1.2 and 1.3 byte for byte (2c61a17a..., 21c4033e..., 71ac7329...).

Flow timing, parasitics first
-----------------------------

Release 1.3's final timing stage read the parasitics before the constraints (commit 52727d6), so that the port budgets count from the mean clock arrival with wires. Releases 1.0 to 1.2 still read the constraints first. flow/timing.tcl now reads them in release 1.3's order, and release 1.3's own copy is gone. Setup at slow in the func mode, from the flow's extraction:

=========== ============ ============ ===============
Release     Before (ns)  After (ns)   Sign-off (ns)
=========== ============ ============ ===============
1.0         +0.879       +0.879       +0.869
1.1         +0.879       +0.879       +0.867
1.2         +0.523       +0.456       +0.401
1.3         +0.112       +0.112       +0.057
=========== ============ ============ ===============

Release 1.2's worst path is the ``gs_ready`` input into the link's skid registers, whose budget follows the mean arrival. The fast and typical setup of releases 1.0 and 1.1 rose by 0.10 ns for the same reason. Hold and the shift mode did not move, and every route check passed.

Survivors of release 1.3's draws
--------------------------------

Run r13 left five survivors of the draws with seeds 1 to 3 unanswered. Each was reproduced from sign-off's mutant list, written by hand into a scratch copy of release 1.3's RTL, and run against the bench or a proof.

=========== =========================================== =============================================
Survivor    Mutant                                      Answer
=========== =========================================== =============================================
seed 1, 110 ``beam_open`` set when a beam completes     Argued, proof of the backwall gates and sets
seed 2, 94  ``job_loaded`` inverted                     Argued, property proof by induction
seed 3, 0   ``group_accumulate`` without its reset      Argued, port comparison in simulation
seed 3, 16  ``ev_amplitude`` without its reset          Caught by the new payload check
seed 3, 91  ``flat_q``'s state test inverted            Argued, property proof
=========== =========================================== =============================================

``ev_amplitude`` kept the cut beam's amplitude after an ``rst_n``-only reset. s150/bench.patch adds a check to the ``reset_clk`` run's gate event test that expects the event payload at 0 after each reset, and doc/interface.rst's Resets section now states that value. The mutant fails it::

    ERROR cycle 9089, case stall: rst_n at 3 samples after the trigger: ev_flag 0, ev_time 0000, ev_amplitude ebbe after the reset, expected 0

The check's guard fails on an ``ev_amplitude`` that never loads. The arguments and proofs are in doc/verification.rst (Release 1.3). The proofs ran on scratch copies and are not kept in the repository.

======= =================== =================== =================== ===================
Draw    All modules, r13    Control, r13        All modules, r15    Control, r15
======= =================== =================== =================== ===================
Seed 1  27 of 30            19 of 20            27 of 30            19 of 20
Seed 2  27 of 30            19 of 20            27 of 30            19 of 20
Seed 3  27 of 30            19 of 20            28 of 30            19 of 20
======= =================== =================== =================== ===================

In two draws a mutant that hung before was caught before the hang (seed 2, 110 and seed 3, 11), which counts the same. The eleven runs take 8.0 s of simulation, against 8.5 s before, and the bench check 21 s with its build.

Release 1.3 with the new bench
------------------------------

``make signoff-150 SIGNOFF_FLAGS=--release`` ran on the working tree with these changes, reusing release 1.3's layout in build/ (its inputs are unchanged), and took 974 s. It gave SIGNOFF PASS for ``virden_ctm_150`` with 31 checks, the bench 15 of 15 and the gate-level runs 22 of 22 with the new payload check, the record check 18 of 18 with runs/signoff.csv unchanged, and the final DEF 71ac7329... as in r13. No own script printed a FAIL line, and the hand-off views read back::

    PASS  gatesim      22 of 22 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 832 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS virden_ctm_150: 31 passed; not applicable: rebuilt, levels, faults

CI dry run
----------

A dry run of 814997f, with all of the above, on a clean clone with an empty HOME passed in 1,492 s (393 s of it for release 1.3's steps) and left 13 GB in build/. It built the final DEFs of all four releases byte for byte (2c61a17a..., 33f81c71..., 21c4033e..., 71ac7329...).

Not checked
-----------

- Survivor 0 of seed 3 has no proof, only the argument and the port comparison.
- The proofs cover the units concerned, from reset, with an own latch model of the clock gate cell. Their step to the ports rests on our reading of the RTL.
- Releases 1.0 to 1.2 were not signed off again in this run. Their inputs did not change apart from the flow's timing stage, which no sign-off reads, and CI rebuilt their DEFs byte for byte.
