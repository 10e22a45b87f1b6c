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

  // Append overall parity
  assign code = {^{hamming, data}, hamming, data};

endmodule
