// Feedthrough: every word four cycles later, the output held while idle
module rce_feedthrough_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        ft_in_valid = 1'b0;
  logic [71:0] ft_in_data = '0;
  logic        ft_out_valid;
  logic [71:0] ft_out_data;

  always #1 clk = !clk;

  rce_feedthrough u_feedthrough (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data)
  );

  // history of the inputs, newest first
  logic        valid_history [5];
  logic [71:0] data_history [5];
  logic        reset_history [5];
  logic [71:0] held;
  int          errors = 0;
  int          words = 0;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int age = 4; age > 0; age--) begin
      valid_history[age] <= valid_history[age-1];
      data_history[age]  <= data_history[age-1];
      reset_history[age] <= reset_history[age-1];
    end
    valid_history[0] <= ft_in_valid;
    data_history[0]  <= ft_in_data;
    reset_history[0] <= !rst_n;
  end

  // checks after the edge, on the values the edge produced
  always @(negedge clk) begin
    logic expect_valid;
    if (cycle > 6) begin
      expect_valid = valid_history[3] && !reset_history[3] && !reset_history[2] && !reset_history[1]
                  && !reset_history[0];
      if (ft_out_valid !== expect_valid) begin
        $error("cycle %0d: ft_out_valid %b, expected %b", cycle, ft_out_valid, expect_valid);
        errors++;
      end
      if (expect_valid) begin
        words++;
        if (ft_out_data !== data_history[3]) begin
          $error("cycle %0d: ft_out_data %x, expected %x", cycle, ft_out_data, data_history[3]);
          errors++;
        end
        held = ft_out_data;
      end else if (words != 0 && ft_out_data !== held) begin
        $error("cycle %0d: ft_out_data changed while idle", cycle);
        errors++;
      end
    end
  end

  // random traffic in bursts and idle stretches, a reset in the middle
  always @(posedge clk) begin
    ft_in_valid <= 1'b0;
    if (cycle < 4000) begin
      ft_in_valid <= (cycle % 500 < 250) ? ($urandom_range(0, 3) != 0) : ($urandom_range(0, 9) == 0);
    end
    ft_in_data <= {$urandom(), $urandom(), 8'($urandom())};
    rst_n      <= !(cycle < 3 || cycle == 1500 || (cycle >= 1503 && cycle < 1506));
  end

  initial begin
    repeat (2) @(posedge clk);
    #0.5;
    if ($isunknown(ft_out_valid)) begin
      $error("ft_out_valid unknown two cycles into reset");
      errors++;
    end
    wait (cycle == 4012);
    $display("rce_feedthrough_tb: %0d words, %0d errors", words, errors);
    if (errors != 0 || words < 1000) begin
      $fatal(1, "rce_feedthrough_tb FAILED");
    end
    $display("rce_feedthrough_tb PASSED");
    $finish;
  end

endmodule
