// Clocks, resets and link gearing
module olt_io
  import olt_pkg::*;
(
  input  logic                 ref_clk,
  input  logic                 rst_n,

  // Link pins, lanes of the side's lower port first
  input  logic                 rx_fclk_l,
  input  logic                 rx_fclk_r,
  input  logic [7:0]           rx_pin_l,
  input  logic [7:0]           rx_pin_r,
  output logic                 tx_fclk_l,
  output logic                 tx_fclk_r,
  output logic [7:0]           tx_pin_l,
  output logic [7:0]           tx_pin_r,

  // Clocks
  output logic                 alloc_clk,
  output logic                 ctrl_clk,
  output logic                 rx_eclk_l,
  output logic                 rx_eclk_r,
  output logic                 rx_clk_l,
  output logic                 rx_clk_r,
  output logic                 tx_eclk_l,
  output logic                 tx_eclk_r,
  output logic                 tx_clk_l,
  output logic                 tx_clk_r,
  output logic                 pll_lock,

  // Resets, per side 0 left and 1 right
  output logic                 alloc_rst,
  output logic [NUM_PORTS-1:0] alloc_rst_slice,
  output logic                 ctrl_rst,
  output logic                 qspi_rst,
  output logic                 rx_rst [2],
  output logic                 tx_rst [2],
  output logic                 tx_lost [2],

  // Lane words per port
  output logic [3:0]           rx_word [NUM_PORTS][4],
  input  logic [3:0]           tx_word [NUM_PORTS][4],

  // Channel time base per side
  input  logic [RT_STEP_W-1:0] rt_step [2],
  output logic [POS_W-1:0]     rt_pos [2],
  output logic                 side_alive [2]
);

  // Clocks and resets
  logic rx_clk_side [2];
  logic tx_clk_side [2];
  logic tx_pll_l;
  logic tx_pll_r;
  logic rx_time_rst [2];
  logic rx_stop [2];
  logic rx_div_rst [2];
  logic tx_stop [2];
  logic tx_div_rst [2];

  assign rx_clk_side = '{rx_clk_l, rx_clk_r};
  assign tx_clk_side = '{tx_clk_l, tx_clk_r};

  clock_tree u_clocks (
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .side_alive  (side_alive),
    .rx_clk      (rx_clk_side),
    .tx_clk      (tx_clk_side),
    .alloc_clk   (alloc_clk),
    .ctrl_clk    (ctrl_clk),
    .tx_pll_l    (tx_pll_l),
    .tx_pll_r    (tx_pll_r),
    .pll_lock    (pll_lock),
    .alloc_rst   (alloc_rst),
    .alloc_rst_slice (alloc_rst_slice),
    .ctrl_rst    (ctrl_rst),
    .qspi_rst    (qspi_rst),
    .rx_rst      (rx_rst),
    .rx_time_rst (rx_time_rst),
    .tx_rst      (tx_rst),
    .tx_lost     (tx_lost),
    .rx_stop     (rx_stop),
    .rx_div_rst  (rx_div_rst),
    .tx_stop     (tx_stop),
    .tx_div_rst  (tx_div_rst)
  );

  // Forward each transmit clock as the pattern 1, 0, 1, 0. These pins sit in
  // the receive bank, so the transmit edge clock holds ECLK0 of both banks of
  // the side and the receive edge clock takes ECLK1 and the other CLKDIVF.
  // nextpnr hands out edge clocks in cell name order, and u_fclk_* must sort
  // before u_link_* for the transmit clock to claim ECLK0 first.
  ODDRX2F u_fclk_l (
    .SCLK (tx_clk_l),
    .ECLK (tx_eclk_l),
    .RST  (tx_div_rst[0]),
    .D3   (1'b0),
    .D2   (1'b1),
    .D1   (1'b0),
    .D0   (1'b1),
    .Q    (tx_fclk_l)
  );

  ODDRX2F u_fclk_r (
    .SCLK (tx_clk_r),
    .ECLK (tx_eclk_r),
    .RST  (tx_div_rst[1]),
    .D3   (1'b0),
    .D2   (1'b1),
    .D1   (1'b0),
    .D0   (1'b1),
    .Q    (tx_fclk_r)
  );

  // Link gearing of each side
  logic [3:0] rx_word_l [8];
  logic [3:0] rx_word_r [8];
  logic [3:0] tx_word_l [8];
  logic [3:0] tx_word_r [8];

  link_io u_link_l (
    .rx_fclk    (rx_fclk_l),
    .rx_stop    (rx_stop[0]),
    .rx_div_rst (rx_div_rst[0]),
    .rx_pin     (rx_pin_l),
    .rx_eclk    (rx_eclk_l),
    .rx_clk     (rx_clk_l),
    .rx_word    (rx_word_l),
    .tx_pll_clk (tx_pll_l),
    .tx_stop    (tx_stop[0]),
    .tx_div_rst (tx_div_rst[0]),
    .tx_lost    (tx_lost[0]),
    .tx_word    (tx_word_l),
    .tx_eclk    (tx_eclk_l),
    .tx_clk     (tx_clk_l),
    .tx_pin     (tx_pin_l)
  );

  link_io u_link_r (
    .rx_fclk    (rx_fclk_r),
    .rx_stop    (rx_stop[1]),
    .rx_div_rst (rx_div_rst[1]),
    .rx_pin     (rx_pin_r),
    .rx_eclk    (rx_eclk_r),
    .rx_clk     (rx_clk_r),
    .rx_word    (rx_word_r),
    .tx_pll_clk (tx_pll_r),
    .tx_stop    (tx_stop[1]),
    .tx_div_rst (tx_div_rst[1]),
    .tx_lost    (tx_lost[1]),
    .tx_word    (tx_word_r),
    .tx_eclk    (tx_eclk_r),
    .tx_clk     (tx_clk_r),
    .tx_pin     (tx_pin_r)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign rx_word[0][lane]     = rx_word_l[lane];
    assign rx_word[1][lane]     = rx_word_l[lane + 4];
    assign rx_word[2][lane]     = rx_word_r[lane];
    assign rx_word[3][lane]     = rx_word_r[lane + 4];
    assign tx_word_l[lane]      = tx_word[0][lane];
    assign tx_word_l[lane + 4]  = tx_word[1][lane];
    assign tx_word_r[lane]      = tx_word[2][lane];
    assign tx_word_r[lane + 4]  = tx_word[3][lane];
  end

  // Channel time base of each side, counted from its forwarded clock
  for (genvar side = 0; side < 2; side++) begin : g_time
    chan_time u_chan_time (
      .clk        (alloc_clk),
      .rst        (alloc_rst),
      .rx_clk     (rx_clk_side[side]),
      .rx_rst     (rx_time_rst[side]),
      .eclk_stop  (rx_stop[side]),
      .rt_step    (rt_step[side]),
      .rt_pos     (rt_pos[side]),
      .side_alive (side_alive[side])
    );
  end

endmodule
