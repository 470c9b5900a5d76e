package cli_rsrp_model_pkg;

  import cli_rsrp_tables_pkg::*;

  typedef struct {
    bit en;
    int start;
    int len;
    int u;
    int v;
    int ncs;
    int offset;
  } res_cfg_t;

  typedef struct {
    bit [63:0] word;
  } report_t;

  localparam int RESOURCES = 5;
  localparam int TAPS = 24;
  localparam int MAX_TONES = 816;
  localparam int SET_TONES = 1024;

  class cli_rsrp_model;

    int lanes;
    res_cfg_t active [5];
    bit active_valid;
    int cfg_tag;
    longint unsigned order_rsrp [5];
    int sym_tag;
    bit [63:0] profile [128];
    bit profile_written [128];
    bit [4:0] errors;
    bit held;                                 // ERRORS[5], ingress held

    // LAST SYMBOL, BY RESOURCE INDEX
    bit trace_measured [5];
    bit trace_skipped [5];
    longint trace_acc_i [5][24];
    longint trace_acc_q [5][24];
    longint unsigned trace_power [5][24];
    int trace_peak [5];
    int trace_kept_count [5];
    int trace_kept [5][3];
    longint trace_h_i [5][3];
    longint trace_h_q [5][3];
    longint trace_b_i [5][3];
    longint trace_b_q [5][3];
    longint unsigned trace_rsrp [5];
    bit trace_saturated [5];
    bit [3:0] trace_stages [5];               // accumulator, h, z, residual
    longint unsigned trace_energy [5];
    int trace_checksum [5];
    int trace_order [$];

    protected int set_i [1024];
    protected int set_q [1024];

    function new(int lanes);
      this.lanes = lanes;
      reset_compute();
      for (int e = 0; e < 128; e++) begin
        profile[e] = 64'd0;
        profile_written[e] = 1'b0;
      end
    endfunction

    // rst_n: the profile SRAM keeps its contents
    function void reset_compute();
      for (int r = 0; r < RESOURCES; r++) begin
        active[r] = '{en: 1'b0, start: 0, len: 0, u: 0, v: 0, ncs: 0, offset: 0};
        order_rsrp[r] = 0;
        trace_measured[r] = 1'b0;
        trace_skipped[r] = 1'b0;
      end
      active_valid = 1'b0;
      cfg_tag = 0;
      sym_tag = 0;
      errors = 5'd0;
      held = 1'b0;
      trace_order.delete();
    endfunction

    function void clear_errors(bit [5:0] mask);
      errors = errors & ~mask[4:0];
      if (mask[5])
        held = 1'b0;
    endfunction

    // ID AND ERROR BITS
    function bit [31:0] id_register();
      return {8'h02, 12'h000, 4'd5, 8'(lanes)};
    endfunction

    function bit [5:0] error_bits();
      return 6'h3F;
    endfunction

    // One clk cycle of the tone stream as the ports show it. A first tone that waits outside a symbol waits
    // for a residual set, except through the reset and the cycle after it, when tone_ready has not yet risen.
    function void ingress_cycle(bit offered, bit first, bit ready, bit inside_symbol, bit leaving_reset);
      if (offered && first && !ready && !inside_symbol && !leaving_reset)
        held = 1'b1;
    endfunction

    // SINE AND COSINE
    static function int sine(int angle);
      int a;
      int quadrant;
      int i;
      int magnitude;
      a = angle & 1023;
      quadrant = a >> 8;
      i = a & 255;
      if (quadrant == 0 || quadrant == 2)
        magnitude = int'(SINE_QUARTER[i]);
      else
        magnitude = int'(SINE_QUARTER[256 - i]);
      return (quadrant >= 2) ? -magnitude : magnitude;
    endfunction

    static function int cosine(int angle);
      return sine((angle + 256) & 1023);
    endfunction

    // SATURATION
    static function longint clamp(longint value, int width);
      longint low;
      longint high;
      high = (longint'(1) <<< (width - 1)) - 1;
      low = -(longint'(1) <<< (width - 1));
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    // REGISTER FIELDS
    // Fields are cut to the register widths, as the pending registers hold them.
    static function res_cfg_t fields(res_cfg_t c);
      res_cfg_t f;
      f.en = c.en;
      f.start = c.start & 1023;
      f.len = c.len & 1023;
      f.u = c.u & 31;
      f.v = c.v & 1;
      f.ncs = c.ncs & 15;
      f.offset = c.offset & 1023;
      return f;
    endfunction

    // PER-RESOURCE CONSTANTS
    static function void constants(input res_cfg_t c, output int nzc, output int q, output int recip);
      int index;
      int a;
      int q0;
      int f;
      index = c.len / 12;
      if (index < 0 || index > 68)
        index = 0;
      nzc = int'(ZC_PRIME[index]);
      recip = int'(ZC_RECIPROCAL[index]);
      a = nzc * (c.u + 1);
      q0 = (2 * a + 31) / 62;
      f = ((2 * a) / 31) % 2;
      q = (f == 0) ? q0 + c.v : q0 - c.v;
      if (nzc > 0)
        q = q % nzc;
      else
        q = 0;
    endfunction

    // SEQUENCE ANGLES
    static function void sequence_angles(input res_cfg_t c, output int angle []);
      int nzc;
      int q;
      int recip;
      int t;
      int s;
      int m;
      int shift;
      int zc_angle;
      constants(c, nzc, q, recip);
      angle = new[c.len];
      t = 0;
      s = q;
      m = 0;
      shift = 0;
      for (int n = 0; n < c.len; n++) begin
        zc_angle = int'(((longint'(t) * longint'(recip)) + 8192) >> 14) & 1023;
        angle[n] = (int'(SHIFT_ANGLE[shift]) - zc_angle) & 1023;

        m = m + 1;
        if (m >= nzc) begin
          m = 0;
          t = 0;
          s = q;
        end
        else begin
          t = (t + s) % nzc;
          s = (s + q) % nzc;
        end
        shift = (shift + c.ncs) % 12;
      end
    endfunction

    // COMMIT
    function bit config_ok(res_cfg_t cfg [5]);
      res_cfg_t c;
      for (int r = 0; r < RESOURCES; r++) begin
        c = fields(cfg[r]);
        if (c.en) begin
          if (c.len < 36 || c.len > MAX_TONES || (c.len % 12) != 0)
            return 1'b0;
          if (c.start + c.len > MAX_TONES)
            return 1'b0;
          if (c.u > 29 || c.ncs > 11)
            return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit commit(res_cfg_t cfg [5]);
      if (!config_ok(cfg)) begin
        errors[2] = 1'b1;
        return 1'b0;
      end
      for (int r = 0; r < RESOURCES; r++) begin
        active[r] = fields(cfg[r]);
        order_rsrp[r] = 0;
      end
      active_valid = 1'b1;
      cfg_tag = (cfg_tag + 1) & 15;
      return 1'b1;
    endfunction

    // REPORT WORD
    function bit [63:0] report_word(int r, longint unsigned rsrp, int peak, bit below, bit above, bit range,
                                    bit saturated);
      bit [63:0] word;
      word = 64'd0;
      word[31:0] = rsrp[31:0];
      word[36:32] = peak[4:0];
      word[37] = below;
      word[38] = above;
      word[39] = range;
      word[40] = saturated;
      word[43:41] = r[2:0];
      word[47:44] = cfg_tag[3:0];
      word[63:48] = sym_tag[15:0];
      return word;
    endfunction

    // PROCESSING ORDER
    function void processing_order(output int order [$]);
      bit taken [5];
      int best;
      order = {};
      for (int r = 0; r < RESOURCES; r++)
        taken[r] = !active[r].en;
      forever begin
        best = -1;
        for (int r = 0; r < RESOURCES; r++) begin
          if (!taken[r]) begin
            if (best < 0)
              best = r;
            else if (order_rsrp[r] > order_rsrp[best])
              best = r;
          end
        end
        if (best < 0)
          break;
        taken[best] = 1'b1;
        order.push_back(best);
      end
    endfunction

    // ONE RESOURCE
    protected function bit [63:0] measure(int r, int count);
      res_cfg_t c;
      int angle [];
      int index;
      int start;
      int len;
      longint acc_i [24];
      longint acc_q [24];
      longint unsigned power [24];
      longint sum;
      bit saturated;
      bit [3:0] stages;                          // accumulator, h, z, residual
      int xi;
      int xq;
      int cr;
      int sr;
      int yi;
      int yq;
      int delay;
      int theta;
      int ct;
      int st;
      int pi;
      int pq;
      longint si;
      longint sq;
      int peak;
      bit below;
      bit above;
      int kept [3];
      int kept_count;
      longint w_re [3][3];
      longint w_im [3][3];
      longint full_i;
      longint full_q;
      longint h_i [3];
      longint h_q [3];
      longint b_i [3];
      longint b_q [3];
      longint weight_one;
      longint rfull;
      longint unsigned rsrp;
      longint zi;
      longint zq;
      longint xhat_i;
      longint xhat_q;
      longint next_i;
      longint next_q;
      longint unsigned energy;
      int checksum;

      c = active[r];
      start = c.start;
      len = c.len;
      index = len / 12;

      // range rule
      if (start + len > count) begin
        errors[3] = 1'b1;
        trace_skipped[r] = 1'b1;
        return report_word(r, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0);
      end

      sequence_angles(c, angle);
      stages = 4'd0;

      // DESPREAD AND CORRELATE
      for (int j = 0; j < TAPS; j++) begin
        acc_i[j] = 0;
        acc_q[j] = 0;
      end
      for (int n = 0; n < len; n++) begin
        xi = set_i[start + n];
        xq = set_q[start + n];
        cr = cosine(angle[n]);
        sr = sine(angle[n]);
        yi = (xi * cr + xq * sr + 256) >>> 9;
        yq = (xq * cr - xi * sr + 256) >>> 9;
        for (int j = 0; j < TAPS; j++) begin
          delay = (c.offset + j) & 1023;
          theta = (delay * n) & 1023;
          ct = cosine(theta);
          st = sine(theta);
          pi = (yi * ct - yq * st + 256) >>> 9;
          pq = (yi * st + yq * ct + 256) >>> 9;
          sum = acc_i[j] + longint'(pi);
          acc_i[j] = clamp(sum, 28);
          if (acc_i[j] != sum)
            stages[0] = 1'b1;
          sum = acc_q[j] + longint'(pq);
          acc_q[j] = clamp(sum, 28);
          if (acc_q[j] != sum)
            stages[0] = 1'b1;
        end
      end

      // tap profile
      for (int j = 0; j < TAPS; j++) begin
        profile[r * TAPS + j] = {sym_tag[7:0], acc_q[j][27:0], acc_i[j][27:0]};
        profile_written[r * TAPS + j] = 1'b1;
      end

      // PEAK AND KEPT TAPS
      peak = 0;
      for (int j = 0; j < TAPS; j++) begin
        si = acc_i[j] >>> 8;
        sq = acc_q[j] >>> 8;
        power[j] = longint'(si * si + sq * sq);
        if (power[j] > power[peak])
          peak = j;
      end
      below = 1'b0;
      above = 1'b0;
      if (len >= 408) begin
        if (peak >= 1 && 4 * power[peak - 1] >= power[peak])
          below = 1'b1;
        if (peak <= 22 && 4 * power[peak + 1] >= power[peak])
          above = 1'b1;
      end
      kept_count = 0;
      if (below) begin
        kept[kept_count] = peak - 1;
        kept_count++;
      end
      kept[kept_count] = peak;
      kept_count++;
      if (above) begin
        kept[kept_count] = peak + 1;
        kept_count++;
      end

      // WEIGHTS
      for (int k = 0; k < 3; k++) begin
        for (int l = 0; l < 3; l++) begin
          w_re[k][l] = 0;
          w_im[k][l] = 0;
        end
      end
      if (kept_count == 1) begin
        w_re[0][0] = longint'(WEIGHT_ONE[index]);
      end
      else if (kept_count == 2) begin
        w_re[0][0] = longint'(WEIGHT_TWO_00[index]);
        w_re[1][1] = longint'(WEIGHT_TWO_00[index]);
        w_re[0][1] = longint'(WEIGHT_TWO_01_RE[index]);
        w_im[0][1] = longint'(WEIGHT_TWO_01_IM[index]);
        w_re[1][0] = longint'(WEIGHT_TWO_01_RE[index]);
        w_im[1][0] = -longint'(WEIGHT_TWO_01_IM[index]);
      end
      else begin
        w_re[0][0] = longint'(WEIGHT_THREE_00[index]);
        w_re[2][2] = longint'(WEIGHT_THREE_00[index]);
        w_re[1][1] = longint'(WEIGHT_THREE_11[index]);
        w_re[0][1] = longint'(WEIGHT_THREE_01_RE[index]);
        w_im[0][1] = longint'(WEIGHT_THREE_01_IM[index]);
        w_re[1][2] = longint'(WEIGHT_THREE_01_RE[index]);
        w_im[1][2] = longint'(WEIGHT_THREE_01_IM[index]);
        w_re[1][0] = longint'(WEIGHT_THREE_01_RE[index]);
        w_im[1][0] = -longint'(WEIGHT_THREE_01_IM[index]);
        w_re[2][1] = longint'(WEIGHT_THREE_01_RE[index]);
        w_im[2][1] = -longint'(WEIGHT_THREE_01_IM[index]);
        w_re[0][2] = longint'(WEIGHT_THREE_02_RE[index]);
        w_im[0][2] = longint'(WEIGHT_THREE_02_IM[index]);
        w_re[2][0] = longint'(WEIGHT_THREE_02_RE[index]);
        w_im[2][0] = -longint'(WEIGHT_THREE_02_IM[index]);
      end

      // TAP ESTIMATES
      weight_one = longint'(WEIGHT_ONE[index]);
      for (int k = 0; k < kept_count; k++) begin
        full_i = 0;
        full_q = 0;
        for (int l = 0; l < kept_count; l++) begin
          full_i += w_re[k][l] * acc_i[kept[l]] - w_im[k][l] * acc_q[kept[l]];
          full_q += w_re[k][l] * acc_q[kept[l]] + w_im[k][l] * acc_i[kept[l]];
        end
        h_i[k] = clamp((full_i + (longint'(1) <<< 23)) >>> 24, 22);
        h_q[k] = clamp((full_q + (longint'(1) <<< 23)) >>> 24, 22);
        if (h_i[k] != ((full_i + (longint'(1) <<< 23)) >>> 24))
          stages[1] = 1'b1;
        if (h_q[k] != ((full_q + (longint'(1) <<< 23)) >>> 24))
          stages[1] = 1'b1;
        b_i[k] = clamp((weight_one * acc_i[kept[k]] + (longint'(1) <<< 23)) >>> 24, 22);
        b_q[k] = clamp((weight_one * acc_q[kept[k]] + (longint'(1) <<< 23)) >>> 24, 22);
      end

      // RSRP
      rfull = 0;
      for (int k = 0; k < kept_count; k++)
        rfull += b_i[k] * h_i[k] + b_q[k] * h_q[k];
      rfull = rfull >>> 8;
      if (rfull < 0)
        rsrp = 0;
      else if (rfull > 64'hFFFF_FFFF)
        rsrp = 64'hFFFF_FFFF;
      else
        rsrp = longint'(rfull);

      // REGENERATE AND SUBTRACT
      energy = 0;
      checksum = 0;
      for (int n = 0; n < len; n++) begin
        full_i = 0;
        full_q = 0;
        for (int k = 0; k < kept_count; k++) begin
          delay = (c.offset + kept[k]) & 1023;
          theta = (delay * n) & 1023;
          ct = cosine(theta);
          st = sine(theta);
          full_i += h_i[k] * ct + h_q[k] * st;
          full_q += h_q[k] * ct - h_i[k] * st;
        end
        zi = clamp((full_i + 4096) >>> 13, 20);
        zq = clamp((full_q + 4096) >>> 13, 20);
        if (zi != ((full_i + 4096) >>> 13) || zq != ((full_q + 4096) >>> 13))
          stages[2] = 1'b1;

        cr = cosine(angle[n]);
        sr = sine(angle[n]);
        xhat_i = zi * cr - zq * sr;
        xhat_q = zi * sr + zq * cr;

        xi = set_i[start + n];
        xq = set_q[start + n];
        full_i = ((longint'(xi) <<< 9) - xhat_i + 256) >>> 9;
        full_q = ((longint'(xq) <<< 9) - xhat_q + 256) >>> 9;
        next_i = clamp(full_i, 16);
        next_q = clamp(full_q, 16);
        if (next_i != full_i || next_q != full_q)
          stages[3] = 1'b1;
        set_i[start + n] = int'(next_i);
        set_q[start + n] = int'(next_q);

        energy += longint'(next_i * next_i + next_q * next_q);
        checksum = (checksum + int'(next_i) + int'(next_q)) & 255;
      end

      saturated = |stages;

      // residual summary
      profile[120 + r] = {sym_tag[7:0], checksum[7:0], energy[47:0]};
      profile_written[120 + r] = 1'b1;

      if (saturated)
        errors[4] = 1'b1;
      order_rsrp[r] = rsrp;

      trace_measured[r] = 1'b1;
      for (int j = 0; j < TAPS; j++) begin
        trace_acc_i[r][j] = acc_i[j];
        trace_acc_q[r][j] = acc_q[j];
        trace_power[r][j] = power[j];
      end
      trace_peak[r] = peak;
      trace_kept_count[r] = kept_count;
      for (int k = 0; k < 3; k++) begin
        trace_kept[r][k] = (k < kept_count) ? kept[k] : 0;
        trace_h_i[r][k] = (k < kept_count) ? h_i[k] : 0;
        trace_h_q[r][k] = (k < kept_count) ? h_q[k] : 0;
        trace_b_i[r][k] = (k < kept_count) ? b_i[k] : 0;
        trace_b_q[r][k] = (k < kept_count) ? b_q[k] : 0;
      end
      trace_rsrp[r] = rsrp;
      trace_saturated[r] = saturated;
      trace_stages[r] = stages;
      trace_energy[r] = energy;
      trace_checksum[r] = checksum;

      return report_word(r, rsrp, peak, below, above, 1'b0, saturated);
    endfunction

    // ONE SYMBOL
    // A call without an active configuration stands for a symbol that is discarded whole.
    function void symbol(input int tone_i [], input int tone_q [], output report_t reports [$],
                         output int residual_i [], output int residual_q []);
      int count;
      int order [$];
      report_t report;

      reports = {};
      count = tone_i.size();
      if (tone_q.size() < count)
        count = tone_q.size();
      if (count > MAX_TONES)
        count = MAX_TONES;

      for (int k = 0; k < SET_TONES; k++) begin
        set_i[k] = 0;
        set_q[k] = 0;
      end
      for (int k = 0; k < count; k++) begin
        set_i[k] = int'(shortint'(tone_i[k]));
        set_q[k] = int'(shortint'(tone_q[k]));
      end

      for (int r = 0; r < RESOURCES; r++) begin
        trace_measured[r] = 1'b0;
        trace_skipped[r] = 1'b0;
      end
      trace_order.delete();

      if (active_valid) begin
        processing_order(order);
        foreach (order[p]) begin
          report.word = measure(order[p], count);
          reports.push_back(report);
          trace_order.push_back(order[p]);
        end
        sym_tag = (sym_tag + 1) & 65535;
      end

      residual_i = new[count];
      residual_q = new[count];
      for (int k = 0; k < count; k++) begin
        residual_i[k] = set_i[k];
        residual_q[k] = set_q[k];
      end
    endfunction

  endclass

endpackage
