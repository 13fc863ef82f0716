VIRDEN-CTM verification
=======================

The top-level testbench ``virden_ctm_tb`` drives VIRDEN-CTM through its ports alone. It plays the cases that the reference model generates in tests/cases, and compares the gate events, streamed rows and final register values with the model's. It was written from the interface specification and the case format, not from the RTL. Sign-off builds it with Verilator and runs it once for each plusargs entry of the bench in design.json.

Testbench
---------

``clk`` takes its period from ``+period_ns``, and ``pclk`` toggles on every rising edge of ``clk``, so both clocks rise together on every second ``clk`` edge. Inputs change on the falling edge of ``clk`` and outputs are sampled on rising edges. We avoid driving inputs on a rising edge, because Verilator lets a process that resumes there change an input before the flip-flops of the same edge have sampled it.

A run applies both resets at time 0 and releases them after a random length above the least one (8 to 19 ``clk`` cycles and 6 to 13 ``pclk`` cycles). ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The bench plays each stimulus command as the case notes give it, with these choices of its own:

- Each encoder state is held for FILTER + 4 cycles, the least that the case format allows, and the index pulse is as long. Glitches one cycle shorter than the filter takes are added: both channels flip before each count, and the other channel flips as the count begins. A filter that passes either makes both channels change in one cycle, which sets ENC_ERROR against the model's STATUS.
- After ``reset_clk`` the next command starts 3 cycles after the release, and after ``reset_pclk`` 8 cycles after it, as the model counts.
- The AXI4-Lite master runs one access at a time. The delay of each valid and each ready is drawn from 0 to 3 ``pclk`` cycles, per channel and per access. An access in progress when ``prst_n`` is asserted is abandoned.
- With ``+backpressure=1``, ``gs_ready`` drops for bursts of 1 to 6 cycles at random wherever the case holds it high, so that the skid buffer at the link fills across row boundaries.
- With ``+row_end_stall=1``, ``gs_ready`` drops for 3 cycles once word 29 of each row has been taken. When the next row is already queued, the skid buffer then holds word 31 of one row ahead of the first words of the next, which random bursts seldom reach. These stalls draw no random numbers.
- ``bf_beam`` is random on every sample but the first of a beam, and ``bf_sample`` and ``bf_beam`` are random while ``bf_valid`` is low.
- Random choices come from a generator in the bench seeded by ``+seed``, so a run repeats in any simulator.

Events and rows are compared as two streams, each in its own order, and the registers are read after the case's ``end``. Each event is tied to its beam. It must leave exactly 5 edges after its trigger sample, its last search sample, or the ``bf_first`` that ended its search, and any other latency is an error. A clk reset splits both streams at its ``resync`` marker. Outputs seen from the assertion of ``rst_n`` until the domain takes transfers again are dropped, and each part must then agree with the model exactly. A ``prst_n`` marker splits nothing, since clk-domain outputs go on through it. The link receiver drops a row cut by a reset and starts the next row at the next word, or wherever ``gs_row`` changes.

The bench mirrors each reset synchronizer as the specification's Resets section gives it. With the reset input falling after edge n, the domain's outputs must be low from edge n + 3. With it rising after edge m, edges up to m + 3 still count as reset, and m + 4 is the first at which the bench presents a transfer after a release.

Every error line names the case, the line of the expectation file where there is one, the beam or row, and the expected and seen values. A run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Protocol checks
---------------

The checks below watch the ports in every run. The RTL's own assertions run too, since Verilator keeps assertions on. Among them are the grid's 16 reads and 16 clears per retired row and the idle cycle after each grid read.

================================= =====================================================================
Check                             Rule
================================= =====================================================================
AXI request channels              AW, W and AR valid held with stable payload until ready
AXI response channels             ``bvalid`` and ``rvalid`` held with stable response until ready, and every response OKAY
AXI responses                     One B per write and one R per read, counted from the last reset
AXI in reset                      No ready or valid output while the register block is in reset
Link word                         ``gs_valid`` held and data, row and last stable until taken
Link row                          32 words per row, ``gs_last`` on word 31 alone, ``gs_row`` constant within a row
Link band                         ``gs_row`` increasing from row to row until the band ends (FLUSH done, or ``rst_n``)
Outputs in reset                  No ``gs_valid`` or ``ev_valid`` while the clk domain is in reset
Events                            One event per beam, 5 edges after its sample
Watchdog                          3,000,000 ``clk`` cycles per run, and a bound on every wait (4,000 ``pclk`` cycles per access, 200,000 cycles per FLUSH)
================================= =====================================================================

Reset tests
-----------

Three tests of the bench build on a case's configuration, which is written before its first beam, and on that beam as a probe whose event the model gives.

- ``reset_pclk`` asserts ``prst_n`` for 4 ``pclk`` cycles at each ``clk`` offset from -30 to +6 around the edge that samples a probe's ``bf_first``. Each probe must be ignored, or give the model's event and the cell of two undisturbed reference probes in the same row, and BEAM_COUNT must agree. BEAM_DROPS must stay 0. Both outcomes must occur. Two last probes after 341 counts down land on rows 0xFEAB and 0xFEBC, and the 18 rows of that band must stream in order, so that the upper bits of ``gs_row`` pass every entry of the row queue.
- ``reset_clk`` asserts ``rst_n`` for 4 cycles at each offset from -16 to +24 around the ``arvalid`` of a read of ENC_POSITION (at -3) and then of ENC_ROW (at 0xFFFD). Each read must return the old value or 0, and both must occur. It then asserts ``rst_n`` at each of 12 cycles after a single encoder count, up and down, after which ENC_POSITION must read 0, and at each of 8 samples from a probe's trigger onwards, so that a reset meets the event on its way out. The test then plays a case until the link has taken word 10 of its third row, holds ``gs_ready`` low so that the row stays cut, and asserts ``rst_n``. The probe's ``bf_first`` is presented at the first edge after the release and must be taken, its row must stream alone as row 0, and the case is played once more from reset and compared in full.
- ``reset_random`` plays random beams, register writes, encoder moves, index pulses, FLUSHes and ``gs_ready`` levels for 4,000 to 16,000 cycles from a seed. It then asserts ``rst_n`` alone at the least length while a beam streams, ``prst_n`` alone during a register write and a beam, and both together in a random order, each followed by an access at the first edge after its release. Counters, status and encoder must read their reset values after ``rst_n``, the configuration its written values after ``rst_n`` and its reset values after ``prst_n``. The case is then played from that state and compared in full.

The AXI slave raises its ready only after it has seen a valid, so an access presented at the first edge after ``prst_n`` is taken 1 or 2 edges later. The bench accepts up to 4 edges, as it would at any other time.

Runs
----

========================================================= ============ =====================================================================
Run                                                       Review items What it plays
========================================================= ============ =====================================================================
``+test=workload``                                        R1           Two lines of 64 back-to-back beams with window 3 on the last sample and no beam dropped. Its activity gives power.
``+test=stall +row_end_stall=1``                          R2, R11      ``gs_ready`` low across more than 16 row advances, then released with a stall at the end of every row while 16 queued rows stream back to back. Every row must match the model, and HIGH_DROPS must read 3. The count is odd because a counter bit that flips on every increment cancels out over an even count.
``+test=config,sweep +seed=2``                            R3           Register writes in every phase of the beams in flight, then 64 beams of weak echoes whose peaks step by 3 lags from 1 to 190, so that every lag is the peak or a fit neighbour of some beam and a wrong sum in any lane moves a reading
``+test=overlap,retire +backpressure=1 +seed=3``          R6, F3, F1   Overlapping windows with a weaker true echo and the self-match slope at the mask edge, then a result for the row being retired, which must not reappear 128 rows later
``+test=flush,encoder,corners +backpressure=1 +seed=4``   R7, F2, F5   A short scan and FLUSH written while beams are in flight, then a second map of the same rows, then encoder pitch, index and rows below the tail, then peaks on the last lane of a pass (lags 63 and 127) and counts down across row 0 with PITCH 0 and FILTER 15
``+test=reset,drops,counts +backpressure=1 +seed=5``      F4           Each reset alone in mid-traffic and both together, with the model's results after them, then dropped beams, ENABLE at 0, COUNT_CLEAR and STATUS writes, then 8,200 short beams that carry BEAM_COUNT past bit 13 and BEAM_DROPS past bit 11
``+test=reset_pclk +case=workload``                       R4, F4       ``prst_n`` in each cycle around a context capture
``+test=reset_clk +case=stall``                           R4, F4, R5   ``rst_n`` in each cycle around a status read, then in mid-row with ``bf_first`` at the first edge after it and every later row checked
``+test=reset_random +case=flush +seed=1``                F4           Resets at the least length, alone and together, from a random state, with first-edge accesses
``+test=reset_random +case=overlap +seed=2``              F4           The same from another random state
========================================================= ============ =====================================================================

Review items R1 to R7 and R11, and the further cases F1 to F5, are those of the design review. Rows retire in the stall, retire and flush cases, so the grid's access assertions (R11) are exercised there.

All runs together take about 2.5 s of CPU time in sign-off's Verilator build.

Figures
-------

========================== ===== ===================================================================================
Figure                     Value Meaning
========================== ===== ===================================================================================
``beam_cycles``            768   Interval between back-to-back beams in the workload run, 2 x 3 x (64 + 64) at 64 lanes. It is printed only when BEAM_DROPS is 0, BEAM_COUNT equals the beams streamed, and every event and row agrees with the model.
``event_latency_cycles``   5     Worst event latency seen, from the edge that samples the sample to the first edge that samples ``ev_valid`` high. Every run prints it.
========================== ===== ===================================================================================

Checks seen to fail
-------------------

Each check was made to fail once, on altered case files, on altered copies of the RTL that were not kept, and for the glitch filter, the row queue, the skid buffer and the drop counter on sign-off's mutants.

=============================================================== =====================================================
Bad input                                                       Caught by
=============================================================== =====================================================
An event's time, a cell, a row number or a register value       Comparison with the case, naming the line
An expected event or row removed, or one added                  Count of events and rows
A missing or unreadable file, an unknown command, a bad sample  Case reader
``lanes`` unequal to ID[7:0], a resync marker missing           Case reader
An event one cycle late                                         Event latency
``bvalid`` or read data changed before ready                    AXI response channels
A B response to a read, a SLVERR response                       AXI responses
``arready`` high in reset                                       AXI in reset
``gs_last`` on word 30, ``gs_row`` changed on word 31           Link row
``gs_row`` stuck at 0                                           Link band
``gs_ready`` ignored                                            Link word
``gs_valid`` kept through ``rst_n``                             Outputs in reset
GATE_DELAY_3 taken into the context 20 cycles late              ``reset_pclk`` (cells and BEAM_DROPS)
Half of ENC_POSITION read one ``pclk`` cycle late               ``reset_clk`` (read neither old nor 0)
``bf_first`` ignored at the first edge after ``rst_n``          ``reset_clk`` and ``reset_random`` (first-edge probe)
A glitch filter with a bit of its count stuck at 1              Encoder glitches, through ENC_ERROR in STATUS
A bit of one row queue entry stuck at 0                         ``reset_pclk`` (the band of 18 high rows)
Skid buffer row tags that do not shift on a pop                 Link row and Link band, in the stall run's row-end stalls
Bit 11 of the HIGH_DROPS increment inverted                     Comparison with the case (HIGH_DROPS reads 0x803 for 3)
A run that hangs, with the watchdog lowered to 20,000 cycles    Watchdog
=============================================================== =====================================================

Mutants
-------

In sign-off run r06, the draw of 30 mutants over all modules has 26 caught and one proved equivalent, which meets the bar of 26. The draw of 20 in control logic has 19 caught and two proved equivalent, against a bar of 14. Coverage in that run is 98.9 % of lines (1121 of 1133) and 96.1 % of branches (511 of 532). The sweep case caught the lane product bits, the counts case bit 13 of BEAM_COUNT, and the checkers' reset window, judged from the edge at which the domain is in reset, the lost reset of ``ev_valid``.

Two mutants that survived run r05 are now caught by the stall run:

- The pop of the link's skid buffer stuck at 0 in the shift of its row tags. The data still shifts, so a word keeps the row tag of the entry ahead of it, and this shows only when the skid buffer holds the end of one row and the start of the next. Random bursts of back-pressure never reached that state. The row-end stalls reach it on every queued row, and the link checker reports ``gs_row`` changing within a row.
- Bit 11 of the HIGH_DROPS increment inverted. The bit flips on every increment, so the two drops of the old stall case read 2 as expected. With three drops, HIGH_DROPS reads 0x803.

The five below remain survivors. Each is equivalent at the ports under the interface specification, and sign-off's proof did not settle any of them.

- ``count_down`` of the encoder without its reset. In reset the filters' ``known`` flags are cleared, so the decoder's step is 0 and ``count_down`` takes 0 at the first ``clk`` edge in reset. The specification requires ``rst_n`` low for at least 4 ``clk`` cycles, which leaves at least three edges inside the domain's reset. The position and row registers that use the flag are held by their own reset until then.
- ``group_first`` of the template broadcast without its reset. The broadcast tree and the lanes run on the datapath clock, whose gate enable is reset, so the flag can keep a stale 1 through a reset. At the first clock edge of the next beam it reaches only the lanes' first flags, while the accumulate flags are still 0 from their reset. The accumulators load only on an accumulate flag, so nothing changes, and the flag is 0 from that edge on. The correlation values, and hence the rows, are those of the Correlation and Peak rules.
- The read capture of echo memory 1 in set 1 taking the macro output on every cycle. The macro changes its output only at an access, and the correlator samples the capture register only in the cycle after the capture that follows each read, together with the template flag derived from that read. In that cycle both designs hold the read data. Values taken between reads reach the broadcast root, where no accumulate flag uses them, so the correlation values are still those of the memory contents.
- The test enable of lane group 5's clock gate inverted, so that group's lanes are clocked on every cycle with ``scan_en`` at 0. Their accumulate flags are 0 whenever the datapath clock is stopped, because the drain count keeps it running until the last flag has left the pipeline and reset clears them. The products and accumulators therefore hold. Only the template leaves and the search delay line move, and every search sample that a pass uses was read in that pass, so the delay line is refilled before its first use. The gate only saves power, and sign-off sets aside only those clock gate mutants that need the test pin high.
- The job flag of the lag-mask bounds inverted. The bounds are then loaded on every cycle but the one after a job is taken. The job registers change only when a job is taken, so the bounds hold the new job's values from the second cycle after it. They are first read at the end of the job's first pass, 64 + LANES cycles later, so the mask that the Lag mask rule gives is unchanged.

Not covered
-----------

- Scan shift and ``test_mode``. The inputs stay at 0 here. The own scan shift simulation (``make scan-shift``) shifts through every chain of the routed netlist with ``test_mode`` at 1.
- Metastability of the encoder inputs. They change on falling ``clk`` edges only.
- Write strobes other than all four bytes. Every case writes whole words.
- The time at which rows leave. Only their order and contents are compared, and FIFO occupancy is checked only through the outcomes that the model predicts.
- Saturation and wrap of the counters, and the sample index limit of 65535. The counts case carries BEAM_COUNT past 8,192 and BEAM_DROPS past 2,048, and no case goes further.
- Latencies that the specification leaves to the design, beyond the four timing profiles under which the model checks each case.
- Random back-pressure in the stall run, whose case sets ``gs_ready`` on purpose.
- Gate-level runs are sign-off's own: it repeats every run on the synthesized and routed netlists.

Release 1.1
-----------

Release 1.1 rounds the thickness to nearest and gives version 2 in the ID register, as the interface specification states under Spacing and thickness and in its register map. The sources of release 1.0 stay as they are. The model and bench changes are patches of ECO 1.1 beside its RTL patch, and make applies all of them to a copy of the sources, regenerates the copy's cases with the patched model and adds ``+case_dir`` to every run of the copy's design description. No patch touches a file that another one changes, so the order in which they apply does not matter.

We changed the following:

- The model computes the thickness as clamp(floor((P x VELOCITY_SCALE + 32768) / 65536), 0, 0xFFFE) and reads ID as 0x5643_02LL. Its self-test gains products at exactly half and just below it, products that round to 0xFFFE, 0xFFFF and 0x10000, and the ID at 39 lanes. Both thickness tests fail on the model of release 1.0.
- The testbench reads its case files from the folder that ``+case_dir`` names (tests/cases by default). It expects 0x5643_02 in ID[31:8] where it checks the lane count at the start of every case, and in the read at the first edge after ``prst_n``.
- The new ``rounding`` case is played in the third run, which becomes ``+test=config,sweep,rounding +seed=2``.

Every case reads ID when it checks the lane count and again among its final registers, so every run checks the version. With the patched model, 118 of the 286 written cells that the release 1.0 cases stream grow by one unit. The sweep case changes none, because at a VELOCITY_SCALE of 0xFFFF its low product bits stay below 0x8000.

Rounding case
~~~~~~~~~~~~~

Six beams are written into row 0 and streamed with FLUSH. The generator takes each beam's spacing P from the model and picks the VELOCITY_SCALE that puts P x VELOCITY_SCALE where the beam needs it, and it checks every product and reading before it writes the files. Beams 2 to 5 have echoes 258 samples apart and gate delays of 72, 330 and 588, because a product near full scale needs P of at least 65,536.

==== ====== ============== =========== ========= ========= ======================================================
Beam P      VELOCITY_SCALE Product     1.0 reads 1.1 reads What it tells apart
==== ====== ============== =========== ========= ========= ======================================================
0    51,273 0x8000         0x6424_8000 0x6424    0x6425    Rounding from truncation, at exactly half
1    51,127 0xB9F9         0x9115_7FFF 0x9115    0x9115    A rounding constant or threshold above 0x8000
2    66,070 0xFDEB         0xFFFC_A832 0xFFFC    0xFFFD    Rounding near full scale, and a clamp one code early
3    66,120 0xFDBB         0xFFFD_D298 0xFFFD    0xFFFE    Rounding up into the top code
4    66,178 0xFD83         0xFFFE_C286 0xFFFE    0xFFFE    A result of 0xFFFF, which must read 0xFFFE
5    66,230 0xFD51         0xFFFF_B996 0xFFFE    0xFFFE    A carry out of bit 31 on rounding, which must not wrap
==== ====== ============== =========== ========= ========= ======================================================

Runs
~~~~

======================================= ================================ ==============================================================
Run                                     Sources                          Result
======================================= ================================ ==============================================================
lock, design and bench                  ECO 1.1 copy                     PASS, 10 of 10 runs in 20 s (2.8 s of simulation), beam_cycles 768, event latency 5
coverage                                ECO 1.1 copy                     PASS, lines 98.9 % (1121 of 1133), branches 96.1 % (511 of 532)
mutants, default draw                   ECO 1.1 copy                     PASS, 26 of 30 caught with 1 equivalent, control 19 of 20 caught with 2 equivalent
bench                                   Copy with every patch but RTL's  FAIL, 0 of 10 runs pass
lock, design and bench (release 1.0)    Release 1.0                      PASS, 10 of 10 runs
======================================= ================================ ==============================================================

Coverage misses the same 12 lines and 21 branches as in release 1.0.

For the run on release 1.0's RTL, the copy was built by hand in a scratch folder with the bench and model patches alone, and sign-off ran its bench from a scratch configuration that was not kept. Every run fails. Each case reports the ID at its first command and again at the end, and the cells differ wherever the low product bits reach 0x8000. The rounding case gives these lines:

.. code-block:: text

   ERROR cycle 64869, case rounding: ID reads 56430140, expected 564302xx
   ERROR cycle 73843, case rounding: row 0000 (exp line 8), beam 0: expected 6425, seen 6424 at cycle 71843
   ERROR cycle 73843, case rounding: row 0000 (exp line 8), beam 2: expected fffd, seen fffc at cycle 71843
   ERROR cycle 73843, case rounding: row 0000 (exp line 8), beam 3: expected fffe, seen fffd at cycle 71843
   ERROR cycle 73857, case rounding: register 000 (exp line 9) reads 56430140, expected 56430240

Beams 1, 4 and 5 agree, as both rules give the same reading there. The ``reset_random`` runs also report the ID read after ``prst_n``. The case reader was seen to fail on a ``+case_dir`` that does not exist, and the 1.0 default folder, which has no rounding case, fails in the same way. Each check of the rounding case in the generator was seen to fail on a bad input: the 1.0 model, a rounding constant of 0x8001, a VELOCITY_SCALE one below its choice, and a quality threshold that no beam passes.

The default draw of mutants is release 1.0's. Its one mutant in the thickness result, the state test for saturation, moved by three lines and is still caught. The inverted second stage of the ``pclk`` reset synchronizer now hangs its run instead of failing it, which also counts as caught. No mutant of the draw lies in the rounding or the ID, and the survivors are the five argued under Mutants above. To look for mutants in the changed logic, we also drew seeds 2 and 3. Their two mutants in the thickness datapath (a bit of the product register and the clamp of a negative spacing) are caught, and neither draw placed one in the rounding or the ID. These draws catch only 24 and 23 of 30 over all modules, with 10 and 8 survivors, all in logic that release 1.1 keeps from release 1.0. The bar is judged on the default draw, and we have not argued these survivors.

Two hand-made mutants of the patched converter were run through the bench from scratch copies, with sign-off's bench check alone. Each fails the rounding case and no other run:

- the clamp tested on the unrounded product (beam 4 reads ffff where fffe is expected)
- the clamp without the carry out of bit 31 (beam 5 reads 0000 where fffe is expected)

Gate-level simulation, equivalence and the layout checks of ECO 1.1 are run by its sign-off configuration, and their results are in its run record.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function, testbench, model and cases, and changes the RTL only where a register bank takes a gated clock. The testbench code is locked for this release, so we added cases and one run and changed nothing in tb/ or in the ECO 1.1 bench patch. Each gate's enable is the load condition that the register already had, and a register under a gate loads on every edge of its gated clock. The lane stages are gated on their own flags, and the search delay line stays on the datapath clock, so the workload, sweep and overlap cases see every term of every pass.

Runs on release 1.2's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Run
     - RTL
     - Result
   * - design, bench, coverage, mutants
     - first change: lane, broadcast, peak search and correlator gates
     - PASS, 10 of 10 runs, lines 98.9 %, branches 95.9 %, mutants 26 of 30 and 20 of 20
   * - design, bench, coverage, mutants
     - second change: memory captures, tags and beam context, with the added run
     - PASS, 11 of 11 runs, lines 99.3 %, branches 96.2 %, mutants 27 of 30 and 20 of 20
   * - mutants, seed 2
     - second change
     - PASS, 26 of 30 and 19 of 20
   * - mutants, seed 3
     - second change
     - PASS, 26 of 30 and 19 of 20

The first change ran before any layout (sign-off run lp_first_mutants), the second as sign-off run lp_mutants2, and the seeded draws as lp_mutants_seed2 and lp_mutants_seed3. The default draw's survivors on the second change are ``count_down`` and ``group_first`` without their resets, argued under Mutants above, and a clock gate's test pin stuck at 1.

The new survivors in gated logic are all of one kind. With a gate's test pin stuck at 1 or inverted, the gate stays open in the functional mode and its registers load on every edge. The registers behind the lane product gates and the lane group gates hold only values that no later stage reads while their flag is low: a product is added only with the sum flag of the next cycle, and the search delay line is filled again from the echo memories at the start of every pass. No port shows such a mutant, and sign-off sets it aside only when it can show that the test pin alone changed, which it could not finish on the lanes.

New cases
~~~~~~~~~

The new cases are written by release 1.2's case generator, which imports the model and case builder of the release whose model folder it is given and adds its own cases to them:

.. code-block:: text

   python3 lp/make_cases.py build/lp/src/model OUT_DIR

The model checks each case under the four timing profiles, as it does the 1.1 cases, and each case carries checks on the outcome that it relies on. Sizes are for 64 lanes, and cycles include the 2,000 idle cycles at the end.

============= ======= ======= ===== ===================================================================
Case          Samples Cycles  Beams Covers
============= ======= ======= ===== ===================================================================
abandon       7,484   10,622  10    A beam that claims set 0 from an idle start and is cut short, then
                                    nine back-to-back beams that need both sets
backlog       3,840   14,210  5     Two beams on row 0, then three back-to-back beams on row 168. The
                                    first of these waits for 41 retirements while the other two finish
                                    correlating behind it.
encoder_reset 0       2,933   0     ``rst_n`` with FILTER 3 and PITCH 600, two counts down into row
                                    0xFFFF at count 599, an index at position -2, three counts up
peaks         3,840   7,624   5     Equal values from lag 16 with lag 16 masked, equal values from lag
                                    65, lag 63 three codes under a plateau from lag 64, correlation 1
                                    masked at every lag, and peaks at lag 61 with the echo at the end
                                    of the template
============= ======= ======= ===== ===================================================================

The ties and steps of the peaks case come from rectangles without noise, which give exact correlation values. The encoder_reset case waits 612 cycles after its reset, because the end of a case waits only for idle outputs and GRID_READY needs the 512-cycle grid clear.

All four cases are played in one new run, the eleventh of the bench:

.. code-block:: text

   +test=abandon,backlog,encoder_reset,peaks +seed=6

As for the other runs, ``+case_dir`` is added where the cases are generated.

Survivors
~~~~~~~~~

Line numbers are those of the release 1.1 sources. Numbers from 90 up belong to the draw in control logic.

==== ====== ========================== ========================================================= ==============================
Seed Number Place                      Mutant                                                    Answer
==== ====== ========================== ========================================================= ==============================
2    2      buffer_sets.sv:143         An abandoned beam no longer frees set 0                   abandon
2    5      grid.sv:119                ``band_start`` held at 0                                  Argued (1)
2    8      status_block.sv:59         ``tracking`` stuck at 1                                   Open (2)
2    19     grid_ram.sv:40             Read flag of grid bank 3 inverted                         Argued (3)
2    26     peak_search.sv:114         Equal test of boundary 17 inverted in ``above_left``      peaks, tie from lag 16
2    30     peak_search.sv:267         Bit 3 of ``previous_last`` stuck at 1                     peaks, step at lag 64
2    91     converter.sv:146           ``beam_q`` loaded in every state but DIFFERENCE           backlog
2    92     encoder.sv:134             Bit 9 of the last count stuck at 0 on a count down        encoder_reset
2    94     correlator.sv:154          ``job_loaded`` inverted                                   Argued (4)
2    97     lane.sv:27                 ``multiply_valid`` of lane 60 stuck at 1                  peaks, peak at lag 61
3    0      template_broadcast.sv:73   ``group_accumulate`` without its reset                    Argued (5)
3    2      glitch_filter.sv:34        Bit 1 of channel A's count stuck at 0 before its level    encoder_reset
3    16     event_output.sv:39         ``ev_amplitude`` without its reset                        Argued (6)
3    17     status_block.sv:76         Bit 22 of ENC_INDEX_POSITION stuck at 0                   encoder_reset
3    29     peak_search.sv:254         Found flag of correlation 1's peak stuck at 1             peaks, correlation 1 masked
3    30     correlator.sv:92           ``pass[1]`` inverted in the pass increment                Argued (7)
3    31     peak_search.sv:164         Lower candidate test of pair 1 inverted                   peaks, tie from lag 65
3    91     converter.sv:172           ``flat_q`` loaded in every state but MAGNITUDE            Argued (8)
==== ====== ========================== ========================================================= ==============================

The caught mutants had survived for these reasons, which the new cases remove:

- Set 0 after a cut. The cut beams of the drops case hold set 1, or are followed by beams that need only one set. In the abandon case, every second back-to-back beam finds no free set once set 0 is lost.
- Ties and steps at the pass edges. The flat top of the overlap case lies on pair 19 and lane 36. The peaks case puts a tie on lane 17 with the lag below it masked, a tie on pair 1 (lags 1, 2, 65, 66, 129 and 130), and a step of 3 codes from lag 63 to lag 64, where 8 more at lag 63 moves the peak.
- A result that waits in the converter. ``beam_q`` picks up the next beam's number only when the correlator hands over another context during the conversion, which needs two more beams to finish correlating behind a waiting result. In the backlog case, the second beam's result lands in the third beam's cell.
- Encoder ranges. The earlier cases use a PITCH of 5 or less, indexes at small positive positions and resets the clk domain with FILTER 0. The encoder_reset case reaches bit 9 of the last count, bit 22 of the index position and a filter that must count to 3 before its first level.
- No candidate in correlation 1. With all lags masked the search finds nothing, and a stuck found flag passes the lag that the search held (255) to the converter. The case sets a QUALITY_THRESHOLD that any value passes, so the false peak reaches the reading.
- Lane 60 after its pass. A lane that accumulates on every cycle adds the last template sample times the passing search samples. That sample is noise in every earlier case, and the product was too small to move a fit. With the echo at the end of the template it moves the left neighbour of the peak at lag 61.

These are the first errors of the mutants' runs, in the scratch runs of seed 2 (the first six) and seed 3 on release 1.1's RTL:

.. code-block:: text

   ERROR cycle 10675, case abandon: row 0000 (exp line 12), beam 2: expected 164e, seen ffff at cycle 8675
   ERROR cycle 40005, case peaks: row 0000 (exp line 7), beam 40: expected 147c, seen 1499 at cycle 38005
   ERROR cycle 40005, case peaks: row 0000 (exp line 7), beam 42: expected 1734, seen 170d at cycle 38005
   ERROR cycle 30829, case backlog: row 00a8 (exp line 175), beam 20: expected 17bf, seen ffff at cycle 28829
   ERROR cycle 32175, case encoder_reset: register 024 (exp line 12) reads 0000ffff, expected 00000000
   ERROR cycle 40005, case peaks: row 0000 (exp line 7), beam 44: expected 172f, seen 1729 at cycle 38005
   ERROR cycle 32157, case encoder_reset: register 020 (exp line 11) reads 00000000, expected 00000001
   ERROR cycle 32193, case encoder_reset: register 028 (exp line 13) reads ffbffffe, expected fffffffe
   ERROR cycle 40005, case peaks: row 0000 (exp line 7), beam 43: expected 2900, seen 2090 at cycle 38005
   ERROR cycle 40005, case peaks: row 0000 (exp line 7), beam 41: expected 1751, seen 1760 at cycle 38005

The remaining survivors are argued as follows. Sign-off's proof settled none of them.

1. ``band_start`` only keeps a FLUSH going when a result starts a new band in the cycle after the FLUSH has cleared the band. Held at 0, the FLUSH ends in that cycle and the new band waits for the next FLUSH, which is what the design does when that result reaches the grid one cycle later. The interface fixes the correlator time but leaves the conversion and retirement latencies to the design, so no port sequence that it allows tells the two apart.
2. With ``tracking`` stuck at 1, the first edge after ``rst_n`` replays each command toggle that is set. The count and sticky clears act on registers that are already 0, and a replayed FLUSH completes at once, because it finds an empty band and no beam in flight. FLUSH_BUSY is then high for one ``clk`` cycle just after the release, which a STATUS or CTRL read accepted at that ``pclk`` edge would see. A case reads registers only while it polls after its FLUSH and at its end, and the reset tests read only ENC_POSITION, ENC_ROW and ID close to a release, so the locked testbench cannot place that read. This survivor stays open.
3. With its read flag inverted, bank 3 captures the macro output in every cycle but the second after a read. The macro output changes only at a read, and a read is never followed by another in the next cycle. The capture register therefore takes the new word one cycle early and otherwise the same word again. The grid uses the register only at step 3 of an update and from WORD_SEND of a retirement, when both designs hold the same word.
4. As for the job flag of the lag-mask bounds under Mutants above. Inverting the register also loads the bounds from reset until the first job, and no pass reads them then.
5. A stale accumulate flag can outlast ``rst_n``, because the tree's clock stops with its gate enable. At the first clock edges of the next job it makes the lanes of one group add a product, long before the first template sample of the pass. That sample carries the first flag, which restarts each accumulator from 0, and the values that the peak search reads are therefore unchanged.
6. ``ev_amplitude`` keeps the last amplitude through ``rst_n`` instead of returning to 0. The output register loads at each event, and each event therefore carries its amplitude in both designs. The interface gives the payload a value only with ``ev_valid``, and its Resets section asks only that ``ev_valid`` is low in reset. The testbench reads the payload only with ``ev_valid``.
7. At 64 lanes a beam has three passes, and the inverted bit numbers the middle pass 3 instead of 1. The pass number is compared only with 0 and 2, so the first and last passes, the beam end and the release of the set fall in the same cycles.
8. ``flat_q`` is then loaded in every cycle of the converter's unit clock but MAGNITUDE. The curvature is final from the end of CURVATURE, and DIVIDE lasts at least one cycle. The flag therefore holds the test of the final curvature when SPACING reads it.

The release 1.2 draws repeat these survivors wherever the RTL is unchanged, with line numbers moved by the gates above them.

Runs on release 1.1's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

To judge the new cases on the draws that found the survivors, we ran them in a scratch configuration whose design description names the release 1.1 RTL and testbench, with the eleventh run and the new cases added. Each draw lists the same mutants as before.

======================= ================================== ==================================
Draw                    Before (release 1.1's bench)       With the added run
======================= ================================== ==================================
Default, all modules    26 of 30 (eco1_mutants)            26 of 30
Default, control        19 of 20 (eco1_mutants)            19 of 20
Seed 2, all modules     24 of 30 (eco1_mutants_seed2)      27 of 30
Seed 2, control         16 of 20 (eco1_mutants_seed2)      19 of 20
Seed 3, all modules     23 of 30 (eco1_mutants_seed3)      27 of 30
Seed 3, control         19 of 20 (eco1_mutants_seed3)      19 of 20
======================= ================================== ==================================

The bars are 26 of 30 and 14 of 20. The default draw keeps its survivors 14, 15, 18, 20 and 107, and its mutant 93 is now caught where it hung before. Both count as caught. Together the eleven runs take 2.4 s of simulation (0.15 s for the new run), and the bench check takes 17 s with its build, against the bound of 40 s.

Not checked
~~~~~~~~~~~

- Survivor 8 of seed 2 (``tracking`` stuck at 1) stays open, as argued above. A bench change would catch it: a STATUS read accepted at the first ``pclk`` edge after ``rst_n`` is released, which the locked bench never places.
- The arguments are not proofs, and sign-off's proof settled none of them.
- A gate enable stuck at 1 behind a register whose RTL load condition was kept (the running peak's ``take``, the close gate's pass test) cannot be seen at the ports. Sign-off proves such mutants equivalent where its proof finishes.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function and bench, and runs every bench run at the 6.666 ns period of its design description. Its RTL changes two places. The lane's accumulator selects between two sums instead of clearing an operand, and the row FIFO's link registers take the next state for ``gs_ready`` low or high from registered state and select with ``gs_ready`` last. Every register, counter and port cycle stays as it was, which the bench's cycle checks (event latency exactly 5, 768 cycles a beam, the link's credit and word checks) hold on release 1.3's RTL and on its netlists in sign-off's gate-level runs.

STATUS at the release of ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

s150/bench.patch adds lines to the bench and changes none. Its test runs in the ``reset_clk`` run. It writes FLUSH, lets it finish, and applies eight ``rst_n``-only resets with the release in both ``pclk`` phases. After each one it reads STATUS at a chosen edge, so that the reads are taken at every ``clk`` edge from R + 2 to R + 9, where R is the first edge that samples ``rst_n`` high. It does this after one and after two FLUSH commands, fails on a STATUS other than its reset value 0 and on any edge that no read reached, and then checks the ``clk`` domain's reset values as the other reset tests do.

With ``tracking`` stuck at 1 (survivor 8 of seed 2 in release 1.2), the first edge after the release replays the FLUSH toggle, and FLUSH_BUSY is high at edge R + 5 alone. A read at the first ``pclk`` edge after the release falls on R + 2 or R + 3 and misses it, which is why the test sweeps the edges.

======================================================== ====================================================================
Run                                                      Result
======================================================== ====================================================================
Release 1.2's RTL, patched bench, design and bench       PASS, 15 of 15 items, every run BENCH PASS
``tracking`` stuck at 1 in release 1.2's RTL, patched     FAIL in ``reset_clk`` alone: STATUS reads 00000002 when taken at edge
bench                                                    R + 5 of ``rst_n``, expected its reset value 0
The same mutant, release 1.2's bench                     PASS, 15 of 15 items
======================================================== ====================================================================

The test's own checks were seen to fail on bad inputs: with one read delay only, the edge coverage check fails on R + 4 to R + 9, and an RTL that never answers a STATUS read fails the response check.

Event payload after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch also adds lines to the ``reset_clk`` run's gate event test, which applies eight ``rst_n``-only resets at offsets around a triggered event. After each reset it expects ``ev_flag``, ``ev_time`` and ``ev_amplitude`` at 0 before the next beam, as the interface specification's Resets section now states, and it fails when no event with a non-zero amplitude left before any of the resets, since the check would then have nothing to clear. With ``ev_amplitude``'s reset removed (survivor 16 of seed 3), the payload holds the cut beam's amplitude:

.. code-block:: text

   ERROR cycle 9089, case stall: rst_n at 3 samples after the trigger: ev_flag 0, ev_time 0000, ev_amplitude ebbe after the reset, expected 0

It fails at five of the eight offsets from a start of zeros and at all eight from a start of ones. With an ``ev_amplitude`` that never loads, the guard fails instead. On release 1.3's RTL the bench passes (15 of 15 items, every run BENCH PASS), two of the resets cut a beam whose event had left, and sign-off's gate-level runs of the patched bench passed 22 of 22 items. The ``reset_clk`` run took 1.56 s of simulation, against 1.55 s before (run r15).

Runs on release 1.3's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Run
     - RTL
     - Result
   * - lock, design, bench
     - first change: lane and link, before any layout
     - PASS, 11 of 11 runs at 6.666 ns, beam 768 cycles, event latency 5 (sign-off run s150_function)
   * - coverage, mutants
     - the same
     - PASS, lines 99.5 %, branches 96.4 %, mutants 27 of 30 and 19 of 20 (s150_mutants)
   * - mutants, seed 2
     - the same
     - PASS, 27 of 30 and 19 of 20 (s150_mutants_seed2)
   * - mutants, seed 3
     - the same
     - PASS, 27 of 30 and 19 of 20 (s150_mutants_seed3)

The first RTL change is also the final one, since the later changes were in synthesis and layout alone. Release 1.2's draws were 27 of 30 and 20 of 20 by default and 26 of 30 and 19 of 20 with seeds 2 and 3, so every draw meets the bars of 26 of 30 and 14 of 20 on release 1.3's RTL.

Survivors of release 1.3's draws:

==== ====== ============================ ============================================================= ======================
Seed Number Place                        Mutant                                                        Answer
==== ====== ============================ ============================================================= ======================
1    14     encoder.sv:76                ``count_down`` without its reset                              Argued, release 1.0
1    15     template_broadcast.sv:100    ``group_first`` without its reset                             Argued, release 1.0
1    30     clock_gate.sv:9              A lane product gate's test pin stuck at 1                     Argued, release 1.2
1    110    backwall_gates.sv:93         ``beam_open`` set instead of cleared when a beam completes    Argued (9), proof
2    4      clock_gate.sv:9              A lane product gate's test pin inverted                       Argued, release 1.2
2    6      grid.sv:121                  ``band_start`` held at 0                                      Argued (1)
2    19     grid_ram.sv:41               Read flag of grid bank 3 inverted                             Argued (3)
2    94     correlator.sv:161            ``job_loaded`` inverted                                       Argued (4), proof
3    0      template_broadcast.sv:100    ``group_accumulate`` without its reset                        Argued (5)
3    9      clock_gate.sv:9              A lane product gate's test pin stuck at 1                     Argued, release 1.2
3    16     event_output.sv:39           ``ev_amplitude`` without its reset                            reset_clk
3    91     converter.sv:172             ``state == MAGNITUDE`` inverted in the logic of ``flat_q``    Argued (8), proof
==== ====== ============================ ============================================================= ======================

Seed 1 is the default draw. Line numbers are those of release 1.3's copy, and the numbered arguments are those of release 1.1 above. Seed 2 draws ``tracking`` stuck at 1 again, as its number 10, and the ``reset_clk`` run catches it. Survivor 16 of seed 3 is caught by the payload check above, and that draw now catches 28 of 30. Seeds 1 and 2 stay at 27 of 30, and every draw at 19 of 20 (run r15).

Survivor 110 of seed 1 is new, since the backwall gates came with release 1.2:

9. With ``beam_open`` set again when a beam completes, the buffer sets see extra completion pulses from that edge until the next ``bf_first``. No beam is open for writing then, so no set is claimed or abandoned, and the only register that changes is the completion flag of the empty slot 0 of the job queue. A claim clears that flag before the slot is valid again, and a shift copies slot 1's flag into it, so the job valid flags, the sets and the records never differ.

The proofs of survivors 110, 94 and 91 are kept in tests/proofs. Each reads a copy of release 1.3's RTL in build/proofs, and each mutant is a patch of one or two lines, written by hand from sign-off's description. ``make s150-proofs`` runs every proof on the original RTL and on the survivor, and all six runs must hold. ``make s150-proofs-fails`` runs each proof on a visible mutant of the same unit, and all three must be refuted with a trace from reset. A proof that ends undecided, crashes or runs out of time fails either target.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Survivor
     - Claim
     - Method
   * - 110
     - The backwall gates and buffer sets as the front end connects them drive the same values as release 1.3's on every output and on every signal between them but ``complete``, in every cycle after one ``clk`` tick with ``rst_n`` low, for any inputs, ``scan_en`` among them.
     - The equivalence checker in its reset mode, with registers not paired one to one. Its second design is the survivor's synthesized netlist, which a first run proves equal to the survivor's RTL in the same mode.
   * - 94
     - At every pass end of the correlator, ``mask_floor`` holds the bounds of the current job: MIN_SPACING + TEMPLATE_OFFSET - (far gate - near gate), held to 0..192, for both echo pairs.
     - sby, k-induction at depth 8 with four lemmas, the last of which holds the bounds in every running cycle but cycle 1 of a job. The lanes, the broadcast tree and the peak search are cut at their outputs, and ``scan_en`` is held at 0.
   * - 91
     - In SPACING, ``flat_q`` of the converter equals the test of ``curvature_q`` against 0.
     - sby, PDR.

The property proofs start with ``rst_n`` low in the first cycle and model the kit's clock gate cell as a latch and an AND. They drop the RTL's own checks, which read ``peak_valid`` and ``beam_done``, inputs that are free or cut here. Each also covers its claim's condition from reset, so that a claim that never applies cannot pass: the first pass end is reached at step 129, and SPACING at step 14. The correlator's proof needs ``scan_en`` at 0, because a scan shift loads the job registers in every cycle, and with ``scan_en`` free the original fails it. Unlike the scratch proof of run r15, the proof of survivor 110 leaves every input free and takes the clock gate cell from the kit's Liberty.

==================== ==================================================================== ======
Run                  Result                                                               Time
==================== ==================================================================== ======
110, original        Equal from reset                                                     0 s
110, survivor        Equal from reset, the checker's certificate accepted                 8 s
94, original         Proved by k-induction, first pass end reached at step 129            18 s
94, survivor         Proved by k-induction, first pass end reached at step 129            18 s
91, original         Proved by PDR, SPACING reached at step 14                            1 s
91, survivor         Proved by PDR, SPACING reached at step 14                            1 s
==================== ==================================================================== ======

``make s150-proofs`` took 46 s and 48 s in two runs on 4 cores, most of it in the two covers of the correlator (15 s to 16 s each).

======= ================================================================== ================================================ ======
Proof   Visible mutant                                                     Result                                           Time
======= ================================================================== ================================================ ======
110     ``beam_open`` set instead of cleared when a beam ends on a failed  Not equivalent, ``beam_ended`` differs           0 s
        search or for want of a set (backwall_gates.sv:112)
94      The bounds' clock gate enabled by ``start`` instead of             The bounds lemma fails at step 5                 2 s
        ``job_loaded`` (correlator.sv:171), so the bounds load from the
        previous job
91      ``flat_q`` loaded in CURVATURE instead of MAGNITUDE                The claim fails at step 15                       1 s
        (converter.sv:174), before the curvature is final
======= ================================================================== ================================================ ======

``make s150-proofs-fails`` took 3 s to 4 s. The correlator's visible mutant fails a lemma, not the pass-end claim itself, since a base case of depth 8 ends long before the first pass end. The targets were also seen to fail on an undecided proof (a 3 s time-out on the correlator's cover, a 1 s budget on survivor 110), on a visible mutant replaced by the survivor, and on a patch that no longer applies.

Survivor 0 of seed 3 has no proof and no bench test. The broadcast tree's outputs reach the lanes alone, and the peak search reads the accumulators only from ``pass_done`` on. After an ``rst_n``-only reset in mid-pass the stale flag makes lanes add one product at the first edge of the next job, and the first template sample of that pass restarts each accumulator long before its first ``pass_done``, so no port can show the mutant in any cycle (argument 5). We ran release 1.3's RTL beside copies with each of the five mutants and compared every port in every ``clk`` cycle, over the eleven runs from starts of zeros and of ones and 96 more runs with 576 added ``rst_n`` cuts in the correlator and converter. The stale accumulate flag was present in 360,224 cycles and the accumulators differed in 13,860, none of them at a read by the peak search, and no port differed in any cycle. In the same runs survivors 110, 94 and 91 changed no port, and survivor 16 changed a port in all 96 cut runs.

Not checked
~~~~~~~~~~~

- Survivor 0 of seed 3 (``group_accumulate`` without its reset) is argued and compared in simulation only. No port shows it, so no bench test can catch it, and it has no proof.
- The proofs cover the units concerned. For survivor 110 the claim holds at every output of the pair and every signal between its units but ``complete``. For survivors 94 and 91 the step from the claim to the ports rests on our reading of the RTL: ``mask_floor`` is read only through ``unmask`` into ``finished_unmask`` at a pass end, and ``flat_q`` only through ``delta`` into the spacing registers in SPACING.
- The mutants are patches written by hand from sign-off's descriptions, not taken from sign-off's own mutated netlists.
- The property proofs rest on an own latch model of the clock gate cell, and the correlator's proof on ``scan_en`` held at 0 and on the cut of the lanes, the broadcast tree and the peak search, which leaves their outputs free.
- The payload check runs only after ``rst_n``-only resets in the ``reset_clk`` run.
- The bench still places no AXI access at the first ``pclk`` edge after ``rst_n`` outside the new test, and its existing first-edge probes count from one edge later than the interface specification's R + 2, as their wait routine uses a third bench stage. The new test counts from R itself.
- STATUS bits 31:12 and 7:2 have no field in the interface specification. The new test compares the whole word with the register's reset value 0.

Release 1.4
-----------

Release 1.4 makes two changes to release 1.3's function, as the interface specification states under Spacing and thickness and in its register map. A thickness result of 0 is no reading, so the beam makes no grid update and counts no drop, and ID gives version 3. The model and bench changes are patches in eco/eco2/ beside the RTL patch. make applies all three to a copy of release 1.3's sources in build/eco2/src and regenerates the copy's cases with the patched model. No two patches touch the same file.

We changed the following:

- The model's grid update handles a thickness of 0 as it handles a beam whose correlations both fail quality: no update, no band start, no move of the head and no drop count. The thickness itself is still computed by release 1.1's rule, so a case can check it. ID reads 0x5643_03LL, and the self-test expects 0x5643_0327 at 39 lanes.
- The overlap case's beam with a negative spacing now makes no update, and its check expects that. Its cell (row 0, beam 29) streams as ffff instead of 0000. No other case of release 1.3 has a reading of 0, so their .exp files change only in the ID line.
- The testbench expects 0x5643_03 in ID[31:8], where it checks the lane count at the start of every case and in the read at the first edge after ``prst_n``.
- The new ``zero`` case is played in the third run, which becomes ``+test=config,sweep,rounding,zero +seed=2``. The bench keeps its eleven runs.

Zero case
~~~~~~~~~

The case has 21 beams. Four true readings are written into row 1 first, and zero readings then land on those cells and on empty ones. The generator takes each beam's spacing P from the model and picks the VELOCITY_SCALE that the beam needs, and it checks every product, reading and outcome before it writes the files. Short beams have echoes 16 to 18 samples apart, gate delays of 72, 88 and 104, MIN_SPACING 12 and a VELOCITY_SCALE of floor(32767 / P), which puts the product just below half. Negative beams use the overlap case's self-match, admitted with MIN_SPACING 0 and cut by the template start, at VELOCITY_SCALE 0xFFFF. The boundary beams at scale 1 have echoes 128 samples apart, and the full-scale beam has echoes 258 samples apart as in the rounding case.

==== === ==== ====== ====== ============= =========== =========================================================================
Beam Row Cell P      Scale  Product       Release 1.4 What it tells apart
==== === ==== ====== ====== ============= =========== =========================================================================
0    1   1    52,469 0x1DA0 0x17B7_DA20   Reads 17b8  A true reading that beam 4 must keep
1    1   3    51,733 0x1DA0 0x1762_AE20   Reads 1763  A true reading that beam 6 must keep
2    1   8    49,888 0x1DA0 0x168D_2C00   Reads 168d  A true reading that beam 8 must keep
3    1   11   49,403 0x1DA0 0x1655_0BE0   Reads 1655  A true reading that beam 11 must lower to 1
4    1   1    4,093  0x0008 0x7FE8        Keeps 17b8  A short spacing on a reading, and a test of the whole product
5    1   2    4,250  0x0007 0x7436        Stays ffff  A short spacing on an empty cell
6    1   3    -21    0xFFFF 0 (cleared)   Keeps 1763  A negative mean of both correlations on a reading
7    1   4    -20    0xFFFF 0 (cleared)   Stays ffff  The same on an empty cell
8    1   8    32,767 0x0001 0x7FFF        Keeps 168d  The boundary from below
9    1   9    32,768 0x0001 0x8000        Reads 0001  A zero test without bit 15, or on bits 31:16 alone
10   1   10   4,681  0x0007 0x7FFF        Stays ffff  The boundary from below at another scale
11   1   11   4,096  0x0008 0x8000        Reads 0001  The design review's case M1, on a reading
12   1   12   66,047 0xFE05 0x1_0000_0BFB Reads fffe  A zero test on bits 31:16, or on bits 31:15 without the saturation
13   0   13   4,349  0x0007 0x76EB        No drop     A zero below the tail, which must not count in LOW_DROPS
14   0   14   49,776 0x1DA0 0x1680_3600   Low drop    A true reading below the tail, so that LOW_DROPS reads 1
15   0   0    -21    0xFFFF 0 (cleared)   No band     A zero on an empty band, which must start none
16   130 16   50,241 0x1DA0 0x16B6_05A0   Starts band The band of the full FIFO
17   260 15   4,448  0x0007 0x79A0        No wait     A zero above tail + 127, which must neither move the head nor retire rows
18   273 17   50,641 0x1DA0 0x16E4_4FA0   Reads 16e4  Waits for 16 retirements, which fill the FIFO while gs_ready is low
19   281 18   4,555  0x0007 0x7C8D        No drop     A zero on a full FIFO, which must not count in HIGH_DROPS
20   281 19   51,604 0x1DA0 0x1753_C080   High drop   A true reading on a full FIFO, so that HIGH_DROPS reads 1
==== === ==== ====== ====== ============= =========== =========================================================================

Row 1 is streamed by the FLUSH after beam 14, and rows 130 to 273 by the FLUSH at the end, once ``gs_ready`` is high again. Every check of the case in the generator was seen to fail on a bad input: the zero test on the whole product, on bits 31:16, on bits 40:16 and on bits 31:15 without saturation, the small scales written one higher and one lower, MIN_SPACING 16 for the negative beams, ``ready 0`` left out, and the full-scale scale one lower. The model with release 1.3's grid update refuses the case, since the result for row 273 then waits behind a full FIFO.

Runs
~~~~

======================================= ==================================== ===============================================================
Run                                     Sources                              Result
======================================= ==================================== ===============================================================
lock, design and bench                  Release 1.4 copy                     PASS, 11 of 11 runs, beam_cycles 768, event latency 5 (eco2_tb/function)
design and bench                        The copy with release 1.3's RTL      FAIL, 0 of 11 runs pass (eco2_tb/r13/signoff)
bench, three hand-made mutants          The copy with one mutant each        FAIL on every mutant, each in the third run (eco2_tb/recipe/hand_mutants)
coverage                                Release 1.4 copy                     PASS, lines 99.5 % (1135 of 1141), branches 96.4 % (485 of 503) (eco2_tb/mutants)
mutants, default draw                   Release 1.4 copy                     PASS, 27 of 30 caught with 1 equivalent and 1 set aside, control 19 of 20 with 2 equivalent (eco2_tb/mutants)
lock, design and bench (release 1.3)    Release 1.3                          PASS, 11 of 11 runs (eco2_tb/before_s150), for the times below
======================================= ==================================== ===============================================================

The names in brackets are the folders of sign-off's reports under build/. Times are the Verilator wall times in each run's log:

============================== ========= =========
Run                            1.3 bench 1.4 bench
============================== ========= =========
Third run                      1.12 s    1.71 s
All eleven runs                8.13 s    9.04 s
Bench check with its build     19 s      21 s
============================== ========= =========

The zero case takes about 40,000 cycles of the third run, for 21 beams and 145 streamed rows.

For the run on release 1.3's RTL, a scratch copy of the release 1.4 copy took release 1.3's rtl folder, and sign-off ran from a copy of the configuration that names it. Every run fails on the ID, and the third and the overlap runs also on the cells. The zero case gives these first lines:

.. code-block:: text

   ERROR cycle 74173, case zero: ID reads 56430240, expected 564303xx
   ERROR cycle 124896, case zero: row 0001 (exp line 17), beam 1: expected 17b8, seen 0000 at cycle 88987
   ERROR cycle 124896, case zero: row 0001 (exp line 17), beam 2: expected ffff, seen 0000 at cycle 88987
   ERROR cycle 124896, case zero: row 0001 (exp line 17), beam 3: expected 1763, seen 0000 at cycle 88987
   ERROR cycle 124896, case zero: row 0001 (exp line 17): 6 cells differ in all
   ERROR cycle 124896, case zero: row 1 streamed (exp line 24): expected row 0082, seen row 0000 at cycle 100911

The last line is beam 15 starting a band at row 0. The rows after it are all out of step, and the bench prints only its first 40 errors, so the register lines at the end are counted but not printed. To see them, we split the stimulus into two scratch cases with the patched model's expectations, one with beams 0 to 14 and the first FLUSH, and one with beams 16 to 20 alone. Both pass on the release 1.4 copy's bench build, and release 1.3's gives, besides the ID and the cells:

.. code-block:: text

   ERROR cycle 16931, case zero_low: register 018 (exp line 24) reads 00000002, expected 00000001
   ERROR cycle 23799, case zero_high: row 0104 (exp line 137), beam 15: expected ffff, seen 0000 at cycle 20746
   ERROR cycle 23895, case zero_high: register 01c (exp line 158) reads 00000002, expected 00000001

Hand-made mutants
~~~~~~~~~~~~~~~~~

The three mutants are patches of the patched converter in tests/own/eco2/. Each was applied to its own copy of build/eco2/src, whose design description and configuration name the copy, and sign-off ran only the bench on it. The target eco2-hand-mutants repeats this and fails unless the bench fails on every mutant. It was seen to fail on a patch that changes only a comment.

================================ ============================================ ==========================================================
Mutant                           Change                                       Runs that fail
================================ ============================================ ==========================================================
zero_test_bits_31_16             Zero test on ``product_q[31:16]``            Third (beams 9, 11 and 12)
zero_test_without_bit_15         Zero test on ``product_q[40:16]``            Third (beams 9 and 11)
update_without_zero_test         ``result_update`` takes ``update_q`` alone   Third, and the two overlap runs (beam 29)
================================ ============================================ ==========================================================

.. code-block:: text

   ERROR cycle 113573, case zero: row 0001 (exp line 17), beam 9: expected 0001, seen ffff at cycle 88987
   ERROR cycle 113573, case zero: row 0001 (exp line 17), beam 11: expected 0001, seen 1655 at cycle 88987
   ERROR cycle 113573, case zero: row 0001 (exp line 17), beam 12: expected fffe, seen ffff at cycle 88987

These are the lines of the test on bits 31:16. The test on bits 40:16 gives the first two alone, and the third line is what tells the two apart. With ``result_update`` unchanged, the lines are those of release 1.3's RTL without the ID, and the overlap runs give ``row 0000 (exp line 12), beam 29: expected ffff, seen 0000``.

The default draw of mutants is release 1.3's, with the same counts and the same survivors: 14, 15 and 30 over all modules and 110 in control logic, argued under Mutants, Release 1.2 and Release 1.3 above. Coverage misses the same 6 lines and 18 branches. No mutant of the draw lies in the zero test or the ID, so the changed logic is judged by the hand-made mutants alone. Its mutant 22 (the second stage of the ``pclk`` reset synchronizer inverted) now fails the fourth run, where release 1.3's draw (s150_mutants) hung in the tenth. Both count as caught.

Not checked
~~~~~~~~~~~

- Sign-off's gate-level runs of the new case on the ECO's netlists, and the equivalence and layout checks of release 1.4, are run by its own configuration and are not part of these runs.
- Mutant draws with seeds 2 and 3 were not run on release 1.4.
- A zero reading for the row whose retirement has started, during a FLUSH, or cut by ``rst_n``, and a zero from VELOCITY_SCALE 0 at a positive spacing, are not in the case.
- The counter lines on release 1.3's RTL were seen only in the two scratch cases, which are not kept.
- The case is made for 64 lanes only.

Release 1.5
-----------

Release 1.5 keeps release 1.4's function with a band of 256 rows in four 1024x64 memories, a grid clear of 1,024 cycles after ``rst_n`` and version 4 in the ID register, as the interface specification states under Grid and row stream and in its register map. make copies release 1.4's sources from build/eco2/src to build/band256/src and applies the RTL, model and bench patches of band256/. It regenerates the cases with the patched model, then with lp/make_cases.py and band256/make_cases.py, and adds the run of band256/runs.txt to the copy's design description. No two patches touch the same file. The RTL patch is the design's, and we wrote the cases and bench changes from the specification.

We changed the following:

- The model patch sets GRID_ROWS to 256, GRID_CLEAR_CYCLES to 1024 and VERSION to 4, and writes the stall, retire and zero cases for any band depth. Their rows move up by 128 (the stall case's high drops are rows 279, 287 and 295), and every .exp file expects 0x5643_0440 in ID.
- band256/make_cases.py adds five cases with the patched model, in the same way as release 1.2's generator: band_edge, reverse, wrap, flush_full and first_beam.
- The testbench expects 0x5643_04 in ID[31:8], where it checks the lane count at the start of every case and in the read at the first edge after ``prst_n``.
- A grid-ready watch runs in every run, and a new bench test ``grid_ready`` plays the earliest first beam after ``rst_n``.
- A twelfth run, ``+test=grid_ready,first_beam,band_edge,reverse,wrap,flush_full +backpressure=1 +seed=7``, plays them. The bench now has twelve runs, which is sign-off's limit.

Cases of the band
~~~~~~~~~~~~~~~~~

Each case streams single beams of 768 samples with 100 idle cycles after each, moves the encoder (PITCH 1) between them, and ends with a FLUSH. Every check of the generator was seen to fail on a model with one rule altered: a band of 128 rows, a distance test one row short or one row long, a FIFO of 17 rows, slots of row mod 128 (the top bank address bit lost), slots of row mod 255, slots that are read out but not cleared, a new band that reaches 255 rows below its first result, a result of 0 that is written, a late trigger, a peak one lag high and ID version 3. The model with a band of 128 rows refuses flush_full, since its result above the band then waits behind a full FIFO.

=========== ==========================================================================================
Case        What it tells apart
=========== ==========================================================================================
band_edge   From a band opened at row 40, results at tail + 255 (written), tail + 256 (one retirement)
            and tail + 257 (two retirements), then results for the three retired rows (low drops) and
            the new tail (written). A band of 128 rows, or a distance test one row off, fails it.
reverse     The design review's case D3: the band opens at row 1000, and row 950 after row 1100 is a low
            drop. With the band full at row 1255, row 1000 (255 back) is written. At row 1256, rows 1000
            and 999 (256 and 257 back) are low drops and row 1001 is written. Rows 1001 and 1129 hold
            beam 27, so a lost bank address bit 9 mixes their readings.
wrap        A full band from row 0xFF81 to 0x0080 across the wrap, with readings on rows 0xFFFF and 0 in
            one beam. Row 0x0081 retires 0xFF81 and takes its slot, whose old cells must read 0xFFFF.
flush_full  A full band from row 500 to 755, then ``gs_ready`` low and FLUSH, which retires 16 rows and
            waits. Meanwhile row 771 (tail + 255) is written as the new head and row 772 (tail + 256)
            meets the full FIFO as a high drop. Rows 500 to 771 then stream.
first_beam  The source of the ``grid_ready`` test: IF_START and the gate delays at 0, a trigger on
            sample 1, and the same samples at VELOCITY_SCALE 0 (a result of 0) and 0x1DA0 (0x0B9B).
=========== ==========================================================================================

Grid ready after rst_n
~~~~~~~~~~~~~~~~~~~~~~

The bench drives and reads the ports alone, as sign-off requires, so it sees a result reach the grid by its effect: a word on the link, a drop bit in STATUS, or a FLUSH that completes when the result is taken. In every run, from each release of ``rst_n`` until it is asserted again, the watch holds every STATUS read against the clear. GRID_READY must not read 1 in a read taken less than 1,024 cycles after edge R + 2, nor 0 in one taken more than 16 cycles after that. No result may show before a read has given GRID_READY, and no read may give 0 once a result has shown. A poller reads STATUS every 16 cycles until GRID_READY reads 1, so every release gets a reading. The tests that place accesses at exact edges (the ``rst_n`` sweeps, the STATUS reads at the release and the first-edge accesses of ``reset_random``) hold it off. A release is logged with its reads and its first result, and each run ends with a count. In the twelve runs on the patched copy the watch saw 179 releases, read GRID_READY after 46 of them and saw a result after 41. The others are nearly all the ``rst_n`` sweeps of ``reset_clk``, which stream no beam, and the rest were cut by the next reset before the clear ended.

The ``grid_ready`` test presents first_beam's beam at edge R + 2, the first that the specification allows, writes FLUSH 16 cycles later and reads STATUS back to back until FLUSH_BUSY falls. The beam reads 0, so its FLUSH completes as soon as its result is taken, and every read must show GRID_READY by then. Six rounds place the release in both ``pclk`` phases and start the reads 0 to 2 ``pclk`` cycles later, so that together they read STATUS at every edge. Two more rounds send the beam at VELOCITY_SCALE 0x1DA0, whose row 0 must stream with the model's cell. On the patched copy the rounds together give these edges, counted from the edge that samples ``bf_first``:

============================================================ ===== ===============================
Event                                                        Edge  Seen by
============================================================ ===== ===============================
The grid sets GRID_READY                                     1,024 Scratch probe
First read that gives GRID_READY (1,025 gives 0)             1,026 Bench
The correlator hands both peaks to the converter             1,046 Scratch probe
The grid takes the result                                    1,091 Scratch probe
First read that gives FLUSH_BUSY 0 for the result of 0       1,094 Bench
First word of row 0 for the reading                          1,180 Bench
============================================================ ===== ===============================

The bench logs a margin of 68 cycles, from the first read with GRID_READY to the first with the result taken. At the grid itself it is 67 cycles, and so is L, from 1,024 cycles after ``bf_first`` to the edge at which the grid takes the result: 22 cycles until the converter takes both peaks and 45 in the fits and the conversion. The interface specification now gives that value. The three edges marked scratch probe were read once from a copy of the bench with a monitor on the grid's and converter's handshakes, which is not kept, because sign-off's bench may not reach inside the design. The same copy showed no result waiting at the grid.

Runs
~~~~

======================================= ==================================== ===============================================================
Run                                     Sources                              Result
======================================= ==================================== ===============================================================
lock, design and bench                  Release 1.5 copy                     PASS, 12 of 12 runs, beam_cycles 768, event latency 5 (band256_tb/function)
lock, design and bench, before          Copy without the band's bench        FAIL, 0 of 11 runs, each on the ID alone (band256_tb/function_before)
design and bench                        The copy with release 1.4's RTL      FAIL, 0 of 12 runs pass (band256_tb/r14/signoff)
bench, three hand-made mutants          The copy with one mutant each        FAIL on every mutant (band256_tb/hand_mutants)
coverage                                Release 1.5 copy                     PASS, lines 99.5 % (1135 of 1141), branches 96.4 % (485 of 503) (band256_tb/mutants)
mutants, default draw                   Release 1.5 copy                     PASS, 27 of 30 caught with 1 equivalent and 1 set aside, control 19 of 20 with 2 equivalent (band256_tb/mutants)
======================================= ==================================== ===============================================================

The names in brackets are folders under build/. Times are the Verilator wall times in each run's log, on a machine that was also running a layout, so they vary by a few tenths of a second between runs. Simulated times are unchanged but for the new run.

=================================================================== ============ ============
Run                                                                 Before       After
=================================================================== ============ ============
``+test=workload``                                                  1.69 s       1.69 s
``+test=stall +row_end_stall=1``                                    0.91 s       1.32 s
``+test=config,sweep,rounding,zero +seed=2``                        1.85 s       1.91 s
``+test=overlap,retire +backpressure=1 +seed=3``                    0.61 s       0.49 s
``+test=flush,encoder,corners +backpressure=1 +seed=4``             0.61 s       0.64 s
``+test=reset,drops,counts +backpressure=1 +seed=5``                0.47 s       0.46 s
``+test=reset_pclk +case=workload``                                 0.55 s       0.79 s
``+test=reset_clk +case=stall``                                     2.93 s       2.44 s
``+test=reset_random +case=flush +seed=1``                          0.78 s       0.50 s
``+test=reset_random +case=overlap +seed=2``                        0.39 s       0.37 s
``+test=abandon,backlog,encoder_reset,peaks +seed=6``               0.78 s       0.47 s
``+test=grid_ready,first_beam,band_edge,reverse,wrap,flush_full``   (none)       1.49 s
All runs                                                            11.56 s      12.56 s
Bench check with its build                                          22 s         29 s
=================================================================== ============ ============

The new run simulates 167,000 cycles (1.29 ms), of which the ``grid_ready`` test takes about 9,700.

Release 1.4's RTL
~~~~~~~~~~~~~~~~~

For the run on release 1.4's RTL, a scratch copy of the release 1.5 copy took build/eco2/src/rtl, and sign-off ran from copies of the design description and configuration that name it and the 512x64 memory. Every run fails on the ID and on the watch, whose reads give GRID_READY 514 to 533 cycles after each release. The new run also fails in each band case. These are lines of its log:

.. code-block:: text

   ERROR cycle 905, case first_beam: GRID_READY reads 1 in a read taken 519 cycles after rst_n, before a clear of 1024 cycles can end
   ERROR cycle 9689, case first_beam: ID reads 56430340, expected 564304xx
   ERROR cycle 42842, case band_edge: row 0029 (exp line 9), beam 9: expected 1754, seen ffff at cycle 18465
   ERROR cycle 42931, case band_edge: register 018 (exp line 276) reads 00000002, expected 00000003
   ERROR cycle 78272, case reverse: row 03e8 (exp line 8), beam 24: expected 16b3, seen ffff at cycle 53979
   ERROR cycle 78272, case reverse: row 0469 (exp line 141), beam 27: expected 165a, seen ffff at cycle 65974
   ERROR cycle 109037, case wrap: row ff81 (exp line 8), beam 33: expected 1652, seen ffff at cycle 84772
   ERROR cycle 147130, case flush_full: 1 more rows than expected, the first row 0304 at cycle 145130
   ERROR cycle 147219, case flush_full: register 01c (exp line 287) reads 00000000, expected 00000001

The band cases also read BEAM_DROPS 3 and 2 in band_edge and reverse, where results wait for retirements that a band of 128 rows needs, and flush_full streams row 772, which release 1.4's grid writes instead of dropping.

Hand-made mutants
~~~~~~~~~~~~~~~~~

The three mutants are patches of the patched grid in tests/own/band256/. Each was applied to its own copy of build/band256/src, whose design description and configuration name the copy, and sign-off ran only the bench on it, from a make recipe for a target band256-hand-mutants that follows eco2-hand-mutants. The recipe passed on the three mutants and failed on a patch that changes only a comment.

================== ================================================== ===============================================
Mutant             Change                                             Runs that fail
================== ================================================== ===============================================
distance_127_rows  ``result_high`` tests ``offset[14:7]``             Stall, third, fourth, ``reset_clk``, eleventh,
                                                                      twelfth (FLUSH never completes)
clear_511          The clear ends at address 511                      All twelve (the watch)
bank_address_bit_9 Bank address bit 9 tied to 0 at the four banks     Stall, third, fourth, ``reset_clk``, eleventh,
                                                                      twelfth
================== ================================================== ===============================================

.. code-block:: text

   ERROR cycle 226815, case band_edge: FLUSH_BUSY did not clear in 200000 cycles
   ERROR cycle 905, case first_beam: GRID_READY reads 1 in a read taken 519 cycles after rst_n, before a clear of 1024 cycles can end
   ERROR cycle 50335, case band_edge: row 00a7 (exp line 138), beam 6: expected ffff, seen 16d2 at cycle 37735

These are the first lines of the twelfth run for each mutant in turn. With the distance test at 127 rows, a result at tail + 128 to tail + 255 waits for a retirement that never becomes due, and a FLUSH then waits for that beam, so neither completes. With bit 9 lost, row 0xA7 shows the reading of row 0x127, 128 rows above it.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check of the bench was made to fail once on a scratch copy: GRID_READY 200 cycles late in STATUS (still 0 after the clear, a result before GRID_READY, the earliest beam complete before GRID_READY), a FLUSH that does not wait for beams in flight, a FLUSH_BUSY that never falls, a third stage in the ``clk`` reset synchronizer (``bf_first`` at R + 2 not taken), a read channel whose ready or valid never rises, first_beam's files with the first scale not 0, the second scale 0, no scale write between the beams, a changed cell and no row 0, a jitter added to one round's reads, and a watch that never opens.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The default draw is release 1.4's, with the same counts and the same survivors: 14, 15 and 30 over all modules and 110 in control logic, argued under Mutants, Release 1.2 and Release 1.3 above, 110 with a proof. Its mutants in the grid (``result_waits``, ``row_space``, a read flag of bank 3, ``word_index``, ``band_start``, ``state`` and ``take``, and in control logic ``drop_low`` and ``retire_step``) are caught, mutant 94 (the IDLE match of ``head``) is proved equivalent by sign-off's mutant check, and mutant 93 (``begin_retire`` inverted) hangs, as does mutant 22 (the second stage of the ``pclk`` reset synchronizer inverted). Both count as caught. In the first run of the draw, on the copy built before the last change to the generator's notes, mutant 22 failed a run instead of hanging, with the same counts. Coverage misses the same 6 lines and 18 branches as release 1.4. No mutant of the draw lies in the widths that the band depth sets, so those are judged by the hand-made mutants.

Not checked
~~~~~~~~~~~

- Sign-off's gate-level runs of the new run on release 1.5's netlists are run by its own configuration and are not part of these runs.
- The margin and L were measured at 64 lanes only, and the edges marked scratch probe in a copy of the bench that is not kept.
- The watch sees a result only by its effect, so a result that is taken during the clear and shows nothing until after GRID_READY passes it. The ``grid_ready`` test closes that gap for the first result alone.
- Mutant draws with seeds 2 and 3 were not run on release 1.5.
- The band cases are made for 64 lanes and a PITCH of 1, and none of them cuts a full band with ``rst_n``.

Release 1.6
-----------

Release 1.6 is release 1.4's function at every port and register, at 130 MHz, so its testbench is release 1.4's, locked: tb/ with the bench patches of releases 1.1, 1.3 and 1.4, release 1.2's case generator and runs, and the model with its patches. make copies release 1.4's sources from build/eco2/src to build/area/src and applies area/rtl.patch alone, and the design description sets every run at 7.692 ns. The patch changes ``lane`` and ``lane_array``: two lanes share one template leaf in ``lane_pair``, each lane holds one resolved 22-bit product, and release 1.2's single accumulate returns. No port, register map entry or cycle count changes, so no case or bench line was added.

The locked bench passes its eleven runs on the RTL, and sign-off's 22 gate-level runs pass on the synthesized and routed netlists (run r22). The routed netlist is EQUIVALENT to the RTL (``make area-equivalence``).

Lane pair proof
~~~~~~~~~~~~~~~

Release 1.6 gives lanes 2p and 2p + 1 one template leaf register and one clock gate, loaded on the lower lane's accumulate flag. Each lane takes the whole product of its two samples, keeps bits 22 to 1 of it in a 22-bit register, and accumulates with release 1.2's single sum. Release 1.4 has a leaf in every lane, two 18-bit partial products and the two sums of release 1.3.

A formal proof in tests/proofs compares one ``lane_pair`` of release 1.6 with lanes 2p + 1 and 2p of release 1.4, whose search chain runs from the upper lane to the lower as in ``lane_array``. It reads release 1.6's RTL from its source copy, and release 1.4's ``lane`` from build/eco2/src under the name ``lane_release14``, which make writes into a copy under build/proofs/area. Both designs see the same ``clk``, ``rst_n``, ``scan_en``, template samples, flags and search samples. As in the proofs of release 1.3, the kit's clock gate cell is modelled as a latch and an AND and taken as an enable.

The claim is that from a reset in the first cycle, ``search_out`` and both accumulators of the pair equal release 1.4's in every cycle once they hold a value that came from the inputs. For ``search_out`` this is from the second clock on, and for an accumulator from its lane's first term on. The registers without a reset start from any values, and the two designs' values need not agree, so the proof also holds after power-up. It runs on for any later ``rst_n`` pulses, which leave the accumulators as they are.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Assumption
     - Reason
   * - ``rst_n`` low in the first cycle
     - The stage flags of both designs start from their reset values.
   * - ``scan_en`` at 0
     - Scan shift is not part of the comparison.
   * - The pair's two template samples are equal, and so are its two accumulate flags
     - The template broadcast drives lanes in groups of four from one register (LANE TAPS in template_broadcast.sv), so both lanes of a pair hang on one tap.
   * - No template or search sample is -2048
     - The front end clamps every gained sample to +/-2047. The 22-bit product is exact only in that range.
   * - Release 1.6's whole product obeys the product identity below
     - It is proved by a proof of its own on release 1.6's lane (``make area-proofs``).

The first flags need no assumption, because each lane of both designs takes its own. We checked that the proof fails without each of the other input assumptions. Without the template tap or the accumulate tap the leaf differs from release 1.4's upper lane at step 1, without the reset the accumulators differ at step 1, and without the clamp a search sample of -2048 reaches a lane.

The pair proof is a k-induction in sby (smtbmc with z3) at depth 8, with fourteen lemmas. They state that the reset flags of the two designs agree, that the leaf and the search samples agree and are not -2048 once loaded, that a product or sum stage loads only from loaded values, and that release 1.6's product register equals release 1.4's first-term sum, (t * s_upper) * 32 + floor(t * s_lower / 2), once loaded. The lanes' own product checks in lane.sv are proved with them, in the same run.

The product identity states that for every template sample t and search sample s other than -2048, release 1.6's ``whole_product`` has bit 0 equal to bit 0 of release 1.4's lower partial product, bits 22 to 1 equal to release 1.4's first-term sum, and bit 23 equal to bit 22. z3 could not prove a 12-by-12 multiplier equal to the sum of a 12-by-6 and a 12-by-7 one within 5 minutes inside the pair proof, so the identity is a proof of its own. It reads ``whole_product`` from release 1.6's lane RTL, whose search sample register starts free, so one step of bounded checking covers every pair of samples. It runs z3 on four threads. The pair proof then cuts both of release 1.6's whole products free and binds them to the identity for each lane whose samples equal release 1.4's and are not -2048. z3 keeps the state as bit vectors there, because with its default encoding it stalled at step 3 of the base case even with the identity given.

``make area-proofs`` runs the product identity and then the pair proof, and both must hold. ``make area-proofs-fails`` runs the pair proof on a visible mutant and on survivor 97 of sign-off's draw (below), and each must be refuted with a trace from reset in which an accumulator differs. A proof that ends undecided, crashes or runs out of time fails either target. Each proof also covers its condition, so that a claim that never applies cannot pass.

==================== ==================================================================== ======
Run                  Result                                                               Time
==================== ==================================================================== ======
Product identity     Holds for every pair of samples, 2047 and -2047 reached at step 1    83-92 s
Pair, original       Proved by k-induction, a second term in both lanes reached at step 5 4 s
==================== ==================================================================== ======

``make area-proofs`` took 85 s to 93 s in three runs on 4 cores at depth 5 and 91 s at depth 8, and ``make area-proofs-fails`` 4 s. Trial runs of earlier forms of the product identity took 110 s to 134 s.

=========================================================== ======================================================= ======
Mutant                                                      Result                                                  Time
=========================================================== ======================================================= ======
The product register takes ``whole_product[21:0]`` instead  Both product lemmas fail at step 3 and both             1 s
of ``whole_product[22:1]`` (lane.sv:136), so every term is  accumulators at step 4. From template 1 and search 65,
doubled                                                     release 1.4 accumulates 32 and the mutant 65.
``sum_valid`` stuck at 1 in both lanes                      The flag lemmas fail at step 2 and an accumulator at    3 s
(survivor 97)                                               step 5, one edge after the last term
=========================================================== ======================================================= ======

The targets were also seen to fail on bad inputs. ``make area-proofs`` fails with the mutant in place of release 1.6's lane, ``make area-proofs-fails`` fails with a patch that changes a comment only, and the product identity fails on -2048 times -2048 (16 s) when both clamps are dropped.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The default draw on release 1.6's RTL catches 28 of 30 mutants over all modules and 18 of 20 in control logic (bars 85 % and 70 %), and coverage reads 99.5 % of lines and 96.4 % of branches, release 1.4's figures (run r22). The survivors are:

====== ========================= ================================================ ===========================================
Number File                      Change                                           Answer
====== ========================= ================================================ ===========================================
15     encoder.sv:76             ``count_down`` without its reset                 Argued, release 1.0, unit unchanged
16     template_broadcast.sv:100 ``group_first`` without its reset                Argued, release 1.0, unit unchanged
97     lane.sv:139               ``sum_valid`` of lane 45 stuck at 1              Refuted by the lane pair proof, a bench miss
110    backwall_gates.sv:93      ``beam_open`` set on completion                  Proved, release 1.3 (``make s150-proofs``)
====== ========================= ================================================ ===========================================

The encoder, the template broadcast, the backwall gates and the buffer sets are byte for byte those of release 1.3, whose arguments and proof hold for them.

Survivor 97 is new and is not equivalent. With ``sum_valid`` stuck at 1 the lane's sum clock stays open, so after the last term of a pass its accumulator adds the held product again on every edge, where the peak search expects the accumulators to hold still for LANES cycles from ``pass_done``. The search compares the lanes from ``pass_done`` on and fetches the neighbours of the best lag and lanes 62 and 63 some cycles later, so lane 45 is read with a drifted value whenever the pass's last product is not 0. The locked bench's eleven runs show no difference at the ports, and we have not traced which of their cases' properties hides it (a last template sample of 0, or a best lag away from lane 45). The lane pair proof refutes the mutant with a trace (``make area-proofs-fails``), and it stays listed as a miss of the locked bench.

Not checked
~~~~~~~~~~~

- The bench is locked, so survivor 97 has no bench test, and no bench run places a peak beside lane 45.
- The lane pair proof covers one pair and assumes that no sample is -2048 and that both lanes of a pair see the same template sample and accumulate flag. The step to the lane array rests on our reading of lane_array.sv and of the broadcast's taps and the front end's clamp, which no proof here covers.
- The proof holds ``scan_en`` at 0 and rests on our own latch model of the clock gate cell. It replaces release 1.6's multipliers by the product identity, which is checked in one bounded step from a free state.
- Mutant draws with seeds 2 and 3 were not run on release 1.6.

Release 1.7
-----------

Release 1.7 is release 1.6 at 150 MHz in release 1.6's footprint. Its RTL is release 1.6's, since no RTL lever was taken (VIRDEN-CTM plan, Release 1.7), so make copies build/area/src to build/area150/src with no patch, and the design description sets every run at 6.666 ns and 13.332 ns. The testbench is release 1.4's, locked. No port, register map entry or cycle count changes, so no case or bench line was added.

The locked bench passes its eleven runs on the RTL at 6.666 ns, and sign-off's gate-level runs pass on the synthesized and routed netlists (run r25). The routed netlist is EQUIVALENT to the RTL (``make area150-equivalence``).

Cycle comparison
~~~~~~~~~~~~~~~~

``make area150-cycles`` runs every one of the bench's eleven runs twice, at 6.666 ns and 13.332 ns, once on release 1.6's RTL and once on release 1.7's, with a recorder bound to the top (tests/cycles/port_recorder.sv). It writes all 41 ports (330 bits, four-state) at every rising and falling clk edge, after the time step has settled, and compares the two records line by line. A run fails on the first differing row, on a run without ``BENCH PASS``, on a simulator error or time-out, and on a record that is missing, cut short, garbled or of another length. pclk edges fall on clk rising edges, so the pclk ports are in the same rows.

``make area150-cycles-fails`` compares release 1.7 with a copy whose every output leaves through one more clk register (tests/cycles/delay_outputs.patch), on the shortest run, and must fail at a port with a difference in 0 and 1 values.

============================= ==================================================================== =======
Target                        Result                                                               Time
============================= ==================================================================== =======
``make area150-cycles``       11 of 11 runs equal at every port, 708,738 cycles                    24 s
``make area150-cycles-fails`` fails at cycle 35 on ``s_axi_arready`` (release 1.7 1, delayed 0)    3 s
============================= ==================================================================== =======

Both run in CI. The comparison was also seen to fail on a cut, empty and header-only record, a record closed early, one flipped bit (cycle 2,500 on ``bf_first``), a renamed port, a garbled line, a log with ``BENCH FAIL``, a cut or missing log and a time-out. The row of the last edge, where the bench stops, is never written on either side, values between edges are not sampled, and one seed and one simulator are used.

Proofs
~~~~~~

``make area150-proofs`` runs release 1.6's product identity and lane pair proof on release 1.7's copy, and two new proofs of what the pair proof assumed, all on smtbmc with z3:

- Clamp (tests/proofs/area150_clamp.sby). On ``front_end`` with its gates and buffer sets, every input free, k-induction at depth 8: whenever ``window_valid`` is high, ``window_sample`` lies within -2047 to 2047, and every ``capture_data`` word lies in that range in every state. The buffer sets' own protocol checks are left out, because they read ``set_release``, which is free here.
- Taps (tests/proofs/area150_taps.sby). On ``template_broadcast`` and ``lane_array`` with 64 lanes, wired as correlator.sv wires them, with free inputs: at every pair's ports ``template_in[1]`` equals ``template_in[0]`` and ``accumulate_in[1]`` equals ``accumulate_in[0]``. The first flags are left out, because the pair proof does not assume them equal.

``make area150-proofs-fails`` must refute eight mutants, each on a trace from reset that reaches the named claim, where a failure of the induction step alone does not count.

=================== ================================================================ ============================
Mutant              Change                                                           Refuted by
=================== ================================================================ ============================
``pair_inverted``   the first-term select inverted (``sum_base``)                    an accumulator, step 4
``pair_dropped``    the sum without its product                                      an accumulator, step 4
``pair_survivor``   survivor 97 of release 1.6, ``sum_valid`` stuck at 1             the flags at step 2, then an
                                                                                     accumulator at step 5
``clamp_removed``   the clamp removed                                                ``window_range``, step 5
``clamp_lower``     lower bound at -2048                                             ``window_range``, step 5
``clamp_upper``     upper bound at 2048, which wraps to -2048                        ``window_range``, step 5
``taps_neighbour``  lane 3's template from lane 4's group                            ``template_taps``, step 0
``taps_skew``       lane 3's accumulate flag one level early                         ``accumulate_taps``, step 3
=================== ================================================================ ============================

``make area150-proofs`` took 92 s to 105 s (the product identity 85 s of it), and ``make area150-proofs-fails`` 11 s to 13 s. The targets were seen to fail on a harmless mutant named as a refuted one, on a wrong claim name, on a patch that does not apply and on an undecided product identity (a time-out of 10 s).

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off's default draw on release 1.7's RTL catches 28 of 30 mutants over all modules and 18 of 20 in control logic, and coverage reads 99.5 % of lines and 96.4 % of branches, release 1.6's figures on release 1.6's RTL (run r25). The survivors are release 1.6's: 15 and 16, argued in release 1.0 on units that are unchanged, 110, answered by release 1.3's unit proof (``make s150-proofs``), and 97 (``sum_valid`` of a lane stuck at 1, lane 45 of the draw), which the lane pair proof refutes on release 1.7's RTL as ``pair_survivor`` above and the locked bench does not see. It stays a listed miss of the locked bench.

Not checked
~~~~~~~~~~~

- The taps proof copies the correlator's wiring of the two units into its own property file, and runs the broadcast on the free clock, not the correlator's gated clock.
- The ``taps_neighbour`` difference exists only at power-up, before the first template sample reaches the group registers, so that miswire does no lasting harm.
- The clamp proof stops at the front end's outputs. The path through the echo buffers and the correlator's read registers to the lane pair, and a read of echo memory that was never written, are not proved.
- The pair proof still covers one pair and its product identity one bounded step from a free state.

Port tests
----------

Two benches of their own, in tests/ports, drive the top at its ports alone and check their expectations themselves, because the reference model refuses a FLUSH close to a ``bf_first``. ``make port-tests`` runs both on release 1.0's RTL, every release's own checks run them on its copy, and CI runs them on all eight copies (``make ci-ports``). Each takes about two seconds.

``flush_race_tb`` plays the first two beams of the flush case's samples, with its configuration, on row 0. Beam 0x01 completes first, so the band holds row 0, and CTRL = 3 is then written so that the slave takes it k clk cycles after the edge E that samples beam 0x14's ``bf_first``. The bench observes the handshake and fails when it lands on any other edge. k is 1 and 3 with E between ``pclk`` edges, and 2, 4 and 6 with E on one. A reference round writes the FLUSH long after the beam. In each of these rounds the FLUSH must send exactly one row, row 0, equal to the reference's, with both beams' readings and every other cell 0xFFFF. CTRL is polled from the B response, and a second FLUSH 3,000 cycles later must send nothing and read FLUSH_BUSY 0 at its first poll, so no result is left in the grid. BEAM_DROPS must read 0 at the end of the round.

Three more rounds give beam 0x14 no result. In two of them (k of 1 and 2) its 768 samples are zeros, so the interface gate arms and never reaches HIGH. The search ends without a trigger at t = 271 (IF_START + IF_LENGTH - 1), and the beam claims no set and completes. In the third (k of 2) beam 0x14 keeps its samples and triggers at t = 40, and beam 0x3F starts 300 samples after it, while window 1 (t = 112 to 367) is still open, so beam 0x14 is dropped. Beam 0x3F replays beam 0x14's samples in full. The FLUSH must send row 0 with beam 0x01's reading alone, and its first word must come after beam 0x14 can have completed, which is after E + 271 without a trigger and after beam 0x3F's ``bf_first`` in the cut round. Beam 0x14's event must carry flag 0 or 1 as planned, and BEAM_DROPS must read 0, or 1 in the cut round. A FLUSH wait that lets a later beam stand in for beam 0x14 never completes in the rounds without a trigger, and in the cut round it waits for beam 0x3F and sends its reading in the first row.

Beam 0x3F starts after the write, so the FLUSH does not wait for it. Its result cannot reach the grid before its window 3 closes on its last sample (E + 1,067), and the round fails unless FLUSH_BUSY reads 0 before that. The result then lands in an empty band and opens row 0 again. A second FLUSH must send row 0 with the reference's beam 0x14 reading in beam 0x3F's cell and every other cell 0xFFFF, and a third must send nothing.

The round fails when FLUSH_BUSY still reads 1 at 5,000 clk cycles after the write was taken. The longest wait is for a beam with a reading, whose window 3 closes on its last sample and whose two correlations then take 768 cycles at 64 lanes. Those FLUSHes clear by E + 1,697, and the ones without a trigger or with the beam cut short by E + 394, about 90 cycles after beam 0x14 completes.

``axi_order_tb`` checks the slave's handshake and order as the Ports section and the Ordering rules give them:

- An idle slave raises the ready at the first edge that samples a request and takes it at the next, for requests presented just after and just before a ``pclk`` edge.
- A write and a read presented in one cycle, to the same register: the write goes first and the read returns the new value.
- 60 back-to-back writes to GAIN, each presented in the cycle after the last one was taken, with a read of IF_START presented 0 to 3 ``pclk`` cycles after write 25 and held. The read must be taken within six edges of the first edge that samples ARVALID, with one write at most passing it, and must return IF_START. Every GAIN value reads back at the end.
- A write presented among back-to-back reads must be taken within six edges.

The offset of 2 cycles takes the read at exactly six edges.

``make port-tests-fails`` applies tests/ports/unmended.patch, which restores the FLUSH count and the slave's handshake as they were before the repair, to a copy of release 1.0's RTL, and passes only when each bench fails there on its own fault. The FLUSH rounds with k of 1 to 3 send row 0 without beam 0x14's reading, and the second FLUSH then sends row 0 again. The rounds without a trigger and the cut round send row 0 at E + 88 or E + 89, before beam 0x14 can have completed. The reference and k of 4 and 6 pass. The read among writes waits 104 to 107 edges, with 34 or 35 writes passing it. The same benches also fail on every release's copy made from the sources before the repair, and pass on every copy made after it (run r28).

Sign-off's default draw on the repaired RTL of releases 1.2.1 to 1.7.1 leaves one new survivor in control logic, ``flush_request`` stuck at 0 in the condition that marks the counted starts (``u_grid.start_counted``). With it, the delayed start of a beam counted at the request is taken for a later beam, which then stops the wait from counting the end of a beam that gives no result. The locked testbench has no FLUSH that close to a ``bf_first``, because the reference model refuses one. The rounds without a trigger fail on it, since the FLUSH never completes, and ``make port-tests-fails`` applies it to release 1.0's RTL (tests/ports/start_counted_stuck.patch) and must see ``flush_race_tb`` fail. Sign-off runs the locked testbench alone, so the survivor stays in its count (run r28).

Not covered by these benches:

- k of 0 and 5, and a ``bf_first`` sampled at the very edge that takes the write, which the specification leaves either way.
- A FLUSH near a ``bf_first`` while other beams are in flight, a beam dropped for lack of a set, or the band's retirement under way.
- Beams without a trigger at k other than 1 and 2, a beam cut short at k other than 2 or during its search, and a later beam's result reaching the grid while the FLUSH runs.
- BREADY or RREADY held low, write strobes other than all four bytes, and a reset during a transfer.
