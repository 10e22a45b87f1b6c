// Weighted shares of backlogged LLIDs

localparam real SHARE_TOLERANCE = 0.03;

// Weights of each port's LLIDs, the heavier one first on port 3
int share_count [4] = '{2, 4, 2, 2};
int share_weights [4][4] = '{'{1, 8, 0, 0}, '{1, 2, 4, 8}, '{10, 40, 0, 0}, '{40, 10, 0, 0}};

function automatic int share_llid(input int port, input int index);
  return 64 * port + 10 + index;
endfunction

// Give every LLID of a port a burst of back-to-back frames and then its own
// stream of 1,400 to 1,500 bytes at 4.4 M/s, far more than the channels grant
task automatic start_backlog(input int port, input int burst);
  frame_t frame;
  int     count;
  count = share_count[port];
  for (int k = 0; k < burst; k++) begin
    for (int i = 0; i < count; i++) begin
      frame.llid = share_llid(port, i);
      frame.length = 1400 + (k * 37 + i * 11) % 101;
      directed[port].push_back(frame);
    end
  end
  set_traffic(port, 4.4 * count, share_llid(port, 0), count, 1400, 1500);
endtask

// Descriptors of an LLID sent and not yet seen in a record
function automatic longint share_waiting(input int port, input int llid);
  return longint'(ref_llid_sent(port, llid)) - record_frames[port][llid];
endfunction

task automatic scenario_weights();
  longint quanta_before [4][4];
  longint least_waiting [4][4];
  longint total;
  longint granted;
  int     weight_sum;
  real    share;
  real    expected;
  real    worst;
  string  line;

  // Set the weights over QSPI and start the backlogs
  for (int p = 0; p < 4; p++) begin
    for (int i = 0; i < share_count[p]; i++) set_weight(p, share_llid(p, i), share_weights[p][i]);
    start_backlog(p, 25);
  end
  run_for(20.0, "weights");

  // Take the granted quanta of each LLID from its records over 70 us
  for (int p = 0; p < 4; p++) begin
    for (int i = 0; i < share_count[p]; i++) begin
      quanta_before[p][i] = record_quanta[p][share_llid(p, i)];
      least_waiting[p][i] = share_waiting(p, share_llid(p, i));
    end
  end
  for (int step = 0; step < 70; step++) begin
    #1us;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < share_count[p]; i++)
        if (share_waiting(p, share_llid(p, i)) < least_waiting[p][i])
          least_waiting[p][i] = share_waiting(p, share_llid(p, i));
    if (step % 10 == 9) progress("weights");
  end

  for (int p = 0; p < 4; p++) begin
    total = 0;
    weight_sum = 0;
    for (int i = 0; i < share_count[p]; i++) begin
      total += record_quanta[p][share_llid(p, i)] - quanta_before[p][i];
      weight_sum += share_weights[p][i];
    end
    line = $sformatf("port %0d shares over 70 us of %0d quanta:", p, total);
    worst = 0.0;
    for (int i = 0; i < share_count[p]; i++) begin
      granted = record_quanta[p][share_llid(p, i)] - quanta_before[p][i];
      share = total > 0 ? real'(granted) / real'(total) : 0.0;
      expected = real'(share_weights[p][i]) / real'(weight_sum);
      line = {line, $sformatf(" llid %0d weight %0d %0.3f (expected %0.3f, least waiting %0d)",
                              share_llid(p, i), share_weights[p][i], share, expected,
                              least_waiting[p][i])};
      if (share - expected > worst) worst = share - expected;
      if (expected - share > worst) worst = expected - share;
      if (least_waiting[p][i] < 8)
        fail($sformatf("port %0d: llid %0d ran down to %0d waiting descriptors, not backlogged", p,
                       share_llid(p, i), least_waiting[p][i]));
    end
    $display("[%t] %s", $realtime, line);
    if (worst > SHARE_TOLERANCE)
      fail($sformatf("port %0d: a share misses its weight's share by %0.3f, limit %0.2f", p,
                     worst, SHARE_TOLERANCE));
  end

  drain(500.0);
endtask
