diff -ru a/rtl/beam_sequencer.sv b/rtl/beam_sequencer.sv
--- a/rtl/beam_sequencer.sv	2026-12-24 01:07:56.270330838 +0000
+++ b/rtl/beam_sequencer.sv	2026-12-24 01:08:08.050742849 +0000
@@ -1,4 +1,4 @@
-// Beam sequencer: slot tags, snapshot starts and skips, the pair stream over the lanes, the bank grant and the release number.
+// Beam sequencer: slot tags, snapshot starts and skips, the pair stream over the lanes, the bank grant, the release number and the load tag of each result half.
 module beam_sequencer #(
   parameter int LANES = 4
 ) (
@@ -42,7 +42,8 @@
   output logic                 assign_load,
   output logic [2:0]           assign_shift,
   output logic                 assign_half,
-  output logic [LANES-1:0]     entry_load
+  output logic [LANES-1:0]     entry_load,
+  output logic [1:0]           half_load              // load of the snapshot last started on each result half
 );
 
   localparam logic [1:0] KIND_WRITTEN = 2'd0;
@@ -457,6 +458,20 @@
     end
   end
 
+  // LOAD TAGS
+  // Each result buffer half keeps the load of the snapshot last started on
+  // it, copied from the stream registers, until the snapshot after next
+  // starts on that half. The half's results are complete, and the tag read
+  // with them, before that: the next snapshot's stream alone takes 512
+  // pairs over the lanes.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      half_load <= '0;
+    end else begin
+      half_load[stream_half] <= stream_load;
+    end
+  end
+
   // RELEASE MAILBOX
   // Release is the oldest snapshot still read, less the longest coarse delay.
   always_comb begin
diff -ru a/rtl/beam_tx.sv b/rtl/beam_tx.sv
--- a/rtl/beam_tx.sv	2026-12-24 01:07:56.270478074 +0000
+++ b/rtl/beam_tx.sv	2026-12-24 01:08:08.051973473 +0000
@@ -6,11 +6,13 @@
   input  logic        beam_reset_n,
   input  logic        snapshot_ready,
   input  logic        snapshot_half,
+  input  logic        snapshot_load,           // the half's snapshot loaded its averages
   output logic        read_enable,
   output logic [7:0]  read_address,
   input  logic [31:0] read_data,
   output logic        busy,
   output logic        sent,
+  output logic        sent_load,               // with sent: the frame came from a loading snapshot
   output logic [7:0]  beam_data,
   output logic        beam_valid,
   output logic        beam_frame
@@ -30,6 +32,8 @@
   logic [1:0]  state;
   logic        queued;                           // a second half is ready
   logic        queued_half;
+  logic        queued_load;
+  logic        frame_load;                       // load tag of the frame in progress
   logic        toggle_seen;
   logic        word_taken;
   logic        frame_done;
@@ -90,6 +94,26 @@
     end
   end
 
+  // LOAD TAG
+  // It follows the half: into the queue with it, into the frame at its
+  // start, and out with the sent pulse, since the next frame can start in
+  // the cycle that ends this one.
+  always_ff @(posedge core_clock or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      queued_load <= 1'b0;
+      frame_load <= 1'b0;
+      sent_load <= 1'b0;
+    end else begin
+      if (snapshot_ready && !(frame_start && !queued)) begin
+        queued_load <= snapshot_load;
+      end
+      if (frame_start) begin
+        frame_load <= queued ? queued_load : snapshot_load;
+      end
+      sent_load <= frame_done && frame_load;
+    end
+  end
+
   // RESULT READS
   always_ff @(posedge core_clock or negedge core_reset_n) begin
     if (!core_reset_n) begin
diff -ru a/rtl/chaffinch_core.sv b/rtl/chaffinch_core.sv
--- a/rtl/chaffinch_core.sv	2026-12-24 01:07:56.270779788 +0000
+++ b/rtl/chaffinch_core.sv	2026-12-24 01:08:08.053834396 +0000
@@ -167,6 +167,9 @@
   logic [31:0]            result_word;
   logic                   snapshot_ready;
   logic                   snapshot_half;
+  logic [1:0]             half_load;
+  logic                   snapshot_load;
+  logic                   sent_load;
   logic                   result_read_enable;
   logic [7:0]             result_read_address;
   logic [31:0]            result_read_data;
@@ -234,6 +237,7 @@
     .core_ready(core_ready),
     .busy(busy),
     .snapshot_sent(snapshot_sent),
+    .sent_load(sent_load),
     .snapshot_skipped(snapshot_skipped),
     .snapshot_dropped(snapshot_dropped),
     .frame_error(frame_error),
@@ -712,7 +716,8 @@
     .assign_load(assign_load),
     .assign_shift(assign_shift),
     .assign_half(assign_half),
-    .entry_load(entry_load)
+    .entry_load(entry_load),
+    .half_load(half_load)
   );
 
   // LANES
@@ -904,6 +909,8 @@
     .fail(collar_fail[8])
   );
 
+  assign snapshot_load = half_load[snapshot_half];
+
   beam_tx u_beam_tx (
     .core_clock(core_clock),
     .core_reset_n(datapath_reset_n),
@@ -911,11 +918,13 @@
     .beam_reset_n(beam_reset_n),
     .snapshot_ready(snapshot_ready),
     .snapshot_half(snapshot_half),
+    .snapshot_load(snapshot_load),
     .read_enable(result_read_enable),
     .read_address(result_read_address),
     .read_data(result_read_data),
     .busy(transmit_busy),
     .sent(snapshot_sent),
+    .sent_load(sent_load),
     .beam_data(beam_data),
     .beam_valid(beam_valid),
     .beam_frame(beam_frame)
diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-24 01:07:56.271498694 +0000
+++ b/rtl/csr.sv	2026-12-24 01:08:08.055835001 +0000
@@ -18,6 +18,7 @@
   input  logic        core_ready,
   input  logic        busy,
   input  logic        snapshot_sent,
+  input  logic        sent_load,               // with snapshot_sent: a frame from a loading snapshot
   input  logic        snapshot_skipped,
   input  logic        snapshot_dropped,
   input  logic        frame_error,
@@ -38,7 +39,7 @@
   input  logic [15:0] bist_cycles
 );
 
-  localparam logic [31:0] ID_VALUE = 32'hC5AB0001;
+  localparam logic [31:0] ID_VALUE = 32'hC5AB0002;
   localparam logic [7:0] LANES_FIELD = 8'(LANES);
 
   localparam logic [14:0] ADDRESS_ID = 15'h0000;
@@ -52,6 +53,7 @@
   localparam logic [14:0] ADDRESS_BIST_CONTROL = 15'h0008;
   localparam logic [14:0] ADDRESS_BIST_STATUS = 15'h0009;
   localparam logic [14:0] ADDRESS_BIST_CYCLES = 15'h000A;
+  localparam logic [14:0] ADDRESS_LOAD_FRAME = 15'h000B;
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
   localparam logic [1:0] STATE_EXECUTE = 2'd1;
@@ -73,6 +75,8 @@
   logic [15:0] drop_count;
   logic [15:0] frame_error_count;
   logic [15:0] ping_count;
+  logic [15:0] load_frame_number;               // SNAPSHOT_COUNT of the last frame from a loading snapshot
+  logic [15:0] load_frame_count;                // frames from loading snapshots
 
   // SYNCHRONIZERS
   synchronizer #(
@@ -166,6 +170,7 @@
       ADDRESS_BIST_CONTROL: register_value = {19'd0, inject_enable, inject_macro, 8'd0};
       ADDRESS_BIST_STATUS: register_value = {14'd0, bist_running, bist_done, 5'd0, bist_fail};
       ADDRESS_BIST_CYCLES: register_value = {16'd0, bist_cycles};
+      ADDRESS_LOAD_FRAME: register_value = {load_frame_count, load_frame_number};
       default: register_value = 32'd0;
     endcase
   end
@@ -222,6 +227,8 @@
       drop_count <= '0;
       frame_error_count <= '0;
       ping_count <= '0;
+      load_frame_number <= '0;
+      load_frame_count <= '0;
     end else begin
       if (snapshot_sent) begin
         snapshot_count <= snapshot_count + 16'd1;
@@ -238,6 +245,11 @@
       if (ping_seen) begin
         ping_count <= ping_count + 16'd1;
       end
+      // LOAD_FRAME changes in the cycle that counts the frame.
+      if (snapshot_sent && sent_load) begin
+        load_frame_number <= snapshot_count + 16'd1;
+        load_frame_count <= load_frame_count + 16'd1;
+      end
     end
   end
 
