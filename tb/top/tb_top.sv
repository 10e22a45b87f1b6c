// Top-level testbench
`timescale 1ps/1fs
module tb_top;
  import tb_pkg::*;

  // Pins
  logic       ref_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       qspi_sck;
  logic       qspi_cs_n;
  wire  [3:0] qspi_io;
  logic [3:0] alarm_link_down;
  logic       alarm_ecc;
  logic       alarm_pll_unlock;
  logic       rx_fclk_l;
  logic       rx_fclk_r;
  logic [3:0] rx_lane [4];
  logic       tx_fclk_l;
  logic       tx_fclk_r;
  logic [3:0] tx_lane [4];
  logic       tick_l;
  logic       tick_r;

  always #20000 ref_clk = ~ref_clk;

  olt_top dut (
    .ref_clk          (ref_clk),
    .rst_n            (rst_n),
    .qspi_sck         (qspi_sck),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io          (qspi_io),
    .alarm_link_down  (alarm_link_down),
    .alarm_ecc        (alarm_ecc),
    .alarm_pll_unlock (alarm_pll_unlock),
    .rx_fclk_l        (rx_fclk_l),
    .rx_fclk_r        (rx_fclk_r),
    .rx_lane_0        (rx_lane[0]),
    .rx_lane_1        (rx_lane[1]),
    .rx_lane_2        (rx_lane[2]),
    .rx_lane_3        (rx_lane[3]),
    .tx_fclk_l        (tx_fclk_l),
    .tx_fclk_r        (tx_fclk_r),
    .tx_lane_0        (tx_lane[0]),
    .tx_lane_1        (tx_lane[1]),
    .tx_lane_2        (tx_lane[2]),
    .tx_lane_3        (tx_lane[3])
  );

  // MAC models
  mac_clock #(.SIDE(0)) clock_l (.fclk(rx_fclk_l), .bit_tick(tick_l));
  mac_clock #(.SIDE(1)) clock_r (.fclk(rx_fclk_r), .bit_tick(tick_r));

  desc_tx #(.PORT(0)) desc_tx_0 (.bit_tick(tick_l), .lanes(rx_lane[0]));
  desc_tx #(.PORT(1)) desc_tx_1 (.bit_tick(tick_l), .lanes(rx_lane[1]));
  desc_tx #(.PORT(2)) desc_tx_2 (.bit_tick(tick_r), .lanes(rx_lane[2]));
  desc_tx #(.PORT(3)) desc_tx_3 (.bit_tick(tick_r), .lanes(rx_lane[3]));

  record_rx #(.PORT(0)) record_rx_0 (.fclk(tx_fclk_l), .lanes(tx_lane[0]));
  record_rx #(.PORT(1)) record_rx_1 (.fclk(tx_fclk_l), .lanes(tx_lane[1]));
  record_rx #(.PORT(2)) record_rx_2 (.fclk(tx_fclk_r), .lanes(tx_lane[2]));
  record_rx #(.PORT(3)) record_rx_3 (.fclk(tx_fclk_r), .lanes(tx_lane[3]));

  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  // Bench state
  string  scenario = "smoke";
  bit     long_run = 1'b0;
  int     failures = 0;
  string  notes [$];
  bit     ready = 1'b0;
  bit     time_check = 1'b0;
  longint invariant_misses [4];
  longint dual_same [4];
  longint dual_inflight [4];
  longint alloc_cycles [4];
  longint ecc_alarms = 0;
  longint link_up_ps [4];
  longint relock_ps_max = 0;
  longint time_drift_max = 0;
  longint time_jump_max = 0;
  longint calibrated [2];
  longint flushes_at_start [4];

  task automatic fail(input string text);
    failures++;
    $display("TB ERROR at %t: %s", $realtime, text);
    if (notes.size() < 8) notes.push_back(text);
  endtask

  `include "tb_regs.svh"
  `include "tb_stats.svh"

  // Invariants every allocator cycle
  for (genvar p = 0; p < 4; p++) begin : g_probe
    always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
      if (!dut.g_port[p].u_slice.alloc_rst) begin
        alloc_cycles[p]++;
`ifndef TB_NETLIST
        // Synthesis removes the debug probes, so a netlist run skips these checks
        if (32'(dut.g_port[p].u_slice.dbg_free_count)
            + 32'(dut.g_port[p].u_slice.dbg_queued_total) != POOL_NODES) begin
          invariant_misses[p]++;
          if (invariant_misses[p] <= 5)
            $display("TB ERROR at %t: port %0d free %0d + queued %0d != %0d", $realtime, p,
                     dut.g_port[p].u_slice.dbg_free_count,
                     dut.g_port[p].u_slice.dbg_queued_total, POOL_NODES);
        end
        if (dut.g_port[p].u_slice.dbg_dual_same_llid) dual_same[p]++;
        if (dut.g_port[p].u_slice.dbg_dual_enq_inflight) dual_inflight[p]++;
`endif
      end
    end

`ifndef TB_NETLIST
    // Mirror the descriptor FIFO, so that the model knows where each notice came from
    always @(posedge dut.g_port[p].u_slice.rx_clk) begin
      if (dut.g_port[p].u_slice.u_desc_fifo.wr_push)
        ref_fifo_write(p, int'(dut.g_port[p].u_slice.u_desc_fifo.wr_bin[8:0]),
                       int'(dut.g_port[p].u_slice.u_desc_fifo.wr_data[35:34]),
                       int'(dut.g_port[p].u_slice.u_desc_fifo.wr_data[31:0]));
    end

    always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
      if (dut.g_port[p].u_slice.u_desc_fifo.rd_pop)
        ref_fifo_read(p, int'(dut.g_port[p].u_slice.u_desc_fifo.rd_bin[8:0]));
    end
`endif

    always @(alarm_link_down[p]) begin
      ref_link_event(p, int'(alarm_link_down[p]), longint'($realtime));
      if (!alarm_link_down[p]) link_up_ps[p] = longint'($realtime);
      if (ready && alarm_link_down[p]) $display("[%t] port %0d link down", $realtime, p);
      if (ready && !alarm_link_down[p]) $display("[%t] port %0d link up", $realtime, p);
    end
  end

  // The ECC alarm must stay low unless a test plants an uncorrectable word
  bit ecc_alarm_expected = 1'b0;

  always @(posedge alarm_ecc) begin
    if (ready && !ecc_alarm_expected) begin
      ecc_alarms++;
      fail("uncorrectable ECC alarm");
    end
  end

  // Time bases

  function automatic longint fpga_rt_pos(input int side);
    return side == 0 ? longint'(dut.g_port[0].u_slice.rt_pos)
                     : longint'(dut.g_port[2].u_slice.rt_pos);
  endfunction

  // Keep the least-lagging sample of FPGA minus MAC time over 64 allocator cycles
  task automatic measure_offset(input int side, output longint offset);
    longint best;
    longint diff;
    best = -(longint'(1) << 62);
    repeat (64) begin
      @(posedge dut.g_port[0].u_slice.alloc_clk);
      diff = ((fpga_rt_pos(side) << 16) + 32768 - side_edges[side] * RT_STEP / 2)
             & ((longint'(1) << 40) - 1);
      if (diff >= (longint'(1) << 39)) diff -= longint'(1) << 40;
      if (diff > best) best = diff;
    end
    offset = best;
  endtask

  // Take one sample at once, for records that arrive before a full calibration
  task automatic quick_offset(input int side);
    longint diff;
    diff = ((fpga_rt_pos(side) << 16) + 32768 - side_edges[side] * RT_STEP / 2)
           & ((longint'(1) << 40) - 1);
    if (diff >= (longint'(1) << 39)) diff -= longint'(1) << 40;
    $display("[%t] side %0d time base moved %0d quanta", $realtime, side,
             (diff - rt_offset[side]) / 65536);
    rt_offset[side] = diff;
  endtask

  // Adopt the measured offset only where the FPGA position space restarts, and
  // otherwise keep the MAC's view and only move the drift baseline
  task automatic calibrate_time(input bit adopt);
    longint jump;
    for (int side = 0; side < 2; side++) begin
      measure_offset(side, calibrated[side]);
      jump = (calibrated[side] - rt_offset[side]) / 65536;
      if (adopt) begin
        rt_offset[side] = calibrated[side];
        $display("[%t] side %0d time base offset %0d quanta", $realtime, side,
                 calibrated[side] / 65536);
      end else begin
        $display("[%t] side %0d time base now %0d quanta from the MAC clock", $realtime, side, jump);
        if (jump < 0) jump = -jump;
        if (jump > time_jump_max) time_jump_max = jump;
      end
    end
  endtask

  // Compare the FPGA time base with the MAC clock every 10 us
  initial begin
    longint offset;
    longint drift;
    forever begin
      #10us;
      if (time_check) begin
        for (int side = 0; side < 2; side++) begin
          measure_offset(side, offset);
          drift = (offset - calibrated[side]) / 65536;
          if (drift < 0) drift = -drift;
          if (time_check && drift > time_drift_max) time_drift_max = drift;
          if (time_check && drift > 16)
            fail($sformatf("side %0d time base moved %0d quanta from the MAC clock", side, drift));
        end
      end
    end
  end

  // Traffic helpers

  task automatic set_traffic(input int port, input real rate, input int llid_base,
                             input int llid_count, input int size_min, input int size_max);
    traffic[port].rate_mps = rate;
    traffic[port].llid_base = llid_base;
    traffic[port].llid_count = llid_count;
    traffic[port].size_min = size_min;
    traffic[port].size_max = size_max;
    traffic[port].first_share = 0.0;
    traffic[port].joiner_pairs = 0;
    traffic[port].limit = -1;
    traffic[port].enable = 1'b1;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++) begin
      traffic[p].enable = 1'b0;
      traffic[p].send_ns = 0.0;
      traffic[p].stall_ns = 0.0;
    end
  endtask

  function automatic longint total_pending();
    longint sum = 0;
    for (int p = 0; p < 4; p++) sum += longint'(ref_pending(p));
    return sum;
  endfunction

  task automatic progress(input string label);
    string line;
    line = $sformatf("[%s %0.1f us]", label, $realtime / 1.0e6);
    for (int p = 0; p < 4; p++)
      line = {line, $sformatf(" p%0d sent %0d out %0d drop %0d wait %0d |", p,
                              ref_stat(p, STAT_SENT), ref_stat(p, STAT_DELIVERED),
                              ref_stat(p, STAT_DROPPED), ref_pending(p))};
    $display("%s errors %0d", line, ref_errors() + failures);
  endtask

  task automatic run_for(input real us, input string label);
    real step;
    real left;
    step = us > 50.0 ? us / 10.0 : 10.0;
    left = us;
    while (left > 0.0) begin
      if (left < step) step = left;
      #(step * 1.0e6);
      left -= step;
      progress(label);
    end
  endtask

  // Wait until every sent descriptor has left or been dropped
  task automatic drain(input real timeout_us);
    real waited = 0.0;
    stop_traffic();
    while (total_pending() > 0 && waited < timeout_us) begin
      #1us;
      waited += 1.0;
      if (int'(waited) % 20 == 0) progress("drain");
    end
    #5us;
    progress("drained");
  endtask

  // Bring-up

  task automatic wait_links(input real timeout_us, input string why);
    real waited = 0.0;
    while ((alarm_link_down != 4'b0000 || alarm_pll_unlock !== 1'b0) && waited < timeout_us) begin
      #100ns;
      waited += 0.1;
    end
    if (alarm_link_down != 4'b0000 || alarm_pll_unlock !== 1'b0)
      fail($sformatf("%s: links not up after %0.1f us (link down %b, pll unlock %b)", why,
                     timeout_us, alarm_link_down, alarm_pll_unlock));
    else
      $display("[%t] %s: all links up", $realtime, why);
  endtask

  task automatic wait_record_links(input real timeout_us);
    real waited = 0.0;
    while (!(rx_count[0].locked && rx_count[1].locked && rx_count[2].locked
             && rx_count[3].locked) && waited < timeout_us) begin
      #100ns;
      waited += 0.1;
    end
    for (int p = 0; p < 4; p++)
      if (!rx_count[p].locked) fail($sformatf("record link of port %0d never locked", p));
  endtask

  task automatic bring_up();
    $display("[%t] power-on reset", $realtime);
    rst_n = 1'b0;
    #2us;
    rst_n = 1'b1;
    wait_links(200.0, "power-on");
    wait_record_links(20.0);
    reg_expect(TARGET_GLOBAL, GLOBAL_ID, DESIGN_ID, "first access after power-on");
    calibrate_time(1'b1);
    reg_check(32'h5a5a_0001, "scratch after power-on");
    for (int p = 0; p < 4; p++) flushes_at_start[p] = rx_count[p].flushes;
    ready = 1'b1;
    time_check = 1'b1;
  endtask

`ifndef TB_NETLIST
  `include "tb_collide.svh"
  `include "tb_ecc.svh"
  `include "tb_nodes.svh"
  `include "tb_backlog.svh"
  `include "tb_ring.svh"
`endif
  `include "tb_weights.svh"
  `include "tb_shape_probe.svh"
  `include "tb_scenarios.svh"
  `include "tb_clockstop.svh"
`ifndef TB_NETLIST
  `include "tb_shape.svh"
`endif

  // Report

  task automatic finish_run();
    int     model_errors;
    string  verdict;
    string  summary;
    longint max_latency = 0;
    longint min_margin = 1 << 30;
    longint sum_sent = 0;
    longint sum_out = 0;
    longint sum_drop = 0;

    time_check = 1'b0;
    for (int p = 0; p < 4; p++) begin
      void'(ref_check_final(p));
      $display("port %0d: sent %0d, delivered %0d, dropped %0d, records %0d, notices %0d (%0d drop, %0d flush, %0d ambiguous, oldest %0d ns, %0d descriptors), damaged blocks %0d, max latency %0d ns, start ahead of real time %0d..%0d quanta, dual %0d, dual with enqueue %0d, invariant misses %0d, record link errors %0d",
               p, ref_stat(p, STAT_SENT), ref_stat(p, STAT_DELIVERED), ref_stat(p, STAT_DROPPED),
               ref_stat(p, STAT_RECORDS), ref_stat(p, STAT_NOTICES),
               ref_stat(p, STAT_DROP_NOTICES), ref_stat(p, STAT_FLUSH_NOTICES),
               ref_stat(p, STAT_AMBIGUOUS), ref_stat(p, STAT_NOTICE_AGE) / 1000,
               ref_stat(p, STAT_NOTICE_SENDS),
               tx_count[p].damaged,
               ref_stat(p, STAT_MAX_LATENCY) / 1000, ref_stat(p, STAT_MIN_MARGIN),
               ref_stat(p, STAT_MAX_AHEAD),
               dual_same[p], dual_inflight[p], invariant_misses[p],
               rx_count[p].link_errors + rx_count[p].format_errors);
      if (ref_stat(p, STAT_MAX_LATENCY) > max_latency) max_latency = ref_stat(p, STAT_MAX_LATENCY);
      if (ref_stat(p, STAT_RECORDS) > 0 && ref_stat(p, STAT_MIN_MARGIN) < min_margin)
        min_margin = ref_stat(p, STAT_MIN_MARGIN);
      sum_sent += ref_stat(p, STAT_SENT);
      sum_out += ref_stat(p, STAT_DELIVERED);
      sum_drop += ref_stat(p, STAT_DROPPED);
      if (invariant_misses[p] > 0)
        fail($sformatf("port %0d: free plus queued missed %0d cycles", p, invariant_misses[p]));
      if (rx_count[p].link_errors + rx_count[p].format_errors > 0)
        fail($sformatf("port %0d: %0d bad record blocks", p,
                       rx_count[p].link_errors + rx_count[p].format_errors));
      if (alloc_cycles[p] == 0) fail($sformatf("port %0d: allocator clock never ran", p));
    end
    if (sum_sent == 0) fail("no descriptor was sent");

    model_errors = ref_errors();
    verdict = (model_errors == 0 && failures == 0) ? "PASS" : "FAIL";
    summary = $sformatf("%s %s sim %0.1f us, sent %0d, delivered %0d, dropped %0d, max latency %0d ns, min margin %0d quanta, dual %0d/%0d/%0d/%0d, dual with enqueue %0d/%0d/%0d/%0d, relock %0.2f us, time drift %0d quanta, time jump %0d quanta, model errors %0d, bench errors %0d",
                        scenario, verdict, $realtime / 1.0e6, sum_sent, sum_out, sum_drop,
                        max_latency / 1000, min_margin,
                        dual_same[0], dual_same[1], dual_same[2], dual_same[3],
                        dual_inflight[0], dual_inflight[1], dual_inflight[2], dual_inflight[3],
                        real'(relock_ps_max) / 1.0e6, time_drift_max, time_jump_max,
                        model_errors, failures);
    foreach (notes[i]) $display("note: %s", notes[i]);
    $display("SUMMARY %s", summary);
    $finish;
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    long_run = $test$plusargs("long");
    $timeformat(-9, 1, " ns", 0);
    if (long_run) $display("scenario %s, full length, seed %0d", scenario, seed);
    else $display("scenario %s, seed %0d", scenario, seed);

    for (int p = 0; p < 4; p++) traffic[p] = quiet_traffic();
    for (int side = 0; side < 2; side++) begin
      side_clock[side].ppm = 0.0;
      side_clock[side].drift_ppm = 0.0;
      side_clock[side].drift_period_ps = 400.0e6;
      side_clock[side].stopped = 1'b0;
      side_clock[side].stop_high = 1'b0;
    end
    ref_init(4, PAYLOAD_QUANTA, QUANTUM_BYTES, FRAME_OVERHEAD, WINDOW_QUANTA, COMMIT_LEAD);
    ref_set_tolerance(16);
    ref_set_mac_lead(MAC_LEAD);

    setup_clocks();
    bring_up();
    run_scenario();
    check_pool_idle();
    check_llid_stats();
    report_pool_checks();
    finish_run();
  end

  // Stop a scenario that runs past its simulated-time limit
  initial begin
    real limit_us;
    limit_us = $test$plusargs("long") ? 20000.0 : 3000.0;
    if ($test$plusargs("scenario=collide_flush") || $test$plusargs("scenario=ecc")
        || $test$plusargs("scenario=shape_") || $test$plusargs("scenario=collide_shape"))
      limit_us = 3.0 * limit_us;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1.0e6);
    fail($sformatf("scenario did not finish within %0.0f us of simulated time", limit_us));
    finish_run();
  end

endmodule
