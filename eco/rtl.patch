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
index 853260a..e48eab6 100644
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
@@ -224,7 +249,7 @@ module config_regs
     end
   end
 
-  // read data, held while done is high
+  // read data, held until the next read
   logic [31:0] read_value;
 
   always_comb begin
@@ -235,6 +260,8 @@ module config_regs
       read_value[1:0] = {record_empty, store_empty};
     end else if (captured_address[11:3] == ADDR_EVENTS_DONE[11:3]) begin
       read_value[15:0] = counts[captured_address[2:0]];
+    end else if (captured_address == ADDR_RECORDS_SENT) begin
+      read_value = records_sent;
     end else if (mask_address) begin
       for (int r = 0; r < ETA_ROWS; r++) begin
         if (mask_row == 5'(r)) begin
@@ -253,7 +280,7 @@ module config_regs
   logic read_enable;
   logic read_clk;
 
-  assign read_enable = reset | (perform & ~captured_write);
+  assign read_enable = perform & ~captured_write;
 
   clock_gate u_read_gate (
     .clk         (clk),
@@ -262,12 +289,10 @@ module config_regs
     .gated_clk   (read_clk)
   );
 
+  // No reset reaches the read data, so a read that the register port is still taking is not
+  // cleared under it by a core reset.
   always_ff @(posedge read_clk) begin
-    if (reset) begin
-      read_data <= '0;
-    end else begin
-      read_data <= read_value;
-    end
+    read_data <= read_value;
   end
 
 endmodule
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
 
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 9633f9f..edf2988 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -2,7 +2,7 @@
 module reg_port (
   input  logic        clk,
   input  logic        reg_reset,
-  input  logic        reset_n,
+  input  logic        core_rst_n,
   input  logic        scan_en,
 
   input  logic        reg_req,
@@ -26,27 +26,40 @@ module reg_port (
     reset <= reg_reset;
   end
 
+  // The core reset clears the synchronized done at once and holds it until two edges after the
+  // pin rises, so a done that the port has not yet taken when the core goes into reset is dropped.
+  // A register port reset leaves it alone, so it always shows whether the core side is still busy
+  // with an earlier request.
+  logic core_reset_n;
   logic done_sync;
 
+  reset_sync u_core_reset_sync (
+    .clk         (clk),
+    .reset_n_in  (core_rst_n),
+    .reset_n_out (core_reset_n)
+  );
+
   sync_2ff u_done_sync (
     .clk      (clk),
-    .reset_n  (reset_n),
+    .reset_n  (core_reset_n),
     .data_in  (done),
     .data_out (done_sync)
   );
 
-  // acknowledge only a live request
-  logic ack_rise;
+  // request to the core
+  // The request is passed on only once the core side has lowered done, and is withdrawn at the
+  // edge that takes its answer, so each done answers the request that is pending.
+  logic answer;
 
-  assign ack_rise = done_sync & request & ~reg_ack;
+  assign answer = request & done_sync;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       request <= 1'b0;
       reg_ack <= 1'b0;
     end else begin
-      request <= reg_req;
-      reg_ack <= done_sync & (request | reg_ack);
+      request <= reg_req & ~reg_ack & ~done_sync;
+      reg_ack <= reg_req & (reg_ack | answer);
     end
   end
 
@@ -54,7 +67,7 @@ module reg_port (
   logic read_enable;
   logic read_clk;
 
-  assign read_enable = reset | ack_rise;
+  assign read_enable = reset | (answer & ~request_write);
 
   clock_gate u_read_gate (
     .clk         (clk),
@@ -71,11 +84,11 @@ module reg_port (
     end
   end
 
-  // held for the core from the edge the request is first seen
+  // held for the core while the request is pending
   logic hold_enable;
   logic hold_clk;
 
-  assign hold_enable = reg_req & ~request;
+  assign hold_enable = reg_req & ~request & ~reg_ack;
 
   clock_gate u_hold_gate (
     .clk         (clk),
diff --git a/rtl/tianguan_ccc.sv b/rtl/tianguan_ccc.sv
index 37f665b..c342044 100644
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
@@ -627,7 +629,7 @@ module tianguan_ccc
   reg_port u_reg_port (
     .clk             (reg_clk_root),
     .reg_reset       (reg_reset),
-    .reset_n         (reg_reset_n),
+    .core_rst_n      (core_rst_n),
     .scan_en         (scan_en),
     .reg_req         (reg_req),
     .reg_we          (reg_we),
@@ -657,6 +659,7 @@ module tianguan_ccc
     .config_pending  (config_pending),
     .store_empty     (store_empty),
     .record_empty    (record_empty),
+    .record_sent     (record_sent),
     .events_done     (events_done),
     .bin_bad         (bin_bad),
     .bin_resync      (bin_resync),
