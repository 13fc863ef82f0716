r07: release 1.0
================

A fresh clone of commit b612f1d, with an empty build/ and only the installed tools, ran ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make handoff-fails``. They took 1,138 s, 25 s and 35 s, about 20 minutes in all. The final DEF came out byte for byte as in r06, so the release figures are those of the closing layout.

The command's verdict at the release bars::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_beam_cycles=768 bench_event_latency_cycles=5 synth_cells=98230 die_area_um2=4.1546e+06
      core_area_um2=3.9749e+06 cell_area_um2=1.7153e+06 wire_length_um=5.6943e+06 power_mw=118.4
      period_ns=7.692 setup_slack_ns=0.8685 hold_slack_ns=0.087991 timed_endpoints=50545 ...
    SIGNOFF PASS virden_ctm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check notes that a release of over 10,000 cells leaves out the kit's extra rules, and that density was not checked. The record check found every main figure within 2 % of runs/signoff.csv, which r06 wrote. Every one of the project's own scripts passed, with the same figures as in r06.

``make handoff`` built these views in build/handoff/ and read each one back (PASS on all 82 items):

=================================== ============ ===========================================
View                                Size         Read back
=================================== ============ ===========================================
virden_ctm.gds                      142 MB       equal to the final GDS, header and end
virden_ctm.lef                      132 kB       die size, all 288 ports, TopMetal2 supply pins
virden_ctm_slow_1p08V_125C.lib      689 kB       black box linked and timed
virden_ctm_typ_1p20V_25C.lib        693 kB       black box linked and timed
virden_ctm_fast_1p32V_m40C.lib      690 kB       black box linked and timed
virden_ctm.v                        22 MB        linked with the cell and SRAM views
virden_ctm_lvs.v                    26 MB        linked, every supply pin on its net
virden_ctm_CORNER.spef (three)      184 MB each  every loaded net annotated at its corner
virden_ctm_func.sdc                 156 kB       read on the routed netlist, every query matched
virden_ctm_shift.sdc                97 kB        read on the routed netlist, every query matched
=================================== ============ ===========================================

``make handoff-fails`` then showed the read-back failing on each planted fault::

    check fails on handoff_spef: FAIL every loaded net annotated by virden_ctm_slow_1p08V_125C.spef, unannotated drivers 1 (...)
    check fails on handoff_liberty: FAIL Liberty pin for every port, 288 in all (bf_first)
    check fails on handoff_lef_pin: FAIL LEF pin for every port, 288 in all (ev_flag)
    check fails on handoff_lef_supply: FAIL VDD pin of use POWER with TopMetal2 straps across the die (0 straps, shapes on TopMetal1)
    check fails on handoff_gds: FAIL the GDS ends with ENDLIB

Not checked at this release: the kit's extra DRC rules and density rules, the LVS netlist in the kit's LVS, and shift timing through the Liberty views, which model the functional mode only.
