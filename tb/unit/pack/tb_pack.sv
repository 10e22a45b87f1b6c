// Packer and record merge testbench

module tb_pack;
  import olt_pkg::*;

  localparam int PAYLOAD    = 228;
  localparam int WINDOW     = 1024;
  localparam int FIFO_DEPTH = 256;
  localparam int STALL_LEVEL = 48;
  localparam int PIPE_DEPTH = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = ~clk;

  // Stimulus
  grant_t           grant [2];
  fill_t            fill [2];
  logic [POS_W-1:0] horizon;
  logic             flushing;
  logic             notice_valid;
  notice_t          notice;
  logic             notice_ready;

  // Packer outputs
  logic      close_old_valid [2];
  envelope_t close_old [2];
  logic      close_new_valid [2];
  envelope_t close_new [2];

  // Record FIFO side
  logic       rec_wr_en;
  record_t    rec_wr_data;
  logic [8:0] rec_fifo_level;
  logic       rec_fifo_full;
  logic       rec_stall;

  for (genvar channel = 0; channel < 2; channel++) begin : g_packer
    packer #(.CHANNEL(channel)) u_packer (
      .clk             (clk),
      .rst             (rst),
      .own_grant       (grant[channel]),
      .other_grant     (grant[1 - channel]),
      .own_fill        (fill[channel]),
      .horizon         (horizon),
      .payload_quanta  (10'(PAYLOAD)),
      .flushing        (flushing),
      .close_old_valid (close_old_valid[channel]),
      .close_old       (close_old[channel]),
      .close_new_valid (close_new_valid[channel]),
      .close_new       (close_new[channel])
    );
  end

  record_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .flushing        (flushing),
    .tx_reset        (1'b0),
    .pool_fresh      (1'b0),
    .close_old_valid (close_old_valid),
    .close_old       (close_old),
    .close_new_valid (close_new_valid),
    .close_new       (close_new),
    .notice_valid    (notice_valid),
    .notice          (notice),
    .notice_ready    (notice_ready),
    .rec_wr_en       (rec_wr_en),
    .rec_wr_data     (rec_wr_data),
    .rec_fifo_level  (rec_fifo_level),
    .rec_fifo_full   (rec_fifo_full),
    .rec_stall       (rec_stall)
  );

  // Bookkeeping
  int errors;
  int records_checked;
  int notices_checked;
  int frames_granted;
  int max_queue;
  int max_fifo;
  int cycle;
  int triple_cycles;
  int dual_same_cycles;
  int full_records;
  int long_records;
  string test_name;
  bit inject_bad_record;

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  // Record FIFO model, drained like the transmit link at 2 records per 3 cycles
  record_t fifo [$];
  int      drain_credit;
  bit      drain_stopped;
  int      records_entered;

  bit      notice_taken;

  // Serial model of the packer rules
  typedef struct {
    bit          valid;
    logic [9:0]  llid;
    logic [23:0] start;
    int          length;
    int          count;
  } open_t;

  open_t     model_open [2];
  envelope_t expected [$];

  function automatic envelope_t make_envelope(input open_t state, input int channel);
    return '{llid: state.llid, channel: 1'(channel), start: state.start[13:0],
             length: 9'(state.length), count: 4'(state.count)};
  endfunction

  task automatic model_cycle();
    envelope_t old_records [$];
    envelope_t new_records [$];
    bit merged [2];

    // Close or merge envelopes open before this cycle, channel 0 first
    for (int c = 0; c < 2; c++) begin
      bit close;
      merged[c] = 0;
      close = 0;
      if (!model_open[c].valid) continue;
      if (fill[c].valid || flushing) close = 1;
      else if ($signed(model_open[c].start - horizon) < PAYLOAD) close = 1;
      else if (grant[1 - c].valid && grant[1 - c].llid == model_open[c].llid) close = 1;
      else if (grant[c].valid) begin
        if (grant[c].llid != model_open[c].llid) close = 1;
        else if (model_open[c].length + int'(grant[c].quanta) > ENV_MAX_QUANTA) close = 1;
        else if (model_open[c].count == ENV_MAX_FRAMES) close = 1;
        else if (grant[c].start != model_open[c].start + 24'(model_open[c].length)) close = 1;
        else merged[c] = 1;
      end
      if (close) begin
        old_records.push_back(make_envelope(model_open[c], c));
        model_open[c].valid = 0;
      end
      if (merged[c]) begin
        model_open[c].length += int'(grant[c].quanta);
        model_open[c].count  += 1;
      end
    end

    // Open new envelopes, channel 0 giving way to channel 1 on one LLID
    for (int c = 0; c < 2; c++) begin
      open_t fresh;
      if (!grant[c].valid || merged[c]) continue;
      fresh = '{valid: 1, llid: grant[c].llid, start: grant[c].start,
                length: int'(grant[c].quanta), count: 1};
      if (c == 0 && grant[1].valid && grant[1].llid == grant[0].llid) begin
        new_records.push_back(make_envelope(fresh, 0));
      end else begin
        model_open[c] = fresh;
      end
    end

    foreach (old_records[i]) expected.push_back(old_records[i]);
    foreach (new_records[i]) expected.push_back(new_records[i]);
  endtask

  // MAC-side checker: records must take each LLID's frames in grant order
  typedef struct {
    logic        channel;
    logic [23:0] start;
    int          quanta;
  } frame_t;

  frame_t frames [int][$];

  task automatic note_grants();
    for (int c = 0; c < 2; c++) begin
      if (grant[c].valid) begin
        frames[int'(grant[c].llid)].push_back('{channel: 1'(c), start: grant[c].start,
                                                quanta: int'(grant[c].quanta)});
        frames_granted++;
      end
    end
  endtask

  task automatic mac_check(input envelope_t record);
    int llid;
    int total;
    logic [23:0] next_start;
    llid = int'(record.llid);
    if (record.count == 0 || record.length == 0) begin
      fail($sformatf("empty record llid %0d", llid));
      return;
    end
    if (!frames.exists(llid) || frames[llid].size() < int'(record.count)) begin
      fail($sformatf("record llid %0d claims %0d frames, %0d waiting", llid, record.count,
                     frames.exists(llid) ? frames[llid].size() : 0));
      return;
    end
    total = 0;
    next_start = frames[llid][0].start;
    if (next_start[13:0] != record.start)
      fail($sformatf("record llid %0d start %0d, first frame at %0d", llid, record.start,
                     next_start[13:0]));
    for (int i = 0; i < int'(record.count); i++) begin
      frame_t frame;
      frame = frames[llid].pop_front();
      if (frame.channel != record.channel)
        fail($sformatf("record llid %0d on channel %0d holds a frame of channel %0d", llid,
                       record.channel, frame.channel));
      if (frame.start != next_start)
        fail($sformatf("record llid %0d not contiguous at frame %0d", llid, i));
      next_start = frame.start + 24'(frame.quanta);
      total += frame.quanta;
    end
    if (total != int'(record.length))
      fail($sformatf("record llid %0d length %0d, frames sum to %0d", llid, record.length,
                     total));
  endtask

  // Notice tracking
  notice_t notices_offered [$];
  int      flush_accept_records [$];
  int      popped_records;
  envelope_t popped [$];

  // Clocked side: FIFO model, record comparison, notice order.
  // Level and full change by nonblocking assignment so the DUT samples this
  // cycle's values at the same edge.
  always @(posedge clk) begin
    if (rst) begin
      rec_fifo_level <= '0;
      rec_fifo_full  <= 1'b0;
    end else begin
      if (u_merge.in_count == 3'd3) triple_cycles++;
      for (int c = 0; c < 2; c++) begin
        if (close_old_valid[c]) records_entered++;
        if (close_new_valid[c]) records_entered++;
      end

      if (notice_valid && notice_ready) begin
        notice_taken = 1;
        notices_offered.push_back(notice);
        if (notice.sub == CTL_FLUSH) flush_accept_records.push_back(records_entered);
      end

      if (rec_wr_en) begin
        if (fifo.size() >= FIFO_DEPTH) fail("write into a full record FIFO");
        fifo.push_back(rec_wr_data);
        if (rec_wr_data.hdr == HDR_DATA) begin
          envelope_t written;
          written = envelope_t'(rec_wr_data.payload);
          if (expected.size() == 0) begin
            fail($sformatf("unexpected record llid %0d", written.llid));
          end else begin
            envelope_t want;
            want = expected.pop_front();
            if (written != want)
              fail($sformatf("record %0d: got llid %0d ch %0d start %0d len %0d cnt %0d, model llid %0d ch %0d start %0d len %0d cnt %0d",
                             records_checked, written.llid, written.channel, written.start,
                             written.length, written.count, want.llid, want.channel,
                             want.start, want.length, want.count));
          end
          if (written.count == 4'(ENV_MAX_FRAMES)) full_records++;
          if (written.length >= 9'd480) long_records++;
          records_checked++;
        end
      end

      // Drain at two records per three cycles unless the link is stalled
      drain_credit += 2;
      if (!drain_stopped && drain_credit >= 3 && fifo.size() > 0) begin
        record_t out;
        drain_credit -= 3;
        out = fifo.pop_front();
        if (out.hdr == HDR_DATA) begin
          envelope_t record;
          record = envelope_t'(out.payload);
          if (inject_bad_record && popped_records == 3) record.count = record.count + 1'b1;
          mac_check(record);
          popped.push_back(record);
          popped_records++;
        end else if (out.hdr == HDR_CONTROL) begin
          control_t control;
          notice_t  want;
          control = control_t'(out.payload);
          if (notices_offered.size() == 0) begin
            fail("notice that was never offered");
          end else begin
            want = notices_offered.pop_front();
            if (control.sub != want.sub || control.seq != want.seq
                || control.count != want.count || control.zero != '0)
              fail("notice altered or out of order");
          end
          if (control.sub == CTL_FLUSH) begin
            int closed_before;
            closed_before = flush_accept_records.pop_front();
            if (popped_records != closed_before)
              fail($sformatf("flush notice after %0d records, %0d were closed before it",
                             popped_records, closed_before));
          end
          notices_checked++;
        end else begin
          fail("record with a bad header");
        end
      end
      if (drain_credit >= 3) drain_credit = 2;

      if (u_merge.queue_count > max_queue) max_queue = u_merge.queue_count;
      if (fifo.size() > max_fifo) max_fifo = fifo.size();
      rec_fifo_level <= 9'(fifo.size());
      rec_fifo_full  <= fifo.size() >= FIFO_DEPTH;
    end
  end

  // Drive one cycle of grants, then step the model and the clock
  task automatic apply(input grant_t g0, input grant_t g1, input fill_t f0, input fill_t f1,
                       input logic [23:0] h);
    grant[0] = g0;
    grant[1] = g1;
    fill[0]  = f0;
    fill[1]  = f1;
    horizon  = h;
    if (g0.valid && g1.valid && g0.llid == g1.llid) dual_same_cycles++;
    model_cycle();
    note_grants();
    @(negedge clk);
    cycle++;
    if (notice_taken) begin
      notice_valid = 1'b0;
      notice_taken = 0;
    end
  endtask

  function automatic grant_t make_grant(input int llid, input int quanta, input logic [23:0] start);
    return '{valid: 1'b1, llid: 10'(llid), quanta: 10'(quanta), start: start};
  endfunction

  localparam grant_t NO_GRANT = '{valid: 1'b0, llid: '0, quanta: '0, start: '0};
  localparam fill_t  NO_FILL  = '{valid: 1'b0, quanta: '0, start: '0};

  task automatic idle(input int cycles, input logic [23:0] h);
    repeat (cycles) apply(NO_GRANT, NO_GRANT, NO_FILL, NO_FILL, h);
  endtask

  // Close everything and let the FIFO drain
  task automatic finish_traffic(input logic [23:0] h);
    grant[0] = NO_GRANT;
    grant[1] = NO_GRANT;
    flushing = 1'b1;
    idle(4, h);
    flushing = 1'b0;
    drain_stopped = 0;
    while ((fifo.size() != 0 || u_merge.queue_count != 0 || notice_valid
            || u_merge.notice_held) && errors < 20)
      idle(1, h);
    idle(4, h);
    if (expected.size() != 0) fail($sformatf("%0d model records never written", expected.size()));
    foreach (frames[llid]) begin
      if (frames[llid].size() != 0)
        fail($sformatf("llid %0d has %0d frames without a record", llid, frames[llid].size()));
    end
  endtask

  task automatic expect_popped(input envelope_t want [$]);
    if (popped.size() != want.size()) begin
      fail($sformatf("%0d records seen, %0d expected", popped.size(), want.size()));
      return;
    end
    foreach (want[i]) begin
      if (popped[i] != want[i])
        fail($sformatf("record %0d: got llid %0d ch %0d start %0d len %0d cnt %0d", i,
                       popped[i].llid, popped[i].channel, popped[i].start, popped[i].length,
                       popped[i].count));
    end
  endtask

  function automatic envelope_t envelope(input int llid, input int channel, input int start,
                                         input int length, input int count);
    return '{llid: 10'(llid), channel: 1'(channel), start: 14'(start), length: 9'(length),
             count: 4'(count)};
  endfunction

  // Directed: both channels grant an LLID that channel 1 already holds
  task automatic test_dual_same_llid();
    logic [23:0] h;
    envelope_t want [$];
    h = 24'd1000;
    popped.delete();

    $display("[%0d] channel 1 holds F1 of llid 5, then both channels grant llid 5", cycle);
    apply(NO_GRANT, make_grant(5, 10, 24'd5000), NO_FILL, NO_FILL, h);
    apply(make_grant(5, 20, 24'd3000), make_grant(5, 30, 24'd5010), NO_FILL, NO_FILL, h);
    if (!(close_old_valid[1] && close_new_valid[0] && !close_old_valid[0]))
      fail("F1 and F2 did not close in the dual-grant cycle");
    idle(3, h);
    if (!g_packer[1].u_packer.open_valid || g_packer[1].u_packer.open_start != 24'd5010)
      fail("F3 is not the open envelope of channel 1");

    $display("[%0d] same, with channel 0 holding llid 7: three records in one cycle", cycle);
    apply(NO_GRANT, make_grant(5, 10, 24'd5100), NO_FILL, NO_FILL, h);
    apply(make_grant(7, 40, 24'd3020), NO_GRANT, NO_FILL, NO_FILL, h);
    apply(make_grant(5, 20, 24'd3060), make_grant(5, 30, 24'd5110), NO_FILL, NO_FILL, h);
    if (!(close_old_valid[0] && close_old_valid[1] && close_new_valid[0]))
      fail("three records did not close in one cycle");
    idle(2, h);
    finish_traffic(h);

    want = '{envelope(5, 1, 5000, 10, 1), envelope(5, 0, 3000, 20, 1),
             envelope(5, 1, 5010, 30, 1), envelope(7, 0, 3020, 40, 1),
             envelope(5, 1, 5100, 10, 1), envelope(5, 0, 3060, 20, 1),
             envelope(5, 1, 5110, 30, 1)};
    expect_popped(want);
  endtask

  // Directed: time close at idle
  task automatic test_time_close();
    envelope_t want [$];
    logic [23:0] h;
    int waited;
    h = 24'd2000;
    popped.delete();

    $display("[%0d] grant one payload from the horizon closes the next cycle", cycle);
    apply(make_grant(1, 12, 24'd2100), NO_GRANT, NO_FILL, NO_FILL, h);
    apply(NO_GRANT, NO_GRANT, NO_FILL, NO_FILL, h);
    if (!close_old_valid[0]) fail("envelope inside one payload of the horizon stayed open");

    $display("[%0d] grant far ahead waits for the horizon", cycle);
    apply(NO_GRANT, make_grant(2, 12, 24'd2600), NO_FILL, NO_FILL, h);
    waited = 0;
    while (!close_old_valid[1] && waited < 200) begin
      h = h + 24'd5;
      apply(NO_GRANT, NO_GRANT, NO_FILL, NO_FILL, h);
      waited++;
    end
    if ($signed(24'd2600 - h) >= PAYLOAD || $signed(24'd2600 - (h - 24'd5)) < PAYLOAD)
      fail($sformatf("envelope at 2600 closed with horizon %0d", h));
    finish_traffic(h);
    want = '{envelope(1, 0, 2100, 12, 1), envelope(2, 1, 2600, 12, 1)};
    expect_popped(want);
  endtask

  // Directed: a fill closes only its own channel
  task automatic test_fill_close();
    envelope_t want [$];
    logic [23:0] h;
    h = 24'd0;
    popped.delete();
    $display("[%0d] fill on channel 0 closes llid 3, channel 1 keeps llid 4", cycle);
    apply(make_grant(3, 50, 24'd1000), make_grant(4, 60, 24'd1500), NO_FILL, NO_FILL, h);
    apply(NO_GRANT, NO_GRANT, '{valid: 1'b1, quanta: 10'd178, start: 24'd1050}, NO_FILL, h);
    if (!close_old_valid[0] || close_old_valid[1]) fail("fill closed the wrong envelope");
    apply(NO_GRANT, make_grant(4, 70, 24'd1560), NO_FILL, NO_FILL, h);
    finish_traffic(h);
    want = '{envelope(3, 0, 1000, 50, 1), envelope(4, 1, 1500, 130, 2)};
    expect_popped(want);
  endtask

  // Directed: frame and quanta limits
  task automatic test_merge_limits();
    envelope_t want [$];
    logic [23:0] h;
    logic [23:0] start;
    int sizes [4];
    h = 24'd0;
    popped.delete();
    start = 24'd4000;
    $display("[%0d] sixteen 3-quantum frames make envelopes of 15 and 1", cycle);
    repeat (16) begin
      apply(make_grant(2, 3, start), NO_GRANT, NO_FILL, NO_FILL, h);
      start += 24'd3;
    end
    $display("[%0d] 200 + 200 + 111 fills 511 quanta, the next frame starts anew", cycle);
    start = 24'd6000;
    sizes = '{200, 200, 111, 5};
    foreach (sizes[i]) begin
      apply(NO_GRANT, make_grant(6, sizes[i], start), NO_FILL, NO_FILL, h);
      start += 24'(sizes[i]);
    end
    $display("[%0d] a gap in positions starts a new envelope", cycle);
    apply(NO_GRANT, make_grant(6, 5, start + 24'd228), NO_FILL, NO_FILL, h);
    finish_traffic(h);
    want = '{envelope(2, 0, 4000, 45, 15), envelope(6, 1, 6000, 511, 3),
             envelope(6, 1, 6511, 5, 1), envelope(2, 0, 4045, 3, 1),
             envelope(6, 1, 6744, 5, 1)};
    expect_popped(want);
  endtask

  // Directed: windows alternating between the channels on one LLID
  task automatic test_alternating();
    logic [23:0] h;
    logic [23:0] position [2];
    int owner;
    h = 24'd0;
    position[0] = 24'd10000;
    position[1] = 24'd20000;
    $display("[%0d] llid 9 moves between channels every few cycles", cycle);
    owner = 0;
    for (int round = 0; round < 24; round++) begin
      int span;
      span = 1 + (round % 4);
      repeat (span) begin
        grant_t g [2];
        g[0] = NO_GRANT;
        g[1] = NO_GRANT;
        g[owner] = make_grant(9, 40 + round, position[owner]);
        position[owner] += 24'(40 + round);
        if (round % 5 == 4) begin
          g[1 - owner] = make_grant(9, 17, position[1 - owner]);
          position[1 - owner] += 24'd17;
        end
        apply(g[0], g[1], NO_FILL, NO_FILL, h);
      end
      owner = 1 - owner;
    end
    finish_traffic(h);
  endtask

  // Directed: flushing closes both packers
  task automatic test_flush_close();
    envelope_t want [$];
    logic [23:0] h;
    h = 24'd0;
    popped.delete();
    $display("[%0d] flushing closes what is open and grants in flight", cycle);
    apply(make_grant(11, 10, 24'd800), make_grant(12, 10, 24'd900), NO_FILL, NO_FILL, h);
    flushing = 1'b1;
    apply(make_grant(11, 10, 24'd810), NO_GRANT, NO_FILL, NO_FILL, h);
    apply(NO_GRANT, NO_GRANT, NO_FILL, NO_FILL, h);
    flushing = 1'b0;
    finish_traffic(h);
    want = '{envelope(11, 0, 800, 10, 1), envelope(12, 1, 900, 10, 1),
             envelope(11, 0, 810, 10, 1)};
    expect_popped(want);
  endtask

  // Random grant streams shaped like the grant pipeline's
  logic [23:0] gen_position [2];
  int          gen_remainder [2];
  bit          gen_granted [2];
  logic [23:0] gen_horizon;
  grant_t      line_grant [PIPE_DEPTH][2];
  fill_t       line_fill [PIPE_DEPTH][2];
  logic [23:0] line_horizon [PIPE_DEPTH];
  bit          stall_seen;

  function automatic int after_grant(input int remainder, input int quanta);
    int r;
    r = remainder == 0 ? PAYLOAD : remainder;
    if (quanta < r) return r - quanta;
    return (PAYLOAD - ((quanta - r) % PAYLOAD)) % PAYLOAD;
  endfunction

  task automatic test_random(input int seed, input int cycles, input int llids,
                             input int mode);
    int active [$];
    int next_seq;
    int offered;
    int run_llid [2];
    int run_left [2];
    string mode_names [4];
    mode_names = '{"mixed", "independent", "storm", "merge"};
    void'($urandom(seed));
    $display("[%0d] random %s stream: seed %0d, %0d cycles, %0d llids", cycle,
             mode_names[mode], seed, cycles, llids);
    for (int i = 0; i < llids; i++) active.push_back($urandom_range(1023));
    gen_horizon = 24'(512 + $urandom_range(1000));
    for (int c = 0; c < 2; c++) begin
      gen_position[c]  = gen_horizon + 24'($urandom_range(300));
      gen_remainder[c] = 0;
      gen_granted[c]   = 0;
    end
    for (int d = 0; d < PIPE_DEPTH; d++) begin
      line_grant[d] = '{NO_GRANT, NO_GRANT};
      line_fill[d]  = '{NO_FILL, NO_FILL};
      line_horizon[d] = gen_horizon;
    end
    next_seq = 0;
    offered = active[0];
    run_llid = '{active[0], active[0]};
    run_left = '{0, 0};

    for (int n = 0; n < cycles && errors < 20; n++) begin
      grant_t g [2];
      fill_t  f [2];
      bit     flush_now;

      // Stop the link now and then, so rec_stall and the queue are exercised
      if (mode == 2 && n % 3000 == 100) drain_stopped = 1;
      if (mode == 2 && n % 3000 == 900) drain_stopped = 0;
      if (mode != 2 && $urandom_range(999) == 0) drain_stopped = !drain_stopped;

      flush_now = mode != 2 && n % 4000 >= 3990;
      g = '{NO_GRANT, NO_GRANT};
      f = '{NO_FILL, NO_FILL};
      gen_horizon += ($urandom_range(4) == 0) ? 24'd6 : 24'd5;

      // Offer an LLID: a new one every cycle in a storm, runs per channel in merge mode
      if (mode == 2) offered = active[n % active.size()];
      else offered = active[$urandom_range(active.size() - 1)];
      if (mode == 3) begin
        for (int c = 0; c < 2; c++) begin
          if (run_left[c] == 0) begin
            run_llid[c] = active[$urandom_range(active.size() - 1)];
            run_left[c] = 1 + $urandom_range(24);
          end
        end
      end

      // Decide grants as the execute stage would
      for (int c = 0; c < 2; c++) begin
        logic [23:0] lead;
        bit open;
        int quanta;
        int llid;
        lead = gen_position[c] - gen_horizon;
        open = $signed(lead) >= 0 && $signed(lead) < WINDOW && !stall_seen && !flush_now
               && !(notice_valid && notice.sub == CTL_FLUSH);
        llid = offered;
        if (mode == 1 && c == 1) llid = active[$urandom_range(active.size() - 1)];
        if (mode == 3) llid = run_llid[c];
        if (open && $urandom_range(99) < (mode == 2 ? 100 : mode == 3 ? 90 : 70)) begin
          case (mode)
            2: quanta = 3 + $urandom_range(5);
            3: quanta = $urandom_range(9) == 0 ? 200 + $urandom_range(88) : 3 + $urandom_range(37);
            default: begin
              case ($urandom_range(9))
                0:       quanta = 3;
                1:       quanta = 288;
                default: quanta = 3 + $urandom_range(60);
              endcase
            end
          endcase
          g[c] = make_grant(llid, quanta, gen_position[c]);
          if (mode == 3) run_left[c]--;
          gen_position[c] += 24'(quanta);
          gen_remainder[c] = after_grant(gen_remainder[c], quanta);
          gen_granted[c] = 1;
        end else begin
          if ($signed(lead) <= 0 && gen_remainder[c] != 0 && !gen_granted[c]) begin
            f[c] = '{valid: 1'b1, quanta: 10'(gen_remainder[c]), start: gen_position[c]};
            gen_position[c] += 24'(gen_remainder[c]);
            gen_remainder[c] = 0;
          end else if ($signed(lead) < 0 && gen_remainder[c] == 0) begin
            gen_position[c] += 24'(PAYLOAD);
          end
          gen_granted[c] = 0;
        end
      end

      // Offer notices, a flush notice at the end of each flush
      if (!notice_valid) begin
        if (n % 4000 == 3999 && mode != 2) begin
          notice = '{sub: CTL_FLUSH, seq: 9'(next_seq), count: '0};
          notice_valid = 1'b1;
        end else if ($urandom_range(99) < 3) begin
          notice = '{sub: CTL_DROP, seq: 9'(next_seq), count: 9'(1 + $urandom_range(20))};
          notice_valid = 1'b1;
          next_seq += 7;
        end
      end

      // Pass the decisions down the pipeline
      flushing = flush_now;
      apply(line_grant[PIPE_DEPTH-1][0], line_grant[PIPE_DEPTH-1][1],
            line_fill[PIPE_DEPTH-1][0], line_fill[PIPE_DEPTH-1][1], line_horizon[PIPE_DEPTH-1]);
      for (int d = PIPE_DEPTH - 1; d > 0; d--) begin
        line_grant[d] = line_grant[d-1];
        line_fill[d]  = line_fill[d-1];
        line_horizon[d] = line_horizon[d-1];
      end
      line_grant[0] = g;
      line_fill[0]  = f;
      line_horizon[0] = gen_horizon;
      stall_seen = rec_stall;

      if (n % 5000 == 4999)
        $display("[%0d]   %0d cycles, %0d records checked, queue peak %0d, FIFO peak %0d",
                 cycle, n + 1, records_checked, max_queue, max_fifo);
    end

    // Empty the pipeline and finish
    for (int d = 0; d < PIPE_DEPTH; d++) begin
      apply(line_grant[PIPE_DEPTH-1][0], line_grant[PIPE_DEPTH-1][1],
            line_fill[PIPE_DEPTH-1][0], line_fill[PIPE_DEPTH-1][1], line_horizon[PIPE_DEPTH-1]);
      for (int k = PIPE_DEPTH - 1; k > 0; k--) begin
        line_grant[k] = line_grant[k-1];
        line_fill[k]  = line_fill[k-1];
        line_horizon[k] = line_horizon[k-1];
      end
      line_grant[0] = '{NO_GRANT, NO_GRANT};
      line_fill[0]  = '{NO_FILL, NO_FILL};
    end
    finish_traffic(gen_horizon);
  endtask

  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    grant = '{NO_GRANT, NO_GRANT};
    fill = '{NO_FILL, NO_FILL};
    horizon = '0;
    flushing = 1'b0;
    notice_valid = 1'b0;
    notice = '0;
    model_open[0].valid = 0;
    model_open[1].valid = 0;
    inject_bad_record = $test$plusargs("inject_bad_record");
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    if (test_name == "all" || test_name == "directed") begin
      test_dual_same_llid();
      test_time_close();
      test_fill_close();
      test_merge_limits();
      test_alternating();
      test_flush_close();
    end
    if (test_name == "dual_same_llid") test_dual_same_llid();
    if (test_name == "all" || test_name == "random") begin
      test_random(seed, 20000, 3, 0);
      test_random(seed + 1, 20000, 40, 0);
      test_random(seed + 2, 20000, 4, 1);
      test_random(seed + 3, 20000, 12, 3);
    end
    if (test_name == "all" || test_name == "stall") begin
      test_random(seed + 4, 15000, 6, 2);
    end

    $display("[%0d] %0d frames granted, %0d records and %0d notices checked", cycle,
             frames_granted, records_checked, notices_checked);
    $display("[%0d] coverage: %0d dual same-llid cycles, %0d three-record cycles, %0d full and %0d long envelopes, queue peak %0d, FIFO peak %0d",
             cycle, dual_same_cycles, triple_cycles, full_records, long_records, max_queue,
             max_fifo);
    if (records_checked == 0) fail("no records were checked");
    if (test_name == "stall" && max_fifo < STALL_LEVEL) fail("the record FIFO never reached the stall level");
    if (errors == 0) begin
      $display("PASS tb_pack %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_pack %s: %0d errors", test_name, errors);
    end
  end

endmodule
