module lane_array_tb #(
  parameter int LANES = 8
);

  import cli_rsrp_pkg::LANE_LATENCY;
  import lanes_golden_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic signed [16:0] y_i = '0;
  logic signed [16:0] y_q = '0;
  logic [LANES-1:0][9:0] tap_delay = '0;
  logic dump_valid;
  logic [LANES-1:0][27:0] dump_i;
  logic [LANES-1:0][27:0] dump_q;
  logic dump_saturated;

  always #0.5 clk = ~clk;

  lane_array #(.LANES(LANES)) dut (.*);

  // EXPECTED DUMPS
  typedef struct {
    longint sum_i [LANES];
    longint sum_q [LANES];
    bit saturated;
  } dump_t;

  dump_t expected [$];
  dump_t held;
  bit have_held = 1'b0;
  int lasts [$];
  int sample = 0;
  int errors = 0;
  int dumps = 0;
  int saturated_dumps = 0;

  always @(posedge clk) begin
    if (rst_n && in_valid && in_last)
      lasts.push_back(sample);
    if (rst_n && dump_valid === 1'b1) begin
      int latency;
      if (expected.size() == 0) begin
        $display("ERROR: dump with nothing expected at sample %0d", sample);
        errors++;
      end else begin
        held = expected.pop_front();
        have_held = 1'b1;
        latency = sample - lasts.pop_front();
        if (latency != LANE_LATENCY) begin
          $display("ERROR: dump %0d came %0d cycles after the last tone, want %0d", dumps, latency,
                   LANE_LATENCY);
          errors++;
        end
        if (dump_saturated !== held.saturated) begin
          $display("ERROR: dump %0d saturation flag %0b, want %0b", dumps, dump_saturated,
                   held.saturated);
          errors++;
        end
        dumps++;
        saturated_dumps += held.saturated;
      end
    end
    if (rst_n && have_held)
      for (int l = 0; l < LANES; l++)
        if (longint'($signed(dump_i[l])) != held.sum_i[l]
            || longint'($signed(dump_q[l])) != held.sum_q[l]) begin
          if (errors < 20)
            $display("ERROR: sample %0d lane %0d dump %0d %0d, want %0d %0d", sample, l,
                     $signed(dump_i[l]), $signed(dump_q[l]), held.sum_i[l], held.sum_q[l]);
          errors++;
        end
    sample++;
  end

  // TONE DATA
  function automatic int pick(int mode, int n, int tones);
    case (mode)
      0: return $urandom_range(131071) - 65536;
      1: return $urandom_range(92682) - 46341;
      2: return (n < tones * 9 / 10) ? 65535 : -65536;
      3: return $urandom_range(1) ? 65535 : -65536;
      default: return -65536;
    endcase
  endfunction

  // ONE PASS
  // A pass of `tones` tones over taps start_tap .. start_tap + LANES - 1 of the window at `offset`.
  task automatic run_pass(int tones, int offset, int start_tap, int mode, int gap_percent);
    int yi [];
    int yq [];
    int delay [LANES];
    dump_t want;
    longint sum;
    int pi;
    int pq;

    yi = new[tones];
    yq = new[tones];
    for (int n = 0; n < tones; n++) begin
      yi[n] = pick(mode, n, tones);
      yq[n] = (mode == 2) ? 0 : pick(mode, n, tones);
    end
    want.saturated = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      delay[l] = (offset + start_tap + l) & 1023;
      want.sum_i[l] = 0;
      want.sum_q[l] = 0;
      for (int n = 0; n < tones; n++) begin
        lane_term(yi[n], yq[n], delay[l], n, pi, pq);
        sum = want.sum_i[l] + pi;
        want.sum_i[l] = clamp(sum, 28);
        want.saturated |= want.sum_i[l] != sum;
        sum = want.sum_q[l] + pq;
        want.sum_q[l] = clamp(sum, 28);
        want.saturated |= want.sum_q[l] != sum;
      end
    end
    expected.push_back(want);

    for (int n = 0; n < tones; n++) begin
      while (n > 0 && $urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid <= 1'b0;
        in_first <= 1'b1;
        in_last <= 1'b1;
        tap_delay <= {LANES{10'($urandom)}};
      end
      @(negedge clk);
      in_valid <= 1'b1;
      in_first <= n == 0;
      in_last <= n == tones - 1;
      y_i <= 17'(yi[n]);
      y_q <= 17'(yq[n]);
      for (int l = 0; l < LANES; l++)
        tap_delay[l] <= (n == 0) ? 10'(delay[l]) : 10'($urandom);
    end
  endtask

  // ALL PASSES OF ONE RESOURCE, BACK TO BACK
  task automatic run_resource(int tones, int offset, int mode, int gap_percent);
    for (int p = 0; p < 24 / LANES; p++)
      run_pass(tones, offset, p * LANES, mode, gap_percent);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end
  endtask

  // A reset in the middle of a pass, which then gives no dump
  task automatic interrupted_pass(int tones);
    for (int n = 0; n < tones; n++) begin
      @(negedge clk);
      in_valid <= 1'b1;
      in_first <= n == 0;
      in_last <= 1'b0;
      y_i <= 17'($urandom);
      y_q <= 17'($urandom);
    end
    @(negedge clk);
    in_valid <= 1'b0;
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    void'($urandom(37 + LANES));
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    idle(2);

    run_resource(816, 1010, 1, 0);
    run_resource(36, 0, 0, 0);
    idle(5);
    run_resource(408, 517, 0, 15);
    run_pass(2600, 0, 0, 2, 0);
    run_pass(2600, 0, 0, 4, 0);
    run_pass(2000, 0, 0, 3, 5);
    run_resource(816, 3, 3, 0);
    interrupted_pass(100);
    run_resource(120, 900, 1, 0);
    run_pass(1, 5, 0, 0, 0);
    run_pass(2, 5, 0, 0, 0);
    run_resource(816, 200, 0, 0);
    idle(LANE_LATENCY + 3);

    if (errors != 0 || expected.size() != 0 || dumps == 0 || saturated_dumps == 0)
      $fatal(1, "FAIL lane_array %0d lanes: %0d errors, %0d dumps, %0d saturated, %0d missing", LANES,
             errors, dumps, saturated_dumps, expected.size());
    $display("PASS lane_array %0d lanes: %0d dumps checked, %0d of them saturated", LANES, dumps,
             saturated_dumps);
    $finish;
  end

endmodule
