// Enqueue table
module enqueue_table
  import olt_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  input  logic              arrival_req,
  input  logic [LLID_W-1:0] arrival_llid,
  input  logic [NODE_W-1:0] arrival_node,
  output logic              arrival_busy,
  output logic [NODE_W-1:0] arrival_tail,
  output logic [CNT_W-1:0]  arrival_cnt,

  input  logic              drain_req,
  input  logic [LLID_W-1:0] drain_llid,
  input  logic [CNT_W-1:0]  drain_cnt,
  output logic              drain_accept,
  output logic              drain_refuse,
  output logic [NODE_W-1:0] drain_tail,

  input  logic              scrub_req,
  input  logic              scrub_slot,
  input  logic [LLID_W-1:0] scrub_llid,
  output logic              scrub_take,

  output ecc_report_t       ecc_main,
  output ecc_report_t       ecc_copy,
  output logic              ecc_corrected,
  output logic              ecc_uncorrectable
);

  // Busy is the difference of two toggles, one flipped by a join in the entry
  // and one flipped by an accepted drain in drain_toggle, so arrivals and
  // drains each have their own write port.
  typedef struct packed {
    logic              join_toggle;
    logic [CNT_W-1:0]  enq_cnt;
    logic [NODE_W-1:0] tail;
  } entry_t;

  localparam int ENTRY_W      = $bits(entry_t);
  localparam int CODE_W       = ENTRY_W + secded_parity(ENTRY_W);
  localparam int GROUP_W      = 5;
  localparam int GROUPS       = 1 << GROUP_W;
  localparam int SLOT_W       = LLID_W - GROUP_W;
  localparam int TOGGLE_BIT_W = 2;
  localparam int TOGGLE_WORDS = NUM_LLID >> TOGGLE_BIT_W;

  // Give a scrub read both copies in a cycle without arrival or drain.
  // The slot comes from registers only, to keep the read addresses short.
  logic [LLID_W-1:0] main_read_llid;
  logic [LLID_W-1:0] copy_read_llid;

  assign scrub_take     = scrub_req && scrub_slot && !drain_req;
  assign main_read_llid = scrub_take ? scrub_llid : arrival_llid;
  assign copy_read_llid = scrub_take ? scrub_llid : drain_llid;

  // Stage B, while the RAMs read
  logic              arrival_b;
  logic [LLID_W-1:0] arrival_b_llid;
  logic [NODE_W-1:0] arrival_b_node;
  logic              drain_b;
  logic [LLID_W-1:0] drain_b_llid;
  logic [CNT_W-1:0]  drain_b_cnt;
  logic              scrub_b;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      arrival_b <= 1'b0;
      drain_b   <= 1'b0;
      scrub_b   <= 1'b0;
    end else begin
      arrival_b <= arrival_req;
      drain_b   <= drain_req;
      scrub_b   <= scrub_take;
    end
    arrival_b_llid <= main_read_llid;
    arrival_b_node <= arrival_node;
    drain_b_llid   <= copy_read_llid;
    drain_b_cnt    <= drain_cnt;
  end

  // Main copy for arrivals, second copy for drains
  logic              write_c;
  logic [LLID_W-1:0] write_c_llid;
  entry_t            write_c_entry;
  logic [CODE_W-1:0] write_code;
  logic [CODE_W-1:0] arrival_code;
  logic [CODE_W-1:0] drain_code;

  secded_enc #(.DATA_W(ENTRY_W)) u_enc (
    .data (write_c_entry),
    .code (write_code)
  );

  sdp_ram #(.WIDTH(CODE_W), .DEPTH(NUM_LLID)) u_main (
    .clk     (clk),
    .wr_en   (write_c),
    .wr_addr (write_c_llid),
    .wr_data (write_code),
    .rd_en   (1'b1),
    .rd_addr (main_read_llid),
    .rd_data (arrival_code)
  );

  sdp_ram #(.WIDTH(CODE_W), .DEPTH(NUM_LLID)) u_copy (
    .clk     (clk),
    .wr_en   (write_c),
    .wr_addr (write_c_llid),
    .wr_data (write_code),
    .rd_en   (1'b1),
    .rd_addr (copy_read_llid),
    .rd_data (drain_code)
  );

  // Valid bits, cleared a group at a time
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] valid_word [GROUPS];

  // Drain toggles, four LLIDs a word, written a cycle after the decision
  logic [3:0]        drain_toggle [TOGGLE_WORDS];
  logic              toggle_write;
  logic [LLID_W-1:0] toggle_write_llid;
  logic              toggle_write_value;
  logic              toggle_older_value;

  // Start the toggles at zero as the LUT RAM powers up
  initial begin
    for (int i = 0; i < TOGGLE_WORDS; i++) drain_toggle[i] = '0;
  end

  // Writes still missing from a word read two cycles ago
  logic              write_w;
  logic [LLID_W-1:0] write_w_llid;
  entry_t            write_w_entry;
  entry_t            write_v_entry;
  logic [GROUPS-1:0] valid_last_word;

  // Stage X, with every RAM read registered. The block RAM clock-to-out is
  // long and the LUT RAMs are spread out, so nothing is read within stage X.
  logic              arrival_x;
  logic [LLID_W-1:0] arrival_x_llid;
  logic [NODE_W-1:0] arrival_x_node;
  logic [CODE_W-1:0] arrival_x_code;
  logic [GROUPS-1:0] arrival_x_word;
  logic              arrival_x_valid;
  logic              arrival_x_toggle;
  logic              drain_x;
  logic [LLID_W-1:0] drain_x_llid;
  logic [CNT_W-1:0]  drain_x_cnt;
  logic [CODE_W-1:0] drain_x_code;
  logic              drain_x_valid;
  logic              drain_x_toggle;
  logic [3:0]        drain_x_toggles;
  logic              scrub_x;

  // Read the valid words and toggles in stage B
  logic [GROUPS-1:0] arrival_b_word;
  logic [GROUPS-1:0] drain_b_word;
  logic [3:0]        arrival_b_toggles;
  logic [3:0]        drain_b_toggles;

  assign arrival_b_word    = group_valid[arrival_b_llid[LLID_W-1:SLOT_W]]
                             ? valid_word[arrival_b_llid[LLID_W-1:SLOT_W]] : '0;
  assign drain_b_word      = group_valid[drain_b_llid[LLID_W-1:SLOT_W]]
                             ? valid_word[drain_b_llid[LLID_W-1:SLOT_W]] : '0;
  assign arrival_b_toggles = drain_toggle[arrival_b_llid[LLID_W-1:TOGGLE_BIT_W]];
  assign drain_b_toggles   = drain_toggle[drain_b_llid[LLID_W-1:TOGGLE_BIT_W]];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      arrival_x <= 1'b0;
      drain_x   <= 1'b0;
      scrub_x   <= 1'b0;
    end else begin
      arrival_x <= arrival_b;
      drain_x   <= drain_b;
      scrub_x   <= scrub_b;
    end
    arrival_x_llid    <= arrival_b_llid;
    arrival_x_node    <= arrival_b_node;
    arrival_x_code    <= arrival_code;
    arrival_x_word    <= arrival_b_word;
    arrival_x_valid   <= arrival_b_word[arrival_b_llid[SLOT_W-1:0]];
    arrival_x_toggle  <= arrival_b_toggles[arrival_b_llid[TOGGLE_BIT_W-1:0]];
    drain_x_llid      <= drain_b_llid;
    drain_x_cnt       <= drain_b_cnt;
    drain_x_code      <= drain_code;
    drain_x_valid     <= drain_b_word[drain_b_llid[SLOT_W-1:0]];
    drain_x_toggle    <= drain_b_toggles[drain_b_llid[TOGGLE_BIT_W-1:0]];
    drain_x_toggles   <= drain_b_toggles;
  end

  // Compare with the writes each read missed a cycle early, so stage X only selects
  typedef struct packed {
    logic c;
    logic w;
    logic v;
    logic toggle;
    logic older;
  } hits_t;

  // A scrub of a valid entry passes its entry on like an arrival, whether or
  // not it writes, so a read behind it never sees an older word
  logic scrub_forward;

  function automatic hits_t hits_for(input logic [LLID_W-1:0] llid);
    hits_t found;
    found.c      = (arrival_x || scrub_forward) && arrival_x_llid == llid;
    found.w      = write_c && write_c_llid == llid;
    found.v      = write_w && write_w_llid == llid;
    found.toggle = drain_x_llid == llid;
    found.older  = toggle_write && toggle_write_llid == llid;
    return found;
  endfunction

  hits_t arrival_hits;
  hits_t drain_hits;
  logic  group_hit;
  logic  drain_same;

  always_ff @(posedge clk) begin
    arrival_hits <= hits_for(arrival_b_llid);
    drain_hits   <= hits_for(drain_b_llid);
    group_hit    <= arrival_x && arrival_x_llid[LLID_W-1:SLOT_W]
                               == arrival_b_llid[LLID_W-1:SLOT_W];
    drain_same   <= arrival_b && arrival_b_llid == drain_b_llid;
  end

  // Correct both words
  entry_t arrival_raw;
  entry_t drain_raw;
  logic   arrival_corrected;
  logic   arrival_uncorrectable;
  logic   drain_corrected;
  logic   drain_uncorrectable;

  secded_dec #(.DATA_W(ENTRY_W)) u_arrival_dec (
    .code          (arrival_x_code),
    .data          (arrival_raw),
    .corrected     (arrival_corrected),
    .uncorrectable (arrival_uncorrectable)
  );

  secded_dec #(.DATA_W(ENTRY_W)) u_drain_dec (
    .code          (drain_x_code),
    .data          (drain_raw),
    .corrected     (drain_corrected),
    .uncorrectable (drain_uncorrectable)
  );

  // Pick the newest entry
  function automatic entry_t newest(input logic hit_c, input logic hit_w, input logic hit_v,
                                    input entry_t from_ram, input logic valid);
    if (hit_c) return write_c_entry;
    if (hit_w) return write_w_entry;
    if (hit_v) return write_v_entry;
    if (valid) return from_ram;
    return '0;
  endfunction

  // Resolve the arrival entry
  logic [GROUP_W-1:0] arrival_group;
  logic [GROUPS-1:0]  arrival_word;
  logic               arrival_valid;
  logic               arrival_drained;
  entry_t             arrival_entry;
  entry_t             arrival_next;

  assign arrival_group   = arrival_x_llid[LLID_W-1:SLOT_W];
  // An arrival in stage X a cycle ago added only its own valid bit
  assign arrival_word    = group_hit ? valid_last_word : arrival_x_word;
  assign arrival_valid   = arrival_x_valid || arrival_hits.c;
  assign arrival_entry   = newest(arrival_hits.c, arrival_hits.w, arrival_hits.v, arrival_raw,
                                  arrival_valid);

  always_comb begin
    if (arrival_hits.toggle && toggle_write) arrival_drained = toggle_write_value;
    else if (arrival_hits.older)             arrival_drained = toggle_older_value;
    else                                     arrival_drained = arrival_x_toggle;
  end

  assign arrival_busy    = arrival_valid && arrival_entry.join_toggle != arrival_drained;

  always_comb begin
    arrival_next.join_toggle = arrival_busy ? arrival_entry.join_toggle : !arrival_drained;
    arrival_next.enq_cnt     = arrival_entry.enq_cnt + 1'b1;
    arrival_next.tail        = arrival_x_node;
  end

  assign arrival_tail = arrival_entry.tail;
  assign arrival_cnt  = arrival_next.enq_cnt;

  // Check a scrubbed entry in both copies and rewrite both when either was
  // corrected. Nothing is written when a newer write was forwarded, because
  // that write has already replaced both copies, or when a copy is beyond
  // correction.
  logic scrub_checked;
  logic scrub_write;

  assign scrub_forward = scrub_x && arrival_valid;
  assign scrub_checked = scrub_forward && !(arrival_hits.c || arrival_hits.w || arrival_hits.v);
  assign scrub_write   = scrub_checked && (arrival_corrected || drain_corrected)
                         && !arrival_uncorrectable && !drain_uncorrectable;

  // Resolve the drain entry. An arrival of the same cycle goes first, and a
  // linked arrival always leaves more queued than the drain has seen.
  logic               drain_valid;
  logic               drain_drained;
  logic               drain_busy;
  logic               drain_match;
  // Its count is compared per source below
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t             drain_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign drain_valid   = drain_x_valid || drain_hits.c;
  assign drain_entry   = newest(drain_hits.c, drain_hits.w, drain_hits.v, drain_raw, drain_valid);

  // Compare the count of every source with the drain's before choosing, to
  // keep the forwarding choice off the path into drain_accept
  logic count_match;

  always_comb begin
    if (drain_hits.c)      count_match = write_c_entry.enq_cnt == drain_x_cnt;
    else if (drain_hits.w) count_match = write_w_entry.enq_cnt == drain_x_cnt;
    else if (drain_hits.v) count_match = write_v_entry.enq_cnt == drain_x_cnt;
    else if (drain_valid)  count_match = drain_raw.enq_cnt == drain_x_cnt;
    else                   count_match = drain_x_cnt == '0;
  end

  always_comb begin
    if (drain_hits.toggle && toggle_write) drain_drained = toggle_write_value;
    else if (drain_hits.older)             drain_drained = toggle_older_value;
    else                                   drain_drained = drain_x_toggle;
  end

  assign drain_busy    = drain_same ? arrival_busy
                                    : drain_valid && drain_entry.join_toggle != drain_drained;
  assign drain_match   = !drain_same && count_match;
  assign drain_accept  = drain_x && drain_busy && drain_match;
  assign drain_refuse  = drain_x && drain_busy && !drain_match;
  assign drain_tail    = drain_entry.tail;

  // Commit the arrival
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_c <= 1'b0;
      write_w <= 1'b0;
    end else begin
      write_c <= arrival_x || scrub_write;
      write_w <= write_c;
    end
    write_c_llid  <= arrival_x_llid;
    write_c_entry <= scrub_x ? arrival_entry : arrival_next;
    write_w_llid  <= write_c_llid;
    write_w_entry <= write_c_entry;
    write_v_entry <= write_w_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      group_valid <= '0;
    end else if (arrival_x) begin
      group_valid[arrival_group] <= 1'b1;
    end
  end

  logic [GROUPS-1:0] arrival_word_next;

  assign arrival_word_next = arrival_word | (GROUPS'(1) << arrival_x_llid[SLOT_W-1:0]);

  always_ff @(posedge clk) begin
    if (arrival_x) valid_word[arrival_group] <= arrival_word_next;
  end

  always_ff @(posedge clk) begin
    valid_last_word <= arrival_word_next;
  end

  // Commit an accepted drain
  // The toggle word comes from the drain's own read in stage B, with the
  // two writes made since then merged in, so the RAM needs no third read port.
  logic [3:0]                   toggle_word;
  logic [3:0]                   toggle_base;
  logic                         last_en;
  logic [LLID_W-1:TOGGLE_BIT_W] last_addr;
  logic [3:0]                   last_word;

  always_ff @(posedge clk) begin
    if (rst || clear) toggle_write <= 1'b0;
    else              toggle_write <= drain_accept;
    toggle_write_llid  <= drain_x_llid;
    toggle_write_value <= drain_entry.join_toggle;
    toggle_older_value <= toggle_write_value;
    toggle_base        <= last_en && last_addr == drain_x_llid[LLID_W-1:TOGGLE_BIT_W]
                          ? last_word : drain_x_toggles;
    last_en            <= toggle_write;
    last_addr          <= toggle_write_llid[LLID_W-1:TOGGLE_BIT_W];
    last_word          <= toggle_word;
  end

  always_comb begin
    toggle_word = last_en && last_addr == toggle_write_llid[LLID_W-1:TOGGLE_BIT_W]
                  ? last_word : toggle_base;
    toggle_word[toggle_write_llid[TOGGLE_BIT_W-1:0]] = toggle_write_value;
  end

  always_ff @(posedge clk) begin
    if (toggle_write) drain_toggle[toggle_write_llid[LLID_W-1:TOGGLE_BIT_W]] <= toggle_word;
  end

  // Report errors from words that were used
  logic arrival_checked;
  logic drain_checked;

  assign arrival_checked = arrival_x && arrival_valid
                           && !(arrival_hits.c || arrival_hits.w || arrival_hits.v);
  assign drain_checked   = drain_x && drain_valid && !drain_same
                           && !(drain_hits.c || drain_hits.w || drain_hits.v);

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_main.corrected     <= 1'b0;
      ecc_main.uncorrectable <= 1'b0;
      ecc_copy.corrected     <= 1'b0;
      ecc_copy.uncorrectable <= 1'b0;
    end else begin
      ecc_main.corrected     <= (arrival_checked || scrub_checked) && arrival_corrected;
      ecc_main.uncorrectable <= (arrival_checked || scrub_checked) && arrival_uncorrectable;
      ecc_copy.corrected     <= (drain_checked || scrub_checked) && drain_corrected;
      ecc_copy.uncorrectable <= (drain_checked || scrub_checked) && drain_uncorrectable;
    end
    ecc_main.scrub   <= scrub_x;
    ecc_main.address <= NODE_W'(arrival_x_llid);
    ecc_copy.scrub   <= scrub_x;
    ecc_copy.address <= NODE_W'(drain_x_llid);
  end

  assign ecc_corrected     = ecc_main.corrected || ecc_copy.corrected;
  assign ecc_uncorrectable = ecc_main.uncorrectable || ecc_copy.uncorrectable;

`ifndef SYNTHESIS
  // Flag a drain for a queue that is not busy, and a scrub beside an arrival
  always_ff @(posedge clk) begin
    if (!rst && !clear && drain_x) begin
      assert (drain_busy)
        else $error("enqueue_table: drain for idle LLID %0d", drain_x_llid);
    end
    if (!rst && scrub_take) begin
      assert (!arrival_req)
        else $error("enqueue_table: scrub slot given while an arrival reads");
    end
  end
`endif

endmodule
