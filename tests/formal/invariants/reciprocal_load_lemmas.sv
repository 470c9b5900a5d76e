module reciprocal_load_lemmas (
  input logic clk,
  (* net = "compute_rst_n" *)                    input logic rst_n,
  (* net = "u_engine_seq.state" *)               input logic [2:0] state,
  (* net = "u_engine_seq.pass" *)                input logic [1:0] pass,
  (* net = "u_engine_seq.tone_count" *)          input logic [9:0] tone_count,
  (* net = "u_engine_seq.seq_recip" *)           input logic [19:0] seq_recip,
  (* net = "u_seq_gen.reciprocal" *)             input logic [19:0] reciprocal,
  (* net = "seq_valid" *)                        input logic seq_valid,
  (* net = "seq_first" *)                        input logic seq_first,
  (* net = "u_engine_seq.line_valid" *)          input logic [12:0] line_valid,
  (* net = "u_engine_seq.line_subtract" *)       input logic [12:0] line_subtract,
  (* net = "u_engine_seq.flush" *)               input logic [3:0] flush,
  (* net = "u_regen_subtract.twiddle_valid" *)   input logic twiddle_valid,
  (* net = "u_regen_subtract.product_valid" *)   input logic product_valid,
  (* net = "u_regen_subtract.pair_valid" *)      input logic pair_valid,
  (* net = "u_regen_subtract.sum_valid" *)       input logic sum_valid,
  (* net = "u_regen_subtract.estimate_valid" *)  input logic estimate_valid,
  (* net = "u_regen_subtract.regen_product_valid" *) input logic regen_product_valid,
  (* net = "u_regen_subtract.out_valid" *)       input logic out_valid
);

  localparam logic [2:0] MEASURE = 3'd4;
  localparam logic [2:0] WAIT_TAPS = 3'd5;
  localparam logic [2:0] SUBTRACT = 3'd6;

  logic [12:0] subtract_line;

  assign subtract_line = line_valid & line_subtract;

  always_comb begin
    // HELD RECIPROCAL
    if ((state == MEASURE && (pass != 2'd0 || tone_count != 10'd0)) || state == WAIT_TAPS || state == SUBTRACT)
      assert (reciprocal == seq_recip);
    if (seq_valid && !seq_first)
      assert (reciprocal == seq_recip);

    // DATAPATH CLOCK ON FOR EVERY ISSUED TONE
    for (int k = 1; k <= 8; k++)
      if (line_valid[k])
        assert (flush >= 4'(9 - k));

    // REGENERATION PIPELINE IN STEP WITH THE ISSUE LINE
    assert (twiddle_valid == subtract_line[5]);
    assert (product_valid == subtract_line[6]);
    assert (pair_valid == subtract_line[7]);
    assert (sum_valid == subtract_line[8]);
    assert (estimate_valid == subtract_line[9]);
    assert (regen_product_valid == subtract_line[10]);
    assert (out_valid == subtract_line[12]);
  end

endmodule
