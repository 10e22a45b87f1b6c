// ECP5 model checks
module ecp5_models_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real REF_HALF  = 20.0;
  localparam real FAST_HALF = 1.667;
  localparam real VCO       = 1000.0 / 600.0;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit good, input string name, input real seen);
    if (good) begin
      passed = passed + 1;
      $display("PASS: %0s (%0.4f)", name, seen);
    end else begin
      failed = failed + 1;
      $display("FAIL: %0s (%0.4f)", name, seen);
    end
  endtask

  function automatic real abs_real(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Reference and fast clocks
  logic ref_clk = 1'b0;
  logic ref_run = 1'b1;
  logic fast    = 1'b0;

  always #(REF_HALF) if (ref_run) ref_clk = ~ref_clk;
  always #(FAST_HALF) fast = ~fast;

  // PLL as used for the upper left, plus CLKOS3 shifted by 2.5 VCO periods
  logic clkop;
  logic clkos;
  logic clkos2;
  logic clkos3;
  logic lock;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (8),
    .CLKOS_CPHASE  (1),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (12),
    .CLKOS2_CPHASE (1),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (8),
    .CLKOS3_CPHASE (3),
    .CLKOS3_FPHASE (4)
  ) u_pll (
    .CLKI (ref_clk), .CLKFB (clkop), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clkop), .CLKOS (clkos), .CLKOS2 (clkos2), .CLKOS3 (clkos3), .LOCK (lock),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Edge times
  real    last_ref  = 0.0;
  real    last_op   = 0.0;
  real    last_os   = 0.0;
  integer ref_edges = 0;
  integer op_edges  = 0;

  always @(posedge ref_clk) begin
    last_ref  = $realtime;
    ref_edges = ref_edges + 1;
  end
  always @(posedge clkop) begin
    last_op  = $realtime;
    op_edges = op_edges + 1;
  end
  always @(posedge clkos) last_os = $realtime;

  // Measure a clock over a number of its periods in MHz
  `define MEASURE(label, clock, cycles, result) \
    begin : label \
      real first; \
      @(posedge clock); \
      first = $realtime; \
      repeat (cycles) @(posedge clock); \
      result = (cycles) * 1000.0 / ($realtime - first); \
    end

  task automatic test_pll;
    real    op_mhz;
    real    os_mhz;
    real    os2_mhz;
    real    skew;
    integer lock_edge;
    integer edges;

    $display("models: PLL lock and frequencies");
    wait (lock);
    lock_edge = ref_edges;
    check(lock_edge == 17, "PLL locks on the 17th reference edge", lock_edge);

    `MEASURE(measure_op, clkop, 600, op_mhz)
    `MEASURE(measure_os, clkos, 150, os_mhz)
    `MEASURE(measure_os2, clkos2, 100, os2_mhz)
    check(abs_real(op_mhz - 300.0) < 0.3, "CLKOP 300 MHz within 0.1 %", op_mhz);
    check(abs_real(os_mhz - 75.0) < 0.075, "CLKOS 75 MHz within 0.1 %", os_mhz);
    check(abs_real(os2_mhz - 50.0) < 0.05, "CLKOS2 50 MHz within 0.1 %", os2_mhz);

    // Feedback output rises with the reference
    @(posedge ref_clk);
    #0.001;
    skew = last_ref - last_op;
    check(abs_real(skew) < 0.002, "CLKOP rises with CLKI", skew);

    // CLKOS3 lags CLKOS by 2.5 VCO periods
    @(posedge clkos3);
    #0.001;
    skew = $realtime - 0.001 - last_os;
    check(abs_real(skew - 2.5 * VCO) < 0.002, "CLKOS3 phase 2.5 VCO periods after CLKOS", skew);

    // Stopped reference drops lock and the outputs
    $display("models: PLL reference stop and restart");
    @(negedge ref_clk);
    ref_run = 1'b0;
    #(6 * REF_HALF);
    check(!lock, "LOCK falls within three reference periods of a stop", lock);
    edges = op_edges;
    #(4 * REF_HALF);
    check(op_edges == edges, "outputs stay low while unlocked", op_edges - edges);
    ref_run = 1'b1;
    lock_edge = ref_edges;
    wait (lock);
    check(ref_edges - lock_edge == 17, "PLL locks again 17 edges after the restart", ref_edges - lock_edge);
  endtask

  // Edge clock synchronizer
  logic stop = 1'b0;
  logic eclk;
  real  rise_time = 0.0;
  real  min_high  = 100.0;
  integer eclk_pulses = 0;

  ECLKSYNCB u_sync (.ECLKI (fast), .STOP (stop), .ECLKO (eclk));

  always @(posedge eclk) begin
    rise_time   = $realtime;
    eclk_pulses = eclk_pulses + 1;
  end
  always @(negedge eclk) if ($realtime - rise_time < min_high) min_high = $realtime - rise_time;

  task automatic test_eclksync;
    integer pulses_before;
    integer first_rise;
    integer fast_rises;

    $display("models: ECLKSYNCB stop and start");
    repeat (4) @(negedge fast);
    #0.1;
    pulses_before = eclk_pulses;
    stop = 1'b1;
    repeat (6) @(negedge fast);
    check(eclk_pulses - pulses_before == 2, "ECLKO stops at the second ECLKI fall that sees STOP high", eclk_pulses - pulses_before);
    check(eclk == 1'b0, "ECLKO held low while stopped", eclk);

    #0.1;
    stop = 1'b0;
    pulses_before = eclk_pulses;
    fast_rises = 0;
    first_rise = 0;
    while (eclk_pulses == pulses_before) begin
      @(posedge fast);
      fast_rises = fast_rises + 1;
      #0.001;
    end
    first_rise = fast_rises;
    check(first_rise == 3, "ECLKO restarts after the second ECLKI fall that sees STOP low", first_rise);
    repeat (4) @(posedge fast);
    check(abs_real(min_high - FAST_HALF) < 0.002, "no runt pulse on ECLKO", min_high);
  endtask

  // Divider
  logic div_rst = 1'b1;
  logic sclk;

  CLKDIVF #(.DIV("2.0")) u_div (.CLKI (fast), .RST (div_rst), .ALIGNWD (1'b0), .CDIVX (sclk));

  task automatic test_clkdivf;
    real    release_time;
    real    first_fast;
    real    sclk_mhz;
    integer highs;

    $display("models: CLKDIVF phase after reset");
    highs = 0;
    repeat (6) begin
      @(posedge fast);
      #0.001;
      if (sclk) highs = highs + 1;
    end
    check(highs == 0, "CDIVX held low in reset", highs);

    @(negedge fast);
    #0.3;
    release_time = $realtime;
    div_rst = 1'b0;
    @(posedge fast);
    first_fast = $realtime;
    #0.001;
    check(sclk == 1'b1, "CDIVX rises on the first CLKI rise after RST falls", first_fast - release_time);
    `MEASURE(measure_sclk, sclk, 200, sclk_mhz)
    check(abs_real(sclk_mhz - 1000.0 / (4.0 * FAST_HALF)) < 0.001 * 150.0, "CDIVX is CLKI / 2", sclk_mhz);

    @(posedge sclk);
    #0.5;
    div_rst = 1'b1;
    #0.001;
    check(sclk == 1'b0, "RST clears CDIVX at once", sclk);
    #5;
    @(negedge fast);
    #0.3;
    div_rst = 1'b0;
  endtask

  // Input and output gearing on the divider above
  logic       data_in = 1'b0;
  logic [3:0] q_word;
  logic [3:0] d_word = 4'd0;
  logic       line;
  logic       gear_rst = 1'b1;

  IDDRX2F u_iddr (
    .D (data_in), .SCLK (sclk), .ECLK (fast), .RST (gear_rst), .ALIGNWD (1'b0),
    .Q3 (q_word[3]), .Q2 (q_word[2]), .Q1 (q_word[1]), .Q0 (q_word[0])
  );

  ODDRX2F u_oddr (
    .SCLK (sclk), .ECLK (fast), .RST (gear_rst),
    .D3 (d_word[3]), .D2 (d_word[2]), .D1 (d_word[1]), .D0 (d_word[0]), .Q (line)
  );

  // Serial input, changed a quarter period after each edge so every edge samples mid-bit
  logic [15:0] lfsr = 16'hace1;
  logic        samples [$];
  logic        line_samples [$];
  real         last_sclk_rise = 0.0;
  integer      q_changes_off_edge = 0;

  always @(posedge fast or negedge fast) begin
    #(FAST_HALF / 2.0);
    data_in = lfsr[0];
    lfsr    = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
  end

  always @(posedge fast or negedge fast) begin
    samples.push_back(data_in);
    if (samples.size() > 16) void'(samples.pop_front());
  end

  always @(posedge sclk) last_sclk_rise = $realtime;
  always @(q_word) if ($realtime != last_sclk_rise) q_changes_off_edge = q_changes_off_edge + 1;

  task automatic test_iddr;
    integer errors;
    integer words;
    logic [3:0] expected;
    integer last;

    $display("models: IDDRX2F bit order and latency");
    gear_rst = 1'b0;
    repeat (4) @(posedge sclk);
    errors = 0;
    words  = 0;
    repeat (300) begin
      @(posedge sclk);
      #0.001;
      last = samples.size() - 1;
      expected = {samples[last - 1], samples[last - 2], samples[last - 3], samples[last - 4]};
      if (q_word !== expected) errors = errors + 1;
      words = words + 1;
    end
    check(errors == 0, "Q3..Q0 hold the four bits before each SCLK rise, Q0 earliest", errors);
    check(q_changes_off_edge == 0, "Q changes only on SCLK rises", q_changes_off_edge);
  endtask

  // Sample the serial output in the middle of each half period
  always @(posedge fast or negedge fast) begin
    #(FAST_HALF / 2.0);
    line_samples.push_back(line);
    if (line_samples.size() > 16) void'(line_samples.pop_front());
  end

  logic [3:0] sent [$];

  task automatic test_oddr;
    integer     errors;
    integer     last;
    logic [3:0] expected;

    $display("models: ODDRX2F bit order and latency");
    errors = 0;
    repeat (300) begin
      @(posedge sclk);
      #0.001;

      // The word set two rises ago left during the last SCLK period
      if (sent.size() >= 2) begin
        expected = sent[sent.size() - 2];
        last = line_samples.size() - 1;
        if ({line_samples[last], line_samples[last - 1], line_samples[last - 2], line_samples[last - 3]}
            !== expected) errors = errors + 1;
      end
      d_word = lfsr[3:0] ^ lfsr[11:8];
      sent.push_back(d_word);
    end
    check(errors == 0, "word set at one SCLK rise leaves from the next, D0 first", errors);
  endtask

  // Clock buffer
  logic ce = 1'b1;
  logic gated;
  real  gated_rise = 0.0;
  real  gated_min  = 100.0;
  integer gated_pulses = 0;

  DCCA u_dcca (.CLKI (fast), .CE (ce), .CLKO (gated));

  always @(posedge gated) begin
    gated_rise   = $realtime;
    gated_pulses = gated_pulses + 1;
  end
  always @(negedge gated) if ($realtime - gated_rise < gated_min) gated_min = $realtime - gated_rise;

  task automatic test_dcca;
    integer pulses_before;

    $display("models: DCCA gating");
    @(posedge fast);
    #0.5;
    ce = 1'b0;
    pulses_before = gated_pulses;
    repeat (4) @(posedge fast);
    check(gated_pulses == pulses_before, "CE low in a high phase keeps that pulse and stops the next", gated_pulses - pulses_before);
    #0.5;
    ce = 1'b1;
    #0.6;
    check(gated == 1'b0, "CE high in a high phase waits for the next rise", gated);
    repeat (4) @(posedge fast);
    #0.001;
    check(gated_pulses - pulses_before == 4, "clock passes again", gated_pulses - pulses_before);
    check(abs_real(gated_min - FAST_HALF) < 0.002, "no runt pulse on CLKO", gated_min);
  endtask

  initial begin
    fork
      begin
        test_pll();
        test_eclksync();
        test_clkdivf();
        test_iddr();
        test_oddr();
        test_dcca();
      end
      begin
        #200000;
        failed = failed + 1;
        $display("FAIL: time-out");
      end
    join_any
    $display("ecp5_models_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
