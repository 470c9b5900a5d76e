module cli_rsrp_tb;

  import cli_rsrp_model_pkg::*;
  import cli_rsrp_tb_pkg::*;

  // CLOCKS AND RESETS
  // Inputs change a little after the clock edge that launches them, so no process race at the edge decides
  // which value the design samples.
  localparam real SKEW = 0.05;
  real clk_period = 1.01725;
  real hclk_period = 2.5;
  real hclk_phase = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // DESIGN PORTS
  logic tone_valid = 1'b0;
  logic tone_first = 1'b0;
  logic tone_last = 1'b0;
  logic [31:0] tone_data = 32'd0;
  wire tone_ready;
  wire rpt_valid;
  logic rpt_ready = 1'b1;
  wire [63:0] rpt_data;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  wire ahb_hready;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // the only slave on the bus, so its own hreadyout is the bus hready
  assign ahb_hready = ahb_hreadyout;

  cli_rsrp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tone_valid    (tone_valid),
    .tone_first    (tone_first),
    .tone_last     (tone_last),
    .tone_data     (tone_data),
    .tone_ready    (tone_ready),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "random";
  int seed = 1;
  scoreboard board = null;
  int lanes = 8;
  config_set pending = null;     // what the pending registers should hold
  int current_tag = 0;           // configuration tag of the latest copy
  bit cfg_active = 1'b0;
  longint clk_cycles = 0;
  longint hclk_cycles = 0;
  bit started = 1'b0;            // both resets have been released once
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  bit stream_abort = 1'b0;
  bit stream_busy = 1'b0;
  bit reset_busy = 1'b0;
  int sink_mode = 0;             // 0 ready, 1 random, 2 long stalls, 3 held low, 4 held low but for a window
  longint sink_open_edge = -1;   // mode 4: rpt_ready from this clk edge until tone_ready is 1
  longint sink_close_edge = -1;  // mode 4: the clk edge at which tone_ready was 1
  int measured_total = 0;

  // observations that prove a run reached its case
  longint tone_stall_cycles = 0;
  int report_burst = 0;
  int report_burst_max = 0;
  int report_wait = 0;
  int report_wait_max = 0;
  int profile_words = 0;

  // CLOCK GENERATION
  task automatic run_clk();
    real high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    real low = clk_period - high;
    forever begin
      #(high) clk = 1'b1;
      #(low) clk = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  endtask

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge hclk)
    hclk_cycles <= hclk_cycles + 1;

  // TONE INGRESS AS THE SPECIFICATION DESCRIBES IT
  symbol_record open_symbol = null;
  bit open_measured = 1'b0;

  function automatic void ingest(bit [31:0] data, bit first, bit last);
    if (first) begin
      if (open_symbol != null)
        board.stream_errors[ERR_FRAMING] = 1'b1;
      open_symbol = new();
      open_measured = cfg_active;
    end
    else if (open_symbol == null) begin
      board.stream_errors[ERR_FRAMING] = 1'b1;
      return;
    end
    if (open_symbol.tone_i.size() < TONES) begin
      open_symbol.tone_i.push_back(int'($signed(data[31:16])));
      open_symbol.tone_q.push_back(int'($signed(data[15:0])));
    end
    else if (open_measured) begin
      board.stream_errors[ERR_OVERRUN] = 1'b1;
    end
    if (last) begin
      if (open_measured) begin
        board.add_symbol(open_symbol);
        measured_total++;
      end
      open_symbol = null;
    end
  endfunction

  // STREAM MONITORS
  bit [63:0] held_report = 64'd0;
  bit report_held = 1'b0;
  bit ready_since_reset = 1'b0;  // tone_ready has risen since rst_n
  int held_cycles = 0;
  longint held_edge = 0;         // clk edge of the latest held cycle
  longint taken_edge = 0;        // clk edge of the latest tone transfer
  longint report_edge = 0;       // clk edge of the latest report transfer
  int reset_offer_cycles = 0;    // a first tone offered during rst_n
  int release_offer_cycles = 0;  // and after it, before tone_ready rises

  always @(posedge clk) begin
    if (board != null) begin
      if (!rst_n) begin
        if (tone_ready !== 1'b0)
          fail("tone_ready is not low during rst_n");
        if (rpt_valid !== 1'b0)
          fail("rpt_valid is not low during rst_n");
        report_held <= 1'b0;
        ready_since_reset = 1'b0;
        if (tone_valid === 1'b1 && tone_first === 1'b1)
          reset_offer_cycles++;
      end
      else begin
        if (started && $isunknown({tone_ready, rpt_valid}))
          fail($sformatf("unknown tone_ready %b or rpt_valid %b", tone_ready, rpt_valid));
        board.model.ingress_cycle(tone_valid === 1'b1, tone_first === 1'b1, tone_ready === 1'b1, open_symbol != null,
                                  !ready_since_reset);
        if (tone_valid === 1'b1 && tone_first === 1'b1 && tone_ready === 1'b0 && open_symbol == null) begin
          if (ready_since_reset) begin
            held_cycles++;
            held_edge = clk_cycles + 1;
          end
          else
            release_offer_cycles++;
        end
        if (tone_ready === 1'b1)
          ready_since_reset = 1'b1;
        if (tone_valid && tone_ready) begin
          ingest(tone_data, tone_first, tone_last);
          taken_edge = clk_cycles + 1;
        end
        if (tone_valid && !tone_ready)
          tone_stall_cycles++;

        if (rpt_valid) begin
          if ($isunknown(rpt_data))
            fail($sformatf("unknown bits in rpt_data %h", rpt_data));
          if (report_held && rpt_data !== held_report)
            fail($sformatf("rpt_data changed from %h to %h while waiting for rpt_ready", held_report, rpt_data));
        end
        report_held <= rpt_valid && !rpt_ready;
        held_report <= rpt_data;

        if (rpt_valid && rpt_ready) begin
          board.on_report(rpt_data, real'(clk_cycles));
          report_edge = clk_cycles + 1;
          report_burst++;
          report_wait = 0;
          if (report_burst > report_burst_max)
            report_burst_max = report_burst;
        end
        else begin
          report_burst = 0;
          if (rpt_valid) begin
            report_wait++;
            if (report_wait > report_wait_max)
              report_wait_max = report_wait;
          end
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("during hresetn hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    else if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("unknown hreadyout %b or hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(negedge hresetn) begin
    #0.002;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("hresetn asserted, hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // REPORT SINK
  int stall_left = 0;
  int run_left = 0;

  always @(posedge clk) begin
    case (sink_mode)
      0: rpt_ready <= #(SKEW) 1'b1;
      1: rpt_ready <= #(SKEW) chance(60);
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          rpt_ready <= #(SKEW) 1'b0;
        end
        else if (run_left > 0) begin
          run_left--;
          rpt_ready <= #(SKEW) chance(80);
        end
        else if (chance(50)) begin
          stall_left = random_range(1500, 5000);
        end
        else begin
          run_left = random_range(20, 400);
        end
      end
      4: begin
        if (sink_open_edge >= 0 && clk_cycles + 1 >= sink_open_edge && tone_ready === 1'b1) begin
          sink_open_edge = -1;
          sink_close_edge = clk_cycles + 1;
        end
        rpt_ready <= #(SKEW) sink_open_edge >= 0 && clk_cycles + 1 >= sink_open_edge;
      end
      default: rpt_ready <= #(SKEW) 1'b0;
    endcase
  end

  // AHB MASTER





  // Runs transfers back to back from the current hclk edge; the caller holds the lock.
  task automatic ahb_pipeline(ref ahb_op_t ops [$]);
    bit error_cycle;
    int waits;
    for (int i = 0; i <= ops.size(); i++) begin
      if (i < ops.size()) begin
        ahb_hsel <= #(SKEW) ops[i].sel;
        ahb_htrans <= #(SKEW) ops[i].trans;
        ahb_haddr <= #(SKEW) ops[i].addr;
        ahb_hwrite <= #(SKEW) ops[i].write;
        ahb_hsize <= #(SKEW) ops[i].size;
      end
      else begin
        ahb_hsel <= #(SKEW) 1'b0;
        ahb_htrans <= #(SKEW) 2'b00;
        ahb_hwrite <= #(SKEW) 1'b0;
      end
      if (i > 0 && ops[i - 1].write)
        ahb_hwdata <= #(SKEW) ops[i - 1].wdata;
      error_cycle = 1'b0;
      waits = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          for (int j = (i > 0) ? i - 1 : 0; j < ops.size(); j++)
            ops[j].aborted = 1'b1;
          ahb_hsel <= #(SKEW) 1'b0;
          ahb_htrans <= #(SKEW) 2'b00;
          ahb_hwrite <= #(SKEW) 1'b0;
          return;
        end
        if (ahb_hreadyout === 1'b1)
          break;
        if (ahb_hresp === 1'b1)
          error_cycle = 1'b1;
        else if (error_cycle)
          fail("hresp fell inside a two-cycle ERROR response");
        waits++;
        if (waits > 4000) begin
          fail($sformatf("AHB transfer to %h held hreadyout low for 4000 cycles", ops[(i > 0) ? i - 1 : 0].addr));
          for (int j = (i > 0) ? i - 1 : 0; j < ops.size(); j++)
            ops[j].aborted = 1'b1;
          return;
        end
      end
      if (i > 0) begin
        ops[i - 1].waits = waits;
        ops[i - 1].rdata = ahb_hrdata;
        ops[i - 1].error = (ahb_hresp === 1'b1);
        if (ops[i - 1].error && !error_cycle)
          fail($sformatf("ERROR response to %h without its first cycle", ops[i - 1].addr));
        if (!ops[i - 1].error && error_cycle)
          fail($sformatf("ERROR first cycle to %h ended OKAY", ops[i - 1].addr));
        if (!ops[i - 1].error && !ops[i - 1].write && $isunknown(ahb_hrdata))
          fail($sformatf("unknown bits in hrdata %h from %h", ahb_hrdata, ops[i - 1].addr));
      end
      else if (waits > 0) begin
        fail("hreadyout low with no transfer in its data phase");
      end
    end
  endtask

  // BUS MASTER
  // One process owns the bus and the transfer code, because the simulator copies a task body into every call
  // site and the bench would grow too large to compile.
  bit sweep_reset_busy = 1'b0;

  initial begin
    bus_request request;
    ahb_op_t ops [$];
    forever begin
      @(posedge hclk);
      if (bus_queue.size() == 0)
        continue;
      request = bus_queue[0];
      if (request.release_at >= 0.0) begin
        if ($realtime < request.release_at)
          continue;
        hresetn <= #(SKEW) 1'b1;
      end
      else if (!hresetn) begin
        continue;
      end
      void'(bus_queue.pop_front());
      if (request.reset_delay >= 0.0) begin
        sweep_reset_busy = 1'b1;
        fork
          reset_after(request.reset_delay, request.reset_kind);
        join_none
      end
      ops = request.ops;
      ahb_pipeline(ops);
      request.ops = ops;
      request.done = 1'b1;
    end
  end









  function automatic ahb_op_t make_op(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                      logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, bit sel = 1'b1);
    return bus::make_op(write, addr, wdata, size, trans, sel);
  endfunction

  task automatic ahb_request(bus_request request);
    bus::ahb_request(request);
  endtask

  task automatic ahb_run(ref ahb_op_t ops [$]);
    bus::ahb_run(ops);
  endtask

  task automatic ahb_single(inout ahb_op_t op);
    bus::ahb_single(op);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int expect_error = OKAY, output bit error);
    bus::reg_write(addr, data, expect_error, error);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int expect_error = OKAY);
    bus::reg_read(addr, data, expect_error);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data);
    bus::write(addr, data);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] want, string what);
    bus::read_expect(addr, want, what);
  endtask

  // a profile entry, low word then high word, as one locked pair
  task automatic read_profile(int entry, bit with_high = 1'b1, int expect_error = OKAY);
    ahb_op_t ops [$];
    ops.push_back(make_op(1'b0, profile_addr(entry, 1'b0)));
    if (with_high)
      ops.push_back(make_op(1'b0, profile_addr(entry, 1'b1)));
    ahb_run(ops);
    foreach (ops[i])
      if (!bus::outcome_ok(ops[i], expect_error))
        fail($sformatf("profile read of %h: %s", ops[i].addr, ops[i].aborted ? "aborted" : (ops[i].error ?
                       "ERROR" : "OKAY")));
    if (!ops[0].aborted && !ops[0].error) begin
      board.profile_read(entry, ops[0].rdata, with_high ? ops[1].rdata : 32'd0,
                         with_high && !ops[1].aborted && !ops[1].error, $realtime);
      profile_words += with_high ? 2 : 1;
    end
  endtask

  // CONFIGURATION
  task automatic write_config(config_set cfg);
    for (int r = 0; r < 5; r++)
      for (int w = 0; w < 3; w++)
        write(res_addr(r, w), cfg.word(r, w));
    pending = cfg.copy();
  endtask

  task automatic check_pending(string when);
    for (int r = 0; r < 5; r++)
      for (int w = 0; w < 3; w++)
        read_expect(res_addr(r, w), pending.word(r, w), $sformatf("pending configuration %s", when));
  endtask

  // write COMMIT and, unless told otherwise, wait for the handshake to finish
  task automatic commit(config_set cfg, bit wait_done = 1'b1, bit write_first = 1'b1);
    bit error;
    if (write_first)
      write_config(cfg);
    if (cfg.legal())
      board.by_tag[(current_tag + 1) & 15] = cfg.copy();
    reg_write(ADDR_COMMIT, $urandom, OKAY, error);
    if (wait_done)
      finish_commit(cfg);
  endtask

  task automatic wait_commit_clear(int limit = 40000);
    logic [31:0] data;
    longint start = hclk_cycles;
    forever begin
      reg_read(ADDR_COMMIT, data);
      if (data[0] == 1'b0)
        break;
      if (hclk_cycles - start > limit) begin
        fail("commit still outstanding after the time limit");
        break;
      end
    end
  endtask

  task automatic finish_commit(config_set cfg);
    logic [31:0] status;
    wait_commit_clear();
    reg_read(ADDR_STATUS, status);
    if (cfg.legal()) begin
      if (status[7:4] != ((current_tag + 1) & 15) || !status[1])
        fail($sformatf("after commit: STATUS %h, expected active with tag %0d", status, (current_tag + 1) & 15));
      current_tag = (current_tag + 1) & 15;
      cfg_active = 1'b1;
    end
    else begin
      board.stream_errors[ERR_COMMIT] = 1'b1;
      if (status[7:4] != current_tag || status[1] != cfg_active)
        fail($sformatf("rejected commit changed STATUS to %h", status));
    end
  endtask

  // small configurations for the reset sweeps, so each check costs a few hundred cycles
  function automatic config_set small_config();
    config_set cfg = new();
    int count = random_range(1, 2);
    for (int i = 0; i < count; i++) begin
      int r = random_range(0, 4);
      cfg.randomize_resource(r, 36, 60);
      cfg.r[r].start = random_range(0, 40);
    end
    return cfg;
  endfunction

  function automatic config_set random_config(int min_count, int max_count, int min_len, int max_len);
    config_set cfg = new();
    int count = random_range(min_count, max_count);
    int placed = 0;
    while (placed < count) begin
      int r = random_range(0, 4);
      if (!cfg.r[r].en) begin
        cfg.randomize_resource(r, min_len, max_len);
        placed++;
      end
    end
    return cfg;
  endfunction

  // TONE STREAM
  beat_t tone_queue [$];
  int tone_gap_percent = 0;
  int tone_max_gap = 4;
  int tone_gap_left = 0;
  bit tone_offered = 1'b0;

  bit direct_tones = 1'b0;       // the test drives the tone port, with the queue empty

  always @(posedge clk) begin
    if (tone_offered && tone_ready === 1'b1 && rst_n === 1'b1) begin
      tone_offered = 1'b0;
      void'(tone_queue.pop_front());
    end
    // A compute reset drops the beats not yet offered. The one on the port stays there until it transfers
    // after the release, because a source must not withdraw an offered tone.
    if (stream_abort) begin
      while (tone_queue.size() > int'(tone_offered))
        void'(tone_queue.pop_back());
      tone_gap_left = 0;
    end
    if (!tone_offered) begin
      if (tone_gap_left > 0) begin
        tone_gap_left--;
      end
      else if (tone_queue.size() > 0) begin
        if (tone_gap_percent > 0 && chance(tone_gap_percent)) begin
          tone_gap_left = random_range(0, tone_max_gap - 1);
        end
        else begin
          tone_offered = 1'b1;
          tone_data <= #(SKEW) tone_queue[0].data;
          tone_first <= #(SKEW) tone_queue[0].first;
          tone_last <= #(SKEW) tone_queue[0].last;
        end
      end
    end
    if (!direct_tones)
      tone_valid <= #(SKEW) tone_offered;
    stream_busy = tone_queue.size() > 0;
  end

  function automatic void queue_beats(ref beat_t beats [$], input int gap_percent = 0, input int max_gap = 4);
    tone_gap_percent = gap_percent;
    tone_max_gap = max_gap;
    foreach (beats[i])
      tone_queue.push_back(beats[i]);
    stream_busy = 1'b1;
  endfunction

  task automatic send_beats(ref beat_t beats [$], input int gap_percent = 0, input int max_gap = 4);
    queue_beats(beats, gap_percent, max_gap);
    while (stream_busy)
      @(posedge clk);
  endtask

  // HOLDING RULE
  // The tone port as sampled at each clk edge, so that every way the bench drives it is checked, rst_n included.
  bit tone_waiting = 1'b0;
  logic [33:0] waiting_tone;

  always @(posedge clk) begin
    if (tone_waiting && (tone_valid !== 1'b1 || {tone_first, tone_last, tone_data} !== waiting_tone))
      fail($sformatf("tone withdrawn or changed before it transferred: valid %b first %b last %b data %h, %s",
                     tone_valid, tone_first, tone_last, tone_data, $sformatf("offered first %b last %b data %h",
                     waiting_tone[33], waiting_tone[32], waiting_tone[31:0])));
    tone_waiting = tone_valid === 1'b1 && tone_ready !== 1'b1;
    waiting_tone = {tone_first, tone_last, tone_data};
  end

  function automatic tone_frame make_frame(config_set cfg, int count, int low_db = -30, int high_db = -8,
                                           real noise = 40.0);
    tone_frame frame = new(count);
    frame.add_random_paths(cfg, low_db, high_db);
    frame.add_noise(noise);
    return frame;
  endfunction

  task automatic send_frames(tone_frame frames [$], int gap_percent = 0, int max_gap = 4);
    beat_t beats [$];
    foreach (frames[i])
      frame_beats(frames[i], beats);
    send_beats(beats, gap_percent, max_gap);
  endtask

  task automatic send_symbol(config_set cfg, int count = -1, int gap_percent = 0);
    tone_frame frames [$];
    if (count < 0)
      count = random_range(cfg.span() > 0 ? cfg.span() : 1, TONES);
    frames.push_back(make_frame(cfg, count));
    send_frames(frames, gap_percent);
  endtask

  // RESETS
  function automatic void on_compute_reset();
    stream_abort = 1'b1;
    board.catch_up(current_tag);
    board.compute_reset();
    open_symbol = null;
    cfg_active = 1'b0;
    current_tag = 0;
    rst_fall_time = $realtime;
  endfunction

  // asserted now, asynchronously; released after the minimum length plus a fraction of a cycle
  task automatic pulse_rst_n(real extra_cycles = -1.0);
    if (extra_cycles < 0.0)
      extra_cycles = real'($urandom_range(950, 50)) / 1000.0;
    reset_busy = 1'b1;
    rst_n = 1'b0;
    on_compute_reset();
    #(32.0 * clk_period + extra_cycles * clk_period);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    stream_abort = 1'b0;
    reset_busy = 1'b0;
  endtask

  // asserted now; released at an hclk edge once the minimum length has passed, as a fabric reset is
  task automatic pulse_hresetn();
    realtime release_time;
    reset_busy = 1'b1;
    hresetn = 1'b0;
    pending = new();
    release_time = $realtime + 8.0 * hclk_period - 0.01;
    while ($realtime < release_time)
      @(posedge hclk);
    hresetn <= #(SKEW) 1'b1;
    #0.001;
    reset_busy = 1'b0;
  endtask

  task automatic pulse_both(real skew_ns);
    fork
      begin
        if (skew_ns > 0.0)
          #(skew_ns);
        pulse_rst_n();
      end
      begin
        if (skew_ns < 0.0)
          #(-skew_ns);
        pulse_hresetn();
      end
    join
  endtask

  // kind: 1 rst_n, 2 hresetn, 3 both
  task automatic pulse_kind(int kind);
    case (kind)
      1: pulse_rst_n();
      2: pulse_hresetn();
      default: pulse_both(real'($urandom_range(4000, 0)) / 1000.0 - 2.0);
    endcase
  endtask

  // wait release_time the compute domain is out of reset as seen from the bus
  task automatic wait_compute_ready();
    logic [31:0] status;
    longint start = hclk_cycles;
    while (!rst_n || !hresetn)
      @(posedge hclk);
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[3])
        break;
      if (hclk_cycles - start > 2000) begin
        fail("STATUS still shows the compute domain in reset");
        break;
      end
    end
  endtask

  // QUIET POINT
  function automatic int symbols_value(logic [31:0] raw);
    return int'(raw[15:0]);
  endfunction

  // every measured symbol processed, its reports drained and given to the model
  task automatic wait_quiet(int limit_cycles = 400000);
    logic [31:0] data;
    longint start = clk_cycles;
    int saved_mode = sink_mode;
    while (stream_busy)
      @(posedge clk);
    if (sink_mode == 3)
      sink_mode = 0;
    forever begin
      reg_read(ADDR_SYMBOLS, data);
      if (symbols_value(data) == (board.symbols.size() & 65535))
        break;
      if (clk_cycles - start > limit_cycles) begin
        fail($sformatf("SYMBOLS reads %0d, %0d symbols were measured", symbols_value(data), board.symbols.size()));
        break;
      end
      repeat (20)
        @(posedge hclk);
    end
    sink_mode = 0;
    repeat (64)
      @(posedge clk);
    sink_mode = saved_mode;
    board.catch_up(current_tag);
  endtask

  task automatic check_state(string when);
    logic [31:0] data;
    logic [31:0] want;
    reg_read(ADDR_STATUS, data);
    want = {24'd0, 4'(current_tag), 1'b0, 1'b0, cfg_active, 1'b0};
    if (data !== want)
      fail($sformatf("%s: STATUS %h, expected %h", when, data, want));
    read_expect(ADDR_ERRORS, {26'd0, board.expected_errors()}, $sformatf("%s: ERRORS", when));
    reg_read(ADDR_SYMBOLS, data);
    if (symbols_value(data) != (board.symbols.size() & 65535) || data[31:16] !== 16'd0)
      fail($sformatf("%s: SYMBOLS %h, expected %0d", when, data, board.symbols.size()));
    if (board.missing() > 0) begin
      board.report_missing();
      board.expected.delete();
    end
  endtask

  // profile entries that the latest symbols wrote, summaries always
  task automatic read_written_profile(int taps = 12);
    for (int e = 120; e < ENTRIES; e++)
      if (board.written_now(e))
        read_profile(e);
    for (int i = 0; i < taps; i++) begin
      int e = random_range(0, 119);
      if (board.written_now(e))
        read_profile(e);
    end
  endtask

  // RANDOM CONFIGURATIONS
  task automatic test_random();
    config_set cfg;
    tone_frame frames [$];
    for (int c = 0; c < 3; c++) begin
      cfg = random_config(1, 5, 36, 816);
      if (c == 0)
        foreach (cfg.r[i])
          if (cfg.r[i].en)
            cfg.r[i].offset = random_range(1001, 1023);
      $display("configuration %0d:%s", c, cfg.text());
      commit(cfg);
      frames.delete();
      for (int s = 0; s < 3; s++)
        frames.push_back(make_frame(cfg, random_range(cfg.span(), TONES)));
      send_frames(frames, 20, 3);
    end
    wait_quiet();
    check_state("random");
  endtask

  // BACK-PRESSURE ON BOTH STREAMS
  task automatic test_backpressure();
    config_set cfg = new();
    tone_frame frames [$];
    for (int r = 0; r < 5; r++)
      cfg.randomize_resource(r, 36, 96);
    $display("configuration:%s", cfg.text());
    commit(cfg);
    sink_mode = 2;
    for (int s = 0; s < 10; s++)
      frames.push_back(make_frame(cfg, random_range(cfg.span(), TONES)));
    send_frames(frames, 30, 6);
    wait_quiet();
    sink_mode = 0;
    check_state("backpressure");
    $display("tone stall cycles %0d, longest report wait %0d, longest report burst %0d", tone_stall_cycles,
             report_wait_max, report_burst_max);
    if (tone_stall_cycles == 0)
      fail("tone_ready never fell while tones were offered");
    if (report_burst_max < 4)
      fail("the report queue never held four reports");
    if (report_wait_max < 1000)
      fail("no long report stall happened");
  endtask

  // RESETS IN MID-TRAFFIC
  bit reader_stop = 1'b0;
  bit reader_busy = 1'b0;

  function automatic bit compute_reset_near(realtime from);
    if (!rst_n)
      return 1'b1;
    return rst_fall_time >= from - 1.0 || rst_rise_time + 60.0 >= from;
  endfunction

  // profile reads beside the traffic; ERROR is the answer only around a compute-domain reset
  task automatic background_reader();
    ahb_op_t ops [$];
    realtime begin_time;
    int entry;
    reader_busy = 1'b1;
    while (!reader_stop) begin
      entry = random_range(0, ENTRIES - 1);
      if (board.written_now(entry)) begin
        ops.delete();
        ops.push_back(make_op(1'b0, profile_addr(entry, 1'b0)));
        ops.push_back(make_op(1'b0, profile_addr(entry, 1'b1)));
        begin_time = $realtime;
        ahb_run(ops);
        if (!ops[0].aborted && !ops[0].error) begin
          board.profile_read(entry, ops[0].rdata, ops[1].rdata, !ops[1].aborted && !ops[1].error, $realtime);
          profile_words += 2;
        end
        else if (ops[0].error && !compute_reset_near(begin_time)) begin
          fail($sformatf("profile read of entry %0d got ERROR with the compute domain running", entry));
        end
      end
      repeat (random_range(1, 20))
        @(posedge hclk);
    end
    reader_busy = 1'b0;
  endtask

  task automatic stop_reader();
    reader_stop = 1'b1;
    while (reader_busy)
      @(posedge hclk);
    reader_stop = 1'b0;
  endtask

  // accesses that need the compute domain while it is in reset
  task automatic check_reset_errors();
    logic [31:0] data;
    bit error;
    longint start = hclk_cycles;
    forever begin
      reg_read(ADDR_STATUS, data);
      if (data[3])
        break;
      if (hclk_cycles - start > 20) begin
        fail("STATUS never showed the compute domain in reset");
        break;
      end
    end
    reg_write(ADDR_COMMIT, 32'h1, ERROR, error);
    reg_write(ADDR_ERRORS, {26'd0, board.model.error_bits()}, ERROR, error);
    read_profile(120, 1'b0, ERROR);
    read_expect(ADDR_COMMIT, 32'h0, "COMMIT during rst_n");
  endtask

  task automatic traffic_resets(int kind);
    config_set cfg = random_config(2, 3, 36, 240);
    config_set next;
    tone_frame frames [$];
    $display("traffic resets, kind %0d, configuration:%s", kind, cfg.text());
    commit(cfg);
    send_symbol(cfg);
    wait_quiet();

    for (int round = 0; round < 3; round++) begin
      frames.delete();
      for (int s = 0; s < 4; s++)
        frames.push_back(make_frame(cfg, random_range(cfg.span(), TONES)));
      fork
        send_frames(frames, 10, 3);
        background_reader();
      join_none
      #1;

      case (round)
        0: begin
          int depth = random_range(10, 100);
          do
            @(posedge clk);
          while (open_symbol == null || open_symbol.tone_i.size() <= depth);
        end
        1: begin
          sink_mode = 3;
          wait (rpt_valid === 1'b1);
          repeat (random_range(1, 30))
            @(posedge clk);
        end
        default: begin
          while (board.processed == 0)
            @(posedge clk);
          wait (ahb_hreadyout === 1'b0);
        end
      endcase
      #(real'($urandom_range(900, 50)) / 1000.0 * clk_period);
      $display("%0t reset kind %0d in round %0d", $realtime, kind, round);

      if (round == 0 && kind != 2) begin
        // a longer reset, so the bus can try every access that needs the compute domain
        fork
          begin
            rst_n = 1'b0;
            on_compute_reset();
            if (kind == 3)
              pulse_hresetn();
            #(100.0 * clk_period);
            rst_n = 1'b1;
            rst_rise_time = $realtime;
            stream_abort = 1'b0;
          end
          begin
            #(4.0 * hclk_period);
            if (kind == 3)
              wait (hresetn === 1'b1);
            check_reset_errors();
          end
        join
      end
      else begin
        pulse_kind(kind);
      end

      sink_mode = 1;
      stop_reader();
      if (kind == 2) begin
        while (stream_busy)
          @(posedge clk);
        check_pending("after hresetn");
        wait_quiet();
        check_state("after hresetn in traffic");
        next = random_config(1, 3, 36, 240);
        commit(next);
        cfg = next;
      end
      else begin
        while (stream_busy)
          @(posedge clk);
        wait_compute_ready();
        check_state("after rst_n in traffic");
        if (kind == 1)
          check_pending("after rst_n");
        commit(cfg);
      end
      send_symbol(cfg);
      wait_quiet();
      check_state($sformatf("after reset round %0d", round));
      sink_mode = 0;
    end
  endtask

  // RESETS ACROSS A COMMIT HANDSHAKE
  task automatic reset_after(realtime delay, int kind);
    sweep_reset_busy = 1'b1;
    #(delay);
    pulse_kind(kind);
    sweep_reset_busy = 1'b0;
  endtask

  // one COMMIT write; the reset starts delay after its address phase begins
  task automatic commit_with_reset(realtime delay, int kind, output ahb_op_t op);
    bus_request request = new();
    request.ops.push_back(make_op(1'b1, ADDR_COMMIT, $urandom));
    request.reset_delay = delay;
    request.reset_kind = kind;
    ahb_request(request);
    op = request.ops[0];
    while (sweep_reset_busy)
      @(posedge hclk);
  endtask

  function automatic config_set differing_config(config_set old);
    config_set cfg;
    do
      cfg = small_config();
    while (cfg.same(old));
    return cfg;
  endfunction

  task automatic sweep_commit(int kind);
    config_set cfg = small_config();
    config_set next;
    ahb_op_t op;
    realtime begin_time;
    realtime handshake;
    realtime step;
    realtime delay;
    logic [31:0] status;
    int points;
    int old_tag;

    commit(cfg);
    send_symbol(cfg);
    wait_quiet();

    // handshake length with the engine idle
    next = differing_config(cfg);
    write_config(next);
    begin_time = $realtime;
    commit(next, 1'b1, 1'b0);
    handshake = $realtime - begin_time;
    cfg = next;
    step = (kind == 2) ? hclk_period : clk_period;
    points = $rtoi((handshake + 10.0) / step) + 1;
    $display("commit handshake about %0.1f ns, reset kind %0d at %0d points", handshake, kind, points);

    for (int i = 0; i < points; i++) begin
      next = differing_config(cfg);
      write_config(next);
      old_tag = current_tag;
      board.by_tag[(current_tag + 1) & 15] = next.copy();
      delay = real'(i) * step + real'($urandom_range(950, 50)) / 1000.0 * step;
      commit_with_reset(delay, kind, op);

      if (op.error && kind == 2)
        fail($sformatf("COMMIT write got ERROR with only hresetn asserted (point %0d)", i));
      while (!rst_n || !hresetn)
        @(posedge hclk);
      repeat (4)
        @(posedge hclk);
      if (kind != 2)
        wait_compute_ready();
      wait_commit_clear();
      reg_read(ADDR_STATUS, status);

      if (kind == 2) begin
        if (status[7:4] == ((old_tag + 1) & 15)) begin
          current_tag = (old_tag + 1) & 15;
          cfg = next;
        end
        else if (status[7:4] != old_tag) begin
          fail($sformatf("after hresetn in a commit, tag %0d, expected %0d or %0d", status[7:4], old_tag,
                         (old_tag + 1) & 15));
        end
        else if (!op.aborted && delay > handshake + 5.0) begin
          fail($sformatf("commit finished before hresetn (%0.1f ns after it began) but did not take effect",
                         delay));
        end
        if (!status[1])
          fail("hresetn in a commit left no configuration active");
        check_pending("after hresetn in a commit");
      end
      else begin
        if (status[1] || status[7:4] != 4'd0)
          fail($sformatf("after rst_n in a commit, STATUS %h", status));
        repeat (100)
          @(posedge clk);
        reg_read(ADDR_STATUS, status);
        if (status[1] || status[0])
          fail($sformatf("a configuration became active after rst_n without a commit: STATUS %h", status));
        if (kind == 1)
          check_pending("after rst_n in a commit");
        commit(next, 1'b1, kind == 3);
        cfg = next;
      end

      send_symbol(cfg, random_range(cfg.span(), cfg.span() + 40));
      wait_quiet();
      check_state($sformatf("reset point %0d", i));
    end
  endtask

  // RESETS ACROSS A PROFILE READ
  task automatic sweep_profile(int kind);
    config_set cfg = small_config();
    bus_request request;
    ahb_op_t ops [$];
    realtime begin_time;
    realtime span;
    realtime step;
    realtime delay;
    int entry;
    int points;

    commit(cfg);
    send_symbol(cfg);
    wait_quiet();
    foreach (cfg.r[r])
      if (cfg.r[r].en)
        entry = 120 + r;

    ops.push_back(make_op(1'b0, profile_addr(entry, 1'b0)));
    begin_time = $realtime;
    ahb_run(ops);
    span = $realtime - begin_time;
    board.profile_read(entry, ops[0].rdata, 32'd0, 1'b0, $realtime);
    step = (kind == 2) ? hclk_period : clk_period;
    points = $rtoi((span + 5.0) / step) + 1;
    $display("profile read about %0.1f ns, reset kind %0d at %0d points", span, kind, points);

    for (int i = 0; i < points; i++) begin
      request = new();
      request.ops.push_back(make_op(1'b0, profile_addr(entry, 1'b0)));
      request.reset_delay = real'(i) * step + real'($urandom_range(950, 50)) / 1000.0 * step;
      request.reset_kind = kind;
      ahb_request(request);
      ops = request.ops;
      while (sweep_reset_busy)
        @(posedge hclk);

      if (!ops[0].aborted && !ops[0].error)
        board.profile_read(entry, ops[0].rdata, 32'd0, 1'b0, $realtime);
      if (ops[0].error && kind == 2)
        fail($sformatf("profile read got ERROR with only hresetn asserted (point %0d)", i));
      if (kind != 2)
        wait_compute_ready();
      read_profile(entry);
    end
    if (kind != 2) begin
      commit(cfg);
      send_symbol(cfg);
      wait_quiet();
    end
  endtask

  task automatic test_reset_compute();
    traffic_resets(1);
    sweep_commit(1);
    sweep_profile(1);
  endtask

  task automatic test_reset_fabric();
    traffic_resets(2);
    sweep_commit(2);
    sweep_profile(2);
  endtask

  task automatic test_reset_both();
    traffic_resets(3);
    sweep_commit(3);
    sweep_profile(3);
  endtask

  // FIRST ACCESS AFTER EACH RESET
  // hresetn held for its minimum length, released at an hclk edge that also starts the transfers
  task automatic hresetn_then(ref ahb_op_t ops [$]);
    bus_request request = new();
    @(posedge hclk);
    #(real'($urandom_range(2000, 200)) / 1000.0);
    hresetn = 1'b0;
    pending = new();
    request.ops = ops;
    request.release_at = $realtime + 8.0 * hclk_period - 0.01;
    ahb_request(request);
    ops = request.ops;
    foreach (ops[i])
      if (ops[i].aborted || ops[i].error)
        fail($sformatf("transfer %0d to %h right after hresetn: %s", i, ops[i].addr, ops[i].aborted ? "aborted" :
                       "ERROR"));
  endtask

  task automatic test_first_access();
    config_set cfg = small_config();
    config_set solo = new();
    ahb_op_t ops [$];
    bit [31:0] value;
    logic [31:0] data;
    bit error;
    beat_t beats [$];
    tone_frame frame;

    commit(cfg);
    send_symbol(cfg);
    wait_quiet();

    // a write then a read of the same register
    value = {1'b1, 5'd0, 10'd48, 6'd0, 10'(random_range(0, 700))};
    ops.push_back(make_op(1'b1, res_addr(1, 0), value));
    ops.push_back(make_op(1'b0, res_addr(1, 0)));
    hresetn_then(ops);
    pending.set_word(1, 0, value);
    if (ops[1].rdata !== {value[31], 5'd0, value[25:16], 6'd0, value[9:0]})
      fail($sformatf("read after the first write after hresetn: %h, expected %h", ops[1].rdata, value));
    check_pending("after the first write");

    // a read of ID, then RES_CFG0 and COMMIT writes that must take effect
    solo.r[0] = '{en: 1'b1, start: random_range(0, 60), len: 36, u: 0, v: 0, ncs: 0, offset: 0};
    ops.delete();
    ops.push_back(make_op(1'b0, ADDR_ID));
    ops.push_back(make_op(1'b1, res_addr(0, 0), solo.word(0, 0)));
    ops.push_back(make_op(1'b1, ADDR_COMMIT, 32'h0));
    board.by_tag[(current_tag + 1) & 15] = solo.copy();
    hresetn_then(ops);
    pending = solo.copy();
    if (ops[0].rdata[31:24] != board.model.id_register()[31:24] || ops[0].rdata[7:0] != 8'(lanes))
      fail($sformatf("ID read in the first cycle after hresetn: %h", ops[0].rdata));
    finish_commit(solo);
    cfg = solo;
    send_symbol(cfg);
    wait_quiet();
    check_state("after the first commit after hresetn");

    // a read of STATUS first
    ops.delete();
    ops.push_back(make_op(1'b0, ADDR_STATUS));
    ops.push_back(make_op(1'b0, res_addr(0, 0)));
    hresetn_then(ops);
    if (ops[0].rdata !== {24'd0, 4'(current_tag), 4'b0010})
      fail($sformatf("STATUS in the first cycle after hresetn: %h", ops[0].rdata));
    if (ops[1].rdata !== 32'd0)
      fail($sformatf("RES_CFG0 in the second cycle after hresetn: %h", ops[1].rdata));

    // a symbol and a commit in the first cycles after rst_n
    cfg = small_config();
    write_config(cfg);
    frame = make_frame(cfg, 12);
    frame_beats(frame, beats);
    @(posedge clk);
    #(real'($urandom_range(900, 100)) / 1000.0 * clk_period);
    pulse_rst_n();
    fork
      send_beats(beats);
      begin
        int tries = 0;
        board.by_tag[1] = cfg.copy();
        do begin
          reg_write(ADDR_COMMIT, 32'h0, EITHER, error);
          tries++;
        end while (error && tries < 100);
        $display("COMMIT after rst_n took %0d tries", tries);
        finish_commit(cfg);
      end
    join
    read_expect(ADDR_SYMBOLS, 32'd0, "no symbol measured from tones sent before the copy");
    send_symbol(cfg);
    wait_quiet();
    check_state("after the first commit after rst_n");

    // COMMIT and ERRORS writes as both resets end
    for (int point = 0; point < 8; point++) begin
      real lag = 0.1 + 0.3 * real'(point) + real'($urandom_range(200, 0)) / 1000.0;
      ops.delete();
      if (point % 4 == 3)
        ops.push_back(make_op(1'b1, ADDR_ERRORS, {26'd0, board.model.error_bits()}));
      else
        ops.push_back(make_op(1'b1, ADDR_COMMIT, $urandom));
      both_then(ops, lag);
      if (ops[0].aborted) begin
        fail($sformatf("%s write right after both resets was aborted", (point % 4 == 3) ? "ERRORS" : "COMMIT"));
      end
      else if (point % 4 != 3 && !ops[0].error) begin
        board.by_tag[1] = pending.copy();
        finish_commit(pending);
      end
      repeat (20)
        @(posedge hclk);
      $display("both resets, rst_n %0.2f ns after hresetn: %s", lag, ops[0].error ? "ERROR" : "OKAY");
      check_state($sformatf("after both resets ended together (point %0d)", point));
    end
  endtask

  // rst_n is released lag_ns after hresetn, whose release starts the transfers
  task automatic both_then(ref ahb_op_t ops [$], input real lag_ns);
    bus_request request = new();
    @(posedge hclk);
    #(0.3);
    rst_n = 1'b0;
    on_compute_reset();
    hresetn = 1'b0;
    pending = new();
    request.ops = ops;
    request.release_at = $realtime + 34.0 * clk_period;
    fork
      begin
        @(posedge hresetn);
        #(lag_ns);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        stream_abort = 1'b0;
      end
    join_none
    ahb_request(request);
    ops = request.ops;
    while (!rst_n)
      @(posedge hclk);
  endtask

  // ERROR CASES
  task automatic expect_error_op(ahb_op_t op, string what);
    ahb_single(op);
    if (op.aborted || !op.error)
      fail($sformatf("%s (%s %h size %0d): %s, expected ERROR", what, op.write ? "write" : "read", op.addr, op.size,
                     op.aborted ? "aborted" : "OKAY"));
  endtask

  task automatic clear_errors(bit [5:0] mask);
    write(ADDR_ERRORS, {26'd0, mask});
    board.clear_errors(mask);
    read_expect(ADDR_ERRORS, {26'd0, board.expected_errors()}, $sformatf("ERRORS after clearing %b", mask));
  endtask

  task automatic test_errors();
    config_set cfg = new();
    config_set bad;
    config_set next;
    tone_frame frame;
    beat_t beats [$];
    beat_t part [$];
    logic [31:0] data;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    ahb_op_t ops [$];
    bit error;

    // no active configuration: tones are taken and dropped
    cfg.r[0] = '{en: 1'b1, start: 0, len: 48, u: 3, v: 0, ncs: 2, offset: 5};
    cfg.r[2] = '{en: 1'b1, start: 60, len: 96, u: 17, v: 1, ncs: 7, offset: 1015};
    write_config(cfg);
    send_symbol(cfg, 200);

    // a symbol that began before the copy is dropped whole
    frame = make_frame(cfg, 200);
    frame_beats(frame, beats);
    part = beats[0:99];
    send_beats(part);
    commit(cfg);
    part = beats[100:199];
    send_beats(part);
    send_symbol(cfg, 200);
    wait_quiet();
    check_state("symbols before and across the first copy");

    // framing: a tone with no symbol open
    beats.delete();
    beats.push_back('{data: 32'h0001_0002, first: 1'b0, last: 1'b0});
    send_beats(beats);
    wait_quiet();
    check_state("tone without tone_first");
    clear_errors(5'b00001);

    // framing: tone_first inside a symbol, then tone_last with none open
    frame = make_frame(cfg, 160);
    beats.delete();
    frame_beats(frame, beats);
    part = beats[0:49];
    send_beats(part);
    send_symbol(cfg, 180);
    beats.delete();
    beats.push_back('{data: 32'h7fff_8000, first: 1'b0, last: 1'b1});
    send_beats(beats);
    wait_quiet();
    check_state("tone_first inside a symbol");

    // overrun: tones past 815 are dropped
    frame = make_frame(cfg, 830);
    beats.delete();
    frame_beats(frame, beats);
    send_beats(beats);
    wait_quiet();
    check_state("overrun");
    if (!board.expected_errors()[ERR_OVERRUN] || !board.expected_errors()[ERR_FRAMING])
      fail("framing or overrun case not reached");

    // range: a symbol shorter than a resource
    send_symbol(cfg, 120);
    wait_quiet();
    check_state("range");
    if (!board.expected_errors()[ERR_RANGE])
      fail("range case not reached");

    // ERRORS is write-one-to-clear
    clear_errors(5'b00000);
    clear_errors(5'b00010);
    clear_errors(board.model.error_bits());

    // rejected commits leave the configuration as it was
    for (int c = 0; c < 6; c++) begin
      bad = cfg.copy();
      bad.r[4] = '{en: 1'b1, start: 0, len: 60, u: 1, v: 0, ncs: 0, offset: 0};
      case (c)
        0: bad.r[4].len = 24;
        1: bad.r[4].len = 100;
        2: begin
          bad.r[4].len = 120;
          bad.r[4].start = 697;
        end
        3: bad.r[4].u = 30;
        4: bad.r[4].ncs = 12;
        default: begin
          bad.r[4].en = 1'b0;
          bad.r[4].len = 5;
          bad.r[4].u = 31;
        end
      endcase
      commit(bad);
      if (bad.legal())
        cfg = bad;
      send_symbol(cfg, 200);
      wait_quiet();
      check_state($sformatf("commit case %0d", c));
      clear_errors(5'b00100);
    end

    // saturation: a strong path with a third of its tones inverted
    next = new();
    next.r[1] = '{en: 1'b1, start: 0, len: 816, u: random_range(0, 29), v: 0, ncs: random_range(0, 11),
                  offset: random_range(0, 1000)};
    commit(next);
    frame = new(816);
    frame.add_path(next.r[1], 30000.0, 0.3, real'(next.r[1].offset + 7));
    for (int k = 0; k < 816; k++)
      if (chance(33)) begin
        frame.re[k] = -frame.re[k];
        frame.im[k] = -frame.im[k];
      end
    beats.delete();
    frame_beats(frame, beats);
    send_beats(beats);
    wait_quiet();
    check_state("saturation");
    if (!board.expected_errors()[ERR_SATURATION])
      fail("saturation case not reached");
    read_profile(121);
    read_profile(24 + 7);
    clear_errors(5'b10000);

    // bus errors: size, alignment, unmapped and read-only addresses
    for (int i = 0; i < 3; i++) begin
      logic [2:0] size = (i == 0) ? 3'b000 : ((i == 1) ? 3'b001 : 3'b011);
      expect_error_op(make_op(1'b0, ADDR_ID, 32'd0, size), "wrong size");
      expect_error_op(make_op(1'b1, res_addr(1, 0), 32'hFFFF_FFFF, size), "wrong size");
      expect_error_op(make_op(1'b0, profile_addr(120, 1'b0), 32'd0, size), "wrong size");
    end
    expect_error_op(make_op(1'b0, 12'h002), "misaligned");
    expect_error_op(make_op(1'b1, 12'h101, 32'hFFFF_FFFF), "misaligned");
    expect_error_op(make_op(1'b1, 12'h106, 32'hFFFF_FFFF), "misaligned");
    expect_error_op(make_op(1'b0, 12'h403), "misaligned");
    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h10C, 12'h11C, 12'h14C, 12'h150, 12'h15C, 12'h200, 12'h3F8,
                 12'h3FC, 12'h7E8, 12'h7EC, 12'h7F8, 12'h7FC, 12'h800, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error_op(make_op(1'b0, unmapped[i]), "unmapped");
      expect_error_op(make_op(1'b1, unmapped[i], 32'hFFFF_FFFF), "unmapped");
    end
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SYMBOLS, 12'h400, 12'h404, 12'h7E0, 12'h7E4};
    foreach (read_only[i])
      expect_error_op(make_op(1'b1, read_only[i], 32'hFFFF_FFFF), "read-only");
    check_pending("after bus errors");
    check_state("after bus errors");

    // IDLE and BUSY with hsel, and NONSEQ without it, change nothing
    ops.delete();
    ops.push_back(make_op(1'b1, res_addr(3, 0), 32'h8000_0030, 3'b010, 2'b00));
    ops.push_back(make_op(1'b1, ADDR_COMMIT, 32'h1, 3'b010, 2'b01));
    ops.push_back(make_op(1'b1, res_addr(3, 2), 32'h0000_03FF, 3'b010, 2'b10, 1'b0));
    ops.push_back(make_op(1'b1, ADDR_COMMIT, 32'h1, 3'b010, 2'b10, 1'b0));
    ops.push_back(make_op(1'b0, res_addr(2, 0), 32'h0, 3'b010, 2'b10));
    ops.push_back(make_op(1'b0, res_addr(2, 1), 32'h0, 3'b010, 2'b11));
    ops.push_back(make_op(1'b0, res_addr(2, 2), 32'h0, 3'b010, 2'b11));
    ahb_run(ops);
    foreach (ops[i])
      if (ops[i].error || ops[i].aborted || ops[i].waits != 0)
        fail($sformatf("transfer %0d (htrans %b hsel %b) was not a zero-wait OKAY", i, ops[i].trans, ops[i].sel));
    for (int w = 0; w < 3; w++)
      if (ops[4 + w].rdata !== pending.word(2, w))
        fail($sformatf("SEQ read of RES_CFG%0d: %h, expected %h", w, ops[4 + w].rdata, pending.word(2, w)));
    read_expect(ADDR_COMMIT, 32'h0, "COMMIT after IDLE, BUSY and unselected writes");
    check_pending("after IDLE, BUSY and unselected transfers");

    // writes while a commit is outstanding: the engine is kept busy with a long resource
    send_symbol(next, 816);
    do
      reg_read(ADDR_STATUS, data);
    while (!data[2]);
    cfg = random_config(1, 3, 36, 120);
    write_config(cfg);
    board.by_tag[(current_tag + 1) & 15] = cfg.copy();
    write(ADDR_COMMIT, 32'h0);
    read_expect(ADDR_COMMIT, 32'h1, "COMMIT while the engine is busy");
    reg_write(res_addr(0, 0), 32'h8000_0024, ERROR, error);
    reg_write(res_addr(4, 1), 32'h0000_0003, ERROR, error);
    reg_write(res_addr(2, 2), 32'h0000_0011, ERROR, error);
    reg_write(ADDR_COMMIT, 32'h0, ERROR, error);
    check_pending("after writes while a commit was outstanding");
    finish_commit(cfg);
    send_symbol(cfg);
    send_symbol(cfg);
    wait_quiet();
    check_state("after writes while a commit was outstanding");

    // a configuration with no enabled resource still counts symbols
    next = new();
    commit(next);
    send_symbol(next, 100);
    send_symbol(next, 300);
    wait_quiet();
    check_state("no enabled resource");
  endtask

  // COMMITS IN MID-TRAFFIC
  task automatic test_commit_traffic();
    config_set plan [$];
    tone_frame frames [$];
    int span = 0;
    for (int c = 0; c < 5; c++) begin
      plan.push_back(random_config(1, 4, 36, 408));
      if (plan[c].span() > span)
        span = plan[c].span();
    end
    commit(plan[0]);
    for (int s = 0; s < 10; s++)
      frames.push_back(make_frame(plan[s / 2], random_range(span, TONES)));
    fork
      send_frames(frames, 5, 3);
    join_none
    for (int c = 1; c < 5; c++) begin
      repeat (random_range(200, 3000))
        @(posedge clk);
      $display("%0t commit %0d:%s", $realtime, c, plan[c].text());
      commit(plan[c]);
    end
    wait_quiet();
    check_state("commits in traffic");
    short_behind_long();
  endtask

  // SHORT SYMBOLS BEHIND LONG ONES
  // A commit waits at the end of each long symbol, so the copy holds the queued symbol back for a few
  // cycles. The short symbol's length is swept so that it completes in each of those cycles, in both sets.
  task automatic short_behind_long();
    config_set cfg = new();
    tone_frame frames [$];
    int base = measured_total;
    int groups = 2 * 18;
    cfg.r[0] = '{en: 1'b1, start: 0, len: 120, u: random_range(0, 29), v: random_range(0, 1),
                 ncs: random_range(0, 11), offset: random_range(0, 1023)};
    commit(cfg);
    for (int g = 0; g < groups; g++) begin
      frames.push_back(make_frame(cfg, 120));
      frames.push_back(make_frame(cfg, random_range(120, 180)));
      frames.push_back(make_frame(cfg, 1 + g / 2));
    end
    fork
      send_frames(frames);
    join_none
    #1;
    for (int g = 0; g < groups; g++) begin
      while (measured_total < base + 3 * g + 1)
        @(posedge clk);
      commit(cfg, 1'b1, 1'b0);
    end
    wait_quiet();
    check_state("short symbols behind long ones");
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    config_set cfg = new();
    tone_frame frames [$];
    tone_frame frame;
    int symbols = 5;
    longint gap;
    longint worst = 0;
    for (int r = 0; r < 4; r++)
      cfg.r[r] = '{en: 1'b1, start: 0, len: 816, u: 4 * r + random_range(0, 3), v: random_range(0, 1),
                   ncs: random_range(0, 11), offset: random_range(0, 1023)};
    $display("configuration:%s", cfg.text());
    commit(cfg);
    for (int s = 0; s < symbols; s++) begin
      frame = new(TONES);
      for (int r = 0; r < 4; r++) begin
        frame.add_path(cfg.r[r], tone_frame::level(-14 - 4 * r), tone_frame::phase(),
                       real'(cfg.r[r].offset + 3 + 4 * r));
        frame.add_path(cfg.r[r], tone_frame::level(-24 - 4 * r), tone_frame::phase(),
                       real'(cfg.r[r].offset + 9 + 3 * r) + 0.4);
      end
      frame.add_noise(60.0);
      frames.push_back(frame);
    end
    send_frames(frames);
    wait_quiet();
    for (int s = 0; s < symbols; s++)
      if (board.arrival_order[s].size() != 4)
        fail($sformatf("symbol %0d gave %0d reports", s, board.arrival_order[s].size()));
    for (int s = 2; s < symbols; s++) begin
      gap = longint'(board.last_report_time[s] - board.last_report_time[s - 1]);
      $display("symbol %0d: %0d cycles after the previous one", s, gap);
      if (gap > worst)
        worst = gap;
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE four_neighbor_cycles %0d", worst);
    $display("bound 4 * ((24 / L + 1) * 816 + 64) = %0d", 4 * ((24 / lanes + 1) * 816 + 64));
    check_state("workload");
  endtask

  // CANCELLATION CASES
  task automatic test_cancel();
    int lengths [3] = '{36, 408, 816};
    config_set cfg;
    tone_frame frame;
    beat_t beats [$];
    real power_in;
    real energy_out;
    int tap;
    int second;
    real delay;
    bit [63:0] word;
    bit [63:0] summary;

    foreach (lengths[l]) begin
      for (int kind = 0; kind < 4; kind++) begin
        cfg = new();
        cfg.r[2] = '{en: 1'b1, start: random_range(0, TONES - lengths[l]), len: lengths[l], u: random_range(0, 29),
                     v: random_range(0, 1), ncs: random_range(0, 11), offset: random_range(0, 990)};
        tap = random_range(2, 21);
        if (kind == 3) begin
          cfg.r[2].offset = random_range(1005, 1015);
          tap = random_range(1024 - cfg.r[2].offset, 23);
        end
        commit(cfg);
        frame = new(cfg.span());
        delay = real'(cfg.r[2].offset + tap) + ((kind == 1) ? 0.5 : 0.0);
        frame.add_path(cfg.r[2], tone_frame::level(-9), tone_frame::phase(), delay);
        second = -1;
        if (kind == 2) begin
          second = (tap < 12) ? tap + random_range(1, 5) : tap - random_range(1, 5);
          frame.add_path(cfg.r[2], tone_frame::level(-15), tone_frame::phase(), real'(cfg.r[2].offset + second));
        end
        frame.add_noise(8.0);
        power_in = 0.0;
        for (int k = cfg.r[2].start; k < cfg.span(); k++)
          power_in += frame.re[k] * frame.re[k] + frame.im[k] * frame.im[k];
        beats.delete();
        frame_beats(frame, beats);
        send_beats(beats);
        wait_quiet();
        word = board.last_word[2];
        summary = board.model.profile[122];
        energy_out = real'(summary[47:0]);
        $display("cancel M %0d case %0d tap %0d%s: peak %0d kept %b%b, residual %0.1f dB", lengths[l], kind, tap,
                 (second >= 0) ? $sformatf(" and %0d", second) : "", word[36:32], word[37], word[38],
                 10.0 * $log10((energy_out + 1.0) / power_in));
        if ((kind == 0 || kind == 3) && lengths[l] >= 408 && word[36:32] != 5'(tap))
          fail($sformatf("M %0d case %0d: peak at tap %0d, path planted at tap %0d", lengths[l], kind, word[36:32],
                         tap));
        read_profile(122);
        read_profile(2 * 24 + tap);
      end
    end
    check_state("cancel");
  endtask

  // ORDER OF OVERLAPPING RESOURCES
  task automatic test_order();
    config_set cfg = new();
    tone_frame frames [$];
    tone_frame frame;
    int levels [3] = '{-40, -10, -22};
    int order_table [2][3] = '{'{0, 1, 2}, '{1, 2, 0}};
    int want;
    board.check_order = 1'b1;
    for (int r = 0; r < 3; r++)
      cfg.r[r] = '{en: 1'b1, start: 0, len: 408, u: 7 * r + random_range(0, 6), v: 0, ncs: random_range(0, 11),
                   offset: random_range(0, 1000)};
    $display("configuration, weakest first:%s", cfg.text());
    for (int round = 0; round < 2; round++) begin
      commit(cfg);
      frames.delete();
      for (int s = 0; s < 3; s++) begin
        frame = new(408);
        for (int r = 0; r < 3; r++)
          frame.add_path(cfg.r[r], tone_frame::level(levels[r]), tone_frame::phase(),
                         real'(cfg.r[r].offset + random_range(0, 23)));
        frame.add_noise(30.0);
        frames.push_back(frame);
      end
      send_frames(frames);
      wait_quiet();
      for (int s = 3 * round; s < 3 * round + 3; s++) begin
        $display("symbol %0d order %p", s, board.arrival_order[s]);
        want = (s % 3 == 0) ? 3'd0 : 3'd1;
        if (board.arrival_order[s].size() != 3 || board.arrival_order[s][0] != order_table[want][0] ||
            board.arrival_order[s][1] != order_table[want][1] || board.arrival_order[s][2] != order_table[want][2])
          fail($sformatf("symbol %0d processed in order %p", s, board.arrival_order[s]));
      end
    end
    check_state("order");
  endtask

  // PROFILE READS DURING TRAFFIC
  task automatic test_profile();
    config_set cfg = random_config(3, 5, 36, 240);
    tone_frame frames [$];
    ahb_op_t ops [$];
    int first_entry;
    int other;
    $display("configuration:%s", cfg.text());
    commit(cfg);
    for (int s = 0; s < 8; s++)
      frames.push_back(make_frame(cfg, random_range(cfg.span(), TONES)));
    fork
      send_frames(frames, 10, 3);
    join_none
    #1;
    while (board.confirmed < 0)
      @(posedge clk);
    while (stream_busy || board.processed < 8) begin
      first_entry = random_range(0, ENTRIES - 1);
      if (!board.written_now(first_entry)) begin
        @(posedge hclk);
        continue;
      end
      if (chance(20)) begin
        // the high word belongs to the latest low-word read, whatever its address
        other = random_range(0, ENTRIES - 1);
        ops.delete();
        ops.push_back(make_op(1'b0, profile_addr(first_entry, 1'b0)));
        ops.push_back(make_op(1'b0, profile_addr(other, 1'b1)));
        ahb_run(ops);
        board.profile_read(first_entry, ops[0].rdata, ops[1].rdata, 1'b1, $realtime);
        profile_words += 2;
      end
      else begin
        read_profile(first_entry, chance(90));
      end
    end
    wait_quiet();
    for (int e = 0; e < ENTRIES; e++)
      if (board.written_now(e))
        read_profile(e);
    check_state("profile");
    $display("profile words read %0d", profile_words);
  endtask

  // REGENERATION NEAR ITS CLAMP
  // 408 full-scale tones, from tests/model/estimate_peak_search.py, that drive the regenerated estimate of
  // three kept taps to +54,734 at offset 100. A set bit stands for -32768 and a clear bit for +32767, and the same tones
  // with every bit inverted give -54,734.
  localparam bit [407:0] PEAK_TONES_I = 408'hbc01cb5263e7255660066bacc00cd559c0392ad9ffccaacc3066aa67fe36ad9c0f2552700e4aa4e039956cffffaa93c5a6b29a;
  localparam bit [407:0] PEAK_TONES_Q = 408'hdf07929b303c6d5b381ccaa67039b56cffe2554c7f192b6600cda931fc6d54cffc694b3e7cd2963ff12aa63f9d2ad8ff8dea4e;

  function automatic void estimate_range(int r, output longint lowest, output longint highest);
    res_cfg_t c = board.model.active[r];
    longint full;
    longint z;
    int theta;
    lowest = 0;
    highest = 0;
    for (int n = 0; n < c.len; n++) begin
      full = 0;
      for (int k = 0; k < board.model.trace_kept_count[r]; k++) begin
        theta = (((c.offset + board.model.trace_kept[r][k]) & 1023) * n) & 1023;
        full += board.model.trace_h_i[r][k] * cli_rsrp_model::cosine(theta)
              + board.model.trace_h_q[r][k] * cli_rsrp_model::sine(theta);
      end
      z = (full + 4096) >>> 13;
      if (z < lowest)
        lowest = z;
      if (z > highest)
        highest = z;
    end
  endfunction

  task automatic test_estimate_peak();
    config_set cfg = new();
    tone_frame frames [$];
    tone_frame frame;
    longint lowest;
    longint highest;
    cfg.r[0] = '{en: 1'b1, start: 0, len: 408, u: 0, v: 0, ncs: 0, offset: 100};
    commit(cfg);
    for (int side = 0; side < 2; side++) begin
      frame = new(408);
      for (int k = 0; k < 408; k++) begin
        frame.re[k] = (PEAK_TONES_I[k] ^ side[0]) ? -32768.0 : 32767.0;
        frame.im[k] = (PEAK_TONES_Q[k] ^ side[0]) ? -32768.0 : 32767.0;
      end
      frames = '{frame};
      send_frames(frames);
      wait_quiet();
      check_state($sformatf("estimate peak, side %0d", side));
      estimate_range(0, lowest, highest);
      $display("kept taps %0d, in-phase estimate from %0d to %0d, clamp at -524288 and 524287",
               board.model.trace_kept_count[0], lowest, highest);
      if (board.model.trace_kept_count[0] != 3 || board.model.trace_stages[0][2])
        fail("estimate peak: three kept taps without the estimate clamp expected");
      if (side == 0 ? highest < 54000 : lowest > -54000)
        fail("estimate peak: the estimate stayed below 54,000");
    end
  endtask

  // INGRESS HELD FLAG
  // ERRORS[5] of release 1.3. The aligned experiments launch the bus transfer at an hclk edge whose phase to clk
  // is always the same, so the synchronizers take the same clk cycles each time and a one-cycle shift of the
  // flag against the framing flag shows.
  localparam int ALIGNED_FIRST = 3;
  localparam int ALIGNED_LAST = 15;
  realtime clk_rise_time = 0.0;
  int phase_reference = -1;      // ps from the last clk rise to 0.1 ns after the aligned hclk edge
  longint aligned_edge = -1;     // clk edges before the latest aligned hclk edge
  longint aligned_period = 0;    // clk cycles from one aligned hclk edge to the next
  longint release_delay = -1;    // clk edges from opening the report sink to the last held cycle
  longint symbol_cycles = 0;     // engine time for one symbol of the held-flag configuration
  longint stalled_from = 0;      // clk edge by which the symbol in the engine waits on the full report queue
  longint sink_opened = -1;      // clk edge at which the report sink last opened

  always @(posedge clk)
    clk_rise_time = $realtime;

  // returns 0.1 ns after the hclk edge
  task automatic wait_aligned_edge();
    int phase;
    longint start = hclk_cycles;
    forever begin
      @(posedge hclk);
      #0.1;
      phase = $rtoi(($realtime - clk_rise_time) * 1000.0 + 0.5);
      // Edges close to a clk edge are never the reference, so its phase is read the same way every time
      if (phase_reference < 0 && phase >= 150 && phase <= 850)
        phase_reference = phase;
      if (phase == phase_reference)
        break;
      if (hclk_cycles - start > 5000) begin
        fail("no hclk edge came back to the phase of the aligned experiments");
        break;
      end
    end
    aligned_edge = clk_cycles;
  endtask

  // the first clk edge at which the report sink may open
  function automatic longint earliest_open();
    return (stalled_from > clk_cycles + 4) ? stalled_from : clk_cycles + 4;
  endfunction

  // the next aligned hclk edge that leaves time to open the sink for a last held cycle last_edge clk edges after it
  function automatic longint next_aligned_edge(int last_edge);
    longint next = aligned_edge;
    while (next < clk_cycles + 3 || next + last_edge - release_delay < earliest_open())
      next += aligned_period;
    return next;
  endfunction

  // takes effect at the next clk edge
  task automatic drive_tone(bit valid, bit first);
    tone_valid <= #(SKEW) valid;
    tone_first <= #(SKEW) first;
    tone_last <= #(SKEW) first;
    tone_data <= #(SKEW) 32'h0100_0100;
  endtask

  // RELEASE OF A HELD TONE
  // A tone held off by two full residual sets may only leave the port by transferring. With rpt_ready low the
  // engine stops before the last resource of its symbol, once the report queue is full. The report sink then opens
  // at a chosen clk edge, the engine finishes the symbol and frees its set, and the tone transfers. For one
  // configuration and one symbol that takes the same number of cycles every time, so the first release measures
  // the delay and every later one must repeat it. The sink opens only after the engine has had the time of a whole
  // symbol to reach its stop, because a release before the stop takes longer.
  task automatic open_sink(longint open_at);
    if (tone_valid !== 1'b1 || tone_ready !== 1'b0)
      fail("no tone waiting at the port as the report sink opens");
    if (open_at < stalled_from)
      fail($sformatf("report sink opened at clk edge %0d, before the engine stops at %0d", open_at, stalled_from));
    sink_opened = open_at;
    sink_open_edge = open_at;
  endtask

  // waits for the transfer that closes the sink and gives the last clk edge at which the tone waited
  task automatic wait_release(string what, output longint last_wait);
    wait (sink_open_edge < 0);
    last_wait = sink_close_edge - 1;
    stalled_from = sink_close_edge + symbol_cycles;
    if (release_delay < 0) begin
      release_delay = last_wait - sink_opened;
      $display("last held cycle %0d clk edges after the report sink opens", release_delay);
    end
    else if (last_wait - sink_opened != release_delay) begin
      fail($sformatf("%s: last held cycle %0d clk edges after the report sink opened, %0d before", what,
                     last_wait - sink_opened, release_delay));
    end
  endtask

  function automatic int flag_seen(bus_request request, int flag);
    int seen = -1;
    foreach (request.ops[i]) begin
      if (request.ops[i].error || request.ops[i].aborted)
        fail("aligned ERRORS read did not complete with OKAY");
      if (seen < 0 && request.ops[i].rdata[flag])
        seen = i;
      else if (seen >= 0 && !request.ops[i].rdata[flag])
        fail($sformatf("ERRORS[%0d] fell again in read %0d of an aligned burst", flag, i));
    end
    return seen;
  endfunction

  // An ERRORS write of mask from an aligned edge while the port offers tones that are not first ones up to the
  // last_edge-th clk edge after it. With no configuration active each one transfers. Gives the ERRORS read that
  // follows.
  task automatic aligned_clear(int last_edge, bit [5:0] mask, output logic [31:0] after);
    bus_request request = new();
    wait_aligned_edge();
    request.ops.push_back(make_op(1'b1, ADDR_ERRORS, {26'd0, mask}));
    bus_queue.push_back(request);
    drive_tone(1'b1, 1'b0);
    repeat (last_edge)
      @(posedge clk);
    drive_tone(1'b0, 1'b0);
    while (!request.done)
      @(posedge hclk);
    if (request.ops[0].error || request.ops[0].aborted)
      fail("aligned ERRORS write did not complete with OKAY");
    repeat (16)
      @(posedge clk);
    reg_read(ADDR_ERRORS, after);
  endtask

  // Back-to-back ERRORS reads from an aligned edge while the port offers tones that are not first ones from the
  // first_edge-th clk edge after it. Gives the index of the first read that shows the flag.
  task automatic aligned_set(int first_edge, int flag, output int seen);
    bus_request request = new();
    wait_aligned_edge();
    for (int i = 0; i < 16; i++)
      request.ops.push_back(make_op(1'b0, ADDR_ERRORS));
    bus_queue.push_back(request);
    repeat (first_edge - 1)
      @(posedge clk);
    drive_tone(1'b1, 1'b0);
    while (!request.done)
      @(posedge hclk);
    @(posedge clk);
    drive_tone(1'b0, 1'b0);
    seen = flag_seen(request, flag);
    repeat (16)
      @(posedge clk);
  endtask

  // The aligned clear against the held flag. The first tone of a 36-tone symbol waits at the port from before the
  // aligned edge, and the sink opens so that its last held cycle is the last_edge-th clk edge after that edge.
  task automatic held_clear(tone_frame frame, int last_edge, bit [5:0] mask, output logic [31:0] after);
    bus_request request = new();
    beat_t beats [$];
    longint target;
    longint last_wait;

    frame_beats(frame, beats);
    queue_beats(beats);
    repeat (2)
      @(posedge clk);
    target = next_aligned_edge(last_edge);
    open_sink(target + last_edge - release_delay);
    while (clk_cycles < target - 2)
      @(posedge clk);
    wait_aligned_edge();
    if (aligned_edge != target)
      fail($sformatf("aligned hclk edge after clk edge %0d, expected after %0d", aligned_edge, target));
    request.ops.push_back(make_op(1'b1, ADDR_ERRORS, {26'd0, mask}));
    bus_queue.push_back(request);

    wait_release($sformatf("aligned clear %0d", last_edge), last_wait);
    if (last_wait != aligned_edge + last_edge || held_edge != last_wait)
      fail($sformatf("aligned clear %0d: last held cycle at clk edge %0d after the aligned edge", last_edge,
                     held_edge - aligned_edge));
    while (!request.done)
      @(posedge hclk);
    if (request.ops[0].error || request.ops[0].aborted)
      fail("aligned ERRORS write did not complete with OKAY");
    while (stream_busy)
      @(posedge clk);
    repeat (16)
      @(posedge clk);
    reg_read(ADDR_ERRORS, after);
  endtask

  // The aligned reads against the held flag. The first tone of a 36-tone symbol is offered from the first_edge-th
  // clk edge after the aligned edge and held off until the reads are done.
  task automatic held_set(tone_frame frame, int first_edge, output int seen);
    bus_request request = new();
    beat_t beats [$];
    int count = held_cycles;
    longint last_wait;

    frame_beats(frame, beats);
    for (int i = 0; i < 16; i++)
      request.ops.push_back(make_op(1'b0, ADDR_ERRORS));
    wait_aligned_edge();
    bus_queue.push_back(request);

    // The stream process offers a queued beat at the clk edge after it is queued, so it is queued half a cycle
    // before edge first_edge - 1
    repeat (first_edge - 2)
      @(posedge clk);
    #(clk_period / 2.0);
    queue_beats(beats);
    while (!request.done)
      @(posedge hclk);
    if (held_edge - (held_cycles - count) + 1 != aligned_edge + first_edge)
      fail($sformatf("aligned reads: first held cycle at clk edge %0d after the aligned edge",
                     held_edge - (held_cycles - count) + 1 - aligned_edge));
    seen = flag_seen(request, ERR_HELD);

    open_sink(earliest_open());
    wait_release("aligned reads", last_wait);
    while (stream_busy)
      @(posedge clk);
    repeat (16)
      @(posedge clk);
  endtask

  // the first aligned write whose flag survives; every later one must keep it too
  function automatic int clear_boundary(bit survived [ALIGNED_LAST + 1], string what);
    int boundary = -1;
    for (int k = ALIGNED_FIRST; k <= ALIGNED_LAST; k++) begin
      if (survived[k] && boundary < 0)
        boundary = k;
      else if (!survived[k] && boundary >= 0)
        fail($sformatf("%s: offers up to edge %0d were cleared, offers up to edge %0d were not", what, k,
                       boundary));
    end
    return boundary;
  endfunction

  task automatic settle_errors(string when);
    repeat (16)
      @(posedge clk);
    read_expect(ADDR_ERRORS, {26'd0, board.expected_errors()}, $sformatf("ERRORS %s", when));
  endtask

  task automatic test_held();
    config_set cfg = new();
    tone_frame frame;
    beat_t beats [$];
    beat_t part [$];
    ahb_op_t ops [$];
    logic [31:0] data;
    bit [5:0] all = board.model.error_bits();
    bit survived [2][ALIGNED_LAST + 1];
    int boundary [2];
    int seen [2];
    int count [2];
    realtime burst [2];
    longint last_tone;
    longint previous;
    longint last_wait;

    // Five resources on 36 tones: with rpt_ready low the first symbol fills the report queue and its set stays
    // in use, and the second symbol takes the other set. Every full symbol of the test carries the same tones,
    // so the engine takes the same time for each.
    for (int r = 0; r < 5; r++)
      cfg.r[r] = '{en: 1'b1, start: 0, len: 36, u: random_range(0, 29), v: random_range(0, 1),
                   ncs: random_range(0, 11), offset: random_range(0, 1023)};
    commit(cfg);
    wait_quiet();
    clear_errors(all);
    frame = make_frame(cfg, 36, -40, -20);

    // engine time for one symbol, from its last tone to its last report with the sink always ready
    sink_mode = 0;
    frame_beats(frame, beats);
    send_beats(beats);
    last_tone = taken_edge;
    wait_quiet();
    symbol_cycles = report_edge - last_tone;
    $display("one symbol takes the engine %0d clk cycles", symbol_cycles);

    sink_open_edge = -1;
    sink_mode = 4;
    send_beats(beats);
    stalled_from = taken_edge + symbol_cycles;
    beats.delete();

    // a first tone inside a symbol, with both sets in use, is taken and sets only the framing flag
    frame_beats(frame, beats);
    part = beats[0:9];
    send_beats(part);
    send_beats(beats);
    settle_errors("after a first tone inside a symbol");
    if (!board.expected_errors()[ERR_FRAMING] || board.expected_errors()[ERR_HELD])
      fail("first tone inside a symbol not reached");

    repeat (200)
      @(posedge clk);
    if (tone_ready !== 1'b0)
      fail("tone_ready did not fall with both residual sets in use");

    // nothing offered with tone_first high, then a tone that is not a first one, held off until a set is free
    direct_tones = 1'b1;
    @(posedge clk);
    drive_tone(1'b0, 1'b1);
    repeat (20)
      @(posedge clk);
    tone_last <= #(SKEW) 1'b0;
    tone_first <= #(SKEW) 1'b0;
    tone_valid <= #(SKEW) 1'b1;
    repeat (20)
      @(posedge clk);
    settle_errors("with a tone held off that is not a first one");
    open_sink(earliest_open());
    wait_release("tone that is not a first one", last_wait);
    drive_tone(1'b0, 1'b0);
    direct_tones = 1'b0;
    settle_errors("after the tone that is not a first one transferred");

    // a symbol into the free set, so both sets are in use again
    send_beats(beats);
    repeat (4)
      @(posedge clk);
    if (tone_ready !== 1'b0)
      fail("tone_ready did not fall again with both residual sets in use");

    // a first tone held off sets the flag, and a clear while it waits leaves it set
    count[0] = held_cycles;
    queue_beats(beats);
    settle_errors("with a first tone held off");
    if (held_cycles == count[0] || !board.expected_errors()[ERR_HELD])
      fail("no first tone was held off");
    write(ADDR_ERRORS, 32'h20);
    board.clear_errors(6'b100000);
    settle_errors("after a clear while a first tone was held off");
    if (!board.expected_errors()[ERR_HELD])
      fail("ERRORS[5] not predicted set after a clear while a first tone was held off");
    open_sink(earliest_open());
    wait_release("first tone held off", last_wait);
    if (held_edge != last_wait)
      fail("the last held cycle was not the one before the transfer");
    while (stream_busy)
      @(posedge clk);

    // write one to clear, bit by bit
    settle_errors("after the held first tone transferred");
    clear_errors(6'b000001);
    clear_errors(6'b010000);
    clear_errors(6'b011110);
    clear_errors(6'b100000);
    clear_errors(all);

    // aligned clears and sets against the held flag
    wait_aligned_edge();
    previous = aligned_edge;
    wait_aligned_edge();
    aligned_period = aligned_edge - previous;
    $display("aligned hclk edges every %0d clk cycles", aligned_period);
    for (int k = ALIGNED_FIRST; k <= ALIGNED_LAST; k++) begin
      held_clear(frame, k, all, data);
      survived[1][k] = data[ERR_HELD];
      clear_errors(all);
    end
    held_set(frame, 8, seen[1]);
    clear_errors(all);
    if (tone_ready !== 1'b0)
      fail("a residual set stayed free after the aligned experiments");

    // Kept through hresetn alone, read from the first cycle after it. The first tone transfers before the reset,
    // so that it cannot raise the flag again.
    count[0] = held_cycles;
    queue_beats(beats);
    repeat (8)
      @(posedge clk);
    open_sink(earliest_open());
    wait_release("first tone before hresetn", last_wait);
    while (stream_busy)
      @(posedge clk);
    settle_errors("before hresetn");
    if (held_cycles == count[0] || !board.expected_errors()[ERR_HELD])
      fail("ERRORS[5] not set before hresetn");
    ops.delete();
    for (int i = 0; i < 3; i++)
      ops.push_back(make_op(1'b0, ADDR_ERRORS));
    hresetn_then(ops);
    foreach (ops[i])
      if (ops[i].rdata !== {26'd0, board.expected_errors()})
        fail($sformatf("ERRORS read %0d from the first cycle after hresetn: %h, expected %h", i, ops[i].rdata,
                       {26'd0, board.expected_errors()}));

    // Cleared by rst_n alone. A one-tone symbol is held off as it falls and stays offered through it and after
    // it, until it transfers with no configuration active.
    beats.delete();
    beats.push_back('{data: 32'h0100_0100, first: 1'b1, last: 1'b1});
    queue_beats(beats);
    settle_errors("before rst_n");
    if (!board.expected_errors()[ERR_HELD])
      fail("ERRORS[5] not set before rst_n");
    // Reads back to back from the middle of the reset to well after the flags could be raised again, so one
    // of them is in the first cycle after the release
    count[0] = reset_offer_cycles;
    count[1] = release_offer_cycles;
    ops.delete();
    for (int i = 0; i < 30; i++)
      ops.push_back(make_op(1'b0, ADDR_ERRORS));
    fork
      pulse_rst_n(0.5);
      begin
        repeat (16)
          @(posedge clk);
        burst[0] = $realtime;
        ahb_run(ops);
        burst[1] = $realtime;
      end
    join
    while (stream_busy)
      @(posedge clk);
    foreach (ops[i]) begin
      if (ops[i].error || ops[i].aborted || ops[i].waits != 0)
        fail($sformatf("ERRORS read %0d around rst_n was not a zero-wait OKAY", i));
      if (ops[i].rdata !== 32'd0)
        fail($sformatf("ERRORS read %0d around rst_n: %h", i, ops[i].rdata));
    end
    $display("first tone offered in %0d cycles of rst_n and %0d cycles after its release", reset_offer_cycles -
             count[0], release_offer_cycles - count[1]);
    if (burst[0] + 2.0 * hclk_period > rst_rise_time || burst[1] < rst_rise_time + 40.0)
      fail("the ERRORS reads did not cover the release of rst_n");
    if (reset_offer_cycles - count[0] < 32 || release_offer_cycles - count[1] < 2)
      fail("no first tone offered through rst_n and its release");
    wait_compute_ready();
    settle_errors("after rst_n");

    // the same aligned experiments against the framing flag, with no configuration active
    direct_tones = 1'b1;
    for (int k = ALIGNED_FIRST; k <= ALIGNED_LAST; k++) begin
      aligned_clear(k, all, data);
      survived[0][k] = data[ERR_FRAMING];
      clear_errors(all);
    end
    aligned_set(8, ERR_FRAMING, seen[0]);
    direct_tones = 1'b0;
    clear_errors(all);

    boundary[0] = clear_boundary(survived[0], "framing flag");
    boundary[1] = clear_boundary(survived[1], "held flag");
    $display("clear boundary at edge %0d for framing, %0d for held; first read showing the flag %0d and %0d",
             boundary[0], boundary[1], seen[0], seen[1]);
    if (boundary[0] <= ALIGNED_FIRST)
      fail("the aligned clears did not bracket the clear cycle");
    if (boundary[1] != boundary[0])
      fail("a held first tone in the clk cycle of its clear is not kept as a framing tone is");
    if (seen[0] <= 0 || seen[0] >= 15)
      fail("the aligned reads did not bracket the framing flag");
    if (seen[1] != seen[0])
      fail("ERRORS[5] does not reach the bus with the latency of ERRORS[0]");

    // back to normal traffic
    sink_mode = 0;
    commit(cfg);
    send_symbol(cfg, 36);
    wait_quiet();
    check_state("after the held flag checks");
  endtask

  // WRITES IN THE DATA PHASE OF A COMMIT WRITE
  // The address phase of the second write is the data phase of the COMMIT write, before the request has left
  // the bus side. The variants with an IDLE cycle between the two writes serve as a control. The RES_CFG writes
  // in the data phase take each word once, in a random order, and every RES_CFG write goes to a resource that the
  // pending configuration enables and changes a writable bit, so one that got through would show in the pending
  // registers and in the measurement.
  typedef struct {
    bit second_commit;
    bit gap;
    int resource;
    int word;
  } pipeline_variant_t;

  task automatic test_commit_pipeline();
    config_set old_cfg = new();
    config_set next;
    pipeline_variant_t variants [$];
    pipeline_variant_t others [$];
    int words [$] = '{0, 1, 2};
    ahb_op_t ops [$];
    logic [31:0] data;
    logic [31:0] wdata;
    logic [11:0] addr;
    string what;
    int last;
    int symbol;
    int r;

    old_cfg.r[0] = '{en: 1'b1, start: random_range(0, 400), len: 12 * random_range(3, 30), u: random_range(0, 29),
                     v: random_range(0, 1), ncs: random_range(0, 11), offset: random_range(0, 1023)};

    // Every word in the data phase, then both COMMIT variants and one RES_CFG control in a random order. The
    // RES_CFG writes come first because a write that gets through desynchronizes the tag that later variants
    // expect, and their errors must not push its own out of the printed ones.
    words.shuffle();
    foreach (words[i])
      variants.push_back('{second_commit: 1'b0, gap: 1'b0, resource: random_range(0, 4), word: words[i]});
    others.push_back('{second_commit: 1'b1, gap: 1'b0, resource: random_range(0, 4), word: 0});
    others.push_back('{second_commit: 1'b1, gap: 1'b1, resource: random_range(0, 4), word: 0});
    others.push_back('{second_commit: 1'b0, gap: 1'b1, resource: random_range(0, 4), word: random_range(0, 2)});
    others.shuffle();
    variants = {variants, others};

    foreach (variants[v]) begin
      r = variants[v].resource;
      next = new();
      next.randomize_resource(r, 36, 240);
      if (variants[v].second_commit) begin
        addr = ADDR_COMMIT;
        wdata = $urandom;
        what = "COMMIT write";
      end
      else begin
        addr = res_addr(r, variants[v].word);
        wdata = changed_word(variants[v].word, next.word(r, variants[v].word));
        what = $sformatf("RES_CFG%0d write", variants[v].word);
      end
      what = $sformatf("%s %s a COMMIT write", what, string'(variants[v].gap ? "one IDLE cycle after" :
                       "in the data phase of"));
      $display("commit pipeline: %s, %h to %h, pending%s", what, wdata, addr, next.text());

      // old configuration active, next one pending, no commit outstanding
      commit(old_cfg);
      write_config(next);
      read_expect(ADDR_COMMIT, 32'h0, $sformatf("%s: COMMIT before it", what));

      // back-to-back transfers
      ops.delete();
      ops.push_back(make_op(1'b1, ADDR_COMMIT, $urandom));
      if (variants[v].gap)
        ops.push_back(make_op(1'b0, ADDR_STATUS, 32'd0, 3'b010, 2'b00));
      ops.push_back(make_op(1'b1, addr, wdata));
      board.by_tag[(current_tag + 1) & 15] = next.copy();
      ahb_run(ops);
      symbol = board.symbols.size();
      fork
        send_symbol(next, TONES);
      join_none

      last = ops.size() - 1;
      for (int i = 0; i < last; i++)
        if (ops[i].error || ops[i].aborted || ops[i].waits != 0)
          fail($sformatf("%s: transfer %0d to %h was not a zero-wait OKAY", what, i, ops[i].addr));
      if (ops[last].aborted || !ops[last].error || ops[last].waits != 1)
        fail($sformatf("%s: %h to %h answered %s with %0d wait states, expected the two-cycle ERROR", what, wdata,
                       addr, string'(ops[last].aborted ? "aborted" : (ops[last].error ? "ERROR" : "OKAY")),
                       ops[last].waits));

      // nothing changed, and exactly one copy
      read_expect(ADDR_COMMIT, 32'h1, $sformatf("%s: COMMIT after it", what));
      check_pending($sformatf("after a %s", what));
      finish_commit(next);
      repeat (1000)
        @(posedge clk);
      reg_read(ADDR_STATUS, data);
      if ((data & ~32'h4) !== {24'd0, 4'(current_tag), 4'b0010})
        fail($sformatf("%s: STATUS long after the copy: %h, expected tag %0d active, busy or not", what, data,
                       current_tag));
      read_expect(ADDR_COMMIT, 32'h0, $sformatf("%s: COMMIT long after the copy", what));

      // the symbol is measured with the next configuration
      wait_quiet();
      check_state(what);
      if (!board.arrival_order.exists(symbol) || board.arrival_order[symbol].size() != 1 ||
          board.arrival_order[symbol][0] != r || board.last_word[r][47:44] != 4'(current_tag))
        fail($sformatf("%s: symbol %0d was not measured with the committed configuration alone", what, symbol));
    end
  endtask

  // STATUS AND SYMBOLS ACROSS A COMPUTE RESET
  // Each reset point runs twice at the same phases of both clocks. The first pass reads STATUS in every cycle
  // and finds the first read that shows STATUS[3]. The second alternates STATUS and SYMBOLS so that a SYMBOLS
  // read falls on that cycle, which neither neighbouring STATUS read can place. Each point draws the tag and the
  // symbol count that the reset clears, and the reset length, and both passes use them.
  localparam int RESET_POINTS = 6;
  localparam int RESET_MAX_SYMBOLS = 60;   // measured before each reset
  localparam int RESET_MAX_LENGTH = 48;    // clk cycles with rst_n low

  // tag and symbols measured symbols, from a compute reset
  task automatic reset_reads_setup(config_set cfg, int tag, int symbols);
    tone_frame frames [$];
    for (int c = 0; c < tag; c++)
      commit(cfg, 1'b1, c == 0);
    for (int s = 0; s < symbols; s++)
      frames.push_back(make_frame(cfg, cfg.span()));
    send_frames(frames);
    wait_quiet();
    check_state("before the reset");
  endtask

  // Reads in every hclk cycle from an aligned edge, SYMBOLS where pick is set and STATUS elsewhere, while rst_n
  // falls delay after that edge and stays low for length clk cycles. Gives the read data, when each data phase
  // ended and when rst_n fell after the aligned edge.
  task automatic reset_reads_burst(realtime delay, int length, bit pick [RESET_READS],
                                   output logic [31:0] data [RESET_READS], output realtime ended [RESET_READS],
                                   output realtime offset);
    bus_request request = new();
    realtime aligned;
    realtime phase;
    foreach (pick[i])
      request.ops.push_back(make_op(1'b0, pick[i] ? ADDR_SYMBOLS : ADDR_STATUS));
    wait_aligned_edge();
    aligned = $realtime - 0.1;
    bus_queue.push_back(request);
    #(delay - 0.1);

    // A fall within 0.1 ns of a clk edge moves off it. Both passes of a point move alike. The length is a whole
    // number of cycles, so the rise keeps the fall's distance from the edges.
    phase = $realtime - clk_rise_time;
    if (phase < 0.1 || phase > clk_period - 0.1)
      #0.2;
    offset = $realtime - aligned;
    pulse_rst_n(real'(length - 32));
    while (!request.done)
      @(posedge hclk);

    // The master takes the request at the edge after the aligned one, so read i ends 3 + i edges after it
    foreach (request.ops[i]) begin
      if (request.ops[i].error || request.ops[i].aborted || request.ops[i].waits != 0)
        fail($sformatf("read %0d of %h around rst_n was not a zero-wait OKAY", i, request.ops[i].addr));
      data[i] = request.ops[i].rdata;
      ended[i] = aligned + real'(3 + i) * hclk_period;
    end
  endtask

  task automatic test_reset_reads();
    config_set cfg = new();
    bit pick [RESET_READS];
    logic [31:0] data [RESET_READS];
    realtime ended [RESET_READS];
    realtime delay;
    realtime offset;
    int first;
    int last;
    int known_first;
    int known_last;
    int tag;
    int symbols;
    int length;
    int r = random_range(0, 4);

    cfg.r[r] = '{en: 1'b1, start: 0, len: 36, u: random_range(0, 29), v: random_range(0, 1),
                 ncs: random_range(0, 11), offset: random_range(0, 1023)};

    // Earlier tests of the run leave a tag and a count, so the points start from a compute reset
    wait_quiet();
    @(posedge clk);
    #(clk_period / 2.0);
    pulse_rst_n();
    wait_compute_ready();
    for (int point = 0; point < RESET_POINTS; point++) begin
      delay = (5.0 + (real'(point) + real'($urandom_range(900, 100)) / 1000.0) / real'(RESET_POINTS)) * hclk_period;
      tag = random_range(1, 15);
      symbols = random_range(1, RESET_MAX_SYMBOLS);
      length = random_range(32, RESET_MAX_LENGTH);
      $display("reset point %0d: tag %0d, %0d symbols, rst_n low for %0d clk cycles", point, tag, symbols, length);

      // STATUS in every cycle, then SYMBOLS in the first cycle of STATUS[3] and every second cycle around it
      for (int pass = 0; pass < 2; pass++) begin
        reset_reads_setup(cfg, tag, symbols);
        foreach (pick[i])
          pick[i] = pass == 1 && (i % 2) == (known_first % 2);
        reset_reads_burst(delay, length, pick, data, ended, offset);
        reset_view::check(pick, data, ended, rst_fall_time, tag, symbols, (pass == 1) ? known_first : -1,
                          (pass == 1) ? known_last : -1, $sformatf("reset point %0d, %s", point, string'((pass == 1) ?
                          "alternating" : "STATUS only")), first, last);
        if (pass == 0) begin
          known_first = first;
          known_last = last;
        end
        wait_compute_ready();
      end
      $display("reset point %0d, rst_n falling %0.3f ns after an aligned edge: STATUS[3] from read %0d to %0d",
               point, offset, first, last);
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] id;
    realtime watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    hclk_phase = real'($urandom_range(2499, 1)) / 1000.0;
    pending = new();
    board = new(8);
    $display("test %s seed %0d clk %0.5f ns hclk %0.3f ns phase %0.3f ns", test_name, seed, clk_period, hclk_period,
             hclk_phase);

    fork
      run_clk();
      run_hclk();
    join_none

    watchdog_ns = 4.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL %s", first_failure);
        $finish;
      end
    join_none

    // power-on reset, both domains at their minimum length
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(32.0 * clk_period + real'($urandom_range(900, 100)) / 1000.0 * clk_period);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
      end
      begin
        repeat (9)
          @(posedge hclk);
        hresetn <= #(SKEW) 1'b1;
      end
    join
    started = 1'b1;

    reg_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (!(lanes inside {6, 8, 12}) || id[11:8] != 4'd5 || id[31:24] != board.model.id_register()[31:24] ||
        id[23:12] != 12'd0)
      fail($sformatf("ID reads %h", id));
    board.lanes = lanes;
    board.model.lanes = lanes;

    case (test_name)
      "random": test_random();
      "backpressure": test_backpressure();
      "reset_compute": begin
        test_reset_compute();
        test_reset_reads();
      end
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "first_access": test_first_access();
      "errors": begin
        test_errors();
        test_estimate_peak();
        test_held();
      end
      "commit_traffic": begin
        test_commit_traffic();
        test_commit_pipeline();
      end
      "workload": test_workload();
      "cancel": test_cancel();
      "order": test_order();
      "profile": test_profile();
      "estimate_peak": test_estimate_peak();
      "held": test_held();
      "commit_pipeline": test_commit_pipeline();
      "reset_reads": test_reset_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int words;
    wait_quiet();
    check_state("end of run");
    read_written_profile(8);
    words = board.check_profile_reads();
    $display("reports checked %0d, profile words checked %0d, symbols measured %0d, cycles %0d, time %0.0f ns",
             board.reports_checked, words, measured_total, clk_cycles, $realtime);
    $display("first tone held off in %0d cycles", held_cycles);
    if (board.reports_checked == 0 && test_name != "first_access")
      fail("no report was checked");
    if (fail_count > 0)
      $display("BENCH FAIL %0d errors, first: %s", fail_count, first_failure);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
