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
  output logic [NODE_W-1:0] rd_link,

  output logic [NODE_W:0]   free_count,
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
  logic [NODE_W-1:0] fetch_node;
  logic [NODE_W-1:0] fetched_link;

  assign link_a_busy = st_wr_link_en;

  free_list u_free_list (
    .clk         (clk),
    .rst         (rst),
    .pool_reset  (pool_reset),
    .alloc_valid (alloc_valid),
    .alloc_node  (alloc_node),
    .alloc_take  (alloc_take),
    .pool_empty  (pool_empty),
    .free_a_en   (free_a_en),
    .free_a_node (free_a_node),
    .free_b_en   (free_b_en),
    .free_b_node (free_b_node),
    .free_c_en   (free_c_en),
    .free_c_node (free_c_node),
    .link_a_busy (link_a_busy),
    .port_b_hold (redo),
    .chase_req   (rd_req),
    .chase_gnt   (rd_gnt),
    .push_a_en   (push_a_en),
    .push_a_node (push_a_node),
    .push_a_next (push_a_next),
    .push_b_en   (push_b_en),
    .push_b_node (push_b_node),
    .push_b_next (push_b_next),
    .fetch_en    (fetch_en),
    .fetch_node  (fetch_node),
    .fetch_link  (fetched_link),
    .free_count  (free_count)
  );

  // Encode the port A writes
  logic [DESC_CODE_W-1:0] desc_code;
  logic                   link_a_en;
  logic [NODE_W-1:0]      link_a_addr;
  logic [NODE_W-1:0]      link_a_next;
  logic [LINK_CODE_W-1:0] link_a_code;

  secded_enc #(.DATA_W(DESC_W)) u_desc_enc (
    .data (st_wr_desc),
    .code (desc_code)
  );

  // Give the quanta a short code of their own in the spare bits, so that the
  // chase gets them corrected in a few LUT levels after the RAM. The long code
  // still grades every error.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QNT_W+QUANTA_P-1:0] quanta_code;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_enc #(.DATA_W(QNT_W)) u_quanta_enc (
    .data (st_wr_desc.quanta),
    .code (quanta_code)
  );

  assign link_a_en   = st_wr_link_en || push_a_en;
  assign link_a_addr = st_wr_link_en ? st_wr_link_addr : push_a_node;
  assign link_a_next = st_wr_link_en ? st_wr_link_next : push_a_next;

  secded_enc #(.DATA_W(NODE_W)) u_link_a_enc (
    .data (link_a_next),
    .code (link_a_code)
  );

  // Select the port B address
  // A followed link goes to the address raw, through one 2:1 mux, because the
  // link read, its correction and the mux would not fit one cycle. The select
  // and the other choice are kept as their own nets so that synthesis puts
  // nothing else between the RAM output and its address.
  logic [LINK_CODE_W-1:0] link_code;
  logic [NODE_W-1:0]      link_fixed;
  logic [NODE_W-1:0]      redo_addr;
  logic [NODE_W-1:0]      read_target;
  (* keep *) logic              follow_sel;
  (* keep *) logic [NODE_W-1:0] port_b_other;
  logic                   port_b_own;
  logic [NODE_W-1:0]      port_b_addr;
  logic [LINK_CODE_W-1:0] link_b_code;

  assign port_b_own  = push_b_en || fetch_en;
  assign follow_sel  = rd_follow && rd_gnt;
  assign read_target = redo ? redo_addr : follow_sel ? link_code[NODE_W-1:0] : rd_node;

  always_comb begin
    if (redo)            port_b_other = redo_addr;
    else if (push_b_en)  port_b_other = push_b_node;
    else if (port_b_own) port_b_other = fetch_node;
    else                 port_b_other = rd_node;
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
    .wr_en   (st_wr_node_en),
    .wr_addr (st_wr_node),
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

  logic [LINK_WIDE_W-1:0] link_a_wide;
  logic [LINK_WIDE_W-1:0] link_b_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_WIDE_W-1:0] link_read_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign link_a_wide = LINK_WIDE_W'(link_a_code);
  assign link_b_wide = LINK_WIDE_W'(link_b_code);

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
      fetch_return  <= fetch_en && !pool_reset;
      link_write_en <= st_wr_link_en;
    end
    rd_ret_node     <= read_target;
    link_write_addr <= st_wr_link_addr;
  end

  assign link_clash = link_write_en && link_write_addr == rd_ret_node;

  // Correct the read words
  node_t            desc_fixed;
  logic [QNT_W-1:0] quanta_fixed;

  desc_store_fix #(.DATA_W(DESC_W)) u_desc_fix (
    .code (desc_read_code),
    .data (desc_fixed)
  );

  desc_store_fix #(.DATA_W(QNT_W)) u_quanta_fix (
    .code ({desc_read_word[DESC_WORD_W-1:DESC_CODE_W], desc_read_word[QNT_W-1:0]}),
    .data (quanta_fixed)
  );

  always_comb begin
    rd_desc        = desc_fixed;
    rd_desc.quanta = quanta_fixed;
  end

  desc_store_fix #(.DATA_W(NODE_W)) u_link_fix (
    .code (link_code),
    .data (link_fixed)
  );

  assign rd_link = link_fixed;

  // Grade errors a cycle later from registered words. A link read that met
  // the enqueue write of the same node is not graded, because the chase reads
  // a tail node at most once before its link is written and never uses it.
  logic [DESC_CODE_W-1:0] desc_code_q;
  logic [LINK_CODE_W-1:0] link_code_q;
  logic                   desc_check_q;
  logic                   link_check_q;
  logic                   desc_corrected;
  logic                   desc_uncorrectable;
  logic                   link_corrected;
  logic                   link_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_check_q <= 1'b0;
      link_check_q <= 1'b0;
    end else begin
      desc_check_q <= rd_valid;
      link_check_q <= fetch_return || (rd_valid && !link_clash);
    end
    desc_code_q <= desc_read_code;
    link_code_q <= link_code;
  end

  // Correct a fetched free-list link from the registered word
  desc_store_fix #(.DATA_W(NODE_W)) u_fetch_fix (
    .code (link_code_q),
    .data (fetched_link)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(DESC_W)) u_desc_dec (
    .code          (desc_code_q),
    .data          (),
    .corrected     (desc_corrected),
    .uncorrectable (desc_uncorrectable)
  );

  secded_dec #(.DATA_W(NODE_W)) u_link_dec (
    .code          (link_code_q),
    .data          (),
    .corrected     (link_corrected),
    .uncorrectable (link_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= (desc_check_q && desc_corrected) || (link_check_q && link_corrected);
      ecc_uncorrectable <= (desc_check_q && desc_uncorrectable)
                           || (link_check_q && link_uncorrectable);
    end
  end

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
