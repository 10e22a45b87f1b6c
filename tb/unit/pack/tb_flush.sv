// Record path flush testbench

module tb_flush;
  import olt_pkg::*;

  localparam int WINDOW = 1024;
  localparam int LLIDS  = 8;

  logic alloc_clk = 1'b0;
  logic tx_clk    = 1'b0;
  logic alloc_rst = 1'b1;
  logic tx_rst    = 1'b1;

  // Let the two clocks drift against each other
  always #6.667 alloc_clk = !alloc_clk;
  always #3.331 tx_clk    = !tx_clk;

  // Stimulus in the allocator clock
  grant_t           grant [2];
  fill_t            fill [2];
  logic [POS_W-1:0] horizon;
  logic             flushing;
  logic             notice_valid;
  notice_t          notice;
  logic             notice_ready;
  bit               no_discard;

  // Packers, record merge, record FIFO and link transmit
  logic       close_old_valid [2];
  envelope_t  close_old [2];
  logic       close_new_valid [2];
  envelope_t  close_new [2];
  logic       rec_wr_en;
  record_t    rec_wr_data;
  logic [8:0] rec_wr_level;
  logic       rec_wr_full;
  logic       rec_stall;
  logic       partner_reset;
  record_t    rec_rd_data;
  logic       rec_rd_en;
  logic       rec_rd_empty;
  logic [8:0] rec_rd_level;
  logic [3:0] lane_bits [4];

  for (genvar channel = 0; channel < 2; channel++) begin : g_packer
    packer #(.CHANNEL(channel)) u_packer (
      .clk             (alloc_clk),
      .rst             (alloc_rst),
      .own_grant       (grant[channel]),
      .other_grant     (grant[1 - channel]),
      .own_fill        (fill[channel]),
      .horizon         (horizon),
      .payload_quanta  (10'd228),
      .flushing        (flushing),
      .close_old_valid (close_old_valid[channel]),
      .close_old       (close_old[channel]),
      .close_new_valid (close_new_valid[channel]),
      .close_new       (close_new[channel])
    );
  end

  record_merge u_merge (
    .clk             (alloc_clk),
    .rst             (alloc_rst),
    .flushing        (flushing),
    .tx_reset        (partner_reset && !no_discard),
    .pool_fresh      (fresh),
    .close_old_valid (close_old_valid),
    .close_old       (close_old),
    .close_new_valid (close_new_valid),
    .close_new       (close_new),
    .notice_valid    (notice_valid),
    .notice          (notice),
    .notice_ready    (notice_ready),
    .rec_wr_en       (rec_wr_en),
    .rec_wr_data     (rec_wr_data),
    .rec_fifo_level  (rec_wr_level),
    .rec_fifo_full   (rec_wr_full),
    .rec_stall       (rec_stall)
  );

  async_fifo #(
    .WIDTH  ($bits(record_t)),
    .ADDR_W (8)
  ) u_fifo (
    .wr_clk           (alloc_clk),
    .wr_rst           (alloc_rst),
    .wr_en            (rec_wr_en),
    .wr_data          (rec_wr_data),
    .wr_full          (rec_wr_full),
    .wr_level         (rec_wr_level),
    .wr_partner_reset (partner_reset),
    .rd_clk           (tx_clk),
    .rd_rst           (tx_rst),
    .rd_en            (rec_rd_en),
    .rd_data          (rec_rd_data),
    .rd_empty         (rec_rd_empty),
    .rd_level         (rec_rd_level)
  );

  link_tx u_tx (
    .tx_clk        (tx_clk),
    .tx_rst        (tx_rst),
    .tx_lost       (1'b0),
    .fifo_rd_data  (rec_rd_data),
    .fifo_rd_empty (rec_rd_empty),
    .fifo_rd_en    (rec_rd_en),
    .lane_bits     (lane_bits)
  );

  // Results
  int    errors;
  int    cycle;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("[%0d] ERROR %s", cycle, message);
  endtask

  // Frames granted and not yet matched, per LLID, tagged with the notices
  // offered before their grant
  typedef struct {
    logic        channel;
    logic [23:0] start;
    int          quanta;
    int          epoch;
  } frame_t;

  frame_t frames [LLIDS][$];
  int     epoch;
  bit     notice_lossy [int];

  // Coverage
  int records_seen;
  int notices_seen;
  int frames_granted;
  int frames_lost;
  int tx_flushes;
  int ecc_flushes;
  int alloc_resets;
  int discarded;
  bit discard_q;
  int serializing_at_alloc_reset;
  int late_tx_resets;
  int repeated_notices;
  int fresh_tx_resets;

  // Flush sequence standing in for enqueue
  typedef enum {
    STAGE_RUN,
    STAGE_STOP,
    STAGE_FLUSH,
    STAGE_NOTE
  } stage_e;

  stage_e stage;
  int     stage_left;
  bit     note_pending;
  bit     fresh;
  int     note_seq;
  int     head_wait;
  bit     loss_cause;
  bit     ecc_request;
  bit     granting;
  bit     stall_seen;
  logic [23:0] position [2];

  // Decode the record link as the MAC does
  logic [11:0] lane_word [4];
  int          nibble_phase;
  int          seen_phase;
  logic [3:0]  reset_history;
  int          mac_epoch;
  bit          after_tx_reset;
  bit          tx_rst_q;

  task automatic mac_record(input envelope_t record);
    int          llid;
    int          total;
    logic [23:0] next_start;
    llid = int'(record.llid);
    if (llid >= LLIDS || record.count == 0 || frames[llid].size() < int'(record.count)) begin
      fail($sformatf("record llid %0d claims %0d frames, %0d waiting", llid, record.count,
                     llid < LLIDS ? frames[llid].size() : 0));
      return;
    end
    total      = 0;
    next_start = frames[llid][0].start;
    if (next_start[13:0] != record.start) begin
      fail($sformatf("record llid %0d starts at %0d, its first frame at %0d", llid,
                     record.start, next_start[13:0]));
    end
    for (int i = 0; i < int'(record.count); i++) begin
      frame_t frame;
      frame = frames[llid].pop_front();
      if (frame.epoch != mac_epoch) begin
        fail($sformatf("record llid %0d holds a frame granted before notice %0d, the MAC is at %0d",
                       llid, frame.epoch, mac_epoch));
      end
      if (frame.channel != record.channel || frame.start != next_start) begin
        fail($sformatf("record llid %0d does not match frame %0d", llid, i));
      end
      next_start = frame.start + 24'(frame.quanta);
      total += frame.quanta;
    end
    if (total != int'(record.length)) begin
      fail($sformatf("record llid %0d length %0d, frames sum to %0d", llid, record.length, total));
    end
    records_seen++;
  endtask

  task automatic mac_notice(input control_t control);
    int dropped;
    if (control.sub != CTL_FLUSH) begin
      fail($sformatf("control block of subtype %0d", control.sub));
      return;
    end
    if (int'(control.seq) < mac_epoch || !notice_lossy.exists(int'(control.seq))) begin
      fail($sformatf("flush notice %0d after notice %0d", control.seq, mac_epoch));
      return;
    end
    if (int'(control.seq) == mac_epoch) repeated_notices++;

    // Drop every frame granted before the notice and still without a record
    dropped = 0;
    for (int llid = 0; llid < LLIDS; llid++) begin
      while (frames[llid].size() != 0 && frames[llid][0].epoch < int'(control.seq)) begin
        void'(frames[llid].pop_front());
        dropped++;
      end
    end
    if (dropped != 0 && !notice_lossy[int'(control.seq)]) begin
      fail($sformatf("%0d frames without a record at flush notice %0d, which lost none",
                     dropped, control.seq));
    end
    frames_lost += dropped;
    mac_epoch = int'(control.seq);
    notices_seen++;
  endtask

  task automatic mac_block(input logic [47:0] block, input bit tainted);
    bit good;
    good = (block[47:46] == HDR_DATA || block[47:46] == HDR_CONTROL)
           && block[7:0] == crc8_07({24'd0, block[47:8]}, 40);
    if (!good) begin
      if (!tainted) fail($sformatf("block %h fails its header or CRC", block));
      return;
    end
    if (block[47:8] == {HDR_CONTROL, 38'd0}) return;

    // Require the flush notice first after a transmit reset
    if (after_tx_reset && block[47:46] == HDR_DATA) begin
      fail("record on the link after a transmit reset, ahead of the flush notice");
    end
    after_tx_reset = 1'b0;
    if (block[47:46] == HDR_DATA) mac_record(envelope_t'(block[45:8]));
    else                          mac_notice(control_t'(block[45:8]));
  endtask

  always @(posedge tx_clk) begin
    nibble_phase  = seen_phase;
    seen_phase    = int'(u_tx.phase);
    reset_history = {reset_history[2:0], tx_rst};
    if (tx_rst_q && !tx_rst) after_tx_reset = 1'b1;
    tx_rst_q = tx_rst;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 4; i++) lane_word[l] = {lane_word[l][10:0], lane_bits[l][i]};
    end
    if (nibble_phase == 2) begin
      mac_block({lane_word[3], lane_word[2], lane_word[1], lane_word[0]}, reset_history != '0);
    end
  end

  // Drive one allocator cycle
  task automatic step(input bit traffic);
    grant_t next_grant [2];
    bit     accepted;

    // Follow the flush causes as enqueue does
    case (stage)
      STAGE_RUN, STAGE_NOTE: begin
        if (partner_reset && fresh) begin
          stage = STAGE_NOTE;
        end else if (partner_reset) begin
          stage      = STAGE_STOP;
          stage_left = $urandom_range(1, 3);
          loss_cause = 1'b1;
          tx_flushes++;
        end else if (stage == STAGE_RUN && ecc_request) begin
          stage       = STAGE_FLUSH;
          ecc_request = 1'b0;
          ecc_flushes++;
          enter_flush();
        end
      end
      STAGE_STOP: begin
        stage_left--;
        if (stage_left == 0) begin
          stage = STAGE_FLUSH;
          enter_flush();
        end
      end
      default: begin
        if (partner_reset && !loss_cause) late_tx_resets++;
        if (partner_reset) loss_cause = 1'b1;
        if (stage_left > 0) begin
          stage_left--;
        end else if (!partner_reset) begin
          stage    = note_pending || notice_valid ? STAGE_NOTE : STAGE_RUN;
          flushing = 1'b0;
          fresh    = 1'b1;
        end
      end
    endcase

    // Offer the notice once an entry waits at the head, and again after a
    // transmit reset that may have lost it
    if (partner_reset && !notice_valid) note_pending = 1'b1;
    if (head_wait > 0) head_wait--;
    if (note_pending && !notice_valid && head_wait == 0 && !partner_reset
        && (stage == STAGE_FLUSH || stage == STAGE_NOTE)) begin
      notice       = '{sub: CTL_FLUSH, seq: SEQ_W'(note_seq), count: '0};
      notice_valid = 1'b1;
      note_pending = 1'b0;
      notice_lossy[note_seq] = loss_cause
                               || (notice_lossy.exists(note_seq) && notice_lossy[note_seq]);
    end

    // Grant while the stage allowed it a cycle ago, as the grant pipeline does
    next_grant = '{'0, '0};
    horizon += 24'd5;
    for (int c = 0; c < 2; c++) begin
      if ($signed(position[c] - horizon) < 300) position[c] = horizon + 24'd300;
      if (traffic && granting && !stall_seen && $signed(position[c] - horizon) < WINDOW
          && $urandom_range(99) < 45) begin
        int llid;
        int quanta;
        llid   = $urandom_range(LLIDS - 1);
        if (c == 1 && next_grant[0].valid && $urandom_range(3) == 0) llid = int'(next_grant[0].llid);
        quanta = 3 + $urandom_range(40);
        next_grant[c] = '{valid: 1'b1, llid: LLID_W'(llid), quanta: QNT_W'(quanta),
                          start: position[c]};
        position[c] += 24'(quanta);
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (next_grant[c].valid) fresh = 1'b0;
      if (next_grant[c].valid) begin
        frames[int'(next_grant[c].llid)].push_back('{channel: 1'(c), start: next_grant[c].start,
                                                     quanta: int'(next_grant[c].quanta),
                                                     epoch: epoch});
        frames_granted++;
      end
    end
    grant = next_grant;
    granting   = stage == STAGE_RUN || stage == STAGE_STOP;
    stall_seen = rec_stall;

    // Count the records the merge throws away
    if (u_merge.discard) begin
      if (!discard_q) discarded += int'(u_merge.queue_count);
      for (int c = 0; c < 2; c++) discarded += int'(close_old_valid[c]) + int'(close_new_valid[c]);
    end
    discard_q = u_merge.discard;

    // Sample the notice handshake before the edge that takes it
    #1;
    accepted = notice_valid && notice_ready;
    @(negedge alloc_clk);
    cycle++;
    if (accepted) begin
      notice_valid = 1'b0;
      epoch        = note_seq;
      if (stage == STAGE_NOTE && !note_pending) begin
        stage      = STAGE_RUN;
        loss_cause = 1'b0;
      end
    end
  endtask

  // Start a flush, with the entry at the head waiting or arriving later
  task automatic enter_flush();
    flushing     = 1'b1;
    stage_left   = $urandom_range(20, 60);
    note_pending = 1'b1;
    note_seq     = epoch + 1;
    head_wait    = $urandom_range(1) == 0 ? 0 : $urandom_range(1, 90);
  endtask

  // Hold the transmit side in reset for a while
  task automatic transmit_reset();
    int length;
    length = $urandom_range(20, 300);
    $display("[%0d] transmit reset for %0d cycles", cycle, length);
    if (fresh && (stage == STAGE_RUN || stage == STAGE_NOTE)) fresh_tx_resets++;
    @(negedge tx_clk);
    tx_rst = 1'b1;
    repeat (length) @(negedge tx_clk);
    tx_rst = 1'b0;
  endtask

  // Reset the allocator side, as enqueue's reset notice then follows
  task automatic allocator_reset();
    int length;
    length = $urandom_range(5, 30);
    if (u_tx.staged_valid || u_tx.block[47:8] != {HDR_CONTROL, 38'd0}) serializing_at_alloc_reset++;
    $display("[%0d] allocator reset for %0d cycles", cycle, length);
    alloc_rst    = 1'b1;
    flushing     = 1'b0;
    notice_valid = 1'b0;
    ecc_request  = 1'b0;
    grant        = '{'0, '0};
    granting     = 1'b0;
    repeat (length) begin
      @(negedge alloc_clk);
      cycle++;
    end
    alloc_rst    = 1'b0;
    fresh        = 1'b1;
    stage        = STAGE_NOTE;
    note_pending = 1'b1;
    note_seq     = epoch + 1;
    head_wait    = $urandom_range(0, 40);
    loss_cause   = 1'b1;
    alloc_resets++;
  endtask

  // Run traffic with flushes of every cause
  task automatic run_traffic(input int cycles);
    for (int n = 0; n < cycles && errors < 25; n++) begin
      if (n % 3000 == 1500) begin
        case ((n / 3000) % 5)
          0, 2: fork transmit_reset(); join_none
          1, 3: ecc_request = 1'b1;
          default: allocator_reset();
        endcase
      end

      // Let a transmit reset meet a flush already under way
      if (n % 15000 == 10510) begin
        fork transmit_reset(); join_none
      end
      step(1'b1);
      if (n % 10000 == 9999) begin
        $display("[%0d] %0d frames granted, %0d records and %0d notices seen, %0d frames lost",
                 cycle, frames_granted, records_seen, notices_seen, frames_lost);
      end
    end
  endtask

  initial begin
    int seed;
    int waited;
    errors         = 0;
    cycle          = 0;
    epoch          = 0;
    mac_epoch      = 0;
    seen_phase     = 0;
    reset_history  = '1;
    after_tx_reset = 1'b0;
    tx_rst_q       = 1'b1;
    grant          = '{'0, '0};
    fill           = '{'0, '0};
    horizon        = 24'd1000;
    position       = '{24'd1400, 24'd1400};
    flushing       = 1'b0;
    notice_valid   = 1'b0;
    notice         = '0;
    stage          = STAGE_NOTE;
    loss_cause     = 1'b0;
    ecc_request    = 1'b0;
    note_pending   = 1'b1;
    note_seq       = 1;
    fresh          = 1'b1;
    head_wait      = 0;
    granting       = 1'b0;
    stall_seen     = 1'b0;
    discarded      = 0;
    discard_q      = 1'b0;
    no_discard     = $test$plusargs("no_discard");
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("[0] record path flush test %s, seed %0d", test_name, seed);

    // Start as after an allocator reset, with the notice due
    repeat (4) @(negedge alloc_clk);
    alloc_rst = 1'b0;
    tx_rst    = 1'b0;
    notice_lossy[1] = 1'b0;
    fork transmit_reset(); join_none
    repeat (400) step(1'b0);

    run_traffic(test_name == "long" ? 120000 : 40000);

    // Stop, flush once more and drain, so every frame left needs a record
    $display("[%0d] draining", cycle);
    repeat (40) step(1'b0);
    ecc_request = 1'b1;
    waited = 0;
    while ((stage != STAGE_RUN || ecc_request || u_merge.queue_count != 0 || !rec_rd_empty
            || mac_epoch != epoch) && waited < 5000) begin
      step(1'b0);
      waited++;
    end
    repeat (100) step(1'b0);
    for (int llid = 0; llid < LLIDS; llid++) begin
      if (frames[llid].size() != 0) begin
        fail($sformatf("llid %0d has %0d frames without a record", llid, frames[llid].size()));
      end
    end

    $display("[%0d] %0d frames granted, %0d records and %0d notices seen, %0d frames lost",
             cycle, frames_granted, records_seen, notices_seen, frames_lost);
    $display("[%0d] %0d transmit-reset flushes, %0d records discarded, %0d met a flush, %0d notices repeated",
             cycle, tx_flushes, discarded, late_tx_resets, repeated_notices);
    $display("[%0d] %0d flushes without loss, %0d allocator resets, %0d with a record in link_tx",
             cycle, ecc_flushes, alloc_resets, serializing_at_alloc_reset);
    $display("[%0d] %0d transmit resets with nothing granted since the last flush",
             cycle, fresh_tx_resets);
    if (tx_flushes < 3 || ecc_flushes < 3 || alloc_resets < 2 || fresh_tx_resets == 0) begin
      fail("too few flushes and resets");
    end
    if (discarded == 0 || frames_lost == 0) fail("no record was discarded or lost at a reset");
    if (serializing_at_alloc_reset == 0) fail("no allocator reset met a record in link_tx");
    if (records_seen < 1000) fail("too few records");
    if (errors == 0) begin
      $display("PASS tb_flush %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_flush %s: %0d errors", test_name, errors);
    end
  end

endmodule
