// Latch and AND model of the kit's clock gate cell, for the formal tools.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enable_latch;

  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;

endmodule
