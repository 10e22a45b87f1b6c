# Room outside the allocator

The shaping image of 270715b needs more LUT4 sites than the LFE5U-85F has,
and the shaping logic is not the only place to look for room. This record collects cuts in
units outside the allocator and scheduler that leave every register, counter
width, field and port behaviour as before.

## Slice register block

Each slice's register block grew from 831 LUT4 and 36 CCU2C in release 1.0
(da2376e) to 1,312 LUT4 and 135 CCU2C at 270715b, both synthesized alone with
the command below, and it exists four times. Its read multiplexer was found to take
about 480 LUT4 of that, for some 550 register bits that can be read, and the
ECC event queue with its table choice about 340. The multiplexer is close to
one LUT4 per readable bit and was kept. Three cuts were made instead.

The ECC event queue shifted its four entries on every pop, so each entry bit
had a three-way input, and the chosen table's address came out of a priority
chain that tested all eight tables twice and the failed profile index once.
The queue is now a ring with a first pointer, whose four 17-bit entries fit
five TRELLIS_DPR16X4, and the address is selected by a one-hot AND-OR after
one priority step over the eight tables.

The reciprocal divider found the rate's top bit with a 21-deep priority chain
and special-cased the last quotient step, which does not shift the remainder.
The top bit now comes from an OR smear, and the last step shifts like the
others. The remainder stays below twice the rate, so only its zero test, which
decides the rounding, reads it afterwards, and no bit is lost.

The legal ranges of QUANTUM_BYTES, PAYLOAD_QUANTA, PROFILE_RATE and
PROFILE_BURST were written as constant compares of the 32-bit word, and
synthesis put a carry chain under each. They are now tested bit by bit.

Synthesis of `slice_regs` alone, from each commit's own sources:

| Cut | Commit | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|---|
| Before | 270715b | 1,312 | 135 | 0 | 803 |
| ECC queue as a ring, one-hot table choice | 4a9e903 | 1,133 | 135 | 5 | 739 |
| Smeared top bit, uniform divide step | f0fc82b | 1,101 | 135 | 5 | 739 |
| Ranges tested bit by bit | a7e23da | 1,105 | 121 | 5 | 739 |

```
yosys -p "read_slang -D SYNTHESIS --top slice_regs rtl/common/olt_pkg.sv \
  rtl/common/sync_bit.sv rtl/ctrl/slice_regs.sv; synth_ecp5 -nowidelut -top slice_regs; stat"
```

Note that nextpnr places a TRELLIS_DPR16X4 as four RAM LUTs and two RAMW LUTs,
so it takes six TRELLIS_COMB sites, not two. A test design with five of them
and 13 logic LUT4 packed as 44 TRELLIS_COMB and 5 TRELLIS_RAMW. The ring's five
RAMs therefore cost about 30 sites, against 47 more LUT4 and 68 more
flip-flops for the same ring in flip-flops.

Placed and routed out of context at 100 MHz on seed 1 with
`OOC_SEED=1 flow/ooc/run_ooc.sh slice_regs clk 100 rtl/common/sync_bit.sv
rtl/ctrl/slice_regs.sv`:

| Commit | TRELLIS_COMB | TRELLIS_RAMW | `clk` |
|---|---|---|---|
| 270715b | 1,644 | 0 | 166.06 MHz |
| a7e23da | 1,431 | 5 | 171.38 MHz |

That is 213 sites a slice, or 852 for the four slices. Only `clk` is
constrained in these runs, so the `rx_clk` side of the block was not timed.

In the whole design, `flow/unit_budget.sh 270715b build/ub_base` and
`flow/unit_budget.sh a7e23da build/ub` gave:

| | Commit | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|---|
| `u_regs`, slices 0 to 3 | 270715b | 1,306, 1,260, 1,323, 1,318 | 135 each | 0 | 803 each |
| `u_regs`, slices 0 to 3 | a7e23da | 1,114, 1,121, 1,129, 1,133 | 121 each | 5 each | 739 each |
| Whole design, hierarchical | 270715b | 71,018 | 6,207 | 1,137 | 37,051 |
| Whole design, hierarchical | a7e23da | 70,157 | 6,130 | 1,157 | 36,795 |
| Whole design, flat (`flow/synth.sh`) | 270715b | 65,946 | 5,875 | 1,137 | 35,195 |
| Whole design, flat (`flow/synth.sh`) | a7e23da | 65,308 | 5,867 | 1,157 | 34,939 |

The flat netlist gains less than the four blocks do alone (638 LUT4 and
8 CCU2C, against 710 and 56), and the untouched allocator moved by 105 LUT4
between the two hierarchical runs, which shows the size of the noise. The
design was not placed, so the TRELLIS_COMB count of the whole device after
these cuts is not known until `make synth pnr SEED=1` is run.

## Ideas measured and not taken

Figures are from `slice_regs` alone, as above. Note that the LUT4 count of
this module moves by up to 30 between equivalent sources, because ABC
receives the logic in a different order, so gains below that were not taken
on their own.

| Idea | Measured | Reason |
|---|---|---|
| ECC ring in flip-flops instead of distributed RAM | 1,173 LUT4, 0 DPR16X4, 807 FF, against 1,126, 5, 739 | about 17 TRELLIS_COMB more |
| ECC counters that wrap, with a full flag that reads as 65535 | 1,107 LUT4, 743 FF, against 1,105, 739 | no gain |
| Gray counters decoded as a chain of XORs | 1,092 LUT4 on f0fc82b, 1,116 with the range tests | inside the noise |
| LLID_BUCKET increment in 30 bits instead of 32 | 1,115 LUT4, 133 CCU2C, against 1,101, 135 | no gain |
| Read multiplexer on offset bits 5:0, unknown default, then masked | 1,091 LUT4, 125 CCU2C, against 1,105, 121 | about 6 sites, inside the noise |
| Synthesis without `-nowidelut` | 1,517 LUT4, 375 PFUMX, 136 L6MUX21 | more LUT4, and a flow setting of the whole design |

Two larger ideas were not built. A shadow of the configuration registers in
distributed RAM would take their 125 bits out of the read multiplexer, but
the allocator reset lasts three cycles, too short to write the reset values
back, and a written flag per word with the reset values in logic left an
estimated gain of under 50 LUT4. One reciprocal divider for all four slices
would save three dividers of about 67 LUT4 and 19 CCU2C each (at a7e23da),
but it needs new ports through the port slice and the top level. In the
control block the division would either delay the answer to the write or
need a crossing of its own.

## Control block

The control block was synthesized alone at 270715b: 588 LUT4, 40 CCU2C,
13 TRELLIS_DPR16X4 and 538 flip-flops, of which the QSPI target takes
132 LUT4 and the error log 73 LUT4 and the 13 DPR16X4. Removing the 4:1
selection of the slices' read data saved 60 LUT4, which is the largest
single part found, and a selection of four words cannot be made smaller
with LUT4. It was left as it is.

## Checks

| Check | Commit | Result |
|---|---|---|
| `tb/unit/ctrl/run.sh` (lint, parse, Verilator and Icarus tests) after each cut | 4a9e903, f0fc82b, a7e23da | 48 passed, 0 failed each time |
| Old and new `slice_regs` side by side on random traffic, every output compared every cycle | a7e23da | 6 seeds of 300,000 cycles, no difference |
| The same pair with every legal PROFILE_RATE from 1 to 1048576 | f0fc82b, a7e23da | 1,048,576 writes, no difference |
| Old and new range tests, `sat -prove` over all 2^32 words | a7e23da | proved equal |
| `TB_JOBS=4 TB_BUILD_JOBS=4 TB_VFLAGS="-CFLAGS -O0" tb/top/run.sh smoke stats errors resets clockstop` | a7e23da | 5 passed, 0 failed, 0 known misses |
| The same with `TB_JOBS=2 TB_BUILD_JOBS=2`, `shape_mix shape_ecc` (profile writes, failed index checks in the ECC queue) | a7e23da | 2 passed, 0 failed |

Lines from the top-level summary:

```
smoke PASS sim 720.7 us, sent 396, delivered 396, dropped 0, ... model errors 0, bench errors 0
errors PASS sim 963.9 us, sent 6660, delivered 6282, dropped 378, ... model errors 0, bench errors 0
shape_ecc PASS sim 1820.1 us, sent 17162, delivered 16879, dropped 283, ... model errors 0, bench errors 0
```

The Verilator build took over 20 minutes at `-O2` on a loaded machine and was
stopped, so the top-level runs were built with `-O0` (114 s).

The side-by-side run compares the ports of the old and new block, including
the profile table writes, the read data, the event handshake and the
configuration outputs, with resets, reads and writes at random cycles and
ECC reports from all eight tables. It was built from a scratch copy and is
not part of the repository. No planted fault in `flow/faults/faults.tsv`
names a line of the control files.

## Statistics, record merge and link

The shaping line needs 87,776 TRELLIS_COMB of 83,640 on the LFE5U-85F. This
record covers the per-LLID statistics, the record merge, the packers and the
link units of each slice. Every cut must leave the counts, records and port
cycles exactly as before, so the register map and the interface document stay
true unchanged. Only the statistics gave room.

### Statistics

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

### Whole design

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

### Tests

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

### Measured and not taken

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

### Not run

Place and route of the whole design, the netlist smoke test and the four-state
run were not run on these commits. The unit testbench exercises only the
selections 0 to 7, so a read of selections 8 to 15 returning 0 rests on the
code, where no array is then read and every result register is zero.

## Carry chains

nextpnr-ecp5 places each carry chain as a run of CCU2C and adds a CCU2C of
its own at either end where a pin has a net: a feed-in when the first CIN is
connected, a constant included, and a feed-out when the last COUT has a net,
even one that nothing reads. Synthesis ties the carry-in of every sum to its
constant and leaves a fresh net on every unused carry-out, so nearly every
chain cost four TRELLIS_COMB sites more than its CCU2C. The flat netlist of
1e7fdd3 has 806 chains, 777 with a constant carry-in and 752 with an unread
carry-out, and packing turned its 82,278 LUT4 sites into 85,504 TRELLIS_COMB.

Two flow steps remove most of these cells without changing a function:

- `flow/ecp5_alu.v` maps every sum wider than four bits whose carry-in is a
  constant. The LUT4 of its first half is zero, so that half's carry-out is
  its LUT2 generate term and its CIN is never used. With a constant BI, which
  is every sum and compare here except a switched add and subtract, the first
  half generates bit 0's carry from A0 and B0 and a LUT forms bit 0's sum.
  Otherwise it generates the carry-in and every bit moves up one half. A
  spare last half passes the top carry out on its sum.
- `flow/carry_trim.py` leaves open each COUT that nothing reads and each CIN
  that the first half cannot pass on, after synthesis and before nextpnr.

`tb/unit/flow/run.sh` proves the map equal to yosys's generic gates with a
SAT miter on 70 sums and compares of 5 to 13 bits (63 of them on CCU2C
chains), shows the proof failing on a map with a wrong bit-0 carry, and packs
a small design to show that the trim leaves no feed cells and keeps every
carry-in that a first half reads.

`make synth pack` (or the same steps in a scratch copy for the rows not
taken), shaping RTL of 1e7fdd3:

| Netlist | LUT4 | CCU2C | TRELLIS_COMB |
|---|---:|---:|---:|
| stock carry map | 63,666 | 5,835 | 85,504 (102.2 %) |
| unread carry-outs left open | 63,666 | 5,835 | 84,000 (100.4 %) |
| project carry map and both trims (fd0a113) | 63,563 | 5,947 | 82,601 (98.8 %) |
| the same, sums up to 6 bits in LUTs | 64,271 | 5,592 | 82,583 |
| the same, sums up to 8 bits in LUTs | 64,454 | 5,424 | 82,430 |

Sums of up to 6 or 8 bits in LUTs gain 18 and 171 sites more, which is not
worth the longer paths, so they were not taken. `synth_ecp5 -dff` stopped
with an internal assertion in `abc9_ops` and gave no figure.

`flow/unit_budget.sh` keeps mapping the instances with the stock carry
chains, as the release 1.0 baseline was, so the budget compares like with
like. Its flat synthesis uses the flow's own steps.

## Free list

The free list sits in the store of each of the four slices. Synthesized alone
with the command below, it maps to 1,630 LUT4, 88 CCU2C and 368 flip-flops at
3d77ce7, about 1,806 sites a slice. Copies of its file with one structure
removed or fixed show where the LUT4 go. None of the copies works as a free
list, and none was committed.

```
TMPDIR=/tmp yosys -p "read_slang -D SYNTHESIS --top free_list rtl/common/olt_pkg.sv \
  rtl/alloc/free_list.sv; synth_ecp5 -nowidelut -top free_list; stat"
```

| Copy of free_list.sv at 3d77ce7 | LUT4 | CCU2C | FF | Cost of the structure (LUT4) |
|---|---:|---:|---:|---:|
| as committed | 1,630 | 88 | 368 | |
| recycle entries written with zero, so the 16 x 12 flip-flops and their reads go | 385 | 88 | 148 | 1,245 |
| a pop places the frees as a cycle without one | 1,385 | 88 | 368 | 245 |
| allocation read left out | 1,431 | 88 | 368 | 199 |
| free count left out | 1,596 | 81 | 368 | 34 |
| shorter-list compare fixed | 1,604 | 82 | 367 | 26 |

Three quarters of the free list was the recycle buffer. Each of its 192
flip-flops had a three-way free pick for both placements of the frees and a
pop select in front of it, and three 16-to-1 multiplexers read it.

### Recycle buffer in distributed RAM

The buffer now sits in four banks of TRELLIS_DPR16X4, picked by the low two
bits of the entry (d6cbe21). The three frees of a cycle land on consecutive
entries, so each bank takes at most one of them through its single write
port. The entry a bank writes is the same with and without the pop, because
only a pop writes the entry below the newest, so the write address comes from
registers and the late pop reaches only the write enables and the free pick.
The allocation reads the newest entry from one copy of the banks. The other
copy reads the four oldest entries, one from each bank, at an address formed
from `oldest`, and the late spill count only picks among them for
`spill_first`, `spill_second` and `fetch_target`. Both copies take 12
DPR16X4. The banks hold the same node at the same entry as the flip-flops did,
stale entries included, so every output is unchanged in every cycle.

Each list length then stepped through one adder for plus and minus one
instead of an incrementer and a decrementer behind a select (53a3c0e). The
widths and the push-before-pop order are kept.

| Free list alone | LUT4 | CCU2C | DPR16X4 | FF | Sites |
|---|---:|---:|---:|---:|---:|
| 3d77ce7 | 1,630 | 88 | 0 | 368 | 1,806 |
| d6cbe21 recycle buffer in four banks | 688 | 88 | 24 | 176 | 1,008 |
| 53a3c0e one adder for each length | 652 | 81 | 24 | 176 | 958 |

Sites are LUT4 + 2 x CCU2C + 6 x DPR16X4. The cut is 848 sites a slice, 3,392
for the device. The store is not part of the allocator or the
scheduler, so this room does not change their growth figure.

### Store out of context

`flow/ooc/run_ooc.sh` for the store, at 100 MHz on seeds 1 and 2, each seed in
its own copy of the tree:

```
OOC_SEED=1 flow/ooc/run_ooc.sh desc_store clk 100 rtl/common/secded_enc.sv \
  rtl/common/secded_dec.sv rtl/common/sdp_ram.sv rtl/common/tdp_ram.sv \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/alloc/*.sv
```

| RTL | LUT4 | CCU2C | DPR16X4 | FF | Sites | Seed 1 MHz | Seed 2 MHz |
|---|---:|---:|---:|---:|---:|---:|---:|
| 3d77ce7 | 2,404 | 97 | 0 | 591 | 2,598 | 102.68 | 104.59 |
| d6cbe21 | 1,503 | 104 | 24 | 399 | 1,855 | 107.07 | 106.36 |
| 53a3c0e | 1,460 | 83 | 24 | 399 | 1,770 | 112.83 | 106.12 |

The recycle read is on none of the worst paths. Before and after, the worst
path of seed 1 runs from the free list's `level` through the port A spill
choice and the link encoder into the link column's port A data, and on seed 2
of 3d77ce7 and d6cbe21 it runs from the link column's port B output through
the link correction into `rd_valid`. At 53a3c0e seed 2 ends in the port A
data as well:

```
3d77ce7 seed 1   clk-to-q 0.40  u_free_list.level_TRELLIS_FF_Q_1.Q
                 setup    9.74  g_link[4].u_link.memory.0.0.DIA1   (2.37 ns logic, 7.36 ns routing)
3d77ce7 seed 2   clk-to-q 4.26  g_link[0].u_link.memory.0.0.DOB2
                 setup    9.56  rd_valid_TRELLIS_FF_Q.DI           (5.34 ns logic, 4.22 ns routing)
53a3c0e seed 1   clk-to-q 0.40  u_free_list.level_TRELLIS_FF_Q_4.Q
                 setup    8.86  g_link[4].u_link.memory.0.0.DIA1   (2.19 ns logic, 6.67 ns routing)
53a3c0e seed 2   clk-to-q 0.40  u_free_list.level_TRELLIS_FF_Q_2.Q
                 setup    9.42  g_link[4].u_link.memory.0.0.DIA1   (2.19 ns logic, 7.23 ns routing)
```

The port B address still comes from registers and the chase's request only,
as *Store-side margin of the grant loop* requires.

### Whole design

Each commit was synthesized and packed in a scratch copy made with `git
archive`, with the flow's own steps:

```
flow/synth.sh olt_top build/synth
flow/pack.sh
```

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB of 83,640 |
|---|---:|---:|---:|---:|---:|
| 3d77ce7 | 64,674 | 5,977 | 1,157 | 34,503 | 83,772 (100.2 %) |
| 53a3c0e | 60,928 | 5,935 | 1,253 | 33,735 | 80,518 (96.3 %) |

The device gains 3,254 TRELLIS_COMB, close to the 3,392 that the four free
lists alone predict. Note that the pack of 3d77ce7 asks for 132 TRELLIS_COMB
more than the device has.

### Equivalence

The free list of 3d77ce7, renamed, and the new one were built side by side in
a scratch Verilator bench with assertions on, outside the repository. A C++
driver gave both the same random legal stimulus from reset: frees of up to
three distinct nodes in use a cycle (at most two from level 12 on), link
writes only in cycles that take a node, port B holds, chase requests, and
the link that the store would return for each fetch two cycles after it.
Traffic phases of 200 to 40,200 cycles filled the queues, drained them into
the lists and popped the lists again. Resets of 1 to 3 cycles and flushes of
1 to 2 cycles came at random cycles. All 14 outputs of both modules were
compared in every cycle, and the bench also checked that the free count
plus the nodes in use is 4,096 and that no node is handed out twice.

| Seed | Cycles | Allocations (recycle, lists, counter) | Spills | Clear cycles | Mismatches |
|---:|---:|---|---:|---:|---:|
| 1 | 4,000,000 | 1,731,516, 85,116, 405,538 | 182,314 | 410 | 0 |
| 2 | 4,000,000 | 1,705,420, 87,454, 404,204 | 179,062 | 400 | 0 |
| 3 | 4,000,000 | 1,710,155, 91,572, 421,924 | 172,800 | 480 | 0 |
| 4 | 4,000,000 | 1,610,595, 75,792, 343,306 | 182,662 | 408 | 0 |
| 5 | 4,000,000 | 1,603,632, 79,473, 403,495 | 176,343 | 441 | 0 |

Both commits gave these figures, and no assertion of either module fired. A
copy with the second free placed one bank above the base, whatever the first
free did, gave 378,475 mismatches in 1,000,000 cycles of seed 1, so the bench
sees a wrong placement.

### Tests

Run on 53a3c0e, each unit suite also on 3d77ce7 in a scratch copy to compare
its output:

| Run | Result |
|---|---|
| `bash flow/lint.sh` | clean |
| `TB_JOBS=1 tb/unit/enq/run.sh` (with `tb_store`) | 15 passed, 0 failed, output as on 3d77ce7 |
| `TB_JOBS=1 tb/unit/grant/run.sh` | 23 passed, 0 failed, output as on 3d77ce7 |
| `tb/unit/scrub/run.sh` | 18 passed, 0 failed, output as on 3d77ce7 |
| `TB_JOBS=1 tb/unit/replay/run.sh` | 85 passed, 0 failed, output as on 3d77ce7 |
| `TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=3 tb/top/run.sh` | 32 passed, 0 failed, 1 known miss |

The known miss is collide_shape, listed in `tb/top/known_misses.tsv`. It
reached 26 and 39 of the 100 dual grants of the weight bin on ports 0 and 1,
with no model error. The same scenario on 3d77ce7
(`TB_JOBS=1 TB_BUILD_JOBS=2 tb/top/run.sh collide_shape`) gave the same
summary line but for wall time. The other scenarios were not run on 3d77ce7. The four unit suites were also run on d6cbe21, or on its
first form without the depth check, with the same output. The top-level set
was not run there. The pack suite does not build the store, and no row of the
planted-fault table anchors on `free_list.sv` or `desc_store.sv`, so neither
was run.

### Not run

The whole device was packed but not placed and routed, so the effect on
`alloc_clk` is not measured. The grant unit out of context, the whole slice out of context,
`flow/unit_budget.sh`, the Murphi models, coverage and the netlist runs were
not run. The store's port list and `desc_store.sv` did not change.
