// Shared types and sizes
package olt_pkg;

  // Sizes
  localparam int NUM_PORTS  = 4;
  localparam int LLID_W     = 10;
  localparam int NUM_LLID   = 1 << LLID_W;
  localparam int NODE_W     = 12;
  localparam int NUM_NODES  = 1 << NODE_W;
  localparam int LEN_W      = 11;
  localparam int FLAG_W     = 2;
  localparam int SEQ_W      = 9;
  localparam int QNT_W      = 10;
  localparam int CNT_W      = 13;
  localparam int POS_W      = 24;
  localparam int START_W    = 14;
  localparam int ENV_LEN_W  = 9;
  localparam int ENV_CNT_W  = 4;
  localparam int DEFICIT_W  = 16;
  localparam int WEIGHT_W   = 16;
  localparam int STAT_W     = 32;

  // Envelope limits
  localparam int ENV_MAX_QUANTA = (1 << ENV_LEN_W) - 1;
  localparam int ENV_MAX_FRAMES = (1 << ENV_CNT_W) - 1;

  // SECDED parity width for a data width
  function automatic int secded_parity(input int data_w);
    int r;
    r = 1;
    while ((1 << r) < data_w + r + 1) r++;
    return r + 1;
  endfunction

  // SECDED codeword position of a data bit, skipping the check positions
  function automatic int secded_position(input int index);
    int position;
    position = 2;
    for (int j = 0; j <= index; j++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
    end
    return position;
  endfunction

  // Descriptor as carried on the link and in the descriptor FIFO
  typedef struct packed {
    logic [LLID_W-1:0] llid;
    logic [LEN_W-1:0]  length;
    logic [FLAG_W-1:0] flags;
    logic [SEQ_W-1:0]  seq;
  } desc_t;

  // Descriptor FIFO entry kinds
  typedef enum logic [1:0] {
    RXE_DESC   = 2'd0,
    RXE_LOSS   = 2'd1,
    RXE_RESYNC = 2'd2
  } rx_kind_e;

  typedef struct packed {
    rx_kind_e    kind;
    logic [1:0]  spare;
    logic [31:0] data;
  } rx_entry_t;

  // Causes of a descriptor dropped at enqueue
  typedef enum logic [1:0] {
    DROP_POOL  = 2'd0,
    DROP_ZERO  = 2'd1,
    DROP_FLUSH = 2'd2
  } drop_cause_e;

  // Link block headers
  localparam logic [1:0] HDR_DATA    = 2'b01;
  localparam logic [1:0] HDR_CONTROL = 2'b10;

  // Record link control subtypes
  localparam logic [1:0] CTL_IDLE  = 2'd0;
  localparam logic [1:0] CTL_DROP  = 2'd1;
  localparam logic [1:0] CTL_FLUSH = 2'd2;

  typedef struct packed {
    logic [LLID_W-1:0]    llid;
    logic                 channel;
    logic [START_W-1:0]   start;
    logic [ENV_LEN_W-1:0] length;
    logic [ENV_CNT_W-1:0] count;
  } envelope_t;

  typedef struct packed {
    logic [1:0]       sub;
    logic [SEQ_W-1:0] seq;
    logic [SEQ_W-1:0] count;
    logic [17:0]      zero;
  } control_t;

  // Record FIFO entry: header and 38-bit payload
  typedef struct packed {
    logic [1:0]  hdr;
    logic [37:0] payload;
  } record_t;

  // Notice from enqueue to the record merge
  typedef struct packed {
    logic [1:0]       sub;
    logic [SEQ_W-1:0] seq;
    logic [SEQ_W-1:0] count;
  } notice_t;

  // Stored descriptor (store node data)
  typedef struct packed {
    logic [LLID_W-1:0] llid;
    logic [LEN_W-1:0]  length;
    logic [FLAG_W-1:0] flags;
    logic [SEQ_W-1:0]  seq;
    logic [QNT_W-1:0]  quanta;
  } node_t;

  // Scheduler offer
  typedef enum logic [1:0] {
    JOIN_NONE   = 2'd0,
    JOIN_FIRST  = 2'd1,
    JOIN_REJOIN = 2'd2,
    JOIN_RELEASE = 2'd3
  } join_kind_e;

  typedef struct packed {
    logic [LLID_W-1:0] llid;
    join_kind_e        join_kind;
    logic [QNT_W-1:0]  quanta;
    logic [NODE_W-1:0] node;
  } ring_entry_t;

  // Ring entry with the parity of the round that its deficit belongs to, and
  // whether the LLID had a weight of 2 or less when it last rotated
  typedef struct packed {
    logic        round;
    logic        short_visit;
    ring_entry_t entry;
  } ring_place_t;

  typedef enum logic [2:0] {
    OUT_NONE    = 3'd0,
    OUT_STAY    = 3'd1,
    OUT_SPENT   = 3'd2,
    OUT_DRAINED = 3'd3,
    OUT_PARKED  = 3'd4
  } outcome_e;

  // Grant stream to the packers, one per channel
  typedef struct packed {
    logic              valid;
    logic [LLID_W-1:0] llid;
    logic [QNT_W-1:0]  quanta;
    logic [POS_W-1:0]  start;
  } grant_t;

  typedef struct packed {
    logic              valid;
    logic [QNT_W-1:0]  quanta;
    logic [POS_W-1:0]  start;
  } fill_t;

  // ECC event of one protected table, with the word's address
  typedef enum logic [2:0] {
    ECC_STORE_DESC = 3'd0,
    ECC_STORE_LINK = 3'd1,
    ECC_ENQ_MAIN   = 3'd2,
    ECC_ENQ_COPY   = 3'd3,
    ECC_SHADOW     = 3'd4,
    ECC_DEQUEUE    = 3'd5,
    ECC_BUCKET     = 3'd6,
    ECC_CALENDAR   = 3'd7
  } ecc_table_e;

  localparam int ECC_TABLES = 8;

  typedef struct packed {
    logic              corrected;
    logic              uncorrectable;
    logic              scrub;
    logic [NODE_W-1:0] address;
  } ecc_report_t;

  // Port configuration, held in the slice's own domain
  typedef struct packed {
    logic [6:0]           quantum_bytes;
    logic [7:0]           frame_overhead;
    logic [9:0]           payload_quanta;
    logic [POS_W-1:0]     commit_lead;
    logic [POS_W-1:0]     window;
    logic                 enable;
  } port_cfg_t;

  // Reset values in field order
  localparam port_cfg_t PORT_CFG_RESET = {
    7'd8,     // quantum_bytes
    8'd20,    // frame_overhead
    10'd228,  // payload_quanta
    24'd1024, // commit_lead
    24'd1024, // window
    1'b1      // enable
  };

  // Peak-rate profiles
  localparam int PROFILE_W    = 6;
  localparam int NUM_PROFILES = 1 << PROFILE_W;
  localparam int RATE_W       = 21;
  localparam int BURST_W      = 16;
  localparam int EXPONENT_W   = 5;
  localparam int MANTISSA_W   = 12;
  localparam int TICK_W       = 17;

  typedef struct packed {
    logic [RATE_W-1:0]     rate;
    logic [EXPONENT_W-1:0] exponent;
    logic [MANTISSA_W-1:0] mantissa;
    logic [BURST_W-1:0]    burst;
  } profile_t;

  // Every profile but 0 shapes nothing after power-on
  // The value is given in field order, because Icarus rejects a named
  // pattern for a package parameter.
  localparam profile_t PROFILE_RESET = {
    21'd1048576, // rate
    5'd21,       // exponent
    12'd2048,    // mantissa
    16'd32768    // burst
  };

  // Weight table word: weight XOR 2, profile index, two interleaved parity bits
  localparam int WEIGHT_VALUE_W = 10;

  typedef struct packed {
    logic                      parity_odd;
    logic                      parity_even;
    logic [PROFILE_W-1:0]      index;
    logic [WEIGHT_VALUE_W-1:0] weight;
  } weight_word_t;

  function automatic logic [1:0] index_parity(input logic [PROFILE_W-1:0] index);
    return {index[1] ^ index[3] ^ index[5], index[0] ^ index[2] ^ index[4]};
  endfunction

  localparam int RT_STEP_W = 18;
  localparam logic [RT_STEP_W-1:0] RT_STEP_RESET = 18'd170667;
  localparam logic [WEIGHT_W-1:0]  WEIGHT_RESET  = 16'd2;

  // CRC-16/CCITT, MSB first, over any width
  function automatic logic [15:0] crc16_ccitt(input logic [15:0] init,
                                              input logic [63:0] bits,
                                              input int width);
    logic [15:0] crc;
    logic feedback;
    crc = init;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CRC-8 (polynomial 0x07), MSB first
  function automatic logic [7:0] crc8_07(input logic [63:0] bits,
                                         input int width);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

endpackage
