// Backlogs beside random traffic

// Count each port's grants and arrivals at the statistics inputs
longint port_granted [4];
longint llid_granted [4][1024];
longint llid_arrived [4][1024];

for (genvar p = 0; p < 4; p++) begin : g_grant_count
  always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
    if (dut.g_port[p].u_slice.stat_grant_valid) begin
      port_granted[p] += longint'(dut.g_port[p].u_slice.stat_grant_n);
      llid_granted[p][dut.g_port[p].u_slice.stat_grant_llid]
        += longint'(dut.g_port[p].u_slice.stat_grant_n);
    end
    if (dut.g_port[p].u_slice.stat_enq_valid)
      llid_arrived[p][dut.g_port[p].u_slice.stat_enq_llid]++;
  end
end

function automatic longint llid_queued(input int port, input int llid);
  return llid_arrived[port][llid] - llid_granted[port][llid];
endfunction

function automatic int backlog_llid(input int port);
  return 600 + 2 * port;
endfunction

// Surplus over 40 M/s that a single backlogged LLID gets from the chase:
// (0.55 - 40 / 75) x 6,000 cycles of the 80 us window = 100 descriptors
localparam real BACKLOG_WINDOW_US = 80.0;
localparam int  BACKLOG_FALL_MIN  = 100;

int backlog_watchers = 0;

// Queue 1,500 descriptors of one LLID with the port held, then enable it and
// send 40 M/s over that LLID and a second one, each frame's LLID at random
task automatic scenario_backlog_pair(input int size, input string label);
  frame_t frame;

  for (int p = 0; p < 4; p++) set_port_enable(p, 1'b0);
  for (int p = 0; p < 4; p++) begin
    frame.llid = backlog_llid(p);
    frame.length = 64;
    repeat (1500) directed[p].push_back(frame);
  end
  while (directed[0].size() + directed[1].size() + directed[2].size() + directed[3].size() != 0)
    #1us;
  #2us;
  for (int p = 0; p < 4; p++)
    $display("[%t] port %0d: llid %0d holds %0d queued descriptors with the port disabled",
             $realtime, p, backlog_llid(p), llid_queued(p, backlog_llid(p)));

  // Enable each port, start its traffic, and measure from 5 us later
  for (int p = 0; p < 4; p++) begin
    set_port_enable(p, 1'b1);
    set_traffic(p, 40.0, backlog_llid(p), 2, size, size);
    traffic[p].llid_random = 1'b1;
    backlog_watchers++;
    fork
      automatic int port = p;
      begin
        int     a;
        int     b;
        longint granted_first;
        longint sent_first;
        longint a_first;
        longint b_first;
        longint fall;
        real    granted_rate;
        real    sent_rate;

        a = backlog_llid(port);
        b = a + 1;
        #5us;
        granted_first = port_granted[port];
        sent_first = ref_stat(port, STAT_SENT);
        a_first = llid_queued(port, a);
        b_first = llid_queued(port, b);
        #(BACKLOG_WINDOW_US * 1.0e6);
        granted_rate = real'(port_granted[port] - granted_first) / BACKLOG_WINDOW_US;
        sent_rate = real'(ref_stat(port, STAT_SENT) - sent_first) / BACKLOG_WINDOW_US;
        fall = a_first - llid_queued(port, a);
        $display("[%t] port %0d over %0.0f us: sent %0.2f M/s, granted %0.2f M/s, llid %0d queued %0d to %0d, llid %0d queued %0d to %0d",
                 $realtime, port, BACKLOG_WINDOW_US, sent_rate, granted_rate, a, a_first,
                 llid_queued(port, a), b, b_first, llid_queued(port, b));
        if (sent_rate < 0.98 * 40.0)
          fail($sformatf("port %0d: sent only %0.2f M/s of 40", port, sent_rate));
        if (llid_queued(port, a) == 0)
          fail($sformatf("port %0d: llid %0d ran dry inside the window", port, a));
        if (fall < BACKLOG_FALL_MIN)
          fail($sformatf("port %0d: backlog of llid %0d fell by %0d over %0.0f us, at least %0d needed",
                         port, a, fall, BACKLOG_WINDOW_US, BACKLOG_FALL_MIN));
        backlog_watchers--;
      end
    join_none
  end
  wait (backlog_watchers == 0);
  progress(label);
  drain(300.0);
  check_undisturbed(4'b0000, "while working off a backlog");
endtask

// Growth of the waiting descriptors a port may show over a window while it
// keeps up, as for rate2: 16 in the descriptor FIFO, an open envelope of up to
// 15 frames on each channel, two cached descriptors for each LLID, the 16
// entries of the four chase contexts, two grants in each of the four pipeline
// stages, and one visit of each LLID at weight 1 (32 quanta in frames of the
// shortest size, three of 64 bytes or four of 40 bytes)
function automatic int weight1_growth_bound(input int llids, input int size_min);
  int shortest;
  int visit;
  shortest = (size_min + FRAME_OVERHEAD + QUANTUM_BYTES - 1) / QUANTUM_BYTES;
  visit = (32 + shortest - 1) / shortest;
  return 16 + 2 * 15 + 2 * llids + (4 * llids < 16 ? 4 * llids : 16) + 4 * 2 + visit * llids;
endfunction

// Random traffic over LLIDs at weight 1 at 40 M/s
task automatic scenario_weight1(input int llids, input int size_min, input int size_max,
                                input real window_us, input string label);
  int waiting_before [4];
  int growth;
  int bound;

  for (int p = 0; p < 4; p++) begin
    for (int l = 0; l < llids; l++) set_weight(p, 700 + 20 * p + l, MIN_WEIGHT);
    set_traffic(p, 40.0, 700 + 20 * p, llids, size_min, size_max);
    traffic[p].llid_random = 1'b1;
  end
  run_for(20.0, label);

  // Measure with the full-rate bounds and watch the waiting count
  window_us = real'(tuning("window_us", int'(window_us)));
  bound = weight1_growth_bound(llids, size_min);
  for (int p = 0; p < 4; p++) waiting_before[p] = ref_pending(p);
  measure_rates(0.0, long_run ? 10.0 * window_us : window_us, label);
  for (int p = 0; p < 4; p++) begin
    growth = ref_pending(p) - waiting_before[p];
    $display("[%t] port %0d waiting %0d at the start of the window and %0d at its end, limit of growth %0d",
             $realtime, p, waiting_before[p], ref_pending(p), bound);
    if (growth > bound)
      fail($sformatf("port %0d: waiting descriptors grew by %0d over the window, limit %0d", p,
                     growth, bound));
  end
  drain(300.0);
endtask
