// Exhaustive check of rce_quant against q = (|c| * M[f]) >> (15 + e)
module rce_quant_tb;

  logic        clk;
  logic        in_valid;
  logic [15:0] coef;
  logic [6:0]  step;
  logic [14:0] mag;
  logic        neg;

  rce_quant dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  localparam int MANTISSA [8] = '{32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867};

  // expected results of the last three cycles' inputs
  longint expected_q   [3];
  logic   expected_neg [3];
  logic   expected_chk [3];
  logic   expected_min [3];

  int errors;
  int checked;
  int out_of_range;

  // one cycle: check what entered two cycles ago, then drive the next input
  task automatic cycle(input logic valid, input int c, input int s);
    longint magnitude;
    @(negedge clk);
    // -32768 lies outside the coefficient range and is not checked
    if (expected_chk[1]) begin
      if (expected_q[1] > 32767 || expected_min[1]) begin
        out_of_range++;
      end else begin
        checked++;
        if (mag != 15'(expected_q[1]) || neg != expected_neg[1]) begin
          errors++;
          if (errors <= 10) $display("MISMATCH q=%0d sign=%0b got mag=%0d neg=%0b", expected_q[1], expected_neg[1], mag, neg);
        end
      end
    end
    expected_q[1]   = expected_q[0];
    expected_neg[1] = expected_neg[0];
    expected_chk[1] = expected_chk[0];
    expected_min[1] = expected_min[0];
    in_valid  = valid;
    coef      = 16'(c);
    step      = 7'(s);
    magnitude = (c < 0) ? -longint'(c) : longint'(c);
    expected_q[0]   = (magnitude * MANTISSA[s & 7]) >> (15 + (s >> 3));
    expected_neg[0] = (c < 0);
    expected_chk[0] = valid;
    expected_min[0] = (c == -32768);
  endtask

  initial begin
    errors       = 0;
    checked      = 0;
    out_of_range = 0;
    expected_chk = '{default: 1'b0};
    expected_min = '{default: 1'b0};
    in_valid     = 1'b0;
    coef         = '0;
    step         = '0;

    for (int s = 0; s < 128; s++) begin
      for (int c = -32768; c < 32768; c++) begin
        cycle(1'b1, c, s);
        // an idle cycle now and then, to exercise the enables
        if ((c & 255) == 17) cycle(1'b0, 23130, 85);
      end
    end
    repeat (3) cycle(1'b0, 0, 0);

    $display("rce_quant_tb: %0d results, %0d mismatches, %0d unchecked at -32768", checked, errors, out_of_range);
    if (errors != 0 || checked == 0) $error("rce_quant_tb FAILED");
    else $display("rce_quant_tb PASSED");
    $finish;
  end

endmodule
