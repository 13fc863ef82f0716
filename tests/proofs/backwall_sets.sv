// Backwall gates and buffer sets as the front end joins them, with every signal but complete at a port.
module backwall_sets
  import virden_ctm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SAMPLE STREAM
  input  logic             sample_valid,
  input  logic             sample_first,
  input  logic             beam_start,
  input  logic [15:0]      sample_index,
  input  logic [11:0]      sample,
  input  logic             trigger,
  input  logic             search_failed,
  input  logic [2:0][16:0] gate_position,
  input  beam_context_t    claim_context,

  // CORRELATOR SIDE
  input  logic             job_ready,
  input  logic             set_release,
  input  logic             set_release_id,
  output logic             job_valid,
  output logic             job_set,
  output beam_context_t    job_context,
  output logic [2:0][15:0] job_gate,

  // ECHO MEMORY WRITES
  output logic             capture_set,
  output logic [2:0]       capture_write,
  output logic [2:0][7:0]  capture_address,
  output logic [2:0][15:0] capture_data,

  // BEAM STATUS
  output logic             beam_ended,
  output logic             beam_dropped,

  // BETWEEN THE TWO
  output logic [1:0]       set_free,
  output logic             claim,
  output logic             claim_set,
  output logic             abandon
);

  logic             complete;
  logic [2:0][15:0] claim_gate;

  assign claim_gate[0] = gate_position[0][15:0];
  assign claim_gate[1] = gate_position[1][15:0];
  assign claim_gate[2] = gate_position[2][15:0];

  backwall_gates u_backwall_gates (.*);

  buffer_sets u_buffer_sets (.*);

endmodule
