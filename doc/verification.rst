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

- Scan shift and ``test_mode``. The inputs stay at 0 here, and the scan simulation covers them.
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
