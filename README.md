# VIRDEN-CTM

VIRDEN-CTM is the multi-echo corrosion thickness mapper of a phased-array inspection ASIC. It takes beamformed A-scans on its west edge, finds the interface echo of each beam, captures three backwall echoes, measures their spacing by cross-correlation over 192 lags in an array of 64 lanes, and keeps the smallest thickness per cell of a rolling grid of 128 encoder rows by 64 beams. Completed rows stream out on the east edge. It is one flat block, `virden_ctm`, on IHP SG13G2 at 130 MHz, with 12 SRAM macros.

![Routed layout](runs/pictures/r06_routed_wires_small.png)

The picture shows the routed block of run r06 with its signal and clock wires, without the power grid. The echo memories are in the west corners, the grid banks along the east part of the north and south edges, the row FIFO at the east edge, and the lane array fills the middle band.

## Releases

| Release | Commit | What it is | Built and signed off by |
|---|---|---|---|
| 1.0 | b612f1d (tag v1.0) | the block as specified, thickness truncated, ID version 1 | `make signoff` |
| 1.1 | 127fd06 (tag v1.1) | ECO 1.1 on release 1.0's routed database: thickness rounded to nearest, ID version 2 (0x5643_0240), nothing else changed | `make signoff-eco1` |

Both releases are **signed off** at the derated slow corner and at the fast corner in both modes. A fresh clone of 127fd06 ran `make signoff`, `make handoff`, then `make signoff-eco1 SIGNOFF_FLAGS=--release` and `make handoff-fails` (run r08). The sign-off command ended **SIGNOFF PASS** for `virden_ctm` (30 checks, the record check among them) and at the release bars for `virden_ctm_eco1` (31 checks), every one of the project's own scripts passed on each release's layout, and every hand-off view of both releases was read back. Release 1.0's rows of runs/signoff.csv are unchanged, and its final DEF is r06's byte for byte.

Release 1.1 keeps release 1.0's RTL and scripts. Its changes are patches in `eco/eco1/` that make applies to a copy in `build/eco1/src/`, and its layout comes from a script on release 1.0's final database (doc/integration.rst, Release 1.1).

## Targets and results

Release 1.0's figures come from the closing run r06 (commit ffa53b2), whose layout r07 and r08 rebuilt byte for byte. Release 1.1's come from its recorded run in r08.

| Target | Requirement | Release 1.0 (r06) | Release 1.1 (r08) | State |
|---|---|---|---|---|
| clk, slow corner with the 7 % end-of-life derate | 7.692 ns | setup WNS +0.869 ns, TNS 0 (func); +2.866 ns (shift, r08, where r06 read +1.732 ns) | +0.867 ns, TNS 0 (func); +2.878 ns (shift) | met |
| Hold, slow and fast corner | >= 0 | +0.261 ns slow, +0.088 ns fast | +0.261 ns slow, +0.088 ns fast | met |
| Beam throughput | 2 x P x (64 + LANES) = 768 cycles at 64 lanes | 768 cycles, no beam dropped | 768 cycles | met |
| Gate event latency | <= 6 cycles | 5 cycles | 5 cycles | met |
| Size | about 105,000 instances, 12 SRAMs | 98,230 cells synthesized, 111,861 placed and routed | 98,392 synthesized, 112,005 placed and routed | met |
| Outline | rectangle 2:1, long axis west-east | 2882.56 x 1441.28 um, 4.155 mm2 | the same, kept by the ECO | met, frozen |
| Utilization on the floorplan | 62 % | 62.0 % (65.0 % routed) | 65.0 % routed | met |
| Max transition | 0.8 ns data, 0.4 ns clock | no violation; clock pins 0.264 ns worst at slow | no violation; clock pins 0.264 ns | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, TopMetal1 and TopMetal2 power only | the same | met |
| Static IR drop | 2 % per rail | 0.130 % VDD, 0.141 % VSS | 0.130 % VDD, 0.141 % VSS | met |
| Clock trunks | Metal4 and Metal5 at 0.40 um width, 0.42 um spacing | 437 trunk nets, 0 pieces off the rule (runs/clock_trunks.txt) | 437 nets, 0 off the rule (runs/clock_trunks_eco1.txt) | met |
| DRC, LVS, antennas | clean | 0, pass, 0 | 0, pass, 0 | met |
| Testbench, coverage, mutants | sign-off's bars | 10 runs pass, 98.9 % lines and 96.1 % branches, 26 of 30 and 19 of 20 mutants caught | the same counts on the patched RTL and bench | met |
| ECO changes | bounds of the ECO's own configuration | | 205 cells added (at most 220), 61 removed (at most 61), 0 moved (at most 0), 487 nets rerouted (at most 520), [frozen] ports, pins, pin order, outline, clock tree and placement unchanged | met |
| Power at the sustained workload | reported | 118.4 mW at the typical corner (estimate, zero-delay activity) | 118.4 mW | reported |

Flat timing across a hierarchy has nothing to judge here, because the block is one flat level. The kit's extra DRC rules and its density rules are not run, as the sign-off configurations state for a die of this size.

## RTL freeze

The RTL is frozen with 64 lanes (last RTL change in commit 3606a2e). The scan-mapped standard-cell area on the floorplan is 1,594,646 um2 and the macro area 868,149 um2, so 62 % utilization needs a core of 3.972 mm2, which the 2:1 outline of 2882.56 x 1441.28 um (core 2842.08 x 1398.60 um) gives. A change to the RTL from here on needs a reason from a report, a review or a failing test, written in its commit. Release 1.1 changes it only through the patches in `eco/eco1/`, applied to a copy.

## Open items

`signoff/pending` is empty. What remains is listed here and in the documents:

- Five mutants survive in the default draw, four over all modules and one in control logic, in both releases. doc/verification.rst (Mutants) argues for each why no port can show it under the interface specification. Draws with seeds 2 and 3, run on release 1.1 to look for mutants in the changed logic, catch only 24 and 23 of 30 over all modules. Their survivors lie in logic that both releases share, and they are not argued (doc/verification.rst, Release 1.1).
- The flow's own timing and ECO stages extract with the layout tool's extractor, which reads about 70 ps of setup slower than sign-off at the slow corner. The hand-off SPEF is sign-off's extraction and gives sign-off's slack (doc/integration.rst, Hand-off views).
- The LVS netlists of the hand-off are not run through the kit's LVS here. Sign-off's LVS checks the GDS against the layout database.
- The table of cases in tests/cases/README.rst predates the last cases of release 1.0 and lacks release 1.1's rounding case.

## Hand-off

`make handoff` builds the views that chip integration needs into `build/handoff/` from release 1.0's layout, and `make handoff-eco1` builds them into `build/eco1/handoff/` from release 1.1's, and each reads every view back: the final GDS, a LEF abstract, Liberty of the functional and the shift mode at the slow (derated), typical and fast corners, the routed netlist without fill and one with supply connections, SPEF from sign-off's extraction at each corner, and each mode's SDC. doc/integration.rst gives the pins, supply straps, clocks, budgets, scan chains, power and corners that go with them. No view is committed.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off command, the only judge of sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/` (versions and steps in `tools/README.rst` and `tools/layout.rst`), Verilator, OpenROAD (pictures), KLayout (GDS), Python 3 and GNU make. All output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, mutants, then the flow at full size through detailed routing with its checks, the early sign-off run on the placed design and equivalence of the routed netlist; then ECO 1.1's function checks, coverage and mutants on the patched copy, its ECO stages on the layout just built, their route check and equivalence with the patched RTL |
| `make signoff` | release 1.0: rebuilds to GDS through the ECO stage, runs the whole sign-off in both modes, then the project's own scripts (`SIGNOFF_FLAGS=--record` or `--release` pass on) |
| `make signoff-eco1` | release 1.1: builds release 1.0's layout, applies the ECO patches to a copy and synthesizes it, runs the ECO stages on release 1.0's final database, then its whole sign-off, the own scripts on its layout and `make handoff-eco1` |
| `make function` | `signoff run --only lock,design,bench` |
| `make` | synthesis to routing, reports, pictures, floorplan and route checks, early sign-off, equivalence |
| `make handoff`, `make handoff-eco1`, `make handoff-fails` | the hand-off views of each release with their read-back, and the read-back failing on damaged views |
| `make eco1-layout`, `make eco1-report`, `make eco1-pictures` | ECO 1.1's layout, its report (`build/eco1/flow/reports/eco1.txt`) and pictures of its changed cells |
| `make check-floorplan-fails`, `make check-route-fails` | plant faults and show the checks failing on each |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |

CI leaves to `make signoff-eco1` what it leaves to `make signoff` for release 1.0: the GDS, the whole sign-off (gate-level simulation, crossings, [frozen], timing at every corner, power, IR drop, DRC and LVS), the own scripts and the hand-off views.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/`, `tests/cases/` | reference model, case generator and generated cases |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage |
| `scripts/`, `tests/own/` | own checks and the bad inputs they were seen to fail on |
| `tools/` | everything that names the team's tools |
| `eco/` | ECO 1.1: patches of the RTL, model and testbench, the changed registers and its make include |
| `signoff/` | sign-off configurations of both releases, locked limits, pending items |
| `doc/` | plan, interface, integration notes, review table, test plan |
| `runs/` | run table, run records, the clock trunk record and pictures |
