r10: release 1.2, gating, clock tree and recovery
=================================================

Release 1.2 is built from release 1.0's sources with the ECO 1.1 patches and lp/rtl.patch, and laid out from synthesis on with release 1.0's stage scripts and the files of lp/flow/ (doc/plan.rst, Release 1.2 sources). Run r09 showed where release 1.1's 118.4 mW goes: the lane array takes 66.9 mW with its gates open in 96 % of cycles, the clock network 22.4 mW, and 109 ungated banks that change in under 1 % of cycles take 17.1 mW. Each change below was judged by sign-off's power check on the flow's own routed layout, because the flow reaches its final database in under two minutes, and kept for what it returned.

Changes and their return
------------------------

All power figures are sign-off's power check (``signoff run signoff/virden_ctm_lp.toml --only power``) on the workload run at the typical corner. Slack is the flow's own timing on its extraction, which reads about 70 ps of setup below sign-off.

============================================ ========== ======== ========== ========== ========== ========== ==========
Layout                                       Commit     Power    Clock      Sequential Logic      Setup slow Hold fast
============================================ ========== ======== ========== ========== ========== ========== ==========
Release 1.1 (r08, sign-off)                  127fd06    118.41   22.42      72.00      21.75      +0.867     +0.088
First RTL change                             0247655    95.14    15.95      56.45      20.51      +0.491     +0.100
Second RTL change                            5658d1c    89.84    14.80      52.07      20.73      +0.638     +0.106
Tree drivers, recovery to 0.5 ns             (scratch)  89.29    14.88      51.77      20.39      +0.294     +0.105
Tree drivers, recovery to 0.9 ns             8896f6a    89.36    \-         \-         \-         +0.537     +0.111
Limits repaired after recovery               59fe90a    see r11                                   +0.523     +0.107
============================================ ========== ======== ========== ========== ========== ========== ==========

Power in mW, slack in ns. The 89.36 mW is the power item of the whole sign-off run on 8896f6a, which failed on electrical (below). Its categories were not read.

- The first change gates each lane stage on its own flag, each broadcast level's template on its accumulate flag, the peak search's pair, tree level, running peak, right neighbour and close registers on their stage strobes, and the correlator's job, mask, finished-pass, context and peak registers on their loads. It returned 23.3 mW, most of it in the lanes' products and accumulators, which load in 48 % of cycles, and in the peak search, which loads in under 1 %.
- The second change gates the echo, grid and row FIFO capture registers on their read flags, the row FIFO's sixteen tags on ``row_start`` and the front end's beam context on ``beam_start``. It returned 5.3 mW.
- Power recovery sizes down cells off the critical paths. At a margin of 0.5 ns on estimates it returned 0.55 mW and took setup from +0.638 to +0.294 ns on the ``gs_ready`` paths, so we raised the margin to 0.9 ns.

The synthesized netlist has 84,968 cells, against 98,392 for release 1.1, because a register under a gate needs no enable multiplexer. The 235 clock gates (221 after the first change) replace release 1.1's 57, of which synthesis had inferred 46.

Clock tree
----------

After the second change the flow read 0.395 ns of clock slew at slow, at the clock pins of the correlator's datapath gate and of a lane group gate. Both hang on one net, which the tree builder drove with a sg13g2_buf_8 over about 1,800 um to two gates and three sg13g2_buf_16. The builder sized it on placement estimates, which read 0.284 ns there. We tried four builds of the tree on the same placement, judged on placement estimates:

=========================================== ============= ============== ========== ===========
Tree                                        Latency (ns)  Clock slew     Setup      Clock power
=========================================== ============= ============== ========== ===========
As built                                    1.79 - 2.04   0.284          +0.863     14.15
Sink clusters of at most 300 um             1.81 - 2.05   0.309          +0.842     14.00
At most 400 um between tree cells           2.59 - 2.84   0.169          +0.516     14.55
Sink load ratio 0.45                        1.81 - 2.05   0.304          +0.886     14.10
Upper drivers over 0.22 ns upsized          1.79 - 2.04   0.196          +0.899     14.17
=========================================== ============= ============== ========== ===========

Clock power here is the layout tool's own estimate with default activity, in mW, only to compare the trees. A bound on the distance between tree cells fixed the slew but added 0.8 ns of latency. The release tree keeps the builder's tree and upsizes each driver of an upper net whose slew is over 0.22 ns on estimates (three sg13g2_buf_8 to sg13g2_buf_16). The routed clock slew at slow is then 0.240 ns in the flow.

Every register clock pin of release 1.2 is driven by a sg13g2_buf_4, the leaf of release 1.0, against 106 pins on clock gates and 63 on sg13g2_buf_2 in release 1.0. Every clock gate drives buffers.

What failed
-----------

The whole sign-off of 8896f6a failed electrical in both modes::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_correlator.u_lane_array.g_lane[20].u_lane.search_sample[1]$_DFF_P_/SCD 0.8821 ns (at most 0.8), load_slew14237/X 0.8781 ns (at most 0.8)

The net is a scan stitch of 870 um, from a repair buffer that recovery had sized down to sg13g2_buf_1. Recovery sizes to the bare limit, so the clock tree stage now repairs slew and capacitance again after it with the place stage's margins. ``signoff run --only electrical`` then passed 19 of 19 items. Every other check of that run passed, power at 89.36 mW, setup +0.445 ns and hold +0.086 ns.

Not checked here
----------------

- The idle power of release 1.2, which r11 gives.
- Gating of the status block, encoder and register file, which load rarely but take 2.4 mW together in r09. The register file's loads come straight from the AXI write ports, and the status counters change on many conditions, so we left them ungated.
