module despread_tb;

  import cli_rsrp_pkg::DESPREAD_LATENCY;
  import lanes_golden_pkg::*;

  logic clk = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic signed [15:0] x_i = '0;
  logic signed [15:0] x_q = '0;
  logic signed [9:0] r_cos = '0;
  logic signed [9:0] r_sin = '0;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic signed [16:0] y_i;
  logic signed [16:0] y_q;

  always #0.5 clk = ~clk;

  despread dut (.*);

  // EXPECTED TONES
  typedef struct {
    int yi;
    int yq;
    bit first;
    bit last;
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
        if (latency != DESPREAD_LATENCY || out_first !== want.first || out_last !== want.last
            || int'(y_i) != want.yi || int'(y_q) != want.yq) begin
          if (errors < 20)
            $display("ERROR: tone %0d: got %0d %0d %0b%0b latency %0d, want %0d %0d %0b%0b", checked,
                     y_i, y_q, out_first, out_last, latency, want.yi, want.yq, want.first, want.last);
          errors++;
        end
        checked++;
      end
    end
    sample++;
  end

  function automatic int extreme_value();
    case ($urandom_range(3))
      0: return -32768;
      1: return 32767;
      2: return -32767;
      default: return $urandom_range(65535) - 32768;
    endcase
  endfunction

  task automatic run_pass(int tones, bit extremes, int gap_percent);
    int xi;
    int xq;
    int angle;
    int yi;
    int yq;
    for (int n = 0; n < tones; n++) begin
      xi = extremes ? extreme_value() : $urandom_range(65535) - 32768;
      xq = extremes ? extreme_value() : $urandom_range(65535) - 32768;
      angle = extremes ? 128 * $urandom_range(7) : $urandom_range(1023);
      despread(xi, xq, angle, yi, yq);
      expected.push_back('{yi: yi, yq: yq, first: n == 0, last: n == tones - 1});
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid <= 1'b0;
        in_first <= 1'b1;
        in_last <= 1'b1;
      end
      @(negedge clk);
      in_valid <= 1'b1;
      in_first <= n == 0;
      in_last <= n == tones - 1;
      x_i <= 16'(xi);
      x_q <= 16'(xq);
      r_cos <= 10'(cosine(angle));
      r_sin <= 10'(sine(angle));
    end
  endtask

  initial begin
    void'($urandom(23));
    repeat (DESPREAD_LATENCY + 2) @(negedge clk);
    watching = 1'b1;

    run_pass(816, 1'b0, 0);
    run_pass(300, 1'b1, 0);
    run_pass(36, 1'b0, 0);
    run_pass(500, 1'b0, 20);
    run_pass(400, 1'b1, 10);
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (DESPREAD_LATENCY + 3) @(negedge clk);

    if (errors != 0 || expected.size() != 0 || checked == 0)
      $fatal(1, "FAIL despread: %0d errors, %0d tones checked, %0d missing", errors, checked,
             expected.size());
    $display("PASS despread: %0d tones checked", checked);
    $finish;
  end

endmodule
