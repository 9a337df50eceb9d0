// Top-level check of the resets, with ring accesses and a frame through the whole block
module rce_top_reset_tb;

  localparam int CORE_HALF = 444;
  localparam int RING_HALF = 2500;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        pix_valid;
  logic [11:0] pix_data;
  logic        pix_sol;
  logic        pix_eol;
  logic        pix_sof;
  logic        pix_eof;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        ft_in_valid;
  logic [71:0] ft_in_data;
  logic        ft_out_valid;
  logic [71:0] ft_out_data;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        out_ready;
  logic [15:0] scan_in;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_out;

  int errors;

  // a variable delay in steps of 1 ps
  task automatic wait_ps(int picoseconds);
    repeat (picoseconds) begin
      #1;
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_HALF) clk = !clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(777);
    forever begin
      #(RING_HALF) ring_clk = !ring_clk;
    end
  end

  cepheus_rce u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_sof        (pix_sof),
    .pix_eof        (pix_eof),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ft_in_valid    (ft_in_valid),
    .ft_in_data     (ft_in_data),
    .ft_out_valid   (ft_out_valid),
    .ft_out_data    (ft_out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_out       (scan_out)
  );

  task automatic expect_known(string what);
    if ($isunknown({out_valid, ft_out_valid, ring_out_valid, scan_out})) begin
      $error("%s: control output unknown (out_valid %b, ft_out_valid %b, ring_out_valid %b)", what, out_valid, ft_out_valid, ring_out_valid);
      errors++;
    end
  endtask

  task automatic expect_core_quiet(string what);
    if (out_valid !== 1'b0 || ft_out_valid !== 1'b0) begin
      $error("%s: out_valid %b, ft_out_valid %b during the core reset", what, out_valid, ft_out_valid);
      errors++;
    end
  endtask

  // A read of the ID at hop 0: header, then data, each out one cycle later
  task automatic read_identifier(string what);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 16'h8000;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== 16'hC000) begin
      $error("%s: response header %b %h", what, ring_out_valid, ring_out_data);
      errors++;
    end
    ring_in_data = 16'h5555;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== 16'hCE01) begin
      $error("%s: identifier %b %h", what, ring_out_valid, ring_out_data);
      errors++;
    end
    ring_in_valid = 1'b0;
  endtask

  // One 32-row frame of a ramp, then half a frame more of idle cycles
  logic words_seen;

  task automatic send_frame();
    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < 2048; column++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_data  = 12'((row * 37 + column * 5) % 4096);
        pix_sol   = column == 0;
        pix_eol   = column == 2047;
        pix_sof   = row == 0 && column == 0;
        pix_eof   = row == 31 && column == 2047;
      end
    end
    @(negedge clk);
    pix_valid = 1'b0;
    repeat (16 * 2048) begin
      @(negedge clk);
    end
  endtask

  // statistics words keep flowing through every reset
  always @(negedge clk) begin
    ft_in_valid <= !ft_in_valid;
    ft_in_data  <= {ft_in_data[70:0], ft_in_data[71] ^ ft_in_data[64]};
  end

  initial begin
    errors        = 0;
    words_seen    = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    pix_valid     = 1'b0;
    pix_data      = 12'd0;
    pix_sol       = 1'b0;
    pix_eol       = 1'b0;
    pix_sof       = 1'b0;
    pix_eof       = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;
    ft_in_valid   = 1'b0;
    ft_in_data    = 72'h1;
    out_ready     = 1'b1;
    scan_in       = 16'd0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;

    // power-up: two cycles of each clock into the reset
    repeat (2) begin
      @(posedge ring_clk);
    end
    #1;
    expect_known("power-up");
    expect_core_quiet("power-up");
    @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // a ring access in the first cycle after the release
    @(posedge u_dut.ring_reset_n);
    read_identifier("first ring cycle");

    // the core's settings arrive
    repeat (100) begin
      @(posedge clk);
    end
    if (u_dut.cfg_ready !== 1'b1) begin
      $error("settings transfer not complete");
      errors++;
    end

    // core reset alone, mid-traffic
    for (int round = 0; round < 8; round++) begin
      repeat ($urandom_range(10, 60)) begin
        @(posedge clk);
      end
      wait_ps($urandom_range(1, 2 * CORE_HALF - 1));
      rst_n = 1'b0;
      repeat (2) begin
        @(posedge clk);
      end
      #1;
      expect_known("core reset");
      expect_core_quiet("core reset");
      if (u_dut.cfg_ready !== 1'b0) begin
        $error("core reset: cfg_ready still high");
        errors++;
      end
      wait_ps($urandom_range(1, 3000));
      rst_n = 1'b1;
      repeat (100) begin
        @(posedge clk);
      end
      expect_known("after core reset");
      if (u_dut.cfg_ready !== 1'b1) begin
        $error("core reset: no settings transfer afterwards");
        errors++;
      end
      read_identifier("ring after core reset");
    end

    // ring reset alone
    for (int round = 0; round < 4; round++) begin
      wait_ps($urandom_range(1, 2 * RING_HALF - 1));
      ring_rst_n = 1'b0;
      repeat (2) begin
        @(posedge ring_clk);
      end
      #1;
      expect_known("ring reset");
      if (ring_out_valid !== 1'b0) begin
        $error("ring reset: ring_out_valid high");
        errors++;
      end
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(posedge u_dut.ring_reset_n);
      read_identifier("first ring cycle after a ring reset");
    end

    // a core reset while coded words flow
    fork
      send_frame();
      begin
        wait (out_valid === 1'b1);
        repeat ($urandom_range(1, 20)) begin
          @(posedge clk);
        end
        wait_ps($urandom_range(1, 2 * CORE_HALF - 1));
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        if (out_valid !== 1'b0 || ft_out_valid !== 1'b0) begin
          $error("core reset: out_valid %b, ft_out_valid %b one cycle in", out_valid, ft_out_valid);
          errors++;
        end
        @(posedge clk);
        #1;
        expect_known("core reset while words flow");
        rst_n = 1'b1;
        words_seen = 1'b1;
      end
    join_any
    disable fork;
    pix_valid = 1'b0;
    if (!words_seen) begin
      $error("no coded word within a frame and a half");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS rce_top_reset_tb");
    end else begin
      $error("FAIL rce_top_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $error("FAIL rce_top_reset_tb: time limit");
    $finish;
  end

endmodule
