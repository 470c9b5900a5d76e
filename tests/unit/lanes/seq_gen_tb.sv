module seq_gen_tb;

  import cli_rsrp_pkg::SEQ_LATENCY;
  import lanes_golden_pkg::*;
  import cli_rsrp_model_pkg::*;

  logic clk = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [9:0] nzc = '0;
  logic [9:0] q = '0;
  logic [19:0] recip = '0;
  logic [3:0] ncs = '0;
  logic out_valid;
  logic out_first;
  logic signed [9:0] out_cos;
  logic signed [9:0] out_sin;

  always #0.5 clk = ~clk;

  seq_gen dut (.*);

  // OUTPUT TIMING
  // The generator carries no valid or first flag, so the bench delays its own by SEQ_LATENCY.
  logic [SEQ_LATENCY-1:0] valid_line = '0;
  logic [SEQ_LATENCY-1:0] first_line = '0;

  always @(posedge clk) begin
    valid_line <= {valid_line[SEQ_LATENCY-2:0], in_valid};
    first_line <= {first_line[SEQ_LATENCY-2:0], in_valid & in_first};
  end

  assign out_valid = valid_line[SEQ_LATENCY-1];
  assign out_first = first_line[SEQ_LATENCY-1];

  // EXPECTED TONES
  typedef struct {
    int cos_value;
    int sin_value;
    bit first;
  } tone_t;

  tone_t expected [$];
  int issued [$];
  int sample = 0;
  int errors = 0;
  int checked = 0;
  bit watching = 1'b0;

  always @(posedge clk) begin
    if (in_valid)
      issued.push_back(sample);
    if (watching && out_valid === 1'b1) begin
      tone_t want;
      int latency;
      if (expected.size() == 0) begin
        $display("ERROR: output with nothing expected at sample %0d", sample);
        errors++;
      end else begin
        want = expected.pop_front();
        latency = sample - issued.pop_front();
        if (latency != SEQ_LATENCY || out_first !== want.first
            || int'(out_cos) != want.cos_value || int'(out_sin) != want.sin_value) begin
          if (errors < 20)
            $display("ERROR: tone %0d: got cos %0d sin %0d first %0b latency %0d, want %0d %0d %0b %0d",
                     checked, out_cos, out_sin, out_first, latency, want.cos_value, want.sin_value,
                     want.first, SEQ_LATENCY);
          errors++;
        end
        checked++;
      end
    end
    sample++;
  end

  // ONE SEQUENCE
  task automatic run_sequence(int len, int u, int v, int shift_step, int gap_percent);
    int prime;
    int root;
    int reciprocal;
    int phase;
    int phase_step;
    int count;
    int angle;
    int model_angle [];
    res_cfg_t config_word;

    constants(len, u, v, prime, root, reciprocal);
    config_word = '{en: 1'b1, start: 0, len: len, u: u, v: v, ncs: shift_step, offset: 0};
    cli_rsrp_model::sequence_angles(config_word, model_angle);
    begin
      int model_prime;
      int model_root;
      int model_reciprocal;
      cli_rsrp_model::constants(config_word, model_prime, model_root, model_reciprocal);
      if (model_prime != prime || model_root != root || model_reciprocal != reciprocal) begin
        $display("ERROR: constants of M %0d u %0d v %0d: %0d %0d %0d, model %0d %0d %0d", len, u, v,
                 prime, root, reciprocal, model_prime, model_root, model_reciprocal);
        errors++;
      end
    end

    phase = 0;
    phase_step = root;
    count = 0;
    for (int n = 0; n < len; n++) begin
      if (phase != zc_phase(prime, root, n)) begin
        $display("ERROR: recurrence %0d differs from the closed form %0d at n %0d", phase,
                 zc_phase(prime, root, n), n);
        errors++;
      end
      angle = sequence_angle(phase, reciprocal, shift_step, n);
      if (angle != model_angle[n]) begin
        if (errors < 20)
          $display("ERROR: angle %0d differs from the model's %0d at n %0d", angle, model_angle[n], n);
        errors++;
      end
      expected.push_back('{cos_value: cosine(angle), sin_value: sine(angle), first: n == 0});

      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid <= 1'b0;
        in_first <= 1'b0;
      end
      @(negedge clk);
      in_valid <= 1'b1;
      in_first <= n == 0;
      nzc <= n == 0 ? 10'(prime) : 10'($urandom);
      q <= n == 0 ? 10'(root) : 10'($urandom);
      recip <= n == 0 ? 20'(reciprocal) : 20'($urandom);
      ncs <= n == 0 ? 4'(shift_step) : 4'($urandom);

      count++;
      if (count == prime) begin
        count = 0;
        phase = 0;
        phase_step = root;
      end else begin
        phase = (phase + phase_step) % prime;
        phase_step = (phase_step + root) % prime;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end
  endtask

  // SINE TABLE AGAINST THE MODEL
  task automatic check_sine();
    for (int a = 0; a < 1024; a++)
      if (sine(a) != cli_rsrp_model::sine(a) || cosine(a) != cli_rsrp_model::cosine(a)) begin
        $display("ERROR: sine or cosine of %0d differs from the model", a);
        errors++;
      end
  endtask

  initial begin
    void'($urandom(11));
    check_sine();
    idle(SEQ_LATENCY + 2);
    watching = 1'b1;

    run_sequence(36, 0, 0, 0, 0);
    run_sequence(48, 5, 1, 3, 0);
    run_sequence(816, 29, 1, 11, 0);
    idle(3);
    run_sequence(816, 0, 0, 0, 10);
    run_sequence(408, 17, 0, 7, 0);
    run_sequence(120, 29, 0, 5, 30);
    idle(1);
    run_sequence(600, 13, 1, 1, 0);
    run_sequence(72, 2, 1, 11, 0);
    run_sequence(792, 22, 1, 6, 5);
    run_sequence(540, 9, 0, 4, 0);
    for (int k = 0; k < 12; k++)
      run_sequence(12 * $urandom_range(68, 3), $urandom_range(29), $urandom_range(1),
                   $urandom_range(11), $urandom_range(1) * 20);
    idle(SEQ_LATENCY + 4);

    if (errors != 0 || expected.size() != 0 || checked == 0)
      $fatal(1, "FAIL seq_gen: %0d errors, %0d tones checked, %0d missing", errors, checked,
             expected.size());
    $display("PASS seq_gen: %0d tones checked", checked);
    $finish;
  end

endmodule
