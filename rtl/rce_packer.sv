// Packer, output FIFO and port
//
// Codeword chunks of up to 64 bits are packed most significant bit first into
// 64-bit words, and a body's last chunk pads its word with zeros. A chunk may be
// empty, even the body's last, so the coder marks the body's last word by count. Whole words
// from the coder (headers and filler) join the same FIFO. The FIFO feeds a
// two-entry skid buffer, so out_ready only enables the port registers and the
// FIFO is popped on registered state alone.
module rce_packer (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  // codeword chunks, first bit in bit 63
  input  logic        chunk_valid,
  input  logic [63:0] chunk_bits,
  input  logic [6:0]  chunk_len,
  input  logic        chunk_end,
  input  logic        chunk_last,
  input  logic        word_final,

  // whole words
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,

  // credit
  output logic [3:0]  fifo_count,
  output logic        pad_pending,
  output logic        body_word,

  // coded output
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_ready,

  // status
  output logic [15:0] frames,
  output logic [21:0] frame_words
);

  localparam int DEPTH = 8;

  // bit packing
  logic [63:0]  pack_bits;
  logic [5:0]   pack_fill;
  logic         pad_last;
  logic [6:0]   total;
  logic [127:0] window;
  logic         emit;
  logic [63:0]  emit_data;
  logic         emit_last;

  // The chunk arrives aligned to bit 63, so the shift takes the fill straight
  // from its register and the sum of the lengths runs beside it.
  assign total  = 7'(pack_fill) + chunk_len;
  assign window = {pack_bits, 64'd0} | ({chunk_bits, 64'd0} >> pack_fill);

  always_comb begin
    emit      = 1'b0;
    emit_data = window[127:64];
    emit_last = 1'b0;
    body_word = 1'b0;
    if (chunk_valid) begin
      emit      = total[6] || (chunk_end && (pack_fill != 6'd0 || chunk_len != 7'd0));
      emit_last = chunk_last && word_final;
      body_word = emit;
    end else if (pad_pending) begin
      emit      = 1'b1;
      emit_data = pack_bits;
      emit_last = pad_last;
      body_word = 1'b1;
    end else if (word_valid) begin
      emit      = 1'b1;
      emit_data = word_data;
      emit_last = word_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pack_fill   <= '0;
      pad_pending <= 1'b0;
    end else if (chunk_valid) begin
      if (chunk_end && !total[6]) begin
        pack_fill <= '0;
      end else begin
        pack_fill <= total[5:0];
      end
      pad_pending <= chunk_end && total[6] && (total[5:0] != 6'd0);
    end else if (pad_pending) begin
      pack_fill   <= '0;
      pad_pending <= 1'b0;
    end
  end

  // The packed bits are ORed with the next chunk, so they start from zero.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pack_bits <= '0;
    end else if (chunk_valid && chunk_end && !total[6]) begin
      pack_bits <= '0;
    end else if (chunk_valid) begin
      pack_bits <= total[6] ? window[63:0] : window[127:64];
      pad_last  <= chunk_last;
    end else if (pad_pending) begin
      pack_bits <= '0;
    end
  end

  // FIFO
  logic [64:0] fifo [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        pop;
  logic        skid_valid;

  assign pop = (fifo_count != 4'd0) && !skid_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(emit);
      read_pointer  <= read_pointer + 3'(pop);
      fifo_count    <= fifo_count + 4'(emit) - 4'(pop);
    end
  end

  always_ff @(posedge gclk) begin
    if (emit) begin
      fifo[write_pointer] <= {emit_last, emit_data};
    end
  end

  // skid buffer and port registers, never gated
  logic [64:0] head;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        port_load;

  assign head      = fifo[read_pointer];
  assign port_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_load) begin
        out_valid <= skid_valid || pop;
        out_last  <= skid_valid ? skid_last : head[64] && pop;
      end
      if (skid_valid) begin
        skid_valid <= !out_ready;
      end else begin
        skid_valid <= pop && out_valid && !out_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      out_data <= skid_valid ? skid_data : head[63:0];
    end
    if (!skid_valid && out_valid && !out_ready) begin
      skid_data <= head[63:0];
      skid_last <= head[64];
    end
  end

  // frame counters
  logic        sent;
  logic        sent_last;
  logic [21:0] word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent        <= 1'b0;
      sent_last   <= 1'b0;
      word_count  <= '0;
      frames      <= '0;
      frame_words <= '0;
    end else begin
      sent      <= out_valid && out_ready;
      sent_last <= out_valid && out_ready && out_last;
      if (sent_last) begin
        frames      <= frames + 16'd1;
        frame_words <= word_count + 22'd1;
        word_count  <= '0;
      end else if (sent) begin
        word_count <= word_count + 22'd1;
      end
    end
  end

  // checks
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(emit && fifo_count == 4'(DEPTH) && !pop))
        else $error("packer: output FIFO overflow");
      assert (!(word_valid && (chunk_valid || pad_pending)))
        else $error("packer: whole word meets a chunk");
      assert (!(chunk_valid && chunk_len > 7'd56))
        else $error("packer: chunk of %0d bits", chunk_len);
    end
  end

endmodule
