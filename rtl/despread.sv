// Despread: residual tone times the conjugate sequence, rounded to 17 bits.
module despread (
  input  logic clk,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic signed [9:0] r_cos,
  input  logic signed [9:0] r_sin,
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic signed [16:0] y_i,
  output logic signed [16:0] y_q
);

  // PARTIAL PRODUCTS
  logic product_valid;
  logic product_first;
  logic product_last;
  logic signed [25:0] product_i_cos;
  logic signed [25:0] product_q_sin;
  logic signed [25:0] product_q_cos;
  logic signed [25:0] product_i_sin;

  always_ff @(posedge clk) begin
    product_valid <= in_valid;
    product_first <= in_valid & in_first;
    product_last <= in_valid & in_last;
    product_i_cos <= x_i * r_cos;
    product_q_sin <= x_q * r_sin;
    product_q_cos <= x_q * r_cos;
    product_i_sin <= x_i * r_sin;
  end

  // ROUNDED SUM
  always_ff @(posedge clk) begin
    out_valid <= product_valid;
    out_first <= product_first;
    out_last <= product_last;
    y_i <= 17'((product_i_cos + product_q_sin + 26'sd256) >>> 9);
    y_q <= 17'((product_q_cos - product_i_sin + 26'sd256) >>> 9);
  end

endmodule
