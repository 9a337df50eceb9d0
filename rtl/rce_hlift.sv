// Horizontal lifting: four 5/3 levels along every plane row in both lanes, emitted in slot order.
// Slot k of a plane row leaves 34 advances of its plane after the plane's sample k, where an
// advance is a sample of the row or, after the row's last pixel, one drain step. The planes drain
// alternately, even-column plane first, so a row is out 68 cycles after its last pixel. The next
// row's planes reach advance 34 no earlier than that, so rows never overlap on the lane.
// A row's last sample completes the mirrored tail of every level at once, so the level state and
// the band buffers are kept per column parity and shared by the two rows of a precinct.
module rce_hlift (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // vertical coefficients
  input  logic            in_valid,
  input  logic [15:0]     in_low,
  input  logic [15:0]     in_high,
  input  logic            in_odd,
  input  logic [9:0]      in_column,
  input  logic            in_group,
  input  logic            in_frame_first,
  input  logic            in_frame_last,

  output rce_pkg::lane_t  lane
);

  // Delay of 34 advances: L4[g] is complete 30 advances after slot 16g and needs eight cycles
  // more, which four advances cover even at two cycles an advance.
  localparam int DELAY = 34;

  // clock gate
  logic gclk;
  logic enable;
  logic level_busy [4];
  logic drain_active;
  logic emit_valid;
  logic lane_valid;

  assign enable = in_valid || drain_active || emit_valid || lane_valid || !rst_n
                || level_busy[0] || level_busy[1] || level_busy[2] || level_busy[3];

  rce_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // levels
  // Buffer sizes per plane, the most coefficients that can be ready before their slot with a delay
  // of 34 (at a row's end, where the tail is ready early, and into the next row): H1 17, H2 9, H3 4, H4 2, L4 2.
  logic        level_valid [5];
  logic        level_odd [5];
  logic [9:0]  level_index [5];
  logic [15:0] level_lane_l [5];
  logic [15:0] level_lane_h [5];
  logic [4:0]  pop;
  logic        pop_odd;
  logic [15:0] band_lane_l [5];
  logic [15:0] band_lane_h [5];

  assign level_valid[0]  = in_valid;
  assign level_odd[0]    = in_odd;
  assign level_index[0]  = in_column;
  assign level_lane_l[0] = in_low;
  assign level_lane_h[0] = in_high;

  rce_hlift_level #(.LENGTH(1024), .HIGH_DEPTH(17), .LOW_DEPTH(0)) u_level_1 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .in_valid     (level_valid[0]),
    .in_odd       (level_odd[0]),
    .in_index     (level_index[0]),
    .in_lane_l    (level_lane_l[0]),
    .in_lane_h    (level_lane_h[0]),
    .out_valid    (level_valid[1]),
    .out_odd      (level_odd[1]),
    .out_index    (level_index[1]),
    .out_lane_l   (level_lane_l[1]),
    .out_lane_h   (level_lane_h[1]),
    .high_pop     (pop[0]),
    .high_pop_odd (pop_odd),
    .high_lane_l  (band_lane_l[0]),
    .high_lane_h  (band_lane_h[0]),
    .low_pop      (1'b0),
    .low_pop_odd  (1'b0),
    .low_lane_l   (),
    .low_lane_h   (),
    .busy         (level_busy[0])
  );

  rce_hlift_level #(.LENGTH(512), .HIGH_DEPTH(9), .LOW_DEPTH(0)) u_level_2 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .in_valid     (level_valid[1]),
    .in_odd       (level_odd[1]),
    .in_index     (level_index[1]),
    .in_lane_l    (level_lane_l[1]),
    .in_lane_h    (level_lane_h[1]),
    .out_valid    (level_valid[2]),
    .out_odd      (level_odd[2]),
    .out_index    (level_index[2]),
    .out_lane_l   (level_lane_l[2]),
    .out_lane_h   (level_lane_h[2]),
    .high_pop     (pop[1]),
    .high_pop_odd (pop_odd),
    .high_lane_l  (band_lane_l[1]),
    .high_lane_h  (band_lane_h[1]),
    .low_pop      (1'b0),
    .low_pop_odd  (1'b0),
    .low_lane_l   (),
    .low_lane_h   (),
    .busy         (level_busy[1])
  );

  rce_hlift_level #(.LENGTH(256), .HIGH_DEPTH(4), .LOW_DEPTH(0)) u_level_3 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .in_valid     (level_valid[2]),
    .in_odd       (level_odd[2]),
    .in_index     (level_index[2]),
    .in_lane_l    (level_lane_l[2]),
    .in_lane_h    (level_lane_h[2]),
    .out_valid    (level_valid[3]),
    .out_odd      (level_odd[3]),
    .out_index    (level_index[3]),
    .out_lane_l   (level_lane_l[3]),
    .out_lane_h   (level_lane_h[3]),
    .high_pop     (pop[2]),
    .high_pop_odd (pop_odd),
    .high_lane_l  (band_lane_l[2]),
    .high_lane_h  (band_lane_h[2]),
    .low_pop      (1'b0),
    .low_pop_odd  (1'b0),
    .low_lane_l   (),
    .low_lane_h   (),
    .busy         (level_busy[2])
  );

  rce_hlift_level #(.LENGTH(128), .HIGH_DEPTH(2), .LOW_DEPTH(2)) u_level_4 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .in_valid     (level_valid[3]),
    .in_odd       (level_odd[3]),
    .in_index     (level_index[3]),
    .in_lane_l    (level_lane_l[3]),
    .in_lane_h    (level_lane_h[3]),
    .out_valid    (level_valid[4]),
    .out_odd      (level_odd[4]),
    .out_index    (level_index[4]),
    .out_lane_l   (level_lane_l[4]),
    .out_lane_h   (level_lane_h[4]),
    .high_pop     (pop[3]),
    .high_pop_odd (pop_odd),
    .high_lane_l  (band_lane_l[3]),
    .high_lane_h  (band_lane_h[3]),
    .low_pop      (pop[4]),
    .low_pop_odd  (pop_odd),
    .low_lane_l   (band_lane_l[4]),
    .low_lane_h   (band_lane_h[4]),
    .busy         (level_busy[3])
  );

  // drain after a row's last pixel
  logic [6:0] drain_step;
  logic       drain_group;
  logic       drain_frame_first;
  logic       drain_frame_last;
  logic       row_done;

  assign row_done = in_valid && in_odd && (in_column == 10'd1023);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_step   <= '0;
    end else if (row_done) begin
      drain_active <= 1'b1;
      drain_step   <= '0;
    end else if (drain_active) begin
      drain_active <= (drain_step != 7'(2 * DELAY - 1));
      drain_step   <= drain_step + 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_done) begin
      drain_group       <= in_group;
      drain_frame_first <= in_frame_first;
      drain_frame_last  <= in_frame_last;
    end
  end

  // slot of this cycle's advance
  // A drain step and a sample of the next row can share a cycle, but only the drain emits then.
  logic       arrive_emit;
  logic [9:0] arrive_slot;
  logic [9:0] drain_slot;

  assign arrive_emit = in_valid && (in_column >= 10'(DELAY));
  assign arrive_slot = in_column - 10'(DELAY);
  assign drain_slot  = 10'(1024 - DELAY) + 10'(drain_step[6:1]);

  logic       emit_odd;
  logic [9:0] emit_slot;
  logic       emit_group;
  logic       emit_frame_first;
  logic       emit_frame_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= drain_active || arrive_emit;
    end
  end

  always_ff @(posedge gclk) begin
    if (drain_active) begin
      emit_odd         <= drain_step[0];
      emit_slot        <= drain_slot;
      emit_group       <= drain_group;
      emit_frame_first <= drain_frame_first;
      emit_frame_last  <= drain_frame_last;
    end else begin
      emit_odd         <= in_odd;
      emit_slot        <= arrive_slot;
      emit_group       <= in_group;
      emit_frame_first <= in_frame_first;
      emit_frame_last  <= in_frame_last;
    end
  end

  // band of the slot
  logic [3:0] slot_low;
  logic       slot_top;
  logic [2:0] band;
  logic       band_first;

  assign slot_low = emit_slot[3:0];
  assign slot_top = (emit_slot[9:4] == 6'd0);

  always_comb begin
    if (slot_low == 4'd0) begin
      band = 3'd4;
    end else if (slot_low[0]) begin
      band = 3'd0;
    end else if (slot_low[1]) begin
      band = 3'd1;
    end else if (slot_low[2]) begin
      band = 3'd2;
    end else begin
      band = 3'd3;
    end
  end

  assign band_first = slot_top && (slot_low == 4'd0 || slot_low == 4'd1 || slot_low == 4'd2 || slot_low == 4'd4 || slot_low == 4'd8);

  assign pop_odd = emit_odd;

  for (genvar b = 0; b < 5; b++) begin : g_pop
    assign pop[b] = emit_valid && (band == 3'(b));
  end

  // lane bus
  logic [15:0] lane_coef_l;
  logic [15:0] lane_coef_h;
  logic        lane_odd;
  logic [2:0]  lane_level;
  logic        lane_band_first;
  logic        lane_first;
  logic        lane_last;
  logic        lane_frame_first;
  logic        lane_frame_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_valid       <= 1'b0;
      lane_odd         <= 1'b0;
      lane_level       <= '0;
      lane_band_first  <= 1'b0;
      lane_first       <= 1'b0;
      lane_last        <= 1'b0;
      lane_frame_first <= 1'b0;
      lane_frame_last  <= 1'b0;
    end else begin
      lane_valid       <= emit_valid;
      lane_odd         <= emit_odd;
      lane_level       <= band;
      lane_band_first  <= band_first;
      lane_first       <= !emit_group && !emit_odd && (emit_slot == 10'd0);
      lane_last        <= emit_group && emit_odd && (emit_slot == 10'd1023);
      lane_frame_first <= emit_frame_first;
      lane_frame_last  <= emit_frame_last;
    end
  end

  always_ff @(posedge gclk) begin
    lane_coef_l <= band_lane_l[band];
    lane_coef_h <= band_lane_h[band];
  end

  assign lane.valid       = lane_valid;
  assign lane.coef_l      = lane_coef_l;
  assign lane.coef_h      = lane_coef_h;
  assign lane.odd         = lane_odd;
  assign lane.level       = lane_level;
  assign lane.band_first  = lane_band_first;
  assign lane.first       = lane_first;
  assign lane.last        = lane_last;
  assign lane.frame_first = lane_frame_first;
  assign lane.frame_last  = lane_frame_last;

endmodule
