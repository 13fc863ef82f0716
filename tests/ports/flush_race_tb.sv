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

  // BEAMS
  task automatic drive_beam(int first_sample, logic [5:0] beam, longint first_edge);
    wait_before(first_edge, $sformatf("bf_first of beam %h", beam));
    for (int index = 0; index < BEAM_SAMPLES; index++) begin
      bf_valid  = 1'b1;
      bf_first  = index == 0;
      bf_beam   = beam;
      bf_sample = samples[first_sample + index];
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
  task automatic flush_and_poll(longint present_edge, output longint taken_edge, output longint clear_edge,
                                output logic first_busy);
    logic [31:0] data;
    longint      response_edge;

    wait_before(present_edge, "the FLUSH");
    axi_write(CTRL, 32'h3, taken_edge);
    clear_edge = -1;
    first_busy = 1'bx;
    for (int polls = 0; polls < 1000; polls++) begin
      axi_read(CTRL, data, response_edge);
      if (polls == 0)
        first_busy = data[1];
      if (data[1] === 1'b0) begin
        clear_edge = response_edge;
        return;
      end
    end
    fail("FLUSH_BUSY still set after 1000 reads of CTRL");
  endtask

  // ROW CHECKS
  localparam logic [5:0] BEAM_A = 6'h01;
  localparam logic [5:0] BEAM_B = 6'h14;

  logic [31:0] reference_row [32];
  bit          reference_taken = 1'b0;

  function automatic logic [15:0] cell_value(logic [31:0] words [32], int beam);
    return words[beam / 2][16 * (beam % 2) +: 16];
  endfunction

  function automatic void check_flush_row(link_word_t words [$], bit reference);
    logic [31:0] row [32];

    if (words.size() != 32) begin
      fail($sformatf("the FLUSH sent %0d link words where one row of 32 was expected", words.size()));
      foreach (words[index])
        if (words[index].last)
          fail($sformatf("the FLUSH sent a row %h", words[index].row));
      return;
    end
    foreach (words[index]) begin
      row[index] = words[index].data;
      if (words[index].row !== 16'h0000)
        fail($sformatf("word %0d of the FLUSH carries row %h, expected row 0000", index, words[index].row));
      if (words[index].last !== (index == 31))
        fail($sformatf("word %0d of the FLUSH row has gs_last %b", index, words[index].last));
    end

    if (cell_value(row, BEAM_A) === 16'hFFFF)
      fail($sformatf("the FLUSH row lacks the reading of beam %h", BEAM_A));
    if (cell_value(row, BEAM_B) === 16'hFFFF)
      fail($sformatf("the FLUSH row lacks the reading of beam %h", BEAM_B));
    for (int beam = 0; beam < 64; beam++)
      if (beam != BEAM_A && beam != BEAM_B && cell_value(row, beam) !== 16'hFFFF)
        fail($sformatf("beam %h of the FLUSH row holds %h, expected ffff", beam, cell_value(row, beam)));

    if (reference) begin
      reference_row = row;
      reference_taken = 1'b1;
      $display("reference row 0000: beam %h reads %h, beam %h reads %h", BEAM_A, cell_value(row, BEAM_A),
               BEAM_B, cell_value(row, BEAM_B));
    end else if (!reference_taken) begin
      fail("no reference row to compare with");
    end else begin
      foreach (row[index])
        if (row[index] !== reference_row[index])
          fail($sformatf("word %0d of the FLUSH row is %h, the reference's %h", index, row[index],
                         reference_row[index]));
    end
  endfunction

  // SCENARIO
  // k is the number of clk cycles from the edge E that samples beam B's bf_first to the edge that
  // takes the FLUSH. Zero stands for the reference, whose FLUSH comes long after beam B.
  localparam int BEAM_GAP = 2000;
  localparam int LATE_FLUSH = 3000;
  localparam int QUIET_WAIT = 3000;

  task automatic run_scenario(int k);
    longint     beam_a_edge;
    longint     beam_b_edge;
    longint     present_edge;
    longint     flush_edge;
    longint     clear_edge;
    longint     last_edge = -1;
    longint     second_edge;
    longint     second_clear;
    logic       first_busy;
    logic       second_busy;
    link_word_t flush_words [$];
    int         early_words = 0;
    int         late_words = 0;
    int         second_words = 0;
    string      phase;

    scenario_errors = 0;
    scenario = k == 0 ? "reference" : $sformatf("k=%0d", k);
    reset_both();
    configure();
    link_words.delete();

    // BEAM A
    beam_a_edge = edge_count + 4;
    drive_beam(0, BEAM_A, beam_a_edge);

    // BEAM B AND THE FLUSH
    beam_b_edge = beam_a_edge + BEAM_GAP;
    if (k > 0 && !on_pclk_edge(beam_b_edge + k))
      beam_b_edge++;
    phase = on_pclk_edge(beam_b_edge) ? "E on a pclk edge" : "E between pclk edges";
    if (k > 0) begin
      scenario = $sformatf("k=%0d, %s", k, phase);
      present_edge = beam_b_edge + k - 2;
    end else begin
      present_edge = beam_b_edge + LATE_FLUSH;
    end
    fork
      drive_beam(BEAM_SAMPLES, BEAM_B, beam_b_edge);
      flush_and_poll(present_edge, flush_edge, clear_edge, first_busy);
    join
    if (k > 0 && flush_edge != beam_b_edge + k)
      fail($sformatf("the FLUSH was taken at %s, not at E+%0d as planned", from_e(flush_edge, beam_b_edge), k));
    if (k > 0 && first_busy !== 1'b1)
      fail("the first read of CTRL after the FLUSH gave FLUSH_BUSY 0 while beam B was in flight");

    // ROWS OF THE FLUSH
    // The row is taken to end at the first gs_last after the FLUSH. Anything after it up to the
    // second FLUSH is a row too many.
    repeat (QUIET_WAIT) @(negedge clk);
    foreach (link_words[index]) begin
      if (link_words[index].clk_edge <= flush_edge) begin
        early_words++;
      end else if (last_edge < 0) begin
        flush_words.push_back(link_words[index]);
        if (link_words[index].last)
          last_edge = link_words[index].clk_edge;
      end else begin
        late_words++;
      end
    end
    if (early_words > 0)
      fail($sformatf("%0d link words left before the FLUSH was taken", early_words));
    if (late_words > 0)
      fail($sformatf("%0d link words followed the FLUSH row", late_words));
    check_flush_row(flush_words, k == 0);

    if (last_edge < 0)
      fail("no word with gs_last followed the FLUSH");

    // SECOND FLUSH
    link_words.delete();
    flush_and_poll(edge_count + 1, second_edge, second_clear, second_busy);
    if (second_busy !== 1'b0)
      fail("the first read of CTRL after the second FLUSH gave FLUSH_BUSY 1, though nothing was left to retire");
    repeat (200) @(negedge clk);
    foreach (link_words[index]) begin
      second_words++;
      if (link_words[index].last)
        fail($sformatf("the second FLUSH sent row %h, so a beam was left in the grid", link_words[index].row));
    end
    if (second_words > 0)
      fail($sformatf("the second FLUSH sent %0d link words where none were expected", second_words));

    $display("%s: FLUSH taken at %s, FLUSH_BUSY read 0 at %s, %0d words, second FLUSH clear after %0d cycles: %s",
             scenario, from_e(flush_edge, beam_b_edge), from_e(clear_edge, beam_b_edge), flush_words.size(),
             second_clear - second_edge, verdict(scenario_errors));
  endtask

  // SEQUENCE
  localparam int STEPS [5] = '{1, 2, 3, 4, 6};

  initial begin
    load_case();
    run_scenario(0);
    foreach (STEPS[index])
      run_scenario(STEPS[index]);
    if (errors == 0) begin
      $display("PASS flush_race_tb");
      $finish;
    end
    $fatal(1, "flush_race_tb: %0d errors", errors);
  end

endmodule
