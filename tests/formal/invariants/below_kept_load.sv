module below_kept_load (
  input logic trigger,
  (* net = "decided_window.decided" *)       input logic decided,
  (* net = "u_peak_rsrp.keep_below" *)       input logic keep_below,
  (* net = "u_peak_rsrp.below_kept" *)       input logic below_kept,
  (* net = "gate$u_peak_rsrp.below_kept" *)  input logic below_kept_gate,
  (* net = "u_engine_seq.order_update" *)    input logic order_update
);

  always_comb begin
    assert (!trigger);
    if (decided)
      assert (below_kept == keep_below && below_kept_gate == keep_below);
    if (order_update)
      assert (decided);
  end

endmodule
