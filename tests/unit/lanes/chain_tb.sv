module chain_tb #(
  parameter int LANES = 8
);

  import cli_rsrp_pkg::SEQ_LATENCY;
  import cli_rsrp_pkg::DESPREAD_LATENCY;
  import cli_rsrp_pkg::LANE_LATENCY;
  import cli_rsrp_pkg::REGEN_AHEAD;
  import cli_rsrp_pkg::SUBTRACT_LATENCY;
  import cli_rsrp_model_pkg::*;

  localparam int PASSES = 24 / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // DRIVEN SIGNALS
  logic seq_valid = 1'b0;
  logic seq_first = 1'b0;
  logic [9:0] nzc = '0;
  logic [9:0] q = '0;
  logic [19:0] recip = '0;
  logic [3:0] ncs = '0;
  logic despread_valid = 1'b0;
  logic despread_first = 1'b0;
  logic despread_last = 1'b0;
  logic signed [15:0] despread_x_i = '0;
  logic signed [15:0] despread_x_q = '0;
  logic [LANES-1:0][9:0] tap_delay = '0;
  logic gen_valid = 1'b0;
  logic gen_first = 1'b0;
  logic [2:0] kept_enable = '0;
  logic [2:0][9:0] kept_delay = '0;
  logic [2:0][21:0] kept_i = '0;
  logic [2:0][21:0] kept_q = '0;
  logic residual_valid = 1'b0;
  logic signed [15:0] residual_i = '0;
  logic signed [15:0] residual_q = '0;

  // UNITS
  logic sequence_valid;
  logic signed [9:0] sequence_cos;
  logic signed [9:0] sequence_sin;
  logic y_valid;
  logic y_first;
  logic y_last;
  logic signed [16:0] y_i;
  logic signed [16:0] y_q;
  logic dump_valid;
  logic [LANES-1:0][27:0] dump_i;
  logic [LANES-1:0][27:0] dump_q;
  logic dump_saturated;
  logic subtract_valid;
  logic signed [15:0] subtract_i;
  logic signed [15:0] subtract_q;
  logic subtract_saturated;

  seq_gen u_seq_gen (
    .clk(clk), .in_valid(seq_valid), .in_first(seq_first), .nzc(nzc), .q(q), .recip(recip), .ncs(ncs),
    .out_cos(sequence_cos), .out_sin(sequence_sin));

  // The generator carries no valid, so the bench delays the request by SEQ_LATENCY.
  logic [SEQ_LATENCY-1:0] sequence_line = '0;

  always @(posedge clk)
    sequence_line <= {sequence_line[SEQ_LATENCY-2:0], seq_valid};

  assign sequence_valid = sequence_line[SEQ_LATENCY-1];

  despread u_despread (
    .clk(clk), .in_valid(despread_valid), .in_first(despread_first), .in_last(despread_last),
    .x_i(despread_x_i), .x_q(despread_x_q), .r_cos(sequence_cos), .r_sin(sequence_sin),
    .out_valid(y_valid), .out_first(y_first), .out_last(y_last), .y_i(y_i), .y_q(y_q));

  lane_array #(.LANES(LANES)) u_lane_array (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .in_valid(y_valid), .in_first(y_first),
    .in_last(y_last), .y_i(y_i), .y_q(y_q), .tap_delay(tap_delay), .dump_valid(dump_valid),
    .dump_i(dump_i), .dump_q(dump_q), .dump_saturated(dump_saturated));

  regen_subtract u_regen_subtract (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gen_valid(gen_valid), .gen_first(gen_first),
    .r_cos(sequence_cos), .r_sin(sequence_sin), .tap_enable(kept_enable), .tap_delay(kept_delay),
    .tap_i(kept_i), .tap_q(kept_q), .x_valid(residual_valid), .x_i(residual_i), .x_q(residual_q),
    .out_valid(subtract_valid), .out_i(subtract_i), .out_q(subtract_q),
    .out_saturated(subtract_saturated));

  // SCHEDULE
  typedef struct packed {
    bit seq_valid;
    bit seq_first;
    bit despread_valid;
    bit despread_first;
    bit despread_last;
    bit [15:0] despread_x_i;
    bit [15:0] despread_x_q;
    bit delay_load;
    bit [LANES-1:0][9:0] tap_delay;
    bit gen_valid;
    bit gen_first;
    bit residual_valid;
    bit [15:0] residual_i;
    bit [15:0] residual_q;
  } slot_t;

  slot_t schedule [$];

  function automatic void reach(int index);
    while (schedule.size() <= index)
      schedule.push_back('0);
  endfunction

  // RESULTS
  longint dumped_i [$];
  longint dumped_q [$];
  int subtracted_i [$];
  int subtracted_q [$];
  int errors = 0;

  always @(posedge clk)
    if (rst_n) begin
      if ((despread_valid || gen_valid) && sequence_valid !== 1'b1) begin
        $display("ERROR: the sequence is not valid when the despread or regeneration takes it");
        errors++;
      end
      if (dump_valid === 1'b1)
        for (int l = 0; l < LANES; l++) begin
          dumped_i.push_back(longint'($signed(dump_i[l])));
          dumped_q.push_back(longint'($signed(dump_q[l])));
        end
      if (subtract_valid === 1'b1) begin
        subtracted_i.push_back(int'(subtract_i));
        subtracted_q.push_back(int'(subtract_q));
      end
    end

  // ONE RESOURCE
  task automatic run_resource(res_cfg_t resource, int tone_count, int path_tap, real path_fraction);
    cli_rsrp_model model;
    res_cfg_t configs [5];
    int tone_i [];
    int tone_q [];
    int angle [];
    int model_residual_i [];
    int model_residual_q [];
    report_t reports [$];
    int prime;
    int root;
    int reciprocal;
    int base;
    real phase;
    int kept_count;

    // tones: one path between taps, and noise
    cli_rsrp_model::sequence_angles(resource, angle);
    tone_i = new[tone_count];
    tone_q = new[tone_count];
    for (int k = 0; k < tone_count; k++) begin
      tone_i[k] = $urandom_range(4000) - 2000;
      tone_q[k] = $urandom_range(4000) - 2000;
    end
    for (int n = 0; n < resource.len; n++) begin
      phase = 6.283185307179586 * (real'(angle[n])
              - (real'(resource.offset + path_tap) + path_fraction) * real'(n)) / 1024.0;
      tone_i[resource.start + n] += int'(9000.0 * $cos(phase));
      tone_q[resource.start + n] += int'(9000.0 * $sin(phase));
    end

    model = new(LANES);
    for (int r = 0; r < 5; r++)
      configs[r] = '{en: 1'b0, start: 0, len: 36, u: 0, v: 0, ncs: 0, offset: 0};
    configs[0] = resource;
    if (!model.commit(configs)) begin
      $display("ERROR: the model refused the configuration");
      errors++;
      return;
    end
    model.symbol(tone_i, tone_q, reports, model_residual_i, model_residual_q);
    cli_rsrp_model::constants(resource, prime, root, reciprocal);
    kept_count = model.trace_kept_count[0];

    // measurement passes, back to back
    schedule.delete();
    reach(4);
    base = schedule.size();
    for (int p = 0; p < PASSES; p++)
      for (int n = 0; n < resource.len; n++) begin
        int at;
        at = base + p * resource.len + n;
        reach(at + SEQ_LATENCY + DESPREAD_LATENCY);
        schedule[at].seq_valid = 1'b1;
        schedule[at].seq_first = n == 0;
        at += SEQ_LATENCY;
        schedule[at].despread_valid = 1'b1;
        schedule[at].despread_first = n == 0;
        schedule[at].despread_last = n == resource.len - 1;
        schedule[at].despread_x_i = 16'(tone_i[resource.start + n]);
        schedule[at].despread_x_q = 16'(tone_q[resource.start + n]);
        at += DESPREAD_LATENCY;
        if (n == 0) begin
          schedule[at].delay_load = 1'b1;
          for (int l = 0; l < LANES; l++)
            schedule[at].tap_delay[l] = 10'(resource.offset + p * LANES + l);
        end
      end

    // subtract pass, after the dumps
    base = schedule.size() + LANE_LATENCY + 4;
    for (int n = 0; n < resource.len; n++) begin
      int at;
      at = base + n;
      reach(at + SEQ_LATENCY + REGEN_AHEAD);
      schedule[at].seq_valid = 1'b1;
      schedule[at].seq_first = n == 0;
      at += SEQ_LATENCY;
      schedule[at].gen_valid = 1'b1;
      schedule[at].gen_first = n == 0;
      at += REGEN_AHEAD;
      schedule[at].residual_valid = 1'b1;
      schedule[at].residual_i = 16'(tone_i[resource.start + n]);
      schedule[at].residual_q = 16'(tone_q[resource.start + n]);
    end
    reach(schedule.size() + SUBTRACT_LATENCY + 3);

    // constants and kept taps stay on the inputs for the whole resource
    nzc <= 10'(prime);
    q <= 10'(root);
    recip <= 20'(reciprocal);
    ncs <= 4'(resource.ncs);
    for (int k = 0; k < 3; k++) begin
      kept_enable[k] <= k < kept_count;
      kept_delay[k] <= 10'(resource.offset + model.trace_kept[0][k]);
      kept_i[k] <= 22'(model.trace_h_i[0][k]);
      kept_q[k] <= 22'(model.trace_h_q[0][k]);
    end

    dumped_i.delete();
    dumped_q.delete();
    subtracted_i.delete();
    subtracted_q.delete();
    foreach (schedule[c]) begin
      @(negedge clk);
      seq_valid <= schedule[c].seq_valid;
      seq_first <= schedule[c].seq_first;
      despread_valid <= schedule[c].despread_valid;
      despread_first <= schedule[c].despread_first;
      despread_last <= schedule[c].despread_last;
      despread_x_i <= schedule[c].despread_x_i;
      despread_x_q <= schedule[c].despread_x_q;
      if (schedule[c].delay_load)
        tap_delay <= schedule[c].tap_delay;
      gen_valid <= schedule[c].gen_valid;
      gen_first <= schedule[c].gen_first;
      residual_valid <= schedule[c].residual_valid;
      residual_i <= schedule[c].residual_i;
      residual_q <= schedule[c].residual_q;
    end

    // compare
    if (dumped_i.size() != 24 || subtracted_i.size() != resource.len) begin
      $display("ERROR: %0d taps and %0d residual tones came out, want 24 and %0d", dumped_i.size(),
               subtracted_i.size(), resource.len);
      errors++;
      return;
    end
    for (int j = 0; j < 24; j++)
      if (dumped_i[j] != model.trace_acc_i[0][j] || dumped_q[j] != model.trace_acc_q[0][j]) begin
        $display("ERROR: tap %0d: lanes %0d %0d, model %0d %0d", j, dumped_i[j], dumped_q[j],
                 model.trace_acc_i[0][j], model.trace_acc_q[0][j]);
        errors++;
      end
    for (int n = 0; n < resource.len; n++)
      if (subtracted_i[n] != model_residual_i[resource.start + n]
          || subtracted_q[n] != model_residual_q[resource.start + n]) begin
        if (errors < 20)
          $display("ERROR: residual tone %0d: %0d %0d, model %0d %0d", resource.start + n,
                   subtracted_i[n], subtracted_q[n], model_residual_i[resource.start + n],
                   model_residual_q[resource.start + n]);
        errors++;
      end
    $display("resource M %0d u %0d v %0d n_cs %0d offset %0d start %0d: peak %0d, %0d kept, checked",
             resource.len, resource.u, resource.v, resource.ncs, resource.offset, resource.start,
             model.trace_peak[0], kept_count);
  endtask

  initial begin
    void'($urandom(71));
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    run_resource('{en: 1'b1, start: 0, len: 816, u: 7, v: 0, ncs: 3, offset: 10}, 816, 5, 0.0);
    run_resource('{en: 1'b1, start: 12, len: 408, u: 29, v: 1, ncs: 11, offset: 1015}, 700, 6, 0.5);
    run_resource('{en: 1'b1, start: 100, len: 36, u: 0, v: 0, ncs: 0, offset: 0}, 136, 3, 0.3);
    run_resource('{en: 1'b1, start: 300, len: 504, u: 13, v: 1, ncs: 6, offset: 512}, 816, 20, 0.5);
    run_resource('{en: 1'b1, start: 48, len: 768, u: 21, v: 0, ncs: 9, offset: 1000}, 816, 23, 0.7);

    if (errors != 0)
      $fatal(1, "FAIL chain: %0d errors", errors);
    $display("PASS chain %0d lanes: 5 resources against the model", LANES);
    $finish;
  end

endmodule
