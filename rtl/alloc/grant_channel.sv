// Channel position and codeword fill
module grant_channel
  import olt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [QNT_W-1:0] payload_quanta,
  input  logic [POS_W-1:0] horizon_step,
  input  logic [POS_W-1:0] far_step,
  input  logic             grant,
  input  logic [QNT_W-1:0] head_quanta,
  input  logic [QNT_W-1:0] second_quanta,
  input  logic             take_second,
  output logic             open,
  output logic [POS_W-1:0] position,
  output logic             fill_valid,
  output logic [QNT_W-1:0] fill_quanta
);

  // Sum the steps of the horizon and of the window's far end, and take the
  // open test from the position's differences to both. The steps are known a
  // cycle early, so both sums are ready at the start of the cycle.
  logic [POS_W-1:0] horizon;
  logic [POS_W-1:0] far;
  logic [POS_W-1:0] ahead;
  logic [POS_W-1:0] beyond;

  // Keep the distance to the next payload boundary as 1..payload, with a flag
  // for "on the boundary", so the update needs no compare against the payload.
  logic [QNT_W-1:0] distance;
  logic             boundary;
  logic             granted_last;
  logic [QNT_W-1:0] granted_quanta;
  logic [QNT_W+1:0] payload_twice;
  logic [QNT_W+1:0] payload_thrice;

  logic             at_or_behind;
  logic             fill_ready;
  logic             skip;
  logic [QNT_W-1:0] grant_quanta;
  logic [QNT_W-1:0] idle_step;

  assign ahead  = position - horizon;
  assign beyond = position - far;
  assign open   = !ahead[POS_W-1] && beyond[POS_W-1];

  // Decide fill and skip
  // The distance lags a grant by one cycle, so neither is taken right after one.
  always_comb begin
    at_or_behind = ahead[POS_W-1] || position == horizon;
    fill_ready   = !granted_last && at_or_behind && !boundary;
    skip         = !granted_last && ahead[POS_W-1] && boundary;
    fill_valid   = fill_ready && !grant;
    fill_quanta  = distance;
  end

  // Choose the step without a grant
  always_comb begin
    if (fill_ready) idle_step = distance;
    else if (skip)  idle_step = payload_quanta;
    else            idle_step = '0;
  end

  assign grant_quanta = take_second ? second_quanta : head_quanta;

  // Advance the positions
  // Each sum is formed for every step the channel can take and picked once
  // the grant is known, which keeps the adders out of the decision path.
  // The step reaches only the low bits, and the carry picked with the sum
  // chooses between the high bits and their one shared increment.
  localparam int HIGH_W = POS_W - QNT_W;

  function automatic logic [POS_W-1:0] advance(input logic [POS_W-1:0] base,
                                              input logic             granted,
                                              input logic             second,
                                              input logic [QNT_W-1:0] head_step,
                                              input logic [QNT_W-1:0] second_step,
                                              input logic [QNT_W-1:0] other_step);
    logic [QNT_W:0]    with_head;
    logic [QNT_W:0]    with_second;
    logic [QNT_W:0]    with_other;
    logic [QNT_W:0]    low;
    logic [HIGH_W-1:0] high;
    logic [HIGH_W-1:0] high_carried;
    with_head    = {1'b0, base[QNT_W-1:0]} + {1'b0, head_step};
    with_second  = {1'b0, base[QNT_W-1:0]} + {1'b0, second_step};
    with_other   = {1'b0, base[QNT_W-1:0]} + {1'b0, other_step};
    high         = base[POS_W-1:QNT_W];
    high_carried = high + 1'b1;
    if (!granted)    low = with_other;
    else if (second) low = with_second;
    else             low = with_head;
    return {low[QNT_W] ? high_carried : high, low[QNT_W-1:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      horizon  <= '0;
      far      <= '0;
    end else begin
      position <= advance(position, grant, take_second, head_quanta, second_quanta, idle_step);
      horizon  <= horizon + horizon_step;
      far      <= far + far_step;
    end
  end

  // Find the distance after a grant
  // A grant is shorter than three payloads, so one of the three candidates lands in 1..payload.
  logic [QNT_W+1:0] left;
  logic [QNT_W+1:0] left_1;
  logic [QNT_W+1:0] left_2;
  logic [QNT_W-1:0] left_3;
  logic [QNT_W-1:0] distance_next;
  logic             boundary_next;

  function automatic logic above_zero(input logic [QNT_W+1:0] value);
    return !value[QNT_W+1] && value != '0;
  endfunction

  always_comb begin
    left   = (boundary ? (QNT_W + 2)'(payload_quanta) : (QNT_W + 2)'(distance))
             - (QNT_W + 2)'(granted_quanta);
    left_1 = left + (QNT_W + 2)'(payload_quanta);
    left_2 = left + payload_twice;
    left_3 = QNT_W'(left + payload_thrice);

    if (above_zero(left)) begin
      distance_next = QNT_W'(left);
      boundary_next = 1'b0;
    end else if (above_zero(left_1)) begin
      distance_next = QNT_W'(left_1);
      boundary_next = left == '0;
    end else if (above_zero(left_2)) begin
      distance_next = QNT_W'(left_2);
      boundary_next = left_1 == '0;
    end else begin
      distance_next = left_3;
      boundary_next = left_2 == '0;
    end
  end

  // Update the distance
  always_ff @(posedge clk) begin
    if (rst) begin
      boundary     <= 1'b1;
      granted_last <= 1'b0;
    end else begin
      granted_last <= grant;
      if (granted_last) begin
        distance <= distance_next;
        boundary <= boundary_next;
      end else if (fill_valid) begin
        boundary <= 1'b1;
      end
    end
    granted_quanta <= grant_quanta;
    payload_twice  <= (QNT_W + 2)'(payload_quanta) << 1;
    payload_thrice <= (QNT_W + 2)'(payload_quanta) + ((QNT_W + 2)'(payload_quanta) << 1);
  end

`ifndef SYNTHESIS
  // Check the step limits
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!grant || open)
        else $error("grant_channel: grant while closed");
      assert (!(grant && skip))
        else $error("grant_channel: grant behind the horizon");
      assert (!granted_last || 32'(granted_quanta) < 3 * 32'(payload_quanta))
        else $error("grant_channel: grant of %0d quanta against payload %0d",
                    granted_quanta, payload_quanta);
    end
  end
`endif

endmodule
