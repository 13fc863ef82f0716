// Template samples and accumulate flags of the two lanes of every pair, as the broadcast drives them.
module area150_taps_props
  import virden_ctm_pkg::*;
#(
  parameter int LANES = 64
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic                    enable,
  input logic [GAINED_WIDTH-1:0] template_in,
  input logic                    accumulate_in,
  input logic                    first_in,
  input logic [GAINED_WIDTH-1:0] search_in
);

  // CORRELATOR DATAPATH
  // The broadcast feeds the array as in the correlator, but on the free clock, because the
  // declockgate pass takes no clock gate behind another. Both taps of a pair come from one level of
  // the tree, which a gated clock would hold alike.
  logic [LANES-1:0][GAINED_WIDTH-1:0] lane_template;
  logic [LANES-1:0]                   lane_accumulate;
  logic [LANES-1:0]                   lane_first;
  logic [LANES-1:0][ACC_WIDTH-1:0]    accumulators;

  template_broadcast #(
    .LANES (LANES)
  ) u_template_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .template_in    (template_in),
    .accumulate_in  (accumulate_in),
    .first_in       (first_in),
    .template_out   (lane_template),
    .accumulate_out (lane_accumulate),
    .first_out      (lane_first)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .template_in   (lane_template),
    .accumulate_in (lane_accumulate),
    .first_in      (lane_first),
    .search_in     (search_in),
    .accumulators  (accumulators)
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // CLAIMS
  // At the ports of each pair, upper lane against lower
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    always_comb begin
      template_taps: assert (u_lane_array.g_pair[pair].u_pair.template_in[1]
                             == u_lane_array.g_pair[pair].u_pair.template_in[0]);
      accumulate_taps: assert (u_lane_array.g_pair[pair].u_pair.accumulate_in[1]
                               == u_lane_array.g_pair[pair].u_pair.accumulate_in[0]);
    end
  end

  // REACHED FROM RESET
  // A first template sample reaches the first and last pairs.
  always_comb cover (started && u_lane_array.g_pair[0].u_pair.accumulate_in[0]
                     && u_lane_array.g_pair[0].u_pair.first_in[0]
                     && u_lane_array.g_pair[LANES/2-1].u_pair.first_in[0]
                     && u_lane_array.g_pair[LANES/2-1].u_pair.template_in[0] != '0);

endmodule
