// Quanta conversion testbench
module tb_recip;
  import olt_pkg::*;

  logic        clk = 1'b0;
  logic        rst;
  logic [6:0]  quantum_bytes;
  logic [16:0] recip;
  logic        ready;

  always #5 clk = !clk;

  enqueue_recip u_recip (
    .clk           (clk),
    .rst           (rst),
    .quantum_bytes (quantum_bytes),
    .recip         (recip),
    .ready         (ready)
  );

  int errors = 0;
  int checks = 0;

  // Wait for the divider and time it
  task automatic settle(output int cycles);
    cycles = 0;
    #1;
    while (!ready) begin
      @(negedge clk);
      #1;
      cycles++;
      if (cycles > 100) begin
        $display("ERROR: divider did not finish for quantum %0d", quantum_bytes);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    int cycles;
    int longest;
    longest       = 0;
    rst           = 1'b1;
    quantum_bytes = PORT_CFG_RESET.quantum_bytes;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Check the reset value without waiting
    #1;
    if (!ready || recip != 17'd65536) begin
      $display("ERROR: reset reciprocal %0d ready %0d", recip, ready);
      errors++;
    end

    // Sweep every quantum and every byte count a frame can reach
    for (int quantum = 8; quantum <= 64; quantum++) begin
      @(negedge clk);
      quantum_bytes = 7'(quantum);
      settle(cycles);
      if (cycles > longest) longest = cycles;
      if (recip != 17'(((1 << 19) + quantum - 1) / quantum)) begin
        $display("ERROR: quantum %0d reciprocal %0d", quantum, recip);
        errors++;
      end
      for (int bytes = 1; bytes <= 2047 + 255; bytes++) begin
        longint product;
        int     quanta;
        product = longint'(bytes + quantum - 1) * longint'(recip);
        quanta  = int'(product >> 19);
        checks++;
        if (quanta != (bytes + quantum - 1) / quantum) begin
          if (errors < 10) $display("ERROR: %0d bytes at quantum %0d gave %0d quanta",
                                    bytes, quantum, quanta);
          errors++;
        end
      end
      if (quantum % 8 == 0) $display("recip: quantum %0d done, reciprocal %0d", quantum, recip);
    end

    // Change the quantum while the divider runs
    @(negedge clk);
    quantum_bytes = 7'd24;
    repeat (5) @(negedge clk);
    quantum_bytes = 7'd40;
    settle(cycles);
    if (recip != 17'(((1 << 19) + 39) / 40)) begin
      $display("ERROR: reciprocal %0d after a change in flight", recip);
      errors++;
    end

    $display("recip: %0d conversions checked, longest divide %0d cycles", checks, longest);
    if (errors == 0) $display("PASS tb_recip");
    else             $display("FAIL tb_recip with %0d errors", errors);
    $finish;
  end

endmodule
