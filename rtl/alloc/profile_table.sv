// Peak-rate profile table
module profile_table
  import olt_pkg::*;
(
  input  logic                 clk,

  input  logic                 rate_wr_en,
  input  logic                 burst_wr_en,
  input  logic [PROFILE_W-1:0] wr_index,
  input  profile_t             wr_data,

  input  logic [PROFILE_W-1:0] rd_index,
  output profile_t             rd_data
);

  localparam int RATE_PART_W = RATE_W + EXPONENT_W + MANTISSA_W;

  // Keep the rate with its reciprocal and the burst apart, so that each
  // write changes only its own fields
  logic [RATE_PART_W-1:0] rate_part  [NUM_PROFILES];
  logic [BURST_W-1:0]     burst_part [NUM_PROFILES];

  // Fill every profile but 0 with the unshaped setting
  initial begin
    for (int i = 0; i < NUM_PROFILES; i++) begin
      rate_part[i]  = i == 0 ? '0 : {PROFILE_RESET.rate, PROFILE_RESET.exponent,
                                     PROFILE_RESET.mantissa};
      burst_part[i] = i == 0 ? '0 : PROFILE_RESET.burst;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_wr_en)  rate_part[wr_index]  <= {wr_data.rate, wr_data.exponent, wr_data.mantissa};
    if (burst_wr_en) burst_part[wr_index] <= wr_data.burst;
  end

  assign {rd_data.rate, rd_data.exponent, rd_data.mantissa} = rate_part[rd_index];
  assign rd_data.burst = burst_part[rd_index];

endmodule
