// Envelope record receiver
`timescale 1ps/1fs
module record_rx #(
  parameter int PORT = 0
) (
  input  logic       fclk,
  input  logic [3:0] lanes
);
  import tb_pkg::*;

  localparam int HUNT    = 0;
  localparam int CONFIRM = 1;
  localparam int LOCKED  = 2;

  int          state = HUNT;
  logic [11:0] shift [4];
  longint      bit_count = 0;
  int          phase = 0;
  int          good_run = 0;
  int          bad_run = 0;
  logic [47:0] held_blocks [$];

  initial begin
    for (int l = 0; l < 4; l++) shift[l] = '0;
    rx_count[PORT] = '{default: 0};
  end

  function automatic bit block_good(input logic [47:0] block);
    return (block[47:46] == 2'b01 || block[47:46] == 2'b10)
           && crc8(block[47:8]) == block[7:0];
  endfunction

  task automatic complain(input string text);
    if (rx_count[PORT].link_errors + rx_count[PORT].format_errors <= 10)
      $display("TB ERROR port %0d at %t: %s", PORT, $realtime, text);
  endtask

  // Decode a block and hand it to the reference model
  task automatic decode(input logic [47:0] block);
    longint t_ps;
    t_ps = longint'($realtime - BIT_PS / 2.0);
    if (block[47:46] == 2'b01) begin
      ref_realtime(PORT, mac_time_x65536(PORT / 2));
      ref_record(PORT, int'(block[45:36]), int'(block[35]), int'(block[34:21]),
                 int'(block[20:12]), int'(block[11:8]), t_ps);
      rx_count[PORT].records++;
      rx_count[PORT].last_record_ps = t_ps;
      record_quanta[PORT][block[45:36]] += longint'(block[20:12]);
      record_frames[PORT][block[45:36]] += longint'(block[11:8]);
    end else if (block[45:44] == 2'b00) begin
      if (block[43:8] != '0) begin
        rx_count[PORT].format_errors++;
        complain($sformatf("idle control block with nonzero fields %h", block));
      end
      rx_count[PORT].idles++;
    end else begin
      if (block[25:8] != '0) begin
        rx_count[PORT].format_errors++;
        complain($sformatf("notice with nonzero spare field %h", block));
      end
      ref_notice(PORT, int'(block[45:44]), int'(block[43:35]), int'(block[34:26]), t_ps);
      rx_count[PORT].notices++;
      if (block[45:44] == 2'd2) begin
        rx_count[PORT].flushes++;
        rx_count[PORT].last_flush_ps = t_ps;
      end
    end
  endtask

  // Hunt for a good block, confirm four in a row, then decode
  task automatic take_bits(input logic [3:0] bits);
    logic [47:0] block;
    bit          boundary;
    for (int l = 0; l < 4; l++) shift[l] = {shift[l][10:0], bits[l]};
    bit_count++;
    block = {shift[3], shift[2], shift[1], shift[0]};
    boundary = int'(bit_count % 12) == phase;

    case (state)
      HUNT: begin
        if (block_good(block)) begin
          phase = int'(bit_count % 12);
          good_run = 1;
          held_blocks = {block};
          state = CONFIRM;
        end
      end
      CONFIRM: begin
        if (boundary) begin
          if (block_good(block)) begin
            held_blocks.push_back(block);
            good_run++;
            if (good_run >= 4) begin
              state = LOCKED;
              rx_count[PORT].locked = 1'b1;
              rx_count[PORT].locks++;
              bad_run = 0;
              while (held_blocks.size() > 0) decode(held_blocks.pop_front());
            end
          end else begin
            state = HUNT;
            held_blocks.delete();
          end
        end
      end
      default: begin
        if (boundary) begin
          if (block_good(block)) begin
            bad_run = 0;
            decode(block);
          end else begin
            bad_run++;
            if (!expect_link_errors[PORT]) begin
              rx_count[PORT].link_errors++;
              complain($sformatf("bad record block %h", block));
            end
            if (bad_run >= 4) begin
              state = HUNT;
              rx_count[PORT].locked = 1'b0;
              rx_count[PORT].lock_losses++;
            end
          end
        end
      end
    endcase
  endtask

  // Sample each lane half a bit after every edge of the edge-aligned clock
  always @(posedge fclk or negedge fclk) begin
    #(BIT_PS / 2.0);
    take_bits(lanes);
  end

endmodule
