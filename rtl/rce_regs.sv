// Ring registers and their crossings to the core clock
//
// The registers live on ring_clk behind the ring node. Settings cross to clk,
// and status crosses back, by request and acknowledge handshakes that run all
// the time. A sender loads its holding register only while its request and
// the synchronized acknowledge are both low, and the receiver copies it on
// the rising edge of the synchronized request.
module rce_regs
  import rce_pkg::*;
#(
  parameter int CANDIDATES = 11
) (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_data,
  output logic [15:0] access_result,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  status_t     status,
  output cfg_t        cfg,
  output logic        cfg_ready
);

  // addresses
  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
  localparam logic [7:0] ADDRESS_HEIGHT    = 8'h02;
  localparam logic [7:0] ADDRESS_TARGET_LO = 8'h03;
  localparam logic [7:0] ADDRESS_TARGET_HI = 8'h04;
  localparam logic [7:0] ADDRESS_LADDER    = 8'h05;
  localparam logic [7:0] ADDRESS_WEIGHT0   = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMES    = 8'h11;
  localparam logic [7:0] ADDRESS_SIZE_LO   = 8'h12;
  localparam logic [7:0] ADDRESS_SIZE_HI   = 8'h13;
  localparam logic [7:0] ADDRESS_LOOP_MAX  = 8'h14;
  localparam int         WEIGHT_REGISTERS  = BANDS / 2;

  // defaults
  localparam logic [15:0] IDENTIFIER      = 16'hCE01;
  localparam logic [10:0] DEFAULT_PRECINCTS = 11'd8;
  localparam logic [21:0] DEFAULT_TARGET  = 22'h001000;
  localparam logic [3:0]  DEFAULT_DELTA   = 4'd4;
  localparam logic [6:0]  DEFAULT_BASE    = 7'h28;
  localparam logic [BANDS-1:0][5:0] DEFAULT_WEIGHT = {6'h04, 6'h06, 6'h08, 6'h0A, 6'h0C, 6'h00, 6'h02, 6'h04, 6'h06, 6'h08};

  localparam logic [10:0] LADDER_STEPS = 11'(CANDIDATES - 1);


  typedef struct packed {
    logic    first;
    status_t status;
  } status_word_t;

  // Legal heights are multiples of four, so the registers keep P = height / 4
  typedef struct packed {
    logic                  enable;
    logic [10:0]           precincts;
    logic [21:0]           target;
    logic [3:0]            delta;
    logic [6:0]            base;
    logic [BANDS-1:0][5:0] weight;
  } settings_t;

  // ring-side registers

  logic                  enable;
  logic [10:0]           precincts;
  logic [21:0]           target;
  logic [15:0]           target_low_held;
  logic [3:0]            delta;
  logic [6:0]            base;
  logic [BANDS-1:0][5:0] weight;
  logic                  marker_seen;
  logic                  refused;

  logic                  enable_next;
  logic [10:0]           precincts_next;
  logic [21:0]           target_next;
  logic [15:0]           target_low_held_next;
  logic [3:0]            delta_next;
  logic [6:0]            base_next;
  logic [BANDS-1:0][5:0] weight_next;
  logic                  marker_next;
  logic                  refused_next;

  logic                  write_access;
  logic [21:0]           target_candidate;
  logic                  height_shape_legal;
  logic                  height_legal;
  logic                  target_legal;
  logic [10:0]           ladder_span;
  logic                  ladder_legal;
  logic                  refused_event;
  logic                  marker_event;

  status_word_t          status_copy;
  logic                  status_loaded;
  logic                  reference_valid;
  logic [7:0]            marker_reference;

  assign write_access     = access_valid && access_write;
  assign target_candidate = {access_data[5:0], target_low_held};

  // P <= T <= 2048 P
  function automatic logic pair_legal(input logic [10:0] precincts_value, input logic [21:0] target_value);
    logic [21:0] lowest;
    logic [21:0] highest;
    lowest  = {11'd0, precincts_value};
    highest = {precincts_value, 11'd0};
    return (target_value >= lowest) && (target_value <= highest);
  endfunction

  // write checks
  assign height_shape_legal = (access_data >= 16'd8) && (access_data <= 16'd8188) && (access_data[1:0] == 2'd0);
  assign height_legal       = height_shape_legal && pair_legal(access_data[12:2], target);
  assign target_legal       = pair_legal(precincts, target_candidate);
  assign ladder_span        = 11'(access_data[3:0]) * LADDER_STEPS;
  assign ladder_legal       = (access_data[3:0] != 4'd0) && (ladder_span <= 11'd127);

  // writes
  always_comb begin
    enable_next          = enable;
    precincts_next       = precincts;
    target_next          = target;
    target_low_held_next = target_low_held;
    delta_next           = delta;
    base_next            = base;
    weight_next          = weight;
    marker_next          = marker_seen;
    refused_next         = refused;
    refused_event        = 1'b0;

    if (write_access) begin
      case (access_address)
        ADDRESS_CONTROL: begin
          enable_next = access_data[0];
        end
        ADDRESS_HEIGHT: begin
          if (height_legal) begin
            precincts_next = access_data[12:2];
          end else begin
            refused_event = 1'b1;
          end
        end
        ADDRESS_TARGET_LO: begin
          target_low_held_next = access_data;
        end
        ADDRESS_TARGET_HI: begin
          if (target_legal) begin
            target_next = target_candidate;
          end else begin
            refused_event = 1'b1;
          end
        end
        ADDRESS_LADDER: begin
          if (ladder_legal) begin
            delta_next = access_data[3:0];
            base_next  = access_data[14:8];
          end else begin
            refused_event = 1'b1;
          end
        end
        ADDRESS_STATUS: begin
          if (access_data[0]) begin
            marker_next = 1'b0;
          end
          if (access_data[1]) begin
            refused_next = 1'b0;
          end
        end
        default: begin
        end
      endcase

      for (int index = 0; index < WEIGHT_REGISTERS; index++) begin
        if (access_address == ADDRESS_WEIGHT0 + 8'(index)) begin
          weight_next[2 * index]     = access_data[5:0];
          weight_next[2 * index + 1] = access_data[13:8];
        end
      end
    end

    // A new event wins over a clear in the same cycle
    if (refused_event) begin
      refused_next = 1'b1;
    end
    if (marker_event) begin
      marker_next = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable          <= 1'b1;
      precincts       <= DEFAULT_PRECINCTS;
      target          <= DEFAULT_TARGET;
      target_low_held <= DEFAULT_TARGET[15:0];
      delta           <= DEFAULT_DELTA;
      base            <= DEFAULT_BASE;
      weight          <= DEFAULT_WEIGHT;
      marker_seen     <= 1'b0;
      refused         <= 1'b0;
    end else begin
      enable          <= enable_next;
      precincts       <= precincts_next;
      target          <= target_next;
      target_low_held <= target_low_held_next;
      delta           <= delta_next;
      base            <= base_next;
      weight          <= weight_next;
      marker_seen     <= marker_next;
      refused         <= refused_next;
    end
  end

  // value after the access
  always_comb begin
    access_result = 16'd0;
    case (access_address)
      ADDRESS_ID: begin
        access_result = IDENTIFIER;
      end
      ADDRESS_CONTROL: begin
        access_result = {15'd0, enable_next};
      end
      ADDRESS_HEIGHT: begin
        access_result = {3'd0, precincts_next, 2'd0};
      end
      ADDRESS_TARGET_LO: begin
        access_result = target_next[15:0];
      end
      ADDRESS_TARGET_HI: begin
        access_result = {10'd0, target_next[21:16]};
      end
      ADDRESS_LADDER: begin
        access_result = {1'b0, base_next, 4'd0, delta_next};
      end
      ADDRESS_STATUS: begin
        access_result = {12'd0, status_copy.status.ready, status_copy.status.busy, refused_next, marker_next};
      end
      ADDRESS_FRAMES: begin
        access_result = status_copy.status.frames;
      end
      ADDRESS_SIZE_LO: begin
        access_result = status_copy.status.frame_words[15:0];
      end
      ADDRESS_SIZE_HI: begin
        access_result = {10'd0, status_copy.status.frame_words[21:16]};
      end
      ADDRESS_LOOP_MAX: begin
        access_result = {8'd0, status_copy.status.loop_max};
      end
      default: begin
      end
    endcase

    for (int index = 0; index < WEIGHT_REGISTERS; index++) begin
      if (access_address == ADDRESS_WEIGHT0 + 8'(index)) begin
        access_result = {2'd0, weight_next[2 * index + 1], 2'd0, weight_next[2 * index]};
      end
    end
  end

  // settings, ring_clk to clk

  settings_t settings;
  settings_t config_hold;
  settings_t config_copy;
  logic      config_request;
  logic      config_acknowledge;
  logic      config_request_sync;
  logic      config_acknowledge_sync;
  logic      config_take;

  assign settings.enable    = enable;
  assign settings.precincts = precincts;
  assign settings.target    = target;
  assign settings.delta     = delta;
  assign settings.base      = base;
  assign settings.weight    = weight;

  // The ring reset keeps the request low for at least two ring_clk cycles,
  // far longer than the core side needs to finish a copy it had started.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else if (!config_request && !config_acknowledge_sync) begin
      config_request <= 1'b1;
    end else if (config_request && config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && !config_request && !config_acknowledge_sync) begin
      config_hold <= settings;
    end
  end

  rce_sync u_config_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  // receiver
  rce_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_take = config_request_sync && !config_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_copy        <= '0;
      cfg_ready          <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_take) begin
        config_copy <= config_hold;
        cfg_ready   <= 1'b1;
      end
    end
  end

  assign cfg.enable = config_copy.enable;
  assign cfg.height = {config_copy.precincts, 2'd0};
  assign cfg.target = config_copy.target;
  assign cfg.delta  = config_copy.delta;
  assign cfg.base   = config_copy.base;
  assign cfg.weight = config_copy.weight;

  // status, clk to ring_clk

  status_word_t status_hold;
  logic         status_request;
  logic         status_acknowledge;
  logic         status_request_sync;
  logic         status_acknowledge_sync;
  logic [5:0]   status_holdoff;
  logic         status_first;
  logic         status_load;
  logic         status_take;

  // The sender waits 32 clk cycles after its own reset before it loads. A
  // request cut short by the reset may still be on its way through the
  // ring-side synchronizer, which copies within three ring_clk cycles (15 ns),
  // and the holding register must not change before then.
  assign status_load = status_holdoff[5] && !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_holdoff <= 6'd0;
      status_first   <= 1'b1;
      status_request <= 1'b0;
    end else begin
      if (!status_holdoff[5]) begin
        status_holdoff <= status_holdoff + 6'd1;
      end
      if (status_load) begin
        status_first   <= 1'b0;
        status_request <= 1'b1;
      end else if (status_request && status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && status_load) begin
      status_hold.first  <= status_first;
      status_hold.status <= status;
    end
  end

  rce_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // receiver
  rce_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_take = status_request_sync && !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      status_copy        <= '0;
      status_loaded      <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
      status_loaded      <= status_take;
      if (status_take) begin
        status_copy <= status_hold;
      end
    end
  end

  // The marker count restarts at a core reset, so the first copy after one
  // only sets the reference.
  assign marker_event = status_loaded && reference_valid && !status_copy.first && (status_copy.status.marker_errors != marker_reference);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reference_valid <= 1'b0;
    end else if (status_loaded) begin
      reference_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_loaded) begin
      marker_reference <= status_copy.status.marker_errors;
    end
  end

endmodule
