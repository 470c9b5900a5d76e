--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -26,7 +26,7 @@
   output logic        commit_start,
   input  logic        commit_outstanding,
   output logic        clear_request,
-  output logic [4:0]  clear_mask,
+  output logic [5:0]  clear_mask,
   input  logic        clear_done,
   input  logic        compute_in_reset,
 
@@ -53,7 +53,7 @@
     PHASE_ERROR_SECOND
   } phase_t;
 
-  localparam logic [31:0] ID_VALUE = {8'h01, 12'h000, 4'd5, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {8'h02, 12'h000, 4'd5, 8'(LANES)};
 
   phase_t      phase;
   kind_t       data_kind;
@@ -205,7 +205,7 @@
   assign reg_write = phase == PHASE_DATA && data_kind == KIND_PLAIN && data_write && data_addr[11:8] == 4'h1;
   assign commit_start = phase == PHASE_DATA && data_kind == KIND_PLAIN && data_write && data_addr[11:8] == 4'h0;
   assign clear_request = phase == PHASE_WAIT && data_kind == KIND_CLEAR;
-  assign clear_mask = ahb_hwdata[4:0];
+  assign clear_mask = ahb_hwdata[5:0];
   assign prof_read = phase == PHASE_WAIT && data_kind == KIND_PROFILE;
   assign prof_entry = data_addr[9:3];
 
--- a/rtl/cli_rsrp.sv
+++ b/rtl/cli_rsrp.sv
@@ -64,6 +64,7 @@
   logic        eng_set_release_set;
   logic        framing_err;
   logic        overrun_err;
+  logic        held_err;
   logic        act_valid;
 
   tone_ingress u_tone_ingress (
@@ -86,7 +87,8 @@
     .eng_set_release_set(eng_set_release_set),
     .act_valid          (act_valid),
     .framing_err        (framing_err),
-    .overrun_err        (overrun_err)
+    .overrun_err        (overrun_err),
+    .held_err           (held_err)
   );
 
   // The raw reset closes the stream at the edge where it falls, ahead of the synchronizer.
@@ -397,7 +399,7 @@
   logic        commit_start;
   logic        commit_outstanding;
   logic        clear_request;
-  logic [4:0]  clear_mask;
+  logic [5:0]  clear_mask;
   logic        clear_done;
   logic        prof_read;
   logic [6:0]  prof_entry;
@@ -415,6 +417,7 @@
     .sat_err           (sat_err),
     .framing_err       (framing_err),
     .overrun_err       (overrun_err),
+    .held_err          (held_err),
     .act_valid         (act_valid),
     .act_tag           (act_tag),
     .act_en            (act_en),
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -13,6 +13,7 @@
   input  logic             sat_err,
   input  logic             framing_err,
   input  logic             overrun_err,
+  input  logic             held_err,
   output logic             act_valid,
   output logic [3:0]       act_tag,
   output logic [4:0]       act_en,
@@ -37,7 +38,7 @@
   input  logic             commit_start,
   output logic             commit_outstanding,
   input  logic             clear_request,       // held until clear_done
-  input  logic [4:0]       clear_mask,
+  input  logic [5:0]       clear_mask,
   output logic             clear_done,
   output logic             compute_in_reset     // compute domain seen in reset
 );
@@ -432,15 +433,15 @@
 
   logic       clear_valid;
   logic       clear_accepted;
-  logic [4:0] clear_bits;
-  logic [4:0] error_flags;
-  logic [4:0] error_events;
+  logic [5:0] clear_bits;
+  logic [5:0] error_flags;
+  logic [5:0] error_events;
   logic [15:0] symbol_count;
   logic [15:0] symbol_gray;
   logic [3:0]  tag_gray;
   logic        busy;
 
-  cdc_handshake #(.WIDTH(5)) u_clear_handshake (
+  cdc_handshake #(.WIDTH(6)) u_clear_handshake (
     .src_clk    (hclk),
     .src_rst_n  (hrst_n),
     .src_cancel (compute_in_reset),
@@ -456,12 +457,12 @@
     .dst_answer (clear_valid)
   );
 
-  assign error_events = {sat_err, range_err, commit_rejected, overrun_err, framing_err};
+  assign error_events = {held_err, sat_err, range_err, commit_rejected, overrun_err, framing_err};
 
   // A flag raised in the cycle of its clear stays set
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      error_flags <= 5'd0;
+      error_flags <= 6'd0;
     end else if (clear_valid) begin
       error_flags <= (error_flags & ~clear_bits) | error_events;
     end else begin
@@ -487,7 +488,7 @@
 
   // STATUS (BUS DOMAIN)
 
-  logic [4:0]  error_seen;
+  logic [5:0]  error_seen;
   logic        active_seen;
   logic        busy_seen;
   logic [3:0]  tag_seen;
@@ -499,8 +500,15 @@
 
   sync_cell #(.WIDTH(7)) u_status_sync (
     .clk (hclk),
-    .d   ({busy, act_valid, error_flags}),
-    .q   ({busy_seen, active_seen, error_seen})
+    .d   ({busy, act_valid, error_flags[4:0]}),
+    .q   ({busy_seen, active_seen, error_seen[4:0]})
+  );
+
+  // The ingress flag, added in metal after the status synchronizer was built
+  sync_cell #(.WIDTH(1)) u_held_sync (
+    .clk (hclk),
+    .d   (error_flags[5]),
+    .q   (error_seen[5])
   );
 
   sync_cell #(.WIDTH(20)) u_count_sync (
@@ -551,7 +559,7 @@
       case (reg_addr[7:0])
         8'h04: reg_rdata[0] = commit_outstanding;
         8'h08: reg_rdata[7:0] = {status_tag, compute_in_reset, busy_seen, active_seen, commit_outstanding};
-        8'h0c: reg_rdata[4:0] = error_seen;
+        8'h0c: reg_rdata[5:0] = error_seen;
         8'h10: reg_rdata[15:0] = status_symbols;
         default: reg_rdata = 32'd0;
       endcase
--- a/rtl/tone_ingress.sv
+++ b/rtl/tone_ingress.sv
@@ -27,7 +27,8 @@
 
   // ERRORS
   output logic        framing_err,
-  output logic        overrun_err
+  output logic        overrun_err,
+  output logic        held_err       // symbol start held off, both sets in use
 );
 
   localparam logic [9:0] SET_TONES = 10'd816;
@@ -50,6 +51,7 @@
   logic       close;
   logic       overrun;
   logic       framing;
+  logic       held;
   logic       free_set;
 
   assign take = tone_valid && tone_ready;
@@ -59,6 +61,10 @@
   // Lowest free set for a new symbol
   assign free_set = set_busy[0];
 
+  // A first tone offered while both sets are claimed. Just after reset tone_ready is low with both
+  // sets free, and inside a symbol it is high, so neither counts.
+  assign held = tone_valid && tone_first && !tone_ready && set_busy == 2'b11;
+
   // FRAMING
   always_comb begin
     open_next = symbol_open;
@@ -113,6 +119,7 @@
       ing_sym_set <= 1'b0;
       framing_err <= 1'b0;
       overrun_err <= 1'b0;
+      held_err <= 1'b0;
     end else begin
       symbol_open <= open_next;
       symbol_measured <= measured_next;
@@ -124,6 +131,7 @@
       ing_sym_set <= set_next;
       framing_err <= framing;
       overrun_err <= overrun;
+      held_err <= held;
     end
   end
 
