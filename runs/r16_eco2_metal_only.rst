r16: release 1.4, the metal-only ECO on release 1.3
====================================================

Release 1.4 makes a thickness of 0 no reading and gives ID version 3, drawn in the metal of release 1.3 alone. This run records the patches, the ECO stage's tries on release 1.3's final DEF, the layout that came out and its recorded sign-off. Release 1.3's final DEF, 71ac7329..., was the start throughout and did not change.

Logic of the change
-------------------

The RTL patch adds ``nonzero = product_q[40:15] != 0`` and loads ``result_update`` with ``update_q && nonzero`` in SATURATE, and sets the ID's version byte to 3. Synthesis of the patched copy with release 1.3's script gave 86,913 cells.

In release 1.3's netlist ``result_update`` is loaded from an a22oi (``u_converter._5363_``) whose B1 input is ``update_q`` and whose B2 input is the SATURATE state (``net6482``), and ``s_axi_rdata[8]`` from an a21o (``u_register_block._1636_``) whose A1 input is the read value (``_0545_``). A random simulation of the netlist's logic, with the address bits held at 0 half the time, found two nets equal to the ID address decode, and an exhaustive run over ``s_axi_araddr[11:2]`` confirmed ``u_register_block._0153_`` and ``net16959``. No net in the converter equals an OR of more than four ``product_q`` bits, so the zero test taps all 26 bits.

The change was put on B2 and on A1:

- ``update_q``'s wire to B1 runs on Metal4 and Metal5, so moving B1 would have cut shapes above Via3 (the plan's hazard M3). ``net6482``'s stub to B2 is on Metal1 to Metal3.
- B2 takes SATURATE AND (``product_q[40:15]`` not 0). The a22oi then gives ``update_q`` and not zero in SATURATE and holds the register otherwise.
- A1 takes the read value OR the decode, as the NAND of their complements.

The equivalence check of the ECO's routed netlist against the patched RTL was EQUIVALENT (``make eco2-equivalence``), and so was sign-off's equiv and rtl.

Tries
-----

=== =============================================== ===================================================== ===========================================
Try Change                                          Result                                                Cause and next step
=== =============================================== ===================================================== ===========================================
1   Seven nearest clusters, NOR/AOI/NAND groups,    Routed with 31 router markers at spare pins            The tie wiring of clusters 15 and 32 runs over
    multiplexer ORs, all other wiring held                                                                their gate pins to the inverter and buffer
2   Clusters 15 and 32 used whole (inverter and     12 markers: other nets' Metal2 over ``nor2_33/Y``,    Final cluster uses its multiplexer, NAND and
    buffer take taps), so their tie nets are cut     ``a21oi_33/Y``, ``mux2_15/X`` and ``mux2_97`` S/A1     inverter; ID mux moved to cluster 96
3   As 2, with the new final cluster and ID mux     0 markers, but 8 nets short to others' existing       Each net's own wiring was not held, so
                                                    wiring in the flow's extraction (RCX-0572)            branches crossed each other's
4   Own wiring held except within 1 um of the       Clean; tapped ``product_q`` nets up to 0.575 ns,      Taps given to clusters by nearest distance
    start pin; passes for nets too near others      ``_0545_`` 0.550 ns, ``_0153_`` 0.533 ns at slow      from the driver, not from the nearest pin
5   Taps by a bottleneck assignment on the          Taps at 0.465 ns at most; ID nets still over 0.5 ns   ID decode crossed 160 um on its NOR, read
    distance from each tap's nearest pin                                                                  value 125 um on its NAND4
6   ID as NAND of complements at cluster 97, the    Every changed net at 0.472 ns at most; sign-off's     New vias landed beside the existing via on a
    decode crossing on a spare multiplexer's A0     parasitics failed on ``product_q[34]``, then routing  start pin (3 cut shorts, 14 Metal2 spacings),
                                                    with 17 same-net markers                              and a T junction left an open in extraction
7   Splice splits wires at every junction; each     Clean in 7 passes, 0 router markers; parasitics and   final
    net tries held then freed wiring at up to four  routing pass in sign-off
    start pins
=== =============================================== ===================================================== ===========================================

Two smaller tries fell between these. Before try 6, the read value was to cross through cluster 97's spare buffer and the decode through cluster 96's, but other nets' Metal2 lies over both buffers' outputs, and the passes did not close. Before try 7, every net's own wiring was held whole, and seven nets found no clean branch in four passes, since their start pins could then be reached only through other wiring.

The passes of the last try (build/eco2/flow/branches.json):

.. code-block:: text

   pass 1: 64 nets routed, 13 to route again
   pass 2: 13 nets routed, 4 to route again
   pass 3: 4 nets routed, 3 to route again
   pass 4: 3 nets routed, 1 to route again
   pass 5: 1 nets, the router found no access point
   pass 6: 1 nets routed, 1 to route again
   pass 7: 1 nets routed, 0 to route again
   router markers on the final branches: 0

The stage's own checks were each seen to fail: the splice on a branch without its vias ("no wire reaches spare_inv_33/Y"), the ECO report on a new net at 0.600 ns, and the spare check's used list on a used spare with an open input (``make eco2-report-fails``). In try 6 the splice's join check failed on ``net6482`` before the pins were counted as joining the wires that land on them, which was the check's fault and was fixed.

Spares and nets
---------------

The change uses 35 spare gates in nine clusters: 31 for the zero test (clusters 16, 31, 32, 33, 48, 49 and 50; 31 and 32 whole) and 4 for the ID (96 and 97). 577 spares stay free. The plan lists nine changed nets with shapes on Via3 or above in release 1.3 (``product_q`` bits 16, 17, 21, 22, 23, 24, 30, 31 and ``_0153_``). Each only gains a branch, and no stub on them was cut. From build/eco2/flow/reports/eco2.txt:

.. code-block:: text

   cells_added 0
   cells_removed 0
   cells_resized 0
   cells_moved 0
   nets_pins_changed 80
   nets_rerouted 80
   worst_transition_ns 0.494
   free_total 577 of 612

============================ ============================ ============ ==============
Net                          Driver                       Load (fF)    Transition (ns)
============================ ============================ ============ ==============
``product_q[21]`` (branch)   its register, sdfrbp_1       77.7 (31.6)  0.494 (0.208)
``product_q[19]`` (branch)   its register                 74.6 (25.5)  0.477 (0.170)
``_0153_`` (branch)          ID decode, nor2_1            35.4 (30.9)  0.469 (0.413)
``eco2_zero_or_27`` (new)    ``spare_mux2_49``            61.8         0.405
``eco2_zero_nor_7`` (new)    ``spare_nor2_32``            10.3         0.189
============================ ============================ ============ ==============

Release 1.3's figures are in brackets. These are the flow's extraction at slow. Every NOR and AND-OR-invert output stays at 10.3 fF or less.

Changed paths
-------------

Slack into the two changed registers, in ns, on the flow's extraction (func):

============================================= ============ ============ ============ ============
Endpoint                                      Setup slow   Hold slow    Setup fast   Hold fast
============================================= ============ ============ ============ ============
``result_update`` D, release 1.3              +2.701       +0.710       +4.925       +0.262
``result_update`` D, release 1.4              +2.648       +0.713       +4.908       +0.262
``s_axi_rdata[8]`` D, release 1.3             +1.688       +0.656       +3.967       +0.294
``s_axi_rdata[8]`` D, release 1.4             +1.317       +0.784       +3.838       +0.296
============================================= ============ ============ ============ ============

Masks
-----

The per-layer comparison with release 1.3's GDS (``make eco2-xor``) took 65 s on 4 workers:

.. code-block:: text

   differs  8/0 Metal1.drawing within (2318.370,455.095;2407.825,498.530)
   differs  10/0 Metal2.drawing within (2071.095,321.995;2419.785,1134.145)
   differs  19/0 Via1.drawing within (2072.065,322.465;2411.135,1121.915)
   differs  29/0 Via2.drawing within (2071.105,322.465;2419.775,1134.095)
   differs  30/0 Metal3.drawing within (2071.055,322.460;2419.825,1134.100)
   changed masks: Metal1 Metal2 Via1 Via2 Metal3
   PASS

The two Metal1 polygons (0.025 um² together) are the landings of new vias that reach past their start pins. The comparison was seen to fail on a copy of release 1.3's GDS with one Metal4 square added and on one with an Activ shape removed, and to pass a Metal2 change with Metal2 listed.

Sign-off
--------

``make signoff-eco2 SIGNOFF_FLAGS=--record`` on commit e54b0ce's sources took 18 min 53 s:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 402 s
   PASS  gatesim      22 of 22 items passed, 495 s
   PASS  routing      6 of 6 items passed, 645 s
   PASS  lvs          12 of 12 items passed, 935 s
   PASS  drc          3 of 3 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 978 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS virden_ctm_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

======================== ============================ ============================
Figure                   Release 1.3 (r14)            Release 1.4
======================== ============================ ============================
Setup slow, func         +0.057 ns                    +0.057 ns
Setup slow, shift        +0.405 ns                    +0.405 ns
Hold slow / fast         +0.252 / +0.098 ns           +0.254 / +0.099 ns
IR drop VDD / VSS        0.129 / 0.126 %              0.129 / 0.126 %
Power at the workload    104.03 mW                    104.03 mW
Coverage                 99.5 % lines, 96.4 % branches 99.5 % lines, 96.4 % branches
Mutants                  27 of 30, 19 of 20           27 of 30, 19 of 20
======================== ============================ ============================

Every own script passed on release 1.4's layout: derates, clock slew at every corner (0.353 ns at slow), the trunk record (869 nets, 0 pieces off the rule), TopMetal2 spacing, reset outputs, the scan shift of all 32 chains, and the spare check with the used list. That run wrote its trunk record over release 1.3's file, since the target still named it, and the two differed only in the line that names the DEF. Release 1.4 now has its own record, runs/clock_trunks_eco2.txt, and ``make eco2-trunks`` holds it equal to release 1.3's but for that line (seen to fail on a record with one trunk net fewer). ``make handoff-eco2`` read every view back, found 290 LEF pins with 372 shapes equal to release 1.0's, and wrote the changed-mask list.

Not checked
-----------

- The kit's extra DRC rules and its density rules, as for every release of this size.
- The hand-off LVS netlists through the kit's LVS.
- Idle power and the power split by unit of release 1.4. The function's change touches one flip-flop's next state, and the workload power reads as release 1.3's.
- The cluster roles of the zero test are written for release 1.3's spare report. On another layout the stage would need a new plan.
