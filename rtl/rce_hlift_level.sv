// One level of horizontal 5/3 lifting for both lanes, shared by the even- and odd-column planes.
// An even sample x[2i+2] gives d[i] and s[i] in two cycles, d first. The row's last sample is odd
// and gives the final pair at once, with x[M] = x[M-2]. The high band waits in a small buffer per
// plane until the slot order calls for it, and so does the low band of the last level.
module rce_hlift_level #(
  parameter int LENGTH     = 1024,
  parameter int HIGH_DEPTH = 17,
  parameter int LOW_DEPTH  = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // samples of this level
  input  logic        in_valid,
  input  logic        in_odd,
  input  logic [9:0]  in_index,
  input  logic [15:0] in_lane_l,
  input  logic [15:0] in_lane_h,

  // low band to the next level
  output logic        out_valid,
  output logic        out_odd,
  output logic [9:0]  out_index,
  output logic [15:0] out_lane_l,
  output logic [15:0] out_lane_h,

  // buffered bands, read in slot order
  input  logic        high_pop,
  input  logic        high_pop_odd,
  output logic [15:0] high_lane_l,
  output logic [15:0] high_lane_h,
  input  logic        low_pop,
  input  logic        low_pop_odd,
  output logic [15:0] low_lane_l,
  output logic [15:0] low_lane_h,

  output logic        busy
);

  localparam int INDEX_BITS = $clog2(LENGTH);
  localparam int HIGH_BITS  = $clog2(HIGH_DEPTH);
  localparam int LOW_SIZE  = (LOW_DEPTH > 0) ? LOW_DEPTH : 1;
  localparam int LOW_BITS  = (LOW_SIZE > 1) ? $clog2(LOW_SIZE) : 1;

  // row state of each plane
  logic signed [15:0] even_l [2];
  logic signed [15:0] even_h [2];
  logic signed [15:0] odd_l [2];
  logic signed [15:0] odd_h [2];
  logic signed [15:0] prior_l [2];
  logic signed [15:0] prior_h [2];

  // predict stage
  logic               in_even;
  logic               in_last;
  logic               fire;
  logic signed [15:0] left_l;
  logic signed [15:0] left_h;
  logic signed [15:0] right_l;
  logic signed [15:0] right_h;
  logic signed [15:0] centre_l;
  logic signed [15:0] centre_h;
  logic signed [16:0] pair_l;
  logic signed [16:0] pair_h;
  logic signed [15:0] predict_l;
  logic signed [15:0] predict_h;

  assign in_even  = !in_index[0];
  assign in_last  = (in_index[INDEX_BITS-1:0] == INDEX_BITS'(LENGTH - 1));
  assign fire     = in_valid && ((in_even && in_index[INDEX_BITS-1:0] != '0) || in_last);
  assign left_l   = even_l[in_odd];
  assign left_h   = even_h[in_odd];
  assign right_l  = in_last ? even_l[in_odd] : signed'(in_lane_l);
  assign right_h  = in_last ? even_h[in_odd] : signed'(in_lane_h);
  assign centre_l = in_last ? signed'(in_lane_l) : odd_l[in_odd];
  assign centre_h = in_last ? signed'(in_lane_h) : odd_h[in_odd];
  assign pair_l   = 17'(left_l) + 17'(right_l);
  assign pair_h   = 17'(left_h) + 17'(right_h);
  assign predict_l = 16'(centre_l - 16'(pair_l >>> 1));
  assign predict_h = 16'(centre_h - 16'(pair_h >>> 1));

  always_ff @(posedge clk) begin
    if (in_valid && in_even) begin
      even_l[in_odd] <= in_lane_l;
      even_h[in_odd] <= in_lane_h;
    end
    if (in_valid && !in_even) begin
      odd_l[in_odd] <= in_lane_l;
      odd_h[in_odd] <= in_lane_h;
    end
  end

  logic               high_valid;
  logic               high_odd;
  logic [INDEX_BITS-2:0] high_index;
  logic signed [15:0] high_l;
  logic signed [15:0] high_h;
  logic signed [15:0] base_l;
  logic signed [15:0] base_h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    high_odd   <= in_odd;
    high_index <= (INDEX_BITS-1)'((in_index[INDEX_BITS-1:0] - 1'b1) >> 1);
    high_l     <= predict_l;
    high_h     <= predict_h;
    base_l     <= left_l;
    base_h     <= left_h;
  end

  // update stage
  // The row's first pair has d[-1] = d[0].
  logic               first_pair;
  logic signed [15:0] before_l;
  logic signed [15:0] before_h;
  logic signed [17:0] sum_l;
  logic signed [17:0] sum_h;
  logic signed [15:0] update_l;
  logic signed [15:0] update_h;

  assign first_pair = (high_index == '0);
  assign before_l   = first_pair ? high_l : prior_l[high_odd];
  assign before_h   = first_pair ? high_h : prior_h[high_odd];
  assign sum_l      = 18'(before_l) + 18'(high_l) + 18'sd2;
  assign sum_h      = 18'(before_h) + 18'(high_h) + 18'sd2;
  assign update_l   = 16'(base_l + 16'(sum_l >>> 2));
  assign update_h   = 16'(base_h + 16'(sum_h >>> 2));

  always_ff @(posedge clk) begin
    if (high_valid) begin
      prior_l[high_odd] <= high_l;
      prior_h[high_odd] <= high_h;
    end
  end

  // high band buffer
  logic [31:0]          high_store [2][HIGH_DEPTH];
  logic [HIGH_BITS-1:0] high_write [2];
  logic [HIGH_BITS-1:0] high_read [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_write[0] <= '0;
      high_write[1] <= '0;
      high_read[0]  <= '0;
      high_read[1]  <= '0;
    end else begin
      if (high_valid) begin
        high_write[high_odd] <= (high_write[high_odd] == HIGH_BITS'(HIGH_DEPTH - 1)) ? '0 : high_write[high_odd] + 1'b1;
      end
      if (high_pop) begin
        high_read[high_pop_odd] <= (high_read[high_pop_odd] == HIGH_BITS'(HIGH_DEPTH - 1)) ? '0 : high_read[high_pop_odd] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (high_valid) begin
      high_store[high_odd][high_write[high_odd]] <= {high_l, high_h};
    end
  end

  logic [31:0] high_head;

  always_comb begin
    high_head = high_store[high_pop_odd][0];
    for (int e = 1; e < HIGH_DEPTH; e++) begin
      if (high_read[high_pop_odd] == HIGH_BITS'(e)) begin
        high_head = high_store[high_pop_odd][e];
      end
    end
  end

  assign high_lane_l = high_head[31:16];
  assign high_lane_h = high_head[15:0];

  // low band, to the next level or into a buffer at the last level
  if (LOW_DEPTH == 0) begin : g_pass
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= high_valid;
      end
    end

    logic [INDEX_BITS-2:0] out_index_q;

    always_ff @(posedge clk) begin
      out_odd     <= high_odd;
      out_index_q <= high_index;
      out_lane_l  <= update_l;
      out_lane_h  <= update_h;
    end

    assign out_index = 10'(out_index_q);

    assign low_lane_l = '0;
    assign low_lane_h = '0;
    assign busy       = high_valid || out_valid;
  end else begin : g_keep
    logic [31:0]         low_store [2][LOW_SIZE];
    logic [LOW_BITS-1:0] low_write [2];
    logic [LOW_BITS-1:0] low_read [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_write[0] <= '0;
        low_write[1] <= '0;
        low_read[0]  <= '0;
        low_read[1]  <= '0;
      end else begin
        if (high_valid) begin
          low_write[high_odd] <= (low_write[high_odd] == LOW_BITS'(LOW_SIZE - 1)) ? '0 : low_write[high_odd] + 1'b1;
        end
        if (low_pop) begin
          low_read[low_pop_odd] <= (low_read[low_pop_odd] == LOW_BITS'(LOW_SIZE - 1)) ? '0 : low_read[low_pop_odd] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (high_valid) begin
        low_store[high_odd][low_write[high_odd]] <= {update_l, update_h};
      end
    end

    logic [31:0] low_head;

    always_comb begin
      low_head = low_store[low_pop_odd][0];
      for (int e = 1; e < LOW_SIZE; e++) begin
        if (low_read[low_pop_odd] == LOW_BITS'(e)) begin
          low_head = low_store[low_pop_odd][e];
        end
      end
    end

    assign low_lane_l = low_head[31:16];
    assign low_lane_h = low_head[15:0];
    assign out_valid  = 1'b0;
    assign out_odd    = 1'b0;
    assign out_index  = '0;
    assign out_lane_l = '0;
    assign out_lane_h = '0;
    assign busy       = high_valid;
  end

endmodule
