// Exhaustive check of rce_scale against q = (|c| * M[f]) >> (15 + e) and rce_quant
module rce_scale_tb;

  localparam int CANDIDATES = 8;

  logic                         clk;
  logic                         in_valid;
  logic [15:0]                  coef;
  logic [CANDIDATES-1:0][6:0]   step;
  logic [CANDIDATES-1:0][14:0]  mag;

  rce_scale #(.CANDIDATES(CANDIDATES)) dut (.*);

  // one rce_quant a candidate, for the bit-exact comparison
  logic [CANDIDATES-1:0][14:0] quant_mag;

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_quant
    rce_quant u_quant (
      .clk      (clk),
      .in_valid (in_valid),
      .coef     (coef),
      .step     (step[j]),
      .mag      (quant_mag[j]),
      .neg      ()
    );
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  localparam int MANTISSA [8] = '{32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867};

  // expected results of the last two cycles' inputs
  longint expected_q    [2][CANDIDATES];
  int     expected_c    [2];
  int     expected_s    [2][CANDIDATES];
  logic   expected_chk  [2];
  logic   expected_held [2];

  int errors;
  int checked;
  int quant_checked;
  bit [127:0] steps_seen [CANDIDATES];

  task automatic report(input int j, input string against, input longint want);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s: coef %0d step %0d candidate %0d, expected %0d, got %0d",
               against, expected_c[1], expected_s[1][j], j, want, mag[j]);
    end
  endtask

  // results of the last valid input, which must hold through idle cycles
  logic [CANDIDATES-1:0][14:0] held;
  int held_checked;

  // one cycle: check what entered two cycles ago, then drive the next input
  task automatic cycle(input logic valid, input int c, input int rotation, input int offset);
    longint magnitude;
    @(negedge clk);
    if (expected_chk[1]) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        // The formula does not hold at -32768, which lies outside the range.
        if (expected_c[1] != -32768) begin
          checked++;
          if (longint'(mag[j]) != expected_q[1][j]) report(j, "formula", expected_q[1][j]);
        end
        quant_checked++;
        if (mag[j] != quant_mag[j]) report(j, "rce_quant", longint'(quant_mag[j]));
      end
      held = mag;
    end else if (expected_held[1]) begin
      held_checked++;
      if (mag != held) begin
        errors++;
        if (errors <= 10) $display("MISMATCH results changed in an idle cycle");
      end
    end
    expected_q[1]    = expected_q[0];
    expected_c[1]    = expected_c[0];
    expected_s[1]    = expected_s[0];
    expected_chk[1]  = expected_chk[0];
    expected_held[1] = expected_held[0];

    in_valid  = valid;
    coef      = 16'(c);
    magnitude = (c < 0) ? -longint'(c) : longint'(c);
    for (int j = 0; j < CANDIDATES; j++) begin
      int s;
      s = 16 * ((j + rotation) % CANDIDATES) + ((offset + 3 * j) & 15);
      step[j] = 7'(s);
      expected_s[0][j] = s;
      expected_q[0][j] = (magnitude * MANTISSA[s & 7]) >> (15 + (s >> 3));
      if (valid) steps_seen[j][s] = 1'b1;
    end
    expected_held[0] = !valid && (expected_chk[0] || expected_held[0]);
    expected_c[0]    = c;
    expected_chk[0]  = valid;
  endtask

  // Every coefficient meets all 128 steps, sixteen cycles of eight candidates
  // with eight different fractions. The candidates rotate with the coefficient,
  // so each of them meets every step.
  initial begin
    errors        = 0;
    checked       = 0;
    quant_checked = 0;
    expected_chk  = '{default: 1'b0};
    expected_held = '{default: 1'b0};
    held_checked  = 0;
    steps_seen    = '{default: '0};
    in_valid      = 1'b0;
    coef          = '0;
    step          = '0;

    for (int c = -32768; c < 32768; c++) begin
      for (int offset = 0; offset < 16; offset++) begin
        cycle(1'b1, c, c & 7, offset);
        // two idle cycles now and then, in which the results must hold
        if ((c & 255) == 17 && offset == 5) begin
          cycle(1'b0, 23130, 3, 9);
          cycle(1'b0, -9000, 5, 2);
        end
      end
    end
    repeat (3) cycle(1'b0, 0, 0, 0);

    for (int j = 0; j < CANDIDATES; j++) begin
      if (steps_seen[j] != '1) begin
        errors++;
        $display("candidate %0d did not meet every step", j);
      end
    end

    $display("rce_scale_tb: %0d results against the formula, %0d against rce_quant, %0d idle cycles, %0d mismatches",
             checked, quant_checked, held_checked, errors);
    if (errors != 0 || checked != 65535 * 128 || quant_checked != 65536 * 128 || held_checked != 513) begin
      $error("rce_scale_tb FAILED");
    end else begin
      $display("rce_scale_tb PASSED");
    end
    $finish;
  end

endmodule
