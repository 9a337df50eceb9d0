// Coder
//
// The coder takes one command a precinct, reads the precinct from the store in
// address order and codes one position of both lanes a cycle, with the same
// band states as the estimator. A precinct leaves as its header, its body and
// its filler through the packer. A position enters the pipeline only when the
// output FIFO has room for every word still in flight, so nothing after the
// store read ever stalls, and a full FIFO is the only thing that holds us back.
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

  localparam int          FIFO_DEPTH  = 8;
  localparam logic [7:0]  HEADER_MARK = 8'hA5;
  localparam logic [63:0] FILLER_WORD = 64'h5A00_0000_0000_0000;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    HEADER,
    LOAD,
    BODY,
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
  assign credit_need = (state == BODY && body_final) ? 4'd2 : 4'd1;
  assign credit_ok   = 5'(fifo_count) + 5'(inflight) + 5'(credit_need) <= 5'(FIFO_DEPTH);
  assign word_ready  = next_ready || rd_valid;
  assign go          = (state == BODY) && credit_ok && (!word_end || body_final || word_ready);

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
    end else if (go) begin
      position <= position + 12'd1;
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

  // position tags from the slot order
  logic [9:0]  slot;
  logic [3:0]  phase;
  logic [2:0]  level;
  logic        band_first;

  assign slot  = position[10:1];
  assign phase = slot[3:0];

  always_comb begin
    if (phase == 4'd0) begin
      level = 3'd4;
    end else if (phase[0]) begin
      level = 3'd0;
    end else if (phase[1]) begin
      level = 3'd1;
    end else if (phase[2]) begin
      level = 3'd2;
    end else begin
      level = 3'd3;
    end
  end

  assign band_first = (slot[9:4] == 6'd0) && (phase == 4'd0 || phase == 4'd1 || phase == 4'd2
                                               || phase == 4'd4 || phase == 4'd8);

  // stage 1: coefficient and step
  logic [15:0] s1_coef_l;
  logic [15:0] s1_coef_h;
  logic [6:0]  s1_step_l;
  logic [6:0]  s1_step_h;
  logic        s1_odd;
  logic [2:0]  s1_level;
  logic        s1_first;
  logic        s1_end;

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
    s1_odd    <= position[0];
    s1_level  <= level;
    s1_first  <= band_first;
    s1_end    <= body_final;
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

  logic       s2_odd;
  logic [2:0] s2_level;
  logic       s2_first;
  logic       s2_end;
  logic       s3_odd;
  logic [2:0] s3_level;
  logic       s3_first;
  logic       s3_end;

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
    s2_odd   <= s1_odd;
    s2_level <= s1_level;
    s2_first <= s1_first;
    s2_end   <= s1_end;
    s3_odd   <= s2_odd;
    s3_level <= s2_level;
    s3_first <= s2_first;
    s3_end   <= s2_end;
  end

  // stage 3: band states and codewords
  logic [3:0]  band_k [2][2][5];
  logic [3:0]  k_l;
  logic [3:0]  k_h;
  logic [5:0]  len_l;
  logic [5:0]  len_h;
  logic [3:0]  k_next_l;
  logic [3:0]  k_next_h;
  logic [31:0] code_l;
  logic [31:0] code_h;
  logic        sign_used_l;
  logic        sign_used_h;

  logic [2:0]  s3_band;

  // Levels run from 0 to 4 only, so level[2] alone marks L4 and no read
  // can pass the end of the state arrays.
  assign s3_band = s3_level[2] ? 3'd4 : {1'b0, s3_level[1:0]};

  assign k_l = s3_first ? 4'd2 : band_k[0][s3_odd][s3_band];
  assign k_h = s3_first ? 4'd2 : band_k[1][s3_odd][s3_band];

  rce_rice_state u_rice_l (
    .q         (q_l),
    .k         (k_l),
    .len       (len_l),
    .escape    (),
    .ones      (),
    .k_next    (k_next_l),
    .code      (code_l),
    .sign_used (sign_used_l)
  );

  rce_rice_state u_rice_h (
    .q         (q_h),
    .k         (k_h),
    .len       (len_h),
    .escape    (),
    .ones      (),
    .k_next    (k_next_h),
    .code      (code_h),
    .sign_used (sign_used_h)
  );

  // A band is touched at most every fourth position, so the state written
  // here is always settled before the band comes round again.
  always_ff @(posedge gclk) begin
    if (s3_valid) begin
      band_k[0][s3_odd][s3_band] <= k_next_l;
      band_k[1][s3_odd][s3_band] <= k_next_h;
    end
  end

  // stage 4: signs in
  logic [31:0] s4_code_l;
  logic [31:0] s4_code_h;
  logic [5:0]  s4_len_l;
  logic [5:0]  s4_len_h;
  logic        s4_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s4_code_l <= {code_l[31:1], code_l[0] | (sign_used_l && neg_l)};
    s4_code_h <= {code_h[31:1], code_h[0] | (sign_used_h && neg_h)};
    s4_len_l  <= len_l;
    s4_len_h  <= len_h;
    s4_end    <= s3_end;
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

  // packer and port
  logic body_word;

  rce_packer u_packer (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (rst_n),
    .chunk_valid (chunk_valid),
    .chunk_bits  (chunk_bits),
    .chunk_len   (chunk_len),
    .chunk_end   (chunk_end),
    .chunk_last  (chunk_last),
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
  logic [15:0] body_count;

  always_ff @(posedge gclk) begin
    if (state == HEADER) begin
      body_count <= '0;
    end else if (body_word) begin
      body_count <= body_count + 16'd1;
    end
  end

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
