-- Enqueue and grant hand-off

const
  NODES: 5;
  LLIDS: 2;
  DEPTH: 4;
  SEQS: 8;
  HOLD: 3;
  CHASE_LIMIT: 3;
  TO_GRANT_SLOTS: 4;
  TO_ENQUEUE_SLOTS: 2;

type
  node_t: scalarset(NODES);
  llid_t: scalarset(LLIDS);
  seq_t: 0..SEQS-1;
  hold_n_t: 0..HOLD;
  ring_n_t: 0..LLIDS;

  desc_t: record
    llid: llid_t;
    seq: seq_t;
  end;

  node_state_t: enum {FREE, QUEUED, PARKED};

  message_kind_t: enum {SHADOW, JOIN, REJOIN};
  message_t: record
    kind: message_kind_t;
    llid: llid_t;
    cnt: seq_t;
    node: node_t;
  end;

  drain_t: record
    llid: llid_t;
    cnt: seq_t;
  end;

  ring_kind_t: enum {R_NONE, R_JOIN, R_REJOIN};
  ring_t: record
    llid: llid_t;
    kind: ring_kind_t;
    seq: seq_t;
    node: node_t;
  end;

  held_t: record
    seq: seq_t;
    node: node_t;
  end;

  burst_t: record
    next: node_t;
    left: 0..CHASE_LIMIT;
    reaches_tail: boolean;
    link_only: boolean;
  end;

  column_t: enum {COL_DESC, COL_LINK};

var
  -- store and node ownership
  node_state: array [node_t] of node_state_t;
  store_desc: array [node_t] of desc_t;
  store_link: array [node_t] of node_t;
  written: array [node_t] of desc_t;

  -- enqueue table
  busy: array [llid_t] of boolean;
  enq_cnt: array [llid_t] of seq_t;
  tail: array [llid_t] of node_t;

  -- shadow table as the grant side sees it
  shadow_cnt: array [llid_t] of seq_t;
  shadow_tail: array [llid_t] of node_t;

  -- dequeue table, cache and return buffer
  act: array [llid_t] of boolean;
  deq_cnt: array [llid_t] of seq_t;
  held: array [llid_t] of array [0..HOLD-1] of held_t;
  held_n: array [llid_t] of hold_n_t;
  lnk: array [llid_t] of node_t;
  lnk_live: array [llid_t] of boolean;
  nxt: array [llid_t] of node_t;

  -- chase engine
  chasing: array [llid_t] of boolean;
  burst: array [llid_t] of burst_t;

  -- scheduler ring
  ring: array [0..LLIDS-1] of ring_t;
  ring_n: ring_n_t;

  -- in-order message channels
  to_grant: array [0..TO_GRANT_SLOTS-1] of message_t;
  to_grant_n: 0..TO_GRANT_SLOTS;
  to_enqueue: array [0..TO_ENQUEUE_SLOTS-1] of drain_t;
  to_enqueue_n: 0..TO_ENQUEUE_SLOTS;

  -- scrub write-back
  scrub_on: boolean;
  scrub_node: node_t;
  scrub_col: column_t;
  scrub_desc: desc_t;
  scrub_link: node_t;

  flushing: boolean;
  quiet: boolean;

-- Counting helpers

function inc(x: seq_t): seq_t;
begin
  return (x + 1) % SEQS;
end;

function diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function queued(l: llid_t): seq_t;
begin
  return diff(enq_cnt[l], deq_cnt[l]);
end;

function total_queued(): 0..NODES;
var c: 0..NODES;
begin
  c := 0;
  for l: llid_t do
    c := c + queued(l);
  end;
  return c;
end;

function count_state(s: node_state_t): 0..NODES;
var c: 0..NODES;
begin
  c := 0;
  for n: node_t do
    if node_state[n] = s then c := c + 1; end;
  end;
  return c;
end;

function on_ring(l: llid_t): boolean;
begin
  for i: 0..LLIDS-1 do
    if i < ring_n then
      if ring[i].llid = l then return true; end;
    end;
  end;
  return false;
end;

function progress_owners(l: llid_t): 0..4;
var c: 0..4;
begin
  c := 0;
  if on_ring(l) then c := c + 1; end;
  for i: 0..TO_GRANT_SLOTS-1 do
    if i < to_grant_n then
      if to_grant[i].kind != SHADOW & to_grant[i].llid = l then c := c + 1; end;
    end;
  end;
  for i: 0..TO_ENQUEUE_SLOTS-1 do
    if i < to_enqueue_n then
      if to_enqueue[i].llid = l then c := c + 1; end;
    end;
  end;
  return c;
end;

-- Scrub write-back

procedure scrub_idle();
begin
  scrub_on := false;
  undefine scrub_node;
  undefine scrub_col;
  undefine scrub_desc;
  undefine scrub_link;
end;

-- Cancel a pending write-back at once, since it can only be dropped later.
procedure disarm(n: node_t);
begin
  if scrub_on then
    if scrub_node = n then
      cover "scrub write-back cancelled" true;
      scrub_idle();
    end;
  end;
end;

-- Store writes

procedure write_desc(n: node_t; d: desc_t);
begin
  disarm(n);
  store_desc[n] := d;
end;

procedure write_link(n: node_t; next: node_t);
begin
  disarm(n);
  store_link[n] := next;
end;

-- Node frees

procedure free_node(n: node_t);
begin
  if node_state[n] = FREE then
    error "node freed twice";
  end;
  disarm(n);
  node_state[n] := FREE;
  undefine store_desc[n];
  undefine store_link[n];
  undefine written[n];
end;

-- Channel pushes

procedure push_message(kind: message_kind_t; l: llid_t; cnt: seq_t; n: node_t);
begin
  assert to_grant_n < TO_GRANT_SLOTS "enqueue channel overflow";
  to_grant[to_grant_n].kind := kind;
  to_grant[to_grant_n].llid := l;
  to_grant[to_grant_n].cnt := cnt;
  to_grant[to_grant_n].node := n;
  to_grant_n := to_grant_n + 1;
end;

procedure push_rejoin(l: llid_t);
begin
  assert to_grant_n < TO_GRANT_SLOTS "enqueue channel overflow";
  to_grant[to_grant_n].kind := REJOIN;
  to_grant[to_grant_n].llid := l;
  to_grant_n := to_grant_n + 1;
end;

procedure pop_message();
begin
  for i: 0..TO_GRANT_SLOTS-2 do
    to_grant[i] := to_grant[i + 1];
  end;
  undefine to_grant[TO_GRANT_SLOTS-1];
  to_grant_n := to_grant_n - 1;
end;

procedure pop_drain();
begin
  for i: 0..TO_ENQUEUE_SLOTS-2 do
    to_enqueue[i] := to_enqueue[i + 1];
  end;
  undefine to_enqueue[TO_ENQUEUE_SLOTS-1];
  to_enqueue_n := to_enqueue_n - 1;
end;

-- Ring edits

procedure ring_remove(i: 0..LLIDS-1);
begin
  for j: 0..LLIDS-2 do
    if j >= i then ring[j] := ring[j + 1]; end;
  end;
  undefine ring[LLIDS-1];
  ring_n := ring_n - 1;
end;

-- Held descriptor edits

procedure hold(l: llid_t; s: seq_t; n: node_t);
begin
  assert held_n[l] < HOLD "held descriptors overflow";
  held[l][held_n[l]].seq := s;
  held[l][held_n[l]].node := n;
  held_n[l] := held_n[l] + 1;
end;

procedure drop_head(l: llid_t);
begin
  for i: 0..HOLD-2 do
    held[l][i] := held[l][i + 1];
  end;
  undefine held[l][HOLD-1];
  held_n[l] := held_n[l] - 1;
end;

-- Release the link holder

procedure release_lnk(l: llid_t);
begin
  lnk_live[l] := false;
  if node_state[lnk[l]] = PARKED then
    cover "parked node released by the grant side" true;
    free_node(lnk[l]);
  end;
end;

procedure set_lnk(l: llid_t; n: node_t; live: boolean);
begin
  if !isundefined(lnk_live[l]) then
    if lnk_live[l] then
      error "live link holder replaced";
    end;
  end;
  lnk[l] := n;
  lnk_live[l] := live;
end;

-- Grant one descriptor

procedure grant_head(l: llid_t);
var n: node_t;
begin
  n := held[l][0].node;
  if held[l][0].seq != deq_cnt[l] then
    error "descriptor granted out of order";
  end;
  if node_state[n] != QUEUED | written[n].llid != l | written[n].seq != held[l][0].seq then
    error "granted node holds another descriptor";
  end;

  -- Park the node while its link is still awaited
  if n = lnk[l] & lnk_live[l] then
    cover "granted node parked" true;
    node_state[n] := PARKED;
    undefine store_desc[n];
    undefine written[n];
  else
    free_node(n);
  end;
  deq_cnt[l] := inc(deq_cnt[l]);
  drop_head(l);
end;

-- Start a chase burst

procedure start_burst(l: llid_t);
var uncached: seq_t;
    n: 0..CHASE_LIMIT;
begin
  uncached := diff(diff(shadow_cnt[l], deq_cnt[l]), held_n[l]);
  if uncached > 0 & !chasing[l] & held_n[l] < CHASE_LIMIT then
    n := CHASE_LIMIT - held_n[l];
    if n > uncached then n := uncached; end;
    chasing[l] := true;
    burst[l].left := n;
    burst[l].reaches_tail := (n = uncached);
    if !isundefined(nxt[l]) then
      cover "burst starts at the known next node" true;
      burst[l].next := nxt[l];
      burst[l].link_only := false;
      undefine nxt[l];
    elsif uncached = 1 then
      cover "burst starts at the shadow tail" true;
      burst[l].next := shadow_tail[l];
      burst[l].link_only := false;
      release_lnk(l);
    else
      cover "burst starts with the link of the holder" true;
      burst[l].next := lnk[l];
      burst[l].link_only := true;
    end;
  end;
end;

-- Shift every sequence number of an llid so that its dequeue count is zero.
-- The protocol only compares counts and takes their differences, so this
-- merges states that differ by a constant offset.

procedure rebase(l: llid_t);
var off: seq_t;
begin
  off := deq_cnt[l];
  deq_cnt[l] := 0;
  enq_cnt[l] := diff(enq_cnt[l], off);
  shadow_cnt[l] := diff(shadow_cnt[l], off);
  for i: 0..HOLD-1 do
    if i < held_n[l] then
      held[l][i].seq := diff(held[l][i].seq, off);
    end;
  end;
  for n: node_t do
    if node_state[n] = QUEUED then
      if written[n].llid = l then
        written[n].seq := diff(written[n].seq, off);
      end;
    end;
    if !isundefined(store_desc[n].llid) then
      if store_desc[n].llid = l then
        store_desc[n].seq := diff(store_desc[n].seq, off);
      end;
    end;
  end;
  for i: 0..TO_GRANT_SLOTS-1 do
    if i < to_grant_n then
      if to_grant[i].llid = l & to_grant[i].kind != REJOIN then
        to_grant[i].cnt := diff(to_grant[i].cnt, off);
      end;
    end;
  end;
  for i: 0..TO_ENQUEUE_SLOTS-1 do
    if i < to_enqueue_n then
      if to_enqueue[i].llid = l then
        to_enqueue[i].cnt := diff(to_enqueue[i].cnt, off);
      end;
    end;
  end;
  for i: 0..LLIDS-1 do
    if i < ring_n then
      if ring[i].llid = l & ring[i].kind = R_JOIN then
        ring[i].seq := diff(ring[i].seq, off);
      end;
    end;
  end;
  if scrub_on then
    if scrub_col = COL_DESC & !isundefined(scrub_desc.llid) then
      if scrub_desc.llid = l then
        scrub_desc.seq := diff(scrub_desc.seq, off);
      end;
    end;
  end;
end;

startstate
begin
  for n: node_t do
    node_state[n] := FREE;
    undefine store_desc[n];
    undefine store_link[n];
    undefine written[n];
  end;
  for l: llid_t do
    busy[l] := false;
    enq_cnt[l] := 0;
    undefine tail[l];
    shadow_cnt[l] := 0;
    undefine shadow_tail[l];
    act[l] := false;
    deq_cnt[l] := 0;
    undefine held[l];
    held_n[l] := 0;
    undefine lnk[l];
    undefine lnk_live[l];
    undefine nxt[l];
    chasing[l] := false;
    undefine burst[l];
  end;
  undefine ring;
  ring_n := 0;
  undefine to_grant;
  to_grant_n := 0;
  undefine to_enqueue;
  to_enqueue_n := 0;
  scrub_idle();
  flushing := false;
  quiet := false;
end;

-- Enqueue takes a descriptor

ruleset l: llid_t; n: node_t do
  rule "arrive"
    !quiet & !flushing & node_state[n] = FREE & queued(l) < DEPTH & to_grant_n + 2 <= TO_GRANT_SLOTS
  ==>
  var desc: desc_t;
  begin
    desc.llid := l;
    desc.seq := enq_cnt[l];
    node_state[n] := QUEUED;
    write_desc(n, desc);
    written[n] := desc;
    undefine store_link[n];
    enq_cnt[l] := inc(enq_cnt[l]);

    -- Link behind the old tail or open the queue
    if busy[l] then
      write_link(tail[l], n);
      tail[l] := n;
      push_message(SHADOW, l, enq_cnt[l], n);
    else
      busy[l] := true;
      tail[l] := n;
      push_message(SHADOW, l, enq_cnt[l], n);
      push_message(JOIN, l, desc.seq, n);
    end;
  end;
end;

-- Deliver the oldest enqueue message

rule "deliver"
  to_grant_n > 0
==>
begin
  alias m: to_grant[0] do
    switch m.kind
    case SHADOW:
      shadow_cnt[m.llid] := m.cnt;
      shadow_tail[m.llid] := m.node;
    case JOIN, REJOIN:
      if on_ring(m.llid) | act[m.llid] then
        error "join for an llid already on the ring";
      end;
      ring[ring_n].llid := m.llid;
      if m.kind = JOIN then
        ring[ring_n].kind := R_JOIN;
        ring[ring_n].seq := m.cnt;
        ring[ring_n].node := m.node;
      else
        ring[ring_n].kind := R_REJOIN;
        undefine ring[ring_n].seq;
        undefine ring[ring_n].node;
      end;
      ring_n := ring_n + 1;
    end;
  end;
  pop_message();
end;

-- Offer one ring entry and grant up to two descriptors

ruleset i: 0..LLIDS-1; grants: 0..2 do
  rule "offer"
    !flushing & i < ring_n & to_enqueue_n < TO_ENQUEUE_SLOTS
  ==>
  var l: llid_t;
      left: seq_t;
  begin
    l := ring[i].llid;

    -- Take the join or rejoin
    switch ring[i].kind
    case R_JOIN:
      if act[l] | held_n[l] != 0 | chasing[l] then
        error "join offer finds the llid active";
      end;
      act[l] := true;
      hold(l, ring[i].seq, ring[i].node);
      set_lnk(l, ring[i].node, true);
      undefine nxt[l];
    case R_REJOIN:
      if act[l] | held_n[l] != 0 | chasing[l] then
        error "rejoin offer finds the llid active";
      end;
      cover "rejoin offered" true;
      act[l] := true;
    case R_NONE:
      if !act[l] then
        error "offer of an inactive llid";
      end;
    end;
    ring[i].kind := R_NONE;
    undefine ring[i].seq;
    undefine ring[i].node;

    if diff(shadow_cnt[l], deq_cnt[l]) = 0 | diff(shadow_cnt[l], deq_cnt[l]) > DEPTH then
      error "active llid with no queued descriptor";
    end;

    -- Grant from the cache
    for k: 1..2 do
      if k <= grants & held_n[l] > 0 then grant_head(l); end;
    end;
    cover "two grants in one offer" grants = 2 & diff(shadow_cnt[l], deq_cnt[l]) >= 2;

    -- Drain or chase
    left := diff(shadow_cnt[l], deq_cnt[l]);
    if left = 0 then
      act[l] := false;
      to_enqueue[to_enqueue_n].llid := l;
      to_enqueue[to_enqueue_n].cnt := deq_cnt[l];
      to_enqueue_n := to_enqueue_n + 1;
      ring_remove(i);
    else
      start_burst(l);
    end;
    rebase(l);
  end;
end;

-- Chase engine reads one node

ruleset l: llid_t do
  rule "chase"
    chasing[l]
  ==>
  var m: node_t;
      desc: desc_t;
      next: node_t;
  begin
    m := burst[l].next;
    if burst[l].link_only then
      next := store_link[m];
      release_lnk(l);
      burst[l].next := next;
      burst[l].link_only := false;
    else
      desc := store_desc[m];
      if node_state[m] != QUEUED | desc.llid != l | desc.llid != written[m].llid | desc.seq != written[m].seq then
        error "chase read returns another descriptor";
      end;
      hold(l, desc.seq, m);
      burst[l].left := burst[l].left - 1;

      -- Stop at the tail or follow a trusted link
      if burst[l].left = 0 & burst[l].reaches_tail then
        set_lnk(l, m, true);
        undefine nxt[l];
        chasing[l] := false;
        undefine burst[l];
      else
        next := store_link[m];
        if burst[l].left = 0 then
          set_lnk(l, m, false);
          nxt[l] := next;
          chasing[l] := false;
          undefine burst[l];
        else
          burst[l].next := next;
        end;
      end;
    end;
  end;
end;

-- Take drains while flushing too, because the drain strobe has no ready
-- and the pool reset waits for every message in flight.
rule "drain"
  to_enqueue_n > 0 & to_grant_n < TO_GRANT_SLOTS
==>
var l: llid_t;
begin
  l := to_enqueue[0].llid;
  if !busy[l] then
    error "drain for an idle llid";
  end;
  cover "drain taken while flushing" flushing;
  if enq_cnt[l] = to_enqueue[0].cnt then
    if node_state[tail[l]] != PARKED then
      error "drained tail is not parked";
    end;
    busy[l] := false;
    free_node(tail[l]);
    undefine tail[l];
    undefine lnk[l];
    undefine lnk_live[l];
    undefine shadow_tail[l];
  else
    cover "drain refused" true;
    push_rejoin(l);
  end;
  pop_drain();
end;

-- Scrub reads a store word

ruleset n: node_t; c: column_t do
  rule "scrub_read"
    !quiet & !scrub_on
  ==>
  begin
    scrub_on := true;
    scrub_node := n;
    scrub_col := c;
    if c = COL_DESC then
      if isundefined(store_desc[n].seq) then
        undefine scrub_desc;
      else
        scrub_desc := store_desc[n];
      end;
    else
      if isundefined(store_link[n]) then
        undefine scrub_link;
      else
        scrub_link := store_link[n];
      end;
    end;
  end;
end;

-- Enqueue writes the corrected word back

rule "scrub_write"
  scrub_on
==>
begin
  cover "scrub write-back of a queued descriptor" scrub_col = COL_DESC & node_state[scrub_node] = QUEUED;
  cover "scrub write-back of a trusted link" scrub_col = COL_LINK & !isundefined(scrub_link);
  if scrub_col = COL_DESC then
    if isundefined(scrub_desc.seq) then
      undefine store_desc[scrub_node];
    else
      store_desc[scrub_node] := scrub_desc;
    end;
  else
    if isundefined(scrub_link) then
      undefine store_link[scrub_node];
    else
      store_link[scrub_node] := scrub_link;
    end;
  end;
  scrub_idle();
end;

-- Link loss starts a flush

rule "link_loss"
  !quiet & !flushing
==>
begin
  flushing := true;
end;

-- Scan ends with a pool reset

rule "pool_reset"
  flushing & to_grant_n = 0 & to_enqueue_n = 0
==>
begin
  cover "pool reset drops queued descriptors" total_queued() > 0;
  cover "pool reset stops a burst" exists l: llid_t do chasing[l] end;
  for n: node_t do
    node_state[n] := FREE;
    undefine store_desc[n];
    undefine store_link[n];
    undefine written[n];
  end;
  for l: llid_t do
    busy[l] := false;
    enq_cnt[l] := 0;
    undefine tail[l];
    shadow_cnt[l] := 0;
    undefine shadow_tail[l];
    act[l] := false;
    deq_cnt[l] := 0;
    undefine held[l];
    held_n[l] := 0;
    undefine lnk[l];
    undefine lnk_live[l];
    undefine nxt[l];
    chasing[l] := false;
    undefine burst[l];
  end;
  undefine ring;
  ring_n := 0;
  flushing := false;
end;

-- Stop and resume traffic

function quiescent(): boolean;
begin
  return !flushing & ring_n = 0 & to_grant_n = 0 & to_enqueue_n = 0 & !scrub_on
         & count_state(FREE) = NODES;
end;

-- Stop every outside event so that a stuck protocol shows as a deadlock.
rule "stop_traffic"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume_traffic"
  quiet & quiescent()
==>
begin
  quiet := false;
end;

-- Checks

invariant "free plus queued equals pool"
  count_state(FREE) + count_state(PARKED) + total_queued() = NODES;

invariant "parked node is a live link holder"
  forall n: node_t do
    node_state[n] = PARKED ->
      exists l: llid_t do
        busy[l] & !isundefined(lnk[l]) & lnk[l] = n & lnk_live[l]
      end
  end;

invariant "queued nodes hold distinct positions"
  forall a: node_t do forall b: node_t do
    (a != b & node_state[a] = QUEUED & node_state[b] = QUEUED)
      -> (written[a].llid != written[b].llid | written[a].seq != written[b].seq)
  end end;

invariant "busy llid has exactly one progress owner"
  forall l: llid_t do
    progress_owners(l) = (busy[l] ? 1 : 0)
  end;
