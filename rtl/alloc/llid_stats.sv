// Per-LLID statistics
module llid_stats
  import olt_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              enq_valid,
  input  logic [LLID_W-1:0] enq_llid,
  input  logic              grant_valid,
  input  logic [LLID_W-1:0] grant_llid,
  input  logic [1:0]        grant_n,
  input  logic [QNT_W:0]    grant_quanta,
  input  logic              drop_a_valid,
  input  logic [LLID_W-1:0] drop_a_llid,
  input  drop_cause_e       drop_a_cause,
  input  logic              drop_b_valid,
  input  logic [LLID_W-1:0] drop_b_llid,
  input  logic [CNT_W-1:0]  drop_b_n,
  input  logic              rd_req,
  input  logic [3:0]        rd_counter,
  input  logic [LLID_W-1:0] rd_llid,
  output logic              rd_ack,
  output logic [STAT_W-1:0] rd_data
);

  // Counter selects
  localparam logic [3:0] COUNT_ENQUEUED    = 4'd0;
  localparam logic [3:0] COUNT_GRANTED     = 4'd1;
  localparam logic [3:0] COUNT_QUANTA      = 4'd2;
  localparam logic [3:0] COUNT_POOL_FULL   = 4'd3;
  localparam logic [3:0] COUNT_ZERO_LENGTH = 4'd4;
  localparam logic [3:0] COUNT_FLUSHED     = 4'd5;
  localparam logic [3:0] COUNT_FIFO_FLUSH  = 4'd6;
  localparam logic [3:0] COUNT_SCAN_FLUSH  = 4'd7;

  // Arrays: enqueued, granted frames and quanta, enqueue refusals, FIFO flush
  // drops and scan drops. A grant changes its frame and quanta counts
  // together, so they share one word. Enqueue refuses for one cause at most a
  // cycle, so its two causes share one array addressed by cause and LLID.
  // Enqueue and the scan can drop for different LLIDs in one cycle, which one
  // read-modify-write port pair cannot serve, so a flush count is the sum of
  // two arrays.
  localparam int ARRAYS = 5;
  localparam int ADDR_W = LLID_W + 1;
  localparam int COUNTS = 2;

  localparam int ARRAY_ENQUEUED = 0;
  localparam int ARRAY_GRANTED  = 1;
  localparam int ARRAY_REFUSED  = 2;
  localparam int ARRAY_FIFO     = 3;
  localparam int ARRAY_SCAN     = 4;

  logic                         event_valid [ARRAYS];
  logic [ADDR_W-1:0]            event_address [ARRAYS];
  logic [COUNTS-1:0][CNT_W-1:0] event_amount [ARRAYS];

  always_comb begin
    event_valid   = '{enq_valid, grant_valid,
                      drop_a_valid && drop_a_cause != DROP_FLUSH,
                      drop_a_valid && drop_a_cause == DROP_FLUSH, drop_b_valid};
    event_address = '{ADDR_W'(enq_llid), ADDR_W'(grant_llid),
                      {drop_a_cause == DROP_ZERO, drop_a_llid}, ADDR_W'(drop_a_llid),
                      ADDR_W'(drop_b_llid)};
    event_amount  = '{{CNT_W'(0), CNT_W'(1)}, {CNT_W'(grant_quanta), CNT_W'(grant_n)},
                      {CNT_W'(0), CNT_W'(1)}, {CNT_W'(0), CNT_W'(1)}, {CNT_W'(0), drop_b_n}};
  end

  // Host read
  //
  // A read takes one slot in the arrays it needs and returns the count after
  // every event that reached them before that slot. An event arriving in the
  // slot's own cycle waits one cycle and is counted after the read, so a read
  // racing an update returns exactly the value before it, never a mix. A sum
  // of arrays is read from all of them in the same slot.
  logic              pending;
  logic [3:0]        pending_counter;
  logic [LLID_W-1:0] pending_llid;
  logic [ARRAYS-1:0] needed;
  logic [ARRAYS-1:0] ready;
  logic              launch;

  // Reads in flight, three cycles to the counter value
  localparam int READ_LATENCY = 3;

  logic [READ_LATENCY-1:0] launched;
  logic [3:0]              launched_counter [READ_LATENCY];

  // Name the counts that a selection adds up
  typedef logic [ARRAYS-1:0][COUNTS-1:0] counts_t;

  function automatic counts_t counts_of(input logic [3:0] counter);
    counts_t counts;
    counts = '0;
    case (counter)
      COUNT_ENQUEUED:    counts[ARRAY_ENQUEUED][0] = 1'b1;
      COUNT_GRANTED:     counts[ARRAY_GRANTED][0]  = 1'b1;
      COUNT_QUANTA:      counts[ARRAY_GRANTED][1]  = 1'b1;
      COUNT_POOL_FULL,
      COUNT_ZERO_LENGTH: counts[ARRAY_REFUSED][0]  = 1'b1;
      COUNT_FIFO_FLUSH:  counts[ARRAY_FIFO][0]     = 1'b1;
      COUNT_SCAN_FLUSH:  counts[ARRAY_SCAN][0]     = 1'b1;
      COUNT_FLUSHED: begin
        counts[ARRAY_FIFO][0] = 1'b1;
        counts[ARRAY_SCAN][0] = 1'b1;
      end
      default: ;
    endcase
    return counts;
  endfunction

  // Pick the arrays a selection needs, and the cause of a refusal
  counts_t pending_counts;
  logic    pending_zero;

  always_comb begin
    pending_counts = counts_of(pending_counter);
    for (int a = 0; a < ARRAYS; a++) needed[a] = |pending_counts[a];
    pending_zero = pending_counter == COUNT_ZERO_LENGTH;
    launch       = pending && (needed & ~ready) == '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending  <= 1'b0;
      launched <= '0;
    end else begin
      if (rd_req) pending <= 1'b1;
      else if (launch) pending <= 1'b0;
      launched <= {launched[READ_LATENCY-2:0], launch};
    end
    if (rd_req) begin
      pending_counter <= rd_counter;
      pending_llid    <= rd_llid;
    end
    launched_counter[0] <= pending_counter;
    for (int i = 1; i < READ_LATENCY; i++) launched_counter[i] <= launched_counter[i-1];
  end

  // Counter arrays, each told a cycle ahead which of its counts to return
  logic [COUNTS-1:0][STAT_W-1:0] value [ARRAYS];
  logic [ARRAYS-1:0]             done;
  counts_t                       returned;

  assign returned = counts_of(launched_counter[READ_LATENCY-2]);

  for (genvar a = 0; a < ARRAYS; a++) begin : g_array
    localparam int WORDS = a == ARRAY_REFUSED ? 2 * NUM_LLID : NUM_LLID;
    localparam int WIDTH = a == ARRAY_REFUSED ? ADDR_W : LLID_W;
    localparam int USED  = a == ARRAY_GRANTED ? COUNTS : 1;

    logic [WIDTH-1:0] read_address;

    assign read_address = WIDTH'({pending_zero, pending_llid});

    llid_stats_counter #(.WORDS(WORDS), .ADDR_W(WIDTH), .COUNTS(USED)) u_counter (
      .clk          (clk),
      .rst          (rst),
      .event_valid  (event_valid[a]),
      .event_llid   (event_address[a][WIDTH-1:0]),
      .event_amount (event_amount[a][USED-1:0]),
      .read_valid   (launch && needed[a]),
      .read_llid    (read_address),
      .read_ready   (ready[a]),
      .read_counts  (returned[a][USED-1:0]),
      .read_done    (done[a]),
      .read_value   (value[a][USED-1:0])
    );

    if (USED < COUNTS) begin : g_unused
      assign value[a][COUNTS-1:USED] = '0;
    end
  end

  // Return the count
  // Every count not selected is zero, so the others are ORed together and
  // the scan drops added, which also forms the sum of the two flush arrays.
  logic [STAT_W-1:0] others;

  always_comb begin
    others = '0;
    for (int a = 0; a < ARRAYS; a++)
      for (int c = 0; c < COUNTS; c++)
        if (a != ARRAY_SCAN) others |= value[a][c];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ack  <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_ack <= launched[READ_LATENCY-1];
      if (launched[READ_LATENCY-1]) rd_data <= others + value[ARRAY_SCAN][0];
    end
  end

`ifndef SYNTHESIS
  // Check the request handshake
  logic [ARRAYS-1:0] needed_late [READ_LATENCY];

  always_ff @(posedge clk) begin
    needed_late[0] <= launch ? needed : '0;
    for (int i = 1; i < READ_LATENCY; i++) needed_late[i] <= needed_late[i-1];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_req && (pending || launched != '0)))
        else $error("llid_stats: read request while one is in progress");
      assert ((done & needed_late[READ_LATENCY-1]) == needed_late[READ_LATENCY-1])
        else $error("llid_stats: read slot lost");
    end
  end
`endif

endmodule
