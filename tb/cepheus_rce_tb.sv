`timescale 1ns/1ps

// Self-checking top-level testbench of cepheus_rce, one run per +test=NAME
module cepheus_rce_tb;

  localparam int CANDIDATES = 11;
  localparam int COLUMNS = 2048;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_PIXELS = 1 << 18;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_WINDOWS = 4096;
  localparam int MAX_REPORTS = 12;
  localparam realtime SETTLE_NS = 300.0;
  localparam realtime RING_HALF_NS = 2.502;

  localparam logic [63:0] FILLER = 64'h5A00_0000_0000_0000;
  localparam logic [7:0] HEADER_MARK = 8'hA5;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_HEIGHT = 8'h02;
  localparam logic [7:0] REG_TARGET_LO = 8'h03;
  localparam logic [7:0] REG_TARGET_HI = 8'h04;
  localparam logic [7:0] REG_LADDER = 8'h05;
  localparam logic [7:0] REG_WEIGHT0 = 8'h06;
  localparam logic [7:0] REG_WEIGHT1 = 8'h07;
  localparam logic [7:0] REG_WEIGHT4 = 8'h0A;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FRAMES = 8'h11;
  localparam logic [7:0] REG_SIZE_LO = 8'h12;
  localparam logic [7:0] REG_SIZE_HI = 8'h13;
  localparam logic [7:0] REG_LOOP_MAX = 8'h14;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [15:0] STATUS_MARKER = 16'h0001;
  localparam logic [15:0] STATUS_REFUSED = 16'h0002;
  localparam logic [15:0] STATUS_BUSY = 16'h0004;
  localparam logic [15:0] STATUS_READY = 16'h0008;

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_PLANNED} ready_mode_t;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [11:0] pix_data = '0;
  logic        pix_sol = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eof = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        ft_in_valid = 1'b0;
  logic [71:0] ft_in_data = '0;
  logic        ft_out_valid;
  logic [71:0] ft_out_data;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        out_ready = 1'b0;
  logic [15:0] scan_in = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_out;

  cepheus_rce dut (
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

  // run state
  string test_name = "";
  string case_folder = "";
  int failures = 0;
  bit finished = 1'b0;
  realtime clk_half_ns = 0.444;
  real period_ns = 0.888;

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    end
    if (failures == MAX_REPORTS) begin
      $display("BENCH ERROR further errors are counted but not printed");
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
    #1;
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // The ring clock runs at 5.004 ns so that its edges drift against clk.
  initial begin
    #1.1;
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  // scrambler for stimulus
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  function automatic logic [31:0] hash2(input int first, input int second);
    return scramble(scramble(32'(first) * 32'h9E37_79B9 + 32'h7F4A_7C15) ^ (32'(second) * 32'h85EB_CA6B + 32'h1234_5679));
  endfunction

  // vectors
  logic [11:0] pixel_memory [MAX_PIXELS];
  logic [64:0] word_memory [MAX_WORDS];
  logic [15:0] setting_memory [MAX_FRAMES * 16];
  logic [31:0] meta_memory [MAX_FRAMES + 3];

  int frame_count = 0;
  int frame_pixel_base [MAX_FRAMES];
  int frame_word_base [MAX_FRAMES];
  int frame_word_count [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_target [MAX_FRAMES];
  int total_pixels = 0;
  int total_words = 0;

  // model stream layout: precinct window of every word
  int word_window [MAX_WORDS];
  int word_kind [MAX_WORDS];
  int window_count = 0;
  int window_frame [MAX_WINDOWS];
  int window_precinct [MAX_WINDOWS];
  int window_limit [MAX_WINDOWS];
  int window_first_word [MAX_WINDOWS];
  int window_words [MAX_WINDOWS];
  int stall_count [MAX_WINDOWS];
  int stall_plan [MAX_WINDOWS];
  int stall_piece [MAX_WINDOWS];

  function automatic logic [15:0] setting(input int frame, input logic [7:0] address);
    return setting_memory[frame * 16 + int'(address)];
  endfunction

  function automatic int setting_target(input int frame);
    logic [15:0] low = setting(frame, REG_TARGET_LO);
    logic [15:0] high = setting(frame, REG_TARGET_HI);
    return int'({high[5:0], low});
  endfunction

  function automatic int setting_delta(input int frame);
    logic [15:0] ladder = setting(frame, REG_LADDER);
    return int'(ladder[3:0]);
  endfunction

  function automatic int setting_base(input int frame);
    logic [15:0] ladder = setting(frame, REG_LADDER);
    return int'(ladder[14:8]);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string name;
    name = {case_folder, "/", test_name};
    foreach (meta_memory[index]) meta_memory[index] = '0;
    if (!file_exists({name, "/meta.hex"}) || !file_exists({name, "/settings.hex"}) ||
        !file_exists({name, "/pixels.hex"}) || !file_exists({name, "/words.hex"})) begin
      abort_run($sformatf("vectors of case %s are missing", name));
    end
    $readmemh({name, "/meta.hex"}, meta_memory);
    frame_count = int'(meta_memory[0]);
    total_pixels = int'(meta_memory[1]);
    total_words = int'(meta_memory[2]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || total_pixels > MAX_PIXELS || total_words > MAX_WORDS) begin
      abort_run($sformatf("case %s does not fit the bench (%0d frames, %0d pixels, %0d words)",
                          name, frame_count, total_pixels, total_words));
    end
    $readmemh({name, "/settings.hex"}, setting_memory);
    $readmemh({name, "/pixels.hex"}, pixel_memory);
    $readmemh({name, "/words.hex"}, word_memory);

    begin
      int pixel_base = 0;
      int word_base = 0;
      for (int frame = 0; frame < frame_count; frame++) begin
        frame_height[frame] = int'(setting(frame, REG_HEIGHT));
        frame_target[frame] = setting_target(frame);
        frame_pixel_base[frame] = pixel_base;
        frame_word_base[frame] = word_base;
        frame_word_count[frame] = int'(meta_memory[3 + frame]);
        pixel_base += frame_height[frame] * COLUMNS;
        word_base += frame_word_count[frame];
      end
      if (pixel_base != total_pixels || word_base != total_words) begin
        abort_run($sformatf("case %s: frame sizes add up to %0d pixels and %0d words, meta gives %0d and %0d",
                            name, pixel_base, word_base, total_pixels, total_words));
      end
    end
    map_model_stream();
  endtask

  // Split the model's stream into precinct windows, header to next header.
  task automatic map_model_stream();
    window_count = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      int index = frame_word_base[frame];
      int stop = index + frame_word_count[frame];
      int precincts = frame_height[frame] / 4;
      int precinct = 0;
      while (index < stop) begin
        logic [63:0] word = word_memory[index][63:0];
        int body;
        if (word[63:56] != HEADER_MARK || window_count >= MAX_WINDOWS) begin
          abort_run($sformatf("case words.hex: word %0d of frame %0d is not a header", index, frame));
        end
        body = word[55] ? 0 : int'(word[15:0]);
        window_frame[window_count] = frame;
        window_precinct[window_count] = precinct;
        window_limit[window_count] = (precinct == precincts - 2) ? 16 : 1024;
        window_first_word[window_count] = index;
        stall_count[window_count] = 0;
        stall_plan[window_count] = 0;
        stall_piece[window_count] = 1;
        word_window[index] = window_count;
        word_kind[index] = 0;
        index++;
        for (int count = 0; count < body && index < stop; count++) begin
          word_window[index] = window_count;
          word_kind[index] = 1;
          index++;
        end
        while (index < stop && word_memory[index][63:0] == FILLER) begin
          word_window[index] = window_count;
          word_kind[index] = 2;
          index++;
        end
        window_words[window_count] = index - window_first_word[window_count];
        window_count++;
        precinct++;
      end
      if (precinct != precincts) begin
        abort_run($sformatf("case words.hex: frame %0d has %0d precincts, its height gives %0d", frame, precinct, precincts));
      end
    end
  endtask

  // reset history, one bit a clk edge, bit 0 newest (1: rst_n low at that edge)
  int unsigned cycle = 0;
  logic [7:0] reset_history = '0;
  bit judging = 1'b0;

  // feedthrough expectation: words sampled at the last four edges, newest first
  logic [72:0] ft_pipe [4];
  int ft_words_checked = 0;
  int ft_latency_max = 0;
  int ft_density = 128;
  logic [71:0] ft_previous_out = '0;
  bit ft_hold_known = 1'b0;
  logic [31:0] ft_seed = 32'h1357_9BDF;
  logic [31:0] ft_extra = '0;

  always @(posedge clk) begin
    logic in_reset;
    cycle++;
    reset_history = {reset_history[6:0], !rst_n};
    if (reset_history[1:0] == 2'b11) begin
      judging = 1'b1;
    end
    in_reset = |reset_history[2:0];
    for (int stage = 3; stage > 0; stage--) begin
      ft_pipe[stage] = in_reset ? '0 : ft_pipe[stage - 1];
    end
    ft_pipe[0] = in_reset ? '0 : {ft_in_valid, ft_in_data};
  end

  // feedthrough: check what left, then present the next word
  always @(negedge clk) begin
    if (judging) begin
      logic [72:0] expected;
      expected = ft_pipe[3];
      if ($isunknown(ft_out_valid)) begin
        fail("ft_out_valid is unknown after reset");
      end else if (ft_out_valid !== expected[72]) begin
        fail($sformatf("ft_out_valid is %b, ft_in_valid of four cycles earlier was %b", ft_out_valid, expected[72]));
      end else if (expected[72]) begin
        int latency;
        ft_words_checked++;
        if (ft_out_data !== expected[71:0]) begin
          fail($sformatf("ft_out_data %018h, expected %018h", ft_out_data, expected[71:0]));
        end
        latency = int'(cycle + 1 - ft_out_data[31:0]);
        if (latency > ft_latency_max) begin
          ft_latency_max = latency;
        end
      end else if (ft_hold_known && !(|reset_history[3:0]) && ft_out_data !== ft_previous_out) begin
        fail("ft_out_data changed while ft_out_valid was low");
      end
      ft_hold_known = 1'b1;
      ft_previous_out = ft_out_data;
    end

    ft_seed = scramble(ft_seed);
    ft_extra = scramble(ft_seed ^ 32'hA5A5_5A5A);
    ft_in_data = {ft_seed, ft_extra[7:0], cycle + 32'd1};
    if (|reset_history[2:0] && rst_n) begin
      // the core leaves reset two or three edges after release, so nothing is presented then
      ft_in_valid = 1'b0;
    end else begin
      ft_in_valid = (int'(ft_seed[15:8]) < ft_density);
    end
  end

  // coded output: stream position, structure and frame checks
  int expect_index = 0;
  int expect_frame = 0;
  int expect_end = 0;
  int words_taken = 0;
  bit frame_bad [MAX_FRAMES];
  bit frame_complete [MAX_FRAMES];
  int frames_done = 0;
  int last_frame_words = 0;
  int escapes_seen = 0;
  real frame_percent [MAX_FRAMES];

  // structure of the received stream, parsed without the model
  bit tall_open = 1'b0;
  int parse_frame = 0;
  int parse_words = 0;
  int parse_precinct = -1;
  int parse_body_left = 0;
  int parse_filler = 0;
  int parse_filler_due = 0;
  int parse_budget = 0;
  int parse_slack = 0;
  int parse_cap = 0;
  int parse_reference [2];

  // body of the precinct being received, decoded when complete
  logic [63:0] body_store [$];
  int body_position = 0;
  bit body_overrun = 1'b0;
  int bodies_decoded = 0;

  function automatic int body_bits(input int count);
    int value = 0;
    for (int index = 0; index < count; index++) begin
      if (body_position >= body_store.size() * 64) begin
        body_overrun = 1'b1;
        value = value << 1;
      end else begin
        value = (value << 1) | int'(body_store[body_position >> 6][63 - (body_position & 63)]);
      end
      body_position++;
    end
    return value;
  endfunction

  // Walk the flags and codewords of lane positions 0 to 4,095 with their band states, then compare lengths.
  // A band's group state is 0 with no group open, 1 in a zero group and 2 in a coded group. A coded group of zeros
  // still decodes, but the coder always writes such a group as a zero group, so we count it as an error.
  task automatic decode_body(input int frame, input int precinct);
    int rice [2][2][5];
    int order [2][2][5];
    int group [2][2][5];
    int band_index [2][2][5];
    bit seen_nonzero [2][2][5];
    int level_of_slot [16] = '{4, 0, 1, 0, 2, 0, 1, 0, 3, 0, 1, 0, 2, 0, 1, 0};
    int largest_order [5] = '{4, 3, 2, 1, 1};
    string band_name [5] = '{"H1", "H2", "H3", "H4", "L4"};
    string plane_name [4] = '{"R", "Gr", "Gb", "B"};
    int empty_groups = 0;
    string first_empty = "";
    int needed;
    body_position = 0;
    body_overrun = 1'b0;
    for (int position = 0; position < 4096; position++) begin
      int column = position % 2048;
      int odd = column % 2;
      int level = level_of_slot[(column / 2) % 16];
      if (column == 0) begin
        foreach (rice[lane, parity, band]) begin
          rice[lane][parity][band] = 2;
          order[lane][parity][band] = 1;
          group[lane][parity][band] = 0;
          band_index[lane][parity][band] = 0;
          seen_nonzero[lane][parity][band] = 1'b0;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        int k = rice[lane][odd][level];
        int i = band_index[lane][odd][level];
        int size = 1 << order[lane][odd][level];
        int q = 0;
        int u;
        if (group[lane][odd][level] == 0 && k == 0 && i % size == 0) begin
          group[lane][odd][level] = (body_bits(1) != 0) ? 2 : 1;
          seen_nonzero[lane][odd][level] = 1'b0;
        end
        if (group[lane][odd][level] != 1) begin
          int ones = 0;
          while (ones < 11) begin
            if (body_bits(1) == 0 || body_overrun) begin
              break;
            end
            ones++;
          end
          if (ones == 11) begin
            q = body_bits(15);
            void'(body_bits(1));
          end else begin
            q = (ones << k) | body_bits(k);
            if (q != 0) begin
              void'(body_bits(1));
            end
          end
        end
        if (q != 0) begin
          seen_nonzero[lane][odd][level] = 1'b1;
        end
        u = q >> k;
        if (u >= 2) begin
          k = (k < 14) ? k + 1 : 14;
        end else if (k >= 1 && q < (1 << (k - 1))) begin
          k = k - 1;
        end
        rice[lane][odd][level] = k;
        if (group[lane][odd][level] != 0 && i % size == size - 1) begin
          if (group[lane][odd][level] == 1) begin
            order[lane][odd][level] = (order[lane][odd][level] < largest_order[level]) ? order[lane][odd][level] + 1
                                                                                          : largest_order[level];
          end else begin
            order[lane][odd][level] = (order[lane][odd][level] > 1) ? order[lane][odd][level] - 1 : 1;
            if (!seen_nonzero[lane][odd][level]) begin
              if (empty_groups == 0) begin
                first_empty = $sformatf("lane %s, plane %s, band %s, indices %0d to %0d", (lane == 1) ? "H" : "L",
                                        plane_name[2 * (position / 2048) + odd], band_name[level], i - size + 1, i);
              end
              empty_groups++;
            end
          end
          group[lane][odd][level] = 0;
        end
        band_index[lane][odd][level] = i + 1;
      end
    end
    needed = (body_position + 63) / 64;
    bodies_decoded++;
    if (body_overrun) begin
      fail($sformatf("frame %0d precinct %0d: header gives %0d body words, the code in them needs %0d or more", frame,
                     precinct, body_store.size(), needed));
    end else if (needed != body_store.size()) begin
      fail($sformatf("frame %0d precinct %0d: header gives %0d body words, the code in them needs %0d", frame, precinct,
                     body_store.size(), needed));
    end else begin
      bit padding_set = 1'b0;
      while (body_position < needed * 64) begin
        padding_set |= (body_bits(1) != 0);
      end
      if (padding_set) begin
        fail($sformatf("frame %0d precinct %0d: padding after the last codeword is not zero", frame, precinct));
      end
    end
    if (empty_groups > 0) begin
      fail($sformatf("frame %0d precinct %0d: %0d coded groups hold only zeros, the first at %s", frame, precinct,
                     empty_groups, first_empty));
    end
  endtask

  task automatic parse_start(input int frame);
    int precincts;
    parse_frame = frame;
    parse_words = 0;
    parse_precinct = -1;
    parse_body_left = 0;
    parse_filler = 0;
    parse_filler_due = 0;
    if (frame < frame_count || tall_open) begin
      precincts = frame_height[frame] / 4;
      parse_budget = frame_target[frame] / precincts;
      parse_slack = frame_target[frame] - precincts * parse_budget;
      parse_cap = frame_target[frame] / 64;
      parse_reference[0] = setting_base(frame);
      parse_reference[1] = parse_reference[0];
    end
  endtask

  task automatic parse_header(input logic [63:0] word);
    int precincts = frame_height[parse_frame] / 4;
    int number = int'(word[47:32]);
    int body = int'(word[15:0]);
    int base = int'(word[30:24]);
    int delta = setting_delta(parse_frame);
    int first_base;
    int cost;
    string where;
    where = $sformatf("frame %0d precinct %0d header %016h", parse_frame, number, word);

    if (parse_precinct >= 0 && parse_filler != parse_filler_due) begin
      fail($sformatf("frame %0d precinct %0d: %0d filler words, the slack rule gives %0d",
                     parse_frame, parse_precinct, parse_filler, parse_filler_due));
    end
    if (number != parse_precinct + 1) begin
      fail($sformatf("%s: precinct number %0d follows %0d", where, number, parse_precinct));
    end
    if (word[52:48] != 0 || word[31] != 0 || word[23:16] != 0) begin
      fail($sformatf("%s: reserved bits set", where));
    end
    if (word[54] != (number == 0) || word[53] != (number == precincts - 1)) begin
      fail($sformatf("%s: frame flags %b%b are wrong", where, word[54], word[53]));
    end

    // base index on the candidate ladder
    first_base = parse_reference[0] - (CANDIDATES / 2) * delta;
    if (first_base < 0) begin
      first_base = 0;
    end
    if (first_base > 127 - (CANDIDATES - 1) * delta) begin
      first_base = 127 - (CANDIDATES - 1) * delta;
    end
    parse_reference[0] = parse_reference[1];
    if (word[55]) begin
      escapes_seen++;
      if (body != 0) begin
        fail($sformatf("%s: escape with %0d body words", where, body));
      end
      if (base != first_base + (CANDIDATES - 1) * delta) begin
        fail($sformatf("%s: escape base %0d, the coarsest candidate is %0d", where, base, first_base + (CANDIDATES - 1) * delta));
      end
      parse_reference[1] = first_base + (CANDIDATES - 1) * delta + (CANDIDATES / 2 + 1) * delta;
      cost = 1;
    end else begin
      if (base < first_base || base > first_base + (CANDIDATES - 1) * delta || (base - first_base) % delta != 0) begin
        fail($sformatf("%s: base %0d is not on the ladder from %0d in steps of %0d", where, base, first_base, delta));
      end
      parse_reference[1] = base;
      cost = 1 + body;
      if (cost > parse_budget + parse_slack) begin
        fail($sformatf("%s: costs %0d words, budget and slack allow %0d", where, cost, parse_budget + parse_slack));
      end
    end

    // slack and filler
    parse_slack = parse_slack + parse_budget - cost;
    if (parse_slack < 0) begin
      fail($sformatf("%s: slack fell to %0d", where, parse_slack));
    end
    parse_filler_due = (parse_slack > parse_cap) ? parse_slack - parse_cap : 0;
    parse_slack -= parse_filler_due;
    parse_precinct = number;
    parse_body_left = word[55] ? 0 : body;
    parse_filler = 0;
    body_store.delete();
    if (!word[55] && body == 0) begin
      fail($sformatf("%s: a coded precinct with no body", where));
    end
  endtask

  task automatic parse_word(input logic last, input logic [63:0] word);
    int precincts;
    if (parse_frame >= frame_count && !tall_open) begin
      return;
    end
    precincts = frame_height[parse_frame] / 4;
    parse_words++;
    if (parse_body_left > 0) begin
      parse_body_left--;
      body_store.push_back(word);
      if (parse_body_left == 0) begin
        decode_body(parse_frame, parse_precinct);
      end
    end else if (parse_precinct >= 0 && word == FILLER) begin
      parse_filler++;
      if (parse_filler > parse_filler_due) begin
        fail($sformatf("frame %0d precinct %0d: filler word %0d, the slack rule gives %0d",
                       parse_frame, parse_precinct, parse_filler, parse_filler_due));
      end
    end else if (word[63:56] == HEADER_MARK) begin
      parse_header(word);
    end else begin
      fail($sformatf("frame %0d word %0d (%016h) after precinct %0d is neither body, filler nor header",
                     parse_frame, parse_words - 1, word, parse_precinct));
    end

    if (last) begin
      int target = frame_target[parse_frame];
      if (parse_precinct != precincts - 1 || parse_body_left != 0 || parse_filler != parse_filler_due) begin
        fail($sformatf("frame %0d: out_last in precinct %0d with %0d body and %0d filler words still due",
                       parse_frame, parse_precinct, parse_body_left, parse_filler_due - parse_filler));
      end
      if (parse_words > target || parse_words < target - target / 64) begin
        fail($sformatf("frame %0d: %0d words against a target of %0d (window %0d to %0d)",
                       parse_frame, parse_words, target, target - target / 64, target));
      end
      if (parse_words != target - parse_slack) begin
        fail($sformatf("frame %0d: %0d words, target less final slack is %0d", parse_frame, parse_words, target - parse_slack));
      end
      frame_percent[parse_frame] = 100.0 * real'(parse_words) / real'(target);
      frames_done++;
      last_frame_words = parse_words;
      $display("BENCH frame %0d: %0d words of %0d (%0.2f%%), %0d escapes so far", parse_frame, parse_words, target,
               frame_percent[parse_frame], escapes_seen);
      parse_start(parse_frame + 1);
    end else if (parse_precinct == precincts - 1 && parse_body_left == 0 && parse_filler == parse_filler_due) begin
      fail($sformatf("frame %0d: last word sent without out_last", parse_frame));
      parse_start(parse_frame + 1);
    end
  endtask

  task automatic take_word(input logic last, input logic [63:0] word);
    words_taken++;
    if (tall_open) begin
      parse_word(last, word);
      return;
    end
    if (expect_index >= expect_end) begin
      fail($sformatf("extra output word %0h_%016h after the expected stream", last, word));
      return;
    end
    if ({last, word} !== word_memory[expect_index]) begin
      int window = word_window[expect_index];
      string kind;
      kind = (word_kind[expect_index] == 0) ? "header" : (word_kind[expect_index] == 1) ? "body word" : "filler word";
      fail($sformatf("frame %0d precinct %0d %s (stream word %0d, word %0d of its precinct): got %0h_%016h, model %0h_%016h",
                     expect_frame, window_precinct[window], kind, expect_index, expect_index - window_first_word[window],
                     last, word, word_memory[expect_index][64], word_memory[expect_index][63:0]));
      frame_bad[expect_frame] = 1'b1;
    end
    parse_word(last, word);
    expect_index++;
    if (expect_frame < frame_count && expect_index == frame_word_base[expect_frame] + frame_word_count[expect_frame]) begin
      frame_complete[expect_frame] = 1'b1;
      expect_frame++;
    end
  endtask

  // Jump to the start of a frame after a core reset dropped the rest of the stream.
  task automatic skip_to_frame(input int frame);
    expect_index = frame_word_base[frame];
    expect_frame = frame;
    parse_start(frame);
  endtask

  // out_ready, kept inside the stall limits
  ready_mode_t ready_mode = READY_HIGH;
  ready_mode_t ready_mode_late = READY_HIGH;
  int ready_switch_index = 0;
  logic [31:0] ready_seed = 32'h2468_ACE1;
  int piece_left = 0;
  int low_run = 0;
  int gap_left = 0;
  int planned_window = -1;
  bit previous_stall = 1'b0;
  logic [64:0] previous_word = '0;

  function automatic bit wanted_ready(input bit valid);
    ready_mode_t mode;
    int window;
    mode = (expect_index >= ready_switch_index) ? ready_mode_late : ready_mode;
    ready_seed = scramble(ready_seed);
    case (mode)
      READY_TOGGLE: return cycle[0];
      READY_RANDOM: begin
        if (low_run > 0) begin
          low_run--;
          return 1'b0;
        end
        if (ready_seed[31:26] == 6'd0) begin
          low_run = int'(ready_seed[4:0]);
          return 1'b0;
        end
        return ready_seed[11:8] > {2'b00, ready_seed[21:20]};
      end
      READY_PLANNED: begin
        if (!valid || expect_index >= expect_end) begin
          return 1'b1;
        end
        window = word_window[expect_index];
        if (window != planned_window) begin
          planned_window = window;
          piece_left = 0;
          gap_left = 0;
        end
        if (piece_left > 0) begin
          piece_left--;
          return 1'b0;
        end
        if (gap_left > 0) begin
          gap_left--;
          return 1'b1;
        end
        if (stall_count[window] < stall_plan[window]) begin
          piece_left = stall_piece[window] - 1;
          if (piece_left > stall_plan[window] - stall_count[window] - 1) begin
            piece_left = stall_plan[window] - stall_count[window] - 1;
          end
          gap_left = 2;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    bit ready;
    ready = wanted_ready(out_valid === 1'b1);

    // a stall never goes past the limit of the precinct being sent
    if (!ready && judging && out_valid === 1'b1 && expect_index < expect_end) begin
      int window;
      window = word_window[expect_index];
      if (stall_count[window] >= window_limit[window]) begin
        ready = 1'b1;
      end else begin
        stall_count[window]++;
      end
    end
    out_ready = ready;

    if (judging) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown after reset");
      end else if (|reset_history[2:0] && out_valid) begin
        fail("out_valid is high during the core reset");
      end else if (previous_stall && !(|reset_history[2:0]) &&
                   (out_valid !== 1'b1 || {out_last, out_data} !== previous_word)) begin
        fail($sformatf("stalled word %0h_%016h changed to %b %0h_%016h", previous_word[64], previous_word[63:0],
                       out_valid, out_last, out_data));
      end
      if (out_valid === 1'b1 && ready) begin
        take_word(out_last, out_data);
      end
    end
    previous_stall = (out_valid === 1'b1) && !ready;
    previous_word = {out_last, out_data};
  end

  // out_valid must not follow out_ready within a cycle
  always @(negedge clk) begin
    logic valid_at_edge;
    valid_at_edge = out_valid;
    #(clk_half_ns / 2.0);
    if (judging && out_valid !== valid_at_edge) begin
      fail("out_valid changed after out_ready moved, within one cycle");
    end
  end

  // port rules
  output_holds: assert property (@(posedge clk) disable iff (!rst_n || !judging)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_data) && $stable(out_last)))
    else fail("assertion: out_data or out_last moved while out_valid && !out_ready");

  output_idle_in_reset: assert property (@(posedge clk) disable iff (!judging)
    !rst_n |=> (!out_valid && !ft_out_valid))
    else fail("assertion: out_valid or ft_out_valid high after rst_n low");

  ring_idle_in_reset: assert property (@(posedge ring_clk) disable iff (!judging)
    !ring_rst_n |=> !ring_out_valid)
    else fail("assertion: ring_out_valid high after ring_rst_n low");

  // register ring monitor
  logic [7:0] ring_reset_history = '0;
  bit ring_phase_data = 1'b0;
  bit ring_own_packet = 1'b0;
  bit ring_expect_valid = 1'b0;
  bit ring_expect_own_data = 1'b0;
  logic [15:0] ring_expect_word = '0;
  logic [15:0] ring_presented = '0;
  int unsigned ring_responses = 0;
  logic [15:0] ring_response_data = '0;
  logic [15:0] ring_response_log [$];
  logic [31:0] ring_seed = 32'h0BAD_F00D;

  always @(posedge ring_clk) begin
    ring_reset_history = {ring_reset_history[6:0], !ring_rst_n};
    ring_expect_valid = 1'b0;
    ring_expect_own_data = 1'b0;
    if (|ring_reset_history[2:0]) begin
      ring_phase_data = 1'b0;
      ring_own_packet = 1'b0;
    end else if (ring_in_valid) begin
      ring_expect_valid = 1'b1;
      ring_presented = ring_in_data;
      if (!ring_phase_data) begin
        logic [1:0] operation;
        logic [5:0] hop;
        operation = ring_in_data[15:14];
        hop = ring_in_data[13:8];
        ring_own_packet = 1'b0;
        ring_expect_word = ring_in_data;
        if ((operation == OP_WRITE || operation == OP_READ) && hop == 0) begin
          ring_own_packet = 1'b1;
          ring_expect_word = {OP_RESPONSE, 6'd0, ring_in_data[7:0]};
        end else if (operation == OP_WRITE || operation == OP_READ) begin
          ring_expect_word = {operation, hop - 6'd1, ring_in_data[7:0]};
        end
        ring_phase_data = 1'b1;
      end else begin
        ring_expect_word = ring_in_data;
        ring_expect_own_data = ring_own_packet;
        ring_phase_data = 1'b0;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (judging) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown after reset");
      end else if (ring_out_valid !== ring_expect_valid) begin
        fail($sformatf("ring_out_valid is %b one ring cycle after ring_in_valid %b", ring_out_valid, ring_expect_valid));
      end else if (ring_expect_own_data) begin
        ring_response_data = ring_out_data;
        ring_response_log.push_back(ring_out_data);
        ring_responses++;
      end else if (ring_expect_valid && ring_out_data !== ring_expect_word) begin
        fail($sformatf("ring word %04h left as %04h, expected %04h", ring_presented, ring_out_data, ring_expect_word));
      end
    end
  end

  // One packet addressed to this node, with idle cycles between its words; the response data word is returned.
  task automatic ring_access(input logic [1:0] operation, input logic [7:0] address, input logic [15:0] data,
                             input int gap, output logic [15:0] response);
    int unsigned responses_before;
    responses_before = ring_responses;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {operation, 6'd0, address};
    repeat (gap) begin
      @(negedge ring_clk);
      ring_seed = scramble(ring_seed);
      ring_in_valid = 1'b0;
      ring_in_data = ring_seed[15:0];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_seed = scramble(ring_seed);
    ring_in_valid = 1'b0;
    ring_in_data = ring_seed[15:0];
    @(negedge ring_clk);
    if (ring_responses != responses_before + 1) begin
      fail($sformatf("no response to the access of register %02h", address));
    end
    response = ring_response_data;
  endtask

  // register model of the ring side
  logic [15:0] shadow [0:255];
  logic [15:0] held_target_lo = 16'h1000;
  logic [1:0] sticky = 2'b00;
  bit marker_known = 1'b1;
  realtime last_write_ns = 0.0;

  function automatic logic [15:0] register_default(input logic [7:0] address);
    case (address)
      REG_ID: return 16'hCE01;
      REG_CONTROL: return 16'h0001;
      REG_HEIGHT: return 16'd32;
      REG_TARGET_LO: return 16'h1000;
      REG_TARGET_HI: return 16'h0000;
      REG_LADDER: return 16'h2804;
      8'h06: return 16'h0608;
      8'h07: return 16'h0204;
      8'h08: return 16'h0C00;
      8'h09: return 16'h080A;
      8'h0A: return 16'h0406;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic shadow_defaults();
    for (int address = 0; address < 16; address++) begin
      shadow[address] = register_default(8'(address));
    end
    held_target_lo = 16'h1000;
    sticky = 2'b00;
  endtask

  function automatic int shadow_target();
    return int'({shadow[REG_TARGET_HI][5:0], shadow[REG_TARGET_LO]});
  endfunction

  function automatic bit legal_pair(input int height, input int target);
    int precincts = height / 4;
    if (height % 4 != 0 || height < 8 || height > 8188) begin
      return 1'b0;
    end
    return precincts <= target && target <= 2048 * precincts;
  endfunction

  // pixel input
  int drive_frame = -1;
  int drive_row = -1;
  longint drive_position = -1;
  longint pixel_cycles = 0;
  int settings_done = -1;
  int stop_frame = -1;
  int stop_row = -1;
  bit markers_run = 1'b0;
  bit gaps_run = 1'b0;
  int line_blanking = 0;
  int frame_blanking = 0;
  logic [31:0] pixel_seed = 32'h600D_CAFE;

  function automatic longint position(input int frame, input int row, input int column);
    return longint'(frame) * 64'd16777216 + longint'(row) * COLUMNS + longint'(column);
  endfunction

  function automatic logic [3:0] pixel_markers(input int frame, input int row, input int column);
    int height = frame_height[frame];
    logic sof = (row == 0 && column == 0);
    logic sol = (column == 0);
    logic eol = (column == COLUMNS - 1);
    logic eof = (row == height - 1 && column == COLUMNS - 1);
    if (markers_run && frame == 0) begin
      case (row)
        2: sol = (column == 5);
        4: eol = (column == 2000);
        9: sof = (column == 0);
        14: eof = (column == COLUMNS - 1);
        20: sol = 1'b0;
        25: eol = 1'b0;
        default: ;
      endcase
      if (row == height - 1 && column == COLUMNS - 1) begin
        eof = 1'b0;
      end
    end
    return {sof, sol, eol, eof};
  endfunction

  // every length from 0 to 64 appears, as line blanking (even) or as a gap inside a row (odd, and 64)
  function automatic int gap_before(input int row, input int column);
    logic [31:0] mixed;
    if (!gaps_run || (row == 0 && column == 0)) begin
      return 0;
    end
    if (column == 64 + (row * 61) % 1900) begin
      return 2 * row + 1;
    end
    if (row == 31 && column == 1500) begin
      return 64;
    end
    if ((column == 1 || column == COLUMNS - 1) && row % 3 == 1) begin
      return 1 + row % 4;
    end
    mixed = hash2(row, column);
    return (mixed[5:0] == 0) ? 1 + int'(mixed[7:6]) : 0;
  endfunction

  function automatic int blanking_after(input int row);
    return gaps_run ? 2 * row : line_blanking;
  endfunction

  task automatic idle_pixel();
    @(negedge clk);
    pixel_seed = scramble(pixel_seed);
    pix_valid = 1'b0;
    pix_data = pixel_seed[11:0];
    {pix_sof, pix_sol, pix_eol, pix_eof} = pixel_seed[19:16];
  endtask

  task automatic drive_pixel(input logic [11:0] value, input logic [3:0] markers);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_data = value;
    {pix_sof, pix_sol, pix_eol, pix_eof} = markers;
    pixel_cycles++;
  endtask

  // Send frames first..last; frame f waits for its settings to be programmed and settled.
  task automatic send_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      while (settings_done < frame || $realtime < last_write_ns + SETTLE_NS) begin
        idle_pixel();
      end
      for (int row = 0; row < frame_height[frame]; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (frame == stop_frame && row == stop_row) begin
            return;
          end
          repeat (gap_before(row, column)) idle_pixel();
          drive_pixel(pixel_memory[frame_pixel_base[frame] + row * COLUMNS + column], pixel_markers(frame, row, column));
          drive_frame = frame;
          drive_row = row;
          drive_position = position(frame, row, column);
        end
        repeat (blanking_after(row)) idle_pixel();
      end
      repeat (frame_blanking) idle_pixel();
    end
    idle_pixel();
  endtask

  // Expected response to a write, from the register rules; the shadow takes the write.
  task automatic predict_write(input logic [7:0] address, input logic [15:0] value, output logic [15:0] expected,
                               output logic [15:0] mask, output bit refused);
    refused = 1'b0;
    mask = 16'hFFFF;
    expected = 16'h0000;
    case (address)
      REG_CONTROL: shadow[REG_CONTROL] = value;
      REG_HEIGHT: begin
        if (legal_pair(int'(value), shadow_target())) begin
          shadow[REG_HEIGHT] = value;
        end else begin
          refused = 1'b1;
        end
      end
      REG_TARGET_LO: held_target_lo = value;
      REG_TARGET_HI: begin
        if (legal_pair(int'(shadow[REG_HEIGHT]), int'({value[5:0], held_target_lo}))) begin
          shadow[REG_TARGET_HI] = {10'd0, value[5:0]};
          shadow[REG_TARGET_LO] = held_target_lo;
        end else begin
          refused = 1'b1;
        end
      end
      REG_LADDER: begin
        if (value[3:0] != 0 && (CANDIDATES - 1) * int'(value[3:0]) <= 127) begin
          shadow[REG_LADDER] = value;
        end else begin
          refused = 1'b1;
        end
      end
      REG_STATUS: sticky = sticky & ~value[1:0];
      default: begin
        if (address >= REG_WEIGHT0 && address <= REG_WEIGHT4) begin
          shadow[address] = value;
        end
      end
    endcase
    if (refused) begin
      sticky[1] = 1'b1;
    end

    if (address < 8'h10) begin
      expected = shadow[address];
    end else if (address == REG_STATUS) begin
      expected = {14'd0, sticky};
      mask = status_mask();
    end else if (address <= REG_LOOP_MAX) begin
      mask = 16'h0000;
    end
  endtask

  function automatic logic [15:0] status_mask();
    return marker_known ? 16'h0003 : 16'h0002;
  endfunction

  task automatic settle();
    while ($realtime < last_write_ns + SETTLE_NS) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic wait_ring_ns(input realtime span);
    realtime stop;
    stop = $realtime + span;
    while ($realtime < stop) begin
      @(negedge ring_clk);
    end
  endtask

  // ring agent: register steps run one at a time, in order
  typedef enum int {
    STEP_WRITE, STEP_READ, STEP_READ_SHADOW, STEP_STATUS, STEP_FRAMES, STEP_SIZE_LO, STEP_SIZE_HI, STEP_LOOP_MAX,
    STEP_READY, STEP_MARKER_SET, STEP_SETTLE, STEP_WAIT, STEP_PROGRAM, STEP_PROGRAM_GEOMETRY, STEP_SETTINGS_DONE, STEP_BURST,
    STEP_RING_RESET
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    logic [7:0] address;
    logic [15:0] value;
    logic [15:0] mask;
    int number;
    string what;
  } ring_step_t;

  ring_step_t ring_queue [$];
  logic [15:0] burst_words [$];
  logic [15:0] burst_answers [$];
  bit ring_agent_busy = 1'b0;
  logic [15:0] size_low = '0;
  int loop_max = -1;

  function automatic ring_step_t make_step(input step_kind_t kind, input logic [7:0] address, input logic [15:0] value,
                                           input logic [15:0] mask, input int number, input string what);
    ring_step_t step;
    step.kind = kind;
    step.address = address;
    step.value = value;
    step.mask = mask;
    step.number = number;
    step.what = what;
    return step;
  endfunction

  function automatic void push_step(input step_kind_t kind, input logic [7:0] address, input logic [15:0] value,
                                    input logic [15:0] mask, input int number, input string what);
    ring_queue.push_back(make_step(kind, address, value, mask, number, what));
  endfunction

  function automatic void push_write(input logic [7:0] address, input logic [15:0] value, input string what);
    push_step(STEP_WRITE, address, value, 16'hFFFF, 0, what);
  endfunction

  function automatic void push_read(input logic [7:0] address, input logic [15:0] value, input string what);
    push_step(STEP_READ, address, value, 16'hFFFF, 0, what);
  endfunction

  function automatic void push_status(input logic [15:0] live, input logic [15:0] live_mask, input string what);
    push_step(STEP_STATUS, REG_STATUS, live, live_mask, 0, what);
  endfunction

  // every read-write register against the shadow
  function automatic void push_shadow_reads(input string what);
    for (int address = int'(REG_CONTROL); address <= int'(REG_WEIGHT4); address++) begin
      push_step(STEP_READ_SHADOW, 8'(address), 16'h0000, 16'hFFFF, 0, what);
    end
  endfunction

  function automatic void push_final_checks(input bit count_frames);
    push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
    push_status(STATUS_READY, STATUS_READY | STATUS_BUSY, "status after the last frame");
    if (count_frames) begin
      push_step(STEP_FRAMES, REG_FRAMES, 16'h0000, 16'hFFFF, 0, "frames sent");
    end
    push_step(STEP_SIZE_LO, REG_SIZE_LO, 16'h0000, 16'h0000, 0, "");
    push_step(STEP_SIZE_HI, REG_SIZE_HI, 16'h0000, 16'h0000, 0, "");
    push_step(STEP_LOOP_MAX, REG_LOOP_MAX, 16'h0000, 16'h0000, 0, "");
  endfunction

  task automatic ring_sync();
    while (ring_queue.size() != 0 || ring_agent_busy) begin
      @(negedge ring_clk);
    end
  endtask

  // A frame's settings, in an order that keeps height and target legal, run ahead of the queue. Without
  // weights, only the geometry, target, control and ladder are written, and the settings are not yet complete.
  function automatic void queue_program(input int frame, input bit weights = 1'b1);
    ring_step_t steps [$];
    int height = int'(setting(frame, REG_HEIGHT));
    int target = setting_target(frame);
    string what = $sformatf("settings of frame %0d", frame);
    if (height != int'(shadow[REG_HEIGHT]) || target != shadow_target()) begin
      if (legal_pair(int'(shadow[REG_HEIGHT]), target)) begin
        steps.push_back(make_step(STEP_WRITE, REG_TARGET_LO, setting(frame, REG_TARGET_LO), 16'hFFFF, 0, what));
        steps.push_back(make_step(STEP_WRITE, REG_TARGET_HI, setting(frame, REG_TARGET_HI), 16'hFFFF, 0, what));
        if (height != int'(shadow[REG_HEIGHT])) begin
          steps.push_back(make_step(STEP_WRITE, REG_HEIGHT, setting(frame, REG_HEIGHT), 16'hFFFF, 0, what));
        end
      end else begin
        steps.push_back(make_step(STEP_WRITE, REG_HEIGHT, setting(frame, REG_HEIGHT), 16'hFFFF, 0, what));
        steps.push_back(make_step(STEP_WRITE, REG_TARGET_LO, setting(frame, REG_TARGET_LO), 16'hFFFF, 0, what));
        steps.push_back(make_step(STEP_WRITE, REG_TARGET_HI, setting(frame, REG_TARGET_HI), 16'hFFFF, 0, what));
      end
    end
    for (int address = int'(REG_CONTROL); address <= int'(REG_WEIGHT4); address++) begin
      if (address != int'(REG_HEIGHT) && address != int'(REG_TARGET_LO) && address != int'(REG_TARGET_HI) &&
          (weights || address < int'(REG_WEIGHT0)) && setting(frame, 8'(address)) != shadow[address]) begin
        steps.push_back(make_step(STEP_WRITE, 8'(address), setting(frame, 8'(address)), 16'hFFFF, 0, what));
      end
    end
    if (weights) begin
      steps.push_back(make_step(STEP_SETTINGS_DONE, 8'h00, 16'h0000, 16'h0000, frame, what));
    end
    for (int index = steps.size() - 1; index >= 0; index--) begin
      ring_queue.push_front(steps[index]);
    end
  endfunction

  task automatic settings_done_step(input int frame);
    for (int address = int'(REG_CONTROL); address <= int'(REG_WEIGHT4); address++) begin
      if (setting(frame, 8'(address)) != shadow[address]) begin
        fail($sformatf("settings of frame %0d: register %02h holds %04h, the case asks %04h", frame, address,
                       shadow[address], setting(frame, 8'(address))));
      end
    end
    settings_done = frame;
  endtask

  // Words in consecutive ring cycles, or spread with idle cycles, then idle; the answers to this node's reads
  // are checked in order.
  task automatic drive_burst(input int count, input int answers, input bit spread);
    ring_response_log.delete();
    for (int index = 0; index < count; index++) begin
      repeat (spread ? index % 3 : 0) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = burst_words.pop_front();
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
    for (int index = 0; index < answers; index++) begin
      logic [15:0] expected = burst_answers.pop_front();
      if (ring_response_log.size() == 0) begin
        fail("a packet for this node inside a burst had no response");
      end else if (ring_response_log[0] !== expected) begin
        fail($sformatf("a read inside a burst answered %04h, expected %04h", ring_response_log[0], expected));
        void'(ring_response_log.pop_front());
      end else begin
        void'(ring_response_log.pop_front());
      end
    end
  endtask

  // Ring reset with a packet that must be dropped; the next step starts in the first cycle after the release ends.
  task automatic ring_reset_sequence();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {OP_READ, 6'd0, REG_ID};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    shadow_defaults();
  endtask

  task automatic run_step(input ring_step_t step);
    logic [1:0] operation = OP_READ;
    logic [7:0] address = step.address;
    logic [15:0] data;
    logic [15:0] expected = step.value;
    logic [15:0] mask = step.mask;
    logic [15:0] response;
    bit refused = 1'b0;

    case (step.kind)
      STEP_MARKER_SET: sticky[0] = 1'b1;
      STEP_SETTLE: settle();
      STEP_WAIT: wait_ring_ns(realtime'(step.number));
      STEP_PROGRAM: queue_program(step.number);
      STEP_PROGRAM_GEOMETRY: queue_program(step.number, 1'b0);
      STEP_SETTINGS_DONE: settings_done_step(step.number);
      STEP_BURST: drive_burst(step.number, int'(step.value), step.mask[0]);
      STEP_RING_RESET: ring_reset_sequence();
      default: begin
        ring_seed = scramble(ring_seed);
        data = ring_seed[15:0];
        case (step.kind)
          STEP_WRITE: begin
            operation = OP_WRITE;
            data = step.value;
            predict_write(address, step.value, expected, mask, refused);
          end
          STEP_READ_SHADOW: expected = shadow[address];
          STEP_STATUS: begin
            expected = {14'd0, sticky} | step.value;
            mask = status_mask() | step.mask;
          end
          STEP_FRAMES: expected = 16'(frames_done);
          default: ;
        endcase

        ring_access(operation, address, data, (step.kind == STEP_WRITE || step.kind == STEP_READ) ? step.number : 0,
                    response);
        if (step.kind == STEP_WRITE) begin
          last_write_ns = $realtime;
          // A TARGET_LO response may show the held or the committed half, so either is accepted.
          if (address == REG_TARGET_LO && (response === step.value || response === shadow[REG_TARGET_LO])) begin
            mask = 16'h0000;
          end
        end

        case (step.kind)
          STEP_SIZE_LO: size_low = response;
          STEP_SIZE_HI: begin
            if (int'({response[5:0], size_low}) != last_frame_words) begin
              fail($sformatf("SIZE reads %0d words, the last frame had %0d", int'({response[5:0], size_low}),
                             last_frame_words));
            end
          end
          STEP_LOOP_MAX: begin
            loop_max = int'(response);
            if (step.number == 0 && (loop_max < 1 || loop_max > 10)) begin
              fail($sformatf("LOOP_MAX reads %0d cycles, the rate loop must close in 1 to 10", loop_max));
            end else if (step.number == 1 && loop_max != 0) begin
              fail($sformatf("LOOP_MAX reads %0d after the core reset", loop_max));
            end
          end
          STEP_READY: begin
            if (response[3] !== 1'b1 && step.number < 400) begin
              ring_queue.push_front(make_step(STEP_READY, REG_STATUS, 16'h0000, 16'h0000, step.number + 1, step.what));
            end else if (response[3] !== 1'b1) begin
              abort_run($sformatf("%s: STATUS.ready never rose", step.what));
            end
          end
          default: begin
            if ((response & mask) !== (expected & mask)) begin
              fail($sformatf("%s: %s register %02h answered %04h, expected %04h (mask %04h)%s", step.what,
                             (operation == OP_WRITE) ? $sformatf("write %04h to", step.value) : "read of", address,
                             response, expected, mask, refused ? ", write refused" : ""));
            end
          end
        endcase
      end
    endcase
  endtask

  initial begin : ring_agent
    ring_step_t step;
    forever begin
      @(negedge ring_clk);
      if (ring_queue.size() != 0) begin
        ring_agent_busy = 1'b1;
        step = ring_queue.pop_front();
        run_step(step);
        ring_agent_busy = 1'b0;
      end
    end
  end

  function automatic bit at_defaults(input int frame);
    for (int address = int'(REG_CONTROL); address <= int'(REG_WEIGHT4); address++) begin
      if (setting(frame, 8'(address)) != register_default(8'(address))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit same_settings(input int first, input int second);
    for (int address = int'(REG_CONTROL); address <= int'(REG_WEIGHT4); address++) begin
      if (setting(first, 8'(address)) != setting(second, 8'(address))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Program frames first+1..last, each after the previous frame's marker. In backtoback the geometry,
  // target and ladder are written before the previous frame's first coefficient (row 1) and the weights
  // after it (row 5), before its coder starts, so that a write in either gap must leave that frame alone.
  task automatic program_following(input int first, input int last);
    for (int frame = first + 1; frame <= last; frame++) begin
      wait (drive_frame > frame - 1 || (drive_frame == frame - 1 && drive_row >= 1));
      if (test_name == "backtoback") begin
        push_step(STEP_PROGRAM_GEOMETRY, 8'h00, 16'h0000, 16'h0000, frame, "");
        wait (drive_frame > frame - 1 || (drive_frame == frame - 1 && drive_row >= 5));
      end
      push_step(STEP_PROGRAM, 8'h00, 16'h0000, 16'h0000, frame, "");
    end
  endtask

  task automatic run_frames(input int first, input int last);
    if (settings_done < first) begin
      push_step(STEP_PROGRAM, 8'h00, 16'h0000, 16'h0000, first, "");
    end
    fork
      send_frames(first, last);
      program_following(first, last);
    join
  endtask

  task automatic wait_output(input int frame);
    int stop = frame_word_base[frame] + frame_word_count[frame];
    wait (expect_index >= stop);
    repeat (200) @(negedge clk);
  endtask

  // Pixels outside a frame: 0 idle pixels without a frame marker, 1 a first row while disabled,
  // 2 a row that starts in the first cycle after the core reset ends.
  task automatic drive_loose_pixels(input int kind);
    int count = (kind == 0) ? 96 : COLUMNS;
    int base = (kind == 2) ? frame_pixel_base[0] + 10 * COLUMNS : 0;
    for (int column = 0; column < count; column++) begin
      pixel_seed = scramble(pixel_seed);
      if (kind == 0) begin
        drive_pixel(pixel_seed[11:0], {1'b0, pixel_seed[18:16]});
      end else begin
        drive_pixel(pixel_memory[base + column], {column == 0, column == 0, column == COLUMNS - 1, 1'b0});
      end
    end
    idle_pixel();
  endtask

  // planned stalls and their outcome
  task automatic plan_stall(input int frame, input int precinct, input int cycles, input int piece);
    for (int window = 0; window < window_count; window++) begin
      if (window_frame[window] == frame && window_precinct[window] == precinct) begin
        stall_plan[window] = cycles;
        stall_piece[window] = piece;
      end
    end
  endtask

  function automatic int largest_window(input int frame, input int skip_first, input int skip_second);
    int best = -1;
    for (int window = 0; window < window_count; window++) begin
      if (window_frame[window] == frame && window_precinct[window] != skip_first &&
          window_precinct[window] != skip_second && (best < 0 || window_words[window] > window_words[best])) begin
        best = window;
      end
    end
    return best;
  endfunction

  task automatic check_stall_plan();
    for (int window = 0; window < window_count; window++) begin
      if (stall_plan[window] > 0) begin
        $display("BENCH frame %0d precinct %0d: stalled %0d of %0d planned cycles", window_frame[window],
                 window_precinct[window], stall_count[window], stall_plan[window]);
        if (stall_count[window] != stall_plan[window]) begin
          fail($sformatf("frame %0d precinct %0d: only %0d of the %0d planned stall cycles could be applied",
                         window_frame[window], window_precinct[window], stall_count[window], stall_plan[window]));
        end
      end
    end
  endtask

  // run set-up before the frames
  task automatic prepare_run();
    case (test_name)
      "workload": ft_density = 200;
      "linerate": begin
        line_blanking = 131;
        ft_density = 256;
      end
      "backtoback": begin
        int window;
        if (frame_count < 2 || same_settings(0, 1)) begin
          abort_run("case backtoback needs two frames with different settings");
        end
        for (int frame = 0; frame < 2; frame++) begin
          plan_stall(frame, frame_height[frame] / 4 - 2, 16, 4);
        end
        plan_stall(0, frame_height[0] / 4 - 1, 1024, 128);
        window = largest_window(1, frame_height[1] / 4 - 2, -1);
        plan_stall(1, window_precinct[window], 1024, 64);
        ready_mode = READY_PLANNED;
        ready_mode_late = READY_PLANNED;
      end
      "flat": begin
        frame_blanking = 300;
        ready_mode = READY_RANDOM;
        ready_mode_late = READY_RANDOM;
      end
      "smalltarget": prepare_smalltarget();
      "toggle": begin
        ready_mode = READY_TOGGLE;
        ready_mode_late = READY_RANDOM;
        ready_switch_index = frame_word_base[0] + frame_word_count[0] / 2;
      end
      "resets": begin
        if (frame_count < 2 || !same_settings(0, 1)) begin
          abort_run("case resets needs two frames with the same settings");
        end
        if (at_defaults(0)) begin
          $display("BENCH note: frames 0 and 1 of case resets use the default settings, so keeping the programmed values is not told apart from a return to the defaults");
        end
        ft_density = 160;
      end
      "markers": begin
        markers_run = 1'b1;
        repeat (16) idle_pixel();
        drive_loose_pixels(0);
        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
        push_status(16'h0000, 16'h0000, "marker flag after idle pixels");
      end
      "ring": prepare_ring();
      "gaps": begin
        gaps_run = 1'b1;
        ft_density = 16;
        ready_mode = READY_RANDOM;
        ready_mode_late = READY_RANDOM;
      end
      "escape": begin
        frame_blanking = 100;
        ready_mode = READY_RANDOM;
        ready_mode_late = READY_RANDOM;
      end
      "noise": ;
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    ring_sync();
  endtask

  task automatic prepare_smalltarget();
    int height = int'(setting(0, REG_HEIGHT));
    int precincts = height / 4;
    logic [21:0] wide;
    if (setting_target(0) != precincts) begin
      abort_run("case smalltarget must start at the smallest legal target");
    end
    push_write(REG_HEIGHT, 16'(height), "height before the target tests");

    wide = 22'(precincts - 1);
    push_write(REG_TARGET_LO, wide[15:0], "target below P");
    push_write(REG_TARGET_HI, {10'd0, wide[21:16]}, "target below P");
    push_step(STEP_READ_SHADOW, REG_TARGET_LO, 16'h0000, 16'hFFFF, 0, "target after the refused write");
    push_status(16'h0000, 16'h0000, "refused flag after a target below P");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
    push_status(16'h0000, 16'h0000, "refused flag cleared");

    wide = 22'(2048 * precincts + 1);
    push_write(REG_TARGET_LO, wide[15:0], "target above 2048 P");
    push_write(REG_TARGET_HI, {10'd0, wide[21:16]}, "target above 2048 P");
    push_status(16'h0000, 16'h0000, "refused flag after a target above 2048 P");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");

    wide = 22'(precincts);
    push_write(REG_TARGET_LO, wide[15:0], "smallest target");
    push_write(REG_TARGET_HI, {10'd0, wide[21:16]}, "smallest target");
    push_status(16'h0000, 16'h0000, "no flag after a legal target");
    push_write(REG_HEIGHT, 16'(height + 4), "height that makes the target illegal");
    push_read(REG_HEIGHT, 16'(height), "height after the refused write");
    push_status(16'h0000, 16'h0000, "refused flag after the height write");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
    push_write(REG_HEIGHT, 16'(height + 2), "height not a multiple of 4");
    push_status(16'h0000, 16'h0000, "refused flag after a height not a multiple of 4");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
    push_status(16'h0000, 16'h0000, "refused flag cleared");
    frame_blanking = 200;
  endtask

  // Every register read and written, refused writes and hop counts, before the frames.
  task automatic prepare_ring();
    logic [7:0] unknown [7] = '{8'h0B, 8'h0F, 8'h15, 8'h20, 8'h7F, 8'h80, 8'hFF};

    for (int address = 0; address <= int'(REG_WEIGHT4); address++) begin
      push_read(8'(address), register_default(8'(address)), "default");
    end
    push_status(STATUS_READY, STATUS_READY | STATUS_BUSY, "status at start");
    push_read(REG_FRAMES, 16'h0000, "FRAMES at start");
    push_read(REG_SIZE_LO, 16'h0000, "SIZE_LO at start");
    push_read(REG_SIZE_HI, 16'h0000, "SIZE_HI at start");
    push_read(REG_LOOP_MAX, 16'h0000, "LOOP_MAX at start");
    foreach (unknown[index]) begin
      push_read(unknown[index], 16'h0000, "unknown address");
      push_write(unknown[index], 16'hFFFF, "unknown address");
      push_read(unknown[index], 16'h0000, "unknown address after a write");
    end

    // read-only registers
    push_write(REG_ID, 16'h1234, "ID");
    push_read(REG_ID, 16'hCE01, "ID after a write");
    for (int address = int'(REG_FRAMES); address <= int'(REG_LOOP_MAX); address++) begin
      push_write(8'(address), 16'hFFFF, "read-only status");
      push_read(8'(address), 16'h0000, "read-only status after a write");
    end

    // read-write registers, every field bit both ways
    push_write(REG_CONTROL, 16'h0000, "CONTROL");
    push_read(REG_CONTROL, 16'h0000, "CONTROL");
    push_write(REG_CONTROL, 16'h0001, "CONTROL");
    for (int address = int'(REG_WEIGHT0); address <= int'(REG_WEIGHT4); address++) begin
      push_write(8'(address), 16'h3F3F, "weight");
      push_write(8'(address), 16'h152A, "weight");
      push_read(8'(address), 16'h152A, "weight");
      push_write(8'(address), 16'h2A15, "weight");
      push_read(8'(address), 16'h2A15, "weight");
      push_write(8'(address), 16'h0000, "weight");
    end
    push_write(REG_LADDER, 16'h7F0F, "LADDER");
    push_write(REG_LADDER, 16'h2A05, "LADDER");
    push_write(REG_LADDER, 16'h550A, "LADDER");
    push_read(REG_LADDER, 16'h550A, "LADDER");
    push_write(REG_LADDER, 16'h3300, "LADDER with delta 0");
    push_read(REG_LADDER, 16'h550A, "LADDER after the refused write");
    push_status(16'h0000, 16'h0000, "refused flag after LADDER delta 0");
    push_write(REG_STATUS, 16'h0000, "STATUS write of zero");
    push_write(REG_STATUS, STATUS_MARKER, "STATUS write of the marker bit");
    push_status(16'h0000, 16'h0000, "refused flag kept");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
    push_status(16'h0000, 16'h0000, "refused flag cleared");

    // height and target over their whole range
    push_write(REG_HEIGHT, 16'd8188, "HEIGHT");
    push_write(REG_TARGET_LO, 16'hF800, "TARGET_LO");
    push_read(REG_TARGET_LO, 16'h1000, "TARGET_LO before TARGET_HI");
    push_write(REG_TARGET_HI, 16'h003F, "TARGET_HI");
    push_read(REG_TARGET_LO, 16'hF800, "TARGET_LO committed");
    push_read(REG_TARGET_HI, 16'h003F, "TARGET_HI committed");
    push_write(REG_TARGET_LO, 16'hAAAA, "TARGET_LO");
    push_write(REG_TARGET_HI, 16'h002A, "TARGET_HI");
    push_write(REG_TARGET_LO, 16'h5555, "TARGET_LO");
    push_write(REG_TARGET_HI, 16'h0015, "TARGET_HI");
    push_write(REG_HEIGHT, 16'h1554, "HEIGHT");
    push_write(REG_TARGET_LO, 16'hAAAA, "TARGET_LO");
    push_write(REG_TARGET_HI, 16'h000A, "TARGET_HI");
    push_write(REG_HEIGHT, 16'h0AA8, "HEIGHT");
    push_read(REG_HEIGHT, 16'h0AA8, "HEIGHT");
    push_read(REG_TARGET_LO, 16'hAAAA, "TARGET_LO");
    push_read(REG_TARGET_HI, 16'h000A, "TARGET_HI");
    push_write(REG_HEIGHT, 16'd8, "HEIGHT below the target's need");
    push_status(16'h0000, 16'h0000, "refused flag after a height below the target's need");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
    push_write(REG_TARGET_LO, 16'hF801, "TARGET_LO");
    push_write(REG_TARGET_HI, 16'h003F, "target above 2048 P");
    push_read(REG_TARGET_LO, 16'hAAAA, "TARGET_LO after the refused target");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
    push_write(REG_TARGET_LO, 16'h1000, "TARGET_LO");
    push_write(REG_TARGET_HI, 16'h0000, "TARGET_HI");
    push_write(REG_HEIGHT, 16'd4, "HEIGHT below 8");
    push_write(REG_HEIGHT, 16'd8192, "HEIGHT above 8188");
    push_write(REG_HEIGHT, 16'd34, "HEIGHT not a multiple of 4");
    push_write(REG_HEIGHT, 16'd0, "HEIGHT of zero");
    push_read(REG_HEIGHT, 16'h0AA8, "HEIGHT after refused writes");
    push_status(16'h0000, 16'h0000, "refused flag after bad heights");
    push_write(REG_STATUS, STATUS_REFUSED, "clearing refused");
    push_write(REG_HEIGHT, 16'd8, "HEIGHT");
    push_read(REG_HEIGHT, 16'd8, "HEIGHT");

    // packets for other nodes pass with one hop less, responses and empty packets unchanged
    burst_words = '{{OP_WRITE, 6'd1, REG_CONTROL}, 16'h0000, {OP_READ, 6'd2, REG_ID}, 16'h1111,
                    {OP_WRITE, 6'd63, REG_HEIGHT}, 16'd16, {OP_READ, 6'd33, REG_STATUS}, 16'hFFFF,
                    {OP_RESPONSE, 6'd0, REG_CONTROL}, 16'h0000, {OP_RESPONSE, 6'd7, REG_HEIGHT}, 16'hABCD,
                    {OP_NONE, 6'd0, REG_CONTROL}, 16'h0000, {OP_NONE, 6'd21, 8'h5A}, 16'h5AA5,
                    {OP_WRITE, 6'd16, REG_TARGET_LO}, 16'h0001, {OP_READ, 6'd8, REG_LADDER}, 16'hDEAD,
                    {OP_READ, 6'd0, REG_ID}, 16'h0000, {OP_WRITE, 6'd1, REG_WEIGHT0}, 16'h3F3F,
                    {OP_READ, 6'd0, REG_HEIGHT}, 16'h0000, {OP_RESPONSE, 6'd63, REG_ID}, 16'hCE01,
                    {OP_WRITE, 6'd5, REG_CONTROL}, 16'h0000, {OP_READ, 6'd0, REG_HEIGHT}, 16'h0000,
                    {OP_RESPONSE, 6'd2, REG_ID}, 16'h1234, {OP_READ, 6'd0, REG_ID}, 16'hFFFF,
                    {OP_NONE, 6'd9, 8'h33}, 16'h3333};
    burst_answers = '{16'hCE01, 16'd8, 16'd8, 16'hCE01};
    push_step(STEP_BURST, 8'h00, 16'h0000, 16'h0000, 20, "");
    push_step(STEP_BURST, 8'h00, 16'h0002, 16'h0000, 8, "");
    push_step(STEP_BURST, 8'h00, 16'h0002, 16'h0001, 10, "");

    // idle cycles between a header and its data word
    push_step(STEP_WRITE, REG_WEIGHT1, 16'h0A05, 16'hFFFF, 1, "write with an idle cycle inside the packet");
    push_step(STEP_READ, REG_WEIGHT1, 16'h0A05, 16'hFFFF, 3, "read with idle cycles inside the packet");
    push_step(STEP_WRITE, REG_WEIGHT1, 16'h0000, 16'hFFFF, 2, "write with idle cycles inside the packet");
    push_read(REG_CONTROL, 16'h0001, "CONTROL after packets for other nodes");
    push_read(REG_HEIGHT, 16'd8, "HEIGHT after packets for other nodes");
    push_read(REG_WEIGHT0, 16'h0000, "WEIGHT0 after packets for other nodes");
    push_read(REG_TARGET_LO, 16'h1000, "TARGET_LO after packets for other nodes");

    // a disabled block ignores a frame marker
    push_step(STEP_PROGRAM, 8'h00, 16'h0000, 16'h0000, 0, "");
    push_write(REG_CONTROL, 16'h0000, "CONTROL disable");
    push_step(STEP_SETTLE, 8'h00, 16'h0000, 16'h0000, 0, "");
    ring_sync();
    drive_loose_pixels(1);
    push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
    push_status(STATUS_READY, STATUS_READY | STATUS_BUSY, "status after a marker while disabled");
    push_write(REG_CONTROL, 16'h0001, "CONTROL enable");
  endtask

  // register checks that run alongside the frames
  task automatic during_frames();
    case (test_name)
      "workload", "ring": begin
        wait (drive_frame == 0 && drive_row >= 16);
        push_status(STATUS_READY | STATUS_BUSY, STATUS_READY | STATUS_BUSY, "status during a frame");
        ring_sync();

        // busy lasts past the last pixel until the frame's last word
        wait (drive_position >= position(0, frame_height[0] - 1, COLUMNS - 1));
        push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
        push_status(STATUS_READY | STATUS_BUSY, STATUS_READY | STATUS_BUSY, "status after the last pixel");
        ring_sync();
        if (frame_complete[0]) begin
          fail("frame 0 ended before busy could be read after its last pixel");
        end
      end
      "markers": begin
        int height = frame_height[0];
        longint events [7];
        events[0] = position(0, 2, 5);
        events[1] = position(0, 4, COLUMNS - 1);
        events[2] = position(0, 9, 0);
        events[3] = position(0, 14, COLUMNS - 1);
        events[4] = position(0, 20, 0);
        events[5] = position(0, 25, COLUMNS - 1);
        events[6] = position(0, height - 1, COLUMNS - 1);
        foreach (events[index]) begin
          wait (drive_position >= events[index]);
          push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS + 64.0 * period_ns), "");
          push_step(STEP_MARKER_SET, 8'h00, 16'h0000, 16'h0000, 0, "");
          push_status(16'h0000, 16'h0000, $sformatf("marker flag after malformed marker %0d", index));
          push_write(REG_STATUS, STATUS_MARKER, "clearing marker");
          push_status(16'h0000, 16'h0000, "marker flag cleared");
          ring_sync();
        end
      end
      default: ;
    endcase
  endtask

  // The divider's remainder reaches 256 only with more than 256 precincts, which no whole frame of a case
  // can have. We start a frame of 1,028 rows at a target of 512 words (budget 1, first slack 255), send ten
  // flat rows, check precinct 0 with the parser alone, and end the frame with a core reset.
  localparam int TALL_HEIGHT = 1028;
  localparam int TALL_TARGET = 512;
  localparam int TALL_SLOT = MAX_FRAMES - 1;

  task automatic run_tall_start();
    int waited = 0;
    push_write(REG_TARGET_LO, 16'(TALL_TARGET), "target of the tall frame");
    push_write(REG_TARGET_HI, 16'h0000, "target of the tall frame");
    push_write(REG_HEIGHT, 16'(TALL_HEIGHT), "height of the tall frame");
    push_step(STEP_SETTLE, 8'h00, 16'h0000, 16'h0000, 0, "");
    ring_sync();

    frame_height[TALL_SLOT] = TALL_HEIGHT;
    frame_target[TALL_SLOT] = TALL_TARGET;
    for (int address = 0; address < 16; address++) begin
      setting_memory[TALL_SLOT * 16 + address] = shadow[address];
    end
    tall_open = 1'b1;
    parse_start(TALL_SLOT);
    for (int row = 0; row < 10; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        drive_pixel(12'h800, {row == 0 && column == 0, column == 0, column == COLUMNS - 1, 1'b0});
      end
    end
    idle_pixel();

    // precinct 1's header closes precinct 0, whose filler the parser then checks
    while (parse_precinct < 1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (parse_precinct < 1) begin
      fail($sformatf("tall frame: precinct 1 did not start, %0d words after %0d cycles", parse_words, waited));
    end

    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    tall_open = 1'b0;
    skip_to_frame(0);
    repeat (22) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    push_step(STEP_READY, REG_STATUS, 16'h0000, 16'h0000, 0, "after the tall frame");
    ring_sync();
  endtask

  // Core reset in mid-frame, then a ring reset in the middle of the next frame.
  task automatic run_resets();
    int taken_before;
    run_tall_start();
    taken_before = words_taken;
    stop_frame = 0;
    stop_row = 10;
    run_frames(0, 0);
    taken_before = words_taken - taken_before;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    skip_to_frame(1);
    repeat (22) @(negedge clk);
    rst_n = 1'b1;
    if (taken_before == 0) begin
      fail("the core reset came before any word of frame 0 had left");
    end

    // a frame marker in the first cycle after the reset ends, and the row after it, must be ignored
    repeat (2) idle_pixel();
    drive_loose_pixels(2);
    push_step(STEP_WAIT, 8'h00, 16'h0000, 16'h0000, int'(SETTLE_NS), "");
    push_shadow_reads("register after the core reset");
    push_step(STEP_LOOP_MAX, REG_LOOP_MAX, 16'h0000, 16'h0000, 1, "");
    push_status(16'h0000, STATUS_BUSY, "status after the core reset");
    push_step(STEP_READY, REG_STATUS, 16'h0000, 16'h0000, 0, "after the core reset");
    ring_sync();

    // frame 1 takes the programmed settings with no new write
    settings_done = 1;
    stop_frame = -1;
    fork
      send_frames(1, 1);
      begin
        wait (drive_frame == 1 && drive_row >= 2);
        push_step(STEP_RING_RESET, 8'h00, 16'h0000, 16'h0000, 0, "");
        push_read(REG_ID, 16'hCE01, "first access after the ring reset");
        push_shadow_reads("register after the ring reset");
        push_status(16'h0000, 16'h0000, "sticky bits after the ring reset");
        ring_sync();
      end
    join
    wait_output(1);

    // any further frames take the settings of the case, written over the defaults
    if (frame_count > 2) begin
      run_frames(2, frame_count - 1);
      wait_output(frame_count - 1);
    end
  endtask

  // watchdog, in clk cycles, scaled from the case
  initial begin
    int limit;
    wait (frame_count > 0);
    limit = 2 * total_pixels + 80000;
    repeat (limit) @(posedge clk);
    if (!finished) begin
      abort_run($sformatf("watchdog: run still going after %0d cycles, %0d of %0d words received", limit,
                          expect_index, expect_end));
    end
  end

  initial begin
    foreach (ft_pipe[stage]) ft_pipe[stage] = '0;
    foreach (frame_bad[frame]) begin
      frame_bad[frame] = 1'b0;
      frame_complete[frame] = 1'b0;
      frame_percent[frame] = 0.0;
    end
    shadow_defaults();
    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    load_case();
    expect_end = total_words;
    parse_start(0);
    $display("BENCH run %s: %0d frames, %0d pixels, %0d words, clk %0.3f ns", test_name, frame_count, total_pixels,
             total_words, period_ns);

    // both resets, asserted by an edge as in operation, then the first settings transfer
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    push_step(STEP_READY, REG_STATUS, 16'h0000, 16'h0000, 0, "start");
    ring_sync();

    prepare_run();
    if (test_name == "resets") begin
      run_resets();
      push_final_checks(1'b0);
    end else begin
      fork
        run_frames(0, frame_count - 1);
        during_frames();
      join
      wait_output(frame_count - 1);
      push_final_checks(1'b1);
    end
    ring_sync();

    if (test_name == "backtoback") begin
      check_stall_plan();
    end
    if (test_name == "escape" && escapes_seen == 0) begin
      fail("no precinct escaped");
    end
    if (expect_index != expect_end) begin
      fail($sformatf("%0d of %0d words received", expect_index, expect_end));
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      if ((!frame_complete[frame] || frame_bad[frame]) && !(test_name == "resets" && frame == 0)) begin
        fail($sformatf("frame %0d did not match the model", frame));
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE pixels_per_cycle %0.3f",
               real'((frame_complete[0] && !frame_bad[0]) ? frame_height[0] * COLUMNS : 0) / real'(pixel_cycles));
      $display("FIGURE frame_size_pct %0.2f", frame_percent[0]);
      $display("FIGURE rate_loop_cycles %0d", loop_max);
      $display("FIGURE feedthrough_cycles %0d", ft_latency_max);
      $display("FIGURE cycles %0d", cycle);
    end
    $display("BENCH %0d words, %0d bodies decoded, %0d feedthrough words, %0d pixel cycles, %0d clk cycles", words_taken,
             bodies_decoded, ft_words_checked, pixel_cycles, cycle);
    finish_run();
  end

endmodule
