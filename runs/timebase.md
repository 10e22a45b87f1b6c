# Channel time across forwarded-clock stops

Release 1.0 came back about 93 quanta behind the MAC after every stop of a side's forwarded clock, whatever the stop's length, and the loss added up. The receive restart sequencer stops the side's edge clock for 12 `ctrl_clk` cycles (240 ns) to reset the divider and the gearing together. The MAC's clock runs on meanwhile, so `rx_clk` misses 72 forwarded-clock cycles, 93.75 quanta at the reset RT_STEP. Each stop took these from the 137 quanta by which the commit lead exceeds the worst record wait plus the MAC's lead (1,024 - 497 - 390).

`chan_time` now takes the sequencer's STOP and a falling-edge copy of the count parity into `alloc_clk`. When a stop that the clock ran into ends, it adds 72 forwarded-clock cycles, or 71 if `rx_clk` stopped high, because the divider reset then ends a cycle that was counted whole after one forwarded cycle. The accumulator counts half `rx_clk` cycles, so the restore is exact (*Specification*, Channel time and positions).

## Before and after

`tb/top/run.sh clockstop`, seed 1, with the scenario of 4c25892 (six stops of each side: 1, 50, 200, 5, 20 and 2 us). The release RTL is that of f28cbc9 with two constant probe signals added to `chan_time` for the bench. The time base error counts two forwarded-clock cycles for every `rx_clk` rise, plus the restored cycles, against the MAC model's edge count.

| Figure | Release RTL | 4c25892 |
|---|---|---|
| Verdict | FAIL, 2 model errors, 23 bench errors | PASS |
| Time base error after the first stop of each side | -72 and -71 cycles | 0 and 0 cycles |
| Time base error after the sixth stop of each side | -428 and -430 cycles (557 and 560 quanta) | 0 and 0 cycles |
| Record held to the worst wait, port 0 | 52 quanta after its start was committed | 498 quanta ahead, MAC lead 390 |
| Record held to the worst wait, port 2 | 65 quanta after its start was committed | 500 quanta ahead |
| Smallest commit margin of all records | -65 quanta | 498 quanta |
| Wall time | 48 s | 48 s |

```
REF ERROR port 0 at 994485 ns: record llid 3 ch 0 start 316 length 11 count 1: arrived 52 quanta after its start was committed
[990126.7 ns] time base after 6 stops of each side: worst error 0 forwarded-clock cycles, bound 2
[995940.0 ns] port 0: held record reached the MAC 498 quanta before its start, MAC lead 390
```

The held record is released from the record FIFO once its start is only commit_lead - 497 = 527 quanta ahead of device time, so it reaches the MAC later than the specification's worst record wait allows, by the link after the FIFO.

## The MAC clock model

The first run of the fixed RTL showed one cycle lost at 3 of the 12 restarts. The MAC clock model pulled its clock low at once when a stop began, and a stop that began just after a rising edge left a pulse of no width. The model counted that edge and the device did not. The model now stops only with the clock low, after a whole pulse, and no cycle is lost. A real clock that stops or returns with a runt pulse can still move the time base by one forwarded-clock cycle, which the specification states.

## Unit test

`tb/unit/pack/run.sh`, 28 passed. `chan_time_events` runs eight restart gates, stopped high and low in turn, against one baseline and allows one `rx_clk` cycle. The fixed `chan_time` stays within 0 to 1 quanta. The release `chan_time` (given an unused STOP port) is 94 quanta off after the first gate, and a copy without the half-cycle correction ends 6 quanta off after eight gates.

## Other runs

On 4c25892 the full top-level CI set passed, 22 of 22 with no known miss (`TB_JOBS=4 tb/top/run.sh`, 1,244 s of scenario wall time on four jobs). The smallest margins are clockstop's held records (498 quanta), then ecc (786), resets (906) and relapse (911). The scenario `errors` stops the right-side clock for 200 us and passes as before. `tb/unit/top/run.sh` passed 152 of 152 (clock restart, olt_io and the primitive models), `tb/ref/run.sh` 76 of 76, `flow/lint.sh` and `flow/check_constraints.py` are clean.

`make synth pack` on 259ecf6 took 580 s and packs: 58,306 LUT4 (58,176 in the release), 30,243 flip-flops (30,157), 196 DP16KD and 4 MULT18X18D as before, so the restore is built from shifts and adds.

## Not checked

The rounding of a stop whose STOP edges land within 24 ps of a clock edge, and a clock that stops inside the 240 ns of a stop, are not exercised. The MAC clock model's edges never come that close to the `ctrl_clk` edges. Place and route was not run, so the two new crossings (`time_divider_phase`, `time_restart_gate`) and the new falling-edge flip-flop have not been through `flow/cdc_check.py` or the timing summary.
