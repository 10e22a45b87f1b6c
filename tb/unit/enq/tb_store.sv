// Descriptor store testbench
module tb_store;
  import olt_pkg::*;

  localparam int CHAINS = 8;

  // Arrivals a cycle, in percent, at 42.86 M/s and 75 MHz
  localparam int ARRIVAL_PCT = 57;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // Store ports
  logic              rst;
  logic              pool_reset;
  logic              st_wr_node_en;
  logic [NODE_W-1:0] st_wr_node;
  node_t             st_wr_desc;
  logic              st_wr_link_en;
  logic [NODE_W-1:0] st_wr_link_addr;
  logic [NODE_W-1:0] st_wr_link_next;
  logic              st_wr_cancel = 1'b0;
  logic              alloc_valid;
  logic [NODE_W-1:0] alloc_node;
  logic              alloc_take;
  logic              pool_empty;
  logic              free_a_en;
  logic [NODE_W-1:0] free_a_node;
  logic              free_b_en;
  logic [NODE_W-1:0] free_b_node;
  logic              free_c_en = 1'b0;
  logic [NODE_W-1:0] free_c_node = '0;
  logic              rd_req;
  logic              rd_follow;
  logic [NODE_W-1:0] rd_node;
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

  // Node model
  bit    held         [NUM_NODES];
  bit    desc_written [NUM_NODES];
  node_t stored_desc  [NUM_NODES];
  bit    link_written [NUM_NODES];
  logic [NODE_W-1:0] stored_link [NUM_NODES];
  bit    desc_flipped [NUM_NODES];
  bit    link_flipped [NUM_NODES];
  int    held_count;

  // Chains of written nodes, oldest first
  int chain [CHAINS][$];

  // Writes waiting two cycles after their allocation, as enqueue does
  typedef struct {
    int node;
    int chain_index;
    int due;
  } pending_write_t;

  pending_write_t pending_writes [$];

  // Reads in flight and frees waiting for a port
  typedef struct {
    int node;
    int chain_index;
    bit trusted;
  } read_t;

  read_t read_flight [$];
  read_t read_asked;
  bit    chain_reading [CHAINS];
  int    written_cycle [NUM_NODES];
  int    free_b_queue [$];
  int    follows;
  int    redos;

  // Knobs for the current phase
  int alloc_pct;
  int read_pct;
  int free_a_pct;
  int link_busy_pct;

  // Results
  int errors;
  int cycle;
  int allocations;
  int reads_checked;
  int links_checked;
  int frees;
  int starve_cycles;
  int starve_run;
  int starve_longest;
  int corrected_seen;
  int injected;
  int spills_a;
  int spills_b;
  int fetches;
  int forced;
  int empty_drops;
  bit measure_lists;
  bit count_arrivals;
  int list_cycles;
  int list_nodes;
  int follows_dropped;
  int list_wait;
  int list_wait_longest;
  int arrivals_waiting;
  int arrivals_most;
  int list_arrivals;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic node_t random_desc(int node);
    node_t value;
    value.llid   = LLID_W'($urandom);
    value.length = LEN_W'($urandom_range(1, (1 << LEN_W) - 1));
    value.flags  = FLAG_W'($urandom);
    value.seq    = SEQ_W'($urandom);
    value.quanta = QNT_W'(node);
    return value;
  endfunction

  // Flip one bit of a descriptor word
  task automatic flip_desc(int node, int bit_index);
    u_store.u_desc.memory[node][bit_index] ^= 1'b1;
  endtask

  // Flip one bit of a link word
  task automatic flip_link(int node, int bit_index);
    u_store.flip_link_bit(node, bit_index);
  endtask

  // Read one node alone and report how its errors were graded
  task automatic graded_read(int node, output bit corrected, output bit uncorrectable,
                             output node_t value, output logic [NODE_W-1:0] link);
    corrected     = 1'b0;
    uncorrectable = 1'b0;
    @(negedge clk);
    {st_wr_node_en, st_wr_link_en, alloc_take, free_a_en, free_b_en, pool_reset} = '0;
    rd_follow = 1'b0;
    rd_req    = 1'b1;
    rd_node = NODE_W'(node);
    #1;
    while (!rd_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    rd_req = 1'b0;
    #1;
    value = rd_desc;
    link  = rd_link;
    repeat (3) begin
      @(negedge clk);
      #1;
      corrected     = corrected || ecc_corrected;
      uncorrectable = uncorrectable || ecc_uncorrectable;
    end
  endtask

  // Check that single errors are corrected and double errors flagged
  task automatic grade_errors();
    int                node;
    bit                corrected;
    bit                uncorrectable;
    node_t             value;
    logic [NODE_W-1:0] link;
    node = -1;
    for (int candidate = 0; candidate < NUM_NODES && node < 0; candidate++) begin
      if (held[candidate] && desc_written[candidate] && link_written[candidate]
          && !desc_flipped[candidate] && !link_flipped[candidate]) node = candidate;
    end
    if (node < 0) begin
      fail("no node left to grade errors on");
      return;
    end
    $display("store: grading errors on node %0d", node);

    flip_desc(node, 5);
    flip_link(node, 2);
    graded_read(node, corrected, uncorrectable, value, link);
    if (!corrected || uncorrectable || value !== stored_desc[node] || link !== stored_link[node]) begin
      fail("single errors were not corrected");
    end

    flip_desc(node, 9);
    graded_read(node, corrected, uncorrectable, value, link);
    if (!uncorrectable) fail("double error in a descriptor word was not flagged");
    flip_desc(node, 5);
    flip_desc(node, 9);

    flip_link(node, 11);
    graded_read(node, corrected, uncorrectable, value, link);
    if (!uncorrectable) fail("double error in a link word was not flagged");
    flip_link(node, 2);
    flip_link(node, 11);

    graded_read(node, corrected, uncorrectable, value, link);
    if (corrected || uncorrectable || value !== stored_desc[node]) fail("clean word was graded");
  endtask

  // Forget every node, as a pool reset does
  function automatic void clear_model();
    for (int node = 0; node < NUM_NODES; node++) begin
      held[node]         = 1'b0;
      desc_written[node] = 1'b0;
      link_written[node] = 1'b0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      chain[i].delete();
      chain_reading[i] = 1'b0;
    end
    pending_writes.delete();
    free_b_queue.delete();
    read_flight.delete();
    held_count = 0;
  endfunction

  // Inject one single-bit error into a word that holds no error yet
  task automatic inject_error();
    int node;
    node = $urandom_range(NUM_NODES - 1);
    if ($urandom_range(1) == 0) begin
      if (held[node] && desc_written[node] && !desc_flipped[node]) begin
        flip_desc(node, $urandom_range($bits(u_store.u_desc.memory[0]) - 1));
        desc_flipped[node] = 1'b1;
        injected++;
      end
    end else if (link_written[node] && !link_flipped[node]) begin
      flip_link(node, $urandom_range(17));
      link_flipped[node] = 1'b1;
      injected++;
    end
  endtask

  // Drive one cycle of inputs from the model
  task automatic drive_inputs(bit allow_pool_reset);
    int pick;
    bit reading_now;
    st_wr_node_en = 1'b0;
    st_wr_link_en = 1'b0;
    alloc_take    = 1'b0;
    free_a_en     = 1'b0;
    free_b_en     = 1'b0;
    rd_req        = 1'b0;
    rd_follow     = 1'b0;
    pool_reset    = 1'b0;
    reading_now   = 1'b0;

    // Reset the pool now and then
    if (allow_pool_reset && $urandom_range(3999) == 0) begin
      pool_reset = 1'b1;
      return;
    end

    // Write the node allocated two cycles ago and link it to its chain
    if (pending_writes.size() != 0 && pending_writes[0].due <= cycle) begin
      pending_write_t write;
      node_t          value;
      write = pending_writes.pop_front();
      value = random_desc(write.node);
      st_wr_node_en = 1'b1;
      st_wr_node    = NODE_W'(write.node);
      st_wr_desc    = value;
      stored_desc[write.node]   = value;
      written_cycle[write.node] = cycle;
      desc_written[write.node] = 1'b1;
      desc_flipped[write.node] = 1'b0;
      if (chain[write.chain_index].size() != 0) begin
        int tail;
        tail = chain[write.chain_index][$];
        st_wr_link_en   = 1'b1;
        st_wr_link_addr = NODE_W'(tail);
        st_wr_link_next = NODE_W'(write.node);
        stored_link[tail]  = NODE_W'(write.node);
        link_written[tail] = 1'b1;
        link_flipped[tail] = 1'b0;
      end
      chain[write.chain_index].push_back(write.node);
    end

    // Keep port A busy by rewriting the link of a chain tail
    if (!st_wr_link_en && $urandom_range(99) < link_busy_pct) begin
      pick = $urandom_range(CHAINS - 1);
      if (chain[pick].size() != 0) begin
        int tail;
        tail = chain[pick][$];
        st_wr_link_en   = 1'b1;
        st_wr_link_addr = NODE_W'(tail);
        st_wr_link_next = NODE_W'($urandom);
        stored_link[tail]  = st_wr_link_next;
        link_written[tail] = 1'b1;
        link_flipped[tail] = 1'b0;
      end
    end

    // Take a node, for every arrival waiting when arrivals are counted
    if (alloc_valid && $urandom_range(99) < alloc_pct) begin
      alloc_take = 1'b1;
    end
    if (count_arrivals) alloc_take = alloc_valid && arrivals_waiting != 0;

    // Follow a link that returns this cycle straight to the next read
    if (rd_valid && read_flight.size() != 0 && read_flight[0].trusted
        && $urandom_range(99) < read_pct) begin
      pick = read_flight[0].chain_index;
      if (chain[pick].size() > 1 && written_cycle[chain[pick][1]] < cycle) begin
        rd_req      = 1'b1;
        rd_follow   = 1'b1;
        rd_node     = '0;
        reading_now = 1'b1;
        read_asked  = '{node: chain[pick][1], chain_index: pick,
                        trusted: chain[pick].size() > 2 && written_cycle[chain[pick][2]] < cycle};
      end
    end

    // Read the head of a chain, trusting its link once a successor was written
    if (!reading_now && $urandom_range(99) < read_pct) begin
      pick = $urandom_range(CHAINS - 1);
      if (chain[pick].size() != 0 && !chain_reading[pick]
          && written_cycle[chain[pick][0]] < cycle) begin
        rd_req      = 1'b1;
        rd_node     = NODE_W'(chain[pick][0]);
        reading_now = 1'b1;
        read_asked  = '{node: chain[pick][0], chain_index: pick,
                        trusted: chain[pick].size() > 1 && written_cycle[chain[pick][1]] < cycle};
      end
    end

    // Free a node that was read, and sometimes a lone tail as well
    if (free_b_queue.size() != 0) begin
      free_b_en   = 1'b1;
      free_b_node = NODE_W'(free_b_queue.pop_front());
    end
    if ($urandom_range(99) < free_a_pct) begin
      pick = $urandom_range(CHAINS - 1);
      if (chain[pick].size() == 1 && !chain_reading[pick]
          && !(reading_now && read_asked.chain_index == pick)) begin
        free_a_en   = 1'b1;
        free_a_node = NODE_W'(chain[pick].pop_front());
      end
    end
  endtask

  // Check and record one cycle of outputs
  task automatic observe();
    if (free_count != (NODE_W + 1)'(NUM_NODES - held_count)) begin
      fail($sformatf("free_count %0d, model has %0d free", free_count, NUM_NODES - held_count));
    end
    if (pool_empty != (held_count == NUM_NODES)) begin
      fail($sformatf("pool_empty %0d with %0d nodes held", pool_empty, held_count));
    end
    if (alloc_valid && held[alloc_node]) fail($sformatf("offered node %0d is held", alloc_node));
    if (ecc_uncorrectable) fail("uncorrectable error reported");
    if (ecc_corrected) corrected_seen++;

    // Count starvation while free nodes exist
    if (!alloc_valid && held_count < NUM_NODES) begin
      starve_cycles++;
      starve_run++;
      if (starve_run > starve_longest) starve_longest = starve_run;
    end else begin
      starve_run = 0;
    end

    // Measure the node rate of the lists alone, with port B left to them
    if (measure_lists && !u_store.u_free_list.recycle_any && u_store.u_free_list.init_done
        && held_count < NUM_NODES) begin
      list_cycles++;
      if (alloc_take && alloc_valid) list_nodes++;
      list_wait = alloc_valid ? 0 : list_wait + 1;
      if (list_wait > list_wait_longest) list_wait_longest = list_wait;
    end

    // Port B use
    if (u_store.push_a_en) spills_a++;
    if (u_store.push_b_en) spills_b++;
    if (u_store.fetch_en) fetches++;
    if (u_store.fetch_en && !u_store.fetch_check) follows_dropped++;
    if (u_store.u_free_list.force_spill) forced++;
    if (u_store.push_a_en) link_flipped[u_store.push_a_node] = 1'b0;
    if (u_store.push_a_en) link_written[u_store.push_a_node] = 1'b1;
    if (u_store.push_b_en) link_flipped[u_store.push_b_node] = 1'b0;
    if (u_store.push_b_en) link_written[u_store.push_b_node] = 1'b1;

    // Check a returned read
    if (rd_valid && read_flight.size() != 0) begin
      read_t done;
      done = read_flight.pop_front();
      chain_reading[done.chain_index] = 1'b0;
      if (rd_ret_node != NODE_W'(done.node)) fail("read returned the wrong node");
      if (rd_desc !== stored_desc[done.node]) begin
        fail($sformatf("node %0d read %h, wrote %h", done.node, rd_desc,
                       stored_desc[done.node]));
      end
      reads_checked++;
      if (done.trusted) begin
        if (rd_link !== stored_link[done.node]) begin
          fail($sformatf("node %0d link %0d, wrote %0d", done.node, rd_link,
                         stored_link[done.node]));
        end
        links_checked++;
        void'(chain[done.chain_index].pop_front());
        free_b_queue.push_back(done.node);
      end
    end else if (rd_valid) begin
      fail("read data without a request");
    end

    if (rd_gnt && !rd_req) fail("grant without a request");
    if (rd_gnt) begin
      if (!rd_follow && !held[rd_node]) fail($sformatf("read of free node %0d", rd_node));
      if (rd_follow) follows++;
      read_flight.push_back(read_asked);
      chain_reading[read_asked.chain_index] = 1'b1;
    end
    if (u_store.redo) redos++;

    // Apply takes and frees
    if (alloc_take && alloc_valid) begin
      if (held[alloc_node]) fail($sformatf("node %0d taken twice", alloc_node));
      held[alloc_node] = 1'b1;
      held_count++;
      allocations++;
      pending_writes.push_back('{node: int'(alloc_node), chain_index: $urandom_range(CHAINS - 1),
                                 due: cycle + 2});
    end
    if (free_a_en) begin
      held[free_a_node] = 1'b0;
      held_count--;
      frees++;
    end
    if (free_b_en) begin
      held[free_b_node] = 1'b0;
      held_count--;
      frees++;
    end
    if (pool_reset) clear_model();
  endtask

  // Run cycles with the current knobs
  task automatic run_cycles(int count, bit allow_pool_reset, bit inject);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      if (count_arrivals && $urandom_range(99) < ARRIVAL_PCT) begin
        arrivals_waiting++;
        list_arrivals++;
      end
      if (arrivals_waiting > arrivals_most) arrivals_most = arrivals_waiting;
      drive_inputs(allow_pool_reset);
      if (count_arrivals && alloc_take) arrivals_waiting--;
      #1;
      observe();
      if (inject && $urandom_range(63) == 0) inject_error();
    end
  endtask

  localparam real FILL_RATE_FLOOR = 0.6;

  // Take every node, so that the initialization counter is spent, give them
  // all back, and time a second fill, which the free lists alone serve. They
  // must hand out more than the 0.57 nodes a cycle that 42.86 M descriptors/s
  // take at 75 MHz.
  task automatic fill_from_lists();
    int  fill_cycles;
    int  fill_nodes;
    real fill_rate;

    alloc_pct = 100; read_pct = 0; free_a_pct = 0; link_busy_pct = 0;
    while (held_count < NUM_NODES) run_cycles(1, 1'b0, 1'b0);
    alloc_pct = 0; read_pct = 100; free_a_pct = 100;
    for (int guard = 0; guard < 40000 && held_count > 0; guard++) run_cycles(1, 1'b0, 1'b0);
    run_cycles(20, 1'b0, 1'b0);
    if (held_count > 0) fail($sformatf("%0d nodes still held after the release", held_count));

    alloc_pct = 100; read_pct = 0; free_a_pct = 0;
    fill_cycles = cycle;
    fill_nodes = allocations;
    while (held_count < NUM_NODES) run_cycles(1, 1'b0, 1'b0);
    fill_cycles = cycle - fill_cycles;
    fill_nodes = allocations - fill_nodes;
    fill_rate = real'(fill_nodes) / real'(fill_cycles);
    $display("store: %0d nodes from the free lists in %0d cycles, %0.3f a cycle", fill_nodes,
             fill_cycles, fill_rate);
    if (fill_rate < FILL_RATE_FLOOR)
      fail($sformatf("free lists gave %0.3f nodes a cycle to a take in every cycle, need %0.2f",
                     fill_rate, FILL_RATE_FLOOR));
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    rst    = 1'b1;
    clear_model();
    for (int node = 0; node < NUM_NODES; node++) begin
      desc_flipped[node] = 1'b0;
      link_flipped[node] = 1'b0;
    end
    {st_wr_node_en, st_wr_link_en, alloc_take, free_a_en, free_b_en, rd_req, rd_follow,
     pool_reset} = '0;
    st_wr_node = '0; st_wr_desc = '0; st_wr_link_addr = '0; st_wr_link_next = '0;
    free_a_node = '0; free_b_node = '0; rd_node = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int round = 0; round < 6; round++) begin
      $display("store: round %0d, fill the pool", round);
      alloc_pct = 100; read_pct = 0; free_a_pct = 0; link_busy_pct = 0;
      while (held_count < NUM_NODES) run_cycles(1, 1'b0, round > 0);
      run_cycles(20, 1'b0, 1'b0);

      $display("store: round %0d, release while enqueue holds port A", round);
      alloc_pct = 0; read_pct = 100; free_a_pct = 100; link_busy_pct = 100;
      run_cycles(3000, 1'b0, round > 0);

      $display("store: round %0d, release with two frees a cycle", round);
      alloc_pct = 0; read_pct = 100; free_a_pct = 100; link_busy_pct = 0;
      run_cycles(9000, 1'b0, round > 0);

      $display("store: round %0d, mixed traffic (%0d nodes held)", round, held_count);
      alloc_pct = 60; read_pct = 70; free_a_pct = 30; link_busy_pct = 20;
      run_cycles(20000, 1'b1, round > 0);

      $display("store: round %0d, take while the chase holds port B", round);
      alloc_pct = 100; read_pct = 100; free_a_pct = 5; link_busy_pct = 0;
      run_cycles(6000, 1'b0, round > 0);
    end

    fill_from_lists();

    // Return every node through the lists, then take them all back
    $display("store: fill the pool, then release every node into the lists");
    alloc_pct = 100; read_pct = 0; free_a_pct = 0; link_busy_pct = 0;
    while (held_count < NUM_NODES) run_cycles(1, 1'b0, 1'b0);
    alloc_pct = 0; read_pct = 100; free_a_pct = 100; link_busy_pct = 0;
    run_cycles(12000, 1'b0, 1'b0);
    $display("store: take every node from the lists (%0d held)", held_count);
    alloc_pct = 100; read_pct = 0; free_a_pct = 0; link_busy_pct = 0;
    measure_lists = 1'b1;
    while (held_count < NUM_NODES) run_cycles(1, 1'b0, 1'b1);
    measure_lists = 1'b0;

    // Take them again for random arrivals at 0.57 a cycle, as back-to-back
    // descriptors arrive, and count the arrivals left waiting. Both lists
    // must stay long enough to be walked together.
    $display("store: release every node again, then take them for arrivals at 0.57 a cycle");
    alloc_pct = 0; read_pct = 100; free_a_pct = 100; link_busy_pct = 0;
    run_cycles(12000, 1'b0, 1'b0);
    read_pct = 0; free_a_pct = 0;
    count_arrivals = 1'b1;
    while (held_count < NUM_NODES) run_cycles(1, 1'b0, 1'b0);
    count_arrivals = 1'b0;
    arrivals_waiting = 0;

    // Try an allocation on an empty pool
    alloc_pct = 100; read_pct = 0; free_a_pct = 0; link_busy_pct = 0;
    while (held_count < NUM_NODES) run_cycles(1, 1'b0, 1'b0);
    repeat (10) begin
      @(negedge clk);
      cycle++;
      drive_inputs(1'b0);
      #1;
      if (alloc_valid) fail("allocation offered from an empty pool");
      else empty_drops++;
      observe();
    end

    run_cycles(5, 1'b0, 1'b0);
    grade_errors();

    $display("store: %0d allocations, %0d frees, %0d reads, %0d links checked",
             allocations, frees, reads_checked, links_checked);
    $display("store: spills %0d on A and %0d on B, %0d fetches, %0d forced cycles",
             spills_a, spills_b, fetches, forced);
    $display("store: %0d errors injected, %0d corrected, %0d starved cycles (longest %0d)",
             injected, corrected_seen, starve_cycles, starve_longest);
    $display("store: %0d links followed straight to a read, %0d re-read after correction",
             follows, redos);
    $display("store: %0d nodes from the lists in %0d cycles, %0.3f a cycle, longest wait %0d",
             list_nodes, list_cycles, real'(list_nodes) / real'(list_cycles), list_wait_longest);
    $display("store: %0d fetches after a corrected link dropped", follows_dropped);
    $display("store: %0d arrivals at 0.57 a cycle, at most %0d waiting for a node",
             list_arrivals, arrivals_most);
    if (spills_b == 0 || fetches == 0 || forced == 0) fail("port B sharing was not exercised");
    if (follows == 0 || redos == 0) fail("followed links were not exercised");
    if (injected == 0 || corrected_seen == 0) fail("no error was corrected");
    if (follows_dropped == 0) fail("no fetch after a corrected link was dropped");
    if (starve_longest > 4) fail("allocation starved for more than four cycles");
    if (list_cycles < 1000) fail("the lists alone were not measured");
    else if (list_nodes < list_cycles * 9 / 10) fail("the lists give less than 0.9 nodes a cycle");
    if (list_arrivals < 1000 || arrivals_most > 4)
      fail("more than four arrivals waited for a node at 0.57 a cycle");
    if (errors == 0) $display("PASS tb_store");
    else             $display("FAIL tb_store with %0d errors", errors);
    $finish;
  end

endmodule
