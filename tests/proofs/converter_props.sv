// The flat-curvature flag of the converter as SPACING reads it.
module converter_props (
  input logic               clk,
  input logic               rst_n,
  input logic               spacing,
  input logic               flat_q,
  input logic signed [29:0] curvature_q
);

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // REACHED FROM RESET
  always_comb cover (rst_n && spacing);

  // CLAIM
  always_ff @(posedge clk) begin
    if (rst_n && spacing) assert (flat_q == (curvature_q == '0));
  end

endmodule

bind converter converter_props u_props (.spacing(state == SPACING), .*);
