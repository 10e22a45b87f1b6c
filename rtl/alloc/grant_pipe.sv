// Dual-channel grant pipeline
module grant_pipe
  import olt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  // The quantum size and overhead are used at enqueue only
  /* verilator lint_off UNUSEDSIGNAL */
  input  port_cfg_t           cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [POS_W-1:0]    rt_pos,
  input  logic                side_alive,
  input  logic                flushing,
  output logic                grant_scan_done,

  input  logic                offer_next,
  input  logic [LLID_W-1:0]   offer_next_llid,
  output logic [LLID_W-1:0]   pass_llid,
  output logic                reoffer_wanted,
  input  logic                fetch_valid [2],
  input  logic [LLID_W-1:0]   fetch_llid [2],
  output logic                fetch_taken [2],
  input  logic                queue_current,
  input  logic                offer_valid,
  input  ring_entry_t         offer,
  input  logic                offer_round,
  input  logic                offer_alone,
  output logic                outcome_valid,
  output logic [LLID_W-1:0]   outcome_llid,
  output outcome_e            outcome,
  output logic                outcome_round,
  output logic                outcome_short_visit,
  output logic                outcome_backlog,
  output logic                current_round,
  output logic                current_single,
  output logic                round_advance,
  input  logic [LLID_W:0]     ring_count,

  input  logic                shadow_wr_claim,
  input  logic                shadow_wr_en,
  input  logic [LLID_W-1:0]   shadow_wr_llid,
  input  logic [CNT_W-1:0]    shadow_wr_cnt,
  input  logic [NODE_W-1:0]   shadow_wr_tail,

  output logic                drain_valid,
  output logic [LLID_W-1:0]   drain_llid,
  output logic [CNT_W-1:0]    drain_cnt,

  output logic                rd_req,
  output logic                rd_follow,
  output logic [NODE_W-1:0]   rd_node,
  input  logic                rd_gnt,
  input  logic                rd_valid,
  input  logic [NODE_W-1:0]   rd_ret_node,
  input  node_t               rd_desc,
  input  logic [QNT_W+secded_parity(QNT_W)-1:0] rd_quanta_code,
  input  logic [NODE_W-1:0]   rd_link,
  output logic                free_en [2],
  output logic [NODE_W-1:0]   free_node [2],
  output logic                park_en,
  output logic [NODE_W-1:0]   park_node,
  output logic                unpark_en,
  output logic [1:0]          deq_count,

  input  logic [WEIGHT_W-1:0] weight,
  input  logic [PROFILE_W-1:0] pass_profile,
  input  logic [PROFILE_W-1:0] pass_index,
  input  logic [PROFILE_W-1:0] pass_index_read,
  input  logic [PROFILE_W-1:0] pass_index_written,
  input  logic                pass_index_forward,
  input  logic                pass_index_bad,
  input  logic                rec_stall,

  input  logic                profile_rate_wr,
  input  logic                profile_burst_wr,
  input  logic [PROFILE_W-1:0] profile_wr_index,
  input  profile_t            profile_wr_data,
  input  logic                view_req,
  input  logic [PROFILE_W-1:0] view_index,
  output logic                view_taken,
  output profile_t            view,
  output logic                pipe_hold,

  input  logic                readback_start,
  input  logic [LLID_W-1:0]   readback_llid,
  output logic                readback_done,
  output logic [LLID_W-1:0]   readback_done_llid,
  output logic [PROFILE_W-1:0] readback_index,
  output logic                readback_index_bad,
  output logic [28:0]         readback_level,
  output logic [9:0]          readback_stamp,
  output logic                readback_parked,
  output logic                readback_full,

  output grant_t              grant [2],
  output fill_t               fill [2],
  output logic [POS_W-1:0]    horizon,

  output logic                stat_grant_valid,
  output logic [LLID_W-1:0]   stat_grant_llid,
  output logic [1:0]          stat_grant_n,
  output logic [QNT_W:0]      stat_grant_quanta,
  output logic                stat_drop_valid,
  output logic [LLID_W-1:0]   stat_drop_llid,
  output logic [CNT_W-1:0]    stat_drop_n,

  input  logic                scrub_req,
  input  logic                scrub_force,
  input  logic [LLID_W-1:0]   scrub_llid,
  output logic                scrub_take,
  input  logic                link_scrub_req,
  input  logic                link_scrub_force,
  output logic                link_scrub_take,

  output ecc_report_t         ecc_dequeue,
  output ecc_report_t         ecc_shadow,
  output ecc_report_t         ecc_bucket,
  output ecc_report_t         ecc_calendar,
  output logic                late_restamp,

  input  logic                index_landed,
  output logic                release_valid,
  output logic [LLID_W-1:0]   release_llid,
  input  logic                release_taken,
  output logic                park_event,
  output logic [LLID_W:0]     calendar_count,
  output logic                calendar_draining,
  output logic                ecc_corrected,
  output logic                ecc_uncorrectable
);

  // Bucket sizes
  // The level is kept one unit (2^-12 quanta) low, so that a single sum gives
  // both the level after the grants and whether it is still above zero.
  localparam int LEVEL_W      = 29;
  localparam int LEVEL_LOW_W  = 10;
  localparam int LEVEL_HIGH_W = LEVEL_W - LEVEL_LOW_W;
  localparam int STAMP_W      = 10;
  localparam int DELTA_W      = 10;
  localparam int PRODUCT_W    = 30;
  localparam int FRACTION_W   = 12;
  localparam int SUM_W        = 32;
  localparam logic [LEVEL_W-1:0] LEVEL_UNSHAPED = LEVEL_W'((32768 << FRACTION_W) - 1);

  // Offer slots at the head of the scheduler's ring
  localparam int OFFER_SLOTS = 3;

  typedef struct packed {
    logic [STAMP_W-1:0]      stamp;
    logic [LEVEL_HIGH_W-1:0] level_high;
  } bucket_t;

  localparam int BUCKET_W = $bits(bucket_t);
  localparam int BUCKET_P = secded_parity(BUCKET_W);

  // Dequeue table entry
  // With next_valid clear, chain_node is the holder, the last node obtained,
  // whose link is still awaited. It is either the last cached descriptor's
  // node or, with the cache empty, a parked node already granted.
  typedef struct packed {
    logic                 active;
    logic                 parked;
    logic                 head_valid;
    logic [QNT_W-1:0]     head_quanta;
    logic [NODE_W-1:0]    head_node;
    logic                 second_valid;
    logic [QNT_W-1:0]     second_quanta;
    logic [NODE_W-1:0]    second_node;
    logic                 next_valid;
    logic [NODE_W-1:0]    chain_node;
    logic [CNT_W-1:0]     deq_cnt;
    logic [DEFICIT_W-1:0] deficit;
    logic [LEVEL_LOW_W-1:0] level_low;
  } entry_t;

  typedef struct packed {
    logic [CNT_W-1:0]  enq_cnt;
    logic [NODE_W-1:0] tail;
  } shadow_t;

  localparam int ENTRY_W  = $bits(entry_t);
  localparam int ENTRY_P  = secded_parity(ENTRY_W);
  localparam int SHADOW_W = $bits(shadow_t);
  localparam int SHADOW_P = secded_parity(SHADOW_W);
  localparam int SCAN_W   = LLID_W + 1;

  // Signed comparisons on the deficit
  function automatic logic positive(input logic [DEFICIT_W-1:0] value);
    return !value[DEFICIT_W-1] && value != '0;
  endfunction

  // Split the compare at the quanta width and take the low part from the
  // borrow of a subtraction, which maps onto one short carry chain. The sign
  // and high bits join it in the last LUT.
  function automatic logic covers(input logic [DEFICIT_W-1:0] deficit,
                                  input logic [QNT_W-1:0] quanta);
    logic [QNT_W:0] borrow;

    borrow = {1'b0, quanta} - {1'b0, deficit[QNT_W-1:0]};
    return !deficit[DEFICIT_W-1] && (deficit[DEFICIT_W-2:QNT_W] != '0 || borrow[QNT_W]);
  endfunction

  // Horizon a cycle ahead
  // Carry the horizon one cycle ahead of its use, because the channels move
  // their running differences by its step. Form both ends from the same
  // register values, so that a COMMIT_LEAD or WINDOW write reaches them in
  // the same cycle.
  logic [POS_W-1:0] horizon_in;
  logic [POS_W-1:0] far_in;
  logic [POS_W-1:0] horizon_next;
  logic [POS_W-1:0] far_next;
  logic [POS_W-1:0] horizon_now;
  logic [POS_W-1:0] horizon_step;
  logic [POS_W-1:0] far_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      horizon_in      <= '0;
      far_in          <= '0;
      horizon_next    <= '0;
      far_next        <= '0;
      horizon_now     <= '0;
      horizon_step    <= '0;
      far_step        <= '0;
    end else begin
      horizon_in      <= rt_pos + cfg.commit_lead;
      far_in          <= rt_pos + cfg.commit_lead + cfg.window;
      horizon_next    <= horizon_in;
      far_next        <= far_in;
      horizon_now     <= horizon_next;
      horizon_step    <= horizon_in - horizon_next;
      far_step        <= far_in - far_next;
    end
  end

  // Channel enables
  logic enabled;

  always_ff @(posedge clk) begin
    if (rst) enabled <= 1'b0;
    else     enabled <= side_alive && !flushing && !rec_stall;
  end

  // Flush scan
  typedef enum logic [2:0] {
    RUN,
    DRAIN_PIPE,
    SCAN,
    SCAN_TAIL,
    SCAN_DONE
  } state_e;

  state_e            state;
  logic              stopped;
  logic [SCAN_W-1:0] scan_addr;
  logic [2:0]        state_count;
  logic              tables_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= RUN;
      stopped     <= 1'b0;
      scan_addr   <= '0;
      state_count <= '0;
    end else begin
      case (state)
        RUN: begin
          if (flushing) begin
            state       <= DRAIN_PIPE;
            stopped     <= 1'b1;
            state_count <= '0;
          end
        end
        DRAIN_PIPE: begin
          state_count <= state_count + 1'b1;
          if (state_count == 3'd3) begin
            state     <= SCAN;
            scan_addr <= '0;
          end
        end
        SCAN: begin
          scan_addr <= scan_addr + 1'b1;
          if (scan_addr == SCAN_W'(NUM_LLID - 1)) begin
            state       <= SCAN_TAIL;
            state_count <= '0;
          end
        end
        SCAN_TAIL: begin
          state_count <= state_count + 1'b1;
          if (state_count == 3'd3) begin
            state   <= flushing ? SCAN_DONE : RUN;
            stopped <= flushing;
          end
        end
        SCAN_DONE: begin
          if (!flushing) begin
            state   <= RUN;
            stopped <= 1'b0;
          end
        end
        default: begin
          state   <= RUN;
          stopped <= 1'b0;
        end
      endcase
    end
  end

  assign tables_clear = state == SCAN_TAIL && state_count == 3'd3;

  assign grant_scan_done = state == SCAN_DONE;

  // S0: offer and table reads
  // A cycle without an offer carries a merge slot when the chase asks for
  // one, or a fetch pass. Neither grants or reports an outcome, so the
  // scheduler never sees them.
  localparam int CONTEXTS  = 5;
  localparam int CONTEXT_W = $clog2(CONTEXTS);

  logic              s0_take;
  logic              s0_scan;
  logic              s0_merge;
  logic              s0_fetch;
  logic              s0_scrub;
  logic              scrub_first;
  logic              merge_valid;
  logic [LLID_W-1:0] merge_llid;
  logic [LLID_W-1:0] side_llid;
  logic [LLID_W-1:0] read_llid;

  // P: choose the next pass
  logic              view_hold;
  // A scrub no-grant offer takes a cycle without an offer after one without a
  // merge request, or a forced one, which the scheduler has left empty. The
  // choice is made one cycle before S0, so the pass reads its weight and
  // bucket words in time for the refill, and a merge slot asked for in that
  // cycle waits a cycle.
  logic              merge_asked;
  logic              p_scrub;
  logic              p_merge;
  logic              p_fetch;
  logic [LLID_W-1:0] p_llid;
  logic              s0_scrub_chosen;
  logic              s0_merge_chosen;
  logic              s0_fetch_chosen;
  logic [LLID_W-1:0] s0_side_llid;

  always_ff @(posedge clk) begin
    if (rst) merge_asked <= 1'b0;
    else     merge_asked <= merge_valid;
  end

  // P: restamp sweep
  // Every 8 cycles the next LLID in address order falls due. A cycle without
  // an offer or a merge request carries a restamp offer, a no-grant pass. Once
  // two turns are owed, a merge slot also lends its bucket path to the sweep,
  // which refills the LLID's bucket word alone. The sweep never holds the
  // scheduler, because forced restamps starve the merge slots of many
  // backlogged LLIDs.
  logic              restamp_req;
  logic              restamp_behind;
  logic              restamp_first;
  logic              restamp_lent;
  logic              p_restamp;
  logic              p_lend;
  logic              s0_restamp_chosen;
  logic              s0_side_chosen;
  logic              s0_restamp;
  logic [2:0]        restamp_timer;
  logic [3:0]        restamp_owed;
  logic [LLID_W-1:0] restamp_llid;

  assign restamp_req    = restamp_owed != '0;
  assign restamp_behind = restamp_owed[3:1] != '0;
  assign restamp_first  = restamp_req && !merge_valid;

  // P: host read-back, a no-grant pass that takes a free cycle, or holds the
  // scheduler after waiting 16 cycles
  logic              readback_pending;
  logic [LLID_W-1:0] readback_held;
  logic [4:0]        readback_wait;
  logic              readback_hold;
  logic              readback_first;
  logic              p_readback;
  logic              s0_readback_chosen;

  assign readback_hold  = readback_pending && readback_wait[4];
  assign readback_first = readback_pending && (readback_hold || !merge_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_pending <= 1'b0;
      readback_wait    <= '0;
    end else if (readback_start) begin
      readback_pending <= 1'b1;
      readback_wait    <= '0;
    end else if (p_readback) begin
      readback_pending <= 1'b0;
    end else if (readback_pending && !readback_wait[4]) begin
      readback_wait <= readback_wait + 1'b1;
    end
    if (readback_start) readback_held <= readback_llid;
  end

  // P: hold the scheduler for merge requests that have waited 4 cycles, until
  // none is left. An LLID alone on the ring is offered in every cycle and
  // would otherwise keep a parked LLID's context from its merge slot for as
  // long as it stays backlogged.
  logic [2:0] merge_wait;
  logic       merge_hold;

  assign merge_hold = merge_valid && merge_wait[2];

  always_ff @(posedge clk) begin
    if (rst || !merge_valid) merge_wait <= '0;
    else if (!merge_wait[2]) merge_wait <= merge_wait + 1'b1;
  end

  assign pipe_hold = view_hold || readback_hold || merge_hold;

  // Count the turns owed, up to 15
  always_ff @(posedge clk) begin
    logic due;
    logic taken;

    due   = restamp_timer == 3'd7 && restamp_owed != 4'd15;
    taken = p_restamp || p_lend;
    if (rst || flushing) begin
      restamp_timer <= '0;
      restamp_owed  <= '0;
    end else begin
      restamp_timer <= restamp_timer + 1'b1;
      if (due && !taken)      restamp_owed <= restamp_owed + 1'b1;
      else if (!due && taken) restamp_owed <= restamp_owed - 1'b1;
    end
    if (rst) restamp_llid <= '0;
    else if (taken) restamp_llid <= restamp_llid + 1'b1;
  end

  assign scrub_first = scrub_req && (scrub_force || !merge_asked);

  // P: fetch pass
  // A fetch pass is a merge slot for a queued LLID of weight 1 or 2 that
  // also starts its chase, so that the third frame of its next visit is
  // cached by the visit's first offer. It takes a free cycle ahead of a merge
  // request until that request holds the scheduler. Take the entry behind
  // the queue head first, as it has longer to go before its first offer.
  logic              fetch_first;
  logic [LLID_W-1:0] fetch_pick;

  assign fetch_first    = (fetch_valid[0] || fetch_valid[1]) && !merge_hold;
  assign fetch_pick     = fetch_valid[1] ? fetch_llid[1] : fetch_llid[0];
  assign fetch_taken[0] = p_fetch && !fetch_valid[1];
  assign fetch_taken[1] = p_fetch && fetch_valid[1];

  // Choose each pass as if the scheduler left the cycle empty, and gate the
  // choices with offer_next last. The scheduler forms offer_next late, and
  // the keep stops the mapping from moving it back into the choices.
  (* keep *) logic scrub_ready;
  (* keep *) logic restamp_ready;
  (* keep *) logic readback_ready;
  (* keep *) logic merge_ready;
  (* keep *) logic lend_ready;
  (* keep *) logic fetch_ready;

  assign scrub_ready    = state == RUN && !view_hold && scrub_first;
  assign restamp_ready  = state == RUN && !view_hold && !scrub_first && restamp_first;
  assign readback_ready = state == RUN && !view_hold && !scrub_first && !restamp_first
                          && readback_first;
  assign merge_ready    = state == RUN && !view_hold && merge_valid && !scrub_first
                          && !restamp_first && !readback_first && !fetch_first;
  assign lend_ready     = merge_ready && restamp_behind;
  assign fetch_ready    = state == RUN && !view_hold && fetch_first && !scrub_first
                          && !restamp_first && !readback_first;

  assign p_scrub     = !offer_next && scrub_ready;
  assign p_restamp   = !offer_next && restamp_ready;
  assign p_readback  = !offer_next && readback_ready;
  assign p_merge     = !offer_next && merge_ready;
  assign p_lend      = !offer_next && lend_ready;
  assign p_fetch     = !offer_next && fetch_ready;
  assign scrub_take  = p_scrub;

  // Read the weight and bucket words of the sweep's LLID on a lent merge slot
  assign restamp_lent = restamp_behind && merge_valid && !readback_first && !fetch_first;
  assign pass_llid    = scrub_first ? scrub_llid : (restamp_first || restamp_lent) ? restamp_llid
                        : readback_first ? readback_held : fetch_first ? fetch_pick : merge_llid;
  assign p_llid       = offer_next ? offer_next_llid : pass_llid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_scrub_chosen    <= 1'b0;
      s0_merge_chosen    <= 1'b0;
      s0_fetch_chosen    <= 1'b0;
      s0_restamp_chosen  <= 1'b0;
      s0_readback_chosen <= 1'b0;
      s0_side_chosen     <= 1'b0;
    end else begin
      s0_scrub_chosen    <= p_scrub;
      s0_merge_chosen    <= p_merge;
      s0_fetch_chosen    <= p_fetch;
      s0_restamp_chosen  <= p_restamp || p_readback;
      s0_readback_chosen <= p_readback;
      s0_side_chosen     <= p_scrub || p_merge || p_fetch || p_restamp || p_readback;
    end
    s0_side_llid <= p_lend ? merge_llid : pass_llid;
  end

  // S0 to S3: carry the sweep's LLID on a lent bucket path
  logic              s0_lent;
  logic [LLID_W-1:0] s0_lent_llid;
  logic              s1_lent;
  logic [LLID_W-1:0] s1_lent_llid;
  logic              s1_lent_due;
  logic              s2_lent;
  logic              s2_lent_write;
  logic [LLID_W-1:0] s2_lent_llid;
  logic              s3_lent;
  logic              s3_lent_write;
  logic [LLID_W-1:0] s3_lent_llid;
  logic              s4_lent;
  logic              s4_lent_write;
  logic [LLID_W-1:0] s4_lent_llid;

  always_ff @(posedge clk) begin
    if (rst) s0_lent <= 1'b0;
    else     s0_lent <= p_lend;
    s0_lent_llid <= restamp_llid;
  end

  assign s0_take    = state == RUN && offer_valid;
  assign s0_scan    = state == SCAN;
  assign s0_scrub   = state == RUN && s0_scrub_chosen;
  assign s0_merge   = state == RUN && s0_merge_chosen;
  assign s0_fetch   = state == RUN && s0_fetch_chosen;
  assign s0_restamp = state == RUN && s0_restamp_chosen;
  assign side_llid = s0_scan ? scan_addr[LLID_W-1:0] : s0_side_llid;
  assign read_llid = (s0_scan || !offer_valid) ? side_llid : offer.llid;

  logic [ENTRY_P+ENTRY_W-1:0]   entry_rd;
  logic [SHADOW_P+SHADOW_W-1:0] shadow_rd;

  logic                         entry_wr_en;
  logic [LLID_W-1:0]            entry_wr_addr;
  logic [ENTRY_P+ENTRY_W-1:0]   entry_wr_data;
  logic                         shadow_port_en;
  logic                         shadow_port_write;
  logic [LLID_W-1:0]            shadow_port_addr;
  shadow_t                      shadow_port_data;
  logic [SHADOW_P+SHADOW_W-1:0] shadow_port_code;

  sdp_ram #(
    .WIDTH (ENTRY_P + ENTRY_W),
    .DEPTH (NUM_LLID)
  ) u_dequeue_table (
    .clk     (clk),
    .wr_en   (entry_wr_en),
    .wr_addr (entry_wr_addr),
    .wr_data (entry_wr_data),
    .rd_en   (1'b1),
    .rd_addr (read_llid),
    .rd_data (entry_rd)
  );

  sdp_ram #(
    .WIDTH (SHADOW_P + SHADOW_W),
    .DEPTH (NUM_LLID)
  ) u_shadow_table (
    .clk     (clk),
    .wr_en   (shadow_port_write),
    .wr_addr (shadow_port_addr),
    .wr_data (shadow_port_code),
    .rd_en   (1'b1),
    .rd_addr (read_llid),
    .rd_data (shadow_rd)
  );

  // S0: profile of the pass
  // The host view of a profile takes the read port in a cycle without a
  // pass, and asks the scheduler for one after waiting 16 cycles.
  logic                 s0_pass;
  logic [PROFILE_W-1:0] profile_index;
  profile_t             profile_rd;
  logic [4:0]           view_wait;

  // Read the raw index and zero a failed one's profile at S1, as profile 0
  // reads. This keeps the index check off the table's read address.
  logic s0_index_zeroed;

  // Select the index from registers, so that the weight table's output
  // reaches the profile table's read address through one LUT. The keeps
  // stop synthesis from sharing the scheduler's forwarding select instead.
  (* keep *) logic                 profile_from_ram;
  (* keep *) logic [PROFILE_W-1:0] profile_other;

  // Form the pass flag from a copy of the run state and one flag for every
  // pass but an offer, so that it takes one LUT ahead of the read address
  assign s0_pass          = !stopped && (offer_valid || s0_side_chosen);
  assign profile_from_ram = s0_pass && !pass_index_forward;
  assign profile_other    = s0_pass ? pass_index_written : view_index;
  assign profile_index    = profile_from_ram ? pass_index_read : profile_other;
  assign s0_index_zeroed = s0_pass && pass_index_bad;

  profile_table u_profiles (
    .clk         (clk),
    .rate_wr_en  (profile_rate_wr),
    .burst_wr_en (profile_burst_wr),
    .wr_index    (profile_wr_index),
    .wr_data     (profile_wr_data),
    .rd_index    (profile_index),
    .rd_data     (profile_rd)
  );

  assign view_hold = view_req && view_wait[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      view_taken <= 1'b0;
      view_wait  <= '0;
      view       <= '0;
    end else begin
      view_taken <= view_req && !s0_pass;
      if (!view_req || !s0_pass) view_wait <= '0;
      else if (!view_wait[4])    view_wait <= view_wait + 1'b1;
      if (view_req && !s0_pass) view <= profile_rd;
    end
  end

  // P: bucket table, read one cycle ahead of the dequeue table
  logic [BUCKET_P+BUCKET_W-1:0] bucket_rd;
  logic                         bucket_wr_en;
  logic [LLID_W-1:0]            bucket_wr_addr;
  logic [BUCKET_P+BUCKET_W-1:0] bucket_wr_data;

  sdp_ram #(
    .WIDTH (BUCKET_P + BUCKET_W),
    .DEPTH (NUM_LLID)
  ) u_bucket_table (
    .clk     (clk),
    .wr_en   (bucket_wr_en),
    .wr_addr (bucket_wr_addr),
    .wr_data (bucket_wr_data),
    .rd_en   (1'b1),
    .rd_addr (p_llid),
    .rd_data (bucket_rd)
  );

  // S0: elapsed ticks from the raw stamp
  // A tick is 128 real-time quanta, and the elapsed time saturates at 768
  // ticks, which only a late restamp sweep reaches.
  logic [STAMP_W-1:0] stamp_now;
  logic [DELTA_W-1:0] delta_raw;
  logic               delta_late;

  assign stamp_now  = rt_pos[7 +: STAMP_W];
  assign delta_raw  = stamp_now - bucket_rd[BUCKET_W-1 -: STAMP_W];
  assign delta_late = delta_raw[DELTA_W-1:DELTA_W-2] == 2'b11;

  // S1 registers of the refill, R and delta in the multipliers' input registers
  logic [RATE_W-1:0]            s1_rate;
  logic [DELTA_W-1:0]           s1_delta;
  logic [BURST_W-1:0]           s1_burst;
  logic [EXPONENT_W-1:0]        s1_exponent;
  logic [MANTISSA_W-1:0]        s1_mantissa;
  logic                         s1_shaped;
  logic                         s1_late;
  logic [STAMP_W-1:0]           s1_stamp_now;
  logic [BUCKET_P+BUCKET_W-1:0] s1_bucket_code;

  always_ff @(posedge clk) begin
    if (rst) s1_lent <= 1'b0;
    else     s1_lent <= s0_lent && state == RUN;
    s1_lent_due  <= delta_raw[9] || (delta_raw[8] && delta_raw[7]);
    s1_lent_llid <= s0_lent_llid;
  end

  always_ff @(posedge clk) begin
    s1_rate        <= s0_index_zeroed ? '0 : profile_rd.rate;
    s1_delta       <= delta_late ? DELTA_W'(768) : delta_raw;
    s1_burst       <= s0_index_zeroed ? '0 : profile_rd.burst;
    s1_exponent    <= s0_index_zeroed ? '0 : profile_rd.exponent;
    s1_mantissa    <= s0_index_zeroed ? '0 : profile_rd.mantissa;
    s1_shaped      <= pass_profile != '0;
    s1_late        <= delta_late;
    s1_stamp_now   <= stamp_now;
    s1_bucket_code <= bucket_rd;
  end

  // S1 and S2: what a read-back reports
  logic                 s1_readback;
  logic [PROFILE_W-1:0] s1_index;
  logic                 s1_index_bad;
  logic                 s2_readback;
  logic [PROFILE_W-1:0] s2_index;
  logic                 s2_index_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_readback <= 1'b0;
      s2_readback <= 1'b0;
    end else begin
      s1_readback <= state == RUN && s0_readback_chosen;
      s2_readback <= s1_readback;
    end
    s1_index     <= pass_index;
    s1_index_bad <= pass_index_bad;
    s2_index     <= s1_index;
    s2_index_bad <= s1_index_bad;
  end

  // S0: look up which entries were written since the last clear
  // The answers come a cycle after the read address, in S1.
  logic s1_entry_fresh;
  logic s1_shadow_fresh;

  // Clear both tables in one cycle at reset and after the flush scan, so that
  // enqueue may write the shadow from the first cycle after reset.
  grant_fresh u_entry_fresh (
    .clk       (clk),
    .rst       (rst),
    .clear     (tables_clear),
    .set_en    (entry_wr_en),
    .set_llid  (entry_wr_addr),
    .read_llid (read_llid),
    .fresh     (s1_entry_fresh)
  );

  grant_fresh u_shadow_fresh (
    .clk       (clk),
    .rst       (rst),
    .clear     (tables_clear),
    .set_en    (shadow_port_write),
    .set_llid  (shadow_port_addr),
    .read_llid (read_llid),
    .fresh     (s1_shadow_fresh)
  );

  // S1 registers
  logic              s1_valid;
  logic              s1_scan;
  logic              s1_merge;
  logic              s1_fetch;
  logic              s1_scrub;
  logic              s1_restamp;
  logic [LLID_W-1:0] s1_llid;
  join_kind_e        s1_kind;
  logic [QNT_W-1:0]  s1_quanta;
  logic [NODE_W-1:0] s1_node;
  logic              s1_round_offer;
  logic              s1_alone;
  logic              s1_few;
  logic              s1_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid   <= 1'b0;
      s1_scan    <= 1'b0;
      s1_merge   <= 1'b0;
      s1_fetch   <= 1'b0;
      s1_scrub   <= 1'b0;
      s1_restamp <= 1'b0;
    end else begin
      s1_valid   <= s0_take || s0_scan || s0_merge || s0_fetch || s0_scrub || s0_restamp;
      s1_scan    <= s0_scan;
      s1_merge   <= s0_merge || s0_fetch || s0_scrub || s0_restamp;
      s1_fetch   <= s0_fetch;
      s1_scrub   <= s0_scrub;
      s1_restamp <= s0_restamp;
    end
    s1_llid         <= read_llid;
    s1_kind         <= (s0_scan || !offer_valid) ? JOIN_NONE : offer.join_kind;
    s1_round_offer  <= offer_round;
    s1_alone        <= offer_alone;
    s1_few          <= ring_count <= (LLID_W + 1)'(OFFER_SLOTS);
    s1_pair         <= ring_count <= (LLID_W + 1)'(2);
    s1_quanta       <= offer.quanta;
    s1_node         <= offer.node;
  end

  // Later stages, declared here for forwarding
  logic               s2_valid;
  logic               s2_scan;
  logic               s2_merge;
  logic               s2_fetch;
  logic               s2_scrub;
  logic               s2_restamp;
  logic               s2_offer;
  logic [LLID_W-1:0]  s2_llid;
  logic               s3_valid;
  logic               s3_scan;
  logic               s3_chase;
  logic [LLID_W-1:0]  s3_llid;
  entry_t             s3_entry;
  logic [ENTRY_P-1:0] s3_parity;
  logic               s3_bad;
  logic               s3_positive;
  logic               s4_valid;
  logic [LLID_W-1:0]  s4_llid;
  entry_t             s4_entry;
  logic [ENTRY_P-1:0] s4_parity;
  logic               s4_bad;
  logic               s4_positive;
  logic [LEVEL_W-1:0] s3_level;
  logic [STAMP_W-1:0] s3_stamp;
  logic               s3_shaped;
  logic [EXPONENT_W-1:0] s3_exponent;
  logic [MANTISSA_W-1:0] s3_mantissa;
  logic               s3_bucket_above;
  bucket_t            s3_bucket;
  bucket_t            s4_bucket;
  logic               s5_valid;
  logic [LLID_W-1:0]  s5_llid;
  bucket_t            s5_bucket;
  logic               s3_round_known;
  logic               s3_round;
  logic               s3_weight_covers;
  logic               s3_few;
  logic               s3_pair;
  logic               s3_wide;
  logic               s3_spent;
  logic               s3_far;
  logic               s3_ahead;
  logic               s4_round_known;
  logic               s4_round;

  // S0: match the read with the write-backs it will miss
  // The matches are registered, so that the forwarding muxes ahead of the S1
  // refill sum are driven from flops instead of from compares on s1_llid.
  logic s1_entry_hit3;
  logic s1_entry_hit4;
  logic s1_bucket_hit3;
  logic s1_bucket_hit4;
  logic s1_bucket_hit5;

  always_ff @(posedge clk) begin
    logic lent;
    logic match3;
    logic match4;
    logic match5;

    lent   = s0_lent && state == RUN;
    match3 = s2_valid && !s2_scan && s2_llid == read_llid;
    match4 = entry_wr_en && s3_llid == read_llid;
    match5 = s4_lent ? s4_lent_write && s4_lent_llid == read_llid
                     : s4_valid && s4_llid == read_llid;
    if (rst) begin
      s1_entry_hit3  <= 1'b0;
      s1_entry_hit4  <= 1'b0;
      s1_bucket_hit3 <= 1'b0;
      s1_bucket_hit4 <= 1'b0;
      s1_bucket_hit5 <= 1'b0;
    end else begin
      s1_entry_hit3  <= match3;
      s1_entry_hit4  <= match4;
      s1_bucket_hit3 <= !lent && !s2_lent && match3;
      s1_bucket_hit4 <= !lent && !s3_lent && match4;
      s1_bucket_hit5 <= !lent && match5;
    end
  end

`ifndef SYNTHESIS
  // Check the registered matches and pass flag against the terms they replace
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (stopped == (state != RUN)
              && s0_pass == (s0_take || s0_merge || s0_fetch || s0_scrub || s0_restamp))
        else $error("grant_pipe: pass flag wrong");
      assert (s1_entry_hit3 == (entry_wr_en && s3_llid == s1_llid)
              && s1_entry_hit4 == (s4_valid && s4_llid == s1_llid))
        else $error("grant_pipe: entry forwarding match of llid %0d wrong", s1_llid);
      assert (s1_bucket_hit3 == (!s1_lent && entry_wr_en && !s3_lent && s3_llid == s1_llid)
              && s1_bucket_hit4 == (!s1_lent && s4_valid && !s4_lent && s4_llid == s1_llid)
              && s1_bucket_hit5 == (!s1_lent && s5_valid && s5_llid == s1_llid))
        else $error("grant_pipe: bucket forwarding match of llid %0d wrong", s1_llid);
    end
  end
`endif

  // S1: check the raw words
  // Only the recomputed check bits are compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_P+ENTRY_W-1:0]   entry_recode;
  logic [SHADOW_P+SHADOW_W-1:0] shadow_recode;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_enc #(.DATA_W(ENTRY_W)) u_entry_check (
    .data (entry_rd[ENTRY_W-1:0]),
    .code (entry_recode)
  );

  secded_enc #(.DATA_W(SHADOW_W)) u_shadow_check (
    .data (shadow_rd[SHADOW_W-1:0]),
    .code (shadow_recode)
  );

  // S1: forward writes the read missed
  // A read misses the write-backs of the three offers ahead of it. The one
  // just ahead is forwarded in S2, the two before it here.
  entry_t             s1_entry;
  logic [ENTRY_P-1:0] s1_parity;
  logic [ENTRY_P-2:0] s1_syndrome;
  logic               s1_check;
  logic               s1_forwarded_bad;
  logic               s1_positive;
  logic               s1_covers;
  shadow_t            s1_shadow;
  logic [SHADOW_P-2:0] s1_shadow_syndrome;
  logic               s1_shadow_check;
  logic               s1_shadow_parity_error;
  logic               s1_ahead;
  logic               s1_round_known;
  logic               s1_round;

  logic              shadow_prev_en;
  logic [LLID_W-1:0] shadow_prev_addr;
  shadow_t           shadow_prev_data;

  // Take the deficit tests on each source, ahead of the mux. The tests are
  // kept as nets of their own, because synthesis would otherwise share one
  // comparator behind the mux, after the RAM.
  entry_t            raw;
  (* keep *) logic   raw_covers;
  (* keep *) logic   s3_covers;
  logic              s4_covers;

  // Fold the overall parity of the dequeue word in four kept parts, so that
  // the tree after the RAM stays three levels deep and is finished in S2
  localparam int PART_W = (ENTRY_P + ENTRY_W + 3) / 4;

  (* keep *) logic [3:0] s1_parity_parts;

  always_comb begin
    logic [4*PART_W-1:0] padded;

    padded = (4 * PART_W)'(entry_rd);
    for (int part = 0; part < 4; part++) s1_parity_parts[part] = ^padded[part*PART_W +: PART_W];
  end

  assign raw        = entry_t'(entry_rd[ENTRY_W-1:0]);
  assign raw_covers = covers(raw.deficit, raw.head_quanta);
  assign s3_covers  = covers(s3_entry.deficit, s3_entry.head_quanta);

  always_comb begin
    logic hit3;
    logic hit4;
    logic live;
    logic prev;

    hit3 = s1_entry_hit3;
    hit4 = s1_entry_hit4;
    if (hit3) begin
      s1_entry    = s3_entry;
      s1_parity   = s3_parity;
      s1_positive = s3_positive;
      s1_covers   = s3_covers;
    end else if (hit4) begin
      s1_entry    = s4_entry;
      s1_parity   = s4_parity;
      s1_positive = s4_positive;
      s1_covers   = s4_covers;
    end else if (s1_entry_fresh) begin
      s1_entry    = raw;
      s1_parity   = entry_rd[ENTRY_P+ENTRY_W-1:ENTRY_W];
      s1_positive = positive(raw.deficit);
      s1_covers   = raw_covers;
    end else begin
      s1_entry    = '0;
      s1_parity   = '0;
      s1_positive = 1'b0;
      s1_covers   = 1'b0;
    end

    // Form the Hamming syndrome, tested in S2
    // A flip of the overall parity bit alone leaves the data intact, so that
    // bit is left to the decoder, and the test of the syndrome waits for S2 to
    // keep this stage short after the RAM.
    s1_syndrome      = entry_recode[ENTRY_P+ENTRY_W-2:ENTRY_W]
                       ^ entry_rd[ENTRY_P+ENTRY_W-2:ENTRY_W];
    s1_check         = !hit3 && !hit4 && s1_entry_fresh;
    s1_forwarded_bad = hit3 ? s3_bad : hit4 && s4_bad;

    // Take the round from the offers ahead, which the scheduler has not yet seen
    s1_round_known = hit3 ? s3_round_known : hit4 && s4_round_known;
    s1_round       = hit3 ? s3_round : s4_round;

    live = shadow_port_en && shadow_port_addr == s1_llid;
    prev = shadow_prev_en && shadow_prev_addr == s1_llid;
    if (live)                 s1_shadow = shadow_port_data;
    else if (prev)            s1_shadow = shadow_prev_data;
    else if (s1_shadow_fresh) s1_shadow = shadow_t'(shadow_rd[SHADOW_W-1:0]);
    else                      s1_shadow = '0;
    s1_shadow_syndrome = shadow_recode[SHADOW_P+SHADOW_W-2:SHADOW_W]
                         ^ shadow_rd[SHADOW_P+SHADOW_W-2:SHADOW_W];
    s1_shadow_parity_error = ^shadow_rd;
    s1_shadow_check    = !live && !prev && s1_shadow_fresh;

    s1_ahead = s1_valid && s2_valid && !s2_scan && s1_llid == s2_llid;
  end

  // S1: refill product
  // R is split at bit 10, so each product fits one MULT18X18D.
  logic [RATE_W-10+DELTA_W-1:0] product_high;
  logic [10+DELTA_W-1:0]        product_low;
  logic [PRODUCT_W-1:0]         s1_product;

  assign product_high = s1_rate[RATE_W-1:10] * s1_delta;
  assign product_low  = s1_rate[9:0] * s1_delta;
  assign s1_product   = (PRODUCT_W'(product_high) << 10) + PRODUCT_W'(product_low);

  // S1: correct the bucket word and forward the write-backs it missed
  // The bucket is read a cycle ahead of the dequeue entry, so it misses one
  // write-back more, which S5 keeps. An entry not written since the last
  // clear has a full bucket.
  bucket_t            bucket_fixed;
  logic               bucket_corrected;
  logic               bucket_uncorrectable;
  bucket_t            s1_bucket;
  logic               s1_bucket_forwarded;
  logic [STAMP_W-1:0] s1_stamp_raw;

  secded_dec #(.DATA_W(BUCKET_W)) u_bucket_check (
    .code          (s1_bucket_code),
    .data          (bucket_fixed),
    .corrected     (bucket_corrected),
    .uncorrectable (bucket_uncorrectable)
  );

  assign s1_stamp_raw = s1_bucket_code[BUCKET_W-1 -: STAMP_W];

  // Skip the lent slots in S3 and S4, whose bucket registers hold the sweep's
  // word. S5 carries the LLID whose bucket was written, so a sweep write made
  // in the cycle of this read is forwarded, because a read that meets a write
  // of its address on the other port is not relied on. The sweep itself takes
  // the word as read.
  always_comb begin
    if (s1_bucket_hit3)      s1_bucket = s3_bucket;
    else if (s1_bucket_hit4) s1_bucket = s4_bucket;
    else if (s1_bucket_hit5) s1_bucket = s5_bucket;
    else                     s1_bucket = bucket_fixed;
    s1_bucket_forwarded = s1_bucket_hit3 || s1_bucket_hit4 || s1_bucket_hit5;
  end

  // S1: scale the weight to quanta
  // A weight counts 32 quanta and is clamped to 1..1023, so the signed deficit
  // cannot wrap and even the smallest weight costs at most one visit per 32
  // quanta of frame, which keeps the offer rate above what the channels carry.
  logic [DEFICIT_W-1:0] weight_clamped;

  always_comb begin
    if (weight == '0)             weight_clamped = DEFICIT_W'(32);
    else if (weight > 16'd1023)   weight_clamped = DEFICIT_W'(1023 * 32);
    else                          weight_clamped = DEFICIT_W'({weight[9:0], 5'd0});
  end

  // S2 registers
  join_kind_e          s2_kind;
  logic [QNT_W-1:0]    s2_join_quanta;
  logic [NODE_W-1:0]   s2_join_node;
  entry_t              s2_entry;
  logic [ENTRY_P-1:0]  s2_parity;
  logic                s2_bad;
  logic [ENTRY_P-2:0]  s2_syndrome;
  logic [3:0]          s2_parity_parts;
  logic                s2_parity_error;
  logic                s2_check;
  logic                s2_forwarded_bad;
  logic                s2_ahead;
  logic                s2_look_ahead;
  shadow_t             s2_shadow;
  logic                s2_shadow_bad;
  logic [SHADOW_P-2:0] s2_shadow_syndrome;
  logic                s2_shadow_parity_error;
  logic                s2_shadow_check;
  logic [DEFICIT_W-1:0] s2_weight;
  logic                s2_positive;
  logic                s2_covers;
  logic                s2_round_known;
  logic                s2_round;
  logic                s2_alone;
  logic                s2_few;
  logic                s2_pair;
  logic                s2_chased_few;
  logic                s2_chased_far;
  logic                s2_wait_read;

  // Fields with the join already applied, and where each comes from
  logic                 s2_joined;
  logic                 s2_head_valid;
  logic [QNT_W-1:0]     s2_head_quanta;
  logic [NODE_W-1:0]    s2_head_node;
  logic                 s2_second_valid;
  logic [DEFICIT_W-1:0] s2_deficit;
  logic                 s2_cache_ahead;
  logic                 s2_deficit_ahead;

  always_ff @(posedge clk) begin
    logic first_join;
    logic joining;

    first_join = s1_kind == JOIN_FIRST;
    joining   = s1_kind != JOIN_NONE;

    if (rst) begin
      s2_valid <= 1'b0;
      s2_scan  <= 1'b0;
      s2_merge <= 1'b0;
      s2_fetch <= 1'b0;
      s2_scrub <= 1'b0;
      s2_restamp <= 1'b0;
      s2_offer <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_scan  <= s1_scan;
      s2_merge <= s1_merge;
      s2_fetch <= s1_fetch;
      s2_scrub <= s1_scrub;
      s2_restamp <= s1_restamp;
      s2_offer <= s1_valid && !s1_scan && !s1_merge;
    end
    s2_joined        <= joining;
    s2_head_valid    <= first_join || s1_entry.head_valid;
    s2_head_quanta   <= first_join ? s1_quanta : s1_entry.head_quanta;
    s2_head_node     <= first_join ? s1_node : s1_entry.head_node;
    s2_second_valid  <= !first_join && s1_entry.second_valid;
    s2_deficit       <= joining ? weight_clamped : s1_entry.deficit;
    s2_cache_ahead   <= s1_ahead && !first_join;
    s2_deficit_ahead <= s1_ahead && !joining;
    s2_llid          <= s1_llid;
    s2_kind          <= s1_kind;
    s2_join_quanta   <= s1_quanta;
    s2_join_node     <= s1_node;
    s2_entry         <= s1_entry;
    s2_parity        <= s1_parity;
    s2_syndrome      <= s1_syndrome;
    s2_parity_parts  <= s1_parity_parts;
    s2_check         <= s1_check;
    s2_forwarded_bad <= s1_forwarded_bad;
    s2_ahead         <= s1_ahead;
    s2_shadow        <= s1_shadow;
    s2_shadow_syndrome <= s1_shadow_syndrome;
    s2_shadow_check    <= s1_shadow_check;
    s2_shadow_parity_error <= s1_shadow_parity_error;
    s2_positive      <= joining || s1_positive;
    s2_covers        <= s1_covers;
    s2_weight        <= s1_merge ? '0 : weight_clamped;
    s2_round_known   <= s1_round_known || (s1_valid && !s1_scan && !s1_merge);
    s2_round         <= s1_round_known ? s1_round : s1_round_offer;
    s2_alone         <= s1_alone;
    s2_few           <= s1_few;
    s2_pair          <= s1_pair;
    s2_wait_read     <= !joining && weight_clamped <= DEFICIT_W'(64) && !queue_current;
    s2_chased_few    <= s1_valid && s3_chase && s3_wide && s3_llid == s1_llid;
    s2_chased_far    <= s1_valid && s3_chase && s3_far && s3_llid == s1_llid;
  end

  // S2: copy the forwarding flag for the chase lookup
  // The original drives every forwarding mux and is placed away from the
  // chase. The reset keeps synthesis from merging the two flops.
  always_ff @(posedge clk) begin
    if (rst) s2_look_ahead <= 1'b0;
    else     s2_look_ahead <= s1_ahead;
  end

  // Sums of three words through one row of full adders and one carry chain
  typedef logic [SUM_W-1:0] sum_t;

  localparam int WHOLE_W = SUM_W - FRACTION_W;
  localparam int LEAST_W = LEVEL_W - FRACTION_W + 1;

  typedef logic [WHOLE_W-1:0] whole_t;
  typedef logic [LEAST_W-1:0] least_t;

  function automatic sum_t majority(input sum_t a, input sum_t b, input sum_t c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Reduce three words, the carry word's free low bit taking a carry in
  function automatic sum_t sum3(input sum_t a, input sum_t b, input sum_t c,
                                input logic carry_in);
    sum_t carry;

    carry = {majority(a, b, c)[SUM_W-2:0], carry_in};
    return (a ^ b ^ c) + carry;
  endfunction

  // S1: add the refill to the level, and find whether it can be trusted
  // A forwarded bucket whose stamp moved since the raw read, a bucket word
  // with a non-zero syndrome, an unwritten bucket and an offer that finds the
  // LLID parked take no refill. S2 picks the sum or the level alone, and
  // handles the pass just ahead itself.
  logic               s1_full;
  logic               s1_trusted;
  logic [BURST_W-1:0] s1_burst_less;
  logic [LEVEL_W-1:0] s1_level;
  logic [LEVEL_W-1:0] s1_level_stored;
  sum_t               s1_total;

  // The sum is taken on the stored level even for a full bucket, because S2
  // uses it only with a trusted refill, which a full bucket never has. This
  // keeps the entry map's late answer out of the carry chain.
  always_comb begin
    s1_full    = !s1_entry_fresh && !s1_bucket_forwarded && !s1_lent;
    s1_trusted = s1_shaped && !s1_full
                 && !(!s1_bucket_forwarded && (bucket_corrected || bucket_uncorrectable))
                 && !(s1_bucket_forwarded && s1_bucket.stamp != s1_stamp_raw)
                 && !(s1_valid && !s1_scan && !s1_merge && s1_entry.parked
                      && s1_kind != JOIN_RELEASE);
    s1_burst_less = s1_burst - 1'b1;
    s1_level_stored = {s1_bucket.level_high, s1_lent ? '0 : s1_entry.level_low};
    s1_level   = s1_full ? {(LEVEL_W - FRACTION_W)'(s1_burst_less), {FRACTION_W{1'b1}}}
                         : s1_level_stored;
    s1_total   = sum3(SUM_W'($signed(s1_level_stored)), SUM_W'(product_high) << 10,
                      SUM_W'(product_low), 1'b0);
  end

  // S1: drop the sweep's write if a pass writes that bucket between the
  // sweep's read and its write, because the word would undo the pass. Passes
  // that read it later refill from the older word and write after the sweep.
  logic lent_clash;
  logic s2_bucket_ahead;
  logic s2_lent_ahead;

  assign lent_clash = (s2_valid && !s2_scan && !s2_lent && s2_llid == s1_lent_llid)
                      || (entry_wr_en && !s3_lent && s3_llid == s1_lent_llid)
                      || (s4_valid && !s4_lent && s4_llid == s1_lent_llid)
                      || (s5_valid && s5_llid == s1_lent_llid);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lent         <= 1'b0;
      s2_lent_write   <= 1'b0;
      s2_bucket_ahead <= 1'b0;
      s2_lent_ahead   <= 1'b0;
    end else begin
      s2_lent         <= s1_lent;
      s2_lent_write   <= s1_lent && s1_lent_due && !lent_clash && !bucket_corrected
                         && !bucket_uncorrectable;
      s2_bucket_ahead <= s1_ahead && !s1_lent && !s2_lent;
      s2_lent_ahead   <= s1_ahead && (s1_lent || s2_lent);
    end
    s2_lent_llid <= s1_lent_llid;
  end

  // S2 registers of the bucket
  logic [PRODUCT_W-1:0] s2_product;
  logic [LEVEL_W-1:0]   s2_level;
  logic [STAMP_W-1:0]   s2_stamp;
  logic [STAMP_W-1:0]   s2_stamp_now;
  logic [BURST_W-1:0]   s2_burst_less;
  logic [EXPONENT_W-1:0] s2_exponent;
  logic [MANTISSA_W-1:0] s2_mantissa;
  logic                 s2_shaped;
  logic                 s2_bucket_full;
  logic                 s2_bucket_fix;
  logic                 s2_bucket_lost;
  logic                 s2_late;
  logic                 s2_trusted;
  sum_t                 s2_total;
  logic                 link_lost;
  logic [STAMP_W-1:0]   stamp_written;

  always_ff @(posedge clk) begin
    logic full;

    full = s1_full;
    s2_product      <= s1_product;
    s2_level        <= s1_level;
    s2_trusted      <= s1_trusted;
    s2_total        <= s1_total;
    s2_stamp        <= s1_bucket.stamp;
    s2_stamp_now    <= s1_stamp_now;
    s2_burst_less   <= s1_burst_less;
    s2_exponent     <= s1_exponent;
    s2_mantissa     <= s1_mantissa;
    s2_shaped       <= s1_shaped;
    s2_bucket_full  <= full;
    s2_bucket_fix   <= !full && !s1_bucket_forwarded && !s1_lent && bucket_corrected;
    s2_bucket_lost  <= !full && !s1_bucket_forwarded && !s1_lent && bucket_uncorrectable;
    s2_late         <= s1_late;
  end

  // S2: test the syndromes
  assign s2_bad        = s2_forwarded_bad || (s2_check && s2_syndrome != '0);
  assign s2_shadow_bad = s2_shadow_check && s2_shadow_syndrome != '0;

  // S2: pick the entry
  entry_t             base;
  logic               base_bad;
  logic [ENTRY_P-1:0] base_parity;
  logic               event_seen;

  assign base        = s2_ahead ? s3_entry : s2_entry;
  assign base_bad    = s2_ahead ? s3_bad : s2_bad;
  assign base_parity = s2_ahead ? s3_parity : s2_parity;
  assign event_seen  = base_bad || s2_shadow_bad || flushing || s2_bucket_lost;

  // S2: correct, off the loop
  // The syndromes and overall parities are formed from the raw words in S1,
  // so S2 only decodes them. A forwarded word is corrected only if its raw
  // read was, and a forwarded bad word is always one already found lost.
  entry_t  entry_fixed;
  logic    entry_fix_seen;
  logic    entry_fix_fail;
  shadow_t shadow_fixed;
  logic    shadow_fix_seen;
  logic    shadow_fix_fail;
  logic    entry_lost;
  logic    shadow_lost;

  assign s2_parity_error = ^s2_parity_parts;

  for (genvar j = 0; j < ENTRY_W; j++) begin : g_entry_flip
    localparam logic [ENTRY_P-2:0] POSITION = (ENTRY_P - 1)'(secded_position(j));
    assign entry_fixed[j] = s2_entry[j] ^ (s2_parity_error && s2_syndrome == POSITION);
  end

  for (genvar j = 0; j < SHADOW_W; j++) begin : g_shadow_flip
    localparam logic [SHADOW_P-2:0] POSITION = (SHADOW_P - 1)'(secded_position(j));
    assign shadow_fixed[j] = s2_shadow[j] ^ (s2_shadow_parity_error && s2_shadow_syndrome == POSITION);
  end

  always_comb begin
    logic entry_single;
    logic shadow_single;

    // A syndrome past the last codeword position cannot come from one flip
    entry_single    = ENTRY_P'(s2_syndrome) <= ENTRY_P'(ENTRY_W + ENTRY_P - 1);
    shadow_single   = SHADOW_P'(s2_shadow_syndrome) <= SHADOW_P'(SHADOW_W + SHADOW_P - 1);
    entry_fix_seen  = s2_check && s2_parity_error && entry_single;
    entry_fix_fail  = !s2_check || (s2_parity_error ? !entry_single : s2_syndrome != '0);
    shadow_fix_seen = s2_shadow_parity_error && shadow_single;
    shadow_fix_fail = s2_shadow_parity_error ? !shadow_single : s2_shadow_syndrome != '0;
  end

  assign entry_lost  = s2_ahead ? s3_bad : s2_bad && entry_fix_fail;
  assign shadow_lost = s2_shadow_bad && shadow_fix_fail;

  // S2: predicates, taken on each source before the forwarding mux
  logic raw_queued_0;
  logic raw_queued_1;
  logic raw_queued_2;
  logic raw_read_ahead;
  logic ahead_covers;
  logic ahead_queued_0;
  logic ahead_queued_1;
  logic ahead_queued_2;
  logic ahead_read_ahead;
  logic raw_queued_short;
  logic ahead_queued_short;
  logic start_covers;
  logic release_covers;

  always_comb begin
    logic [CNT_W-1:0] raw_queued;
    logic [CNT_W-1:0] ahead_queued;

    raw_queued     = s2_shadow.enq_cnt - s2_entry.deq_cnt;
    ahead_queued   = s2_shadow.enq_cnt - s3_entry.deq_cnt;
    raw_queued_0   = raw_queued == CNT_W'(0);
    raw_queued_1   = raw_queued == CNT_W'(1);
    raw_queued_2   = raw_queued == CNT_W'(2);
    raw_read_ahead = raw_queued <= CNT_W'(4);
    raw_queued_short = raw_queued <= CNT_W'(16);
    ahead_covers   = s3_covers;
    // A JOIN or RELEASE starts its deficit at the weight
    start_covers   = covers(s2_weight, s2_head_quanta);
    release_covers = covers(s2_weight, s3_entry.head_quanta);
    ahead_queued_0 = ahead_queued == CNT_W'(0);
    ahead_queued_1 = ahead_queued == CNT_W'(1);
    ahead_queued_2 = ahead_queued == CNT_W'(2);
    ahead_read_ahead = ahead_queued <= CNT_W'(4);
    ahead_queued_short = ahead_queued <= CNT_W'(16);
  end

  // S2: apply the join
  logic                 is_join;
  logic                 is_rejoin;
  logic                 is_release;
  logic                 parked_skip;
  logic                 park_now;
  logic                 active;
  logic                 head_valid;
  logic [QNT_W-1:0]     head_quanta;
  logic [NODE_W-1:0]    head_node;
  logic                 second_valid;
  logic [QNT_W-1:0]     second_quanta;
  logic [NODE_W-1:0]    second_node;
  logic [DEFICIT_W-1:0] deficit;
  logic                 deficit_positive;
  logic                 deficit_covers;
  logic                 queued_0;
  logic                 queued_1;
  logic                 queued_2;
  logic                 queued_read;

  always_comb begin
    is_join          = s2_kind == JOIN_FIRST;
    is_rejoin        = s2_kind == JOIN_REJOIN;
    is_release       = s2_kind == JOIN_RELEASE;
    active           = s2_joined || base.active;
    parked_skip      = s2_offer && base.parked && !is_release;
    head_valid       = s2_cache_ahead ? s3_entry.head_valid : s2_head_valid;
    head_quanta      = s2_cache_ahead ? s3_entry.head_quanta : s2_head_quanta;
    head_node        = s2_cache_ahead ? s3_entry.head_node : s2_head_node;
    second_valid     = s2_cache_ahead ? s3_entry.second_valid : s2_second_valid;
    second_quanta    = s2_cache_ahead ? s3_entry.second_quanta : s2_entry.second_quanta;
    second_node      = s2_cache_ahead ? s3_entry.second_node : s2_entry.second_node;
    deficit          = s2_deficit_ahead ? s3_entry.deficit : s2_deficit;
    deficit_positive = s2_deficit_ahead ? s3_positive : s2_positive;
    deficit_covers   = is_join || is_release ? (s2_cache_ahead ? release_covers : start_covers)
                       : s2_deficit_ahead ? ahead_covers : s2_covers;
    queued_0         = s2_ahead ? ahead_queued_0 : raw_queued_0;
    queued_1         = s2_ahead ? ahead_queued_1 : raw_queued_1;
    queued_2         = s2_ahead ? ahead_queued_2 : raw_queued_2;
    queued_read      = s2_ahead ? ahead_read_ahead : raw_read_ahead;
  end

  // S2: round of the offer
  // The deficits follow rounds of the ring. An LLID may grant only in the
  // current round, and once its deficit is spent it gains its weight for the
  // next round and waits there until no LLID is left in the current one.
  // Without this an LLID spent in one offer slot would gain its weight again
  // while the LLIDs in the other slots still hold theirs. A joining LLID takes
  // the current round unless some LLID already waits for the next.
  //
  // S3 counts the LLIDs of both rounds from the changes that S2 registered,
  // and S2 takes the round and the waiting flag with the pass just ahead
  // applied. Each is a few gates on registers, ahead of the channels.
  logic            round;
  logic [LLID_W:0] current_count;
  logic [LLID_W:0] next_count;
  logic            current_any;
  logic            current_one;
  logic            next_any;
  logic            next_one;
  logic            s3_enter_current;
  logic            s3_enter_next;
  logic            s3_current_out;
  logic            s3_next_in;
  logic            s3_next_out;
  logic            s3_offer_current;
  logic            s3_offer_waiting;
  logic            advance;
  logic            next_left_zero;
  logic            none_waiting;
  logic            round_now;
  logic            round_in;
  logic            current;

  always_comb begin
    logic up;

    // The current round empties when the LLIDs joining it equal those leaving
    advance = (!current_any && s3_enter_current == s3_current_out)
              || (current_one && !s3_enter_current && s3_current_out);

    // At most one LLID a cycle enters the next round, by a join or a renewal
    up             = s3_enter_next || s3_next_in;
    next_left_zero = (!next_any && up == s3_next_out) || (next_one && !up && s3_next_out);
    none_waiting   = advance || next_left_zero;
    round_now      = round ^ advance;

    if (s2_joined)
      round_in = none_waiting ? round_now : !round_now;
    else if (s2_ahead && s3_round_known)
      round_in = s3_round;
    else
      round_in = s2_round;
    current = round_in == round_now;
  end

  // Tell the scheduler which round is current, whether one LLID is left in
  // it, and whether it ends in this cycle
  assign current_round  = round;
  assign current_single = current_one;
  assign round_advance  = advance;

  // S3: ask for re-offers on a short ring
  // Only while an offer lately found more queued than an LLID reads ahead,
  // and no no-grant pass waits for a cycle without an offer. Lightly loaded
  // LLIDs gain nothing from them, and their grants would move with every
  // cycle that the scrub takes.
  logic [2:0] backlog_seen;

  always_ff @(posedge clk) begin
    if (rst || flushing)                         backlog_seen <= '0;
    else if (s2_offer && active && !queued_read) backlog_seen <= 3'd7;
    else if (backlog_seen != '0)                 backlog_seen <= backlog_seen - 1'b1;
  end

  assign reoffer_wanted = backlog_seen != '0 && !restamp_req && !scrub_req && !readback_pending
                          && !view_req;

  // S3: restart the rounds after an upset round bit
  // The ring carries no check bits, so an upset round bit can leave a count
  // that no ring entry matches, and the current round then never empties.
  // Once a whole turn of the ring and the offers in flight have passed
  // without an offer of the current round, that round is empty whatever its
  // count says. Clear its count flags, so that the next cycle advances
  // through the usual path, which keeps the restart off the S2 decisions. A
  // flipped bit moves its LLID one round at most, and the sum of the counts
  // is kept, because every LLID enters and leaves through its own bit.
  logic [LLID_W+1:0] waiting_offers;
  logic              rounds_stuck;

  assign rounds_stuck = !advance && waiting_offers >= (LLID_W + 2)'(ring_count) + (LLID_W + 2)'(3);

  always_ff @(posedge clk) begin
    if (rst || flushing || advance || rounds_stuck || s3_offer_current)
      waiting_offers <= '0;
    else if (s3_offer_waiting && waiting_offers != '1)
      waiting_offers <= waiting_offers + 1'b1;
  end

  // S3: update the counts, and when the current round empties, start the next
  always_ff @(posedge clk) begin
    logic [LLID_W:0] current_after;
    logic [LLID_W:0] next_after;

    next_after    = next_count + (LLID_W + 1)'(s3_enter_next) + (LLID_W + 1)'(s3_next_in)
                    - (LLID_W + 1)'(s3_next_out);
    current_after = current_count + (LLID_W + 1)'(s3_enter_current)
                    - (LLID_W + 1)'(s3_current_out);
    // Start the next round with every LLID counted in either round. The
    // current round holds none at an advance unless the rounds were stuck.
    if (advance) begin
      current_after = current_after + next_after;
      next_after    = '0;
    end
    if (rst || flushing) begin
      round         <= 1'b0;
      current_count <= '0;
      next_count    <= '0;
      current_any   <= 1'b0;
      current_one   <= 1'b0;
      next_any      <= 1'b0;
      next_one      <= 1'b0;
    end else begin
      round         <= round_now;
      current_count <= current_after;
      next_count    <= next_after;
      current_any   <= current_after != '0 && !rounds_stuck;
      current_one   <= current_after == (LLID_W + 1)'(1) && !rounds_stuck;
      next_any      <= next_after != '0;
      next_one      <= next_after == (LLID_W + 1)'(1);
    end
  end

  // S2: bucket flags beside the deficit flags
  // With T the level plus the refill and q the quanta taken, the bucket
  // after the grants is min(B, T) - q, and it is above zero exactly when
  // both T - q and B - q are. A refill that cannot be trusted adds nothing
  // and keeps the stamp.
  //
  // The flags that decide the grants are compares on registers. The pass
  // just ahead takes no refill, so its level in S3 is the whole of T, and the
  // stored level is one unit low, so T - q > 0 holds when the whole quanta of
  // the level reach q. The sums only give the levels written back.
  logic                 refill_trusted;
  logic [LEVEL_W-1:0]   level;
  logic [STAMP_W-1:0]   stamp_kept;
  logic                 own_reaches;
  logic                 ahead_reaches;
  logic                 burst_reaches;
  logic                 ahead_cached_reaches;
  logic [QNT_W:0]       pair_quanta;
  least_t               least_after [3];
  logic                 capped;
  logic                 bucket_above [3];
  logic [LEVEL_W-1:0]   level_next [3];

  // Only the whole quanta of the level take part
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic reaches(input sum_t total, input logic [QNT_W-1:0] quanta);
    logic [SUM_W-FRACTION_W-1:0] whole;
    logic [QNT_W:0]              borrow;

    whole  = total[SUM_W-1:FRACTION_W];
    borrow = {1'b0, whole[QNT_W-1:0]} - {1'b0, quanta};
    return !whole[SUM_W-FRACTION_W-1] && (whole[SUM_W-FRACTION_W-2:QNT_W] != '0 || !borrow[QNT_W]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Compare each source ahead of the mux
  // A pass right behind a lent slot of its LLID keeps its own level but takes
  // the head as the slot wrote it.
  always_comb begin
    logic total_joined_reaches;
    logic level_joined_reaches;
    logic total_cached_reaches;
    logic level_cached_reaches;
    logic own_joined_reaches;
    logic own_cached_reaches;
    logic ahead_joined_reaches;
    logic burst_cached;
    logic burst_joined;

    total_joined_reaches = reaches(s2_total, s2_head_quanta);
    level_joined_reaches = reaches(SUM_W'($signed(s2_level)), s2_head_quanta);
    total_cached_reaches = reaches(s2_total, s3_entry.head_quanta);
    level_cached_reaches = reaches(SUM_W'($signed(s2_level)), s3_entry.head_quanta);
    own_joined_reaches   = s2_trusted ? total_joined_reaches : level_joined_reaches;
    own_cached_reaches   = s2_trusted ? total_cached_reaches : level_cached_reaches;
    ahead_cached_reaches = reaches(SUM_W'($signed(s3_level)), s3_entry.head_quanta);
    ahead_joined_reaches = reaches(SUM_W'($signed(s3_level)), s2_head_quanta);
    burst_cached         = s2_burst_less >= BURST_W'(s3_entry.head_quanta);
    burst_joined         = s2_burst_less >= BURST_W'(s2_head_quanta);

    own_reaches   = s2_lent_ahead && s2_cache_ahead ? own_cached_reaches : own_joined_reaches;
    ahead_reaches = s2_cache_ahead ? ahead_cached_reaches : ahead_joined_reaches;
    burst_reaches = s2_cache_ahead ? burst_cached : burst_joined;
  end

  assign pair_quanta = (QNT_W + 1)'(head_quanta) + (QNT_W + 1)'(second_quanta);

  always_comb begin
    sum_t               own_total;
    sum_t               source;
    whole_t             whole;
    whole_t             over_burst;
    least_t             least;
    logic [FRACTION_W-1:0] fraction;
    least_t             whole_after_head;
    whole_t             whole_after_pair;
    least_t             burst_after_head;
    least_t             burst_after_pair;

    refill_trusted = !s2_bucket_ahead && s2_trusted;
    level          = s2_bucket_ahead ? s3_level : s2_level;
    stamp_kept     = s2_bucket_ahead ? s3_bucket.stamp : s2_stamp;

    // Pick the level ahead of the sums, so that one set of adders serves
    // the pass and the pass just ahead
    own_total = s2_trusted ? s2_total : SUM_W'($signed(s2_level));
    source    = s2_bucket_ahead ? SUM_W'($signed(s3_level)) : own_total;

    // Cap the level at the burst
    // min(B, T) - q is taken as one sum after the cap. The sums subtract whole
    // quanta only, so the fraction passes through, and because the stored
    // level is one unit low each sign tells whether the bucket stays above zero.
    whole      = source[SUM_W-1:FRACTION_W];
    over_burst = whole + ~WHOLE_W'(s2_burst_less);
    capped     = !over_burst[WHOLE_W-1];
    least      = capped ? LEAST_W'(s2_burst_less) : whole[LEAST_W-1:0];
    fraction   = capped ? '1 : source[FRACTION_W-1:0];

    // Subtract the quanta of one and of both grants
    // The pair is summed beside the cap, and each grant is taken from the
    // level and from the burst beside the cap too, which then picks one of
    // the two. No carry chain waits for another.
    whole_after_head = whole[LEAST_W-1:0] - LEAST_W'(head_quanta);
    whole_after_pair = whole - WHOLE_W'(pair_quanta);
    burst_after_head = LEAST_W'(s2_burst_less) - LEAST_W'(head_quanta);
    burst_after_pair = LEAST_W'(s2_burst_less) - LEAST_W'(pair_quanta);
    least_after[0] = least;
    least_after[1] = capped ? burst_after_head : whole_after_head;
    least_after[2] = capped ? burst_after_pair : whole_after_pair[LEAST_W-1:0];

    // Flags
    bucket_above[0] = !s2_shaped || (s2_bucket_ahead ? !s3_level[LEVEL_W-1] : !own_total[SUM_W-1]);
    bucket_above[1] = !s2_shaped || ((s2_bucket_ahead ? ahead_reaches : own_reaches)
                                     && burst_reaches);
    bucket_above[2] = !s2_shaped || (!whole_after_pair[WHOLE_W-1] && !burst_after_pair[LEAST_W-1]);

    for (int k = 0; k < 3; k++) level_next[k] = {(LEVEL_W - FRACTION_W)'(least_after[k]), fraction};

    // Stamp written back, compared in S1 by the pass behind
    stamp_written = (refill_trusted || !s2_shaped || s2_bucket_full) ? s2_stamp_now : stamp_kept;
  end

`ifndef SYNTHESIS
  // Check the bucket sums against integer arithmetic, and that no level
  // written exceeds the burst
  always_ff @(posedge clk) begin
    if (!rst && s2_valid && !s2_scan && s2_shaped) begin
      longint total;
      longint head;
      longint second;
      longint burst;

      total  = longint'($signed(level)) + 1 + (refill_trusted ? longint'(s2_product) : 0);
      head   = longint'(head_quanta) << FRACTION_W;
      second = longint'(second_quanta) << FRACTION_W;
      burst  = (longint'(s2_burst_less) + 1) << FRACTION_W;
      assert (bucket_above[0] == (total > 0)
              && bucket_above[1] == (total - head > 0 && burst - head > 0)
              && bucket_above[2] == (total - head - second > 0 && burst - head - second > 0))
        else $error("grant_pipe: bucket flags of llid %0d wrong", s2_llid);
      assert (longint'($signed(level_next[0])) + 1 == (total > burst ? burst : total)
              && longint'($signed(level_next[1])) + 1 == (total > burst ? burst : total) - head
              && longint'($signed(level_next[2])) + 1
                 == (total > burst ? burst : total) - head - second)
        else $error("grant_pipe: bucket levels of llid %0d wrong", s2_llid);
    end
  end
`endif

  // S2: channel decisions
  // The decisions ignore an ECC event, whose syndrome test settles last. The
  // event only blocks the grants where they leave the stage, and the entry it
  // writes replaces the one computed here. A flush blocks them the same way.
  wire  [1:0]            open;
  wire  [1:0][POS_W-1:0] position;
  wire  [1:0]            fill_now;
  wire  [1:0][QNT_W-1:0] fill_size;
  (* keep *) logic  eligible;
  logic             grant_0;
  logic             grant_1;
  logic [QNT_W-1:0] quanta_1;
  logic [1:0]       granted;

  always_comb begin
    eligible = s2_offer && enabled && active && !parked_skip && current;
    grant_0  = eligible && open[0] && head_valid && deficit_positive && bucket_above[0];
    grant_1  = eligible && open[1]
               && (grant_0 ? second_valid && deficit_covers && bucket_above[1]
                           : head_valid && deficit_positive && bucket_above[0]);
    quanta_1 = grant_0 ? second_quanta : head_quanta;
    granted  = 2'(grant_0) + 2'(grant_1);
  end

  grant_channel u_channel_0 (
    .clk            (clk),
    .rst            (rst),
    .payload_quanta (cfg.payload_quanta),
    .horizon_step   (horizon_step),
    .far_step       (far_step),
    .grant          (grant_0 && !event_seen),
    .head_quanta    (head_quanta),
    .second_quanta  (second_quanta),
    .take_second    (1'b0),
    .open           (open[0]),
    .position       (position[0]),
    .fill_valid     (fill_now[0]),
    .fill_quanta    (fill_size[0])
  );

  grant_channel u_channel_1 (
    .clk            (clk),
    .rst            (rst),
    .payload_quanta (cfg.payload_quanta),
    .horizon_step   (horizon_step),
    .far_step       (far_step),
    .grant          (grant_1 && !event_seen),
    .head_quanta    (head_quanta),
    .second_quanta  (second_quanta),
    .take_second    (grant_0),
    .open           (open[1]),
    .position       (position[1]),
    .fill_valid     (fill_now[1]),
    .fill_quanta    (fill_size[1])
  );

  // S2: deficit after the grants, with and without the next round's weight
  // Each sum of three or four words goes through one row of full adders and
  // one carry chain, so no carry chain waits for another. A value is taken
  // as the complement of a sum of complements where that saves a constant,
  // and each sign from a sum two bits wider than the deficit, which cannot
  // wrap.
  localparam int WIDE_W = DEFICIT_W + 2;

  typedef logic [WIDE_W-1:0] wide_t;

  // Reduce three words to a sum and a carry word, shifted into place
  function automatic logic [2*WIDE_W-1:0] compress(input wide_t a, input wide_t b, input wide_t c);
    logic [WIDE_W-2:0] carry_bits;

    carry_bits = (a[WIDE_W-2:0] & b[WIDE_W-2:0]) | (a[WIDE_W-2:0] & c[WIDE_W-2:0])
                 | (b[WIDE_W-2:0] & c[WIDE_W-2:0]);
    return {a ^ b ^ c, carry_bits, 1'b0};
  endfunction

  // The carry word's free low bit takes the carry in
  function automatic wide_t add3(input wide_t a, input wide_t b, input wide_t c,
                                 input logic carry_in);
    logic [2*WIDE_W-1:0] reduced;

    reduced = compress(a, b, c);
    return reduced[2*WIDE_W-1:WIDE_W] + (reduced[WIDE_W-1:0] | WIDE_W'(carry_in));
  endfunction

  function automatic wide_t add4(input wide_t a, input wide_t b, input wide_t c, input wide_t d,
                                 input logic carry_in);
    logic [2*WIDE_W-1:0] reduced;

    reduced = compress(a, b, c);
    return add3(reduced[2*WIDE_W-1:WIDE_W], reduced[WIDE_W-1:0], d, carry_in);
  endfunction

  // End the visit of an LLID on a short ring once it has nothing cached, while
  // another LLID waits for the next round, with at most 16 queued on a ring
  // of two and at most 4 on a ring of three. The visit ends at an offer that
  // finds nothing cached, or at the one that grants the last cached
  // descriptor while at most four are queued. It enters
  // the next round at its weight, and its reads go on while the waiting LLIDs
  // take their visits. Kept in the round, it would hold them back while its
  // reads lag, or until its own arrivals had spent its deficit. A longer
  // backlog keeps the visit, so the weights set the shares.
  (* keep *) logic renew_allowed;
  logic            visit_short;
  logic            visit_over;
  logic            visit_emptied [3];

  assign visit_short = s2_offer && s2_few && renew_allowed && !none_waiting && deficit_positive
                       && (s2_ahead ? (s2_pair ? ahead_queued_short : ahead_read_ahead)
                                    : (s2_pair ? raw_queued_short : raw_read_ahead));
  assign visit_over  = visit_short && !head_valid;

  logic [DEFICIT_W-1:0] less_pair;
  logic [DEFICIT_W-1:0] topped_less_head;
  logic [DEFICIT_W-1:0] topped_less_pair;
  wide_t                pair_left;
  wide_t                head_renewed;
  wide_t                pair_renewed;
  logic [DEFICIT_W-1:0] deficit_after;
  logic [DEFICIT_W-1:0] deficit_renewed;
  logic                 positive_by [3];
  logic                 queued_by [3];
  logic                 after_positive;
  logic                 renewed_positive;
  logic                 drained;

  always_comb begin
    wide_t                wide_deficit;
    wide_t                wide_weight;
    wide_t                wide_head;
    wide_t                wide_second;
    logic [DEFICIT_W-1:0] less_head;
    logic [DEFICIT_W-1:0] topped;

    wide_deficit = {{2{deficit[DEFICIT_W-1]}}, deficit};
    wide_weight  = {{2{s2_weight[DEFICIT_W-1]}}, s2_weight};
    wide_head    = WIDE_W'(head_quanta);
    wide_second  = WIDE_W'(second_quanta);

    // Values, modulo the deficit width
    less_head        = deficit - DEFICIT_W'(head_quanta);
    topped           = deficit + s2_weight;
    less_pair        = DEFICIT_W'(~add3(~wide_deficit, wide_head, wide_second, 1'b0));
    topped_less_head = DEFICIT_W'(~add3(~wide_deficit, ~wide_weight, wide_head, 1'b1));
    topped_less_pair = DEFICIT_W'(~add4(~wide_deficit, ~wide_weight, wide_head, wide_second, 1'b1));

    // Signs, each from a sum that is one less than the value
    pair_left    = add3(wide_deficit, ~wide_head, ~wide_second, 1'b1);
    head_renewed = add3(wide_deficit, wide_weight, ~wide_head, 1'b0);
    pair_renewed = add4(wide_deficit, wide_weight, ~wide_head, ~wide_second, 1'b1);

    positive_by = '{deficit_positive && !visit_over, deficit_covers && !visit_emptied[1],
                   !pair_left[WIDE_W-1] && !visit_emptied[2]};
    queued_by   = '{queued_0, queued_1, queued_2};
    after_positive = positive_by[granted];

    case (granted)
      2'd0: begin
        deficit_after    = deficit;
        deficit_renewed  = visit_over ? s2_weight : topped;
        renewed_positive = visit_over || positive(topped);
      end
      2'd1: begin
        deficit_after    = less_head;
        deficit_renewed  = visit_emptied[1] ? s2_weight : topped_less_head;
        renewed_positive = visit_emptied[1] || !head_renewed[WIDE_W-1];
      end
      default: begin
        deficit_after    = less_pair;
        deficit_renewed  = visit_emptied[2] ? s2_weight : topped_less_pair;
        renewed_positive = visit_emptied[2] || !pair_renewed[WIDE_W-1];
      end
    endcase

    drained = active && !s2_merge && !parked_skip && queued_by[granted];
  end

`ifndef SYNTHESIS
  // Check the deficit sums against integer arithmetic in every cycle, for
  // every grant count, whichever one is used
  always_ff @(posedge clk) begin
    if (!rst && s2_valid) begin
      int d;
      int w;
      int h;
      int q;

      d = int'($signed(deficit));
      w = int'($signed(s2_weight));
      h = int'(head_quanta);
      q = int'(second_quanta);
      assert (less_pair == DEFICIT_W'(d - h - q) && topped_less_head == DEFICIT_W'(d + w - h)
              && topped_less_pair == DEFICIT_W'(d + w - h - q))
        else $error("grant_pipe: deficit sums of llid %0d wrong", s2_llid);
      assert (!pair_left[WIDE_W-1] == (d - h - q > 0) && !head_renewed[WIDE_W-1] == (d + w - h > 0)
              && !pair_renewed[WIDE_W-1] == (d + w - h - q > 0))
        else $error("grant_pipe: deficit signs of llid %0d wrong", s2_llid);
    end
  end
`endif

  // S2: dequeue counts after one or two grants
  logic [CNT_W-1:0] deq_plus_one;
  logic [CNT_W-1:0] deq_plus_two;

  assign deq_plus_one = base.deq_cnt + CNT_W'(1);
  assign deq_plus_two = base.deq_cnt + CNT_W'(2);

  // S2: merge returned descriptors into the cache
  logic [2:0]           look_count;
  logic [QNT_W-1:0]     look_quanta [2];
  logic [NODE_W-1:0]    look_node [2];
  logic [NODE_W-1:0]    look_link [2];
  logic                 look_trusted [2];
  logic [CONTEXT_W-1:0] look_context;
  logic                 look_held;
  logic [2:0]           look_load;
  logic                 context_free;
  logic [1:0]           take;
  entry_t               entry_next;

  typedef struct packed {
    logic              valid;
    logic [QNT_W-1:0]  quanta;
    logic [NODE_W-1:0] node;
  } slot_t;

  typedef struct packed {
    logic [1:0]        take;
    slot_t             head;
    slot_t             second;
    logic              next_valid;
    logic [NODE_W-1:0] chain_node;
  } cache_t;

  // Find the chain node that each returned descriptor would leave behind
  logic [NODE_W-1:0] look_chain [2];

  always_comb begin
    for (int j = 0; j < 2; j++) look_chain[j] = look_trusted[j] ? look_link[j] : look_node[j];
  end

  // Fill the cache behind the descriptors that remain
  function automatic cache_t refill(input slot_t  keep_0,
                                    input slot_t  keep_1,
                                    input logic   may_take,
                                    input cache_t start);
    cache_t     result;
    logic [1:0] room;
    logic       last;

    result = start;
    room   = 2'd2 - 2'(keep_0.valid) - 2'(keep_1.valid);
    result.take = '0;
    if (may_take) result.take = look_count < 3'(room) ? look_count[1:0] : room;

    result.head.valid    = keep_0.valid || result.take != '0;
    result.head.quanta   = keep_0.valid ? keep_0.quanta : look_quanta[0];
    result.head.node     = keep_0.valid ? keep_0.node : look_node[0];
    result.second.valid  = keep_1.valid
                           || (keep_0.valid ? result.take != '0 : result.take == 2'd2);
    result.second.quanta = keep_1.valid ? keep_1.quanta
                           : keep_0.valid ? look_quanta[0] : look_quanta[1];
    result.second.node   = keep_1.valid ? keep_1.node
                           : keep_0.valid ? look_node[0] : look_node[1];

    // Move the chain position past the last merged descriptor
    last = result.take == 2'd2;
    if (result.take != '0) begin
      result.next_valid = look_trusted[last];
      result.chain_node = look_chain[last];
    end
    return result;
  endfunction

  // Prepare the cache for each grant count, then pick by the count
  slot_t  head_slot;
  slot_t  second_slot;
  cache_t cache_start;
  cache_t cache_after [3];
  logic   may_take;

  assign head_slot   = '{valid: head_valid, quanta: head_quanta, node: head_node};
  assign second_slot = '{valid: second_valid, quanta: second_quanta, node: second_node};

  // Leave the ECC event out of the merge, since an event writes its own entry.
  // Only the count reported to the chase waits for the late syndrome test.
  always_comb begin
    may_take               = s2_valid && !s2_scan && !s2_scrub && !s2_restamp && active
                             && !parked_skip;
    cache_start            = '0;
    cache_start.next_valid = !is_join && base.next_valid;
    cache_start.chain_node = is_join ? s2_join_node : base.chain_node;
    cache_after[0] = refill(head_slot, second_slot, may_take, cache_start);
    cache_after[1] = refill(second_slot, '0, may_take, cache_start);
    cache_after[2] = refill('0, '0, may_take, cache_start);
  end

  // S2: find the visit ended by each grant count
  // An offer that grants the last cached descriptor ends the visit only with
  // at most four queued, as on a ring of three. On a ring of two an LLID held
  // to 8 waiting would otherwise lose a tenth of its share beside a backlog.
  always_comb begin
    visit_emptied[0] = visit_over;
    for (int k = 1; k < 3; k++)
      visit_emptied[k] = visit_short && queued_read && !cache_after[k].head.valid;
  end

  // A merge slot carries a weight of zero, so a renewal leaves its deficit as it was.
  // The terms known early are kept apart from the late deficit sign.
  logic            renew;

  assign renew_allowed = active && !parked_skip && current;
  assign renew         = renew_allowed && !after_positive;

  // The chain position is taken in S3
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    cache_t chosen;
    /* verilator lint_on UNUSEDSIGNAL */

    chosen = cache_after[granted];
    take   = chosen.take;

    entry_next.active        = active && !drained;
    entry_next.parked        = park_now || (base.parked && !(s2_offer && is_release));
    entry_next.head_valid    = chosen.head.valid;
    entry_next.head_quanta   = chosen.head.quanta;
    entry_next.head_node     = '0;
    entry_next.second_valid  = chosen.second.valid;
    entry_next.second_quanta = chosen.second.quanta;
    entry_next.second_node   = '0;
    entry_next.next_valid    = 1'b0;
    entry_next.chain_node    = '0;
    entry_next.deq_cnt       = granted == 2'd0 ? base.deq_cnt
                               : granted == 2'd1 ? deq_plus_one : deq_plus_two;
    entry_next.deficit       = renew ? deficit_renewed : deficit_after;
    // S3 puts in the level's low bits
    entry_next.level_low     = base.level_low;
  end

  // S2: outcome
  // An LLID that waits for the next round goes to the back, so that the
  // LLIDs of the current round behind it reach the offer slots. One of
  // weight 1 or 2 stays while the queue head is not of the current round,
  // because every LLID of that round then sits in a slot, and so does an
  // unshaped one that spends in this offer when its renewed deficit is above
  // zero and it is not the last of its round. Its reads for the next visit
  // then start at once. With the deficit still not above zero its next visit
  // might grant nothing, a bucket might stop it, and the last LLID's spend
  // makes the queued LLIDs current at once, and in each case the reads would
  // hold it in the slot while another LLID must get in. Keep an LLID
  // with nothing cached at the head while a read context can serve it. Sent
  // to the back, it would hold its context for a whole turn of the ring and
  // starve the LLIDs behind it. Once an LLID waits for the next round, an
  // LLID of the current round stays even without a context, because at the
  // back it would hold up the round behind the waiting ones. A shaped LLID
  // whose bucket is not above zero after the offer parks, and an offer that
  // finds it parked reports nothing.
  outcome_e outcome_next;

  // A plain offer parks only after a grant, and a JOIN, REJOIN or RELEASE
  // offer also without one
  // Form the park for each grant count ahead of the channels' decision
  logic park_by [3];

  assign park_by[0] = !bucket_above[0] && !queued_0 && s2_joined;
  assign park_by[1] = !bucket_above[1] && !queued_1;
  assign park_by[2] = !bucket_above[2] && !queued_2;
  assign park_now   = s2_offer && active && !parked_skip && !event_seen && park_by[granted];

  // Keep a spent LLID in its slot while it holds more than its cache
  // A spent offer on a ring no longer than the offer slots reports STAY, since
  // its LLID has read ahead and nobody waits behind it. An LLID may still hold
  // six descriptors when more LLIDs join, and its spent offers then report
  // STAY until its grants bring it down to its cache, so that it never leaves
  // a context behind for a whole turn of the ring.
  //
  // The context's load lags the requests of the two passes ahead, so an
  // offer right behind one of its LLID leaves the count to its next offer when
  // that pass may have read past the cache. A pass on a short ring, a fetch
  // pass or a kept spend may always have. A pass elsewhere read past the
  // cache only for grants that its deficit still owed, so a spent offer
  // behind it that granted has taken them, and only a stale re-offer that
  // grants nothing must stay. Only a spent pass with a weight below the largest frame is
  // known to stop at the cache.
  logic [2:0] held;
  logic       held_over_by [3];

  assign s3_far = s3_few || !s3_spent || s3_weight_covers;

  always_comb begin
    held = 3'(head_valid) + 3'(second_valid) + look_load;
    for (int k = 0; k < 3; k++)
      held_over_by[k] = held > 3'(2 + k) || (s2_ahead && s3_wide) || s2_chased_few
                        || (k == 0 && ((s2_ahead && s3_far) || s2_chased_far));
  end

  // Form the outcome for each grant count too, so that the count is the last select
  // Keep the waiting terms as nets of their own, because synthesis otherwise
  // merges them into the round logic and deepens the round registers.
  outcome_e        outcome_by [3];
  logic            spent_by [3];
  logic            kept_by [3];
  (* keep *) logic waiting_spent;
  (* keep *) logic waiting_read;

  assign waiting_spent = !current && !s2_wait_read;
  assign waiting_read  = !current && s2_wait_read;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      kept_by[k]  = k != 0 && s2_wait_read && !s2_shaped && !current_one && !positive_by[k]
                    && !(k == 1 ? head_renewed[WIDE_W-1] : pair_renewed[WIDE_W-1]);
      spent_by[k] = (k == 0 ? waiting_spent : !current) || (!positive_by[k] && !kept_by[k])
                    || (none_waiting && !cache_after[k].head.valid && !look_held && !context_free);
      if (!s2_merge && queued_by[k])
        outcome_by[k] = OUT_DRAINED;
      else if (s2_offer && park_by[k])
        outcome_by[k] = OUT_PARKED;
      else if (spent_by[k] && !s2_few && !held_over_by[k])
        outcome_by[k] = OUT_SPENT;
      else
        outcome_by[k] = OUT_STAY;
    end

    if (event_seen)
      outcome_next = (entry_lost || shadow_lost) ? OUT_SPENT : (active ? OUT_STAY : OUT_NONE);
    else if (!active || parked_skip)
      outcome_next = OUT_NONE;
    else
      outcome_next = outcome_by[granted];
  end

  // S2: changes of the rounds, registered for S3
  // Each is formed for every grant count, so that the count is the last
  // select. An ECC event changes no round, but a join still enters one.
  logic entering;
  logic counted;
  logic renew_by [3];
  logic current_out_by [3];
  logic next_in_by [3];
  logic next_out_by [3];
  logic round_after;

  always_comb begin
    entering = s2_offer && s2_joined;
    counted  = s2_offer && active && !parked_skip;
    for (int k = 0; k < 3; k++) begin
      logic leaving;

      leaving           = queued_by[k] || park_by[k];
      renew_by[k]       = counted && current && !positive_by[k];
      current_out_by[k] = counted && current && (leaving || !positive_by[k]);
      next_in_by[k]     = renew_by[k] && !leaving;
      next_out_by[k]    = counted && !current && leaving;
    end
    round_after = event_seen ? round_in : round_in ^ renew_by[granted];
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      s3_enter_current <= 1'b0;
      s3_enter_next    <= 1'b0;
      s3_current_out   <= 1'b0;
      s3_next_in       <= 1'b0;
      s3_next_out      <= 1'b0;
      s3_offer_current <= 1'b0;
      s3_offer_waiting <= 1'b0;
    end else begin
      s3_enter_current <= entering && none_waiting;
      s3_enter_next    <= entering && !none_waiting;
      s3_current_out   <= !event_seen && current_out_by[granted];
      s3_next_in       <= !event_seen && next_in_by[granted];
      s3_next_out      <= !event_seen && next_out_by[granted];
      s3_offer_current <= counted && current;
      s3_offer_waiting <= counted && !current;
    end
  end

`ifndef SYNTHESIS
  // Check the count flags, and that no count goes below zero
  // A restart clears the current flags for a cycle on purpose.
  logic restarting;

  always_ff @(posedge clk) restarting <= !rst && !flushing && rounds_stuck;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (restarting || (current_any == (current_count != '0) && next_any == (next_count != '0)
              && current_one == (current_count == (LLID_W + 1)'(1))
              && next_one == (next_count == (LLID_W + 1)'(1))))
        else $error("grant_pipe: round count flags out of step");
      assert (restarting || !(!current_any && s3_current_out && !s3_enter_current))
        else $error("grant_pipe: an llid leaves an empty current round");
      assert (!(!next_any && s3_next_out && !s3_enter_next))
        else $error("grant_pipe: an llid leaves an empty next round");
    end
  end
`endif

  // S2: entry written on an ECC event
  entry_t event_entry;

  always_comb begin
    event_entry = (!s2_ahead && s2_bad) ? entry_fixed : base;
    if (is_join) begin
      event_entry.active       = 1'b1;
      event_entry.head_valid   = 1'b1;
      event_entry.head_quanta  = s2_join_quanta;
      event_entry.head_node    = s2_join_node;
      event_entry.second_valid = 1'b0;
      event_entry.next_valid   = 1'b0;
      event_entry.chain_node   = s2_join_node;
      event_entry.deficit      = s2_weight;
    end else if (is_rejoin || is_release) begin
      event_entry.active  = 1'b1;
      event_entry.parked  = 1'b0;
      event_entry.deficit = s2_weight;
    end
    if (entry_lost) event_entry = base;
  end

  // S2: scan counts, subtracted in S3
  logic [CNT_W-1:0] scan_enq_cnt;
  logic [CNT_W-1:0] scan_deq_cnt;

  assign scan_enq_cnt = s2_shadow_bad ? shadow_fixed.enq_cnt : s2_shadow.enq_cnt;
  assign scan_deq_cnt = s2_bad ? entry_fixed.deq_cnt : s2_entry.deq_cnt;

  // S3 registers
  logic [CNT_W-1:0]  s3_enq_cnt;
  logic [NODE_W-1:0] s3_tail;
  logic              s3_shadow_fix;
  shadow_t           s3_shadow_fixed;
  logic [1:0]        s3_take;
  logic [CONTEXT_W-1:0] s3_take_context;
  logic              s3_scan_keep;
  logic [CNT_W-1:0]  s3_scan_enq;
  logic [CNT_W-1:0]  s3_scan_deq;
  entry_t            s3_stored;
  logic              s3_nodes_keep;
  logic [1:0]        s3_nodes_pick;
  logic [NODE_W-1:0] s3_look_node [2];
  logic [NODE_W-1:0] s3_look_chain [2];
  logic [1:0]        s3_take_after [3];
  logic              s3_next_after [3];
  logic              s3_holder_mode;
  logic [NODE_W-1:0] s3_holder;
  logic              s3_head_cached;
  logic              s3_second_cached;
  logic [NODE_W-1:0] s3_head_node;
  logic [NODE_W-1:0] s3_second_node;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid          <= 1'b0;
      s3_scan           <= 1'b0;
      s3_round_known    <= 1'b0;
      outcome_valid     <= 1'b0;
      park_event        <= 1'b0;
      drain_valid       <= 1'b0;
      stat_grant_valid  <= 1'b0;
      s3_scan_keep      <= 1'b0;
      s3_chase          <= 1'b0;
      s3_shadow_fix     <= 1'b0;
      s3_take           <= '0;
      s3_take_context   <= '0;
      for (int c = 0; c < 2; c++) begin
        grant[c].valid <= 1'b0;
        fill[c].valid  <= 1'b0;
      end
    end else begin
      s3_valid          <= s2_valid;
      s3_scan           <= s2_scan;
      s3_round_known    <= s2_valid && !s2_scan && (s2_round_known || (s2_ahead && s3_round_known));
      outcome_valid     <= s2_offer;
      park_event        <= park_now && !flushing;
      drain_valid       <= s2_offer && !event_seen && drained;
      stat_grant_valid  <= granted != '0 && !event_seen;
      s3_scan_keep      <= s2_valid && s2_scan && !entry_lost && !shadow_lost;
      s3_chase          <= (s2_offer || s2_fetch) && !event_seen && entry_next.active
                           && !flushing && !parked_skip;
      s3_shadow_fix     <= s2_valid && !s2_scan && s2_shadow_bad && !shadow_fix_fail
                           && !(shadow_port_en && shadow_port_addr == s2_llid);
      s3_take           <= event_seen ? 2'd0 : take;
      s3_take_context   <= look_context;
      grant[0].valid    <= grant_0 && !event_seen;
      grant[1].valid    <= grant_1 && !event_seen;
      for (int c = 0; c < 2; c++) fill[c].valid <= fill_now[c];
    end

    s3_llid   <= s2_llid;
    s3_weight_covers <= covers(s2_weight, '1);
    s3_few    <= s2_few;
    s3_pair   <= s2_pair;
    s3_wide   <= s2_few || s2_fetch || kept_by[granted];
    s3_spent  <= spent_by[granted];
    s3_ahead  <= s2_fetch || (s2_offer && (waiting_read || kept_by[granted]));
    s3_level  <= !s2_shaped ? LEVEL_UNSHAPED : event_seen ? level_next[0] : level_next[granted];
    s3_shaped <= s2_shaped;
    s3_exponent <= s2_exponent;
    s3_mantissa <= s2_mantissa;
    s3_bucket_above <= event_seen ? bucket_above[0] : bucket_above[granted];
    s3_stamp  <= stamp_written;
    s3_parity <= base_parity;
    if (s2_scan) begin
      s3_stored   <= '0;
      s3_bad      <= 1'b0;
      s3_positive <= 1'b0;
    end else if (event_seen) begin
      s3_stored   <= event_entry;
      s3_bad      <= entry_lost;
      s3_positive <= positive(event_entry.deficit);
    end else begin
      s3_stored   <= entry_next;
      s3_bad      <= 1'b0;
      s3_positive <= renew ? renewed_positive : after_positive;
    end

    outcome_llid    <= s2_llid;
    outcome         <= outcome_next;
    outcome_round   <= round_after;
    outcome_short_visit <= s2_weight <= DEFICIT_W'(64);
    outcome_backlog <= !queued_read;
    s3_round        <= round_after;
    drain_llid      <= s2_llid;
    drain_cnt       <= entry_next.deq_cnt;
    stat_grant_llid <= s2_llid;
    stat_grant_n    <= granted;
    stat_grant_quanta <= granted[1] ? pair_quanta : (QNT_W + 1)'(granted[0] ? head_quanta : '0);
    s3_scan_enq     <= scan_enq_cnt;
    s3_scan_deq     <= scan_deq_cnt;
    s3_enq_cnt      <= s2_shadow.enq_cnt;
    s3_tail         <= s2_shadow.tail;
    s3_shadow_fixed <= shadow_fixed;

    s3_nodes_keep    <= s2_scan || event_seen;
    s3_nodes_pick    <= granted;
    for (int j = 0; j < 2; j++) begin
      s3_look_node[j]  <= look_node[j];
      s3_look_chain[j] <= look_chain[j];
    end
    for (int g = 0; g < 3; g++) begin
      s3_take_after[g] <= cache_after[g].take;
      s3_next_after[g] <= cache_after[g].next_valid;
    end

    s3_holder_mode   <= !cache_start.next_valid;
    s3_holder        <= cache_start.chain_node;
    s3_head_cached   <= head_valid;
    s3_second_cached <= second_valid;
    s3_head_node     <= head_node;
    s3_second_node   <= second_node;

    grant[0].llid   <= s2_llid;
    grant[0].quanta <= head_quanta;
    grant[0].start  <= position[0];
    grant[1].llid   <= s2_llid;
    grant[1].quanta <= quanta_1;
    grant[1].start  <= position[1];
    for (int c = 0; c < 2; c++) begin
      fill[c].quanta <= fill_size[c];
      fill[c].start  <= position[c];
    end
    horizon <= horizon_now;
  end

  // S3 and S4: carry the lent slots
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_lent       <= 1'b0;
      s3_lent_write <= 1'b0;
      s4_lent       <= 1'b0;
      s4_lent_write <= 1'b0;
    end else begin
      s3_lent       <= s2_lent;
      s3_lent_write <= s2_lent_write;
      s4_lent       <= s3_lent;
      s4_lent_write <= s3_lent_write;
    end
    s3_lent_llid <= s2_lent_llid;
    s4_lent_llid <= s3_lent_llid;
  end

  // S3: read-back result
  // A read-back grants nothing, so the bucket it reports is the one S3 writes.
  always_ff @(posedge clk) begin
    if (rst) readback_done <= 1'b0;
    else     readback_done <= s2_valid && s2_readback;
    readback_index     <= s2_index;
    readback_index_bad <= s2_index_bad;
    readback_parked    <= base.parked;
    readback_full      <= s2_bucket_full;
  end

  assign readback_done_llid = s3_llid;
  assign readback_level     = s3_level;
  assign readback_stamp     = s3_stamp;

  // S3: put in the nodes and chain position for the grant count and the level's low bits
  // These are chosen here rather than in S2, so the late grant count selects
  // fewer bits in the execute stage and the chase lookup's chain position
  // ends at a register. Each node is taken from the cached nodes, the
  // returned ones and the holder as S2 left them, which the count and the
  // cache flags pick.
  entry_t s3_base;
  entry_t s3_fields [4];
  logic   s3_fields_keep;

  always_comb begin
    // Form the node fields alone for each grant count, and as stored
    for (int g = 0; g < 3; g++) begin
      logic [1:0] taken;

      taken        = s3_take_after[g];
      s3_fields[g] = '0;
      case (g)
        0: begin
          s3_fields[g].head_node   = s3_head_cached ? s3_head_node : s3_look_node[0];
          s3_fields[g].second_node = s3_second_cached ? s3_second_node
                                     : s3_head_cached ? s3_look_node[0] : s3_look_node[1];
        end
        1: begin
          s3_fields[g].head_node   = s3_second_cached ? s3_second_node : s3_look_node[0];
          s3_fields[g].second_node = s3_second_cached ? s3_look_node[0] : s3_look_node[1];
        end
        default: begin
          s3_fields[g].head_node   = s3_look_node[0];
          s3_fields[g].second_node = s3_look_node[1];
        end
      endcase
      s3_fields[g].next_valid = s3_next_after[g];
      s3_fields[g].chain_node = taken == 2'd0 ? s3_holder : s3_look_chain[taken == 2'd2];
    end
    s3_fields[3]             = '0;
    s3_fields[3].head_node   = s3_stored.head_node;
    s3_fields[3].second_node = s3_stored.second_node;
    s3_fields[3].next_valid  = s3_stored.next_valid;
    s3_fields[3].chain_node  = s3_stored.chain_node;

    // Clear the node fields of the rest
    s3_base = s3_stored;
    if (!s3_lent) s3_base.level_low = s3_level[LEVEL_LOW_W-1:0];
    s3_base.head_node   = '0;
    s3_base.second_node = '0;
    s3_base.next_valid  = 1'b0;
    s3_base.chain_node  = '0;

    s3_fields_keep = s3_nodes_keep;
    s3_entry       = s3_base | s3_fields[s3_fields_keep ? 2'd3 : s3_nodes_pick];
  end

  // S3: ECC reports with the LLID and the scrub flag
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_dequeue.corrected     <= 1'b0;
      ecc_dequeue.uncorrectable <= 1'b0;
      ecc_shadow.corrected      <= 1'b0;
      ecc_shadow.uncorrectable  <= 1'b0;
      ecc_bucket.corrected      <= 1'b0;
      ecc_bucket.uncorrectable  <= 1'b0;
      late_restamp              <= 1'b0;
    end else begin
      late_restamp              <= s2_valid && !s2_scan && refill_trusted && s2_late
                                   && (!s2_lent || s2_lent_write);
      ecc_bucket.corrected      <= s2_valid && !s2_scan && s2_bucket_fix;
      ecc_bucket.uncorrectable  <= s2_valid && !s2_scan && s2_bucket_lost;
      ecc_dequeue.corrected     <= s2_valid && !s2_ahead && s2_bad && entry_fix_seen;
      ecc_dequeue.uncorrectable <= s2_valid && entry_lost;
      ecc_shadow.corrected      <= s2_valid && s2_shadow_bad && shadow_fix_seen;
      ecc_shadow.uncorrectable  <= s2_valid && shadow_lost;
    end
    ecc_dequeue.scrub   <= s2_scrub;
    ecc_dequeue.address <= NODE_W'(s2_llid);
    ecc_bucket.scrub    <= s2_scrub;
    ecc_bucket.address  <= NODE_W'(s2_llid);
    ecc_shadow.scrub    <= s2_scrub;
    ecc_shadow.address  <= NODE_W'(s2_llid);
  end

  assign ecc_corrected     = ecc_dequeue.corrected || ecc_shadow.corrected
                             || ecc_bucket.corrected || ecc_calendar.corrected;
  assign ecc_uncorrectable = ecc_dequeue.uncorrectable || ecc_shadow.uncorrectable
                             || ecc_bucket.uncorrectable || link_lost;

  // S3: write back
  // Only the check bits are taken, the data bits being the entry itself

  // The code is linear, so the check bits of the entry are those of the rest
  // XOR those of the node fields. Each count's share is encoded apart and
  // the count picks it last, which keeps the late count off the XOR trees.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_P+ENTRY_W-1:0] base_code;
  logic [ENTRY_P+ENTRY_W-1:0] fields_code [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_P-1:0]         entry_check;

  secded_enc #(.DATA_W(ENTRY_W)) u_base_code (
    .data (s3_base),
    .code (base_code)
  );

  for (genvar g = 0; g < 4; g++) begin : g_fields_code
    secded_enc #(.DATA_W(ENTRY_W)) u_fields_code (
      .data (s3_fields[g]),
      .code (fields_code[g])
    );
  end

  assign entry_check = base_code[ENTRY_P+ENTRY_W-1:ENTRY_W]
                       ^ fields_code[s3_fields_keep ? 2'd3 : s3_nodes_pick][ENTRY_P+ENTRY_W-1:ENTRY_W];

`ifndef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_P+ENTRY_W-1:0] entry_code;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_enc #(.DATA_W(ENTRY_W)) u_entry_code (
    .data (s3_entry),
    .code (entry_code)
  );

  // Check the split code against the whole entry's in every cycle
  always_ff @(posedge clk) begin
    if (!rst && s3_valid)
      assert (entry_check == entry_code[ENTRY_P+ENTRY_W-1:ENTRY_W])
        else $error("grant_pipe: write-back check bits differ from the entry's code");
  end
`endif

  assign entry_wr_en   = s3_valid && !s3_scan;
  assign entry_wr_addr = s3_llid;
  assign entry_wr_data = {s3_bad ? s3_parity : entry_check, s3_entry};

  // S3: bucket write-back, with every entry write but a lent slot's, which
  // carries the sweep's word instead
  assign s3_bucket = '{stamp: s3_stamp, level_high: s3_level[LEVEL_W-1:LEVEL_LOW_W]};

  secded_enc #(.DATA_W(BUCKET_W)) u_bucket_code (
    .data (s3_bucket),
    .code (bucket_wr_data)
  );

  assign bucket_wr_en   = s3_lent ? s3_lent_write : entry_wr_en;
  assign bucket_wr_addr = s3_lent ? s3_lent_llid : s3_llid;

  // S3: shadow port
  // Enqueue owns the port. A corrected word goes back only when enqueue has
  // not written that LLID since the read.
  // Enqueue claims the port from its stage register and cancels the write
  // apart, so that its uncorrectable report reaches only the write enables.
  // A cancelled write is still forwarded to S1 and S2. That happens only in
  // the cycle that enqueue takes an uncorrectable report, while granting has
  // stopped, and the flush drains the pipeline before its scan reads the
  // tables.
  always_comb begin
    shadow_port_en    = shadow_wr_claim || s3_shadow_fix;
    shadow_port_write = shadow_wr_claim ? shadow_wr_en : s3_shadow_fix;
    shadow_port_addr  = shadow_wr_claim ? shadow_wr_llid : s3_llid;
    shadow_port_data  = s3_shadow_fixed;
    if (shadow_wr_claim) begin
      shadow_port_data.enq_cnt = shadow_wr_cnt;
      shadow_port_data.tail    = shadow_wr_tail;
    end
  end

  secded_enc #(.DATA_W(SHADOW_W)) u_shadow_code (
    .data (shadow_port_data),
    .code (shadow_port_code)
  );

  always_ff @(posedge clk) begin
    if (rst) shadow_prev_en <= 1'b0;
    else     shadow_prev_en <= shadow_port_en;
    shadow_prev_addr <= shadow_port_addr;
    shadow_prev_data <= shadow_port_data;
  end

  // S4: drops found by the scan
  always_ff @(posedge clk) begin
    if (rst) stat_drop_valid <= 1'b0;
    else     stat_drop_valid <= s3_scan_keep && s3_scan_enq != s3_scan_deq;
    stat_drop_llid <= s3_llid;
    stat_drop_n    <= s3_scan_enq - s3_scan_deq;
  end

  // S4 and S5: last write-backs, for the next reads
  // The bucket, read a cycle early, also needs the one before, which S5 keeps
  // with the LLID it was written for, the sweep's on a lent slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= entry_wr_en;
      s5_valid <= s4_lent ? s4_lent_write : s4_valid;
    end
    s4_llid     <= s3_llid;
    s4_entry    <= s3_entry;
    s4_round_known <= s3_round_known;
    s4_round    <= s3_round;
    s4_parity   <= s3_parity;
    s4_bad      <= s3_bad;
    s4_positive <= s3_positive;
    s4_covers   <= s3_covers;
    s4_bucket   <= s3_bucket;
    s5_llid     <= s4_lent ? s4_lent_llid : s4_llid;
    s5_bucket   <= s4_bucket;
  end

  // S3: return the granted nodes
  // A granted node whose link is still awaited is parked. A merge in holder
  // mode shows that the chase has passed the holder, so the holder goes to the
  // free list if it is granted by then. With the cache empty the holder is the
  // parked node, and no grant can share that cycle.
  logic [1:0] s3_granted;
  logic       s3_passed;
  logic       s3_unpark;
  logic       s3_park [2];
  logic       s3_free [2];

  always_comb begin
    s3_granted = stat_grant_valid ? stat_grant_n : 2'd0;
    s3_passed  = s3_holder_mode && s3_take != '0;
    s3_unpark  = s3_passed && !s3_head_cached;
    for (int i = 0; i < 2; i++) begin
      logic holder;

      holder     = s3_holder_mode && (i == 0 ? s3_head_cached && !s3_second_cached
                                             : s3_second_cached);
      s3_park[i] = 2'(i) < s3_granted && holder && !s3_passed;
      s3_free[i] = 2'(i) < s3_granted && !s3_park[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_en[0] <= 1'b0;
      free_en[1] <= 1'b0;
      park_en    <= 1'b0;
      unpark_en  <= 1'b0;
      deq_count  <= '0;
    end else begin
      free_en[0] <= s3_free[0] || s3_unpark;
      free_en[1] <= s3_free[1];
      park_en    <= s3_park[0] || s3_park[1];
      unpark_en  <= s3_unpark;
      deq_count  <= s3_granted;
    end
    free_node[0] <= s3_unpark ? s3_holder : s3_head_node;
    free_node[1] <= s3_second_node;
    park_node    <= s3_holder;
  end

  // S3: limit the reads to what the LLID surely takes
  // An LLID that leaves the offer slots must hold no more than its two cache
  // entries, so that one merge slot empties its context. On a ring no longer
  // than the offer slots nobody rotates, so every LLID fills its context's
  // four entries past a full cache. On a
  // longer ring an LLID holds the cache plus the grants still due before it
  // can leave: none once spent, one while its deficit is above zero, and two
  // while the deficit covers the cached head, or the largest frame with
  // nothing cached. A waiting LLID that keeps its slot and a fetch pass are
  // sized by the deficit in the same way, since the next visit grants it,
  // and either is refused once three contexts read ahead. An LLID alone on
  // the ring never leaves. One offered again as the last LLID of the current
  // round, while another waits, spends into the next round and keeps its
  // slot, and a weight above the largest frame leaves its deficit above zero
  // there, so it grants again before it can leave. The pass must leave the
  // counts as they were, so that the counts read here include it. A shaped
  // LLID is limited by its bucket in the same way, and the lower limit
  // applies.
  logic       last_in_round;
  logic       ahead_full;
  logic [2:0] deficit_limit;
  logic [2:0] bucket_limit;
  logic [2:0] read_limit;
  logic       read_past_cache;

  assign last_in_round = current_one && next_any && s3_round == round && !s3_current_out
                         && !s3_enter_current && s3_weight_covers;

  always_comb begin
    if (s3_few || (s2_ahead && !s2_merge && (s2_alone || last_in_round)))
      deficit_limit = 3'd4;
    else if (outcome == OUT_SPENT || s3_spent)
      deficit_limit = 3'd2;
    else if (s3_entry.head_valid ? s3_covers : covers(s3_entry.deficit, '1))
      deficit_limit = 3'd4;
    else
      deficit_limit = 3'd3;

    // Share the compare that S2 takes for the pass right behind. With nothing
    // cached, a level above the largest frame covers whichever head comes next.
    if (!s3_shaped)
      bucket_limit = 3'd4;
    else if (!s3_bucket_above)
      bucket_limit = 3'd2;
    else if (s3_entry.head_valid ? ahead_cached_reaches : reaches(SUM_W'($signed(s3_level)), '1))
      bucket_limit = 3'd4;
    else
      bucket_limit = 3'd3;

    read_limit = bucket_limit < deficit_limit ? bucket_limit : deficit_limit;
  end

  // Let an unshaped LLID on a ring of one or two, or offered again as the
  // last of its round, fill its context past a full cache. A ring of three
  // can outgrow the slots with one join, and an LLID of weight 1 holding six
  // would then wait in its slot with more than its cache while an LLID of the
  // current round is queued. The chase picks that limit from the cache
  // flags, so the late limit above stays at three bits of four values.
  assign read_past_cache = !s3_shaped && (s3_pair || (s2_ahead && !s2_merge && (s2_alone || last_in_round)));

  // S3: parked LLIDs to the calendar
  calendar u_calendar (
    .clk             (clk),
    .rst             (rst),
    .clear           (flushing),
    .tick            (rt_pos[POS_W-1 -: TICK_W]),
    .insert_valid    (park_event),
    .insert_llid     (s3_llid),
    .insert_level    (s3_level),
    .insert_stamp    (s3_stamp),
    .insert_mantissa (s3_mantissa),
    .insert_exponent (s3_exponent),
    .drain_start     (profile_rate_wr || profile_burst_wr || index_landed),
    .release_valid   (release_valid),
    .release_llid    (release_llid),
    .release_taken   (release_taken),
    .scrub_req       (link_scrub_req),
    .scrub_force     (link_scrub_force),
    .scrub_llid      (scrub_llid),
    .scrub_take      (link_scrub_take),
    .count           (calendar_count),
    .draining        (calendar_draining),
    .ecc_link        (ecc_calendar),
    .link_lost       (link_lost)
  );

  // S3: read credit for the chase
  // The offer that parks an LLID asks for no reads. Reads it started would
  // wait behind the other contexts and keep the parked LLID's context.
  chase #(
    .CONTEXTS       (CONTEXTS)
  ) u_chase (
    .clk            (clk),
    .rst            (rst),
    .clear          (flushing || state != RUN),
    .req_valid      (s3_chase && !park_event && !(s3_ahead && ahead_full)),
    .req_llid       (s3_llid),
    .req_queued     (s3_enq_cnt - s3_entry.deq_cnt),
    .req_cached     (2'(s3_entry.head_valid) + 2'(s3_entry.second_valid)),
    .req_limit      (read_limit),
    .req_past_cache (read_past_cache),
    .req_ahead      (s3_ahead),
    .ahead_full     (ahead_full),
    .req_next_valid (s3_entry.next_valid),
    .req_chain      (s3_entry.chain_node),
    .req_tail       (s3_tail),
    .look_llid      (s1_llid),
    .look_ahead     (s2_look_ahead),
    .look_count     (look_count),
    .look_quanta    (look_quanta),
    .look_node      (look_node),
    .look_link      (look_link),
    .look_trusted   (look_trusted),
    .look_context   (look_context),
    .look_held      (look_held),
    .look_load      (look_load),
    .context_free   (context_free),
    .take           (s3_take),
    .take_context   (s3_take_context),
    .merge_valid    (merge_valid),
    .merge_llid     (merge_llid),
    .merge_taken    (p_merge),
    .rd_req         (rd_req),
    .rd_follow      (rd_follow),
    .rd_node        (rd_node),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_ret_node    (rd_ret_node),
    .rd_desc        (rd_desc),
    .rd_quanta_code (rd_quanta_code),
    .rd_link        (rd_link)
  );

`ifndef SYNTHESIS
  // Check that a node leaves only after its grant, and leaves once
  logic node_granted [NUM_NODES];
  logic node_parked  [NUM_NODES];

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      for (int n = 0; n < NUM_NODES; n++) begin
        node_granted[n] <= 1'b0;
        node_parked[n]  <= 1'b0;
      end
    end else begin
      if (s2_valid && !s2_scan && is_join) begin
        node_granted[s2_join_node] <= 1'b0;
        node_parked[s2_join_node]  <= 1'b0;
      end
      if (s2_valid && !s2_scan && !event_seen) begin
        for (int j = 0; j < 2; j++) begin
          if (2'(j) < take) begin
            node_granted[look_node[j]] <= 1'b0;
            node_parked[look_node[j]]  <= 1'b0;
          end
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (2'(i) < s3_granted) begin
          logic [NODE_W-1:0] node;

          node = i == 0 ? s3_head_node : s3_second_node;
          assert (!node_granted[node])
            else $error("grant_pipe: node %0d of llid %0d granted twice", node, s3_llid);
          node_granted[node] <= 1'b1;
        end
      end
      if (park_en) begin
        assert (node_granted[park_node] && !node_parked[park_node])
          else $error("grant_pipe: node %0d parked before its grant", park_node);
        node_parked[park_node] <= 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        if (free_en[i]) begin
          assert (node_granted[free_node[i]])
            else $error("grant_pipe: node %0d freed before its grant", free_node[i]);
          assert ((i == 0 && unpark_en) == node_parked[free_node[i]])
            else $error("grant_pipe: node %0d freed out of its parked state", free_node[i]);
          node_granted[free_node[i]] <= 1'b0;
          node_parked[free_node[i]]  <= 1'b0;
        end
      end
    end
  end

  // Check that a cached holder is the last cached descriptor
  always_ff @(posedge clk) begin
    if (!rst && (s3_granted != '0 || s3_take != '0) && s3_holder_mode && s3_head_cached) begin
      assert (s3_holder == (s3_second_cached ? s3_second_node : s3_head_node))
        else $error("grant_pipe: holder %0d of llid %0d is not its last cached node",
                    s3_holder, s3_llid);
    end
  end

  // Check the grant rules
  logic [POS_W-1:0] window_used [4];

  always_ff @(posedge clk) begin
    window_used[0] <= cfg.window;
    for (int d = 1; d < 4; d++) window_used[d] <= window_used[d-1];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(parked_skip && (grant_0 || grant_1 || park_now)))
        else $error("grant_pipe: parked llid %0d granted or parked again", s2_llid);
      assert (!(s2_valid && s2_offer && (is_join || is_rejoin) && base.parked && !event_seen))
        else $error("grant_pipe: join or rejoin of parked llid %0d", s2_llid);
      assert (!(grant_0 && grant_1) || second_valid)
        else $error("grant_pipe: both channels granted one descriptor of llid %0d", s2_llid);
      assert (!(s2_valid && s2_fetch && base.parked && !event_seen))
        else $error("grant_pipe: fetch pass found llid %0d parked", s2_llid);
      assert (!(s2_valid && !s2_scan && is_join && !event_seen && base.active))
        else $error("grant_pipe: join of llid %0d already active", s2_llid);
      assert (!(s2_valid && !s2_scan && is_rejoin && !event_seen && base.head_valid))
        else $error("grant_pipe: rejoin of llid %0d with a cached descriptor", s2_llid);
      assert (!(s2_valid && !s2_scan && !event_seen && active
                && !s2_shadow_bad && (s2_shadow.enq_cnt - base.deq_cnt) > CNT_W'(NUM_NODES)))
        else $error("grant_pipe: llid %0d dequeued past its enqueue count", s2_llid);
      assert (!(s3_valid && !s3_scan) || s3_positive == positive(s3_entry.deficit))
        else $error("grant_pipe: deficit sign flag of llid %0d out of step", s3_llid);
      assert (!(shadow_wr_en && (state == SCAN || state == SCAN_TAIL)))
        else $error("grant_pipe: shadow written during the flush scan");
      for (int c = 0; c < 2; c++) begin
        assert (!grant[c].valid
                || ($signed(grant[c].start - horizon) >= 0
                    && $signed(grant[c].start - horizon) < $signed(window_used[3])))
          else $error("grant_pipe: channel %0d granted at %0d outside the window of %0d",
                      c, grant[c].start, horizon);
      end
    end
  end
`endif

endmodule
