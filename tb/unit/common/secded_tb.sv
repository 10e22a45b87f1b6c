// SECDED testbench
module secded_check #(
  parameter int DATA_W = 12,
  parameter int WORDS  = 24
) (
  output logic done,
  output int   errors
);

  localparam int PARITY_W = olt_pkg::secded_parity(DATA_W);
  localparam int CODE_W   = DATA_W + PARITY_W;

  logic [DATA_W-1:0] data, decoded;
  logic [CODE_W-1:0] code, received;
  logic              corrected, uncorrectable;

  secded_enc #(.DATA_W(DATA_W)) u_enc (.data(data), .code(code));

  secded_dec #(.DATA_W(DATA_W)) u_dec (
    .code(received), .data(decoded), .corrected(corrected), .uncorrectable(uncorrectable));

  // Draw a data word, with the all-zero and all-one words first
  function automatic logic [DATA_W-1:0] draw(input int word);
    logic [DATA_W-1:0] value = '0;
    if (word == 0) return '0;
    if (word == 1) return '1;
    for (int i = 0; i < DATA_W; i += 32)
      value = (value << 32) | DATA_W'($urandom());
    return value;
  endfunction

  task automatic report(input string what, input int a, input int b);
    errors++;
    if (errors <= 10)
      $display("  DATA_W %0d %s: data %h bits %0d %0d decoded %h corrected %b uncorrectable %b",
               DATA_W, what, data, a, b, decoded, corrected, uncorrectable);
  endtask

  initial begin
    int singles, doubles;
    done    = 1'b0;
    errors  = 0;
    singles = 0;
    doubles = 0;

    for (int word = 0; word < WORDS; word++) begin
      data = draw(word);
      #1;

      // Check the clean word
      received = code;
      #1;
      if (code[DATA_W-1:0] !== data) report("not systematic", -1, -1);
      if (decoded !== data || corrected || uncorrectable) report("clean word", -1, -1);

      // Flip every single bit
      for (int a = 0; a < CODE_W; a++) begin
        received = code ^ (CODE_W'(1) << a);
        #1;
        singles++;
        if (decoded !== data || !corrected || uncorrectable) report("single", a, -1);
      end

      // Flip every pair of bits
      for (int a = 0; a < CODE_W; a++) begin
        for (int b = a + 1; b < CODE_W; b++) begin
          received = code ^ (CODE_W'(1) << a) ^ (CODE_W'(1) << b);
          #1;
          doubles++;
          if (corrected || !uncorrectable) report("double", a, b);
        end
      end
    end

    $display("secded DATA_W %0d (%0d parity bits): %0d single and %0d double errors over %0d words, %0d mismatches",
             DATA_W, PARITY_W, singles, doubles, WORDS, errors);
    done = 1'b1;
  end

endmodule

module secded_tb;

  localparam int NUM_WIDTHS = 4;

  logic [NUM_WIDTHS-1:0] done;
  int                    errors [NUM_WIDTHS];

  secded_check #(.DATA_W(12)) u_width_12 (.done(done[0]), .errors(errors[0]));
  secded_check #(.DATA_W(26)) u_width_26 (.done(done[1]), .errors(errors[1]));
  secded_check #(.DATA_W(42)) u_width_42 (.done(done[2]), .errors(errors[2]));
  secded_check #(.DATA_W(77)) u_width_77 (.done(done[3]), .errors(errors[3]));

  // Check the parity widths the tables rely on
  initial begin
    automatic int total = 0;
    automatic int expected [NUM_WIDTHS] = '{6, 6, 7, 8};
    automatic int widths   [NUM_WIDTHS] = '{12, 26, 42, 77};
    for (int i = 0; i < NUM_WIDTHS; i++) begin
      if (olt_pkg::secded_parity(widths[i]) != expected[i]) begin
        $display("  parity width for %0d data bits is %0d, expected %0d",
                 widths[i], olt_pkg::secded_parity(widths[i]), expected[i]);
        total++;
      end
    end

    wait (&done);
    for (int i = 0; i < NUM_WIDTHS; i++) total += errors[i];
    if (total == 0) $display("PASS secded_tb");
    else            $display("FAIL secded_tb: %0d mismatches", total);
    $finish;
  end

endmodule
