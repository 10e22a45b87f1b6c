// Scrub testbench on the allocator of one slice
`timescale 1ns/1ps

module tb_scrub;
  import olt_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = ~clk;

  // Run settings
  string scenario    = "pass";
  int    seed        = 1;
  int    arrival_pct = 30;
  int    llid_count  = 64;
  int    interval    = 16;
  bit    scrub_on    = 1'b1;
  string dump_name   = "";
  int    dump_file   = 0;
  int    errors      = 0;

  task automatic fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // Configuration and time
  port_cfg_t        cfg = PORT_CFG_RESET;
  logic [39:0]      rt_acc = '0;
  logic [POS_W-1:0] rt_pos = '0;

  int time_scale = 1;

  always_ff @(posedge clk) begin
    rt_acc <= rt_acc + 40'(2 * time_scale * int'(RT_STEP_RESET));
    rt_pos <= rt_acc[39:16];
  end

  // Descriptor FIFO model
  rx_entry_t link_fifo [$];
  rx_entry_t fifo_data;
  logic      fifo_empty;
  logic      fifo_rd;

  always_comb begin
    fifo_empty = link_fifo.size() == 0;
    fifo_data  = fifo_empty ? rx_entry_t'('0) : link_fifo[0];
  end

  // Allocator of one slice, wired as in the port slice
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
  logic              stat_enq_valid;
  logic [LLID_W-1:0] stat_enq_llid;
  logic              flushing;
  logic              grant_scan_done;
  logic              pool_reset;
  logic              rd_req;
  logic              rd_follow;
  logic [NODE_W-1:0] rd_node;
  logic              rd_gnt;
  logic              rd_valid;
  logic [NODE_W-1:0] rd_ret_node;
  node_t             rd_desc;
  logic [QNT_W+secded_parity(QNT_W)-1:0] rd_quanta_code;
  logic [NODE_W-1:0] rd_link;
  logic              chase_free_en [2];
  logic [NODE_W-1:0] chase_free_node [2];
  logic [NODE_W:0]   free_count;
  logic              offer_valid;
  ring_entry_t       offer;
  logic              outcome_valid;
  logic [LLID_W-1:0] outcome_llid;
  outcome_e          outcome;
  logic              offer_round;
  logic              offer_alone;
  logic              current_round;
  logic              current_single;
  logic              round_advance;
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
  logic              release_valid;
  logic [LLID_W-1:0] release_llid;
  logic              release_taken;
  logic              index_landed;
  logic              pipe_hold;
  logic [PROFILE_W-1:0] pass_index;
  logic [PROFILE_W-1:0] pass_index_read;
  logic [PROFILE_W-1:0] pass_index_written;
  logic              pass_index_forward;
  logic              pass_index_bad;
  logic [LLID_W:0]   ring_count;
  grant_t            grant [2];
  fill_t             fill [2];
  logic [POS_W-1:0]  horizon;
  ecc_report_t       ecc_reports [ECC_TABLES];


  logic [LLID_W-1:0] scrub_llid;
  logic              scrub_deq_req;
  logic              scrub_link_req;
  logic              scrub_link_force;
  logic              scrub_link_take;
  logic              scrub_deq_force;
  logic              scrub_sched_hold;
  logic              scrub_deq_take;
  logic              scrub_enq_req;
  logic              scrub_enq_hold;
  logic              scrub_enq_take;
  logic [NODE_W-1:0] scrub_node;
  logic              scrub_node_req;
  logic              scrub_node_force;
  logic              scrub_node_take;
  logic              scrub_node_busy;
  logic [31:0]       scrub_passes;
  logic              scrub_enable = 1'b0;

  scrub u_scrub (
    .clk        (clk),
    .rst        (rst),
    .enable     (scrub_enable),
    .interval   (16'(interval)),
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

  enqueue u_enqueue (
    .clk (clk), .rst (rst), .cfg (cfg),
    .fifo_data (fifo_data), .fifo_empty (fifo_empty), .fifo_rd (fifo_rd),
    .rx_locked (1'b1), .side_alive (1'b1),
    .st_wr_node_en (st_wr_node_en), .st_wr_node (st_wr_node), .st_wr_desc (st_wr_desc),
    .st_wr_link_en (st_wr_link_en), .st_wr_link_addr (st_wr_link_addr),
    .st_wr_link_next (st_wr_link_next),
    .st_wr_cancel    (st_wr_cancel),
    .alloc_valid (alloc_valid), .alloc_node (alloc_node), .alloc_take (alloc_take),
    .pool_empty (pool_empty), .free_en (enq_free_en), .free_node (enq_free_node),
    .shadow_wr_claim (shadow_wr_claim), .shadow_wr_en (shadow_wr_en),
    .shadow_wr_llid (shadow_wr_llid),
    .shadow_wr_cnt (shadow_wr_cnt), .shadow_wr_tail (shadow_wr_tail),
    .join_valid (join_valid), .join_entry (join_entry),
    .drain_valid (drain_valid), .drain_llid (drain_llid), .drain_cnt (drain_cnt),
    .notice_valid (notice_valid), .notice (notice), .notice_ready (1'b1),
    .stat_enq_valid (stat_enq_valid), .stat_enq_llid (stat_enq_llid),
    .stat_drop_valid (), .stat_drop_llid (),
    .flushing (flushing), .grant_scan_done (grant_scan_done), .pool_reset (pool_reset),
    .scrub_req (scrub_enq_req), .scrub_hold (scrub_enq_hold), .scrub_llid (scrub_llid),
    .scrub_take (scrub_enq_take),
    .ecc_main (ecc_reports[ECC_ENQ_MAIN]), .ecc_copy (ecc_reports[ECC_ENQ_COPY]),
    .ecc_corrected (), .ecc_uncorrectable ()
  );

  desc_store u_store (
    .clk (clk), .rst (rst), .pool_reset (pool_reset),
    .st_wr_node_en (st_wr_node_en), .st_wr_node (st_wr_node), .st_wr_desc (st_wr_desc),
    .st_wr_link_en (st_wr_link_en), .st_wr_link_addr (st_wr_link_addr),
    .st_wr_link_next (st_wr_link_next),
    .st_wr_cancel    (st_wr_cancel),
    .alloc_valid (alloc_valid), .alloc_node (alloc_node), .alloc_take (alloc_take),
    .pool_empty (pool_empty),
    .free_a_en (enq_free_en), .free_a_node (enq_free_node),
    .free_b_en (chase_free_en[0]), .free_b_node (chase_free_node[0]),
    .free_c_en (chase_free_en[1]), .free_c_node (chase_free_node[1]),
    .rd_req (rd_req), .rd_follow (rd_follow), .rd_node (rd_node), .rd_gnt (rd_gnt),
    .rd_valid (rd_valid), .rd_ret_node (rd_ret_node), .rd_desc (rd_desc),
    .rd_quanta_code (rd_quanta_code), .rd_link (rd_link),
    .scrub_req (scrub_node_req), .scrub_force (scrub_node_force), .scrub_node (scrub_node),
    .scrub_take (scrub_node_take), .scrub_busy (scrub_node_busy),
    .free_count (free_count),
    .ecc_desc (ecc_reports[ECC_STORE_DESC]), .ecc_link (ecc_reports[ECC_STORE_LINK]),
    .ecc_corrected (), .ecc_uncorrectable ()
  );

  scheduler u_scheduler (
    .clk (clk), .rst (rst), .flushing (flushing), .hold (scrub_sched_hold || pipe_hold),
    .join_valid (join_valid), .join_entry (join_entry),
    .release_valid (release_valid), .release_llid (release_llid),
    .release_taken (release_taken),
    .offer_valid (offer_valid), .offer (offer), .offer_round (offer_round),
    .offer_alone (offer_alone), .current_round (current_round),
    .current_single (current_single), .round_advance (round_advance),
    .outcome_valid (outcome_valid), .outcome_llid (outcome_llid), .outcome (outcome),
    .outcome_round (outcome_round),
    .outcome_short_visit (outcome_short_visit),
    .outcome_backlog (outcome_backlog),
    .offer_next (offer_next), .offer_next_llid (offer_next_llid), .pass_llid (pass_llid),
    .reoffer_wanted (reoffer_wanted),
    .fetch_valid (fetch_valid), .fetch_llid (fetch_llid), .fetch_taken (fetch_taken), .queue_current (queue_current),
    .weight (weight), .pass_profile (pass_profile), .pass_index (pass_index),
    .pass_index_read (pass_index_read), .pass_index_written (pass_index_written),
    .pass_index_forward (pass_index_forward),
    .pass_index_bad (pass_index_bad),
    .weight_wr_en (1'b0), .weight_wr_llid ('0), .weight_wr_data ('0),
    .index_wr_en (1'b0), .index_wr_llid ('0), .index_wr_data ('0),
    .index_error (), .index_error_llid (), .index_landed (index_landed),
    .ring_count (ring_count)
  );

  grant_pipe u_grant (
    .clk (clk), .rst (rst), .cfg (cfg), .rt_pos (rt_pos), .side_alive (grant_alive),
    .flushing (flushing), .grant_scan_done (grant_scan_done),
    .offer_next (offer_next), .offer_next_llid (offer_next_llid), .pass_llid (pass_llid),
    .reoffer_wanted (reoffer_wanted),
    .fetch_valid (fetch_valid), .fetch_llid (fetch_llid), .fetch_taken (fetch_taken), .queue_current (queue_current),
    .offer_valid (offer_valid), .offer (offer), .offer_round (offer_round),
    .offer_alone (offer_alone),
    .outcome_valid (outcome_valid), .outcome_llid (outcome_llid), .outcome (outcome),
    .outcome_round (outcome_round),
    .outcome_short_visit (outcome_short_visit), .outcome_backlog (outcome_backlog),
    .current_round (current_round),
    .current_single (current_single), .round_advance (round_advance),
    .ring_count (ring_count),
    .shadow_wr_claim (shadow_wr_claim), .shadow_wr_en (shadow_wr_en),
    .shadow_wr_llid (shadow_wr_llid),
    .shadow_wr_cnt (shadow_wr_cnt), .shadow_wr_tail (shadow_wr_tail),
    .drain_valid (drain_valid), .drain_llid (drain_llid), .drain_cnt (drain_cnt),
    .rd_req (rd_req), .rd_follow (rd_follow), .rd_node (rd_node), .rd_gnt (rd_gnt),
    .rd_valid (rd_valid), .rd_ret_node (rd_ret_node), .rd_desc (rd_desc),
    .rd_quanta_code (rd_quanta_code), .rd_link (rd_link),
    .free_en (chase_free_en), .free_node (chase_free_node),
    .weight (weight), .pass_profile (pass_profile), .rec_stall (1'b0),
    .profile_rate_wr (1'b0), .profile_burst_wr (1'b0), .profile_wr_index ('0),
    .profile_wr_data ('0), .view_req (1'b0), .view_index ('0), .view_taken (), .view (),
    .pipe_hold (pipe_hold), .readback_start (1'b0), .readback_llid ('0),
    .readback_done (), .readback_done_llid (), .readback_index (), .readback_index_bad (),
    .readback_level (), .readback_stamp (), .readback_parked (), .readback_full (),
    .pass_index (pass_index),
    .pass_index_read (pass_index_read), .pass_index_written (pass_index_written),
    .pass_index_forward (pass_index_forward), .pass_index_bad (pass_index_bad),
    .grant (grant), .fill (fill), .horizon (horizon),
    .stat_grant_valid (), .stat_grant_llid (), .stat_grant_n (),
    .stat_drop_valid (), .stat_drop_llid (), .stat_drop_n (),
    .scrub_req (scrub_deq_req), .scrub_force (scrub_deq_force), .scrub_llid (scrub_llid),
    .scrub_take (scrub_deq_take),
    .link_scrub_req (scrub_link_req), .link_scrub_force (scrub_link_force),
    .link_scrub_take (scrub_link_take),
    .ecc_dequeue (ecc_reports[ECC_DEQUEUE]), .ecc_shadow (ecc_reports[ECC_SHADOW]),
    .ecc_bucket (ecc_reports[ECC_BUCKET]), .ecc_calendar (ecc_reports[ECC_CALENDAR]),
    .late_restamp (), .index_landed (index_landed), .release_valid (release_valid),
    .release_llid (release_llid), .release_taken (release_taken), .park_event (),
    .calendar_count (), .calendar_draining (),
    .ecc_corrected (), .ecc_uncorrectable ()
  );

  // Traffic
  bit          grant_alive = 1'b1;
  bit          short_frames = 1'b0;
  bit          generate_traffic = 1'b0;
  int          llid_base = 0;
  int          backlog_llid = -1;
  int          sequence_number = 0;
  int unsigned enqueued [NUM_LLID];
  int unsigned granted [NUM_LLID];
  int unsigned grants_total = 0;
  int unsigned enqueued_total = 0;
  longint      cycle = 0;

  task automatic push_desc(input int llid);
    desc_t desc;
    desc.llid   = LLID_W'(llid);
    desc.length = LEN_W'(short_frames ? 64 : $urandom_range(64, 300));
    desc.flags  = '0;
    desc.seq    = SEQ_W'(sequence_number);
    sequence_number++;
    link_fifo.push_back('{RXE_DESC, 2'b00, 32'(desc)});
  endtask

  always @(posedge clk) begin
    cycle++;
    if (fifo_rd) void'(link_fifo.pop_front());
    if (!rst && generate_traffic && link_fifo.size() < 400) begin
      if (backlog_llid >= 0) begin
        if (link_fifo.size() < 16 && enqueued_total - grants_total < 1000) push_desc(backlog_llid);
      end else if ($urandom_range(99) < arrival_pct) begin
        push_desc(llid_base + $urandom_range(llid_count - 1));
      end
    end
    if (stat_enq_valid) begin
      enqueued[stat_enq_llid]++;
      enqueued_total++;
    end
    for (int c = 0; c < 2; c++) begin
      if (grant[c].valid) begin
        granted[grant[c].llid]++;
        grants_total++;
        if (dump_file != 0) $fdisplay(dump_file, "%0d %0d %0d", cycle, c, grant[c].llid);
      end
    end
  end

  // Collect ECC reports
  int unsigned scrub_corrected [string];
  int unsigned read_corrected [string];
  int unsigned uncorrectable [string];
  int unsigned holds = 0;
  int unsigned node_forces = 0;
  int unsigned enq_holds = 0;
  int unsigned chase_refused = 0;

  function automatic string word_name(input int table_id, input int address);
    return $sformatf("%0d:%0d", table_id, address);
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int t = 0; t < ECC_TABLES; t++) begin
        ecc_report_t report;
        report = ecc_reports[t];
        if (report.corrected && report.scrub) scrub_corrected[word_name(t, report.address)]++;
        if (report.corrected && !report.scrub) read_corrected[word_name(t, report.address)]++;
        if (report.uncorrectable) uncorrectable[word_name(t, report.address)]++;
      end
      if (scrub_sched_hold) holds++;
      if (scrub_node_force && scrub_node_take) node_forces++;
      if (scrub_enq_hold && scrub_enq_take) enq_holds++;
      if (scrub_node_take && rd_req) chase_refused++;
    end
  end

  // Stored words by table
  function automatic logic [127:0] stored_word(input int table_id, input int address);
    case (table_id)
      ECC_STORE_DESC: return 128'(u_store.u_desc.memory[address]);
      ECC_STORE_LINK: return 128'({u_store.g_link[4].u_link.memory[address],
                                   u_store.g_link[3].u_link.memory[address],
                                   u_store.g_link[2].u_link.memory[address],
                                   u_store.g_link[1].u_link.memory[address],
                                   u_store.g_link[0].u_link.memory[address]});
      ECC_ENQ_MAIN:   return 128'(u_enqueue.u_table.u_main.memory[address]);
      ECC_ENQ_COPY:   return 128'(u_enqueue.u_table.u_copy.memory[address]);
      ECC_SHADOW:     return 128'(u_grant.u_shadow_table.memory[address]);
      ECC_BUCKET:     return 128'(u_grant.u_bucket_table.memory[address]);
      default:        return 128'(u_grant.u_dequeue_table.memory[address]);
    endcase
  endfunction

  function automatic int table_width(input int table_id);
    case (table_id)
      ECC_STORE_DESC: return u_store.u_desc.backdoor_width();
      ECC_STORE_LINK: return 18;
      ECC_ENQ_MAIN:   return u_enqueue.u_table.u_main.backdoor_width();
      ECC_ENQ_COPY:   return u_enqueue.u_table.u_copy.backdoor_width();
      ECC_SHADOW:     return u_grant.u_shadow_table.backdoor_width();
      ECC_BUCKET:     return u_grant.u_bucket_table.backdoor_width();
      default:        return u_grant.u_dequeue_table.backdoor_width();
    endcase
  endfunction

  task automatic flip(input int table_id, input int address, input int bit_index);
    case (table_id)
      ECC_STORE_DESC: u_store.u_desc.backdoor_flip(NODE_W'(address), 6'(bit_index));
      ECC_STORE_LINK: u_store.flip_link_bit(NODE_W'(address), bit_index);
      ECC_ENQ_MAIN:   u_enqueue.u_table.u_main.backdoor_flip(LLID_W'(address), 5'(bit_index));
      ECC_ENQ_COPY:   u_enqueue.u_table.u_copy.backdoor_flip(LLID_W'(address), 5'(bit_index));
      ECC_SHADOW:     u_grant.u_shadow_table.backdoor_flip(LLID_W'(address), 5'(bit_index));
      ECC_BUCKET:     u_grant.u_bucket_table.backdoor_flip(LLID_W'(address), 6'(bit_index));
      default:        u_grant.u_dequeue_table.backdoor_flip(LLID_W'(address), 7'(bit_index));
    endcase
  endtask

  // Check a SECDED word laid out as {overall parity, Hamming checks, data}
  function automatic bit code_clean(input logic [127:0] word, input int width);
    int data_w;
    int parity_w;
    int position;
    logic [7:0] hamming;

    data_w = width;
    while (data_w + secded_parity(data_w) > width) data_w--;
    parity_w = secded_parity(data_w);
    hamming  = '0;
    position = 2;
    for (int j = 0; j < data_w; j++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      for (int i = 0; i < parity_w - 1; i++) if (((position >> i) & 1) == 1) hamming[i] ^= word[j];
    end
    for (int i = 0; i < parity_w - 1; i++) if (hamming[i] != word[data_w + i]) return 1'b0;
    return ^(word & ((128'(1) << (data_w + parity_w)) - 128'(1))) == 1'b0;
  endfunction

  function automatic bit word_clean(input int table_id, input int address);
    logic [127:0] word;
    word = stored_word(table_id, address);
    if (table_id == ECC_STORE_DESC) begin
      logic [127:0] quanta_code;
      quanta_code = 128'({word[53:49], word[9:0]});
      return code_clean(word, 49) && code_clean(quanta_code, 15);
    end
    return code_clean(word, table_id == ECC_STORE_DESC ? 49 : table_width(table_id));
  endfunction

  // Run for a number of cycles
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic drain();
    int guard = 0;
    generate_traffic = 1'b0;
    while ((link_fifo.size() != 0 || grants_total != enqueued_total) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    run_cycles(2000);
    $display("scrub: drained, %0d enqueued, %0d granted, %0d free nodes", enqueued_total,
             grants_total, free_count);
    if (grants_total != enqueued_total) fail("not every descriptor was granted");
    for (int l = 0; l < NUM_LLID; l++) begin
      if (granted[l] != enqueued[l])
        fail($sformatf("llid %0d: %0d enqueued, %0d granted", l, enqueued[l], granted[l]));
    end
    if (free_count != (NODE_W + 1)'(NUM_NODES)) fail("nodes missing after the drain");
  endtask

  // Wait for a number of complete passes from now
  longint waited;

  task automatic wait_passes(input int count, input int limit_cycles);
    int unsigned start;
    longint      began;
    longint      last;
    longint      longest;
    start   = scrub_passes;
    began   = cycle;
    last    = cycle;
    longest = 0;
    while (scrub_passes - start < count + 1 && cycle - began < limit_cycles) begin
      @(posedge clk);
      if (scrub_passes != start && u_scrub.step_start) begin
        if (cycle - last > longest) longest = cycle - last;
      end
      if (u_scrub.step_start) last = cycle;
    end
    #1;
    waited = cycle - began;
    $display("scrub: %0d passes in %0d cycles, longest step %0d cycles", scrub_passes - start,
             waited, longest);
    if (scrub_passes - start < count + 1) fail("the scrub did not complete its passes in time");
    if (interval >= 128 && longest > interval) fail("a step outlasted the interval");
  endtask

  // Give a few idle LLIDs a valid entry in every table
  task automatic settle_llids(input int first, input int count);
    for (int l = first; l < first + count; l++) push_desc(l);
    run_cycles(3000);
  endtask

  // Words planted with errors, away from the traffic
  int plant_table [$];
  int plant_address [$];

  task automatic plant(input int table_id, input int address, input int bits);
    int width;
    int first;
    // A double error goes into one code, which for the descriptor is the long one
    width = table_id == ECC_STORE_LINK ? 18 : table_width(table_id);
    if (table_id == ECC_STORE_DESC && bits == 2) width = 49;
    first = $urandom_range(width - 1);
    flip(table_id, address, first);
    if (bits == 2) flip(table_id, address, (first + 1 + $urandom_range(width - 2)) % width);
    plant_table.push_back(table_id);
    plant_address.push_back(address);
  endtask

  // One scrub pass under traffic corrects a single error in every table
  task automatic scenario_pass();
    settle_llids(600, 12);
    generate_traffic = 1'b1;
    run_cycles(2000);
    // The calendar's link words are not scrubbed yet
    for (int t = 0; t < ECC_CALENDAR; t++) begin
      for (int k = 0; k < 3; k++) begin
        // Bucket words are planted in LLIDs that were written, because an
        // unwritten one reads as full and is only overwritten
        if (t <= ECC_STORE_LINK)  plant(t, 3000 + 16 * t + k, 1);
        else if (t == ECC_BUCKET) plant(t, 603 + k, 1);
        else                      plant(t, 600 + 3 * (t - ECC_ENQ_MAIN) + k, 1);
      end
    end
    $display("scrub: planted %0d single errors in seven tables", plant_table.size());
    scrub_enable = scrub_on;
    wait_passes(1, 4096 * (interval + 40) * 2);
    $display("scrub: highest node handed out %0d", int'(u_store.u_free_list.init_next));
    for (int i = 0; i < plant_table.size(); i++) begin
      string name;
      name = word_name(plant_table[i], plant_address[i]);
      // The restamp sweep passes every LLID as well, so it can correct the
      // grant side's words before the scrub gets there
      if (!scrub_corrected.exists(name)
          && !(plant_table[i] >= ECC_SHADOW && read_corrected.exists(name)))
        fail($sformatf("word %s never corrected by the scrub", name));
      if (!word_clean(plant_table[i], plant_address[i]))
        fail($sformatf("word %s still holds its error", name));
    end
    $display("scrub: %0d words corrected by the scrub, %0d by reads, %0d uncorrectable",
             scrub_corrected.num(), read_corrected.num(), uncorrectable.num());
    if (uncorrectable.num() != 0) fail("uncorrectable words reported");
    drain();
  endtask

  // Double errors are reported, store words poisoned and table words left
  // unchanged. Two whole passes follow the plants, so a poisoned word is
  // read again and must not be reported again.
  task automatic scenario_double();
    logic [127:0] saved_words [$];
    logic [127:0] poison;

    settle_llids(600, 8);
    plant(ECC_STORE_DESC, 3100, 2);
    plant(ECC_STORE_LINK, 3101, 2);
    plant(ECC_ENQ_MAIN, 601, 2);
    plant(ECC_DEQUEUE, 603, 2);
    for (int i = 0; i < plant_table.size(); i++)
      saved_words.push_back(stored_word(plant_table[i], plant_address[i]));
    scrub_enable = 1'b1;
    wait_passes(2, 4096 * (interval + 40) * 3);
    for (int i = 0; i < plant_table.size(); i++) begin
      string name;
      name = word_name(plant_table[i], plant_address[i]);
      poison = plant_table[i] == ECC_STORE_LINK ? 128'hD8000 : '0;
      if (!uncorrectable.exists(name)) fail($sformatf("word %s not reported uncorrectable", name));
      if (plant_table[i] == ECC_STORE_DESC || plant_table[i] == ECC_STORE_LINK) begin
        if (stored_word(plant_table[i], plant_address[i]) != poison)
          fail($sformatf("store word %s was not poisoned", name));
        else if (uncorrectable[name] != 1)
          fail($sformatf("poisoned store word %s reported %0d times", name, uncorrectable[name]));
        else
          $display("scrub: store word %s reported once and poisoned", name);
      end else if (stored_word(plant_table[i], plant_address[i]) != saved_words[i])
        fail($sformatf("word %s was written back", name));
      else
        $display("scrub: word %s reported %0d times and left unchanged", name,
                 uncorrectable[name]);
    end
  endtask

  // One LLID alone on the ring, offered every cycle and reading port B all the
  // time, still lets every pass finish on time, and its rate barely moves
  task automatic scenario_alone();
    int unsigned grants_before;
    int unsigned grants_off;
    int unsigned grants_on;
    int          window;

    window = 4096 * interval;
    backlog_llid = 7;
    short_frames = 1'b1;
    time_scale = 3;
    generate_traffic = 1'b1;
    run_cycles(5000);
    grants_before = grants_total;
    run_cycles(window);
    grants_off = grants_total - grants_before;
    scrub_enable = 1'b1;
    grants_before = grants_total;
    wait_passes(1, 4096 * (interval + 40) * 2);
    grants_on = grants_total - grants_before;
    $display("scrub: alone, %.4f grants a cycle with the scrub off, %.4f on",
             real'(grants_off) / real'(window), real'(grants_on) / real'(waited));
    $display("scrub: %0d scheduler holds, %0d forced store reads, %0d forced enqueue reads",
             holds, node_forces, enq_holds);
    $display("scrub: %0d chase reads met a scrub read and were retried", chase_refused);
    if (real'(grants_on) / real'(waited) < 0.99 * real'(grants_off) / real'(window))
      fail("the scrub slowed the LLID down");
    if (real'(grants_on) / real'(waited) < 40.0 / 75.0) fail("the LLID fell below 40 M/s");
    if (holds == 0) fail("no forced offer was needed, so nothing was shown");
    drain();
  endtask

  // A backlog of many LLIDs drained at the chase's full rate keeps port B
  // busy, and the steps still end within the interval
  int unsigned longest_step = 0;
  longint      last_step = 0;
  int unsigned port_b_used = 0;

  always @(posedge clk) begin
    if (rd_gnt || u_store.push_b_en || u_store.fetch_en || u_store.redo) port_b_used++;
    if (u_scrub.step_start) begin
      if (last_step != 0 && cycle - last_step > longest_step) longest_step = cycle - last_step;
      last_step = cycle;
    end
  end

  task automatic scenario_busy();
    int unsigned forced_before;
    longint      began;

    short_frames = 1'b1;
    time_scale   = 3;
    grant_alive  = 1'b0;
    for (int i = 0; i < 3500; i++) push_desc(i % 16);
    while (enqueued_total < 3500) @(posedge clk);
    run_cycles(100);
    grant_alive   = 1'b1;
    scrub_enable  = 1'b1;
    forced_before = node_forces;
    longest_step  = 0;
    last_step     = 0;
    port_b_used   = 0;
    began         = cycle;
    while (grants_total != enqueued_total && cycle - began < 100000) @(posedge clk);
    $display("scrub: backlog of %0d drained in %0d cycles, %.3f grants a cycle", enqueued_total,
             cycle - began, real'(grants_total) / real'(cycle - began));
    $display("scrub: port B used by traffic in %.1f %% of cycles", 100.0 * real'(port_b_used)
             / real'(cycle - began));
    $display("scrub: %0d forced store reads, %0d forced offers, longest step %0d cycles",
             node_forces - forced_before, holds, longest_step);
    $display("scrub: %0d chase reads met a scrub read and were retried", chase_refused);
    if (real'(port_b_used) < 0.6 * real'(cycle - began)) fail("port B was not kept busy");
    if (longest_step > interval) fail("a step outlasted the interval");
    drain();
  endtask

  // Many LLIDs, with the scrub taking only free slots: the grant stream is
  // dumped for comparison with a run that has the scrub off
  task automatic scenario_same();
    generate_traffic = 1'b1;
    scrub_enable = scrub_on;
    run_cycles(4096 * interval);
    $display("scrub: %0d grants, %0d passes, forced slots: %0d offers, %0d store reads, %0d enqueue reads",
             grants_total, scrub_passes, holds, node_forces, enq_holds);
    $display("scrub: %0d chase reads met a scrub read and were retried", chase_refused);
    drain();
  endtask

  // Aimed visits reach a chosen LLID and node within a few steps
  task automatic scenario_aim();
    longint began;

    settle_llids(700, 1);
    plant(ECC_DEQUEUE, 700, 1);
    plant(ECC_STORE_DESC, 3500, 1);
    scrub_enable = 1'b1;
    run_cycles(200);
    u_scrub.backdoor_aim_llid(LLID_W'(700));
    u_scrub.backdoor_aim_node(NODE_W'(3500));
    began = cycle;
    while (!(scrub_corrected.exists(word_name(ECC_DEQUEUE, 700))
             && scrub_corrected.exists(word_name(ECC_STORE_DESC, 3500)))
           && cycle - began < 20 * interval + 200) @(posedge clk);
    $display("scrub: aimed at LLID 700 and node 3500, both corrected after %0d cycles",
             cycle - began);
    if (!scrub_corrected.exists(word_name(ECC_DEQUEUE, 700))) fail("LLID 700 not visited");
    if (!scrub_corrected.exists(word_name(ECC_STORE_DESC, 3500))) fail("node 3500 not visited");
    if (u_scrub.llid_cursor != LLID_W'(701)) fail("the LLID walk did not continue after 700");
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("dump=%s", dump_name));
    if ($test$plusargs("scrub_off")) scrub_on = 1'b0;
    void'($urandom(seed));
    if (dump_name != "") dump_file = $fopen(dump_name, "w");
    for (int l = 0; l < NUM_LLID; l++) begin
      enqueued[l] = 0;
      granted[l]  = 0;
    end

    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    $display("scrub: scenario %s, interval %0d, seed %0d", scenario, interval, seed);

    case (scenario)
      "pass":   scenario_pass();
      "double": scenario_double();
      "alone":  scenario_alone();
      "same":   scenario_same();
      "busy":   scenario_busy();
      "aim":    scenario_aim();
      default:  fail($sformatf("unknown scenario %s", scenario));
    endcase

    if (dump_file != 0) $fclose(dump_file);
    if (errors == 0) $display("PASS %s", scenario);
    else             $display("FAIL %s with %0d errors", scenario, errors);
    $finish;
  end

endmodule
