// Testbench types and link codes
`timescale 1ps/1fs
package tb_pkg;

  // Link timing
  localparam real BIT_PS      = 1666.6666667;
  localparam real BLOCK_IN_PS = 14.0 * BIT_PS;
  localparam int  RT_STEP     = 170667;

  // Register defaults the reference model is told about
  localparam int PAYLOAD_QUANTA = 228;
  localparam int QUANTUM_BYTES  = 8;
  localparam int FRAME_OVERHEAD = 20;
  localparam int WINDOW_QUANTA  = 1024;
  localparam int COMMIT_LEAD    = 1024;
  // The MAC commits envelopes 1 us ahead, 390 quanta of 2.56 ns
  localparam int MAC_LEAD       = 390;
  localparam int POOL_NODES     = 4096;

  // Joiner pattern: each run of 26 frames opens with four for one short-lived pair
  localparam int JOINER_RUN     = 26;
  localparam int JOINER_LEAD    = 4;

  // Reference model
  import "DPI-C" function void ref_init(input int ports, input int payload_quanta,
                                        input int quantum_bytes, input int frame_overhead,
                                        input int window, input int commit_lead);
  import "DPI-C" function void ref_desc_sent(input int port, input int seq, input int llid,
                                             input int length, input int flags,
                                             input int is_idle, input longint t_ps);
  import "DPI-C" function void ref_desc_corrupted(input int port, input int seq);
  import "DPI-C" function void ref_realtime(input int port, input longint rt_quanta_x65536);
  import "DPI-C" function void ref_rebase(input int port);
  import "DPI-C" function void ref_link_event(input int port, input int down, input longint t_ps);
  import "DPI-C" function void ref_counters_reset(input int port, input int open,
                                                  input longint t_ps);
  import "DPI-C" function void ref_fifo_write(input int port, input int address, input int kind,
                                              input int data);
  import "DPI-C" function void ref_fifo_read(input int port, input int address);
  import "DPI-C" function void ref_record(input int port, input int llid, input int channel,
                                          input int start, input int length, input int count,
                                          input longint t_ps);
  import "DPI-C" function void ref_notice(input int port, input int sub, input int seq,
                                          input int count, input longint t_ps);
  import "DPI-C" function void ref_set_tolerance(input int quanta);
  import "DPI-C" function void ref_set_mac_lead(input int quanta);
  import "DPI-C" function int ref_check_final(input int port);
  import "DPI-C" function int ref_errors();
  import "DPI-C" function int ref_pending(input int port);
  import "DPI-C" function longint ref_stat(input int port, input int which);
  import "DPI-C" function int ref_llid_sent(input int port, input int llid);
  import "DPI-C" function void ref_llid_range(input int port, input int llid, input int counter,
                                              output longint low, output longint high);
  import "DPI-C" function void ref_shape_profile(input int port, input int profile, input int rate,
                                                 input int burst, input longint rt_quanta);
  import "DPI-C" function void ref_shape_index(input int port, input int llid, input int profile,
                                               input longint rt_quanta);
  import "DPI-C" function void ref_shape_grant(input int port, input int channel, input int llid,
                                               input int quanta, input longint rt_quanta);
  import "DPI-C" function void ref_shape_flush(input int port, input longint rt_quanta);
  import "DPI-C" function int ref_shape_rate(input int port, input int profile);
  import "DPI-C" function int ref_shape_burst(input int port, input int profile);
  import "DPI-C" function int ref_shape_recip(input int port, input int profile);
  import "DPI-C" function int ref_shape_index_of(input int port, input int llid);
  import "DPI-C" function void ref_shape_level_range(input int port, input int llid,
                                                     input longint rt_quanta, output longint low,
                                                     output longint high);
  import "DPI-C" function longint ref_shape_grants(input int port);

  // Statistic selectors of ref_stat
  localparam int STAT_SENT          = 0;
  localparam int STAT_DELIVERED     = 1;
  localparam int STAT_DROPPED       = 2;
  localparam int STAT_RECORDS       = 4;
  localparam int STAT_NOTICES       = 5;
  localparam int STAT_MAX_LATENCY   = 6;
  localparam int STAT_MIN_MARGIN    = 7;
  localparam int STAT_CORRUPTED     = 9;
  localparam int STAT_DROP_NOTICES  = 10;
  localparam int STAT_FLUSH_NOTICES = 11;
  localparam int STAT_MAX_AHEAD     = 13;
  localparam int STAT_AMBIGUOUS     = 15;
  localparam int STAT_NOTICE_AGE    = 16;
  localparam int STAT_NOTICE_SENDS  = 17;
  localparam int STAT_LAST_MARGIN   = 18;

  // Per-LLID counter selectors of ref_llid_range
  localparam int LLID_ENQUEUED    = 0;
  localparam int LLID_GRANTED     = 1;
  localparam int LLID_DROPPED     = 2;
  localparam int LLID_QUANTA      = 3;
  localparam int LLID_DROP_POOL   = 4;
  localparam int LLID_DROP_ZERO   = 5;
  localparam int LLID_DROP_FLUSH  = 6;
  localparam int LLID_DROP_FIFO   = 7;
  localparam int LLID_DROP_SCAN   = 8;

  // CRC-16/CCITT over the block header and descriptor
  function automatic logic [15:0] crc16(input logic [39:0] bits);
    logic [15:0] crc;
    crc = 16'hffff;
    for (int i = 39; i >= 0; i--) begin
      if (crc[15] ^ bits[i]) crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // CRC-8 over the record header and payload
  function automatic logic [7:0] crc8(input logic [39:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 39; i >= 0; i--) begin
      if (crc[7] ^ bits[i]) crc = {crc[6:0], 1'b0} ^ 8'h07;
      else crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  typedef struct {
    int llid;
    int length;
  } frame_t;

  // Traffic profile and error injection of one port
  typedef struct {
    bit     enable;
    real    rate_mps;
    int     burst_cap;
    int     llid_base;
    int     llid_count;
    bit     llid_random;
    real    first_share;
    int     joiner_base;
    int     joiner_pairs;
    int     size_min;
    int     size_max;
    bit     size_pattern;
    longint limit;
    real    send_ns;
    real    stall_ns;
    bit     stalled;
    int     crc_errors;
    int     header_errors;
    int     zero_lengths;
    int     error_spacing;
    int     bad_burst;
    int     slip_lane;
    int     slip_blocks;
  } traffic_t;

  // Transmitter counters of one port
  typedef struct {
    longint data_blocks;
    longint idle_blocks;
    longint damaged;
    longint last_sent_ps;
    longint burst_end_ps;
  } tx_count_t;

  // Receiver counters of one port
  typedef struct {
    bit     locked;
    longint records;
    longint notices;
    longint idles;
    longint link_errors;
    longint format_errors;
    longint locks;
    longint lock_losses;
    longint last_record_ps;
    longint flushes;
    longint last_flush_ps;
  } rx_count_t;

  // Clock settings of one side
  typedef struct {
    real    ppm;
    real    drift_ppm;
    real    drift_period_ps;
    bit     stopped;
    bit     stop_high;
  } side_clock_t;

  // Shared between the bench and the MAC models
  traffic_t    traffic [4];
  frame_t      directed [4][$];
  tx_count_t   tx_count [4];
  rx_count_t   rx_count [4];
  bit          expect_link_errors [4];
  side_clock_t side_clock [2];
  longint      record_quanta [4][1024];
  longint      record_frames [4][1024];
  longint      side_edges [2];
  longint      rt_offset [2];
  int          seed = 1;

  // MAC real time of a side on the FPGA's position scale, in quanta x 65536
  function automatic longint mac_time_x65536(input int side);
    return side_edges[side] * RT_STEP / 2 + rt_offset[side];
  endfunction

  function automatic traffic_t quiet_traffic();
    traffic_t profile;
    profile.enable = 1'b0;
    profile.rate_mps = 0.0;
    profile.burst_cap = 1;
    profile.llid_base = 0;
    profile.llid_count = 1;
    profile.llid_random = 1'b0;
    profile.first_share = 0.0;
    profile.joiner_base = 0;
    profile.joiner_pairs = 0;
    profile.size_min = 64;
    profile.size_max = 64;
    profile.size_pattern = 1'b0;
    profile.limit = -1;
    profile.send_ns = 0.0;
    profile.stall_ns = 0.0;
    profile.stalled = 1'b0;
    profile.crc_errors = 0;
    profile.header_errors = 0;
    profile.zero_lengths = 0;
    profile.error_spacing = 16;
    profile.bad_burst = 0;
    profile.slip_lane = 0;
    profile.slip_blocks = 0;
    return profile;
  endfunction

endpackage
