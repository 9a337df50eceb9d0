// Unit testbench for the ring node, the registers and their crossings
module rce_regs_tb;

  import rce_pkg::*;

  parameter int CANDIDATES = 8;

  localparam int CORE_HALF    = 444;
  localparam int RING_HALF    = 2500;
  localparam int RING_MINIMUM = 2 * RING_HALF;

  // Receivers copy at least two of their own cycles after the request rises,
  // and the holding register may change only before that rise.
  localparam time CONFIG_SETUP = 2 * 2 * CORE_HALF;
  localparam time STATUS_SETUP = 2 * RING_MINIMUM;

  // and may change again only after the copy has been taken
  localparam time COPY_HOLD = time'(CORE_HALF);

  // Settings must reach the core within this time of a register write.
  localparam time TRANSFER_LIMIT = 60000;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        core_reset_n;
  logic        ring_reset_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic [15:0] access_result;
  status_t     status;
  cfg_t        cfg;
  logic        cfg_ready;

  int errors;

  // a variable delay in steps of 1 ps
  task automatic wait_ps(int picoseconds);
    repeat (picoseconds) begin
      #1;
    end
  endtask
  int ring_drift;

  // clocks
  // ring_clk drifts against clk: its period wanders between 5.000 and 5.007 ns
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_HALF) clk = !clk;
    end
  end

  initial begin
    ring_clk   = 1'b0;
    ring_drift = 0;
    #(1234);
    forever begin
      #(RING_HALF) ring_clk = 1'b1;
      #(RING_HALF);
      wait_ps(ring_drift);
      ring_clk = 1'b0;
      ring_drift = (ring_drift + 3) % 8;
    end
  end

  // design
  rce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  rce_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_reset_n)
  );

  rce_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_result  (access_result)
  );

  rce_regs #(
    .CANDIDATES (CANDIDATES)
  ) u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_result  (access_result),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .status         (status),
    .cfg            (cfg),
    .cfg_ready      (cfg_ready)
  );

  // core status
  // frames, frame_words and loop_max all follow one counter, so that a copy
  // mixing two loads shows up as fields that disagree
  logic [15:0] status_count;
  logic        status_churn;
  logic [7:0]  marker_count;
  logic        core_busy;

  always @(posedge clk) begin
    if (status_churn) begin
      status_count <= status_count + 16'd1;
    end
  end

  assign status.marker_errors = marker_count;
  assign status.busy          = core_busy;
  assign status.ready         = cfg_ready;
  assign status.frames        = status_count;
  assign status.frame_words   = {6'(status_count[3:0]), ~status_count};
  assign status.loop_max      = status_count[7:0] ^ 8'h5A;

  function automatic logic status_consistent(logic [15:0] frames, logic [21:0] frame_words, logic [7:0] loop_max);
    return (frame_words == {6'(frames[3:0]), ~frames}) && (loop_max == (frames[7:0] ^ 8'h5A));
  endfunction

  // ---------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------

  logic [15:0] model_control;
  logic [15:0] model_height;
  logic [21:0] model_target;
  logic [15:0] model_target_low;
  logic [15:0] model_ladder;
  logic [15:0] model_weight [5];
  logic        model_marker;
  logic        model_refused;

  function automatic void model_reset();
    model_control    = 16'h0001;
    model_height     = 16'd32;
    model_target     = 22'h001000;
    model_target_low = 16'h1000;
    model_ladder     = 16'h2804;
    model_weight[0]  = 16'h0608;
    model_weight[1]  = 16'h0204;
    model_weight[2]  = 16'h0C00;
    model_weight[3]  = 16'h080A;
    model_weight[4]  = 16'h0406;
    model_marker     = 1'b0;
    model_refused    = 1'b0;
  endfunction

  function automatic logic model_pair_legal(int height_value, int target_value);
    return (target_value >= height_value / 4) && (target_value <= 2048 * (height_value / 4));
  endfunction

  function automatic logic [15:0] model_read(logic [7:0] address);
    case (address)
      8'h00: return 16'hCE01;
      8'h01: return model_control;
      8'h02: return model_height;
      8'h03: return model_target[15:0];
      8'h04: return {10'd0, model_target[21:16]};
      8'h05: return model_ladder;
      8'h06, 8'h07, 8'h08, 8'h09, 8'h0A: return model_weight[3'(address - 8'h06)];
      8'h10: return {12'd0, cfg_ready, core_busy, model_refused, model_marker};
      8'h11: return status.frames;
      8'h12: return status.frame_words[15:0];
      8'h13: return {10'd0, status.frame_words[21:16]};
      8'h14: return {8'd0, status.loop_max};
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] model_write(logic [7:0] address, logic [15:0] data);
    int target_value;
    int delta;
    case (address)
      8'h01: begin
        model_control = {15'd0, data[0]};
      end
      8'h02: begin
        if (data >= 8 && data <= 8188 && data % 4 == 0 && model_pair_legal(int'(data), int'(model_target))) begin
          model_height = data;
        end else begin
          model_refused = 1'b1;
        end
      end
      8'h03: begin
        model_target_low = data;
      end
      8'h04: begin
        target_value = int'({data[5:0], model_target_low});
        if (model_pair_legal(int'(model_height), target_value)) begin
          model_target = 22'(target_value);
        end else begin
          model_refused = 1'b1;
        end
      end
      8'h05: begin
        delta = int'(data[3:0]);
        if (delta != 0 && (CANDIDATES - 1) * delta <= 127) begin
          model_ladder = {1'b0, data[14:8], 4'd0, data[3:0]};
        end else begin
          model_refused = 1'b1;
        end
      end
      8'h06, 8'h07, 8'h08, 8'h09, 8'h0A: begin
        model_weight[3'(address - 8'h06)] = {2'd0, data[13:8], 2'd0, data[5:0]};
      end
      8'h10: begin
        if (data[0]) begin
          model_marker = 1'b0;
        end
        if (data[1]) begin
          model_refused = 1'b0;
        end
      end
      default: begin
      end
    endcase
    return model_read(address);
  endfunction

  task automatic record_settings();
    if (settings_seen.size() == 0 || settings_seen[$] !== model_settings()) begin
      settings_seen.push_back(model_settings());
    end
  endtask

  function automatic cfg_t model_settings();
    cfg_t value;
    value.enable = model_control[0];
    value.height = model_height[12:0];
    value.target = model_target;
    value.delta  = model_ladder[3:0];
    value.base   = model_ladder[14:8];
    for (int index = 0; index < 5; index++) begin
      value.weight[2 * index]     = model_weight[index][5:0];
      value.weight[2 * index + 1] = model_weight[index][13:8];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Ring driver
  // ---------------------------------------------------------------------

  // One word in, one word out: the output sampled just after the edge that
  // took the input.
  task automatic ring_word(input logic valid, input logic [15:0] data, input logic expect_valid, input logic [15:0] expect_data, input string what);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = data;
    @(posedge ring_clk);
    #1;
    if (ring_out_valid !== expect_valid) begin
      $error("%s: ring_out_valid %b, expected %b", what, ring_out_valid, expect_valid);
      errors++;
    end else if (expect_valid && ring_out_data !== expect_data) begin
      $error("%s: ring_out_data %h, expected %h", what, ring_out_data, expect_data);
      errors++;
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_word(1'b0, 16'hxxxx, 1'b0, 16'h0000, "idle");
    end
  endtask

  // A packet through the node, with the expected words from the model. Gap
  // puts idle cycles between header and data.
  task automatic ring_packet(input logic [1:0] operation, input logic [5:0] hops, input logic [7:0] address, input logic [15:0] data, input int gap);
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;
    header     = {operation, hops, address};
    header_out = header;
    data_out   = data;
    if (operation == 2'd1 || operation == 2'd2) begin
      if (hops == 6'd0) begin
        header_out = {2'd3, hops, address};
      end else begin
        header_out = {operation, hops - 6'd1, address};
      end
    end
    ring_word(1'b1, header, 1'b1, header_out, $sformatf("header %h", header));
    ring_idle(gap);
    if ((operation == 2'd1 || operation == 2'd2) && hops == 6'd0) begin
      if (operation == 2'd1) begin
        data_out = model_write(address, data);
      end else begin
        data_out = model_read(address);
      end
    end
    record_settings();
    ring_word(1'b1, data, 1'b1, data_out, $sformatf("data of %h", header));
  endtask

  // Our own packets, now and then with idle cycles inside
  task automatic write_register(logic [7:0] address, logic [15:0] data);
    ring_packet(2'd1, 6'd0, address, data, ($urandom_range(0, 7) == 0) ? 1 : 0);
  endtask

  task automatic read_register(logic [7:0] address);
    ring_packet(2'd2, 6'd0, address, 16'h0000, ($urandom_range(0, 7) == 0) ? 2 : 0);
  endtask

  // a checked write, with the refused bit cleared before and read after
  task automatic checked_write(logic [7:0] address, logic [15:0] data);
    write_register(8'h10, 16'h0002);
    write_register(address, data);
    read_register(8'h10);
  endtask

  task automatic read_all(string what);
    for (int address = 0; address < 256; address++) begin
      ring_packet(2'd2, 6'd0, 8'(address), 16'(address * 77), 0);
    end
    if (errors != 0) begin
      $display("read_all after %s: %0d errors so far", what, errors);
    end
  endtask

  // ---------------------------------------------------------------------
  // Crossing monitors
  // ---------------------------------------------------------------------

  // every register set that the ring side may have held, for the copy check
  cfg_t settings_seen [$];
  time  config_hold_changed;
  time  config_copied;
  time  status_hold_changed;
  time  status_copied;
  int   config_copies;
  int   status_copies;
  time  longest_transfer;

  initial begin
    config_hold_changed = 0;
    config_copied       = 0;
    status_hold_changed = 0;
    status_copied       = 0;
    config_copies       = 0;
    status_copies       = 0;
    longest_transfer    = 0;
  end

  initial forever begin
    @(u_regs.config_hold);
    if ($time - config_copied < COPY_HOLD) begin
      $error("config holding register changed %0d ps after a copy", $time - config_copied);
      errors++;
    end
    config_hold_changed = $time;
  end

  initial forever begin
    @(u_regs.status_hold);
    if ($time - status_copied < COPY_HOLD) begin
      $error("status holding register changed %0d ps after a copy", $time - status_copied);
      errors++;
    end
    status_hold_changed = $time;
  end

  // config copy: stable holding register, value of a complete register set,
  // and no change of the core's settings or of cfg_ready but by a copy
  initial forever begin
    logic found;
    logic take;
    logic ready_before;
    cfg_t cfg_before;
    @(posedge clk);
    take         = core_reset_n === 1'b1 && u_regs.config_take === 1'b1;
    ready_before = cfg_ready;
    cfg_before   = cfg;
    if (take) begin
      config_copies++;
      config_copied = $time;
      if ($time - config_hold_changed < CONFIG_SETUP) begin
        $error("config copy %0d ps after the holding register changed", $time - config_hold_changed);
        errors++;
      end
    end
    #1;
    if (core_reset_n === 1'b1 && !take && (cfg !== cfg_before || cfg_ready !== ready_before)) begin
      $error("core settings changed without a copy");
      errors++;
    end
    if (cfg_ready === 1'b1) begin
      found = 1'b0;
      foreach (settings_seen[index]) begin
        if (settings_seen[index] === cfg) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        $error("core settings %h are no register set that the ring side held", cfg);
        errors++;
      end
    end
  end

  initial forever begin
    @(posedge ring_clk);
    if (ring_reset_n === 1'b1 && u_regs.status_take === 1'b1) begin
      status_copies++;
      status_copied = $time;
      if ($time - status_hold_changed < STATUS_SETUP) begin
        $error("status copy %0d ps after the holding register changed", $time - status_hold_changed);
        errors++;
      end
      if (!status_consistent(u_regs.status_hold.status.frames, u_regs.status_hold.status.frame_words, u_regs.status_hold.status.loop_max)) begin
        $error("status copy %h mixes two loads", u_regs.status_hold.status);
        errors++;
      end
    end
  end

  // control outputs known two cycles into each reset
  task automatic check_known(string what);
    if ($isunknown({ring_out_valid, cfg_ready, cfg})) begin
      $error("%s: control output unknown", what);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------

  task automatic settle();
    repeat (30) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic expect_core_settings(string what);
    cfg_t expected;
    time  start;
    expected = model_settings();
    start    = $time;
    while ((cfg !== expected || cfg_ready !== 1'b1) && $time - start < TRANSFER_LIMIT) begin
      @(posedge clk);
    end
    if (cfg !== expected || cfg_ready !== 1'b1) begin
      $error("%s: core settings %h, expected %h after %0d ps", what, cfg, expected, $time - start);
      errors++;
    end else if ($time - start > longest_transfer) begin
      longest_transfer = $time - start;
    end
  endtask

  // status reads need a still core side
  task automatic quiet_read(logic [7:0] address);
    status_churn = 1'b0;
    settle();
    read_register(address);
    status_churn = 1'b1;
  endtask

  task automatic quiet_read_all(string what);
    status_churn = 1'b0;
    settle();
    read_all(what);
    status_churn = 1'b1;
  endtask

  // Writes of every register, the checks and their refusals
  task automatic register_test();

    read_all("reset");
    expect_core_settings("defaults");

    // plain registers
    write_register(8'h01, 16'hFFFE);
    write_register(8'h01, 16'h8001);
    for (int index = 0; index < 5; index++) begin
      write_register(8'h06 + 8'(index), 16'($urandom));
      write_register(8'h06 + 8'(index), 16'hFFFF);
      expect_core_settings("weights");
    end
    checked_write(8'h05, 16'hFF0F);
    checked_write(8'h05, 16'h7F01);
    expect_core_settings("ladder");

    // read-only and unknown addresses
    for (int address = 0; address < 256; address++) begin
      if (!(address >= 1 && address <= 10) && address != 'h10) begin
        write_register(8'(address), 16'hFFFF);
      end
    end
    read_all("read-only writes");

    // height checks against the committed target 0x1000
    checked_write(8'h02, 16'd8);
    checked_write(8'h02, 16'd6);
    checked_write(8'h02, 16'd4);
    checked_write(8'h02, 16'd8192);
    checked_write(8'h02, 16'd8188);
    checked_write(8'h02, 16'd8189);
    checked_write(8'h02, 16'hFFFC);
    write_register(8'h10, 16'h0002);
    checked_write(8'h02, 16'd64);

    // target staged in two halves
    write_register(8'h03, 16'h4E20);
    read_register(8'h03);
    read_register(8'h04);
    checked_write(8'h04, 16'h0000);
    expect_core_settings("target 20000");

    // 20000 words need a height of at least 40 (2048 P >= T)
    checked_write(8'h02, 16'd36);
    checked_write(8'h02, 16'd40);
    write_register(8'h10, 16'h0003);

    // a target below P or above 2048 P is refused and the held half stays
    write_register(8'h03, 16'd9);
    checked_write(8'h04, 16'h0000);
    write_register(8'h03, 16'd10);
    checked_write(8'h04, 16'hFFC0);
    checked_write(8'h02, 16'd8188);
    checked_write(8'h02, 16'd44);
    write_register(8'h03, 16'h6000);
    checked_write(8'h04, 16'h0001);
    write_register(8'h03, 16'h1000);
    checked_write(8'h04, 16'h0000);
    checked_write(8'h02, 16'd8188);
    write_register(8'h03, 16'hFFFF);
    checked_write(8'h04, 16'h003F);
    write_register(8'h03, 16'hF000);
    checked_write(8'h04, 16'h003F);
    expect_core_settings("largest target");
    checked_write(8'h02, 16'd8180);
    checked_write(8'h02, 16'd8184);

    // ladder checks
    checked_write(8'h05, 16'h1230);
    for (int delta = 0; delta < 16; delta++) begin
      checked_write(8'h05, {1'b0, 7'(delta * 9), 4'(delta * 5), 4'(delta)});
    end
    expect_core_settings("ladder checks");

    // sticky bits, write one to clear
    read_register(8'h10);
    write_register(8'h10, 16'h0001);
    write_register(8'h10, 16'hFFFC);
    write_register(8'h10, 16'h0002);
    write_register(8'h02, 16'd3);
    write_register(8'h10, 16'h0000);
    write_register(8'h10, 16'hFFFF);
    read_all("checked writes");
    expect_core_settings("checked writes");
  endtask

  // Hop counts, other nodes' packets and responses, and gaps
  task automatic pass_test();
    logic [1:0]  operation;
    logic [5:0]  hops;
    logic [7:0]  address;
    cfg_t        settings_before;
    settings_before = model_settings();
    for (int packet = 0; packet < 400; packet++) begin
      operation = 2'($urandom);
      hops      = 6'($urandom);
      address   = 8'($urandom_range(0, 24));
      if (packet % 5 == 0) begin
        hops = 6'd1;
      end
      if ((operation == 2'd1 || operation == 2'd2) && hops == 6'd0) begin
        hops = 6'd2;
      end
      ring_packet(operation, hops, address, 16'($urandom), $urandom_range(0, 2));
    end
    if (model_settings() !== settings_before) begin
      $error("model changed by packets for other nodes");
      errors++;
    end
    read_all("pass-through");
  endtask

  // Marker count changes set the sticky bit
  task automatic marker_test();
    write_register(8'h10, 16'h0003);
    settle();
    read_register(8'h10);
    marker_count = marker_count + 8'd1;
    settle();
    model_marker = 1'b1;
    read_register(8'h10);
    write_register(8'h10, 16'h0001);
    settle();
    read_register(8'h10);
    marker_count = marker_count + 8'd3;
    settle();
    model_marker = 1'b1;
    read_register(8'h10);
    write_register(8'h10, 16'h0001);
    settle();
    read_register(8'h10);
  endtask

  // Core reset alone, at a random point of the transfers
  task automatic core_reset_test(int rounds);
    for (int round = 0; round < rounds; round++) begin
      @(posedge clk);
      wait_ps($urandom_range(0, 2 * CORE_HALF - 1));
      rst_n = 1'b0;
      if (round % 3 == 0) begin
        marker_count = 8'd0;
      end
      repeat (2) begin
        @(posedge clk);
      end
      #1;
      check_known("core reset");
      if (cfg_ready !== 1'b0 || cfg !== '0) begin
        $error("core reset: settings not cleared");
        errors++;
      end
      repeat ($urandom_range(0, 3)) begin
        @(posedge clk);
      end
      wait_ps($urandom_range(0, 2 * CORE_HALF - 1));
      rst_n = 1'b1;

      // cfg_ready again with no register write after the reset
      expect_core_settings("after a core reset");
      if (round % 4 == 1) begin
        quiet_read(8'h10);
      end
      repeat ($urandom_range(0, 40)) begin
        @(posedge clk);
      end
    end
    quiet_read_all("core resets");
  endtask

  // Ring reset alone, in the middle of traffic and transfers
  task automatic ring_reset_test(int rounds);
    for (int round = 0; round < rounds; round++) begin
      write_register(8'h06 + 8'($urandom_range(0, 4)), 16'($urandom));
      write_register(8'h01, 16'($urandom));
      fork
        begin
          ring_packet(2'd2, 6'd3, 8'h02, 16'h1234, 0);
        end
        begin
          @(posedge ring_clk);
          wait_ps($urandom_range(0, 2 * RING_HALF - 1));
          ring_rst_n = 1'b0;
        end
      join_any
      disable fork;
      ring_in_valid = 1'b0;
      @(posedge ring_clk);
      #1;
      if (ring_out_valid !== 1'b0) begin
        $error("ring reset: ring_out_valid still high");
        errors++;
      end
      @(posedge ring_clk);
      #1;
      check_known("ring reset");
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      model_reset();
      record_settings();

      // A ring access in the first cycle after the release completes
      @(posedge ring_reset_n);
      if (round % 2 == 0) begin
        ring_packet(2'd2, 6'd0, 8'h06, 16'h0000, 0);
      end else begin
        ring_packet(2'd1, 6'd0, 8'h07, 16'($urandom), 0);
      end
      expect_core_settings("after a ring reset");
    end
    quiet_read_all("ring resets");
  endtask

  // Both resets at once, at random points
  task automatic joint_reset_test(int rounds);
    for (int round = 0; round < rounds; round++) begin
      fork
        begin
          wait_ps($urandom_range(0, 9000));
          rst_n = 1'b0;
          wait_ps($urandom_range(0, 9000));
          rst_n = 1'b1;
        end
        begin
          wait_ps($urandom_range(0, 9000));
          ring_rst_n = 1'b0;
          wait_ps($urandom_range(5000, 12000));
          ring_rst_n = 1'b1;
        end
      join
      model_reset();
      record_settings();
      wait (ring_reset_n === 1'b1);
      write_register(8'h08, 16'($urandom));
      expect_core_settings("after both resets");
    end
  endtask

  initial begin
    errors              = 0;
    rst_n               = 1'b0;
    ring_rst_n          = 1'b0;
    ring_in_valid       = 1'b0;
    ring_in_data        = 16'h0000;
    status_count        = 16'h0000;
    status_churn        = 1'b1;
    marker_count        = 8'd0;
    core_busy           = 1'b0;
    model_reset();
    record_settings();

    repeat (3) begin
      @(posedge ring_clk);
    end
    #1;
    check_known("power-up reset");
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // first ring cycle after the release: a read of the ID
    @(posedge ring_reset_n);
    ring_packet(2'd2, 6'd0, 8'h00, 16'h0000, 0);

    // status reads need a still core side
    status_churn = 1'b0;
    core_busy    = 1'b1;
    settle();
    register_test();
    pass_test();
    marker_test();
    core_busy    = 1'b0;
    settle();
    read_register(8'h10);

    status_churn = 1'b1;
    core_reset_test(60);
    ring_reset_test(60);
    joint_reset_test(20);

    status_churn = 1'b0;
    settle();
    read_all("end");

    $display("config copies %0d, status copies %0d, longest write to core %0d ps", config_copies, status_copies, longest_transfer);
    if (config_copies < 100 || status_copies < 100) begin
      $error("too few transfers: %0d and %0d", config_copies, status_copies);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rce_regs_tb CANDIDATES=%0d", CANDIDATES);
    end else begin
      $error("FAIL rce_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  // overall time limit
  initial begin
    #(200_000_000);
    $error("FAIL rce_regs_tb: time limit");
    $finish;
  end

endmodule
