diff -ruN a/rtl/kingpost.sv b/rtl/kingpost.sv
--- a/rtl/kingpost.sv
+++ b/rtl/kingpost.sv
@@ -185,6 +185,8 @@
     logic [1:0]               load_cell;
     logic [1:0]               load_set;
     logic                     norm_busy;
+    logic                     norm_clip;
+    logic                     tap_clip;
 
     kp_seq #(
         .NUM_LANES(NUM_LANES)
@@ -234,7 +236,9 @@
         .load_zero(load_zero),
         .load_cell(load_cell),
         .load_set(load_set),
-        .norm_busy(norm_busy)
+        .norm_busy(norm_busy),
+        .norm_clip(norm_clip),
+        .tap_clip(tap_clip)
     );
 
     // CHIP GENERATOR
@@ -400,6 +404,7 @@
         .replica_addr(replica_addr),
         .replica_wdata(replica_wdata),
         .taps(taps),
+        .clip(norm_clip),
         .busy(norm_busy)
     );
 
@@ -419,6 +424,7 @@
         .start_mask(tap_mask),
         .start_stages(tap_stages),
         .start_slot(tap_slot),
+        .clip(tap_clip),
         .busy(tap_busy),
         .tmem_rd_req(tmem_rd_req),
         .tmem_rd_addr(tmem_rd_addr),
diff -ruN a/rtl/kp_norm.sv b/rtl/kp_norm.sv
--- a/rtl/kp_norm.sv
+++ b/rtl/kp_norm.sv
@@ -45,6 +45,7 @@
     output logic [63:0]                       replica_wdata,
 
     output logic [TAPS*2*TAP_WIDTH-1:0]       taps,
+    output logic                              clip,           // a tap part leaves the 12-bit range
     output logic                              busy
 );
 
@@ -413,12 +414,18 @@
     logic [TAP_WIDTH-1:0]         tap_value;
     logic [TAP_WIDTH-1:0]         tap_i_part;
 
+    logic                         clip_high;
+    logic                         clip_low;
+
     assign shifted = rounded_sum >>> norm_shift;
+    assign clip_high = shifted > FULL_WIDTH'(2047);
+    assign clip_low = shifted < -FULL_WIDTH'(2048);
+    assign clip = sum_valid && (clip_high || clip_low);
 
     always_comb begin
-        if (shifted > FULL_WIDTH'(2047)) begin
+        if (clip_high) begin
             tap_part = 12'h7FF;
-        end else if (shifted < -FULL_WIDTH'(2048)) begin
+        end else if (clip_low) begin
             tap_part = 12'h800;
         end else begin
             tap_part = shifted[TAP_WIDTH-1:0];
diff -ruN a/rtl/kp_seq.sv b/rtl/kp_seq.sv
--- a/rtl/kp_seq.sv
+++ b/rtl/kp_seq.sv
@@ -59,7 +59,9 @@
     output logic                       load_zero,
     output logic [1:0]                 load_cell,
     output logic [1:0]                 load_set,
-    input  logic                       norm_busy
+    input  logic                       norm_busy,
+    input  logic                       norm_clip,
+    output logic                       tap_clip
 );
 
     localparam int PASSES = passes(NUM_LANES);
@@ -303,6 +305,7 @@
     assign tap_mask = slot_mask;
     assign tap_stages = slot_stages;
     assign tap_slot = slot_number;
+    assign tap_clip = norm_clip && last_stage;
     assign processing = (state != IDLE) && (state != HOLD);
 
     // TAP-FILE LOAD
diff -ruN a/rtl/kp_tap_out.sv b/rtl/kp_tap_out.sv
--- a/rtl/kp_tap_out.sv
+++ b/rtl/kp_tap_out.sv
@@ -10,6 +10,7 @@
     input  logic [3:0]  start_mask,
     input  logic [1:0]  start_stages,
     input  logic [15:0] start_slot,
+    input  logic        clip,
     output logic        busy,
     output logic        tmem_rd_req,
     output logic [7:0]  tmem_rd_addr,
@@ -51,6 +52,21 @@
         end
     end
 
+    // SATURATION FLAG
+    // Collected from the last stage's taps, which all come before the packet starts; the header takes
+    // it and clears it at the start, so the next slot's taps cannot reach a header that is waiting.
+    logic saturated;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated <= 1'b0;
+        end else if (start) begin
+            saturated <= 1'b0;
+        end else if (clip) begin
+            saturated <= 1'b1;
+        end
+    end
+
     // READ REQUESTS
     logic [1:0] read_cell;
     logic [3:0] read_tap;
@@ -161,7 +177,7 @@
             tap_tdata <= '0;
             tap_tlast <= 1'b0;
         end else if (start) begin
-            tap_tdata <= {4'hA, start_mask, 2'b00, start_stages, 4'h0, start_slot};
+            tap_tdata <= {4'hA, start_mask, 1'b0, saturated, start_stages, 4'h0, start_slot};
             tap_tlast <= start_mask == 4'd0;
         end else if (fifo_pop) begin
             tap_tdata <= {out_cell, out_tap, 2'b00, fifo_data[fifo_read]};
