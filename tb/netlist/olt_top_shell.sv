// Netlist shell for the top-level testbench

// Signals the testbench reads inside each port slice
module slice_taps (
  input logic        alloc_clk,
  input logic        alloc_rst,
  input logic [23:0] rt_pos
);
endmodule

module olt_top (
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

  olt_top_gates u_gates (.*);

  // Clocks and resets by their RTL names. Forcing one of these copies does not
  // reach the netlist, so the resets scenario cannot run on it.
  wire alloc_clk = u_gates.alloc_clk;
  wire ctrl_clk  = u_gates.ctrl_clk;
  wire rx_clk_l  = u_gates.rx_clk_l;
  wire rx_clk_r  = u_gates.rx_clk_r;
  wire tx_clk_l  = u_gates.tx_clk_l;
  wire tx_clk_r  = u_gates.tx_clk_r;
  wire alloc_rst = u_gates.alloc_rst;
  wire ctrl_rst  = u_gates.ctrl_rst;
  wire qspi_rst  = u_gates.qspi_rst;
  wire rx_rst [2];
  wire tx_rst [2];
  assign rx_rst[0] = u_gates.\g_port[0].u_slice.rx_rst ;
  assign rx_rst[1] = u_gates.\g_port[2].u_slice.rx_rst ;
  assign tx_rst[0] = u_gates.\g_port[0].u_slice.tx_rst ;
  assign tx_rst[1] = u_gates.\g_port[2].u_slice.tx_rst ;

  // Slice signals under the RTL hierarchy
  wire        slice_clk [4];
  wire        slice_rst [4];
  wire [23:0] slice_rt_pos [4];
  assign slice_clk[0]    = u_gates.\g_port[0].u_slice.alloc_clk ;
  assign slice_clk[1]    = u_gates.\g_port[1].u_slice.alloc_clk ;
  assign slice_clk[2]    = u_gates.\g_port[2].u_slice.alloc_clk ;
  assign slice_clk[3]    = u_gates.\g_port[3].u_slice.alloc_clk ;
  assign slice_rst[0]    = u_gates.\g_port[0].u_slice.alloc_rst ;
  assign slice_rst[1]    = u_gates.\g_port[1].u_slice.alloc_rst ;
  assign slice_rst[2]    = u_gates.\g_port[2].u_slice.alloc_rst ;
  assign slice_rst[3]    = u_gates.\g_port[3].u_slice.alloc_rst ;

  // Copies of the allocator reset by their RTL name, for the resets task
  wire [3:0]  alloc_rst_slice;
  assign alloc_rst_slice = {slice_rst[3], slice_rst[2], slice_rst[1], slice_rst[0]};
  assign slice_rt_pos[0] = u_gates.\g_port[0].u_slice.rt_pos ;
  assign slice_rt_pos[1] = u_gates.\g_port[1].u_slice.rt_pos ;
  assign slice_rt_pos[2] = u_gates.\g_port[2].u_slice.rt_pos ;
  assign slice_rt_pos[3] = u_gates.\g_port[3].u_slice.rt_pos ;

  for (genvar p = 0; p < 4; p++) begin : g_port
    slice_taps u_slice (
      .alloc_clk (slice_clk[p]),
      .alloc_rst (slice_rst[p]),
      .rt_pos    (slice_rt_pos[p])
    );
  end

endmodule
