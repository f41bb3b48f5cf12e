diff --git a/rtl/ccc_pkg.sv b/rtl/ccc_pkg.sv
index b346738..6b213eb 100644
--- a/rtl/ccc_pkg.sv
+++ b/rtl/ccc_pkg.sv
@@ -57,6 +57,7 @@ package ccc_pkg;
   localparam logic [11:0] ADDR_TRK_OFFGRID  = 12'h015;
   localparam logic [11:0] ADDR_TRK_EXCESS   = 12'h016;
   localparam logic [11:0] ADDR_TRK_BOUNDARY = 12'h017;
+  localparam logic [11:0] ADDR_RECORDS_SENT = 12'h018;
   localparam logic [11:0] ADDR_MASK_BASE    = 12'h100;
   localparam logic [11:0] ADDR_THRESHOLD_BASE = 12'h200;
 
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 853260a..ab65f14 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -22,6 +22,7 @@ module config_regs
   output logic                          config_pending,
   input  logic                          store_empty,
   input  logic                          record_empty,
+  input  logic                          record_sent,
 
   input  logic                          events_done,
   input  logic                          bin_bad,
@@ -180,6 +181,30 @@ module config_regs
     );
   end
 
+  // records sent
+  // The count wraps and only a core reset clears it, so that software can
+  // compare two reads with a downstream count across CONTROL clears.
+  logic        records_enable;
+  logic        records_clk;
+  logic [31:0] records_sent;
+
+  assign records_enable = reset | record_sent;
+
+  clock_gate u_records_gate (
+    .clk         (clk),
+    .enable      (records_enable),
+    .test_enable (scan_en),
+    .gated_clk   (records_clk)
+  );
+
+  always_ff @(posedge records_clk) begin
+    if (reset) begin
+      records_sent <= '0;
+    end else begin
+      records_sent <= records_sent + 32'd1;
+    end
+  end
+
   // window table and thresholds, clocked only for a reset or an applied write
   logic                   table_enable;
   logic                   table_clk;
@@ -235,6 +260,8 @@ module config_regs
       read_value[1:0] = {record_empty, store_empty};
     end else if (captured_address[11:3] == ADDR_EVENTS_DONE[11:3]) begin
       read_value[15:0] = counts[captured_address[2:0]];
+    end else if (captured_address == ADDR_RECORDS_SENT) begin
+      read_value = records_sent;
     end else if (mask_address) begin
       for (int r = 0; r < ETA_ROWS; r++) begin
         if (mask_row == 5'(r)) begin
diff --git a/rtl/record_writer.sv b/rtl/record_writer.sv
index e55373b..ed207bb 100644
--- a/rtl/record_writer.sv
+++ b/rtl/record_writer.sv
@@ -29,7 +29,8 @@ module record_writer
   output logic                                 rec_last,
 
   output logic                                 record_space_next,
-  output logic                                 record_empty
+  output logic                                 record_empty,
+  output logic                                 record_sent
 );
 
   localparam int BEATS       = 2 * LANES;
@@ -370,6 +371,12 @@ module record_writer
     end
   end
 
+  // A record is sent when its second beat transfers. The flop runs on the
+  // ungated clock, so that rec_ready reaches its D input alone.
+  always_ff @(posedge clk) begin
+    record_sent <= rec_valid & rec_ready & rec_last;
+  end
+
   // output register
   logic output_clk;
 
diff --git a/rtl/tianguan_ccc.sv b/rtl/tianguan_ccc.sv
index 37f665b..ad3797e 100644
--- a/rtl/tianguan_ccc.sv
+++ b/rtl/tianguan_ccc.sv
@@ -499,6 +499,7 @@ module tianguan_ccc
   // bank scheduler
   logic       record_space_next;
   logic       record_empty;
+  logic       record_sent;
   logic       store_empty;
   logic [6:0] read_tile;
   logic       read_first;
@@ -613,7 +614,8 @@ module tianguan_ccc
     .rec_data          (rec_data),
     .rec_last          (rec_last),
     .record_space_next (record_space_next),
-    .record_empty      (record_empty)
+    .record_empty      (record_empty),
+    .record_sent       (record_sent)
   );
 
   // register port
@@ -657,6 +659,7 @@ module tianguan_ccc
     .config_pending  (config_pending),
     .store_empty     (store_empty),
     .record_empty    (record_empty),
+    .record_sent     (record_sent),
     .events_done     (events_done),
     .bin_bad         (bin_bad),
     .bin_resync      (bin_resync),
