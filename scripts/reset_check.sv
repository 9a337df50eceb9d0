// Four-state reset check of a layout netlist against the interface's reset rules
`timescale 1ns / 1ps

module reset_check_tb;

  localparam int HeldCoreCycles = 16;
  localparam int HeldRingCycles = 4;
  localparam int ReportLimit = 10;
  localparam int Stations = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        pix_valid;
  logic [11:0] pix_data;
  logic        pix_sol;
  logic        pix_eol;
  logic        pix_sof;
  logic        pix_eof;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ft_in_valid;
  logic [71:0] ft_in_data;
  logic        out_ready = 1'b1;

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
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ft_in_valid(ft_in_valid),
    .ft_in_data(ft_in_data),
    .scan_in(16'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ft_out_valid(ft_out_valid),
    .ft_out_data(ft_out_data),
    .scan_out(scan_out)
  );

  // valid flip-flops of the feedthrough stations
  // The script writes reset_check_stations from the instance names in the netlist. A flip-flop's
  // state is the inverse of its QN.
  wire [Stations:1] station_qn;

  reset_check_stations stations (.qn(station_qn));

  // clk at 888 ps against a ring clock of 5 ns, as in func
  always #0.444 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  int errors = 0;

  // The run ends at the tenth error, because a netlist that never leaves the unknown state
  // simulates slowly.
  task automatic fail(string message);
    $display("reset_check: ERROR, %s", message);
    errors++;
    if (errors == ReportLimit) begin
      $display("reset_check: FAIL, %0d errors, the run stops here", errors);
      $finish;
    end
  endtask

  // core side
  // Inputs change at the falling edge and outputs are judged there. Each rising edge is counted, and
  // the statistics word sampled at it is kept as the word that must leave four cycles later: the one
  // driven, or none where the edge fell in the reset. A reset edge also drops the words in flight.
  int unsigned edge_count = 0;
  int unsigned release_edge = 0;
  bit          core_in_reset = 1'b1;
  bit          reset_edge [int unsigned];
  bit          ft_taken [int unsigned];
  logic [71:0] ft_word [int unsigned];

  always @(posedge clk) begin
    edge_count++;
    reset_edge[edge_count] = !rst_n || core_in_reset;
    ft_taken[edge_count]   = !reset_edge[edge_count] && ft_in_valid === 1'b1;
    ft_word[edge_count]    = ft_in_data;
  end

  // A station holds the word taken station - 1 edges earlier, unless a reset edge came since.
  function automatic bit station_due(int unsigned station, int unsigned at_edge);
    if (at_edge < station || !ft_taken[at_edge - station + 1]) begin
      return 1'b0;
    end
    for (int unsigned past = at_edge - station + 2; past <= at_edge; past++) begin
      if (reset_edge[past]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The core leaves its reset two or three cycles after the release. Words and pixels are unknown
  // up to the second edge after it, nothing is sent at the third, and traffic starts at the fourth.
  always @(negedge clk) begin
    if (!rst_n) begin
      core_in_reset = 1'b1;
    end else if (core_in_reset && release_edge != 0 && edge_count >= release_edge + 2) begin
      core_in_reset = 1'b0;
    end
  end

  bit          core_quiet;
  int unsigned quiet_until = 0;

  assign core_quiet = !rst_n || edge_count < quiet_until;

  // Every control output is judged from the first edge after the core reset asserts. out_valid and
  // out_last are low while the reset holds and in the first cycle after it ends, even by the later
  // count of three. ft_out_valid equals the statistics word of four edges earlier at all times.
  // The valid of each feedthrough station is judged the same way inside the netlist, because a
  // lost reset in a middle station is cleared by its neighbours before it reaches the port.
  int unsigned assert_edge = 0;
  bit          judged = 1'b0;
  bit          idle_due;

  assign idle_due = !rst_n || edge_count <= release_edge + 4;

  function automatic string core_moment();
    if (release_edge < assert_edge) begin
      return $sformatf("clk edge %0d of the core reset", edge_count - assert_edge + 1);
    end
    return $sformatf("clk edge %0d after the core reset's release", edge_count - release_edge);
  endfunction

  always @(negedge clk) begin
    if (judged) begin
      if (idle_due && (out_valid !== 1'b0 || out_last !== 1'b0)) begin
        fail($sformatf("%0.3f ns, %s, out_valid %b, out_last %b, expected 0", $realtime, core_moment(), out_valid, out_last));
      end else if ($isunknown({out_valid, out_last})) begin
        fail($sformatf("%0.3f ns, %s, out_valid %b, out_last %b unknown", $realtime, core_moment(), out_valid, out_last));
      end
      if (ft_out_valid !== station_due(Stations, edge_count)) begin
        fail($sformatf("%0.3f ns, %s, ft_out_valid %b, expected %b", $realtime, core_moment(), ft_out_valid,
                       station_due(Stations, edge_count)));
      end else if (ft_out_valid === 1'b1 && ft_out_data !== ft_word[edge_count - 3]) begin
        fail($sformatf("%0.3f ns, %s, ft_out_data %h, expected %h", $realtime, core_moment(), ft_out_data,
                       ft_word[edge_count - 3]));
      end
      for (int unsigned station = 1; station <= Stations; station++) begin
        if (~station_qn[station] !== station_due(station, edge_count)) begin
          fail($sformatf("%0.3f ns, %s, feedthrough station %0d valid %b, expected %b", $realtime, core_moment(), station,
                         ~station_qn[station], station_due(station, edge_count)));
        end
      end
    end
  end

  // ring side
  // The same rules on ring_clk, where a word leaves one cycle after it enters, so no word is in
  // flight at an edge.
  int unsigned ring_edge_count = 0;
  int unsigned ring_release_edge = 0;
  int unsigned ring_quiet_until = 0;
  int unsigned ring_assert_edge = 0;
  bit          ring_in_reset = 1'b1;
  bit          ring_judged = 1'b0;
  bit          ring_taken [int unsigned];

  always @(posedge ring_clk) begin
    ring_edge_count++;
    ring_taken[ring_edge_count] = ring_rst_n && !ring_in_reset && ring_in_valid === 1'b1;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_reset = 1'b1;
    end else if (ring_in_reset && ring_release_edge != 0 && ring_edge_count >= ring_release_edge + 2) begin
      ring_in_reset = 1'b0;
    end
  end

  function automatic string ring_moment();
    if (ring_release_edge < ring_assert_edge) begin
      return $sformatf("ring_clk edge %0d of the ring reset", ring_edge_count - ring_assert_edge + 1);
    end
    return $sformatf("ring_clk edge %0d after the ring reset's release", ring_edge_count - ring_release_edge);
  endfunction

  always @(negedge ring_clk) begin
    if (ring_judged && ring_out_valid !== (ring_taken.exists(ring_edge_count) && ring_taken[ring_edge_count])) begin
      fail($sformatf("%0.3f ns, %s, ring_out_valid %b, expected %b", $realtime, ring_moment(), ring_out_valid,
                     ring_taken.exists(ring_edge_count) && ring_taken[ring_edge_count]));
    end
  end

  // stimulus
  // Pixels follow the count of a frame of the default 32 rows. The statistics stream and the ring
  // carry a word in about half of their cycles: ring headers of operation 0 and their data words,
  // which every node passes unchanged.
  int unsigned pixel = 0;
  bit          frame_running = 1'b0;
  bit          ft_burst = 1'b0;
  bit          ring_burst = 1'b0;

  always @(negedge clk) begin
    if (core_quiet) begin
      {pix_valid, pix_sol, pix_eol, pix_sof, pix_eof} <= 'x;
      pix_data    <= 'x;
      ft_in_valid <= 'x;
      ft_in_data  <= 'x;
    end else if (edge_count == quiet_until) begin
      {pix_valid, pix_sol, pix_eol, pix_sof, pix_eof} <= '0;
      ft_in_valid <= 1'b0;
      ft_in_data  <= '0;
    end else begin
      ft_in_valid <= ft_burst || 1'($urandom_range(1));
      ft_in_data  <= {$urandom, $urandom, $urandom};
      if (frame_running) begin
        pix_valid <= 1'b1;
        pix_data  <= 12'($urandom);
        pix_sol   <= pixel % 2048 == 0;
        pix_eol   <= pixel % 2048 == 2047;
        pix_sof   <= pixel == 0;
        pix_eof   <= pixel == 32 * 2048 - 1;
        pixel++;
      end else begin
        {pix_valid, pix_sol, pix_eol, pix_sof, pix_eof} <= '0;
      end
    end
  end

  bit ring_quiet;

  assign ring_quiet = !ring_rst_n || ring_edge_count < ring_quiet_until;

  always @(negedge ring_clk) begin
    if (ring_quiet) begin
      ring_in_valid <= 'x;
      ring_in_data  <= 'x;
    end else if (ring_edge_count == ring_quiet_until) begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end else begin
      ring_in_valid <= ring_burst || 1'($urandom_range(1));
      ring_in_data  <= '0;
    end
  end

  // A reset asserts just after a falling edge and releases just after another, well away from the
  // rising edges, so that the synchronizer counts exactly as the rules above assume.
  task automatic core_reset();
    @(negedge clk);
    #0.1 rst_n = 1'b0;
    assert_edge = edge_count + 1;
    repeat (HeldCoreCycles) @(negedge clk);
    #0.1 rst_n = 1'b1;
    release_edge = edge_count;
    quiet_until = edge_count + 2;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    #0.3 ring_rst_n = 1'b0;
    ring_assert_edge = ring_edge_count + 1;
    repeat (HeldRingCycles) @(negedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    ring_release_edge = ring_edge_count;
    ring_quiet_until = ring_edge_count + 2;
  endtask

  int unsigned words = 0;

  task automatic finish();
    if (errors == 0) begin
      $display("reset_check: PASS, out_valid, out_last, ft_out_valid, ring_out_valid and the valids of feedthrough stations 1 to %0d met the reset rules at power-up, at a core reset after %0d words and at a ring reset",
               Stations, words);
    end else begin
      $display("reset_check: FAIL, %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
    end
  end

  // Both resets hold from time 0, when every register is unknown, and release apart. The frame
  // then runs until the coder has sent words, and a core reset cuts it while out_valid is held
  // high by a stall, with the statistics stream busy. A ring reset follows while the ring carries
  // words. Each reset is judged from the first edge of its clock after it asserts.
  initial begin
    fork
      begin
        @(posedge clk);
        assert_edge = 1;
        judged = 1'b1;
        repeat (HeldCoreCycles) @(negedge clk);
        #0.1 rst_n = 1'b1;
        release_edge = edge_count;
        quiet_until = edge_count + 2;
      end
      begin
        @(posedge ring_clk);
        ring_assert_edge = 1;
        ring_judged = 1'b1;
        repeat (HeldRingCycles) @(negedge ring_clk);
        #0.3 ring_rst_n = 1'b1;
        ring_release_edge = ring_edge_count;
        ring_quiet_until = ring_edge_count + 2;
      end
    join

    // The settings cross within about 60 ns of both releases.
    repeat (200) @(negedge clk);
    frame_running = 1'b1;
    fork
      wait (words >= 8);
      repeat (20 * 2048) @(negedge clk);
    join_any
    disable fork;
    @(negedge clk);
    out_ready = 1'b0;
    ft_burst = 1'b1;
    for (int cycle = 0; cycle < 4096 && out_valid !== 1'b1; cycle++) begin
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
    if (out_valid !== 1'b1 || ft_out_valid !== 1'b1 || pix_valid !== 1'b1) begin
      fail($sformatf("%0d words sent, then out_valid %b, ft_out_valid %b, pix_valid %b before the core reset, expected 1",
                     words, out_valid, ft_out_valid, pix_valid));
      finish();
    end
    core_reset();
    frame_running = 1'b0;
    ft_burst = 1'b0;
    out_ready = 1'b1;
    repeat (40) @(negedge clk);

    ring_burst = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_burst = 1'b0;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid %b before the ring reset, expected 1", ring_out_valid));
    end
    ring_reset();
    repeat (8) @(negedge ring_clk);

    finish();
  end

endmodule
