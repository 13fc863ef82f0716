`timescale 1ns/1ps

module axi_order_tb;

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
  // pclk toggles in the same step as every clk rise, so the two rise together on every other edge.
  longint pclk_count = 0;             // pclk rising edges so far

  initial begin
    forever begin
      #3.846;
      if (!pclk)
        pclk_count++;
      clk = 1'b1;
      pclk = ~pclk;
      #3.846;
      clk = 1'b0;
    end
  end

  // REPORTING
  string test_name = "setup";
  int    errors = 0;
  int    test_errors = 0;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    $display("ERROR %s: %s", test_name, message);
  endfunction

  function automatic string verdict();
    if (test_errors == 0)
      return "pass";
    return test_errors == 1 ? "FAIL, 1 error" : $sformatf("FAIL, %0d errors", test_errors);
  endfunction

  function automatic string count(longint number, string noun);
    return number == 1 ? $sformatf("1 %s", noun) : $sformatf("%0d %ss", number, noun);
  endfunction

  function automatic void begin_test(string name);
    test_name = name;
    test_errors = 0;
  endfunction

  localparam longint WATCHDOG_PCLK = 40_000;

  always @(posedge pclk) begin
    if (pclk_count == WATCHDOG_PCLK) begin
      $display("ERROR watchdog: no verdict after %0d pclk cycles, in test %s", WATCHDOG_PCLK, test_name);
      $fatal(1, "axi_order_tb stopped by its watchdog");
    end
  end

  // TRANSFER MONITOR
  // A request taken while an earlier transfer still waits for its response breaks the rule of
  // one transfer at a time.
  localparam int BOUND = 6;           // pclk edges from a request's first sample to its handshake
  localparam int REQUEST_LIMIT = 1000;

  bit          monitor_on = 1'b0;
  int          open_transfers = 0;
  int          write_responses = 0;
  longint      write_edges [$];       // AW and W handshakes
  longint      read_edges [$];        // AR handshakes
  longint      response_edges [$];    // B handshakes
  logic [31:0] read_data [$];         // R data, in the order of the reads

  function automatic void clear_monitor();
    write_responses = 0;
    write_edges.delete();
    read_edges.delete();
    response_edges.delete();
    read_data.delete();
  endfunction

  always @(posedge pclk) begin
    if (monitor_on) begin
      if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
        fail($sformatf("AW and W not taken together at pclk edge %0d", pclk_count));
      if (s_axi_awvalid && s_axi_awready) begin
        if (open_transfers != 0)
          fail($sformatf("a write was taken at pclk edge %0d while a transfer was open", pclk_count));
        open_transfers++;
        write_edges.push_back(pclk_count);
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (open_transfers != 0)
          fail($sformatf("a read was taken at pclk edge %0d while a transfer was open", pclk_count));
        open_transfers++;
        read_edges.push_back(pclk_count);
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("BRESP %b at pclk edge %0d", s_axi_bresp, pclk_count));
        open_transfers--;
        write_responses++;
        response_edges.push_back(pclk_count);
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("RRESP %b at pclk edge %0d", s_axi_rresp, pclk_count));
        open_transfers--;
        read_data.push_back(s_axi_rdata);
      end
    end
  end

  // AXI MASTER
  // A request is presented on a falling edge of clk and held until its handshake. The task returns
  // on the falling edge after the handshake, where the next request can be presented at once.
  // sampled is the first pclk edge that sees it, and taken the edge of its handshake.
  task automatic write_request(logic [11:0] address, logic [31:0] data, output longint sampled, output longint taken);
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    sampled = pclk_count + 1;
    taken = -1;
    for (int waited = 0; waited < REQUEST_LIMIT; waited++) begin
      @(posedge pclk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        taken = pclk_count;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (taken >= 0)
        return;
    end
    fail($sformatf("write of %h to %h not taken in %0d pclk cycles", data, address, REQUEST_LIMIT));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
  endtask

  task automatic read_request(logic [11:0] address, output longint sampled, output longint taken);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    sampled = pclk_count + 1;
    taken = -1;
    for (int waited = 0; waited < REQUEST_LIMIT; waited++) begin
      @(posedge pclk);
      if (s_axi_arvalid && s_axi_arready)
        taken = pclk_count;
      @(negedge clk);
      if (taken >= 0) begin
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    fail($sformatf("read of %h not taken in %0d pclk cycles", address, REQUEST_LIMIT));
    s_axi_arvalid = 1'b0;
  endtask

  task automatic wait_responses(int writes, int reads);
    for (int waited = 0; write_responses < writes || read_data.size() < reads; waited++) begin
      if (waited == 2 * REQUEST_LIMIT) begin
        fail($sformatf("%0d of %0d write responses and %0d of %0d read responses", write_responses, writes,
                       read_data.size(), reads));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Leaves the slave idle for a few cycles and returns on the falling edge of clk that lies at
  // the given phase of pclk: 0 just after a pclk edge, 1 just before the next.
  task automatic settle(int phase);
    repeat (4) @(posedge pclk);
    @(negedge clk);
    if (phase == 1)
      @(negedge clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    longint sampled;
    longint taken;

    settle(0);
    clear_monitor();
    write_request(address, data, sampled, taken);
    wait_responses(1, 0);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    longint sampled;
    longint taken;

    settle(0);
    clear_monitor();
    read_request(address, sampled, taken);
    wait_responses(0, 1);
    data = read_data.size() > 0 ? read_data[0] : 'x;
  endtask

  // REGISTERS
  localparam logic [11:0] GAIN = 12'h040;
  localparam logic [11:0] IF_START = 12'h044;

  function automatic string register_name(logic [11:0] address);
    return address == GAIN ? "GAIN" : "IF_START";
  endfunction

  // IDLE SLAVE
  task automatic idle_test(int phase);
    longint      sampled;
    longint      taken;
    logic [31:0] value;

    begin_test($sformatf("idle slave, requests presented %s", phase == 0 ? "after a pclk edge" : "before a pclk edge"));
    value = 32'h0000_1234 + 32'(phase);
    settle(phase);
    clear_monitor();
    write_request(IF_START, value, sampled, taken);
    if (taken != sampled + 1)
      fail($sformatf("write taken %0d pclk edges after its first sample, expected 1", taken - sampled));
    wait_responses(1, 0);

    settle(phase);
    clear_monitor();
    read_request(IF_START, sampled, taken);
    if (taken != sampled + 1)
      fail($sformatf("read taken %0d pclk edges after its first sample, expected 1", taken - sampled));
    wait_responses(0, 1);
    if (read_data.size() > 0 && read_data[0] !== value)
      fail($sformatf("IF_START read %h, written %h", read_data[0], value));
    $display("%s: %s", test_name, verdict());
  endtask

  // WRITE AND READ IN ONE CYCLE
  task automatic same_cycle_test(logic [11:0] address, logic [31:0] value, int phase);
    longint write_sampled;
    longint write_taken;
    longint read_sampled;
    longint read_taken;

    begin_test($sformatf("write and read of %s in one cycle, %s", register_name(address),
                         phase == 0 ? "after a pclk edge" : "before a pclk edge"));
    settle(phase);
    clear_monitor();
    fork
      write_request(address, value, write_sampled, write_taken);
      read_request(address, read_sampled, read_taken);
    join
    wait_responses(1, 1);
    if (write_sampled != read_sampled)
      fail("the write and the read were not first sampled at one edge");
    if (write_taken != write_sampled + 1)
      fail($sformatf("write taken %0d pclk edges after its first sample, expected 1", write_taken - write_sampled));
    if (response_edges.size() > 0 && read_taken <= response_edges[0])
      fail($sformatf("read taken at pclk edge %0d, before the write's B response at %0d", read_taken,
                     response_edges[0]));
    if (read_taken - read_sampled > BOUND)
      fail($sformatf("read taken %0d pclk edges after its first sample, over the bound of %0d",
                     read_taken - read_sampled, BOUND));
    if (read_data.size() > 0 && read_data[0] !== value)
      fail($sformatf("%s read %h, not the new value %h", register_name(address), read_data[0], value));
    $display("%s: write taken after %s, read after %s: %s", test_name, count(write_taken - write_sampled, "edge"),
             count(read_taken - read_sampled, "edge"), verdict());
  endtask

  // READ AMONG BACK-TO-BACK WRITES
  // Each write is presented on the falling edge after the previous one was taken.
  localparam int STREAM_WRITES = 60;
  localparam int STREAM_READ_AFTER = 25;

  task automatic stream_test(int offset);
    longint      write_sampled [STREAM_WRITES];
    longint      write_taken [STREAM_WRITES];
    logic [31:0] write_data [STREAM_WRITES];
    longint      read_sampled = -1;
    longint      read_taken = -1;
    int          writes_done = 0;
    int          passed_by = 0;
    logic [31:0] if_value;
    logic [31:0] gain;

    begin_test($sformatf("stream, read %s after write %0d", count(offset, "pclk cycle"), STREAM_READ_AFTER));
    if_value = 32'h0000_0A50 + 32'(offset);
    write_register(IF_START, if_value);
    foreach (write_data[index])
      write_data[index] = 32'(offset * STREAM_WRITES + index + 1);

    settle(0);
    clear_monitor();
    fork
      for (int index = 0; index < STREAM_WRITES; index++) begin
        write_request(GAIN, write_data[index], write_sampled[index], write_taken[index]);
        writes_done++;
      end
      begin
        wait (writes_done == STREAM_READ_AFTER);
        repeat (offset) begin
          @(posedge pclk);
          @(negedge clk);
        end
        read_request(IF_START, read_sampled, read_taken);
      end
    join
    wait_responses(STREAM_WRITES, 1);

    if (read_taken >= 0 && read_taken - read_sampled > BOUND)
      fail($sformatf("the IF_START read was taken %0d pclk edges after its first sample, over the bound of %0d",
                     read_taken - read_sampled, BOUND));
    foreach (write_taken[index]) begin
      if (write_taken[index] > read_sampled && write_taken[index] < read_taken)
        passed_by++;
      if (write_taken[index] - write_sampled[index] > BOUND)
        fail($sformatf("write %0d was taken %0d pclk edges after its first sample, over the bound of %0d", index + 1,
                       write_taken[index] - write_sampled[index], BOUND));
    end
    if (passed_by > 1)
      fail($sformatf("%0d writes were taken while the read waited, where one at most may pass it", passed_by));
    if (read_data.size() > 0 && read_data[0] !== if_value)
      fail($sformatf("IF_START read %h, written %h", read_data[0], if_value));

    read_register(GAIN, gain);
    if (gain !== write_data[STREAM_WRITES - 1])
      fail($sformatf("GAIN reads %h after the stream, the last write was %h", gain,
                     write_data[STREAM_WRITES - 1]));
    $display("%s: read taken %s after its first sample, %s passing it, GAIN %h: %s", test_name,
             count(read_taken - read_sampled, "edge"), count(passed_by, "write"), gain, verdict());
  endtask

  // WRITE AMONG BACK-TO-BACK READS
  localparam int CONVERSE_READS = 30;
  localparam int CONVERSE_WRITE_AFTER = 10;

  task automatic converse_test(int offset);
    longint      read_sampled [CONVERSE_READS];
    longint      read_taken [CONVERSE_READS];
    longint      write_sampled = -1;
    longint      write_taken = -1;
    int          reads_done = 0;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;

    begin_test($sformatf("reads, write %s after read %0d", count(offset, "pclk cycle"), CONVERSE_WRITE_AFTER));
    old_value = 32'h0000_0021 + 32'(offset);
    new_value = 32'h0000_00C4 + 32'(offset);
    write_register(GAIN, old_value);

    settle(0);
    clear_monitor();
    fork
      for (int index = 0; index < CONVERSE_READS; index++) begin
        read_request(GAIN, read_sampled[index], read_taken[index]);
        reads_done++;
      end
      begin
        wait (reads_done == CONVERSE_WRITE_AFTER);
        repeat (offset) begin
          @(posedge pclk);
          @(negedge clk);
        end
        write_request(GAIN, new_value, write_sampled, write_taken);
      end
    join
    wait_responses(1, CONVERSE_READS);

    if (write_taken >= 0 && write_taken - write_sampled > BOUND)
      fail($sformatf("the GAIN write was taken %0d pclk edges after its first sample, over the bound of %0d",
                     write_taken - write_sampled, BOUND));
    foreach (read_taken[index]) begin
      if (read_taken[index] > write_sampled && read_taken[index] < write_taken)
        fail($sformatf("read %0d was taken while the write waited", index + 1));
      if (read_taken[index] - read_sampled[index] > BOUND)
        fail($sformatf("read %0d was taken %0d pclk edges after its first sample, over the bound of %0d", index + 1,
                       read_taken[index] - read_sampled[index], BOUND));
      expected = read_taken[index] < write_taken ? old_value : new_value;
      if (index < read_data.size() && read_data[index] !== expected)
        fail($sformatf("read %0d of GAIN gave %h, expected %h", index + 1, read_data[index], expected));
    end
    $display("%s: write taken %s after its first sample: %s", test_name, count(write_taken - write_sampled, "edge"),
             verdict());
  endtask

  // SEQUENCE
  initial begin
    repeat (16) @(negedge clk);
    rst_n  = 1'b1;
    prst_n = 1'b1;
    repeat (12) @(negedge clk);
    monitor_on = 1'b1;

    idle_test(0);
    idle_test(1);
    same_cycle_test(IF_START, 32'h0000_5AC3, 0);
    same_cycle_test(GAIN, 32'h0000_0037, 1);
    for (int offset = 0; offset < 4; offset++)
      stream_test(offset);
    for (int offset = 0; offset < 4; offset++)
      converse_test(offset);

    if (errors == 0) begin
      $display("PASS axi_order_tb");
      $finish;
    end
    $fatal(1, "axi_order_tb: %0d errors", errors);
  end

endmodule
