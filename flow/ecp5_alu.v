// Carry chains with a constant carry-in

// A chain whose carry-in is a constant starts with a half whose LUT4 is
// zero, so its carry-out is the LUT2 generate term and its CIN is never
// used, because nextpnr feeds any connected CIN in through a CCU2C of its
// own. With a constant BI that half already forms bit 0's carry and the sum
// bit comes from a LUT, otherwise it forms the carry-in and every bit moves
// up one half. A spare last half passes the top carry out on its sum.
(* techmap_celltype = "$alu" *)
module olt_alu_ccu2c (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH  = 1;
  parameter B_WIDTH  = 1;
  parameter Y_WIDTH  = 1;

  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;
  parameter _TECHMAP_CONSTMSK_BI_ = 0;
  parameter _TECHMAP_CONSTVAL_BI_ = 0;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  input CI;
  input BI;
  (* force_downto *) output [Y_WIDTH-1:0] X;
  (* force_downto *) output [Y_WIDTH-1:0] Y;
  (* force_downto *) output [Y_WIDTH-1:0] CO;

  // Short or fed-in sums stay with the stock mapping
  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || _TECHMAP_CONSTMSK_CI_ != 1;

  localparam SHIFT  = _TECHMAP_CONSTMSK_BI_ == 1 ? 0 : 1;
  localparam HALVES = Y_WIDTH + SHIFT;
  localparam CELLS  = (HALVES + 1) / 2;
  localparam SPARE  = 2 * CELLS - HALVES;

  // Extend the operands to the sum width
  (* force_downto *) wire [Y_WIDTH-1:0] a_ext;
  (* force_downto *) wire [Y_WIDTH-1:0] b_ext;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_pos (.A(A), .Y(a_ext));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_pos (.A(B), .Y(b_ext));

  (* force_downto *) wire [Y_WIDTH-1:0] b_used = BI ? ~b_ext : b_ext;

  // Generate term of the first half, indexed by {B0, A0}
  localparam [3:0] CARRY_IN   = _TECHMAP_CONSTVAL_CI_ ? 4'b1111 : 4'b0000;
  localparam [3:0] BIT0_CARRY = _TECHMAP_CONSTVAL_CI_ ?
                                (_TECHMAP_CONSTVAL_BI_ ? 4'b1011 : 4'b1110) :
                                (_TECHMAP_CONSTVAL_BI_ ? 4'b0010 : 4'b1000);
  localparam [15:0] START_INIT = {12'h000, SHIFT ? CARRY_IN : BIT0_CARRY};
  localparam [15:0] BIT_INIT   = 16'h96AA;
  localparam [15:0] PASS_INIT  = 16'h0000;

  // Place the operand bits on the halves
  (* force_downto *) wire [2*CELLS-1:0] half_a;
  (* force_downto *) wire [2*CELLS-1:0] half_b;
  (* force_downto *) wire [2*CELLS-1:0] half_c;
  (* force_downto *) wire [2*CELLS-1:0] half_s;
  (* force_downto *) wire [CELLS-1:0]   cell_cout;

  generate
    if (SHIFT) begin : shifted
      assign half_a = {{SPARE{1'b1}}, a_ext, 1'b1};
      assign half_b = {{SPARE{1'b1}}, b_ext, 1'b1};
      assign half_c = {{SPARE{1'b1}}, {Y_WIDTH{BI}}, 1'b1};
    end else begin : direct
      assign half_a = {{SPARE{1'b1}}, a_ext};
      assign half_b = {{SPARE{1'b1}}, b_ext};
      assign half_c = {{SPARE{1'b1}}, {(Y_WIDTH - 1){BI}}, 1'b1};
    end
  endgenerate

  genvar i;
  generate
    for (i = 0; i < CELLS; i = i + 1) begin : slice
      CCU2C #(
        .INIT0     (i == 0 ? START_INIT : BIT_INIT),
        .INIT1     (2 * i + 1 < HALVES ? BIT_INIT : PASS_INIT),
        .INJECT1_0 ("NO"),
        .INJECT1_1 ("NO")
      ) ccu2c (
        .CIN  (i == 0 ? 1'bx : cell_cout[i == 0 ? 0 : i - 1]),
        .A0   (half_a[2*i]),   .B0 (half_b[2*i]),   .C0 (half_c[2*i]),   .D0 (1'b1),
        .A1   (half_a[2*i+1]), .B1 (half_b[2*i+1]), .C1 (half_c[2*i+1]), .D1 (1'b1),
        .S0   (half_s[2*i]),
        .S1   (half_s[2*i+1]),
        .COUT (cell_cout[i])
      );
    end

    // Take each carry-out from the chain or form it beside the chain
    for (i = 0; i < Y_WIDTH; i = i + 1) begin : carry
      localparam HALF = i + SHIFT;
      if (HALF == 0) begin : start_half
        assign CO[i] = (a_ext[0] && b_used[0]) || (CI && (a_ext[0] || b_used[0]));
      end else if (HALF % 2 == 1) begin : second_half
        assign CO[i] = cell_cout[HALF / 2];
      end else if (i == Y_WIDTH - 1 && SPARE == 1) begin : spare_half
        assign CO[i] = half_s[HALVES];
      end else begin : first_half
        assign CO[i] = (a_ext[i] && b_used[i]) || (cell_cout[HALF / 2 - 1] && (a_ext[i] || b_used[i]));
      end
    end

    // Take the sums from the chain, bit 0 from a LUT when the first half carries it
    if (SHIFT) begin : shifted_sum
      assign Y = half_s[Y_WIDTH:1];
    end else begin : direct_sum
      assign Y = {half_s[Y_WIDTH-1:1], a_ext[0] ^ b_used[0] ^ CI};
    end
  endgenerate

  assign X = a_ext ^ b_used;
endmodule
