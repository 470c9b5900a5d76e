module reciprocal_load (
  input logic clk,
  (* net = "trigger" *)
  input logic trigger,
  (* net = "u_engine_seq.line_valid" *)
  input logic [12:0] line_valid,
  (* net = "u_engine_seq.line_subtract" *)
  input logic [12:0] line_subtract,
  (* net = "u_seq_gen.reciprocal" *)
  input logic [19:0] sequence_reciprocal,
  (* net = "gate$u_seq_gen.reciprocal" *)
  input logic [19:0] sequence_reciprocal_gate,
  (* net = "u_seq_gen.product_low" *)
  input logic [9:0] sequence_product_low,
  (* net = "gate$u_seq_gen.product_low" *)
  input logic [9:0] sequence_product_low_gate,
  (* net = "u_seq_gen.product_high" *)
  input logic [13:0] sequence_product_high,
  (* net = "gate$u_seq_gen.product_high" *)
  input logic [13:0] sequence_product_high_gate,
  (* net = "u_seq_gen.angle" *)
  input logic [9:0] sequence_angle,
  (* net = "gate$u_seq_gen.angle" *)
  input logic [9:0] sequence_angle_gate,
  (* net = "u_seq_gen.out_cos" *)
  input logic [9:0] sequence_out_cos,
  (* net = "gate$u_seq_gen.out_cos" *)
  input logic [9:0] sequence_out_cos_gate,
  (* net = "u_seq_gen.out_sin" *)
  input logic [9:0] sequence_out_sin,
  (* net = "gate$u_seq_gen.out_sin" *)
  input logic [9:0] sequence_out_sin_gate,
  (* net = "u_despread.product_valid" *)
  input logic despread_product_valid,
  (* net = "u_despread.out_valid" *)
  input logic despread_out_valid,
  (* net = "u_despread.product_i_cos" *)
  input logic [25:0] despread_product_i_cos,
  (* net = "gate$u_despread.product_i_cos" *)
  input logic [25:0] despread_product_i_cos_gate,
  (* net = "u_despread.product_q_sin" *)
  input logic [25:0] despread_product_q_sin,
  (* net = "gate$u_despread.product_q_sin" *)
  input logic [25:0] despread_product_q_sin_gate,
  (* net = "u_despread.product_q_cos" *)
  input logic [25:0] despread_product_q_cos,
  (* net = "gate$u_despread.product_q_cos" *)
  input logic [25:0] despread_product_q_cos_gate,
  (* net = "u_despread.product_i_sin" *)
  input logic [25:0] despread_product_i_sin,
  (* net = "gate$u_despread.product_i_sin" *)
  input logic [25:0] despread_product_i_sin_gate,
  (* net = "u_despread.y_i" *)
  input logic [16:0] despread_y_i,
  (* net = "gate$u_despread.y_i" *)
  input logic [16:0] despread_y_i_gate,
  (* net = "u_despread.y_q" *)
  input logic [16:0] despread_y_q,
  (* net = "gate$u_despread.y_q" *)
  input logic [16:0] despread_y_q_gate,
  (* net = "u_lane_array.branch_valid[0]" *)
  input logic [1:0] branch_valid,
  (* net = "u_lane_array.branch_i[0]" *)
  input logic [33:0] branch_i,
  (* net = "gate$u_lane_array.branch_i[0]" *)
  input logic [33:0] branch_i_gate,
  (* net = "u_lane_array.branch_q[0]" *)
  input logic [33:0] branch_q,
  (* net = "gate$u_lane_array.branch_q[0]" *)
  input logic [33:0] branch_q_gate,
  (* net = "u_lane_array.pair_valid[0]" *)
  input logic [3:0] pair_valid,
  (* net = "u_lane_array.pair_i[0]" *)
  input logic [67:0] pair_i,
  (* net = "gate$u_lane_array.pair_i[0]" *)
  input logic [67:0] pair_i_gate,
  (* net = "u_lane_array.pair_q[0]" *)
  input logic [67:0] pair_q,
  (* net = "gate$u_lane_array.pair_q[0]" *)
  input logic [67:0] pair_q_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.tone_valid u_lane_array.g_lane[1].u_lane.tone_valid u_lane_array.g_lane[2].u_lane.tone_valid u_lane_array.g_lane[3].u_lane.tone_valid u_lane_array.g_lane[4].u_lane.tone_valid u_lane_array.g_lane[5].u_lane.tone_valid" *)
  input logic [5:0] lane_tone_valid,
  (* net = "u_lane_array.g_lane[0].u_lane.product_valid u_lane_array.g_lane[1].u_lane.product_valid u_lane_array.g_lane[2].u_lane.product_valid u_lane_array.g_lane[3].u_lane.product_valid u_lane_array.g_lane[4].u_lane.product_valid u_lane_array.g_lane[5].u_lane.product_valid" *)
  input logic [5:0] lane_product_valid,
  (* net = "u_lane_array.g_lane[0].u_lane.term_valid u_lane_array.g_lane[1].u_lane.term_valid u_lane_array.g_lane[2].u_lane.term_valid u_lane_array.g_lane[3].u_lane.term_valid u_lane_array.g_lane[4].u_lane.term_valid u_lane_array.g_lane[5].u_lane.term_valid" *)
  input logic [5:0] lane_term_valid,
  (* net = "u_lane_array.g_lane[0].u_lane.tone_i u_lane_array.g_lane[1].u_lane.tone_i u_lane_array.g_lane[2].u_lane.tone_i u_lane_array.g_lane[3].u_lane.tone_i u_lane_array.g_lane[4].u_lane.tone_i u_lane_array.g_lane[5].u_lane.tone_i" *)
  input logic [101:0] lane_tone_i,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.tone_i gate$u_lane_array.g_lane[1].u_lane.tone_i gate$u_lane_array.g_lane[2].u_lane.tone_i gate$u_lane_array.g_lane[3].u_lane.tone_i gate$u_lane_array.g_lane[4].u_lane.tone_i gate$u_lane_array.g_lane[5].u_lane.tone_i" *)
  input logic [101:0] lane_tone_i_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.tone_q u_lane_array.g_lane[1].u_lane.tone_q u_lane_array.g_lane[2].u_lane.tone_q u_lane_array.g_lane[3].u_lane.tone_q u_lane_array.g_lane[4].u_lane.tone_q u_lane_array.g_lane[5].u_lane.tone_q" *)
  input logic [101:0] lane_tone_q,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.tone_q gate$u_lane_array.g_lane[1].u_lane.tone_q gate$u_lane_array.g_lane[2].u_lane.tone_q gate$u_lane_array.g_lane[3].u_lane.tone_q gate$u_lane_array.g_lane[4].u_lane.tone_q gate$u_lane_array.g_lane[5].u_lane.tone_q" *)
  input logic [101:0] lane_tone_q_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.product_i_cos u_lane_array.g_lane[1].u_lane.product_i_cos u_lane_array.g_lane[2].u_lane.product_i_cos u_lane_array.g_lane[3].u_lane.product_i_cos u_lane_array.g_lane[4].u_lane.product_i_cos u_lane_array.g_lane[5].u_lane.product_i_cos" *)
  input logic [161:0] lane_product_i_cos,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.product_i_cos gate$u_lane_array.g_lane[1].u_lane.product_i_cos gate$u_lane_array.g_lane[2].u_lane.product_i_cos gate$u_lane_array.g_lane[3].u_lane.product_i_cos gate$u_lane_array.g_lane[4].u_lane.product_i_cos gate$u_lane_array.g_lane[5].u_lane.product_i_cos" *)
  input logic [161:0] lane_product_i_cos_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.product_q_sin u_lane_array.g_lane[1].u_lane.product_q_sin u_lane_array.g_lane[2].u_lane.product_q_sin u_lane_array.g_lane[3].u_lane.product_q_sin u_lane_array.g_lane[4].u_lane.product_q_sin u_lane_array.g_lane[5].u_lane.product_q_sin" *)
  input logic [161:0] lane_product_q_sin,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.product_q_sin gate$u_lane_array.g_lane[1].u_lane.product_q_sin gate$u_lane_array.g_lane[2].u_lane.product_q_sin gate$u_lane_array.g_lane[3].u_lane.product_q_sin gate$u_lane_array.g_lane[4].u_lane.product_q_sin gate$u_lane_array.g_lane[5].u_lane.product_q_sin" *)
  input logic [161:0] lane_product_q_sin_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.product_i_sin u_lane_array.g_lane[1].u_lane.product_i_sin u_lane_array.g_lane[2].u_lane.product_i_sin u_lane_array.g_lane[3].u_lane.product_i_sin u_lane_array.g_lane[4].u_lane.product_i_sin u_lane_array.g_lane[5].u_lane.product_i_sin" *)
  input logic [161:0] lane_product_i_sin,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.product_i_sin gate$u_lane_array.g_lane[1].u_lane.product_i_sin gate$u_lane_array.g_lane[2].u_lane.product_i_sin gate$u_lane_array.g_lane[3].u_lane.product_i_sin gate$u_lane_array.g_lane[4].u_lane.product_i_sin gate$u_lane_array.g_lane[5].u_lane.product_i_sin" *)
  input logic [161:0] lane_product_i_sin_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.product_q_cos u_lane_array.g_lane[1].u_lane.product_q_cos u_lane_array.g_lane[2].u_lane.product_q_cos u_lane_array.g_lane[3].u_lane.product_q_cos u_lane_array.g_lane[4].u_lane.product_q_cos u_lane_array.g_lane[5].u_lane.product_q_cos" *)
  input logic [161:0] lane_product_q_cos,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.product_q_cos gate$u_lane_array.g_lane[1].u_lane.product_q_cos gate$u_lane_array.g_lane[2].u_lane.product_q_cos gate$u_lane_array.g_lane[3].u_lane.product_q_cos gate$u_lane_array.g_lane[4].u_lane.product_q_cos gate$u_lane_array.g_lane[5].u_lane.product_q_cos" *)
  input logic [161:0] lane_product_q_cos_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.term_i u_lane_array.g_lane[1].u_lane.term_i u_lane_array.g_lane[2].u_lane.term_i u_lane_array.g_lane[3].u_lane.term_i u_lane_array.g_lane[4].u_lane.term_i u_lane_array.g_lane[5].u_lane.term_i" *)
  input logic [107:0] lane_term_i,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.term_i gate$u_lane_array.g_lane[1].u_lane.term_i gate$u_lane_array.g_lane[2].u_lane.term_i gate$u_lane_array.g_lane[3].u_lane.term_i gate$u_lane_array.g_lane[4].u_lane.term_i gate$u_lane_array.g_lane[5].u_lane.term_i" *)
  input logic [107:0] lane_term_i_gate,
  (* net = "u_lane_array.g_lane[0].u_lane.term_q u_lane_array.g_lane[1].u_lane.term_q u_lane_array.g_lane[2].u_lane.term_q u_lane_array.g_lane[3].u_lane.term_q u_lane_array.g_lane[4].u_lane.term_q u_lane_array.g_lane[5].u_lane.term_q" *)
  input logic [107:0] lane_term_q,
  (* net = "gate$u_lane_array.g_lane[0].u_lane.term_q gate$u_lane_array.g_lane[1].u_lane.term_q gate$u_lane_array.g_lane[2].u_lane.term_q gate$u_lane_array.g_lane[3].u_lane.term_q gate$u_lane_array.g_lane[4].u_lane.term_q gate$u_lane_array.g_lane[5].u_lane.term_q" *)
  input logic [107:0] lane_term_q_gate,
  (* net = "u_regen_subtract.twiddle_valid" *)
  input logic regen_twiddle_valid,
  (* net = "u_regen_subtract.product_valid" *)
  input logic regen_product_valid,
  (* net = "u_regen_subtract.pair_valid" *)
  input logic regen_pair_valid,
  (* net = "u_regen_subtract.sum_valid" *)
  input logic regen_sum_valid,
  (* net = "u_regen_subtract.estimate_valid" *)
  input logic regen_estimate_valid,
  (* net = "u_regen_subtract.regen_product_valid" *)
  input logic regen_regen_product_valid,
  (* net = "u_regen_subtract.sequence_cos[0]" *)
  input logic [79:0] regen_sequence_cos,
  (* net = "gate$u_regen_subtract.sequence_cos[0]" *)
  input logic [79:0] regen_sequence_cos_gate,
  (* net = "u_regen_subtract.sequence_sin[0]" *)
  input logic [79:0] regen_sequence_sin,
  (* net = "gate$u_regen_subtract.sequence_sin[0]" *)
  input logic [79:0] regen_sequence_sin_gate,
  (* net = "u_regen_subtract.regen_i_cos" *)
  input logic [29:0] regen_i_cos,
  (* net = "gate$u_regen_subtract.regen_i_cos" *)
  input logic [29:0] regen_i_cos_gate,
  (* net = "u_regen_subtract.regen_q_sin" *)
  input logic [29:0] regen_q_sin,
  (* net = "gate$u_regen_subtract.regen_q_sin" *)
  input logic [29:0] regen_q_sin_gate,
  (* net = "u_regen_subtract.regen_i_sin" *)
  input logic [29:0] regen_i_sin,
  (* net = "gate$u_regen_subtract.regen_i_sin" *)
  input logic [29:0] regen_i_sin_gate,
  (* net = "u_regen_subtract.regen_q_cos" *)
  input logic [29:0] regen_q_cos,
  (* net = "gate$u_regen_subtract.regen_q_cos" *)
  input logic [29:0] regen_q_cos_gate,
  (* net = "u_regen_subtract.regen_i" *)
  input logic [29:0] regen_i,
  (* net = "gate$u_regen_subtract.regen_i" *)
  input logic [29:0] regen_i_gate,
  (* net = "u_regen_subtract.regen_q" *)
  input logic [29:0] regen_q,
  (* net = "gate$u_regen_subtract.regen_q" *)
  input logic [29:0] regen_q_gate,
  (* net = "u_regen_subtract.out_i" *)
  input logic [15:0] regen_out_i,
  (* net = "gate$u_regen_subtract.out_i" *)
  input logic [15:0] regen_out_i_gate,
  (* net = "u_regen_subtract.out_q" *)
  input logic [15:0] regen_out_q,
  (* net = "gate$u_regen_subtract.out_q" *)
  input logic [15:0] regen_out_q_gate,
  (* net = "u_regen_subtract.out_saturated" *)
  input logic regen_out_saturated,
  (* net = "gate$u_regen_subtract.out_saturated" *)
  input logic regen_out_saturated_gate,
  (* net = "u_engine_seq.high_square_i" *)
  input logic [23:0] summary_high_square_i,
  (* net = "gate$u_engine_seq.high_square_i" *)
  input logic [23:0] summary_high_square_i_gate,
  (* net = "u_engine_seq.low_square_i" *)
  input logic [24:0] summary_low_square_i,
  (* net = "gate$u_engine_seq.low_square_i" *)
  input logic [24:0] summary_low_square_i_gate,
  (* net = "u_engine_seq.high_square_q" *)
  input logic [23:0] summary_high_square_q,
  (* net = "gate$u_engine_seq.high_square_q" *)
  input logic [23:0] summary_high_square_q_gate,
  (* net = "u_engine_seq.low_square_q" *)
  input logic [24:0] summary_low_square_q,
  (* net = "gate$u_engine_seq.low_square_q" *)
  input logic [24:0] summary_low_square_q_gate,
  (* net = "u_engine_seq.tone_checksum" *)
  input logic [7:0] summary_tone_checksum,
  (* net = "gate$u_engine_seq.tone_checksum" *)
  input logic [7:0] summary_tone_checksum_gate,
  (* net = "u_engine_seq.tone_power" *)
  input logic [32:0] summary_tone_power,
  (* net = "gate$u_engine_seq.tone_power" *)
  input logic [32:0] summary_tone_power_gate,
  (* net = "u_engine_seq.power_checksum" *)
  input logic [7:0] summary_power_checksum,
  (* net = "gate$u_engine_seq.power_checksum" *)
  input logic [7:0] summary_power_checksum_gate
);

  logic [12:0] subtract_line;

  assign subtract_line = line_valid & line_subtract;

  always_comb begin
    assert (!trigger);

    // SEQUENCE GENERATOR, BY STAGE OF THE ISSUE LINE
    if (line_valid[1])
      assert (sequence_reciprocal == sequence_reciprocal_gate);
    if (line_valid[2])
      assert (sequence_product_low == sequence_product_low_gate && sequence_product_high == sequence_product_high_gate);
    if (line_valid[3])
      assert (sequence_angle == sequence_angle_gate);
    if (line_valid[4])
      assert (sequence_out_cos == sequence_out_cos_gate && sequence_out_sin == sequence_out_sin_gate);

    // DESPREAD
    if (despread_product_valid)
      assert (despread_product_i_cos == despread_product_i_cos_gate && despread_product_q_sin == despread_product_q_sin_gate
              && despread_product_q_cos == despread_product_q_cos_gate && despread_product_i_sin == despread_product_i_sin_gate);
    if (despread_out_valid)
      assert (despread_y_i == despread_y_i_gate && despread_y_q == despread_y_q_gate);

    // TRUNK AND LANES
    for (int b = 0; b < 2; b++)
      if (branch_valid[b])
        assert (branch_i[17*b +: 17] == branch_i_gate[17*b +: 17] && branch_q[17*b +: 17] == branch_q_gate[17*b +: 17]);
    for (int p = 0; p < 4; p++)
      if (pair_valid[p])
        assert (pair_i[17*p +: 17] == pair_i_gate[17*p +: 17] && pair_q[17*p +: 17] == pair_q_gate[17*p +: 17]);
    for (int l = 0; l < 6; l++) begin
      if (lane_tone_valid[l])
        assert (lane_tone_i[17*l +: 17] == lane_tone_i_gate[17*l +: 17] && lane_tone_q[17*l +: 17] == lane_tone_q_gate[17*l +: 17]);
      if (lane_product_valid[l])
        assert (lane_product_i_cos[27*l +: 27] == lane_product_i_cos_gate[27*l +: 27]
                && lane_product_q_sin[27*l +: 27] == lane_product_q_sin_gate[27*l +: 27]
                && lane_product_i_sin[27*l +: 27] == lane_product_i_sin_gate[27*l +: 27]
                && lane_product_q_cos[27*l +: 27] == lane_product_q_cos_gate[27*l +: 27]);
      if (lane_term_valid[l])
        assert (lane_term_i[18*l +: 18] == lane_term_i_gate[18*l +: 18] && lane_term_q[18*l +: 18] == lane_term_q_gate[18*l +: 18]);
    end

    // REGENERATION
    if (regen_twiddle_valid)
      assert (regen_sequence_cos[9:0] == regen_sequence_cos_gate[9:0] && regen_sequence_sin[9:0] == regen_sequence_sin_gate[9:0]);
    if (regen_product_valid)
      assert (regen_sequence_cos[19:10] == regen_sequence_cos_gate[19:10] && regen_sequence_sin[19:10] == regen_sequence_sin_gate[19:10]);
    if (regen_pair_valid)
      assert (regen_sequence_cos[29:20] == regen_sequence_cos_gate[29:20] && regen_sequence_sin[29:20] == regen_sequence_sin_gate[29:20]);
    if (regen_sum_valid)
      assert (regen_sequence_cos[39:30] == regen_sequence_cos_gate[39:30] && regen_sequence_sin[39:30] == regen_sequence_sin_gate[39:30]);
    if (regen_estimate_valid)
      assert (regen_sequence_cos[49:40] == regen_sequence_cos_gate[49:40] && regen_sequence_sin[49:40] == regen_sequence_sin_gate[49:40]);
    if (regen_regen_product_valid)
      assert (regen_i_cos == regen_i_cos_gate && regen_q_sin == regen_q_sin_gate
              && regen_i_sin == regen_i_sin_gate && regen_q_cos == regen_q_cos_gate);
    if (subtract_line[11])
      assert (regen_i == regen_i_gate && regen_q == regen_q_gate);
    assert (regen_out_i == regen_out_i_gate && regen_out_q == regen_out_q_gate
            && regen_out_saturated == regen_out_saturated_gate);

    // RESIDUAL SUMMARY
    assert (summary_high_square_i == summary_high_square_i_gate && summary_low_square_i == summary_low_square_i_gate
            && summary_high_square_q == summary_high_square_q_gate && summary_low_square_q == summary_low_square_q_gate
            && summary_tone_checksum == summary_tone_checksum_gate && summary_tone_power == summary_tone_power_gate
            && summary_power_checksum == summary_power_checksum_gate);
  end

endmodule
