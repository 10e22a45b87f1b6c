// Link pins and gearing of one side
module link_io (
  // Receive
  input  logic       rx_fclk,
  input  logic       rx_stop,
  input  logic       rx_div_rst,
  input  logic [7:0] rx_pin,
  output logic       rx_eclk,
  output logic       rx_clk,
  output logic [3:0] rx_word [8],

  // Transmit
  input  logic       tx_pll_clk,
  input  logic       tx_stop,
  input  logic       tx_div_rst,
  input  logic       tx_lost,
  input  logic [3:0] tx_word [8],
  output logic       tx_eclk,
  output logic       tx_clk,
  output logic [7:0] tx_pin
);

  // Receive edge clock from the forwarded clock pin
  ECLKSYNCB u_rx_eclk (
    .ECLKI (rx_fclk),
    .STOP  (rx_stop),
    .ECLKO (rx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_rx_div (
    .CLKI    (rx_eclk),
    .RST     (rx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_clk)
  );

  // Delay and deserialize each lane, Q0 earliest
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_lane
    logic delayed;

    // ECLK_CENTERED is the fixed delay for a clock centred at the pins. It
    // matches the data path to the edge clock's insertion delay, and nextpnr
    // packs it into the pin's IOLOGIC as 11 taps. DEL_VALUE must stay in the
    // string form, which nextpnr skips, because synthesis writes the numeric
    // default into the netlist and nextpnr would take that 0 over the mode.
    DELAYG #(.DEL_MODE("ECLK_CENTERED"), .DEL_VALUE("DELAY0")) u_delay (
      .A (rx_pin[lane]),
      .Z (delayed)
    );

    IDDRX2F u_iddr (
      .D       (delayed),
      .SCLK    (rx_clk),
      .ECLK    (rx_eclk),
      .RST     (rx_div_rst),
      .ALIGNWD (1'b0),
      .Q3      (rx_word[lane][3]),
      .Q2      (rx_word[lane][2]),
      .Q1      (rx_word[lane][1]),
      .Q0      (rx_word[lane][0])
    );
  end

  // Transmit edge clock from the PLL
  ECLKSYNCB u_tx_eclk (
    .ECLKI (tx_pll_clk),
    .STOP  (tx_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_tx_div (
    .CLKI    (tx_eclk),
    .RST     (tx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // Serialize each lane, D0 first
  // Hold the lanes' gearing in reset while the PLL is lost, so that the
  // first edges after a restart, which clear the lane registers, send nothing
  logic tx_gear_rst;

  assign tx_gear_rst = tx_div_rst || tx_lost;

  for (genvar lane = 0; lane < 8; lane++) begin : g_tx_lane
    ODDRX2F u_oddr (
      .SCLK (tx_clk),
      .ECLK (tx_eclk),
      .RST  (tx_gear_rst),
      .D3   (tx_word[lane][3]),
      .D2   (tx_word[lane][2]),
      .D1   (tx_word[lane][1]),
      .D0   (tx_word[lane][0]),
      .Q    (tx_pin[lane])
    );
  end

endmodule
