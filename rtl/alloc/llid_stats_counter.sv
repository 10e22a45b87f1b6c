// Per-LLID counter array
module llid_stats_counter
  import olt_pkg::*;
#(
  parameter int WORDS  = NUM_LLID,
  parameter int ADDR_W = $clog2(WORDS),
  parameter int COUNTS = 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          event_valid,
  input  logic [ADDR_W-1:0]             event_llid,
  input  logic [COUNTS-1:0][CNT_W-1:0]  event_amount,
  input  logic                          read_valid,
  input  logic [ADDR_W-1:0]             read_llid,
  output logic                          read_ready,
  input  logic [COUNTS-1:0]             read_counts,
  output logic                          read_done,
  output logic [COUNTS-1:0][STAT_W-1:0] read_value
);

  // Each word carries the epoch it was last written in. Reset starts a new
  // epoch, and a word from an older epoch reads as zero, so every counter is
  // clear from the first cycle after reset and no event is lost to a sweep.
  // The sweep only restamps idle words so that an old epoch cannot come round
  // again, which would take sixteen resets in a row each cutting it short.
  localparam int EPOCH_W = 4;

  // Counts that always change together share a word, its epoch and its pipeline
  typedef struct packed {
    logic [EPOCH_W-1:0]            epoch;
    logic [COUNTS-1:0][STAT_W-1:0] count;
  } word_t;

  // Skid register for an event displaced by a host read
  logic                         skid_valid;
  logic [ADDR_W-1:0]            skid_llid;
  logic [COUNTS-1:0][CNT_W-1:0] skid_amount;

  assign read_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= event_valid && (read_valid || skid_valid);
    end
    if (event_valid) begin
      skid_llid   <= event_llid;
      skid_amount <= event_amount;
    end
  end

  // Sweep pointer, starting after word 0, which reset stamps
  logic [ADDR_W:0] sweep_llid;
  logic            sweep_busy;

  assign sweep_busy = sweep_llid < (ADDR_W + 1)'(WORDS);

  // Pick this cycle's operation: read, displaced event, new event, sweep
  logic                         op_valid;
  logic                         op_writes;
  logic [ADDR_W-1:0]            op_llid;
  logic [COUNTS-1:0][CNT_W-1:0] op_amount;
  logic                         op_sweep;

  always_comb begin
    op_sweep  = !read_valid && !skid_valid && !event_valid && sweep_busy;
    op_valid  = read_valid || skid_valid || event_valid || sweep_busy;
    op_writes = !read_valid;
    op_llid   = event_llid;
    op_amount = event_amount;
    if (read_valid) begin
      op_llid   = read_llid;
      op_amount = '0;
    end else if (skid_valid) begin
      op_llid   = skid_llid;
      op_amount = skid_amount;
    end else if (op_sweep) begin
      op_llid   = sweep_llid[ADDR_W-1:0];
      op_amount = '0;
    end
  end

  // Counter RAM, cleared at configuration like the EBR it maps to
  // Collisions are left unchecked, because a read that meets a write of its
  // own word takes the written count from the forwarding registers and never
  // uses the RAM word. Checking them would add a bypass a word wide.
  (* no_rw_check *)
  word_t memory [WORDS];
  word_t ram_word;
  logic              wr_en;
  logic [ADDR_W-1:0] wr_llid;
  word_t             wr_word;

  initial begin
    for (int i = 0; i < WORDS; i++) memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (wr_en) memory[wr_llid] <= wr_word;
  end

  // Read word 0 throughout reset, so its epoch is on hand in the first cycle after
  always_ff @(posedge clk) begin
    ram_word <= memory[rst ? '0 : op_llid];
  end

  // Middle stage: compare the epoch while the RAM output settles
  logic                         mid_valid;
  logic                         mid_writes;
  logic                         mid_first;
  logic [ADDR_W-1:0]            mid_llid;
  logic [COUNTS-1:0][CNT_W-1:0] mid_amount;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid  <= 1'b0;
      mid_first  <= 1'b1;
      sweep_llid <= (ADDR_W + 1)'(1);
    end else begin
      mid_valid  <= op_valid;
      mid_first  <= 1'b0;
      if (op_sweep) sweep_llid <= sweep_llid + 1'b1;
    end
    mid_writes <= op_writes;
    mid_llid   <= op_llid;
    mid_amount <= op_amount;
  end

  // Take the new epoch in the first cycle after reset
  logic [EPOCH_W-1:0] epoch;
  logic [EPOCH_W-1:0] first_epoch;

  assign first_epoch = ram_word.epoch + 1'b1;

  always_ff @(posedge clk) begin
    if (mid_first) epoch <= first_epoch;
  end

  // Late stage registers, which after reset hold a write of zero to word 0
  logic                          late_valid;
  logic                          late_writes;
  logic [ADDR_W-1:0]             late_llid;
  logic [COUNTS-1:0][CNT_W-1:0]  late_amount;
  logic                          late_newer;
  logic [COUNTS-1:0][STAT_W-1:0] late_count;

  // Last word written, for reads that raced it
  logic                          written_valid;
  logic [ADDR_W-1:0]             written_llid;
  logic [COUNTS-1:0][STAT_W-1:0] written_count;

  // Pick the base count a cycle early: the word written last cycle if the RAM
  // read raced it, else the RAM word if it is of this epoch, else zero. The
  // word being written in this cycle is taken in the late stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid  <= 1'b1;
      late_writes <= 1'b1;
      late_llid   <= '0;
      late_amount <= '0;
      late_newer  <= 1'b0;
      late_count  <= '0;
    end else begin
      late_valid  <= mid_valid;
      late_writes <= mid_writes;
      late_llid   <= mid_llid;
      late_amount <= mid_amount;
      late_newer  <= wr_en && wr_llid == mid_llid;
      if (written_valid && written_llid == mid_llid) late_count <= written_count;
      else if (ram_word.epoch == epoch)              late_count <= ram_word.count;
      else                                           late_count <= '0;
    end
  end

  // Add and write back
  logic [COUNTS-1:0][STAT_W-1:0] base;
  logic [COUNTS-1:0][STAT_W-1:0] sum;

  always_comb begin
    base    = late_newer ? written_count : late_count;
    for (int c = 0; c < COUNTS; c++) sum[c] = base[c] + STAT_W'(late_amount[c]);
    wr_en   = late_valid && late_writes && !rst;
    wr_llid = late_llid;
    wr_word = '{epoch: mid_first ? first_epoch : epoch, count: sum};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      written_valid <= wr_en;
      read_done     <= late_valid && !late_writes;
    end
    written_llid  <= wr_llid;
    written_count <= sum;
  end

  // Return a count for one cycle and zero otherwise
  // The zero comes from the flip-flops' reset, so the slice can OR the
  // arrays' results together instead of selecting one.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTS; c++) begin
      if (late_valid && !late_writes && read_counts[c]) read_value[c] <= base[c];
      else                                              read_value[c] <= '0;
    end
  end

`ifndef SYNTHESIS
  // Check that a read never lands on a full skid register
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_valid && skid_valid))
        else $error("llid_stats_counter: read issued while an event waits");
    end
  end
`endif

endmodule
