// Coder
//
// The coder takes one command a precinct, reads the precinct from the store in
// address order and codes one position of both lanes a cycle, with the same
// band states as the estimator. A precinct leaves as its header, its body and
// its filler through the packer. A position enters the pipeline only when the
// output FIFO has room for every word still in flight, so nothing after the
// store read ever stalls, and a full FIFO is the only thing that holds us back.
// The quantized positions pass through a look-ahead register of 60 positions a
// lane, so the Rice stage sees whether a zero group that opens at its head
// holds only zeros. Sixty empty entries after a precinct flush the register.
module rce_coder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // commands and settings
  input  logic              cmd_valid,
  input  rce_pkg::command_t cmd,
  input  rce_pkg::cfg_t     cfg,

  // store read port
  output logic              rd_req,
  output logic [9:0]        rd_addr,
  output logic              rd_skip,
  input  logic              rd_valid,
  input  logic [63:0]       rd_data_l,
  input  logic [63:0]       rd_data_h,

  // coded output
  output logic              out_valid,
  output logic              out_last,
  output logic [63:0]       out_data,
  input  logic              out_ready,

  // status
  output logic [15:0]       frames,
  output logic [21:0]       frame_words
);

  import rce_pkg::*;

  // band level from the slot (position / 2) modulo 16
  function automatic logic [2:0] slot_level(input logic [3:0] phase);
    if (phase == 4'd0) begin
      slot_level = 3'd4;
    end else if (phase[0]) begin
      slot_level = 3'd0;
    end else if (phase[1]) begin
      slot_level = 3'd1;
    end else if (phase[2]) begin
      slot_level = 3'd2;
    end else begin
      slot_level = 3'd3;
    end
  endfunction

  localparam int          FIFO_DEPTH  = 8;
  localparam int          AHEAD       = 60;
  localparam logic [7:0]  HEADER_MARK = 8'hA5;
  localparam logic [63:0] FILLER_WORD = 64'h5A00_0000_0000_0000;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    HEADER,
    LOAD,
    BODY,
    FLUSH,
    DRAIN,
    FILLER
  } state_t;

  // command queue, on the free clock so that no command is missed
  command_t queue [2];
  logic [1:0] queue_count;
  logic       pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(cmd_valid) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= (cmd_valid && queue_count == 2'd1) ? cmd : queue[1];
      if (cmd_valid && queue_count == 2'd2) begin
        queue[1] <= cmd;
      end
    end else if (cmd_valid) begin
      if (queue_count == 2'd0) begin
        queue[0] <= cmd;
      end else begin
        queue[1] <= cmd;
      end
    end
  end

  // clock gate
  logic   gclk;
  logic   gate_en;
  state_t state;
  logic   s1_valid;
  logic   s2_valid;
  logic   s3_valid;
  logic   s4_valid;
  logic   chunk_valid;
  logic   pad_pending;
  logic [3:0] fifo_count;
  logic [2:0] inflight;

  assign inflight = 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid)
                  + 3'(chunk_valid) + 3'(pad_pending);

  assign gate_en = !rst_n || (queue_count != 2'd0) || (state != IDLE) || (inflight != 3'd0)
                || (fifo_count != 4'd0) || rd_req || rd_skip;

  rce_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // precinct control
  command_t             active;
  logic [BANDS-1:0][5:0] weight;
  logic [6:0]           step [BANDS];
  logic [11:0]          position;
  logic [5:0]           flush_count;
  logic                 flush_final;
  logic [10:0]          read_next;
  logic                 next_ready;
  logic [12:0]          filler_left;
  logic [63:0]          current_l;
  logic [63:0]          current_h;
  logic                 word_end;
  logic                 body_final;
  logic [3:0]           credit_need;
  logic                 credit_ok;
  logic                 word_ready;
  logic                 go;
  logic                 word_valid;
  logic [63:0]          word_data;
  logic                 word_last;

  assign pop         = (state == IDLE) && (queue_count != 2'd0);
  assign word_end    = position[1:0] == 2'd3;
  assign body_final  = position == 12'd4095;
  assign flush_final = flush_count == 6'(AHEAD - 1);
  assign credit_need = (state == FLUSH && flush_final) ? 4'd2 : 4'd1;
  assign credit_ok   = 5'(fifo_count) + 5'(inflight) + 5'(credit_need) <= 5'(FIFO_DEPTH);
  assign word_ready  = next_ready || rd_valid;
  assign go          = ((state == BODY) && credit_ok && (!word_end || body_final || word_ready))
                    || ((state == FLUSH) && credit_ok);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      rd_req      <= 1'b0;
      rd_skip     <= 1'b0;
      next_ready  <= 1'b0;
    end else begin
      rd_req  <= 1'b0;
      rd_skip <= 1'b0;
      if (rd_valid) begin
        next_ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (pop) begin
            rd_req  <= !queue[0].escape;
            rd_skip <= queue[0].escape;
            state   <= SETUP;
          end
        end
        SETUP: begin
          state <= HEADER;
        end
        HEADER: begin
          if (credit_ok) begin
            if (!active.escape) begin
              state <= LOAD;
            end else if (active.filler_words != '0) begin
              state <= FILLER;
            end else begin
              state <= IDLE;
            end
          end
        end
        LOAD: begin
          if (word_ready) begin
            next_ready <= 1'b0;
            rd_req     <= 1'b1;
            state      <= BODY;
          end
        end
        BODY: begin
          if (go && word_end && !body_final) begin
            next_ready <= 1'b0;
            rd_req     <= !read_next[10];
          end
          if (go && body_final) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (go && flush_final) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (inflight == 3'd0) begin
            state <= (active.filler_words != '0) ? FILLER : IDLE;
          end
        end
        FILLER: begin
          if (credit_ok && filler_left == 13'd1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read addresses run ahead of the position by one word
  always_ff @(posedge gclk) begin
    if (pop) begin
      rd_addr   <= '0;
      read_next <= 11'd1;
    end else if ((state == LOAD && word_ready) || (go && word_end && !body_final && !read_next[10])) begin
      rd_addr   <= read_next[9:0];
      read_next <= read_next + 11'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      active <= queue[0];
      if (queue[0].frame_first) begin
        weight <= cfg.weight;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == SETUP) begin
      for (int band = 0; band < BANDS; band++) begin
        step[band] <= (8'(weight[band]) + 8'(active.base) > 8'd127) ? 7'd127
                    : 7'(weight[band]) + active.base;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == LOAD) begin
      position <= '0;
    end else if (go && state == BODY) begin
      position <= position + 12'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || state == BODY) begin
      flush_count <= '0;
    end else if (go) begin
      flush_count <= flush_count + 6'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if ((state == LOAD && word_ready) || (go && word_end && !body_final)) begin
      current_l <= rd_data_l;
      current_h <= rd_data_h;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == HEADER) begin
      filler_left <= active.filler_words;
    end else if (state == FILLER && credit_ok) begin
      filler_left <= filler_left - 13'd1;
    end
  end

  // headers and filler
  always_comb begin
    word_valid = 1'b0;
    word_data  = FILLER_WORD;
    word_last  = 1'b0;
    if (state == HEADER) begin
      word_valid = credit_ok;
      word_data  = {HEADER_MARK, active.escape, active.frame_first, active.frame_last, 5'd0,
                    active.precinct, 1'b0, active.base, 8'd0, active.body_words};
      word_last  = active.frame_last && active.escape && (active.filler_words == '0);
    end else if (state == FILLER) begin
      word_valid = credit_ok;
      word_last  = active.frame_last && (filler_left == 13'd1);
    end
  end

  // band level of the position read, for its step
  logic [2:0] level;

  assign level = slot_level(position[4:1]);

  // stage 1: coefficient and step
  logic [15:0] s1_coef_l;
  logic [15:0] s1_coef_h;
  logic [6:0]  s1_step_l;
  logic [6:0]  s1_step_h;
  logic        s1_real;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= go;
    end
  end

  always_ff @(posedge gclk) begin
    s1_coef_l <= current_l[16*position[1:0] +: 16];
    s1_coef_h <= current_h[16*position[1:0] +: 16];
    s1_step_l <= step[4'(level)];
    s1_step_h <= step[4'd5 + 4'(level)];
    s1_real   <= state == BODY;
  end

  // stages 2 and 3: quantizer
  logic [14:0] q_l;
  logic [14:0] q_h;
  logic        neg_l;
  logic        neg_h;

  rce_quant u_quant_l (
    .clk      (gclk),
    .in_valid (s1_valid),
    .coef     (s1_coef_l),
    .step     (s1_step_l),
    .mag      (q_l),
    .neg      (neg_l)
  );

  rce_quant u_quant_h (
    .clk      (gclk),
    .in_valid (s1_valid),
    .coef     (s1_coef_h),
    .step     (s1_step_h),
    .mag      (q_h),
    .neg      (neg_h)
  );

  logic s2_real;
  logic s3_real;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s2_real <= s1_real;
    s3_real <= s2_real;
  end

  // look-ahead register
  // Each quantized position pushes one entry in and the head falls out to the
  // Rice stage, so the head is coded with the 60 positions after it in view.
  logic [AHEAD-1:0]   ahead_real;
  // Packed, so that every bit is a register of its own name and no memory is inferred.
  logic [1:0][AHEAD-1:0][14:0] ahead_q;
  logic [1:0][AHEAD-1:0]       ahead_neg;
  logic [1:0][14:0]   q_in;
  logic [1:0]         neg_in;

  assign q_in   = {q_h, q_l};
  assign neg_in = {neg_h, neg_l};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ahead_real <= '0;
    end else if (s3_valid) begin
      ahead_real <= {s3_real, ahead_real[AHEAD-1:1]};
    end
  end

  // The data shifts on a clock of its own, gated by the push, so that its
  // 1,920 flip-flops need no load enables.
  logic ahead_clk;

  rce_clock_gate u_ahead_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (scan_en),
    .gclk    (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int entry = 0; entry < AHEAD - 1; entry++) begin
        ahead_q[side][entry]   <= ahead_q[side][entry + 1];
        ahead_neg[side][entry] <= ahead_neg[side][entry + 1];
      end
      ahead_q[side][AHEAD-1]   <= q_in[side];
      ahead_neg[side][AHEAD-1] <= neg_in[side];
    end
  end

  // head position and its tags
  logic        head_pop;
  logic [11:0] head;
  logic [9:0]  head_slot;
  logic [2:0]  head_level;
  logic        head_first;
  logic [3:0]  head_index;
  logic        head_end;

  assign head_pop   = s3_valid && ahead_real[0];
  assign head_slot  = head[10:1];
  assign head_level = slot_level(head_slot[3:0]);
  assign head_end   = head == 12'd4095;

  assign head_first = (head_slot[9:4] == 6'd0) && (head_slot[3:0] == 4'd0 || head_slot[3:0] == 4'd1
                                                   || head_slot[3:0] == 4'd2 || head_slot[3:0] == 4'd4
                                                   || head_slot[3:0] == 4'd8);

  // index in the band modulo its largest group
  always_comb begin
    case (head_level)
      3'd0:    head_index = head_slot[4:1];
      3'd1:    head_index = {1'b0, head_slot[4:2]};
      3'd2:    head_index = {2'b0, head_slot[4:3]};
      default: head_index = {3'b0, head_slot[4]};
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_pop) begin
      head <= head + 12'd1;
    end
  end

  // stage 3: band states and codewords
  // A band is touched at most every fourth position, so the state written
  // here is always settled before the band comes round again.
  logic [1:0][31:0] code_out;
  logic [1:0][5:0]  len_out;

  for (genvar side = 0; side < 2; side++) begin : g_lane
    logic [3:0] band_k [2][5];
    logic [1:0] band_order [2][5];
    logic       band_open [2][5];
    logic       band_zero [2][5];
    logic [2:0] band;
    logic [3:0] k;
    logic [1:0] order;
    logic       open_group;
    logic       zero_group;

    // Levels run from 0 to 4 only, so level[2] alone marks L4 and no read
    // can pass the end of the state arrays.
    assign band       = head_level[2] ? 3'd4 : {1'b0, head_level[1:0]};
    assign k          = head_first ? 4'd2 : band_k[head[0]][band];
    assign order      = head_first ? 2'd0 : band_order[head[0]][band];
    assign open_group = head_first ? 1'b0 : band_open[head[0]][band];
    assign zero_group = band_zero[head[0]][band];

    logic [5:0]  len;
    logic [3:0]  k_next;
    logic [31:0] code;
    logic        sign_used;

    rce_rice_state u_rice (
      .q         (ahead_q[side][0]),
      .k         (k),
      .len       (len),
      .escape    (),
      .ones      (),
      .k_next    (k_next),
      .code      (code),
      .sign_used (sign_used)
    );

    // Taps stand every fourth position, 60 being the entry now coming in. The
    // positions of a band are 4, 8, 16 or 32 apart, for levels 0 to 4.
    logic [15:0] nonzero;

    for (genvar tap = 0; tap < 15; tap++) begin : g_tap
      assign nonzero[tap] = ahead_q[side][4 * tap] != 15'd0;
    end
    assign nonzero[15] = q_in[side] != 15'd0;

    // whether a group opening at the head holds a nonzero
    logic flag;

    always_comb begin
      case (head_level)
        3'd0: begin
          case (order)
            2'd0:    flag = |nonzero[1:0];
            2'd1:    flag = |nonzero[3:0];
            2'd2:    flag = |nonzero[7:0];
            default: flag = |nonzero;
          endcase
        end
        3'd1: begin
          case (order)
            2'd0:    flag = nonzero[0] || nonzero[2];
            2'd1:    flag = nonzero[0] || nonzero[2] || nonzero[4] || nonzero[6];
            default: flag = nonzero[0] || nonzero[2] || nonzero[4] || nonzero[6]
                         || nonzero[8] || nonzero[10] || nonzero[12] || nonzero[14];
          endcase
        end
        3'd2: begin
          if (order == 2'd0) begin
            flag = nonzero[0] || nonzero[4];
          end else begin
            flag = nonzero[0] || nonzero[4] || nonzero[8] || nonzero[12];
          end
        end
        default: flag = nonzero[0] || nonzero[8];
      endcase
    end

    // zero groups
    logic [3:0] group_mask;
    logic [3:0] group_index;
    logic       opening;
    logic       in_group;
    logic       zero_next;
    logic       silent;
    logic       closing;
    logic [1:0] order_limit;
    logic [1:0] order_next;

    assign group_mask  = {order == 2'd3, order >= 2'd2, order != 2'd0, 1'b1};
    assign group_index = head_index & group_mask;
    assign opening     = !open_group && k == 4'd0 && group_index == 4'd0;
    assign in_group    = open_group || opening;
    assign zero_next   = opening ? !flag : zero_group;
    assign silent      = in_group && zero_next;
    assign closing     = in_group && group_index == group_mask;
    assign order_limit = head_level[2] ? 2'd0 : 2'd3 - head_level[1:0];

    always_comb begin
      order_next = order;
      if (closing && zero_next) begin
        order_next = (order == order_limit) ? order : order + 2'd1;
      end else if (closing) begin
        order_next = (order == 2'd0) ? order : order - 2'd1;
      end
    end

    always_ff @(posedge gclk) begin
      if (head_pop) begin
        band_k[head[0]][band]     <= k_next;
        band_order[head[0]][band] <= order_next;
        band_open[head[0]][band]  <= in_group && !closing;
        band_zero[head[0]][band]  <= zero_next;
      end
    end

    // A group of zeros writes its flag alone, and a coded group's flag, a one,
    // stands ahead of its first codeword.
    logic [31:0] signed_code;

    assign signed_code = {code[31:1], code[0] | (sign_used && ahead_neg[side][0])};

    always_comb begin
      if (silent) begin
        code_out[side] = '0;
        len_out[side]  = 6'(opening);
      end else begin
        code_out[side] = signed_code | (32'(opening) << len);
        len_out[side]  = len + 6'(opening);
      end
    end
  end

  // stage 4: codewords of both lanes
  logic [31:0] s4_code_l;
  logic [31:0] s4_code_h;
  logic [5:0]  s4_len_l;
  logic [5:0]  s4_len_h;
  logic        s4_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= head_pop;
    end
  end

  always_ff @(posedge gclk) begin
    s4_code_l <= code_out[0];
    s4_code_h <= code_out[1];
    s4_len_l  <= len_out[0];
    s4_len_h  <= len_out[1];
    s4_end    <= head_end;
  end

  // stage 5: lane L before lane H, first bit in bit 63
  logic [63:0] chunk_bits;
  logic [6:0]  chunk_len;
  logic        chunk_end;
  logic        chunk_last;
  logic [6:0]  pair_len;
  logic [63:0] pair_bits;

  assign pair_len  = 7'(s4_len_l) + 7'(s4_len_h);
  assign pair_bits = ({32'd0, s4_code_l} << s4_len_h) | {32'd0, s4_code_h};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= s4_valid;
    end
  end

  always_ff @(posedge gclk) begin
    chunk_bits <= pair_bits << (7'd64 - pair_len);
    chunk_len  <= pair_len;
    chunk_end  <= s4_valid && s4_end;
    chunk_last <= active.frame_last && (active.filler_words == '0);
  end

  // body words sent, so that the last one can be marked
  logic        body_word;
  logic [15:0] body_count;
  logic        word_final;

  always_ff @(posedge gclk) begin
    if (state == HEADER) begin
      body_count <= '0;
    end else if (body_word) begin
      body_count <= body_count + 16'd1;
    end
  end

  assign word_final = body_count + 16'd1 == active.body_words;

  // packer and port

  rce_packer u_packer (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (rst_n),
    .chunk_valid (chunk_valid),
    .chunk_bits  (chunk_bits),
    .chunk_len   (chunk_len),
    .chunk_end   (chunk_end),
    .chunk_last  (chunk_last),
    .word_final  (word_final),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .fifo_count  (fifo_count),
    .pad_pending (pad_pending),
    .body_word   (body_word),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .frames      (frames),
    .frame_words (frame_words)
  );

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_valid && queue_count == 2'd2 && !pop))
        else $error("coder: command queue overflow");
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_n) begin
      if (state == DRAIN && inflight == 3'd0) begin
        assert (body_count == active.body_words)
          else $error("coder: precinct %0d has %0d body words, command says %0d",
                      active.precinct, body_count, active.body_words);
      end
    end
  end

endmodule
