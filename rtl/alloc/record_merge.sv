// Record merge
module record_merge
  import olt_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       flushing,
  input  logic       tx_reset,
  input  logic       pool_fresh,
  input  logic       close_old_valid [2],
  input  envelope_t  close_old [2],
  input  logic       close_new_valid [2],
  input  envelope_t  close_new [2],
  input  logic       notice_valid,
  input  notice_t    notice,
  output logic       notice_ready,
  output logic       rec_wr_en,
  output record_t    rec_wr_data,
  input  logic [8:0] rec_fifo_level,
  input  logic       rec_fifo_full,
  output logic       rec_stall
);

  // Queue of four interleaved banks, so each bank takes at most one write a cycle
  localparam int BANKS       = 4;
  localparam int ROWS        = 16;
  localparam int DEPTH       = BANKS * ROWS;
  localparam int PTR_W       = $clog2(DEPTH);
  localparam int INPUTS      = 4;
  localparam int FIFO_DEPTH  = 256;
  // Stall at 48 entries so a record waits at most about 1 us behind others,
  // which the default commit lead of 1,024 quanta covers with the MAC's 1 us
  localparam int STALL_LEVEL = 48;

  // Stall also on the queue alone, because it drains one entry a cycle while
  // the packers can close two a cycle for as long as the record FIFO has room.
  // Records still arriving after a stall are at most 3 a cycle for 8 cycles
  // plus the two open envelopes, so the queue never holds more than 57.
  localparam int QUEUE_STALL = 32;

  // Inputs in record order
  logic      in_valid [INPUTS];
  envelope_t in_env [INPUTS];
  logic [1:0]       in_bank [INPUTS];
  logic [2:0]       in_count;

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W:0]   queue_count;

  // Count the first cycles of a flush
  // A grant still in flight when the flush starts opens an envelope that
  // closes a cycle later, and its record reaches the merge in the third cycle.
  logic [1:0] flush_age;
  logic       closed;

  always_ff @(posedge clk) begin
    if (rst || !flushing)       flush_age <= '0;
    else if (flush_age != 2'd3) flush_age <= flush_age + 2'd1;
  end

  assign closed = !flushing || flush_age == 2'd3;

  // Discard records from a transmit reset until the packers have closed
  // The records already in the record FIFO are lost with the reset, so the
  // ones behind them must not reach the MAC ahead of the flush notice. A
  // slice with nothing queued since its pool reset does not flush, and has
  // no envelope left to close.
  logic discard_armed;
  logic discard_closed;
  logic discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_armed  <= 1'b0;
      discard_closed <= 1'b0;
    end else if (tx_reset) begin
      discard_armed  <= 1'b1;
      discard_closed <= discard_closed || (flushing && flush_age == 2'd3);
    end else if (discard_closed || (flushing && flush_age == 2'd3) || pool_fresh) begin
      discard_armed  <= 1'b0;
      discard_closed <= 1'b0;
    end
  end

  assign discard = tx_reset || discard_armed;

  always_comb begin
    in_valid = '{close_old_valid[0] && !discard, close_old_valid[1] && !discard,
                 close_new_valid[0] && !discard, close_new_valid[1] && !discard};
    in_env   = '{close_old[0], close_old[1], close_new[0], close_new[1]};

    // Number the valid inputs from the write pointer
    in_count = '0;
    for (int k = 0; k < INPUTS; k++) begin
      in_bank[k] = wr_ptr[1:0] + in_count[1:0];
      if (in_valid[k]) in_count = in_count + 1'b1;
    end
  end

  // Queue banks
  // The records of a cycle take consecutive slots from the write pointer, so
  // a bank's row follows from the pointer alone, one row on where the slots
  // wrap past the last bank.
  logic      bank_we [BANKS];
  logic [$clog2(ROWS)-1:0] bank_row [BANKS];
  envelope_t bank_data [BANKS];
  envelope_t bank_head [BANKS];
  logic [$clog2(ROWS)-1:0] row_now;
  logic [$clog2(ROWS)-1:0] row_after;

  assign row_now   = wr_ptr[PTR_W-1:2];
  assign row_after = row_now + 1'b1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_we[b]   = 1'b0;
      bank_row[b]  = 2'(b) >= wr_ptr[1:0] ? row_now : row_after;
      bank_data[b] = '0;
      for (int k = 0; k < INPUTS; k++) begin
        if (in_valid[k] && in_bank[k] == 2'(b)) begin
          bank_we[b]   = 1'b1;
          bank_data[b] = bank_data[b] | in_env[k];
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    envelope_t memory [ROWS];

    always_ff @(posedge clk) begin
      if (bank_we[b]) memory[bank_row[b]] <= bank_data[b];
    end

    assign bank_head[b] = memory[rd_ptr[PTR_W-1:2]];
  end

  // Notices held ahead of the queue
  // Two slots give enqueue a ready flag from registers, which keeps the
  // record FIFO's full flag off enqueue's head decision.
  notice_t    notice_slot [2];
  logic [1:0] notice_count;
  logic       notice_first;
  logic       notice_held;
  notice_t    notice_data;
  logic       notice_push;
  logic       notice_pop;
  logic       send_notice;
  logic       send_record;
  logic       flush_clear;
  envelope_t  head;

  always_comb begin
    head        = bank_head[rd_ptr[1:0]];
    notice_held = notice_count != '0;
    notice_data = notice_slot[notice_first];
    send_notice = notice_held;
    send_record = !notice_held && queue_count != '0;
    rec_wr_en   = (send_notice || send_record) && !rec_fifo_full && !discard;

    if (send_notice) begin
      rec_wr_data = '{hdr: HDR_CONTROL,
                      payload: control_t'{sub: notice_data.sub, seq: notice_data.seq,
                                          count: notice_data.count, zero: '0}};
    end else begin
      rec_wr_data = '{hdr: HDR_DATA, payload: head};
    end

    // Hold a flush notice until every record closed before it has left the
    // queue, since the MAC reads it as covering all descriptors without one.
    // Hold it through a discard too, so that it is the first block the MAC
    // sees after a transmit reset. Records arriving once the packers have
    // closed belong to later descriptors, so they may follow the notice, and
    // the arrivals of the cycle are left out to keep the packers' closes off
    // enqueue's head decision.
    flush_clear  = queue_count == '0 && closed && !discard;
    notice_ready = notice_count != 2'd2
                   && (!notice_valid || notice.sub != CTL_FLUSH || flush_clear);
    notice_push  = notice_valid && notice_ready;
    notice_pop   = rec_wr_en && send_notice;
  end

  // Take drop notices while discarding too, and drop them, so that enqueue's
  // notice slot keeps moving. The two slots are flip-flops, which take fewer
  // logic sites than a LUT RAM for 20 bits.
  logic notice_free;

  assign notice_free = notice_first ^ notice_count[0];

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      notice_count <= '0;
      notice_first <= 1'b0;
    end else begin
      notice_count <= notice_count + 2'(notice_push) - 2'(notice_pop);
      if (notice_pop) notice_first <= !notice_first;
    end
    if (notice_push && !notice_free) notice_slot[0] <= notice;
    if (notice_push && notice_free)  notice_slot[1] <= notice;
  end

  // Compare with a constant level bit by bit, because synthesis puts a carry
  // chain under every constant compare
  function automatic logic at_least(input logic [10:0] value, input logic [10:0] level);
    logic above;
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = 10; i >= 0; i--) begin
      above = above || (equal && value[i] && !level[i]);
      equal = equal && value[i] == level[i];
    end
    return above || equal;
  endfunction

  // Advance the queue pointers
  logic [PTR_W:0] count_next;
  logic [9:0]     fifo_used;
  logic [10:0]    occupancy;

  always_comb begin
    count_next = queue_count + (PTR_W + 1)'(in_count)
                 - (PTR_W + 1)'(rec_wr_en && send_record);
    fifo_used  = rec_fifo_full ? 10'(FIFO_DEPTH) : 10'(rec_fifo_level);
    occupancy  = 11'(fifo_used) + 11'(count_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      queue_count <= '0;
      rec_stall   <= 1'b0;
    end else if (discard) begin
      rd_ptr      <= wr_ptr;
      queue_count <= '0;
      rec_stall   <= rec_fifo_full;
    end else begin
      wr_ptr      <= wr_ptr + PTR_W'(in_count);
      rd_ptr      <= rd_ptr + PTR_W'(rec_wr_en && send_record);
      queue_count <= count_next;
      rec_stall   <= at_least(occupancy, 11'(STALL_LEVEL))
                     || at_least(11'(count_next), 11'(QUEUE_STALL));
    end
  end

`ifndef SYNTHESIS
  // Check queue bounds
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(queue_count) + 32'(in_count) <= DEPTH)
        else $error("record_merge: queue overflow, %0d queued and %0d arriving",
                    queue_count, in_count);
      assert (in_count <= 3'd3)
        else $error("record_merge: %0d records in one cycle", in_count);
    end
  end
`endif

endmodule
