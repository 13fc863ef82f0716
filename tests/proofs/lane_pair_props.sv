// Release 1.6's lane pair against release 1.4's lanes 2p + 1 and 2p, fed from the same inputs.
module lane_pair_props
  import virden_ctm_pkg::*;
(
  input logic                           clk,
  input logic                           rst_n,
  input logic                           scan_en,
  input logic [1:0][GAINED_WIDTH-1:0]   template_in,
  input logic [1:0]                     accumulate_in,
  input logic [1:0]                     first_in,
  input logic signed [GAINED_WIDTH-1:0] search_in
);

  localparam logic [GAINED_WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(GAINED_WIDTH - 1){1'b0}}};

  // RELEASE 1.6
  logic signed [GAINED_WIDTH-1:0] pair_search_out;
  logic [1:0][ACC_WIDTH-1:0]      pair_accumulators;

  lane_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .template_in   (template_in),
    .accumulate_in (accumulate_in),
    .first_in      (first_in),
    .search_in     (search_in),
    .search_out    (pair_search_out),
    .accumulators  (pair_accumulators)
  );

  // RELEASE 1.4
  logic signed [GAINED_WIDTH-1:0] search_middle;
  logic signed [GAINED_WIDTH-1:0] lanes_search_out;
  logic [1:0][ACC_WIDTH-1:0]      lanes_accumulators;

  lane_release14 u_upper (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .template_in   (template_in[1]),
    .accumulate_in (accumulate_in[1]),
    .first_in      (first_in[1]),
    .search_in     (search_in),
    .search_out    (search_middle),
    .accumulator   (lanes_accumulators[1])
  );

  lane_release14 u_lower (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .template_in   (template_in[0]),
    .accumulate_in (accumulate_in[0]),
    .first_in      (first_in[0]),
    .search_in     (search_middle),
    .search_out    (lanes_search_out),
    .accumulator   (lanes_accumulators[0])
  );

  // LOADED VALUES
  // Bit 1 is the upper lane and bit 0 the lower. The registers without a reset start free and
  // unrelated in the two designs, so each flag marks a register once it holds a value that came
  // from the inputs.
  logic       template_loaded = 1'b0;
  logic [1:0] search_loaded = 2'b00;
  logic [1:0] product_loaded = 2'b00;
  logic [1:0] accumulator_loaded = 2'b00;
  logic [1:0] second_term = 2'b00;
  logic [1:0] multiply_valid;
  logic [1:0] sum_valid;
  logic [1:0] sum_first;

  assign multiply_valid = {u_upper.multiply_valid, u_lower.multiply_valid};
  assign sum_valid = {u_upper.sum_valid, u_lower.sum_valid};
  assign sum_first = {u_upper.sum_first, u_lower.sum_first};

  always_ff @(posedge clk) begin
    if (accumulate_in[0]) template_loaded <= 1'b1;
    search_loaded <= {1'b1, search_loaded[1]};
    product_loaded <= product_loaded | multiply_valid;
    accumulator_loaded <= accumulator_loaded | (sum_valid & sum_first);
    second_term <= second_term | (sum_valid & ~sum_first & accumulator_loaded);
  end

  // ASSUMPTIONS
  // Reset is asserted in the first cycle and scan is off. The pair's two template samples and
  // accumulate flags come from one tap of the template broadcast. The first flags need no
  // assumption, because each lane of both designs takes its own. The front end clamps every
  // gained sample to +/-2047, and release 1.6's 22-bit product is exact only there.
  always_comb begin
    if (!search_loaded[1]) assume (!rst_n);
    assume (!scan_en);
    assume (template_in[1] == template_in[0]);
    assume (accumulate_in[1] == accumulate_in[0]);
    assume (template_in[0] != MOST_NEGATIVE);
    assume (search_in != MOST_NEGATIVE);
  end

  // PRODUCT IDENTITY
  // Release 1.6's whole products are cut free in lane_pair.sby and bound here by the claim of
  // lane_pair_product_props.sv, which is proven on its own, for each lane whose samples equal
  // release 1.4's. Release 1.4's products are written as its RTL writes them, so they are the
  // terms of its own multipliers.
  logic signed [17:0] product_upper [2];
  logic signed [17:0] product_lower [2];
  logic [1:0][23:0]   whole_product;
  logic [1:0]         samples_match;

  assign product_upper[1] = u_upper.template_sample * u_upper.search_upper;
  assign product_lower[1] = u_upper.template_sample * u_upper.search_lower;
  assign product_upper[0] = u_lower.template_sample * u_lower.search_upper;
  assign product_lower[0] = u_lower.template_sample * u_lower.search_lower;
  assign whole_product = {u_pair.u_upper.whole_product, u_pair.u_lower.whole_product};

  assign samples_match[1] = u_pair.template_sample == u_upper.template_sample
                            && u_pair.u_upper.search_sample == u_upper.search_sample
                            && u_upper.template_sample != MOST_NEGATIVE
                            && u_upper.search_sample != MOST_NEGATIVE;
  assign samples_match[0] = u_pair.template_sample == u_lower.template_sample
                            && u_pair.u_lower.search_sample == u_lower.search_sample
                            && u_lower.template_sample != MOST_NEGATIVE
                            && u_lower.search_sample != MOST_NEGATIVE;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (samples_match[lane]) begin
        assume (whole_product[lane][0] == product_lower[lane][0]);
        assume (ACC_WIDTH'(signed'(whole_product[lane][22:1]))
                == (ACC_WIDTH'(product_upper[lane]) <<< 5) + ACC_WIDTH'(product_lower[lane] >>> 1));
        assume (whole_product[lane][23] == whole_product[lane][22]);
      end
    end
  end

  // CLAIMS
  always_comb begin
    if (search_loaded[0]) search_out: assert (pair_search_out == lanes_search_out);
    if (accumulator_loaded[1]) upper_accumulator: assert (pair_accumulators[1] == lanes_accumulators[1]);
    if (accumulator_loaded[0]) lower_accumulator: assert (pair_accumulators[0] == lanes_accumulators[0]);
  end

  // REACHED FROM RESET
  always_comb cover (rst_n && second_term == 2'b11 && pair_accumulators[1] != '0 && pair_accumulators[0] != '0);

  // LEMMAS
  // Release 1.4's two partial products are compared through its own first-term sum, which is
  // (t * s_upper) * 32 + floor(t * s_lower / 2). The search_out claim serves as the lower lane's
  // search lemma.
  always_comb begin
    upper_flags: assert ({u_pair.u_upper.multiply_valid, u_pair.u_upper.multiply_first, u_pair.u_upper.sum_valid,
                          u_pair.u_upper.sum_first}
                         == {u_upper.multiply_valid, u_upper.multiply_first, u_upper.sum_valid, u_upper.sum_first});
    lower_flags: assert ({u_pair.u_lower.multiply_valid, u_pair.u_lower.multiply_first, u_pair.u_lower.sum_valid,
                          u_pair.u_lower.sum_first}
                         == {u_lower.multiply_valid, u_lower.multiply_first, u_lower.sum_valid, u_lower.sum_first});

    if (template_loaded) begin
      upper_template: assert (u_pair.template_sample == u_upper.template_sample);
      lower_template: assert (u_pair.template_sample == u_lower.template_sample);
      template_range: assert (u_pair.template_sample != MOST_NEGATIVE);
    end

    if (search_loaded[1]) begin
      upper_search: assert (u_pair.u_upper.search_sample == u_upper.search_sample);
      upper_search_range: assert (u_pair.u_upper.search_sample != MOST_NEGATIVE);
    end
    if (search_loaded[0]) lower_search_range: assert (u_pair.u_lower.search_sample != MOST_NEGATIVE);

    if (multiply_valid[1]) upper_multiply: assert (template_loaded && search_loaded[1]);
    if (multiply_valid[0]) lower_multiply: assert (template_loaded && search_loaded[0]);
    if (sum_valid[1]) upper_sum: assert (product_loaded[1]);
    if (sum_valid[0]) lower_sum: assert (product_loaded[0]);

    if (product_loaded[1]) upper_product: assert (ACC_WIDTH'(u_pair.u_upper.product) == u_upper.terms_sum);
    if (product_loaded[0]) lower_product: assert (ACC_WIDTH'(u_pair.u_lower.product) == u_lower.terms_sum);
  end

endmodule
