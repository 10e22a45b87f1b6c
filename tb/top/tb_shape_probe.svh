// Shaping probes

// The probes reach into the shaping logic of each slice. Every name they use
// is listed in the defines below, so that a change of hierarchy is made here
// only.
`ifndef TB_NETLIST
`define SHAPE_SLICE(p)           dut.g_port[p].u_slice
`define SHAPE_PARKED_OUTCOME(p)  (`SHAPE_SLICE(p).outcome_valid && `SHAPE_SLICE(p).outcome == olt_pkg::OUT_PARKED)
`define SHAPE_RELEASE_VALID(p)   (`SHAPE_SLICE(p).release_valid && `SHAPE_SLICE(p).release_taken)
`define SHAPE_RELEASE_LLID(p)    `SHAPE_SLICE(p).release_llid
`define SHAPE_WRITE_LANDED(p)    (`SHAPE_SLICE(p).profile_rate_wr || `SHAPE_SLICE(p).profile_burst_wr || `SHAPE_SLICE(p).index_landed)
`define SHAPE_BUCKET_TABLE(p)    `SHAPE_SLICE(p).u_grant.u_bucket_table
`define SHAPE_LINK_TABLE(p)      `SHAPE_SLICE(p).u_grant.u_calendar.u_links
`define SHAPE_WEIGHT_TABLE(p)    `SHAPE_SLICE(p).u_scheduler.weight_table
`define SHAPE_GRANT(p)           `SHAPE_SLICE(p).u_grant
`define SHAPE_CHASE(p)           `SHAPE_SLICE(p).u_grant.u_chase
`endif

localparam int CHASE_CONTEXTS   = 5;
// A parked LLID's context must be free 19 cycles after the park, plus one
// cycle for each cycle that its reads or its held merge slot lose to other work
localparam int CONTEXT_BOUND    = 19;

longint probe_parks [4];
longint probe_releases [4];
longint probe_ring_misses [4];
longint probe_context_misses [4];
longint probe_parked_max [4];
longint probe_cycle [4];
longint probe_landed_at [4];
longint probe_released_at [4][1024];
bit     probes_built = 1'b0;

`ifndef TB_NETLIST
initial probes_built = 1'b1;

// Follow every LLID on and off the ring and the calendar. An LLID joins on
// JOIN or REJOIN, leaves on DRAINED or PARKED and comes back on a release,
// and no event may find it where it already is.
for (genvar p = 0; p < 4; p++) begin : g_shape_probe
  bit     on_ring [1024];
  bit     parked [1024];
  longint parked_at [1024];
  longint context_lost [1024];
  longint cycle = 0;
  int     parked_count = 0;

  task automatic ring_miss(input string text);
    probe_ring_misses[p]++;
    if (probe_ring_misses[p] <= 5) fail($sformatf("port %0d: %s", p, text));
  endtask

  function automatic void forget();
    for (int l = 0; l < 1024; l++) begin
      on_ring[l] = 1'b0;
      parked[l] = 1'b0;
    end
    parked_count = 0;
  endfunction

  initial forget();

  // Find whether a context lost this cycle to port B or to the merge slot
  function automatic bit context_lost_now(input int k);
    bit reads_due;
    bit read_lost;
    bit merge_lost;

    reads_due  = `SHAPE_CHASE(p).credit[k] != '0 || `SHAPE_CHASE(p).link_only_next[k];
    read_lost  = (reads_due && !`SHAPE_CHASE(p).issued[k])
                 || (`SHAPE_CHASE(p).reading[k] && !`SHAPE_CHASE(p).rd_valid);
    merge_lost = !reads_due && !`SHAPE_CHASE(p).reading[k] && !`SHAPE_CHASE(p).landing[k]
                 && `SHAPE_GRANT(p).merge_hold && !`SHAPE_GRANT(p).p_merge;
    return read_lost || merge_lost;
  endfunction

  always @(posedge `SHAPE_SLICE(p).alloc_clk) begin
    int llid;
    cycle++;
    probe_cycle[p] = cycle;
    if (`SHAPE_SLICE(p).alloc_rst || `SHAPE_SLICE(p).pool_reset) begin
      forget();

      // The counters restart with the allocator
      if (`SHAPE_SLICE(p).alloc_rst) begin
        probe_parks[p] = 0;
        probe_releases[p] = 0;
      end
    end else begin
      // Take the outcomes first, since an LLID may leave and join in one cycle
      if (`SHAPE_PARKED_OUTCOME(p)) begin
        llid = int'(`SHAPE_SLICE(p).outcome_llid);
        probe_parks[p]++;
        if (parked[llid]) ring_miss($sformatf("llid %0d parked twice", llid));
        parked[llid] = 1'b1;
        parked_at[llid] = cycle;
        context_lost[llid] = 0;
        parked_count++;
        on_ring[llid] = 1'b0;
      end
      if (`SHAPE_SLICE(p).outcome_valid && `SHAPE_SLICE(p).outcome == olt_pkg::OUT_DRAINED) begin
        llid = int'(`SHAPE_SLICE(p).outcome_llid);
        on_ring[llid] = 1'b0;
      end

      // Time the first profile or index write since the mark was cleared
      if (`SHAPE_WRITE_LANDED(p) && probe_landed_at[p] < 0) probe_landed_at[p] = cycle;

      // Check the ring's sources
      if (`SHAPE_SLICE(p).join_valid) begin
        llid = int'(`SHAPE_SLICE(p).join_entry.llid);
        if (on_ring[llid] || parked[llid])
          ring_miss($sformatf("join of llid %0d, which is %s", llid,
                              parked[llid] ? "parked" : "on the ring"));
        on_ring[llid] = 1'b1;
      end
      if (`SHAPE_RELEASE_VALID(p)) begin
        llid = int'(`SHAPE_RELEASE_LLID(p));
        probe_releases[p]++;
        probe_released_at[p][llid] = cycle;
        if (!parked[llid] || on_ring[llid])
          ring_miss($sformatf("release of llid %0d, which is %s", llid,
                              on_ring[llid] ? "on the ring" : "not parked"));
        parked[llid] = 1'b0;
        parked_count--;
        on_ring[llid] = 1'b1;
      end

      if (parked_count > probe_parked_max[p]) probe_parked_max[p] = parked_count;

      // No chase context may hold a parked LLID past its bound
      for (int k = 0; k < CHASE_CONTEXTS; k++) begin
        llid = int'(`SHAPE_CHASE(p).owner[k]);
        if (`SHAPE_CHASE(p).busy[k] && parked[llid] && cycle > parked_at[llid]) begin
          if (context_lost_now(k)) context_lost[llid]++;
          if (cycle - parked_at[llid] > CONTEXT_BOUND + context_lost[llid]) begin
            probe_context_misses[p]++;
            if (probe_context_misses[p] <= 5)
              fail($sformatf("port %0d: chase context %0d holds llid %0d, parked %0d cycles ago with %0d lost",
                             p, k, llid, cycle - parked_at[llid], context_lost[llid]));
          end
        end
      end
    end
  end
end

// Plant a bit error in a bucket word, a calendar link or a weight word's index
task automatic plant_shape_error(input int port, input int table_index, input int llid,
                                 input int bit_index);
  @(negedge `SHAPE_SLICE(0).alloc_clk);
  case (port)
    0: plant_on(0, table_index, llid, bit_index);
    1: plant_on(1, table_index, llid, bit_index);
    2: plant_on(2, table_index, llid, bit_index);
    default: plant_on(3, table_index, llid, bit_index);
  endcase
endtask

`define SHAPE_PLANT(p) \
  case (table_index) \
    0: `SHAPE_BUCKET_TABLE(p).backdoor_flip(10'(llid), 6'(bit_index)); \
    1: `SHAPE_LINK_TABLE(p).backdoor_flip(10'(llid), 5'(bit_index)); \
    default: `SHAPE_WEIGHT_TABLE(p)[llid][10 + bit_index] = !`SHAPE_WEIGHT_TABLE(p)[llid][10 + bit_index]; \
  endcase

task automatic plant_on(input int port, input int table_index, input int llid, input int bit_index);
  case (port)
    0: begin `SHAPE_PLANT(0) end
    1: begin `SHAPE_PLANT(1) end
    2: begin `SHAPE_PLANT(2) end
    default: begin `SHAPE_PLANT(3) end
  endcase
endtask
`else
task automatic plant_shape_error(input int port, input int table_index, input int llid,
                                 input int bit_index);
  fail("a netlist run has no backdoor into the bucket, link and weight tables");
endtask
`endif

// Compare the counters with the events the probes saw
task automatic check_shape_probes(input int port, input shape_counters_t counters);
  if (!probes_built) return;
  $display("[%t] port %0d probes: %0d parks, %0d releases, at most %0d parked at once, %0d ring and %0d context misses",
           $realtime, port, probe_parks[port], probe_releases[port], probe_parked_max[port],
           probe_ring_misses[port], probe_context_misses[port]);
  if (counters.parks != probe_parks[port] || counters.releases != probe_releases[port])
    fail($sformatf("port %0d: PARKS %0d and RELEASES %0d, the probes saw %0d and %0d", port,
                   counters.parks, counters.releases, probe_parks[port], probe_releases[port]));
endtask
