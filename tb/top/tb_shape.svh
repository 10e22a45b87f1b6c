// Peak-rate shaping scenarios

localparam int    RATE_MAX        = 1048576;
localparam int    BURST_MAX       = 32768;
localparam real   RT_PER_US       = 1000.0 / 2.56;
localparam int    REFILL_CYCLES   = 2600;
localparam int    PARK_BURST      = 256;
localparam string SHAPE_LABEL     = "shape";

longint shape_quanta [4][1024];
longint shape_frames [4][1024];
longint shape_first_grant [4][1024];

// Check every grant of every scenario against the model's bucket
for (genvar p = 0; p < 4; p++) begin : g_shape
  localparam int POS_BITS = olt_pkg::POS_W;
  longint last_pos = 0;
  bit     in_reset = 1'b1;
  bit     flushing_seen = 1'b0;

  function automatic void take_grant(input int channel, input int llid, input int quanta);
    ref_shape_grant(p, channel, llid, quanta, shape_rt[p]);
    shape_quanta[p][llid] += quanta;
    shape_frames[p][llid]++;
    if (shape_first_grant[p][llid] < 0) shape_first_grant[p][llid] = longint'($realtime);
  endfunction

  initial for (int l = 0; l < 1024; l++) shape_first_grant[p][l] = -1;

  always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
    longint pos;
    pos = longint'(dut.g_port[p].u_slice.rt_pos);

    // A reset or flush leaves every bucket full
    if (dut.g_port[p].u_slice.alloc_rst) begin
      if (!in_reset) ref_shape_flush(p, shape_rt[p]);
      in_reset = 1'b1;
    end else begin
      if (!in_reset)
        shape_rt[p] += (pos - last_pos) & ((longint'(1) << POS_BITS) - 1);
      in_reset = 1'b0;
      if (dut.g_port[p].u_slice.flushing && !flushing_seen) ref_shape_flush(p, shape_rt[p]);
      flushing_seen = dut.g_port[p].u_slice.flushing;

      if (dut.g_port[p].u_slice.grant[0].valid)
        take_grant(0, int'(dut.g_port[p].u_slice.grant[0].llid),
                   int'(dut.g_port[p].u_slice.grant[0].quanta));
      if (dut.g_port[p].u_slice.grant[1].valid)
        take_grant(1, int'(dut.g_port[p].u_slice.grant[1].llid),
                   int'(dut.g_port[p].u_slice.grant[1].quanta));
    end
    last_pos = pos;
  end
end

// Wait until the model's looser setting after the last write has ended, so
// that the first frames are checked against the new profile alone
task automatic settle_shaping();
  #8us;
endtask

// Rate of a profile in M quanta/s, and its R for a rate in Gb/s
function automatic real profile_quanta_per_us(input int rate);
  return real'(rate) / 524288.0 * RT_PER_US;
endfunction

function automatic int rate_for_gbps(input real gbps);
  return int'(gbps * 1.0e9 / (25.0e9 / 524288.0));
endfunction

// Push bursts of one LLID at a time into the directed queue, picking LLIDs at
// random, so that each LLID's bursts average the port rate over their count
task automatic send_bursts(input int port, input int llid_base, input int llid_count,
                           input int burst, input int length, input real rate_mps,
                           input real duration_us);
  frame_t frame;
  real    gap_ns;
  real    sent_us = 0.0;
  gap_ns = 1000.0 * real'(burst) / rate_mps;
  while (sent_us < duration_us) begin
    frame.llid = llid_base + int'($urandom_range(llid_count - 1));
    frame.length = length;
    repeat (burst) directed[port].push_back(frame);
    #(gap_ns * 1ns);
    sent_us += gap_ns / 1000.0;
  end
endtask

// Queue a number of frames of one LLID at once
task automatic send_frames(input int port, input int llid, input int count, input int length);
  frame_t frame;
  frame.llid = llid;
  frame.length = length;
  repeat (count) directed[port].push_back(frame);
endtask

// Quanta granted to each of a set of LLIDs over a window, against its rate
task automatic measure_shaped(input int port, input int llid, input int rate, input real window_us,
                              input real tolerance, input string label);
  longint quanta_before;
  longint rt_before;
  real    expected;
  real    got;
  quanta_before = shape_quanta[port][llid];
  rt_before = shape_rt[port];
  run_for(window_us, label);
  got = real'(shape_quanta[port][llid] - quanta_before);
  expected = real'(rate) / 524288.0 * real'(shape_rt[port] - rt_before);
  $display("[%t] port %0d llid %0d granted %0.0f quanta over %0.1f us at R %0d, %0.3f of its rate",
           $realtime, port, llid, got, window_us, rate, got / expected);
  if (got > expected * (1.0 + tolerance) || got < expected * (1.0 - tolerance))
    fail($sformatf("port %0d llid %0d: granted %0.4f of its rate over %0.1f us, allowed %0.2f %%",
                   port, llid, got / expected, window_us, 100.0 * tolerance));
endtask

// A sample of a port's LLIDs, first and last included
function automatic void spread(input int first, input int count, input int limit,
                               ref int chosen [$]);
  chosen.delete();
  if (count <= limit) begin
    for (int k = 0; k < count; k++) chosen.push_back(first + k);
  end else begin
    for (int k = 0; k < limit; k++) chosen.push_back(first + (k * (count - 1)) / (limit - 1));
  end
endfunction

// Wait until every LLID of a set has been granted since a mark, and time it
task automatic expect_granted(input int port, input int llids [$], input longint frames_before [$],
                              input longint from_ps, input real limit_us, input string why);
  real waited = 0.0;
  bit  all;
  do begin
    all = 1'b1;
    foreach (llids[i]) if (shape_frames[port][llids[i]] == frames_before[i]) all = 1'b0;
    if (!all) begin
      #100ns;
      waited += 0.1;
    end
  end while (!all && waited < limit_us);
  if (!all)
    fail($sformatf("port %0d: not every parked llid granted within %0.1f us of %s", port,
                   limit_us, why));
  else
    $display("[%t] port %0d: every parked llid granted %0.2f us after %s", $realtime, port,
             real'(longint'($realtime) - from_ps) / 1.0e6, why);
endtask

// Give a set of LLIDs a slow profile, send them a few frames each so that
// they park, and wait until the calendar holds them
task automatic park_llids(input int port, input int profile, input int first, input int count,
                          input int frames, input int length);
  shape_counters_t counters;
  set_profile(port, profile, 1, PARK_BURST);
  for (int l = first; l < first + count; l++) set_llid_profile(port, l, profile);
  settle_shaping();
  for (int l = first; l < first + count; l++) send_frames(port, l, frames, length);
  wait (directed[port].size() == 0);

  // Wait for the last park. With the minimum weight of 64 quanta a visit, an
  // LLID needs two visits for each of the frames that spend its burst, and a
  // turn of 990 LLIDs takes 13.2 us, so 300 us covers every park.
  for (int waited = 0; waited <= 300; waited += 10) begin
    #10us;
    read_shape_counters(port, counters);
    if (counters.listed == count) break;
  end
  $display("[%t] port %0d: %0d llids listed in the calendar, %0d parks", $realtime, port,
           counters.listed, counters.parks);
  if (counters.listed != count)
    fail($sformatf("port %0d: %0d llids listed in the calendar, %0d were sent more than their burst",
                   port, counters.listed, count));
endtask

// Make a profile unshaped again and expect its parked LLIDs back on the ring
// and granted in time
task automatic unpark_profile(input int port, input int profile, input int first, input int count,
                              input int length);
  int     llids [$];
  longint frames_then [$];
  longint from_ps;
  real    frame_us;
  longint waited;
  longint worst = 0;
  int     late = 0;
  for (int l = first; l < first + count; l++) begin
    llids.push_back(l);
    frames_then.push_back(shape_frames[port][l]);
  end
  probe_landed_at[port] = -1;
  set_profile(port, profile, RATE_MAX, BURST_MAX);
  from_ps = longint'($realtime);

  // The drain puts every LLID back on the ring within 2,600 cycles, and its
  // release offer grants once the channels have room, because the deficit
  // starts at the weight. The last LLID therefore waits one offer for each
  // LLID ahead of it, and the port's 2 quanta a real-time quantum for one
  // frame of each.
  frame_us = real'((length + FRAME_OVERHEAD + QUANTUM_BYTES - 1) / QUANTUM_BYTES)
             / (2.0 * RT_PER_US);
  expect_granted(port, llids, frames_then, from_ps,
                 real'(REFILL_CYCLES) / 75.0 + real'(count) * (1.33 / 75.0 + frame_us) + 2.0,
                 "the profile write");

  // Check the drain bound itself from the first of the two writes to land
  if (!probes_built) return;
  foreach (llids[i]) begin
    waited = probe_released_at[port][llids[i]] - probe_landed_at[port];
    if (probe_landed_at[port] < 0 || waited < 0 || waited > REFILL_CYCLES) late++;
    else if (waited > worst) worst = waited;
  end
  $display("[%t] port %0d: %0d of %0d parked llids back on the ring within %0d cycles of the write, the last after %0d",
           $realtime, port, count - late, count, REFILL_CYCLES, worst);
  if (late != 0)
    fail($sformatf("port %0d: %0d parked llids not back on the ring within %0d cycles of the profile write",
                   port, late, REFILL_CYCLES));
endtask

// 1,000 LLIDs of port 0 shaped to a thousandth of the port each and sent
// bursts that average 56 % of that, with the other ports unshaped
task automatic scenario_shape_mix();
  int llids [$];
  int rate;
  rate = int'(781.25 / 1000.0 / RT_PER_US * 524288.0);
  set_profile(0, 1, rate, 256);
  set_profile(0, 2, rate, 1024);
  for (int l = 0; l < 1000; l++) set_llid_profile(0, l, 1 + l % 2);
  $display("[%t] port 0: 1000 llids shaped to R %0d", $realtime, rate);
  settle_shaping();

  for (int p = 1; p < 4; p++) set_traffic(p, 40.0, 0, 1000, 64, 64);
  traffic[0].rate_mps = 40.0;
  fork
    send_bursts(0, 0, 1000, 8, 64, 40.0, long_run ? 2030.0 : 180.0);
  join_none
  measure_rates(30.0, long_run ? 2000.0 : 150.0, "shape_mix");
  if (ref_stat(0, STAT_SENT) < 0.98 * 40.0 * (long_run ? 2030.0 : 180.0))
    fail($sformatf("port 0: only %0d descriptors sent", ref_stat(0, STAT_SENT)));
  drain(200.0);
  spread(0, 1000, long_run ? 64 : 12, llids);
  check_shape_end(0, llids, 0);
endtask

// Parked LLIDs take no offers: four slow LLIDs beside a backlogged unshaped
// one on ports 0 and 1, and 990 shaped-out LLIDs beside ten unshaped ones on
// port 2. Every port carries 40 M/s.
task automatic scenario_shape_parked();
  int llids [$];
  park_llids(0, 1, 500, 4, 20, 1518);
  park_llids(1, 1, 500, 4, 20, 1518);
  park_llids(2, 1, 0, 990, 4, 1000);
  for (int p = 0; p < 2; p++) set_traffic(p, 40.0, 700, 1, 64, 64);
  set_traffic(2, 40.0, 1000, 10, 64, 64);
  set_traffic(3, 40.0, 0, 1000, 64, 64);
  measure_rates(10.0, long_run ? 2000.0 : 150.0, "shape_parked");

  // Release every parked LLID by making its profile unshaped
  stop_traffic();
  unpark_profile(0, 1, 500, 4, 1518);
  unpark_profile(1, 1, 500, 4, 1518);
  unpark_profile(2, 1, 0, 990, 1000);
  drain(400.0);
  for (int p = 0; p < 3; p++) begin
    spread(p == 2 ? 0 : 500, p == 2 ? 990 : 4, 8, llids);
    check_shape_end(p, llids, 0);
  end
endtask

// One shaped LLID alone on each ring, offered every cycle, parks with its
// next offers in flight. Its rate must be within 1 % over about 1,000 frames.
task automatic scenario_shape_alone();
  int rate;
  int llids [$];
  rate = rate_for_gbps(6.25);
  for (int p = 0; p < 4; p++) begin
    set_profile(p, 3, rate, 512);
    set_llid_profile(p, 40 + p, 3);
  end
  settle_shaping();
  for (int p = 0; p < 4; p++) set_traffic(p, 10.0, 40 + p, 1, 64, 64);

  // Use up the burst first: 512 quanta at the 12 M quanta/s sent above the rate
  run_for(100.0, "shape_alone");
  fork
    measure_shaped(0, 40, rate, long_run ? 2000.0 : 150.0, 0.01, "shape_alone");
    measure_shaped(1, 41, rate, long_run ? 2000.0 : 150.0, 0.01, "shape_alone");
    measure_shaped(2, 42, rate, long_run ? 2000.0 : 150.0, 0.01, "shape_alone");
    measure_shaped(3, 43, rate, long_run ? 2000.0 : 150.0, 0.01, "shape_alone");
  join

  // The queue grows by 1.1 M/s above the rate and drains at 8.9 M/s, so the
  // 2,350 frames left by a full-length run take about 265 us
  drain(long_run ? 400.0 : 200.0);
  for (int p = 0; p < 4; p++) begin
    llids = '{40 + p};
    check_shape_end(p, llids, 0);
    if (probes_built && probe_parks[p] == 0)
      fail($sformatf("port %0d: the lone llid never parked", p));
  end
endtask

// The slowest rate parks after its burst and waits for the calendar, and an
// LLID idle for longer than the stamp's range finds a full bucket
task automatic scenario_shape_slow();
  readback_t result;
  int        llids [$];
  longint    frames_before;
  longint    sent_ps;
  set_profile(0, 1, 1, 256);
  set_profile(0, 2, 4000, 256);
  set_llid_profile(0, 10, 1);
  set_llid_profile(0, 11, 2);
  settle_shaping();

  // At R = 1 two frames of 193 quanta pass the burst and the third parks
  send_frames(0, 10, 3, 1518);
  send_frames(0, 11, 3, 1518);
  #20us;
  if (shape_frames[0][10] != 2)
    fail($sformatf("port 0 llid 10: %0d of 3 frames granted at R 1 with a burst of 256",
                   shape_frames[0][10]));
  read_back(0, 10, result);
  if (!result.parked) fail("port 0 llid 10: not parked after its burst");

  // Idle longer than 1,024 ticks, the other LLID must find its bucket full
  run_for(long_run ? 2000.0 : 600.0, "shape_slow");
  read_back(0, 11, result);
  if (result.level != longint'(256) << 12 || result.unwritten)
    fail($sformatf("port 0 llid 11: bucket %0d after %0.0f us idle, full is %0d", result.level,
                   long_run ? 2000.0 : 600.0, longint'(256) << 12));
  frames_before = shape_frames[0][11];
  sent_ps = longint'($realtime);
  send_frames(0, 11, 1, 1518);
  #1us;
  if (shape_frames[0][11] != frames_before + 1)
    fail("port 0 llid 11: a full bucket did not grant within 1 us");
  if (shape_frames[0][10] != 2) fail("port 0 llid 10: granted again at R 1 within the run");

  // Release the slow LLID by moving it to profile 0
  set_llid_profile(0, 10, 0);
  drain(100.0);
  llids = '{10, 11};
  check_shape_end(0, llids, 0);
endtask

// The fastest rates: the port's 50 Gb/s, one channel's 25 Gb/s and 12.5 Gb/s
// on backlogged LLIDs, against an unshaped port
task automatic scenario_shape_fast();
  int llids [$];
  set_profile(0, 1, RATE_MAX, BURST_MAX);
  set_profile(1, 1, RATE_MAX / 2, 2048);
  set_profile(2, 1, RATE_MAX / 4, 1024);
  for (int p = 0; p < 3; p++) set_llid_profile(p, 60 + p, 1);
  settle_shaping();
  set_traffic(0, 40.0, 60, 1, 64, 64);
  set_traffic(1, 2.2, 61, 1, 1500, 1500);
  set_traffic(2, 20.0, 62, 1, 64, 64);
  set_traffic(3, 40.0, 63, 1, 64, 64);

  // Use up the bursts first: 2,048 quanta at the 27 M quanta/s sent above
  // 25 Gb/s take 75 us
  run_for(120.0, "shape_fast");

  // D / (N x q) is under 1 % for the windows below
  fork
    measure_shaped(1, 61, RATE_MAX / 2, long_run ? 2000.0 : 150.0, 0.01, "shape_fast");
    measure_shaped(2, 62, RATE_MAX / 4, long_run ? 2000.0 : 150.0, 0.01, "shape_fast");
  join
  for (int p = 0; p < 4; p += 3)
    if (ref_stat(p, STAT_DROPPED) != 0) fail($sformatf("port %0d: drops at 40 M/s", p));
  drain(300.0);
  for (int p = 0; p < 3; p++) begin
    llids = '{60 + p};
    check_shape_end(p, llids, 0);
  end
endtask

// Single-bit errors in bucket and link words, and upset indexes, at 40 M/s
// with every grant checked, then a double-bit error in each kind of word
task automatic scenario_shape_ecc();
  int          llids [$];
  int          planted_index [4];
  longint      flushes_before [4];
  int          rate;
  rate = rate_for_gbps(1.2);
  for (int p = 0; p < 4; p++) begin
    set_profile(p, 1, rate, 512);
    for (int l = 0; l < 32; l++) set_llid_profile(p, 32 * p + l, 1);
    planted_index[p] = 0;
  end
  settle_shaping();
  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, 32 * p, 32, 64, 128);
  run_for(20.0, "shape_ecc");

  // Single-bit errors in random LLIDs' bucket words, and in the link words of
  // all 32 LLIDs in turn. A bucket word is rewritten at every offer, but a
  // link word only when its LLID parks or the scrub reaches it, so no link
  // word takes a second upset here.
  for (int round = 0; round < (long_run ? 400 : 40); round++) begin
    for (int p = 0; p < 4; p++) begin
      plant_shape_error(p, 0, 32 * p + int'($urandom_range(31)), int'($urandom_range(35)));
      if (round < 32) plant_shape_error(p, 1, 32 * p + (round * 7) % 32, int'($urandom_range(17)));
    end
    #1us;
  end

  // An upset index is served unshaped, repaired to profile 0, counted and
  // raised as an uncorrectable event without a flush
  ecc_alarm_expected = 1'b1;
  for (int p = 0; p < 4; p++) begin
    plant_shape_error(p, 2, 32 * p + 5, p);
    ref_shape_index(p, 32 * p + 5, 0, shape_rt[p]);
    planted_index[p]++;
  end
  run_for(20.0, "shape_ecc");
  drain(200.0);
  for (int p = 0; p < 4; p++) begin
    spread(32 * p, 32, 8, llids);
    check_shape_end(p, llids, planted_index[p]);
  end

  for (int p = 0; p < 4; p++)
    if (rx_count[p].flushes != flushes_at_start[p])
      fail($sformatf("port %0d flushed by single-bit errors or an upset index", p));

  // A double-bit error flushes its own slice only
  for (int p = 0; p < 4; p++) flushes_before[p] = rx_count[p].flushes;
  for (int p = 0; p < 4; p++) set_traffic(p, 10.0, 32 * p, 32, 64, 128);
  run_for(5.0, "shape_ecc");
  // A link word is read only by the walk and the scrub, so park two LLIDs of
  // port 2 and drain the calendar with a profile write to walk them
  park_llids(2, 2, 900, 2, 4, 1518);
  plant_shape_error(0, 0, 3, 4);
  plant_shape_error(0, 0, 3, 9);
  plant_shape_error(2, 1, 900, 2);
  plant_shape_error(2, 1, 901, 2);
  plant_shape_error(2, 1, 900, 7);
  plant_shape_error(2, 1, 901, 7);
  set_profile(2, 2, 1, 256);
  run_for(60.0, "shape_ecc");
  for (int p = 0; p < 4; p++) begin
    if ((p == 0 || p == 2) && rx_count[p].flushes != flushes_before[p] + 1)
      fail($sformatf("port %0d: %0d flush notices after one uncorrectable word", p,
                     rx_count[p].flushes - flushes_before[p]));
    if ((p == 1 || p == 3) && rx_count[p].flushes != flushes_before[p])
      fail($sformatf("port %0d flushed by another port's uncorrectable word", p));
  end
  drain(200.0);
endtask

// Weight, profile and index writes meeting offers, parks, releases and
// drains, on one shaped LLID on each of ports 0 and 1 that both channels keep
// granting
task automatic scenario_collide_shape();
  int target;
  int rate;
  int llids [$];
  target = tuning("collide_target", BIN_TARGET);

  // Send 717 M quanta/s against 703 and 615 M quanta/s, so that the LLID
  // parks often and its queue grows slowly enough not to fill the pool
  rate = rate_for_gbps(45.0);
  for (int p = 0; p < 2; p++) begin
    set_profile(p, 1, rate, 2048);
    set_profile(p, 2, rate * 7 / 8, 1024);
    set_llid_profile(p, 400 + p, 1);
  end
  settle_shaping();
  start_collide_traffic(4'b0011, 400, 1022, 136, 144, 16);
  for (int p = 0; p < 2; p++) traffic[p].rate_mps = 35.0;
  run_for(10.0, "collide_shape");

  // Rewrite the weight every round, and every eighth round move the LLID to
  // the other profile or rewrite a profile's rate
  for (int round = 0; round < tuning("collide_writes", long_run ? 8000 : 2000); round++) begin
    bit more = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (round % 64 == 0) align_channels(p);
      if (collide_bins[p][BIN_WEIGHT] >= target) continue;
      more = 1'b1;
      set_weight(p, 400 + p, int'($urandom_range(1022, 1)));
      if (round % 16 == 7) set_llid_profile(p, 400 + p, 1 + (round / 16) % 2);
      if (round % 16 == 15)
        set_profile(p, 1 + (round / 16) % 2, rate * int'($urandom_range(8, 6)) / 8, 2048);
    end
    if (!more) break;
    if (round % 100 == 99) progress("collide_shape");
  end

  // Drain unshaped, then read the LLID back at profile 0
  for (int p = 0; p < 2; p++) set_llid_profile(p, 400 + p, 0);
  drain(300.0);
  report_bins(4'b0011, 6'b00_1111);
  for (int p = 0; p < 2; p++) begin
    llids = '{400 + p};
    check_shape_end(p, llids, 0);
    if (probes_built && (probe_parks[p] < target || probe_releases[p] < target))
      fail($sformatf("port %0d: %0d parks and %0d releases met the dual grants, needs %0d", p,
                     probe_parks[p], probe_releases[p], target));
  end
endtask

// An LLID with a full bucket keeps the idle latency of an unshaped one
task automatic scenario_shape_idle();
  frame_t frame;
  int     llids [$];
  for (int p = 0; p < 4; p++) begin
    set_profile(p, 1, rate_for_gbps(1.0), 4096);
    for (int l = 0; l < 16; l++) set_llid_profile(p, 64 * p + l, 1);
  end
  settle_shaping();
  for (int k = 0; k < (long_run ? 500 : 40); k++) begin
    for (int p = 0; p < 4; p++) begin
      frame.llid = 64 * p + int'($urandom_range(15));
      frame.length = int'($urandom_range(1518, 64));
      directed[p].push_back(frame);
      #700ns;
    end
    #1200ns;
  end
  drain(50.0);
  for (int p = 0; p < 4; p++) begin
    if (ref_stat(p, STAT_MAX_LATENCY) >= 1000000)
      fail($sformatf("port %0d: idle latency %0d ns with a full bucket, limit 1000 ns", p,
                     ref_stat(p, STAT_MAX_LATENCY) / 1000));
    spread(64 * p, 16, 4, llids);
    check_shape_end(p, llids, 0);
  end
endtask

// Check that a port's calendar is empty and its LLIDs full after a flush
// The restamp sweep writes every bucket back within 109.2 us of the flush's
// end, as full, so a bucket reads as full either unwritten or at its burst.
task automatic check_flushed(input int port, input int llids [$], input string why);
  shape_counters_t counters;
  readback_t       result;
  bit              full;
  read_shape_counters(port, counters);
  if (counters.listed != 0 || counters.drain)
    fail($sformatf("port %0d: %0d llids still listed after %s", port, counters.listed, why));
  foreach (llids[i]) begin
    read_back(port, llids[i], result);
    full = result.unwritten || result.level == longint'(PARK_BURST) << 12;
    $display("[%t] port %0d llid %0d after %s: level %0d, unwritten %0d, parked %0d", $realtime,
             port, llids[i], why, result.level, result.unwritten, result.parked);
    if (result.parked || !full)
      fail($sformatf("port %0d llid %0d: parked %0d, read as full %0d after %s", port, llids[i],
                     result.parked, full, why));
  end
endtask

// Parked LLIDs met by a loss of lock, a stopped clock and an allocator reset
task automatic scenario_shape_flush();
  int     llids [$];
  longint flushes_before;
  for (int p = 0; p < 4; p++) set_traffic(p, 10.0, 100, 8, 64, 256);
  for (int p = 0; p < 4; p++) park_llids(p, 1, 200, 6, 4, 1518);
  llids = '{200, 203, 205};
  run_for(5.0, "shape_flush");
  take_time_base();

  // Loss of lock on port 0
  flushes_before = rx_count[0].flushes;
  traffic[0].bad_burst = 24;
  #2us;
  time_relock(0, flushes_before, tx_count[0].burst_end_ps, "a bad burst with llids parked");
  check_flushed(0, llids, "a loss of lock");
  check_undisturbed(4'b0001, "by a loss of lock on port 0");

  // Stopped right-side clock
  stop_side_clock(1, 50.0);
  check_flushed(2, llids, "a stopped clock");
  check_flushed(3, llids, "a stopped clock");

  // Allocator reset, which keeps the profiles and indexes
  park_llids(1, 1, 200, 6, 4, 1518);
  for (int p = 0; p < 4; p++) ref_counters_reset(p, 1, longint'($realtime));
  time_check = 1'b0;
  hold_reset("alloc", 1'b1);
  #500ns;
  domain_edge("alloc");
  hold_reset("alloc", 1'b0);
  expect_notice_first(4'b1111, "the allocator reset with llids parked");
  for (int p = 0; p < 4; p++) ref_rebase(p);
  quick_offset(0);
  quick_offset(1);
  wait_links(60.0, "after the allocator reset");
  wait_record_links(20.0);
  #2us;
  wait (notice_watchers == 0);
  for (int p = 0; p < 4; p++) ref_counters_reset(p, 0, longint'($realtime));
  calibrate_time(1'b1);
  time_check = 1'b1;
  check_flushed(1, llids, "an allocator reset");
  for (int p = 0; p < 4; p++) reg_write(slice_target(p), SLICE_WINDOW, 32'(WINDOW_QUANTA));

  // Park the LLIDs again after the flushes, then make them unshaped
  run_for(20.0, "shape_flush");
  for (int p = 0; p < 4; p++) park_llids(p, 1, 200, 6, 4, 1518);
  for (int p = 0; p < 4; p++) unpark_profile(p, 1, 200, 6, 1518);
  drain(200.0);
  for (int p = 0; p < 4; p++) check_shape_end(p, llids, 0);
endtask

task automatic run_shape_scenario(output bit found);
  found = 1'b1;
  case (scenario)
    "shape_mix":     scenario_shape_mix();
    "shape_parked":  scenario_shape_parked();
    "shape_alone":   scenario_shape_alone();
    "shape_slow":    scenario_shape_slow();
    "shape_fast":    scenario_shape_fast();
    "shape_ecc":     scenario_shape_ecc();
    "collide_shape": scenario_collide_shape();
    "shape_idle":    scenario_shape_idle();
    "shape_flush":   scenario_shape_flush();
    default:         found = 1'b0;
  endcase
endtask
