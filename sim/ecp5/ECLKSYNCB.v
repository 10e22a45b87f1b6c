// ECP5 edge clock synchronizer model
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stop_first;
  reg stop_second;

  initial begin
    stop_first  = 1'b0;
    stop_second = 1'b0;
  end

  // Retime STOP on falling edges, so the output never gets a runt pulse
  always @(negedge ECLKI) begin
    stop_first  <= STOP;
    stop_second <= stop_first;
  end

  assign ECLKO = ECLKI & ~stop_second;

endmodule
