`timescale 1ns/1ps

module flush_race_tb;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        prst_n = 1'b0;
  logic [15:0] bf_sample = '0;
  logic        bf_valid = 1'b0;
  logic        bf_first = 1'b0;
  logic [5:0]  bf_beam = '0;
  logic        ev_valid;
  logic        ev_flag;
  logic [15:0] ev_time;
  logic [15:0] ev_amplitude;
  logic [31:0] gs_data;
  logic [15:0] gs_row;
  logic        gs_valid;
  logic        gs_last;
  logic        gs_ready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        enc_a = 1'b0;
  logic        enc_b = 1'b0;
  logic        enc_index = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  virden_ctm dut (.*);

  // CLOCKS
  // pclk toggles in the same step as every clk rise, so it rises on the odd clk edges.
  longint edge_count = 0;             // clk rising edges so far

  initial begin
    forever begin
      #3.846;
      edge_count++;
      clk = 1'b1;
      pclk = ~pclk;
      #3.846;
      clk = 1'b0;
    end
  end

  function automatic bit on_pclk_edge(longint clk_edge);
    return clk_edge % 2 == 1;
  endfunction

  function automatic string from_e(longint clk_edge, longint e_edge);
    if (clk_edge < 0)
      return "never";
    return clk_edge >= e_edge ? $sformatf("E+%0d", clk_edge - e_edge) : $sformatf("E-%0d", e_edge - clk_edge);
  endfunction

  // REPORTING
  string scenario = "setup";
  int    errors = 0;
  int    scenario_errors = 0;

  function automatic void fail(string message);
    errors++;
    scenario_errors++;
    $display("ERROR %s: %s", scenario, message);
  endfunction

  function automatic void stop(string message);
    $display("ERROR %s", message);
    $fatal(1, "flush_race_tb stopped");
  endfunction

  function automatic string verdict(int count);
    if (count == 0)
      return "pass";
    return count == 1 ? "FAIL, 1 error" : $sformatf("FAIL, %0d errors", count);
  endfunction

  localparam longint WATCHDOG_EDGES = 150_000;

  always @(posedge clk) begin
    if (edge_count == WATCHDOG_EDGES) begin
      stop($sformatf("watchdog: no verdict after %0d clk cycles, in scenario %s", WATCHDOG_EDGES, scenario));
    end
  end

  // CASE FILES
  localparam int BEAM_SAMPLES = 768;
  localparam int CASE_SAMPLES = 18_432;

  string       case_dir = "tests/cases";
  logic [15:0] samples [0:CASE_SAMPLES-1];
  logic [11:0] config_address [$];
  logic [31:0] config_data [$];

  task automatic load_case();
    int    file;
    string line;
    int    address;
    int    data;

    void'($value$plusargs("case_dir=%s", case_dir));
    $readmemh({case_dir, "/flush.hex"}, samples);
    for (int index = 0; index < 2 * BEAM_SAMPLES; index++)
      if ($isunknown(samples[index]))
        stop($sformatf("%s/flush.hex holds no sample %0d", case_dir, index));

    // Only the writes ahead of the first other command are the configuration.
    file = $fopen({case_dir, "/flush.stim"}, "r");
    if (file == 0)
      stop($sformatf("cannot open %s/flush.stim", case_dir));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "write %h %h", address, data) == 2) begin
        config_address.push_back(12'(address));
        config_data.push_back(32'(data));
      end else if (line[0] != "#" && line.substr(0, 4) != "lanes") begin
        break;
      end
    end
    $fclose(file);
    if (config_address.size() == 0)
      stop($sformatf("%s/flush.stim has no write lines", case_dir));
  endtask

  function automatic logic [31:0] config_value(logic [11:0] address, logic [31:0] reset_value);
    logic [31:0] value = reset_value;

    foreach (config_address[index])
      if (config_address[index] == address)
        value = config_data[index];
    return value;
  endfunction

  // TIMING
  // Returns on the falling edge just before clk edge target, so that what is driven now is
  // sampled at target.
  task automatic wait_before(longint target, string what);
    if (edge_count >= target)
      fail($sformatf("%s was planned for clk edge %0d, which has passed", what, target));
    while (edge_count < target - 1)
      @(negedge clk);
  endtask

  // AXI MASTER
  // BREADY and RREADY are held high. Each task starts on a falling edge of clk and returns on one.
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BEAM_DROPS = 12'h014;
  localparam logic [11:0] IF_START = 12'h044;
  localparam logic [11:0] IF_LENGTH = 12'h048;
  localparam logic [11:0] GATE_DELAY_3 = 12'h058;
  localparam int          AXI_LIMIT = 200;    // pclk edges

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output longint taken_edge);
    bit     address_done = 1'b0;
    bit     data_done = 1'b0;
    longint address_edge = -1;
    longint data_edge = -1;

    taken_edge = -1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    for (int waited = 0; !(address_done && data_done); waited++) begin
      if (waited == AXI_LIMIT) begin
        fail($sformatf("write of %h to %h not taken in %0d pclk cycles", data, address, AXI_LIMIT));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      @(posedge pclk);
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        address_edge = edge_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        data_edge = edge_count;
      end
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    if (address_edge != data_edge)
      fail($sformatf("write to %h had AW taken at clk edge %0d and W at %0d", address, address_edge, data_edge));
    taken_edge = address_edge;

    for (int waited = 0; waited <= AXI_LIMIT; waited++) begin
      @(posedge pclk);
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write to %h answered with BRESP %b", address, s_axi_bresp));
        @(negedge clk);
        return;
      end
    end
    fail($sformatf("write to %h got no B response", address));
    @(negedge clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output longint response_edge);
    bit taken = 1'b0;

    data = 'x;
    response_edge = -1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    for (int waited = 0; !taken; waited++) begin
      if (waited == AXI_LIMIT) begin
        fail($sformatf("read of %h not taken in %0d pclk cycles", address, AXI_LIMIT));
        s_axi_arvalid = 1'b0;
        return;
      end
      @(posedge pclk);
      taken = s_axi_arvalid && s_axi_arready;
      @(negedge clk);
      if (taken)
        s_axi_arvalid = 1'b0;
    end

    for (int waited = 0; waited <= AXI_LIMIT; waited++) begin
      @(posedge pclk);
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response_edge = edge_count;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("read of %h answered with RRESP %b", address, s_axi_rresp));
        @(negedge clk);
        return;
      end
    end
    fail($sformatf("read of %h got no R response", address));
    @(negedge clk);
  endtask

  // LINK MONITOR
  typedef struct {
    longint      clk_edge;
    logic [31:0] data;
    logic [15:0] row;
    logic        last;
  } link_word_t;

  link_word_t link_words [$];

  always @(posedge clk)
    if (gs_valid === 1'b1 && gs_ready)
      link_words.push_back('{edge_count, gs_data, gs_row, gs_last});

  // EVENT MONITOR
  typedef struct {
    longint      clk_edge;
    logic        flag;
    logic [15:0] trigger_time;
  } gate_event_t;

  gate_event_t gate_events [$];

  always @(posedge clk)
    if (ev_valid === 1'b1)
      gate_events.push_back('{edge_count, ev_flag, ev_time});

  function automatic int first_event_after(longint clk_edge);
    foreach (gate_events[index])
      if (gate_events[index].clk_edge > clk_edge)
        return index;
    return -1;
  endfunction

  // BEAMS
  // With zeros set the beam carries no samples from the case, so its interface search arms and
  // never triggers.
  task automatic drive_beam(int first_sample, logic [5:0] beam, longint first_edge, int length = BEAM_SAMPLES,
                            bit zeros = 1'b0);
    wait_before(first_edge, $sformatf("bf_first of beam %h", beam));
    for (int index = 0; index < length; index++) begin
      bf_valid  = 1'b1;
      bf_first  = index == 0;
      bf_beam   = beam;
      bf_sample = zeros ? 16'h0000 : samples[first_sample + index];
      @(negedge clk);
    end
    bf_valid = 1'b0;
    bf_first = 1'b0;
  endtask

  // SET-UP
  task automatic reset_both();
    @(negedge clk);
    rst_n  = 1'b0;
    prst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n  = 1'b1;
    prst_n = 1'b1;
    repeat (12) @(negedge clk);
  endtask

  task automatic configure();
    longint      taken_edge;
    longint      response_edge;
    logic [31:0] status;

    foreach (config_address[index])
      axi_write(config_address[index], config_data[index], taken_edge);
    for (int polls = 0; polls < 400; polls++) begin
      axi_read(STATUS, status, response_edge);
      if (status[0] === 1'b1)
        return;
    end
    fail("STATUS.GRID_READY not set after 400 reads");
  endtask

  // FLUSH
  // The FLUSH is presented two pclk edges ahead of the edge that is to take it, as an idle
  // slave takes a request at the edge after the one that first samples it.
  localparam longint FLUSH_LIMIT = 5000;    // clk cycles from the take to FLUSH_BUSY 0

  task automatic flush_and_poll(longint present_edge, output longint taken_edge, output longint clear_edge,
                                output logic first_busy);
    logic [31:0] data;
    longint      response_edge;

    wait_before(present_edge, "the FLUSH");
    axi_write(CTRL, 32'h3, taken_edge);
    clear_edge = -1;
    first_busy = 1'bx;
    if (taken_edge < 0)
      return;
    for (int polls = 0; edge_count - taken_edge < FLUSH_LIMIT; polls++) begin
      axi_read(CTRL, data, response_edge);
      if (polls == 0)
        first_busy = data[1];
      if (data[1] === 1'b0) begin
        clear_edge = response_edge;
        return;
      end
    end
    fail($sformatf("FLUSH_BUSY still set %0d clk cycles after the FLUSH was taken", FLUSH_LIMIT));
  endtask

  task automatic read_beam_drops(int expected);
    logic [31:0] data;
    longint      response_edge;

    axi_read(BEAM_DROPS, data, response_edge);
    if (data[15:0] !== 16'(expected))
      fail($sformatf("BEAM_DROPS reads %0d, expected %0d", data[15:0], expected));
  endtask

  // ROW CHECKS
  localparam logic [5:0] BEAM_A = 6'h01;
  localparam logic [5:0] BEAM_B = 6'h14;
  localparam logic [5:0] BEAM_C = 6'h3F;

  logic [15:0] reference_a;
  logic [15:0] reference_b;
  bit          reference_taken = 1'b0;

  function automatic logic [15:0] cell_value(link_word_t words [$], int beam);
    return words[beam / 2].data[16 * (beam % 2) +: 16];
  endfunction

  // The row is taken to end at the first gs_last after after_edge.
  function automatic void split_words(longint after_edge, output link_word_t row [$], output int early,
                                      output int late);
    bit row_done = 1'b0;

    row.delete();
    early = 0;
    late = 0;
    foreach (link_words[index]) begin
      if (link_words[index].clk_edge <= after_edge) begin
        early++;
      end else if (!row_done) begin
        row.push_back(link_words[index]);
        row_done = link_words[index].last;
      end else begin
        late++;
      end
    end
  endfunction

  // Each beam in readings must read that value, and every other cell 0xFFFF.
  function automatic void check_row(string what, link_word_t words [$], logic [15:0] readings [int]);
    logic [15:0] value;

    if (words.size() != 32) begin
      fail($sformatf("%s sent %0d link words where one row of 32 was expected", what, words.size()));
      foreach (words[index])
        if (words[index].last)
          fail($sformatf("%s sent a row %h", what, words[index].row));
      return;
    end
    foreach (words[index]) begin
      if (words[index].row !== 16'h0000)
        fail($sformatf("word %0d of %s carries row %h, expected row 0000", index, what, words[index].row));
      if (words[index].last !== (index == 31))
        fail($sformatf("word %0d of %s row has gs_last %b", index, what, words[index].last));
    end

    for (int beam = 0; beam < 64; beam++) begin
      value = cell_value(words, beam);
      if (!readings.exists(beam)) begin
        if (value !== 16'hFFFF)
          fail($sformatf("beam %h of %s row holds %h, expected ffff", 6'(beam), what, value));
      end else if (value === 16'hFFFF) begin
        fail($sformatf("%s row lacks the reading of beam %h", what, 6'(beam)));
      end else if (value !== readings[beam]) begin
        fail($sformatf("beam %h of %s row reads %h, the reference's %h", 6'(beam), what, value, readings[beam]));
      end
    end
  endfunction

  // A FLUSH with nothing left in the grid must send nothing and read FLUSH_BUSY 0 at its first poll.
  task automatic empty_flush(string what, output longint clear_cycles);
    longint taken_edge;
    longint clear_edge;
    logic   first_busy;
    int     words = 0;

    link_words.delete();
    flush_and_poll(edge_count + 1, taken_edge, clear_edge, first_busy);
    clear_cycles = clear_edge < 0 ? -1 : clear_edge - taken_edge;
    if (first_busy !== 1'b0)
      fail($sformatf("the first read of CTRL after %s gave FLUSH_BUSY 1, though nothing was left to retire", what));
    repeat (200) @(negedge clk);
    foreach (link_words[index]) begin
      words++;
      if (link_words[index].last)
        fail($sformatf("%s sent row %h, so a beam was left in the grid", what, link_words[index].row));
    end
    if (words > 0)
      fail($sformatf("%s sent %0d link words where none were expected", what, words));
  endtask

  function automatic string clear_text(longint cycles);
    return cycles < 0 ? "never clear" : $sformatf("clear after %0d cycles", cycles);
  endfunction

  // SCENARIO
  // k is the number of clk cycles from the edge E that samples beam B's bf_first to the edge that
  // takes the FLUSH. Zero stands for the reference, whose FLUSH comes long after beam B.
  localparam int BEAM_GAP = 2000;
  localparam int LATE_FLUSH = 3000;
  localparam int QUIET_WAIT = 3000;

  // Beam B triggers at t = 40 in the flush case, so at CUT_SAMPLES it holds a set with window 1
  // still open and its search over. Beam C replays beam B's samples under its own number.
  localparam int CUT_SAMPLES = 300;

  typedef enum {WITH_READING, WITHOUT_TRIGGER, CUT_SHORT} beam_kind_t;

  function automatic longint search_end();
    logic [31:0] start = config_value(IF_START, 32'h0);
    logic [31:0] length = config_value(IF_LENGTH, 32'h100);

    return longint'(start[15:0]) + (length[15:0] < 2 ? 2 : longint'(length[15:0])) - 1;
  endfunction

  task automatic run_scenario(int k, beam_kind_t kind);
    longint      beam_a_edge;
    longint      beam_b_edge;
    longint      beam_c_edge = -1;
    longint      present_edge;
    longint      flush_edge;
    longint      clear_edge;
    longint      settle_edge = -1;
    longint      window_edge;
    longint      second_edge;
    longint      second_clear;
    longint      empty_clear;
    logic        first_busy;
    logic        second_busy;
    logic [31:0] gate_delay;
    logic [15:0] readings [int];
    link_word_t  flush_words [$];
    int          row_words;
    int          early_words;
    int          late_words;
    int          b_event;
    int          c_event;
    string       label;
    string       phase;
    string       beam_note = "";
    string       row_note = "";
    string       tail_note;

    scenario_errors = 0;
    label = kind == WITHOUT_TRIGGER ? "no trigger, " : kind == CUT_SHORT ? "cut short, " : "";
    scenario = k == 0 ? "reference" : $sformatf("%sk=%0d", label, k);
    reset_both();
    configure();
    link_words.delete();
    gate_events.delete();

    // BEAM A
    beam_a_edge = edge_count + 4;
    drive_beam(0, BEAM_A, beam_a_edge);

    // BEAM B AND THE FLUSH
    beam_b_edge = beam_a_edge + BEAM_GAP;
    if (k > 0 && !on_pclk_edge(beam_b_edge + k))
      beam_b_edge++;
    phase = on_pclk_edge(beam_b_edge) ? "E on a pclk edge" : "E between pclk edges";
    if (k > 0) begin
      scenario = $sformatf("%sk=%0d, %s", label, k, phase);
      present_edge = beam_b_edge + k - 2;
    end else begin
      present_edge = beam_b_edge + LATE_FLUSH;
    end
    if (kind == CUT_SHORT)
      beam_c_edge = beam_b_edge + CUT_SAMPLES;
    fork
      case (kind)
        WITH_READING:
          drive_beam(BEAM_SAMPLES, BEAM_B, beam_b_edge);
        WITHOUT_TRIGGER:
          drive_beam(0, BEAM_B, beam_b_edge, BEAM_SAMPLES, 1'b1);
        CUT_SHORT: begin
          drive_beam(BEAM_SAMPLES, BEAM_B, beam_b_edge, CUT_SAMPLES);
          drive_beam(BEAM_SAMPLES, BEAM_C, beam_c_edge);
        end
      endcase
      flush_and_poll(present_edge, flush_edge, clear_edge, first_busy);
    join
    if (k > 0 && flush_edge != beam_b_edge + k)
      fail($sformatf("the FLUSH was taken at %s, not at E+%0d as planned", from_e(flush_edge, beam_b_edge), k));
    if (k > 0 && first_busy !== 1'b1)
      fail("the first read of CTRL after the FLUSH gave FLUSH_BUSY 0 while beam B was in flight");

    // END OF BEAM B
    // Beam B is complete at the earliest on the last sample of a search without trigger, or at
    // the bf_first that cuts it short, and the FLUSH row must not start before.
    b_event = first_event_after(beam_b_edge);
    if (kind == WITHOUT_TRIGGER) begin
      settle_edge = beam_b_edge + search_end();
      if (b_event < 0 || gate_events[b_event].flag !== 1'b0)
        fail($sformatf("beam %h sent no event with flag 0", BEAM_B));
    end else if (kind == CUT_SHORT) begin
      settle_edge = beam_c_edge;
      if (b_event < 0 || gate_events[b_event].flag !== 1'b1 || gate_events[b_event].clk_edge > beam_c_edge)
        fail($sformatf("beam %h sent no event with flag 1 before beam %h started", BEAM_B, BEAM_C));
    end
    if (kind != WITH_READING && b_event >= 0)
      beam_note = $sformatf("beam %h's event flag %b at %s, ", BEAM_B, gate_events[b_event].flag,
                            from_e(gate_events[b_event].clk_edge, beam_b_edge));

    // A result of beam C cannot reach the grid before its window 3 closes. The FLUSH must be
    // over by then, or the result could land in the row the FLUSH is retiring.
    if (kind == CUT_SHORT) begin
      c_event = first_event_after(beam_c_edge);
      gate_delay = config_value(GATE_DELAY_3, 32'h240);
      if (c_event < 0 || gate_events[c_event].flag !== 1'b1) begin
        fail($sformatf("beam %h sent no event with flag 1", BEAM_C));
      end else begin
        window_edge = beam_c_edge + gate_events[c_event].trigger_time + gate_delay[15:0] + 255;
        if (clear_edge < 0 || clear_edge >= window_edge)
          fail($sformatf("FLUSH_BUSY read 0 at %s, not before beam %h's window 3 closed at %s",
                         from_e(clear_edge, beam_b_edge), BEAM_C, from_e(window_edge, beam_b_edge)));
      end
    end

    // ROWS OF THE FLUSH
    // Anything after the row up to the second FLUSH is a row too many.
    repeat (QUIET_WAIT) @(negedge clk);
    split_words(flush_edge, flush_words, early_words, late_words);
    row_words = flush_words.size();
    if (early_words > 0)
      fail($sformatf("%0d link words left before the FLUSH was taken", early_words));
    if (late_words > 0)
      fail($sformatf("%0d link words followed the FLUSH row", late_words));
    if (row_words == 0 || !flush_words[row_words - 1].last)
      fail("no word with gs_last followed the FLUSH");
    if (row_words > 0) begin
      row_note = $sformatf(" from %s", from_e(flush_words[0].clk_edge, beam_b_edge));
      if (flush_words[0].clk_edge <= settle_edge)
        fail($sformatf("the FLUSH row started at %s, before beam %h could complete at %s",
                       from_e(flush_words[0].clk_edge, beam_b_edge), BEAM_B, from_e(settle_edge, beam_b_edge)));
    end

    if (k == 0 && row_words == 32) begin
      reference_a = cell_value(flush_words, BEAM_A);
      reference_b = cell_value(flush_words, BEAM_B);
      reference_taken = 1'b1;
      $display("reference row 0000: beam %h reads %h, beam %h reads %h", BEAM_A, reference_a, BEAM_B, reference_b);
    end else if (!reference_taken) begin
      fail("no reference row to compare with");
    end
    readings[BEAM_A] = reference_a;
    if (kind == WITH_READING)
      readings[BEAM_B] = reference_b;
    check_row("the FLUSH", flush_words, readings);

    // LATER FLUSHES
    // Beam C started after the FLUSH was taken, so it was not awaited. Its result opens a new
    // band at row 0, which the second FLUSH sends with beam C's cell alone.
    if (kind == CUT_SHORT) begin
      link_words.delete();
      flush_and_poll(edge_count + 1, second_edge, second_clear, second_busy);
      repeat (QUIET_WAIT) @(negedge clk);
      split_words(second_edge, flush_words, early_words, late_words);
      if (early_words > 0)
        fail($sformatf("%0d link words left before the second FLUSH was taken", early_words));
      if (late_words > 0)
        fail($sformatf("%0d link words followed the second FLUSH's row", late_words));
      readings.delete();
      readings[BEAM_C] = reference_b;
      check_row("the second FLUSH", flush_words, readings);
      empty_flush("the third FLUSH", empty_clear);
      tail_note = $sformatf("second FLUSH %0d words, third FLUSH %s", flush_words.size(), clear_text(empty_clear));
    end else begin
      empty_flush("the second FLUSH", empty_clear);
      tail_note = $sformatf("second FLUSH %s", clear_text(empty_clear));
    end
    read_beam_drops(kind == CUT_SHORT ? 1 : 0);

    $display("%s: %sFLUSH taken at %s, FLUSH_BUSY read 0 at %s, %0d words%s, %s: %s", scenario, beam_note,
             from_e(flush_edge, beam_b_edge), from_e(clear_edge, beam_b_edge), row_words, row_note, tail_note,
             verdict(scenario_errors));
  endtask

  // SEQUENCE
  localparam int STEPS [5] = '{1, 2, 3, 4, 6};

  initial begin
    load_case();
    run_scenario(0, WITH_READING);
    foreach (STEPS[index])
      run_scenario(STEPS[index], WITH_READING);
    run_scenario(1, WITHOUT_TRIGGER);
    run_scenario(2, WITHOUT_TRIGGER);
    run_scenario(2, CUT_SHORT);
    if (errors == 0) begin
      $display("PASS flush_race_tb");
      $finish;
    end
    $fatal(1, "flush_race_tb: %0d errors", errors);
  end

endmodule
