// True dual-port RAM
module tdp_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,

  input  logic                     a_en,
  input  logic                     a_we,
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_wdata,
  output logic [WIDTH-1:0]         a_rdata,

  input  logic                     b_en,
  input  logic                     b_we,
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  input  logic [WIDTH-1:0]         b_wdata,
  output logic [WIDTH-1:0]         b_rdata
);

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  // Port A
  always_ff @(posedge clk) begin
    if (a_en) begin
      if (a_we) memory[a_addr] <= a_wdata;
      a_rdata <= memory[a_addr];
    end
  end

  // Port B
  always_ff @(posedge clk) begin
    if (b_en) begin
      if (b_we) memory[b_addr] <= b_wdata;
      b_rdata <= memory[b_addr];
    end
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
