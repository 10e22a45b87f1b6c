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

  // Store the rate without its top bit and the mantissa without its top bit
  // Only legal values reach the table, so the rate's top bit is set exactly
  // when L is 21, and the mantissa's top bit exactly when it is 2,048, which
  // is the one legal mantissa with bit 10 clear. Entry 0 holds L = 0 and
  // reads as zero. This keeps the rate part in nine columns of distributed
  // RAM instead of ten.
  typedef struct packed {
    logic [RATE_W-2:0]     rate;
    logic [EXPONENT_W-1:0] exponent;
    logic [MANTISSA_W-2:0] mantissa;
  } rate_word_t;

  // Keep the rate with its reciprocal and the burst apart, so that each
  // write changes only its own fields
  rate_word_t         rate_part  [NUM_PROFILES];
  logic [BURST_W-1:0] burst_part [NUM_PROFILES];

  // The burst is stored in its own part
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic rate_word_t pack_rate(input profile_t value);
    return '{rate: value.rate[RATE_W-2:0], exponent: value.exponent,
             mantissa: value.mantissa[MANTISSA_W-2:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Restore the top bits
  // L never exceeds 21, so bits 4, 2 and 0 of L are all set only at 21.
  function automatic profile_t unpack(input rate_word_t word, input logic [BURST_W-1:0] burst);
    return '{rate:     {word.exponent[4] && word.exponent[2] && word.exponent[0], word.rate},
             exponent: word.exponent,
             mantissa: {!word.mantissa[MANTISSA_W-2] && word.exponent != '0, word.mantissa},
             burst:    burst};
  endfunction

  // Fill every profile but 0 with the unshaped setting
  initial begin
    for (int i = 0; i < NUM_PROFILES; i++) begin
      rate_part[i]  = i == 0 ? '0 : pack_rate(PROFILE_RESET);
      burst_part[i] = i == 0 ? '0 : PROFILE_RESET.burst;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_wr_en)  rate_part[wr_index]  <= pack_rate(wr_data);
    if (burst_wr_en) burst_part[wr_index] <= wr_data.burst;
  end

  assign rd_data = unpack(rate_part[rd_index], burst_part[rd_index]);

`ifndef SYNTHESIS
  // Read and write whole profiles, for testbenches
  function automatic void backdoor_write(input logic [PROFILE_W-1:0] index, input profile_t value);
    rate_part[index]  = pack_rate(value);
    burst_part[index] = value.burst;
  endfunction

  function automatic profile_t backdoor_read(input logic [PROFILE_W-1:0] index);
    return unpack(rate_part[index], burst_part[index]);
  endfunction
`endif

endmodule
