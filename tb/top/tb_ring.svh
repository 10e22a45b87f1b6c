// Joins at a full ring tail

// Count the cycles in which two of a ready rotation, a join and a release
// meet at a ring tail whose stage still holds three entries after its move.
// The stage has room for only one of them there, so these are the cycles in
// which the scheduler must hold one back.
localparam int TAIL_MEETINGS_MIN = 10;

longint tail_meetings [4];

for (genvar p = 0; p < 4; p++) begin : g_tail_watch
  always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
    bit rotation;
    bit joining;
    bit releasing;

    rotation  = dut.g_port[p].u_slice.u_scheduler.resolving
                && dut.g_port[p].u_slice.u_scheduler.outcome == olt_pkg::OUT_SPENT
                && dut.g_port[p].u_slice.u_scheduler.resolved_last
                && !dut.g_port[p].u_slice.u_scheduler.ends_round
                && dut.g_port[p].u_slice.u_scheduler.queue_count != '0;
    joining   = dut.g_port[p].u_slice.u_scheduler.join_valid;
    releasing = dut.g_port[p].u_slice.u_scheduler.release_valid;
    if (!dut.g_port[p].u_slice.alloc_rst && dut.g_port[p].u_slice.u_scheduler.u_queue.stage_left == 3'd3
        && 2'(rotation) + 2'(joining) + 2'(releasing) >= 2'd2)
      tail_meetings[p]++;
  end
end

// Queue long frames for 32 LLIDs on every port, then send bursts of 96
// single 64-byte frames at line rate, each to the next of 800 other LLIDs
task automatic scenario_join_bursts();
  frame_t frame;
  int     joined;

  for (int p = 0; p < 4; p++) begin
    frame.length = 1500;
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 32; i++) begin
        frame.llid = 100 + i;
        directed[p].push_back(frame);
      end
    end
  end

  joined = 0;
  for (int burst = 0; burst < 20; burst++) begin
    for (int p = 0; p < 4; p++) begin
      frame.length = 64;
      for (int j = 0; j < 96; j++) begin
        frame.llid = 200 + (joined + j) % 800;
        directed[p].push_back(frame);
      end
    end
    joined += 96;
    #4us;
    if (burst % 5 == 4) progress("join_bursts");
  end
  drain(300.0);

  // Check that the tail was met full often enough to matter
  for (int p = 0; p < 4; p++) begin
    $display("[%t] port %0d: %0d cycles with two entries for the last place of the ring tail's stage",
             $realtime, p, tail_meetings[p]);
    if (tail_meetings[p] < TAIL_MEETINGS_MIN)
      fail($sformatf("port %0d: the ring tail was met full in %0d cycles, at least %0d needed", p,
                     tail_meetings[p], TAIL_MEETINGS_MIN));
  end
  check_undisturbed(4'b0000, "while LLIDs join a rotating ring");
endtask
