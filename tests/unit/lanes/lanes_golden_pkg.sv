package lanes_golden_pkg;

  import cli_rsrp_tables_pkg::*;

  // SINE AND COSINE
  function automatic int sine(int angle);
    int a;
    int i;
    int magnitude;
    a = angle & 1023;
    i = a & 255;
    case (a >> 8)
      0: magnitude = int'(SINE_QUARTER[i]);
      1: magnitude = int'(SINE_QUARTER[256 - i]);
      2: magnitude = -int'(SINE_QUARTER[i]);
      default: magnitude = -int'(SINE_QUARTER[256 - i]);
    endcase
    return magnitude;
  endfunction

  function automatic int cosine(int angle);
    return sine((angle + 256) & 1023);
  endfunction

  // SATURATION
  function automatic longint clamp(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // SEQUENCE CONSTANTS
  function automatic void constants(input int len, input int u, input int v,
                                    output int nzc, output int q, output int recip);
    int index;
    int a;
    int q0;
    int f;
    index = len / 12;
    nzc = int'(ZC_PRIME[index]);
    recip = int'(ZC_RECIPROCAL[index]);
    a = nzc * (u + 1);
    q0 = (2 * a + 31) / 62;
    f = ((2 * a) / 31) % 2;
    q = (f == 0) ? q0 + v : q0 - v;
    q = q % nzc;
  endfunction

  // Closed form of the phase recurrence, t = q m (m + 1) / 2 mod N with m = n mod N
  function automatic int zc_phase(int nzc, int q, int n);
    longint m;
    m = n % nzc;
    return int'((longint'(q) * ((m * (m + 1)) / 2)) % nzc);
  endfunction

  function automatic int sequence_angle(int phase, int recip, int ncs, int n);
    int zc_angle;
    zc_angle = int'((longint'(phase) * longint'(recip) + 8192) >> 14) & 1023;
    return (int'(SHIFT_ANGLE[(ncs * n) % 12]) - zc_angle) & 1023;
  endfunction

  // DESPREAD
  function automatic void despread(input int xi, input int xq, input int angle,
                                   output int yi, output int yq);
    int cr;
    int sr;
    cr = cosine(angle);
    sr = sine(angle);
    yi = (xi * cr + xq * sr + 256) >>> 9;
    yq = (xq * cr - xi * sr + 256) >>> 9;
  endfunction

  // LANE PRODUCT
  function automatic void lane_term(input int yi, input int yq, input int delay, input int n,
                                    output int pi, output int pq);
    int theta;
    int ct;
    int st;
    theta = (delay * n) & 1023;
    ct = cosine(theta);
    st = sine(theta);
    pi = (yi * ct - yq * st + 256) >>> 9;
    pq = (yi * st + yq * ct + 256) >>> 9;
  endfunction

  // REGENERATE AND SUBTRACT
  function automatic void regenerate(input int tap_i [3], input int tap_q [3], input bit [2:0] enable,
                                     input int delay [3], input int n, input int angle,
                                     input int xi, input int xq,
                                     output int out_i, output int out_q, output bit saturated);
    longint full_i;
    longint full_q;
    longint zi;
    longint zq;
    longint xhat_i;
    longint xhat_q;
    longint next_i;
    longint next_q;
    int theta;
    int cr;
    int sr;
    full_i = 0;
    full_q = 0;
    for (int k = 0; k < 3; k++)
      if (enable[k]) begin
        theta = (delay[k] * n) & 1023;
        full_i += longint'(tap_i[k]) * cosine(theta) + longint'(tap_q[k]) * sine(theta);
        full_q += longint'(tap_q[k]) * cosine(theta) - longint'(tap_i[k]) * sine(theta);
      end
    zi = clamp((full_i + 4096) >>> 13, 20);
    zq = clamp((full_q + 4096) >>> 13, 20);
    saturated = (zi != ((full_i + 4096) >>> 13)) || (zq != ((full_q + 4096) >>> 13));
    cr = cosine(angle);
    sr = sine(angle);
    xhat_i = zi * cr - zq * sr;
    xhat_q = zi * sr + zq * cr;
    next_i = ((longint'(xi) <<< 9) - xhat_i + 256) >>> 9;
    next_q = ((longint'(xq) <<< 9) - xhat_q + 256) >>> 9;
    out_i = int'(clamp(next_i, 16));
    out_q = int'(clamp(next_q, 16));
    if (out_i != next_i || out_q != next_q)
      saturated = 1'b1;
  endfunction

endpackage
