diff --git a/rtl/tfb_top.sv b/rtl/tfb_top.sv
index c6c9700..14585d3 100644
--- a/rtl/tfb_top.sv
+++ b/rtl/tfb_top.sv
@@ -75,12 +75,13 @@ module tfb_top (
   logic         rls_init_done;
   logic         rls_busy;
   logic         update_done;
-  logic [4:0]   update_skip;
+  logic [5:0]   update_skip;
 
   logic         fb_en;
   logic         adapt_en;
   logic [3:0]   forget_k;
   logic [7:0]   probe_a;
+  logic [7:0]   motion_floor;
   logic         probe_write;
   logic [10:0]  limit_h;
   logic [10:0]  limit_v;
@@ -275,6 +276,7 @@ module tfb_top (
     .adapt_en     (adapt_en),
     .forget_k     (forget_k),
     .probe_a      (probe_a),
+    .motion_floor (motion_floor),
     .probe_write  (probe_write),
     .lfsr         (lfsr),
     .probe_record (probe_record),
@@ -369,6 +371,7 @@ module tfb_top (
     .adapt_en         (adapt_en),
     .forget_k         (forget_k),
     .probe_a          (probe_a),
+    .motion_floor     (motion_floor),
     .probe_write      (probe_write),
     .limit_h          (limit_h),
     .limit_v          (limit_v),
diff --git a/rtl/top_apb.sv b/rtl/top_apb.sv
index f9c8212..8fb26b9 100644
--- a/rtl/top_apb.sv
+++ b/rtl/top_apb.sv
@@ -79,6 +79,7 @@ module top_apb #(
   assign word     = paddr[11:2];
   assign hit_id   = (word == 10'h000);
   assign hit_core = (word >= 10'h001 && word <= 10'h00C)
+                  | (word == 10'h00D || word == 10'h00E)
                   | (word[9:2] == 8'h10)
                   | (word[9:4] == 6'h08 && int'(word[3:0]) < TAPS);
 
diff --git a/rtl/top_cdc.sv b/rtl/top_cdc.sv
index ec2261e..b05de7b 100644
--- a/rtl/top_cdc.sv
+++ b/rtl/top_cdc.sv
@@ -22,11 +22,12 @@ module top_cdc #(
   input  logic        rls_busy,
   input  logic        rls_clock_on,
   input  logic        update_done,
-  input  logic [4:0]  update_skip,
+  input  logic [5:0]  update_skip,
   output logic        fb_en,
   output logic        adapt_en,
   output logic [3:0]  forget_k,
   output logic [7:0]  probe_a,
+  output logic [7:0]  motion_floor,
   output logic        probe_write,
   output logic [10:0] limit_h,
   output logic [10:0] limit_v,
@@ -131,6 +132,8 @@ module top_cdc #(
   logic                hit_updates;
   logic                hit_probe;
   logic                hit_skip;
+  logic                hit_skip_motion;
+  logic                hit_floor;
   logic                hit_gain;
   logic                hit_tap;
   logic [1:0]          gain_index;
@@ -145,6 +148,8 @@ module top_cdc #(
   assign hit_updates = (access_addr == 10'h006);
   assign hit_probe   = (access_addr == 10'h007);
   assign hit_skip    = (access_addr >= 10'h008) && (access_addr <= 10'h00C);
+  assign hit_skip_motion = (access_addr == 10'h00D);
+  assign hit_floor       = (access_addr == 10'h00E);
   assign hit_gain    = (access_addr[9:2] == 8'h10);
   // Offsets past the last tap hit nothing, so they read 0 and write nowhere
   assign hit_tap     = (access_addr[9:4] == 6'h08) && (32'(tap_index) < TAPS);
@@ -167,23 +172,26 @@ module top_cdc #(
   logic [3:0]  marker_clear;
   logic [31:0] updates;
   logic [15:0] skips [5];
+  logic [15:0] skip_motion;
 
   // A lane pulse in the same cycle as a W1C clear sets the bit again
   assign marker_clear = (write_now & hit_status) ? access_wdata[11:8] : 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fb_en      <= 1'b0;
-      adapt_en   <= 1'b0;
-      forget_k   <= 4'd10;
-      probe_a    <= 8'd0;
-      limit_h    <= 11'd2047;
-      limit_v    <= 11'd2047;
-      marker_err <= '0;
-      updates    <= '0;
-      skips      <= '{default: '0};
-      init_done  <= 1'b0;
-      cfg_run    <= 1'b0;
+      fb_en        <= 1'b0;
+      adapt_en     <= 1'b0;
+      forget_k     <= 4'd10;
+      probe_a      <= 8'd0;
+      motion_floor <= 8'd16;
+      limit_h      <= 11'd2047;
+      limit_v      <= 11'd2047;
+      marker_err   <= '0;
+      updates      <= '0;
+      skips        <= '{default: '0};
+      skip_motion  <= '0;
+      init_done    <= 1'b0;
+      cfg_run      <= 1'b0;
     end else begin
       if (write_now && hit_ctrl) begin
         fb_en    <= access_wdata[0];
@@ -199,9 +207,13 @@ module top_cdc #(
       if (write_now && hit_probe) begin
         probe_a <= access_wdata[7:0];
       end
+      if (write_now && hit_floor) begin
+        motion_floor <= access_wdata[7:0];
+      end
       for (int cause = 0; cause < 5; cause++) begin
         skips[cause] <= skips[cause] + {15'd0, update_skip[cause]};
       end
+      skip_motion <= skip_motion + {15'd0, update_skip[5]};
       marker_err <= (marker_err & ~marker_clear) | lane_marker_err;
       updates    <= updates + {31'd0, update_done};
       init_done  <= (&lane_init_done) & rls_init_done;
@@ -275,29 +287,41 @@ module top_cdc #(
   // COMMIT_BUSY is the lanes' own flag. It is up within three cycles of the
   // commit pulse, well before the handshake can bring the next access.
   logic [31:0] status_value;
+  logic [31:0] register_value;
 
   assign status_value = {20'd0, marker_err, 1'b0, rls_clock_on, (|lane_commit_busy), hist_valid, init_done};
 
   always_comb begin
-    read_value = '0;
+    register_value = '0;
     if (hit_ctrl) begin
-      read_value = {30'd0, adapt_en, fb_en};
+      register_value = {30'd0, adapt_en, fb_en};
     end else if (hit_status) begin
-      read_value = status_value;
+      register_value = status_value;
     end else if (hit_forget) begin
-      read_value = {28'd0, forget_k};
+      register_value = {28'd0, forget_k};
     end else if (hit_limit) begin
-      read_value = {5'd0, limit_v, 5'd0, limit_h};
+      register_value = {5'd0, limit_v, 5'd0, limit_h};
     end else if (hit_updates) begin
-      read_value = updates;
+      register_value = updates;
     end else if (hit_probe) begin
-      read_value = {24'd0, probe_a};
+      register_value = {24'd0, probe_a};
     end else if (hit_skip) begin
-      read_value = {16'd0, skips[skip_index]};
+      register_value = {16'd0, skips[skip_index]};
     end else if (hit_gain) begin
-      read_value = {gain_v[gain_index], gain_h[gain_index]};
+      register_value = {gain_v[gain_index], gain_h[gain_index]};
     end else if (hit_tap) begin
-      read_value = {16'd0, tap[tap_index]};
+      register_value = {16'd0, tap[tap_index]};
+    end
+  end
+
+  // Registers of release 1.1 ahead of the others
+  always_comb begin
+    if (hit_floor) begin
+      read_value = {24'd0, motion_floor};
+    end else if (hit_skip_motion) begin
+      read_value = {16'd0, skip_motion};
+    end else begin
+      read_value = register_value;
     end
   end
 
diff --git a/rtl/top_rls.sv b/rtl/top_rls.sv
index 37bd1fc..489ba3b 100644
--- a/rtl/top_rls.sv
+++ b/rtl/top_rls.sv
@@ -9,6 +9,7 @@ module top_rls (
   input  logic         adapt_en,
   input  logic [3:0]   forget_k,
   input  logic [7:0]   probe_a,
+  input  logic [7:0]   motion_floor,
   input  logic         probe_write,
   input  logic [15:0]  lfsr,
   input  logic [2:0]   probe_record,
@@ -27,7 +28,7 @@ module top_rls (
   output logic         init_done,
   output logic         busy,
   output logic         update_done,
-  output logic [4:0]   update_skip
+  output logic [5:0]   update_skip
 );
 
   localparam logic [8:0]  LAST_SLOT     = 9'd495;
@@ -35,15 +36,17 @@ module top_rls (
   localparam logic [60:0] INITIAL_STATE = {5'd3, 14'd4096, 14'd0, 14'd0, 14'd4096};
   localparam int          COMMIT_STAGE  = 30;
 
-  // Skip causes in counting order. update_skip carries them one-hot in
-  // the same order, from bit 0.
+  // Skip causes. update_skip carries them one-hot from bit 0 in the order
+  // of the SKIP_ counters, motion last, while the pipeline tests motion
+  // right after the flag.
   typedef enum logic [2:0] {
     CAUSE_NONE,
     CAUSE_GUARD,
     CAUSE_VALID,
     CAUSE_FLAG,
     CAUSE_ALPHA,
-    CAUSE_BOUND
+    CAUSE_BOUND,
+    CAUSE_MOTION
   } cause_t;
 
   // --------------------------------------------------------------------------
@@ -237,6 +240,7 @@ module top_rls (
   logic [8:0]            slot_pipe  [1:COMMIT_STAGE];
   logic [2:1]            capture_valid;
   logic                  flag_clear;
+  logic                  motion_low;
   logic                  alpha_low;
   logic                  bound_low;
 
@@ -261,6 +265,8 @@ module top_rls (
     end
     if (cause[4] == CAUSE_NONE && flag_clear)
       cause[5] <= CAUSE_FLAG;
+    else if (cause[4] == CAUSE_NONE && motion_low)
+      cause[5] <= CAUSE_MOTION;
     if (cause[8] == CAUSE_NONE && alpha_low)
       cause[9] <= CAUSE_ALPHA;
     if (cause[26] == CAUSE_NONE && bound_low)
@@ -299,6 +305,26 @@ module top_rls (
       amplitude_pipe[stage] <= amplitude_pipe[stage-1];
   end
 
+  // --------------------------------------------------------------------------
+  // Motion floor
+  // --------------------------------------------------------------------------
+
+  // Both planes below the floor that was set when the update started
+  logic [12:0] motion_h;
+  logic [12:0] motion_v;
+  logic        motion_low_pipe [1:4];
+
+  assign motion_h = phi_h_in[12] ? 13'(-phi_h_in) : phi_h_in;
+  assign motion_v = phi_v_in[12] ? 13'(-phi_v_in) : phi_v_in;
+
+  always_ff @(posedge clk) begin
+    motion_low_pipe[1] <= (motion_h < 13'(motion_floor)) && (motion_v < 13'(motion_floor));
+    for (int stage = 2; stage <= 4; stage++)
+      motion_low_pipe[stage] <= motion_low_pipe[stage-1];
+  end
+
+  assign motion_low = motion_low_pipe[4];
+
   // --------------------------------------------------------------------------
   // Stage 4, covariance word of the lane
   // --------------------------------------------------------------------------
@@ -646,7 +672,7 @@ module top_rls (
   logic       history_kept;
   cause_t     cause_final;
   logic       commit;
-  logic [4:0] skip_now;
+  logic [5:0] skip_now;
   logic [3:0] writeback_request;
   logic [3:0] matrix_load;
 
@@ -659,12 +685,13 @@ module top_rls (
   assign skip_now[2] = token[COMMIT_STAGE] & (cause_final == CAUSE_FLAG) & history_kept;
   assign skip_now[3] = token[COMMIT_STAGE] & (cause_final == CAUSE_ALPHA) & history_kept;
   assign skip_now[4] = token[COMMIT_STAGE] & (cause_final == CAUSE_BOUND) & history_kept;
+  assign skip_now[5] = token[COMMIT_STAGE] & (cause_final == CAUSE_MOTION) & history_kept;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mtx_we      <= 4'd0;
       update_done <= 1'b0;
-      update_skip <= 5'd0;
+      update_skip <= 6'd0;
     end else begin
       mtx_we      <= writeback_request;
       update_done <= commit;
