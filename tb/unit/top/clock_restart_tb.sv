// Edge clock restart sequencer checks
module clock_restart_tb;
  timeunit 1ns;
  timeprecision 1ps;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit good, input string name, input integer seen);
    if (good) begin
      passed = passed + 1;
      $display("PASS: %0s (%0d)", name, seen);
    end else begin
      failed = failed + 1;
      $display("FAIL: %0s (%0d)", name, seen);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic clock_ok = 1'b0;
  logic eclk_stop;
  logic div_rst;
  logic run;

  always #10 clk = ~clk;

  clock_restart u_restart (
    .clk       (clk),
    .rst       (rst),
    .clock_ok  (clock_ok),
    .eclk_stop (eclk_stop),
    .div_rst   (div_rst),
    .run       (run)
  );

  // A transmit sequencer, which keeps its edge clock through a reset
  logic keep_stop;
  logic keep_div_rst;
  logic keep_run;

  clock_restart #(.STOP_IN_RESET(1'b0)) u_keep (
    .clk       (clk),
    .rst       (rst),
    .clock_ok  (clock_ok),
    .eclk_stop (keep_stop),
    .div_rst   (keep_div_rst),
    .run       (keep_run)
  );

  // Count its divider resets made with the edge clock stopped, and any made without
  integer keep_resets_stopped = 0;
  integer keep_resets_running = 0;
  logic   keep_reset_seen = 1'b0;

  always @(posedge clk) begin
    #1;
    if (keep_div_rst && !keep_reset_seen) begin
      if (keep_stop) keep_resets_stopped = keep_resets_stopped + 1;
      else           keep_resets_running = keep_resets_running + 1;
    end
    keep_reset_seen = keep_div_rst;
  end

  // Cycle count and the cycle of each output edge
  integer cycle = 0;
  integer stop_rise = -1;
  integer stop_fall = -1;
  integer reset_rise = -1;
  integer reset_fall = -1;
  integer run_rise = -1;
  integer run_fall = -1;
  integer stop_cycles = 0;
  integer sequences = 0;
  integer longest_stop = 0;
  logic   stop_seen = 1'b0;
  logic   reset_seen = 1'b0;
  logic   run_seen = 1'b0;

  always @(posedge clk) begin
    #1;
    cycle = cycle + 1;
    if (eclk_stop && !stop_seen) begin
      stop_rise = cycle;
      sequences = sequences + 1;
    end
    if (!eclk_stop && stop_seen) stop_fall = cycle;
    if (div_rst && !reset_seen) reset_rise = cycle;
    if (!div_rst && reset_seen) reset_fall = cycle;
    if (run && !run_seen) run_rise = cycle;
    if (!run && run_seen) run_fall = cycle;
    stop_cycles = eclk_stop ? stop_cycles + 1 : 0;
    if (stop_cycles > longest_stop) longest_stop = stop_cycles;
    stop_seen  = eclk_stop;
    reset_seen = div_rst;
    run_seen   = run;
  end

  task automatic clear_marks;
    stop_rise  = -1;
    stop_fall  = -1;
    reset_rise = -1;
    reset_fall = -1;
    run_rise   = -1;
    run_fall   = -1;
  endtask

  integer drop_cycle = 0;

  initial begin
    fork
      begin
        // Power-on with the clock absent
        $display("clock_restart: power-on without a clock");
        #0.5;
        rst = 1'b1;
        #0.5;
        check(eclk_stop && div_rst && !run, "reset holds the edge clock stopped and the divider in reset", cycle);
        check(!keep_stop && !keep_div_rst && !keep_run, "a transmit sequencer in reset keeps its edge clock running", cycle);
        #95;
        rst = 1'b0;
        repeat (30) @(posedge clk);
        #2;
        check(reset_fall > 0 && stop_fall > reset_fall, "divider leaves reset before the edge clock starts",
              stop_fall - reset_fall);
        check(!run && run_rise < 0, "no clock, no run after the power-on sequence", run_rise);

        // Clock arrives
        $display("clock_restart: clock arrives");
        clear_marks();
        longest_stop = 0;
        clock_ok = 1'b1;
        repeat (40) @(posedge clk);
        #2;
        check(stop_rise > 0 && reset_rise > stop_rise, "edge clock stops before the divider reset", reset_rise - stop_rise);
        check(reset_fall > reset_rise && stop_fall > reset_fall, "divider reset ends while the edge clock is stopped",
              stop_fall - reset_fall);
        check(run_rise > stop_fall, "run rises after the edge clock restarts", run_rise - stop_fall);
        check(longest_stop <= 16, "edge clock stopped for at most 16 cycles, under 42 ctrl_clk cycles", longest_stop);
        check(keep_run && !keep_stop && keep_resets_running == 0 && keep_resets_stopped > 0,
              "the transmit sequencer stops its clock for the divider reset and runs", keep_resets_stopped);

        // Clock goes away and comes back
        $display("clock_restart: clock lost and regained");
        clear_marks();
        drop_cycle = cycle;
        clock_ok = 1'b0;
        repeat (6) @(posedge clk);
        #2;
        check(run_fall > 0 && run_fall - drop_cycle <= 3, "run falls within three cycles of losing the clock",
              run_fall - drop_cycle);
        check(stop_rise < 0 && reset_rise < 0, "losing the clock starts no sequence", stop_rise);
        clear_marks();
        clock_ok = 1'b1;
        repeat (40) @(posedge clk);
        #2;
        check(stop_rise > 0 && reset_rise > stop_rise && stop_fall > reset_fall && run_rise > stop_fall,
              "a returning clock runs the full sequence before run", run_rise);

        // Clock drops out in the middle of a sequence
        $display("clock_restart: clock drops out during a sequence");
        clock_ok = 1'b0;
        repeat (6) @(posedge clk);
        clear_marks();
        sequences = 0;
        clock_ok = 1'b1;
        repeat (6) @(posedge clk);
        clock_ok = 1'b0;
        repeat (2) @(posedge clk);
        clock_ok = 1'b1;
        repeat (60) @(posedge clk);
        #2;
        check(run && sequences == 2 && run_rise > stop_fall,
              "an interrupted sequence is run again before run rises", sequences);

        // Sequencer reset alone
        $display("clock_restart: reset in mid-run");
        #3;
        rst = 1'b1;
        #1;
        check(eclk_stop && div_rst && !run, "reset acts at once", cycle);
        check(!keep_stop && !keep_div_rst && !keep_run, "a transmit sequencer's reset drops run and keeps the clock",
              cycle);
        #40;
        check(!keep_stop && !keep_div_rst, "the transmit edge clock runs through the reset", cycle);
        keep_resets_stopped = 0;
        rst = 1'b0;
        clear_marks();
        sequences = 0;
        repeat (40) @(posedge clk);
        #2;
        check(keep_run && keep_resets_stopped == 1 && keep_resets_running == 0,
              "the transmit sequencer runs one stopped sequence after its reset", keep_resets_stopped);
        check(run && run_rise > stop_fall && stop_fall > reset_fall, "the sequence runs again after a reset", run_rise);
        check(sequences == 0, "a clock present through the reset gets one sequence, not two", sequences);
      end
      begin
        #100000;
        failed = failed + 1;
        $display("FAIL: time-out");
      end
    join_any
    $display("clock_restart_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
