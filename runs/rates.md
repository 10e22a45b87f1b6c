# Full-length rates

The five traffic scenarios that load every port at the contracted rate were run at full length in Verilator on commit 6bf5cb8, with `make rates` (`flow/rates.sh`, which calls `tb/top/run.sh --long` with four scenarios at a time). Verilator 5.046 built the testbench in 330 s, and each scenario took 39 to 78 s of wall time.

`flow/rates.py` reads each port's delivered rate from the log. Where the scenario measures its own window (rate16, rate1000, backlog1, a window of 2,000 us after warm-up) the testbench's figure is used. For collide and drain the rate is counted between the first and the last progress line of the traffic phase. A port passes when it delivers 40.00 M/s to two decimals, so anything below 39.995 M/s fails. Every scenario must also pass its own checks against the reference model.

| Scenario | Simulated | Sent | Delivered | Dropped | Max latency | Result |
|---|---:|---:|---:|---:|---:|---|
| rate16 | 2,121 us | 326,513 | 326,513 | 0 | 2,394 ns | pass |
| rate1000 | 2,059 us | 324,796 | 324,796 | 0 | 2,404 ns | pass |
| backlog1 | 2,039 us | 321,598 | 321,598 | 0 | 2,440 ns | pass |
| collide | 2,029 us | 320,008 | 320,008 | 0 | 2,440 ns | pass |
| drain | 1,028 us | 160,264 | 160,264 | 0 | 624,783 ns | pass |

The latency of drain includes the 1,000 frames of 1,500 bytes sent at line rate ahead of the 64-byte traffic, which peaked at 947 waiting descriptors on every port. Collide counted 163, 179, 159 and 159 dual grants of one LLID with an enqueue in flight on ports 0 to 3.

## Per-port rates

| Scenario | Port | Offered M/s | Delivered M/s | Window | Result |
|---|---:|---:|---:|---|---|
| rate16 | 0 | 40.00 | 40.00 | measured window | pass |
| rate16 | 1 | 40.00 | 40.00 | measured window | pass |
| rate16 | 2 | 40.00 | 40.00 | measured window | pass |
| rate16 | 3 | 40.00 | 40.00 | measured window | pass |
| rate1000 | 0 | 40.00 | 40.00 | measured window | pass |
| rate1000 | 1 | 40.00 | 40.00 | measured window | pass |
| rate1000 | 2 | 40.00 | 40.00 | measured window | pass |
| rate1000 | 3 | 40.00 | 40.00 | measured window | pass |
| backlog1 | 0 | 40.00 | 40.00 | measured window | pass |
| backlog1 | 1 | 40.00 | 40.00 | measured window | pass |
| backlog1 | 2 | 40.00 | 40.00 | measured window | pass |
| backlog1 | 3 | 40.00 | 40.00 | measured window | pass |
| collide | 0 | 40.00 | 40.00 | 212 to 2012 us | pass |
| collide | 1 | 40.00 | 40.00 | 212 to 2012 us | pass |
| collide | 2 | 40.00 | 40.00 | 212 to 2012 us | pass |
| collide | 3 | 40.00 | 40.00 | 212 to 2012 us | pass |
| drain | 0 | 40.04 | 40.37 | 22 to 1012 us | pass |
| drain | 1 | 40.04 | 40.37 | 22 to 1012 us | pass |
| drain | 2 | 40.04 | 40.37 | 22 to 1012 us | pass |
| drain | 3 | 40.04 | 40.37 | 22 to 1012 us | pass |

The drain figures run above 40 M/s because the port works off its backlog of long frames while the 64-byte traffic continues.

The rate check was seen to fail once on a copy of the rate16 log in which port 2 was edited to deliver 39.99 M/s (`rates: rate16 port 2 ... FAIL`, one failure).

## Not covered

The remaining seven scenarios of the CI set (smoke, stalls, errors, resets, drift, fill25, idle) were not run at full length, since none of them loads a port at 40 M/s. Only seed 1 of the traffic generators was used.
