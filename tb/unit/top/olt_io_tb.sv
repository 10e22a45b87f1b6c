// Clock, reset and link gearing checks
module olt_io_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import olt_pkg::*;

  localparam real REF_HALF = 20.0;
  localparam real FCLK_L   = 1000.0 / 300.0 / (1.0 + 100.0e-6);
  localparam real FCLK_R   = 1000.0 / 300.0 / (1.0 - 100.0e-6);
  localparam int  WORDS    = 240;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit good, input string name, input real seen);
    if (good) begin
      passed = passed + 1;
      $display("PASS: %0s (%0.4f)", name, seen);
    end else begin
      failed = failed + 1;
      $display("FAIL: %0s (%0.4f)", name, seen);
    end
  endtask

  function automatic real abs_real(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Board clocks and reset
  logic ref_clk = 1'b0;
  logic rst_n;
  logic fclk_run [2];
  logic rx_fclk [2];

  always #(REF_HALF) ref_clk = ~ref_clk;

  // Forwarded clocks at plus and minus 100 ppm, scheduled from absolute times.
  // The delays are computed and never zero.
  /* verilator lint_off ZERODLY */
  for (genvar side = 0; side < 2; side++) begin : g_fclk
    initial begin : run
      real half;
      real next_edge;

      half = (side == 0 ? FCLK_L : FCLK_R) / 2.0;
      rx_fclk[side] = 1'b0;
      next_edge = 0.0;
      forever begin
        next_edge = next_edge + half;
        #(next_edge - $realtime);
        if (fclk_run[side]) rx_fclk[side] = ~rx_fclk[side];
        else                rx_fclk[side] = 1'b0;
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // Device under test
  logic [7:0]           rx_pin [2];
  logic [7:0]           tx_pin [2];
  logic                 tx_fclk [2];
  logic                 alloc_clk;
  logic                 ctrl_clk;
  logic                 rx_eclk [2];
  logic                 rx_clk [2];
  logic                 tx_eclk [2];
  logic                 tx_clk [2];
  logic                 pll_lock;
  logic                 alloc_rst;
  logic [3:0]           alloc_rst_slice;
  logic                 ctrl_rst;
  logic                 qspi_rst;
  logic                 rx_rst [2];
  logic                 tx_rst [2];
  logic                 tx_lost [2];
  logic [3:0]           rx_word [NUM_PORTS][4];

  // Each side drives its own elements of these from its own clock
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0]           tx_word [NUM_PORTS][4];
  logic [15:0]          tx_lfsr [2][8];
  /* verilator lint_on MULTIDRIVEN */
  logic [RT_STEP_W-1:0] rt_step [2];
  logic [POS_W-1:0]     rt_pos [2];
  logic                 side_alive [2];

  assign rt_step = '{RT_STEP_RESET, RT_STEP_RESET};

  olt_io u_io (
    .ref_clk    (ref_clk),
    .rst_n      (rst_n),
    .rx_fclk_l  (rx_fclk[0]),
    .rx_fclk_r  (rx_fclk[1]),
    .rx_pin_l   (rx_pin[0]),
    .rx_pin_r   (rx_pin[1]),
    .tx_fclk_l  (tx_fclk[0]),
    .tx_fclk_r  (tx_fclk[1]),
    .tx_pin_l   (tx_pin[0]),
    .tx_pin_r   (tx_pin[1]),
    .alloc_clk  (alloc_clk),
    .ctrl_clk   (ctrl_clk),
    .rx_eclk_l  (rx_eclk[0]),
    .rx_eclk_r  (rx_eclk[1]),
    .rx_clk_l   (rx_clk[0]),
    .rx_clk_r   (rx_clk[1]),
    .tx_eclk_l  (tx_eclk[0]),
    .tx_eclk_r  (tx_eclk[1]),
    .tx_clk_l   (tx_clk[0]),
    .tx_clk_r   (tx_clk[1]),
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
    .rt_step    (rt_step),
    .rt_pos     (rt_pos),
    .side_alive (side_alive)
  );

  // Send a pseudo-random bit on every receive lane, a quarter period after
  // each forwarded clock edge, so each edge samples the middle of a bit.
  // Lane streams are kept to look the received words up in.
  localparam int MAX_BITS = 4096;

  logic [15:0] rx_lfsr [2][8];
  logic        rx_sent [2][8][MAX_BITS];
  logic        rx_got [2][8][MAX_BITS];
  integer      rx_sent_count [2][8];
  integer      rx_got_count [2][8];
  logic        rx_record [2];
  logic        rx_collect [2];

  for (genvar side = 0; side < 2; side++) begin : g_rx_source
    for (genvar pin = 0; pin < 8; pin++) begin : g_pin
      initial begin
        rx_lfsr[side][pin] = 16'h1234 + 16'(side * 8 + pin) * 16'h0f31;
        rx_pin[side][pin]  = 1'b0;
      end

      always @(posedge rx_fclk[side] or negedge rx_fclk[side]) begin
        #((side == 0 ? FCLK_L : FCLK_R) / 4.0);
        rx_pin[side][pin] = rx_lfsr[side][pin][0];
        if (rx_record[side] && rx_sent_count[side][pin] < MAX_BITS) begin
          rx_sent[side][pin][rx_sent_count[side][pin]] = rx_lfsr[side][pin][0];
          rx_sent_count[side][pin] = rx_sent_count[side][pin] + 1;
        end
        rx_lfsr[side][pin] = {rx_lfsr[side][pin][0] ^ rx_lfsr[side][pin][2] ^ rx_lfsr[side][pin][3]
                              ^ rx_lfsr[side][pin][5], rx_lfsr[side][pin][15:1]};
      end

      // Collect received words, Q0 earliest, while the side is out of reset
      always @(posedge rx_clk[side]) begin
        if (rx_collect[side] && !rx_rst[side]) begin
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (rx_got_count[side][pin] < MAX_BITS) begin
              rx_got[side][pin][rx_got_count[side][pin]] = rx_word[side * 2 + pin / 4][pin % 4][bit_index];
              rx_got_count[side][pin] = rx_got_count[side][pin] + 1;
            end
          end
        end
      end
    end
  end

  // Drive pseudo-random words on every transmit lane and keep them
  logic        tx_sent [2][8][MAX_BITS];
  logic        tx_seen [2][8][MAX_BITS];
  integer      tx_sent_count [2][8];
  integer      tx_seen_count [2][8];
  logic        tx_record [2];
  logic        tx_collect [2];
  integer      fclk_mismatch [2];

  for (genvar side = 0; side < 2; side++) begin : g_tx_source
    for (genvar pin = 0; pin < 8; pin++) begin : g_pin
      initial tx_lfsr[side][pin] = 16'h4321 + 16'(side * 8 + pin) * 16'h1d0b;

      always @(posedge tx_clk[side]) begin
        if (tx_rst[side]) begin
          tx_word[side * 2 + pin / 4][pin % 4] <= 4'd0;
        end else begin
          tx_word[side * 2 + pin / 4][pin % 4] <= tx_lfsr[side][pin][3:0];
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (tx_record[side] && tx_sent_count[side][pin] < MAX_BITS) begin
              tx_sent[side][pin][tx_sent_count[side][pin]] = tx_lfsr[side][pin][bit_index];
              tx_sent_count[side][pin] = tx_sent_count[side][pin] + 1;
            end
          end
          tx_lfsr[side][pin] <= {tx_lfsr[side][pin][3:0] ^ tx_lfsr[side][pin][7:4], tx_lfsr[side][pin][15:4]};
        end
      end

      // Sample as the far end would, a quarter period after each forwarded clock edge
      always @(posedge tx_fclk[side] or negedge tx_fclk[side]) begin
        #(1000.0 / 300.0 / 4.0);
        if (tx_collect[side] && tx_seen_count[side][pin] < MAX_BITS) begin
          tx_seen[side][pin][tx_seen_count[side][pin]] = tx_pin[side][pin];
          tx_seen_count[side][pin] = tx_seen_count[side][pin] + 1;
        end
      end
    end

    // The forwarded clock follows the edge clock
    always @(posedge tx_eclk[side] or negedge tx_eclk[side]) begin
      #(1000.0 / 300.0 / 4.0);
      if (tx_collect[side] && tx_fclk[side] !== tx_eclk[side]) fclk_mismatch[side] = fclk_mismatch[side] + 1;
    end
  end

  // Find the received bits as one unbroken run of the sent stream
  task automatic check_receive(input int side, input string label);
    integer bad;
    integer offset;
    bit     match;

    bad = 0;
    for (int pin = 0; pin < 8; pin++) begin
      offset = -1;
      for (int start = 0; start + rx_got_count[side][pin] <= rx_sent_count[side][pin] && offset < 0; start++) begin
        match = 1'b1;
        for (int index = 0; index < rx_got_count[side][pin] && match; index++) begin
          if (rx_got[side][pin][index] !== rx_sent[side][pin][start + index]) match = 1'b0;
        end
        if (match) offset = start;
      end
      if (offset < 0 || rx_got_count[side][pin] < 400) bad = bad + 1;
    end
    check(bad == 0, label, bad);
  endtask

  task automatic check_transmit(input int side, input string label);
    integer bad;
    integer offset;
    bit     match;

    bad = 0;
    for (int pin = 0; pin < 8; pin++) begin
      offset = -1;
      for (int start = 0; start + tx_seen_count[side][pin] <= tx_sent_count[side][pin] && offset < 0; start++) begin
        match = 1'b1;
        for (int index = 0; index < tx_seen_count[side][pin] && match; index++) begin
          if (tx_seen[side][pin][index] !== tx_sent[side][pin][start + index]) match = 1'b0;
        end
        if (match) offset = start;
      end
      if (offset < 0 || tx_seen_count[side][pin] < 400) bad = bad + 1;
    end
    check(bad == 0, label, bad);
  endtask

  // Wait on one side's receive clock. The side is chosen outside the event
  // control, which Icarus evaluates only once.
  task automatic wait_words(input bit right, input int count);
    if (right) repeat (count) @(posedge rx_clk[1]);
    else       repeat (count) @(posedge rx_clk[0]);
  endtask

  // Record the sent streams around the collection window, so the lag is covered
  task automatic capture(input bit left, input bit right);
    for (int pin = 0; pin < 8; pin++) begin
      rx_sent_count[0][pin] = 0;
      rx_sent_count[1][pin] = 0;
      rx_got_count[0][pin]  = 0;
      rx_got_count[1][pin]  = 0;
      tx_sent_count[0][pin] = 0;
      tx_sent_count[1][pin] = 0;
      tx_seen_count[0][pin] = 0;
      tx_seen_count[1][pin] = 0;
    end
    rx_record = '{left, right};
    tx_record = '{left, right};
    wait_words(right, 12);
    rx_collect = '{left, right};
    tx_collect = '{left, right};
    wait_words(right, WORDS);
    rx_collect = '{1'b0, 1'b0};
    tx_collect = '{1'b0, 1'b0};
    #100;
    rx_record = '{1'b0, 1'b0};
    tx_record = '{1'b0, 1'b0};
  endtask

  // Measure a clock in MHz over a number of its periods
  `define MEASURE(label, clock, cycles, result) \
    begin : label \
      real first; \
      @(posedge clock); \
      first = $realtime; \
      repeat (cycles) @(posedge clock); \
      result = (cycles) * 1000.0 / ($realtime - first); \
    end

  // Longest gap between right receive clock edges, to show the right side undisturbed
  real right_last = 0.0;
  real right_gap  = 0.0;
  logic watch_right = 1'b0;

  always @(posedge rx_clk[1]) begin
    if (watch_right && $realtime - right_last > right_gap) right_gap = $realtime - right_last;
    right_last = $realtime;
  end

  // Times of reset events
  real lock_time      = -1.0;
  real alloc_out_time = -1.0;
  real ctrl_out_time  = -1.0;
  real alive_time [2];
  real rx_out_time [2];
  real tx_out_time [2];

  logic alloc_reset_seen = 1'b0;
  logic ctrl_reset_seen  = 1'b0;

  always @(posedge alloc_clk) if (alloc_rst === 1'b1) alloc_reset_seen = 1'b1;

  // Count edges on which a slice's copy of the allocator reset differs
  int alloc_copy_mismatch = 0;

  always @(posedge alloc_clk) #0.1 if (alloc_rst_slice !== {4{alloc_rst}}) alloc_copy_mismatch++;
  always @(posedge ctrl_clk) if (ctrl_rst === 1'b1) ctrl_reset_seen = 1'b1;
  always @(posedge pll_lock) if (lock_time < 0.0) lock_time = $realtime;
  always @(negedge alloc_rst) if (alloc_out_time < 0.0) alloc_out_time = $realtime;
  always @(negedge ctrl_rst) if (ctrl_out_time < 0.0) ctrl_out_time = $realtime;

  for (genvar side = 0; side < 2; side++) begin : g_times
    initial begin
      alive_time[side]  = -1.0;
      rx_out_time[side] = -1.0;
      tx_out_time[side] = -1.0;
    end
    always @(posedge side_alive[side]) alive_time[side] = $realtime;
    always @(negedge rx_rst[side]) rx_out_time[side] = $realtime;
    always @(negedge tx_rst[side]) if (tx_out_time[side] < 0.0) tx_out_time[side] = $realtime;
  end

  initial begin
    real    alloc_mhz;
    real    ctrl_mhz;
    real    tx_mhz [2];
    real    rx_mhz [2];
    real    stop_time;
    real    return_time;
    logic [POS_W-1:0] pos_before [2];

    fclk_run      = '{1'b1, 1'b1};
    rx_record     = '{1'b0, 1'b0};
    rx_collect    = '{1'b0, 1'b0};
    tx_record     = '{1'b0, 1'b0};
    tx_collect    = '{1'b0, 1'b0};
    fclk_mismatch = '{0, 0};

    rst_n = 1'b0;

    fork
      begin
        $display("olt_io: power-on");
        #100;
        rst_n = 1'b1;
        wait (!rx_rst[0] && !rx_rst[1] && !tx_rst[0] && !tx_rst[1]);
        #10;
        check(lock_time > 0.0 && alloc_out_time > lock_time && ctrl_out_time > lock_time,
              "core resets end after the PLL locks", alloc_out_time - lock_time);
        check(alloc_reset_seen && ctrl_reset_seen, "core resets are seen on their first clock edges",
              alloc_reset_seen + ctrl_reset_seen);
        check(!qspi_rst, "QSPI reset follows rst_n", qspi_rst);
        for (int side = 0; side < 2; side++) begin
          check(alive_time[side] > 0.0 && rx_out_time[side] > alive_time[side],
                $sformatf("side %0d receive reset ends after its clock is seen", side),
                rx_out_time[side] - alive_time[side]);
          check(tx_out_time[side] > lock_time, $sformatf("side %0d transmit reset ends after lock", side),
                tx_out_time[side]);
        end

        $display("olt_io: clock frequencies");
        `MEASURE(measure_alloc, alloc_clk, 300, alloc_mhz)
        `MEASURE(measure_ctrl, ctrl_clk, 200, ctrl_mhz)
        check(abs_real(alloc_mhz - 75.0) < 0.075, "alloc_clk 75 MHz", alloc_mhz);
        check(abs_real(ctrl_mhz - 50.0) < 0.05, "ctrl_clk 50 MHz", ctrl_mhz);
        for (int side = 0; side < 2; side++) begin
          real mhz;
          real expected;
          if (side == 0) begin
            `MEASURE(measure_tx_left, tx_clk[0], 600, mhz)
          end else begin
            `MEASURE(measure_tx_right, tx_clk[1], 600, mhz)
          end
          tx_mhz[side] = mhz;
          check(abs_real(mhz - 150.0) < 0.15, $sformatf("side %0d tx_clk 150 MHz", side), mhz);
          if (side == 0) begin
            `MEASURE(measure_rx_left, rx_clk[0], 600, mhz)
          end else begin
            `MEASURE(measure_rx_right, rx_clk[1], 600, mhz)
          end
          rx_mhz[side] = mhz;
          expected = 500.0 / (side == 0 ? FCLK_L : FCLK_R);
          check(abs_real(mhz - expected) < 0.001 * expected, $sformatf("side %0d rx_clk half the forwarded clock", side), mhz);
        end

        $display("olt_io: link data in both directions");
        capture(1'b1, 1'b1);
        for (int side = 0; side < 2; side++) begin
          check_receive(side, $sformatf("side %0d receive words are the lane streams, Q0 earliest", side));
          check_transmit(side, $sformatf("side %0d transmit lanes carry the words, D0 first", side));
          check(fclk_mismatch[side] == 0, $sformatf("side %0d forwarded clock follows the edge clock", side),
                fclk_mismatch[side]);
        end

        $display("olt_io: left forwarded clock stops for 5 us");
        pos_before[0] = rt_pos[0];
        pos_before[1] = rt_pos[1];
        watch_right = 1'b1;
        right_gap = 0.0;
        stop_time = $realtime;
        fclk_run[0] = 1'b0;
        capture(1'b0, 1'b1);
        /* verilator lint_off ZERODLY */
        #(5000.0 - ($realtime - stop_time));
        /* verilator lint_on ZERODLY */
        check(!side_alive[0] && rx_rst[0], "left side is dead and its receive reset is on", $realtime - stop_time);
        check(side_alive[1] && !rx_rst[1] && !tx_rst[0] && !tx_rst[1], "right side and transmit stay out of reset",
              side_alive[1]);
        return_time = $realtime;
        fclk_run[0] = 1'b1;
        wait (!rx_rst[0]);
        #1;
        check(rx_out_time[0] - return_time < 50000.0, "left receive reset ends within 50 us of the clock's return",
              rx_out_time[0] - return_time);
        check_receive(1, "right receive words unbroken while the left stops");
        check(right_gap < 6.8, "right receive clock never paused", right_gap);
        check(rt_pos[1] != pos_before[1], "right time base still advancing", rt_pos[1] - pos_before[1]);

        $display("olt_io: left receive after the restart");
        capture(1'b1, 1'b0);
        check_receive(0, "left receive words are the lane streams again");
        check(alloc_copy_mismatch == 0, "every slice copy of the allocator reset follows it",
              alloc_copy_mismatch);
      end
      begin
        #200000;
        failed = failed + 1;
        $display("FAIL: time-out");
      end
    join_any
    $display("olt_io_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
