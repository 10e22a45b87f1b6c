-- Grant pipeline cycle by cycle

const
  NODES: 4;
  LLIDS: 2;
  DEPTH: 4;
  SEQS: 8;
  HOLD: 3;
  CHASE_LIMIT: 3;
  RETURNS: 3;
  -- The shaped run sets SHAPING to 1 and SCRUB to 0, and the run of the
  -- last llid of a round sets LAST to 1 and SCRUB to 0
  SCRUB: 1;
  SHAPING: 0;
  LAST: 0;
  -- A parked llid holds at most what the RTL's dequeue entry caches, and its
  -- last read lands this many cycles after the park, lost cycles excepted
  PARK_HOLD: 2;
  PARK_RETURN: 4;

type
  node_t: scalarset(NODES);
  llid_t: 0..LLIDS-1;
  choice_t: 0..LLIDS;
  seq_t: 0..SEQS-1;
  hold_n_t: 0..HOLD;

  -- Shaping inputs of a cycle, a single value in the unshaped run: the bucket
  -- not above zero after the offer (1), and the llid that the calendar
  -- releases, plus one (0 for none)
  bucket_t: 0..SHAPING;
  pick_t: 0..SHAPING * LLIDS;

  -- Offer of the last llid of the current round in every cycle (1), a single
  -- value unless LAST is set
  again_t: 0..LAST;

  node_state_t: enum {FREE, QUEUED, PARKED};

  desc_t: record
    llid: llid_t;
    seq: seq_t;
  end;

  held_t: record
    seq: seq_t;
    node: node_t;
  end;

  entry_t: record
    act: boolean;
    parked: boolean;
    held: array [0..HOLD-1] of held_t;
    held_n: hold_n_t;
    lnk: node_t;
    lnk_live: boolean;
    nxt: node_t;
    deq_cnt: seq_t;
  end;

  shadow_t: record
    cnt: seq_t;
    tail: node_t;
  end;

  kind_t: enum {OFFER_PLAIN, OFFER_JOIN, OFFER_REJOIN, OFFER_RELEASE, OFFER_SCRUB};

  stage_t: record
    llid: llid_t;
    kind: kind_t;
    seq: seq_t;
    node: node_t;
  end;

  outcome_t: enum {NO_OUTCOME, STAY, SPENT, DRAINED, PARK};

  writeback_t: record
    llid: llid_t;
    writes: boolean;
    outcome: outcome_t;
    cnt: seq_t;
  end;

  return_kind_t: enum {LINK_READ, DESC_READ};

  return_t: record
    llid: llid_t;
    kind: return_kind_t;
    seq: seq_t;
    node: node_t;
    last: boolean;
    tail: boolean;
    link: node_t;
  end;

  burst_t: record
    llid: llid_t;
    next: node_t;
    left: 0..CHASE_LIMIT;
    tail: boolean;
    link_only: boolean;
  end;

  ring_t: record
    llid: llid_t;
    kind: kind_t;
    seq: seq_t;
    node: node_t;
  end;

var
  -- store and node ownership
  node_state: array [node_t] of node_state_t;
  store_desc: array [node_t] of desc_t;
  store_link: array [node_t] of node_t;
  written: array [node_t] of desc_t;

  -- enqueue table and shadow table
  busy: array [llid_t] of boolean;
  enq_cnt: array [llid_t] of seq_t;
  tail: array [llid_t] of node_t;
  shadow: array [llid_t] of shadow_t;

  -- Dequeue table as S2 sees it. S1 patches the RAM output with the
  -- write-backs of the read cycle and the next one, and S2 bypasses S3,
  -- because an llid can be offered again in the cycle its outcome returns.
  table: array [llid_t] of entry_t;

  -- pipeline stages
  s1_valid: boolean;
  s1: stage_t;
  s2_valid: boolean;
  s2: stage_t;
  s3_valid: boolean;
  s3: writeback_t;

  -- chase engine, read pipeline and return buffer
  bursts: array [0..LLIDS-1] of burst_t;
  bursts_n: 0..LLIDS;
  pipe1_valid: boolean;
  pipe1: return_t;
  pipe2_valid: boolean;
  pipe2: return_t;
  returns: array [0..RETURNS-1] of return_t;
  returns_n: 0..RETURNS;

  -- scheduler ring
  ring: array [0..LLIDS-1] of ring_t;
  ring_n: 0..LLIDS;
  turn: 0..2;

  -- eligibility calendar, as the set of parked llids
  calendar: array [llid_t] of boolean;

  -- cycles from the park on while a parked llid has reads out, less the
  -- cycles that its reads lost
  park_age: array [llid_t] of 0..PARK_RETURN;

  -- grants seen by the packers
  granted: array [llid_t] of seq_t;

  quiet: boolean;
  flushing: boolean;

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
  return diff(enq_cnt[l], table[l].deq_cnt);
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

function ring_index(l: llid_t): 0..LLIDS;
begin
  for i: 0..LLIDS-1 do
    if i < ring_n then
      if ring[i].llid = l then return i; end;
    end;
  end;
  return LLIDS;
end;

function burst_due(l: llid_t): boolean;
begin
  for i: 0..LLIDS-1 do
    if i < bursts_n then
      if bursts[i].llid = l then return true; end;
    end;
  end;
  return false;
end;

function reads_out(l: llid_t): boolean;
begin
  if pipe1_valid then
    if pipe1.llid = l then return true; end;
  end;
  if pipe2_valid then
    if pipe2.llid = l then return true; end;
  end;
  return burst_due(l);
end;

function chase_busy(l: llid_t): boolean;
begin
  for i: 0..RETURNS-1 do
    if i < returns_n then
      if returns[i].llid = l then return true; end;
    end;
  end;
  return reads_out(l);
end;

-- Count the descriptors of an llid that are cached or on their way
function descriptors_held(l: llid_t): 0..HOLD + CHASE_LIMIT;
var c: 0..HOLD + CHASE_LIMIT;
begin
  c := table[l].held_n;
  for i: 0..LLIDS-1 do
    if i < bursts_n then
      if bursts[i].llid = l then c := c + bursts[i].left; end;
    end;
  end;
  if pipe1_valid then
    if pipe1.llid = l & pipe1.kind = DESC_READ then c := c + 1; end;
  end;
  if pipe2_valid then
    if pipe2.llid = l & pipe2.kind = DESC_READ then c := c + 1; end;
  end;
  for i: 0..RETURNS-1 do
    if i < returns_n then
      if returns[i].llid = l & returns[i].kind = DESC_READ then c := c + 1; end;
    end;
  end;
  return c;
end;

-- Find the llid of the latest offer in flight, LLIDS for none
function last_offer(): choice_t;
begin
  if s1_valid then
    if s1.kind != OFFER_SCRUB then return s1.llid; end;
  end;
  if s2_valid then
    if s2.kind != OFFER_SCRUB then return s2.llid; end;
  end;
  return LLIDS;
end;

-- Find a release still on its way to the first offer after it
function release_pending(l: llid_t): boolean;
begin
  for i: 0..LLIDS-1 do
    if i < ring_n then
      if ring[i].llid = l & ring[i].kind = OFFER_RELEASE then return true; end;
    end;
  end;
  if s1_valid then
    if s1.llid = l & s1.kind = OFFER_RELEASE then return true; end;
  end;
  if s2_valid then
    if s2.llid = l & s2.kind = OFFER_RELEASE then return true; end;
  end;
  return false;
end;

function has_free(): boolean;
begin
  for n: node_t do
    if node_state[n] = FREE then return true; end;
  end;
  return false;
end;

-- Reserve a return entry for every read in the pipeline
function return_room(): boolean;
var used: 0..RETURNS + 2;
begin
  used := returns_n;
  if pipe1_valid then used := used + 1; end;
  if pipe2_valid then used := used + 1; end;
  return used < RETURNS;
end;

-- Channel flags matter only to an offer that can grant
function s2_grants(): boolean;
begin
  if !s2_valid then return false; end;
  if s2.kind = OFFER_SCRUB then return false; end;
  return s2.kind != OFFER_PLAIN | (table[s2.llid].act & !table[s2.llid].parked);
end;

-- The bucket falls only at a grant, so a plain offer parks only if it grants.
-- A join, rejoin or release can find the bucket already spent.
function s2_may_park(open0: boolean; open1: boolean): boolean;
begin
  if SHAPING = 0 | !s2_grants() then return false; end;
  return open0 | open1 | s2.kind != OFFER_PLAIN;
end;

-- Release only an llid whose reads have landed. A release in the RTL waits
-- for the due tick, so its offer meets reads still out only after they lost
-- cycles, and releasing earlier tripled the shaped run.
function releasable(l: llid_t): boolean;
begin
  return calendar[l] & !reads_out(l);
end;

-- Enqueue takes no descriptor in a cycle that brings it a drain
function can_arrive(l: llid_t): boolean;
begin
  if s3_valid then
    if s3.outcome = DRAINED then return false; end;
  end;
  return !quiet & has_free() & queued(l) < DEPTH;
end;

-- Node frees

procedure free_node(n: node_t);
begin
  if node_state[n] = FREE then
    error "node freed twice";
  end;
  node_state[n] := FREE;
  undefine store_desc[n];
  undefine store_link[n];
  undefine written[n];
end;

procedure park_node(n: node_t);
begin
  node_state[n] := PARKED;
  undefine store_desc[n];
  undefine written[n];
end;

-- Held descriptor edits

procedure hold(var entry: entry_t; s: seq_t; n: node_t);
begin
  assert entry.held_n < HOLD "held descriptors overflow";
  entry.held[entry.held_n].seq := s;
  entry.held[entry.held_n].node := n;
  entry.held_n := entry.held_n + 1;
end;

procedure drop_head(var entry: entry_t);
begin
  for i: 0..HOLD-2 do
    entry.held[i] := entry.held[i + 1];
  end;
  undefine entry.held[HOLD-1];
  entry.held_n := entry.held_n - 1;
end;

function holds_node(entry: entry_t; n: node_t): boolean;
begin
  for i: 0..HOLD-1 do
    if i < entry.held_n then
      if entry.held[i].node = n then return true; end;
    end;
  end;
  return false;
end;

procedure set_lnk(var entry: entry_t; n: node_t; live: boolean);
begin
  if !isundefined(entry.lnk_live) then
    if entry.lnk_live then
      error "live link holder replaced";
    end;
  end;
  entry.lnk := n;
  entry.lnk_live := live;
end;

-- Release the link holder once its link is no longer needed

procedure release_lnk(var entry: entry_t);
begin
  entry.lnk_live := false;
  if !holds_node(entry, entry.lnk) then
    cover "parked node released" true;
    if node_state[entry.lnk] != PARKED then
      error "released link holder is not parked";
    end;
    free_node(entry.lnk);
  end;
end;

-- Grant the head descriptor on one channel

procedure grant_head(l: llid_t; var entry: entry_t);
var n: node_t;
begin
  n := entry.held[0].node;
  if entry.parked then
    error "parked llid granted";
  end;
  if entry.held[0].seq != granted[l] then
    error "descriptor granted out of order";
  end;
  if node_state[n] != QUEUED | written[n].llid != l | written[n].seq != entry.held[0].seq then
    error "granted node holds another descriptor";
  end;
  granted[l] := inc(granted[l]);
  entry.deq_cnt := inc(entry.deq_cnt);

  -- Park the node while its link is still awaited
  if n = entry.lnk & entry.lnk_live then
    park_node(n);
  else
    free_node(n);
  end;
  drop_head(entry);
end;

-- Merge store reads returned for one llid

procedure merge_returns(l: llid_t; var entry: entry_t);
var i: 0..RETURNS;
begin
  i := 0;
  while i < returns_n do
    if returns[i].llid = l then
      alias item: returns[i] do
        if item.kind = LINK_READ then
          release_lnk(entry);
        else
          hold(entry, item.seq, item.node);
          if item.last then
            if item.tail then
              set_lnk(entry, item.node, true);
              undefine entry.nxt;
            else
              set_lnk(entry, item.node, false);
              entry.nxt := item.link;
            end;
          end;
        end;
      end;
      for j: 0..RETURNS-2 do
        if j >= i then returns[j] := returns[j + 1]; end;
      end;
      undefine returns[RETURNS-1];
      returns_n := returns_n - 1;
    else
      i := i + 1;
    end;
  end;
end;

-- Choose where a new burst starts

procedure plan_burst(l: llid_t; in_flight: boolean; limit: 0..CHASE_LIMIT; var entry: entry_t; var burst: burst_t; var burst_valid: boolean);
var uncached: seq_t;
    n: 0..CHASE_LIMIT;
begin
  burst_valid := false;
  uncached := diff(diff(shadow[l].cnt, entry.deq_cnt), entry.held_n);
  if uncached > 0 & !in_flight & !chase_busy(l) & entry.held_n < limit & !flushing then
    n := limit - entry.held_n;
    if n > uncached then n := uncached; end;
    burst_valid := true;
    burst.llid := l;
    burst.left := n;
    burst.tail := (n = uncached);
    if !isundefined(entry.nxt) then
      cover "burst starts at the known next node" true;
      burst.next := entry.nxt;
      burst.link_only := false;
      undefine entry.nxt;
    elsif uncached = 1 then
      cover "burst starts at the shadow tail" true;
      burst.next := shadow[l].tail;
      burst.link_only := false;
      release_lnk(entry);
    else
      cover "burst starts with the link of the holder" true;
      burst.next := entry.lnk;
      burst.link_only := true;
    end;
  end;
end;

-- Shift every sequence number of an llid so that its grant count is zero.
-- The pipeline only compares counts and takes their differences, so this
-- merges states that differ by a constant offset.

function shift(x: seq_t; off: seq_t): seq_t;
begin
  return diff(x, off);
end;

procedure rebase(l: llid_t);
var off: seq_t;
begin
  off := granted[l];
  granted[l] := 0;
  enq_cnt[l] := shift(enq_cnt[l], off);
  shadow[l].cnt := shift(shadow[l].cnt, off);
  table[l].deq_cnt := shift(table[l].deq_cnt, off);
  for i: 0..HOLD-1 do
    if i < table[l].held_n then
      table[l].held[i].seq := shift(table[l].held[i].seq, off);
    end;
  end;
  for n: node_t do
    if node_state[n] = QUEUED then
      if written[n].llid = l then
        written[n].seq := shift(written[n].seq, off);
        store_desc[n].seq := shift(store_desc[n].seq, off);
      end;
    end;
  end;
  for i: 0..RETURNS-1 do
    if i < returns_n then
      if returns[i].llid = l & returns[i].kind = DESC_READ then
        returns[i].seq := shift(returns[i].seq, off);
      end;
    end;
  end;
  if pipe1_valid then
    if pipe1.llid = l & pipe1.kind = DESC_READ then
      pipe1.seq := shift(pipe1.seq, off);
    end;
  end;
  if pipe2_valid then
    if pipe2.llid = l & pipe2.kind = DESC_READ then
      pipe2.seq := shift(pipe2.seq, off);
    end;
  end;
  for i: 0..LLIDS-1 do
    if i < ring_n then
      if ring[i].llid = l & ring[i].kind = OFFER_JOIN then
        ring[i].seq := shift(ring[i].seq, off);
      end;
    end;
  end;
  if s1_valid then
    if s1.llid = l & s1.kind = OFFER_JOIN then
      s1.seq := shift(s1.seq, off);
    end;
  end;
  if s2_valid then
    if s2.llid = l & s2.kind = OFFER_JOIN then
      s2.seq := shift(s2.seq, off);
    end;
  end;
  if s3_valid then
    if s3.llid = l & s3.outcome = DRAINED then
      s3.cnt := shift(s3.cnt, off);
    end;
  end;
end;

-- Reset the tables and the pool

procedure clear_tables();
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
    shadow[l].cnt := 0;
    undefine shadow[l].tail;
    table[l].act := false;
    table[l].parked := false;
    undefine table[l].held;
    table[l].held_n := 0;
    undefine table[l].lnk;
    undefine table[l].lnk_live;
    undefine table[l].nxt;
    table[l].deq_cnt := 0;
    granted[l] := 0;
  end;
end;

procedure clear_chase();
begin
  undefine bursts;
  bursts_n := 0;
  pipe1_valid := false;
  undefine pipe1;
  pipe2_valid := false;
  undefine pipe2;
  undefine returns;
  returns_n := 0;
  undefine park_age;
end;

procedure clear_scheduler();
begin
  undefine ring;
  ring_n := 0;
  turn := 0;
  for l: llid_t do
    calendar[l] := false;
  end;
end;

-- Covers of the scrub, the shaped outcome and the last llid of a round. A run
-- that leaves one out hits its covers once at reset rather than trivially in
-- every cycle.

procedure cover_scrub(active: boolean);
begin
  cover "scrub offer rewrites an active entry" active;
end;

procedure cover_shaping(found_parked, parked_behind, parked_alone, parked_again, joined_parked,
                        released_granted, release_join, release_rejoin,
                        release_spent, release_drained: boolean);
begin
  cover "offer in flight finds the llid parked" found_parked;
  cover "llid parks with an offer in flight behind it" parked_behind;
  cover "llid alone on the ring parks" parked_alone;
  cover "released llid parks again" parked_again;
  cover "joining llid parks without a grant" joined_parked;
  cover "released llid granted" released_granted;
  cover "release meets a join at the ring tail" release_join;
  cover "release meets a rejoin at the ring tail" release_rejoin;
  cover "release meets a spent outcome" release_spent;
  cover "release meets a drained outcome" release_drained;
end;

procedure cover_last(again_beside: boolean);
begin
  cover "last llid of the round offered every cycle beside another" again_beside;
end;

procedure cover_parked_reads(reading, waits, bound: boolean);
begin
  cover "llid parks with its reads still out" reading;
  cover "parked llid's read waits" waits;
  cover "parked llid's reads run to the bound" bound;
end;

startstate
begin
  if SCRUB = 0 then
    cover_scrub(true);
  end;
  if LAST = 0 then
    cover_last(true);
  end;
  if SHAPING = 0 then
    cover_shaping(true, true, true, true, true, true, true, true, true, true);
    cover_parked_reads(true, true, true);
  end;
  clear_tables();
  clear_chase();
  clear_scheduler();
  s1_valid := false;
  undefine s1;
  s2_valid := false;
  undefine s2;
  s3_valid := false;
  undefine s3;
  flushing := false;
  quiet := false;
end;

-- One alloc_clk cycle

ruleset arrive: choice_t; scrub: choice_t; open0: boolean; open1: boolean; port_b: boolean; spent: boolean;
        again: again_t; bucket: bucket_t; pick: pick_t do
  rule "cycle"
    (pick = 0 | releasable(pick - 1)) & (bucket = 0 | (!spent & s2_may_park(open0, open1)))
    & (again = 0 | (scrub = LLIDS & ring_n = 2 & last_offer() != LLIDS))
    & (arrive = LLIDS | can_arrive(arrive)) & (scrub = LLIDS | (SCRUB = 1 & !quiet)) & (port_b | bursts_n > 0)
    & ((!open0 & !open1 & !spent) | s2_grants())
    & (!flushing | (arrive = LLIDS & scrub = LLIDS & pick = 0 & !open0 & !open1
                    & (s1_valid | s2_valid | s3_valid)))
  ==>
  var
    s3_next_valid: boolean;
    s3_next: writeback_t;
    s0_valid: boolean;
    s0: stage_t;
    new_burst_valid: boolean;
    new_burst: burst_t;
    new_read_valid: boolean;
    new_read: return_t;
    join_valid: boolean;
    join: ring_t;
    link_target_valid: boolean;
    link_target: node_t;
    drain_now: boolean;
    entry: entry_t;
    l: llid_t;
    desc: desc_t;
    m: node_t;
    grant0: boolean;
    grant1: boolean;
    left: seq_t;
    i: 0..LLIDS;
    n: node_t;
    found: boolean;
    conform: boolean;
    release: choice_t;
    waits: array [llid_t] of boolean;
    -- cover flags
    found_parked, parked_behind, parked_alone: boolean;
    parked_again, joined_parked, released_granted: boolean;
    parked_reading, parked_read_waits, parked_read_bound: boolean;
  begin
    conform := bucket = 0;
    release := (pick = 0) ? LLIDS : pick - 1;
    found_parked := false;
    parked_behind := false;
    parked_alone := false;
    parked_again := false;
    joined_parked := false;
    released_granted := false;
    parked_reading := false;
    parked_read_waits := false;
    parked_read_bound := false;
    s3_next_valid := false;
    undefine s3_next;
    s0_valid := false;
    undefine s0;
    new_burst_valid := false;
    undefine new_burst;
    new_read_valid := false;
    undefine new_read;
    join_valid := false;
    undefine join;
    link_target_valid := false;
    undefine link_target;
    drain_now := false;
    if s3_valid then
      drain_now := s3.outcome = DRAINED;
    end;

    -- Note the link that enqueue writes in this cycle
    if arrive != LLIDS then
      if busy[arrive] then
        link_target_valid := true;
        link_target := tail[arrive];
      end;
    end;

    -- Note the llids whose reads lose this cycle
    for k: llid_t do
      waits[k] := burst_due(k);
      if waits[k] then
        waits[k] := !(port_b & return_room() & bursts[0].llid = k);
      end;
    end;

    -- Read one store node for the chase engine
    cover "chase read waits for port B" bursts_n > 0 & !port_b;
    cover "chase read waits for return buffer space" bursts_n > 0 & port_b & !return_room();
    if bursts_n > 0 & port_b & return_room() then
      alias head: bursts[0] do
        m := head.next;
        if link_target_valid then
          if link_target = m & (head.link_only | !(head.left = 1 & head.tail)) then
            error "trusted link read collides with its write";
          end;
        end;
        new_read_valid := true;
        new_read.llid := head.llid;
        if head.link_only then
          new_read.kind := LINK_READ;
          head.next := store_link[m];
          head.link_only := false;
        else
          desc := store_desc[m];
          if node_state[m] != QUEUED | desc.llid != head.llid | desc.llid != written[m].llid | desc.seq != written[m].seq then
            error "chase read returns another descriptor";
          end;
          new_read.kind := DESC_READ;
          new_read.seq := desc.seq;
          new_read.node := m;
          head.left := head.left - 1;
          new_read.last := (head.left = 0);
          new_read.tail := head.tail;
          if head.left = 0 & head.tail then
            undefine new_read.link;
          elsif head.left = 0 then
            new_read.link := store_link[m];
          else
            head.next := store_link[m];
          end;
        end;
      end;
      if bursts[0].left = 0 & !bursts[0].link_only then
        bursts[0] := bursts[1];
        undefine bursts[1];
        bursts_n := bursts_n - 1;
      end;
    end;

    -- Execute the offer in S2
    if s2_valid then
      l := s2.llid;
      entry := table[l];
      s3_next_valid := true;
      s3_next.llid := l;
      s3_next.writes := true;
      s3_next.outcome := NO_OUTCOME;

      if s2.kind = OFFER_SCRUB then
        cover_scrub(entry.act);
      elsif s2.kind = OFFER_PLAIN & !entry.act then
        cover "re-offer finds the llid drained" true;
        s3_next.writes := false;
      elsif s2.kind = OFFER_PLAIN & entry.parked then
        found_parked := true;
        s3_next.writes := false;
      else
        -- Take the join, rejoin or release
        if s2.kind = OFFER_JOIN then
          if entry.act | entry.parked | entry.held_n != 0 then
            error "join offer finds the llid active";
          end;
          entry.act := true;
          hold(entry, s2.seq, s2.node);
          set_lnk(entry, s2.node, true);
          undefine entry.nxt;
        elsif s2.kind = OFFER_REJOIN then
          if entry.act | entry.parked | entry.held_n != 0 then
            error "rejoin offer finds the llid active";
          end;
          cover "rejoin offered" true;
          entry.act := true;
        elsif s2.kind = OFFER_RELEASE then
          if !entry.act | !entry.parked then
            error "release offer finds the llid not parked";
          end;
          entry.parked := false;
        end;

        merge_returns(l, entry);
        if diff(shadow[l].cnt, entry.deq_cnt) = 0 | diff(shadow[l].cnt, entry.deq_cnt) > DEPTH then
          error "active llid with no queued descriptor";
        end;

        -- Let channel 0 take the head, then channel 1 the next one
        grant0 := open0 & entry.held_n >= 1;
        if grant0 then grant_head(l, entry); end;
        grant1 := open1 & entry.held_n >= 1;
        if grant1 then grant_head(l, entry); end;
        cover "both channels grant one llid" grant0 & grant1;
        cover "both channels grant with an enqueue in flight" grant0 & grant1 & arrive = l;

        -- Report the outcome
        left := diff(shadow[l].cnt, entry.deq_cnt);
        if left = 0 then
          entry.act := false;
          s3_next.outcome := DRAINED;
          s3_next.cnt := entry.deq_cnt;
        elsif !conform & (grant0 | grant1 | s2.kind != OFFER_PLAIN) then
          -- Park without a chase request. Reads that earlier offers started go on.
          parked_behind := s1_valid & s1.llid = l & s1.kind = OFFER_PLAIN;
          parked_alone := ring_n = 1;
          parked_again := s2.kind = OFFER_RELEASE;
          joined_parked := s2.kind = OFFER_JOIN & !grant0 & !grant1;
          entry.parked := true;
          s3_next.outcome := PARK;
        else
          released_granted := s2.kind = OFFER_RELEASE & (grant0 | grant1);
          -- An offer that waits for the next round, or finds its deficit
          -- already spent, rotates without a grant
          cover "spent without a grant" spent & !grant0 & !grant1;
          if spent then
            s3_next.outcome := SPENT;
          else
            s3_next.outcome := STAY;
          end;
          plan_burst(l, new_read_valid & new_read.llid = l, CHASE_LIMIT, entry, new_burst, new_burst_valid);
        end;
      end;
      table[l] := entry;
    end;

    -- Let enqueue take a drain or a descriptor
    if drain_now then
      l := s3.llid;
      if !busy[l] then
        error "drain for an idle llid";
      end;
      if enq_cnt[l] = s3.cnt then
        if node_state[tail[l]] != PARKED then
          error "drained tail is not parked";
        end;
        free_node(tail[l]);
        busy[l] := false;
        undefine tail[l];
        undefine shadow[l].tail;
        undefine table[l].lnk;
        undefine table[l].lnk_live;
      else
        cover "drain refused" true;
        join_valid := true;
        join.llid := l;
        join.kind := OFFER_REJOIN;
      end;
    elsif arrive != LLIDS then
      l := arrive;
      found := false;
      for k: node_t do
        if !found & node_state[k] = FREE then
          n := k;
          found := true;
        end;
      end;
      desc.llid := l;
      desc.seq := enq_cnt[l];
      node_state[n] := QUEUED;
      store_desc[n] := desc;
      written[n] := desc;
      undefine store_link[n];
      enq_cnt[l] := inc(enq_cnt[l]);
      if busy[l] then
        store_link[tail[l]] := n;
      else
        busy[l] := true;
        join_valid := true;
        join.llid := l;
        join.kind := OFFER_JOIN;
        join.seq := desc.seq;
        join.node := n;
      end;
      tail[l] := n;
      shadow[l].cnt := enq_cnt[l];
      shadow[l].tail := n;
    end;

    -- Apply the outcome that left S3, unless the scheduler is cleared
    if s3_valid & !flushing then
      if s3.outcome = PARK & calendar[s3.llid] then
        error "llid on the ring or in the calendar twice";
      end;
      if s3.outcome != NO_OUTCOME then
        i := ring_index(s3.llid);
        if i = LLIDS then
          error "outcome for an llid not on the ring";
        end;
        if s3.outcome = DRAINED | s3.outcome = PARK then
          if i = 0 then ring[0] := ring[1]; end;
          undefine ring[1];
          ring_n := ring_n - 1;
          calendar[s3.llid] := s3.outcome = PARK;
        elsif s3.outcome = SPENT & ring_n = 2 & i = 0 then
          ring[0] := ring[1];
          ring[1].llid := s3.llid;
          ring[1].kind := OFFER_PLAIN;
          undefine ring[1].seq;
          undefine ring[1].node;
        end;
      end;
    end;

    -- Fill S0 with a scrub offer or the next ring entry
    if scrub != LLIDS then
      s0_valid := true;
      s0.llid := scrub;
      s0.kind := OFFER_SCRUB;
    elsif ring_n = 1 then
      s0_valid := true;
      i := 0;
    else
      -- The last llid of the current round is offered in every cycle. The
      -- rounds are not modelled, so the choice again stands for that llid
      -- and offers the llid of the latest offer in flight once more.
      if again = 1 then
        i := ring_index(last_offer());
        if i < ring_n then
          if ring[i].kind = OFFER_PLAIN then
            s0_valid := true;
            turn := (i + 1) % 3;
          end;
        end;
      end;
      for k: 0..2 do
        if !s0_valid then
          i := (turn + k) % 3;
          if i < ring_n then
            if !((s1_valid & s1.kind != OFFER_SCRUB & s1.llid = ring[i].llid)
                 | (s2_valid & s2.kind != OFFER_SCRUB & s2.llid = ring[i].llid)) then
              s0_valid := true;
              turn := (i + 1) % 3;
            end;
          end;
        end;
      end;
    end;
    if s0_valid & scrub = LLIDS then
      cover "llid alone on the ring offered every cycle"
        s1_valid & s2_valid & s1.llid = ring[i].llid & s2.llid = ring[i].llid;
      if LAST = 1 then
        cover_last(ring_n = 2 & s1_valid & s2_valid & s1.llid = ring[i].llid & s2.llid = ring[i].llid);
      end;
      if s3_valid then
        cover "llid offered in the cycle its outcome returns"
          s3.llid = ring[i].llid & s3.outcome != NO_OUTCOME & ring_n = 2;
      end;
      s0.llid := ring[i].llid;
      s0.kind := ring[i].kind;
      if ring[i].kind = OFFER_JOIN then
        s0.seq := ring[i].seq;
        s0.node := ring[i].node;
      end;
      ring[i].kind := OFFER_PLAIN;
      undefine ring[i].seq;
      undefine ring[i].node;
    end;

    -- Append a join or rejoin behind the ring
    if join_valid & !flushing then
      if ring_index(join.llid) != LLIDS | calendar[join.llid] | table[join.llid].act then
        error "join for an llid already on the ring";
      end;
      ring[ring_n] := join;
      ring_n := ring_n + 1;
    end;

    -- Cover the shaped outcome
    if SHAPING = 1 then
      cover_shaping(found_parked, parked_behind, parked_alone, parked_again, joined_parked,
                    released_granted,
                    release != LLIDS & join_valid & join.kind = OFFER_JOIN,
                    release != LLIDS & join_valid & join.kind = OFFER_REJOIN,
                    release != LLIDS & s3_valid & s3.outcome = SPENT,
                    release != LLIDS & s3_valid & s3.outcome = DRAINED);
    end;

    -- Append a released llid after any join
    if release != LLIDS then
      if ring_index(release) != LLIDS then
        error "llid on the ring or in the calendar twice";
      end;
      calendar[release] := false;
      ring[ring_n].llid := release;
      ring[ring_n].kind := OFFER_RELEASE;
      undefine ring[ring_n].seq;
      undefine ring[ring_n].node;
      ring_n := ring_n + 1;
    end;

    -- Advance the pipeline
    s3_valid := s3_next_valid;
    s3 := s3_next;
    s2_valid := s1_valid;
    s2 := s1;
    s1_valid := s0_valid;
    s1 := s0;

    if pipe2_valid then
      assert returns_n < RETURNS "return buffer overflow";
      returns[returns_n] := pipe2;
      returns_n := returns_n + 1;
    end;
    pipe2_valid := pipe1_valid;
    pipe2 := pipe1;
    pipe1_valid := new_read_valid;
    pipe1 := new_read;

    if new_burst_valid then
      if table[new_burst.llid].parked then
        error "parked llid starts a chase read";
      end;
      bursts[bursts_n] := new_burst;
      bursts_n := bursts_n + 1;
    end;

    -- Age the reads of parked llids
    for k: llid_t do
      if !table[k].parked | !reads_out(k) then
        undefine park_age[k];
      else
        if isundefined(park_age[k]) then
          park_age[k] := 0;
          parked_reading := true;
        end;
        if waits[k] then
          parked_read_waits := true;
        elsif park_age[k] = PARK_RETURN then
          error "parked llid reads past its bound";
        else
          park_age[k] := park_age[k] + 1;
          parked_read_bound := park_age[k] = PARK_RETURN;
        end;
      end;
    end;
    if SHAPING = 1 then
      cover_parked_reads(parked_reading, parked_read_waits, parked_read_bound);
    end;

    for k: llid_t do
      rebase(k);
    end;
  end;
end;

-- Stop and resume traffic

function quiescent(): boolean;
begin
  return !s1_valid & !s2_valid & !s3_valid & ring_n = 0 & bursts_n = 0
         & !pipe1_valid & !pipe2_valid & returns_n = 0
         & count_state(FREE) = NODES
         & forall l: llid_t do !calendar[l] & !table[l].parked end;
end;

-- Stop every outside event so that a stuck pipeline shows as a deadlock.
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

-- Flush with llids parked

-- The ring, the calendar and the chase are emptied at once, and the scheduler,
-- the calendar and the chase take nothing while the offers in flight run out
-- with the channels closed. The scan follows at once.
rule "flush"
  SHAPING = 1 & !quiet & !flushing & exists l: llid_t do table[l].parked end
==>
begin
  flushing := true;
  clear_scheduler();
  clear_chase();
end;

-- Clear the tables and the pool only after the last write-back
rule "scan"
  flushing & !s1_valid & !s2_valid & !s3_valid
==>
begin
  clear_tables();
  flushing := false;
end;

cover "flush meets a park outcome"
  SHAPING = 0 | (flushing & s3_valid & s3.outcome = PARK);

cover "flush meets a release offer"
  SHAPING = 0 | (flushing & ((s1_valid & s1.kind = OFFER_RELEASE) | (s2_valid & s2.kind = OFFER_RELEASE)));

cover "flush meets a waiting parked llid"
  SHAPING = 0 | (flushing & exists l: llid_t do
    table[l].parked & !(s3_valid & s3.llid = l & s3.outcome = PARK)
    & !((s1_valid & s1.llid = l & s1.kind = OFFER_RELEASE) | (s2_valid & s2.llid = l & s2.kind = OFFER_RELEASE))
  end);

-- Checks

invariant "free plus queued equals pool"
  count_state(FREE) + count_state(PARKED) + total_queued() = NODES;

invariant "parked node is a live link holder"
  forall n: node_t do
    node_state[n] = PARKED ->
      exists l: llid_t do
        busy[l] & !isundefined(table[l].lnk) & table[l].lnk = n & table[l].lnk_live
      end
  end;

invariant "queued nodes hold distinct positions"
  forall a: node_t do forall b: node_t do
    (a != b & node_state[a] = QUEUED & node_state[b] = QUEUED)
      -> (written[a].llid != written[b].llid | written[a].seq != written[b].seq)
  end end;

invariant "idle llid is not parked"
  forall l: llid_t do
    !busy[l] -> (!table[l].parked & !calendar[l])
  end;

invariant "busy llid is on the ring, in the calendar or draining"
  flushing | forall l: llid_t do
    busy[l] = (ring_index(l) != LLIDS | calendar[l] | (s3_valid & s3.llid = l & s3.outcome = DRAINED))
  end;

invariant "llid on the ring or in the calendar at most once"
  (ring_n = 2 -> ring[0].llid != ring[1].llid)
  & forall l: llid_t do !(calendar[l] & ring_index(l) != LLIDS) end;

invariant "parked llid is in the calendar or on its way back"
  forall l: llid_t do
    (table[l].parked & !flushing -> (calendar[l] | release_pending(l) | (s3_valid & s3.llid = l & s3.outcome = PARK)))
    & (calendar[l] -> (table[l].parked & table[l].act & queued(l) > 0))
  end;

invariant "parked llid holds no chase context"
  forall l: llid_t do
    table[l].parked -> descriptors_held(l) <= PARK_HOLD
  end;
