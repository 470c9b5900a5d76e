// CLI SRS-RSRP engine with successive cancellation of the measured neighbor resources.
module cli_rsrp #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        tone_last,
  input  logic [31:0] tone_data,
  output logic        tone_ready,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic compute_rst_n;
  logic fabric_rst_n;

  reset_sync u_compute_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(compute_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(fabric_rst_n)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // TONE INGRESS
  logic        ingress_ready;
  logic        ing_wr_en;
  logic        ing_wr_set;
  logic [9:0]  ing_wr_tone;
  logic [31:0] ing_wr_data;
  logic        ing_sym_done;
  logic        ing_sym_set;
  logic [9:0]  ing_sym_count;
  logic        eng_set_release;
  logic        eng_set_release_set;
  logic        framing_err;
  logic        overrun_err;
  logic        held_err;
  logic        act_valid;

  tone_ingress u_tone_ingress (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .tone_valid         (tone_valid),
    .tone_first         (tone_first),
    .tone_last          (tone_last),
    .tone_data          (tone_data),
    .tone_ready         (ingress_ready),
    .ing_wr_en          (ing_wr_en),
    .ing_wr_set         (ing_wr_set),
    .ing_wr_tone        (ing_wr_tone),
    .ing_wr_data        (ing_wr_data),
    .ing_sym_done       (ing_sym_done),
    .ing_sym_set        (ing_sym_set),
    .ing_sym_count      (ing_sym_count),
    .eng_set_release    (eng_set_release),
    .eng_set_release_set(eng_set_release_set),
    .act_valid          (act_valid),
    .framing_err        (framing_err),
    .overrun_err        (overrun_err),
    .held_err           (held_err)
  );

  // The raw reset closes the stream at the edge where it falls, ahead of the synchronizer.
  assign tone_ready = ingress_ready & rst_n;

  // RESIDUAL BUFFER
  logic        eng_set;
  logic        rd_en;
  logic [9:0]  rd_tone;
  logic        wb_en;
  logic [9:0]  wb_tone;
  logic [31:0] wb_data;
  logic [31:0] rd_data;

  residual_buffer u_residual_buffer (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .ing_wr_en  (ing_wr_en),
    .ing_wr_set (ing_wr_set),
    .ing_wr_tone(ing_wr_tone),
    .ing_wr_data(ing_wr_data),
    .eng_set    (eng_set),
    .rd_en      (rd_en),
    .rd_tone    (rd_tone),
    .wb_en      (wb_en),
    .wb_tone    (wb_tone),
    .wb_data    (wb_data),
    .rd_data    (rd_data)
  );

  // SEQUENCE AND DESPREAD
  logic              datapath_active;
  logic              datapath_clk;
  logic              seq_valid;
  logic              seq_first;
  logic [9:0]        seq_nzc;
  logic [9:0]        seq_q;
  logic [19:0]       seq_recip;
  logic [3:0]        seq_ncs;
  logic signed [9:0] seq_cos;
  logic signed [9:0] seq_sin;
  logic              spread_valid;
  logic              spread_first;
  logic              spread_last;
  logic               lane_valid;
  logic               lane_first;
  logic               lane_last;
  logic signed [16:0] lane_y_i;
  logic signed [16:0] lane_y_q;

  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_active | !compute_rst_n),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  seq_gen u_seq_gen (
    .clk      (datapath_clk),
    .in_valid (seq_valid),
    .in_first (seq_first),
    .nzc      (seq_nzc),
    .q        (seq_q),
    .recip    (seq_recip),
    .ncs      (seq_ncs),
    .out_cos  (seq_cos),
    .out_sin  (seq_sin)
  );

  despread u_despread (
    .clk      (datapath_clk),
    .in_valid (spread_valid),
    .in_first (spread_first),
    .in_last  (spread_last),
    .x_i      (rd_data[31:16]),
    .x_q      (rd_data[15:0]),
    .r_cos    (seq_cos),
    .r_sin    (seq_sin),
    .out_valid(lane_valid),
    .out_first(lane_first),
    .out_last (lane_last),
    .y_i      (lane_y_i),
    .y_q      (lane_y_q)
  );

  // LANES
  logic [LANES-1:0][9:0]  lane_tap_delay;
  logic                   dump_valid;
  logic [LANES-1:0][27:0] dump_i;
  logic [LANES-1:0][27:0] dump_q;
  logic                   dump_saturated;

  lane_array #(.LANES(LANES)) u_lane_array (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .scan_en       (scan_en),
    .in_valid      (lane_valid),
    .in_first      (lane_first),
    .in_last       (lane_last),
    .y_i           (lane_y_i),
    .y_q           (lane_y_q),
    .tap_delay     (lane_tap_delay),
    .dump_valid    (dump_valid),
    .dump_i        (dump_i),
    .dump_q        (dump_q),
    .dump_saturated(dump_saturated)
  );

  // PEAK AND RSRP
  logic             peak_start;
  logic [6:0]       peak_index;
  logic [9:0]       peak_offset;
  logic             tap_write_valid;
  logic [4:0]       tap_write_index;
  logic [27:0]      tap_write_i;
  logic [27:0]      tap_write_q;
  logic             taps_soon;
  logic             taps_valid;
  logic [2:0]       tap_enable;
  logic [2:0][9:0]  tap_delay;
  logic [2:0][21:0] tap_i;
  logic [2:0][21:0] tap_q;
  logic             result_valid;
  logic [31:0]      rsrp;
  logic [4:0]       peak;
  logic             below_kept;
  logic             above_kept;
  logic             peak_saturated;

  peak_rsrp #(.LANES(LANES)) u_peak_rsrp (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .start          (peak_start),
    .index          (peak_index),
    .offset         (peak_offset),
    .dump_valid     (dump_valid),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .dump_saturated (dump_saturated),
    .tap_write_valid(tap_write_valid),
    .tap_write_index(tap_write_index),
    .tap_write_i    (tap_write_i),
    .tap_write_q    (tap_write_q),
    .taps_soon      (taps_soon),
    .taps_valid     (taps_valid),
    .tap_enable     (tap_enable),
    .tap_delay      (tap_delay),
    .tap_i          (tap_i),
    .tap_q          (tap_q),
    .result_valid   (result_valid),
    .rsrp           (rsrp),
    .peak           (peak),
    .below_kept     (below_kept),
    .above_kept     (above_kept),
    .saturated      (peak_saturated)
  );

  // REGENERATE AND SUBTRACT
  logic               gen_valid;
  logic               gen_first;
  logic               x_valid;
  logic               regen_out_valid;
  logic signed [15:0] regen_out_i;
  logic signed [15:0] regen_out_q;
  logic               regen_out_saturated;

  regen_subtract u_regen_subtract (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .gen_valid    (gen_valid),
    .gen_first    (gen_first),
    .r_cos        (seq_cos),
    .r_sin        (seq_sin),
    .tap_enable   (tap_enable),
    .tap_delay    (tap_delay),
    .tap_i        (tap_i),
    .tap_q        (tap_q),
    .x_valid      (x_valid),
    .x_i          (rd_data[31:16]),
    .x_q          (rd_data[15:0]),
    .out_valid    (regen_out_valid),
    .out_i        (regen_out_i),
    .out_q        (regen_out_q),
    .out_saturated(regen_out_saturated)
  );

  // SEQUENCER
  logic [3:0]        act_tag;
  logic [4:0]        act_en;
  logic [4:0][9:0]   act_start;
  logic [4:0][9:0]   act_len;
  logic [4:0][6:0]   act_index;
  logic [4:0][9:0]   act_offset;
  logic [4:0][3:0]   act_ncs;
  logic [4:0][9:0]   act_nzc;
  logic [4:0][9:0]   act_q;
  logic [4:0][19:0]  act_recip;
  logic              eng_boundary;
  logic              cfg_copied;
  logic              eng_prof_we;
  logic [6:0]        eng_prof_addr;
  logic [63:0]       eng_prof_wdata;
  logic              eng_rpt_push;
  logic [63:0]       eng_rpt_data;
  logic [2:0]        rpt_free;
  logic              eng_busy;
  logic              sym_done;
  logic              range_err;
  logic              sat_err;

  engine_seq #(.LANES(LANES)) u_engine_seq (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .ing_sym_done       (ing_sym_done),
    .ing_sym_set        (ing_sym_set),
    .ing_sym_count      (ing_sym_count),
    .eng_set_release    (eng_set_release),
    .eng_set_release_set(eng_set_release_set),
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
    .eng_boundary       (eng_boundary),
    .cfg_copied         (cfg_copied),
    .eng_set            (eng_set),
    .rd_en              (rd_en),
    .rd_tone            (rd_tone),
    .wb_en              (wb_en),
    .wb_tone            (wb_tone),
    .wb_data            (wb_data),
    .seq_valid          (seq_valid),
    .seq_first          (seq_first),
    .seq_nzc            (seq_nzc),
    .seq_q              (seq_q),
    .seq_recip          (seq_recip),
    .seq_ncs            (seq_ncs),
    .datapath_active    (datapath_active),
    .spread_valid       (spread_valid),
    .spread_first       (spread_first),
    .spread_last        (spread_last),
    .lane_tap_delay     (lane_tap_delay),
    .peak_start         (peak_start),
    .peak_index         (peak_index),
    .peak_offset        (peak_offset),
    .tap_write_valid    (tap_write_valid),
    .tap_write_index    (tap_write_index),
    .tap_write_i        (tap_write_i),
    .tap_write_q        (tap_write_q),
    .taps_soon          (taps_soon),
    .taps_valid         (taps_valid),
    .result_valid       (result_valid),
    .rsrp               (rsrp),
    .peak               (peak),
    .below_kept         (below_kept),
    .above_kept         (above_kept),
    .peak_saturated     (peak_saturated),
    .gen_valid          (gen_valid),
    .gen_first          (gen_first),
    .x_valid            (x_valid),
    .regen_out_valid    (regen_out_valid),
    .regen_out_i        (regen_out_i),
    .regen_out_q        (regen_out_q),
    .regen_out_saturated(regen_out_saturated),
    .eng_prof_we        (eng_prof_we),
    .eng_prof_addr      (eng_prof_addr),
    .eng_prof_wdata     (eng_prof_wdata),
    .eng_rpt_push       (eng_rpt_push),
    .eng_rpt_data       (eng_rpt_data),
    .rpt_free           (rpt_free),
    .eng_busy           (eng_busy),
    .sym_done           (sym_done),
    .range_err          (range_err),
    .sat_err            (sat_err)
  );

  // REPORTS
  logic fifo_valid;

  report_fifo u_report_fifo (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .eng_rpt_push(eng_rpt_push),
    .eng_rpt_data(eng_rpt_data),
    .rpt_free    (rpt_free),
    .rpt_valid   (fifo_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data)
  );

  assign rpt_valid = fifo_valid & rst_n;

  // CONFIGURATION AND BUS
  logic        fabric_in_reset;
  logic        compute_in_reset;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        commit_start;
  logic        commit_outstanding;
  logic        clear_request;
  logic [5:0]  clear_mask;
  logic        clear_done;
  logic        prof_read;
  logic [6:0]  prof_entry;
  logic        prof_read_done;
  logic [63:0] prof_data;

  config_regs u_config_regs (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .scan_en           (scan_en),
    .eng_boundary      (eng_boundary),
    .eng_busy          (eng_busy),
    .sym_done          (sym_done),
    .range_err         (range_err),
    .sat_err           (sat_err),
    .framing_err       (framing_err),
    .overrun_err       (overrun_err),
    .held_err          (held_err),
    .act_valid         (act_valid),
    .act_tag           (act_tag),
    .act_en            (act_en),
    .act_start         (act_start),
    .act_len           (act_len),
    .act_index         (act_index),
    .act_offset        (act_offset),
    .act_ncs           (act_ncs),
    .act_nzc           (act_nzc),
    .act_q             (act_q),
    .act_recip         (act_recip),
    .cfg_copied        (cfg_copied),
    .fabric_in_reset   (fabric_in_reset),
    .hclk              (hclk),
    .hrst_n            (fabric_rst_n),
    .reg_addr          (reg_addr),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .commit_start      (commit_start),
    .commit_outstanding(commit_outstanding),
    .clear_request     (clear_request),
    .clear_mask        (clear_mask),
    .clear_done        (clear_done),
    .compute_in_reset  (compute_in_reset)
  );

  ahb_slave #(.LANES(LANES)) u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hrst_n            (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .reg_addr          (reg_addr),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .commit_start      (commit_start),
    .commit_outstanding(commit_outstanding),
    .clear_request     (clear_request),
    .clear_mask        (clear_mask),
    .clear_done        (clear_done),
    .compute_in_reset  (compute_in_reset),
    .prof_read         (prof_read),
    .prof_entry        (prof_entry),
    .prof_read_done    (prof_read_done),
    .prof_data         (prof_data)
  );

  profile_store u_profile_store (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .fabric_in_reset (fabric_in_reset),
    .eng_prof_we     (eng_prof_we),
    .eng_prof_addr   (eng_prof_addr),
    .eng_prof_wdata  (eng_prof_wdata),
    .hclk            (hclk),
    .hrst_n          (fabric_rst_n),
    .compute_in_reset(compute_in_reset),
    .prof_read       (prof_read),
    .prof_entry      (prof_entry),
    .prof_read_done  (prof_read_done),
    .prof_data       (prof_data)
  );

endmodule
