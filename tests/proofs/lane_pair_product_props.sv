// Release 1.6's whole product in one lane against release 1.4's two partial products of its samples.
module lane_pair_product_props
  import virden_ctm_pkg::*;
(
  input logic                           clk,
  input logic                           rst_n,
  input logic                           scan_en,
  input logic signed [GAINED_WIDTH-1:0] template_in,
  input logic                           accumulate_in,
  input logic                           first_in,
  input logic signed [GAINED_WIDTH-1:0] search_in
);

  localparam logic [GAINED_WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(GAINED_WIDTH - 1){1'b0}}};

  // RELEASE 1.6
  // One step from a free state covers every search sample the lane can hold.
  logic signed [GAINED_WIDTH-1:0] search_out;
  logic signed [ACC_WIDTH-1:0]    accumulator;
  logic signed [GAINED_WIDTH-1:0] search_sample;
  logic [2*GAINED_WIDTH-1:0]      whole_product;

  lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .template_in   (template_in),
    .accumulate_in (accumulate_in),
    .first_in      (first_in),
    .search_in     (search_in),
    .search_out    (search_out),
    .accumulator   (accumulator)
  );

  assign search_sample = u_lane.search_sample;
  assign whole_product = u_lane.whole_product;

  // RELEASE 1.4
  logic signed [5:0]  search_upper;
  logic signed [6:0]  search_lower;
  logic signed [17:0] product_upper;
  logic signed [17:0] product_lower;

  assign search_upper = search_sample[GAINED_WIDTH-1:6];
  assign search_lower = {1'b0, search_sample[5:0]};
  assign product_upper = template_in * search_upper;
  assign product_lower = template_in * search_lower;

  // ASSUMPTIONS
  // The front end clamps every gained sample to +/-2047.
  always_comb begin
    assume (template_in != MOST_NEGATIVE);
    assume (search_sample != MOST_NEGATIVE);
  end

  // CLAIM
  // Bit 0, bits 22 to 1 as release 1.4's first-term sum, and bit 23 as a copy of bit 22
  always_comb begin
    low_bit: assert (whole_product[0] == product_lower[0]);
    halved: assert (ACC_WIDTH'(signed'(whole_product[22:1]))
                    == (ACC_WIDTH'(product_upper) <<< 5) + ACC_WIDTH'(product_lower >>> 1));
    top_bit: assert (whole_product[23] == whole_product[22]);
  end

  // REACHED
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb cover (started && template_in == 12'sd2047 && search_sample == -12'sd2047);

endmodule
