// Pixel input testbench: frame start, count, markers, settings copy and level shift
module rce_pixel_in_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic          pix_valid = 1'b0;
  logic [11:0]   pix_data = '0;
  logic          pix_sol = 1'b0;
  logic          pix_eol = 1'b0;
  logic          pix_sof = 1'b0;
  logic          pix_eof = 1'b0;
  rce_pkg::cfg_t cfg;
  logic          cfg_ready = 1'b0;
  rce_pkg::cfg_t frame_cfg;
  logic          busy;
  logic [7:0]    marker_errors;
  logic          px_valid;
  logic [11:0]   px_sample;
  logic [10:0]   px_column;
  logic [12:0]   px_row;
  logic          px_last_rows;

  rce_pixel_in u_pixel_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sol       (pix_sol),
    .pix_eol       (pix_eol),
    .pix_sof       (pix_sof),
    .pix_eof       (pix_eof),
    .cfg           (cfg),
    .cfg_ready     (cfg_ready),
    .frame_cfg     (frame_cfg),
    .busy          (busy),
    .marker_errors (marker_errors),
    .px_valid      (px_valid),
    .px_sample     (px_sample),
    .px_column     (px_column),
    .px_row        (px_row),
    .px_last_rows  (px_last_rows)
  );

  int errors = 0;
  int taken = 0;
  int frames_started = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // expected behaviour, written from the interface document
  typedef struct {
    bit          valid;
    logic [11:0] sample;
    int          column;
    int          row;
    bit          last_rows;
    bit          busy;
    int          errors;
    rce_pkg::cfg_t cfg;
  } pixel_t;

  pixel_t        expect_pixel[$];
  bit            model_in_frame = 0;
  int            model_column = 0;
  int            model_row = 0;
  int            model_height = 0;
  int            model_errors = 0;
  rce_pkg::cfg_t model_cfg;

  // One call a cycle, with the pin values that the block registers at this edge.
  task automatic model_step();
    pixel_t p;
    bit start;
    bit bad;
    p.valid = 0;
    p.sample = 'x;
    p.column = 0;
    p.row = 0;
    p.last_rows = 0;
    start = !model_in_frame && pix_valid && pix_sof && pix_sol && cfg_ready && cfg.enable;
    if (start) begin
      model_in_frame = 1;
      model_column = 0;
      model_row = 0;
      model_height = int'(cfg.height);
      model_cfg = cfg;
      frames_started++;
    end
    if (pix_valid && model_in_frame) begin
      bad = (pix_sol != (model_column == 0)) || (pix_eol != (model_column == 2047)) || (pix_sof != start)
         || (pix_eof != (model_column == 2047 && model_row == model_height - 1));
      model_errors += int'(bad);
      p.valid = 1;
      p.sample = 12'(int'(pix_data) - 2048);
      p.column = model_column;
      p.row = model_row;
      p.last_rows = (model_row >= model_height - 2);
      taken++;
      if (model_column == 2047) begin
        model_column = 0;
        model_row++;
        if (model_row == model_height) begin
          model_in_frame = 0;
        end
      end else begin
        model_column++;
      end
    end
    p.busy = model_in_frame;
    p.errors = model_errors;
    p.cfg = model_cfg;
    expect_pixel.push_back(p);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_pixel.delete();
      model_in_frame = 0;
      model_errors = 0;
    end else begin
      model_step();
    end
  end

  // Outputs lag the pins by two edges.
  always @(negedge clk) begin
    if (rst_n && expect_pixel.size() >= 2) begin
      pixel_t e;
      e = expect_pixel.pop_front();
      if (px_valid != e.valid) begin
        fail($sformatf("px_valid %0d, want %0d", px_valid, e.valid));
      end else if (e.valid && (px_sample != e.sample || int'(px_column) != e.column || int'(px_row) != e.row
                               || px_last_rows != e.last_rows)) begin
        fail($sformatf("pixel got %h col %0d row %0d last %0d, want %h col %0d row %0d last %0d",
                       px_sample, px_column, px_row, px_last_rows, e.sample, e.column, e.row, e.last_rows));
      end
      if (marker_errors != 8'(e.errors)) begin
        fail($sformatf("marker_errors %0d, want %0d", marker_errors, 8'(e.errors)));
      end
      if (busy != e.busy) begin
        fail($sformatf("busy %0d, want %0d", busy, e.busy));
      end
      if (e.busy && frame_cfg != e.cfg) begin
        fail("frame settings differ from the copy taken at the marker");
      end
    end
  end

  // driver
  task automatic idle(int cycles);
    pix_valid = 1'b0;
    pix_sol = 1'b0;
    pix_eol = 1'b0;
    pix_sof = 1'b0;
    pix_eof = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drive(bit sol, bit eol, bit sof, bit eof);
    pix_valid = 1'b1;
    pix_data = 12'($urandom());
    pix_sol = sol;
    pix_eol = eol;
    pix_sof = sof;
    pix_eof = eof;
    @(negedge clk);
  endtask

  // A frame with optional faults: bad_column gets wrong markers, short frames stop early.
  task automatic frame(int rows, int pixels, int bad_column);
    int count;
    count = 0;
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < 2048; x++) begin
        if (count == pixels) begin
          return;
        end
        if (x == bad_column && y == 1) begin
          drive(x != 0, x != 2047, 1'b1, 1'b1);
        end else begin
          drive(x == 0, x == 2047, x == 0 && y == 0, x == 2047 && y == rows - 1);
        end
        if ($urandom_range(0, 15) == 0) begin
          idle($urandom_range(1, 4));
        end
        count++;
      end
    end
  endtask

  initial begin
    cfg = '0;
    cfg.enable = 1'b1;
    cfg.height = 13'd8;
    cfg.target = 22'h1234;
    repeat (2) @(posedge clk);
    @(negedge clk);
    if ($isunknown({px_valid, busy, marker_errors, frame_cfg})) begin
      fail("control output unknown two cycles into reset");
    end
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // no transfer of the settings yet, then not enabled: the marker is ignored
    frame(8, 3000, -1);
    cfg_ready = 1'b1;
    cfg.enable = 1'b0;
    idle(5);
    frame(8, 3000, -1);
    cfg.enable = 1'b1;
    idle(5);

    // clean frames back to back, with the settings changed inside a frame
    fork
      begin
        frame(8, 8 * 2048, -1);
        cfg.height = 13'd12;
        frame(12, 12 * 2048, -1);
        frame(12, 12 * 2048, -1);
      end
      begin
        repeat (5000) @(negedge clk);
        cfg.target = 22'h2222;
        cfg.height = 13'd16;
        repeat (5000) @(negedge clk);
        cfg.height = 13'd12;
      end
    join

    // malformed markers at several columns, and a frame marker inside a frame
    cfg.height = 13'd8;
    frame(8, 8 * 2048, 0);
    frame(8, 8 * 2048, 5);
    frame(8, 8 * 2048, 2047);

    // a short frame stays open until the next frame's pixels complete it
    frame(8, 4000, -1);
    frame(8, 8 * 2048, -1);
    idle(2100);

    // the error count wraps
    for (int i = 0; i < 300; i++) begin
      frame(8, 1, -1);
      drive(1'b0, 1'b0, 1'b1, 1'b0);
    end
    idle(20);

    $display("frames started %0d, pixels taken %0d, marker errors %0d, errors %0d", frames_started, taken, model_errors, errors);
    if (model_errors < 256) begin
      fail("the wrap of the error count was not reached");
    end
    if (errors == 0) begin
      $display("PASS rce_pixel_in_tb");
    end else begin
      $error("FAIL rce_pixel_in_tb");
    end
    $finish;
  end

endmodule
