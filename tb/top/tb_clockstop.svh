// Stopped forwarded clocks

// Stop one side's forwarded clock in mid-traffic, restart it with its MAC idle,
// and check the flush, the pool and the relock of its two ports
task automatic stop_side_clock(input int side, input real stop_us);
  int       ports [2];
  longint   flushes_before [4];
  longint   drops_before [4];
  longint   resumed_ps;
  real      alarm_clear_us;
  string    name;

  ports = '{2 * side, 2 * side + 1};
  name = side == 0 ? "left" : "right";
  for (int p = 0; p < 4; p++) begin
    flushes_before[p] = rx_count[p].flushes;
    drops_before[p] = ref_stat(p, STAT_DROPPED);
  end

  // Hold grants for a while, so the flush has queued descriptors to drop
  for (int k = 0; k < 2; k++) reg_write(slice_target(ports[k]), SLICE_WINDOW, 32'd0);
  #3us;

  $display("[%t] stopping the %s clock for %0.0f us with %0d and %0d descriptors waiting", $realtime,
           name, stop_us, ref_pending(ports[0]), ref_pending(ports[1]));
  time_check = 1'b0;
  side_clock[side].stopped = 1'b1;
  #(stop_us * 1.0e6);

  // Restart with the MAC idle, so the pool can be compared once the flush ends
  for (int k = 0; k < 2; k++) traffic[ports[k]].enable = 1'b0;
  side_clock[side].stopped = 1'b0;
  resumed_ps = longint'($realtime);
  $display("[%t] %s clock resumed", $realtime, name);

  fork
    time_relock(ports[0], flushes_before[ports[0]], resumed_ps,
                $sformatf("a %0.0f us clock stop", stop_us));
    time_relock(ports[1], flushes_before[ports[1]], resumed_ps,
                $sformatf("a %0.0f us clock stop", stop_us));
  join
  if (alarm_link_down[ports[0]] || alarm_link_down[ports[1]]) begin
    fail($sformatf("side %0d: link alarm still raised after the flush notices of a %0.0f us clock stop",
                   side, stop_us));
  end else begin
    alarm_clear_us = real'(link_up_ps[ports[0]] > link_up_ps[ports[1]]
                           ? link_up_ps[ports[0]] - resumed_ps
                           : link_up_ps[ports[1]] - resumed_ps) / 1.0e6;
    $display("[%t] side %0d relocked after a %0.0f us stop: link alarms clear %0.2f us after the restart",
             $realtime, side, stop_us, alarm_clear_us);
  end

  // Every queued descriptor must be resolved and back in the pool
  #2us;
  for (int k = 0; k < 2; k++) begin
    check_pool_quiet(ports[k], $sformatf("after a %0.0f us clock stop", stop_us));
    if (ref_stat(ports[k], STAT_DROPPED) == drops_before[ports[k]])
      fail($sformatf("port %0d: no drop counted after a %0.0f us clock stop", ports[k], stop_us));
    reg_write(slice_target(ports[k]), SLICE_WINDOW, 32'(WINDOW_QUANTA));
    traffic[ports[k]].enable = 1'b1;
  end
  calibrate_time(1'b0);
  check_restart_time(side, stop_us);
  time_check = 1'b1;
  run_for(10.0, "clockstop");

  // The other side must not have dropped or flushed anything
  for (int p = 2 - 2 * side; p < 4 - 2 * side; p++) begin
    if (ref_stat(p, STAT_DROPPED) != drops_before[p] || rx_count[p].flushes != flushes_before[p])
      fail($sformatf("port %0d disturbed by a %0.0f us stop of the other side's clock: %0d drops, %0d flushes",
                     p, stop_us, ref_stat(p, STAT_DROPPED) - drops_before[p],
                     rx_count[p].flushes - flushes_before[p]));
  end
endtask

// Time base error allowed after a restart, in forwarded-clock cycles: the
// specification's one rx_clk cycle
localparam int RESTART_EDGE_BOUND = 2;
longint restart_error_max = 0;

// Count what each side's time base has taken in, in forwarded-clock cycles:
// two for every rx_clk rise and the cycles each restart restores. Sampled 1 ps
// after the rise, this less the MAC's edge count stays constant while the
// clock runs, so a restart that restores too few or too many cycles shows as
// a step.
longint device_edges [2];
longint restart_base [2];
longint edge_error [2];
longint edge_base [2];

`ifndef TB_NETLIST
for (genvar side = 0; side < 2; side++) begin : g_edges
  always @(posedge dut.u_io.g_time[side].u_chan_time.rx_clk) begin
    device_edges[side] += 2;
    #1ps;
    edge_error[side] = device_edges[side] - side_edges[side];
  end

  always @(posedge dut.u_io.g_time[side].u_chan_time.clk) begin
    if (dut.u_io.g_time[side].u_chan_time.restore)
      device_edges[side] += dut.u_io.g_time[side].u_chan_time.stopped_high ? 71 : 72;
  end
end
`endif

// Device time minus MAC time of one side in quanta x 65536, the least lagging
// of 64 allocator cycles. It reads the accumulator where the design has one,
// because rt_pos drops the fraction, and it still depends on the phase of the
// forwarded clock against alloc_clk by up to two forwarded-clock cycles.
task automatic fine_offset(input int side, output longint offset);
  longint device;
  longint diff;
  offset = -(longint'(1) << 62);
  repeat (64) begin
    @(posedge dut.g_port[0].u_slice.alloc_clk);
`ifdef TB_NETLIST
    device = fpga_rt_pos(side) << 16;
`else
    device = side == 0 ? longint'(dut.u_io.g_time[0].u_chan_time.rt_acc) >> 1
                       : longint'(dut.u_io.g_time[1].u_chan_time.rt_acc) >> 1;
`endif
    diff = (device - side_edges[side] * RT_STEP / 2) & ((longint'(1) << 40) - 1);
    if (diff >= (longint'(1) << 39)) diff -= longint'(1) << 40;
    if (diff > offset) offset = diff;
  end
endtask

// Compare each side's time base with the MAC clock against the offset taken
// before the first stop. A netlist run has only the sampled figure, which is
// allowed two more forwarded-clock cycles for its phase and one quantum for
// rt_pos.
task automatic check_restart_time(input int stopped_side, input real stop_us);
  longint offset;
  longint error;
  real    sampled;
  for (int side = 0; side < 2; side++) begin
    fine_offset(side, offset);
    sampled = real'(offset - restart_base[side]) / 65536.0;
`ifdef TB_NETLIST
    error = longint'(sampled / (real'(RT_STEP) / 131072.0));
    if (sampled > 6.5 || sampled < -6.5)
      fail($sformatf("side %0d time base %0.2f quanta off after a %0.0f us stop of side %0d",
                     side, sampled, stop_us, stopped_side));
`else
    error = edge_error[side] - edge_base[side];
    if (error > RESTART_EDGE_BOUND || error < -RESTART_EDGE_BOUND)
      fail($sformatf("side %0d time base %0d forwarded-clock cycles off after a %0.0f us stop of side %0d, bound %0d",
                     side, error, stop_us, stopped_side, RESTART_EDGE_BOUND));
`endif
    $display("[%t] side %0d time base %0d forwarded-clock cycles from its offset to the MAC clock (sampled %0.2f quanta)",
             $realtime, side, error, sampled);
    if (error < 0) error = -error;
    if (error > restart_error_max) restart_error_max = error;
  end
endtask

`ifndef TB_NETLIST
// Keep the record FIFO of one port from being read
task automatic hold_record_reads(input int port, input bit hold);
  case (port)
    0: if (hold) begin
         force dut.g_port[0].u_slice.rec_rd_en = 1'b0;
         force dut.g_port[0].u_slice.rec_rd_empty = 1'b1;
       end else begin
         release dut.g_port[0].u_slice.rec_rd_en;
         release dut.g_port[0].u_slice.rec_rd_empty;
       end
    2: if (hold) begin
         force dut.g_port[2].u_slice.rec_rd_en = 1'b0;
         force dut.g_port[2].u_slice.rec_rd_empty = 1'b1;
       end else begin
         release dut.g_port[2].u_slice.rec_rd_en;
         release dut.g_port[2].u_slice.rec_rd_empty;
       end
    default: fail($sformatf("hold_record_reads: no path for port %0d", port));
  endcase
endtask

// Send one descriptor to an idle port and hold its record in the record FIFO
// until it can reach the MAC no earlier than the specification's worst record
// wait allows (commit_lead - 497 quanta of device time before its start). The
// reference model then checks it against the MAC's own time and lead.
task automatic hold_worst_record(input int port);
  localparam int WORST_WAIT = 497;
  frame_t      frame;
  logic [13:0] start;
  int          ahead;
  longint      records_before;
  real         held_us;
  bit          caught;

  traffic[port].enable = 1'b0;
  while (ref_pending(port) > 0) #100ns;
  #2us;
  records_before = ref_stat(port, STAT_RECORDS);
  hold_record_reads(port, 1'b1);
  frame.llid = 8 * port + 3;
  frame.length = 64;
  directed[port].push_back(frame);

  // Catch the record as it is written
  caught = 1'b0;
  for (int cycle = 0; cycle < 2000 && !caught; cycle++) begin
    @(posedge dut.g_port[0].u_slice.alloc_clk);
    if (port == 0 && dut.g_port[0].u_slice.rec_wr_en
        && dut.g_port[0].u_slice.rec_wr_data.hdr == 2'b01) begin
      start = dut.g_port[0].u_slice.rec_wr_data.payload[26:13];
      caught = 1'b1;
    end
    if (port == 2 && dut.g_port[2].u_slice.rec_wr_en
        && dut.g_port[2].u_slice.rec_wr_data.hdr == 2'b01) begin
      start = dut.g_port[2].u_slice.rec_wr_data.payload[26:13];
      caught = 1'b1;
    end
  end
  if (!caught) begin
    hold_record_reads(port, 1'b0);
    fail($sformatf("port %0d: no record written for the held descriptor", port));
    return;
  end

  // Release the FIFO once the start is only the worst case ahead of device time
  held_us = $realtime;
  do begin
    @(posedge dut.g_port[0].u_slice.alloc_clk);
    ahead = int'((start - 14'(fpga_rt_pos(port / 2))) & 14'h3fff);
    if (ahead >= 8192) ahead -= 16384;
  end while (ahead > COMMIT_LEAD - WORST_WAIT);
  hold_record_reads(port, 1'b0);
  held_us = ($realtime - held_us) / 1.0e6;
  $display("[%t] port %0d: record of start %0d held %0.2f us in the record FIFO, released %0d quanta ahead of device time",
           $realtime, port, start, held_us, ahead);

  #2us;
  if (ref_stat(port, STAT_RECORDS) != records_before + 1)
    fail($sformatf("port %0d: %0d records after the held one, expected 1", port,
                   ref_stat(port, STAT_RECORDS) - records_before));
  else
    $display("[%t] port %0d: held record reached the MAC %0d quanta before its start, MAC lead %0d",
             $realtime, port, ref_stat(port, STAT_LAST_MARGIN), MAC_LEAD);
  traffic[port].enable = 1'b1;
endtask
`endif

// Take each side's time base offset before the first stop
task automatic take_time_base();
  for (int side = 0; side < 2; side++) begin
    fine_offset(side, restart_base[side]);
    edge_base[side] = edge_error[side];
  end
endtask

task automatic scenario_clockstop();
  real stops [6];
  stops = '{1.0, 50.0, 200.0, 5.0, 20.0, 2.0};
  for (int p = 0; p < 4; p++) set_traffic(p, 10.0, 8 * p, 8, 64, 512);
  run_for(5.0, "clockstop");
  take_time_base();
  foreach (stops[i]) begin
    stop_side_clock(0, stops[i]);
    stop_side_clock(1, stops[i]);
  end
  $display("[%t] time base after %0d stops of each side: worst error %0d forwarded-clock cycles, bound %0d",
           $realtime, $size(stops), restart_error_max, RESTART_EDGE_BOUND);
`ifndef TB_NETLIST
  hold_worst_record(0);
  hold_worst_record(2);
`endif
  drain(200.0);
endtask

// LINK_STATUS of each port of a side while that side's forwarded clock stays
// stopped: neither locked nor alive, and flushing
localparam logic [31:0] STATUS_RUNNING    = 32'h3;
localparam logic [31:0] STATUS_STOPPED    = 32'h4;

task automatic check_stopped_status(input int side, input bit high);
  int     stopped [2];
  int     running [2];
  longint flushes_before [2];
  longint resumed_ps;
  string  level;

  stopped = '{2 * side, 2 * side + 1};
  running = '{2 - 2 * side, 3 - 2 * side};
  level = high ? "high" : "low";
  for (int k = 0; k < 2; k++) flushes_before[k] = rx_count[stopped[k]].flushes;

  $display("[%t] stopping the side %0d clock %s", $realtime, side, level);
  time_check = 1'b0;
  side_clock[side].stop_high = high;
  side_clock[side].stopped = 1'b1;
  #20us;
  for (int k = 0; k < 2; k++) begin
    if (!alarm_link_down[stopped[k]])
      fail($sformatf("port %0d: alarm_link_down low 20 us into a stop %s", stopped[k], level));
    reg_expect(slice_target(stopped[k]), SLICE_LINK_STATUS, STATUS_STOPPED,
               $sformatf("port %0d LINK_STATUS 20 us into a clock stop %s", stopped[k], level));
    reg_expect(slice_target(running[k]), SLICE_LINK_STATUS, STATUS_RUNNING,
               $sformatf("port %0d LINK_STATUS while the other side is stopped %s", running[k],
                         level));
  end

  // Restart and relock before the next stop
  side_clock[side].stopped = 1'b0;
  resumed_ps = longint'($realtime);
  $display("[%t] side %0d clock resumed", $realtime, side);
  fork
    time_relock(stopped[0], flushes_before[0], resumed_ps, $sformatf("a stop %s", level));
    time_relock(stopped[1], flushes_before[1], resumed_ps, $sformatf("a stop %s", level));
  join
  #2us;
  for (int k = 0; k < 2; k++)
    reg_expect(slice_target(stopped[k]), SLICE_LINK_STATUS, STATUS_RUNNING,
               $sformatf("port %0d LINK_STATUS after the relock", stopped[k]));
  calibrate_time(1'b0);
  time_check = 1'b1;
endtask

task automatic scenario_link_status_stop();
  for (int p = 0; p < 4; p++) set_traffic(p, 5.0, 8 * p, 8, 64, 512);
  run_for(5.0, "link_status_stop");
  check_stopped_status(1, 1'b0);
  run_for(5.0, "link_status_stop");
  check_stopped_status(1, 1'b1);
  run_for(5.0, "link_status_stop");
  drain(200.0);
  check_undisturbed(4'b1100, "on the left side");
endtask
