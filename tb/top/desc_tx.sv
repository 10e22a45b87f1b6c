// Descriptor link transmitter
`timescale 1ps/1fs
module desc_tx #(
  parameter int PORT = 0
) (
  input  logic       bit_tick,
  output logic [3:0] lanes
);
  import tb_pkg::*;

  logic [13:0] words [4];
  logic [14:0] history [4];
  int          delay [4];
  int          bit_index = 0;
  int          seq = 0;
  int          llid_next = 0;
  int          pattern_step = 0;
  int          run_step = 0;
  int          joiner_turn = 0;
  int          spacing_left = 0;
  int          slip_left = 0;
  real         credit = 0.0;
  bit          block_is_data;
  int          block_seq;
  bit          block_damaged;
  bit          block_disturbed;
  logic [63:0] rng;
  bit          seeded = 1'b0;

  // Draw from this port's own generator, so that the ports differ
  function automatic int draw(input int low, input int high);
    if (!seeded) begin
      rng = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed * 4 + PORT + 1) * 64'h2545_f491_4f6c_dd1d;
      seeded = 1'b1;
    end
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return low + int'(rng % 64'(longint'(high) - longint'(low) + 1));
  endfunction

  initial begin
    for (int l = 0; l < 4; l++) begin
      words[l] = '0;
      history[l] = '0;
      delay[l] = 0;
    end
    lanes = '0;
  end

  // Stall periodically when a send and stall time are set
  function automatic bit traffic_stalled();
    real cycle;
    real now_ns;
    if (traffic[PORT].stalled) return 1'b1;
    if (traffic[PORT].send_ns <= 0.0 || traffic[PORT].stall_ns <= 0.0) return 1'b0;
    cycle = traffic[PORT].send_ns + traffic[PORT].stall_ns;
    now_ns = $realtime / 1000.0;
    return now_ns - cycle * $floor(now_ns / cycle) >= traffic[PORT].send_ns;
  endfunction

  function automatic frame_t next_frame();
    frame_t frame;

    // Open each run with the short-lived pair of its turn
    if (traffic[PORT].joiner_pairs > 0 && run_step < JOINER_LEAD) begin
      frame.llid = traffic[PORT].joiner_base + 2 * joiner_turn + run_step % 2;
    end else if (traffic[PORT].first_share > 0.0) begin
      // Give the first LLID its share and spread the rest evenly
      if (draw(0, 999_999) < int'(traffic[PORT].first_share * 1.0e6))
        frame.llid = traffic[PORT].llid_base;
      else if (traffic[PORT].llid_count > 2)
        frame.llid = traffic[PORT].llid_base + 1 + draw(0, traffic[PORT].llid_count - 2);
      else
        frame.llid = traffic[PORT].llid_base + 1;
    end else if (traffic[PORT].llid_random) begin
      frame.llid = traffic[PORT].llid_base + draw(0, traffic[PORT].llid_count - 1);
    end else begin
      frame.llid = traffic[PORT].llid_base + llid_next;
      llid_next = (llid_next + 1) % traffic[PORT].llid_count;
    end
    frame.length = draw(traffic[PORT].size_min, traffic[PORT].size_max);

    // Step through the run and hand the lead to the next pair after it
    if (traffic[PORT].joiner_pairs > 0) begin
      run_step++;
      if (run_step == JOINER_RUN) begin
        run_step = 0;
        joiner_turn = (joiner_turn + 1) % traffic[PORT].joiner_pairs;
      end
    end

    // Alternate the two sizes as min, max, max, min
    if (traffic[PORT].size_pattern) begin
      frame.length = (pattern_step == 0 || pattern_step == 3) ? traffic[PORT].size_min
                                                              : traffic[PORT].size_max;
      pattern_step = (pattern_step + 1) % 4;
    end
    return frame;
  endfunction

  // Pick the next block: directed frames first, then rate-limited traffic
  function automatic bit pick_frame(output frame_t frame);
    real increment;
    frame.llid = 0;
    frame.length = 0;
    if (directed[PORT].size() > 0) begin
      frame = directed[PORT].pop_front();
      return 1'b1;
    end
    if (!traffic[PORT].enable || traffic[PORT].limit == 0) begin
      credit = 0.0;
      return 1'b0;
    end
    increment = traffic[PORT].rate_mps * BLOCK_IN_PS * 1.0e-6;
    credit += increment;
    if (credit > real'(traffic[PORT].burst_cap) + increment)
      credit = real'(traffic[PORT].burst_cap) + increment;
    if (traffic_stalled() || credit < 1.0) return 1'b0;
    credit -= 1.0;
    if (traffic[PORT].limit > 0) traffic[PORT].limit--;
    frame = next_frame();
    return 1'b1;
  endfunction

  // Build a block and apply any error due on it
  task automatic build_block();
    frame_t      frame;
    logic [1:0]  header;
    logic [1:0]  headers [4];
    logic [31:0] desc;
    logic [15:0] crc;
    logic [47:0] payload;
    bit          damage;
    int          lane;
    int          flip;

    block_is_data = pick_frame(frame);
    block_seq = seq;
    if (block_is_data && traffic[PORT].zero_lengths > 0 && spacing_left == 0
        && traffic[PORT].crc_errors == 0 && traffic[PORT].header_errors == 0) begin
      frame.length = 0;
      traffic[PORT].zero_lengths--;
      spacing_left = traffic[PORT].error_spacing;
    end
    if (block_is_data) begin
      header = 2'b01;
      desc = {frame.llid[9:0], frame.length[10:0], 2'b00, seq[8:0]};
    end else begin
      header = 2'b10;
      desc = {23'd0, seq[8:0]};
    end
    crc = crc16({header, header, header, header, desc});
    payload = {desc, crc};
    for (int l = 0; l < 4; l++) headers[l] = header;

    // Inject errors
    damage = 1'b0;
    flip = draw(0, 47);
    if (traffic[PORT].bad_burst > 0) begin
      payload[flip] = ~payload[flip];
      traffic[PORT].bad_burst--;
      damage = 1'b1;
      if (traffic[PORT].bad_burst == 0) tx_count[PORT].burst_end_ps = longint'($realtime);
    end else if (spacing_left > 0) begin
      spacing_left--;
    end else if (block_is_data && traffic[PORT].crc_errors > 0) begin
      payload[flip] = ~payload[flip];
      traffic[PORT].crc_errors--;
      spacing_left = traffic[PORT].error_spacing;
      damage = 1'b1;
    end else if (block_is_data && traffic[PORT].header_errors > 0) begin
      lane = draw(0, 3);
      headers[lane] = draw(0, 1) != 0 ? 2'b00 : 2'b11;
      traffic[PORT].header_errors--;
      spacing_left = traffic[PORT].error_spacing;
      damage = 1'b1;
    end

    for (int l = 0; l < 4; l++) words[l] = {headers[l], payload[12*l +: 12]};

    // Report to the reference model
    if (block_is_data) begin
      ref_desc_sent(PORT, seq, frame.llid, frame.length, 0, 0,
                    longint'($realtime + 13.0 * BIT_PS));
      if (damage) ref_desc_corrupted(PORT, seq);
      seq = (seq + 1) % 512;
      tx_count[PORT].data_blocks++;
      tx_count[PORT].last_sent_ps = longint'($realtime);
    end else begin
      tx_count[PORT].idle_blocks++;
    end
    if (damage) tx_count[PORT].damaged++;
    block_damaged = damage;
    block_disturbed = 1'b0;

    // Start or end a lane slip
    //
    // A slip starts on a data block, so that even a short one costs a
    // descriptor whatever the phase of the traffic.
    if (traffic[PORT].slip_blocks > 0 && slip_left == 0 && block_is_data) begin
      slip_left = traffic[PORT].slip_blocks;
      traffic[PORT].slip_blocks = 0;
      delay[traffic[PORT].slip_lane] = 1;
    end else if (slip_left > 0) begin
      slip_left--;
      if (slip_left == 0) begin
        delay[traffic[PORT].slip_lane] = 0;
        tx_count[PORT].burst_end_ps = longint'($realtime);
      end
    end
  endtask

  // Report a block damaged by a slip once its last bit is out
  task automatic finish_block();
    if (block_disturbed && !block_damaged) begin
      if (block_is_data) ref_desc_corrupted(PORT, block_seq);
      tx_count[PORT].damaged++;
    end
  endtask

  always @(bit_tick) begin
    logic [3:0] bits;
    if (bit_index == 0) build_block();
    for (int l = 0; l < 4; l++) begin
      history[l] = {history[l][13:0], words[l][13 - bit_index]};
      bits[l] = history[l][delay[l]];
      if (bits[l] != history[l][0]) block_disturbed = 1'b1;
    end
    lanes <= bits;
    bit_index++;
    if (bit_index == 14) begin
      finish_block();
      bit_index = 0;
    end
  end

endmodule
