// Gained samples of the front end against the +/-2047 range that the lanes rely on.
module area150_clamp_props (
  input logic             clk,
  input logic             rst_n,
  input logic             window_valid,
  input logic [11:0]      window_sample,
  input logic [2:0]       capture_write,
  input logic [2:0][15:0] capture_data
);

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // CLAIMS
  // The gained stream into the backwall gates, and the echo memory data toward the correlator
  always_comb if (window_valid) window_range: assert ($signed(window_sample) inside {[-12'sd2047:12'sd2047]});

  always_comb begin
    capture_range: assert ($signed(capture_data[0]) inside {[-16'sd2047:16'sd2047]}
                           && $signed(capture_data[1]) inside {[-16'sd2047:16'sd2047]}
                           && $signed(capture_data[2]) inside {[-16'sd2047:16'sd2047]});
  end

  // REACHED FROM RESET
  // A sample clamped at the lower bound is written to the echo memory.
  always_comb cover (started && capture_write[0] && $signed(capture_data[0]) == -16'sd2047);

endmodule

bind front_end area150_clamp_props u_clamp (.*);
