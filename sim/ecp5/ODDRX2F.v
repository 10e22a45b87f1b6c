// ECP5 output gearing model, 4 to 1
module ODDRX2F #(
  // GSR only matters at configuration, which the model does not have
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  reg [3:1] word;
  reg       line_bit;

  initial begin
    word     = 3'd0;
    line_bit = 1'b0;
  end

  // Load the word on the ECLK rise that SCLK rises on and send D0 first.
  // SCLK is high for the first ECLK period of the word and low for the second.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      word     <= 3'd0;
      line_bit <= 1'b0;
    end else if (ECLK) begin
      if (!SCLK) begin
        word     <= {D3, D2, D1};
        line_bit <= D0;
      end else begin
        line_bit <= word[2];
      end
    end else begin
      line_bit <= SCLK ? word[1] : word[3];
    end
  end

  assign Q = line_bit;

endmodule
