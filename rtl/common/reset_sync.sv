// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic [STAGES-1:0] sync_release;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) sync_release <= '1;
    else         sync_release <= {sync_release[STAGES-2:0], 1'b0};
  end

  assign rst = sync_release[STAGES-1];

endmodule
