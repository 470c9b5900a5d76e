// Pipeline latencies and the sine lookup shared by the compute datapath.
package cli_rsrp_pkg;

  import cli_rsrp_tables_pkg::*;

  // PIPELINE LATENCIES
  localparam int SEQ_LATENCY = 4;        // seq_gen in_valid to out_cos and out_sin
  localparam int DESPREAD_LATENCY = 2;   // despread in_valid to out_valid
  localparam int LANE_LATENCY = 7;       // lane_array last tone in to dump_valid
  localparam int REGEN_AHEAD = 7;        // regen_subtract gen_valid to x_valid of the same tone
  localparam int SUBTRACT_LATENCY = 1;   // regen_subtract x_valid to out_valid

  // SINE AND COSINE
  function automatic logic signed [9:0] sine(input logic [9:0] angle);
    logic signed [9:0] magnitude;
    if (angle[8])
      magnitude = {1'b0, SINE_QUARTER[9'd256 - {1'b0, angle[7:0]}]};
    else
      magnitude = {1'b0, SINE_QUARTER[{1'b0, angle[7:0]}]};
    if (angle[9])
      return -magnitude;
    return magnitude;
  endfunction

  function automatic logic signed [9:0] cosine(input logic [9:0] angle);
    return sine(angle + 10'd256);
  endfunction

endpackage
