VIRDEN-CTM design review
========================

Each finding below is a case that failed when worked through the plan, with the fix now in the plan and the test or run that exercises it. Tests are runs of the top-level testbench, named by their plusargs (the verification notes list them).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Back-to-back A-scans of 896 samples with window 3 ending on the last sample. A set claimed at ``bf_first`` is still being read for beam N when beam N + 2 starts, so one beam in three is dropped although every window fits.
     - A beam claims a set when its first window opens and frees it after the correlator's last read. No beam is dropped while the window span plus 16 cycles of capture latency fits the beam interval.
     - ``+test=workload``: no drops, ``beam_cycles`` 768 at 64 lanes
   * - R2
     - high
     - ``gs_ready`` is held low until the FIFO holds 16 rows while the head keeps moving. The new head row shares a slot with the stalled tail row, merges into its minima and is later wiped by the clear.
     - A result is written only for rows tail to tail + 127. A result above that while retirement is stalled is dropped and counted in HIGH_DROPS and HIGH_DROP.
     - ``+test=stall``, and ``+test=reset_clk +case=stall`` for a stall cut by a reset
   * - R3
     - high
     - A register write in the middle of a beam. With one configuration copy reloaded at each ``bf_first``, a beam is correlated and converted with settings of a later beam, and up to three beams are in flight.
     - Each beam carries its own context from ``bf_first`` through correlation and conversion to its grid write.
     - ``+test=config``
   * - R4
     - medium
     - ``prst_n`` asserts inside the setup window of the clk edge that captures the configuration, which then takes a mix of old and reset bits (GATE_DELAY_3 0x21C read as 0x200). A status read across the other crossing fails the same way.
     - Both reset edges are clocked into each domain, so every register, the crossing registers among them, changes only on a timed edge. The clk domain takes no new context while the pclk domain is in reset.
     - ``+test=reset_pclk +case=workload`` and ``+test=reset_clk +case=stall`` sweep each reset across every cycle of a capture and of a status read, and ``+test=reset_random`` starts from random states
   * - R5
     - medium
     - ``rst_n`` asserts after word 10 of a row on the link. The receiver, which is not reset, counts words to the next ``gs_last`` and files every later row one place off.
     - ``gs_row`` carries the encoder row of each word from a 16-entry queue beside the FIFO.
     - ``+test=reset_clk +case=stall`` and ``+test=reset,drops``
   * - R6
     - medium
     - Windows 1 and 2 overlap (G_2 - G_1 = 50, TEMPLATE_OFFSET = 96). The template matches its own copy at lag 46, and a thickness of 0 passes quality and becomes the cell's minimum.
     - Lags whose spacing would be below MIN_SPACING are masked from the peak search. When every lag is masked, quality fails.
     - ``+test=overlap,retire``
   * - R7
     - high
     - A short scan after reset. Only rows that leave the band stream, so the scanned rows never reach ``gs_data`` and rows never scanned are sent as empty rows.
     - The band starts at the first beam's row, and a FLUSH bit retires every band row in row order.
     - ``+test=flush,encoder``
   * - R8
     - high
     - The lane band from x 830 to 2450 leaves 1.83 mm² beside the register block for 1.60 mm² of lane, sequencer and peak-search cells (80 to 88%), while the west region is at 8%. It would not route.
     - The lane band extends west between the echo strips to about x 250, with the input and gates in x 20 to 250.
     - Placed density and congestion maps, committed with their run record in runs/
   * - R9
     - low
     - Three 236.8 um macros with two 20 um gaps need 750.4 um, so the echo strips overran into the lane band's halo.
     - The echo strips run from x 39.6 to 790.
     - Floorplan check in CI (scripts/)
   * - R10
     - low
     - A core sized at 62% from the synthesized area reads about 63% on the placed design, with the clock tree, scan-enable tree and hold buffers, and fails the plan's own check.
     - Utilization is measured on the floorplan with the scan-mapped netlist. The routed figure is reported and not held to 62%.
     - Floorplan check in CI (scripts/), and the routed figure in the runs table
   * - R11
     - low
     - The plan counted 32 reads per retired row, but a row is 16 words of 64 bits in one bank.
     - 16 reads and 16 clearing writes per row.
     - Grid access assertions in the RTL, exercised by ``+test=stall``, ``+test=overlap,retire`` and ``+test=flush,encoder``
   * - R12
     - low
     - At 39 or 32 lanes a beam takes 1,030 or 1,152 cycles, so back-to-back A-scans of 896 samples drop beams.
     - Throughput is stated as 2 x P x (64 + LANES) cycles. The lane count is fixed after trial synthesis and the throughput goal follows it.
     - ``+test=workload`` and the ``beam_cycles`` goal at the chosen lane count

Further cases
-------------

These five cases were found in the plan after the table above was closed. Their fixes are in the plan and in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test
     - Outcome
   * - F1
     - high
     - A result for the row that is being retired is written into a word that has just been cleared, and reappears 128 rows later as a false minimum.
     - The tail moves when a row's retirement starts, so results for that row are dropped and counted as below the tail. The slot is freed only after the clear.
     - ``+test=overlap,retire`` and the grid's assertion
     - fixed
   * - F2
     - high
     - FLUSH retires rows before the last beams have delivered their results.
     - FLUSH waits until every beam that started before it has completed.
     - ``+test=flush,encoder``
     - fixed
   * - F3
     - medium
     - The falling slope of the template's match with its own copy, at the edge of the mask, wins the peak search.
     - A lag is admitted only when it is at least as large as both neighbours, masked neighbours included.
     - ``+test=overlap,retire``
     - fixed
   * - F4
     - medium
     - An asynchronously asserted reset reaches crossing registers through their data inputs inside the setup window.
     - Both reset edges are clocked into each domain through plain flip-flops, so every register enters and leaves reset on a timed edge.
     - ``+test=reset_pclk +case=workload`` and ``+test=reset_clk +case=stall``, with the reset asserted in each cycle of a capture and of a status read
     - fixed
   * - F5
     - medium
     - After a FLUSH, the next scan at or below the last row is dropped.
     - The band is emptied when FLUSH completes, so the next result starts a new band.
     - ``+test=flush,encoder`` (second scan over the same rows)
     - fixed

Hand-off of release 1.0
-----------------------

These two cases were found in the views of release 1.0 when they were read as a chip team would use them. Both are fixed in the hand-off that ``make handoff`` and ``make handoff-eco1`` build.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - H1
     - medium
     - The chip times the block with the hand-off SPEF, which came from the layout tool's extractor and read 3 % more wire capacitance than sign-off's extraction of the same layout. At the slow corner the block showed +0.797 ns of setup and +0.229 ns of hold, where sign-off signed off +0.869 ns and +0.261 ns.
     - The hand-off SPEF is extracted in OpenROAD from the final DEF with the kit's rules and the LEF's cut resistances, as sign-off extracts. It depends only on the layout that it describes, and not on a sign-off run's folder.
     - Run r08: the shipped SPEF gives +0.867 ns and +0.260 ns on release 1.0's layout, and the views of both releases are read back
     - fixed
   * - H2
     - medium
     - Chip-level scan shift can't be timed from the abstract, because the Liberty views were written from the functional constraints only, with ``scan_en`` and ``test_mode`` held at 0.
     - Shift-mode Liberty views are written at each corner, one corner a session, from the shift constraints without the driving cell, and read back with setup and hold arcs from every ``scan_in`` and a bounded clock-to-output arc on every ``scan_out``.
     - Run r08: ``make handoff`` and ``make handoff-eco1`` read back the shift views, and ``make handoff-fails`` fails on a shift view without a ``scan_out`` arc
     - fixed

Release 1.2
-----------

These cases were found in the plan of release 1.2, the power recovery, before its RTL was written. Each fix is in the plan (Release 1.2 sources) and in release 1.2's RTL and flow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - P1
     - high
     - Lane accumulators and products gated off in the preload phase lose the last two terms of every pass, which the multiplier pipeline carries into the next preload. A search delay line held during accumulate shifts the search samples against the lanes.
     - Each lane stage is gated on its own flag: the template leaf on the accumulate flag, the products on the multiply flag and the accumulator on the sum flag. The search delay line stays on the datapath clock.
     - The bench's workload and sweep runs on release 1.2's RTL and on its synthesized and routed netlists in sign-off's gate-level runs (runs r10 and r11)
     - fixed
   * - P2
     - high
     - The row FIFO's skid buffer gated with ``gs_ready`` in its enable. The port arrives at 3.5 ns against a gate latch that is early by the insertion above the gate, on the block's worst path.
     - No gate enable comes combinationally from a port. The skid and link registers keep their data-input enables, and synthesis infers no gates in release 1.2, whose inferred gates in release 1.0 took their enables from ``bf_valid`` and the AXI write ports.
     - Sign-off setup in func at slow in run r11: the worst path is ``gs_ready`` to the skid registers through their data input (+0.401 ns), and the worst gate enable has +2.41 ns at the gates' GATE pins
     - fixed
   * - P3
     - high
     - Clock leaves sized down for power to the 0.4 ns slew at slow read about 0.32 ns at typical, where sign-off holds register clock pins to 150 ps. sg13g2_slgcp_1 is a drive-1 cell.
     - Every register clock pin is driven by a sg13g2_buf_4 leaf, the size that met the typical bound in release 1.0, and every gate drives buffers. Upper tree drivers whose nets read slow on placement estimates are upsized.
     - Sign-off's clocks check and the own clock-pin slew script on release 1.2's final layout (run r11)
     - fixed
   * - P4
     - high
     - Release 1.2's edits made in rtl/ or in the flow settings. The ECO 1.1 patch then applies to other lines, release 1.0's stages run again on changed inputs, and release 1.1's [frozen] start and list of removed cells stop holding.
     - Release 1.2 is a third tree: lp/rtl.patch on a copy of release 1.0's sources with the ECO 1.1 patches, and lp/flow/ in place of flow/'s files, with its own make include and build folder.
     - Run r11 rebuilds releases 1.0 and 1.1 from the same checkout with their final DEFs unchanged and their rows of runs/signoff.csv unchanged
     - fixed
   * - P5
     - medium
     - New RTL redraws the mutants while the bench is locked, and the default draw caught exactly the bar of 26 of 30. A gate enable stuck at 1 is invisible at the ports.
     - Gate enables are the load conditions that the RTL already had. Coverage and mutants ran on the first RTL change before any layout, and release 1.2 adds cases and one run, with the bench code unchanged.
     - ``signoff run --only design,bench,coverage,mutants`` on the first change (26 of 30 and 20 of 20) and the second (27 of 30 and 20 of 20), run r10, and the release run's mutants check
     - fixed

Release 1.3
-----------

These cases were found in the plan of release 1.3, the 150 MHz grade, before its RTL was written. Each fix is in the plan (Release 1.3 sources) and in release 1.3's RTL, constraints and flow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - S1
     - high
     - A second transport stage on the gate event makes ``ev_valid`` rise 6 edges after its sample. The interface specification and the locked bench hold the latency at exactly 5.
     - The gate event keeps its five registers. Its two hops close at 150 MHz as placed, with more than 2.8 ns to spare on the routed layout, so the RTL of the path is unchanged.
     - Sign-off setup at slow on the gate-event hops (path classes ``event_hop_west`` and ``event_hop_east`` in runs r12 and r13), and the bench's event latency of 5 on release 1.3's RTL and routed netlist (sign-off's bench and gate-level runs, run r13)
     - fixed
   * - S2
     - high
     - Registers at the macro with no logic after them on every SRAM input either put ``gs_ready`` on the enable and address registers of both FIFO macros or add a cycle to the 4-credit read loop and the grid's word handshake.
     - No register is added at the SRAM inputs. The SRAM clock pins lead their capture flip-flops by about 0.5 ns through a buffer each, and the inputs keep their cycle timing. The slack at each macro type's inputs and outputs is measured and recorded.
     - Per-macro-type setup and hold slack with the lead taken, in run r13, and the bench's cycle checks on release 1.3's RTL
     - fixed
   * - S3
     - high
     - "Clear the operand before the add, or another product stage": the lane already clears the operand (``sum_base``), and another product stage moves the correlator's peak delay, every peak, grid write, counter and retired row by one cycle.
     - The lane keeps two stages. The first-term flag selects at the end between the terms' sum and the running sum, so that it leaves the carry path, and synthesis builds each sum as a carry-save tree with one parallel-prefix carry network, under a margin on the accumulators.
     - Release 1.2 placed at 150 MHz (run r12) and the accumulate's slack after the change (run r13); the bench's workload run on release 1.3's RTL
     - fixed
   * - S4
     - medium
     - ``gs_ready`` at 150 MHz: release 1.2's +0.401 ns at 130 MHz becomes about -0.62 ns, and balancing the clock alone does not close it.
     - Both next states of the output and skid registers come from registered state, and ``gs_ready`` is the last 2:1 select before them. The tree and ECO stages hold their clock pins to the mean arrival, within 0.111 ns at slow and 0.096 ns at fast.
     - Sign-off setup in func at slow on the ``gs_ready`` paths (+0.231 ns, run r13), and the bench's link runs with ``gs_ready`` toggling and held low on release 1.3's RTL
     - fixed
   * - S5
     - low
     - Figures of the plan: the access time gained at a 0.15 ns clock slew, the direction in which A_MEN setup moves with the clock slew, the fastest 256x16 read at the fast corner. Scan chains cannot stay as in release 1.2 when flip-flops are added.
     - Figures corrected in the plan. No flip-flop is added, and the chains keep the rule of 32 chains, one clock domain each, at most 600 flip-flops.
     - Hold at fast on the SRAM capture flip-flops in release 1.3's sign-off, and the own scan shift script through every chain (run r13)
     - fixed

Release 1.4
-----------

These cases were found in the plan of release 1.4, the metal-only ECO on release 1.3, before its patches or its ECO stage were written. Each fix is in the plan, in eco/eco2/ and in the ECO stage's report (build/eco2/flow/reports/eco2.txt, which ``make eco2-report`` writes).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - M1
     - high
     - VELOCITY_SCALE 0x0008 with both peaks at 16 samples and delta 0 gives P = 4096 and a product of 32,768, which release 1.1's rounding reads as 1. A zero test on ``product_q[31:16]`` finds 0 there and drops the beam, and with it every product from 32,768 to 65,535. Equivalence with the patched RTL cannot show it.
     - The zero test is on ``product_q[40:15]``, bit 15 included, in the RTL and in the ECO, which taps all 26 bits.
     - The zero case's boundary beams (32,767 makes no update, 32,768 reads 1, both at scale 1 and at 7 and 8) on the patched RTL and on the ECO's routed netlist in sign-off's gate-level runs, and the hand-made mutants on bits 31:16 and on bits 40:16, each caught (``make eco2-hand-mutants``, run r16)
     - fixed
   * - M2
     - high
     - A spare ``sg13g2_nor2_1`` that drives a gate two grid steps (320 um) away carries about 57 fF, a rise of 0.78 ns at slow in the Liberty and about 0.9 ns at sign-off, against 0.8 ns.
     - Each new net is bounded by its driver. NOR and AND-OR-invert outputs stay in their own cluster (10.3 fF at most), NAND and multiplexer outputs reach at most the next cluster, and the long crossings are driven by a spare buffer or multiplexer. The taps are given to the clusters so that the longest branch from a product bit is as short as it can be.
     - The ECO report's load and transition of every new and branched net on the flow's extraction at slow (worst new net 0.405 ns, worst branched net 0.494 ns, run r16), and sign-off's electrical check at slow on release 1.4
     - fixed
   * - M3
     - high
     - A changed net that release 1.3 routed partly on Metal4 through Via3, such as a ``product_q`` bit or the ID decode, loses those shapes when it is routed again on Metal1 to Metal3, and gains new Metal4 when it may use that layer, so the layer rule fails either way.
     - Every existing wire of a changed net stays, each branch starts from a pin of its net, and only stubs on Metal1 to Metal3 are cut. The ECO's plan lists the changed nets with shapes from Via3 up (eight ``product_q`` bits and the ID decode) and cuts no stub on them. For the same reason ``result_update`` takes the new test on the a22oi's SATURATE input, not on its ``update_q`` input, whose wire to that pin runs on Metal4 and Metal5.
     - Sign-off's [frozen] check of base layers and of every layer from Via3 up against release 1.3's final DEF, and the per-layer GDS comparison (``make eco2-xor``: Metal1, Metal2, Via1, Via2 and Metal3 changed, run r16)
     - fixed

Release 1.5
-----------

These cases were found in the plan of release 1.5, the deep-band derivative, before its patches, floorplan or layout were written. Each fix is in the plan and in band256/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - D1
     - medium
     - The power margin of about 10 mW was counted from release 1.2's 89.36 mW, but release 1.5 carries release 1.3's lane accumulate and link logic and release 1.4's zero test, in a die 18 % larger. A rise above 10.6 mW from an unmeasured baseline fails the 100 mW bar, and nothing bounded it.
     - The RTL is synthesized and laid out at 130 MHz in the trial outline and its power measured on the workload activity before the outline is fixed, and the budget is taken from that figure.
     - Sign-off's power check on the trial layout (89.998 mW, split by unit and category against release 1.2's 89.358 mW, run r18), and sign-off's power at the release (run r19)
     - fixed
   * - D2
     - low
     - The planned case "a result that reaches the grid during the clear" can never happen: window 3 ends at least 256 cycles after the first ``bf_first`` and both correlations take 768 cycles more, so the first result comes no earlier than cycle 1,024 + L, after the clear, and the margin of L cycles was unstated.
     - The interface specification states the bound with L (67 cycles). The bench holds in every run that no result shows before GRID_READY after any ``rst_n``, and runs the earliest first beam (``bf_first`` at the first edge allowed, gate delays 0) with its margin logged. The grid's wait on a busy bank keeps release 1.0's cases.
     - ``+test=grid_ready,...`` and the grid-ready watch in all twelve runs on release 1.5's RTL, and in sign-off's gate-level runs on its routed netlist (run r19); the clear left at 511 is caught in every run
     - fixed
   * - D3
     - low
     - "Step back up to 255 rows": the first beam after reset is at row 1,000, the crawler reaches row 1,100 and backs up to row 950, which is only 150 rows behind the head but below the tail, so every result there is a low drop.
     - The promise holds once the band spans 256 rows. The band still opens at the first result's row after ``rst_n`` or a FLUSH, and the specification says so with this example.
     - The ``reverse`` case: row 950 after the band opens at 1,000 is a low drop, and on a full band reverses of 255 rows are written and of 256 and 257 rows dropped
     - fixed
   * - D4
     - low
     - The outline was to be fixed at the first synthesis against a ceiling of 5.04 mm², which at 62 % allows at most 1.684 mm² of cells. Any growth of the band control after that breaks either the 62 % check or the locked ceiling.
     - The outline is fixed at the derivative's RTL freeze, and the locked ceiling is 5.13 mm².
     - The floorplan check's utilization (62.09 % with the spares) and ratio on the fixed outline of 4.717 mm², in CI, and sign-off's die area goal (run r19)
     - fixed
   * - D5
     - low
     - A grid strip pair with its 20 um gap is about 1,589 um long against a core east half of about 1,547 um, so the strips cannot sit in the east half. The middle band's height was quoted on two bases.
     - The strips run from about x = 1,460 um to the east core edge, and the band heights are given on one basis.
     - The floorplan check on macro places and keep-outs, and the density and congestion maps of the first placement (run r18)
     - fixed

Release 1.6
-----------

These cases were found in the plan of release 1.6, the area-recovered block, before its patch, scripts or layout were written. Each fix is in the plan and in area/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - A1
     - high
     - The q-only flip-flop lever. The scan swap stops on a q-only flip-flop from synthesis, the chain stitch takes only ``sg13g2_sdfrbp_1``, so a q-only flip-flop stays off every chain with its scan input on the tie while the shift simulation still passes, the clock-net classes match ``sg13g2_sdfrbp_*``, so a leaf of q-only sinks is drawn at the trunk rule, and the floorplan check fails any flip-flop but ``sg13g2_sdfrbp_1``.
     - area/flow/scan.tcl swaps each flip-flop to ``sg13g2_sdfrbpq_1`` where nothing reads Q_N and to ``sg13g2_sdfrbp_1`` elsewhere. The stitch, the clock-net classes and the floorplan check take both masters and keep their results on releases 1.0 to 1.5.
     - The floorplan check of release 1.6 (every one of 10,008 flip-flops on a scan master, 10,008 of them q-only), the scan shift run with 32 chains adding up to 10,008 flip-flops, the trunk record against release 1.5's (runs r21 and r22), and the six earlier final DEFs byte for byte (run r23)
     - fixed
   * - A2
     - medium
     - The budget's core of 2,699 x 1,329 um is not on whole sites and rows. The largest 2:1 core under 3.75 mm² is 5,621 sites by 350 rows (3.570 mm²), which at 62 % holds about 1,338,000 um² of cells after the macros and spares, so the cut is about 141,000 um² (9.5 %), not 131,000 um².
     - The core and the target are restated on whole sites and rows. The product register takes 22 bits. Each lever is measured with the logic that it adds back before the outline is fixed.
     - The trial table by variant, unit and cell class (run r21), the floorplan check on the fixed outline (61.57 %), and sign-off's die area goal (run r22)
     - fixed
   * - A3
     - medium
     - The 160 um spare grid on the 3.570 mm² core has 128 points, and the halos take 34 of them, which leaves 94 clusters (564 gates), under the spare check's minimum of 600.
     - The pitch is 150 um in area/flow/settings.tcl.
     - The spare check of release 1.6 (102 clusters, 612 gates, minimum 600), in CI and in sign-off's own scripts (run r22)
     - fixed
   * - A4
     - medium
     - A template leaf shared by two lanes moves the leaf register and its clock gate out of the lane, so a proof of the new lane against release 1.4's lane differs by one cycle at ``template_in`` and cannot hold.
     - The proof compares ``lane_pair``, two new lanes with their shared leaf, against two of release 1.4's lanes, with the clock gates taken as enables, on smtbmc with z3.
     - ``make area-proofs`` and its refuted mutant in ``make area-proofs-fails``, in CI
     - fixed
   * - A5
     - low
     - Wrong figures: the +0.40 ns credited to release 1.2's accumulate belongs to ``gs_ready``, and the accumulate had about 1.15 ns at placement (run r02). Release 1.0's north gap is 443 um, not 590, and the new one is 299 um at a 2.40 um pin pitch. The middle band is about 940 um before halos. The 84 % is the whole correlator, with about 12,700 cells in the peak search.
     - The figures are corrected in the plan, and the peak search is named among the further units.
     - The placed path classes of every trial variant and the floorplan check (run r21)
     - fixed

Release 1.7
-----------

These cases were found in the plan of release 1.7, the 150 MHz grade of release 1.6, before its scripts or layout were written. Each fix is in the plan and in area150/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - B1
     - high
     - The tree as first planned synthesizes with release 1.6's script alone and lays out with ``lp/flow/`` and ``area/flow/`` only. That drops release 1.3's 150 MHz synthesis settings and its clock tree and ECO stages, which build the SRAM clock lead and the port register leaves. Release 1.3's margin pattern ``*u_lane.accumulator*`` matches nothing under ``lane_pair``, and release 1.3's settings taken whole would restore the 160 um spare pitch.
     - tools/synth_area150.tcl is release 1.6's script with the late derate 5 % over sign-off's, ``gs_ready`` at 4.2 ns and the lane path margins on patterns of the pair hierarchy, whose matches it counts and requires (1,792 accumulator and 1,408 product bits). area150/flow/ carries release 1.3's clock tree and ECO stages with release 1.6's 150 um spare pitch.
     - The judge layouts of ``make area150-trial`` with the margin lines of each synthesis log, 12 of 12 SRAM clock pins moved, and the spare check at 102 clusters (runs r24 and r25)
     - fixed. Both margins overran 62.5 % on the floorplan, so the release keeps the derate and the ``gs_ready`` budget and takes no lane margin (run r24)
   * - B2
     - high
     - Routing was to start at +0.15 ns placed on every class. The records give each class its own routing loss, and release 1.6's routed reset recovery of +0.942 ns reads about -0.08 ns at 6.666 ns.
     - Each class takes its own allowance. The reset trees are rebuilt at placement as trees of clusters by place under a synchronizer moved to the centre of its loads, and kept out of setup repair and power recovery, which keeps the reset exit at edge R + 2. One trial was routed and read on sign-off's extraction before the RTL and synthesis were fixed.
     - Sign-off's slack and electrical checks on the routed trial, and the reset classes in func and shift on the release's layout (runs r24 and r25)
     - fixed
   * - B3
     - high
     - The 0.93 points of utilization were charged with every buffer, upsized cell and hold fix, but the floorplan check counts the scan-mapped netlist before placement and the spares only. On that basis the planned levers overrun it.
     - The 0.93 points hold the RTL and synthesis growth only, judged by the floorplan check on every trial variant. Layout growth is judged by the density map and the routed utilization.
     - The floorplan check on each trial variant (run r24), on the release's layout and in CI
     - fixed
   * - B4
     - medium
     - The product stage has two operands, the pair's template leaf and the lane's search sample. An earlier leaf clock, leaf copies or a recoder ahead of the leaf leave the search sample's path unchanged.
     - The path class is split by start point (``product_from_leaf``, ``product_from_sample``). The planned clock lead goes to both operands (the leaf through its clock gate, and every search sample), and the broadcast and the sample stream pay it.
     - The split classes of every trial variant and of the release's layout, with hold at fast on both operand paths (runs r24 and r25)
     - fixed
   * - B5
     - medium
     - Release 1.6's pair proof cuts both multipliers at the whole product and checks the product identity from the 12-bit leaf, so with a recoder ahead of the leaf it would cut out the logic that changed. The proof also took the front end's clamp and equal broadcast taps as unproved assumptions.
     - The recoder was measured at trial and not taken, so release 1.7's lane is release 1.6's and its pair proof stands. The clamp of every gained sample to +/-2047 and the equal taps of both lanes of every pair get proofs of their own, each refuting its mutants.
     - ``make area150-proofs`` and ``make area150-proofs-fails`` in CI
     - fixed for the clamp and taps; no recoder proof, since no recoder is used
