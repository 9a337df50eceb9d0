// Cepheus-RCE raw Bayer wavelet encoder, one 2,048-column stripe
module cepheus_rce #(
  parameter int CANDIDATES = 8
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // pixel input
  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic        pix_sof,
  input  logic        pix_eof,

  // register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // statistics feedthrough
  input  logic        ft_in_valid,
  input  logic [71:0] ft_in_data,
  output logic        ft_out_valid,
  output logic [71:0] ft_out_data,

  // coded output
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_ready,

  // scan
  input  logic [15:0] scan_in,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement; until then the outputs are tied low
  assign scan_out = '0;

endmodule
