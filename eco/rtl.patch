diff -ruN a/rtl/cepheus_rce.sv b/rtl/cepheus_rce.sv
--- a/rtl/cepheus_rce.sv
+++ b/rtl/cepheus_rce.sv
@@ -231,6 +231,7 @@
   logic        read_valid;
   logic [63:0] read_data_low;
   logic [63:0] read_data_high;
+  logic        store_overrun;
 
   rce_coef_store u_coef_store (
     .clk       (clk),
@@ -242,7 +243,8 @@
     .rd_skip   (read_skip),
     .rd_valid  (read_valid),
     .rd_data_l (read_data_low),
-    .rd_data_h (read_data_high)
+    .rd_data_h (read_data_high),
+    .overrun   (store_overrun)
   );
 
   // coder and output
@@ -342,6 +344,7 @@
     .clk            (clk),
     .rst_n          (core_reset_n),
     .status         (status),
+    .status_overrun (store_overrun),
     .cfg            (cfg),
     .cfg_ready      (cfg_ready)
   );
diff -ruN a/rtl/rce_coef_store.sv b/rtl/rce_coef_store.sv
--- a/rtl/rce_coef_store.sv
+++ b/rtl/rce_coef_store.sv
@@ -19,7 +19,10 @@
   input  logic           rd_skip,
   output logic           rd_valid,
   output logic [63:0]    rd_data_l,
-  output logic [63:0]    rd_data_h
+  output logic [63:0]    rd_data_h,
+
+  // a write took a word that the coder had not read (STATUS.overrun)
+  output logic           overrun
 );
 
   localparam int DELAY  = 32;
@@ -290,6 +293,63 @@
     end
   end
 
+  // overrun
+  // The order check below, kept in hardware: words read less words written. The
+  // macro ports' writes (macro_we), reads (read_access) and the coder's skips are
+  // registered once more, so that the count works from local flip-flops, and the
+  // ten low bits, which step by one at most, toggle on ANDs of the bits below
+  // them rather than through a carry chain. A write with the count at -1024 or
+  // below takes a word that the coder has not read, and overrun pulses three
+  // cycles after that write was issued.
+  logic        overrun_skip_request;
+  logic        overrun_skip;
+  logic        overrun_reads;
+  logic        overrun_writes;
+  logic [12:0] overrun_lead;
+  logic        overrun_up;
+  logic        overrun_down;
+  logic [9:0]  overrun_toggle;
+  logic        overrun_carry;
+  logic        overrun_borrow;
+  logic [2:0]  overrun_step;
+
+  assign overrun_up   = overrun_reads && !overrun_writes;
+  assign overrun_down = overrun_writes && !overrun_reads;
+
+  always_comb begin
+    logic ones;
+    logic zeros;
+    ones  = 1'b1;
+    zeros = 1'b1;
+    for (int position = 0; position < 10; position++) begin
+      overrun_toggle[position] = (overrun_up && ones) || (overrun_down && zeros);
+      ones  = ones && overrun_lead[position];
+      zeros = zeros && !overrun_lead[position];
+    end
+    overrun_carry  = overrun_up && ones;
+    overrun_borrow = overrun_down && zeros;
+  end
+
+  assign overrun_step = 3'(overrun_skip) + 3'(overrun_carry) - 3'(overrun_borrow);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_skip_request <= 1'b0;
+      overrun_skip         <= 1'b0;
+      overrun_reads        <= 1'b0;
+      overrun_writes       <= 1'b0;
+      overrun_lead         <= '0;
+      overrun              <= 1'b0;
+    end else begin
+      overrun_skip_request <= rd_skip;
+      overrun_skip         <= overrun_skip_request;
+      overrun_reads        <= read_access;
+      overrun_writes       <= |macro_we;
+      overrun_lead         <= {overrun_lead[12:10] + overrun_step, overrun_lead[9:0] ^ overrun_toggle};
+      overrun              <= overrun_writes && ($signed(overrun_lead) < -13'sd1023);
+    end
+  end
+
   // order checks
   logic [12:0] words_written;
   logic [12:0] words_read;
diff -ruN a/rtl/rce_regs.sv b/rtl/rce_regs.sv
--- a/rtl/rce_regs.sv
+++ b/rtl/rce_regs.sv
@@ -23,6 +23,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  status_t     status,
+  input  logic        status_overrun,
   output cfg_t        cfg,
   output logic        cfg_ready
 );
@@ -79,6 +80,7 @@
   logic [BANDS-1:0][5:0] weight;
   logic                  marker_seen;
   logic                  refused;
+  logic                  overrun_seen;
 
   logic                  enable_next;
   logic [10:0]           precincts_next;
@@ -89,6 +91,7 @@
   logic [BANDS-1:0][5:0] weight_next;
   logic                  marker_next;
   logic                  refused_next;
+  logic                  overrun_next;
 
   logic                  write_access;
   logic [21:0]           target_candidate;
@@ -99,6 +102,7 @@
   logic                  ladder_legal;
   logic                  refused_event;
   logic                  marker_event;
+  logic                  overrun_event;
 
   status_word_t          status_copy;
   logic                  status_loaded;
@@ -135,6 +139,7 @@
     weight_next          = weight;
     marker_next          = marker_seen;
     refused_next         = refused;
+    overrun_next         = overrun_seen;
     refused_event        = 1'b0;
 
     if (write_access) begin
@@ -174,6 +179,9 @@
           if (access_data[1]) begin
             refused_next = 1'b0;
           end
+          if (access_data[4]) begin
+            overrun_next = 1'b0;
+          end
         end
         default: begin
         end
@@ -194,6 +202,9 @@
     if (marker_event) begin
       marker_next = 1'b1;
     end
+    if (overrun_event) begin
+      overrun_next = 1'b1;
+    end
   end
 
   always_ff @(posedge ring_clk) begin
@@ -207,6 +218,7 @@
       weight          <= DEFAULT_WEIGHT;
       marker_seen     <= 1'b0;
       refused         <= 1'b0;
+      overrun_seen    <= 1'b0;
     end else begin
       enable          <= enable_next;
       precincts       <= precincts_next;
@@ -217,6 +229,7 @@
       weight          <= weight_next;
       marker_seen     <= marker_next;
       refused         <= refused_next;
+      overrun_seen    <= overrun_next;
     end
   end
 
@@ -243,7 +256,7 @@
         access_result = {1'b0, base_next, 4'd0, delta_next};
       end
       ADDRESS_STATUS: begin
-        access_result = {12'd0, status_copy.status.ready, status_copy.status.busy, refused_next, marker_next};
+        access_result = {11'd0, overrun_next, status_copy.status.ready, status_copy.status.busy, refused_next, marker_next};
       end
       ADDRESS_FRAMES: begin
         access_result = status_copy.status.frames;
@@ -385,6 +398,27 @@
     end
   end
 
+  // An overrun waits here until a load takes it, so each event rides exactly
+  // one transfer. An event in the cycle of a load waits for the next one.
+  logic overrun_pending;
+  logic status_hold_overrun;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_pending <= 1'b0;
+    end else if (status_overrun) begin
+      overrun_pending <= 1'b1;
+    end else if (status_load) begin
+      overrun_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && status_load) begin
+      status_hold_overrun <= overrun_pending;
+    end
+  end
+
   rce_sync u_status_acknowledge_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -416,6 +450,20 @@
     end
   end
 
+  // The overrun flag of the copy sets STATUS.overrun once, the cycle after the
+  // copy, as a changed marker count sets STATUS.marker.
+  logic status_copy_overrun;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      status_copy_overrun <= 1'b0;
+    end else if (status_take) begin
+      status_copy_overrun <= status_hold_overrun;
+    end
+  end
+
+  assign overrun_event = status_loaded && status_copy_overrun;
+
   // The marker count restarts at a core reset, so the first copy after one
   // only sets the reference.
   assign marker_event = status_loaded && reference_valid && !status_copy.first && (status_copy.status.marker_errors != marker_reference);
