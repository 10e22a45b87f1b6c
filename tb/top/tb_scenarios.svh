// Scenarios

// Set the MAC clocks before power-on
task automatic setup_clocks();
  if (scenario == "drift") begin
    side_clock[0].ppm = 97.0;
    side_clock[1].ppm = -97.0;
    side_clock[0].drift_ppm = 3.0;
    side_clock[1].drift_ppm = 3.0;
    side_clock[0].drift_period_ps = 150.0e6;
    side_clock[1].drift_period_ps = 110.0e6;
  end else begin
    side_clock[0].ppm = 13.0;
    side_clock[1].ppm = -21.0;
  end
endtask

// Measure delivered against offered rate on every port over a window
task automatic measure_rates(input real warm_us, input real window_us, input string label);
  longint sent_before [4];
  longint out_before [4];
  real    offered;
  real    delivered;

  run_for(warm_us, label);
  for (int p = 0; p < 4; p++) begin
    sent_before[p] = ref_stat(p, STAT_SENT);
    out_before[p] = ref_stat(p, STAT_DELIVERED);
  end
  run_for(window_us, label);

  for (int p = 0; p < 4; p++) begin
    offered = real'(ref_stat(p, STAT_SENT) - sent_before[p]) / window_us;
    delivered = real'(ref_stat(p, STAT_DELIVERED) - out_before[p]) / window_us;
    $display("[%t] port %0d rate: offered %0.2f M/s, delivered %0.2f M/s, waiting %0d",
             $realtime, p, offered, delivered, ref_pending(p));
    if (offered < 0.98 * traffic[p].rate_mps)
      fail($sformatf("port %0d: offered only %0.2f M/s of %0.2f", p, offered, traffic[p].rate_mps));
    if (delivered < 0.98 * offered)
      fail($sformatf("port %0d: delivered %0.2f M/s of %0.2f offered", p, delivered, offered));
    if (ref_stat(p, STAT_DROPPED) != 0)
      fail($sformatf("port %0d: %0d drops at a sustainable rate", p, ref_stat(p, STAT_DROPPED)));
  end
endtask

// Fail if any port but the given ones saw a drop or a flush after bring-up
task automatic check_undisturbed(input bit [3:0] disturbed, input string when);
  longint flushes;
  for (int p = 0; p < 4; p++) begin
    flushes = rx_count[p].flushes - flushes_at_start[p];
    if (!disturbed[p] && (ref_stat(p, STAT_DROPPED) != 0 || flushes != 0))
      fail($sformatf("port %0d disturbed %s: %0d drops, %0d flushes", p, when,
                     ref_stat(p, STAT_DROPPED), flushes));
  end
endtask

// Wait for a flush notice after a loss of lock and time the relock
task automatic time_relock(input int port, input longint flushes_before, input longint from_ps,
                           input string what);
  real    waited = 0.0;
  real    relock_us;
  while (rx_count[port].flushes == flushes_before && waited < 80.0) begin
    #1us;
    waited += 1.0;
  end
  if (rx_count[port].flushes == flushes_before) begin
    fail($sformatf("port %0d: no flush notice within 80 us of %s", port, what));
    return;
  end
  relock_us = real'(rx_count[port].last_flush_ps - from_ps) / 1.0e6;
  $display("[%t] port %0d relocked after %s: flush notice %0.2f us, link alarm cleared %0.2f us after the line recovered",
           $realtime, port, what, relock_us, real'(link_up_ps[port] - from_ps) / 1.0e6);
  if (rx_count[port].last_flush_ps - from_ps > relock_ps_max)
    relock_ps_max = rx_count[port].last_flush_ps - from_ps;
  if (relock_us > 50.0)
    fail($sformatf("port %0d: relock after %s took %0.2f us, limit 50 us", port, what, relock_us));
endtask

task automatic scenario_smoke();
  // Only ports 0 and 2 set their side's time base, so a different RT_STEP in
  // ports 1 and 3 must leave the time check clean
  reg_write(slice_target(1), SLICE_RT_STEP, 32'd150000);
  reg_write(slice_target(3), SLICE_RT_STEP, 32'd150000);
  for (int p = 0; p < 4; p++) set_traffic(p, 5.0, 16 * p, 8, 64, 1518);
  run_for(long_run ? 200.0 : 20.0, "smoke");
  drain(200.0);
endtask

task automatic scenario_stalls();
  for (int p = 0; p < 4; p++) begin
    set_traffic(p, 12.0, 32 * p, 16, 64, 512);
    traffic[p].burst_cap = 200;
    traffic[p].send_ns = 2000.0 + 500.0 * p;
    traffic[p].stall_ns = 3000.0;
  end
  run_for(long_run ? 2000.0 : 150.0, "stalls");
  drain(200.0);
  check_undisturbed(4'b0000, "by stalls");
endtask

task automatic scenario_errors();
  logic [31:0] value;
  longint flushes_0;
  longint flushes_2;
  longint flushes_3;
  longint resumed_ps;

  for (int p = 0; p < 4; p++) set_traffic(p, 10.0, 8 * p, 8, 64, 256);
  run_for(5.0, "errors");

  // Isolated errors, counted as drops
  $display("[%t] injecting CRC, header and length errors on port 0, a short slip on port 2",
           $realtime);
  traffic[0].crc_errors = 6;
  traffic[0].header_errors = 6;
  traffic[0].zero_lengths = 3;
  traffic[2].slip_lane = 1;
  traffic[2].slip_blocks = 3;
  run_for(10.0, "errors");
  traffic[0].bad_burst = 4;
  run_for(5.0, "errors");
  check_undisturbed(4'b0101, "by isolated errors");

  // Loss of lock and relock
  $display("[%t] injecting a bad burst on port 0 and a long slip on port 2", $realtime);
  flushes_0 = rx_count[0].flushes;
  flushes_2 = rx_count[2].flushes;
  traffic[0].bad_burst = 24;
  traffic[2].slip_lane = 2;
  traffic[2].slip_blocks = 30;
  #2us;
  fork
    time_relock(0, flushes_0, tx_count[0].burst_end_ps, "a bad burst");
    time_relock(2, flushes_2, tx_count[2].burst_end_ps, "a lane slip");
  join
  check_undisturbed(4'b0101, "by a loss of lock on ports 0 and 2");
  run_for(10.0, "errors");

  // Compare the link counters with what was injected
  read_counter(0, SLICE_LOCK_LOSSES, value);
  if (value != 1) fail($sformatf("port 0: LOCK_LOSSES %0d after one bad burst", value));
  read_counter(0, SLICE_CRC_ERRORS, value);
  if (value < 24) fail($sformatf("port 0: CRC_ERRORS %0d after at least 24 bad blocks", value));
  read_counter(1, SLICE_CRC_ERRORS, value);
  if (value != 0) fail($sformatf("port 1: CRC_ERRORS %0d on a clean link", value));
  read_counter(2, SLICE_LOCK_LOSSES, value);
  if (value != 1) fail($sformatf("port 2: LOCK_LOSSES %0d after one long slip", value));

  // Stop the right-side clock
  $display("[%t] stopping the right-side clock", $realtime);
  time_check = 1'b0;
  flushes_2 = rx_count[2].flushes;
  flushes_3 = rx_count[3].flushes;
  side_clock[1].stopped = 1'b1;
  run_for(200.0, "errors");
  side_clock[1].stopped = 1'b0;
  resumed_ps = longint'($realtime);
  $display("[%t] right-side clock resumed", $realtime);
  fork
    time_relock(2, flushes_2, resumed_ps, "a stopped clock");
    time_relock(3, flushes_3, resumed_ps, "a stopped clock");
  join
  calibrate_time(1'b0);
  time_check = 1'b1;
  run_for(10.0, "errors");
  drain(200.0);

  check_undisturbed(4'b1101, "on the left side");
  for (int p = 0; p < 4; p += 2) begin
    if (ref_stat(p, STAT_CORRUPTED) == 0)
      fail($sformatf("port %0d: no descriptor was damaged by the injected errors", p));
    if (ref_stat(p, STAT_DROP_NOTICES) == 0)
      fail($sformatf("port %0d: no drop notice for its damaged blocks", p));
  end
endtask

task automatic scenario_drift();
  for (int p = 0; p < 4; p++) set_traffic(p, 12.0, 64 * p, 32, 64, 512);
  run_for(long_run ? 5000.0 : 400.0, "drift");
  drain(200.0);
  $display("[%t] time base stayed within %0d quanta of the MAC clocks", $realtime, time_drift_max);
endtask

task automatic scenario_rate(input int llids, input string label);
  for (int p = 0; p < 4; p++) begin
    if (llids <= 16)
      for (int l = 0; l < llids; l++) set_weight(p, 16 * p + l, MIN_WEIGHT);
    set_traffic(p, 40.0, llids <= 16 ? 16 * p : 0, llids, 64, 64);
  end
  measure_rates(llids > 16 ? 30.0 : 10.0, long_run ? 2000.0 : 150.0, label);
  drain(200.0);
endtask

task automatic scenario_backlog1();
  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, 300 + p, 1, 64, 64);
  measure_rates(10.0, long_run ? 2000.0 : 150.0, "backlog1");
  drain(200.0);
endtask

// Growth of the waiting descriptors a port may show over a rate window while
// it keeps up: 16 in the descriptor FIFO, one open envelope of up to 15
// frames on each channel, two cached and four chased descriptors for each of
// two LLIDs, two grants in each of the four pipeline stages, and one visit of
// each LLID at the reset weight (64 quanta, eight frames of 40 bytes)
localparam int PAIR_GROWTH_BOUND = 16 + 2 * 15 + 2 * (2 + 4) + 4 * 2 + 2 * 8;

// Two LLIDs at their reset weight, picked at random for each frame, at 40 M/s
// with every register at its reset value
task automatic scenario_rate2(input int size_min, input int size_max, input string label);
  int  waiting_before [4];
  int  growth;
  real window_us;

  for (int p = 0; p < 4; p++) begin
    set_traffic(p, 40.0, 500 + 2 * p, 2, size_min, size_max);
    traffic[p].llid_random = 1'b1;
  end
  run_for(20.0, label);

  // Measure with the full-rate bounds and watch the waiting count
  for (int p = 0; p < 4; p++) waiting_before[p] = ref_pending(p);
  window_us = long_run ? 2000.0 : 120.0;
  measure_rates(0.0, window_us, label);
  for (int p = 0; p < 4; p++) begin
    growth = ref_pending(p) - waiting_before[p];
    $display("[%t] port %0d waiting %0d at the start of the window and %0d at its end",
             $realtime, p, waiting_before[p], ref_pending(p));
    if (growth > PAIR_GROWTH_BOUND)
      fail($sformatf("port %0d: waiting descriptors grew by %0d over %0.0f us, limit %0d", p,
                     growth, window_us, PAIR_GROWTH_BOUND));
  end
  drain(200.0);
endtask

task automatic scenario_drain();
  frame_t frame;
  longint peak [4];
  for (int p = 0; p < 4; p++) begin
    for (int k = 0; k < (long_run ? 1000 : 200); k++) begin
      frame.llid = k % 8;
      frame.length = 1500;
      directed[p].push_back(frame);
    end
    set_traffic(p, 40.0, 8, 16, 64, 64);
    peak[p] = 0;
  end
  for (int step = 0; step < (long_run ? 100 : 20); step++) begin
    run_for(10.0, "drain");
    for (int p = 0; p < 4; p++)
      if (longint'(ref_pending(p)) > peak[p]) peak[p] = longint'(ref_pending(p));
  end
  for (int p = 0; p < 4; p++)
    $display("[%t] port %0d backlog peaked at %0d descriptors, %0d waiting now", $realtime, p,
             peak[p], ref_pending(p));
  drain(300.0);
  check_undisturbed(4'b0000, "while draining a backlog");
endtask

task automatic scenario_fill25();
  for (int p = 0; p < 4; p++) set_traffic(p, 25.0, 16 * p, 64, 190, 190);
  measure_rates(10.0, long_run ? 2000.0 : 150.0, "fill25");
  drain(200.0);
endtask

task automatic scenario_idle();
  frame_t frame;
  int     count;
  count = long_run ? 500 : 40;
  for (int k = 0; k < count; k++) begin
    for (int p = 0; p < 4; p++) begin
      frame.llid = int'($urandom_range(1023));
      frame.length = int'($urandom_range(1518, 64));
      directed[p].push_back(frame);
      #700ns;
    end
    #1200ns;
  end
  drain(50.0);
  for (int p = 0; p < 4; p++) begin
    if (ref_stat(p, STAT_MAX_LATENCY) >= 1000000)
      fail($sformatf("port %0d: idle latency %0d ns, limit 1000 ns", p,
                     ref_stat(p, STAT_MAX_LATENCY) / 1000));
  end
endtask

// Hold or release one clock domain's reset at its synchronizer output
task automatic hold_reset(input string domain, input bit hold);
  case (domain)
    "rx_l":  if (hold) force dut.rx_rst[0] = 1'b1; else release dut.rx_rst[0];
    "rx_r":  if (hold) force dut.rx_rst[1] = 1'b1; else release dut.rx_rst[1];
    "tx_l":  if (hold) force dut.tx_rst[0] = 1'b1; else release dut.tx_rst[0];
    "tx_r":  if (hold) force dut.tx_rst[1] = 1'b1; else release dut.tx_rst[1];
    "alloc": if (hold) begin
               force dut.alloc_rst = 1'b1;
               force dut.alloc_rst_slice = 4'hf;
             end else begin
               release dut.alloc_rst;
               release dut.alloc_rst_slice;
             end
    "ctrl":  if (hold) force dut.ctrl_rst = 1'b1; else release dut.ctrl_rst;
    "qspi":  if (hold) force dut.qspi_rst = 1'b1; else release dut.qspi_rst;
    default: fail($sformatf("no reset for domain %s", domain));
  endcase
endtask

// Wait for the clock edge at which a domain's reset is released
task automatic domain_edge(input string domain);
  case (domain)
    "rx_l":  @(posedge dut.rx_clk_l);
    "rx_r":  @(posedge dut.rx_clk_r);
    "tx_l":  @(posedge dut.tx_clk_l);
    "tx_r":  @(posedge dut.tx_clk_r);
    "alloc": @(posedge dut.alloc_clk);
    default: @(posedge dut.ctrl_clk);
  endcase
endtask

// After a reset that can lose records, the first block on each given port's
// record link that is not idle must be a flush notice
int notice_watchers = 0;

task automatic expect_notice_first(input bit [3:0] ports, input string why);
  for (int p = 0; p < 4; p++) begin
    if (ports[p]) begin
      notice_watchers++;
      fork
        automatic int port = p;
        begin
          longint records;
          longint flushes;
          longint notices;
          real    waited;
          records = rx_count[port].records;
          flushes = rx_count[port].flushes;
          notices = rx_count[port].notices;
          waited = 0.0;
          while (rx_count[port].records == records && rx_count[port].notices == notices
                 && waited < 60000.0) begin
            #1ns;
            waited += 1.0;
          end
          if (rx_count[port].records != records && rx_count[port].flushes == flushes)
            fail($sformatf("port %0d: record after %s without a flush notice ahead of it", port,
                           why));
          else if (rx_count[port].records == records && rx_count[port].notices == notices)
            fail($sformatf("port %0d: no record or notice within 60 us of %s", port, why));
          else if (rx_count[port].flushes == flushes)
            fail($sformatf("port %0d: the first block after %s is a drop notice, not a flush notice",
                           port, why));
          else
            $display("[%t] port %0d: flush notice is the first block after %s", $realtime, port,
                     why);
          notice_watchers--;
        end
      join_none
    end
  end
endtask

// Reset each domain alone in mid-traffic, with an access right after each
task automatic scenario_resets();
  string    domains [$];
  string    domain;
  bit [3:0] lossy;
  bit [3:0] flushed;
  longint   flushes_before [4];
  longint   released_ps;

  domains = '{"rx_l", "rx_r", "tx_l", "tx_r", "alloc", "ctrl", "qspi"};
  for (int p = 0; p < 4; p++) set_traffic(p, 8.0, 8 * p, 8, 64, 512);
  run_for(5.0, "resets");

  foreach (domains[i]) begin
    domain = domains[i];
    lossy = domain == "tx_l" ? 4'b0011 : domain == "tx_r" ? 4'b1100
          : domain == "alloc" ? 4'b1111 : 4'b0000;
    flushed = domain == "rx_l" ? 4'b0011 : domain == "rx_r" ? 4'b1100 : 4'b0000;
    $display("[%t] holding the %s reset", $realtime, domain);

    time_check = 1'b0;
    for (int p = 0; p < 4; p++) begin
      flushes_before[p] = rx_count[p].flushes;
      if (domain == "alloc") ref_counters_reset(p, 1, longint'($realtime));
      if (lossy[p] && domain != "alloc") expect_link_errors[p] = 1'b1;
    end
    hold_reset(domain, 1'b1);
    #500ns;

    // Release the target's reset just before the first edge of a write
    if (domain == "qspi") begin
      domain_edge(domain);
      hold_reset(domain, 1'b0);
      released_ps = longint'($realtime);
      $display("[%t] released the %s reset", $realtime, domain);
      reg_check(32'h1234_0000 + i, "write right after the qspi reset");
    end

    // Release any other reset just before the last edge of a write
    else begin
      fork
        if (domain == "alloc") reg_write(slice_target(0), SLICE_WINDOW, 32'd1000);
        else reg_write(TARGET_GLOBAL, GLOBAL_SCRATCH, 32'h1234_0000 + i);
      join_none
      @(host.last_nibble);
      domain_edge(domain);
      hold_reset(domain, 1'b0);
      released_ps = longint'($realtime);
      $display("[%t] released the %s reset", $realtime, domain);
      expect_notice_first(lossy, $sformatf("the %s reset", domain));
      if (domain == "alloc") begin
        for (int p = 0; p < 4; p++) ref_rebase(p);
        quick_offset(0);
        quick_offset(1);
      end
      wait (qspi_cs_n);

      // Read back the write that met the release
      if (domain == "alloc") begin
        reg_expect(slice_target(0), SLICE_WINDOW, 32'd1000, "write at the end of the alloc reset");
        reg_write(slice_target(0), SLICE_WINDOW, 32'(WINDOW_QUANTA));
        reg_expect(slice_target(0), SLICE_WINDOW, 32'(WINDOW_QUANTA), "window restored");
      end else begin
        reg_expect(TARGET_GLOBAL, GLOBAL_SCRATCH, 32'h1234_0000 + i,
                   $sformatf("write at the end of the %s reset", domain));
      end
    end

    wait_links(60.0, $sformatf("after the %s reset", domain));
    wait_record_links(20.0);
    if (flushed != 0) begin
      #20us;
      for (int p = 0; p < 4; p++) begin
        if (flushed[p] && rx_count[p].flushes == flushes_before[p])
          fail($sformatf("port %0d: no flush notice after the %s reset", p, domain));
      end
    end
    #2us;
    wait (notice_watchers == 0);

    // Count descriptors sent while the FIFOs' partners were held as unsure
    for (int p = 0; p < 4; p++) begin
      expect_link_errors[p] = 1'b0;
      if (domain == "alloc") ref_counters_reset(p, 0, longint'($realtime));
    end
    calibrate_time(domain == "alloc");
    time_check = 1'b1;
    $display("[%t] %s reset recovered %0.2f us after release", $realtime, domain,
             real'(longint'($realtime) - released_ps) / 1.0e6);
    run_for(5.0, "resets");
  end

  drain(200.0);
endtask

`ifndef TB_NETLIST
// Pulse the board reset in mid-traffic with every clock running. A board
// reset restarts every domain and the time base, so the bench treats it as
// an allocator reset and a loss of lock on every port at once.
task automatic pulse_board_reset(input real low_ns, input real phase_ns);
  longint released_ps;
  string  why;

  why = $sformatf("a %0.0f ns board reset", low_ns);
  time_check = 1'b0;
  for (int p = 0; p < 4; p++) begin
    ref_counters_reset(p, 1, longint'($realtime));
    expect_link_errors[p] = 1'b1;
  end

  // Place the fall at a chosen point of a record block
  @(posedge dut.tx_clk_l);
  #(phase_ns * 1.0e3);
  $display("[%t] board reset low for %0.0f ns, %0.2f ns after a tx_clk_l edge", $realtime, low_ns,
           phase_ns);
  rst_n = 1'b0;
  #(low_ns * 1.0e3);
  rst_n = 1'b1;
  released_ps = longint'($realtime);
  expect_notice_first(4'b1111, why);
  for (int p = 0; p < 4; p++) ref_rebase(p);

  // Take the restarted time base as soon as the allocators run
  wait (dut.alloc_rst === 1'b0);
  repeat (4) @(posedge dut.alloc_clk);
  quick_offset(0);
  quick_offset(1);
  wait_links(200.0, $sformatf("after %s", why));
  wait_record_links(20.0);
  #2us;
  wait (notice_watchers == 0);
  for (int p = 0; p < 4; p++) begin
    expect_link_errors[p] = 1'b0;
    ref_counters_reset(p, 0, longint'($realtime));
  end
  calibrate_time(1'b1);
  time_check = 1'b1;
  $display("[%t] recovered %0.2f us after %s", $realtime,
           real'(longint'($realtime) - released_ps) / 1.0e6, why);
endtask

task automatic scenario_board_reset();
  real lengths [8];
  lengths = '{1637.0, 30.0, 250.0, 2000.0, 700.0, 90.0, 1200.0, 400.0};
  for (int p = 0; p < 4; p++) set_traffic(p, 0.9 * 42.857, 16 * p, 3, 1, 60);
  run_for(5.0, "board_reset");
  for (int round = 0; round < 16; round++) begin
    pulse_board_reset(lengths[round % 8], 0.83 * real'(round % 8) + 0.41 * real'(round / 8));
    run_for(5.0, "board_reset");
  end
  drain(200.0);
endtask

// Lose port 0's lock with the shortest burst that loses it, so that the link
// relocks at once and the entries behind its resync entry wait out most of
// the scan. Lose it again as soon as the flush notice arrives, a little later
// in each round, and require every notice to resolve to its own descriptor.
task automatic scenario_relapse_worst();
  longint flushes_then;
  int     rounds;
  real    waited;

  rounds = tuning("relapse_rounds", long_run ? 24 : 6);
  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, 16 * p, 8, 64, 128);
  run_for(10.0, "relapse_worst");
  for (int round = 0; round < rounds; round++) begin
    for (int loss = 0; loss < 2; loss++) begin
      flushes_then = rx_count[0].flushes;
      traffic[0].bad_burst = 8;
      waited = 0.0;
      while (rx_count[0].flushes == flushes_then && waited < 80.0) begin
        #100ns;
        waited += 0.1;
      end
      if (rx_count[0].flushes == flushes_then) fail("port 0: no flush notice after a bad burst");
      if (loss == 0) #(tuning("relapse_step_ns", 100) * round * 1ns);
    end
    $display("[%t] relapse_worst round %0d: second loss %0d ns after the flush notice, oldest notice %0d descriptors",
             $realtime, round, tuning("relapse_step_ns", 100) * round,
             ref_stat(0, STAT_NOTICE_SENDS));
    #3us;
  end
  run_for(20.0, "relapse_worst");
  drain(200.0);
  check_undisturbed(4'b0001, "by the losses of port 0");
endtask

// Hold one reset for a given time at 40 M/s, then require a flush notice as
// the first block of every port that could lose records
task automatic hold_long_reset(input string domain, input real hold_us);
  bit [3:0] lossy;
  longint   released_ps;

  lossy = domain == "tx_l" ? 4'b0011 : domain == "tx_r" ? 4'b1100 : 4'b1111;
  $display("[%t] holding the %s reset for %0.1f us", $realtime, domain, hold_us);
  time_check = 1'b0;
  for (int p = 0; p < 4; p++) begin
    if (domain == "alloc") ref_counters_reset(p, 1, longint'($realtime));
    else if (lossy[p]) expect_link_errors[p] = 1'b1;
  end
  hold_reset(domain, 1'b1);
  #(hold_us * 1.0e6);
  domain_edge(domain);
  hold_reset(domain, 1'b0);
  released_ps = longint'($realtime);
  $display("[%t] released the %s reset", $realtime, domain);
  expect_notice_first(lossy, $sformatf("a %0.0f us %s reset", hold_us, domain));
  if (domain == "alloc") begin
    for (int p = 0; p < 4; p++) ref_rebase(p);
    quick_offset(0);
    quick_offset(1);
  end
  wait_links(60.0, $sformatf("after the %s reset", domain));
  wait_record_links(20.0);
  #2us;
  wait (notice_watchers == 0);
  for (int p = 0; p < 4; p++) begin
    expect_link_errors[p] = 1'b0;
    if (domain == "alloc") ref_counters_reset(p, 0, longint'($realtime));
  end
  calibrate_time(domain == "alloc");
  time_check = 1'b1;
  $display("[%t] %s reset recovered %0.2f us after release, oldest notice %0d descriptors",
           $realtime, domain, real'(longint'($realtime) - released_ps) / 1.0e6,
           ref_stat(0, STAT_NOTICE_SENDS));
endtask

// Transmit and allocator resets far longer than 512 block times at full load
task automatic scenario_long_resets(input real hold_us);
  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, 8 * p, 8, 64, 128);
  run_for(10.0, "long_resets");
  hold_long_reset("tx_l", hold_us);
  run_for(10.0, "long_resets");
  hold_long_reset("alloc", hold_us);
  run_for(10.0, "long_resets");
  drain(200.0);
endtask
`endif

task automatic run_scenario();
  case (scenario)
    "smoke":    scenario_smoke();
    "stalls":   scenario_stalls();
    "errors":   scenario_errors();
    "resets":   scenario_resets();
    "drift":    scenario_drift();
`ifndef TB_NETLIST
    "board_reset": scenario_board_reset();
    "relapse_worst": scenario_relapse_worst();
    "long_resets": scenario_long_resets(100.0);
    "long_resets_1ms": scenario_long_resets(1000.0);
    "collide01": scenario_collide(4'b0011, "collide01");
    "collide23": scenario_collide(4'b1100, "collide23");
    "collide_flush01": scenario_collide_flush(4'b0011, "collide_flush01");
    "collide_flush23": scenario_collide_flush(4'b1100, "collide_flush23");
    "weight_max": scenario_weight_max();
    "collide_scrub": scenario_collide_scrub();
    "relapse":  scenario_relapse();
    "pool_full": scenario_pool_full();
    "ecc":      scenario_ecc();
    "node_rate": scenario_node_rate();
    "scrub_link": scenario_scrub_link();
    "backlog2_64": scenario_backlog_pair(64, "backlog2_64");
    "backlog2_80": scenario_backlog_pair(80, "backlog2_80");
    "weight1_4": scenario_weight1(4, 64, 64, 120.0, "weight1_4");
    "weight1_8": scenario_weight1(8, 64, 64, 120.0, "weight1_8");
    "weight1_16": scenario_weight1(16, 40, 100, 120.0, "weight1_16");
    "backlog_share": scenario_backlog_share(RESET_WEIGHT, RESET_WEIGHT, 0.2, "backlog_share");
    "backlog_share_w1": scenario_backlog_share(RESET_WEIGHT, MIN_WEIGHT, 0.2, "backlog_share_w1");
    "backlog_share_1023_1": scenario_backlog_share(1023, MIN_WEIGHT, 0.5, "backlog_share_1023_1");
    "backlog4_120": scenario_backlog_many(4, 120, "backlog4_120");
    "backlog5_120": scenario_backlog_many(5, 120, "backlog5_120");
    "backlog4_110": scenario_backlog_many(4, 110, "backlog4_110");
    "level4_110_130": scenario_level(4, 110, 130, 0, "level4_110_130");
    "joiners_w1_backlog": scenario_joiners_backlog(4, 64, "joiners_w1_backlog");
    "joiners_w1_level": scenario_level(4, 64, 64, 8, "joiners_w1_level");
    "backlog3_1023_1": scenario_backlog_three("backlog3_1023_1");
    "joiners_w1_100_6_level": scenario_level(6, 100, 100, 8, "joiners_w1_100_6_level");
    "joiners_w1_100_8_level": scenario_level(8, 100, 100, 8, "joiners_w1_100_8_level");
    "joiners_w1_100_6_backlog": scenario_joiners_backlog(6, 100, "joiners_w1_100_6_backlog");
    "joiners_w1_100_8_backlog": scenario_joiners_backlog(8, 100, "joiners_w1_100_8_backlog");
    "joiners_w1_64_8_backlog": scenario_joiners_backlog(8, 64, "joiners_w1_64_8_backlog");
    "standing16_w1": scenario_standing(16, 40, 100, "standing16_w1");
    "join_bursts": scenario_join_bursts();
`endif
    "weights":  scenario_weights();
    "rate16":   scenario_rate(16, "rate16");
    "rate1000": scenario_rate(1000, "rate1000");
    "backlog1": scenario_backlog1();
    "rate2":    scenario_rate2(40, 100, "rate2");
    "rate2_64": scenario_rate2(64, 64, "rate2_64");
    "drain":    scenario_drain();
    "fill25":   scenario_fill25();
    "idle":     scenario_idle();
    "stats":    scenario_stats();
    "clockstop": scenario_clockstop();
    "link_status_stop": scenario_link_status_stop();
`ifndef TB_NETLIST
    default: begin
      bit found;
      run_shape_scenario(found);
      if (!found) fail($sformatf("unknown scenario %s", scenario));
    end
`else
    default:    fail($sformatf("unknown scenario %s", scenario));
`endif
  endcase
endtask
