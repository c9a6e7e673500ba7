diff -ruN a/rtl/top/pcs_apb_regs.sv b/rtl/top/pcs_apb_regs.sv
--- a/rtl/top/pcs_apb_regs.sv	2026-12-24 22:08:38.947145951 +0000
+++ b/rtl/top/pcs_apb_regs.sv	2026-12-24 22:08:49.834655030 +0000
@@ -23,6 +23,7 @@
   output logic        count_request,
   output logic [3:0]  count_select,
   output logic        count_clear,
+  output logic [7:0]  lock_lost_mask,
   input  logic        count_ack_core,
   input  logic [31:0] count_holding
 );
@@ -30,10 +31,11 @@
   // ==========================================================================
   // Register map
   // ==========================================================================
-  localparam logic [31:0] ID_VALUE       = 32'h5043_5301;
+  localparam logic [31:0] ID_VALUE       = 32'h5043_5302;
   localparam logic [9:0]  INDEX_ID       = 10'd0;
   localparam logic [9:0]  INDEX_CONTROL  = 10'd1;
   localparam logic [9:0]  INDEX_STATUS   = 10'd2;
+  localparam logic [9:0]  INDEX_LOCK_LOST = 10'd3;
   localparam logic [9:0]  INDEX_COUNT_LO = 10'd4;
   localparam logic [9:0]  INDEX_COUNT_HI = 10'd13;
 
@@ -83,6 +85,7 @@
   logic       hit_id;
   logic       hit_control;
   logic       hit_status;
+  logic       hit_lock_lost;
   logic       hit_count;
   logic [1:0] relock_busy;
   logic [31:0] register_value;
@@ -91,7 +94,8 @@
   assign hit_id         = (register_index == INDEX_ID);
   assign hit_control    = (register_index == INDEX_CONTROL);
   assign hit_status     = (register_index == INDEX_STATUS);
-  assign hit_count      = (register_index >= INDEX_COUNT_LO) & (register_index <= INDEX_COUNT_HI);
+  assign hit_lock_lost  = (register_index == INDEX_LOCK_LOST);
+  assign hit_count      = hit_lock_lost | ((register_index >= INDEX_COUNT_LO) & (register_index <= INDEX_COUNT_HI));
   assign relock_busy    = relock_request | relock_ack;
 
   always_comb begin
@@ -221,6 +225,14 @@
     end
   end
 
+  // LOCK_LOST clear mask, held with the select while the request is raised
+  always_ff @(posedge clk) begin
+    if (select_load) begin
+      lock_lost_mask[3:0] <= apb_pwdata[7:4] & {4{apb_pstrb[0]}};
+      lock_lost_mask[7:4] <= apb_pwdata[11:8] & {4{apb_pstrb[1]}};
+    end
+  end
+
   // ==========================================================================
   // Read data
   // ==========================================================================
@@ -272,6 +284,6 @@
   // Byte lanes 2 and 3 and the byte offset carry no register bits
   logic unused_bus;
 
-  assign unused_bus = ^{apb_pstrb[3:2], apb_paddr[1:0], apb_pwdata[31:10], apb_pwdata[7:2]};
+  assign unused_bus = ^{apb_pstrb[3:2], apb_paddr[1:0], apb_pwdata[31:12], apb_pwdata[3:2]};
 
 endmodule
diff -ruN a/rtl/top/pcs_count_handshake.sv b/rtl/top/pcs_count_handshake.sv
--- a/rtl/top/pcs_count_handshake.sv	2026-12-24 22:08:38.947337470 +0000
+++ b/rtl/top/pcs_count_handshake.sv	2026-12-24 22:08:49.834952468 +0000
@@ -9,9 +9,11 @@
   input  logic        request_apb,
   input  logic [3:0]  select_apb,
   input  logic        clear_apb,
+  input  logic [7:0]  mask_apb,
   input  logic [31:0] selected_count,
   output logic [3:0]  select,
   output logic        clear,
+  output logic [7:0]  mask,
   output logic        ack,
   output logic [31:0] holding
 );
@@ -37,8 +39,8 @@
   // ==========================================================================
   // Four-phase sequence
   // ==========================================================================
-  // Select and operation are held by the APB side while its request is high,
-  // so they are taken once the synchronized request is seen.
+  // Select, operation and mask are held by the APB side while its request is
+  // high, so they are taken once the synchronized request is seen.
   handshake_state_t state;
   logic             clear_operation;
   logic             capture;
@@ -48,6 +50,7 @@
       state           <= HANDSHAKE_IDLE;
       select          <= 4'd0;
       clear_operation <= 1'b0;
+      mask            <= 8'd0;
       ack             <= 1'b0;
     end else begin
       case (state)
@@ -56,6 +59,7 @@
             state           <= HANDSHAKE_EXECUTE;
             select          <= select_apb;
             clear_operation <= clear_apb;
+            mask            <= mask_apb;
           end
         end
         HANDSHAKE_EXECUTE: begin
diff -ruN a/rtl/top/pcs_lock_lost.sv b/rtl/top/pcs_lock_lost.sv
--- a/rtl/top/pcs_lock_lost.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/pcs_lock_lost.sv	2026-12-24 22:08:49.835137976 +0000
@@ -0,0 +1,45 @@
+// ----------------------------------------------------------------------------
+// pcs_lock_lost.sv : sticky record of lane lock loss
+// ----------------------------------------------------------------------------
+
+module pcs_lock_lost (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [3:0] lane_block_lock,
+  input  logic [3:0] lane_cw_lock,
+  input  logic [3:0] block_lock,
+  input  logic [3:0] cw_lock,
+  input  logic [3:0] select,
+  input  logic       clear,
+  input  logic [7:0] mask,
+  output logic [7:0] selected_value
+);
+
+  localparam logic [3:0] INDEX_LOCK_LOST = 4'd3;
+
+  // ==========================================================================
+  // Loss events
+  // ==========================================================================
+  // The captured lock is the partition's output of the cycle before, so a
+  // fall is seen while the capture still holds 1.
+  logic [7:0] lock_fall;
+  logic [7:0] clear_bits;
+  logic       selected;
+  logic [7:0] lock_lost;
+
+  assign lock_fall  = {cw_lock & ~lane_cw_lock, block_lock & ~lane_block_lock};
+  assign selected   = (select == INDEX_LOCK_LOST);
+  assign clear_bits = mask & {8{clear & selected}};
+
+  // A loss in the cycle of a clear keeps its bit
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_lost <= 8'hFF;
+    end else begin
+      lock_lost <= (lock_lost & ~clear_bits) | lock_fall;
+    end
+  end
+
+  assign selected_value = selected ? lock_lost : 8'd0;
+
+endmodule
diff -ruN a/rtl/top/pcs_top.sv b/rtl/top/pcs_top.sv
--- a/rtl/top/pcs_top.sv	2026-12-24 22:08:38.947606424 +0000
+++ b/rtl/top/pcs_top.sv	2026-12-24 22:08:49.835455050 +0000
@@ -443,9 +443,13 @@
   logic        count_request;
   logic [3:0]  count_select_apb;
   logic        count_clear_apb;
+  logic [7:0]  lock_lost_mask_apb;
+  logic [7:0]  lock_lost_mask;
+  logic [7:0]  lock_lost_value;
   logic [3:0]  count_select;
   logic        count_clear;
   logic        count_ack;
+  logic [31:0] bank_count;
   logic [31:0] selected_count;
   logic [31:0] count_holding;
 
@@ -457,9 +461,25 @@
     .deskew_drop    (deskew_drop),
     .clear          (count_clear),
     .select         (count_select),
-    .selected_count (selected_count)
+    .selected_count (bank_count)
   );
 
+  pcs_lock_lost u_lock_lost (
+    .clk             (core_clk),
+    .rst_n           (core_reset_n),
+    .lane_block_lock (partition_block_lock),
+    .lane_cw_lock    (partition_cw_lock),
+    .block_lock      (capture_block_lock),
+    .cw_lock         (capture_cw_lock),
+    .select          (count_select),
+    .clear           (count_clear),
+    .mask            (lock_lost_mask),
+    .selected_value  (lock_lost_value)
+  );
+
+  // LOCK_LOST shares the snapshot path, where no count is selected
+  assign selected_count = bank_count | {20'd0, lock_lost_value, 4'd0};
+
   pcs_count_handshake u_count_handshake (
     .clk            (core_clk),
     .rst_n          (core_reset_n),
@@ -467,9 +487,11 @@
     .request_apb    (count_request),
     .select_apb     (count_select_apb),
     .clear_apb      (count_clear_apb),
+    .mask_apb       (lock_lost_mask_apb),
     .selected_count (selected_count),
     .select         (count_select),
     .clear          (count_clear),
+    .mask           (lock_lost_mask),
     .ack            (count_ack),
     .holding        (count_holding)
   );
@@ -502,6 +524,7 @@
     .count_request   (count_request),
     .count_select    (count_select_apb),
     .count_clear     (count_clear_apb),
+    .lock_lost_mask  (lock_lost_mask_apb),
     .count_ack_core  (count_ack),
     .count_holding   (count_holding)
   );
