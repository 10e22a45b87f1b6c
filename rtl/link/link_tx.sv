// Record link transmit
module link_tx
  import olt_pkg::*;
(
  input  logic       tx_clk,
  input  logic       tx_rst,
  input  logic       tx_lost,
  input  record_t    fifo_rd_data,
  input  logic       fifo_rd_empty,
  output logic       fifo_rd_en,
  output logic [3:0] lane_bits [4]
);

  localparam int LANES  = 4;
  localparam int WORD_W = 12;

  localparam record_t IDLE_RECORD = {HDR_CONTROL, 38'd0};

  // Select the record bits covered by one CRC-8 bit
  function automatic logic [39:0] crc_mask(input logic [2:0] check);
    logic [7:0] column;
    for (int i = 0; i < 40; i++) begin
      column      = crc8_07(64'(1) << i, 40);
      crc_mask[i] = column[check];
    end
  endfunction

  localparam logic [47:0] IDLE_BLOCK = {IDLE_RECORD, crc8_07({24'd0, IDLE_RECORD}, 40)};

  // Three cycles per block
  // The read request is a flop set for the first cycle of every block, and
  // the FIFO ignores it while empty. This keeps the request off the LUTs in
  // front of the record FIFO's RAM. The reset is left off the request
  // because the FIFO's own reset already holds it empty and its pointer
  // clear, and the shared reset net spans both slices of a side.
  // A reset that meets a block lets it finish, so that the MAC never gets a
  // cut block, which could pass its CRC-8 by chance. A board reset keeps the
  // edge clock running for this. Losing the PLL can stop the clock at any
  // point, so tx_lost clears the lanes on the first edges after the restart
  // instead, while it holds the gearing in reset. The clear is synchronous
  // because an asynchronous one on these flops stalls the router.
  logic [1:0] phase;
  logic       take_slot;
  logic       idle_reset;

  assign idle_reset = tx_rst && phase == 2'd0;

  always_ff @(posedge tx_clk) begin
    if (tx_lost || idle_reset || phase == 2'd2) phase <= 2'd0;
    else                                        phase <= phase + 2'd1;
  end

  always_ff @(posedge tx_clk) begin
    take_slot <= tx_rst || phase == 2'd2;
  end

  assign fifo_rd_en = take_slot;

  // Register the FIFO head every cycle
  // The block RAM's output has no register of its own, so this flop takes
  // the long clock-to-output alone and the route to the CRC trees starts
  // from fabric. It holds the head taken at the end of a block's first cycle
  // through the second.
  record_t head;

  always_ff @(posedge tx_clk) begin
    head <= fifo_rd_data;
  end

  // Take the next record at the start of each block
  record_t staged;
  logic    staged_valid;

  always_ff @(posedge tx_clk) begin
    if (tx_rst)         staged_valid <= 1'b0;
    else if (take_slot) staged_valid <= !fifo_rd_empty;
  end

  always_ff @(posedge tx_clk) begin
    if (phase == 2'd1) staged <= head;
  end

  // Compute the CRC-8 as fixed XOR trees
  logic [7:0] crc;

  for (genvar j = 0; j < 8; j++) begin : g_crc
    localparam logic [39:0] MASK = crc_mask(3'(j));

    always_ff @(posedge tx_clk) begin
      if (phase == 2'd1) crc[j] <= ^(head & MASK);
    end
  end

  // Load the next block, or an idle block
  logic [47:0] block;

  always_ff @(posedge tx_clk) begin
    if (idle_reset)         block <= IDLE_BLOCK;
    else if (phase == 2'd2) block <= (staged_valid && !tx_rst) ? {staged, crc} : IDLE_BLOCK;
  end

  // Send four bits a lane each cycle, most significant first in D0
  always_ff @(posedge tx_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++)
        lane_bits[l][i] <= !tx_lost && !idle_reset
                           && block[WORD_W * l + WORD_W - 1 - 4 * int'(phase) - i];
    end
  end

endmodule
