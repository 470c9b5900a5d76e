module short_reset_tb;

  import cli_rsrp_model_pkg::*;
  import cli_rsrp_tb_pkg::*;

  localparam real CLK_PERIOD = 1.01725;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.37;
  localparam real SKEW = 0.05;
  localparam int CLEAN_CYCLES = 40;             // the compute reset between points, above the 32-cycle minimum
  localparam int SETTLE_CYCLES = 40;
  localparam int LEFT_CYCLES = 8;
  localparam int STALL_LIMIT = 2000;            // hclk cycles of ahb_hreadyout low
  localparam int SYMBOL_LIMIT = 20000;          // clk cycles for a measurement to finish
  localparam int PROBE_ENTRY = 0;               // a profile entry that the configuration never writes

  // DESIGN PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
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
  wire [15:0] scan_out;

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial
    forever begin
      #(CLK_PERIOD / 2.0) clk = 1'b1;
      #(CLK_PERIOD / 2.0) clk = 1'b0;
    end

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // STREAM MONITORS
  // Cycle k runs from clk edge k to edge k + 1, and the edge samples what held in it.
  typedef struct {
    bit [63:0] word;
    int cycle;
  } seen_t;

  int cycle = 0;
  int last_tone_cycle = -1;
  int first_spread_cycle = -1;
  int pass_cycles [$];                          // where each pass's first tone reached the despread input
  seen_t seen [$];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready === 1'b1)
      seen.push_back('{word: rpt_data, cycle: cycle});
    if (rst_n === 1'b1 && tone_valid === 1'b1 && tone_ready === 1'b1 && tone_last === 1'b1)
      last_tone_cycle = cycle;
    if (dut.u_engine_seq.spread_valid === 1'b1 && dut.u_engine_seq.spread_first === 1'b1) begin
      if (first_spread_cycle < 0)
        first_spread_cycle = cycle;
      pass_cycles.push_back(cycle);
    end
    cycle++;
  end

  // TONE STREAM
  beat_t tone_queue [$];
  bit tone_offered = 1'b0;

  always @(posedge clk) begin
    if (tone_offered && tone_ready === 1'b1 && rst_n === 1'b1) begin
      tone_offered = 1'b0;
      void'(tone_queue.pop_front());
    end
    if (rst_n !== 1'b1) begin
      tone_queue.delete();
      tone_offered = 1'b0;
    end
    if (!tone_offered && tone_queue.size() > 0) begin
      tone_offered = 1'b1;
      tone_data <= #(SKEW) tone_queue[0].data;
      tone_first <= #(SKEW) tone_queue[0].first;
      tone_last <= #(SKEW) tone_queue[0].last;
    end
    tone_valid <= #(SKEW) tone_offered;
  end

  // DIFFERENCES
  // Only the first difference of each part of a point is kept.
  string difference = "";

  function automatic void differ(string port, int at, string got, string expected);
    if (difference == "")
      difference = $sformatf("%s cycle %0d got %s expected %s", port, at, got, expected);
  endfunction

  // AHB MASTER
  // One transfer at a time. A data phase held past STALL_LIMIT is a difference, and a compute reset of the
  // specified length then ends it, since the bus answers a waiting profile read or commit with ERROR then.
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    int waits = 0;
    @(posedge hclk);
    ahb_hsel <= #(SKEW) 1'b1;
    ahb_htrans <= #(SKEW) 2'b10;
    ahb_haddr <= #(SKEW) address;
    ahb_hwrite <= #(SKEW) write;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= #(SKEW) 1'b0;
    ahb_htrans <= #(SKEW) 2'b00;
    ahb_hwrite <= #(SKEW) 1'b0;
    ahb_hwdata <= #(SKEW) data;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits == STALL_LIMIT) begin
        differ("ahb_hreadyout", cycle, $sformatf("low for %0d hclk cycles (%s of %h)", STALL_LIMIT,
               write ? "write" : "read", address), "high");
        fork
          recovery_reset();
        join_none
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
  endtask

  task automatic recovery_reset();
    @(negedge clk);
    #(SKEW) rst_n = 1'b0;
    repeat (CLEAN_CYCLES)
      @(negedge clk);
    #(SKEW) rst_n = 1'b1;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string name);
    logic [31:0] value;
    bit error;
    ahb(1'b1, address, data, value, error);
    if (error)
      differ("ahb_hresp", cycle, $sformatf("ERROR (%s write)", name), "OKAY");
  endtask

  task automatic read_register(logic [11:0] address, string name, output logic [31:0] value);
    bit error;
    ahb(1'b0, address, 32'd0, value, error);
    if (error)
      differ("ahb_hresp", cycle, $sformatf("ERROR (%s read)", name), "OKAY");
  endtask

  task automatic expect_register(logic [11:0] address, string name, logic [31:0] want);
    logic [31:0] value;
    read_register(address, name, value);
    if (value !== want)
      differ($sformatf("ahb_hrdata (%s)", name), cycle, $sformatf("%h", value), $sformatf("%h", want));
  endtask

  // REFERENCE
  cli_rsrp_model model;
  config_set cfg;
  logic [63:0] image [128];                     // what each profile entry should hold
  report_t interrupted_reports [$];             // what the interrupted symbol would have given

  function automatic logic [31:0] status_word();
    return {24'd0, 4'(model.cfg_tag), 2'b00, model.active_valid, 1'b0};
  endfunction

  task automatic check_registers(string when);
    expect_register(ADDR_STATUS, $sformatf("STATUS %s", when), status_word());
    expect_register(ADDR_ERRORS, $sformatf("ERRORS %s", when), {27'd0, model.errors});
    expect_register(ADDR_SYMBOLS, $sformatf("SYMBOLS %s", when), 32'(model.sym_tag));
  endtask

  // a profile entry, low word then high word, against the image
  task automatic check_entry(int entry);
    logic [31:0] low;
    logic [31:0] high;
    read_register(profile_addr(entry, 1'b0), $sformatf("PROFILE_LO %0d", entry), low);
    read_register(profile_addr(entry, 1'b1), $sformatf("PROFILE_HI %0d", entry), high);
    if ({high, low} !== image[entry])
      differ($sformatf("ahb_hrdata (profile entry %0d)", entry), cycle, $sformatf("%h", {high, low}),
             $sformatf("%h", image[entry]));
    image[entry] = {high, low};
  endtask

  task automatic check_profile();
    for (int entry = 0; entry < ENTRIES; entry++)
      check_entry(entry);
  endtask

  // CONFIGURATION
  // Two overlapping resources: resource 1 is measured first after a commit, and its tap entries end next to
  // the unused entries of resource 2.
  function automatic config_set sweep_config();
    config_set c = new();
    c.r[1] = '{en: 1'b1, start: 0, len: 36, u: 5, v: 0, ncs: 3, offset: 200};
    c.r[3] = '{en: 1'b1, start: 12, len: 48, u: 17, v: 1, ncs: 7, offset: 1010};
    return c;
  endfunction

  // COMMIT writes, polled until no longer outstanding; the pending set is kept through rst_n
  task automatic commit_config(bit write_words);
    logic [31:0] value;
    int polls = 0;
    if (write_words)
      for (int r = 0; r < 5; r++)
        for (int w = 0; w < 3; w++)
          write_register(res_addr(r, w), cfg.word(r, w), "RES_CFG");
    write_register(ADDR_COMMIT, 32'h1, "COMMIT");
    do begin
      read_register(ADDR_COMMIT, "COMMIT", value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 400);
    if (value[0] !== 1'b0)
      differ("ahb_hrdata (COMMIT)", cycle, "still outstanding", "clear");
    void'(model.commit(cfg.r));
    expect_register(ADDR_STATUS, "STATUS after commit", status_word());
  endtask

  // SYMBOLS
  task automatic queue_symbol(output tone_frame frame);
    beat_t beats [$];
    frame = new(cfg.span());
    frame.add_random_paths(cfg, -30, -8);
    frame.add_noise(40.0);
    frame_beats(frame, beats);
    last_tone_cycle = -1;
    first_spread_cycle = -1;
    pass_cycles.delete();
    foreach (beats[i])
      tone_queue.push_back(beats[i]);
  endtask

  // the model's reports for a symbol as the stream carries it
  function automatic void model_symbol(tone_frame frame, output report_t reports [$]);
    int tone_i [];
    int tone_q [];
    int residual_i [];
    int residual_q [];
    bit [31:0] word;
    tone_i = new[frame.count];
    tone_q = new[frame.count];
    foreach (tone_i[k]) begin
      word = frame.word(k);
      tone_i[k] = int'($signed(word[31:16]));
      tone_q[k] = int'($signed(word[15:0]));
    end
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
  endfunction

  // the same, with the entries that the symbol writes taken into the image
  function automatic void expect_symbol(tone_frame frame, output report_t reports [$]);
    for (int e = 0; e < 128; e++)
      model.profile_written[e] = 1'b0;
    model_symbol(frame, reports);
    for (int e = 0; e < 128; e++)
      if (model.profile_written[e])
        image[e] = model.profile[e];
  endfunction

  task automatic wait_symbols(int count);
    logic [31:0] value;
    int start = cycle;
    forever begin
      read_register(ADDR_SYMBOLS, "SYMBOLS", value);
      if (value[15:0] == 16'(count))
        break;
      if (cycle - start > SYMBOL_LIMIT) begin
        differ("ahb_hrdata (SYMBOLS)", cycle, $sformatf("%h", value), $sformatf("%h", count));
        break;
      end
      repeat (20)
        @(posedge hclk);
    end
    repeat (64)
      @(posedge clk);
  endtask

  // every report since the reset against the model's, in order
  task automatic check_reports(report_t reports [$]);
    int count = (seen.size() > reports.size()) ? seen.size() : reports.size();
    for (int i = 0; i < count; i++) begin
      if (i >= seen.size())
        differ("rpt_data", cycle, "no report", $sformatf("%h", reports[i].word));
      else if (i >= reports.size())
        differ("rpt_data", seen[i].cycle, $sformatf("%h", seen[i].word), "no report");
      else if (seen[i].word !== reports[i].word)
        differ("rpt_data", seen[i].cycle, $sformatf("%h", seen[i].word), $sformatf("%h", reports[i].word));
    end
  endtask

  // A cleanly reset block gives no report before the next commit. A report that does come is named when it
  // is one of the interrupted symbol's own.
  task automatic check_no_report();
    string what;
    if (seen.size() == 0)
      return;
    what = "";
    foreach (interrupted_reports[i])
      if (interrupted_reports[i].word == seen[0].word)
        what = " (the interrupted symbol's report)";
    differ("rpt_data", seen[0].cycle, {$sformatf("%h", seen[0].word), what}, "no report");
    seen.delete();
  endtask

  // RESETS
  task automatic clean_reset();
    logic [31:0] value;
    int polls = 0;
    @(negedge clk);
    #(SKEW) rst_n = 1'b0;
    model.reset_compute();
    repeat (CLEAN_CYCLES)
      @(negedge clk);
    #(SKEW) rst_n = 1'b1;
    repeat (SETTLE_CYCLES)
      @(posedge clk);
    do begin
      read_register(ADDR_STATUS, "STATUS", value);
      polls++;
    end while (value[3] !== 1'b0 && polls < 100);
  endtask

  // rst_n falls in the cycle offset cycles after the one whose despread input held the first measurement
  // tone, and stays low over length clk edges. Length 0 is a pulse of 0.3 ns between two edges.
  int spread_delay = -1;
  string input_kind;
  string left_kind;

  function automatic string stage_kind(logic valid, logic first, logic last);
    if (valid !== 1'b1)
      return (valid === 1'b0) ? "none" : "unknown";
    if (first === 1'b1)
      return "first";
    if (last === 1'b1)
      return "last";
    return "tone";
  endfunction

  task automatic interrupted_measurement(int length, int offset, output bit ok);
    tone_frame frame;
    int reset_cycle;
    ok = 1'b0;
    queue_symbol(frame);
    model_symbol(frame, interrupted_reports);
    while (last_tone_cycle < 0)
      @(negedge clk);
    reset_cycle = last_tone_cycle + spread_delay + offset;
    if (reset_cycle <= cycle) begin
      $display("SETUP offset %0d falls before the last tone of the symbol", offset);
      return;
    end
    while (cycle < reset_cycle)
      @(negedge clk);
    if (offset > 0 && first_spread_cycle - last_tone_cycle != spread_delay) begin
      $display("SETUP first tone reached the despread %0d cycles after the last tone, %0d in calibration",
               first_spread_cycle - last_tone_cycle, spread_delay);
      return;
    end
    input_kind = stage_kind(dut.u_engine_seq.spread_valid, dut.u_engine_seq.spread_first,
                            dut.u_engine_seq.spread_last);
    if (offset == 0 && input_kind != "first") begin
      $display("SETUP the despread input held %s at offset 0, not the first tone", input_kind);
      return;
    end

    #(SKEW) rst_n = 1'b0;
    seen.delete();
    model.reset_compute();
    if (length == 0) begin
      #(0.3) rst_n = 1'b1;
    end
    else begin
      repeat (length)
        @(negedge clk);
      #(SKEW) rst_n = 1'b1;
    end

    repeat (LEFT_CYCLES)
      @(negedge clk);
    left_kind = stage_kind(dut.u_despread.out_valid, dut.u_despread.out_first, dut.u_despread.out_last);
    repeat (SETTLE_CYCLES - LEFT_CYCLES)
      @(posedge clk);
    ok = 1'b1;
  endtask

  // POINT
  // After the reset: no report and the reset registers. Measure: a new commit and a fresh measurement,
  // compared with a cleanly reset block. Read: the same reset again, then a profile read before any commit.
  function automatic string verdict(string text);
    return (text == "") ? "match" : {"differs [", text, "]"};
  endfunction

  task automatic run_point(int length, int offset, output bit ok);
    tone_frame frame;
    report_t reports [$];
    string after_result;
    string measure_result;
    string read_result;
    string measure_input;
    string measure_left;
    logic [31:0] low;

    clean_reset();
    commit_config(1'b0);
    interrupted_measurement(length, offset, ok);
    if (!ok)
      return;
    measure_input = input_kind;
    measure_left = left_kind;
    difference = "";
    check_registers("after the reset");
    check_no_report();
    after_result = difference;

    difference = "";
    commit_config(1'b0);
    queue_symbol(frame);
    expect_symbol(frame, reports);
    wait_symbols(1);
    check_reports(reports);
    check_registers("after the measurement");
    check_profile();
    measure_result = difference;

    clean_reset();
    commit_config(1'b0);
    interrupted_measurement(length, offset, ok);
    if (!ok)
      return;
    difference = "";
    read_register(profile_addr(PROBE_ENTRY, 1'b0), $sformatf("PROFILE_LO %0d", PROBE_ENTRY), low);
    if (low !== image[PROBE_ENTRY][31:0])
      differ($sformatf("ahb_hrdata (PROFILE_LO %0d)", PROBE_ENTRY), cycle, $sformatf("%h", low),
             $sformatf("%h", image[PROBE_ENTRY][31:0]));
    read_result = difference;

    $display("POINT length %0d offset %0d input %s left %s after %s measure %s read %s", length, offset,
             measure_input, measure_left, verdict(after_result), verdict(measure_result), verdict(read_result));
  endtask

  // MAIN
  // Each line of the points file (points.txt in the working folder unless +points names another) is a reset
  // length and an offset.
  initial begin
    string points_file;
    int file;
    int length;
    int offset;
    int points;
    int seed;
    bit ok;
    logic [31:0] id;
    tone_frame frame;
    report_t reports [$];

    points_file = "points.txt";
    void'($value$plusargs("points=%s", points_file));
    points = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-on reset, both domains above their minimum lengths
    fork
      begin
        repeat (CLEAN_CYCLES)
          @(negedge clk);
        #(SKEW) rst_n = 1'b1;
      end
      begin
        repeat (9)
          @(posedge hclk);
        hresetn <= #(SKEW) 1'b1;
      end
    join
    repeat (SETTLE_CYCLES)
      @(posedge clk);

    read_register(ADDR_ID, "ID", id);
    model = new(int'(id[7:0]));
    cfg = sweep_config();
    for (int e = 0; e < 128; e++)
      image[e] = 'x;

    // CALIBRATION
    // A whole measurement after a clean reset must match, and sets the delay from the last tone on the stream
    // to the first tone at the despread input.
    difference = "";
    check_profile();
    difference = "";
    commit_config(1'b1);
    queue_symbol(frame);
    expect_symbol(frame, reports);
    wait_symbols(1);
    check_reports(reports);
    check_registers("after calibration");
    check_profile();
    if (first_spread_cycle < 0 || last_tone_cycle < 0)
      difference = "no tone reached the despread";
    if (difference != "") begin
      $display("SETUP calibration differs: %s", difference);
      $finish;
    end
    spread_delay = first_spread_cycle - last_tone_cycle;
    $display("CALIBRATION lanes %0d, first tone at the despread input %0d cycles after the last tone on the stream",
             model.lanes, spread_delay);
    foreach (pass_cycles[i])
      $display("CALIBRATION pass %0d begins at offset %0d", i, pass_cycles[i] - first_spread_cycle);

    // SWEEP
    file = $fopen(points_file, "r");
    if (file == 0) begin
      $display("SETUP cannot open %s", points_file);
      $finish;
    end
    while ($fscanf(file, "%d %d", length, offset) == 2) begin
      run_point(length, offset, ok);
      if (!ok) begin
        $display("SETUP point length %0d offset %0d not run", length, offset);
        $finish;
      end
      points++;
    end
    $fclose(file);
    $display("SWEEP DONE %0d points, %0d cycles", points, cycle);
    $finish;
  end

endmodule
