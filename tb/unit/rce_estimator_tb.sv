// Rate loop testbench: estimator and controller against the reference model's dumps
module rce_estimator_tb;

  parameter int CANDIDATES = 8;

  localparam int POSITIONS  = 4096;
  localparam int MAX_FRAMES = 2;
  localparam int PRECINCTS  = 8;
  localparam int LOOP_LIMIT = 10;

  logic clk;
  logic rst_n;
  logic scan_en;

  rce_pkg::lane_t    lane;
  rce_pkg::cfg_t     cfg_in;
  logic [6:0]        ladder_base;
  logic [3:0]        ladder_delta;
  logic              cost_valid;
  logic              cost_frame_first;
  logic              cost_frame_last;
  logic [CANDIDATES-1:0][12:0] cost;
  logic              cmd_valid;
  rce_pkg::command_t cmd;
  rce_pkg::cfg_t     cfg_out;
  logic [7:0]        loop_max;

  rce_estimator #(.CANDIDATES(CANDIDATES)) u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane             (lane),
    .cfg_in           (cfg_in),
    .ladder_base      (ladder_base),
    .ladder_delta     (ladder_delta),
    .cost_valid       (cost_valid),
    .cost_frame_first (cost_frame_first),
    .cost_frame_last  (cost_frame_last),
    .cost             (cost)
  );

  rce_rate_ctrl #(.CANDIDATES(CANDIDATES)) u_rate_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_valid       (lane.valid),
    .lane_first       (lane.first),
    .lane_last        (lane.last),
    .lane_frame_first (lane.frame_first),
    .lane_frame_last  (lane.frame_last),
    .cfg_in           (cfg_in),
    .cost_valid       (cost_valid),
    .cost_frame_first (cost_frame_first),
    .cost_frame_last  (cost_frame_last),
    .cost             (cost),
    .ladder_base      (ladder_base),
    .ladder_delta     (ladder_delta),
    .cmd_valid        (cmd_valid),
    .cmd              (cmd),
    .cfg              (cfg_out),
    .loop_max         (loop_max)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // model data
  rce_pkg::cfg_t frame_cfg [MAX_FRAMES];
  logic [15:0]   lane_coef_l [MAX_FRAMES][PRECINCTS][POSITIONS];
  logic [15:0]   lane_coef_h [MAX_FRAMES][PRECINCTS][POSITIONS];
  logic [8:0]    lane_tags   [MAX_FRAMES][PRECINCTS][POSITIONS];
  int            model_first_base [MAX_FRAMES][PRECINCTS];
  int            model_cost       [MAX_FRAMES][PRECINCTS][CANDIDATES];
  int            model_base       [MAX_FRAMES][PRECINCTS];
  int            model_escape     [MAX_FRAMES][PRECINCTS];
  int            model_body       [MAX_FRAMES][PRECINCTS];
  int            model_filler     [MAX_FRAMES][PRECINCTS];

  int frames;
  int errors;
  int costs_checked;
  int commands_checked;
  int ladders_checked;
  string settings_file;
  string dump_dir;

  task automatic read_settings();
    int fd;
    logic [15:0] value [16];
    fd = $fopen(settings_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", settings_file);
    for (int f = 0; f < frames; f++) begin
      for (int a = 0; a < 16; a++) begin
        if ($fscanf(fd, "%h", value[a]) != 1) $fatal(1, "short settings file %s", settings_file);
      end
      frame_cfg[f].enable = value[1][0];
      frame_cfg[f].height = value[2][12:0];
      frame_cfg[f].target = {value[4][5:0], value[3]};
      frame_cfg[f].delta  = value[5][3:0];
      frame_cfg[f].base   = value[5][14:8];
      for (int b = 0; b < 5; b++) begin
        frame_cfg[f].weight[2 * b]     = value[6 + b][5:0];
        frame_cfg[f].weight[2 * b + 1] = value[6 + b][13:8];
      end
      if (frame_cfg[f].height != 13'(4 * PRECINCTS)) $fatal(1, "the testbench takes %0d-row frames", 4 * PRECINCTS);
    end
    $fclose(fd);
  endtask

  task automatic read_dump(input int f);
    int fd;
    string line;
    int n;
    int p;
    int values [10];
    fd = $fopen($sformatf("%s/frame%0d_lanes.txt", dump_dir, f), "r");
    if (fd == 0) $fatal(1, "cannot open the lanes of frame %0d in %s", f, dump_dir);
    void'($fgets(line, fd));
    for (int i = 0; i < PRECINCTS * POSITIONS; i++) begin
      if ($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d", n, p, values[0], values[1], values[2], values[3],
                  values[4], values[5], values[6], values[7], values[8], values[9]) != 12) begin
        $fatal(1, "short lane dump, frame %0d line %0d", f, i);
      end
      if (n != i / POSITIONS || p != i % POSITIONS) $fatal(1, "lane dump out of order at frame %0d line %0d", f, i);
      lane_coef_l[f][n][p] = 16'(values[0]);
      lane_coef_h[f][n][p] = 16'(values[1]);
      lane_tags[f][n][p]   = {values[2][0], 3'(values[3]), values[4][0],
                              values[6][0], values[7][0], values[8][0], values[9][0]};
    end
    $fclose(fd);

    fd = $fopen($sformatf("%s/frame%0d_costs.txt", dump_dir, f), "r");
    if (fd == 0) $fatal(1, "cannot open the costs of frame %0d in %s", f, dump_dir);
    void'($fgets(line, fd));
    for (int i = 0; i < PRECINCTS; i++) begin
      int choice;
      int slack;
      if ($fscanf(fd, "%d %d", n, model_first_base[f][i]) != 2 || n != i) $fatal(1, "bad cost dump, frame %0d", f);
      for (int j = 0; j < CANDIDATES; j++) begin
        if ($fscanf(fd, "%d", model_cost[f][i][j]) != 1) $fatal(1, "short cost dump, frame %0d", f);
      end
      if ($fscanf(fd, "%d %d %d %d %d %d", choice, model_base[f][i], model_escape[f][i], model_body[f][i],
                  model_filler[f][i], slack) != 6) begin
        $fatal(1, "short cost dump, frame %0d", f);
      end
    end
    $fclose(fd);
  endtask

  // lane bus driver
  int driven_position;
  int idle_percent;
  int precinct_gap;
  int frame_gap;
  int abort_position;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      lane.valid = 1'b0;
    end
  endtask

  task automatic drive_frame(input int f, input int stop_after);
    int driven;
    int switch_position;
    driven = 0;
    switch_position = POSITIONS / 2 + int'($urandom_range(POSITIONS / 2 - 1));
    for (int n = 0; n < PRECINCTS; n++) begin
      if (n > 0 && n < PRECINCTS - 1) idle(precinct_gap);
      for (int p = 0; p < POSITIONS; p++) begin
        while (int'($urandom_range(99)) < idle_percent && p != 0) idle(1);
        if (driven == stop_after) return;
        driven++;
        @(negedge clk);
        driven_position = p;
        // The pixel input takes the next frame's settings while the last precinct drains.
        if (n == PRECINCTS - 1 && p == switch_position && f + 1 < frames) cfg_in = frame_cfg[f + 1];
        lane.valid       = 1'b1;
        lane.coef_l      = lane_coef_l[f][n][p];
        lane.coef_h      = lane_coef_h[f][n][p];
        {lane.odd, lane.level, lane.band_first,
         lane.first, lane.last, lane.frame_first, lane.frame_last} = lane_tags[f][n][p];
      end
    end
    idle(frame_gap);
  endtask

  // zero groups of candidate 0, at the estimator's Rice stage: groups that
  // close on a band's last coefficient, groups that open right after a nonzero
  // of their band, and groups of the largest size of each level
  int position_1;
  int position_2;
  int band_end_groups;
  int after_nonzero_groups;
  int largest_groups [5];
  logic [9:0] last_nonzero [2];

  function automatic logic band_last(input int position);
    int slot;
    slot = (position % 2048) / 2;
    return slot == 1008 || slot == 1023 || slot == 1022 || slot == 1020 || slot == 1016;
  endfunction

  always @(posedge clk) begin
    if (lane.valid) position_1 <= driven_position;
    if (u_estimator.valid_1) position_2 <= position_1;
  end

  always @(posedge clk) begin
    if (rst_n && u_estimator.valid_2) begin
      logic [3:0] band;
      band = {u_estimator.tag_2.level, u_estimator.tag_2.odd};
      for (int side = 0; side < 2; side++) begin
        logic opening;
        logic closing;
        logic [1:0] order;
        logic nonzero;
        if (side == 0) begin
          opening = u_estimator.g_candidate[0].g_lane[0].opening;
          closing = u_estimator.g_candidate[0].g_lane[0].closing;
          order   = u_estimator.g_candidate[0].g_lane[0].order;
          nonzero = !u_estimator.g_candidate[0].g_lane[0].q_zero;
        end else begin
          opening = u_estimator.g_candidate[0].g_lane[1].opening;
          closing = u_estimator.g_candidate[0].g_lane[1].closing;
          order   = u_estimator.g_candidate[0].g_lane[1].order;
          nonzero = !u_estimator.g_candidate[0].g_lane[1].q_zero;
        end
        if (closing && band_last(position_2)) band_end_groups++;
        if (opening && !u_estimator.tag_2.band_first && last_nonzero[side][band]) after_nonzero_groups++;
        if (opening && (u_estimator.tag_2.level[2] || order == 2'd3 - u_estimator.tag_2.level[1:0])) begin
          largest_groups[u_estimator.tag_2.level]++;
        end
        last_nonzero[side][band] = nonzero;
      end
    end
  end

  // ladder check at each precinct's first position
  int ladder_frame;
  int ladder_precinct;

  always @(posedge clk) begin
    if (rst_n && lane.valid && lane.first) begin
      if (int'(ladder_base) != model_first_base[ladder_frame][ladder_precinct]
          || ladder_delta != frame_cfg[ladder_frame].delta) begin
        errors++;
        $display("LADDER frame %0d precinct %0d: B_0 %0d delta %0d, model %0d delta %0d", ladder_frame, ladder_precinct,
                 ladder_base, ladder_delta, model_first_base[ladder_frame][ladder_precinct], frame_cfg[ladder_frame].delta);
      end
      ladders_checked++;
      if (ladder_precinct == PRECINCTS - 1) begin
        ladder_precinct = 0;
        ladder_frame++;
      end else begin
        ladder_precinct++;
      end
    end
  end

  // cost check
  int cost_frame;
  int cost_precinct;

  always @(posedge clk) begin
    if (rst_n && cost_valid) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (int'(cost[j]) != model_cost[cost_frame][cost_precinct][j]) begin
          errors++;
          $display("COST frame %0d precinct %0d candidate %0d: %0d, model %0d", cost_frame, cost_precinct, j,
                   cost[j], model_cost[cost_frame][cost_precinct][j]);
        end
      end
      if (cost_frame_first != (cost_precinct == 0) || cost_frame_last != (cost_precinct == PRECINCTS - 1)) begin
        errors++;
        $display("COST frame %0d precinct %0d: frame flags %0b %0b", cost_frame, cost_precinct, cost_frame_first, cost_frame_last);
      end
      costs_checked++;
      if (cost_precinct == PRECINCTS - 1) begin
        cost_precinct = 0;
        cost_frame++;
      end else begin
        cost_precinct++;
      end
    end
  end

  // command check and loop latency
  int command_frame;
  int command_precinct;
  longint cycle;
  longint last_cycle [$];
  int longest_loop;
  int loop_expected;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && lane.valid && lane.last) last_cycle.push_back(cycle);
    if (rst_n && cmd_valid) begin
      int latency;
      latency = int'(cycle - last_cycle.pop_front());
      if (latency > longest_loop) longest_loop = latency;
      if (latency > LOOP_LIMIT) begin
        errors++;
        $display("LOOP frame %0d precinct %0d: %0d cycles", command_frame, command_precinct, latency);
      end
      if (int'(cmd.base) != model_base[command_frame][command_precinct]
          || int'(cmd.escape) != model_escape[command_frame][command_precinct]
          || int'(cmd.body_words) != model_body[command_frame][command_precinct]
          || int'(cmd.filler_words) != model_filler[command_frame][command_precinct]
          || int'(cmd.precinct) != command_precinct
          || cmd.frame_first != (command_precinct == 0)
          || cmd.frame_last != (command_precinct == PRECINCTS - 1)) begin
        errors++;
        $display("COMMAND frame %0d precinct %0d: base %0d escape %0d body %0d filler %0d number %0d flags %0b%0b, model base %0d escape %0d body %0d filler %0d",
                 command_frame, command_precinct, cmd.base, cmd.escape, cmd.body_words, cmd.filler_words,
                 cmd.precinct, cmd.frame_first, cmd.frame_last,
                 model_base[command_frame][command_precinct], model_escape[command_frame][command_precinct],
                 model_body[command_frame][command_precinct], model_filler[command_frame][command_precinct]);
      end
      if (cfg_out != frame_cfg[command_frame]) begin
        errors++;
        $display("SETTINGS frame %0d precinct %0d: the controller's copy differs", command_frame, command_precinct);
      end
      commands_checked++;
      if (command_precinct == PRECINCTS - 1) begin
        command_precinct = 0;
        command_frame++;
      end else begin
        command_precinct++;
      end
    end
  end

  initial begin
    errors           = 0;
    costs_checked    = 0;
    commands_checked = 0;
    ladders_checked  = 0;
    ladder_frame     = 0;
    ladder_precinct  = 0;
    cost_frame       = 0;
    cost_precinct    = 0;
    command_frame    = 0;
    command_precinct = 0;
    cycle            = 0;
    longest_loop     = 0;
    band_end_groups      = 0;
    after_nonzero_groups = 0;
    largest_groups       = '{0, 0, 0, 0, 0};

    // The settings file has 16 register lines a frame, and the dump folder holds
    // the model's frameF_lanes.txt and frameF_costs.txt. Idle cycles are given
    // in percent inside a precinct, and in cycles between precincts (but for
    // the back-to-back pair) and between frames.
    if (!$value$plusargs("settings=%s", settings_file)) $fatal(1, "no +settings");
    if (!$value$plusargs("dump=%s", dump_dir)) $fatal(1, "no +dump");
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 0;
    if (!$value$plusargs("gap=%d", precinct_gap)) precinct_gap = 40;
    if (!$value$plusargs("frame_gap=%d", frame_gap)) frame_gap = 40;
    if (frames > MAX_FRAMES) $fatal(1, "at most %0d frames", MAX_FRAMES);

    read_settings();
    for (int f = 0; f < frames; f++) read_dump(f);

    // reset, with the bus idle and the settings cleared as after a core reset
    scan_en = 1'b0;
    rst_n   = 1'b0;
    lane    = '0;
    cfg_in  = '0;
    repeat (2) @(negedge clk);
    if ($isunknown({cost_valid, cmd_valid, ladder_base, ladder_delta, cfg_out, loop_max})) begin
      errors++;
      $display("RESET: a control output is unknown after two cycles of reset");
    end
    rst_n = 1'b1;
    idle(5);

    cfg_in = frame_cfg[0];
    idle(10);

    // A reset after so many positions of the first frame must leave no trace,
    // and the frame is then run again from its start.
    if ($value$plusargs("abort=%d", abort_position)) begin
      drive_frame(0, abort_position);
      @(negedge clk);
      rst_n  = 1'b0;
      lane   = '0;
      cfg_in = '0;
      repeat (2) @(negedge clk);
      ladder_frame     = 0;
      ladder_precinct  = 0;
      cost_frame       = 0;
      cost_precinct    = 0;
      command_frame    = 0;
      command_precinct = 0;
      costs_checked    = 0;
      commands_checked = 0;
      ladders_checked  = 0;
      longest_loop     = 0;
      last_cycle.delete();
      rst_n = 1'b1;
      idle(5);
      cfg_in = frame_cfg[0];
      idle(10);
    end

    for (int f = 0; f < frames; f++) drive_frame(f, -1);
    idle(30);

    if (costs_checked != frames * PRECINCTS || commands_checked != frames * PRECINCTS
        || ladders_checked != frames * PRECINCTS) begin
      errors++;
      $display("MISSING: %0d costs, %0d commands and %0d ladders of %0d precincts",
               costs_checked, commands_checked, ladders_checked, frames * PRECINCTS);
    end
    // +cover asks that the run reach every case of the zero groups
    if ($test$plusargs("cover") && (band_end_groups == 0 || after_nonzero_groups == 0 || largest_groups[0] == 0
        || largest_groups[1] == 0 || largest_groups[2] == 0 || largest_groups[3] == 0 || largest_groups[4] == 0)) begin
      errors++;
      $display("COVER: a case of the zero groups was not reached");
    end
    if (int'(loop_max) != longest_loop) begin
      errors++;
      $display("LOOP_MAX %0d, measured %0d", loop_max, longest_loop);
    end
    // +loop=N holds the rate loop to exactly N cycles
    if ($value$plusargs("loop=%d", loop_expected) && longest_loop != loop_expected) begin
      errors++;
      $display("LOOP longest %0d cycles, expected %0d", longest_loop, loop_expected);
    end
    $finish;
  end

  final begin
    $display("rce_estimator_tb: %0d candidates, %0d precincts, longest loop %0d cycles, %0d errors",
             CANDIDATES, commands_checked, longest_loop, errors);
    $display("rce_estimator_tb: groups of candidate 0 closing at a band end %0d, opening after a nonzero %0d, largest by level %0d %0d %0d %0d %0d",
             band_end_groups, after_nonzero_groups, largest_groups[0], largest_groups[1], largest_groups[2],
             largest_groups[3], largest_groups[4]);
    if (errors != 0 || commands_checked == 0) $error("rce_estimator_tb FAILED");
    else $display("rce_estimator_tb PASSED");
  end

endmodule
