// Symbol and resource schedule of the engine: passes, subtraction, profile writes and reports.
module engine_seq
  import cli_rsrp_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,

  // INGRESS
  input  logic ing_sym_done,
  input  logic ing_sym_set,
  input  logic [9:0] ing_sym_count,
  output logic eng_set_release,
  output logic eng_set_release_set,

  // ACTIVE CONFIGURATION
  input  logic act_valid,
  input  logic [3:0] act_tag,
  input  logic [4:0] act_en,
  input  logic [4:0][9:0] act_start,
  input  logic [4:0][9:0] act_len,
  input  logic [4:0][6:0] act_index,
  input  logic [4:0][9:0] act_offset,
  input  logic [4:0][3:0] act_ncs,
  input  logic [4:0][9:0] act_nzc,
  input  logic [4:0][9:0] act_q,
  input  logic [4:0][19:0] act_recip,
  output logic eng_boundary,
  input  logic cfg_copied,

  // RESIDUAL BUFFER
  output logic eng_set,
  output logic rd_en,
  output logic [9:0] rd_tone,
  output logic wb_en,
  output logic [9:0] wb_tone,
  output logic [31:0] wb_data,

  // SEQUENCE
  output logic seq_valid,
  output logic seq_first,
  output logic [9:0] seq_nzc,
  output logic [9:0] seq_q,
  output logic [19:0] seq_recip,
  output logic [3:0] seq_ncs,
  output logic datapath_active,              // sequence and despread clock enable

  // DESPREAD AND LANES
  output logic spread_valid,
  output logic spread_first,
  output logic spread_last,
  output logic [LANES-1:0][9:0] lane_tap_delay,

  // PEAK UNIT
  output logic peak_start,
  output logic [6:0] peak_index,
  output logic [9:0] peak_offset,
  input  logic tap_write_valid,
  input  logic [4:0] tap_write_index,
  input  logic [27:0] tap_write_i,
  input  logic [27:0] tap_write_q,
  input  logic taps_soon,
  input  logic taps_valid,
  input  logic result_valid,
  input  logic [31:0] rsrp,
  input  logic [4:0] peak,
  input  logic below_kept,
  input  logic above_kept,
  input  logic peak_saturated,

  // REGENERATION
  output logic gen_valid,
  output logic gen_first,
  output logic x_valid,
  input  logic regen_out_valid,
  input  logic signed [15:0] regen_out_i,
  input  logic signed [15:0] regen_out_q,
  input  logic regen_out_saturated,

  // PROFILE AND REPORTS
  output logic eng_prof_we,
  output logic [6:0] eng_prof_addr,
  output logic [63:0] eng_prof_wdata,
  output logic eng_rpt_push,
  output logic [63:0] eng_rpt_data,
  input  logic [2:0] rpt_free,

  // STATUS
  output logic eng_busy,
  output logic sym_done,
  output logic range_err,
  output logic sat_err
);

  // PIPELINE ALIGNMENT
  // Cycles from an issued tone: the sequence request, the residual read requests and the
  // write-back request. The residual buffer answers a read four cycles after the request.
  localparam int READ_LATENCY = 4;
  localparam int PASSES = 24 / LANES;
  localparam int SEQ_DELAY = (READ_LATENCY > SEQ_LATENCY) ? READ_LATENCY - SEQ_LATENCY : 0;
  localparam int TONE_TIME = SEQ_DELAY + SEQ_LATENCY;
  localparam int MEASURE_READ = TONE_TIME - READ_LATENCY;
  localparam int SUBTRACT_READ = MEASURE_READ + REGEN_AHEAD;
  localparam int WRITE_LAG = READ_LATENCY + SUBTRACT_LATENCY;
  localparam int WRITE_TIME = SUBTRACT_READ + WRITE_LAG;
  localparam int LANE_TIME = TONE_TIME + DESPREAD_LATENCY;
  localparam int LINE_LENGTH = (WRITE_TIME > LANE_TIME) ? WRITE_TIME : LANE_TIME;
  localparam int FLUSH_CYCLES = LANE_TIME + 2;

  // The next resource reads only after the last write-back of this one has reached the macro.
  localparam int HAZARD_CYCLES = SUBTRACT_READ - MEASURE_READ + WRITE_LAG + 1;
  localparam logic [4:0] HAZARD_LOAD = 5'(HAZARD_CYCLES - 2);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READY,
    STATE_PICK,
    STATE_CHECK,
    STATE_MEASURE,
    STATE_WAIT_TAPS,
    STATE_SUBTRACT,
    STATE_SYMBOL_END
  } state_t;

  state_t state;

  // SYMBOL QUEUE
  logic [1:0] queue_count;
  logic [1:0] queue_set;
  logic [1:0][9:0] queue_tones;
  logic queue_pop;

  always_ff @(posedge clk)
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      case ({ing_sym_done, queue_pop})
        2'b10: queue_count <= queue_count + 2'd1;
        2'b01: queue_count <= queue_count - 2'd1;
        default: ;
      endcase
    end

  always_ff @(posedge clk)
    if (queue_pop) begin
      queue_set[0] <= queue_set[1];
      queue_tones[0] <= queue_tones[1];
      if (ing_sym_done) begin
        queue_set[queue_count[1]] <= ing_sym_set;
        queue_tones[queue_count[1]] <= ing_sym_count;
      end
    end else if (ing_sym_done) begin
      queue_set[queue_count[0]] <= ing_sym_set;
      queue_tones[queue_count[0]] <= ing_sym_count;
    end

  // ORDERING RSRP
  // Pairs are compared serially after every change, ranking the enabled resources by
  // descending ordering RSRP with ties to the lower index.
  logic [4:0][31:0] order_rsrp;
  logic order_update;
  logic [2:0] update_resource;
  logic [3:0] sort_pair;
  logic sort_done;
  logic [4:0][2:0] rank;
  logic [2:0] pair_low;
  logic [2:0] pair_high;

  always_comb
    case (sort_pair)
      4'd0: {pair_low, pair_high} = {3'd0, 3'd1};
      4'd1: {pair_low, pair_high} = {3'd0, 3'd2};
      4'd2: {pair_low, pair_high} = {3'd0, 3'd3};
      4'd3: {pair_low, pair_high} = {3'd0, 3'd4};
      4'd4: {pair_low, pair_high} = {3'd1, 3'd2};
      4'd5: {pair_low, pair_high} = {3'd1, 3'd3};
      4'd6: {pair_low, pair_high} = {3'd1, 3'd4};
      4'd7: {pair_low, pair_high} = {3'd2, 3'd3};
      4'd8: {pair_low, pair_high} = {3'd2, 3'd4};
      default: {pair_low, pair_high} = {3'd3, 3'd4};
    endcase

  always_ff @(posedge clk)
    if (!rst_n) begin
      order_rsrp <= '0;
    end else if (cfg_copied) begin
      order_rsrp <= '0;
    end else if (order_update) begin
      order_rsrp[update_resource] <= rsrp;
    end

  always_ff @(posedge clk)
    if (!rst_n || cfg_copied || order_update) begin
      sort_pair <= '0;
      sort_done <= 1'b0;
      rank <= '0;
    end else if (!sort_done) begin
      if (act_en[pair_low] && act_en[pair_high]) begin
        if (order_rsrp[pair_high] > order_rsrp[pair_low])
          rank[pair_low] <= rank[pair_low] + 3'd1;
        else
          rank[pair_high] <= rank[pair_high] + 3'd1;
      end
      sort_pair <= sort_pair + 4'd1;
      if (sort_pair == 4'd9)
        sort_done <= 1'b1;
    end

  logic [4:0][2:0] sorted;
  logic [2:0] enabled_count;

  always_comb begin
    sorted = '0;
    enabled_count = '0;
    for (int r = 0; r < 5; r++)
      if (act_en[r]) begin
        sorted[rank[r]] = 3'(r);
        enabled_count = enabled_count + 3'd1;
      end
  end

  // SYMBOL AND RESOURCE STATE
  logic [15:0] symbol_tag;
  logic [9:0] symbol_tones;
  logic [4:0][2:0] order;
  logic [2:0] order_count;
  logic [2:0] position;
  logic [2:0] resource;
  logic [9:0] tone_start;
  logic [9:0] tone_length;
  logic [10:0] tone_end;
  logic [9:0] tone_offset;
  logic [1:0] pass;
  logic [9:0] tone_count;
  logic [9:0] tone_address;
  logic issue_last;
  logic [4:0] hazard;
  logic slot_free;
  logic skip_resource;
  logic start_resource;
  logic report_pending;
  logic push_recent;

  assign issue_last = tone_count == tone_length - 10'd1;
  assign tone_end = {1'b0, tone_start} + {1'b0, tone_length};
  // A copy at the edge that leaves IDLE is seen one cycle late, in READY, so the symbol waits there
  // for the order of the new configuration.
  assign queue_pop = state == STATE_READY && !cfg_copied && sort_done && queue_count != 2'd0;

  // The report slot is reserved before the first pass. A push of this or the last cycle may not
  // be counted by the report queue yet, so each takes one more slot.
  assign slot_free = {1'b0, rpt_free} > 4'(eng_rpt_push) + 4'(push_recent);
  assign skip_resource = state == STATE_CHECK && hazard == '0 && slot_free && !report_pending
                      && tone_end > {1'b0, symbol_tones};
  assign start_resource = state == STATE_CHECK && hazard == '0 && slot_free && !report_pending
                       && tone_end <= {1'b0, symbol_tones};

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= STATE_IDLE;
      position <= '0;
      pass <= '0;
      tone_count <= '0;
      hazard <= '0;
      symbol_tag <= '0;
      eng_set <= 1'b0;
    end else begin
      if (hazard != '0)
        hazard <= hazard - 5'd1;
      case (state)
        STATE_IDLE:
          if (queue_count != 2'd0 && act_valid)
            state <= STATE_READY;
        STATE_READY:
          if (queue_pop) begin
            state <= STATE_PICK;
            position <= '0;
            eng_set <= queue_set[0];
          end
        STATE_PICK:
          if (position == order_count)
            state <= STATE_SYMBOL_END;
          else
            state <= STATE_CHECK;
        STATE_CHECK:
          if (skip_resource) begin
            state <= STATE_PICK;
            position <= position + 3'd1;
          end else if (start_resource) begin
            state <= STATE_MEASURE;
            pass <= '0;
            tone_count <= '0;
          end
        STATE_MEASURE:
          if (issue_last) begin
            tone_count <= '0;
            pass <= pass + 2'd1;
            if (pass == 2'(PASSES - 1))
              state <= STATE_WAIT_TAPS;
          end else begin
            tone_count <= tone_count + 10'd1;
          end
        STATE_WAIT_TAPS:
          if (taps_soon)
            state <= STATE_SUBTRACT;
        STATE_SUBTRACT:
          if (issue_last) begin
            state <= STATE_PICK;
            position <= position + 3'd1;
            hazard <= HAZARD_LOAD;
          end else begin
            tone_count <= tone_count + 10'd1;
          end
        STATE_SYMBOL_END:
          if (hazard == '0 && !report_pending) begin
            state <= STATE_IDLE;
            symbol_tag <= symbol_tag + 16'd1;
          end
        default:
          state <= STATE_IDLE;
      endcase
    end

  // symbol and resource settings
  // Both indexes stop at resource 4, so that the reads are defined from any register state.
  logic [2:0] position_row;
  logic [2:0] picked;

  assign position_row = (position > 3'd4) ? 3'd4 : position;
  assign picked = (order[position_row] > 3'd4) ? 3'd4 : order[position_row];

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      symbol_tones <= queue_tones[0];
      order <= sorted;
      order_count <= enabled_count;
    end
    if (state == STATE_PICK) begin
      resource <= picked;
      tone_start <= act_start[picked];
      tone_length <= act_len[picked];
      tone_offset <= act_offset[picked];
      peak_index <= act_index[picked];
      seq_nzc <= act_nzc[picked];
      seq_q <= act_q[picked];
      seq_recip <= act_recip[picked];
      seq_ncs <= act_ncs[picked];
    end
    if (start_resource || (state == STATE_MEASURE && issue_last) || state == STATE_WAIT_TAPS)
      tone_address <= tone_start;
    else if (state == STATE_MEASURE || state == STATE_SUBTRACT)
      tone_address <= tone_address + 10'd1;
  end

  assign peak_offset = tone_offset;

  always_ff @(posedge clk)
    if (!rst_n)
      peak_start <= 1'b0;
    else
      peak_start <= start_resource;

  // ISSUE LINE
  // Entry 0 is the tone issued in this cycle, entry i the tone issued i cycles ago.
  logic [LINE_LENGTH:0] line_valid;
  logic [LINE_LENGTH:0] line_subtract;
  logic [LINE_LENGTH:0] line_first;
  logic [LINE_LENGTH:0] line_last;
  logic [LANE_TIME:0][1:0] line_pass;         // read by the lanes alone
  logic [LINE_LENGTH:0][9:0] line_tone;
  logic [LINE_LENGTH:1] stage_valid;
  logic [LINE_LENGTH:1] stage_subtract;
  logic [LINE_LENGTH:1] stage_first;
  logic [LINE_LENGTH:1] stage_last;
  logic [LANE_TIME:1][1:0] stage_pass;
  logic [LINE_LENGTH:1][9:0] stage_tone;

  assign line_valid = {stage_valid, state == STATE_MEASURE || state == STATE_SUBTRACT};
  assign line_subtract = {stage_subtract, state == STATE_SUBTRACT};
  assign line_first = {stage_first, tone_count == '0};
  assign line_last = {stage_last, issue_last};
  assign line_pass = {stage_pass, pass};
  assign line_tone = {stage_tone, tone_address};

  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= line_valid[LINE_LENGTH-1:0];

  always_ff @(posedge clk) begin
    stage_subtract <= line_subtract[LINE_LENGTH-1:0];
    stage_first <= line_first[LINE_LENGTH-1:0];
    stage_last <= line_last[LINE_LENGTH-1:0];
    stage_pass <= line_pass[LANE_TIME-1:0];
    stage_tone <= line_tone[LINE_LENGTH-1:0];
  end

  // sequence request
  assign seq_valid = line_valid[SEQ_DELAY];
  assign seq_first = line_first[SEQ_DELAY];

  // residual reads
  logic measure_read;
  logic subtract_read;

  assign measure_read = line_valid[MEASURE_READ] && !line_subtract[MEASURE_READ];
  assign subtract_read = line_valid[SUBTRACT_READ] && line_subtract[SUBTRACT_READ];
  assign rd_en = measure_read || subtract_read;
  assign rd_tone = subtract_read ? line_tone[SUBTRACT_READ] : line_tone[MEASURE_READ];

  // despread and regeneration
  assign spread_valid = line_valid[TONE_TIME] && !line_subtract[TONE_TIME];
  assign spread_first = line_first[TONE_TIME];
  assign spread_last = line_last[TONE_TIME];
  assign gen_valid = line_valid[TONE_TIME] && line_subtract[TONE_TIME];
  assign gen_first = line_first[TONE_TIME];
  assign x_valid = line_valid[SUBTRACT_READ + READ_LATENCY] && line_subtract[SUBTRACT_READ + READ_LATENCY];

  // lane tap delays
  always_comb
    for (int l = 0; l < LANES; l++)
      lane_tap_delay[l] = tone_offset + 10'(line_pass[LANE_TIME]) * 10'(LANES) + 10'(l);

  // write-back
  logic write_first;
  logic write_last;

  assign wb_en = line_valid[WRITE_TIME] && line_subtract[WRITE_TIME];
  assign wb_tone = line_tone[WRITE_TIME];
  assign wb_data = {regen_out_i, regen_out_q};
  assign write_first = wb_en && line_first[WRITE_TIME];
  assign write_last = wb_en && line_last[WRITE_TIME];

  // clock enable of the sequence and despread datapath
  logic [3:0] flush;

  always_ff @(posedge clk)
    if (!rst_n)
      flush <= '0;
    else if (line_valid[0])
      flush <= 4'(FLUSH_CYCLES);
    else if (flush != '0)
      flush <= flush - 4'd1;

  assign datapath_active = line_valid[0] || flush != '0;

  // RESIDUAL SUMMARY
  logic square_valid;
  logic square_first;
  logic square_last;
  logic signed [23:0] high_square_i;
  logic signed [24:0] low_square_i;
  logic signed [23:0] high_square_q;
  logic signed [24:0] low_square_q;
  logic [7:0] tone_checksum;
  logic power_valid;
  logic power_first;
  logic power_last;
  logic [32:0] tone_power;
  logic [7:0] power_checksum;
  logic [47:0] energy;
  logic [7:0] checksum;
  logic summary_ready;
  logic signed [7:0] high_i;
  logic signed [8:0] low_i;
  logic signed [7:0] high_q;
  logic signed [8:0] low_q;

  assign high_i = regen_out_i[15:8];
  assign low_i = {1'b0, regen_out_i[7:0]};
  assign high_q = regen_out_q[15:8];
  assign low_q = {1'b0, regen_out_q[7:0]};

  always_ff @(posedge clk)
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      summary_ready <= 1'b0;
    end else begin
      square_valid <= wb_en;
      power_valid <= square_valid;
      summary_ready <= power_valid && power_last;
    end

  always_ff @(posedge clk) begin
    square_first <= write_first;
    square_last <= write_last;
    high_square_i <= regen_out_i * high_i;
    low_square_i <= regen_out_i * low_i;
    high_square_q <= regen_out_q * high_q;
    low_square_q <= regen_out_q * low_q;
    tone_checksum <= regen_out_i[7:0] + regen_out_q[7:0];
    power_first <= square_first;
    power_last <= square_last;
    tone_power <= 33'((33'(high_square_i) <<< 8) + 33'(low_square_i) + (33'(high_square_q) <<< 8)
                      + 33'(low_square_q));
    power_checksum <= tone_checksum;
    if (power_valid) begin
      energy <= (power_first ? 48'd0 : energy) + 48'(tone_power);
      checksum <= (power_first ? 8'd0 : checksum) + power_checksum;
    end
  end

  // REPORT
  // The report fields are taken as soon as the peak unit has them, and the word is pushed after
  // the last write-back, when the saturation of the subtract pass is known.
  logic [2:0] report_resource;
  logic [15:0] report_symbol;
  logic [3:0] report_tag;
  logic [31:0] report_rsrp;
  logic [4:0] report_peak;
  logic report_below;
  logic report_above;
  logic report_saturated;
  logic report_taken;
  logic subtract_saturated;
  logic measured_push;
  logic subtract_done;
  logic last_saturated;

  // The peak unit clears its last result one cycle after the start, so that cycle is ignored.
  assign order_update = report_pending && !report_taken && result_valid && !peak_start;
  assign update_resource = report_resource;
  assign measured_push = report_pending && report_taken && (subtract_done || write_last);
  assign last_saturated = report_saturated || subtract_saturated || (regen_out_valid && regen_out_saturated);

  always_ff @(posedge clk)
    if (!rst_n) begin
      report_pending <= 1'b0;
      report_taken <= 1'b0;
      subtract_done <= 1'b0;
    end else begin
      if (start_resource) begin
        report_pending <= 1'b1;
        report_taken <= 1'b0;
        subtract_done <= 1'b0;
      end
      if (order_update)
        report_taken <= 1'b1;
      if (write_last)
        subtract_done <= 1'b1;
      if (measured_push)
        report_pending <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (start_resource) begin
      report_resource <= resource;
      report_symbol <= symbol_tag;
      report_tag <= act_tag;
      subtract_saturated <= 1'b0;
    end else if (regen_out_valid && regen_out_saturated) begin
      subtract_saturated <= 1'b1;
    end
    if (order_update) begin
      report_rsrp <= rsrp;
      report_peak <= peak;
      report_below <= below_kept;
      report_above <= above_kept;
      report_saturated <= peak_saturated;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      eng_rpt_push <= 1'b0;
      range_err <= 1'b0;
      sat_err <= 1'b0;
      push_recent <= 1'b0;
    end else begin
      eng_rpt_push <= skip_resource || measured_push;
      range_err <= skip_resource;
      sat_err <= measured_push && last_saturated;
      push_recent <= eng_rpt_push;
    end

  always_ff @(posedge clk)
    if (skip_resource)
      eng_rpt_data <= {symbol_tag, act_tag, resource, 1'b0, 1'b1, 2'b00, 5'd0, 32'd0};
    else if (measured_push)
      eng_rpt_data <= {report_symbol, report_tag, report_resource, last_saturated, 1'b0, report_above,
                       report_below, report_peak, report_rsrp};

  // PROFILE WRITES
  logic summary_pending;
  logic [6:0] summary_address;
  logic [63:0] summary_data;
  logic [6:0] tap_base;

  assign tap_base = 7'(report_resource) * 7'd24;

  always_ff @(posedge clk)
    if (!rst_n) begin
      summary_pending <= 1'b0;
      eng_prof_we <= 1'b0;
    end else begin
      if (summary_ready)
        summary_pending <= 1'b1;
      else if (!tap_write_valid)
        summary_pending <= 1'b0;
      eng_prof_we <= tap_write_valid || summary_pending;
    end

  // The next resource may start before the energy sum is complete, so its entry is named at the
  // report push.
  logic [7:0] summary_symbol;

  always_ff @(posedge clk) begin
    if (measured_push) begin
      summary_address <= 7'd120 + 7'(report_resource);
      summary_symbol <= report_symbol[7:0];
    end
    if (summary_ready)
      summary_data <= {summary_symbol, checksum, energy};
    if (tap_write_valid) begin
      eng_prof_addr <= tap_base + 7'(tap_write_index);
      eng_prof_wdata <= {report_symbol[7:0], tap_write_q, tap_write_i};
    end else begin
      eng_prof_addr <= summary_address;
      eng_prof_wdata <= summary_data;
    end
  end

  // STATUS
  assign eng_boundary = state == STATE_IDLE;
  assign eng_busy = state != STATE_IDLE;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sym_done <= 1'b0;
      eng_set_release <= 1'b0;
      eng_set_release_set <= 1'b0;
    end else begin
      sym_done <= state == STATE_SYMBOL_END && hazard == '0 && !report_pending;
      eng_set_release <= state == STATE_SYMBOL_END && hazard == '0 && !report_pending;
      eng_set_release_set <= eng_set;
    end

  // CHECKS
  // Residual read to write-back is exactly five cycles at the macros, inside the bound of eight.
  write_back_lag: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(subtract_read, WRITE_LAG) |-> wb_en && wb_tone == $past(rd_tone, WRITE_LAG));

  read_data_aligned: assert property (
    @(posedge clk) disable iff (!rst_n)
    (spread_valid || x_valid) |-> $past(rd_en, READ_LATENCY));

  sequence_aligned: assert property (
    @(posedge clk) disable iff (!rst_n)
    (spread_valid || gen_valid) |-> $past(seq_valid, SEQ_LATENCY)
                                    && $past(seq_first, SEQ_LATENCY) == spread_first);

  regeneration_aligned: assert property (
    @(posedge clk) disable iff (!rst_n)
    regen_out_valid == wb_en);

  taps_ready_for_pass: assert property (
    @(posedge clk) disable iff (!rst_n)
    (gen_valid && gen_first) |-> taps_valid);

  report_before_restart: assert property (
    @(posedge clk) disable iff (!rst_n)
    start_resource |-> !report_pending || report_taken);

endmodule
