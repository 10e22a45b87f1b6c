// Per-LLID statistics testbench
module tb_llid_stats;
  import olt_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = ~clk;

  logic              enq_valid;
  logic [LLID_W-1:0] enq_llid;
  logic              grant_valid;
  logic [LLID_W-1:0] grant_llid;
  logic [1:0]        grant_n;
  logic [QNT_W:0]    grant_quanta;
  logic              drop_a_valid;
  logic [LLID_W-1:0] drop_a_llid;
  drop_cause_e       drop_a_cause;
  logic              drop_b_valid;
  logic [LLID_W-1:0] drop_b_llid;
  logic [CNT_W-1:0]  drop_b_n;
  logic              rd_req;
  logic [3:0]        rd_counter;
  logic [LLID_W-1:0] rd_llid;
  logic              rd_ack;
  logic [STAT_W-1:0] rd_data;

  llid_stats dut (.*);

  // Reference counts, one array a source and cause
  localparam int SOURCES = 7;
  localparam int ENQUEUED = 0, GRANTED = 1, QUANTA = 2, POOL = 3, ZERO = 4, FIFO = 5, SCAN = 6;
  localparam int COUNTERS = 8;

  logic [31:0] model [SOURCES][NUM_LLID];
  int          errors;
  int          cycle;
  int          reads_checked;
  int          events_applied;
  int          racing_reads;
  bit          bad_model;
  bit          bad_cause;

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors > 20) $fatal(1, "FAIL tb_llid_stats: too many errors");
  endtask

  // Combine the sources as each counter select does
  function automatic logic [31:0] model_value(input int counter, input int llid);
    case (counter)
      0: return model[ENQUEUED][llid];
      1: return model[GRANTED][llid];
      2: return model[QUANTA][llid];
      3: return model[POOL][llid];
      4: return model[ZERO][llid];
      5: return model[FIFO][llid] + model[SCAN][llid];
      6: return model[FIFO][llid];
      7: return model[SCAN][llid];
      default: return '0;
    endcase
  endfunction

  task automatic clear_model();
    for (int c = 0; c < SOURCES; c++)
      for (int i = 0; i < NUM_LLID; i++) model[c][i] = '0;
  endtask

  // Host read state
  bit          reading;
  int          read_counter;
  int          read_llid;
  logic [31:0] acceptable [$];

  // Event mix for the current phase
  int llid_pool;
  int event_percent;
  int read_percent;

  function automatic int pick_llid();
    if (llid_pool >= NUM_LLID) return $urandom_range(NUM_LLID - 1);
    return ($urandom_range(llid_pool - 1) * 37) % NUM_LLID;
  endfunction

  // Drive one cycle of events and reads, mirror them in the model, step
  task automatic step(input bit allow_events, input bit allow_reads);
    enq_valid    = allow_events && $urandom_range(99) < event_percent;
    enq_llid     = 10'(pick_llid());
    grant_valid  = allow_events && $urandom_range(99) < event_percent;
    grant_llid   = 10'(pick_llid());
    grant_n      = 2'(1 + $urandom_range(1));
    grant_quanta = (QNT_W + 1)'($urandom_range(grant_n == 2'd1 ? 288 : 576));
    drop_a_valid = allow_events && $urandom_range(99) < event_percent / 2;
    drop_a_llid  = 10'(pick_llid());
    drop_a_cause = drop_cause_e'($urandom_range(2));
    drop_b_valid = allow_events && $urandom_range(99) < event_percent / 2;
    drop_b_llid  = $urandom_range(3) == 0 ? drop_a_llid : 10'(pick_llid());
    drop_b_n     = $urandom_range(3) == 0 ? 13'(8191) : 13'($urandom_range(40));

    // Start a read now and then
    rd_req = 1'b0;
    if (allow_reads && !reading && $urandom_range(99) < read_percent) begin
      rd_req       = 1'b1;
      read_counter = $urandom_range(15);
      read_llid    = pick_llid();
      rd_counter   = 4'(read_counter);
      rd_llid      = 10'(read_llid);
      reading      = 1;
      acceptable.delete();
    end

    // Apply this cycle's events to the model
    if (enq_valid) model[ENQUEUED][enq_llid] += 1;
    if (grant_valid) begin
      model[GRANTED][grant_llid] += 32'(grant_n);
      model[QUANTA][grant_llid]  += 32'(grant_quanta);
    end
    if (drop_a_valid) begin
      case (drop_a_cause)
        DROP_POOL: model[POOL][drop_a_llid] += 1;
        DROP_ZERO: model[bad_cause ? POOL : ZERO][drop_a_llid] += 1;
        default:   model[FIFO][drop_a_llid] += 1;
      endcase
    end
    if (drop_b_valid) model[SCAN][drop_b_llid] += 32'(drop_b_n);
    if (bad_model && drop_b_valid && drop_b_n == 13'(8191)) model[SCAN][drop_b_llid] += 1;
    events_applied += int'(enq_valid) + int'(grant_valid) + int'(drop_a_valid)
                      + int'(drop_b_valid);

    // Any state from here until the answer is a consistent answer
    if (reading) acceptable.push_back(model_value(read_counter, read_llid));

    @(negedge clk);
    cycle++;

    if (rd_ack) begin
      bit found;
      if (!reading) fail("acknowledge without a read");
      found = 0;
      foreach (acceptable[i]) if (acceptable[i] == rd_data) found = 1;
      if (!found)
        fail($sformatf("read of counter %0d llid %0d returned %0d, model %0d", read_counter,
                       read_llid, rd_data, acceptable[acceptable.size() - 1]));
      if (acceptable.size() > 1 && acceptable[0] != acceptable[acceptable.size() - 1])
        racing_reads++;
      reads_checked++;
      reading = 0;
    end
  endtask

  task automatic quiet();
    enq_valid    = 1'b0;
    grant_valid  = 1'b0;
    drop_a_valid = 1'b0;
    drop_b_valid = 1'b0;
    rd_req       = 1'b0;
  endtask

  // Read every counter of a range and compare at once
  task automatic read_all(input int first, input int last);
    for (int llid = first; llid <= last; llid++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        int waited;
        quiet();
        rd_req     = 1'b1;
        rd_counter = 4'(counter);
        rd_llid    = 10'(llid);
        @(negedge clk);
        cycle++;
        rd_req = 1'b0;
        waited = 0;
        while (!rd_ack && waited < 10) begin
          @(negedge clk);
          cycle++;
          waited++;
        end
        if (!rd_ack) fail("read never acknowledged");
        else if (rd_data != model_value(counter, llid))
          fail($sformatf("counter %0d llid %0d reads %0d, model %0d", counter, llid, rd_data,
                         model_value(counter, llid)));
        reads_checked++;
      end
    end
  endtask

  task automatic wait_read();
    quiet();
    while (reading) step(0, 0);
  endtask

  task automatic apply_reset(input int cycles);
    wait_read();
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    clear_model();
  endtask

  // Random traffic with reads
  task automatic test_random(input int cycles, input int pool, input int percent);
    $display("[%0d] random events: %0d cycles, %0d llids, %0d%% per source", cycle, cycles,
             pool, percent);
    llid_pool = pool;
    event_percent = percent;
    read_percent = 30;
    for (int n = 0; n < cycles; n++) begin
      step(1, 1);
      if (n % 20000 == 19999)
        $display("[%0d]   %0d events, %0d reads checked, %0d raced an update", cycle,
                 events_applied, reads_checked, racing_reads);
    end
    wait_read();
    read_all(0, pool < 64 ? (pool - 1) * 37 % NUM_LLID : 63);
  endtask

  // Resets in mid-traffic, with events and a read in the first cycle after
  task automatic test_resets();
    $display("[%0d] reset in mid-traffic, events and a read in the first cycle after", cycle);
    llid_pool = 8;
    event_percent = 80;
    read_percent = 30;
    repeat (300) step(1, 1);
    apply_reset(3);
    read_percent = 100;
    step(1, 1);
    read_percent = 30;
    repeat (200) step(1, 1);
    wait_read();
    read_all(0, 300);

    $display("[%0d] eight resets in a row, each before the sweep ends", cycle);
    for (int r = 0; r < 8; r++) begin
      repeat (40) step(1, 1);
      apply_reset(1 + r % 3);
    end
    repeat (100) step(1, 1);
    wait_read();
    read_all(0, 1023);

    $display("[%0d] reset after the sweep has finished", cycle);
    llid_pool = NUM_LLID;
    repeat (3000) step(1, 1);
    apply_reset(2);
    repeat (50) step(1, 1);
    wait_read();
    read_all(0, 1023);
  endtask

  // Wrap a drop counter past 2^32
  task automatic test_wrap();
    longint needed;
    $display("[%0d] drive one drop counter past 2^32", cycle);
    quiet();
    needed = (64'd1 << 32) / 8191 + 2;
    for (longint n = 0; n < needed; n++) begin
      drop_b_valid = 1'b1;
      drop_b_llid  = 10'd77;
      drop_b_n     = 13'd8191;
      model[SCAN][77] += 32'd8191;
      @(negedge clk);
      cycle++;
      if (n % 200000 == 199999)
        $display("[%0d]   %0d of %0d scan events", cycle, n + 1, needed);
    end
    quiet();
    @(negedge clk);
    read_all(77, 77);
    $display("[%0d]   counter wrapped to %0d", cycle, model[SCAN][77]);
  endtask

  initial begin
    string test_name;
    errors = 0;
    cycle = 0;
    bad_model = $test$plusargs("bad_model");
    bad_cause = $test$plusargs("bad_cause");
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    clear_model();
    quiet();
    reading = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    if (test_name == "all" || test_name == "random") begin
      test_random(60000, 6, 60);
      test_random(60000, NUM_LLID, 90);
    end
    if (test_name == "all" || test_name == "reset") test_resets();
    if (test_name == "all" || test_name == "wrap") test_wrap();

    $display("[%0d] %0d events, %0d reads checked, %0d raced an update", cycle, events_applied,
             reads_checked, racing_reads);
    if (reads_checked == 0) fail("no reads were checked");
    if (errors == 0) begin
      $display("PASS tb_llid_stats %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_llid_stats %s: %0d errors", test_name, errors);
    end
  end

endmodule
