// Scrub poison of a free-list node
module tb_poison;
  import olt_pkg::*;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic              rst;
  logic              pool_reset = 1'b0;
  logic              st_wr_node_en = 1'b0;
  logic [NODE_W-1:0] st_wr_node = '0;
  node_t             st_wr_desc = '0;
  logic              st_wr_link_en = 1'b0;
  logic [NODE_W-1:0] st_wr_link_addr = '0;
  logic [NODE_W-1:0] st_wr_link_next = '0;
  logic              st_wr_cancel = 1'b0;
  logic              alloc_valid;
  logic [NODE_W-1:0] alloc_node;
  logic              alloc_take = 1'b0;
  logic              pool_empty;
  logic              free_a_en = 1'b0;
  logic [NODE_W-1:0] free_a_node = '0;
  logic              free_b_en = 1'b0;
  logic [NODE_W-1:0] free_b_node = '0;
  logic              free_c_en = 1'b0;
  logic [NODE_W-1:0] free_c_node = '0;
  logic              rd_req = 1'b0;
  logic              rd_follow = 1'b0;
  logic [NODE_W-1:0] rd_node = '0;
  logic              rd_gnt;
  logic              rd_valid;
  logic [NODE_W-1:0] rd_ret_node;
  node_t             rd_desc;
  logic [QNT_W+secded_parity(QNT_W)-1:0] rd_quanta_code;
  logic [NODE_W-1:0] rd_link;
  logic [NODE_W:0]   free_count;
  logic              ecc_corrected;
  logic              ecc_uncorrectable;
  logic              scrub_req = 1'b0;
  logic              scrub_force = 1'b0;
  logic [NODE_W-1:0] scrub_node = '0;
  logic              scrub_take;
  logic              scrub_busy;
  ecc_report_t       ecc_desc;
  ecc_report_t       ecc_link;

  desc_store u_store (.*);

  localparam int TAKEN     = 65;
  localparam int LINK_BITS = 20;

  bit held [NUM_NODES];
  int held_count = 0;
  int errors = 0;
  int flushes_asked = 0;
  int scrub_reports = 0;
  int scrub_writes = 0;
  int flushed_node = -1;
  bit counting = 1'b0;

  task automatic fail(input string message);
    $display("ERROR poison: %s", message);
    errors++;
  endtask

  // Read a whole stored link word, spare bits included
  function automatic logic [LINK_BITS-1:0] link_word(input int node);
    return {u_store.g_link[4].u_link.memory[node], u_store.g_link[3].u_link.memory[node],
            u_store.g_link[2].u_link.memory[node], u_store.g_link[1].u_link.memory[node],
            u_store.g_link[0].u_link.memory[node]};
  endfunction

  function automatic int stored_link(input int node);
    logic [LINK_BITS-1:0] word;
    word = link_word(node);
    return int'(word[NODE_W-1:0]);
  endfunction

  // Watch the error reports and the free-plus-held count in every cycle
  always @(posedge clk) begin
    if (!rst) begin
      if (ecc_uncorrectable) begin
        flushes_asked++;
        if (ecc_link.uncorrectable) flushed_node = int'(ecc_link.address);
      end
      if (ecc_link.uncorrectable && ecc_link.scrub) begin
        scrub_reports++;
        $display("poison: scrub reports link of node %0d uncorrectable", ecc_link.address);
      end
      if (u_store.link_write_back) scrub_writes++;
      // Count the take and the free of this edge, which the free count shows
      // a cycle later
      if (counting && !pool_reset
          && int'(free_count) + held_count + int'(free_a_en)
             != NUM_NODES + int'(alloc_take && alloc_valid))
        fail($sformatf("free %0d plus held %0d is not %0d", free_count, held_count, NUM_NODES));
    end
  end

  // Take one node if the pool offers one, and check that it is not held
  task automatic take_one(output bit got, output int node);
    @(negedge clk);
    alloc_take = 1'b1;
    #1;
    got  = alloc_valid;
    node = int'(alloc_node);
    if (got) begin
      if (held[node]) fail($sformatf("node %0d handed out while it is still held", node));
      held[node] = 1'b1;
      held_count++;
    end
    @(negedge clk);
    alloc_take = 1'b0;
  endtask

  // Reset the pool as the flush does, returning every held node as a drop
  task automatic flush_pool();
    @(negedge clk);
    pool_reset = 1'b1;
    @(negedge clk);
    pool_reset = 1'b0;
    for (int n = 0; n < NUM_NODES; n++) held[n] = 1'b0;
    held_count = 0;
    repeat (2) @(negedge clk);
    if (int'(free_count) != NUM_NODES) fail($sformatf("free count %0d after the flush", free_count));
  endtask

  // Fill the free lists: take nodes 0 to 64, keep node 0 as a queued
  // descriptor and free the rest, then pick the tenth node of list 0
  task automatic fill_lists(output int victim);
    bit got;
    int node;
    int list_node;

    for (int i = 0; i < TAKEN; i++) take_one(got, node);
    for (int n = 1; n < TAKEN; n++) begin
      @(negedge clk);
      free_a_en   = 1'b1;
      free_a_node = NODE_W'(n);
      held[n] = 1'b0;
      held_count--;
    end
    @(negedge clk);
    free_a_en = 1'b0;
    repeat (40) @(negedge clk);
    $display("poison: list lengths %0d and %0d, %0d held in registers, recycle level %0d",
             u_store.u_free_list.length[0], u_store.u_free_list.length[1],
             u_store.u_free_list.known[0], u_store.u_free_list.level);
    if (!held[0]) fail("node 0 is not the held node");
    list_node = int'(u_store.u_free_list.ahead[0][0]);
    for (int position = 0; position < 10; position++) list_node = stored_link(list_node);
    victim = list_node;
    $display("poison: node %0d is tenth on list 0, its link is node %0d", victim,
             stored_link(victim));
  endtask

  // Read one node on port B, for the scrub or for the chase, once the port
  // is given
  task automatic read_node(input bit by_scrub, input int node);
    @(negedge clk);
    scrub_req   = by_scrub;
    scrub_force = by_scrub;
    scrub_node  = NODE_W'(node);
    rd_req      = !by_scrub;
    rd_node     = NODE_W'(node);
    #1;
    while (!(by_scrub ? scrub_take : rd_gnt)) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    {scrub_req, scrub_force, rd_req} = '0;
  endtask

  // Let the scrub read one node and finish its write-back
  task automatic scrub_one(input int node);
    read_node(1'b1, node);
    #1;
    while (scrub_busy) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  // Take the free nodes the lists offer until a flush is asked, stopping a
  // cycle after the report as enqueue does, then reset the pool
  task automatic walk_to_flush(input int victim);
    int  flushes_then;
    int  taken;
    int  node;

    flushes_then = flushes_asked;
    flushed_node = -1;
    taken = 0;
    for (int i = 0; i < 200 && flushes_asked == flushes_then; i++) begin
      @(negedge clk);
      alloc_take = 1'b1;
      #1;
      if (alloc_valid && flushes_asked == flushes_then) begin
        node = int'(alloc_node);
        if (held[node]) fail($sformatf("node %0d handed out while it is still held", node));
        held[node] = 1'b1;
        held_count++;
        taken++;
      end else begin
        alloc_take = 1'b0;
      end
    end
    @(negedge clk);
    alloc_take = 1'b0;
    if (flushes_asked == flushes_then)
      fail($sformatf("no flush asked after %0d nodes taken past the poisoned link", taken));
    else
      $display("poison: flush asked for the link of node %0d after %0d nodes taken",
               flushed_node, taken);
    if (flushed_node != victim) fail("the flush was not asked for the poisoned link");
    flush_pool();
  endtask

  initial begin
    int   victim;
    int   reports_then;
    int   flushes_then;
    int   writes_then;
    bit   got;
    int   node;
    logic [LINK_BITS-1:0] poison;

    for (int n = 0; n < NUM_NODES; n++) held[n] = 1'b0;
    u_store.clear_links();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    counting = 1'b1;

    // A double upset on a free list is reported once by the scrub and flushes
    // the slice when the list reaches it, before any held node is handed out
    $display("poison: case list, a lost link on a free list");
    fill_lists(victim);
    u_store.flip_link_bit(NODE_W'(victim), 1);
    u_store.flip_link_bit(NODE_W'(victim), 6);
    scrub_one(victim);
    poison = link_word(victim);
    $display("poison: link word of node %0d is %05h after the scrub", victim, poison);
    if (scrub_reports != 1) fail($sformatf("%0d scrub reports of the lost link", scrub_reports));
    if (flushes_asked != 0) fail("the scrub asked a flush");
    walk_to_flush(victim);

    // A later pass neither reports the poison nor writes it again
    $display("poison: case again, a second scrub of the poisoned node");
    reports_then = scrub_reports;
    writes_then  = scrub_writes;
    scrub_one(victim);
    if (scrub_reports != reports_then) fail("the poison was reported again");
    if (scrub_writes != writes_then) fail("the poison was written again");
    if (link_word(victim) != poison) fail("the poison word changed");

    // A poisoned node allocated again as a tail is read by the chase without
    // a flush, because its link is not used until it is written
    $display("poison: case reuse, the poisoned node allocated and read as a tail");
    flushes_then = flushes_asked;
    for (int i = 0; i <= victim; i++) take_one(got, node);
    if (!held[victim]) fail($sformatf("node %0d was not handed out by the counter", victim));
    @(negedge clk);
    st_wr_node_en = 1'b1;
    st_wr_node    = NODE_W'(victim);
    st_wr_desc        = '0;
    st_wr_desc.llid   = LLID_W'(5);
    st_wr_desc.length = LEN_W'(64);
    st_wr_desc.quanta = QNT_W'(9);
    @(negedge clk);
    st_wr_node_en = 1'b0;
    repeat (2) @(negedge clk);
    read_node(1'b0, victim);
    repeat (6) @(negedge clk);
    if (flushes_asked != flushes_then) fail("a chase read of a reused poisoned node asked a flush");
    reports_then = scrub_reports;
    scrub_one(victim);
    if (scrub_reports != reports_then) fail("the scrub reported the reused node");
    if (u_store.u_desc.memory[victim] == '0) fail("the scrub cleared the descriptor of the reused node");
    @(negedge clk);
    st_wr_link_en   = 1'b1;
    st_wr_link_addr = NODE_W'(victim);
    st_wr_link_next = NODE_W'(7);
    @(negedge clk);
    st_wr_link_en = 1'b0;
    @(negedge clk);
    if (link_word(victim)[LINK_BITS-1:LINK_BITS-2] != 2'b00 || stored_link(victim) != 7)
      fail("the link write did not clear the poison");
    flush_pool();

    // A single upset of the poison is repaired by the scrub without a report,
    // and a poison with one upset still flushes when a list reaches it
    $display("poison: case upset, the poison with one more upset");
    fill_lists(victim);
    reports_then = scrub_reports;
    u_store.flip_link_bit(NODE_W'(victim), 3);
    u_store.flip_link_bit(NODE_W'(victim), 8);
    scrub_one(victim);
    if (scrub_reports != reports_then + 1) fail("the lost link was not reported once");
    u_store.flip_link_bit(NODE_W'(victim), 17);
    scrub_one(victim);
    if (scrub_reports != reports_then + 1) fail("the upset poison was reported");
    if (link_word(victim) != poison) fail("the upset poison was not rewritten");
    u_store.flip_link_bit(NODE_W'(victim), 19);
    walk_to_flush(victim);

    counting = 1'b0;
    $display("poison: %0d scrub reports, %0d flush requests", scrub_reports, flushes_asked);
    if (errors == 0) $display("PASS poison");
    else             $display("FAIL poison with %0d errors", errors);
    $finish;
  end

endmodule
