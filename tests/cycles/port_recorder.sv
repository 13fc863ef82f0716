module port_recorder (
  input logic        clk,
  input logic        pclk,
  input logic        rst_n,
  input logic        prst_n,
  input logic [15:0] bf_sample,
  input logic        bf_valid,
  input logic        bf_first,
  input logic [5:0]  bf_beam,
  input logic        ev_valid,
  input logic        ev_flag,
  input logic [15:0] ev_time,
  input logic [15:0] ev_amplitude,
  input logic [31:0] gs_data,
  input logic [15:0] gs_row,
  input logic        gs_valid,
  input logic        gs_last,
  input logic        gs_ready,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic        enc_a,
  input logic        enc_b,
  input logic        enc_index,
  input logic        test_mode,
  input logic        scan_en,
  input logic [31:0] scan_in,
  input logic [31:0] scan_out
);

  string  path;
  int     record;
  longint cycles = 0;                  // clk rising edges so far

  // HEADER
  // The names and widths follow the order of the bits in every row.
  initial begin
    if (!$value$plusargs("port_record=%s", path))
      $fatal(1, "port_recorder: no +port_record given");
    record = $fopen(path, "w");
    if (record == 0)
      $fatal(1, "port_recorder: cannot write %s", path);
    $fwrite(record, "ports clk:1 pclk:1 rst_n:1 prst_n:1");
    $fwrite(record, " bf_sample:16 bf_valid:1 bf_first:1 bf_beam:6");
    $fwrite(record, " ev_valid:1 ev_flag:1 ev_time:16 ev_amplitude:16");
    $fwrite(record, " gs_data:32 gs_row:16 gs_valid:1 gs_last:1 gs_ready:1");
    $fwrite(record, " s_axi_awaddr:12 s_axi_awvalid:1 s_axi_awready:1 s_axi_wdata:32 s_axi_wstrb:4 s_axi_wvalid:1");
    $fwrite(record, " s_axi_wready:1 s_axi_bresp:2 s_axi_bvalid:1 s_axi_bready:1 s_axi_araddr:12 s_axi_arvalid:1");
    $fwrite(record, " s_axi_arready:1 s_axi_rdata:32 s_axi_rresp:2 s_axi_rvalid:1 s_axi_rready:1");
    $fwrite(record, " enc_a:1 enc_b:1 enc_index:1 test_mode:1 scan_en:1 scan_in:32 scan_out:32\n");
  end

  // ROWS
  // A row is written at both clk edges, in the postponed region, so that it holds the registers as
  // the edge left them and every input that the testbench changed at that edge. The pclk edges
  // fall on clk's rising edges.
  always @(clk) begin
    if (clk)
      cycles++;
    $fstrobe(record, "%0d %b", cycles,
             {clk, pclk, rst_n, prst_n,
              bf_sample, bf_valid, bf_first, bf_beam,
              ev_valid, ev_flag, ev_time, ev_amplitude,
              gs_data, gs_row, gs_valid, gs_last, gs_ready,
              s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid,
              s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid,
              s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready,
              enc_a, enc_b, enc_index, test_mode, scan_en, scan_in, scan_out});
  end

  // The closing line tells a complete record from one cut short by a crash.
  final begin
    $fdisplay(record, "end %0d", cycles);
    $fclose(record);
  end

endmodule

bind virden_ctm port_recorder u_port_recorder (.*);
