// Successor chase and return buffer
module chase
  import olt_pkg::*;
#(
  parameter int CONTEXTS  = 4,
  parameter int CONTEXT_W = $clog2(CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  // Read credit from the write-back stage
  input  logic                 req_valid,
  input  logic [LLID_W-1:0]    req_llid,
  input  logic [CNT_W-1:0]     req_queued,
  input  logic [1:0]           req_cached,
  input  logic [2:0]           req_limit,
  input  logic                 req_past_cache,
  input  logic                 req_ahead,
  output logic                 ahead_full,
  input  logic                 req_next_valid,
  input  logic [NODE_W-1:0]    req_chain,
  input  logic [NODE_W-1:0]    req_tail,

  // Returned descriptors for the execute stage
  input  logic [LLID_W-1:0]    look_llid,
  input  logic                 look_ahead,
  output logic [2:0]           look_count,
  output logic [QNT_W-1:0]     look_quanta [2],
  output logic [NODE_W-1:0]    look_node [2],
  output logic [NODE_W-1:0]    look_link [2],
  output logic                 look_trusted [2],
  output logic [CONTEXT_W-1:0] look_context,
  output logic                 look_held,
  output logic [2:0]           look_load,
  output logic                 context_free,
  input  logic [1:0]           take,
  input  logic [CONTEXT_W-1:0] take_context,

  // Merge slot requests
  output logic                 merge_valid,
  output logic [LLID_W-1:0]    merge_llid,
  input  logic                 merge_taken,

  // Store read port
  output logic                 rd_req,
  output logic                 rd_follow,
  output logic [NODE_W-1:0]    rd_node,
  input  logic                 rd_gnt,
  input  logic                 rd_valid,
  input  logic [NODE_W-1:0]    rd_ret_node,
  // The corrected descriptor only serves the LLID check in simulation
  /* verilator lint_off UNUSEDSIGNAL */
  input  node_t                rd_desc,
  input  logic [QNT_W+secded_parity(QNT_W)-1:0] rd_quanta_code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NODE_W-1:0]    rd_link
);

  localparam int DEPTH        = 4;
  localparam int POSITION_W   = $clog2(DEPTH);
  localparam int MERGE_STAGES = 3;

  typedef logic [CONTEXT_W-1:0]  index_t;
  typedef logic [POSITION_W-1:0] position_t;

  // Step around the contexts, whose count need not be a power of two
  function automatic index_t after(input index_t origin, input int step);
    int sum;
    sum = int'(origin) + step;
    return index_t'(sum >= CONTEXTS ? sum - CONTEXTS : sum);
  endfunction

  function automatic index_t distance(input index_t origin, input index_t target);
    return index_t'(target >= origin ? int'(target) - int'(origin)
                                     : int'(target) + CONTEXTS - int'(origin));
  endfunction

  // Context state
  logic              bound          [CONTEXTS];
  logic [LLID_W-1:0] owner          [CONTEXTS];
  logic [2:0]        count          [CONTEXTS];
  position_t         head           [CONTEXTS];
  logic [2:0]        credit         [CONTEXTS];
  logic              tail_bound     [CONTEXTS];
  logic              reading        [CONTEXTS];
  logic              read_link_only [CONTEXTS];
  logic              read_final     [CONTEXTS];
  logic              addr_valid     [CONTEXTS];
  logic [NODE_W-1:0] addr           [CONTEXTS];
  logic              link_only_next [CONTEXTS];
  logic              merge_tried    [CONTEXTS];
  logic              ahead          [CONTEXTS];
  index_t            read_turn;
  index_t            merge_turn;

  // At most one read is in flight, because a read returns in the cycle after
  // its grant, or two cycles after it with port B held in between. A returned
  // descriptor lands in its context's entries one cycle after the return.
  logic       busy     [CONTEXTS];
  logic [2:0] pending  [CONTEXTS];
  logic       returned [CONTEXTS];
  logic       landing  [CONTEXTS];
  logic       ready    [CONTEXTS];

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      busy[k]     = count[k] != '0 || credit[k] != '0 || reading[k] || link_only_next[k]
                    || landing[k];
      pending[k]  = credit[k] + 3'(reading[k] && !read_link_only[k]);
      returned[k] = rd_valid && reading[k];
    end
  end

  // Register a returned descriptor raw
  // Its quanta are corrected in the landing cycle, before the entries take
  // them, because the RAM's clock-to-out, the correction and the route to the
  // entries left too little of one cycle. The link is not delayed, so a chain
  // still reads one node a cycle. Until it lands, the descriptor is counted in
  // its context's load and keeps the context busy.
  logic [QNT_W+secded_parity(QNT_W)-1:0] arrival_code;
  logic [NODE_W-1:0] arrival_node;
  logic              arrival_trusted;
  logic [LLID_W-1:0] arrival_llid;
  logic [QNT_W-1:0]  arrival_quanta;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (rst || clear) landing[k] <= 1'b0;
      else              landing[k] <= returned[k] && !read_link_only[k];
      if (reading[k]) arrival_trusted <= !read_final[k];
    end
    arrival_code <= rd_quanta_code;
    arrival_node <= rd_ret_node;
    arrival_llid <= rd_desc.llid;
  end

  desc_store_fix #(.DATA_W(QNT_W)) u_quanta_fix (
    .code (arrival_code),
    .data (arrival_quanta)
  );

  // Pick one read a cycle
  // A returned link goes to the store as the next read address, so a chain
  // reads one node a cycle. Whether the read in flight will chain is known a
  // cycle ahead, which keeps the decision off the path from the link to the
  // address. The other contexts take turns.
  logic   follow_ready;
  logic   follow_hot [CONTEXTS];
  logic   chain;
  logic   start;
  index_t start_index;
  logic   start_hot [CONTEXTS];
  logic   claim       [CONTEXTS];
  logic   claim_spend [CONTEXTS];
  logic   issued      [CONTEXTS];
  logic   issue_link_only;

  always_comb begin
    chain = rd_valid && follow_ready;

    start       = 1'b0;
    start_index = '0;
    for (int step = CONTEXTS - 1; step >= 0; step--) begin
      index_t k;
      k = after(read_turn, step);
      if (ready[k]) begin
        start       = 1'b1;
        start_index = k;
      end
    end

    rd_req          = chain || start;
    rd_follow       = chain;
    rd_node         = addr[start_index];
    issue_link_only = !chain && link_only_next[start_index];
  end

  // Mark the context that issues if granted one-hot, apart from the encoded
  // pick. The store's grant arrives late, so each next state below is formed
  // for both answers and the grant only picks one.
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      start_hot[k] = ready[k];
      for (int m = 0; m < CONTEXTS; m++) begin
        if (ready[m] && distance(read_turn, index_t'(m)) < distance(read_turn, index_t'(k))) start_hot[k] = 1'b0;
      end
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      claim[k]       = chain ? follow_hot[k] : start_hot[k];
      claim_spend[k] = chain ? follow_hot[k] : start_hot[k] && !link_only_next[k];
      issued[k]      = rd_gnt && claim[k];
    end
  end

  // Move each head past what is taken
  position_t head_next [CONTEXTS];

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      head_next[k] = head[k] + (take_context == index_t'(k) ? position_t'(take) : '0);
      if (rst || clear) head_next[k] = '0;
    end
  end

  // A context that the registered credit allocates in the cycle of the early
  // lookup is missed by it, so that credit is looked up beside it
  logic       look_fresh;
  logic [2:0] look_fresh_room;

  // Look up the execute stage's LLID a cycle early
  // A context bound in between has nothing returned yet, and one taken over
  // in between has nothing to merge, so the early answer is safe.
  logic       look_hit;
  index_t     look_index;
  position_t  look_head;
  logic [1:0] taken_ahead;

  always_ff @(posedge clk) begin
    logic   hit;
    index_t index;

    hit   = 1'b0;
    index = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (bound[k] && owner[k] == look_llid) begin
        hit   = 1'b1;
        index = index_t'(k);
      end
    end
    look_hit   <= hit;
    look_index <= index;
    look_head  <= head_next[index];
  end

  // Mark the entries that have a successor in their context
  logic [DEPTH-1:0] followed [CONTEXTS];

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int p = 0; p < DEPTH; p++) followed[k][p] = 3'(p + 1) < count[k];
    end
  end

  // Keep the returned entries in distributed RAM
  // Each context owns a ring of DEPTH entries from its head, so a take moves
  // only the head and a landed descriptor is written once, at head plus
  // count. Entries at or past the count are stale, so the look outputs are
  // defined only below look_count.
  logic [QNT_W:0]                  entry_quanta [CONTEXTS*DEPTH];
  logic [NODE_W-1:0]               entry_node   [CONTEXTS*DEPTH];
  logic [CONTEXT_W+POSITION_W-1:0] look_at      [3];
  logic [NODE_W-1:0]               seen_node    [3];

  // Look past what the write-back stage takes a cycle late
  always_comb begin
    taken_ahead  = look_ahead ? take : 2'd0;
    look_context = look_index;
    look_held    = (look_hit && busy[look_index]) || look_fresh;
    context_free = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) if (!busy[k]) context_free = 1'b1;
    look_count = (look_hit && bound[look_index]) ? count[look_index] - 3'(taken_ahead) : '0;
    for (int j = 0; j < 3; j++) begin
      position_t at;

      at           = look_head + position_t'(j) + position_t'(taken_ahead);
      look_at[j]   = {look_index, at};
      seen_node[j] = entry_node[look_at[j]];
    end
    for (int j = 0; j < 2; j++) begin
      {look_quanta[j], look_trusted[j]} = entry_quanta[look_at[j]];
      look_node[j]                      = seen_node[j];

      // Take a trusted link from the node read after it, from the landing
      // node, or from the next address while that read is still out. The
      // entries keep no link, so the returned link drives only the address
      // registers.
      look_link[j] = followed[look_index][j + int'(taken_ahead)] ? seen_node[j+1]
                     : landing[look_index] ? arrival_node : addr[look_index];
    end
  end

  // Register the credit request
  // The request is sized a cycle after the write-back stage. By then that
  // stage's merged descriptors have left the context and sit in the cached
  // count, so nothing is counted twice.
  logic              credit_valid;
  logic [LLID_W-1:0] credit_llid;
  logic [2:0]        credit_room;
  logic              credit_reaches_tail;
  logic              credit_tail_only;
  logic              credit_next_valid;
  logic [NODE_W-1:0] credit_chain;
  logic [NODE_W-1:0] credit_tail;
  logic              credit_ahead;
  logic              credit_seen;
  index_t            credit_seen_index;
  logic              credit_repeat;
  logic              allocated_last;
  index_t            allocated_index;
  logic              allocated_hot [CONTEXTS];

  // Look up the request's context as it is registered
  logic   request_found;
  index_t request_index;

  always_comb begin
    request_found = 1'b0;
    request_index = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (bound[k] && owner[k] == req_llid) begin
        request_found = 1'b1;
        request_index = index_t'(k);
      end
    end
  end

  // Size the request against the cached descriptors alone
  // With q queued, a limit l and c cached, the room is min(q, l) - c, and a
  // read reaches the tail exactly when q <= l. The room is found for every
  // limit and picked by the late limit, or by the cache count for a request
  // that fills the context past the cache (l = c + 4). Such a request uses
  // that limit only with more than six queued, so its reads never reach the
  // tail, where every later descriptor would wait for the holder's link. The
  // context's own load is taken off in the next cycle, so that cycle only
  // compares and subtracts 3 bits.
  logic       request_few;
  logic [2:0] request_small;
  logic [2:0] request_room;

  always_comb begin
    logic       few_at   [8];
    logic [2:0] small_at [8];
    logic [2:0] room_at  [8];
    logic [2:0] past;
    logic       use_past;

    for (int l = 0; l < 8; l++) begin
      few_at[l]   = req_queued <= CNT_W'(l);
      small_at[l] = few_at[l] ? req_queued[2:0] : 3'(l);
      room_at[l]  = small_at[l] > 3'(req_cached) ? small_at[l] - 3'(req_cached) : 3'd0;
    end
    past     = 3'd4 + 3'(req_cached);
    use_past = req_past_cache && !few_at[6];
    request_few   = use_past ? few_at[past] : few_at[req_limit];
    request_small = use_past ? small_at[past] : small_at[req_limit];
    request_room  = use_past ? room_at[past] : room_at[req_limit];
  end

  always_ff @(posedge clk) begin
    if (rst || clear) credit_valid <= 1'b0;
    else              credit_valid <= req_valid && request_room != '0;
    credit_seen         <= request_found;
    credit_seen_index   <= request_index;
    credit_repeat       <= req_llid == credit_llid;
    credit_llid         <= req_llid;
    credit_room         <= request_room;
    credit_reaches_tail <= request_few;
    credit_tail_only    <= request_few && request_room == 3'd1;
    credit_next_valid   <= req_next_valid;
    credit_chain        <= req_chain;
    credit_tail         <= req_tail;
    credit_ahead        <= req_ahead;
  end

  // Keep each context's load, its returned descriptors plus its reads still
  // due, as a register of its own, so the credit need not add it up
  logic [2:0] load [CONTEXTS];

  always_ff @(posedge clk) begin
    if (rst || clear) look_fresh <= 1'b0;
    else              look_fresh <= credit_valid && credit_llid == look_llid;
    look_fresh_room <= credit_room;
  end

  // Report the looked-up context's load past what the pass ahead takes
  assign look_load = (look_hit && bound[look_index]) ? load[look_index] - 3'(taken_ahead)
                     : look_fresh ? look_fresh_room : '0;

  // Size the read credit
  // Each context's grant and target flags are found in parallel and picked
  // late. A request whose room is zero grants nothing and is dropped as it is
  // registered.
  logic       credit_found;
  index_t     credit_index;
  logic       credit_active;
  logic       selected   [CONTEXTS];
  logic [2:0] room_left  [CONTEXTS];
  logic       extended   [CONTEXTS];
  logic       allocated  [CONTEXTS];
  logic       allocate;

  // Count the contexts held for reads ahead of a visit
  // An LLID that reads ahead waits outside the current round or outside the
  // offer slots, so it cannot free its context by itself. The write-back
  // stage refuses a request to read ahead once three are held, counting the
  // credit registered in this cycle, so two contexts are left for the LLIDs
  // that grant.
  always_comb begin
    logic [2:0] held_ahead;

    held_ahead = 3'(credit_valid && credit_ahead);
    for (int k = 0; k < CONTEXTS; k++) held_ahead = held_ahead + 3'(ahead[k] && busy[k]);
    ahead_full = held_ahead >= 3'd3;
  end

  always_comb begin
    logic earlier_busy;
    logic seen [CONTEXTS];

    // Correct the early lookup for the allocation made since
    if (credit_repeat && allocated_last) begin
      credit_found = 1'b1;
      credit_index = allocated_index;
    end else begin
      credit_found = credit_seen && !(allocated_last && allocated_index == credit_seen_index);
      credit_index = credit_seen_index;
    end

    // Select the found context from one-hot registers
    for (int k = 0; k < CONTEXTS; k++) begin
      seen[k]     = credit_seen && credit_seen_index == index_t'(k);
      selected[k] = (credit_repeat && allocated_last) ? allocated_hot[k]
                                                      : seen[k] && !allocated_hot[k];
    end

    // Extend the found context while it is busy. Otherwise allocate it again,
    // or the lowest free context for an LLID without one.
    credit_active = 1'b0;
    allocate      = 1'b0;
    earlier_busy  = 1'b1;
    for (int k = 0; k < CONTEXTS; k++) begin
      room_left[k] = credit_room > load[k] ? credit_room - load[k] : 3'd0;
      extended[k]  = credit_valid && selected[k] && busy[k] && credit_room > load[k]
                     && !tail_bound[k];
      allocated[k] = credit_valid && (credit_found ? selected[k] && !busy[k]
                                                   : !busy[k] && earlier_busy);
      if (selected[k] && busy[k]) credit_active = 1'b1;
      if (allocated[k])           allocate = 1'b1;
      if (!busy[k])               earlier_busy = 1'b0;
    end
  end

  // Offer a merge slot for a context whose reads have all returned
  // The request is registered, so it can be a cycle stale. A stale merge finds
  // nothing to take, or takes what the LLID would have taken at its next offer.
  // The next pick is formed both for a slot taken and for one left, and
  // merge_taken only chooses between them at the registers, because it comes
  // from the scheduler's offer through the pass choice late in the cycle.
  logic              merge_flight_valid [MERGE_STAGES];
  index_t            merge_flight       [MERGE_STAGES];
  index_t            merge_index;
  logic              merge_found        [2];
  index_t            merge_pick         [2];
  logic              merge_taken_now;

  always_comb begin
    logic eligible [2][CONTEXTS];

    for (int k = 0; k < CONTEXTS; k++) begin
      eligible[0][k] = bound[k] && count[k] != '0 && credit[k] == '0 && !reading[k]
                       && !landing[k] && !link_only_next[k] && !merge_tried[k];
      for (int s = 0; s < MERGE_STAGES; s++) begin
        if (merge_flight_valid[s] && merge_flight[s] == index_t'(k)) eligible[0][k] = 1'b0;
      end
      eligible[1][k] = eligible[0][k] && !(merge_valid && merge_index == index_t'(k));
    end

    for (int t = 0; t < 2; t++) begin
      merge_found[t] = 1'b0;
      merge_pick[t]  = '0;
      for (int step = CONTEXTS - 1; step >= 0; step--) begin
        index_t k;
        k = after(merge_turn, step);
        if (eligible[t][k]) begin
          merge_found[t] = 1'b1;
          merge_pick[t]  = k;
        end
      end
    end
  end

  assign merge_taken_now = merge_valid && merge_taken;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      merge_valid <= 1'b0;
      merge_turn  <= '0;
      for (int s = 0; s < MERGE_STAGES; s++) merge_flight_valid[s] <= 1'b0;
    end else begin
      merge_valid <= merge_found[merge_taken_now];
      if (merge_found[merge_taken_now]) merge_turn <= after(merge_pick[merge_taken_now], 1);
      merge_flight_valid[0] <= merge_taken_now;
      for (int s = 1; s < MERGE_STAGES; s++) merge_flight_valid[s] <= merge_flight_valid[s-1];
    end
    merge_index     <= merge_pick[merge_taken_now];
    merge_llid      <= merge_taken_now ? owner[merge_pick[1]] : owner[merge_pick[0]];
    merge_flight[0] <= merge_index;
    for (int s = 1; s < MERGE_STAGES; s++) merge_flight[s] <= merge_flight[s-1];
  end

  // Find the next read state and credit of each context
  logic       next_reading    [CONTEXTS];
  logic [2:0] next_credit     [CONTEXTS];
  logic       next_addr_valid [CONTEXTS];
  logic       next_link_only  [CONTEXTS];

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      logic [2:0] kept_credit;

      kept_credit     = credit[k] + (extended[k] ? room_left[k] : 3'd0);
      next_reading[k] = issued[k] || (reading[k] && !returned[k]);
      if (allocated[k])
        next_credit[k] = credit_room;
      else
        next_credit[k] = kept_credit - 3'(rd_gnt && claim_spend[k]);

      next_addr_valid[k] = addr_valid[k];
      next_link_only[k]  = link_only_next[k];
      if (allocated[k]) begin
        next_addr_valid[k] = 1'b1;
        next_link_only[k]  = !credit_next_valid && !credit_tail_only;
      end else if (issued[k]) begin
        next_addr_valid[k] = 1'b0;
        next_link_only[k]  = 1'b0;
      end else if (returned[k]) begin
        next_addr_valid[k] = !read_final[k];
      end
    end
  end

  // Find the ready and follow flags for a refused and a granted read
  // A context that issues is reading next, and an allocated one is idle, so
  // it reads next. Whether the credit stays nonzero is found apart from its
  // value, from the grant and target flags.
  (* keep *) logic [CONTEXTS-1:0] ready_refused;
  (* keep *) logic [CONTEXTS-1:0] ready_granted;
  (* keep *) logic                follow_refused;
  (* keep *) logic                follow_granted;

  always_comb begin
    follow_refused = 1'b0;
    follow_granted = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      logic still_reading;
      logic left_refused;
      logic left_granted;

      still_reading    = reading[k] && !returned[k];
      left_refused     = allocated[k] || extended[k] || credit[k] != '0;
      left_granted     = allocated[k] || extended[k]
                         || credit[k] != 3'(claim_spend[k]);
      ready_refused[k] = allocated[k]
                         || (!still_reading && (returned[k] ? !read_final[k] : addr_valid[k])
                             && (left_refused || link_only_next[k]));
      ready_granted[k] = claim[k] ? allocated[k] : ready_refused[k];
      if (still_reading && left_refused) follow_refused = 1'b1;
      if (claim[k] ? left_granted : still_reading && left_refused) follow_granted = 1'b1;
    end
  end

  // Register which contexts can start a read
  // The flag is found from the next state, so the read pick and its address
  // start from flops and the store's port B address settles earlier.
  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (rst || clear) ready[k] <= 1'b0;
      else              ready[k] <= rd_gnt ? ready_granted[k] : ready_refused[k];
    end
  end

  // Keep the last allocation for the next lookup
  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (rst || clear) allocated_hot[k] <= 1'b0;
      else              allocated_hot[k] <= allocated[k];
      if (allocated[k]) allocated_index <= index_t'(k);
    end
  end

  // Mark the read in flight that will chain when it returns
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      follow_ready <= 1'b0;
    end else begin
      follow_ready <= rd_gnt ? follow_granted : follow_refused;
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      follow_hot[k] <= next_reading[k];
    end
  end

  // Consume and append landed descriptors
  // At most one descriptor lands a cycle, because one read is in flight.
  logic [2:0]                      kept [CONTEXTS];
  logic                            append;
  logic [CONTEXT_W+POSITION_W-1:0] append_at;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      kept[k] = count[k] - (take_context == index_t'(k) ? 3'(take) : 3'd0);
    end

    append    = 1'b0;
    append_at = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (landing[k]) begin
        append    = !rst && !clear;
        append_at = {index_t'(k), head[k] + position_t'(count[k])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      entry_quanta[append_at] <= {arrival_quanta, arrival_trusted};
      entry_node[append_at]   <= arrival_node;
    end
  end

  // Update the contexts
  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) head[k] <= head_next[k];

    if (rst || clear) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        bound[k]          <= 1'b0;
        count[k]          <= '0;
        load[k]           <= '0;
        credit[k]         <= '0;
        tail_bound[k]     <= 1'b0;
        reading[k]        <= 1'b0;
        addr_valid[k]     <= 1'b0;
        link_only_next[k] <= 1'b0;
        merge_tried[k]    <= 1'b0;
        ahead[k]          <= 1'b0;
      end
      read_turn      <= '0;
      allocated_last <= 1'b0;
    end else begin
      allocated_last <= allocate;
      if (rd_gnt && start && !chain) read_turn <= after(start_index, 1);

      for (int k = 0; k < CONTEXTS; k++) begin
        logic       taken;

        taken  = take_context == index_t'(k) && take != '0;

        // Follow the chain
        reading[k]        <= next_reading[k];
        addr_valid[k]     <= next_addr_valid[k];
        link_only_next[k] <= next_link_only[k];
        if (issued[k]) begin
          read_link_only[k] <= issue_link_only;
          read_final[k]     <= !issue_link_only && credit[k] == 3'd1 && tail_bound[k];
        end

        credit[k] <= next_credit[k];

        // Try a merge once until something changes
        if (returned[k] || landing[k] || allocated[k])
          merge_tried[k] <= 1'b0;
        else if (merge_flight_valid[MERGE_STAGES-1] && merge_flight[MERGE_STAGES-1] == index_t'(k))
          merge_tried[k] <= 1'b1;
        else if (taken)
          merge_tried[k] <= 1'b0;

        // Grant or extend credit
        if (allocated[k] || extended[k]) ahead[k] <= credit_ahead;
        if (allocated[k]) begin
          bound[k]      <= 1'b1;
          owner[k]      <= credit_llid;
          count[k]      <= '0;
          load[k]       <= credit_room;
          tail_bound[k] <= credit_reaches_tail;
        end else begin
          count[k] <= kept[k] + 3'(landing[k]);
          load[k]  <= load[k] - (taken ? 3'(take) : 3'd0) + (extended[k] ? room_left[k] : 3'd0);
          if (extended[k]) tail_bound[k] <= credit_reaches_tail;
        end
      end
    end
  end

  // Capture the next read address
  // A returned link meets only the last 2:1 mux in front of addr, because it
  // arrives late, after the store's correction. The other choice is kept as a
  // net of its own so that synthesis cannot fold the allocation mux in behind
  // the link. A context is never allocated while its read is in flight, and a
  // link caught in the cycle its chained read issues is never used, because
  // that read clears addr_valid.
  (* keep *) logic [CONTEXTS-1:0][NODE_W-1:0] addr_other;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      addr_other[k] = addr[k];

      // Read the tail directly when it is the only uncached descriptor,
      // since the last node's link must point to it
      if (allocated[k]) begin
        addr_other[k] = (!credit_next_valid && credit_tail_only) ? credit_tail : credit_chain;
      end
    end
  end

  // Keep the corrected link as a net of its own, so that synthesis finishes
  // the store's correction before this mux instead of folding the two
  (* keep *) logic [NODE_W-1:0] link_back;

  assign link_back = rd_link;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) addr[k] <= returned[k] ? link_back : addr_other[k];
  end

`ifndef SYNTHESIS
  // Check that each read along a chain lands on the address its entries expect
  logic chain_open [CONTEXTS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (rst || clear || allocated[k]) begin
        chain_open[k] <= 1'b0;
      end else if (returned[k]) begin
        assert (!chain_open[k] || read_link_only[k] || addr[k] == rd_ret_node)
          else $error("chase: context %0d read node %0d after link %0d", k, rd_ret_node, addr[k]);
        chain_open[k] <= read_link_only[k] || !read_final[k];
      end
    end
  end

  // Mark the entries that hold a landed descriptor, apart from the counts
  logic [DEPTH-1:0] entry_landed [CONTEXTS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      logic [DEPTH-1:0] landed;

      landed = entry_landed[k];
      if (take_context == index_t'(k) && take != '0) landed = landed >> take;
      for (int j = 0; j < DEPTH; j++) if (append && landing[k] && kept[k] == 3'(j)) landed[j] = 1'b1;
      entry_landed[k] <= (rst || clear || allocated[k]) ? '0 : landed;
    end
  end

  // Check that the lookup offers only landed descriptors, never one whose
  // quanta are still held raw
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      for (int j = 0; j < 2; j++) begin
        assert (3'(j) >= look_count || entry_landed[look_index][j + int'(taken_ahead)])
          else $error("chase: lookup offers descriptor %0d of context %0d before it lands", j,
                      look_index);
      end
    end
  end

  // Check credit and returns
  logic       check_valid;
  logic       check_few;
  logic [2:0] check_small;
  logic [1:0] check_cached;

  always_ff @(posedge clk) begin
    check_valid  <= !rst && !clear && req_valid;
    check_few    <= request_few;
    check_small  <= request_small;
    check_cached <= req_cached;
  end

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!credit_valid || credit_found == (bound[credit_index] && owner[credit_index] == credit_llid))
        else $error("chase: early context lookup of llid %0d out of step", credit_llid);
      assert (!(check_valid && credit_active) || !check_few
              || check_small >= 3'(check_cached) + load[credit_index])
        else $error("chase: llid %0d holds %0d of %0d queued", credit_llid,
                    3'(check_cached) + load[credit_index], check_small);
      for (int k = 0; k < CONTEXTS; k++) begin
        assert (!landing[k] || arrival_llid == owner[k])
          else $error("chase: node %0d of llid %0d returned to llid %0d",
                      arrival_node, arrival_llid, owner[k]);
        assert (32'(count[k]) + 32'(pending[k]) + 32'(landing[k]) <= DEPTH)
          else $error("chase: context %0d over its depth", k);
        assert (load[k] == count[k] + pending[k] + 3'(landing[k]))
          else $error("chase: context %0d load %0d out of step", k, load[k]);
        assert (ready[k] == (!reading[k] && addr_valid[k] && (credit[k] != '0 || link_only_next[k])))
          else $error("chase: context %0d ready flag out of step", k);
        for (int m = k + 1; m < CONTEXTS; m++) begin
          assert (!(bound[k] && bound[m] && owner[k] == owner[m] && busy[k] && busy[m]))
            else $error("chase: two contexts for llid %0d", owner[k]);
        end
      end
    end
  end
`endif

endmodule
