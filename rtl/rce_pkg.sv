// Shared types of the encoder
package rce_pkg;

  localparam int COLUMNS     = 2048;
  localparam int PLANE_WIDTH = 1024;
  localparam int BANDS       = 10;

  // settings copied at a frame's marker and handed down the stages
  typedef struct packed {
    logic                  enable;
    logic [12:0]           height;
    logic [21:0]           target;
    logic [3:0]            delta;
    logic [6:0]            base;
    logic [BANDS-1:0][5:0] weight;
  } cfg_t;

  // one position of both lanes, from the horizontal lifting
  typedef struct packed {
    logic        valid;
    logic [15:0] coef_l;
    logic [15:0] coef_h;
    logic        odd;
    logic [2:0]  level;
    logic        band_first;
    logic        first;
    logic        last;
    logic        frame_first;
    logic        frame_last;
  } lane_t;

  // one precinct's result, from the controller to the coder
  typedef struct packed {
    logic [6:0]  base;
    logic        escape;
    logic [15:0] body_words;
    logic [12:0] filler_words;
    logic [15:0] precinct;
    logic        frame_first;
    logic        frame_last;
  } command_t;

  // core state reported to the ring registers
  typedef struct packed {
    logic [7:0]  marker_errors;
    logic        busy;
    logic        ready;
    logic [15:0] frames;
    logic [21:0] frame_words;
    logic [7:0]  loop_max;
  } status_t;

endpackage
