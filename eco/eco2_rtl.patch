diff -ruN a/rtl/cepheus_rce.sv b/rtl/cepheus_rce.sv
--- a/rtl/cepheus_rce.sv	2026-12-21 20:49:17.801658468 +0000
+++ b/rtl/cepheus_rce.sv	2026-12-21 20:49:47.209367823 +0000
@@ -250,6 +250,7 @@
   // coder and output
   logic [15:0] frames;
   logic [21:0] frame_words;
+  logic        command_dropped;
 
   rce_coder u_coder (
     .clk         (clk),
@@ -269,7 +270,8 @@
     .out_data    (out_data),
     .out_ready   (out_ready),
     .frames      (frames),
-    .frame_words (frame_words)
+    .frame_words (frame_words),
+    .cmd_dropped (command_dropped)
   );
 
   // statistics feedthrough
@@ -344,7 +346,7 @@
     .clk            (clk),
     .rst_n          (core_reset_n),
     .status         (status),
-    .status_overrun (store_overrun),
+    .status_overrun (store_overrun || command_dropped),
     .cfg            (cfg),
     .cfg_ready      (cfg_ready)
   );
diff -ruN a/rtl/rce_coder.sv b/rtl/rce_coder.sv
--- a/rtl/rce_coder.sv	2026-12-21 20:49:17.793565575 +0000
+++ b/rtl/rce_coder.sv	2026-12-21 21:01:44.920088665 +0000
@@ -35,7 +35,8 @@
 
   // status
   output logic [15:0]       frames,
-  output logic [21:0]       frame_words
+  output logic [21:0]       frame_words,
+  output logic              cmd_dropped
 );
 
   import rce_pkg::*;
@@ -72,29 +73,56 @@
   } state_t;
 
   // command queue, on the free clock so that no command is missed
-  command_t queue [2];
+  // A command that finds both entries taken and none leaving is dropped, so the
+  // count never passes 2. The store is credited with the dropped precinct's
+  // words through rd_skip, and the drop is reported as an overrun. A dropped
+  // frame_last goes to the last entry, so that the frame still ends with
+  // out_last, and a dropped frame_first goes to the next command taken.
+  command_t   queue [2];
+  command_t   cmd_in;
   logic [1:0] queue_count;
   logic       pop;
+  logic       drop;
+  logic       first_carry;
+
+  assign drop   = cmd_valid && (queue_count == 2'd2) && !pop;
+  assign cmd_in = '{base:         cmd.base,
+                    escape:       cmd.escape,
+                    body_words:   cmd.body_words,
+                    filler_words: cmd.filler_words,
+                    precinct:     cmd.precinct,
+                    frame_first:  cmd.frame_first || first_carry,
+                    frame_last:   cmd.frame_last};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       queue_count <= '0;
+      first_carry <= 1'b0;
+      cmd_dropped <= 1'b0;
     end else begin
-      queue_count <= queue_count + 2'(cmd_valid) - 2'(pop);
+      queue_count <= queue_count + 2'(cmd_valid && !drop) - 2'(pop);
+      if (drop) begin
+        first_carry <= first_carry || cmd.frame_first;
+      end else if (cmd_valid) begin
+        first_carry <= 1'b0;
+      end
+      cmd_dropped <= drop;
     end
   end
 
   always_ff @(posedge clk) begin
     if (pop) begin
-      queue[0] <= (cmd_valid && queue_count == 2'd1) ? cmd : queue[1];
+      queue[0] <= (cmd_valid && queue_count == 2'd1) ? cmd_in : queue[1];
       if (cmd_valid && queue_count == 2'd2) begin
-        queue[1] <= cmd;
+        queue[1] <= cmd_in;
       end
     end else if (cmd_valid) begin
       if (queue_count == 2'd0) begin
-        queue[0] <= cmd;
-      end else begin
-        queue[1] <= cmd;
+        queue[0] <= cmd_in;
+      end else if (queue_count == 2'd1) begin
+        queue[1] <= cmd_in;
+      end else if (cmd.frame_last) begin
+        queue[1].frame_last <= 1'b1;
       end
     end
   end
@@ -146,6 +174,9 @@
   logic                 word_valid;
   logic [63:0]          word_data;
   logic                 word_last;
+  logic                 body_full;
+  logic                 pipe_empty;
+  logic                 pad_issue;
 
   assign pop         = (state == IDLE) && (queue_count != 2'd0);
   assign word_end    = position[1:0] == 2'd3;
@@ -157,6 +188,11 @@
   assign go          = ((state == BODY) && credit_ok && (!word_end || body_final || word_ready))
                     || ((state == FLUSH) && credit_ok);
 
+  // A body that ends short of its header's count is padded with zero words in
+  // DRAIN, one a cycle within the credit, through the packer's pad word.
+  assign pipe_empty = !(s1_valid || s2_valid || s3_valid || s4_valid || chunk_valid);
+  assign pad_issue  = (state == DRAIN) && pipe_empty && !body_full && !(pad_pending && word_final) && credit_ok;
+
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
       state       <= IDLE;
@@ -169,6 +205,9 @@
       if (rd_valid) begin
         next_ready <= 1'b1;
       end
+      if (drop) begin
+        rd_skip <= 1'b1;
+      end
       case (state)
         IDLE: begin
           if (pop) begin
@@ -213,7 +252,7 @@
           end
         end
         DRAIN: begin
-          if (inflight == 3'd0) begin
+          if (inflight == 3'd0 && body_full) begin
             state <= (active.filler_words != '0) ? FILLER : IDLE;
           end
         end
@@ -655,6 +694,18 @@
 
   assign word_final = body_count + 16'd1 == active.body_words;
 
+  // The body is full once the header's count of words has been sent. The packer
+  // then drops every further body word, and out_last follows the count alone.
+  always_ff @(posedge gclk) begin
+    if (!rst_n) begin
+      body_full <= 1'b0;
+    end else if (state == HEADER) begin
+      body_full <= active.body_words == 16'd0;
+    end else if (body_word && word_final) begin
+      body_full <= 1'b1;
+    end
+  end
+
   // packer and port
 
   rce_packer u_packer (
@@ -667,6 +718,8 @@
     .chunk_end   (chunk_end),
     .chunk_last  (chunk_last),
     .word_final  (word_final),
+    .body_full   (body_full),
+    .pad_issue   (pad_issue),
     .word_valid  (word_valid),
     .word_data   (word_data),
     .word_last   (word_last),
@@ -684,17 +737,28 @@
   // checks
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(cmd_valid && queue_count == 2'd2 && !pop))
-        else $error("coder: command queue overflow");
+      assert (queue_count <= 2'd2)
+        else $error("coder: command queue count %0d", queue_count);
+    end
+  end
+
+  // Words made once the body is full are dropped, so the check counts the words pushed.
+  logic [15:0] body_pushed;
+
+  always_ff @(posedge gclk) begin
+    if (state == HEADER) begin
+      body_pushed <= '0;
+    end else if (body_word && !body_full) begin
+      body_pushed <= body_pushed + 16'd1;
     end
   end
 
   always_ff @(posedge gclk) begin
     if (rst_n) begin
-      if (state == DRAIN && inflight == 3'd0) begin
-        assert (body_count == active.body_words)
+      if (state == DRAIN && inflight == 3'd0 && body_full) begin
+        assert (body_pushed == active.body_words)
           else $error("coder: precinct %0d has %0d body words, command says %0d",
-                      active.precinct, body_count, active.body_words);
+                      active.precinct, body_pushed, active.body_words);
       end
     end
   end
diff -ruN a/rtl/rce_coef_store.sv b/rtl/rce_coef_store.sv
--- a/rtl/rce_coef_store.sv	2026-12-21 20:49:17.802075079 +0000
+++ b/rtl/rce_coef_store.sv	2026-12-21 20:49:47.209624739 +0000
@@ -357,6 +357,17 @@
 
   assign read_lead = words_read - words_written;
 
+  // the same lead, wide enough never to wrap in a check
+  logic signed [16:0] writer_lead;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      writer_lead <= '0;
+    end else begin
+      writer_lead <= writer_lead + 17'(write_go) - 17'(|read_hit) - (rd_skip ? 17'sd1024 : 17'sd0);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       words_written <= '0;
@@ -380,6 +391,8 @@
       end
       assert (!(word_done && write_pending))
         else $error("coefficient store: write of word %0d lost", write_addr);
+      assert (writer_lead <= 17'sd4096)
+        else $error("coefficient store: the writer leads the coder by %0d words", writer_lead);
     end
   end
 
diff -ruN a/rtl/rce_packer.sv b/rtl/rce_packer.sv
--- a/rtl/rce_packer.sv	2026-12-21 20:49:17.794163596 +0000
+++ b/rtl/rce_packer.sv	2026-12-21 20:49:29.750147093 +0000
@@ -18,6 +18,8 @@
   input  logic        chunk_end,
   input  logic        chunk_last,
   input  logic        word_final,
+  input  logic        body_full,
+  input  logic        pad_issue,
 
   // whole words
   input  logic        word_valid,
@@ -69,7 +71,7 @@
     end else if (pad_pending) begin
       emit      = 1'b1;
       emit_data = pack_bits;
-      emit_last = pad_last;
+      emit_last = pad_last && word_final;
       body_word = 1'b1;
     end else if (word_valid) begin
       emit      = 1'b1;
@@ -91,7 +93,9 @@
       pad_pending <= chunk_end && total[6] && (total[5:0] != 6'd0);
     end else if (pad_pending) begin
       pack_fill   <= '0;
-      pad_pending <= 1'b0;
+      pad_pending <= pad_issue;
+    end else begin
+      pad_pending <= pad_issue;
     end
   end
 
@@ -110,13 +114,19 @@
   end
 
   // FIFO
+  // A body word made once the body is full is written into the free entry at
+  // the write pointer and left there, so it is dropped and the next word
+  // overwrites it. The packing runs on, so the precinct's last chunk still
+  // leaves the packing empty.
   logic [64:0] fifo [DEPTH];
   logic [2:0]  write_pointer;
   logic [2:0]  read_pointer;
   logic        pop;
   logic        skid_valid;
+  logic        push;
 
-  assign pop = (fifo_count != 4'd0) && !skid_valid;
+  assign pop  = (fifo_count != 4'd0) && !skid_valid;
+  assign push = emit && !(body_word && body_full);
 
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
@@ -124,9 +134,9 @@
       read_pointer  <= '0;
       fifo_count    <= '0;
     end else begin
-      write_pointer <= write_pointer + 3'(emit);
+      write_pointer <= write_pointer + 3'(push);
       read_pointer  <= read_pointer + 3'(pop);
-      fifo_count    <= fifo_count + 4'(emit) - 4'(pop);
+      fifo_count    <= fifo_count + 4'(push) - 4'(pop);
     end
   end
 
@@ -203,6 +213,8 @@
     if (rst_n) begin
       assert (!(emit && fifo_count == 4'(DEPTH) && !pop))
         else $error("packer: output FIFO overflow");
+      assert (!(pad_issue && (chunk_valid || word_valid)))
+        else $error("packer: pad word meets a chunk or a whole word");
       assert (!(word_valid && (chunk_valid || pad_pending)))
         else $error("packer: whole word meets a chunk");
       assert (!(chunk_valid && chunk_len > 7'd56))
