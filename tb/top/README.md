# Top-level testbench

The testbench drives `olt_top` at its pins the way the two MAC ASICs and the host CPU do. Each side has a 300 MHz MAC clock with its own ppm offset and slow drift, forwarded on `rx_fclk_l` or `rx_fclk_r`, and each port has a descriptor transmitter on that clock and an envelope record receiver on `tx_fclk_l` or `tx_fclk_r`. A bit-level QSPI host reads and writes registers as the *Register map* describes. Every decoded record and notice is checked at once by the serial reference model in `tb/ref`, and the debug probes of every port slice are checked on every allocator cycle.

It runs in Verilator with `--binary --timing`. The MAC clocks need delays finer than a picosecond to express 100 ppm, the DDR lanes change half a bit before each forwarded-clock edge, and the ECP5 primitive models generate their own clocks, so timed SystemVerilog processes describe all of this more directly than a C++ main loop would.

## Running

```
tb/top/run.sh                    # the CI set
tb/top/run.sh smoke errors       # chosen scenarios
tb/top/run.sh --long rate1000    # full-length run for a release
```

The script builds once into `build/tb/obj`, runs the scenarios in parallel, prints progress every 30 s, and ends with `N passed, N failed`. Each scenario writes its log to `build/tb/logs/<scenario>.log` and one line to `build/tb/summary.txt`. A scenario that crashes, prints no summary or runs past its time limit fails. The whole CI set takes about 3 minutes on 15 cores, most of it the build.

| Variable | Default | Use |
|---|---|---|
| `TB_JOBS` | 12 | scenarios run at once |
| `TB_TIMEOUT` | 900 | wall-clock limit of one scenario in seconds |
| `TB_SEED` | 1 | seed of the traffic generators |
| `TB_DUT_FILES` | the RTL and `sim/ecp5` | other design sources, for example a copy with a planted fault |
| `TB_VFLAGS` | empty | extra Verilator options, for example `--coverage-line` or `+define+TB_NETLIST` |
| `TB_BUILD_JOBS` | 0 (every core) | parallel jobs of the Verilator build |

With `+define+TB_NETLIST` the bench runs on the synthesized netlist through `tb/netlist/olt_top_shell.sv` and leaves out the free-plus-queued and dual-grant probes, which synthesis removes.

## Scenarios

Every scenario ends by stopping traffic and waiting until each descriptor has left or been dropped, and then runs the final checks of the reference model. The lengths below are those of the CI set, and `--long` runs about ten times longer.

| Scenario | Traffic | Passes when |
|---|---|---|
| smoke | 5 M/s per port, 8 LLIDs, 64 to 1,518 bytes, 20 us | model and probes clean |
| stalls | 12 M/s on average, sending 2 to 3.5 us and stalling 3 us, bursts of up to 200 at line rate | clean, no drop |
| errors | isolated CRC, header and zero-length errors and a 3-block slip, a 4-block bad burst, then a 24-block burst on port 0 and a 30-block slip on port 2, then the right-side clock stopped for 200 us | every damaged descriptor is dropped by a notice, every relock (line good again to flush notice) within 50 us, LOCK_LOSSES and CRC_ERRORS match, port 1 never disturbed |
| resets | each domain reset alone for about 1 us at 8 M/s | a register write whose last edge meets the release lands, links and records resume, model clean |
| drift | 12 M/s with the sides at +97 and -97 ppm plus 3 ppm of drift, 400 us | clean, FPGA time within 16 quanta of the MAC clock |
| collide | one LLID per port, 48 frames of distinct sizes, then 40 M/s of 64 to 100 bytes | clean, at least one dual grant with an enqueue in flight on every port |
| rate16 | 40 M/s of 64-byte frames over 16 LLIDs at weight 1 | delivered at least 98% of offered over 150 us, no drop |
| rate1000 | 40 M/s of 64-byte frames over 1,000 LLIDs | as rate16 |
| backlog1 | 40 M/s of 64-byte frames on one LLID | as rate16 |
| drain | 200 frames of 1,500 bytes at line rate, then 64-byte frames at 40 M/s | no drop, model clean, backlog peak logged |
| fill25 | 25 M/s of 190-byte frames over 64 LLIDs | as rate16 |
| idle | single descriptors of random LLID and size, 4 us apart on each port | every latency under 1 us |

The weights of rate1000 stay at their reset value, because an LLID that sends one descriptor every 25 us drains on each visit and never spends its deficit.

## Checks

| Check | Made by |
|---|---|
| every descriptor leaves once, in order within its LLID, or is dropped by a notice | reference model |
| a damaged or zero-length descriptor is never delivered and is covered by a notice | reference model |
| record length equals the quanta of its frames | reference model |
| per channel, no overlap, and any gap ends on a codeword payload boundary | reference model |
| a record arrives before its start is committed and starts within the window | reference model |
| free plus queued equals 4,096 on every allocator cycle | `dbg_free_count`, `dbg_queued_total` |
| dual grants of one LLID, and those with an enqueue in flight, are counted | `dbg_dual_same_llid`, `dbg_dual_enq_inflight` |
| no bad record block while none is expected, and no ECC alarm | record receiver, `alarm_ecc` |

Latency runs from the last bit of a descriptor block to the last bit of its record at the pins.

## Time base

The MAC real time of a side is its forwarded clock counted in `rx_clk` cycles times `rt_step`. The record link carries no time stamp and the FPGA counts its positions from its own reset, so after power-on and after an allocator reset the bench samples `rt_pos` of the side over 64 allocator cycles and adopts the least-lagging offset. From then on only the MAC clock is used. Every 10 us the offset is sampled again and compared, and after a clock stop or another reset the difference is reported as a time jump while the MAC's own view is kept, as a real MAC would keep it.

## Notices

A drop notice is resolved against the latest run of waiting descriptors with its seq, as the *Specification* prescribes. A flush notice is resolved against the first descriptor with its seq sent after the link-down alarm cleared, because more than 512 descriptors can be sent between a relock and its flush notice. Records lost to a transmit or allocator reset carry no notice, so the bench opens a loss window around those resets. Inside it the model skips waiting descriptors that a later record of their LLID shows to be lost, counts them as lost instead of failing, and does not check gaps between envelopes.
