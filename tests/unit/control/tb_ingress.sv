`timescale 1ps / 1ps

module tb_ingress;

  localparam int CLK_HALF = 509;

  logic clk = 1'b0;
  logic rst_n_port = 1'b0;
  logic rst_n;

  always #(CLK_HALF) clk = !clk;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_port),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // INGRESS

  logic        tone_valid = 1'b0;
  logic        tone_first = 1'b0;
  logic        tone_last = 1'b0;
  logic [31:0] tone_data = 32'd0;
  logic        ingress_ready;
  logic        tone_ready;
  logic        ing_wr_en;
  logic        ing_wr_set;
  logic [9:0]  ing_wr_tone;
  logic [31:0] ing_wr_data;
  logic        ing_sym_done;
  logic        ing_sym_set;
  logic [9:0]  ing_sym_count;
  logic        eng_set_release = 1'b0;
  logic        eng_set_release_set = 1'b0;
  logic        act_valid = 1'b0;
  logic        framing_err;
  logic        overrun_err;

  tone_ingress u_tone_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .tone_valid          (tone_valid),
    .tone_first          (tone_first),
    .tone_last           (tone_last),
    .tone_data           (tone_data),
    .tone_ready          (ingress_ready),
    .ing_wr_en           (ing_wr_en),
    .ing_wr_set          (ing_wr_set),
    .ing_wr_tone         (ing_wr_tone),
    .ing_wr_data         (ing_wr_data),
    .ing_sym_done        (ing_sym_done),
    .ing_sym_set         (ing_sym_set),
    .ing_sym_count       (ing_sym_count),
    .eng_set_release     (eng_set_release),
    .eng_set_release_set (eng_set_release_set),
    .act_valid           (act_valid),
    .framing_err         (framing_err),
    .overrun_err         (overrun_err)
  );

  // As in the top
  assign tone_ready = ingress_ready && rst_n_port;

  // REPORT QUEUE

  logic        eng_rpt_push = 1'b0;
  logic [63:0] eng_rpt_data = 64'd0;
  logic [2:0]  rpt_free;
  logic        fifo_valid;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;

  report_fifo u_report_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .eng_rpt_push (eng_rpt_push),
    .eng_rpt_data (eng_rpt_data),
    .rpt_free     (rpt_free),
    .rpt_valid    (fifo_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data)
  );

  assign rpt_valid = fifo_valid && rst_n_port;

  // CHECKING

  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Reference of the ingress, stepped on every rising edge
  typedef struct {
    bit       set;
    int       tone;
    bit [31:0] data;
  } write_t;

  typedef struct {
    bit set;
    int count;
  } handover_t;

  bit        model_open = 1'b0;
  bit        model_measured = 1'b0;
  bit        model_set = 1'b0;
  bit [1:0]  model_busy = 2'b00;   // claimed by the ingress or held by the engine
  bit [1:0]  engine_held = 2'b00;
  int        model_count = 0;
  write_t    expected_writes [$];
  handover_t expected_handovers [$];
  int        expected_framing = 0;
  int        expected_overrun = 0;
  int        seen_framing = 0;
  int        seen_overrun = 0;
  int        tones_taken = 0;
  int        symbols_done = 0;
  bit        model_enabled = 1'b0;

  // Bench inputs change just after the rising edge, and everything is sampled at the falling edge
  bit        sampled_take;
  bit        sampled_first;
  bit        sampled_last;
  bit [31:0] sampled_data;
  bit        sampled_active;
  bit        sampled_release;
  bit        sampled_release_set;

  always @(negedge clk) begin
    sampled_take = tone_valid && tone_ready;
    sampled_first = tone_first;
    sampled_last = tone_last;
    sampled_data = tone_data;
    sampled_active = act_valid;
    sampled_release = eng_set_release;
    sampled_release_set = eng_set_release_set;
  end

  always @(posedge clk) begin
    bit take;
    take = sampled_take;

    // Outputs registered at the previous edge
    if (rst_n) begin
      if (ing_wr_en) begin
        if (expected_writes.size() == 0) begin
          fail("unexpected residual write");
        end else begin
          write_t expected;
          expected = expected_writes.pop_front();
          if (ing_wr_set != expected.set || int'(ing_wr_tone) != expected.tone || ing_wr_data != expected.data) begin
            fail($sformatf("write set %0d tone %0d, expected set %0d tone %0d", ing_wr_set, ing_wr_tone,
                           expected.set, expected.tone));
          end
        end
      end
      if (ing_sym_done) begin
        if (expected_handovers.size() == 0) begin
          fail("unexpected handover");
        end else begin
          handover_t expected;
          expected = expected_handovers.pop_front();
          if (ing_sym_set != expected.set || int'(ing_sym_count) != expected.count) begin
            fail($sformatf("handover set %0d count %0d, expected set %0d count %0d", ing_sym_set,
                           ing_sym_count, expected.set, expected.count));
          end
          if (expected_writes.size() != 0) begin
            fail("handover before the last write");
          end
        end
        symbols_done++;
      end
      seen_framing += int'(framing_err);
      seen_overrun += int'(overrun_err);
    end

    if (!rst_n) begin
      model_open = 1'b0;
      model_measured = 1'b0;
      model_busy = 2'b00;
      engine_held = 2'b00;
      expected_writes.delete();
      expected_handovers.delete();
    end else begin
      // A set released at this edge is taken only from the next edge on
      bit [1:0] busy_before;
      busy_before = model_busy;
      if (sampled_release) begin
        model_busy[sampled_release_set] = 1'b0;
        engine_held[sampled_release_set] = 1'b0;
      end
      if (take) begin
        tones_taken++;
        if (sampled_first) begin
          if (model_open) begin
            expected_framing++;
          end
          if (sampled_active) begin
            if (!(model_open && model_measured)) begin
              model_set = busy_before[0] ? 1'b1 : 1'b0;
              if (busy_before[model_set] || engine_held[model_set]) begin
                fail("first tone accepted with both sets busy");
              end
            end
            model_busy[model_set] = 1'b1;
            expected_writes.push_back('{set: model_set, tone: 0, data: sampled_data});
          end
          model_measured = sampled_active;
          model_open = 1'b1;
          model_count = 1;
        end else if (!model_open) begin
          expected_framing++;
        end else begin
          if (model_count >= 816) begin
            expected_overrun++;
          end else begin
            if (model_measured) begin
              expected_writes.push_back('{set: model_set, tone: model_count, data: sampled_data});
            end
            model_count++;
          end
        end
        if (model_open && sampled_last) begin
          model_open = 1'b0;
          if (model_measured) begin
            expected_handovers.push_back('{set: model_set, count: model_count});
            engine_held[model_set] = 1'b1;
          end
        end
      end
    end
  end

  // Ready only falls between symbols with both sets taken, and rises one cycle after the reset
  bit out_of_reset = 1'b0;
  int stalled_cycles = 0;

  always @(negedge clk) begin
    if (rst_n && out_of_reset && !ingress_ready) begin
      stalled_cycles++;
    end
    if (rst_n && !out_of_reset && ingress_ready) begin
      fail("tone_ready high in the cycle the reset releases");
    end
    if (rst_n && out_of_reset && rst_n_port && model_enabled) begin
      if (ingress_ready != (model_open || model_busy != 2'b11)) begin
        fail($sformatf("tone_ready %0d with open %0d busy %b", ingress_ready, model_open, model_busy));
      end
    end
    out_of_reset = rst_n;
  end

  // Engine stand-in: holds each handed-over set for a random time
  int hold_min = 0;
  int hold_max = 0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      eng_set_release = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (engine_held[s] && $urandom_range(0, hold_max) <= hold_min) begin
          eng_set_release = 1'b1;
          eng_set_release_set = 1'(s);
          break;
        end
      end
    end
  end

  // STIMULUS

  int gap_percent = 0;

  task automatic send_tone(input bit first, input bit last, input bit [31:0] data);
    tone_valid = 1'b1;
    tone_first = first;
    tone_last = last;
    tone_data = data;
    forever begin
      bit accepted;
      @(negedge clk);
      accepted = tone_ready;
      @(posedge clk);
      if (accepted) begin
        break;
      end
    end
    #1;
    tone_valid = 1'b0;
    while ($urandom_range(0, 99) < gap_percent) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic send_symbol(input int length, input int break_at = -1, input bit drop_first = 1'b0);
    for (int k = 0; k < length; k++) begin
      if (k == break_at) begin
        return;
      end
      send_tone(k == 0 && !drop_first, k == length - 1, $urandom);
    end
  endtask

  task automatic drain();
    tone_valid = 1'b0;
    repeat (20) @(posedge clk);
    #1;
  endtask

  task automatic check_counts();
    drain();
    if (expected_writes.size() != 0 || expected_handovers.size() != 0) begin
      fail($sformatf("%0d writes and %0d handovers missing", expected_writes.size(), expected_handovers.size()));
    end
    if (seen_framing != expected_framing) begin
      fail($sformatf("%0d framing pulses, expected %0d", seen_framing, expected_framing));
    end
    if (seen_overrun != expected_overrun) begin
      fail($sformatf("%0d overrun pulses, expected %0d", seen_overrun, expected_overrun));
    end
  endtask

  task automatic test_framing();
    model_enabled = 1'b1;
    // No configuration: every tone is taken and dropped
    send_symbol(40);
    send_symbol(5, -1, 1'b1);
    drain();
    if (symbols_done != 0) begin
      fail("symbol handed over without a configuration");
    end

    // Configuration arriving inside a symbol: that symbol is dropped whole
    fork
      send_symbol(60);
      begin
        repeat (20) @(posedge clk);
        #1;
        act_valid = 1'b1;
      end
    join
    drain();
    if (symbols_done != 0) begin
      fail("symbol started before the configuration handed over");
    end

    hold_min = 0;
    hold_max = 0;
    for (int n = 0; n < 200; n++) begin
      gap_percent = $urandom_range(0, 2) * 20;
      case ($urandom_range(0, 5))
        0: send_symbol($urandom_range(1, 40), -1, 1'b1);
        1: send_symbol($urandom_range(2, 60), $urandom_range(1, 30));
        default: send_symbol($urandom_range(1, 100));
      endcase
    end
    check_counts();
    if (expected_framing == 0) begin
      fail("no framing case ran");
    end
  endtask

  task automatic test_overrun();
    model_enabled = 1'b1;
    act_valid = 1'b1;
    hold_min = 0;
    hold_max = 0;
    send_symbol(816);
    send_symbol(817);
    send_symbol(1000);
    send_symbol(815);
    send_symbol(1);
    check_counts();
    if (expected_overrun != 185) begin
      fail("overrun cases did not run");
    end
  endtask

  task automatic test_handover();
    model_enabled = 1'b1;
    act_valid = 1'b1;

    // Slow engine: both sets fill and the stream waits
    for (int n = 0; n < 300; n++) begin
      hold_min = $urandom_range(0, 1);
      hold_max = $urandom_range(1, 200);
      gap_percent = $urandom_range(0, 1) * 10;
      if ($urandom_range(0, 9) == 0) begin
        send_symbol($urandom_range(2, 50), $urandom_range(1, 20));
      end else begin
        send_symbol($urandom_range(1, 120));
      end
    end
    check_counts();
    $display("stream waited %0d cycles for a free set over %0d symbols", stalled_cycles, symbols_done);
    if (stalled_cycles == 0) begin
      fail("both sets never busy");
    end

    // Reset in the middle of a symbol and with sets held
    for (int n = 0; n < 20; n++) begin
      fork
        begin
          send_symbol(300);
        end
        begin
          repeat ($urandom_range(10, 600)) @(posedge clk);
          #($urandom_range(1, 1000));
          rst_n_port = 1'b0;
        end
      join_any
      disable fork;
      tone_valid = 1'b0;
      repeat (32) @(posedge clk);
      #1;
      rst_n_port = 1'b1;
      repeat (4) @(posedge clk);
      #1;
      if (!ingress_ready) begin
        fail("tone_ready low after reset");
      end
      send_symbol(50);
      send_symbol(50);
      check_counts();
    end
  endtask

  // Transfers while rst_n is low never complete
  always @(posedge clk) begin
    if (!rst_n_port && (tone_ready || rpt_valid)) begin
      fail("stream handshake possible during reset");
    end
  end

  task automatic test_report_fifo();
    logic [63:0] expected [$];
    logic [63:0] held;
    bit          was_stalled;
    int          pushed;
    int          popped;

    pushed = 0;
    popped = 0;
    was_stalled = 1'b0;
    fork
      // Producer keeps to the free count, which already counts every earlier push
      begin
        while (pushed < 3000) begin
          @(posedge clk);
          #1;
          eng_rpt_push = 1'b0;
          if (rpt_free != 3'd0 && $urandom_range(0, 2) != 0) begin
            eng_rpt_push = 1'b1;
            eng_rpt_data = {$urandom, $urandom};
            expected.push_back(eng_rpt_data);
            pushed++;
          end
        end
        @(posedge clk);
        #1;
        eng_rpt_push = 1'b0;
      end
      // Consumer with random back-pressure, sampling at the falling edge
      begin
        while (popped < 3000) begin
          @(posedge clk);
          #1;
          rpt_ready = $urandom_range(0, 3) != 0;
          if ($urandom_range(0, 500) == 0) begin
            rpt_ready = 1'b0;
            repeat (20) @(posedge clk);
            #1;
          end
          @(negedge clk);
          if (was_stalled && rpt_valid && rpt_data != held) begin
            fail("rpt_data changed while stalled");
          end
          if (rpt_free > 3'd4) begin
            fail("free count past the depth");
          end
          was_stalled = rpt_valid && !rpt_ready;
          held = rpt_data;
          if (rpt_valid && rpt_ready) begin
            if (expected.size() == 0 || rpt_data != expected[0]) begin
              fail("report out of order");
            end else begin
              void'(expected.pop_front());
            end
            popped++;
          end
        end
      end
    join
    @(posedge clk);
    #1;
    rpt_ready = 1'b0;
    repeat (3) @(negedge clk);
    if (rpt_valid || rpt_free != 3'd4) begin
      fail("queue not empty at the end");
    end
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "framing";
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n_port = 1'b1;
    repeat (4) @(posedge clk);
    #1;

    case (test_name)
      "framing": test_framing();
      "overrun": test_overrun();
      "handover": test_handover();
      "report_fifo": test_report_fifo();
      default: fail("unknown test");
    endcase

    drain();
    if (errors == 0) begin
      $display("PASS tb_ingress %s", test_name);
    end else begin
      $display("FAIL tb_ingress %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("FAIL tb_ingress: watchdog");
    $finish;
  end

endmodule
