// SECDED encoder
module secded_enc #(
  parameter int DATA_W = 32
) (
  input  logic [DATA_W-1:0]                                data,
  output logic [DATA_W+olt_pkg::secded_parity(DATA_W)-1:0] code
);

  localparam int PARITY_W  = olt_pkg::secded_parity(DATA_W);
  localparam int HAMMING_W = PARITY_W - 1;

  // Select the data bits covered by one Hamming check bit
  function automatic logic [DATA_W-1:0] coverage(input int check);
    int position;
    coverage = '0;
    position = 2;
    for (int j = 0; j < DATA_W; j++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      coverage[j] = ((position >> check) & 1) == 1;
    end
  endfunction

  logic [HAMMING_W-1:0] hamming;

  // Compute the Hamming checks
  always_comb begin
    for (int i = 0; i < HAMMING_W; i++)
      hamming[i] = ^(data & coverage(i));
  end

  // Select the data bits that the overall parity covers an odd number of
  // times, once directly and once in each Hamming check over it
  function automatic logic [DATA_W-1:0] overall_coverage();
    logic [DATA_W-1:0] odd;
    odd = '1;
    for (int i = 0; i < HAMMING_W; i++) odd = odd ^ coverage(i);
    return odd;
  endfunction

  // Append overall parity
  // It is formed from the data alone, so that its tree does not wait for the
  // Hamming checks.
  assign code = {^(data & overall_coverage()), hamming, data};

endmodule
