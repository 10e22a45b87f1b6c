// Clocks and resets
module clock_tree (
  input  logic ref_clk,
  input  logic rst_n,

  // Per side, 0 left and 1 right
  input  logic side_alive [2],
  input  logic rx_clk [2],
  input  logic tx_clk [2],

  output logic alloc_clk,
  output logic ctrl_clk,
  output logic tx_pll_l,
  output logic tx_pll_r,
  output logic pll_lock,

  output logic alloc_rst,
  output logic [3:0] alloc_rst_slice,
  output logic ctrl_rst,
  output logic qspi_rst,
  output logic rx_rst [2],
  output logic rx_time_rst [2],
  output logic tx_rst [2],
  output logic tx_lost [2],

  output logic rx_stop [2],
  output logic rx_div_rst [2],
  output logic tx_stop [2],
  output logic tx_div_rst [2]
);

  // Upper-left PLL, VCO 600 MHz from 25 MHz. Unused PLL outputs stay open.
  logic lock_left;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (8),
    .CLKOS_CPHASE  (1),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (12),
    .CLKOS2_CPHASE (1),
    .CLKOS2_FPHASE (0)
  ) u_pll_left (
    .CLKI         (ref_clk),
    .CLKFB        (tx_pll_l),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll_l),
    .CLKOS        (alloc_clk),
    .CLKOS2       (ctrl_clk),
    .CLKOS3       (),
    .LOCK         (lock_left),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Upper-right PLL, fed through the primary clock network
  logic ref_global;
  logic lock_right;

  DCCA u_ref_dcc (
    .CLKI (ref_clk),
    .CE   (1'b1),
    .CLKO (ref_global)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (12),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0)
  ) u_pll_right (
    .CLKI         (ref_global),
    .CLKFB        (tx_pll_r),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll_r),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (lock_right),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_lock = lock_left & lock_right;

  // Core domain resets. Lock is also taken through each domain's own
  // synchronizer, so reset stays asserted for the first clock edges after
  // lock and the synchronizers see it even where no falling edge reached them.
  logic alloc_locked;
  logic ctrl_locked;
  logic restart_rst;

  assign qspi_rst = !rst_n;

  sync_bit u_alloc_locked (
    .clk (alloc_clk),
    .rst (!lock_left),
    .d   (1'b1),
    .q   (alloc_locked)
  );

  sync_bit u_ctrl_locked (
    .clk (ctrl_clk),
    .rst (!lock_left),
    .d   (1'b1),
    .q   (ctrl_locked)
  );

  logic alloc_arst_n;
  logic alloc_rst_early;

  assign alloc_arst_n = rst_n & lock_left & alloc_locked;

  reset_sync #(.STAGES(2)) u_alloc_rst (
    .clk    (alloc_clk),
    .arst_n (alloc_arst_n),
    .rst    (alloc_rst_early)
  );

  // Copy the last stage for each slice and for the rest, because one flop
  // driving the allocator's 6,900 resets across the device congests the
  // router. The keep on each copy's own block stops synthesis from merging
  // the copies.
  (* keep *)
  always_ff @(posedge alloc_clk or negedge alloc_arst_n) begin
    if (!alloc_arst_n) alloc_rst <= 1'b1;
    else               alloc_rst <= alloc_rst_early;
  end

  for (genvar port = 0; port < 4; port++) begin : g_slice_rst
    logic copy;

    (* keep *)
    always_ff @(posedge alloc_clk or negedge alloc_arst_n) begin
      if (!alloc_arst_n) copy <= 1'b1;
      else               copy <= alloc_rst_early;
    end

    assign alloc_rst_slice[port] = copy;
  end

  reset_sync u_ctrl_rst (
    .clk    (ctrl_clk),
    .arst_n (rst_n & lock_left & ctrl_locked),
    .rst    (ctrl_rst)
  );

  // Give the sequencers their own reset, so a control reset alone leaves the
  // link clocks and traffic running
  reset_sync u_restart_rst (
    .clk    (ctrl_clk),
    .arst_n (rst_n & lock_left & ctrl_locked),
    .rst    (restart_rst)
  );

  // Restart each side's edge clocks and release its link resets
  logic tx_clock_ok [2];
  logic rx_run [2];
  logic tx_run [2];

  assign tx_clock_ok[0] = lock_left;
  assign tx_clock_ok[1] = lock_right;

  for (genvar side = 0; side < 2; side++) begin : g_side
    clock_restart u_rx_restart (
      .clk       (ctrl_clk),
      .rst       (restart_rst),
      .clock_ok  (side_alive[side]),
      .eclk_stop (rx_stop[side]),
      .div_rst   (rx_div_rst[side]),
      .run       (rx_run[side])
    );

    // Keep the transmit edge clock through a reset, so that the lanes finish
    // the block in progress instead of stopping in it
    clock_restart #(.STOP_IN_RESET(1'b0)) u_tx_restart (
      .clk       (ctrl_clk),
      .rst       (restart_rst),
      .clock_ok  (tx_clock_ok[side]),
      .eclk_stop (tx_stop[side]),
      .div_rst   (tx_div_rst[side]),
      .run       (tx_run[side])
    );

    reset_sync u_rx_rst (
      .clk    (rx_clk[side]),
      .arst_n (rst_n & rx_run[side]),
      .rst    (rx_rst[side])
    );

    reset_sync u_tx_rst (
      .clk    (tx_clk[side]),
      .arst_n (rst_n & tx_clock_ok[side] & tx_run[side]),
      .rst    (tx_rst[side])
    );

    // Clear the transmit lanes at once when the side's PLL loses lock
    reset_sync u_tx_lost (
      .clk    (tx_clk[side]),
      .arst_n (tx_clock_ok[side]),
      .rst    (tx_lost[side])
    );

    // Keep the time base out of the link reset, because side_alive comes
    // from it and is what ends that reset
    reset_sync u_rx_time_rst (
      .clk    (rx_clk[side]),
      .arst_n (rst_n),
      .rst    (rx_time_rst[side])
    );
  end

endmodule
