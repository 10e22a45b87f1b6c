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

  output logic [LLID_W:0]       count,
  output logic                  draining,
  output ecc_report_t           ecc_link,
  output logic                  link_lost
);

  localparam int SLOTS     = 144;
  localparam int SLOT_W    = 8;
  localparam int SHORT_W   = 17;
  localparam int PRODUCT_W = SHORT_W + MANTISSA_W;
  localparam int DUE_W     = 26;
  localparam int LINK_W    = LLID_W + 1;
  localparam int LINK_P    = secded_parity(LINK_W);
  localparam int FIFO_W    = 4;
  localparam int SPAN      = 1 << TICK_W;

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
  logic [PRODUCT_W-1:0]  b_product;
  logic [EXPONENT_W-1:0] b_exponent;
  logic [9:0]            b_stamp;

  always_ff @(posedge clk) begin
    if (rst || clear) b_valid <= 1'b0;
    else              b_valid <= a_valid;
    b_llid     <= a_llid;
    b_product  <= PRODUCT_W'(a_short) * PRODUCT_W'(a_mantissa);
    b_exponent <= a_exponent;
    b_stamp    <= a_stamp;
  end

  // C: ticks to wait, k = ceil(product / 2^(L+4))
  logic              c_valid;
  logic [LLID_W-1:0] c_llid;
  logic [DUE_W-1:0]  c_ticks;
  logic [9:0]        c_stamp;

  always_ff @(posedge clk) begin
    logic [PRODUCT_W:0] rounded;
    int                 shift;

    shift   = int'(b_exponent) + 4;
    rounded = (PRODUCT_W + 1)'(b_product) + (((PRODUCT_W + 1)'(1) << shift) - 1'b1);
    if (rst || clear) c_valid <= 1'b0;
    else              c_valid <= b_valid;
    c_llid  <= b_llid;
    c_ticks <= DUE_W'(rounded >> shift);
    c_stamp <= b_stamp;
  end

  // D: distance from now, and the slot that holds the due tick
  // Level 0 holds 64 slots of 2 ticks, level 1 64 slots of 128 ticks and
  // level 2 16 slots of 8,192 ticks. Levels 1 and 2 release at the slot's
  // first tick, so early, and level 0 at its second. An LLID due beyond the
  // span waits in the level 2 slot 15 ahead.
  logic              d_valid;
  logic [LLID_W-1:0] d_llid;
  logic              d_now;
  logic [SLOT_W-1:0] d_slot;

  always_ff @(posedge clk) begin
    logic signed [DUE_W:0] distance;
    logic [TICK_W-1:0]     due;
    logic [TICK_W-1:0]     level0_release;
    logic [TICK_W-1:0]     level1_release;

    distance = $signed({1'b0, c_ticks}) - $signed((DUE_W + 1)'(10'(tick[9:0] - c_stamp)));
    due            = tick + TICK_W'(distance);
    level0_release = due | TICK_W'(1);
    level1_release = {due[TICK_W-1:7], 7'd0};
    if (rst || clear) d_valid <= 1'b0;
    else              d_valid <= c_valid;
    d_llid <= c_llid;
    d_now  <= distance <= 0;
    if (distance >= (DUE_W + 1)'(SPAN - 8192))
      d_slot <= SLOT_W'(128) + SLOT_W'(4'(tick[TICK_W-1:13] + 4'd15));
    else if (level0_release - tick <= TICK_W'(127))
      d_slot <= SLOT_W'(due[6:1]);
    else if (level1_release - tick < TICK_W'(8192))
      d_slot <= SLOT_W'(64) + SLOT_W'(due[12:7]);
    else
      d_slot <= SLOT_W'(128) + SLOT_W'(due[16:13]);
  end

  // Queue the insertions in front of the slot heads
  logic [LLID_W-1:0] fifo_llid [1 << FIFO_W];
  logic              fifo_now  [1 << FIFO_W];
  logic [SLOT_W-1:0] fifo_slot [1 << FIFO_W];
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
      if (d_valid) fifo_write <= fifo_write + 1'b1;
      if (fifo_pop) fifo_read <= fifo_read + 1'b1;
    end
    if (d_valid) begin
      fifo_llid[fifo_write[FIFO_W-1:0]] <= d_llid;
      fifo_now[fifo_write[FIFO_W-1:0]]  <= d_now;
      fifo_slot[fifo_write[FIFO_W-1:0]] <= d_slot;
    end
  end

  // Slot heads and links
  logic [LLID_W-1:0] slot_head [SLOTS];
  logic [SLOTS-1:0]  slot_valid;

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

  // Release engine state
  // Each tick owes its due slots, at most three, and the engine takes them in
  // order. A drain takes every slot instead.
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_TAKE,
    ENGINE_WALK
  } engine_e;

  engine_e           engine;
  logic [TICK_W-1:0] engine_tick;
  logic [2:0]        owed;
  logic [SLOT_W-1:0] drain_slot;
  logic              drain_again;
  logic [SLOT_W-1:0] take_slot;
  logic              take_now;
  logic              walk_have;
  logic [LLID_W-1:0] walk_llid;

  // Pick the next slot owed
  always_comb begin
    take_now  = 1'b0;
    take_slot = drain_slot;
    if (draining) begin
      take_now = engine == ENGINE_TAKE;
    end else if (owed[0]) begin
      take_now  = engine == ENGINE_TAKE;
      take_slot = SLOT_W'(engine_tick[6:1]);
    end else if (owed[1]) begin
      take_now  = engine == ENGINE_TAKE;
      take_slot = SLOT_W'(64) + SLOT_W'(engine_tick[12:7]);
    end else if (owed[2]) begin
      take_now  = engine == ENGINE_TAKE;
      take_slot = SLOT_W'(128) + SLOT_W'(engine_tick[16:13]);
    end
  end

  // Decode the link word being walked
  link_t link_fixed;
  logic  link_corrected;
  logic  link_uncorrectable;
  link_t link_raw;

  secded_dec #(.DATA_W(LINK_W)) u_link_check (
    .code          (link_rd_code),
    .data          (link_fixed),
    .corrected     (link_corrected),
    .uncorrectable (link_uncorrectable)
  );

  assign link_raw = link_t'(link_rd_code[LINK_W-1:0]);

  // Releases, an insertion due now ahead of the walk
  logic fifo_release;
  logic walk_release;
  logic walk_taken;

  assign fifo_release  = fifo_ready && (fifo_now[fifo_read[FIFO_W-1:0]] || draining);
  // The release does not wait for the link's syndrome. An uncorrectable word
  // flushes the slice two cycles later, which empties the ring again.
  assign walk_release  = engine == ENGINE_WALK && walk_have;
  assign release_valid = fifo_release || walk_release;
  assign release_llid  = fifo_release ? fifo_llid[fifo_read[FIFO_W-1:0]] : walk_llid;
  assign walk_taken    = walk_release && !fifo_release && release_taken;

  // Insert at a slot head, unless a take holds the heads this cycle
  logic              lost_write;
  logic [LLID_W-1:0] lost_llid;
  logic              insert_now;
  logic [SLOT_W-1:0] insert_slot;

  assign insert_slot = fifo_slot[fifo_read[FIFO_W-1:0]];
  assign insert_now  = fifo_ready && !fifo_release && !take_now && !lost_write;
  assign fifo_pop    = insert_now || (fifo_release && release_taken);

  // Write a link word at an insertion, or a zero word over a lost one in the
  // cycle after it was read
  link_t             link_new;

  always_ff @(posedge clk) begin
    if (rst || clear) lost_write <= 1'b0;
    else              lost_write <= engine == ENGINE_WALK && walk_have && link_uncorrectable;
    lost_llid <= walk_llid;
  end

  always_comb begin
    link_new.valid = slot_valid[insert_slot];
    link_new.next  = slot_head[insert_slot];
    link_wr_en     = insert_now || lost_write;
    link_wr_addr   = insert_now ? fifo_llid[fifo_read[FIFO_W-1:0]] : lost_llid;
  end

  secded_enc #(.DATA_W(LINK_W)) u_link_code (
    .data (insert_now ? link_new : link_t'('0)),
    .code (link_wr_data)
  );

  // Read the head's link as its slot is taken, send the raw next LLID back
  // as the read address, and redo the read a cycle later when the word
  // needed correction
  always_comb begin
    link_rd_addr = walk_llid;
    if (take_now)        link_rd_addr = slot_head[take_slot];
    else if (walk_taken) link_rd_addr = link_raw.next;
  end

  // Go on taking slots after a walk while a drain or a tick owes them
  engine_e walk_next;

  assign walk_next = (draining || owed != '0) ? ENGINE_TAKE : ENGINE_IDLE;

  // Run the engine
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      engine      <= ENGINE_IDLE;
      engine_tick <= tick;
      owed        <= '0;
      draining    <= 1'b0;
      drain_again <= 1'b0;
      drain_slot  <= '0;
      walk_have   <= 1'b0;
      slot_valid  <= '0;
    end else begin
      if (insert_now) begin
        slot_head[insert_slot]  <= fifo_llid[fifo_read[FIFO_W-1:0]];
        slot_valid[insert_slot] <= 1'b1;
      end

      // Start or extend a drain
      if (drain_start) begin
        if (draining) drain_again <= 1'b1;
        else begin
          draining   <= 1'b1;
          drain_slot <= '0;
        end
      end

      case (engine)
        ENGINE_IDLE: begin
          if (draining) begin
            engine <= ENGINE_TAKE;
          end else if (owed != '0) begin
            engine <= ENGINE_TAKE;
          end else if (engine_tick != tick) begin
            engine_tick <= engine_tick + 1'b1;
            owed <= {engine_tick[12:0] == 13'h1fff, engine_tick[6:0] == 7'h7f,
                     !engine_tick[0]};
          end
        end

        // Take one slot a cycle, and walk its list when it holds one
        ENGINE_TAKE: begin
          if (slot_valid[take_slot]) begin
            slot_valid[take_slot] <= 1'b0;
            walk_llid <= slot_head[take_slot];
            walk_have <= 1'b1;
            engine    <= ENGINE_WALK;
          end
          if (draining) begin
            drain_slot <= drain_slot + 1'b1;
            if (drain_slot == SLOT_W'(SLOTS - 1)) begin
              drain_slot  <= '0;
              drain_again <= 1'b0;
              if (!drain_again && !drain_start) begin
                draining <= 1'b0;
                if (!slot_valid[take_slot]) engine <= ENGINE_IDLE;
              end
            end
          end else begin
            if (owed[0])      owed[0] <= 1'b0;
            else if (owed[1]) owed[1] <= 1'b0;
            else              owed[2] <= 1'b0;
            if (!slot_valid[take_slot] && (owed & (owed - 1'b1)) == '0) engine <= ENGINE_IDLE;
          end
        end

        ENGINE_WALK: begin
          walk_have <= 1'b1;
          if (walk_have && link_uncorrectable) begin
            engine <= walk_next;
          end else if (walk_have && link_corrected) begin
            // Release this one, then read the corrected address
            if (walk_taken) begin
              if (link_fixed.valid) begin
                walk_llid <= link_fixed.next;
                walk_have <= 1'b0;
              end else begin
                engine <= walk_next;
              end
            end
          end else if (walk_taken) begin
            if (link_raw.valid) walk_llid <= link_raw.next;
            else                engine    <= walk_next;
          end
        end

        default: engine <= ENGINE_IDLE;
      endcase
    end
  end

  // Count the LLIDs on the lists
  always_ff @(posedge clk) begin
    if (rst || clear) count <= '0;
    else count <= count + (LLID_W + 1)'(insert_now) - (LLID_W + 1)'(walk_taken);
  end

  // Report link words found wrong by the walk
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_link.corrected     <= 1'b0;
      ecc_link.uncorrectable <= 1'b0;
    end else begin
      ecc_link.corrected     <= engine == ENGINE_WALK && walk_have && link_corrected && walk_taken;
      ecc_link.uncorrectable <= engine == ENGINE_WALK && walk_have && link_uncorrectable;
    end
    ecc_link.scrub   <= 1'b0;
    ecc_link.address <= NODE_W'(walk_llid);
  end

  assign link_lost = ecc_link.uncorrectable;

`ifndef SYNTHESIS
  // Check that no LLID is on the lists twice and that the queue never overflows
  logic listed [NUM_LLID];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < NUM_LLID; i++) listed[i] <= 1'b0;
    end else begin
      if (walk_taken) listed[walk_llid] <= 1'b0;
      if (insert_now) begin
        assert (!listed[fifo_llid[fifo_read[FIFO_W-1:0]]])
          else $error("calendar: llid %0d inserted twice", fifo_llid[fifo_read[FIFO_W-1:0]]);
        listed[fifo_llid[fifo_read[FIFO_W-1:0]]] <= 1'b1;
      end
      assert (!(d_valid && fifo_write - fifo_read == (FIFO_W + 1)'(1 << FIFO_W)))
        else $error("calendar: insertion queue overflow");
    end
  end
`endif

endmodule
