// Link receive testbench
`timescale 1ps/1ps
module link_rx_tb;
  import olt_pkg::*;

  localparam int  PERIOD_PS      = 6666;
  localparam int  LOCK_LIMIT     = 1750;
  localparam int  LOCK_MINIMUM   = 4;
  localparam int  BLOCK_BITS     = 14;

  int          offset   = 0;
  int          stop_level = 0;
  int          apart    = 0;
  int          traffic  = 0;
  int          events   = 60;
  int unsigned seed     = 1;

  logic       rx_clk = 1'b0, rx_rst = 1'b1;
  logic [3:0] lane_bits [4];
  rx_entry_t  fifo_wr_data;
  logic       fifo_wr_en, fifo_wr_full = 1'b0, locked;
  logic [15:0] crc_errors, lock_losses;

  link_rx dut (
    .rx_clk, .rx_rst, .lane_bits, .fifo_wr_data, .fifo_wr_en, .fifo_wr_full,
    .locked, .crc_errors, .lock_losses);

  // Clock, which can be held at either level
  bit clock_held = 1'b0;
  bit held_level = 1'b0;

  always #(PERIOD_PS / 2) if (!clock_held || rx_clk != held_level) rx_clk = !rx_clk;

  // Transmitter state
  bit          lane_queue [4][$];
  int          abs_next     = 0;
  bit          sent_data  [int];
  logic [31:0] sent_desc  [int];
  bit          sent_bad   [int];
  longint      sent_cycle [int];
  bit          skipped    [int];
  longint      cycle        = 0;
  int          mode         = 0;
  int          bad_run      = 0;
  int          header_error = 0;
  longint      last_full_cycle = -1000;

  // Checker state
  int     errors = 0, desc_seen = 0, loss_seen = 0, lost_total = 0, resync_seen = 0;
  bit     epoch = 1'b0;
  int     exp_abs = 0;
  int     crc_expected = 0, losses_expected = 0;
  int     lock_count = 0, lock_worst = 0;
  int     event_count [9] = '{default: 0};
  longint lock_sum = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("  cycle %0d: %s", cycle, message);
  endtask

  // Build one block and queue its bits, MSB first on each lane
  task automatic send_block();
    logic [31:0] desc;
    logic [15:0] crc;
    logic [1:0]  header;
    logic [47:0] payload;
    logic [1:0]  lane_header [4];
    bit          is_data;
    bit          corrupt;
    int          position;

    is_data = mode == 0 || (mode == 2 && $urandom_range(1, 100) <= 93);
    header  = is_data ? HDR_DATA : HDR_CONTROL;
    if (is_data) begin
      desc = {10'($urandom()), 11'($urandom_range(1, 2047)), 2'($urandom()), 9'(abs_next)};
    end else begin
      desc = {23'd0, 9'(abs_next)};
    end
    crc     = crc16_ccitt(16'hFFFF, {24'd0, header, header, header, header, desc}, 40);
    payload = {desc, crc};
    for (int l = 0; l < 4; l++) lane_header[l] = header;

    // Corrupt the block if an error is scheduled
    corrupt = bad_run > 0;
    if (corrupt) begin
      bad_run--;
      if (header_error > 0) begin
        header_error--;
        position = $urandom_range(0, 3);
        lane_header[position] = $urandom_range(0, 1) ? 2'b00 : 2'b11;
      end else begin
        position = $urandom_range(0, 47);
        payload[position] = !payload[position];
      end
    end

    if (is_data) begin
      sent_data[abs_next]  = 1'b1;
      sent_desc[abs_next]  = desc;
      sent_bad[abs_next]   = corrupt;
      sent_cycle[abs_next] = cycle;
      abs_next++;
    end

    for (int l = 0; l < 4; l++) begin
      logic [13:0] lane_word;
      lane_word = {lane_header[l], payload[12 * l +: 12]};
      for (int b = BLOCK_BITS - 1; b >= 0; b--) lane_queue[l].push_back(lane_word[b]);
    end
  endtask

  // Skip sequence numbers that will never be sent
  task automatic skip_seqs(input int count);
    for (int i = 0; i < count; i++) begin
      skipped[abs_next] = 1'b1;
      abs_next++;
    end
  endtask

  // Serialize 4 bits a cycle per lane, earliest bit in bit 0
  always @(posedge rx_clk) begin
    int shortest;
    cycle++;
    shortest = lane_queue[0].size();
    for (int l = 1; l < 4; l++) if (lane_queue[l].size() < shortest) shortest = lane_queue[l].size();
    while (shortest < 4) begin
      send_block();
      shortest += BLOCK_BITS;
    end
    for (int l = 0; l < 4; l++) begin
      logic [3:0] bits;
      for (int i = 0; i < 4; i++) bits[i] = lane_queue[l].pop_front();
      lane_bits[l] <= bits;
    end
    if (fifo_wr_full) last_full_cycle = cycle;
  end

  // Whether the FIFO was full soon after a block was sent
  function automatic bit full_near(input int abs_seq);
    return last_full_cycle >= sent_cycle[abs_seq] - 8;
  endfunction

  // Check every FIFO entry
  //
  // fifo_wr_full stands for the FIFO's early full flag, so a write is taken
  // when fifo_wr_full was low in the cycle before.
  logic full_before = 1'b0;

  always @(posedge rx_clk) begin
    if (fifo_wr_en && full_before) fail("write in the cycle after the FIFO was full");
    full_before = fifo_wr_full;
    if (fifo_wr_en && !rx_rst) begin
      case (fifo_wr_data.kind)
        RXE_RESYNC: begin
          int seq;
          seq = int'(fifo_wr_data.data[8:0]);
          resync_seen++;
          if (!locked) fail("RESYNC while not locked");
          exp_abs = abs_next - ((abs_next - seq) & 511);
          epoch   = 1'b1;
        end
        RXE_DESC: begin
          int seq;
          seq = int'(fifo_wr_data.data[8:0]);
          desc_seen++;
          if (!epoch) fail("descriptor before RESYNC");
          else if (seq != (exp_abs & 511)) fail($sformatf("descriptor seq %0d, expected %0d", seq, exp_abs & 511));
          else if (!sent_data.exists(exp_abs)) fail($sformatf("descriptor %0d was never sent", exp_abs));
          else if (sent_bad[exp_abs]) fail($sformatf("corrupted descriptor %0d delivered", exp_abs));
          else if (sent_desc[exp_abs] !== fifo_wr_data.data)
            fail($sformatf("descriptor %0d is %h, sent %h", exp_abs, fifo_wr_data.data, sent_desc[exp_abs]));
          exp_abs++;
        end
        RXE_LOSS: begin
          int first, count;
          first = int'(fifo_wr_data.data[17:9]);
          count = int'(fifo_wr_data.data[8:0]);
          loss_seen++;
          lost_total += count;
          if (!epoch) fail("LOSS before RESYNC");
          else if (first != (exp_abs & 511) || count == 0)
            fail($sformatf("LOSS first %0d count %0d, expected first %0d", first, count, exp_abs & 511));
          else begin
            for (int a = exp_abs; a < exp_abs + count; a++) begin
              if (skipped.exists(a) || (sent_data.exists(a) && (sent_bad[a] || full_near(a)))) continue;
              fail($sformatf("descriptor %0d reported lost without a cause", a));
            end
          end
          exp_abs += count;
        end
        default: fail($sformatf("unknown entry kind %0d", fifo_wr_data.kind));
      endcase
    end
    if (!locked) epoch = 1'b0;
  end

  // Wait for lock and record how long it took
  task automatic wait_lock(input string what, input bit from_reset = 1'b0);
    longint start;
    start = cycle;
    while (!locked && cycle - start < LOCK_LIMIT) @(posedge rx_clk);
    if (!locked) begin
      fail($sformatf("%s: no lock within %0d cycles", what, LOCK_LIMIT));
    end else begin
      int blocks;
      blocks = int'((cycle - start) * 2 / 7);
      lock_count++;
      lock_sum += blocks;

      // From reset a lock needs four good blocks at least
      if (from_reset && blocks < LOCK_MINIMUM - 1)
        fail($sformatf("%s: locked after %0d blocks, fewer than %0d", what, blocks, LOCK_MINIMUM));
      if (blocks > lock_worst) lock_worst = blocks;
    end
  endtask

  task automatic wait_blocks(input int blocks);
    repeat (blocks * 7 / 2) @(posedge rx_clk);
  endtask

  initial begin
    string traffic_name;
    string level;
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("apart=%d", apart));
    void'($value$plusargs("traffic=%d", traffic));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    traffic_name = traffic == 0 ? "full load" : traffic == 1 ? "idle only" : "mixed";
    mode = traffic;
    $display("link_rx_tb: %s, offset %0d, lanes delayed one bit %b, seed %0d", traffic_name, offset, 4'(apart), seed);

    // Start the lanes at the chosen bit offsets
    for (int l = 0; l < 4; l++) begin
      int extra;
      extra = offset + ((apart >> l) & 1);
      repeat (extra) lane_queue[l].push_back(1'($urandom()));
    end
    for (int l = 0; l < 4; l++) lane_bits[l] = '0;

    repeat (10) @(posedge rx_clk);
    rx_rst <= 1'b0;
    wait_lock("initial lock", 1'b1);

    // Stop the clock and assert the reset with no edge to follow, as a
    // stopped forwarded clock does, and require the lock to fall at once
    if ($value$plusargs("stop=%d", stop_level)) begin
      wait_blocks(20);
      held_level = stop_level != 0;
      level = held_level ? "high" : "low";
      clock_held = 1'b1;
      #(2 * PERIOD_PS);
      rx_rst = 1'b1;
      #(20 * PERIOD_PS);
      if (locked)
        fail($sformatf("locked still high with rx_rst asserted and rx_clk stopped %s", level));
      else
        $display("  locked fell with rx_clk stopped %s", level);
      clock_held = 1'b0;
      repeat (4) @(posedge rx_clk);
      rx_rst <= 1'b0;
      crc_expected = 0;
      losses_expected = 0;
      wait_lock("relock after a stopped clock", 1'b1);
    end

    // Inject errors, gaps, stalls and resets while locked, starting with a loss of lock
    for (int e = 0; e < events && errors == 0; e++) begin
      int kind, length;
      wait_blocks($urandom_range(20, 120));
      if (!locked) wait_lock("lock before event");
      kind = e == 0 ? 3 : $urandom_range(0, traffic == 0 ? 8 : 7);
      event_count[kind]++;
      if (e % 20 == 19)
        $display("  cycle %0d: %0d events, %0d descriptors, %0d errors", cycle, e + 1, desc_seen, errors);
      case (kind)
        0: begin
          bad_run = 1;
          crc_expected++;
        end
        1: begin
          bad_run = 1;
          header_error = 1;
          crc_expected++;
        end
        2: begin
          length = $urandom_range(2, 7);
          bad_run = length;
          header_error = $urandom_range(0, length);
          crc_expected += length;
        end
        3: begin
          length = $urandom_range(8, 40);
          bad_run = length;
          crc_expected += 8;
          losses_expected++;
          wait (bad_run == 0);

          // Wait for the loss before the relock, since the last bad blocks are still on the lanes
          for (int c = 0; c < 100 && locked; c++) @(posedge rx_clk);
          if (locked) fail($sformatf("still locked after %0d bad blocks", length));
          wait_lock($sformatf("relock after %0d bad blocks", length));
        end
        4: skip_seqs($urandom_range(1, 60));
        5: begin
          fifo_wr_full <= 1'b1;
          repeat ($urandom_range(1, 300)) @(posedge rx_clk);
          fifo_wr_full <= 1'b0;
        end
        8: begin
          // Hold the FIFO full past 511 lost descriptors, which must drop the lock once
          fifo_wr_full <= 1'b1;
          losses_expected++;
          repeat (2400) @(posedge rx_clk);
          fifo_wr_full <= 1'b0;
          wait_lock("relock after a long full FIFO");
        end
        6: begin
          mode = 1;
          wait_blocks($urandom_range(5, 60));
          mode = traffic;
        end
        default: begin
          rx_rst <= 1'b1;
          repeat ($urandom_range(1, 20)) @(posedge rx_clk);
          rx_rst <= 1'b0;
          crc_expected = 0;
          losses_expected = 0;
          wait_lock("relock after reset", 1'b1);
        end
      endcase
    end

    // Drain with idle blocks and check the books
    wait_blocks(40);
    mode = 1;
    wait_blocks(40);
    if (!locked) fail("not locked at the end");
    if (exp_abs != abs_next)
      fail($sformatf("accounted up to descriptor %0d, sent up to %0d", exp_abs, abs_next));
    if (int'(crc_errors) != crc_expected)
      fail($sformatf("crc_errors %0d, expected %0d", crc_errors, crc_expected));
    if (int'(lock_losses) != losses_expected)
      fail($sformatf("lock_losses %0d, expected %0d", lock_losses, losses_expected));

    $display("link_rx_tb: %0d descriptors, %0d LOSS entries covering %0d, %0d RESYNC, %0d bad blocks, %0d lock losses",
             desc_seen, loss_seen, lost_total, resync_seen, crc_errors, lock_losses);
    $display("link_rx_tb: events: %0d CRC, %0d header, %0d short bursts, %0d long bursts, %0d gaps, %0d full, %0d idle, %0d resets, %0d long full",
             event_count[0], event_count[1], event_count[2], event_count[3], event_count[4],
             event_count[5], event_count[6], event_count[7], event_count[8]);
    if (lock_count > 0)
      $display("link_rx_tb: %0d locks, mean %0d blocks, worst %0d blocks (limit %0d)",
               lock_count, int'(lock_sum / lock_count), lock_worst, LOCK_LIMIT * 2 / 7);
    if (errors == 0) $display("PASS link_rx_tb");
    else             $display("FAIL link_rx_tb: %0d errors", errors);
    $finish;
  end

endmodule
