// Four-state reset of a layout netlist: no control output is unknown after both resets
`timescale 1ns / 1ps

module reset_check_tb;

  localparam int HeldRingCycles = 8;
  localparam int SettleCycles = 64;
  localparam int WatchCycles = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire        out_valid;
  wire        out_last;
  wire [63:0] out_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire        ft_out_valid;
  wire [71:0] ft_out_data;
  wire [15:0] scan_out;

  cepheus_rce dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .scan_in(16'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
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

  // clk at 888 ps against a ring clock of 5 ns, as in func
  always #0.444 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  int unknown = 0;

  task automatic watch(string when);
    if ($isunknown({out_valid, ring_out_valid, ft_out_valid})) begin
      if (unknown < 10) begin
        $error("reset_check: %s, out_valid %b, ring_out_valid %b, ft_out_valid %b",
               when, out_valid, ring_out_valid, ft_out_valid);
      end
      unknown++;
    end
  endtask

  // Both resets are held together from time 0 and released apart, so that each
  // synchronizer releases on its own clock.
  initial begin
    repeat (HeldRingCycles) @(posedge ring_clk);
    #1.3 rst_n = 1'b1;
    #0.7 ring_rst_n = 1'b1;
    repeat (SettleCycles) @(posedge clk);
    for (int cycle = 0; cycle < WatchCycles; cycle++) begin
      @(negedge clk);
      watch($sformatf("clk cycle %0d after release", cycle));
    end
    if (unknown == 0) begin
      $display("reset_check: PASS, out_valid %b, ring_out_valid %b, ft_out_valid %b known for %0d cycles",
               out_valid, ring_out_valid, ft_out_valid, WatchCycles);
    end else begin
      $display("reset_check: FAIL, %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
