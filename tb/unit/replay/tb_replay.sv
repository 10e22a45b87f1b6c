// Model trace replay

module tb_replay;
  import olt_pkg::*;

  // Checks, in the parser's bit order
  localparam int CHECK_FREE   = 0;
  localparam int CHECK_ORDER  = 1;
  localparam int CHECK_DATA   = 2;
  localparam int CHECK_OWNER  = 3;
  localparam int CHECK_DRAIN  = 4;
  localparam int CHECK_FRESH  = 5;
  localparam int CHECK_RETURN = 6;
  localparam int CHECK_REPLAY = 7;
  localparam int CHECKS       = 8;

  localparam int STEP_LIMIT  = 2000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int DESC_W      = $bits(node_t);
  localparam int CHASE_DEPTH = 4;
  localparam int RACE_LLID   = 3;

  string check_name [CHECKS] = '{"free_count", "order", "data", "ownership", "drain",
                                 "fresh_entry", "return_space", "replay"};

  // Clocks and reset
  logic alloc_clk = 1'b0;
  logic rx_clk    = 1'b0;
  logic tx_clk    = 1'b0;
  logic rst       = 1'b1;

  always #6.667 alloc_clk = ~alloc_clk;
  always #3.333 rx_clk    = ~rx_clk;
  always #3.401 tx_clk    = ~tx_clk;

  // Slice under test
  logic [3:0]           rx_lanes [4];
  logic [3:0]           tx_lanes [4];
  logic [RT_STEP_W-1:0] rt_step;
  logic                 slice_ack_tgl;
  logic [31:0]          slice_rdata;
  logic                 link_down;
  logic                 event_tgl;
  logic [3:0]           event_kinds;
  logic [15:0]          event_ecc;

  initial for (int lane = 0; lane < 4; lane++) rx_lanes[lane] = '0;

  port_slice #(.PORT(0)) dut (
    .alloc_clk     (alloc_clk),
    .alloc_rst     (rst),
    .rx_clk        (rx_clk),
    .rx_rst        (rst),
    .tx_clk        (tx_clk),
    .tx_rst        (rst),
    .rx_lane_bits  (rx_lanes),
    .tx_lane_bits  (tx_lanes),
    .rt_pos        (POS_W'(0)),
    .side_alive    (1'b1),
    .rt_step       (rt_step),
    .slice_req_tgl (1'b0),
    .slice_we      (1'b0),
    .slice_addr    (12'd0),
    .slice_wdata   (32'd0),
    .slice_ack_tgl (slice_ack_tgl),
    .slice_rdata   (slice_rdata),
    .link_down     (link_down),
    .event_tgl     (event_tgl),
    .event_kinds   (event_kinds),
    .event_ecc     (event_ecc),
    .event_ack_tgl (1'b0)
  );

  // Run settings and trace
  string trace_name;
  string command_file;
  int    delay = 5;
  bit    verbose = 1'b0;
  string plant = "";
  string race = "";
  int    race_offset = 0;
  int    mode;
  int    expect_mask;
  int    size_nodes;
  int    size_llids;
  int    size_depth;
  int    size_returns;

  typedef struct {
    string kind;
    int    value [6];
  } command_t;

  command_t commands [$];

  // Counters
  int cycle = 0;
  int errors [CHECKS];
  int compares [CHECKS];

  // Report a fault against one check
  function automatic void fail(input int check, input string message);
    errors[check]++;
    if (errors[check] <= 8) begin
      if (check == CHECK_REPLAY || expect_mask[check])
        $display("ERROR %s cycle %0d: %s", check_name[check], cycle, message);
      else
        $display("note %s cycle %0d (not on the expect line): %s", check_name[check], cycle,
                 message);
    end
  endfunction

  // Steering, applied at every falling edge
  rx_entry_t feed [$];
  rx_entry_t feed_head;
  bit        locked      = 1'b1;
  bit        traffic_off = 1'b0;
  int        port_b_mode = 0;
  int        port_b_node = -1;
  bit        open_allow [2] = '{1'b0, 1'b0};
  int        offer_llid  = -1;
  bit        offer_made;
  int        join_llid   = -1;
  int        scrub_node_target = -1;
  int        scrub_node_held   = -1;
  bit        scrub_write_held  = 1'b0;
  int        scrub_offer_llid  = -1;
  int        scrub_offer_sent  = -1;
  logic [NODE_W-1:0] scrub_node_applied;
  logic [LLID_W-1:0] scrub_llid_applied;
  int        scrub_offers      = 0;
  bit        scrub_written_back;
  join_kind_e join_kind;
  int        offer_grants;
  bit        offer_seen;
  int        offer_granted;

  localparam int PORT_B_BLOCKED = 0;
  localparam int PORT_B_FREE    = 1;
  localparam int PORT_B_TARGET  = 2;

  // Node and queue bookkeeping
  typedef enum int {
    NODE_FREE,
    NODE_TAKEN,
    NODE_QUEUED,
    NODE_GRANTED
  } node_state_e;

  typedef struct {
    int node;
    int quanta;
    int seq;
  } queued_t;

  node_state_e node_state   [NUM_NODES];
  node_t       desc_record  [NUM_NODES];
  int          node_llid    [NUM_NODES];
  bit          link_written [NUM_NODES];
  int          link_record  [NUM_NODES];
  int          link_cycle   [NUM_NODES];
  queued_t     queue        [NUM_LLID][$];
  int          tail         [NUM_LLID];
  int          granted      [NUM_LLID];
  int          scan_drops   [NUM_LLID];
  int          arrivals     = 0;
  int          presented    = 0;
  int          last_node    = -1;
  int          last_read    = -1;
  int          last_read_llid;

  // Counts behind the free-count check
  int enq_count [NUM_LLID];
  int shadow_tail [NUM_LLID];
  int deq_count [NUM_LLID];
  int queued_sum = 0;
  int write_back_age = 0;

  // Dequeue table as the latest write-backs left it
  logic [127:0] deq_latest [NUM_LLID];

  // Hand-off events seen, for the steps that only wait for them
  int shadow_seen [int];
  int joins_seen   [NUM_LLID];
  int joins_used   [NUM_LLID];
  int rejoins_seen [NUM_LLID];
  int rejoins_used [NUM_LLID];
  int drains_seen  [int];
  int pool_resets  = 0;

  // Model node to hardware node
  int node_map       [int];
  int node_predicted [int];

  // Coverage of the paths the traces aim at
  int cover_forward_s3 = 0;
  int cover_forward_s4 = 0;
  int cover_bypass     = 0;
  int cover_merges     = 0;
  int cover_reads      = 0;
  int cover_drains     = 0;
  int cover_rejoins    = 0;
  int cover_dual       = 0;
  int return_peak      = 0;

  function automatic void clear_books();
    for (int node = 0; node < NUM_NODES; node++) begin
      node_state[node]   = NODE_FREE;
      link_written[node] = 1'b0;
    end
    for (int llid = 0; llid < NUM_LLID; llid++) begin
      queue[llid].delete();
      tail[llid]      = -1;
      granted[llid]   = 0;
      enq_count[llid] = 0;
      deq_count[llid] = 0;
      scan_drops[llid] = 0;
    end
    queued_sum = 0;
  endfunction

  function automatic int queued_of(input int llid);
    return (enq_count[llid] - deq_count[llid]) & (NUM_NODES * 2 - 1);
  endfunction

  // Free one node on a free port
  function automatic void free_seen(input int node, input string port);
    compares[CHECK_OWNER]++;
    if (node_state[node] == NODE_FREE) begin
      fail(CHECK_OWNER, $sformatf("node %0d freed twice (%s)", node, port));
    end else if (node_state[node] != NODE_GRANTED && !dut.flushing) begin
      fail(CHECK_OWNER, $sformatf("node %0d of llid %0d freed by %s while its descriptor is queued",
                                  node, node_llid[node], port));
    end else if (port != "enqueue" && node_state[node] == NODE_GRANTED
                 && tail[node_llid[node]] == node) begin
      fail(CHECK_OWNER, $sformatf("tail node %0d of llid %0d freed by %s while enqueue may link to it",
                                  node, node_llid[node], port));
    end
    if (tail[node_llid[node]] == node) tail[node_llid[node]] = -1;
    node_state[node]   = NODE_FREE;
    link_written[node] = 1'b0;
  endfunction

  // Check the store against what was written
  function automatic void audit_store();
    for (int node = 0; node < NUM_NODES; node++) begin
      if (node_state[node] == NODE_QUEUED || node_state[node] == NODE_GRANTED) begin
        node_t stored;
        int    link;

        stored = node_t'(dut.u_store.u_desc.memory[node][DESC_W-1:0]);
        if (stored != desc_record[node])
          fail(CHECK_DATA, $sformatf("store node %0d holds %h, written %h", node, stored,
                                     desc_record[node]));
        if (link_written[node] && link_cycle[node] < cycle) begin
          link = int'({dut.u_store.g_link[2].u_link.memory[node],
                       dut.u_store.g_link[1].u_link.memory[node],
                       dut.u_store.g_link[0].u_link.memory[node]});
          if (link != link_record[node])
            fail(CHECK_DATA, $sformatf("store link of node %0d holds %0d, written %0d", node, link,
                                       link_record[node]));
        end
        compares[CHECK_DATA]++;
      end
    end
  endfunction

  // Watch the slice for one cycle
  // Values seen at the falling edge are what the next rising edge will act on,
  // so each check runs on the books as the last edge left them and only then
  // takes this cycle's writes.
  task automatic monitor();
    logic [127:0] expected;
    int           llid;
    int           node;

    // Free plus queued
    if (!rst && !dut.flushing && !dut.pool_reset) begin
      if (32'(dut.dbg_free_count) + 32'(dut.dbg_queued_total) != NUM_NODES)
        fail(CHECK_FREE, $sformatf("free %0d + queued %0d != %0d", dut.dbg_free_count,
                                   dut.dbg_queued_total, NUM_NODES));
      // Compare with the table counts once no arrival is inside enqueue and
      // the last dequeue write-back is two cycles old. The pipeline frees or
      // parks a granted node in the cycle after its write-back, so the free
      // count shows it one cycle later. A DRAIN takes longer, and a tail that
      // waits for it outside the free count is caught.
      if (!dut.alloc_take && !dut.u_enqueue.arrival_b && !dut.u_enqueue.arrival_x
          && !dut.u_enqueue.arrival_c && write_back_age > 1) begin
        if (32'(dut.dbg_queued_total) != queued_sum)
          fail(CHECK_FREE, $sformatf("queued probe %0d, enqueue less dequeue counts %0d",
                                     dut.dbg_queued_total, queued_sum));
        if (32'(dut.dbg_free_count) + queued_sum != NUM_NODES)
          fail(CHECK_FREE, $sformatf("free %0d + queued descriptors %0d != %0d",
                                     dut.dbg_free_count, queued_sum, NUM_NODES));
      end
      compares[CHECK_FREE]++;
    end

    // Store contents
    if (!rst) audit_store();

    // Return buffer space
    if (!rst) begin
      int total;
      total = 0;
      for (int slot = 0; slot < dut.u_grant.CONTEXTS; slot++) begin
        int used;
        used  = int'(dut.u_grant.u_chase.count[slot]) + int'(dut.u_grant.u_chase.pending[slot]);
        total += int'(dut.u_grant.u_chase.count[slot]);
        if (used > CHASE_DEPTH)
          fail(CHECK_RETURN, $sformatf("read context %0d holds %0d of %0d", slot, used,
                                       CHASE_DEPTH));
      end
      if (total > return_peak) return_peak = total;
      compares[CHECK_RETURN]++;
    end

    // Entry that S2 decides on
    if (!rst && dut.u_grant.s2_valid && !dut.u_grant.s2_scan) begin
      llid = int'(dut.u_grant.s2_llid);
      expected = deq_latest[llid];
      if (dut.u_grant.entry_wr_en && int'(dut.u_grant.entry_wr_addr) == llid)
        expected = 128'(dut.u_grant.s3_entry);
      if (128'(dut.u_grant.base) != expected)
        fail(CHECK_FRESH, $sformatf("S2 of llid %0d used %h, latest write-back %h", llid,
                                    dut.u_grant.base, expected));
      compares[CHECK_FRESH]++;
      if (dut.u_grant.s2_ahead) cover_bypass++;
      if (dut.u_grant.s2_merge) cover_merges++;
    end
    if (dut.u_grant.s1_valid && dut.u_grant.entry_wr_en
        && dut.u_grant.entry_wr_addr == dut.u_grant.s1_llid) cover_forward_s3++;
    if (dut.u_grant.s1_valid && dut.u_grant.s4_valid
        && dut.u_grant.s4_llid == dut.u_grant.s1_llid) cover_forward_s4++;

    // Grants, channel 0 first
    for (int channel = 0; channel < 2; channel++) begin
      if (!rst && dut.grant[channel].valid) begin
        llid = int'(dut.grant[channel].llid);
        if (queue[llid].size() == 0) begin
          fail(CHECK_ORDER, $sformatf("channel %0d granted llid %0d with nothing queued", channel,
                                      llid));
        end else begin
          queued_t head;
          head = queue[llid].pop_front();
          compares[CHECK_ORDER]++;
          if (int'(dut.grant[channel].quanta) != head.quanta)
            fail(CHECK_ORDER, $sformatf("channel %0d granted llid %0d with %0d quanta, next is seq %0d with %0d",
                                        channel, llid, dut.grant[channel].quanta, head.seq,
                                        head.quanta));
          if (node_state[head.node] != NODE_QUEUED)
            fail(CHECK_OWNER, $sformatf("granted descriptor seq %0d of llid %0d sits in node %0d, which is no longer queued",
                                        head.seq, llid, head.node));
          else
            node_state[head.node] = NODE_GRANTED;
          granted[llid]++;
        end
        if (llid == offer_llid && offer_seen) offer_granted++;
      end
    end
    if (dut.grant[0].valid && dut.grant[1].valid && dut.grant[0].llid == dut.grant[1].llid)
      cover_dual++;

    // Store reads for the chase
    if (!rst && dut.rd_valid) begin
      node = int'(dut.rd_ret_node);
      cover_reads++;
      last_read      = node;
      last_read_llid = int'(dut.rd_desc.llid);
      if (node_state[node] == NODE_FREE || node_state[node] == NODE_TAKEN) begin
        fail(CHECK_OWNER, $sformatf("chase read node %0d, which holds no descriptor", node));
      end else begin
        compares[CHECK_DATA]++;
        if (dut.rd_desc != desc_record[node])
          fail(CHECK_DATA, $sformatf("read of node %0d returned %h, written %h", node, dut.rd_desc,
                                     desc_record[node]));
        if (link_written[node] && link_cycle[node] + 1 < cycle
            && int'(dut.rd_link) != link_record[node])
          fail(CHECK_DATA, $sformatf("read of node %0d returned link %0d, written %0d", node,
                                     dut.rd_link, link_record[node]));
      end
    end

    // Frees
    if (!rst && dut.enq_free_en)   free_seen(int'(dut.enq_free_node), "enqueue");
    for (int port = 0; port < 2; port++) begin
      if (!rst && dut.grant_free_en[port])
        free_seen(int'(dut.grant_free_node[port]), "the grant pipeline");
    end

    // Allocation, seen a cycle late from enqueue's registers, because a forced
    // scrub slot can still cancel the comb accept after this sample
    if (!rst && dut.u_enqueue.arrival_b) begin
      node = int'(dut.u_enqueue.b_node);
      compares[CHECK_OWNER]++;
      if (node_state[node] != NODE_FREE)
        fail(CHECK_OWNER, $sformatf("node %0d handed out while it is held for llid %0d", node,
                                    node_llid[node]));
      node_state[node]   = NODE_TAKEN;
      link_written[node] = 1'b0;
    end

    // Enqueue writes
    if (!rst && dut.st_wr_node_en) begin
      node = int'(dut.st_wr_node);
      llid = int'(dut.st_wr_desc.llid);
      if (node_state[node] != NODE_TAKEN)
        fail(CHECK_OWNER, $sformatf("descriptor written into node %0d, which enqueue did not take",
                                    node));
      if (dut.st_wr_link_en) begin
        int holder;
        holder = int'(dut.st_wr_link_addr);
        if (holder != tail[llid])
          fail(CHECK_OWNER, $sformatf("llid %0d linked into node %0d, its tail is %0d", llid, holder,
                                      tail[llid]));
        else if (node_state[holder] != NODE_QUEUED && node_state[holder] != NODE_GRANTED)
          fail(CHECK_OWNER, $sformatf("llid %0d linked into node %0d after it was freed", llid,
                                      holder));
        link_written[holder] = 1'b1;
        link_record[holder]  = node;
        link_cycle[holder]   = cycle;
      end else if (tail[llid] != -1 && node_state[tail[llid]] != NODE_FREE) begin
        fail(CHECK_OWNER, $sformatf("llid %0d joined again while its tail node %0d is held", llid,
                                    tail[llid]));
      end
      node_state[node]  = NODE_QUEUED;
      node_llid[node]   = llid;
      desc_record[node] = dut.st_wr_desc;
      tail[llid]        = node;
      queue[llid].push_back('{node: node, quanta: int'(dut.st_wr_desc.quanta),
                              seq: int'(dut.st_wr_desc.seq)});
      arrivals++;
      last_node = node;
    end

    // Table counts
    if (!rst && dut.shadow_wr_en) begin
      llid = int'(dut.shadow_wr_llid);
      queued_sum -= queued_of(llid);
      enq_count[llid] = int'(dut.shadow_wr_cnt);
      shadow_tail[llid] = int'(dut.shadow_wr_tail);
      queued_sum += queued_of(llid);
      shadow_seen[llid * NUM_NODES * 2 + ((enq_count[llid] - granted[llid]) & (NUM_NODES * 2 - 1))] = 1;
    end
    write_back_age++;
    if (!rst && dut.u_grant.entry_wr_en) begin
      write_back_age = 0;
      llid = int'(dut.u_grant.entry_wr_addr);
      queued_sum -= queued_of(llid);
      deq_count[llid] = int'(dut.u_grant.s3_entry.deq_cnt);
      queued_sum += queued_of(llid);
      deq_latest[llid] = 128'(dut.u_grant.s3_entry);
    end
    if (!rst && dut.u_grant.tables_clear) begin
      for (int index = 0; index < NUM_LLID; index++) deq_latest[index] = '0;
    end

    // Messages, counted by the steering while it holds the joins
    if (!rst && dut.join_valid && (mode != 0 || traffic_off)) begin
      llid = int'(dut.join_entry.llid);
      if (dut.join_entry.join_kind == JOIN_FIRST) joins_seen[llid]++;
      if (dut.join_entry.join_kind == JOIN_REJOIN) begin
        rejoins_seen[llid]++;
        cover_rejoins++;
      end
    end
    if (!rst && dut.drain_valid && !dut.flushing) begin
      llid = int'(dut.drain_llid);
      drains_seen[llid * NUM_NODES * 2 + ((int'(dut.drain_cnt) - granted[llid]) & (NUM_NODES * 2 - 1))] = 1;
      cover_drains++;
    end

    // Flush scan drops and the pool reset
    if (!rst && dut.scan_drop_valid) scan_drops[int'(dut.scan_drop_llid)] += int'(dut.scan_drop_n);
    if (!rst && dut.pool_reset) begin
      for (int index = 0; index < NUM_LLID; index++) begin
        if (scan_drops[index] != queue[index].size())
          fail(CHECK_ORDER, $sformatf("flush counted %0d drops for llid %0d with %0d queued",
                                      scan_drops[index], index, queue[index].size()));
      end
      clear_books();
      pool_resets++;
    end
  endtask

  // Channel state without the forced value
  function automatic bit window_open(input int channel);
    if (channel == 0)
      return !dut.u_grant.u_channel_0.ahead[POS_W-1] && dut.u_grant.u_channel_0.beyond[POS_W-1];
    return !dut.u_grant.u_channel_1.ahead[POS_W-1] && dut.u_grant.u_channel_1.beyond[POS_W-1];
  endfunction

  // Drive the slice's inputs for the next rising edge
  // Keep every force below on the applied flags, which change only here at
  // the falling edge. The simulator re-evaluates a force whenever a variable
  // in its condition changes, even long after the force statement ran.
  bit                applied_feed;
  bit                applied_locked;
  bit                applied_port_b;
  bit                applied_held;
  bit                applied_join;
  bit                applied_offer;
  logic [1:0]        applied_pick;
  bit                applied_open [2];
  bit                applied_bad_join;
  ring_entry_t       bad_join;
  logic [NODE_W-1:0] bad_free_node;
  logic [CNT_W-1:0]  bad_free_count;

  task automatic steer();
    bit request;
    int target;
    int offer_pick;

    // Descriptor FIFO, popped when enqueue has room
    applied_feed = feed.size() != 0;
    if (applied_feed) begin
      feed_head = feed[0];
      if (dut.u_enqueue.held_count != 2'd2) void'(feed.pop_front());
    end
    applied_locked = locked;

    // Port B for the chase
    request        = dut.u_grant.u_chase.chain || dut.u_grant.u_chase.start;
    target         = dut.u_grant.u_chase.chain ? int'(dut.rd_link) : int'(dut.rd_node);
    applied_port_b = port_b_mode == PORT_B_FREE
                     || (port_b_mode == PORT_B_TARGET && request && target == port_b_node);

    // Joins and offers wait for their steps until traffic stops
    applied_held  = mode == 0 && !traffic_off;
    applied_join  = 1'b0;
    applied_offer = 1'b0;
    if (applied_held) begin
      if (join_llid != -1 && dut.u_enqueue.join_level != '0
          && int'(dut.join_entry.llid) == join_llid && dut.join_entry.join_kind == join_kind) begin
        applied_join = 1'b1;
        if (join_kind == JOIN_FIRST) joins_seen[join_llid]++;
        else rejoins_seen[join_llid]++;
        join_llid = -1;
      end

      offer_pick = -1;
      if (offer_llid != -1 && !offer_made) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (dut.u_scheduler.slot_valid_next[slot]
              && int'(dut.u_scheduler.slot_next[slot].llid) == offer_llid)
            offer_pick = slot;
        end
      end
      if (offer_pick != -1) begin
        applied_offer = 1'b1;
        applied_pick  = 2'(offer_pick);
        offer_made    = 1'b1;
      end
    end

    // Channels, opened for the chosen offer in S2
    if (offer_llid != -1 && !offer_seen && dut.u_grant.s2_offer
        && int'(dut.u_grant.s2_llid) == offer_llid) begin
      offer_seen    = 1'b1;
      offer_granted = 0;
      open_allow[0] = offer_grants >= 1;
      open_allow[1] = offer_grants >= 2;
      for (int channel = 0; channel < 2; channel++) begin
        if (open_allow[channel] && !(channel == 0 ? window_open(0) : window_open(1)))
          fail(CHECK_REPLAY, $sformatf("channel %0d is shut by its window for the offer of llid %0d",
                                       channel, offer_llid));
      end
    end else if (applied_held) begin
      open_allow[0] = 1'b0;
      open_allow[1] = 1'b0;
    end
    applied_open[0] = open_allow[0];
    applied_open[1] = open_allow[1];

    // Planted faults for the checks' own test
    applied_bad_join = plant == "join_quanta" && applied_join;
    if (applied_bad_join) begin
      bad_join        = dut.join_entry;
      bad_join.quanta = bad_join.quanta + 1'b1;
    end

    // Apply
    if (applied_feed) begin
      force dut.desc_rd_empty = 1'b0;
      force dut.desc_rd_data  = feed_head;
    end else begin
      force dut.desc_rd_empty = 1'b1;
    end
    if (applied_locked) force dut.rx_locked = 1'b1;
    else                force dut.rx_locked = 1'b0;
    if (applied_port_b) release dut.rd_req;
    else                force dut.rd_req = 1'b0;
    if (!applied_held)     release dut.join_valid;
    else if (applied_join) release dut.join_valid;
    else                   force dut.join_valid = 1'b0;
    if (!applied_held) begin
      release dut.u_scheduler.offer_take;
      release dut.u_scheduler.offer_pick;
    end else if (applied_offer) begin
      force dut.u_scheduler.offer_take = 1'b1;
      force dut.u_scheduler.offer_pick = applied_pick;
    end else begin
      force dut.u_scheduler.offer_take = 1'b0;
      release dut.u_scheduler.offer_pick;
    end
    if (applied_bad_join) force dut.join_entry = bad_join;
    else                  release dut.join_entry;
    release dut.enq_free_en;
    release dut.enq_free_node;
    release dut.dbg_free_count;
    if (applied_open[0]) release dut.u_grant.u_channel_0.open;
    else                 force dut.u_grant.u_channel_0.open = 1'b0;
    if (applied_open[1]) release dut.u_grant.u_channel_1.open;
    else                 force dut.u_grant.u_channel_1.open = 1'b0;

    steer_scrub();
  endtask

  task automatic next_cycle();
    @(negedge alloc_clk);
    cycle++;
    monitor();
    monitor_scrub();
    steer();
  endtask

  // Read the command file that trace.py wrote
  task automatic load_commands();
    int    file;
    int    status;
    string word;

    file = $fopen(command_file, "r");
    if (file == 0) begin
      fail(CHECK_REPLAY, $sformatf("cannot open %s", command_file));
      return;
    end
    while (!$feof(file)) begin
      command_t item;
      status = $fscanf(file, "%s", word);
      if (status != 1) break;
      item.kind = word;
      for (int index = 0; index < 6; index++) item.value[index] = 0;
      case (word)
        "mode":   status = $fscanf(file, "%d", mode);
        "expect": status = $fscanf(file, "%d", expect_mask);
        "size":   status = $fscanf(file, "%d %d %d %d", size_nodes, size_llids, size_depth,
                                   size_returns) == 4;
        "event":  status = $fscanf(file, "%d %d %d %d", item.value[0], item.value[1],
                                   item.value[2], item.value[3]) == 4;
        "cycle":  status = $fscanf(file, "%d %d %d %d %d %d", item.value[0], item.value[1],
                                   item.value[2], item.value[3], item.value[4],
                                   item.value[5]) == 6;
        "stop", "end": status = 1;
        default:  status = 0;
      endcase
      if (status != 1) begin
        fail(CHECK_REPLAY, $sformatf("%s: unreadable command '%s'", command_file, word));
        break;
      end
      if (word == "event" || word == "cycle" || word == "stop") commands.push_back(item);
      if (word == "end") break;
    end
    $fclose(file);
  endtask

  // Present one descriptor with its own quanta, so that grants show order and data
  function automatic rx_entry_t descriptor(input int llid);
    rx_entry_t entry;
    desc_t     desc;
    desc.llid   = LLID_W'(llid);
    desc.length = LEN_W'(8 * presented + 44);
    desc.flags  = '0;
    desc.seq    = SEQ_W'(presented);
    presented++;
    entry.kind  = RXE_DESC;
    entry.spare = '0;
    entry.data  = 32'(desc);
    return entry;
  endfunction

  function automatic int hardware_node(input int model_node, input int predicted);
    if (node_map.exists(model_node)) return node_map[model_node];
    node_predicted[model_node] = predicted;
    return predicted;
  endfunction

  // Hand-off steps
  task automatic run_step(input command_t item);
    string name;
    int  code;
    int  first;
    int  second;
    int  key;
    bit  done;
    int  earlier;

    code   = item.value[0];
    first  = item.value[1];
    second = item.value[2];
    case (code)
      1: begin
        earlier = arrivals;
        feed.push_back(descriptor(first));
        done = 1'b0;
        for (int waited = 0; waited <= STEP_LIMIT && !done; waited++) begin
          next_cycle();
          done = arrivals > earlier;
        end
        if (!done) begin
          fail(CHECK_REPLAY, $sformatf("enqueue never took the descriptor of llid %0d", first));
        end else begin
          if (node_predicted.exists(second) && node_predicted[second] != last_node)
            fail(CHECK_REPLAY, $sformatf("model node %0d was predicted as node %0d but got %0d",
                                         second, node_predicted[second], last_node));
          node_map[second] = last_node;
          if (plant == "store_bit") begin
            next_cycle();
            dut.u_store.u_desc.backdoor_flip(NODE_W'(last_node), 7'd3);
          end
          // Show a free of a queued node between two edges only, so that the
          // slice's own node tracker never sees it and this check must
          if (plant == "early_free") begin
            bad_free_node = NODE_W'(last_node);
            @(posedge alloc_clk);
            #1;
            force dut.enq_free_en   = 1'b1;
            force dut.enq_free_node = bad_free_node;
            next_cycle();
          end
          if (plant == "count_drift") begin
            bad_free_count = dut.dbg_free_count - 1'b1;
            @(posedge alloc_clk);
            #1;
            force dut.dbg_free_count = bad_free_count;
            next_cycle();
          end
          $display("replay: arrive llid=%0d node=%0d took node %0d at cycle %0d", first, second,
                   last_node, cycle);
        end
      end
      2, 7: begin
        key  = first * NUM_NODES * 2 + second;
        name = code == 2 ? "shadow write" : "DRAIN";
        done = 1'b0;
        for (int waited = 0; waited <= STEP_LIMIT && !done; waited++) begin
          done = code == 2 ? shadow_seen.exists(key) : drains_seen.exists(key);
          if (!done) next_cycle();
        end
        if (!done)
          fail(CHECK_REPLAY, $sformatf("no %s of llid %0d with count %0d", name, first, second));
        else begin
          name = code == 2 ? "shadow" : "drain";
          $display("replay: %s llid=%0d cnt=%0d seen by cycle %0d", name, first, second, cycle);
        end
      end
      3, 4: begin
        join_llid = first;
        join_kind = code == 3 ? JOIN_FIRST : JOIN_REJOIN;
        name      = code == 3 ? "join" : "rejoin";
        done      = 1'b0;
        for (int waited = 0; waited <= STEP_LIMIT && !done; waited++) begin
          next_cycle();
          done = code == 3 ? joins_seen[first] > joins_used[first]
                           : rejoins_seen[first] > rejoins_used[first];
        end
        join_llid = -1;
        if (!done) begin
          fail(CHECK_REPLAY, $sformatf("no %s of llid %0d", name, first));
        end else begin
          if (code == 3) joins_used[first]++;
          else rejoins_used[first]++;
          $display("replay: %s llid=%0d seen by cycle %0d", name, first, cycle);
        end
      end
      5: begin
        offer_llid   = first;
        offer_grants = second;
        offer_seen   = 1'b0;
        offer_made   = 1'b0;
        for (int waited = 0; waited <= STEP_LIMIT && !offer_seen; waited++) next_cycle();
        if (!offer_seen) begin
          fail(CHECK_REPLAY, $sformatf("llid %0d was never offered", first));
        end else begin
          next_cycle();
          if (offer_granted != second)
            fail(CHECK_REPLAY, $sformatf("offer of llid %0d granted %0d, the trace %0d", first,
                                         offer_granted, second));
          $display("replay: offer llid=%0d grants=%0d at cycle %0d", first, offer_granted, cycle);
        end
        offer_llid = -1;
      end
      6: begin
        port_b_node = hardware_node(second, item.value[3]);
        port_b_mode = PORT_B_TARGET;
        last_read   = -1;
        done        = 1'b0;
        for (int waited = 0; waited <= STEP_LIMIT && !done; waited++) begin
          next_cycle();
          done = last_read == port_b_node;
          if (verbose && waited < 12)
            $display("replay: chase wait, chain %b start %b node %0d link %0d gnt %b",
                     dut.u_grant.u_chase.chain, dut.u_grant.u_chase.start, dut.rd_node,
                     dut.rd_link, dut.rd_gnt);
        end
        port_b_mode = PORT_B_BLOCKED;
        if (!done) begin
          fail(CHECK_REPLAY, $sformatf("the chase never read node %0d for llid %0d", port_b_node,
                                       first));
        end else begin
          if (last_read_llid != first)
            fail(CHECK_REPLAY, $sformatf("node %0d read for llid %0d holds llid %0d", port_b_node,
                                         first, last_read_llid));
          $display("replay: chase llid=%0d node=%0d read node %0d at cycle %0d", first, second,
                   port_b_node, cycle);
        end
      end
      8, 9: begin
        scrub_step(code, hardware_node(first, item.value[3]), second);
      end
      10: begin
        locked = 1'b0;
        done   = 1'b0;
        for (int waited = 0; waited <= STEP_LIMIT && !done; waited++) begin
          next_cycle();
          done = dut.flushing;
        end
        if (!done) fail(CHECK_REPLAY, "link loss did not start a flush");
        $display("replay: link_loss, flushing from cycle %0d", cycle);
      end
      11: begin
        earlier = pool_resets;
        done   = 1'b0;
        for (int waited = 0; waited <= STEP_LIMIT && !done; waited++) begin
          next_cycle();
          done = pool_resets > earlier;
        end
        if (!done) fail(CHECK_REPLAY, "no pool reset");
        $display("replay: pool_reset at cycle %0d", cycle);
      end
      default: fail(CHECK_REPLAY, $sformatf("unknown event code %0d", code));
    endcase
  endtask

  // Drive the scrub ports of the store and the grant pipeline
  // The slice's own sequencer is switched off, so that scrub reads and offers
  // come only from the trace.
  bit s2_scrub_seen = 1'b0;
  bit s3_from_scrub = 1'b0;
  bit applied_node_hold;
  bit applied_enq_scrub;
  bit race_enq_scrub = 1'b0;
  bit applied_node_read;
  bit applied_write_held;
  bit applied_scrub_offer;

  task automatic steer_scrub();
    applied_node_hold   = scrub_node_held != -1;
    applied_node_read   = scrub_node_target != -1;
    applied_write_held  = scrub_write_held;
    applied_scrub_offer = scrub_offer_llid != -1;
    if (applied_node_hold) scrub_node_applied = NODE_W'(scrub_node_held);
    if (applied_scrub_offer) begin
      scrub_offer_sent   = scrub_offer_llid;
      scrub_llid_applied = LLID_W'(scrub_offer_llid);
    end

    applied_enq_scrub = race_enq_scrub;
    if (applied_enq_scrub) scrub_llid_applied = LLID_W'(RACE_LLID);

    force dut.scrub_enable = 1'b0;
    if (applied_enq_scrub) begin
      force dut.scrub_llid     = scrub_llid_applied;
      force dut.scrub_enq_req  = 1'b1;
      force dut.scrub_enq_hold = 1'b1;
    end else begin
      force dut.scrub_enq_req  = 1'b0;
      force dut.scrub_enq_hold = 1'b0;
    end
    if (applied_node_hold) force dut.scrub_node = scrub_node_applied;
    else                   release dut.scrub_node;
    if (applied_node_read) begin
      force dut.scrub_node_req   = 1'b1;
      force dut.scrub_node_force = 1'b1;
    end else begin
      force dut.scrub_node_req   = 1'b0;
      force dut.scrub_node_force = 1'b0;
    end
    if (applied_write_held) force dut.u_store.store_quiet = 1'b0;
    else                    release dut.u_store.store_quiet;
    if (plant == "scrub_armed" && applied_node_hold) force dut.u_store.armed = 1'b1;
    else                                              release dut.u_store.armed;
    // Hold the scheduler in the cycle of the scrub offer itself, because the
    // pass that takes S0 is chosen in stage P, where the scheduler's offer is
    if (applied_scrub_offer) begin
      force dut.scrub_llid       = scrub_llid_applied;
      force dut.scrub_deq_req    = 1'b1;
      force dut.scrub_deq_force  = 1'b1;
      force dut.scrub_sched_hold = 1'b1;
    end else begin
      force dut.scrub_deq_req    = 1'b0;
      force dut.scrub_deq_force  = 1'b0;
      force dut.scrub_sched_hold = 1'b0;
    end
  endtask

  // Watch the scrub paths
  task automatic monitor_scrub();
    s3_from_scrub = s2_scrub_seen;
    s2_scrub_seen = dut.u_grant.s2_scrub;
    if (scrub_node_target != -1 && dut.u_store.scrub_taken_q) begin
      $display("replay: scrub read of node %0d took port B at cycle %0d", scrub_node_target, cycle);
      scrub_node_target = -1;
    end
    if (dut.u_store.desc_write_back || dut.u_store.link_write_back) scrub_written_back = 1'b1;
    if (scrub_offer_sent != -1) begin
      if (!dut.u_grant.s0_scrub || int'(dut.u_grant.side_llid) != scrub_offer_sent)
        fail(CHECK_REPLAY, $sformatf("scrub offer of llid %0d found S0 taken", scrub_offer_sent));
      else
        scrub_offers++;
    end
    scrub_offer_sent = -1;
  endtask

  // Scrub steps
  // A read plants a correctable error in a check bit first, so that the store
  // has a word to write back, and the write-back is held until the trace's
  // scrub_write step. The data bits stay as written, so the store audit only
  // sees a write-back that carries an older word.
  task automatic scrub_step(input int code, input int node, input int column);
    int waited;

    if (code == 8) begin
      if (column == 1) dut.u_store.flip_link_bit(NODE_W'(node), NODE_W);
      else             dut.u_store.u_desc.backdoor_flip(NODE_W'(node), 7'(DESC_W));
      scrub_write_held  = 1'b1;
      scrub_node_target = node;
      scrub_node_held   = node;
      for (waited = 0; waited < STEP_LIMIT && scrub_node_target != -1; waited++) next_cycle();
      if (scrub_node_target != -1) begin
        fail(CHECK_REPLAY, $sformatf("scrub read of node %0d never took port B", node));
        scrub_node_target = -1;
      end
      repeat (4) next_cycle();
      if (!dut.u_store.desc_pending && !dut.u_store.link_pending)
        fail(CHECK_REPLAY, $sformatf("scrub read of node %0d left nothing to write back", node));
      $display("replay: scrub_read node=%0d column=%s read node %0d, write-back held", node,
               column == 1 ? "link" : "desc", node);
    end else begin
      scrub_written_back = 1'b0;
      scrub_write_held   = 1'b0;
      for (waited = 0; waited < STEP_LIMIT
                       && (dut.u_store.desc_pending || dut.u_store.link_pending); waited++)
        next_cycle();
      next_cycle();
      scrub_node_held = -1;
      if (scrub_written_back)
        $display("replay: scrub_write node=%0d was written back at cycle %0d", node, cycle);
      else
        $display("replay: scrub_write node=%0d was cancelled by a newer write", node);
    end
  endtask

  task automatic scrub_offer(input int llid);
    scrub_offer_llid = llid;
  endtask

  // Stop traffic, end any flush, and wait for the slice to empty
  task automatic drain_all();
    bit        drained;
    int        waited;
    rx_entry_t resync;

    traffic_off   = 1'b1;
    port_b_mode   = plant == "port_b_stuck" ? PORT_B_BLOCKED : PORT_B_FREE;
    open_allow[0] = 1'b1;
    open_allow[1] = 1'b1;
    $display("replay: stop_traffic at cycle %0d", cycle);

    // Finish a flush with a resync entry and the link locked again
    if (dut.flushing || !locked) begin
      waited = 0;
      while (dut.flushing && !dut.u_enqueue.pool_done && waited < STEP_LIMIT) begin
        next_cycle();
        waited++;
      end
      resync.kind  = RXE_RESYNC;
      resync.spare = '0;
      resync.data  = 32'(presented % 512);
      feed.push_back(resync);
      locked = 1'b1;
      waited = 0;
      while (dut.flushing && waited < STEP_LIMIT) begin
        next_cycle();
        waited++;
      end
      if (dut.flushing) fail(CHECK_REPLAY, "the flush did not end after relock");
      $display("replay: flush ended at cycle %0d", cycle);
    end

    drained = 1'b0;
    for (waited = 0; waited < DRAIN_LIMIT && !drained; waited++) begin
      next_cycle();
      drained = feed.size() == 0 && dut.dbg_free_count == NUM_NODES
                && dut.u_scheduler.ring_count == '0 && !dut.u_grant.s1_valid
                && !dut.u_grant.s2_valid && !dut.u_grant.s3_valid
                && dut.u_enqueue.join_level == '0 && !dut.flushing;
      for (int llid = 0; llid < NUM_LLID; llid++) drained &= queue[llid].size() == 0;
      for (int node = 0; node < NUM_NODES; node++) drained &= node_state[node] == NODE_FREE;
      for (int slot = 0; slot < dut.u_grant.CONTEXTS; slot++) drained &= !dut.u_grant.u_chase.busy[slot];
    end
    compares[CHECK_DRAIN]++;
    if (!drained) begin
      int left;
      left = 0;
      for (int llid = 0; llid < NUM_LLID; llid++) left += queue[llid].size();
      fail(CHECK_DRAIN, $sformatf("not drained after %0d cycles: free %0d, %0d descriptors queued, ring %0d",
                                  DRAIN_LIMIT, dut.dbg_free_count, left, dut.u_scheduler.ring_count));
    end else begin
      $display("replay: drained at cycle %0d", cycle);
    end
  endtask

  // Grant pipeline cycles
  task automatic run_cycles();
    int lines;
    int last;

    lines = 0;
    foreach (commands[index]) if (commands[index].kind == "cycle") lines++;
    $display("replay: %0d cycles, controls %0d cycles behind the arrivals", lines, delay);

    last = lines + delay;
    for (int step = 0; step < last; step++) begin
      int line;
      int control;
      int chosen;

      // Arrivals of this line, controls of the line that lines up with this
      // cycle's S0 and S2, and the scrub offer of the next line, since it is
      // chosen in P to take S0 a cycle later
      line    = -1;
      control = -1;
      chosen  = -1;
      for (int index = 0, seen = 0; index < commands.size(); index++) begin
        if (commands[index].kind != "cycle") continue;
        if (seen == step) line = index;
        if (seen == step - delay) control = index;
        if (seen == step - delay + 1) chosen = index;
        seen++;
      end
      if (line != -1 && commands[line].value[0] != -1)
        feed.push_back(descriptor(commands[line].value[0]));
      scrub_offer_llid = -1;
      if (chosen != -1 && commands[chosen].value[1] != -1)
        scrub_offer(commands[chosen].value[1]);
      if (control != -1) begin
        open_allow[0] = commands[control].value[2] != 0;
        open_allow[1] = commands[control].value[3] != 0;
        port_b_mode   = commands[control].value[4] != 0 ? PORT_B_FREE : PORT_B_BLOCKED;
      end else begin
        open_allow[0] = 1'b0;
        open_allow[1] = 1'b0;
        port_b_mode   = PORT_B_BLOCKED;
      end
      next_cycle();
    end
    scrub_offer_llid = -1;
  endtask


  // Scrub rewrite against each table's own writer
  // The scrub reads a word that carries a correctable error, so its rewrite
  // is due, while the word's own writer updates it at an offset from the
  // scrub. A sweep of the offset puts the writer before the read, on it,
  // between read and rewrite, on the rewrite and after it. The newer update
  // must survive in every case.
  int race_read_at;
  int race_rewrite_at;
  int race_writer_at;

  function automatic int data_width(input int word_width);
    for (int width = 1; width < word_width; width++)
      if (width + secded_parity(width) == word_width) return width;
    return 0;
  endfunction

  task automatic race_watch(input string kind, input int llid, input int node);
    if (race_read_at < 0) begin
      if ((kind == "store_link" || kind == "store_desc") && dut.u_store.scrub_taken_q)
        race_read_at = cycle;
      if ((kind == "dequeue" || kind == "shadow") && dut.u_grant.s1_scrub) race_read_at = cycle;
      if (kind == "enqueue" && dut.u_enqueue.u_table.scrub_b) race_read_at = cycle;
    end
    if (dut.u_store.desc_write_back || dut.u_store.link_write_back
        || (dut.u_grant.entry_wr_en && s3_from_scrub && int'(dut.u_grant.entry_wr_addr) == llid)
        || dut.u_enqueue.u_table.scrub_write)
      race_rewrite_at = cycle;
    case (kind)
      "store_link": if (dut.st_wr_link_en && int'(dut.st_wr_link_addr) == node) race_writer_at = cycle;
      "store_desc": if (dut.st_wr_node_en && int'(dut.st_wr_node) == node) race_writer_at = cycle;
      "shadow": if (dut.shadow_wr_en && int'(dut.shadow_wr_llid) == llid) race_writer_at = cycle;
      "enqueue":
        if (dut.u_enqueue.u_table.arrival_x && int'(dut.u_enqueue.u_table.arrival_x_llid) == llid)
          race_writer_at = cycle;
      default: if (dut.u_grant.entry_wr_en && !s3_from_scrub && dut.grant[0].valid
                   && int'(dut.u_grant.entry_wr_addr) == llid && race_writer_at < 0)
                 race_writer_at = cycle;
    endcase
  endtask

  task automatic run_race(input string kind, input int offset);
    int llid;
    int node;
    int feed_at;
    int scrub_at;
    int width;
    int words;

    llid            = RACE_LLID;
    node            = -1;
    race_read_at    = -1;
    race_rewrite_at = -1;
    race_writer_at  = -1;
    traffic_off     = 1'b1;
    port_b_mode     = PORT_B_FREE;
    open_allow[0]   = 1'b0;
    open_allow[1]   = 1'b0;
    words           = kind == "dequeue" ? 6 : 1;

    // Queue the LLID's first descriptors
    for (int index = 0; index < words; index++) feed.push_back(descriptor(llid));
    for (int waited = 0; waited < STEP_LIMIT && arrivals < words; waited++) next_cycle();
    if (arrivals < words) fail(CHECK_REPLAY, "race: enqueue never took the first descriptors");
    repeat (12) next_cycle();

    // Plant a correctable error in a check bit of the word
    case (kind)
      "store_link": begin
        node = tail[llid];
        dut.u_store.flip_link_bit(NODE_W'(node), NODE_W);
      end
      "store_desc": begin
        node = int'(dut.alloc_node);
        dut.u_store.u_desc.backdoor_flip(NODE_W'(node), 7'(DESC_W));
      end
      "dequeue": begin
        width = dut.u_grant.u_dequeue_table.backdoor_width();
        dut.u_grant.u_dequeue_table.backdoor_flip(LLID_W'(llid), 7'(data_width(width)));
      end
      "shadow": begin
        width = dut.u_grant.u_shadow_table.backdoor_width();
        dut.u_grant.u_shadow_table.backdoor_flip(LLID_W'(llid), 6'(data_width(width)));
      end
      default: begin
        width = dut.u_enqueue.u_table.u_main.backdoor_width();
        dut.u_enqueue.u_table.u_main.backdoor_flip(LLID_W'(llid), 6'(data_width(width)));
        dut.u_enqueue.u_table.u_copy.backdoor_flip(LLID_W'(llid), 6'(data_width(width)));
      end
    endcase

    // Run the scrub and the writer at their offset
    scrub_at = 10;
    feed_at  = scrub_at + offset;
    for (int step = 0; step < 40; step++) begin
      scrub_offer_llid = -1;
      race_enq_scrub   = 1'b0;
      if (step == feed_at && kind != "dequeue") feed.push_back(descriptor(llid));
      if (step == scrub_at) begin
        case (kind)
          "store_link", "store_desc": begin
            scrub_node_target = node;
            scrub_node_held   = node;
          end
          "enqueue": race_enq_scrub = 1'b1;
          default: ;
        endcase
      end

      // Choose the scrub offer in P, so that its S0 read stays at scrub_at
      if (step == scrub_at - 1 && (kind == "dequeue" || kind == "shadow")) scrub_offer_llid = llid;
      open_allow[0] = kind == "dequeue" && step >= feed_at && step < feed_at + 2;
      next_cycle();
      race_watch(kind, llid, node);
      if (scrub_node_held != -1 && step > scrub_at + 2 && !dut.u_store.desc_pending
          && !dut.u_store.link_pending && scrub_node_target == -1)
        scrub_node_held = -1;
    end
    scrub_node_held = -1;
    $display("race: %s offset %0d, scrub read at %0d, rewrite at %0d, writer at %0d", kind, offset,
             race_read_at, race_rewrite_at, race_writer_at);
    if (race_read_at < 0) fail(CHECK_REPLAY, $sformatf("race: the scrub never read the %s word", kind));
    if (race_writer_at < 0) fail(CHECK_REPLAY, $sformatf("race: the %s word was never written", kind));

    // Compare each table word with its newest update
    compares[CHECK_DATA]++;
    case (kind)
      "dequeue": begin
        width = data_width(dut.u_grant.u_dequeue_table.backdoor_width());
        if ((128'(dut.u_grant.u_dequeue_table.memory[llid]) & ((128'(1) << width) - 1)) != deq_latest[llid])
          fail(CHECK_DATA, $sformatf("dequeue word of llid %0d holds %h, latest write-back %h", llid,
                                     dut.u_grant.u_dequeue_table.memory[llid], deq_latest[llid]));
      end
      "shadow": begin
        if (int'(dut.u_grant.u_shadow_table.memory[llid][CNT_W+NODE_W-1:0])
            != ((enq_count[llid] << NODE_W) | shadow_tail[llid]))
          fail(CHECK_DATA, $sformatf("shadow word of llid %0d holds %h, enqueue wrote count %0d tail %0d",
                                     llid, dut.u_grant.u_shadow_table.memory[llid], enq_count[llid],
                                     shadow_tail[llid]));
      end
      "enqueue": begin
        if (int'(dut.u_enqueue.u_table.u_main.memory[llid][CNT_W+NODE_W-1:0])
            != ((enq_count[llid] << NODE_W) | shadow_tail[llid])
            || int'(dut.u_enqueue.u_table.u_copy.memory[llid][CNT_W+NODE_W-1:0])
            != ((enq_count[llid] << NODE_W) | shadow_tail[llid]))
          fail(CHECK_DATA, $sformatf("enqueue words of llid %0d hold %h and %h, count %0d tail %0d",
                                     llid, dut.u_enqueue.u_table.u_main.memory[llid],
                                     dut.u_enqueue.u_table.u_copy.memory[llid], enq_count[llid],
                                     shadow_tail[llid]));
      end
      default: ;
    endcase
    open_allow[0] = 1'b1;
    open_allow[1] = 1'b1;
  endtask

  initial begin
    int    failed_checks;
    string model_name;

    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "trace";
    if (!$value$plusargs("commands=%s", command_file)) command_file = "replay.cmd";
    void'($value$plusargs("delay=%d", delay));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("plant=%s", plant));
    for (int check = 0; check < CHECKS; check++) begin
      errors[check]   = 0;
      compares[check] = 0;
    end
    for (int llid = 0; llid < NUM_LLID; llid++) begin
      joins_seen[llid]   = 0;
      joins_used[llid]   = 0;
      rejoins_seen[llid] = 0;
      rejoins_used[llid] = 0;
      deq_latest[llid]   = '0;
    end
    clear_books();
    if ($value$plusargs("race=%s", race)) begin
      void'($value$plusargs("offset=%d", race_offset));
      mode        = 1;
      expect_mask = (1 << CHECKS) - 1;
    end else begin
      load_commands();
    end
    if (plant != "") begin
      expect_mask = (1 << CHECKS) - 1;
      $display("replay: planted fault %s, every check enforced", plant);
    end
    model_name = mode == 0 ? "handoff" : "grant_pipe";
    $display("replay: %s, %s model of %0d nodes, %0d llids, depth %0d, %0d returns, %0d commands",
             trace_name, model_name, size_nodes, size_llids, size_depth, size_returns,
             commands.size());

    // Reset, then let the channel positions reach the horizon
    force dut.desc_rd_empty = 1'b1;
    force dut.rx_locked = 1'b1;
    force dut.rd_req = 1'b0;
    steer_scrub();
    repeat (8) @(negedge alloc_clk);
    rst = 1'b0;
    repeat (24) next_cycle();
    if (plant == "bypass") force dut.u_grant.s2_ahead = 1'b0;
    // Hold the planted count for half a cycle only, so that the chase's own
    // assertion at the rising edge never sees it and the check here must
    if (plant == "return_space") begin
      @(posedge alloc_clk);
      #1 force dut.u_grant.u_chase.pending[0] = 3'd5;
      next_cycle();
      release dut.u_grant.u_chase.pending[0];
    end

    if (race != "") begin
      run_race(race, race_offset);
    end else if (errors[CHECK_REPLAY] == 0) begin
      if (mode == 0) begin
        foreach (commands[index]) begin
          if (commands[index].kind == "stop") break;
          run_step(commands[index]);
          if (errors[CHECK_REPLAY] != 0) break;
        end
      end else begin
        run_cycles();
      end
    end
    drain_all();

    // Report each check
    failed_checks = 0;
    for (int check = 0; check < CHECKS; check++) begin
      string verdict;
      string note;
      bit    counts;
      counts  = check == CHECK_REPLAY || expect_mask[check];
      verdict = errors[check] != 0 ? (counts ? "FAIL" : "fail, not expected")
                                   : (compares[check] == 0 && counts && check != CHECK_REPLAY
                                      ? "FAIL, never checked" : "pass");
      if (counts && (errors[check] != 0 || (compares[check] == 0 && check != CHECK_REPLAY)))
        failed_checks++;
      note = counts ? "" : " [not on the expect line]";
      $display("check %s: %s (%0d errors, %0d compares)%s", check_name[check], verdict,
               errors[check], compares[check], note);
    end
    $display("covers: %0d arrivals, %0d chase reads, %0d merge slots, %0d S3 forwards in S1, %0d S4 forwards in S1, %0d S2 bypasses, %0d drains, %0d rejoins, %0d dual grants, return peak %0d",
             arrivals, cover_reads, cover_merges, cover_forward_s3, cover_forward_s4, cover_bypass,
             cover_drains, cover_rejoins, cover_dual, return_peak);
    $display("covers: %0d scrub offers", scrub_offers);
    if (failed_checks == 0) $display("PASS %s", trace_name);
    else                    $display("FAIL %s: %0d checks failed", trace_name, failed_checks);
    $finish;
  end

endmodule
