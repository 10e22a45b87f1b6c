// Asynchronous FIFO
module async_fifo #(
  parameter int WIDTH  = 36,
  parameter int ADDR_W = 9
) (
  input  logic              wr_clk,
  input  logic              wr_rst,
  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic              wr_full,
  output logic [ADDR_W:0]   wr_level,
  output logic              wr_partner_reset,

  input  logic              rd_clk,
  input  logic              rd_rst,
  input  logic              rd_en,
  output logic [WIDTH-1:0]  rd_data,
  output logic              rd_empty,
  output logic [ADDR_W:0]   rd_level
);

  localparam logic [ADDR_W:0] DEPTH = {1'b1, {ADDR_W{1'b0}}};
  localparam logic [ADDR_W:0] ONE   = (ADDR_W + 1)'(1);
  localparam logic [ADDR_W:0] TWO   = (ADDR_W + 1)'(2);

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] value);
    for (int i = 0; i <= ADDR_W; i++)
      from_gray[i] = ^(value >> i);
  endfunction

  logic            wr_reset_req, wr_partner_seen, wr_ack, wr_ack_seen, wr_hold, wr_clear;
  logic            rd_reset_req, rd_partner_reset, rd_ack, rd_ack_seen, rd_hold, rd_clear;
  logic [ADDR_W:0] sync_rd_gray_meta, sync_rd_gray, sync_wr_gray_meta, sync_wr_gray;
  logic [ADDR_W:0] wr_bin, wr_bin_plus, wr_bin_plus2, wr_gray, wr_rd_bin;
  logic [ADDR_W:0] wr_level_reg, wr_used, wr_used_plus, wr_used_plus2;
  logic            wr_full_reg, wr_stop, wr_push;
  logic [ADDR_W:0] rd_bin, rd_bin_plus, rd_bin_plus2, rd_gray, rd_wr_bin;
  logic [ADDR_W:0] rd_level_reg, rd_left, rd_left_plus, rd_left_plus2;
  logic            rd_empty_reg, rd_pop;

  // Reset handshake
  //
  // A side's reset raises its request, which stays up until the partner has
  // acknowledged it. A side clears its pointer only once the partner is also
  // held, so both pointers restart together and neither side sees the other's
  // pointer jump while it runs.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)           wr_reset_req <= 1'b1;
    else if (wr_ack_seen) wr_reset_req <= 1'b0;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)           rd_reset_req <= 1'b1;
    else if (rd_ack_seen) rd_reset_req <= 1'b0;
  end

  sync_bit #(.RESET_VALUE(1'b1)) sync_rd_reset_req (
    .clk(wr_clk), .rst(wr_rst), .d(rd_reset_req), .q(wr_partner_seen));

  sync_bit #(.RESET_VALUE(1'b1)) sync_wr_reset_req (
    .clk(rd_clk), .rst(rd_rst), .d(wr_reset_req), .q(rd_partner_reset));

  // Acknowledge in the cycle the pointer is cleared
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_ack <= 1'b1;
    else        wr_ack <= wr_partner_seen;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) rd_ack <= 1'b1;
    else        rd_ack <= rd_partner_reset;
  end

  sync_bit #(.RESET_VALUE(1'b1)) sync_rd_ack (
    .clk(wr_clk), .rst(wr_rst), .d(rd_ack), .q(wr_ack_seen));

  sync_bit #(.RESET_VALUE(1'b1)) sync_wr_ack (
    .clk(rd_clk), .rst(rd_rst), .d(wr_ack), .q(rd_ack_seen));

  assign wr_clear = wr_partner_seen | wr_ack_seen;
  assign rd_clear = rd_partner_reset | rd_ack_seen;
  assign wr_hold  = wr_reset_req | wr_clear;
  assign rd_hold  = rd_reset_req | rd_clear;

  // Tell the writer that the reader is in reset
  // The synchronizer holds its reset value for two cycles after the writer's
  // own reset, which is masked so that a writer reset alone does not look
  // like a reader reset.
  logic [1:0] wr_settle;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_settle <= '0;
    else        wr_settle <= {wr_settle[0], 1'b1};
  end

  assign wr_partner_reset = wr_partner_seen && wr_settle[1];

  // Write side
  //
  // The pointer is kept as itself, plus one and plus two, so a push only
  // selects between values already in registers. The hold clears the pointer
  // in every cycle it is up, so the push need not look at the hold.
  assign wr_push = wr_en && !wr_stop;

  // Step the write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin       <= '0;
      wr_bin_plus  <= ONE;
      wr_bin_plus2 <= TWO;
      wr_gray      <= '0;
    end else if (wr_push) begin
      wr_bin       <= wr_bin_plus;
      wr_bin_plus  <= wr_bin_plus2;
      wr_bin_plus2 <= wr_bin_plus2 + ONE;
      wr_gray      <= to_gray(wr_bin_plus);
    end
  end

  // Bring the read pointer across
  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      sync_rd_gray_meta <= '0;
      sync_rd_gray      <= '0;
      wr_rd_bin         <= '0;
    end else begin
      sync_rd_gray_meta <= rd_gray;
      sync_rd_gray      <= sync_rd_gray_meta;
      wr_rd_bin         <= from_gray(sync_rd_gray);
    end
  end

  // Register the level, the full flag and the stop
  //
  // The level never passes DEPTH, so the top bit of each difference tells
  // whether it has reached DEPTH. wr_full rises at DEPTH - 1 entries, which
  // lets a writer whose enable is registered from wr_full push once more.
  // Pushes stop only at DEPTH.
  assign wr_used       = wr_bin - wr_rd_bin;
  assign wr_used_plus  = wr_bin_plus - wr_rd_bin;
  assign wr_used_plus2 = wr_bin_plus2 - wr_rd_bin;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_level_reg <= DEPTH;
      wr_full_reg  <= 1'b1;
      wr_stop      <= 1'b1;
    end else if (wr_push) begin
      wr_level_reg <= wr_used_plus;
      wr_full_reg  <= wr_used_plus2[ADDR_W];
      wr_stop      <= wr_used_plus[ADDR_W];
    end else begin
      wr_level_reg <= wr_used;
      wr_full_reg  <= wr_used_plus[ADDR_W];
      wr_stop      <= wr_used[ADDR_W];
    end
  end

  assign wr_full  = wr_full_reg | wr_hold;
  assign wr_level = wr_hold ? DEPTH : wr_level_reg;

  // Read side
  //
  // The same scheme as the write side. A pop is taken against the registered
  // empty flag alone, because the hold clears the pointer in every cycle it
  // is up.
  assign rd_pop = rd_en && !rd_empty_reg;

  // Step the read pointer
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin       <= '0;
      rd_bin_plus  <= ONE;
      rd_bin_plus2 <= TWO;
      rd_gray      <= '0;
    end else if (rd_pop) begin
      rd_bin       <= rd_bin_plus;
      rd_bin_plus  <= rd_bin_plus2;
      rd_bin_plus2 <= rd_bin_plus2 + ONE;
      rd_gray      <= to_gray(rd_bin_plus);
    end
  end

  // Bring the write pointer across
  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      sync_wr_gray_meta <= '0;
      sync_wr_gray      <= '0;
      rd_wr_bin         <= '0;
    end else begin
      sync_wr_gray_meta <= wr_gray;
      sync_wr_gray      <= sync_wr_gray_meta;
      rd_wr_bin         <= from_gray(sync_wr_gray);
    end
  end

  // Register the level and the empty flag
  //
  // One less than the level has its top bit set exactly when the FIFO is
  // empty.
  assign rd_left       = rd_wr_bin - rd_bin;
  assign rd_left_plus  = rd_wr_bin - rd_bin_plus;
  assign rd_left_plus2 = rd_wr_bin - rd_bin_plus2;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_level_reg <= '0;
      rd_empty_reg <= 1'b1;
    end else if (rd_pop) begin
      rd_level_reg <= rd_left_plus;
      rd_empty_reg <= rd_left_plus2[ADDR_W];
    end else begin
      rd_level_reg <= rd_left;
      rd_empty_reg <= rd_left_plus[ADDR_W];
    end
  end

  assign rd_empty = rd_empty_reg | rd_hold;
  assign rd_level = rd_hold ? '0 : rd_level_reg;

  // Storage
  //
  // While the FIFO is empty the head is re-read every cycle. Once it is not,
  // the entry after the head is addressed and read only on a pop, and the
  // head stays on rd_data in between. The address then hangs off the empty
  // flop alone and rd_en only reaches the read enable, to keep the reader's
  // request off the RAM address.
  logic [WIDTH-1:0]  memory [DEPTH];
  logic [ADDR_W-1:0] rd_addr;
  logic              rd_read;

  assign rd_addr = rd_empty_reg ? rd_bin[ADDR_W-1:0] : rd_bin_plus[ADDR_W-1:0];
  assign rd_read = rd_empty_reg || rd_en;

  always_ff @(posedge wr_clk) begin
    if (wr_push) memory[wr_bin[ADDR_W-1:0]] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_read) rd_data <= memory[rd_addr];
  end

endmodule
