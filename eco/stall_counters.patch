diff --git a/rtl/isb_apb_regs.sv b/rtl/isb_apb_regs.sv
index 20f690a..85f2f7a 100644
--- a/rtl/isb_apb_regs.sv
+++ b/rtl/isb_apb_regs.sv
@@ -31,7 +31,7 @@ module isb_apb_regs (
   localparam logic [3:0] INDEX_ID      = 4'd0;
   localparam logic [3:0] INDEX_SCRATCH = 4'd2;
   localparam logic [3:0] INDEX_CONTROL = 4'd3;
-  localparam logic [3:0] INDEX_LAST    = 4'd11;
+  localparam logic [3:0] INDEX_LAST    = 4'd15;
 
   typedef enum logic [2:0] {
     IDLE,
diff --git a/rtl/isb_core_regs.sv b/rtl/isb_core_regs.sv
index 8aa7464..953ae9c 100644
--- a/rtl/isb_core_regs.sv
+++ b/rtl/isb_core_regs.sv
@@ -19,6 +19,7 @@ module isb_core_regs (
   input  logic        stat_chunk,
   input  logic        stat_batch,
   input  logic [3:0]  ras_transfer,
+  input  logic [3:0]  ras_stall,
   input  logic [1:0]  status_half_busy,
   input  logic        status_chunk_open
 );
@@ -35,6 +36,10 @@ module isb_core_regs (
   localparam logic [3:0] INDEX_ENTRIES1 = 4'd9;
   localparam logic [3:0] INDEX_ENTRIES2 = 4'd10;
   localparam logic [3:0] INDEX_ENTRIES3 = 4'd11;
+  localparam logic [3:0] INDEX_STALL0   = 4'd12;
+  localparam logic [3:0] INDEX_STALL1   = 4'd13;
+  localparam logic [3:0] INDEX_STALL2   = 4'd14;
+  localparam logic [3:0] INDEX_STALL3   = 4'd15;
 
   // request handshake
   logic req_sync;
@@ -105,6 +110,7 @@ module isb_core_regs (
   logic [31:0] chunks;
   logic [31:0] batches;
   logic [31:0] entries [4];
+  logic [31:0] stalls [4];
 
   isb_event_counter u_records (
     .clk         (clk),
@@ -153,6 +159,17 @@ module isb_core_regs (
     );
   end
 
+  for (genvar k = 0; k < 4; k++) begin : g_stalls
+    isb_event_counter u_stalls (
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .test_mode   (test_mode),
+      .count_event (ras_stall[k]),
+      .clear       (clear_q),
+      .count       (stalls[k])
+    );
+  end
+
   // read data
   // Writes return 0. The value is held until the next request, so the APB
   // side can sample it as qualified data once it sees ack.
@@ -173,6 +190,10 @@ module isb_core_regs (
         INDEX_ENTRIES1: read_value = entries[1];
         INDEX_ENTRIES2: read_value = entries[2];
         INDEX_ENTRIES3: read_value = entries[3];
+        INDEX_STALL0:   read_value = stalls[0];
+        INDEX_STALL1:   read_value = stalls[1];
+        INDEX_STALL2:   read_value = stalls[2];
+        INDEX_STALL3:   read_value = stalls[3];
         default:        read_value = '0;
       endcase
     end
diff --git a/rtl/isb_top.sv b/rtl/isb_top.sv
index 394ee84..8c9d4af 100644
--- a/rtl/isb_top.sv
+++ b/rtl/isb_top.sv
@@ -369,10 +369,12 @@ module isb_top
   logic [3:0] ras_valid;
   logic [3:0] ras_ready;
   logic [3:0] ras_transfer;
+  logic [3:0] ras_stall;
 
   assign ras_valid = slice_ras_valid & {4{rst_core_sync_n}};
   assign ras_ready = {ras3_ready, ras2_ready, ras1_ready, ras0_ready};
   assign ras_transfer = ras_valid & ras_ready;
+  assign ras_stall = ras_valid & ~ras_ready;
   assign slice_ras_ready = ras_ready;
 
   assign ras0_valid = ras_valid[0];
@@ -438,6 +440,7 @@ module isb_top
     .stat_chunk        (stat_chunk),
     .stat_batch        (stat_batch),
     .ras_transfer      (ras_transfer),
+    .ras_stall         (ras_stall),
     .status_half_busy  (status_half_busy),
     .status_chunk_open (status_chunk_open)
   );
