// Unknown-state check for enqueue and the store
`timescale 1ns / 1ps
module tb_xcheck;
  import olt_pkg::*;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic              rst;
  port_cfg_t         cfg;
  rx_entry_t         fifo_data;
  logic              fifo_empty;
  logic              fifo_rd;
  logic              rx_locked;
  logic              side_alive;
  logic              tx_reset;
  logic              st_wr_node_en;
  logic [NODE_W-1:0] st_wr_node;
  node_t             st_wr_desc;
  logic              st_wr_link_en;
  logic [NODE_W-1:0] st_wr_link_addr;
  logic [NODE_W-1:0] st_wr_link_next;
  logic              st_wr_cancel;
  logic              alloc_valid;
  logic [NODE_W-1:0] alloc_node;
  logic              alloc_take;
  logic              pool_empty;
  logic              free_en;
  logic [NODE_W-1:0] free_node;
  logic              shadow_wr_claim;
  logic              shadow_wr_en;
  logic [LLID_W-1:0] shadow_wr_llid;
  logic [CNT_W-1:0]  shadow_wr_cnt;
  logic [NODE_W-1:0] shadow_wr_tail;
  logic              join_valid;
  ring_entry_t       join_entry;
  logic              notice_valid;
  notice_t           notice;
  logic              stat_enq_valid;
  logic [LLID_W-1:0] stat_enq_llid;
  logic              stat_drop_valid;
  logic [LLID_W-1:0] stat_drop_llid;
  logic              flushing;
  logic              grant_scan_done;
  logic              pool_reset;
  logic              pool_fresh;
  logic              table_corrected;
  logic              table_uncorrectable;
  logic              rd_req;
  logic [NODE_W-1:0] rd_node;
  logic              rd_gnt;
  logic              rd_valid;
  logic [NODE_W-1:0] rd_ret_node;
  node_t             rd_desc;
  logic [NODE_W-1:0] rd_link;
  logic [NODE_W:0]   free_count;
  logic              store_corrected;
  logic              store_uncorrectable;

  enqueue u_enq (
    .clk (clk), .rst (rst), .cfg (cfg),
    .fifo_data (fifo_data), .fifo_empty (fifo_empty), .fifo_rd (fifo_rd),
    .fifo_level ({9'd0, !fifo_empty}),
    .rx_locked (rx_locked), .side_alive (side_alive),
    .tx_reset (tx_reset), .ecc_flush (table_uncorrectable || store_uncorrectable),
    .st_wr_node_en (st_wr_node_en), .st_wr_node (st_wr_node), .st_wr_desc (st_wr_desc),
    .st_wr_link_en (st_wr_link_en), .st_wr_link_addr (st_wr_link_addr),
    .st_wr_link_next (st_wr_link_next),
    .st_wr_cancel    (st_wr_cancel),
    .alloc_valid (alloc_valid), .alloc_node (alloc_node), .alloc_take (alloc_take),
    .pool_empty (pool_empty), .free_en (free_en), .free_node (free_node),
    .shadow_wr_claim (shadow_wr_claim), .shadow_wr_en (shadow_wr_en),
    .shadow_wr_llid (shadow_wr_llid),
    .shadow_wr_cnt (shadow_wr_cnt), .shadow_wr_tail (shadow_wr_tail),
    .join_valid (join_valid), .join_entry (join_entry),
    .drain_valid (1'b0), .drain_llid ('0), .drain_cnt ('0),
    .notice_valid (notice_valid), .notice (notice), .notice_ready (1'b1),
    .stat_enq_valid (stat_enq_valid), .stat_enq_llid (stat_enq_llid),
    .stat_drop_valid (stat_drop_valid), .stat_drop_llid (stat_drop_llid),
    .flushing (flushing), .grant_scan_done (grant_scan_done), .pool_reset (pool_reset),
    .pool_fresh (pool_fresh),
    .scrub_req (1'b0), .scrub_hold (1'b0), .scrub_llid ('0), .scrub_take (),
    .ecc_main (), .ecc_copy (),
    .ecc_corrected (table_corrected), .ecc_uncorrectable (table_uncorrectable)
  );

  desc_store u_store (
    .clk (clk), .rst (rst), .pool_reset (pool_reset),
    .st_wr_node_en (st_wr_node_en), .st_wr_node (st_wr_node), .st_wr_desc (st_wr_desc),
    .st_wr_link_en (st_wr_link_en), .st_wr_link_addr (st_wr_link_addr),
    .st_wr_link_next (st_wr_link_next),
    .st_wr_cancel    (st_wr_cancel),
    .alloc_valid (alloc_valid), .alloc_node (alloc_node), .alloc_take (alloc_take),
    .pool_empty (pool_empty),
    .free_a_en (free_en), .free_a_node (free_node), .free_b_en (1'b0), .free_b_node ('0),
    .rd_req (rd_req), .rd_follow (1'b0), .rd_node (rd_node), .rd_gnt (rd_gnt), .rd_valid (rd_valid),
    .rd_ret_node (rd_ret_node), .rd_desc (rd_desc), .rd_link (rd_link),
    .scrub_req (1'b0), .scrub_force (1'b0), .scrub_node ('0), .scrub_take (), .scrub_busy (),
    .free_count (free_count), .ecc_desc (), .ecc_link (),
    .ecc_corrected (store_corrected), .ecc_uncorrectable (store_uncorrectable)
  );

  int errors   = 0;
  int cycle    = 0;
  int seq      = 0;
  bit consumed = 1'b1;

  function automatic void unknown_data(input string what);
    errors++;
    if (errors < 10) $display("ERROR cycle %0d: unknown %s data", cycle, what);
  endfunction

  // Check the control outputs, and the data that goes with each strobe
  task automatic check_outputs();
    logic [31:0] controls;
    controls = {fifo_rd, alloc_take, alloc_valid, pool_empty, st_wr_node_en, st_wr_link_en,
                free_en, shadow_wr_en, join_valid, notice_valid, stat_enq_valid, stat_drop_valid,
                flushing, pool_reset, table_corrected, table_uncorrectable, rd_gnt, rd_valid,
                store_corrected, store_uncorrectable, pool_fresh, shadow_wr_claim, 10'd0};
    if ($isunknown(controls) || $isunknown(free_count)) begin
      errors++;
      if (errors < 10) $display("ERROR cycle %0d: unknown control output %b", cycle, controls);
    end

    // Test each signal alone, because Icarus misjudges a concatenation with a struct
    if (st_wr_node_en && ($isunknown(st_wr_node) || $isunknown(st_wr_desc))) begin
      unknown_data("store write");
    end
    if (st_wr_link_en && ($isunknown(st_wr_link_addr) || $isunknown(st_wr_link_next))) begin
      unknown_data("link write");
    end
    if (join_valid && $isunknown(join_entry)) unknown_data("join");
    if (notice_valid && $isunknown(notice)) unknown_data("notice");
    if (alloc_valid && $isunknown(alloc_node)) unknown_data("allocation");
    if (rd_valid && ($isunknown(rd_desc) || $isunknown(rd_link))) unknown_data("read");
  endtask

  // Offer one FIFO entry
  task automatic offer(input rx_kind_e kind, input logic [31:0] data);
    fifo_data.kind  = kind;
    fifo_data.spare = '0;
    fifo_data.data  = data;
    fifo_empty      = 1'b0;
  endtask

  initial begin
    // The link column powers up as zeros in the device, which is a valid codeword
    u_store.clear_links();

    rst             = 1'b1;
    cfg             = PORT_CFG_RESET;
    fifo_empty      = 1'b1;
    fifo_data       = '0;
    rx_locked       = 1'b1;
    side_alive      = 1'b1;
    tx_reset        = 1'b0;
    grant_scan_done = 1'b0;
    rd_req          = 1'b0;
    rd_node         = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    $display("xcheck: traffic after reset");
    repeat (300) begin
      @(negedge clk);
      cycle++;
      if (consumed) begin
        case (cycle % 7)
          3: offer(RXE_LOSS, {14'd0, 9'(seq), 9'd2});
          5: offer(RXE_DESC, {10'(cycle % 5), 11'd0, 2'd0, 9'(seq)});
          default: offer(RXE_DESC, {10'(cycle % 5), 11'(64 + cycle), 2'd1, 9'(seq)});
        endcase
        seq++;
      end
      rd_req  = cycle > 20 && cycle % 3 == 0;
      rd_node = 12'(cycle % 8);
      #1;
      check_outputs();
      consumed = fifo_rd;
    end

    $display("xcheck: link loss and flush");
    rx_locked = 1'b0;
    repeat (1200) begin
      @(negedge clk);
      cycle++;
      rd_req          = 1'b0;
      grant_scan_done = flushing && cycle > 1400;
      if (cycle == 1450) begin
        offer(RXE_RESYNC, {23'd0, 9'(seq)});
        rx_locked = 1'b1;
      end else if (consumed) begin
        fifo_empty = 1'b1;
      end
      #1;
      check_outputs();
      consumed = fifo_rd;
    end

    if (flushing) begin
      errors++;
      $display("ERROR: flush did not finish");
    end

    $display("xcheck: transmit reset and flush");
    tx_reset = 1'b1;
    repeat (1200) begin
      @(negedge clk);
      cycle++;
      if (cycle == 2000) tx_reset = 1'b0;
      grant_scan_done = flushing && cycle > 1900;
      if (consumed) offer(RXE_DESC, {10'(cycle % 5), 11'(64 + cycle), 2'd1, 9'(seq)});
      if (fifo_rd) seq++;
      #1;
      check_outputs();
      consumed = fifo_rd;
    end

    if (flushing) begin
      errors++;
      $display("ERROR: flush after the transmit reset did not finish");
    end
    if (errors == 0) $display("PASS tb_xcheck");
    else             $display("FAIL tb_xcheck with %0d errors", errors);
    $finish;
  end

endmodule
