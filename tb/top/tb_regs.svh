// Register access

// Targets and offsets
localparam int         TARGET_GLOBAL      = 0;
localparam logic [11:0] GLOBAL_ID         = 12'h000;
localparam logic [11:0] GLOBAL_SCRATCH    = 12'h004;
localparam logic [11:0] SLICE_WINDOW      = 12'h018;
localparam logic [11:0] SLICE_RT_STEP     = 12'h01C;
localparam logic [11:0] SLICE_WEIGHT_LLID = 12'h020;
localparam logic [11:0] SLICE_WEIGHT_DATA = 12'h024;
localparam logic [11:0] SLICE_CRC_ERRORS  = 12'h034;
localparam logic [11:0] SLICE_LOCK_LOSSES = 12'h038;
localparam logic [11:0] SLICE_FREE_COUNT  = 12'h044;
localparam logic [11:0] SLICE_QUEUED      = 12'h048;
localparam logic [31:0] DESIGN_ID         = 32'h4f4c_5401;
localparam int          MIN_WEIGHT        = 1;

function automatic int slice_target(input int port);
  return 1 + port;
endfunction

function automatic logic [15:0] reg_addr(input int target, input logic [11:0] offset);
  return {4'(target), offset};
endfunction

task automatic reg_write(input int target, input logic [11:0] offset, input logic [31:0] data);
  host.write(reg_addr(target, offset), data);
endtask

// Read a register and fail unless the target answered in time without error
task automatic reg_read(input int target, input logic [11:0] offset, output logic [31:0] data,
                        input string where);
  logic [7:0] status;
  host.read(reg_addr(target, offset), status, data);
  if (status[7:4] != 4'b0101 || !status[0] || status[1])
    fail($sformatf("%s: read of %h answered with status %b", where,
                   reg_addr(target, offset), status));
endtask

task automatic reg_expect(input int target, input logic [11:0] offset, input logic [31:0] expected,
                          input string where);
  logic [31:0] data;
  reg_read(target, offset, data, where);
  if (data !== expected)
    fail($sformatf("%s: register %h reads %h, expected %h", where, reg_addr(target, offset),
                   data, expected));
  else
    $display("[%t] %s: register %h reads %h as expected", $realtime, where,
             reg_addr(target, offset), data);
endtask

// Write the scratch register and read it back
task automatic reg_check(input logic [31:0] pattern, input string where);
  reg_write(TARGET_GLOBAL, GLOBAL_SCRATCH, pattern);
  reg_expect(TARGET_GLOBAL, GLOBAL_SCRATCH, pattern, where);
endtask

task automatic set_weight(input int port, input int llid, input int weight);
  reg_write(slice_target(port), SLICE_WEIGHT_LLID, 32'(llid));
  reg_write(slice_target(port), SLICE_WEIGHT_DATA, 32'(weight));
endtask

task automatic read_counter(input int port, input logic [11:0] offset, output logic [31:0] value);
  reg_read(slice_target(port), offset, value, $sformatf("port %0d counter", port));
endtask

// Once everything has drained, every node must be back on the free list
task automatic check_pool_idle();
  for (int p = 0; p < 4; p++) begin
    reg_expect(slice_target(p), SLICE_QUEUED, 32'd0, $sformatf("port %0d queued after drain", p));
    reg_expect(slice_target(p), SLICE_FREE_COUNT, 32'(POOL_NODES),
               $sformatf("port %0d free after drain", p));
  end
endtask
