// Pixel input: pin registers, frame start, row and column count, marker check, level shift
module rce_pixel_in (
  input  logic          clk,
  input  logic          rst_n,

  // pins
  input  logic          pix_valid,
  input  logic [11:0]   pix_data,
  input  logic          pix_sol,
  input  logic          pix_eol,
  input  logic          pix_sof,
  input  logic          pix_eof,

  // settings
  input  rce_pkg::cfg_t cfg,
  input  logic          cfg_ready,
  output rce_pkg::cfg_t frame_cfg,

  // status
  output logic          busy,
  output logic [7:0]    marker_errors,

  // pixel stream
  output logic          px_valid,
  output logic [11:0]   px_sample,
  output logic [10:0]   px_column,
  output logic [12:0]   px_row,
  output logic          px_last_rows
);

  // pin registers
  logic        pin_valid;
  logic [11:0] pin_data;
  logic        pin_sol;
  logic        pin_eol;
  logic        pin_sof;
  logic        pin_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_data;
    pin_sol  <= pix_sol;
    pin_eol  <= pix_eol;
    pin_sof  <= pix_sof;
    pin_eof  <= pix_eof;
  end

  // frame start and position
  logic        in_frame;
  logic [10:0] column;
  logic [12:0] row;
  logic [11:0] last_pair;
  logic        start;
  logic        take;
  logic [10:0] column_now;
  logic [12:0] row_now;
  logic        last_rows_now;
  logic        row_end;
  logic        frame_end;
  logic        marker_bad;

  assign start         = !in_frame && pin_valid && pin_sof && pin_sol && cfg_ready && cfg.enable;
  assign take          = pin_valid && (in_frame || start);
  assign column_now    = start ? 11'd0 : column;
  assign row_now       = start ? 13'd0 : row;
  assign last_rows_now = !start && (row[12:1] == last_pair);
  assign row_end       = (column_now == 11'd2047);
  assign frame_end     = row_end && row_now[0] && last_rows_now;

  // A marker counts as wrong on any pixel where it disagrees with the count, missing ones included.
  assign marker_bad = (pin_sol != (column_now == 11'd0))
                    | (pin_eol != row_end)
                    | (pin_sof != start)
                    | (pin_eof != frame_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      column        <= '0;
      row           <= '0;
      last_pair     <= '0;
      frame_cfg     <= '0;
      marker_errors <= '0;
    end else begin
      if (start) begin
        frame_cfg <= cfg;
        last_pair <= cfg.height[12:1] - 12'd1;
      end
      if (take) begin
        in_frame      <= !frame_end;
        column        <= column_now + 11'd1;
        row           <= row_end ? row_now + 13'd1 : row_now;
        marker_errors <= marker_errors + {7'd0, marker_bad};
      end
    end
  end

  assign busy = in_frame;

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= take;
    end
  end

  // The level shift by 2,048 is an inversion of the top bit.
  always_ff @(posedge clk) begin
    px_sample    <= {~pin_data[11], pin_data[10:0]};
    px_column    <= column_now;
    px_row       <= row_now;
    px_last_rows <= last_rows_now;
  end

endmodule
