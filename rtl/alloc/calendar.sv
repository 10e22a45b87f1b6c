// Eligibility calendar of parked LLIDs
module calendar
  import olt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic [TICK_W-1:0]     tick,

  input  logic                  insert_valid,
  input  logic [LLID_W-1:0]     insert_llid,
  // The bits below 2^-6 quanta fall into the shortfall's rounding
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0]           insert_level,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]            insert_stamp,
  input  logic [MANTISSA_W-1:0] insert_mantissa,
  input  logic [EXPONENT_W-1:0] insert_exponent,

  input  logic                  drain_start,

  output logic                  release_valid,
  output logic [LLID_W-1:0]     release_llid,
  input  logic                  release_taken,

  input  logic                  scrub_req,
  input  logic                  scrub_force,
  input  logic [LLID_W-1:0]     scrub_llid,
  output logic                  scrub_take,

  output logic [LLID_W:0]       count,
  output logic                  draining,
  output ecc_report_t           ecc_link,
  output logic                  link_lost
);

  localparam int SLOTS     = 144;
  localparam int SLOT_W    = 8;
  localparam int SHORT_W   = 17;
  localparam int PRODUCT_W = SHORT_W + MANTISSA_W;
  localparam int SHIFTED_W = PRODUCT_W - 4;
  localparam int LINK_W    = LLID_W + 1;
  localparam int LINK_P    = secded_parity(LINK_W);
  localparam int FIFO_W    = 4;
  localparam int HELD      = 4;

  typedef struct packed {
    logic              valid;
    logic [LLID_W-1:0] next;
  } link_t;

  // A: shortfall in units of 2^-6 quanta, rounded up
  // The level comes one unit low, so its complement is the shortfall in
  // units of 2^-12 quanta.
  logic                  a_valid;
  logic [LLID_W-1:0]     a_llid;
  logic [SHORT_W-1:0]    a_short;
  logic [MANTISSA_W-1:0] a_mantissa;
  logic [EXPONENT_W-1:0] a_exponent;
  logic [9:0]            a_stamp;

  always_ff @(posedge clk) begin
    if (rst || clear) a_valid <= 1'b0;
    else              a_valid <= insert_valid;
    a_llid     <= insert_llid;
    a_short    <= SHORT_W'(~insert_level[28:6]) + 1'b1;
    a_mantissa <= insert_mantissa;
    a_exponent <= insert_exponent;
    a_stamp    <= insert_stamp;
  end

  // B: shortfall times the reciprocal, in one multiplier
  logic                  b_valid;
  logic [LLID_W-1:0]     b_llid;
  logic [SHIFTED_W-1:0]  b_product;
  logic [EXPONENT_W-1:0] b_exponent;
  logic [9:0]            b_stamp;

  always_ff @(posedge clk) begin
    if (rst || clear) b_valid <= 1'b0;
    else              b_valid <= a_valid;
    b_llid     <= a_llid;
    b_product  <= SHIFTED_W'((PRODUCT_W'(a_short) * PRODUCT_W'(a_mantissa)) >> 4);
    b_exponent <= a_exponent;
    b_stamp    <= a_stamp;
  end

  // C: whole ticks of the product, and the stamp as a full tick
  // k = floor(product / 2^(L+4)) + 1, and c_wait holds k - 1. A wait of
  // 2^17 - 4,096 ticks or more is beyond the span.
  logic              c_valid;
  logic [LLID_W-1:0] c_llid;
  logic [TICK_W-1:0] c_wait;
  logic              c_far;
  logic [TICK_W-1:0] c_stamp;

  // Shift only the bits that reach the wait
  // A shaped profile has L from 1 to 21, so bits 4 and 3 of L are never both
  // set and a product bit above the wait is possible only for L up to 7.
  logic [TICK_W+6:0]    coarse;
  logic [TICK_W+2:0]    by_four;
  logic [TICK_W:0]      by_two;
  logic [TICK_W-1:0]    shifted;
  logic                 above;

  always_comb begin
    coarse  = (TICK_W + 7)'(b_exponent[4] ? b_product >> 16
                             : b_exponent[3] ? b_product >> 8 : b_product);
    by_four = b_exponent[2] ? coarse[TICK_W+6:4] : coarse[TICK_W+2:0];
    by_two  = b_exponent[1] ? by_four[TICK_W+2:2] : by_four[TICK_W:0];
    shifted = b_exponent[0] ? by_two[TICK_W:1] : by_two[TICK_W-1:0];
    above   = 1'b0;
    for (int j = TICK_W + 1; j < SHIFTED_W; j++)
      if (b_exponent[4:3] == '0 && b_exponent[2:0] <= 3'(j - TICK_W)) above |= b_product[j];
  end

  always_ff @(posedge clk) begin
    if (rst || clear) c_valid <= 1'b0;
    else              c_valid <= b_valid;
    c_llid  <= b_llid;
    c_wait  <= shifted;
    c_far   <= above || shifted[TICK_W-1 -: 5] == 5'h1f;
    c_stamp <= {tick[TICK_W-1:10] - 7'(b_stamp > tick[9:0]), b_stamp};
  end

  // D: due tick
  logic              d_valid;
  logic [LLID_W-1:0] d_llid;
  logic [TICK_W-1:0] d_due;
  logic              d_far;

  always_ff @(posedge clk) begin
    if (rst || clear) d_valid <= 1'b0;
    else              d_valid <= c_valid;
    d_llid <= c_llid;
    d_due  <= c_stamp + c_wait + 1'b1;
    d_far  <= c_far;
  end

  // Queue the insertions in front of the slot heads
  typedef struct packed {
    logic [LLID_W-1:0] llid;
    logic [TICK_W-1:0] due;
    logic              beyond;
  } queued_t;

  queued_t           fifo_word [1 << FIFO_W];
  queued_t           fifo_head;
  logic [FIFO_W:0]   fifo_write;
  logic [FIFO_W:0]   fifo_read;
  logic              fifo_ready;
  logic              fifo_pop;

  assign fifo_ready = fifo_write != fifo_read;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      if (d_valid)  fifo_write <= fifo_write + 1'b1;
      if (fifo_pop) fifo_read  <= fifo_read + 1'b1;
    end
    if (d_valid) fifo_word[fifo_write[FIFO_W-1:0]] <= '{llid: d_llid, due: d_due, beyond: d_far};
  end

  assign fifo_head = fifo_word[fifo_read[FIFO_W-1:0]];

  // Hold the oldest insertion in registers
  logic              ins_valid;
  logic [LLID_W-1:0] ins_llid;
  logic [TICK_W-1:0] ins_due;
  logic              ins_far;
  logic              ins_done;

  assign fifo_pop = fifo_ready && (!ins_valid || ins_done);

  always_ff @(posedge clk) begin
    if (rst || clear)  ins_valid <= 1'b0;
    else if (fifo_pop) ins_valid <= 1'b1;
    else if (ins_done) ins_valid <= 1'b0;
    if (fifo_pop) begin
      ins_llid <= fifo_head.llid;
      ins_due  <= fifo_head.due;
      ins_far  <= fifo_head.beyond;
    end
  end

  // Place the held insertion against the engine's tick
  // The engine takes a slot only after its tick has reached the slot's
  // release, and an insertion placed in this cycle is written in the next,
  // so no insertion lands in a slot already taken. Level 0 holds 64 slots
  // of 2 ticks, level 1 64 slots of 128 ticks and level 2 16 slots of 8,192
  // ticks. Levels 1 and 2 release at the slot's first tick, so early, and
  // level 0 at its second.
  logic [TICK_W-1:0] engine_tick;
  logic              place_now;
  logic [SLOT_W-1:0] place_slot;

  // Test the distance on its block difference and the borrow of its low
  // 7 bits, which is cheaper than subtracting all 17 bits
  always_comb begin
    logic [7:0] low;
    logic [9:0] blocks;
    logic       borrow;
    logic       blocks_none;
    logic       behind;
    logic       late;
    logic       near;

    low         = {1'b0, ins_due[6:0]} - {1'b0, engine_tick[6:0]};
    blocks      = ins_due[TICK_W-1:7] - engine_tick[TICK_W-1:7];
    borrow      = low[7];
    blocks_none = blocks == '0;
    behind      = borrow ? (blocks[9:4] == 6'h3f && blocks[3:0] != '0) || blocks_none
                         : blocks[9:4] == 6'h3f;
    late        = borrow ? (blocks[9:6] == 4'hf && blocks[5:0] != '0) || blocks_none
                         : blocks[9:6] == 4'hf;
    near        = borrow ? blocks == 10'd1 : blocks_none;
    place_now = !ins_far && (behind || (near && !borrow && low[6:0] == '0));
    if (ins_far || (!behind && late))
      place_slot = SLOT_W'(128) + SLOT_W'(4'(engine_tick[TICK_W-1:13] + 4'd15));
    else if (near && !(low[6:0] == 7'h7f && !ins_due[0]))
      place_slot = SLOT_W'(ins_due[6:1]);
    else if (blocks < 10'd64 || (blocks == 10'd64 && engine_tick[6:0] != '0))
      place_slot = SLOT_W'(64) + SLOT_W'(ins_due[12:7]);
    else
      place_slot = SLOT_W'(128) + SLOT_W'(ins_due[16:13]);
  end

  // Slot heads with their valid bits, in distributed RAM
  // One address serves the read and the write, so a slot sees one change a
  // cycle: an insertion, a take, or the ordered clear after a reset or flush.
  (* ram_style = "distributed" *)
  link_t             slot_word [SLOTS];
  link_t             slot_read;
  logic [SLOT_W-1:0] op_slot;
  logic              op_take;
  logic              op_insert;
  logic [LLID_W-1:0] op_llid;
  logic              wipe;
  logic [SLOT_W-1:0] sweep_slot;
  logic              clear_q;

  assign slot_read = slot_word[op_slot];

  always_ff @(posedge clk) begin
    if (wipe)           slot_word[sweep_slot] <= '0;
    else if (op_take)   slot_word[op_slot]   <= '0;
    else if (op_insert) slot_word[op_slot]   <= '{valid: 1'b1, next: op_llid};
  end


  // Link table
  logic                     link_wr_en;
  logic [LLID_W-1:0]        link_wr_addr;
  logic [LINK_P+LINK_W-1:0] link_wr_data;
  logic [LLID_W-1:0]        link_rd_addr;
  logic [LINK_P+LINK_W-1:0] link_rd_code;

  sdp_ram #(
    .WIDTH (LINK_P + LINK_W),
    .DEPTH (NUM_LLID)
  ) u_links (
    .clk     (clk),
    .wr_en   (link_wr_en),
    .wr_addr (link_wr_addr),
    .wr_data (link_wr_data),
    .rd_en   (1'b1),
    .rd_addr (link_rd_addr),
    .rd_data (link_rd_code)
  );

  // Check each link word a cycle after it arrives
  // The RAM's output has no register, so it only steers the walk's next read
  // and the decoder starts from a register of its own.
  logic [LINK_P+LINK_W-1:0] check_code;
  logic [LLID_W-1:0]        check_llid;
  logic                     check_walk;
  logic                     check_scrub;
  logic                     check_hit;
  link_t                    link_fixed;
  link_t                    link_raw;
  logic                     link_corrected;
  logic                     link_uncorrectable;
  logic                     walk_bad;

  secded_dec #(.DATA_W(LINK_W)) u_link_check (
    .code          (check_code),
    .data          (link_fixed),
    .corrected     (link_corrected),
    .uncorrectable (link_uncorrectable)
  );

  assign link_raw = link_t'(link_rd_code[LINK_W-1:0]);
  assign walk_bad = check_walk && (link_corrected || link_uncorrectable);

  // Release engine
  // Each tick owes its due slots, at most three, and the engine takes them in
  // order. A drain takes every slot instead.
  logic [2:0]        owed;
  logic              drain_again;
  logic              walking;
  logic              walk_wait;
  logic [LLID_W-1:0] walk_llid;
  logic              read_walk;
  logic [LLID_W-1:0] read_llid;
  logic              read_scrub;
  logic              take_want;
  logic [SLOT_W-1:0] take_slot;
  logic              taken_list;
  logic              next_valid;
  logic [LLID_W-1:0] next_head;
  logic              walk_start;
  logic [LLID_W-1:0] start_llid;

  // Take the next slot while a walk runs, and keep its head until the walk
  // ends, so the check at the end of each list costs no cycle
  assign taken_list = op_take && slot_read.valid;
  assign walk_start = !walking && (taken_list || next_valid);
  assign start_llid = next_valid ? next_head : slot_read.next;
  assign take_want  = !wipe && (draining || owed != '0) && !next_valid && !taken_list;

  always_ff @(posedge clk) begin
    if (rst || clear)    next_valid <= 1'b0;
    else if (walk_start) next_valid <= 1'b0;
    else if (taken_list) next_valid <= 1'b1;
    if (taken_list) next_head <= slot_read.next;
  end

  always_comb begin
    take_slot = sweep_slot;
    if (draining)     take_slot = sweep_slot;
    else if (owed[0]) take_slot = SLOT_W'(engine_tick[6:1]);
    else if (owed[1]) take_slot = SLOT_W'(64) + SLOT_W'(engine_tick[12:7]);
    else              take_slot = SLOT_W'(128) + SLOT_W'(engine_tick[16:13]);
  end

  // Released LLIDs wait in a short queue in front of the ring tail
  // A walked LLID joins it once its own link word has been checked, and the
  // walk reads ahead only while the queue has room for the three words in
  // flight. An LLID released at once waits in a register of its own and goes
  // ahead of the queue. The entries sit in a ring of four, so a push or a pop
  // moves no LLID.
  logic [LLID_W-1:0]     held_llid [HELD];
  logic [1:0]            held_first;
  logic [1:0]            held_next;
  logic [HELD-1:0]       held_valid;
  logic                  held_push;
  logic                  held_pop;
  logic                  room;
  logic                  now_valid;
  logic [LLID_W-1:0]     now_llid;
  logic                  now_load;

  assign room          = !held_valid[HELD-3] && !scrub_force;
  assign release_valid = now_valid || held_valid[0];
  assign release_llid  = now_valid ? now_llid : held_llid[held_first];
  assign held_pop      = release_taken && !now_valid && held_valid[0];
  assign held_push     = check_walk && !link_uncorrectable;

  always_ff @(posedge clk) begin
    logic [HELD-1:0] kept;

    // Keep the occupancy as a run of ones from entry 0, so the syndrome's
    // push needs no carry chain
    kept = held_pop ? held_valid >> 1 : held_valid;
    if (rst || clear) begin
      held_valid <= '0;
      held_first <= '0;
      held_next  <= '0;
    end else begin
      held_valid <= held_push ? {kept[HELD-2:0], 1'b1} : kept;
      if (held_pop)  held_first <= held_first + 1'b1;
      if (held_push) held_next  <= held_next + 1'b1;
    end
    if (held_push) held_llid[held_next] <= check_llid;
  end

  // Choose the slot operation of the next cycle
  // An insertion due already, or met by a drain, is released at once.
  assign now_load = ins_valid && !wipe && (place_now || draining) && (!now_valid || release_taken);
  assign ins_done = now_load || (ins_valid && !wipe && !take_want && !place_now && !draining);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      op_take   <= 1'b0;
      op_insert <= 1'b0;
      now_valid <= 1'b0;
    end else begin
      op_take   <= take_want;
      op_insert <= ins_done && !now_load;
      if (now_load)           now_valid <= 1'b1;
      else if (release_taken) now_valid <= 1'b0;
    end
    op_slot <= take_want ? take_slot : place_slot;
    op_llid <= ins_llid;
    if (now_load) now_llid <= ins_llid;
  end

  // Read the link table for the walk, or for the scrub in a cycle it leaves
  // free. A forced scrub read holds the walk for one cycle.
  logic walk_issue;
  logic walk_follow;

  assign walk_follow = read_walk && link_raw.valid;
  assign walk_issue  = room && (walk_start || walk_follow || walk_wait);
  assign scrub_take  = scrub_req && !wipe && (scrub_force || !walk_issue);

  always_comb begin
    link_rd_addr = scrub_llid;
    if (walk_start)       link_rd_addr = start_llid;
    else if (walk_follow) link_rd_addr = link_raw.next;
    else if (walk_wait)   link_rd_addr = walk_llid;
  end

  // Walk the taken lists, one LLID a cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      walking   <= 1'b0;
      walk_wait <= 1'b0;
      read_walk <= 1'b0;
    end else begin
      read_walk <= walk_issue && !walk_bad;
      if (walk_start) walking <= 1'b1;
      if (walk_issue) walk_wait <= 1'b0;

      if (walk_start && !room) begin
        walk_wait <= 1'b1;
        walk_llid <= start_llid;
      end else if (walk_follow && !room) begin
        walk_wait <= 1'b1;
        walk_llid <= link_raw.next;
      end

      // End the walk on its checked word, or read again at the corrected
      // address. The two reads issued behind a wrong word are dropped.
      if (check_walk) begin
        if (link_uncorrectable || !link_fixed.valid) begin
          walking   <= 1'b0;
          walk_wait <= 1'b0;
        end else if (link_corrected) begin
          walk_wait <= 1'b1;
          walk_llid <= link_fixed.next;
        end
      end
    end
    if (walk_issue || scrub_take) read_llid <= link_rd_addr;
  end

  // Step one slot counter for the clear and for drains
  // The clear after a reset or at the start of a flush takes every slot in
  // order, and no drain takes a slot until it ends, so both share the count.
  // The count is back at zero whenever neither runs, which is where a drain
  // starts.
  logic sweep_last;

  assign sweep_last = sweep_slot == SLOT_W'(SLOTS - 1);

  always_ff @(posedge clk) begin
    clear_q <= clear;
    if (rst || (clear && !clear_q)) begin
      wipe       <= 1'b1;
      sweep_slot <= '0;
    end else if (wipe) begin
      sweep_slot <= sweep_last ? '0 : sweep_slot + 1'b1;
      if (sweep_last) wipe <= 1'b0;
    end else if (take_want && draining) begin
      sweep_slot <= sweep_last ? '0 : sweep_slot + 1'b1;
    end
  end

  // Advance the engine's tick and start or extend drains
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      engine_tick <= tick;
      owed        <= '0;
      draining    <= 1'b0;
      drain_again <= 1'b0;
    end else begin
      if (drain_start) begin
        if (draining) drain_again <= 1'b1;
        else          draining    <= 1'b1;
      end

      if (take_want) begin
        if (draining) begin
          if (sweep_last) begin
            drain_again <= 1'b0;
            if (!drain_again && !drain_start) draining <= 1'b0;
          end
        end else if (owed[0]) owed[0] <= 1'b0;
        else if (owed[1])     owed[1] <= 1'b0;
        else                  owed[2] <= 1'b0;
      end else if (!wipe && !draining && owed == '0 && !walking && !next_valid
                   && !op_take && engine_tick != tick) begin
        engine_tick <= engine_tick + 1'b1;
        owed <= {engine_tick[12:0] == 13'h1fff, engine_tick[6:0] == 7'h7f, !engine_tick[0]};
      end
    end
  end

  // Write a link word at an insertion, or else a zero word over a lost one,
  // or else a word the scrub found correctable, unless an insertion has
  // rewritten that link since the scrub read it
  logic              lost_pending;
  logic [LLID_W-1:0] lost_llid;
  logic              lost_found;
  logic              fix_pending;
  logic [LLID_W-1:0] fix_llid;
  link_t             fix_word;
  logic              fix_found;
  logic              read_hit;
  link_t             link_new;

  assign lost_found = (check_walk || check_scrub) && link_uncorrectable;
  assign fix_found  = check_scrub && link_corrected && !check_hit
                      && !(op_insert && op_llid == check_llid);

  always_comb begin
    link_wr_en   = op_insert || lost_pending || fix_pending;
    link_wr_addr = op_insert ? op_llid : lost_pending ? lost_llid : fix_llid;
    link_new     = op_insert ? slot_read : lost_pending ? link_t'('0) : fix_word;
  end

  secded_enc #(.DATA_W(LINK_W)) u_link_code (
    .data (link_new),
    .code (link_wr_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_pending <= 1'b0;
      fix_pending  <= 1'b0;
      read_scrub   <= 1'b0;
      read_hit     <= 1'b0;
    end else begin
      read_scrub <= scrub_take;
      read_hit   <= scrub_take && op_insert && op_llid == scrub_llid;
      if (lost_found)      lost_pending <= 1'b1;
      else if (!op_insert) lost_pending <= 1'b0;
      if (fix_found) fix_pending <= 1'b1;
      else if (op_insert ? op_llid == fix_llid : !lost_pending) fix_pending <= 1'b0;
    end
    if (lost_found && !(lost_pending && op_insert)) lost_llid <= check_llid;
    if (fix_found) begin
      fix_llid <= check_llid;
      fix_word <= link_fixed;
    end
  end

  // Hold the word read for its check
  always_ff @(posedge clk) begin
    if (rst || clear) check_walk <= 1'b0;
    else              check_walk <= read_walk && !walk_bad;
    if (rst) check_scrub <= 1'b0;
    else     check_scrub <= read_scrub;
    check_code <= link_rd_code;
    check_llid <= read_llid;
    check_hit  <= read_hit || (op_insert && op_llid == read_llid);
  end

  // Count the LLIDs on the lists, a walked one a cycle after its check
  logic counted_push;

  always_ff @(posedge clk) begin
    counted_push <= held_push && !(rst || clear);
    if (rst || clear) count <= '0;
    else count <= count + {{LLID_W{counted_push && !op_insert}}, op_insert ^ counted_push};
  end

  // Report link words found wrong by the walk or the scrub
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_link.corrected     <= 1'b0;
      ecc_link.uncorrectable <= 1'b0;
    end else begin
      ecc_link.corrected     <= (check_walk || check_scrub) && link_corrected;
      ecc_link.uncorrectable <= (check_walk || check_scrub) && link_uncorrectable;
    end
    ecc_link.scrub   <= check_scrub;
    ecc_link.address <= NODE_W'(check_llid);
  end

  assign link_lost = ecc_link.uncorrectable;

`ifndef SYNTHESIS
  // Check that no LLID is on the lists twice and that no queue overflows
  logic listed [NUM_LLID];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < NUM_LLID; i++) listed[i] <= 1'b0;
    end else begin
      if (held_push) listed[check_llid] <= 1'b0;
      if (op_insert) begin
        assert (!listed[op_llid]) else $error("calendar: llid %0d inserted twice", op_llid);
        listed[op_llid] <= 1'b1;
      end
      assert (!(d_valid && fifo_write - fifo_read == (FIFO_W + 1)'(1 << FIFO_W)))
        else $error("calendar: insertion queue overflow");
      assert (!(held_push && held_valid[HELD-1] && !held_pop))
        else $error("calendar: release queue overflow");
    end
  end
`endif

endmodule
