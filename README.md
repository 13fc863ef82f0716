# VIRDEN-CTM

VIRDEN-CTM is the multi-echo corrosion thickness mapper of a phased-array inspection ASIC. It takes beamformed A-scans on its west edge, finds the interface echo and three backwall echoes of each beam, measures their spacing by cross-correlation in an array of 64 lanes, and keeps the smallest thickness per cell of a rolling grid of 128 encoder rows by 64 beams, whose completed rows stream out on the east edge. It is one flat block, `virden_ctm`, on IHP SG13G2 with 12 SRAM macros. Eight releases are signed off. Release 1.0 is the block as specified at 130 MHz, 1.1 an ECO that rounds the thickness, 1.2 a new implementation for lower power, 1.3 its 150 MHz grade, 1.4 a metal-only ECO on 1.3, 1.5 a deep-band derivative with 256 grid rows, 1.6 the same function in a die 9.8 % smaller, and 1.7 release 1.6 at 150 MHz.

![Release 1.7 routed](runs/pictures/r25_routed_wires_small.png)

*Release 1.7's routed block with its signal and clock wires, without the power grid (run r25).*

## Releases

| Release | Tag and commit | What it is | Make target | State |
|---|---|---|---|---|
| 1.0 | v1.0, b612f1d | the block as specified, 130 MHz, thickness truncated | `make signoff` | signed off |
| 1.1 | v1.1, 127fd06 | ECO on 1.0's routed database, thickness rounded | `make signoff-eco1` | signed off |
| 1.2 | v1.2, 78c41b2 | 1.1's function with clock gates in the RTL, 1.0's die and pins | `make signoff-lp` | signed off |
| 1.3 | v1.3, 0e56e56 | 150 MHz grade of 1.2, same die and pins | `make signoff-150` | signed off |
| 1.4 | v1.4, acc9801 | metal-only ECO on 1.3, a thickness of 0 is no reading | `make signoff-eco2` | signed off |
| 1.5 | v1.5, 98d4d2f | deep-band part, 256 rows in 1024x64 grid memories, own die | `make signoff-band256` | signed off |
| 1.6 | v1.6, 1d98b21 | 1.4's function in a 3.749 mm² die, paired lanes | `make signoff-area` | signed off |
| 1.7 | v1.7, ed39e01 | 150 MHz grade of 1.6 in 1.6's die and pins | `make signoff-area150` | signed off |

## Targets and results

Each column is the recorded sign-off run named in its header, whose commit runs/runs.rst gives. A fresh clone of ed39e01 (tag v1.7) ran all eight sign-offs again with SIGNOFF PASS and every final DEF byte for byte (run r26). This README describes commit ed39e01, and the commits after it add documents, run records and the corner budgets trial (`budgets/`) and change no file that a build or check of releases 1.0 to 1.7 reads, the Makefile's include of the trial aside.

| Target | Requirement | 1.0 r06 | 1.1 r08 | 1.2 r11 | 1.3 r14 | 1.4 r16 | 1.5 r19 | 1.6 r22 | 1.7 r25 |
|---|---|---|---|---|---|---|---|---|---|
| clk period (ns) | 7.692, or 6.666 for 1.3, 1.4, 1.7 | 7.692 | 7.692 | 7.692 | 6.666 | 6.666 | 7.692 | 7.692 | 6.666 |
| Setup, func, slow (ns) | >= 0 | +0.869 | +0.867 | +0.401 | +0.057 | +0.057 | +0.373 | +0.526 | +0.083 |
| Setup, shift, slow (ns) | >= 0 | +1.732 | +1.732 | +1.642 | +0.405 | +0.405 | +1.421 | +1.214 | +2.106 |
| Hold, fast (ns) | >= 0 | +0.088 | +0.088 | +0.091 | +0.098 | +0.099 | +0.073 | +0.085 | +0.099 |
| Hold, slow (ns) | >= 0 | +0.261 | +0.261 | +0.257 | +0.252 | +0.254 | +0.289 | +0.290 | +0.336 |
| Beam throughput (cycles) | 768 | 768 | 768 | 768 | 768 | 768 | 768 | 768 | 768 |
| Gate event latency (cycles) | <= 6 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| Cells placed and routed | about 105,000 | 111,861 | 112,005 | 101,241 | 104,627 | 104,627 | 101,723 | 98,339 | 102,448 |
| SRAM macros | 12 | 12 | 12 | 12 | 12 | 12 | 12 | 12 | 12 |
| Die area, 2:1 (mm²) | <= 5.13 for 1.5, <= 3.75 for 1.6, 1.6's die for 1.7 | 4.155 | 4.155 | 4.155 | 4.155 | 4.155 | 4.717 | 3.749 | 3.749 |
| Floorplan utilization (%) | 62, <= 62.5 for 1.7 | 62.0 | 62.0 | 62.0 | 61.8 | 61.8 | 62.1 | 61.6 | 62.37 |
| Transition violations | 0 (0.8 ns data, 0.4 ns clock) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Clock pin transition, slow (ns) | <= 0.4 | 0.264 | 0.264 | 0.337 | 0.353 | 0.353 | 0.323 | 0.333 | 0.329 |
| Static IR drop, worse rail (%) | <= 2 | 0.141 | 0.141 | 0.128 | 0.129 | 0.129 | 0.107 | 0.115 | 0.143 |
| Clock trunk pieces off the rule | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| DRC, LVS, antenna faults | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Mutants caught, all of 30 | sign-off's bar | 26 | 26 | 27 | 27 | 27 | 27 | 28 | 28 |
| Mutants caught, control of 20 | sign-off's bar | 19 | 19 | 20 | 19 | 19 | 19 | 18 | 18 |
| Line coverage (%) | sign-off's bar | 98.9 | 98.9 | 99.3 | 99.5 | 99.5 | 99.5 | 99.5 | 99.5 |
| Workload power (mW) | reported for 1.0, 1.1, <= 100 for 1.2, 1.5, 1.6, <= 118.4 for 1.3, 1.4, <= 88.0 for 1.7 | 118.4 | 118.4 | 89.4 | 104.0 | 104.0 | 90.8 | 69.0 | 80.8 |

Releases 1.1 and 1.4 keep the floorplans of releases 1.0 and 1.3. Every target is met. The same table with each figure's notes, the requirements per release, the ECO bounds and the releases' sources is in the release record (VIRDEN-CTM releases, Targets and results).

## Open items

1. Release 1.7's four west input registers lie 0.010 ns outside the plan's 0.1 ns port window at slow, listed in signoff/pending (VIRDEN-CTM releases, Open items).
2. Releases 1.3 and 1.4 have link registers 0.011 ns outside the same window, also listed in signoff/pending (VIRDEN-CTM releases, Open items).
3. The flow's global route and ECO stages take the port budgets from a register picked before their parasitics, and derate the fast corner as the slow one, which padded release 1.7's input paths (VIRDEN-CTM plan, Next release, and run r27).
4. Release 1.7 has thin margins, with setup +0.083 ns, hold +0.099 ns and a data transition of 0.751 ns against 0.8 ns (VIRDEN-CTM releases, Open items).
5. Power comes from zero-delay activity, so glitch power is left out, and delay-annotated power was not run (VIRDEN-CTM releases, Open items).
6. The kit's extra DRC and density rules and the kit's LVS of the hand-off netlists were not run (VIRDEN-CTM releases, Open items).
7. Mutant survivor 97 of releases 1.6 and 1.7 is a miss of the locked testbench, refuted only by the lane pair proof (VIRDEN-CTM verification, Release 1.6).
8. The lane pair proof is stated for one pair, and the clamp proof stops at the front end's outputs (VIRDEN-CTM verification, Release 1.7).

## Building and testing

The project needs the `signoff` command, which is its only sign-off judge, and the synthesis, layout, simulation and equivalence tools that tools/README.rst names with their versions and steps. It also uses Verilator, Yosys with sby and Z3 for the proofs, OpenROAD for pictures and the hand-off parasitics, KLayout for the GDS, Python 3, Tcl and GNU make. All output goes to `build/`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command, every release's function checks, mutants and proofs and its layout through detailed routing with its checks | 2,785 s (r26) |
| `make signoff` | release 1.0's layout to GDS, its whole sign-off and the own checks | 1,275 s (r26) |
| `make signoff-eco1`, `-lp`, `-150`, `-eco2`, `-band256`, `-area`, `-area150` | the same for releases 1.1 to 1.7, with their hand-off views | 1,390 to 1,798 s each (r26) |
| `make handoff`, `make handoff-area150` and the like | GDS, LEF, Liberty, netlists, SPEF and SDC of a release, read back | |
| `make function` | lock, design and testbench checks | |
| `make budgets-trial` | the corner budgets trial on release 1.7's sources | |

The eight sign-offs took 12,206 s one after the other (run r26). Every other target is listed in the release record (VIRDEN-CTM releases, Commands), and the hand-off views are described in the integration notes (VIRDEN-CTM integration notes, Hand-off views).

## Repository

| Path | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | release 1.0's RTL, testbench, reference model and cases, own checks' bad inputs, proofs and the cycle comparison |
| `constraints/`, `flow/` | release 1.0's SDC by mode and layout scripts, one per stage |
| `eco/`, `lp/`, `s150/`, `band256/`, `area/`, `area150/` | releases 1.1 and 1.4, 1.2, 1.3, 1.5, 1.6 and 1.7, each as patches, constraints, scripts and a make include |
| `budgets/` | the corner budgets trial |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `tools/` | all that names the team's tools |
| `doc/` | plan, interface, integration notes, releases, design review and verification |
| `runs/` | run table, run records, clock trunk records and pictures |
