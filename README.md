# VIRDEN-CTM

VIRDEN-CTM is the multi-echo corrosion thickness mapper of a phased-array inspection ASIC. It takes beamformed A-scans on its west edge, finds the interface echo and three backwall echoes of each beam, measures their spacing by cross-correlation in an array of 64 lanes, and keeps the smallest thickness per cell of a rolling grid of 128 encoder rows by 64 beams, whose completed rows stream out on the east edge. It is one flat block, `virden_ctm`, on IHP SG13G2 with 12 SRAM macros. Eight releases are signed off, 1.0.1 to 1.7.1. Release 1.0 is the block as specified at 130 MHz, 1.1 an ECO that rounds the thickness, 1.2 a new implementation for lower power, 1.3 its 150 MHz grade, 1.4 a metal-only ECO on 1.3, 1.5 a deep-band derivative with 256 grid rows, 1.6 the same function in a die 9.8 % smaller, and 1.7 release 1.6 at 150 MHz. Each 1.x.1 is release 1.x with two RTL faults mended, a FLUSH that missed a beam started just before it and an AXI read that a stream of writes held back, laid out again and signed off again.

![Release 1.7.1 routed](runs/pictures/r29_routed_wires_small.png)

*Release 1.7.1's routed block with its signal and clock wires, without the power grid (run r29).*

## Releases

| Release | Tag | What it is | Make target | State |
|---|---|---|---|---|
| 1.0.1 | v1.0.1 | the block as specified, 130 MHz, thickness truncated | `make signoff` | signed off |
| 1.1.1 | v1.1.1 | ECO on 1.0.1's routed database, thickness rounded | `make signoff-eco1` | signed off |
| 1.2.1 | v1.2.1 | 1.1's function with clock gates in the RTL, 1.0's die and pins | `make signoff-lp` | signed off |
| 1.3.1 | v1.3.1 | 150 MHz grade of 1.2, same die and pins | `make signoff-150` | signed off |
| 1.4.1 | v1.4.1 | metal-only ECO on 1.3.1, a thickness of 0 is no reading | `make signoff-eco2` | signed off |
| 1.5.1 | v1.5.1 | deep-band part, 256 rows in 1024x64 grid memories, own die | `make signoff-band256` | signed off |
| 1.6.1 | v1.6.1 | 1.4's function in a 3.749 mm² die, paired lanes | `make signoff-area` | signed off |
| 1.7.1 | v1.7.1 | 150 MHz grade of 1.6 in 1.6's die and pins | `make signoff-area150` | signed off |

The tags v1.0.1 to v1.7.1 are on commit 0dfe5ab, at which run r31 signed off all eight, each by its make target alone in a fresh clone. Releases 1.0 to 1.7 as first built (tags v1.0 to v1.7) carry both faults and are withdrawn. The integration notes say what the faults do at the ports (VIRDEN-CTM integration notes, Choosing a release).

## Targets and results

Each column is the sign-off of a release in run r31, by its make target alone in a fresh clone of commit 0dfe5ab with an empty build folder, which kept every final DEF of the recorded sign-offs byte for byte (releases 1.3.1, 1.4.1 and 1.7.1 recorded in run r29, the others in run r28). Releases 1.1.1 and 1.4.1 keep the floorplans of releases 1.0.1 and 1.3.1, and releases 1.2.1 and 1.3.1 keep release 1.0's die, which their smaller netlists fill to 59.2 and 59.6 % on the floorplan. Every other target is met. The release record gives the requirements per release, the ECO bounds and the first builds' figures with their notes (VIRDEN-CTM releases, Targets and results).

| Target | Requirement | 1.0.1 | 1.1.1 | 1.2.1 | 1.3.1 | 1.4.1 | 1.5.1 | 1.6.1 | 1.7.1 |
|---|---|---|---|---|---|---|---|---|---|
| clk period (ns) | 7.692, or 6.666 for 1.3, 1.4, 1.7 | 7.692 | 7.692 | 7.692 | 6.666 | 6.666 | 7.692 | 7.692 | 6.666 |
| Setup, func, slow (ns) | >= 0 | +0.727 | +0.724 | +0.369 | +0.109 | +0.109 | +0.279 | +0.616 | +0.155 |
| Setup, shift, slow (ns) | >= 0 | +1.033 | +1.033 | +1.653 | +0.899 | +0.899 | +1.522 | +1.502 | +1.732 |
| Hold, fast (ns) | >= 0 | +0.089 | +0.089 | +0.076 | +0.066 | +0.066 | +0.102 | +0.078 | +0.078 |
| Hold, slow (ns) | >= 0 | +0.210 | +0.212 | +0.219 | +0.144 | +0.144 | +0.288 | +0.214 | +0.246 |
| Beam throughput (cycles) | 768 | 768 | 768 | 768 | 768 | 768 | 768 | 768 | 768 |
| Gate event latency (cycles) | <= 6 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| Cells placed and routed | about 105,000 | 112,298 | 112,452 | 102,666 | 105,490 | 105,490 | 103,296 | 98,454 | 102,919 |
| SRAM macros | 12 | 12 | 12 | 12 | 12 | 12 | 12 | 12 | 12 |
| Die area, 2:1 (mm²) | <= 5.13 for 1.5, <= 3.75 for 1.6, 1.6's die for 1.7 | 4.155 | 4.155 | 4.155 | 4.155 | 4.155 | 4.717 | 3.749 | 3.749 |
| Floorplan utilization (%) | 62, <= 62.5 for 1.7 | 62.0 | 62.0 | 59.2 | 59.6 | 59.6 | 62.12 | 61.70 | 62.40 |
| Transition violations | 0 (0.8 ns data, 0.4 ns clock) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Worst data transition, slow (ns) | <= 0.8 | 0.747 | 0.747 | 0.772 | 0.716 | 0.716 | 0.658 | 0.720 | 0.685 |
| Clock pin transition, slow (ns) | <= 0.4 | 0.333 | 0.333 | 0.371 | 0.372 | 0.372 | 0.357 | 0.324 | 0.338 |
| Static IR drop, worse rail (%) | <= 2 | 0.118 | 0.118 | 0.124 | 0.220 | 0.220 | 0.178 | 0.115 | 0.115 |
| Clock trunk pieces off the rule | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| DRC, LVS, antenna faults | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Mutants caught, all of 30 | sign-off's bar | 26 | 26 | 27 | 27 | 27 | 27 | 28 | 28 |
| Mutants caught, control of 20 | sign-off's bar | 19 | 19 | 19 | 18 | 18 | 18 | 17 | 17 |
| Line coverage (%) | sign-off's bar | 99.0 | 99.0 | 99.3 | 99.5 | 99.5 | 99.5 | 99.5 | 99.5 |
| Workload power (mW) | reported for 1.0, 1.1, <= 100 for 1.2, 1.5, 1.6, <= 118.4 for 1.3, 1.4, <= 88.0 for 1.7 | 117.8 | 117.9 | 90.6 | 105.2 | 105.2 | 90.9 | 69.2 | 81.4 |

## Open items

1. Sign-off's mutant draw keeps one survivor in the repaired FLUSH count on releases 1.2.1 and later, which the locked testbench cannot reach and the project's FLUSH port test catches outside sign-off (VIRDEN-CTM verification, Port tests).
2. Release 1.3.1 needs an antenna diode on one SRAM pin where sign-off's antenna check and the layout tool's disagree (VIRDEN-CTM releases, Open items).
3. The plan holds the port registers to 0.1 ns of the mean clock arrival in releases 1.3 and 1.7 alone. Release 1.2.1's clk port registers lie +0.052 to +0.194 ns from it at slow, and release 1.6.1's up to +0.130 ns at fast (VIRDEN-CTM integration notes).
4. The flow's global route and ECO stages take the port budgets from a register picked before their parasitics, and derate the fast corner as the slow one (VIRDEN-CTM plan, Next release, and run r27).
5. Power comes from zero-delay activity, and the kit's extra DRC, density and hand-off LVS rules were not run (VIRDEN-CTM releases, Open items).
6. Mutant survivor 97 of releases 1.6.1 and 1.7.1 is a miss of the locked testbench, refuted only by the lane pair proof (VIRDEN-CTM verification, Release 1.6).

## Building and testing

The project needs the `signoff` command, which is its only sign-off judge, and the synthesis, layout, simulation and equivalence tools that tools/README.rst names with their versions and steps. It also uses Verilator, Yosys with sby and Z3 for the proofs, OpenROAD for pictures and the hand-off parasitics, KLayout for the GDS, Python 3, Tcl and GNU make. All output goes to `build/`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command, every release's function checks, mutants and proofs, its layout through detailed routing with its checks, the port tests on every release's copy and the port window check on run r28's latencies | 1,967 s (r31) |
| `make signoff` | release 1.0.1's layout to GDS, its whole sign-off, the own checks and its hand-off views | 978 s (r31) |
| `make signoff-eco1`, `-lp`, `-150`, `-eco2`, `-band256`, `-area`, `-area150` | the same for releases 1.1.1 to 1.7.1, each building every other release's layout that it reads | 1,189 to 1,551 s each (r31) |
| `make handoff`, `make handoff-area150` and the like | GDS, LEF, Liberty, netlists, SPEF and SDC of a release, read back | |
| `make function` | lock, design and testbench checks | |
| `make port-tests`, `make port-tests-fails` | the FLUSH race and AXI order tests at the ports, and their failing inputs | |
| `make port-window-fails` | the port window check on run r28's port register latencies, which must fail | |
| `make budgets-trial` | the corner budgets trial on release 1.7's sources | |

The eight sign-offs took 10,563 s in all, one after the other, each alone in its own fresh clone (run r31). Every other target is listed in the release record (VIRDEN-CTM releases, Commands), and the hand-off views are described in the integration notes (VIRDEN-CTM integration notes, Hand-off views).

## Repository

| Path | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | release 1.0's RTL, testbench, reference model and cases, own checks' bad inputs, proofs, the cycle comparison and the port tests |
| `constraints/`, `flow/` | release 1.0's SDC by mode and layout scripts, one per stage |
| `eco/`, `lp/`, `s150/`, `band256/`, `area/`, `area150/` | releases 1.1 and 1.4, 1.2, 1.3, 1.5, 1.6 and 1.7, each as patches, constraints, scripts and a make include |
| `budgets/` | the corner budgets trial |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | all that names the team's tools |
| `doc/` | plan, interface, integration notes, releases, design review and verification |
| `runs/` | run table, run records, clock trunk records and pictures |
