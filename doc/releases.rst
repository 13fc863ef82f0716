VIRDEN-CTM releases
===================

VIRDEN-CTM is the multi-echo corrosion thickness mapper of a phased-array inspection ASIC. It takes beamformed A-scans on its west edge, finds the interface echo of each beam, captures three backwall echoes, measures their spacing by cross-correlation over 192 lags in an array of 64 lanes, and keeps the smallest thickness per cell of a rolling grid of 128 encoder rows by 64 beams. Completed rows stream out on the east edge. It is one flat block, ``virden_ctm``, on IHP SG13G2 at 130 MHz, with 12 SRAM macros. Release 1.3 is its 150 MHz grade in the same footprint, release 1.4 is a metal-only ECO on release 1.3, release 1.5 is a deep-band derivative with a grid of 256 rows in a larger outline of its own, release 1.6 is release 1.4's function in a die 9.8 % smaller, with the area taken out of the cells, and release 1.7 is release 1.6's 150 MHz grade in release 1.6's die and pins.

Releases
--------

The releases in service are 1.0.1 to 1.7.1. Each is the release of the same first two numbers with two faults of the RTL mended: a FLUSH now waits for a beam whose ``bf_first`` was sampled one to three clk cycles before the edge that takes the write, and a read waiting among back-to-back writes is taken before the next write (VIRDEN-CTM integration notes, Choosing a release). Each was laid out again from its repaired RTL with its own flow and signed off again (run r28), releases 1.3.1, 1.4.1 and 1.7.1 a second time with their port registers held to the plan's window (run r29), and each was signed off by its make target alone in a fresh clone of commit 0dfe5ab (run r31). They read the IDs of the releases that they repair.

.. list-table::
   :header-rows: 1
   :widths: 7 14 59 20

   * - Release
     - Tag
     - What it is
     - Built and signed off by
   * - 1.0.1
     - v1.0.1
     - the block as specified, thickness truncated, ID version 1
     - ``make signoff``
   * - 1.1.1
     - v1.1.1
     - ECO 1.1 on release 1.0.1's routed database: thickness rounded to nearest, ID version 2 (0x5643_0240), nothing else changed
     - ``make signoff-eco1``
   * - 1.2.1
     - v1.2.1
     - power recovery: release 1.1's function and testbench in a new implementation with clock gates in the RTL, release 1.0's outline and pins
     - ``make signoff-lp``
   * - 1.3.1
     - v1.3.1
     - 150 MHz grade of release 1.2 (clk 6.666 ns, pclk 13.332 ns): the same function, outline and pins, SRAM clocks ahead of their read captures, a new lane accumulate and link select
     - ``make signoff-150``
   * - 1.4.1
     - v1.4.1
     - metal-only ECO on release 1.3.1's routed database: a thickness of 0 is no reading, ID version 3 (0x5643_0340), wired from 31 of release 1.3.1's spare cells on Metal1 to Metal3, every base layer and every layer from Via3 up unchanged
     - ``make signoff-eco2``
   * - 1.5.1
     - v1.5.1
     - deep-band derivative, a new part: release 1.4's function with a band of 256 rows in four 1024x64 grid memories, a grid clear of 1,024 cycles, ID version 4 (0x5643_0440), at 130 MHz, in its own outline of 3071.56 x 1535.78 um with release 1.0's pin names, edges and order
     - ``make signoff-band256``
   * - 1.6.1
     - v1.6.1
     - area-recovered block, a new part: release 1.4's function, testbench and ID (0x5643_0340) at 130 MHz with the lanes paired on one template leaf, one resolved 22-bit product per lane and q-only scan flip-flops, in its own outline of 2738.40 x 1369.20 um (3.749 mm², 9.8 % below 4.155 mm²) with release 1.0's pin names, edges and order
     - ``make signoff-area``
   * - 1.7.1
     - v1.7.1
     - 150 MHz grade of release 1.6 (clk 6.666 ns, pclk 13.332 ns): release 1.6's RTL, function, testbench and ID (0x5643_0340) in release 1.6's die and pins, with release 1.3's 150 MHz synthesis settings, SRAM clock lead and port register leaves, an earlier clock on the lanes' operand registers and reset trees rebuilt by place
     - ``make signoff-area150``

All eight repaired releases are signed off at the derated slow corner and at the fast corner in both modes (run r31). Each of ``make signoff``, ``make signoff-eco1``, ``make signoff-lp``, ``make signoff-150``, ``make signoff-eco2``, ``make signoff-band256``, ``make signoff-area`` and ``make signoff-area150 SIGNOFF_FLAGS=--release`` ran alone in its own fresh clone of commit 0dfe5ab, with an empty build folder and an empty HOME, and built every other release's layout that it reads. Each ended SIGNOFF PASS for ``virden_ctm``, ``virden_ctm_eco1``, ``virden_ctm_lp``, ``virden_ctm_150``, ``virden_ctm_eco2``, ``virden_ctm_band256``, ``virden_ctm_area`` and ``virden_ctm_area150``, with every one of the project's own scripts passing on its layout and every hand-off view read back. Each final DEF equals that of the release's recorded sign-off byte for byte: releases 1.3.1, 1.4.1 and 1.7.1 were recorded in run r29 and the others in run r28. The eight took 10,563 s, one after the other. The tags v1.0.1 to v1.7.1 are on commit 0dfe5ab.

Releases 1.0 to 1.7 as first built carry both faults and are withdrawn. Their tags and commits are v1.0 (b612f1d), v1.1 (127fd06), v1.2 (78c41b2), v1.3 (0e56e56), v1.4 (acc9801), v1.5 (98d4d2f), v1.6 (1d98b21) and v1.7 (ed39e01), and their results are kept under Releases 1.0 to 1.7 as first built.

Sources
-------

- Release 1.0 is built from ``rtl/``, ``constraints/`` and the stage scripts of ``flow/``.
- Release 1.1 keeps release 1.0's RTL and scripts. Its changes are patches in ``eco/eco1/`` that make applies to a copy in ``build/eco1/src/``, and its layout comes from a script on release 1.0's final database (VIRDEN-CTM integration notes, Release 1.1).
- Releases 1.2 and 1.3 are third and fourth trees. Make builds a copy in ``build/lp/src/`` from release 1.0's sources, the ECO 1.1 patches and ``lp/rtl.patch``, and one in ``build/s150/src/`` from that with ``s150/rtl.patch`` and ``s150/bench.patch``. It lays each out from synthesis with the stage scripts of ``flow/`` and the files of ``lp/flow/`` (and then ``s150/flow/``) in their place (VIRDEN-CTM plan, Release 1.2 sources and Release 1.3 sources). Release 1.3 reads its own constraints from ``s150/constraints/``.
- Release 1.4 is release 1.3's routed database changed in metal. Make copies release 1.3's sources into ``build/eco2/src/`` with the patches of ``eco/eco2/``, and the ECO stage of ``eco/eco2/`` maps the change onto release 1.3's spare cells and splices its wiring into release 1.3's final DEF (VIRDEN-CTM integration notes, Release 1.4).
- Release 1.5 is a fifth tree. Make copies release 1.4's sources into ``build/band256/src/`` with the patches of ``band256/``, and lays the copy out from synthesis in its own outline with the stage scripts of ``flow/`` and the files of ``lp/flow/`` and then ``band256/flow/`` in their place, against ``band256/constraints/`` (VIRDEN-CTM plan, Release 1.5).
- Release 1.6 is a sixth tree. Make copies release 1.4's sources into ``build/area/src/`` with ``area/rtl.patch`` alone, synthesizes the copy with the q-only flip-flop allowed and lays it out in its own outline with the files of ``lp/flow/`` and then ``area/flow/`` in the place of ``flow/``'s, against ``area/constraints/`` (VIRDEN-CTM plan, Release 1.6).
- Release 1.7 is a seventh tree. Make copies release 1.6's sources into ``build/area150/src/`` with no patch, synthesizes them with release 1.3's 150 MHz settings and lays them out in release 1.6's outline and pins with the files of ``lp/flow/``, ``area/flow/`` and then ``area150/flow/`` in the place of ``flow/``'s, against ``area150/constraints/`` (VIRDEN-CTM plan, Release 1.7).

Layouts
-------

The README shows the routed block of release 1.7.1 (run r29, runs/pictures/r29_routed_wires_small.png), which has release 1.6's arrangement, with its signal and clock wires and without the power grid. The echo memories are in the west corners, the four 512x64 grid banks along the east part of the north and south edges, the row FIFO at the east edge, and the lane array fills the west half and the middle band. Release 1.6.1 is the same arrangement at 130 MHz, and release 1.5.1 has it with 1024x64 banks in a larger outline. Releases 1.0.1 to 1.3.1 share a smaller outline with the same pins and macro places, and release 1.4.1 is release 1.3.1's layout with 31 spare gates wired in. The pictures of the first builds are runs/pictures/r06, r11, r14, r16, r19, r22 and r25_routed_wires.png.

Targets and results
-------------------

Each column is a release's sign-off in run r31, which gave the figures of its recorded sign-off (run r29 for releases 1.3.1, 1.4.1 and 1.7.1, run r28 for the others). The requirements per release are those under Releases 1.0 to 1.7 as first built, which also give the ECO bounds and each figure's notes for the first builds. Releases 1.2.1 and 1.3.1 keep release 1.0's die, which their netlists fill to 59.2 and 59.6 % on the floorplan, and every other target is met.

.. list-table::
   :header-rows: 1
   :widths: 22 22 7 7 7 7 7 7 7 7

   * - Target
     - Requirement
     - 1.0.1
     - 1.1.1
     - 1.2.1
     - 1.3.1
     - 1.4.1
     - 1.5.1
     - 1.6.1
     - 1.7.1
   * - clk period (ns)
     - 7.692, or 6.666 for 1.3, 1.4, 1.7
     - 7.692
     - 7.692
     - 7.692
     - 6.666
     - 6.666
     - 7.692
     - 7.692
     - 6.666
   * - Setup, func, slow (ns)
     - >= 0
     - +0.727
     - +0.724
     - +0.369
     - +0.109
     - +0.109
     - +0.279
     - +0.616
     - +0.155
   * - Setup, shift, slow (ns)
     - >= 0
     - +1.033
     - +1.033
     - +1.653
     - +0.899
     - +0.899
     - +1.522
     - +1.502
     - +1.732
   * - Hold, fast (ns)
     - >= 0
     - +0.089
     - +0.089
     - +0.076
     - +0.066
     - +0.066
     - +0.102
     - +0.078
     - +0.078
   * - Hold, slow (ns)
     - >= 0
     - +0.210
     - +0.212
     - +0.219
     - +0.144
     - +0.144
     - +0.288
     - +0.214
     - +0.246
   * - Beam throughput (cycles)
     - 768
     - 768
     - 768
     - 768
     - 768
     - 768
     - 768
     - 768
     - 768
   * - Gate event latency (cycles)
     - <= 6
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
   * - Cells placed and routed
     - about 105,000
     - 112,298
     - 112,452
     - 102,666
     - 105,490
     - 105,490
     - 103,296
     - 98,454
     - 102,919
   * - SRAM macros
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - Die area, 2:1 (mm²)
     - <= 5.13 for 1.5, <= 3.75 for 1.6, 1.6's die for 1.7
     - 4.155
     - 4.155
     - 4.155
     - 4.155
     - 4.155
     - 4.717
     - 3.749
     - 3.749
   * - Floorplan utilization (%)
     - 62, <= 62.5 for 1.7
     - 62.0
     - 62.0
     - 59.2
     - 59.6
     - 59.6
     - 62.12
     - 61.70
     - 62.40
   * - Transition violations
     - 0 (0.8 ns data, 0.4 ns clock)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Worst data transition, slow (ns)
     - <= 0.8
     - 0.747
     - 0.747
     - 0.772
     - 0.716
     - 0.716
     - 0.658
     - 0.720
     - 0.685
   * - Clock pin transition, slow (ns)
     - <= 0.4
     - 0.333
     - 0.333
     - 0.371
     - 0.372
     - 0.372
     - 0.357
     - 0.324
     - 0.338
   * - Static IR drop, worse rail (%)
     - <= 2
     - 0.118
     - 0.118
     - 0.124
     - 0.220
     - 0.220
     - 0.178
     - 0.115
     - 0.115
   * - Clock trunk pieces off the rule
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC, LVS, antenna faults
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Mutants caught, all of 30
     - sign-off's bar
     - 26
     - 26
     - 27
     - 27
     - 27
     - 27
     - 28
     - 28
   * - Mutants caught, control of 20
     - sign-off's bar
     - 19
     - 19
     - 19
     - 18
     - 18
     - 18
     - 17
     - 17
   * - Line coverage (%)
     - sign-off's bar
     - 99.0
     - 99.0
     - 99.3
     - 99.5
     - 99.5
     - 99.5
     - 99.5
     - 99.5
   * - Workload power (mW)
     - reported for 1.0, 1.1, <= 100 for 1.2, 1.5, 1.6, <= 118.4 for 1.3, 1.4, <= 88.0 for 1.7
     - 117.8
     - 117.9
     - 90.6
     - 105.2
     - 105.2
     - 90.9
     - 69.2
     - 81.4

Releases 1.0 to 1.7 as first built
----------------------------------

These are the results of the withdrawn builds, kept with their notes as the record of those releases. A fresh clone of ed39e01 (tag v1.7) ran the eight sign-offs one after the other in 12,206 s (run r26), each ending SIGNOFF PASS with every own script passing and every final DEF that of its recorded run byte for byte. Release 1.0's figures come from the closing run r06 (commit ffa53b2), release 1.1's from r08, release 1.2's from r11, release 1.3's from r13 and r14, release 1.4's from r16, release 1.5's from r19, release 1.6's from r22 and release 1.7's from r25.

Setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~

Requirement: clk at 7.692 ns, and at 6.666 ns for 1.3, 1.4 and 1.7, at the slow corner with the 7 % end-of-life derate. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - setup WNS +0.869 ns, TNS 0 (func); +1.732 ns (shift, recovery from ``rst_n``; data setup +2.866 ns)
   * - 1.1 (r08)
     - +0.867 ns, TNS 0 (func); +1.732 ns (shift; data setup +2.878 ns)
   * - 1.2 (r11)
     - +0.401 ns, TNS 0 (func); +1.642 ns (shift, recovery; data setup +1.885 ns)
   * - 1.3 (r14)
     - +0.057 ns, TNS 0 (func, recovery on the ``rst_n`` tree); +0.405 ns (shift, recovery from ``rst_n``)
   * - 1.4 (r16)
     - +0.057 ns, TNS 0 (func, recovery on the ``rst_n`` tree, as 1.3); +0.405 ns (shift)
   * - 1.5 (r19)
     - +0.373 ns, TNS 0 (func); +1.421 ns (shift, recovery from ``rst_n``); the reset trees' recovery +1.751 ns (func)
   * - 1.6 (r22)
     - +0.526 ns, TNS 0 (func, the one-stage lane product); +1.214 ns (shift, recovery from ``rst_n``); the reset trees' recovery +0.942 ns (func)
   * - 1.7 (r25)
     - +0.083 ns, TNS 0 (func, a ``bf_*`` input path); +2.106 ns (shift, recovery from ``rst_n`` included); reset trees +2.29 ns of recovery in func on the flow's extraction

Hold, slow and fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

Requirement: >= 0. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - +0.261 ns slow, +0.088 ns fast
   * - 1.1 (r08)
     - +0.261 ns slow, +0.088 ns fast
   * - 1.2 (r11)
     - +0.257 ns slow, +0.091 ns fast
   * - 1.3 (r14)
     - +0.252 ns slow, +0.098 ns fast
   * - 1.4 (r16)
     - +0.254 ns slow, +0.099 ns fast
   * - 1.5 (r19)
     - +0.289 ns slow, +0.073 ns fast
   * - 1.6 (r22)
     - +0.290 ns slow, +0.085 ns fast
   * - 1.7 (r25)
     - +0.336 ns slow, +0.099 ns fast

Beam throughput
~~~~~~~~~~~~~~~

Requirement: 2 x P x (64 + LANES) = 768 cycles at 64 lanes. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 768 cycles, no beam dropped
   * - 1.1 (r08)
     - 768 cycles
   * - 1.2 (r11)
     - 768 cycles
   * - 1.3 (r14)
     - 768 cycles
   * - 1.4 (r16)
     - 768 cycles
   * - 1.5 (r19)
     - 768 cycles
   * - 1.6 (r22)
     - 768 cycles
   * - 1.7 (r25)
     - 768 cycles

Gate event latency
~~~~~~~~~~~~~~~~~~

Requirement: <= 6 cycles. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 5 cycles
   * - 1.1 (r08)
     - 5 cycles
   * - 1.2 (r11)
     - 5 cycles
   * - 1.3 (r14)
     - 5 cycles
   * - 1.4 (r16)
     - 5 cycles
   * - 1.5 (r19)
     - 5 cycles
   * - 1.6 (r22)
     - 5 cycles
   * - 1.7 (r25)
     - 5 cycles

Size
~~~~

Requirement: about 105,000 instances, 12 SRAMs. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 98,230 cells synthesized, 111,861 placed and routed
   * - 1.1 (r08)
     - 98,392 synthesized, 112,005 placed and routed
   * - 1.2 (r11)
     - 84,968 synthesized, 101,241 placed and routed, 816 of them spare cells and their ties
   * - 1.3 (r14)
     - 87,029 synthesized, 104,627 placed and routed, 816 of them spare cells and their ties
   * - 1.4 (r16)
     - 86,913 synthesized from the patched RTL; 104,627 placed and routed, release 1.3's cells, 35 spare gates now wired
   * - 1.5 (r19)
     - 84,270 synthesized, 101,723 placed and routed, 864 of them spare cells and their ties
   * - 1.6 (r22)
     - 82,895 synthesized, 98,339 placed and routed, 816 of them spare cells and their ties
   * - 1.7 (r25)
     - 86,508 synthesized, 102,448 placed and routed, 816 of them spare cells and their ties

Outline
~~~~~~~

Requirement: rectangle 2:1, long axis west-east; at most 5.13 mm² for 1.5 and 3.75 mm² for 1.6; release 1.6's die and pins for 1.7. State: met, frozen.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 2882.56 x 1441.28 um, 4.155 mm²
   * - 1.1 (r08)
     - the same, kept by the ECO
   * - 1.2 (r11)
     - the same, with every pin as in 1.0 ([frozen] ports, pins, pin order, outline)
   * - 1.3 (r14)
     - the same, with every pin as in 1.0
   * - 1.4 (r16)
     - the same, with base layers and every layer from Via3 up as in 1.3 ([frozen])
   * - 1.5 (r19)
     - 3071.56 x 1535.78 um, 4.717 mm² (ceiling 5.13 mm²), fixed at its RTL freeze; pins with release 1.0's names, edges, layers and order
   * - 1.6 (r22)
     - 2738.40 x 1369.20 um, 3.749 mm² (ceiling 3.75 mm², 9.8 % below 4.155 mm²), fixed at its RTL freeze; pins with release 1.0's names, edges, layers and order
   * - 1.7 (r25)
     - release 1.6's 2738.40 x 1369.20 um, 3.749 mm², with every pin at release 1.6's place, layer and shape

Utilization on the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requirement: 62 %; at most 62.5 % for 1.7. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 62.0 % (65.0 % routed)
   * - 1.1 (r08)
     - 65.0 % routed
   * - 1.2 (r11)
     - 62.0 % (63.0 % routed)
   * - 1.3 (r14)
     - 61.8 % placed (63.8 % routed)
   * - 1.4 (r16)
     - 63.8 % routed, as 1.3
   * - 1.5 (r19)
     - 62.1 % with the spares (65.6 % routed)
   * - 1.6 (r22)
     - 61.6 % with the spares (65.2 % routed)
   * - 1.7 (r25)
     - 62.37 % with the spares, at most 62.5 % (66.5 % routed)

Max transition
~~~~~~~~~~~~~~

Requirement: 0.8 ns data, 0.4 ns clock. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - no violation; clock pins 0.264 ns worst at slow
   * - 1.1 (r08)
     - no violation; clock pins 0.264 ns
   * - 1.2 (r11)
     - no violation; clock pins 0.337 ns worst at slow, register clock pins 94 ps at typical
   * - 1.3 (r14)
     - no violation; tree pins 0.353 ns worst at slow, register clock pins 103 ps at typical
   * - 1.4 (r16)
     - no violation; tree pins 0.353 ns worst at slow; new and branched nets 0.494 ns at most on the ECO's estimate
   * - 1.5 (r19)
     - no violation; data 0.796 ns worst at slow; tree pins 0.323 ns worst at slow, register clock pins 82 ps at typical
   * - 1.6 (r22)
     - no violation; data 0.763 ns worst at slow; tree pins 0.333 ns worst at slow, register clock pins 86 ps at typical
   * - 1.7 (r25)
     - no violation; data 0.751 ns worst at slow; tree pins 0.329 ns worst at slow, register clock pins 87 ps at typical

Signal layers
~~~~~~~~~~~~~

Requirement: Metal1 to Metal5. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - Metal2 to Metal5, TopMetal1 and TopMetal2 power only
   * - 1.1 (r08)
     - the same
   * - 1.2 (r11)
     - the same
   * - 1.3 (r14)
     - the same
   * - 1.4 (r16)
     - the same; the change on Metal1 to Metal3 only (masks Metal1, Via1, Metal2, Via2, Metal3 differ)
   * - 1.5 (r19)
     - the same
   * - 1.6 (r22)
     - the same
   * - 1.7 (r25)
     - the same

Static IR drop
~~~~~~~~~~~~~~

Requirement: 2 % per rail. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 0.130 % VDD, 0.141 % VSS
   * - 1.1 (r08)
     - 0.130 % VDD, 0.141 % VSS
   * - 1.2 (r11)
     - 0.128 % VDD, 0.088 % VSS
   * - 1.3 (r14)
     - 0.129 % VDD, 0.126 % VSS
   * - 1.4 (r16)
     - 0.129 % VDD, 0.126 % VSS
   * - 1.5 (r19)
     - 0.107 % VDD, 0.083 % VSS
   * - 1.6 (r22)
     - 0.115 % VDD, 0.077 % VSS
   * - 1.7 (r25)
     - 0.143 % VDD, 0.108 % VSS

Clock trunks
~~~~~~~~~~~~

Requirement: Metal4 and Metal5 at 0.40 um width, 0.42 um spacing. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 437 trunk nets, 0 pieces off the rule (runs/clock_trunks.txt)
   * - 1.1 (r08)
     - 437 nets, 0 off the rule (runs/clock_trunks_eco1.txt)
   * - 1.2 (r11)
     - 763 nets, 0 off the rule (runs/clock_trunks_lp.txt)
   * - 1.3 (r14)
     - 869 nets, 0 off the rule (runs/clock_trunks_150.txt)
   * - 1.4 (r16)
     - 869 nets, 0 off the rule, the record equal to 1.3's (runs/clock_trunks_eco2.txt)
   * - 1.5 (r19)
     - 829 nets, 0 off the rule (runs/clock_trunks_band256.txt)
   * - 1.6 (r22)
     - 793 nets, 0 off the rule (runs/clock_trunks_area.txt)
   * - 1.7 (r25)
     - 681 nets, 0 off the rule (runs/clock_trunks_area150.txt)

DRC, LVS, antennas
~~~~~~~~~~~~~~~~~~

Requirement: clean. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 0, pass, 0
   * - 1.1 (r08)
     - 0, pass, 0
   * - 1.2 (r11)
     - 0, pass, 0
   * - 1.3 (r14)
     - 0, pass, 0
   * - 1.4 (r16)
     - 0, pass, 0
   * - 1.5 (r19)
     - 0, pass, 0
   * - 1.6 (r22)
     - 0, pass, 0
   * - 1.7 (r25)
     - 0, pass, 0

Testbench, coverage, mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requirement: sign-off's bars. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 10 runs pass, 98.9 % lines and 96.1 % branches, 26 of 30 and 19 of 20 mutants caught
   * - 1.1 (r08)
     - the same counts on the patched RTL and bench
   * - 1.2 (r11)
     - 11 runs pass, 99.3 % lines and 96.2 % branches, 27 of 30 and 20 of 20 caught
   * - 1.3 (r14)
     - 11 runs pass at 6.666 ns, 99.5 % lines and 96.4 % branches, 27 of 30 and 19 of 20 caught
   * - 1.4 (r16)
     - 11 runs pass with the zero case, 99.5 % lines and 96.4 % branches, 27 of 30 and 19 of 20 caught, 3 hand-made mutants caught
   * - 1.5 (r19)
     - 12 runs pass with the band cases and the grid-ready watch, 99.5 % lines and 96.4 % branches, 27 of 30 and 19 of 20 caught, 3 hand-made mutants caught
   * - 1.6 (r22)
     - release 1.4's locked bench, 11 runs pass at 7.692 ns, 99.5 % lines and 96.4 % branches, 28 of 30 and 18 of 20 caught; one lane pair proved equal to two of release 1.4's lanes (``make area-proofs``)
   * - 1.7 (r25)
     - release 1.4's locked bench, 11 runs pass at 6.666 ns, 99.5 % lines and 96.4 % branches, 28 of 30 and 18 of 20 caught

ECO changes
~~~~~~~~~~~

Requirement: bounds of the ECO's own configuration. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.1 (r08)
     - 205 cells added (at most 220), 61 removed (at most 61), 0 moved (at most 0), 487 nets rerouted (at most 520), [frozen] ports, pins, pin order, outline, clock tree and placement unchanged
   * - 1.4 (r16)
     - 0 cells added, removed, resized or moved (at most 0), 80 nets rerouted, the 80 whose pins changed (exactly 80)

Power at the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requirement: reported for 1.0 and 1.1; at most 100.0 mW for 1.2, 1.5 and 1.6; at most 88.0 mW at 150 MHz for 1.7; at most 118.4 mW at 150 MHz for 1.3 and 1.4. State: met.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result
   * - 1.0 (r06)
     - 118.4 mW at the typical corner (estimate, zero-delay activity)
   * - 1.1 (r08)
     - 118.4 mW, 33.4 mW idle (r09)
   * - 1.2 (r11)
     - 89.4 mW, 12.3 mW idle
   * - 1.3 (r14)
     - 104.0 mW at 150 MHz, 14.9 mW idle
   * - 1.4 (r16)
     - 104.0 mW at 150 MHz
   * - 1.5 (r19)
     - 90.8 mW, 12.4 mW idle
   * - 1.6 (r22)
     - 69.0 mW, 12.0 mW idle
   * - 1.7 (r25)
     - 80.8 mW at 150 MHz, 13.9 mW idle


Flat timing across a hierarchy has nothing to judge here, because the block is one flat level. The kit's extra DRC rules and its density rules are not run, as the sign-off configurations state for a die of this size. The shift figures are sign-off's, the least of its setup, recovery and output checks in that mode. Earlier versions of this table gave the data setup item alone for release 1.0 and called it a change from r06, which was wrong (run r08 now says why).


RTL freeze and outlines
-----------------------

The RTL is frozen with 64 lanes (last RTL change in commit 84256a8). The scan-mapped standard-cell area on the floorplan is 1,594,646 um² and the macro area 868,149 um², so 62 % utilization needs a core of 3.972 mm², which the 2:1 outline of 2882.56 x 1441.28 um (core 2842.08 x 1398.60 um) gives. A change to the RTL from here on needs a reason from a report, a review or a failing test, written in its commit. Releases 1.1 to 1.6 change it only through patches (``eco/eco1/``, ``lp/rtl.patch``, ``s150/rtl.patch``, ``eco/eco2/rtl.patch``, ``band256/rtl.patch``, ``area/rtl.patch``), applied to copies. Release 1.6's outline was fixed at its RTL freeze (commit c526808) as the largest 2:1 die under its 3.75 mm² ceiling: its scan-mapped netlist measures 1,322,297 um² on the floorplan, its spares and ties 7,403 um² and its macros 868,149 um², which fill the core of 5,621 sites by 350 rows to 61.57 % (VIRDEN-CTM plan, Release 1.6). Release 1.5's outline was fixed at its own RTL freeze (commit eac820b): its scan-mapped netlist measures 1,478,823 um² on the floorplan, its spares and ties about 7,900 um² and its macros 1,323,524 um², so 62 % needs a core of 4.533 mm², which the 2:1 outline of 3071.56 x 1535.78 um gives (VIRDEN-CTM plan, Release 1.5).


Release 1.6 area
----------------

Release 1.6 takes 140,079 um² of scan-mapped cells out of release 1.4's RTL at 130 MHz (160,050 um², 10.8 %, against every flip-flop on ``sg13g2_sdfrbp_1``), with the same 64 lanes, widths, SRAMs, scan, clock gating and spares. Measured on the floorplan with ``scripts/area_split.py`` (run r21, ``make area-trial``):

.. list-table::
   :header-rows: 1

   * - Unit or class
     - Release 1.4's RTL (um²)
     - Release 1.6 (um²)
     - Change
   * - lane array
     - 889,190
     - 745,129
     - -144,061
   * - peak search
     - 221,952
     - 228,662
     - +6,710
   * - other units
     - 351,234
     - 348,506
     - -2,728
   * - flip-flops
     - 753,892 (11,224)
     - 635,548 (10,008, all q-only)
     - -118,344
   * - clock gates
     - 7,249 (235)
     - 6,261 (203)
     - -988
   * - lane multiply and accumulate
     - 485,163
     - 440,609
     - -44,554
   * - buffers and inverters
     - 38,935
     - 59,302
     - +20,367
   * - rest and ties
     - 177,136
     - 180,577
     - +3,441
   * - total
     - 1,462,376
     - 1,322,297
     - -140,079

The resolved 22-bit product took 109,499 um² out and the shared template leaf 34,241 um², and the q-only master in synthesis 4,418 um² more after the inverters that it adds back. Release 1.2's single accumulate lies within synthesis's own scatter of a few thousand um², and the area goal of synthesis changed nothing. The levers are measured one by one in the plan (VIRDEN-CTM plan, Release 1.6).


Release 1.7 levers
------------------

Release 1.7 runs release 1.6's RTL at 150 MHz in release 1.6's die and pins. Its levers were measured on cumulative variants at placement (run r24, ``make area150-trial``) against the floorplan check's 62.5 %, which leaves 33,165 um² over release 1.6's netlist:

.. list-table::
   :header-rows: 1

   * - Variant
     - Scan-mapped cells (um²)
     - Floorplan
     - Lane accumulate
     - Leaf to product
     - Sample to product
   * - release 1.6's RTL with release 1.3's settings and both lane margins
     - 1,356,021
     - 62.52 %
     - +0.485 ns
     - +0.305 ns
     - +0.335 ns
   * - with the end-select accumulate
     - 1,368,310
     - 62.86 %
     - +0.417 ns
     - +0.249 ns
     - +0.386 ns
   * - with the operand clock lead
     - 1,356,021
     - 62.52 %
     - +0.519 ns
     - +0.274 ns
     - +0.548 ns
   * - with a Booth recoder ahead of the leaf
     - 1,378,570
     - 63.15 %
     - +0.653 ns
     - -0.002 ns
     - +0.223 ns
   * - release 1.7: no lane margin, operand clock lead, reset trees by place
     - 1,350,734
     - 62.37 %
     - +0.243 ns
     - -0.010 ns
     - +0.362 ns

Slacks are at slow on placement estimates with the clock tree and no setup repair. The end-select accumulate and the recoder cost area without a gain and were not taken, so release 1.7 has no RTL change. The lane margins of release 1.3's synthesis overran 62.5 % and were set on neither register, and setup repair and the post-route ECO stage close the lanes on the routed layout (+0.190 ns at worst on the flow's extraction, run r25).


Open items
----------

These stand for releases 1.0.1 to 1.7.1 (run r31). ``signoff/pending`` holds no row, and the port register window check of releases 1.3.1, 1.4.1 and 1.7.1 finds every port register of both clocks within 0.1 ns of the mean arrival at slow and at fast (``make s150-port-window``, ``eco2-port-window``, ``area150-port-window``).

- Sign-off's mutant draw on releases 1.2.1 and later keeps one survivor in the repaired FLUSH count, ``flush_request`` stuck at 0 where the counted starts are marked, since the locked testbench has no FLUSH that close to a ``bf_first``. The project's FLUSH port test fails on it (``make port-tests-fails``), but sign-off does not run that bench, so the survivor stays in sign-off's count (VIRDEN-CTM verification, Port tests).
- Release 1.3.1 carries an antenna diode beside one SRAM address pin, listed in ``s150/flow/settings.tcl``, because sign-off's antenna check counts Metal2 on that net that the layout tool's check leaves out. The other releases pass sign-off's check without one, and no other net was compared between the two checks.
- The plan holds port registers to the window in releases 1.3 and 1.7 alone, and the other releases' flows do not. Their clk port registers lie from -0.092 to +0.194 ns of the mean arrival at slow and from -0.042 to +0.130 ns at fast: release 1.2.1's all late, +0.052 to +0.194 ns at slow, and release 1.6.1's up to +0.111 ns at slow and +0.130 ns at fast (VIRDEN-CTM integration notes). Their port timing is signed off on these arrivals. The shared ECO stage of these releases splits slow clock nets as release 1.3's does, and reads no port register after it.
- Release 1.3.1's ECO stage leaves one spare tie net of 102 clusters (cluster 74) wired above Metal3, which release 1.4's metal change could not cut; its plan does not use that cluster.
- Release 1.3.1's static drop at the workload is 0.220 % on VDD, against 0.134 % on the layout of run r28, at ``clkbuf_leaf_96_clk`` by the east edge (2853.6, 963.4 um). It is under 2 %, and its cause was not studied.
- The port budgets of the global route and ECO stages, and the slow corner's derate on the fast corner, are as recorded under the first builds and in the plan (VIRDEN-CTM plan, Next release, run r27). The corner budgets trial was not repeated on the repaired sources.
- Power comes from zero-delay activity, so glitch power is left out, and delay-annotated power was not run.
- Not run on the repaired releases: the kit's extra DRC and density rules, the kit's LVS of the hand-off netlists and seeded mutant draws.
- Mutant survivor 97 of releases 1.6.1 and 1.7.1 (``sum_valid`` stuck at 1) is still a miss of the locked testbench, refuted only by the lane pair proof (VIRDEN-CTM verification, Release 1.6).

Open items of the first builds
------------------------------

``signoff/pending`` held two rows of the project's own, which sign-off does not judge: the link registers of releases 1.3 and 1.4, and release 1.7's west input registers, against the plan's 0.1 ns window. The locked cells limit of 210,000 is a ceiling at twice the planned size of about 105,000 instances, and the planned size is judged under Targets and results, Size. What remains is listed here and in the documents:

- Mutants that no port shows, argued in the verification notes: the five survivors of release 1.0's default draw (release 1.2's default draw keeps two of them and adds a clock gate's test pin stuck at 1), and the survivors of the draws with seeds 2 and 3. All draws meet the bar on the RTL of releases 1.1 to 1.3. Release 1.3's added bench lines catch ``tracking`` stuck at 1, which release 1.2 left open. Release 1.3's draws bring five survivors in RTL that release 1.2 already had. Its bench lines now catch ``ev_amplitude`` without its reset, three more (``beam_open`` set on completion, ``job_loaded`` inverted, a state test in the converter's ``flat_q``) are argued with proofs of the units concerned, now kept in ``tests/proofs/`` (``make s150-proofs``, and ``make s150-proofs-fails`` on a visible mutant of each unit), and ``group_accumulate`` without its reset is argued and compared in simulation only, since no port shows it and no bench test can catch it (run r15, VIRDEN-CTM verification).
- Release 1.3's link registers lie -0.103 to +0.111 ns from the mean clock arrival at slow (-0.096 to +0.082 ns at fast), 11 ps outside the plan's 0.1 ns at slow (run r13, signoff/pending). Four further layouts reached 0.106 ns at best. Sign-off's own bound holds. Release 1.4 keeps release 1.3's clock tree unchanged, and with it the same figures.
- The worst setup path at slow of releases 1.3 and 1.4 is the recovery of the synchronized ``rst_n`` into the converter (+0.057 ns in both). We did not give the reset tree its own margin.
- Release 1.4's new and branched nets read at most 0.494 ns of transition on the ECO's estimate at slow (``product_q[21]``, whose branch runs about 200 um to spare cluster 31), against the plan's 0.5 ns, and sign-off's electrical check passes at 0.8 ns. The ECO's cluster roles are fixed in ``eco/eco2/eco2_patch.py`` by the numbers of release 1.3's spare report, so the stage fits release 1.3's layout alone.
- Release 1.4's ECO routes each branch from a pin of its net. Where the router could reach that pin only next to the via already on it, the stage takes the next of four pins of the net (run r16). Sign-off's routing check and DRC pass on the result, and no net needed a layer above Metal3.
- Release 1.2 leaves 1,483 flip-flops ungated, which take 8.0 mW at the workload (r11): 3.9 mW in the status block, encoder, register block and row FIFO and 2.4 mW in the front end. The register block's loads come straight from the AXI write ports and the row FIFO's skid and link registers' from ``gs_ready``, and no gate enable may come from a port. The status counters change on many conditions, and we did not gate them.
- Release 1.2's clock trunks are 35 % longer than release 1.0's (162.8 mm against 120.8 mm), because every gate takes a trunk. Its clock power fell by gating alone.
- The flow's final timing stage reads the parasitics before the constraints in every release (run r15), so that its port budgets count from the mean clock arrival with wires, as sign-off's do. Read the other way round it gave -0.120 ns at slow on release 1.3's layout, where sign-off reads +0.057 ns. At slow it now reads +0.879, +0.879, +0.456 and +0.112 ns on the layouts of releases 1.0 to 1.3, against sign-off's +0.869, +0.867, +0.401 and +0.057 ns. The flow's own timing and ECO stages extract with the layout tool's extractor, which reads about 70 ps of setup slower than sign-off at the slow corner. The hand-off SPEF is sign-off's extraction and gives sign-off's slack (VIRDEN-CTM integration notes, Hand-off views).
- The LVS netlists of the hand-off are not run through the kit's LVS here. Sign-off's LVS checks the GDS against the layout database.
- Release 1.5's least hold is +0.073 ns at fast, on the grid's bank enable into a 1024x64 read enable, and its worst data transition is 0.796 ns against 0.8 ns at slow (run r19). Both pass sign-off with little room.
- Release 1.5's bench sees a result reach the grid only by its effect at the ports (a link word, a drop bit, a completed FLUSH), because sign-off's bench may not reach inside the design. L (67 cycles) and the edges at the grid were read once with a probe in a scratch copy of the bench, which is not kept. The bench allows GRID_READY 16 cycles after the 1,024-cycle clear, a figure of the bench alone, and logs the margin of the earliest first beam without a bound on it. Its twelve runs are sign-off's limit, so a later case must join a run.
- Release 1.5's mutant survivors are release 1.4's (``count_down`` and ``group_first`` without reset, a clock gate's test pin stuck at 1, and ``beam_open``, which release 1.3's unit proof answers, ``make s150-proofs``). No drawn mutant lands in the band's widths, which the three hand-made mutants judge instead (VIRDEN-CTM verification, Release 1.5).
- Release 1.5's power and idle figures come from zero-delay activity, as in every release, so glitch power is left out.
- Release 1.6's mutant survivor 97 (``sum_valid`` of lane 45 stuck at 1) is not equivalent: after a pass the lane's accumulator drifts before the peak search's neighbour fetch. The lane pair proof refutes it, but the locked testbench shows no difference at the ports, so it stays a miss of that bench (VIRDEN-CTM verification, Release 1.6).
- Release 1.6's lane pair proof covers one pair and took the front end's clamp (no sample of -2048) and the broadcast's equal taps for a pair as assumptions. Release 1.7's proofs now cover both at the units' ports (``make area150-proofs``), but not the path from the front end through the echo buffers to the lane pair. The product identity is checked in one bounded step from a free state.
- Release 1.6's least hold is +0.085 ns at fast, on an echo memory address, and its worst data transition 0.763 ns against 0.8 ns at slow, at a hold buffer's input (run r22).
- Release 1.6 fills its core to 61.57 % on the floorplan, 0.43 points under 62 %, because the largest 2:1 die under the ceiling was kept for the spare grid of 102 clusters.
- Release 1.7's four west input registers (``input_first``, ``input_beam[5:3]``) lie +0.110 ns from the mean clk arrival at slow, 0.010 ns outside the plan's 0.1 ns, while the other 254 clk port registers lie within it and all within 0.092 ns at fast (run r25, signoff/pending). The ECO stage can delay an early leaf but not advance a late one, and two ways of lifting late leaves made the spread wider (run r24). Sign-off's own bound of 0.5 ns holds.
- Release 1.7 takes none of release 1.3's lane path margins, which the plan asked for, because with them the floorplan check reads 62.52 % or more against 62.5 % (run r24). Its least setup slack is +0.083 ns at slow on a ``bf_*`` input path, its least hold +0.099 ns at fast on a grid memory address, and its worst data transition 0.751 ns against 0.8 ns.
- Release 1.7's operand clock lead reaches -0.05 to 0.31 ns of the planned 0.5 ns, because a lead buffer may not hang on a clock gate's output net. The template leaf, behind its gate, gains least.
- The plan's routing bars (+0.3 ns placed on the lane and SRAM classes, +0.5 ns on the reset and port classes) were not met at placement without setup repair by any variant under 62.5 %. The layouts were routed with repair and judged on their routed figures (run r24).
- Release 1.7's flow keeps the ``gs_ready`` cone out of hold repair at the tree and ECO stages, because the flow's two-corner session padded it where the final timing, one corner at a time, gives it +0.37 ns of hold at fast (run r25). Its global route stage, release 1.0's, pads the cone all the same. The cause is the next item.
- Every release's global route and ECO stages read the constraints before their parasitics, so the register that the port budgets count from is picked on unloaded wires, and every two-corner session of the flow derates the fast corner as the slow one (run r27). In release 1.7 the first put the port budgets 0.13 ns early at fast at the global route stage, whose hold repair then padded the ``gs_ready`` and ``bf_*`` paths, and release 1.7's worst setup path (``bf_sample[8]``, +0.083 ns) runs through that padding. In releases 1.0 to 1.6 the early pick moved the budgets by 0.005 to 0.042 ns at fast. The second takes about 0.05 ns of hold at fast from every port path in every release. A trial layout of release 1.7's sources with each corner's budgets gains 0.17 ns at slow on both port classes and reads +0.127 ns of setup in sign-off (``make budgets-trial``). The change is recorded for the next release and is in no released tree (VIRDEN-CTM plan, Next release).
- On input paths no common clock path is removed between the register that the budgets count from and the capturing register, so at fast their data must cover the tree's early and late spread, the uncertainty and the flow's 0.1 ns hold margin. Even with each corner's budgets, some take a delay cell of about 0.9 ns at slow (run r27).
- Not run: the kit's extra DRC and density rules, the kit's LVS on the hand-off netlists and power from delay-annotated activity, on any release, and seeded mutant draws on release 1.7.


Commands
--------

The project needs these installed tools: ``signoff`` (the project's sign-off command, the only judge of sign-off), the synthesis, layout, simulation and equivalence tools named in ``tools/`` (versions and steps in ``tools/README.rst`` and ``tools/layout.rst``), Verilator, OpenROAD (pictures), KLayout (GDS), Python 3 and GNU make. All output goes to ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - the test command: lock, design and testbench checks, mutants, then the flow at full size through detailed routing with its checks, the early sign-off run on the placed design and equivalence of the routed netlist; then ECO 1.1's function checks, coverage and mutants on the patched copy, its ECO stages on the layout just built, their route check and equivalence with the patched RTL; then release 1.2's function checks, coverage and mutants, its flow from synthesis through detailed routing with the route check, equivalence of its routed netlist and the spare cell check; then the same for release 1.3, with its survivor proofs; then release 1.4's function checks, coverage, mutants and hand-made mutants, its ECO stage on the release 1.3 layout just built, its route check, equivalence with the patched RTL, ECO report with its failing inputs and the spare check with the used list; then release 1.5's function checks, hand-made mutants, coverage and mutants, its flow from synthesis through detailed routing with the floorplan check, the early sign-off run on its placed DEF, its final timing and route check, equivalence of its routed netlist and the spare check; then release 1.6's function checks, coverage, mutants and lane pair proofs, and its flow from synthesis through detailed routing with the same checks; then release 1.7's function checks, coverage, mutants, its lane pair, clamp and taps proofs with their mutants, the cycle comparison with release 1.6 and its failing copy, and its flow from synthesis through detailed routing with the same checks; and the port tests on every release's copy with their failing inputs (``make ci-ports``). The layouts and the function checks run as two streams side by side, and the layout stream takes over the remaining checks once its layouts are done (run r28)
   * - ``make signoff``
     - release 1.0: rebuilds to GDS through the ECO stage, runs the whole sign-off in both modes, then the project's own scripts and ``make handoff`` (``SIGNOFF_FLAGS=--record`` or ``--release`` pass on)
   * - ``make signoff-eco1``
     - release 1.1: builds release 1.0's layout, applies the ECO patches to a copy and synthesizes it, runs the ECO stages on release 1.0's final database, then its whole sign-off, the own scripts on its layout and ``make handoff-eco1``
   * - ``make signoff-lp``
     - release 1.2: builds release 1.0's final layout, which [frozen] compares with, and its copy from release 1.0's sources, the ECO 1.1 patches and ``lp/rtl.patch``, synthesizes and lays it out to GDS, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts on its layout and ``make handoff-lp``
   * - ``make signoff-150``
     - release 1.3: builds release 1.0's final layout, which [frozen] compares with, and its copy from release 1.2's with ``s150/rtl.patch`` and ``s150/bench.patch``, synthesizes and lays it out to GDS against ``s150/constraints/``, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts, the spare check and the port register window on its layout and ``make handoff-150``
   * - ``make signoff-eco2``
     - release 1.4: builds release 1.3's layout, applies ``eco/eco2/`` to a copy of release 1.3's sources and synthesizes it, runs the ECO stage on release 1.3's final DEF, the GDS and its per-layer comparison with release 1.3's, equivalence and the ECO report, then its whole sign-off, the own scripts, the spare check with the used list and the port register window on its layout and ``make handoff-eco2`` (views, LEF pins against release 1.0's, and the changed-mask list)
   * - ``make signoff-band256``
     - release 1.5: builds its copy from release 1.4's with the patches of ``band256/``, synthesizes and lays it out to GDS in its own outline against ``band256/constraints/``, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts, the floorplan check and the spare check on its layout and ``make handoff-band256`` (views, and LEF pins against release 1.0's names, edges, layers and order)
   * - ``make signoff-area``
     - release 1.6: builds its copy from release 1.4's with ``area/rtl.patch``, synthesizes and lays it out to GDS in its own outline against ``area/constraints/``, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts, the floorplan check, the spare check and the path classes on its layout, ``make handoff-area`` (views, and LEF pins against release 1.0's names, edges, layers and order) and its power split with the idle run
   * - ``make signoff-area150``
     - release 1.7: builds its copy from release 1.6's, synthesizes it with release 1.3's 150 MHz settings and lays it out to GDS in release 1.6's outline against ``area150/constraints/``, proves the routed netlist against its RTL, then runs its whole sign-off, the own scripts, the floorplan check, the spare check, the path classes and the port register window on its layout, ``make handoff-area150`` (views, LEF size and pins against release 1.6's, and against release 1.0's edges, layers and order) and its power split with the idle run
   * - ``make port-tests``, ``make port-tests-fails``, ``make ci-ports``
     - the FLUSH race and AXI order benches at the ports on release 1.0's RTL (``PORT_RTL`` and ``PORT_DIR`` give another copy), the same on release 1.0's RTL with the mends taken out and with the surviving start mutant, where each must fail on its own error, and both benches on all eight copies. Every release's own scripts run them on its copy
   * - ``make s150-port-window``, ``make eco2-port-window``, ``make area150-port-window``, ``make port-window-fails``
     - the port registers' clock latencies at slow and fast on sign-off's extraction, held to the 0.1 ns window with no register let outside, and the judge run on a planted fault, where it must fail; the judge failing on the latencies of run r28 (``tests/port_window/``)
   * - ``make area150-trial``, ``make area150-trial-power``
     - release 1.7's trial: every lever's variant placed with its tree and no setup repair, its floorplan check, area split and placed path classes, tabulated in ``build/area150_trial/table.txt``; the base variant's workload power
   * - ``make area150-proofs``, ``make area150-proofs-fails``, ``make area150-cycles``, ``make area150-cycles-fails``
     - release 1.7's lane pair, clamp and taps proofs and their refuted mutants; every port at every clk edge of every bench run compared between releases 1.6 and 1.7, and the comparison failing on outputs delayed by one cycle
   * - ``make area150-port-clocks``, ``make area150-port-clocks-fails``, ``make area150-lef-pins-fails``
     - release 1.7's port register clocks against the mean arrival, the same check failing at a window of 0.01 ns, and the LEF pin comparison failing on one moved pin
   * - ``make budgets-trial``, ``make budgets-reading``
     - the corner budgets trial: release 1.7's sources laid out with each corner's port budgets and derates in ``build/budgets_trial/``, its path classes, port register clocks and sign-off's slack, electrical, clock and power checks, tabulated against release 1.7 in ``build/budgets_trial/table.txt``; the global route stage's hold repair of releases 1.0 to 1.7 read as the flow reads it and with each corner's budgets, and release 1.7's final database in the flow's and sign-off's sessions (``build/budgets_trial/reading/``)
   * - ``make area-trial``, ``make area-trial-power``, ``make area-split``
     - release 1.6's trial: every lever's variant placed with its tree, its floorplan check, area split by unit and cell class and placed path classes, tabulated in ``build/area_trial/table.txt``; the baseline's workload power; the split of release 1.6's floorplan
   * - ``make area-proofs``, ``make area-proofs-fails``
     - the proof that a lane pair with its shared leaf equals two of release 1.4's lanes, and the same proof refuting visible mutants
   * - ``make band256-placed-paths``, ``make band256-paths``, ``make band256-power``, ``make band256-hand-mutants``
     - release 1.5's worst path of each class of ``band256/path_classes.txt`` on the placed design with its tree and on the final layout, its power split and idle run, and the bench failing on each of its three hand-made mutants
   * - ``make eco2-layout``, ``make eco2-report``, ``make eco2-xor``, ``make eco2-pictures``
     - release 1.4's ECO stage (``build/eco2/flow/``), its report of spares used, nets, counts and changed paths (``build/eco2/flow/reports/eco2.txt``), the per-layer GDS comparison (``reports/gds_xor.txt``) and the pictures with the used spares marked
   * - ``make eco2-report-fails``, ``make eco2-xor-fails``, ``make eco2-hand-mutants``
     - the ECO report, the spare check's used list and the splice failing on damaged inputs; the GDS comparison failing on a Metal4 and an Activ fault and passing a Metal2 change; the bench failing on each of the three hand-made converter mutants
   * - ``make s150-proofs``, ``make s150-proofs-fails``
     - the unit proofs of release 1.3's survivors 110, 94 and 91, and the same proofs refuting a visible mutant of each unit
   * - ``make s150-judge``, ``make s150-paths``, ``make s150-paths-fails``
     - release 1.3's placement with the tree and no setup repair, and the worst path of each class of ``s150/path_classes.txt`` on it or on the final layout (``build/s150/judge/paths/``, ``build/s150/flow/paths/``); the class report failing on damaged class lists
   * - ``make s150-power``, ``make s150-pictures``, ``make s150-rtl-diff``
     - release 1.3's power split and idle run, its pictures with the SRAM clock leads and port clock buffers, and its RTL against release 1.2's
   * - ``make lp-power``, ``make eco1-power``
     - sign-off's power of release 1.2 or 1.1 split by unit, category and clock gate, for the workload and for an idle run with no beams (``build/lp/power/``, ``build/eco1/power/``)
   * - ``make lp-rtl-diff``
     - ``build/lp/rtl.diff``, release 1.2's RTL against release 1.1's
   * - ``make lp-pictures``
     - release 1.2's layout pictures, and its clock gates and spare cells drawn over the die (``build/lp/flow/pictures/``)
   * - ``make lp-spares``, ``make lp-spares-fails``, ``make power-breakdown-fails``
     - the spare cell check on release 1.2's layout and on damaged inputs, and the power split failing on damaged inputs
   * - ``make function``
     - ``signoff run --only lock,design,bench``
   * - ``make``
     - synthesis to routing, reports, pictures, floorplan and route checks, early sign-off, equivalence
   * - ``make handoff``, ``make handoff-eco1``, ``make handoff-lp``, ``make handoff-fails``
     - the hand-off views of each release with their read-back, and the read-back failing on damaged views
   * - ``make eco1-layout``, ``make eco1-report``, ``make eco1-pictures``
     - ECO 1.1's layout, its report (``build/eco1/flow/reports/eco1.txt``) and pictures of its changed cells
   * - ``make check-floorplan-fails``, ``make check-route-fails``
     - plant faults and show the checks failing on each
   * - ``python3 model/make_cases.py``
     - regenerates the testbench cases in ``tests/cases/``

CI leaves to ``make signoff-eco1``, ``make signoff-lp``, ``make signoff-150``, ``make signoff-eco2``, ``make signoff-band256``, ``make signoff-area`` and ``make signoff-area150`` what it leaves to ``make signoff`` for release 1.0: the GDS, the whole sign-off (gate-level simulation, crossings, [frozen], timing at every corner, power, IR drop, DRC and LVS), the own scripts and the hand-off views.


Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``
     - top-level testbench
   * - ``model/``, ``tests/cases/``
     - reference model, case generator and generated cases
   * - ``constraints/``
     - SDC by mode
   * - ``flow/``
     - layout scripts, one per stage
   * - ``scripts/``, ``tests/own/``
     - own checks, the area split and the bad inputs they were seen to fail on
   * - ``tests/proofs/``
     - the unit proofs of release 1.3's mutant survivors, release 1.6's lane pair and release 1.7's lane pair, clamp and taps, with their mutants
   * - ``tools/``
     - everything that names the team's tools
   * - ``eco/``
     - ECO 1.1: patches of the RTL, model and testbench, the changed registers and its make include; ``eco/eco2/``, release 1.4: patches of the RTL, model and testbench, the ECO stage's scripts and its make include
   * - ``lp/``
     - release 1.2: its RTL patch, added cases and run, idle power case, stage scripts and settings in ``lp/flow/``, and its make include
   * - ``s150/``
     - release 1.3: its RTL and bench patches, constraints at 150 MHz, path classes, stage scripts and settings in ``s150/flow/``, and its make include
   * - ``band256/``
     - release 1.5: its RTL, model and bench patches, added cases and run, constraints with the 1024x64 read, path classes, outline, macro and pin scripts in ``band256/flow/``, and its make include
   * - ``area/``
     - release 1.6: its RTL patch, the trial variants' patches and table script, constraints, path classes, outline, macro and pin scripts, scan swap and spare pitch in ``area/flow/``, and its make include
   * - ``area150/``
     - release 1.7: constraints at 150 MHz, path classes, the trial's patches and table script, clock tree, ECO, placement and settings in ``area150/flow/``, and its make include
   * - ``budgets/``
     - the corner budgets trial on release 1.7's sources: its patch of the stage scripts, the corner budgets script, the readings, its table script and its make include
   * - ``tests/cycles/``
     - the cycle-for-cycle comparison of two releases' RTL at every port
   * - ``tests/ports/``
     - the FLUSH race and AXI order benches at the ports, their make include, the patch that takes the mends out and the start mutant
   * - ``tests/port_window/``
     - the port register latencies that run r28 read on releases 1.3.1, 1.4.1 and 1.7.1, on which the window check must fail
   * - ``signoff/``
     - sign-off configurations of the eight releases, locked limits and the pending list, which holds no row
   * - ``doc/``
     - plan, interface, integration notes, release record, review table, test plan
   * - ``runs/``
     - run table, run records, the clock trunk record and pictures
