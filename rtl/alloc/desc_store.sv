// Descriptor store
module desc_store
  import olt_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              pool_reset,

  input  logic              st_wr_node_en,
  input  logic [NODE_W-1:0] st_wr_node,
  input  node_t             st_wr_desc,
  input  logic              st_wr_link_en,
  input  logic [NODE_W-1:0] st_wr_link_addr,
  input  logic [NODE_W-1:0] st_wr_link_next,
  input  logic              st_wr_cancel = 1'b0,

  output logic              alloc_valid,
  output logic [NODE_W-1:0] alloc_node,
  input  logic              alloc_take,
  output logic              pool_empty,

  input  logic              free_a_en,
  input  logic [NODE_W-1:0] free_a_node,
  input  logic              free_b_en,
  input  logic [NODE_W-1:0] free_b_node,
  input  logic              free_c_en = 1'b0,
  input  logic [NODE_W-1:0] free_c_node = '0,

  input  logic              rd_req,
  input  logic              rd_follow,
  input  logic [NODE_W-1:0] rd_node,
  output logic              rd_gnt,
  output logic              rd_valid,
  output logic [NODE_W-1:0] rd_ret_node,
  output node_t             rd_desc,
  output logic [QNT_W+secded_parity(QNT_W)-1:0] rd_quanta_code,
  output logic [NODE_W-1:0] rd_link,

  input  logic              scrub_req,
  input  logic              scrub_force,
  input  logic [NODE_W-1:0] scrub_node,
  output logic              scrub_take,
  output logic              scrub_busy,

  output logic [NODE_W:0]   free_count,
  output ecc_report_t       ecc_desc,
  output ecc_report_t       ecc_link,
  output logic              ecc_corrected,
  output logic              ecc_uncorrectable
);

  localparam int DESC_W      = $bits(node_t);
  localparam int DESC_CODE_W = DESC_W + secded_parity(DESC_W);
  localparam int QUANTA_P    = secded_parity(QNT_W);
  localparam int DESC_WORD_W = DESC_CODE_W + QUANTA_P;
  localparam int LINK_CODE_W = NODE_W + secded_parity(NODE_W);

  // Free node pool
  logic              redo;
  logic              link_a_busy;
  logic              push_a_en;
  logic [NODE_W-1:0] push_a_node;
  logic [NODE_W-1:0] push_a_next;
  logic              push_b_en;
  logic [NODE_W-1:0] push_b_node;
  logic [NODE_W-1:0] push_b_next;
  logic              fetch_en;
  logic              fetch_check;
  logic [NODE_W-1:0] fetched_link;
  logic              free_claim;
  logic [NODE_W-1:0] free_port_node;

  // Link column read and its grade, which the free list follows ahead
  logic [LINK_CODE_W-1:0] link_code;
  logic                   link_corrected;
  logic                   link_uncorrectable;

  assign link_a_busy = st_wr_link_en;

  // Take port B for a scrub read after a cycle in which nobody else used it,
  // or when forced, and hold it from the free list and the chase. The choice
  // comes from registers only, because the port B address is the slice's
  // critical path. A chase read that arrives in that cycle is retried in the
  // next, as after a re-read.
  logic port_b_idle;
  logic scrub_hold;

  assign scrub_hold = scrub_req && (scrub_force || port_b_idle) && !redo;
  assign scrub_take = scrub_hold;

  free_list u_free_list (
    .clk          (clk),
    .rst          (rst),
    .pool_reset   (pool_reset),
    .alloc_valid  (alloc_valid),
    .alloc_node   (alloc_node),
    .alloc_take   (alloc_take),
    .pool_empty   (pool_empty),
    .free_a_en    (free_a_en),
    .free_a_node  (free_a_node),
    .free_b_en    (free_b_en),
    .free_b_node  (free_b_node),
    .free_c_en    (free_c_en),
    .free_c_node  (free_c_node),
    .link_a_busy  (link_a_busy),
    .port_b_hold  (redo || scrub_hold),
    .chase_req    (rd_req),
    .chase_gnt    (rd_gnt),
    .port_b_claim (free_claim),
    .port_b_node  (free_port_node),
    .push_a_en    (push_a_en),
    .push_a_node  (push_a_node),
    .push_a_next  (push_a_next),
    .push_b_en    (push_b_en),
    .push_b_node  (push_b_node),
    .push_b_next  (push_b_next),
    .fetch_en     (fetch_en),
    .fetch_check  (fetch_check),
    .fetch_raw    (link_code[NODE_W-1:0]),
    .fetch_error  (link_corrected || link_uncorrectable),
    .fetch_link   (fetched_link),
    .free_count   (free_count)
  );

  // Encode the port A writes, scrub write-backs in cycles enqueue leaves free
  logic                   desc_write_back;
  logic                   link_write_back;
  node_t                  scrub_desc_fixed;
  logic [NODE_W-1:0]      scrub_link_fixed;
  logic                   link_poison;
  logic                   desc_a_en;
  logic [NODE_W-1:0]      desc_a_addr;
  node_t                  desc_a_data;
  logic [DESC_CODE_W-1:0] desc_code;
  logic                   link_a_en;
  logic [NODE_W-1:0]      link_a_addr;
  logic [NODE_W-1:0]      link_a_next;
  logic [LINK_CODE_W-1:0] link_a_code;

  // Choose the source from the claims and cancel only the enables
  assign desc_a_en   = (st_wr_node_en && !st_wr_cancel) || desc_write_back;
  assign desc_a_addr = st_wr_node_en ? st_wr_node : scrub_node;
  assign desc_a_data = st_wr_node_en ? st_wr_desc : scrub_desc_fixed;

  secded_enc #(.DATA_W(DESC_W)) u_desc_enc (
    .data (desc_a_data),
    .code (desc_code)
  );

  // Give the quanta a short code of their own in the spare bits, so that the
  // chase can correct them alone. The long code still grades every error.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QNT_W+QUANTA_P-1:0] quanta_code;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_enc #(.DATA_W(QNT_W)) u_quanta_enc (
    .data (desc_a_data.quanta),
    .code (quanta_code)
  );

  always_comb begin
    link_a_en = (st_wr_link_en && !st_wr_cancel) || push_a_en || link_write_back;
    if (st_wr_link_en) begin
      link_a_addr = st_wr_link_addr;
      link_a_next = st_wr_link_next;
    end else if (push_a_en) begin
      link_a_addr = push_a_node;
      link_a_next = push_a_next;
    end else begin
      link_a_addr = scrub_node;
      link_a_next = scrub_link_fixed;
    end
  end

  secded_enc #(.DATA_W(NODE_W)) u_link_a_enc (
    .data (link_a_next),
    .code (link_a_code)
  );

  // Select the port B address
  // A followed link goes to the address raw, through one 2:1 mux, because the
  // link read, its correction and the mux would not fit one cycle. The select
  // and the other choice are kept as their own nets so that synthesis puts
  // nothing else between the RAM output and its address. The free list's
  // address and claim come from its registers, so only the chase's request
  // and node are formed in this cycle.
  logic [NODE_W-1:0]      link_fixed;
  logic [NODE_W-1:0]      redo_addr;
  logic [NODE_W-1:0]      read_target;
  (* keep *) logic              follow_sel;
  (* keep *) logic [NODE_W-1:0] port_b_other;
  logic [NODE_W-1:0]      port_b_addr;
  logic [LINK_CODE_W-1:0] link_b_code;

  assign follow_sel  = rd_follow && rd_gnt;
  assign read_target = redo ? redo_addr : follow_sel ? link_code[NODE_W-1:0] : rd_node;

  always_comb begin
    if (redo)                       port_b_other = redo_addr;
    else if (scrub_hold)            port_b_other = scrub_node;
    else if (rd_req && !free_claim) port_b_other = rd_node;
    else                            port_b_other = free_port_node;
  end

  always_ff @(posedge clk) begin
    if (rst) port_b_idle <= 1'b0;
    else     port_b_idle <= !rd_req && !push_b_en && !fetch_en && !redo;
  end

  assign port_b_addr = follow_sel ? link_code[NODE_W-1:0] : port_b_other;

  secded_enc #(.DATA_W(NODE_W)) u_link_b_enc (
    .data (push_b_next),
    .code (link_b_code)
  );

  // Descriptor columns, written by enqueue and read by the chase. Both
  // columns read on port B every cycle, because a read enable costs a LUT
  // level on the address, which arrives last when the chase follows a link.
  logic [DESC_WORD_W-1:0] desc_read_word;
  logic [DESC_CODE_W-1:0] desc_read_code;

  sdp_ram #(.WIDTH(DESC_WORD_W), .DEPTH(NUM_NODES)) u_desc (
    .clk     (clk),
    .wr_en   (desc_a_en),
    .wr_addr (desc_a_addr),
    .wr_data ({quanta_code[QNT_W +: QUANTA_P], desc_code}),
    .rd_en   (1'b1),
    .rd_addr (port_b_addr),
    .rd_data (desc_read_word)
  );

  assign desc_read_code = desc_read_word[DESC_CODE_W-1:0];

  // Link column, whose port A only writes
  // The column is built from 4K x 4 blocks, so a read needs no multiplexer
  // between the RAM and the chase's next address.
  localparam int LINK_SLICES = (LINK_CODE_W + 3) / 4;
  localparam int LINK_WIDE_W = 4 * LINK_SLICES;
  localparam int MARK_W      = LINK_WIDE_W - LINK_CODE_W;

  // Poison word of a lost link, in the code bits the zero link with its two
  // highest Hamming checks inverted, which every reader finds uncorrectable,
  // and in the spare bits a mark. It lies four bits from every good word with
  // clear spare bits, so a single upset still leaves it recognised. The two
  // checks keep the overall parity, the deepest bit of the write data, clear
  // of the poison, and their syndrome names no bit, so a correction of the
  // word still gives the zero link.
  localparam logic [LINK_CODE_W-1:0] POISON_CODE = LINK_CODE_W'(3) << (LINK_CODE_W - 3);
  localparam logic [LINK_WIDE_W-1:0] POISON_WORD = {{MARK_W{1'b1}}, POISON_CODE};

  if (MARK_W != 2) begin : g_mark_check
    $error("desc_store: the link poison needs exactly two spare bits in the link column");
  end

  logic [LINK_WIDE_W-1:0] link_a_wide;
  logic [LINK_WIDE_W-1:0] link_b_wide;
  logic [LINK_WIDE_W-1:0] link_read_wide;

  // Poison a lost link by turning the zero word into the poison word. Only
  // four bits of the write data see the flag, because the zero link encodes
  // to all zeros.
  logic link_a_poison;

  assign link_a_poison = link_poison && !st_wr_link_en && !push_a_en;
  assign link_a_wide   = LINK_WIDE_W'(link_a_code) ^ (link_a_poison ? POISON_WORD : '0);
  assign link_b_wide   = LINK_WIDE_W'(link_b_code);

  for (genvar slice = 0; slice < LINK_SLICES; slice++) begin : g_link
    /* verilator lint_off PINCONNECTEMPTY */
    tdp_ram #(.WIDTH(4), .DEPTH(NUM_NODES)) u_link (
      .clk     (clk),
      .a_en    (link_a_en),
      .a_we    (1'b1),
      .a_addr  (link_a_addr),
      .a_wdata (link_a_wide[4*slice +: 4]),
      .a_rdata (),
      .b_en    (1'b1),
      .b_we    (push_b_en),
      .b_addr  (port_b_addr),
      .b_wdata (link_b_wide[4*slice +: 4]),
      .b_rdata (link_read_wide[4*slice +: 4])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign link_code = link_read_wide[LINK_CODE_W-1:0];

`ifndef SYNTHESIS
  // Flip one stored link bit, for error injection by testbenches
  function automatic void flip_link_bit(input logic [NODE_W-1:0] node, input int bit_index);
    case (bit_index / 4)
      0: g_link[0].u_link.memory[node][bit_index % 4] ^= 1'b1;
      1: g_link[1].u_link.memory[node][bit_index % 4] ^= 1'b1;
      2: g_link[2].u_link.memory[node][bit_index % 4] ^= 1'b1;
      3: g_link[3].u_link.memory[node][bit_index % 4] ^= 1'b1;
      default: g_link[4].u_link.memory[node][bit_index % 4] ^= 1'b1;
    endcase
  endfunction

  // Clear the link column, for four-state testbenches
  function automatic void clear_links();
    for (int node = 0; node < NUM_NODES; node++) begin
      g_link[0].u_link.memory[node] = '0;
      g_link[1].u_link.memory[node] = '0;
      g_link[2].u_link.memory[node] = '0;
      g_link[3].u_link.memory[node] = '0;
      g_link[4].u_link.memory[node] = '0;
    end
  endfunction
`endif

  // Re-read a followed link that needed correction
  // The read at the raw address is dropped and the corrected address is read
  // in the next cycle, with port B held from every other user. Any nonzero
  // Hamming syndrome counts, which is quicker to find than a changed address.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_CODE_W-1:0] link_recode;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   link_differs;

  secded_enc #(.DATA_W(NODE_W)) u_link_check (
    .data (link_code[NODE_W-1:0]),
    .code (link_recode)
  );

  assign link_differs = link_recode[LINK_CODE_W-2:NODE_W] != link_code[LINK_CODE_W-2:NODE_W];

  always_ff @(posedge clk) begin
    if (rst) redo <= 1'b0;
    else     redo <= follow_sel && link_differs;
    redo_addr <= link_fixed;
  end

  // Track port B reads
  // A read that meets the enqueue write of its link is found a cycle later,
  // from registers, to keep the compare off the link read.
  logic              fetch_return;
  logic              link_write_en;
  logic [NODE_W-1:0] link_write_addr;
  logic              link_clash;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid      <= 1'b0;
      fetch_return  <= 1'b0;
      link_write_en <= 1'b0;
    end else begin
      rd_valid      <= (rd_gnt && !(follow_sel && link_differs)) || redo;
      fetch_return  <= fetch_check && !pool_reset;
      link_write_en <= st_wr_link_en && !st_wr_cancel;
    end
    rd_ret_node     <= read_target;
    link_write_addr <= st_wr_link_addr;
  end

  assign link_clash = link_write_en && link_write_addr == rd_ret_node;

  // Correct the read words
  // Send the quanta raw with their short code. The chase corrects them after
  // a register of its own, because the RAM's clock-to-out, the correction and
  // the route to the chase left too little of the cycle. The whole corrected
  // descriptor only serves checks in simulation.
  desc_store_fix #(.DATA_W(DESC_W)) u_desc_fix (
    .code (desc_read_code),
    .data (rd_desc)
  );

  assign rd_quanta_code = {desc_read_word[DESC_WORD_W-1:DESC_CODE_W], desc_read_word[QNT_W-1:0]};

  desc_store_fix #(.DATA_W(NODE_W)) u_link_fix (
    .code (link_code),
    .data (link_fixed)
  );

  assign rd_link = link_fixed;

  // Grade errors a cycle later from registered words. A link read that met
  // the enqueue write of the same node is not graded, because the chase reads
  // a tail node at most once before its link is written and never uses it.
  logic [DESC_CODE_W-1:0] desc_code_q;
  logic [QUANTA_P-1:0]    quanta_parity_q;
  logic [LINK_CODE_W-1:0] link_code_q;
  logic [MARK_W-1:0]      link_mark_q;
  logic [NODE_W-1:0]      read_addr_q;
  logic [NODE_W-1:0]      graded_addr;
  logic                   desc_check_q;
  logic                   link_check_q;
  logic                   fetch_check_q;
  logic                   scrub_taken_q;
  logic                   scrub_read_q;
  logic                   scrub_check_q;
  logic                   node_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_check_q  <= 1'b0;
      link_check_q  <= 1'b0;
      fetch_check_q <= 1'b0;
      scrub_taken_q <= 1'b0;
      scrub_read_q  <= 1'b0;
      scrub_check_q <= 1'b0;
    end else begin
      desc_check_q  <= rd_valid;
      link_check_q  <= rd_valid && !link_clash;
      fetch_check_q <= fetch_return;
      scrub_taken_q <= scrub_take;
      scrub_read_q  <= scrub_take && !node_written;
      scrub_check_q <= scrub_read_q;
    end
    desc_code_q     <= desc_read_code;
    quanta_parity_q <= desc_read_word[DESC_WORD_W-1:DESC_CODE_W];
    link_code_q     <= link_code;
    link_mark_q     <= link_read_wide[LINK_WIDE_W-1:LINK_CODE_W];
    read_addr_q     <= port_b_addr;
    graded_addr     <= read_addr_q;
  end

  // Correct a fetched free-list link from the registered word
  desc_store_fix #(.DATA_W(NODE_W)) u_fetch_fix (
    .code (link_code_q),
    .data (fetched_link)
  );

  node_t             desc_data;
  logic [NODE_W-1:0] link_data;
  logic              desc_corrected;
  logic              desc_uncorrectable;

  secded_dec #(.DATA_W(DESC_W)) u_desc_dec (
    .code          (desc_code_q),
    .data          (desc_data),
    .corrected     (desc_corrected),
    .uncorrectable (desc_uncorrectable)
  );

  secded_dec #(.DATA_W(NODE_W)) u_link_dec (
    .code          (link_code_q),
    .data          (link_data),
    .corrected     (link_corrected),
    .uncorrectable (link_uncorrectable)
  );

  // Check the short quanta code against the corrected quanta, since an error
  // in its own check bits is invisible to the long code
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QNT_W+QUANTA_P-1:0] quanta_recode;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      desc_fixable;

  secded_enc #(.DATA_W(QNT_W)) u_quanta_check (
    .data (desc_data.quanta),
    .code (quanta_recode)
  );

  // A stored descriptor never has length zero, so a zero word marks a node
  // that the scrub found uncorrectable
  logic desc_poisoned;

  assign desc_poisoned = !desc_uncorrectable && desc_data.length == '0;

  assign desc_fixable = !desc_uncorrectable
                        && (desc_corrected || quanta_recode[QNT_W +: QUANTA_P] != quanta_parity_q);

  // Sort a link word by its code and its spare bits. A word within one bit
  // of the poison is poisoned, a good link with one spare bit set is fixable,
  // and anything else that is not clean is lost, so that every double upset
  // is reported and none reads as a good link or as the poison.
  logic link_clean;
  logic link_marked;
  logic link_poisoned;
  logic link_spare;
  logic link_fixable;
  logic link_lost;
  logic link_exact;

  assign link_clean    = !link_corrected && !link_uncorrectable;
  assign link_marked   = link_mark_q != '0;
  assign link_poisoned = link_marked && !link_clean
                         && (link_mark_q == '1 || link_code_q == POISON_CODE);
  assign link_spare    = link_marked && link_mark_q != '1 && link_clean;
  assign link_fixable  = !link_marked && link_corrected || link_spare;
  assign link_lost     = !link_poisoned && !link_spare && (link_marked || link_uncorrectable);
  assign link_exact    = {link_mark_q, link_code_q} == POISON_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_desc.corrected     <= 1'b0;
      ecc_desc.uncorrectable <= 1'b0;
      ecc_link.corrected     <= 1'b0;
      ecc_link.uncorrectable <= 1'b0;
    end else begin
      ecc_desc.corrected     <= (desc_check_q || scrub_check_q) && desc_fixable;
      ecc_desc.uncorrectable <= (desc_check_q || scrub_check_q) && desc_uncorrectable
                                || desc_check_q && desc_poisoned;
      ecc_link.corrected     <= (link_check_q || fetch_check_q) && !link_marked && link_corrected
                                || scrub_check_q && link_fixable;
      ecc_link.uncorrectable <= (link_check_q || scrub_check_q) && link_lost
                                || fetch_check_q && (link_lost || link_poisoned);
    end
    ecc_desc.scrub   <= scrub_check_q;
    ecc_desc.address <= graded_addr;
    ecc_link.scrub   <= scrub_check_q;
    ecc_link.address <= graded_addr;
  end

  // Flush only for a word that a reader uses. The scrub poisons a lost word
  // instead. A chase read of a poisoned node flushes on its zero descriptor,
  // and a free list that reaches a poisoned link flushes on the link. The
  // chase ignores a poisoned link, which it meets only at a tail that was
  // allocated after the poison and whose link it never uses.
  assign ecc_corrected     = ecc_desc.corrected || ecc_link.corrected;
  assign ecc_uncorrectable = !ecc_desc.scrub && (ecc_desc.uncorrectable || ecc_link.uncorrectable);

  // Watch the scrubbed node from its read to its write-back
  // Any write, allocation or free of the node disarms the watch. The watch is
  // a register, so a write-back goes only in a cycle without any other store
  // write or free. An allocation in that cycle is harmless, because the node's
  // descriptor is written two cycles later and its link is not followed before
  // it is written.
  localparam int WRITE_BACK_WAIT = 64;

  logic       armed;
  logic       desc_pending;
  logic       link_pending;
  logic       store_quiet;
  logic [6:0] write_back_age;

  assign store_quiet = !st_wr_node_en && !st_wr_link_en && !push_a_en && !push_b_en
                       && !free_a_en && !free_b_en && !free_c_en;

  assign node_written = pool_reset
                        || (st_wr_node_en && st_wr_node == scrub_node)
                        || (st_wr_link_en && st_wr_link_addr == scrub_node)
                        || (push_a_en && push_a_node == scrub_node)
                        || (push_b_en && push_b_node == scrub_node)
                        || (alloc_take && alloc_valid && alloc_node == scrub_node)
                        || (free_a_en && free_a_node == scrub_node)
                        || (free_b_en && free_b_node == scrub_node)
                        || (free_c_en && free_c_node == scrub_node);

  assign desc_write_back = desc_pending && armed && store_quiet;
  assign link_write_back = link_pending && armed && store_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed          <= 1'b0;
      desc_pending   <= 1'b0;
      link_pending   <= 1'b0;
      link_poison    <= 1'b0;
      write_back_age <= '0;
    end else begin
      if (scrub_take) armed <= !node_written;
      else            armed <= armed && !node_written;

      // Hold a correctable word until its column's port A is free, and give
      // it up after a long wait, leaving the word to the next pass
      if (scrub_check_q) begin
        desc_pending   <= desc_fixable || desc_uncorrectable || link_lost;
        link_pending   <= link_fixable || link_lost || link_poisoned && !link_exact;
        link_poison    <= link_lost || link_poisoned;
        write_back_age <= '0;
      end else begin
        if (desc_write_back || !armed) desc_pending <= 1'b0;
        if (link_write_back || !armed) link_pending <= 1'b0;
        if (desc_pending || link_pending) write_back_age <= write_back_age + 7'd1;
        if (write_back_age == 7'(WRITE_BACK_WAIT - 1)) begin
          desc_pending <= 1'b0;
          link_pending <= 1'b0;
        end
      end
    end
    // Poison a lost descriptor with zeros, a valid codeword of length zero,
    // and a lost link with the poison word. Rewrite a poison that took an
    // upset, without a report, and leave the descriptor of a node poisoned
    // before, because it may have been allocated and written since.
    if (scrub_check_q) begin
      scrub_desc_fixed <= desc_uncorrectable || link_lost ? '0 : desc_data;
      scrub_link_fixed <= link_lost || link_poisoned ? '0 : link_data;
    end
  end

  assign scrub_busy = scrub_taken_q || scrub_read_q || scrub_check_q || desc_pending
                      || link_pending;

`ifndef SYNTHESIS
  // Track which nodes are free
  logic node_free [NUM_NODES];

  always_ff @(posedge clk) begin
    if (rst || pool_reset) begin
      for (int node = 0; node < NUM_NODES; node++) node_free[node] <= 1'b1;
    end else begin
      if (alloc_take && alloc_valid) begin
        assert (node_free[alloc_node])
          else $error("desc_store: node %0d handed out while in use", alloc_node);
        node_free[alloc_node] <= 1'b0;
      end
      if (free_a_en) begin
        assert (!node_free[free_a_node])
          else $error("desc_store: node %0d freed twice (enqueue)", free_a_node);
        node_free[free_a_node] <= 1'b1;
      end
      if (free_b_en) begin
        assert (!node_free[free_b_node])
          else $error("desc_store: node %0d freed twice (grant)", free_b_node);
        node_free[free_b_node] <= 1'b1;
      end
      if (free_c_en) begin
        assert (!node_free[free_c_node] && !(free_b_en && free_b_node == free_c_node))
          else $error("desc_store: node %0d freed twice (grant)", free_c_node);
        node_free[free_c_node] <= 1'b1;
      end
      if ((rd_gnt && !(follow_sel && link_differs)) || redo) begin
        assert (!node_free[read_target])
          else $error("desc_store: read of free node %0d", read_target);
      end
    end
  end
`endif

endmodule
