// Control block testbench
`timescale 1ns/1ps

module tb_ctrl;
  import olt_pkg::*;

  // Opcodes and status bits of the QSPI target
  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] OP_READ   = 8'h0B;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam int READ_DUMMY   = 12;
  localparam int STATUS_DUMMY = 2;

  localparam int STATUS_READY      = 0;
  localparam int STATUS_ERROR      = 1;
  localparam int STATUS_BUSY_DROP  = 2;
  localparam int STATUS_BAD_OPCODE = 3;

  // Global registers
  localparam logic [15:0] GLOBAL_ID            = 16'h0000;
  localparam logic [15:0] GLOBAL_SCRATCH       = 16'h0004;
  localparam logic [15:0] GLOBAL_ALARM_STATUS  = 16'h0008;
  localparam logic [15:0] GLOBAL_ALARM_MASK    = 16'h000c;
  localparam logic [15:0] GLOBAL_TIME          = 16'h0010;
  localparam logic [15:0] GLOBAL_ERRLOG_STATUS = 16'h0014;
  localparam logic [15:0] GLOBAL_ERRLOG_HEAD   = 16'h0018;
  localparam logic [15:0] GLOBAL_ERRLOG_TIME   = 16'h001c;
  localparam logic [15:0] GLOBAL_ERRLOG_POP    = 16'h0020;
  localparam logic [15:0] GLOBAL_PLL_STATUS    = 16'h0024;
  localparam logic [31:0] ID_VALUE        = 32'h4f4c_5401;

  // Slice registers
  localparam logic [11:0] SLICE_ID      = 12'h000;
  localparam logic [11:0] SLICE_PORT_ENABLE   = 12'h004;
  localparam logic [11:0] SLICE_QUANTUM       = 12'h008;
  localparam logic [11:0] SLICE_OVERHEAD      = 12'h00c;
  localparam logic [11:0] SLICE_PAYLOAD       = 12'h010;
  localparam logic [11:0] SLICE_COMMIT_LEAD   = 12'h014;
  localparam logic [11:0] SLICE_WINDOW        = 12'h018;
  localparam logic [11:0] SLICE_RT_STEP       = 12'h01c;
  localparam logic [11:0] SLICE_WEIGHT_LLID   = 12'h020;
  localparam logic [11:0] SLICE_WEIGHT_DATA   = 12'h024;
  localparam logic [11:0] SLICE_STAT_SELECT   = 12'h028;
  localparam logic [11:0] SLICE_STAT_VALUE    = 12'h02c;
  localparam logic [11:0] SLICE_LINK_STATUS   = 12'h030;
  localparam logic [11:0] SLICE_CRC_ERRORS    = 12'h034;
  localparam logic [11:0] SLICE_LOCK_LOSSES   = 12'h038;
  localparam logic [11:0] SLICE_ECC_CORR      = 12'h03c;
  localparam logic [11:0] SLICE_ECC_UNCORR    = 12'h040;
  localparam logic [11:0] SLICE_FREE_COUNT    = 12'h044;
  localparam logic [11:0] SLICE_QUEUED_TOTAL  = 12'h048;

  // Worst-case answer time after the last address edge (Register map, Read answer time)
  localparam realtime READ_BOUND_NS = 366.7;

  function automatic logic [15:0] slice_reg(input int s, input logic [11:0] offset);
    return {4'(s + 1), offset};
  endfunction

  // Clocks
  logic ctrl_clk  = 1'b0;
  logic alloc_clk = 1'b0;
  logic rx_clk    = 1'b0;
  logic alloc_run = 1'b1;

  always #10.0 ctrl_clk = ~ctrl_clk;
  always #3.333 rx_clk = ~rx_clk;
  always begin
    #6.667;
    if (alloc_run) alloc_clk = ~alloc_clk;
  end

  // Resets
  logic board_n      = 1'b1;
  logic ctrl_hold_n  = 1'b1;
  logic alloc_hold_n = 1'b1;
  logic [3:0] rx_hold_n = 4'hf;
  logic probe_hold_n = 1'b1;
  logic ctrl_rst;
  logic alloc_rst;
  logic probe_rst;
  logic [3:0] rx_rst;

  reset_sync u_ctrl_reset  (.clk (ctrl_clk),  .arst_n (board_n && ctrl_hold_n),  .rst (ctrl_rst));
  reset_sync u_alloc_reset (.clk (alloc_clk), .arst_n (board_n && alloc_hold_n), .rst (alloc_rst));
  reset_sync u_probe_reset (.clk (alloc_clk), .arst_n (board_n && probe_hold_n), .rst (probe_rst));

  for (genvar s = 0; s < 4; s++) begin : g_rx_reset
    reset_sync u_rx_reset (.clk (rx_clk), .arst_n (board_n && rx_hold_n[s]), .rst (rx_rst[s]));
  end

  // QSPI host side
  logic       sck = 1'b0;
  logic       cs_n = 1'b0;
  logic [3:0] host_out = 4'h0;
  logic       host_oe = 1'b0;
  logic [3:0] dut_out;
  logic       dut_oe;
  logic [3:0] io_bus;

  assign io_bus = host_oe ? host_out : (dut_oe ? dut_out : 4'h0);

  // Slice side signals
  logic [3:0]  slice_req_tgl;
  logic        slice_we;
  logic [11:0] slice_addr;
  logic [31:0] slice_wdata;
  logic [3:0]  slice_ack_tgl;
  logic [31:0] slice_rdata [4];
  logic [3:0]  event_tgl;
  logic [3:0]  event_kinds [4];
  logic [15:0] event_ecc [4];
  logic [3:0]  event_ack_tgl;
  logic [3:0]  link_down = 4'h0;
  logic        pll_lock = 1'b1;
  logic [3:0]  alarm_link_down;
  logic        alarm_ecc;
  logic        alarm_pll_unlock;

  ctrl_block u_ctrl (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .qspi_rst         (!board_n),
    .qspi_sck         (sck),
    .qspi_cs_n        (cs_n),
    .qspi_io_in       (io_bus),
    .qspi_io_out      (dut_out),
    .qspi_io_oe       (dut_oe),
    .alloc_rst        (alloc_rst),
    .slice_req_tgl    (slice_req_tgl),
    .slice_we         (slice_we),
    .slice_addr       (slice_addr),
    .slice_wdata      (slice_wdata),
    .slice_ack_tgl    (slice_ack_tgl),
    .slice_rdata      (slice_rdata),
    .event_tgl        (event_tgl),
    .event_kinds      (event_kinds),
    .event_ecc        (event_ecc),
    .event_ack_tgl    (event_ack_tgl),
    .link_down        (link_down),
    .pll_lock         (pll_lock),
    .alarm_link_down  (alarm_link_down),
    .alarm_ecc        (alarm_ecc),
    .alarm_pll_unlock (alarm_pll_unlock)
  );

  // Slices with their stimulus
  port_cfg_t         cfg [4];
  logic [17:0]       rt_step [4];
  logic [3:0]        weight_wr_en;
  logic [9:0]        weight_wr_llid [4];
  logic [15:0]       weight_wr_data [4];
  logic [3:0]        stat_rd_req;
  logic [3:0]        stat_rd_counter [4];
  logic [9:0]        stat_rd_llid [4];
  logic [3:0]        stat_rd_ack;
  logic [31:0]       stat_rd_data [4];
  int                stat_reads [4];
  int                stat_misuse [4];
  logic [3:0]        rx_locked = 4'hf;
  logic [3:0]        side_alive = 4'hf;
  logic [3:0]        flushing = 4'h0;
  logic [12:0]       free_count [4];
  logic [12:0]       queued_total [4];
  logic [3:0]        ecc_corrected = 4'h0;
  logic [3:0]        ecc_uncorrectable = 4'h0;
  logic [15:0]       crc_errors [4];
  logic [15:0]       lock_losses [4];
  int                crc_target [4];
  int                crc_made [4];
  int                lock_target [4];
  int                lock_made [4];
  int                weight_pulses [4];
  logic [1:0]        rx_divider = '0;

  always_ff @(posedge rx_clk) rx_divider <= rx_divider + 2'd1;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    // Report the slice's events from the dequeue table at LLID 0x100 + slice,
    // found by the scrub on odd slices
    ecc_report_t ecc_reports [ECC_TABLES];

    always_comb begin
      for (int t = 0; t < ECC_TABLES; t++) ecc_reports[t] = '0;
      ecc_reports[ECC_DEQUEUE] = {ecc_corrected[s], ecc_uncorrectable[s], 1'(s % 2),
                                  NODE_W'(12'h100 + s)};
    end

    slice_regs #(.PORT(s)) u_regs (
      .clk               (alloc_clk),
      .rst               (alloc_rst),
      .rx_clk            (rx_clk),
      .rx_rst            (rx_rst[s]),
      .slice_req_tgl     (slice_req_tgl[s]),
      .slice_we          (slice_we),
      .slice_addr        (slice_addr),
      .slice_wdata       (slice_wdata),
      .slice_ack_tgl     (slice_ack_tgl[s]),
      .slice_rdata       (slice_rdata[s]),
      .cfg               (cfg[s]),
      .rt_step           (rt_step[s]),
      .weight_wr_en      (weight_wr_en[s]),
      .weight_wr_llid    (weight_wr_llid[s]),
      .weight_wr_data    (weight_wr_data[s]),
      .stat_rd_req       (stat_rd_req[s]),
      .stat_rd_counter   (stat_rd_counter[s]),
      .stat_rd_llid      (stat_rd_llid[s]),
      .stat_rd_ack       (stat_rd_ack[s]),
      .stat_rd_data      (stat_rd_data[s]),
      .rx_locked         (rx_locked[s]),
      .side_alive        (side_alive[s]),
      .flushing          (flushing[s]),
      .free_count        (free_count[s]),
      .queued_total      (queued_total[s]),
      .ecc_reports       (ecc_reports),
      .scrub_enable      (),
      .scrub_interval    (),
      .scrub_passes      (32'(s)),
      .crc_errors        (crc_errors[s]),
      .lock_losses       (lock_losses[s]),
      .event_tgl         (event_tgl[s]),
      .event_kinds       (event_kinds[s]),
      .event_ecc         (event_ecc[s]),
      .event_ack_tgl     (event_ack_tgl[s])
    );

    stats_stub #(.PORT(s)) u_stats (
      .clk        (alloc_clk),
      .rst        (alloc_rst),
      .rd_req     (stat_rd_req[s]),
      .rd_counter (stat_rd_counter[s]),
      .rd_llid    (stat_rd_llid[s]),
      .rd_ack     (stat_rd_ack[s]),
      .rd_data    (stat_rd_data[s]),
      .reads      (stat_reads[s]),
      .misuse     (stat_misuse[s])
    );

    // Count link errors in rx_clk, at most one every four cycles as link_rx can
    always_ff @(posedge rx_clk) begin
      if (rx_rst[s]) begin
        crc_errors[s]  <= '0;
        lock_losses[s] <= '0;
      end else if (rx_divider == 2'd0) begin
        if (crc_made[s] < crc_target[s]) begin
          crc_errors[s] <= crc_errors[s] + 16'd1;
          crc_made[s]   <= crc_made[s] + 1;
        end
        if (lock_made[s] < lock_target[s]) begin
          lock_losses[s] <= lock_losses[s] + 16'd1;
          lock_made[s]   <= lock_made[s] + 1;
        end
      end
    end

    always_ff @(posedge alloc_clk) begin
      if (weight_wr_en[s]) weight_pulses[s] <= weight_pulses[s] + 1;
    end
  end

  // Probe slice, driven directly
  logic        probe_req_tgl = 1'b0;
  logic        probe_we = 1'b0;
  logic [11:0] probe_addr = '0;
  logic [31:0] probe_wdata = '0;
  logic        probe_ack_tgl;
  logic [31:0] probe_rdata;
  port_cfg_t   probe_cfg;
  logic [17:0] probe_rt_step;
  logic        probe_weight_en;
  logic [9:0]  probe_weight_llid;
  logic [15:0] probe_weight_data;
  logic        probe_stat_req;
  logic [3:0]  probe_stat_counter;
  logic [9:0]  probe_stat_llid;
  logic        probe_stat_ack;
  logic [31:0] probe_stat_data;
  int          probe_stat_reads;
  int          probe_stat_misuse;
  logic        probe_event_tgl;
  logic [3:0]  probe_event_kinds;
  logic        probe_event_ack = 1'b0;
  logic        probe_ecc = 1'b0;
  ecc_report_t probe_reports [ECC_TABLES];

  always_comb begin
    for (int t = 0; t < ECC_TABLES; t++) probe_reports[t] = '0;
    probe_reports[ECC_STORE_DESC] = {probe_ecc, 1'b0, 1'b0, NODE_W'(0)};
  end

  slice_regs #(.PORT(2)) u_probe (
    .clk               (alloc_clk),
    .rst               (probe_rst),
    .rx_clk            (rx_clk),
    .rx_rst            (probe_rst),
    .slice_req_tgl     (probe_req_tgl),
    .slice_we          (probe_we),
    .slice_addr        (probe_addr),
    .slice_wdata       (probe_wdata),
    .slice_ack_tgl     (probe_ack_tgl),
    .slice_rdata       (probe_rdata),
    .cfg               (probe_cfg),
    .rt_step           (probe_rt_step),
    .weight_wr_en      (probe_weight_en),
    .weight_wr_llid    (probe_weight_llid),
    .weight_wr_data    (probe_weight_data),
    .stat_rd_req       (probe_stat_req),
    .stat_rd_counter   (probe_stat_counter),
    .stat_rd_llid      (probe_stat_llid),
    .stat_rd_ack       (probe_stat_ack),
    .stat_rd_data      (probe_stat_data),
    .rx_locked         (1'b1),
    .side_alive        (1'b1),
    .flushing          (1'b0),
    .free_count        (13'd4096),
    .queued_total      (13'd0),
    .ecc_reports       (probe_reports),
    .scrub_enable      (),
    .scrub_interval    (),
    .scrub_passes      (32'd0),
    .crc_errors        (16'd0),
    .lock_losses       (16'd0),
    .event_tgl         (probe_event_tgl),
    .event_kinds       (probe_event_kinds),
    .event_ecc         (),
    .event_ack_tgl     (probe_event_ack)
  );

  stats_stub #(.PORT(2), .LATENCY(8)) u_probe_stats (
    .clk        (alloc_clk),
    .rst        (probe_rst),
    .rd_req     (probe_stat_req),
    .rd_counter (probe_stat_counter),
    .rd_llid    (probe_stat_llid),
    .rd_ack     (probe_stat_ack),
    .rd_data    (probe_stat_data),
    .reads      (probe_stat_reads),
    .misuse     (probe_stat_misuse)
  );

  // Bookkeeping
  string test_name;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%t] %s: FAIL %s", $realtime, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic check_eq(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s is %08h, expected %08h", what, got, want));
  endtask

  task automatic note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endtask

  // Watch for bus contention on the QSPI lines
  always @(posedge sck or negedge sck) begin
    if (host_oe && dut_oe) fail("host and target drive io at once");
  end

  // Measure response time from the last address edge
  realtime address_edge_time;
  realtime worst_read_ns = 0.0;
  logic    measuring = 1'b0;

  realtime last_resp_time;
  logic    resp_ack_last;

  // Note each answer of the control block, which changes only on ctrl_clk edges
  always @(posedge ctrl_clk) begin
    #0.1;
    if (u_ctrl.resp_ack_tgl !== resp_ack_last) begin
      last_resp_time = $realtime - 0.1;
      if (measuring && (last_resp_time - address_edge_time) > worst_read_ns) begin
        worst_read_ns = last_resp_time - address_edge_time;
      end
    end
    resp_ack_last = u_ctrl.resp_ack_tgl;
  end

  // QSPI host timing
  realtime sck_half  = 20.0;
  realtime cs_setup  = 10.0;
  realtime cs_hold   = 20.0;
  realtime cs_gap    = 40.0;

  // Drive a nibble while sck is low and sample just before the rising edge
  task automatic clock_nibble(input logic [3:0] nibble_out, output logic [3:0] nibble_in);
    host_out = nibble_out;
    #(sck_half);
    nibble_in = io_bus;
    sck = 1'b1;
    #(sck_half);
    sck = 1'b0;
  endtask

  task automatic cs_begin();
    cs_n    = 1'b0;
    host_oe = 1'b1;
    #(cs_setup);
  endtask

  task automatic cs_end();
    #(cs_hold);
    cs_n    = 1'b1;
    host_oe = 1'b0;
    #(cs_gap);
  endtask

  task automatic send_bytes(input logic [63:0] bits, input int nibbles);
    logic [3:0] ignored;
    for (int i = nibbles - 1; i >= 0; i--) clock_nibble(bits[4*i +: 4], ignored);
  endtask

  task automatic qspi_write(input logic [15:0] addr, input logic [31:0] data);
    cs_begin();
    send_bytes({OP_WRITE, addr, data}, 14);
    cs_end();
  endtask

  task automatic qspi_read(input logic [15:0] addr, output logic [7:0] status,
                           output logic [31:0] data);
    logic [3:0]  nibble;
    logic [39:0] reply;
    cs_begin();
    send_bytes({OP_READ, addr}, 6);
    address_edge_time = $realtime - sck_half;
    host_oe = 1'b0;
    for (int i = 0; i < READ_DUMMY; i++) clock_nibble(4'h0, nibble);
    for (int i = 0; i < 10; i++) begin
      clock_nibble(4'h0, nibble);
      reply = {reply[35:0], nibble};
    end
    cs_end();
    status = reply[39:32];
    data   = reply[31:0];
  endtask

  task automatic qspi_status(output logic [7:0] status);
    logic [3:0] nibble;
    cs_begin();
    send_bytes({56'd0, OP_STATUS}, 2);
    host_oe = 1'b0;
    for (int i = 0; i < STATUS_DUMMY; i++) clock_nibble(4'h0, nibble);
    clock_nibble(4'h0, nibble);
    status[7:4] = nibble;
    clock_nibble(4'h0, nibble);
    status[3:0] = nibble;
    cs_end();
  endtask

  // Poll the status until the last command is answered
  task automatic wait_ready(output logic [7:0] status);
    for (int i = 0; i < 40; i++) begin
      qspi_status(status);
      if (status[STATUS_READY]) return;
    end
    fail("status never showed ready");
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0] status;
    qspi_write(addr, data);
    wait_ready(status);
    check_eq($sformatf("status after write %04h", addr), 32'(status & 8'hf3), 32'h51);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] status;
    qspi_read(addr, status, data);
    check_eq($sformatf("status of read %04h", addr), 32'(status & 8'hf3), 32'h51);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] data;
    reg_read(addr, data);
    check_eq($sformatf("register %04h", addr), data, want);
  endtask

  // Wait until a time that is a whole number of 40 ns periods, plus an offset
  task automatic align(input realtime offset);
    realtime now;
    now = $realtime;
    #((($rtoi(now / 40.0)) + 1) * 40.0 - now + offset);
  endtask

  // Probe bus access, with the toggle handshake done by hand
  task automatic probe_access(input logic write, input logic [11:0] addr,
                              input logic [31:0] data, output logic [31:0] rdata);
    logic earlier;
    earlier      = probe_ack_tgl;
    probe_we    = write;
    probe_addr  = addr;
    probe_wdata = data;
    repeat (2) @(posedge alloc_clk);
    probe_req_tgl = ~probe_req_tgl;
    for (int i = 0; i < 20 && probe_ack_tgl == earlier; i++) @(posedge alloc_clk);
    check(probe_ack_tgl != earlier, "probe access not acknowledged");
    @(posedge alloc_clk);
    rdata = probe_rdata;
  endtask

  // Start with the board reset released and cs_n low, so that both resets of
  // the QSPI target rise after time zero where a four-state simulator sees them
  task automatic power_on();
    #1;
    board_n = 1'b0;
    #1;
    cs_n = 1'b1;
    #200;
    board_n = 1'b1;
    @(negedge ctrl_rst);
    if (alloc_rst) @(negedge alloc_rst);
    @(posedge ctrl_clk);
  endtask

  task automatic ctrl_reset(input realtime length);
    ctrl_hold_n = 1'b0;
    #(length);
    ctrl_hold_n = 1'b1;
    @(negedge ctrl_rst);
    @(posedge ctrl_clk);
  endtask

  // Expected slice configuration after reset
  function automatic logic [31:0] reset_value(input logic [11:0] offset);
    case (offset)
      SLICE_PORT_ENABLE: return 32'd1;
      SLICE_QUANTUM:     return 32'd8;
      SLICE_OVERHEAD:    return 32'd20;
      SLICE_PAYLOAD:     return 32'd228;
      SLICE_COMMIT_LEAD: return 32'd1024;
      SLICE_WINDOW:      return 32'd1024;
      SLICE_RT_STEP:     return 32'd170667;
      default:       return 32'd0;
    endcase
  endfunction

  function automatic logic [23:0] window_of(input int s);
    port_cfg_t slice_cfg;
    slice_cfg = cfg[s];
    return slice_cfg.window;
  endfunction

  // Count configuration changes per slice
  port_cfg_t cfg_last [4];
  int        cfg_changes [4];

  bit verbose = 1'b0;

  always @(posedge alloc_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (cfg[s] !== cfg_last[s]) begin
        cfg_changes[s] = cfg_changes[s] + 1;
        if (verbose) note($sformatf("slice %0d window now %06h", s, window_of(s)));
      end
      cfg_last[s] = cfg[s];
    end
  end

  always @(ctrl_rst) if (verbose) note($sformatf("ctrl_rst %0d", ctrl_rst));
  always @(slice_req_tgl) if (verbose) note($sformatf("slice_req_tgl %04b we %0d addr %03h wdata %08h",
                                                      slice_req_tgl, slice_we, slice_addr, slice_wdata));


  // Slice configuration registers in address order
  logic [11:0] config_offsets [7] = '{SLICE_PORT_ENABLE, SLICE_QUANTUM, SLICE_OVERHEAD, SLICE_PAYLOAD,
                                      SLICE_COMMIT_LEAD, SLICE_WINDOW, SLICE_RT_STEP};

  // Pulse a one-cycle event input in alloc_clk
  task automatic pulse_ecc(input int s, input bit uncorrectable);
    @(posedge alloc_clk);
    #1;
    if (uncorrectable) ecc_uncorrectable[s] = 1'b1;
    else               ecc_corrected[s]     = 1'b1;
    @(posedge alloc_clk);
    #1;
    ecc_uncorrectable[s] = 1'b0;
    ecc_corrected[s]     = 1'b0;
  endtask

  // Read and remove the oldest log entry
  task automatic pop_entry(output logic [31:0] head, output logic [31:0] stamp);
    reg_read(GLOBAL_ERRLOG_HEAD, head);
    reg_read(GLOBAL_ERRLOG_TIME, stamp);
    reg_write(GLOBAL_ERRLOG_POP, 32'd0);
  endtask

  task automatic drain_log();
    logic [31:0] level;
    logic [31:0] head;
    logic [31:0] stamp;
    reg_read(GLOBAL_ERRLOG_STATUS, level);
    for (int i = 0; i < int'(level[4:0]); i++) pop_entry(head, stamp);
  endtask

  // Tests

  task automatic test_power_on_read();
    logic [7:0]  status;
    logic [31:0] data;
    note("first transfer after power-on is a read of ID");
    qspi_read(GLOBAL_ID, status, data);
    check_eq("status", 32'(status), 32'h51);
    check_eq("ID", data, ID_VALUE);

    note("reset values of every slice");
    for (int s = 0; s < 4; s++) begin
      expect_reg(slice_reg(s, SLICE_ID), 32'(s));
      for (int i = 0; i < 7; i++) begin
        expect_reg(slice_reg(s, config_offsets[i]), reset_value(config_offsets[i]));
      end
      check(cfg[s] == PORT_CFG_RESET, $sformatf("slice %0d cfg output is not the reset value", s));
      check(rt_step[s] == RT_STEP_RESET, $sformatf("slice %0d rt_step output is not the reset value", s));
    end
  endtask

  task automatic test_power_on_write();
    note("first transfer after power-on is a write of SCRATCH");
    reg_write(GLOBAL_SCRATCH, 32'hc0de_0001);
    expect_reg(GLOBAL_SCRATCH, 32'hc0de_0001);
  endtask

  task automatic test_power_on_slice_write();
    note("first transfer after power-on is a write to slice 2");
    reg_write(slice_reg(2, SLICE_WINDOW), 32'h00_0777);
    check_eq("slice 2 window output", 32'(window_of(2)), 32'h777);
    expect_reg(slice_reg(2, SLICE_WINDOW), 32'h777);
    for (int s = 0; s < 4; s++) begin
      check_eq($sformatf("slice %0d configuration changes", s), 32'(cfg_changes[s]),
               s == 2 ? 32'd1 : 32'd0);
    end
  endtask

  task automatic test_write_phase_sweep();
    logic [23:0] window [4];
    logic [7:0]  status;
    int          earlier [4];
    for (int s = 0; s < 4; s++) window[s] = 24'd1024;
    note("writes with cs_n high 20 ns after the last edge, 80 phases in 0.5 ns steps");
    for (int step = 0; step < 80; step++) begin
      int          s;
      logic [23:0] value;
      s     = step % 4;
      value = 24'h0a_0000 + 24'(step * 7);
      for (int k = 0; k < 4; k++) earlier[k] = cfg_changes[k];

      align(step * 0.5);
      qspi_write(slice_reg(s, SLICE_WINDOW), {8'd0, value});
      wait_ready(status);
      check_eq($sformatf("phase %0d slice write status", step), 32'(status & 8'hf3), 32'h51);
      window[s] = value;

      align(step * 0.5);
      qspi_write(GLOBAL_SCRATCH, 32'h5c00_0000 + 32'(step));
      wait_ready(status);
      check_eq($sformatf("phase %0d scratch write status", step), 32'(status & 8'hf3), 32'h51);

      for (int k = 0; k < 4; k++) begin
        check_eq($sformatf("phase %0d slice %0d window", step, k), 32'(window_of(k)),
                 32'(window[k]));
        check_eq($sformatf("phase %0d slice %0d changes", step, k),
                 32'(cfg_changes[k] - earlier[k]), k == s ? 32'd1 : 32'd0);
      end
      expect_reg(GLOBAL_SCRATCH, 32'h5c00_0000 + 32'(step));
      expect_reg(slice_reg(s, SLICE_WINDOW), {8'd0, value});
      if (step % 20 == 19) note($sformatf("%0d phases done", step + 1));
    end
  endtask

  task automatic test_read_latency();
    logic [7:0]  status;
    logic [31:0] data;
    note("200 slice reads at random phases, every one must be ready");
    for (int s = 0; s < 4; s++) reg_write(slice_reg(s, SLICE_RT_STEP), 32'h1_0000 + 32'(s));
    measuring = 1'b1;
    for (int i = 0; i < 200; i++) begin
      int s;
      s = i % 4;
      align($urandom_range(0, 399) * 0.1);
      qspi_read(slice_reg(s, SLICE_RT_STEP), status, data);
      check_eq($sformatf("read %0d status", i), 32'(status), 32'h51);
      check_eq($sformatf("read %0d data", i), data, 32'h1_0000 + 32'(s));
    end
    measuring = 1'b0;
    note($sformatf("worst answer %0.1f ns after the last address edge, bound %0.1f ns",
                   worst_read_ns, READ_BOUND_NS));
    check(worst_read_ns > 0.0, "no answer time was measured");
    check(worst_read_ns <= READ_BOUND_NS, "answer later than the register map allows");
  endtask

  task automatic test_write_read_spacing();
    logic [7:0]  status;
    logic [31:0] data;
    int          dropped = 0;
    note("read whose first clock comes 250 ns after the last clock of a slice write");
    cs_gap = 180.0;
    for (int step = 0; step < 40; step++) begin
      int s;
      s = step % 4;
      align(step * 1.0);
      qspi_write(slice_reg(s, SLICE_WINDOW), 32'h4400 + 32'(step));
      qspi_read(slice_reg(s, SLICE_WINDOW), status, data);
      check_eq($sformatf("step %0d status", step), 32'(status), 32'h51);
      check_eq($sformatf("step %0d data", step), data, 32'h4400 + 32'(step));
    end

    note("with a shorter gap the read is either answered or flagged as dropped");
    cs_gap = 40.0;
    for (int step = 0; step < 40; step++) begin
      int s;
      s = step % 4;
      align(step * 1.0);
      qspi_write(slice_reg(s, SLICE_WINDOW), 32'h5500 + 32'(step));
      qspi_read(slice_reg(s, SLICE_WINDOW), status, data);
      if (status[STATUS_READY]) begin
        check_eq($sformatf("step %0d data", step), data, 32'h5500 + 32'(step));
      end else begin
        dropped++;
        check_eq($sformatf("step %0d status", step), 32'(status), 32'h54);
        check_eq($sformatf("step %0d data", step), data, 32'd0);
      end
      wait_ready(status);
    end
    note($sformatf("%0d of 40 reads dropped", dropped));
    check(dropped > 0, "no read was dropped, so the check did not exercise the flag");
  endtask

  task automatic test_not_ready();
    logic [7:0]  status;
    logic [31:0] data;
    int          earlier;
    note("read of a slice whose clock has stopped");
    alloc_run = 1'b0;
    earlier = cfg_changes[1];
    qspi_read(slice_reg(1, SLICE_WINDOW), status, data);
    check_eq("status of the unanswered read", 32'(status), 32'h50);
    check_eq("data of the unanswered read", data, 32'd0);
    qspi_status(status);
    check_eq("status while waiting", 32'(status), 32'h50);

    note("after the slice time-out the read is answered with an error");
    #5500;
    qspi_status(status);
    check_eq("status after time-out", 32'(status), 32'h53);

    note("a write to the stopped slice is refused");
    qspi_write(slice_reg(1, SLICE_WINDOW), 32'd77);
    wait_ready(status);
    check_eq("status of the refused write", 32'(status), 32'h53);

    note("the slice answers again once its clock returns");
    alloc_run = 1'b1;
    #500;
    reg_write(slice_reg(1, SLICE_WINDOW), 32'd99);
    expect_reg(slice_reg(1, SLICE_WINDOW), 32'd99);
    check_eq("slice 1 changes", 32'(cfg_changes[1] - earlier), 32'd1);
  endtask

  task automatic test_busy_drop();
    logic [7:0]  status;
    logic [31:0] data;
    note("a command sent before the last one is answered is dropped");
    alloc_run = 1'b0;
    qspi_read(slice_reg(0, SLICE_WINDOW), status, data);
    check_eq("status of the unanswered read", 32'(status), 32'h50);
    qspi_write(GLOBAL_SCRATCH, 32'h1234_5678);
    qspi_status(status);
    check_eq("status after the dropped write", 32'(status), 32'h54);
    qspi_status(status);
    check_eq("status once reported", 32'(status), 32'h50);
    alloc_run = 1'b1;
    wait_ready(status);
    expect_reg(GLOBAL_SCRATCH, 32'd0);
  endtask

  task automatic test_bad_opcode_abort();
    logic [7:0] status;
    note("unknown opcode");
    cs_begin();
    send_bytes({8'h9f, 16'h0004, 32'hdead_beef}, 14);
    cs_end();
    qspi_status(status);
    check_eq("status after bad opcode", 32'(status), 32'h59);
    qspi_status(status);
    check_eq("status once reported", 32'(status), 32'h51);
    expect_reg(GLOBAL_SCRATCH, 32'd0);

    note("write cut short by cs_n, then a whole write at once");
    cs_begin();
    send_bytes({OP_WRITE, GLOBAL_SCRATCH, 32'hdead_beef} >> 16, 10);
    cs_end();
    qspi_status(status);
    check_eq("status after the cut write", 32'(status), 32'h51);
    expect_reg(GLOBAL_SCRATCH, 32'd0);
    cs_gap = 20.0;
    cs_begin();
    send_bytes({OP_WRITE, GLOBAL_SCRATCH, 32'hdead_beef} >> 16, 10);
    cs_end();
    cs_gap = 40.0;
    reg_write(GLOBAL_SCRATCH, 32'h0bad_cafe);
    expect_reg(GLOBAL_SCRATCH, 32'h0bad_cafe);
  endtask

  task automatic test_ctrl_reset_sweep();
    logic [23:0] window [4];
    logic [7:0]  status;
    int          new_count = 0;
    int          old_count = 0;
    int          earlier [4];
    for (int s = 0; s < 4; s++) window[s] = 24'd1024;
    link_down = 4'b0010;
    #200;
    check_eq("alarm before the sweep", 32'(alarm_link_down), 32'h2);
    note("control reset at 50 points around a slice write");
    for (int step = 0; step < 50; step++) begin
      int          s;
      logic [23:0] value;
      realtime     start;
      s     = step % 4;
      value = window[s] ^ 24'h5a_5a00 ^ 24'(step);
      for (int k = 0; k < 4; k++) earlier[k] = cfg_changes[k];
      align(0.0);
      start = $realtime;
      fork
        qspi_write(slice_reg(s, SLICE_WINDOW), {8'd0, value});
        begin
          #(450.0 + step * 10.0);
          ctrl_hold_n = 1'b0;
          #100;
          ctrl_hold_n = 1'b1;
        end
        begin
          while ($realtime < start + 1200.0) begin
            @(posedge ctrl_clk);
            if (alarm_link_down !== 4'b0010) fail("link alarm moved during the control reset");
          end
        end
      join
      if (ctrl_rst || !ctrl_hold_n) @(negedge ctrl_rst);
      @(posedge ctrl_clk);

      // First transfer after the reset
      reg_write(GLOBAL_SCRATCH, 32'h7700_0000 + 32'(step));
      expect_reg(GLOBAL_SCRATCH, 32'h7700_0000 + 32'(step));

      if (window_of(s) == value) begin
        new_count++;
        window[s] = value;
      end else begin
        old_count++;
        check_eq($sformatf("step %0d slice %0d window", step, s), 32'(window_of(s)),
                 32'(window[s]));
      end
      for (int k = 0; k < 4; k++) begin
        if (k != s) check_eq($sformatf("step %0d slice %0d window", step, k),
                             32'(window_of(k)), 32'(window[k]));
        check($signed(cfg_changes[k] - earlier[k]) <= (k == s ? 1 : 0),
              $sformatf("step %0d slice %0d changed %0d times", step, k,
                        cfg_changes[k] - earlier[k]));
      end
      expect_reg(slice_reg(s, SLICE_WINDOW), {8'd0, window[s]});
    end
    note($sformatf("write landed in %0d steps and was lost in %0d", new_count, old_count));
    check(new_count > 0 && old_count > 0, "the sweep did not cover both outcomes");
  endtask

  task automatic test_ctrl_reset_command();
    logic [7:0] status;
    note("commands sent while the control block is in reset");
    ctrl_hold_n = 1'b0;
    @(posedge ctrl_rst);
    qspi_write(GLOBAL_SCRATCH, 32'haaaa_aaaa);
    qspi_status(status);
    check_eq("status in reset", 32'(status), 32'h50);
    qspi_write(GLOBAL_SCRATCH, 32'hbbbb_bbbb);
    qspi_status(status);
    check_eq("status after a second command in reset", 32'(status), 32'h54);
    ctrl_hold_n = 1'b1;
    @(negedge ctrl_rst);
    @(posedge ctrl_clk);
    qspi_status(status);
    check_eq("first status after the reset", 32'(status), 32'h53);
    expect_reg(GLOBAL_SCRATCH, 32'd0);
    reg_write(GLOBAL_SCRATCH, 32'h0000_cccc);
    expect_reg(GLOBAL_SCRATCH, 32'h0000_cccc);
  endtask

  realtime reset_time;

  // Note when a watched window value first appears
  int          watch_slice = 0;
  logic [23:0] watch_value = '0;
  realtime     watch_time = -1.0;

  always @(posedge alloc_clk) begin
    if (watch_time < 0.0 && window_of(watch_slice) == watch_value) watch_time = $realtime;
  end

  task automatic test_alloc_reset_sweep();
    logic [7:0] status;
    int         kept = 0;
    int         wiped = 0;
    int         refused = 0;
    note("allocator reset at 70 points around a slice write");
    for (int step = 0; step < 70; step++) begin
      int          s;
      logic [23:0] value;
      s     = step % 4;
      value = 24'h100 + 24'(step);
      align(0.0);
      watch_slice = s;
      watch_value = value;
      watch_time  = -1.0;
      fork
        qspi_write(slice_reg(s, SLICE_WINDOW), {8'd0, value});
        begin
          #(250.0 + step * 10.0);
          alloc_hold_n = 1'b0;
          reset_time   = $realtime;
          #150;
          alloc_hold_n = 1'b1;
        end
      join
      if (alloc_rst) @(negedge alloc_rst);
      wait_ready(status);
      if (verbose) note($sformatf("reset at %0.1f, landed at %0.1f, answer at %0.1f, status %02h",
                                  reset_time, watch_time, last_resp_time, status));

      // An answer without error means the write landed, though a later reset may wipe it
      if (!status[STATUS_ERROR]) begin
        check(watch_time >= 0.0, $sformatf("step %0d write acknowledged but never landed", step));
        if (window_of(s) == value) begin
          kept++;
        end else begin
          wiped++;
          check(reset_time >= watch_time,
                $sformatf("step %0d write lost without a later reset", step));
          check_eq($sformatf("step %0d window", step), 32'(window_of(s)), 32'd1024);
        end
      end else begin
        refused++;
        check(window_of(s) == 24'd1024 || window_of(s) == value,
              $sformatf("step %0d window %06h after a refused write", step, window_of(s)));
      end
      for (int k = 0; k < 4; k++) begin
        if (k != s) check_eq($sformatf("step %0d slice %0d window", step, k),
                             32'(window_of(k)), 32'd1024);
      end

      // Access right after the reset, then restore
      reg_write(slice_reg(s, SLICE_WINDOW), 32'd1024);
      expect_reg(slice_reg(s, SLICE_WINDOW), 32'd1024);
    end
    note($sformatf("kept %0d, landed then wiped %0d, refused %0d", kept, wiped, refused));
    check(kept > 0 && wiped > 0 && refused > 0, "the sweep did not cover every outcome");
  endtask

  task automatic test_errlog_events();
    logic [31:0] head;
    logic [31:0] stamp;
    logic [31:0] value;
    logic [31:0] last_stamp;
    logic [3:0]  seen;
    note("one event of each kind from a different slice");
    lock_target[0] = lock_target[0] + 1;
    pulse_ecc(1, 1'b0);
    pulse_ecc(2, 1'b1);
    crc_target[3] = crc_target[3] + 1;
    #2000;
    reg_read(GLOBAL_ERRLOG_STATUS, value);
    check_eq("log status", value, 32'd4);
    seen = '0;
    last_stamp = '0;
    for (int i = 0; i < 4; i++) begin
      pop_entry(head, stamp);
      check(head[31], "entry not valid");
      check(stamp >= last_stamp, "timestamps go backwards");
      last_stamp = stamp;
      case ({head[5:4], head[1:0]})
        4'b00_11: seen[0] = 1'b1;
        4'b01_00: seen[1] = 1'b1;
        4'b10_01: seen[2] = 1'b1;
        4'b11_10: seen[3] = 1'b1;
        default:  fail($sformatf("unexpected entry %08h", head));
      endcase

      // ECC entries name the table and address, link entries carry none
      if (head[1:0] <= 2'd1) begin
        check_eq("ECC entry address", 32'(head[27:16]), 32'h100 + 32'(head[5:4]));
        check_eq("ECC entry table", 32'(head[10:8]), 32'(ECC_DEQUEUE));
        check_eq("ECC entry scrub flag", 32'(head[12]), 32'(head[4]));
      end else begin
        check_eq("link entry detail", 32'(head[27:8]), 32'd0);
      end
    end
    check_eq("entries seen", 32'(seen), 32'hf);
    reg_read(GLOBAL_TIME, value);
    check(value > last_stamp && value - last_stamp < 32'd20000, "timestamp far from TIME");
    reg_read(GLOBAL_ERRLOG_HEAD, head);
    check_eq("empty log head", head, 32'd0);

    note("uncorrectable ECC latches the alarm until a write clears it");
    check_eq("alarm_ecc pin", 32'(alarm_ecc), 32'd1);
    expect_reg(GLOBAL_ALARM_STATUS, 32'h10);
    reg_write(GLOBAL_ALARM_STATUS, 32'h10);
    #100;
    check_eq("alarm_ecc pin after clear", 32'(alarm_ecc), 32'd0);
    expect_reg(GLOBAL_ALARM_STATUS, 32'h0);

    note("25 separate CRC events overflow the 16-entry log by 9");
    for (int i = 0; i < 25; i++) begin
      crc_target[3] = crc_target[3] + 1;
      #600;
    end
    reg_read(GLOBAL_ERRLOG_STATUS, value);
    check_eq("log status after the flood", value, {16'd9, 16'd16});
    reg_write(GLOBAL_ERRLOG_STATUS, 32'd0);
    expect_reg(GLOBAL_ERRLOG_STATUS, 32'd16);
    drain_log();
    expect_reg(GLOBAL_ERRLOG_STATUS, 32'd0);
    expect_reg(slice_reg(3, SLICE_CRC_ERRORS), 32'd26);

    note("a burst of CRC errors is counted exactly and logged as fewer entries");
    crc_target[3] = crc_target[3] + 10;
    #2000;
    expect_reg(slice_reg(3, SLICE_CRC_ERRORS), 32'd36);
    reg_read(GLOBAL_ERRLOG_STATUS, value);
    note($sformatf("burst of 10 gave %0d entries", value[4:0]));
    check(value[4:0] >= 1 && value[4:0] < 10, "burst not coalesced");
    drain_log();

    note("mask hides a latched ECC alarm from the pin");
    reg_write(GLOBAL_ALARM_MASK, 32'h10);
    pulse_ecc(0, 1'b1);
    #1000;
    expect_reg(GLOBAL_ALARM_STATUS, 32'h10);
    check_eq("masked alarm_ecc pin", 32'(alarm_ecc), 32'd0);
    reg_write(GLOBAL_ALARM_MASK, 32'h0);
    #100;
    check_eq("unmasked alarm_ecc pin", 32'(alarm_ecc), 32'd1);
  endtask

  task automatic test_alarms();
    note("link alarms follow the slices and the mask");
    link_down = 4'b0101;
    #200;
    check_eq("alarm_link_down", 32'(alarm_link_down), 32'h5);
    expect_reg(GLOBAL_ALARM_STATUS, 32'h5);
    reg_write(GLOBAL_ALARM_MASK, 32'h1);
    #100;
    check_eq("masked alarm_link_down", 32'(alarm_link_down), 32'h4);
    expect_reg(GLOBAL_ALARM_STATUS, 32'h5);
    link_down = 4'b0000;
    #200;
    check_eq("cleared alarm_link_down", 32'(alarm_link_down), 32'h0);

    note("PLL alarm comes straight from the lock output");
    expect_reg(GLOBAL_PLL_STATUS, 32'h1);
    pll_lock = 1'b0;
    #1;
    check_eq("alarm_pll_unlock", 32'(alarm_pll_unlock), 32'd1);
    #200;
    expect_reg(GLOBAL_PLL_STATUS, 32'h0);
    expect_reg(GLOBAL_ALARM_STATUS, 32'h20);
    pll_lock = 1'b1;
    #1;
    check_eq("alarm_pll_unlock after lock", 32'(alarm_pll_unlock), 32'd0);
  endtask

  task automatic test_slice_map();
    logic [7:0]  status;
    logic [31:0] data;
    port_cfg_t   slice_cfg;
    note("read-write registers of every slice");
    for (int s = 0; s < 4; s++) begin
      reg_write(slice_reg(s, SLICE_PORT_ENABLE), 32'd0);
      reg_write(slice_reg(s, SLICE_QUANTUM),     32'd16 + 32'(s));
      reg_write(slice_reg(s, SLICE_OVERHEAD),    32'd200 + 32'(s));
      reg_write(slice_reg(s, SLICE_PAYLOAD),     32'd900 + 32'(s));
      reg_write(slice_reg(s, SLICE_COMMIT_LEAD), 32'habcd00 + 32'(s));
      reg_write(slice_reg(s, SLICE_WINDOW),      32'h123400 + 32'(s));
      reg_write(slice_reg(s, SLICE_RT_STEP),     32'h2aaaa + 32'(s));
    end
    for (int s = 0; s < 4; s++) begin
      expect_reg(slice_reg(s, SLICE_PORT_ENABLE), 32'd0);
      expect_reg(slice_reg(s, SLICE_QUANTUM),     32'd16 + 32'(s));
      expect_reg(slice_reg(s, SLICE_OVERHEAD),    32'd200 + 32'(s));
      expect_reg(slice_reg(s, SLICE_PAYLOAD),     32'd900 + 32'(s));
      expect_reg(slice_reg(s, SLICE_COMMIT_LEAD), 32'habcd00 + 32'(s));
      expect_reg(slice_reg(s, SLICE_WINDOW),      32'h123400 + 32'(s));
      expect_reg(slice_reg(s, SLICE_RT_STEP),     32'h2aaaa + 32'(s));
      slice_cfg = cfg[s];
      check(slice_cfg.enable == 1'b0 && slice_cfg.quantum_bytes == 7'(16 + s)
            && slice_cfg.frame_overhead == 8'(200 + s) && slice_cfg.payload_quanta == 10'(900 + s)
            && slice_cfg.commit_lead == 24'habcd00 + 24'(s) && slice_cfg.window == 24'h123400 + 24'(s)
            && rt_step[s] == 18'h2aaaa + 18'(s),
            $sformatf("slice %0d configuration outputs", s));
    end

    note("values outside the legal ranges are ignored");
    reg_write(slice_reg(1, SLICE_QUANTUM), 32'd7);
    reg_write(slice_reg(1, SLICE_QUANTUM), 32'd65);
    expect_reg(slice_reg(1, SLICE_QUANTUM), 32'd17);
    reg_write(slice_reg(1, SLICE_QUANTUM), 32'd64);
    expect_reg(slice_reg(1, SLICE_QUANTUM), 32'd64);
    reg_write(slice_reg(1, SLICE_QUANTUM), 32'd8);
    expect_reg(slice_reg(1, SLICE_QUANTUM), 32'd8);
    reg_write(slice_reg(1, SLICE_PAYLOAD), 32'd127);
    reg_write(slice_reg(1, SLICE_PAYLOAD), 32'd1024);
    expect_reg(slice_reg(1, SLICE_PAYLOAD), 32'd901);
    reg_write(slice_reg(1, SLICE_PAYLOAD), 32'd128);
    expect_reg(slice_reg(1, SLICE_PAYLOAD), 32'd128);

    note("weight table writes pulse once");
    for (int s = 0; s < 4; s++) begin
      int earlier;
      earlier = weight_pulses[s];
      reg_write(slice_reg(s, SLICE_WEIGHT_LLID), 32'h155 + 32'(s));
      reg_write(slice_reg(s, SLICE_WEIGHT_DATA), 32'hbee0 + 32'(s));
      check_eq("weight pulses", 32'(weight_pulses[s] - earlier), 32'd1);
      check_eq("weight llid", 32'(weight_wr_llid[s]), 32'h155 + 32'(s));
      check_eq("weight data", 32'(weight_wr_data[s]), 32'hbee0 + 32'(s));
      expect_reg(slice_reg(s, SLICE_WEIGHT_LLID), 32'd0);
      expect_reg(slice_reg(s, SLICE_WEIGHT_DATA), 32'd0);
    end

    note("statistics read through the select and value registers");
    for (int s = 0; s < 4; s++) begin
      reg_write(slice_reg(s, SLICE_STAT_SELECT), {12'd0, 4'(s * 2 + 1), 6'd0, 10'h123 + 10'(s)});
      expect_reg(slice_reg(s, SLICE_STAT_SELECT), {12'd0, 4'(s * 2 + 1), 6'd0, 10'h123 + 10'(s)});
      expect_reg(slice_reg(s, SLICE_STAT_VALUE), {4'h5, 2'(s), 2'(s * 2 + 1), 14'h0, 10'h123 + 10'(s)});
    end

    note("status and counters");
    for (int s = 0; s < 4; s++) begin
      free_count[s]   = 13'd4000 - 13'(s);
      queued_total[s] = 13'd96 + 13'(s);
      crc_target[s]   = crc_target[s] + 3 + s;
      lock_target[s]  = lock_target[s] + 1;
    end
    rx_locked  = 4'b1010;
    side_alive = 4'b1100;
    flushing   = 4'b0110;
    pulse_ecc(2, 1'b0);
    pulse_ecc(2, 1'b0);
    pulse_ecc(3, 1'b1);
    #1000;
    for (int s = 0; s < 4; s++) begin
      expect_reg(slice_reg(s, SLICE_FREE_COUNT), 32'd4000 - 32'(s));
      expect_reg(slice_reg(s, SLICE_QUEUED_TOTAL), 32'd96 + 32'(s));
      expect_reg(slice_reg(s, SLICE_LINK_STATUS), {29'd0, flushing[s], side_alive[s], rx_locked[s]});
      expect_reg(slice_reg(s, SLICE_CRC_ERRORS), 32'd3 + 32'(s));
      expect_reg(slice_reg(s, SLICE_LOCK_LOSSES), 32'd1);
      expect_reg(slice_reg(s, SLICE_ECC_CORR), s == 2 ? 32'd2 : 32'd0);
      expect_reg(slice_reg(s, SLICE_ECC_UNCORR), s == 3 ? 32'd1 : 32'd0);
    end

    note("unmapped addresses");
    qspi_read(16'h5000, status, data);
    check_eq("status of a read beyond the slices", 32'(status), 32'h53);
    qspi_write(16'hf004, 32'd1);
    wait_ready(status);
    check_eq("status of a write beyond the slices", 32'(status), 32'h53);
    expect_reg(slice_reg(0, 12'h7fc), 32'd0);
    expect_reg(16'h0ffc, 32'd0);
  endtask

  task automatic test_probe_first_cycle();
    logic [31:0] data;
    logic        ack_before;
    note("access toggled while the slice is in reset is acknowledged and dropped");
    probe_hold_n = 1'b0;
    repeat (4) @(posedge alloc_clk);
    ack_before    = probe_ack_tgl;
    probe_we      = 1'b1;
    probe_addr    = SLICE_WINDOW;
    probe_wdata   = 32'd5;
    probe_req_tgl = ~probe_req_tgl;
    repeat (6) @(posedge alloc_clk);
    check(probe_ack_tgl != ack_before, "no acknowledge in reset");
    check_eq("window after the access in reset", 32'(probe_cfg.window), 32'd1024);

    note("access whose toggle arrives in the first cycle after the reset");
    @(posedge alloc_clk);
    #1;
    probe_hold_n = 1'b1;
    probe_wdata  = 32'd6;
    @(posedge alloc_clk);
    #1;
    probe_req_tgl = ~probe_req_tgl;
    @(negedge probe_rst);
    check(u_probe.req_sync != u_probe.req_seen, "toggle not there in the first cycle");
    @(posedge alloc_clk);
    #1;
    check_eq("window after the first-cycle access", 32'(probe_cfg.window), 32'd6);

    note("access one cycle after that");
    probe_hold_n = 1'b0;
    repeat (4) @(posedge alloc_clk);
    #1;
    probe_hold_n = 1'b1;
    @(negedge probe_rst);
    #1;
    probe_wdata   = 32'd7;
    probe_req_tgl = ~probe_req_tgl;
    repeat (4) @(posedge alloc_clk);
    #1;
    check_eq("window after the next access", 32'(probe_cfg.window), 32'd7);
    probe_access(1'b0, SLICE_WINDOW, 32'd0, data);
    check_eq("window read back", data, 32'd7);
  endtask

  task automatic test_probe_stats_restart();
    logic [31:0] data;
    note("statistics selection moved while a read is out");
    probe_access(1'b1, SLICE_STAT_SELECT, {14'd0, 2'd1, 6'd0, 10'h0aa}, data);
    probe_access(1'b1, SLICE_STAT_SELECT, {14'd0, 2'd3, 6'd0, 10'h155}, data);
    probe_access(1'b0, SLICE_STAT_SELECT, 32'd0, data);
    check(data[31], "busy not shown while the read is out");
    repeat (40) @(posedge alloc_clk);
    probe_access(1'b0, SLICE_STAT_VALUE, 32'd0, data);
    check_eq("statistics value", data, {4'h5, 2'd2, 2'd3, 14'h0, 10'h155});
    probe_access(1'b0, SLICE_STAT_SELECT, 32'd0, data);
    check_eq("statistics select", data, {14'd0, 2'd3, 6'd0, 10'h155});
    check(probe_stat_reads == 2, $sformatf("%0d statistics reads instead of 2", probe_stat_reads));
  endtask

  task automatic test_probe_event_reset();
    note("event set held, then the slice is reset before the acknowledge");
    probe_ecc = 1'b1;
    @(posedge alloc_clk);
    #1;
    probe_ecc = 1'b0;
    repeat (24) @(posedge alloc_clk);
    check_eq("event toggle", 32'(probe_event_tgl), 32'd1);
    check_eq("event kinds", 32'(probe_event_kinds), 32'd1);
    probe_hold_n = 1'b0;
    repeat (4) @(posedge alloc_clk);
    probe_hold_n = 1'b1;
    @(negedge probe_rst);
    #1;
    check_eq("event toggle after reset", 32'(probe_event_tgl), 32'd0);
    check_eq("event kinds after reset", 32'(probe_event_kinds), 32'd0);

    note("a late acknowledge of the old set holds back the next one");
    probe_event_ack = 1'b1;
    probe_ecc = 1'b1;
    @(posedge alloc_clk);
    #1;
    probe_ecc = 1'b0;
    repeat (10) @(posedge alloc_clk);
    check_eq("event toggle while out of step", 32'(probe_event_tgl), 32'd0);
    check_eq("event kinds while out of step", 32'(probe_event_kinds), 32'd0);
    probe_event_ack = 1'b0;
    repeat (10) @(posedge alloc_clk);
    check_eq("event toggle once in step", 32'(probe_event_tgl), 32'd1);
    check_eq("event kinds once in step", 32'(probe_event_kinds), 32'd1);
  endtask

  task automatic test_rx_reset_counters();
    logic [31:0] value;
    logic [31:0] level;
    note("link receive reset clears the counters without a burst of events");
    crc_target[3]  = crc_target[3] + 5;
    lock_target[3] = lock_target[3] + 2;
    #1000;
    expect_reg(slice_reg(3, SLICE_CRC_ERRORS), 32'd5);
    expect_reg(slice_reg(3, SLICE_LOCK_LOSSES), 32'd2);
    drain_log();
    rx_hold_n[3] = 1'b0;
    #100;
    rx_hold_n[3] = 1'b1;
    #1000;
    expect_reg(slice_reg(3, SLICE_CRC_ERRORS), 32'd0);
    expect_reg(slice_reg(3, SLICE_LOCK_LOSSES), 32'd0);
    reg_read(GLOBAL_ERRLOG_STATUS, level);
    check(level[4:0] <= 5'd2, $sformatf("%0d log entries from the reset", level[4:0]));
    crc_target[3] = crc_target[3] + 1;
    #1000;
    expect_reg(slice_reg(3, SLICE_CRC_ERRORS), 32'd1);
    reg_read(GLOBAL_ERRLOG_STATUS, value);
    check_eq("new entry after the reset", 32'(value[4:0] - level[4:0]), 32'd1);
  endtask

  // Look for unknown values on the outputs that other blocks and pins see
  task automatic test_known_outputs();
    logic [31:0] data;
    note("outputs are known from the end of reset through traffic");
    fork
      begin
        reg_write(GLOBAL_SCRATCH, 32'h1111_2222);
        reg_write(slice_reg(1, SLICE_WINDOW), 32'h333);
        expect_reg(slice_reg(1, SLICE_WINDOW), 32'h333);
        pulse_ecc(0, 1'b1);
        crc_target[2] = crc_target[2] + 1;
        #2000;
        reg_read(GLOBAL_ERRLOG_HEAD, data);
      end
      begin
        repeat (400) begin
          @(posedge ctrl_clk);
          if ($isunknown({alarm_link_down, alarm_ecc, alarm_pll_unlock, dut_oe,
                          slice_req_tgl, event_ack_tgl, slice_ack_tgl, event_tgl,
                          weight_wr_en, stat_rd_req}))
            fail("unknown control output");
          for (int s = 0; s < 4; s++) begin
            if ($isunknown({cfg[s], rt_step[s], event_kinds[s], slice_rdata[s]}))
              fail($sformatf("unknown output of slice %0d", s));
          end
          if (dut_oe && $isunknown(dut_out)) fail("unknown data driven on io");
        end
      end
    join
  endtask

  // Run one test per simulation

  initial begin
    for (int s = 0; s < 4; s++) begin
      free_count[s]   = 13'd4096;
      queued_total[s] = 13'd0;
      cfg_changes[s]  = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "power_on_read";
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 1, " ns", 10);
    $display("[%t] %s: start", $realtime, test_name);
    power_on();
    for (int s = 0; s < 4; s++) cfg_changes[s] = 0;

    if (test_name == "power_on_read") test_power_on_read();
    else if (test_name == "power_on_write") test_power_on_write();
    else if (test_name == "power_on_slice_write") test_power_on_slice_write();
    else if (test_name == "write_phase_sweep") test_write_phase_sweep();
    else if (test_name == "read_latency") test_read_latency();
    else if (test_name == "write_read_spacing") test_write_read_spacing();
    else if (test_name == "not_ready") test_not_ready();
    else if (test_name == "busy_drop") test_busy_drop();
    else if (test_name == "bad_opcode_abort") test_bad_opcode_abort();
    else if (test_name == "ctrl_reset_sweep") test_ctrl_reset_sweep();
    else if (test_name == "ctrl_reset_command") test_ctrl_reset_command();
    else if (test_name == "alloc_reset_sweep") test_alloc_reset_sweep();
    else if (test_name == "errlog_events") test_errlog_events();
    else if (test_name == "alarms") test_alarms();
    else if (test_name == "slice_map") test_slice_map();
    else if (test_name == "probe_first_cycle") test_probe_first_cycle();
    else if (test_name == "probe_stats_restart") test_probe_stats_restart();
    else if (test_name == "probe_event_reset") test_probe_event_reset();
    else if (test_name == "rx_reset_counters") test_rx_reset_counters();
    else if (test_name == "known_outputs") test_known_outputs();
    else fail("unknown test name");

    for (int s = 0; s < 4; s++) begin
      check(stat_misuse[s] == 0, $sformatf("slice %0d sent a statistics request while one was out", s));
    end
    check(probe_stat_misuse == 0, "probe sent a statistics request while one was out");

    if (errors == 0 && checks > 0) $display("RESULT %s PASS (%0d checks)", test_name, checks);
    else $display("RESULT %s FAIL (%0d of %0d checks failed)", test_name, errors, checks);
    $finish;
  end

  // Give up on a hung test
  initial begin
    #5ms;
    fail("time-out");
    $display("RESULT %s FAIL (time-out)", test_name);
    $finish;
  end

endmodule
