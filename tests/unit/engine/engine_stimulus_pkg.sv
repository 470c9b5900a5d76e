package engine_stimulus_pkg;

  import cli_rsrp_model_pkg::*;

  typedef struct {
    int resource;
    real amplitude;
    real delay;                          // samples, may be fractional
    real phase;                          // turns
  } path_t;

  // x(start + n) = A exp(j 2 pi (a_r(n) - d n) / 1024 + j 2 pi phase), summed over paths
  function automatic void make_tones(input res_cfg_t cfg [5], input path_t paths [$], input int count,
                                     input real noise, input int seed, output int tone_i [],
                                     output int tone_q []);
    real sum_i [];
    real sum_q [];
    int angle [];
    int state;
    real turn;
    real value;

    sum_i = new[count];
    sum_q = new[count];
    for (int k = 0; k < count; k++) begin
      sum_i[k] = 0.0;
      sum_q[k] = 0.0;
    end
    foreach (paths[p]) begin
      res_cfg_t c;
      c = cfg[paths[p].resource];
      cli_rsrp_model::sequence_angles(c, angle);
      for (int n = 0; n < c.len; n++) begin
        if (c.start + n < count) begin
          turn = (real'(angle[n]) - paths[p].delay * real'(n)) / 1024.0 + paths[p].phase;
          sum_i[c.start + n] += paths[p].amplitude * $cos(2.0 * 3.14159265358979 * turn);
          sum_q[c.start + n] += paths[p].amplitude * $sin(2.0 * 3.14159265358979 * turn);
        end
      end
    end

    // uniform noise from a small linear congruential generator, repeatable by seed
    state = seed;
    tone_i = new[count];
    tone_q = new[count];
    for (int k = 0; k < count; k++) begin
      state = state * 1103515245 + 12345;
      value = sum_i[k] + noise * (real'((state >>> 8) & 16'hFFFF) / 32768.0 - 1.0);
      tone_i[k] = clip16(value);
      state = state * 1103515245 + 12345;
      value = sum_q[k] + noise * (real'((state >>> 8) & 16'hFFFF) / 32768.0 - 1.0);
      tone_q[k] = clip16(value);
    end
  endfunction

  function automatic int clip16(real value);
    int rounded;
    rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (rounded > 32767)
      return 32767;
    if (rounded < -32768)
      return -32768;
    return rounded;
  endfunction

endpackage
