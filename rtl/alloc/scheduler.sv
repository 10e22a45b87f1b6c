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

  output logic                offer_valid,
  output ring_entry_t         offer,

  input  logic                outcome_valid,
  input  logic [LLID_W-1:0]   outcome_llid,
  input  outcome_e            outcome,

  output logic [WEIGHT_W-1:0] weight,
  input  logic                weight_wr_en,
  input  logic [LLID_W-1:0]   weight_wr_llid,
  input  logic [WEIGHT_W-1:0] weight_wr_data,

  output logic [LLID_W:0]     ring_count
);

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int DELAY  = 3;

  // Offer slots at the head of the ring
  logic              slot_valid [SLOTS];
  ring_entry_t       slot       [SLOTS];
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
  ring_entry_t   queue_first;
  logic          queue_push_second;
  logic          queue_room;
  logic          queue_pop;
  logic          queue_head_valid;
  ring_entry_t   queue_head;
  logic [LLID_W:0] queue_count;

  scheduler_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .clear          (flushing),
    .push_first     (queue_push_first),
    .first_entry    (queue_first),
    .push_second    (queue_push_second),
    .second_entry   (join_entry),
    .room_for_first (queue_room),
    .pop            (queue_pop),
    .head_valid     (queue_head_valid),
    .head           (queue_head),
    .count          (queue_count)
  );

  // Resolve the outcome of the oldest offer
  logic              resolving;
  logic [SLOT_W-1:0] resolved_slot;
  logic              resolved_last;
  logic              remove;
  logic              rotate_out;

  always_comb begin
    resolving     = flight_made[DELAY-1] && flight_live[DELAY-1] && outcome_valid;
    resolved_slot = flight_slot[DELAY-1];

    // Act on a spent outcome only when no later offer of the LLID is in flight
    resolved_last = !(offer_valid && offer_live && offer_slot == resolved_slot);
    for (int d = 0; d < DELAY - 1; d++) begin
      if (flight_made[d] && flight_live[d] && flight_slot[d] == resolved_slot)
        resolved_last = 1'b0;
    end

    rotate_out = resolving && outcome == OUT_SPENT && resolved_last
                 && queue_count != '0 && queue_room;
    remove     = resolving && (outcome == OUT_DRAINED || rotate_out);

    queue_push_first = rotate_out;
    queue_first           = slot[resolved_slot];
    queue_first.join_kind = JOIN_NONE;
  end

  // Refill slots and take joins
  logic        slot_valid_next [SLOTS];
  ring_entry_t slot_next       [SLOTS];

  always_comb begin
    logic placed;

    for (int i = 0; i < SLOTS; i++) begin
      slot_valid_next[i] = slot_valid[i] && !(remove && resolved_slot == SLOT_W'(i));
      slot_next[i]       = slot[i];
    end

    // Fill one empty slot from the queue, or straight from a join when the queue is empty
    queue_pop         = 1'b0;
    queue_push_second = join_valid;
    placed            = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_valid_next[i] && !placed) begin
        if (queue_head_valid) begin
          slot_valid_next[i] = 1'b1;
          slot_next[i]       = queue_head;
          queue_pop          = 1'b1;
          placed             = 1'b1;
        end else if (join_valid && queue_count == '0) begin
          slot_valid_next[i] = 1'b1;
          slot_next[i]       = join_entry;
          queue_push_second  = 1'b0;
          placed             = 1'b1;
        end
      end
    end
  end

  // Choose the next offer
  // Take the flight record and the ring count as they stood at the start of
  // the cycle, to keep the outcome out of this path. A refilled slot may then
  // wait a cycle, and a stale count allows one extra re-offer, which the
  // pipeline's forwarding handles.
  logic              live_next [DELAY];
  logic              offer_live_next;
  logic              offer_take;
  logic [SLOT_W-1:0] offer_pick;

  always_comb begin
    logic            alone;
    logic            in_flight [SLOTS];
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
    end

    offer_take = 1'b0;
    offer_pick = rotate;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      index = (SLOT_W + 1)'(rotate) + (SLOT_W + 1)'(step);
      if (index >= (SLOT_W + 1)'(SLOTS)) index = index - (SLOT_W + 1)'(SLOTS);
      if (slot_valid_next[index[SLOT_W-1:0]] && (alone || !in_flight[index[SLOT_W-1:0]])) begin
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

    for (int i = 0; i < SLOTS; i++) slot[i] <= slot_next[i];
    if (offer_take) slot[offer_pick].join_kind <= JOIN_NONE;

    flight_slot[0] <= offer_slot;
    for (int d = 1; d < DELAY; d++) flight_slot[d] <= flight_slot[d-1];
    offer      <= slot_next[offer_pick];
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

  // Weight table
  // Weights are stored XOR 64, so the zeroed block RAM reads 64 at power-on.
  logic [WEIGHT_W-1:0] weight_table [NUM_LLID];
  logic [WEIGHT_W-1:0] weight_stored;
  logic                weight_hit;
  logic [WEIGHT_W-1:0] weight_written;

  initial begin
    for (int i = 0; i < NUM_LLID; i++) weight_table[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (weight_wr_en) weight_table[weight_wr_llid] <= weight_wr_data ^ WEIGHT_RESET;
    weight_stored <= weight_table[offer.llid];
  end

  // Forward a write to the read of the same LLID in its cycle
  always_ff @(posedge clk) begin
    weight_hit     <= weight_wr_en && weight_wr_llid == offer.llid;
    weight_written <= weight_wr_data;
  end

  assign weight = weight_hit ? weight_written : weight_stored ^ WEIGHT_RESET;

`ifndef SYNTHESIS
  // Check the ring
  logic on_ring [NUM_LLID];

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      for (int i = 0; i < NUM_LLID; i++) on_ring[i] <= 1'b0;
    end else begin
      if (resolving && outcome == OUT_DRAINED) on_ring[slot[resolved_slot].llid] <= 1'b0;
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
