// ECC scrub sequencer
module scrub
  import olt_pkg::*;
#(
  parameter int OFFER_WAIT = 16,
  parameter int ENQ_WAIT   = 64,
  parameter int NODE_WAIT  = 32,
  parameter int LINK_WAIT  = 16,
  parameter int RETRIES    = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,
  input  logic [15:0]       interval,

  output logic [LLID_W-1:0] llid,
  output logic              deq_req,
  output logic              deq_force,
  output logic              sched_hold,
  input  logic              deq_take,
  // Only the flags of the shadow report are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  ecc_report_t       ecc_shadow,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              link_req,
  output logic              link_force,
  input  logic              link_take,

  output logic              enq_req,
  output logic              enq_hold,
  input  logic              enq_take,

  output logic [NODE_W-1:0] node,
  output logic              node_req,
  output logic              node_force,
  input  logic              node_take,
  input  logic              node_busy,

  output logic [31:0]       passes
);

  localparam int WAIT_W = $clog2(ENQ_WAIT + 2);
  localparam int TRY_W  = $clog2(RETRIES + 1);

  // Walk positions and step timer
  logic [NODE_W-1:0] node_cursor;
  logic [LLID_W-1:0] llid_cursor;
  logic [1:0]        phase;
  logic [15:0]       timer;
  logic              in_step;
  logic              last_node;
  logic [2:0]        deq_settle;
  logic              step_busy;
  logic              step_start;
  logic              step_done;

  assign step_busy  = node_req || node_busy || deq_req || deq_settle != '0 || enq_req || link_req;
  assign step_start = enable && !in_step && timer == '0;
  assign step_done  = in_step && !step_busy;

  // Cursors as the next step will see them
  logic [NODE_W-1:0] next_node;
  logic [LLID_W-1:0] next_llid;
  logic [1:0]        next_phase;
  logic              next_phase_is_llid;

`ifndef SYNTHESIS
  // Take aim requests from testbenches at the next step
  int unsigned       aim_llid_count = 0;
  int unsigned       aim_llid_seen;
  logic [LLID_W-1:0] aim_llid_value = '0;
  int unsigned       aim_node_count = 0;
  int unsigned       aim_node_seen;
  logic [NODE_W-1:0] aim_node_value = '0;

  function automatic void backdoor_aim_llid(input logic [LLID_W-1:0] target);
    aim_llid_value = target;
    aim_llid_count++;
  endfunction

  function automatic void backdoor_aim_node(input logic [NODE_W-1:0] target);
    aim_node_value = target;
    aim_node_count++;
  endfunction

  always_ff @(posedge clk) begin
    aim_llid_seen <= aim_llid_count;
    aim_node_seen <= aim_node_count;
  end
`endif

  always_comb begin
    next_node  = node_cursor;
    next_llid  = llid_cursor;
    next_phase = phase;
`ifndef SYNTHESIS
    if (aim_node_count != aim_node_seen) next_node = aim_node_value;
    if (aim_llid_count != aim_llid_seen) begin
      next_llid  = aim_llid_value;
      next_phase = '0;
    end
`endif
    next_phase_is_llid = next_phase == '0;
  end

  // Start a step every interval cycles, once the last one has finished.
  // A step reads one node, and every fourth step also one LLID, so one pass
  // of 4,096 steps visits every word once.
  always_ff @(posedge clk) begin
    if (rst) begin
      node_cursor <= '0;
      llid_cursor <= '0;
      phase       <= '0;
      timer       <= '0;
      in_step     <= 1'b0;
      last_node   <= 1'b0;
      passes      <= '0;
    end else begin
      node_cursor <= next_node;
      llid_cursor <= next_llid;
      phase       <= next_phase;
      if (timer != '0) timer <= timer - 16'd1;

      if (step_start) begin
        last_node   <= next_node == NODE_W'(NUM_NODES - 1);
        node_cursor <= next_node + 1'b1;
        phase       <= next_phase + 1'b1;
        if (next_phase_is_llid) llid_cursor <= next_llid + 1'b1;
        timer       <= interval == '0 ? '0 : interval - 16'd1;
        in_step     <= 1'b1;
      end

      if (step_done) begin
        in_step <= 1'b0;
        if (last_node) passes <= passes + 32'd1;
      end
    end
    if (step_start) begin
      node <= next_node;
      llid <= next_llid;
    end
  end

  // Store node read
  logic [WAIT_W-1:0] node_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_req  <= 1'b0;
      node_wait <= '0;
    end else if (step_start) begin
      node_req  <= 1'b1;
      node_wait <= '0;
    end else if (node_req) begin
      if (node_take) node_req <= 1'b0;
      if (node_wait != WAIT_W'(NODE_WAIT)) node_wait <= node_wait + 1'b1;
    end
  end

  assign node_force = node_req && node_wait == WAIT_W'(NODE_WAIT);

  // Enqueue table read
  logic [WAIT_W-1:0] enq_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_req  <= 1'b0;
      enq_wait <= '0;
    end else if (step_start) begin
      enq_req  <= next_phase_is_llid;
      enq_wait <= '0;
    end else if (enq_req) begin
      if (enq_take) enq_req <= 1'b0;
      if (enq_wait != WAIT_W'(ENQ_WAIT)) enq_wait <= enq_wait + 1'b1;
    end
  end

  assign enq_hold = enq_req && enq_wait == WAIT_W'(ENQ_WAIT);

  // Calendar link read, in a cycle the release engine leaves free
  logic [WAIT_W-1:0] link_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_req  <= 1'b0;
      link_wait <= '0;
    end else if (step_start) begin
      link_req  <= next_phase_is_llid;
      link_wait <= '0;
    end else if (link_req) begin
      if (link_take) link_req <= 1'b0;
      if (link_wait != WAIT_W'(LINK_WAIT)) link_wait <= link_wait + 1'b1;
    end
  end

  assign link_force = link_req && link_wait == WAIT_W'(LINK_WAIT);

  // Dequeue and shadow read through a no-grant offer
  // After the wait the scheduler is held for one cycle, and the forced offer
  // is chosen in that same cycle, one cycle before its S0. It can still miss
  // it during a flush scan, and the wait then starts again.
  logic [WAIT_W-1:0] deq_wait;
  logic [TRY_W-1:0]  tries;
  logic              retry;

  // Read a shadow word again when its write-back may have lost the port to enqueue
  assign retry = deq_settle == 3'd1 && ecc_shadow.corrected && ecc_shadow.scrub
                 && tries != TRY_W'(RETRIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      deq_req    <= 1'b0;
      deq_wait   <= '0;
      deq_settle <= '0;
      tries      <= '0;
    end else if (step_start) begin
      deq_req    <= next_phase_is_llid;
      deq_wait   <= '0;
      deq_settle <= '0;
      tries      <= '0;
    end else begin
      if (deq_settle != '0) deq_settle <= deq_settle - 3'd1;
      if (deq_req) begin
        if (deq_take) begin
          deq_req    <= 1'b0;
          deq_settle <= 3'd4;
        end
        deq_wait <= deq_wait == WAIT_W'(OFFER_WAIT + 1) ? '0 : deq_wait + 1'b1;
      end
      if (retry) begin
        deq_req  <= 1'b1;
        deq_wait <= '0;
        tries    <= tries + 1'b1;
      end
    end
  end

  assign sched_hold = deq_req && deq_wait == WAIT_W'(OFFER_WAIT);
  assign deq_force  = sched_hold;

endmodule
