`timescale 1ps / 1ps

module tb_control;
  import cli_rsrp_tables_pkg::*;

  localparam int LANES = 8;
  localparam int CLK_HALF = 509;
  localparam int HCLK_HALF = 1250;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n_port = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n;
  logic hrst_n;

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_port),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (hrst_n)
  );

  // BUS
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // ENGINE STAND-IN
  logic        eng_boundary = 1'b1;
  logic        eng_busy = 1'b0;
  logic        sym_done = 1'b0;
  logic        range_err = 1'b0;
  logic        sat_err = 1'b0;
  logic        framing_err = 1'b0;
  logic        overrun_err = 1'b0;
  logic        eng_prof_we = 1'b0;
  logic [6:0]  eng_prof_addr = 7'd0;
  logic [63:0] eng_prof_wdata = 64'd0;

  // DUT WIRING
  logic             act_valid;
  logic [3:0]       act_tag;
  logic [4:0]       act_en;
  logic [4:0][9:0]  act_start;
  logic [4:0][9:0]  act_len;
  logic [4:0][6:0]  act_index;
  logic [4:0][9:0]  act_offset;
  logic [4:0][3:0]  act_ncs;
  logic [4:0][9:0]  act_nzc;
  logic [4:0][9:0]  act_q;
  logic [4:0][19:0] act_recip;
  logic             cfg_copied;
  logic             fabric_in_reset;
  logic             compute_in_reset;
  logic [11:0]      reg_addr;
  logic             reg_write;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             commit_start;
  logic             commit_outstanding;
  logic             clear_request;
  logic [4:0]       clear_mask;
  logic             clear_done;
  logic             prof_read;
  logic [6:0]       prof_entry;
  logic             prof_read_done;
  logic [63:0]      prof_data;

  ahb_slave #(.LANES(LANES)) u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hrst_n             (hrst_n),
    .ahb_hsel           (hsel),
    .ahb_hwrite         (hwrite),
    .ahb_hready         (hreadyout),
    .ahb_haddr          (haddr),
    .ahb_htrans         (htrans),
    .ahb_hsize          (hsize),
    .ahb_hwdata         (hwdata),
    .ahb_hrdata         (hrdata),
    .ahb_hreadyout      (hreadyout),
    .ahb_hresp          (hresp),
    .reg_addr           (reg_addr),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .commit_start       (commit_start),
    .commit_outstanding (commit_outstanding),
    .clear_request      (clear_request),
    .clear_mask         (clear_mask),
    .clear_done         (clear_done),
    .compute_in_reset   (compute_in_reset),
    .prof_read          (prof_read),
    .prof_entry         (prof_entry),
    .prof_read_done     (prof_read_done),
    .prof_data          (prof_data)
  );

  config_regs u_config_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .eng_boundary       (eng_boundary),
    .eng_busy           (eng_busy),
    .sym_done           (sym_done),
    .range_err          (range_err),
    .sat_err            (sat_err),
    .framing_err        (framing_err),
    .overrun_err        (overrun_err),
    .act_valid          (act_valid),
    .act_tag            (act_tag),
    .act_en             (act_en),
    .act_start          (act_start),
    .act_len            (act_len),
    .act_index          (act_index),
    .act_offset         (act_offset),
    .act_ncs            (act_ncs),
    .act_nzc            (act_nzc),
    .act_q              (act_q),
    .act_recip          (act_recip),
    .cfg_copied         (cfg_copied),
    .fabric_in_reset    (fabric_in_reset),
    .hclk               (hclk),
    .hrst_n             (hrst_n),
    .reg_addr           (reg_addr),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .commit_start       (commit_start),
    .commit_outstanding (commit_outstanding),
    .clear_request      (clear_request),
    .clear_mask         (clear_mask),
    .clear_done         (clear_done),
    .compute_in_reset   (compute_in_reset)
  );

  profile_store u_profile_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_in_reset  (fabric_in_reset),
    .eng_prof_we      (eng_prof_we),
    .eng_prof_addr    (eng_prof_addr),
    .eng_prof_wdata   (eng_prof_wdata),
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .compute_in_reset (compute_in_reset),
    .prof_read        (prof_read),
    .prof_entry       (prof_entry),
    .prof_read_done   (prof_read_done),
    .prof_data        (prof_data)
  );

  // CHECKING

  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // Reported bus outputs during the bus reset
  always @(negedge hclk) begin
    if (!hresetn && (!hreadyout || hresp)) begin
      fail("hreadyout or hresp not forced during hresetn");
    end
  end

  // cfg_copied must come with new active values and a new tag
  logic [3:0] tag_before;
  always @(posedge clk) begin
    tag_before <= act_tag;
  end

  // BUS ACCESS

  localparam logic [2:0] WORD = 3'b010;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          waits;
  } response_t;

  // One transfer; inputs change at the falling edge and outputs are sampled there too
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output response_t response);
    bit previous_error_cycle;
    response.waits = 0;
    response.error = 1'b0;
    previous_error_cycle = 1'b0;
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) begin
      previous_error_cycle = hresp;
      response.waits++;
      @(negedge hclk);
    end
    response.rdata = hrdata;
    response.error = hresp;
    if (response.error && !previous_error_cycle) begin
      fail($sformatf("ERROR response at 0x%03h without its first cycle", addr));
    end
    if (response.error && response.waits == 0) begin
      fail($sformatf("ERROR response at 0x%03h in one cycle", addr));
    end
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error = 1'b0);
    response_t response;
    access(1'b1, addr, wdata, WORD, response);
    if (response.error != expect_error) begin
      fail($sformatf("write 0x%03h: error %0d, expected %0d", addr, response.error, expect_error));
    end
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    response_t response;
    access(1'b0, addr, 32'd0, WORD, response);
    rdata = response.rdata;
    if (response.error != expect_error) begin
      fail($sformatf("read 0x%03h: error %0d, expected %0d", addr, response.error, expect_error));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_word(addr, value);
    if (value !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, value, expected));
    end
  endtask

  // CONFIGURATIONS

  typedef struct {
    bit en;
    int start;
    int len;
    int u;
    int v;
    int ncs;
    int offset;
  } resource_t;

  typedef resource_t config_t [5];

  function automatic logic [31:0] word0(input resource_t res);
    return {res.en, 5'd0, 10'(res.len), 6'd0, 10'(res.start)};
  endfunction

  function automatic logic [31:0] word1(input resource_t res);
    return {12'd0, 4'(res.ncs), 7'd0, 1'(res.v), 3'd0, 5'(res.u)};
  endfunction

  function automatic logic [31:0] word2(input resource_t res);
    return {22'd0, 10'(res.offset)};
  endfunction

  function automatic bit rule_ok(input config_t cfg);
    for (int r = 0; r < 5; r++) begin
      if (cfg[r].en) begin
        if (cfg[r].len < 36 || cfg[r].len > 816 || cfg[r].len % 12 != 0 || cfg[r].start + cfg[r].len > 816
            || cfg[r].u > 29 || cfg[r].ncs > 11) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void constants(input resource_t res, output int nzc, output int q, output int recip,
                                    output int index);
    int a;
    int q0;
    int f;
    index = res.len / 12;
    nzc = int'(ZC_PRIME[index]);
    recip = int'(ZC_RECIPROCAL[index]);
    a = nzc * (res.u + 1);
    q0 = (2 * a + 31) / 62;
    f = (2 * a / 31) % 2;
    q = f == 0 ? q0 + res.v : q0 - res.v;
    q = q % nzc;
  endfunction

  function automatic resource_t random_resource(input bit legal);
    resource_t res;
    res.en = legal ? 1'($urandom_range(0, 3) != 0) : 1'($urandom);
    res.len = 12 * $urandom_range(3, 68);
    res.start = $urandom_range(0, 816 - res.len);
    res.u = $urandom_range(0, 29);
    res.v = $urandom_range(0, 1);
    res.ncs = $urandom_range(0, 11);
    res.offset = $urandom_range(0, 1023);
    if (!legal) begin
      case ($urandom_range(0, 5))
        0: res.len = $urandom_range(0, 1023);
        1: res.start = $urandom_range(0, 1023);
        2: res.u = $urandom_range(30, 31);
        3: res.ncs = $urandom_range(12, 15);
        4: res.len = 12 * $urandom_range(0, 2);
        default: res.len = res.len + $urandom_range(1, 11);
      endcase
    end
    return res;
  endfunction

  task automatic write_config(input config_t cfg);
    for (int r = 0; r < 5; r++) begin
      write_word(12'h100 + 12'(16 * r), word0(cfg[r]));
      write_word(12'h104 + 12'(16 * r), word1(cfg[r]));
      write_word(12'h108 + 12'(16 * r), word2(cfg[r]));
    end
  endtask

  task automatic expect_pending(input config_t cfg);
    for (int r = 0; r < 5; r++) begin
      expect_read(12'h100 + 12'(16 * r), word0(cfg[r]));
      expect_read(12'h104 + 12'(16 * r), word1(cfg[r]));
      expect_read(12'h108 + 12'(16 * r), word2(cfg[r]));
    end
  endtask

  function automatic bit active_matches(input config_t cfg);
    int nzc;
    int q;
    int recip;
    int index;
    for (int r = 0; r < 5; r++) begin
      if (act_en[r] != cfg[r].en || act_start[r] != 10'(cfg[r].start) || act_len[r] != 10'(cfg[r].len)
          || act_offset[r] != 10'(cfg[r].offset) || act_ncs[r] != 4'(cfg[r].ncs)) begin
        return 1'b0;
      end
      if (cfg[r].en) begin
        constants(cfg[r], nzc, q, recip, index);
        if (act_nzc[r] != 10'(nzc) || act_q[r] != 10'(q) || act_recip[r] != 20'(recip)
            || act_index[r] != 7'(index)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_commit_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_word(12'h008, status);
      polls++;
      if (polls > 2000) begin
        fail("commit never completed");
        return;
      end
    end while (status[0]);
  endtask

  task automatic commit_config(input config_t cfg, input bit accepted);
    logic [3:0] tag;
    logic [31:0] flags;
    tag = act_tag;
    write_config(cfg);
    write_word(12'h004, 32'd0);
    wait_commit_done();
    read_word(12'h00c, flags);
    if (accepted) begin
      if (act_tag != tag + 4'd1 || !act_valid || !active_matches(cfg)) begin
        fail("accepted commit not copied correctly");
      end
      if (flags[2]) begin
        fail("accepted commit flagged as rejected");
      end
    end else begin
      if (act_tag != tag) begin
        fail("rejected commit changed the tag");
      end
      if (!flags[2]) begin
        fail("rejected commit did not set ERRORS[2]");
      end
      write_word(12'h00c, 32'h4);
    end
  endtask

  // RESET HELPERS

  task automatic fabric_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic compute_reset(input int cycles);
    @(negedge clk);
    rst_n_port = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_port = 1'b1;
  endtask

  task automatic settle();
    repeat (20) @(negedge hclk);
  endtask

  // TESTS

  task automatic test_registers();
    logic [31:0] value;
    response_t response;
    config_t cfg;

    expect_read(12'h000, {8'h01, 12'h000, 4'd5, 8'(LANES)});
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, 32'd0);
    expect_read(12'h00c, 32'd0);
    expect_read(12'h010, 32'd0);

    // Every field bit, with reserved bits written as ones
    for (int r = 0; r < 5; r++) begin
      write_word(12'h100 + 12'(16 * r), 32'hffff_ffff);
      write_word(12'h104 + 12'(16 * r), 32'hffff_ffff);
      write_word(12'h108 + 12'(16 * r), 32'hffff_ffff);
      expect_read(12'h100 + 12'(16 * r), 32'h83ff_03ff);
      expect_read(12'h104 + 12'(16 * r), 32'h000f_011f);
      expect_read(12'h108 + 12'(16 * r), 32'h0000_03ff);
    end
    for (int r = 0; r < 5; r++) begin
      cfg[r] = random_resource(1'b1);
    end
    write_config(cfg);
    expect_pending(cfg);

    // Map sweep: every word address, read and write
    for (int a = 0; a < 4096; a += 4) begin
      bit mapped;
      bit writable;
      bit profile;
      profile = a >= 12'h400 && a < 12'h400 + 8 * 125;
      mapped = a <= 12'h010 || (a >= 12'h100 && a < 12'h150 && (a % 16) != 12) || profile;
      writable = a == 12'h004 || a == 12'h00c || (a >= 12'h100 && a < 12'h150 && (a % 16) != 12);
      access(1'b0, 12'(a), 32'd0, WORD, response);
      if (response.error == mapped) begin
        fail($sformatf("read of 0x%03h: error %0d", a, response.error));
      end
      if (!writable && a != 12'h004) begin
        access(1'b1, 12'(a), 32'hffff_ffff, WORD, response);
        if (!response.error) begin
          fail($sformatf("write of 0x%03h accepted", a));
        end
      end
    end

    // Sizes and alignment
    for (int s = 0; s < 8; s++) begin
      access(1'b0, 12'h000, 32'd0, 3'(s), response);
      if (response.error != (s != 2)) begin
        fail($sformatf("size %0d: error %0d", s, response.error));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      access(1'b0, 12'h100 + 12'(offset), 32'd0, WORD, response);
      if (!response.error) begin
        fail("misaligned read accepted");
      end
      access(1'b1, 12'h100 + 12'(offset), 32'd0, WORD, response);
      if (!response.error) begin
        fail("misaligned write accepted");
      end
    end
    expect_pending(cfg);

    // IDLE and BUSY transfers
    for (int t = 0; t < 2; t++) begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'(t);
      haddr = 12'hfff;
      hwrite = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      if (!hreadyout || hresp) begin
        fail("IDLE or BUSY transfer not answered OKAY at once");
      end
    end

    // Back-to-back write and read of one register, then read and write
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h128;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'h0000_0155;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    if (!hreadyout || hresp || hrdata != 32'h0000_0155) begin
      fail($sformatf("back-to-back read gave 0x%08h", hrdata));
    end
    read_word(12'h128, value);
    if (value != 32'h0000_0155) begin
      fail("back-to-back write lost");
    end
  endtask

  task automatic test_commit();
    config_t cfg;
    config_t previous;
    response_t response;
    logic [31:0] value;
    int count;

    // Every legal length, root and base sequence
    count = 0;
    for (int index = 3; index <= 68; index++) begin
      for (int u = 0; u < 30; u++) begin
        for (int v = 0; v < 2; v++) begin
          cfg[count].en = 1'b1;
          cfg[count].len = 12 * index;
          cfg[count].start = 816 - 12 * index;
          cfg[count].u = u;
          cfg[count].v = v;
          cfg[count].ncs = (index + u) % 12;
          cfg[count].offset = (index * 37 + u * 5) % 1024;
          count++;
          if (count == 5 || (index == 68 && u == 29 && v == 1)) begin
            for (int r = count; r < 5; r++) begin
              cfg[r] = cfg[0];
              cfg[r].en = 1'b0;
            end
            commit_config(cfg, 1'b1);
            count = 0;
          end
        end
      end
    end
    previous = cfg;

    // Each rule broken alone, in a random resource
    for (int n = 0; n < 60; n++) begin
      for (int r = 0; r < 5; r++) begin
        cfg[r] = random_resource(1'b1);
      end
      cfg[$urandom_range(0, 4)] = random_resource(1'b0);
      commit_config(cfg, rule_ok(cfg));
      if (rule_ok(cfg)) begin
        previous = cfg;
      end else if (!active_matches(previous)) begin
        fail("rejected commit changed the active configuration");
      end
    end

    // Boundary values
    cfg = previous;
    cfg[0] = '{en: 1'b1, start: 0, len: 816, u: 29, v: 1, ncs: 11, offset: 1023};
    cfg[1] = '{en: 1'b1, start: 780, len: 36, u: 0, v: 0, ncs: 0, offset: 0};
    cfg[2] = '{en: 1'b0, start: 1023, len: 1023, u: 31, v: 1, ncs: 15, offset: 5};
    cfg[3] = '{en: 1'b1, start: 408, len: 408, u: 13, v: 1, ncs: 6, offset: 1000};
    cfg[4] = '{en: 1'b1, start: 804, len: 12, u: 1, v: 0, ncs: 1, offset: 2};
    commit_config(cfg, 1'b0);
    cfg[4].len = 36;
    cfg[4].start = 781;
    commit_config(cfg, 1'b0);
    cfg[4].start = 780;
    commit_config(cfg, 1'b1);

    // No enabled resource is legal
    for (int r = 0; r < 5; r++) begin
      cfg[r].en = 1'b0;
    end
    commit_config(cfg, 1'b1);

    // Tag wraps after sixteen copies
    for (int n = 0; n < 17; n++) begin
      commit_config(cfg, 1'b1);
    end

    // Held at the boundary: writes to the resources and COMMIT get ERROR and change nothing
    for (int r = 0; r < 5; r++) begin
      cfg[r] = random_resource(1'b1);
    end
    write_config(cfg);
    eng_boundary = 1'b0;
    count = act_tag;
    write_word(12'h004, 32'd0);
    repeat (400) @(negedge clk);
    read_word(12'h004, value);
    if (value != 32'd1) begin
      fail("COMMIT does not read outstanding");
    end
    for (int r = 0; r < 5; r++) begin
      write_word(12'h100 + 12'(16 * r), 32'h0, 1'b1);
      write_word(12'h104 + 12'(16 * r), 32'h0, 1'b1);
      write_word(12'h108 + 12'(16 * r), 32'h0, 1'b1);
    end
    write_word(12'h004, 32'd0, 1'b1);
    expect_pending(cfg);
    write_word(12'h000, 32'd0, 1'b1);
    if (act_tag != 4'(count)) begin
      fail("copy happened outside a boundary");
    end
    @(negedge clk);
    eng_boundary = 1'b1;
    @(posedge cfg_copied);
    @(negedge clk);
    if (act_tag != 4'(count + 1) || !active_matches(cfg)) begin
      fail("copy at the boundary wrong");
    end
    wait_commit_done();
    // A single copy for the second COMMIT write, which got ERROR
    repeat (400) @(negedge clk);
    if (act_tag != 4'(count + 1)) begin
      fail("second COMMIT write toggled the request");
    end
    access(1'b1, 12'h100, 32'd0, WORD, response);
    if (response.error) begin
      fail("resource write refused after the commit");
    end
  endtask

  // cfg_copied comes in the cycle that shows the new tag
  always @(posedge clk) begin
    if (cfg_copied && act_tag != tag_before + 4'd1) begin
      fail("cfg_copied without a tag step");
    end
  end

  task automatic pulse_event(input int which);
    @(negedge clk);
    case (which)
      0: framing_err = 1'b1;
      1: overrun_err = 1'b1;
      3: range_err = 1'b1;
      default: sat_err = 1'b1;
    endcase
    @(negedge clk);
    framing_err = 1'b0;
    overrun_err = 1'b0;
    range_err = 1'b0;
    sat_err = 1'b0;
  endtask

  task automatic test_errors();
    logic [31:0] value;
    response_t response;
    config_t cfg;

    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (bit_index == 2) begin
        for (int r = 0; r < 5; r++) begin
          cfg[r] = random_resource(1'b1);
        end
        cfg[0].len = 30;
        cfg[0].en = 1'b1;
        write_config(cfg);
        write_word(12'h004, 32'd0);
        wait_commit_done();
      end else begin
        pulse_event(bit_index);
      end
      settle();
      expect_read(12'h00c, 32'(1 << bit_index));
      // A clear of other bits keeps it
      access(1'b1, 12'h00c, ~32'(1 << bit_index), WORD, response);
      if (response.error || response.waits == 0) begin
        fail("ERRORS write without wait states");
      end
      expect_read(12'h00c, 32'(1 << bit_index));
      access(1'b1, 12'h00c, 32'(1 << bit_index), WORD, response);
      // Cleared as soon as the write completes
      expect_read(12'h00c, 32'd0);
    end

    // An event in the cycle of its clear stays set
    for (int n = 0; n < 40; n++) begin
      pulse_event(0);
      settle();
      fork
        write_word(12'h00c, 32'h1);
        begin
          repeat ($urandom_range(0, 12)) @(negedge clk);
          pulse_event(0);
        end
      join
      settle();
      read_word(12'h00c, value);
      write_word(12'h00c, 32'h1f);
      expect_read(12'h00c, 32'd0);
    end

    // Symbol count, Gray coded across, through a wrap
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      sym_done = 1'b1;
      @(negedge clk);
      sym_done = 1'b0;
    end
    settle();
    expect_read(12'h010, 32'd3);
    @(negedge clk);
    sym_done = 1'b1;
    fork
      begin
        repeat (65533 + 100) @(negedge clk);
        sym_done = 1'b0;
      end
      begin
        for (int n = 0; n < 300; n++) begin
          logic [31:0] first;
          logic [31:0] second;
          read_word(12'h010, first);
          read_word(12'h010, second);
          if (16'(second - first) > 16'd20) begin
            fail($sformatf("SYMBOLS jumped from %0d to %0d", first, second));
          end
        end
      end
    join
    settle();
    expect_read(12'h010, 32'd100);

    // Busy
    @(negedge clk);
    eng_busy = 1'b1;
    settle();
    read_word(12'h008, value);
    if (!value[2]) begin
      fail("STATUS busy not shown");
    end
    @(negedge clk);
    eng_busy = 1'b0;
    settle();
    read_word(12'h008, value);
    if (value[2]) begin
      fail("STATUS busy stuck");
    end
  endtask

  // Engine stand-in that writes the profile memory, and its copy of the contents
  typedef enum int {
    WRITES_NONE,
    WRITES_FILL,      // every entry once
    WRITES_TRAFFIC,   // three cycles in four, to entry 124 with high word = ~low word
    WRITES_ALWAYS     // every cycle, so no read can be served
  } writes_t;

  logic [63:0] profile_copy [128];
  writes_t     writes = WRITES_NONE;
  int          fill_entry = 0;

  always @(negedge clk) begin
    eng_prof_we = 1'b0;
    case (writes)
      WRITES_FILL: begin
        eng_prof_we = 1'b1;
        eng_prof_addr = 7'(fill_entry);
        eng_prof_wdata = {$urandom, $urandom};
        profile_copy[fill_entry] = eng_prof_wdata;
        fill_entry++;
        if (fill_entry == 128) begin
          writes = WRITES_NONE;
        end
      end
      WRITES_TRAFFIC, WRITES_ALWAYS: begin
        if (writes == WRITES_ALWAYS || $urandom_range(0, 3) != 0) begin
          eng_prof_we = 1'b1;
          eng_prof_addr = 7'd124;
          eng_prof_wdata[31:0] = $urandom;
          eng_prof_wdata[63:32] = ~eng_prof_wdata[31:0];
          profile_copy[124] = eng_prof_wdata;
        end
      end
      default: begin
      end
    endcase
  end

  task automatic fill_profile();
    @(negedge clk);
    fill_entry = 0;
    writes = WRITES_FILL;
    wait (writes == WRITES_NONE);
    @(negedge clk);
  endtask

  task automatic test_profile();
    logic [31:0] low;
    logic [31:0] high;
    response_t response;

    fill_profile();
    for (int e = 0; e < 125; e++) begin
      access(1'b0, 12'h400 + 12'(8 * e), 32'd0, WORD, response);
      if (response.error || response.waits == 0 || response.rdata != profile_copy[e][31:0]) begin
        fail($sformatf("PROFILE_LO %0d", e));
      end
      read_word(12'h404 + 12'(8 * e), high);
      if (high != profile_copy[e][63:32]) begin
        fail($sformatf("PROFILE_HI %0d", e));
      end
    end

    // PROFILE_HI follows the latest low-word read of any entry
    read_word(12'h400 + 12'(8 * 7), low);
    read_word(12'h404 + 12'(8 * 90), high);
    if (high != profile_copy[7][63:32]) begin
      fail("PROFILE_HI not from the latched entry");
    end

    // Reads under heavy engine writes to other entries: the engine always wins, the read still completes
    fill_profile();
    writes = WRITES_TRAFFIC;
    for (int n = 0; n < 100; n++) begin
      int e;
      e = $urandom_range(0, 123);
      read_word(12'h400 + 12'(8 * e), low);
      read_word(12'h404 + 12'(8 * e), high);
      if ({high, low} != profile_copy[e]) begin
        fail($sformatf("profile entry %0d under traffic", e));
      end
    end

    // The entry being rewritten reads whole, never torn between two writes
    for (int n = 0; n < 100; n++) begin
      read_word(12'h400 + 12'(8 * 124), low);
      read_word(12'h404 + 12'(8 * 124), high);
      if (high != ~low) begin
        fail("torn profile entry");
      end
    end
    writes = WRITES_NONE;
  endtask

  task automatic test_resets();
    config_t cfg;
    config_t kept;
    logic [31:0] value;
    response_t response;

    for (int r = 0; r < 5; r++) begin
      kept[r] = random_resource(1'b1);
    end
    commit_config(kept, 1'b1);
    fill_profile();
    pulse_event(4);
    @(negedge clk);
    sym_done = 1'b1;
    @(negedge clk);
    sym_done = 1'b0;

    // Compute reset: accesses that need the compute domain get ERROR, the others work
    @(negedge clk);
    rst_n_port = 1'b0;
    settle();
    read_word(12'h008, value);
    if (value != 32'h8) begin
      fail($sformatf("STATUS during compute reset 0x%08h", value));
    end
    write_word(12'h004, 32'd0, 1'b1);
    write_word(12'h00c, 32'h1f, 1'b1);
    read_word(12'h400, value, 1'b1);
    read_word(12'h404, value, 1'b1);
    expect_pending(kept);
    cfg = kept;
    cfg[1].offset = 77;
    write_word(12'h118, word2(cfg[1]));
    expect_read(12'h010, 32'd0);
    expect_read(12'h00c, 32'd0);
    repeat (40) @(negedge clk);
    rst_n_port = 1'b1;
    settle();
    expect_read(12'h008, 32'h0);
    expect_pending(cfg);
    if (act_valid || act_tag != 0) begin
      fail("compute reset kept the active configuration");
    end
    commit_config(cfg, 1'b1);
    if (act_tag != 4'd1) begin
      fail("first copy after the compute reset is not tag 1");
    end

    // A profile read caught by the compute reset ends in ERROR
    fork
      begin
        access(1'b0, 12'h400, 32'd0, WORD, response);
        if (!response.error) begin
          fail("profile read across a compute reset completed");
        end
      end
      begin
        writes = WRITES_ALWAYS;
        @(posedge prof_read);
        repeat (20) @(negedge clk);
        compute_reset(40);
        writes = WRITES_NONE;
      end
    join
    settle();

    // Bus reset: pending cleared, active kept, first transfer after the release captured
    commit_config(cfg, 1'b1);
    value = 32'(act_tag);
    fabric_reset(8);
    settle();
    for (int r = 0; r < 5; r++) begin
      kept[r] = '{en: 1'b0, start: 0, len: 0, u: 0, v: 0, ncs: 0, offset: 0};
    end
    expect_pending(kept);
    if (!active_matches(cfg) || act_tag != 4'(value)) begin
      fail("bus reset changed the active configuration");
    end

    // Write and read in the first cycle after the release
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h108;
    hwrite = 1'b1;
    hsize = WORD;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0123;
    response.waits = 0;
    while (!hreadyout) begin
      response.waits++;
      @(negedge hclk);
    end
    if (hresp || response.waits == 0) begin
      fail("first write after the bus reset did not wait and complete");
    end
    expect_read(12'h108, 32'h0000_0123);

    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h108;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    if (hresp || hrdata != 32'h0) begin
      fail("first read after the bus reset wrong");
    end
  endtask

  // Commit handshake against either reset at every offset
  task automatic test_commit_resets();
    config_t old_cfg;
    config_t new_cfg;
    config_t zero_cfg;
    logic [3:0] old_tag;
    int which;
    int taken;
    int kept;

    for (int r = 0; r < 5; r++) begin
      zero_cfg[r] = '{en: 1'b0, start: 0, len: 0, u: 0, v: 0, ncs: 0, offset: 0};
    end
    taken = 0;
    kept = 0;
    for (which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 180; offset++) begin
        for (int r = 0; r < 5; r++) begin
          old_cfg[r] = random_resource(1'b1);
          new_cfg[r] = random_resource(1'b1);
          new_cfg[r].en = 1'b1;
        end
        commit_config(old_cfg, 1'b1);
        old_tag = act_tag;
        write_config(new_cfg);
        write_word(12'h004, 32'd0);
        eng_boundary = 1'b1;
        // Offsets in compute cycles cover the whole handshake
        repeat (offset) @(negedge clk);
        #($urandom_range(0, 2 * CLK_HALF));
        fork
          if (which != 1) fabric_reset(8);
          if (which != 0) compute_reset(32);
        join
        settle();
        repeat (40) @(negedge clk);

        if (which == 0) begin
          if (act_tag == old_tag && active_matches(old_cfg)) begin
            kept++;
          end else if (act_tag == old_tag + 4'd1 && active_matches(new_cfg)) begin
            taken++;
          end else begin
            fail($sformatf("bus reset at offset %0d left a torn active configuration", offset));
          end
          expect_pending(zero_cfg);
        end else begin
          if (act_valid || act_tag != 0) begin
            fail($sformatf("compute reset at offset %0d left an active configuration", offset));
          end
          expect_pending(which == 1 ? new_cfg : zero_cfg);
        end
        expect_read(12'h004, 32'd0);
        write_word(12'h00c, 32'h1f);

        // The crossing works again
        for (int r = 0; r < 5; r++) begin
          old_cfg[r] = random_resource(1'b1);
        end
        commit_config(old_cfg, 1'b1);
      end
    end
    $display("bus reset during a commit: %0d copies kept, %0d taken", kept, taken);
    if (kept == 0 || taken == 0) begin
      fail("offsets did not cover both outcomes");
    end

    // Fine sweep around the copy edge. The commit waits at the boundary, the boundary opens at a
    // falling clk edge, and the reset asserts asynchronously up to 5 ns before or 3 ns after it.
    for (which = 0; which < 2; which++) begin
      taken = 0;
      kept = 0;
      for (int delta = -5000; delta <= 3000; delta += 40) begin
        for (int r = 0; r < 5; r++) begin
          old_cfg[r] = random_resource(1'b1);
          new_cfg[r] = random_resource(1'b1);
          new_cfg[r].en = 1'b1;
        end
        commit_config(old_cfg, 1'b1);
        old_tag = act_tag;
        write_config(new_cfg);
        eng_boundary = 1'b0;
        write_word(12'h004, 32'd0);
        repeat (200) @(negedge clk);
        fork
          begin
            if (delta > 0) begin
              eng_boundary = 1'b1;
              #(delta);
            end else begin
              #(5000 + delta);
            end
            if (which == 0) begin
              hresetn = 1'b0;
            end else begin
              rst_n_port = 1'b0;
            end
          end
          begin
            if (delta <= 0) begin
              #(5000);
              eng_boundary = 1'b1;
            end
          end
        join
        hsel = 1'b0;
        htrans = 2'b00;
        repeat (40) @(negedge clk);
        @(negedge hclk);
        hresetn = 1'b1;
        rst_n_port = 1'b1;
        settle();
        repeat (40) @(negedge clk);
        if (which == 0) begin
          if (act_tag == old_tag && active_matches(old_cfg)) begin
            kept++;
          end else if (act_tag == old_tag + 4'd1 && active_matches(new_cfg)) begin
            taken++;
          end else begin
            fail($sformatf("bus reset %0d ps from the boundary left a torn active configuration", delta));
          end
          expect_pending(zero_cfg);
        end else begin
          if (act_valid || act_tag != 0) begin
            fail($sformatf("compute reset %0d ps from the boundary left an active configuration", delta));
          end
        end
        expect_read(12'h004, 32'd0);
        write_word(12'h00c, 32'h1f);
      end
      if (which == 0) begin
        $display("bus reset near the copy: %0d copies kept, %0d taken", kept, taken);
        if (kept == 0 || taken == 0) begin
          fail("fine sweep did not cover both outcomes");
        end
      end
    end
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    rst_n_port = 1'b1;
    settle();

    if (test_name == "registers" || test_name == "all") test_registers();
    if (test_name == "commit" || test_name == "all") test_commit();
    if (test_name == "errors" || test_name == "all") test_errors();
    if (test_name == "profile" || test_name == "all") test_profile();
    if (test_name == "resets" || test_name == "all") test_resets();
    if (test_name == "commit_resets" || test_name == "all") test_commit_resets();

    settle();
    if (errors == 0) begin
      $display("PASS tb_control %s", test_name);
    end else begin
      $display("FAIL tb_control %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL tb_control: watchdog");
    $finish;
  end

endmodule
