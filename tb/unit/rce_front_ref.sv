// Reference wavelet and slot order for the front-end unit testbenches
package rce_front_ref;

  typedef struct {
    int low;
    int high;
    int odd;
    int column;
    int group;
    int frame_first;
    int frame_last;
  } vertical_t;

  typedef struct {
    int coef_l;
    int coef_h;
    int odd;
    int level;
    int band_first;
    int first;
    int last;
    int frame_first;
    int frame_last;
  } position_t;

  // one 5/3 level with symmetric extension, in place: low half then high half
  function automatic void lift(ref int row[], input int length);
    int half;
    int x[];
    int d[];
    int s[];
    half = length / 2;
    x = new[length + 1];
    d = new[half];
    s = new[half];
    for (int i = 0; i < length; i++) begin
      x[i] = row[i];
    end
    x[length] = x[length - 2];
    for (int i = 0; i < half; i++) begin
      d[i] = x[2*i+1] - ((x[2*i] + x[2*i+2]) >>> 1);
    end
    for (int i = 0; i < half; i++) begin
      s[i] = x[2*i] + (((i == 0 ? d[0] : d[i-1]) + d[i] + 2) >>> 2);
    end
    for (int i = 0; i < half; i++) begin
      row[i] = s[i];
      row[half + i] = d[i];
    end
  endfunction

  // coefficient of slot k after four levels: L4 at 0..63, H4 at 64, H3 at 128, H2 at 256, H1 at 512
  function automatic int slot_index(int k, output int level);
    int g;
    int r;
    g = k / 16;
    r = k % 16;
    if (r == 0) begin
      level = 4;
      return g;
    end else if (r % 2 == 1) begin
      level = 0;
      return 512 + 8*g + (r-1)/2;
    end else if (r % 4 == 2) begin
      level = 1;
      return 256 + 4*g + (r-2)/4;
    end else if (r % 8 == 4) begin
      level = 2;
      return 128 + 2*g + (r-4)/8;
    end else begin
      level = 3;
      return 64 + g;
    end
  endfunction

  function automatic int is_band_first(int k);
    return int'(k == 0 || k == 1 || k == 2 || k == 4 || k == 8);
  endfunction

  // Expected streams of one frame of pixels (row-major, 2,048 a row, raw 12-bit values).
  class frame_ref;
    int height;
    int precincts;
    int sample[];
    int low[];
    int high[];
    vertical_t vertical[$];
    position_t positions[$];

    function new(int rows, int pixels[]);
      height = rows;
      precincts = rows / 4;
      sample = new[rows * 2048];
      foreach (pixels[i]) begin
        sample[i] = pixels[i] - 2048;
      end
      low = new[4 * precincts * 1024];
      high = new[4 * precincts * 1024];
      vertical_step();
      vertical_order();
      horizontal_order();
    endfunction

    function int pixel_of(int plane, int plane_row, int column);
      return sample[(2 * plane_row + plane / 2) * 2048 + 2 * column + plane % 2];
    endfunction

    function void vertical_step();
      int n_rows;
      int x[];
      int d[];
      n_rows = height / 2;
      x = new[n_rows + 1];
      d = new[precincts];
      for (int plane = 0; plane < 4; plane++) begin
        for (int column = 0; column < 1024; column++) begin
          for (int m = 0; m < n_rows; m++) begin
            x[m] = pixel_of(plane, m, column);
          end
          x[n_rows] = x[n_rows - 2];
          for (int n = 0; n < precincts; n++) begin
            d[n] = x[2*n+1] - ((x[2*n] + x[2*n+2]) >>> 1);
          end
          for (int n = 0; n < precincts; n++) begin
            low[(n * 4 + plane) * 1024 + column] = x[2*n] + (((n == 0 ? d[0] : d[n-1]) + d[n] + 2) >>> 2);
            high[(n * 4 + plane) * 1024 + column] = d[n];
          end
        end
      end
    endfunction

    // vertical output in pixel order of the coding rows
    function void vertical_order();
      vertical_t v;
      for (int n = 0; n < precincts; n++) begin
        for (int group = 0; group < 2; group++) begin
          for (int x = 0; x < 2048; x++) begin
            v.odd = x % 2;
            v.column = x / 2;
            v.group = group;
            v.low = low[(n * 4 + 2 * group + v.odd) * 1024 + v.column];
            v.high = high[(n * 4 + 2 * group + v.odd) * 1024 + v.column];
            v.frame_first = int'(n == 0);
            v.frame_last = int'(n == precincts - 1);
            vertical.push_back(v);
          end
        end
      end
    endfunction

    function void horizontal_order();
      int row_l[];
      int row_h[];
      int level;
      int index;
      position_t p;
      row_l = new[1024];
      row_h = new[1024];
      for (int n = 0; n < precincts; n++) begin
        int lifted_l [4][1024];
        int lifted_h [4][1024];
        for (int plane = 0; plane < 4; plane++) begin
          for (int c = 0; c < 1024; c++) begin
            row_l[c] = low[(n * 4 + plane) * 1024 + c];
            row_h[c] = high[(n * 4 + plane) * 1024 + c];
          end
          for (int length = 1024; length >= 128; length = length / 2) begin
            lift(row_l, length);
            lift(row_h, length);
          end
          for (int c = 0; c < 1024; c++) begin
            lifted_l[plane][c] = row_l[c];
            lifted_h[plane][c] = row_h[c];
          end
        end
        for (int group = 0; group < 2; group++) begin
          for (int k = 0; k < 1024; k++) begin
            for (int odd = 0; odd < 2; odd++) begin
              index = slot_index(k, level);
              p.coef_l = lifted_l[2 * group + odd][index];
              p.coef_h = lifted_h[2 * group + odd][index];
              p.odd = odd;
              p.level = level;
              p.band_first = is_band_first(k);
              p.first = int'(group == 0 && k == 0 && odd == 0);
              p.last = int'(group == 1 && k == 1023 && odd == 1);
              p.frame_first = int'(n == 0);
              p.frame_last = int'(n == precincts - 1);
              positions.push_back(p);
            end
          end
        end
      end
    endfunction
  endclass

endpackage
