// Register access

// Targets and offsets
localparam int         TARGET_GLOBAL      = 0;
localparam logic [11:0] GLOBAL_ID         = 12'h000;
localparam logic [11:0] GLOBAL_SCRATCH    = 12'h004;
localparam logic [11:0] SLICE_WINDOW      = 12'h018;
localparam logic [11:0] SLICE_RT_STEP     = 12'h01C;
localparam logic [11:0] SLICE_WEIGHT_LLID = 12'h020;
localparam logic [11:0] SLICE_WEIGHT_DATA = 12'h024;
localparam logic [11:0] SLICE_LINK_STATUS = 12'h030;
localparam logic [11:0] SLICE_CRC_ERRORS  = 12'h034;
localparam logic [11:0] SLICE_LOCK_LOSSES = 12'h038;
localparam logic [11:0] SLICE_FREE_COUNT  = 12'h044;
localparam logic [11:0] SLICE_QUEUED      = 12'h048;
localparam logic [31:0] DESIGN_ID         = 32'h4f4c_5401;
localparam int          MIN_WEIGHT        = 1;
localparam int          RESET_WEIGHT      = 2;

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

// Peak-rate shaping registers
localparam logic [11:0] SLICE_PROFILE_SELECT = 12'h060;
localparam logic [11:0] SLICE_PROFILE_RATE   = 12'h064;
localparam logic [11:0] SLICE_PROFILE_BURST  = 12'h068;
localparam logic [11:0] SLICE_PROFILE_RECIP  = 12'h06C;
localparam logic [11:0] SLICE_LLID_SELECT    = 12'h070;
localparam logic [11:0] SLICE_LLID_PROFILE   = 12'h074;
localparam logic [11:0] SLICE_LLID_BUCKET    = 12'h078;
localparam logic [11:0] SLICE_LLID_STATE     = 12'h07C;
localparam logic [11:0] SLICE_PARKS          = 12'h080;
localparam logic [11:0] SLICE_RELEASES       = 12'h084;
localparam logic [11:0] SLICE_LATE_RESTAMPS  = 12'h088;
localparam logic [11:0] SLICE_INDEX_ERRORS   = 12'h08C;
localparam logic [11:0] SLICE_SHAPE_STATUS   = 12'h090;
localparam int          READBACK_POLLS       = 16;

// Real time of each slice in quanta, carried past the position's wrap
longint shape_rt [4];

typedef struct {
  bit     answered;
  int     index;
  bit     failed;
  longint level;
  int     stamp;
  bit     parked;
  bit     unwritten;
} readback_t;

typedef struct {
  longint parks;
  longint releases;
  longint late;
  longint index_errors;
  int     listed;
  bit     drain;
  bit     pending;
} shape_counters_t;

// Set a profile's rate and burst, telling the model after each write
task automatic set_profile(input int port, input int profile, input int rate, input int burst);
  reg_write(slice_target(port), SLICE_PROFILE_SELECT, 32'(profile));
  reg_write(slice_target(port), SLICE_PROFILE_RATE, 32'(rate));
  ref_shape_profile(port, profile, rate, ref_shape_burst(port, profile), shape_rt[port]);
  reg_write(slice_target(port), SLICE_PROFILE_BURST, 32'(burst));
  ref_shape_profile(port, profile, ref_shape_rate(port, profile), burst, shape_rt[port]);
endtask

task automatic set_llid_profile(input int port, input int llid, input int profile);
  reg_write(slice_target(port), SLICE_LLID_SELECT, 32'(llid));
  reg_write(slice_target(port), SLICE_LLID_PROFILE, 32'(profile));
  ref_shape_index(port, llid, profile, shape_rt[port]);
endtask

// Start a read-back, wait for it, and read its three result registers
task automatic read_back(input int port, input int llid, output readback_t result);
  logic [31:0] value;
  string       where;
  where = $sformatf("port %0d read-back of llid %0d", port, llid);
  result.answered = 1'b0;
  reg_write(slice_target(port), SLICE_LLID_SELECT, 32'(llid));
  for (int poll = 0; poll < READBACK_POLLS; poll++) begin
    reg_read(slice_target(port), SLICE_LLID_SELECT, value, where);
    if (!value[31]) begin
      result.answered = int'(value[9:0]) == llid;
      break;
    end
  end
  if (!result.answered)
    fail($sformatf("%s: LLID_SELECT reads %h after %0d polls", where, value, READBACK_POLLS));
  reg_read(slice_target(port), SLICE_LLID_PROFILE, value, where);
  result.index = int'(value[5:0]);
  result.failed = value[8];
  reg_read(slice_target(port), SLICE_LLID_BUCKET, value, where);
  result.level = longint'(signed'(value));
  reg_read(slice_target(port), SLICE_LLID_STATE, value, where);
  result.stamp = int'(value[9:0]);
  result.parked = value[16];
  result.unwritten = value[17];
endtask

task automatic read_shape_counters(input int port, output shape_counters_t counters);
  logic [31:0] value;
  string       where;
  where = $sformatf("port %0d shaping counters", port);
  reg_read(slice_target(port), SLICE_PARKS, value, where);
  counters.parks = longint'(value);
  reg_read(slice_target(port), SLICE_RELEASES, value, where);
  counters.releases = longint'(value);
  reg_read(slice_target(port), SLICE_LATE_RESTAMPS, value, where);
  counters.late = longint'(value[15:0]);
  reg_read(slice_target(port), SLICE_INDEX_ERRORS, value, where);
  counters.index_errors = longint'(value[15:0]);
  reg_read(slice_target(port), SLICE_SHAPE_STATUS, value, where);
  counters.listed = int'(value[10:0]);
  counters.drain = value[16];
  counters.pending = value[17];
endtask

// Compare a profile's registers with the model, the reciprocal included
task automatic check_profile(input int port, input int profile);
  string where;
  where = $sformatf("port %0d profile %0d", port, profile);
  reg_write(slice_target(port), SLICE_PROFILE_SELECT, 32'(profile));
  reg_expect(slice_target(port), SLICE_PROFILE_RATE, 32'(ref_shape_rate(port, profile)),
             {where, " rate"});
  reg_expect(slice_target(port), SLICE_PROFILE_BURST, 32'(ref_shape_burst(port, profile)),
             {where, " burst"});
  reg_expect(slice_target(port), SLICE_PROFILE_RECIP, 32'(ref_shape_recip(port, profile)),
             {where, " reciprocal"});
endtask

// Compare the read-back of an LLID with the model once its port is quiet
task automatic check_llid_shape(input int port, input int llid);
  readback_t result;
  longint    low;
  longint    high;
  string     where;
  where = $sformatf("port %0d llid %0d", port, llid);
  read_back(port, llid, result);
  ref_shape_level_range(port, llid, shape_rt[port], low, high);
  if (result.index != ref_shape_index_of(port, llid))
    fail($sformatf("%s: LLID_PROFILE reads index %0d, the model has %0d", where, result.index,
                   ref_shape_index_of(port, llid)));
  if (result.failed) fail($sformatf("%s: LLID_PROFILE shows a failed index check", where));
  if (result.level < low || result.level > high)
    fail($sformatf("%s: LLID_BUCKET reads %0d, the model allows %0d to %0d", where,
                   result.level, low, high));
  if (result.parked) fail($sformatf("%s: still parked with its port quiet", where));
endtask

// Check the shaping registers of a quiet port against the model
task automatic check_shape_end(input int port, input int llids [$], input longint index_errors);
  shape_counters_t counters;
  bit              used [64];
  foreach (used[i]) used[i] = 1'b0;
  foreach (llids[i]) used[ref_shape_index_of(port, llids[i])] = 1'b1;
  for (int profile = 0; profile < 64; profile++) if (used[profile]) check_profile(port, profile);
  foreach (llids[i]) check_llid_shape(port, llids[i]);

  read_shape_counters(port, counters);
  $display("[%t] port %0d shaping: PARKS %0d, RELEASES %0d, LATE_RESTAMPS %0d, INDEX_ERRORS %0d, listed %0d, grants checked %0d",
           $realtime, port, counters.parks, counters.releases, counters.late,
           counters.index_errors, counters.listed, ref_shape_grants(port));
  if (counters.releases > counters.parks)
    fail($sformatf("port %0d: RELEASES %0d above PARKS %0d", port, counters.releases,
                   counters.parks));
  if (counters.late != 0)
    fail($sformatf("port %0d: LATE_RESTAMPS %0d, the sweep was late", port, counters.late));
  if (counters.index_errors != index_errors)
    fail($sformatf("port %0d: INDEX_ERRORS %0d, %0d index errors were planted", port,
                   counters.index_errors, index_errors));
  if (counters.listed != 0 || counters.drain || counters.pending)
    fail($sformatf("port %0d: SHAPE_STATUS shows %0d listed, drain %0d, pending %0d on a quiet port",
                   port, counters.listed, counters.drain, counters.pending));
  check_shape_probes(port, counters);
endtask
