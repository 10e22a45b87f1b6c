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

  localparam int TAKEN = 65;

  bit held [NUM_NODES];
  int errors = 0;
  int flushes_asked = 0;
  int scrub_reports = 0;

  // Read the data bits of a stored link word
  function automatic int stored_link(input int node);
    logic [19:0] word;
    word = {u_store.g_link[4].u_link.memory[node], u_store.g_link[3].u_link.memory[node],
            u_store.g_link[2].u_link.memory[node], u_store.g_link[1].u_link.memory[node],
            u_store.g_link[0].u_link.memory[node]};
    return int'(word[NODE_W-1:0]);
  endfunction

  // Watch the error reports in every cycle
  always @(posedge clk) begin
    if (!rst) begin
      if (ecc_uncorrectable) flushes_asked++;
      if (ecc_link.uncorrectable && ecc_link.scrub) begin
        scrub_reports++;
        $display("poison: scrub reports link of node %0d uncorrectable, no flush asked",
                 ecc_link.address);
      end
    end
  end

  initial begin
    int list_node;
    int victim;
    int position;
    int taken;

    for (int n = 0; n < NUM_NODES; n++) held[n] = 1'b0;
    u_store.clear_links();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Take nodes 0 to 64, keep node 0 as a queued descriptor and free the rest
    $display("poison: taking %0d nodes", TAKEN);
    for (int i = 0; i < TAKEN; i++) begin
      @(negedge clk);
      alloc_take = 1'b1;
      #1;
      held[alloc_node] = 1'b1;
    end
    @(negedge clk);
    alloc_take = 1'b0;
    $display("poison: node 0 held as a queued descriptor, freeing nodes 1 to %0d", TAKEN - 1);
    for (int n = 1; n < TAKEN; n++) begin
      @(negedge clk);
      free_a_en   = 1'b1;
      free_a_node = NODE_W'(n);
      held[n] = 1'b0;
    end
    @(negedge clk);
    free_a_en = 1'b0;
    repeat (40) @(negedge clk);
    $display("poison: list lengths %0d and %0d, %0d held in registers, recycle level %0d",
             u_store.u_free_list.length[0], u_store.u_free_list.length[1],
             u_store.u_free_list.known[0], u_store.u_free_list.level);

    // Walk list 0 in the RAM and pick its tenth node, beyond the held ones
    list_node = int'(u_store.u_free_list.ahead[0][0]);
    for (position = 0; position < 10; position++) list_node = stored_link(list_node);
    victim = list_node;
    $display("poison: node %0d is tenth on list 0, its link is node %0d", victim,
             stored_link(victim));

    // Upset two bits of its link word, then let the scrub read it
    u_store.flip_link_bit(NODE_W'(victim), 1);
    u_store.flip_link_bit(NODE_W'(victim), 6);
    $display("poison: two bits of the link word of node %0d flipped", victim);
    @(negedge clk);
    scrub_req   = 1'b1;
    scrub_force = 1'b1;
    scrub_node  = NODE_W'(victim);
    #1;
    while (!scrub_take) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    scrub_req   = 1'b0;
    scrub_force = 1'b0;
    repeat (12) @(negedge clk);
    $display("poison: link of node %0d now reads node %0d after the scrub write-back", victim,
             stored_link(victim));

    // Take every free node the lists offer and look for node 0
    $display("poison: taking nodes from the lists");
    taken = 0;
    for (int i = 0; i < 80; i++) begin
      @(negedge clk);
      alloc_take = 1'b1;
      #1;
      if (alloc_valid) begin
        if (held[alloc_node]) begin
          $display("ERROR poison: node %0d handed out while it is still held (take %0d)",
                   alloc_node, taken);
          errors++;
        end
        held[alloc_node] = 1'b1;
        taken++;
        if (taken >= TAKEN - 1) break;
      end
    end
    @(negedge clk);
    alloc_take = 1'b0;
    $display("poison: %0d nodes taken, %0d scrub reports, %0d flush requests", taken,
             scrub_reports, flushes_asked);
    if (errors == 0) $display("PASS poison");
    else             $display("FAIL poison with %0d errors", errors);
    $finish;
  end

endmodule
