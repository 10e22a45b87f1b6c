// Planted memory errors

localparam int TABLE_DEQUEUE  = 0;
localparam int TABLE_SHADOW   = 1;
localparam int TABLE_ENQ_MAIN = 2;
localparam int TABLE_ENQ_COPY = 3;
localparam int TABLE_DESC     = 4;
localparam int TABLE_LINK     = 5;
localparam int TABLE_COUNT    = 6;

localparam string TABLE_NAMES [TABLE_COUNT] = '{"dequeue", "shadow", "enqueue main",
                                                "enqueue copy", "store descriptor",
                                                "store link"};

// Fate of a planted error, decided by the first access to its word
localparam int FATE_OPEN        = 0;
localparam int FATE_CORRECTED   = 1;
localparam int FATE_OVERWRITTEN = 2;
localparam int FATE_LATENT      = 3;

localparam logic [11:0] GLOBAL_ALARM_STATUS  = 12'h008;
localparam logic [11:0] GLOBAL_ERRLOG_STATUS = 12'h014;
localparam logic [11:0] GLOBAL_ERRLOG_HEAD   = 12'h018;
localparam logic [11:0] GLOBAL_ERRLOG_POP    = 12'h020;
localparam logic [11:0] SLICE_ECC_CORRECTED  = 12'h03C;
localparam logic [11:0] SLICE_ECC_UNCORRECTABLE = 12'h040;

typedef struct {
  int     port;
  int     table_index;
  int     address;
  int     bits;
  string  what;
  int     fate;
  longint planted;
  longint cycle;
} plant_t;

plant_t plants [$];
int     watched [4];
longint ecc_cycle [4];
longint corrected_pulses [4];
longint uncorrectable_pulses [4];
longint unit_pulses [4][3];
longint fates [4][TABLE_COUNT][4];
longint log_entries [4][4];

// Error log entries with the table and word they name
typedef struct {
  int slice;
  int kind;
  int table_id;
  int address;
  bit scrub;
} log_entry_t;

log_entry_t logged [$];

// Table numbers as the error log gives them
function automatic int log_table(input int table_index);
  case (table_index)
    TABLE_DEQUEUE:  return 5;
    TABLE_SHADOW:   return 4;
    TABLE_ENQ_MAIN: return 2;
    TABLE_ENQ_COPY: return 3;
    TABLE_DESC:     return 0;
    default:        return 1;
  endcase
endfunction
longint double_flushes [4];

initial for (int p = 0; p < 4; p++) watched[p] = -1;

// Decide whether a SECDED word is a codeword, numbering data bits as the
// encoder does and skipping the powers of two
function automatic bit code_clean(input logic [127:0] code, input int data_w);
  int   checks;
  int   position;
  logic parity;
  logic [15:0] recomputed;

  checks = olt_pkg::secded_parity(data_w) - 1;
  recomputed = '0;
  position = 2;
  for (int j = 0; j < data_w; j++) begin
    position++;
    while ((position & (position - 1)) == 0) position++;
    for (int i = 0; i < checks; i++)
      if (((position >> i) & 1) == 1) recomputed[i] ^= code[j];
  end
  for (int i = 0; i < checks; i++)
    if (recomputed[i] != code[data_w + i]) return 1'b0;
  parity = 1'b0;
  for (int j = 0; j < data_w + checks + 1; j++) parity ^= code[j];
  return parity == 1'b0;
endfunction

// Data width of a SECDED word of this total width
function automatic int data_width(input int total);
  for (int d = 1; d < total; d++)
    if (d + olt_pkg::secded_parity(d) == total) return d;
  return -1;
endfunction

for (genvar p = 0; p < 4; p++) begin : g_ecc
  longint cycle = 0;
  int     pulse_wait = 0;

  function automatic int width(input int table_index);
    case (table_index)
      TABLE_DEQUEUE:  return dut.g_port[p].u_slice.u_grant.u_dequeue_table.backdoor_width();
      TABLE_SHADOW:   return dut.g_port[p].u_slice.u_grant.u_shadow_table.backdoor_width();
      TABLE_ENQ_MAIN: return dut.g_port[p].u_slice.u_enqueue.u_table.u_main.backdoor_width();
      TABLE_ENQ_COPY: return dut.g_port[p].u_slice.u_enqueue.u_table.u_copy.backdoor_width();
      TABLE_DESC:     return dut.g_port[p].u_slice.u_store.u_desc.backdoor_width();
      default:        return 18;
    endcase
  endfunction

  function automatic void flip(input int table_index, input int address, input int bit_index);
    case (table_index)
      TABLE_DEQUEUE:
        dut.g_port[p].u_slice.u_grant.u_dequeue_table.backdoor_flip(10'(address), 7'(bit_index));
      TABLE_SHADOW:
        dut.g_port[p].u_slice.u_grant.u_shadow_table.backdoor_flip(10'(address), 6'(bit_index));
      TABLE_ENQ_MAIN:
        dut.g_port[p].u_slice.u_enqueue.u_table.u_main.backdoor_flip(10'(address), 6'(bit_index));
      TABLE_ENQ_COPY:
        dut.g_port[p].u_slice.u_enqueue.u_table.u_copy.backdoor_flip(10'(address), 6'(bit_index));
      TABLE_DESC:
        dut.g_port[p].u_slice.u_store.u_desc.backdoor_flip(12'(address), 6'(bit_index));
      default:
        dut.g_port[p].u_slice.u_store.flip_link_bit(12'(address), bit_index);
    endcase
  endfunction

  // Read a stored word back and test its codes
  function automatic bit word_clean(input int table_index, input int address);
    logic [127:0] word;
    word = '0;
    case (table_index)
      TABLE_DEQUEUE:  word = 128'(dut.g_port[p].u_slice.u_grant.u_dequeue_table.memory[address]);
      TABLE_SHADOW:   word = 128'(dut.g_port[p].u_slice.u_grant.u_shadow_table.memory[address]);
      TABLE_ENQ_MAIN: word = 128'(dut.g_port[p].u_slice.u_enqueue.u_table.u_main.memory[address]);
      TABLE_ENQ_COPY: word = 128'(dut.g_port[p].u_slice.u_enqueue.u_table.u_copy.memory[address]);
      TABLE_DESC:     word = 128'(dut.g_port[p].u_slice.u_store.u_desc.memory[address]);
      default: word = 128'({dut.g_port[p].u_slice.u_store.g_link[4].u_link.memory[address],
                             dut.g_port[p].u_slice.u_store.g_link[3].u_link.memory[address],
                             dut.g_port[p].u_slice.u_store.g_link[2].u_link.memory[address],
                             dut.g_port[p].u_slice.u_store.g_link[1].u_link.memory[address],
                             dut.g_port[p].u_slice.u_store.g_link[0].u_link.memory[address]});
    endcase

    // The store word carries a second, short code over the quanta
    if (table_index == TABLE_DESC)
      return code_clean(word, data_width(49))
             && code_clean(128'({word[53:49], word[9:0]}), olt_pkg::QNT_W);
    // A lost store link holds the scrub's poison, which is no codeword
    if (table_index == TABLE_LINK)
      return word[19:18] == 2'b00 && code_clean(word, olt_pkg::NODE_W) || word == 128'hD8000;
    return code_clean(word, data_width(width(table_index)));
  endfunction

  // A checked read of the word, seen one cycle after the RAM read (two in enqueue)
  function automatic bit checked_read(input int table_index, input int address);
    case (table_index)
      TABLE_DEQUEUE:
        return dut.g_port[p].u_slice.u_grant.s1_valid && dut.g_port[p].u_slice.u_grant.s1_check
               && !dut.g_port[p].u_slice.u_grant.s1_ahead
               && int'(dut.g_port[p].u_slice.u_grant.s1_llid) == address;
      TABLE_SHADOW:
        return dut.g_port[p].u_slice.u_grant.s1_valid
               && dut.g_port[p].u_slice.u_grant.s1_shadow_check
               && int'(dut.g_port[p].u_slice.u_grant.s1_llid) == address;
      TABLE_ENQ_MAIN:
        return dut.g_port[p].u_slice.u_enqueue.u_table.arrival_checked
               && int'(dut.g_port[p].u_slice.u_enqueue.u_table.arrival_x_llid) == address;
      TABLE_ENQ_COPY:
        return dut.g_port[p].u_slice.u_enqueue.u_table.drain_checked
               && int'(dut.g_port[p].u_slice.u_enqueue.u_table.drain_x_llid) == address;
      TABLE_DESC:
        return dut.g_port[p].u_slice.u_store.rd_valid
               && int'(dut.g_port[p].u_slice.u_store.rd_ret_node) == address;
      default:
        return dut.g_port[p].u_slice.u_store.rd_valid && !dut.g_port[p].u_slice.u_store.link_clash
               && int'(dut.g_port[p].u_slice.u_store.rd_ret_node) == address;
    endcase
  endfunction

  // A write of the word at the coming edge
  function automatic bit written(input int table_index, input int address);
    case (table_index)
      TABLE_DEQUEUE:
        return dut.g_port[p].u_slice.u_grant.entry_wr_en
               && int'(dut.g_port[p].u_slice.u_grant.entry_wr_addr) == address;
      TABLE_SHADOW:
        return dut.g_port[p].u_slice.u_grant.shadow_port_en
               && int'(dut.g_port[p].u_slice.u_grant.shadow_port_addr) == address;
      TABLE_ENQ_MAIN, TABLE_ENQ_COPY:
        return dut.g_port[p].u_slice.u_enqueue.u_table.write_c
               && int'(dut.g_port[p].u_slice.u_enqueue.u_table.write_c_llid) == address;
      TABLE_DESC:
        return dut.g_port[p].u_slice.st_wr_node_en
               && int'(dut.g_port[p].u_slice.st_wr_node) == address;
      default:
        return (dut.g_port[p].u_slice.u_store.link_a_en
                && int'(dut.g_port[p].u_slice.u_store.link_a_addr) == address)
               || (dut.g_port[p].u_slice.u_store.push_b_en
                   && int'(dut.g_port[p].u_slice.u_store.port_b_addr) == address);
    endcase
  endfunction

  // Pulse of the unit that corrects each table
  function automatic bit unit_pulse(input int table_index);
    if (table_index <= TABLE_SHADOW) return dut.g_port[p].u_slice.u_grant.ecc_corrected;
    if (table_index <= TABLE_ENQ_COPY) return dut.g_port[p].u_slice.u_enqueue.ecc_corrected;
    return dut.g_port[p].u_slice.u_store.ecc_corrected;
  endfunction

  always @(posedge dut.g_port[p].u_slice.alloc_clk) begin
    int fate;
    int lag;

    if (!dut.g_port[p].u_slice.alloc_rst) begin
      cycle++;
      ecc_cycle[p] = cycle;
      // Count one event per table, as the counters do
      for (int t = 0; t < olt_pkg::ECC_TABLES; t++) begin
        if (dut.g_port[p].u_slice.ecc_reports[t].corrected) corrected_pulses[p]++;
        if (dut.g_port[p].u_slice.ecc_reports[t].uncorrectable) uncorrectable_pulses[p]++;
      end
      if (dut.g_port[p].u_slice.u_grant.ecc_corrected) unit_pulses[p][0]++;
      if (dut.g_port[p].u_slice.u_enqueue.ecc_corrected) unit_pulses[p][1]++;
      if (dut.g_port[p].u_slice.u_store.ecc_corrected) unit_pulses[p][2]++;

      // Expect the correcting unit to report a checked word within five cycles
      if (pulse_wait > 0 && watched[p] >= 0) begin
        if (unit_pulse(plants[watched[p]].table_index)) begin
          pulse_wait = 0;
          watched[p] = -1;
        end else if (pulse_wait == 1) begin
          pulse_wait = 0;
          fail($sformatf("port %0d: %s error at %0d was read and checked but never reported",
                         p, TABLE_NAMES[plants[watched[p]].table_index],
                         plants[watched[p]].address));
          watched[p] = -1;
        end else begin
          pulse_wait--;
        end
      end else if (watched[p] >= 0 && plants[watched[p]].fate == FATE_OPEN) begin
        lag = plants[watched[p]].table_index == TABLE_ENQ_MAIN
              || plants[watched[p]].table_index == TABLE_ENQ_COPY ? 2 : 1;
        fate = FATE_OPEN;
        if (cycle > plants[watched[p]].planted + lag
            && checked_read(plants[watched[p]].table_index, plants[watched[p]].address))
          fate = FATE_CORRECTED;
        else if (written(plants[watched[p]].table_index, plants[watched[p]].address))
          fate = FATE_OVERWRITTEN;
        if (fate != FATE_OPEN) begin
          plants[watched[p]].fate = fate;
          plants[watched[p]].cycle = cycle;
          if (fate == FATE_CORRECTED && plants[watched[p]].bits == 1) pulse_wait = 5;
          else watched[p] = -1;
        end
      end
    end
  end
end

task automatic plant_flip(input int port, input int table_index, input int address,
                          input int bit_index);
  case (port)
    0: g_ecc[0].flip(table_index, address, bit_index);
    1: g_ecc[1].flip(table_index, address, bit_index);
    2: g_ecc[2].flip(table_index, address, bit_index);
    default: g_ecc[3].flip(table_index, address, bit_index);
  endcase
endtask

function automatic bit plant_clean(input int port, input int table_index, input int address);
  case (port)
    0: return g_ecc[0].word_clean(table_index, address);
    1: return g_ecc[1].word_clean(table_index, address);
    2: return g_ecc[2].word_clean(table_index, address);
    default: return g_ecc[3].word_clean(table_index, address);
  endcase
endfunction

function automatic int table_width(input int port, input int table_index);
  case (port)
    0: return g_ecc[0].width(table_index);
    1: return g_ecc[1].width(table_index);
    2: return g_ecc[2].width(table_index);
    default: return g_ecc[3].width(table_index);
  endcase
endfunction

// Wait for the moment to plant, at a falling edge, and return the word's address
for (genvar p = 0; p < 4; p++) begin : g_moment
  // Prefer an LLID with two or more descriptors queued, for a while
  task automatic offered(input int llid_base, input int llid_count, output int llid);
    int tries = 0;
    do begin
      @(negedge dut.g_port[p].u_slice.alloc_clk);
      tries++;
      llid = int'(dut.g_port[p].u_slice.offer.llid);
    end while (!(dut.g_port[p].u_slice.u_grant.s0_take && llid >= llid_base
                 && llid < llid_base + llid_count
                 && (queued_quanta[p][llid].size() >= 2 || tries > 5000)) && tries < 20000);
  endtask

  // Each wait gives up after 20,000 cycles and takes the word it last saw
  task automatic granted(output int llid);
    int tries = 0;
    do begin
      @(negedge dut.g_port[p].u_slice.alloc_clk);
      tries++;
    end while (!(dut.g_port[p].u_slice.u_grant.s2_offer
                 && (dut.g_port[p].u_slice.u_grant.grant_0
                     || dut.g_port[p].u_slice.u_grant.grant_1))
               && tries < 20000);
    llid = int'(dut.g_port[p].u_slice.u_grant.s2_llid);
  endtask

  task automatic arriving(output int llid);
    int tries = 0;
    do begin
      @(negedge dut.g_port[p].u_slice.alloc_clk);
      tries++;
    end while (!dut.g_port[p].u_slice.u_enqueue.u_table.arrival_req && tries < 20000);
    llid = int'(dut.g_port[p].u_slice.u_enqueue.u_table.arrival_llid);
  endtask

  task automatic draining(output int llid);
    int tries = 0;
    do begin
      @(negedge dut.g_port[p].u_slice.alloc_clk);
      tries++;
    end while (!dut.g_port[p].u_slice.u_enqueue.u_table.drain_req && tries < 20000);
    llid = int'(dut.g_port[p].u_slice.u_enqueue.u_table.drain_llid);
  endtask

  // A node written or linked at the next rising edge, or at the last one
  task automatic written(input bit link, input bit after, output int node);
    int tries = 0;
    do begin
      @(negedge dut.g_port[p].u_slice.alloc_clk);
      tries++;
    end while (!(link ? dut.g_port[p].u_slice.st_wr_link_en : dut.g_port[p].u_slice.st_wr_node_en)
               && tries < 20000);
    node = int'(link ? dut.g_port[p].u_slice.st_wr_link_addr : dut.g_port[p].u_slice.st_wr_node);
    if (after) @(negedge dut.g_port[p].u_slice.alloc_clk);
  endtask

  task automatic settle();
    @(negedge dut.g_port[p].u_slice.alloc_clk);
  endtask
end

// Pick the moment and word for one plant of a table
task automatic plant_moment(input int port, input int table_index, input int variant,
                            output int address, output string what);
  what = "";
  case (port)
    0: g_moment[0].settle();
    1: g_moment[1].settle();
    2: g_moment[2].settle();
    default: g_moment[3].settle();
  endcase
  if (table_index <= TABLE_SHADOW && variant == 0) begin
    what = "offered in the cycle";
    case (port)
      0: g_moment[0].offered(ecc_llid_base(0), ECC_LLIDS, address);
      1: g_moment[1].offered(ecc_llid_base(1), ECC_LLIDS, address);
      2: g_moment[2].offered(ecc_llid_base(2), ECC_LLIDS, address);
      default: g_moment[3].offered(ecc_llid_base(3), ECC_LLIDS, address);
    endcase
  end else if (table_index <= TABLE_SHADOW && variant == 1) begin
    what = "granted in the cycle";
    case (port)
      0: g_moment[0].granted(address);
      1: g_moment[1].granted(address);
      2: g_moment[2].granted(address);
      default: g_moment[3].granted(address);
    endcase
  end else if (table_index == TABLE_ENQ_MAIN && variant == 0) begin
    what = "enqueued in the cycle";
    case (port)
      0: g_moment[0].arriving(address);
      1: g_moment[1].arriving(address);
      2: g_moment[2].arriving(address);
      default: g_moment[3].arriving(address);
    endcase
  end else if (table_index == TABLE_ENQ_COPY && variant == 0) begin
    what = "drained in the cycle";
    case (port)
      0: g_moment[0].draining(address);
      1: g_moment[1].draining(address);
      2: g_moment[2].draining(address);
      default: g_moment[3].draining(address);
    endcase
  end else if (table_index >= TABLE_DESC && variant <= 1) begin
    what = variant == 0 ? "written in the cycle" : "written in the cycle before";
    case (port)
      0: g_moment[0].written(table_index == TABLE_LINK, variant == 1, address);
      1: g_moment[1].written(table_index == TABLE_LINK, variant == 1, address);
      2: g_moment[2].written(table_index == TABLE_LINK, variant == 1, address);
      default: g_moment[3].written(table_index == TABLE_LINK, variant == 1, address);
    endcase
  end else if (table_index >= TABLE_DESC) begin
    what = "queued deep";
    address = deep_node(port);
  end else begin
    what = "at random";
    address = ecc_llid_base(port) + int'($urandom_range(ECC_LLIDS - 1));
  end
endtask

localparam int ECC_LLIDS = 32;

function automatic int ecc_llid_base(input int port);
  return 400 + ECC_LLIDS * port;
endfunction

// A queued node that the chase has not reached yet
function automatic int deep_node(input int port);
  int best;
  int size;
  best = ecc_llid_base(port);
  for (int l = ecc_llid_base(port); l < ecc_llid_base(port) + ECC_LLIDS; l++)
    if (queued_nodes[port][l].size() > queued_nodes[port][best].size()) best = l;
  size = queued_nodes[port][best].size();
  if (size < 2) return 0;
  return queued_nodes[port][best][size - 2];
endfunction

// Flip one or two bits of a word and watch what becomes of it
task automatic plant(input int port, input int table_index, input int variant, input int bits);
  plant_t entry;
  int     bit_a;
  int     bit_b;
  int     width;

  plant_moment(port, table_index, variant, entry.address, entry.what);
  width = table_width(port, table_index);
  bit_a = int'($urandom_range(width - 1));

  // Aim one plant at the short check bits over the quanta, which the long code does not cover
  if (table_index == TABLE_DESC && variant == 3) bit_a = 49 + int'($urandom_range(4));
  bit_b = (bit_a + 1 + int'($urandom_range(width - 2))) % width;

  entry.port = port;
  entry.table_index = table_index;
  entry.bits = bits;
  entry.fate = FATE_OPEN;
  entry.planted = ecc_cycle[port];
  entry.cycle = 0;
  plant_flip(port, table_index, entry.address, bit_a);
  if (bits == 2) plant_flip(port, table_index, entry.address, bit_b);
  plants.push_back(entry);
  watched[port] = plants.size() - 1;
  if (bits == 2)
    $display("[%t] port %0d: flipped bits %0d and %0d of the %s word at %0d (%s)", $realtime,
             port, bit_a, bit_b, TABLE_NAMES[table_index], entry.address, entry.what);
  else
    $display("[%t] port %0d: flipped bit %0d of the %s word at %0d (%s)", $realtime, port,
             bit_a, TABLE_NAMES[table_index], entry.address, entry.what);
endtask

// Wait until the watched plant of a port is decided, or give it up as latent
task automatic await_fate(input int port, input real timeout_us);
  real waited = 0.0;
  while (watched[port] >= 0 && waited < timeout_us) begin
    #100ns;
    waited += 0.1;
  end
  if (watched[port] >= 0) begin
    plants[watched[port]].fate = FATE_LATENT;
    watched[port] = -1;
  end
endtask

// Read and empty the error log, counting entries by slice and kind
task automatic read_error_log();
  logic [31:0] status;
  logic [31:0] head;
  reg_read(TARGET_GLOBAL, GLOBAL_ERRLOG_STATUS, status, "error log status");
  for (int k = 0; k < int'(status[4:0]); k++) begin
    reg_read(TARGET_GLOBAL, GLOBAL_ERRLOG_HEAD, head, "error log head");
    if (head[31]) begin
      log_entries[int'(head[5:4])][int'(head[1:0])]++;
      logged.push_back('{int'(head[5:4]), int'(head[1:0]), int'(head[10:8]), int'(head[27:16]),
                         head[12]});
    end
    reg_write(TARGET_GLOBAL, GLOBAL_ERRLOG_POP, 32'd1);
  end
  if (status[31:16] != 0)
    fail($sformatf("error log lost %0d events to a full log", status[31:16]));
endtask

// Hold a port's queues for a while so that nodes wait deep in them
task automatic hold_port(input int port, input bit hold);
  reg_write(slice_target(port), SLICE_PORT_ENABLE, hold ? 32'd0 : 32'd1);
  if (hold) #6us;
endtask

// Plant single-bit errors in every table of every port under full load, then
// double-bit errors that each flush one slice
task automatic scenario_ecc();
  logic [31:0] value;
  int          variants;
  int          flushed_port;
  int          table_index;
  int          victim;
  longint      grants_before;
  longint      drops_then [4];
  longint      flushes_then [4];
  longint      pulses_then;
  real         waited;

  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, ecc_llid_base(p), ECC_LLIDS, 64, 128);
  run_for(10.0, "ecc");

  // Single-bit errors, one watched at a time on each port
  variants = tuning("ecc_variants", 4);
  for (int p = 0; p < 4; p++) begin
    for (int t = 0; t < TABLE_COUNT; t++) begin
      for (int v = 0; v < variants; v++) begin
        if (t >= TABLE_DESC && v >= 2) hold_port(p, 1'b1);
        plant(p, t, v, 1);
        if (t >= TABLE_DESC && v >= 2) hold_port(p, 1'b0);
        await_fate(p, t >= TABLE_DESC && v >= 2 ? 15.0 : 6.0);
        #200ns;
      end
      read_error_log();
    end
    progress("ecc");
  end

  // Let the scrub finish two passes with the traffic stopped, so that it has
  // visited every word since the last plant
  scrub_two_passes();
  report_plants(1);
  check_logged();

  // Compare the counters with the pulses seen
  for (int p = 0; p < 4; p++) begin
    read_counter(p, SLICE_ECC_CORRECTED, value);
    if (longint'(value) != corrected_pulses[p])
      fail($sformatf("port %0d: ECC_CORRECTED reads %0d after %0d corrected events", p, value,
                     corrected_pulses[p]));
    if (log_entries[p][0] == 0)
      fail($sformatf("port %0d: no corrected-error entry in the error log", p));
  end

  // Double-bit errors, each meant to flush its own slice
  for (int p = 0; p < 4; p++) set_traffic(p, 40.0, ecc_llid_base(p), ECC_LLIDS, 64, 128);
  run_for(10.0, "ecc");
  ecc_alarm_expected = 1'b1;
  for (int k = 0; k < TABLE_COUNT; k++) begin
    flushed_port = k % 4;
    table_index = k;
    for (int p = 0; p < 4; p++) begin
      drops_then[p] = ref_stat(p, STAT_DROPPED);
      flushes_then[p] = rx_count[p].flushes;
    end
    pulses_then = uncorrectable_pulses[flushed_port];

    // Plant again while the word is overwritten before it is read
    for (int attempt = 0; attempt < 8 && uncorrectable_pulses[flushed_port] == pulses_then;
         attempt++) begin
      if (table_index >= TABLE_DESC) hold_port(flushed_port, 1'b1);
      plant(flushed_port, table_index, table_index >= TABLE_DESC ? 2 : 0, 2);
      victim = plants[plants.size() - 1].address;
      if (table_index >= TABLE_DESC) hold_port(flushed_port, 1'b0);
      await_fate(flushed_port, 20.0);
      #2us;
    end
    if (uncorrectable_pulses[flushed_port] == pulses_then) begin
      fail($sformatf("port %0d: no uncorrectable event from a double error in the %s table",
                     flushed_port, TABLE_NAMES[table_index]));
      continue;
    end

    // Expect the slice to flush and announce it, with the other slices undisturbed
    waited = 0.0;
    while (rx_count[flushed_port].flushes == flushes_then[flushed_port] && waited < 40.0) begin
      #1us;
      waited += 1.0;
    end
    if (rx_count[flushed_port].flushes == flushes_then[flushed_port])
      fail($sformatf("port %0d: no flush notice within 40 us of an uncorrectable %s word",
                     flushed_port, TABLE_NAMES[table_index]));
    else
      $display("[%t] port %0d flushed after an uncorrectable %s word", $realtime, flushed_port,
               TABLE_NAMES[table_index]);
    // Wait for the scan, which runs on after a notice sent with the link locked
    waited = 0.0;
    do begin
      #1us;
      waited += 1.0;
      reg_read(slice_target(flushed_port), SLICE_LINK_STATUS, value, "link status");
    end while (value[2] && waited < 40.0);
    if (value[2])
      fail($sformatf("port %0d: still flushing 40 us after its flush notice", flushed_port));
    if (rx_count[flushed_port].flushes != flushes_then[flushed_port] + 1)
      fail($sformatf("port %0d: %0d flush notices for one uncorrectable %s word", flushed_port,
                     rx_count[flushed_port].flushes - flushes_then[flushed_port],
                     TABLE_NAMES[table_index]));
    if (alarm_ecc !== 1'b1) fail("alarm_ecc is not raised after an uncorrectable word");
    reg_read(TARGET_GLOBAL, GLOBAL_ALARM_STATUS, value, "alarm status");
    if (!value[4]) fail("ALARM_STATUS bit 4 is clear after an uncorrectable word");
    reg_write(TARGET_GLOBAL, GLOBAL_ALARM_STATUS, 32'h10);
    for (int p = 0; p < 4; p++) begin
      if (p != flushed_port && (ref_stat(p, STAT_DROPPED) != drops_then[p]
                                || rx_count[p].flushes != flushes_then[p]))
        fail($sformatf("port %0d disturbed by the flush of port %0d", p, flushed_port));
    end

    // A flushed dequeue entry must not block its LLID
    if (table_index == TABLE_DEQUEUE) begin
      grants_before = grants_of[flushed_port][victim];
      run_for(10.0, "ecc");
      if (grants_of[flushed_port][victim] == grants_before)
        fail($sformatf("port %0d: llid %0d not granted again after its dequeue entry flushed",
                       flushed_port, victim));
      else
        $display("[%t] port %0d: llid %0d granted %0d times after the flush", $realtime,
                 flushed_port, victim, grants_of[flushed_port][victim] - grants_before);
    end
    run_for(5.0, "ecc");
  end

  // Let the scrub poison the lost store words that no read met, which reports
  // each once more, then expect every planted word to hold a codeword or the
  // link poison
  scrub_two_passes();
  for (int i = 0; i < plants.size(); i++) begin
    if (plants[i].bits == 2 && !plant_clean(plants[i].port, plants[i].table_index, plants[i].address))
      fail($sformatf("port %0d: %s word at %0d still holds its double error after two passes",
                     plants[i].port, TABLE_NAMES[plants[i].table_index], plants[i].address));
  end
  reg_write(TARGET_GLOBAL, GLOBAL_ALARM_STATUS, 32'h10);
  #2us;
  ecc_alarm_expected = 1'b0;
  if (alarm_ecc !== 1'b0) fail("alarm_ecc still raised after ALARM_STATUS bit 4 was cleared");

  drain(200.0);
  read_error_log();
  report_plants(2);
endtask

// Run two scrub passes at the fastest rate with the traffic stopped
task automatic scrub_two_passes();
  real waited;
  logic [31:0] value;
  drain(200.0);
  for (int p = 0; p < 4; p++) reg_write(slice_target(p), SLICE_SCRUB_INTERVAL, 32'd1);
  for (int p = 0; p < 4; p++) begin
    logic [31:0] passes_then;
    read_counter(p, SLICE_SCRUB_PASSES, passes_then);
    waited = 0.0;
    do begin
      run_for(20.0, "ecc");
      waited += 20.0;
      read_counter(p, SLICE_SCRUB_PASSES, value);
    end while (value < passes_then + 2 && waited < 2000.0);
    if (value < passes_then + 2)
      fail($sformatf("port %0d: the scrub finished %0d passes in %0.0f us", p,
                     value - passes_then, waited));
    read_error_log();
  end
  for (int p = 0; p < 4; p++) reg_write(slice_target(p), SLICE_SCRUB_INTERVAL, 32'd128);
endtask

// Print the fate of the plants of one size, and fail any single-bit plant
// whose word still holds an error
task automatic report_plants(input int bits);
  for (int p = 0; p < 4; p++)
    for (int t = 0; t < TABLE_COUNT; t++)
      for (int f = 0; f < 4; f++) fates[p][t][f] = 0;
  for (int i = 0; i < plants.size(); i++) begin
    if (plants[i].bits != bits) continue;
    fates[plants[i].port][plants[i].table_index][plants[i].fate]++;
    if (bits == 1 && !plant_clean(plants[i].port, plants[i].table_index, plants[i].address))
      fail($sformatf("port %0d: %s word at %0d (%s) still holds its error", plants[i].port,
                     TABLE_NAMES[plants[i].table_index], plants[i].address, plants[i].what));
  end
  $display("%s-bit errors:", bits == 1 ? "single" : "double");
  for (int p = 0; p < 4; p++) begin
    for (int t = 0; t < TABLE_COUNT; t++)
      $display("port %0d %s: %0d corrected on read, %0d overwritten first, %0d left to the scrub",
               p, TABLE_NAMES[t], fates[p][t][FATE_CORRECTED], fates[p][t][FATE_OVERWRITTEN],
               fates[p][t][FATE_LATENT]);
    $display("port %0d: %0d corrected and %0d uncorrectable events, log entries %0d corrected, %0d uncorrectable",
             p, corrected_pulses[p], uncorrectable_pulses[p], log_entries[p][0], log_entries[p][1]);
  end
endtask

// Every word corrected on a read must be logged with its table and address
task automatic check_logged();
  bit found;
  for (int i = 0; i < plants.size(); i++) begin
    if (plants[i].bits != 1 || plants[i].fate == FATE_OVERWRITTEN) continue;
    found = 1'b0;
    foreach (logged[k])
      if (logged[k].slice == plants[i].port && logged[k].kind == 0
          && logged[k].table_id == log_table(plants[i].table_index)
          && logged[k].address == plants[i].address)
        found = 1'b1;
    if (!found)
      fail($sformatf("port %0d: no error log entry for the %s word at %0d (%s)", plants[i].port,
                     TABLE_NAMES[plants[i].table_index], plants[i].address, plants[i].what));
  end
endtask
