// Port slice
module port_slice
  import olt_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        alloc_clk,
  input  logic        alloc_rst,
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_lost,
  input  logic [3:0]  rx_lane_bits [4],
  output logic [3:0]  tx_lane_bits [4],
  input  logic [POS_W-1:0] rt_pos,
  input  logic        side_alive,
  output logic [RT_STEP_W-1:0] rt_step,
  input  logic        slice_req_tgl,
  input  logic        slice_we,
  input  logic [11:0] slice_addr,
  input  logic [31:0] slice_wdata,
  output logic        slice_ack_tgl,
  output logic [31:0] slice_rdata,
  output logic        link_down,
  output logic        event_tgl,
  output logic [3:0]  event_kinds,
  output logic [15:0] event_ecc,
  input  logic        event_ack_tgl
);

  // Link receive
  rx_entry_t  rx_wr_data;
  logic       rx_wr_en;
  logic       rx_wr_full;
  logic       rx_locked_raw;
  logic [15:0] crc_errors;
  logic [15:0] lock_losses;

  link_rx u_link_rx (
    .rx_clk       (rx_clk),
    .rx_rst       (rx_rst),
    .lane_bits    (rx_lane_bits),
    .fifo_wr_data (rx_wr_data),
    .fifo_wr_en   (rx_wr_en),
    .fifo_wr_full (rx_wr_full),
    .locked       (rx_locked_raw),
    .crc_errors   (crc_errors),
    .lock_losses  (lock_losses)
  );

  // Descriptor FIFO into the allocator clock
  rx_entry_t  desc_rd_data;
  logic       desc_rd_en;
  logic       desc_rd_empty;
  // The write level is probed by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] desc_wr_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] desc_rd_level;

  async_fifo #(
    .WIDTH  ($bits(rx_entry_t)),
    .ADDR_W (9)
  ) u_desc_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_rst),
    .wr_en    (rx_wr_en),
    .wr_data  (rx_wr_data),
    .wr_full  (rx_wr_full),
    .wr_level (desc_wr_level),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_partner_reset (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk   (alloc_clk),
    .rd_rst   (alloc_rst),
    .rd_en    (desc_rd_en),
    .rd_data  (desc_rd_data),
    .rd_empty (desc_rd_empty),
    .rd_level (desc_rd_level)
  );

  // Lock state into the allocator clock
  logic rx_locked;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_locked (
    .clk (alloc_clk),
    .rst (alloc_rst),
    .d   (rx_locked_raw),
    .q   (rx_locked)
  );

  // Configuration and host access
  port_cfg_t         cfg;
  logic              weight_wr_en;
  logic [LLID_W-1:0] weight_wr_llid;
  logic [WEIGHT_W-1:0] weight_wr_data;
  logic              profile_rate_wr;
  logic              profile_burst_wr;
  logic [PROFILE_W-1:0] profile_wr_index;
  profile_t          profile_wr_data;
  logic              view_req;
  logic [PROFILE_W-1:0] view_index;
  logic              view_taken;
  profile_t          view;
  logic              pipe_hold;
  logic              readback_start;
  logic [LLID_W-1:0] readback_llid;
  logic              readback_done;
  logic [LLID_W-1:0] readback_done_llid;
  logic [PROFILE_W-1:0] readback_index;
  logic              readback_index_bad;
  logic [28:0]       readback_level;
  logic [9:0]        readback_stamp;
  logic              readback_parked;
  logic              readback_full;
  logic [PROFILE_W-1:0] pass_index;
  logic [PROFILE_W-1:0] pass_index_read;
  logic [PROFILE_W-1:0] pass_index_written;
  logic              pass_index_forward;
  logic              pass_index_bad;
  logic              index_wr_en;
  logic [LLID_W-1:0] index_wr_llid;
  logic [PROFILE_W-1:0] index_wr_data;
  logic              index_error;
  logic [LLID_W-1:0] index_error_llid;
  logic              late_restamp;
  logic              index_landed;
  logic              release_valid;
  logic [LLID_W-1:0] release_llid;
  logic              release_taken;
  logic              park_event;
  logic [LLID_W:0]   calendar_count;
  logic              calendar_draining;
  logic              stat_rd_req;
  logic [3:0]        stat_rd_counter;
  logic [LLID_W-1:0] stat_rd_llid;
  logic              stat_rd_ack;
  logic [STAT_W-1:0] stat_rd_data;
  logic [CNT_W-1:0]  free_count;
  logic [CNT_W-1:0]  queued_total;
  logic              flushing;
  // Summary ECC flags of the slice, kept for the flush request
  /* verilator lint_off UNUSEDSIGNAL */
  logic              ecc_corrected;
  logic              ecc_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */
  ecc_report_t       ecc_reports [ECC_TABLES];
  logic              scrub_enable;
  logic [15:0]       scrub_interval;
  logic [31:0]       scrub_passes;

  slice_regs #(.PORT(PORT)) u_regs (
    .clk             (alloc_clk),
    .rst             (alloc_rst),
    .rx_clk          (rx_clk),
    .rx_rst          (rx_rst),
    .slice_req_tgl   (slice_req_tgl),
    .slice_we        (slice_we),
    .slice_addr      (slice_addr),
    .slice_wdata     (slice_wdata),
    .slice_ack_tgl   (slice_ack_tgl),
    .slice_rdata     (slice_rdata),
    .cfg             (cfg),
    .rt_step         (rt_step),
    .weight_wr_en    (weight_wr_en),
    .weight_wr_llid  (weight_wr_llid),
    .weight_wr_data  (weight_wr_data),
    .profile_rate_wr  (profile_rate_wr),
    .profile_burst_wr (profile_burst_wr),
    .profile_wr_index (profile_wr_index),
    .profile_wr_data  (profile_wr_data),
    .view_req         (view_req),
    .view_index       (view_index),
    .view_taken       (view_taken),
    .view             (view),
    .index_wr_en      (index_wr_en),
    .index_wr_llid    (index_wr_llid),
    .index_wr_data    (index_wr_data),
    .index_error      (index_error),
    .index_error_llid (index_error_llid),
    .late_restamp     (late_restamp),
    .park_event       (park_event),
    .release_event    (release_taken),
    .calendar_count   (calendar_count),
    .calendar_draining (calendar_draining),
    .readback_start   (readback_start),
    .readback_llid    (readback_llid),
    .readback_done    (readback_done),
    .readback_done_llid (readback_done_llid),
    .readback_index   (readback_index),
    .readback_index_bad (readback_index_bad),
    .readback_level   (readback_level),
    .readback_stamp   (readback_stamp),
    .readback_parked  (readback_parked),
    .readback_full    (readback_full),
    .stat_rd_req     (stat_rd_req),
    .stat_rd_counter (stat_rd_counter),
    .stat_rd_llid    (stat_rd_llid),
    .stat_rd_ack     (stat_rd_ack),
    .stat_rd_data    (stat_rd_data),
    .rx_locked       (rx_locked),
    .side_alive      (side_alive),
    .flushing        (flushing),
    .free_count      (free_count),
    .queued_total    (queued_total),
    .ecc_reports     (ecc_reports),
    .scrub_enable    (scrub_enable),
    .scrub_interval  (scrub_interval),
    .scrub_passes    (scrub_passes),
    .crc_errors      (crc_errors),
    .lock_losses     (lock_losses),
    .event_tgl       (event_tgl),
    .event_kinds     (event_kinds),
    .event_ecc       (event_ecc),
    .event_ack_tgl   (event_ack_tgl)
  );

  // ECC scrub
  logic [LLID_W-1:0] scrub_llid;
  logic              scrub_deq_req;
  logic              scrub_deq_force;
  logic              scrub_sched_hold;
  logic              scrub_deq_take;
  logic              scrub_link_req;
  logic              scrub_link_force;
  logic              scrub_link_take;
  logic              scrub_enq_req;
  logic              scrub_enq_hold;
  logic              scrub_enq_take;
  logic [NODE_W-1:0] scrub_node;
  logic              scrub_node_req;
  logic              scrub_node_force;
  logic              scrub_node_take;
  logic              scrub_node_busy;

  scrub u_scrub (
    .clk        (alloc_clk),
    .rst        (alloc_rst),
    .enable     (scrub_enable),
    .interval   (scrub_interval),
    .llid       (scrub_llid),
    .deq_req    (scrub_deq_req),
    .deq_force  (scrub_deq_force),
    .sched_hold (scrub_sched_hold),
    .deq_take   (scrub_deq_take),
    .ecc_shadow (ecc_reports[ECC_SHADOW]),
    .link_req   (scrub_link_req),
    .link_force (scrub_link_force),
    .link_take  (scrub_link_take),
    .enq_req    (scrub_enq_req),
    .enq_hold   (scrub_enq_hold),
    .enq_take   (scrub_enq_take),
    .node       (scrub_node),
    .node_req   (scrub_node_req),
    .node_force (scrub_node_force),
    .node_take  (scrub_node_take),
    .node_busy  (scrub_node_busy),
    .passes     (scrub_passes)
  );

  // Enqueue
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
  logic              enq_free_en;
  logic [NODE_W-1:0] enq_free_node;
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
  logic              enq_drop_valid;
  logic [LLID_W-1:0] enq_drop_llid;
  drop_cause_e       enq_drop_cause;
  logic              grant_scan_done;
  logic              pool_reset;
  logic              enq_corrected;
  logic              enq_uncorrectable;
  logic              rec_partner_reset;
  logic              tx_reset_seen;
  logic              pool_fresh;

  // Take the store's and the grant pipeline's uncorrectable reports into
  // enqueue a cycle late, which keeps their OR off the store and shadow
  // writes. Enqueue's own report still stops the arrival whose table word
  // failed in the report's cycle, and the grant pipeline stops in that cycle
  // as before.
  logic enq_flush;
  logic other_uncorrectable;

  // Register the record FIFO's partner reset in each slice. Its settle flop
  // is alike in every slice, so synthesis shares it, and unregistered it would
  // cross the device into each slice's enqueue. The keep holds one flop per
  // slice, since the two slices of a side see the same transmit reset.
  (* keep *)
  always_ff @(posedge alloc_clk) begin
    if (alloc_rst) tx_reset_seen <= 1'b0;
    else           tx_reset_seen <= rec_partner_reset;
  end

  enqueue u_enqueue (
    .clk             (alloc_clk),
    .rst             (alloc_rst),
    .cfg             (cfg),
    .fifo_data       (desc_rd_data),
    .fifo_empty      (desc_rd_empty),
    .fifo_rd         (desc_rd_en),
    .fifo_level      (desc_rd_level),
    .rx_locked       (rx_locked),
    .side_alive      (side_alive),
    .tx_reset        (tx_reset_seen),
    .ecc_flush       (enq_flush),
    .st_wr_node_en   (st_wr_node_en),
    .st_wr_node      (st_wr_node),
    .st_wr_desc      (st_wr_desc),
    .st_wr_link_en   (st_wr_link_en),
    .st_wr_link_addr (st_wr_link_addr),
    .st_wr_link_next (st_wr_link_next),
    .st_wr_cancel    (st_wr_cancel),
    .alloc_valid     (alloc_valid),
    .alloc_node      (alloc_node),
    .alloc_take      (alloc_take),
    .pool_empty      (pool_empty),
    .free_en         (enq_free_en),
    .free_node       (enq_free_node),
    .shadow_wr_claim (shadow_wr_claim),
    .shadow_wr_en    (shadow_wr_en),
    .shadow_wr_llid  (shadow_wr_llid),
    .shadow_wr_cnt   (shadow_wr_cnt),
    .shadow_wr_tail  (shadow_wr_tail),
    .join_valid      (join_valid),
    .join_entry      (join_entry),
    .drain_valid     (drain_valid),
    .drain_llid      (drain_llid),
    .drain_cnt       (drain_cnt),
    .notice_valid    (notice_valid),
    .notice          (notice),
    .notice_ready    (notice_ready),
    .stat_enq_valid  (stat_enq_valid),
    .stat_enq_llid   (stat_enq_llid),
    .stat_drop_valid (enq_drop_valid),
    .stat_drop_llid  (enq_drop_llid),
    .stat_drop_cause (enq_drop_cause),
    .flushing        (flushing),
    .grant_scan_done (grant_scan_done),
    .pool_reset      (pool_reset),
    .pool_fresh      (pool_fresh),
    .scrub_req       (scrub_enq_req),
    .scrub_hold      (scrub_enq_hold),
    .scrub_llid      (scrub_llid),
    .scrub_take      (scrub_enq_take),
    .ecc_main        (ecc_reports[ECC_ENQ_MAIN]),
    .ecc_copy        (ecc_reports[ECC_ENQ_COPY]),
    .ecc_corrected   (enq_corrected),
    .ecc_uncorrectable (enq_uncorrectable)
  );

  // Descriptor store and free list
  logic              rd_req;
  logic              rd_follow;
  logic [NODE_W-1:0] rd_node;
  logic              rd_gnt;
  logic              rd_valid;
  logic [NODE_W-1:0] rd_ret_node;
  node_t             rd_desc;
  logic [QNT_W+secded_parity(QNT_W)-1:0] rd_quanta_code;
  logic [NODE_W-1:0] rd_link;
  logic              grant_free_en [2];
  logic [NODE_W-1:0] grant_free_node [2];
  logic [CNT_W-1:0]  list_free;
  logic              store_corrected;
  logic              store_uncorrectable;

  desc_store u_store (
    .clk               (alloc_clk),
    .rst               (alloc_rst),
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
    .free_a_en         (enq_free_en),
    .free_a_node       (enq_free_node),
    .free_b_en         (grant_free_en[0]),
    .free_b_node       (grant_free_node[0]),
    .free_c_en         (grant_free_en[1]),
    .free_c_node       (grant_free_node[1]),
    .rd_req            (rd_req),
    .rd_follow         (rd_follow),
    .rd_node           (rd_node),
    .rd_gnt            (rd_gnt),
    .rd_valid          (rd_valid),
    .rd_ret_node       (rd_ret_node),
    .rd_desc           (rd_desc),
    .rd_quanta_code    (rd_quanta_code),
    .rd_link           (rd_link),
    .free_count        (list_free),
    .scrub_req         (scrub_node_req),
    .scrub_force       (scrub_node_force),
    .scrub_node        (scrub_node),
    .scrub_take        (scrub_node_take),
    .scrub_busy        (scrub_node_busy),
    .ecc_desc          (ecc_reports[ECC_STORE_DESC]),
    .ecc_link          (ecc_reports[ECC_STORE_LINK]),
    .ecc_corrected     (store_corrected),
    .ecc_uncorrectable (store_uncorrectable)
  );

  // Scheduler
  logic              offer_valid;
  ring_entry_t       offer;
  logic              offer_round;
  logic              offer_alone;
  logic              current_round;
  logic              current_single;
  logic              round_advance;
  logic              outcome_valid;
  logic [LLID_W-1:0] outcome_llid;
  outcome_e          outcome;
  logic              outcome_round;
  logic              outcome_short_visit;
  logic              outcome_backlog;
  logic [WEIGHT_W-1:0] weight;
  logic [PROFILE_W-1:0] pass_profile;
  logic              offer_next;
  logic [LLID_W-1:0] offer_next_llid;
  logic [LLID_W-1:0] pass_llid;
  logic              reoffer_wanted;
  logic              fetch_valid [2];
  logic [LLID_W-1:0] fetch_llid [2];
  logic              fetch_taken [2];
  logic              queue_current;
  logic [LLID_W:0]   ring_count;

  scheduler u_scheduler (
    .clk            (alloc_clk),
    .rst            (alloc_rst),
    .flushing       (flushing),
    .hold           (scrub_sched_hold || pipe_hold),
    .join_valid     (join_valid),
    .join_entry     (join_entry),
    .release_valid  (release_valid),
    .release_llid   (release_llid),
    .release_taken  (release_taken),
    .offer_valid    (offer_valid),
    .offer          (offer),
    .offer_round    (offer_round),
    .offer_alone    (offer_alone),
    .current_round  (current_round),
    .current_single (current_single),
    .round_advance  (round_advance),
    .outcome_valid  (outcome_valid),
    .outcome_llid   (outcome_llid),
    .outcome        (outcome),
    .outcome_round  (outcome_round),
    .outcome_short_visit (outcome_short_visit),
    .outcome_backlog (outcome_backlog),
    .weight         (weight),
    .weight_wr_en   (weight_wr_en),
    .weight_wr_llid (weight_wr_llid),
    .weight_wr_data (weight_wr_data),
    .offer_next     (offer_next),
    .offer_next_llid (offer_next_llid),
    .pass_llid      (pass_llid),
    .reoffer_wanted (reoffer_wanted),
    .fetch_valid    (fetch_valid),
    .fetch_llid     (fetch_llid),
    .fetch_taken    (fetch_taken),
    .queue_current  (queue_current),
    .pass_profile   (pass_profile),
    .pass_index     (pass_index),
    .pass_index_read (pass_index_read),
    .pass_index_written (pass_index_written),
    .pass_index_forward (pass_index_forward),
    .pass_index_bad (pass_index_bad),
    .index_wr_en    (index_wr_en),
    .index_wr_llid  (index_wr_llid),
    .index_wr_data  (index_wr_data),
    .index_error    (index_error),
    .index_error_llid (index_error_llid),
    .index_landed   (index_landed),
    .ring_count     (ring_count)
  );

  // Grant pipeline
  // A disabled port keeps queuing but both channels stop granting
  logic grant_enable;
  logic grant_flushing;

  assign grant_enable = side_alive && cfg.enable;

  // Stop granting in the cycle an uncorrectable word is reported, and in
  // every cycle until enqueue raises flushing. A descriptor read from the
  // store is graded two cycles after it returns, and its first grant can
  // leave the execute stage in that same cycle.
  assign grant_flushing = flushing || ecc_uncorrectable || other_uncorrectable;

  grant_t            grant [2];
  fill_t             fill [2];
  logic [POS_W-1:0]  horizon;
  logic              rec_stall;
  logic              stat_grant_valid;
  logic [LLID_W-1:0] stat_grant_llid;
  logic [1:0]        stat_grant_n;
  logic [QNT_W:0]    stat_grant_quanta;
  logic              scan_drop_valid;
  logic [LLID_W-1:0] scan_drop_llid;
  logic [CNT_W-1:0]  scan_drop_n;
  logic              grant_corrected;
  logic              grant_uncorrectable;
  logic              park_en;
  logic [NODE_W-1:0] park_node;
  logic              unpark_en;
  logic [1:0]        deq_count;

  grant_pipe u_grant (
    .clk              (alloc_clk),
    .rst              (alloc_rst),
    .cfg              (cfg),
    .rt_pos           (rt_pos),
    .side_alive       (grant_enable),
    .flushing         (grant_flushing),
    .grant_scan_done  (grant_scan_done),
    .offer_next       (offer_next),
    .offer_next_llid  (offer_next_llid),
    .pass_llid        (pass_llid),
    .reoffer_wanted   (reoffer_wanted),
    .fetch_valid      (fetch_valid),
    .fetch_llid       (fetch_llid),
    .fetch_taken      (fetch_taken),
    .queue_current    (queue_current),
    .offer_valid      (offer_valid),
    .offer            (offer),
    .offer_round      (offer_round),
    .offer_alone      (offer_alone),
    .outcome_valid    (outcome_valid),
    .outcome_llid     (outcome_llid),
    .outcome          (outcome),
    .outcome_round    (outcome_round),
    .outcome_short_visit (outcome_short_visit),
    .outcome_backlog (outcome_backlog),
    .current_round    (current_round),
    .current_single   (current_single),
    .round_advance    (round_advance),
    .ring_count       (ring_count),
    .shadow_wr_claim  (shadow_wr_claim),
    .shadow_wr_en     (shadow_wr_en),
    .shadow_wr_llid   (shadow_wr_llid),
    .shadow_wr_cnt    (shadow_wr_cnt),
    .shadow_wr_tail   (shadow_wr_tail),
    .drain_valid      (drain_valid),
    .drain_llid       (drain_llid),
    .drain_cnt        (drain_cnt),
    .rd_req           (rd_req),
    .rd_follow        (rd_follow),
    .rd_node          (rd_node),
    .rd_gnt           (rd_gnt),
    .rd_valid         (rd_valid),
    .rd_ret_node      (rd_ret_node),
    .rd_desc          (rd_desc),
    .rd_quanta_code   (rd_quanta_code),
    .rd_link          (rd_link),
    .free_en          (grant_free_en),
    .free_node        (grant_free_node),
    .park_en          (park_en),
    .park_node        (park_node),
    .unpark_en        (unpark_en),
    .deq_count        (deq_count),
    .weight           (weight),
    .pass_profile     (pass_profile),
    .rec_stall        (rec_stall),
    .profile_rate_wr  (profile_rate_wr),
    .profile_burst_wr (profile_burst_wr),
    .profile_wr_index (profile_wr_index),
    .profile_wr_data  (profile_wr_data),
    .view_req         (view_req),
    .view_index       (view_index),
    .view_taken       (view_taken),
    .view             (view),
    .pipe_hold        (pipe_hold),
    .readback_start   (readback_start),
    .readback_llid    (readback_llid),
    .readback_done    (readback_done),
    .readback_done_llid (readback_done_llid),
    .readback_index   (readback_index),
    .readback_index_bad (readback_index_bad),
    .readback_level   (readback_level),
    .readback_stamp   (readback_stamp),
    .readback_parked  (readback_parked),
    .readback_full    (readback_full),
    .pass_index       (pass_index),
    .pass_index_read  (pass_index_read),
    .pass_index_written (pass_index_written),
    .pass_index_forward (pass_index_forward),
    .pass_index_bad   (pass_index_bad),
    .grant            (grant),
    .fill             (fill),
    .horizon          (horizon),
    .stat_grant_valid (stat_grant_valid),
    .stat_grant_llid  (stat_grant_llid),
    .stat_grant_n     (stat_grant_n),
    .stat_grant_quanta (stat_grant_quanta),
    .stat_drop_valid  (scan_drop_valid),
    .stat_drop_llid   (scan_drop_llid),
    .stat_drop_n      (scan_drop_n),
    .scrub_req        (scrub_deq_req),
    .scrub_force      (scrub_deq_force),
    .scrub_llid       (scrub_llid),
    .scrub_take       (scrub_deq_take),
    .link_scrub_req   (scrub_link_req),
    .link_scrub_force (scrub_link_force),
    .link_scrub_take  (scrub_link_take),
    .ecc_dequeue      (ecc_reports[ECC_DEQUEUE]),
    .ecc_shadow       (ecc_reports[ECC_SHADOW]),
    .ecc_bucket       (ecc_reports[ECC_BUCKET]),
    .ecc_calendar     (ecc_reports[ECC_CALENDAR]),
    .late_restamp     (late_restamp),
    .index_landed     (index_landed),
    .release_valid    (release_valid),
    .release_llid     (release_llid),
    .release_taken    (release_taken),
    .park_event       (park_event),
    .calendar_count   (calendar_count),
    .calendar_draining (calendar_draining),
    .ecc_corrected    (grant_corrected),
    .ecc_uncorrectable (grant_uncorrectable)
  );

  // ECC events of the store and tables
  assign ecc_corrected     = store_corrected || grant_corrected || enq_corrected;
  assign ecc_uncorrectable = store_uncorrectable || grant_uncorrectable || enq_uncorrectable;

  // Flush enqueue on its own report at once and on the others a cycle late
  always_ff @(posedge alloc_clk) begin
    if (alloc_rst) other_uncorrectable <= 1'b0;
    else           other_uncorrectable <= store_uncorrectable || grant_uncorrectable;
  end

  assign enq_flush = enq_uncorrectable || other_uncorrectable;

`ifndef SYNTHESIS
  // Check that no grant is decided once a flush or an uncorrectable word is seen
  logic grant_stop_q;

  always_ff @(posedge alloc_clk) begin
    grant_stop_q <= !alloc_rst && grant_flushing;
    if (!alloc_rst && grant_stop_q) begin
      assert (!grant[0].valid && !grant[1].valid)
        else $error("port %0d: grant of llid %0d after a flush or an uncorrectable word",
                    PORT, grant[0].valid ? grant[0].llid : grant[1].llid);
    end
  end
`endif

  // Packers, one per channel
  logic      close_old_valid [2];
  envelope_t close_old [2];
  logic      close_new_valid [2];
  envelope_t close_new [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_packer
    packer #(.CHANNEL(channel)) u_packer (
      .clk             (alloc_clk),
      .rst             (alloc_rst),
      .own_grant       (grant[channel]),
      .other_grant     (grant[1 - channel]),
      .own_fill        (fill[channel]),
      .horizon         (horizon),
      .payload_quanta  (cfg.payload_quanta),
      .flushing        (flushing),
      .close_old_valid (close_old_valid[channel]),
      .close_old       (close_old[channel]),
      .close_new_valid (close_new_valid[channel]),
      .close_new       (close_new[channel])
    );
  end

  // Record merge
  logic      rec_wr_en;
  record_t   rec_wr_data;
  logic [8:0] rec_wr_level;
  logic      rec_wr_full;

  record_merge u_merge (
    .clk             (alloc_clk),
    .rst             (alloc_rst),
    .flushing        (flushing),
    .tx_reset        (tx_reset_seen),
    .pool_fresh      (pool_fresh),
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

  // Record FIFO into the transmit clock
  record_t   rec_rd_data;
  logic      rec_rd_en;
  logic      rec_rd_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] rec_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(
    .WIDTH  ($bits(record_t)),
    .ADDR_W (8)
  ) u_record_fifo (
    .wr_clk   (alloc_clk),
    .wr_rst   (alloc_rst),
    .wr_en    (rec_wr_en),
    .wr_data  (rec_wr_data),
    .wr_full  (rec_wr_full),
    .wr_level (rec_wr_level),
    .wr_partner_reset (rec_partner_reset),
    .rd_clk   (tx_clk),
    .rd_rst   (tx_rst),
    .rd_en    (rec_rd_en),
    .rd_data  (rec_rd_data),
    .rd_empty (rec_rd_empty),
    .rd_level (rec_rd_level)
  );

  // Link transmit
  link_tx u_link_tx (
    .tx_clk        (tx_clk),
    .tx_rst        (tx_rst),
    .tx_lost       (tx_lost),
    .fifo_rd_data  (rec_rd_data),
    .fifo_rd_empty (rec_rd_empty),
    .fifo_rd_en    (rec_rd_en),
    .lane_bits     (tx_lane_bits)
  );

  // Statistics
  llid_stats u_stats (
    .clk              (alloc_clk),
    .rst              (alloc_rst),
    .enq_valid        (stat_enq_valid),
    .enq_llid         (stat_enq_llid),
    .grant_valid      (stat_grant_valid),
    .grant_llid       (stat_grant_llid),
    .grant_n          (stat_grant_n),
    .grant_quanta     (stat_grant_quanta),
    .drop_a_valid     (enq_drop_valid),
    .drop_a_llid      (enq_drop_llid),
    .drop_a_cause     (enq_drop_cause),
    .drop_b_valid     (scan_drop_valid),
    .drop_b_llid      (scan_drop_llid),
    .drop_b_n         (scan_drop_n),
    .rd_req           (stat_rd_req),
    .rd_counter       (stat_rd_counter),
    .rd_llid          (stat_rd_llid),
    .rd_ack           (stat_rd_ack),
    .rd_data          (stat_rd_data)
  );

  // Count queued descriptors and parked nodes
  // A parked node is granted but still holds the link that its LLID's next
  // descriptor will be read through. It counts as free, and an accepted DRAIN
  // always frees the parked tail of its LLID.
  logic [LLID_W:0] parked;

  always_ff @(posedge alloc_clk) begin
    if (alloc_rst || pool_reset) begin
      queued_total <= '0;
      parked       <= '0;
    end else begin
      queued_total <= queued_total + CNT_W'(alloc_take) - CNT_W'(deq_count);
      parked       <= parked + (LLID_W + 1)'(park_en) - (LLID_W + 1)'(unpark_en)
                      - (LLID_W + 1)'(enq_free_en);
    end
  end

  assign free_count = list_free + CNT_W'(parked);

  // Register the alarm for its synchronizer in the control clock
  always_ff @(posedge alloc_clk) begin
    if (alloc_rst) begin
      link_down <= 1'b1;
    end else begin
      link_down <= !rx_locked || !side_alive;
    end
  end

  // Testbench probes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CNT_W-1:0] dbg_free_count;
  logic [CNT_W-1:0] dbg_queued_total;
  logic             dbg_dual_same_llid;
  logic             dbg_dual_enq_inflight;
  /* verilator lint_on UNUSEDSIGNAL */

  assign dbg_free_count     = free_count;
  assign dbg_queued_total   = queued_total;
  assign dbg_dual_same_llid = grant[0].valid && grant[1].valid
                              && grant[0].llid == grant[1].llid;

  // Flag a dual grant whose LLID was enqueued in the last three cycles
  logic [LLID_W-1:0] recent_enq_llid [3];
  logic [2:0]        recent_enq_valid;

  always_ff @(posedge alloc_clk) begin
    if (alloc_rst) begin
      recent_enq_valid <= '0;
    end else begin
      recent_enq_valid <= {recent_enq_valid[1:0], stat_enq_valid};
    end
    recent_enq_llid[0] <= stat_enq_llid;
    recent_enq_llid[1] <= recent_enq_llid[0];
    recent_enq_llid[2] <= recent_enq_llid[1];
  end

  always_comb begin
    dbg_dual_enq_inflight = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (dbg_dual_same_llid && recent_enq_valid[index]
          && recent_enq_llid[index] == grant[0].llid) begin
        dbg_dual_enq_inflight = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Check free plus queued descriptors every cycle
  always_ff @(posedge alloc_clk) begin
    if (!alloc_rst && !pool_reset) begin
      assert (32'(free_count) + 32'(queued_total) == NUM_NODES)
        else $error("port %0d: free %0d + queued %0d != %0d",
                    PORT, free_count, queued_total, NUM_NODES);
    end
  end

  // Track each node through free, queued and parked
  typedef enum logic [1:0] {
    NODE_FREE,
    NODE_QUEUED,
    NODE_PARKED
  } node_state_e;

  node_state_e node_state [NUM_NODES];
  int          parked_nodes;

  always_ff @(posedge alloc_clk) begin
    if (alloc_rst || pool_reset) begin
      for (int n = 0; n < NUM_NODES; n++) node_state[n] <= NODE_FREE;
      parked_nodes <= 0;
    end else begin
      int granted_nodes;
      int parked_next;

      granted_nodes = 0;
      parked_next   = parked_nodes;
      if (alloc_take && alloc_valid) begin
        assert (node_state[alloc_node] == NODE_FREE)
          else $error("port %0d: node %0d handed out while in use", PORT, alloc_node);
        node_state[alloc_node] <= NODE_QUEUED;
      end
      if (park_en) begin
        assert (node_state[park_node] == NODE_QUEUED)
          else $error("port %0d: node %0d parked while not queued", PORT, park_node);
        node_state[park_node] <= NODE_PARKED;
        granted_nodes++;
        parked_next++;
      end
      for (int i = 0; i < 2; i++) begin
        if (grant_free_en[i]) begin
          if (i == 0 && unpark_en) begin
            assert (node_state[grant_free_node[i]] == NODE_PARKED)
              else $error("port %0d: node %0d released while not parked", PORT,
                          grant_free_node[i]);
            parked_next--;
          end else begin
            assert (node_state[grant_free_node[i]] == NODE_QUEUED)
              else $error("port %0d: node %0d freed at its grant while not queued", PORT,
                          grant_free_node[i]);
            granted_nodes++;
          end
          node_state[grant_free_node[i]] <= NODE_FREE;
        end
      end
      if (enq_free_en) begin
        assert (node_state[enq_free_node] == NODE_PARKED)
          else $error("port %0d: drained tail %0d freed while not parked", PORT, enq_free_node);
        node_state[enq_free_node] <= NODE_FREE;
        parked_next--;
      end
      assert (granted_nodes == int'(deq_count))
        else $error("port %0d: %0d descriptors granted but %0d nodes left the queue", PORT,
                    deq_count, granted_nodes);
      assert (parked_nodes == int'(parked))
        else $error("port %0d: %0d nodes parked, count says %0d", PORT, parked_nodes, parked);
      parked_nodes <= parked_next;
    end
  end
`endif

endmodule
