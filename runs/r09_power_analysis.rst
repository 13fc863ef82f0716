r09: power of release 1.1 by unit, category and clock gate
==========================================================

Release 1.1 draws 118.4 mW in sign-off's power check, on the bench's workload run (two lines of 64 back-to-back beams) at the typical corner with sign-off's extraction. Release 1.2 must bring that figure to 100 mW or less. Before changing the RTL we split the figure by unit, by kind of cell and by clock gate, and measured what the block draws when it is configured and receives no beams.

scripts/power_breakdown.py does the split. It reads what sign-off's power check leaves in a run folder (the power of each instance in power/instances.tsv, the activity of each pin in activity/activity.tcl, report.json and the Liberty files that power/power.tcl names) and the final netlist, and adds up sign-off's figures. It computes no power of its own. It stops on any line or file that it cannot read and fails when its totals differ from report.json's power_mw by more than 0.1 %.

Runs
----

Every run uses release 1.1's final layout (build/eco1/flow/final.def and final.v). The input hashes in each run's report.json equal those of the recorded ECO 1.1 sign-off run (r08, build/signoff/eco1). The runs were made on the working tree at d5a16a9 and after, where release 1.1's sources and configuration are those of 127fd06.

======================== ============================================= ========================== =========
Sign-off run             Workload                                      Window                     Power
======================== ============================================= ========================== =========
virden_ctm_eco1 (r08)    test=workload, 128 beams                      whole run, 784,069 ns      118.41 mW
virden_ctm_eco1_idle     idle case, configured, no beam                7,692 to 61,536 ns         33.43 mW
virden_ctm_eco1_tail     test=workload, its last stretch without beams 766,892 to 781,507 ns      33.43 mW
======================== ============================================= ========================== =========

A power-only rerun of release 1.1's own configuration gave 118.406 mW again, with every per-instance figure the same. OUT below stands for a scratch folder under build/::

    signoff run signoff/virden_ctm_eco1.toml --only power --out $OUT/eco1_power -j 4
    python3 scripts/power_breakdown.py build/signoff/eco1 build/eco1/flow/final.v -o $OUT/r09_breakdown.txt
    python3 lp/idle/make_idle.py build/eco1/src/model signoff/virden_ctm_eco1.toml $OUT/idle_src
    signoff run $OUT/idle_src/virden_ctm_eco1_idle.toml --only power --out $OUT/idle_eco1 -j 4
    python3 scripts/power_breakdown.py $OUT/idle_eco1 build/eco1/flow/final.v -o $OUT/r09_breakdown_idle.txt

Each power-only run took 4 to 5 minutes, most of it in the power analysis. The script takes about 10 s and 0.4 GB on a run folder.

The idle run
------------

No case of the bench leaves the block without beams for long. Every case ends with the ``end`` command, which waits until the outputs have been quiet for 2,000 cycles and then reads back every register. We therefore generated a case. lp/idle/make_idle.py imports release 1.1's model and case builder from the folder given on its command line and adds the case ``idle``: the standard setup with ENABLE set (12 writes), ``wait 8000`` and ``end``. It writes the case files, a copy of the design description with an eleventh bench run named ``idle``, and a full copy of signoff/virden_ctm_eco1.toml that names that description and adds::

    [power]
    workload = "idle"
    from_ns = 7692.000
    to_ns = 61536.000

A full copy is needed because the design key of an included file cannot be replaced. The generated files stay in build/. The window runs from clk cycle 1,000 to cycle 8,000. The slowest of the model's timing profiles ends the configuration at cycle 504, and the wait cannot end before cycle 8,000. A bench-only run of the generated configuration passed all 11 runs on the RTL, the idle run ending its read-back at cycle 8,497, and the idle run passed again on the final netlist inside the power check.

As a cross-check, virden_ctm_eco1_tail is a scratch configuration that includes signoff/virden_ctm_eco1.toml and holds only a [power] table with from_ns = 766892.4 and to_ns = 781507.2. That is the workload run's last 1,900 quiet cycles, after its flush and before its read-back. In both windows activity.tcl gives no transition on ``bf_valid``, ``bf_first``, ``ev_valid``, ``gs_valid`` or the AXI valid signals. The two idle figures agree within 0.03 % (33.426 and 33.434 mW).

Note that the bench drives a new random ``bf_sample`` and ``bf_beam`` word in every cycle in which ``bf_valid`` is low (about 6.5e7 transitions/s on each bit in both windows). The front end's input logic therefore still switches in the idle run, which accounts for its 0.44 mW of logic.

Power by unit
-------------

The report lists each unit's power by category. The totals, in mW, with leakage included:

======================= ========= ======= ========= =======
Unit                    Workload  Share   Idle      Share
======================= ========= ======= ========= =======
front end and gates     4.406     3.7 %   3.377     10.1 %
echo buffers            3.053     2.6 %   0.084     0.3 %
template broadcast      2.562     2.2 %   0.000     0.0 %
lane array              66.906    56.5 %  0.012     0.0 %
peak search             7.993     6.8 %   9.211     27.6 %
rest of correlator      2.981     2.5 %   3.077     9.2 %
divider and converter   0.163     0.1 %   0.040     0.1 %
grid                    2.033     1.7 %   2.249     6.7 %
row FIFO                2.816     2.4 %   2.819     8.4 %
register block          0.628     0.5 %   0.628     1.9 %
status block            1.013     0.9 %   1.031     3.1 %
encoder                 0.784     0.7 %   0.792     2.4 %
event output            0.351     0.3 %   0.379     1.1 %
clock network           22.415    18.9 %  9.710     29.0 %
other                   0.304     0.3 %   0.017     0.1 %
total                   118.406   100 %   33.426    100 %
======================= ========= ======= ========= =======

Cells are placed in the unit that their name begins with. The clock network unit holds every clock tree buffer and inverter and all 57 clock gates, whatever their names. Repair, hold, tie, port and antenna cells, and the top level's own cells, take the unit of the loads on their output nets, followed through further such cells. Where those loads lie in more than one unit or include a port, the cell goes to other (1,765 cells, 0.23 mW in the workload). Synthesis named most of the lanes' and the peak search's combinational cells at the correlator level. Each such cell goes to the lane array, the peak search or the template broadcast when all its loads lie in that part, which moved 57,616 cells (17.0 mW) to the lane array and 12,720 (0.87 mW) to the peak search. The 1,661 correlator cells whose loads are spread stay in the rest of the correlator.

Power by category
-----------------

The clock network is every buffer, inverter and clock gate on a net traced from ``clk`` and ``pclk`` through buffers, inverters and the CLK to GCLK path of the sg13g2_slgcp cells. A flip-flop is gated when at least one clock gate lies on its clock path. Dynamic power in mW, leakage apart:

=================== ====== ========= ======= ======== =======
Category            Cells  Workload  Share   Idle     Share
=================== ====== ========= ======= ======== =======
clock network       1,939  22.414    18.9 %  9.709    29.0 %
gated flip-flops    6,950  51.345    43.4 %  0.058    0.2 %
ungated flip-flops  4,274  20.647    17.4 %  23.194   69.4 %
logic                      21.743    18.4 %  0.442    1.3 %
SRAMs               12     2.234     1.9 %   0.000    0.0 %
leakage                    0.024     0.0 %   0.023    0.1 %
total                      118.406           33.426
=================== ====== ========= ======= ======== =======

Logic counts 98,842 netlist cells and the 139,083 fill cells of the layout, which carry no power. The categories add up to sign-off's own groups to the last printed digit, in both runs. From the workload's report::

    sign-off group  sign-off    here  categories
    clock             22.415  22.415  clock network
    sequential        72.001  72.001  gated flip-flops, ungated flip-flops
    combinational     21.755  21.755  logic
    macro              2.236   2.236  SRAMs

Flip-flops
----------

Of the 11,224 flip-flops, 6,950 (61.9 %) are behind a clock gate.

======================= ========== ============= =======
Unit                    Flip-flops Behind a gate Share
======================= ========== ============= =======
front end and gates     814        298           36.6 %
echo buffers            87         72            82.8 %
template broadcast      294        294           100 %
lane array              5,824      5,824         100 %
peak search             1,652      0             0 %
rest of correlator      564        12            2.1 %
divider and converter   361        354           98.1 %
grid                    403        0             0 %
row FIFO                569        64            11.2 %
register block          257        32            12.5 %
status block            185        0             0 %
encoder                 142        0             0 %
event output            68         0             0 %
other                   4          0             0 %
======================= ========== ============= =======

Clock gates
-----------

The report lists each of the 57 gates with its flip-flops, the duty and toggle rate of its GATE pin, its GCLK duty and the power of what lies behind it. Opens is the number of GCLK rising edges per CLK rising edge. By group, for the workload (mW with leakage, the gate and its tree apart from its flip-flops):

================================ ===== ========== ============= ================ ============= ==========
Group                            Gates Flip-flops Enable duty   Enable toggles/s Gate and tree Flip-flops
================================ ===== ========== ============= ================ ============= ==========
lane groups                      8     5,824      0.9645        5,102            11.623        48.331
correlator datapath              1     306        0.9645        5,102            1.014         2.421
converter                        1     354        0.0553        326,500          0.046         0.108
buffer sets record gate          1     276        0.0025        653,000          0.004         0.007
echo buffers (inferred)          18    72         0.121-0.360   490,000-980,000  0.058         0.227
row FIFO (inferred)              14    64         0.0003        2,551            0.027         0.000
front end (inferred)             6     22         0.0013-0.9644 5,102-326,500    0.030         0.255
register block (inferred)        8     32         below 0.0001  0-2,551          0.008         0.000
================================ ===== ========== ============= ================ ============= ==========

The gate of each group opens in the same share of cycles as its enable duty. The correlator datapath gate clocks the template broadcast and the correlator's ``search_sample``. The record gate clocks the buffer sets' head and second context and gate registers. The inferred gates clock the echo RAMs' and the row FIFO halves' ``read_data_q``, the front end's ``input_sample`` (four gates, enabled by ``bf_valid`` through a buffer) and ``input_beam`` (two, enabled by ``bf_first`` and ``bf_valid``), and 32 of the register block's ``cfg`` bits. In the idle run every enable stays low and no gate opens. The 57 gates and their trees then draw 0.10 mW.

Where the power goes
--------------------

- The lane array takes 66.9 mW of the workload's 118.4 mW, with 48.3 mW in its flip-flops and 18.6 mW in its multiply-accumulate logic. Another 11.6 mW is the clock tree behind the lane gates. Because the beams come back to back, the lane gates open in 96.45 % of cycles and close only between the two lines. The lanes' datapath registers change in 10 % (``accumulator``) to 47 % (``search_sample``) of cycles, and the lanes are busy while the gate is open.
- The clock network takes 22.4 mW, of which 12.8 mW lies behind the gates and 9.6 mW is the part of the tree that never stops. That part stays in the idle figure (9.7 mW).
- The 4,274 ungated flip-flops take 20.6 mW in the workload and 23.2 mW idle, almost all internal power at their clock pins. A flip-flop's clock-pin energy depends on the D and Q levels that it holds (the conditions of its Liberty tables). An ungated bank therefore need not read the same in both runs.
- With no beams the block draws 33.4 mW, 28 % of the workload's figure. The clock network and the ungated flip-flops make 32.9 mW of it.

The levers are the ungated registers that load seldom. Among the ungated flip-flops, 109 banks have an enable in synthesis (their names end in a DFFE cell type) and change in fewer than 1 % of their clock cycles. Together they hold 3,715 flip-flops and take 17.1 mW in the workload and 20.1 mW idle. The largest of them:

=========================================== ========== ======== ============= ========
Bank                                        Flip-flops Workload Changes/cycle Idle
=========================================== ========== ======== ============= ========
u_correlator.u_peak_search.g_level[*].nodes 1,332      5.509    0.0027        7.426
u_row_fifo.tags                             256        1.428    0.0000        1.428
u_grid.g_bank[*].u_bank.read_data_q         256        1.255    0.0001        1.427
u_front_end.beam_context                    210        1.167    0.0000        1.171
u_row_fifo.skid_data                        96         0.536    0.0000        0.536
u_register_block.cfg (pclk, ungated part)   178        0.497    0.0000        0.497
u_correlator.current_context                90         0.487    0.0000        0.502
u_correlator.peak_context                   74         0.403    0.0000        0.412
u_correlator.peak_1 and peak_2              186        0.742    0.0005        1.036
u_correlator.u_peak_search.best, first_peak 186        0.740    0.0020        1.036
u_correlator.current_gate, peak_gate        96         0.535    0.0000        0.536
u_front_end.gate_position                   51         0.289    0.0000        0.284
u_row_fifo.skid_row                         48         0.268    0.0000        0.268
=========================================== ========== ======== ============= ========

The status block's ``status`` bank (166 flip-flops, 0.91 mW, no change in either run) belongs here too, though only part of it has an enable. Changes per cycle count transitions of Q, and a load of an unchanged value does not show. A low figure says that a bank seldom takes a new value, and it bounds from below how often its enable is asserted.

The script's own checks
-----------------------

The script was seen to fail on each bad input. The two small ones are kept in tests/own/power_breakdown/::

    $ python3 scripts/power_breakdown.py build/signoff/eco1 build/eco1/flow/final.v --instances tests/own/power_breakdown/instances_cut.tsv
    power_breakdown: ERROR tests/own/power_breakdown/instances_cut.tsv: the last line has no end (truncated?)
    $ python3 scripts/power_breakdown.py build/signoff/eco1 build/eco1/flow/final.v --activity tests/own/power_breakdown/activity_garbled.tcl
    power_breakdown: ERROR tests/own/power_breakdown/activity_garbled.tcl:21: cannot read 'set "::so::activity(u_converter.u_clock_gate.u_cell.GATE)" {326502}'

Both exit with status 2 and write no report. Two more were made from the full table in the scratch folder. With the last row removed it stops on ``u_status_block.tracking$_DFF_PN0_ of the netlist has no row in instances.tsv``. With one clock buffer's internal power raised a hundredfold, and its total with it, it exits with status 1::

    power_breakdown: FAIL the sum over instances.tsv, 120.298 mW, is not within 0.1 % of power_mw 118.406 mW

Not checked
-----------

- Glitch power, which sign-off's activity leaves out, and every corner but the typical one.
- An idle bus. The bench's random words on ``bf_sample`` and ``bf_beam`` while ``bf_valid`` is low make the idle figure slightly high in the front end.
- How often the ungated banks' enables are asserted. Only Q transitions were read.
- The unit of the 1,765 flow cells whose loads are spread, and of the 1,661 correlator cells left in the rest of the correlator, beyond the rule above.
- Release 1.2, whose power is its own runs' to measure.
