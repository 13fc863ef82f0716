Runs
====

One line per run that decided something. Slack is at the slow corner with the derates, ideal clocks and placement parasitics until the clock tree exists, and from sign-off's extraction once the design is routed. Hold is at the fast corner from r03 on. Area is the standard-cell area after the stage, macros excluded. Utilization is on the core (standard cells and macros over 4.55 mm2, and over 3.97 mm2 from r03 on, where the frozen outline gives 62.0 % on the floorplan). Release 1.5's rows from r18 to r20 are over its own core of 4.53 mm2, where its frozen outline gives 62.1 % on the floorplan, and release 1.6's from r21 on over its core of 3.57 mm2, where its frozen outline gives 61.6 %. Release 1.7 keeps that core, where its netlist gives 62.4 %, and its slacks are at 6.666 ns. The r28 rows are the repaired releases' sign-offs, one row each, with the release in the stage column, each over its own core, the r29 rows the sign-offs of releases 1.3.1, 1.4.1 and 1.7.1 with their port registers in the window, the r30 rows the release run of all eight from one fresh clone, and the r31 rows each release's sign-off target run alone in a fresh clone.

===== ========== ===== ========= ========= ========= ============== ======== ===== =========== ======
Run   Commit     Lanes Stage     WNS (ns)  TNS (ns)  Hold (ns)      Overflow DRC   Cell area   Util.
===== ========== ===== ========= ========= ========= ============== ======== ===== =========== ======
r01   01948e0    48    placement +1.201    0         met (ideal)    0        n/a   1.36 mm2    49.0 %
r02   c31a01e    64    placement +1.154    0         +1.031 (ideal) 0        n/a   1.68 mm2    55.9 %
r03   85268d1    64    sign-off  +0.973    0         +0.023         0        0     1.70 mm2    64.7 %
r04   2a683af    64    sign-off  +0.850    0         +0.044         0        0     1.71 mm2    64.9 %
r05   92990a8    64    sign-off  +0.850    0         +0.044         0        0     1.71 mm2    64.9 %
r06   ffa53b2    64    sign-off  +0.869    0         +0.088         0        0     1.72 mm2    65.0 %
r07   b612f1d    64    release   +0.869    0         +0.088         0        0     1.72 mm2    65.0 %
r08   127fd06    64    ECO 1.1   +0.867    0         +0.088         0        0     1.72 mm2    65.0 %
r09   d5a16a9    64    power     +0.867    0         +0.088         0        0     1.72 mm2    65.0 %
r10   59fe90a    64    sign-off  +0.401    0         +0.091         0        0     1.64 mm2    63.0 %
r11   78c41b2    64    release   +0.401    0         +0.091         0        0     1.64 mm2    63.0 %
r12   240755e    64    routed    +0.019    0         +0.109         0        0     1.64 mm2    63.2 %
r13   0e56e56    64    sign-off  +0.057    0         +0.098         0        0     1.67 mm2    63.8 %
r14   0e56e56    64    release   +0.057    0         +0.098         0        0     1.67 mm2    63.8 %
r15   b1bc2ee    64    sign-off  +0.057    0         +0.098         0        0     1.67 mm2    63.8 %
r16   acc9801    64    ECO 1.4   +0.057    0         +0.099         0        0     1.67 mm2    63.8 %
r17   acc9801    64    release   +0.057    0         +0.099         0        0     1.67 mm2    63.8 %
r18   2b17ce5    64    sign-off  +0.373    0         +0.073         0        0     1.65 mm2    65.6 %
r19   c81ae06    64    sign-off  +0.373    0         +0.073         0        0     1.65 mm2    65.6 %
r20   98d4d2f    64    release   +0.373    0         +0.073         0        0     1.65 mm2    65.6 %
r21   ad213fe    64    placement +0.638    0         met (ideal)    0        n/a   1.39 mm2    63.3 %
r22   ad213fe    64    sign-off  +0.526    0         +0.085         0        0     1.46 mm2    65.2 %
r23   5cd413d    64    release   +0.526    0         +0.085         0        0     1.46 mm2    65.2 %
r24   2301916    64    placement -0.400    n/a       +0.103         0        n/a   1.43 mm2    64.4 %
r25   ed39e01    64    sign-off  +0.083    0         +0.099         0        0     1.50 mm2    66.5 %
r26   ed39e01    64    release   +0.083    0         +0.099         0        0     1.50 mm2    66.5 %
r27   dee1aa6    64    trial     +0.127    0         +0.093         0        n/a   1.49 mm2    66.1 %
r28   94c2e37    64    1.0.1     +0.727    0         +0.089         0        0     1.72 mm2    65.0 %
r28   0234b53    64    1.1.1     +0.724    0         +0.089         0        0     1.72 mm2    65.1 %
r28   e40d992    64    1.2.1     +0.369    0         +0.076         0        0     1.66 mm2    63.6 %
r28   1bf423b    64    1.3.1     +0.020    0         +0.076         0        0     1.67 mm2    63.9 %
r28   4a0a7ac    64    1.4.1     +0.020    0         +0.076         0        0     1.67 mm2    63.9 %
r28   c406bd3    64    1.5.1     +0.279    0         +0.102         0        0     1.66 mm2    66.0 %
r28   e40d992    64    1.6.1     +0.616    0         +0.078         0        0     1.46 mm2    65.2 %
r28   e40d992    64    1.7.1     +0.159    0         +0.076         0        0     1.50 mm2    66.5 %
r29   1ee4830    64    1.3.1     +0.109    0         +0.066         0        0     1.68 mm2    64.1 %
r29   0ba8ce8    64    1.4.1     +0.109    0         +0.066         0        0     1.68 mm2    64.1 %
r29   1ee4830    64    1.7.1     +0.155    0         +0.078         0        0     1.50 mm2    66.5 %
r30   d6a1b39    64    1.0.1     +0.727    0         +0.089         0        0     1.72 mm2    65.0 %
r30   d6a1b39    64    1.1.1     +0.724    0         +0.089         0        0     1.72 mm2    65.1 %
r30   d6a1b39    64    1.2.1     +0.369    0         +0.076         0        0     1.66 mm2    63.6 %
r30   d6a1b39    64    1.3.1     +0.109    0         +0.066         0        0     1.68 mm2    64.1 %
r30   d6a1b39    64    1.4.1     +0.109    0         +0.066         0        0     1.68 mm2    64.1 %
r30   d6a1b39    64    1.5.1     +0.279    0         +0.102         0        0     1.66 mm2    66.0 %
r30   d6a1b39    64    1.6.1     +0.616    0         +0.078         0        0     1.46 mm2    65.2 %
r30   d6a1b39    64    1.7.1     +0.155    0         +0.078         0        0     1.50 mm2    66.5 %
r31   0dfe5ab    64    1.0.1     +0.727    0         +0.089         0        0     1.72 mm2    65.0 %
r31   0dfe5ab    64    1.1.1     +0.724    0         +0.089         0        0     1.72 mm2    65.1 %
r31   0dfe5ab    64    1.2.1     +0.369    0         +0.076         0        0     1.66 mm2    63.6 %
r31   0dfe5ab    64    1.3.1     +0.109    0         +0.066         0        0     1.68 mm2    64.1 %
r31   0dfe5ab    64    1.4.1     +0.109    0         +0.066         0        0     1.68 mm2    64.1 %
r31   0dfe5ab    64    1.5.1     +0.279    0         +0.102         0        0     1.66 mm2    66.0 %
r31   0dfe5ab    64    1.6.1     +0.616    0         +0.078         0        0     1.46 mm2    65.2 %
r31   0dfe5ab    64    1.7.1     +0.155    0         +0.078         0        0     1.50 mm2    66.5 %
===== ========== ===== ========= ========= ========= ============== ======== ===== =========== ======

Records:

- r01_trial_synthesis.rst: first synthesis of the full RTL, cells by unit, the lane count.
- r02_placement_64_lanes.rst: placement at 64 lanes, density and congestion (review finding R8).
- r03_back_end_first_route.rst: outline at RTL freeze, scan stitching, clock tree, first route and first sign-off run.
- r04_sign_off_fixes.rst: tie nets, clock leaves, scan ports, trunk layers, and the second sign-off run.
- r05_signoff_pass.rst: the whole sign-off after the testbench work (SIGNOFF PASS) and the own scripts.
- r06_closure.rst: trunk reroute, ECO stage, hand-off views and the closing sign-off from a fresh clone (SIGNOFF PASS, every own script passing).
- r07_release.rst: release 1.0 from a fresh clone with the release bars (SIGNOFF PASS), and the hand-off views.
- r08_eco1.rst: ECO 1.1 on release 1.0's routed database, its sign-off (SIGNOFF PASS) and release 1.1 from a fresh clone with the release bars, with both releases' hand-off views.
- r09_power_analysis.rst: release 1.1's power by unit, category and clock gate, at the workload and idle, and the levers for release 1.2.
- r10_lp_implementation.rst: release 1.2's RTL gating, clock tree and power recovery, each judged by sign-off's power check on the routed layout.
- r11_release_1v2.rst: release 1.2's recorded sign-off (SIGNOFF PASS, 89.36 mW) and the release run of all three releases from one fresh clone.
- r12_baseline_150.rst: release 1.2's RTL and flow at 150 MHz, the worst path of each class placed and routed. From r12 on, slack is at 150 MHz.
- r13_implementation_150.rst: release 1.3's RTL, synthesis, clock tree and ECO changes, each for a class of r12, the fourteen layouts and the recorded sign-off (SIGNOFF PASS, 104.03 mW).
- r14_release_1v3.rst: the release run of all four releases from one fresh clone (SIGNOFF PASS each), and release 1.3's timing by mode and corner, SRAM slack by type, clocks, cells, power and pictures.
- r15_ci_disk_and_survivors.rst: CI stopped by a full disk, the flow's final timing with the parasitics first in every release, the answers to release 1.3's five mutant survivors (one new payload check, three proofs, one simulation argument), and release 1.3's sign-off with the new bench (SIGNOFF PASS).
- r16_eco2_metal_only.rst: release 1.4, the metal-only ECO on release 1.3: the change's logic in release 1.3's netlist, seven tries of the ECO stage, the spares, nets, changed paths and masks, and the recorded sign-off (SIGNOFF PASS).
- r17_release_1v4.rst: the release run of all five releases from one fresh clone (SIGNOFF PASS each), and the CI dry runs with release 1.4's steps in two streams.
- r18_band256_trial_and_outline.rst: release 1.5's trial synthesis, trial outline and its power against release 1.2 by unit and category, the outline fixed at the RTL freeze, the floorplan judged at placement (density, congestion, worst path of each class) and the first layout's sign-off groups.
- r19_band256_signoff.rst: release 1.5's recorded sign-off (SIGNOFF PASS, 90.80 mW), its timing by mode and corner, transition, clock pins, IR drop, power by unit against release 1.2, cells and spares.
- r20_release_1v5.rst: the release run of all six releases from one fresh clone (SIGNOFF PASS each), and the CI dry runs with release 1.5's steps, first in fixed streams and then with shared claims.
- r21_area_trial_and_outline.rst: release 1.6's trial: release 1.4's RTL at 130 MHz as the baseline, every lever synthesized and placed with its tree, split by unit and cell class and timed by path class, the baseline's power against release 1.2, and the outline fixed at the RTL freeze with the density and congestion maps.
- r22_area_signoff.rst: release 1.6's recorded sign-off (SIGNOFF PASS, 69.00 mW), the trunk fixed in the ECO stage after the first run, its timing by mode and corner, transition, clocks, IR drop, cells, mutant survivors and power by unit against the baseline.
- r23_release_1v6.rst: the release run of all seven releases from one fresh clone, releases 1.0 to 1.5 on cf25c4a and release 1.6 with the release bars on 5cd413d (SIGNOFF PASS each, every final DEF byte for byte), and the CI dry run with release 1.6's steps (1,685 s).
- r24_area150_trial.rst: release 1.7's trial: release 1.6's RTL at 150 MHz with release 1.3's settings, each lever on a cumulative variant at placement with its floorplan check, the lane margins' area, the base variant's power, and the routed trials that fixed the flow.
- r25_area150_signoff.rst: release 1.7's recorded sign-off (SIGNOFF PASS, 80.85 mW), its path classes placed and routed, the reset trees, port register clocks, clocks, cells and power.
- r26_release_1v7.rst: the release run of all eight releases from one fresh clone of ed39e01, release 1.7 with the release bars (SIGNOFF PASS each, every final DEF byte for byte), and the CI dry run with release 1.7's steps (2,785 s).
- r27_corner_budgets.rst: the cause of the hold padding on release 1.7's port paths (port budgets picked before the parasitics at the global route and ECO stages, and the slow corner's derate on the fast corner), the same reading on every release, and the trial layout with each corner's budgets (sign-off's slack, electrical, clock and power checks passed, setup +0.127 ns, 80.53 mW).
- r28_repair.rst: the FLUSH and AXI repair in every release, the port tests before and after it, what each rebuilt layout met and its change, the recorded sign-offs of releases 1.0.1 to 1.7.1 (SIGNOFF PASS each) and the port register window on releases 1.3.1, 1.4.1 and 1.7.1.
- r29_port_window.rst: the causes of the port register window misses of releases 1.3.1, 1.4.1 and 1.7.1 (late arrivals against the budgets' midway mean, one delay a leaf read before the clock splits had wires), the flow changes, the layouts that decided them, and the recorded sign-offs (SIGNOFF PASS each, every port register within 0.1 ns at both corners).
- r30_release_run.rst: the release run of releases 1.0.1 to 1.7.1 from one fresh clone of d6a1b39, release 1.7.1 with the release bars (SIGNOFF PASS each, every final DEF byte for byte), and the CI dry run of that commit (2,218 s).
- r31_alone_runs.rst: release 1.2's and 1.3's sign-off targets failing alone from a clean checkout at [frozen], which reads release 1.0's final DEF, the make mend, and each of the eight sign-off targets alone in its own fresh clone of 0dfe5ab, release 1.7.1 with the release bars (SIGNOFF PASS each, every final DEF byte for byte).
