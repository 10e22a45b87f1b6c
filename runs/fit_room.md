# Room outside the allocator: statistics, record merge and link

The shaping line needs 87,776 TRELLIS_COMB of 83,640 on the LFE5U-85F. This
record covers the per-LLID statistics, the record merge, the packers and the
link units of each slice. Every cut must leave the counts, records and port
cycles exactly as before, so the register map and the interface document stay
true unchanged. Only the statistics gave room.

## Statistics

Each cut was synthesized alone with

```
yosys -p "read_slang -D SYNTHESIS --top llid_stats rtl/common/olt_pkg.sv \
  rtl/alloc/llid_stats_counter.sv rtl/alloc/llid_stats.sv; \
  synth_ecp5 -nowidelut -top llid_stats; stat"
```

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---:|---:|---:|---:|---:|
| 270715b | before | 1,411 | 148 | 0 | 1,319 | 14 |
| ae7ddc5 | RAM collisions left unchecked | 1,173 | 148 | 0 | 1,091 | 14 |
| 3bd5f3a | frames and quanta granted in one word | 1,025 | 142 | 0 | 1,039 | 14 |
| a5de538 | results ORed instead of selected | 936 | 142 | 0 | 1,035 | 14 |

When a read and a write of one address of an inferred RAM meet, Yosys keeps
the RTL's read-before-write order with a bypass of its own, built from a
register a word wide, an address compare and a select. Each of the six counter
arrays carried one (38 FF and 57 LUT4).
The counter pipeline never uses the RAM word of such a read, because it takes
the count from the write in flight or from the one a cycle before. The array is
now marked `no_rw_check`, as `sdp_ram` already is. To check the claim, the
statistics testbench was run on a copy of the counter whose RAM returned a
random word on every collision. The random, reset and wrap tests passed with
17,041, 212 and 524,352 corrupted reads. The same copy with the forwarding of
the earlier write removed failed from its first reads.

A grant adds to the frames and the quanta granted of one LLID in the same
event, so the two counts now share one word of 68 bits, with one epoch, skid
register, sweep and forwarding compare. The array keeps 4 EBR. A read of
either count takes the slot in the shared array, and a grant in that cycle is
counted a cycle later in both. The value read is still the count after every
event before the slot (*Interface*, Requests that meet), and a read still
returns four cycles after it is launched.

The result was an eight-way select of 32 bits followed by an adder for
selection 5. Each array now holds its result register at zero, by the
flip-flop's reset, except in the cycle its read returns, so the slice ORs the
results together and adds the scan drops. The same adder forms the sum of the
two flush arrays.

Out of context at 100 MHz with `OOC_SEED=n flow/ooc/run_ooc.sh llid_stats clk
100 rtl/alloc/llid_stats_counter.sv rtl/alloc/llid_stats.sv`:

| Sources | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|
| 270715b | 113.06 MHz | 108.00 MHz | 108.65 MHz |
| a5de538 | 122.44 MHz | 114.23 MHz | 117.56 MHz |

## Whole design

`flow/unit_budget.sh` synthesized 21d0712 (the RTL of 270715b) and a5de538
flat and by instance. The slice figures are the hierarchical ones, per slice
and equal in all four. A run on 839545b, the merge of cal2 with the same RTL,
gave the same figures.

| Part | Commit | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---:|---:|---:|---:|
| `u_stats`, one slice | 21d0712 | 1,465 | 148 | 0 | 1,490 |
| `u_stats`, one slice | a5de538 | 1,033 | 142 | 0 | 1,194 |
| whole design, flat | 21d0712 | 65,946 | 5,875 | 1,137 | 35,195 |
| whole design, flat | a5de538 | 64,126 | 5,866 | 1,137 | 34,059 |

The flat design loses 1,820 LUT4 and 9 CCU2C, which is 1,838 TRELLIS_COMB
sites if packing follows synthesis. The EBR count stays at 208. Place and route
was not run, because these cuts alone would leave the shaping line about 2,300
sites over the device, taken from the 87,776 of its last placement. The other units of the slice (`u_merge` 683 LUT4, `u_link_rx`
472 to 513, `u_link_tx` 155 and the packers 78 and 79) are unchanged.

## Tests

The packer, merge, time base and statistics suite (`tb/unit/pack/run.sh`)
passed 28 of 28 after each of the three commits, with its two negative
statistics tests still caught. The link suite (`tb/unit/link/run.sh`) passed 61
of 61 on 270715b, and no link file changed. Fault F002, which sits in the
counter pipeline, was run with `python3 flow/faults/run.py --ids F002` after
the second commit and again on the merge of cal2 (839545b), and was caught both
times.

The top-level scenarios ran on 839545b (the RTL of a5de538) with
`TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=2 tb/top/run.sh smoke stats errors
resets clockstop`. The build took 373 s and all five passed:

```
smoke PASS sim 720.7 us, sent 396, delivered 396, dropped 0, ... model errors 0, bench errors 0
stats PASS sim 980.7 us, sent 26486, delivered 25678, dropped 808, ... model errors 0, bench errors 0
errors PASS sim 963.9 us, sent 6660, delivered 6282, dropped 378, ... model errors 0, bench errors 0
resets PASS sim 843.0 us, sent 4656, delivered 3586, dropped 1070, ... model errors 0, bench errors 0
clockstop PASS sim 1689.4 us, sent 24698, delivered 23876, dropped 822, ... model errors 0, bench errors 0
5 passed, 0 failed, 0 known misses
```

## Measured and not taken

| Idea | Unit alone | Before | After | Reason |
|---|---|---|---|---|
| Near-horizon test as a sign bit and a 10-bit compare | packer | 78 LUT4, 41 CCU2C | 101 LUT4, 35 CCU2C | 171 sites against 160 |
| Bank write data left free instead of zero when a bank is not written | record_merge | 682 LUT4 | 690 LUT4 | no gain, 514 LUT4 both ways with the slice's constant inputs |
| CRC syndrome from shared 3-input XOR terms | link_rx | 543 LUT4 | 487 LUT4 | see below |

The record merge is smaller in the flat design than its figure of 683 LUT4 in
the hierarchical synthesis, because channel 1's packer never closes a new
envelope and `close_new_valid[1]` is a constant 0. With that input tied off,
the merge synthesizes to 514 LUT4. Of these, 157 are the bank write selects,
which a queue taking three records a cycle needs, and most of the rest is the
four-bank read select of the 64-entry queue.

The shared XOR terms for the link syndrome were found by a greedy search and
would enter the source as a fixed table of bit indices. The receive unit meets
its 200 MHz out-of-context target by 0.44 MHz (*Out-of-context timing*), and
the new tree was not placed, so it was left out. It would give 56 LUT4 a port.

Two merges of statistics arrays were not made. Enqueue counts a descriptor in
its stage C and refuses another at its head in the same cycle, so the enqueued
count cannot share a pipeline with the refusals. The refusals and the FIFO
flush drops in one 3,072-word array met only 98.28 MHz out of context
(*Statistics arrays out of context*), which was not repeated.

## Not run

Place and route of the whole design, the netlist smoke test and the four-state
run were not run on these commits. The unit testbench exercises only the
selections 0 to 7, so a read of selections 8 to 15 returning 0 rests on the
code, where no array is then read and every result register is zero.
