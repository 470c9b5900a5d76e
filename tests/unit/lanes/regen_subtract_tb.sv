module regen_subtract_tb;

  import cli_rsrp_pkg::REGEN_AHEAD;
  import cli_rsrp_pkg::SUBTRACT_LATENCY;
  import lanes_golden_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic gen_valid = 1'b0;
  logic gen_first = 1'b0;
  logic signed [9:0] r_cos = '0;
  logic signed [9:0] r_sin = '0;
  logic [2:0] tap_enable = '0;
  logic [2:0][9:0] tap_delay = '0;
  logic [2:0][21:0] tap_i = '0;
  logic [2:0][21:0] tap_q = '0;
  logic x_valid = 1'b0;
  logic signed [15:0] x_i = '0;
  logic signed [15:0] x_q = '0;
  logic out_valid;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic out_saturated;

  always #0.5 clk = ~clk;

  regen_subtract dut (.*);

  // SCHEDULE
  // One entry per cycle. The regeneration of a tone is issued REGEN_AHEAD cycles before its residual.
  typedef struct packed {
    bit gen;
    bit first;
    bit [9:0] cos_value;
    bit [9:0] sin_value;
    bit [2:0] enable;
    bit [2:0][9:0] delay;
    bit [2:0][21:0] weight_i;
    bit [2:0][21:0] weight_q;
    bit residual;
    bit [15:0] xi;
    bit [15:0] xq;
  } slot_t;

  typedef struct {
    int out_i;
    int out_q;
    bit saturated;
  } tone_t;

  slot_t schedule [$];
  tone_t expected [$];
  int issued [$];
  int sample = 0;
  int errors = 0;
  int checked = 0;
  int saturated_tones = 0;

  always @(posedge clk) begin
    if (rst_n && x_valid)
      issued.push_back(sample);
    if (rst_n && out_valid === 1'b1) begin
      tone_t want;
      int latency;
      if (expected.size() == 0) begin
        $display("ERROR: output with nothing expected at sample %0d", sample);
        errors++;
      end else begin
        want = expected.pop_front();
        latency = sample - issued.pop_front();
        if (latency != SUBTRACT_LATENCY || int'(out_i) != want.out_i || int'(out_q) != want.out_q
            || out_saturated !== want.saturated) begin
          if (errors < 20)
            $display("ERROR: tone %0d: got %0d %0d %0b latency %0d, want %0d %0d %0b", checked, out_i,
                     out_q, out_saturated, latency, want.out_i, want.out_q, want.saturated);
          errors++;
        end
        checked++;
        saturated_tones += want.saturated;
      end
    end
    sample++;
  end

  function automatic int signed_value(int bits);
    return $urandom_range((1 << bits) - 1) - (1 << (bits - 1));
  endfunction

  // ONE SUBTRACT PASS
  // Modes: 0 random, 1 largest taps lined up at 45 degrees, 2 extreme residuals.
  task automatic plan_pass(int tones, bit [2:0] enable, int weight_bits, int mode, int gap_percent);
    int delay [3];
    int weight_i [3];
    int weight_q [3];
    int base;
    int angle;
    int xi;
    int xq;
    tone_t want;

    for (int k = 0; k < 3; k++)
      if (mode == 1) begin
        delay[k] = 128;
        weight_i[k] = 2097151;
        weight_q[k] = 2097151;
      end else begin
        delay[k] = $urandom_range(1023);
        weight_i[k] = signed_value(weight_bits);
        weight_q[k] = signed_value(weight_bits);
      end

    // the tail of the schedule still holds residual slots of the previous pass
    base = schedule.size() - REGEN_AHEAD;
    if (base < 0)
      base = 0;
    for (int n = 0; n < tones; n++) begin
      while (n > 0 && $urandom_range(99) < gap_percent)
        base++;
      while (schedule.size() <= base + REGEN_AHEAD)
        schedule.push_back('0);
      angle = $urandom_range(1023);
      xi = (mode == 2) ? ($urandom_range(1) ? 32767 : -32768) : signed_value(16);
      xq = (mode == 2) ? ($urandom_range(1) ? 32767 : -32768) : signed_value(16);
      schedule[base].gen = 1'b1;
      schedule[base].first = n == 0;
      schedule[base].cos_value = 10'(cosine(angle));
      schedule[base].sin_value = 10'(sine(angle));
      schedule[base].enable = n == 0 ? enable : 3'($urandom);
      for (int k = 0; k < 3; k++) begin
        schedule[base].delay[k] = 10'(n == 0 ? delay[k] : $urandom_range(1023));
        schedule[base].weight_i[k] = 22'(n == 0 ? weight_i[k] : signed_value(22));
        schedule[base].weight_q[k] = 22'(n == 0 ? weight_q[k] : signed_value(22));
      end
      schedule[base + REGEN_AHEAD].residual = 1'b1;
      schedule[base + REGEN_AHEAD].xi = 16'(xi);
      schedule[base + REGEN_AHEAD].xq = 16'(xq);
      regenerate(weight_i, weight_q, enable, delay, n, angle, xi, xq, want.out_i, want.out_q,
                 want.saturated);
      expected.push_back(want);
      base++;
    end
  endtask

  task automatic plan_idle(int cycles);
    repeat (cycles)
      schedule.push_back('0);
  endtask

  task automatic play();
    foreach (schedule[c]) begin
      @(negedge clk);
      gen_valid <= schedule[c].gen;
      gen_first <= schedule[c].first;
      r_cos <= schedule[c].cos_value;
      r_sin <= schedule[c].sin_value;
      tap_enable <= schedule[c].enable;
      tap_delay <= schedule[c].delay;
      tap_i <= schedule[c].weight_i;
      tap_q <= schedule[c].weight_q;
      x_valid <= schedule[c].residual;
      x_i <= schedule[c].xi;
      x_q <= schedule[c].xq;
    end
    @(negedge clk);
    gen_valid <= 1'b0;
    x_valid <= 1'b0;
  endtask

  initial begin
    void'($urandom(51));
    plan_idle(2);
    plan_pass(816, 3'b111, 19, 0, 0);
    plan_pass(36, 3'b010, 22, 0, 0);
    plan_idle(4);
    plan_pass(408, 3'b011, 20, 0, 10);
    plan_pass(408, 3'b110, 21, 0, 0);
    plan_pass(100, 3'b101, 22, 0, 0);
    plan_pass(64, 3'b111, 22, 1, 0);
    plan_pass(300, 3'b111, 22, 2, 20);
    plan_pass(200, 3'b000, 22, 2, 0);
    plan_pass(816, 3'b111, 22, 0, 3);
    plan_idle(REGEN_AHEAD + SUBTRACT_LATENCY + 3);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    play();

    if (errors != 0 || expected.size() != 0 || checked == 0 || saturated_tones == 0)
      $fatal(1, "FAIL regen_subtract: %0d errors, %0d tones checked, %0d saturated, %0d missing", errors,
             checked, saturated_tones, expected.size());
    $display("PASS regen_subtract: %0d tones checked, %0d of them saturated", checked, saturated_tones);
    $finish;
  end

endmodule
