// Table entry validity map
module grant_fresh
  import olt_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              set_en,
  input  logic [LLID_W-1:0] set_llid,
  input  logic [LLID_W-1:0] read_llid,
  output logic              fresh
);

  // One LUT RAM row per group, so that a read needs no row multiplexer
  localparam int GROUP_W = 4;
  localparam int GROUPS  = 1 << GROUP_W;
  localparam int BIT_W   = LLID_W - GROUP_W;
  localparam int WORD_W  = 1 << BIT_W;

  // Clear every entry at once by dropping the group bits. The first write to a
  // group after that rewrites its whole word, so old bits never come back.
  logic [GROUPS-1:0] group_valid;
  logic [WORD_W-1:0] word_at_set  [GROUPS];
  logic [WORD_W-1:0] word_at_read [GROUPS];

  logic [GROUP_W-1:0] set_group;
  logic [BIT_W-1:0]   set_bit;
  logic [GROUP_W-1:0] read_group;
  logic [WORD_W-1:0]  kept;
  logic [WORD_W-1:0]  merged;

  assign set_group  = set_llid[LLID_W-1:BIT_W];
  assign set_bit    = set_llid[BIT_W-1:0];
  assign read_group = read_llid[LLID_W-1:BIT_W];
  assign kept       = group_valid[set_group] ? word_at_set[set_group] : '0;

  // Merge the new bit
  always_comb begin
    for (int i = 0; i < WORD_W; i++) merged[i] = kept[i] || set_bit == BIT_W'(i);
  end

  // Keep two copies, one read at each address
  always_ff @(posedge clk) begin
    if (set_en) begin
      word_at_set[set_group]  <= merged;
      word_at_read[set_group] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear)  group_valid <= '0;
    else if (set_en)   group_valid[set_group] <= 1'b1;
  end

  // Pick a quarter of the group's word in the cycle of the read, and the bit
  // in the next. The whole select after the register made the answer too late
  // for the refill sum, and a quarter keeps the read cycle short. The answer
  // is the one the map gave in the cycle of the read.
  localparam int QUARTER_W = WORD_W / 4;

  logic [WORD_W-1:0]    word_read;
  logic [QUARTER_W-1:0] quarter_seen;
  logic                 group_seen;
  logic [BIT_W-3:0]     bit_seen;

  assign word_read = word_at_read[read_group];

  always_ff @(posedge clk) begin
    quarter_seen <= word_read[read_llid[BIT_W-1:BIT_W-2]*QUARTER_W +: QUARTER_W];
    group_seen   <= group_valid[read_group];
    bit_seen     <= read_llid[BIT_W-3:0];
  end

  assign fresh = group_seen && quarter_seen[bit_seen];

endmodule
