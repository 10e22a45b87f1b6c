// Hold check demonstration

// Interface of the ECP5 look-up table, so that the delay chain survives synthesis
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule

module hold_demo (
  input  logic clk,
  input  logic data_in,
  output logic late_launch_out,
  output logic late_capture_out
);

  logic [7:0] delayed_clk;
  logic       early_first;
  logic       late_first;

  // Delay the clock through seven buffers
  assign delayed_clk[0] = clk;
  for (genvar stage = 1; stage < 8; stage++) begin : g_delay
    LUT4 #(.INIT(16'haaaa)) u_buffer (
      .A (delayed_clk[stage-1]),
      .B (1'b0),
      .C (1'b0),
      .D (1'b0),
      .Z (delayed_clk[stage])
    );
  end

  // Launch late, capture on time
  always_ff @(posedge delayed_clk[7]) late_first <= data_in;
  always_ff @(posedge clk) late_launch_out <= late_first;

  // Launch on time, capture late
  always_ff @(posedge clk) early_first <= data_in;
  always_ff @(posedge delayed_clk[7]) late_capture_out <= early_first;

endmodule
