// Slice register block
module slice_regs
  import olt_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rx_clk,
  input  logic                 rx_rst,

  // Register bus from ctrl_block
  input  logic                 slice_req_tgl,
  input  logic                 slice_we,
  // Bits 1:0 select a byte and are ignored, as every register is a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          slice_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          slice_wdata,
  output logic                 slice_ack_tgl,
  output logic [31:0]          slice_rdata,

  // Configuration
  output port_cfg_t            cfg,
  output logic [RT_STEP_W-1:0] rt_step,

  // Weight table write port
  output logic                 weight_wr_en,
  output logic [LLID_W-1:0]    weight_wr_llid,
  output logic [WEIGHT_W-1:0]  weight_wr_data,

  // Statistics read port
  output logic                 stat_rd_req,
  output logic [3:0]           stat_rd_counter,
  output logic [LLID_W-1:0]    stat_rd_llid,
  input  logic                 stat_rd_ack,
  input  logic [STAT_W-1:0]    stat_rd_data,

  // Status
  input  logic                 rx_locked,
  input  logic                 side_alive,
  input  logic                 flushing,
  input  logic [CNT_W-1:0]     free_count,
  input  logic [CNT_W-1:0]     queued_total,
  input  logic                 ecc_corrected,
  input  logic                 ecc_uncorrectable,

  // Link counters, rx_clk domain
  input  logic [15:0]          crc_errors,
  input  logic [15:0]          lock_losses,

  // Error events to ctrl_block
  output logic                 event_tgl,
  output logic [3:0]           event_kinds,
  input  logic                 event_ack_tgl
);

  // Register word offsets
  localparam logic [9:0] REG_SLICE_ID          = 10'h000;
  localparam logic [9:0] REG_PORT_ENABLE       = 10'h001;
  localparam logic [9:0] REG_QUANTUM_BYTES     = 10'h002;
  localparam logic [9:0] REG_FRAME_OVERHEAD    = 10'h003;
  localparam logic [9:0] REG_PAYLOAD_QUANTA    = 10'h004;
  localparam logic [9:0] REG_COMMIT_LEAD       = 10'h005;
  localparam logic [9:0] REG_WINDOW            = 10'h006;
  localparam logic [9:0] REG_RT_STEP           = 10'h007;
  localparam logic [9:0] REG_WEIGHT_LLID       = 10'h008;
  localparam logic [9:0] REG_WEIGHT_DATA       = 10'h009;
  localparam logic [9:0] REG_STAT_SELECT       = 10'h00a;
  localparam logic [9:0] REG_STAT_VALUE        = 10'h00b;
  localparam logic [9:0] REG_LINK_STATUS       = 10'h00c;
  localparam logic [9:0] REG_CRC_ERRORS        = 10'h00d;
  localparam logic [9:0] REG_LOCK_LOSSES       = 10'h00e;
  localparam logic [9:0] REG_ECC_CORRECTED     = 10'h00f;
  localparam logic [9:0] REG_ECC_UNCORRECTABLE = 10'h010;
  localparam logic [9:0] REG_FREE_COUNT        = 10'h011;
  localparam logic [9:0] REG_QUEUED_TOTAL      = 10'h012;

  // Event kinds, one bit each
  localparam int KIND_ECC_CORRECTED     = 0;
  localparam int KIND_ECC_UNCORRECTABLE = 1;
  localparam int KIND_CRC_ERROR         = 2;
  localparam int KIND_LOCK_LOSS         = 3;

  // Request toggle
  logic req_sync;
  logic req_seen;
  logic access;
  logic write;
  logic [9:0] reg_index;

  sync_bit u_sync_req (
    .clk (clk), .rst (1'b0), .d (slice_req_tgl), .q (req_sync)
  );

  // Acknowledge one cycle after the access, also in reset, so the toggles stay
  // paired and ctrl_block is never left waiting
  always_ff @(posedge clk) begin
    req_seen      <= req_sync;
    slice_ack_tgl <= req_seen;
  end

  assign access    = !rst && req_sync != req_seen;
  assign write     = access && slice_we;
  assign reg_index = slice_addr[11:2];

  // Configuration registers
  logic [6:0]  wdata_quantum;
  logic [9:0]  wdata_payload;
  logic        quantum_legal;
  logic        payload_legal;

  assign wdata_quantum = slice_wdata[6:0];
  assign wdata_payload = slice_wdata[9:0];
  assign quantum_legal = slice_wdata[31:7] == '0 && wdata_quantum >= 7'd8 && wdata_quantum <= 7'd64;
  assign payload_legal = slice_wdata[31:10] == '0 && wdata_payload >= 10'd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg     <= PORT_CFG_RESET;
      rt_step <= RT_STEP_RESET;
    end else if (write) begin
      case (reg_index)
        REG_PORT_ENABLE:    cfg.enable         <= slice_wdata[0];
        REG_QUANTUM_BYTES:  if (quantum_legal) cfg.quantum_bytes  <= wdata_quantum;
        REG_FRAME_OVERHEAD: cfg.frame_overhead <= slice_wdata[7:0];
        REG_PAYLOAD_QUANTA: if (payload_legal) cfg.payload_quanta <= wdata_payload;
        REG_COMMIT_LEAD:    cfg.commit_lead    <= slice_wdata[POS_W-1:0];
        REG_WINDOW:         cfg.window         <= slice_wdata[POS_W-1:0];
        REG_RT_STEP:        rt_step            <= slice_wdata[RT_STEP_W-1:0];
        default: ;
      endcase
    end
  end

  // Weight table writes
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_wr_en   <= 1'b0;
      weight_wr_llid <= '0;
      weight_wr_data <= '0;
    end else begin
      weight_wr_en <= write && reg_index == REG_WEIGHT_DATA;
      if (write && reg_index == REG_WEIGHT_LLID) weight_wr_llid <= slice_wdata[LLID_W-1:0];
      if (write && reg_index == REG_WEIGHT_DATA) weight_wr_data <= slice_wdata[WEIGHT_W-1:0];
    end
  end

  // Statistics read
  logic              stat_busy;
  logic              stat_outstanding;
  logic              stat_again;
  logic [STAT_W-1:0] stat_value;
  logic              stat_select_write;

  assign stat_select_write = write && reg_index == REG_STAT_SELECT;

  // Send one request pulse per read, and ask again when the selection moved
  // while a read was out, so that only the newest selection is reported
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_rd_req      <= 1'b0;
      stat_rd_counter  <= '0;
      stat_rd_llid     <= '0;
      stat_busy        <= 1'b0;
      stat_outstanding <= 1'b0;
      stat_again       <= 1'b0;
      stat_value       <= '0;
    end else begin
      stat_rd_req <= 1'b0;

      if (stat_select_write) begin
        stat_rd_llid    <= slice_wdata[LLID_W-1:0];
        stat_rd_counter <= slice_wdata[19:16];
        stat_busy       <= 1'b1;
        if (stat_outstanding) begin
          stat_again <= 1'b1;
        end else begin
          stat_rd_req      <= 1'b1;
          stat_outstanding <= 1'b1;
        end
      end

      if (stat_outstanding && stat_rd_ack) begin
        if (stat_again || stat_select_write) begin
          stat_rd_req <= 1'b1;
          stat_again  <= 1'b0;
        end else begin
          stat_value       <= stat_rd_data;
          stat_busy        <= 1'b0;
          stat_outstanding <= 1'b0;
        end
      end
    end
  end

  // Link counters into clk as Gray code
  logic [15:0] crc_gray;
  logic [15:0] lock_gray;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      crc_gray  <= '0;
      lock_gray <= '0;
    end else begin
      crc_gray  <= crc_errors ^ (crc_errors >> 1);
      lock_gray <= lock_losses ^ (lock_losses >> 1);
    end
  end

  logic [1:0][15:0] sync_crc_gray;
  logic [1:0][15:0] sync_lock_gray;

  always_ff @(posedge clk) begin
    sync_crc_gray  <= {sync_crc_gray[0], crc_gray};
    sync_lock_gray <= {sync_lock_gray[0], lock_gray};
  end

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // Log a link event whenever a counter moves
  logic [15:0] crc_gray_seen;
  logic [15:0] lock_gray_seen;
  logic        crc_event;
  logic        lock_event;

  always_ff @(posedge clk) begin
    crc_gray_seen  <= sync_crc_gray[1];
    lock_gray_seen <= sync_lock_gray[1];
  end

  assign crc_event  = !rst && sync_crc_gray[1] != crc_gray_seen;
  assign lock_event = !rst && sync_lock_gray[1] != lock_gray_seen;

  // ECC counters
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrectable_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
    end else begin
      if (ecc_corrected && ecc_corrected_count != 16'hffff) begin
        ecc_corrected_count <= ecc_corrected_count + 16'd1;
      end
      if (ecc_uncorrectable && ecc_uncorrectable_count != 16'hffff) begin
        ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
      end
    end
  end

  // Read registers
  logic [31:0] read_value;

  always_comb begin
    case (reg_index)
      REG_SLICE_ID:          read_value = 32'(PORT);
      REG_PORT_ENABLE:       read_value = {31'd0, cfg.enable};
      REG_QUANTUM_BYTES:     read_value = {25'd0, cfg.quantum_bytes};
      REG_FRAME_OVERHEAD:    read_value = {24'd0, cfg.frame_overhead};
      REG_PAYLOAD_QUANTA:    read_value = {22'd0, cfg.payload_quanta};
      REG_COMMIT_LEAD:       read_value = {8'd0, cfg.commit_lead};
      REG_WINDOW:            read_value = {8'd0, cfg.window};
      REG_RT_STEP:           read_value = {14'd0, rt_step};
      REG_STAT_SELECT:       read_value = {stat_busy, 11'd0, stat_rd_counter, 6'd0, stat_rd_llid};
      REG_STAT_VALUE:        read_value = stat_value;
      REG_LINK_STATUS:       read_value = {29'd0, flushing, side_alive, rx_locked};
      REG_CRC_ERRORS:        read_value = {16'd0, gray_to_binary(sync_crc_gray[1])};
      REG_LOCK_LOSSES:       read_value = {16'd0, gray_to_binary(sync_lock_gray[1])};
      REG_ECC_CORRECTED:     read_value = {16'd0, ecc_corrected_count};
      REG_ECC_UNCORRECTABLE: read_value = {16'd0, ecc_uncorrectable_count};
      REG_FREE_COUNT:        read_value = {19'd0, free_count};
      REG_QUEUED_TOTAL:      read_value = {19'd0, queued_total};
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)                    slice_rdata <= '0;
    else if (access && !slice_we) slice_rdata <= read_value;
  end

  // Collect events and send them as one set per handshake
  logic [3:0] event_new;
  logic [3:0] event_pending;
  logic       event_ack_sync;

  typedef enum logic [1:0] {
    EVENT_IDLE,
    EVENT_LOADED,
    EVENT_WAIT
  } event_state_e;

  event_state_e event_state;
  logic [3:0]   event_settle;

  sync_bit u_sync_event_ack (
    .clk (clk), .rst (1'b0), .d (event_ack_tgl), .q (event_ack_sync)
  );

  always_comb begin
    event_new = '0;
    event_new[KIND_ECC_CORRECTED]     = ecc_corrected;
    event_new[KIND_ECC_UNCORRECTABLE] = ecc_uncorrectable;
    event_new[KIND_CRC_ERROR]         = crc_event;
    event_new[KIND_LOCK_LOSS]         = lock_event;
  end

  // Wait after a reset, because ctrl_block may still acknowledge a set sent
  // before it, and that late toggle would pass for the answer to the next set
  always_ff @(posedge clk) begin
    if (rst) begin
      event_tgl     <= 1'b0;
      event_kinds   <= '0;
      event_pending <= '0;
      event_state   <= EVENT_IDLE;
      event_settle  <= '1;
    end else begin
      event_pending <= event_pending | event_new;
      if (event_settle != '0) event_settle <= event_settle - 4'd1;

      case (event_state)
        EVENT_IDLE: begin
          if (event_pending != '0 && event_settle == '0 && event_ack_sync == event_tgl) begin
            event_kinds   <= event_pending;
            event_pending <= event_new;
            event_state   <= EVENT_LOADED;
          end
        end

        EVENT_LOADED: begin
          event_tgl   <= ~event_tgl;
          event_state <= EVENT_WAIT;
        end

        EVENT_WAIT: begin
          if (event_ack_sync == event_tgl) event_state <= EVENT_IDLE;
        end

        default: event_state <= EVENT_IDLE;
      endcase
    end
  end

endmodule
