// Rice codeword of one coefficient and the next Rice parameter of its band
//
// Besides the length and the next parameter, the module gives the codeword
// itself, right-aligned in code[31:0] with len significant bits. Where the
// codeword ends in a sign bit (sign_used), bit 0 of code is left 0 for the coder
// to fill in with the coefficient's sign.
module rce_rice_state (
  input  logic [14:0] q,
  input  logic [3:0]  k,
  output logic [5:0]  len,
  output logic        escape,
  output logic [3:0]  ones,
  output logic [3:0]  k_next,
  output logic [31:0] code,
  output logic        sign_used
);

  localparam logic [3:0] K_MAX = 4'd14;
  localparam int ESCAPE_ONES = 11;

  // Rice split
  logic [14:0] quotient;
  logic [14:0] low_bits;

  assign quotient  = q >> k;
  assign low_bits  = q & ~(15'h7fff << k);
  assign escape    = quotient >= 15'(ESCAPE_ONES);
  assign ones      = escape ? 4'(ESCAPE_ONES) : quotient[3:0];
  assign sign_used = (q != 15'd0);

  // field widths and values
  logic [4:0]  prefix_len;
  logic [4:0]  tail_len;
  logic [10:0] prefix_value;
  logic [14:0] tail_value;

  assign prefix_len   = escape ? 5'(ESCAPE_ONES) : 5'(ones) + 5'd1;
  assign tail_len     = escape ? 5'd15 : 5'(k);
  assign prefix_value = escape ? 11'h7ff : (11'h7fe << ones) ^ 11'h7fe;
  assign tail_value   = escape ? q : low_bits;

  // codeword and length
  logic [31:0] body;

  assign body = (32'(prefix_value) << tail_len) | 32'(tail_value);
  assign len  = 6'(prefix_len) + 6'(tail_len) + 6'(sign_used);
  assign code = body << sign_used;

  // adaptation
  always_comb begin
    if (quotient >= 15'd2) begin
      k_next = (k == K_MAX) ? K_MAX : k + 4'd1;
    end else if (k != 4'd0 && (q >> (k - 4'd1)) == 15'd0) begin
      k_next = k - 4'd1;
    end else begin
      k_next = k;
    end
  end

endmodule
