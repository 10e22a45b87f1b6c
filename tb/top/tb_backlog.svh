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
// stages, and one visit of each LLID (its weight's quanta in frames of the
// shortest size, three of 64 bytes or four of 40 bytes at weight 1)
function automatic int growth_bound(input int llids, input int size_min, input int visit_quanta);
  int shortest;
  int visit;
  shortest = (size_min + FRAME_OVERHEAD + QUANTUM_BYTES - 1) / QUANTUM_BYTES;
  visit = (visit_quanta + shortest - 1) / shortest;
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
  bound = growth_bound(llids, size_min, 32 * MIN_WEIGHT);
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

// Most waiting that this traffic held before the reads ahead at weight 2 and the kept spend
localparam int STANDING_PEAK_MAX = 265;

// Keep the most waiting descriptors of each port on every allocator cycle
bit standing_watch [4];
int standing_peak [4];

for (genvar p = 0; p < 4; p++) begin : g_standing_watch
  always @(posedge dut.g_port[p].u_slice.alloc_clk)
    if (standing_watch[p] && ref_pending(p) > standing_peak[p]) standing_peak[p] = ref_pending(p);
end

// Random traffic over LLIDs at weight 1 at 40 M/s, with the rate, the growth
// and the most waiting descriptors taken over a long window
task automatic scenario_standing(input int llids, input int size_min, input int size_max,
                                 input string label);
  int  waiting_before [4];
  int  growth;
  int  bound;
  real window_us;

  for (int p = 0; p < 4; p++) begin
    for (int l = 0; l < llids; l++) set_weight(p, 700 + 20 * p + l, MIN_WEIGHT);
    set_traffic(p, 40.0, 700 + 20 * p, llids, size_min, size_max);
    traffic[p].llid_random = 1'b1;
  end
  run_for(200.0, label);

  // Measure and watch the most waiting on every cycle
  bound = growth_bound(llids, size_min, 32 * MIN_WEIGHT);
  window_us = long_run ? 8000.0 : 800.0;
  for (int p = 0; p < 4; p++) begin
    waiting_before[p] = ref_pending(p);
    standing_peak[p] = ref_pending(p);
    standing_watch[p] = 1'b1;
  end
  measure_rates(0.0, window_us, label);

  // Check the growth and the most waiting
  for (int p = 0; p < 4; p++) begin
    standing_watch[p] = 1'b0;
    growth = ref_pending(p) - waiting_before[p];
    $display("[%t] port %0d waiting %0d at the start of the window, %0d at its end and at most %0d, limits %0d of growth and %0d at most",
             $realtime, p, waiting_before[p], ref_pending(p), standing_peak[p], bound,
             STANDING_PEAK_MAX);
    if (growth > bound)
      fail($sformatf("port %0d: waiting descriptors grew by %0d over %0.0f us, limit %0d", p,
                     growth, window_us, bound));
    if (standing_peak[p] > STANDING_PEAK_MAX)
      fail($sformatf("port %0d: %0d descriptors waiting at most over %0.0f us, limit %0d", p,
                     standing_peak[p], window_us, STANDING_PEAK_MAX));
  end
  drain(300.0);
endtask

// LLIDs of the arrival mixes below, the short-lived ones right after the
// others
localparam int MIX_LLIDS = 32;

function automatic int mix_llid(input int port, input int index);
  return 620 + MIX_LLIDS * port + index;
endfunction

// Fail a mix whose short-lived pairs would reach the next port's LLIDs
task automatic check_mix_range(input int llids, input int joiner_pairs);
  if (llids + 2 * joiner_pairs > MIX_LLIDS)
    fail($sformatf("%0d llids and %0d short-lived pairs need more than the %0d llids of a port's mix",
                   llids, joiner_pairs, MIX_LLIDS));
endtask

// Descriptors queued over a run of a port's mix LLIDs
function automatic longint mix_queued(input int port, input int first, input int count);
  longint sum = 0;
  for (int i = first; i < first + count; i++) sum += llid_queued(port, mix_llid(port, i));
  return sum;
endfunction

function automatic longint mix_least(input int port, input int first, input int count);
  longint least;
  least = llid_queued(port, mix_llid(port, first));
  for (int i = first + 1; i < first + count; i++)
    if (llid_queued(port, mix_llid(port, i)) < least) least = llid_queued(port, mix_llid(port, i));
  return least;
endfunction

// Keep the least queued of any backlogged LLID and the most queued of each
// lightly loaded one on every allocator cycle
bit     mix_watch [4];
int     mix_first;
int     mix_count;
int     mix_llids;
longint mix_least_seen [4];
longint mix_most_seen [4][MIX_LLIDS];

function automatic bit mix_light(input int index);
  return index < mix_first || index >= mix_first + mix_count;
endfunction

for (genvar p = 0; p < 4; p++) begin : g_mix_watch
  always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
    if (mix_watch[p] && mix_least(p, mix_first, mix_count) < mix_least_seen[p])
      mix_least_seen[p] = mix_least(p, mix_first, mix_count);
    if (mix_watch[p])
      for (int i = 0; i < mix_llids; i++)
        if (mix_light(i) && llid_queued(p, mix_llid(p, i)) > mix_most_seen[p][i])
          mix_most_seen[p][i] = llid_queued(p, mix_llid(p, i));
  end
end

// Print the most queued of each lightly loaded LLID of a port's mix
task automatic report_light(input int port);
  string line;
  string separator;
  line = "";
  separator = "";
  for (int i = 0; i < mix_llids; i++)
    if (mix_light(i)) begin
      line = {line, separator, $sformatf("llid %0d at most %0d", mix_llid(port, i),
                                         mix_most_seen[port][i])};
      separator = ", ";
    end
  if (line != "")
    $display("[%t] port %0d lightly loaded llids queued over the window: %s", $realtime, port,
             line);
endtask

// Report progress until the backlog windows close
task automatic report_windows(input string label);
  fork
    begin
      automatic string text = label;
      while (backlog_watchers != 0) begin
        #10us;
        if (backlog_watchers != 0) progress(text);
      end
    end
  join_none
endtask

// Queue 1,500 descriptors over the backlogged LLIDs in turn with every port
// held, then enable each port into 40 M/s of its arrival mix and watch the
// backlog over the window from 5 us after the enable
task automatic run_backlog_mix(input int first, input int count, input int llids, input int size,
                               input real first_share, input int joiner_pairs,
                               input bit need_surplus, input string label);
  frame_t frame;

  mix_first = first;
  mix_count = count;
  mix_llids = llids;
  check_mix_range(llids, joiner_pairs);
  for (int p = 0; p < 4; p++) set_port_enable(p, 1'b0);
  for (int p = 0; p < 4; p++) begin
    frame.length = size;
    for (int k = 0; k < 1500; k++) begin
      frame.llid = mix_llid(p, first + k % count);
      directed[p].push_back(frame);
    end
  end
  while (directed[0].size() + directed[1].size() + directed[2].size() + directed[3].size() != 0)
    #1us;
  #2us;
  for (int p = 0; p < 4; p++)
    $display("[%t] port %0d: llids %0d to %0d hold %0d queued descriptors with the port disabled",
             $realtime, p, mix_llid(p, first), mix_llid(p, first + count - 1),
             mix_queued(p, first, count));

  for (int p = 0; p < 4; p++) begin
    set_port_enable(p, 1'b1);
    set_traffic(p, 40.0, mix_llid(p, 0), llids, size, size);
    traffic[p].llid_random = 1'b1;
    traffic[p].first_share = first_share;
    traffic[p].joiner_base = mix_llid(p, llids);
    traffic[p].joiner_pairs = joiner_pairs;
    backlog_watchers++;
    fork
      automatic int port = p;
      begin
        longint granted_first;
        longint sent_first;
        longint backlog_first;
        longint backlog_last;
        real    granted_rate;
        real    sent_rate;

        #5us;
        granted_first = port_granted[port];
        sent_first = ref_stat(port, STAT_SENT);
        backlog_first = mix_queued(port, first, count);
        mix_least_seen[port] = mix_least(port, first, count);
        for (int i = 0; i < llids; i++) mix_most_seen[port][i] = llid_queued(port, mix_llid(port, i));
        mix_watch[port] = 1'b1;
        #(BACKLOG_WINDOW_US * 1.0e6);
        mix_watch[port] = 1'b0;

        granted_rate = real'(port_granted[port] - granted_first) / BACKLOG_WINDOW_US;
        sent_rate = real'(ref_stat(port, STAT_SENT) - sent_first) / BACKLOG_WINDOW_US;
        backlog_last = mix_queued(port, first, count);
        $display("[%t] port %0d over %0.0f us: sent %0.2f M/s, granted %0.2f M/s, llids %0d to %0d queued %0d to %0d (fall %0d), least of one llid %0d",
                 $realtime, port, BACKLOG_WINDOW_US, sent_rate, granted_rate,
                 mix_llid(port, first), mix_llid(port, first + count - 1), backlog_first,
                 backlog_last, backlog_first - backlog_last, mix_least_seen[port]);
        report_light(port);
        if (sent_rate < 0.98 * 40.0)
          fail($sformatf("port %0d: sent only %0.2f M/s of 40", port, sent_rate));
        if (need_surplus && granted_rate <= 40.0)
          fail($sformatf("port %0d: granted %0.2f M/s, not above 40", port, granted_rate));
        if (mix_least_seen[port] == 0)
          fail($sformatf("port %0d: a backlogged llid ran dry inside the window", port));
        if (backlog_first - backlog_last < BACKLOG_FALL_MIN)
          fail($sformatf("port %0d: backlog fell by %0d over %0.0f us, at least %0d needed", port,
                         backlog_first - backlog_last, BACKLOG_WINDOW_US, BACKLOG_FALL_MIN));
        if (ref_stat(port, STAT_DROPPED) != 0)
          fail($sformatf("port %0d: %0d drops while working off a backlog", port,
                         ref_stat(port, STAT_DROPPED)));
        backlog_watchers--;
      end
    join_none
  end
  report_windows(label);
  wait (backlog_watchers == 0);
  progress(label);
  drain(300.0);
  check_undisturbed(4'b0000, "while working off a backlog");
endtask

// A backlog of LLID b beside a lightly loaded LLID a, which gets the given
// share of the arrivals
task automatic scenario_backlog_share(input int light_weight, input int heavy_weight,
                                     input real light_share, input string label);
  for (int p = 0; p < 4; p++) begin
    if (light_weight != RESET_WEIGHT) set_weight(p, mix_llid(p, 0), light_weight);
    if (heavy_weight != RESET_WEIGHT) set_weight(p, mix_llid(p, 1), heavy_weight);
  end
  run_backlog_mix(1, 1, 2, 64, light_share, 0, 1'b0, label);
endtask

// Backlogs of several LLIDs at the reset weight, each arrival's LLID at random
task automatic scenario_backlog_many(input int llids, input int size, input string label);
  run_backlog_mix(0, llids, llids, size, 0.0, 0, 1'b1, label);
endtask

// A backlog of LLID b at weight 1 beside two lightly loaded LLIDs at weight
// 1,023, on a ring of three. b takes half of the arrivals and the others a
// quarter each.
task automatic scenario_backlog_three(input string label);
  for (int p = 0; p < 4; p++) begin
    set_weight(p, mix_llid(p, 0), MIN_WEIGHT);
    set_weight(p, mix_llid(p, 1), 1023);
    set_weight(p, mix_llid(p, 2), 1023);
  end
  run_backlog_mix(0, 1, 3, 64, 0.5, 0, 1'b0, label);
endtask

// Backlogs of LLIDs at weight 1 while short-lived LLIDs join and leave
task automatic scenario_joiners_backlog(input int llids, input int size, input string label);
  for (int p = 0; p < 4; p++)
    for (int i = 0; i < llids; i++) set_weight(p, mix_llid(p, i), MIN_WEIGHT);
  run_backlog_mix(0, llids, llids, size, 0.0, 8, 1'b1, label);
endtask

// Growth bound of the joiner mix: the weight-1 terms of its LLIDs, and for
// each short-lived LLID the two descriptors of its turn, which cover its
// cache and its visit
function automatic int joiner_growth_bound(input int llids, input int size_min, input int pairs);
  return growth_bound(llids, size_min, 32 * MIN_WEIGHT) + 2 * 2 * pairs;
endfunction

// Arrivals alone at 40 M/s over random LLIDs, optionally at weight 1 beside
// short-lived pairs, with the rate and the waiting count taken over a long window
task automatic scenario_level(input int llids, input int size_min, input int size_max,
                              input int joiner_pairs, input string label);
  int  waiting_before [4];
  int  growth;
  int  bound;
  real window_us;

  check_mix_range(llids, joiner_pairs);
  for (int p = 0; p < 4; p++) begin
    if (joiner_pairs > 0)
      for (int i = 0; i < llids; i++) set_weight(p, mix_llid(p, i), MIN_WEIGHT);
  end
  for (int p = 0; p < 4; p++) begin
    set_traffic(p, 40.0, mix_llid(p, 0), llids, size_min, size_max);
    traffic[p].llid_random = 1'b1;
    traffic[p].joiner_base = mix_llid(p, llids);
    traffic[p].joiner_pairs = joiner_pairs;
  end
  run_for(200.0, label);

  // Measure over the window and watch the waiting count
  bound = joiner_pairs > 0 ? joiner_growth_bound(llids, size_min, joiner_pairs)
                           : growth_bound(llids, size_min, 32 * RESET_WEIGHT);
  window_us = long_run ? 8000.0 : 800.0;
  for (int p = 0; p < 4; p++) waiting_before[p] = ref_pending(p);
  measure_rates(0.0, window_us, label);
  for (int p = 0; p < 4; p++) begin
    growth = ref_pending(p) - waiting_before[p];
    $display("[%t] port %0d waiting %0d at the start of the window and %0d at its end, limit of growth %0d",
             $realtime, p, waiting_before[p], ref_pending(p), bound);
    if (growth > bound)
      fail($sformatf("port %0d: waiting descriptors grew by %0d over %0.0f us, limit %0d", p,
                     growth, window_us, bound));
  end
  drain(300.0);
endtask
