# Top-level testbench

The testbench drives `olt_top` at its pins the way the two MAC ASICs and the host CPU do. Each side has a 300 MHz MAC clock with its own ppm offset and slow drift, forwarded on `rx_fclk_l` or `rx_fclk_r`, and each port has a descriptor transmitter on that clock and an envelope record receiver on `tx_fclk_l` or `tx_fclk_r`. A bit-level QSPI host reads and writes registers as the *Register map* describes. Every decoded record and notice is checked at once by the serial reference model in `tb/ref`, and the debug probes of every port slice are checked on every allocator cycle.

It runs in Verilator with `--binary --timing`. The MAC clocks need delays finer than a picosecond to express 100 ppm, the DDR lanes change half a bit before each forwarded-clock edge, and the ECP5 primitive models generate their own clocks, so timed SystemVerilog processes describe all of this more directly than a C++ main loop would.

## Running

```
tb/top/run.sh                    # the CI set
tb/top/run.sh smoke errors       # chosen scenarios
tb/top/run.sh --long rate1000    # full-length run for a release
```

The script builds once into `build/tb/obj`, runs the scenarios in parallel, prints progress every 30 s, and ends with `N passed, N failed`. Each scenario writes its log to `build/tb/logs/<scenario>.log` and one line to `build/tb/summary.txt`. A scenario that crashes, prints no summary or runs past its time limit fails. The limits are 900 s of wall-clock time and 3,000 us of simulated time (20,000 us with `--long`), of which the counter reads at the end take up to 1.4 ms. The whole CI set takes about 3 minutes on 15 cores, most of it the build.

| Variable | Default | Use |
|---|---|---|
| `TB_JOBS` | 12 | scenarios run at once |
| `TB_TIMEOUT` | 900 | wall-clock limit of one scenario in seconds |
| `TB_SEED` | 1 | seed of the traffic generators |
| `TB_DUT_FILES` | the RTL and `sim/ecp5` | other design sources, for example a copy with a planted fault |
| `TB_VFLAGS` | empty | extra Verilator options, for example `--coverage-line` or `+define+TB_NETLIST` |
| `TB_BUILD_JOBS` | 0 (every core) | parallel jobs of the Verilator build |

With `+define+TB_NETLIST` the bench runs on the synthesized netlist through `tb/netlist/olt_top_shell.sv` and leaves out the free-plus-queued, dual-grant and statistics probes, which synthesis removes. The counters are still read over QSPI at the end, but the queued-descriptor comparisons are not made, and the racing reads of the stats scenario fail because they cannot be bounded.

## Scenarios

Every scenario ends by stopping traffic and waiting until each descriptor has left or been dropped, and then runs the final checks of the reference model. The lengths below are those of the CI set, and `--long` runs about ten times longer.

| Scenario | Traffic | Passes when |
|---|---|---|
| smoke | 5 M/s per port, 8 LLIDs, 64 to 1,518 bytes, 20 us | model and probes clean |
| stalls | 12 M/s on average, sending 2 to 3.5 us and stalling 3 us, bursts of up to 200 at line rate | clean, no drop |
| errors | isolated CRC, header and zero-length errors and a 3-block slip, a 4-block bad burst, then a 24-block burst on port 0 and a 30-block slip on port 2, then the right-side clock stopped for 200 us | every damaged descriptor is dropped by a notice, every relock (line good again to flush notice) within 50 us, LOCK_LOSSES and CRC_ERRORS match, port 1 never disturbed |
| resets | each domain reset alone for about 1 us at 8 M/s | a register write whose last edge meets the release lands, links and records resume, the first block after each transmit and allocator reset is a flush notice, model clean |
| drift | 12 M/s with the sides at +97 and -97 ppm plus 3 ppm of drift, 400 us | clean, FPGA time within 16 quanta of the MAC clock |
| collide | one LLID per port, 48 frames of distinct sizes, then 40 M/s of 64 to 100 bytes | clean, at least one dual grant with an enqueue in flight on every port |
| rate16 | 40 M/s of 64-byte frames over 16 LLIDs at weight 1 | delivered at least 98% of offered over 150 us, no drop |
| rate1000 | 40 M/s of 64-byte frames over 1,000 LLIDs | as rate16 |
| backlog1 | 40 M/s of 64-byte frames on one LLID | as rate16 |
| drain | 200 frames of 1,500 bytes at line rate, then 64-byte frames at 40 M/s | no drop, model clean, backlog peak logged |
| fill25 | 25 M/s of 190-byte frames over 64 LLIDs | as rate16 |
| idle | single descriptors of random LLID and size, 4 us apart on each port | every latency under 1 us |
| stats | ports 0 and 2 held with WINDOW at 0 while 4,500 descriptors arrive over 8 LLIDs, ports 1 and 3 at 30 M/s on one LLID each | FREE_COUNT and QUEUED_TOTAL equal the model with 1,500 held and with the pool full, exactly 404 drops, 26 racing counter reads per hot LLID inside their bounds, ports 1 and 3 undisturbed |
| clockstop | 10 M/s, each side's forwarded clock stopped for 1, 50 and 200 us in turn, 3 us after its ports' WINDOW was set to 0 to build queues, and restarted with its MAC idle | both ports of the side flush with counted drops and a flush notice within 50 us of the restart, FREE_COUNT and QUEUED_TOTAL back to 4,096 and 0, the other side without a drop or flush |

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
| queued equals the descriptors queued (arrivals less grants less scan drops, counted at the statistics unit's inputs) after 8 allocator cycles without such an event or a node taken at enqueue | `dbg_queued_total`, `alloc_take` |
| every flush ends with free 4,096, queued 0 and no descriptor counted | `flushing`, `dbg_free_count`, `dbg_queued_total` |
| FREE_COUNT and QUEUED_TOTAL equal 4,096 less the model's waiting descriptors and that number, at every hold and after each flush of clockstop | registers, reference model |
| every per-LLID counter read at the end lies in the model's range | STAT_SELECT, STAT_VALUE, reference model |
| a counter read during traffic returns a count between those at its request and its answer, and never goes back | STAT_SELECT, STAT_VALUE, statistics unit ports |
| after a transmit or allocator reset, the first block other than idle on each affected record link is a flush notice | record receiver |
| dual grants of one LLID, and those with an enqueue in flight, are counted | `dbg_dual_same_llid`, `dbg_dual_enq_inflight` |
| no bad record block while none is expected, and no ECC alarm | record receiver, `alarm_ecc` |

Latency runs from the last bit of a descriptor block to the last bit of its record at the pins.

## Time base

The MAC real time of a side is its forwarded clock counted in `rx_clk` cycles times `rt_step`. The record link carries no time stamp and the FPGA counts its positions from its own reset, so after power-on and after an allocator reset the bench samples `rt_pos` of the side over 64 allocator cycles and adopts the least-lagging offset. From then on only the MAC clock is used. Every 10 us the offset is sampled again and compared, and after a clock stop or another reset the difference is reported as a time jump while the MAC's own view is kept, as a real MAC would keep it.

## Notices

A drop notice is resolved against the latest run of waiting descriptors with its seq, as the *Specification* prescribes. A flush notice that follows a loss of lock is resolved against the first descriptor with its seq sent after the link-down alarm cleared, because more than 512 descriptors can be sent between a relock and its flush notice. A flush notice with no loss of lock before it (a transmit reset, an uncorrectable ECC word, an allocator reset) is resolved against the latest such descriptor that is still waiting.

Nothing forgives a lost record. Records lost to a transmit reset, an allocator reset or any other flush must be covered by the flush notice that goes ahead of the next record on the link, so a record whose LLID still has lost descriptors waiting ahead of it fails the length check, and a descriptor left waiting at the end fails the final check. The resets scenario also checks that the first block after each transmit and allocator reset is that flush notice.

## Statistics

At the end of every scenario the bench reads, on every port, the counters of the LLIDs the scenario touched and of two untouched LLIDs, which must read 0. A read writes STAT_SELECT and then reads STAT_VALUE, 2.1 us in all, and the first read of each port also reads STAT_SELECT back to see bit 31 clear and the selection echoed. Up to 16 touched LLIDs a port are read in the CI set and up to 128 with `--long`. Where a port touched more, an evenly spread sample is read, first and last LLID included, so drain, fill25, idle and rate1000 read a sample and the other scenarios read every touched LLID.

The counters read are listed by STAT_SELECT code in `tb_stats.svh`, each with the model range it must fall in. When the register map gains a counter, you add a row there. The model gives these ranges per LLID:

| Range | Low | High |
|---|---|---|
| enqueued, granted | frames delivered in records | plus descriptors covered by a flush notice |
| quanta granted | quanta of the frames delivered | plus the quanta of descriptors covered by a flush notice |
| dropped | single drop notices with no loss of lock pending | plus every other single drop notice and the descriptors covered by a flush notice |
| pool full | single drop notices for a nonzero length with no loss of lock pending | plus those while one is pending |
| zero length | zero-length drop notices with no loss of lock pending | plus those while one is pending |
| flushed | 0 | single drop notices while a loss of lock is pending, plus descriptors covered by a flush notice |
| flushed from the FIFO | 0 | single drop notices while a loss of lock is pending |
| flushed by the scan | 0 | descriptors covered by a flush notice |

A descriptor damaged on the wire or covered by a drop notice for several counts for no LLID. Each descriptor waiting at an allocator reset, which clears the counters, or sent until the links are up again after it, widens every range by one. Without a flush or reset every range is a single value.

## Checks seen to fail

Each check added with the statistics, pool and clockstop work was run once against an input that must fail it. The planted copies lived in the build folder only and were passed in with `TB_DUT_FILES`.

| Check | Bad input | Result |
|---|---|---|
| counter read at the end against the model | `llid_stats` adds 1 to the enqueued count of LLIDs 3 and 200 | smoke: port 0 llid 3 enqueued reads 13, model allows 12 |
| counter read during traffic | `llid_stats` takes 4 from the granted count of LLID 200 | stats: port 1 llid 200 granted read 105 where the events allow 108 to 110, on every racing read |
| first block after a transmit reset is a flush notice | RTL that loses records to a transmit reset without a notice | resets: a record first on ports 0 to 3, and 65 model errors for the records after it |
| queued equals the queued descriptors at still points, and the pool holds | RTL that counts nodes instead of descriptors | stats: 1,494 queued for 1,500 descriptors and 398 drops instead of 404; drain and clockstop also fail |
| every flush ends with free 4,096 and queued 0, and the registers agree after it | `port_slice` no longer clears its queued count at the pool reset (run with `+verilator+error+limit+100000`, because the slice's own assertion stops the run first) | clockstop: queued 30 and 24 at the end of the first flush on ports 0 and 1 |
| the other side is undisturbed by a clock stop | `olt_top` gives ports 2 and 3 the left side's clock activity as well | clockstop: 341 drops on ports 2 and 3 after the first left-side stop |
| drops are counted after a clock stop | the scenario stopping the clock without closing the window first, so that nothing is queued at 10 M/s | clockstop: no drop counted on ports 0 to 3 |
