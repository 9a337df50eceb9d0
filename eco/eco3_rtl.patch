diff --git a/rtl/cepheus_rce.sv b/rtl/cepheus_rce.sv
index cd3d951..65111d4 100644
--- a/rtl/cepheus_rce.sv
+++ b/rtl/cepheus_rce.sv
@@ -64,6 +64,16 @@ module cepheus_rce #(
     .rst_out_n (ring_reset_n)
   );
 
+  // the core reset as the ring side sees it
+  logic ring_core_reset_n;
+
+  rce_reset_sync u_ring_core_reset (
+    .clk       (ring_clk),
+    .rst_in_n  (rst_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (ring_core_reset_n)
+  );
+
   // pixel input
   cfg_t        cfg;
   logic        cfg_ready;
@@ -251,27 +261,29 @@ module cepheus_rce #(
   logic [15:0] frames;
   logic [21:0] frame_words;
   logic        command_dropped;
+  logic        frame_dropped;
 
   rce_coder u_coder (
-    .clk         (clk),
-    .rst_n       (core_reset_n),
-    .scan_en     (scan_en),
-    .cmd_valid   (command_valid),
-    .cmd         (command),
-    .cfg         (coder_cfg),
-    .rd_req      (read_request),
-    .rd_addr     (read_address),
-    .rd_skip     (read_skip),
-    .rd_valid    (read_valid),
-    .rd_data_l   (read_data_low),
-    .rd_data_h   (read_data_high),
-    .out_valid   (out_valid),
-    .out_last    (out_last),
-    .out_data    (out_data),
-    .out_ready   (out_ready),
-    .frames      (frames),
-    .frame_words (frame_words),
-    .cmd_dropped (command_dropped)
+    .clk           (clk),
+    .rst_n         (core_reset_n),
+    .scan_en       (scan_en),
+    .cmd_valid     (command_valid),
+    .cmd           (command),
+    .cfg           (coder_cfg),
+    .rd_req        (read_request),
+    .rd_addr       (read_address),
+    .rd_skip       (read_skip),
+    .rd_valid      (read_valid),
+    .rd_data_l     (read_data_low),
+    .rd_data_h     (read_data_high),
+    .out_valid     (out_valid),
+    .out_last      (out_last),
+    .out_data      (out_data),
+    .out_ready     (out_ready),
+    .frames        (frames),
+    .frame_words   (frame_words),
+    .cmd_dropped   (command_dropped),
+    .frame_dropped (frame_dropped)
   );
 
   // statistics feedthrough
@@ -309,25 +321,43 @@ module cepheus_rce #(
 
   // status
   // frames between their first pixel and their last word
-  logic [1:0] frames_open;
+  // A frame whose commands were all dropped never sends out_last, so the coder's
+  // frame_dropped closes it. Beyond the stall limits up to 15 frames can be open:
+  // two whose commands have not all been issued, three with their last command in
+  // the coder, and ten ended in the output FIFO, skid buffer and port at one word
+  // a frame.
+  logic [3:0] frames_open;
+  logic [3:0] frames_kept;
   logic       frame_opened;
   logic       frame_closed;
 
   assign frame_opened = px_valid && (px_row == '0) && (px_column == '0);
   assign frame_closed = out_valid && out_ready && out_last;
 
+  // out_ready comes late, so it only selects between two counts formed without it
+  assign frames_kept = frames_open + 4'(frame_opened) - 4'(frame_dropped);
+
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
-      frames_open <= 2'd0;
-    end else if (frame_opened && !frame_closed) begin
-      frames_open <= frames_open + 2'd1;
-    end else if (frame_closed && !frame_opened) begin
-      frames_open <= frames_open - 2'd1;
+      frames_open <= 4'd0;
+    end else if (frame_closed) begin
+      frames_open <= frames_kept - 4'd1;
+    end else begin
+      frames_open <= frames_kept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_reset_n) begin
+      assert (5'(frames_open) + 5'(frame_opened) >= 5'(frame_closed) + 5'(frame_dropped))
+        else $error("top: a frame closed with none open");
+      assert (5'(frames_open) + 5'(frame_opened) <= 5'd15 + 5'(frame_closed) + 5'(frame_dropped))
+        else $error("top: more than 15 frames open");
     end
   end
 
   assign status.marker_errors = marker_errors;
-  assign status.busy          = pixel_busy || (frames_open != 2'd0);
+  assign status.busy          = pixel_busy || (frames_open != 4'd0);
   assign status.ready         = cfg_ready;
   assign status.frames        = frames;
   assign status.frame_words   = frame_words;
@@ -336,19 +366,20 @@ module cepheus_rce #(
   rce_regs #(
     .CANDIDATES (CANDIDATES)
   ) u_regs (
-    .ring_clk       (ring_clk),
-    .ring_rst_n     (ring_reset_n),
-    .access_valid   (access_valid),
-    .access_write   (access_write),
-    .access_address (access_address),
-    .access_data    (access_data),
-    .access_result  (access_result),
-    .clk            (clk),
-    .rst_n          (core_reset_n),
-    .status         (status),
-    .status_overrun (store_overrun || command_dropped),
-    .cfg            (cfg),
-    .cfg_ready      (cfg_ready)
+    .ring_clk        (ring_clk),
+    .ring_rst_n      (ring_reset_n),
+    .ring_core_rst_n (ring_core_reset_n),
+    .access_valid    (access_valid),
+    .access_write    (access_write),
+    .access_address  (access_address),
+    .access_data     (access_data),
+    .access_result   (access_result),
+    .clk             (clk),
+    .rst_n           (core_reset_n),
+    .status          (status),
+    .status_overrun  (store_overrun || command_dropped),
+    .cfg             (cfg),
+    .cfg_ready       (cfg_ready)
   );
 
 endmodule
diff --git a/rtl/rce_coder.sv b/rtl/rce_coder.sv
index 2700b65..21fd26d 100644
--- a/rtl/rce_coder.sv
+++ b/rtl/rce_coder.sv
@@ -36,7 +36,8 @@ module rce_coder (
   // status
   output logic [15:0]       frames,
   output logic [21:0]       frame_words,
-  output logic              cmd_dropped
+  output logic              cmd_dropped,
+  output logic              frame_dropped
 );
 
   import rce_pkg::*;
@@ -77,13 +78,19 @@ module rce_coder (
   // count never passes 2. The store is credited with the dropped precinct's
   // words through rd_skip, and the drop is reported as an overrun. A dropped
   // frame_last goes to the last entry, so that the frame still ends with
-  // out_last, and a dropped frame_first goes to the next command taken.
-  command_t   queue [2];
-  command_t   cmd_in;
-  logic [1:0] queue_count;
-  logic       pop;
-  logic       drop;
-  logic       first_carry;
+  // out_last, and a dropped frame_first goes to the next command taken. A frame
+  // whose commands are all dropped sends no word, and its frame_last lands on an
+  // entry that already ends an earlier frame, so frame_dropped reports it.
+  // Each entry keeps the weights of its own frame, copied from the controller's
+  // frame copy as the command arrives, because the controller can be a frame or
+  // more ahead of us by the time the entry is popped.
+  command_t              queue [2];
+  logic [BANDS-1:0][5:0] queue_weight [2];
+  command_t              cmd_in;
+  logic [1:0]            queue_count;
+  logic                  pop;
+  logic                  drop;
+  logic                  first_carry;
 
   assign drop   = cmd_valid && (queue_count == 2'd2) && !pop;
   assign cmd_in = '{base:         cmd.base,
@@ -110,17 +117,29 @@ module rce_coder (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_dropped <= 1'b0;
+    end else begin
+      frame_dropped <= drop && cmd.frame_last && (first_carry || cmd.frame_first);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (pop) begin
-      queue[0] <= (cmd_valid && queue_count == 2'd1) ? cmd_in : queue[1];
+      queue[0]        <= (cmd_valid && queue_count == 2'd1) ? cmd_in : queue[1];
+      queue_weight[0] <= (cmd_valid && queue_count == 2'd1) ? cfg.weight : queue_weight[1];
       if (cmd_valid && queue_count == 2'd2) begin
-        queue[1] <= cmd_in;
+        queue[1]        <= cmd_in;
+        queue_weight[1] <= cfg.weight;
       end
     end else if (cmd_valid) begin
       if (queue_count == 2'd0) begin
-        queue[0] <= cmd_in;
+        queue[0]        <= cmd_in;
+        queue_weight[0] <= cfg.weight;
       end else if (queue_count == 2'd1) begin
-        queue[1] <= cmd_in;
+        queue[1]        <= cmd_in;
+        queue_weight[1] <= cfg.weight;
       end else if (cmd.frame_last) begin
         queue[1].frame_last <= 1'b1;
       end
@@ -283,7 +302,7 @@ module rce_coder (
     if (pop) begin
       active <= queue[0];
       if (queue[0].frame_first) begin
-        weight <= cfg.weight;
+        weight <= queue_weight[0];
       end
     end
   end
diff --git a/rtl/rce_regs.sv b/rtl/rce_regs.sv
index 27d88ff..ffb410b 100644
--- a/rtl/rce_regs.sv
+++ b/rtl/rce_regs.sv
@@ -13,6 +13,7 @@ module rce_regs
   // ring side
   input  logic        ring_clk,
   input  logic        ring_rst_n,
+  input  logic        ring_core_rst_n,
   input  logic        access_valid,
   input  logic        access_write,
   input  logic [7:0]  access_address,
@@ -55,7 +56,7 @@ module rce_regs
 
 
   typedef struct packed {
-    logic    first;
+    logic    marker;
     status_t status;
   } status_word_t;
 
@@ -106,8 +107,6 @@ module rce_regs
 
   status_word_t          status_copy;
   logic                  status_loaded;
-  logic                  reference_valid;
-  logic [7:0]            marker_reference;
 
   assign write_access     = access_valid && access_write;
   assign target_candidate = {access_data[5:0], target_low_held};
@@ -363,7 +362,6 @@ module rce_regs
   logic         status_request_sync;
   logic         status_acknowledge_sync;
   logic [5:0]   status_holdoff;
-  logic         status_first;
   logic         status_load;
   logic         status_take;
 
@@ -376,14 +374,12 @@ module rce_regs
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_holdoff <= 6'd0;
-      status_first   <= 1'b1;
       status_request <= 1'b0;
     end else begin
       if (!status_holdoff[5]) begin
         status_holdoff <= status_holdoff + 6'd1;
       end
       if (status_load) begin
-        status_first   <= 1'b0;
         status_request <= 1'b1;
       end else if (status_request && status_acknowledge_sync) begin
         status_request <= 1'b0;
@@ -391,9 +387,31 @@ module rce_regs
     end
   end
 
+  // A marker error waits for a load as an overrun does. We compare the pixel
+  // input's count with its value a cycle earlier, not between copies, so no
+  // number of errors can look like none and no error made before the first load
+  // after a core reset is lost. The earlier value has no reset and follows the
+  // count to zero during a core reset, so the restart is no error.
+  logic [7:0] marker_errors_previous;
+  logic       marker_pending;
+
+  always_ff @(posedge clk) begin
+    marker_errors_previous <= status.marker_errors;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      marker_pending <= 1'b0;
+    end else if (status.marker_errors != marker_errors_previous) begin
+      marker_pending <= 1'b1;
+    end else if (status_load) begin
+      marker_pending <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n && status_load) begin
-      status_hold.first  <= status_first;
+      status_hold.marker <= marker_pending;
       status_hold.status <= status;
     end
   end
@@ -447,11 +465,18 @@ module rce_regs
       if (status_take) begin
         status_copy <= status_hold;
       end
+      // The core sends no status while it is in reset, nor for 32 clk cycles
+      // after it, so its fields read as after the reset until it sends again. A
+      // copy taken in this time was loaded before the reset, and only its
+      // marker and overrun flags count.
+      if (!ring_core_rst_n) begin
+        status_copy.status <= '0;
+      end
     end
   end
 
   // The overrun flag of the copy sets STATUS.overrun once, the cycle after the
-  // copy, as a changed marker count sets STATUS.marker.
+  // copy, as the marker flag sets STATUS.marker.
   logic status_copy_overrun;
 
   always_ff @(posedge ring_clk) begin
@@ -463,23 +488,6 @@ module rce_regs
   end
 
   assign overrun_event = status_loaded && status_copy_overrun;
-
-  // The marker count restarts at a core reset, so the first copy after one
-  // only sets the reference.
-  assign marker_event = status_loaded && reference_valid && !status_copy.first && (status_copy.status.marker_errors != marker_reference);
-
-  always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n) begin
-      reference_valid <= 1'b0;
-    end else if (status_loaded) begin
-      reference_valid <= 1'b1;
-    end
-  end
-
-  always_ff @(posedge ring_clk) begin
-    if (status_loaded) begin
-      marker_reference <= status_copy.status.marker_errors;
-    end
-  end
+  assign marker_event  = status_loaded && status_copy.marker;
 
 endmodule
