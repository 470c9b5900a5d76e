module model_selftest;

  import cli_rsrp_model_pkg::*;

  localparam real TWO_PI = 6.283185307179586;
  localparam real GAIN = (511.0 / 512.0) * (511.0 / 512.0);   // despread and twiddle scale

  int failures;
  real field_i [816];
  real field_q [816];
  int tone_i [];
  int tone_q [];
  int residual_i [];
  int residual_q [];
  report_t reports [$];
  res_cfg_t cfg [5];

  // CHECKS
  function automatic void check(bit condition, string what);
    if (!condition) begin
      failures++;
      $display("MODEL FAIL %s", what);
    end
  endfunction

  function automatic real db(real ratio);
    if (ratio <= 0.0)
      return -999.0;
    return 10.0 * $log10(ratio);
  endfunction

  // CONFIGURATION
  function automatic res_cfg_t resource(int start, int len, int u, int v, int ncs, int offset);
    res_cfg_t c;
    c.en = 1'b1;
    c.start = start;
    c.len = len;
    c.u = u;
    c.v = v;
    c.ncs = ncs;
    c.offset = offset;
    return c;
  endfunction

  function automatic void clear_config();
    foreach (cfg[r])
      cfg[r] = '{en: 1'b0, start: 0, len: 0, u: 0, v: 0, ncs: 0, offset: 0};
  endfunction

  // IDEAL SEQUENCE AND PATHS
  // Phase of r(n) in turns, from TS 38.211 section 5.2.2 with exact arithmetic.
  function automatic real ideal_phase(res_cfg_t c, int n);
    int nzc;
    int q;
    int recip;
    longint m;
    longint t;
    cli_rsrp_model::constants(c, nzc, q, recip);
    m = longint'(n) % longint'(nzc);
    t = ((longint'(q) * m * (m + 1)) / 2) % longint'(nzc);
    return real'((c.ncs * n) % 12) / 12.0 - real'(t) / real'(nzc);
  endfunction

  function automatic void clear_field();
    foreach (field_i[k]) begin
      field_i[k] = 0.0;
      field_q[k] = 0.0;
    end
  endfunction

  function automatic void add_path(res_cfg_t c, real amplitude, real phase, real delay);
    real angle;
    for (int n = 0; n < c.len; n++) begin
      angle = TWO_PI * (ideal_phase(c, n) - delay * real'(n) / 1024.0) + phase;
      field_i[c.start + n] += amplitude * $cos(angle);
      field_q[c.start + n] += amplitude * $sin(angle);
    end
  endfunction

  function automatic int quantize(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 32767.0)
      return 32767;
    if (rounded < -32768.0)
      return -32768;
    return int'(rounded);
  endfunction

  function automatic void tones_from_field(int count);
    tone_i = new[count];
    tone_q = new[count];
    for (int k = 0; k < count; k++) begin
      tone_i[k] = quantize(field_i[k]);
      tone_q[k] = quantize(field_q[k]);
    end
  endfunction

  function automatic real tone_power(int values_i [], int values_q [], int start, int len);
    real sum;
    sum = 0.0;
    for (int k = start; k < start + len; k++)
      sum += real'(values_i[k]) * real'(values_i[k]) + real'(values_q[k]) * real'(values_q[k]);
    return sum / real'(len);
  endfunction

  function automatic int find_report(int r);
    foreach (reports[p])
      if (reports[p].word[43:41] == r[2:0])
        return p;
    return -1;
  endfunction

  // SEQUENCE CONSTANTS
  // Hand values of N_ZC and q from TS 38.211 section 5.2.2.1.
  task automatic test_constants();
    int expected [6][5] = '{'{36, 0, 0, 31, 1}, '{36, 15, 0, 31, 16}, '{72, 3, 1, 71, 10},
                             '{408, 10, 1, 401, 143}, '{540, 1, 1, 523, 33}, '{816, 5, 1, 811, 156}};
    res_cfg_t c;
    int nzc;
    int q;
    int recip;
    for (int i = 0; i < 6; i++) begin
      c = resource(0, expected[i][0], expected[i][1], expected[i][2], 0, 0);
      cli_rsrp_model::constants(c, nzc, q, recip);
      $display("MODEL constants M=%0d u=%0d v=%0d: N_ZC=%0d q=%0d (expected %0d %0d)", expected[i][0],
               expected[i][1], expected[i][2], nzc, q, expected[i][3], expected[i][4]);
      check(nzc == expected[i][3] && q == expected[i][4], "constants");
    end
  endtask

  // SINE TABLE AND SEQUENCE
  task automatic test_sequence();
    res_cfg_t c;
    int angle [];
    real magnitude;
    real low;
    real high;
    real error;
    real worst;
    check(cli_rsrp_model::sine(0) == 0 && cli_rsrp_model::sine(256) == 511, "sine 0 and 256");
    check(cli_rsrp_model::sine(512) == 0 && cli_rsrp_model::sine(768) == -511, "sine 512 and 768");
    check(cli_rsrp_model::cosine(0) == 511 && cli_rsrp_model::cosine(512) == -511, "cosine");
    check(cli_rsrp_model::sine(-256) == -511 && cli_rsrp_model::sine(1024 + 128) == 361, "sine wrap");

    c = resource(0, 816, 5, 1, 7, 0);
    cli_rsrp_model::sequence_angles(c, angle);
    low = 1.0e9;
    high = 0.0;
    worst = 0.0;
    foreach (angle[n]) begin
      magnitude = $sqrt(real'(cli_rsrp_model::cosine(angle[n]) ** 2 + cli_rsrp_model::sine(angle[n]) ** 2));
      if (magnitude < low)
        low = magnitude;
      if (magnitude > high)
        high = magnitude;
      error = real'(angle[n]) / 1024.0 - ideal_phase(c, n);
      error = error - $floor(error + 0.5);
      if (error < 0.0)
        error = -error;
      if (error > worst)
        worst = error;
    end
    $display("MODEL sequence M=816: |r| from %0.2f to %0.2f, largest angle error %0.3f / 1024 turn", low, high,
             worst * 1024.0);
    check(low >= 509.0 && high <= 512.0, "sequence magnitude");
    check(worst * 1024.0 <= 0.85, "sequence angle");
  endtask

  // AUTOCORRELATION
  // The model's own r(n) as input peaks at tap 0 with offset 0. A cyclic shift of 3 moves it to delay 768,
  // and another root gives only a low cross-correlation.
  task automatic despread_own(res_cfg_t reference, res_cfg_t source, output int peak, output real ratio,
                              output longint unsigned peak_power);
    cli_rsrp_model model;
    int angle [];
    model = new(8);
    clear_config();
    cfg[0] = reference;
    void'(model.commit(cfg));
    cli_rsrp_model::sequence_angles(source, angle);
    tone_i = new[816];
    tone_q = new[816];
    foreach (tone_i[k]) begin
      tone_i[k] = 0;
      tone_q[k] = 0;
    end
    foreach (angle[n]) begin
      tone_i[source.start + n] = cli_rsrp_model::cosine(angle[n]);
      tone_q[source.start + n] = cli_rsrp_model::sine(angle[n]);
    end
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
    peak = model.trace_peak[0];
    peak_power = model.trace_power[0][peak];
    ratio = real'(model.trace_power[0][(peak + 1) % 24]) / real'(peak_power);
  endtask

  task automatic test_autocorrelation();
    int peak;
    real ratio;
    longint unsigned own_power;
    longint unsigned power;
    despread_own(resource(0, 816, 5, 0, 0, 0), resource(0, 816, 5, 0, 0, 0), peak, ratio, own_power);
    $display("MODEL autocorrelation M=816: peak tap %0d, next tap %0.1f dB", peak, db(ratio));
    check(peak == 0, "autocorrelation peak");
    despread_own(resource(0, 816, 5, 0, 0, 760), resource(0, 816, 5, 0, 3, 0), peak, ratio, power);
    $display("MODEL cyclic shift 3 against 0, offset 760: peak tap %0d (delay %0d)", peak, 760 + peak);
    check(peak == 8, "cyclic shift peak");
    despread_own(resource(0, 816, 5, 0, 0, 0), resource(0, 816, 6, 0, 0, 0), peak, ratio, power);
    $display("MODEL root 6 against root 5: strongest tap %0.1f dB below the own peak",
             -db(real'(power) / real'(own_power)));
    check(db(real'(power) / real'(own_power)) < -20.0, "cross-correlation");
  endtask

  // SINGLE PATH
  // Checks the depth of cancellation and the RSRP, and prints what scaling by 1/M alone would leave
  // (three kept taps, RSRP as their power sum) for comparison. Off the grid the depth limits sit 0.5 dB
  // above the least-squares fit of the kept taps to the path, which the kept set itself bounds.
  task automatic single_path(int len, int offset, int tap, real fraction, real amplitude, real depth_limit);
    cli_rsrp_model model;
    res_cfg_t c;
    real input_power;
    real residual_power;
    real rsrp;
    real phase;
    real angle;
    real tap_i [3];
    real tap_q [3];
    real naive_i;
    real naive_q;
    real naive_error;
    real naive_sum;
    real overlap;
    int peak;
    int centre;
    int p;
    model = new(8);
    clear_config();
    c = resource(0, len, 3, 0, 2, offset);
    cfg[0] = c;
    check(model.commit(cfg), "commit single path");
    clear_field();
    add_path(c, amplitude, 0.7, real'(offset + tap) + fraction);
    tones_from_field(816);
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
    p = find_report(0);
    input_power = tone_power(tone_i, tone_q, 0, len);
    residual_power = tone_power(residual_i, residual_q, 0, len);
    rsrp = real'(reports[p].word[31:0]);
    peak = int'(reports[p].word[36:32]);
    $display("MODEL single path M=%0d offset=%0d tap=%0d%s: peak %0d kept %0d%0d%0d, depth %0.1f dB, RSRP %0.2f dB",
             len, offset, tap, (fraction == 0.0) ? "" : $sformatf("+%0.2f", fraction), peak, reports[p].word[37], 1,
             reports[p].word[38], db(residual_power / input_power), db(rsrp / (amplitude * amplitude)));
    check(peak == tap || (fraction == 0.5 && peak == tap + 1), "single path peak");
    check(db(residual_power / input_power) <= depth_limit, "single path depth");
    check(reports[p].word[40] == 1'b0, "single path saturation");

    // scaling by 1/M alone
    if (fraction == 0.0) begin
      centre = (tap < 1) ? 1 : tap;
      naive_sum = 0.0;
      for (int k = 0; k < 3; k++) begin
        tap_i[k] = real'(model.trace_acc_i[0][centre - 1 + k]) / (real'(len) * GAIN);
        tap_q[k] = real'(model.trace_acc_q[0][centre - 1 + k]) / (real'(len) * GAIN);
        naive_sum += tap_i[k] * tap_i[k] + tap_q[k] * tap_q[k];
      end
      overlap = $sqrt((tap_i[2] * tap_i[2] + tap_q[2] * tap_q[2]) / (tap_i[1] * tap_i[1] + tap_q[1] * tap_q[1]));
      naive_error = 0.0;
      for (int n = 0; n < len; n++) begin
        naive_i = 0.0;
        naive_q = 0.0;
        for (int k = 0; k < 3; k++) begin
          angle = -TWO_PI * real'((offset + centre - 1 + k) * n) / 1024.0;
          naive_i += tap_i[k] * $cos(angle) - tap_q[k] * $sin(angle);
          naive_q += tap_i[k] * $sin(angle) + tap_q[k] * $cos(angle);
        end
        phase = TWO_PI * ideal_phase(c, n);
        angle = naive_i * $cos(phase) - naive_q * $sin(phase);
        naive_q = naive_i * $sin(phase) + naive_q * $cos(phase);
        naive_i = angle;
        naive_error += (real'(tone_i[n]) - naive_i) ** 2 + (real'(tone_q[n]) - naive_q) ** 2;
      end
      naive_error = naive_error / real'(len);
      $display("MODEL   tap overlap %0.3f; 1/M scaling of three taps leaves %0.1f dB, power sum reads %0.2f dB",
               overlap, db(naive_error / input_power), db(naive_sum / (amplitude * amplitude)));
    end
  endtask

  // TWO PATHS OF ONE RESOURCE
  task automatic two_paths(int len, int tap, real second, real depth_limit);
    cli_rsrp_model model;
    res_cfg_t c;
    real input_power;
    real residual_power;
    real expected;
    model = new(8);
    clear_config();
    c = resource(0, len, 11, 1, 0, 40);
    cfg[0] = c;
    void'(model.commit(cfg));
    clear_field();
    add_path(c, 5000.0, 0.2, real'(40 + tap));
    add_path(c, 5000.0 * second, 2.1, real'(40 + tap + 1));
    tones_from_field(816);
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
    input_power = tone_power(tone_i, tone_q, 0, len);
    residual_power = tone_power(residual_i, residual_q, 0, len);
    expected = input_power;                     // the paths' sum, cross term included
    $display("MODEL two paths M=%0d taps %0d and %0d (%0.1f dB): kept %0d%0d%0d, depth %0.1f dB, RSRP %0.2f dB",
             len, tap, tap + 1, db(second * second), reports[0].word[37], 1, reports[0].word[38],
             db(residual_power / input_power), db(real'(reports[0].word[31:0]) / expected));
    check(db(residual_power / input_power) <= depth_limit, "two paths depth");
  endtask

  // TWO RESOURCES, WEAKEST FIRST
  task automatic two_resources();
    cli_rsrp_model model;
    real weak_error [2];
    real strong_error [2];
    int weak_index;
    int strong_index;
    model = new(8);
    clear_config();
    cfg[0] = resource(12, 408, 4, 0, 0, 0);
    cfg[1] = resource(0, 816, 17, 1, 5, 0);
    void'(model.commit(cfg));
    clear_field();
    add_path(cfg[0], 300.0, 1.0, 7.0);
    add_path(cfg[1], 6000.0, 0.4, 3.0);
    tones_from_field(816);
    for (int s = 0; s < 2; s++) begin
      model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
      weak_index = find_report(0);
      strong_index = find_report(1);
      weak_error[s] = db(real'(reports[weak_index].word[31:0]) / (300.0 * 300.0));
      strong_error[s] = db(real'(reports[strong_index].word[31:0]) / (6000.0 * 6000.0));
      $display("MODEL two resources, symbol %0d: order %0d %0d, weak RSRP %0.2f dB, strong RSRP %0.2f dB",
               s, reports[0].word[43:41], reports[1].word[43:41], weak_error[s], strong_error[s]);
      check(reports[0].word[63:48] == 16'(s) && reports[0].word[47:44] == 4'd1, "tags");
    end
    check(reports[0].word[43:41] == 3'd1, "strongest first");
    check(weak_error[1] < 0.5 && weak_error[1] > -0.5, "weak_index resource residual_power cancellation");
  endtask

  // RANGE, COMMIT RULE AND PROFILE
  task automatic test_rules();
    cli_rsrp_model model;
    real energy;
    bit [63:0] entry;
    model = new(8);
    clear_config();
    cfg[2] = resource(0, 816, 0, 0, 0, 0);
    cfg[2].start = 1;
    check(!model.commit(cfg) && model.errors[2], "start + M = 817 rejected");
    cfg[2] = resource(0, 24, 0, 0, 0, 0);
    check(!model.config_ok(cfg), "M = 24 rejected");
    cfg[2] = resource(0, 100, 0, 0, 0, 0);
    check(!model.config_ok(cfg), "M = 100 rejected");
    cfg[2] = resource(0, 36, 30, 0, 0, 0);
    check(!model.config_ok(cfg), "u = 30 rejected");
    cfg[2] = resource(0, 36, 0, 0, 12, 0);
    check(!model.config_ok(cfg), "n_cs = 12 rejected");
    cfg[2].en = 1'b0;
    check(model.config_ok(cfg), "no resource enabled");
    check(model.cfg_tag == 0 && !model.active_valid, "rejected commit changes nothing");

    cfg[2] = resource(500, 300, 0, 0, 0, 0);
    cfg[4] = resource(100, 300, 9, 0, 0, 5);
    check(model.commit(cfg), "commit range case");
    clear_field();
    add_path(cfg[4], 2000.0, 0.0, 12.0);
    tones_from_field(700);
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
    check(reports.size() == 2, "two reports");
    check(reports[find_report(2)].word[39:0] == 40'h80_0000_0000, "skipped report");
    check(model.errors[3], "range flag");
    check(residual_i.size() == 700, "residual length");

    entry = model.profile[4 * 24 + 7];
    check(entry[63:56] == 8'd0 && entry[27:0] == model.trace_acc_i[4][7][27:0]
          && entry[55:28] == model.trace_acc_q[4][7][27:0], "tap entry");
    energy = 0.0;
    for (int k = 100; k < 400; k++)
      energy += real'(residual_i[k]) * real'(residual_i[k]) + real'(residual_q[k]) * real'(residual_q[k]);
    entry = model.profile[124];
    check(real'(entry[47:0]) == energy, "summary entry");
    check(!model.profile_written[2 * 24] && !model.profile_written[122], "skipped resource writes nothing");
    $display("MODEL range and commit rules: %0d reports, ERRORS %b", reports.size(), model.errors);

    // a symbol without an active configuration is discarded
    model = new(8);
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
    check(reports.size() == 0 && model.sym_tag == 0, "no active configuration");
  endtask

  // FULL SCALE
  task automatic full_scale(int len, real fraction);
    cli_rsrp_model model;
    res_cfg_t c;
    real input_power;
    real residual_power;
    model = new(8);
    clear_config();
    c = resource(0, len, 21, 0, 9, 300);
    cfg[0] = c;
    void'(model.commit(cfg));
    clear_field();
    add_path(c, 32000.0, 0.0, 305.0 + fraction);
    tones_from_field(816);
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
    input_power = tone_power(tone_i, tone_q, 0, len);
    residual_power = tone_power(residual_i, residual_q, 0, len);
    $display("MODEL full scale M=%0d tap 5%s: depth %0.1f dB, saturation %b, largest |h| %0d of %0d",
             len, (fraction == 0.0) ? "" : $sformatf("+%0.2f", fraction), db(residual_power / input_power),
             model.trace_stages[0], largest_h(model), 1 << 21);
    check(reports[0].word[40] == 1'b0, "full scale saturation");
  endtask

  function automatic longint largest_h(cli_rsrp_model model);
    longint result;
    result = 0;
    for (int k = 0; k < model.trace_kept_count[0]; k++) begin
      if (model.trace_h_i[0][k] > result || -model.trace_h_i[0][k] > result)
        result = (model.trace_h_i[0][k] < 0) ? -model.trace_h_i[0][k] : model.trace_h_i[0][k];
      if (model.trace_h_q[0][k] > result || -model.trace_h_q[0][k] > result)
        result = (model.trace_h_q[0][k] < 0) ? -model.trace_h_q[0][k] : model.trace_h_q[0][k];
    end
    return result;
  endfunction

  // Full-scale noise is no normal input; it shows where the widths stand.
  function automatic int noise(inout int unsigned state);
    state = state * 1103515245 + 12345;
    return int'(shortint'(state >> 12));
  endfunction

  task automatic full_scale_noise(int len);
    cli_rsrp_model model;
    int unsigned seed;
    model = new(8);
    clear_config();
    cfg[0] = resource(0, len, 2, 0, 0, 0);
    void'(model.commit(cfg));
    seed = 7;
    tone_i = new[816];
    tone_q = new[816];
    foreach (tone_i[k]) begin
      tone_i[k] = noise(seed);
      tone_q[k] = noise(seed);
    end
    model.symbol(tone_i, tone_q, reports, residual_i, residual_q);
    $display("MODEL full-scale noise M=%0d: kept %0d taps, saturation %b, largest |h| %0d of %0d", len,
             model.trace_kept_count[0], model.trace_stages[0], largest_h(model), 1 << 21);
  endtask

  initial begin
    failures = 0;
    test_constants();
    test_sequence();
    test_autocorrelation();

    single_path(816, 0, 5, 0.0, 4000.0, -40.0);
    single_path(408, 0, 5, 0.0, 4000.0, -40.0);
    single_path(36, 0, 5, 0.0, 4000.0, -40.0);
    single_path(816, 0, 5, 0.5, 4000.0, -11.0);
    single_path(408, 0, 5, 0.5, 4000.0, -33.0);
    single_path(36, 0, 5, 0.5, 4000.0, -29.0);
    single_path(816, 0, 5, 0.25, 4000.0, -13.5);
    single_path(408, 0, 5, 0.25, 4000.0, -36.0);
    single_path(36, 0, 5, 0.25, 4000.0, -34.0);
    single_path(408, 1010, 20, 0.0, 4000.0, -40.0);
    single_path(816, 1010, 20, 0.25, 4000.0, -13.5);

    two_paths(816, 9, 0.6, -40.0);
    two_paths(408, 9, 0.6, -40.0);
    two_resources();
    test_rules();

    full_scale(36, 0.5);
    full_scale(408, 0.5);
    full_scale(816, 0.5);
    full_scale_noise(408);
    full_scale_noise(816);

    if (failures == 0)
      $display("MODEL SELFTEST PASS");
    else
      $error("MODEL SELFTEST FAIL (%0d)", failures);
    $finish;
  end

endmodule
