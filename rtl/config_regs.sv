// Pending and active configuration, commit, status and error registers across the two clocks.
module config_regs
  import cli_rsrp_tables_pkg::*;
(
  // COMPUTE DOMAIN
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             eng_boundary,
  input  logic             eng_busy,
  input  logic             sym_done,
  input  logic             range_err,
  input  logic             sat_err,
  input  logic             framing_err,
  input  logic             overrun_err,
  input  logic             held_err,
  output logic             act_valid,
  output logic [3:0]       act_tag,
  output logic [4:0]       act_en,
  output logic [4:0][9:0]  act_start,
  output logic [4:0][9:0]  act_len,
  output logic [4:0][6:0]  act_index,
  output logic [4:0][9:0]  act_offset,
  output logic [4:0][3:0]  act_ncs,
  output logic [4:0][9:0]  act_nzc,
  output logic [4:0][9:0]  act_q,
  output logic [4:0][19:0] act_recip,
  output logic             cfg_copied,
  output logic             fabric_in_reset,     // bus domain seen in reset

  // BUS DOMAIN
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic [11:0]      reg_addr,
  input  logic             reg_write,           // resource register write
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  input  logic             commit_start,
  output logic             commit_outstanding,
  input  logic             clear_request,       // held until clear_done
  input  logic [5:0]       clear_mask,
  output logic             clear_done,
  output logic             compute_in_reset     // compute domain seen in reset
);

  localparam logic [9:0] SET_TONES = 10'd816;

  // RESET VIEWS

  logic compute_running;
  logic fabric_running;
  logic fabric_running_returned;
  logic fabric_reset_returned;

  sync_cell #(.WIDTH(1)) u_compute_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (compute_running)
  );

  sync_cell #(.WIDTH(1)) u_fabric_reset_sync (
    .clk (clk),
    .d   (hrst_n),
    .q   (fabric_running)
  );

  // Round trip of the bus reset, so the pending registers clear only after the compute side stopped reading them
  sync_cell #(.WIDTH(1)) u_fabric_reset_return (
    .clk (hclk),
    .d   (fabric_running),
    .q   (fabric_running_returned)
  );

  assign compute_in_reset = !compute_running;
  assign fabric_in_reset = !fabric_running;
  assign fabric_reset_returned = !fabric_running_returned;

  // PENDING CONFIGURATION (BUS DOMAIN)

  logic [4:0]       pend_en;
  logic [4:0][9:0]  pend_start;
  logic [4:0][9:0]  pend_len;
  logic [4:0][4:0]  pend_u;
  logic [4:0]       pend_v;
  logic [4:0][3:0]  pend_ncs;
  logic [4:0][9:0]  pend_offset;
  logic             pending_clock;
  logic             pending_clear;
  logic [2:0]       write_resource;
  logic [1:0]       write_word;

  assign write_resource = reg_addr[6:4];
  assign write_word = reg_addr[3:2];
  assign pending_clear = !hrst_n && fabric_reset_returned;

  clock_gate u_pending_gate (
    .clk         (hclk),
    .enable      (reg_write || !hrst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (pending_clear) begin
      pend_en <= '0;
      pend_start <= '0;
      pend_len <= '0;
      pend_u <= '0;
      pend_v <= '0;
      pend_ncs <= '0;
      pend_offset <= '0;
    end else if (reg_write) begin
      for (int r = 0; r < 5; r++) begin
        if (write_resource == 3'(r)) begin
          case (write_word)
            2'd0: begin
              pend_start[r] <= reg_wdata[9:0];
              pend_len[r] <= reg_wdata[25:16];
              pend_en[r] <= reg_wdata[31];
            end
            2'd1: begin
              pend_u[r] <= reg_wdata[4:0];
              pend_v[r] <= reg_wdata[8];
              pend_ncs[r] <= reg_wdata[19:16];
            end
            default: begin
              pend_offset[r] <= reg_wdata[9:0];
            end
          endcase
        end
      end
    end
  end

  // COMMIT HANDSHAKE

  logic commit_idle;
  logic commit_valid;
  logic commit_answer;

  cdc_handshake #(.WIDTH(1), .SOURCE_HOLDS(1'b1)) u_commit_handshake (
    .src_clk    (hclk),
    .src_rst_n  (hrst_n),
    .src_cancel (compute_in_reset),
    .src_start  (commit_start),
    .src_data   (1'b0),
    .src_idle   (commit_idle),
    .src_done   (),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_cancel (fabric_in_reset),
    .dst_valid  (commit_valid),
    .dst_data   (),
    .dst_answer (commit_answer)
  );

  assign commit_outstanding = !commit_idle;

  // COMMIT SEQUENCE (COMPUTE DOMAIN)
  // The pending registers are read straight across the crossing. They cannot change while the
  // request is up, and a bus reset clears them only after the return trip above, by which time
  // commit_valid has fallen and no copy can start.

  typedef enum logic [3:0] {
    COMMIT_IDLE,
    COMMIT_LOAD,
    COMMIT_CHECK,
    COMMIT_TABLE,
    COMMIT_MULTIPLY,
    COMMIT_PRODUCT,
    COMMIT_DIVIDE,
    COMMIT_SUM,
    COMMIT_STORE,
    COMMIT_DECIDE,
    COMMIT_WAIT
  } commit_state_t;

  commit_state_t commit_state;
  logic [2:0]    resource;
  logic [3:0]    divide_step;
  logic          rule_ok;
  logic          copy;
  logic          commit_rejected;
  logic          stage_clock;
  logic          active_clock;

  // Serial datapath
  logic          field_en;
  logic [9:0]    field_start;
  logic [9:0]    field_len;
  logic [4:0]    field_u;
  logic          field_v;
  logic [3:2]    field_ncs;     // the top bits alone decide n_cs <= 11
  logic [6:0]    length_index;
  logic [5:0]    root_factor;   // u + 1
  logic [9:0]    prime;
  logic [19:0]   reciprocal;
  logic [15:0]   dividend;      // 2A, shifted out as the quotient shifts in
  logic [4:0]    remainder;
  logic [10:0]   shift_sum;
  logic [9:0]    root_sum;      // q before the reduction mod N
  logic [4:0][9:0]  stage_nzc;
  logic [4:0][9:0]  stage_q;
  logic [4:0][19:0] stage_recip;
  logic [4:0][6:0]  stage_index;

  logic [15:0]   index_product;
  logic          resource_ok;
  logic [10:0]   tone_end;
  logic [5:0]    trial;
  logic [12:0]   product_low;   // N (u + 1), split in two 10 x 3 products
  logic [11:0]   product_high;
  logic [14:0]   root_value;    // A
  logic [9:0]    reduced;
  logic [8:0]    index_times_three;

  assign copy = commit_state == COMMIT_WAIT && commit_valid && eng_boundary;
  assign commit_rejected = commit_state == COMMIT_DECIDE && commit_valid && !rule_ok;
  assign commit_answer = copy || commit_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      resource <= 3'd0;
      divide_step <= 4'd0;
      rule_ok <= 1'b0;
    end else if (!commit_valid) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          resource <= 3'd0;
          rule_ok <= 1'b1;
          commit_state <= COMMIT_LOAD;
        end
        COMMIT_LOAD: begin
          commit_state <= COMMIT_CHECK;
        end
        COMMIT_CHECK: begin
          rule_ok <= rule_ok && (!field_en || resource_ok);
          commit_state <= COMMIT_TABLE;
        end
        COMMIT_TABLE: begin
          // Length a multiple of 12, checked on the registered index
          if (field_en && (field_len[1:0] != 2'd0 || {1'b0, field_len[9:2]} != index_times_three)) begin
            rule_ok <= 1'b0;
          end
          commit_state <= COMMIT_MULTIPLY;
        end
        COMMIT_MULTIPLY: begin
          commit_state <= COMMIT_PRODUCT;
        end
        COMMIT_PRODUCT: begin
          divide_step <= 4'd0;
          commit_state <= COMMIT_DIVIDE;
        end
        COMMIT_DIVIDE: begin
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd15) begin
            commit_state <= COMMIT_SUM;
          end
        end
        COMMIT_SUM: begin
          commit_state <= COMMIT_STORE;
        end
        COMMIT_STORE: begin
          if (resource == 3'd4) begin
            commit_state <= COMMIT_DECIDE;
          end else begin
            resource <= resource + 3'd1;
            commit_state <= COMMIT_LOAD;
          end
        end
        COMMIT_DECIDE: begin
          if (rule_ok) begin
            commit_state <= COMMIT_WAIT;
          end else begin
            commit_state <= COMMIT_IDLE;
          end
        end
        default: begin
          if (copy) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // Rule of one resource, on the registered fields
  assign tone_end = {1'b0, field_start} + {1'b0, field_len};
  assign resource_ok = field_len >= 10'd36 && field_len <= SET_TONES && tone_end <= {1'b0, SET_TONES}
                       && field_u <= 5'd29 && field_ncs != 2'b11;

  // Length index M / 12 as (M / 4) * 171 / 512, exact for every 8-bit M / 4
  assign index_product = {8'd0, field_len[9:2]} * 16'd171;
  assign index_times_three = {1'b0, length_index, 1'b0} + {2'd0, length_index};

  // A = N (u + 1), at most 15 bits
  assign root_value = 15'(product_low) + 15'({product_high, 3'd0});

  // Restoring division of 2A by 31, one quotient bit per cycle
  assign trial = {remainder, dividend[15]};

  // q0 = (D + 1) / 2 with f = D mod 2, where D = 2A / 31. Then q = q0 + v for even D and q0 - v
  // for odd D, folded into one add on D before the halving.
  always_comb begin
    if (!dividend[0]) begin
      shift_sum = dividend[10:0] + (field_v ? 11'd2 : 11'd0);
    end else begin
      shift_sum = dividend[10:0] + (field_v ? 11'h7ff : 11'd1);
    end
  end

  assign reduced = root_sum >= prime ? root_sum - prime : root_sum;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (commit_state != COMMIT_IDLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    case (commit_state)
      COMMIT_LOAD: begin
        for (int r = 0; r < 5; r++) begin
          if (resource == 3'(r)) begin
            field_en <= pend_en[r];
            field_start <= pend_start[r];
            field_len <= pend_len[r];
            field_u <= pend_u[r];
            field_v <= pend_v[r];
            field_ncs <= pend_ncs[r][3:2];
          end
        end
      end
      COMMIT_CHECK: begin
        length_index <= index_product[15:9];
        root_factor <= {1'b0, field_u} + 6'd1;
      end
      // Indexes past the table come only from rejected or disabled lengths
      COMMIT_TABLE: begin
        if (length_index <= 7'd68) begin
          prime <= ZC_PRIME[length_index];
          reciprocal <= ZC_RECIPROCAL[length_index];
        end else begin
          prime <= 10'd0;
          reciprocal <= 20'd0;
        end
      end
      COMMIT_MULTIPLY: begin
        product_low <= {3'd0, prime} * {10'd0, root_factor[2:0]};
        product_high <= 12'({3'd0, prime} * {10'd0, root_factor[5:3]});
      end
      COMMIT_PRODUCT: begin
        dividend <= {root_value, 1'b0};
        remainder <= 5'd0;
      end
      COMMIT_DIVIDE: begin
        if (trial >= 6'd31) begin
          remainder <= 5'(trial - 6'd31);
          dividend <= {dividend[14:0], 1'b1};
        end else begin
          remainder <= trial[4:0];
          dividend <= {dividend[14:0], 1'b0};
        end
      end
      COMMIT_SUM: begin
        root_sum <= shift_sum[10:1];
      end
      COMMIT_STORE: begin
        for (int r = 0; r < 5; r++) begin
          if (resource == 3'(r)) begin
            stage_nzc[r] <= prime;
            stage_q[r] <= reduced;
            stage_recip[r] <= reciprocal;
            stage_index[r] <= length_index;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // ACTIVE CONFIGURATION

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_tag <= 4'd0;
      act_en <= '0;
      act_start <= '0;
      act_len <= '0;
      act_index <= '0;
      act_offset <= '0;
      act_ncs <= '0;
      act_nzc <= '0;
      act_q <= '0;
      act_recip <= '0;
    end else if (copy) begin
      act_valid <= 1'b1;
      act_tag <= act_tag + 4'd1;
      act_en <= pend_en;
      act_start <= pend_start;
      act_len <= pend_len;
      act_index <= stage_index;
      act_offset <= pend_offset;
      act_ncs <= pend_ncs;
      act_nzc <= stage_nzc;
      act_q <= stage_q;
      act_recip <= stage_recip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_copied <= 1'b0;
    end else begin
      cfg_copied <= copy;
    end
  end

  // ERRORS AND COUNTS (COMPUTE DOMAIN)

  logic       clear_valid;
  logic       clear_accepted;
  logic [5:0] clear_bits;
  logic [5:0] error_flags;
  logic [5:0] error_events;
  logic [15:0] symbol_count;
  logic [15:0] symbol_gray;
  logic [3:0]  tag_gray;
  logic        busy;

  cdc_handshake #(.WIDTH(6)) u_clear_handshake (
    .src_clk    (hclk),
    .src_rst_n  (hrst_n),
    .src_cancel (compute_in_reset),
    .src_start  (clear_request),
    .src_data   (clear_mask),
    .src_idle   (),
    .src_done   (clear_accepted),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_cancel (fabric_in_reset),
    .dst_valid  (clear_valid),
    .dst_data   (clear_bits),
    .dst_answer (clear_valid)
  );

  assign error_events = {held_err, sat_err, range_err, commit_rejected, overrun_err, framing_err};

  // A flag raised in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 6'd0;
    end else if (clear_valid) begin
      error_flags <= (error_flags & ~clear_bits) | error_events;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
      symbol_gray <= 16'd0;
      tag_gray <= 4'd0;
      busy <= 1'b0;
    end else begin
      if (sym_done) begin
        symbol_count <= symbol_count + 16'd1;
      end
      symbol_gray <= symbol_count ^ (symbol_count >> 1);
      tag_gray <= act_tag ^ (act_tag >> 1);
      busy <= eng_busy;
    end
  end

  // STATUS (BUS DOMAIN)

  logic [5:0]  error_seen;
  logic        active_seen;
  logic        busy_seen;
  logic [3:0]  tag_seen;
  logic [15:0] symbol_seen;
  logic [3:0]  tag_binary;
  logic [15:0] symbol_binary;
  logic [3:0]  status_tag;
  logic [15:0] status_symbols;

  sync_cell #(.WIDTH(8)) u_status_sync (
    .clk (hclk),
    .d   ({busy, act_valid, error_flags}),
    .q   ({busy_seen, active_seen, error_seen})
  );

  sync_cell #(.WIDTH(20)) u_count_sync (
    .clk (hclk),
    .d   ({tag_gray, symbol_gray}),
    .q   ({tag_seen, symbol_seen})
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      symbol_binary[i] = ^(symbol_seen >> i);
    end
    for (int i = 0; i < 4; i++) begin
      tag_binary[i] = ^(tag_seen >> i);
    end
  end

  // The counts take one more stage than the reset view. A compute reset zeroes them with a
  // multi-bit jump, which the first stage can catch half taken while the reset view still shows the
  // domain running. The reset view lags that capture by one hclk edge at most, so the extra stage holds
  // the jump until compute_in_reset is 1, and the read masks both fields from then on.
  always_ff @(posedge hclk) begin
    if (!hrst_n || compute_in_reset) begin
      status_tag <= 4'd0;
      status_symbols <= 16'd0;
    end else begin
      status_tag <= tag_binary;
      status_symbols <= symbol_binary;
    end
  end

  // The write completes a cycle after the acknowledge, so the synchronized flags already show the clear
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_accepted;
    end
  end

  // REGISTER READ

  logic [2:0]  read_resource;
  logic [3:0]  read_tag;
  logic [15:0] read_symbols;

  assign read_resource = reg_addr[6:4];
  assign read_tag = compute_in_reset ? 4'd0 : status_tag;
  assign read_symbols = compute_in_reset ? 16'd0 : status_symbols;

  always_comb begin
    reg_rdata = 32'd0;
    if (reg_addr[11:8] == 4'h0) begin
      case (reg_addr[7:0])
        8'h04: reg_rdata[0] = commit_outstanding;
        8'h08: reg_rdata[7:0] = {read_tag, compute_in_reset, busy_seen, active_seen, commit_outstanding};
        8'h0c: reg_rdata[5:0] = error_seen;
        8'h10: reg_rdata[15:0] = read_symbols;
        default: reg_rdata = 32'd0;
      endcase
    end else if (reg_addr[11:8] == 4'h1) begin
      for (int r = 0; r < 5; r++) begin
        if (read_resource == 3'(r)) begin
          case (reg_addr[3:2])
            2'd0: begin
              reg_rdata[9:0] = pend_start[r];
              reg_rdata[25:16] = pend_len[r];
              reg_rdata[31] = pend_en[r];
            end
            2'd1: begin
              reg_rdata[4:0] = pend_u[r];
              reg_rdata[8] = pend_v[r];
              reg_rdata[19:16] = pend_ncs[r];
            end
            2'd2: begin
              reg_rdata[9:0] = pend_offset[r];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

endmodule
