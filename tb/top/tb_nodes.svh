// Node supply from the free lists

// Entries the descriptor FIFO may hold while enqueue keeps up. Enqueue waits
// a cycle or two for a node, and at most 0.57 entries arrive a cycle, so a
// wait adds one or two entries and the level crossing lags by two or three.
// The longest wait the specification lists, about 20 cycles after a
// QUANTUM_BYTES write, would add 12. None is written here.
localparam int NODE_FIFO_BOUND = 16;
localparam int NODE_PORT = 0;
localparam int NOTICE_AGE_BOUND = 64;

bit     node_watch = 1'b0;
int     node_fifo_most = 0;
real    node_fifo_most_us = 0.0;
longint node_fifo_full = 0;

`ifndef TB_NETLIST
always @(posedge dut.g_port[NODE_PORT].u_slice.alloc_clk) begin
  if (node_watch && int'(dut.g_port[NODE_PORT].u_slice.desc_rd_level) > node_fifo_most) begin
    node_fifo_most = int'(dut.g_port[NODE_PORT].u_slice.desc_rd_level);
    node_fifo_most_us = $realtime / 1.0e6;
  end
end

always @(posedge dut.g_port[NODE_PORT].u_slice.rx_clk) begin
  if (node_watch && dut.g_port[NODE_PORT].u_slice.rx_wr_full
      && dut.g_port[NODE_PORT].u_slice.dbg_free_count != 0)
    node_fifo_full++;
end
`endif

task automatic set_port_enable(input int port, input bit enable);
  reg_write(slice_target(port), SLICE_PORT_ENABLE, 32'(enable));
endtask

// Let a port grant until every descriptor sent to it has left
task automatic release_port(input int port, input real timeout_us);
  real waited = 0.0;
  traffic[port].enable = 1'b0;
  set_port_enable(port, 1'b1);
  while (ref_pending(port) > 0 && waited < timeout_us) begin
    #1us;
    waited += 1.0;
  end
  if (ref_pending(port) > 0)
    fail($sformatf("port %0d: %0d descriptors still waiting %0.0f us after the release", port,
                   ref_pending(port), timeout_us));
  #2us;
  progress("node_rate");
endtask

// Hold the grants and offer descriptors at a rate, so every node comes from
// the free lists, and compare QUEUED_TOTAL with the arrivals
task automatic offer_held(input int port, input real rate, input real hold_us);
  logic [31:0] free_first;
  logic [31:0] queued_first;
  logic [31:0] queued_last;
  longint      sent_first;
  longint      sent_last;
  real         first_us;
  real         last_us;
  real         queued_rate;
  real         sent_rate;

  set_port_enable(port, 1'b0);
  node_fifo_most = 0;
  node_fifo_full = 0;
  node_watch = 1'b1;
  set_traffic(port, rate, 64 * port, 8, 1, 60);
  #4us;

  read_counter(port, SLICE_FREE_COUNT, free_first);
  read_counter(port, SLICE_QUEUED, queued_first);
  sent_first = ref_stat(port, STAT_SENT);
  first_us = $realtime / 1.0e6;
  run_for(hold_us, "node_rate");
  read_counter(port, SLICE_QUEUED, queued_last);
  sent_last = ref_stat(port, STAT_SENT);
  last_us = $realtime / 1.0e6;
  node_watch = 1'b0;
  traffic[port].enable = 1'b0;

  queued_rate = real'(queued_last - queued_first) / (last_us - first_us);
  sent_rate = real'(sent_last - sent_first) / (last_us - first_us);
  $display("[%t] port %0d held at %0.2f M/s with FREE_COUNT %0d: QUEUED_TOTAL %0d to %0d over %0.1f us, %0.2f M/s against %0.2f M/s sent, FIFO at most %0d entries (at %0.1f us), %0d full cycles",
           $realtime, port, rate, free_first, queued_first, queued_last, last_us - first_us, queued_rate,
           sent_rate, node_fifo_most, node_fifo_most_us, node_fifo_full);
  if (queued_rate < 0.98 * sent_rate)
    fail($sformatf("port %0d: QUEUED_TOTAL grows at %0.2f M/s against %0.2f M/s sent, with nodes from the free lists",
                   port, queued_rate, sent_rate));
  if (node_fifo_most > NODE_FIFO_BOUND)
    fail($sformatf("port %0d: descriptor FIFO held %0d entries at %0.1f us with nodes from the free lists, limit %0d",
                   port, node_fifo_most, node_fifo_most_us, NODE_FIFO_BOUND));
  if (ref_stat(port, STAT_DROPPED) != 0)
    fail($sformatf("port %0d: %0d descriptors dropped before the pool was full", port,
                   ref_stat(port, STAT_DROPPED)));
endtask

task automatic scenario_node_rate();
  int  port;
  real waited;
  port = NODE_PORT;

  // Take fresh nodes from the initialization counter first, where the bounds
  // must hold as well
  offer_held(port, 43.0, 36.0);
  release_port(port, 300.0);

  // Pass every node once through the free lists
  set_port_enable(port, 1'b0);
  set_traffic(port, 43.0, 64 * port, 8, 1, 60);
  traffic[port].limit = 4000;
  while (traffic[port].limit != 0) #1us;
  #2us;
  $display("[%t] port %0d: 4,000 descriptors queued with the grants held, FREE_COUNT %0d",
           $realtime, port, dut.g_port[NODE_PORT].u_slice.dbg_free_count);
  release_port(port, 300.0);

  // Back to back, then at 40 M/s
  offer_held(port, 43.0, 36.0);
  release_port(port, 300.0);
  offer_held(port, 40.0, 36.0);
  release_port(port, 300.0);

  // Fill the pool at 40 M/s and look at the age of the pool-full notices
  set_port_enable(port, 1'b0);
  node_fifo_full = 0;
  node_watch = 1'b1;
  set_traffic(port, 40.0, 64 * port, 8, 1, 60);
  waited = 0.0;
  while (dut.g_port[NODE_PORT].u_slice.dbg_free_count != 0 && waited < 150.0) begin
    #100ns;
    waited += 0.1;
  end
  $display("[%t] port %0d: pool full after %0.1f us at 40 M/s, %0d drops so far", $realtime, port,
           waited, ref_stat(port, STAT_DROPPED));
  run_for(10.0, "node_rate");
  node_watch = 1'b0;
  release_port(port, 300.0);
  $display("[%t] port %0d: oldest notice %0d descriptors, %0d drop notices, %0d FIFO-full cycles before the pool was full",
           $realtime, port, ref_stat(port, STAT_NOTICE_SENDS), ref_stat(port, STAT_DROP_NOTICES),
           node_fifo_full);
  if (ref_stat(port, STAT_NOTICE_SENDS) > NOTICE_AGE_BOUND)
    fail($sformatf("port %0d: a pool-full notice reached the MAC %0d descriptors after its own, limit %0d",
                   port, ref_stat(port, STAT_NOTICE_SENDS), NOTICE_AGE_BOUND));
  if (node_fifo_full != 0)
    fail($sformatf("port %0d: descriptor FIFO full in %0d rx_clk cycles before the pool was full",
                   port, node_fifo_full));
  drain(200.0);
  check_undisturbed(4'b0001, "by the held port");
endtask

// Nodes handed out while their descriptors are queued

bit  node_track = 1'b0;
bit  node_busy [POOL_NODES];
int  node_reuses = 0;

`ifndef TB_NETLIST
always @(posedge dut.g_port[NODE_PORT].u_slice.alloc_clk) begin
  if (dut.g_port[NODE_PORT].u_slice.alloc_rst || dut.g_port[NODE_PORT].u_slice.u_store.pool_reset) begin
    foreach (node_busy[n]) node_busy[n] = 1'b0;
  end else if (node_track) begin
    if (dut.g_port[NODE_PORT].u_slice.u_store.free_a_en)
      node_busy[dut.g_port[NODE_PORT].u_slice.u_store.free_a_node] = 1'b0;
    if (dut.g_port[NODE_PORT].u_slice.u_store.free_b_en)
      node_busy[dut.g_port[NODE_PORT].u_slice.u_store.free_b_node] = 1'b0;
    if (dut.g_port[NODE_PORT].u_slice.u_store.free_c_en)
      node_busy[dut.g_port[NODE_PORT].u_slice.u_store.free_c_node] = 1'b0;
    if (dut.g_port[NODE_PORT].u_slice.u_store.alloc_take
        && dut.g_port[NODE_PORT].u_slice.u_store.alloc_valid) begin
      if (node_busy[dut.g_port[NODE_PORT].u_slice.u_store.alloc_node]) begin
        node_reuses++;
        if (node_reuses <= 5)
          fail($sformatf("port %0d: node %0d handed out while it is queued", NODE_PORT,
                         dut.g_port[NODE_PORT].u_slice.u_store.alloc_node));
      end
      node_busy[dut.g_port[NODE_PORT].u_slice.u_store.alloc_node] = 1'b1;
    end
  end
end

// Raise the simulator's error limit just before a queued node is taken. The
// store's own assertion would otherwise stop the run at that edge, before the
// summary, and the raise waits until then so that no other assertion is masked.
always @(negedge dut.g_port[NODE_PORT].u_slice.alloc_clk) begin
  if (node_track && dut.g_port[NODE_PORT].u_slice.u_store.alloc_take
      && dut.g_port[NODE_PORT].u_slice.u_store.alloc_valid
      && node_busy[dut.g_port[NODE_PORT].u_slice.u_store.alloc_node]) begin
`ifdef VERILATOR
    $c("Verilated::threadContextp()->errorLimit(1000);");
`endif
  end
end

// Read the node that a stored link word names
function automatic int stored_link(input int node);
  logic [19:0] word;
  word = {dut.g_port[NODE_PORT].u_slice.u_store.g_link[4].u_link.memory[node],
          dut.g_port[NODE_PORT].u_slice.u_store.g_link[3].u_link.memory[node],
          dut.g_port[NODE_PORT].u_slice.u_store.g_link[2].u_link.memory[node],
          dut.g_port[NODE_PORT].u_slice.u_store.g_link[1].u_link.memory[node],
          dut.g_port[NODE_PORT].u_slice.u_store.g_link[0].u_link.memory[node]};
  return int'(word[olt_pkg::NODE_W-1:0]);
endfunction

// Find a node's depth on a free list, counting from the head, or -1
function automatic int list_depth(input int list, input int node);
  int at;
  int length;
  at = int'(dut.g_port[NODE_PORT].u_slice.u_store.u_free_list.ahead[list][0]);
  length = int'(dut.g_port[NODE_PORT].u_slice.u_store.u_free_list.length[list]);
  for (int depth = 0; depth < length; depth++) begin
    if (at == node) return depth;
    at = stored_link(at);
  end
  return -1;
endfunction

// Recycle every node through the free lists, then upset two bits of the link
// word of a free node on the list that does not hold node 0, and let the
// scrub read it. Zeros written back would be a valid link to node 0, so with
// the grants held until the pool is full the lists would hand node 0 out
// twice, once through the upset node and once from its own place.
localparam int UPSET_DEPTH = 32;

task automatic scenario_scrub_link();
  int          port;
  int          list;
  int          depth;
  int          victim;
  int          scrub_seen;
  real         waited;

  port = NODE_PORT;
  node_track = 1'b1;

  // Recycle the pool
  set_port_enable(port, 1'b0);
  set_traffic(port, 43.0, 64 * port, 8, 1, 60);
  traffic[port].limit = 4000;
  while (traffic[port].limit != 0) #1us;
  #2us;
  release_port(port, 300.0);
  $display("[%t] port %0d: 4,000 descriptors recycled, %0d reuses seen, lists of %0d and %0d nodes",
           $realtime, port, node_reuses,
           dut.g_port[NODE_PORT].u_slice.u_store.u_free_list.length[0],
           dut.g_port[NODE_PORT].u_slice.u_store.u_free_list.length[1]);
  if (node_reuses != 0) fail("nodes handed out while queued before any upset");

  // Place the upset on the other list, well behind the nodes held in registers
  set_port_enable(port, 1'b0);
  list = -1;
  for (int l = 0; l < 2 && list < 0; l++) begin
    depth = list_depth(l, 0);
    if (depth >= 0) list = 1 - l;
  end
  if (list < 0) begin
    fail("node 0 is on neither free list, so the upset cannot be placed");
    set_port_enable(port, 1'b1);
    return;
  end
  if (int'(dut.g_port[NODE_PORT].u_slice.u_store.u_free_list.length[list]) <= 2 * UPSET_DEPTH) begin
    fail($sformatf("free list %0d holds only %0d nodes, so the upset cannot be placed", list,
                   dut.g_port[NODE_PORT].u_slice.u_store.u_free_list.length[list]));
    set_port_enable(port, 1'b1);
    return;
  end
  victim = int'(dut.g_port[NODE_PORT].u_slice.u_store.u_free_list.ahead[list][0]);
  for (int k = 0; k < UPSET_DEPTH; k++) victim = stored_link(victim);
  $display("[%t] port %0d: node 0 is %0d deep on list %0d, node %0d is %0d deep on list %0d",
           $realtime, port, depth, 1 - list, victim, UPSET_DEPTH, list);

  // Upset two bits of its link word
  ecc_alarm_expected = 1'b1;
  @(negedge dut.g_port[NODE_PORT].u_slice.alloc_clk);
  dut.g_port[NODE_PORT].u_slice.u_store.flip_link_bit(olt_pkg::NODE_W'(victim), 1);
  dut.g_port[NODE_PORT].u_slice.u_store.flip_link_bit(olt_pkg::NODE_W'(victim), 6);
  $display("[%t] port %0d: two bits of the link word of node %0d flipped", $realtime, port, victim);

  // Let the scrub reach the node
  reg_write(slice_target(port), SLICE_SCRUB_INTERVAL, 32'd1);
  scrub_seen = 0;
  waited = 0.0;
  while (scrub_seen == 0 && waited < 600.0) begin
    @(posedge dut.g_port[NODE_PORT].u_slice.alloc_clk);
    waited += 0.01333;
    if (dut.g_port[NODE_PORT].u_slice.ecc_reports[olt_pkg::ECC_STORE_LINK].uncorrectable
        && dut.g_port[NODE_PORT].u_slice.ecc_reports[olt_pkg::ECC_STORE_LINK].scrub
        && int'(dut.g_port[NODE_PORT].u_slice.ecc_reports[olt_pkg::ECC_STORE_LINK].address) == victim)
      scrub_seen = 1;
  end
  reg_write(slice_target(port), SLICE_SCRUB_INTERVAL, 32'd128);
  if (scrub_seen == 0) fail($sformatf("the scrub never reported node %0d", victim));
  else $display("[%t] port %0d: the scrub reported node %0d, its link now reads node %0d",
                $realtime, port, victim, stored_link(victim));

  // Take nodes past the upset with the grants held, until the pool is full
  set_traffic(port, 40.0, 64 * port, 8, 1, 60);
  waited = 0.0;
  while (dut.g_port[NODE_PORT].u_slice.dbg_free_count != 0 && waited < 150.0
         && node_reuses == 0) begin
    #100ns;
    waited += 0.1;
  end

  // Stop at the first reuse, since the lists hand out queued nodes from then on
  if (node_reuses != 0) begin
    stop_traffic();
    $display("[%t] port %0d: stopped at the first node handed out twice, %0.1f us into the held traffic",
             $realtime, port, waited);
    return;
  end
  run_for(10.0, "scrub_link");
  $display("[%t] port %0d: %0d free after %0.1f us of held traffic, %0d flush notices",
           $realtime, port, dut.g_port[NODE_PORT].u_slice.dbg_free_count, waited,
           rx_count[port].flushes - flushes_at_start[port]);

  // Release and drain
  release_port(port, 300.0);
  drain(200.0);
  reg_write(TARGET_GLOBAL, GLOBAL_ALARM_STATUS, 32'h10);
  #2us;
  ecc_alarm_expected = 1'b0;
  check_undisturbed(4'b0001, "by the upset on port 0");
endtask
`endif
