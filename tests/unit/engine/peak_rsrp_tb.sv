module peak_rsrp_tb;

  import cli_rsrp_model_pkg::*;
  import engine_stimulus_pkg::*;

  localparam int LANES = 8;
  localparam int TAPS_LEAD = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [6:0] index = '0;
  logic [9:0] offset = '0;
  logic dump_valid = 1'b0;
  logic [LANES-1:0][27:0] dump_i;
  logic [LANES-1:0][27:0] dump_q;
  logic dump_saturated = 1'b0;
  logic tap_write_valid;
  logic [4:0] tap_write_index;
  logic [27:0] tap_write_i;
  logic [27:0] tap_write_q;
  logic taps_soon;
  logic taps_valid;
  logic [2:0] tap_enable;
  logic [2:0][9:0] tap_delay;
  logic [2:0][21:0] tap_i;
  logic [2:0][21:0] tap_q;
  logic result_valid;
  logic [31:0] rsrp;
  logic [4:0] peak;
  logic below_kept;
  logic above_kept;
  logic saturated;

  always #1 clk = !clk;

  peak_rsrp #(.LANES(LANES), .TAPS_LEAD(TAPS_LEAD)) dut (.*, .scan_en(1'b0));

  cli_rsrp_model model;
  int errors = 0;
  int checks = 0;
  int sizes [4] = '{0, 0, 0, 0};
  longint cycle = 0;
  longint soon_cycle;
  longint valid_cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  // PROFILE WRITES
  int current = 0;
  always @(posedge clk)
    if (tap_write_valid) begin
      checks++;
      if (tap_write_i !== model.trace_acc_i[current][tap_write_index][27:0]
          || tap_write_q !== model.trace_acc_q[current][tap_write_index][27:0]) begin
        $display("ERROR: resource %0d tap %0d written %h %h", current, tap_write_index, tap_write_i,
                 tap_write_q);
        errors++;
      end
    end

  task automatic run_resource(int r, int len, int off);
    current = r;
    @(negedge clk);
    start = 1'b1;
    index = 7'(len / 12);
    offset = 10'(off);
    @(negedge clk);
    start = 1'b0;
    for (int p = 0; p < 24 / LANES; p++) begin
      repeat (len) @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        dump_i[l] = model.trace_acc_i[r][p * LANES + l][27:0];
        dump_q[l] = model.trace_acc_q[r][p * LANES + l][27:0];
      end
      dump_valid = 1'b1;
      @(negedge clk);
      dump_valid = 1'b0;
    end
    soon_cycle = -1;
    while (!taps_valid) begin
      @(negedge clk);
      if (taps_soon && soon_cycle < 0)
        soon_cycle = cycle;
    end
    valid_cycle = cycle;
    while (!result_valid)
      @(negedge clk);
    checks++;
    sizes[model.trace_kept_count[r]]++;
    if (valid_cycle - soon_cycle != TAPS_LEAD)
      $display("NOTE: resource %0d taps_soon %0d cycles ahead", r, valid_cycle - soon_cycle);
    if (peak != 5'(model.trace_peak[r]) || rsrp != model.trace_rsrp[r][31:0]) begin
      $display("ERROR: resource %0d peak %0d/%0d rsrp %0d/%0d", r, peak, model.trace_peak[r], rsrp,
               model.trace_rsrp[r]);
      errors++;
    end
    for (int k = 0; k < 3; k++) begin
      if (tap_enable[k] != (k < model.trace_kept_count[r])) begin
        $display("ERROR: resource %0d enable %b", r, tap_enable);
        errors++;
      end
      if (k < model.trace_kept_count[r]) begin
        if (tap_i[k] != model.trace_h_i[r][k][21:0] || tap_q[k] != model.trace_h_q[r][k][21:0]
            || tap_delay[k] != 10'((off + model.trace_kept[r][k]) % 1024)) begin
          $display("ERROR: resource %0d tap %0d h %0d %0d expected %0d %0d", r, k, $signed(tap_i[k]),
                   $signed(tap_q[k]), model.trace_h_i[r][k], model.trace_h_q[r][k]);
          errors++;
        end
      end
    end
  endtask

  initial begin
    res_cfg_t cfg [5];
    path_t paths [$];
    int tone_i [];
    int tone_q [];
    int residual_i [];
    int residual_q [];
    report_t reports [$];
    int lengths [6] = '{36, 408, 816, 120, 504, 720};

    model = new(LANES);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int test = 0; test < 36; test++) begin
      int len;
      len = lengths[test % 6];
      for (int r = 0; r < 5; r++)
        cfg[r] = '{en: 1'b0, start: 0, len: 36, u: 0, v: 0, ncs: 0, offset: 0};
      cfg[0] = '{en: 1'b1, start: 816 - len, len: len, u: (test * 7) % 30, v: test % 2, ncs: test % 12,
                 offset: (test * 97) % 1024};
      if (!model.commit(cfg))
        $fatal(1, "commit refused");
      paths = {};
      paths.push_back('{resource: 0, amplitude: 2000.0 + 900.0 * test, delay: real'(cfg[0].offset)
                       + 3.0 + real'(test % 17) + real'(test % 4) * 0.25, phase: 0.1 * test});
      if (test % 3 == 2)
        paths.push_back('{resource: 0, amplitude: 1500.0, delay: real'(cfg[0].offset) + 11.6, phase: 0.3});
      make_tones(cfg, paths, 816, 300.0, test + 1, tone_i, tone_q);
      model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
      run_resource(0, len, cfg[0].offset);
    end

    $display("peak_rsrp: %0d checks, kept sizes 1/2/3: %0d/%0d/%0d, %0d errors", checks, sizes[1], sizes[2],
             sizes[3], errors);
    if (errors != 0 || sizes[1] == 0 || sizes[2] == 0 || sizes[3] == 0)
      $fatal(1, "peak_rsrp FAILED");
    $display("peak_rsrp PASSED");
    $finish;
  end

endmodule
