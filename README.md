# VIRDEN-CTM

VIRDEN-CTM is the multi-echo corrosion thickness mapper of a phased-array inspection ASIC. It takes beamformed A-scans on its west edge, finds the interface echo of each beam, captures three backwall echoes, measures their spacing by cross-correlation over 192 lags in an array of 64 lanes, and keeps the smallest thickness per cell of a rolling grid of 128 encoder rows by 64 beams. Completed rows stream out on the east edge. It is one flat block, `virden_ctm`, on IHP SG13G2 at 130 MHz, with 12 SRAM macros.

![Routed layout](runs/pictures/r06_routed_wires_small.png)

The picture shows the routed block of run r06 with its signal and clock wires, without the power grid. The echo memories are in the west corners, the grid banks along the east part of the north and south edges, the row FIFO at the east edge, and the lane array fills the middle band.

## Targets and results

This is **release 1.0**, built from commit b612f1d. A fresh clone of that commit ran `make signoff SIGNOFF_FLAGS=--release` and `make handoff` in about 20 minutes (run r07): the sign-off command ended **SIGNOFF PASS** at the release bars, every one of the project's own scripts passed, and every hand-off view was read back. The block is **signed off** at the derated slow corner and at the fast corner in both modes. The figures below come from the closing run r06 (commit ffa53b2), whose layout r07 rebuilt byte for byte.

| Target | Requirement | Measured (r06) | State |
|---|---|---|---|
| clk, slow corner with the 7 % end-of-life derate | 7.692 ns | setup WNS +0.869 ns, TNS 0 (func); +1.732 ns (shift) | met |
| Hold, slow and fast corner | >= 0 | +0.261 ns slow, +0.088 ns fast | met |
| Beam throughput | 2 x P x (64 + LANES) = 768 cycles at 64 lanes | 768 cycles, no beam dropped | met |
| Gate event latency | <= 6 cycles | 5 cycles | met |
| Size | about 105,000 instances, 12 SRAMs | 98,230 cells synthesized, 111,861 placed and routed, 12 SRAMs | met |
| Outline | rectangle 2:1, long axis west-east | 2882.56 x 1441.28 um, 4.155 mm2 | met, frozen |
| Utilization on the floorplan | 62 % | 62.0 % (65.0 % routed) | met |
| Max transition | 0.8 ns data, 0.4 ns clock | no violation; clock pins 0.264 ns worst at slow | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, TopMetal1 and TopMetal2 power only | met |
| Static IR drop | 2 % per rail | 0.130 % VDD, 0.141 % VSS | met |
| Clock trunks | Metal4 and Metal5 at 0.40 um width, 0.42 um spacing | 437 trunk nets, 0 pieces off the rule, below Metal4 only pin access up to 0.46 um (runs/clock_trunks.txt) | met |
| DRC, LVS, antennas | clean | 0, pass, 0 | met |
| Testbench, coverage, mutants | sign-off's bars | 10 runs pass, 98.9 % lines and 96.1 % branches, 26 of 30 and 19 of 20 mutants caught | met |
| Power at the sustained workload | reported | 118.4 mW at the typical corner (estimate, zero-delay activity) | reported |

Flat timing across a hierarchy has nothing to judge here, because the block is one flat level. The kit's extra DRC rules and its density rules are not run, as the sign-off configuration states for a die of this size.

## RTL freeze

The RTL is frozen with 64 lanes (last RTL change in commit 3606a2e). The scan-mapped standard-cell area on the floorplan is 1,594,646 um2 and the macro area 868,149 um2, so 62 % utilization needs a core of 3.972 mm2, which the 2:1 outline of 2882.56 x 1441.28 um (core 2842.08 x 1398.60 um) gives. A change to the RTL from here on needs a reason from a report, a review or a failing test, written in its commit.

## Open items

`signoff/pending` is empty. What remains is listed here and in the documents:

- Five mutants survive, four in the draw over all modules and one in control logic. doc/verification.rst (Mutants) argues for each why no port can show it under the interface specification.
- The hand-off SPEF comes from the layout tool's extractor and reads 70 ps of setup and 31 ps of hold slower than sign-off's extraction at the slow corner (doc/integration.rst, Hand-off views).
- The LVS netlist of the hand-off is not run through the kit's LVS here. Sign-off's LVS checks the GDS against the layout database.

## Hand-off

`make handoff` builds the views that chip integration needs into `build/handoff/`, from the signed-off layout, and reads each one back: the final GDS, a LEF abstract, Liberty at the slow (derated), typical and fast corners, the routed netlist without fill and one with supply connections, SPEF at each corner and each mode's SDC. doc/integration.rst gives the pins, supply straps, clocks, budgets, scan chains, power and corners that go with them. No view is committed.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off command, the only judge of sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/` (versions and steps in `tools/README.rst` and `tools/layout.rst`), Verilator, OpenROAD (pictures), KLayout (GDS), Python 3 and GNU make. All output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, mutants, then the flow at full size through detailed routing with its checks, the early sign-off run on the placed design and equivalence of the routed netlist |
| `make signoff` | rebuilds to GDS through the ECO stage, runs the whole sign-off in both modes, then the project's own scripts (`SIGNOFF_FLAGS=--record` or `--release` pass on) |
| `make function` | `signoff run --only lock,design,bench` |
| `make` | synthesis to routing, reports, pictures, floorplan and route checks, early sign-off, equivalence |
| `make handoff`, `make handoff-fails` | the hand-off views in `build/handoff/` with their read-back, and the read-back failing on damaged views |
| `make check-floorplan-fails`, `make check-route-fails` | plant faults and show the checks failing on each |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, integration notes, review table, test plan |
| `runs/` | run table, run records, the clock trunk record and pictures |
