// Coefficient store and coder against the reference model's words
module rce_back_tb;

  import rce_pkg::*;

  localparam int MAX_POSITIONS = 64 * 4096;
  localparam int MAX_PRECINCTS = 64;
  localparam int MAX_WORDS     = 1 << 17;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL  = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  // vectors
  logic [35:0] lanes [MAX_POSITIONS];
  logic [54:0] commands [MAX_PRECINCTS];
  logic [64:0] words [MAX_WORDS];
  logic [63:0] meta [4];
  logic [63:0] frame_starts [16];
  logic [4:0]  tags [4096];
  string       folder;
  int          precinct_count;
  int          word_count;
  int          frame_count;

  // options
  int ready_mode   = READY_ALWAYS;
  int stall_length = 16;
  int stall_offset = 0;
  int long_length  = 0;
  int long_offset  = 200;
  int long_precinct = -1;
  int loop_delay   = 10;
  int lane_gaps    = 0;
  int seed         = 1;
  int reset_frame  = -1;

  // design
  lane_t       lane;
  logic        cmd_valid;
  command_t    cmd;
  cfg_t        cfg;
  logic        rd_req;
  logic [9:0]  rd_addr;
  logic        rd_skip;
  logic        rd_valid;
  logic [63:0] rd_data_l;
  logic [63:0] rd_data_h;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        out_ready;
  logic [15:0] frames;
  logic [21:0] frame_words;

  rce_coef_store u_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .lane      (lane),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_skip   (rd_skip),
    .rd_valid  (rd_valid),
    .rd_data_l (rd_data_l),
    .rd_data_h (rd_data_h)
  );

  rce_coder u_coder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd         (cmd),
    .cfg         (cfg),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_skip     (rd_skip),
    .rd_valid    (rd_valid),
    .rd_data_l   (rd_data_l),
    .rd_data_h   (rd_data_h),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .frames      (frames),
    .frame_words (frame_words)
  );

  // resets: the start, and one in the middle of frame reset_frame if asked
  logic boot_done = 1'b0;
  int   reset_hold = 0;
  int   reset_age = 0;
  int   restart_precinct = 0;
  int   restart_word = 0;
  int   skipped_frames = 0;

  always @(posedge clk) begin
    rst_n <= boot_done && reset_hold == 0;
    if (reset_hold > 0) begin
      reset_hold <= reset_hold - 1;
    end
    reset_age <= rst_n ? 0 : reset_age + 1;
  end

  // cycle count and command schedule
  longint cycle = 0;
  longint command_due [$];
  int     command_index = 0;
  longint p2_start [$];
  longint long_start [$];
  logic   lanes_done = 1'b0;
  logic   in_p2 = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane bus in the cadence of spec 6, with no blanking
  function automatic int gap_before(int precinct);
    logic [3:0] flags;
    flags = lanes[precinct * 4096][35:32];
    if (flags[2]) begin
      return 8192;
    end
    if (flags[3]) begin
      return 0;
    end
    return 4096;
  endfunction

  int lane_precinct = 0;
  int lane_position = 0;
  int lane_wait = -1;

  always @(posedge clk) begin
    logic [35:0] entry;
    lane.valid <= 1'b0;
    if (!rst_n) begin
      lane_wait = -1;
      lane_precinct = restart_precinct;
      lane_position = 0;
    end else if (reset_frame >= 0 && skipped_frames == 0
                 && lane_precinct == int'(frame_starts[reset_frame][63:32]) + 1 && lane_position == 2000) begin
      restart_precinct = int'(frame_starts[reset_frame + 1][63:32]);
      restart_word = int'(frame_starts[reset_frame + 1][31:0]);
      skipped_frames = reset_frame + 1;
      reset_hold <= 4;
    end else if (lane_precinct >= precinct_count) begin
      lanes_done <= 1'b1;
    end else begin
      if (lane_wait < 0) begin
        lane_wait = gap_before(lane_precinct);
      end
      if (lane_wait > 0) begin
        lane_wait--;
      end else if (lane_gaps == 0 || $urandom_range(0, 7) != 0) begin
        entry = lanes[lane_precinct * 4096 + lane_position];
        lane.valid       <= 1'b1;
        lane.coef_l      <= entry[31:16];
        lane.coef_h      <= entry[15:0];
        lane.odd         <= tags[lane_position][0];
        lane.level       <= tags[lane_position][3:1];
        lane.band_first  <= tags[lane_position][4];
        lane.first       <= entry[32];
        lane.last        <= entry[33];
        lane.frame_first <= entry[34];
        lane.frame_last  <= entry[35];
        if (entry[33]) begin
          command_due.push_back(cycle + 1 + longint'(loop_delay));
        end
        lane_position++;
        if (lane_position == 4096) begin
          lane_position = 0;
          lane_precinct++;
          lane_wait = -1;
        end
      end
    end
  end

  // commands, loop_delay cycles after the last position is on the bus
  always @(posedge clk) begin
    logic next_is_last;
    cmd_valid <= 1'b0;
    if (!rst_n) begin
      command_due.delete();
      p2_start.delete();
      long_start.delete();
      command_index <= restart_precinct;
      in_p2 <= 1'b0;
    end else if (command_due.size() != 0 && command_due[0] == cycle + 1) begin
      next_is_last = command_index + 1 < precinct_count && commands[command_index + 1][0]
                     && !commands[command_index][0];
      void'(command_due.pop_front());
      cmd_valid <= 1'b1;
      cmd       <= commands[command_index];
      if (next_is_last) begin
        p2_start.push_back(cycle + 1 + longint'(stall_offset));
      end
      // The long stall goes to precinct long_precinct of each frame, or else to
      // the frame's first precinct that is not P-2, and never to P-2 itself.
      if (long_precinct >= 0) begin
        if (commands[command_index][17:2] == 16'(long_precinct) && !next_is_last) begin
          long_start.push_back(cycle + 1 + longint'(long_offset));
        end
      end else if ((commands[command_index][17:2] == 16'd0 && !next_is_last)
                   || (commands[command_index][17:2] == 16'd1 && commands[command_index][0])) begin
        long_start.push_back(cycle + 1 + longint'(long_offset));
      end
      in_p2 <= next_is_last;
      command_index <= command_index + 1;
    end
  end

  // out_ready
  longint stall_end = -1;
  longint long_end  = -1;
  int     stalls = 0;
  int     p2_stalls = 0;
  int     window_stalls = 0;
  int     most_p2_stalls = 0;

  always @(posedge clk) begin
    logic ready;
    if (p2_start.size() != 0 && p2_start[0] <= cycle + 1) begin
      void'(p2_start.pop_front());
      if (ready_mode == READY_STALL) begin
        stall_end = cycle + 1 + longint'(stall_length);
      end
    end
    if (long_start.size() != 0 && long_start[0] <= cycle + 1) begin
      void'(long_start.pop_front());
      long_end = cycle + 1 + longint'(long_length);
    end
    case (ready_mode)
      READY_TOGGLE: ready = !out_ready;
      READY_RANDOM: ready = $urandom_range(0, 3) != 0;
      default:      ready = 1'b1;
    endcase
    if (cycle + 1 < stall_end || cycle + 1 < long_end) begin
      ready = 1'b0;
    end
    out_ready <= ready;
  end

  // output check
  int  received = 0;
  int  errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      received = restart_word;
    end
    if (reset_age >= 1 && out_valid !== 1'b0) begin
      $error("out_valid %b in reset", out_valid);
      errors++;
    end
    if (rst_n && out_valid && out_ready) begin
      if (received >= word_count) begin
        $error("word %0d beyond the expected %0d", received, word_count);
        errors++;
      end else if ({out_last, out_data} !== words[received]) begin
        if (errors < 10) begin
          $error("word %0d: got %0x_%016x, expected %0x_%016x", received, out_last, out_data,
                 words[received][64], words[received][63:0]);
        end
        errors++;
      end
      received++;
    end
    if (rst_n && out_valid && !out_ready) begin
      stalls++;
    end
    if (rst_n && out_valid && !out_ready && in_p2) begin
      p2_stalls++;
      window_stalls++;
      if (window_stalls > most_p2_stalls) begin
        most_p2_stalls = window_stalls;
      end
    end
    if (!in_p2) begin
      window_stalls = 0;
    end
  end

  // the tags of the coder's head position against the model's
  always @(posedge clk) begin
    if (rst_n && u_coder.head_pop) begin
      if ({u_coder.head_first, u_coder.head_level, u_coder.head[0]} !== tags[u_coder.head]) begin
        $error("position %0d: coder tags %b, model %b", u_coder.head,
               {u_coder.head_first, u_coder.head_level, u_coder.head[0]}, tags[u_coder.head]);
        errors++;
      end
    end
  end

  // zero groups seen by the coder's lanes: groups that close on a band's last
  // coefficient, groups that open right after a nonzero of their band, and
  // groups of the largest size of each level
  int band_end_groups = 0;
  int after_nonzero_groups = 0;
  int largest_groups [5] = '{0, 0, 0, 0, 0};
  logic [9:0] last_nonzero [2];

  function automatic logic band_last(input logic [11:0] position);
    logic [9:0] slot;
    slot = position[10:1];
    return slot == 10'd1008 || slot == 10'd1023 || slot == 10'd1022 || slot == 10'd1020 || slot == 10'd1016;
  endfunction

  always @(posedge clk) begin
    if (rst_n && u_coder.head_pop) begin
      logic [3:0] band;
      band = {u_coder.head_level, u_coder.head[0]};
      for (int side = 0; side < 2; side++) begin
        logic opening;
        logic closing;
        logic [1:0] order;
        logic nonzero;
        if (side == 0) begin
          opening = u_coder.g_lane[0].opening;
          closing = u_coder.g_lane[0].closing;
          order   = u_coder.g_lane[0].order;
          nonzero = u_coder.ahead_q[0][0] != 15'd0;
        end else begin
          opening = u_coder.g_lane[1].opening;
          closing = u_coder.g_lane[1].closing;
          order   = u_coder.g_lane[1].order;
          nonzero = u_coder.ahead_q[1][0] != 15'd0;
        end
        if (closing && band_last(u_coder.head)) band_end_groups++;
        if (opening && !u_coder.head_first && last_nonzero[side][band]) after_nonzero_groups++;
        if (opening && (u_coder.head_level[2] || order == 2'd3 - u_coder.head_level[1:0])) begin
          largest_groups[u_coder.head_level]++;
        end
        last_nonzero[side][band] = nonzero;
      end
    end
  end

  // chunk lengths at the packer's limits, and bodies that end on an empty chunk
  int empty_chunks = 0;
  int full_chunks = 0;
  int empty_ends = 0;
  int whole_ends = 0;
  int longest_chunk = 0;

  always @(posedge clk) begin
    if (rst_n && u_coder.chunk_valid) begin
      if (u_coder.chunk_len == 7'd0) empty_chunks++;
      if (u_coder.chunk_len == 7'd56) full_chunks++;
      if (int'(u_coder.chunk_len) > longest_chunk) longest_chunk = int'(u_coder.chunk_len);
      if (u_coder.chunk_end && u_coder.chunk_len == 7'd0) empty_ends++;
      if (u_coder.chunk_end && u_coder.chunk_len == 7'd0 && u_coder.u_packer.pack_fill == 6'd0) whole_ends++;
    end
  end

  // With out_ready high the body takes one position a cycle.
  longint body_start;
  int     body_stalls;
  int     body_checks = 0;

  logic body_go;

  assign body_go = u_coder.go && u_coder.state == u_coder.BODY;

  always @(posedge clk) begin
    if (rst_n && body_go && u_coder.position == 12'd0) begin
      body_start  = cycle;
      body_stalls = stalls;
    end
    if (rst_n && body_go && u_coder.position == 12'd4095 && stalls == body_stalls) begin
      body_checks++;
      if (cycle - body_start != 4095) begin
        $error("body took %0d cycles without a stall", cycle - body_start + 1);
        errors++;
      end
    end
  end

  // reset, run and result
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER (written by tb/unit/back_vectors.py)");
    end
    void'($value$plusargs("ready=%d", ready_mode));
    void'($value$plusargs("stall=%d", stall_length));
    void'($value$plusargs("stall_offset=%d", stall_offset));
    void'($value$plusargs("long=%d", long_length));
    void'($value$plusargs("long_offset=%d", long_offset));
    void'($value$plusargs("long_precinct=%d", long_precinct));
    void'($value$plusargs("loop=%d", loop_delay));
    void'($value$plusargs("gaps=%d", lane_gaps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_frame=%d", reset_frame));
    void'($urandom(seed));
    meta[0] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    precinct_count = int'(meta[0]);
    word_count     = int'(meta[1]);
    frame_count    = int'(meta[2]);
    if (reset_frame >= frame_count - 1) begin
      $fatal(1, "reset_frame %0d needs a frame after it, the vectors have %0d frames", reset_frame, frame_count);
    end
    $readmemh({folder, "/tags.hex"}, tags);
    $readmemh({folder, "/frames.hex"}, frame_starts, 0, frame_count - 1);
    $readmemh({folder, "/lanes.hex"}, lanes, 0, precinct_count * 4096 - 1);
    $readmemh({folder, "/commands.hex"}, commands, 0, precinct_count - 1);
    $readmemh({folder, "/words.hex"}, words, 0, word_count - 1);
    lane = '0;
    cfg = '0;
    cfg.weight = meta[3][59:0];
    cmd = '0;
    out_ready = 1'b1;

    // control outputs must be known two cycles into reset
    repeat (2) @(posedge clk);
    #0.5;
    if ($isunknown({out_valid, out_last, rd_req, rd_skip, rd_valid, frames, frame_words})) begin
      $error("control outputs unknown two cycles into reset");
      errors++;
    end
    repeat (2) @(posedge clk);
    boot_done = 1'b1;

    fork
      begin
        wait (lanes_done && received >= word_count);
        repeat (50) @(posedge clk);
      end
      begin
        repeat (64 * 16384) @(posedge clk);
        $error("time-out after %0d of %0d words", received, word_count);
        errors++;
      end
    join_any

    if (received != word_count) begin
      $error("received %0d words, expected %0d", received, word_count);
      errors++;
    end
    if (frames != 16'(frame_count - skipped_frames)) begin
      $error("frames %0d, expected %0d", frames, frame_count - skipped_frames);
      errors++;
    end
    if (frame_words != 22'(word_count - int'(frame_starts[frame_count - 1][31:0]))) begin
      $error("frame_words %0d, expected %0d", frame_words,
             word_count - int'(frame_starts[frame_count - 1][31:0]));
      errors++;
    end
    $display("rce_back_tb: ready mode %0d, %0d words, %0d frames, %0d stall cycles, in P-2 %0d (at most %0d a frame), size %0d, %0d errors",
             ready_mode, received, frames, stalls, p2_stalls, most_p2_stalls, frame_words, errors);
    if (errors != 0) begin
      $fatal(1, "rce_back_tb FAILED");
    end
    $display("rce_back_tb: %0d bodies checked for one position a cycle", body_checks);
    $display("rce_back_tb: chunks of 0 bits %0d, of 56 bits %0d, longest %0d, bodies ending on an empty chunk %0d, of them in whole words %0d",
             empty_chunks, full_chunks, longest_chunk, empty_ends, whole_ends);
    $display("rce_back_tb: groups closing at a band end %0d, opening after a nonzero %0d, largest by level %0d %0d %0d %0d %0d",
             band_end_groups, after_nonzero_groups, largest_groups[0], largest_groups[1], largest_groups[2],
             largest_groups[3], largest_groups[4]);
    // +cover asks that the vectors reach every case above
    if ($test$plusargs("cover") && (empty_chunks == 0 || full_chunks == 0 || empty_ends == 0 || whole_ends == 0 || band_end_groups == 0
        || after_nonzero_groups == 0 || largest_groups[0] == 0 || largest_groups[1] == 0 || largest_groups[2] == 0
        || largest_groups[3] == 0 || largest_groups[4] == 0)) begin
      $fatal(1, "rce_back_tb FAILED: a case of the run mode was not reached");
    end
    $display("rce_back_tb PASSED");
    $finish;
  end

endmodule
