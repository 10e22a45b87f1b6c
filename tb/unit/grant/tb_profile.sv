// Profile registers, divider and table
module tb_profile;
  import olt_pkg::*;

  localparam logic [11:0] ADDR_PROFILE_SELECT = 12'h060;
  localparam logic [11:0] ADDR_PROFILE_RATE   = 12'h064;
  localparam logic [11:0] ADDR_PROFILE_BURST  = 12'h068;
  localparam logic [11:0] ADDR_PROFILE_RECIP  = 12'h06C;
  localparam logic [11:0] ADDR_SHAPE_STATUS   = 12'h090;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        req_tgl = 1'b0;
  logic        we = 1'b0;
  logic [11:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack_tgl;
  logic [31:0] rdata;

  logic                 rate_wr;
  logic                 burst_wr;
  logic [PROFILE_W-1:0] wr_index;
  profile_t             wr_data;
  logic                 view_req;
  logic [PROFILE_W-1:0] view_index;
  logic                 view_taken = 1'b0;
  profile_t             view = '0;
  profile_t             table_rd;

  slice_regs u_regs (
    .clk (clk), .rst (rst), .rx_clk (clk), .rx_rst (rst),
    .slice_req_tgl (req_tgl), .slice_we (we), .slice_addr (addr), .slice_wdata (wdata),
    .slice_ack_tgl (ack_tgl), .slice_rdata (rdata),
    .cfg (), .rt_step (),
    .weight_wr_en (), .weight_wr_llid (), .weight_wr_data (),
    .profile_rate_wr (rate_wr), .profile_burst_wr (burst_wr), .profile_wr_index (wr_index),
    .profile_wr_data (wr_data), .view_req (view_req), .view_index (view_index),
    .view_taken (view_taken), .view (view),
    .index_wr_en (), .index_wr_llid (), .index_wr_data (),
    .index_error (1'b0), .index_error_llid ('0), .late_restamp (1'b0),
    .park_event (1'b0), .release_event (1'b0), .calendar_count ('0), .calendar_draining (1'b0),
    .readback_start (), .readback_llid (), .readback_done (1'b0), .readback_done_llid ('0),
    .readback_index ('0), .readback_index_bad (1'b0), .readback_level ('0), .readback_stamp ('0),
    .readback_parked (1'b0), .readback_full (1'b0),
    .stat_rd_req (), .stat_rd_counter (), .stat_rd_llid (), .stat_rd_ack (1'b0),
    .stat_rd_data ('0),
    .rx_locked (1'b1), .side_alive (1'b1), .flushing (1'b0), .free_count ('0),
    .queued_total ('0), .ecc_reports ('{default: '0}),
    .scrub_enable (), .scrub_interval (), .scrub_passes ('0),
    .crc_errors ('0), .lock_losses ('0),
    .event_tgl (), .event_kinds (), .event_ecc (), .event_ack_tgl (1'b0)
  );

  profile_table u_table (
    .clk (clk), .rate_wr_en (rate_wr), .burst_wr_en (burst_wr), .wr_index (wr_index),
    .wr_data (wr_data), .rd_index (view_index), .rd_data (table_rd)
  );

  // Serve the view as the grant pipeline does, after a random wait of at
  // most 16 cycles
  int view_wait = 0;

  always @(posedge clk) begin
    view_taken <= 1'b0;
    if (view_req) view_wait++;
    if (view_req && ($urandom_range(7) == 0 || view_wait > 16)) begin
      view       <= table_rd;
      view_taken <= 1'b1;
      view_wait  = 0;
    end
  end

  int errors = 0;
  bit corrupt = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %s", text);
  endtask

  // Register access through the toggle handshake
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    @(posedge clk);
    we      <= write;
    addr    <= address;
    wdata   <= data;
    req_tgl <= ~req_tgl;
    @(posedge clk);
    while (ack_tgl != req_tgl) @(posedge clk);
    result = rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, data, data);
  endtask

  // Reference reciprocal
  function automatic logic [16:0] reciprocal(input longint rate);
    int     length;
    longint mantissa;
    length = 0;
    while ((longint'(1) << length) <= rate) length++;
    mantissa = ((longint'(1) << (length + 10)) + rate - 1) / rate;
    if (corrupt) mantissa = (longint'(1) << (length + 10)) / rate;
    return {5'(length), 12'(mantissa)};
  endfunction

  profile_t model [NUM_PROFILES];
  int       write_cycle;
  int       cycle = 0;
  int       land_cycle = -1;

  // Count from the cycle the write reaches the slice
  always @(posedge clk) begin
    cycle++;
    if (rate_wr || burst_wr) land_cycle = cycle;
    if (u_regs.write && (u_regs.reg_index == 10'h019 || u_regs.reg_index == 10'h01a))
      write_cycle = cycle;
  end

  // Write one field, then check the landing, the table and the read-back
  task automatic write_profile(input int profile, input bit rate_field, input longint value,
                               input bit legal);
    logic [31:0] data;
    profile_t    entry;

    reg_write(ADDR_PROFILE_SELECT, 32'(profile));
    land_cycle = -1;
    reg_write(rate_field ? ADDR_PROFILE_RATE : ADDR_PROFILE_BURST, 32'(value));
    repeat (40) @(posedge clk);
    if (!legal) begin
      if (land_cycle >= 0) fail($sformatf("illegal write of %0d to profile %0d landed", value, profile));
    end else begin
      if (land_cycle < 0) fail($sformatf("write of %0d to profile %0d never landed", value, profile));
      if (rate_field) begin
        model[profile].rate = 21'(value);
        {model[profile].exponent, model[profile].mantissa} = reciprocal(value);
      end else begin
        model[profile].burst = 16'(value);
      end
    end
    entry = u_table.backdoor_read(PROFILE_W'(profile));
    if (entry != model[profile])
      fail($sformatf("profile %0d holds rate %0d L %0d m %0d burst %0d, expected %0d %0d %0d %0d",
                     profile, entry.rate, entry.exponent, entry.mantissa, entry.burst,
                     model[profile].rate, model[profile].exponent, model[profile].mantissa,
                     model[profile].burst));
    reg_read(ADDR_PROFILE_RATE, data);
    if (data != 32'(model[profile].rate))
      fail($sformatf("PROFILE_RATE of profile %0d reads %0d, expected %0d", profile, data,
                     model[profile].rate));
    reg_read(ADDR_PROFILE_RECIP, data);
    if (data != {11'd0, model[profile].exponent, 4'd0, model[profile].mantissa})
      fail($sformatf("PROFILE_RECIP of profile %0d reads %h", profile, data));
    reg_read(ADDR_PROFILE_BURST, data);
    if (data != 32'(model[profile].burst))
      fail($sformatf("PROFILE_BURST of profile %0d reads %0d", profile, data));
  endtask

  int landings = 0;
  int writes = 0;

  // The write enable is high in the 16th cycle counting the access, so the
  // table holds the entry from the 17th on
  always @(posedge clk) begin
    if (rate_wr || burst_wr) begin
      landings++;
      if (cycle - write_cycle != 15)
        fail($sformatf("write landed %0d cycles after its access", cycle - write_cycle + 1));
    end
  end

  initial begin
    longint rates [$];
    logic [31:0] status;

    corrupt = $test$plusargs("corrupt");
    for (int p = 0; p < NUM_PROFILES; p++) model[p] = p == 0 ? '0 : PROFILE_RESET;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);

    // Every bit length, with its neighbours, and random rates
    rates.push_back(1);
    rates.push_back(1048576);
    for (int b = 1; b < 21; b++) begin
      rates.push_back(longint'(1) << b);
      rates.push_back((longint'(1) << b) - 1);
      if (b < 20) rates.push_back((longint'(1) << b) + 1);
    end
    repeat (150) rates.push_back(1 + $urandom_range(1048575));

    $display("profile: writing %0d rates", rates.size());
    foreach (rates[i]) begin
      write_profile(1 + $urandom_range(62), 1'b1, rates[i], 1'b1);
      writes++;
    end

    $display("profile: writing bursts and illegal values");
    repeat (20) begin
      write_profile(1 + $urandom_range(62), 1'b0, 1 + $urandom_range(32767), 1'b1);
      writes++;
    end
    write_profile(5, 1'b0, 32768, 1'b1);
    write_profile(6, 1'b0, 0, 1'b0);
    write_profile(6, 1'b0, 32769, 1'b0);
    write_profile(7, 1'b1, 0, 1'b0);
    write_profile(7, 1'b1, 1048577, 1'b0);
    write_profile(0, 1'b1, 1000, 1'b0);
    write_profile(0, 1'b0, 1000, 1'b0);
    writes += 1;

    // The divider shows busy while a write waits
    reg_write(ADDR_PROFILE_SELECT, 32'd9);
    reg_write(ADDR_PROFILE_RATE, 32'd12345);
    reg_read(ADDR_SHAPE_STATUS, status);
    if (!status[17]) fail("SHAPE_STATUS bit 17 clear while a rate write waits");
    repeat (40) @(posedge clk);
    reg_read(ADDR_SHAPE_STATUS, status);
    if (status[17]) fail("SHAPE_STATUS bit 17 set after the write landed");
    writes++;

    $display("profile: %0d writes landed of %0d legal", landings, writes);
    if (landings != writes) fail("landings and legal writes differ");
    if (errors == 0) $display("PASS profile");
    else             $display("FAIL profile");
    $finish;
  end

endmodule
