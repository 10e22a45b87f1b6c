// Forced collisions on one LLID

// Bins of dual grants by the third update in flight. The enqueue offset is
// the cycle the offer reads the shadow table minus the cycle enqueue writes
// it, so +1 finds the arrival in the RAM, 0 takes it from the write of the
// read cycle and -1 from the write of the cycle after. A flush counts from
// the cycle enqueue sees the lock fall to the cycle it raises flushing, and
// a weight write lands in the cycle the offer reads the weight table, one
// cycle before S0.
localparam int BIN_ENQ_AFTER  = 0;
localparam int BIN_ENQ_SAME   = 1;
localparam int BIN_ENQ_BEFORE = 2;
localparam int BIN_WEIGHT     = 3;
localparam int BIN_FLUSH      = 4;
localparam int BIN_SCRUB      = 5;
localparam int BIN_COUNT      = 6;
localparam int BIN_TARGET     = 100;
localparam int HISTORY        = 8;

localparam string BIN_NAMES [BIN_COUNT] = '{"enqueue -1", "enqueue 0", "enqueue +1",
                                            "weight", "flush", "scrub"};

longint collide_bins [4][BIN_COUNT];
longint grant_checks [4];
longint grant_misses [4];
longint weight_checks [4];
longint weight_misses [4];
longint flush_starts [4];
int     scrub_aim [4] = '{-1, -1, -1, -1};

// Quanta and node of every queued descriptor, per LLID in arrival order
int     queued_quanta [4][1024][$];
int     queued_nodes [4][1024][$];
longint grants_of [4][1024];

function automatic int weight_in_quanta(input int weight);
  if (weight == 0) return 32;
  if (weight > 1023) return 1023 * 32;
  return weight * 32;
endfunction

for (genvar p = 0; p < 4; p++) begin : g_collide
  longint cycle = 0;
  longint flush_cycle = -1000;
  longint raise_cycle = -1000;
  bit     flush_seen = 1'b0;
  bit     shadow_en [HISTORY];
  int     shadow_llid [HISTORY];
  bit     offer_en [HISTORY];
  int     offer_llid [HISTORY];
  bit     weight_en [HISTORY];
  int     weight_llid [HISTORY];
  bit     scrub_en [HISTORY];
  int     scrub_llid [HISTORY];
  bit     weight_due [HISTORY];
  int     weight_expected [HISTORY];

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      shadow_en[i] = 1'b0;
      offer_en[i] = 1'b0;
      weight_en[i] = 1'b0;
      scrub_en[i] = 1'b0;
      weight_due[i] = 1'b0;
    end
  end

  function automatic int slot(input longint at);
    return int'(at % HISTORY);
  endfunction

  function automatic void forget_queues();
    for (int l = 0; l < 1024; l++) begin
      queued_quanta[p][l].delete();
      queued_nodes[p][l].delete();
    end
  endfunction

  // Check one grant against the oldest queued descriptor of its LLID
  task automatic check_grant(input int channel, input int llid, input int quanta);
    int expected;
    grant_checks[p]++;
    if (queued_quanta[p][llid].size() == 0) begin
      grant_misses[p]++;
      if (grant_misses[p] <= 5)
        fail($sformatf("port %0d: channel %0d granted llid %0d with nothing queued",
                       p, channel, llid));
      return;
    end
    expected = queued_quanta[p][llid].pop_front();
    void'(queued_nodes[p][llid].pop_front());
    grants_of[p][llid]++;
    if (expected != quanta) begin
      grant_misses[p]++;
      if (grant_misses[p] <= 5)
        fail($sformatf("port %0d: channel %0d granted %0d quanta of llid %0d, its next frame has %0d",
                       p, channel, quanta, llid, expected));
    end
  endtask

  always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
    int  llid;
    int  now;
    int  read;
    bit  dual;

    if (dut.g_port[p].u_slice.alloc_rst) begin
      forget_queues();
      flush_seen = 1'b0;
    end else begin
      cycle++;
      now = slot(cycle);

      // Record this cycle's shadow write, offer, weight write and flush
      shadow_en[now] = dut.g_port[p].u_slice.shadow_wr_en;
      shadow_llid[now] = int'(dut.g_port[p].u_slice.shadow_wr_llid);
      offer_en[now] = dut.g_port[p].u_slice.u_grant.s0_take;
      offer_llid[now] = int'(dut.g_port[p].u_slice.offer.llid);
      weight_en[now] = dut.g_port[p].u_slice.u_scheduler.landing_en;
      weight_llid[now] = int'(dut.g_port[p].u_slice.u_scheduler.landing_llid);
      scrub_en[now] = 1'b0;
      if (dut.g_port[p].u_slice.u_enqueue.link_fall) begin
        flush_cycle = cycle;
        raise_cycle = longint'(1) << 62;
        flush_starts[p]++;
      end
      if (dut.g_port[p].u_slice.flushing && !flush_seen) raise_cycle = cycle;
      flush_seen = dut.g_port[p].u_slice.flushing;

      // Mark a scrub no-grant offer at its S0
      if (dut.g_port[p].u_slice.u_grant.s2_valid && dut.g_port[p].u_slice.u_grant.s2_scrub) begin
        scrub_en[slot(cycle - 2)] = 1'b1;
        scrub_llid[slot(cycle - 2)] = int'(dut.g_port[p].u_slice.u_grant.s2_llid);
      end

      // Expect a weight landing in the read cycle of an offer to reach S2
      weight_due[now] = dut.g_port[p].u_slice.u_scheduler.offer_take && weight_en[now]
                        && weight_llid[now] == int'(dut.g_port[p].u_slice.u_scheduler.next_llid);
      weight_expected[now] = weight_in_quanta(int'(dut.g_port[p].u_slice.u_scheduler.word_landing.weight
                                                   ^ 10'd2));
      read = slot(cycle - 3);
      if (cycle > 3 && weight_due[read]) begin
        weight_checks[p]++;
        if (int'(dut.g_port[p].u_slice.u_grant.s2_weight) != weight_expected[read]) begin
          weight_misses[p]++;
          if (weight_misses[p] <= 5)
            fail($sformatf("port %0d: offer of llid %0d read the weight in its write cycle and used %0d quanta, not the new %0d",
                           p, offer_llid[read], dut.g_port[p].u_slice.u_grant.s2_weight,
                           weight_expected[read]));
        end
      end

      // Follow every grant through the queue of its LLID, channel 0 first
      if (dut.g_port[p].u_slice.grant[0].valid)
        check_grant(0, int'(dut.g_port[p].u_slice.grant[0].llid),
                    int'(dut.g_port[p].u_slice.grant[0].quanta));
      if (dut.g_port[p].u_slice.grant[1].valid)
        check_grant(1, int'(dut.g_port[p].u_slice.grant[1].llid),
                    int'(dut.g_port[p].u_slice.grant[1].quanta));

      // Bin a dual grant of one LLID by what met its offer
      dual = dut.g_port[p].u_slice.dbg_dual_same_llid;
      llid = int'(dut.g_port[p].u_slice.grant[0].llid);
      read = slot(cycle - 3);
      if (dual && cycle > 4) begin
        if (!offer_en[read] || offer_llid[read] != llid)
          fail($sformatf("port %0d: dual grant of llid %0d has no offer three cycles earlier",
                         p, llid));
        if (shadow_en[slot(cycle - 2)] && shadow_llid[slot(cycle - 2)] == llid)
          collide_bins[p][BIN_ENQ_AFTER]++;
        if (shadow_en[read] && shadow_llid[read] == llid)
          collide_bins[p][BIN_ENQ_SAME]++;
        if (shadow_en[slot(cycle - 4)] && shadow_llid[slot(cycle - 4)] == llid)
          collide_bins[p][BIN_ENQ_BEFORE]++;
        if (weight_en[slot(cycle - 4)] && weight_llid[slot(cycle - 4)] == llid)
          collide_bins[p][BIN_WEIGHT]++;
        if (flush_cycle >= cycle - 16 && raise_cycle >= cycle - 3)
          collide_bins[p][BIN_FLUSH]++;
        if ((scrub_en[slot(cycle - 4)] && scrub_llid[slot(cycle - 4)] == llid)
            || (scrub_en[slot(cycle - 2)] && scrub_llid[slot(cycle - 2)] == llid))
          collide_bins[p][BIN_SCRUB]++;
      end

      // Queue each descriptor as enqueue writes its node
      if (dut.g_port[p].u_slice.st_wr_node_en) begin
        llid = int'(dut.g_port[p].u_slice.st_wr_desc.llid);
        queued_quanta[p][llid].push_back(int'(dut.g_port[p].u_slice.st_wr_desc.quanta));
        queued_nodes[p][llid].push_back(int'(dut.g_port[p].u_slice.st_wr_node));
      end

      // Forget the queues when the pool is reset after a flush
      if (dut.g_port[p].u_slice.pool_reset) forget_queues();
    end
  end
end

// Aim the scrub between clock edges, so that the request is seen at the next edge
for (genvar p = 0; p < 4; p++) begin : g_aim
  always @(negedge dut.g_port[p].u_slice.alloc_clk) begin
    if (scrub_aim[p] >= 0) dut.g_port[p].u_slice.u_scrub.backdoor_aim_llid(10'(scrub_aim[p]));
  end
end

// Print the bins of the chosen ports and fail any that a scenario needs and missed
task automatic report_bins(input bit [3:0] ports, input bit [BIN_COUNT-1:0] needed);
  string line;
  for (int p = 0; p < 4; p++) begin
    if (!ports[p]) continue;
    line = $sformatf("port %0d dual grants %0d, by third update:", p, dual_same[p]);
    for (int b = 0; b < BIN_COUNT; b++)
      line = {line, $sformatf(" %s %0d%s", BIN_NAMES[b], collide_bins[p][b],
                              b == BIN_COUNT - 1 ? "" : ",")};
    $display("%s; flush starts %0d, grants checked %0d, weight reads checked %0d", line,
             flush_starts[p], grant_checks[p], weight_checks[p]);
    for (int b = 0; b < BIN_COUNT; b++) begin
      if (needed[b] && collide_bins[p][b] < BIN_TARGET)
        fail($sformatf("port %0d: bin %s has %0d dual grants, needs %0d", p, BIN_NAMES[b],
                       collide_bins[p][b], BIN_TARGET));
    end
  end
endtask


localparam logic [11:0] SLICE_PORT_ENABLE    = 12'h004;
localparam logic [11:0] SLICE_SCRUB_CONTROL  = 12'h04C;
localparam logic [11:0] SLICE_SCRUB_INTERVAL = 12'h050;
localparam logic [11:0] SLICE_SCRUB_CORRECTED = 12'h054;
localparam logic [11:0] SLICE_SCRUB_PASSES   = 12'h05C;


// Take an integer tuning value from the command line
function automatic int tuning(input string name, input int fallback);
  int value;
  if ($value$plusargs({name, "=%d"}, value)) return value;
  return fallback;
endfunction

bit bus_busy = 1'b0;

// Write a register from one of several processes that share the bus
task automatic bus_write(input int target, input logic [11:0] offset, input logic [31:0] data);
  while (bus_busy) #20ns;
  bus_busy = 1'b1;
  reg_write(target, offset, data);
  bus_busy = 1'b0;
endtask

// Hold a port's grants until both channels have fallen behind real time, and
// release them with frames queued. Both channels then start on the same
// codeword boundary, and the first offer grants to both.
task automatic align_channels(input int port);
  bus_write(slice_target(port), SLICE_PORT_ENABLE, 32'd0);
  #1500ns;
  bus_write(slice_target(port), SLICE_PORT_ENABLE, 32'd1);
endtask

// Send one LLID on each chosen port, whose two frame sizes alternate as A, B,
// B, A and differ by one quantum. A window below one frame lets each channel
// grant once per opening, so the channels open together and both take the
// LLID. A single grant leaves the other channel one frame behind, and its
// next grant brings them level.
task automatic start_collide_traffic(input bit [3:0] ports, input int llid_base,
                                     input int weight, input int size_a, input int size_b,
                                     input int window);
  for (int p = 0; p < 4; p++) begin
    if (!ports[p]) continue;
    reg_write(slice_target(p), SLICE_WINDOW, 32'(window));
    set_weight(p, llid_base + p, weight);
    set_traffic(p, 40.0, llid_base + p, 1, size_a, size_b);
    traffic[p].size_pattern = 1'b1;
  end
endtask

// Rewrite the weight of each chosen port's LLID while both channels grant it,
// and let arrivals meet the same grants
task automatic scenario_collide(input bit [3:0] ports, input string label);
  int target;
  int limit;
  int writes [4];

  target = tuning("collide_target", BIN_TARGET);
  limit = tuning("collide_writes", long_run ? 8000 : 2000);
  start_collide_traffic(ports, 100, 1022, 136, 144, 16);
  run_for(10.0, label);

  for (int p = 0; p < 4; p++) writes[p] = 0;
  for (int round = 0; round < limit; round++) begin
    bit more = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (ports[p] && round % 64 == 0) align_channels(p);
      if (!ports[p] || collide_bins[p][BIN_WEIGHT] >= target) continue;
      more = 1'b1;
      reg_write(slice_target(p), SLICE_WEIGHT_LLID, 32'(100 + p));
      reg_write(slice_target(p), SLICE_WEIGHT_DATA, 32'($urandom_range(1022, 1)));
      writes[p]++;
    end
    if (!more) break;
    if (round % 100 == 99) begin
      progress(label);
      for (int p = 0; p < 4; p++)
        if (ports[p])
          $display("[%t] port %0d: %0d weight writes, %0d met a dual grant, %0d dual grants",
                   $realtime, p, writes[p], collide_bins[p][BIN_WEIGHT], dual_same[p]);
    end
  end

  drain(200.0);
  report_bins(ports, 6'b00_1111);
endtask

// Keep the largest weight, whose deficit after a renewal is the largest the pipeline holds
task automatic scenario_weight_max();
  start_collide_traffic(4'b1111, 100, 1023, 136, 144, 16);
  run_for(long_run ? 1000.0 : 150.0, "weight_max");
  drain(200.0);
endtask

// Break one port's link at random moments while both channels grant its
// LLID. The MAC model sends nothing from the bad burst to the flush notice,
// so that the descriptor FIFO is empty when the next loss comes.
task automatic break_link_repeatedly(input int port, input int target, input int limit);
  longint flushes_then;
  int     delay_ns;
  for (int round = 0; round < limit && collide_bins[port][BIN_FLUSH] < target; round++) begin
    flushes_then = rx_count[port].flushes;
    delay_ns = int'($urandom_range(tuning("collide_delay_max_ns", 2500),
                                   tuning("collide_delay_min_ns", 500)));
    #(delay_ns * 1ns);
    traffic[port].bad_burst = 10;
    traffic[port].stalled = 1'b1;
    for (int waited = 0; waited < 400 && rx_count[port].flushes == flushes_then; waited++) #200ns;
    traffic[port].stalled = 1'b0;
    if (rx_count[port].flushes == flushes_then) begin
      fail($sformatf("port %0d: no flush notice within 80 us of a bad burst", port));
      break;
    end
    if (round % 20 == 19)
      $display("[%t] port %0d flushed %0d times, flush bin %0d", $realtime, port, round + 1,
               collide_bins[port][BIN_FLUSH]);
  end
endtask

task automatic scenario_collide_flush(input bit [3:0] ports, input string label);
  int target;
  int limit;

  target = tuning("collide_target", BIN_TARGET);
  limit = tuning("collide_flushes", long_run ? 1000 : 300);
  start_collide_traffic(ports, 200, 511, 136, 144, 16);
  run_for(10.0, label);

  fork
    if (ports[0]) break_link_repeatedly(0, target, limit);
    if (ports[1]) break_link_repeatedly(1, target, limit);
    if (ports[2]) break_link_repeatedly(2, target, limit);
    if (ports[3]) break_link_repeatedly(3, target, limit);
  join

  drain(200.0);
  report_bins(ports, 6'b01_0111);
endtask

// Aim every scrub step at the LLID that both channels keep granting, so
// that its no-grant offers sit next to the offers of that LLID
task automatic scenario_collide_scrub();
  int target;
  target = tuning("collide_target", BIN_TARGET);
  start_collide_traffic(4'b1111, 300, 511, 136, 144, 16);
  for (int p = 0; p < 4; p++) reg_write(slice_target(p), SLICE_SCRUB_INTERVAL, 32'd1);
  run_for(5.0, "collide_scrub");
  for (int p = 0; p < 4; p++) scrub_aim[p] = 300 + p;
  for (int step = 0; step < tuning("collide_scrub_steps", 40); step++) begin
    bit more = 1'b0;
    for (int p = 0; p < 4; p++) if (collide_bins[p][BIN_SCRUB] < target) more = 1'b1;
    if (!more) break;

    // Realign the channels of a port short of its bin every 50 us, because an
    // LLID whose reads run ahead grants each channel as it opens, and channels
    // that drift apart then rarely grant in one cycle
    if (step % 5 == 4)
      for (int p = 0; p < 4; p++) if (collide_bins[p][BIN_SCRUB] < target) align_channels(p);
    run_for(10.0, "collide_scrub");
  end
  for (int p = 0; p < 4; p++) scrub_aim[p] = -1;
  drain(200.0);
  report_bins(4'b1111, 6'b10_0111);
endtask

// Lose the link again soon after each flush notice, at full load
task automatic scenario_relapse();
  longint flushes_then;
  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, 16 * p, 8, 64, 128);
  run_for(10.0, "relapse");
  for (int round = 0; round < tuning("relapse_rounds", 3); round++) begin
    flushes_then = rx_count[0].flushes;
    traffic[0].bad_burst = 10;
    for (int waited = 0; waited < 400 && rx_count[0].flushes == flushes_then; waited++) #200ns;
    if (rx_count[0].flushes == flushes_then) fail("port 0: no flush notice after a bad burst");
    #(tuning("relapse_delay_ns", 1000) * 1ns);
  end
  run_for(20.0, "relapse");
  drain(200.0);
  check_undisturbed(4'b0001, "by the losses of port 0");
endtask

// Hold port 0 until its pool is full, so that arrivals are dropped with
// notices. Port 0 queues all of them on one LLID.
task automatic scenario_pool_full();
  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, 16 * p, p == 0 ? 1 : 8, 64, 128);
  run_for(10.0, "pool_full");
  reg_write(slice_target(0), SLICE_PORT_ENABLE, 32'd0);
  run_for(130.0, "pool_full");
  if (ref_stat(0, STAT_DROP_NOTICES) == 0)
    fail("port 0: no drop notice while its pool was full");
  reg_write(slice_target(0), SLICE_PORT_ENABLE, 32'd1);
  run_for(20.0, "pool_full");
  drain(300.0);
  check_undisturbed(4'b0001, "by the full pool of port 0");
endtask
