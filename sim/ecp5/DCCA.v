// ECP5 clock buffer model
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  reg enable_held;

  // Take CE only while CLKI is low, so gating never cuts a pulse
  /* verilator lint_off LATCH */
  always @(CLKI or CE) begin
    if (!CLKI) enable_held = CE;
  end
  /* verilator lint_on LATCH */

  assign CLKO = CLKI & enable_held;

endmodule
