// Simple dual-port RAM
module sdp_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  // Write port
  always_ff @(posedge clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  // Registered read port
  always_ff @(posedge clk) begin
    if (rd_en) rd_data <= memory[rd_addr];
  end

`ifndef SYNTHESIS
  // Flip one stored bit, for error injection by testbenches
  function automatic void backdoor_flip(input logic [$clog2(DEPTH)-1:0] address,
                                        input logic [$clog2(WIDTH)-1:0] bit_index);
    memory[address][bit_index] ^= 1'b1;
  endfunction

  function automatic int backdoor_width();
    return WIDTH;
  endfunction
`endif

endmodule
