// Level synchronizer
module sync_bit #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  // Reset asynchronously so the output is defined before the clock runs
  always_ff @(posedge clk or posedge rst) begin
    if (rst) sync_stage <= {STAGES{RESET_VALUE}};
    else     sync_stage <= {sync_stage[STAGES-2:0], d};
  end

  assign q = sync_stage[STAGES-1];

endmodule
