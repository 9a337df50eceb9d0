// Cepheus-RCE raw Bayer wavelet encoder, one 2,048-column stripe
module cepheus_rce #(
  parameter int CANDIDATES = 11
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // pixel input
  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic        pix_sof,
  input  logic        pix_eof,

  // register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // statistics feedthrough
  input  logic        ft_in_valid,
  input  logic [71:0] ft_in_data,
  output logic        ft_out_valid,
  output logic [71:0] ft_out_data,

  // coded output
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_ready,

  // scan
  input  logic [15:0] scan_in,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic [15:0] scan_out
);

  import rce_pkg::*;

  // Chains are stitched after placement; until then the outputs are tied low
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  rce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  rce_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  // pixel input
  cfg_t        cfg;
  logic        cfg_ready;
  cfg_t        pixel_cfg;
  logic        pixel_busy;
  logic [7:0]  marker_errors;
  logic        px_valid;
  logic [11:0] px_sample;
  logic [10:0] px_column;
  logic [12:0] px_row;
  logic        px_last_rows;

  rce_pixel_in u_pixel_in (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sol       (pix_sol),
    .pix_eol       (pix_eol),
    .pix_sof       (pix_sof),
    .pix_eof       (pix_eof),
    .cfg           (cfg),
    .cfg_ready     (cfg_ready),
    .frame_cfg     (pixel_cfg),
    .busy          (pixel_busy),
    .marker_errors (marker_errors),
    .px_valid      (px_valid),
    .px_sample     (px_sample),
    .px_column     (px_column),
    .px_row        (px_row),
    .px_last_rows  (px_last_rows)
  );

  // vertical lifting
  logic        vertical_valid;
  logic [15:0] vertical_low;
  logic [15:0] vertical_high;
  logic        vertical_odd;
  logic [9:0]  vertical_column;
  logic        vertical_group;
  logic        vertical_frame_first;
  logic        vertical_frame_last;

  rce_vlift u_vlift (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .in_valid        (px_valid),
    .in_sample       (px_sample),
    .in_column       (px_column),
    .in_row          (px_row),
    .in_last_rows    (px_last_rows),
    .out_valid       (vertical_valid),
    .out_low         (vertical_low),
    .out_high        (vertical_high),
    .out_odd         (vertical_odd),
    .out_column      (vertical_column),
    .out_group       (vertical_group),
    .out_frame_first (vertical_frame_first),
    .out_frame_last  (vertical_frame_last)
  );

  // horizontal lifting
  lane_t lane_horizontal;

  rce_hlift u_hlift (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .in_valid       (vertical_valid),
    .in_low         (vertical_low),
    .in_high        (vertical_high),
    .in_odd         (vertical_odd),
    .in_column      (vertical_column),
    .in_group       (vertical_group),
    .in_frame_first (vertical_frame_first),
    .in_frame_last  (vertical_frame_last),
    .lane           (lane_horizontal)
  );

  // lane station beside the estimator
  // The lane crosses a third of the strip and fans out to the estimator's sixteen product trees, so it
  // is registered again where it arrives. The rate loop counts from this register, its users' input.
  lane_t lane;
  lane_t lane_station;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_station.valid <= 1'b0;
    end else begin
      lane_station.valid <= lane_horizontal.valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_station.coef_l      <= lane_horizontal.coef_l;
    lane_station.coef_h      <= lane_horizontal.coef_h;
    lane_station.odd         <= lane_horizontal.odd;
    lane_station.level       <= lane_horizontal.level;
    lane_station.band_first  <= lane_horizontal.band_first;
    lane_station.first       <= lane_horizontal.first;
    lane_station.last        <= lane_horizontal.last;
    lane_station.frame_first <= lane_horizontal.frame_first;
    lane_station.frame_last  <= lane_horizontal.frame_last;
  end

  assign lane = lane_station;

  // size estimator
  logic                        cost_valid;
  logic                        cost_frame_first;
  logic                        cost_frame_last;
  logic [CANDIDATES-1:0][12:0] cost;
  logic [6:0]                  ladder_base;
  logic [3:0]                  ladder_delta;

  rce_estimator #(
    .CANDIDATES (CANDIDATES)
  ) u_estimator (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane             (lane),
    .cfg_in           (pixel_cfg),
    .ladder_base      (ladder_base),
    .ladder_delta     (ladder_delta),
    .cost_valid       (cost_valid),
    .cost_frame_first (cost_frame_first),
    .cost_frame_last  (cost_frame_last),
    .cost             (cost)
  );

  // frame-size controller
  logic       command_valid;
  command_t   command;
  cfg_t       coder_cfg;
  logic [7:0] loop_max;

  rce_rate_ctrl #(
    .CANDIDATES (CANDIDATES)
  ) u_rate_ctrl (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .lane_valid       (lane.valid),
    .lane_first       (lane.first),
    .lane_last        (lane.last),
    .lane_frame_first (lane.frame_first),
    .lane_frame_last  (lane.frame_last),
    .cfg_in           (pixel_cfg),
    .cost_valid       (cost_valid),
    .cost_frame_first (cost_frame_first),
    .cost_frame_last  (cost_frame_last),
    .cost             (cost),
    .ladder_base      (ladder_base),
    .ladder_delta     (ladder_delta),
    .cmd_valid        (command_valid),
    .cmd              (command),
    .cfg              (coder_cfg),
    .loop_max         (loop_max)
  );

  // coefficient store
  logic        read_request;
  logic [9:0]  read_address;
  logic        read_skip;
  logic        read_valid;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;

  rce_coef_store u_coef_store (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .lane      (lane),
    .rd_req    (read_request),
    .rd_addr   (read_address),
    .rd_skip   (read_skip),
    .rd_valid  (read_valid),
    .rd_data_l (read_data_low),
    .rd_data_h (read_data_high)
  );

  // coder and output
  logic [15:0] frames;
  logic [21:0] frame_words;

  rce_coder u_coder (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .cmd_valid   (command_valid),
    .cmd         (command),
    .cfg         (coder_cfg),
    .rd_req      (read_request),
    .rd_addr     (read_address),
    .rd_skip     (read_skip),
    .rd_valid    (read_valid),
    .rd_data_l   (read_data_low),
    .rd_data_h   (read_data_high),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .frames      (frames),
    .frame_words (frame_words)
  );

  // statistics feedthrough
  rce_feedthrough u_feedthrough (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data)
  );

  // register ring
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic [15:0] access_result;
  status_t     status;

  rce_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_result  (access_result)
  );

  // status
  // frames between their first pixel and their last word
  logic [1:0] frames_open;
  logic       frame_opened;
  logic       frame_closed;

  assign frame_opened = px_valid && (px_row == '0) && (px_column == '0);
  assign frame_closed = out_valid && out_ready && out_last;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frames_open <= 2'd0;
    end else if (frame_opened && !frame_closed) begin
      frames_open <= frames_open + 2'd1;
    end else if (frame_closed && !frame_opened) begin
      frames_open <= frames_open - 2'd1;
    end
  end

  assign status.marker_errors = marker_errors;
  assign status.busy          = pixel_busy || (frames_open != 2'd0);
  assign status.ready         = cfg_ready;
  assign status.frames        = frames;
  assign status.frame_words   = frame_words;
  assign status.loop_max      = loop_max;

  rce_regs #(
    .CANDIDATES (CANDIDATES)
  ) u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_result  (access_result),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .status         (status),
    .cfg            (cfg),
    .cfg_ready      (cfg_ready)
  );

endmodule
