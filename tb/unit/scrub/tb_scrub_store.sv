// Store scrub testbench
`timescale 1ns/1ps

module tb_scrub_store;
  import olt_pkg::*;

  localparam int DESC_WORD_W = 54;
  localparam int LINK_WORD_W = 20;

  // Lost link as the scrub writes it, the zero link with its two highest
  // Hamming checks inverted and both spare bits set
  localparam logic [LINK_WORD_W-1:0] POISON = 20'hD8000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = ~clk;

  // Store ports, driven by the tasks below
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
  logic              scrub_req = 1'b0;
  logic              scrub_force = 1'b0;
  logic [NODE_W-1:0] scrub_node = '0;
  logic              scrub_take;
  logic              scrub_busy;
  logic [NODE_W:0]   free_count;
  ecc_report_t       ecc_desc;
  ecc_report_t       ecc_link;
  logic              ecc_corrected;
  logic              ecc_uncorrectable;

  desc_store u_store (.*);

  // Test control
  string test_name = "single";
  int    errors = 0;

  task automatic fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // Collect ECC reports
  int desc_corrected_seen;
  int desc_uncorrectable_seen;
  int link_corrected_seen;
  int link_uncorrectable_seen;
  int report_node;
  int desc_writes;
  int link_writes;

  always @(posedge clk) begin
    if (!rst) begin
      if (ecc_desc.corrected && ecc_desc.scrub) begin
        desc_corrected_seen++;
        report_node = int'(ecc_desc.address);
      end
      if (ecc_desc.uncorrectable && ecc_desc.scrub) desc_uncorrectable_seen++;
      if (ecc_link.corrected && ecc_link.scrub) begin
        link_corrected_seen++;
        report_node = int'(ecc_link.address);
      end
      if (ecc_link.uncorrectable && ecc_link.scrub) link_uncorrectable_seen++;
      if (u_store.desc_write_back) desc_writes++;
      if (u_store.link_write_back) link_writes++;
    end
  end

  // Count free-list pushes of one node
  int push_target = -1;
  int pushes = 0;

  always @(posedge clk) begin
    if ((u_store.push_a_en && int'(u_store.push_a_node) == push_target)
        || (u_store.push_b_en && int'(u_store.push_b_node) == push_target)) pushes++;
  end

  // Stored words as raw bits
  function automatic logic [DESC_WORD_W-1:0] desc_word(input int node);
    return u_store.u_desc.memory[node];
  endfunction

  function automatic logic [LINK_WORD_W-1:0] link_word(input int node);
    return {u_store.g_link[4].u_link.memory[node], u_store.g_link[3].u_link.memory[node],
            u_store.g_link[2].u_link.memory[node], u_store.g_link[1].u_link.memory[node],
            u_store.g_link[0].u_link.memory[node]};
  endfunction

  // Store traffic helpers, each taking whole cycles
  task automatic write_desc(input int node, input int seed);
    st_wr_node_en = 1'b1;
    st_wr_node    = NODE_W'(node);
    st_wr_desc    = node_t'({$urandom(seed), $urandom()});
    @(posedge clk);
    #1;
    st_wr_node_en = 1'b0;
  endtask

  task automatic write_link(input int node, input int next);
    st_wr_link_en   = 1'b1;
    st_wr_link_addr = NODE_W'(node);
    st_wr_link_next = NODE_W'(next);
    @(posedge clk);
    #1;
    st_wr_link_en = 1'b0;
  endtask

  task automatic take_node(output int node);
    while (!alloc_valid) @(posedge clk);
    #0;
    node = int'(alloc_node);
    alloc_take = 1'b1;
    @(posedge clk);
    #1;
    alloc_take = 1'b0;
  endtask

  task automatic free_node(input int node);
    free_a_en   = 1'b1;
    free_a_node = NODE_W'(node);
    @(posedge clk);
    #1;
    free_a_en = 1'b0;
  endtask

  // Ask for one scrub read and wait until it is taken
  task automatic scrub_read(input int node);
    scrub_node = NODE_W'(node);
    scrub_req  = 1'b1;
    do @(posedge clk); while (!scrub_take);
    #1;
    scrub_req = 1'b0;
  endtask

  task automatic wait_idle();
    int guard = 0;
    @(posedge clk);
    while (scrub_busy && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    if (scrub_busy) fail("scrub read never finished");
    repeat (4) @(posedge clk);
    #1;
  endtask

  // One node prepared with a descriptor and a link
  task automatic prepare(output int node);
    take_node(node);
    write_desc(node, node * 7 + 1);
    write_link(node, (node * 13 + 5) % NUM_NODES);
  endtask

  // Single errors in each column and in the quanta check bits are corrected
  task automatic test_single();
    int node;
    logic [DESC_WORD_W-1:0] desc_before;
    logic [LINK_WORD_W-1:0] link_before;
    int bits [3] = '{5, 47, 51};

    for (int i = 0; i < 3; i++) begin
      prepare(node);
      desc_before = desc_word(node);
      u_store.u_desc.backdoor_flip(NODE_W'(node), 6'(bits[i]));
      desc_corrected_seen = 0;
      scrub_read(node);
      wait_idle();
      $display("store: node %0d descriptor bit %0d: %0d corrected, word %0s", node, bits[i],
               desc_corrected_seen, desc_word(node) == desc_before ? "restored" : "still wrong");
      if (desc_corrected_seen != 1) fail("descriptor error not reported once");
      if (report_node != node) fail("descriptor error reported at the wrong node");
      if (desc_word(node) != desc_before) fail("descriptor word not written back");
    end

    prepare(node);
    link_before = link_word(node);
    u_store.flip_link_bit(NODE_W'(node), 3);
    link_corrected_seen = 0;
    scrub_read(node);
    wait_idle();
    $display("store: node %0d link bit 3: %0d corrected, word %0s", node, link_corrected_seen,
             link_word(node) == link_before ? "restored" : "still wrong");
    if (link_corrected_seen != 1) fail("link error not reported once");
    if (link_word(node) != link_before) fail("link word not written back");
  endtask

  // A double error is reported and the node poisoned, the descriptor with
  // zeros and the link with the poison word
  task automatic test_double();
    int node;
    logic [DESC_WORD_W-1:0] desc_flipped;
    logic [LINK_WORD_W-1:0] link_flipped;

    prepare(node);
    u_store.u_desc.backdoor_flip(NODE_W'(node), 6'd2);
    u_store.u_desc.backdoor_flip(NODE_W'(node), 6'd30);
    u_store.flip_link_bit(NODE_W'(node), 1);
    u_store.flip_link_bit(NODE_W'(node), 9);
    desc_flipped = desc_word(node);
    link_flipped = link_word(node);
    desc_writes = 0;
    link_writes = 0;
    scrub_read(node);
    wait_idle();
    $display("store: double errors in node %0d: %0d and %0d uncorrectable, %0d write-backs",
             node, desc_uncorrectable_seen, link_uncorrectable_seen, desc_writes + link_writes);
    if (desc_uncorrectable_seen != 1 || link_uncorrectable_seen != 1)
      fail("double errors not reported as uncorrectable");
    if (desc_writes != 1 || link_writes != 1) fail("the lost words were not both poisoned");
    if (desc_word(node) != '0 || link_word(node) != POISON)
      fail($sformatf("lost words hold %014h and %05h, not the poison", desc_word(node),
                     link_word(node)));
  endtask

  // A poisoned link is not reported or written again, a poison with one
  // upset is rewritten without a report, and a good link with one spare bit
  // set is corrected
  task automatic test_poison();
    int node;
    logic [LINK_WORD_W-1:0] link_before;

    prepare(node);
    u_store.flip_link_bit(NODE_W'(node), 2);
    u_store.flip_link_bit(NODE_W'(node), 14);
    scrub_read(node);
    wait_idle();
    if (link_uncorrectable_seen != 1 || link_word(node) != POISON)
      fail("the lost link was not reported once and poisoned");

    link_writes = 0;
    desc_writes = 0;
    scrub_read(node);
    wait_idle();
    $display("store: node %0d poisoned and scrubbed again: %0d reports, %0d write-backs", node,
             link_uncorrectable_seen, link_writes + desc_writes);
    if (link_uncorrectable_seen != 1 || link_writes + desc_writes != 0)
      fail("the poison was reported or written again");

    for (int bit_index = 0; bit_index < LINK_WORD_W; bit_index++) begin
      u_store.flip_link_bit(NODE_W'(node), bit_index);
      link_writes = 0;
      scrub_read(node);
      wait_idle();
      if (link_uncorrectable_seen != 1 || link_corrected_seen != 0 || link_writes != 1
          || link_word(node) != POISON)
        fail($sformatf("the poison with bit %0d flipped was not rewritten quietly", bit_index));
    end
    $display("store: node %0d poison rewritten after each of %0d single upsets", node,
             LINK_WORD_W);

    prepare(node);
    link_before = link_word(node);
    u_store.flip_link_bit(NODE_W'(node), 18);
    scrub_read(node);
    wait_idle();
    $display("store: node %0d spare bit 18: %0d corrected, word %0s", node, link_corrected_seen,
             link_word(node) == link_before ? "restored" : "still wrong");
    if (link_corrected_seen != 1 || link_word(node) != link_before)
      fail("a good link with a spare bit set was not corrected");
  endtask

  // Keep port A of both columns busy with writes to another node, so a
  // write-back waits while the event under test reaches the scrubbed node
  logic busy_ports = 1'b0;
  int   busy_node = 0;

  always @(posedge clk) begin
    #2;
    if (busy_ports) begin
      st_wr_node_en   = 1'b1;
      st_wr_node      = NODE_W'(busy_node);
      st_wr_desc      = '0;
      st_wr_link_en   = 1'b1;
      st_wr_link_addr = NODE_W'(busy_node);
      st_wr_link_next = '0;
    end
  end

  task automatic release_ports();
    busy_ports = 1'b0;
    @(posedge clk);
    #3;
    st_wr_node_en = 1'b0;
    st_wr_link_en = 1'b0;
  endtask

  // A scrub read whose node is written before the write-back must not write
  // back. With +skip_event the event is left out, and the write-back must then
  // land, which this test reports as a failure.
  task automatic test_watch(input string event_name, input bit skip_event);
    int node;
    int other;
    logic [DESC_WORD_W-1:0] desc_after_event;
    logic [LINK_WORD_W-1:0] link_after_event;

    prepare(node);
    prepare(other);
    busy_node = other;
    if (event_name == "push") begin
      int spare [3];
      for (int i = 0; i < 3; i++) take_node(spare[i]);
      busy_ports = 1'b1;
      @(posedge clk);
      #3;
      free_node(node);
      u_store.u_desc.backdoor_flip(NODE_W'(node), 6'd11);
      scrub_read(node);
      push_target = node;
      for (int i = 0; i < 3; i++) free_node(spare[i]);
      repeat (4) @(posedge clk);
      release_ports();
      repeat (20) @(posedge clk);
      if (pushes == 0) fail("the free list never pushed the scrubbed node");
      desc_after_event = desc_word(node);
    end else begin
      u_store.u_desc.backdoor_flip(NODE_W'(node), 6'd11);
      u_store.flip_link_bit(NODE_W'(node), 4);
      busy_ports = 1'b1;
      @(posedge clk);
      #3;
      scrub_read(node);
      repeat (4) @(posedge clk);
      if (!skip_event) begin
        release_ports();
        case (event_name)
          "desc_write": write_desc(node, 99);
          "link_write": write_link(node, 77);
          "free":       free_node(node);
          default:      fail($sformatf("unknown event %s", event_name));
        endcase
      end else begin
        release_ports();
      end
      desc_after_event = desc_word(node);
      link_after_event = link_word(node);
    end
    desc_writes = 0;
    link_writes = 0;
    wait_idle();
    $display("store: %s on node %0d: %0d descriptor and %0d link write-backs",
             skip_event ? {event_name, " left out"} : event_name, node, desc_writes, link_writes);
    if (desc_word(node) != desc_after_event) fail("descriptor word changed after the event");
    if (event_name != "push" && link_word(node) != link_after_event)
      fail("link word changed after the event");
    if (desc_writes + link_writes != 0) fail("write-back after the node was written");
  endtask

  // An allocation between read and write-back disarms the watch
  task automatic test_watch_alloc();
    int node;
    int other;
    logic [DESC_WORD_W-1:0] desc_flipped;

    prepare(other);
    busy_node = other;
    while (!alloc_valid) @(posedge clk);
    node = int'(alloc_node);
    u_store.u_desc.backdoor_flip(NODE_W'(node), 6'd20);
    desc_flipped = desc_word(node);
    busy_ports = 1'b1;
    @(posedge clk);
    #3;
    scrub_read(node);
    repeat (3) @(posedge clk);
    #0;
    if (int'(alloc_node) != node) fail("the scrubbed node is no longer next to be allocated");
    alloc_take = 1'b1;
    @(posedge clk);
    #1;
    alloc_take = 1'b0;
    release_ports();
    desc_writes = 0;
    wait_idle();
    $display("store: allocation of node %0d: %0d write-backs", node, desc_writes);
    if (desc_writes != 0 || desc_word(node) != desc_flipped)
      fail("write-back after the node was allocated");
  endtask

  // Port B is taken only in free cycles unless forced
  task automatic test_port_b();
    int node;
    int waited;
    int refused;

    prepare(node);
    rd_node = NODE_W'(node);
    rd_req  = 1'b1;
    @(posedge clk);
    #1;
    scrub_node = NODE_W'(node);
    scrub_req  = 1'b1;
    waited = 0;
    repeat (40) begin
      @(posedge clk);
      if (scrub_take) waited = -1000;
      waited++;
    end
    $display("store: %0d cycles of chase reads, scrub taken %0s", waited,
             waited > 0 ? "never" : "while the chase read");
    if (waited <= 0) fail("scrub read took port B from the chase without being forced");
    #1;
    scrub_force = 1'b1;
    refused = 0;
    do begin
      @(posedge clk);
      if (!rd_gnt) refused++;
    end while (!scrub_take);
    #1;
    scrub_force = 1'b0;
    scrub_req   = 1'b0;
    rd_req      = 1'b0;
    $display("store: forced scrub read refused %0d chase read", refused);
    if (refused != 1) fail("a forced scrub read did not hold port B for exactly one cycle");
    wait_idle();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    $display("store: test %s", test_name);

    case (test_name)
      "single":                 test_single();
      "double":                 test_double();
      "poison":                 test_poison();
      "watch_desc_write":       test_watch("desc_write", 1'b0);
      "watch_link_write":       test_watch("link_write", 1'b0);
      "watch_free":             test_watch("free", 1'b0);
      "watch_push":             test_watch("push", 1'b0);
      "watch_alloc":            test_watch_alloc();
      "watch_left_out":         test_watch("desc_write", 1'b1);
      "port_b":                 test_port_b();
      default:                  fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR time-out");
    $display("FAIL %s", test_name);
    $finish;
  end

endmodule
