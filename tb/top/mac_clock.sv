// MAC forwarded clock
`timescale 1ps/1fs
module mac_clock #(
  parameter int SIDE = 0
) (
  output logic fclk,
  output logic bit_tick
);
  import tb_pkg::*;

  real next_ps;
  real bit_ps;

  function automatic real current_bit_ps();
    real offset;
    offset = side_clock[SIDE].ppm + side_clock[SIDE].drift_ppm
             * $sin(6.283185307 * $realtime / side_clock[SIDE].drift_period_ps);
    return BIT_PS / (1.0 + offset * 1.0e-6);
  endfunction

  // Data changes half a bit before each clock edge, so the edge sits in the eye
  initial begin
    fclk = 1'b0;
    bit_tick = 1'b0;
    side_edges[SIDE] = 0;
    next_ps = 1000.0;
    forever begin
      // Stop only at the chosen level, after a whole pulse. Pulling it low at
      // once would leave a pulse of no width that this model counts and the
      // device cannot see.
      if (side_clock[SIDE].stopped && fclk == side_clock[SIDE].stop_high) begin
        wait (!side_clock[SIDE].stopped);
        next_ps = $realtime;
      end

      bit_ps = current_bit_ps();
      #(next_ps - $realtime);
      bit_tick = ~bit_tick;

      next_ps += bit_ps / 2.0;
      #(next_ps - $realtime);
      fclk = ~fclk;
      if (fclk) side_edges[SIDE]++;
      next_ps += bit_ps / 2.0;
    end
  end

endmodule
