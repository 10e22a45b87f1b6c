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
phase on the first edges after the restart. The first version cleared those
flops asynchronously. nextpnr's router then stalled on all four seeds (seed 1
at 280,000 overused wires after 105,000 iterations and 3,200 s, 30 to 80 s a
thousand iterations, where 4bfdc0c routes in about 900 s). The same RTL
without `tx_lost` in `link_tx` routed normally, so the clear was made
synchronous and the gearing reset was added. Four seeds of b877928, which
carries that and every other mend, stalled again: after about 1,900 s of
routing seeds 1 and 4 stood at 261,145 and 274,334 overused wires and took
100 to 140 s a thousand iterations, and seeds 2 and 3 at 108,275 and 140,837.
The cause is not found. The gearing reset's OR gate in front of every lane
ODDRX2F and the synchronous `tx_lost` term are the changes against the RTL
that routed. The PLL-loss path is checked only by its reset and gearing connections, since no
scenario unlocks a PLL.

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

## Not run

The top-level CI set (37 scenarios), the 11 unit suites and lint pass on the
merged RTL. The full sign-off of a release was not repeated on it: four
seeds, crossing check, netlist runs, four-state run, coverage and full-length
rates. Full-device timing of the merged RTL is in the README.
