// Envelope allocator top level
module olt_top
  import olt_pkg::*;
(
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic [3:0] alarm_link_down,
  output logic       alarm_ecc,
  output logic       alarm_pll_unlock,
  input  logic       rx_fclk_l,
  input  logic       rx_fclk_r,
  input  logic [3:0] rx_lane_0,
  input  logic [3:0] rx_lane_1,
  input  logic [3:0] rx_lane_2,
  input  logic [3:0] rx_lane_3,
  output logic       tx_fclk_l,
  output logic       tx_fclk_r,
  output logic [3:0] tx_lane_0,
  output logic [3:0] tx_lane_1,
  output logic [3:0] tx_lane_2,
  output logic [3:0] tx_lane_3
);

  // Clocks named as in the LPF
  logic alloc_clk;
  logic ctrl_clk;
  logic rx_clk_l;
  logic rx_clk_r;
  logic tx_clk_l;
  logic tx_clk_r;

  // The edge clocks only feed the gearing, and are named here for the LPF
  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_eclk_l;
  logic rx_eclk_r;
  logic tx_eclk_l;
  logic tx_eclk_r;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clocks, resets, gearing and time base
  logic                 pll_lock;
  logic                 alloc_rst;
  logic [3:0]           alloc_rst_slice;
  logic                 ctrl_rst;
  logic                 qspi_rst;
  logic                 rx_rst [2];
  logic                 tx_rst [2];
  logic                 tx_lost [2];
  logic [3:0]           rx_word [NUM_PORTS][4];
  logic [3:0]           tx_word [NUM_PORTS][4];
  logic [RT_STEP_W-1:0] rt_step_side [2];
  logic [POS_W-1:0]     rt_pos [2];
  logic                 side_alive [2];
  logic [7:0]           tx_pin_l;
  logic [7:0]           tx_pin_r;

  olt_io u_io (
    .ref_clk    (ref_clk),
    .rst_n      (rst_n),
    .rx_fclk_l  (rx_fclk_l),
    .rx_fclk_r  (rx_fclk_r),
    .rx_pin_l   ({rx_lane_1, rx_lane_0}),
    .rx_pin_r   ({rx_lane_3, rx_lane_2}),
    .tx_fclk_l  (tx_fclk_l),
    .tx_fclk_r  (tx_fclk_r),
    .tx_pin_l   (tx_pin_l),
    .tx_pin_r   (tx_pin_r),
    .alloc_clk  (alloc_clk),
    .ctrl_clk   (ctrl_clk),
    .rx_eclk_l  (rx_eclk_l),
    .rx_eclk_r  (rx_eclk_r),
    .rx_clk_l   (rx_clk_l),
    .rx_clk_r   (rx_clk_r),
    .tx_eclk_l  (tx_eclk_l),
    .tx_eclk_r  (tx_eclk_r),
    .tx_clk_l   (tx_clk_l),
    .tx_clk_r   (tx_clk_r),
    .pll_lock   (pll_lock),
    .alloc_rst  (alloc_rst),
    .alloc_rst_slice (alloc_rst_slice),
    .ctrl_rst   (ctrl_rst),
    .qspi_rst   (qspi_rst),
    .rx_rst     (rx_rst),
    .tx_rst     (tx_rst),
    .tx_lost    (tx_lost),
    .rx_word    (rx_word),
    .tx_word    (tx_word),
    .rt_step    (rt_step_side),
    .rt_pos     (rt_pos),
    .side_alive (side_alive)
  );

  assign {tx_lane_1, tx_lane_0} = tx_pin_l;
  assign {tx_lane_3, tx_lane_2} = tx_pin_r;

  // Port slices. Ports 1 and 3 share the time step of their side's first
  // port, so their rt_step registers are left unused.
  logic                 rx_clk_side [2];
  logic                 tx_clk_side [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RT_STEP_W-1:0] rt_step [NUM_PORTS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0] slice_req_tgl;
  logic                 slice_we;
  logic [11:0]          slice_addr;
  logic [31:0]          slice_wdata;
  logic [NUM_PORTS-1:0] slice_ack_tgl;
  logic [31:0]          slice_rdata [NUM_PORTS];
  logic [NUM_PORTS-1:0] event_tgl;
  logic [3:0]           event_kinds [NUM_PORTS];
  logic [15:0]          event_ecc [NUM_PORTS];
  logic [NUM_PORTS-1:0] event_ack_tgl;
  logic [NUM_PORTS-1:0] link_down;

  assign rx_clk_side  = '{rx_clk_l, rx_clk_r};
  assign tx_clk_side  = '{tx_clk_l, tx_clk_r};
  assign rt_step_side = '{rt_step[0], rt_step[2]};

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [3:0] rx_lane_bits [4];
    logic [3:0] tx_lane_bits [4];

    // Uncorrectable ECC errors reach the control block as events instead
    /* verilator lint_off UNUSEDSIGNAL */
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign rx_lane_bits[lane] = rx_word[p][lane];
      assign tx_word[p][lane]   = tx_lane_bits[lane];
    end

    port_slice #(.PORT(p)) u_slice (
      .alloc_clk     (alloc_clk),
      .alloc_rst     (alloc_rst_slice[p]),
      .rx_clk        (rx_clk_side[p / 2]),
      .rx_rst        (rx_rst[p / 2]),
      .tx_clk        (tx_clk_side[p / 2]),
      .tx_rst        (tx_rst[p / 2]),
      .tx_lost       (tx_lost[p / 2]),
      .rx_lane_bits  (rx_lane_bits),
      .tx_lane_bits  (tx_lane_bits),
      .rt_pos        (rt_pos[p / 2]),
      .side_alive    (side_alive[p / 2]),
      .rt_step       (rt_step[p]),
      .slice_req_tgl (slice_req_tgl[p]),
      .slice_we      (slice_we),
      .slice_addr    (slice_addr),
      .slice_wdata   (slice_wdata),
      .slice_ack_tgl (slice_ack_tgl[p]),
      .slice_rdata   (slice_rdata[p]),
      .link_down     (link_down[p]),
      .event_tgl     (event_tgl[p]),
      .event_kinds   (event_kinds[p]),
      .event_ecc     (event_ecc[p]),
      .event_ack_tgl (event_ack_tgl[p])
    );
  end

  // Control block and QSPI pins
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;

  ctrl_block u_ctrl (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .qspi_rst         (qspi_rst),
    .qspi_sck         (qspi_sck),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io_in       (qspi_io),
    .qspi_io_out      (qspi_io_out),
    .qspi_io_oe       (qspi_io_oe),
    .alloc_rst        (alloc_rst),
    .slice_req_tgl    (slice_req_tgl),
    .slice_we         (slice_we),
    .slice_addr       (slice_addr),
    .slice_wdata      (slice_wdata),
    .slice_ack_tgl    (slice_ack_tgl),
    .slice_rdata      (slice_rdata),
    .event_tgl        (event_tgl),
    .event_kinds      (event_kinds),
    .event_ecc        (event_ecc),
    .event_ack_tgl    (event_ack_tgl),
    .link_down        (link_down),
    .pll_lock         (pll_lock),
    .alarm_link_down  (alarm_link_down),
    .alarm_ecc        (alarm_ecc),
    .alarm_pll_unlock (alarm_pll_unlock)
  );

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

endmodule
