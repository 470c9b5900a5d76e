// Correlation lanes with the registered broadcast of the despread tone.
module lane_array #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic signed [16:0] y_i,
  input  logic signed [16:0] y_q,
  input  logic [LANES-1:0][9:0] tap_delay,
  output logic dump_valid,
  output logic [LANES-1:0][27:0] dump_i,
  output logic [LANES-1:0][27:0] dump_q,
  output logic dump_saturated
);

  localparam int PAIRS = LANES / 2;
  localparam int BRANCHES = (PAIRS + 1) / 2;

  // TAP DELAYS
  logic [9:0] delay [LANES];

  always_ff @(posedge clk)
    if (in_valid && in_first)
      for (int l = 0; l < LANES; l++)
        delay[l] <= tap_delay[l];

  // TRUNK BRANCH REGISTERS
  // Each branch and each lane pair has its own copy of the tone, placed near the lanes it feeds.
  // Synthesis must keep these equal registers apart.
  logic branch_valid [BRANCHES];
  logic branch_first [BRANCHES];
  logic branch_last [BRANCHES];
  logic signed [16:0] branch_i [BRANCHES];
  logic signed [16:0] branch_q [BRANCHES];

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    always_ff @(posedge clk)
      if (!rst_n) begin
        branch_valid[b] <= 1'b0;
        branch_first[b] <= 1'b0;
        branch_last[b] <= 1'b0;
      end else begin
        branch_valid[b] <= in_valid;
        branch_first[b] <= in_valid & in_first;
        branch_last[b] <= in_valid & in_last;
      end

    always_ff @(posedge clk) begin
      branch_i[b] <= y_i;
      branch_q[b] <= y_q;
    end
  end

  // LANE PAIR REGISTERS
  logic pair_valid [PAIRS];
  logic pair_first [PAIRS];
  logic pair_last [PAIRS];
  logic signed [16:0] pair_i [PAIRS];
  logic signed [16:0] pair_q [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk)
      if (!rst_n) begin
        pair_valid[p] <= 1'b0;
        pair_first[p] <= 1'b0;
        pair_last[p] <= 1'b0;
      end else begin
        pair_valid[p] <= branch_valid[p / 2];
        pair_first[p] <= branch_first[p / 2];
        pair_last[p] <= branch_last[p / 2];
      end

    always_ff @(posedge clk) begin
      pair_i[p] <= branch_i[p / 2];
      pair_q[p] <= branch_q[p / 2];
    end
  end

  // LANES
  logic [LANES-1:0] sum_ready;
  logic [LANES-1:0] pass_saturated;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (pair_valid[l / 2]),
      .in_first      (pair_first[l / 2]),
      .in_last       (pair_last[l / 2]),
      .y_i           (pair_i[l / 2]),
      .y_q           (pair_q[l / 2]),
      .tap_delay     (delay[l]),
      .sum_ready     (sum_ready[l]),
      .pass_saturated(pass_saturated[l]),
      .dump_i        (dump_i[l]),
      .dump_q        (dump_q[l])
    );
  end

  // DUMP STATUS
  always_ff @(posedge clk)
    if (!rst_n)
      dump_valid <= 1'b0;
    else
      dump_valid <= &sum_ready;

  always_ff @(posedge clk)
    if (&sum_ready)
      dump_saturated <= |pass_saturated;

endmodule
