`timescale 1ns/1ps

module virden_ctm_tb;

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
  logic        gs_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        enc_a = 1'b0;
  logic        enc_b = 1'b0;
  logic        enc_index = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  virden_ctm dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .prst_n        (prst_n),
    .bf_sample     (bf_sample),
    .bf_valid      (bf_valid),
    .bf_first      (bf_first),
    .bf_beam       (bf_beam),
    .ev_valid      (ev_valid),
    .ev_flag       (ev_flag),
    .ev_time       (ev_time),
    .ev_amplitude  (ev_amplitude),
    .gs_data       (gs_data),
    .gs_row        (gs_row),
    .gs_valid      (gs_valid),
    .gs_last       (gs_last),
    .gs_ready      (gs_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .enc_a         (enc_a),
    .enc_b         (enc_b),
    .enc_index     (enc_index),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PROTOCOL CHECKERS
  int   axi_errors;
  int   link_errors;
  logic band_restart = 1'b0;

  axi_lite_checker u_axi_checker (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .errors        (axi_errors)
  );

  link_checker u_link_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .band_restart (band_restart),
    .gs_data      (gs_data),
    .gs_row       (gs_row),
    .gs_valid     (gs_valid),
    .gs_last      (gs_last),
    .gs_ready     (gs_ready),
    .ev_valid     (ev_valid),
    .errors       (link_errors)
  );

  // REGISTER MAP
  localparam logic [11:0] ID                 = 12'h000;
  localparam logic [11:0] CTRL               = 12'h004;
  localparam logic [11:0] STATUS             = 12'h008;
  localparam logic [11:0] COUNT_CLEAR        = 12'h00C;
  localparam logic [11:0] BEAM_COUNT         = 12'h010;
  localparam logic [11:0] BEAM_DROPS         = 12'h014;
  localparam logic [11:0] LOW_DROPS          = 12'h018;
  localparam logic [11:0] HIGH_DROPS         = 12'h01C;
  localparam logic [11:0] ENC_POSITION       = 12'h020;
  localparam logic [11:0] ENC_ROW            = 12'h024;
  localparam logic [11:0] ENC_INDEX_POSITION = 12'h028;
  localparam logic [11:0] ENC_CTRL           = 12'h02C;
  localparam logic [11:0] GAIN               = 12'h040;
  localparam logic [11:0] IF_START           = 12'h044;
  localparam logic [11:0] IF_LENGTH          = 12'h048;
  localparam logic [11:0] VELOCITY_SCALE     = 12'h068;

  localparam int EVENT_LATENCY = 5;          // port sample to ev_valid, in clk edges
  localparam int RESET_CYCLES = 4;           // least length of either reset, in its own cycles
  localparam int SAMPLE_LIMIT = 1 << 20;

  // Variable bounds keep Verilator from unrolling these loops.
  int row_beams = 64;
  int shadow_words = 32;
  int config_registers = 13;
  int passes = 2;

  // SETTINGS
  string       test_name = "";
  string       case_name = "";
  int unsigned seed = 1;
  real         period_ns = 7.692;
  int          axi_delay_max = 3;            // random valid and ready delays, in pclk cycles
  bit          backpressure = 1'b0;          // random gs_ready where the case holds it high
  bit          row_end_stall = 1'b0;         // gs_ready low on word 30 of every row
  longint      edge_count = 0;               // clk rising edges so far
  longint      watchdog_cycles = 3_000_000;

  // CLOCKS
  // Both clocks change in one step, so that the two domains see each other's
  // registers as they were before the common edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk  = 1'b1;
      pclk = ~pclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // REPORTING
  int     errors = 0;
  longint worst_event_latency = -1;
  bit     finishing = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d, case %s: %s", edge_count, case_name, message);
    else if (errors == 41)
      $display("ERROR further errors are counted and not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d, case %s: %s", edge_count, case_name, message);
  endfunction

  task automatic finish_run();
    int total;
    finishing = 1'b1;
    if (worst_event_latency >= 0)
      $display("FIGURE event_latency_cycles %0d", worst_event_latency);
    total = errors + axi_errors + link_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors (%0d from comparisons, %0d AXI protocol, %0d link protocol)",
               total, errors, axi_errors, link_errors);
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (edge_count == watchdog_cycles && !finishing) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // RANDOM NUMBERS
  // A xorshift generator of the bench's own keeps a seed's traffic the same
  // in every simulator.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  // CASE FILES
  typedef enum logic [3:0] {
    LANES, WRITE, WRITE_AT, ENCODER, INDEX, BEAM, READY, FLUSH, WAIT, END,
    RESET_CLK, RESET_PCLK, RESET_CLK_AT, RESET_PCLK_AT
  } command_kind_t;

  typedef struct packed {
    command_kind_t kind;
    int            line;
    longint        a;
    longint        b;
    longint        c;
  } command_t;

  typedef struct packed {
    logic        flag;
    logic [15:0] time_stamp;
    logic [15:0] amplitude;
    int          segment;
    int          line;
  } expected_event_t;

  typedef struct packed {
    logic [15:0]       row;
    logic [63:0][15:0] cells;
    int                segment;
    int                line;
  } expected_row_t;

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] value;
    int          line;
  } expected_register_t;

  logic [15:0]        samples [SAMPLE_LIMIT];
  int                 sample_total = 0;
  command_t           commands[$];
  expected_event_t    expected_events[$];
  expected_row_t      expected_rows[$];
  expected_register_t expected_registers[$];
  int                 expected_segments = 1;    // clk resets split the expectations
  int                 case_lanes = 0;
  string              file_lines[$];
  string              words[$];

  function automatic void split_words(string line);
    int start = -1;
    bit blank;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      blank = (i == line.len()) || line.getc(i) == 8'h20 || line.getc(i) == 8'h09
              || line.getc(i) == 8'h0a || line.getc(i) == 8'h0d;
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  function automatic bit is_comment();
    if (words.size() == 0)
      return 1'b1;
    return words[0].getc(0) == "#" || (words[0].len() >= 2 && words[0].substr(0, 1) == "//");
  endfunction

  function automatic bit parse_hex(string word, output logic [31:0] value);
    byte character;
    value = '0;
    if (word.len() == 0 || word.len() > 8)
      return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      character = word.getc(i);
      if (character >= "0" && character <= "9")
        value = {value[27:0], 4'(character - "0")};
      else if (character >= "a" && character <= "f")
        value = {value[27:0], 4'(character - "a" + 10)};
      else if (character >= "A" && character <= "F")
        value = {value[27:0], 4'(character - "A" + 10)};
      else
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(string word, output longint value);
    byte character;
    int  first = 0;
    bit  negative = 1'b0;
    value = 0;
    if (word.len() > 0 && (word.getc(0) == "-" || word.getc(0) == "+")) begin
      negative = word.getc(0) == "-";
      first = 1;
    end
    if (word.len() <= first || word.len() > first + 12)
      return 1'b0;
    for (int i = first; i < word.len(); i++) begin
      character = word.getc(i);
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + longint'(character - "0");
    end
    if (negative)
      value = -value;
    return 1'b1;
  endfunction

  task automatic read_file(string path, output bit found);
    int    descriptor;
    string line;
    file_lines.delete();
    descriptor = $fopen(path, "r");
    found = descriptor != 0;
    if (!found)
      return;
    while ($fgets(line, descriptor) > 0)
      file_lines.push_back(line);
    $fclose(descriptor);
  endtask

  function automatic bit parse_command(int line, output command_t command);
    logic [31:0] hex_a;
    logic [31:0] hex_b;
    longint      decimal;
    bit          ok = 1'b1;
    command = '0;
    command.line = line;
    case (words[0])
      "lanes":   begin command.kind = LANES;   ok = words.size() == 2 && parse_decimal(words[1], command.a); end
      "write":   begin command.kind = WRITE;   ok = words.size() == 3 && parse_hex(words[1], hex_a) && parse_hex(words[2], hex_b);
                       command.a = hex_a; command.b = hex_b; end
      "write_at": begin command.kind = WRITE_AT; ok = words.size() == 4 && parse_decimal(words[1], command.a)
                                                   && parse_hex(words[2], hex_a) && parse_hex(words[3], hex_b);
                       command.b = hex_a; command.c = hex_b; end
      "encoder": begin command.kind = ENCODER; ok = words.size() == 2 && parse_decimal(words[1], command.a); end
      "index":   begin command.kind = INDEX;   ok = words.size() == 1; end
      "beam":    begin command.kind = BEAM;    ok = words.size() == 4 && parse_hex(words[1], hex_a)
                                                    && parse_decimal(words[2], command.b) && parse_decimal(words[3], command.c);
                       command.a = hex_a; ok = ok && hex_a < 64 && command.b >= 0 && command.c >= 0; end
      "ready":   begin command.kind = READY;   ok = words.size() == 2 && parse_decimal(words[1], command.a)
                                                    && (command.a == 0 || command.a == 1); end
      "flush":   begin command.kind = FLUSH;   ok = words.size() == 1; end
      "wait":    begin command.kind = WAIT;    ok = words.size() == 2 && parse_decimal(words[1], command.a) && command.a >= 0; end
      "end":     begin command.kind = END;     ok = words.size() == 1; end
      "reset_clk":  begin command.kind = RESET_CLK;  ok = words.size() == 2 && parse_decimal(words[1], command.a); end
      "reset_pclk": begin command.kind = RESET_PCLK; ok = words.size() == 2 && parse_decimal(words[1], command.a); end
      "reset_clk_at":  begin command.kind = RESET_CLK_AT;  ok = words.size() == 3 && parse_decimal(words[1], command.a)
                                                              && parse_decimal(words[2], command.b); end
      "reset_pclk_at": begin command.kind = RESET_PCLK_AT; ok = words.size() == 3 && parse_decimal(words[1], command.a)
                                                              && parse_decimal(words[2], command.b); end
      default: ok = 1'b0;
    endcase
    return ok;
  endfunction

  task automatic serve_load(string name, output bit ok);
    bit              found;
    logic [31:0]     value;
    logic [31:0]     cell_value;
    command_t        command;
    expected_event_t expected_event;
    expected_row_t   expected_row;
    expected_register_t expected_register;
    bit              clk_resets[$];
    int              markers = 0;
    int              segment = 0;
    string           path;

    ok = 1'b1;
    commands.delete();
    expected_events.delete();
    expected_rows.delete();
    expected_registers.delete();
    sample_total = 0;
    case_lanes = 0;

    // samples
    path = {"tests/cases/", name, ".hex"};
    read_file(path, found);
    if (!found) begin
      fail({"cannot open ", path});
      ok = 1'b0;
      return;
    end
    foreach (file_lines[i]) begin
      split_words(file_lines[i]);
      if (is_comment())
        continue;
      if (words.size() != 1 || words[0].len() != 4 || !parse_hex(words[0], value)) begin
        fail($sformatf("%s line %0d is not a 4-digit sample", path, i + 1));
        ok = 1'b0;
        return;
      end
      if (sample_total == SAMPLE_LIMIT) begin
        fail($sformatf("%s holds more than %0d samples", path, SAMPLE_LIMIT));
        ok = 1'b0;
        return;
      end
      samples[sample_total] = value[15:0];
      sample_total++;
    end

    // stimulus
    path = {"tests/cases/", name, ".stim"};
    read_file(path, found);
    if (!found) begin
      fail({"cannot open ", path});
      ok = 1'b0;
      return;
    end
    foreach (file_lines[i]) begin
      split_words(file_lines[i]);
      if (is_comment())
        continue;
      if (!parse_command(i + 1, command)) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, i + 1, file_lines[i]));
        ok = 1'b0;
        return;
      end
      commands.push_back(command);
      if (command.kind inside {RESET_CLK, RESET_CLK_AT})
        clk_resets.push_back(1'b1);
      if (command.kind inside {RESET_PCLK, RESET_PCLK_AT})
        clk_resets.push_back(1'b0);
    end
    if (commands.size() == 0 || commands[commands.size() - 1].kind != END) begin
      fail({path, " does not finish with end"});
      ok = 1'b0;
      return;
    end

    // expectations
    path = {"tests/cases/", name, ".exp"};
    read_file(path, found);
    if (!found) begin
      fail({"cannot open ", path});
      ok = 1'b0;
      return;
    end
    foreach (file_lines[i]) begin
      split_words(file_lines[i]);
      if (is_comment())
        continue;
      if (words[0] == "event" && words.size() == 4) begin
        expected_event = '0;
        ok = parse_hex(words[1], value) && value <= 1;
        expected_event.flag = value[0];
        ok = ok && parse_hex(words[2], value) && value <= 16'hFFFF;
        expected_event.time_stamp = value[15:0];
        ok = ok && parse_hex(words[3], value) && value <= 16'hFFFF;
        expected_event.amplitude = value[15:0];
        expected_event.segment = segment;
        expected_event.line = i + 1;
        expected_events.push_back(expected_event);
      end else if (words[0] == "row" && words.size() == 66) begin
        expected_row = '0;
        ok = parse_hex(words[1], value) && value <= 16'hFFFF;
        expected_row.row = value[15:0];
        for (int beam = 0; beam < row_beams; beam++) begin
          ok = ok && parse_hex(words[beam + 2], cell_value) && cell_value <= 16'hFFFF;
          expected_row.cells[beam] = cell_value[15:0];
        end
        expected_row.segment = segment;
        expected_row.line = i + 1;
        expected_rows.push_back(expected_row);
      end else if (words[0] == "reg" && words.size() == 3) begin
        ok = parse_hex(words[1], value) && value <= 12'hFFF;
        expected_register.address = value[11:0];
        ok = ok && parse_hex(words[2], value);
        expected_register.value = value;
        expected_register.line = i + 1;
        expected_registers.push_back(expected_register);
      end else if (words[0] == "resync" && words.size() == 1) begin
        ok = markers < clk_resets.size();
        if (ok && clk_resets[markers])
          segment++;
        markers++;
      end else begin
        ok = 1'b0;
      end
      if (!ok) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, i + 1, file_lines[i]));
        return;
      end
    end
    if (markers != clk_resets.size()) begin
      fail($sformatf("%s has %0d resync markers for %0d resets", path, markers, clk_resets.size()));
      ok = 1'b0;
      return;
    end
    expected_segments = segment + 1;
    note($sformatf("%0d samples, %0d commands, %0d events, %0d rows and %0d register values expected",
                   sample_total, commands.size(), expected_events.size(), expected_rows.size(), expected_registers.size()));
  endtask

  // REGISTER SHADOW
  logic [31:0] shadow [32];

  function automatic logic [31:0] writable_bits(logic [11:0] address);
    case (address)
      CTRL:     return 32'h0000_0001;
      ENC_CTRL: return 32'hFFFF_010F;
      12'h040:  return 32'h0000_00FF;
      12'h044, 12'h048, 12'h050, 12'h054, 12'h058, 12'h060, 12'h068:
                return 32'h0000_FFFF;
      12'h04C:  return 32'hFFFF_FFFF;
      12'h05C:  return 32'h0000_00FF;
      12'h064:  return 32'h0FFF_FFFF;
      default:  return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < shadow_words; i++)
      shadow[i] = '0;
    shadow[ENC_CTRL[6:2]] = 32'h0001_0000;
    shadow[5'h10] = 32'h10;                    // GAIN
    shadow[5'h11] = 32'h0;                     // IF_START
    shadow[5'h12] = 32'h100;                   // IF_LENGTH
    shadow[5'h13] = 32'h1000_0100;             // IF_THRESHOLD
    shadow[5'h14] = 32'h40;                    // GATE_DELAY_1
    shadow[5'h15] = 32'h140;                   // GATE_DELAY_2
    shadow[5'h16] = 32'h240;                   // GATE_DELAY_3
    shadow[5'h17] = 32'h60;                    // TEMPLATE_OFFSET
    shadow[5'h18] = 32'h10;                    // MIN_SPACING
    shadow[5'h19] = 32'h10_0000;               // QUALITY_THRESHOLD
    shadow[5'h1A] = 32'h1DA0;                  // VELOCITY_SCALE
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask = writable_bits(address);
    logic [31:0] value;
    if (mask == 0 || address[11:7] != 0)
      return;
    value = shadow[address[6:2]];
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8*i +: 8] = data[8*i +: 8];
    shadow[address[6:2]] = value & mask;
  endfunction

  function automatic logic [31:0] shadow_of(logic [11:0] address);
    return shadow[address[6:2]];
  endfunction

  // AXI4-LITE MASTER
  // An access in progress when prst_n is asserted is abandoned, as the slave
  // abandons it.
  bit axi_busy = 1'b0;
  int pclk_reset_count = 0;
  int axi_timeout_pclk = 4000;

  task automatic axi_acquire();
    while (axi_busy)
      @(negedge clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_align();
    @(posedge pclk);
    @(negedge clk);
  endtask

  // One process carries out every access, so that callers only post a
  // request and wait for it.
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  bit          request_ok = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit ok);
    axi_acquire();
    request_write   = 1'b1;
    request_address = address;
    request_data    = data;
    request_strobe  = strobe;
    request_pending = 1'b1;
    wait (!request_pending);
    ok = request_ok;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    axi_acquire();
    request_write   = 1'b0;
    request_address = address;
    request_pending = 1'b1;
    wait (!request_pending);
    ok = request_ok;
    data = request_data;
    axi_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      if (request_write)
        serve_write();
      else
        serve_read();
      request_pending = 1'b0;
    end
  end

  task automatic serve_write();
    int address_delay;
    int data_delay;
    int response_delay;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int reset_mark;
    int waited = 0;

    address_delay  = random_below(axi_delay_max + 1);
    data_delay     = random_below(axi_delay_max + 1);
    response_delay = random_below(axi_delay_max + 1);
    reset_mark = pclk_reset_count;
    request_ok = 1'b0;
    axi_align();
    while (!response_done) begin
      if (!address_done && address_delay == 0) begin
        s_axi_awaddr  = request_address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && data_delay == 0) begin
        s_axi_wdata  = request_data;
        s_axi_wstrb  = request_strobe;
        s_axi_wvalid = 1'b1;
      end
      if (address_done && data_done && response_delay == 0)
        s_axi_bready = 1'b1;

      @(posedge pclk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bready && s_axi_bvalid)
        response_done = 1'b1;

      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = random_word();
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = random_word();
      end
      if (response_done)
        s_axi_bready = 1'b0;
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;
      if (address_done && data_done && response_delay > 0)
        response_delay--;

      waited++;
      if (pclk_reset_count != reset_mark || waited > axi_timeout_pclk) begin
        if (pclk_reset_count == reset_mark)
          fail($sformatf("write of %h to %h got no response", request_data, request_address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        return;
      end
    end
    request_ok = 1'b1;
    shadow_write(request_address, request_data, request_strobe);
  endtask

  task automatic serve_read();
    int address_delay;
    int response_delay;
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int reset_mark;
    int waited = 0;

    address_delay  = random_below(axi_delay_max + 1);
    response_delay = random_below(axi_delay_max + 1);
    reset_mark = pclk_reset_count;
    request_ok = 1'b0;
    request_data = '0;
    axi_align();
    while (!response_done) begin
      if (!address_done && address_delay == 0) begin
        s_axi_araddr  = request_address;
        s_axi_arvalid = 1'b1;
      end
      if (address_done && response_delay == 0)
        s_axi_rready = 1'b1;

      @(posedge pclk);
      if (s_axi_arvalid && s_axi_arready)
        address_done = 1'b1;
      if (s_axi_rready && s_axi_rvalid) begin
        response_done = 1'b1;
        request_data = s_axi_rdata;
      end

      @(negedge clk);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = random_word();
      end
      if (response_done)
        s_axi_rready = 1'b0;
      if (address_delay > 0)
        address_delay--;
      if (address_done && response_delay > 0)
        response_delay--;

      waited++;
      if (pclk_reset_count != reset_mark || waited > axi_timeout_pclk) begin
        if (pclk_reset_count == reset_mark)
          fail($sformatf("read of %h got no response", request_address));
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        return;
      end
    end
    request_ok = 1'b1;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit ok;
    axi_write(address, data, 4'hF, ok);
    if (!ok && pclk_reset_count == 0)
      fail($sformatf("write of %h to %h was not completed", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit ok;
    axi_read(address, data, ok);
    if (!ok)
      fail($sformatf("read of %h was not completed", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (bits %h)", what, address, data, value, mask));
  endtask

  // BEAMFORMER INPUT
  // A beam without a gap leaves bf_valid high, so that the next beam follows
  // in the next cycle. Every other command closes the stream first.
  typedef struct packed {
    int          ordinal;
    logic [5:0]  beam;
    longint      first_edge;      // edge that samples bf_first
    int          count;
    longint      next_edge;       // edge of the next bf_first, or 0
    logic [15:0] if_start;
    logic [15:0] if_length;
  } beam_record_t;

  beam_record_t beam_records[$];
  command_t     at_actions[$];
  bit           stream_open = 1'b0;
  int           sample_pointer = 0;
  int           beam_total = 0;
  longint       last_first_edge = 0;
  longint       back_to_back_beams = 0;
  longint       widest_interval = 0;

  task automatic close_stream();
    bf_valid  = 1'b0;
    bf_first  = 1'b0;
    bf_sample = random_word();
    bf_beam   = random_word();
    stream_open = 1'b0;
  endtask

  task automatic begin_command();
    @(negedge clk);
    close_stream();
  endtask

  function automatic void note_beam_start(logic [5:0] beam, int count);
    beam_record_t record;
    longint       first_edge = edge_count + 1;
    if (beam_records.size() > 0 && beam_records[beam_records.size() - 1].next_edge == 0)
      beam_records[beam_records.size() - 1].next_edge = first_edge;
    if (stream_open && beam_total > 0) begin
      back_to_back_beams++;
      if (first_edge - last_first_edge > widest_interval)
        widest_interval = first_edge - last_first_edge;
    end
    record = '0;
    record.ordinal   = beam_total;
    record.beam       = beam;
    record.first_edge = first_edge;
    record.count      = count;
    record.if_start   = shadow_of(IF_START);
    record.if_length  = shadow_of(IF_LENGTH);
    beam_records.push_back(record);
    if (beam_records.size() > 16)
      void'(beam_records.pop_front());
    beam_total++;
    last_first_edge = first_edge;
  endfunction

  task automatic start_at_action(command_t action);
    bit ok;
    fork
      begin
        case (action.kind)
          WRITE_AT:      axi_write(action.b, action.c, 4'hF, ok);
          RESET_CLK_AT:  reset_clk_now(action.b);
          RESET_PCLK_AT: reset_pclk_now(action.b);
          default:       ;
        endcase
      end
    join_none
  endtask

  bit abort_commands = 1'b0;      // set by a test to stop the case's commands early

  // One process streams every beam. With now set, the first sample is
  // driven in the current half cycle.
  bit          beam_pending = 1'b0;
  logic [5:0]  beam_request_number = '0;
  int          beam_request_count = 0;
  int          beam_request_gap = 0;
  bit          beam_request_now = 1'b0;

  task automatic stream_beam(logic [5:0] beam, int count, int gap, bit now = 1'b0);
    beam_request_number = beam;
    beam_request_count  = count;
    beam_request_gap    = gap;
    beam_request_now    = now;
    beam_pending        = 1'b1;
    wait (!beam_pending);
  endtask

  initial begin
    forever begin
      wait (beam_pending);
      serve_beam(beam_request_number, beam_request_count, beam_request_gap, beam_request_now);
      beam_pending = 1'b0;
    end
  end

  task automatic serve_beam(logic [5:0] beam, int count, int gap, bit now);
    for (int t = 0; t < count && !abort_commands; t++) begin
      if (t > 0 || !now)
        @(negedge clk);
      foreach (at_actions[i])
        if (at_actions[i].a == t)
          start_at_action(at_actions[i]);
      if (sample_pointer >= sample_total) begin
        fail($sformatf("beam %h needs more samples than the case holds (%0d)", beam, sample_total));
        sample_pointer = 0;
      end
      if (t == 0)
        note_beam_start(beam, count);
      bf_valid  = 1'b1;
      bf_first  = t == 0;
      bf_beam   = t == 0 ? beam : 6'(random_word());
      bf_sample = samples[sample_pointer];
      sample_pointer++;
      stream_open = 1'b1;
    end
    foreach (at_actions[i])
      if (at_actions[i].a >= count && !abort_commands)
        fail($sformatf("stimulus line %0d acts at sample %0d of a beam of %0d samples", at_actions[i].line, at_actions[i].a, count));
    at_actions.delete();
    repeat (gap)
      begin_command();
  endtask

  // ENCODER
  logic [1:0] encoder_phase = 2'd0;

  function automatic logic [1:0] encoder_pins(logic [1:0] phase);
    case (phase)
      2'd0:    return 2'b00;
      2'd1:    return 2'b10;
      2'd2:    return 2'b11;
      default: return 2'b01;
    endcase
  endfunction

  function automatic int encoder_filter();
    return int'(shadow_of(ENC_CTRL) & 32'hF);
  endfunction

  task automatic encoder_hold();
    repeat (encoder_filter() + 4)
      begin_command();
  endtask

  // Glitches one cycle shorter than the filter takes: both channels flip
  // before each count, and the other channel flips as the count begins. A
  // filter that passes either makes both channels change in one cycle, which
  // sets ENC_ERROR.
  task automatic encoder_glitch();
    logic [1:0] pins = encoder_pins(encoder_phase);
    if (encoder_filter() == 0)
      return;
    {enc_a, enc_b} = ~pins;
    repeat (encoder_filter())
      begin_command();
    {enc_a, enc_b} = pins;
    repeat (2)
      begin_command();
  endtask

  task automatic encoder_move(longint counts);
    longint     steps = counts < 0 ? -counts : counts;
    logic [1:0] pins_before;
    logic [1:0] pins_after;
    for (longint i = 0; i < steps; i++) begin
      encoder_glitch();
      pins_before = encoder_pins(encoder_phase);
      encoder_phase = counts > 0 ? encoder_phase + 2'd1 : encoder_phase - 2'd1;
      pins_after = encoder_pins(encoder_phase);
      {enc_a, enc_b} = pins_after ^ ((pins_before ^ pins_after) == 2'b10 ? 2'b01 : 2'b10) & {2{encoder_filter() != 0}};
      repeat (encoder_filter())
        begin_command();
      {enc_a, enc_b} = pins_after;
      repeat (4)
        begin_command();
    end
  endtask

  task automatic encoder_pulse_index();
    enc_index = 1'b1;
    encoder_hold();
    enc_index = 1'b0;
    encoder_hold();
  endtask

  // LINK READY
  bit case_ready = 1'b1;

  bit link_hold = 1'b0;             // holds a row on the link for the mid-row reset
  int stall_left = 0;
  bit row_end_pending = 1'b0;       // word 29 of a row has just been taken

  localparam int ROW_END_CYCLES = 3;

  // Back-pressure comes in bursts of 1 to 6 cycles, so that the skid buffer
  // at the link fills across row boundaries.
  // A row-end stall holds word 30 for 3 cycles, so that the skid buffer
  // takes word 31 and the first words of a queued next row behind it. It
  // draws no random numbers.
  always @(negedge clk) begin
    if (backpressure && stall_left == 0 && random_below(8) == 0)
      stall_left = 1 + random_below(6);
    if (row_end_pending) begin
      if (stall_left < ROW_END_CYCLES)
        stall_left = ROW_END_CYCLES;
      row_end_pending = 1'b0;
    end
    gs_ready = case_ready && !link_hold && stall_left == 0;
    if (stall_left > 0)
      stall_left--;
  end

  // RESETS
  int  clk_reset_count = 0;
  logic clk_seen_1 = 1'b1;
  logic clk_seen_2 = 1'b1;
  logic clk_held = 1'b1;
  logic pclk_seen_1 = 1'b1;
  logic pclk_seen_2 = 1'b1;
  logic pclk_held = 1'b1;
  logic clk_settled;
  logic pclk_settled;

  always @(posedge clk) begin
    clk_seen_1 <= rst_n;
    clk_seen_2 <= clk_seen_1;
    clk_held   <= clk_seen_2;
  end

  always @(posedge pclk) begin
    pclk_seen_1 <= prst_n;
    pclk_seen_2 <= pclk_seen_1;
    pclk_held   <= pclk_seen_2;
  end

  assign clk_settled  = rst_n && clk_seen_1 && clk_seen_2 && clk_held;
  assign pclk_settled = prst_n && pclk_seen_1 && pclk_seen_2 && pclk_held;

  task automatic reset_clk_now(longint cycles);
    rst_n = 1'b0;
    clk_reset_count++;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_pclk_now(longint cycles);
    prst_n = 1'b0;
    pclk_reset_count++;
    shadow_reset();
    repeat (2 * cycles)
      @(negedge clk);
    prst_n = 1'b1;
  endtask

  // Returns at the negedge before the first edge at which the domain takes a
  // transfer, so that a transfer driven now is sampled exactly there.
  task automatic wait_clk_ready();
    while (!(rst_n && clk_seen_1 && clk_seen_2 && clk_held))
      @(negedge clk);
  endtask

  task automatic wait_pclk_ready();
    while (!(prst_n && pclk_seen_1 && pclk_seen_2 && pclk_held)) begin
      @(posedge pclk);
      @(negedge clk);
    end
  endtask

  // EVENT MONITOR
  // An event belongs to the beam whose trigger sample or end of search lies
  // EVENT_LATENCY edges back, or else to the nearest one within 64 edges,
  // whose latency is then reported.
  typedef struct packed {
    logic        flag;
    logic [15:0] time_stamp;
    logic [15:0] amplitude;
    int          segment;
    longint      cycle;
    int          ordinal;
    logic [5:0]  beam;
  } observed_event_t;

  observed_event_t observed_events[$];
  int              clk_reset_base = 0;
  int              dropped_events = 0;
  longint          last_activity = 0;

  function automatic longint event_cause(beam_record_t record, logic flag, logic [15:0] time_stamp);
    longint search_end;
    longint cause = -1;
    longint length = record.if_length < 2 ? 2 : record.if_length;
    if (flag)
      return time_stamp < record.count ? record.first_edge + time_stamp : -1;
    search_end = longint'(record.if_start) + length - 1;
    if (search_end <= 65535 && search_end < record.count)
      cause = record.first_edge + search_end;
    if (record.next_edge != 0 && (cause < 0 || record.next_edge < cause))
      cause = record.next_edge;
    return cause;
  endfunction

  function automatic void observe_event();
    observed_event_t seen;
    longint          cause;
    longint          latency = -1;
    int              match = -1;

    seen = '0;
    seen.flag       = ev_flag;
    seen.time_stamp = ev_time;
    seen.amplitude  = ev_amplitude;
    seen.segment    = clk_reset_count - clk_reset_base;
    seen.cycle      = edge_count;
    seen.ordinal   = -1;

    foreach (beam_records[i]) begin
      cause = event_cause(beam_records[i], ev_flag, ev_time);
      if (match < 0 && cause >= 0 && edge_count - cause == EVENT_LATENCY) begin
        match = i;
        latency = EVENT_LATENCY;
      end
    end
    if (match < 0)
      foreach (beam_records[i]) begin
        cause = event_cause(beam_records[i], ev_flag, ev_time);
        if (match < 0 && cause >= 0 && edge_count - cause > 0 && edge_count - cause <= 64) begin
          match = i;
          latency = edge_count - cause;
        end
      end

    if (match < 0) begin
      fail($sformatf("event flag %b time %h amplitude %h belongs to no beam of the last 64 cycles",
                     ev_flag, ev_time, ev_amplitude));
    end else begin
      seen.ordinal = beam_records[match].ordinal;
      seen.beam     = beam_records[match].beam;
      if (latency != EVENT_LATENCY)
        fail($sformatf("event of beam %h (number %0d in the case) left %0d cycles after its sample, not %0d",
                       seen.beam, seen.ordinal, latency, EVENT_LATENCY));
      if (latency > worst_event_latency)
        worst_event_latency = latency;
      // one event per beam: this beam and older ones take no further event
      for (int i = 0; i <= match; i++)
        void'(beam_records.pop_front());
    end
    observed_events.push_back(seen);
  endfunction

  always @(posedge clk) begin
    if (ev_valid || gs_valid)
      last_activity = edge_count;
    if (ev_valid) begin
      if (!clk_settled)
        dropped_events++;
      else
        observe_event();
    end
  end

  // LINK RECEIVER
  // A row cut off by rst_n is dropped, and a new row starts at the next word
  // or wherever gs_row changes.
  typedef struct packed {
    logic [15:0]       row;
    logic [63:0][15:0] cells;
    int                segment;
    longint            cycle;
  } observed_row_t;

  observed_row_t     observed_rows[$];
  logic [63:0][15:0] row_cells = '0;
  logic [15:0]       row_number = '0;
  int                row_words = 0;
  int                dropped_words = 0;
  int                cut_rows = 0;
  longint            last_transfer = 0;

  always @(posedge clk) begin
    observed_row_t complete;
    if (!clk_settled) begin
      if (gs_valid && gs_ready)
        dropped_words++;
      if (row_words > 0)
        cut_rows++;
      row_words = 0;
    end else if (gs_valid && gs_ready) begin
      last_transfer = edge_count;
      if (row_words > 0 && gs_row != row_number) begin
        cut_rows++;
        row_words = 0;
      end
      if (row_words == 0)
        row_number = gs_row;
      row_cells[2 * row_words]     = gs_data[15:0];
      row_cells[2 * row_words + 1] = gs_data[31:16];
      row_words++;
      row_end_pending = row_end_stall && row_words == 30;
      if (gs_last || row_words == 32) begin
        if (gs_last && row_words == 32) begin
          complete = '0;
          complete.row     = row_number;
          complete.cells   = row_cells;
          complete.segment = clk_reset_count - clk_reset_base;
          complete.cycle   = edge_count;
          observed_rows.push_back(complete);
        end else begin
          cut_rows++;
        end
        row_words = 0;
      end
    end
  end

  task automatic wait_link_idle(int cycles);
    longint start = edge_count;
    while (edge_count - last_transfer < cycles && !abort_commands) begin
      begin_command();
      if (edge_count - start > 400_000) begin
        fail($sformatf("the link did not go idle for %0d cycles", cycles));
        return;
      end
    end
  endtask

  task automatic wait_design_idle(int cycles);
    longint start = edge_count;
    while (edge_count - last_activity < cycles) begin
      begin_command();
      if (edge_count - start > 400_000) begin
        fail($sformatf("the design was not idle for %0d cycles (gs_valid %b, gs_ready %b)", cycles, gs_valid, gs_ready));
        return;
      end
    end
  endtask

  // COMPARISON
  // Expectations and observations are split at each clk reset of the case,
  // and each part must agree exactly. Outputs seen from the assertion of
  // rst_n until the domain takes transfers again are dropped beforehand.
  int matched_events = 0;
  int matched_rows = 0;

  function automatic void compare_events();
    int expected_index[$];
    int observed_index[$];
    int common;
    expected_event_t expected;
    observed_event_t seen;

    for (int segment = 0; segment < expected_segments; segment++) begin
      expected_index.delete();
      observed_index.delete();
      foreach (expected_events[i])
        if (expected_events[i].segment == segment)
          expected_index.push_back(i);
      foreach (observed_events[i])
        if (observed_events[i].segment == segment)
          observed_index.push_back(i);
      common = expected_index.size() < observed_index.size() ? expected_index.size() : observed_index.size();
      for (int i = 0; i < common; i++) begin
        expected = expected_events[expected_index[i]];
        seen = observed_events[observed_index[i]];
        if (expected.flag != seen.flag || expected.time_stamp != seen.time_stamp || expected.amplitude != seen.amplitude)
          fail($sformatf("event %0d (exp line %0d) of beam %h, number %0d in the case: expected flag %b time %h amplitude %h, seen %b %h %h at cycle %0d",
                         expected_index[i], expected.line, seen.beam, seen.ordinal, expected.flag, expected.time_stamp,
                         expected.amplitude, seen.flag, seen.time_stamp, seen.amplitude, seen.cycle));
        else
          matched_events++;
      end
      if (observed_index.size() > common) begin
        seen = observed_events[observed_index[common]];
        fail($sformatf("%0d more events than expected, the first of beam %h (number %0d in the case) at cycle %0d: flag %b time %h amplitude %h",
                         observed_index.size() - common, seen.beam, seen.ordinal, seen.cycle, seen.flag, seen.time_stamp, seen.amplitude));
      end
      if (expected_index.size() > common) begin
        expected = expected_events[expected_index[common]];
        fail($sformatf("%0d expected events not seen, the first on exp line %0d: flag %b time %h amplitude %h",
                         expected_index.size() - common, expected.line, expected.flag, expected.time_stamp, expected.amplitude));
      end
    end
  endfunction

  function automatic void compare_rows();
    int expected_index[$];
    int observed_index[$];
    int common;
    int differences;
    expected_row_t expected;
    observed_row_t seen;

    for (int segment = 0; segment < expected_segments; segment++) begin
      expected_index.delete();
      observed_index.delete();
      foreach (expected_rows[i])
        if (expected_rows[i].segment == segment)
          expected_index.push_back(i);
      foreach (observed_rows[i])
        if (observed_rows[i].segment == segment)
          observed_index.push_back(i);
      common = expected_index.size() < observed_index.size() ? expected_index.size() : observed_index.size();
      for (int i = 0; i < common; i++) begin
        expected = expected_rows[expected_index[i]];
        seen = observed_rows[observed_index[i]];
        differences = 0;
        if (expected.row != seen.row) begin
          fail($sformatf("row %0d streamed (exp line %0d): expected row %h, seen row %h at cycle %0d",
                         expected_index[i], expected.line, expected.row, seen.row, seen.cycle));
          continue;
        end
        for (int beam = 0; beam < row_beams; beam++)
          if (expected.cells[beam] != seen.cells[beam]) begin
            differences++;
            if (differences <= 3)
              fail($sformatf("row %h (exp line %0d), beam %0d: expected %h, seen %h at cycle %0d",
                             seen.row, expected.line, beam, expected.cells[beam], seen.cells[beam], seen.cycle));
          end
        if (differences > 3)
          fail($sformatf("row %h (exp line %0d): %0d cells differ in all", seen.row, expected.line, differences));
        if (differences == 0)
          matched_rows++;
      end
      if (observed_index.size() > common) begin
        seen = observed_rows[observed_index[common]];
        fail($sformatf("%0d more rows than expected, the first row %h at cycle %0d",
                         observed_index.size() - common, seen.row, seen.cycle));
      end
      if (expected_index.size() > common) begin
        expected = expected_rows[expected_index[common]];
        fail($sformatf("%0d expected rows not seen, the first row %h on exp line %0d",
                         expected_index.size() - common, expected.row, expected.line));
      end
    end
  endfunction

  // CASE SEQUENCER
  bit case_ended = 1'b0;

  task automatic clear_observations();
    observed_events.delete();
    observed_rows.delete();
    beam_records.delete();
    at_actions.delete();
    clk_reset_base = clk_reset_count;
    sample_pointer = 0;
    dropped_events = 0;
    dropped_words = 0;
    cut_rows = 0;
    matched_events = 0;
    matched_rows = 0;
    case_ended = 1'b0;
    case_ready = 1'b1;
    beam_total = 0;
    back_to_back_beams = 0;
    widest_interval = 0;
  endtask

  localparam int FLUSH_CYCLES = 200_000;

  task automatic flush_grid();
    logic [31:0] status;
    longint      start = edge_count;
    write_register(CTRL, 32'h3);
    do begin
      repeat (8)
        begin_command();
      read_register(STATUS, status);
    end while (status[1] && edge_count - start < FLUSH_CYCLES && !abort_commands);
    if (abort_commands)
      return;
    if (status[1])
      fail($sformatf("FLUSH_BUSY did not clear in %0d cycles", FLUSH_CYCLES));
    wait_link_idle(64);
    band_restart = 1'b1;
    begin_command();
    band_restart = 1'b0;
  endtask

  task automatic check_lanes(longint lanes);
    logic [31:0] id;
    read_register(ID, id);
    case_lanes = int'(lanes);
    if (id[31:8] != 24'h5643_01)
      fail($sformatf("ID reads %h, expected 5643_01xx", id));
    if (id[7:0] != lanes[7:0])
      fail($sformatf("the case was made for %0d lanes and ID gives %0d", lanes, id[7:0]));
  endtask

  task automatic finish_case();
    logic [31:0] value;
    if (at_actions.size() > 0)
      fail($sformatf("stimulus line %0d acts within a beam that never comes", at_actions[0].line));
    wait_design_idle(2000);
    compare_events();
    compare_rows();
    foreach (expected_registers[i]) begin
      read_register(expected_registers[i].address, value);
      if (value != expected_registers[i].value)
        fail($sformatf("register %h (exp line %0d) reads %h, expected %h",
                       expected_registers[i].address, expected_registers[i].line, value, expected_registers[i].value));
    end
    note($sformatf("%0d of %0d events and %0d of %0d rows agree; %0d events and %0d words dropped in resets, %0d rows cut",
                   matched_events, expected_events.size(), matched_rows, expected_rows.size(),
                   dropped_events, dropped_words, cut_rows));
    case_ended = 1'b1;
  endtask

  task automatic execute(command_t command);
    case (command.kind)
      LANES:    begin begin_command(); check_lanes(command.a); end
      WRITE:    begin begin_command(); write_register(command.a, command.b); end
      WRITE_AT, RESET_CLK_AT, RESET_PCLK_AT:
                at_actions.push_back(command);
      ENCODER:  begin begin_command(); encoder_move(command.a); end
      INDEX:    begin begin_command(); encoder_pulse_index(); end
      BEAM:     stream_beam(command.a, command.b, command.c);
      READY:    case_ready = command.a != 0;
      FLUSH:    begin begin_command(); flush_grid(); end
      WAIT:     for (longint i = 0; i < command.a && !abort_commands; i++) begin_command();
      END:      begin begin_command(); finish_case(); end
      RESET_CLK:  begin begin_command(); reset_clk_now(command.a); repeat (3) begin_command(); end
      RESET_PCLK: begin begin_command(); reset_pclk_now(command.a); repeat (8) begin_command(); end
      default:  fail($sformatf("stimulus line %0d has no action", command.line));
    endcase
  endtask

  // Cases are loaded and played by one process, so that each test only
  // posts a request and waits for it.
  typedef enum logic [1:0] {LOAD_CASE, PLAY_COMMANDS, PLAY_CASE} case_request_t;

  bit            case_pending = 1'b0;
  case_request_t case_request = PLAY_CASE;
  string         case_request_name = "";
  int            case_request_first = 0;
  int            case_request_last = 0;
  bit            case_request_ok = 1'b0;

  task automatic post_case_request(case_request_t request, string name, int first, int last);
    case_request       = request;
    case_request_name  = name;
    case_request_first = first;
    case_request_last  = last;
    case_pending       = 1'b1;
    wait (!case_pending);
  endtask

  task automatic load_case(string name, output bit ok);
    post_case_request(LOAD_CASE, name, 0, 0);
    ok = case_request_ok;
  endtask

  task automatic run_case(string name);
    post_case_request(PLAY_CASE, name, 0, 0);
  endtask

  task automatic run_commands(int first, int last);
    post_case_request(PLAY_COMMANDS, "", first, last);
  endtask

  initial begin
    bit ok;
    forever begin
      wait (case_pending);
      case (case_request)
        LOAD_CASE:
          serve_load(case_request_name, case_request_ok);
        PLAY_COMMANDS:
          for (int i = case_request_first; i < case_request_last && !abort_commands; i++)
            execute(commands[i]);
        default: begin
          case_name = case_request_name;
          serve_load(case_request_name, ok);
          if (ok) begin
            clear_observations();
            for (int i = 0; i < commands.size() && !abort_commands; i++)
              execute(commands[i]);
            if (!case_ended)
              fail("the case did not reach its end");
          end
        end
      endcase
      case_pending = 1'b0;
    end
  end

  // RESET TEST SUPPORT
  // The probe is a case's first beam, with the configuration written before it.
  localparam logic [11:0] CONFIG_ADDRESSES [13] = '{
    CTRL, ENC_CTRL, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058,
    12'h05C, 12'h060, 12'h064, 12'h068
  };

  int          first_beam = -1;
  int          probe_ordinal = -1;
  logic [31:0] probe_config [32];
  command_t    preamble_writes[$];

  task automatic load_source(string name, output bit ok);
    case_name = name;
    load_case(name, ok);
    if (!ok)
      return;
    first_beam = -1;
    preamble_writes.delete();
    foreach (commands[i]) begin
      if (first_beam < 0 && commands[i].kind == BEAM)
        first_beam = i;
      if (first_beam < 0 && commands[i].kind == WRITE)
        preamble_writes.push_back(commands[i]);
    end
    if (first_beam < 0 || expected_events.size() == 0) begin
      fail({name, " has no beam and event to probe with"});
      ok = 1'b0;
    end
  endtask

  // Reset values first, so that registers that the case leaves alone match.
  task automatic write_configuration();
    shadow_reset();
    for (int i = 0; i < config_registers; i++)
      write_register(CONFIG_ADDRESSES[i], shadow_of(CONFIG_ADDRESSES[i]));
    foreach (preamble_writes[i])
      write_register(preamble_writes[i].a, preamble_writes[i].b);
    for (int i = 0; i < shadow_words; i++)
      probe_config[i] = shadow[i];
  endtask

  task automatic restore_reset_configuration();
    shadow_reset();
    for (int i = 0; i < config_registers; i++)
      write_register(CONFIG_ADDRESSES[i], shadow_of(CONFIG_ADDRESSES[i]));
  endtask

  function automatic bit configuration_is_probe();
    for (int i = 0; i < shadow_words; i++)
      if (shadow[i] != probe_config[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic stream_probe(logic [5:0] beam, bit now);
    sample_pointer = 0;
    probe_ordinal = beam_total;
    stream_beam(beam, int'(commands[first_beam].b), 0, now);
    repeat (2 * EVENT_LATENCY)
      begin_command();
  endtask

  function automatic bit probe_event_seen(string what, bit compare);
    bit seen = 1'b0;
    foreach (observed_events[i])
      if (observed_events[i].ordinal == probe_ordinal) begin
        seen = 1'b1;
        if (compare && (observed_events[i].flag != expected_events[0].flag
                        || observed_events[i].time_stamp != expected_events[0].time_stamp
                        || observed_events[i].amplitude != expected_events[0].amplitude))
          fail($sformatf("%s: the probe's event is flag %b time %h amplitude %h, the model's %b %h %h",
                         what, observed_events[i].flag, observed_events[i].time_stamp, observed_events[i].amplitude,
                         expected_events[0].flag, expected_events[0].time_stamp, expected_events[0].amplitude));
      end
    return seen;
  endfunction

  function automatic bit model_cell(logic [15:0] row, logic [5:0] beam, output logic [15:0] value);
    value = 16'hFFFF;
    foreach (expected_rows[i])
      if (expected_rows[i].row == row) begin
        value = expected_rows[i].cells[beam];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Presents an AXI access exactly at the next pclk edge, the first at which
  // the slave may take a transfer, and holds it until it is taken. The slave
  // may raise its ready a few edges later, as it may at any time.
  localparam int FIRST_ACCESS_EDGES = 4;

  task automatic read_at_first_edge(string what);
    int edges = 0;
    axi_acquire();
    s_axi_araddr  = ID;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge pclk);
      edges++;
    end while (!s_axi_arready && edges < 100);
    if (edges > FIRST_ACCESS_EDGES)
      fail($sformatf("%s: a read presented at the first edge after prst_n is released is taken only %0d edges later", what, edges - 1));
    else
      note($sformatf("%s: a read presented at the first edge after the release is taken %0d edges later", what, edges - 1));
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    do begin
      @(posedge pclk);
      edges++;
    end while (!s_axi_rvalid && edges < 200);
    if (s_axi_rdata[31:8] != 24'h5643_01)
      fail($sformatf("%s: ID reads %h after prst_n", what, s_axi_rdata));
    @(negedge clk);
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic write_at_first_edge(logic [31:0] data, string what);
    int edges = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    axi_acquire();
    s_axi_awaddr  = CTRL;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    while (!(address_done && data_done) && edges < 100) begin
      @(posedge pclk);
      edges++;
      address_done = address_done || (s_axi_awvalid && s_axi_awready);
      data_done    = data_done || (s_axi_wvalid && s_axi_wready);
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    if (edges > FIRST_ACCESS_EDGES)
      fail($sformatf("%s: a write presented at the first edge after prst_n is released is taken only %0d edges later", what, edges - 1));
    else
      note($sformatf("%s: a write presented at the first edge after the release is taken %0d edges later", what, edges - 1));
    s_axi_bready = 1'b1;
    do begin
      @(posedge pclk);
      edges++;
    end while (!s_axi_bvalid && edges < 200);
    if (!s_axi_bvalid)
      fail($sformatf("%s: the write after prst_n got no response", what));
    @(negedge clk);
    s_axi_bready = 1'b0;
    axi_busy = 1'b0;
    shadow_write(CTRL, data, 4'hF);
  endtask

  task automatic expect_configuration(string what);
    for (int i = 0; i < config_registers; i++)
      expect_register(CONFIG_ADDRESSES[i], writable_bits(CONFIG_ADDRESSES[i]), shadow_of(CONFIG_ADDRESSES[i]), what);
  endtask

  task automatic expect_clk_domain_reset(string what);
    logic [31:0] status;
    int          polls = 0;
    expect_register(BEAM_DROPS, 32'hFFFF_FFFF, 0, what);
    expect_register(LOW_DROPS, 32'hFFFF_FFFF, 0, what);
    expect_register(HIGH_DROPS, 32'hFFFF_FFFF, 0, what);
    expect_register(ENC_POSITION, 32'hFFFF_FFFF, 0, what);
    expect_register(ENC_ROW, 32'hFFFF_FFFF, 0, what);
    expect_register(ENC_INDEX_POSITION, 32'hFFFF_FFFF, 0, what);
    expect_register(STATUS, 32'h0000_0F02, 0, what);
    do begin
      read_register(STATUS, status);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0])
      fail($sformatf("%s: GRID_READY is not set after the grid clear", what));
  endtask

  // R4, PRST_N AROUND A CONTEXT CAPTURE
  localparam int PCLK_SWEEP_FIRST = -30;
  localparam int PCLK_SWEEP_LAST = 6;
  localparam int SWEEP_LEAD = 40;

  task automatic test_pclk_sweep(string source);
    bit            ok;
    bit            taken [$];
    logic [31:0]   value;
    logic [31:0]   count_before;
    logic [15:0]   probe_row;
    logic [15:0]   reference;
    logic [15:0]   model_value;
    int            row_first;
    int            index;
    int            accepted = 0;
    int            mark;
    logic [15:0]   high_row;
    observed_row_t row;

    load_source(source, ok);
    if (!ok)
      return;
    clear_observations();
    run_commands(0, first_beam);
    write_configuration();
    read_register(ENC_ROW, value);
    probe_row = value[15:0];

    stream_probe(6'd63, 1'b0);
    if (!probe_event_seen("reference probe", 1'b1))
      fail("the reference probe gave no event");

    for (int offset = PCLK_SWEEP_FIRST; offset <= PCLK_SWEEP_LAST; offset++) begin
      index = offset - PCLK_SWEEP_FIRST;
      read_register(BEAM_COUNT, count_before);
      mark = pclk_reset_count;
      begin_command();
      fork
        begin
          repeat (SWEEP_LEAD + offset)
            @(negedge clk);
          reset_pclk_now(RESET_CYCLES);
        end
      join_none
      repeat (SWEEP_LEAD - 1)
        begin_command();
      stream_probe(6'(index), 1'b0);
      taken.push_back(probe_event_seen($sformatf("prst_n at offset %0d", offset), 1'b1));
      wait (pclk_reset_count > mark);
      wait_pclk_ready();
      read_register(BEAM_COUNT, value);
      if (value != count_before + 32'(taken[index]))
        fail($sformatf("prst_n at offset %0d: BEAM_COUNT went from %0d to %0d with %0d events", offset, count_before, value, taken[index]));
      accepted += int'(taken[index]);
      write_configuration();
    end
    note($sformatf("prst_n sweep: %0d of %0d probes processed, the rest ignored", accepted, taken.size()));
    if (accepted == 0 || accepted == taken.size())
      fail("the prst_n sweep did not reach both outcomes, so it missed the capture");

    // A second reference ends the last probe, so that FLUSH need not wait
    // for a probe whose windows a mixed context put past its samples.
    stream_probe(6'd62, 1'b0);
    if (!probe_event_seen("closing reference probe", 1'b1))
      fail("the closing reference probe gave no event");
    expect_register(BEAM_DROPS, 32'hFFFF_FFFF, 0, "after the prst_n sweep");

    row_first = observed_rows.size();
    begin_command();
    flush_grid();
    if (observed_rows.size() != row_first + 1) begin
      fail($sformatf("FLUSH after the prst_n sweep streamed %0d rows, expected 1", observed_rows.size() - row_first));
      return;
    end
    row = observed_rows[row_first];
    reference = row.cells[63];
    if (row.cells[62] != reference)
      fail($sformatf("the two reference probes' cells differ: %h and %h", reference, row.cells[62]));
    if (row.row != probe_row)
      fail($sformatf("the probes' row streamed as %h, expected %h", row.row, probe_row));
    if (reference == 16'hFFFF)
      fail("the reference probe made no grid update, so the sweep checks no configuration");
    if (model_cell(probe_row, commands[first_beam].a, model_value) && model_value != reference)
      fail($sformatf("the reference probe's cell is %h, the model's %h", reference, model_value));
    for (int beam = 0; beam < row_beams - 2; beam++) begin
      value = (beam < taken.size() && taken[beam]) ? reference : 16'hFFFF;
      if (row.cells[beam] != value[15:0])
        fail($sformatf("prst_n at offset %0d: cell %h, expected %h", beam + PCLK_SWEEP_FIRST, row.cells[beam], value[15:0]));
    end

    // probes on rows with most upper bits set, 17 rows apart, so that the
    // rows between them pass every entry of the row queue
    high_row = probe_row - 16'd341;
    begin_command();
    encoder_move(-341);
    expect_register(ENC_ROW, 32'hFFFF_FFFF, {16'd0, high_row}, "341 counts down");
    stream_probe(6'd61, 1'b0);
    if (!probe_event_seen("probe on a high row", 1'b1))
      fail("the probe on a high row gave no event");
    begin_command();
    encoder_move(17);
    stream_probe(6'd60, 1'b0);
    if (!probe_event_seen("second probe on a high row", 1'b1))
      fail("the second probe on a high row gave no event");
    row_first = observed_rows.size();
    begin_command();
    flush_grid();
    if (observed_rows.size() != row_first + 18) begin
      fail($sformatf("FLUSH after the probes on rows %h and %h streamed %0d rows, expected 18",
                     high_row, high_row + 16'd17, observed_rows.size() - row_first));
      return;
    end
    for (int i = 0; i < 18; i++) begin
      row = observed_rows[row_first + i];
      if (row.row != high_row + 16'(i))
        fail($sformatf("row %0d of the high band streamed as %h, expected %h", i, row.row, high_row + 16'(i)));
      for (int beam = 0; beam < row_beams; beam++) begin
        value = (i == 0 && beam == 61) || (i == 17 && beam == 60) ? reference : 16'hFFFF;
        if (row.cells[beam] != value[15:0])
          fail($sformatf("row %h, beam %0d: cell %h, expected %h", row.row, beam, row.cells[beam], value[15:0]));
      end
    end
  endtask

  // R4, RST_N AROUND A STATUS READ
  localparam int CLK_SWEEP_FIRST = -16;
  localparam int CLK_SWEEP_LAST = 24;

  task automatic test_clk_sweep();
    logic [31:0] value;
    logic [31:0] old;
    logic [11:0] address;
    int          olds = 0;
    int          resets = 0;
    int          saved_delay = axi_delay_max;
    int          mark;

    axi_delay_max = 0;
    for (int pass = 0; pass < passes; pass++) begin
      address = pass == 0 ? ENC_POSITION : ENC_ROW;
      old = pass == 0 ? 32'hFFFF_FFFD : 32'h0000_FFFD;
      for (int offset = CLK_SWEEP_FIRST; offset <= CLK_SWEEP_LAST; offset++) begin
        begin_command();
        encoder_move(-3);
        read_register(address, value);
        if (value != old)
          fail($sformatf("register %h reads %h before the reset, expected %h", address, value, old));
        mark = clk_reset_count;
        axi_align();
        fork
          begin
            repeat (SWEEP_LEAD + offset)
              @(negedge clk);
            reset_clk_now(RESET_CYCLES);
          end
        join_none
        repeat (SWEEP_LEAD - 2)
          @(negedge clk);
        read_register(address, value);
        if (value == old)
          olds++;
        else if (value == 0)
          resets++;
        else
          fail($sformatf("rst_n at offset %0d from the read of %h: read %h, neither the old %h nor 0", offset, address, value, old));
        wait (clk_reset_count > mark);
        wait_clk_ready();
        expect_register(address, 32'hFFFF_FFFF, 0, $sformatf("after rst_n at offset %0d", offset));
      end
    end
    axi_delay_max = saved_delay;
    note($sformatf("rst_n sweep: %0d reads gave the old value and %0d the reset value", olds, resets));
    if (olds == 0 || resets == 0)
      fail("the rst_n sweep did not reach both outcomes, so it missed the read");

    // rst_n at each cycle of one encoder count, up and down
    for (int pass = 0; pass < passes; pass++)
      for (int offset = 0; offset < 12; offset++) begin
        begin_command();
        encoder_phase = pass == 0 ? encoder_phase - 2'd1 : encoder_phase + 2'd1;
        {enc_a, enc_b} = encoder_pins(encoder_phase);
        repeat (offset)
          begin_command();
        reset_clk_now(RESET_CYCLES);
        wait_clk_ready();
        repeat (8)
          begin_command();
        expect_register(ENC_POSITION, 32'hFFFF_FFFF, 0, $sformatf("rst_n %0d cycles after a count", offset));
      end
  endtask

  // RST_N AROUND A GATE EVENT
  task automatic test_event_reset(string source);
    bit          ok;
    int          trigger;
    command_t    action;

    load_source(source, ok);
    if (!ok)
      return;
    clear_observations();
    write_configuration();
    if (!expected_events[0].flag) begin
      fail({source, "'s first beam has no trigger to place rst_n around"});
      return;
    end
    trigger = int'(expected_events[0].time_stamp);
    for (int offset = 0; offset < 8; offset++) begin
      action = '0;
      action.kind = RESET_CLK_AT;
      action.a = trigger + offset;
      action.b = RESET_CYCLES;
      at_actions.push_back(action);
      sample_pointer = 0;
      probe_ordinal = beam_total;
      stream_beam(commands[first_beam].a, trigger + offset + 8, 1);
      wait_clk_ready();
      void'(probe_event_seen($sformatf("rst_n at %0d samples after the trigger", offset), 1'b1));
    end
  endtask

  // R5, RST_N IN MID-ROW
  // gs_ready is held low once word 10 of the third row is taken, so that the
  // row is still cut when rst_n is asserted.
  bit commands_done = 1'b0;

  task automatic test_link_reset(string source);
    bit          ok;
    bit          cut = 1'b0;
    bit          compare;
    int          rows_before;
    logic [15:0] model_value;
    observed_row_t row;

    run_case(source);
    load_source(source, ok);
    if (!ok)
      return;

    begin_command();
    reset_clk_now(RESET_CYCLES + 8);
    restore_reset_configuration();
    wait_clk_ready();
    clear_observations();
    commands_done = 1'b0;
    fork
      begin
        while (!(row_words == 10 && observed_rows.size() >= 2) && !commands_done)
          @(negedge clk);
        if (!commands_done) begin
          link_hold = 1'b1;
          cut = 1'b1;
        end
        abort_commands = 1'b1;
      end
    join_none
    run_commands(0, commands.size() - 1);
    commands_done = 1'b1;
    wait (abort_commands);
    at_actions.delete();
    if (!cut) begin
      abort_commands = 1'b0;
      fail("the link never reached word 10 of a row, so rst_n cut no row");
      return;
    end
    begin_command();
    reset_clk_now(RESET_CYCLES);
    link_hold = 1'b0;
    abort_commands = 1'b0;
    rows_before = observed_rows.size();
    for (int i = 0; i < observed_events.size() && i < expected_events.size(); i++)
      if (observed_events[i].flag != expected_events[i].flag || observed_events[i].time_stamp != expected_events[i].time_stamp
          || observed_events[i].amplitude != expected_events[i].amplitude)
        fail($sformatf("event %0d before the mid-row reset differs from the model's", i));
    for (int i = 0; i < observed_rows.size() && i < expected_rows.size(); i++)
      if (observed_rows[i].row != expected_rows[i].row || observed_rows[i].cells != expected_rows[i].cells)
        fail($sformatf("row %h before the mid-row reset differs from the model's row %h", observed_rows[i].row, expected_rows[i].row));
    if (observed_rows.size() > expected_rows.size())
      fail("more rows before the mid-row reset than the case gives");
    if (cut_rows == 0)
      fail("the receiver saw no row cut by the reset");
    note($sformatf("rst_n in mid-row, %0d rows complete before it", rows_before));
    wait_clk_ready();
    compare = configuration_is_probe();
    stream_probe(commands[first_beam].a, 1'b1);
    if (!probe_event_seen("bf_first at the first edge after rst_n", compare))
      fail("bf_first at the first edge after rst_n is released was not taken");
    expect_register(BEAM_COUNT, 32'hFFFF_FFFF, 1, "after the probe that follows rst_n");

    rows_before = observed_rows.size();
    begin_command();
    flush_grid();
    if (observed_rows.size() != rows_before + 1) begin
      fail($sformatf("FLUSH after the probe streamed %0d rows, expected 1", observed_rows.size() - rows_before));
    end else begin
      row = observed_rows[rows_before];
      if (row.row != 0)
        fail($sformatf("the probe's row streamed as %h, expected 0 after rst_n", row.row));
      for (int beam = 0; beam < row_beams; beam++)
        if (beam != commands[first_beam].a && row.cells[beam] != 16'hFFFF)
          fail($sformatf("after rst_n, cell %0d of the probe's row is %h, expected ffff", beam, row.cells[beam]));
      if (compare && model_cell(0, commands[first_beam].a, model_value) && row.cells[commands[first_beam].a] != model_value)
        fail($sformatf("the probe's cell after rst_n is %h, the model's %h", row.cells[commands[first_beam].a], model_value));
    end

    begin_command();
    reset_clk_now(RESET_CYCLES + 8);
    restore_reset_configuration();
    wait_clk_ready();
    run_case(source);
  endtask

  // RANDOM START STATE
  bit random_beam_done = 1'b0;

  task automatic random_beam(int gap, int least = 0);
    int search_end = int'(probe_config[IF_START[6:2]]) + int'(probe_config[IF_LENGTH[6:2]]);
    int count = search_end + 8 + random_below(700);
    if (count < least)
      count = least;
    if (count > sample_total)
      count = sample_total;
    sample_pointer = random_below(sample_total - count + 1);
    stream_beam(6'(random_word()), count, gap);
  endtask

  task automatic random_write();
    logic [11:0] address = CONFIG_ADDRESSES[2 + random_below(11)];
    logic [31:0] value = random_word();
    if (address == IF_START || address == IF_LENGTH)
      return;
    if (random_below(4) == 0) begin
      address = ENC_CTRL;
      value = {16'(1 + random_below(6)), 7'd0, 1'(random_word()), 4'(random_word())};
    end
    write_register(address, value);
  endtask

  task automatic random_traffic(longint cycles);
    longint stop = edge_count + cycles;
    write_configuration();
    while (edge_count < stop) begin
      case (random_below(12))
        0, 1, 2, 3, 4: random_beam(random_below(3) == 0 ? random_below(300) : 0);
        5:  begin begin_command(); random_write(); end
        6:  begin begin_command(); encoder_move(random_below(2) == 0 ? 1 + random_below(3) : -1 - random_below(2)); end
        7:  begin begin_command(); encoder_pulse_index(); end
        8:  case_ready = random_below(3) != 0;
        9:  begin begin_command(); write_register(random_below(2) == 0 ? COUNT_CLEAR : STATUS, random_word()); end
        // A FLUSH waits for every beam in flight, so a complete beam first
        // ends any beam whose windows run past its samples.
        10: if (case_ready) begin
              begin_command();
              write_configuration();
              stream_probe(6'(random_word()), 1'b0);
              flush_grid();
            end
        default: begin begin_command(); write_configuration(); end
      endcase
    end
  endtask

  task automatic test_random_reset(string source);
    bit          ok;
    int          cycles;
    command_t    action;
    int          clk_delay;
    int          pclk_delay;

    load_source(source, ok);
    if (!ok)
      return;
    clear_observations();
    cycles = 4000 + random_below(12000);
    note($sformatf("random traffic for %0d cycles", cycles));
    random_traffic(cycles);

    // rst_n alone, cutting a beam and whatever the link carries
    case_ready = 1'b1;
    begin_command();
    write_configuration();
    action = '0;
    action.kind = RESET_CLK_AT;
    action.a = 300;
    action.b = RESET_CYCLES;
    at_actions.push_back(action);
    sample_pointer = random_below(sample_total - 303);
    stream_beam(6'(random_word()), 303, 0);
    wait_clk_ready();
    stream_probe(commands[first_beam].a, 1'b1);
    if (!probe_event_seen("bf_first at the first edge after rst_n", 1'b1))
      fail("bf_first at the first edge after rst_n is released was not taken");
    expect_register(BEAM_COUNT, 32'hFFFF_FFFF, 1, "rst_n alone");
    expect_clk_domain_reset("rst_n alone");
    expect_configuration("configuration after rst_n alone");

    // prst_n alone, during a register write and a beam
    random_traffic(1000 + random_below(3000));
    case_ready = 1'b1;
    begin_command();
    random_beam_done = 1'b0;
    fork
      begin
        random_beam(1, 400);
        random_beam_done = 1'b1;
      end
    join_none
    repeat (100 + random_below(100))
      @(negedge clk);
    fork
      begin
        bit written;
        axi_write(12'h050, random_word(), 4'hF, written);
      end
    join_none
    repeat (random_below(24))
      @(negedge clk);
    reset_pclk_now(RESET_CYCLES);
    wait_pclk_ready();
    read_at_first_edge("prst_n alone");
    wait (random_beam_done);
    expect_configuration("configuration after prst_n alone");

    // both, in a random order and overlap
    random_traffic(1000 + random_below(3000));
    case_ready = 1'b1;
    begin_command();
    random_beam_done = 1'b0;
    fork
      begin
        random_beam(1, 400);
        random_beam_done = 1'b1;
      end
    join_none
    repeat (100 + random_below(100))
      @(negedge clk);
    clk_delay = random_below(8);
    pclk_delay = random_below(8);
    fork
      begin
        repeat (clk_delay)
          @(negedge clk);
        reset_clk_now(RESET_CYCLES);
      end
    join_none
    repeat (pclk_delay)
      @(negedge clk);
    reset_pclk_now(RESET_CYCLES);
    wait_pclk_ready();
    write_at_first_edge(32'h0, "both resets");
    wait (random_beam_done);
    wait_clk_ready();
    expect_configuration("configuration after both resets");
    expect_clk_domain_reset("both resets");
    run_case(source);
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] drops;
    logic [31:0] count;
    int          errors_before = errors;
    run_case("workload");
    read_register(BEAM_DROPS, drops);
    read_register(BEAM_COUNT, count);
    if (drops != 0)
      fail($sformatf("BEAM_DROPS reads %0d in the sustained workload", drops));
    if (count != beam_total)
      fail($sformatf("BEAM_COUNT reads %0d after %0d beams", count, beam_total));
    if (back_to_back_beams == 0)
      fail("the workload streamed no beams back to back");
    if (matched_rows != expected_rows.size() || matched_events != expected_events.size() || matched_events != beam_total)
      fail($sformatf("%0d of %0d beams gave a matching event and %0d of %0d rows matched",
                     matched_events, beam_total, matched_rows, expected_rows.size()));
    if (errors == errors_before)
      $display("FIGURE beam_cycles %0d", widest_interval);
  endtask

  // TEST SELECTION
  // Both resets are applied between tests, since every case starts from them.
  string test_list[$];
  string source_name = "";

  function automatic void split_tests(string text);
    int start = 0;
    test_list.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start)
          test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic reset_between_tests();
    begin_command();
    case_ready = 1'b1;
    fork
      reset_clk_now(RESET_CYCLES + 4 + random_below(8));
      reset_pclk_now(RESET_CYCLES + 2 + random_below(4));
    join
    wait_clk_ready();
    wait_pclk_ready();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "reset_pclk":   test_pclk_sweep(source_name == "" ? "workload" : source_name);
      "reset_clk":    begin
                        test_clk_sweep();
                        reset_between_tests();
                        test_event_reset(source_name == "" ? "stall" : source_name);
                        reset_between_tests();
                        test_link_reset(source_name == "" ? "stall" : source_name);
                      end
      "reset_random": test_random_reset(source_name == "" ? "flush" : source_name);
      default:        run_case(name);
    endcase
  endtask

  // MAIN
  initial begin
    int delay;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("axi_delay=%d", axi_delay_max));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("row_end_stall=%d", row_end_stall));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    shadow_reset();
    close_stream();

    // power-on reset, longer than the least length
    delay = RESET_CYCLES + 4 + random_below(12);
    fork
      begin
        repeat (delay) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2 * (RESET_CYCLES + 2 + random_below(8))) @(negedge clk);
        prst_n = 1'b1;
      end
    join
    wait_clk_ready();
    wait_pclk_ready();

    void'($value$plusargs("case=%s", source_name));
    split_tests(test_name);
    if (test_list.size() == 0)
      fail("no +test given");
    foreach (test_list[i]) begin
      if (i > 0)
        reset_between_tests();
      run_test(test_list[i]);
    end
    finish_run();
  end

endmodule
