// Active-LLID scheduler
module scheduler
  import olt_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flushing,
  input  logic                hold,

  input  logic                join_valid,
  input  ring_entry_t         join_entry,
  input  logic                release_valid,
  input  logic [LLID_W-1:0]   release_llid,
  output logic                release_taken,

  output logic                offer_valid,
  output ring_entry_t         offer,
  output logic                offer_round,
  output logic                offer_alone,
  input  logic                current_round,
  input  logic                current_single,
  input  logic                round_advance,

  input  logic                outcome_valid,
  input  logic [LLID_W-1:0]   outcome_llid,
  input  outcome_e            outcome,
  input  logic                outcome_round,
  input  logic                outcome_short_visit,
  input  logic                outcome_backlog,

  output logic                offer_next,
  output logic [LLID_W-1:0]   offer_next_llid,
  input  logic [LLID_W-1:0]   pass_llid,
  input  logic                reoffer_wanted,
  output logic                fetch_valid [2],
  output logic [LLID_W-1:0]   fetch_llid [2],
  input  logic                fetch_taken [2],
  output logic                queue_current,

  output logic [WEIGHT_W-1:0] weight,
  output logic [PROFILE_W-1:0] pass_profile,
  output logic [PROFILE_W-1:0] pass_index,
  output logic [PROFILE_W-1:0] pass_index_read,
  output logic [PROFILE_W-1:0] pass_index_written,
  output logic                pass_index_forward,
  output logic                pass_index_bad,
  input  logic                weight_wr_en,
  input  logic [LLID_W-1:0]   weight_wr_llid,
  input  logic [WEIGHT_W-1:0] weight_wr_data,
  input  logic                index_wr_en,
  input  logic [LLID_W-1:0]   index_wr_llid,
  input  logic [PROFILE_W-1:0] index_wr_data,
  output logic                index_error,
  output logic [LLID_W-1:0]   index_error_llid,
  output logic                index_landed,

  output logic [LLID_W:0]     ring_count
);

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int DELAY  = 3;

  // Offer slots at the head of the ring
  logic              slot_valid [SLOTS];
  ring_entry_t       slot       [SLOTS];
  logic              slot_round [SLOTS];
  logic [SLOT_W-1:0] rotate;

  // Offers in flight, oldest last
  // A dead entry belongs to a slot that has emptied since its offer.
  logic              offer_live;
  logic [SLOT_W-1:0] offer_slot;
  logic              flight_made [DELAY];
  logic              flight_live [DELAY];
  logic [SLOT_W-1:0] flight_slot [DELAY];

  // Ring queue
  logic          queue_push_first;
  ring_place_t   queue_first;
  logic          queue_push_second;
  ring_place_t   queue_second;
  logic          queue_room;
  logic          queue_pop;
  logic          queue_head_valid;
  ring_place_t   queue_head;
  logic          queue_behind_valid;
  ring_place_t   queue_behind;
  logic          queue_fetched [2];
  logic [LLID_W:0] queue_count;

  scheduler_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .clear          (flushing),
    .push_first     (queue_push_first),
    .first_entry    (queue_first),
    .push_second    (queue_push_second),
    .second_entry   (queue_second),
    .room_for_first (queue_room),
    .pop            (queue_pop),
    .head_valid     (queue_head_valid),
    .head           (queue_head),
    .second_valid   (queue_behind_valid),
    .second         (queue_behind),
    .mark           (fetch_taken),
    .marked         (queue_fetched),
    .count          (queue_count)
  );

  // Resolve the outcome of the oldest offer
  // The last LLID of the current round keeps its slot when it spends,
  // because its spend starts the next round, in which it is current again.
  // Its flag is registered for the offer resolved in the next cycle, to keep
  // it off the outcome's path.
  logic              ends_round;
  logic              resolving;
  logic [SLOT_W-1:0] resolved_slot;
  logic              resolved_last;
  logic              remove;
  logic              rotate_out;
  ring_entry_t       rotate_entry;

  always_ff @(posedge clk) begin
    ends_round <= current_single && slot_round[flight_slot[DELAY-2]] == current_round;
  end

  always_comb begin
    resolving     = flight_made[DELAY-1] && flight_live[DELAY-1] && outcome_valid;
    resolved_slot = flight_slot[DELAY-1];

    // Act on a spent outcome only when no later offer of the LLID is in flight
    resolved_last = !(offer_valid && offer_live && offer_slot == resolved_slot);
    for (int d = 0; d < DELAY - 1; d++) begin
      if (flight_made[d] && flight_live[d] && flight_slot[d] == resolved_slot)
        resolved_last = 1'b0;
    end

    rotate_out = resolving && outcome == OUT_SPENT && resolved_last && !ends_round
                 && queue_count != '0 && queue_room;
    remove     = resolving && (outcome == OUT_DRAINED || outcome == OUT_PARKED || rotate_out);

    rotate_entry           = slot[resolved_slot];
    rotate_entry.join_kind = JOIN_NONE;
  end

  // Refill slots and take joins
  // A join takes its round at its first offer, so its queued round is unused.
  logic        slot_valid_next [SLOTS];
  ring_entry_t slot_next       [SLOTS];
  logic        slot_round_next [SLOTS];
  logic        slot_filled     [SLOTS];

  always_comb begin
    logic placed;

    for (int i = 0; i < SLOTS; i++) begin
      slot_filled[i]     = 1'b0;
      slot_valid_next[i] = slot_valid[i] && !(remove && resolved_slot == SLOT_W'(i));
      slot_next[i]       = slot[i];
      slot_round_next[i] = slot_round[i];
      if (resolving && (outcome == OUT_STAY || outcome == OUT_SPENT) && resolved_slot == SLOT_W'(i))
        slot_round_next[i] = outcome_round;
    end

    // Fill one empty slot from the queue, or straight from a join when the queue is empty
    queue_pop         = 1'b0;
    queue_push_second = join_valid;
    placed            = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_valid_next[i] && !placed) begin
        if (queue_head_valid) begin
          slot_valid_next[i] = 1'b1;
          slot_next[i]       = queue_head.entry;
          slot_round_next[i] = queue_head.round;
          slot_filled[i]     = 1'b1;
          queue_pop          = 1'b1;
          placed             = 1'b1;
        end else if (join_valid && queue_count == '0) begin
          slot_valid_next[i] = 1'b1;
          slot_next[i]       = join_entry;
          slot_filled[i]     = 1'b1;
          queue_push_second  = 1'b0;
          placed             = 1'b1;
        end
      end
    end

    // Order the tail as rotation, join, release, two places a cycle. A join
    // moves to the first place when no rotation takes it, so that a release
    // can follow it.
    queue_push_first = rotate_out;
    queue_first      = '{round: outcome_round, short_visit: outcome_short_visit,
                         entry: rotate_entry};
    queue_second     = '{round: 1'b0, short_visit: 1'b0, entry: join_entry};
    release_taken    = release_valid && (!queue_push_second || (!rotate_out && queue_room));
    if (release_taken) begin
      if (queue_push_second) begin
        queue_push_first = 1'b1;
        queue_first      = '{round: 1'b0, short_visit: 1'b0, entry: join_entry};
      end
      queue_push_second            = 1'b1;
      queue_second                 = '0;
      queue_second.entry.llid      = release_llid;
      queue_second.entry.join_kind = JOIN_RELEASE;
    end
  end

  // Mark the slots whose last offer found more queued than a read ahead, and
  // the slots that took a JOIN, REJOIN or RELEASE whose first outcome is not
  // yet back. Such an offer clears its kind, but its round is known only when
  // its outcome returns.
  logic slot_backlog [SLOTS];
  logic slot_unknown [SLOTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst || flushing) begin
        slot_backlog[i] <= 1'b0;
        slot_unknown[i] <= 1'b0;
      end else if (slot_filled[i]) begin
        slot_backlog[i] <= 1'b0;
        slot_unknown[i] <= slot_next[i].join_kind != JOIN_NONE;
      end else if (resolving && resolved_slot == SLOT_W'(i)) begin
        slot_backlog[i] <= outcome_backlog;
        slot_unknown[i] <= 1'b0;
      end
    end
  end

  // Find the last LLID of the current round
  // A slot holds it when the pipeline counts one LLID in the current round
  // and the slot's round is that round. A join, rejoin or release in any slot
  // has no round yet and may join the current one, so it clears the flags.
  // The flags are registered and one cycle old, except that an advance
  // clears them at once. A stale flag costs at most a wasted re-offer, which
  // the pipeline's forwarding handles. On a ring that fits in the slots only
  // an LLID whose last offer found a backlog is offered alone. A lightly
  // loaded one ends its visit once its cache is empty, and the offers already
  // chosen for it in the three cycles before would be lost to the others.
  logic solo [SLOTS];
  logic solo_any;
  logic short_ring;

  assign short_ring = ring_count <= (LLID_W + 1)'(SLOTS);

  always_ff @(posedge clk) begin
    logic keep;
    logic last;
    logic any;

    keep = !rst && !flushing && current_single && !round_advance;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && (slot[i].join_kind != JOIN_NONE || slot_unknown[i])) keep = 1'b0;
    end
    any = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      last    = keep && slot_valid[i] && slot_round[i] == current_round
                && (slot_backlog[i] || !short_ring);
      solo[i] <= last;
      any     = any || last;
    end
    solo_any <= any;
  end

  // Offer a slot again while its offer is in flight when the ring fits in the
  // slots and the grant pipeline asks for it. Otherwise a ring of two LLIDs
  // gets an offer in only two cycles of four, and its backlogged LLID stays
  // below the rate that it reaches alone.
  logic spare;

  always_ff @(posedge clk) begin
    if (rst || flushing) spare <= 1'b0;
    else                 spare <= ring_count <= (LLID_W + 1)'(SLOTS) && reoffer_wanted;
  end

  // Choose the next offer
  // Take the flight record and the ring count as they stood at the start of
  // the cycle, to keep the outcome out of this path. A refilled slot may then
  // wait a cycle, and a stale count allows one extra re-offer, which the
  // pipeline's forwarding handles. While the last LLID of the current round
  // sits in a slot, only it is offered, in every cycle as if alone on the
  // ring, because the other slots hold LLIDs that wait for the next round.
  logic              live_next [DELAY];
  logic              offer_live_next;
  logic              offer_take;
  logic [SLOT_W-1:0] offer_pick;
  logic              alone;

  always_comb begin
    logic            in_flight [SLOTS];
    logic            eligible [SLOTS];
    logic [SLOT_W:0] index;

    offer_live_next = offer_valid && offer_live && !(remove && offer_slot == resolved_slot);
    for (int d = 0; d < DELAY; d++) begin
      live_next[d] = flight_live[d] && !(remove && flight_slot[d] == resolved_slot);
    end

    alone = ring_count == (LLID_W + 1)'(1);
    for (int i = 0; i < SLOTS; i++) begin
      in_flight[i] = offer_valid && offer_live && offer_slot == SLOT_W'(i);
      for (int d = 0; d < DELAY - 1; d++) begin
        if (flight_made[d] && flight_live[d] && flight_slot[d] == SLOT_W'(i)) in_flight[i] = 1'b1;
      end
      eligible[i] = solo_any ? solo[i] : alone || spare || !in_flight[i];
    end

    offer_take = 1'b0;
    offer_pick = rotate;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      index = (SLOT_W + 1)'(rotate) + (SLOT_W + 1)'(step);
      if (index >= (SLOT_W + 1)'(SLOTS)) index = index - (SLOT_W + 1)'(SLOTS);
      if (slot_valid_next[index[SLOT_W-1:0]] && eligible[index[SLOT_W-1:0]]) begin
        offer_take = 1'b1;
        offer_pick = index[SLOT_W-1:0];
      end
    end
    // Leave the next cycle without an offer when the scrub asks for one
    offer_take = offer_take && !flushing && !hold;
  end

  // Update slots, offers and the flight record
  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      for (int i = 0; i < SLOTS; i++) slot_valid[i] <= 1'b0;
      for (int d = 0; d < DELAY; d++) begin
        flight_made[d] <= 1'b0;
        flight_live[d] <= 1'b0;
      end
      offer_valid <= 1'b0;
      offer_live  <= 1'b0;
      rotate      <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) slot_valid[i] <= slot_valid_next[i];

      flight_made[0] <= offer_valid;
      flight_live[0] <= offer_live_next;
      for (int d = 1; d < DELAY; d++) begin
        flight_made[d] <= flight_made[d-1];
        flight_live[d] <= live_next[d-1];
      end

      offer_valid <= offer_take;
      offer_live  <= offer_take;
      if (offer_take) rotate <= offer_pick == SLOT_W'(SLOTS - 1) ? '0 : offer_pick + 1'b1;
    end

    for (int i = 0; i < SLOTS; i++) begin
      slot[i]       <= slot_next[i];
      slot_round[i] <= slot_round_next[i];
    end
    if (offer_take) slot[offer_pick].join_kind <= JOIN_NONE;

    flight_slot[0] <= offer_slot;
    for (int d = 1; d < DELAY; d++) flight_slot[d] <= flight_slot[d-1];
    offer       <= slot_next[offer_pick];
    offer_round <= slot_round_next[offer_pick];
    offer_alone <= alone;
    offer_slot <= offer_pick;
  end

  // Count the ring
  logic [LLID_W:0] occupied;

  always_comb begin
    occupied = '0;
    for (int i = 0; i < SLOTS; i++) occupied = occupied + (LLID_W + 1)'(slot_valid[i]);
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) ring_count <= '0;
    else                 ring_count <= occupied + queue_count;
  end

  // Tell the pipeline whether the queue head may be of the current round
  // A JOIN, REJOIN or RELEASE has no round yet, and an LLID of the current
  // round can sit behind it. Behind a rotation of the next round none can,
  // because an LLID of the current round rotates only while none waits.
  assign queue_current  = queue_head_valid && (queue_head.entry.join_kind != JOIN_NONE
                                               || queue_head.round == current_round);

  // Name the queued LLIDs of the current round that a fetch pass may take
  // Both come from the queue's front registers, so an LLID named here is not
  // yet in a slot and no offer of it is in flight. Each is fetched once, and
  // only at a weight of 2 or less, whose visits are too short for the chase
  // to catch up.
  assign fetch_valid[0] = queue_head_valid && queue_head.entry.join_kind == JOIN_NONE
                          && queue_head.round == current_round && queue_head.short_visit
                          && !queue_fetched[0];
  assign fetch_valid[1] = queue_behind_valid && queue_behind.entry.join_kind == JOIN_NONE
                          && queue_behind.round == current_round && queue_behind.short_visit
                          && !queue_fetched[1];
  assign fetch_llid[0]  = queue_head.entry.llid;
  assign fetch_llid[1]  = queue_behind.entry.llid;

  // Weight table
  // Weights are stored XOR 2, so the zeroed block RAM reads weight 2 and
  // profile 0 with a good check at power-on. Port A is read for the next
  // offer, one cycle before S0. Port B reads, merges and writes back the host
  // writes and the index repair, which land two cycles after they start.
  // A read that meets a write on the other port is forwarded, so the RAM's
  // own collision behaviour does not matter and must not cost a second block
  (* no_rw_check *)
  weight_word_t weight_table [NUM_LLID];
  weight_word_t      word_read;
  weight_word_t      word_landing;
  logic              landing_en;
  logic [LLID_W-1:0] landing_llid;

  initial begin
    for (int i = 0; i < NUM_LLID; i++) weight_table[i] = '0;
  end

  // Start a host write, or a repair when the port is idle
  // Port B either reads or writes in a cycle, so a host write that meets a
  // landing repair waits one cycle in the pending register.
  typedef enum logic [1:0] {
    MERGE_WEIGHT,
    MERGE_INDEX,
    MERGE_REPAIR
  } merge_e;

  logic                      host_en;
  logic [LLID_W-1:0]         host_llid;
  merge_e                    host_merge;
  logic [WEIGHT_VALUE_W-1:0] host_weight;
  logic                      pending_en;
  logic [LLID_W-1:0]         pending_llid;
  merge_e                    pending_merge;
  logic [WEIGHT_VALUE_W-1:0] pending_weight;
  logic [PROFILE_W-1:0]      pending_index;

  logic                      port_read;
  logic [LLID_W-1:0]         port_llid;
  merge_e                    port_merge;
  logic [WEIGHT_VALUE_W-1:0] port_weight;
  logic [PROFILE_W-1:0]      port_index;
  weight_word_t              port_word;
  logic                      merge_en;
  logic [LLID_W-1:0]         merge_llid;
  merge_e                    merge_kind;
  logic [WEIGHT_VALUE_W-1:0] merge_weight;
  logic [PROFILE_W-1:0]      merge_index;
  logic                      repair_en;
  logic [LLID_W-1:0]         repair_llid;

  // Clamp a host weight to 1..1023
  always_comb begin
    host_en     = weight_wr_en || index_wr_en;
    host_llid   = weight_wr_en ? weight_wr_llid : index_wr_llid;
    host_merge  = weight_wr_en ? MERGE_WEIGHT : MERGE_INDEX;
    if (weight_wr_data == '0)           host_weight = WEIGHT_VALUE_W'(1);
    else if (weight_wr_data > 16'd1023) host_weight = WEIGHT_VALUE_W'(1023);
    else                                host_weight = weight_wr_data[WEIGHT_VALUE_W-1:0];
  end

  always_comb begin
    port_read   = !landing_en && (host_en || pending_en
                                  || (repair_en && !merge_en));
    port_llid   = repair_llid;
    port_merge  = MERGE_REPAIR;
    port_weight = host_weight;
    port_index  = index_wr_data;
    if (pending_en) begin
      port_llid   = pending_llid;
      port_merge  = pending_merge;
      port_weight = pending_weight;
      port_index  = pending_index;
    end else if (host_en) begin
      port_llid  = host_llid;
      port_merge = host_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_en <= 1'b0;
    end else if (landing_en && host_en) begin
      pending_en <= 1'b1;
    end else if (!landing_en) begin
      pending_en <= 1'b0;
    end
    if (!pending_en) begin
      pending_llid   <= host_llid;
      pending_merge  <= host_merge;
      pending_weight <= host_weight;
      pending_index  <= index_wr_data;
    end
  end

  // Merge the field into the word read
  weight_word_t word_merged;
  merge_e       landing_kind;

  // A repair leaves a word whose index passes its check again, because a
  // host write landed after the offer's read
  always_comb begin
    word_merged = port_word;
    case (merge_kind)
      MERGE_WEIGHT: word_merged.weight = merge_weight ^ WEIGHT_VALUE_W'(WEIGHT_RESET);
      MERGE_INDEX:  word_merged.index  = merge_index;
      default: begin
        if ({port_word.parity_odd, port_word.parity_even} != index_parity(port_word.index))
          word_merged.index = '0;
      end
    endcase
    {word_merged.parity_odd, word_merged.parity_even} = index_parity(word_merged.index);
  end

  // Port B, one access a cycle
  logic [LLID_W-1:0] port_address;

  assign port_address = landing_en ? landing_llid : port_llid;

  always_ff @(posedge clk) begin
    if (landing_en)     weight_table[port_address] <= word_landing;
    else if (port_read) port_word <= weight_table[port_address];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_en   <= 1'b0;
      landing_en <= 1'b0;
    end else begin
      merge_en   <= port_read;
      landing_en <= merge_en;
    end
    merge_llid   <= port_llid;
    merge_kind   <= port_merge;
    merge_weight <= port_weight;
    merge_index  <= port_index;
    landing_llid <= merge_llid;
    landing_kind <= merge_kind;
    word_landing <= word_merged;
  end

  assign index_landed = landing_en && landing_kind == MERGE_INDEX;

  // Read for the next pass, and forward a write landing in that cycle
  // A cycle without an offer reads the word of the pipeline's no-grant pass.
  logic [LLID_W-1:0] next_llid;
  logic [LLID_W-1:0] read_llid;
  logic              word_hit;
  weight_word_t      word_written;
  weight_word_t      word;

  assign next_llid       = slot_next[offer_pick].llid;
  assign offer_next      = offer_take;
  assign offer_next_llid = next_llid;
  assign read_llid       = offer_take ? next_llid : pass_llid;

  // Compare the landing write with both addresses, so that the offer pick
  // is the last select of the hit
  logic hit_next;
  logic hit_pass;

  assign hit_next = landing_en && landing_llid == next_llid;
  assign hit_pass = landing_en && landing_llid == pass_llid;

  always_ff @(posedge clk) begin
    word_read    <= weight_table[read_llid];
    word_hit     <= offer_take ? hit_next : hit_pass;
    word_written <= word_landing;
  end

  assign word = word_hit ? word_written : word_read;

  // Check the index at S0
  // A failed index serves the offer unshaped and is repaired to profile 0
  // in the next cycle, unless a host write holds the port.
  logic index_good;

  assign index_good   = {word.parity_odd, word.parity_even} == index_parity(word.index);
  assign pass_profile   = index_good ? word.index : '0;
  assign pass_index     = word.index;

  // Give the parts of the index apart too, so that the profile read can take
  // the RAM's output through a single select
  assign pass_index_read    = word_read.index;
  assign pass_index_written = word_written.index;
  assign pass_index_forward = word_hit;
  assign pass_index_bad = !index_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      repair_en   <= 1'b0;
      index_error <= 1'b0;
    end else begin
      repair_en   <= offer_valid && !index_good;
      index_error <= offer_valid && !index_good;
    end
    repair_llid      <= offer.llid;
    index_error_llid <= offer.llid;
    weight           <= WEIGHT_W'(word.weight ^ WEIGHT_VALUE_W'(WEIGHT_RESET));
  end

`ifndef SYNTHESIS
  // Check the ring
  logic on_ring [NUM_LLID];

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      for (int i = 0; i < NUM_LLID; i++) on_ring[i] <= 1'b0;
    end else begin
      if (resolving && (outcome == OUT_DRAINED || outcome == OUT_PARKED))
        on_ring[slot[resolved_slot].llid] <= 1'b0;
      if (release_taken) begin
        assert (!on_ring[release_llid] || (resolving && outcome == OUT_PARKED
                                           && slot[resolved_slot].llid == release_llid))
          else $error("scheduler: llid %0d released while on the ring", release_llid);
        on_ring[release_llid] <= 1'b1;
      end
      if (join_valid) begin
        assert (!on_ring[join_entry.llid] || (resolving && outcome == OUT_DRAINED
                                              && slot[resolved_slot].llid == join_entry.llid))
          else $error("scheduler: llid %0d joined while on the ring", join_entry.llid);
        on_ring[join_entry.llid] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !flushing) begin
      assert (outcome_valid == flight_made[DELAY-1])
        else $error("scheduler: outcome without an offer in flight");
      assert (!resolving || outcome_llid == slot[resolved_slot].llid)
        else $error("scheduler: outcome for llid %0d in the slot of llid %0d",
                    outcome_llid, slot[resolved_slot].llid);
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          assert (!(slot_valid[i] && slot_valid[j] && slot[i].llid == slot[j].llid))
            else $error("scheduler: llid %0d in two slots", slot[i].llid);
        end
      end
    end
  end
`endif

endmodule
