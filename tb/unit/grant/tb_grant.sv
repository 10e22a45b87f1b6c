// Grant unit testbench

module tb_grant;
  import olt_pkg::*;

  // Run settings
  string scenario      = "backlog1";
  int    run_cycles    = 20000;
  int    settle_cycles = 30000;
  int    seed          = 1;
  int    deny_percent  = 10;
  int    race_percent  = 0;
  int    stall_percent = 0;
  int    corrupt_read  = 0;
  int    redo_percent  = 0;
  bit    backlog_peak  = 1'b0;
  bit    backlog_parkers = 1'b0;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   period = 0;

  always #6.667 clk = ~clk;

  // Configuration and time
  port_cfg_t        cfg = PORT_CFG_RESET;
  logic [39:0]      rt_acc = '0;
  logic [POS_W-1:0] rt_pos = '0;
  logic             side_alive = 1'b1;
  logic             flushing = 1'b0;
  logic             rec_stall = 1'b0;

  // Grant pipeline and scheduler
  logic              grant_scan_done;
  logic              offer_valid;
  ring_entry_t       offer;
  logic              offer_round;
  logic              offer_alone;
  logic              current_round;
  logic              current_single;
  logic              round_advance;
  logic              outcome_round;
  logic              outcome_short_visit;
  logic              outcome_backlog;
  logic              outcome_valid;
  logic [LLID_W-1:0] outcome_llid;
  outcome_e          outcome;
  logic              shadow_wr_en = 1'b0;
  logic [LLID_W-1:0] shadow_wr_llid = '0;
  logic [CNT_W-1:0]  shadow_wr_cnt = '0;
  logic [NODE_W-1:0] shadow_wr_tail = '0;
  logic              drain_valid;
  logic [LLID_W-1:0] drain_llid;
  logic [CNT_W-1:0]  drain_cnt;
  logic              rd_req;
  logic              rd_follow;
  logic [NODE_W-1:0] rd_node;
  logic              rd_gnt;
  logic              rd_allow = 1'b1;
  logic              rd_valid = 1'b0;
  logic [NODE_W-1:0] rd_ret_node = '0;
  node_t             rd_desc = '0;
  logic [QNT_W+secded_parity(QNT_W)-1:0] rd_quanta_code;
  logic [NODE_W-1:0] rd_link = '0;
  logic              free_en [2];
  logic [NODE_W-1:0] free_node [2];
  logic              park_en;
  logic [NODE_W-1:0] park_node;
  logic              unpark_en;
  logic [1:0]        deq_count;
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
  logic              park_event;
  logic              pipe_hold;
  logic              readback_start = 1'b0;
  logic [LLID_W-1:0] readback_llid = '0;
  logic              readback_done;
  logic [LLID_W-1:0] readback_done_llid;
  logic [PROFILE_W-1:0] readback_index;
  logic [28:0]       readback_level;
  logic              readback_full;
  logic [PROFILE_W-1:0] pass_index;
  logic [PROFILE_W-1:0] pass_index_read;
  logic [PROFILE_W-1:0] pass_index_written;
  logic              pass_index_forward;
  logic              pass_index_bad;
  logic              profile_rate_wr = 1'b0;
  profile_t          profile_wr_data = '0;
  grant_t            grant [2];
  fill_t             fill [2];
  logic [POS_W-1:0]  horizon;
  logic              stat_grant_valid;
  logic [LLID_W-1:0] stat_grant_llid;
  logic [1:0]        stat_grant_n;
  logic [QNT_W:0]    stat_grant_quanta;
  logic              stat_drop_valid;
  logic [LLID_W-1:0] stat_drop_llid;
  logic [CNT_W-1:0]  stat_drop_n;
  logic              ecc_corrected;
  logic              ecc_uncorrectable;
  logic              join_valid = 1'b0;
  ring_entry_t       join_entry = '0;
  logic              weight_wr_en = 1'b0;
  logic [LLID_W-1:0] weight_wr_llid = '0;
  logic [WEIGHT_W-1:0] weight_wr_data = '0;
  logic              index_wr_en = 1'b0;
  logic [LLID_W-1:0] index_wr_llid = '0;
  logic [PROFILE_W-1:0] index_wr_data = '0;
  logic              index_error;
  logic [LLID_W-1:0] index_error_llid;
  logic [LLID_W:0]   ring_count;
  logic              link_scrub_req = 1'b0;
  logic              link_scrub_force = 1'b0;
  logic [LLID_W-1:0] link_scrub_llid = '0;
  logic              link_scrub_take;
  ecc_report_t       ecc_calendar;
  logic [LLID_W:0]   calendar_count;

  assign rd_gnt = rd_req && rd_allow;

  // Code the returned quanta as the store does
  secded_enc #(.DATA_W(QNT_W)) u_quanta_code (
    .data (rd_desc.quanta),
    .code (rd_quanta_code)
  );

  grant_pipe u_grant (
    .clk               (clk),
    .rst               (rst),
    .cfg               (cfg),
    .rt_pos            (rt_pos),
    .side_alive        (side_alive),
    .flushing          (flushing),
    .grant_scan_done   (grant_scan_done),
    .offer_next        (offer_next),
    .offer_next_llid   (offer_next_llid),
    .pass_llid         (pass_llid),
    .reoffer_wanted    (reoffer_wanted),
    .fetch_valid       (fetch_valid),
    .fetch_llid        (fetch_llid),
    .fetch_taken       (fetch_taken),
    .queue_current     (queue_current),
    .offer_valid       (offer_valid),
    .offer             (offer),
    .offer_round       (offer_round),
    .offer_alone       (offer_alone),
    .outcome_valid     (outcome_valid),
    .outcome_llid      (outcome_llid),
    .outcome           (outcome),
    .outcome_round     (outcome_round),
    .outcome_short_visit (outcome_short_visit),
    .outcome_backlog (outcome_backlog),
    .current_round     (current_round),
    .current_single    (current_single),
    .round_advance     (round_advance),
    .ring_count        (ring_count),
    .shadow_wr_claim   (shadow_wr_en),
    .shadow_wr_en      (shadow_wr_en),
    .shadow_wr_llid    (shadow_wr_llid),
    .shadow_wr_cnt     (shadow_wr_cnt),
    .shadow_wr_tail    (shadow_wr_tail),
    .drain_valid       (drain_valid),
    .drain_llid        (drain_llid),
    .drain_cnt         (drain_cnt),
    .rd_req            (rd_req),
    .rd_follow         (rd_follow),
    .rd_node           (rd_node),
    .rd_gnt            (rd_gnt),
    .rd_valid          (rd_valid),
    .rd_ret_node       (rd_ret_node),
    .rd_desc           (rd_desc),
    .rd_quanta_code    (rd_quanta_code),
    .rd_link           (rd_link),
    .free_en           (free_en),
    .free_node         (free_node),
    .park_en           (park_en),
    .park_node         (park_node),
    .unpark_en         (unpark_en),
    .deq_count         (deq_count),
    .weight            (weight),
    .pass_profile      (pass_profile),
    .rec_stall         (rec_stall),
    .profile_rate_wr   (profile_rate_wr),
    .profile_burst_wr  (1'b0),
    .profile_wr_index  (PROFILE_W'(1)),
    .profile_wr_data   (profile_wr_data),
    .view_req          (1'b0),
    .view_index        ('0),
    .view_taken        (),
    .view              (),
    .pipe_hold         (pipe_hold),
    .readback_start    (readback_start),
    .readback_llid     (readback_llid),
    .readback_done     (readback_done),
    .readback_done_llid (readback_done_llid),
    .readback_index    (readback_index),
    .readback_index_bad (),
    .readback_level    (readback_level),
    .readback_stamp    (),
    .readback_parked   (),
    .readback_full     (readback_full),
    .pass_index        (pass_index),
    .pass_index_read   (pass_index_read),
    .pass_index_written (pass_index_written),
    .pass_index_forward (pass_index_forward),
    .pass_index_bad    (pass_index_bad),
    .grant             (grant),
    .fill              (fill),
    .horizon           (horizon),
    .stat_grant_valid  (stat_grant_valid),
    .stat_grant_llid   (stat_grant_llid),
    .stat_grant_n      (stat_grant_n),
    .stat_grant_quanta (stat_grant_quanta),
    .stat_drop_valid   (stat_drop_valid),
    .stat_drop_llid    (stat_drop_llid),
    .stat_drop_n       (stat_drop_n),
    .scrub_req         (1'b0),
    .scrub_force       (1'b0),
    .scrub_llid        (link_scrub_llid),
    .scrub_take        (),
    .link_scrub_req   (link_scrub_req),
    .link_scrub_force (link_scrub_force),
    .link_scrub_take  (link_scrub_take),
    .ecc_dequeue       (),
    .ecc_shadow        (),
    .ecc_bucket        (),
    .ecc_calendar      (ecc_calendar),
    .late_restamp      (),
    .index_landed      (index_landed),
    .release_valid     (release_valid),
    .release_llid      (release_llid),
    .release_taken     (release_taken),
    .park_event        (park_event),
    .calendar_count    (calendar_count),
    .calendar_draining (),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  scheduler u_scheduler (
    .clk            (clk),
    .rst            (rst),
    .flushing       (flushing),
    .hold           (pipe_hold),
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
    .weight_wr_en   (weight_wr_en),
    .weight_wr_llid (weight_wr_llid),
    .weight_wr_data (weight_wr_data),
    .index_wr_en    (index_wr_en),
    .index_wr_llid  (index_wr_llid),
    .index_wr_data  (index_wr_data),
    .index_error    (index_error),
    .index_error_llid (index_error_llid),
    .index_landed   (index_landed),
    .ring_count     (ring_count)
  );

  // Store model
  node_t       store_desc   [NUM_NODES];
  logic [11:0] store_link   [NUM_NODES];
  bit          link_written [NUM_NODES];
  bit          allocated    [NUM_NODES];
  bit          node_granted [NUM_NODES];
  bit          node_parked  [NUM_NODES];
  int          free_list    [$];
  int          parked_count = 0;
  int          queued_count = 0;
  int          grants_seen  = 0;

  // Enqueue model
  typedef struct {
    int llid;
    int length;
  } arrival_t;

  bit          busy    [NUM_LLID];
  logic [12:0] enq_cnt [NUM_LLID];
  logic [11:0] tail    [NUM_LLID];
  arrival_t    arrivals [$];
  int          rejoins  [$];
  int          llid_nodes [NUM_LLID][$];
  bit          lifo = 1'b0;
  int          tail_frees [$];
  int          tail_free_due [$];
  int          seq = 0;

  // Serial reference
  typedef struct {
    int quanta;
    int born;
  } frame_t;

  frame_t      expected  [NUM_LLID][$];
  int          granted   [NUM_LLID];
  int          enqueued  [NUM_LLID];
  int          dropped   [NUM_LLID];
  int          last_chan [NUM_LLID];
  int unsigned chan_pos  [2];
  int          chan_rem  [2];
  int          window_history [4];
  int          shadow_history [int];

  // Counters
  int errors = 0;
  int grants_total = 0;
  int fills_total = 0;
  int dual_total = 0;
  int dual_same = 0;
  int dual_before = 0;
  int dual_after = 0;
  int retries = 0;
  int reads = 0;
  int follows = 0;
  int redos = 0;
  int refused = 0;
  int alternations = 0;
  int corrected_total = 0;
  int uncorrectable_total = 0;
  int latency_max = 0;
  int source_waits = 0;
  int source_lag = 0;
  int flushes = 0;
  int parks = 0;
  int unparks = 0;
  int parked_most = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR period %0d: %s", period, message);
  endtask

  function automatic int quanta_of(input int length);
    return (length + int'(cfg.frame_overhead) + int'(cfg.quantum_bytes) - 1)
           / int'(cfg.quantum_bytes);
  endfunction

  function automatic int signed24(input int unsigned value);
    int unsigned wrapped;
    wrapped = value & 32'hFFFFFF;
    return wrapped >= 32'h800000 ? int'(wrapped) - 32'h1000000 : int'(wrapped);
  endfunction

  function automatic int remainder_after(input int remainder, input int quanta);
    int payload;
    int distance;
    payload  = int'(cfg.payload_quanta);
    distance = remainder == 0 ? payload : remainder;
    if (quanta < distance) return distance - quanta;
    return (payload - ((quanta - distance) % payload)) % payload;
  endfunction

  // Reset every model
  task automatic reset_models();
    free_list.delete();
    for (int n = 0; n < NUM_NODES; n++) begin
      allocated[n]    = 1'b0;
      link_written[n] = 1'b0;
      node_granted[n] = 1'b0;
      node_parked[n]  = 1'b0;
      free_list.push_back(n);
    end
    parked_count = 0;
    queued_count = 0;
    grants_seen  = 0;
    tail_frees.delete();
    tail_free_due.delete();
    for (int l = 0; l < NUM_LLID; l++) begin
      busy[l]      = 1'b0;
      enq_cnt[l]   = '0;
      tail[l]      = '0;
      granted[l]   = 0;
      last_chan[l] = -1;
      expected[l].delete();
      llid_nodes[l].delete();
    end
    arrivals.delete();
    rejoins.delete();
    for (int c = 0; c < 2; c++) begin
      chan_pos[c] = 0;
      chan_rem[c] = 0;
    end
  endtask

  // Check one position step of a channel
  task automatic check_position(input int c, input int unsigned start, input bit is_fill);
    int gap;
    gap = signed24(start - chan_pos[c]);
    if (gap < 0) begin
      fail($sformatf("channel %0d overlaps at %0d, expected %0d", c, start, chan_pos[c]));
    end else if (gap > 0 && (chan_rem[c] != 0 || gap % int'(cfg.payload_quanta) != 0)) begin
      fail($sformatf("channel %0d skipped %0d quanta off the codeword grid", c, gap));
    end
    if (is_fill && signed24(start - horizon) > 0)
      fail($sformatf("channel %0d filled ahead of the horizon", c));
  endtask

  // Check grants and fills against the serial reference
  task automatic check_outputs();
    for (int c = 0; c < 2; c++) begin
      if (grant[c].valid && fill[c].valid) fail($sformatf("channel %0d grant and fill", c));

      if (grant[c].valid) begin
        int llid;
        int lead;
        int window_most;
        frame_t frame;

        llid = int'(grant[c].llid);
        check_position(c, grant[c].start, 1'b0);
        lead = signed24(grant[c].start - horizon);
        window_most = 0;
        foreach (window_history[d]) if (window_history[d] > window_most) window_most = window_history[d];
        if (lead < 0 || lead >= window_most)
          fail($sformatf("channel %0d granted %0d quanta ahead of the horizon", c, lead));
        if (expected[llid].size() == 0) begin
          fail($sformatf("channel %0d granted llid %0d with nothing queued", c, llid));
        end else begin
          int node;
          frame = expected[llid].pop_front();
          node  = llid_nodes[llid].pop_front();
          if (node_granted[node]) fail($sformatf("node %0d granted twice", node));
          node_granted[node] = 1'b1;
          if (frame.quanta != int'(grant[c].quanta))
            fail($sformatf("channel %0d granted llid %0d %0d quanta, expected %0d", c, llid,
                           grant[c].quanta, frame.quanta));
          if (period - frame.born > latency_max) latency_max = period - frame.born;
        end
        chan_pos[c] = (grant[c].start + grant[c].quanta) & 32'hFFFFFF;
        chan_rem[c] = remainder_after(chan_rem[c], int'(grant[c].quanta));
        if (last_chan[llid] >= 0 && last_chan[llid] != c) alternations++;
        last_chan[llid] = c;
        granted[llid]++;
        grants_total++;
      end

      if (fill[c].valid) begin
        check_position(c, fill[c].start, 1'b1);
        if (chan_rem[c] == 0 || int'(fill[c].quanta) != chan_rem[c])
          fail($sformatf("channel %0d filled %0d quanta with %0d left in the codeword", c,
                         fill[c].quanta, chan_rem[c]));
        chan_pos[c] = (fill[c].start + fill[c].quanta) & 32'hFFFFFF;
        chan_rem[c] = 0;
        fills_total++;
      end
    end

    // Count dual grants of one LLID with an enqueue near the offer
    if (grant[0].valid && grant[1].valid && grant[0].llid == grant[1].llid) begin
      int llid;
      llid = int'(grant[0].llid);
      dual_total++;
      if (shadow_history.exists(period - 3) && shadow_history[period - 3] == llid) dual_same++;
      if (shadow_history.exists(period - 4) && shadow_history[period - 4] == llid) dual_before++;
      if (shadow_history.exists(period - 2) && shadow_history[period - 2] == llid) dual_after++;
    end
    if (shadow_history.exists(period - 8)) shadow_history.delete(period - 8);

    if (stat_grant_valid) begin
      int count, quanta;
      count  = int'(grant[0].valid) + int'(grant[1].valid);
      quanta = (grant[0].valid ? int'(grant[0].quanta) : 0) + (grant[1].valid ? int'(grant[1].quanta) : 0);
      if (int'(stat_grant_n) != count || int'(stat_grant_quanta) != quanta
          || (count != 0 && stat_grant_llid != grant[0].llid && stat_grant_llid != grant[1].llid))
        fail("grant statistics disagree with the grants");
    end

    if (drain_valid && 13'(granted[drain_llid]) != drain_cnt)
      fail($sformatf("drain of llid %0d at count %0d, %0d granted", drain_llid, drain_cnt,
                     granted[drain_llid]));

    if (stat_drop_valid) dropped[stat_drop_llid] += int'(stat_drop_n);
    if (ecc_corrected) corrected_total++;
    if (ecc_uncorrectable) uncorrectable_total++;
  endtask

  // Return one store read
  task automatic return_read(int node);
    node_t desc;
    if (!allocated[node]) fail($sformatf("read of free node %0d", node));
    desc = store_desc[node];
    if (corrupt_read != 0 && reads == corrupt_read) desc.quanta = desc.quanta + 1'b1;
    rd_valid    <= 1'b1;
    rd_ret_node <= NODE_W'(node);
    rd_desc     <= desc;
    rd_link     <= link_written[node] ? store_link[node] : 12'($urandom);
  endtask

  // Serve the store read port and frees
  // A followed read may be redone a cycle late with port B held, as the store
  // does when the link it followed needed correction.
  bit redo_stage = 1'b0;
  int redo_node  = 0;

  task automatic serve_store();
    bit held;
    rd_valid <= 1'b0;
    held = 1'b0;
    if (redo_stage) begin
      redo_stage = 1'b0;
      return_read(redo_node);
    end
    if (rd_req && !rd_gnt) retries++;
    if (rd_req && rd_gnt) begin
      int node;
      reads++;
      node = rd_follow ? int'(rd_link) : int'(rd_node);
      if (rd_follow) follows++;
      if (rd_follow && redo_percent != 0 && $urandom_range(99) < redo_percent) begin
        redo_stage = 1'b1;
        redo_node  = node;
        held       = 1'b1;
        redos++;
      end else begin
        return_read(node);
      end
    end
    return_nodes();
    rd_allow <= !held && $urandom_range(99) >= deny_percent;
  endtask

  // Take the nodes the pipeline returns and parks
  // Every node returned must hold a granted descriptor, and free plus parked
  // plus queued descriptors must stay at the pool size.
  task automatic release_node(input int node, input string source);
    if (!allocated[node]) fail($sformatf("node %0d freed while free (%s)", node, source));
    else if (source == "grant" && !link_written[node])
      fail($sformatf("node %0d freed before its link was written", node));
    else if (!node_granted[node])
      fail($sformatf("node %0d freed while its descriptor is queued (%s)", node, source));
    allocated[node]    = 1'b0;
    node_granted[node] = 1'b0;
    node_parked[node]  = 1'b0;
    free_list.push_back(node);
  endtask

  task automatic return_nodes();
    if (int'(deq_count) != grants_seen)
      fail($sformatf("%0d descriptors dequeued after %0d grants", deq_count, grants_seen));
    queued_count -= int'(deq_count);
    grants_seen = int'(grant[0].valid) + int'(grant[1].valid);

    if (park_en) begin
      if (!node_granted[park_node] || node_parked[park_node])
        fail($sformatf("node %0d parked before its grant", park_node));
      node_parked[park_node] = 1'b1;
      parked_count++;
      parks++;
      if (parked_count > parked_most) parked_most = parked_count;
    end
    for (int i = 0; i < 2; i++) begin
      if (free_en[i]) begin
        if (i == 0 && unpark_en) begin
          if (!node_parked[free_node[i]])
            fail($sformatf("node %0d released while not parked", free_node[i]));
          parked_count--;
          unparks++;
        end else if (node_parked[free_node[i]]) begin
          fail($sformatf("parked node %0d freed as a grant", free_node[i]));
        end
        release_node(int'(free_node[i]), "grant");
      end
    end

    // Free the tails of accepted drains two cycles late, as enqueue does
    while (tail_free_due.size() != 0 && tail_free_due[0] <= period) begin
      int node;
      void'(tail_free_due.pop_front());
      node = tail_frees.pop_front();
      if (!node_parked[node]) fail($sformatf("drained tail %0d is not parked", node));
      else parked_count--;
      release_node(node, "drain");
    end

    if (free_list.size() + parked_count + queued_count != NUM_NODES)
      fail($sformatf("free %0d + parked %0d + queued %0d != %0d", free_list.size(),
                     parked_count, queued_count, NUM_NODES));
  endtask

  // Accept one descriptor
  task automatic accept(input arrival_t arrival, inout bit join_used);
    int node;
    int quanta;
    int llid;

    llid = arrival.llid;
    if (free_list.size() == 0) begin
      fail("store pool empty");
      return;
    end
    node   = lifo ? free_list.pop_back() : free_list.pop_front();
    quanta = quanta_of(arrival.length);
    queued_count++;
    llid_nodes[llid].push_back(node);
    allocated[node]    = 1'b1;
    node_granted[node] = 1'b0;
    node_parked[node]  = 1'b0;
    link_written[node] = 1'b0;
    store_desc[node]   = '{llid: 10'(llid), length: 11'(arrival.length), flags: '0,
                           seq: 9'(seq), quanta: 10'(quanta)};
    seq++;

    if (busy[llid]) begin
      store_link[tail[llid]]   = 12'(node);
      link_written[tail[llid]] = 1'b1;
    end else begin
      busy[llid] = 1'b1;
      join_valid <= 1'b1;
      join_entry <= '{llid: 10'(llid), join_kind: JOIN_FIRST, quanta: 10'(quanta),
                      node: 12'(node)};
      join_used = 1'b1;
    end
    tail[llid]    = 12'(node);
    enq_cnt[llid] = enq_cnt[llid] + 1'b1;
    shadow_wr_en   <= 1'b1;
    shadow_wr_llid <= 10'(llid);
    shadow_wr_cnt  <= enq_cnt[llid];
    shadow_wr_tail <= 12'(node);
    shadow_history[period + 1] = llid;
    expected[llid].push_back('{quanta: quanta, born: period});
    enqueued[llid]++;
  endtask

  // Run the enqueue side for one cycle
  task automatic run_enqueue();
    bit join_used;
    bit drain_first;
    bit drain_seen;
    int drain_l;
    int drain_c;

    join_valid   <= 1'b0;
    shadow_wr_en <= 1'b0;
    join_used    = 1'b0;
    drain_seen   = drain_valid;
    drain_l      = int'(drain_llid);
    drain_c      = int'(drain_cnt);
    drain_first  = $urandom_range(1) == 0;

    if (flushing) return;

    if (drain_seen && race_percent > 0 && $urandom_range(99) < race_percent) begin
      arrivals.push_front('{llid: drain_l, length: 64 + $urandom_range(200)});
      drain_first = 1'b0;
    end

    if (drain_seen && drain_first) finish_drain(drain_l, drain_c);

    if (rejoins.size() != 0) begin
      join_valid <= 1'b1;
      join_entry <= '{llid: 10'(rejoins.pop_front()), join_kind: JOIN_REJOIN,
                      quanta: '0, node: '0};
      join_used = 1'b1;
    end

    if (arrivals.size() != 0 && (busy[arrivals[0].llid] || !join_used)) begin
      accept(arrivals.pop_front(), join_used);
    end

    if (drain_seen && !drain_first) finish_drain(drain_l, drain_c);
  endtask

  task automatic finish_drain(input int llid, input int count);
    if (enq_cnt[llid] == 13'(count)) begin
      busy[llid] = 1'b0;
      tail_frees.push_back(int'(tail[llid]));
      tail_free_due.push_back(period + 2);
    end else begin
      rejoins.push_back(llid);
      refused++;
    end
  endtask

  // Traffic sources
  int rate_credit = 0;
  int load_percent = 85;
  int source_owed = 0;
  int active_llids = 16;
  bit source_on = 1'b1;
  int measure_start = 0;
  int measure_end = 0;
  int measure_grants = 0;
  bit measure_backlog = 1'b1;

  // Weight sets of the shares scenario
  int share_weights [4][4] = '{'{1, 8, 0, 0}, '{1, 2, 4, 8}, '{10, 40, 0, 0}, '{1, 1, 0, 0}};
  int share_llids [4] = '{2, 4, 2, 2};
  int share_set = 0;
  int share_size_min = 1400;
  int share_size_max = 1500;
  int share_window = 0;
  longint share_alone = 0;

  // With LLID 0 held to a few waiting descriptors, it first runs alone and
  // the others start only after its first window
  localparam int SHARE_ALONE_START = 1500;
  localparam int SHARE_ALONE_END = 6750;
  localparam int SHARE_CROWD_START = 8500;

  int pair_weight [2] = '{1023, 1};
  int pair_grants [2] = '{0, 0};
  int pair_llids = 2;
  int pair_offers = 0;
  int pair_joiners = 0;
  int pair_size_min = 64;
  int pair_size_max = 64;

  // One LLID's backlog worked off beside random arrivals, and a long random walk
  localparam int CATCHUP_BACKLOG = 1500;
  localparam int CATCHUP_HOLD = 2000;
  localparam int CATCHUP_SETTLE = 375;
  localparam int CATCHUP_WINDOW = 6000;

  // Surplus over 40 M/s that a single backlogged LLID gets from the chase:
  // (0.55 - 40 / 75) x 6,000 cycles = 100 descriptors
  localparam int CATCHUP_FALL_MIN = 100;

  localparam int WALK_WARMUP = 1500;

  int catchup_filled = 0;
  int catchup_first = -1;
  int catchup_last = -1;
  int catchup_least = -1;
  int catchup_arrived = 0;
  int catchup_share = 50;
  int catchup_weight [2] = '{int'(WEIGHT_RESET), int'(WEIGHT_RESET)};
  int catchup_lights = 1;
  int walk_llids = 2;
  int walk_weight = int'(WEIGHT_RESET);
  int walk_waiting_max = 0;
  int walk_most = 0;
  int walk_most_period = 0;
  int walk_over = 0;
  int     flip_period = -1;
  int     flip_llid = -1;
  int     window_grants [8] = '{default: 0};
  int     quiet_run = 0;
  int     quiet_before = 0;
  int     quiet_after = 0;
  longint share_quanta [NUM_LLID];
  int steady_start = 0;
  int capacity_grants = 0;
  int steady_end = 0;
  int fill_target = 0;
  int fill_end = 0;
  int filled = 0;
  int backlog_start = 0;
  int backlog_end = 0;
  int backlog_cleared = -1;

  // Draw a frame length only for a range, so that fixed sizes keep the seed's sequence
  function automatic int frame_length();
    if (pair_size_min == pair_size_max) return pair_size_min;
    return $urandom_range(pair_size_max, pair_size_min);
  endfunction

  // Most descriptors the LLIDs may hold while the port keeps up: 16 waiting
  // for enqueue (the descriptor FIFO's bound at the top level), two cached for
  // each LLID, the 16 entries of the four chase contexts, two grants in each
  // of the four pipeline stages, and one visit of each LLID (its weight's 32
  // quanta a step in frames of the shortest size). Two LLIDs at weight 2 with
  // frames of 40 bytes may hold 16 + 4 + 8 + 8 + 16 = 52.
  function automatic int walk_bound();
    int shortest;
    int visit;
    shortest = quanta_of(pair_size_min);
    visit = (32 * walk_weight + shortest - 1) / shortest;
    return 16 + 2 * walk_llids + (4 * walk_llids < 16 ? 4 * walk_llids : 16) + 4 * 2
           + visit * walk_llids;
  endfunction

  function automatic bit queued_or_waiting(input int llid);
    if (expected[llid].size() != 0) return 1'b1;
    foreach (arrivals[i]) if (arrivals[i].llid == llid) return 1'b1;
    return 1'b0;
  endfunction

  task automatic make_traffic();
    if (!source_on) return;
    case (scenario)
      "backlog1", "checker": begin
        // Send four slow LLIDs four frames each now and then, two more than
        // their burst, so that they park while LLID 5 is alone on the ring
        if (backlog_parkers && period % 4000 == 1000 && period < measure_end)
          for (int l = 1; l <= 4; l++) repeat (4) arrivals.push_back('{llid: l, length: 256});

        // Keep the LLID backlogged, then offer exactly 40 M/s
        if (period < measure_end) begin
          if (expected[5].size() + arrivals.size() < 600) arrivals.push_back('{llid: 5, length: 64});
        end else begin
          rate_credit += 8;
          if (rate_credit >= 15) begin
            rate_credit -= 15;
            arrivals.push_back('{llid: 5, length: 64});
          end
        end
      end
      "rate16", "rate1000": begin
        // Offer exactly 40 M/s, then as much as the LLIDs allow
        rate_credit += 8;
        if (period >= measure_end) begin
          source_owed = 1;
        end else if (rate_credit >= 15) begin
          rate_credit -= 15;
          source_owed++;
        end
        while (source_owed > 0) begin
          int llid;
          int tries;
          tries = 0;
          do begin
            llid = $urandom_range(active_llids - 1);
            tries++;
          end while (queued_or_waiting(llid) && tries < 64);
          if (queued_or_waiting(llid)) begin
            if (period < measure_end) begin
              source_waits++;
              if (source_owed > source_lag) source_lag = source_owed;
            end else begin
              source_owed = 0;
            end
            break;
          end
          arrivals.push_back('{llid: llid, length: 64});
          source_owed--;
        end
      end
      "backlog16", "backlog64", "sweep": begin
        // Fill every LLID behind a record stall, then offer exactly 40 M/s
        if (period < fill_end) begin
          if (filled < fill_target) begin
            arrivals.push_back('{llid: filled % active_llids, length: 64});
            filled++;
          end
        end else begin
          rate_credit += 8;
          if (rate_credit >= 15) begin
            rate_credit -= 15;
            arrivals.push_back('{llid: $urandom_range(active_llids - 1), length: 64});
          end
        end
      end
      "collide": begin
        offer_load(1, 3, 1518);
      end
      "weight": begin
        offer_load(0, active_llids, 600);
      end
      "pair": begin
        // Keep LLIDs 5 and 6 backlogged with short frames
        if (period < measure_end) begin
          for (int l = 5; l < 5 + pair_llids; l++) begin
            int waiting;
            waiting = expected[l].size();
            foreach (arrivals[i]) if (arrivals[i].llid == l) waiting++;
            if (waiting < 600 / pair_llids)
              arrivals.push_back('{llid: l, length: frame_length()});
          end

          // Send two short-lived LLIDs at once, so that the ring outgrows the offer slots
          if (pair_joiners > 0 && period % 48 == 0) begin
            int first;
            first = 40 + 2 * ((period / 48) % pair_joiners);
            for (int l = first; l < first + 2; l++) repeat (2) arrivals.push_back('{llid: l, length: 64});
          end
        end
      end
      "catchup": begin
        // Queue the backlog of LLID 5 behind a record stall, then offer
        // exactly 40 M/s over LLIDs 5 and 6
        if (period < CATCHUP_HOLD) begin
          if (catchup_filled < CATCHUP_BACKLOG) begin
            arrivals.push_back('{llid: 5, length: 64});
            catchup_filled++;
          end
        end else if (period < measure_end) begin
          rate_credit += 8;
          if (rate_credit >= 15) begin
            rate_credit -= 15;
            if (catchup_share == 50 && catchup_lights > 1)
              arrivals.push_back('{llid: $urandom_range(1) == 0 ? 5 : 6 + $urandom_range(catchup_lights - 1),
                                   length: frame_length()});
            else if (catchup_share == 50)
              arrivals.push_back('{llid: 5 + $urandom_range(1), length: frame_length()});
            else
              arrivals.push_back('{llid: $urandom_range(99) < catchup_share ? 6 : 5,
                                   length: frame_length()});
            if (period >= measure_start) catchup_arrived++;
          end
        end
      end
      "walk": begin
        // Offer exactly 40 M/s with each frame's LLID drawn at random
        if (period < run_cycles) begin
          rate_credit += 8;
          if (rate_credit >= 15) begin
            rate_credit -= 15;
            arrivals.push_back('{llid: 5 + $urandom_range(walk_llids - 1),
                                 length: frame_length()});
          end
        end
      end
      "ringflip": begin
        keep_backlogged(active_llids);
      end
      "shares": begin
        // Keep every LLID backlogged, with long frames unless told otherwise
        for (int l = 0; l < active_llids; l++) begin
          int waiting;
          if (l > 0 && share_window > 0 && period < SHARE_ALONE_END) continue;
          waiting = expected[l].size();
          foreach (arrivals[i]) if (arrivals[i].llid == l) waiting++;
          if (waiting < (l == 0 && share_window > 0 ? share_window : 24))
            arrivals.push_back('{llid: l, length: share_size_min + $urandom_range(share_size_max - share_size_min)});
        end
      end
      "handoff": begin
        replay_step();
      end
      "shape", "calendar", "lead": begin
        keep_backlogged(active_llids);
      end
      "events": begin
        // Send the unshaped LLIDs single frames, so that their drains can race
        keep_backlogged(SHAPED);
        if ($urandom_range(39) == 0)
          arrivals.push_back('{llid: SHAPED + $urandom_range(active_llids - SHAPED - 1),
                               length: 64 + $urandom_range(236)});
      end
      "fill": begin
        if ($urandom_range(399) == 0) begin
          arrivals.push_back('{llid: $urandom_range(1023), length: 64 + $urandom_range(1400)});
        end
      end
      default: begin
        offer_load(0, active_llids, 1518);
      end
    endcase
  endtask

  // Keep the first LLIDs backlogged with 256-byte frames
  task automatic keep_backlogged(input int llids);
    for (int l = 0; l < llids; l++) begin
      int waiting;
      waiting = expected[l].size();
      foreach (arrivals[i]) if (arrivals[i].llid == l) waiting++;
      if (waiting < 4 && $urandom_range(3) == 0) arrivals.push_back('{llid: l, length: 256});
    end
  endtask

  // Offer random frames at a fraction of the two channels' rate
  real load_credit = 0.0;

  task automatic offer_load(input int first_llid, input int llids, input int longest);
    int length;
    load_credit += 2.0 * 2.0 * real'(RT_STEP_RESET) / 65536.0 * real'(load_percent) / 100.0;
    if (load_credit > 0.0 && $urandom_range(99) < 40) begin
      length = $urandom_range(3) == 0 ? 40 + $urandom_range(longest - 40)
                                       : 40 + $urandom_range(200);
      arrivals.push_back('{llid: first_llid + $urandom_range(llids - 1), length: length});
      load_credit -= real'(quanta_of(length));
    end
  endtask

  // Replay the hand-off model traces
  // Arrivals follow the trace in order. An offer step opens the channels until
  // it has granted as many descriptors as the trace says, and a step with no
  // grant holds them shut for a few cycles so that the chase runs ahead. Nodes
  // are handed out most recently freed first, as the recycle buffer does.
  typedef enum {STEP_ARRIVE, STEP_OFFER, STEP_WAIT, STEP_STOP} step_e;

  typedef struct {
    step_e kind;
    int    llid;
    int    grants;
    string trace;
  } step_t;

  step_t replay [$];
  int    step_began = -1;
  int    step_base = 0;
  int    traces_done = 0;

  task automatic load_trace(input string path);
    int    file;
    int    llid;
    int    value;
    int    steps;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open trace %s", path));
      return;
    end
    steps = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "arrive llid=%d node=%d", llid, value) == 2) begin
        replay.push_back('{kind: STEP_ARRIVE, llid: llid, grants: 0, trace: path});
      end else if ($sscanf(line, "offer llid=%d grants=%d", llid, value) == 2) begin
        replay.push_back('{kind: STEP_OFFER, llid: llid, grants: value, trace: path});
      end else if ($sscanf(line, "chase llid=%d node=%d", llid, value) == 2) begin
        replay.push_back('{kind: STEP_WAIT, llid: llid, grants: 0, trace: path});
      end else if (line.substr(0, 11) == "stop_traffic") begin
        replay.push_back('{kind: STEP_STOP, llid: 0, grants: 0, trace: path});
      end else begin
        continue;
      end
      steps++;
    end
    $fclose(file);
    $display("handoff: loaded %0d steps from %s", steps, path);
  endtask

  task automatic replay_step();
    step_t step;
    int    age;

    if (replay.size() == 0) begin
      rec_stall <= 1'b0;
      return;
    end
    step = replay[0];
    if (step_began < 0) begin
      step_began = period;
      step_base  = granted[step.llid];
      if (step.kind == STEP_ARRIVE) arrivals.push_back('{llid: step.llid, length: 64});
    end
    age = period - step_began;

    case (step.kind)
      STEP_ARRIVE: begin
        rec_stall <= 1'b1;
        if (arrivals.size() == 0) step_began = -1;
      end
      STEP_OFFER: begin
        rec_stall <= step.grants == 0;
        if (step.grants == 0 ? age >= 8 : granted[step.llid] - step_base >= step.grants)
          step_began = -1;
      end
      STEP_WAIT: begin
        rec_stall <= 1'b1;
        if (age >= 8) step_began = -1;
      end
      default: begin
        rec_stall <= 1'b0;
        if (!queued_or_waiting(step.llid) && queue_empty() && parked_count == 0
            && free_list.size() == NUM_NODES) begin
          $display("handoff: %s replayed and drained by period %0d", step.trace, period);
          traces_done++;
          step_began = -1;
        end
      end
    endcase
    if (step_began >= 0 && age > 2000) begin
      fail($sformatf("handoff: step %s of llid %0d in %s never completed", step.kind.name(),
                     step.llid, step.trace));
      step_began = -1;
    end
    if (step_began < 0) void'(replay.pop_front());
  endtask

  function automatic bit queue_empty();
    if (arrivals.size() != 0 || rejoins.size() != 0) return 1'b0;
    for (int l = 0; l < NUM_LLID; l++) if (busy[l] || expected[l].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Write weights during traffic and check what each offer reads
  // A write landing in the cycle an offer reads its word, one cycle before
  // S0, must reach that offer. Writes land two cycles after they start.
  logic [WEIGHT_W-1:0] weight_model [NUM_LLID];
  logic                weight_due = 1'b0;
  logic [WEIGHT_W-1:0] weight_expected = '0;
  logic [WEIGHT_W-1:0] weight_read = '0;
  int                  weight_hits = 0;
  int                  weight_checks = 0;
  int                  weight_gap = 0;

  // Profile indexes, their upsets and the repairs, in the same scenario
  weight_word_t index_model [NUM_LLID];
  weight_word_t index_read = '0;
  weight_word_t index_offer = '0;
  logic         index_due = 1'b0;
  int           index_upsets = 0;
  int           index_errors_seen = 0;
  int           index_errors_expected = 0;
  int           index_repairs = 0;

  typedef struct {
    bit                        index_write;
    logic [LLID_W-1:0]         llid;
    logic [PROFILE_W-1:0]      index;
    logic [WEIGHT_VALUE_W-1:0] weight;
  } host_op_t;

  host_op_t     host_ops [$];
  weight_word_t port_reads [$];

  function automatic logic word_good(input weight_word_t word);
    return {word.parity_odd, word.parity_even} == index_parity(word.index);
  endfunction

  task automatic check_index();
    logic [PROFILE_W-1:0] expected_profile;

    // Check the error report of the offer at S1
    if (index_due != index_error || (index_error && index_error_llid != offer_prev_llid))
      fail($sformatf("index error %0d for llid %0d, expected %0d", index_error,
                     index_error_llid, index_due));
    if (index_error) index_errors_seen++;

    // Check the profile of the offer at S0, read a cycle earlier
    index_offer = index_read;
    index_due   = offer_valid && !word_good(index_offer);
    if (index_due) index_errors_expected++;
    expected_profile = word_good(index_offer) ? index_offer.index : '0;
    if (offer_valid && pass_profile != expected_profile)
      fail($sformatf("offer of llid %0d read profile %0d, expected %0d", offer.llid,
                     pass_profile, expected_profile));
  endtask

  logic [LLID_W-1:0] offer_prev_llid = '0;

  task automatic check_weight();
    if (weight_due) begin
      weight_checks++;
      if (weight != weight_expected)
        fail($sformatf("offer read weight %0d, expected %0d", weight, weight_expected));
    end
    check_index();
    offer_prev_llid = offer.llid;
    weight_due      = offer_valid;
    weight_expected = weight_read;
    if (u_scheduler.landing_en) begin
      int           llid;
      weight_word_t word;

      // Apply the write in the order issued, or the repair, to the word as
      // the port read it
      llid = int'(u_scheduler.landing_llid);
      word = port_reads.size() != 0 ? port_reads.pop_front() : index_model[llid];
      if (int'(u_scheduler.landing_kind) == 2) begin
        if (!word_good(word)) begin
          word.index = '0;
          index_repairs++;
        end
      end else if (host_ops.size() == 0 || host_ops[0].llid != llid) begin
        fail($sformatf("weight table write of llid %0d not issued", llid));
      end else begin
        if (host_ops[0].index_write) word.index = host_ops[0].index;
        else                         word.weight = host_ops[0].weight ^ 10'(WEIGHT_RESET);
        void'(host_ops.pop_front());
      end
      {word.parity_odd, word.parity_even} = index_parity(word.index);
      if (u_scheduler.word_landing != word)
        fail($sformatf("weight word of llid %0d written as %h, expected %h", llid,
                       u_scheduler.word_landing, word));
      index_model[llid]  = word;
      weight_model[llid] = WEIGHT_W'(word.weight ^ 10'(WEIGHT_RESET));
      if (u_scheduler.offer_take && u_scheduler.landing_llid == u_scheduler.next_llid)
        weight_hits++;
    end
    weight_read = weight_model[u_scheduler.read_llid];
    index_read  = index_model[u_scheduler.read_llid];
    if (u_scheduler.port_read) port_reads.push_back(index_model[u_scheduler.port_llid]);

    // Upset one index or check bit now and then, away from the port
    if (scenario == "weight" && period < run_cycles && $urandom_range(49) == 0
        && !u_scheduler.port_read && !u_scheduler.merge_en && !u_scheduler.landing_en
        && !u_scheduler.pending_en && !u_scheduler.repair_en && !weight_wr_en && !index_wr_en) begin
      int llid;
      int position;

      llid     = $urandom_range(active_llids - 1);
      position = 10 + $urandom_range(7);
      u_scheduler.weight_table[llid][position] ^= 1'b1;
      index_model[llid][position] ^= 1'b1;
      index_upsets++;
    end

    // Write an index now and then
    if (scenario == "weight" && period < run_cycles && weight_gap >= 2 && !weight_wr_en
        && $urandom_range(29) == 0) begin
      host_op_t op;

      weight_gap = 0;
      op = '{index_write: 1'b1, llid: 10'($urandom_range(active_llids - 1)),
             index: 6'($urandom_range(63)), weight: '0};
      host_ops.push_back(op);
      index_wr_en   <= 1'b1;
      index_wr_llid <= op.llid;
      index_wr_data <= op.index;
    end else begin
      index_wr_en <= 1'b0;
    end

    // Start a write at most every other cycle
    weight_gap++;
    if (scenario == "weight" && period < run_cycles && weight_gap >= 2 && !index_wr_en
        && $urandom_range(1) == 0) begin
      host_op_t op;
      int       value;

      weight_gap = 0;
      value = $urandom_range(9) == 0 ? $urandom_range(2000) : 1 + $urandom_range(600);
      op = '{index_write: 1'b0, index: '0,
             llid: $urandom_range(1) == 0 ? u_scheduler.next_llid
                                          : 10'($urandom_range(active_llids - 1)),
             weight: value == 0 ? 10'd1 : value > 1023 ? 10'd1023 : 10'(value)};
      host_ops.push_back(op);
      weight_wr_en   <= 1'b1;
      weight_wr_llid <= op.llid;
      weight_wr_data <= 16'(value);
    end else begin
      weight_wr_en <= 1'b0;
    end
  endtask

  // Flush as enqueue would
  int flush_at [$];
  int flush_started = -1;

  task automatic run_flush();
    if (flushing) begin
      if (period > flush_started + 3) begin
        if (grant[0].valid || grant[1].valid) fail("grant during the flush");
        if (rd_req) fail("store read during the flush");
        if (free_en[0] || free_en[1]) fail("node freed during the flush");
        if (drain_valid) fail("drain during the flush");
        if (release_valid) fail($sformatf("llid %0d released during the flush", release_llid));
      end
      if (grant_scan_done) begin
        for (int l = 0; l < NUM_LLID; l++) begin
          if (dropped[l] != expected[l].size())
            fail($sformatf("flush dropped %0d of llid %0d, %0d were queued", dropped[l], l,
                           expected[l].size()));
          dropped[l] = 0;
        end
        if (calendar_count != '0)
          fail($sformatf("%0d llids left in the calendar after the flush", calendar_count));
        end_link_flush();
        $display("flush %0d: scan done after %0d cycles", flushes, period - flush_started);
        reset_models();
        flushing <= 1'b0;
        flushes++;
      end
    end else if (flush_at.size() != 0 && period == flush_at[0]) begin
      void'(flush_at.pop_front());
      flushing      <= 1'b1;
      flush_started = period;
      arrivals.delete();
      $display("flush %0d: started at period %0d", flushes, period);
    end
  endtask

  // Flip one table bit from the testbench
  function automatic int table_width(input bit in_shadow);
    return in_shadow ? u_grant.u_shadow_table.backdoor_width()
                     : u_grant.u_dequeue_table.backdoor_width();
  endfunction

  task automatic flip(input int llid, input bit in_shadow, input int position);
    if (in_shadow) u_grant.u_shadow_table.backdoor_flip(10'(llid), 5'(position));
    else           u_grant.u_dequeue_table.backdoor_flip(10'(llid), 7'(position));
  endtask

  task automatic upset(input int llid, input bit in_shadow);
    flip(llid, in_shadow, $urandom_range(table_width(in_shadow) - 1));
  endtask

  // Flip two different bits of one word
  task automatic upset_pair(input int llid, input bit in_shadow);
    int width;
    int first;
    width = table_width(in_shadow);
    first = $urandom_range(width - 1);
    flip(llid, in_shadow, first);
    flip(llid, in_shadow, (first + 1 + $urandom_range(width - 2)) % width);
  endtask

  // Count grants per window of 5,000 cycles, and the longest runs without a
  // grant before and after the flip
  always @(posedge clk) begin
    if (!rst && started && scenario == "ringflip" && period < run_cycles) begin
      window_grants[period / 5000] += int'(grant[0].valid) + int'(grant[1].valid);
      if (grant[0].valid || grant[1].valid) quiet_run = 0;
      else quiet_run++;
      if (period >= 5000 && flip_period < 0 && quiet_run > quiet_before) quiet_before = quiet_run;
      if (flip_period >= 0 && quiet_run > quiet_after) quiet_after = quiet_run;
    end
  end

  // Count restarts of the rounds, and fail one where no round bit was flipped
  // The restart is the backstop for an upset ring entry. Without one, every
  // LLID of the current round must reach a slot and end the round itself.
  int restarts = 0;
  bit rounds_checked = 1'b0;

  initial rounds_checked = $test$plusargs("rounds_checked");

  always @(posedge clk) begin
    if (!rst && started && !flushing && u_grant.rounds_stuck) begin
      restarts++;
      if (rounds_checked && scenario != "ringflip")
        fail($sformatf("rounds restarted at period %0d with round %0d, current count %0d, next count %0d and no upset",
                       period, u_grant.round, u_grant.current_count, u_grant.next_count));
    end
  end

  // Flip the round bit of the oldest ring entry held in the queue's block RAM
  always @(negedge clk) begin
    if (!rst && started && scenario == "ringflip" && flip_period < 0 && period >= 20000
        && u_scheduler.u_queue.stored >= 2 && !u_scheduler.u_queue.issue_read) begin
      ring_place_t word;
      word = ring_place_t'(u_scheduler.u_queue.u_ring.memory[u_scheduler.u_queue.read_ptr]);
      flip_llid   = int'(word.entry.llid);
      flip_period = period;
      u_scheduler.u_queue.u_ring.backdoor_flip(u_scheduler.u_queue.read_ptr,
                                               6'($bits(ring_place_t) - 1));
      $display("ringflip: round bit of llid %0d flipped in the ring RAM at period %0d, entry round %0d, pipeline round %0d, current count %0d, next count %0d",
               flip_llid, period, word.round, u_grant.round, u_grant.current_count,
               u_grant.next_count);
    end
  end

  // Upset only words rewritten since their last upset, as a scrub would keep them
  bit entry_upset  [NUM_LLID];
  bit shadow_upset [NUM_LLID];

  always @(posedge clk) begin
    if (u_grant.entry_wr_en) entry_upset[u_grant.entry_wr_addr] = 1'b0;
    if (u_grant.shadow_port_en) shadow_upset[u_grant.shadow_port_addr] = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst && scenario == "ecc" && !flushing && period < run_cycles && period % 97 == 0) begin
      int llid;
      bit in_shadow;
      llid      = $urandom_range(active_llids - 1);
      in_shadow = $urandom_range(1) == 1;
      if (in_shadow && !shadow_upset[llid]) begin
        upset(llid, 1'b1);
        shadow_upset[llid] = 1'b1;
      end else if (!in_shadow && !entry_upset[llid]) begin
        upset(llid, 1'b0);
        entry_upset[llid] = 1'b1;
      end
    end
    // Put a double upset in one clean word of each table
    if (!rst && scenario == "ecc" && period == run_cycles + 5000) begin
      int entry_llid;
      int shadow_llid;
      entry_llid  = -1;
      shadow_llid = -1;
      for (int l = active_llids - 1; l >= 0; l--) begin
        if (!entry_upset[l] && enqueued[l] != 0) entry_llid = l;
      end
      for (int l = active_llids - 1; l >= 0; l--) begin
        if (!shadow_upset[l] && enqueued[l] != 0 && l != entry_llid) shadow_llid = l;
      end
      if (entry_llid >= 0) upset_pair(entry_llid, 1'b0);
      if (shadow_llid >= 0) upset_pair(shadow_llid, 1'b1);
      $display("ecc: double upsets in the entry of llid %0d and the shadow of llid %0d",
               entry_llid, shadow_llid);
    end
  end

  // Reset in mid-traffic
  int reset_at = -1;

  // Check restamp gaps
  // A gap may exceed one sweep of 8,192 cycles by 528 cycles of waits, which
  // keeps two sweeps and their waits inside the 768-tick clamp.
  int restamp_bound = 8720;
  int restamp_last[NUM_LLID];
  int restamp_gap_most = 0;
  int restamp_passes = 0;
  int restamp_lent = 0;
  int restamp_lent_writes = 0;

  // Count the restamp offers and the visits on lent merge slots
  always @(posedge clk) begin
    if (!rst && started && scenario == "sweep") begin
      if (u_grant.s3_lent_write) restamp_lent_writes++;
      if ((u_grant.s0_restamp && !u_grant.s0_readback_chosen) || u_grant.s0_lent) begin
        int llid;
        llid = u_grant.s0_lent ? int'(u_grant.s0_lent_llid) : int'(u_grant.s0_side_llid);
        if (u_grant.s0_lent) restamp_lent++;
        if (period - restamp_last[llid] > restamp_gap_most)
          restamp_gap_most = period - restamp_last[llid];
        if (period - restamp_last[llid] > restamp_bound)
          fail($sformatf("llid %0d restamped %0d cycles after its last, bound %0d", llid,
                         period - restamp_last[llid], restamp_bound));
        restamp_last[llid] = period;
        restamp_passes++;
      end
    end
  end

  // Check that no stored stamp ages to the 768-tick clamp
  // Every bucket word is written within two sweeps, so the check starts at
  // period 20,000.
  int stamp_age_most = 0;

  always @(posedge clk) begin
    if (!rst && started && scenario == "sweep" && period >= 20000 && period % 16 == 0) begin
      for (int l = 0; l < NUM_LLID; l++) begin
        int age;
        age = int'(10'(u_grant.stamp_now - u_grant.u_bucket_table.memory[l][28:19]));
        if (age > stamp_age_most) stamp_age_most = age;
        if (age >= 768) fail($sformatf("llid %0d holds a stamp %0d ticks old", l, age));
      end
    end
  end

  int reset_hold = 0;
  int reset_join_period = -1;
  bit started = 1'b0;

  // Advance one cycle
  always @(posedge clk) begin
    if (rst) begin
      join_valid   <= 1'b0;
      shadow_wr_en <= 1'b0;
      rd_valid     <= 1'b0;
      weight_due   = 1'b0;
      index_due    = 1'b0;
      if (reset_hold > 0) begin
        reset_hold--;
        if (reset_hold == 0) begin
          bit join_used;
          reset_models();
          rst <= 1'b0;
          join_used = 1'b0;
          accept('{llid: 700, length: 100}, join_used);
          reset_join_period = period;
          $display("reset: released at period %0d with a join of llid 700 in the first cycle",
                   period);
        end
      end
    end else if (started) begin
      check_outputs();
      if (scenario == "lead") check_lead();
      check_shape();
      if (scenario == "calendar") check_links();
      if (scenario == "events") check_events();
      if (scenario == "calendar" || scenario == "events") check_service();
      serve_store();
      run_flush();
      make_traffic();
      run_enqueue();
      check_weight();

      if (scenario == "reset" && period == reset_at) begin
        rst        <= 1'b1;
        reset_hold = 20;
        $display("reset: asserted at period %0d", period);
      end

      if (stall_percent > 0) rec_stall <= $urandom_range(99) < stall_percent;
      if (fill_end > 0) rec_stall <= period < fill_end;

      if (period >= measure_start && period < measure_end) begin
        measure_grants += int'(grant[0].valid) + int'(grant[1].valid);
        for (int c = 0; c < 2; c++)
          if (grant[c].valid) share_quanta[grant[c].llid] += longint'(grant[c].quanta);
        if (scenario == "shares") begin
          for (int l = (share_window > 0 ? 1 : 0); l < active_llids; l++)
            if (expected[l].size() == 0) measure_backlog = 1'b0;
        end
        if (scenario == "backlog1" && expected[5].size() == 0) measure_backlog = 1'b0;
        if (scenario == "pair") begin
          for (int c = 0; c < 2; c++)
            if (grant[c].valid && grant[c].llid >= 5 && grant[c].llid < 5 + pair_llids)
              pair_grants[grant[c].llid == 5 ? 0 : 1]++;
          if (offer_valid && offer.llid == 5) pair_offers++;
          for (int l = 5; l < 5 + pair_llids; l++)
            if (expected[l].size() == 0) measure_backlog = 1'b0;
        end
        if (fill_end > 0) begin
          for (int l = 0; l < active_llids; l++)
            if (expected[l].size() == 0) measure_backlog = 1'b0;
        end
      end
      if (scenario == "shares" && share_window > 0 && period >= SHARE_ALONE_START
          && period < SHARE_ALONE_END) begin
        for (int c = 0; c < 2; c++)
          if (grant[c].valid && grant[c].llid == 0) share_alone += longint'(grant[c].quanta);
      end
      if (scenario == "shares" && share_window > 0 && period >= measure_start
          && period < measure_end && expected[0].size() == 0) measure_backlog = 1'b0;
      if (scenario == "catchup") begin
        int waiting;
        waiting = expected[5].size();
        foreach (arrivals[i]) if (arrivals[i].llid == 5) waiting++;
        if (period < CATCHUP_HOLD) rec_stall <= 1'b1;
        else if (period == CATCHUP_HOLD) rec_stall <= 1'b0;
        if (period == measure_start) catchup_first = waiting;
        if (period == measure_end) catchup_last = waiting;
        if (period >= measure_start && period < measure_end
            && (catchup_least < 0 || waiting < catchup_least)) catchup_least = waiting;
      end
      if (scenario == "walk" && period >= WALK_WARMUP && period < run_cycles) begin
        int waiting;
        waiting = arrivals.size();
        for (int l = 5; l < 5 + walk_llids; l++) waiting += expected[l].size();
        if (waiting > walk_most) begin
          walk_most = waiting;
          walk_most_period = period;
        end
        if (waiting > walk_waiting_max) walk_over++;
        if (period % 75000 == 0)
          $display("walk: %0d descriptors waiting at period %0d, at most %0d so far", waiting,
                   period, walk_most);
      end
      if (fill_end > 0 && (period == measure_start || period == measure_end)) begin
        int queued;
        queued = 0;
        for (int l = 0; l < active_llids; l++) queued += expected[l].size();
        if (period == measure_start) backlog_start = queued;
        else                         backlog_end = queued;
        $display("%s: %0d descriptors queued at period %0d", scenario, queued, period);
      end
      if (fill_end > 0 && period > measure_start && backlog_cleared < 0) begin
        int queued;
        queued = 0;
        for (int l = 0; l < active_llids; l++) queued += expected[l].size();
        if (queued < 256) backlog_cleared = period;
      end
      if (period >= measure_end + 1000 && period < run_cycles)
        capacity_grants += int'(grant[0].valid) + int'(grant[1].valid);
      if (period == measure_end) steady_start = expected[5].size() + arrivals.size();
      if (period == run_cycles - 1) steady_end = expected[5].size() + arrivals.size();

      if (scenario == "collide" && period % 4000 == 0) begin
        cfg.window <= (period / 4000) % 2 == 1 ? 24'd40 : 24'd2048;
      end

      if (period % 10000 == 0) begin
        int queued;
        queued = 0;
        for (int l = 0; l < NUM_LLID; l++) queued += expected[l].size();
        $display("period %0d: %0d grants, %0d fills, %0d queued, %0d reads, %0d retries",
                 period, grants_total, fills_total, queued, reads, retries);
      end
    end

    // Track the channel window the pipeline used
    for (int d = 3; d > 0; d--) window_history[d] <= window_history[d-1];
    window_history[0] <= int'(cfg.window);

    rt_acc <= rt_acc + 40'(2 * int'(RT_STEP_RESET));
    rt_pos <= rt_acc[39:16];
    period <= period + 1;
  end

  // COMMIT_LEAD and WINDOW written during traffic
  typedef struct {
    int period;
    int lead;
    int window;
  } lead_write_t;

  localparam int LEAD_SETTLE = 3;
  localparam int LEAD_DELAYS = 16;

  lead_write_t      lead_writes [$];
  int               lead_writes_planned = 0;
  int               lead_writes_done = 0;
  int               lead_written_at = -1000;
  int               lead_checked = 0;
  int               lead_delay = -1;
  int               lead_misses [LEAD_DELAYS];
  logic [POS_W-1:0] rt_seen [LEAD_DELAYS];

  // Lead 2,004 to 1,454 at a window of 3,998, lead 2,048 to 896 at a window of
  // 1,024, then the window alone between 4,096 and 256, each at a new phase
  task automatic plan_lead_writes();
    lead_writes.push_back('{period: 0, lead: 2004, window: 3998});
    for (int i = 0; i < 36; i++) begin
      lead_write_t write;
      write.period = 4000 + 1600 * i + (i * 3) % 7;
      if (i < 12) begin
        write.lead = i % 2 == 0 ? 1454 : 2004;
        write.window = 3998;
      end else if (i < 24) begin
        write.lead = i % 2 == 0 ? 2048 : 896;
        write.window = 1024;
      end else begin
        write.lead = 1024;
        write.window = i % 2 == 0 ? 4096 : 256;
      end
      lead_writes.push_back(write);
    end
    lead_writes_planned = lead_writes.size() - 1;
  endtask

  // Find the delay at which the horizon follows real time before the first
  // write, then require from the third cycle after each write that the
  // horizon carries the new lead and that no channel grants at or beyond the
  // new horizon plus the new window
  task automatic check_lead();
    int          since;
    int          distance;
    int unsigned expected;

    for (int d = LEAD_DELAYS - 1; d > 0; d--) rt_seen[d] = rt_seen[d-1];
    rt_seen[0] = rt_pos;

    if (lead_writes_done == 0 && period >= 1000) begin
      for (int d = 0; d < LEAD_DELAYS; d++)
        if (horizon != POS_W'(rt_seen[d] + cfg.commit_lead)) lead_misses[d]++;
      if (lead_delay < 0 && period == lead_writes[0].period - 1) begin
        for (int d = LEAD_DELAYS - 1; d >= 0; d--) if (lead_misses[d] == 0) lead_delay = d;
        if (lead_delay < 0) fail("horizon follows real time at no fixed delay");
      end
    end

    // The cycle in which the new values first stand in cfg is cycle 0, and a
    // grant seen now was decided in the cycle before
    since = period - lead_written_at - 1;
    if (lead_delay >= 0 && since >= LEAD_SETTLE) begin
      expected = rt_seen[lead_delay] + cfg.commit_lead;
      if (since <= LEAD_SETTLE + 5 && horizon != POS_W'(expected))
        fail($sformatf("horizon %0d in cycle %0d after a write of lead %0d, expected %0d",
                       horizon, since, cfg.commit_lead, POS_W'(expected)));
      for (int c = 0; c < 2; c++) begin
        if (!grant[c].valid) continue;
        distance = signed24(grant[c].start - expected);
        if (since <= LEAD_SETTLE + 5) lead_checked++;
        if (distance < 0 || distance >= int'(cfg.window))
          fail($sformatf("channel %0d granted at %0d in cycle %0d after a write, %0d quanta past the horizon %0d of lead %0d, window %0d",
                         c, grant[c].start, since, distance, POS_W'(expected), cfg.commit_lead,
                         cfg.window));
      end
    end

    // Write the next values, seen by the pipeline from the next edge
    if (lead_writes.size() > 0 && period == lead_writes[0].period) begin
      cfg.commit_lead <= 24'(lead_writes[0].lead);
      cfg.window      <= 24'(lead_writes[0].window);
      lead_written_at = period + 1;
      lead_writes_done++;
      void'(lead_writes.pop_front());
    end
  endtask

  // Scenario setup
  task automatic setup();
    case (scenario)
      "backlog1", "checker": begin
        measure_start = 2000;
        measure_end   = 12000;
        run_cycles    = 30000;
        backlog_peak  = $test$plusargs("peak");
        backlog_parkers = $test$plusargs("parkers");
      end
      "rate16": begin
        active_llids  = 16;
        measure_start = 3000;
        measure_end   = 23000;
        run_cycles    = 34000;
      end
      "rate1000": begin
        active_llids  = 1000;
        measure_start = 3000;
        measure_end   = 23000;
        run_cycles    = 34000;
      end
      "backlog16", "backlog64", "sweep": begin
        active_llids  = scenario == "backlog16" ? 16 : 64;
        fill_target   = 3008;
        fill_end      = 4500;
        measure_start = 4700;
        measure_end   = 10700;
        run_cycles    = 40000;
      end
      "collide": begin
        race_percent  = 30;
        stall_percent = 3;
        deny_percent  = 30;
        run_cycles    = 80000;
      end
      "fill": begin
        run_cycles    = 60000;
      end
      "shape": begin
        active_llids  = 8;
        run_cycles    = 60000;
        void'($value$plusargs("llids=%d", active_llids));
      end
      "calendar": begin
        active_llids  = 16;
        run_cycles    = 60000;
      end
      "events": begin
        active_llids  = 12;
        run_cycles    = 60000;
        race_percent  = 60;
      end
      "weight": begin
        active_llids  = 3;
        run_cycles    = 30000;
      end
      "lead": begin
        active_llids  = 16;
        plan_lead_writes();
        run_cycles    = lead_writes[$].period + 2000;
        cfg.commit_lead = 24'(lead_writes[0].lead);
        cfg.window      = 24'(lead_writes[0].window);
        void'(lead_writes.pop_front());
      end
      "pair": begin
        void'($value$plusargs("heavy=%d", pair_weight[0]));
        void'($value$plusargs("light=%d", pair_weight[1]));
        void'($value$plusargs("llids=%d", pair_llids));
        void'($value$plusargs("joiners=%d", pair_joiners));
        void'($value$plusargs("size_min=%d", pair_size_min));
        void'($value$plusargs("size_max=%d", pair_size_max));
        measure_start = 3000;
        measure_end   = 13000;
        run_cycles    = 13000;
      end
      "catchup": begin
        void'($value$plusargs("size=%d", pair_size_min));
        void'($value$plusargs("share=%d", catchup_share));
        void'($value$plusargs("backlogged_weight=%d", catchup_weight[0]));
        void'($value$plusargs("light_weight=%d", catchup_weight[1]));
        void'($value$plusargs("lights=%d", catchup_lights));
        pair_size_max = pair_size_min;
        measure_start = CATCHUP_HOLD + CATCHUP_SETTLE;
        measure_end   = measure_start + CATCHUP_WINDOW;
        run_cycles    = measure_end;
      end
      "walk": begin
        void'($value$plusargs("llids=%d", walk_llids));
        void'($value$plusargs("weight=%d", walk_weight));
        void'($value$plusargs("size_min=%d", pair_size_min));
        void'($value$plusargs("size_max=%d", pair_size_max));
        walk_waiting_max = walk_bound();
        run_cycles    = 300000;
      end
      "ringflip": begin
        active_llids  = 16;
        run_cycles    = 40000;
      end
      "shares": begin
        void'($value$plusargs("set=%d", share_set));
        void'($value$plusargs("size_min=%d", share_size_min));
        void'($value$plusargs("size_max=%d", share_size_max));
        void'($value$plusargs("window=%d", share_window));
        if (share_set == 3) begin
          void'($value$plusargs("llids=%d", share_llids[3]));
          void'($value$plusargs("w0=%d", share_weights[3][0]));
          void'($value$plusargs("w1=%d", share_weights[3][1]));
          void'($value$plusargs("w2=%d", share_weights[3][2]));
          void'($value$plusargs("w3=%d", share_weights[3][3]));
        end
        active_llids  = share_llids[share_set];
        measure_start = SHARE_ALONE_START;
        measure_end   = SHARE_ALONE_END;
        run_cycles    = 7000;
        if (share_window > 0) begin
          measure_start = SHARE_CROWD_START;
          measure_end   = SHARE_CROWD_START + SHARE_ALONE_END - SHARE_ALONE_START;
          run_cycles    = measure_end + 250;
        end
      end
      "handoff": begin
        lifo       = 1'b1;
        run_cycles = 10000;
        load_trace("tests/cases/model_free_count_tail.txt");
        load_trace("tests/cases/model_early_free_reuse.txt");
      end
      "flush": begin
        active_llids = 40;
        run_cycles   = 60000;
        flush_at.push_back(20000);
        flush_at.push_back(45000);
      end
      "ecc": begin
        active_llids = 20;
        run_cycles   = 40000;
        redo_percent = 20;
        flush_at.push_back(run_cycles + 5100);
      end
      "reset": begin
        active_llids = 12;
        run_cycles   = 40000;
        reset_at     = 15000;
      end
      default: begin
        $display("FAIL %s: unknown scenario", scenario);
        $finish;
      end
    endcase
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("ring=%d", active_llids));
    void'($value$plusargs("load=%d", load_percent));
    void'($value$plusargs("deny=%d", deny_percent));
    void'($value$plusargs("corrupt=%d", corrupt_read));
    void'($value$plusargs("redo=%d", redo_percent));
    void'($value$plusargs("burst_checked=%d", shape_burst_checked));
    void'($value$plusargs("frame_checked=%d", shape_frame_checked));
    void'($value$plusargs("restamp_bound=%d", restamp_bound));
  endtask

  // Set the weights while reset is held
  task automatic write_weights();
    for (int l = 0; l < NUM_LLID; l++) begin
      int value;
      case (scenario)
        "rate16", "rate1000", "shape", "calendar", "events": value = 1;
        "backlog16", "backlog64", "sweep": value = int'(WEIGHT_RESET);
        "collide":            value = 50 + $urandom_range(350);
        "shares":             value = l < active_llids ? share_weights[share_set][l] : 2;
        "pair":               value = l == 5 ? pair_weight[0] : l > 5 && l < 5 + pair_llids ? pair_weight[1] : 2;
        "ringflip":           value = int'(WEIGHT_RESET);
        "catchup":            value = l == 5 ? catchup_weight[0] : l > 5 && l < 6 + catchup_lights ? catchup_weight[1]
                                      : int'(WEIGHT_RESET);
        "walk":               value = l >= 5 && l < 5 + walk_llids ? walk_weight : 2;
        default:              value = 64 + $urandom_range(600);
      endcase
      u_scheduler.weight_table[l] = '{weight: 10'(value) ^ 10'(WEIGHT_RESET), default: '0};
      if (profile_of(l) != 0) begin
        u_scheduler.weight_table[l].index = PROFILE_W'(profile_of(l));
        {u_scheduler.weight_table[l].parity_odd, u_scheduler.weight_table[l].parity_even} =
          index_parity(PROFILE_W'(profile_of(l)));
      end
      weight_model[l] = 16'(value);
      index_model[l]  = u_scheduler.weight_table[l];
    end
    if (profile_of(0) != 0) write_profiles();
    if (backlog_peak) write_profile(1, 2.0, PEAK_BURST);
    if (backlog_parkers) write_profile(SLOW_PROFILE, SLOW_RATE, SLOW_BURST);
    @(posedge clk);
  endtask

  // Shape the first LLIDs, each with a profile of its own
  // The calendar scenario puts every LLID on one slow profile with a small
  // burst, so that most of them wait on the calendar's lists at any time.
  localparam int SHAPED = 4;
  localparam int SHAPE_BURST = 600;
  localparam int SHAPE_FRAME = 1023;
  localparam int SLOW_PROFILE = 5;
  localparam real SLOW_RATE = 0.005;
  localparam int SLOW_BURST = 64;
  localparam int PEAK_BURST = 32768;
  const real shape_rate [SHAPED] = '{0.03, 0.07, 0.15, 0.3};

  function automatic int profile_of(input int llid);
    case (scenario)
      "shape", "events": return llid < SHAPED ? llid + 1 : 0;
      "calendar":        return llid < active_llids ? SLOW_PROFILE : 0;
      "backlog1":        return backlog_peak && llid == 5 ? 1
                                : backlog_parkers && llid >= 1 && llid <= 4 ? SLOW_PROFILE : 0;
      default:           return 0;
    endcase
  endfunction
  longint shape_granted [SHAPED];
  longint shape_window [SHAPED];
  int     shape_start = -1;
  int     shape_worst [SHAPED];
  int     shape_burst_checked = SHAPE_BURST;
  int     shape_frame_checked = SHAPE_FRAME;

  task automatic write_profile(input int index, input real peak, input int burst);
    longint rate;
    int     length;
    longint mantissa;

    rate   = longint'(peak * real'(1 << 19));
    length = $clog2(rate + 1);
    mantissa = ((longint'(1) << (length + 10)) + rate - 1) / rate;
    u_grant.u_profiles.backdoor_write(PROFILE_W'(index), '{rate: 21'(rate), exponent: 5'(length),
                                                          mantissa: 12'(mantissa), burst: 16'(burst)});
  endtask

  task automatic write_profiles();
    for (int l = 0; l < SHAPED; l++) begin
      write_profile(l + 1, shape_rate[l], SHAPE_BURST);
      shape_granted[l] = 0;
      shape_window[l]  = 0;
      shape_worst[l]   = -1000000;
    end
    write_profile(SLOW_PROFILE, SLOW_RATE, SLOW_BURST);
  endtask

  // Check every grant of a shaped LLID against its rate and burst
  int shape_parks = 0;
  int shape_releases = 0;

  // Rewrite profile 1 with its own rate mid-run, which must release every
  // LLID parked at that moment within 2,600 cycles
  bit shape_waiting [SHAPED];
  bit shape_owed [SHAPED];
  int shape_drain_at = -1;
  int shape_drain_late = 0;
  int shape_drain_owed = 0;
  int readback_asked = -1;
  int readback_seen = 0;

  task automatic check_shape();
    if (scenario != "shape") return;
    if (park_event) begin
      shape_parks++;
      shape_waiting[int'(u_grant.s3_llid)] = 1'b1;
    end
    if (release_taken) begin
      shape_releases++;
      shape_waiting[int'(release_llid)] = 1'b0;
      shape_owed[int'(release_llid)] = 1'b0;
    end
    // Read back an unused LLID and a shaped one now and then
    readback_start <= 1'b0;
    if (period % 5000 == 2500 && period < run_cycles) begin
      readback_start <= 1'b1;
      readback_llid  <= period % 10000 == 2500 ? 10'd900 : 10'((period / 10000) % SHAPED);
      readback_asked = period;
    end
    if (readback_done && readback_asked >= 0) begin
      longint level;
      int     llid;

      llid  = int'(readback_done_llid);
      level = longint'($signed(readback_level)) + 1;
      readback_seen++;
      if (period - readback_asked > 40)
        fail($sformatf("read-back of llid %0d took %0d cycles", llid, period - readback_asked));
      // The restamp sweep reaches LLID 900 after 7,200 cycles and writes it
      if (llid == 900 && (readback_full != (period < 7200) || readback_index != '0
                          || level != longint'(1) << 27))
        fail($sformatf("read-back of unused llid 900 gave level %0d, full %0d", level, readback_full));
      if (llid < SHAPED && (readback_index != PROFILE_W'(llid + 1) || readback_full
                            || level > longint'(SHAPE_BURST) << 12
                            || level < -(longint'(SHAPE_FRAME) << 12)))
        fail($sformatf("read-back of llid %0d gave profile %0d and level %0d", llid,
                       readback_index, level));
      readback_asked = -1;
    end
    profile_rate_wr <= 1'b0;
    if (period == 30000) begin
      profile_wr_data <= u_grant.u_profiles.backdoor_read(PROFILE_W'(1));
      profile_rate_wr <= 1'b1;
      shape_drain_at  = period + 1;
      for (int l = 0; l < SHAPED; l++) begin
        shape_owed[l] = shape_waiting[l];
        shape_drain_owed += int'(shape_waiting[l]);
      end
    end
    if (shape_drain_at >= 0 && period == shape_drain_at + 2600) begin
      for (int l = 0; l < SHAPED; l++) begin
        if (shape_owed[l]) begin
          shape_drain_late++;
          fail($sformatf("llid %0d parked at the profile write not released within 2,600 cycles", l));
        end
      end
    end
    if (shape_start < 0) shape_start = int'(rt_pos);
    for (int c = 0; c < 2; c++) begin
      if (grant[c].valid && int'(grant[c].llid) < SHAPED) begin
        int  l;
        real allowed;

        l = int'(grant[c].llid);
        shape_granted[l] += longint'(grant[c].quanta);
        if (period >= 20000 && period < run_cycles) shape_window[l] += longint'(grant[c].quanta);
        allowed = shape_rate[l] * real'(int'(rt_pos) - shape_start + 128) + real'(shape_burst_checked)
                  + real'(shape_frame_checked);
        if (real'(shape_granted[l]) > allowed)
          fail($sformatf("llid %0d granted %0d quanta, more than its bound of %0.1f", l,
                         shape_granted[l], allowed));
        if (int'(real'(shape_granted[l]) - allowed) > shape_worst[l])
          shape_worst[l] = int'(real'(shape_granted[l]) - allowed);
      end
    end
  endtask

  // Follow every LLID through parking
  // An LLID is parked from its PARKED outcome until the calendar releases it,
  // and released until the offer of its RELEASE entry resolves. Its stored
  // parked bit may be set only in those two states, and while it is parked
  // every write must keep the bit. A flush clears both with the tables.
  typedef enum {AWAY_NONE, AWAY_PARKED, AWAY_RELEASED} away_e;

  away_e park_state [NUM_LLID];
  bit    stored_parked [NUM_LLID];
  int    service_since [NUM_LLID];

  always @(posedge clk) begin
    if (rst || u_grant.tables_clear) begin
      for (int l = 0; l < NUM_LLID; l++) begin
        park_state[l]    = AWAY_NONE;
        stored_parked[l] = 1'b0;
      end
    end else if (started && !flushing) begin
      int llid;

      // Take the outcome before the release, since both can name one LLID
      if (outcome_valid && outcome != OUT_NONE) begin
        llid = int'(outcome_llid);
        if (outcome == OUT_PARKED) begin
          if (park_state[llid] == AWAY_PARKED) fail($sformatf("llid %0d parked twice", llid));
          park_state[llid] = AWAY_PARKED;
        end else if (park_state[llid] == AWAY_PARKED) begin
          fail($sformatf("parked llid %0d offered with outcome %s", llid, outcome.name()));
        end else begin
          park_state[llid] = AWAY_NONE;
        end
      end

      if (release_taken) begin
        llid = int'(release_llid);
        if (park_state[llid] != AWAY_PARKED)
          fail($sformatf("llid %0d released while %s", llid, park_state[llid].name()));
        park_state[llid] = AWAY_RELEASED;
      end

      // Check the parked bit of every entry written, except a lost word's
      if (u_grant.entry_wr_en && !u_grant.s3_bad) begin
        llid = int'(u_grant.entry_wr_addr);
        stored_parked[llid] = u_grant.s3_entry.parked;
        if (stored_parked[llid] && park_state[llid] == AWAY_NONE)
          fail($sformatf("llid %0d written parked outside the calendar", llid));
        if (!stored_parked[llid] && park_state[llid] == AWAY_PARKED)
          fail($sformatf("llid %0d written unparked while in the calendar", llid));
      end
    end
  end

  // Check that an LLID leaves the offer slots holding no more than its cache
  // Its context grows to the credit registered last cycle, then loses what
  // this pass takes into the cache, and this pass's request sizes it again.
  int rotations = 0;
  int rotations_over = 0;
  int rotation_most = 0;

  initial if ($test$plusargs("unkept")) force u_grant.held = '0;

  always @(posedge clk) begin
    if (!rst && started && !flushing && u_scheduler.rotate_out) begin
      int llid;
      int cached;
      int ahead;
      int taken;

      llid   = int'(u_scheduler.rotate_entry.llid);
      cached = int'(u_grant.s3_entry.head_valid) + int'(u_grant.s3_entry.second_valid);
      ahead  = 0;
      taken  = 0;
      for (int k = 0; k < u_grant.CONTEXTS; k++) begin
        if (u_grant.u_chase.bound[k] && int'(u_grant.u_chase.owner[k]) == llid) begin
          ahead = int'(u_grant.u_chase.load[k]);
          if (int'(u_grant.u_chase.take_context) == k) taken = int'(u_grant.u_chase.take);
        end
      end
      if (u_grant.u_chase.credit_valid && int'(u_grant.u_chase.credit_llid) == llid
          && int'(u_grant.u_chase.credit_room) > ahead)
        ahead = int'(u_grant.u_chase.credit_room);
      ahead -= taken;
      if (u_grant.u_chase.req_valid && int'(u_grant.u_chase.req_llid) == llid
          && int'(u_grant.u_chase.request_room) > ahead)
        ahead = int'(u_grant.u_chase.request_room);

      rotations++;
      if (cached + ahead > rotation_most) rotation_most = cached + ahead;
      if (cached + ahead > 2) begin
        rotations_over++;
        if (rotations_over <= 5)
          fail($sformatf("llid %0d rotates out holding %0d descriptors, %0d cached", llid,
                         cached + ahead, cached));
      end
    end
  end

  // Check that no chase context holds a parked LLID past its bound
  // The context must be free 19 cycles after the park, plus one cycle for
  // each cycle that its reads or its held merge slot lose to other work.
  localparam int CONTEXT_BOUND = 19;

  int parked_at [NUM_LLID];
  int context_lost [NUM_LLID];
  int parks_seen = 0;
  int context_misses = 0;
  int context_longest = 0;
  int context_net_longest = 0;

  // Find whether a context lost this cycle to port B or to the merge slot
  function automatic bit context_lost_now(input int k);
    bit reads_due;
    bit read_lost;
    bit merge_lost;

    reads_due  = u_grant.u_chase.credit[k] != '0 || u_grant.u_chase.link_only_next[k];
    read_lost  = (reads_due && !u_grant.u_chase.issued[k])
                 || (u_grant.u_chase.reading[k] && !u_grant.u_chase.rd_valid);
    merge_lost = !reads_due && !u_grant.u_chase.reading[k] && !u_grant.u_chase.landing[k]
                 && u_grant.merge_hold && !u_grant.p_merge;
    return read_lost || merge_lost;
  endfunction

  always @(posedge clk) begin
    if (!rst && started && outcome_valid && outcome == OUT_PARKED) begin
      parked_at[int'(outcome_llid)] = period;
      context_lost[int'(outcome_llid)] = 0;
      parks_seen++;
    end
    if (!rst && started && !flushing) begin
      for (int k = 0; k < u_grant.CONTEXTS; k++) begin
        int llid;
        int held;
        llid = int'(u_grant.u_chase.owner[k]);
        held = period - parked_at[llid];
        if (u_grant.u_chase.busy[k] && park_state[llid] == AWAY_PARKED && held > 0) begin
          if (context_lost_now(k)) context_lost[llid]++;
          if (held > context_longest) context_longest = held;
          if (held - context_lost[llid] > context_net_longest)
            context_net_longest = held - context_lost[llid];
          if (held > CONTEXT_BOUND + context_lost[llid]) begin
            context_misses++;
            if (context_misses <= 5)
              fail($sformatf("chase context %0d holds llid %0d, parked %0d cycles ago with %0d lost",
                             k, llid, held, context_lost[llid]));
          end
        end
      end
    end
  end

  // Check that a backlogged LLID off the calendar is granted again
  localparam int SERVICE_BOUND = 3000;

  task automatic check_service();
    for (int l = 0; l < active_llids; l++) begin
      bit granted_now;
      granted_now = (grant[0].valid && int'(grant[0].llid) == l)
                    || (grant[1].valid && int'(grant[1].llid) == l);
      if (granted_now || flushing || expected[l].size() == 0 || park_state[l] == AWAY_PARKED) begin
        service_since[l] = period;
      end else if (period - service_since[l] > SERVICE_BOUND) begin
        fail($sformatf("llid %0d has %0d descriptors and no grant for %0d cycles off the calendar",
                       l, expected[l].size(), period - service_since[l]));
        service_since[l] = period;
      end
    end
  endtask

  // Put errors into calendar links
  // A link word is read only by the walk and the scrub, so errors go into
  // the words of LLIDs waiting on the calendar's lists, in a cycle without a
  // walk. Each must be reported exactly once, by the read that finds it.
  int link_fault [NUM_LLID];
  int link_scrubbed [int];
  bit link_scrub_done = 1'b0;
  int link_scrub_wait = 0;
  int link_next_plant = 1000;
  int link_singles = 0;
  int link_walk_fixes = 0;
  int link_scrub_fixes = 0;
  int link_clean_reads = 0;
  int link_losses = 0;
  int link_lost_llid = -1;
  int link_lost_period = -1;
  int link_recheck = -1;

  function automatic bit link_quiet();
    return !u_grant.u_calendar.walking && !u_grant.u_calendar.op_take
           && !u_grant.u_calendar.wipe && !link_scrub_req;
  endfunction

  function automatic int listed_llid();
    int first;
    first = $urandom_range(active_llids - 1);
    for (int i = 0; i < active_llids; i++) begin
      int llid;
      llid = (first + i) % active_llids;
      if (u_grant.u_calendar.listed[llid] && link_fault[llid] == 0) return llid;
    end
    return -1;
  endfunction

  task automatic flip_link(input int llid, input int count);
    int width;
    int first;
    width = u_grant.u_calendar.u_links.backdoor_width();
    first = $urandom_range(width - 1);
    u_grant.u_calendar.u_links.backdoor_flip(10'(llid), first);
    if (count == 2) begin
      int second;
      second = (first + 1 + $urandom_range(width - 2)) % width;
      u_grant.u_calendar.u_links.backdoor_flip(10'(llid), second);
    end
    link_fault[llid] = count;
  endtask

  task automatic ask_link_scrub(input int llid);
    link_scrub_req   = 1'b1;
    link_scrub_force = 1'b0;
    link_scrub_llid  = 10'(llid);
    link_scrub_wait  = 0;
  endtask

  function automatic bit links_clean();
    for (int l = 0; l < active_llids; l++) if (link_fault[l] != 0) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    // Hold a scrub read until taken, and force it after 16 cycles as the scrub does
    if (link_scrub_done) begin
      link_scrub_req   = 1'b0;
      link_scrub_force = 1'b0;
      link_scrub_done  = 1'b0;
    end else if (link_scrub_req) begin
      link_scrub_wait++;
      if (link_scrub_wait >= 16) link_scrub_force = 1'b1;
    end

    if (!rst && started && scenario == "calendar" && !flushing && period < run_cycles) begin
      int llid;

      // Read a lost word again once the flush is over
      if (link_recheck >= 0 && link_quiet()) begin
        ask_link_scrub(link_recheck);
        link_recheck = -1;
      end

      // Single errors for the walk, then for the scrub, then some clean scrub reads
      if (period >= link_next_plant && period < 40000 && link_quiet()) begin
        llid = listed_llid();
        if (llid >= 0) begin
          link_next_plant = period + (period < 24000 ? 150 : 400);
          if (period < 24000 || $urandom_range(2) != 0) begin
            flip_link(llid, 1);
            link_singles++;
          end
          if (period >= 24000) ask_link_scrub(llid);
        end
      end

      // Double errors once every single one is reported, the first for the
      // walk and the second for the scrub
      if (link_losses < 2 && link_lost_llid < 0 && period >= 42000 + 8000 * link_losses
          && links_clean() && link_quiet()) begin
        llid = listed_llid();
        if (llid >= 0) begin
          flip_link(llid, 2);
          if (link_losses == 1) ask_link_scrub(llid);
          $display("calendar: double error in the link word of llid %0d at period %0d", llid,
                   period);
        end
      end
    end
  end

  // Check every link report against the errors put in
  task automatic check_links();
    int  llid;
    bit  by_scrub;

    if (link_scrub_take) begin
      link_scrub_done = 1'b1;
      link_scrubbed[period] = int'(link_scrub_llid);
    end
    // Match a report to the scrub read three cycles before it
    by_scrub = 1'b0;
    if (link_scrubbed.exists(period - 3)) begin
      llid     = link_scrubbed[period - 3];
      by_scrub = ecc_calendar.address == NODE_W'(llid);
      if (!ecc_calendar.corrected && !ecc_calendar.uncorrectable && link_fault[llid] == 0)
        link_clean_reads++;
      link_scrubbed.delete(period - 3);
    end

    if (link_lost_llid >= 0 && period == link_lost_period + 4
        && u_grant.u_calendar.u_links.memory[link_lost_llid] != '0)
      fail($sformatf("lost link word of llid %0d not rewritten as zero", link_lost_llid));
    if (release_taken && int'(release_llid) == link_lost_llid)
      fail($sformatf("llid %0d released after its link word was lost", link_lost_llid));

    if (ecc_calendar.corrected || ecc_calendar.uncorrectable) begin
      llid = int'(ecc_calendar.address);
      if (ecc_calendar.corrected && ecc_calendar.uncorrectable)
        fail($sformatf("link word of llid %0d reported corrected and uncorrectable", llid));
      if (ecc_calendar.scrub != by_scrub)
        fail($sformatf("link report of llid %0d has scrub flag %0d, expected %0d", llid,
                       ecc_calendar.scrub, by_scrub));
      if ((ecc_calendar.corrected && !ecc_corrected)
          || (ecc_calendar.uncorrectable && !ecc_uncorrectable))
        fail($sformatf("link report of llid %0d missing from the slice's ECC outputs", llid));
      if (link_fault[llid] != (ecc_calendar.corrected ? 1 : 2)) begin
        fail($sformatf("link word of llid %0d reported %s with %0d bits flipped", llid,
                       ecc_calendar.corrected ? "corrected" : "uncorrectable", link_fault[llid]));
      end else if (ecc_calendar.corrected) begin
        if (by_scrub) link_scrub_fixes++;
        else          link_walk_fixes++;
      end else begin
        // Flush as the slice does
        link_losses++;
        link_lost_llid   = llid;
        link_lost_period = period;
        flush_at.push_back(period + 1);
        $display("calendar: lost link word of llid %0d reported at period %0d, scrub %0d", llid,
                 period, by_scrub);
      end
      link_fault[llid] = 0;
    end

    // The walk releases an LLID only after its own word is checked
    if (release_taken && link_fault[release_llid] != 0)
      fail($sformatf("llid %0d released with its link error unreported", release_llid));
  endtask

  // Forget the errors that the flush took with the lists
  task automatic end_link_flush();
    if (link_lost_llid >= 0) link_recheck = link_lost_llid;
    link_lost_llid = -1;
    for (int l = 0; l < NUM_LLID; l++) link_fault[l] = 0;
  endtask

  // Bring ECC events onto REJOIN and RELEASE offers
  // A dequeue or shadow word flipped as its LLID returns to the ring is read
  // first by that LLID's offer, which must write the parked bit clear. One
  // flush is started with a RELEASE offer in S1, so that it meets the offer
  // in S2.
  int event_plants = 0;
  int event_met [2][2];
  int event_flush_met = 0;
  bit event_flushed = 1'b0;

  always @(negedge clk) begin
    if (!rst && started && scenario == "events" && !flushing && period < run_cycles) begin
      if (join_valid && join_entry.join_kind == JOIN_REJOIN) begin
        upset(int'(join_entry.llid), event_plants % 2 == 1);
        event_plants++;
      end
      if (release_valid && release_taken) begin
        upset(int'(release_llid), event_plants % 2 == 1);
        event_plants++;
      end
    end
  end

  task automatic check_events();
    if (u_grant.s2_offer && (u_grant.is_rejoin || u_grant.is_release)) begin
      if (u_grant.s2_bad && !u_grant.s2_ahead) event_met[u_grant.is_release][0]++;
      if (u_grant.s2_shadow_bad) event_met[u_grant.is_release][1]++;
      if (flushing && u_grant.is_release) event_flush_met++;
    end
    if (period >= 30000 && !event_flushed && !flushing && u_grant.s1_valid && !u_grant.s1_scan
        && !u_grant.s1_merge && u_grant.s1_kind == JOIN_RELEASE) begin
      flush_at.push_back(period);
      event_flushed = 1'b1;
    end
  endtask

  // Main sequence
  initial begin
    int queued;
    int quiet;
    bit passed;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    setup();
    reset_models();
    for (int l = 0; l < NUM_LLID; l++) begin
      enqueued[l] = 0;
      dropped[l]  = 0;
    end
    for (int i = 0; i < 4; i++) window_history[i] = int'(cfg.window);
    if (scenario == "checker") corrupt_read = corrupt_read == 0 ? 700 : corrupt_read;
    $display("scenario %s: seed %0d, %0d cycles, store denies %0d%%", scenario, seed,
             run_cycles, deny_percent);

    rst = 1'b1;
    write_weights();
    @(posedge clk);
    rst     <= 1'b0;
    started = 1'b1;

    // Run traffic, then let every queue drain
    while (period < run_cycles) @(posedge clk);
    source_on = 1'b0;
    quiet = 0;
    for (int wait_cycle = 0; wait_cycle < settle_cycles; wait_cycle++) begin
      @(posedge clk);
      queued = arrivals.size() + rejoins.size();
      for (int l = 0; l < NUM_LLID; l++) queued += expected[l].size();
      quiet = (queued == 0 && flush_at.size() == 0 && !flushing) ? quiet + 1 : 0;
      if (quiet > 50 && wait_cycle > 200) break;
    end

    // Final checks
    queued = 0;
    for (int l = 0; l < NUM_LLID; l++) begin
      queued += expected[l].size();
      if (busy[l]) fail($sformatf("llid %0d still busy at the end", l));
    end
    if (queued != 0) fail($sformatf("%0d descriptors never granted", queued));
    if (free_list.size() != NUM_NODES || parked_count != 0)
      fail($sformatf("%0d nodes free and %0d parked at the end, expected %0d free",
                     free_list.size(), parked_count, NUM_NODES));
    if (ring_count != '0) fail($sformatf("%0d llids left on the ring", ring_count));
    for (int l = 0; l < NUM_LLID; l++) begin
      if (park_state[l] != AWAY_NONE || stored_parked[l])
        fail($sformatf("llid %0d %s at the end, parked bit %0d", l, park_state[l].name(),
                       stored_parked[l]));
      if (link_fault[l] != 0)
        fail($sformatf("error in the link word of llid %0d never reported", l));
    end

    if (scenario == "sweep") begin
      for (int l = 0; l < NUM_LLID; l++)
        if (period - restamp_last[l] > restamp_bound)
          fail($sformatf("llid %0d not restamped for %0d cycles at the end", l,
                         period - restamp_last[l]));
      $display("sweep: %0d restamps, longest gap %0d cycles of %0d", restamp_passes,
               restamp_gap_most, restamp_bound);
      $display("sweep: %0d on lent merge slots, %0d bucket words written by them", restamp_lent,
               restamp_lent_writes);
      $display("sweep: oldest stored stamp %0d ticks of 768", stamp_age_most);
    end

    passed = errors == 0;
    case (scenario)
      "backlog1", "checker": begin
        real rate;
        rate = 75.0 * real'(measure_grants) / real'(measure_end - measure_start);
        $display("backlog1: %0.2f M/s granted while backlogged, backlog kept: %0d", rate,
                 measure_backlog);
        $display("backlog1: at 40 M/s offered the backlog went from %0d to %0d", steady_start,
                 steady_end);
        if (rate < 40.0 || !measure_backlog || steady_end > steady_start + 8) passed = 1'b0;
      end
      "rate16", "rate1000": begin
        real rate;
        real capacity;
        rate     = 75.0 * real'(measure_grants) / real'(measure_end - measure_start);
        capacity = 75.0 * real'(capacity_grants) / real'(run_cycles - measure_end - 1000);
        $display("%s: %0.2f M/s granted at 40 M/s offered, worst latency %0d cycles", scenario,
                 rate, latency_max);
        $display("%s: %0.2f M/s granted with every idle llid sending at once (not a target)",
                 scenario, capacity);
        $display("%s: source found every llid busy %0d times, at most %0d descriptors behind",
                 scenario, source_waits, source_lag);
        if (rate < 39.9 || source_lag > 4) passed = 1'b0;
      end
      "backlog16", "backlog64", "sweep": begin
        real rate;
        rate = 75.0 * real'(measure_grants) / real'(measure_end - measure_start);
        $display("%s: %0.2f M/s granted with %0d llids backlogged and 40 M/s arriving, backlog kept: %0d",
                 scenario, rate, active_llids, measure_backlog);
        $display("%s: backlog went from %0d to %0d over the window, below 256 at period %0d",
                 scenario, backlog_start, backlog_end, backlog_cleared);
        if (rate < 40.0 || !measure_backlog || backlog_end >= backlog_start
            || backlog_cleared < 0) passed = 1'b0;
      end
      "collide": begin
        if (dual_same == 0 || dual_before == 0 || dual_after == 0 || refused == 0
            || retries == 0 || alternations == 0) passed = 1'b0;
      end
      "weight": begin
        $display("weight: %0d offers checked, %0d met a write of their llid in the read cycle",
                 weight_checks, weight_hits);
        $display("weight: %0d index upsets, %0d failed index checks of %0d expected, %0d repairs",
                 index_upsets, index_errors_seen, index_errors_expected, index_repairs);
        if (weight_hits < 100 || index_errors_seen < 50 || index_repairs == 0) passed = 1'b0;
      end
      "handoff": begin
        if (traces_done != 2 || parks == 0) passed = 1'b0;
      end
      "pair": begin
        real rate;
        rate = 75.0 * real'(measure_grants) / real'(measure_end - measure_start);
        $display("pair: %0d llids, weight %0d for llid 5 and %0d for the others, %0d and %0d grants, %0.2f M/s granted while all backlogged, backlog kept: %0d",
                 pair_llids, pair_weight[0], pair_weight[1], pair_grants[0], pair_grants[1], rate,
                 measure_backlog);
        $display("pair: llid 5 offered in %0d of %0d cycles", pair_offers, measure_end - measure_start);
        if (rate < 40.0 || !measure_backlog) passed = 1'b0;
      end
      "catchup": begin
        real rate;
        rate = 75.0 * real'(measure_grants) / real'(measure_end - measure_start);
        $display("catchup: %0d-byte arrivals, %0.2f M/s granted and %0.2f M/s arrived over %0d cycles",
                 pair_size_min, rate, 75.0 * real'(catchup_arrived) / real'(CATCHUP_WINDOW),
                 CATCHUP_WINDOW);
        $display("catchup: llid 5 waiting %0d at the start of the window and %0d at its end, least %0d, fall %0d of at least %0d",
                 catchup_first, catchup_last, catchup_least, catchup_first - catchup_last,
                 CATCHUP_FALL_MIN);
        if (catchup_least <= 0 || catchup_first - catchup_last < CATCHUP_FALL_MIN) passed = 1'b0;
      end
      "walk": begin
        $display("walk: %0d llids at weight %0d, %0d to %0d bytes, at most %0d descriptors waiting (period %0d) of %0d allowed, %0d cycles over",
                 walk_llids, walk_weight, pair_size_min, pair_size_max, walk_most, walk_most_period,
                 walk_waiting_max, walk_over);
        if (walk_most > walk_waiting_max) passed = 1'b0;
      end
      "ringflip": begin
        for (int w = 0; w < run_cycles / 5000; w++)
          $display("ringflip: periods %0d to %0d, %0d grants", w * 5000, w * 5000 + 4999,
                   window_grants[w]);
        $display("ringflip: round %0d, current count %0d, next count %0d, ring %0d llids at the end",
                 u_grant.round, u_grant.current_count, u_grant.next_count, ring_count);
        // A stuck round ends after a turn of the ring and the three offers in
        // flight, 19 offers with 16 LLIDs, all spent. Each slot's offer resolves
        // three cycles later and its refill is offered within two more, so the
        // slots make three offers in five cycles, 32 cycles for the turn. The
        // restart takes two cycles and the first grant three more.
        $display("ringflip: longest run without a grant %0d cycles before the flip, %0d after it, bound %0d",
                 quiet_before, quiet_after, (5 * (active_llids + 3) + 2) / 3 + 5);
        if (flip_period < 0 || quiet_after > (5 * (active_llids + 3) + 2) / 3 + 5) passed = 1'b0;
      end
      "shares": begin
        longint total;
        int     weights;
        total   = 0;
        weights = 0;
        for (int l = 0; l < active_llids; l++) begin
          total   += share_quanta[l];
          weights += share_weights[share_set][l];
        end
        for (int l = 0; l < active_llids; l++) begin
          real share;
          real due;
          share = real'(share_quanta[l]) / real'(total);
          due   = real'(share_weights[share_set][l]) / real'(weights);
          $display("shares: llid %0d weight %0d granted %0d quanta, share %0.3f of %0.3f", l,
                   share_weights[share_set][l], share_quanta[l], share, due);
          if (share_window == 0 && (share < due - 0.03 || share > due + 0.03)) passed = 1'b0;
        end

        // An LLID that never empties must keep what it gets alone, up to its share
        if (share_window > 0) begin
          real owed;
          owed = real'(share_weights[share_set][0]) / real'(weights) * real'(total);
          if (real'(share_alone) < owed) owed = real'(share_alone);
          $display("shares: llid 0 at most %0d waiting, %0d quanta alone and %0d beside the others, %0.3f of the %0.0f owed",
                   share_window, share_alone, share_quanta[0],
                   real'(share_quanta[0]) / owed, owed);
          if (real'(share_quanta[0]) < 0.97 * owed) passed = 1'b0;
        end
        $display("shares: %0d quanta granted over %0d cycles, backlog kept: %0d", total,
                 measure_end - measure_start, measure_backlog);
        if (!measure_backlog) passed = 1'b0;
      end
      "shape": begin
        $display("shape: %0d parks, %0d releases, %0d of %0d parked llids late after the profile write",
                 shape_parks, shape_releases, shape_drain_late, shape_drain_owed);
        $display("shape: %0d read-backs answered", readback_seen);
        if (shape_drain_owed == 0 || readback_seen < 10) passed = 1'b0;
        if (shape_parks == 0 || shape_releases != shape_parks) passed = 1'b0;
        for (int l = 0; l < SHAPED && l < active_llids; l++) begin
          real rate;
          rate = real'(shape_window[l]) / (5.2083 * real'(run_cycles - 20000));
          $display("shape: llid %0d at %0.3f of %0.3f quanta per quantum, closest %0d quanta under the bound",
                   l, rate, shape_rate[l], -shape_worst[l]);
          if (rate < 0.97 * shape_rate[l] || rate > 1.01 * shape_rate[l]) passed = 1'b0;
        end
      end
      "calendar": begin
        $display("calendar: %0d single errors, %0d corrected by the walk and %0d by the scrub, %0d clean scrub reads",
                 link_singles, link_walk_fixes, link_scrub_fixes, link_clean_reads);
        $display("calendar: %0d lost words, %0d flushes", link_losses, flushes);
        if (link_walk_fixes < 50 || link_scrub_fixes < 10 || link_clean_reads < 5
            || link_losses != 2 || flushes != 2) passed = 1'b0;
      end
      "events": begin
        $display("events: %0d words flipped, REJOIN offers met %0d dequeue and %0d shadow errors, RELEASE offers %0d and %0d",
                 event_plants, event_met[0][0], event_met[0][1], event_met[1][0], event_met[1][1]);
        $display("events: %0d RELEASE offers met the flush, %0d flushes", event_flush_met, flushes);
        if (event_met[0][0] < 10 || event_met[0][1] < 10 || event_met[1][0] < 10
            || event_met[1][1] < 10 || event_flush_met == 0 || flushes != 1) passed = 1'b0;
      end
      "fill": begin
        $display("fill: worst latency %0d cycles", latency_max);
        if (fills_total == 0 || latency_max > 40) passed = 1'b0;
      end
      "flush": begin
        if (flushes != 2) passed = 1'b0;
      end
      "ecc": begin
        if (corrected_total == 0 || uncorrectable_total == 0 || redos == 0) passed = 1'b0;
      end
      "reset": begin
        if (reset_join_period < 0) passed = 1'b0;
      end
      "lead": begin
        $display("lead: %0d writes, %0d grants checked in cycles 3 to 8 after a write, horizon %0d cycles behind real time",
                 lead_writes_done, lead_checked, lead_delay);
        if (lead_writes_done != lead_writes_planned || lead_checked < 36 || lead_delay < 0)
          passed = 1'b0;
      end
      default: ;
    endcase

    $display("collisions: %0d dual grants of one llid, %0d with an enqueue at the offer, %0d one cycle before, %0d one cycle after",
             dual_total, dual_same, dual_before, dual_after);
    $display("collisions: %0d store reads retried of %0d, %0d drains refused, %0d channel alternations",
             retries, reads + retries, refused, alternations);
    $display("collisions: %0d reads followed a link, %0d of them redone a cycle late",
             follows, redos);
    $display("parking: %0d nodes parked, %0d released by the grant side, at most %0d parked at once",
             parks, unparks, parked_most);
    $display("parking: %0d parks, a parked llid in a chase context for at most %0d cycles, %0d without the lost ones, %0d cycles past %0d and the lost",
             parks_seen, context_longest, context_net_longest, context_misses, CONTEXT_BOUND);
    $display("rounds: %0d restarts", restarts);
    $display("rotation: %0d llids rotated out of the offer slots, at most %0d descriptors held, %0d above the cache",
             rotations, rotation_most, rotations_over);
    $display("totals: %0d grants, %0d fills, %0d ecc corrected, %0d uncorrectable, %0d errors",
             grants_total, fills_total, corrected_total, uncorrectable_total, errors);
    $display("%s %s", passed ? "PASS" : "FAIL", scenario);
    $finish;
  end

endmodule
