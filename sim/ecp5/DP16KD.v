// ECP5 block RAM model
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A   = "NOREG",
  parameter REGMODE_B   = "NOREG",
  parameter RESETMODE   = "SYNC",
  parameter CSDECODE_A  = "0b000",
  parameter CSDECODE_B  = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX     = "CLKA",
  parameter CLKBMUX     = "CLKB",
  // Release timing, GSR and contents are accepted, and only an all-zero image is modelled
  /* verilator lint_off UNUSEDPARAM */
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0,
  parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0,
  parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0,
  parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0,
  parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0,
  parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0,
  parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0,
  parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0,
  parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0,
  parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0,
  parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0,
  parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0,
  parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0,
  parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0,
  parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0,
  parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, CLKA, WEA, RSTA,
  input  CSA0, CSA1, CSA2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  OCEA,
  input  OCEB,
  /* verilator lint_on UNUSEDSIGNAL */
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, CLKB, WEB, RSTB,
  input  CSB0, CSB1, CSB2,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // Word width and address shift of the shared width
  localparam integer WIDTH  = DATA_WIDTH_A;
  localparam integer SHIFT  = WIDTH == 1 ? 0 : WIDTH == 2 ? 1 : WIDTH == 4 ? 2 :
                              WIDTH == 9 ? 3 : WIDTH == 18 ? 4 : 5;
  localparam integer ADDR_W = 14 - SHIFT;
  localparam integer DEPTH  = 1 << ADDR_W;
  localparam         WIDE   = WIDTH == 36;

  // Option strings as numbers: 1 reads before the write, 2 writes through
  /* verilator lint_off WIDTHEXPAND */
  localparam integer MODE_A = WRITEMODE_A == "READBEFOREWRITE" ? 1 : WRITEMODE_A == "WRITETHROUGH" ? 2 : 0;
  localparam integer MODE_B = WRITEMODE_B == "READBEFOREWRITE" ? 1 : WRITEMODE_B == "WRITETHROUGH" ? 2 : 0;
  localparam         ASYNC  = RESETMODE == "ASYNC";
  /* verilator lint_on WIDTHEXPAND */

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B) $fatal(1, "DP16KD %m: ports of different widths are not modelled");
    if (WIDTH != 1 && WIDTH != 2 && WIDTH != 4 && WIDTH != 9 && WIDTH != 18 && WIDTH != 36)
      $fatal(1, "DP16KD %m: width %0d does not exist", WIDTH);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "DP16KD %m: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD %m: chip-select decoding is not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB") $fatal(1, "DP16KD %m: inverted clocks are not modelled");
    if ({INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
         INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
         INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
         INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
         INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
         INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
         INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
         INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} != 0)
      $fatal(1, "DP16KD %m: initial contents are not modelled");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  // Some address pins are byte enables or unused, depending on the width
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        select_a = !(CSA2 || CSA1 || CSA0);
  wire        select_b = !(CSB2 || CSB1 || CSB0);

  // The configuration image clears the array and the output latches. Both
  // ports write the array, each on its own clock.
  /* verilator lint_off MULTIDRIVEN */
  reg [35:0] memory [0:DEPTH-1];
  /* verilator lint_on MULTIDRIVEN */
  reg [17:0] out_a;
  reg [35:0] out_b;
  integer    index;

  initial begin
    for (index = 0; index < DEPTH; index = index + 1) memory[index] = 36'd0;
    out_a = 18'd0;
    out_b = 36'd0;
  end

  // Enable each 9-bit byte of a write. In the 18-bit mode ADA1 and ADA0 are
  // the byte enables, and in the 36-bit mode port A writes with ADA3 to ADA0.
  function [35:0] byte_mask(input [3:0] enables);
    byte_mask = {{9{enables[3]}}, {9{enables[2]}}, {9{enables[1]}}, {9{enables[0]}}};
  endfunction

  wire [35:0] mask_a  = WIDE ? byte_mask(ada[3:0]) : WIDTH == 18 ? byte_mask({2'b00, ada[1:0]}) : {36{1'b1}};
  wire [35:0] mask_b  = WIDTH == 18 ? byte_mask({2'b00, adb[1:0]}) : {36{1'b1}};
  wire [35:0] data_a  = WIDE ? {dib, dia} : {18'd0, dia};
  wire [35:0] data_b  = {18'd0, dib};
  wire [ADDR_W-1:0] word_a = ada[13:SHIFT];
  wire [ADDR_W-1:0] word_b = adb[13:SHIFT];
  wire        write_a = CEA && select_a && WEA;
  wire        write_b = CEB && select_b && WEB && !WIDE;
  wire [35:0] merged_a = (data_a & mask_a) | (memory[word_a] & ~mask_a);
  wire [35:0] merged_b = (data_b & mask_b) | (memory[word_b] & ~mask_b);

  // Write the array. Port B never writes in the 36-bit mode.
  always @(posedge CLKA) if (write_a && !(!ASYNC && RSTA)) memory[word_a] <= merged_a;
  always @(posedge CLKB) if (write_b && !(!ASYNC && RSTB)) memory[word_b] <= merged_b;

  // Next value of each output latch on its clock
  function [17:0] read_next(input write, input [17:0] stored, input [17:0] merged, input [17:0] held,
                            input integer mode);
    if (!write || mode == 1) read_next = stored;
    else if (mode == 2)      read_next = merged;
    else                     read_next = held;
  endfunction

  wire [17:0] stored_a = memory[word_a][17:0];
  wire [35:0] stored_b = memory[word_b];
  wire [17:0] next_a   = read_next(write_a, stored_a, merged_a[17:0], out_a, MODE_A);
  wire [17:0] next_b   = read_next(write_b, stored_b[17:0], merged_b[17:0], out_b[17:0], MODE_B);
  wire        take_a = CEA && select_a && !WIDE;
  wire        take_b = CEB && select_b;

  generate
    if (ASYNC) begin : g_async
      always @(posedge CLKA or posedge RSTA) begin
        if (RSTA)        out_a <= 18'd0;
        else if (take_a) out_a <= next_a;
      end
      always @(posedge CLKB or posedge RSTB) begin
        if (RSTB)        out_b <= 36'd0;
        else if (take_b) out_b <= WIDE ? stored_b : {18'd0, next_b};
      end
    end else begin : g_sync
      always @(posedge CLKA) begin
        if (RSTA)        out_a <= 18'd0;
        else if (take_a) out_a <= next_a;
      end
      always @(posedge CLKB) begin
        if (RSTB)        out_b <= 36'd0;
        else if (take_b) out_b <= WIDE ? stored_b : {18'd0, next_b};
      end
    end
  endgenerate

  // The 36-bit read word comes out on the A and B pins together
  wire [17:0] pins_a = WIDE ? out_b[17:0] : out_a;
  wire [17:0] pins_b = WIDE ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

endmodule
