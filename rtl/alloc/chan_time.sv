// Channel time base
module chan_time
  import olt_pkg::*;
(
  input  logic                 clk,
  // rst is released on clk, so the synchronizers may also take it asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 rx_clk,
  input  logic                 rx_rst,
  input  logic                 eclk_stop,
  input  logic [RT_STEP_W-1:0] rt_step,
  output logic [POS_W-1:0]     rt_pos,
  output logic                 side_alive
);

  localparam int COUNT_W      = 16;
  localparam int ACC_W        = 41;
  localparam int MAX_DELTA    = 8;
  localparam int DEAD_CYCLES  = 64;
  localparam int ALIVE_CYCLES = 256;

  // Allow a few missed toggles while the clock is being proven again
  localparam int ACTIVITY_GAP = 8;

  // Count forwarded clock cycles
  logic [COUNT_W-1:0] rx_count;
  logic [COUNT_W-1:0] rx_count_next;
  logic [COUNT_W-1:0] rx_gray;
  logic               rx_toggle;

  assign rx_count_next = rx_count + 1'b1;

  // Register the Gray code and toggle straight into the synchronizers.
  // The Gray bits must reach sync_gray within 6.67 ns of each other, the
  // shorter of the two clock periods.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_count  <= '0;
      rx_gray   <= '0;
      rx_toggle <= 1'b0;
    end else begin
      rx_count  <= rx_count_next;
      rx_gray   <= rx_count_next ^ (rx_count_next >> 1);
      rx_toggle <= rx_count_next[2];
    end
  end

  // Copy the count parity on the falling edge. While the edge clock is
  // stopped the two differ exactly when rx_clk stopped high.
  logic rx_fall_parity;

  always_ff @(negedge rx_clk) begin
    if (rx_rst) rx_fall_parity <= 1'b0;
    else        rx_fall_parity <= rx_count[0];
  end

  // Synchronize into the allocator clock
  logic [COUNT_W-1:0] gray_seen;
  logic               toggle_seen;

  for (genvar i = 0; i < COUNT_W; i++) begin : g_sync_gray
    sync_bit sync_gray (
      .clk (clk),
      .rst (rst),
      .d   (rx_gray[i]),
      .q   (gray_seen[i])
    );
  end

  sync_bit sync_toggle (
    .clk (clk),
    .rst (rst),
    .d   (rx_toggle),
    .q   (toggle_seen)
  );

  // Bring in the falling-edge parity and the sequencer's stop. The parity is
  // read only while the edge clock is stopped and it stands still.
  logic fall_seen;
  logic gate_seen;

  sync_bit sync_fall (
    .clk (clk),
    .rst (rst),
    .d   (rx_fall_parity),
    .q   (fall_seen)
  );

  sync_bit sync_gate (
    .clk (clk),
    .rst (rst),
    .d   (eclk_stop),
    .q   (gate_seen)
  );

  // Convert to binary
  logic [COUNT_W-1:0] count_seen;
  logic [COUNT_W-1:0] count_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_seen <= '0;
      count_prev <= '0;
    end else begin
      for (int i = 0; i < COUNT_W; i++) count_seen[i] <= ^(gray_seen >> i);
      count_prev <= count_seen;
    end
  end

  // Take the step modulo 2^16 and refuse anything that would move time back
  // or leap it, as after a receive reset. Wait until the synchronizers have
  // filled before trusting a step.
  logic [COUNT_W-1:0] delta;
  logic [3:0]         delta_taken;
  logic [2:0]         warmup;

  assign delta = count_seen - count_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      warmup      <= '0;
      delta_taken <= '0;
    end else begin
      if (warmup != 3'd7) warmup <= warmup + 1'b1;
      delta_taken <= (warmup == 3'd7 && delta <= COUNT_W'(MAX_DELTA)) ? delta[3:0] : '0;
    end
  end

  // Follow each edge clock stop of the restart sequencer. A stop counts only
  // if the clock ran into it. The phase is read three cycles after the stop
  // is seen, after the gate has closed and before the divider reset, which
  // comes 80 ns after the stop and pulls a high rx_clk low.
  logic       gate_before;
  logic [3:0] moved;
  logic [1:0] gate_age;
  logic       gate_live;
  logic       stopped_high;
  logic       restore;
  logic [RT_STEP_W+6:0] restore_amount;

  assign restore = gate_before && !gate_seen && gate_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_before  <= 1'b0;
      moved        <= '0;
      gate_age     <= '0;
      gate_live    <= 1'b0;
      stopped_high <= 1'b0;
    end else begin
      gate_before <= gate_seen;
      moved       <= {moved[2:0], warmup == 3'd7 && count_seen != count_prev};

      if (gate_seen && !gate_before) begin
        gate_live <= |moved;
        gate_age  <= 2'd1;
      end else if (gate_seen && gate_age != 2'd0) begin
        gate_age <= gate_age + 1'b1;
        if (gate_age == 2'd3) stopped_high <= count_seen[0] ^ fall_seen;
      end else if (!gate_seen) begin
        gate_age <= '0;
        if (gate_before) gate_live <= 1'b0;
      end
    end
  end

  // Restore the 72 forwarded-clock cycles (240 ns) that a stop hides, or 71
  // if rx_clk stopped high, because that cycle was counted whole at its
  // rising edge and the divider reset ends it after one forwarded cycle
  always_ff @(posedge clk) begin
    restore_amount <= ((RT_STEP_W + 7)'(rt_step) << 6) + ((RT_STEP_W + 7)'(rt_step) << 3)
                      - (stopped_high ? (RT_STEP_W + 7)'(rt_step) : '0);
  end

  // Build the advance in half steps from shifts, to leave the multipliers to
  // the allocator
  logic [RT_STEP_W+6:0] advance_next;
  logic [RT_STEP_W+6:0] advance;

  always_comb begin
    advance_next = '0;
    for (int i = 0; i < 4; i++) begin
      if (delta_taken[i]) advance_next = advance_next + ((RT_STEP_W + 7)'(rt_step) << (i + 1));
    end
    if (restore) advance_next = advance_next + restore_amount;
  end

  always_ff @(posedge clk) begin
    if (rst) advance <= '0;
    else     advance <= advance_next;
  end

  // Accumulate real time
  logic [ACC_W-1:0] rt_acc;

  always_ff @(posedge clk) begin
    if (rst) rt_acc <= '0;
    else     rt_acc <= rt_acc + ACC_W'(advance);
  end

  assign rt_pos = rt_acc[ACC_W-1 -: POS_W];

  // Watch the toggle
  logic       toggle_prev;
  logic       toggle_edge;
  logic [6:0] idle_cycles;
  logic [8:0] run_cycles;

  assign toggle_edge = toggle_seen != toggle_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_prev <= 1'b0;
      idle_cycles <= 7'(DEAD_CYCLES);
      run_cycles  <= '0;
      side_alive  <= 1'b0;
    end else begin
      toggle_prev <= toggle_seen;

      if (toggle_edge) idle_cycles <= '0;
      else if (idle_cycles != 7'(DEAD_CYCLES)) idle_cycles <= idle_cycles + 1'b1;

      // Declare the side dead after 64 quiet cycles, alive after 256 steady ones
      if (side_alive) begin
        run_cycles <= '0;
        if (!toggle_edge && idle_cycles == 7'(DEAD_CYCLES - 1)) side_alive <= 1'b0;
      end else if (idle_cycles >= 7'(ACTIVITY_GAP)) begin
        run_cycles <= '0;
      end else if (run_cycles == 9'(ALIVE_CYCLES - 1)) begin
        side_alive <= 1'b1;
      end else begin
        run_cycles <= run_cycles + 1'b1;
      end
    end
  end

endmodule
