// Register ring node
//
// Every ring word is registered once on its way through, so it leaves one
// ring_clk cycle after it arrives. Requests with a hop count above zero go on
// with one hop less. A request with hop count zero is ours: its header goes
// on as a response, and its data word performs the access and is replaced by
// the register's value afterwards.
//
// The header edit and the register access lie between the ring_in pins and
// the output flip-flops, because one cycle leaves no room for a second stage.
// The 2.5 ns input budget covers them.
module rce_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_data,
  input  logic [15:0] access_result
);

  localparam logic [1:0] OPERATION_WRITE    = 2'd1;
  localparam logic [1:0] OPERATION_READ     = 2'd2;
  localparam logic [1:0] OPERATION_RESPONSE = 2'd3;

  logic        expect_data;
  logic        own_packet;
  logic [1:0]  in_operation;
  logic [5:0]  in_hops;
  logic [7:0]  in_address;
  logic        in_request;
  logic        in_header;
  logic        claim;
  logic [15:0] header_out;
  logic [15:0] word_out;

  // header fields
  assign in_operation = ring_in_data[15:14];
  assign in_hops      = ring_in_data[13:8];
  assign in_address   = ring_in_data[7:0];
  assign in_request   = (in_operation == OPERATION_WRITE) || (in_operation == OPERATION_READ);
  assign in_header    = ring_in_valid && !expect_data;
  assign claim        = in_header && in_request && (in_hops == 6'd0);

  // header edit
  always_comb begin
    header_out = ring_in_data;
    if (in_request) begin
      if (in_hops == 6'd0) begin
        header_out = {OPERATION_RESPONSE, in_hops, in_address};
      end else begin
        header_out = {in_operation, in_hops - 6'd1, in_address};
      end
    end
  end

  // access on our own data word
  assign access_valid = ring_in_valid && expect_data && own_packet;
  assign access_data  = ring_in_data;

  always_comb begin
    word_out = ring_in_data;
    if (!expect_data) begin
      word_out = header_out;
    end else if (own_packet) begin
      word_out = access_result;
    end
  end

  // packet state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data    <= 1'b0;
      own_packet     <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        expect_data <= !expect_data;
        own_packet  <= claim;
      end
    end
  end

  // request and output words
  always_ff @(posedge ring_clk) begin
    if (in_header) begin
      access_write   <= (in_operation == OPERATION_WRITE);
      access_address <= in_address;
    end
    if (ring_in_valid) begin
      ring_out_data <= word_out;
    end
  end

endmodule
