// DELAYG model settings
module delayg_tb #(
  parameter DEL_MODE  = "ECLK_CENTERED",
  parameter DEL_VALUE = "DELAY0"
);
  timeunit 1ns;
  timeprecision 1ps;

  integer passed = 0;
  integer failed = 0;

  logic data = 1'b0;
  logic delayed;

  DELAYG #(.DEL_MODE(DEL_MODE), .DEL_VALUE(DEL_VALUE)) u_delay (.A(data), .Z(delayed));

  // Toggle the input and expect it through at once
  initial begin
    #1;
    for (int i = 0; i < 8; i++) begin
      data = i[0];
      #0.1;
      if (delayed === data) begin
        passed = passed + 1;
        $display("PASS: Z follows A = %0b", data);
      end else begin
        failed = failed + 1;
        $display("FAIL: Z = %0b after A = %0b", delayed, data);
      end
    end
    $display("delayg_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
