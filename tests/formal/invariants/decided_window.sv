module decided_window (
  input logic clk,
  (* net = "compute_rst_n" *)                input logic rst_n,
  (* net = "u_peak_rsrp.start" *)            input logic start,
  (* net = "u_peak_rsrp.decide" *)           input logic decide,
  (* net = "u_peak_rsrp.power_valid" *)      input logic power_valid,
  (* net = "u_peak_rsrp.result_valid" *)     input logic result_valid,
  (* net = "u_peak_rsrp.rsrp_done" *)        input logic rsrp_done,
  (* net = "u_peak_rsrp.pass_base" *)        input logic [4:0] pass_base,
  (* net = "u_peak_rsrp.scan_active" *)      input logic scan_active,
  (* net = "u_peak_rsrp.phase" *)            input logic [2:0] phase,
  (* net = "u_peak_rsrp.counting" *)         input logic counting,
  (* net = "u_peak_rsrp.op_kind" *)          input logic [2:0] op_kind,
  (* net = "u_peak_rsrp.multiply_valid" *)   input logic multiply_valid,
  (* net = "u_peak_rsrp.multiply_kind" *)    input logic [2:0] multiply_kind,
  (* net = "u_peak_rsrp.product_kind" *)     input logic [2:0] product_kind,
  (* net = "u_peak_rsrp.tap_done" *)         input logic tap_done,
  (* net = "u_peak_rsrp.taps_valid" *)       input logic taps_valid,
  (* net = "u_lane_array.dump_valid" *)      input logic dump_valid,
  (* net = "u_despread.product_valid" *)     input logic spread_product_valid,
  (* net = "u_despread.out_valid" *)         input logic spread_out_valid,
  (* net = "u_despread.product_last" *)      input logic spread_product_last,
  (* net = "u_despread.out_last" *)          input logic spread_out_last,
  (* net = "u_lane_array.branch_valid[0]" *) input logic [1:0] branch_valid,
  (* net = "u_lane_array.branch_last[0]" *)  input logic [1:0] branch_last,
  (* net = "u_lane_array.pair_valid[0]" *)   input logic [3:0] pair_valid,
  (* net = "u_lane_array.pair_last[0]" *)    input logic [3:0] pair_last,
  (* net = "u_lane_array.g_lane[0].u_lane.tone_last u_lane_array.g_lane[1].u_lane.tone_last u_lane_array.g_lane[2].u_lane.tone_last u_lane_array.g_lane[3].u_lane.tone_last u_lane_array.g_lane[4].u_lane.tone_last u_lane_array.g_lane[5].u_lane.tone_last" *)
  input logic [5:0] tone_last,
  (* net = "u_lane_array.g_lane[0].u_lane.product_last u_lane_array.g_lane[1].u_lane.product_last u_lane_array.g_lane[2].u_lane.product_last u_lane_array.g_lane[3].u_lane.product_last u_lane_array.g_lane[4].u_lane.product_last u_lane_array.g_lane[5].u_lane.product_last" *)
  input logic [5:0] product_last,
  (* net = "u_lane_array.g_lane[0].u_lane.term_last u_lane_array.g_lane[1].u_lane.term_last u_lane_array.g_lane[2].u_lane.term_last u_lane_array.g_lane[3].u_lane.term_last u_lane_array.g_lane[4].u_lane.term_last u_lane_array.g_lane[5].u_lane.term_last" *)
  input logic [5:0] term_last,
  (* net = "u_lane_array.sum_ready" *)       input logic [5:0] sum_ready,
  (* net = "u_engine_seq.line_last" *)       input logic [12:0] line_last,
  (* net = "u_engine_seq.hazard" *)          input logic [4:0] hazard,
  (* net = "u_engine_seq.subtract_done" *)   input logic subtract_done,
  (* net = "u_engine_seq.state" *)           input logic [2:0] state,
  (* net = "u_engine_seq.pass" *)            input logic [1:0] pass,
  (* net = "u_engine_seq.issue_last" *)      input logic issue_last,
  (* net = "u_engine_seq.start_resource" *)  input logic start_resource,
  (* net = "u_engine_seq.line_valid" *)      input logic [12:0] line_valid,
  (* net = "u_engine_seq.line_subtract" *)   input logic [12:0] line_subtract,
  (* net = "u_engine_seq.report_pending" *)  input logic report_pending,
  (* net = "u_engine_seq.report_taken" *)    input logic report_taken,
  output logic decided                       // decision of the current resource taken
);

  localparam logic [2:0] MEASURE = 3'd4;
  localparam logic [2:0] WAIT_TAPS = 3'd5;
  localparam logic [2:0] SUBTRACT = 3'd6;

  // COMPUTE RESET HELD FOR FOUR CYCLES OR MORE
  // A compute reset of two edges can leave the despread's valid bit set with its clock stopped. The specified
  // minimum of 32 rst_n cycles keeps the synchronized reset low for far longer, so the reset is held to four.
  logic [2:0] low_run;

  always_ff @(posedge clk)
    if (rst_n)
      low_run <= '0;
    else if (low_run != 3'd4)
      low_run <= low_run + 3'd1;

  always_comb
    if (low_run != 3'd0 && low_run != 3'd4)
      assume (!rst_n);

  // MONITORS
  always_ff @(posedge clk)
    if (!rst_n || start)
      decided <= 1'b0;
    else if (decide)
      decided <= 1'b1;

  logic measure_last;
  logic [12:0] issued;                       // measurement last tones by cycles since issue
  logic [2:0] lasts;                         // measurement last tones of the resource
  logic [3:0] in_flight;
  logic [2:0] scanned;

  assign measure_last = state == MEASURE && issue_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      issued <= '0;
      lasts <= '0;
    end else begin
      issued <= {issued[11:0], measure_last};
      lasts <= start_resource ? 3'd0 : lasts + 3'(measure_last);
    end

  always_comb begin
    in_flight = '0;
    for (int k = 0; k < 13; k++)
      in_flight = in_flight + 4'(issued[k]);
  end

  assign scanned = 3'(pass_base / 5'd6) + 3'(scan_active);

  logic estimating;                          // tap, normalize or RSRP step in flight

  assign estimating = op_kind > 3'd1 || (multiply_valid && multiply_kind > 3'd1) || product_kind > 3'd1
                   || tap_done || rsrp_done;

  always_comb begin
    // THE WINDOW FROM THE DECISION TO THE NEXT START
    if (decided)
      assert (!decide && !power_valid);
    if (decide)
      assert (!power_valid && !result_valid && !rsrp_done);
    if (result_valid)
      assert (decided);
    if (report_pending && report_taken)
      assert (decided && !start);

    // PASSES IN FLIGHT AND PASSES SCANNED
    assert (dump_valid == issued[12]);
    assert (pass_base == 5'd0 || pass_base == 5'd6 || pass_base == 5'd12 || pass_base == 5'd18 || pass_base == 5'd24);
    if (!start)
      assert (4'(scanned) + in_flight <= 4'(lasts));
    assert (lasts <= 3'd4);
    if (state == MEASURE)
      assert (lasts == 3'(pass));
    if (state == WAIT_TAPS || state == SUBTRACT)
      assert (lasts == 3'd4);
    if (state != MEASURE && state != WAIT_TAPS)
      assert (issued == '0);
    if (decided)
      assert (pass_base == 5'd24 && !scan_active);

    // PEAK UNIT
    if (rst_n && (phase != 3'd0 || counting || taps_valid || estimating))
      assert (decided);
    if (rst_n && (result_valid || !report_pending || report_taken))
      assert (phase == 3'd0 && !estimating);
    if (!rst_n && low_run >= 3'd2)
      assert (phase == 3'd0 && !estimating);

    // SEQUENCER
    if (state == SUBTRACT)
      assert (decided);
    if (state == MEASURE || state == WAIT_TAPS || state == SUBTRACT)
      assert (report_pending);
    if (state == MEASURE)
      assert (!report_taken);
    if (state == MEASURE || state == WAIT_TAPS || state == SUBTRACT)
      assert (!subtract_done);
    for (int k = 1; k <= 12; k++)
      if (line_valid[k] && line_subtract[k] && line_last[k])
        assert (hazard >= 5'(12 - k) && state != MEASURE && state != WAIT_TAPS && state != SUBTRACT);

    // DESPREAD, TRUNK AND LANES IN STEP WITH THE ISSUE LINE
    if (rst_n)
      assert (spread_product_valid == (line_valid[5] && !line_subtract[5])
              && spread_out_valid == (line_valid[6] && !line_subtract[6]));
    if (!rst_n && low_run >= 3'd2)
      assert (!spread_product_valid);
    if (!rst_n && low_run >= 3'd3)
      assert (!spread_out_valid);
    for (int k = 1; k <= 12; k++)
      assert ((line_valid[k] && !line_subtract[k] && line_last[k]) == issued[k-1] || !rst_n);
    if (rst_n)
      assert ((spread_product_valid && spread_product_last) == issued[4] && (spread_out_valid && spread_out_last) == issued[5]);
    assert (!spread_product_last || spread_product_valid);
    assert (!spread_out_last || spread_out_valid);
    for (int b = 0; b < 2; b++)
      assert ((branch_valid[b] && branch_last[b]) == issued[6] && (!branch_last[b] || branch_valid[b]));
    for (int p = 0; p < 3; p++)
      assert ((pair_valid[p] && pair_last[p]) == issued[7] && (!pair_last[p] || pair_valid[p]));
    for (int l = 0; l < 6; l++)
      assert (tone_last[l] == issued[8] && product_last[l] == issued[9] && term_last[l] == issued[10]
              && sum_ready[l] == issued[11]);
  end

endmodule
