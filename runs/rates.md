# Full-length rates

The traffic scenarios that load every port at the contracted 40 M/s were run at full length in Verilator on the release commit affe207, as the rates stage of `make release` (`flow/rates.sh`, which calls `tb/top/run.sh --long`), from a clean clone on a machine shared with the release's other stages. The testbench was built in 723 s and the stage took 1,000 s. The same run on ee6f5cd, before the closure and grant-loop changes, gave the same figures to the descriptor.

`flow/rates.py` reads each port's delivered rate from the log. Where the scenario measures its own window (rate16, rate1000, backlog1, a window of 2,000 us after warm-up) the testbench's figure is used. For drain the rate is counted between the first and the last progress line of the traffic phase. A port passes when it delivers 40.00 M/s to two decimals, so anything below 39.995 M/s fails. Every scenario must also pass its own checks against the reference model.

| Scenario | Simulated | Sent | Delivered | Dropped | Max latency | Dual grants with enqueue (ports 0 to 3) | Wall | Result |
|---|---:|---:|---:|---:|---:|---|---:|---|
| rate16 | 3,324 us | 326,512 | 326,512 | 0 | 2,381 ns | 0 | 102 s | pass |
| rate1000 | 10,717 us | 324,796 | 324,796 | 0 | 2,404 ns | 0 | 276 s | pass |
| backlog1 | 2,244 us | 321,598 | 321,598 | 0 | 2,436 ns | 164, 164, 158, 158 | 72 s | pass |
| drain | 2,763 us | 160,264 | 160,264 | 0 | 622,329 ns | 873, 873, 508, 508 | 78 s | pass |

The simulated times include the end-of-run register reads, which at full length read 128 LLIDs a port and make rate1000 the longest run. The latency of drain includes the 1,000 frames of 1,500 bytes sent at line rate ahead of the 64-byte traffic, which peaked at 954 waiting descriptors on every port.

## Per-port rates

| Scenario | Port | Offered M/s | Delivered M/s | Window | Result |
|---|---:|---:|---:|---|---|
| rate16 | 0 to 3 | 40.00 | 40.00 | measured window | pass |
| rate1000 | 0 to 3 | 40.00 | 40.00 | measured window | pass |
| backlog1 | 0 to 3 | 40.00 | 40.00 | measured window | pass |
| drain | 0, 1 | 40.04 | 40.37 | 21 to 1011 us | pass |
| drain | 2, 3 | 40.04 | 40.38 | 21 to 1011 us | pass |

The drain figures run above 40 M/s because the port works off its backlog of long frames while the 64-byte traffic continues.

## The collision scenarios are not rate scenarios

The run on 6bf5cb8 included a scenario named collide, which the testbench no longer has, so `make rates` stopped on an unknown scenario. Its successors, collide01 and collide23, were run at full length in its place and failed the rate check on every loaded port:

```
rates: collide01 port 0 offered 40.00 M/s, delivered 37.52 M/s (25 to 1088 us) FAIL
rates: collide23 port 2 offered 40.00 M/s, delivered 37.53 M/s (25 to 1269 us) FAIL
```

They send one LLID a port at 40 M/s with frames of 136 and 144 bytes, which with the 20-byte frame overhead take 20 and 21 quanta of 8 bytes. That is 820 M quanta/s, above the 781 M quanta/s of two 25 Gb/s channels, so the channels cap the port at about 38 M/s and the queue grows (2,700 waiting and 81 us latency at the end of collide01). The scenarios overload the channels on purpose, to keep both of them granting the same LLID, and they end when their collision counts reach the target, so `--long` does not lengthen them. They stay in the CI set for their own checks, and `make rates` now runs the four scenarios above. Rates under collisions are still shown, because backlog1 and drain grant one LLID on both channels at 40 M/s, 158 to 873 times a port with an enqueue in flight.

This failure also showed once more that the rate check works. It was first seen to fail on a copy of the rate16 log in which port 2 was edited to deliver 39.99 M/s.

## Not covered

The other scenarios of the CI set were not run at full length, since none of them loads a port at 40 M/s. Only seed 1 of the traffic generators was used.

## Main branch with the release 1.0 defects fixed

`make rates` was run on 4626c3b, whose RTL is that of da2376e (the receive aligner, notice, time base and store-side fixes), on a machine shared with other builds. The testbench was built in 414 s. Every port of every scenario delivers its offered rate, as on the release.

| Scenario | Simulated | Sent | Delivered | Dropped | Max latency | Dual grants with enqueue (ports 0 to 3) | Wall | Result |
|---|---:|---:|---:|---:|---:|---|---:|---|
| rate16 | 3,324 us | 326,512 | 326,512 | 0 | 2,379 ns | 0 | 58 s | pass, 40.00 M/s a port |
| rate1000 | 10,717 us | 324,796 | 324,796 | 0 | 2,387 ns | 0 | 186 s | pass, 40.00 M/s a port |
| backlog1 | 2,244 us | 321,598 | 321,598 | 0 | 2,480 ns | 141, 141, 161, 161 | 40 s | pass, 40.00 M/s a port |
| drain | 2,763 us | 160,264 | 160,264 | 0 | 637,814 ns | 911, 911, 960, 960 | 48 s | pass, 40.36 M/s a port |

```
rates: commit 4626c3b, 16 port rates, 0 failure(s), table in build/rates/rates.md
```

The grant unit grants a single backlogged LLID 41.62 M/s since the store-side change (48.1 M/s before), and at the top level backlog1 still carries 40.00 M/s on every port. Its latency rose by 44 ns and drain's by 15 us, because a returned descriptor is taken a cycle later.
