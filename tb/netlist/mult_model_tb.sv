// Check of the multiplier model
`timescale 1ns/1ps
module mult_model_tb;

  reg  [17:0] a;
  reg  [17:0] b;
  reg         signed_a;
  reg         signed_b;
  wire [35:0] p;
  wire        signed_p;

  MULT18X18D u_mult (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]),
    .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]),
    .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]),
    .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]),
    .B16(b[16]), .B17(b[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
    .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0),
    .C17(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]), .P8(p[8]),
    .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]),
    .P16(p[16]), .P17(p[17]), .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]),
    .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]),
    .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35]),
    .SIGNEDP(signed_p)
  );

  integer            trial;
  integer            errors = 0;
  reg  signed [63:0] wide_a;
  reg  signed [63:0] wide_b;
  reg  signed [63:0] wide_p;
  reg         [35:0] expected;

  initial begin
    for (trial = 0; trial < 4000; trial = trial + 1) begin
      a = $random;
      b = $random;
      if (trial < 4) begin
        a = trial[0] ? 18'h3ffff : 18'h20000;
        b = trial[1] ? 18'h3ffff : 18'h20000;
      end
      signed_a = trial[2];
      signed_b = trial[3];
      #1;

      // Compare with the 64-bit product, of which the port carries the low 36 bits
      wide_a   = signed_a ? $signed({{46{a[17]}}, a}) : $signed({46'd0, a});
      wide_b   = signed_b ? $signed({{46{b[17]}}, b}) : $signed({46'd0, b});
      wide_p   = wide_a * wide_b;
      expected = wide_p[35:0];
      if (p !== expected) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("mult_model: ERROR %h x %h (signed %b%b) gave %h, expected %h",
                   a, b, signed_a, signed_b, p, expected);
      end
    end
    if (errors == 0) $display("MULT_MODEL PASS 4000 products");
    else             $display("MULT_MODEL FAIL %0d of 4000 products wrong", errors);
    $finish;
  end

endmodule
