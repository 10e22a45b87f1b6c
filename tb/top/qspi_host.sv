// QSPI host
`timescale 1ps/1fs
module qspi_host (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);
  localparam logic [7:0] OPCODE_WRITE  = 8'h02;
  localparam logic [7:0] OPCODE_READ   = 8'h0b;
  localparam int         READ_DUMMY    = 12;

  // A read must not reach the target until a slice write has been answered
  localparam real WRITE_TO_READ_PS = 300000.0;

  real        half_ps = 20000.0;
  logic [3:0] io_out = '0;
  logic       io_oe = 1'b0;
  int         transfers = 0;
  real        last_write_ps = -1.0e12;

  assign io = io_oe ? io_out : 4'bzzzz;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
  end

  // Drive one nibble while sck is low, the target samples it on the rising edge
  task automatic send_nibble(input logic [3:0] nibble);
    io_out = nibble;
    io_oe = 1'b1;
    #(half_ps);
    sck = 1'b1;
    #(half_ps);
    sck = 1'b0;
  endtask

  // Sample one nibble on the rising edge
  task automatic take_nibble(output logic [3:0] nibble);
    io_oe = 1'b0;
    #(half_ps);
    sck = 1'b1;
    nibble = io;
    #(half_ps);
    sck = 1'b0;
  endtask

  task automatic start_command(input logic [7:0] opcode);
    cs_n = 1'b0;
    #(half_ps);
    send_nibble(opcode[7:4]);
    send_nibble(opcode[3:0]);
  endtask

  task automatic end_command();
    io_oe = 1'b0;
    #(half_ps);
    cs_n = 1'b1;
    #(2.0 * half_ps);
    transfers++;
  endtask

  task automatic take_status(output logic [7:0] status);
    logic [3:0] nibble;
    take_nibble(nibble);
    status[7:4] = nibble;
    take_nibble(nibble);
    status[3:0] = nibble;
  endtask

  // Raised when the last nibble of a write is driven, half a clock before its edge
  event last_nibble;

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    start_command(OPCODE_WRITE);
    for (int i = 3; i >= 0; i--) send_nibble(addr[4*i +: 4]);
    for (int i = 7; i >= 0; i--) begin
      if (i == 0) -> last_nibble;
      send_nibble(data[4*i +: 4]);
    end
    last_write_ps = $realtime;
    end_command();
  endtask

  task automatic read(input logic [15:0] addr, output logic [7:0] status,
                      output logic [31:0] data);
    logic [3:0] nibble;
    if ($realtime - last_write_ps < WRITE_TO_READ_PS)
      #(WRITE_TO_READ_PS - ($realtime - last_write_ps));
    start_command(OPCODE_READ);
    for (int i = 3; i >= 0; i--) send_nibble(addr[4*i +: 4]);
    repeat (READ_DUMMY) take_nibble(nibble);
    take_status(status);
    for (int i = 7; i >= 0; i--) begin
      take_nibble(nibble);
      data[4*i +: 4] = nibble;
    end
    end_command();
  endtask

endmodule
