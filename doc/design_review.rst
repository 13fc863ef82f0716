VIRDEN-CTM design review
========================

Each finding below is a case that failed when worked through the plan, with the fix now in the plan and the test or run that covers it. Tests are runs of the top-level testbench, named by their plusargs (doc/verification.rst lists them).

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

These five cases were found in the plan after the table above was closed. Their fixes are in the plan and in doc/interface.rst.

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
