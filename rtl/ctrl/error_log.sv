// Error log
module error_log #(
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    wr_en,
  input  logic [1:0]              wr_slice,
  input  logic [1:0]              wr_kind,
  input  logic [15:0]             wr_ecc,
  input  logic [31:0]             wr_time,

  input  logic                    pop,
  input  logic                    clear_overflow,
  output logic                    head_valid,
  output logic [1:0]              head_slice,
  output logic [1:0]              head_kind,
  output logic [15:0]             head_ecc,
  output logic [31:0]             head_time,
  output logic [$clog2(DEPTH):0]  level,
  output logic [15:0]             overflow
);

  localparam int ADDR_W = $clog2(DEPTH);

  typedef struct packed {
    logic [1:0]  slice;
    logic [1:0]  kind;
    logic [15:0] ecc;
    logic [31:0] stamp;
  } entry_t;

  entry_t            entries [DEPTH];
  logic [ADDR_W:0]   wr_ptr;
  logic [ADDR_W:0]   rd_ptr;
  logic              empty;
  logic              full;
  logic              take_pop;
  logic              take_write;

  assign level      = wr_ptr - rd_ptr;
  assign empty      = wr_ptr == rd_ptr;
  assign full       = level == (ADDR_W + 1)'(DEPTH);
  assign take_pop   = pop && !empty;
  assign take_write = wr_en && (!full || take_pop);

  // Store entries
  always_ff @(posedge clk) begin
    if (take_write) entries[wr_ptr[ADDR_W-1:0]] <= '{wr_slice, wr_kind, wr_ecc, wr_time};
  end

  // Move the pointers and count losses
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      overflow <= '0;
    end else begin
      if (take_write) wr_ptr <= wr_ptr + 1'b1;
      if (take_pop)   rd_ptr <= rd_ptr + 1'b1;

      if (clear_overflow)                           overflow <= '0;
      else if (wr_en && !take_write && overflow != 16'hffff) overflow <= overflow + 16'd1;
    end
  end

  // Present the oldest entry
  entry_t head;

  assign head       = entries[rd_ptr[ADDR_W-1:0]];
  assign head_valid = !empty;
  assign head_slice = empty ? 2'd0  : head.slice;
  assign head_kind  = empty ? 2'd0  : head.kind;
  assign head_ecc   = empty ? 16'd0 : head.ecc;
  assign head_time  = empty ? 32'd0 : head.stamp;

endmodule
