// ECP5 PLL model
module EHXPLLL #(
  // Trim, lock mode, wake-up and sticky-lock settings are accepted and not modelled
  /* verilator lint_off UNUSEDPARAM */
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  CLKI,
  // The loop is closed inside the model, and dynamic phase and output enables are not modelled
  /* verilator lint_off UNUSEDSIGNAL */
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  timeunit 1ns;
  timeprecision 1ps;

  // Reference periods that must agree before LOCK rises
  localparam integer LOCK_PERIODS = 16;

  // Relative period change that drops LOCK
  localparam real LOCK_TOLERANCE = 0.01;

  function integer output_divider(input integer index);
    case (index)
      0:       output_divider = CLKOP_DIV;
      1:       output_divider = CLKOS_DIV;
      2:       output_divider = CLKOS2_DIV;
      default: output_divider = CLKOS3_DIV;
    endcase
  endfunction

  function real output_phase(input integer index);
    case (index)
      0:       output_phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1:       output_phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2:       output_phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: output_phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function output_enabled(input integer index);
    case (index)
      0:       output_enabled = CLKOP_ENABLE == "ENABLED";
      1:       output_enabled = CLKOS_ENABLE == "ENABLED";
      2:       output_enabled = CLKOS2_ENABLE == "ENABLED";
      default: output_enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // String parameters compare at their own widths
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK =
    (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
  /* verilator lint_on WIDTHEXPAND */

  localparam integer FEEDBACK_INDEX = FEEDBACK < 0 ? 0 : FEEDBACK;
  localparam integer FEEDBACK_DIV   = output_divider(FEEDBACK_INDEX);

  initial begin
    if (FEEDBACK < 0) $fatal(1, "EHXPLLL %m: FEEDBK_PATH \"%0s\" is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE == "ENABLED") $fatal(1, "EHXPLLL %m: dynamic phase shift is not modelled");
  end

  // Hold the loop off while a reset or standby input is in use
  wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  real    ref_period    = 0.0;
  real    locked_period = 0.0;
  real    last_ref_edge = -1.0;
  real    vco_period    = 0.0;
  real    align_time    = 0.0;
  integer stable_count  = 0;
  integer epoch         = 0;
  reg     running;

  function outside(input real period, input real reference);
    outside = period > reference * (1.0 + LOCK_TOLERANCE) || period < reference * (1.0 - LOCK_TOLERANCE);
  endfunction

  // Measure the reference and lock to it. LOCK stays unknown until the first
  // reference edge, so a reset built from it falls after time zero.
  initial begin
    @(posedge CLKI or posedge held);
    running = 1'b0;
    forever begin
      if (held) begin
        running       = 1'b0;
        stable_count  = 0;
        last_ref_edge = -1.0;
      end else begin
        if (last_ref_edge >= 0.0) begin
          ref_period = $realtime - last_ref_edge;
          if (stable_count > 0 && outside(ref_period, locked_period)) begin
            running      = 1'b0;
            stable_count = 0;
          end
          if (stable_count == 0) locked_period = ref_period;
          if (stable_count < LOCK_PERIODS) stable_count = stable_count + 1;

          // Follow slow drift of the reference while locked
          vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
          if (!running && stable_count == LOCK_PERIODS) begin
            align_time = $realtime;
            epoch      = epoch + 1;
            running    = 1'b1;
          end
        end
        last_ref_edge = $realtime;
      end
      @(posedge CLKI or posedge held);
    end
  end

  // Drop lock when the reference stops. Delays come from measured periods and are never zero.
  /* verilator lint_off ZERODLY */
  initial begin
    forever begin
      if (ref_period > 0.0) begin
        #(ref_period);
        if (stable_count > 0 && $realtime - last_ref_edge > 1.5 * locked_period) begin
          running      = 1'b0;
          stable_count = 0;
          last_ref_edge = -1.0;
        end
      end else begin
        @(posedge CLKI);
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // Generate each output from the alignment edge and its phase. An output's
  // phase is counted in VCO periods from the feedback output, CPHASE in whole
  // periods and FPHASE in eighths.
  wire [3:0] clock_out;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_output
      localparam integer DIVIDER = output_divider(index);

      reg level;

      initial level = 1'b0;

      if (output_enabled(index)) begin : g_enabled
        // Delays come from measured periods and are never zero
        /* verilator lint_off ZERODLY */
        initial begin : run
          real    next_edge;
          real    offset;
          integer epoch_seen;

          forever begin
            level = 1'b0;
            wait (running);
            epoch_seen = epoch;
            offset = (output_phase(index) - output_phase(FEEDBACK_INDEX)) * vco_period;
            while (offset < 0.0) offset = offset + DIVIDER * vco_period;
            next_edge = align_time + offset;
            while (running && epoch == epoch_seen) begin
              if (next_edge > $realtime) #(next_edge - $realtime);
              if (running && epoch == epoch_seen) begin
                level     = ~level;
                next_edge = next_edge + DIVIDER * vco_period / 2.0;
              end
            end
          end
        end
        /* verilator lint_on ZERODLY */
      end

      assign clock_out[index] = level;
    end
  endgenerate

  assign CLKOP    = clock_out[0];
  assign CLKOS    = clock_out[1];
  assign CLKOS2   = clock_out[2];
  assign CLKOS3   = clock_out[3];
  assign CLKINTFB = clock_out[FEEDBACK_INDEX];
  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;

endmodule
