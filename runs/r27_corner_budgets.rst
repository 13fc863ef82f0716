r27: hold padding on the port paths, and the corner budgets trial
=================================================================

Release 1.7's worst setup path in sign-off is ``bf_sample[8]`` into its input register at +0.083 ns (run r25), and the path runs through a delay cell and a buffer that hold repair put in (``hold24034``, sg13g2_dlygate4sd3_1, 0.841 ns at slow, and ``hold24035``, 0.204 ns). With the fast corner alone, the worst ``bf_sample`` path reads +0.446 ns of hold at fast (below). Release 1.7's flow also keeps the ``gs_ready`` cone out of hold repair at the tree and ECO stages, because its two-corner sessions read those paths under the margin where the final timing, one corner at a time, reads +0.37 ns.

The readings below are on release 1.7's own databases (``make budgets-reading``), and the trial is a new layout of release 1.7's sources in build/budgets_trial/ (``make budgets-trial``), both at commit dee1aa6. No released tree's input was changed.

Where the padding went in
-------------------------

The delay cells on the port paths come from the global route stage, which is release 1.0's ``flow/global_route.tcl`` in every release. The tree stage's database (6_cts) has none of them, and its hold repair put in 481 buffers. The global route stage put in 2,121, of which 2,064 in its final hold repair with 2,004 ends under the 0.1 ns margin. That stage has no ``gs_ready`` exclusion, so the release's final layout carries hold cells on ``gs_ready`` paths too (``hold25776`` on ``gs_ready`` to ``gs_data[30]``).

Sessions side by side
---------------------

On the final database with the flow's extraction, the worst hold at fast of each port group, in ns. ECO session is both corners with the constraints read before the parasitics, as ``flow/eco.tcl`` reads them. Parasitics first is the same session with the constraints read after the SPEF. Fast alone, slow derates is the fast corner alone with the derates that the flow gives it. Fast alone is the fast corner alone with its own derates, as the final timing and sign-off read it.

============ =================== ====================================== ======= ======= ======== ======== ======
Ports        Session             Register the budgets count from        Launch  Input   Capture  Required Slack
============ =================== ====================================== ======= ======= ======== ======== ======
gs_ready     ECO session         peak search ``nodes[127]``             0.862   0.000   1.001    0.959    +0.319
gs_ready     parasitics first    broadcast ``group_template[32]``       0.866   0.000   1.001    0.959    +0.322
gs_ready     fast alone, slow    peak search ``nodes[373]``             0.864   0.000   1.001    0.959    +0.321
             derates
gs_ready     fast alone          row FIFO ``skid_data[2]``              0.865   0.000   0.953    0.911    +0.369
bf_sample    ECO session         peak search ``nodes[127]``             0.862   0.000   1.063    1.021    +0.394
bf_sample    parasitics first    broadcast ``group_template[32]``       0.866   0.000   1.063    1.021    +0.398
bf_sample    fast alone, slow    peak search ``nodes[373]``             0.864   0.000   1.063    1.021    +0.397
             derates
bf_sample    fast alone          row FIFO ``skid_data[2]``              0.865   0.000   1.015    0.973    +0.446
============ =================== ====================================== ======= ======= ======== ======== ======

Launch is the clock arrival at the register that the port budgets count from, to which the input delay of 0 is added. Capture is the late clock arrival at the capturing register. The register that each corner alone would pick arrives within 1 ps of the one that both corners pick, so the budgets of one corner are not applied at the other. The fast corner alone under the flow's derates reads as both corners together, so the session does not mix the corners' delays. The capture clock is 0.048 ns later in the flow's sessions than in sign-off's, because the flow reads the constraints as the slow corner and so puts the slow corner's late cell derate (1.1235) on the fast corner's delays, where sign-off puts 1.05. On input paths no common clock path is removed between the launch register and the capture register, so the whole capture latency takes the derate.

On the final database the register picked before the parasitics arrives within 0.004 ns of the one picked after them. At the global route stage's hold repair it does not. There the flow reads the constraints before the global routes, so the register is picked on wires without load, and it lies 0.13 ns ahead of the mean arrival at fast and 0.17 ns at slow once the routes are estimated:

.. code-block:: text

   == 1. the flow: constraints read before the parasitics, the slow corner's derates
   register that the port budgets count from: u_correlator.u_peak_search.g_level[1].nodes[127]$_DFF_P_/CLK
     slow: its arrival 1.750 to 2.060 ns, mean arrival 2.072 ns
     fast: its arrival 0.790 to 0.920 ns, mean arrival 0.993 ns
      0.000    0.788 v input external delay
      0.000    0.921 v u_row_fifo.word_taken$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     -0.236   slack (VIOLATED)
   == 2. constraints read again on the global routes
   register that the port budgets count from: u_correlator.u_lane_array.g_pair[29].u_pair.u_lower.product[10]$_DFF_P_/CLK
     fast: its arrival 0.920 to 1.070 ns, mean arrival 0.993 ns
      0.000    0.917 v input external delay
      0.000    1.049 v u_row_fifo.word_taken$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     -0.108   slack (VIOLATED)

Release 1.7's port paths at that point, in ns (step 3 puts the fast corner's late derate on every cell, so only its fast column applies):

=============================== ========== ========== ========== ============ ==============
Reading at the global route     gs_ready   bf_sample  gs_ready   bf_sample    Ends under 0.1
stage's hold repair             hold fast  hold fast  setup slow setup slow   ns at fast
=============================== ========== ========== ========== ============ ==============
1. as the flow reads it         -0.236     -0.231     +0.520     +1.957       2,105
2. constraints after the routes -0.108     -0.103     +0.343     +1.780       1,963
3. and the fast corner's derate -0.054     -0.045                             1,596
=============================== ========== ========== ========== ============ ==============

Causes
------

1. The global route and ECO stages read the constraints before their parasitics, so the register that the port budgets count from is picked on unloaded wires. On release 1.7's global routes it lay 0.13 ns early at fast, every port path read 0.128 ns less hold than it has, and setup at slow read 0.177 ns more. Hold repair padded 149 ``gs_ready`` ends and the ``bf_*`` ends, and the ECO stage, which reads the same way, left ``bf_sample[8]`` at +0.083 ns in sign-off. The tree stage and the final timing read the parasitics first.
2. Every two-corner session of the flow derates the fast corner as the slow one (``flow/corners.tcl`` says so). This takes 0.048 to 0.054 ns of hold at fast from every port path, and 19 % to 72 % of the ends under the margin at the global route stage are under it only because of that derate.

The first was named in run r15 for the final timing stage, which then read the parasitics first, but the repairing stages kept the old order.

Releases with the same faults
-----------------------------

Every release laid out from synthesis uses ``flow/global_route.tcl`` and ``flow/corners.tcl``, and its ECO stage (``flow/eco.tcl``, ``s150/flow/eco.tcl`` or ``area150/flow/eco.tcl``) reads the constraints before its extraction. Releases 1.1 and 1.4 are ECOs on the layouts of releases 1.0 and 1.3 and carry theirs. The same reading on each release's tree stage database:

======= ============================== ============================== ====================================
Release ``gs_ready`` hold at fast,     ``gs_ready`` setup at slow,    Ends under 0.1 ns at fast, after the
        flow / after the routes        flow / after the routes        routes / with the fast derate
======= ============================== ============================== ====================================
1.0     +0.119 / +0.109                +0.757 / +0.750                437 / 120
1.2     -0.085 / -0.095                +0.703 / +0.679                2,274 / 1,688
1.3     +0.159 / +0.164                +0.475 / +0.510                2,034 / 1,436
1.5     +0.210 / +0.168                +1.044 / +1.137                1,777 / 1,077
1.6     +0.061 / +0.049                +0.913 / +0.943                1,561 / 1,086
1.7     -0.236 / -0.108                +0.520 / +0.343                1,963 / 1,596
======= ============================== ============================== ====================================

In releases 1.0 to 1.6 the early pick moved the port budgets by 0.005 to 0.042 ns at fast and up to 0.093 ns at slow, in both directions. Only release 1.7 picked a register far from the mean. The fast corner's derate costs every release hold padding.

Trial
-----

``budgets/stages.patch`` changes release 1.7's tree, global route and ECO stages: each reads the constraints again once its parasitics are in hand (``corner_budgets`` in ``budgets/corner_budgets.tcl``), and the fast libraries' cells take the fast corner's late derate of 1.05 as library cell derates, which the timer applies to the fast corner alone. Variant ``budgets`` keeps release 1.7's ``gs_ready`` exclusion, and ``budgets_ready`` drops it. Both gave the same final DEF (292ff5c3...), because with each corner's budgets no ``gs_ready`` end fell under the margin. Path classes on the flow's extraction, and sign-off's ``slack``, ``electrical``, ``clocks`` and ``power`` checks (all passed) on the trial layout:

============================================== =============== ===============
Figure                                         Release 1.7     Trial
============================================== =============== ===============
``gs_ready`` setup at slow                     +0.125          +0.297
``bf_inputs`` setup at slow                    +0.217          +0.384
lane product setup at slow                     +0.190          +0.245
lane accumulate setup at slow                  +0.625          +0.461
Worst setup at slow, flow                      +0.117          +0.118
Worst hold at fast, flow                       +0.108          +0.093
Hold buffers added at the tree stage           481             185
Hold buffers added at the global route stage   2,121           1,660
Hold buffers added at the ECO stage            538             352
Hold cells in the final layout                 3,145           2,202
ECO stage's setup at slow before it            -0.218          +0.029
Sign-off setup at slow (func)                  +0.083          +0.127
Sign-off hold at fast / at slow                +0.099 / +0.336 +0.093 / +0.189
Port registers from the mean arrival, slow     -0.040 / +0.110 -0.048 / +0.079
Sign-off power at the workload (mW)            80.84           80.53
============================================== =============== ===============

The port classes gain 0.17 ns each at slow. Sign-off's worst setup path moves inside the front end (``beam_context[206]`` to ``partial_high[19]``), and the worst setup rises by 0.044 ns. The trial's port registers also fall within the 0.1 ns window (``scripts/port_clocks.tcl``), which release 1.7's layout misses by 0.010 ns, but no cause in the trial's changes was traced for that.

Delay cells remain on some input paths (``hold24442``, 0.886 ns at slow on ``bf_valid``). With no common clock path removed on an input path, the data must cover the tree's early and late spread at fast, the 0.05 ns uncertainty and the flow's 0.1 ns hold margin, and a sg13g2_dlygate4sd3_1 gives about 0.29 ns at fast for 0.89 ns at slow. A hold margin of its own for the port paths was not tried.

The fix goes into no released tree. It is recorded as the next release's change in the plan (doc/plan.rst, Next release).

Not run
-------

The whole sign-off, equivalence, DRC and LVS on the trial layout; the fix on the layouts of releases 1.0 to 1.6; the two changes one at a time.
