// Four-state check of the netlist
`timescale 1ps/1ps
module fourstate_tb;

  reg        ref_clk   = 1'b0;
  reg        rst_n     = 1'b0;
  reg        qspi_sck  = 1'b0;
  reg        qspi_cs_n = 1'b1;
  reg        rx_fclk_l = 1'b0;
  reg        rx_fclk_r = 1'b0;
  wire [3:0] rx_lane_0 = 4'b0000;
  wire [3:0] rx_lane_1 = 4'b0000;
  wire [3:0] rx_lane_2 = 4'b0000;
  wire [3:0] rx_lane_3 = 4'b0000;
  wire [3:0] qspi_io;
  wire [3:0] alarm_link_down;
  wire       alarm_ecc;
  wire       alarm_pll_unlock;
  wire       tx_fclk_l;
  wire       tx_fclk_r;
  wire [3:0] tx_lane_0;
  wire [3:0] tx_lane_1;
  wire [3:0] tx_lane_2;
  wire [3:0] tx_lane_3;

  // The board pulls the QSPI data lines up, so an undriven line reads 1
  // and only a driver with an unknown enable or value reads x
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  olt_top dut (.*);

  // Board reference at 25 MHz, forwarded MAC clocks at 300 MHz
  always #20000 ref_clk = ~ref_clk;
  always #1667 rx_fclk_l = ~rx_fclk_l;
  always #1666 rx_fclk_r = ~rx_fclk_r;

  wire [27:0] control = {alarm_link_down, alarm_ecc, alarm_pll_unlock, tx_fclk_l, tx_fclk_r,
                         tx_lane_0, tx_lane_1, tx_lane_2, tx_lane_3, qspi_io};

  integer checking   = 0;
  integer samples    = 0;
  integer unknowns   = 0;
  integer changes    = 0;
  integer run_us     = 40;
  integer reset_us   = 2;
  reg [27:0] first_bad;

  // Name one bit of the control vector
  task report_bit(input integer index);
    if (index >= 24)      $display("fourstate: unknown on alarm_link_down[%0d]", index - 24);
    else if (index == 23) $display("fourstate: unknown on alarm_ecc");
    else if (index == 22) $display("fourstate: unknown on alarm_pll_unlock");
    else if (index == 21) $display("fourstate: unknown on tx_fclk_l");
    else if (index == 20) $display("fourstate: unknown on tx_fclk_r");
    else if (index >= 4)  $display("fourstate: unknown on tx_lane_%0d[%0d]", 3 - (index - 4) / 4, (index - 4) % 4);
    else                  $display("fourstate: unknown on qspi_io[%0d]", index);
  endtask

  // Count every change and every unknown bit once reset is released
  always @(control) begin
    if (checking) begin
      changes = changes + 1;
      if ((^control) === 1'bx) begin
        if (unknowns == 0) first_bad = control;
        unknowns = unknowns + 1;
        if (unknowns <= 5) $display("fourstate: ERROR at %0t ps: control outputs %b", $time, control);
      end
    end
  end

  // Sample on the reference clock as well, so a steady x is seen too
  always @(posedge ref_clk) begin
    if (checking) begin
      samples = samples + 1;
      if ((^control) === 1'bx) begin
        if (unknowns == 0) first_bad = control;
        unknowns = unknowns + 1;
      end
    end
  end

  integer index;
  integer step;
  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 40;
    $display("fourstate: power-on reset for %0d us, then %0d us with idle links and QSPI", reset_us, run_us);
    #(reset_us * 1000000);
    rst_n = 1'b1;
    checking = 1;
    for (step = 1; step <= run_us; step = step + 1) begin
      #1000000;
      if (step % 5 == 0)
        $display("fourstate: %0d us after reset, %0d changes, %0d unknown samples, alarms %b %b %b",
                 step, changes, unknowns, alarm_link_down, alarm_ecc, alarm_pll_unlock);
    end
    checking = 0;

    // Report the outputs checked and the verdict
    $display("fourstate: checked 28 control bits: alarm_link_down[3:0], alarm_ecc, alarm_pll_unlock, tx_fclk_l, tx_fclk_r, tx_lane_0..3[3:0], qspi_io[3:0]");
    $display("fourstate: %0d changes and %0d reference-clock samples after reset", changes, samples);
    if (unknowns != 0) begin
      for (index = 0; index < 28; index = index + 1)
        if (first_bad[index] === 1'bx || first_bad[index] === 1'bz) report_bit(index);
      $display("FOURSTATE FAIL %0d unknown samples", unknowns);
    end else if (changes == 0 || samples == 0) begin
      $display("FOURSTATE FAIL nothing was sampled");
    end else begin
      $display("FOURSTATE PASS no unknown control output after reset");
    end
    $finish;
  end

endmodule
