// ECP5 clock divider model
module CLKDIVF #(
  // GSR only matters at configuration, which the model does not have
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided;

  initial begin
    divided = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF %m: only DIV \"2.0\" is modelled");
  end

  // Rise on the first CLKI rising edge after RST falls
  always @(posedge CLKI or posedge RST) begin
    if (RST) divided <= 1'b0;
    else     divided <= ~divided;
  end

  always @(posedge ALIGNWD) begin
    if (ALIGNWD === 1'b1) $fatal(1, "CLKDIVF %m: ALIGNWD is not modelled");
  end

  assign CDIVX = divided;

endmodule
