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

  // Profile table writes and the host view of one profile
  output logic                 profile_rate_wr,
  output logic                 profile_burst_wr,
  output logic [PROFILE_W-1:0] profile_wr_index,
  output profile_t             profile_wr_data,
  output logic                 view_req,
  output logic [PROFILE_W-1:0] view_index,
  input  logic                 view_taken,
  input  profile_t             view,

  // Profile index writes and failed index checks
  output logic                 index_wr_en,
  output logic [LLID_W-1:0]    index_wr_llid,
  output logic [PROFILE_W-1:0] index_wr_data,
  input  logic                 index_error,
  input  logic [LLID_W-1:0]    index_error_llid,
  input  logic                 late_restamp,
  input  logic                 park_event,
  input  logic                 release_event,
  input  logic [LLID_W:0]      calendar_count,
  input  logic                 calendar_draining,

  // LLID read-back
  output logic                 readback_start,
  output logic [LLID_W-1:0]    readback_llid,
  input  logic                 readback_done,
  input  logic [LLID_W-1:0]    readback_done_llid,
  input  logic [PROFILE_W-1:0] readback_index,
  input  logic                 readback_index_bad,
  input  logic [28:0]          readback_level,
  input  logic [9:0]           readback_stamp,
  input  logic                 readback_parked,
  input  logic                 readback_full,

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
  input  ecc_report_t          ecc_reports [ECC_TABLES],

  // Scrub
  output logic                 scrub_enable,
  output logic [15:0]          scrub_interval,
  input  logic [31:0]          scrub_passes,

  // Link counters, rx_clk domain
  input  logic [15:0]          crc_errors,
  input  logic [15:0]          lock_losses,

  // Error events to ctrl_block
  output logic                 event_tgl,
  output logic [3:0]           event_kinds,
  output logic [15:0]          event_ecc,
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
  localparam logic [9:0] REG_SCRUB_CONTROL     = 10'h013;
  localparam logic [9:0] REG_SCRUB_INTERVAL    = 10'h014;
  localparam logic [9:0] REG_SCRUB_CORRECTED   = 10'h015;
  localparam logic [9:0] REG_SCRUB_UNCORRECTABLE = 10'h016;
  localparam logic [9:0] REG_SCRUB_PASSES      = 10'h017;
  localparam logic [9:0] REG_PROFILE_SELECT    = 10'h018;
  localparam logic [9:0] REG_PROFILE_RATE      = 10'h019;
  localparam logic [9:0] REG_PROFILE_BURST     = 10'h01a;
  localparam logic [9:0] REG_PROFILE_RECIP     = 10'h01b;
  localparam logic [9:0] REG_LLID_SELECT       = 10'h01c;
  localparam logic [9:0] REG_LLID_PROFILE      = 10'h01d;
  localparam logic [9:0] REG_LLID_BUCKET       = 10'h01e;
  localparam logic [9:0] REG_LLID_STATE        = 10'h01f;
  localparam logic [9:0] REG_PARKS             = 10'h020;
  localparam logic [9:0] REG_RELEASES          = 10'h021;
  localparam logic [9:0] REG_LATE_RESTAMPS     = 10'h022;
  localparam logic [9:0] REG_INDEX_ERRORS      = 10'h023;
  localparam logic [9:0] REG_SHAPE_STATUS      = 10'h024;

  localparam logic [15:0] SCRUB_INTERVAL_RESET = 16'd128;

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

  // Test the ranges bit by bit, because synthesis puts a carry chain under
  // every constant compare
  assign quantum_legal = slice_wdata[31:7] == '0
                         && (wdata_quantum[6] ? wdata_quantum[5:0] == '0 : wdata_quantum[5:3] != '0);
  assign payload_legal = slice_wdata[31:10] == '0 && wdata_payload[9:7] != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg            <= PORT_CFG_RESET;
      rt_step        <= RT_STEP_RESET;
      scrub_enable   <= 1'b1;
      scrub_interval <= SCRUB_INTERVAL_RESET;
    end else if (write) begin
      case (reg_index)
        REG_PORT_ENABLE:    cfg.enable         <= slice_wdata[0];
        REG_QUANTUM_BYTES:  if (quantum_legal) cfg.quantum_bytes  <= wdata_quantum;
        REG_FRAME_OVERHEAD: cfg.frame_overhead <= slice_wdata[7:0];
        REG_PAYLOAD_QUANTA: if (payload_legal) cfg.payload_quanta <= wdata_payload;
        REG_COMMIT_LEAD:    cfg.commit_lead    <= slice_wdata[POS_W-1:0];
        REG_WINDOW:         cfg.window         <= slice_wdata[POS_W-1:0];
        REG_RT_STEP:        rt_step            <= slice_wdata[RT_STEP_W-1:0];
        REG_SCRUB_CONTROL:  scrub_enable       <= slice_wdata[0];
        REG_SCRUB_INTERVAL: scrub_interval     <= slice_wdata[15:0];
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

  // Profile writes
  // A legal rate or burst goes through the reciprocal divider and lands in the
  // table 16 cycles after its write, together with the reciprocal.
  localparam int DIVIDE_CYCLES = 16;
  localparam int REMAINDER_W   = RATE_W + 1;

  logic [PROFILE_W-1:0]   profile_select;
  logic [31:0]            wdata_rate;
  logic [31:0]            wdata_burst;
  logic                   rate_legal;
  logic                   burst_legal;
  logic                   divide_busy;
  logic                   divide_rate;
  logic [4:0]             divide_count;
  logic [REMAINDER_W-1:0] remainder;
  logic [MANTISSA_W-1:0]  quotient;

  assign wdata_rate  = slice_wdata;
  assign wdata_burst = slice_wdata;
  assign rate_legal  = profile_select != '0 && wdata_rate[31:21] == '0
                       && (wdata_rate[20] ? wdata_rate[19:0] == '0 : wdata_rate[19:0] != '0);
  assign burst_legal = profile_select != '0 && wdata_burst[31:16] == '0
                       && (wdata_burst[15] ? wdata_burst[14:0] == '0 : wdata_burst[14:0] != '0);

  // Find the top bit of the rate, which is the first partial remainder
  logic [RATE_W-1:0]     rate_top;
  logic [EXPONENT_W-1:0] rate_length;

  always_comb begin
    logic [RATE_W-1:0] rate;
    logic [RATE_W-1:0] rate_smear;

    rate       = profile_wr_data.rate;
    rate_smear = rate;
    for (int i = 1; i < RATE_W; i *= 2) rate_smear |= rate_smear >> i;
    rate_top    = rate_smear & ~(rate_smear >> 1);
    rate_length = '0;
    for (int i = 0; i < RATE_W; i++) rate_length |= rate_top[i] ? EXPONENT_W'(i + 1) : '0;
  end

  // Divide 2^(L+10) by the rate, one quotient bit a cycle, and round up
  logic [REMAINDER_W-1:0] remainder_less;

  assign remainder_less = remainder - REMAINDER_W'(profile_wr_data.rate);

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_busy      <= 1'b0;
      divide_rate      <= 1'b0;
      divide_count     <= '0;
      profile_select   <= '0;
      profile_rate_wr  <= 1'b0;
      profile_burst_wr <= 1'b0;
    end else begin
      profile_rate_wr  <= 1'b0;
      profile_burst_wr <= 1'b0;
      if (write && reg_index == REG_PROFILE_SELECT) profile_select <= slice_wdata[PROFILE_W-1:0];

      if (divide_busy) begin
        divide_count <= divide_count + 1'b1;
        if (divide_count == 5'd1) begin
          remainder                <= REMAINDER_W'(rate_top);
          profile_wr_data.exponent <= rate_length;
        end else if (divide_count >= 5'd2 && divide_count <= 5'd13) begin
          // Shift after the last step as well, because only the remainder's
          // zero test follows and it stays below twice the rate
          quotient  <= {quotient[MANTISSA_W-2:0], !remainder_less[REMAINDER_W-1]};
          remainder <= remainder_less[REMAINDER_W-1] ? {remainder[REMAINDER_W-2:0], 1'b0}
                                                      : {remainder_less[REMAINDER_W-2:0], 1'b0};
        end else if (divide_count == 5'(DIVIDE_CYCLES - 2)) begin
          profile_wr_data.mantissa <= quotient + MANTISSA_W'(remainder != '0);
          divide_busy      <= 1'b0;
          profile_rate_wr  <= divide_rate;
          profile_burst_wr <= !divide_rate;
        end
      end

      // Start a write, replacing one under way
      if (write && ((reg_index == REG_PROFILE_RATE && rate_legal)
                    || (reg_index == REG_PROFILE_BURST && burst_legal))) begin
        divide_busy      <= 1'b1;
        divide_rate      <= reg_index == REG_PROFILE_RATE;
        divide_count     <= '0;
        profile_wr_index <= profile_select;
        if (reg_index == REG_PROFILE_RATE) profile_wr_data.rate  <= wdata_rate[RATE_W-1:0];
        else                               profile_wr_data.burst <= wdata_burst[BURST_W-1:0];
      end
    end
  end

  // Keep the view of the selected profile current
  // A view read in the cycle of a new selection or a table write, or the
  // cycle before, is asked for again.
  logic view_moved;
  logic view_moved_before;

  assign view_moved = (write && reg_index == REG_PROFILE_SELECT) || profile_rate_wr
                      || profile_burst_wr;
  assign view_index = profile_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      view_req          <= 1'b0;
      view_moved_before <= 1'b0;
    end else begin
      view_moved_before <= view_moved;
      if (view_moved || view_moved_before) view_req <= 1'b1;
      else if (view_taken)                 view_req <= 1'b0;
    end
  end

  // Profile index writes and the LLID selection
  // A new selection starts a read-back, and only the result for the LLID
  // selected last reaches the registers.
  logic [LLID_W-1:0] llid_select;
  logic              readback_busy;
  logic [8:0]        readback_profile;
  logic [31:0]       readback_bucket;
  logic [17:0]       readback_state;

  assign readback_llid = llid_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_start   <= 1'b0;
      readback_busy    <= 1'b0;
      readback_profile <= '0;
      readback_bucket  <= '0;
      readback_state   <= '0;
    end else begin
      readback_start <= write && reg_index == REG_LLID_SELECT;
      if (write && reg_index == REG_LLID_SELECT) begin
        readback_busy <= 1'b1;
      end else if (readback_busy && readback_done && readback_done_llid == llid_select) begin
        readback_busy    <= 1'b0;
        readback_profile <= {readback_index_bad, 2'd0, readback_index};
        readback_bucket  <= 32'($signed(readback_level)) + 32'd1;
        readback_state   <= {readback_full, readback_parked, 6'd0, readback_stamp};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llid_select   <= '0;
      index_wr_en   <= 1'b0;
      index_wr_llid <= '0;
      index_wr_data <= '0;
    end else begin
      if (write && reg_index == REG_LLID_SELECT) llid_select <= slice_wdata[LLID_W-1:0];
      index_wr_en <= write && reg_index == REG_LLID_PROFILE;
      if (write && reg_index == REG_LLID_PROFILE) begin
        index_wr_llid <= llid_select;
        index_wr_data <= slice_wdata[PROFILE_W-1:0];
      end
    end
  end

  // Failed index checks and late restamps, stopping at 65535, and parks and
  // releases, wrapping
  logic [15:0] index_error_count;
  logic [15:0] late_restamp_count;
  logic [31:0] park_count;
  logic [31:0] release_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_error_count  <= '0;
      late_restamp_count <= '0;
      park_count         <= '0;
      release_count      <= '0;
    end else begin
      park_count    <= park_count + 32'(park_event);
      release_count <= release_count + 32'(release_event);
      if (index_error && index_error_count != '1) index_error_count <= index_error_count + 1'b1;
      if (late_restamp && late_restamp_count != '1) late_restamp_count <= late_restamp_count + 1'b1;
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

  // Split the ECC reports into plain vectors
  logic [ECC_TABLES-1:0] report_corrected;
  logic [ECC_TABLES-1:0] report_uncorrectable;
  logic [ECC_TABLES-1:0] report_scrub;
  logic [NODE_W-1:0]     report_address [ECC_TABLES];

  for (genvar t = 0; t < ECC_TABLES; t++) begin : g_report
    ecc_report_t report;

    assign report                  = ecc_reports[t];
    assign report_corrected[t]     = report.corrected;
    assign report_uncorrectable[t] = report.uncorrectable;
    assign report_scrub[t]         = report.scrub;
    assign report_address[t]       = report.address;
  end

  // ECC counters, one count per word and table
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrectable_count;
  logic [15:0] scrub_corrected_count;
  logic [15:0] scrub_uncorrectable_count;
  logic [3:0]  corrected_now;
  logic [3:0]  uncorrectable_now;
  logic [3:0]  scrub_corrected_now;
  logic [3:0]  scrub_uncorrectable_now;

  always_comb begin
    corrected_now           = '0;
    uncorrectable_now       = '0;
    scrub_corrected_now     = '0;
    scrub_uncorrectable_now = '0;
    for (int t = 0; t < ECC_TABLES; t++) begin
      corrected_now           = corrected_now + 4'(report_corrected[t]);
      uncorrectable_now       = uncorrectable_now + 4'(report_uncorrectable[t]);
      scrub_corrected_now     = scrub_corrected_now + 4'(report_corrected[t] && report_scrub[t]);
      scrub_uncorrectable_now = scrub_uncorrectable_now
                                + 4'(report_uncorrectable[t] && report_scrub[t]);
    end
  end

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [3:0] more);
    logic [16:0] sum;
    sum = 17'(count) + 17'(more);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_count       <= '0;
      ecc_uncorrectable_count   <= '0;
      scrub_corrected_count     <= '0;
      scrub_uncorrectable_count <= '0;
    end else begin
      ecc_corrected_count       <= count_up(ecc_corrected_count, corrected_now);
      ecc_uncorrectable_count   <= count_up(ecc_uncorrectable_count, uncorrectable_now);
      scrub_corrected_count     <= count_up(scrub_corrected_count, scrub_corrected_now);
      scrub_uncorrectable_count <= count_up(scrub_uncorrectable_count, scrub_uncorrectable_now);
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
      REG_SCRUB_CONTROL:     read_value = {31'd0, scrub_enable};
      REG_SCRUB_INTERVAL:    read_value = {16'd0, scrub_interval};
      REG_SCRUB_CORRECTED:   read_value = {16'd0, scrub_corrected_count};
      REG_SCRUB_UNCORRECTABLE: read_value = {16'd0, scrub_uncorrectable_count};
      REG_SCRUB_PASSES:      read_value = scrub_passes;
      REG_PROFILE_SELECT:    read_value = {26'd0, profile_select};
      REG_PROFILE_RATE:      read_value = {11'd0, view.rate};
      REG_PROFILE_BURST:     read_value = {16'd0, view.burst};
      REG_PROFILE_RECIP:     read_value = {11'd0, view.exponent, 4'd0, view.mantissa};
      REG_LLID_SELECT:       read_value = {readback_busy, 21'd0, llid_select};
      REG_LLID_PROFILE:      read_value = {23'd0, readback_profile};
      REG_LLID_BUCKET:       read_value = readback_bucket;
      REG_LLID_STATE:        read_value = {14'd0, readback_state};
      REG_PARKS:             read_value = park_count;
      REG_RELEASES:          read_value = release_count;
      REG_LATE_RESTAMPS:     read_value = {16'd0, late_restamp_count};
      REG_INDEX_ERRORS:      read_value = {16'd0, index_error_count};
      REG_SHAPE_STATUS:      read_value = {14'd0, divide_busy, calendar_draining, 5'd0,
                                           calendar_count};
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)                    slice_rdata <= '0;
    else if (access && !slice_we) slice_rdata <= read_value;
  end

  // Queue ECC events with their table and address, one a cycle, preferring
  // an uncorrectable word. Events beyond a full queue, or beside the chosen
  // one, are only counted.
  localparam int ECC_QUEUE_DEPTH = 4;

  typedef struct packed {
    logic              uncorrectable;
    logic              scrub;
    logic [2:0]        table_id;
    logic [NODE_W-1:0] address;
  } ecc_detail_t;

  ecc_detail_t           ecc_ring [ECC_QUEUE_DEPTH];
  logic [1:0]            ecc_first;
  logic [2:0]            ecc_level;
  logic                  ecc_push;
  logic                  ecc_pop;
  ecc_detail_t           ecc_chosen;
  ecc_detail_t           ecc_head;
  logic                  any_uncorrectable;
  logic [ECC_TABLES-1:0] ecc_flags;
  logic [ECC_TABLES-1:0] ecc_lowest;

  assign ecc_head = ecc_ring[ecc_first];

  // Pick the lowest table among the uncorrectable words, or else among the
  // corrected ones
  assign any_uncorrectable = report_uncorrectable != '0;
  assign ecc_flags         = any_uncorrectable ? report_uncorrectable : report_corrected;

  always_comb begin
    ecc_lowest = '0;
    for (int t = ECC_TABLES - 1; t >= 0; t--) if (ecc_flags[t]) ecc_lowest = ECC_TABLES'(1) << t;
  end

  always_comb begin
    ecc_push   = ecc_flags != '0 || index_error;
    ecc_chosen = '0;

    // Select the address by the one-hot table
    for (int t = 0; t < ECC_TABLES; t++) begin
      ecc_chosen.table_id |= ecc_lowest[t] ? 3'(t) : 3'd0;
      ecc_chosen.address  |= ecc_lowest[t] ? report_address[t] : '0;
      ecc_chosen.scrub    |= ecc_lowest[t] && report_scrub[t];
    end
    ecc_chosen.uncorrectable = any_uncorrectable;

    // Log a failed profile index as table 7 with address bit 10 set
    if (index_error && !any_uncorrectable)
      ecc_chosen = {1'b1, 1'b0, 3'd7, NODE_W'({1'b1, index_error_llid})};
  end

  // Keep the queue as a ring, so that a pop moves only the first pointer
  always_ff @(posedge clk) begin
    logic [2:0] kept;

    if (rst) begin
      ecc_first <= '0;
      ecc_level <= '0;
    end else begin
      kept = ecc_level - 3'(ecc_pop);
      if (ecc_pop) ecc_first <= ecc_first + 2'd1;
      if (ecc_push && kept != 3'(ECC_QUEUE_DEPTH)) begin
        ecc_ring[ecc_first + ecc_level[1:0]] <= ecc_chosen;
        ecc_level <= kept + 3'd1;
      end else begin
        ecc_level <= kept;
      end
    end
  end

  // Collect events and send them as one set per handshake. A set carries at
  // most one ECC event, whose table and address travel in event_ecc.
  logic [3:0] event_new;
  logic [3:0] event_pending;
  logic       event_ack_sync;
  logic       event_load;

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
    event_new[KIND_CRC_ERROR] = crc_event;
    event_new[KIND_LOCK_LOSS] = lock_event;
  end

  assign event_load = event_state == EVENT_IDLE && (event_pending != '0 || ecc_level != '0)
                      && event_settle == '0 && event_ack_sync == event_tgl;
  assign ecc_pop    = event_load && ecc_level != '0;

  // Wait after a reset, because ctrl_block may still acknowledge a set sent
  // before it, and that late toggle would pass for the answer to the next set
  always_ff @(posedge clk) begin
    if (rst) begin
      event_tgl     <= 1'b0;
      event_kinds   <= '0;
      event_ecc     <= '0;
      event_pending <= '0;
      event_state   <= EVENT_IDLE;
      event_settle  <= '1;
    end else begin
      event_pending <= event_pending | event_new;
      if (event_settle != '0) event_settle <= event_settle - 4'd1;

      case (event_state)
        EVENT_IDLE: begin
          if (event_load) begin
            event_kinds   <= event_pending;
            event_ecc     <= '0;
            if (ecc_level != '0) begin
              event_kinds[KIND_ECC_CORRECTED]     <= !ecc_head.uncorrectable;
              event_kinds[KIND_ECC_UNCORRECTABLE] <= ecc_head.uncorrectable;
              event_ecc <= {ecc_head.scrub, ecc_head.table_id, ecc_head.address};
            end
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
