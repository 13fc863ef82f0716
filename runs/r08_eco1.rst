r08: ECO 1.1 on release 1.0's routed database
=============================================

ECO 1.1 rounds the thickness to nearest and reads version 2 in the ID register. Release 1.0's RTL and scripts stay as they were. The RTL, model and testbench changes are patches in eco/eco1/, which make applies to a copy in build/eco1/src/, and the copy is synthesized with release 1.0's script and settings. The ECO stages then work on release 1.0's final database:

- ``flow/eco_cones.py`` takes the fan-in cones of the 18 changed registers (``result_thickness[15:0]`` and ``s_axi_rdata[9:8]``, listed in eco/eco1/registers.txt) from the new netlist, up to registers, SRAMs, clock gates and ports.
- ``flow/eco1_patch.tcl`` builds those cones in the database and connects them to the registers' D pins. It then sweeps what no longer drives anything and places the new cells in free sites with every other cell locked. Slew and capacitance are repaired on the cones' nets alone, after which only the touched nets are routed and the fill is laid again.
- ``flow/eco.tcl``, release 1.0's repair stage, runs unchanged on the result, and so do the final views and timing.

The sign-off configuration signoff/virden_ctm_eco1.toml includes the locked limits under the ECO's name and runs the patched bench. equiv proves the layout against the new netlist, and [frozen] compares the layout with release 1.0's final DEF.

What decided the stages
-----------------------

The first patch connected input ports straight to the cone, and its repair stage padded hold. Sign-off of that layout failed electrical::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst eco1_159/A 0.8471 ns (at most 0.8), eco1_158/Y 0.8455 ns (at most 0.8)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_arvalid

The repair stage had also added 170 delay cells and resized 10, although every end already met the 0.05 ns hold margin at both corners. The layout tool's hold repair pads ends that meet the margin narrowly. We made three changes:

- A port leaf now hangs on the net after the port's buffer, which hold repair in release 1.0 had turned into a delay cell on ``s_axi_arvalid``.
- The patch repairs slew and capacitance on the new cones' nets with every other net and cell held. After a second failure at 0.851 ns on a 470 um cone net, which placement estimates had read at 0.68 ns, those nets are held to 0.5 ns.
- ``flow/eco.tcl`` repairs hold only where an end is below the margin at either corner. Release 1.0's layout (fast hold +0.032 ns before its ECO) still takes the repair, and its final DEF came out unchanged.

After these the repair stage finds nothing to do.

The check of the ECO was seen to fail. Release 1.0's routed netlist against the patched RTL gave NOT-EQUIVALENT at ``s_axi_rdata[8]``, with the ID read bits ``_4915_[8]`` and ``_4915_[9]`` among the points that differ. The ECO's routed netlist against the same RTL gave EQUIVALENT.

ECO report
----------

build/eco1/flow/reports/eco1.txt, from the flow's figures on its own extraction with both corners in one session::

    figure                     release   patched  repaired
    setup_slow_ns                0.879     0.879     0.879
    hold_fast_ns                 0.092     0.092     0.092
    hold_slow_ns                 0.201     0.201     0.201
    slew_violations                  0         0         0
    capacitance_violations           0         0         0
    registers_changed 18
    cells_added 205 (191 in the cones, 14 buffers on their nets, 0 by repair)
    cells_removed 61 (61 swept, 0 by repair)
    cells_resized 0
    nets_rerouted 357 by the patch, 0 by repair

Sign-off's [frozen] figures count 205 cells added, 61 removed, 0 resized, 0 moved and 487 nets rerouted. The router also moved wires of neighbouring nets, among them 0.42 um on one clock trunk (``clknet_7_34__f_clk``), which stays on the trunk rule. Ports, pins, pin order, outline, clock tree and placement pass, and the 61 removed cells are the configuration's listed exceptions. The goals of the ECO bound these figures at 220 added, 61 removed, 0 moved and 520 nets rerouted.

The changed cells are drawn in runs/pictures/r08_changed.png over the whole die, with a zoom on the converter in runs/pictures/r08_changed_converter.png. New cells are green and the changed registers yellow. The thickness cone lies beside its registers in the converter, near the south-east corner. The ID cone is spread over about 500 um of the register block under the north SRAM banks, because it reads registers across it.

Sign-off
--------

``make signoff-eco1 SIGNOFF_FLAGS=--record`` in the working tree (1,116 s) ended::

    PASS  frozen       7 of 7 items passed, 381 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_beam_cycles=768 bench_event_latency_cycles=5 synth_cells=98392 die_area_um2=4.1546e+06 ... setup_slack_ns=0.86685 hold_slack_ns=0.088015 ...
    SIGNOFF PASS virden_ctm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Worst slack by mode in sign-off's reports. Release 1.0's column comes from the release run below, on the fresh clone:

=============================== ================================ ================================
Figure                          Release 1.0                      Release 1.1
=============================== ================================ ================================
Setup, func, slow corner        +0.869 ns                        +0.867 ns, ``gs_ready`` to ``u_row_fifo.skid_row[42]``
Setup, shift, slow corner       +2.866 ns                        +2.878 ns, ``prst_n`` to ``u_front_end.beam_context[55]``
Recovery, shift, slow corner    +1.732 ns                        +1.732 ns, ``rst_n`` to ``u_front_end.u_buffer_sets.head_context[3]``
Hold, func and shift, fast      +0.088 ns                        +0.088 ns, ``u_grid.bank_enable[1]`` to an SRAM's A_REN
Hold, func and shift, slow      +0.261 ns                        +0.261 ns
=============================== ================================ ================================

The shift setup row above is sign-off's data setup item alone. Run r06 recorded +1.732 ns as the shift setup of the same layout, and that is the recovery check of sign-off's shift report at the slow corner, from ``rst_n`` to the reset pin of ``u_front_end.u_buffer_sets.head_context[3]``. Sign-off's figure for the shift setup slack is the least of its setup, recovery and output items, 1.732 ns for both releases. No input changed between the runs: the shift report is the same byte for byte in the r06 and r08 clones and in a later run of the slack check on the same DEF, all with sign-off 1.6d. An earlier version of this record said that the two runs differed and that the cause was not found, which was wrong. Every other figure of release 1.0 agrees with r06.

The project's own scripts on release 1.1's layout all passed: derates (13 items), clock-pin slew (0.264 ns worst at slow, 0 of 15,114 pins over 0.4 ns), the trunk record (runs/clock_trunks_eco1.txt, 437 nets, 0 pieces off the rule), TopMetal2 spacing, the four-state reset check on the patched RTL and scan shift through all 32 chains of the routed netlist. ``make handoff-eco1`` read back every view of release 1.1 (124 items).

Release run
-----------

A fresh clone of commit 127fd06, with an empty build/ and only the installed tools, ran these in order, in 2,323 s in all:

- ``make signoff`` (982 s): SIGNOFF PASS for ``virden_ctm``, 30 checks with the record check among them, so release 1.0's rows of runs/signoff.csv still hold. Every own script passed, and the final DEF is r06's byte for byte.
- ``make handoff`` (69 s): every view of release 1.0 read back, 124 items.
- ``make signoff-eco1 SIGNOFF_FLAGS=--release`` (1,232 s): release 1.0's layout, the ECO and its views, then the sign-off at the release bars, the own scripts and ``make handoff-eco1``. The final DEF equals the recorded run's, and no committed file changed. The end of the report::

      PASS  frozen       7 of 7 items passed, 356 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS virden_ctm_eco1: 31 passed; not applicable: rebuilt, levels, faults

  Every own script passed on release 1.1's layout, and its 124 hand-off items read back.
- ``make handoff-fails`` (40 s): the read-back failed on each of the six damaged views (SPEF net, Liberty pin, shift Liberty ``scan_out`` arc, LEF pin, LEF supply layer, truncated GDS).

The hand-off SPEF now comes from sign-off's own extraction. Timed at the slow corner in the functional mode on release 1.0's layout, it gives +0.867 ns of setup and +0.260 ns of hold. The layout tool's extraction shipped with release 1.0 gave +0.797 ns and +0.229 ns, and sign-off reads +0.869 ns and +0.261 ns (doc/integration.rst, Hand-off views).

Not checked
-----------

- The kit's extra DRC rules and density rules, left out as for release 1.0.
- The LVS netlists of either release through the kit's LVS.
- The cone repair held every existing net, and the tool warned that 159 of them drive slews above the cones' 0.5 ns target (RSZ-9430). Those nets are release 1.0's and meet sign-off's 0.8 ns limit.
- Mutants drawn with seeds 2 and 3 catch 24 and 23 of 30 over all modules, and their survivors, all in logic that both releases share, are not argued.
