// One correlation lane: tap twiddle, complex product and saturating accumulator.
module corr_lane
  import cli_rsrp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,                  // tone from the pair register
  input  logic in_first,
  input  logic in_last,
  input  logic signed [16:0] y_i,
  input  logic signed [16:0] y_q,
  input  logic [9:0] tap_delay,           // held for the pass
  output logic sum_ready,                 // accumulator holds the finished pass
  output logic pass_saturated,            // valid with sum_ready
  output logic signed [27:0] dump_i,
  output logic signed [27:0] dump_q
);

  localparam logic signed [27:0] SUM_MAX = {1'b0, {27{1'b1}}};
  localparam logic signed [27:0] SUM_MIN = {1'b1, {27{1'b0}}};

  logic lane_clk;
  logic lane_active;
  logic tone_valid;
  logic tone_first;
  logic tone_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic term_valid;
  logic term_first;
  logic term_last;

  // CLOCK GATE
  assign lane_active = in_valid | tone_valid | product_valid | term_valid | sum_ready | !rst_n;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (lane_active),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // CONTROL PIPELINE
  always_ff @(posedge lane_clk)
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_first <= 1'b0;
      tone_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      tone_valid <= in_valid;
      tone_first <= in_valid & in_first;
      tone_last <= in_valid & in_last;
      product_valid <= tone_valid;
      product_first <= tone_first;
      product_last <= tone_last;
      term_valid <= product_valid;
      term_first <= product_first;
      term_last <= product_last;
      sum_ready <= term_last;
    end

  // TWIDDLE ANGLE
  logic [9:0] angle;                      // angle of the next tone
  logic [9:0] angle_now;

  assign angle_now = in_first ? 10'd0 : angle;

  always_ff @(posedge lane_clk)
    if (in_valid)
      angle <= angle_now + tap_delay;

  // LANE REGISTER AND TWIDDLE LOOKUP
  logic signed [16:0] tone_i;
  logic signed [16:0] tone_q;
  logic signed [9:0] twiddle_cos;
  logic signed [9:0] twiddle_sin;

  always_ff @(posedge lane_clk) begin
    tone_i <= y_i;
    tone_q <= y_q;
    twiddle_cos <= cosine(angle_now);
    twiddle_sin <= sine(angle_now);
  end

  // PARTIAL PRODUCTS
  logic signed [26:0] product_i_cos;
  logic signed [26:0] product_q_sin;
  logic signed [26:0] product_i_sin;
  logic signed [26:0] product_q_cos;

  always_ff @(posedge lane_clk) begin
    product_i_cos <= tone_i * twiddle_cos;
    product_q_sin <= tone_q * twiddle_sin;
    product_i_sin <= tone_i * twiddle_sin;
    product_q_cos <= tone_q * twiddle_cos;
  end

  // ROUNDED PRODUCT
  logic signed [17:0] term_i;
  logic signed [17:0] term_q;

  always_ff @(posedge lane_clk) begin
    term_i <= 18'((product_i_cos - product_q_sin + 27'sd256) >>> 9);
    term_q <= 18'((product_i_sin + product_q_cos + 27'sd256) >>> 9);
  end

  // ACCUMULATOR
  // The loop holds only the clear mux, one 28-bit add and the clamp. Overflow is taken from the
  // operand and sum signs.
  logic signed [27:0] accumulator_i;
  logic signed [27:0] accumulator_q;
  logic signed [27:0] base_i;
  logic signed [27:0] base_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic overflow_i;
  logic overflow_q;

  assign base_i = term_first ? 28'sd0 : accumulator_i;
  assign base_q = term_first ? 28'sd0 : accumulator_q;
  assign sum_i = base_i + 28'(term_i);
  assign sum_q = base_q + 28'(term_q);
  assign overflow_i = (base_i[27] == term_i[17]) && (sum_i[27] != base_i[27]);
  assign overflow_q = (base_q[27] == term_q[17]) && (sum_q[27] != base_q[27]);

  always_ff @(posedge lane_clk)
    if (term_valid) begin
      accumulator_i <= overflow_i ? (base_i[27] ? SUM_MIN : SUM_MAX) : sum_i;
      accumulator_q <= overflow_q ? (base_q[27] ? SUM_MIN : SUM_MAX) : sum_q;
      pass_saturated <= (pass_saturated & !term_first) | overflow_i | overflow_q;
    end

  // DUMP REGISTER
  always_ff @(posedge lane_clk)
    if (sum_ready) begin
      dump_i <= accumulator_i;
      dump_q <= accumulator_q;
    end

  // ACCUMULATOR LOOP CHECK
  function automatic logic signed [27:0] clamp_sum(input logic signed [27:0] base,
                                                   input logic signed [17:0] term);
    logic signed [28:0] wide;
    wide = 29'(base) + 29'(term);
    if (wide > 29'sd134217727)
      return SUM_MAX;
    if (wide < -29'sd134217728)
      return SUM_MIN;
    return wide[27:0];
  endfunction

  accumulate_in_one_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    term_valid |=> accumulator_i == $past(clamp_sum(term_first ? 28'sd0 : accumulator_i, term_i))
                && accumulator_q == $past(clamp_sum(term_first ? 28'sd0 : accumulator_q, term_q)));

endmodule
