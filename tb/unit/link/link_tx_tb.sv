// Link transmit testbench
`timescale 1ps/1ps
module link_tx_tb;
  import olt_pkg::*;

  localparam int PERIOD_PS = 6666;

  int          cycles = 60000;
  int unsigned seed   = 1;

  logic       tx_clk = 1'b0, tx_rst = 1'b1, tx_lost = 1'b0;
  record_t    fifo_rd_data;
  logic       fifo_rd_empty, fifo_rd_en;
  logic [3:0] lane_bits [4];

  link_tx dut (.tx_clk, .tx_rst, .tx_lost, .fifo_rd_data, .fifo_rd_empty, .fifo_rd_en, .lane_bits);

  always #(PERIOD_PS / 2) tx_clk = !tx_clk;

  // Record FIFO model, first word falls through
  record_t fifo [$];
  record_t sent [$];
  int      supply_percent = 0;
  longint  cycle = 0;
  int      errors = 0, records_out = 0, idles_out = 0, popped = 0, lost_to_reset = 0;
  bit      in_reset_window = 1'b0;

  initial begin
    fifo_rd_empty = 1'b1;
    fifo_rd_data  = '0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("  cycle %0d: %s", cycle, message);
  endtask

  // Draw an envelope record or a notice
  function automatic record_t draw_record();
    record_t record;
    if ($urandom_range(1, 10) <= 8) begin
      record.hdr     = HDR_DATA;
      record.payload = {10'($urandom()), 1'($urandom()), 14'($urandom()),
                        9'($urandom_range(1, 511)), 4'($urandom_range(1, 15))};
    end else begin
      record.hdr     = HDR_CONTROL;
      record.payload = {2'($urandom_range(1, 2)), 9'($urandom()), 9'($urandom_range(1, 511)), 18'd0};
    end
    return record;
  endfunction

  // Fill and drain the FIFO model
  always @(posedge tx_clk) begin
    cycle++;
    // Pop only while not empty and out of reset, as async_fifo does
    if (fifo_rd_en && !fifo_rd_empty && !tx_rst) begin
      if (fifo.size() == 0) fail("read from an empty FIFO");
      else begin
        sent.push_back(fifo.pop_front());
        popped++;
      end
    end
    if ($urandom_range(1, 100) <= supply_percent && fifo.size() < 256) fifo.push_back(draw_record());

    // Present the head after the clock edge, as the FIFO's registers would
    fifo_rd_empty <= fifo.size() == 0;
    fifo_rd_data  <= fifo.size() == 0 ? '0 : fifo[0];
  end

  // Decode the lanes, trying all three block phases until one frames cleanly
  logic [11:0] lane_word [3][4];
  int          phase_good [3];
  int          framing = -1;
  int          cycle_in_block = 0;
  bit          after_reset = 1'b0;

  always @(posedge tx_clk) begin
    for (int p = 0; p < 3; p++)
      for (int l = 0; l < 4; l++)
        for (int i = 0; i < 4; i++)
          lane_word[p][l] = {lane_word[p][l][10:0], lane_bits[l][i]};

    // Keep the framing found after the first reset, counted from each reset
    // that finds no block in progress, since a block in progress finishes
    // Skip the block that straddles the end of a reset, which carries its zeros
    cycle_in_block = (tx_rst && cycle_in_block == 0) ? 0 : (cycle_in_block + 1) % 3;
    if (tx_rst) after_reset = framing >= 0;
    else begin
      for (int p = 0; p < 3; p++) begin
        if (cycle_in_block != p) continue;
        if (after_reset && p == framing) after_reset = 1'b0;
        else check_block(p, {lane_word[p][3], lane_word[p][2], lane_word[p][1], lane_word[p][0]});
      end
    end
  end

  task automatic check_block(input int p, input logic [47:0] block);
    bit good;
    good = (block[47:46] == HDR_DATA || block[47:46] == HDR_CONTROL) &&
           block[7:0] == crc8_07({24'd0, block[47:8]}, 40);
    if (framing < 0) begin
      phase_good[p] = good ? phase_good[p] + 1 : 0;
      if (phase_good[p] == 4) framing = p;
      return;
    end
    if (p != framing) return;
    if (!good) begin
      fail($sformatf("block %h fails its CRC or header", block));
      return;
    end
    if (block[47:8] == {HDR_CONTROL, 38'd0}) begin
      idles_out++;
      return;
    end
    records_out++;
    if (sent.size() == 0) fail($sformatf("record %h was never read", block[47:8]));
    else begin
      record_t expected;
      int      lost_here;
      lost_here = 0;
      expected  = sent.pop_front();

      // A reset may lose the records already taken from the FIFO, three at most
      while (expected !== block[47:8] && in_reset_window && sent.size() > 0 && lost_here < 3) begin
        lost_to_reset++;
        lost_here++;
        expected = sent.pop_front();
      end
      if (expected !== block[47:8]) fail($sformatf("record %h, expected %h", block[47:8], expected));
    end
    in_reset_window = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("link_tx_tb: %0d cycles, seed %0d", cycles, seed);

    repeat (10) @(posedge tx_clk);
    tx_rst <= 1'b0;
    wait (framing >= 0);
    $display("link_tx_tb: lanes framed on idle blocks at phase %0d", framing);

    // Full supply measures the peak record rate
    supply_percent = 100;
    repeat (200) @(posedge tx_clk);
    begin
      int start_records;
      start_records = records_out;
      repeat (3000) @(posedge tx_clk);
      $display("link_tx_tb: %0d records in 3000 cycles at full supply (%0.2f M records/s)",
               records_out - start_records, (records_out - start_records) * 150.0 / 3000.0);
      if (records_out - start_records < 999) fail("record rate below one per three cycles");
    end

    // Random supply, empty spells and resets
    for (int done = 0; done < cycles; ) begin
      int length;
      length = $urandom_range(100, 3000);
      case ($urandom_range(0, 5))
        0: supply_percent = 0;
        1: supply_percent = 100;
        2: begin
          tx_rst <= 1'b1;
          in_reset_window = 1'b1;
          repeat ($urandom_range(1, 12)) @(posedge tx_clk);
          tx_rst <= 1'b0;
        end
        default: supply_percent = $urandom_range(5, 60);
      endcase
      repeat (length) @(posedge tx_clk);
      done += length;
      $display("  cycle %0d: %0d records and %0d idle blocks out, %0d errors", cycle, records_out, idles_out, errors);
    end

    // Drain
    supply_percent = 0;
    repeat (2000) @(posedge tx_clk);
    if (sent.size() != 0) fail($sformatf("%0d records read but never sent", sent.size()));
    if (framing < 0) fail("the lanes never framed");
    if (idles_out == 0) fail("no idle block was sent");

    $display("link_tx_tb: %0d records, %0d idle blocks, %0d records lost to resets", records_out, idles_out, lost_to_reset);
    if (errors == 0) $display("PASS link_tx_tb");
    else             $display("FAIL link_tx_tb: %0d errors", errors);
    $finish;
  end

endmodule
