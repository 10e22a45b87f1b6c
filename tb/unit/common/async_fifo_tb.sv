// Asynchronous FIFO testbench
`timescale 1ps/1ps
module async_fifo_tb #(
  parameter int ADDR_W = 4
);

  localparam int WIDTH  = 36;
  localparam int DEPTH  = 1 << ADDR_W;
  localparam int SEQ_W  = 20;

  int          wr_half_ps = 3333;
  int          rd_half_ps = 6666;
  longint      run_ps     = 400_000_000;
  int unsigned seed       = 1;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_arst_n = 1'b1, rd_arst_n = 1'b1;
  logic writing = 1'b1;
  logic wr_rst, rd_rst;

  logic              wr_en = 1'b0, rd_en = 1'b0;
  logic [WIDTH-1:0]  wr_data = '0, rd_data;
  logic              wr_full, rd_empty;
  logic [ADDR_W:0]   wr_level, rd_level;

  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(wr_arst_n), .rst(wr_rst));
  reset_sync u_rd_reset (.clk(rd_clk), .arst_n(rd_arst_n), .rst(rd_rst));

  async_fifo #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) dut (
    .wr_clk, .wr_rst, .wr_en, .wr_data, .wr_full, .wr_level,
    .rd_clk, .rd_rst, .rd_en, .rd_data, .rd_empty, .rd_level);

  always #(wr_half_ps) wr_clk = !wr_clk;
  always #(rd_half_ps) rd_clk = !rd_clk;

  // Scoreboard
  logic [WIDTH-1:0] sent_data   [int];
  longint           sent_time   [int];
  bit               popped      [int];
  int               next_seq    = 0;
  int               last_popped = -1;
  longint           wr_hold_rise = -1, rd_hold_rise = -1;
  int               errors = 0, pops = 0, stale_pops_before_hold = 0;
  int               wr_resets = 0, rd_resets = 0, both_resets = 0;
  int               first_writes = 0, first_reads = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("  %0t ps: %s", $time, message);
  endtask

  // Record when each side's hold begins
  always @(posedge dut.wr_hold) wr_hold_rise = $time;
  always @(posedge dut.rd_hold) rd_hold_rise = $time;

  // Traffic phases vary the duty so the FIFO runs both full and empty
  int wr_percent = 50, rd_percent = 50;
  logic wr_rst_seen = 1'b1, rd_rst_seen = 1'b1;
  logic wr_full_seen = 1'b1, rd_empty_seen = 1'b1;
  logic force_first_write = 1'b0, force_first_read = 1'b0;

  initial begin
    forever begin
      #(50_000 + $urandom_range(0, 2_000_000));
      case ($urandom_range(0, 3))
        0: begin wr_percent = 90; rd_percent = 20; end
        1: begin wr_percent = 20; rd_percent = 90; end
        2: begin wr_percent = 100; rd_percent = 100; end
        default: begin wr_percent = $urandom_range(5, 100); rd_percent = $urandom_range(5, 100); end
      endcase
    end
  end

  // Write side: drive and accept
  //
  // A write is taken while wr_level is below DEPTH. wr_full rises one entry
  // early, so a write in the cycle after wr_full was low must be taken.
  logic wr_full_before = 1'b1;
  int   late_writes = 0;

  always @(posedge wr_clk) begin
    if (wr_en && wr_level == (ADDR_W + 1)'(DEPTH) && !wr_full_before && !dut.wr_hold)
      fail("write refused in the cycle after wr_full was low");
    if (wr_en && wr_full && wr_level != (ADDR_W + 1)'(DEPTH)) late_writes++;
    wr_full_before = wr_full;

    if (wr_en && wr_level != (ADDR_W + 1)'(DEPTH)) begin
      sent_data[next_seq] = wr_data;
      sent_time[next_seq] = $time;
      next_seq++;
      if (force_first_write) first_writes++;
    end

    // Write in the first cycle after a reset ends and the first cycle full drops
    force_first_write = (wr_rst_seen && !wr_rst) || (wr_full_seen && !wr_full);
    wr_rst_seen  = wr_rst;
    wr_full_seen = wr_full;

    if (writing && !wr_rst && (force_first_write || $urandom_range(1, 100) <= wr_percent)) begin
      wr_en   <= 1'b1;
      wr_data <= {(WIDTH - SEQ_W)'($urandom()), SEQ_W'(next_seq)};
    end else begin
      wr_en <= 1'b0;
    end
  end

  // Read side: check every pop
  always @(posedge rd_clk) begin
    int seq;
    if (rd_en && !rd_empty) begin
      seq = int'(rd_data[SEQ_W-1:0]);
      pops++;
      if (force_first_read) first_reads++;
      if (!sent_data.exists(seq)) begin
        fail($sformatf("popped seq %0d that was never written", seq));
      end else begin
        if (sent_data[seq] !== rd_data)
          fail($sformatf("seq %0d data %h, expected %h", seq, rd_data, sent_data[seq]));
        if (seq <= last_popped)
          fail($sformatf("seq %0d popped after seq %0d, replayed or out of order", seq, last_popped));

        // Skip only entries that a later reset discarded
        for (int skipped = last_popped + 1; skipped < seq; skipped++)
          if (sent_time[skipped] > wr_hold_rise && sent_time[skipped] > rd_hold_rise)
            fail($sformatf("seq %0d skipped without a reset", skipped));
        if (wr_hold_rise >= sent_time[seq] && rd_hold_rise > sent_time[seq])
          fail($sformatf("seq %0d written before a reset was read after it", seq));
        else if (wr_hold_rise >= sent_time[seq])
          stale_pops_before_hold++;
        popped[seq] = 1'b1;
        last_popped = seq;
      end
    end

    // Read in the first cycle after a reset ends and the first cycle empty drops
    force_first_read = (rd_rst_seen && !rd_rst) || (rd_empty_seen && !rd_empty);
    rd_rst_seen   = rd_rst;
    rd_empty_seen = rd_empty;
    rd_en <= !rd_rst && (force_first_read || $urandom_range(1, 100) <= rd_percent);
  end

  // Flags must agree with levels, and levels stay in range
  always @(posedge wr_clk) begin
    if (wr_full !== (wr_level >= (ADDR_W + 1)'(DEPTH - 1)))
      fail($sformatf("wr_full %b with wr_level %0d", wr_full, wr_level));
    if (wr_level > (ADDR_W + 1)'(DEPTH)) fail($sformatf("wr_level %0d", wr_level));
    if (wr_rst && !wr_full) fail("writer in reset sees space");
  end

  always @(posedge rd_clk) begin
    if (rd_empty !== (rd_level == '0))
      fail($sformatf("rd_empty %b with rd_level %0d", rd_empty, rd_level));
    if (rd_level > (ADDR_W + 1)'(DEPTH)) fail($sformatf("rd_level %0d", rd_level));
    if (rd_rst && !rd_empty) fail("reader in reset sees data");
  end

  // Partner in reset for three of its own cycles must show as empty or full
  logic [2:0] wr_rst_history = '1, rd_rst_history = '1;

  always @(posedge rd_clk) begin
    if (&wr_rst_history && !rd_empty) fail("reader sees data while the writer is in reset");
    wr_rst_history <= {wr_rst_history[1:0], wr_rst};
  end

  always @(posedge wr_clk) begin
    if (&rd_rst_history && !wr_full) fail("writer sees space while the reader is in reset");
    rd_rst_history <= {rd_rst_history[1:0], rd_rst};
  end

  // Reset each side alone, and both together, at random times in traffic
  task automatic pulse_reset(input int which);
    longint width_ps;
    width_ps = $urandom_range(0, 3) == 0 ? longint'($urandom_range(200_000, 2_000_000))
                                        : longint'($urandom_range(1, 30_000));
    case (which)
      0: begin wr_arst_n = 1'b0; #(width_ps); wr_arst_n = 1'b1; wr_resets++; end
      1: begin rd_arst_n = 1'b0; #(width_ps); rd_arst_n = 1'b1; rd_resets++; end
      default: begin
        wr_arst_n = 1'b0;
        #($urandom_range(1, 20_000));
        rd_arst_n = 1'b0;
        #(width_ps);
        rd_arst_n = 1'b1;
        #($urandom_range(1, 20_000));
        wr_arst_n = 1'b1;
        both_resets++;
      end
    endcase
  endtask

  initial begin
    longint start_ps;
    void'($value$plusargs("wr_half_ps=%d", wr_half_ps));
    void'($value$plusargs("rd_half_ps=%d", rd_half_ps));
    void'($value$plusargs("run_ps=%d", run_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("async_fifo_tb: depth %0d, write clock %0d ps, read clock %0d ps, seed %0d, %0d us",
             DEPTH, 2 * wr_half_ps, 2 * rd_half_ps, seed, run_ps / 1_000_000);

    #1;
    wr_arst_n = 1'b0;
    rd_arst_n = 1'b0;
    #(100_001);
    wr_arst_n = 1'b1;
    #(33_333);
    rd_arst_n = 1'b1;

    start_ps = $time;
    while ($time - start_ps < run_ps) begin
      #(longint'($urandom_range(1_000_000, 8_000_000)) + 1);
      pulse_reset($urandom_range(0, 2));
      if ((wr_resets + rd_resets + both_resets) % 10 == 0)
        $display("  %0t ps: %0d pops, %0d writer, %0d reader and %0d joint resets, %0d errors",
                 $time, pops, wr_resets, rd_resets, both_resets, errors);
    end

    // Drain with no further resets
    writing    = 1'b0;
    rd_percent = 100;
    #(200 * 2 * (wr_half_ps + rd_half_ps));
    begin
      int lost_condemned, lost_uncounted;
      lost_condemned = 0;
      lost_uncounted = 0;
      for (int seq = 0; seq < next_seq; seq++) begin
        if (popped.exists(seq)) continue;
        if (wr_hold_rise >= sent_time[seq]) lost_condemned++;
        else begin
          lost_uncounted++;
          if (lost_uncounted <= 5) fail($sformatf("seq %0d written at %0t ps was never read", seq, sent_time[seq]));
        end
      end
      $display("async_fifo_tb: %0d written, %0d read, %0d discarded by resets, %0d lost without a reset",
               next_seq, pops, lost_condemned, lost_uncounted);
      $display("async_fifo_tb: %0d read between a writer reset and the reader's hold", stale_pops_before_hold);
      $display("async_fifo_tb: %0d writes and %0d reads in the first cycle after a reset or flag release",
               first_writes, first_reads);
      $display("async_fifo_tb: %0d writes taken into the spare entry while wr_full was high", late_writes);
      if (wr_resets == 0 || rd_resets == 0 || both_resets == 0 || first_writes == 0 || first_reads == 0
          || late_writes == 0)
        fail("a reset case or a first access was never exercised");
    end

    if (errors == 0) $display("PASS async_fifo_tb");
    else             $display("FAIL async_fifo_tb: %0d errors", errors);
    $finish;
  end

endmodule
