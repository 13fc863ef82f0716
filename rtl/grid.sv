// Rolling minimum-thickness grid with band control and row retirement.
module grid
  import virden_ctm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RESULTS FROM THE CONVERTER
  input  logic        result_valid,
  output logic        result_ready,
  input  logic        result_update,
  input  logic [15:0] result_thickness,
  input  logic [15:0] result_row,
  input  logic [5:0]  result_beam,

  // BEAM ACCOUNTING AND COMMANDS
  input  logic        beam_started,
  input  logic        beam_ended,
  input  logic        flush_request,
  output logic        grid_ready,
  output logic        flush_busy,
  output logic        low_drop,
  output logic        high_drop,

  // ROWS TO THE FIFO
  input  logic        row_space,
  output logic        row_start,
  output logic [15:0] row_tag,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data
);

  typedef enum logic [1:0] {
    CLEAR,
    IDLE,
    UPDATE,
    RETIRE
  } state_t;

  typedef enum logic [1:0] {
    WORD_READ,
    WORD_GAP,
    WORD_CLEAR,
    WORD_SEND
  } retire_step_t;

  state_t       state;
  retire_step_t retire_step;

  // BANK COMMAND
  // Every access is registered here and reaches the macros in the next cycle.
  logic [3:0]       bank_enable;
  logic             bank_write;
  logic [8:0]       bank_address;
  logic [15:0]      bank_value;
  logic             bank_whole;          // write all four cells of the word
  logic [1:0]       bank_cell;
  logic [63:0]      bank_mask;
  logic [3:0][63:0] bank_read_data;

  assign bank_mask = bank_whole ? '1 : (64'h0000_0000_0000_FFFF << {bank_cell, 4'b0000});

  for (genvar b = 0; b < 4; b++) begin : g_bank
    grid_ram u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data ({4{bank_value}}),
      .write_mask (bank_mask),
      .read_data  (bank_read_data[b])
    );
  end

  // BAND
  logic        band_valid;
  logic [15:0] tail;                     // oldest row not yet retiring
  logic [15:0] head;
  logic        high_waiting;             // result above the band made the head

  logic [15:0] offset;
  logic [15:0] head_offset;
  logic [15:0] span;
  logic        result_below;
  logic        result_high;
  logic        above_head;
  logic        retire_due;
  logic        flush_retiring;

  assign offset       = result_row - tail;
  assign head_offset  = result_row - head;
  assign span         = head - tail;
  assign result_below = band_valid && offset[15];
  assign result_high  = band_valid && !offset[15] && (offset[14:7] != '0);
  assign above_head   = !head_offset[15] && (head_offset != '0);

  // Outside a FLUSH the span never exceeds 0x7FFF. During one, every band row
  // has started retirement once the tail has passed the head (span 0xFFFF).
  assign retire_due = band_valid
                   && (flush_retiring ? (span != 16'hFFFF)
                                      : (!span[15] && (span[14:7] != '0)));

  // DECISION
  logic held_result;
  logic result_waits;
  logic take;
  logic write_result;
  logic band_start;
  logic drop_low;
  logic drop_high;
  logic begin_wait;
  logic begin_retire;

  assign held_result  = result_update && result_high && high_waiting;
  assign result_waits = result_update && result_high && (high_waiting || row_space);
  assign take         = (state == IDLE) && result_valid && !result_waits;
  assign write_result = take && result_update && !result_below && !result_high;
  assign band_start   = write_result && !band_valid;
  assign drop_low     = take && result_update && result_below;
  assign drop_high    = take && result_update && result_high;
  assign begin_wait   = (state == IDLE) && result_valid && result_waits && !high_waiting;
  assign begin_retire = (state == IDLE) && !(result_valid && !held_result)
                     && retire_due && row_space;

  assign result_ready = take;

  // CELL MINIMUM
  logic [1:0]  access_bank;
  logic [15:0] update_thickness;
  logic [15:0] stored;
  logic [15:0] smaller;

  assign stored  = bank_read_data[access_bank][{bank_cell, 4'b0000} +: 16];
  assign smaller = (stored < update_thickness) ? stored : update_thickness;

  // ACCESS SEQUENCER
  logic [8:0]  clear_address;
  logic [1:0]  update_step;
  logic [3:0]  word_index;
  logic [15:0] retire_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CLEAR;
      retire_step   <= WORD_READ;
      clear_address <= '0;
      grid_ready    <= 1'b0;
      bank_enable   <= '0;
      bank_write    <= 1'b0;
      bank_address  <= '0;
      bank_value    <= '0;
      bank_whole    <= 1'b0;
      bank_cell     <= '0;
      access_bank   <= '0;
      update_step   <= '0;
      word_index    <= '0;
      retire_row    <= '0;
      band_valid    <= 1'b0;
      tail          <= '0;
      head          <= '0;
      high_waiting  <= 1'b0;
      row_start     <= 1'b0;
      word_valid    <= 1'b0;
      low_drop      <= 1'b0;
      high_drop     <= 1'b0;
    end else begin
      bank_enable <= '0;
      row_start   <= 1'b0;
      low_drop    <= drop_low;
      high_drop   <= drop_high;

      case (state)
        CLEAR: begin
          bank_enable   <= '1;
          bank_write    <= 1'b1;
          bank_address  <= clear_address;
          bank_value    <= 16'hFFFF;
          bank_whole    <= 1'b1;
          clear_address <= clear_address + 9'd1;
          if (clear_address == 9'd511) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          grid_ready <= 1'b1;
          if (take) begin
            high_waiting <= 1'b0;
          end
          if (begin_wait) begin
            high_waiting <= 1'b1;
            head         <= result_row;
          end

          if (write_result) begin
            if (!band_valid) begin
              band_valid <= 1'b1;
              tail       <= result_row;
              head       <= result_row;
            end else if (above_head) begin
              head <= result_row;
            end
            bank_enable[result_row[1:0]] <= 1'b1;
            bank_write       <= 1'b0;
            bank_address     <= {result_row[6:2], result_beam[5:2]};
            bank_cell        <= result_beam[1:0];
            access_bank      <= result_row[1:0];
            update_step      <= '0;
            state            <= UPDATE;
          end else if (begin_retire) begin
            row_start   <= 1'b1;
            retire_row  <= tail;
            tail        <= tail + 16'd1;
            bank_enable[tail[1:0]] <= 1'b1;
            bank_write  <= 1'b0;
            bank_address <= {tail[6:2], 4'd0};
            access_bank <= tail[1:0];
            word_index  <= '0;
            retire_step <= WORD_READ;
            state       <= RETIRE;
          end
        end

        // Read in step 0, data captured by the bank in step 2, write in the
        // cycle after step 3.
        UPDATE: begin
          update_step <= update_step + 2'd1;
          if (update_step == 2'd3) begin
            bank_enable[access_bank] <= 1'b1;
            bank_write <= 1'b1;
            bank_value <= smaller;
            bank_whole <= 1'b0;
            state      <= IDLE;
          end
        end

        // Each word is read, left idle for a cycle as the bank requires,
        // cleared, and then handed to the FIFO.
        RETIRE: begin
          case (retire_step)
            WORD_READ: retire_step <= WORD_GAP;
            WORD_GAP: begin
              bank_enable[access_bank] <= 1'b1;
              bank_write  <= 1'b1;
              bank_value  <= 16'hFFFF;
              bank_whole  <= 1'b1;
              retire_step <= WORD_CLEAR;
            end
            WORD_CLEAR: begin
              word_valid  <= 1'b1;
              retire_step <= WORD_SEND;
            end
            WORD_SEND: begin
              if (word_ready) begin
                word_valid <= 1'b0;
                if (word_index == 4'd15) begin
                  if (span == 16'hFFFF) begin
                    band_valid <= 1'b0;
                  end
                  state <= IDLE;
                end else begin
                  word_index <= word_index + 4'd1;
                  bank_enable[access_bank] <= 1'b1;
                  bank_write   <= 1'b0;
                  bank_address <= {retire_row[6:2], word_index + 4'd1};
                  retire_step  <= WORD_READ;
                end
              end
            end
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_result) begin
      update_thickness <= result_thickness;
    end
  end

  assign row_tag   = retire_row;
  assign word_data = bank_read_data[access_bank];

  // BEAMS IN FLIGHT
  // beam_started comes from the front end's compare stage, three cycles ahead
  // of the stage that ends the previous beam, so it is delayed here to meet
  // that beam_ended. A FLUSH waits for the beams started before it: those in
  // flight and those whose start is still in the delay line at the request,
  // which covers every bf_first sampled before the edge that took the write.
  // The delayed pulses of the starts counted there are marked, so that they
  // do not count as later beams. Of the beams waited for, only the one still
  // in the front end can end there once a later beam has started, and it does
  // so in that cycle at the latest, so after it only results count towards
  // the wait.
  localparam int START_LAG = 3;

  logic [START_LAG-1:0] start_delay;
  logic [START_LAG-1:0] start_counted;
  logic                 started;
  logic                 later_started;
  logic [3:0]           delayed_starts;
  logic [3:0]           in_flight;
  logic [3:0]           flush_remaining;
  logic [3:0]           remaining_next;
  logic                 flush_waiting;
  logic                 later_beam_started;
  logic [3:0]           taken;
  logic [3:0]           ended;

  assign started = start_delay[START_LAG-1];
  assign later_started = started && !start_counted[START_LAG-1];

  always_comb begin
    delayed_starts = '0;
    for (int i = 0; i < START_LAG; i++) begin
      delayed_starts = delayed_starts + {3'd0, start_delay[i]};
    end
  end
  assign taken   = {3'd0, take};
  assign ended   = {3'd0, beam_ended};

  always_comb begin
    if (!flush_busy) begin
      remaining_next = in_flight + delayed_starts - taken - ended;
    end else if (later_beam_started) begin
      remaining_next = flush_remaining - taken;
    end else begin
      remaining_next = flush_remaining - taken - ended;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay        <= '0;
      start_counted      <= '0;
      in_flight          <= '0;
      flush_remaining    <= '0;
      flush_waiting      <= 1'b0;
      flush_retiring     <= 1'b0;
      later_beam_started <= 1'b0;
    end else begin
      start_delay <= {start_delay[START_LAG-2:0], beam_started};
      in_flight   <= in_flight + {3'd0, started} - taken - ended;

      if (flush_request && !flush_busy) begin
        start_counted <= {start_delay[START_LAG-2:0], 1'b0};
      end else begin
        start_counted <= {start_counted[START_LAG-2:0], 1'b0};
      end

      if (flush_request && !flush_busy) begin
        flush_remaining    <= remaining_next;
        later_beam_started <= 1'b0;
        if (remaining_next == '0) begin
          flush_retiring <= 1'b1;
        end else begin
          flush_waiting <= 1'b1;
        end
      end else if (flush_waiting) begin
        flush_remaining    <= remaining_next;
        later_beam_started <= later_beam_started || later_started;
        if (remaining_next == '0) begin
          flush_waiting  <= 1'b0;
          flush_retiring <= 1'b1;
        end
      end else if (flush_retiring && !band_valid && !band_start) begin
        flush_retiring <= 1'b0;
      end
    end
  end

  assign flush_busy = flush_waiting || flush_retiring;

  // ACCESS CHECKS
  // Counted from the bank command, apart from the sequencer's own counters.
  logic [4:0] retire_reads;
  logic [4:0] retire_clears;
  logic       retire_finish;

  assign retire_finish = (state == RETIRE) && (retire_step == WORD_SEND)
                      && word_ready && (word_index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_reads  <= '0;
      retire_clears <= '0;
    end else if (begin_retire) begin
      retire_reads  <= '0;
      retire_clears <= '0;
    end else if ((state == RETIRE) && bank_enable[retire_row[1:0]]) begin
      if (!bank_write) begin
        retire_reads <= retire_reads + 5'd1;
      end else if (bank_whole && (bank_value == 16'hFFFF)) begin
        retire_clears <= retire_clears + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Checked once the reset has acted, so power-up unknowns do not trip them.
    if (rst_n) begin
      if (retire_finish) begin
        assert ((retire_reads == 5'd16) && (retire_clears == 5'd16))
          else $error("retired row %0d took %0d reads and %0d clearing writes",
                      retire_row, retire_reads, retire_clears);
      end
      if ((state == RETIRE) && bank_enable[retire_row[1:0]] && bank_write && !bank_whole) begin
        assert (bank_address[8:4] != retire_row[6:2])
          else $error("result written to the slot of retiring row %0d", retire_row);
      end
      if (flush_waiting) begin
        assert ({1'b0, flush_remaining} >= {1'b0, taken} + (later_beam_started ? 5'd0 : {1'b0, ended}))
          else $error("more beams completed than were waited for");
      end
      assert ({1'b0, in_flight} + {4'd0, started} >= {1'b0, taken} + {1'b0, ended})
        else $error("beam completed without having started");
      assert (!((in_flight == 4'd15) && started))
        else $error("beams in flight overflow");
      assert ({1'b0, in_flight} + {1'b0, delayed_starts} <= 5'd15)
        else $error("beams in flight and starting overflow");
    end
  end

endmodule
