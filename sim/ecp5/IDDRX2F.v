// ECP5 input gearing model, 1 to 4
module IDDRX2F #(
  // GSR only matters at configuration, which the model does not have
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  reg [3:0] shift;
  reg [3:0] word;
  reg [3:0] held;

  initial begin
    shift = 4'd0;
    word  = 4'd0;
    held  = 4'd0;
  end

  // Sample D on both ECLK edges, newest bit into bit 3
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      shift <= 4'd0;
      word  <= 4'd0;
    end else begin
      // An ECLK rise that finds SCLK low is the one SCLK rises on, so the
      // four bits sampled before it form one word
      if (ECLK && !SCLK) word <= shift;
      shift <= {D, shift[3:1]};
    end
  end

  // Present the word at the SCLK rise that ends it
  always @(posedge SCLK or posedge RST) begin
    if (RST) held <= 4'd0;
    else     held <= word;
  end

  always @(posedge ALIGNWD) begin
    if (ALIGNWD === 1'b1) $fatal(1, "IDDRX2F %m: ALIGNWD is not modelled");
  end

  assign {Q3, Q2, Q1, Q0} = held;

endmodule
