// Edge clock restart sequencer
module clock_restart #(
  parameter int STEP_CYCLES   = 4,
  parameter bit STOP_IN_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic clock_ok,
  output logic eclk_stop,
  output logic div_rst,
  output logic run
);

  typedef enum logic [2:0] {
    STEP_HOLD,
    STEP_STOP,
    STEP_RESET,
    STEP_RELEASE,
    STEP_START,
    STEP_RUN
  } step_e;

  // Bring the clock state into this domain
  logic ok_now;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_ok (
    .clk (clk),
    .rst (rst),
    .d   (clock_ok),
    .q   (ok_now)
  );

  localparam int COUNT_W = STEP_CYCLES > 1 ? $clog2(STEP_CYCLES) : 1;

  step_e              step;
  logic [COUNT_W-1:0] wait_count;
  logic               ok_before;
  logic               ok_dropped;
  logic               step_done;

  assign step_done = wait_count == COUNT_W'(STEP_CYCLES - 1);

  // Step through stop, divider reset, release and start. The edge clock
  // stays stopped for three steps (12 ctrl_clk cycles at the default), well
  // under the 64 alloc_clk cycles after which the activity monitor would
  // call the side dead and start the sequence again. The receive time base
  // reads the divider level inside the stop step and restores the 72
  // forwarded-clock cycles of the stop, so STEP_CYCLES changes only with
  // chan_time. Reset acts at once, because ctrl_clk comes from the PLL whose
  // loss of lock asserts it. Without STOP_IN_RESET the edge clock runs on
  // through the reset, and the sequence starts with a stop when it ends.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step       <= STOP_IN_RESET ? STEP_RESET : STEP_HOLD;
      wait_count <= '0;
      eclk_stop  <= STOP_IN_RESET;
      div_rst    <= STOP_IN_RESET;
      run        <= 1'b0;
      ok_before  <= 1'b0;
      ok_dropped <= 1'b0;
    end else begin
      ok_before <= ok_now;

      if (step == STEP_HOLD) begin
        step      <= STEP_STOP;
        eclk_stop <= 1'b1;
      end else if (step == STEP_RUN) begin
        wait_count <= '0;
        ok_dropped <= 1'b0;

        // Start again when the clock comes back, stop traffic when it goes
        if (ok_now && !ok_before) begin
          step      <= STEP_STOP;
          eclk_stop <= 1'b1;
          run       <= 1'b0;
        end else if (!ok_now) begin
          run <= 1'b0;
        end
      end else begin
        if (ok_before && !ok_now) ok_dropped <= 1'b1;
        wait_count <= step_done ? '0 : wait_count + 1'b1;

        if (step_done) begin
          unique case (step)
            STEP_STOP: begin
              step    <= STEP_RESET;
              div_rst <= 1'b1;
            end
            STEP_RESET: begin
              step    <= STEP_RELEASE;
              div_rst <= 1'b0;
            end
            STEP_RELEASE: begin
              step      <= STEP_START;
              eclk_stop <= 1'b0;
            end
            default: begin
              // A clock that dropped out during the sequence gets a new one
              if (ok_now && ok_dropped) begin
                step       <= STEP_STOP;
                eclk_stop  <= 1'b1;
                ok_dropped <= 1'b0;
              end else begin
                step <= STEP_RUN;
                run  <= ok_now;
              end
            end
          endcase
        end
      end
    end
  end

endmodule
