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
index ba7e54b..775cae9 100644
--- a/tb/tianguan_ccc_tb.sv
+++ b/tb/tianguan_ccc_tb.sv
@@ -16,6 +16,7 @@ module tianguan_ccc_tb;
   localparam int FAST_ACCESS_LIMIT = 8;
   localparam int CONFIG_WAIT_LIMIT = 6000;
   localparam int ERROR_LIMIT       = 20;
+  localparam int DRAIN_BACKLOG     = 8;
 
   typedef struct {
     bit [383:0] data;
@@ -143,26 +144,68 @@ module tianguan_ccc_tb;
   bit         core_pin_was_low = 1'b0;
   bit         core_pin_fell = 1'b0;
   int         core_edges_since_release = 1000;
-  realtime    core_sixth_edge = 1.0e18;
-  int         reg_edges_after_sixth = 0;
   bit         core_in_reset = 1'b0;
-  int         reg_edge_count = 0;
+  bit         core_pin_fell_reg = 1'b0;
+  int         reg_edges_since_core_release = 1000;
   int         reg_edges_since_release = 1000;
   bit         reg_in_reset = 1'b0;
-  bit         request_registered = 1'b0;
-  int         request_edge = 0;
   realtime    reg_domain_rise = 0.0;
   realtime    reg_reset_fall = -1.0;
   bit         shift_phase = 1'b0;
   bit         request_in_core_reset = 1'b0;
   bit         previous_ack = 1'b0;
-  bit [31:0]  previous_rdata = '0;
+  logic [31:0] previous_rdata = '0;
   bit         reg_abort = 1'b0;
   bit         reg_abort_reset = 1'b0;
   int         reg_last_wait = 0;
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
+  // the open register request, and the state at the last register port edge
+  localparam realtime NEVER = 1.0e18;
+
+  bit         watch_open = 1'b0;
+  bit         watch_write = 1'b0;
+  bit [11:0]  watch_address = '0;
+  realtime    watch_raise = 0.0;
+  realtime    watch_register = NEVER;
+  realtime    watch_perform = NEVER;
+  realtime    watch_release = 0.0;
+  realtime    watch_ack_edge = NEVER;
+  realtime    watch_falls[$];
+  bit         watch_low_at_raise = 1'b0;
+  bit         watch_late = 1'b0;
+  bit         watch_table_writes = 1'b0;
+  int         watch_core_edges = 0;
+  int         watch_edges_after_perform = 0;
+  int         watch_rises = 0;
+  realtime    edge_time = 0.0;
+  bit         edge_request = 1'b0;
+  bit         edge_core_pin = 1'b1;
+  int         edge_core_release = 1000;
+  bit         edge_performed = 1'b0;
+  int         edge_after_perform = 0;
+  bit         edge_write = 1'b0;
+  bit [11:0]  edge_address = '0;
+  bit         edge_known = 1'b0;
+  bit [31:0]  edge_expected = '0;
+  bit         lanes_known = 1'b0;
+  int         acks_checked = 0;
+  int         acks_after_core_reset = 0;
+  int         reads_checked = 0;
+
   initial begin
     bin_data[0] = '0;
     bin_data[1] = '0;
@@ -399,6 +442,7 @@ module tianguan_ccc_tb;
     sample.trk_data    = trk_data;
     sample.rec_valid   = rec_valid;
     sample.rec_ready   = rec_ready;
+    sample.rec_last    = rec_last;
 
     // Handshake outputs fall with the pin. The logic leaves reset at the third edge after the
     // pin rises and the outputs rise at the fourth, so the first transfer is at the fifth.
@@ -410,7 +454,6 @@ module tianguan_ccc_tb;
       core_pin_was_low         = !core_rst_n;
       core_edges_since_release = core_rst_n ? 1 : 0;
       core_in_reset            = 1'b1;
-      core_sixth_edge          = 1.0e18;
       if (reg_req)
         request_in_core_reset = 1'b1;
     end else begin
@@ -418,8 +461,18 @@ module tianguan_ccc_tb;
       if (core_edges_since_release < 1000)
         core_edges_since_release++;
       core_in_reset = core_edges_since_release <= 4;
-      if (core_edges_since_release == 6)
-        core_sixth_edge = $realtime;
+    end
+
+    // earliest edge at which the core side can perform the open request
+    if (watch_open && watch_ack_edge == NEVER) begin
+      if (watch_register < $realtime)
+        watch_core_edges++;
+      if (core_edges_since_release < 6) begin
+        watch_perform             = NEVER;
+        watch_edges_after_perform = 0;
+      end else if (watch_perform == NEVER && watch_core_edges >= 4) begin
+        watch_perform = $realtime;
+      end
     end
 
     if (!test_mode && scan_out !== 32'h0)
@@ -462,6 +515,7 @@ module tianguan_ccc_tb;
 
     core_pin_fell = 1'b0;
     if (first_low) begin
+      core_resets++;
       model.core_reset(edge_count);
       configs.restart(edge_count);
       restart_checker();
@@ -474,6 +528,58 @@ module tianguan_ccc_tb;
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
@@ -501,67 +607,183 @@ module tianguan_ccc_tb;
       trk_last  = trk_queue[0].last;
     end
 
-    rec_ready = !rec_hold_low && $urandom_range(99) < rec_ready_percent;
+    rec_ready = rec_drain ? drain_ready() : !rec_hold_low && $urandom_range(99) < rec_ready_percent;
   end
 
   // register port monitor
   // The port logic leaves reset at the third edge after the pin rises, so it registers
-  // reg_req from the fourth edge on. The done flag comes back through a two-flop
-  // synchronizer, so reg_ack is seen high three edges after that edge at the earliest.
-  // After a core reset the request synchronizer starts cleared at the third core edge, so
-  // done rises at the sixth core edge at the earliest and reg_ack is seen at the fourth
-  // register port edge after it.
+  // reg_req from the fourth edge on. The core side can perform a request no earlier than the
+  // fourth core edge after that edge, nor before the sixth core edge after core_rst_n rises.
+  // Its done flag then crosses two flops, so reg_ack rises at the third register port edge
+  // after that core edge at the earliest. reg_ack is sampled before each edge, so a rise seen
+  // at one edge is judged by the state kept at the edge before.
   always @(posedge reg_domain_clk) begin
-    reg_edge_count++;
+    bit      rise;
+    realtime start;
+
     if (!reg_rst_n)
       reg_edges_since_release = 0;
     else if (reg_edges_since_release < 1000)
       reg_edges_since_release++;
     reg_in_reset = !reg_rst_n || reg_edges_since_release <= 4;
-    if (!core_rst_n || $realtime <= core_sixth_edge)
-      reg_edges_after_sixth = 0;
-    else if (reg_edges_after_sixth < 1000)
-      reg_edges_after_sixth++;
+    if (!core_rst_n)
+      reg_edges_since_core_release = 0;
+    else if (core_pin_fell_reg)
+      reg_edges_since_core_release = 1;
+    else if (reg_edges_since_core_release < 1000)
+      reg_edges_since_core_release++;
+    core_pin_fell_reg = 1'b0;
 
     if (!shift_phase) begin
       if (!reg_rst_n && reg_req)
         fail("bench raised reg_req during a register port reset");
-      if (reg_req && !request_registered && reg_rst_n && reg_edges_since_release >= 4) begin
-        request_registered = 1'b1;
-        request_edge       = reg_edge_count;
-      end
 
+      rise = reg_ack && !previous_ack;
       if (reg_in_reset) begin
         if (reg_ack)
           fail($sformatf("reg_ack high at edge %0d after the register port reset pin rose", reg_edges_since_release));
       end else begin
-        if (reg_ack && !previous_ack && !reg_req)
-          fail("reg_ack rose without a request");
-        if (reg_ack && !previous_ack && reg_edge_count < request_edge + 3)
-          fail($sformatf("reg_ack seen %0d edges after the request was first registered, 3 at least",
-                         reg_edge_count - request_edge));
-        if (reg_ack && !previous_ack && reg_edges_after_sixth < 4)
-          fail($sformatf("reg_ack seen at the register port edge %0d after the sixth core edge after a core reset, 4 at least",
-                         reg_edges_after_sixth));
         if (!reg_ack && previous_ack && reg_req)
           fail("reg_ack fell while reg_req was high");
-        if (reg_ack && previous_ack && !reg_we && reg_rdata != previous_rdata)
-          fail("reg_rdata changed while reg_ack was high");
-        if (reg_ack && !previous_ack && request_in_core_reset && (!core_rst_n || core_in_reset))
-          fail("reg_ack rose while the core was in reset");
+
+        if (rise) begin
+          acks_checked++;
+          if (!edge_request)
+            fail("reg_ack rose at an edge at which reg_req was low");
+          if (!edge_core_pin)
+            fail("reg_ack rose at an edge at which core_rst_n was low");
+          else if (edge_core_release < 5)
+            fail($sformatf("reg_ack rose at register port edge %0d after core_rst_n rose, the fifth at the earliest",
+                           edge_core_release));
+          if (watch_rises > 0)
+            fail($sformatf("reg_ack rose again for the request to %h", edge_address));
+          else if (!edge_performed)
+            fail($sformatf("reg_ack rose for the request to %h before the core side could have performed it",
+                           edge_address));
+          else if (edge_after_perform < 3)
+            fail($sformatf("reg_ack rose for the request to %h at register port edge %0d after the core side could first have performed it, the third at the earliest",
+                           edge_address, edge_after_perform));
+          watch_rises++;
+          if (watch_reset_met())
+            acks_after_core_reset++;
+          if (!edge_write && edge_known) begin
+            reads_checked++;
+            if (reg_rdata !== edge_expected)
+              fail($sformatf("read of %h acknowledged with %h, expected %h%s", edge_address, reg_rdata, edge_expected,
+                             watch_reset_met() ? " after the core reset that met it" : ""));
+          end
+        end
+
+        if (previous_ack && reg_ack && !edge_request)
+          fail("reg_ack still high after the first edge at which reg_req was low");
+        if (reg_rdata !== previous_rdata && !(rise && !edge_write))
+          fail($sformatf("reg_rdata changed from %h to %h without the acknowledge of a read", previous_rdata, reg_rdata));
+
+        // reads and writes other than MASK and THRESHOLD answer within 8 periods
+        start = watch_raise > watch_release ? watch_raise : watch_release;
+        if (watch_open && watch_ack_edge == NEVER && !watch_late && !test_mode && core_rst_n
+            && (watch_table_writes || !(watch_write && table_address(watch_address)))
+            && edge_time > start + 8.0 * REG_PERIOD_NS) begin
+          watch_late = 1'b1;
+          fail($sformatf("no reg_ack for %h 8 reg_clk periods after reg_req rose or the core reset that met it ended",
+                         watch_address));
+        end
       end
-      if (!reg_req)
-        request_registered = 1'b0;
+
+      // state at this edge
+      if (watch_open && reg_req && watch_register == NEVER && reg_rst_n && reg_edges_since_release >= 4)
+        watch_register = $realtime;
+      if (watch_perform < $realtime)
+        watch_edges_after_perform++;
+      edge_time          = $realtime;
+      edge_request       = reg_req;
+      edge_core_pin      = core_rst_n;
+      edge_core_release  = reg_edges_since_core_release;
+      edge_performed     = watch_perform != NEVER;
+      edge_after_perform = watch_edges_after_perform;
+      edge_write         = watch_write;
+      edge_address       = watch_address;
+      edge_known         = register_value(watch_address, edge_expected);
     end
+    if (!reg_rst_n || shift_phase)
+      watch_open = 1'b0;
     previous_ack   = reg_ack;
     previous_rdata = reg_rdata;
   end
 
+  // value a read returns now, where the bench knows it
+  function automatic bit register_value(bit [11:0] address, output bit [31:0] value);
+    ccc_config present;
+    int        offset;
+    present = configs.current();
+    offset  = int'(address[7:0]);
+    value   = '0;
+    if (address == 12'h000) begin
+      value = 32'(lanes);
+      return lanes_known;
+    end
+    if (address[11:8] == 4'h1 && offset < ETA_ROWS) begin
+      value = {7'h0, present.mask[offset]};
+      return 1'b1;
+    end
+    if (address[11:8] == 4'h2 && offset < LAYERS) begin
+      value = {16'h0, present.threshold[offset]};
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit table_address(bit [11:0] address);
+    ccc_config scratch;
+    scratch = new();
+    return scratch.apply(address, '0);
+  endfunction
+
+  // whether core_rst_n was low before reg_ack rose for the latest request
+  function automatic bit watch_reset_met();
+    if (watch_low_at_raise)
+      return 1'b1;
+    foreach (watch_falls[i])
+      if (watch_falls[i] < watch_ack_edge)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  always @(posedge reg_req) begin
+    watch_open                = 1'b1;
+    watch_write               = reg_we;
+    watch_address             = reg_addr;
+    watch_raise               = $realtime;
+    watch_register            = NEVER;
+    watch_perform             = NEVER;
+    watch_release             = 0.0;
+    watch_ack_edge            = NEVER;
+    watch_low_at_raise        = !core_rst_n;
+    watch_late                = 1'b0;
+    watch_core_edges          = 0;
+    watch_edges_after_perform = 0;
+    watch_rises               = 0;
+    watch_falls.delete();
+  end
+
+  always @(negedge reg_req)
+    watch_open = 1'b0;
+
+  always @(posedge reg_ack)
+    if (watch_open && watch_ack_edge == NEVER)
+      watch_ack_edge = reg_domain_rise;
+
+  always @(posedge core_rst_n)
+    if (watch_open && watch_ack_edge == NEVER)
+      watch_release = $realtime;
+
   // Handshake outputs fall with the reset pins, before any edge. They are looked at 0.1 ns
   // later, so that a netlist with cell delays passes too.
   always @(negedge core_rst_n) begin
-    core_pin_fell   = 1'b1;
-    core_sixth_edge = 1.0e18;
+    core_pin_fell     = 1'b1;
+    core_pin_fell_reg = 1'b1;
+    if (watch_open)
+      watch_falls.push_back($realtime);
     #0.1;
     if (bin0_ready || bin1_ready || trk_ready || rec_valid)
       fail($sformatf("core_rst_n fell but bin ready %b%b, trk_ready %b, rec_valid %b",
@@ -587,7 +809,8 @@ module tianguan_ccc_tb;
 
   // register master
   task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
-                            output bit [31:0] read_data, output bit completed, input bit expect_fast = 1'b1);
+                            output bit [31:0] read_data, output bit completed, input bit expect_fast = 1'b1,
+                            input int hold = 0);
     int version, waited;
     @(negedge reg_domain_clk);
     reg_we    = write;
@@ -595,6 +818,8 @@ module tianguan_ccc_tb;
     reg_wdata = data;
     reg_req   = 1'b1;
     request_in_core_reset = !core_rst_n || core_in_reset;
+    records_at_request    = model.records_sent;
+    resets_at_request     = core_resets;
     version   = write ? configs.begin_write(edge_count, address, data) : -1;
     completed = 1'b0;
     read_data = '0;
@@ -619,7 +844,12 @@ module tianguan_ccc_tb;
         return;
       end
     end
-    read_data = reg_rdata;
+    read_data      = reg_rdata;
+    records_at_ack = model.records_sent;
+
+    // A write that a core reset met before reg_ack is performed again after the reset.
+    if (version >= 0 && watch_reset_met())
+      version = configs.begin_write(configs.current().issue_edge, address, data);
     configs.complete(version, edge_count);
     reg_last_wait = waited;
     if (expect_fast && !request_in_core_reset && !test_mode) begin
@@ -629,6 +859,7 @@ module tianguan_ccc_tb;
         fast_access_worst = waited;
     end
 
+    repeat (hold) @(posedge reg_domain_clk);
     @(negedge reg_domain_clk);
     reg_req = 1'b0;
     waited  = 0;
@@ -687,6 +918,36 @@ module tianguan_ccc_tb;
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
@@ -968,7 +1229,7 @@ module tianguan_ccc_tb;
       end
       send_tracks(tag + 8'(n), eta, phi, 0, 1'b1, 15);
     end
-    wait_idle(80000);
+    wait_idle_reading(80000);
   endtask
 
   task automatic run_directed();
@@ -1099,7 +1360,7 @@ module tianguan_ccc_tb;
     rec_hold_low = 1'b1;
     wait_edges(3 * EVENT_PERIOD);
     rec_hold_low = 1'b0;
-    wait_idle(60000);
+    wait_idle_reading(60000);
 
     // single-edge stalls
     rec_ready_percent = 70;
@@ -1110,7 +1371,21 @@ module tianguan_ccc_tb;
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
@@ -1229,10 +1504,12 @@ module tianguan_ccc_tb;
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
@@ -1345,7 +1622,8 @@ module tianguan_ccc_tb;
       @(posedge port_clk);
     core_reset_pulse(6);
     restart_sources(tag + 8'd2, 0);
-    reg_expect(12'h205, 32'h0, "THRESHOLD[5] just after a core reset");
+    reg_expect(12'h018, 32'h0, "RECORDS_SENT just after a core reset");
+    reg_expect(12'h205, 32'h0, "THRESHOLD[5] after a core reset");
     tag = tag + 8'd3;
     base = edge_count + 20;
     for (int n = 0; n < 3; n++) begin
@@ -1356,22 +1634,28 @@ module tianguan_ccc_tb;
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
     wait_idle();
+
+    register_requests_in_core_reset();
+    wait_idle();
   endtask
 
   // A configuration write held by a stored event is abandoned after 30 register clock
@@ -1430,8 +1714,12 @@ module tianguan_ccc_tb;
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
@@ -1470,6 +1758,195 @@ module tianguan_ccc_tb;
     wait_idle();
   endtask
 
+  // A core_rst_n edge that lands on a core edge races with it in simulation, so such a delay
+  // is stretched by 20 ps.
+  function automatic real clear_of_core_edge(real delay);
+    longint period_ps, when_ps;
+    period_ps = longint'(int'(period_ns * 1000.0));
+    when_ps   = longint'($realtime * 1000.0) + longint'(delay * 1000.0);
+    if ((when_ps - (period_ps - period_ps / 2)) % period_ps == 0)
+      return delay + 0.02;
+    return delay;
+  endfunction
+
+  // core_rst_n against the next register request, timed from the register port edge that
+  // registers it (half a period after the master raises reg_req)
+  task automatic core_reset_at(real offset, real length);
+    @(posedge reg_req);
+    #(clear_of_core_edge(REG_PERIOD_NS / 2.0 + offset));
+    core_rst_n = 1'b0;
+    #(clear_of_core_edge(length));
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic core_release_at(real offset);
+    @(posedge reg_req);
+    #(clear_of_core_edge(REG_PERIOD_NS / 2.0 + offset));
+    core_rst_n = 1'b1;
+  endtask
+
+  localparam int CASE_INFO  = 0;
+  localparam int CASE_READ  = 1;
+  localparam int CASE_WRITE = 2;
+  localparam int CASE_CLEAR = 3;
+  localparam int CASE_COUNT = 4;
+
+  function automatic bit [31:0] entry_reset_value(bit [11:0] address);
+    return address[11:8] == 4'h1 ? 32'h1FF_FFFF : 32'h0;
+  endfunction
+
+  function automatic bit [31:0] entry_value(bit [11:0] address);
+    bit [31:0] value;
+    do
+      value = address[11:8] == 4'h1 ? {7'h0, 25'($urandom)} : {16'h0, 16'($urandom)};
+    while (value == entry_reset_value(address));
+    return value;
+  endfunction
+
+  function automatic bit [11:0] sweep_entry(int step, bit mask);
+    return mask ? 12'h100 + 12'(step % ETA_ROWS) : 12'h200 + 12'(step % LAYERS);
+  endfunction
+
+  // One request met by a core reset, and a read that shows on which side of reg_ack the
+  // reset fell. A table read takes the entry at address, written just before it, a table
+  // write is read back, a CONTROL clear is followed by an INFO read, and a counter read takes
+  // TRK_OFFGRID after one off-grid track. With in_reset the pin is already low when reg_req
+  // rises, and offset places its rise instead.
+  task automatic reset_case(int kind, bit [11:0] address, real offset, real length,
+                            bit in_reset = 1'b0, int hold = 0);
+    bit [31:0] value, data, expected;
+    bit        completed, met;
+    string     name;
+
+    if (kind == CASE_INFO)
+      address = 12'h000;
+    else if (kind == CASE_CLEAR)
+      address = 12'h001;
+    else if (kind == CASE_COUNT)
+      address = 12'h015;
+    value = entry_value(address);
+    if (kind == CASE_READ)
+      reg_write(address, value);
+    if (kind == CASE_COUNT) begin
+      restart_sources(8'($urandom), 0);
+      send_word(track_word($urandom_range(31, ETA_ROWS), $urandom_range(PHI_COLUMNS - 1), 8'($urandom), 8'($urandom), 1'b1),
+                1'b0, 0);
+      while (model.trk_offgrid == 0)
+        @(posedge port_clk);
+      wait_edges(20);
+    end
+    if (in_reset) begin
+      #(clear_of_core_edge(1.0));
+      core_rst_n = 1'b0;
+    end
+
+    fork
+      if (in_reset)
+        core_release_at(offset);
+      else
+        core_reset_at(offset, length);
+      begin
+        case (kind)
+          CASE_WRITE: reg_access(1'b1, address, value, data, completed, 1'b0, hold);
+          CASE_CLEAR: reg_access(1'b1, address, 32'h1, data, completed, 1'b1, hold);
+          default:    reg_access(1'b0, address, '0, data, completed, 1'b1, hold);
+        endcase
+        met = watch_reset_met();
+        if (kind == CASE_CLEAR)
+          model.clear_counters();
+        if (kind == CASE_WRITE)
+          reg_read(address, data);
+        if (kind == CASE_CLEAR)
+          reg_read(12'h000, data);
+      end
+    join
+
+    case (kind)
+      CASE_INFO: begin
+        name     = "INFO";
+        expected = 32'(lanes);
+      end
+      CASE_READ: begin
+        name     = "table read";
+        expected = met ? entry_reset_value(address) : value;
+      end
+      CASE_WRITE: begin
+        name     = "table entry written";
+        expected = met ? value : entry_reset_value(address);
+      end
+      CASE_CLEAR: begin
+        name     = "INFO after a CONTROL clear";
+        expected = 32'(lanes);
+      end
+      default: begin
+        name     = "TRK_OFFGRID";
+        expected = met ? 32'h0 : 32'h1;
+      end
+    endcase
+    if (data !== expected)
+      fail($sformatf("%s reads %h, expected %h, core_rst_n %s %.2f ns after the edge that registers the %s at %h, %s its reg_ack",
+                     name, data, expected, in_reset ? "rising" : "falling", offset, kind == CASE_WRITE || kind == CASE_CLEAR ? "write" : "read",
+                     address, met ? "before" : "after"));
+  endtask
+
+  // Register requests met by core resets, on an idle block. Without a reset a request
+  // registered at R1 has its done synchronized at R2 and R3 and reg_ack rising at R4.
+  task automatic register_requests_in_core_reset();
+    real       lengths[$], offset, length;
+    int        kinds[$], pick;
+    bit [31:0] data;
+
+    watch_table_writes = 1'b1;
+
+    // INFO read whose done the core raised before core_rst_n fell 0.05 ns after R2
+    fork
+      core_reset_at(10.05, 24.0);
+      reg_read(12'h000, data);
+    join
+    if (data != 32'(lanes))
+      fail($sformatf("INFO read across a 24 ns core reset reads %h", data));
+
+    // MASK[3] write met by a core reset just before R2, then INFO at once
+    fork
+      core_reset_at(9.95, 10.8);
+      begin
+        reg_write(12'h103, 32'h1FF_FFFF);
+        reg_read(12'h000, data);
+      end
+    join
+    if (data != 32'(lanes))
+      fail($sformatf("INFO read after a MASK[3] write met by a core reset reads %h", data));
+
+    // Falls from R1 to just after R4, 0.1 ns apart, each with a read and a write. The
+    // lengths are one core period, one shorter than the crossing, and two longer.
+    lengths = '{period_ns, 10.8, 24.0, 35.0};
+    for (int step = 0; step < 310; step++) begin
+      offset = 0.05 + 0.1 * step;
+      length = lengths[step % lengths.size()];
+      pick   = (step / lengths.size()) % 3;
+      reset_case(pick == 0 ? CASE_INFO : CASE_READ, sweep_entry(step, pick == 1), offset, length);
+      reset_case(pick == 2 ? CASE_CLEAR : CASE_WRITE, sweep_entry(step + 1, pick == 0), offset, length);
+    end
+
+    // requests raised in reset, core_rst_n rising from just after the raise to past R3
+    kinds = '{CASE_INFO, CASE_READ, CASE_WRITE, CASE_CLEAR};
+    for (int step = 0; step < 20; step++)
+      reset_case(kinds[step % 4], sweep_entry(step, step % 8 < 4), -4.45 + 1.5 * step, 0.0, 1'b1);
+
+    // Falls after reg_ack while the master holds reg_req three more periods, up to just after
+    // reg_req falls, so reg_ack must stay high until the edge after that.
+    for (int step = 0; step < 20; step++)
+      reset_case(step % 2 ? CASE_WRITE : CASE_READ, sweep_entry(step, step % 4 < 2), 30.05 + 2.5 * step,
+                 step % 4 < 2 ? 10.8 : 35.0, 1'b0, 3);
+
+    // a counter read, one off-grid track counted before the reset
+    for (int step = 0; step < 12; step++)
+      reset_case(CASE_COUNT, 12'h015, 0.05 + 2.6 * step, step % 2 ? 24.0 : period_ns);
+
+    watch_table_writes = 1'b0;
+    restart_sources(8'($urandom), 0);
+  endtask
+
   // Lane l of batch b sits at eta row (b + 5 l) mod 24 and phi column (b + 10 l) mod 48,
   // so over 48 batches every lane takes every row and every column.
   task automatic run_sweep();
@@ -1509,7 +1986,10 @@ module tianguan_ccc_tb;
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
@@ -1535,7 +2015,7 @@ module tianguan_ccc_tb;
     int        eta[$], phi[$];
     bit [7:0]  tag;
 
-    // capture configuration: every group and the register port on scan_clk0
+    // capture configuration: every group and the register port on scan_clk0, every scan clock running
     switch_clocks(1'b1, 1'b0);
     target = random_config(1000);
     load_config(target);
@@ -1575,6 +2055,7 @@ module tianguan_ccc_tb;
     core_rst_n = 1'b1;
     restart_sources(tag + 8'd2, 0);
     reg_expect(12'h000, 32'(lanes), "INFO after test mode");
+    reg_expect(12'h018, 32'h0, "RECORDS_SENT after test mode");
     defaults = new();
     check_config(defaults);
     random_positions(lanes + 2, eta, phi);
@@ -1603,8 +2084,10 @@ module tianguan_ccc_tb;
       lanes = 8;
     end
     model.lanes = lanes;
+    lanes_known = 1'b1;
     reg_expect(12'h002, 32'h3, "STATUS after reset");
     reg_expect(12'h001, 32'h0, "CONTROL after reset");
+    reg_expect(12'h018, 32'h0, "RECORDS_SENT after reset");
 
     send_bin_marker(0, 8'h0, 0);
     send_bin_marker(1, 8'h0, 0);
@@ -1626,6 +2109,10 @@ module tianguan_ccc_tb;
     $display("SUMMARY counters since the last core reset or clear: events %0d, bad %0d, resync %0d, bins dropped %0d, tracks dropped %0d, off grid %0d, excess %0d, boundary %0d",
              model.events_paired, model.bin_bad, model.bin_resync, model.bin_dropped, model.trk_dropped,
              model.trk_offgrid, model.trk_excess, model.trk_boundary);
+    $display("SUMMARY records sent since the last core reset %0d; %0d bounded RECORDS_SENT reads, %0d with a record inside the read; %0d batches met by the drain",
+             model.records_sent, records_reads, records_reads_moving, drain_batches);
+    $display("SUMMARY register port: %0d acknowledges checked, %0d of them after a core reset that met the request, %0d read values checked",
+             acks_checked, acks_after_core_reset, reads_checked);
 
     if (test_name == "workload") begin
       starts = model.start_edges.size();
@@ -1664,11 +2151,11 @@ module tianguan_ccc_tb;
     $finish;
   endtask
 
-  // watchdog
+  // watchdog, longer for core_reset, which also sweeps core resets across register requests
   initial begin
     int limit_us;
     if (!$value$plusargs("limit_us=%d", limit_us))
-      limit_us = 100;
+      limit_us = $test$plusargs("test=core_reset") ? 250 : 100;
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: run still going after %0d us", limit_us));
     $display("BENCH FAIL");
