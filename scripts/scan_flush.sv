// Scan shift through all 16 chains of a layout netlist, from scan_in to scan_out
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int Chains = 16;
  localparam int Cycles = 2400;
  localparam int LongestChain = 1100;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire        out_valid;
  wire        out_last;
  wire [63:0] out_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire        ft_out_valid;
  wire [71:0] ft_out_data;

  cepheus_rce dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .pix_valid(1'b0),
    .pix_data(12'd0),
    .pix_sol(1'b0),
    .pix_eol(1'b0),
    .pix_sof(1'b0),
    .pix_eof(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ft_in_valid(1'b0),
    .ft_in_data(72'd0),
    .scan_in(scan_in),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(1'b1),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ft_out_valid(ft_out_valid),
    .ft_out_data(ft_out_data),
    .scan_out(scan_out)
  );

  // Both clocks run at the shift rate, in phase.
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic [Chains-1:0] driven[Cycles];
  logic [Chains-1:0] seen[Cycles];

  // shift
  // seen[k] is sampled after the rising edge that took driven[k], so a chain of n
  // flip-flops gives seen[k] = driven[k - n + 1], inverted or not.
  initial begin
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) seen[cycle - 1] = scan_out;
      scan_in = 16'($urandom);
      driven[cycle] = scan_in;
    end
    @(negedge clk);
    seen[Cycles - 1] = scan_out;
    judge();
    $finish;
  end

  // A chain's length is the one shift after which every later output is known and
  // follows the input with one polarity.
  function automatic int chain_length(int chain, output logic inverted);
    for (int delay = 0; delay < LongestChain; delay++) begin
      logic polarity = seen[delay][chain] ^ driven[0][chain];
      bit follows = !$isunknown(polarity);
      for (int cycle = delay; follows && cycle < Cycles; cycle++) begin
        follows = seen[cycle][chain] === (driven[cycle - delay][chain] ^ polarity);
      end
      if (follows) begin
        inverted = polarity;
        return delay + 1;
      end
    end
    return 0;
  endfunction

  task automatic judge();
    int expected_flops;
    int total = 0;
    int broken = 0;
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $fatal(1, "scan_flush: +scan_flops=N is missing");
    end
    for (int chain = 0; chain < Chains; chain++) begin
      logic inverted;
      int length = chain_length(chain, inverted);
      if (length == 0) begin
        $error("scan_flush: chain %0d does not carry scan_in[%0d] to scan_out[%0d]", chain, chain, chain);
        broken++;
      end else begin
        $display("scan_flush: chain %0d, %0d flip-flops, %s", chain, length, inverted ? "inverting" : "not inverting");
        total += length;
      end
    end
    if (broken == 0 && total != expected_flops) begin
      $error("scan_flush: the chains hold %0d flip-flops, the netlist has %0d scan flip-flops", total, expected_flops);
      broken++;
    end
    if (broken == 0) begin
      $display("scan_flush: PASS, 16 chains, %0d flip-flops", total);
    end else begin
      $display("scan_flush: FAIL, %0d faults", broken);
    end
  endtask

endmodule
