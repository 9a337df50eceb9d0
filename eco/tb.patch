diff -ruN a/tb/cepheus_rce_tb.sv b/tb/cepheus_rce_tb.sv
--- a/tb/cepheus_rce_tb.sv
+++ b/tb/cepheus_rce_tb.sv
@@ -41,6 +41,7 @@
   localparam logic [15:0] STATUS_REFUSED = 16'h0002;
   localparam logic [15:0] STATUS_BUSY = 16'h0004;
   localparam logic [15:0] STATUS_READY = 16'h0008;
+  localparam logic [15:0] STATUS_OVERRUN = 16'h0010;
 
   typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_PLANNED} ready_mode_t;
 
@@ -104,18 +105,26 @@
   // run state
   string test_name = "";
   string case_folder = "";
+  string case_name = "";
   int failures = 0;
   bit finished = 1'b0;
   realtime clk_half_ns = 0.444;
   real period_ns = 0.888;
 
+  // phases of a run, test_name naming the one in progress
+  string run_name = "";
+  string phase_label = "";
+  realtime phase_origin = 0.0;
+  int phase_failures = 0;
+
   task automatic fail(input string message);
     failures++;
-    if (failures <= MAX_REPORTS) begin
-      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
+    phase_failures++;
+    if (phase_failures <= MAX_REPORTS) begin
+      $display("BENCH ERROR %0.3f ns: %s%s", $realtime, phase_label, message);
     end
-    if (failures == MAX_REPORTS) begin
-      $display("BENCH ERROR further errors are counted but not printed");
+    if (phase_failures == MAX_REPORTS) begin
+      $display("BENCH ERROR %sfurther errors are counted but not printed", phase_label);
     end
   endtask
 
@@ -198,6 +207,13 @@
   int stall_count [MAX_WINDOWS];
   int stall_plan [MAX_WINDOWS];
   int stall_piece [MAX_WINDOWS];
+  int stall_skip [MAX_WINDOWS];
+  int stall_end_cycle [MAX_WINDOWS];
+  realtime window_end_ns [MAX_WINDOWS];
+  bit window_beyond [MAX_WINDOWS];
+  bit window_exempt [MAX_WINDOWS];
+  bit window_corrupt [MAX_WINDOWS];
+  bit frame_beyond [MAX_FRAMES];
 
   function automatic logic [15:0] setting(input int frame, input logic [7:0] address);
     return setting_memory[frame * 16 + int'(address)];
@@ -219,6 +235,14 @@
     return int'(ladder[14:8]);
   endfunction
 
+  // The overrun runs reuse the two default frames of case ring.
+  function automatic string case_of(input string test);
+    case (test)
+      "stallmax", "overrun", "overrun_long", "overrun_resets": return "ring";
+      default: return test;
+    endcase
+  endfunction
+
   function automatic bit file_exists(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -231,7 +255,7 @@
 
   task automatic load_case();
     string name;
-    name = {case_folder, "/", test_name};
+    name = {case_folder, "/", case_name};
     foreach (meta_memory[index]) meta_memory[index] = '0;
     if (!file_exists({name, "/meta.hex"}) || !file_exists({name, "/settings.hex"}) ||
         !file_exists({name, "/pixels.hex"}) || !file_exists({name, "/words.hex"})) begin
@@ -277,6 +301,7 @@
       int stop = index + frame_word_count[frame];
       int precincts = frame_height[frame] / 4;
       int precinct = 0;
+      frame_beyond[frame] = 1'b0;
       while (index < stop) begin
         logic [63:0] word = word_memory[index][63:0];
         int body;
@@ -291,6 +316,12 @@
         stall_count[window_count] = 0;
         stall_plan[window_count] = 0;
         stall_piece[window_count] = 1;
+        stall_skip[window_count] = 0;
+        stall_end_cycle[window_count] = -1;
+        window_end_ns[window_count] = 0.0;
+        window_beyond[window_count] = 1'b0;
+        window_exempt[window_count] = 1'b0;
+        window_corrupt[window_count] = 1'b0;
         word_window[index] = window_count;
         word_kind[index] = 0;
         index++;
@@ -636,7 +667,9 @@
       parse_body_left--;
       body_store.push_back(word);
       if (parse_body_left == 0) begin
-        decode_body(parse_frame, parse_precinct);
+        if (!parse_body_exempt) begin
+          decode_body(parse_frame, parse_precinct);
+        end
       end
     end else if (parse_precinct >= 0 && word == FILLER) begin
       parse_filler++;
@@ -676,8 +709,19 @@
     end
   endtask
 
+  // frames with a stall past a limit
+  int frame_taken = 0;
+  bit frame_lost = 1'b0;
+  int closed_windows = 0;
+  bit parse_body_exempt = 1'b0;
+  bit design_assertions_off = 1'b0;
+
   task automatic take_word(input logic last, input logic [63:0] word);
+    int window;
+    int stop;
+    bit compare;
     words_taken++;
+    parse_body_exempt = 1'b0;
     if (tall_open) begin
       parse_word(last, word);
       return;
@@ -686,20 +730,74 @@
       fail($sformatf("extra output word %0h_%016h after the expected stream", last, word));
       return;
     end
-    if ({last, word} !== word_memory[expect_index]) begin
-      int window = word_window[expect_index];
-      string kind;
-      kind = (word_kind[expect_index] == 0) ? "header" : (word_kind[expect_index] == 1) ? "body word" : "filler word";
-      fail($sformatf("frame %0d precinct %0d %s (stream word %0d, word %0d of its precinct): got %0h_%016h, model %0h_%016h",
-                     expect_frame, window_precinct[window], kind, expect_index, expect_index - window_first_word[window],
-                     last, word, word_memory[expect_index][64], word_memory[expect_index][63:0]));
+    window = word_window[expect_index];
+    stop = frame_word_base[expect_frame] + frame_word_count[expect_frame];
+    compare = 1'b1;
+    frame_taken++;
+
+    // In a frame with a stall beyond the limits, a body that changed its length moves every later word.
+    // The rest of the frame is then not compared, and the frame's length is checked at out_last.
+    if (frame_beyond[expect_frame] && !frame_lost && ((expect_index == stop - 1) != last)) begin
+      fail($sformatf("frame %0d: out_last is %b on its word %0d, the model's frame has %0d words", expect_frame, last,
+                     frame_taken - 1, frame_word_count[expect_frame]));
+      frame_lost = 1'b1;
+    end
+    if (frame_lost) begin
       frame_bad[expect_frame] = 1'b1;
+      parse_body_exempt = 1'b1;
+      parse_word(last, word);
+      if (!last) begin
+        if (expect_index < stop - 1) begin
+          expect_index++;
+        end
+        return;
+      end
+      $display("BENCH frame %0d: %0d words, the model's frame has %0d", expect_frame, frame_taken,
+               frame_word_count[expect_frame]);
+      if (frame_taken != frame_word_count[expect_frame]) begin
+        fail($sformatf("frame %0d has %0d words, the model's has %0d", expect_frame, frame_taken,
+                       frame_word_count[expect_frame]));
+      end
+      expect_index = stop - 1;
+      compare = 1'b0;
+    end
+
+    if (compare) begin
+      if ({last, word} !== word_memory[expect_index] && window_exempt[window] && word_kind[expect_index] == 1 &&
+          last === word_memory[expect_index][64]) begin
+        // body word beyond the limits, not compared
+        if (!window_corrupt[window]) begin
+          $display("BENCH note: frame %0d precinct %0d differs from the model from body word %0d on", expect_frame,
+                   window_precinct[window], expect_index - window_first_word[window]);
+        end
+        window_corrupt[window] = 1'b1;
+      end else if ({last, word} !== word_memory[expect_index]) begin
+        string kind;
+        kind = (word_kind[expect_index] == 0) ? "header" : (word_kind[expect_index] == 1) ? "body word" : "filler word";
+        fail($sformatf("frame %0d precinct %0d %s (stream word %0d, word %0d of its precinct): got %0h_%016h, model %0h_%016h",
+                       expect_frame, window_precinct[window], kind, expect_index, expect_index - window_first_word[window],
+                       last, word, word_memory[expect_index][64], word_memory[expect_index][63:0]));
+        frame_bad[expect_frame] = 1'b1;
+        if (frame_beyond[expect_frame] && word_kind[expect_index] != 1) begin
+          frame_lost = 1'b1;
+        end
+      end
+      parse_body_exempt = window_exempt[window] && window_corrupt[window];
+      parse_word(last, word);
     end
-    parse_word(last, word);
     expect_index++;
-    if (expect_frame < frame_count && expect_index == frame_word_base[expect_frame] + frame_word_count[expect_frame]) begin
+    if (expect_frame < frame_count && expect_index == stop) begin
       frame_complete[expect_frame] = 1'b1;
       expect_frame++;
+      frame_taken = 0;
+      frame_lost = 1'b0;
+      if (design_assertions_off) begin
+        design_assertions(1'b1);
+      end
+    end
+    while (closed_windows < window_count && window_first_word[closed_windows] + window_words[closed_windows] <= expect_index) begin
+      window_end_ns[closed_windows] = $realtime;
+      closed_windows++;
     end
   endtask
 
@@ -707,7 +805,27 @@
   task automatic skip_to_frame(input int frame);
     expect_index = frame_word_base[frame];
     expect_frame = frame;
+    frame_taken = 0;
+    frame_lost = 1'b0;
     parse_start(frame);
+    closed_windows = 0;
+    while (closed_windows < window_count && window_first_word[closed_windows] < expect_index) begin
+      closed_windows++;
+    end
+  endtask
+
+  // The design's own checks stop a run at an overwrite in the store, so they are off from a
+  // beyond-limit stall to the end of its frame. Verilator switches every assertion of the model, the
+  // bench's port rules included, and the monitors' own checks of the same rules go on.
+  task automatic design_assertions(input bit on);
+    if (on) begin
+      $asserton(0, dut);
+      $display("BENCH note: design assertions on again at %0.3f ns", $realtime);
+    end else begin
+      $assertoff(0, dut);
+      $display("BENCH note: design assertions off at %0.3f ns, for a stall beyond the limits", $realtime);
+    end
+    design_assertions_off = !on;
   endtask
 
   // out_ready, kept inside the stall limits
@@ -750,6 +868,9 @@
           piece_left = 0;
           gap_left = 0;
         end
+        if (expect_index - window_first_word[window] < stall_skip[window]) begin
+          return 1'b1;
+        end
         if (piece_left > 0) begin
           piece_left--;
           return 1'b0;
@@ -783,7 +904,13 @@
       if (stall_count[window] >= window_limit[window]) begin
         ready = 1'b1;
       end else begin
+        if (window_beyond[window] && !design_assertions_off) begin
+          design_assertions(1'b0);
+        end
         stall_count[window]++;
+        if (stall_count[window] == stall_plan[window]) begin
+          stall_end_cycle[window] = int'(cycle);
+        end
       end
     end
     out_ready = ready;
@@ -921,8 +1048,10 @@
   // register model of the ring side
   logic [15:0] shadow [0:255];
   logic [15:0] held_target_lo = 16'h1000;
-  logic [1:0] sticky = 2'b00;
+  // sticky bits: 0 marker, 1 refused, 2 overrun (STATUS bit 4)
+  logic [2:0] sticky = 3'b000;
   bit marker_known = 1'b1;
+  bit overrun_known = 1'b1;
   realtime last_write_ns = 0.0;
 
   function automatic logic [15:0] register_default(input logic [7:0] address);
@@ -947,9 +1076,14 @@
       shadow[address] = register_default(8'(address));
     end
     held_target_lo = 16'h1000;
-    sticky = 2'b00;
+    sticky = 3'b000;
+    overrun_known = 1'b1;
   endtask
 
+  function automatic logic [15:0] status_value();
+    return {11'd0, sticky[2], 2'b00, sticky[1:0]};
+  endfunction
+
   function automatic int shadow_target();
     return int'({shadow[REG_TARGET_HI][5:0], shadow[REG_TARGET_LO]});
   endfunction
@@ -972,6 +1106,8 @@
   int stop_row = -1;
   bit markers_run = 1'b0;
   bit gaps_run = 1'b0;
+  bit overrun_marker_run = 1'b0;
+  bit stop_request = 1'b0;
   int line_blanking = 0;
   int frame_blanking = 0;
   logic [31:0] pixel_seed = 32'h600D_CAFE;
@@ -1000,6 +1136,9 @@
         eof = 1'b0;
       end
     end
+    if (overrun_marker_run && frame == 0 && row == 1 && column == 100) begin
+      eol = 1'b1;
+    end
     return {sof, sol, eol, eof};
   endfunction
 
@@ -1050,7 +1189,7 @@
       end
       for (int row = 0; row < frame_height[frame]; row++) begin
         for (int column = 0; column < COLUMNS; column++) begin
-          if (frame == stop_frame && row == stop_row) begin
+          if ((frame == stop_frame && row == stop_row) || stop_request) begin
             return;
           end
           repeat (gap_before(row, column)) idle_pixel();
@@ -1097,7 +1236,10 @@
           refused = 1'b1;
         end
       end
-      REG_STATUS: sticky = sticky & ~value[1:0];
+      REG_STATUS: begin
+        sticky = sticky & ~{value[4], value[1:0]};
+        overrun_known |= value[4];
+      end
       default: begin
         if (address >= REG_WEIGHT0 && address <= REG_WEIGHT4) begin
           shadow[address] = value;
@@ -1111,7 +1253,7 @@
     if (address < 8'h10) begin
       expected = shadow[address];
     end else if (address == REG_STATUS) begin
-      expected = {14'd0, sticky};
+      expected = status_value();
       mask = status_mask();
     end else if (address <= REG_LOOP_MAX) begin
       mask = 16'h0000;
@@ -1119,7 +1261,7 @@
   endtask
 
   function automatic logic [15:0] status_mask();
-    return marker_known ? 16'h0003 : 16'h0002;
+    return (marker_known ? 16'h0003 : 16'h0002) | (overrun_known ? STATUS_OVERRUN : 16'h0000);
   endfunction
 
   task automatic settle();
@@ -1140,7 +1282,8 @@
   typedef enum int {
     STEP_WRITE, STEP_READ, STEP_READ_SHADOW, STEP_STATUS, STEP_FRAMES, STEP_SIZE_LO, STEP_SIZE_HI, STEP_LOOP_MAX,
     STEP_READY, STEP_MARKER_SET, STEP_SETTLE, STEP_WAIT, STEP_PROGRAM, STEP_PROGRAM_GEOMETRY, STEP_SETTINGS_DONE, STEP_BURST,
-    STEP_RING_RESET
+    STEP_RING_RESET, STEP_RING_RESET_SPAN, STEP_OVERRUN_SET, STEP_OVERRUN_UNKNOWN, STEP_OVERRUN_SEEN,
+    STEP_CLEAR_AFTER_STALL, STEP_RACE_CLEAR
   } step_kind_t;
 
   typedef struct {
@@ -1286,6 +1429,8 @@
   endtask
 
   // Ring reset with a packet that must be dropped; the next step starts in the first cycle after the release ends.
+  realtime ring_release_ns = 0.0;
+
   task automatic ring_reset_sequence();
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
@@ -1297,10 +1442,128 @@
     ring_in_valid = 1'b0;
     repeat (3) @(negedge ring_clk);
     ring_rst_n = 1'b1;
+    ring_release_ns = $realtime;
     @(negedge ring_clk);
     shadow_defaults();
   endtask
 
+  // Ring reset held until a window has been sent, so that its overruns are made while the ring is in reset.
+  task automatic ring_reset_span(input int window);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_in_valid = 1'b1;
+    ring_in_data = {OP_READ, 6'd0, REG_ID};
+    @(negedge ring_clk);
+    ring_in_data = 16'h0000;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    while (window_end_ns[window] == 0.0) begin
+      @(negedge ring_clk);
+    end
+    ring_rst_n = 1'b1;
+    ring_release_ns = $realtime;
+    @(negedge ring_clk);
+    shadow_defaults();
+    overrun_known = 1'b0;
+  endtask
+
+  // After the windows of a stall past a limit, a changed body must have set STATUS.overrun, within 50 ns of
+  // the last overwrite or 60 ns of a ring reset's release. A body that matches may still have been
+  // overwritten with equal values, so the bit is then not judged until the next clear.
+  int corrupt_windows = 0;
+
+  task automatic overrun_seen(input int window);
+    int last = window;
+    bit corrupt = 1'b0;
+    realtime ready_ns;
+    while (last + 1 < window_count && window_frame[last + 1] == window_frame[window] && window_exempt[last + 1]) begin
+      last++;
+    end
+    while (window_end_ns[last] == 0.0) begin
+      @(negedge ring_clk);
+    end
+    ready_ns = window_end_ns[last] + 50.0;
+    if (ready_ns < ring_release_ns + 60.0) begin
+      ready_ns = ring_release_ns + 60.0;
+    end
+    while ($realtime < ready_ns) begin
+      @(negedge ring_clk);
+    end
+    for (int index = window; index <= last; index++) begin
+      corrupt |= window_corrupt[index];
+    end
+    corrupt_windows += corrupt;
+    if (corrupt) begin
+      sticky[2] = 1'b1;
+      overrun_known = 1'b1;
+      $display("BENCH frame %0d precincts %0d to %0d: overwritten, so STATUS.overrun must be set", window_frame[window],
+               window_precinct[window], window_precinct[last]);
+    end else if (!sticky[2]) begin
+      overrun_known = 1'b0;
+      $display("BENCH frame %0d precincts %0d to %0d: intact, STATUS.overrun not judged until the next clear",
+               window_frame[window], window_precinct[window], window_precinct[last]);
+    end
+  endtask
+
+  // A clear of STATUS.overrun whose data word reaches the node a few cycles after a planned stall has
+  // ended. The stall's first overwrite is then made, but its transfer cannot yet have set the bit.
+  localparam int CLEAR_DELAY = 6;
+
+  task automatic clear_after_stall(input int window, input string what);
+    logic [15:0] expected;
+    logic [15:0] mask;
+    bit refused;
+    int unsigned responses_before;
+    predict_write(REG_STATUS, STATUS_OVERRUN, expected, mask, refused);
+    mask &= ~STATUS_OVERRUN;
+    responses_before = ring_responses;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data = {OP_WRITE, 6'd0, REG_STATUS};
+    do begin
+      @(negedge ring_clk);
+      ring_seed = scramble(ring_seed);
+      ring_in_valid = 1'b0;
+      ring_in_data = ring_seed[15:0];
+    end while (stall_end_cycle[window] < 0 || int'(cycle) < stall_end_cycle[window] + CLEAR_DELAY);
+    ring_in_valid = 1'b1;
+    ring_in_data = STATUS_OVERRUN;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    repeat (2) @(negedge ring_clk);
+    last_write_ns = $realtime;
+    if (ring_responses != responses_before + 1) begin
+      fail($sformatf("%s: no response to the clear", what));
+    end else if ((ring_response_data & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: clear of STATUS.overrun answered %04h, expected %04h (mask %04h)", what, ring_response_data,
+                     expected, mask));
+    end
+  endtask
+
+  // Clears in an overrun stream, five ring cycles apart, so that six of them meet every cycle of a
+  // status round. A clear that meets an overrun in its own cycle answers with the bit still set.
+  int race_clears = 0;
+  int race_hits = 0;
+
+  task automatic race_clear(input string what);
+    logic [15:0] expected;
+    logic [15:0] mask;
+    logic [15:0] response;
+    bit refused;
+    predict_write(REG_STATUS, STATUS_OVERRUN, expected, mask, refused);
+    overrun_known = 1'b0;
+    mask &= ~STATUS_OVERRUN;
+    ring_access(OP_WRITE, REG_STATUS, STATUS_OVERRUN, 0, response);
+    last_write_ns = $realtime;
+    race_clears++;
+    race_hits += (response[4] === 1'b1);
+    if ((response & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: clear of STATUS.overrun answered %04h, expected %04h (mask %04h)", what, response, expected,
+                     mask));
+    end
+  endtask
+
   task automatic run_step(input ring_step_t step);
     logic [1:0] operation = OP_READ;
     logic [7:0] address = step.address;
@@ -1319,6 +1582,15 @@
       STEP_SETTINGS_DONE: settings_done_step(step.number);
       STEP_BURST: drive_burst(step.number, int'(step.value), step.mask[0]);
       STEP_RING_RESET: ring_reset_sequence();
+      STEP_RING_RESET_SPAN: ring_reset_span(step.number);
+      STEP_OVERRUN_SET: begin
+        sticky[2] = 1'b1;
+        overrun_known = 1'b1;
+      end
+      STEP_OVERRUN_UNKNOWN: overrun_known = 1'b0;
+      STEP_OVERRUN_SEEN: overrun_seen(step.number);
+      STEP_CLEAR_AFTER_STALL: clear_after_stall(step.number, step.what);
+      STEP_RACE_CLEAR: race_clear(step.what);
       default: begin
         ring_seed = scramble(ring_seed);
         data = ring_seed[15:0];
@@ -1330,7 +1602,7 @@
           end
           STEP_READ_SHADOW: expected = shadow[address];
           STEP_STATUS: begin
-            expected = {14'd0, sticky} | step.value;
+            expected = status_value() | step.value;
             mask = status_mask() | step.mask;
           end
           STEP_FRAMES: expected = 16'(frames_done);
@@ -1480,6 +1752,65 @@
     return best;
   endfunction
 
+  function automatic int window_of(input int frame, input int precinct);
+    for (int window = 0; window < window_count; window++) begin
+      if (window_frame[window] == frame && window_precinct[window] == precinct) begin
+        return window;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int window_body(input int window);
+    logic [63:0] header = word_memory[window_first_word[window]][63:0];
+    return header[55] ? 0 : int'(header[15:0]);
+  endfunction
+
+  // One stall of the given length, from body word skip of the window on.
+  task automatic plan_window(input int window, input int cycles, input int skip);
+    stall_plan[window] = cycles;
+    stall_piece[window] = cycles;
+    stall_skip[window] = skip;
+  endtask
+
+  // A stall past the window's limit. Its body is not compared, nor are the bodies of the frame's later
+  // windows when the stall is longer than 1,024 cycles, since the coder is then late for them too.
+  task automatic plan_beyond(input int frame, input int precinct, input int cycles, input int skip);
+    int window = window_of(frame, precinct);
+    if (window < 0) begin
+      abort_run($sformatf("frame %0d has no precinct %0d", frame, precinct));
+    end
+    $display("BENCH note: frame %0d precinct %0d is stalled %0d cycles from body word %0d on, beyond its limit of %0d",
+             frame, precinct, cycles, skip, window_limit[window]);
+    plan_window(window, cycles, skip);
+    window_limit[window] = cycles;
+    window_beyond[window] = 1'b1;
+    frame_beyond[frame] = 1'b1;
+    for (int later = window; later < window_count && window_frame[later] == frame; later++) begin
+      if (later == window || cycles > 1024) begin
+        window_exempt[later] = 1'b1;
+      end
+    end
+  endtask
+
+  // A frame sent again after a core reset starts with no plan.
+  task automatic clear_frame_plan(input int frame);
+    frame_beyond[frame] = 1'b0;
+    for (int window = 0; window < window_count; window++) begin
+      if (window_frame[window] == frame) begin
+        stall_count[window] = 0;
+        stall_plan[window] = 0;
+        stall_skip[window] = 0;
+        stall_end_cycle[window] = -1;
+        window_end_ns[window] = 0.0;
+        window_limit[window] = (window_precinct[window] == frame_height[frame] / 4 - 2) ? 16 : 1024;
+        window_beyond[window] = 1'b0;
+        window_exempt[window] = 1'b0;
+        window_corrupt[window] = 1'b0;
+      end
+    end
+  endtask
+
   task automatic check_stall_plan();
     for (int window = 0; window < window_count; window++) begin
       if (stall_plan[window] > 0) begin
@@ -1555,11 +1886,55 @@
         ready_mode_late = READY_RANDOM;
       end
       "noise": ;
+      "stallmax": begin
+        // every precinct at its limit in one piece, P-2's close to its last body word
+        for (int window = 0; window < window_count; window++) begin
+          if (window_limit[window] == 16) begin
+            plan_window(window, 16, (window_body(window) > 18) ? window_body(window) - 18 : 0);
+          end else begin
+            plan_window(window, 1024, 0);
+          end
+        end
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
+      "overrun": begin
+        // The two stalls sit at the store's margin for these frames. From body word 485 of frame 0's P-2,
+        // 60 cycles are the fewest that overwrite (two words). From body word 478 of frame 1's, 94 cycles
+        // are one short of the first overwrite.
+        check_overrun_case();
+        overrun_marker_run = 1'b1;
+        push_write(REG_LADDER, 16'h2800, "LADDER with delta 0 before the overrun");
+        plan_beyond(0, frame_height[0] / 4 - 2, 60, 485);
+        plan_beyond(1, frame_height[1] / 4 - 2, 94, 478);
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
+      "overrun_long": begin
+        check_overrun_case();
+        plan_beyond(0, 2, 6000, 0);
+        plan_beyond(1, frame_height[1] / 4 - 2, 800, 0);
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
+      "overrun_resets": begin
+        check_overrun_case();
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
     ring_sync();
   endtask
 
+  // The overrun runs expect two 32-row frames with the same settings, whose P-2 bodies the stalls fit.
+  task automatic check_overrun_case();
+    if (frame_count != 2 || frame_height[0] != 32 || !same_settings(0, 1) ||
+        window_body(window_of(0, 6)) != 503 || window_body(window_of(1, 6)) != 495) begin
+      abort_run($sformatf("case %s is not the one the stalls of run %s were placed for", case_name, test_name));
+    end
+  endtask
+
   task automatic prepare_smalltarget();
     int height = int'(setting(0, REG_HEIGHT));
     int precincts = height / 4;
@@ -1646,6 +2021,8 @@
     push_write(REG_STATUS, 16'h0000, "STATUS write of zero");
     push_write(REG_STATUS, STATUS_MARKER, "STATUS write of the marker bit");
     push_status(16'h0000, 16'h0000, "refused flag kept");
+    push_write(REG_STATUS, STATUS_OVERRUN, "STATUS write of the overrun bit");
+    push_status(16'h0000, 16'h0000, "refused flag kept by a clear of overrun");
     push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
     push_status(16'h0000, 16'h0000, "refused flag cleared");
 
@@ -1759,6 +2136,51 @@
           ring_sync();
         end
       end
+      "overrun": begin
+        int first = window_of(0, frame_height[0] / 4 - 2);
+        int second = window_of(1, frame_height[1] / 4 - 2);
+
+        // marker and refused set, overrun clear
+        wait (drive_position >= position(0, 1, 100));
+        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS + 64.0 * period_ns), "");
+        push_step(STEP_MARKER_SET, 8'h00, 16'h0000, 16'h0000, 0, "");
+        push_status(16'h0000, 16'h0000, "marker and refused before the overrun");
+        ring_sync();
+
+        // a clear written after frame 0's overwrite, before it can reach the bit
+        wait (expect_index >= window_first_word[first]);
+        push_step(STEP_CLEAR_AFTER_STALL, REG_STATUS, STATUS_OVERRUN, 16'h0000, first, "clear just after the overwrite");
+        push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, first, "");
+        push_status(16'h0000, 16'h0000, "overrun after a clear that met it");
+        push_write(REG_STATUS, STATUS_MARKER | STATUS_REFUSED, "clearing marker and refused");
+        push_status(16'h0000, 16'h0000, "overrun kept by a clear of the other bits");
+        push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after it was read");
+        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+        push_status(16'h0000, 16'h0000, "overrun cleared");
+        ring_sync();
+
+        // frame 1 stops one cycle short of an overwrite
+        wait (expect_index >= window_first_word[second]);
+        push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, second, "");
+        push_status(16'h0000, 16'h0000, "overrun after a stall just short of an overwrite");
+        push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after the second stall");
+        push_status(16'h0000, 16'h0000, "overrun cleared after the second stall");
+        ring_sync();
+      end
+      "overrun_long": begin
+        int windows [2];
+        windows[0] = window_of(0, 2);
+        windows[1] = window_of(1, frame_height[1] / 4 - 2);
+        foreach (windows[index]) begin
+          wait (expect_index >= window_first_word[windows[index]]);
+          push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, windows[index], "");
+          push_status(16'h0000, 16'h0000, $sformatf("overrun after the long stall of frame %0d", index));
+          push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after it was read");
+          push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+          push_status(16'h0000, 16'h0000, "overrun cleared");
+          ring_sync();
+        end
+      end
       default: ;
     endcase
   endtask
@@ -1865,42 +2287,251 @@
     end
   endtask
 
-  // watchdog, in clk cycles, scaled from the case
+  // Core reset in an overrun stream, then a ring reset across an overrun and one after it. Frame 0 is
+  // stalled far past P-2's limit, and clears meet the stream until one answers with the bit set. The
+  // core reset then falls in the stream, with overruns on their way to the ring side, and the bit must
+  // keep its value. Frame 0 is sent again with a small overrun in P-2 while the ring is in reset, which
+  // must be reported after the release. A ring reset in frame 1 must clear the bit for good.
+  task automatic run_overrun_resets();
+    int second_last = frame_height[0] / 4 - 2;
+    int window = window_of(0, second_last);
+
+    // clears in the stream, then the core reset
+    plan_beyond(0, second_last, 800, 0);
+    fork
+      run_frames(0, 0);
+      begin
+        wait (stall_count[window] >= 300);
+        push_step(STEP_OVERRUN_UNKNOWN, 8'h00, 16'h0000, 16'h0000, 0, "");
+        repeat (12) begin
+          push_step(STEP_RACE_CLEAR, REG_STATUS, STATUS_OVERRUN, 16'h0000, 0, "clear in an overrun stream");
+        end
+        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 50, "");
+        push_step(STEP_OVERRUN_SET, 8'h00, 16'h0000, 16'h0000, 0, "");
+        push_status(16'h0000, 16'h0000, "overrun in an overrun stream");
+        ring_sync();
+        stop_request = 1'b1;
+      end
+    join
+    if (stall_count[window] >= stall_plan[window]) begin
+      fail($sformatf("the core reset came after the stall of frame 0 precinct %0d had ended", second_last));
+    end
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    stop_request = 1'b0;
+    skip_to_frame(0);
+    clear_frame_plan(0);
+    if (design_assertions_off) begin
+      design_assertions(1'b1);
+    end
+    repeat (22) @(negedge clk);
+    rst_n = 1'b1;
+    push_status(16'h0000, 16'h0000, "overrun kept through the core reset");
+
+    // a frame marker in the first cycle after the reset ends must be ignored
+    repeat (2) idle_pixel();
+    drive_loose_pixels(2);
+    push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
+    push_status(16'h0000, STATUS_BUSY, "overrun after the core reset");
+    push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after the core reset");
+    push_step(STEP_READY, REG_STATUS, 16'h0000, 16'h0000, 0, "after the core reset");
+    ring_sync();
+
+    // frame 0 again, with its overrun made in a ring reset
+    plan_beyond(0, second_last, 100, 485);
+    fork
+      send_frames(0, 0);
+      begin
+        wait (expect_index >= window_first_word[window]);
+        push_status(16'h0000, 16'h0000, "no overrun after the core reset");
+        push_step(STEP_RING_RESET_SPAN, 8'h00, 16'h0000, 16'h0000, window, "");
+        push_status(16'h0000, 16'h0000, "first access after a ring reset with an overrun in it");
+        push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, window, "");
+        push_status(16'h0000, 16'h0000, "overrun made in the ring reset");
+        push_shadow_reads("register after the ring reset");
+        ring_sync();
+      end
+    join
+
+    // frame 1, with a ring reset while the bit is set
+    settings_done = 1;
+    fork
+      send_frames(1, 1);
+      begin
+        wait (drive_frame == 1 && drive_row >= 2);
+        push_step(STEP_RING_RESET, 8'h00, 16'h0000, 16'h0000, 0, "");
+        push_status(16'h0000, 16'h0000, "first access after a ring reset that cleared the overrun");
+        push_shadow_reads("register after the second ring reset");
+        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+        push_status(16'h0000, 16'h0000, "overrun still clear after the ring reset");
+        ring_sync();
+      end
+    join
+    wait_output(1);
+  endtask
+
+  // watchdog, in clk cycles of a phase, scaled from the case
   initial begin
-    int limit;
     wait (frame_count > 0);
-    limit = 2 * total_pixels + 80000;
-    repeat (limit) @(posedge clk);
-    if (!finished) begin
-      abort_run($sformatf("watchdog: run still going after %0d cycles, %0d of %0d words received", limit,
-                          expect_index, expect_end));
+    forever begin
+      @(posedge clk);
+      if (cycle >= 2 * total_pixels + 80000 && !finished) begin
+        abort_run($sformatf("watchdog: run still going after %0d cycles, %0d of %0d words received", cycle,
+                            expect_index, expect_end));
+      end
     end
   end
 
-  initial begin
+  // Every phase starts from the values that the bench's variables are declared with, and its times count
+  // from its origin.
+  task automatic phase_defaults();
+    // ports
+    {pix_valid, pix_data, pix_sol, pix_eol, pix_sof, pix_eof} = '0;
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    ft_in_valid = 1'b0;
+    ft_in_data = '0;
+    out_ready = 1'b0;
+
+    // reset history and feedthrough
+    cycle = 0;
+    reset_history = '0;
+    judging = 1'b0;
     foreach (ft_pipe[stage]) ft_pipe[stage] = '0;
+    ft_words_checked = 0;
+    ft_latency_max = 0;
+    ft_density = 128;
+    ft_previous_out = '0;
+    ft_hold_known = 1'b0;
+    ft_seed = 32'h1357_9BDF;
+    ft_extra = '0;
+
+    // coded output and its parser
+    expect_index = 0;
+    expect_frame = 0;
+    words_taken = 0;
     foreach (frame_bad[frame]) begin
       frame_bad[frame] = 1'b0;
       frame_complete[frame] = 1'b0;
       frame_percent[frame] = 0.0;
     end
+    frames_done = 0;
+    last_frame_words = 0;
+    escapes_seen = 0;
+    tall_open = 1'b0;
+    body_store.delete();
+    body_position = 0;
+    body_overrun = 1'b0;
+    bodies_decoded = 0;
+    frame_taken = 0;
+    frame_lost = 1'b0;
+    closed_windows = 0;
+    parse_body_exempt = 1'b0;
+    if (design_assertions_off) begin
+      design_assertions(1'b1);
+    end
+
+    // out_ready
+    ready_mode = READY_HIGH;
+    ready_mode_late = READY_HIGH;
+    ready_switch_index = 0;
+    ready_seed = 32'h2468_ACE1;
+    piece_left = 0;
+    low_run = 0;
+    gap_left = 0;
+    planned_window = -1;
+    previous_stall = 1'b0;
+    previous_word = '0;
+
+    // ring monitor and register model
+    ring_reset_history = '0;
+    ring_phase_data = 1'b0;
+    ring_own_packet = 1'b0;
+    ring_expect_valid = 1'b0;
+    ring_expect_own_data = 1'b0;
+    ring_expect_word = '0;
+    ring_presented = '0;
+    ring_responses = 0;
+    ring_response_data = '0;
+    ring_response_log.delete();
+    ring_seed = 32'h0BAD_F00D;
     shadow_defaults();
-    if (!$value$plusargs("test=%s", test_name)) begin
-      abort_run("no +test=NAME given");
-    end
-    if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "tests/cases";
-    end
+    marker_known = 1'b1;
+    last_write_ns = phase_origin;
+    ring_release_ns = phase_origin;
+
+    // pixel input
+    drive_frame = -1;
+    drive_row = -1;
+    drive_position = -1;
+    pixel_cycles = 0;
+    settings_done = -1;
+    stop_frame = -1;
+    stop_row = -1;
+    markers_run = 1'b0;
+    gaps_run = 1'b0;
+    overrun_marker_run = 1'b0;
+    stop_request = 1'b0;
+    line_blanking = 0;
+    frame_blanking = 0;
+    pixel_seed = 32'h600D_CAFE;
+
+    // ring agent and overrun counts
+    ring_queue.delete();
+    burst_words.delete();
+    burst_answers.delete();
+    size_low = '0;
+    loop_max = -1;
+    corrupt_windows = 0;
+    race_clears = 0;
+    race_hits = 0;
+  endtask
+
+  // A later phase waits until both clocks stand as they did at time 0, so that its ring accesses meet the
+  // same clk edges as in the phase's own run.
+  task automatic wait_clock_origin();
+    longint clock_ps = 2 * longint'(clk_half_ns * 1000.0);
+    longint ring_ps = 2 * longint'(RING_HALF_NS * 1000.0);
+    longint divisor = clock_ps;
+    longint remainder = ring_ps;
+    longint common;
+    longint now_ps;
+    while (remainder != 0) begin
+      longint next = divisor % remainder;
+      divisor = remainder;
+      remainder = next;
+    end
+    common = clock_ps / divisor * ring_ps;
+    now_ps = longint'($realtime * 1000.0);
+    #(real'((now_ps / common + 1) * common) / 1000.0 - $realtime);
+  endtask
+
+  task automatic run_phase(input string name, input bit labelled);
+    string title;
+    test_name = name;
+    case_name = case_of(name);
+    phase_label = labelled ? {"phase ", name, ": "} : "";
+    phase_failures = 0;
+    phase_origin = $realtime;
+
+    // state set just after the clk edge that a later phase starts on
+    #0.1;
+    phase_defaults();
     load_case();
     expect_end = total_words;
     parse_start(0);
-    $display("BENCH run %s: %0d frames, %0d pixels, %0d words, clk %0.3f ns", test_name, frame_count, total_pixels,
+    title = labelled ? $sformatf("%s, phase %s from %0.3f ns", run_name, name, phase_origin) : name;
+    $display("BENCH run %s: %0d frames, %0d pixels, %0d words, clk %0.3f ns", title, frame_count, total_pixels,
              total_words, period_ns);
 
     // both resets, asserted by an edge as in operation, then the first settings transfer
-    #0.1;
+    // The ring reset is counted from a rising edge of ring_clk. A later phase sees a falling edge 1.1 ns
+    // after its start, where the first sees none before the rising edge at 3.6 ns, and counting it would
+    // shorten the reset by a ring cycle.
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
+    @(posedge ring_clk);
     repeat (10) @(negedge ring_clk);
     ring_rst_n = 1'b1;
     @(negedge clk);
@@ -1913,6 +2544,9 @@
     if (test_name == "resets") begin
       run_resets();
       push_final_checks(1'b0);
+    end else if (test_name == "overrun_resets") begin
+      run_overrun_resets();
+      push_final_checks(1'b0);
     end else begin
       fork
         run_frames(0, frame_count - 1);
@@ -1923,9 +2557,18 @@
     end
     ring_sync();
 
-    if (test_name == "backtoback") begin
+    if (test_name == "backtoback" || test_name == "stallmax" || test_name == "overrun" || test_name == "overrun_long") begin
       check_stall_plan();
     end
+    if ((test_name == "overrun" || test_name == "overrun_long" || test_name == "overrun_resets") && corrupt_windows == 0) begin
+      fail("no stall of the run overwrote the store, so the stalls no longer sit where they were placed");
+    end
+    if (test_name == "overrun_resets") begin
+      $display("BENCH %0d of %0d clears in the overrun stream met an overrun in their own cycle", race_hits, race_clears);
+      if (race_hits == 0) begin
+        fail("no clear in the overrun stream answered with STATUS.overrun set");
+      end
+    end
     if (test_name == "escape" && escapes_seen == 0) begin
       fail("no precinct escaped");
     end
@@ -1947,6 +2590,34 @@
     end
     $display("BENCH %0d words, %0d bodies decoded, %0d feedthrough words, %0d pixel cycles, %0d clk cycles", words_taken,
              bodies_decoded, ft_words_checked, pixel_cycles, cycle);
+    if (labelled) begin
+      $display("BENCH phase %s: %0d errors", name, phase_failures);
+    end
+  endtask
+
+  initial begin
+    string phases [$];
+    if (!$value$plusargs("test=%s", run_name)) begin
+      abort_run("no +test=NAME given");
+    end
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
+
+    // The ring run goes on with the stimulus and checks of stallmax, overrun and overrun_resets, which use its
+    // case, because the sign-off takes at most twelve runs. Each of them can still be run alone.
+    phases.push_back(run_name);
+    if (run_name == "ring") begin
+      phases.push_back("stallmax");
+      phases.push_back("overrun");
+      phases.push_back("overrun_resets");
+    end
+    foreach (phases[index]) begin
+      if (index > 0) begin
+        wait_clock_origin();
+      end
+      run_phase(phases[index], phases.size() > 1);
+    end
     finish_run();
   end
 
diff -ruN a/tb/unit/rce_back_tb.sv b/tb/unit/rce_back_tb.sv
--- a/tb/unit/rce_back_tb.sv
+++ b/tb/unit/rce_back_tb.sv
@@ -60,6 +60,7 @@
   logic        out_ready;
   logic [15:0] frames;
   logic [21:0] frame_words;
+  logic        overrun;
 
   rce_coef_store u_store (
     .clk       (clk),
@@ -71,7 +72,8 @@
     .rd_skip   (rd_skip),
     .rd_valid  (rd_valid),
     .rd_data_l (rd_data_l),
-    .rd_data_h (rd_data_h)
+    .rd_data_h (rd_data_h),
+    .overrun   (overrun)
   );
 
   rce_coder u_coder (
@@ -252,11 +254,87 @@
     out_ready <= ready;
   end
 
-  // output check
+  // Precinct windows of the model's words, header to next header, with the interface's stall limit:
+  // 16 cycles in the second-to-last precinct of a frame, 1,024 in any other.
+  localparam logic [63:0] FILLER = 64'h5A00_0000_0000_0000;
+
+  int word_window [MAX_WORDS];
+  bit word_body [MAX_WORDS];
+  int window_count = 0;
+  int window_limit [MAX_WORDS];
+  int window_stall_count [MAX_WORDS];
+  bit window_overrun [MAX_WORDS];
+  bit window_corrupt [MAX_WORDS];
+
+  task automatic map_windows();
+    int index = 0;
+    while (index < word_count) begin
+      logic [63:0] header = words[index][63:0];
+      int body = header[55] ? 0 : int'(header[15:0]);
+      if (header[63:56] != 8'hA5) begin
+        $fatal(1, "word %0d of the vectors is not a header", index);
+      end
+      window_limit[window_count] = 1024;
+      window_stall_count[window_count] = 0;
+      window_overrun[window_count] = 1'b0;
+      window_corrupt[window_count] = 1'b0;
+      word_window[index] = window_count;
+      word_body[index] = 1'b0;
+      index++;
+      for (int count = 0; count < body && index < word_count; count++) begin
+        word_window[index] = window_count;
+        word_body[index] = 1'b1;
+        index++;
+      end
+      while (index < word_count && words[index][63:0] == FILLER) begin
+        word_window[index] = window_count;
+        word_body[index] = 1'b0;
+        index++;
+      end
+      if (index < word_count && words[index][53] && !header[53]) begin
+        window_limit[window_count] = 16;
+      end
+      window_count++;
+    end
+  endtask
+
+  // Beyond the stall limits the interface states the lengths and the frame size, not the body. A body
+  // word is therefore not compared in a window where the store reported an overrun (or in the window
+  // after it, whose reads may already have started). Within the limits there must be no overrun.
+  int  overruns = 0;
+  int  exempt_words = 0;
+  int  corrupt_windows = 0;
+  int  beyond_windows = 0;
+  bit  beyond = 1'b0;
   int  received = 0;
   int  errors = 0;
 
   always @(posedge clk) begin
+    if (rst_n && overrun === 1'b1 && received < word_count) begin
+      overruns++;
+      window_overrun[word_window[received]] = 1'b1;
+      window_overrun[word_window[received] + 1] = 1'b1;
+    end
+    if (rst_n && out_valid && !out_ready && received < word_count) begin
+      int window;
+      window = word_window[received];
+      window_stall_count[window]++;
+      if (window_stall_count[window] == window_limit[window] + 1) begin
+        beyond_windows++;
+        if (!beyond) begin
+          // the design's own overwrite and length checks would stop the run here
+          $display("rce_back_tb: window %0d stalls past its limit of %0d at word %0d, design assertions off",
+                   window, window_limit[window], received);
+          $assertoff(0, u_store);
+          $assertoff(0, u_coder);
+        end
+        beyond = 1'b1;
+      end
+    end
+  end
+
+  // output check
+  always @(posedge clk) begin
     if (!rst_n) begin
       received = restart_word;
     end
@@ -268,6 +346,11 @@
       if (received >= word_count) begin
         $error("word %0d beyond the expected %0d", received, word_count);
         errors++;
+      end else if ({out_last, out_data} !== words[received] && word_body[received] &&
+                   window_overrun[word_window[received]] && out_last === words[received][64]) begin
+        exempt_words++;
+        corrupt_windows += !window_corrupt[word_window[received]];
+        window_corrupt[word_window[received]] = 1'b1;
       end else if ({out_last, out_data} !== words[received]) begin
         if (errors < 10) begin
           $error("word %0d: got %0x_%016x, expected %0x_%016x", received, out_last, out_data,
@@ -419,6 +502,7 @@
     $readmemh({folder, "/lanes.hex"}, lanes, 0, precinct_count * 4096 - 1);
     $readmemh({folder, "/commands.hex"}, commands, 0, precinct_count - 1);
     $readmemh({folder, "/words.hex"}, words, 0, word_count - 1);
+    map_windows();
     lane = '0;
     cfg = '0;
     cfg.weight = meta[3][59:0];
@@ -460,6 +544,12 @@
              word_count - int'(frame_starts[frame_count - 1][31:0]));
       errors++;
     end
+    if (overruns != 0 && !beyond) begin
+      $error("%0d overruns reported with every window inside its stall limit", overruns);
+      errors++;
+    end
+    $display("rce_back_tb: %0d windows past their stall limit, %0d overruns, %0d body words not compared in %0d windows",
+             beyond_windows, overruns, exempt_words, corrupt_windows);
     $display("rce_back_tb: ready mode %0d, %0d words, %0d frames, %0d stall cycles, in P-2 %0d (at most %0d a frame), size %0d, %0d errors",
              ready_mode, received, frames, stalls, p2_stalls, most_p2_stalls, frame_words, errors);
     if (errors != 0) begin
