// Quantizer: q = (|coef| * M[f]) >> (15 + e), with step = 8e + f
//
// The multiply is split at the mantissa's middle byte so that each stage holds
// about half of it. We fold the magnitude into the product as (coef ^ sign) * M
// plus M for a negative coefficient, which spares an incrementer in front of
// the multiplier.
module rce_quant (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [15:0] coef,
  input  logic [6:0]  step,
  output logic [14:0] mag,
  output logic        neg
);

  // mantissa table, round(2^15 * 2^(-f/8))
  function automatic logic [15:0] mantissa(input logic [2:0] fraction);
    case (fraction)
      3'd0:    mantissa = 16'd32768;
      3'd1:    mantissa = 16'd30048;
      3'd2:    mantissa = 16'd27554;
      3'd3:    mantissa = 16'd25268;
      3'd4:    mantissa = 16'd23170;
      3'd5:    mantissa = 16'd21247;
      3'd6:    mantissa = 16'd19484;
      default: mantissa = 16'd17867;
    endcase
  endfunction

  // stage 1: partial products
  logic        sign;
  logic [14:0] ones_magnitude;
  logic [15:0] scale;

  assign sign           = coef[15];
  assign ones_magnitude = coef[14:0] ^ {15{sign}};
  assign scale          = mantissa(step[2:0]);

  logic [21:0] product_high;
  logic [22:0] product_low;
  logic [3:0]  octave_1;
  logic [2:0]  fraction_1;
  logic        sign_1;
  logic        valid_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_high <= 22'(ones_magnitude * scale[15:8]);
      product_low  <= ones_magnitude * scale[7:0];
      octave_1     <= step[6:3];
      fraction_1   <= step[2:0];
      sign_1       <= sign;
    end
  end

  // stage 2: sum and octave shift
  // The product is cut to 30 bits, which holds every coefficient of up to
  // 32,767 in magnitude. The wavelet keeps coefficients below 27,700.
  logic [29:0] correction;
  logic [29:0] product;

  assign correction = sign_1 ? 30'(mantissa(fraction_1)) : 30'd0;
  assign product    = {product_high, 8'd0} + 30'(product_low) + correction;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      mag <= 15'(product >> (5'd15 + 5'(octave_1)));
      neg <= sign_1;
    end
  end

endmodule
