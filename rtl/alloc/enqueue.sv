// Enqueue and slice flush
module enqueue
  import olt_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  // Only the quantum and overhead fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  port_cfg_t         cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  rx_entry_t         fifo_data,
  input  logic              fifo_empty,
  output logic              fifo_rd,
  input  logic [9:0]        fifo_level,

  input  logic              rx_locked,
  input  logic              side_alive,
  input  logic              tx_reset,
  input  logic              ecc_flush,

  output logic              st_wr_node_en,
  output logic [NODE_W-1:0] st_wr_node,
  output node_t             st_wr_desc,
  output logic              st_wr_link_en,
  output logic [NODE_W-1:0] st_wr_link_addr,
  output logic [NODE_W-1:0] st_wr_link_next,
  output logic              st_wr_cancel,

  input  logic              alloc_valid,
  input  logic [NODE_W-1:0] alloc_node,
  output logic              alloc_take,
  input  logic              pool_empty,

  output logic              free_en,
  output logic [NODE_W-1:0] free_node,

  output logic              shadow_wr_claim,
  output logic              shadow_wr_en,
  output logic [LLID_W-1:0] shadow_wr_llid,
  output logic [CNT_W-1:0]  shadow_wr_cnt,
  output logic [NODE_W-1:0] shadow_wr_tail,

  output logic              join_valid,
  output ring_entry_t       join_entry,

  input  logic              drain_valid,
  input  logic [LLID_W-1:0] drain_llid,
  input  logic [CNT_W-1:0]  drain_cnt,

  output logic              notice_valid,
  output notice_t           notice,
  input  logic              notice_ready,

  output logic              stat_enq_valid,
  output logic [LLID_W-1:0] stat_enq_llid,
  output logic              stat_drop_valid,
  output logic [LLID_W-1:0] stat_drop_llid,
  output drop_cause_e       stat_drop_cause,

  output logic              flushing,
  input  logic              grant_scan_done,
  output logic              pool_reset,
  output logic              pool_fresh,

  input  logic              scrub_req,
  input  logic              scrub_hold,
  input  logic [LLID_W-1:0] scrub_llid,
  output logic              scrub_take,

  output ecc_report_t       ecc_main,
  output ecc_report_t       ecc_copy,
  output logic              ecc_corrected,
  output logic              ecc_uncorrectable
);

  localparam int SHIFT      = 19;
  localparam int RECIP_W    = 17;
  localparam int SUM_W      = 12;
  localparam int JOIN_DEPTH = 8;
  localparam int JOIN_PTR_W = $clog2(JOIN_DEPTH);
  localparam int JOIN_LIMIT = 2;

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_STOP,
    MODE_FLUSH
  } mode_e;

  mode_e            mode;
  logic             reset_notice_pending;
  logic             link_lost;
  logic             resync_seen;
  logic             scan_seen;
  logic             pool_done;

  // Watch the link
  logic link_up;
  logic link_up_q;
  logic link_fall;

  // Register the link state once more, so that the allocation decision
  // starts from flip-flops in the slice instead of the side's time base
  always_ff @(posedge clk) begin
    if (rst) link_up <= 1'b0;
    else     link_up <= rx_locked && side_alive;
  end

  assign link_fall = link_up_q && !link_up;

  // Stop at once on an uncorrectable word
  // Accepted arrivals are dropped from every stage, because an enqueue-table
  // word may be the one that failed, and its tail and count would then link
  // the arrival into another queue. The flush notice covers them.
  logic killed;
  logic kill;
  logic ecc_flush_q;
  logic halt;

  assign kill = ecc_flush || killed;

  // Stop taking arrivals in the cycle of the report. The slice registers the
  // store's report, so a free list that fetched a lost link has handed out
  // nothing past it when enqueue stops.
  assign halt = link_fall || ecc_flush || ecc_flush_q || tx_reset;

  // Clamp the quantum to its register range, and take it with the overhead
  // a cycle after a write, so that the clamp stays off the allocation path
  logic [6:0] quantum;
  logic [7:0] overhead;

  always_ff @(posedge clk) begin
    if (cfg.quantum_bytes < 7'd8)       quantum <= 7'd8;
    else if (cfg.quantum_bytes > 7'd64) quantum <= 7'd64;
    else                                quantum <= cfg.quantum_bytes;
    overhead <= cfg.frame_overhead;
  end

  // Reciprocal of the quantum
  logic [RECIP_W-1:0] recip;
  logic               recip_ready;

  enqueue_recip #(.SHIFT(SHIFT), .RECIP_W(RECIP_W)) u_recip (
    .clk           (clk),
    .rst           (rst),
    .quantum_bytes (quantum),
    .recip         (recip),
    .ready         (recip_ready)
  );

  // Hold up to two FIFO entries. The FIFO read data comes straight from its
  // RAM and its next read address depends on fifo_rd, so fifo_rd is taken
  // from registers only and the decisions below work on a registered head.
  // The entries stay in their slots and a pointer picks the head, so that
  // taking the head moves a pointer instead of the held words. Each slot
  // also keeps whether its length or loss count is zero.
  rx_entry_t  held [2];
  logic       held_zero_length [2];
  logic       held_zero_loss [2];
  logic [1:0] held_count;
  logic       held_wr;
  logic       held_rd;
  logic       head_take;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t      fifo_desc;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fifo_rd   = !rst && !fifo_empty && held_count != 2'd2;
  assign fifo_desc = desc_t'(fifo_data.data);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= '0;
      held_wr    <= 1'b0;
      held_rd    <= 1'b0;
    end else begin
      held_count <= held_count + 2'(fifo_rd) - 2'(head_take);
      if (fifo_rd)   held_wr <= !held_wr;
      if (head_take) held_rd <= !held_rd;
    end
    if (fifo_rd) begin
      held[held_wr]             <= fifo_data;
      held_zero_length[held_wr] <= fifo_desc.length == '0;
      held_zero_loss[held_wr]   <= fifo_data.data[SEQ_W-1:0] == '0;
    end
  end

  // Classify the head, whose spare bits are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  rx_entry_t        head;
  /* verilator lint_on UNUSEDSIGNAL */
  desc_t            head_desc;
  logic             head_valid;
  logic [SEQ_W-1:0] head_seq;
  logic [SEQ_W-1:0] loss_first;
  logic [SEQ_W-1:0] loss_count;
  logic             head_zero_length;
  logic             head_zero_loss;

  assign head             = held[held_rd];
  assign head_zero_length = held_zero_length[held_rd];
  assign head_zero_loss   = held_zero_loss[held_rd];
  assign head_desc        = desc_t'(head.data);
  assign head_valid       = held_count != 2'd0;
  assign loss_first       = head.data[2*SEQ_W-1:SEQ_W];
  assign loss_count       = head.data[SEQ_W-1:0];
  assign head_seq   = head.kind == RXE_LOSS ? loss_first : head.data[SEQ_W-1:0];

  // Keep the number that follows the last entry used
  // A flush notice names it when no descriptor waits, so that the notice
  // never waits for traffic and never names an entry that waited out a
  // flush or a reset.
  logic [SEQ_W-1:0] head_next;
  logic [SEQ_W-1:0] next_seq;
  logic             next_known;

  always_comb begin
    unique case (head.kind)
      RXE_DESC: head_next = head_seq + SEQ_W'(1);
      RXE_LOSS: head_next = loss_first + loss_count;
      default:  head_next = head_seq;
    endcase
  end

  // Decide what to do with the head
  logic                  notice_free;
  logic [JOIN_PTR_W:0]   join_level;
  logic                  accept;
  logic                  drop_desc;
  logic                  drop_note;
  logic                  loss_note;
  logic                  consume;
  logic                  resync_take;
  logic                  reset_note;
  logic [SEQ_W-1:0]      reset_seq;
  logic                  finish;
  logic                  quiet;

  assign notice_free = !notice_valid || notice_ready;

  // Skip resync entries written before the last loss of lock
  // Every entry waiting when the loss is seen was written before it, because
  // the receiver writes nothing between losing and regaining lock. Those
  // entries are counted at the loss and dropped, and a resync entry among
  // them never ends the flush. The count never exceeds the entries still
  // waiting, so a receive reset that empties the FIFO also clears it.
  logic [9:0] stale_left;
  logic [9:0] stale_kept;
  logic [9:0] waiting;

  assign waiting    = fifo_level + 10'(held_count);
  assign stale_kept = stale_left < waiting ? stale_left : waiting;

  // Drop every entry without a notice during a flush, and during a transmit
  // reset that met a slice with nothing queued. The flush notice that follows
  // covers them, so no notice names an entry that waited out the flush.
  assign quiet = !rst && !link_fall
                 && (mode == MODE_FLUSH || (mode == MODE_RUN && tx_reset && pool_fresh));

  // Decide an arrival from registers alone. It goes with a reset notice only
  // into an empty notice slot, which keeps the record path's ready off the
  // allocation path.
  logic accept_ready;

  assign accept_ready = recip_ready && join_level <= (JOIN_PTR_W + 1)'(JOIN_LIMIT)
                        && (!reset_notice_pending || !notice_valid);

  always_comb begin
    drop_desc   = 1'b0;
    drop_note   = 1'b0;
    loss_note   = 1'b0;
    consume     = 1'b0;
    resync_take = 1'b0;
    reset_note  = 1'b0;
    reset_seq   = head_valid ? head_seq : next_seq;
    accept      = !rst && head_valid && !halt && mode == MODE_RUN && head.kind == RXE_DESC
                  && !head_zero_length && alloc_valid && accept_ready;

    if (!rst && !halt && mode == MODE_RUN) begin
      // Announce a flush or reset with the first descriptor kept, before it
      // is used, or with the next number when none waits
      if (reset_notice_pending && head_valid && head.kind != RXE_DESC) begin
        consume = 1'b1;
      end else if (reset_notice_pending) begin
        reset_note = notice_free && (head_valid || next_known);
      end

      if (head_valid && (!reset_notice_pending || reset_note)) begin
        unique case (head.kind)
          RXE_DESC: begin
            if (head_zero_length || (!alloc_valid && pool_empty)) begin
              drop_note = notice_free && !reset_note;
            end
          end
          RXE_LOSS: begin
            if (head_zero_loss) consume = 1'b1;
            else                  loss_note = notice_free && !reset_note;
          end
          default: consume = 1'b1;
        endcase
      end
    end
    drop_desc = drop_note;

    if (quiet && head_valid) begin
      consume     = 1'b1;
      drop_desc   = head.kind == RXE_DESC;
      resync_take = head.kind == RXE_RESYNC && stale_left == '0;
    end

    // Leave the enqueue table to a forced scrub read for this cycle
    if (scrub_hold) accept = 1'b0;
  end

  assign finish     = !rst && mode == MODE_FLUSH && pool_done && !halt && !ecc_flush
                      && (!link_lost || (resync_seen && link_up));
  assign head_take  = accept || drop_desc || loss_note || consume || resync_take;
  assign alloc_take = accept;

  // Load the notice slot
  // A transmit reset empties it, because the flush notice after the reset
  // covers whatever it held.
  always_ff @(posedge clk) begin
    if (rst || tx_reset) begin
      notice_valid <= 1'b0;
    end else if (reset_note) begin
      notice_valid <= 1'b1;
      notice       <= {CTL_FLUSH, reset_seq, SEQ_W'(0)};
    end else if (drop_note) begin
      notice_valid <= 1'b1;
      notice       <= {CTL_DROP, head_desc.seq, SEQ_W'(1)};
    end else if (loss_note) begin
      notice_valid <= 1'b1;
      notice       <= {CTL_DROP, loss_first, loss_count};
    end else if (notice_ready) begin
      notice_valid <= 1'b0;
    end
  end

  // Follow the numbers of the entries used
  always_ff @(posedge clk) begin
    if (rst) begin
      next_known <= 1'b0;
    end else if (head_take) begin
      next_known <= 1'b1;
      next_seq   <= head_next;
    end
  end

  // Count the entries written before the loss
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_left <= '0;
    end else if (link_fall) begin
      stale_left <= waiting;
    end else if (head_take && stale_left != '0) begin
      stale_left <= stale_kept - 10'd1;
    end else begin
      stale_left <= stale_kept;
    end
  end

  // Count dropped descriptors
  always_ff @(posedge clk) begin
    if (rst) stat_drop_valid <= 1'b0;
    else     stat_drop_valid <= drop_desc;
    stat_drop_llid <= head_desc.llid;
    if (head_zero_length) stat_drop_cause <= DROP_ZERO;
    else if (quiet)             stat_drop_cause <= DROP_FLUSH;
    else                        stat_drop_cause <= DROP_POOL;
  end

  // Stage B
  logic              arrival_b;
  logic [LLID_W-1:0] b_llid;
  logic [LEN_W-1:0]  b_length;
  logic [FLAG_W-1:0] b_flags;
  logic [SEQ_W-1:0]  b_seq;
  logic [SUM_W-1:0]  b_sum;
  logic [NODE_W-1:0] b_node;

  always_ff @(posedge clk) begin
    if (rst || kill) arrival_b <= 1'b0;
    else             arrival_b <= accept;
    b_llid   <= head_desc.llid;
    b_length <= head_desc.length;
    b_flags  <= head_desc.flags;
    b_seq    <= head_desc.seq;
    b_sum    <= SUM_W'(head_desc.length) + SUM_W'(overhead) + SUM_W'(quantum)
                - SUM_W'(1);
    b_node   <= alloc_node;
  end

  // Convert bytes to quanta with one multiply
  // The fraction below the shift is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W+RECIP_W-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = (SUM_W + RECIP_W)'(b_sum) * (SUM_W + RECIP_W)'(recip);

  // Stage X
  logic              arrival_x;
  logic [LLID_W-1:0] x_llid;
  logic [LEN_W-1:0]  x_length;
  logic [FLAG_W-1:0] x_flags;
  logic [SEQ_W-1:0]  x_seq;
  logic [QNT_W-1:0]  x_quanta;
  logic [NODE_W-1:0] x_node;
  logic [LLID_W-1:0] drain_b_llid;
  logic [LLID_W-1:0] drain_x_llid;

  always_ff @(posedge clk) begin
    if (rst || kill) arrival_x <= 1'b0;
    else             arrival_x <= arrival_b;
    x_llid       <= b_llid;
    x_length     <= b_length;
    x_flags      <= b_flags;
    x_seq        <= b_seq;
    x_quanta     <= product[SHIFT +: QNT_W];
    x_node       <= b_node;
    drain_b_llid <= drain_llid;
    drain_x_llid <= drain_b_llid;
  end

  // LLID table
  logic              table_busy;
  logic [NODE_W-1:0] table_tail;
  logic [CNT_W-1:0]  table_cnt;
  logic              drain_accept;
  logic              drain_refuse;
  logic [NODE_W-1:0] drain_tail;

  enqueue_table u_table (
    .clk               (clk),
    .rst               (rst),
    .clear             (pool_reset),
    .arrival_req       (accept),
    .arrival_llid      (head_desc.llid),
    .arrival_node      (alloc_node),
    .arrival_busy      (table_busy),
    .arrival_tail      (table_tail),
    .arrival_cnt       (table_cnt),
    .drain_req         (!rst && drain_valid && mode != MODE_FLUSH && !kill),
    .drain_llid        (drain_llid),
    .drain_cnt         (drain_cnt),
    .drain_accept      (drain_accept),
    .drain_refuse      (drain_refuse),
    .drain_tail        (drain_tail),
    .scrub_req         (scrub_req),
    .scrub_slot        (held_count == 2'd0 || scrub_hold),
    .scrub_llid        (scrub_llid),
    .scrub_take        (scrub_take),
    .ecc_main          (ecc_main),
    .ecc_copy          (ecc_copy),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // Stage C
  logic              arrival_c;
  logic [LLID_W-1:0] c_llid;
  logic [LEN_W-1:0]  c_length;
  logic [FLAG_W-1:0] c_flags;
  logic [SEQ_W-1:0]  c_seq;
  logic [QNT_W-1:0]  c_quanta;
  logic [NODE_W-1:0] c_node;
  logic              c_busy;
  logic [NODE_W-1:0] c_tail;
  logic [CNT_W-1:0]  c_cnt;
  logic              accept_c;
  logic              refuse_c;
  logic [LLID_W-1:0] drain_c_llid;
  logic [NODE_W-1:0] drain_c_tail;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      arrival_c <= 1'b0;
      accept_c  <= 1'b0;
      refuse_c  <= 1'b0;
    end else begin
      arrival_c <= arrival_x;
      accept_c  <= drain_accept;
      refuse_c  <= drain_refuse;
    end
    c_llid       <= x_llid;
    c_length     <= x_length;
    c_flags      <= x_flags;
    c_seq        <= x_seq;
    c_quanta     <= x_quanta;
    c_node       <= x_node;
    c_busy       <= table_busy;
    c_tail       <= table_tail;
    c_cnt        <= table_cnt;
    drain_c_llid <= drain_x_llid;
    drain_c_tail <= drain_tail;
  end

  // Write the node, link the old tail and update the shadow together
  logic write_c;
  logic accept_live;

  assign write_c     = arrival_c && !kill;
  assign accept_live = accept_c && !kill;

  // Claim the store's port A from stage C alone, and cancel the write
  // separately, so that a late kill reaches only the write enables
  assign st_wr_node_en   = arrival_c;
  assign st_wr_node      = c_node;
  assign st_wr_desc      = {c_llid, c_length, c_flags, c_seq, c_quanta};
  assign st_wr_link_en   = arrival_c && c_busy;
  assign st_wr_cancel    = kill;
  assign st_wr_link_addr = c_tail;
  assign st_wr_link_next = c_node;

  assign shadow_wr_claim = arrival_c;
  assign shadow_wr_en    = write_c;
  assign shadow_wr_llid  = c_llid;
  assign shadow_wr_cnt   = c_cnt;
  assign shadow_wr_tail  = c_node;

  assign stat_enq_valid = write_c;
  assign stat_enq_llid  = c_llid;

  assign free_en   = accept_live;
  assign free_node = drain_c_tail;

  // Queue joins and rejoins for the scheduler
  // The LLID and kind of each entry sit in an even and an odd bank of LUT
  // RAM, so that a join and a rejoin of one cycle, which take consecutive
  // places, each find a write port of their own. Only a first join carries
  // quanta and a node, at most one a cycle, so those share one RAM, and the
  // read forces them to zero for every other entry.
  localparam int BANK_DEPTH = JOIN_DEPTH / 2;
  localparam int BANK_W     = JOIN_PTR_W - 1;

  typedef struct packed {
    logic [LLID_W-1:0] llid;
    join_kind_e        join_kind;
  } join_head_t;

  typedef struct packed {
    logic [QNT_W-1:0]  quanta;
    logic [NODE_W-1:0] node;
  } join_load_t;

  join_head_t            join_even [BANK_DEPTH];
  join_head_t            join_odd  [BANK_DEPTH];
  join_load_t            join_load [JOIN_DEPTH];
  logic [JOIN_PTR_W-1:0] join_rd;
  logic [JOIN_PTR_W-1:0] join_wr;
  logic                  push_join;
  logic                  push_rejoin;
  logic                  pop_join;

  assign push_join   = write_c && !c_busy;
  assign push_rejoin = refuse_c && !kill;
  assign join_valid  = join_level != '0 && !flushing;
  assign pop_join    = join_valid;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      join_rd    <= '0;
      join_wr    <= '0;
      join_level <= '0;
    end else begin
      join_rd    <= join_rd + JOIN_PTR_W'(pop_join);
      join_wr    <= join_wr + JOIN_PTR_W'(push_join) + JOIN_PTR_W'(push_rejoin);
      join_level <= join_level + (JOIN_PTR_W + 1)'(push_join) + (JOIN_PTR_W + 1)'(push_rejoin)
                    - (JOIN_PTR_W + 1)'(pop_join);
    end
  end

  // Place each push in its bank
  logic [JOIN_PTR_W-1:0] rejoin_place;
  logic                  even_first;
  logic                  odd_first;
  logic                  even_en;
  logic                  odd_en;
  logic [BANK_W-1:0]     even_addr;
  logic [BANK_W-1:0]     odd_addr;

  always_comb begin
    rejoin_place = join_wr + JOIN_PTR_W'(push_join);
    even_first   = push_join && !join_wr[0];
    odd_first    = push_join && join_wr[0];
    even_en      = even_first || (push_rejoin && !rejoin_place[0]);
    odd_en       = odd_first || (push_rejoin && rejoin_place[0]);
    even_addr    = even_first ? join_wr[JOIN_PTR_W-1:1] : rejoin_place[JOIN_PTR_W-1:1];
    odd_addr     = odd_first ? join_wr[JOIN_PTR_W-1:1] : rejoin_place[JOIN_PTR_W-1:1];
  end

  always_ff @(posedge clk) begin
    if (even_en) join_even[even_addr] <= even_first ? {c_llid, JOIN_FIRST} : {drain_c_llid, JOIN_REJOIN};
    if (odd_en)  join_odd[odd_addr]   <= odd_first ? {c_llid, JOIN_FIRST} : {drain_c_llid, JOIN_REJOIN};
    if (push_join) join_load[join_wr] <= {c_quanta, c_node};
  end

  // Read the oldest entry
  join_head_t join_head;

  always_comb begin
    join_head  = join_rd[0] ? join_odd[join_rd[JOIN_PTR_W-1:1]] : join_even[join_rd[JOIN_PTR_W-1:1]];
    join_entry = {join_head, join_load[join_rd]};
    if (join_head.join_kind != JOIN_FIRST) begin
      join_entry.quanta = '0;
      join_entry.node   = '0;
    end
  end

  // Run the flush sequence
  // A cause that arrives during a flush joins it. A link loss adds the wait
  // for a resync entry, and a transmit reset or an uncorrectable word holds
  // the end of the flush until it has cleared. A transmit reset while nothing
  // was queued since the last pool reset, as at power-on, has no record to
  // lose and starts no flush, so the 14 us scan does not delay the first
  // descriptors.
  logic scan_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode                 <= MODE_RUN;
      flushing             <= 1'b0;
      pool_reset           <= 1'b0;
      link_up_q            <= 1'b0;
      scan_done_q          <= 1'b0;
      reset_notice_pending <= 1'b1;
      link_lost            <= 1'b0;
      killed               <= 1'b0;
      ecc_flush_q          <= 1'b0;
      pool_fresh           <= 1'b1;
      resync_seen          <= 1'b0;
      scan_seen            <= 1'b0;
      pool_done            <= 1'b0;
    end else begin
      link_up_q   <= link_up;
      ecc_flush_q <= ecc_flush;
      scan_done_q <= grant_scan_done;
      pool_reset  <= 1'b0;
      if (reset_note) reset_notice_pending <= 1'b0;

      // Announce again a notice that a transmit reset may have lost
      if (tx_reset) reset_notice_pending <= 1'b1;

      // Note the causes
      if (link_fall) begin
        link_lost   <= 1'b1;
        resync_seen <= 1'b0;
      end
      if (pool_reset || finish) killed <= 1'b0;
      else if (ecc_flush)       killed <= 1'b1;

      // Note whether anything was queued since the pool was last reset
      if (pool_reset)  pool_fresh <= 1'b1;
      else if (accept) pool_fresh <= 1'b0;

      unique case (mode)
        MODE_RUN: begin
          if (ecc_flush) begin
            mode      <= MODE_FLUSH;
            flushing  <= 1'b1;
            scan_seen <= 1'b0;
            pool_done <= 1'b0;
          end else if (link_fall || (tx_reset && !pool_fresh)) begin
            mode <= MODE_STOP;
          end
        end

        // Let accepted arrivals reach the shadow before the grant side scans it
        MODE_STOP: begin
          if (ecc_flush || (!arrival_b && !arrival_x && !arrival_c)) begin
            mode        <= MODE_FLUSH;
            flushing    <= 1'b1;
            resync_seen <= 1'b0;
            scan_seen   <= 1'b0;
            pool_done   <= 1'b0;
          end
        end

        MODE_FLUSH: begin
          if (resync_take) resync_seen <= 1'b1;
          if (grant_scan_done && !scan_done_q) scan_seen <= 1'b1;
          if (scan_seen && !pool_done) begin
            pool_reset <= 1'b1;
            pool_done  <= 1'b1;
          end

          if (finish) begin
            mode                 <= MODE_RUN;
            flushing             <= 1'b0;
            link_lost            <= 1'b0;
            reset_notice_pending <= 1'b1;
          end
        end

        default: mode <= MODE_RUN;
      endcase
    end
  end

`ifndef SYNTHESIS
  // Check the join queue bound
  always_ff @(posedge clk) begin
    if (!rst && !flushing) begin
      assert (32'(join_level) + 32'(push_join) + 32'(push_rejoin) <= JOIN_DEPTH + 32'(pop_join))
        else $error("enqueue: join queue overflow");
    end
  end
`endif

endmodule
