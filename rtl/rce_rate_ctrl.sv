// Frame-size controller
//
// Each precinct's candidate costs are compared with the budget plus the carried
// slack, the finest candidate that fits is picked, and the result goes to the
// coder as one command. The ladder for the estimator is kept from the choices
// of the last two precincts, R(n-1) and R(n-2), and a count of precincts that
// have started but are not yet decided tells which of the two is two places
// before the next precinct. Budget and slack come from a serial divider that
// runs once at the frame's first coefficient.
module rce_rate_ctrl #(
  parameter int CANDIDATES = 11
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         lane_valid,
  input  logic                         lane_first,
  input  logic                         lane_last,
  input  logic                         lane_frame_first,
  input  logic                         lane_frame_last,
  input  rce_pkg::cfg_t                cfg_in,
  input  logic                         cost_valid,
  input  logic                         cost_frame_first,
  input  logic                         cost_frame_last,
  input  logic [CANDIDATES-1:0][12:0]  cost,
  output logic [6:0]                   ladder_base,
  output logic [3:0]                   ladder_delta,
  output logic                         cmd_valid,
  output rce_pkg::command_t            cmd,
  output rce_pkg::cfg_t                cfg,
  output logic [7:0]                   loop_max
);

  localparam int HALF       = CANDIDATES / 2;
  localparam int INDEX_BITS = $clog2(CANDIDATES);

  logic frame_start;
  logic precinct_start;
  logic precinct_end;

  assign frame_start    = lane_valid && lane_first && lane_frame_first;
  assign precinct_start = lane_valid && lane_first;
  assign precinct_end   = lane_valid && lane_last;

  // frame copy of the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= '0;
    end else if (frame_start) begin
      cfg <= cfg_in;
    end
  end

  // budget = floor(T / P), first slack = T mod P
  logic [21:0] dividend;
  logic [10:0] remainder;
  logic [11:0] budget;
  logic [4:0]  divide_count;
  logic [11:0] remainder_shifted;
  logic [11:0] remainder_next;
  logic        quotient_bit;
  logic [10:0] precincts;

  assign precincts         = cfg.height[12:2];
  assign remainder_shifted = {remainder, dividend[21]};
  assign quotient_bit      = remainder_shifted >= 12'(precincts);
  assign remainder_next    = quotient_bit ? remainder_shifted - 12'(precincts) : remainder_shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_count <= 5'd0;
    end else if (frame_start) begin
      divide_count <= 5'd22;
    end else if (divide_count != 5'd0) begin
      divide_count <= divide_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      dividend  <= cfg_in.target;
      remainder <= 11'd0;
    end else if (divide_count != 5'd0) begin
      dividend  <= {dividend[20:0], 1'b0};
      remainder <= 11'(remainder_next);
      budget    <= {budget[10:0], quotient_bit};
    end
  end

  // decision pipeline: compare, pick, command
  logic [16:0] slack;
  logic [16:0] available;
  logic [15:0] cap;

  assign cap = cfg.target[21:6];

  always_ff @(posedge clk) begin
    available <= slack + 17'(budget);
  end

  logic [CANDIDATES-1:0] fit;
  logic                  fit_valid;
  logic                  fit_frame_first;
  logic                  fit_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= cost_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        fit[j] <= (17'(cost[j]) <= available);
      end
      fit_frame_first <= cost_frame_first;
      fit_frame_last  <= cost_frame_last;
    end
  end

  // finest fitting candidate
  logic [INDEX_BITS-1:0] finest;
  logic                  none_fits;

  always_comb begin
    finest    = INDEX_BITS'(CANDIDATES - 1);
    none_fits = 1'b1;
    for (int j = CANDIDATES - 1; j >= 0; j--) begin
      if (fit[j]) begin
        finest    = INDEX_BITS'(j);
        none_fits = 1'b0;
      end
    end
  end

  // This precinct's B_0 comes from the choice two places before it, which is
  // still held as R(n-2) until the precinct is decided.
  logic [7:0] reference_new;
  logic [7:0] reference_old;
  logic [6:0] base_current;

  function automatic logic [6:0] ladder_start(input logic [7:0] reference, input logic [3:0] delta);
    logic signed [9:0] start;
    logic signed [9:0] highest;
    start   = 10'(reference) - 10'(HALF) * 10'(delta);
    highest = 10'd127 - 10'(CANDIDATES - 1) * 10'(delta);
    if (start < 10'sd0) begin
      ladder_start = 7'd0;
    end else if (start > highest) begin
      ladder_start = 7'(highest);
    end else begin
      ladder_start = 7'(start);
    end
  endfunction

  always_ff @(posedge clk) begin
    base_current <= ladder_start(reference_old, cfg.delta);
  end

  logic        pick_valid;
  logic        pick_escape;
  logic        pick_frame_first;
  logic        pick_frame_last;
  logic [6:0]  pick_base;
  logic [12:0] pick_cost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= fit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_valid) begin
      pick_escape      <= none_fits;
      pick_frame_first <= fit_frame_first;
      pick_frame_last  <= fit_frame_last;
      pick_base        <= base_current + 7'(finest) * 7'(cfg.delta);
      pick_cost        <= none_fits ? 13'd1 : cost[finest];
    end
  end

  // slack update and filler
  logic [16:0] slack_left;
  logic [17:0] over_cap;
  logic [15:0] precinct_count;
  logic [15:0] precinct_number;
  logic [7:0]  choice;

  assign slack_left      = available - 17'(pick_cost);
  assign over_cap        = 18'(slack_left) - 18'(cap);
  assign precinct_number = pick_frame_first ? 16'd0 : precinct_count;
  assign choice          = pick_escape ? 8'(pick_base) + 8'(HALF + 1) * 8'(cfg.delta) : 8'(pick_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      cmd.base         <= pick_base;
      cmd.escape       <= pick_escape;
      cmd.body_words   <= 16'(pick_cost - 13'd1);
      cmd.filler_words <= over_cap[17] ? 13'd0 : 13'(over_cap);
      cmd.precinct     <= precinct_number;
      cmd.frame_first  <= pick_frame_first;
      cmd.frame_last   <= pick_frame_last;
      precinct_count   <= precinct_number + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_count == 5'd1) begin
      slack <= 17'(remainder_next);
    end else if (pick_valid) begin
      slack <= over_cap[17] ? slack_left : 17'(cap);
    end
  end

  // ladder for the next precinct to start
  logic [1:0] undecided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undecided <= 2'd0;
    end else if (frame_start) begin
      undecided <= 2'd1;
    end else begin
      undecided <= undecided + 2'(precinct_start) - 2'(pick_valid);
    end
  end

  // The frame copy and the references are replaced at a frame's start, so the
  // previous frame's last precinct must be decided by then. The cadence leaves
  // four sensor rows for it.
  frame_after_decision: assert property (@(posedge clk) disable iff (!rst_n)
    frame_start |-> undecided == 2'd0);

  always_ff @(posedge clk) begin
    if (frame_start) begin
      reference_new <= 8'(cfg_in.base);
      reference_old <= 8'(cfg_in.base);
    end else if (pick_valid) begin
      reference_new <= choice;
      reference_old <= reference_new;
    end
  end

  logic frame_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
    end else if (precinct_end && lane_frame_last) begin
      frame_open <= 1'b0;
    end
  end

  // Between frames the ladder follows the pixel input's settings, which are
  // the next frame's by the time its first precinct arrives.
  logic [7:0] ladder_reference;
  logic [3:0] ladder_step;

  assign ladder_reference = !frame_open ? 8'(cfg_in.base) : (undecided == 2'd0) ? reference_old : reference_new;
  assign ladder_step      = frame_open ? cfg.delta : cfg_in.delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ladder_base  <= 7'd0;
      ladder_delta <= 4'd0;
    end else begin
      ladder_base  <= ladder_start(ladder_reference, ladder_step);
      ladder_delta <= ladder_step;
    end
  end

  // rate-loop latency, from a precinct's last position to its command
  logic       loop_running;
  logic [7:0] loop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_running <= 1'b0;
      loop_count   <= 8'd0;
      loop_max     <= 8'd0;
    end else begin
      if (precinct_end) begin
        loop_running <= 1'b1;
        loop_count   <= 8'd1;
      end else if (loop_running && cmd_valid) begin
        loop_running <= 1'b0;
      end else if (loop_running && loop_count != 8'hff) begin
        loop_count <= loop_count + 8'd1;
      end
      if (loop_running && cmd_valid && loop_count > loop_max) begin
        loop_max <= loop_count;
      end
    end
  end

endmodule
