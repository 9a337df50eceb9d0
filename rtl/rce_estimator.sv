// Precinct size estimator
//
// Each lane's coefficient is multiplied by the eight mantissas once, and every
// candidate base index B_j = B_0 + j * D picks its own products by step. Each
// candidate has its own pair of Rice length units, band states and bit
// accumulator. The accumulator starts each precinct at 127 (64 header bits plus
// 63 for the rounding), so bits 18:6 at the precinct's end are its cost in words.
// We cannot see ahead, so a zero group's zeros cost nothing until the group's
// first nonzero, which pays one bit for each of them.
// The steps are registered one position ahead from a count of the position in
// the fixed lane order.
module rce_estimator #(
  parameter int CANDIDATES = 11
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  rce_pkg::lane_t               lane,
  input  rce_pkg::cfg_t                cfg_in,
  input  logic [6:0]                   ladder_base,
  input  logic [3:0]                   ladder_delta,
  output logic                         cost_valid,
  output logic                         cost_frame_first,
  output logic                         cost_frame_last,
  output logic [CANDIDATES-1:0][12:0]  cost
);

  localparam int LEVELS = 5;

  // band level of a lane position, from its slot (position / 2) modulo 16
  function automatic logic [2:0] slot_level(input logic [3:0] slot);
    if (slot == 4'd0) begin
      slot_level = 3'd4;
    end else if (slot[0]) begin
      slot_level = 3'd0;
    end else if (slot[1]) begin
      slot_level = 3'd1;
    end else if (slot[2]) begin
      slot_level = 3'd2;
    end else begin
      slot_level = 3'd3;
    end
  endfunction

  // index in the band modulo its largest group, from slot / 2 modulo 16
  function automatic logic [3:0] band_index(input logic [3:0] half_slot, input logic [2:0] level);
    case (level)
      3'd0:    band_index = half_slot;
      3'd1:    band_index = {1'b0, half_slot[3:1]};
      3'd2:    band_index = {2'b0, half_slot[3:2]};
      default: band_index = {3'b0, half_slot[3]};
    endcase
  endfunction

  logic take;
  logic take_first;
  logic take_last;

  assign take       = lane.valid;
  assign take_first = lane.valid && lane.first;
  assign take_last  = lane.valid && lane.last;

  // precinct and frame tracking
  logic       open;
  logic       open_next;
  logic       frame_pending;
  logic [5:0] position;
  logic [5:0] position_next;

  assign open_next     = take_first || (open && !take_last);
  assign position_next = take_last ? 6'd0 : take_first ? 6'd1 : take ? position + 6'd1 : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open          <= 1'b0;
      frame_pending <= 1'b1;
      position      <= 6'd0;
    end else begin
      open     <= open_next;
      position <= position_next;
      if (take_first) begin
        frame_pending <= 1'b0;
      end else if (take_last && lane.frame_last) begin
        frame_pending <= 1'b1;
      end
    end
  end

  // frame copy of the weights
  logic [rce_pkg::BANDS-1:0][5:0] weight_copy;
  logic [rce_pkg::BANDS-1:0][5:0] weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_copy <= '0;
    end else if (take_first && lane.frame_first) begin
      weight_copy <= cfg_in.weight;
    end
  end

  // A frame's first precinct is measured with the pixel input's settings,
  // because our own copy is taken only at its first position.
  assign weight = frame_pending ? cfg_in.weight : weight_copy;

  // weights of the next position's bands
  logic [2:0] level_next;
  logic [5:0] weight_l;
  logic [5:0] weight_h;

  assign level_next = slot_level(position_next[4:1]);
  assign weight_l   = weight[level_next];
  assign weight_h   = weight[LEVELS + 32'(level_next)];

  // candidate ladder
  // The ladder input already holds the next precinct's B_0 while the current
  // one runs, so each candidate keeps its own index for the open precinct.
  logic [CANDIDATES-1:0][6:0] base_ladder;
  logic [CANDIDATES-1:0][6:0] base_held;
  logic [CANDIDATES-1:0][6:0] base_candidate;

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_ladder
    always_ff @(posedge clk) begin
      base_ladder[j] <= ladder_base + 7'(j) * 7'(ladder_delta);
      base_held[j]   <= base_candidate[j];
    end

    assign base_candidate[j] = open_next ? base_held[j] : base_ladder[j];
  end

  // clock gate for the candidates
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic busy;
  logic gclk;

  assign busy = take || valid_1 || valid_2 || valid_3 || valid_4;

  rce_clock_gate u_gate (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // pipeline tags
  typedef struct packed {
    logic       odd;
    logic [2:0] level;
    logic [3:0] index;
    logic       band_first;
    logic       first;
    logic       last;
    logic       frame_first;
    logic       frame_last;
  } tag_t;

  tag_t tag_in;
  tag_t tag_1;
  tag_t tag_2;
  tag_t tag_3;
  tag_t tag_4;

  assign tag_in = '{
    odd:         lane.odd,
    level:       lane.level,
    index:       band_index(position[5:2], lane.level),
    band_first:  lane.band_first,
    first:       lane.first,
    last:        lane.last,
    frame_first: lane.frame_first,
    frame_last:  lane.frame_last
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= take;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge gclk) begin
    tag_1 <= tag_in;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    tag_4 <= tag_3;
  end

  // The step of each position is chosen from the slot count, so the count
  // must agree with the tags on the bus.
  lane_order: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> (lane.level == slot_level(position[4:1])) && (lane.first == (open == 1'b0))
             && (!lane.band_first || band_index(position[5:2], lane.level) == 4'd0));

  // steps of the next position
  logic [CANDIDATES-1:0][6:0] step_l;
  logic [CANDIDATES-1:0][6:0] step_h;

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_step
    logic [7:0] sum_l;
    logic [7:0] sum_h;

    assign sum_l = 8'(weight_l) + 8'(base_candidate[j]);
    assign sum_h = 8'(weight_h) + 8'(base_candidate[j]);

    always_ff @(posedge clk) begin
      step_l[j] <= sum_l[7] ? 7'd127 : sum_l[6:0];
      step_h[j] <= sum_h[7] ? 7'd127 : sum_h[6:0];
    end
  end

  // quantizers shared by the candidates
  logic [CANDIDATES-1:0][14:0] q_l;
  logic [CANDIDATES-1:0][14:0] q_h;

  rce_scale #(.CANDIDATES(CANDIDATES)) u_scale_l (
    .clk      (gclk),
    .in_valid (take),
    .coef     (lane.coef_l),
    .step     (step_l),
    .mag      (q_l)
  );

  rce_scale #(.CANDIDATES(CANDIDATES)) u_scale_h (
    .clk      (gclk),
    .in_valid (take),
    .coef     (lane.coef_h),
    .step     (step_h),
    .mag      (q_h)
  );

  // candidates
  logic [CANDIDATES-1:0][18:0] bits;

  // largest group order of each level, less one
  function automatic logic [1:0] order_limit(input logic [2:0] level);
    case (level)
      3'd0:    order_limit = 2'd3;
      3'd1:    order_limit = 2'd2;
      3'd2:    order_limit = 2'd1;
      default: order_limit = 2'd0;
    endcase
  endfunction

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
    logic [1:0][14:0] q_lane;
    logic [1:0][5:0]  length_code;
    logic [1:0][3:0]  length_extra;

    assign q_lane = {q_h[j], q_l[j]};

    for (genvar side = 0; side < 2; side++) begin : g_lane
      // band states, one per plane parity and level
      // The group order is kept less one, and zeros marks an open group whose
      // coefficients have all been zero so far.
      logic [1:0][LEVELS-1:0][3:0] k_state;
      logic [1:0][LEVELS-1:0][1:0] order_state;
      logic [1:0][LEVELS-1:0]      open_state;
      logic [1:0][LEVELS-1:0]      zeros_state;
      logic [3:0] k;
      logic [1:0] order;
      logic       open_group;
      logic       zeros;

      // The state is read a cycle ahead, while the quantizer finishes. The same
      // plane's band comes back two positions later at the earliest, so the state
      // written for one coefficient is in place when the next one reads it.
      always_ff @(posedge gclk) begin
        k          <= tag_1.band_first ? 4'd2 : k_state[tag_1.odd][tag_1.level];
        order      <= tag_1.band_first ? 2'd0 : order_state[tag_1.odd][tag_1.level];
        open_group <= tag_1.band_first ? 1'b0 : open_state[tag_1.odd][tag_1.level];
        zeros      <= zeros_state[tag_1.odd][tag_1.level];
      end

      // codeword length and next Rice parameter
      logic [5:0] len;
      logic [3:0] k_next;

      rce_rice_state u_rice (
        .q         (q_lane[side]),
        .k         (k),
        .len       (len),
        .escape    (),
        .ones      (),
        .k_next    (k_next),
        .code      (),
        .sign_used ()
      );

      // zero groups
      logic [3:0] group_mask;
      logic [3:0] group_index;
      logic       opening;
      logic       in_group;
      logic       all_zero;
      logic       q_zero;
      logic       closing;
      logic       zeros_next;
      logic [1:0] order_next;

      assign group_mask  = {order == 2'd3, order >= 2'd2, order != 2'd0, 1'b1};
      assign group_index = tag_2.index & group_mask;
      assign opening     = !open_group && k == 4'd0 && group_index == 4'd0;
      assign in_group      = open_group || opening;
      assign all_zero    = in_group && (opening || zeros);
      assign q_zero      = q_lane[side] == 15'd0;
      assign closing     = in_group && group_index == group_mask;
      assign zeros_next  = all_zero && q_zero;

      always_comb begin
        order_next = order;
        if (closing && zeros_next) begin
          order_next = (order == order_limit(tag_2.level)) ? order : order + 2'd1;
        end else if (closing) begin
          order_next = (order == 2'd0) ? order : order - 2'd1;
        end
      end

      always_ff @(posedge gclk) begin
        if (valid_2) begin
          k_state[tag_2.odd][tag_2.level]     <= k_next;
          order_state[tag_2.odd][tag_2.level] <= order_next;
          open_state[tag_2.odd][tag_2.level]  <= in_group && !closing;
          zeros_state[tag_2.odd][tag_2.level] <= zeros_next;
        end
      end

      // A zero in_group a group of zeros costs nothing yet. The group's first
      // nonzero pays one bit for each zero before it, and an opening adds the flag.
      always_ff @(posedge gclk) begin
        length_code[side]  <= (all_zero && q_zero) ? 6'd0 : len;
        length_extra[side] <= opening ? 4'd1 : (all_zero && !q_zero) ? group_index : 4'd0;
      end
    end

    // lane sum and precinct accumulation
    always_ff @(posedge gclk) begin
      if (valid_3) begin
        bits[j] <= (tag_3.first ? 19'd127 : bits[j]) + 19'(length_code[0]) + 19'(length_extra[0])
                 + 19'(length_code[1]) + 19'(length_extra[1]);
      end
    end

    // precinct cost, held until the next precinct ends
    always_ff @(posedge gclk) begin
      if (valid_4 && tag_4.last) begin
        cost[j] <= bits[j][18:6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= valid_4 && tag_4.last;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4 && tag_4.last) begin
      cost_frame_first <= tag_4.frame_first;
      cost_frame_last  <= tag_4.frame_last;
    end
  end

endmodule
