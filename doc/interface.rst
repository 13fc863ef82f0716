VIRDEN-CTM interface
====================

VIRDEN-CTM takes beamformed A-scans on its west edge, finds the interface echo of each beam, captures three backwall echoes, measures their spacing by cross-correlation and keeps the smallest thickness per cell of a rolling grid of 128 encoder rows by 64 beams. Completed rows leave on the east edge. This note gives what is seen at the ports and registers, fully enough to verify the block from. Sizes and budgets are derived in the plan (VIRDEN-CTM plan).

Release 1.6, the area-recovered block for a smaller die, has release 1.4's interface at every port and register, with ID 0x5643_0340, and every statement below for release 1.4 holds for it. Its pins keep release 1.0's names, edges, layers and order in an outline of its own.

Release 1.7, the 150 MHz grade of release 1.6, has release 1.4's interface and ID (0x5643_0340) with clk at 150 MHz (6.666 ns) and pclk at 75 MHz (13.332 ns), in release 1.6's outline with every pin at release 1.6's place. Cycle counts at the ports are release 1.6's, so a beam takes 768 clk cycles (5.12 us) and the gate event leaves exactly 5 cycles after its sample. The port budgets in ns are release 1.0's.

The releases in service are 1.0.1 to 1.7.1. Each is the release of the same first two numbers with the FLUSH wait and the AXI slave's order mended, and reads that release's ID. This specification gives their behaviour, and every statement below for release 1.x holds for release 1.x.1. Releases 1.0 to 1.7 as first built differ in those two places, which the integration notes list under Choosing a release.

Ports
-----

Every port is sampled or driven on the rising edge of the clock given. Outputs are driven from flip-flops, and no input reaches an output through logic alone.

=================== ===== ===== ======= ================================================
Port                Dir   Width Clock   Function
=================== ===== ===== ======= ================================================
``clk``             in    1             Processing clock, 130 MHz (1.3: 150 MHz)
``pclk``            in    1             Register clock, clk divided by two, edge-aligned
``rst_n``           in    1     async   Reset of the clk domain, active low
``prst_n``          in    1     async   Reset of the pclk domain, active low
``bf_sample``       in    16    clk     Beamformed sample, two's complement
``bf_valid``        in    1     clk     Sample strobe
``bf_first``        in    1     clk     First sample of a beam (with ``bf_valid``)
``bf_beam``         in    6     clk     Beam number, taken with ``bf_first``
``ev_valid``        out   1     clk     Gate event, one cycle per beam
``ev_flag``         out   1     clk     1 when the interface gate triggered
``ev_time``         out   16    clk     Trigger sample index, 0 without trigger
``ev_amplitude``    out   16    clk     Trigger sample, 0 without trigger
``gs_data``         out   32    clk     Two grid cells, lower beam in bits 15:0
``gs_row``          out   16    clk     Encoder row of the word
``gs_valid``        out   1     clk     Word valid
``gs_last``         out   1     clk     Last word of a row
``gs_ready``        in    1     clk     Receiver ready
``s_axi_*``         both        pclk    AXI4-Lite slave, 12-bit address, 32-bit data
``enc_a``           in    1     async   Encoder channel A
``enc_b``           in    1     async   Encoder channel B
``enc_index``       in    1     async   Encoder index
``test_mode``       in    1     static  1 in scan test, bypasses the reset synchronizers
``scan_en``         in    1     static  Scan shift enable
``scan_in``         in    32    clk     Scan chain inputs
``scan_out``        out   32    clk     Scan chain outputs
=================== ===== ===== ======= ================================================

The AXI4-Lite slave has the channels AW (``awaddr``, ``awvalid``, ``awready``), W (``wdata``, ``wstrb``, ``wvalid``, ``wready``), B (``bresp``, ``bvalid``, ``bready``), AR (``araddr``, ``arvalid``, ``arready``) and R (``rdata``, ``rresp``, ``rvalid``, ``rready``), each prefixed ``s_axi_``. There is no PROT channel.

The slave handles one transfer at a time, and it is idle from the edge after the B or R handshake of the last transfer. At the first pclk edge at which an idle slave samples a request, it raises that request's ready (AWREADY and WREADY together, or ARREADY), and it takes the request at the next edge. The order of a write and a read that wait together is given in the Ordering rules. With BREADY and RREADY held high, a request is taken at most six pclk edges after the first edge that samples it, counting AWVALID and WVALID both high for a write.

Registers
---------

Addresses are byte offsets. Bits 1:0 of an address are ignored. An address that is not listed reads 0 and ignores writes, with an OKAY response. Every response is OKAY. Bits that no field names read 0 and ignore writes, and COUNT_CLEAR reads 0. Write strobes select the bytes that a write changes, and a write-1 bit acts only when its byte is strobed.

====== ==================== ====== ============ ==========================================
Offset Name                 Access Reset        Fields
====== ==================== ====== ============ ==========================================
0x000  ID                   RO     0x5643_VVLL  31:16 0x5643, 15:8 version VV (1.0: 1, 1.1 to 1.3: 2, 1.4, 1.6 and 1.7: 3, 1.5: 4), 7:0 lane count
0x004  CTRL                 RW     0            0 ENABLE, 1 FLUSH (write 1, reads FLUSH_BUSY)
0x008  STATUS               RO/W1C 0            see below
0x00C  COUNT_CLEAR          WO     0            write 1 clears: 0 BEAM_COUNT, 1 BEAM_DROPS, 2 LOW_DROPS, 3 HIGH_DROPS
0x010  BEAM_COUNT           RO     0            31:0 beams started, wraps
0x014  BEAM_DROPS           RO     0            15:0 beams without a result, saturates
0x018  LOW_DROPS            RO     0            15:0 results below the tail, saturates
0x01C  HIGH_DROPS           RO     0            15:0 results above the band while stalled, saturates
0x020  ENC_POSITION         RO     0            31:0 position in quadrature counts, signed
0x024  ENC_ROW              RO     0            15:0 encoder row
0x028  ENC_INDEX_POSITION   RO     0            31:0 position at the last index edge
0x02C  ENC_CTRL             RW     0x0001_0000  3:0 FILTER, 8 INDEX_CLEAR, 31:16 PITCH
0x040  GAIN                 RW     0x10         7:0 gain, unsigned Q4.4
0x044  IF_START             RW     0            15:0 first sample of the interface search
0x048  IF_LENGTH            RW     0x100        15:0 samples in the interface search
0x04C  IF_THRESHOLD         RW     0x1000_0100  15:0 LOW, 31:16 HIGH, on the sample magnitude
0x050  GATE_DELAY_1         RW     0x40         15:0 delay of backwall gate 1 from the trigger
0x054  GATE_DELAY_2         RW     0x140        15:0 delay of backwall gate 2
0x058  GATE_DELAY_3         RW     0x240        15:0 delay of backwall gate 3
0x05C  TEMPLATE_OFFSET      RW     0x60         7:0 first template sample in each window
0x060  MIN_SPACING          RW     0x10         15:0 smallest spacing admitted to the peak search
0x064  QUALITY_THRESHOLD    RW     0x10_0000    27:0 least correlation value for a reading, signed
0x068  VELOCITY_SCALE       RW     0x1DA0       15:0 thickness per sample, unsigned Q8.8
====== ==================== ====== ============ ==========================================

STATUS holds these bits:

=== ============== ====== ==================================================
Bit Name           Access Meaning
=== ============== ====== ==================================================
0   GRID_READY     RO     The grid has been cleared after ``rst_n``
1   FLUSH_BUSY     RO     A FLUSH is waiting or retiring rows
8   BEAM_DROP      W1C    A beam got no result (no free buffer set, or a window cut short)
9   LOW_DROP       W1C    A result for a row below the tail was dropped
10  HIGH_DROP      W1C    A result above the band was dropped while retirement stalled
11  ENC_ERROR      W1C    Both encoder channels changed in one cycle
=== ============== ====== ==================================================

Counters and sticky bits show an event in every read taken 16 or more clk cycles after it.

Configuration registers from GAIN to VELOCITY_SCALE, and the encoder row, are copied into a beam's context when its ``bf_first`` is taken. A beam is processed with its own context to the end, so a register write never changes a beam in flight. A write to these registers or to ENABLE that the slave takes at or before the edge that samples ``bf_first`` applies to that beam, and one taken after that edge applies to later beams only.

Beam processing
---------------

A beam starts with a sample that has ``bf_valid`` and ``bf_first`` high while ENABLE is 1. With ENABLE at 0 that sample and the rest of the beam are ignored, and BEAM_COUNT does not count it. The sample index t is 0 at ``bf_first`` and counts samples with ``bf_valid``. It stops at 65535, and later samples of the beam take no part in the gates. A beam ends at the next ``bf_first``, also one that is ignored. Samples without ``bf_valid`` are ignored.

Gain
  The gained sample is g = clamp(floor(sample x GAIN / 16), -2047, 2047). It is what the echo memories hold.

Interface gate
  The search takes the samples from t = IF_START to IF_START + L - 1, where L is IF_LENGTH and values below 2 act as 2. The magnitude is the absolute value of the sample (32768 for -32768). The gate is disarmed at ``bf_first``. For each sample of the search in turn, the gate first triggers if it is armed and the magnitude is at or above HIGH, and otherwise arms if the magnitude is below LOW. A sample therefore never arms and triggers at once. The trigger gives t_i and ends the search.

Gate event
  Each beam sends one event. On a trigger it carries flag 1, t_i and the raw sample at t_i, and it leaves five cycles after that sample: the rising edge that first samples ``ev_valid`` high is the fifth after the edge that sampled the sample at the port. When the search ends without a trigger, the event carries flag 0, time 0 and amplitude 0, and leaves five cycles after the last search sample. When the next ``bf_first`` comes before the search ends, the event with flag 0 leaves five cycles after that ``bf_first``. A search whose last sample lies beyond t = 65535 ends only at the next ``bf_first``. The two events never meet, because a search cannot end at t = 0.

Backwall gates
  Gate k (1 to 3) opens at G_k = t_i + GATE_DELAY_k and writes the gained samples G_k to G_k + 255 to echo memory k of a buffer set. GATE_DELAY_k may be 0. A window whose last sample lies beyond t = 65535 never completes.

Buffer sets
  There are two sets of three memories. The beam claims a free set at the first sample of its earliest window, taking set 0 when both are free. If neither is free, the beam is dropped. If the next ``bf_first`` comes before all three windows have completed, the beam is dropped and its set is freed. A dropped beam adds one to BEAM_DROPS and sets BEAM_DROP. Its event is still sent. A beam without a trigger claims no set, is not counted as dropped, and completes when its search ends. When all three windows are complete, the set is queued for the correlator, and sets are correlated in the order in which they were completed. A set is free again after the correlator's last read of it.

Correlation
  Correlation n (1 and 2) takes the template T[i] = E_n[(TEMPLATE_OFFSET + i) mod 256], i = 0 to 63, and the search S[j] = E_n+1[j], where E_k is the content of echo memory k. For each lag m from 0 to 191 the value is c_n[m] = sum over i of (T[i] x S[m + i]) >> 1, with an arithmetic shift on each product. Every value fits 28 bits, signed, without overflow.

Lag mask
  With D_n = G_n+1 - G_n, lag m is masked when D_n - TEMPLATE_OFFSET + m < MIN_SPACING, compared as signed integers, with MIN_SPACING unsigned.

Peak
  A lag is a candidate when it is unmasked and its value is at least that of each neighbour that exists (lags m - 1 and m + 1 within 0 to 191), masked neighbours included. The peak m* is the candidate with the largest value, the lowest lag on a tie. Correlation n passes quality when a candidate exists, m* is neither 0 nor 191, and c_n[m*] >= QUALITY_THRESHOLD.

Fit
  With a = c[m* - 1], b = c[m*] and c = c[m* + 1], let num = a - c and den = 2 (a - 2b + c). The offset in 1/256 of a sample is delta = 0 when den = 0, and otherwise delta = s x min(128, floor(256 abs(num) / abs(den))), where s is -1 when num and den have opposite signs and +1 otherwise.

Spacing and thickness
  The spacing in 1/256 of a sample is P_n = 256 (D_n - TEMPLATE_OFFSET + m*) + delta. When both correlations pass quality, P = floor((P_1 + P_2) / 2). When one passes, P is that one's. When neither passes, the beam makes no grid update. The thickness depends on the release, as the table below gives. The value 0xFFFF is never a reading, because it marks an empty cell, so a result that would be 0xFFFF or more reads 0xFFFE.

  ======= =========== =================================================================================
  Release ID          Thickness
  ======= =========== =================================================================================
  1.0     0x5643_01LL clamp(floor(P x VELOCITY_SCALE / 65536), 0, 0xFFFE), truncated
  1.1     0x5643_02LL clamp(floor((P x VELOCITY_SCALE + 32768) / 65536), 0, 0xFFFE), rounded to nearest
  1.4     0x5643_03LL As 1.1, and a result of 0 makes no grid update
  1.5     0x5643_04LL As 1.4
  1.6     0x5643_03LL As 1.4
  1.7     0x5643_03LL As 1.4
  ======= =========== =================================================================================

  Truncation reads a cell up to one unit thin. In release 1.1 a product whose low 16 bits are 0x8000 or more rounds up, and one whose low 16 bits are 0x7FFF or less rounds down. Releases 1.2 and 1.3 keep the rule and ID of release 1.1.

  In release 1.4 a result of 0 is no reading. The beam makes no grid update and counts no drop, as when neither correlation passes quality. The result is 0 exactly when P x VELOCITY_SCALE is below 32,768, which includes every negative P, so a product of 32,767 makes no update and one of 32,768 reads 1. No wall can be measured as 0 from the spacing of two backwall echoes, and a 0 kept in the minimum map would hide every true reading of its cell until the row retires.

A beam takes 2 x P x (64 + LANES) cycles in the correlator, where P = ceil(192 / LANES). The lane count is given in the ID register. With back-to-back beams of that many samples, at one sample per cycle, window 3 ending on the last sample and window 1 opening at least 16 samples after ``bf_first``, no beam is dropped. In general a beam is not dropped for lack of a set when G_3 + 256 - G_1 + 16 is no more than the beam interval.

Grid and row stream
-------------------

The grid holds N rows by 64 beams of 16-bit thickness, where N is 128 in releases 1.0 to 1.4 and 256 in release 1.5. A cell that holds no reading is 0xFFFF. The grid holds a band of consecutive rows, from the tail (the oldest row that has not started retirement) to the head (the highest row written). Rows compare as 16-bit values modulo 2^16: row r lies d = (r - tail) mod 2^16 rows above the tail, and d of 0x8000 or more means below the tail. Since 2^16 is a multiple of N, rows that wrap through 0xFFFF keep their own storage.

- The band is empty after ``rst_n`` and after a FLUSH completes. A result that arrives while the band is empty starts a new band, with tail and head at its row, and is written. Rows before it are never sent.
- A result for a row from tail to tail + N - 1 is written: the cell keeps the smaller of its value and the thickness. A row above the head becomes the head.
- A result for a row below the tail is dropped, adds one to LOW_DROPS and sets LOW_DROP. The row that is being retired counts as below the tail from the moment its retirement starts. An update already in progress on that row completes before the retirement reads the row.
- A result for a row above tail + N - 1 makes that row the head and waits until every row up to N rows below it has been retired and cleared, and is then written. If the FIFO holds 16 rows (a row part-way out on the link may count or not) when such a result arrives, retirement is stalled, and the result is dropped instead, adds one to HIGH_DROPS and sets HIGH_DROP, and the head does not move.
- While head - tail is N or more, the tail row is retired: its 64 cells are read out to the FIFO, and the tail moves up by one. A row's retirement starts when the FIFO has room for it. The row's cells are then cleared to 0xFFFF, and only then can a newer row use the same storage. A full FIFO stalls retirement and never loses a row.
- A result that makes no update (neither correlation passed quality, or from release 1.4 a thickness of 0) only completes its beam.

FLUSH
  Writing 1 to CTRL.FLUSH sets FLUSH_BUSY. The grid first waits until every beam whose ``bf_first`` was sampled before the edge at which the slave takes the write (one sampled at that edge may be awaited or not) has completed, which means that it has updated the grid, made no update, or been dropped. It then retires every band row in row order, including rows that become the head while it runs. FLUSH_BUSY clears, and the band is empty, once the head row has been read out and cleared. A FLUSH written while FLUSH_BUSY is set has no further effect. A FLUSH with an empty band and no beam in flight completes at once, so a read taken after its B response finds FLUSH_BUSY 0.

Row stream
  Rows leave in the order in which they were retired, which is increasing row order within a band. A row is 32 words. Word w carries beam 2w in bits 15:0 and beam 2w + 1 in bits 31:16. ``gs_last`` is high on word 31, and ``gs_row`` carries the row on every word. A word is transferred at a rising edge at which ``gs_valid`` and ``gs_ready`` are both high. Once ``gs_valid`` is high, it stays high and the word stays unchanged until the transfer.

Because the band opens at the first result's row, a scan that reverses right after ``rst_n`` or a FLUSH loses its readings below that row as low drops. For example, with the first result at row 1,000 and the head at row 1,100, a result for row 950 is dropped although it lies only 150 rows behind the head. Results up to N - 1 rows behind the head are kept once the band spans N rows.

A FLUSH of a full band retires N rows of 32 link words each. With ``gs_ready`` low the FIFO fills after 16 rows, and the FLUSH waits on the link like any retirement.

Clear after reset
  After ``rst_n`` the grid writes 0xFFFF to every cell, four memory words of 64 bits at a time. This takes 4N cycles from edge R + 2 of ``rst_n`` (see Resets), 512 in releases 1.0 to 1.4, 1.6 and 1.7 and 1,024 in release 1.5, and GRID_READY reads 1 in a read taken 4N + 2 or more cycles after that edge. The first result cannot reach the grid earlier. The first beam's window 3 ends at least 256 cycles after its ``bf_first``, its two correlations take 2 x P x (64 + LANES) cycles after that (768 at 64 lanes), and the peak search, both fits and the conversion add L cycles before the result reaches the grid. The first result therefore arrives no earlier than 256 + 768 + L = 1,024 + L cycles after the first ``bf_first``, which can come two cycles after the reset ends (see Resets). L is 67 cycles in release 1.5, counted from the end of the second correlation to the edge at which the grid takes the result, so the clear ends at most 67 cycles ahead of the earliest first result.

Encoder
-------

Each encoder input passes a two-stage synchronizer and a glitch filter. The filtered input takes a new value after the synchronized input has held that value for FILTER + 1 consecutive cycles. After ``rst_n`` the decoder takes the first filtered state of each input, the index included, as its start and counts only changes after it.

- A change of one channel is one count: the sequence (A, B) = 00, 10, 11, 01, 00 counts up, and the reverse counts down. A change of both channels in one cycle counts nothing and sets ENC_ERROR.
- ENC_POSITION adds each count and wraps.
- ENC_ROW moves by one for every PITCH counts in one direction (a PITCH of 0 acts as 1). A count up from the last count of a row, or from beyond it after PITCH was lowered, starts the next row, and a count down from the first count of a row ends in the last count of the row below.
- A rising edge of the filtered index copies the position, with the count of the same cycle applied, into ENC_INDEX_POSITION. With INDEX_CLEAR set it also clears ENC_POSITION, so that the count of that cycle is lost to the position. The row and the count within it are never changed by the index.

Ordering rules
--------------

Where two requests can meet on one register or resource, the outcome is as follows.

=============================================================================== =========================================================================================================================
Requests                                                                        Outcome
=============================================================================== =========================================================================================================================
AXI write and read waiting together, same or other register                     The write is taken first, and the read returns the new value. A read already passed over once for a write is taken first instead
Register write during capture, correlation, conversion or grid update of a beam No effect on beams in flight (see Registers)
Counter increment and its clear in one cycle                                    The counter ends at 1
Sticky status set and its write-1 clear in one cycle                            The bit stays set
FIFO read and write on one memory in one cycle                                  The read goes first, and the write waits one cycle
Grid update and retirement of the same row                                      The update completes, then the row is retired
Result for a row whose retirement has started                                   Dropped and counted as below the tail
Result and FLUSH                                                                See FLUSH
Encoder count and index edge                                                    See Encoder
=============================================================================== =========================================================================================================================

Resets
------

Each reset input is synchronized in its own domain through two flip-flops without asynchronous clear, so the domain enters and leaves reset on its own clock edges. Let R be the first rising edge of the domain's clock that samples the reset input high. The domain's flip-flops are out of reset from edge R + 2, which is the first edge at which they take new values. The domain is in reset from the second edge after the input falls, or the third when the fall meets the first edge inside its setup window.

- A ``bf_first`` sampled at edge R + 2 of clk starts a beam.
- An AXI request may be presented from edge R + 2 of pclk. The slave raises its first ready at edge R + 4 at the earliest and takes the first request at edge R + 5 at the earliest, and from then on it keeps the bound given under Ports, for an idle slave and behind a transfer in progress.

In scan test (``test_mode`` = 1) the synchronizers are bypassed.

``rst_n`` must be held low for at least 4 clk cycles, and ``prst_n`` for at least 4 pclk cycles. A shorter pulse may be missed, and a longer one changes nothing.

rst_n alone
  The pipeline, buffer sets, correlator, grid band, FIFO, link, encoder, counters and status bits return to reset, and the grid is cleared again. ``gs_valid`` and ``ev_valid`` fall, and a row cut off on the link is not sent again: the receiver finds the next row by ``gs_row``. The configuration registers keep their values. While the clk domain is in reset, the register block reads every clk-domain register as its reset value.

prst_n alone
  CTRL, ENC_CTRL and the registers from GAIN to VELOCITY_SCALE return to their reset values, so ENABLE is 0 and later beams are ignored, and the counters, STATUS bits and encoder registers keep their values. The ready and valid outputs of the AXI slave are low, and a transfer in progress is abandoned without a response. Beams already started finish with their contexts. No beam takes a context while the register block is in reset, and a ``bf_first`` in that time is ignored.

Both
  Each domain follows its own rule, in any order and overlap.

While a domain is in reset its ports take nothing: ``s_axi_*ready`` are low, ``bf_valid`` is ignored, and ``gs_valid`` and ``ev_valid`` are low. ``ev_flag``, ``ev_time`` and ``ev_amplitude`` are 0 in reset and stay 0 until the next event, and between events they hold the last event's values.
