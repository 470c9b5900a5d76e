// Sequence generator: Zadoff-Chu phase by recurrence, cyclic shift and sine lookup.
module seq_gen
  import cli_rsrp_pkg::*;
  import cli_rsrp_tables_pkg::*;
(
  input  logic clk,
  input  logic in_valid,
  input  logic in_first,
  input  logic [9:0] nzc,
  input  logic [9:0] q,
  input  logic [19:0] recip,
  input  logic [3:0] ncs,
  output logic signed [9:0] out_cos,
  output logic signed [9:0] out_sin
);

  // RESOURCE CONSTANTS
  logic [9:0] prime;
  logic [9:0] root;
  logic [19:0] reciprocal;
  logic [3:0] shift_step;

  always_ff @(posedge clk)
    if (in_valid && in_first) begin
      prime <= nzc;
      root <= q;
      reciprocal <= recip;
      shift_step <= ncs;
    end

  // PHASE RECURRENCE
  // The registers hold the values for the next tone, and the first tone of a sequence takes the
  // start values straight from the inputs.
  logic [9:0] phase;
  logic [9:0] phase_step;
  logic [9:0] count;
  logic [3:0] shift;
  logic [9:0] prime_now;
  logic [9:0] root_now;
  logic [9:0] phase_now;
  logic [9:0] phase_step_now;
  logic [9:0] count_now;
  logic [3:0] shift_now;
  logic [3:0] shift_step_now;

  always_comb
    if (in_first) begin
      prime_now = nzc;
      root_now = q;
      phase_now = 10'd0;
      phase_step_now = q;
      count_now = 10'd0;
      shift_now = 4'd0;
      shift_step_now = ncs;
    end else begin
      prime_now = prime;
      root_now = root;
      phase_now = phase;
      phase_step_now = phase_step;
      count_now = count;
      shift_now = shift;
      shift_step_now = shift_step;
    end

  logic [10:0] phase_sum;
  logic [10:0] phase_wrapped;
  logic [10:0] step_sum;
  logic [10:0] step_wrapped;
  logic [4:0] shift_sum;
  logic [4:0] shift_wrapped;
  logic [9:0] count_next;
  logic restart;

  assign phase_sum = {1'b0, phase_now} + {1'b0, phase_step_now};
  assign phase_wrapped = phase_sum - {1'b0, prime_now};
  assign step_sum = {1'b0, phase_step_now} + {1'b0, root_now};
  assign step_wrapped = step_sum - {1'b0, prime_now};
  assign shift_sum = {1'b0, shift_now} + {1'b0, shift_step_now};
  assign shift_wrapped = shift_sum - 5'd12;
  assign count_next = count_now + 10'd1;
  assign restart = count_next == prime_now;

  always_ff @(posedge clk)
    if (in_valid) begin
      if (restart) begin
        phase <= 10'd0;
        phase_step <= root_now;
        count <= 10'd0;
      end else begin
        phase <= phase_wrapped[10] ? phase_sum[9:0] : phase_wrapped[9:0];
        phase_step <= step_wrapped[10] ? step_sum[9:0] : step_wrapped[9:0];
        count <= count_next;
      end
      shift <= shift_wrapped[4] ? shift_sum[3:0] : shift_wrapped[3:0];
    end

  // PHASE TO ANGLE
  function automatic logic [9:0] shift_angle_of(input logic [3:0] index);
    shift_angle_of = 10'd0;
    for (int c = 0; c < 12; c++)
      if (index == 4'(c))
        shift_angle_of = SHIFT_ANGLE[c];
  endfunction

  logic [9:0] tone_phase;
  logic [3:0] tone_shift;
  logic [9:0] product_low;
  logic [13:0] product_high;
  logic [9:0] shift_angle;
  logic [9:0] angle;

  always_ff @(posedge clk) begin
    tone_phase <= phase_now;
    tone_shift <= shift_now;
  end

  // The angle takes bits 23:14 of the product alone. The low half keeps its bits from 10 up, since
  // the bits below cannot carry into the rounded sum, and the high half is cut to match.
  always_ff @(posedge clk) begin
    product_low <= 10'(({10'd0, tone_phase} * {10'd0, reciprocal[9:0]}) >> 10);
    product_high <= 14'(tone_phase * reciprocal[19:10]);
    shift_angle <= shift_angle_of(tone_shift);
  end

  always_ff @(posedge clk)
    angle <= shift_angle - 10'((14'(product_low) + product_high + 14'd8) >> 4);

  // SINE LOOKUP
  always_ff @(posedge clk) begin
    out_cos <= cosine(angle);
    out_sin <= sine(angle);
  end

endmodule
