// Check of the block RAM model
`timescale 1ns/1ps

// Vector ports for one DP16KD in the way synthesis connects it
module ram_pins #(
  parameter integer WIDTH = 18
) (
  input  wire        clk,
  input  wire        we_a,
  input  wire        we_b,
  input  wire [13:0] ad_a,
  input  wire [13:0] ad_b,
  input  wire [17:0] di_a,
  input  wire [17:0] di_b,
  output wire [17:0] do_a,
  output wire [17:0] do_b
);

  DP16KD #(
    .DATA_WIDTH_A (WIDTH),
    .DATA_WIDTH_B (WIDTH),
    .RESETMODE    ("ASYNC"),
    .WRITEMODE_A  (WIDTH == 36 ? "NORMAL" : "READBEFOREWRITE"),
    .WRITEMODE_B  (WIDTH == 36 ? "NORMAL" : "READBEFOREWRITE")
  ) u_ram (
    .DIA0(di_a[0]), .DIA1(di_a[1]), .DIA2(di_a[2]), .DIA3(di_a[3]), .DIA4(di_a[4]), .DIA5(di_a[5]),
    .DIA6(di_a[6]), .DIA7(di_a[7]), .DIA8(di_a[8]), .DIA9(di_a[9]), .DIA10(di_a[10]), .DIA11(di_a[11]),
    .DIA12(di_a[12]), .DIA13(di_a[13]), .DIA14(di_a[14]), .DIA15(di_a[15]), .DIA16(di_a[16]),
    .DIA17(di_a[17]),
    .ADA0(ad_a[0]), .ADA1(ad_a[1]), .ADA2(ad_a[2]), .ADA3(ad_a[3]), .ADA4(ad_a[4]), .ADA5(ad_a[5]),
    .ADA6(ad_a[6]), .ADA7(ad_a[7]), .ADA8(ad_a[8]), .ADA9(ad_a[9]), .ADA10(ad_a[10]), .ADA11(ad_a[11]),
    .ADA12(ad_a[12]), .ADA13(ad_a[13]),
    .CEA(1'b1), .CLKA(clk), .WEA(we_a), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .OCEA(1'b1),
    .DOA0(do_a[0]), .DOA1(do_a[1]), .DOA2(do_a[2]), .DOA3(do_a[3]), .DOA4(do_a[4]), .DOA5(do_a[5]),
    .DOA6(do_a[6]), .DOA7(do_a[7]), .DOA8(do_a[8]), .DOA9(do_a[9]), .DOA10(do_a[10]), .DOA11(do_a[11]),
    .DOA12(do_a[12]), .DOA13(do_a[13]), .DOA14(do_a[14]), .DOA15(do_a[15]), .DOA16(do_a[16]),
    .DOA17(do_a[17]),
    .DIB0(di_b[0]), .DIB1(di_b[1]), .DIB2(di_b[2]), .DIB3(di_b[3]), .DIB4(di_b[4]), .DIB5(di_b[5]),
    .DIB6(di_b[6]), .DIB7(di_b[7]), .DIB8(di_b[8]), .DIB9(di_b[9]), .DIB10(di_b[10]), .DIB11(di_b[11]),
    .DIB12(di_b[12]), .DIB13(di_b[13]), .DIB14(di_b[14]), .DIB15(di_b[15]), .DIB16(di_b[16]),
    .DIB17(di_b[17]),
    .ADB0(ad_b[0]), .ADB1(ad_b[1]), .ADB2(ad_b[2]), .ADB3(ad_b[3]), .ADB4(ad_b[4]), .ADB5(ad_b[5]),
    .ADB6(ad_b[6]), .ADB7(ad_b[7]), .ADB8(ad_b[8]), .ADB9(ad_b[9]), .ADB10(ad_b[10]), .ADB11(ad_b[11]),
    .ADB12(ad_b[12]), .ADB13(ad_b[13]),
    .CEB(1'b1), .CLKB(clk), .WEB(we_b), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .OCEB(1'b1),
    .DOB0(do_b[0]), .DOB1(do_b[1]), .DOB2(do_b[2]), .DOB3(do_b[3]), .DOB4(do_b[4]), .DOB5(do_b[5]),
    .DOB6(do_b[6]), .DOB7(do_b[7]), .DOB8(do_b[8]), .DOB9(do_b[9]), .DOB10(do_b[10]), .DOB11(do_b[11]),
    .DOB12(do_b[12]), .DOB13(do_b[13]), .DOB14(do_b[14]), .DOB15(do_b[15]), .DOB16(do_b[16]),
    .DOB17(do_b[17])
  );

endmodule

module ram_model_tb;

  reg         clk = 1'b0;
  reg         we_a [3];
  reg         we_b [3];
  reg  [13:0] ad_a [3];
  reg  [13:0] ad_b [3];
  reg  [17:0] di_a [3];
  reg  [17:0] di_b [3];
  wire [17:0] do_a [3];
  wire [17:0] do_b [3];

  // Widths 9 and 18 as true dual ports, 36 as one write and one read port
  ram_pins #(.WIDTH(9))  u_nine      (clk, we_a[0], we_b[0], ad_a[0], ad_b[0], di_a[0], di_b[0], do_a[0], do_b[0]);
  ram_pins #(.WIDTH(18)) u_eighteen  (clk, we_a[1], we_b[1], ad_a[1], ad_b[1], di_a[1], di_b[1], do_a[1], do_b[1]);
  ram_pins #(.WIDTH(36)) u_thirtysix (clk, we_a[2], we_b[2], ad_a[2], ad_b[2], di_a[2], di_b[2], do_a[2], do_b[2]);

  reg  [8:0]  nine [0:2047];
  reg  [17:0] eighteen [0:1023];
  reg  [35:0] thirtysix [0:511];
  integer     trial;
  integer     index;
  integer     errors = 0;
  reg  [10:0] word_a;
  reg  [10:0] word_b;
  reg  [8:0]  nine_old_a;
  reg  [8:0]  nine_old_b;
  reg  [35:0] expect_b;
  reg  [35:0] wide;
  reg  [3:0]  enables;

  task check(input [8*12-1:0] what, input [35:0] got, input [35:0] want);
    if (got !== want) begin
      errors = errors + 1;
      if (errors <= 5) $display("ram_model: ERROR %0s read %h, expected %h", what, got, want);
    end
  endtask

  initial begin
    for (index = 0; index < 2048; index = index + 1) nine[index] = 9'd0;
    for (index = 0; index < 1024; index = index + 1) eighteen[index] = 18'd0;
    for (index = 0; index < 512; index = index + 1) thirtysix[index] = 36'd0;

    for (trial = 0; trial < 3000; trial = trial + 1) begin

      // Nine bits: both ports write or read on different words
      word_a = $urandom;
      word_b = word_a + 11'd1 + 11'($urandom % 2000);
      we_a[0] = $random;
      we_b[0] = $random;
      ad_a[0] = {word_a, 3'd0};
      ad_b[0] = {word_b, 3'd0};
      di_a[0] = $random;
      di_b[0] = $random;
      nine_old_a = nine[word_a];
      nine_old_b = nine[word_b];
      if (we_a[0]) nine[word_a] = di_a[0][8:0];
      if (we_b[0]) nine[word_b] = di_b[0][8:0];

      // Eighteen bits: port A writes with byte enables, port B reads
      word_a = $urandom;
      word_b = $urandom;
      enables = $random;
      we_a[1] = 1'b1;
      we_b[1] = 1'b0;
      ad_a[1] = {word_a[9:0], 2'd0, enables[1:0]};
      ad_b[1] = {word_b[9:0], 4'd0};
      di_a[1] = $random;
      di_b[1] = 18'd0;
      if (word_a[9:0] == word_b[9:0]) ad_b[1][13:4] = word_b[9:0] + 10'd1;
      wide = {18'd0, eighteen[word_a[9:0]]};
      expect_b = {18'd0, eighteen[ad_b[1][13:4]]};
      if (enables[0]) eighteen[word_a[9:0]][8:0] = di_a[1][8:0];
      if (enables[1]) eighteen[word_a[9:0]][17:9] = di_a[1][17:9];

      // Thirty-six bits: port A writes through all four byte enables, port B reads
      we_a[2] = 1'b1;
      we_b[2] = 1'b0;
      ad_a[2] = {word_a[8:0], 1'b0, enables};
      ad_b[2] = {ad_b[1][12:4], 5'd0};
      if (ad_b[2][13:5] == word_a[8:0]) ad_b[2][13:5] = word_a[8:0] + 9'd1;
      di_a[2] = $random;
      di_b[2] = $random;

      #5 clk = 1'b1;
      #1;
      check("9 port A", {27'd0, do_a[0][8:0]}, {27'd0, nine_old_a});
      check("9 port B", {27'd0, do_b[0][8:0]}, {27'd0, nine_old_b});
      check("18 port A", {18'd0, do_a[1]}, wide);
      check("18 port B", {18'd0, do_b[1]}, expect_b);
      check("36 read", {do_b[2], do_a[2]}, thirtysix[ad_b[2][13:5]]);
      for (index = 0; index < 4; index = index + 1)
        if (enables[index]) thirtysix[word_a[8:0]][index*9 +: 9] = {di_b[2], di_a[2]} >> (index * 9);
      #4 clk = 1'b0;
    end
    if (errors == 0) $display("RAM_MODEL PASS 3000 cycles of widths 9, 18 and 36");
    else             $display("RAM_MODEL FAIL %0d wrong reads", errors);
    $finish;
  end

endmodule
