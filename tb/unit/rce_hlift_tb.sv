// Front-end testbench: pixel input, vertical and horizontal lifting against the reference
module rce_hlift_tb;

  import rce_front_ref::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // pins
  logic        pix_valid = 1'b0;
  logic [11:0] pix_data = '0;
  logic        pix_sol = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eof = 1'b0;

  rce_pkg::cfg_t cfg;
  logic          cfg_ready = 1'b0;

  // chain
  rce_pkg::cfg_t frame_cfg;
  logic          busy;
  logic [7:0]    marker_errors;
  logic          px_valid;
  logic [11:0]   px_sample;
  logic [10:0]   px_column;
  logic [12:0]   px_row;
  logic          px_last_rows;
  logic          v_valid;
  logic [15:0]   v_low;
  logic [15:0]   v_high;
  logic          v_odd;
  logic [9:0]    v_column;
  logic          v_group;
  logic          v_frame_first;
  logic          v_frame_last;
  rce_pkg::lane_t lane;

  rce_pixel_in u_pixel_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sol       (pix_sol),
    .pix_eol       (pix_eol),
    .pix_sof       (pix_sof),
    .pix_eof       (pix_eof),
    .cfg           (cfg),
    .cfg_ready     (cfg_ready),
    .frame_cfg     (frame_cfg),
    .busy          (busy),
    .marker_errors (marker_errors),
    .px_valid      (px_valid),
    .px_sample     (px_sample),
    .px_column     (px_column),
    .px_row        (px_row),
    .px_last_rows  (px_last_rows)
  );

  rce_vlift u_vlift (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (px_valid),
    .in_sample       (px_sample),
    .in_column       (px_column),
    .in_row          (px_row),
    .in_last_rows    (px_last_rows),
    .out_valid       (v_valid),
    .out_low         (v_low),
    .out_high        (v_high),
    .out_odd         (v_odd),
    .out_column      (v_column),
    .out_group       (v_group),
    .out_frame_first (v_frame_first),
    .out_frame_last  (v_frame_last)
  );

  rce_hlift u_hlift (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (v_valid),
    .in_low         (v_low),
    .in_high        (v_high),
    .in_odd         (v_odd),
    .in_column      (v_column),
    .in_group       (v_group),
    .in_frame_first (v_frame_first),
    .in_frame_last  (v_frame_last),
    .lane           (lane)
  );

  // expected streams
  vertical_t expect_vertical[$];
  position_t expect_lane[$];
  int        errors = 0;
  int        vertical_seen = 0;
  int        lane_seen = 0;
  int        rows_sent = 0;
  int        blank_count = 0;
  bit [64:0] blank_seen = '0;
  int        gap_mode = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // vertical output against the reference
  always @(posedge clk) begin
    if (rst_n && v_valid) begin
      vertical_t e;
      vertical_seen++;
      if (expect_vertical.size() == 0) begin
        fail("vertical output with nothing expected");
      end else begin
        e = expect_vertical.pop_front();
        if (int'($signed(v_low)) != e.low || int'($signed(v_high)) != e.high || v_odd != e.odd[0] || v_column != e.column[9:0]
            || v_group != e.group[0] || v_frame_first != e.frame_first[0] || v_frame_last != e.frame_last[0]) begin
          fail($sformatf("vertical %0d: got s %0d d %0d odd %0d col %0d group %0d ff %0d fl %0d, want s %0d d %0d odd %0d col %0d group %0d ff %0d fl %0d",
                         vertical_seen - 1, $signed(v_low), $signed(v_high), v_odd, v_column, v_group, v_frame_first, v_frame_last,
                         e.low, e.high, e.odd, e.column, e.group, e.frame_first, e.frame_last));
        end
      end
    end
  end

  // lane bus against the reference, position by position with tags
  always @(posedge clk) begin
    if (rst_n && lane.valid) begin
      position_t e;
      lane_seen++;
      if (expect_lane.size() == 0) begin
        fail("lane position with nothing expected");
      end else begin
        e = expect_lane.pop_front();
        if (int'($signed(lane.coef_l)) != e.coef_l || int'($signed(lane.coef_h)) != e.coef_h || lane.odd != e.odd[0]
            || lane.level != e.level[2:0] || lane.band_first != e.band_first[0]
            || lane.first != e.first[0] || lane.last != e.last[0] || lane.frame_first != e.frame_first[0]
            || lane.frame_last != e.frame_last[0]) begin
          fail($sformatf("lane %0d: got L %0d H %0d odd %0d lvl %0d bf %0d f %0d l %0d ff %0d fl %0d, want L %0d H %0d odd %0d lvl %0d bf %0d f %0d l %0d ff %0d fl %0d",
                         lane_seen - 1, $signed(lane.coef_l), $signed(lane.coef_h), lane.odd, lane.level, lane.band_first,
                         lane.first, lane.last, lane.frame_first, lane.frame_last,
                         e.coef_l, e.coef_h, e.odd, e.level, e.band_first, e.first, e.last, e.frame_first, e.frame_last));
        end
      end
    end
  end

  // the drain and a sample of the next row never both emit
  always @(posedge clk) begin
    if (rst_n && u_hlift.drain_active && u_hlift.arrive_emit) begin
      fail("drain step and arrival emit in one cycle");
    end
  end

  // band buffers never overflow, and a slot never finds its buffer empty
  int fill [5][2];
  int fill_max [5];
  int depth [5] = '{17, 9, 4, 2, 2};

  initial begin
    foreach (fill[b, p]) begin
      fill[b][p] = 0;
    end
    foreach (fill_max[b]) begin
      fill_max[b] = 0;
    end
  end

  task automatic buffer_step(int band, logic written, logic write_odd, logic popped, logic pop_odd);
    if (written) begin
      fill[band][write_odd]++;
    end
    if (popped) begin
      if (fill[band][pop_odd] == 0 || (written && write_odd == pop_odd && fill[band][pop_odd] == 1)) begin
        fail($sformatf("band %0d buffer read while empty", band));
      end
      fill[band][pop_odd]--;
    end
    if (fill[band][0] > depth[band] || fill[band][1] > depth[band]) begin
      fail($sformatf("band %0d buffer holds %0d and %0d of %0d", band, fill[band][0], fill[band][1], depth[band]));
    end
    fill_max[band] = (fill[band][0] > fill_max[band]) ? fill[band][0] : fill_max[band];
    fill_max[band] = (fill[band][1] > fill_max[band]) ? fill[band][1] : fill_max[band];
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (fill[b, p]) begin
        fill[b][p] = 0;
      end
    end else begin
      buffer_step(0, u_hlift.u_level_1.high_valid, u_hlift.u_level_1.high_odd, u_hlift.pop[0], u_hlift.pop_odd);
      buffer_step(1, u_hlift.u_level_2.high_valid, u_hlift.u_level_2.high_odd, u_hlift.pop[1], u_hlift.pop_odd);
      buffer_step(2, u_hlift.u_level_3.high_valid, u_hlift.u_level_3.high_odd, u_hlift.pop[2], u_hlift.pop_odd);
      buffer_step(3, u_hlift.u_level_4.high_valid, u_hlift.u_level_4.high_odd, u_hlift.pop[3], u_hlift.pop_odd);
      buffer_step(4, u_hlift.u_level_4.high_valid, u_hlift.u_level_4.high_odd, u_hlift.pop[4], u_hlift.pop_odd);
    end
  end

  // the horizontal lifting's clock stops while it holds no valid data
  int gated_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && !u_hlift.enable) begin
      gated_cycles++;
    end
  end

  // one line store access a cycle, and none to an unknown address
  always @(posedge clk) begin
    if (rst_n) begin
      int active;
      active = 0;
      for (int m = 0; m < 8; m++) begin
        active += int'(u_vlift.sram_ce[m]);
      end
      if (active > 1) begin
        fail($sformatf("%0d line store macros accessed in one cycle", active));
      end
      for (int m = 0; m < 8; m++) begin
        if (u_vlift.sram_ce[m] && ($isunknown(u_vlift.sram_addr[m]) || $isunknown(u_vlift.sram_we[m]))) begin
          fail($sformatf("line store macro %0d accessed with unknown address or write enable", m));
        end
      end
    end
  end

  // pixel driver
  task automatic idle(int cycles);
    pix_valid = 1'b0;
    pix_sol = 1'b0;
    pix_eol = 1'b0;
    pix_sof = 1'b0;
    pix_eof = 1'b0;
    pix_data = 12'($urandom());
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int gap_before(int x);
    case (gap_mode)
      0: return 0;
      1: return ($urandom_range(0, 7) == 0) ? $urandom_range(1, 3) : 0;
      2: return ($urandom_range(0, 99) == 0) ? $urandom_range(20, 45) : 0;
      3: return (x == 2047 || x == 2046) ? 200 : 0;
      default: return ($urandom_range(0, 1) == 0) ? 1 : 0;
    endcase
  endfunction

  task automatic send_frame(int rows, int pattern, int first_blank);
    int pixels[];
    frame_ref reference;
    pixels = new[rows * 2048];
    foreach (pixels[i]) begin
      case (pattern)
        0: pixels[i] = $urandom_range(0, 4095);
        1: pixels[i] = (((i / 2048) / 2 + (i % 2048) / 2) % 2 == 0) ? 4095 : 0;
        2: pixels[i] = (((i / 2048) / 2) % 2 == 0) ? 4095 : 0;
        default: pixels[i] = ((i % 2048) / 2 % 2 == 0) ? 4095 : 0;
      endcase
    end
    reference = new(rows, pixels);
    foreach (reference.vertical[i]) begin
      expect_vertical.push_back(reference.vertical[i]);
    end
    foreach (reference.positions[i]) begin
      expect_lane.push_back(reference.positions[i]);
    end
    drive_frame(rows, pixels, first_blank);
  endtask

  task automatic drive_frame(int rows, int pixels[], int first_blank);
    cfg.height = 13'(rows);
    for (int y = 0; y < rows; y++) begin
      if (y == 0 && first_blank >= 0) begin
        idle(first_blank);
      end else begin
        blank_seen[blank_count % 65] = 1'b1;
        idle(blank_count % 65);
        blank_count++;
      end
      rows_sent++;
      for (int x = 0; x < 2048; x++) begin
        int gap;
        gap = gap_before(x);
        if (gap > 0) begin
          idle(gap);
        end
        pix_valid = 1'b1;
        pix_data = 12'(pixels[y * 2048 + x]);
        pix_sol = (x == 0);
        pix_eol = (x == 2047);
        pix_sof = (x == 0 && y == 0);
        pix_eof = (x == 2047 && y == rows - 1);
        @(negedge clk);
      end
    end
    idle(0);
  endtask

  // A case of the reference model: its pixels and settings, and the model's own tables of the
  // vertical output and of the lane bus.
  task automatic model_case(string case_dir, string dump_dir);
    int     file;
    int     pixels_file;
    int     frames;
    int     total;
    int     words;
    int     value;
    int     heights[$];
    string  line;
    file = $fopen({case_dir, "/meta.hex"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/meta.hex"});
      return;
    end
    void'($fscanf(file, "%h", frames));
    $fclose(file);
    file = $fopen({case_dir, "/settings.hex"}, "r");
    for (int f = 0; f < frames; f++) begin
      for (int a = 0; a < 16; a++) begin
        void'($fscanf(file, "%h", value));
        if (a == 2) begin
          heights.push_back(value);
        end
      end
    end
    $fclose(file);
    pixels_file = $fopen({case_dir, "/pixels.hex"}, "r");
    for (int f = 0; f < frames; f++) begin
      int pixels[];
      int rows;
      int vertical_table[][4][1024][2];
      int n;
      int plane;
      int column;
      int low;
      int high;
      int band_last;
      position_t p;
      vertical_t v;
      rows = heights[f];
      pixels = new[rows * 2048];
      foreach (pixels[i]) begin
        void'($fscanf(pixels_file, "%h", pixels[i]));
      end
      vertical_table = new[rows / 4];
      file = $fopen($sformatf("%s/frame%0d_vertical.txt", dump_dir, f), "r");
      if (file == 0) begin
        fail({"cannot open the model's vertical vertical_table in ", dump_dir});
        return;
      end
      void'($fgets(line, file));
      words = 0;
      while ($fscanf(file, "%d %d %d %d %d", n, plane, column, low, high) == 5) begin
        vertical_table[n][plane][column][0] = low;
        vertical_table[n][plane][column][1] = high;
        words++;
      end
      $fclose(file);
      if (words != rows / 4 * 4096) begin
        fail($sformatf("model vertical vertical_table of frame %0d has %0d lines", f, words));
      end
      for (int k = 0; k < rows / 4; k++) begin
        for (int group = 0; group < 2; group++) begin
          for (int x = 0; x < 2048; x++) begin
            v.odd = x % 2;
            v.column = x / 2;
            v.group = group;
            v.low = vertical_table[k][2 * group + v.odd][v.column][0];
            v.high = vertical_table[k][2 * group + v.odd][v.column][1];
            v.frame_first = int'(k == 0);
            v.frame_last = int'(k == rows / 4 - 1);
            expect_vertical.push_back(v);
          end
        end
      end
      // The model's table keeps a band_last column, which the lane no longer carries, so it is read and dropped.
      file = $fopen($sformatf("%s/frame%0d_lanes.txt", dump_dir, f), "r");
      void'($fgets(line, file));
      words = 0;
      while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d", n, value, p.coef_l, p.coef_h, p.odd, p.level,
                     p.band_first, band_last, p.first, p.last, p.frame_first, p.frame_last) == 12) begin
        expect_lane.push_back(p);
        words++;
      end
      $fclose(file);
      if (words != rows / 4 * 4096) begin
        fail($sformatf("model lane vertical_table of frame %0d has %0d lines", f, words));
      end
      drive_frame(rows, pixels, 0);
    end
    $fclose(pixels_file);
    total = rows_sent;
    $display("model case %s: %0d frames, %0d rows", case_dir, frames, total);
  endtask

  // control outputs known two cycles into reset
  task automatic check_known(string when);
    if ($isunknown({px_valid, busy, marker_errors, frame_cfg, v_valid, v_odd, v_group, v_frame_first, v_frame_last,
                    lane.valid, lane.odd, lane.level, lane.band_first, lane.first, lane.last,
                    lane.frame_first, lane.frame_last})) begin
      fail({"control output unknown two cycles into reset ", when});
    end
  endtask

  string case_dir;
  string dump_dir;

  initial begin
    cfg = '0;
    cfg.enable = 1'b1;
    cfg.height = 13'd8;
    repeat (2) @(posedge clk);
    @(negedge clk);
    check_known("at start");
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_ready = 1'b1;
    idle(3);

    if ($value$plusargs("case=%s", case_dir)) begin
      if (!$value$plusargs("dump=%s", dump_dir)) begin
        fail("+case needs +dump");
      end
      void'($value$plusargs("gaps=%d", gap_mode));
      model_case(case_dir, dump_dir);
      idle(300);
      if (expect_vertical.size() != 0 || expect_lane.size() != 0) begin
        fail($sformatf("%0d vertical and %0d lane positions never came", expect_vertical.size(), expect_lane.size()));
      end
      $display("rows %0d, vertical outputs %0d, lane positions %0d, errors %0d", rows_sent, vertical_seen, lane_seen, errors);
      $display("largest buffer fill H1 %0d, H2 %0d, H3 %0d, H4 %0d, L4 %0d", fill_max[0], fill_max[1], fill_max[2], fill_max[3], fill_max[4]);
      if (errors == 0) begin
        $display("PASS rce_hlift_tb model case");
      end else begin
        $error("FAIL rce_hlift_tb model case");
      end
      $finish;
    end

    // full rate, zero line and frame blanking between the first frames
    gap_mode = 0;
    send_frame(8, 0, 0);
    send_frame(8, 1, 0);
    gap_mode = 1;
    send_frame(12, 0, 0);
    gap_mode = 2;
    send_frame(8, 2, -1);
    gap_mode = 3;
    send_frame(8, 0, 0);
    gap_mode = 4;
    send_frame(8, 3, -1);
    gap_mode = 0;
    send_frame(16, 0, -1);
    send_frame(12, 1, 0);

    idle(200);
    if (expect_vertical.size() != 0 || expect_lane.size() != 0) begin
      fail($sformatf("%0d vertical and %0d lane positions never came", expect_vertical.size(), expect_lane.size()));
    end
    if (blank_seen != '1) begin
      fail("not every line blanking from 0 to 64 was run");
    end
    if (marker_errors != 0) begin
      fail($sformatf("marker errors %0d on clean frames", marker_errors));
    end

    // reset in mid-frame, then a clean frame
    fork
      send_frame(8, 0, 0);
      begin
        repeat (9000) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    repeat (2) @(posedge clk);
    @(negedge clk);
    check_known("in mid-frame");
    idle(10);
    expect_vertical.delete();
    expect_lane.delete();
    rst_n = 1'b1;
    idle(3);
    gap_mode = 1;
    send_frame(8, 0, 0);
    idle(200);
    if (expect_vertical.size() != 0 || expect_lane.size() != 0) begin
      fail($sformatf("after reset: %0d vertical and %0d lane positions never came", expect_vertical.size(), expect_lane.size()));
    end

    if (gated_cycles == 0) begin
      fail("the clock of the horizontal lifting was never gated");
    end
    $display("rows %0d, vertical outputs %0d, lane positions %0d, gated cycles %0d, errors %0d",
             rows_sent, vertical_seen, lane_seen, gated_cycles, errors);
    $display("largest buffer fill H1 %0d, H2 %0d, H3 %0d, H4 %0d, L4 %0d", fill_max[0], fill_max[1], fill_max[2], fill_max[3], fill_max[4]);
    if (errors == 0) begin
      $display("PASS rce_hlift_tb");
    end else begin
      $error("FAIL rce_hlift_tb");
    end
    $finish;
  end

endmodule
