// Statistics and pool counts

localparam logic [11:0] SLICE_STAT_SELECT = 12'h028;
localparam logic [11:0] SLICE_STAT_VALUE  = 12'h02c;
localparam logic [31:0] STAT_BUSY         = 32'h8000_0000;

// Counters compared with the model, by STAT_SELECT code. A counter that the
// register map adds gets a row here with the model range it must fall in.
localparam int STAT_COUNTERS = 8;
localparam int STAT_CODE  [STAT_COUNTERS] = '{0, 1, 2, 3, 4, 5, 6, 7};
localparam int STAT_MODEL [STAT_COUNTERS] = '{
  LLID_ENQUEUED, LLID_GRANTED, LLID_QUANTA, LLID_DROP_POOL, LLID_DROP_ZERO, LLID_DROP_FLUSH,
  LLID_DROP_FIFO, LLID_DROP_SCAN
};
string         stat_name  [STAT_COUNTERS] = '{
  "enqueued", "granted", "quanta granted", "pool full", "zero length", "flushed",
  "flushed from the FIFO", "flushed by the scan"
};

// LLIDs read per port at the end of a scenario
function automatic int stat_sample_size();
  return long_run ? 128 : 16;
endfunction

// Read one counter: select it and take the value. The first read of each port
// also reads STAT_SELECT back, which costs 1.2 us, to see that the fetch was
// done and the selection echoes; later reads rely on the fetch taking a few
// allocator cycles against the 300 ns before the next command.
bit stat_select_seen [4];

task automatic stat_read(input int port, input int llid, input int code,
                         output logic [31:0] value);
  logic [31:0] select;
  logic [31:0] wanted;
  string       where;

  where = $sformatf("port %0d llid %0d counter %0d", port, llid, code);
  wanted = (32'(code) << 16) | 32'(llid);
  reg_write(slice_target(port), SLICE_STAT_SELECT, wanted);
  if (!stat_select_seen[port]) begin
    stat_select_seen[port] = 1'b1;
    reg_read(slice_target(port), SLICE_STAT_SELECT, select, where);
    if (select != wanted)
      fail($sformatf("%s: STAT_SELECT reads %h after the fetch, expected %h", where, select,
                     wanted));
  end
  reg_read(slice_target(port), SLICE_STAT_VALUE, value, where);
endtask

// Spread a sample over the touched LLIDs, first and last included
function automatic void pick_llids(input int port, input int limit, ref int chosen [$],
                                   output int touched_count);
  int touched [$];
  int untouched [$];
  for (int llid = 0; llid < 1024; llid++) begin
    if (ref_llid_sent(port, llid) > 0) touched.push_back(llid);
    else untouched.push_back(llid);
  end
  touched_count = touched.size();
  chosen.delete();
  if (touched.size() <= limit) begin
    chosen = touched;
  end else begin
    for (int k = 0; k < limit; k++)
      chosen.push_back(touched[(k * (touched.size() - 1)) / (limit - 1)]);
  end

  // Add two untouched LLIDs, which must read zero
  if (untouched.size() > 0) chosen.push_back(untouched[0]);
  if (untouched.size() > 1) chosen.push_back(untouched[untouched.size() - 1]);
endfunction

// Compare the counters of the touched LLIDs of every port with the model
task automatic check_llid_stats();
  int          chosen [$];
  int          touched;
  int          reads;
  int          exact;
  int          misses;
  logic [31:0] value;
  longint      low;
  longint      high;

  for (int p = 0; p < 4; p++) begin
    pick_llids(p, stat_sample_size(), chosen, touched);
    reads = 0;
    exact = 0;
    misses = 0;
    foreach (chosen[i]) begin
      for (int c = 0; c < STAT_COUNTERS; c++) begin
        stat_read(p, chosen[i], STAT_CODE[c], value);
        ref_llid_range(p, chosen[i], STAT_MODEL[c], low, high);
        reads++;
        if (low == high) exact++;
        if (longint'(value) < low || longint'(value) > high) begin
          misses++;
          fail($sformatf("port %0d llid %0d: %s counter reads %0d, model allows %0d to %0d", p,
                         chosen[i], stat_name[c], value, low, high));
        end
      end
    end
    $display("[%t] port %0d statistics: %0d LLIDs read of %0d touched, %0d counters, %0d exact, %0d outside the model's range",
             $realtime, p, chosen.size(), touched, reads, exact, misses);
  end
endtask

// Count the statistics events of one watched LLID per port, for reads that
// race them. Values are taken at the edge after each cycle, so a snapshot at
// the request holds the events before its cycle and one at the answer holds
// the events up to and including its cycle.
int     race_llid [4] = '{-1, -1, -1, -1};
longint race_last [4][2];
int     race_hits [4];
longint race_events [4][2];
longint race_at_request [4][2];
longint race_at_answer [4][2];

// Count descriptors queued per port from the same events, to compare with
// QUEUED_TOTAL wherever the slice has been still for a while. A node taken at
// enqueue counts as still moving, because the arrival reaches the statistics
// unit three cycles later.
localparam int SETTLE_CYCLES = 8;

longint desc_queued [4];
int     still_cycles [4];
longint settled_checks [4];
longint settled_misses [4];
longint flush_checks [4];
bit     counts_doubtful [4];

// Synthesis removes these signals, so a netlist run leaves the probes out
`ifndef TB_NETLIST
for (genvar p = 0; p < 4; p++) begin : g_stat_probe
  bit was_flushing = 1'b0;

  always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
    int  arrived;
    int  granted;
    int  scanned;
    bit  taken;
    bit  ended;

    arrived = dut.g_port[p].u_slice.u_stats.enq_valid ? 1 : 0;
    granted = dut.g_port[p].u_slice.u_stats.grant_valid
              ? int'(dut.g_port[p].u_slice.u_stats.grant_n) : 0;
    scanned = dut.g_port[p].u_slice.u_stats.drop_b_valid
              ? int'(dut.g_port[p].u_slice.u_stats.drop_b_n) : 0;
    taken = dut.g_port[p].u_slice.alloc_take;

    // Race snapshots around the watched LLID's events
    if (dut.g_port[p].u_slice.u_stats.rd_req) race_at_request[p] = race_events[p];
    if (race_llid[p] >= 0) begin
      if (arrived != 0 && int'(dut.g_port[p].u_slice.u_stats.enq_llid) == race_llid[p])
        race_events[p][0]++;
      if (granted != 0 && int'(dut.g_port[p].u_slice.u_stats.grant_llid) == race_llid[p])
        race_events[p][1] += granted;
    end
    if (dut.g_port[p].u_slice.u_stats.rd_ack) race_at_answer[p] = race_events[p];

    // Descriptor count and its comparison
    if (dut.g_port[p].u_slice.alloc_rst) begin
      desc_queued[p] = 0;
      still_cycles[p] = 0;
      counts_doubtful[p] = 1'b0;
      was_flushing = 1'b0;
    end else begin
      if (dut.g_port[p].u_slice.ecc_uncorrectable) counts_doubtful[p] = 1'b1;
      desc_queued[p] += arrived - granted - scanned;
      still_cycles[p] = (taken || arrived != 0 || granted != 0 || scanned != 0)
                        ? 0 : still_cycles[p] + 1;
      if (still_cycles[p] == SETTLE_CYCLES && !dut.g_port[p].u_slice.flushing
          && !counts_doubtful[p]) begin
        settled_checks[p]++;
        if (longint'(dut.g_port[p].u_slice.dbg_queued_total) != desc_queued[p]) begin
          settled_misses[p]++;
          if (settled_misses[p] <= 5)
            $display("TB ERROR at %t: port %0d queued %0d, but %0d descriptors are queued",
                     $realtime, p, dut.g_port[p].u_slice.dbg_queued_total, desc_queued[p]);
        end
      end

      // Every flush must end with an empty pool and no descriptor queued. An
      // LLID whose counts were lost to an uncorrectable word leaves the event
      // count high, so the count restarts from zero here.
      ended = was_flushing && !dut.g_port[p].u_slice.flushing;
      was_flushing = dut.g_port[p].u_slice.flushing;
      if (ended) begin
        flush_checks[p]++;
        if (dut.g_port[p].u_slice.dbg_queued_total != 0
            || 32'(dut.g_port[p].u_slice.dbg_free_count) != POOL_NODES
            || (desc_queued[p] != 0 && !counts_doubtful[p]))
          fail($sformatf("port %0d at the end of a flush: free %0d, queued %0d, %0d descriptors counted",
                         p, dut.g_port[p].u_slice.dbg_free_count,
                         dut.g_port[p].u_slice.dbg_queued_total, desc_queued[p]));
        desc_queued[p] = 0;
        counts_doubtful[p] = 1'b0;
      end
    end
  end
end
`endif

// Read a counter of an LLID that is taking traffic, and check that the value
// lies between the counts at the request and at the answer
task automatic stat_race(input int port, input int code);
  logic [31:0] value;
  longint      low;
  longint      high;
`ifdef TB_NETLIST
  fail("a racing counter read needs the statistics unit's ports, which a netlist lacks");
`endif
  stat_read(port, race_llid[port], code, value);
  low = race_at_request[port][code];
  high = race_at_answer[port][code];
  if (high > low) race_hits[port]++;
  if (longint'(value) < low || longint'(value) > high)
    fail($sformatf("port %0d llid %0d: %s read during traffic returned %0d, events put it between %0d and %0d",
                   port, race_llid[port], stat_name[code], value, low, high));
  if (longint'(value) < race_last[port][code])
    fail($sformatf("port %0d llid %0d: %s went back from %0d to %0d", port, race_llid[port],
                   stat_name[code], race_last[port][code], value));
  race_last[port][code] = longint'(value);
endtask

// Compare FREE_COUNT and QUEUED_TOTAL with the model while nothing moves
task automatic check_pool_quiet(input int port, input string where);
  logic [31:0] free;
  logic [31:0] queued;
  int          pending;
  pending = ref_pending(port);
  reg_read(slice_target(port), SLICE_FREE_COUNT, free, where);
  reg_read(slice_target(port), SLICE_QUEUED, queued, where);
  $display("[%t] port %0d %s: FREE_COUNT %0d, QUEUED_TOTAL %0d, model waiting %0d", $realtime,
           port, where, free, queued, pending);
  if (queued != 32'(pending) || free != 32'(POOL_NODES - pending))
    fail($sformatf("port %0d %s: FREE_COUNT %0d and QUEUED_TOTAL %0d, model has %0d waiting",
                   port, where, free, queued, pending));
  if (pending != ref_pending(port))
    fail($sformatf("port %0d %s: the model moved from %0d to %0d during the reads", port, where,
                   pending, ref_pending(port)));
endtask

// Report the descriptor-level checks
task automatic report_pool_checks();
`ifdef TB_NETLIST
  $display("queued descriptors not compared: the netlist has no statistics probes");
  return;
`endif
  for (int p = 0; p < 4; p++) begin
    $display("port %0d: queued compared at %0d still points (%0d misses) and at %0d flush ends",
             p, settled_checks[p], settled_misses[p], flush_checks[p]);
    if (settled_misses[p] > 0)
      fail($sformatf("port %0d: QUEUED_TOTAL differed from the queued descriptors at %0d of %0d still points",
                     p, settled_misses[p], settled_checks[p]));
  end
endtask

// Hold grants on ports 0 and 2 until the pool is full, reading the counts on
// the way, while a hot LLID on ports 1 and 3 is read as it takes traffic
task automatic scenario_stats();
  longint drops_before [4];

  race_llid[1] = 200;
  race_llid[3] = 600;

  // Close the window on ports 0 and 2 so nothing is granted
  for (int p = 0; p < 4; p += 2) reg_write(slice_target(p), SLICE_WINDOW, 32'd0);
  for (int p = 0; p < 4; p++) begin
    if (p % 2 == 0) begin
      set_traffic(p, 20.0, 100 * p, 8, 64, 600);
      traffic[p].limit = 1500;
    end else begin
      set_traffic(p, 30.0, race_llid[p], 1, 64, 64);
    end
  end

  // Read the hot counters while their LLIDs take traffic
  for (int k = 0; k < 12; k++) begin
    for (int p = 1; p < 4; p += 2) begin
      stat_race(p, 0);
      stat_race(p, 1);
    end
  end
  run_for(10.0, "stats");

  // Compare the counts of the held ports with the model
  for (int p = 0; p < 4; p += 2) check_pool_quiet(p, "with 1,500 descriptors held");

  // Fill the pool and overflow it by 404 descriptors
  for (int p = 0; p < 4; p += 2) begin
    drops_before[p] = ref_stat(p, STAT_DROPPED);
    traffic[p].limit = 3000;
    traffic[p].enable = 1'b1;
  end
  run_for(160.0, "stats");
  for (int p = 0; p < 4; p += 2) begin
    check_pool_quiet(p, "with the pool full");
    if (ref_stat(p, STAT_DROPPED) - drops_before[p] != 404)
      fail($sformatf("port %0d: %0d drops when 4,500 descriptors met a pool of 4,096", p,
                     ref_stat(p, STAT_DROPPED) - drops_before[p]));
  end

  // Open the window again and drain
  for (int p = 0; p < 4; p += 2) reg_write(slice_target(p), SLICE_WINDOW, 32'(WINDOW_QUANTA));
  for (int p = 1; p < 4; p += 2) begin
    stat_race(p, 0);
    stat_race(p, 1);
    $display("[%t] port %0d: %0d of 26 reads of llid %0d met its traffic", $realtime, p,
             race_hits[p], race_llid[p]);
    if (race_hits[p] == 0) fail($sformatf("port %0d: no statistics read met an update", p));
  end
  drain(300.0);
  check_undisturbed(4'b0101, "while ports 0 and 2 were held");
endtask
