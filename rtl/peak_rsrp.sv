// Tap powers, strongest tap, kept-tap weights and RSRP of one resource.
module peak_rsrp
  import cli_rsrp_tables_pkg::*;
#(
  parameter int LANES = 8,
  parameter int TAPS_LEAD = 5                  // taps_soon rises this many cycles before taps_valid
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,                          // first pass of a resource begins
  input  logic [6:0] index,                    // M / 12, sampled with start
  input  logic [9:0] offset,                   // sampled with start
  input  logic dump_valid,
  input  logic [LANES-1:0][27:0] dump_i,
  input  logic [LANES-1:0][27:0] dump_q,
  input  logic dump_saturated,
  output logic tap_write_valid,
  output logic [4:0] tap_write_index,
  output logic [27:0] tap_write_i,
  output logic [27:0] tap_write_q,
  output logic taps_soon,
  output logic taps_valid,
  output logic [2:0] tap_enable,
  output logic [2:0][9:0] tap_delay,
  output logic [2:0][21:0] tap_i,
  output logic [2:0][21:0] tap_q,
  output logic result_valid,
  output logic [31:0] rsrp,
  output logic [4:0] peak,
  output logic below_kept,
  output logic above_kept,
  output logic saturated
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);
  localparam logic [6:0] LAST_ROW = 7'd68;          // last row of the weight tables
  localparam logic [6:0] ADJACENT_INDEX = 7'd34;    // adjacent taps are kept from M = 408 on

  // INDEX CLAMPS
  // A lane, slot or table row past the last one reads the last one, so that every read is defined
  // from any register state.
  function automatic logic [LANE_BITS-1:0] lane_of(input logic [LANE_BITS-1:0] lane);
    return (lane > LAST_LANE) ? LAST_LANE : lane;
  endfunction

  function automatic logic [1:0] slot_of(input logic [1:0] step);
    return (step == 2'd3) ? 2'd2 : step;
  endfunction

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_POWER,
    KIND_DIAGONAL,
    KIND_REAL_PART,
    KIND_IMAG_PART,
    KIND_NORMALIZE,
    KIND_RSRP
  } kind_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_TAPS,
    PHASE_NORMALIZE,
    PHASE_DRAIN,
    PHASE_RSRP
  } phase_t;

  // CLOCK GATE
  logic peak_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy | start | dump_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (peak_clk)
  );

  // RESOURCE SETTINGS
  logic [6:0] table_index;
  logic [6:0] table_row;
  logic [9:0] tap_offset;
  logic long_resource;

  always_ff @(posedge peak_clk)
    if (start) begin
      table_index <= index;
      tap_offset <= offset;
      long_resource <= index >= ADJACENT_INDEX;
    end

  assign table_row = (table_index > LAST_ROW) ? LAST_ROW : table_index;

  // DUMP SCAN
  logic scan_active;
  logic [LANE_BITS-1:0] scan_lane;
  logic [4:0] pass_base;
  logic [4:0] scan_index;
  logic [LANE_BITS-1:0] scan_row;
  logic accumulator_saturated;

  assign scan_index = pass_base + 5'(scan_lane);
  assign scan_row = lane_of(scan_lane);

  always_ff @(posedge peak_clk)
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_lane <= '0;
      pass_base <= '0;
      accumulator_saturated <= 1'b0;
    end else if (start) begin
      scan_active <= 1'b0;
      scan_lane <= '0;
      pass_base <= '0;
      accumulator_saturated <= 1'b0;
    end else if (dump_valid) begin
      scan_active <= 1'b1;
      scan_lane <= '0;
      accumulator_saturated <= accumulator_saturated | dump_saturated;
    end else if (scan_active) begin
      if (scan_lane == LANE_BITS'(LANES - 1)) begin
        scan_active <= 1'b0;
        pass_base <= pass_base + 5'(LANES);
      end
      scan_lane <= scan_lane + 1'b1;
    end

  // profile write of each tap
  always_ff @(posedge peak_clk)
    if (!rst_n)
      tap_write_valid <= 1'b0;
    else
      tap_write_valid <= scan_active;

  always_ff @(posedge peak_clk)
    if (scan_active) begin
      tap_write_index <= scan_index;
      tap_write_i <= dump_i[scan_row];
      tap_write_q <= dump_q[scan_row];
    end

  // KEPT TAPS
  logic [1:0] kept_count;
  logic [2:0][4:0] kept_index;
  logic [2:0][27:0] kept_i;
  logic [2:0][27:0] kept_q;

  // STEP SEQUENCER
  phase_t phase;
  logic [1:0] step_k;
  logic [1:0] step_l;
  logic step_imag;
  logic step_diagonal;
  logic step_row_end;
  logic step_last_row;
  logic [1:0] last_slot;
  logic decide;
  logic keep_below;
  logic keep_above;
  logic [1:0] decision_count;
  logic pipe_empty;
  logic [4:0] until_taps;
  logic counting;

  assign last_slot = kept_count - 2'd1;
  assign step_diagonal = step_k == step_l;
  assign step_row_end = (step_l == last_slot) && (step_diagonal || step_imag);
  assign step_last_row = step_k == last_slot;

  function automatic logic [4:0] tap_steps(input logic [1:0] count);
    case (count)
      2'd1: return 5'd1;
      2'd2: return 5'd6;
      default: return 5'd15;
    endcase
  endfunction

  always_ff @(posedge peak_clk)
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step_k <= '0;
      step_l <= '0;
      step_imag <= 1'b0;
    end else if (start) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE:
          if (decide) begin
            phase <= PHASE_TAPS;
            step_k <= '0;
            step_l <= '0;
            step_imag <= 1'b0;
          end
        PHASE_TAPS: begin
          if (step_diagonal || step_imag) begin
            step_imag <= 1'b0;
            step_l <= step_l + 2'd1;
          end else begin
            step_imag <= 1'b1;
          end
          if (step_row_end) begin
            step_l <= '0;
            step_k <= step_k + 2'd1;
            if (step_last_row) begin
              phase <= PHASE_NORMALIZE;
              step_k <= '0;
            end
          end
        end
        PHASE_NORMALIZE: begin
          step_k <= step_k + 2'd1;
          if (step_last_row) begin
            phase <= PHASE_DRAIN;
            step_k <= '0;
          end
        end
        PHASE_DRAIN:
          if (pipe_empty)
            phase <= PHASE_RSRP;
        PHASE_RSRP: begin
          step_k <= step_k + 2'd1;
          if (step_last_row)
            phase <= PHASE_IDLE;
        end
        default:
          phase <= PHASE_IDLE;
      endcase
    end

  // The regeneration samples the taps a fixed number of cycles after the subtract pass is
  // issued, so the pass is started early by counting down to the last tap estimate.
  always_ff @(posedge peak_clk)
    if (!rst_n) begin
      counting <= 1'b0;
      until_taps <= '0;
    end else if (start) begin
      counting <= 1'b0;
    end else if (decide) begin
      counting <= 1'b1;
      until_taps <= tap_steps(decision_count) + 5'd4;
    end else if (counting) begin
      until_taps <= until_taps - 5'd1;
      if (until_taps == 5'd1)
        counting <= 1'b0;
    end

  assign taps_soon = taps_valid | (counting && until_taps <= 5'(TAPS_LEAD));

  // OPERAND SELECT
  logic [25:0] weight_real;
  logic [25:0] weight_imag;

  always_comb begin
    weight_real = WEIGHT_ONE[table_row];
    weight_imag = '0;
    if (phase == PHASE_TAPS) begin
      if (kept_count == 2'd2) begin
        if (step_diagonal) begin
          weight_real = WEIGHT_TWO_00[table_row];
        end else begin
          weight_real = WEIGHT_TWO_01_RE[table_row];
          weight_imag = WEIGHT_TWO_01_IM[table_row];
        end
      end else if (kept_count == 2'd3) begin
        if (step_diagonal && step_k == 2'd1) begin
          weight_real = WEIGHT_THREE_11[table_row];
        end else if (step_diagonal) begin
          weight_real = WEIGHT_THREE_00[table_row];
        end else if (step_k == 2'd1 || step_l == 2'd1) begin
          weight_real = WEIGHT_THREE_01_RE[table_row];
          weight_imag = WEIGHT_THREE_01_IM[table_row];
        end else begin
          weight_real = WEIGHT_THREE_02_RE[table_row];
          weight_imag = WEIGHT_THREE_02_IM[table_row];
        end
      end
    end
  end

  logic op_valid;
  kind_t op_kind;
  logic [1:0] op_k;
  logic op_conj;
  logic op_clear;
  logic op_end;
  logic [4:0] op_index;
  logic [LANE_BITS-1:0] op_lane;
  logic signed [27:0] op_a0;
  logic signed [25:0] op_b0;
  logic signed [27:0] op_a1;
  logic signed [25:0] op_b1;

  logic [27:0] slot_i;
  logic [27:0] slot_q;
  logic [21:0] normal_i [3];
  logic [21:0] normal_q [3];

  assign slot_i = (phase == PHASE_TAPS) ? kept_i[slot_of(step_l)] : kept_i[slot_of(step_k)];
  assign slot_q = (phase == PHASE_TAPS) ? kept_q[slot_of(step_l)] : kept_q[slot_of(step_k)];

  always_ff @(posedge peak_clk)
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= scan_active || phase == PHASE_TAPS || phase == PHASE_NORMALIZE || phase == PHASE_RSRP;

  always_ff @(posedge peak_clk) begin
    op_kind <= KIND_NONE;
    op_k <= step_k;
    op_conj <= step_l < step_k;
    op_clear <= step_l == 2'd0;
    op_end <= step_row_end;
    op_index <= scan_index;
    op_lane <= scan_lane;
    op_a0 <= 28'(signed'(slot_i));
    op_a1 <= 28'(signed'(slot_q));
    op_b0 <= signed'(weight_real);
    op_b1 <= signed'(weight_real);
    if (scan_active) begin
      op_kind <= KIND_POWER;
      op_a0 <= {{8{dump_i[scan_row][27]}}, dump_i[scan_row][27:8]};
      op_b0 <= {{6{dump_i[scan_row][27]}}, dump_i[scan_row][27:8]};
      op_a1 <= {{8{dump_q[scan_row][27]}}, dump_q[scan_row][27:8]};
      op_b1 <= {{6{dump_q[scan_row][27]}}, dump_q[scan_row][27:8]};
    end else if (phase == PHASE_TAPS) begin
      if (step_diagonal) begin
        op_kind <= KIND_DIAGONAL;
      end else if (!step_imag) begin
        op_kind <= KIND_REAL_PART;
        op_b1 <= signed'(weight_imag);
      end else begin
        op_kind <= KIND_IMAG_PART;
        op_a0 <= 28'(signed'(slot_q));
        op_a1 <= 28'(signed'(slot_i));
        op_b1 <= signed'(weight_imag);
      end
    end else if (phase == PHASE_NORMALIZE) begin
      op_kind <= KIND_NORMALIZE;
    end else if (phase == PHASE_RSRP) begin
      op_kind <= KIND_RSRP;
      op_clear <= step_k == 2'd0;
      op_end <= step_last_row;
      op_a0 <= 28'(signed'(normal_i[slot_of(step_k)]));
      op_b0 <= 26'(signed'(tap_i[slot_of(step_k)]));
      op_a1 <= 28'(signed'(normal_q[slot_of(step_k)]));
      op_b1 <= 26'(signed'(tap_q[slot_of(step_k)]));
    end
  end

  // PARTIAL PRODUCTS
  // Each 28 x 26 product is split at bit 13 of the second operand, so the first stage holds
  // two narrow multipliers and the second stage one add.
  logic multiply_valid;
  kind_t multiply_kind;
  logic [1:0] multiply_k;
  logic multiply_conj;
  logic multiply_clear;
  logic multiply_end;
  logic [4:0] multiply_index;
  logic [LANE_BITS-1:0] multiply_lane;
  logic signed [40:0] high_product0;
  logic signed [41:0] low_product0;
  logic signed [40:0] high_product1;
  logic signed [41:0] low_product1;
  logic signed [12:0] high_b0;
  logic signed [13:0] low_b0;
  logic signed [12:0] high_b1;
  logic signed [13:0] low_b1;

  assign high_b0 = op_b0[25:13];
  assign low_b0 = {1'b0, op_b0[12:0]};
  assign high_b1 = op_b1[25:13];
  assign low_b1 = {1'b0, op_b1[12:0]};

  always_ff @(posedge peak_clk)
    if (!rst_n)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= op_valid;

  always_ff @(posedge peak_clk) begin
    multiply_kind <= op_kind;
    multiply_k <= op_k;
    multiply_conj <= op_conj;
    multiply_clear <= op_clear;
    multiply_end <= op_end;
    multiply_index <= op_index;
    multiply_lane <= op_lane;
    high_product0 <= op_a0 * high_b0;
    low_product0 <= op_a0 * low_b0;
    high_product1 <= op_a1 * high_b1;
    low_product1 <= op_a1 * low_b1;
  end

  // FULL PRODUCTS
  kind_t product_kind;
  logic [1:0] product_k;
  logic product_conj;
  logic product_clear;
  logic product_end;
  logic [4:0] product_index;
  logic [LANE_BITS-1:0] product_lane;
  logic signed [55:0] product0;
  logic signed [55:0] product1;

  always_ff @(posedge peak_clk)
    if (!rst_n)
      product_kind <= KIND_NONE;
    else
      product_kind <= multiply_valid ? multiply_kind : KIND_NONE;

  always_ff @(posedge peak_clk) begin
    product_k <= multiply_k;
    product_conj <= multiply_conj;
    product_clear <= multiply_clear;
    product_end <= multiply_end;
    product_index <= multiply_index;
    product_lane <= multiply_lane;
    product0 <= (56'(high_product0) <<< 13) + 56'(low_product0);
    product1 <= (56'(high_product1) <<< 13) + 56'(low_product1);
  end

  // ACCUMULATE
  logic power_valid;
  logic [40:0] power_value;
  logic [4:0] power_index;
  logic [LANE_BITS-1:0] power_lane;
  logic signed [55:0] sum_i;
  logic signed [55:0] sum_q;
  logic signed [55:0] base_i;
  logic signed [55:0] base_q;
  logic tap_done;
  logic [1:0] tap_k;
  logic signed [47:0] rsrp_sum;
  logic signed [47:0] rsrp_base;
  logic rsrp_done;

  assign base_i = product_clear ? 56'sd0 : sum_i;
  assign base_q = product_clear ? 56'sd0 : sum_q;
  assign rsrp_base = product_clear ? 48'sd0 : rsrp_sum;

  // (full + 2^23) >>> 24 from bits [55:23] of the full sum
  function automatic logic signed [32:0] round_full(input logic [32:0] upper);
    return 33'(signed'(upper[32:1])) + 33'(upper[0]);
  endfunction

  function automatic logic tap_clips(input logic [32:0] upper);
    return round_full(upper) > 33'sd2097151 || round_full(upper) < -33'sd2097152;
  endfunction

  function automatic logic [21:0] round_tap(input logic [32:0] upper);
    logic signed [32:0] rounded;
    rounded = round_full(upper);
    if (rounded > 33'sd2097151)
      return 22'h1FFFFF;
    if (rounded < -33'sd2097152)
      return 22'h200000;
    return rounded[21:0];
  endfunction

  always_ff @(posedge peak_clk)
    if (!rst_n) begin
      power_valid <= 1'b0;
      tap_done <= 1'b0;
      rsrp_done <= 1'b0;
    end else begin
      power_valid <= product_kind == KIND_POWER;
      tap_done <= product_end && (product_kind == KIND_DIAGONAL || product_kind == KIND_IMAG_PART);
      rsrp_done <= product_end && product_kind == KIND_RSRP;
    end

  always_ff @(posedge peak_clk) begin
    power_value <= 41'(product0) + 41'(product1);
    power_index <= product_index;
    power_lane <= product_lane;
    tap_k <= product_k;
    case (product_kind)
      KIND_DIAGONAL: begin
        sum_i <= base_i + product0;
        sum_q <= base_q + product1;
      end
      KIND_REAL_PART:
        sum_i <= product_conj ? base_i + product0 + product1 : base_i + product0 - product1;
      KIND_IMAG_PART:
        sum_q <= product_conj ? base_q + product0 - product1 : base_q + product0 + product1;
      KIND_NORMALIZE: begin
        normal_i[product_k] <= round_tap(product0[55:23]);
        normal_q[product_k] <= round_tap(product1[55:23]);
      end
      KIND_RSRP:
        rsrp_sum <= rsrp_base + 48'(product0) + 48'(product1);
      default: ;
    endcase
  end

  // STRONGEST TAP
  logic [27:0] power_tap_i;
  logic [27:0] power_tap_q;
  logic [4:0] best_index;
  logic [40:0] best_power;
  logic [27:0] best_i;
  logic [27:0] best_q;
  logic [40:0] below_power;
  logic [27:0] below_i;
  logic [27:0] below_q;
  logic [40:0] above_power;
  logic [27:0] above_i;
  logic [27:0] above_q;
  logic above_found;
  logic [40:0] previous_power;
  logic [27:0] previous_i;
  logic [27:0] previous_q;
  logic scan_done;

  // The dump registers hold until the next pass ends, so the tap is read again here.
  assign power_tap_i = dump_i[lane_of(power_lane)];
  assign power_tap_q = dump_q[lane_of(power_lane)];

  always_ff @(posedge peak_clk)
    if (power_valid) begin
      if (power_index == 5'd0 || power_value > best_power) begin
        best_index <= power_index;
        best_power <= power_value;
        best_i <= power_tap_i;
        best_q <= power_tap_q;
        below_power <= previous_power;
        below_i <= previous_i;
        below_q <= previous_q;
        above_found <= 1'b0;
      end else if (power_index == best_index + 5'd1) begin
        above_power <= power_value;
        above_i <= power_tap_i;
        above_q <= power_tap_q;
        above_found <= 1'b1;
      end
      previous_power <= power_value;
      previous_i <= power_tap_i;
      previous_q <= power_tap_q;
    end

  always_ff @(posedge peak_clk)
    if (!rst_n)
      scan_done <= 1'b0;
    else
      scan_done <= power_valid && power_index == 5'd23;

  // DECISION
  // Slots past the kept count still get a delay, because the regeneration turns the twiddle of
  // every slot and only zeroes its weight.
  assign decide = scan_done;
  assign keep_below = long_resource && best_index != 5'd0 && {below_power, 2'b00} >= {2'b00, best_power};
  assign keep_above = long_resource && above_found && {above_power, 2'b00} >= {2'b00, best_power};
  assign decision_count = 2'd1 + 2'(keep_below) + 2'(keep_above);

  always_ff @(posedge peak_clk)
    if (decide) begin
      kept_count <= decision_count;
      peak <= best_index;
      below_kept <= keep_below;
      above_kept <= keep_above;
      if (keep_below) begin
        kept_index[0] <= best_index - 5'd1;
        kept_i[0] <= below_i;
        kept_q[0] <= below_q;
        kept_index[1] <= best_index;
        kept_i[1] <= best_i;
        kept_q[1] <= best_q;
        kept_index[2] <= best_index + 5'd1;
        kept_i[2] <= above_i;
        kept_q[2] <= above_q;
      end else begin
        kept_index[0] <= best_index;
        kept_i[0] <= best_i;
        kept_q[0] <= best_q;
        kept_index[1] <= best_index + 5'd1;
        kept_i[1] <= above_i;
        kept_q[1] <= above_q;
        kept_index[2] <= best_index + 5'd2;
      end
    end

  // TAP ESTIMATES
  logic tap_saturated;

  always_ff @(posedge peak_clk)
    if (tap_done) begin
      tap_i[tap_k] <= round_tap(sum_i[55:23]);
      tap_q[tap_k] <= round_tap(sum_q[55:23]);
    end

  always_ff @(posedge peak_clk)
    if (!rst_n) begin
      taps_valid <= 1'b0;
      tap_saturated <= 1'b0;
    end else if (start) begin
      taps_valid <= 1'b0;
      tap_saturated <= 1'b0;
    end else if (tap_done) begin
      taps_valid <= tap_k == last_slot;
      tap_saturated <= tap_saturated | tap_clips(sum_i[55:23]) | tap_clips(sum_q[55:23]);
    end

  always_comb
    for (int k = 0; k < 3; k++) begin
      tap_enable[k] = 2'(k) < kept_count;
      tap_delay[k] = tap_offset + 10'(kept_index[k]);
    end

  assign saturated = accumulator_saturated | tap_saturated;

  // RSRP
  logic signed [39:0] rsrp_scaled;

  assign rsrp_scaled = 40'(rsrp_sum >>> 8);

  always_ff @(posedge peak_clk)
    if (!rst_n)
      result_valid <= 1'b0;
    else if (start)
      result_valid <= 1'b0;
    else if (rsrp_done)
      result_valid <= 1'b1;

  always_ff @(posedge peak_clk)
    if (rsrp_done) begin
      if (rsrp_scaled < 40'sd0)
        rsrp <= '0;
      else if (rsrp_scaled > 40'sd4294967295)
        rsrp <= '1;
      else
        rsrp <= rsrp_scaled[31:0];
    end

  // ACTIVITY
  assign pipe_empty = !op_valid && !multiply_valid && !tap_done && !rsrp_done && product_kind == KIND_NONE;
  assign busy = scan_active || phase != PHASE_IDLE || op_valid || multiply_valid
             || product_kind != KIND_NONE || power_valid || scan_done || tap_done || rsrp_done || counting;

endmodule
