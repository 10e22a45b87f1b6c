// Store link follow testbench
`timescale 1ns/1ps
module tb_follow;
  import olt_pkg::*;

  localparam int CHAIN = 600;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic              st_wr_node_en = 1'b0;
  logic [NODE_W-1:0] st_wr_node = '0;
  node_t             st_wr_desc = '0;
  logic              st_wr_link_en = 1'b0;
  logic [NODE_W-1:0] st_wr_link_addr = '0;
  logic [NODE_W-1:0] st_wr_link_next = '0;
  logic              alloc_valid;
  logic [NODE_W-1:0] alloc_node;
  logic              alloc_take = 1'b0;
  logic              pool_empty;
  logic              free_a_en = 1'b0;
  logic [NODE_W-1:0] free_a_node = '0;
  logic              free_b_en = 1'b0;
  logic [NODE_W-1:0] free_b_node = '0;
  logic              rd_req = 1'b0;
  logic              rd_follow = 1'b0;
  logic [NODE_W-1:0] rd_node = '0;
  logic              rd_gnt;
  logic              rd_valid;
  logic [NODE_W-1:0] rd_ret_node;
  node_t             rd_desc;
  logic [NODE_W-1:0] rd_link;
  logic [NODE_W:0]   free_count;
  logic              ecc_corrected;
  logic              ecc_uncorrectable;

  desc_store u_store (
    .clk               (clk),
    .rst               (rst),
    .pool_reset        (1'b0),
    .st_wr_node_en     (st_wr_node_en),
    .st_wr_node        (st_wr_node),
    .st_wr_desc        (st_wr_desc),
    .st_wr_link_en     (st_wr_link_en),
    .st_wr_link_addr   (st_wr_link_addr),
    .st_wr_link_next   (st_wr_link_next),
    .alloc_valid       (alloc_valid),
    .alloc_node        (alloc_node),
    .alloc_take        (alloc_take),
    .pool_empty        (pool_empty),
    .free_a_en         (free_a_en),
    .free_a_node       (free_a_node),
    .free_b_en         (free_b_en),
    .free_b_node       (free_b_node),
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
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  int    errors = 0;
  int    flips = 2;
  int    seed = 1;
  int    order [CHAIN];
  node_t written [NUM_NODES];

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // Take the chain's nodes from the pool
  task automatic take_nodes();
    for (int i = 0; i < CHAIN; i++) begin
      @(negedge clk);
      while (!alloc_valid) @(negedge clk);
      order[i]   = int'(alloc_node);
      alloc_take = 1'b1;
      @(negedge clk);
      alloc_take = 1'b0;
    end
  endtask

  // Write every descriptor and link the nodes in a shuffled order
  task automatic write_chain();
    order.shuffle();
    for (int i = 0; i < CHAIN; i++) begin
      @(negedge clk);
      written[order[i]] = '{llid: LLID_W'(order[i]), length: LEN_W'($urandom_range(2047, 1)),
                            flags: '0, seq: SEQ_W'(i), quanta: QNT_W'($urandom_range(288, 1))};
      st_wr_node_en   = 1'b1;
      st_wr_node      = NODE_W'(order[i]);
      st_wr_desc      = written[order[i]];
      st_wr_link_en   = i + 1 < CHAIN;
      st_wr_link_addr = NODE_W'(order[i]);
      st_wr_link_next = NODE_W'(order[(i + 1) % CHAIN]);
    end
    @(negedge clk);
    st_wr_node_en = 1'b0;
    st_wr_link_en = 1'b0;
  endtask

  // Flip link bits in distinct words, one per word or two when asked
  task automatic flip_links(int count, bit double_error);
    int picks [$];
    for (int i = 1; i < CHAIN - 1; i++) picks.push_back(order[i]);
    picks.shuffle();
    for (int i = 0; i < count; i++) begin
      int first;
      first = $urandom_range(17);
      u_store.flip_link_bit(picks[i], first);
      if (double_error) u_store.flip_link_bit(picks[i], (first + 5) % 18);
    end
  endtask

  // Walk the chain, following each link as it returns
  int redos = 0;
  int restarts = 0;

  always @(posedge clk) if (!rst && u_store.redo) redos++;

  task automatic walk_chain();
    int                position;
    int                waited;
    bit                granted;
    bit                refused;
    logic [NODE_W-1:0] link_seen;
    position = 0;
    waited   = 0;
    @(negedge clk);
    rd_req    = 1'b1;
    rd_follow = 1'b0;
    rd_node   = NODE_W'(order[0]);
    while (position < CHAIN && waited < 20 * CHAIN) begin
      #3;
      granted   = rd_req && rd_gnt;
      refused   = rd_req && !rd_gnt;
      link_seen = rd_link;
      @(posedge clk);
      #1;
      waited++;
      if (refused && rd_follow) begin
        restarts++;
        rd_follow = 1'b0;
        rd_node   = link_seen;
      end else if (granted) begin
        rd_req = 1'b0;
      end
      if (rd_valid) begin
        if (rd_ret_node != NODE_W'(order[position]))
          fail($sformatf("step %0d returned node %0d, expected %0d", position, rd_ret_node,
                         order[position]));
        else if (rd_desc !== written[order[position]])
          fail($sformatf("node %0d read %h, written %h", rd_ret_node, rd_desc,
                         written[order[position]]));
        position++;
        if (position < CHAIN) begin
          rd_req    = 1'b1;
          rd_follow = 1'b1;
        end
      end
    end
    rd_req = 1'b0;
    if (position < CHAIN) fail($sformatf("walk stopped at step %0d of %0d", position, CHAIN));
    $display("follow: walked %0d nodes, %0d reads redone, %0d follows refused", position, redos,
             restarts);
  endtask

  initial begin
    bit double_error;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flips=%d", flips));
    double_error = $test$plusargs("double");
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    $display("follow: taking %0d nodes", CHAIN);
    take_nodes();
    write_chain();

    $display("follow: clean walk");
    walk_chain();
    if (redos != 0) fail("a clean chain was re-read");

    $display("follow: walk with %0d %s link errors", 20 * flips,
             double_error ? "double" : "single");
    flip_links(20 * flips, double_error);
    redos = 0;
    walk_chain();
    if (redos == 0) fail("no followed link was re-read");

    $display("%s follow", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
