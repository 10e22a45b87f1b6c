// Descriptor link receive
module link_rx
  import olt_pkg::*;
(
  input  logic        rx_clk,
  // rx_rst is released on the clock, so the lock output may also take it asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rx_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]  lane_bits [4],
  output rx_entry_t   fifo_wr_data,
  output logic        fifo_wr_en,
  input  logic        fifo_wr_full,
  output logic        locked,
  output logic [15:0] crc_errors,
  output logic [15:0] lock_losses
);

  localparam int LANES          = 4;
  localparam int WORD_W         = 14;
  localparam int CONFIRM_BLOCKS = 4;
  localparam int LOSS_BLOCKS    = 8;
  localparam int SETTLE         = 2;
  localparam int PATTERNS       = 15;
  localparam int MAX_LOSS       = (1 << SEQ_W) - 1;

  typedef enum logic [1:0] {
    HUNT,
    CONFIRM,
    LOCKED
  } state_e;

  state_e state;

  // Register the IDDRX2F outputs
  logic [3:0] lane_in [LANES];

  always_ff @(posedge rx_clk) begin
    for (int l = 0; l < LANES; l++) lane_in[l] <= lane_bits[l];
  end

  // Lane gearboxes
  //
  // Each lane collects 4 bits a cycle and cuts a 14-bit word whenever 14 bits
  // have arrived since the last cut. A slip counts one bit fewer in its cycle,
  // which moves that lane's word boundary one bit later.
  logic [LANES-1:0]  slip;
  logic              equalize;
  logic [LANES-1:0]  word_valid;
  logic [WORD_W-1:0] word [LANES];
  logic [3:0]        fill [LANES];

  // Step the bit count without a carry chain
  function automatic logic [6:0] gear_step(input logic [4:0] index);
    int total;
    total = int'(index[3:0]) + (index[4] ? 3 : 4);
    if (total >= WORD_W) return {1'b1, 4'(total - WORD_W), 2'(total - WORD_W)};
    return {1'b0, 4'(total), 2'b00};
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_gearbox
    logic [12:0] history;
    logic [16:0] shifted;
    logic [6:0]  step;

    assign shifted = {history, lane_in[l][0], lane_in[l][1], lane_in[l][2], lane_in[l][3]};

    always_comb begin
      step = '0;
      for (int i = 0; i < 32; i++)
        if ({slip[l], fill[l]} == 5'(i)) step = gear_step(5'(i));
    end

    always_ff @(posedge rx_clk) begin
      history <= shifted[12:0];
      word[l] <= shifted[{3'b000, step[1:0]} +: WORD_W];
      if (rx_rst || equalize) begin
        fill[l]       <= '0;
        word_valid[l] <= 1'b0;
      end else begin
        fill[l]       <= step[5:2];
        word_valid[l] <= step[6];
      end
    end
  end

  // Mark the words that arrived
  logic [LANES-1:0] arrived;

  always_comb begin
    for (int l = 0; l < LANES; l++) arrived[l] = word_valid[l] && !slip[l];
  end

  // Deskew lanes into blocks
  //
  // Lanes one bit apart can finish their words one cycle apart, so a word
  // waits one cycle for the others. A lane still missing after that is out
  // of step.
  logic [LANES-1:0] waiting, gathered;
  logic             block_ready, out_of_step;

  assign gathered    = waiting | arrived;
  assign block_ready = (&gathered) && !(|(waiting & arrived));
  assign out_of_step = !block_ready && (|waiting);

  // Words from before a slip are never paired with words after it
  always_ff @(posedge rx_clk) begin
    if (rx_rst || equalize || (|slip) || block_ready || out_of_step) waiting <= '0;
    else                                                              waiting <= gathered;
  end

  // Assemble the block
  //
  // Each lane's part of the block holds its last word, which is also the word
  // a late lane waits with. The headers are judged before they are registered,
  // so the hunt's slip decision starts from flags instead of header bits.
  logic        block_valid, block_broken, block_uniform;
  logic [47:0] block_payload;
  logic [7:0]  block_headers, headers_next;
  logic        uniform_next;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      headers_next[2*l +: 2] = arrived[l] ? word[l][13:12] : block_headers[2*l +: 2];
    uniform_next = (headers_next == {4{HDR_DATA}}) || (headers_next == {4{HDR_CONTROL}});
  end

  always_ff @(posedge rx_clk) begin
    block_valid   <= !rx_rst && block_ready;
    block_broken  <= !rx_rst && out_of_step;
    block_uniform <= uniform_next;
    block_headers <= headers_next;
    for (int l = 0; l < LANES; l++)
      if (arrived[l]) block_payload[12*l +: 12] <= word[l][11:0];
  end

  // Fold the CRC into a syndrome
  //
  // The CRC is affine in the block, so each check bit is an XOR over a fixed
  // set of block bits. Writing it that way keeps the tree to three LUT levels.
  function automatic logic [39:0] crc_mask(input logic [3:0] check);
    logic [15:0] column;
    for (int i = 0; i < 40; i++) begin
      column        = crc16_ccitt(16'h0000, 64'(1) << i, 40);
      crc_mask[i]   = column[check];
    end
  endfunction

  localparam logic [15:0] CRC_CONSTANT = crc16_ccitt(16'hFFFF, 64'd0, 40);

  logic        sum_valid, sum_broken, sum_equal, sum_data;
  logic [15:0] syndrome;
  logic [31:0] sum_desc;
  logic [39:0] covered;

  assign covered = {block_headers, block_payload[47:16]};

  always_ff @(posedge rx_clk) begin
    sum_valid  <= !rx_rst && (block_valid || block_broken);
    sum_broken <= block_broken;
    sum_equal  <= block_uniform;
    sum_data   <= block_headers[1:0] == HDR_DATA;
    sum_desc   <= block_payload[47:16];
  end

  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    localparam logic [39:0] MASK = crc_mask(4'(j));

    always_ff @(posedge rx_clk) syndrome[j] <= ^(covered & MASK) ^ CRC_CONSTANT[j] ^ block_payload[j];
  end

  // Judge the block
  logic        check_valid, check_good, check_bad, check_data;
  logic [31:0] check_desc;

  always_ff @(posedge rx_clk) begin
    check_valid <= !rx_rst && sum_valid;
    check_good  <= !sum_broken && sum_equal && syndrome == '0;
    check_bad   <= !rx_rst && sum_valid && !(!sum_broken && sum_equal && syndrome == '0);
    check_data  <= sum_data;
    check_desc  <= sum_desc;
  end

  logic [SEQ_W-1:0] check_seq;

  assign check_seq = check_desc[SEQ_W-1:0];

  // Lock state
  //
  // The hunt tries each alignment that the lane skew allows, one block at a
  // time: a base offset for all lanes, with any lanes but not all one bit
  // later than the others. A block decides only by its four headers and its
  // CRC, because idle traffic repeats one block and a single lane then shows
  // a valid header at two offsets or more.
  logic [1:0]       confirm_count;
  logic [2:0]       bad_count;
  logic [SEQ_W-1:0] expected;
  logic             drop_lock;
  logic [3:0]       late_lanes;
  logic [3:0]       base_slips;
  logic             spread;
  logic [1:0]       settle;
  logic             judge_sum, judge_check, hunt_quiet;
  logic             hunt_open, block_accept, block_reject, restart;

  // Judge a block by its headers as soon as it is assembled, then by its CRC
  assign hunt_open    = state == HUNT && hunt_quiet;
  assign block_accept = block_valid && block_uniform;
  assign block_reject = block_broken || (block_valid && !block_uniform);
  assign restart      = (hunt_open && block_reject)
                        || (check_bad && (state == CONFIRM || (state == HUNT && judge_check)));

  // Locked blocks one stage after the check
  logic             deliver_valid, deliver_good, deliver_data, deliver_lossy, deliver_stale;
  logic [31:0]      deliver_desc;
  logic [SEQ_W:0]   deliver_loss;
  logic [SEQ_W-1:0] deliver_start;

  // Entries waiting for the FIFO
  logic             resync_pending, desc_pending;
  logic [SEQ_W-1:0] resync_seq;
  logic [31:0]      desc_held;
  logic [SEQ_W-1:0] loss_first;
  logic [SEQ_W:0]   loss_count;

  // Choose the entry written this cycle
  logic can_write, write_resync, write_loss, write_desc;

  assign can_write    = !fifo_wr_full && state == LOCKED && !deliver_valid;
  assign write_resync = can_write && resync_pending;
  assign write_loss   = can_write && !resync_pending && loss_count != '0 && !loss_count[SEQ_W];
  assign write_desc   = can_write && !resync_pending && loss_count == '0 && desc_pending;

  // A descriptor not written by the time the next block is checked is lost
  logic stale;

  assign stale = desc_pending && !write_desc;

  always_ff @(posedge rx_clk) begin
    deliver_valid <= 1'b0;

    if (rx_rst) begin
      state          <= HUNT;
      drop_lock      <= 1'b0;
      confirm_count  <= '0;
      bad_count      <= '0;
      expected       <= '0;
      crc_errors     <= '0;
      lock_losses    <= '0;
      resync_pending <= 1'b0;
      desc_pending   <= 1'b0;
      loss_count     <= '0;
    end else begin

      // Retire the entry written this cycle
      if (write_resync) resync_pending <= 1'b0;
      if (write_loss)   loss_count     <= '0;
      if (write_desc)   desc_pending   <= 1'b0;

      case (state)

        // Start confirmation on the judged block's CRC
        HUNT: begin
          if (judge_check && !check_bad) begin
            state         <= CONFIRM;
            confirm_count <= 2'd1;
          end
        end

        // Confirm the alignment by CRC
        CONFIRM: begin
          if (!check_bad && check_valid) begin
            confirm_count <= confirm_count + 2'd1;
            if (confirm_count == 2'(CONFIRM_BLOCKS - 1)) begin
              state          <= LOCKED;
              bad_count      <= '0;
              resync_pending <= 1'b1;
              resync_seq     <= check_seq;
              loss_count     <= '0;

              // Deliver the confirming block itself after the RESYNC entry
              deliver_valid  <= 1'b1;
              deliver_good   <= 1'b1;
              deliver_data   <= check_data;
              deliver_desc   <= check_desc;
              deliver_loss   <= '0;
              deliver_lossy  <= 1'b0;
              deliver_stale  <= 1'b0;
            end
          end
        end

        // Hand locked blocks to the delivery stage
        default: begin
          deliver_valid <= check_valid;
          deliver_good  <= check_good;
          deliver_data  <= check_data;
          deliver_desc  <= check_desc;

          // Count a sequence gap, and a descriptor still waiting for space, as lost
          deliver_loss  <= {1'b0, check_seq - expected};
          deliver_stale <= stale;
          deliver_lossy <= check_seq != expected || stale;
          deliver_start <= stale ? desc_held[SEQ_W-1:0] : expected;
        end
      endcase

      // Deliver descriptors and count bad blocks
      if (state == LOCKED && deliver_valid) begin
        if (!deliver_good) begin
          crc_errors <= crc_errors + 16'(crc_errors != '1);
          bad_count  <= bad_count + 3'd1;
          drop_lock  <= bad_count == 3'(LOSS_BLOCKS - 1);
        end else begin
          bad_count <= '0;
          if (deliver_lossy) begin
            if (loss_count == '0) loss_first <= deliver_start;
            loss_count <= loss_count + deliver_loss + (SEQ_W + 1)'(deliver_stale);
          end

          desc_pending <= deliver_data;
          desc_held    <= deliver_desc;
          expected     <= deliver_desc[SEQ_W-1:0] + SEQ_W'(deliver_data);
        end
      end

      // A loss range too long for one entry drops the lock too
      if (state == LOCKED && loss_count > (SEQ_W + 1)'(MAX_LOSS)) drop_lock <= 1'b1;

      // Drop the lock a cycle after the decision, and try the same alignment first
      if (drop_lock) begin
        drop_lock      <= 1'b0;
        state          <= HUNT;
        lock_losses    <= lock_losses + 16'(lock_losses != '1);
        resync_pending <= 1'b0;
        desc_pending   <= 1'b0;
        loss_count     <= '0;
      end

      // Go back to the hunt on a rejected alignment
      if (restart) state <= HUNT;
    end
  end

  // Step to the next alignment
  //
  // All lanes slip together through the 14 base offsets. After the last,
  // equalize puts every lane at one offset and the next cycle slips the late
  // lanes of the next pattern.
  logic base_last;

  assign base_last = base_slips == 4'(WORD_W - 1);

  always_ff @(posedge rx_clk) begin
    equalize <= 1'b0;

    if (rx_rst) begin
      late_lanes  <= '0;
      base_slips  <= '0;
      spread      <= 1'b0;
      settle      <= '0;
      judge_sum   <= 1'b0;
      judge_check <= 1'b0;
      hunt_quiet  <= 1'b1;
      slip        <= '0;
    end else begin
      judge_sum   <= hunt_open && block_accept;
      judge_check <= judge_sum && state == HUNT;

      // Decode the next cycle's quiet hunt here, so that the reject decision
      // starts from one flag instead of the settle count and both judge stages
      hunt_quiet <= !restart && settle <= 2'd1 && !(hunt_open && block_accept)
                    && !(judge_sum && state == HUNT);

      // Slip every lane, or only the late lanes after a base sweep
      spread   <= restart && base_last;
      equalize <= restart && base_last;
      if (spread) slip <= late_lanes;
      else        slip <= {LANES{restart && !base_last}};

      // Wait for the gearboxes to settle after each slip
      if (restart || spread) settle <= 2'(SETTLE);
      else if (settle != '0) settle <= settle - 2'd1;

      if (restart && base_last) begin
        base_slips <= '0;
        late_lanes <= late_lanes == 4'(PATTERNS - 1) ? '0 : late_lanes + 4'd1;
      end else if (restart) begin
        base_slips <= base_slips + 4'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // Check the registered quiet decode from the first reset on
  logic reset_seen;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (hunt_quiet == (settle == '0 && !judge_sum && !judge_check))
        else $error("link_rx: hunt_quiet out of step with settle %0d", settle);
    end
  end
`endif

  // Register the FIFO write
  //
  // The entry reaches the FIFO one cycle after it was chosen against
  // fifo_wr_full, which the FIFO allows for by raising full one entry early.
  // The lock output is delayed with it, so the two stay in step.
  always_ff @(posedge rx_clk) begin
    fifo_wr_en <= !rx_rst && (write_resync || write_loss || write_desc);
    if (resync_pending)        fifo_wr_data <= {RXE_RESYNC, 2'b00, 23'd0, resync_seq};
    else if (loss_count != '0) fifo_wr_data <= {RXE_LOSS, 2'b00, 14'd0, loss_first, loss_count[SEQ_W-1:0]};
    else                       fifo_wr_data <= {RXE_DESC, 2'b00, desc_held};
  end

  // Drop the lock as the reset asserts, since the reset of a stopped
  // forwarded clock sees no edge
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) locked <= 1'b0;
    else        locked <= state == LOCKED;
  end

endmodule
