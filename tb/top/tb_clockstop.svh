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

task automatic scenario_clockstop();
  real stops [3];
  stops = '{1.0, 50.0, 200.0};
  for (int p = 0; p < 4; p++) set_traffic(p, 10.0, 8 * p, 8, 64, 512);
  run_for(5.0, "clockstop");
  foreach (stops[i]) begin
    stop_side_clock(0, stops[i]);
    stop_side_clock(1, stops[i]);
  end
  drain(200.0);
endtask
