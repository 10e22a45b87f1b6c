# Notices that outlived 511 descriptors

A notice carries only the 9-bit link sequence number, and the MAC resolves it against the descriptors it sent last. Before this change a flush kept the FIFO entries that waited behind a resync entry, and, for a transmit reset or an uncorrectable word, every waiting entry, until the scan was over. A notice could then name one of those entries after more than 511 later descriptors. The MAC model used to hide this: it preferred the latest run of waiting descriptors and took the relock time and the flush start from the bench. It now resolves each number among the 511 descriptors sent last and the next one, as the MAC does, and compares the result with the descriptor FIFO entry that the notice came from. The bench mirrors the FIFO's writes and reads for this (*Specification*, Drop and flush notices).

The new scenario `relapse_worst` loses port 0's lock to an 8-block burst, which relocks at once, and loses it again 0 to 500 ns after the flush notice. On the release RTL the flush notice named the resync entry 558 descriptors after it was written, and the second loss dropped the entries behind it with notices up to 578 descriptors old:

```
REF ERROR port 0 at 35605 ns: flush notice seq 411: ambiguous, it came from the descriptor sent 558 descriptors back, but the MAC resolves it to the one sent 46 back
REF ERROR port 0 at 35745 ns: record llid 3 ch 0 start 14136 length 16 count 1: its frames need 11 quanta
```

In `long_resets` the flush notice after a 100 us transmit reset was 922 descriptors old. The FIFO filled during the reset, the receiver lost more than 511 descriptors and dropped the lock, and it relocked again and again until the reset ended, so the notice named a resync entry written up to 512 descriptors before the end of the reset, and then waited for the record path:

```
REF ERROR port 0 at 121531 ns: flush notice seq 412: ambiguous, it came from the descriptor sent 922 descriptors back, but the MAC resolves it to the one sent 410 back
```

Enqueue now drops every FIFO entry it reads during a flush, whatever the cause, without a drop notice, and keeps the number that follows the last one. The flush notice names that number, or the first descriptor that waits, when the flush ends. After an allocator reset, and during a transmit reset that meets a slice with nothing queued, loss and resync entries ahead of the notice are dropped the same way, and a transmit reset empties enqueue's notice slot. Only the entries of the last few cycles wait when a flush ends, so every notice now leaves within about 300 ns of its descriptor. Because enqueue keeps reading through a transmit reset, the FIFO no longer fills and the link stays locked through it (the release RTL lost port 0's lock every 25.7 us of a 1 ms reset). The price is the descriptors that arrive during the scan, which are counted as flush drops (port 0 of `relapse` drops 1,674 instead of 1,378, and `errors` drops 378 instead of 220).

The allocator reset did not show the fault. It resets the time base that gives `side_alive`, so the restart sequencer holds the receive side in reset too, and the first entry after the reset is a fresh resync entry (port 2 of `long_resets`: 11 descriptors on the release RTL). Enqueue still drops a loss entry ahead of the flush notice, in case the receive side keeps running through an allocator reset.

## Before and after

`TB_BUILD=build/tb_rel TB_DUT_FILES=<release RTL> tb/top/run.sh ...` with the testbench of this change on the RTL of f28cbc9, and `tb/top/run.sh ...` on 9d33528, seed 1. Oldest notice is the largest number of descriptors sent after the one a notice came from, when the notice reached the MAC.

| Scenario | f28cbc9 | 9d33528 |
|---|---|---|
| relapse_worst | FAIL, 2,162 model errors, 27 ambiguous notices, oldest 578 descriptors (12.7 us) | PASS, 13 flush notices and no drop notice on port 0, oldest 12 descriptors (254 ns) |
| relapse_worst `--long` (24 rounds, second loss 0 to 2.3 us after the flush notice) | FAIL, 5,824 model errors, 84 ambiguous notices, oldest 578 descriptors | PASS, 49 flush notices, oldest 12 descriptors |
| long_resets (100 us) | FAIL, 1,148 model errors, ports 0 and 1 ambiguous after the transmit reset (922 descriptors) | PASS, oldest 12 descriptors |
| long_resets_1ms (`make notices`) | FAIL, 1,156 model errors, ports 0 and 1 ambiguous after the transmit reset (884 descriptors, 9.3 us) | PASS, oldest 12 descriptors (267 ns), 2,741 us simulated in 153 s |
| relapse | PASS, 10 drop notices, oldest 333 descriptors (8.3 us), margin 851 quanta | PASS, no drop notice, oldest 11 descriptors, margin 940 quanta |

The whole CI set of 24 scenarios passed on 9d33528, and again on c607195, which only counts a zero-length descriptor dropped in a flush as zero length. `pool_full` and `stats`, the only ones with many drop notices outside a flush, have their oldest notice 12 and 6 descriptors back. The enqueue unit suite passed 15 of 15 on both, with `stale_resync_planted` caught once the second loss keeps the link down past the scan, and the replay and scrub suites passed 85 and 18.

Synthesis and packing of 9d33528 passed (74,114 TRELLIS_COMB, 196 DP16KD), and the planted fault F003 in enqueue was still caught by the enqueue unit suite.

## Not checked

The enqueue and slice were not timed out of context after the change, and the full device was not placed and routed. `make ci` was not run as one command, because it starts every stage at once on more cores than this run could take; its stages were run one by one instead, except the planted faults other than F003 and the unit suites that do not read enqueue (common, ctrl, grant, link, pack, top). The netlist runs have no FIFO mirror, so there the model resolves notices by the rule alone.
