module report_below_load (
  input logic trigger,
  (* net = "u_peak_rsrp.below_kept" *)           input logic below_kept,
  (* net = "u_peak_rsrp.result_valid" *)         input logic result_valid,
  (* net = "u_engine_seq.peak_start" *)          input logic peak_start,
  (* net = "u_engine_seq.report_pending" *)      input logic report_pending,
  (* net = "u_engine_seq.report_taken" *)        input logic report_taken,
  (* net = "u_engine_seq.report_below" *)        input logic report_below,
  (* net = "gate$u_engine_seq.report_below" *)   input logic report_below_gate
);

  always_comb begin
    assert (!trigger);

    // ORDER UPDATE OF THIS CYCLE
    if (report_pending && !report_taken && result_valid && !peak_start)
      assert (report_below_gate == below_kept);

    // REPORT WAITING FOR ITS PUSH
    if (report_pending && report_taken)
      assert (report_below == report_below_gate && report_below == below_kept);
  end

endmodule
