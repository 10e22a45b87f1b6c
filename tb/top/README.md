# Top-level testbench

The testbench drives `olt_top` at its pins the way the two MAC ASICs and the host CPU do. Each side has a 300 MHz MAC clock with its own ppm offset and slow drift, forwarded on `rx_fclk_l` or `rx_fclk_r`, and each port has a descriptor transmitter on that clock and an envelope record receiver on `tx_fclk_l` or `tx_fclk_r`. A bit-level QSPI host reads and writes registers as the *Register map* describes. Every decoded record and notice is checked at once by the serial reference model in `tb/ref`, and the debug probes of every port slice are checked on every allocator cycle.

It runs in Verilator with `--binary --timing`. The MAC clocks need delays finer than a picosecond to express 100 ppm, the DDR lanes change half a bit before each forwarded-clock edge, and the ECP5 primitive models generate their own clocks, so timed SystemVerilog processes describe all of this more directly than a C++ main loop would.

## Running

```
tb/top/run.sh                    # the CI set
tb/top/run.sh smoke errors       # chosen scenarios
tb/top/run.sh --long rate1000    # full-length run for a release
tb/top/run.sh --list             # print the CI set
```

The script builds once into `build/tb/obj`, runs the scenarios in parallel, prints progress every 30 s, and ends with `N passed, N failed`. Each scenario writes its log to `build/tb/logs/<scenario>.log` and one line to `build/tb/summary.txt`. A scenario that crashes, prints no summary or runs past its time limit fails. The limits are 900 s of wall-clock time and 3,000 us of simulated time (20,000 us with `--long`), of which the counter reads at the end take up to 1.4 ms. The longest scenarios are collide_flush01 and collide_flush23, about 3.2 ms of simulated time and 120 to 145 s each, then ecc at 3.8 ms and 100 s, and joiners_w1_level at 2.3 ms and about 75 s. The CI set of 62 scenarios took 1,069 s in the clean-clone CI of 0e11816 on 15 cores, beside the other CI stages and a unit-budget synthesis, and the seven rate scenarios added with it take 25 to 140 s each. The simulated-time limit of collide_flush and ecc is three times the default.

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
| collide01, collide23 | one LLID on each of ports 0 and 1 (2 and 3), 40 M/s of 136 and 144 bytes, window 16, weight rewritten over QSPI | clean, every weight read in its write cycle uses the new weight, enqueue and weight bins reached |
| collide_flush01, collide_flush23 | as collide01 (collide23) without weight writes, the link broken again soon after each flush notice | clean, enqueue and flush bins reached |
| collide_scrub | as collide01 on all ports, every scrub step aimed at the port's LLID | clean, enqueue and scrub bins reached |
| weight_max | as collide01 on all ports with the weight at 1,023 | clean |
| relapse | 40 M/s over 8 LLIDs per port, port 0 losing lock three times, each 1 us after the last flush notice | clean, other ports undisturbed |
| relapse_worst | as relapse, port 0 losing lock to an 8-block burst, which relocks at once, and again 0 to 500 ns after that flush notice, six rounds (24 rounds to 2.3 us with `--long`) | clean, every notice resolved to the descriptor its FIFO entry came from, other ports undisturbed |
| long_resets | 40 M/s over 8 LLIDs per port, the left transmit reset and then the allocator reset each held for 100 us | clean, the first block after each reset a flush notice on every affected port |
| long_resets_1ms | as long_resets with 1 ms resets, run by `make notices` and not in the CI set | as long_resets |
| pool_full | 40 M/s over 8 LLIDs per port and one LLID on port 0, port 0 disabled for 130 us and then enabled | clean, drop notices while the pool is full, other ports undisturbed |
| ecc | 40 M/s of 64 to 128 bytes over 32 LLIDs per port, single-bit errors planted in every table of every port, then one double-bit error per table | see *Planted memory errors* |
| rate16 | 40 M/s of 64-byte frames over 16 LLIDs at weight 1 | delivered at least 98% of offered over 150 us, no drop |
| rate1000 | 40 M/s of 64-byte frames over 1,000 LLIDs | as rate16 |
| backlog1 | 40 M/s of 64-byte frames on one LLID | as rate16 |
| rate2 | 40 M/s of 40- to 100-byte frames over two LLIDs, each frame's LLID picked at random, with every register at its reset value | delivered at least 98% of offered over 120 us after 20 us, no drop, and at most 82 more descriptors waiting at the end of that window than at its start |
| rate2_64 | as rate2 with 64-byte frames | as rate2 |
| backlog2_64 | every port held by PORT_ENABLE while 1,500 frames of 64 bytes for one LLID queue, then enabled with 40 M/s of 64-byte frames over that LLID and a second one, each frame's LLID picked at random | the first LLID's queued descriptors fall by at least 100 over 80 us from 5 us after the enable, no drop |
| backlog2_80 | as backlog2_64 with 80-byte frames after the enable | as backlog2_64 |
| weight1_4, weight1_8 | 40 M/s of 64-byte frames over 4 (8) LLIDs at weight 1, each frame's LLID picked at random | delivered at least 98% of offered over 120 us after 20 us, no drop, and at most 90 (110) more descriptors waiting at the end of that window than at its start |
| weight1_16 | as weight1_4 over 16 LLIDs with 40- to 100-byte frames | as weight1_4, at most 166 more waiting |
| backlog_share | every port held while 1,500 frames of 64 bytes for LLID b queue, then enabled with 40 M/s of 64-byte frames, each for LLID a with probability 1/5 and for b otherwise, every weight at reset | b's queued descriptors fall by at least 100 over 80 us from 5 us after the enable, b never runs dry, at least 98 % of 40 M/s sent, no drop |
| backlog_share_w1 | as backlog_share with b at weight 1 | as backlog_share |
| backlog_share_1023_1 | as backlog_share with a at weight 1,023 and b at weight 1, each frame for a or b with probability 1/2 | as backlog_share |
| backlog4_120 | every port held while 1,500 frames of 120 bytes for four LLIDs in turn queue, then enabled with 40 M/s of 120-byte frames over the four, each frame's LLID at random, every weight at reset | more than 40 M/s granted and the four LLIDs' queued descriptors fall by at least 100 over 80 us from 5 us after the enable, none runs dry, no drop |
| backlog5_120 | as backlog4_120 over five LLIDs | as backlog4_120 |
| backlog4_110 | as backlog4_120 with 110-byte frames | as backlog4_120 |
| level4_110_130 | 40 M/s of 110- to 130-byte frames over four LLIDs at the reset weight, each frame's LLID and length at random | delivered at least 98 % of offered over 800 us after 200 us, no drop, and at most 94 more descriptors waiting at the end of that window than at its start |
| joiners_w1_backlog | as backlog4_120 with 64-byte frames and the four LLIDs at weight 1, and the first four frames of every run of 26 sent two each to one of eight pairs of short-lived LLIDs at the reset weight, alternating, the pairs in turn | as backlog4_120 |
| joiners_w1_level | the arrivals of joiners_w1_backlog without the backlog | as level4_110_130, at most 122 more waiting |
| backlog3_1023_1 | every port held while 1,500 frames of 64 bytes for LLID b queue, then enabled with 40 M/s of 64-byte frames, each for b with probability 1/2 and for LLIDs a1 and a2 with 1/4 each, b at weight 1 and a1 and a2 at weight 1,023 | as backlog_share |
| joiners_w1_100_6_level | the arrivals of joiners_w1_level with 100-byte frames over six LLIDs at weight 1 | as level4_110_130, at most 132 more waiting |
| joiners_w1_100_8_level | as joiners_w1_100_6_level over eight LLIDs | as level4_110_130, at most 142 more waiting |
| joiners_w1_100_6_backlog | as joiners_w1_backlog with 100-byte frames and six LLIDs at weight 1 | as backlog4_120 |
| joiners_w1_100_8_backlog | as joiners_w1_100_6_backlog over eight LLIDs | as backlog4_120 |
| joiners_w1_64_8_backlog | as joiners_w1_backlog over eight LLIDs | as backlog4_120 |
| standing16_w1 | the traffic of weight1_16 | delivered at least 98 % of offered over 800 us after 200 us, no drop, at most 166 more waiting at the end of that window than at its start, and never more than 265 waiting in it |
| join_bursts | 12 frames of 1,500 bytes for each of 32 LLIDs per port at line rate, then 20 bursts 4 us apart of 96 single 64-byte frames at line rate, each to the next of 800 other LLIDs, every weight at reset | model clean, no drop, and on every port at least 10 cycles in which two entries want the last place of the ring tail's stage |
| drain | 200 frames of 1,500 bytes at line rate, then 64-byte frames at 40 M/s | no drop, model clean, backlog peak logged |
| fill25 | 25 M/s of 190-byte frames over 64 LLIDs | as rate16 |
| idle | single descriptors of random LLID and size, 4 us apart on each port | every latency under 1 us |
| stats | ports 0 and 2 held with WINDOW at 0 while 4,500 descriptors arrive over 8 LLIDs, ports 1 and 3 at 30 M/s on one LLID each | FREE_COUNT and QUEUED_TOTAL equal the model with 1,500 held and with the pool full, exactly 404 drops, 26 racing counter reads per hot LLID inside their bounds, ports 1 and 3 undisturbed |
| weights | LLIDs at weights 1:8 on port 0, 1:2:4:8 on port 1, 10:40 on port 2 and 40:10 on port 3, each sent 25 frames of 1,400 to 1,500 bytes back to back and then 4.4 M/s of them | every LLID stays backlogged, and each LLID's share of the quanta in its records over 70 us, after 20 us, is within 0.03 of its weight's share |
| node_rate | port 0 held by PORT_ENABLE while 4,000 descriptors of 1 to 60 bytes queue and then released, so that every node passes through the free lists, then held at 42.86 M/s and at 40 M/s for 37 us each, then at 40 M/s until the pool is full | QUEUED_TOTAL grows at 98 % of the arrivals, the descriptor FIFO holds at most 16 entries and is never full before the pool is, no drop before the pool is full, the oldest notice at most 64 descriptors |
| scrub_link | port 0 held by PORT_ENABLE while 4,000 descriptors of 1 to 60 bytes queue and then released, so that every node passes through the free lists, then a double-bit upset in the link word of the node 32 deep on the free list that does not hold node 0, SCRUB_INTERVAL at 1 until the scrub reports that word, and port 0 held again at 40 M/s until the pool is full | no node handed out while the bench counts it queued, model clean, free plus queued 4,096 on every cycle |
| board_reset | 0.9 of the block rate on every port, frames of 1 to 60 bytes over three LLIDs, `rst_n` held low 16 times for 30 ns to 2 us (1,637 ns among them) with every clock running, its fall at 16 points of a tx_clk_l cycle | after each reset every record link carries only idle blocks until the flush notice, a block cut by the reset failing its CRC, model clean |
| link_status_stop | 5 M/s, the right forwarded clock stopped low and then high, each time for 20 us | LINK_STATUS reads 0x4 on ports 2 and 3 and 0x3 on ports 0 and 1 20 us into each stop, both right ports relock with a flush notice, the left side undisturbed |
| clockstop | 10 M/s, each side's forwarded clock stopped for 1, 50, 200, 5, 20 and 2 us in turn, 3 us after its ports' WINDOW was set to 0 to build queues, and restarted with its MAC idle. After the last stops one record each on ports 0 and 2 is held in the record FIFO until it can reach the MAC no earlier than the worst record wait allows | both ports of the side flush with counted drops and a flush notice within 50 us of the restart, FREE_COUNT and QUEUED_TOTAL back to 4,096 and 0, the other side without a drop or flush, both time bases within one rx_clk cycle (two forwarded-clock cycles) of their offset to the MAC clock before the first stop after every restart, and each held record still at least the MAC's 390 quanta ahead of its start |

The weights of rate1000 stay at their reset value, because an LLID that sends one descriptor every 25 us drains on each visit and never spends its deficit.

In rate2 and rate2_64 the two LLIDs keep the reset weight of 2, so each spends its deficit after a few frames and the last LLID of a round keeps its slot. The bound of 82 waiting descriptors is what a port that keeps up can hold beyond its level at another time: 16 entries in the descriptor FIFO (the node_rate bound), one open envelope of up to 15 frames on each channel, two cached and four chased descriptors for each LLID, two grants in each of the four grant pipeline stages, and one visit of each LLID (64 quanta, at most eight frames of 40 bytes). A port that delivers 98% of 40 M/s falls behind by 96 descriptors over the 120 us window, so the waiting count is the tighter of the two checks. The visit term grows with the weight, so the bound holds only at the reset weight.

In backlog2_64 and backlog2_80 the bench counts each LLID's arrivals and grants at the statistics unit's inputs. A single backlogged LLID is granted well above the 0.53 descriptors a cycle that 40 M/s needs (*Specification*, Chase), and the scenarios ask for a fall of the first LLID's backlog of at least 100 over the 6,000 allocator cycles of the window, about 0.017 descriptors a cycle above 40 M/s. The second LLID's share of the arrivals is random, and the few descriptors it holds at either end of the window count against that fall.

The bounds of the weight1 scenarios take the terms of rate2 for each LLID, with a visit of 32 quanta (three frames of 64 bytes or four of 40 bytes), and count the 16 entries of the four chase contexts once. The growth check sees a shortfall only above about 1.4 M/s over 120 us, so the grant unit case `walk-16-1` bounds the level that 16 LLIDs at weight 1 hold.

The backlog_share, backlog4, backlog5 and joiners_w1_backlog scenarios count the backlog as backlog2_64 does, and the same fall of 100 over the window applies to the sum over the backlogged LLIDs. The bench looks at each backlogged LLID on every allocator cycle of the window and fails if one has nothing queued. In the joiner traffic a run of 26 frames lasts 650 ns, so each pair's turn comes every 5.2 us, and its two LLIDs drain and leave the ring in between and join again at their next turn.

The bounds of level4_110_130 and joiners_w1_level take the same terms. At the reset weight a visit of 64 quanta holds at most four frames of 110 bytes (17 quanta each), so four LLIDs give 16 + 30 + 8 + 16 + 8 + 4 x 4 = 94. In joiners_w1_level the four LLIDs at weight 1 give the 90 of weight1_4, and each of the 16 short-lived LLIDs adds at most the two descriptors of its turn, which cover its cache and its visit, so the bound is 90 + 32 = 122. Over the 800 us window a port that delivers 98 % of 40 M/s falls behind by 640 descriptors, so the waiting count is again the tighter check.

In every joiner mix the short-lived pairs take the 16 LLIDs right after the LLIDs at weight 1, within the 32 that each port's mixes use. A 100-byte frame takes 15 quanta, so a visit at weight 1 holds three frames, and six LLIDs at weight 1 give a bound of 100 + 32 = 132, eight give 110 + 32 = 142. In the joiner backlogs every other arrival goes to a backlogged LLID and none of them runs dry, so the seed only changes which queue an arrival joins, and seeds 1 to 3 give the same granted rate and fall. backlog3_1023_1 also reports the most that a1 and a2 each held queued over the window, which it does not check.

standing16_w1 follows the waiting count on every allocator cycle of its 800 us window. Its limit of 265 is the standing queue that this traffic held before the reads ahead at weight 2 and the kept spend, the most over six draws, so a port that holds more has let the queue stand higher than the design once did. The growth check of weight1_16 cannot see this, because the queue stands at its level at both ends of the window.

join_bursts fills the ring tail (*Specification*, Scheduler). At the reset
weight of 64 quanta a 1,500-byte frame of 190 quanta takes three visits, so
the 32 backlogged LLIDs rotate at the offers that spend their deficit or find
them waiting for the next round, while each burst joins up to 96 LLIDs at
0.57 a cycle. The stage in front of the ring's block RAM passes on one entry
a cycle, so it fills, and the bench counts the cycles in which two of a ready
rotation, a join and a release want its last place. A tail that took both
would overwrite a queued entry, so that one LLID left the ring with
descriptors queued and another was offered twice. The queue's assertion stops
the run at the first such cycle, and with assertions off the reference model
reports the descriptors that never leave and records for LLIDs with nothing
waiting (`runs/ring_tail.md`). None of these LLIDs is shaped, so no release
meets a full tail here.

scrub_link shows whether an uncorrectable link word on a free list can put a queued node back into use. Zeros written back would be a valid link to node 0, so the upset goes on the list that does not hold node 0, and node 0 would then be handed out once through the upset node and again from its own place. The scenario stops at the first node handed out twice, because the lists hand out queued nodes from then on, and it raises the simulator's error limit in the cycle before that reuse, so that the store's own assertion does not end the run before its summary while every earlier assertion still stops it. On the current design the scrub writes the word back as a link to node 0, and nodes 0, 9 and 1 are handed out again within 2.1 us of held traffic (`port 0: node 0 handed out while it is queued`), so it runs as a known miss.

## Checks

| Check | Made by |
|---|---|
| every descriptor leaves once, in order within its LLID, or is dropped by a notice | reference model |
| every notice resolves, among the last 511 descriptors sent and the next one, to the descriptor of the FIFO entry it came from (the bench mirrors the descriptor FIFO's writes and reads), and the oldest is reported in descriptors | reference model, `u_desc_fifo` of every slice |
| a damaged or zero-length descriptor is never delivered and is covered by a notice | reference model |
| record length equals the quanta of its frames | reference model |
| per channel, no overlap, and any gap ends on a codeword payload boundary | reference model |
| a record arrives before its start is committed and starts within the window | reference model |
| after every restart in clockstop, each side's time base is within two forwarded-clock cycles of its offset to the MAC clock before the first stop | `rx_clk` rises and `restore` of each `chan_time` against the MAC's edge count |
| a record held to the worst record wait after the last clock stops still meets the MAC's lead | forced record FIFO read of ports 0 and 2, reference model |
| no node of port 0 is handed out again between its hand-out and its free, in scrub_link | `alloc_take`, `alloc_node` and the free ports of the store |
| free plus queued equals 4,096 on every allocator cycle | `dbg_free_count`, `dbg_queued_total` |
| queued equals the descriptors queued (arrivals less grants less scan drops, counted at the statistics unit's inputs) after 8 allocator cycles without such an event or a node taken at enqueue | `dbg_queued_total`, `alloc_take` |
| every flush ends with free 4,096, queued 0 and no descriptor counted | `flushing`, `dbg_free_count`, `dbg_queued_total` |
| FREE_COUNT and QUEUED_TOTAL equal 4,096 less the model's waiting descriptors and that number, at every hold and after each flush of clockstop | registers, reference model |
| every per-LLID counter read at the end lies in the model's range | STAT_SELECT, STAT_VALUE, reference model |
| a counter read during traffic returns a count between those at its request and its answer, and never goes back | STAT_SELECT, STAT_VALUE, statistics unit ports |
| after a transmit, allocator or board reset, the first block other than idle on each affected record link is a flush notice | record receiver |
| each backlogged LLID's share of the quanta in its records is its weight's share | record receiver, WEIGHT_LLID, WEIGHT_DATA |
| while nodes come from the free lists, the descriptor FIFO holds a few entries and QUEUED_TOTAL keeps up with the arrivals | `desc_rd_level`, `rx_wr_full`, QUEUED_TOTAL |
| LINK_STATUS of a side whose forwarded clock is stopped reads neither locked nor alive | LINK_STATUS |
| dual grants of one LLID, and those with an enqueue in flight, are counted | `dbg_dual_same_llid`, `dbg_dual_enq_inflight` |
| every grant takes the oldest queued frame of its LLID, channel 0 before channel 1 | queue of quanta per LLID, filled as enqueue writes the store |
| an offer that reads the weight table in the cycle of a weight write uses the new weight | `s2_weight` of the grant pipeline |
| bins of dual grants by the third update in flight, at least 100 on each port | see *Forced collisions* |
| no bad record block while none is expected, and no ECC alarm | record receiver, `alarm_ecc` |
| two entries want the last place of the ring tail's stage in at least 10 cycles on each port, in join_bursts | `stage_left` of each scheduler's queue, the outcome being resolved, the join and release requests |

Latency runs from the last bit of a descriptor block to the last bit of its record at the pins.

## Time base

The MAC real time of a side is its forwarded clock counted in `rx_clk` cycles times `rt_step`. The record link carries no time stamp and the FPGA counts its positions from its own reset, so after power-on and after an allocator reset the bench samples `rt_pos` of the side over 64 allocator cycles and adopts the least-lagging offset. From then on only the MAC clock is used. Every 10 us the offset is sampled again and compared, and after a clock stop or another reset the difference is reported as a time jump while the MAC's own view is kept, as a real MAC would keep it.

## Notices

A drop notice is resolved against the latest run of waiting descriptors with its seq, as the *Specification* prescribes. A flush notice that follows a loss of lock is resolved against the first descriptor with its seq sent after the link-down alarm cleared, because more than 512 descriptors can be sent between a relock and its flush notice. A flush notice with no loss of lock before it (a transmit reset, an uncorrectable ECC word, an allocator reset) is resolved against the latest such descriptor that is still waiting.

Nothing forgives a lost record. Records lost to a transmit reset, an allocator reset or any other flush must be covered by the flush notice that goes ahead of the next record on the link, so a record whose LLID still has lost descriptors waiting ahead of it fails the length check, and a descriptor left waiting at the end fails the final check. The resets scenario also checks that the first block after each transmit and allocator reset is that flush notice.

## Forced collisions

Random traffic seldom lands both channels on one LLID, so the collide scenarios set up a port where it happens at most channel openings. Each port carries one LLID whose frames alternate between two sizes a quantum apart (A, B, B, A) at 40 M/s, with WINDOW below one frame. Such a window lets a channel grant only once per opening, and the two channels open together, so both take the LLID at most openings. A single grant leaves the other channel one frame behind, and its next grant brings the two level again. The LLID is alone on its ring and is offered every cycle, so every arrival, weight write and scrub offer of the port meets an offer of it.

Frames of 20 and 21 quanta with a window of 16 make the channels open about one cycle in four, which 40 M/s keeps supplied. collide01 and collide23 also hold each port for 1.5 us with PORT_ENABLE every 64 weight writes. Both channels fall behind real time during the hold and restart on the same codeword boundary with frames queued, which brings them level after any gap. In the flush scenarios the MAC model sends nothing from each bad burst to the flush notice, so that the descriptor FIFO is empty at the next loss. The next bad burst follows 0.5 to 2.5 us after the notice.

A dual grant is seen at the packers three cycles after its offer left the scheduler. The bench keeps the last eight cycles of shadow writes, offers, weight writes, scrub offers and lock falls of each port and bins every dual grant by what met its offer:

| Bin | Counted when |
|---|---|
| enqueue +1 | enqueue wrote the LLID's shadow word in the cycle before the offer read it, so the read finds it in the RAM |
| enqueue 0 | the write is in the cycle of the read and is forwarded from the last write |
| enqueue -1 | the write is in the cycle after the read and is forwarded as it happens |
| weight | a WEIGHT_DATA write for the LLID lands in the cycle the offer reads the weight table |
| flush | the offer or the grant falls between the cycle enqueue sees the lock fall and the cycle it raises flushing, both included |
| scrub | a scrub no-grant offer of the LLID is in the cycle before or after the offer |

The offset is the cycle of the offer's read minus the cycle of the shadow write. Each scenario prints the bins of its ports and fails any bin it is meant to fill that holds fewer than 100 dual grants on a port. The enqueue bins fill in every collide scenario, the weight bin in collide01 and collide23, the flush bin in collide_flush01 and collide_flush23, and the scrub bin in collide_scrub. A dual grant whose offer left the scheduler other than three cycles earlier is reported as a bench error.

Every outcome is checked twice. The reference model checks the records, and the bench checks each grant on the cycle it is made against its own queue of the LLID's frames, channel 0 first, so a swap of the two frames of a dual grant fails at once because they differ by one quantum. The bench also checks that an offer reading the weight table in the cycle of a weight write carries the new weight into S2.

The flush scenarios stop sending from each bad burst to the next flush notice, so that the descriptor FIFO is empty at the next loss. relapse and relapse_worst cover the other case, a loss soon after a flush at full load.

A netlist run (define `TB_NETLIST`) leaves out the scenarios listed in `tb/netlist/exceptions.tsv`, each with its reason, and there the notices are resolved without the FIFO mirror.

## Planted memory errors

The ecc scenario flips stored bits by backdoor through `backdoor_flip` of the table RAMs and `flip_link_bit` of the store, one word at a time on each port, at a falling edge of the allocator clock. It plants four single-bit errors in each of the six tables of every port: the dequeue and shadow words of an LLID offered in that cycle, of one granted in that cycle, and of two random LLIDs, the enqueue words of an arrival and a DRAIN in that cycle, and store words written in that cycle, written in the cycle before and queued deep behind a port held by PORT_ENABLE. One store plant hits the short check bits over the quanta.

The bench then watches the word. The first read after the plant that the owner checks, or the first write, decides its fate. A read counts only if it reached the RAM after the flip, which the bench takes as one cycle before the check (two in enqueue):

| Fate | Then |
|---|---|
| corrected on read | the correcting unit must report an event within five cycles, and the log must name the table and word |
| overwritten first | the word is clean without a report |
| left to the scrub | with traffic stopped and SCRUB_INTERVAL at 1, after two scrub passes, the word must be clean |

At the end every single-bit word must hold a codeword, ECC_CORRECTED of each port must equal the events the bench counted, and the error log must hold a corrected entry for each port. The model and the grant check must see no frame lost, repeated or reordered.

Then one double-bit error goes into each table, on ports 0, 1, 2, 3, 0 and 1 in turn, again until one is read. The slice must send a flush notice within 40 us and end the flush (LINK_STATUS bit 2) within 40 us of the notice, with exactly one notice. `alarm_ecc` and ALARM_STATUS bit 4 must be set, and no other port may drop or flush. The dequeue case uses an LLID with two or more queued frames and requires it to be granted again within 10 us of the end of the flush. A flush with the link locked tells the model to resolve the next flush notice against the descriptors sent after the flush began.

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
| grant order, channel 0 first | copy of grant_pipe giving channel 1 the head's quanta in a dual grant | `channel 1 granted 21 quanta of llid 300, its next frame has 20` at 14.5 us in collide_scrub, 0.1 us before the model's first record error |
| weight read in its write cycle | the weight table before it forwarded a write to a read of the same cycle | `offer of llid 100 read the weight in its write cycle and used 32704 quanta, not the new 5856` |
| bin under 100 | the design before the scrub sequencer | `bin scrub has 0 dual grants, needs 100` |
| ECC_CORRECTED against the events | copy of slice_regs whose counter never counts | `ECC_CORRECTED reads 0 after 13 corrected events` |
| checked read reported | the store before it graded the short quanta code | `store descriptor error at 508 was read and checked but never reported` |
| word clean at the end | the design before the scrub sequencer | `store link word at 756 (queued deep) still holds its error` |
| flush after an uncorrectable word | the design before an uncorrectable word flushed the slice | `no flush notice within 40 us of an uncorrectable dequeue word` |
| model resume point | a local flush notice resolved without the resume point | the model reports a violation (unit test `bad: local flush without a resume point`) |

The rate, fall and growth checks of the backlog mixes and the level scenarios were seen to fail on earlier designs, each on the traffic it was written for (`runs/pair_rate.md`, `runs/chase_contexts.md`). Their other checks were run once on a copy of the bench in the build folder:

| Check | Bad input | Result |
|---|---|---|
| no backlogged LLID runs dry, and at least 98 % of 40 M/s sent | backlog_share queuing 300 descriptors and then sending 5 M/s | `a backlogged llid ran dry inside the window` and `sent only 5.01 M/s of 40` on every port |
| no drop while working off a backlog | backlog4_120 queuing 4,200 descriptors, more than the pool holds | `291 drops while working off a backlog` on port 0, 268 to 321 on the others |

## Peak-rate shaping

Every grant of every scenario is checked against the reference model's bucket of its LLID. The bench carries each slice's `rt_pos` past its wrap and passes each grant of `grant[0]` and then `grant[1]` to the model with that real time. The model keeps a bucket of *B* plus one tick of credit per shaped LLID, filled continuously at the profile's rate, and a grant fails when it finds that bucket at zero or below, which is the bound of the *Specification* (Peak-rate shaping, Bounds) of `r x (interval + 128) + B + one frame`. The bench tells the model of every profile and index write as the host write ends. Until 4,096 real-time quanta later the model takes the looser of the old and new settings, because a write lands up to 16 cycles after it reaches the slice and an LLID moved from profile 0 keeps its level of 32,768 quanta until its first trusted refill. A flush, an allocator reset or a stopped clock fills every bucket of the slice. LLIDs at profile 0 are never limited, so the scenarios of release 1.0 see no difference.

| Scenario | Traffic | Passes when |
|---|---|---|
| shape_mix | 1,000 LLIDs of port 0 at a thousandth of the port each, sent bursts of eight 64-byte frames at random that average 56 % of that, 40 M/s, the other ports unshaped over 1,000 LLIDs | 40 M/s on every port with no drop, every grant within its bucket |
| shape_parked | four LLIDs at R = 1 parked with 18 frames each beside one unshaped LLID at 40 M/s on ports 0 and 1, 990 LLIDs parked with two frames each beside ten unshaped LLIDs at 40 M/s on port 2, then the profile made unshaped | 40 M/s with no drop, every parked LLID granted within 2,600 cycles of the profile write, no chase context holding a parked LLID past 16 cycles |
| shape_alone | one LLID a port at 6.25 Gb/s and burst 512, alone on its ring, sent 10 M/s of 64-byte frames | after 100 us that use up the burst, granted quanta within 1 % of its rate over 150 us, every ring and calendar event clean |
| shape_slow | port 0, an LLID at R = 1 and burst 256 sent three 1,518-byte frames, and an LLID at R = 4,000 idle for 600 us | exactly two frames granted at R = 1 and the LLID parked, the idle LLID's bucket full and its next frame granted within 1 us |
| shape_fast | 50 Gb/s at 40 M/s of 64-byte frames, 25 Gb/s at 2.2 M/s of 1,500-byte frames, 12.5 Gb/s at 20 M/s of 64-byte frames, one unshaped port | after 120 us that use up the bursts, 25 and 12.5 Gb/s within 1 % over 150 us, no drop at 40 M/s |
| shape_ecc | 32 LLIDs a port at 1.2 Gb/s, 40 M/s, 40 single-bit errors in bucket words and 40 in link words a port, one upset index a port, then a double-bit bucket word on port 0, and double-bit link words of two LLIDs parked on port 2 that a profile write makes the walk read | every grant within its bucket, INDEX_ERRORS 1 a port, exactly one flush notice on ports 0 and 2 and none on ports 1 and 3 |
| collide_shape | as collide01 on ports 0 and 1 at 35 M/s with the LLID shaped to 45 Gb/s, its weight rewritten every round and its index or a profile's rate (six to eight eighths of 45 Gb/s) every eighth round, made unshaped before the drain | enqueue and weight bins at 100, at least 100 parks and releases a port |
| shape_idle | as idle, on 16 LLIDs a port shaped to 1 Gb/s with a burst of 4,096 | every latency under 1 us |
| shape_flush | six LLIDs a port parked at R = 1, then a loss of lock on port 0, a 50 us stop of the right-side clock and an allocator reset | after each, the calendar empty, the parked LLIDs not parked and read as full, counted drops, and the profiles and indexes kept through the reset |

At the end of every shaping scenario the bench reads, on each port it shaped, the rate, burst and reciprocal of every profile in use, a read-back of a sample of the shaped LLIDs, and the counters from PARKS to SHAPE_STATUS. The profile registers must equal the model, the index must be the model's with no failed check, the level must lie in the model's range (exactly the burst once the rate has covered the burst, two frames and the longest gap between trusted refills), and no LLID may still be parked. RELEASES may not pass PARKS, LATE_RESTAMPS must be 0, INDEX_ERRORS must equal the planted count, and SHAPE_STATUS must be 0.

The probes in `tb_shape_probe.svh` follow every JOIN, REJOIN, release, PARKED and DRAINED event of each slice and fail any that finds its LLID already on the ring or in the calendar. They also check the chase contexts for parked LLIDs on every cycle, and they plant the bucket, link and index errors of shape_ecc. A netlist run (define `TB_NETLIST`) leaves them out, and every name they take from the shaping logic is defined once at the top of the file. Without them shape_ecc fails at once, and PARKS and RELEASES are compared only with each other.

The slowest rate over many frames is out of reach here, because one frame of 1,518 bytes at 47.7 kb/s takes 258 ms. `make shaping-rates` runs the reference model's serial rate runs (an LLID alone on its ring, served by the specification's passes, restamp sweep and calendar, with real time driven by allocator cycles) and then shape_slow, shape_fast, shape_alone, shape_mix and shape_parked at full length, and fails unless every scenario passes.
