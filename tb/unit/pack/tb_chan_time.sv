// Channel time base testbench
module tb_chan_time;
  import olt_pkg::*;

  // Times in femtoseconds
  localparam longint ALLOC_HALF = 6_666_667;
  localparam longint RX_PERIOD  = 6_666_667;
  localparam longint MS         = 64'd1_000_000_000_000;

  // Largest step in one allocator cycle: 8 forwarded-clock cycles
  localparam int MAX_STEP = 21;

  // Allowed wander of rt_pos around the forwarded-clock count, in quanta
  localparam int LAG_LIMIT = 8;

  // Allowed error after any number of restart gates: one rx_clk cycle
  localparam int RESTART_LIMIT = 3;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 rx_clk = 1'b0;
  logic                 rx_rst = 1'b1;
  logic                 eclk_stop = 1'b0;
  logic [RT_STEP_W-1:0] rt_step = RT_STEP_RESET;
  logic [POS_W-1:0]     rt_pos;
  logic                 side_alive;

  chan_time dut (
    .clk        (clk),
    .rst        (rst),
    .rx_clk     (rx_clk),
    .rx_rst     (rx_rst),
    .eclk_stop  (eclk_stop),
    .rt_step    (rt_step),
    .rt_pos     (rt_pos),
    .side_alive (side_alive)
  );

  // Clocks
  // A stopped rx_clk keeps its level, as behind a stopped edge clock, until
  // the divider reset pulls it low
  longint rx_half;
  bit     rx_running = 1;
  bit     rx_pull_low = 0;

  always #(ALLOC_HALF) clk = ~clk;

  always begin
    if (rx_running) begin
      #(rx_half) if (rx_running) rx_clk = ~rx_clk;
    end else begin
      @(rx_running or rx_pull_low);
      if (rx_pull_low) rx_clk = 1'b0;
    end
  end

  // Forwarded-clock cycles the MAC has counted, our resets or not. A restart
  // gate hides forwarded cycles from rx_clk, which extra_halves adds back.
  longint rx_cycles;
  longint extra_halves;

  always @(posedge rx_clk) rx_cycles++;

  // Checks at every allocator cycle
  int     errors;
  int     alloc_cycles;
  int     step_offset;
  bit     tracking;
  bit     leap_allowed;
  longint base_ideal;
  longint base_total;
  longint rt_total;
  longint lag_min;
  longint lag_max;
  logic [POS_W-1:0] last_pos;
  bit     have_last;

  task automatic fail(input string message);
    errors++;
    $display("[%0.3f us] ERROR %s", $realtime / 1e9, message);
    if (errors > 20) $fatal(1, "FAIL tb_chan_time: too many errors");
  endtask

  function automatic longint ideal_quanta();
    return ((2 * rx_cycles + extra_halves) * longint'(int'(rt_step) + step_offset)) >>> 17;
  endfunction

  always @(negedge clk) begin
    alloc_cycles++;
    if (rst) begin
      have_last = 0;
    end else begin
      if (have_last) begin
        logic [POS_W-1:0] step;
        step = rt_pos - last_pos;
        if ($signed(step) < 0) fail($sformatf("rt_pos went back from %0d to %0d", last_pos, rt_pos));
        else if (step > POS_W'(MAX_STEP) && !leap_allowed)
          fail($sformatf("rt_pos leapt by %0d", step));
        rt_total += longint'(step);
      end
      last_pos  = rt_pos;
      have_last = 1;
      if (tracking) begin
        longint lag;
        lag = (ideal_quanta() - base_ideal) - (rt_total - base_total);
        if (lag < lag_min) lag_min = lag;
        if (lag > lag_max) lag_max = lag;
        if (lag > LAG_LIMIT || lag < -LAG_LIMIT)
          fail($sformatf("rt_pos is %0d quanta off the forwarded clock", lag));
      end
    end
  end

  // Take the current position as the reference for tracking
  task automatic baseline();
    @(negedge clk);
    #1;
    base_ideal = ideal_quanta();
    base_total = rt_total;
    tracking   = 1;
  endtask

  task automatic run_for(input longint duration_fs, input string label);
    longint done;
    done = 0;
    while (done < duration_fs) begin
      longint slice;
      slice = (duration_fs - done > MS) ? MS : duration_fs - done;
      #(slice);
      done += slice;
      $display("[%0.3f us] %s: %0.1f ms, rt_pos %0d, lag %0d..%0d quanta", $realtime / 1e9,
               label, real'(done) / real'(MS), rt_pos, lag_min, lag_max);
    end
  endtask

  function automatic longint half_period(input int ppm);
    return (RX_PERIOD * (1_000_000 - longint'(ppm)) / 1_000_000 + 1) / 2;
  endfunction

  // Count allocator cycles until side_alive reaches a level
  task automatic wait_alive(input bit level, input int limit, output int cycles);
    cycles = 0;
    while (side_alive != level && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // Long run at one clock offset
  task automatic test_drift(input int ppm, input longint duration_fs);
    $display("[%0.3f us] forwarded clock at %0d ppm for %0.1f ms", $realtime / 1e9, ppm,
             real'(duration_fs) / real'(MS));
    rx_half = half_period(ppm);
    repeat (20) @(negedge clk);
    lag_min = 0;
    lag_max = 0;
    baseline();
    run_for(duration_fs, $sformatf("%0d ppm", ppm));
    tracking = 0;
  endtask

  // Stop the forwarded clock, then bring it back
  task automatic test_clock_stop();
    int cycles;
    logic [POS_W-1:0] held;
    $display("[%0.3f us] stop the forwarded clock for 20 us", $realtime / 1e9);
    if (!side_alive) fail("side not alive before the stop");
    tracking = 0;
    @(negedge rx_clk);
    rx_running = 0;
    @(negedge clk);
    wait_alive(1'b0, 200, cycles);
    $display("[%0.3f us]   side_alive fell after %0d allocator cycles", $realtime / 1e9, cycles);
    if (cycles < 63 || cycles > 72) fail($sformatf("side_alive fell after %0d cycles", cycles));
    held = rt_pos;
    #(64'd10_000_000_000);
    $display("[%0.3f us]   restart gate while the clock is stopped", $realtime / 1e9);
    eclk_stop = 1'b1;
    #(64'd240_000_000);
    eclk_stop = 1'b0;
    #(64'd10_000_000_000);
    if (rt_pos != held) fail("rt_pos moved while the clock was stopped");
    if (side_alive) fail("side came back without a clock");

    $display("[%0.3f us] restart the forwarded clock", $realtime / 1e9);
    rx_running = 1;
    wait_alive(1'b1, 400, cycles);
    $display("[%0.3f us]   side_alive rose after %0d allocator cycles", $realtime / 1e9, cycles);
    if (cycles < 256 || cycles > 270) fail($sformatf("side_alive rose after %0d cycles", cycles));
    lag_min = 0;
    lag_max = 0;
    baseline();
    run_for(MS / 2, "after restart");
    tracking = 0;
  endtask

  // Run the restart sequencer's gate on a running clock: stop rx_clk high or
  // low, pull it low with the divider reset 80 ns in, and start it again on
  // the 73rd forwarded-clock edge, 72 edges being hidden. Tracking keeps the
  // baseline from before the gate.
  task automatic test_restart(input bit stop_high);
    longint start_fs;
    $display("[%0.3f us] restart gate with rx_clk stopped %s", $realtime / 1e9,
             stop_high ? "high" : "low");
    if (!tracking) begin
      lag_min = 0;
      lag_max = 0;
      baseline();
    end
    if (stop_high) @(posedge rx_clk);
    else           @(negedge rx_clk);
    start_fs = longint'($realtime);
    rx_running = 0;
    #(64'd1_000_000);
    eclk_stop = 1'b1;
    tracking = 0;
    leap_allowed = 1;
    #(64'd79_000_000);
    rx_pull_low = 1;
    #(64'd160_000_000);
    eclk_stop = 1'b0;
    #(start_fs + 72 * rx_half - longint'($realtime));
    rx_pull_low = 0;
    rx_running = 1;
    extra_halves += stop_high ? 71 : 72;
    repeat (40) @(negedge clk);
    leap_allowed = 0;
    tracking = 1;
    run_for(MS / 4, $sformatf("after a gate stopped %s", stop_high ? "high" : "low"));
    if (lag_min < -RESTART_LIMIT || lag_max > RESTART_LIMIT)
      fail($sformatf("rt_pos %0d..%0d quanta off the forwarded clock after restart gates",
                     lag_min, lag_max));
  endtask

  // A receive reset restarts the cycle count, so one step must be refused
  task automatic test_rx_reset();
    longint lost;
    longint before_ideal;
    longint before_total;
    $display("[%0.3f us] receive reset in mid-run", $realtime / 1e9);
    tracking = 0;
    before_ideal = ideal_quanta();
    before_total = rt_total;
    @(negedge rx_clk);
    rx_rst = 1'b1;
    repeat (5) @(negedge rx_clk);
    rx_rst = 1'b0;
    repeat (50) @(negedge clk);
    lost = (ideal_quanta() - before_ideal) - (rt_total - before_total);
    $display("[%0.3f us]   %0d quanta lost across the reset", $realtime / 1e9, lost);
    if (lost < 0 || lost > 40) fail($sformatf("%0d quanta lost across a receive reset", lost));
    if (!side_alive) fail("side died during a short receive reset");
    lag_min = 0;
    lag_max = 0;
    baseline();
    run_for(MS / 2, "after receive reset");
    tracking = 0;
  endtask

  // An allocator reset restarts time from zero without a leap
  task automatic test_alloc_reset();
    int cycles;
    $display("[%0.3f us] allocator reset in mid-run", $realtime / 1e9);
    tracking = 0;
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (rt_pos != '0) fail($sformatf("rt_pos %0d right after reset", rt_pos));
    if (side_alive) fail("side alive right after reset");
    wait_alive(1'b1, 400, cycles);
    if (cycles < 256 || cycles > 275) fail($sformatf("side_alive rose %0d cycles after reset", cycles));
    lag_min = 0;
    lag_max = 0;
    baseline();
    run_for(MS / 2, "after allocator reset");
    tracking = 0;
  endtask

  initial begin
    longint run_fs;
    int run_ms;
    string test_name;
    if (!$value$plusargs("run_ms=%d", run_ms)) run_ms = 10;
    if (!$value$plusargs("step_offset=%d", step_offset)) step_offset = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    run_fs = longint'(run_ms) * MS;
    rx_half = half_period(0);
    errors = 0;

    // Release the resets apart, receive side first
    #(100_000_000);
    rx_rst = 1'b0;
    #(300_000_000);
    rst = 1'b0;

    if (test_name == "all" || test_name == "drift") begin
      test_drift(100, run_fs);
      test_drift(-100, run_fs);
    end
    if (test_name == "all" || test_name == "events") begin
      test_drift(0, MS);
      test_clock_stop();
      for (int k = 0; k < 8; k++) test_restart(k[0]);
      tracking = 0;
      test_rx_reset();
      test_alloc_reset();
    end

    $display("[%0.3f us] %0d allocator cycles, %0d forwarded-clock cycles", $realtime / 1e9,
             alloc_cycles, rx_cycles);
    if (errors == 0) begin
      $display("PASS tb_chan_time %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_chan_time %s: %0d errors", test_name, errors);
    end
  end

endmodule
