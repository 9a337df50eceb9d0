// Statistics feedthrough, four register stations from the west pins to the east pins
module rce_feedthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ft_in_valid,
  input  logic [71:0] ft_in_data,
  output logic        ft_out_valid,
  output logic [71:0] ft_out_data
);

  localparam int STATIONS = 4;

  logic [STATIONS:0]   valid;
  logic [STATIONS-1:0] station_clk;

  assign valid[0] = ft_in_valid;

  for (genvar station = 0; station < STATIONS; station++) begin : g_station

    // The data of a station is clocked only when the station before it holds a
    // word, so an idle stream costs no clock power and the output holds. Reset
    // closes the gates too, because a word dropped by the reset must not reach
    // the output data while the valid is low.
    rce_clock_gate u_gate (
      .clk     (clk),
      .en      (valid[station] && rst_n),
      .test_en (scan_en),
      .gclk    (station_clk[station])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[station+1] <= 1'b0;
      end else begin
        valid[station+1] <= valid[station];
      end
    end

    logic [71:0] data;

    if (station == 0) begin : g_pins
      always_ff @(posedge station_clk[station]) begin
        data <= ft_in_data;
      end
    end else begin : g_chain
      always_ff @(posedge station_clk[station]) begin
        data <= g_station[station-1].data;
      end
    end

  end

  assign ft_out_valid = valid[STATIONS];
  assign ft_out_data  = g_station[STATIONS-1].data;

endmodule
