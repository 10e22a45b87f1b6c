// Control block
module ctrl_block
  import olt_pkg::*;
(
  input  logic                 ctrl_clk,
  input  logic                 ctrl_rst,

  // QSPI pins
  input  logic                 qspi_rst,
  input  logic                 qspi_sck,
  input  logic                 qspi_cs_n,
  input  logic [3:0]           qspi_io_in,
  output logic [3:0]           qspi_io_out,
  output logic                 qspi_io_oe,

  // Register bus to the slices
  input  logic                 alloc_rst,
  output logic [NUM_PORTS-1:0] slice_req_tgl,
  output logic                 slice_we,
  output logic [11:0]          slice_addr,
  output logic [31:0]          slice_wdata,
  input  logic [NUM_PORTS-1:0] slice_ack_tgl,
  input  logic [31:0]          slice_rdata [NUM_PORTS],

  // Error events from the slices
  input  logic [NUM_PORTS-1:0] event_tgl,
  input  logic [3:0]           event_kinds [NUM_PORTS],
  input  logic [15:0]          event_ecc [NUM_PORTS],
  output logic [NUM_PORTS-1:0] event_ack_tgl,

  // Status and alarms
  input  logic [NUM_PORTS-1:0] link_down,
  input  logic                 pll_lock,
  output logic [NUM_PORTS-1:0] alarm_link_down,
  output logic                 alarm_ecc,
  output logic                 alarm_pll_unlock
);

  localparam logic [31:0] ID_VALUE = 32'h4f4c_5401;
  localparam int KIND_ECC_UNCORRECTABLE = 1;

  // Global register word offsets
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_SCRATCH       = 10'h001;
  localparam logic [9:0] REG_ALARM_STATUS  = 10'h002;
  localparam logic [9:0] REG_ALARM_MASK    = 10'h003;
  localparam logic [9:0] REG_TIME          = 10'h004;
  localparam logic [9:0] REG_ERRLOG_STATUS = 10'h005;
  localparam logic [9:0] REG_ERRLOG_HEAD   = 10'h006;
  localparam logic [9:0] REG_ERRLOG_TIME   = 10'h007;
  localparam logic [9:0] REG_ERRLOG_POP    = 10'h008;
  localparam logic [9:0] REG_PLL_STATUS    = 10'h009;

  // Slice answer time-out in ctrl_clk cycles
  localparam logic [7:0] SLICE_TIMEOUT = 8'd255;

  // QSPI target
  logic        cmd_req_tgl;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        resp_ack_tgl;
  logic        resp_error;
  logic [31:0] resp_rdata;

  qspi_target u_qspi (
    .qspi_rst     (qspi_rst),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io_in   (qspi_io_in),
    .qspi_io_out  (qspi_io_out),
    .qspi_io_oe   (qspi_io_oe),
    .cmd_req_tgl  (cmd_req_tgl),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .resp_ack_tgl (resp_ack_tgl),
    .resp_error   (resp_error),
    .resp_rdata   (resp_rdata)
  );

  // Synchronizers, left running through a control reset
  logic                 cmd_req_sync;
  logic                 alloc_rst_sync;
  logic                 pll_lock_sync;
  logic [NUM_PORTS-1:0] slice_ack_sync;
  logic [NUM_PORTS-1:0] event_sync;
  logic [NUM_PORTS-1:0] link_down_sync;

  sync_bit u_sync_cmd_req (
    .clk (ctrl_clk), .rst (1'b0), .d (cmd_req_tgl), .q (cmd_req_sync)
  );

  // Hold the host handshake at its start value until the board reset has gone
  logic host_init;

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_host_init (
    .clk (ctrl_clk), .rst (qspi_rst), .d (1'b0), .q (host_init)
  );

  sync_bit u_sync_alloc_rst (
    .clk (ctrl_clk), .rst (1'b0), .d (alloc_rst), .q (alloc_rst_sync)
  );

  sync_bit u_sync_pll_lock (
    .clk (ctrl_clk), .rst (1'b0), .d (pll_lock), .q (pll_lock_sync)
  );

  for (genvar s = 0; s < NUM_PORTS; s++) begin : g_sync
    sync_bit u_sync_ack (
      .clk (ctrl_clk), .rst (1'b0), .d (slice_ack_tgl[s]), .q (slice_ack_sync[s])
    );

    sync_bit u_sync_event (
      .clk (ctrl_clk), .rst (1'b0), .d (event_tgl[s]), .q (event_sync[s])
    );

    sync_bit u_sync_link_down (
      .clk (ctrl_clk), .rst (1'b0), .d (link_down[s]), .q (link_down_sync[s])
    );
  end

  // Access being served
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_target;
  logic [1:0]  access_slice;
  logic        access_global;
  logic        access_to_slice;
  logic [9:0]  access_reg;

  assign access_target   = access_addr[15:12];
  assign access_slice    = 2'(access_target - 4'd1);
  assign access_global   = access_target == 4'd0;
  assign access_to_slice = access_target >= 4'd1 && access_target <= 4'(NUM_PORTS);
  assign access_reg      = access_addr[11:2];

  // Global registers
  logic [31:0] scratch;
  logic [4:0]  alarm_mask;
  logic        ecc_latched;
  logic [31:0] time_count;
  logic        log_pop;
  logic        log_clear_overflow;
  logic        ecc_event;
  logic        global_write;
  logic [31:0] global_rdata;

  logic        log_head_valid;
  logic [1:0]  log_head_slice;
  logic [1:0]  log_head_kind;
  logic [15:0] log_head_ecc;
  logic [31:0] log_head_time;
  logic [4:0]  log_level;
  logic [15:0] log_overflow;

  always_comb begin
    global_rdata = '0;
    case (access_reg)
      REG_ID:            global_rdata = ID_VALUE;
      REG_SCRATCH:       global_rdata = scratch;
      REG_ALARM_STATUS:  global_rdata = {26'd0, !pll_lock_sync, ecc_latched, link_down_sync};
      REG_ALARM_MASK:    global_rdata = {27'd0, alarm_mask};
      REG_TIME:          global_rdata = time_count;
      REG_ERRLOG_STATUS: global_rdata = {log_overflow, 11'd0, log_level};
      REG_ERRLOG_HEAD:   global_rdata = {log_head_valid, 3'd0, log_head_ecc[11:0], 3'd0,
                                         log_head_ecc[15], 1'b0, log_head_ecc[14:12], 2'd0,
                                         log_head_slice, 2'd0, log_head_kind};
      REG_ERRLOG_TIME:   global_rdata = log_head_time;
      REG_PLL_STATUS:    global_rdata = {31'd0, pll_lock_sync};
      default:           global_rdata = '0;
    endcase
  end

  // Bus sequencer
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_SLICE_READY,
    BUS_SLICE_TOGGLE,
    BUS_SLICE_WAIT,
    BUS_SLICE_GUARD,
    BUS_RESPOND
  } bus_state_e;

  bus_state_e bus_state;
  logic       cmd_seen;
  logic [7:0] wait_count;
  logic       guard_second;
  logic       reset_hit;
  logic       slice_in_step;

  assign slice_in_step = slice_ack_sync[access_slice] == slice_req_tgl[access_slice];
  assign global_write  = bus_state == BUS_DECODE && access_global && access_write;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      bus_state    <= BUS_IDLE;
      wait_count   <= '0;
      guard_second <= 1'b0;
      reset_hit    <= 1'b0;

      // Clear the handshakes only with the board reset. A control reset keeps
      // the slice toggles and held bus, so an access already sent lands once
      // and nothing is sent again.
      if (host_init) begin
        slice_req_tgl <= '0;
        slice_we      <= 1'b0;
        slice_addr    <= '0;
        slice_wdata   <= '0;
        cmd_seen      <= 1'b0;
        resp_ack_tgl  <= 1'b0;
        resp_error    <= 1'b0;
        resp_rdata    <= '0;
      end else begin

        // Take commands without acting and answer them with an error afterwards
        if (cmd_req_sync != cmd_seen || resp_ack_tgl != cmd_seen) begin
          resp_error <= 1'b1;
          resp_rdata <= '0;
        end
        cmd_seen <= cmd_req_sync;
      end
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (cmd_req_sync != cmd_seen) begin
            cmd_seen     <= cmd_req_sync;
            access_write <= cmd_write;
            access_addr  <= cmd_addr;
            access_wdata <= cmd_wdata;
            bus_state    <= BUS_DECODE;
          end else if (resp_ack_tgl != cmd_seen) begin
            resp_ack_tgl <= cmd_seen;
          end
        end

        BUS_DECODE: begin
          wait_count <= '0;
          reset_hit  <= 1'b0;
          if (access_global) begin
            resp_error <= 1'b0;
            resp_rdata <= access_write ? 32'd0 : global_rdata;
            bus_state  <= BUS_RESPOND;
          end else if (access_to_slice) begin
            bus_state  <= BUS_SLICE_READY;
          end else begin
            resp_error <= 1'b1;
            resp_rdata <= '0;
            bus_state  <= BUS_RESPOND;
          end
        end

        BUS_SLICE_READY: begin
          wait_count <= wait_count + 8'd1;
          if (alloc_rst_sync || wait_count == SLICE_TIMEOUT) begin
            resp_error <= 1'b1;
            resp_rdata <= '0;
            bus_state  <= BUS_RESPOND;
          end else if (slice_in_step) begin
            slice_we    <= access_write;
            slice_addr  <= access_addr[11:0];
            slice_wdata <= access_wdata;
            bus_state   <= BUS_SLICE_TOGGLE;
          end
        end

        BUS_SLICE_TOGGLE: begin
          slice_req_tgl[access_slice] <= ~slice_req_tgl[access_slice];
          wait_count <= '0;
          bus_state  <= BUS_SLICE_WAIT;
        end

        BUS_SLICE_WAIT: begin
          wait_count <= wait_count + 8'd1;
          reset_hit  <= reset_hit | alloc_rst_sync;
          if (slice_in_step) begin
            resp_rdata   <= slice_rdata[access_slice];
            slice_we     <= 1'b0;
            guard_second <= 1'b0;
            bus_state    <= BUS_SLICE_GUARD;
          end else if (wait_count == SLICE_TIMEOUT) begin
            resp_error <= 1'b1;
            resp_rdata <= '0;
            bus_state  <= BUS_RESPOND;
          end
        end

        // Keep watching the allocator reset for two more cycles, because a slice
        // in reset acknowledges without acting and its reset arrives here late
        BUS_SLICE_GUARD: begin
          reset_hit    <= reset_hit | alloc_rst_sync;
          guard_second <= 1'b1;
          if (guard_second) begin
            resp_error <= reset_hit | alloc_rst_sync;
            bus_state  <= BUS_RESPOND;
          end
        end

        BUS_RESPOND: begin
          resp_ack_tgl <= cmd_seen;
          bus_state    <= BUS_IDLE;
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // Write global registers
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      scratch     <= '0;
      alarm_mask  <= '0;
      ecc_latched <= 1'b0;
      time_count  <= '0;
    end else begin
      time_count <= time_count + 32'd1;

      if (global_write && access_reg == REG_SCRATCH)    scratch    <= access_wdata;
      if (global_write && access_reg == REG_ALARM_MASK) alarm_mask <= access_wdata[4:0];

      if (ecc_event) begin
        ecc_latched <= 1'b1;
      end else if (global_write && access_reg == REG_ALARM_STATUS && access_wdata[4]) begin
        ecc_latched <= 1'b0;
      end
    end
  end

  assign log_pop            = global_write && access_reg == REG_ERRLOG_POP;
  assign log_clear_overflow = global_write && access_reg == REG_ERRLOG_STATUS;

  // Take event sets from the slices
  logic [NUM_PORTS-1:0] event_seen;
  logic [NUM_PORTS-1:0] event_new;
  logic [3:0]           event_pending [NUM_PORTS];
  logic [15:0]          event_detail [NUM_PORTS];

  // Acknowledge a set once the slice's last set is logged, so that its ECC
  // detail is never overwritten. A control reset drops every set.
  always_ff @(posedge ctrl_clk) begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      if (ctrl_rst || event_pending[s] == '0) event_seen[s] <= event_sync[s];
      if (event_new[s]) event_detail[s] <= event_ecc[s];
    end
    event_ack_tgl <= event_seen;
  end

  always_comb begin
    ecc_event = 1'b0;
    for (int s = 0; s < NUM_PORTS; s++) begin
      event_new[s] = !ctrl_rst && event_sync[s] != event_seen[s] && event_pending[s] == '0;
      if (event_new[s] && event_kinds[s][KIND_ECC_UNCORRECTABLE]) ecc_event = 1'b1;
    end
  end

  // Pick one pending event a cycle, lowest slice and kind first
  logic       pick_valid;
  logic [1:0] pick_slice;
  logic [1:0] pick_kind;

  always_comb begin
    pick_valid = 1'b0;
    pick_slice = '0;
    pick_kind  = '0;
    for (int s = NUM_PORTS - 1; s >= 0; s--) begin
      for (int k = 3; k >= 0; k--) begin
        if (event_pending[s][k]) begin
          pick_valid = 1'b1;
          pick_slice = 2'(s);
          pick_kind  = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      if (ctrl_rst) begin
        event_pending[s] <= '0;
      end else begin
        event_pending[s] <= (event_pending[s]
                             & ~((pick_valid && pick_slice == 2'(s)) ? 4'(1 << pick_kind) : 4'd0))
                            | (event_new[s] ? event_kinds[s] : 4'd0);
      end
    end
  end

  error_log #(.DEPTH(16)) u_log (
    .clk            (ctrl_clk),
    .rst            (ctrl_rst),
    .wr_en          (pick_valid),
    .wr_slice       (pick_slice),
    .wr_kind        (pick_kind),
    .wr_ecc         (pick_kind[1] ? 16'd0 : event_detail[pick_slice]),
    .wr_time        (time_count),
    .pop            (log_pop),
    .clear_overflow (log_clear_overflow),
    .head_valid     (log_head_valid),
    .head_slice     (log_head_slice),
    .head_kind      (log_head_kind),
    .head_ecc       (log_head_ecc),
    .head_time      (log_head_time),
    .level          (log_level),
    .overflow       (log_overflow)
  );

  // Drive the alarm pins
  always_ff @(posedge ctrl_clk) begin
    alarm_link_down <= link_down_sync & ~alarm_mask[NUM_PORTS-1:0];
    alarm_ecc       <= ecc_latched & ~alarm_mask[4];
  end

  // Take the PLL alarm straight from the lock output, because ctrl_clk itself
  // comes from that PLL and stops or wanders while it is unlocked
  assign alarm_pll_unlock = !pll_lock;

endmodule
