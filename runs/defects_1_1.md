# Release 1.1 defects

Six defects were found on main after release 1.1 (4bfdc0c), each with a
failing input at the pins and registers. Each has a testbench case that fails
on 4bfdc0c and passes on the mended RTL. The figures below come from the
cases' own output, on 4bfdc0c and on the branch that merged the mends.

| Defect | Case | On 4bfdc0c | After |
|---|---|---|---|
| Backlogged LLIDs do not share by weight | top-level `weights`, grant unit `shares-18`, `shares-1248`, `shares-1040` | 1:8 gave 0.269 / 0.731, 1:2:4:8 gave 0.132 / 0.223 / 0.290 / 0.355, 10:40 gave 0.276 / 0.724 | 0.110 / 0.890, 0.064 / 0.131 / 0.269 / 0.536, 0.198 / 0.802 (40:10 on port 3: 0.802 / 0.198) |
| A record granted before a board reset reaches the MAC before the flush notice | top-level `board_reset` (16 board resets of 30 ns to 2 us, four ports) | stale records after the 1,200 ns reset (ports 0 and 2) and the 90 ns reset (port 2) | pass |
| Free lists give a node every second cycle | top-level `node_rate`, store unit case | QUEUED_TOTAL 38.17 M/s against 42.85 sent, 179 FIFO entries, oldest pool-full notice 283 descriptors; 0.500 nodes a cycle | 42.85 M/s, 1 entry, 12 descriptors; 1.000 nodes a cycle |
| Horizon takes a COMMIT_LEAD write a cycle before the window end | grant unit `lead` | `channel 0 granted at 76847 outside the window of 72308` | 36 writes, 96 grants checked in cycles 3 to 8 after a write |
| LINK_STATUS reads locked with the forwarded clock stopped | top-level `link_status_stop`, link unit `rx_stopped_clock_0` and `_1` | 0x5 on ports 2 and 3 | 0x4 |
| Held-data rows of the crossing table match any cell | flow unit crossing cases | an arc into `alarm_link_down` and one into `s2_total` gave 0 failures, exit 0 | each reported unlisted, exit 1 |

## Weighted shares

The scheduler keeps three LLIDs in offer slots and serves them side by side.
An LLID whose deficit was spent gained its weight again at once, while the
LLIDs in the other slots still held theirs, so with the channels closed in
most cycles every LLID had credit whenever a channel opened, and the grant
went to whichever LLID sat in S2. Stopping renewals while both channels were
closed was tried first. It did not help 10:40, because both weights exceed a
190-quanta frame, so an LLID has credit again after every renewal whatever the
channels do. The deficits now follow rounds: an LLID grants only in the
current round, a spent LLID gains its weight for the next round and waits at
the tail, and the round advances when no LLID is left in it. Each ring entry
carries its round bit (35 bits, still two EBR), and the grant pipeline counts
both rounds in S3 from changes registered in S2, off the S2 grant path.

The grant unit out of context at 100 MHz reached 93.80 and 91.35 MHz on seeds
1 and 2 after the change, against 93.65 and 88.94 before, with the worst path
in the S3 write-back encode or the S1 bucket forwarding. The model
`grant_pipe` lets an offer report SPENT without a grant and passes with
1,541,906 states in 159 s on four threads, `grant_park` with 1,219,760 in
186 s. On two threads both reach the 300 s limit. Seed 1 of the full device
with this change alone on 4bfdc0c meets `alloc_clk` at 75.71 MHz.

## Board reset

The restart sequencer stopped the transmit edge clock as its reset asserted,
and the lane register cleared only on a clock edge, so it kept the next nibble
of the cut block, which the ODDRX2F sent after the restart. Clearing the lanes
as the reset asserted removed the stale record but left the cut block
completed with zeros, which passed its CRC-8 once in the scenario (port 3,
first 90 ns reset, a record of length 0). Over 200,000 random records, zeros
after 4, 6 or 8 bits a lane complete a good CRC-8 for 0.37 to 0.39 % of
blocks, and after 10 bits for 0.77 %. No fixed fill avoids this.

The transmit sequencers now keep their edge clock running through their own
reset and start the sequence with a stop one cycle after it ends, and
`link_tx` finishes a block that the reset meets before it sends zeros, so a
board reset cuts no block. A per-side synchronizer `tx_lost` covers a PLL
that loses lock, the one case in which the clock can stop inside a block: it
holds the lanes' ODDRX2F in reset and clears the lane register and block
phase on the first edges after the restart. Clearing those flops
asynchronously was tried first, and nextpnr's router stalled on it, as it then
did on the synchronous clear too (see The router stall below, which found
that neither was the cause). The PLL-loss path is checked only by its reset
and gearing connections, since no scenario unlocks a PLL.

## Free lists

A list learnt its next node only by reading the new head's link after the pop
that made it head, so each list gave a node every fourth cycle and the two
together one every second. Each list now holds its first three nodes in
registers and reads the next link from the raw link of the previous read
without waiting for a pop. A follow whose word shows a syndrome is dropped and
the corrected link read instead. An allocation takes the longer list, so that
both are walked to the end together. The store's unit bench reaches 1.000
nodes a cycle, at most 3 arrivals waiting at 0.57 a cycle, against 0.500 and
582. `desc_store` out of context at 100 MHz reaches 101.63, 103.52 and 104.56
MHz on three seeds (112.83, 106.12 and 110.24 before). The store grows by about
105 LUT4 and 28 flip-flops a slice.

## Horizon and window, LINK_STATUS, crossing rows

`far_in` took a register of `commit_lead + window`, so the window end followed
a write one cycle after the horizon. Both ends are now formed from the same
register values. The pipeline's window assertion and the grant bench follow
the channels by three cycles instead of four.

`locked` in `link_rx` was cleared only on an `rx_clk` edge, so a receive reset
with the forwarded clock stopped never reached it. It now clears
asynchronously with `rx_rst`.

The rows `slice_held_data`, `slice_answer_data`, `qspi_held_command`,
`qspi_answer_data` and `link_reset_assert` name their target registers. On
the routed 4bfdc0c seed 1 the old and new tables both match 2,973 arcs in 26
crossings with 0 failures, with no arc moved to another row. The planted-fault
table takes no fault of this kind, because a skipped synchronizer shows only
in a routed crossing file and the table runs the simulation.

## The router stall

With the mends merged, nextpnr's default router (router1) stalled on every
seed: on f60ebec seed 1 still had 261,012 of 307,274 arcs to route after
84,000 iterations and 500 s, and later took 30 to 100 s a thousand
iterations. Neither transmit change was the cause. With the lane gearing
reset back on `tx_div_rst` alone, or with `tx_lost` taken out of `link_tx`,
seeds 1 and 2 stalled in the same way (304,000 and 262,000 arcs left after
28,000 and 84,000 iterations, and 286,000 and 262,000). router2 routed
f60ebec in 194 to 251 s, but `alloc_clk` fell to 54.54 to 64.35 MHz on
seeds 1 to 3, and to 68.51 MHz with `--tmg-ripup`, and the link clocks
missed too, so the flow keeps router1.

router2's congestion map of seed 1 put the allocator reset first in its
first iteration (971, against 282 for the next net), and its worst
`alloc_clk` path began with 6.92 ns of routing on it. That net ran from one
flip-flop to 6,913 loads over the whole device (6,496 flip-flop LSR pins and
407 LUT inputs). The synchronizer's last stage is now copied once per slice
and once for the time base and the control block, each with its own keep,
and every copy leaves reset on the same edge (`olt_io_tb` checks them on
every edge). On 0dcd470 all four seeds routed, in 1,154 to 1,319 s for
placement and routing together, with 85,000 iterations in the first 65 s of
seed 1.

## Timing after the mends

| Commit | Change | `alloc_clk` MHz, seeds 1 to 4 | Other misses |
|---|---|---|---|
| 0dcd470 | reset copies | 72.30, 71.09, 69.70, 70.29 | |
| 73a76fa | recycle-bank picks for both pop outcomes; pass choices formed without `offer_next` | 77.76, 68.78, 74.80, 72.60 | seed 1 `tx_clk_l` 129.70 |
| de26cfe | enqueue's link state and quantum registered; record FIFO blocks beside the transmit pins | met, met, met, 73.96 | crossing check on every seed |

On 0dcd470 two paths set `alloc_clk`. The allocation decision (9.4 to
9.8 ns in) moved the recycle buffer's base bank, and four LUT levels of picks
followed it into the banks' write data (13.83 and 14.23 ns on seeds 1 and
4). The scheduler's `offer_next` (7.3 ns in) entered the pass choices four
levels before `p_lend` and the restamp count (14.07 and 14.35 ns on seeds 2
and 3). On 73a76fa the misses ran through the allocation decision itself,
which waited on the side's time base (`side_alive`, 2.7 ns of routing into
the slice) or on the clamp of `cfg.quantum_bytes` and the reciprocal's
equality check, and seed 1 put one block of port 0's record FIFO 65 columns
from the lane register it feeds (4.10 ns clock-to-out and 3.61 ns of route
at 150 MHz). On de26cfe the crossing check failed on every seed on a bit of
the QSPI answer register that synthesis had named after `write_done` logic.
The check now also reads the RTL line of each target flop from its `src`
attribute, and the row names that line. With it, all four seeds of de26cfe
report 2,973 arcs in 26 crossings and 0 failures.

## Review of the rounds and the look-ahead

A review of the weighted rounds and the free-list look-ahead showed four
faults in simulation (*Design review*, D1 to D4). D1, a ring entry's round
bit upset, stopped the port for good, and D2, unequal weights with short
frames, held a port at 24.94 M/s. Both are fixed: the rounds restart after a
turn of the ring without a current-round offer (`ringflip` seeds 1 to 3: the
first grant 27 to 30 cycles after the upset, where the port had granted
nothing for the rest of the run), and
the last LLID of a round is offered in every cycle.

| `pair`, 64-byte frames | Before | After |
|---|---|---|
| 16 LLIDs, weights 1,023 / 1 | 24.94 M/s | 41.87 M/s |
| 16 LLIDs, 16 / 2 | 38.30 | 51.92 |
| 8 LLIDs, 8 / 1 | 30.46 | 44.33 |
| 4 LLIDs, 64 / 2 | 26.58 | 42.72 |
| 16 LLIDs, 2 / 2 | 49.82 | 50.30 |
| 2 LLIDs, 1,023 / 1 | 25.58 | 41.56 |
| 2 LLIDs, 2 / 2 (known miss) | 36.65 | 37.76 |

The last LLID's offers in every cycle leave the chase no slack, so the scrub
now moves more grants: the scrub unit case `same` moved 637 of 157,819
grants, the latest by 8 cycles (36 by 5 before). The case passes at 1 in 200
by 16 cycles, and release 1.1's bound of 1 in 1,000 by 8 stays in the suite
as the known miss `same_strict`. D3 (the scrub's zero write-back of a free
node's link) and D4 (two LLIDs at weight 2) run as known misses in the
enqueue and grant suites. The grant pipeline model takes the new offer rule
in a run of its own, grant_last (303,498 states in 44 s on four threads),
and handoff, grant_pipe and grant_park pass as before (`model.md`).

## Sign-off of the mended RTL

`make release JOBS=15 RELEASE_FLAGS=--keep-going` was run on a clean clone of
d1a2173 with an empty build folder and an empty HOME. Its RTL is that of
fd28a83, whose clean-clone CI passed all seven stages in 843 s (37 scenarios,
11 unit suites, 16 planted faults caught).

| Stage | Result | Seconds | Record |
|---|---|---:|---|
| lint | pass | 14 | |
| unit | pass | 216 | 11 suites, with the known misses `same_strict`, `pair-2-2-2` and `poison` printed |
| tb | pass | 424 | 37 passed, 0 failed, no known miss |
| synth | pass | 460 | 51,369 LUT4, 5,570 CCU2C, 31,771 flip-flops, 208 DP16KD, 16 MULT18X18D |
| hold-demo | pass | 2 | |
| netlist-runs | fail | 24 | the netlist bench did not build: the reset task forces `alloc_rst_slice`, which the netlist shell did not name |
| ooc-grant | fail | 125 | the grant unit reaches 94.48 MHz of 100 on seed 1 |
| rates | pass | 548 | rate16, rate1000, backlog1 40.00 to 40.01 M/s on every port, drain 40.36 |
| shaping-rates | fail | 681 | shape_parked: LATE_RESTAMPS 4 on ports 0 and 1, as on release 1.1; the other four pass |
| coverage | fail | 1,068 | 97.1 % of 3,835 lines, one missed block (the reciprocal's division, now missed from its start) without a reason |
| fourstate | pass | 1,251 | no unknown control output after reset |
| pnr-seeds | fail | 1,398 | seeds 3 and 4 meet every clock, seeds 1 and 2 miss `alloc_clk` |
| bitstream | pass | 3 | seed 1 packs |

| Seed | `alloc_clk` MHz | Worst slice path | Link clocks MHz | Crossings | Hold |
|---|---|---|---|---|---|
| 1 | 73.21 | port 2, `s2_shadow` (13.66 ns) | 172.80 to 193.01 | 2,973 arcs, 26 crossings, 0 failures | 0 |
| 2 | 73.71 | port 3, `s2_shadow` (13.57 ns) | 182.38 to 190.33 | same | 0 |
| 3 | 75.57 | port 3, `s2_shadow` (13.23 ns) | 170.36 to 188.43 | same | 0 |
| 4 | 76.65 | port 0, shadow table write data (13.05 ns) | 172.35 to 190.91 | same | 0 |

The placement uses 70,307 TRELLIS_COMB (84.1 %). The worst path of seed 1
starts at the grant pipeline's `link_lost` flag, runs through the slice's
`ecc_uncorrectable`, enqueue's store write and the shadow table's port
address, and ends in the S1 and S2 shadow forwarding, over routes of 1.6 to
2.0 ns between columns 79 and 117. The placement picture of seed 1 is
`pnr_d1a2173_seed1_placement.png`.

After the run the netlist shell gained the slice reset copies and the
coverage reason was moved to the block's first line (7046eea). The coverage
table in `coverage.md` was rebuilt from the run's merged data with
`flow/coverage_table.py`, which passed: 3,722 of 3,835 lines, 40 missed
blocks, each with a reason. The release's own coverage and netlist-runs
stages were not rerun.

`make synth netlist-runs TB_JOBS=6 TB_BUILD_JOBS=12` on a clean clone of
7046eea, whose RTL is that of d1a2173, then passed: smoke (396 of 396
delivered), stalls, errors, drift, rate16, rate1000, backlog1, drain, fill25,
idle and clockstop pass on the netlist with the RTL's counts, stats fails only
in the 106 racing reads its exception allows, and 25 scenarios are left out,
among them the new weights, node_rate, board_reset and link_status_stop,
which reach into the slices or were not tried on the netlist.

## The uncorrectable OR and the enqueue head

On d1a2173 the committed seed missed `alloc_clk` on two paths. The slice's
`ecc_uncorrectable` is the OR of eight report flops spread over the store,
the enqueue tables and the grant pipeline, and it killed enqueue's stage C
write. The kill then chose the shadow port's address, whose compare with the
S1 LLID forwards a write to S1 and S2, so one report flop at the far side of
the slice set the shadow forwarding (13.66 ns on seed 1, 13.57 ns on seed 2,
where it starts at the enqueue table's own report). Enqueue's head decision
fanned out to the enable of every bit of the two held FIFO entries, which
shifted on each take (13.52 ns on seed 1).

Three changes in 80374fe:

- Enqueue claims the shadow port from `arrival_c` and cancels the write
  apart (`shadow_wr_claim` and `shadow_wr_en`), as it already did for the
  store's port A, so the kill reaches only the write enables. A cancelled
  write is forwarded to S1 in the cycle enqueue takes the report, while the
  grant pipeline has stopped.
- The store's and the grant pipeline's reports reach enqueue through one
  register. Enqueue's own report still kills in its cycle, because the
  arrival whose table word failed is then in stage C. The grant pipeline's
  stop also covers the registered report, so no grant is decided before
  flushing rises.
- The two held entries stay in their slots and a pointer picks the head. Each
  slot keeps whether its length and its loss count are zero, computed as the
  entry is written.

| Commit | `alloc_clk` MHz, seeds 1 to 4 | Worst slice path of the committed seed |
|---|---|---|
| d1a2173 (release run) | 73.21, 73.71, 75.57, 76.65 | `s2_shadow` through the uncorrectable OR (13.66 ns) |
| 80374fe | 79.82, 77.30, 77.17, 75.08 | free list `force_spill` (12.53 ns) |

Every clock is met on all four seeds of 80374fe, with no hold violation and
2,973 arcs in 26 crossings without a failure. The slowest is seed 4 at
75.08 MHz, on port 2's bucket table read address. Synthesis gives 51,056
LUT4 and 31,531 flip-flops (51,369 and 31,771 on d1a2173), and the placement
70,206 TRELLIS_COMB (83.9 %). The enqueue and grant unit suites and the
top-level CI set (37 passed) pass on it.

## The link poison

The scrub wrote an uncorrectable store link back as zeros, a valid link to
node 0, without a flush (*Design review*, D3). Once traffic has recycled
nodes, the free lists run through the links of free nodes, so a list that
reached the poisoned node followed the zero link and handed out node 0 while
it was queued.

The write-back now gives the link poison: the zero link with its two highest
Hamming check bits inverted, and both spare bits of the link column set
(0xD8000 as the column's 20 bits). The code is uncorrectable, one more upset
still leaves it recognizable, and no two upsets turn a good link into it or
it into a good link. A free-list fetch that meets it reports an uncorrectable
word. The slice registers the store's report, and enqueue takes no node from
the cycle it sees the report, while the fetched link reaches the list's head
a cycle after the report at the earliest. The chase ignores the poison,
because it meets one only at a tail allocated after the poison, and a later
scrub pass does not report it again. The first version put the poison flag on
the deepest write-data bit, which ended the critical path of the store out of
context, and the flag now touches four bits of port A's write data.

| Case | Before the fix (d141357) | After |
|---|---|---|
| enqueue unit `poison` | FAIL, 44 errors: node 0 handed out while held 40 times, no flush asked after 200 takes | PASS: flush asked for the poisoned node after 25 takes, 2 scrub reports, no held node handed out |
| enqueue unit `poison` on a planted zero-link write-back | | caught |
| top-level `scrub_link` (seed 1) | FAIL: the scrub reported node 3971, the list then handed out nodes 0, 9 and 1 while queued, 2.1 us into the held traffic | PASS on f6a60ee: 9,120 sent, 8,096 delivered, 1,024 counted drops, one flush, 0 reuses, model errors 0 |
| store out of context, seeds 1 and 2 | 107.90, 105.26 MHz | 106.72, 104.56 MHz |

The top-level scenario holds port 0 while 4,000 descriptors queue so that
every node passes through the free lists, flips two bits of the link word of
the node 32 deep on the list that does not hold node 0, sets SCRUB_INTERVAL
to 1 until the scrub reports that word, and holds the port again at 40 M/s
until the pool is full, checking every node from hand-out to free.

The calendar's scrub also writes a lost link back as a valid zero word. It
was left as it is, because the same report always flushes the slice and
clears the calendar, and every insertion writes a link before it is
followed.

## Release run of f3fdc2c

`make release JOBS=12 RELEASE_FLAGS=--keep-going` ran on a clean clone of
f3fdc2c (the shadow claim, the link poison and the fix of D4) with an empty
build folder and an empty HOME, in 4,333 s.

| Stage | Result | Seconds | Record |
|---|---|---:|---|
| lint | pass | 21 | |
| unit | pass | 339 | 11 suites; known misses `same_strict`, `pair-4-1-1` and `pair-8-1-1` |
| synth | pass | 580 | 51,261 LUT4, 5,555 CCU2C, 31,571 flip-flops, 208 DP16KD, 16 MULT18X18D |
| tb | pass | 638 | 40 passed, 0 failed, no known miss |
| hold-demo | pass | 2 | |
| ooc-grant | fail | 130 | 94.49 MHz of 100 on seed 1 |
| rates | pass | 788 | rate16, rate1000, backlog1 40.00 to 40.01 M/s on every port, drain 40.36 to 40.37 |
| shaping-rates | fail | 1,009 | shape_parked: LATE_RESTAMPS 4 on ports 0 and 1; the other four pass |
| coverage | pass | 1,511 | 3,752 of 3,865 lines, 97.1 % |
| fourstate | pass | 1,635 | no unknown control output after reset |
| pnr-seeds | fail | 2,277 | seeds 2 to 4 meet every clock, seed 1 misses `alloc_clk` |
| bitstream | pass | 3 | seed 1 packs |
| netlist-runs | pass | 3,663 | 14 scenarios, rate2 and rate2_64 among them, with stats failing only in its allowed racing reads; 26 left out |

| Seed | `alloc_clk` MHz | Worst slice path | Hold | Crossings |
|---|---|---|---|---|
| 1 | 73.87 | port 2, profile read into `s1_mantissa` (13.54 ns) | 0 | 2,973 arcs, 26 crossings, 0 failures |
| 2 | 75.92 | port 0, dequeue table write data (13.17 ns) | 0 | same |
| 3 | 76.26 | port 0, dequeue table write data (13.11 ns) | 0 | same |
| 4 | 75.22 | port 2, the scheduler's forwarding hit (13.30 ns) | 0 | same |

On seed 1 the weight table's block RAM output (4.26 ns clock to output) went
through the scheduler's forwarding select, 2.41 ns of route into the grant
pipeline, its select between the pass and the host view, and the profile
table's LUT RAM into `s1_mantissa`. On seed 4 the forwarding hit compared
the landing LLID with an address chosen by the offer pick. rx_clk_r of seed 3
reached 150.53 MHz.

## Profile read address

Seed 1 of f3fdc2c missed on the profile read. 69ca9cd has the scheduler give
the index read from the weight table, the landing index and the forwarding
hit apart, and the grant pipeline selects the table's read address with the
other choices formed from registers and held apart by keeps, so the block
RAM's output meets one select. The scheduler's forwarding hit compares the
landing LLID with both possible read addresses and takes the offer pick last.
The grant and scrub suites and the CI set (40 passed) pass on it.

## Sign-off of 07eabff

`make release JOBS=12 RELEASE_FLAGS=--keep-going` ran on a clean clone of
07eabff (f3fdc2c with the profile read address) with an empty build folder
and an empty HOME.

| Stage | Result | Seconds | Record |
|---|---|---:|---|
| lint | pass | 19 | |
| unit | pass | 301 | 11 suites; known misses `same_strict`, `pair-4-1-1` and `pair-8-1-1` |
| synth | pass | 457 | 51,475 LUT4, 5,583 CCU2C, 31,571 flip-flops, 208 DP16KD, 16 MULT18X18D |
| tb | pass | 472 | 40 passed, 0 failed, no known miss |
| hold-demo | pass | 2 | |
| ooc-grant | fail | 93 | 89.69 MHz of 100 on seed 1, on S1's bucket forwarding into `s1_total` |
| rates | pass | 489 | rate16, rate1000, backlog1 40.00 to 40.01 M/s on every port, drain 40.36 to 40.37 |
| shaping-rates | fail | 593 | shape_parked: LATE_RESTAMPS 4 on ports 0 and 1; shape_mix 39.97 to 40.00 M/s, the other three pass |
| coverage | pass | 999 | 3,753 of 3,866 lines, 97.1 %, every missed block with a reason |
| fourstate | pass | 1,252 | 0 unknown samples over 40 us |
| pnr-seeds | pass | 1,512 | seeds 1 to 3 meet every clock, seed 4 misses `alloc_clk` |
| bitstream | pass | 2 | seed 1 packs |
| netlist-runs | pass | 2,952 | 14 scenarios, rate2 and rate2_64 among them, pass with the RTL's counts, stats failing only in its 106 allowed racing reads; 26 left out |

| Seed | `alloc_clk` MHz | Worst slice path | Link clocks MHz | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 79.80 | outside the slices, channel time advance (12.53 ns); port 1 `force_spill` (12.51 ns) | 157.63 to 189.43 | 0 | 2,973 arcs, 26 crossings, 0 failures |
| 2 | 76.08 | port 3, the scheduler's forwarding hit (13.14 ns) | 175.22 to 192.38 | 0 | same |
| 3 | 76.74 | ports 0 and 2, bucket table address and merge pick (13.03 ns) | 185.63 to 195.81 | 0 | same |
| 4 | 70.97 | port 2, `restamp_owed` enable (14.09 ns) | 174.06 to 193.84 | 0 | same |

A trial of the same RTL on the branch gave the same four results before the
release. Seed 4's path runs from the scheduler's queue count through the
grant pipeline's outcome, the scheduler's next slot and `offer_next`, and back
into the grant pipeline's pass choices and the restamp count, with routes of
2.38 and 2.23 ns between the two units. The placement uses 70,657
TRELLIS_COMB (84.5 %), and its picture for seed 1 is
`pnr_07eabff_seed1_placement.png`.

The release took 3,447 s. A clean-clone CI of 945e503, whose RTL is that of
07eabff, then passed all seven stages in 746 s (`bash .ci/run`, empty HOME):
unit suites 11 of 11, the top-level CI set 40 passed with no known miss, and
16 of 16 planted faults caught.

## Sign-off of 7368572

`make release JOBS=12 RELEASE_FLAGS=--keep-going` ran on a clean clone of
7368572 (the short-ring mends, the chase lookup, the grant unit's timing
steps, the reads ahead at the minimum weight and the mend of review row S2)
with an empty build folder and an empty HOME, in 3,232 s.

| Stage | Result | Seconds | Record |
|---|---|---:|---|
| lint | pass | 13 | |
| unit | pass | 250 | 11 suites, grant 65 of 65; known misses `same_strict`, `shares-window2` and `walk-16-1` |
| synth | pass | 425 | 51,994 LUT4, 5,669 CCU2C, 31,327 flip-flops, 208 DP16KD |
| tb | pass | 430 | 45 passed, 0 failed, no known miss |
| hold-demo | pass | 2 | |
| ooc-grant | fail | 85 | 97.55 MHz of 100 on seed 1 |
| rates | pass | 488 | rate16, rate1000, backlog1 40.00 to 40.01 M/s on every port, drain 40.35 to 40.37 |
| shaping-rates | fail | 621 | shape_parked: LATE_RESTAMPS 4 on ports 0 and 1; shape_mix 39.97 to 40.00 M/s, the other three pass |
| coverage | fail | 1,159 | 3,831 of 3,946 lines, 97.1 %, but one missed block without a reason |
| fourstate | pass | 1,330 | 0 unknown samples over 40 us |
| pnr-seeds | pass | 1,662 | all four seeds meet every clock |
| bitstream | pass | 2 | seed 1 packs |
| netlist-runs | pass | 2,785 | 13 scenarios pass with the RTL's counts, stats fails only in its 106 allowed racing reads; 31 left out |

The coverage stage failed because the scan state's unreachable default,
which now also clears the flag that copies the run state, begins with
`default: begin`, and its reason still named the old first line. 9117f0a
updates the reason and changes nothing else but documents, and the stage
alone (`RELEASE_FLAGS="--only coverage"`) then passed on a clean clone of
9117f0a in 1,006 s with 0 missed blocks without a reason.

| Seed | `alloc_clk` MHz | Worst slice path | Link clocks MHz | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 76.13 | port 2, bucket table read address (13.14 ns) | 189.39 to 193.76 | 0 | 2,973 arcs, 26 crossings, 0 failures |
| 2 | 79.82 | ports 0 and 2, dequeue table write data and weight table address (12.53 ns) | 170.33 to 186.12 | 0 | same |
| 3 | 79.23 | ports 0 and 2, the same (12.62 ns) | 172.21 to 189.93 | 0 | same |
| 4 | 77.89 | port 0, the free list's `force_spill` (12.84 ns) | 180.02 to 191.17 | 0 | same |

The loop into `restamp_owed` that held seed 4 of 07eabff at 70.97 MHz does
not lead on any seed. A trial place and route of fbcd5d5 (the tree before
the mend of S2) had given seed 1 79.07 MHz. The placement uses 71,336
TRELLIS_COMB (85.3 %), and its picture for seed 1 is
`pnr_7368572_seed1_placement.png`. The shortest gearing transfer has 0.36 ns
of route beyond the clock skew, on seeds 3 and 4.

## Sign-off of 5d0933c

`make release JOBS=12 RELEASE_FLAGS=--keep-going` ran on a clean clone of
5d0933c (reads ahead at weights 1 and 2, the hold past four on rings of one
or two, the visit end up to 16 queued on a ring of two, the kept spend, the
split write-back code and the SECDED overall parity from the data,
`runs/pair_rate.md`) with an empty build folder, in 3,019 s. A first start on
836650e stopped at lint, on the unused data bits of the split codes, and
5d0933c adds only the lint waiver.

| Stage | Result | Seconds | Record |
|---|---|---:|---|
| lint | pass | 13 | |
| unit | pass | 412 | 11 suites, grant 80 of 80; known misses `same_strict`, `shares-window2`, `shares-window8-2` and `walk-16-1` |
| synth | pass | 350 | 52,965 LUT4, 5,706 CCU2C, 31,339 flip-flops, 208 DP16KD |
| tb | pass | 788 | 53 passed, 0 failed, `joiners_w1_backlog` as its known miss |
| hold-demo | pass | 1 | |
| ooc-grant | pass | 74 | 103.53 MHz of 100 on seed 1 |
| rates | pass | 488 | rate16, rate1000, backlog1 40.00 M/s on every port, drain 40.37 |
| shaping-rates | fail | 623 | shape_parked: LATE_RESTAMPS 4 on ports 0 and 1; shape_mix 39.97 to 40.00 M/s, the other three pass |
| coverage | pass | 1,172 | 3,861 of 3,976 lines, 97.1 % |
| fourstate | pass | 1,028 | 0 unknown samples over 40 us |
| pnr-seeds | pass | 1,541 | all four seeds meet every clock |
| bitstream | pass | 2 | seed 1 packs |
| netlist-runs | pass | 2,208 | 13 scenarios pass with the RTL's counts, stats fails only in its 106 allowed racing reads; 40 left out |

| Seed | `alloc_clk` MHz | Worst slice path | Link clocks MHz | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 79.10 | port 1, the free list's `starving_fetch` (12.64 ns) | 171.91 to 187.90 | 0 | 2,973 arcs, 26 crossings, 0 failures |
| 2 | 80.22 | port 0, S3 entry (12.47 ns) | 183.12 to 194.89 | 0 | same |
| 3 | 75.11 | port 0, S3 entry (13.31 ns) | 177.49 to 189.61 | 0 | same |
| 4 | 76.71 | outside the slices, a channel time base (13.04 ns) | 181.72 to 193.12 | 0 | same |

Seed 3 meets `alloc_clk` with 0.02 ns left. The placement uses 72,377
TRELLIS_COMB (86.5 %), and its picture for seed 1 is
`pnr_5d0933c_seed1_placement.png`. The shortest gearing transfer has 0.13 ns
of route beyond the clock skew, on seed 3. The clean-clone CI of 5d0933c
passed all seven stages in 955 s beside this run, with 16 of 16 planted
faults caught.
