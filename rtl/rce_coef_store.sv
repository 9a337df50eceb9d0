// Coefficient store
//
// The store keeps one precinct of both lanes in eight macros, four positions a
// word, and the coder reads precinct n while precinct n+1 is written behind it.
// Positions first pass a 32-position shift line, which holds the writer back by
// eight words a lane, and the line is pushed through after each precinct's last
// position. A read always takes its macro pair, and a write that meets it waits.
module rce_coef_store (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // lane bus
  input  rce_pkg::lane_t lane,

  // coder read port, data three cycles after the request
  input  logic           rd_req,
  input  logic [9:0]     rd_addr,
  input  logic           rd_skip,
  output logic           rd_valid,
  output logic [63:0]    rd_data_l,
  output logic [63:0]    rd_data_h
);

  localparam int DELAY  = 32;
  localparam int MACROS = 4;

  // lane register
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic [15:0] lane_coef_l;
  logic [15:0] lane_coef_h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane.valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_first  <= lane.first;
    lane_last   <= lane.last;
    lane_coef_l <= lane.coef_l;
    lane_coef_h <= lane.coef_h;
  end

  // flush after a precinct's last position
  logic [5:0] flush_count;
  logic       shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (lane_valid && lane_last) begin
      flush_count <= 6'(DELAY);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 6'd1;
    end
  end

  assign shift = lane_valid || (flush_count != '0);

  // shift line
  logic             line_clk;
  logic [DELAY-1:0] line_valid;
  logic [32:0]      line_data [DELAY];

  rce_clock_gate u_line_gate (
    .clk     (clk),
    .en      (shift || !rst_n),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-2:0], lane_valid};
    end
  end

  always_ff @(posedge line_clk) begin
    line_data[0] <= {lane_first, lane_coef_l, lane_coef_h};
    for (int stage = 1; stage < DELAY; stage++) begin
      line_data[stage] <= line_data[stage-1];
    end
  end

  // word assembly at the head
  logic        head_take;
  logic        head_first;
  logic [15:0] head_coef_l;
  logic [15:0] head_coef_h;
  logic [11:0] head_position;
  logic [11:0] next_position;
  logic [47:0] assembly_l;
  logic [47:0] assembly_h;
  logic        word_done;

  assign head_take     = shift && line_valid[DELAY-1];
  assign head_first    = line_data[DELAY-1][32];
  assign head_coef_l   = line_data[DELAY-1][31:16];
  assign head_coef_h   = line_data[DELAY-1][15:0];
  assign head_position = head_first ? 12'd0 : next_position;
  assign word_done     = head_take && (head_position[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_position <= '0;
    end else if (head_take) begin
      next_position <= head_position + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && !word_done) begin
      assembly_l <= {head_coef_l, assembly_l[47:16]};
      assembly_h <= {head_coef_h, assembly_h[47:16]};
    end
  end

  // pending write
  logic        write_pending;
  logic [9:0]  write_addr;
  logic [63:0] write_data_l;
  logic [63:0] write_data_h;
  logic        write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (word_done) begin
      write_pending <= 1'b1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  // The write data registers feed the macros directly and must hold through
  // the cycle after the write is issued. Words complete four shifts apart, and
  // a write waits at most one cycle for a read, so they always do.
  always_ff @(posedge clk) begin
    if (word_done) begin
      write_addr   <= head_position[11:2];
      write_data_l <= {head_coef_l, assembly_l};
      write_data_h <= {head_coef_h, assembly_h};
    end
  end

  // macro pair arbitration
  logic [MACROS-1:0] read_hit;
  logic [MACROS-1:0] write_hit;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_addr [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_hit[macro]  = rd_req && (rd_addr[9:8] == 2'(macro));
      write_hit[macro] = write_pending && (write_addr[9:8] == 2'(macro)) && !read_hit[macro];
    end
  end

  assign write_go = |write_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= read_hit | write_hit;
      macro_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_addr[macro] <= read_hit[macro] ? rd_addr[7:0] : write_addr[7:0];
    end
  end

  // macros
  logic [63:0] macro_rdata [2*MACROS];

  rce_sram_256x64 u_coef_0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (write_data_l),
    .rdata (macro_rdata[0])
  );

  rce_sram_256x64 u_coef_1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (write_data_l),
    .rdata (macro_rdata[1])
  );

  rce_sram_256x64 u_coef_2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (write_data_l),
    .rdata (macro_rdata[2])
  );

  rce_sram_256x64 u_coef_3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (write_data_l),
    .rdata (macro_rdata[3])
  );

  rce_sram_256x64 u_coef_4 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (write_data_h),
    .rdata (macro_rdata[4])
  );

  rce_sram_256x64 u_coef_5 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (write_data_h),
    .rdata (macro_rdata[5])
  );

  rce_sram_256x64 u_coef_6 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (write_data_h),
    .rdata (macro_rdata[6])
  );

  rce_sram_256x64 u_coef_7 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (write_data_h),
    .rdata (macro_rdata[7])
  );

  // read return
  logic       read_access;
  logic       read_out;
  logic [1:0] read_macro;
  logic [1:0] read_out_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_out    <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      read_access <= |read_hit;
      read_out    <= read_access;
      rd_valid    <= read_out;
    end
  end

  always_ff @(posedge clk) begin
    read_macro     <= rd_addr[9:8];
    read_out_macro <= read_macro;
  end

  // The macro outputs are unknown unless read, so only the selected pair is
  // captured, and the register holds until the next read returns.
  always_ff @(posedge clk) begin
    if (read_out) begin
      rd_data_l <= macro_rdata[{1'b0, read_out_macro}];
      rd_data_h <= macro_rdata[{1'b1, read_out_macro}];
    end
  end

  // order checks
  logic [12:0] words_written;
  logic [12:0] words_read;
  logic [12:0] read_lead;

  assign read_lead = words_read - words_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= '0;
      words_read    <= '0;
    end else begin
      words_written <= words_written + 13'(write_go);
      words_read    <= words_read + 13'(|read_hit) + (rd_skip ? 13'd1024 : 13'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (write_go) begin
        assert ($signed(read_lead) >= -13'sd1023)
          else $error("coefficient store: write of word %0d overwrites a word the coder has not read",
                      write_addr);
      end
      if (|read_hit) begin
        assert ($signed(read_lead) < 13'sd0)
          else $error("coefficient store: read of word %0d before it was written", rd_addr);
      end
      assert (!(word_done && write_pending))
        else $error("coefficient store: write of word %0d lost", write_addr);
    end
  end

endmodule
