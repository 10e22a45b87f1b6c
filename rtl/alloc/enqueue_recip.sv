// Quantum reciprocal
module enqueue_recip
  import olt_pkg::*;
#(
  parameter int SHIFT   = 19,
  parameter int RECIP_W = 17
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [6:0]         quantum_bytes,
  output logic [RECIP_W-1:0] recip,
  output logic               ready
);

  // Take the reset quantum by position, because Icarus rejects a field select here
  localparam logic [6:0] RESET_QUANTUM = PORT_CFG_RESET[$bits(port_cfg_t)-1 -: 7];
  localparam logic [RECIP_W-1:0] RESET_RECIP =
    RECIP_W'(((1 << SHIFT) + int'(RESET_QUANTUM) - 1) / int'(RESET_QUANTUM));
  localparam int STEP_W = $clog2(SHIFT + 1);

  logic [6:0]        recip_for;
  logic              busy;
  logic [6:0]        divisor;
  logic [6:0]        remainder;
  logic [RECIP_W-2:0] quotient;
  logic [STEP_W-1:0] step;

  // Shift in the next dividend bit, always one for 2^SHIFT - 1
  logic [7:0]         partial;
  logic               fits;
  logic [RECIP_W-1:0] quotient_next;

  assign partial       = {remainder, 1'b1};
  assign fits          = partial >= {1'b0, divisor};
  assign quotient_next = {quotient, fits};

  // Divide 2^SHIFT - 1 by the quantum one bit a cycle, then add one for the ceiling
  always_ff @(posedge clk) begin
    if (rst) begin
      recip_for <= RESET_QUANTUM;
      recip     <= RESET_RECIP;
      busy      <= 1'b0;
    end else if (!busy) begin
      if (quantum_bytes != recip_for) begin
        busy      <= 1'b1;
        divisor   <= quantum_bytes;
        remainder <= '0;
        quotient  <= '0;
        step      <= '0;
      end
    end else begin
      remainder <= fits ? 7'(partial - {1'b0, divisor}) : partial[6:0];
      quotient  <= quotient_next[RECIP_W-2:0];
      step      <= step + 1'b1;
      if (step == STEP_W'(SHIFT - 1)) begin
        busy      <= 1'b0;
        recip_for <= divisor;
        recip     <= quotient_next + 1'b1;
      end
    end
  end

  assign ready = !busy && quantum_bytes == recip_for;

endmodule
