// Statistics read port model
module stats_stub #(
  parameter int PORT    = 0,
  parameter int LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_req,
  input  logic [3:0]  rd_counter,
  input  logic [9:0]  rd_llid,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  output int          reads,
  output int          misuse
);

  logic       busy;
  int         remaining;
  logic [3:0] counter;
  logic [9:0] llid;

  // Take a one-cycle request, latch the selection and answer once after a delay
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      remaining <= 0;
      rd_ack    <= 1'b0;
      rd_data   <= '0;
      reads     <= 0;
      misuse    <= 0;
    end else begin
      rd_ack <= 1'b0;
      if (rd_req) begin
        if (busy) misuse <= misuse + 1;
        busy      <= 1'b1;
        remaining <= LATENCY;
        counter   <= rd_counter;
        llid      <= rd_llid;
        reads     <= reads + 1;
      end else if (busy) begin
        if (remaining == 1) begin
          busy    <= 1'b0;
          rd_ack  <= 1'b1;
          rd_data <= expected(counter, llid);
        end
        remaining <= remaining - 1;
      end
    end
  end

  function automatic logic [31:0] expected(input logic [3:0] which, input logic [9:0] index);
    return {4'h5, 2'(PORT), which[1:0], 14'h0, index};
  endfunction

endmodule
