# VIRDEN-CTM

VIRDEN-CTM is the multi-echo corrosion thickness mapper of a phased-array inspection ASIC. It takes beamformed A-scans on its west edge, finds the interface echo of each beam, captures three backwall echoes, measures their spacing by cross-correlation over 192 lags in an array of 64 lanes, and keeps the smallest thickness per cell of a rolling grid of 128 encoder rows by 64 beams. Completed rows stream out on the east edge. It is one flat block, `virden_ctm`, on IHP SG13G2 at 130 MHz, with 12 SRAM macros. Release 1.3 is its 150 MHz grade in the same footprint, release 1.4 is a metal-only ECO on release 1.3, release 1.5 is a deep-band derivative with a grid of 256 rows in a larger outline of its own, and release 1.6 is release 1.4's function in a die 9.8 % smaller, with the area taken out of the cells.

![Routed layout](runs/pictures/r25_routed_wires_small.png)

The picture shows the routed block of release 1.7 (run r25), which has release 1.6's arrangement, with its signal and clock wires, without the power grid. The echo memories are in the west corners, the four 512x64 grid banks along the east part of the north and south edges, the row FIFO at the east edge, and the lane array fills the west half and the middle band. Release 1.6 is the same arrangement at 130 MHz (runs/pictures/r22_routed_wires_small.png), and release 1.5 has it with 1024x64 banks in a larger outline (runs/pictures/r19_routed_wires_small.png). Releases 1.0 to 1.3 share a smaller outline with the same pins and macro places (runs/pictures/r06_routed_wires.png, r11_routed_wires.png, r14_routed_wires.png), and release 1.4 is release 1.3's layout with 35 spare gates wired in (runs/pictures/r16_routed_wires_small.png, and r16_used_spares.png with the used spares in green and the two changed registers in yellow).

## Releases

| Release | Commit | What it is | Built and signed off by |
|---|---|---|---|
| 1.0 | b612f1d (tag v1.0) | the block as specified, thickness truncated, ID version 1 | `make signoff` |
| 1.1 | 127fd06 (tag v1.1) | ECO 1.1 on release 1.0's routed database: thickness rounded to nearest, ID version 2 (0x5643_0240), nothing else changed | `make signoff-eco1` |
| 1.2 | 78c41b2 (tag v1.2) | power recovery: release 1.1's function and testbench in a new implementation with clock gates in the RTL, release 1.0's outline and pins, 89.4 mW at the workload | `make signoff-lp` |
| 1.3 | 0e56e56 (tag v1.3) | 150 MHz grade of release 1.2 (clk 6.666 ns, pclk 13.332 ns): the same function, outline and pins, SRAM clocks ahead of their read captures, a new lane accumulate and link select, 104.0 mW at the workload | `make signoff-150` |
| 1.4 | acc9801 (tag v1.4) | metal-only ECO on release 1.3's routed database: a thickness of 0 is no reading, ID version 3 (0x5643_0340), wired from 35 of release 1.3's spare cells on Metal1 to Metal3, every base layer and every layer from Via3 up unchanged | `make signoff-eco2` |
| 1.5 | 98d4d2f (tag v1.5) | deep-band derivative, a new part: release 1.4's function with a band of 256 rows in four 1024x64 grid memories, a grid clear of 1,024 cycles, ID version 4 (0x5643_0440), at 130 MHz, laid out from synthesis in its own outline of 3071.56 x 1535.78 um with release 1.0's pin names, edges and order, 90.8 mW at the workload | `make signoff-band256` |
| 1.6 | 1d98b21 (tag v1.6) | area-recovered block, a new part: release 1.4's function, testbench and ID (0x5643_0340) at 130 MHz with the lanes paired on one template leaf, one resolved 22-bit product per lane and q-only scan flip-flops, laid out from synthesis in its own outline of 2738.40 x 1369.20 um (3.749 mm2, 9.8 % below 4.155 mm2) with release 1.0's pin names, edges and order, 69.0 mW at the workload | `make signoff-area` |
| 1.7 | ed39e01 (tag v1.7) | 150 MHz grade of release 1.6 (clk 6.666 ns, pclk 13.332 ns): release 1.6's RTL, function, testbench and ID (0x5643_0340) in release 1.6's die and pins, with release 1.3's 150 MHz synthesis settings, SRAM clock lead and port register leaves, an earlier clock on the lanes' operand registers and reset trees rebuilt by place, 80.8 mW at the workload | `make signoff-area150` |

All eight releases are **signed off** at the derated slow corner and at the fast corner in both modes. A fresh clone of ed39e01 (tag v1.7) ran `make signoff`, `make signoff-eco1`, `make signoff-lp`, `make signoff-150`, `make signoff-eco2`, `make signoff-band256`, `make signoff-area` and `make signoff-area150 SIGNOFF_FLAGS=--release` one after the other in 12,206 s (run r26). The sign-off command ended **SIGNOFF PASS** for `virden_ctm`, `virden_ctm_eco1`, `virden_ctm_lp`, `virden_ctm_150`, `virden_ctm_eco2`, `virden_ctm_band256`, `virden_ctm_area` and `virden_ctm_area150`, every one of the project's own scripts passed on each release's layout (release 1.7's with its port register row in signoff/pending), and every hand-off view of releases 1.1 to 1.7 was read back. Each release's rows of runs/signoff.csv held, and the final DEFs of releases 1.0 to 1.6 are r06's, r08's, r11's, r13's, r16's, r19's and r22's byte for byte, and release 1.7's is r25's.

Release 1.1 keeps release 1.0's RTL and scripts. Its changes are patches in `eco/eco1/` that make applies to a copy in `build/eco1/src/`, and its layout comes from a script on release 1.0's final database (doc/integration.rst, Release 1.1). Releases 1.2 and 1.3 are third and fourth trees: make builds a copy in `build/lp/src/` from release 1.0's sources, the ECO 1.1 patches and `lp/rtl.patch`, and one in `build/s150/src/` from that with `s150/rtl.patch` and `s150/bench.patch`, and lays each out from synthesis with the stage scripts of `flow/` and the files of `lp/flow/` (and then `s150/flow/`) in their place (doc/plan.rst, Release 1.2 sources and Release 1.3 sources). Release 1.3 reads its own constraints from `s150/constraints/`. Release 1.4 is release 1.3's routed database changed in metal: make copies release 1.3's sources into `build/eco2/src/` with the patches of `eco/eco2/`, and the ECO stage of `eco/eco2/` maps the change onto release 1.3's spare cells and splices its wiring into release 1.3's final DEF (doc/integration.rst, Release 1.4). Release 1.5 is a fifth tree: make copies release 1.4's sources into `build/band256/src/` with the patches of `band256/`, and lays the copy out from synthesis in its own outline with the stage scripts of `flow/` and the files of `lp/flow/` and then `band256/flow/` in their place, against `band256/constraints/` (doc/plan.rst, Release 1.5). Release 1.6 is a sixth tree: make copies release 1.4's sources into `build/area/src/` with `area/rtl.patch` alone, synthesizes the copy with the q-only flip-flop allowed and lays it out in its own outline with the files of `lp/flow/` and then `area/flow/` in the place of `flow/`'s, against `area/constraints/` (doc/plan.rst, Release 1.6). Release 1.7 is a seventh tree: make copies release 1.6's sources into `build/area150/src/` with no patch, synthesizes them with release 1.3's 150 MHz settings and lays them out in release 1.6's outline and pins with the files of `lp/flow/`, `area/flow/` and then `area150/flow/` in the place of `flow/`'s, against `area150/constraints/` (doc/plan.rst, Release 1.7).

## Targets and results

Release 1.0's figures come from the closing run r06 (commit ffa53b2), whose layout r07, r08, r11 and r14 rebuilt byte for byte. Release 1.1's come from its recorded run in r08, release 1.2's from its recorded run and its release run in r11, and release 1.3's from its recorded run (r13) and its release run in r14. Release 1.4's come from r16, release 1.5's from its recorded run r19, which its release run r20 repeated, and release 1.6's from its recorded run r22, which its release run r23 repeated.

| Target | Requirement | Release 1.0 (r06) | Release 1.1 (r08) | Release 1.2 (r11) | Release 1.3 (r14) | Release 1.4 (r16) | Release 1.5 (r19) | Release 1.6 (r22) | Release 1.7 (r25) | State |
|---|---|---|---|---|---|---|---|---|---|---|
| clk, slow corner with the 7 % end-of-life derate | 7.692 ns; 6.666 ns for 1.3, 1.4 and 1.7 | setup WNS +0.869 ns, TNS 0 (func); +1.732 ns (shift, recovery from `rst_n`; data setup +2.866 ns) | +0.867 ns, TNS 0 (func); +1.732 ns (shift; data setup +2.878 ns) | +0.401 ns, TNS 0 (func); +1.642 ns (shift, recovery; data setup +1.885 ns) | +0.057 ns, TNS 0 (func, recovery on the `rst_n` tree); +0.405 ns (shift, recovery from `rst_n`) | +0.057 ns, TNS 0 (func, recovery on the `rst_n` tree, as 1.3); +0.405 ns (shift) | +0.373 ns, TNS 0 (func); +1.421 ns (shift, recovery from `rst_n`); the reset trees' recovery +1.751 ns (func) | +0.526 ns, TNS 0 (func, the one-stage lane product); +1.214 ns (shift, recovery from `rst_n`); the reset trees' recovery +0.942 ns (func) | +0.083 ns, TNS 0 (func, a `bf_*` input path); +2.106 ns (shift, recovery from `rst_n` included); reset trees +2.29 ns of recovery in func on the flow's extraction | met |
| Hold, slow and fast corner | >= 0 | +0.261 ns slow, +0.088 ns fast | +0.261 ns slow, +0.088 ns fast | +0.257 ns slow, +0.091 ns fast | +0.252 ns slow, +0.098 ns fast | +0.254 ns slow, +0.099 ns fast | +0.289 ns slow, +0.073 ns fast | +0.290 ns slow, +0.085 ns fast | +0.336 ns slow, +0.099 ns fast | met |
| Beam throughput | 2 x P x (64 + LANES) = 768 cycles at 64 lanes | 768 cycles, no beam dropped | 768 cycles | 768 cycles | 768 cycles | 768 cycles | 768 cycles | 768 cycles | 768 cycles | met |
| Gate event latency | <= 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | met |
| Size | about 105,000 instances, 12 SRAMs | 98,230 cells synthesized, 111,861 placed and routed | 98,392 synthesized, 112,005 placed and routed | 84,968 synthesized, 101,241 placed and routed, 816 of them spare cells and their ties | 87,029 synthesized, 104,627 placed and routed, 816 of them spare cells and their ties | 86,913 synthesized from the patched RTL; 104,627 placed and routed, release 1.3's cells, 35 spare gates now wired | 84,270 synthesized, 101,723 placed and routed, 864 of them spare cells and their ties | 82,895 synthesized, 98,339 placed and routed, 816 of them spare cells and their ties | 86,508 synthesized, 102,448 placed and routed, 816 of them spare cells and their ties | met |
| Outline | rectangle 2:1, long axis west-east; at most 5.13 mm2 for 1.5 and 3.75 mm2 for 1.6; release 1.6's die and pins for 1.7 | 2882.56 x 1441.28 um, 4.155 mm2 | the same, kept by the ECO | the same, with every pin as in 1.0 ([frozen] ports, pins, pin order, outline) | the same, with every pin as in 1.0 | the same, with base layers and every layer from Via3 up as in 1.3 ([frozen]) | 3071.56 x 1535.78 um, 4.717 mm2 (ceiling 5.13 mm2), fixed at its RTL freeze; pins with release 1.0's names, edges, layers and order | 2738.40 x 1369.20 um, 3.749 mm2 (ceiling 3.75 mm2, 9.8 % below 4.155 mm2), fixed at its RTL freeze; pins with release 1.0's names, edges, layers and order | release 1.6's 2738.40 x 1369.20 um, 3.749 mm2, with every pin at release 1.6's place, layer and shape | met, frozen |
| Utilization on the floorplan | 62 %; at most 62.5 % for 1.7 | 62.0 % (65.0 % routed) | 65.0 % routed | 62.0 % (63.0 % routed) | 61.8 % placed (63.8 % routed) | 63.8 % routed, as 1.3 | 62.1 % with the spares (65.6 % routed) | 61.6 % with the spares (65.2 % routed) | 62.37 % with the spares, at most 62.5 % (66.5 % routed) | met |
| Max transition | 0.8 ns data, 0.4 ns clock | no violation; clock pins 0.264 ns worst at slow | no violation; clock pins 0.264 ns | no violation; clock pins 0.337 ns worst at slow, register clock pins 94 ps at typical | no violation; tree pins 0.353 ns worst at slow, register clock pins 103 ps at typical | no violation; tree pins 0.353 ns worst at slow; new and branched nets 0.494 ns at most on the ECO's estimate | no violation; data 0.796 ns worst at slow; tree pins 0.323 ns worst at slow, register clock pins 82 ps at typical | no violation; data 0.763 ns worst at slow; tree pins 0.333 ns worst at slow, register clock pins 86 ps at typical | no violation; data 0.751 ns worst at slow; tree pins 0.329 ns worst at slow, register clock pins 87 ps at typical | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, TopMetal1 and TopMetal2 power only | the same | the same | the same | the same; the change on Metal1 to Metal3 only (masks Metal1, Via1, Metal2, Via2, Metal3 differ) | the same | the same | the same | met |
| Static IR drop | 2 % per rail | 0.130 % VDD, 0.141 % VSS | 0.130 % VDD, 0.141 % VSS | 0.128 % VDD, 0.088 % VSS | 0.129 % VDD, 0.126 % VSS | 0.129 % VDD, 0.126 % VSS | 0.107 % VDD, 0.083 % VSS | 0.115 % VDD, 0.077 % VSS | 0.143 % VDD, 0.108 % VSS | met |
| Clock trunks | Metal4 and Metal5 at 0.40 um width, 0.42 um spacing | 437 trunk nets, 0 pieces off the rule (runs/clock_trunks.txt) | 437 nets, 0 off the rule (runs/clock_trunks_eco1.txt) | 763 nets, 0 off the rule (runs/clock_trunks_lp.txt) | 869 nets, 0 off the rule (runs/clock_trunks_150.txt) | 869 nets, 0 off the rule, the record equal to 1.3's (runs/clock_trunks_eco2.txt) | 829 nets, 0 off the rule (runs/clock_trunks_band256.txt) | 793 nets, 0 off the rule (runs/clock_trunks_area.txt) | 681 nets, 0 off the rule (runs/clock_trunks_area150.txt) | met |
| DRC, LVS, antennas | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | met |
| Testbench, coverage, mutants | sign-off's bars | 10 runs pass, 98.9 % lines and 96.1 % branches, 26 of 30 and 19 of 20 mutants caught | the same counts on the patched RTL and bench | 11 runs pass, 99.3 % lines and 96.2 % branches, 27 of 30 and 20 of 20 caught | 11 runs pass at 6.666 ns, 99.5 % lines and 96.4 % branches, 27 of 30 and 19 of 20 caught | 11 runs pass with the zero case, 99.5 % lines and 96.4 % branches, 27 of 30 and 19 of 20 caught, 3 hand-made mutants caught | 12 runs pass with the band cases and the grid-ready watch, 99.5 % lines and 96.4 % branches, 27 of 30 and 19 of 20 caught, 3 hand-made mutants caught | release 1.4's locked bench, 11 runs pass at 7.692 ns, 99.5 % lines and 96.4 % branches, 28 of 30 and 18 of 20 caught; the lane pair proved equal to two of release 1.4's lanes | release 1.4's locked bench, 11 runs pass at 6.666 ns, 99.5 % lines and 96.4 % branches, 28 of 30 and 18 of 20 caught | met |
| ECO changes | bounds of the ECO's own configuration | | 205 cells added (at most 220), 61 removed (at most 61), 0 moved (at most 0), 487 nets rerouted (at most 520), [frozen] ports, pins, pin order, outline, clock tree and placement unchanged | | | 0 cells added, removed, resized or moved (at most 0), 80 nets rerouted, the 80 whose pins changed (exactly 80) |  | | | met |
| Power at the sustained workload | reported for 1.0 and 1.1; at most 100.0 mW for 1.2, 1.5 and 1.6; at most 88.0 mW at 150 MHz for 1.7; at most 118.4 mW at 150 MHz for 1.3 and 1.4 | 118.4 mW at the typical corner (estimate, zero-delay activity) | 118.4 mW, 33.4 mW idle (r09) | 89.4 mW, 12.3 mW idle | 104.0 mW at 150 MHz, 14.9 mW idle | 104.0 mW at 150 MHz | 90.8 mW, 12.4 mW idle | 69.0 mW, 12.0 mW idle | 80.8 mW at 150 MHz, 13.9 mW idle | met |

Flat timing across a hierarchy has nothing to judge here, because the block is one flat level. The kit's extra DRC rules and its density rules are not run, as the sign-off configurations state for a die of this size. The shift figures are sign-off's, the least of its setup, recovery and output checks in that mode. Earlier versions of this table gave the data setup item alone for release 1.0 and called it a change from r06, which was wrong (run r08 now says why).

## RTL freeze

The RTL is frozen with 64 lanes (last RTL change in commit 3606a2e). The scan-mapped standard-cell area on the floorplan is 1,594,646 um2 and the macro area 868,149 um2, so 62 % utilization needs a core of 3.972 mm2, which the 2:1 outline of 2882.56 x 1441.28 um (core 2842.08 x 1398.60 um) gives. A change to the RTL from here on needs a reason from a report, a review or a failing test, written in its commit. Releases 1.1 to 1.6 change it only through patches (`eco/eco1/`, `lp/rtl.patch`, `s150/rtl.patch`, `eco/eco2/rtl.patch`, `band256/rtl.patch`, `area/rtl.patch`), applied to copies. Release 1.6's outline was fixed at its RTL freeze (commit c526808) as the largest 2:1 die under its 3.75 mm2 ceiling: its scan-mapped netlist measures 1,322,297 um2 on the floorplan, its spares and ties 7,403 um2 and its macros 868,149 um2, which fill the core of 5,621 sites by 350 rows to 61.57 % (doc/plan.rst, Release 1.6). Release 1.5's outline was fixed at its own RTL freeze (commit eac820b): its scan-mapped netlist measures 1,478,823 um2 on the floorplan, its spares and ties about 7,900 um2 and its macros 1,323,524 um2, so 62 % needs a core of 4.533 mm2, which the 2:1 outline of 3071.56 x 1535.78 um gives (doc/plan.rst, Release 1.5).

## Release 1.6 area

Release 1.6 takes 140,079 um2 of scan-mapped cells out of release 1.4's RTL at 130 MHz (160,050 um2, 10.8 %, against every flip-flop on `sg13g2_sdfrbp_1`), with the same 64 lanes, widths, SRAMs, scan, clock gating and spares. Measured on the floorplan with `scripts/area_split.py` (run r21, `make area-trial`):

| Unit or class | Release 1.4's RTL (um2) | Release 1.6 (um2) | Change |
|---|---|---|---|
| lane array | 889,190 | 745,129 | -144,061 |
| peak search | 221,952 | 228,662 | +6,710 |
| other units | 351,234 | 348,506 | -2,728 |
| flip-flops | 753,892 (11,224) | 635,548 (10,008, all q-only) | -118,344 |
| clock gates | 7,249 (235) | 6,261 (203) | -988 |
| lane multiply and accumulate | 485,163 | 440,609 | -44,554 |
| buffers and inverters | 38,935 | 59,302 | +20,367 |
| rest and ties | 177,136 | 180,577 | +3,441 |
| total | 1,462,376 | 1,322,297 | -140,079 |

The resolved 22-bit product took 109,499 um2 out and the shared template leaf 34,241 um2, and the q-only master in synthesis 4,418 um2 more after the inverters that it adds back. Release 1.2's single accumulate lies within synthesis's own scatter of a few thousand um2, and the area goal of synthesis changed nothing. The levers are measured one by one in doc/plan.rst, Release 1.6.

## Release 1.7 at 150 MHz

Release 1.7 runs release 1.6's RTL at 150 MHz in release 1.6's die and pins. Its levers were measured on cumulative variants at placement (run r24, `make area150-trial`) against the floorplan check's 62.5 %, which leaves 33,165 um2 over release 1.6's netlist:

| Variant | Scan-mapped cells (um2) | Floorplan | Lane accumulate | Leaf to product | Sample to product |
|---|---|---|---|---|---|
| release 1.6's RTL with release 1.3's settings and both lane margins | 1,356,021 | 62.52 % | +0.485 ns | +0.305 ns | +0.335 ns |
| with the end-select accumulate | 1,368,310 | 62.86 % | +0.417 ns | +0.249 ns | +0.386 ns |
| with the operand clock lead | 1,356,021 | 62.52 % | +0.519 ns | +0.274 ns | +0.548 ns |
| with a Booth recoder ahead of the leaf | 1,378,570 | 63.15 % | +0.653 ns | -0.002 ns | +0.223 ns |
| release 1.7: no lane margin, operand clock lead, reset trees by place | 1,350,734 | 62.37 % | +0.243 ns | -0.010 ns | +0.362 ns |

Slacks are at slow on placement estimates with the clock tree and no setup repair. The end-select accumulate and the recoder cost area without a gain and were not taken, so release 1.7 has no RTL change. The lane margins of release 1.3's synthesis overran 62.5 % and were set on neither register, and setup repair and the post-route ECO stage close the lanes on the routed layout (+0.190 ns at worst on the flow's extraction, run r25).

## Open items

`signoff/pending` holds one row of the project's own, which sign-off does not judge: the link registers of releases 1.3 and 1.4 against the plan's 0.1 ns window. The locked cells limit of 210,000 is a ceiling at twice the planned size of about 105,000 instances, and the planned size is judged in the Size row above. What remains is listed here and in the documents:

- Mutants that no port shows, argued in doc/verification.rst: the five survivors of release 1.0's default draw (release 1.2's default draw keeps two of them and adds a clock gate's test pin stuck at 1), and the survivors of the draws with seeds 2 and 3. All draws meet the bar on the RTL of releases 1.1 to 1.3. Release 1.3's added bench lines catch `tracking` stuck at 1, which release 1.2 left open. Release 1.3's draws bring five survivors in RTL that release 1.2 already had. Its bench lines now catch `ev_amplitude` without its reset, three more (`beam_open` set on completion, `job_loaded` inverted, a state test in the converter's `flat_q`) are argued with proofs of the units concerned, now kept in `tests/proofs/` (`make s150-proofs`, and `make s150-proofs-fails` on a visible mutant of each unit), and `group_accumulate` without its reset is argued and compared in simulation only, since no port shows it and no bench test can catch it (run r15, doc/verification.rst).
- Release 1.3's link registers lie -0.103 to +0.111 ns from the mean clock arrival at slow (-0.096 to +0.082 ns at fast), 11 ps outside the plan's 0.1 ns at slow (run r13, signoff/pending). Four further layouts reached 0.106 ns at best. Sign-off's own bound holds. Release 1.4 keeps release 1.3's clock tree unchanged, and with it the same figures.
- The worst setup path at slow of releases 1.3 and 1.4 is the recovery of the synchronized `rst_n` into the converter (+0.057 ns in both). We did not give the reset tree its own margin.
- Release 1.4's new and branched nets read at most 0.494 ns of transition on the ECO's estimate at slow (`product_q[21]`, whose branch runs about 200 um to spare cluster 31), against the plan's 0.5 ns, and sign-off's electrical check passes at 0.8 ns. The ECO's cluster roles are fixed in `eco/eco2/eco2_patch.py` by the numbers of release 1.3's spare report, so the stage fits release 1.3's layout alone.
- Release 1.4's ECO routes each branch from a pin of its net. Where the router could reach that pin only next to the via already on it, the stage takes the next of four pins of the net (run r16). Sign-off's routing check and DRC pass on the result, and no net needed a layer above Metal3.
- Release 1.2 leaves 1,483 flip-flops ungated, which take 8.0 mW at the workload (r11): 3.9 mW in the status block, encoder, register block and row FIFO and 2.4 mW in the front end. The register block's loads come straight from the AXI write ports and the row FIFO's skid and link registers' from `gs_ready`, and no gate enable may come from a port. The status counters change on many conditions, and we did not gate them.
- Release 1.2's clock trunks are 35 % longer than release 1.0's (162.8 mm against 120.8 mm), because every gate takes a trunk. Its clock power fell by gating alone.
- The flow's final timing stage reads the parasitics before the constraints in every release (run r15), so that its port budgets count from the mean clock arrival with wires, as sign-off's do. Read the other way round it gave -0.120 ns at slow on release 1.3's layout, where sign-off reads +0.057 ns. At slow it now reads +0.879, +0.879, +0.456 and +0.112 ns on the layouts of releases 1.0 to 1.3, against sign-off's +0.869, +0.867, +0.401 and +0.057 ns. The flow's own timing and ECO stages extract with the layout tool's extractor, which reads about 70 ps of setup slower than sign-off at the slow corner. The hand-off SPEF is sign-off's extraction and gives sign-off's slack (doc/integration.rst, Hand-off views).
- The LVS netlists of the hand-off are not run through the kit's LVS here. Sign-off's LVS checks the GDS against the layout database.
- Release 1.5's least hold is +0.073 ns at fast, on the grid's bank enable into a 1024x64 read enable, and its worst data transition is 0.796 ns against 0.8 ns at slow (run r19). Both pass sign-off with little room.
- Release 1.5's bench sees a result reach the grid only by its effect at the ports (a link word, a drop bit, a completed FLUSH), because sign-off's bench may not reach inside the design. L (67 cycles) and the edges at the grid were read once with a probe in a scratch copy of the bench, which is not kept. The bench allows GRID_READY 16 cycles after the 1,024-cycle clear, a figure of the bench alone, and logs the margin of the earliest first beam without a bound on it. Its twelve runs are sign-off's limit, so a later case must join a run.
- Release 1.5's mutant survivors are release 1.4's (`count_down` and `group_first` without reset, a clock gate's test pin stuck at 1, and `beam_open`, which release 1.3's proof covers). No drawn mutant lands in the band's widths, which the three hand-made mutants judge instead (doc/verification.rst, Release 1.5).
- Release 1.5's power and idle figures come from zero-delay activity, as in every release, so glitch power is left out.
- Release 1.6's mutant survivor 97 (`sum_valid` of lane 45 stuck at 1) is not equivalent: after a pass the lane's accumulator drifts before the peak search's neighbour fetch. The lane pair proof refutes it, but the locked testbench shows no difference at the ports, so it stays a miss of that bench (doc/verification.rst, Release 1.6).
- Release 1.6's lane pair proof covers one pair and took the front end's clamp (no sample of -2048) and the broadcast's equal taps for a pair as assumptions. Release 1.7's proofs now cover both at the units' ports (`make area150-proofs`), but not the path from the front end through the echo buffers to the lane pair. The product identity is checked in one bounded step from a free state.
- Release 1.6's least hold is +0.085 ns at fast, on an echo memory address, and its worst data transition 0.763 ns against 0.8 ns at slow, at a hold buffer's input (run r22).
- Release 1.6 fills its core to 61.57 % on the floorplan, 0.43 points under 62 %, because the largest 2:1 die under the ceiling was kept for the spare grid of 102 clusters.
- Release 1.7's four west input registers (`input_first`, `input_beam[5:3]`) lie +0.110 ns from the mean clk arrival at slow, 0.010 ns outside the plan's 0.1 ns, while the other 254 clk port registers lie within it and all within 0.092 ns at fast (run r25, signoff/pending). The ECO stage can delay an early leaf but not advance a late one, and two ways of lifting late leaves made the spread wider (run r24). Sign-off's own bound of 0.5 ns holds.
- Release 1.7 takes none of release 1.3's lane path margins, which the plan asked for, because with them the floorplan check reads 62.52 % or more against 62.5 % (run r24). Its least setup slack is +0.083 ns at slow on a `bf_*` input path, its least hold +0.099 ns at fast on a grid memory address, and its worst data transition 0.751 ns against 0.8 ns.
- Release 1.7's operand clock lead reaches -0.05 to 0.31 ns of the planned 0.5 ns, because a lead buffer may not hang on a clock gate's output net. The template leaf, behind its gate, gains least.
- The plan's routing bars (+0.3 ns placed on the lane and SRAM classes, +0.5 ns on the reset and port classes) were not met at placement without setup repair by any variant under 62.5 %. The layouts were routed with repair and judged on their routed figures (run r24).
- Release 1.7's flow keeps the `gs_ready` cone out of hold repair, because the flow's two-corner session padded it where the final timing, one corner at a time, gives it +0.37 ns of hold at fast (run r25). The cause of the difference was not found.

## Hand-off

`make handoff` builds the views that chip integration needs into `build/handoff/` from release 1.0's layout, `make handoff-eco1` builds them into `build/eco1/handoff/` from release 1.1's, `make handoff-lp` into `build/lp/handoff/` from release 1.2's, `make handoff-150` into `build/s150/handoff/` from release 1.3's, `make handoff-eco2` into `build/eco2/handoff/` from release 1.4's, `make handoff-band256` into `build/band256/handoff/` from release 1.5's, `make handoff-area` into `build/area/handoff/` from release 1.6's and `make handoff-area150` into `build/area150/handoff/` from release 1.7's, and each reads every view back: the final GDS, a LEF abstract, Liberty of the functional and the shift mode at the slow (derated), typical and fast corners, the routed netlist without fill and one with supply connections, SPEF from sign-off's extraction at each corner, and each mode's SDC. doc/integration.rst gives the pins, supply straps, clocks, budgets, scan chains, power and corners that go with them. `make handoff-lp`, `make handoff-150` and `make handoff-eco2` also hold their LEF pins to release 1.0's, and `make handoff-band256` and `make handoff-area` hold those of releases 1.5 and 1.6 to release 1.0's names, edges, layers and order in their own outlines. Release 1.3's Liberty and SDC carry its 150 MHz clocks, and its SPEF is sign-off's extraction of its layout. No view is committed.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off command, the only judge of sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/` (versions and steps in `tools/README.rst` and `tools/layout.rst`), Verilator, OpenROAD (pictures), KLayout (GDS), Python 3 and GNU make. All output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, mutants, then the flow at full size through detailed routing with its checks, the early sign-off run on the placed design and equivalence of the routed netlist; then ECO 1.1's function checks, coverage and mutants on the patched copy, its ECO stages on the layout just built, their route check and equivalence with the patched RTL; then release 1.2's function checks, coverage and mutants, its flow from synthesis through detailed routing with the route check, equivalence of its routed netlist and the spare cell check; then the same for release 1.3, with its survivor proofs; then release 1.4's function checks, coverage, mutants and hand-made mutants, its ECO stage on the release 1.3 layout just built, its route check, equivalence with the patched RTL, ECO report with its failing inputs and the spare check with the used list; then release 1.5's function checks, hand-made mutants, coverage and mutants, its flow from synthesis through detailed routing with the floorplan check, the early sign-off run on its placed DEF, its final timing and route check, equivalence of its routed netlist and the spare check; then release 1.6's function checks, coverage, mutants and lane pair proofs, and its flow from synthesis through detailed routing with the same checks; then release 1.7's function checks, coverage, mutants, its lane pair, clamp and taps proofs with their mutants, the cycle comparison with release 1.6 and its failing copy, and its flow from synthesis through detailed routing with the same checks. The layouts and the function checks run as two streams side by side, and the layout stream takes over the remaining checks once its layouts are done (run r26) |
| `make signoff` | release 1.0: rebuilds to GDS through the ECO stage, runs the whole sign-off in both modes, then the project's own scripts (`SIGNOFF_FLAGS=--record` or `--release` pass on) |
| `make signoff-eco1` | release 1.1: builds release 1.0's layout, applies the ECO patches to a copy and synthesizes it, runs the ECO stages on release 1.0's final database, then its whole sign-off, the own scripts on its layout and `make handoff-eco1` |
| `make signoff-lp` | release 1.2: builds its copy from release 1.0's sources, the ECO 1.1 patches and `lp/rtl.patch`, synthesizes and lays it out to GDS, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts on its layout and `make handoff-lp` |
| `make signoff-150` | release 1.3: builds its copy from release 1.2's with `s150/rtl.patch` and `s150/bench.patch`, synthesizes and lays it out to GDS against `s150/constraints/`, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts and the spare check on its layout and `make handoff-150` |
| `make signoff-eco2` | release 1.4: builds release 1.3's layout, applies `eco/eco2/` to a copy of release 1.3's sources and synthesizes it, runs the ECO stage on release 1.3's final DEF, the GDS and its per-layer comparison with release 1.3's, equivalence and the ECO report, then its whole sign-off, the own scripts and the spare check with the used list on its layout and `make handoff-eco2` (views, LEF pins against release 1.0's, and the changed-mask list) |
| `make signoff-band256` | release 1.5: builds its copy from release 1.4's with the patches of `band256/`, synthesizes and lays it out to GDS in its own outline against `band256/constraints/`, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts, the floorplan check and the spare check on its layout and `make handoff-band256` (views, and LEF pins against release 1.0's names, edges, layers and order) |
| `make signoff-area` | release 1.6: builds its copy from release 1.4's with `area/rtl.patch`, synthesizes and lays it out to GDS in its own outline against `area/constraints/`, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts, the floorplan check, the spare check and the path classes on its layout, `make handoff-area` (views, and LEF pins against release 1.0's names, edges, layers and order) and its power split with the idle run |
| `make signoff-area150` | release 1.7: builds its copy from release 1.6's, synthesizes it with release 1.3's 150 MHz settings and lays it out to GDS in release 1.6's outline against `area150/constraints/`, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts, the floorplan check, the spare check, the path classes and the port register clocks on its layout, `make handoff-area150` (views, LEF size and pins against release 1.6's, and against release 1.0's edges, layers and order) and its power split with the idle run |
| `make area150-trial`, `make area150-trial-power` | release 1.7's trial: every lever's variant placed with its tree and no setup repair, its floorplan check, area split and placed path classes, tabulated in `build/area150_trial/table.txt`; the base variant's workload power |
| `make area150-proofs`, `make area150-proofs-fails`, `make area150-cycles`, `make area150-cycles-fails` | release 1.7's lane pair, clamp and taps proofs and their refuted mutants; every port at every clk edge of every bench run compared between releases 1.6 and 1.7, and the comparison failing on outputs delayed by one cycle |
| `make area150-port-clocks`, `make area150-port-clocks-fails`, `make area150-lef-pins-fails` | release 1.7's port register clocks against the mean arrival, the same check failing at a window of 0.01 ns, and the LEF pin comparison failing on one moved pin |
| `make area-trial`, `make area-trial-power`, `make area-split` | release 1.6's trial: every lever's variant placed with its tree, its floorplan check, area split by unit and cell class and placed path classes, tabulated in `build/area_trial/table.txt`; the baseline's workload power; the split of release 1.6's floorplan |
| `make area-proofs`, `make area-proofs-fails` | the proof that a lane pair with its shared leaf equals two of release 1.4's lanes, and the same proof refuting visible mutants |
| `make band256-placed-paths`, `make band256-paths`, `make band256-power`, `make band256-hand-mutants` | release 1.5's worst path of each class of `band256/path_classes.txt` on the placed design with its tree and on the final layout, its power split and idle run, and the bench failing on each of its three hand-made mutants |
| `make eco2-layout`, `make eco2-report`, `make eco2-xor`, `make eco2-pictures` | release 1.4's ECO stage (`build/eco2/flow/`), its report of spares used, nets, counts and changed paths (`build/eco2/flow/reports/eco2.txt`), the per-layer GDS comparison (`reports/gds_xor.txt`) and the pictures with the used spares marked |
| `make eco2-report-fails`, `make eco2-xor-fails`, `make eco2-hand-mutants` | the ECO report, the spare check's used list and the splice failing on damaged inputs; the GDS comparison failing on a Metal4 and an Activ fault and passing a Metal2 change; the bench failing on each of the three hand-made converter mutants |
| `make s150-proofs`, `make s150-proofs-fails` | the unit proofs of release 1.3's survivors 110, 94 and 91, and the same proofs refuting a visible mutant of each unit |
| `make s150-judge`, `make s150-paths`, `make s150-paths-fails` | release 1.3's placement with the tree and no setup repair, and the worst path of each class of `s150/path_classes.txt` on it or on the final layout (`build/s150/judge/paths/`, `build/s150/flow/paths/`); the class report failing on damaged class lists |
| `make s150-power`, `make s150-pictures`, `make s150-rtl-diff` | release 1.3's power split and idle run, its pictures with the SRAM clock leads and port clock buffers, and its RTL against release 1.2's |
| `make lp-power`, `make eco1-power` | sign-off's power of release 1.2 or 1.1 split by unit, category and clock gate, for the workload and for an idle run with no beams (`build/lp/power/`, `build/eco1/power/`) |
| `make lp-rtl-diff` | `build/lp/rtl.diff`, release 1.2's RTL against release 1.1's |
| `make lp-pictures` | release 1.2's layout pictures, and its clock gates and spare cells drawn over the die (`build/lp/flow/pictures/`) |
| `make lp-spares`, `make lp-spares-fails`, `make power-breakdown-fails` | the spare cell check on release 1.2's layout and on damaged inputs, and the power split failing on damaged inputs |
| `make function` | `signoff run --only lock,design,bench` |
| `make` | synthesis to routing, reports, pictures, floorplan and route checks, early sign-off, equivalence |
| `make handoff`, `make handoff-eco1`, `make handoff-lp`, `make handoff-fails` | the hand-off views of each release with their read-back, and the read-back failing on damaged views |
| `make eco1-layout`, `make eco1-report`, `make eco1-pictures` | ECO 1.1's layout, its report (`build/eco1/flow/reports/eco1.txt`) and pictures of its changed cells |
| `make check-floorplan-fails`, `make check-route-fails` | plant faults and show the checks failing on each |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |

CI leaves to `make signoff-eco1`, `make signoff-lp`, `make signoff-150`, `make signoff-eco2`, `make signoff-band256`, `make signoff-area` and `make signoff-area150` what it leaves to `make signoff` for release 1.0: the GDS, the whole sign-off (gate-level simulation, crossings, [frozen], timing at every corner, power, IR drop, DRC and LVS), the own scripts and the hand-off views.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/`, `tests/cases/` | reference model, case generator and generated cases |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage |
| `scripts/`, `tests/own/` | own checks, the area split and the bad inputs they were seen to fail on |
| `tests/proofs/` | the unit proofs of release 1.3's mutant survivors and release 1.6's lane pair, with their mutants |
| `tools/` | everything that names the team's tools |
| `eco/` | ECO 1.1: patches of the RTL, model and testbench, the changed registers and its make include; `eco/eco2/`, release 1.4: patches of the RTL, model and testbench, the ECO stage's scripts and its make include |
| `lp/` | release 1.2: its RTL patch, added cases and run, idle power case, stage scripts and settings in `lp/flow/`, and its make include |
| `s150/` | release 1.3: its RTL and bench patches, constraints at 150 MHz, path classes, stage scripts and settings in `s150/flow/`, and its make include |
| `band256/` | release 1.5: its RTL, model and bench patches, added cases and run, constraints with the 1024x64 read, path classes, outline, macro and pin scripts in `band256/flow/`, and its make include |
| `area/` | release 1.6: its RTL patch, the trial variants' patches and table script, constraints, path classes, outline, macro and pin scripts, scan swap and spare pitch in `area/flow/`, and its make include |
| `signoff/` | sign-off configurations of the seven releases, locked limits, pending items |
| `doc/` | plan, interface, integration notes, review table, test plan |
| `runs/` | run table, run records, the clock trunk record and pictures |
