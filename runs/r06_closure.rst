r06: closure with the trunk record, the ECO stage and the hand-off views
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` then ``make handoff`` ran on a fresh clone of commit ffa53b2, with build/ empty. They took 1,202 s and 25 s. The run rebuilt the block from synthesis through the ECO stage to GDS, ran the whole sign-off in both modes, then the project's own scripts, and recorded the figures in runs/signoff.csv. The final DEF came out byte for byte as the one built in the working tree.

What changed since r05:

- The locked limits now hold the beam figure to 768 cycles and the die area to the frozen outline, and the configuration's own beam goal is gone.
- Two trunk nets had a 3.84 um piece on Metal3 where a sink buffer stood beside its driver, and the router joined the two pins below the trunk layers. Every trunk net is now routed again from Metal4 up after the first detailed route. The longest trunk piece below Metal4 is 0.46 um, against the record's allowance of one row (3.78 um).
- The flow's extraction now takes the technology LEF's cut resistances. The RC settings had left vias at a tenth of those or less.
- The new ECO stage repairs limits, setup and hold on sign-off's extraction of the routed design and routes again only the nets it touched.
- The stall run stalls ``gs_ready`` at the end of every row, and the stall case drops three results above the band. Two more control mutants are caught.
- ``make handoff`` builds and reads back the LEF, Liberty, netlists, SPEF and SDC views.

The command's verdict::

    figures: bench_beam_cycles=768 bench_event_latency_cycles=5 synth_cells=98230 die_area_um2=4.1546e+06
      core_area_um2=3.9749e+06 cell_area_um2=1.7153e+06 wire_length_um=5.6943e+06 power_mw=118.4
      period_ns=7.692 setup_slack_ns=0.8685 hold_slack_ns=0.087991 timed_endpoints=50545 ...
    SIGNOFF PASS virden_ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO stage's report (reports/eco.txt)::

    figure           before      after
    setup_slow_ns      0.867      0.879
    hold_fast_ns      0.032      0.092
    hold_slow_ns      0.135      0.201
    cells_added 622
    cells_resized 49
    cells_removed 1
    nets_rerouted 1231

The 622 cells are delay cells on hold paths, most of them into the SRAM control pins. Asked for a margin of 0.1 ns, the same stage added 1,403 cells and reached 0.122 ns, in a trial on a copy of the build folder. We keep 0.05 ns, for the reasons in doc/plan.rst (Hold margin).

The ECO repairs in one session with the slow and fast corners loaded together, so that hold repair at the fast corner sees setup at the slow one and cannot break it. A session with several corners mixes the latencies of generated or divided clocks, and this block has none. The judgement of each corner comes from sessions with that corner alone, and they agree with the ECO's figures: hold at the fast corner reads +0.092 ns in the ECO's session, +0.106 ns in the flow's final timing and +0.088 ns in sign-off's.

========================================== ==================== ====================
Figure                                     r05                  r06
========================================== ==================== ====================
Sign-off verdict                           PASS                 PASS
Own scripts                                trunk record fails   all pass
Setup WNS func / shift, slow corner        +0.850 / +1.740 ns   +0.869 / +1.732 ns
Hold WNS slow / fast corner                +0.154 / +0.044 ns   +0.261 / +0.088 ns
Trunk pieces off the rule                  2                    0
Longest trunk piece below Metal4           3.84 um              0.46 um
Mutants, all draw                          26 of 30             26 of 30
Mutants, control draw                      17 of 20             19 of 20
Coverage, lines and branches               98.9 % and 96.1 %    98.9 % and 96.1 %
Placed and routed cells                    111,239              111,861
Cell area                                  1.710 mm2            1.715 mm2
Power at the workload, typical             118.2 mW             118.4 mW
Static IR drop, worst rail                 0.14 %               0.141 %
DRC, LVS, antennas                         0, pass, 0           0, pass, 0
========================================== ==================== ====================

The worst paths in sign-off's reports (build/signoff/full/timing)::

    func, slow corner, setup
    Startpoint: gs_ready (input port clocked by clk)
    Endpoint: u_row_fifo.skid_row[42]$_DFFE_PP_
                                            0.8685   slack (MET)

    shift, slow corner, setup
    Startpoint: rst_n (input port)
    Endpoint: u_front_end.u_buffer_sets.head_context[3]$_DFFE_PN0P_
                                            1.7323   slack (MET)

    func and shift, fast corner, hold
    Startpoint: u_grid.bank_enable[1]$_DFF_PN0_
    Endpoint: u_grid.g_bank[1].u_bank.u_macro
                              0.1543    0.9696   library hold time
                                            0.0880   slack (MET)

The shift path above is a recovery check, which sign-off's setup report holds beside the data checks. The worst data setup in shift is +2.866 ns, from ``prst_n`` (run r08).

The project's own scripts on the same layout and the command's parasitics:

- derates in every SDC: pass;
- clock-pin slew: pass, worst 0.264 ns at the slow corner, 0.209 ns typical, 0.175 ns fast, 0 of 15,114 clock pins over 0.4 ns in either mode;
- clock trunk record: pass, 437 trunk nets, 0 pieces off the rule (runs/clock_trunks.txt);
- TopMetal2 spacing (TM2.bR): pass;
- four-state reset check: pass;
- scan shift: pass, 32 chains of 259 to 355 flip-flops.

The hand-off read-back passed on every view (82 items). Not checked: the LVS netlist was not run through the kit's LVS, and the kit's extra DRC rules and density rules were left out, as the configuration states for a die of this size.

The routed layout with its wires is in runs/pictures/r06_routed_wires.png, with a small copy for the README.
