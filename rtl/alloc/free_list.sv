// Free node pool
module free_list
  import olt_pkg::*;
#(
  parameter int RECYCLE_DEPTH = 16,
  parameter int SPILL_LEVEL   = 4,
  parameter int FORCE_LEVEL   = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              pool_reset,

  output logic              alloc_valid,
  output logic [NODE_W-1:0] alloc_node,
  input  logic              alloc_take,
  output logic              pool_empty,

  input  logic              free_a_en,
  input  logic [NODE_W-1:0] free_a_node,
  input  logic              free_b_en,
  input  logic [NODE_W-1:0] free_b_node,
  input  logic              free_c_en,
  input  logic [NODE_W-1:0] free_c_node,

  input  logic              link_a_busy,
  input  logic              port_b_hold,
  input  logic              chase_req,
  output logic              chase_gnt,
  output logic              port_b_claim,
  output logic [NODE_W-1:0] port_b_node,

  output logic              push_a_en,
  output logic [NODE_W-1:0] push_a_node,
  output logic [NODE_W-1:0] push_a_next,
  output logic              push_b_en,
  output logic [NODE_W-1:0] push_b_node,
  output logic [NODE_W-1:0] push_b_next,

  output logic              fetch_en,
  output logic              fetch_check,
  input  logic [NODE_W-1:0] fetch_raw,
  input  logic              fetch_error,
  input  logic [NODE_W-1:0] fetch_link,

  output logic [NODE_W:0]   free_count
);

  localparam int PTR_W = $clog2(RECYCLE_DEPTH);
  localparam int LISTS = 2;

  logic clear;

  assign clear = rst || pool_reset;

  // Recycle buffer state
  localparam int BANKS  = 4;
  localparam int WORDS  = RECYCLE_DEPTH / BANKS;
  localparam int WORD_W = PTR_W - 2;

  logic [NODE_W-1:0] top_read    [BANKS];
  logic [NODE_W-1:0] window_read [BANKS];
  logic [PTR_W-1:0]  top;
  logic [PTR_W-1:0]  oldest;
  logic [PTR_W-1:0]  newest;
  logic [PTR_W:0]    level;

  assign top = newest - PTR_W'(1);

  // Threaded list state, with length flags kept ready for the allocation path
  // The first AHEAD nodes of each list are held in registers, ahead[i][0]
  // being the head, and known counts how many of them are held.
  localparam int AHEAD = 3;

  logic [NODE_W-1:0] ahead        [LISTS][AHEAD];
  logic [1:0]        known        [LISTS];
  logic [NODE_W-1:0] head         [LISTS];
  logic [NODE_W-1:0] deepest      [LISTS];
  logic [NODE_W:0]   length       [LISTS];
  logic [LISTS-1:0]  nonempty;
  logic [LISTS-1:0]  single;
  logic              recycle_any;

  // Tell whether a list holds nodes beyond its deepest held one, and beyond
  // the next, from tables of the known count and the two low length bits
  // instead of length compares, which would take carry chains
  localparam logic [15:0] BEYOND_ONE = 16'h08CE;
  localparam logic [15:0] BEYOND_TWO = 16'h008C;

  logic [LISTS-1:0] beyond_one;
  logic [LISTS-1:0] beyond_two;

  for (genvar i = 0; i < LISTS; i++) begin : g_held
    logic long_list;

    assign head[i]       = ahead[i][0];
    assign deepest[i]    = known[i] == 2'd3 ? ahead[i][2]
                         : known[i] == 2'd2 ? ahead[i][1] : ahead[i][0];
    assign long_list     = length[i][NODE_W:2] != '0;
    assign beyond_one[i] = long_list || BEYOND_ONE[{known[i], length[i][1:0]}];
    assign beyond_two[i] = long_list || BEYOND_TWO[{known[i], length[i][1:0]}];
  end

  // Initialization counter
  logic [NODE_W:0]   init_next;
  logic              init_done;

  assign init_done = init_next[NODE_W];

  // Fetch in flight, first while the RAM reads, then while its word is corrected
  // A fetch that follows the raw link of the fetch before it issues in the
  // cycle in which that link is corrected.
  logic              fetch_spec;
  logic              fetch_pending;
  logic              fetch_pending_list;
  logic [NODE_W-1:0] fetch_pending_node;
  logic              fetch_landed;
  logic              fetch_landed_list;
  logic [NODE_W-1:0] fetch_landed_node;

  // Pick the allocation source
  logic [LISTS-1:0] pop_ready;
  logic             from_recycle;
  logic [LISTS-1:0] from_list;
  logic             from_init;
  logic             take;

  for (genvar i = 0; i < LISTS; i++) begin : g_pop_ready
    assign pop_ready[i] = nonempty[i] && (single[i] || known[i] >= 2'd2);
  end

  // Take from the longer list when both are ready, so that both stay long
  // enough to be walked together. One list alone gives a node every other
  // cycle.
  logic shorter_list;

  assign from_recycle = recycle_any;
  assign from_list[0] = !from_recycle && pop_ready[0] && (shorter_list || !pop_ready[1]);
  assign from_list[1] = !from_recycle && pop_ready[1] && (!shorter_list || !pop_ready[0]);
  assign from_init    = !from_recycle && pop_ready == '0 && !init_done;

  assign alloc_valid = from_recycle || pop_ready != '0 || !init_done;
  assign pool_empty  = !from_recycle && nonempty == '0 && init_done;
  assign take        = alloc_take && alloc_valid;

  always_comb begin
    if (from_recycle)      alloc_node = top_read[top[1:0]];
    else if (from_list[0]) alloc_node = head[0];
    else if (from_list[1]) alloc_node = head[1];
    else                   alloc_node = init_next[NODE_W-1:0];
  end

  // Port B choices, registered from the next state below
  // Their addresses are formed a cycle ahead, so that the store's port B
  // address sees registers and the chase's request only.
  logic [LISTS-1:0]  fetch_need;
  logic              fetch_list;
  logic              force_spill;
  logic              starving_fetch;
  logic [NODE_W-1:0] spill_first;
  logic [NODE_W-1:0] spill_second;
  logic [NODE_W-1:0] fetch_target;

  // Share port B between spills, fetches and chase reads
  logic want_spill;
  logic spill_on_a;
  logic spill_on_b;

  assign want_spill = level >= (PTR_W + 1)'(SPILL_LEVEL);

  // A full recycle buffer takes port B from the chase, because grant frees
  // stop only when the chase reads stop. Port A spills whenever enqueue leaves it.
  // A held port B is re-reading a link that was followed before its correction.
  assign spill_on_a = want_spill && !link_a_busy;

  always_comb begin
    spill_on_b = 1'b0;
    fetch_en   = 1'b0;
    chase_gnt  = 1'b0;
    if (port_b_hold) begin
      spill_on_b = 1'b0;
    end else if (force_spill) begin
      spill_on_b = 1'b1;
    end else if (starving_fetch) begin
      fetch_en = 1'b1;
    end else if (chase_req) begin
      chase_gnt = 1'b1;
    end else if (fetch_need != '0) begin
      fetch_en = 1'b1;
    end else begin
      spill_on_b = want_spill && link_a_busy;
    end
  end

  // Drop a fetch that followed a raw link with a nonzero syndrome, unread
  // and ungraded, because it may have read any node
  assign fetch_check  = fetch_en && !(fetch_spec && fetch_error);
  assign port_b_claim = force_spill || starving_fetch;

  // Spill the oldest entry on port B and the next one on port A when both
  // ports write. The shorter list is compared a cycle late, which only
  // balances the lists and keeps the length compare off the link column's
  // write data.
  logic       target_a;
  logic       target_b;
  logic [1:0] spill_count;

  assign target_a     = force_spill ? 1'b0 : shorter_list;
  assign target_b     = force_spill ? 1'b1 : shorter_list;
  assign spill_count  = 2'(spill_on_a) + 2'(spill_on_b);

  assign push_a_en   = spill_on_a;
  assign push_a_node = spill_on_b ? spill_second : spill_first;
  assign push_a_next = head[target_a];
  assign push_b_en   = spill_on_b;
  assign push_b_node = spill_first;
  assign push_b_next = head[target_b];

  // Update the recycle pointers
  logic           recycle_pop;
  logic [1:0]     push_count;
  logic [PTR_W:0] level_kept;

  assign recycle_pop = alloc_take && from_recycle;
  assign push_count  = 2'(free_a_en) + 2'(free_b_en) + 2'(free_c_en);
  assign level_kept  = level - (PTR_W + 1)'(spill_count) + (PTR_W + 1)'(push_count);

  // Form both pointer outcomes ahead of the late allocation, and keep them as
  // nets of their own so that synthesis cannot share one adder behind the pop
  (* keep *) logic [PTR_W-1:0] newest_stay;
  (* keep *) logic [PTR_W-1:0] newest_pop;
  (* keep *) logic [PTR_W:0]   level_pop;

  assign newest_stay = newest + PTR_W'(push_count);
  assign newest_pop  = top + PTR_W'(push_count);
  assign level_pop   = level_kept - (PTR_W + 1)'(1);

  logic [PTR_W-1:0] oldest_next;
  logic [PTR_W:0]   level_next;
  logic             filled_next;

  assign oldest_next = oldest + PTR_W'(spill_count);
  assign level_next  = recycle_pop ? level_pop : level_kept;

  always_ff @(posedge clk) begin
    if (clear) begin
      oldest      <= '0;
      newest      <= '0;
      level       <= '0;
      recycle_any <= 1'b0;
    end else begin
      oldest      <= oldest_next;
      newest      <= recycle_pop ? newest_pop : newest_stay;
      level       <= level_next;
      recycle_any <= filled_next;
    end
  end

  // Keep the recycle buffer in four banks of distributed RAM by the low
  // pointer bits. The three frees of a cycle land on consecutive entries, so
  // every bank takes at most one of them through its single write port.
  if (RECYCLE_DEPTH < 2 * BANKS || RECYCLE_DEPTH != 1 << PTR_W) begin : g_depth_check
    $error("free_list: the banked recycle buffer needs a power-of-two RECYCLE_DEPTH of 8 or more");
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    logic [1:0]        above_newest;
    logic [1:0]        above_oldest;
    logic [WORD_W-1:0] write_word;
    logic [WORD_W-1:0] window_word;
    logic              write_en;
    logic [NODE_W-1:0] write_node;

    // Address this bank's entry among the four from the newest and the oldest
    // Only a pop writes the entry below the newest, so the write address is
    // the same with and without the pop and comes from registers.
    assign above_newest = 2'(j) - newest[1:0];
    assign above_oldest = 2'(j) - oldest[1:0];
    assign write_word   = above_newest == 2'd3 ? top[PTR_W-1:2]
                                               : WORD_W'((newest + PTR_W'(above_newest)) >> 2);
    assign window_word  = WORD_W'((oldest + PTR_W'(above_oldest)) >> 2);

    // Pick the free that lands in this bank both with and without a pop,
    // and choose by the pop last, because the allocation decides it late.
    // The keep stops the mapping from moving the pop back into the picks.
    (* keep *) logic              stay_en;
    (* keep *) logic              pop_en;
    (* keep *) logic [NODE_W-1:0] stay_node;
    (* keep *) logic [NODE_W-1:0] pop_node;

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
      logic [1:0] offset;
      logic       take_a;
      logic       take_b;
      logic       take_c;

      assign offset = 2'(j) - newest[1:0] + 2'(outcome);
      assign take_a = free_a_en && offset == 2'd0;
      assign take_b = free_b_en && offset == 2'(free_a_en);
      assign take_c = free_c_en && offset == 2'(free_a_en) + 2'(free_b_en);

      if (outcome == 0) begin : g_stay
        assign stay_en   = take_a || take_b || take_c;
        assign stay_node = take_a ? free_a_node : take_b ? free_b_node : free_c_node;
      end else begin : g_pop
        assign pop_en   = take_a || take_b || take_c;
        assign pop_node = take_a ? free_a_node : take_b ? free_b_node : free_c_node;
      end
    end

    assign write_en   = recycle_pop ? pop_en : stay_en;
    assign write_node = recycle_pop ? pop_node : stay_node;

    (* ram_style = "distributed" *)
    logic [NODE_W-1:0] word [WORDS];

    always_ff @(posedge clk) begin
      if (write_en) word[write_word] <= write_node;
    end

    assign top_read[j]    = word[top[PTR_W-1:2]];
    assign window_read[j] = word[window_word];
  end

  // Update each list
  // A push puts its node ahead of the held ones and the deepest may fall out.
  // A pop moves the held nodes up one. A landed link is held behind the
  // deepest node when it is that node's link and there is room.
  logic [NODE_W-1:0] ahead_next    [LISTS][AHEAD];
  logic [1:0]        known_next    [LISTS];
  logic [LISTS-1:0]  nonempty_next;
  logic [LISTS-1:0]  single_next;

  for (genvar i = 0; i < LISTS; i++) begin : g_list
    logic              push_here;
    logic [NODE_W-1:0] push_node;
    logic              pop_here;
    logic              fetch_hit;
    logic              two_left;

    assign push_here = (spill_on_a && target_a == i) || (spill_on_b && target_b == i);
    assign push_node = (spill_on_a && target_a == i) ? push_a_node : push_b_node;
    assign pop_here  = take && from_list[i];
    assign fetch_hit = fetch_landed && fetch_landed_list == i && known[i] != 2'd0
                       && known[i] != 2'(AHEAD) && beyond_one[i]
                       && fetch_landed_node == deepest[i];
    assign two_left  = length[i] == 2;

    always_comb begin
      for (int slot = 0; slot < AHEAD; slot++) ahead_next[i][slot] = ahead[i][slot];
      known_next[i]    = known[i];
      nonempty_next[i] = nonempty[i];
      single_next[i]   = single[i];
      if (push_here) begin
        ahead_next[i][0] = push_node;
        for (int slot = 1; slot < AHEAD; slot++) ahead_next[i][slot] = ahead[i][slot - 1];
        known_next[i]    = !nonempty[i] ? 2'd1 : known[i] == 2'(AHEAD) ? known[i] : known[i] + 2'd1;
        nonempty_next[i] = 1'b1;
        single_next[i]   = !nonempty[i];
      end else if (pop_here) begin
        // Land a link in a pop cycle only behind two held nodes, because a
        // pop needs two unless it takes the last node
        for (int slot = 0; slot < AHEAD - 1; slot++) ahead_next[i][slot] = ahead[i][slot + 1];
        if (fetch_hit) ahead_next[i][1] = fetch_link;
        known_next[i]    = fetch_hit ? 2'd2 : known[i] - 2'd1;
        nonempty_next[i] = !single[i];
        single_next[i]   = two_left;
      end else if (fetch_hit) begin
        for (int slot = 1; slot < AHEAD; slot++) begin
          if (2'(slot) == known[i]) ahead_next[i][slot] = fetch_link;
        end
        known_next[i] = known[i] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        length[i]   <= '0;
        nonempty[i] <= 1'b0;
        single[i]   <= 1'b0;
        known[i]    <= '0;
      end else begin
        nonempty[i] <= nonempty_next[i];
        single[i]   <= single_next[i];
        known[i]    <= known_next[i];
        // Step the length through one adder
        if (push_here || pop_here) begin
          length[i] <= length[i] + (push_here ? (NODE_W + 1)'(1) : '1);
        end
      end
      for (int slot = 0; slot < AHEAD; slot++) ahead[i][slot] <= ahead_next[i][slot];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!clear) begin
        assert (!(pop_here && fetch_hit) || known[i] == 2'd2)
          else $error("free_list: list %0d lands a link in a pop with %0d nodes held", i, known[i]);
      end
    end
`endif
  end

  // Compare the list lengths for the next cycle's spills
  always_ff @(posedge clk) begin
    if (clear) shorter_list <= 1'b0;
    else       shorter_list <= length[1] < length[0];
  end

  // Track the fetch and the initialization counter
  logic [NODE_W:0] init_next_next;

  assign init_next_next = init_next + (NODE_W + 1)'(take && from_init);

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_pending <= 1'b0;
      fetch_landed  <= 1'b0;
      init_next     <= '0;
    end else begin
      fetch_pending <= fetch_check;
      fetch_landed  <= fetch_pending;
      init_next     <= init_next_next;
    end
    fetch_pending_list <= fetch_list;
    fetch_pending_node <= fetch_target;
    fetch_landed_list  <= fetch_pending_list;
    fetch_landed_node  <= fetch_pending_node;
  end

  // Form the port B choices of the next cycle
  // The spill candidates are read before this cycle's frees are written. They
  // are still right when used, because port B spills only from four entries
  // on and both ports only from eight, and the three frees of one cycle land
  // above the oldest entry of four and the two oldest of five.
  if (SPILL_LEVEL < 4 || FORCE_LEVEL < 5) begin : g_level_check
    $error("free_list: spill candidates need SPILL_LEVEL of 4 and FORCE_LEVEL of 5 or more");
  end

  // Compare the level of the next cycle with the forced-spill and empty
  // marks from the registered level and a count of this cycle's moves,
  // instead of through the level's adders behind the late frees. The count
  // is the frees plus the spills and the pop not made, which is the change
  // in level plus 3.
  logic [5:0] moves;
  logic [6:0] force_at;
  logic [6:0] filled_at;
  logic       force_next;

  assign moves = {free_a_en, free_b_en, free_c_en, !spill_on_a, !spill_on_b, !recycle_pop};

  for (genvar count = 0; count < 7; count++) begin : g_level_marks
    assign force_at[count]  = 32'(level) + 32'(count) >= 32'(FORCE_LEVEL + 3);
    assign filled_at[count] = 32'(level) + 32'(count) >= 32'(1 + 3);
  end

  always_comb begin
    force_next  = 1'b0;
    filled_next = 1'b0;
    for (int pattern = 0; pattern < 64; pattern++) begin
      if (moves == 6'(pattern)) begin
        force_next  = force_at[$countones(pattern)];
        filled_next = filled_at[$countones(pattern)];
      end
    end
  end

  // Choose the next fetch of each list from registers
  // A list follows the raw link of its fetch in the RAM straight away, so
  // each list walks one node every two cycles and the two lists together one
  // a cycle. Otherwise a list reads the link of its deepest held node once
  // nothing is in flight for it. Either needs a node beyond the deepest held
  // one. The follow counts on a pop before its word lands, and a landed link
  // with no room is dropped.
  logic [LISTS-1:0] follow_next;
  logic [LISTS-1:0] plain_next;
  logic [LISTS-1:0] fetch_need_next;
  logic [LISTS-1:0] pop_ready_next;
  logic             starving_next;
  logic             fetch_list_next;
  logic             in_flight [LISTS];

  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      in_flight[i]       = (fetch_en && fetch_list == 1'(i))
                           || (fetch_pending && fetch_pending_list == 1'(i))
                           || (fetch_landed && fetch_landed_list == 1'(i));
      follow_next[i]     = fetch_pending && fetch_pending_list == 1'(i)
                           && known[i] != 2'(AHEAD) && beyond_two[i];
      plain_next[i]      = known[i] != 2'd0 && known[i] != 2'(AHEAD) && beyond_one[i]
                           && !in_flight[i];
      fetch_need_next[i] = follow_next[i] || plain_next[i];
      pop_ready_next[i]  = nonempty_next[i] && (single_next[i] || known_next[i] >= 2'd2);
    end
    starving_next   = !filled_next && pop_ready_next == '0 && init_next_next[NODE_W]
                      && nonempty_next != '0;
    fetch_list_next = follow_next != '0 ? fetch_pending_list : !plain_next[0];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_need     <= '0;
      fetch_spec     <= 1'b0;
      force_spill    <= 1'b0;
      starving_fetch <= 1'b0;
    end else begin
      fetch_need     <= fetch_need_next;
      fetch_spec     <= follow_next != '0;
      force_spill    <= force_next;
      starving_fetch <= starving_next && fetch_need_next != '0;
    end
    fetch_list   <= fetch_list_next;
    spill_first  <= window_read[oldest_next[1:0]];
    spill_second <= window_read[oldest_next[1:0] + 2'd1];
    if (follow_next != '0)      fetch_target <= fetch_raw;
    else if (plain_next != '0)  fetch_target <= deepest[fetch_list_next];
    else                        fetch_target <= window_read[oldest_next[1:0]];
  end

  // Let a forced spill override the fetch from registers, so that the level
  // compare stays out of the address formed ahead
  assign port_b_node = force_spill ? spill_first : fetch_target;

  // Count free nodes
  assign free_count = (NODE_W + 1)'(level) + length[0] + length[1]
                      + ((NODE_W + 1)'(NUM_NODES) - init_next);

`ifndef SYNTHESIS
  // Check the recycle buffer bound, the held nodes and the port B choices
  // formed a cycle ahead
  logic [NODE_W-1:0] recycle [RECYCLE_DEPTH];

  for (genvar k = 0; k < RECYCLE_DEPTH; k++) begin : g_recycle_view
    assign recycle[k] = g_bank[k % BANKS].word[k / BANKS];
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (force_next == (level_next >= (PTR_W + 1)'(FORCE_LEVEL))
              && filled_next == (level_next != '0))
        else $error("free_list: level marks of the next cycle out of step at level %0d", level);
      assert (force_spill == (level >= (PTR_W + 1)'(FORCE_LEVEL))
              && starving_fetch == (!alloc_valid && !pool_empty && fetch_need != '0))
        else $error("free_list: registered port B flags out of step");
      assert (!push_b_en || push_b_node == recycle[oldest])
        else $error("free_list: port B spills node %0d, oldest is %0d", push_b_node, recycle[oldest]);
      assert (!push_a_en || push_a_node == recycle[oldest + PTR_W'(spill_on_b)])
        else $error("free_list: port A spills node %0d out of order", push_a_node);
      assert (!push_b_en || port_b_node == push_b_node)
        else $error("free_list: port B spill address %0d formed ahead is stale", port_b_node);
      assert (!fetch_en || fetch_spec || port_b_node == deepest[fetch_list])
        else $error("free_list: port B fetch address %0d is not the deepest held node of list %0d",
                    port_b_node, fetch_list);
      assert (!fetch_check || !fetch_spec
              || (fetch_landed && fetch_landed_list == fetch_list && port_b_node == fetch_link))
        else $error("free_list: followed raw link %0d differs from the corrected link %0d",
                    port_b_node, fetch_link);
      assert (32'(level) + 32'(push_count) <= 32'(RECYCLE_DEPTH) + 32'(recycle_pop)
                                              + 32'(spill_count))
        else $error("free_list: recycle buffer overflow at level %0d", level);
      assert (recycle_any == (level != '0))
        else $error("free_list: recycle flag out of step");
      for (int i = 0; i < LISTS; i++) begin
        assert (nonempty[i] == (length[i] != '0) && single[i] == (length[i] == 1)
                && (known[i] != '0) == nonempty[i] && (NODE_W + 1)'(known[i]) <= length[i])
          else $error("free_list: length flags of list %0d out of step", i);
      end
    end
  end
`endif

endmodule
