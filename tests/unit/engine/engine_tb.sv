module engine_tb #(
  parameter int LANES = 8,
  parameter int CASE = 0            // 0: mixed configurations, 1: sustained four-resource workload
);

  import cli_rsrp_model_pkg::*;
  import engine_stimulus_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #508 clk = !clk;
  always #1250 hclk = !hclk;

  // DUT
  logic        tone_valid = 1'b0;
  logic        tone_first = 1'b0;
  logic        tone_last = 1'b0;
  logic [31:0] tone_data = '0;
  logic        tone_ready;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [63:0] rpt_data;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  cli_rsrp #(.LANES(LANES)) dut (
    .clk, .rst_n, .hclk, .hresetn,
    .tone_valid, .tone_first, .tone_last, .tone_data, .tone_ready,
    .rpt_valid, .rpt_ready, .rpt_data,
    .ahb_hsel, .ahb_hwrite, .ahb_hready(ahb_hreadyout), .ahb_haddr, .ahb_htrans, .ahb_hsize,
    .ahb_hwdata, .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'h0), .scan_out
  );

  bit debug = 1'b0;

  // BUS DRIVER
  // The bench drives and samples at the falling edges, away from the edges the design uses.
  task automatic bus_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    while (!ahb_hreadyout)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout)
      @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(negedge hclk);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    bus_access(1'b1, addr, wdata, rdata, error);
    if (error)
      $fatal(1, "bus write to %h refused", addr);
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    bus_access(1'b0, addr, 32'h0, rdata, error);
    if (error)
      $fatal(1, "bus read of %h refused", addr);
  endtask

  // configurations by tag, for the model
  res_cfg_t tag_config [16][5];

  task automatic commit(input res_cfg_t cfg [5], input int tag);
    logic [31:0] status;
    for (int r = 0; r < 5; r++) begin
      bus_write(12'h100 + 12'(16 * r), {cfg[r].en, 5'd0, 10'(cfg[r].len), 6'd0, 10'(cfg[r].start)});
      bus_write(12'h104 + 12'(16 * r), {12'd0, 4'(cfg[r].ncs), 7'd0, 1'(cfg[r].v), 3'd0, 5'(cfg[r].u)});
      bus_write(12'h108 + 12'(16 * r), {22'd0, 10'(cfg[r].offset)});
    end
    tag_config[tag] = cfg;
    if (debug)
      for (int r = 0; r < 5; r++)
        $display("config %0d resource %0d: en %0d start %0d len %0d u %0d v %0d ncs %0d offset %0d", tag, r,
                 cfg[r].en, cfg[r].start, cfg[r].len, cfg[r].u, cfg[r].v, cfg[r].ncs, cfg[r].offset);
    bus_write(12'h004, 32'h1);
    do bus_read(12'h008, status); while (status[0]);
    if (status[7:4] != 4'(tag))
      $fatal(1, "configuration tag %0d, expected %0d", status[7:4], tag);
  endtask

  // TONE DRIVER
  typedef struct {
    int tone_i [];
    int tone_q [];
  } symbol_t;

  symbol_t send_queue [$];
  symbol_t sent [$];
  int tone_gap = 0;

  initial begin
    symbol_t s;
    forever begin
      @(negedge clk);
      if (send_queue.size() != 0) begin
        s = send_queue.pop_front();
        for (int k = 0; k < s.tone_i.size(); k++) begin
          tone_valid = 1'b1;
          tone_first = k == 0;
          tone_last = k == s.tone_i.size() - 1;
          tone_data = {16'(s.tone_i[k]), 16'(s.tone_q[k])};
          while (!tone_ready)
            @(negedge clk);
          @(negedge clk);
          if (tone_gap != 0 && (k % 7) == 3) begin
            tone_valid = 1'b0;
            repeat (tone_gap) @(negedge clk);
          end
        end
        tone_valid = 1'b0;
        tone_first = 1'b0;
        tone_last = 1'b0;
        sent.push_back(s);
      end
    end
  end

  // REPORT MONITOR
  longint cycle = 0;
  logic [63:0] reports [$];
  longint last_report_cycle [int];
  int back_pressure = 0;
  int report_count = 0;

  // a report transfers at the next rising edge when both are high now
  always @(negedge clk) begin
    cycle <= cycle + 1;
    rpt_ready = back_pressure == 0 || ($urandom % 100) >= back_pressure;
    if (rpt_valid && rpt_ready) begin
      reports.push_back(rpt_data);
      if (debug)
        $display("%0d: report %h", cycle, rpt_data);
      last_report_cycle[int'(rpt_data[63:48])] = cycle;
      report_count++;
    end
  end

  // MODEL CHECKS
  cli_rsrp_model model;
  int errors = 0;
  int symbols_checked = 0;
  int symbols_done = 0;
  logic [63:0] expected [$];
  logic [63:0] profile_shadow [128];
  bit [63:0] profile_expected [128];
  bit profile_written [128];
  int profile_check_at = -1;
  int kept_sizes [4] = '{0, 0, 0, 0};
  int skipped = 0;
  int saturated = 0;

  function automatic logic [31:0] residual_word(logic set, int tone);
    logic [7:0] a;
    a = 8'(tone / 4);
    case ({set, 2'(tone % 4)})
      3'd0: return dut.u_residual_buffer.u_set0_bank0.u_macro.memory[a];
      3'd1: return dut.u_residual_buffer.u_set0_bank1.u_macro.memory[a];
      3'd2: return dut.u_residual_buffer.u_set0_bank2.u_macro.memory[a];
      3'd3: return dut.u_residual_buffer.u_set0_bank3.u_macro.memory[a];
      3'd4: return dut.u_residual_buffer.u_set1_bank0.u_macro.memory[a];
      3'd5: return dut.u_residual_buffer.u_set1_bank1.u_macro.memory[a];
      3'd6: return dut.u_residual_buffer.u_set1_bank2.u_macro.memory[a];
      default: return dut.u_residual_buffer.u_set1_bank3.u_macro.memory[a];
    endcase
  endfunction

  always @(negedge clk)
    if (dut.u_engine_seq.eng_prof_we)
      profile_shadow[dut.u_engine_seq.eng_prof_addr] = dut.u_engine_seq.eng_prof_wdata;

  always @(negedge clk) begin
    if (dut.u_engine_seq.sym_done) begin
      symbol_t s;
      report_t model_reports [$];
      int residual_i [];
      int residual_q [];
      int tag;
      logic [31:0] word;
      logic set;

      s = sent[symbols_done];
      symbols_done++;
      tag = int'(dut.act_tag);
      if (tag != model.cfg_tag) begin
        if (!model.commit(tag_config[tag]))
          $fatal(1, "model refused configuration %0d", tag);
        model.cfg_tag = tag;
      end
      model.symbol(s.tone_i, s.tone_q, model_reports, residual_i, residual_q);
      if (debug)
        foreach (model_reports[i])
          $display("%0d: symbol %0d expects %h", cycle, symbols_done - 1, model_reports[i].word);
      foreach (model_reports[i]) begin
        expected.push_back(model_reports[i].word);
        if (model_reports[i].word[39])
          skipped++;
        if (model_reports[i].word[40])
          saturated++;
      end
      for (int r = 0; r < 5; r++)
        if (model.trace_measured[r])
          kept_sizes[model.trace_kept_count[r]]++;

      // residual after every cancellation
      set = dut.u_engine_seq.eng_set;
      for (int k = 0; k < residual_i.size(); k++) begin
        word = residual_word(set, k);
        if (word != {16'(residual_i[k]), 16'(residual_q[k])}) begin
          if (errors < 20)
            $display("ERROR: symbol %0d tone %0d residual %h expected %h", symbols_done - 1, k, word,
                     {16'(residual_i[k]), 16'(residual_q[k])});
          errors++;
        end
      end
      profile_expected = model.profile;
      profile_written = model.profile_written;
      profile_check_at = 12;
      symbols_checked++;
    end

    // the last summary entry lands a few cycles after the symbol ends
    if (profile_check_at > 0)
      profile_check_at--;
    if (profile_check_at == 0) begin
      profile_check_at = -1;
      for (int e = 0; e < 128; e++)
        if (profile_written[e] && profile_shadow[e] !== profile_expected[e]) begin
          if (errors < 20)
            $display("ERROR: profile entry %0d %h expected %h", e, profile_shadow[e], profile_expected[e]);
          errors++;
        end
    end

    while (reports.size() != 0 && expected.size() != 0) begin
      logic [63:0] got;
      logic [63:0] want;
      got = reports.pop_front();
      want = expected.pop_front();
      if (got != want) begin
        if (errors < 20)
          $display("ERROR: report %h expected %h", got, want);
        errors++;
      end
    end
  end

  // SYMBOLS
  task automatic queue_symbol(input res_cfg_t cfg [5], input path_t paths [$], input int count,
                              input real noise, input int seed, input int flips);
    symbol_t s;
    make_tones(cfg, paths, count, noise, seed, s.tone_i, s.tone_q);
    // tones of opposite sign that the regeneration cannot follow, to saturate the residual
    for (int f = 0; f < flips; f++) begin
      s.tone_i[100 + 3 * f] = -s.tone_i[100 + 3 * f];
      s.tone_q[100 + 3 * f] = -s.tone_q[100 + 3 * f];
    end
    send_queue.push_back(s);
  endtask

  task automatic wait_symbols(input int count);
    while (symbols_done < count || send_queue.size() != 0)
      @(negedge clk);
    repeat (200) @(negedge clk);
  endtask

  function automatic res_cfg_t resource(int start, int len, int u, int v, int ncs, int offset);
    return '{en: 1'b1, start: start, len: len, u: u, v: v, ncs: ncs, offset: offset};
  endfunction

  res_cfg_t cfg [5];
  path_t paths [$];
  res_cfg_t off = '{en: 1'b0, start: 0, len: 36, u: 0, v: 0, ncs: 0, offset: 0};

  initial begin
    model = new(LANES);
    debug = $test$plusargs("debug");
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(negedge clk);

    if (CASE == 1) begin
      // SUSTAINED WORKLOAD
      cfg[0] = resource(0, 816, 3, 0, 0, 100);
      cfg[1] = resource(0, 816, 11, 1, 4, 300);
      cfg[2] = resource(0, 816, 19, 0, 8, 600);
      cfg[3] = resource(0, 816, 27, 1, 2, 900);
      cfg[4] = off;
      commit(cfg, 1);
      for (int s = 0; s < 6; s++) begin
        paths = {};
        for (int r = 0; r < 4; r++)
          paths.push_back('{resource: r, amplitude: 1000.0 * (1 + ((r + s) % 4)), delay: 100.0 + 300.0 * r
                           + 5.0 + r, phase: 0.1 * r});
        queue_symbol(cfg, paths, 816, 200.0, s + 1, 0);
      end
      wait_symbols(6);
      for (int s = 3; s < 6; s++) begin
        $display("FIGURE four_neighbor_cycles %0d", last_report_cycle[s] - last_report_cycle[s - 1]);
        if (last_report_cycle[s] - last_report_cycle[s - 1] > 4 * ((24 / LANES + 1) * 816 + 64)) begin
          $display("ERROR: over the budget of %0d cycles", 4 * ((24 / LANES + 1) * 816 + 64));
          errors++;
        end
      end
    end else begin
      // MIXED LENGTHS, KEPT PATTERNS AND A SKIPPED RESOURCE
      cfg[0] = resource(0, 36, 5, 0, 3, 20);
      cfg[1] = resource(40, 408, 12, 1, 7, 1000);
      cfg[2] = resource(0, 816, 22, 0, 11, 500);
      cfg[3] = resource(600, 216, 29, 1, 0, 7);
      cfg[4] = resource(720, 96, 1, 0, 5, 250);
      commit(cfg, 1);
      for (int s = 0; s < 6; s++) begin
        paths = {};
        paths.push_back('{resource: 0, amplitude: 3000.0 + 500.0 * s, delay: 24.0, phase: 0.2});
        paths.push_back('{resource: 1, amplitude: 2000.0 + 700.0 * s, delay: 1005.5, phase: 0.7});
        paths.push_back('{resource: 1, amplitude: 900.0, delay: 1016.0, phase: 0.1});
        paths.push_back('{resource: 2, amplitude: 4000.0 - 400.0 * s, delay: 510.25 + s, phase: 0.4});
        paths.push_back('{resource: 3, amplitude: 1500.0, delay: 12.0, phase: 0.9});
        paths.push_back('{resource: 4, amplitude: 2500.0, delay: 260.0, phase: 0.3});
        // symbol 2 ends early, so resources 3 and 4 are out of range
        queue_symbol(cfg, paths, (s == 2) ? 700 : 816, 250.0, 10 + s, 0);
      end
      wait_symbols(6);

      // strong single resource with a few flipped tones: the residual saturates
      back_pressure = 60;
      tone_gap = 2;
      cfg[0] = off;
      cfg[1] = off;
      cfg[2] = resource(96, 720, 8, 0, 6, 1020);
      cfg[3] = off;
      cfg[4] = resource(0, 48, 2, 1, 9, 3);
      commit(cfg, 2);
      for (int s = 0; s < 3; s++) begin
        paths = {};
        paths.push_back('{resource: 2, amplitude: 25000.0, delay: 1021.75, phase: 0.0});
        paths.push_back('{resource: 4, amplitude: 8000.0, delay: 4.0, phase: 0.5});
        queue_symbol(cfg, paths, 816, 100.0, 20 + s, (s == 1) ? 5 : 0);
      end
      wait_symbols(9);

      // a commit while symbols flow, then no enabled resource
      back_pressure = 0;
      tone_gap = 0;
      cfg[0] = resource(204, 612, 17, 0, 1, 64);
      cfg[1] = resource(0, 204, 4, 1, 10, 128);
      cfg[2] = off;
      cfg[3] = off;
      cfg[4] = off;
      for (int s = 0; s < 4; s++) begin
        paths = {};
        paths.push_back('{resource: 0, amplitude: 5000.0, delay: 70.5, phase: 0.0});
        paths.push_back('{resource: 1, amplitude: 6000.0, delay: 130.0, phase: 0.25});
        queue_symbol(cfg, paths, 816, 300.0, 30 + s, 0);
      end
      commit(cfg, 3);
      wait_symbols(13);
      for (int r = 0; r < 5; r++)
        cfg[r] = off;
      commit(cfg, 4);
      queue_symbol(cfg, paths, 300, 300.0, 40, 0);
      wait_symbols(14);
    end

    if (reports.size() != 0 || expected.size() != 0) begin
      $display("ERROR: %0d reports and %0d expected left over", reports.size(), expected.size());
      errors++;
    end
    $display("engine_tb LANES=%0d CASE=%0d: %0d symbols, %0d reports, kept sizes 1/2/3 %0d/%0d/%0d, %0d skipped, %0d saturated, %0d errors",
             LANES, CASE, symbols_checked, report_count, kept_sizes[1], kept_sizes[2], kept_sizes[3], skipped,
             saturated, errors);
    if (errors != 0)
      $fatal(1, "engine_tb FAILED");
    $display("engine_tb PASSED");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "engine_tb timed out");
  end

endmodule
