// Regeneration of the kept taps times the sequence, subtracted from the residual.
module regen_subtract
  import cli_rsrp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gen_valid,
  input  logic gen_first,
  input  logic signed [9:0] r_cos,
  input  logic signed [9:0] r_sin,
  input  logic [2:0] tap_enable,
  input  logic [2:0][9:0] tap_delay,
  input  logic [2:0][21:0] tap_i,
  input  logic [2:0][21:0] tap_q,
  input  logic x_valid,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  output logic out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic out_saturated
);

  localparam int TAPS = 3;

  logic regen_clk;
  logic regen_active;
  logic twiddle_valid;
  logic product_valid;
  logic pair_valid;
  logic sum_valid;
  logic estimate_valid;
  logic regen_product_valid;

  // CLOCK GATE
  assign regen_active = gen_valid | twiddle_valid | product_valid | pair_valid | sum_valid
                      | estimate_valid | regen_product_valid | x_valid | out_valid | !rst_n;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (regen_active),
    .test_enable(scan_en),
    .gated_clk  (regen_clk)
  );

  // CONTROL PIPELINE
  always_ff @(posedge regen_clk)
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      estimate_valid <= 1'b0;
      regen_product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      twiddle_valid <= gen_valid;
      product_valid <= twiddle_valid;
      pair_valid <= product_valid;
      sum_valid <= pair_valid;
      estimate_valid <= sum_valid;
      regen_product_valid <= estimate_valid;
      out_valid <= x_valid;
    end

  // KEPT TAPS
  // Taps that are not kept are loaded as zero and drop out of the sums below.
  logic signed [21:0] weight_i [TAPS];
  logic signed [21:0] weight_q [TAPS];
  logic [9:0] delay [TAPS];

  always_ff @(posedge regen_clk)
    if (gen_valid && gen_first)
      for (int k = 0; k < TAPS; k++) begin
        weight_i[k] <= tap_enable[k] ? tap_i[k] : 22'd0;
        weight_q[k] <= tap_enable[k] ? tap_q[k] : 22'd0;
        delay[k] <= tap_delay[k];
      end

  // TAP ANGLES AND TWIDDLES
  logic [9:0] angle [TAPS];               // angle of the next tone
  logic [9:0] angle_now [TAPS];
  logic [9:0] delay_now [TAPS];
  logic signed [9:0] twiddle_cos [TAPS];
  logic signed [9:0] twiddle_sin [TAPS];

  always_comb
    for (int k = 0; k < TAPS; k++) begin
      angle_now[k] = gen_first ? 10'd0 : angle[k];
      delay_now[k] = gen_first ? tap_delay[k] : delay[k];
    end

  always_ff @(posedge regen_clk)
    if (gen_valid)
      for (int k = 0; k < TAPS; k++)
        angle[k] <= angle_now[k] + delay_now[k];

  always_ff @(posedge regen_clk)
    for (int k = 0; k < TAPS; k++) begin
      twiddle_cos[k] <= cosine(angle_now[k]);
      twiddle_sin[k] <= sine(angle_now[k]);
    end

  // SEQUENCE DELAY
  logic signed [9:0] sequence_cos [5];
  logic signed [9:0] sequence_sin [5];

  always_ff @(posedge regen_clk) begin
    sequence_cos[0] <= r_cos;
    sequence_sin[0] <= r_sin;
    for (int s = 1; s < 5; s++) begin
      sequence_cos[s] <= sequence_cos[s-1];
      sequence_sin[s] <= sequence_sin[s-1];
    end
  end

  // TAP PRODUCTS
  logic signed [31:0] product_i_cos [TAPS];
  logic signed [31:0] product_q_sin [TAPS];
  logic signed [31:0] product_q_cos [TAPS];
  logic signed [31:0] product_i_sin [TAPS];

  always_ff @(posedge regen_clk)
    for (int k = 0; k < TAPS; k++) begin
      product_i_cos[k] <= weight_i[k] * twiddle_cos[k];
      product_q_sin[k] <= weight_q[k] * twiddle_sin[k];
      product_q_cos[k] <= weight_q[k] * twiddle_cos[k];
      product_i_sin[k] <= weight_i[k] * twiddle_sin[k];
    end

  // TAP PAIRS
  // Each tap's pair is added a stage ahead of the final sum, because six products and the rounding
  // constant do not fit one clock.
  logic signed [32:0] pair_i [TAPS];
  logic signed [32:0] pair_q [TAPS];

  always_ff @(posedge regen_clk)
    for (int k = 0; k < TAPS; k++) begin
      pair_i[k] <= 33'(product_i_cos[k]) + 33'(product_q_sin[k]);
      pair_q[k] <= 33'(product_q_cos[k]) - 33'(product_i_sin[k]);
    end

  // TAP SUM
  logic signed [33:0] sum_i_full;
  logic signed [33:0] sum_q_full;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;

  always_comb begin
    sum_i_full = 34'sd4096;
    sum_q_full = 34'sd4096;
    for (int k = 0; k < TAPS; k++) begin
      sum_i_full = sum_i_full + 34'(pair_i[k]);
      sum_q_full = sum_q_full + 34'(pair_q[k]);
    end
  end

  always_ff @(posedge regen_clk) begin
    scaled_i <= 21'(sum_i_full >>> 13);
    scaled_q <= 21'(sum_q_full >>> 13);
  end

  // CHANNEL ESTIMATE
  logic signed [19:0] estimate_i;
  logic signed [19:0] estimate_q;
  logic estimate_saturated;
  logic scaled_i_high;
  logic scaled_q_high;

  assign scaled_i_high = scaled_i[20] != scaled_i[19];
  assign scaled_q_high = scaled_q[20] != scaled_q[19];

  always_ff @(posedge regen_clk) begin
    estimate_i <= scaled_i_high ? {scaled_i[20], {19{!scaled_i[20]}}} : scaled_i[19:0];
    estimate_q <= scaled_q_high ? {scaled_q[20], {19{!scaled_q[20]}}} : scaled_q[19:0];
    estimate_saturated <= scaled_i_high | scaled_q_high;
  end

  // REGENERATED TONE
  logic signed [29:0] regen_i_cos;
  logic signed [29:0] regen_q_sin;
  logic signed [29:0] regen_i_sin;
  logic signed [29:0] regen_q_cos;
  logic signed [29:0] regen_i;
  logic signed [29:0] regen_q;
  logic [1:0] regen_saturated;

  always_ff @(posedge regen_clk) begin
    regen_i_cos <= estimate_i * sequence_cos[4];
    regen_q_sin <= estimate_q * sequence_sin[4];
    regen_i_sin <= estimate_i * sequence_sin[4];
    regen_q_cos <= estimate_q * sequence_cos[4];
    regen_saturated[0] <= estimate_saturated;
  end

  // The rounding constant is folded in here to leave a two-operand subtract for the residual.
  always_ff @(posedge regen_clk) begin
    regen_i <= regen_i_cos - regen_q_sin - 30'sd256;
    regen_q <= regen_i_sin + regen_q_cos - 30'sd256;
    regen_saturated[1] <= regen_saturated[0];
  end

  // SUBTRACT AND SATURATE
  logic signed [21:0] residual_i;
  logic signed [21:0] residual_q;
  logic residual_i_high;
  logic residual_q_high;

  assign residual_i = 22'(((31'(x_i) <<< 9) - 31'(regen_i)) >>> 9);
  assign residual_q = 22'(((31'(x_q) <<< 9) - 31'(regen_q)) >>> 9);
  assign residual_i_high = residual_i[21:15] != {7{residual_i[21]}};
  assign residual_q_high = residual_q[21:15] != {7{residual_q[21]}};

  always_ff @(posedge regen_clk)
    if (x_valid) begin
      out_i <= residual_i_high ? {residual_i[21], {15{!residual_i[21]}}} : residual_i[15:0];
      out_q <= residual_q_high ? {residual_q[21], {15{!residual_q[21]}}} : residual_q[15:0];
      out_saturated <= residual_i_high | residual_q_high | regen_saturated[1];
    end

endmodule
