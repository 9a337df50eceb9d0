// Precinct size estimator
//
// Each lane's coefficient is multiplied by the eight mantissas once, and every
// candidate base index B_j = B_0 + j * D picks its own products by step. Each
// candidate has its own pair of Rice length units, band states and bit
// accumulator. The accumulator starts each precinct at 127 (64 header bits plus
// 63 for the rounding), so bits 18:6 at the precinct's end are its cost in words.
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
  function automatic logic [2:0] slot_level(input logic [4:0] position);
    logic [3:0] slot;
    slot = position[4:1];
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
  logic [4:0] position;
  logic [4:0] position_next;

  assign open_next     = take_first || (open && !take_last);
  assign position_next = take_last ? 5'd0 : take_first ? 5'd1 : take ? position + 5'd1 : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open          <= 1'b0;
      frame_pending <= 1'b1;
      position      <= 5'd0;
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

  assign level_next = slot_level(position_next);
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
    take |-> (lane.level == slot_level(position)) && (lane.first == (open == 1'b0)));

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

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
    // Rice parameters of the bands, one per plane parity and level
    logic [1:0][LEVELS-1:0][3:0] k_state_l;
    logic [1:0][LEVELS-1:0][3:0] k_state_h;
    logic [3:0] k_l;
    logic [3:0] k_h;

    // The state is read a cycle ahead, while the quantizer finishes. The same
    // plane's band comes back two positions later at the earliest, so the state
    // written for one coefficient is in place when the next one reads it.
    always_ff @(posedge gclk) begin
      k_l <= tag_1.band_first ? 4'd2 : k_state_l[tag_1.odd][tag_1.level];
      k_h <= tag_1.band_first ? 4'd2 : k_state_h[tag_1.odd][tag_1.level];
    end

    // codeword lengths and next states
    logic [5:0] len_l;
    logic [5:0] len_h;
    logic [3:0] k_next_l;
    logic [3:0] k_next_h;

    rce_rice_state u_rice_l (
      .q         (q_l[j]),
      .k         (k_l),
      .len       (len_l),
      .escape    (),
      .ones      (),
      .k_next    (k_next_l),
      .code      (),
      .sign_used ()
    );

    rce_rice_state u_rice_h (
      .q         (q_h[j]),
      .k         (k_h),
      .len       (len_h),
      .escape    (),
      .ones      (),
      .k_next    (k_next_h),
      .code      (),
      .sign_used ()
    );

    always_ff @(posedge gclk) begin
      if (valid_2) begin
        k_state_l[tag_2.odd][tag_2.level] <= k_next_l;
        k_state_h[tag_2.odd][tag_2.level] <= k_next_h;
      end
    end

    // lane sum and precinct accumulation
    logic [5:0] length_l;
    logic [5:0] length_h;

    always_ff @(posedge gclk) begin
      length_l <= len_l;
      length_h <= len_h;
    end

    always_ff @(posedge gclk) begin
      if (valid_3) begin
        bits[j] <= (tag_3.first ? 19'd127 : bits[j]) + 19'(length_l) + 19'(length_h);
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
