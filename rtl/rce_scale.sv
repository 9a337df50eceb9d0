// Shared quantizer of one lane for all candidates
//
// The first stage multiplies the coefficient's magnitude by each of the eight
// mantissas M[f] and keeps bits 29:15 of each product. The second stage picks,
// for every candidate, the product of its step's fraction f and shifts it right
// by the step's octave e, so that mag[j] = (|coef| * M[f]) >> (15 + e) exactly as
// rce_quant gives it, with the same two cycles of latency.
module rce_scale #(
  parameter int CANDIDATES = 11
) (
  input  logic                         clk,
  input  logic                         in_valid,
  input  logic [15:0]                  coef,
  input  logic [CANDIDATES-1:0][6:0]   step,
  output logic [CANDIDATES-1:0][14:0]  mag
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

  // stage 1: the eight products
  // As in rce_quant, the magnitude enters as (coef ^ sign) and the mantissa is
  // added once more for a negative coefficient. The sum is cut to 30 bits, so
  // the results agree with rce_quant even at -32768.
  logic        sign;
  logic [14:0] ones_magnitude;

  assign sign           = coef[15];
  assign ones_magnitude = coef[14:0] ^ {15{sign}};

  logic [7:0][14:0] scaled;

  for (genvar f = 0; f < 8; f++) begin : g_product
    logic [15:0] scale;
    logic [29:0] product;

    assign scale   = mantissa(3'(f));
    assign product = 30'(ones_magnitude * scale) + (sign ? 30'(scale) : 30'd0);

    always_ff @(posedge clk) begin
      if (in_valid) begin
        scaled[f] <= product[29:15];
      end
    end
  end

  // stage 2: select and octave shift
  // The second stage runs every cycle. Its inputs change only with in_valid,
  // so the results hold between coefficients without an enable of their own.
  for (genvar j = 0; j < CANDIDATES; j++) begin : g_select
    logic [2:0] fraction_1;
    logic [3:0] octave_1;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        fraction_1 <= step[j][2:0];
        octave_1   <= step[j][6:3];
      end
    end

    always_ff @(posedge clk) begin
      mag[j] <= scaled[fraction_1] >> octave_1;
    end
  end

endmodule
