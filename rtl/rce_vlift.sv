// Vertical 5/3 lifting of the four planes, with the column state in the line store.
// Every plane column keeps 32 bits in the line store: x[2n] and v = 4 x[2n] + d[n-1] + 2 after an
// even plane row, u = 2 x[2n+1] - x[2n] and v after an odd one. A word holds one column of both
// planes of a sensor row's group. It is read at the even-column pixel and written back at the odd
// pixel three odd pixels later, so reads and writes never share a cycle and the last three writes
// of a row land during the next row, which uses the other group's macros.
module rce_vlift (
  input  logic        clk,
  input  logic        rst_n,

  // pixel stream
  input  logic        in_valid,
  input  logic [11:0] in_sample,
  input  logic [10:0] in_column,
  input  logic [12:0] in_row,
  input  logic        in_last_rows,

  // vertical coefficients of coding rows
  output logic        out_valid,
  output logic [15:0] out_low,
  output logic [15:0] out_high,
  output logic        out_odd,
  output logic [9:0]  out_column,
  output logic        out_group,
  output logic        out_frame_first,
  output logic        out_frame_last
);

  // row kinds
  logic [11:0] plane_row;
  logic        row_first;
  logic        row_store;
  logic        row_code;
  logic        row_last;
  logic        in_odd;
  logic [9:0]  in_word;
  logic        in_group;

  assign plane_row = in_row[12:1];
  assign in_odd    = in_column[0];
  assign in_word   = in_column[10:1];
  assign in_group  = in_row[0];
  assign row_last  = in_last_rows;
  assign row_first = (plane_row == 12'd0);
  assign row_store = plane_row[0] && !in_last_rows;
  assign row_code  = !plane_row[0] && !row_first;

  // write slots
  // Word j is written at the third odd pixel after its own, counting on into the next row. Odd
  // pixels are two cycles apart at least, so its result (five cycles) is ready by then. Three
  // entries are enough: the entry that an odd pixel empties is refilled by its own result.
  logic [1:0]  slot;
  logic [2:0]  entry_valid;
  logic [59:0] entry_data [3];
  logic [9:0]  entry_word [3];
  logic        entry_group [3];
  logic        write_now;
  logic        read_now;
  logic        slot_valid;
  logic [59:0] slot_data;
  logic [9:0]  slot_word;
  logic        slot_group;

  always_comb begin
    case (slot)
      2'd0: begin
        slot_valid = entry_valid[0];
        slot_data  = entry_data[0];
        slot_word  = entry_word[0];
        slot_group = entry_group[0];
      end
      2'd1: begin
        slot_valid = entry_valid[1];
        slot_data  = entry_data[1];
        slot_word  = entry_word[1];
        slot_group = entry_group[1];
      end
      default: begin
        slot_valid = entry_valid[2];
        slot_data  = entry_data[2];
        slot_word  = entry_word[2];
        slot_group = entry_group[2];
      end
    endcase
  end

  assign read_now  = in_valid && !in_odd;
  assign write_now = in_valid && in_odd && slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (in_valid && in_odd) begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  // line store
  // A plane's state is 30 bits, so bits 31:30 of each half of a word are written as zero.
  logic        sram_ce [8];
  logic        sram_we [8];
  logic [7:0]  sram_addr [8];
  logic [59:0] sram_wdata [8];
  logic [63:0] sram_rdata [8];
  logic [59:0] rdata_q [8];
  logic [2:0]  read_macro;
  logic [2:0]  write_macro;

  assign read_macro  = {in_group, in_word[9:8]};
  assign write_macro = {slot_group, slot_word[9:8]};

  for (genvar m = 0; m < 8; m++) begin : g_line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce[m] <= 1'b0;
      end else begin
        sram_ce[m] <= (read_now && read_macro == m) || (write_now && write_macro == m);
      end
    end

    always_ff @(posedge clk) begin
      sram_we[m]    <= in_odd;
      sram_addr[m]  <= in_odd ? slot_word[7:0] : in_word[7:0];
      sram_wdata[m] <= slot_data;
      rdata_q[m]    <= {sram_rdata[m][61:32], sram_rdata[m][29:0]};
    end
  end

  rce_sram_256x64 u_line_0 (.clk(clk), .ce(sram_ce[0]), .we(sram_we[0]), .addr(sram_addr[0]), .wdata({2'b00, sram_wdata[0][59:30], 2'b00, sram_wdata[0][29:0]}), .rdata(sram_rdata[0]));
  rce_sram_256x64 u_line_1 (.clk(clk), .ce(sram_ce[1]), .we(sram_we[1]), .addr(sram_addr[1]), .wdata({2'b00, sram_wdata[1][59:30], 2'b00, sram_wdata[1][29:0]}), .rdata(sram_rdata[1]));
  rce_sram_256x64 u_line_2 (.clk(clk), .ce(sram_ce[2]), .we(sram_we[2]), .addr(sram_addr[2]), .wdata({2'b00, sram_wdata[2][59:30], 2'b00, sram_wdata[2][29:0]}), .rdata(sram_rdata[2]));
  rce_sram_256x64 u_line_3 (.clk(clk), .ce(sram_ce[3]), .we(sram_we[3]), .addr(sram_addr[3]), .wdata({2'b00, sram_wdata[3][59:30], 2'b00, sram_wdata[3][29:0]}), .rdata(sram_rdata[3]));
  rce_sram_256x64 u_line_4 (.clk(clk), .ce(sram_ce[4]), .we(sram_we[4]), .addr(sram_addr[4]), .wdata({2'b00, sram_wdata[4][59:30], 2'b00, sram_wdata[4][29:0]}), .rdata(sram_rdata[4]));
  rce_sram_256x64 u_line_5 (.clk(clk), .ce(sram_ce[5]), .we(sram_we[5]), .addr(sram_addr[5]), .wdata({2'b00, sram_wdata[5][59:30], 2'b00, sram_wdata[5][29:0]}), .rdata(sram_rdata[5]));
  rce_sram_256x64 u_line_6 (.clk(clk), .ce(sram_ce[6]), .we(sram_we[6]), .addr(sram_addr[6]), .wdata({2'b00, sram_wdata[6][59:30], 2'b00, sram_wdata[6][29:0]}), .rdata(sram_rdata[6]));
  rce_sram_256x64 u_line_7 (.clk(clk), .ce(sram_ce[7]), .we(sram_we[7]), .addr(sram_addr[7]), .wdata({2'b00, sram_wdata[7][59:30], 2'b00, sram_wdata[7][29:0]}), .rdata(sram_rdata[7]));

  // pixel pipeline, stages 1 to 4
  logic [4:1]  stage_valid;
  logic [11:0] stage_sample [1:4];
  logic        stage_odd [1:4];
  logic [9:0]  stage_word [1:4];
  logic        stage_group [1:4];
  logic [2:0]  stage_macro [1:4];
  logic [1:0]  stage_slot [1:4];
  logic        stage_first [1:4];
  logic        stage_store [1:4];
  logic        stage_code [1:4];
  logic        stage_last [1:4];
  logic        stage_double [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_sample[1] <= in_sample;
    stage_odd[1]    <= in_odd;
    stage_word[1]   <= in_word;
    stage_group[1]  <= in_group;
    stage_macro[1]  <= read_macro;
    stage_slot[1]   <= slot;
    stage_first[1]  <= row_first;
    stage_store[1]  <= row_store;
    stage_code[1]   <= row_code;
    stage_last[1]   <= row_last;
    stage_double[1] <= (plane_row == 12'd2);
    for (int s = 2; s <= 4; s++) begin
      stage_sample[s] <= stage_sample[s-1];
      stage_odd[s]    <= stage_odd[s-1];
      stage_word[s]   <= stage_word[s-1];
      stage_group[s]  <= stage_group[s-1];
      stage_macro[s]  <= stage_macro[s-1];
      stage_slot[s]   <= stage_slot[s-1];
      stage_first[s]  <= stage_first[s-1];
      stage_store[s]  <= stage_store[s-1];
      stage_code[s]   <= stage_code[s-1];
      stage_last[s]   <= stage_last[s-1];
      stage_double[s] <= stage_double[s-1];
    end
  end

  // word of the column pair, taken at the even pixel and kept for the odd one
  logic [59:0] word_q;

  always_ff @(posedge clk) begin
    if (stage_valid[3] && !stage_odd[3]) begin
      word_q <= rdata_q[stage_macro[3]];
    end
  end

  // first lifting stage: d, or u in an odd plane row
  logic [29:0]        state_in;
  logic signed [14:0] state_a;
  logic signed [14:0] state_v;
  logic signed [11:0] x;
  logic signed [15:0] x_wide;
  logic signed [15:0] a_wide;
  logic signed [15:0] diff;
  logic signed [15:0] d_now;
  logic signed [15:0] u_wide;

  assign state_in = stage_odd[4] ? word_q[59:30] : word_q[29:0];
  assign state_a  = state_in[14:0];
  assign state_v  = state_in[29:15];
  assign x        = stage_sample[4];

  // On the frame's last plane row x[2N] = x[2N-2], so d is x[2N-1] - x[2N-2] and the stored u is not needed.
  assign x_wide = 16'(x);
  assign a_wide = 16'(state_a);
  assign diff   = stage_last[4] ? x_wide - a_wide : a_wide - x_wide + 16'sd1;
  assign d_now  = stage_last[4] ? diff : (diff >>> 1);
  assign u_wide = (x_wide <<< 1) - a_wide;

  logic               calc_valid;
  logic signed [15:0] calc_d;
  logic signed [14:0] calc_v;
  logic signed [14:0] calc_u;
  logic signed [11:0] calc_x;
  logic               calc_odd;
  logic [9:0]         calc_word;
  logic               calc_group;
  logic [1:0]         calc_slot;
  logic               calc_first;
  logic               calc_store;
  logic               calc_emit;
  logic               calc_last;
  logic               calc_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc_valid <= 1'b0;
    end else begin
      calc_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    calc_d      <= d_now;
    calc_v      <= state_v;
    calc_u      <= u_wide[14:0];
    calc_x      <= x;
    calc_odd    <= stage_odd[4];
    calc_word   <= stage_word[4];
    calc_group  <= stage_group[4];
    calc_slot   <= stage_slot[4];
    calc_first  <= stage_first[4];
    calc_store  <= stage_store[4];
    calc_emit   <= stage_code[4] || stage_last[4];
    calc_last   <= stage_last[4];
    calc_double <= stage_double[4];
  end

  // second lifting stage: s and the new column state
  // In precinct 0 the update uses d[-1] = d[0], so d enters twice.
  logic signed [17:0] update_sum;
  logic signed [15:0] s_now;
  logic signed [15:0] v_wide;
  logic signed [14:0] v_next;
  logic signed [14:0] a_next;
  logic [29:0]        state_out;

  assign update_sum = 18'(calc_v) + 18'(calc_d) + (calc_double ? 18'(calc_d) : 18'sd0);
  assign s_now      = 16'(update_sum >>> 2);
  assign v_wide     = (16'(calc_x) <<< 2) + (calc_first ? 16'sd0 : calc_d) + 16'sd2;
  assign v_next     = calc_store ? calc_v : v_wide[14:0];
  assign a_next     = calc_store ? calc_u : 15'(calc_x);
  assign state_out  = {v_next, a_next};

  // write entries
  logic [29:0] even_state;

  always_ff @(posedge clk) begin
    if (calc_valid && !calc_odd) begin
      even_state <= state_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (calc_valid && calc_odd) begin
      entry_valid[calc_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (calc_valid && calc_odd) begin
      entry_data[calc_slot]  <= {state_out, even_state};
      entry_word[calc_slot]  <= calc_word;
      entry_group[calc_slot] <= calc_group;
    end
  end

  // output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_odd         <= 1'b0;
      out_group       <= 1'b0;
      out_frame_first <= 1'b0;
      out_frame_last  <= 1'b0;
    end else begin
      out_valid       <= calc_valid && calc_emit;
      out_odd         <= calc_odd;
      out_group       <= calc_group;
      out_frame_first <= calc_double;
      out_frame_last  <= calc_last;
    end
  end

  always_ff @(posedge clk) begin
    out_low    <= s_now;
    out_high   <= calc_d;
    out_column <= calc_word;
  end

endmodule
