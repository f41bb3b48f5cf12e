diff --git a/tb/ccc_model_pkg.sv b/tb/ccc_model_pkg.sv
index 89092ff..a2757dc 100644
--- a/tb/ccc_model_pkg.sv
+++ b/tb/ccc_model_pkg.sv
@@ -36,6 +36,7 @@ package ccc_model_pkg;
     bit [63:0]       trk_data;
     bit              rec_valid;
     bit              rec_ready;
+    bit              rec_last;
   } port_sample_t;
 
   // a batch whose last read has been launched
@@ -119,6 +120,11 @@ package ccc_model_pkg;
     return value > 65535 ? 16'hFFFF : value[15:0];
   endfunction
 
+  // RECORDS_SENT wraps, so a read is placed between two counts modulo 2^32
+  function automatic bit records_between(bit [31:0] value, bit [31:0] floor, bit [31:0] ceiling);
+    return value - floor <= ceiling - floor;
+  endfunction
+
   function automatic bit [23:0] saturate_weighted(longint value);
     if (value > 64'sd8388607)
       return 24'h7F_FFFF;
@@ -346,6 +352,9 @@ package ccc_model_pkg;
     int trk_excess;
     int trk_boundary;
 
+    // records whose second beat has transferred since the last core reset
+    bit [31:0] records_sent;
+
     // bin writer
     typedef enum {DISCARD, IDLE, ACTIVE, DONE} stream_state_e;
     stream_state_e stream_state[2];
@@ -450,6 +459,7 @@ package ccc_model_pkg;
       complete_bins.delete();
       open_tracks.delete();
       expected.delete();
+      records_sent = '0;
       clear_counters();
       resync();
     endfunction
@@ -499,6 +509,8 @@ package ccc_model_pkg;
 
       if (sample.rec_valid && sample.rec_ready && !lost)
         outstanding--;
+      if (sample.rec_valid && sample.rec_ready && sample.rec_last)
+        records_sent++;
 
       bin_writer(now, sample);
       track_input(now, sample);
diff --git a/tb/tianguan_ccc_tb.sv b/tb/tianguan_ccc_tb.sv
index ba7e54b..8e7477e 100644
--- a/tb/tianguan_ccc_tb.sv
+++ b/tb/tianguan_ccc_tb.sv
@@ -16,6 +16,7 @@ module tianguan_ccc_tb;
   localparam int FAST_ACCESS_LIMIT = 8;
   localparam int CONFIG_WAIT_LIMIT = 6000;
   localparam int ERROR_LIMIT       = 20;
+  localparam int DRAIN_BACKLOG     = 8;
 
   typedef struct {
     bit [383:0] data;
@@ -163,6 +164,18 @@ module tianguan_ccc_tb;
   int         fast_access_worst = 0;
   int         workload_events = 0;
 
+  // RECORDS_SENT reads and the drain that meets a batch
+  int         core_resets = 0;
+  int         resets_at_request = 0;
+  bit [31:0]  records_at_request = '0;
+  bit [31:0]  records_at_ack = '0;
+  int         records_reads = 0;
+  int         records_reads_moving = 0;
+  bit         rec_drain = 1'b0;
+  int         drain_until = 0;
+  int         drain_low_edges = 0;
+  int         drain_batches = 0;
+
   initial begin
     bin_data[0] = '0;
     bin_data[1] = '0;
@@ -399,6 +412,7 @@ module tianguan_ccc_tb;
     sample.trk_data    = trk_data;
     sample.rec_valid   = rec_valid;
     sample.rec_ready   = rec_ready;
+    sample.rec_last    = rec_last;
 
     // Handshake outputs fall with the pin. The logic leaves reset at the third edge after the
     // pin rises and the outputs rise at the fourth, so the first transfer is at the fifth.
@@ -462,6 +476,7 @@ module tianguan_ccc_tb;
 
     core_pin_fell = 1'b0;
     if (first_low) begin
+      core_resets++;
       model.core_reset(edge_count);
       configs.restart(edge_count);
       restart_checker();
@@ -474,6 +489,58 @@ module tianguan_ccc_tb;
       note(model.notes.pop_front());
   end
 
+  // beats produced by the schedule and not yet transferred
+  function automatic int beats_waiting();
+    int waiting, produced, beats;
+    waiting = -batch_beat;
+    foreach (model.predicted[i]) begin
+      beats    = 2 * model.predicted[i].tracks;
+      produced = edge_count - (model.predicted[i].last_read + 6) + 1;
+      if (produced > 0)
+        waiting += produced < beats ? produced : beats;
+    end
+    return waiting;
+  endfunction
+
+  // The sink keeps eight beats waiting, which fill the output register and the three stage
+  // entries and leave four in the record memory. Once a batch has made its last read at R,
+  // transfers at R + 1 to R + 5 empty the memory, so that its last beat reaches the stage at
+  // R + 6, the edge at which the batch's first beat is produced.
+  function automatic bit drain_ready();
+    int     waiting;
+    bit     earlier_done;
+    batch_t newest;
+
+    waiting = beats_waiting();
+    if (model.lost || edge_count < drain_until)
+      return 1'b1;
+
+    if (model.predicted.size() > 0 && drain_low_edges >= 3 && waiting == DRAIN_BACKLOG) begin
+      newest       = model.predicted[model.predicted.size() - 1];
+      earlier_done = 1'b1;
+      for (int i = 0; i < model.predicted.size() - 1; i++)
+        if (model.predicted[i].last_read + 5 + 2 * model.predicted[i].tracks > edge_count)
+          earlier_done = 1'b0;
+      if (newest.last_read == edge_count && newest.tracks > 0 && earlier_done) begin
+        drain_until     = edge_count + 5;
+        drain_low_edges = 0;
+        drain_batches++;
+        return 1'b1;
+      end
+    end
+
+    // every beat still to come is waiting, so nothing is left to meet
+    if (sources_empty() && waiting == 2 * model.expected.size() - record_beat)
+      return 1'b1;
+
+    if (waiting > DRAIN_BACKLOG) begin
+      drain_low_edges = 0;
+      return 1'b1;
+    end
+    drain_low_edges++;
+    return 1'b0;
+  endfunction
+
   // sources and record sink
   always @(negedge port_clk) begin
     for (int s = 0; s < 2; s++) begin
@@ -501,7 +568,7 @@ module tianguan_ccc_tb;
       trk_last  = trk_queue[0].last;
     end
 
-    rec_ready = !rec_hold_low && $urandom_range(99) < rec_ready_percent;
+    rec_ready = rec_drain ? drain_ready() : !rec_hold_low && $urandom_range(99) < rec_ready_percent;
   end
 
   // register port monitor
@@ -595,6 +662,8 @@ module tianguan_ccc_tb;
     reg_wdata = data;
     reg_req   = 1'b1;
     request_in_core_reset = !core_rst_n || core_in_reset;
+    records_at_request    = model.records_sent;
+    resets_at_request     = core_resets;
     version   = write ? configs.begin_write(edge_count, address, data) : -1;
     completed = 1'b0;
     read_data = '0;
@@ -619,7 +688,8 @@ module tianguan_ccc_tb;
         return;
       end
     end
-    read_data = reg_rdata;
+    read_data      = reg_rdata;
+    records_at_ack = model.records_sent;
     configs.complete(version, edge_count);
     reg_last_wait = waited;
     if (expect_fast && !request_in_core_reset && !test_mode) begin
@@ -687,6 +757,36 @@ module tianguan_ccc_tb;
     reg_expect(12'h015, 32'(model.trk_offgrid), "TRK_OFFGRID");
     reg_expect(12'h016, 32'(model.trk_excess), "TRK_EXCESS");
     reg_expect(12'h017, 32'(model.trk_boundary), "TRK_BOUNDARY");
+    reg_expect(12'h018, model.records_sent, "RECORDS_SENT");
+  endtask
+
+  // The core side takes the count at an edge between the request and reg_ack, so a read lies
+  // between the records seen at those two times. A core reset in between restarts the count.
+  task automatic check_records_sent(string name);
+    bit [31:0] data, floor;
+    reg_read(12'h018, data);
+    floor = core_resets == resets_at_request ? records_at_request : '0;
+    records_reads++;
+    if (records_at_ack != floor)
+      records_reads_moving++;
+    if (!records_between(data, floor, records_at_ack))
+      fail($sformatf("%s (018) reads %0d, expected %0d to %0d", name, data, floor, records_at_ack));
+  endtask
+
+  // wait_idle, reading RECORDS_SENT every few register clock periods meanwhile
+  task automatic wait_idle_reading(int limit = 40000);
+    bit drained;
+    drained = 1'b0;
+    fork
+      begin
+        wait_idle(limit);
+        drained = 1'b1;
+      end
+      while (!drained) begin
+        check_records_sent("RECORDS_SENT while records are sent");
+        repeat ($urandom_range(12, 2)) @(posedge reg_domain_clk);
+      end
+    join
   endtask
 
   // stimulus
@@ -968,7 +1068,7 @@ module tianguan_ccc_tb;
       end
       send_tracks(tag + 8'(n), eta, phi, 0, 1'b1, 15);
     end
-    wait_idle(80000);
+    wait_idle_reading(80000);
   endtask
 
   task automatic run_directed();
@@ -1099,7 +1199,7 @@ module tianguan_ccc_tb;
     rec_hold_low = 1'b1;
     wait_edges(3 * EVENT_PERIOD);
     rec_hold_low = 1'b0;
-    wait_idle(60000);
+    wait_idle_reading(60000);
 
     // single-edge stalls
     rec_ready_percent = 70;
@@ -1110,7 +1210,21 @@ module tianguan_ccc_tb;
       send_bins(tag + 8'(n), PROFILE_RANDOM, base + EVENT_PERIOD * n);
       send_tracks(tag + 8'(n), eta, phi, base + EVENT_PERIOD * n);
     end
-    wait_idle(60000);
+    wait_idle_reading(60000);
+
+    // the record memory's last beat meets the first beat of each batch
+    rec_drain = 1'b1;
+    tag  = tag + 8'd5;
+    base = edge_count + 20;
+    for (int n = 0; n < 2; n++) begin
+      spread_positions(4 * lanes, n, eta, phi);
+      send_bins(tag + 8'(n), PROFILE_RANDOM, base + EVENT_PERIOD * n);
+      send_tracks(tag + 8'(n), eta, phi, base + EVENT_PERIOD * n);
+    end
+    wait_idle_reading(60000);
+    rec_drain = 1'b0;
+    if (drain_batches < 4)
+      fail($sformatf("the record memory's last beat met the first beat of %0d batches, 4 at least", drain_batches));
   endtask
 
   task automatic run_framing();
@@ -1229,10 +1343,12 @@ module tianguan_ccc_tb;
     if (data[3:0] != 4'(lanes))
       fail("INFO changed by a write");
     reg_write(12'h010, 32'h1234);
+    reg_write(12'h018, 32'hFFFF_FFFF);
+    check_records_sent("RECORDS_SENT after a write");
     reg_write(12'h0FF, 32'hFFFF_FFFF);
     reg_write(12'h118, 32'hFFFF_FFFF);
     reg_write(12'h20C, 32'hFFFF_FFFF);
-    unused = '{12'h003, 12'h018, 12'h0FF, 12'h118, 12'h20C, 12'h300, 12'hFFF};
+    unused = '{12'h003, 12'h019, 12'h0FF, 12'h118, 12'h20C, 12'h300, 12'hFFF};
     foreach (unused[i])
       reg_expect(unused[i], 32'h0, "unused address");
     reg_expect(12'h001, 32'h0, "CONTROL");
@@ -1345,7 +1461,8 @@ module tianguan_ccc_tb;
       @(posedge port_clk);
     core_reset_pulse(6);
     restart_sources(tag + 8'd2, 0);
-    reg_expect(12'h205, 32'h0, "THRESHOLD[5] just after a core reset");
+    reg_expect(12'h018, 32'h0, "RECORDS_SENT just after a core reset");
+    reg_expect(12'h205, 32'h0, "THRESHOLD[5] after a core reset");
     tag = tag + 8'd3;
     base = edge_count + 20;
     for (int n = 0; n < 3; n++) begin
@@ -1356,18 +1473,21 @@ module tianguan_ccc_tb;
     load_config(target);
     wait_idle();
 
-    // the shortest reset while tiles are committed, then one more event
+    // the shortest reset while tiles are committed, just after a record's second beat, then
+    // one more event
     tag  = tag + 8'd3;
     base = edge_count + 20;
     for (int n = 0; n < 2; n++) begin
       spread_positions(2 * lanes, n, eta, phi);
-      send_bins(tag + 8'(n), PROFILE_RANDOM, base + EVENT_PERIOD * n);
-      send_tracks(tag + 8'(n), eta, phi, base + EVENT_PERIOD * n);
+      send_bins(tag + 8'(n), PROFILE_RANDOM, base);
+      send_tracks(tag + 8'(n), eta, phi, base);
     end
-    while (!(model.writing != null && model.writing.tag == tag + 8'd1 && model.beat_count[0] > 100))
-      @(posedge port_clk);
+    while (!(model.writing != null && model.writing.tag == tag + 8'd1 && model.beat_count[0] > 60
+             && rec_valid && rec_last))
+      @(negedge port_clk);
     core_reset_glitch();
     restart_sources(tag + 8'd1, 0);
+    reg_expect(12'h018, 32'h0, "RECORDS_SENT just after the shortest core reset");
     spread_positions(2 * lanes, 2, eta, phi);
     send_bins(tag + 8'd2, PROFILE_RANDOM, 0);
     send_tracks(tag + 8'd2, eta, phi, 0);
@@ -1430,8 +1550,12 @@ module tianguan_ccc_tb;
     // register port reset in mid-traffic, then a read in the first reg_clk period after it
     wait_for_starts(2);
     wait_edges(200);
+    while (model.records_sent == 0)
+      @(posedge port_clk);
+    check_records_sent("RECORDS_SENT before a register port reset");
     reg_reset_pulse(4);
     reg_expect(12'h107, {7'h0, target.mask[7]}, "MASK[7] just after a register port reset");
+    check_records_sent("RECORDS_SENT after a register port reset");
     reg_read(12'h010, data);
     wait_idle();
     check_counters();
@@ -1509,7 +1633,10 @@ module tianguan_ccc_tb;
     #20;
     core_clock_on = !test;
     reg_clock_on  = !test;
-    scan_clock_on = !test ? 4'b0000 : shift ? 4'b1111 : 4'b0001;
+
+    // All four scan clocks run in capture too, so that a clock mux that lets the wrong one
+    // through shows at the ports.
+    scan_clock_on = test ? 4'b1111 : 4'b0000;
   endtask
 
   // A read while the chains shift. Only the clocking of the register port is judged,
@@ -1535,7 +1662,7 @@ module tianguan_ccc_tb;
     int        eta[$], phi[$];
     bit [7:0]  tag;
 
-    // capture configuration: every group and the register port on scan_clk0
+    // capture configuration: every group and the register port on scan_clk0, every scan clock running
     switch_clocks(1'b1, 1'b0);
     target = random_config(1000);
     load_config(target);
@@ -1575,6 +1702,7 @@ module tianguan_ccc_tb;
     core_rst_n = 1'b1;
     restart_sources(tag + 8'd2, 0);
     reg_expect(12'h000, 32'(lanes), "INFO after test mode");
+    reg_expect(12'h018, 32'h0, "RECORDS_SENT after test mode");
     defaults = new();
     check_config(defaults);
     random_positions(lanes + 2, eta, phi);
@@ -1605,6 +1733,7 @@ module tianguan_ccc_tb;
     model.lanes = lanes;
     reg_expect(12'h002, 32'h3, "STATUS after reset");
     reg_expect(12'h001, 32'h0, "CONTROL after reset");
+    reg_expect(12'h018, 32'h0, "RECORDS_SENT after reset");
 
     send_bin_marker(0, 8'h0, 0);
     send_bin_marker(1, 8'h0, 0);
@@ -1626,6 +1755,8 @@ module tianguan_ccc_tb;
     $display("SUMMARY counters since the last core reset or clear: events %0d, bad %0d, resync %0d, bins dropped %0d, tracks dropped %0d, off grid %0d, excess %0d, boundary %0d",
              model.events_paired, model.bin_bad, model.bin_resync, model.bin_dropped, model.trk_dropped,
              model.trk_offgrid, model.trk_excess, model.trk_boundary);
+    $display("SUMMARY records sent since the last core reset %0d; %0d bounded RECORDS_SENT reads, %0d with a record inside the read; %0d batches met by the drain",
+             model.records_sent, records_reads, records_reads_moving, drain_batches);
 
     if (test_name == "workload") begin
       starts = model.start_edges.size();
