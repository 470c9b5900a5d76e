package cli_rsrp_tb_pkg;

  import cli_rsrp_tables_pkg::*;
  import cli_rsrp_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h010;

  localparam int ERR_FRAMING = 0;
  localparam int ERR_OVERRUN = 1;
  localparam int ERR_COMMIT = 2;
  localparam int ERR_RANGE = 3;
  localparam int ERR_SATURATION = 4;
  localparam int ERR_HELD = 5;

  localparam int TONES = 816;
  localparam int ENTRIES = 125;

  function automatic logic [11:0] res_addr(int r, int word);
    return 12'(12'h100 + 16 * r + 4 * word);
  endfunction

  function automatic logic [11:0] profile_addr(int e, bit high);
    return 12'(12'h400 + 8 * e + (high ? 4 : 0));
  endfunction

  // writable bits of RES_CFG0, RES_CFG1 and RES_CFG2
  function automatic logic [31:0] res_cfg_mask(int word);
    case (word)
      0: return 32'h83FF_03FF;
      1: return 32'h000F_011F;
      default: return 32'h0000_03FF;
    endcase
  endfunction

  // RES_CFG write data that changes at least one writable bit of value
  function automatic logic [31:0] changed_word(int word, logic [31:0] value);
    logic [31:0] data;
    do
      data = $urandom;
    while (((data ^ value) & res_cfg_mask(word)) == 32'd0);
    return data;
  endfunction

  // ERROR COUNT
  int fail_count = 0;
  string first_failure = "";

  function automatic void fail(string text);
    fail_count++;
    if (first_failure == "")
      first_failure = text;
    if (fail_count <= 40)
      $display("%0t ERROR %s", $realtime, text);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // CONFIGURATION SET
  class config_set;
    res_cfg_t r [5];

    function new();
      foreach (r[i])
        r[i] = '{en: 1'b0, start: 0, len: 0, u: 0, v: 0, ncs: 0, offset: 0};
    endfunction

    function config_set copy();
      config_set c = new();
      c.r = r;
      return c;
    endfunction

    function bit [31:0] word(int i, int w);
      bit [31:0] value = 32'd0;
      case (w)
        0: begin
          value[9:0] = r[i].start[9:0];
          value[25:16] = r[i].len[9:0];
          value[31] = r[i].en;
        end
        1: begin
          value[4:0] = r[i].u[4:0];
          value[8] = r[i].v[0];
          value[19:16] = r[i].ncs[3:0];
        end
        default: value[9:0] = r[i].offset[9:0];
      endcase
      return value;
    endfunction

    // a register write as the pending registers take it
    function void set_word(int i, int w, bit [31:0] value);
      case (w)
        0: begin
          r[i].start = int'(value[9:0]);
          r[i].len = int'(value[25:16]);
          r[i].en = value[31];
        end
        1: begin
          r[i].u = int'(value[4:0]);
          r[i].v = int'(value[8]);
          r[i].ncs = int'(value[19:16]);
        end
        default: r[i].offset = int'(value[9:0]);
      endcase
    endfunction

    function bit same(config_set other);
      for (int i = 0; i < 5; i++)
        for (int w = 0; w < 3; w++)
          if (word(i, w) != other.word(i, w))
            return 1'b0;
      return 1'b1;
    endfunction

    // commit rule
    function bit legal();
      foreach (r[i]) begin
        if (r[i].en) begin
          if (r[i].len < 36 || r[i].len > TONES || r[i].len % 12 != 0)
            return 1'b0;
          if (r[i].start + r[i].len > TONES)
            return 1'b0;
          if (r[i].u > 29 || r[i].ncs > 11)
            return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int enabled();
      int count = 0;
      foreach (r[i])
        count += r[i].en;
      return count;
    endfunction

    // tones a symbol needs so that no enabled resource is skipped
    function int span();
      int last = 0;
      foreach (r[i])
        if (r[i].en && r[i].start + r[i].len > last)
          last = r[i].start + r[i].len;
      return last;
    endfunction

    function string text();
      string s = "";
      foreach (r[i])
        if (r[i].en)
          s = {s, $sformatf(" r%0d(start %0d M %0d u %0d v %0d ncs %0d off %0d)", i, r[i].start, r[i].len,
                            r[i].u, r[i].v, r[i].ncs, r[i].offset)};
      return (s == "") ? " none" : s;
    endfunction

    function void randomize_resource(int i, int min_len, int max_len);
      r[i].en = 1'b1;
      r[i].len = 12 * random_range(min_len / 12, max_len / 12);
      r[i].start = random_range(0, TONES - r[i].len);
      r[i].u = random_range(0, 29);
      r[i].v = random_range(0, 1);
      r[i].ncs = random_range(0, 11);
      r[i].offset = chance(25) ? random_range(1001, 1023) : random_range(0, 1023);
    endfunction
  endclass

  // SEQUENCE FROM THE SPECIFICATION
  function automatic void sequence_of(res_cfg_t c, output int angle []);
    int index = c.len / 12;
    int nzc = int'(ZC_PRIME[index]);
    int recip = int'(ZC_RECIPROCAL[index]);
    int a = nzc * (c.u + 1);
    int q0 = (2 * a + 31) / 62;
    int f = ((2 * a) / 31) % 2;
    int q = (f == 0) ? q0 + c.v : q0 - c.v;
    int t = 0;
    int s;
    int m = 0;
    int shift = 0;
    longint zc;

    q = ((q % nzc) + nzc) % nzc;
    s = q;
    angle = new[c.len];
    for (int n = 0; n < c.len; n++) begin
      zc = ((longint'(t) * recip + 8192) >>> 14) & 1023;
      angle[n] = (int'(SHIFT_ANGLE[shift]) - int'(zc)) & 1023;
      if (m == nzc - 1) begin
        m = 0;
        t = 0;
        s = q;
      end
      else begin
        m++;
        t = (t + s) % nzc;
        s = (s + q) % nzc;
      end
      shift = (shift + c.ncs) % 12;
    end
  endfunction

  // TONE FRAME
  // Tones are built in floating point and rounded once, so planted paths add exactly.
  class tone_frame;
    real re [];
    real im [];
    int count;

    function new(int count);
      this.count = count;
      re = new[count];
      im = new[count];
      foreach (re[k]) begin
        re[k] = 0.0;
        im[k] = 0.0;
      end
    endfunction

    // a path of one resource at a delay in samples; amplitude in tone LSB
    function void add_path(res_cfg_t c, real amplitude, real phase, real delay);
      int angle [];
      real turn;
      sequence_of(c, angle);
      for (int n = 0; n < c.len; n++) begin
        if (c.start + n < count) begin
          turn = 2.0 * 3.141592653589793 * (real'(angle[n]) / 1024.0 - delay * real'(n) / 1024.0) + phase;
          re[c.start + n] += amplitude * $cos(turn);
          im[c.start + n] += amplitude * $sin(turn);
        end
      end
    endfunction

    function void add_noise(real sigma);
      foreach (re[k]) begin
        re[k] += sigma * gaussian();
        im[k] += sigma * gaussian();
      end
    endfunction

    function void add_random_paths(config_set cfg, int low_db, int high_db);
      foreach (cfg.r[i]) begin
        if (cfg.r[i].en) begin
          add_path(cfg.r[i], level(random_range(low_db, high_db)), phase(), real'(cfg.r[i].offset) +
                   real'(random_range(0, 23)) + (chance(50) ? 0.0 : real'(random_range(1, 9)) / 10.0));
          if (chance(50))
            add_path(cfg.r[i], level(random_range(low_db - 12, high_db - 6)), phase(),
                     real'(cfg.r[i].offset) + real'(random_range(0, 23)));
        end
      end
    endfunction

    static function real gaussian();
      real sum = 0.0;
      for (int i = 0; i < 12; i++)
        sum += real'($urandom_range(65535, 0)) / 65536.0;
      return sum - 6.0;
    endfunction

    static function real level(int db);
      return 32767.0 * (10.0 ** (real'(db) / 20.0));
    endfunction

    static function real phase();
      return 2.0 * 3.141592653589793 * real'($urandom_range(1023, 0)) / 1024.0;
    endfunction

    function bit [31:0] word(int k);
      return {saturate(re[k]), saturate(im[k])};
    endfunction

    static function bit [15:0] saturate(real value);
      int v = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
      if (v > 32767)
        v = 32767;
      if (v < -32768)
        v = -32768;
      return v[15:0];
    endfunction
  endclass

  // TONE BEAT ON THE STREAM
  typedef struct {
    bit [31:0] data;
    bit first;
    bit last;
  } beat_t;

  function automatic void frame_beats(tone_frame frame, ref beat_t beats [$]);
    beat_t b;
    for (int k = 0; k < frame.count; k++) begin
      b.data = frame.word(k);
      b.first = (k == 0);
      b.last = (k == frame.count - 1);
      beats.push_back(b);
    end
  endfunction

  // RECEIVED SYMBOL
  class symbol_record;
    int tone_i [$];
    int tone_q [$];
  endclass

  // PROFILE HISTORY AND READS
  typedef struct {
    int epoch;
    int entry;
    int symbol;
    bit [63:0] value;
  } profile_write_t;

  typedef struct {
    int epoch;
    int entry;
    bit [31:0] low;
    bit [31:0] high;
    bit has_high;
    realtime at;
  } profile_read_t;

  // AHB TRANSFERS
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    bit sel;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
  } ahb_op_t;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  class bus_request;
    ahb_op_t ops [$];
    bit done = 1'b0;
    realtime release_at = -1.0;  // releases hresetn at the edge that starts the transfers
    realtime reset_delay = -1.0; // starts a reset this long after the first address phase begins
    int reset_kind = 0;
  endclass

  bus_request bus_queue [$];

  // BUS CLIENT
  // Kept in a class so that the simulator does not copy these bodies into every call site.
  class bus;
    static function ahb_op_t make_op(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                        logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, bit sel = 1'b1);
      ahb_op_t op;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      op.size = size;
      op.trans = trans;
      op.sel = sel;
      op.rdata = 32'd0;
      op.error = 1'b0;
      op.aborted = 1'b0;
      op.waits = 0;
      return op;
    endfunction

    static task ahb_request(bus_request request);
      bus_queue.push_back(request);
      while (!request.done)
        #(1.25);
    endtask

    static task ahb_run(ref ahb_op_t ops [$]);
      bus_request request = new();
      request.ops = ops;
      ahb_request(request);
      ops = request.ops;
    endtask

    static task ahb_single(inout ahb_op_t op);
      ahb_op_t ops [$];
      ops.push_back(op);
      ahb_run(ops);
      op = ops[0];
    endtask

    static function bit outcome_ok(ahb_op_t op, int expect_error);
      if (op.aborted)
        return 1'b0;
      if (expect_error == EITHER)
        return 1'b1;
      return op.error == (expect_error == ERROR);
    endfunction

    static task reg_write(logic [11:0] addr, logic [31:0] data, int expect_error = OKAY, output bit error);
      ahb_op_t op = make_op(1'b1, addr, data);
      ahb_single(op);
      error = op.error;
      if (!outcome_ok(op, expect_error))
        fail($sformatf("write %h to %h: %s, expected %s", data, addr, op.aborted ? "aborted" : (op.error ? "ERROR" :
                       "OKAY"), (expect_error == ERROR) ? "ERROR" : "OKAY"));
    endtask

    static task reg_read(logic [11:0] addr, output logic [31:0] data, input int expect_error = OKAY);
      ahb_op_t op = make_op(1'b0, addr);
      ahb_single(op);
      data = op.rdata;
      if (!outcome_ok(op, expect_error))
        fail($sformatf("read of %h: %s, expected %s", addr, op.aborted ? "aborted" : (op.error ? "ERROR" : "OKAY"),
                       (expect_error == ERROR) ? "ERROR" : "OKAY"));
    endtask

    static task write(logic [11:0] addr, logic [31:0] data);
      bit error;
      reg_write(addr, data, OKAY, error);
    endtask

    static task read_expect(logic [11:0] addr, logic [31:0] want, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== want)
        fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, want));
    endtask

  endclass

  // STATUS AND SYMBOLS ACROSS A COMPUTE RESET
  // A class, like the bus client, so that the checks are not copied into the test that calls them.
  localparam int RESET_READS = 32;

  class reset_view;
    // Reads before the fall give the old values (old_tag active, old_symbols) and reads after the release give 0.
    // In between, STATUS[7:4] and SYMBOLS are old or 0 until STATUS[3] reads 1, and 0 from then on. Gives the
    // first and last reads that show STATUS[3]. The second pass takes them from the first (known_first and
    // known_last), since a SYMBOLS read can be the first.
    static function void check(bit pick [RESET_READS], logic [31:0] data [RESET_READS],
                               realtime ended [RESET_READS], realtime fall, int old_tag, int old_symbols,
                               int known_first, int known_last, string what, output int first, output int last);
      logic [31:0] old_status = {24'd0, 4'(old_tag), 4'b0010};
      string read;
      bit in_reset;

      first = known_first;
      last = known_last;
      if (known_first < 0)
        foreach (data[i])
          if (data[i][3]) begin
            if (first < 0)
              first = i;
            last = i;
          end
      if (first < 3 || ended[first - 1] < fall || ended[0] > fall || last < first || last > RESET_READS - 3)
        fail($sformatf("%s: the reads did not cover the reset (STATUS[3] from read %0d to %0d)", what, first, last));

      foreach (data[i]) begin
        read = $sformatf("%s, %s read %0d%s: %h", what, string'(pick[i] ? "SYMBOLS" : "STATUS"), i,
                         string'((i == first) ? " (first cycle of STATUS[3])" : ""), data[i]);
        in_reset = i >= first && i <= last;
        if (!pick[i]) begin
          if (data[i][3] != in_reset)
            fail($sformatf("%s, STATUS[3] expected %0d from reads %0d to %0d", read, in_reset, first, last));
          if (data[i][31:8] !== 24'd0 || data[i][2] !== 1'b0 || data[i][0] !== 1'b0)
            fail($sformatf("%s, expected only [7:4], [3] and [1] in use", read));
          if (ended[i] < fall && data[i] !== old_status)
            fail($sformatf("%s, expected %h before the reset", read, old_status));
          else if (i < first && !(data[i][7:4] inside {4'd0, 4'(old_tag)}))
            fail($sformatf("%s, tag neither old nor 0", read));
          else if (in_reset && data[i][7:4] !== 4'd0)
            fail($sformatf("%s, [7:4] must read 0 while bit 3 is 1", read));
          else if (i > last && data[i] !== 32'd0)
            fail($sformatf("%s, expected 0 after the reset", read));
        end
        else begin
          if (data[i][31:16] !== 16'd0)
            fail($sformatf("%s, upper half not 0", read));
          if (ended[i] < fall && data[i] !== 32'(old_symbols))
            fail($sformatf("%s, expected %0d before the reset", read, old_symbols));
          else if (i < first && data[i] !== 32'(old_symbols) && data[i] !== 32'd0)
            fail($sformatf("%s, neither %0d nor 0", read, old_symbols));
          else if (i >= first && data[i] !== 32'd0)
            fail($sformatf("%s, must read 0 %s", read, string'(in_reset ? "while STATUS[3] is 1" : "after the reset")));
        end
      end
    endfunction
  endclass

  // SCOREBOARD
  // One model per compute-domain epoch. A symbol is handed to the model when its first report
  // arrives, because only the report's configuration tag says which configuration measured it.
  class scoreboard;
    cli_rsrp_model model;
    int lanes;
    int epoch;
    config_set by_tag [int];
    symbol_record symbols [$];
    int processed;
    int confirmed;              // symbols whose profile writes are certainly done in the design
    bit [63:0] expected [longint];
    int expected_order [int][$];
    int arrival_order [int][$];
    realtime last_report_time [int];
    bit [63:0] last_word [5];
    int reports_checked;
    int reports_lost;
    bit check_order;
    profile_write_t writes [$];
    profile_read_t reads [$];
    bit [4:0] stream_errors;    // framing, overrun and commit flags the bench knows from its stimulus

    function new(int lanes);
      this.lanes = lanes;
      epoch = 0;
      model = new(lanes);
      start_epoch();
    endfunction

    function void start_epoch();
      model.reset_compute();
      by_tag.delete();
      symbols.delete();
      processed = 0;
      confirmed = -1;
      reports_lost += expected.num();
      expected.delete();
      expected_order.delete();
      arrival_order.delete();
      last_report_time.delete();
      stream_errors = 5'd0;
    endfunction

    // rst_n asserted: whatever the compute domain held is gone
    function void compute_reset();
      epoch++;
      start_epoch();
    endfunction

    function void add_symbol(symbol_record s);
      symbols.push_back(s);
    endfunction

    function bit [5:0] expected_errors();
      return {model.held, stream_errors | model.errors};
    endfunction

    function void clear_errors(bit [5:0] mask);
      stream_errors &= ~mask[4:0];
      model.clear_errors(mask);
    endfunction

    // the next received symbol goes to the model under configuration tag
    function void process_next(int tag);
      report_t reports [$];
      int residual_i [];
      int residual_q [];
      int index = processed;
      int key;
      int tones_i [];
      int tones_q [];

      if (tag >= 0 && (tag != model.cfg_tag || !model.active_valid)) begin
        if (!by_tag.exists(tag)) begin
          fail($sformatf("report names configuration tag %0d, which no commit gave", tag));
        end
        else begin
          if (!model.commit(by_tag[tag].r))
            fail($sformatf("model refused the configuration of tag %0d", tag));
          model.cfg_tag = tag;
        end
      end

      tones_i = new[symbols[index].tone_i.size()];
      tones_q = new[symbols[index].tone_q.size()];
      foreach (tones_i[k]) begin
        tones_i[k] = symbols[index].tone_i[k];
        tones_q[k] = symbols[index].tone_q[k];
      end
      if (model.sym_tag != (index & 65535))
        fail($sformatf("model symbol tag %0d, bench symbol %0d", model.sym_tag, index));
      model.symbol(tones_i, tones_q, reports, residual_i, residual_q);
      processed++;

      foreach (reports[p]) begin
        key = index * 8 + int'(reports[p].word[43:41]);
        expected[key] = reports[p].word;
        expected_order[index].push_back(int'(reports[p].word[43:41]));
      end

      for (int e = 0; e < 128; e++)
        if (model.profile_written[e] && model.profile[e][63:56] == index[7:0])
          writes.push_back('{epoch: epoch, entry: e, symbol: index, value: model.profile[e]});
    endfunction

    function void on_report(bit [63:0] word, realtime now);
      int sym = int'(word[63:48]);
      int tag = int'(word[47:44]);
      int r = int'(word[43:41]);
      longint key;

      if (r > 4) begin
        fail($sformatf("report with resource index %0d: %h", r, word));
        return;
      end
      if (sym >= symbols.size()) begin
        fail($sformatf("report for symbol %0d, but only %0d symbols were measured: %h", sym, symbols.size(),
                       word));
        return;
      end
      while (processed < sym)
        process_next(model.active_valid ? -1 : tag);
      if (processed == sym)
        process_next(tag);

      if (sym - 1 > confirmed)
        confirmed = sym - 1;
      key = sym * 8 + r;
      if (!expected.exists(key)) begin
        fail($sformatf("unexpected report %h (symbol %0d resource %0d)", word, sym, r));
        return;
      end
      if (expected[key] !== word)
        fail($sformatf("report symbol %0d resource %0d: got %s, expected %s", sym, r, decode(word),
                       decode(expected[key])));
      expected.delete(key);
      last_word[r] = word;
      arrival_order[sym].push_back(r);
      last_report_time[sym] = now;
      reports_checked++;

      if (check_order && arrival_order[sym].size() <= expected_order[sym].size() &&
          expected_order[sym][arrival_order[sym].size() - 1] != r)
        fail($sformatf("symbol %0d: resource %0d reported in place %0d, processing order %p", sym, r,
                       arrival_order[sym].size() - 1, expected_order[sym]));
    endfunction

    // hand the remaining received symbols to the model once the design is idle
    function void catch_up(int tag);
      while (processed < symbols.size())
        process_next(tag);
      confirmed = processed - 1;
    endfunction

    function int missing();
      return expected.num();
    endfunction

    function void report_missing();
      foreach (expected[key])
        fail($sformatf("report never came: %s", decode(expected[key])));
    endfunction

    function void profile_read(int entry, bit [31:0] low, bit [31:0] high, bit has_high, realtime now);
      reads.push_back('{epoch: epoch, entry: entry, low: low, high: high, has_high: has_high, at: now});
    endfunction

    // every word read from the profile against what the model wrote to that entry for its symbol tag
    function int check_profile_reads();
      bit [63:0] value;
      bit [63:0] want;
      bit found;
      bit matched;
      int checked = 0;
      foreach (reads[i]) begin
        value = {reads[i].high, reads[i].low};
        found = 1'b0;
        matched = 1'b0;
        // the same symbol tag recurs after each rst_n, so any write of that tag may be the one read
        for (int w = writes.size() - 1; w >= 0; w--) begin
          if (writes[w].entry == reads[i].entry && writes[w].epoch <= reads[i].epoch &&
              (reads[i].has_high ? writes[w].value[63:56] == value[63:56] :
               writes[w].value[31:0] == value[31:0])) begin
            if (!found)
              want = writes[w].value;
            found = 1'b1;
            if (reads[i].low === writes[w].value[31:0] &&
                (!reads[i].has_high || reads[i].high === writes[w].value[63:32]))
              matched = 1'b1;
          end
        end
        if (!found && reads[i].has_high)
          fail($sformatf("profile entry %0d read at %0t holds %h, whose symbol tag %0d the model never wrote",
                         reads[i].entry, reads[i].at, value, value[63:56]));
        else if (!found)
          fail($sformatf("profile entry %0d read at %0t holds low word %h, which the model never wrote",
                         reads[i].entry, reads[i].at, value[31:0]));
        else if (!matched)
          fail($sformatf("profile entry %0d read at %0t: got %h, expected %h", reads[i].entry, reads[i].at,
                         reads[i].has_high ? value : {32'h0, value[31:0]}, want));
        checked += reads[i].has_high ? 2 : 1;
      end
      reads.delete();
      return checked;
    endfunction

    // the latest write of an entry in this epoch, if any
    function bit written_now(int entry);
      foreach (writes[w])
        if (writes[w].entry == entry && writes[w].epoch == epoch && writes[w].symbol <= confirmed)
          return 1'b1;
      return 1'b0;
    endfunction

    static function string decode(bit [63:0] w);
      return $sformatf("{sym %0d tag %0d r %0d sat %0d range %0d kept %0d%0d peak %0d rsrp %0d}", w[63:48], w[47:44],
                       w[43:41], w[40], w[39], w[37], w[38], w[36:32], w[31:0]);
    endfunction
  endclass

endpackage
