--- a/tb/cepheus_rce_tb.sv
+++ b/tb/cepheus_rce_tb.sv
@@ -6,8 +6,8 @@
   localparam int CANDIDATES = 11;
   localparam int COLUMNS = 2048;
   localparam int MAX_FRAMES = 8;
-  localparam int MAX_PIXELS = 1 << 18;
-  localparam int MAX_WORDS = 1 << 16;
+  localparam int MAX_PIXELS = 1 << 19;
+  localparam int MAX_WORDS = 1 << 17;
   localparam int MAX_WINDOWS = 4096;
   localparam int MAX_REPORTS = 12;
   localparam realtime SETTLE_NS = 300.0;
@@ -213,7 +213,10 @@
   bit window_beyond [MAX_WINDOWS];
   bit window_exempt [MAX_WINDOWS];
   bit window_corrupt [MAX_WINDOWS];
+  bit window_dropped [MAX_WINDOWS];
   bit frame_beyond [MAX_FRAMES];
+  bit frame_late [MAX_FRAMES];
+  int frame_drop_first [MAX_FRAMES];
 
   function automatic logic [15:0] setting(input int frame, input logic [7:0] address);
     return setting_memory[frame * 16 + int'(address)];
@@ -235,14 +238,25 @@
     return int'(ladder[14:8]);
   endfunction
 
-  // The overrun runs reuse the two default frames of case ring.
+  // The overrun runs reuse the two default frames of case ring, the drop runs the six noise frames of case drop.
   function automatic string case_of(input string test);
     case (test)
       "stallmax", "overrun", "overrun_long", "overrun_resets": return "ring";
+      "drop", "drop_wrap", "drop_resets", "stall_last_word": return "drop";
+      "overrun_intact": return "intact";
       default: return test;
     endcase
   endfunction
 
+  // frames of its case that a run sends, 0 for all
+  function automatic int frames_of(input string test);
+    case (test)
+      "drop_resets": return 4;
+      "stall_last_word": return 2;
+      default: return 0;
+    endcase
+  endfunction
+
   function automatic bit file_exists(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -290,12 +304,21 @@
                             name, pixel_base, word_base, total_pixels, total_words));
       end
     end
+    if (frames_of(test_name) > 0 && frames_of(test_name) < frame_count) begin
+      frame_count = frames_of(test_name);
+      total_pixels = frame_pixel_base[frame_count];
+      total_words = frame_word_base[frame_count];
+    end
     map_model_stream();
   endtask
 
   // Split the model's stream into precinct windows, header to next header.
   task automatic map_model_stream();
     window_count = 0;
+    foreach (frame_drop_first[frame]) begin
+      frame_late[frame] = 1'b0;
+      frame_drop_first[frame] = -1;
+    end
     for (int frame = 0; frame < frame_count; frame++) begin
       int index = frame_word_base[frame];
       int stop = index + frame_word_count[frame];
@@ -322,6 +345,7 @@
         window_beyond[window_count] = 1'b0;
         window_exempt[window_count] = 1'b0;
         window_corrupt[window_count] = 1'b0;
+        window_dropped[window_count] = 1'b0;
         word_window[index] = window_count;
         word_kind[index] = 0;
         index++;
@@ -435,6 +459,9 @@
   int parse_slack = 0;
   int parse_cap = 0;
   int parse_reference [2];
+  bit parse_last_flag = 1'b0;
+  int parse_dropped_words = 0;
+  bit parse_body_exempt = 1'b0;
 
   // body of the precinct being received, decoded when complete
   logic [63:0] body_store [$];
@@ -575,6 +602,8 @@
     parse_body_left = 0;
     parse_filler = 0;
     parse_filler_due = 0;
+    parse_last_flag = 1'b0;
+    parse_dropped_words = 0;
     if (frame < frame_count || tall_open) begin
       precincts = frame_height[frame] / 4;
       parse_budget = frame_target[frame] / precincts;
@@ -585,6 +614,43 @@
     end
   endtask
 
+  // Precincts that a frame may drop: those after a stall of more than 14,264 cycles (interface, "Dropped
+  // precincts").
+  function automatic bit drop_allowed(input int frame, input int precinct);
+    return frame < frame_count && frame_drop_first[frame] >= 0 && precinct >= frame_drop_first[frame];
+  endfunction
+
+  function automatic int ladder_first_base();
+    int delta = setting_delta(parse_frame);
+    int first_base = parse_reference[0] - (CANDIDATES / 2) * delta;
+    if (first_base < 0) begin
+      first_base = 0;
+    end
+    if (first_base > 127 - (CANDIDATES - 1) * delta) begin
+      first_base = 127 - (CANDIDATES - 1) * delta;
+    end
+    return first_base;
+  endfunction
+
+  // ladder reference and slack after a precinct, sent or dropped
+  task automatic parse_account(input logic [63:0] word, input int first_base);
+    int delta = setting_delta(parse_frame);
+    int cost = word[55] ? 1 : 1 + int'(word[15:0]);
+    parse_reference[0] = parse_reference[1];
+    parse_reference[1] = word[55] ? first_base + (CANDIDATES - 1) * delta + (CANDIDATES / 2 + 1) * delta
+                                  : int'(word[30:24]);
+    parse_slack = parse_slack + parse_budget - cost;
+    parse_filler_due = (parse_slack > parse_cap) ? parse_slack - parse_cap : 0;
+    parse_slack -= parse_filler_due;
+  endtask
+
+  // A dropped precinct still moved the ladder and the slack, so the parser takes its header from the model.
+  task automatic parse_dropped(input int precinct);
+    int window = window_of(parse_frame, precinct);
+    parse_account(word_memory[window_first_word[window]][63:0], ladder_first_base());
+    parse_dropped_words += window_words[window];
+  endtask
+
   task automatic parse_header(input logic [63:0] word);
     int precincts = frame_height[parse_frame] / 4;
     int number = int'(word[47:32]);
@@ -592,7 +658,6 @@
     int base = int'(word[30:24]);
     int delta = setting_delta(parse_frame);
     int first_base;
-    int cost;
     string where;
     where = $sformatf("frame %0d precinct %0d header %016h", parse_frame, number, word);
 
@@ -600,25 +665,23 @@
       fail($sformatf("frame %0d precinct %0d: %0d filler words, the slack rule gives %0d",
                      parse_frame, parse_precinct, parse_filler, parse_filler_due));
     end
-    if (number != parse_precinct + 1) begin
+    if (number > parse_precinct + 1 && number < precincts && drop_allowed(parse_frame, parse_precinct + 1)) begin
+      for (int dropped = parse_precinct + 1; dropped < number; dropped++) begin
+        parse_dropped(dropped);
+      end
+    end else if (number != parse_precinct + 1) begin
       fail($sformatf("%s: precinct number %0d follows %0d", where, number, parse_precinct));
     end
     if (word[52:48] != 0 || word[31] != 0 || word[23:16] != 0) begin
       fail($sformatf("%s: reserved bits set", where));
     end
-    if (word[54] != (number == 0) || word[53] != (number == precincts - 1)) begin
+    if (word[54] != (parse_precinct < 0) || (number == precincts - 1 && !word[53]) ||
+        (word[53] && number != precincts - 1 && !drop_allowed(parse_frame, number + 1))) begin
       fail($sformatf("%s: frame flags %b%b are wrong", where, word[54], word[53]));
     end
 
     // base index on the candidate ladder
-    first_base = parse_reference[0] - (CANDIDATES / 2) * delta;
-    if (first_base < 0) begin
-      first_base = 0;
-    end
-    if (first_base > 127 - (CANDIDATES - 1) * delta) begin
-      first_base = 127 - (CANDIDATES - 1) * delta;
-    end
-    parse_reference[0] = parse_reference[1];
+    first_base = ladder_first_base();
     if (word[55]) begin
       escapes_seen++;
       if (body != 0) begin
@@ -627,27 +690,22 @@
       if (base != first_base + (CANDIDATES - 1) * delta) begin
         fail($sformatf("%s: escape base %0d, the coarsest candidate is %0d", where, base, first_base + (CANDIDATES - 1) * delta));
       end
-      parse_reference[1] = first_base + (CANDIDATES - 1) * delta + (CANDIDATES / 2 + 1) * delta;
-      cost = 1;
     end else begin
       if (base < first_base || base > first_base + (CANDIDATES - 1) * delta || (base - first_base) % delta != 0) begin
         fail($sformatf("%s: base %0d is not on the ladder from %0d in steps of %0d", where, base, first_base, delta));
       end
-      parse_reference[1] = base;
-      cost = 1 + body;
-      if (cost > parse_budget + parse_slack) begin
-        fail($sformatf("%s: costs %0d words, budget and slack allow %0d", where, cost, parse_budget + parse_slack));
+      if (1 + body > parse_budget + parse_slack) begin
+        fail($sformatf("%s: costs %0d words, budget and slack allow %0d", where, 1 + body, parse_budget + parse_slack));
       end
     end
 
     // slack and filler
-    parse_slack = parse_slack + parse_budget - cost;
+    parse_account(word, first_base);
     if (parse_slack < 0) begin
       fail($sformatf("%s: slack fell to %0d", where, parse_slack));
     end
-    parse_filler_due = (parse_slack > parse_cap) ? parse_slack - parse_cap : 0;
-    parse_slack -= parse_filler_due;
     parse_precinct = number;
+    parse_last_flag = word[53];
     parse_body_left = word[55] ? 0 : body;
     parse_filler = 0;
     body_store.delete();
@@ -686,16 +744,25 @@
 
     if (last) begin
       int target = frame_target[parse_frame];
-      if (parse_precinct != precincts - 1 || parse_body_left != 0 || parse_filler != parse_filler_due) begin
-        fail($sformatf("frame %0d: out_last in precinct %0d with %0d body and %0d filler words still due",
-                       parse_frame, parse_precinct, parse_body_left, parse_filler_due - parse_filler));
+      if (!parse_last_flag || parse_body_left != 0 || parse_filler != parse_filler_due) begin
+        fail($sformatf("frame %0d: out_last in precinct %0d with %0d body and %0d filler words still due%s",
+                       parse_frame, parse_precinct, parse_body_left, parse_filler_due - parse_filler,
+                       parse_last_flag ? "" : ", before the last-precinct flag"));
       end
-      if (parse_words > target || parse_words < target - target / 64) begin
+
+      // a frame whose last precincts were dropped ends short by their words
+      if (parse_last_flag && parse_precinct < precincts - 1) begin
+        for (int dropped = parse_precinct + 1; dropped < precincts; dropped++) begin
+          parse_dropped(dropped);
+        end
+      end
+      if (parse_words > target || (parse_dropped_words == 0 && parse_words < target - target / 64)) begin
         fail($sformatf("frame %0d: %0d words against a target of %0d (window %0d to %0d)",
                        parse_frame, parse_words, target, target - target / 64, target));
       end
-      if (parse_words != target - parse_slack) begin
-        fail($sformatf("frame %0d: %0d words, target less final slack is %0d", parse_frame, parse_words, target - parse_slack));
+      if (parse_words + parse_dropped_words != target - parse_slack) begin
+        fail($sformatf("frame %0d: %0d words and %0d in dropped precincts, target less final slack is %0d", parse_frame,
+                       parse_words, parse_dropped_words, target - parse_slack));
       end
       frame_percent[parse_frame] = 100.0 * real'(parse_words) / real'(target);
       frames_done++;
@@ -703,7 +770,7 @@
       $display("BENCH frame %0d: %0d words of %0d (%0.2f%%), %0d escapes so far", parse_frame, parse_words, target,
                frame_percent[parse_frame], escapes_seen);
       parse_start(parse_frame + 1);
-    end else if (parse_precinct == precincts - 1 && parse_body_left == 0 && parse_filler == parse_filler_due) begin
+    end else if (parse_last_flag && parse_body_left == 0 && parse_filler == parse_filler_due) begin
       fail($sformatf("frame %0d: last word sent without out_last", parse_frame));
       parse_start(parse_frame + 1);
     end
@@ -711,15 +778,30 @@
 
   // frames with a stall past a limit
   int frame_taken = 0;
+  int frame_dropped_words = 0;
   bit frame_lost = 1'b0;
+  bit last_moved = 1'b0;
+  int last_moves = 0;
   int closed_windows = 0;
-  bit parse_body_exempt = 1'b0;
   bit design_assertions_off = 1'b0;
 
+  task automatic drop_windows(input int first, input int next);
+    for (int window = first; window < next; window++) begin
+      window_dropped[window] = 1'b1;
+      frame_dropped_words += window_words[window];
+    end
+    $display("BENCH note: frame %0d precincts %0d to %0d dropped", window_frame[first], window_precinct[first],
+             window_precinct[next - 1]);
+  endtask
+
   task automatic take_word(input logic last, input logic [63:0] word);
     int window;
     int stop;
+    int precincts;
+    int skip;
     bit compare;
+    logic [64:0] expected;
+    logic [64:0] mask;
     words_taken++;
     parse_body_exempt = 1'b0;
     if (tall_open) begin
@@ -732,14 +814,36 @@
     end
     window = word_window[expect_index];
     stop = frame_word_base[expect_frame] + frame_word_count[expect_frame];
+    precincts = frame_height[expect_frame] / 4;
     compare = 1'b1;
+
+    // a header further on than the model's: the precincts between were dropped
+    skip = int'(word[47:32]) - window_precinct[window];
+    if (word_kind[expect_index] == 0 && !frame_lost && word[63:56] == HEADER_MARK && skip > 0 &&
+        int'(word[47:32]) < precincts && drop_allowed(expect_frame, window_precinct[window])) begin
+      drop_windows(window, window + skip);
+      window += skip;
+      expect_index = window_first_word[window];
+    end
     frame_taken++;
 
-    // In a frame with a stall beyond the limits, a body that changed its length moves every later word.
-    // The rest of the frame is then not compared, and the frame's length is checked at out_last.
-    if (frame_beyond[expect_frame] && !frame_lost && ((expect_index == stop - 1) != last)) begin
+    // The frame flags may move with dropped precincts, and the parser judges them. A last-precinct flag
+    // moved to this precinct puts out_last on its last word.
+    expected = word_memory[expect_index];
+    mask = '1;
+    if (word_kind[expect_index] == 0 && frame_drop_first[expect_frame] >= 0) begin
+      mask[54:53] = 2'b00;
+      last_moved = word[53] && window_precinct[window] < precincts - 1;
+    end
+    if (last_moved && expect_index == window_first_word[window] + window_words[window] - 1) begin
+      expected[64] = 1'b1;
+    end
+
+    // Beyond the limits every length still holds, so a word out of place is an error. The rest of such a
+    // frame is only parsed, to find its end.
+    if (frame_beyond[expect_frame] && !frame_lost && expected[64] != last) begin
       fail($sformatf("frame %0d: out_last is %b on its word %0d, the model's frame has %0d words", expect_frame, last,
-                     frame_taken - 1, frame_word_count[expect_frame]));
+                     frame_taken - 1, frame_word_count[expect_frame] - frame_dropped_words));
       frame_lost = 1'b1;
     end
     if (frame_lost) begin
@@ -753,30 +857,30 @@
         return;
       end
       $display("BENCH frame %0d: %0d words, the model's frame has %0d", expect_frame, frame_taken,
-               frame_word_count[expect_frame]);
-      if (frame_taken != frame_word_count[expect_frame]) begin
+               frame_word_count[expect_frame] - frame_dropped_words);
+      if (frame_taken != frame_word_count[expect_frame] - frame_dropped_words) begin
         fail($sformatf("frame %0d has %0d words, the model's has %0d", expect_frame, frame_taken,
-                       frame_word_count[expect_frame]));
+                       frame_word_count[expect_frame] - frame_dropped_words));
       end
       expect_index = stop - 1;
       compare = 1'b0;
     end
 
     if (compare) begin
-      if ({last, word} !== word_memory[expect_index] && window_exempt[window] && word_kind[expect_index] == 1 &&
-          last === word_memory[expect_index][64]) begin
+      if (({last, word} & mask) !== (expected & mask) && window_exempt[window] && word_kind[expect_index] == 1 &&
+          last === expected[64]) begin
         // body word beyond the limits, not compared
         if (!window_corrupt[window]) begin
           $display("BENCH note: frame %0d precinct %0d differs from the model from body word %0d on", expect_frame,
                    window_precinct[window], expect_index - window_first_word[window]);
         end
         window_corrupt[window] = 1'b1;
-      end else if ({last, word} !== word_memory[expect_index]) begin
+      end else if (({last, word} & mask) !== (expected & mask)) begin
         string kind;
         kind = (word_kind[expect_index] == 0) ? "header" : (word_kind[expect_index] == 1) ? "body word" : "filler word";
         fail($sformatf("frame %0d precinct %0d %s (stream word %0d, word %0d of its precinct): got %0h_%016h, model %0h_%016h",
                        expect_frame, window_precinct[window], kind, expect_index, expect_index - window_first_word[window],
-                       last, word, word_memory[expect_index][64], word_memory[expect_index][63:0]));
+                       last, word, expected[64], expected[63:0]));
         frame_bad[expect_frame] = 1'b1;
         if (frame_beyond[expect_frame] && word_kind[expect_index] != 1) begin
           frame_lost = 1'b1;
@@ -786,12 +890,19 @@
       parse_word(last, word);
     end
     expect_index++;
+    if (compare && last_moved && expect_index == window_first_word[window] + window_words[window]) begin
+      drop_windows(window + 1, window + precincts - window_precinct[window]);
+      last_moves++;
+      expect_index = stop;
+    end
     if (expect_frame < frame_count && expect_index == stop) begin
       frame_complete[expect_frame] = 1'b1;
       expect_frame++;
       frame_taken = 0;
+      frame_dropped_words = 0;
       frame_lost = 1'b0;
-      if (design_assertions_off) begin
+      last_moved = 1'b0;
+      if (design_assertions_off && !(expect_frame < frame_count && frame_late[expect_frame])) begin
         design_assertions(1'b1);
       end
     end
@@ -806,7 +917,9 @@
     expect_index = frame_word_base[frame];
     expect_frame = frame;
     frame_taken = 0;
+    frame_dropped_words = 0;
     frame_lost = 1'b0;
+    last_moved = 1'b0;
     parse_start(frame);
     closed_windows = 0;
     while (closed_windows < window_count && window_first_word[closed_windows] < expect_index) begin
@@ -934,11 +1047,14 @@
   end
 
   // out_valid must not follow out_ready within a cycle
+  logic valid_at_negedge = 1'b0;
+
   always @(negedge clk) begin
-    logic valid_at_edge;
-    valid_at_edge = out_valid;
-    #(clk_half_ns / 2.0);
-    if (judging && out_valid !== valid_at_edge) begin
+    valid_at_negedge = out_valid;
+  end
+
+  always @(posedge clk) begin
+    if (judging && out_valid !== valid_at_negedge) begin
       fail("out_valid changed after out_ready moved, within one cycle");
     end
   end
@@ -1283,7 +1399,7 @@
     STEP_WRITE, STEP_READ, STEP_READ_SHADOW, STEP_STATUS, STEP_FRAMES, STEP_SIZE_LO, STEP_SIZE_HI, STEP_LOOP_MAX,
     STEP_READY, STEP_MARKER_SET, STEP_SETTLE, STEP_WAIT, STEP_PROGRAM, STEP_PROGRAM_GEOMETRY, STEP_SETTINGS_DONE, STEP_BURST,
     STEP_RING_RESET, STEP_RING_RESET_SPAN, STEP_OVERRUN_SET, STEP_OVERRUN_UNKNOWN, STEP_OVERRUN_SEEN,
-    STEP_CLEAR_AFTER_STALL, STEP_RACE_CLEAR
+    STEP_CLEAR_AFTER_STALL, STEP_RACE_CLEAR, STEP_OVERRUN_SAMPLE, STEP_FRAME_COUNTED
   } step_kind_t;
 
   typedef struct {
@@ -1491,7 +1607,7 @@
       @(negedge ring_clk);
     end
     for (int index = window; index <= last; index++) begin
-      corrupt |= window_corrupt[index];
+      corrupt |= window_corrupt[index] || window_dropped[index];
     end
     corrupt_windows += corrupt;
     if (corrupt) begin
@@ -1541,6 +1657,46 @@
     end
   endtask
 
+  // A read of STATUS.overrun whose value the interface leaves open. The model takes it over, since a set
+  // bit stays set until a clear.
+  bit overrun_sample [MAX_FRAMES];
+
+  task automatic overrun_sample_step(input int frame, input string what);
+    logic [15:0] response;
+    ring_access(OP_READ, REG_STATUS, 16'h0000, 0, response);
+    overrun_sample[frame] = response[4];
+    sticky[2] = response[4];
+    overrun_known = response[4];
+    $display("BENCH frame %0d: STATUS.overrun reads %b %s", frame, response[4], what);
+  endtask
+
+  // Once FRAMES counts a frame, an overrun that changed or dropped one of its precincts has set the bit.
+  task automatic frame_counted(input int count, input string what);
+    logic [15:0] response;
+    int polls = 0;
+    bit corrupt = 1'b0;
+    do begin
+      ring_access(OP_READ, REG_FRAMES, 16'h0000, 0, response);
+      polls++;
+    end while (int'(response) < count && polls < 400);
+    if (int'(response) != count) begin
+      fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, response, count));
+    end
+    for (int window = 0; window < window_count; window++) begin
+      if (window_frame[window] == count - 1) begin
+        corrupt |= window_corrupt[window] || window_dropped[window];
+      end
+    end
+    corrupt_windows += corrupt;
+    if (corrupt) begin
+      sticky[2] = 1'b1;
+      overrun_known = 1'b1;
+      $display("BENCH frame %0d: overwritten or dropped, so STATUS.overrun must be set once FRAMES counts it", count - 1);
+    end else if (frame_beyond[count - 1] && !sticky[2]) begin
+      overrun_known = 1'b0;
+    end
+  endtask
+
   // Clears in an overrun stream, five ring cycles apart, so that six of them meet every cycle of a
   // status round. A clear that meets an overrun in its own cycle answers with the bit still set.
   int race_clears = 0;
@@ -1591,6 +1747,8 @@
       STEP_OVERRUN_SEEN: overrun_seen(step.number);
       STEP_CLEAR_AFTER_STALL: clear_after_stall(step.number, step.what);
       STEP_RACE_CLEAR: race_clear(step.what);
+      STEP_OVERRUN_SAMPLE: overrun_sample_step(step.number, step.what);
+      STEP_FRAME_COUNTED: frame_counted(step.number, step.what);
       default: begin
         ring_seed = scramble(ring_seed);
         data = ring_seed[15:0];
@@ -1685,15 +1843,18 @@
     return 1'b1;
   endfunction
 
+  // The bench waits for its own state by polling it at clk edges. Verilator evaluates every wait() condition
+  // of the bench at every scheduling step, which took about a third of the run time.
+
   // Program frames first+1..last, each after the previous frame's marker. In backtoback the geometry,
   // target and ladder are written before the previous frame's first coefficient (row 1) and the weights
   // after it (row 5), before its coder starts, so that a write in either gap must leave that frame alone.
   task automatic program_following(input int first, input int last);
     for (int frame = first + 1; frame <= last; frame++) begin
-      wait (drive_frame > frame - 1 || (drive_frame == frame - 1 && drive_row >= 1));
+      while (drive_frame < frame - 1 || (drive_frame == frame - 1 && drive_row < 1)) @(posedge clk);
       if (test_name == "backtoback") begin
         push_step(STEP_PROGRAM_GEOMETRY, 8'h00, 16'h0000, 16'h0000, frame, "");
-        wait (drive_frame > frame - 1 || (drive_frame == frame - 1 && drive_row >= 5));
+        while (drive_frame < frame - 1 || (drive_frame == frame - 1 && drive_row < 5)) @(posedge clk);
       end
       push_step(STEP_PROGRAM, 8'h00, 16'h0000, 16'h0000, frame, "");
     end
@@ -1711,7 +1872,7 @@
 
   task automatic wait_output(input int frame);
     int stop = frame_word_base[frame] + frame_word_count[frame];
-    wait (expect_index >= stop);
+    while (expect_index < stop) @(posedge clk);
     repeat (200) @(negedge clk);
   endtask
 
@@ -1774,7 +1935,8 @@
   endtask
 
   // A stall past the window's limit. Its body is not compared, nor are the bodies of the frame's later
-  // windows when the stall is longer than 1,024 cycles, since the coder is then late for them too.
+  // windows when the stall is longer than 1,024 cycles, since the coder is then late for them too. After
+  // more than 14,264 cycles the frame's later precincts may also be dropped.
   task automatic plan_beyond(input int frame, input int precinct, input int cycles, input int skip);
     int window = window_of(frame, precinct);
     if (window < 0) begin
@@ -1791,11 +1953,45 @@
         window_exempt[later] = 1'b1;
       end
     end
+    if (cycles > 14264) begin
+      frame_drop_first[frame] = precinct + 1;
+    end
+  endtask
+
+  // A stall long enough to hold the coder into the next frame, whose first precincts may then be dropped and
+  // whose words after a drop are corrupt.
+  task automatic plan_next_frame(input int frame);
+    frame_beyond[frame] = 1'b1;
+    frame_late[frame] = 1'b1;
+    frame_drop_first[frame] = 0;
+    for (int window = 0; window < window_count; window++) begin
+      if (window_frame[window] == frame) begin
+        window_exempt[window] = 1'b1;
+      end
+    end
+  endtask
+
+  // A stall on a frame's last word. Every read of the frame is done by then, so the frame is compared in
+  // full. The coder comes late into the next frame, whose bodies are therefore not compared.
+  task automatic plan_last_word(input int frame, input int cycles);
+    int window = window_of(frame, frame_height[frame] / 4 - 1);
+    $display("BENCH note: frame %0d is stalled %0d cycles on its last word, beyond the limit of %0d", frame, cycles,
+             window_limit[window]);
+    plan_window(window, cycles, window_words[window] - 1);
+    window_limit[window] = cycles;
+    window_beyond[window] = 1'b1;
+    frame_beyond[frame + 1] = 1'b1;
+    frame_late[frame + 1] = 1'b1;
+    for (int later = window + 1; later < window_count && window_frame[later] == frame + 1; later++) begin
+      window_exempt[later] = 1'b1;
+    end
   endtask
 
   // A frame sent again after a core reset starts with no plan.
   task automatic clear_frame_plan(input int frame);
     frame_beyond[frame] = 1'b0;
+    frame_late[frame] = 1'b0;
+    frame_drop_first[frame] = -1;
     for (int window = 0; window < window_count; window++) begin
       if (window_frame[window] == frame) begin
         stall_count[window] = 0;
@@ -1807,6 +2003,7 @@
         window_beyond[window] = 1'b0;
         window_exempt[window] = 1'b0;
         window_corrupt[window] = 1'b0;
+        window_dropped[window] = 1'b0;
       end
     end
   endtask
@@ -1824,6 +2021,9 @@
     end
   endtask
 
+  // +drop_stall=N sets the stall of run drop, to find the shortest that drops a precinct
+  bit drop_search = 1'b0;
+
   // run set-up before the frames
   task automatic prepare_run();
     case (test_name)
@@ -1922,6 +2122,35 @@
         ready_mode = READY_PLANNED;
         ready_mode_late = READY_PLANNED;
       end
+      "drop", "drop_wrap": begin
+        int cycles = (test_name == "drop") ? 20000 : 30000;
+        check_drop_case();
+        if (test_name == "drop" && $value$plusargs("drop_stall=%d", cycles)) begin
+          drop_search = 1'b1;
+        end
+        plan_beyond(0, 1, cycles, 100);
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
+      "drop_resets": begin
+        check_drop_case();
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
+      "stall_last_word": begin
+        check_drop_case();
+        plan_last_word(0, 12000);
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
+      "overrun_intact": begin
+        // frame 0 from filler word 10 of escaped precinct 5, frame 1 from body word 10 of precinct 3
+        check_intact_case();
+        plan_beyond(0, 5, 8000, 11);
+        plan_beyond(1, 3, 6000, 10);
+        ready_mode = READY_PLANNED;
+        ready_mode_late = READY_PLANNED;
+      end
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
     ring_sync();
@@ -1935,6 +2164,27 @@
     end
   endtask
 
+  // The drop runs expect 32-row frames at the same settings and the largest target, 16,384 words, with
+  // 1,189 body words in frame 0's precinct 1.
+  task automatic check_drop_case();
+    bit same = 1'b1;
+    for (int frame = 1; frame < frame_count; frame++) begin
+      same &= same_settings(0, frame);
+    end
+    if (frame_count < 2 || !same || frame_height[0] != 32 || frame_target[0] != 16384 ||
+        window_body(window_of(0, 1)) != 1189) begin
+      abort_run($sformatf("case %s is not the one the stalls of run %s were placed for", case_name, test_name));
+    end
+  endtask
+
+  // Frame 0 escapes precincts 5 and 6 at a target of 2,000 words, and frame 1 is black at the defaults.
+  task automatic check_intact_case();
+    if (frame_count != 2 || window_body(window_of(0, 5)) != 0 || window_body(window_of(0, 6)) != 0 ||
+        !word_memory[window_first_word[window_of(0, 5)]][55] || frame_target[1] != 4096) begin
+      abort_run($sformatf("case %s is not the one the stalls of run %s were placed for", case_name, test_name));
+    end
+  endtask
+
   task automatic prepare_smalltarget();
     int height = int'(setting(0, REG_HEIGHT));
     int precincts = height / 4;
@@ -2103,12 +2353,12 @@
   task automatic during_frames();
     case (test_name)
       "workload", "ring": begin
-        wait (drive_frame == 0 && drive_row >= 16);
+        while (drive_frame != 0 || drive_row < 16) @(posedge clk);
         push_status(STATUS_READY | STATUS_BUSY, STATUS_READY | STATUS_BUSY, "status during a frame");
         ring_sync();
 
         // busy lasts past the last pixel until the frame's last word
-        wait (drive_position >= position(0, frame_height[0] - 1, COLUMNS - 1));
+        while (drive_position < position(0, frame_height[0] - 1, COLUMNS - 1)) @(posedge clk);
         push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
         push_status(STATUS_READY | STATUS_BUSY, STATUS_READY | STATUS_BUSY, "status after the last pixel");
         ring_sync();
@@ -2127,7 +2377,7 @@
         events[5] = position(0, 25, COLUMNS - 1);
         events[6] = position(0, height - 1, COLUMNS - 1);
         foreach (events[index]) begin
-          wait (drive_position >= events[index]);
+          while (drive_position < events[index]) @(posedge clk);
           push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS + 64.0 * period_ns), "");
           push_step(STEP_MARKER_SET, 8'h00, 16'h0000, 16'h0000, 0, "");
           push_status(16'h0000, 16'h0000, $sformatf("marker flag after malformed marker %0d", index));
@@ -2141,14 +2391,14 @@
         int second = window_of(1, frame_height[1] / 4 - 2);
 
         // marker and refused set, overrun clear
-        wait (drive_position >= position(0, 1, 100));
+        while (drive_position < position(0, 1, 100)) @(posedge clk);
         push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS + 64.0 * period_ns), "");
         push_step(STEP_MARKER_SET, 8'h00, 16'h0000, 16'h0000, 0, "");
         push_status(16'h0000, 16'h0000, "marker and refused before the overrun");
         ring_sync();
 
         // a clear written after frame 0's overwrite, before it can reach the bit
-        wait (expect_index >= window_first_word[first]);
+        while (expect_index < window_first_word[first]) @(posedge clk);
         push_step(STEP_CLEAR_AFTER_STALL, REG_STATUS, STATUS_OVERRUN, 16'h0000, first, "clear just after the overwrite");
         push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, first, "");
         push_status(16'h0000, 16'h0000, "overrun after a clear that met it");
@@ -2160,7 +2410,7 @@
         ring_sync();
 
         // frame 1 stops one cycle short of an overwrite
-        wait (expect_index >= window_first_word[second]);
+        while (expect_index < window_first_word[second]) @(posedge clk);
         push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, second, "");
         push_status(16'h0000, 16'h0000, "overrun after a stall just short of an overwrite");
         push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after the second stall");
@@ -2172,7 +2422,7 @@
         windows[0] = window_of(0, 2);
         windows[1] = window_of(1, frame_height[1] / 4 - 2);
         foreach (windows[index]) begin
-          wait (expect_index >= window_first_word[windows[index]]);
+          while (expect_index < window_first_word[windows[index]]) @(posedge clk);
           push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, windows[index], "");
           push_status(16'h0000, 16'h0000, $sformatf("overrun after the long stall of frame %0d", index));
           push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after it was read");
@@ -2181,6 +2431,60 @@
           ring_sync();
         end
       end
+      "drop", "drop_wrap": begin
+        // one clear after frame 0, then the bit must stay clear
+        for (int frame = 0; frame < frame_count; frame++) begin
+          while (frames_done <= frame) @(posedge clk);
+          push_step(STEP_FRAME_COUNTED, REG_FRAMES, 16'h0000, 16'h0000, frame + 1, $sformatf("FRAMES after frame %0d", frame));
+          push_status(16'h0000, 16'h0000, $sformatf("overrun once FRAMES counts frame %0d", frame));
+          if (frame == 0) begin
+            push_step(STEP_SIZE_LO, REG_SIZE_LO, 16'h0000, 16'h0000, 0, "");
+            push_step(STEP_SIZE_HI, REG_SIZE_HI, 16'h0000, 16'h0000, 0, "");
+            push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after frame 0");
+            push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+            push_status(16'h0000, 16'h0000, "overrun cleared after frame 0");
+          end
+          ring_sync();
+        end
+      end
+      "stall_last_word": begin
+        int last = window_of(0, frame_height[0] / 4 - 1);
+
+        // FRAMES and the bit while frame 0's last word is held, near the stall's end
+        while (stall_count[last] < 11700) @(posedge clk);
+        push_step(STEP_FRAMES, REG_FRAMES, 16'h0000, 16'hFFFF, 0, "FRAMES while frame 0's last word is held");
+        push_step(STEP_OVERRUN_SAMPLE, 8'h00, 16'h0000, 16'h0000, 0, "while its last word is held, FRAMES 0");
+        ring_sync();
+
+        while (frames_done < 1) @(posedge clk);
+        push_step(STEP_FRAME_COUNTED, REG_FRAMES, 16'h0000, 16'h0000, 1, "FRAMES after frame 0");
+        push_step(STEP_SIZE_LO, REG_SIZE_LO, 16'h0000, 16'h0000, 0, "");
+        push_step(STEP_SIZE_HI, REG_SIZE_HI, 16'h0000, 16'h0000, 0, "");
+        ring_sync();
+
+        while (frames_done < 2) @(posedge clk);
+        push_step(STEP_FRAME_COUNTED, REG_FRAMES, 16'h0000, 16'h0000, 2, "FRAMES after frame 1");
+        push_status(16'h0000, 16'h0000, "overrun once FRAMES counts frame 1");
+        push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after frame 1");
+        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+        push_status(16'h0000, 16'h0000, "overrun cleared after frame 1");
+        ring_sync();
+      end
+      "overrun_intact": begin
+        int windows [2];
+        windows[0] = window_of(0, 5);
+        windows[1] = window_of(1, 3);
+        foreach (windows[index]) begin
+          while (expect_index < window_first_word[windows[index]]) @(posedge clk);
+          push_status(16'h0000, 16'h0000, $sformatf("overrun before the stall of frame %0d", index));
+          push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, windows[index], "");
+          push_step(STEP_OVERRUN_SAMPLE, 8'h00, 16'h0000, 16'h0000, index, "after its stall");
+          push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after it was read");
+          push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+          push_status(16'h0000, 16'h0000, "overrun cleared");
+          ring_sync();
+        end
+      end
       default: ;
     endcase
   endtask
@@ -2270,7 +2574,7 @@
     fork
       send_frames(1, 1);
       begin
-        wait (drive_frame == 1 && drive_row >= 2);
+        while (drive_frame != 1 || drive_row < 2) @(posedge clk);
         push_step(STEP_RING_RESET, 8'h00, 16'h0000, 16'h0000, 0, "");
         push_read(REG_ID, 16'hCE01, "first access after the ring reset");
         push_shadow_reads("register after the ring reset");
@@ -2301,7 +2605,7 @@
     fork
       run_frames(0, 0);
       begin
-        wait (stall_count[window] >= 300);
+        while (stall_count[window] < 300) @(posedge clk);
         push_step(STEP_OVERRUN_UNKNOWN, 8'h00, 16'h0000, 16'h0000, 0, "");
         repeat (12) begin
           push_step(STEP_RACE_CLEAR, REG_STATUS, STATUS_OVERRUN, 16'h0000, 0, "clear in an overrun stream");
@@ -2343,7 +2647,7 @@
     fork
       send_frames(0, 0);
       begin
-        wait (expect_index >= window_first_word[window]);
+        while (expect_index < window_first_word[window]) @(posedge clk);
         push_status(16'h0000, 16'h0000, "no overrun after the core reset");
         push_step(STEP_RING_RESET_SPAN, 8'h00, 16'h0000, 16'h0000, window, "");
         push_status(16'h0000, 16'h0000, "first access after a ring reset with an overrun in it");
@@ -2359,7 +2663,7 @@
     fork
       send_frames(1, 1);
       begin
-        wait (drive_frame == 1 && drive_row >= 2);
+        while (drive_frame != 1 || drive_row < 2) @(posedge clk);
         push_step(STEP_RING_RESET, 8'h00, 16'h0000, 16'h0000, 0, "");
         push_status(16'h0000, 16'h0000, "first access after a ring reset that cleared the overrun");
         push_shadow_reads("register after the second ring reset");
@@ -2371,18 +2675,94 @@
     wait_output(1);
   endtask
 
-  // watchdog, in clk cycles of a phase, scaled from the case
-  initial begin
-    wait (frame_count > 0);
-    forever begin
-      @(posedge clk);
-      if (cycle >= 2 * total_pixels + 80000 && !finished) begin
-        abort_run($sformatf("watchdog: run still going after %0d cycles, %0d of %0d words received", cycle,
-                            expect_index, expect_end));
+  // A core reset late in a stall that drops precincts, then a ring reset across another. Frame 0 is stalled
+  // 30,000 cycles from body word 100 of precinct 1, as in drop_wrap, and the core reset comes at stall cycle
+  // 29,000, after the first drop. Frame 1 must then be coded from its own coefficients. Frame 2 is stalled
+  // 30,000 cycles from body word 100 of precinct 4, which drops its last precinct and frame 3's first, so
+  // that both frame flags move. A ring reset is held from stall cycle 1,000 until precinct 5 has been sent.
+  // Every drop falls inside it, before the coder leaves precinct 4, and must set the bit after the release.
+  task automatic run_drop_resets();
+    int first = window_of(0, 1);
+    int third = window_of(2, 4);
+
+    // the core reset in the drop
+    plan_beyond(0, 1, 30000, 100);
+    fork
+      run_frames(0, 0);
+      begin
+        while (stall_count[first] < 28000) @(posedge clk);
+        push_step(STEP_OVERRUN_SAMPLE, 8'h00, 16'h0000, 16'h0000, 0, "before the core reset");
+        ring_sync();
+        while (stall_count[first] < 29000) @(posedge clk);
+        stop_request = 1'b1;
       end
+    join
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    stop_request = 1'b0;
+    skip_to_frame(1);
+    clear_frame_plan(0);
+    if (design_assertions_off) begin
+      design_assertions(1'b1);
+    end
+    repeat (22) @(negedge clk);
+    rst_n = 1'b1;
+    push_status(16'h0000, 16'h0000, "first access after the core reset in a drop");
+    push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
+    push_shadow_reads("register after the core reset in a drop");
+    push_step(STEP_LOOP_MAX, REG_LOOP_MAX, 16'h0000, 16'h0000, 1, "");
+    push_step(STEP_READY, REG_STATUS, 16'h0000, 16'h0000, 0, "after the core reset in a drop");
+    push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after the core reset");
+    push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+    push_status(16'h0000, 16'h0000, "overrun cleared after the core reset");
+    ring_sync();
+
+    // frame 1 from its own coefficients, frames 2 and 3 with the ring reset in their drops
+    plan_beyond(2, 4, 30000, 100);
+    plan_next_frame(3);
+    settings_done = 3;
+    fork
+      send_frames(1, 3);
+      begin
+        while (expect_frame < 2) @(posedge clk);
+        push_status(16'h0000, 16'h0000, "overrun after frame 1");
+        ring_sync();
+        while (stall_count[third] < 1000) @(posedge clk);
+        push_step(STEP_RING_RESET_SPAN, 8'h00, 16'h0000, 16'h0000, third + 1, "");
+        push_status(16'h0000, 16'h0000, "first access after a ring reset across a drop");
+        push_shadow_reads("register after the ring reset across a drop");
+        push_step(STEP_OVERRUN_SEEN, 8'h00, 16'h0000, 16'h0000, third, "");
+        push_status(16'h0000, 16'h0000, "overrun made in the ring reset");
+        ring_sync();
+
+        // frame 3's corrupt words may still overwrite, so the clear follows its end
+        while (expect_frame < 4) @(posedge clk);
+        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+        push_write(REG_STATUS, STATUS_OVERRUN, "clearing overrun after frame 3");
+        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, 60, "");
+        push_status(16'h0000, 16'h0000, "overrun cleared after frame 3");
+        ring_sync();
+      end
+    join
+    wait_output(3);
+  endtask
+
+  // watchdog, in clk cycles of a phase, scaled from the case
+  bit watchdog_fired = 1'b0;
+
+  always @(posedge clk) begin
+    if (frame_count > 0 && cycle >= 2 * total_pixels + 80000 && !finished) begin
+      watchdog_fired = 1'b1;
     end
   end
 
+  initial begin
+    wait (watchdog_fired);
+    abort_run($sformatf("watchdog: run still going after %0d cycles, %0d of %0d words received", cycle,
+                        expect_index, expect_end));
+  end
+
   // Every phase starts from the values that the bench's variables are declared with, and its times count
   // from its origin.
   task automatic phase_defaults();
@@ -2399,6 +2779,7 @@
     reset_history = '0;
     judging = 1'b0;
     foreach (ft_pipe[stage]) ft_pipe[stage] = '0;
+    foreach (overrun_sample[frame]) overrun_sample[frame] = 1'b0;
     ft_words_checked = 0;
     ft_latency_max = 0;
     ft_density = 128;
@@ -2425,7 +2806,10 @@
     body_overrun = 1'b0;
     bodies_decoded = 0;
     frame_taken = 0;
+    frame_dropped_words = 0;
     frame_lost = 1'b0;
+    last_moved = 1'b0;
+    last_moves = 0;
     closed_windows = 0;
     parse_body_exempt = 1'b0;
     if (design_assertions_off) begin
@@ -2486,6 +2870,7 @@
     corrupt_windows = 0;
     race_clears = 0;
     race_hits = 0;
+    drop_search = 1'b0;
   endtask
 
   // A later phase waits until both clocks stand as they did at time 0, so that its ring accesses meet the
@@ -2547,6 +2932,9 @@
     end else if (test_name == "overrun_resets") begin
       run_overrun_resets();
       push_final_checks(1'b0);
+    end else if (test_name == "drop_resets") begin
+      run_drop_resets();
+      push_final_checks(1'b0);
     end else begin
       fork
         run_frames(0, frame_count - 1);
@@ -2557,9 +2945,11 @@
     end
     ring_sync();
 
-    if (test_name == "backtoback" || test_name == "stallmax" || test_name == "overrun" || test_name == "overrun_long") begin
+    if (test_name inside {"backtoback", "stallmax", "overrun", "overrun_long", "drop", "drop_wrap", "drop_resets",
+                          "stall_last_word", "overrun_intact"}) begin
       check_stall_plan();
     end
+    check_placement();
     if ((test_name == "overrun" || test_name == "overrun_long" || test_name == "overrun_resets") && corrupt_windows == 0) begin
       fail("no stall of the run overwrote the store, so the stalls no longer sit where they were placed");
     end
@@ -2576,7 +2966,7 @@
       fail($sformatf("%0d of %0d words received", expect_index, expect_end));
     end
     for (int frame = 0; frame < frame_count; frame++) begin
-      if ((!frame_complete[frame] || frame_bad[frame]) && !(test_name == "resets" && frame == 0)) begin
+      if ((!frame_complete[frame] || frame_bad[frame]) && !(test_name inside {"resets", "drop_resets"} && frame == 0)) begin
         fail($sformatf("frame %0d did not match the model", frame));
       end
     end
@@ -2595,6 +2985,51 @@
     end
   endtask
 
+  // Each of these runs exists to show one behaviour of the design beyond the stall limits. If its stall no
+  // longer brings that behaviour about, the run fails, because it would otherwise pass without testing it.
+  task automatic check_placement();
+    int dropped [MAX_FRAMES];
+    bit corrupt [MAX_FRAMES];
+    foreach (dropped[frame]) begin
+      dropped[frame] = 0;
+      corrupt[frame] = 1'b0;
+    end
+    for (int window = 0; window < window_count; window++) begin
+      dropped[window_frame[window]] += window_dropped[window];
+      corrupt[window_frame[window]] |= window_corrupt[window];
+    end
+    case (test_name)
+      "drop", "drop_wrap": begin
+        $display("BENCH frame 0: %0d precincts dropped after a stall of %0d cycles", dropped[0], stall_plan[window_of(0, 1)]);
+        if (dropped[0] == 0 && !drop_search) begin
+          fail("no precinct of frame 0 was dropped, so the stall no longer sits where it was placed");
+        end
+      end
+      "drop_resets": begin
+        if (!overrun_sample[0]) begin
+          fail("STATUS.overrun read 0 late in frame 0's stall, so the stall no longer sits where it was placed");
+        end
+        if (!window_dropped[window_of(2, frame_height[2] / 4 - 1)] || !window_dropped[window_of(3, 0)] || last_moves != 1) begin
+          fail("the stall of frame 2 did not drop frame 2's last precinct and frame 3's first, so it no longer sits where it was placed");
+        end
+      end
+      "stall_last_word": begin
+        if (!overrun_sample[0]) begin
+          fail("STATUS.overrun read 0 while frame 0's last word was held, so the stall no longer sits where it was placed");
+        end
+      end
+      "overrun_intact": begin
+        for (int frame = 0; frame < 2; frame++) begin
+          if (!overrun_sample[frame] || corrupt[frame]) begin
+            fail($sformatf("frame %0d: STATUS.overrun read %b with %s bodies after the stall, where the run needs it set with intact ones",
+                           frame, overrun_sample[frame], corrupt[frame] ? "changed" : "intact"));
+          end
+        end
+      end
+      default: ;
+    endcase
+  endtask
+
   initial begin
     string phases [$];
     if (!$value$plusargs("test=%s", run_name)) begin
@@ -2604,14 +3039,16 @@
       case_folder = "tests/cases";
     end
 
-    // The ring run goes on with the stimulus and checks of stallmax, overrun and overrun_resets, which use its
-    // case, because the sign-off takes at most twelve runs. Each of them can still be run alone.
-    phases.push_back(run_name);
-    if (run_name == "ring") begin
-      phases.push_back("stallmax");
-      phases.push_back("overrun");
-      phases.push_back("overrun_resets");
-    end
+    // The sign-off takes at most twelve runs, so the runs beyond the stall limits go on as phases of a run
+    // of the same kind. Each of them can still be run alone.
+    case (run_name)
+      "ring": phases = '{run_name, "stallmax", "overrun", "overrun_resets", "overrun_long"};
+      "noise": phases = '{run_name, "drop", "drop_wrap"};
+      "resets": phases = '{run_name, "drop_resets"};
+      "flat": phases = '{run_name, "overrun_intact"};
+      "backtoback": phases = '{run_name, "stall_last_word"};
+      default: phases = '{run_name};
+    endcase
     foreach (phases[index]) begin
       if (index > 0) begin
         wait_clock_origin();
