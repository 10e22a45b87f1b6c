// QSPI register target
module qspi_target (
  input  logic        qspi_rst,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  // Held command, read in ctrl_clk
  output logic        cmd_req_tgl,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,

  // Held response, written in ctrl_clk
  input  logic        resp_ack_tgl,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] OP_READ   = 8'h0B;
  localparam logic [7:0] OP_STATUS = 8'h05;

  // Rising edge on which each phase ends
  localparam logic [5:0] OPCODE_EDGE      = 6'd2;
  localparam logic [5:0] ADDR_EDGE        = 6'd6;
  localparam logic [5:0] WRITE_EDGE       = 6'd14;
  localparam logic [5:0] READ_DUMMY       = 6'd12;
  localparam logic [5:0] READ_LOAD_EDGE   = ADDR_EDGE + READ_DUMMY;
  localparam logic [5:0] STATUS_DUMMY     = 6'd2;
  localparam logic [5:0] STATUS_LOAD_EDGE = OPCODE_EDGE + STATUS_DUMMY;

  // Fixed high nibble of the status byte, so a stuck or floating bus reads wrong
  localparam logic [3:0] STATUS_MARK = 4'b0101;

  logic shift_rst;
  assign shift_rst = qspi_cs_n | qspi_rst;

  // Edge counter and input shift register, cleared while cs_n is high
  logic [5:0]  edge_count;
  logic [5:0]  edge_number;
  logic [27:0] shift_in;
  logic [7:0]  opcode;
  logic [15:0] addr_in;
  logic        read_forwarded;
  logic [39:0] out_shift;
  logic [3:0]  out_left;

  assign edge_number = edge_count + 6'd1;

  // Handshake state, kept across transfers
  logic done_tgl;
  logic [1:0] sync_resp_ack;
  logic ack_seen;
  logic in_step;
  logic busy_drop;
  logic bad_opcode;

  assign ack_seen = sync_resp_ack[1];
  assign in_step  = ack_seen == done_tgl;

  // Decode the current edge
  logic [7:0]  opcode_now;
  logic [15:0] addr_now;
  logic [31:0] data_now;
  logic        opcode_known;
  logic        write_done;
  logic        read_done;
  logic        read_load;
  logic        status_load;

  assign opcode_now   = {shift_in[3:0], qspi_io_in};
  assign addr_now     = {shift_in[11:0], qspi_io_in};
  assign data_now     = {shift_in[27:0], qspi_io_in};
  assign opcode_known = opcode_now == OP_WRITE || opcode_now == OP_READ
                        || opcode_now == OP_STATUS;
  assign write_done   = opcode == OP_WRITE  && edge_number == WRITE_EDGE;
  assign read_done    = opcode == OP_READ   && edge_number == ADDR_EDGE;
  assign read_load    = opcode == OP_READ   && edge_number == READ_LOAD_EDGE;
  assign status_load  = opcode == OP_STATUS && edge_number == STATUS_LOAD_EDGE;

  // Build the status bytes
  logic [7:0] status_byte;
  logic [7:0] read_status;
  logic       read_ready;

  assign read_ready  = read_forwarded && in_step;
  assign status_byte = {STATUS_MARK, bad_opcode, busy_drop,
                        in_step && resp_error, in_step};
  assign read_status = {STATUS_MARK, bad_opcode, busy_drop,
                        read_ready && resp_error, read_ready};

  // Shift the transfer in
  always_ff @(posedge qspi_sck or posedge shift_rst) begin
    if (shift_rst) begin
      edge_count     <= '0;
      shift_in       <= '0;
      opcode         <= '0;
      addr_in        <= '0;
      read_forwarded <= 1'b0;
    end else begin
      if (edge_count != 6'h3f) edge_count <= edge_number;
      shift_in <= {shift_in[23:0], qspi_io_in};
      if (edge_number == OPCODE_EDGE) opcode  <= opcode_now;
      if (edge_number == ADDR_EDGE)   addr_in <= addr_now;
      if (read_done && in_step)       read_forwarded <= 1'b1;
    end
  end

  // Load and shift the reply
  always_ff @(posedge qspi_sck or posedge shift_rst) begin
    if (shift_rst) begin
      out_shift <= '0;
      out_left  <= '0;
    end else if (read_load) begin
      out_shift <= {read_status, read_ready ? resp_rdata : 32'd0};
      out_left  <= 4'd10;
    end else if (status_load) begin
      out_shift <= {status_byte, 32'd0};
      out_left  <= 4'd2;
    end else begin
      out_shift <= {out_shift[35:0], 4'd0};
      if (out_left != '0) out_left <= out_left - 4'd1;
    end
  end

  // Drive on the falling edge
  always_ff @(negedge qspi_sck or posedge shift_rst) begin
    if (shift_rst) begin
      qspi_io_out <= '0;
      qspi_io_oe  <= 1'b0;
    end else begin
      qspi_io_out <= out_shift[39:36];
      qspi_io_oe  <= out_left != '0;
    end
  end

  // Hold the command and toggle on completion
  always_ff @(posedge qspi_sck or posedge qspi_rst) begin
    if (qspi_rst) begin
      done_tgl      <= 1'b0;
      cmd_write     <= 1'b0;
      cmd_addr      <= '0;
      cmd_wdata     <= '0;
      sync_resp_ack <= '0;
      busy_drop     <= 1'b0;
      bad_opcode    <= 1'b0;
    end else begin
      sync_resp_ack <= {sync_resp_ack[0], resp_ack_tgl};

      if (write_done || read_done) begin
        if (in_step) begin
          done_tgl  <= ~done_tgl;
          cmd_write <= write_done;
          cmd_addr  <= write_done ? addr_in : addr_now;
          if (write_done) cmd_wdata <= data_now;
        end else begin
          busy_drop <= 1'b1;
        end
      end

      if (edge_number == OPCODE_EDGE && !opcode_known) bad_opcode <= 1'b1;

      if (status_load) begin
        busy_drop  <= 1'b0;
        bad_opcode <= 1'b0;
      end
    end
  end

  // Publish the request half a clock after the data so the data is settled first
  always_ff @(negedge qspi_sck or posedge qspi_rst) begin
    if (qspi_rst) cmd_req_tgl <= 1'b0;
    else          cmd_req_tgl <= done_tgl;
  end

endmodule
