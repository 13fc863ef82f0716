// Lag-mask bounds that each pass of the correlator reads, against its current job.
module correlator_props
  import virden_ctm_pkg::*;
#(
  parameter int PASS_WIDTH = 2,
  parameter int CYCLE_WIDTH = 7
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   running,
  input logic                   waiting,
  input logic                   correlation,
  input logic [PASS_WIDTH-1:0]  pass,
  input logic [CYCLE_WIDTH-1:0] cycle,
  input logic                   pass_end,
  input logic                   job_loaded,
  input beam_context_t          current_context,
  input logic [2:0][15:0]       current_gate,
  input logic [1:0][7:0]        mask_floor
);

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);
  always_comb assume (!scan_en);

  // BOUNDS OF THE CURRENT JOB
  // min_spacing + template_offset - (far gate - near gate), held to 0..LAG_COUNT
  logic signed [18:0] bound [2];
  logic [1:0][7:0]    expected;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      bound[pair] = $signed({3'b000, current_context.min_spacing})
                    + $signed({11'b0, current_context.template_offset})
                    + $signed({3'b000, current_gate[pair]})
                    - $signed({3'b000, current_gate[pair+1]});
      if (bound[pair] < 0) begin
        expected[pair] = 8'd0;
      end else if (bound[pair] > $signed(19'(LAG_COUNT))) begin
        expected[pair] = 8'(LAG_COUNT);
      end else begin
        expected[pair] = bound[pair][7:0];
      end
    end
  end

  // REACHED FROM RESET
  always_comb cover (rst_n && pass_end);

  // CLAIM
  always_ff @(posedge clk) begin
    if (rst_n && pass_end) assert (mask_floor == expected);
  end

  // LEMMAS
  // The last leaves out cycle 1 of a job's first pass, where the survivor's bounds still hold the
  // previous job's values.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (!running) assert (cycle == '0 && pass == '0 && !correlation);
      if (waiting) assert (!running);
      if (job_loaded) assert (running && cycle == '0 && pass == '0 && !correlation && !waiting);
      if (running && !job_loaded && !(cycle == CYCLE_WIDTH'(1) && pass == '0 && !correlation))
        assert (mask_floor == expected);
    end
  end

endmodule

bind correlator correlator_props #(.PASS_WIDTH(PASS_WIDTH), .CYCLE_WIDTH(CYCLE_WIDTH)) u_props (.*);
