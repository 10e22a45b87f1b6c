// Enqueue testbench
module tb_enq;
  import olt_pkg::*;

  localparam int SCAN_CYCLES = 1024;
  localparam int CNT_MASK    = (1 << CNT_W) - 1;
  localparam int SEQ_MASK    = (1 << SEQ_W) - 1;
  localparam int LEVEL_MAX   = 1023;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // Enqueue and store ports
  logic              rst;
  port_cfg_t         cfg;
  rx_entry_t         fifo_data;
  logic              fifo_empty;
  logic              fifo_rd;
  logic [9:0]        fifo_level;
  logic              rx_locked;
  logic              side_alive;
  logic              tx_reset;
  logic              ecc_flush;
  logic              st_wr_node_en;
  logic [NODE_W-1:0] st_wr_node;
  node_t             st_wr_desc;
  logic              st_wr_link_en;
  logic [NODE_W-1:0] st_wr_link_addr;
  logic [NODE_W-1:0] st_wr_link_next;
  logic              st_wr_cancel;
  logic              alloc_valid;
  logic [NODE_W-1:0] alloc_node;
  logic              alloc_take;
  logic              pool_empty;
  logic              free_en;
  logic [NODE_W-1:0] free_node;
  logic              chase_free_en;
  logic [NODE_W-1:0] chase_free_node;
  logic              shadow_wr_claim;
  logic              shadow_wr_en;
  logic [LLID_W-1:0] shadow_wr_llid;
  logic [CNT_W-1:0]  shadow_wr_cnt;
  logic [NODE_W-1:0] shadow_wr_tail;
  logic              join_valid;
  ring_entry_t       join_entry;
  logic              drain_valid;
  logic [LLID_W-1:0] drain_llid;
  logic [CNT_W-1:0]  drain_cnt;
  logic              notice_valid;
  notice_t           notice;
  logic              notice_ready;
  logic              stat_enq_valid;
  logic [LLID_W-1:0] stat_enq_llid;
  logic              stat_drop_valid;
  logic [LLID_W-1:0] stat_drop_llid;
  drop_cause_e       stat_drop_cause;
  logic              flushing;
  logic              grant_scan_done;
  logic              pool_reset;
  logic              pool_fresh;
  logic              table_corrected;
  logic              table_uncorrectable;
  logic              rd_req;
  logic              rd_follow;
  logic [NODE_W-1:0] rd_node;
  logic              rd_gnt;
  logic              rd_valid;
  logic [NODE_W-1:0] rd_ret_node;
  node_t             rd_desc;
  logic [NODE_W-1:0] rd_link;
  logic [NODE_W:0]   free_count;
  logic              store_corrected;
  logic              store_uncorrectable;

  enqueue u_enq (
    .clk               (clk),
    .rst               (rst),
    .cfg               (cfg),
    .fifo_data         (fifo_data),
    .fifo_empty        (fifo_empty),
    .fifo_rd           (fifo_rd),
    .fifo_level        (fifo_level),
    .rx_locked         (rx_locked),
    .side_alive        (side_alive),
    .tx_reset          (tx_reset),
    .ecc_flush         (ecc_flush),
    .st_wr_node_en     (st_wr_node_en),
    .st_wr_node        (st_wr_node),
    .st_wr_desc        (st_wr_desc),
    .st_wr_link_en     (st_wr_link_en),
    .st_wr_link_addr   (st_wr_link_addr),
    .st_wr_link_next   (st_wr_link_next),
    .st_wr_cancel      (st_wr_cancel),
    .alloc_valid       (alloc_valid),
    .alloc_node        (alloc_node),
    .alloc_take        (alloc_take),
    .pool_empty        (pool_empty),
    .free_en           (free_en),
    .free_node         (free_node),
    .shadow_wr_claim   (shadow_wr_claim),
    .shadow_wr_en      (shadow_wr_en),
    .shadow_wr_llid    (shadow_wr_llid),
    .shadow_wr_cnt     (shadow_wr_cnt),
    .shadow_wr_tail    (shadow_wr_tail),
    .join_valid        (join_valid),
    .join_entry        (join_entry),
    .drain_valid       (drain_valid),
    .drain_llid        (drain_llid),
    .drain_cnt         (drain_cnt),
    .notice_valid      (notice_valid),
    .notice            (notice),
    .notice_ready      (notice_ready),
    .stat_enq_valid    (stat_enq_valid),
    .stat_enq_llid     (stat_enq_llid),
    .stat_drop_valid   (stat_drop_valid),
    .stat_drop_llid    (stat_drop_llid),
    .stat_drop_cause   (stat_drop_cause),
    .flushing          (flushing),
    .grant_scan_done   (grant_scan_done),
    .pool_reset        (pool_reset),
    .pool_fresh        (pool_fresh),
    .scrub_req         (1'b0),
    .scrub_hold        (1'b0),
    .scrub_llid        ('0),
    .scrub_take        (),
    .ecc_main          (),
    .ecc_copy          (),
    .ecc_corrected     (table_corrected),
    .ecc_uncorrectable (table_uncorrectable)
  );

  desc_store u_store (
    .clk               (clk),
    .rst               (rst),
    .pool_reset        (pool_reset),
    .st_wr_node_en     (st_wr_node_en),
    .st_wr_node        (st_wr_node),
    .st_wr_desc        (st_wr_desc),
    .st_wr_link_en     (st_wr_link_en),
    .st_wr_link_addr   (st_wr_link_addr),
    .st_wr_link_next   (st_wr_link_next),
    .st_wr_cancel      (st_wr_cancel),
    .alloc_valid       (alloc_valid),
    .alloc_node        (alloc_node),
    .alloc_take        (alloc_take),
    .pool_empty        (pool_empty),
    .free_a_en         (free_en),
    .free_a_node       (free_node),
    .free_b_en         (chase_free_en),
    .free_b_node       (chase_free_node),
    .rd_req            (rd_req),
    .rd_follow         (rd_follow),
    .rd_node           (rd_node),
    .rd_gnt            (rd_gnt),
    .rd_valid          (rd_valid),
    .rd_ret_node       (rd_ret_node),
    .rd_desc           (rd_desc),
    .rd_link           (rd_link),
    .scrub_req         (1'b0),
    .scrub_force       (1'b0),
    .scrub_node        ('0),
    .scrub_take        (),
    .scrub_busy        (),
    .free_count        (free_count),
    .ecc_desc          (),
    .ecc_link          (),
    .ecc_corrected     (store_corrected),
    .ecc_uncorrectable (store_uncorrectable)
  );

  // Flush on any uncorrectable word, as the slice does, unless the check of
  // that flush is being shown to fail
  bit no_ecc_flush;

  assign ecc_flush = !no_ecc_flush && (table_uncorrectable || store_uncorrectable);

  // Test knobs
  string test_name;
  int    run_length;
  int    llid_count;
  int    read_pct;
  int    grant_pct;
  int    align_pct;
  int    notice_pct;
  int    zero_pct;
  int    loss_pct;
  int    quantum_pct;
  int    flush_pct;
  int    inject_pct;
  int    double_pct;
  int    tx_pct;
  bit    scan_level;
  bit    second_loss;
  bit    few_groups;
  bit    long_losses;

  // Keep the knobs changed in mid-run public, because Verilator otherwise
  // folds their writes in the initial block and the tasks never see them
  int    reset_pct    /* verilator public_flat_rw */;
  bit    stale_due    /* verilator public_flat_rw */;
  int    arrival_pct  /* verilator public_flat_rw */;
  bit    grant_paused /* verilator public_flat_rw */;

  // Results
  int errors;
  int cycle;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Expected descriptor of one accepted arrival
  typedef struct {
    int llid;
    int length;
    int flags;
    int seq;
    int quanta;
    int node;
  } expect_t;

  // Descriptor obtained by the grant model, not yet granted
  typedef struct {
    int    node;
    bit    desc_ok;
    node_t desc;
  } slot_t;

  // Read in flight on port B
  typedef struct {
    int llid;
    int node;
    bit trusted;
  } read_t;

  // Node ownership and store contents
  bit    held         [NUM_NODES];
  int    held_count;
  node_t stored_desc  [NUM_NODES];
  logic [NODE_W-1:0] stored_link [NUM_NODES];
  bit    desc_flipped [NUM_NODES];
  bit    link_flipped [NUM_NODES];
  bit    link_written [NUM_NODES];
  bit    main_flipped [NUM_LLID];
  bit    copy_flipped [NUM_LLID];
  bit    desc_broken  [NUM_NODES];
  bit    link_broken  [NUM_NODES];

  // Grant-side model per LLID
  expect_t accepted   [NUM_LLID][$];
  slot_t   cache      [NUM_LLID][$];
  bit      active     [NUM_LLID];
  bit      drain_wait [NUM_LLID];
  int      drain_due  [NUM_LLID];
  bit      reading    [NUM_LLID];
  int      deq_cnt    [NUM_LLID];
  int      shadow_cnt [NUM_LLID];
  int      shadow_tail[NUM_LLID];
  int      obtained   [NUM_LLID];
  int      last_node  [NUM_LLID];
  int      last_accept_cycle [NUM_LLID];
  int      last_drain_cycle  [NUM_LLID];
  int      llids [$];

  read_t   read_flight [$];
  read_t   read_asked;
  int      chase_frees [$];
  expect_t store_writes [$];

  // Notice and statistic streams, compared in order
  notice_t expected_notices [$];
  notice_t seen_notices [$];
  int      expected_drops [$];
  drop_cause_e expected_causes [$];
  int      expected_enqs [$];

  // Link model, and the entries enqueue has taken from the FIFO but not used
  rx_entry_t link_fifo [$];
  rx_entry_t taken [$];
  int        next_seq;
  int        link_down_left;
  int        relock_wait;
  int        resync_wait;
  int        relock_seq;
  bit        resync_owed;
  bit        loss_pending;
  bit        reset_note_pending;
  int        last_resync_seq;
  int        scan_left;
  bit        scan_done_seen;
  bit        scan_pulse;
  bit        resync_in_flush;
  bit        flushing_q;
  bit        pool_reset_seen;
  bit        first_after_reset;
  bit        second_after_reset;
  int        reset_left;
  int        tx_left;
  int        tx_start_cycle;
  bit        tx_fresh;
  bit        fresh;
  bit        power_on_tx;
  bit        link_cause;
  bit        link_fall_now;
  bit        killed_model;
  bit        poisoned;
  int        ecc_flag_cycle;
  int        broken_read_node;
  int        broken_read_due;

  // Number after the last entry used, and the entries written before the last loss
  int        last_next;
  bit        last_known;
  int        stale_entries;
  bit        stale_second;
  int        stale_gap;

  // Coverage
  int accepted_total;
  int granted_total;
  int dropped_zero;
  int dropped_full;
  int dropped_flush;
  int loss_entries;
  int joins;
  int rejoins;
  int drains_sent;
  int drains_accepted;
  int drains_same_cycle;
  int drains_after_arrival;
  int drains_before_arrival;
  int flushes;
  int second_losses;
  int resets;
  int first_cycle_accepts;
  int reads_checked;
  int follows;
  int redos;
  int links_checked;
  int corrected_store;
  int corrected_table;
  int injected;
  int quantum_changes;
  int wait_cycles;
  int doubles_planted;
  int ecc_flushes;
  int tx_flushes;
  int late_causes;
  int arrivals_killed;
  int head_notes;
  int next_notes;
  int fresh_tx_resets;
  int quiet_drops;
  int stale_skipped;

  // Clamp the quantum as the hardware does
  function automatic int quantum_of(port_cfg_t value);
    if (value.quantum_bytes < 8)  return 8;
    if (value.quantum_bytes > 64) return 64;
    return int'(value.quantum_bytes);
  endfunction

  // Forget all queue state, as a reset or a pool reset does
  function automatic void clear_queues();
    foreach (llids[i]) begin
      int llid;
      llid = llids[i];
      accepted[llid].delete();
      cache[llid].delete();
      active[llid]     = 1'b0;
      drain_wait[llid] = 1'b0;
      drain_due[llid]  = -1;
      reading[llid]    = 1'b0;
      deq_cnt[llid]    = 0;
      shadow_cnt[llid] = 0;
      obtained[llid]   = 0;
    end
    read_flight.delete();
    chase_frees.delete();
    poisoned = 1'b0;
  endfunction

  function automatic void free_all_nodes();
    for (int node = 0; node < NUM_NODES; node++) held[node] = 1'b0;
    held_count = 0;
  endfunction

  // Push one entry from the link side
  function automatic void push_entry();
    rx_entry_t entry;
    desc_t     value;
    entry.spare = '0;
    if ($urandom_range(999) < loss_pct * 10) begin
      int count;
      count      = (long_losses && $urandom_range(3) == 0) ? $urandom_range(40, 140)
                                                           : $urandom_range(1, 5);
      entry.kind = RXE_LOSS;
      entry.data = {14'd0, SEQ_W'(next_seq), SEQ_W'(count)};
      next_seq   = (next_seq + count) & SEQ_MASK;
    end else begin
      value.llid   = LLID_W'(llids[$urandom_range(llids.size() - 1)]);
      value.length = ($urandom_range(999) < zero_pct * 10) ? '0 : LEN_W'($urandom_range(1, 2047));
      value.flags  = FLAG_W'($urandom);
      value.seq    = SEQ_W'(next_seq);
      entry.kind   = RXE_DESC;
      entry.data   = value;
      next_seq     = (next_seq + 1) & SEQ_MASK;
    end
    link_fifo.push_back(entry);
  endfunction

  // Put a descriptor at the head for the first cycle after reset
  function automatic void push_first_desc();
    push_entry();
    while (link_fifo[$].kind != RXE_DESC || link_fifo[$].data[21:11] == '0) begin
      void'(link_fifo.pop_back());
      push_entry();
    end
  endfunction

  function automatic void push_resync();
    rx_entry_t entry;
    entry.kind  = RXE_RESYNC;
    entry.spare = '0;
    entry.data  = {23'd0, SEQ_W'(next_seq)};
    relock_seq  = next_seq;
    link_fifo.push_back(entry);
  endfunction

  function automatic int entry_seq(rx_entry_t entry);
    if (entry.kind == RXE_LOSS) return int'(entry.data[17:9]);
    return int'(entry.data[8:0]);
  endfunction

  function automatic int entry_span(rx_entry_t entry);
    if (entry.kind == RXE_LOSS) return int'(entry.data[8:0]);
    return 1;
  endfunction

  // Number that follows an entry once it is used
  function automatic int entry_next(rx_entry_t entry);
    if (entry.kind == RXE_DESC) return (entry_seq(entry) + 1) & SEQ_MASK;
    if (entry.kind == RXE_LOSS) return (entry_seq(entry) + entry_span(entry)) & SEQ_MASK;
    return entry_seq(entry);
  endfunction

  // Flip one bit of a descriptor word
  task automatic flip_desc(int node, int bit_index);
    u_store.u_desc.memory[node][bit_index] ^= 1'b1;
  endtask

  // Flip one bit of a link word
  task automatic flip_link(int node, int bit_index);
    u_store.flip_link_bit(node, bit_index);
  endtask

  // Drop the lock for a number of cycles, owing a RESYNC entry
  function automatic void lose_lock(int cycles);
    rx_locked       = 1'b0;
    link_down_left  = cycles;
    resync_in_flush = 1'b0;
    resync_owed     = 1'b1;
    link_cause      = 1'b1;
    link_fall_now   = 1'b1;
  endfunction

  // Tell whether a word is written at the coming edge
  // A bit flipped in such a word is lost to the write, so the word is left
  // alone. Otherwise a clean word counts as broken, and the bench waits for a
  // flush that never comes.
  function automatic bit desc_landing(int node);
    return u_store.u_desc.wr_en && int'(u_store.u_desc.wr_addr) == node;
  endfunction

  function automatic bit link_landing(int node);
    return (u_store.link_a_en && int'(u_store.link_a_addr) == node)
           || (u_store.push_b_en && int'(u_store.port_b_addr) == node);
  endfunction

  function automatic bit table_landing(int llid);
    return u_enq.u_table.write_c && int'(u_enq.u_table.write_c_llid) == llid;
  endfunction

  // Inject one single-bit error into a queued store word or a table word
  task automatic inject_error();
    int llid;
    int node;
    llid = llids[$urandom_range(llids.size() - 1)];
    node = -1;
    if (accepted[llid].size() != 0) node = accepted[llid][$urandom_range(accepted[llid].size() - 1)].node;
    case ($urandom_range(3))
      0: begin
        if (node >= 0 && held[node] && !desc_flipped[node] && !desc_landing(node)) begin
          flip_desc(node, $urandom_range($bits(u_store.u_desc.memory[0]) - 1));
          desc_flipped[node] = 1'b1;
          injected++;
        end
      end
      1: begin
        if (node >= 0 && link_written[node] && !link_flipped[node] && !link_landing(node)) begin
          flip_link(node, $urandom_range(17));
          link_flipped[node] = 1'b1;
          injected++;
        end
      end
      2: begin
        if (!main_flipped[llid] && !table_landing(llid)) begin
          u_enq.u_table.u_main.memory[llid][$urandom_range(31)] ^= 1'b1;
          main_flipped[llid] = 1'b1;
          injected++;
        end
      end
      default: begin
        if (!copy_flipped[llid] && !table_landing(llid)) begin
          u_enq.u_table.u_copy.memory[llid][$urandom_range(31)] ^= 1'b1;
          copy_flipped[llid] = 1'b1;
          injected++;
        end
      end
    endcase
  endtask

  // Break one queued store word or a table word of an LLID with two bit flips
  task automatic break_word();
    int llid;
    int node;
    int first;
    int second;
    if (flushing || killed_model) return;
    llid = llids[$urandom_range(llids.size() - 1)];
    if (accepted[llid].size() == 0) return;
    node   = accepted[llid][$urandom_range(accepted[llid].size() - 1)].node;
    first  = $urandom_range(17);
    second = (first + 1 + $urandom_range(16)) % 18;
    case ($urandom_range(3))
      0: begin
        if (!held[node] || desc_flipped[node] || desc_broken[node] || desc_landing(node)) return;
        flip_desc(node, first);
        flip_desc(node, second);
        desc_broken[node] = 1'b1;
      end
      1: begin
        if (!link_written[node] || link_flipped[node] || link_broken[node] || link_landing(node)) begin
          return;
        end
        flip_link(node, first);
        flip_link(node, second);
        link_broken[node] = 1'b1;
      end
      2: begin
        if (main_flipped[llid] || table_landing(llid)) return;
        u_enq.u_table.u_main.memory[llid][first] ^= 1'b1;
        u_enq.u_table.u_main.memory[llid][second] ^= 1'b1;
        main_flipped[llid] = 1'b1;
      end
      default: begin
        if (copy_flipped[llid] || table_landing(llid)) return;
        u_enq.u_table.u_copy.memory[llid][first] ^= 1'b1;
        u_enq.u_table.u_copy.memory[llid][second] ^= 1'b1;
        copy_flipped[llid] = 1'b1;
      end
    endcase
    doubles_planted++;
  endtask

  // Drive the link side, the grant model and the scan for one cycle
  task automatic drive_inputs(bit generate_traffic);
    drain_valid     = 1'b0;
    rd_req          = 1'b0;
    rd_follow       = 1'b0;
    chase_free_en   = 1'b0;
    notice_ready    = $urandom_range(99) < notice_pct;

    // Reset now and then
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else if (rst) begin
      rst = 1'b0;
      first_after_reset = 1'b1;
    end else if (generate_traffic && $urandom_range(99999) < reset_pct * 10) begin
      // The descriptor FIFO empties with its reader, then refills behind a descriptor
      reset_left = $urandom_range(1, 8);
      rst        = 1'b1;
      resets++;
      link_fifo.delete();
      push_first_desc();
    end

    // Hold the transmit side in reset now and then
    if (tx_left > 0) begin
      tx_left--;
      if (tx_left == 0) tx_reset = 1'b0;
    end else if (generate_traffic && !rst && $urandom_range(99999) < tx_pct * 10) begin
      tx_reset       = 1'b1;
      tx_left        = $urandom_range(3) == 0 ? $urandom_range(1100, 3000) : $urandom_range(4, 300);
      tx_start_cycle = cycle;
      tx_fresh       = fresh;
      if (flushing) late_causes++;
    end

    // Lose the link now and then, and relock with a RESYNC entry. The lock
    // level and the entry cross separately, so either may arrive first.
    if (link_down_left > 0) begin
      link_down_left--;
      if (link_down_left == 0) begin
        case ($urandom_range(2))
          0: begin
            push_resync();
            rx_locked  = 1'b1;
            side_alive = 1'b1;
          end
          1: begin
            push_resync();
            relock_wait = $urandom_range(1, 10);
          end
          default: begin
            rx_locked   = 1'b1;
            side_alive  = 1'b1;
            resync_wait = $urandom_range(1, 10);
          end
        endcase
      end
    end else if (resync_wait > 0) begin
      resync_wait--;
      if (resync_wait == 0) push_resync();
    end else if (relock_wait > 0) begin
      relock_wait--;
      if (relock_wait == 0) begin
        rx_locked  = 1'b1;
        side_alive = 1'b1;
      end
    end else if (generate_traffic && !rst && $urandom_range(99999) < flush_pct * 10) begin
      if ($urandom_range(1) == 0) rx_locked = 1'b0;
      else                        side_alive = 1'b0;
      if (flushing) late_causes++;
      link_cause     = 1'b1;
      link_fall_now  = 1'b1;
      resync_owed    = 1'b1;
      link_down_left = $urandom_range(3) == 0 ? $urandom_range(1100, 3000) : $urandom_range(5, 400);
    end else if (stale_due && !flushing && !rst && tx_left == 0) begin
      // Leave a backlog ahead of this loss, so that its RESYNC is still
      // waiting when the link is lost again
      repeat ($urandom_range(150, 400)) push_entry();
      lose_lock($urandom_range(5, 20));
      stale_due    = 1'b0;
      stale_second = 1'b1;
      stale_gap    = $urandom_range(10, 40);
    end else if (stale_second && flushing) begin
      if (stale_gap > 0) begin
        stale_gap--;
      end else begin
        // Keep the link down past the scan half the time, so that only the
        // RESYNC of the new lock can end the flush
        lose_lock($urandom_range(1) == 0 ? $urandom_range(1100, 1500) : $urandom_range(5, 60));
        stale_second = 1'b0;
        second_losses++;
      end
    end else if (second_loss && flushing && resync_in_flush && $urandom_range(99) < 2) begin
      lose_lock($urandom_range(5, 60));
      second_losses++;
    end

    // Send descriptors while the link is up
    if (generate_traffic && link_down_left == 0 && resync_wait == 0
        && $urandom_range(99) < arrival_pct) begin
      push_entry();
    end

    // Change the quantum now and then, sometimes outside its range
    if (generate_traffic && $urandom_range(99999) < quantum_pct * 10) begin
      cfg.quantum_bytes = 7'($urandom_range(4, 70));
      quantum_changes++;
    end

    fifo_empty = link_fifo.size() == 0;
    fifo_data  = fifo_empty ? rx_entry_t'('0) : link_fifo[0];
    fifo_level = 10'(link_fifo.size() > LEVEL_MAX ? LEVEL_MAX : link_fifo.size());

    // Run the scan the grant side does while flushing
    scan_pulse = 1'b0;
    if (scan_left > 0) begin
      scan_left--;
      if (scan_left == 0) begin
        scan_done_seen = 1'b1;
        scan_pulse     = 1'b1;
      end
    end
    if (scan_level) grant_scan_done = !flushing_q || scan_done_seen;
    else            grant_scan_done = scan_pulse;

    if (rst || flushing || poisoned) return;

    // Free one node whose link was consumed
    if (chase_frees.size() != 0) begin
      chase_free_en   = 1'b1;
      chase_free_node = NODE_W'(chase_frees.pop_front());
    end

    // Send one drain that is due
    foreach (llids[i]) begin
      int llid;
      llid = llids[i];
      if (!drain_valid && drain_due[llid] == 0) begin
        drain_valid = 1'b1;
        drain_llid  = LLID_W'(llid);
        drain_cnt   = CNT_W'(deq_cnt[llid]);
      end
    end

    // Follow a link that returns this cycle straight to the next read
    if (!grant_paused && rd_valid && read_flight.size() != 0 && read_flight[0].trusted
        && !link_broken[read_flight[0].node] && $urandom_range(99) < read_pct) begin
      int llid;
      llid = read_flight[0].llid;
      if (active[llid] && !drain_wait[llid] && drain_due[llid] < 0) begin
        rd_req     = 1'b1;
        rd_follow  = 1'b1;
        rd_node    = '0;
        read_asked = '{llid: llid, node: int'(rd_link),
                       trusted: shadow_cnt[llid] != ((obtained[llid] + 1) & CNT_MASK)};
      end
    end

    // Ask for one read, a link when a successor exists, else the tail descriptor
    if (!grant_paused && !rd_req && $urandom_range(99) < read_pct) begin
      int start;
      start = $urandom_range(llids.size() - 1);
      for (int i = 0; i < llids.size() && !rd_req; i++) begin
        int llid;
        llid = llids[(start + i) % llids.size()];
        if (active[llid] && !drain_wait[llid] && drain_due[llid] < 0 && !reading[llid]) begin
          if (shadow_cnt[llid] != obtained[llid]) begin
            rd_req     = 1'b1;
            rd_node    = NODE_W'(last_node[llid]);
            read_asked = '{llid: llid, node: last_node[llid], trusted: 1'b1};
          end else if (cache[llid].size() != 0 && !cache[llid][$].desc_ok) begin
            rd_req     = 1'b1;
            rd_node    = NODE_W'(last_node[llid]);
            read_asked = '{llid: llid, node: last_node[llid], trusted: 1'b0};
          end
        end
      end
    end
  endtask

  // Send a due drain together with an arrival of the same LLID
  task automatic align_drain();
    desc_t head;
    int    llid;
    if (rst || flushing || poisoned || drain_valid) return;
    if (!alloc_take) return;
    head = desc_t'(u_enq.head.data);
    llid = int'(head.llid);
    if (drain_due[llid] >= 0 && $urandom_range(99) < align_pct) begin
      drain_valid = 1'b1;
      drain_llid  = LLID_W'(llid);
      drain_cnt   = CNT_W'(deq_cnt[llid]);
    end
  endtask

  // Grant cached descriptors, up to two a cycle
  task automatic grant_step();
    int grants;
    grants = 0;
    if (grant_paused || flushing || poisoned) return;
    foreach (llids[i]) begin
      int llid;
      llid = llids[i];
      while (grants < 2 && active[llid] && drain_due[llid] < 0 && cache[llid].size() != 0
             && cache[llid][0].desc_ok && $urandom_range(99) < grant_pct) begin
        slot_t   slot;
        expect_t wanted;
        node_t   value;
        slot = cache[llid].pop_front();
        if (accepted[llid].size() == 0) begin
          fail($sformatf("LLID %0d granted a descriptor that was never accepted", llid));
          return;
        end
        wanted = accepted[llid].pop_front();
        value  = slot.desc;
        if (slot.node != wanted.node || int'(value.seq) != wanted.seq
            || int'(value.length) != wanted.length || int'(value.quanta) != wanted.quanta) begin
          fail($sformatf("LLID %0d granted node %0d seq %0d, expected node %0d seq %0d",
                         llid, slot.node, value.seq, wanted.node, wanted.seq));
        end
        deq_cnt[llid] = (deq_cnt[llid] + 1) & CNT_MASK;
        grants++;
        granted_total++;
        if (deq_cnt[llid] == shadow_cnt[llid]) begin
          drain_due[llid] = $urandom_range(0, 4);
          active[llid]    = 1'b0;
        end
      end
    end
  endtask

  // Check and record one cycle of outputs
  task automatic observe();
    // Conservation at the cycle boundary
    if (!rst && free_count != (NODE_W + 1)'(NUM_NODES - held_count)) begin
      fail($sformatf("free_count %0d with %0d nodes queued", free_count, held_count));
    end
    if ((table_uncorrectable || store_uncorrectable) && doubles_planted == 0) begin
      fail("uncorrectable error reported");
    end

    // Require a report within two cycles of a broken word's return
    if (table_uncorrectable || store_uncorrectable || rst || flushing) broken_read_due = -1;
    if (broken_read_due >= 0 && cycle > broken_read_due) begin
      fail($sformatf("read of broken node %0d returned without an uncorrectable report",
                     broken_read_node));
      broken_read_due = -1;
    end

    // Stop every write at once on an uncorrectable word, and flush next
    if (ecc_flag_cycle == cycle - 1 && !rst && !flushing) fail("no flush after an uncorrectable word");
    if ((table_uncorrectable || store_uncorrectable) && !rst) begin
      if (!flushing && !killed_model) ecc_flushes++;
      ecc_flag_cycle = cycle;
      if (flushing && !killed_model) late_causes++;
      if ((st_wr_node_en && !st_wr_cancel) || (st_wr_link_en && !st_wr_cancel) || shadow_wr_en
          || free_en) begin
        fail("enqueue wrote in the cycle of an uncorrectable word");
      end
      if (killed_model && alloc_take) fail("enqueue allocated after an uncorrectable word");
      arrivals_killed += store_writes.size();
      store_writes.delete();
      expected_enqs.delete();
      killed_model = 1'b1;
      poisoned     = 1'b1;
    end
    if (killed_model && (free_en || (st_wr_node_en && !st_wr_cancel) || shadow_wr_en)) begin
      fail("enqueue wrote after an uncorrectable word");
    end

    // Start a flush within the enqueue pipeline's depth of a transmit reset,
    // unless nothing was queued since the last pool reset
    if (tx_reset && !rst && !flushing && !tx_fresh && cycle - tx_start_cycle > 8) begin
      fail("no flush during a transmit reset");
    end
    if (power_on_tx) begin
      if (flushing) fail("flush on a transmit reset with nothing queued");
      if (!tx_reset) begin
        power_on_tx = 1'b0;
        fresh_tx_resets++;
      end
    end
    if (pool_fresh !== fresh && !rst) fail($sformatf("pool_fresh %b, expected %b", pool_fresh, fresh));
    if (table_corrected) corrected_table++;
    if (store_corrected) corrected_store++;

    if (rst) begin
      if (fifo_rd || alloc_take) fail("FIFO read or allocation during reset");
      clear_queues();
      free_all_nodes();
      expected_notices.delete();
      seen_notices.delete();
      expected_drops.delete();
      expected_causes.delete();
      expected_enqs.delete();
      store_writes.delete();
      taken.delete();
      reset_note_pending = 1'b1;
      flushing_q         = 1'b0;
      link_cause         = 1'b0;
      link_fall_now      = 1'b0;
      killed_model       = 1'b0;
      fresh              = 1'b1;
      scan_left          = 0;
      scan_done_seen     = 1'b0;
      last_known         = 1'b0;
      stale_entries      = 0;
      return;
    end

    // An entry waiting in the first cycle after reset must be read at once,
    // and a descriptor among them queued in the next cycle
    if (second_after_reset) begin
      second_after_reset = 1'b0;
      if (taken.size() != 0 && taken[0].kind == RXE_DESC && taken[0].data[21:11] != '0
          && rx_locked && side_alive && !tx_reset) begin
        if (alloc_take) first_cycle_accepts++;
        else fail("descriptor not queued right after the first cycle after reset");
      end
    end
    if (first_after_reset) begin
      first_after_reset = 1'b0;
      if (!fifo_empty) begin
        second_after_reset = 1'b1;
        if (!fifo_rd) fail("FIFO not read in the first cycle after reset");
      end
    end

    if (drain_valid) begin
      drains_sent++;
      drain_wait[drain_llid] = 1'b1;
      drain_due[drain_llid]  = -1;
    end

    // Check a returned read
    if (rd_valid && read_flight.size() != 0) begin
      read_t done;
      int    llid;
      done = read_flight.pop_front();
      llid = done.llid;
      reading[llid] = 1'b0;
      if (rd_ret_node != NODE_W'(done.node)) fail("read returned the wrong node");
      if (desc_broken[done.node] || (done.trusted && link_broken[done.node])) begin
        if (!poisoned) begin
          broken_read_node = done.node;
          broken_read_due  = cycle + 2;
        end
        poisoned = 1'b1;
      end else if (rd_desc !== stored_desc[done.node]) begin
        fail($sformatf("node %0d read %h, written %h", done.node, rd_desc,
                       stored_desc[done.node]));
      end
      reads_checked++;
      if (!poisoned && cache[llid].size() != 0 && cache[llid][$].node == done.node) begin
        cache[llid][$].desc_ok = 1'b1;
        cache[llid][$].desc    = rd_desc;
      end
      if (done.trusted && !poisoned) begin
        if (rd_link !== stored_link[done.node]) begin
          fail($sformatf("node %0d link %0d, written %0d", done.node, rd_link,
                         stored_link[done.node]));
        end
        links_checked++;
        cache[llid].push_back('{node: int'(rd_link), desc_ok: 1'b0, desc: '0});
        last_node[llid] = int'(rd_link);
        obtained[llid]  = (obtained[llid] + 1) & CNT_MASK;
        chase_frees.push_back(done.node);
      end
    end

    // Follow the flush, before this cycle's entry adds its notice
    if (flushing && !flushing_q) begin
      flushing_q      = 1'b1;
      pool_reset_seen = 1'b0;
      scan_done_seen  = 1'b0;
      scan_left       = SCAN_CYCLES;
      resync_in_flush = 1'b0;
      if (tx_reset) tx_flushes++;
      foreach (llids[i]) dropped_flush += accepted[llids[i]].size();
      clear_queues();
      store_writes.delete();
    end else if (!flushing && flushing_q) begin
      flushing_q = 1'b0;
      flushes++;
      if (!pool_reset_seen) fail("flush ended without a pool reset");
      if (tx_reset) fail("flush ended during a transmit reset");
      if (held_count != 0) fail($sformatf("%0d nodes held after a flush", held_count));

      // Require the RESYNC of the last lock after a link loss, then a notice
      if (link_cause) begin
        if (resync_owed) fail("flush ended before its RESYNC was read");
        if (last_resync_seq != relock_seq) fail("flush ended on an older RESYNC");
      end
      reset_note_pending = 1'b1;
      link_cause   = 1'b0;
      killed_model = 1'b0;
      poisoned     = 1'b0;
    end

    // Expect a flush notice before the first descriptor used, naming it, or
    // naming the number after the last entry used when none waits
    if (u_enq.reset_note) begin
      if (flushing || tx_reset || !reset_note_pending) fail("flush notice out of turn");
      if (taken.size() != 0) begin
        if (taken[0].kind != RXE_DESC) fail("flush notice named a loss or RESYNC entry");
        expected_notices.push_back('{sub: CTL_FLUSH, seq: SEQ_W'(entry_seq(taken[0])), count: '0});
        head_notes++;
      end else begin
        if (!last_known) fail("flush notice before any entry was used");
        expected_notices.push_back('{sub: CTL_FLUSH, seq: SEQ_W'(last_next), count: '0});
        next_notes++;
      end
      reset_note_pending = 1'b0;
    end

    // Let a transmit reset drop the notice in enqueue's slot and owe a new one
    if (tx_reset) begin
      if (notice_valid && !notice_ready) void'(expected_notices.pop_back());
      reset_note_pending = 1'b1;
    end
    if (link_fall_now) begin
      stale_entries = taken.size() + (link_fifo.size() > LEVEL_MAX ? LEVEL_MAX : link_fifo.size());
    end
    link_fall_now = 1'b0;

    // Follow the entries enqueue takes from the FIFO and then uses
    if (alloc_take && !u_enq.head_take) fail("allocation without a used entry");
    if (u_enq.head_take) begin
      rx_entry_t entry;
      desc_t     value;
      bit        stale;
      bit        quiet;
      if (taken.size() == 0) begin
        fail("entry used before it was read");
        entry = '0;
      end else begin
        entry = taken.pop_front();
      end
      if (entry != u_enq.head) fail("enqueue used an entry out of order");
      stale = stale_entries != 0;
      if (stale) stale_entries--;
      value = desc_t'(entry.data);
      quiet = flushing || (tx_reset && pool_fresh);
      if (reset_note_pending && !quiet && entry.kind == RXE_DESC) begin
        fail($sformatf("descriptor seq %0d used before its flush notice", entry_seq(entry)));
      end
      last_next  = entry_next(entry);
      last_known = 1'b1;
      case (entry.kind)
        RXE_DESC: begin
          if (alloc_take) begin
            int quantum;
            int quanta;
            if (flushing) fail("descriptor accepted while flushing");
            if (value.length == '0) fail("descriptor of length 0 accepted");
            if (held[alloc_node]) fail($sformatf("queued node %0d handed out", alloc_node));
            quantum = quantum_of(cfg);
            quanta  = (int'(value.length) + int'(cfg.frame_overhead) + quantum - 1) / quantum;
            held[alloc_node] = 1'b1;
            held_count++;
            fresh = 1'b0;
            if (killed_model) begin
              arrivals_killed++;
            end else begin
              accepted[value.llid].push_back('{llid: int'(value.llid),
                                               length: int'(value.length),
                                               flags: int'(value.flags), seq: int'(value.seq),
                                               quanta: quanta, node: int'(alloc_node)});
              store_writes.push_back(accepted[value.llid][$]);
              expected_enqs.push_back(int'(value.llid));
            end
            accepted_total++;
            if (last_drain_cycle[value.llid] == cycle - 1) drains_before_arrival++;
            last_accept_cycle[value.llid] = cycle;
          end else if (quiet) begin
            dropped_flush++;
            quiet_drops++;
            expected_drops.push_back(int'(value.llid));
            expected_causes.push_back(value.length == '0 ? DROP_ZERO : DROP_FLUSH);
          end else begin
            if (value.length == '0)  dropped_zero++;
            else if (held_count == NUM_NODES) dropped_full++;
            else fail($sformatf("descriptor seq %0d dropped with %0d free nodes", value.seq,
                                NUM_NODES - held_count));
            expected_notices.push_back('{sub: CTL_DROP, seq: value.seq, count: SEQ_W'(1)});
            expected_drops.push_back(int'(value.llid));
            expected_causes.push_back(value.length == '0 ? DROP_ZERO : DROP_POOL);
          end
        end
        RXE_LOSS: begin
          loss_entries++;
          if (!quiet && !reset_note_pending) begin
            expected_notices.push_back('{sub: CTL_DROP, seq: entry.data[17:9],
                                         count: entry.data[8:0]});
          end
        end
        RXE_RESYNC: begin
          if (flushing && stale) begin
            stale_skipped++;
          end else if (flushing) begin
            last_resync_seq = entry_seq(entry);
            resync_in_flush = 1'b1;
            if (last_resync_seq == relock_seq && link_down_left == 0 && resync_wait == 0) begin
              resync_owed = 1'b0;
            end
          end
        end
        default: ;
      endcase
    end else if (taken.size() != 0 && taken[0].kind == RXE_DESC && !flushing && !alloc_valid
                 && !pool_empty) begin
      wait_cycles++;
    end

    // Move the entry read this cycle into enqueue's hands
    if (fifo_rd) begin
      if (link_fifo.size() == 0) fail("read from an empty FIFO");
      else                       taken.push_back(link_fifo.pop_front());
    end

    // Check the store writes against the accepted arrivals
    if (st_wr_node_en && !st_wr_cancel) begin
      expect_t wanted;
      if (store_writes.size() == 0) begin
        fail("store write without an accepted arrival");
      end else begin
        wanted = store_writes.pop_front();
        if (int'(st_wr_node) != wanted.node || int'(st_wr_desc.llid) != wanted.llid
            || int'(st_wr_desc.length) != wanted.length || int'(st_wr_desc.flags) != wanted.flags
            || int'(st_wr_desc.seq) != wanted.seq || int'(st_wr_desc.quanta) != wanted.quanta) begin
          fail($sformatf("store write node %0d %h, expected node %0d seq %0d quanta %0d",
                         st_wr_node, st_wr_desc, wanted.node, wanted.seq, wanted.quanta));
        end
      end
      stored_desc[st_wr_node]  = st_wr_desc;
      desc_flipped[st_wr_node] = 1'b0;
      desc_broken[st_wr_node]  = 1'b0;
    end

    if (st_wr_link_en && !st_wr_cancel) begin
      int llid;
      llid = int'(st_wr_desc.llid);
      if (!held[st_wr_link_addr]) fail($sformatf("link written into free node %0d", st_wr_link_addr));
      if (int'(st_wr_link_addr) != shadow_tail[llid] || st_wr_link_next != st_wr_node) begin
        fail($sformatf("LLID %0d linked %0d to %0d, tail was %0d", llid, st_wr_link_addr,
                       st_wr_link_next, shadow_tail[llid]));
      end
      stored_link[st_wr_link_addr]  = st_wr_link_next;
      link_written[st_wr_link_addr] = 1'b1;
      link_flipped[st_wr_link_addr] = 1'b0;
      link_broken[st_wr_link_addr]  = 1'b0;
    end
    if (u_store.push_a_en) begin
      link_written[u_store.push_a_node] = 1'b1;
      link_flipped[u_store.push_a_node] = 1'b0;
      link_broken[u_store.push_a_node]  = 1'b0;
    end
    if (u_store.push_b_en) begin
      link_written[u_store.push_b_node] = 1'b1;
      link_flipped[u_store.push_b_node] = 1'b0;
      link_broken[u_store.push_b_node]  = 1'b0;
    end
    if (u_enq.u_table.write_c) begin
      main_flipped[u_enq.u_table.write_c_llid] = 1'b0;
      copy_flipped[u_enq.u_table.write_c_llid] = 1'b0;
    end

    if (shadow_wr_claim != st_wr_node_en || (shadow_wr_en && !shadow_wr_claim)) begin
      fail("shadow claim out of step with the store claim");
    end

    if (shadow_wr_en) begin
      int llid;
      llid = int'(shadow_wr_llid);
      if (!st_wr_node_en || st_wr_cancel || shadow_wr_llid != st_wr_desc.llid || shadow_wr_tail != st_wr_node) begin
        fail("shadow write out of step with the store write");
      end
      if (int'(shadow_wr_cnt) != ((shadow_cnt[llid] + 1) & CNT_MASK)) begin
        fail($sformatf("LLID %0d count %0d after %0d", llid, shadow_wr_cnt, shadow_cnt[llid]));
      end
      shadow_cnt[llid]  = int'(shadow_wr_cnt);
      shadow_tail[llid] = int'(shadow_wr_tail);
    end

    // An accepted drain frees the tail
    if (free_en) begin
      bit matched;
      matched = 1'b0;
      if (!held[free_node]) fail($sformatf("enqueue freed free node %0d", free_node));
      foreach (llids[i]) begin
        int llid;
        llid = llids[i];
        if (!matched && drain_wait[llid] && last_node[llid] == int'(free_node)) begin
          matched = 1'b1;
          drains_accepted++;
          if (shadow_cnt[llid] != deq_cnt[llid]) begin
            fail($sformatf("LLID %0d drained with %0d queued", llid,
                           (shadow_cnt[llid] - deq_cnt[llid]) & CNT_MASK));
          end
          if (cache[llid].size() != 0) fail("drain accepted with cached descriptors");
          drain_wait[llid] = 1'b0;
          active[llid]     = 1'b0;
        end
      end
      if (!matched && !flushing) fail($sformatf("enqueue freed node %0d without a drain", free_node));
      held[free_node] = 1'b0;
      held_count--;
    end

    if (chase_free_en) begin
      if (!held[chase_free_node]) fail("chase freed a free node");
      held[chase_free_node] = 1'b0;
      held_count--;
    end

    // Take joins and rejoins
    if (join_valid) begin
      int llid;
      llid = int'(join_entry.llid);
      if (flushing) fail("join while flushing");
      if (join_entry.join_kind == JOIN_FIRST) begin
        joins++;
        if (active[llid] || drain_wait[llid] || drain_due[llid] >= 0 || cache[llid].size() != 0) begin
          fail($sformatf("join for busy LLID %0d", llid));
        end else if (accepted[llid].size() == 0) begin
          fail($sformatf("join for LLID %0d without an accepted arrival", llid));
        end else if (int'(join_entry.node) != accepted[llid][0].node
                     || int'(join_entry.quanta) != accepted[llid][0].quanta) begin
          fail($sformatf("join for LLID %0d carries node %0d quanta %0d", llid, join_entry.node,
                         join_entry.quanta));
        end
        active[llid]    = 1'b1;
        last_node[llid] = int'(join_entry.node);
        obtained[llid]  = (deq_cnt[llid] + 1) & CNT_MASK;
        cache[llid].push_back('{node: int'(join_entry.node), desc_ok: 1'b0, desc: '0});
      end else if (join_entry.join_kind == JOIN_REJOIN) begin
        rejoins++;
        if (!drain_wait[llid]) fail($sformatf("rejoin for LLID %0d without a drain", llid));
        if (shadow_cnt[llid] == deq_cnt[llid]) fail($sformatf("LLID %0d refused while empty", llid));
        drain_wait[llid] = 1'b0;
        active[llid]     = 1'b1;
      end else begin
        fail("join entry of unknown kind");
      end
    end

    // Compare notices and statistics in order
    if (notice_valid && notice_ready) seen_notices.push_back(notice);
    while (seen_notices.size() != 0 && expected_notices.size() != 0) begin
      notice_t got;
      notice_t wanted;
      got    = seen_notices.pop_front();
      wanted = expected_notices.pop_front();
      if (got != wanted) begin
        fail($sformatf("notice %0d seq %0d count %0d, expected %0d seq %0d count %0d",
                       got.sub, got.seq, got.count, wanted.sub, wanted.seq, wanted.count));
      end
    end
    if (stat_drop_valid) begin
      if (expected_drops.size() == 0 || int'(stat_drop_llid) != expected_drops.pop_front()
          || stat_drop_cause != expected_causes.pop_front()) begin
        fail("drop statistic out of order or of the wrong cause");
      end
    end
    if (stat_enq_valid) begin
      if (expected_enqs.size() == 0 || int'(stat_enq_llid) != expected_enqs.pop_front()) begin
        fail("enqueue statistic out of order");
      end
    end

    // Reset the pool once a flush has scanned
    if (pool_reset) begin
      if (!flushing) fail("pool reset outside a flush");
      if (!scan_done_seen) fail("pool reset before the scan finished");
      if (pool_reset_seen) fail("second pool reset in one flush");
      pool_reset_seen = 1'b1;
      killed_model    = 1'b0;
      fresh           = 1'b1;
      free_all_nodes();
    end

    if (rd_gnt) begin
      if (!held[read_asked.node]) fail($sformatf("read of free node %0d", read_asked.node));
      if (rd_follow) follows++;
      read_flight.push_back(read_asked);
      reading[read_asked.llid] = 1'b1;
    end

    // Note how close each drain came to an arrival of its LLID
    if (drain_valid) begin
      if (last_accept_cycle[drain_llid] == cycle)          drains_same_cycle++;
      else if (last_accept_cycle[drain_llid] == cycle - 1) drains_after_arrival++;
      last_drain_cycle[drain_llid] = cycle;
    end

    if (u_store.redo) redos++;

    // Count down drains
    foreach (llids[i]) if (drain_due[llids[i]] > 0) drain_due[llids[i]]--;
  endtask

  // Run cycles
  task automatic run_cycles(int count, bit generate_traffic);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      drive_inputs(generate_traffic);
      #1;
      align_drain();
      #1;
      observe();
      if (!rst) grant_step();
      if (inject_pct != 0 && $urandom_range(999) < inject_pct) inject_error();
      if (double_pct != 0 && $urandom_range(9999) < double_pct) break_word();
    end
  endtask

  // Pick the test
  function automatic void configure();
    run_length  = 40000;
    llid_count  = 4;
    arrival_pct = 50;
    read_pct    = 90;
    grant_pct   = 60;
    align_pct   = 70;
    notice_pct  = 80;
    zero_pct    = 1;
    loss_pct    = 1;
    quantum_pct = 0;
    flush_pct   = 0;
    reset_pct   = 0;
    inject_pct  = 0;
    double_pct  = 0;
    tx_pct      = 0;
    scan_level  = 1'b0;
    second_loss = 1'b0;
    few_groups  = 1'b0;
    long_losses = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    case (test_name)
      "traffic": begin
        quantum_pct = 1;
      end
      "many_llids": begin
        llid_count  = 48;
        arrival_pct = 60;
        grant_pct   = 80;
        flush_pct   = 1;
        few_groups  = 1'b1;
      end
      "pool_full": begin
        arrival_pct = 70;
        run_length  = 60000;
      end
      "flush": begin
        flush_pct  = 2;
        run_length = 80000;
      end
      "flush_level": begin
        flush_pct   = 2;
        scan_level  = 1'b1;
        second_loss = 1'b1;
        run_length  = 80000;
      end
      "reset": begin
        reset_pct  = 3;
        run_length = 60000;
      end
      "ecc": begin
        inject_pct = 40;
        llid_count = 8;
      end
      "ecc_flush": begin
        inject_pct = 10;
        double_pct = 4;
        llid_count = 8;
        run_length = 80000;
      end
      "stale_resync": begin
        scan_level  = 1'b1;
        long_losses = 1'b1;
        run_length = 48000;
      end
      "tx_flush": begin
        tx_pct      = 2;
        flush_pct   = 1;
        double_pct  = 1;
        scan_level  = 1'b1;
        second_loss = 1'b1;
        run_length  = 100000;
      end
      default: begin
        $display("FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endfunction

  initial begin
    errors = 0;
    cycle  = 0;
    configure();

    // Pick LLIDs, two of them sharing a valid-bit group, or all of them in
    // three groups so that first arrivals meet in one group after each flush
    llids.push_back(5);
    llids.push_back(9);
    while (llids.size() < llid_count) begin
      int llid;
      bit fresh;
      if (few_groups) llid = 32 * $urandom_range(2) + $urandom_range(31);
      else            llid = $urandom_range(NUM_LLID - 1);
      fresh = 1'b1;
      foreach (llids[i]) if (llids[i] == llid) fresh = 1'b0;
      if (fresh) llids.push_back(llid);
    end
    for (int llid = 0; llid < NUM_LLID; llid++) begin
      last_accept_cycle[llid] = -10;
      last_drain_cycle[llid]  = -10;
      shadow_tail[llid]       = -1;
      main_flipped[llid]      = 1'b0;
      copy_flipped[llid]      = 1'b0;
    end
    for (int node = 0; node < NUM_NODES; node++) begin
      desc_flipped[node] = 1'b0;
      link_flipped[node] = 1'b0;
      link_written[node] = 1'b0;
      desc_broken[node]  = 1'b0;
      link_broken[node]  = 1'b0;
    end
    clear_queues();
    free_all_nodes();

    cfg             = PORT_CFG_RESET;
    rst             = 1'b1;
    rx_locked       = 1'b1;
    side_alive      = 1'b1;
    fifo_empty      = 1'b1;
    fifo_data       = '0;
    drain_valid     = 1'b0;
    drain_llid      = '0;
    drain_cnt       = '0;
    rd_req          = 1'b0;
    rd_follow       = 1'b0;
    rd_node         = '0;
    chase_free_en   = 1'b0;
    chase_free_node = '0;
    notice_ready    = 1'b1;
    grant_scan_done = 1'b0;
    next_seq        = 0;
    link_down_left  = 0;
    relock_wait     = 0;
    resync_wait     = 0;
    relock_seq      = 0;
    resync_owed     = 1'b0;
    reset_left      = 0;
    grant_paused    = 1'b0;
    reset_note_pending = 1'b1;
    flushing_q      = 1'b0;
    scan_left       = 0;
    scan_done_seen  = 1'b0;
    scan_pulse      = 1'b0;
    resync_in_flush = 1'b0;
    pool_reset_seen = 1'b0;
    first_after_reset = 1'b0;
    second_after_reset = 1'b0;
    tx_reset        = 1'b0;
    tx_left         = 0;
    tx_start_cycle  = 0;
    link_cause      = 1'b0;
    link_fall_now   = 1'b0;
    killed_model    = 1'b0;
    fresh           = 1'b1;
    tx_fresh        = 1'b0;
    power_on_tx     = 1'b0;
    poisoned        = 1'b0;
    ecc_flag_cycle  = -10;
    broken_read_due = -1;
    no_ecc_flush    = $test$plusargs("no_ecc_flush");
    last_known      = 1'b0;
    last_next       = 0;
    stale_entries   = 0;
    stale_due       = 1'b0;
    stale_second    = 1'b0;
    stale_gap       = 0;

    push_first_desc();
    reset_left = 3;
    $display("enq: test %s on %0d LLIDs", test_name, llid_count);

    // Hold the transmit side in reset past the allocator reset, as at power-on
    if (tx_pct != 0) begin
      $display("enq: transmit reset held past the allocator reset");
      tx_reset    = 1'b1;
      tx_left     = 60;
      tx_fresh    = 1'b1;
      power_on_tx = 1'b1;
    end

    if (test_name == "pool_full") begin
      $display("enq: grants paused until the pool runs dry");
      grant_paused = 1'b1;
      while (dropped_full < 200 && cycle < run_length / 2) begin
        run_cycles(1, 1'b1);
        if (cycle % 2000 == 0) begin
          $display("enq: cycle %0d, %0d nodes queued, %0d entries waiting", cycle, held_count,
                   link_fifo.size());
        end
      end
      $display("enq: %0d dropped on a full pool, grants resume", dropped_full);
      $display("enq: grants resume with few arrivals, so freed nodes spill into the lists");
      grant_paused = 1'b0;
      arrival_pct  = 20;
      run_cycles(run_length / 4, 1'b1);
      $display("enq: grants paused again, arrivals take nodes back from the lists");
      grant_paused = 1'b1;
      arrival_pct  = 100;
      run_cycles(6000, 1'b1);
      $display("enq: %0d waits for a listed node, %0d dropped on a full pool", wait_cycles,
               dropped_full);
      grant_paused = 1'b0;
      arrival_pct  = 50;
      run_cycles(run_length / 4, 1'b1);
    end else if (test_name == "stale_resync") begin
      $display("enq: each round loses the link behind a backlog, then again before its RESYNC is used");
      for (int round = 0; round < 12; round++) begin
        run_cycles(run_length / 12, 1'b1);
        stale_due = 1'b1;
        if (round % 4 == 3) begin
          $display("enq: cycle %0d, %0d flushes, %0d second losses, %0d stale RESYNC skipped, %0d errors",
                   cycle, flushes, second_losses, stale_skipped, errors);
        end
      end
      run_cycles(run_length / 12, 1'b1);
    end else begin
      for (int part = 0; part < 4; part++) begin
        run_cycles(run_length / 4, 1'b1);
        $display("enq: cycle %0d, %0d accepted, %0d granted, %0d flushes, %0d resets, %0d errors",
                 cycle, accepted_total, granted_total, flushes, resets, errors);
      end
    end

    // Let everything drain
    $display("enq: draining");
    reset_pct = 0;
    begin
      int waited;
      bit busy;
      waited = 0;
      busy   = 1'b1;
      while (busy && waited < 20000) begin
        run_cycles(1, 1'b0);
        waited++;
        busy = link_fifo.size() != 0 || taken.size() != 0 || flushing || rst
               || link_down_left != 0 || tx_reset
               || resync_wait != 0 || relock_wait != 0;
        foreach (llids[i]) begin
          int llid;
          llid = llids[i];
          if (accepted[llid].size() != 0 || drain_wait[llid] || drain_due[llid] >= 0) busy = 1'b1;
        end
      end
      run_cycles(20, 1'b0);
      if (busy) fail("traffic did not drain");
    end

    foreach (llids[i]) begin
      if (accepted[llids[i]].size() != 0) begin
        fail($sformatf("LLID %0d kept %0d descriptors", llids[i], accepted[llids[i]].size()));
      end
    end
    if (held_count != 0 || free_count != (NODE_W + 1)'(NUM_NODES)) begin
      fail($sformatf("%0d nodes still held, free_count %0d", held_count, free_count));
    end
    if (expected_notices.size() != 0 || seen_notices.size() != 0) begin
      fail($sformatf("%0d notices missing, %0d unexpected", expected_notices.size(),
                     seen_notices.size()));
    end
    if (expected_drops.size() != 0 || expected_enqs.size() != 0) fail("statistics missing");

    // Require the cases each test is for
    if (drains_accepted == 0 || rejoins == 0) fail("drains were not both accepted and refused");
    if (test_name == "traffic" && (drains_same_cycle == 0 || drains_after_arrival == 0
                                   || drains_before_arrival == 0 || quantum_changes == 0)) begin
      fail("drain and arrival collisions were not all reached");
    end
    if (test_name == "pool_full" && (dropped_full == 0 || wait_cycles == 0)) begin
      fail("the pool never ran dry or never made an arrival wait");
    end
    if ((test_name == "flush" || test_name == "flush_level") && flushes < 3) fail("too few flushes");
    if (test_name == "flush_level" && second_losses == 0) fail("no second loss during a flush");
    if (test_name == "stale_resync" && (stale_skipped < 5 || flushes < 5)) begin
      fail("too few flushes or stale RESYNC entries skipped");
    end
    if ((test_name == "flush" || test_name == "flush_level" || test_name == "stale_resync")
        && (quiet_drops == 0 || head_notes == 0 || next_notes == 0)) begin
      fail("no descriptor dropped in a flush, or no flush notice of each kind");
    end
    if (test_name == "reset" && first_cycle_accepts < 3) fail("too few resets");
    if (follows == 0) fail("no link was followed straight to a read");
    if (test_name == "ecc" && (corrected_store == 0 || corrected_table == 0 || redos == 0)) begin
      fail("no error was corrected");
    end
    if (test_name == "ecc_flush" && (ecc_flushes < 3 || arrivals_killed == 0 || quiet_drops == 0)) begin
      fail("too few flushes on uncorrectable words, none met an arrival, or none dropped a waiting entry");
    end
    if (test_name == "tx_flush" && (tx_flushes < 3 || late_causes == 0 || fresh_tx_resets == 0)) begin
      fail("too few transmit-reset flushes, no cause met a flush, or no reset met an empty slice");
    end

    $display("enq: %0d accepted, %0d granted, %0d joins, %0d rejoins, %0d drains sent",
             accepted_total, granted_total, joins, rejoins, drains_sent);
    $display("enq: drains %0d accepted, %0d with an arrival, %0d one cycle after, %0d one before",
             drains_accepted, drains_same_cycle, drains_after_arrival, drains_before_arrival);
    $display("enq: drops %0d empty, %0d pool full, %0d flushed, %0d loss entries",
             dropped_zero, dropped_full, dropped_flush, loss_entries);
    $display("enq: %0d flushes, %0d second losses, %0d resets, %0d first-cycle accepts",
             flushes, second_losses, resets, first_cycle_accepts);
    $display("enq: %0d quantum changes", quantum_changes);
    $display("enq: %0d reads and %0d links checked, %0d waits for a node",
             reads_checked, links_checked, wait_cycles);
    $display("enq: %0d links followed straight to a read, %0d re-read after correction",
             follows, redos);
    $display("enq: %0d errors injected, %0d corrected in the store, %0d in the table",
             injected, corrected_store, corrected_table);
    $display("enq: %0d words broken, %0d flushes on them, %0d arrivals stopped in flight",
             doubles_planted, ecc_flushes, arrivals_killed);
    $display("enq: %0d transmit-reset flushes, %0d causes during a flush", tx_flushes,
             late_causes);
    $display("enq: %0d transmit resets with nothing queued", fresh_tx_resets);
    $display("enq: %0d descriptors dropped without a notice, flush notices %0d naming a waiting descriptor and %0d the next number",
             quiet_drops, head_notes, next_notes);
    $display("enq: %0d stale RESYNC entries skipped", stale_skipped);
    if (errors == 0) $display("PASS tb_enq %s", test_name);
    else             $display("FAIL tb_enq %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
