# perugia-olt envelope allocation FPGA

Envelope allocation FPGA of a four-port 50G-EPON OLT line card, written in
SystemVerilog for the LFE5U-85F-8BG756 and built with the open ECP5 flow
(yosys with `read_slang`, nextpnr-ecp5, ecppack). Each of the four port slices
takes frame descriptors from its MAC ASIC over a four-lane LVDS link, queues
them per LLID in a 4,096-node SECDED store, grants them to the two channels of
its port in one pipeline, packs the grants into envelopes and returns envelope
records over a second LVDS link. A control block gives the host CPU register
access over QSPI.

## Test command

```
bash .ci/run        # installs packages, then runs: make ci
```

`make ci` (`flow/ci.sh`) lints the RTL with Verilator and slang, checks the pin
constraints and flow settings, runs every unit testbench and the reference
model's own tests, runs the top-level testbench on its 62 CI scenarios,
synthesizes the whole design, packs it for the device, and plants the faults
drawn in `flow/faults/faults.tsv`, each of which must be caught. A scenario
listed in `tb/top/known_misses.tsv` still runs, and its failure is printed as a
known miss instead of failing CI, while its passing fails CI until the list is
updated. Four unit cases run in the same way (`shares-window2`,
`shares-window8-2`, `shares-window4-3` and `walk-16-1` in the grant suite),
each a fault listed in the known issues.

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full-size place and route on one seed, with the crossing check and a placement picture, in `build/pnr/seedn/` |
| `make pnr-seeds` | the committed seed and three others |
| `make model` | the Murphi protocol models of the hand-off and the grant pipeline, and the grant pipeline with the shaping's parked outcome (Debian package `rumur`) |
| `make ooc` | out-of-context timing of each unit at a third above its clock |
| `tb/top/run.sh --long <scenario>` | full-length top-level runs |
| `make rates` | full-length runs of the four 40 M/s scenarios with a per-port rate check (`runs/rates.md`) |
| `make coverage` | the CI scenarios with Verilator line coverage, table in `runs/coverage.md` |
| `make netlist-smoke` | the smoke scenario on the synthesized netlist (`runs/netlist.md`) |
| `make netlist-runs` | every CI scenario that the netlist can check, on the synthesized netlist, with the exceptions of `tb/netlist/exceptions.tsv` (`runs/netlist.md`) |
| `make fourstate` | the netlist in Icarus from power-on, every control output known after reset |
| `make notices` | the full-length notice scenarios `relapse_worst` (24 rounds) and `long_resets_1ms` (`runs/notices.md`) |
| `make unit-budget COMMIT=c` | LUT4, flip-flop, EBR and multiplier counts of the allocator and scheduler of each slice at commit c (`runs/baseline_1_0.md`) |
| `make hold-demo` | shows that nextpnr reports a hold violation, which `make pnr` needs before it trusts a silent log (`runs/hold.md`) |
| `make release JOBS=15` | every result from a clean checkout: lint, unit suites, the top-level CI set, synthesis, four seeds, the bitstream of seed 1, coverage, the netlist smoke test, the four-state run, full-length rates, the full-length shaping runs (`make shaping-rates`), the grant unit out of context at 100 MHz and the hold demonstration, with a summary in `build/release/summary.md` (`make release-plan` lists the stages; `RELEASE_FLAGS=--keep-going` runs past a failed stage) |

The committed seed is 1. `build/` is scratch space and may be a link to a
cache folder.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | package, SECDED, synchronizers, asynchronous FIFO, RAMs |
| `rtl/link` | descriptor link receive, record link transmit |
| `rtl/alloc` | enqueue, descriptor store and free list, grant pipeline and chase, scheduler, packers, record merge, time base, statistics, ECC scrub |
| `rtl/ctrl` | QSPI target, register bus, slice registers, error log |
| `rtl/top` | top level, clock tree and restart sequencer, lane gearing, port slice |
| `sim/ecp5` | the project's simulation models of the ECP5 clock, delay, gearing, block RAM and multiplier primitives |
| `tb` | unit testbenches, serial reference model, top-level testbench |
| `model` | Murphi models of the table hand-off and the grant pipeline |
| `flow` | synthesis, place and route, pin generator, crossing, constraint and planted-fault checks |
| `doc` | specification, interface, register map, pin plan, clock and reset plan, floorplan, design review |
| `runs` | figures and short records of the runs that decided something |
| `tests/cases` | test inputs written by the project (model counterexample traces) |

## Status

The main branch mends six defects found after release 1.1, each with a
testbench case that fails on 4bfdc0c and passes now (`runs/defects_1_1.md`):
backlogged LLIDs now share the channels by their weights, a board reset no
longer lets a record granted before it reach the MAC, the free lists give a
node every cycle, COMMIT_LEAD and WINDOW writes reach both ends of a channel's
window in the same cycle, LINK_STATUS drops the lock while a forwarded clock
is stopped, and the crossing table's held rows name their registers. A review
of the weighted rounds and the free-list look-ahead then showed four faults
(*Design review*, D1 to D4), which are fixed. A flipped round bit no longer
stops a port, unequal weights and two LLIDs at the reset weight no longer hold
a port below 40 M/s, and a lost store link is written back as a poison that
flushes the slice when a free list reaches it, instead of a link to node 0.

Six more rate defects are mended, each with cases written from the
specification apart from the fix (`runs/pair_rate.md`). A ring of two or three
LLIDs re-offers its slots while a backlog is seen. On a ring of one or two an
unshaped LLID with more than six queued fills its chase context past a full
cache, so a backlogged LLID beside a lightly loaded one is granted at about
its rate alone, and an offer that finds nothing cached ends its visit while
another LLID waits, with up to 16 queued on a ring of two and up to 4 on a
ring of three. LLIDs at weights 1 and 2 read their next visit's third
descriptor ahead, by keeping their slots while they wait, by keeping them at
the offer that spends their deficit, and by a fetch pass for the front of the
ring queue, so short visits no longer hold a port below 40 M/s. The chase
lookup counts a context allocated in its own cycle. Two reviews of these
changes showed faults (*Design review*, S1, S2 and T1 to T6). The shares that
an LLID with a short queue loses on a ring of two (S1, T4) are a known issue.
The rate loss with 100-byte frames at weight 1 beside joiners (T5) is mended by
the five chase contexts below, and the others are fixed. The write-back code of the dequeue table is split by grant
count (`runs/ooc_grant.md`).

The chase engine has five contexts, of which reads ahead hold at most three,
so two are always left to the LLIDs that grant. On a ring of one to three LLIDs a
visit with at most four queued ends at the offer that grants its last cached
descriptor, and the last LLID of a round is offered alone only when it has a
backlog. A slot that took a JOIN, REJOIN or RELEASE holds those lone offers off
until its round is known. A backlog beside two lightly loaded LLIDs on a ring
of three now falls, LLIDs at weight 1 with 100-byte frames beside short-lived
LLIDs carry 40 M/s, four to eight backlogged LLIDs of 64-byte frames beside
them work off their backlog, and sixteen LLIDs at weight 1 hold at most 147
waiting at the top level, each with a scenario that failed before
(`runs/chase_contexts.md`). A review of the change found a JOIN taking the
lone offers before its round was known, which is fixed, and share and timing
costs that are listed (*Design review*, R1 to R6).

The release sign-off ran on a clean clone of 0e11816 (`make release JOBS=12
RELEASE_FLAGS=--keep-going`, `runs/chase_contexts.md`, Sign-off of 0e11816).
The committed seed 1 and seed 4 meet every clock, and seeds 2 and 3 miss
`alloc_clk` at 72.57 and 73.79 MHz. The grant unit misses 100 MHz out of
context, at 88.28 MHz on seed 1, and shaping-rates fails on LATE_RESTAMPS,
whose target release 1.1 already listed as missed. Every other stage passed.
The pnr-seeds and bitstream stages ran in a second clean clone of the same
commit, because the first clone's pnr-seeds stage was stopped by mistake before
its seeds finished. A row below that names 0e11816 gives that run's figure, and
a row that names another commit or record gives the figures of that run. A row
that names no run gives release 1.1's figure, and its scenarios passed again in
the tb stage of 0e11816. Release 1.1 is commit e055ce6 (`runs/release_1_1.md`) and
release 1.0 is commit affe207 (`runs/release.md`).
Pins, clocks and PLL settings are those of release 1.0, and the floorplan adds
regions that keep each record FIFO's block RAM beside its transmit pins
(*Floorplan*).

### Met

| Item | Evidence |
|---|---|
| All four ports pass descriptors end to end through the real top level against the serial reference model | tb stage of 0e11816: 62 passed, 0 failed, no known miss, the shaping check active on every grant |
| 40 M/s per port with 16 and with 1,000 active LLIDs at minimum weight, one backlogged LLID, backlog drain without loss | rates stage of 0e11816 at full length: rate16, rate1000 and backlog1 deliver 40.00 M/s on every port, drain 40.37 M/s |
| Idle latency under 1 us | scenarios idle and shape_idle (an LLID with a full bucket): worst 400 ns |
| Link loss: queued descriptors returned as counted drops, relock under 50 us with no host action, other ports undisturbed | scenario errors: relock 13.69 us, drops reported by notices, port 1 untouched; a flush also drops the descriptors that arrive during its scan (`runs/notices.md`) |
| Lock on idle-only traffic at every lane skew below one UI | link unit suite, 61 passed: 14 bit phases with 16 lane skews in idle, full and mixed traffic, worst 250 blocks on idle traffic against the 500-block limit; `idle_alias` for every idle block (`runs/idle_lock.md`) |
| A side's forwarded clock stopped for 1 to 200 us any number of times: both ports flush with counted drops and relock with no host action, the other side undisturbed, and the time base back within one `rx_clk` cycle of the MAC after every restart | scenario clockstop, six stops of each side, time base error 0 forwarded-clock cycles after every restart against a bound of 2 (`runs/timebase.md`, design review row P6) |
| Records lost to a transmit or allocator reset are announced before the next record | scenarios resets and long_resets; `make notices` (1 ms resets) on the defect fixes, every notice resolved to its own descriptor (`runs/notices.md`) |
| ECC scrub of every SECDED word of every slice, corrected words rewritten only through each table's own writer | scrub unit suite 19 passed; scenario ecc: single-bit errors planted at 40 M/s in every table of every port, each corrected and logged, no descriptor lost, repeated or reordered |
| An uncorrectable word flushes only its own slice and blocks no LLID | scenarios ecc and shape_ecc: each double-bit error followed by one flush notice of its own slice, no drop or flush on the other ports |
| Per-LLID counters agree with the model, and a read during traffic returns a count its rule allows | every scenario reads the counters of its LLIDs at the end; scenario stats checks every racing read |
| Free count plus the queued descriptors equal 4,096 every cycle | descriptor assertion and node ownership check in `port_slice` in every scenario, shape_flush included with LLIDs parked |
| Both channels forced onto one LLID with each kind of third update in flight, at least 100 of each on every port | scenarios collide01, collide23, collide_flush01, collide_flush23, collide_scrub and, for shaped LLIDs with parks, releases and profile writes, collide_shape (21,294 and 20,757 dual grants on ports 0 and 1); every outcome channel 0 first |
| A weight write meeting an offer of its LLID has a defined outcome | the weight table forwards the write (grant unit `weight`, 969 collisions; collide01 and collide23 check every offer that reads a weight in its write cycle) |
| A rotation, a join or a release that meets a full ring tail waits, and no LLID is lost from the ring or offered twice | scenario join_bursts in the clean-clone CI of e2454bb: 52 to 54 cycles a port in which two entries want the last place of the tail's stage, model clean, 9,216 of 9,216 delivered. The tail's room test made one place too generous is stopped by the queue's assertion at 24.6 us, and with assertions off it leaves 7,108 of 9,216 descriptors undelivered and records for LLIDs with nothing waiting (`runs/ring_tail.md`) |
| Forwarded clocks at plus and minus 100 ppm | scenario drift (time base within 1 quantum); time base unit test over 10 ms |
| Every drop and flush notice resolves to exactly one descriptor, at any spacing of losses | scenario relapse_worst loses port 0's lock again 0 to 500 ns after each flush notice (24 rounds up to 2.3 us in `make notices`), no drop notice and the oldest flush notice 12 descriptors (254 ns) back; on release 1.0 it failed with 27 ambiguous notices up to 578 descriptors old; scenario relapse, no drop notice, smallest margin 940 quanta (`runs/notices.md`, design review row P5) |
| Receive lanes sampled with the device's fixed delay for a centred clock | DELAYG in ECLK_CENTERED mode ahead of each of the 16 IDDRX2F, packed by nextpnr as 11 taps (`doc/interface.rst`, Descriptor links) |
| The receive aligner keeps a third of its clock out of context | `link_rx` at 220.46, 220.99 and 232.23 MHz against 200 MHz on three seeds, the hunt deciding from registered flags; `rx_clk_l` 166.61 to 183.65 MHz and `rx_clk_r` 188.82 to 196.12 MHz against 150 on four seeds of da2376e (`runs/rx_align.md`, `runs/pnr_defects.md`, design review row P7) |
| The DELAYG model refuses every setting but the one the design uses | `tb/unit/top/delayg_tb.sv` shows the model stopping on a numeric `DEL_VALUE` and on another mode, and passing the design's setting (top unit suite, 159 passed) |
| The allocator and scheduler of release 1.0 counted for the field upgrade's budget | `make unit-budget COMMIT=affe207`: 8,904 to 8,933 LUT4, 3,729 flip-flops, 15 EBR and 1 MULT18X18D a slice, from a hierarchical synthesis (`runs/baseline_1_0.md`) |
| Each clock domain reset alone in mid-traffic, with an access in the first cycle after it | scenario resets (seven domains) and the unit suites |
| Every record reaches the MAC at least its 1 us commit lead before its start | reference model check in every scenario, smallest margin 498 quanta (clockstop, a record held to the worst wait after the last stop) |
| Every model counterexample replayed against the RTL | replay unit suite: 85 passed |
| Protocol models of the hand-off, the grant pipeline and the shaping's parked outcome with the parking rule of the RTL | `make model` on the tree of e055ce6 with 4 threads: handoff 3,177,794 states, grant_pipe 1,168,954, grant_park 998,044, each within its 300 s limit (178 s for grant_park), and five new planted model faults caught (`runs/model.md`); with the weighted rounds (3892f23, 4 threads) grant_pipe 1,541,906 states in 159 s and grant_park 1,219,760 in 186 s, handoff unchanged; with the last LLID of a round offered in every cycle, the run grant_last 303,498 states in 44 s (`runs/model.md`) |
| Every routed clock crossing listed, synchronized and bounded | `flow/cdc_check.py` on seeds 1 to 4 of 0e11816: 26 crossings, 2,973 arcs, 0 failures; a row may name the RTL line of its target flops, which holds when synthesis renames them |
| No hold violation on the full device, with the check shown to work | `make hold-demo` makes nextpnr report a violation; seeds 1 to 4 of 0e11816 report none (`runs/hold.md`) |
| Both PLLs reach their side's edge clocks, forwarded clocks reach theirs, every pin with its I/O standard | `flow/pins/check_clocks.py`, `flow/check_constraints.py`, `doc/pin_plan.rst` |
| Testbench covers 90 % of the RTL lines | coverage stage of 0e11816: 3,889 of 4,004 lines (97.1 %) over the 62 CI scenarios, every missed block with a reason (`runs/coverage.md`) |
| No unknown control output after reset in Icarus | fourstate stage of 0e11816: 0 unknown samples over 40 us of the netlist |
| Smoke test and the CI scenarios that the netlist can check pass on the synthesized netlist | netlist-runs stage of 0e11816: smoke, stalls, errors, drift, rate16, rate1000, backlog1, rate2, rate2_64, drain, fill25, idle and clockstop pass with the RTL's counts, stats fails only in the 106 racing reads its exception allows, and 48 are left out (`runs/chase_contexts.md`) |
| Allocator and scheduler LUT4 within a tenth of release 1.0 | `flow/unit_budget.sh 0e11816`: 8,901 LUT4 in the largest slice against 8,933 (limit 9,826), and 12,005 sites against 11,041 (limit 12,145), counting CCU2C twice and TRELLIS_DPR16X4 six times (`runs/chase_contexts.md`, `runs/baseline_1_0.md`); flip-flops and carry cells grow by more than a tenth (Known issues) |
| Shaping state in spare block RAM | 208 of 208 DP16KD, 3 more a slice than release 1.0 (bucket words and calendar links), and 16 MULT18X18D (synth stage of 0e11816) |
| Every grant within its bucket's bound | the model's bucket checks every grant of every scenario: never more than the rate times the interval plus the burst plus one frame |
| 1,000 shaped LLIDs a port at 40 M/s without a drop | shaping-rates stage of 0e11816, shape_mix at full length: 324,796 of 324,796 delivered, 39.97 to 40.00 M/s on every port |
| One shaped LLID alone on the ring parks and returns, on the ring or in the calendar at most once | shape_alone at full length (0e11816), 83,998 of 83,998 delivered, with the check every cycle |
| Slowest and fastest rates within 1 %, and a full bucket after an idle longer than the stamp's range | reference model serial rate runs in the shaping-rates stage, 122 passed: the slowest rate (R 1, 47.7 kb/s) over 120 full-size frames with a worst window of 0.0000 %, the fastest (R 1,048,576) over 200,000 frames with 0.6676 % over 100 frames, and 0 quanta over the bound; shape_slow and shape_fast at full length |
| Single-bit errors in bucket and calendar words at 40 M/s, double-bit errors flush only their slice, profile and index writes meeting offers and parked LLIDs | scenarios shape_ecc and collide_shape, each outcome as *Interface* states |
| Link loss, allocator reset and a stopped clock with LLIDs parked | scenario shape_flush: calendar empty, parked bits clear, counted drops |
| Backlogged LLIDs share the granted quanta by their weights | top-level `weights`: weights 1:8, 1:2:4:8, 10:40 and 40:10 within 0.004 of their shares over 70 us; grant unit `shares-18`, `shares-1248`, `shares-1040` (`runs/defects_1_1.md`) |
| Backlogged LLIDs with unequal weights keep 40 M/s with 64-byte frames | grant unit `pair` at 16 LLIDs 1,023/1, 16/2 and 2/2, 8 LLIDs 8/1, 4 LLIDs 64/2 and 2 LLIDs 1,023/1 in the unit stage of 0e11816: 46.23 to 55.97 M/s granted (`runs/defects_1_1.md`) |
| Two backlogged LLIDs at the reset weight keep 40 M/s with a level queue | top-level `rate2` (40 to 100 bytes) and `rate2_64` (64 bytes) in the tb stage of 0e11816: 39.98 to 40.02 M/s delivered over 120 us, the waiting descriptors moving by -1 to +3, against a bound of 82; on d141357 they delivered 37.49 to 39.26 M/s with growth of 90 to 302. Grant unit `pair-2-2-2`, `pair-2-1-1`, `pair-2-4-4` and `pair-3-2-2` at 57.20 to 64.22 M/s (*Design review*, D4; `runs/pair_rate.md`) |
| A backlog beside a lightly loaded LLID falls at 40 M/s, at any share of the arrivals and any weights | tb stage of 0e11816, 1,500 descriptors of one LLID queued while the port is disabled, then 40 M/s drawn at random between it and one or two other LLIDs, the backlog to fall by at least 100 over 80 us: `backlog2_64` and `backlog2_80` (half and half) 50.33 to 52.73 M/s granted and falls of 826 to 1,015; `backlog_share` (a fifth for the light LLID) 47.14 to 47.34 M/s and 573 to 586; `backlog_share_w1` (the backlogged LLID at weight 1) 46.75 to 47.08 M/s and 541 to 567; `backlog_share_1023_1` (weights 1,023 and 1, half and half) 46.83 to 47.56 M/s and 544 to 608; `backlog3_1023_1` (a ring of three, two LLIDs at 1,023 taking a quarter each beside the backlog at weight 1) 42.06 to 42.88 M/s and 166 to 231, which grew by 134 to 181 on 5d0933c and passes on seeds 2 and 3 with falls of 154 to 216. Grant unit `catchup-64-share20`, `catchup-64-share20-w1`, `catchup-64-1023-1` and `catchup-64-1023-1-3` fall by 539, 502, 602 and 149 (`runs/pair_rate.md`, `runs/chase_contexts.md`) |
| Backlogged LLIDs at weights 1 and 2 carry 40 M/s | tb stage of 0e11816: `backlog4_120`, `backlog5_120` and `backlog4_110` (four or five LLIDs at the reset weight) 43.94 to 46.70 M/s granted and the backlog falling by 315 to 536 over 80 us (37.45 to 39.15 M/s and growth of 68 to 204 on d7edc0b); `level4_110_130` 39.97 to 40.00 M/s delivered over 800 us, the waiting count moving by +1 to +23 against a bound of 94 (growth of 1,635 to 1,736 on d7edc0b); `weight1_4`, `weight1_8` and `weight1_16` 39.86 to 40.12 M/s, the waiting count moving by -14 to +18 against bounds of 90, 110 and 166; `standing16_w1` (sixteen LLIDs at weight 1, the waiting count followed every cycle over 800 us) at most 117 to 135 waiting against 265 (202 to 346 on 5d0933c, 117 to 147 on seeds 2 and 3). Grant unit `pair-4-1-1` to `pair-16-1-1` and `pair-16-1-1-mixed` 43.09 to 44.58 M/s, `pair-4-2-2-120`, `pair-5-2-2-120` and `pair-4-2-2-110` 43.39 to 45.95 M/s (`runs/pair_rate.md`) |
| LLIDs at weight 1 beside short-lived LLIDs carry 40 M/s | tb stage of 0e11816, in every run of 26 descriptors the first four for a pair of short-lived LLIDs that join, drain and leave, the rest at random over the LLIDs at weight 1: `joiners_w1_level` (four LLIDs, 64 bytes), `joiners_w1_100_6_level` and `joiners_w1_100_8_level` (six and eight, 100 bytes) 39.97 to 40.06 M/s delivered over 800 us and the waiting count moving by -49 to +22 against bounds of 122, 132 and 142; with 1,500 descriptors queued first, `joiners_w1_backlog` (four, 64 bytes), `joiners_w1_64_8_backlog` (eight, 64 bytes), `joiners_w1_100_6_backlog` and `joiners_w1_100_8_backlog` 41.54 to 45.16 M/s granted and falls of 123 to 414 over 80 us. On 5d0933c the four 100-byte cases carried 38.84 to 40.05 M/s and the 64-byte backlogs fell by at most 81. Grant unit `pair-4-1-1-joiners`, `pair-6-1-1-joiners-100` and `pair-8-1-1-joiners-100` 41.78, 43.74 and 42.87 M/s (`runs/chase_contexts.md`) |
| No LLID leaves the offer slots holding more than its cache, and in the grant suite the rounds restart only after an upset | the grant unit bench checks every rotation of every case (0 above the cache in the unit stage of 0e11816); `pair-joiners-32-1-1`, `shape-rounds`, `shape-rounds-5`, `pair-4-1-1-joiners-rounds` and three `pair-joiners` cases on rings of two and three fail on any restart without an upset (*Design review*, S2, T1, R2). A sweep with 120-byte frames still restarts (below) |
| A lost store link never hands out a queued node | top-level `scrub_link` in the tb stage of 0e11816: two bits of a free node's link flipped 32 deep on a threaded free list, the scrub's poison flushes the slice when the list reaches it, 0 reuses and the model clean; on d141357 the list handed out node 0 while queued. Enqueue unit `poison`, which also catches a planted zero-link write-back (*Design review*, D3; `runs/defects_1_1.md`, The link poison) |
| A flipped round bit in a ring entry does not stop the port | grant unit `ringflip` on seeds 1 to 3: the first grant 27 to 30 cycles after the upset, against a bound of 37 (*Design review*, D1) |
| Enqueue takes a node in every cycle with every node recycled | top-level `node_rate`: 42.85 M/s queued against 42.85 sent, at most 1 FIFO entry, oldest pool-full notice 12 descriptors; store unit bench 1.000 nodes a cycle (`runs/defects_1_1.md`) |
| CI within twenty minutes | clean-clone CI of 1adbdaf passed all seven stages in 875 s (`bash .ci/run`, empty HOME): lint, constraints, unit suites 11 of 11 (418 s), the top-level CI set 62 passed with no known miss (865 s), synthesis (802 s) and the planted faults (873 s) side by side. Two earlier runs of the same RTL took 1,155 s (0e11816, beside a unit-budget synthesis) and 1,244 s (e2ab781), and e2454bb, with 55 scenarios, 803 s |
| Planted faults caught, including faults in the shaping and calendar logic | clean-clone CIs of 0e11816, e2ab781 and 1adbdaf: 16 active rows caught, 0 missed; F016 and F018 sit in the calendar and only the top-level testbench checks them (`flow/faults/faults.tsv`) |

## Known issues

| Issue | Reason or state |
|---|---|
| Stages of the 0e11816 sign-off that failed | ooc-grant at 88.28 MHz of 100 on seed 1 and shaping-rates on LATE_RESTAMPS (both below), the second a target that release 1.1 already missed. The first clone's pnr-seeds stage was stopped by mistake before its seeds finished, and pnr-seeds and bitstream then passed in a second clean clone of 0e11816. Every other stage passed (`runs/chase_contexts.md`, Sign-off of 0e11816). |
| No scenario brings a release to a full ring tail | join_bursts fills the tail's stage with rotations and joins only, since none of its LLIDs is shaped, and no other CI scenario filled the stage in a probe run on 97f520b. The rule that holds a release back there is therefore not exercised (`runs/ring_tail.md`). |
| A corrupted ring entry changes one LLID's round | The scheduler ring has no check bits. An upset round bit makes the round counts disagree with the entries until a whole turn of the ring passes without a current-round offer, when the rounds restart and the LLID is served a round early or late (`ringflip`, 27 to 30 cycles without a grant). An upset LLID field loses that LLID until its next JOIN, as before the rounds. |
| An LLID that joins while others wait for the next round waits for that round | A JOIN, REJOIN or RELEASE takes the next round when an LLID already waits for it, so its first grant can wait up to one round. If every waiting LLID drains or parks in the few cycles before the last LLID of the round spends, a JOIN can take the current round and leave that LLID waiting, holding one descriptor in its chase context until its next offer. |
| The MAC cannot learn the channel-time offset after a reset | After a board reset or an allocator reset the time base starts again from zero at an instant the MAC cannot see, and no register or block carries it (*Interface*, Descriptor links). |
| A PLL that loses lock can cut a record block | The lanes' gearing is then held in reset, and the cut block reaches the MAC completed with zeros, whose CRC-8 still passes for about one cut block in 256. No scenario unlocks a PLL, so this path is checked only by its connections. |
| Stale coverage reasons | Five rows of `flow/coverage_reasons.tsv` (in `enqueue`, `free_list`, `grant_channel`, `grant_pipe` and `llid_stats`) match no missed block in the coverage stage of 0e11816, which prints each as a note, because their lines are now reached or were rewritten. They were not removed. |
| Crossing rows name flops as synthesis names them | The held and reset rows of `flow/crossings.tsv` match their target registers by the names that synthesis gives the flops, and some flops carry a nearby net's name. A renamed flop shows as an unlisted crossing, which fails the check, as on de26cfe. The QSPI answer row also names the RTL line of its register, which holds when the flop is renamed; the other rows do not yet. |
| Free-list reads yield to the chase | The lists read port B only when the chase does not, so one node a cycle holds only while port B is free, which was not measured at the top level with grants running. While the lists read every cycle, the scrub's store reads take their forced slot every 32 cycles. |
| An LLID with a short queue gets less than its weighted share on a ring of two or three | On a ring of one to three LLIDs an offer that finds nothing cached ends the visit while another LLID waits, with up to 16 queued on a ring of two and up to 4 on a ring of three, and so does an offer that grants the last cached descriptor with up to 4 queued. That is what lets a backlog beside lightly loaded LLIDs fall. An LLID whose own arrivals keep its queue that short looks the same, and beside backlogged LLIDs at weight 1 it gets less than its rate alone at weight 1,023: 0.871 held to 4 waiting (`shares-window2`) and 0.703 held to 8 (`shares-window8-2`) on a ring of two, and 0.741 held to 4 on a ring of three (`shares-window4-3`), in the unit stage of 0e11816, against 0.894, 0.714 and 0.818 on 5d0933c and 1.002 held to 8 on d7edc0b. All three run as known misses (*Design review*, S1, T4 and R1; *Specification*, Scheduler). Held to 8 on a ring of three the share holds (`shares-window8-3`, 0.998), and LLIDs with longer queues share by their weights. The listed cases check no floor, so a further loss would not fail them. |
| Sixteen LLIDs at the minimum weight hold a standing queue | With 40 M/s of 40- to 100-byte frames drawn at random over 16 LLIDs at weight 1 the port keeps 40 M/s and its queue level. The grant unit case `walk-16-1` sees up to 137 descriptors waiting over 300,000 cycles against its bound of 136 in the unit stage of 0e11816 (442 on 5d0933c, 293 on 7368572, 239 on 526ae78), so it runs as a known miss. The top-level `standing16_w1` holds at most 117 to 147 on seeds 1 to 3. |
| Reads ahead at weights 1 and 2 rest on an argument | Requests that read ahead hold at most three of the five chase contexts, a queued LLID of the current round is fetched at most two pops before its slot, and a spend keeps its slot with reads ahead only while no LLID of the current round is queued, so a context read ahead is taken before a whole turn of the ring. No directed test fills three contexts with reads ahead while the LLIDs of the current round need the other two, nor fetches at weight 2. When a channel is closed right after a fetch, a spent LLID can keep its slot holding more than its cache, and if all three slots end up so, only the round restart frees them. A fetch pass can delay a merge slot, and a restamp borrowing it, by up to four cycles. |
| Rounds restart beside joiners with 120-byte frames | A grant unit sweep over rings of two to four with joiners, weights 1 and 2, frames of 64 and 120 bytes and seeds 1 to 8 restarts the rounds without an upset in 2 of 144 runs on the RTL of 0e11816, both on a ring of three at weight 1 with 120-byte frames (8 of 144 on 5d0933c, none on d7edc0b). Over seeds 13 to 62, `pair-joiners-3-1-1-120` restarts in 4 runs and `shape-rounds` in none. Two LLIDs that wait in their slots while holding reads past their cache report STAY and keep the slots from an LLID that rotated into the new current round behind a JOIN, until the restart. Each restart costs about (ring count + 3) x 5 / 3 cycles and moves an LLID one round (*Design review*, T1 and R2). |
| `alloc_clk` margin | On 0e11816 the committed seed 1 meets `alloc_clk` with 0.42 ns left (77.42 MHz, port 3's S0 side LLID) and seed 4 with 0.23 ns (76.30 MHz, port 0's store link address). Seeds 2 and 3 miss at 72.57 and 73.79 MHz, each on port 3's free-list path into `force_spill` (13.78 and 13.55 ns), logic that the change did not touch. The placement grew from 72,377 to 74,780 TRELLIS_COMB. On 5d0933c all four seeds met (75.11 to 80.22 MHz), and on release 1.1 seeds 2 and 4 missed by 0.72 and 0.39 ns (`runs/release_1_1.md`). |
| `rx_clk_l` on seed 2 of release 1.1 | The descriptor FIFO converts the read pointer it receives from gray code in a chain of five LUTs, because ABC maps every path against the one delay target that suits `alloc_clk`. Seed 2 placed the chain in two columns 10 apart and reached 138.12 MHz of 150. The other seeds reach 178.76 to 187.37 MHz. Not changed. |
| The grant unit misses 100 MHz out of context | The ooc-grant stage of 0e11816 reaches 88.28 MHz of 100 on seed 1, the stage's seed, against the 103.53 MHz of 5d0933c, which its seeds 2 to 5 did not reach (94.09, 87.63, 95.79 and 94.22 MHz). Three attempts: the RTL of ef9f10e, before the fixes of the review, gives 93.14, 95.79 and 96.74 MHz on seeds 1 to 3, with seed 1's worst path (10.74 ns, 3.27 ns of logic) from the enqueue count through the queue-length compare and the emptied cache into the dequeue entry's write-back; choosing the renewed deficit by the queue test alone gives 91.59 and 87.67 MHz on seeds 1 and 2; ending the visit on the raw queue count alone gives 90.86 MHz on seed 1. Each moved the worst path to another stage's logic without a gain, and most of each path's delay is routing (*Design review*, R3; `runs/chase_contexts.md`). Release 1.0's grant unit met it (106.42 MHz on bc40855, `runs/ooc.md`). |
| Late restamps beside a backlogged LLID alone on its ring | Full-length shape_parked carries 40 M/s on every port but fails its check of LATE_RESTAMPS (4 on ports 0 and 1, on release 1.1, on 07eabff, on 7368572, on 5d0933c and on 0e11816): the lone LLID is offered in every cycle, the restamp sweep finds no free S0 cycle, and the four parked slow LLIDs are released with a refill clamped at 768 ticks, which under-credits them (*Specification*, Restamp sweep). Three attempts: restamp offers forced once 64 are owed kept the sweep's bound but cut the lone LLID from 41.61 to 37.36 M/s (`runs/shaping_rtl.md`, Forcing a late restamp sweep); a restamp outside the pass needs a second port of the weight and profile tables and about 250 LUT4 and 40 TRELLIS_DPR16X4 a slice, and was not built (same record); a visit mark per LLID, on the branch `restamp` at e867313 and not merged, passes shape_parked at full length with LATE_RESTAMPS 0, but a lone backlogged LLID then carries less than 40 M/s once more than about 260 shaped LLIDs sit below their burst (38.28 M/s with 924), and the grant unit grows by 235 LUT4 and 32 TRELLIS_DPR16X4 a slice to 87.80 MHz out of context on seed 1. |
| Rate error of 1.0056 % over 100 frames at 25 Gb/s | With 190-quanta frames at R 524,288 the reference model's worst 100-frame window is 1.0056 % off the rate, and 0.2977 % over 250 frames. The *Specification* bounds the error by `D / (N x q)`, 2.2 % here, and claims 1 % only for frames of 448 quanta or more. The slowest and fastest rates meet 1 %. |
| Flip-flops and carry cells of the allocator and scheduler grow by more than a tenth | Against release 1.0, the largest slice's allocator and scheduler on 0e11816 hold 4,225 flip-flops instead of 3,729 (+13.3 %), 748 CCU2C instead of 622 (+20.3 %) and 268 TRELLIS_DPR16X4 instead of 144, while LUT4 is 8,901 against 8,933. The sites, 12,005 against 11,041, are 140 below their limit. Most of the flip-flops are the grant pipeline's shaping stage registers (`runs/release_1_1.md`, `runs/chase_contexts.md`). |
| The shaped model run assumes a release waits for the parked LLID's reads | The grant_park run releases a parked LLID only after its chase reads have landed, which keeps it inside its 300 s limit, and it checks only the read part of the context bound, not the merge request and merge slot that follow. The RTL's shortest time from a park to its release was not checked against this (`runs/model.md`). |
| Out-of-context targets a third above the clock are not met by the slice | Before the field upgrade, the grant unit with its chase reached 105.71 MHz and the store 103.38 MHz, but one slice reaches 85.76 MHz of 100 at best, after three steps on the store side (`runs/ooc.md`, Attempts). At 0e95003 it is limited by the free list's register stage into `port_b_node` (11.66 ns), which 2136462 removed. After that the worst slice path lies outside the store and the chase, from an ECC report through enqueue's kill into the shadow fresh map (12.34 ns) or in a packer's carry chains (12.28 ns), logic these steps did not change. The slice was not timed out of context on release 1.1, nor after the shadow claim of 80374fe took the ECC report off the fresh map's address. |
| ECC scrub can delay traffic by a cycle | A store read takes port B after an idle cycle, chosen from registers to keep the port B address path short, so a chase read arriving in that cycle waits one cycle (72 of 157,819 grants moved on the RTL of release 1.1, against 75 in an earlier run, none by more than 5 cycles, scrub unit test `same`). After waiting for a free slot (16 cycles for an offer, 64 for an enqueue read, 32 for a store read) a slot is forced, which delays one offer, one chase read or up to four enqueue cycles. A backlogged LLID alone on the ring keeps 99.6 % of its rate (scrub unit test `alone`). A store write-back that finds no quiet cycle for 64 cycles is dropped and left to the next pass. |
| A lost store word found by a chase read is reported again by the scrub | The read flushes the slice at once, and the word stays in the RAM until the scrub poisons it, which raises `alarm_ecc` once more without a flush (*Specification*, Uncorrectable words). |
| Limits of the link poison | A good store link with both spare bits upset is reported as uncorrectable by the chase or a free list and flushes the slice, and the poison with one spare bit upset does the same when the chase reads it at a reused tail. A spare bit upset on a good word is found and cleared only by the scrub. A queued tail whose unused link is lost still has its descriptor zeroed by the scrub, which cannot tell a tail from other nodes. The calendar's scrub still writes a lost link back as a valid zero word, which is never walked because the same report flushes the slice and clears the calendar (*Specification*, Uncorrectable words). |
| The kept slot, the re-offers, the visit end and the reads ahead are checked by the grant bench only | The Murphi models fix the look-ahead at three and hold two LLIDs and four chase contexts, so they carry neither the fifth context, the visit end at a grant, the lone offers kept to a backlogged LLID, the read limits, nor the hold past four on short rings, nor a ring that grows past the offer slots, nor the short-ring re-offers, the visit end, the fetch pass, the waiting keep or the kept spend, and they were not run on these changes. The grant unit bench checks that no LLID rotates out of the slots holding more than its cache (`pair-joiners-unkept` shows the check failing) and, in its `-rounds` cases, that the rounds restart only after an upset. For a stale re-offer the only backstop is the round restart. |
| collide_scrub realigns its channels | LLIDs that read ahead grant each channel as it opens, so two channels that have drifted apart rarely grant one LLID in one cycle. The scenario now realigns the channels of a port short of its bin every 50 us, as collide01 does, to reach its 100 dual grants with a scrub in flight (1,116 on port 2, `runs/pair_rate.md`). |
| Bounds of the new scenarios | rate2 and rate2_64 allow the waiting descriptors to grow by 82 over their window, a sum of buffer depths that was raised from 66 once, after a run at weight 32 showed the term for one visit of each LLID missing, and the bound holds only at the reset weight. scrub_link needs node 0 on a free list to place its upset, and fails as unplaceable otherwise. It raises Verilator's error limit in the cycle before a reuse, so that a fault reaches its summary. The growth bounds of the backlog mixes and the level scenarios count the 16 entries of four chase contexts, though the chase now has five, so for five or more LLIDs they are four descriptors tighter than the buffers allow. |
| Missing ports in the unit benches are warnings | The unit benches build with `-Wno-fatal`, so a port added to a unit and not connected in a bench only warns. The scrub bench ran the grant pipeline without the new shadow claim until its cases failed and the port was connected. |
| ECC events of one slice in one cycle give one log entry | The slice counters count every word. The slice queues four ECC events for the log. |
| The grant-pipeline model has no merge slots or read limits | On two threads the model already needs 304 s of its 300 s limit, so neither was added. With the weighted rounds, grant_pipe and grant_park pass only on four threads. The model run record says what the model does not check, and the replay of its traces against the RTL runs merge slots under its checks. |
| Hold of the gearing transfers bounded by routed delay only | nextpnr has no timing arcs on the IOLOGIC cells. The summary checks that each SCLK is divided from the gearing cell's own ECLK and that each fabric transfer has more routed delay than clock skew, but the IOLOGIC setup and hold times are not modelled (`runs/hold.md`). On 0e11816 the shortest transfer has 0.13 ns of route beyond the skew, on seeds 3 and 4, on 5d0933c 0.13 ns on seed 3, on 7368572 it had 0.36 ns, and on release 1.1 it had 0.13 ns, on seed 1. |
| nextpnr 0.11.1 mirrors the delay between related clocks | `make hold-demo` shows a false hold violation on a late launch clock and none on a late capture clock. The design has no related clocks, and the timing summary fails a route that has any. |
| Netlist runs leave out some checks | The free-plus-queued and dual-grant probes do not survive synthesis, and the collide, relapse, pool_full and ecc scenarios and the nine shaping scenarios reach into the slices, so a netlist run leaves them out. The resets and long_resets scenarios cannot force resets inside the netlist, relapse_worst is not built on the netlist bench and was not tried there, and stats fails on the netlist only in its racing reads, which need probes that synthesis removes. clockstop skips its held records on the netlist. scrub_link walks the free lists and follows the store inside the slice, and weights, node_rate, board_reset and link_status_stop reach into the slices or were not tried on the netlist. The backlog2, backlog_share, backlog3, backlog4, backlog5 and joiner backlog scenarios count grants at the statistics unit's inputs, and the three weight1 scenarios, standing16_w1, level4_110_130 and the joiner levels were not tried on the netlist. join_bursts counts the meetings at the ring tail inside the slices. The netlist-runs stage of 0e11816 therefore ran 14 scenarios and left out 48. The four-state run covers reset with idle links only. |
| Full-length runs of most scenarios not made | The release ran the four 40 M/s scenarios (`make rates`) and the five shaping scenarios (`make shaping-rates`) at full length; the other scenarios ran at CI length only. |
| Interface budgets rest on assumed figures | Receive keeps 0.263 ns a side and transmit 0.223 ns a side, QSPI 7.0 ns of setup to the device and 2.0 ns to the host (`doc/interface.rst`, Electrical and timing budgets). The MAC, board and host figures are assumed, the device's centred receive window is published for 800 Mb/s and assumed at 600 Mb/s, the transmit edge clock's skew between the clock bank and the lane bank (0.100 ns) has neither a published nor a tool figure, and the `ref_clk` jitter limit is not entered. The receive sampling point is not measured. |
| The DELAYG model is a pass-through | `sim/ecp5/DELAYG.v` has no delay, like the clock models, and accepts only ECLK_CENTERED with `DEL_VALUE` "DELAY0" (its refusals are tested in the top unit suite). Synthesis writes a numeric default `DEL_VALUE` of 0 that nextpnr would pack as 0 taps, which is why the RTL gives the string form. |
| collide01 and collide23 are not rate scenarios | They offer 820 M quanta/s against the 781 M quanta/s that two channels grant, to force dual grants, and deliver about 37.5 M/s a port by design. They stay in the CI set for their collision checks, and `make rates` runs the four scenarios that offer 40 M/s within the channels' capacity (`runs/rates.md`). |
| DRAIN messages are ignored during a flush | The model (decision 3) keeps taking them. The outcome is the same because the pool reset frees every node. |
| Resources above the estimates | 0e11816 packs 74,780 TRELLIS_COMB (89.4 %), 5d0933c packed 72,377 (86.5 %) and release 1.1 69,089 (82.6 %), against the 49,000 LUTs of the estimate, with 208 of 208 EBR (statistics 14 per slice, dequeue table 6 with the cached nodes, record FIFO 2, enqueue tables 4, link column 5, shaping 3) against the plan's estimate of about 146. The fifth chase context and the visit end add 308 LUT4 and 15 TRELLIS_DPR16X4 to the grant unit. Release 1.0 used 74,400 LUT-equivalents (89.0 %) and 196 EBR. The estimates are not targets. |
| A flush drops the descriptors that arrive during its scan | So that every notice resolves to one descriptor, enqueue drops every FIFO entry it reads during a flush without a drop notice, and the flush notice names the number that follows. A loss of lock therefore costs more descriptors than on release 1.0 (`errors` drops 378 instead of 220, port 0 of `relapse` 1,674 instead of 1,378; `runs/notices.md`). |
| The time base restore assumes whole restart stops | Each restart restores 72 forwarded-clock cycles, or 71 when `rx_clk` stopped high. A forwarded clock that stops or returns with a runt pulse can move the time base by one forwarded-clock cycle, which the specification allows. STOP edges within 24 ps of a clock edge and a clock that stops inside the 240 ns of a restart are not exercised (`runs/timebase.md`). |
| A calendar link upset can be counted twice | When the scrub's fix write of a calendar link word and a walk read of the same word meet in one cycle, the walk reads the old word and reports the same single-bit upset again, so ECC_CORRECTED counts it twice. The grant unit case `calendar` showed it on 5 of 56 seeds on ef9f10e and none on 0904ad0, with the calendar unchanged, so the race is older and the timing of the five contexts shows it (*Design review*, R6). The suite's seed passes. Not changed. |
| A lightly loaded last LLID on a ring of two is offered alone | The lone offers on a short ring need the slot's last offer to have found more than four queued, while a ring of two ends a visit with up to 16 queued. A last LLID with 5 to 16 queued is therefore offered alone although its visit ends once its cache is empty, and up to 379 offers of 6,000 cycles granted nothing in `catchup-64-1023-1` on ef9f10e, whose backlog still falls by 602 on 0e11816. A limit of 16 there would lower the share of an LLID held to 8 (*Design review*, R4). |
| A single backlogged LLID has less grant margin | Because a returned descriptor is taken a cycle later, the grant unit test grants one backlogged LLID 41.62 M/s (48.1 on release 1.0), 16 LLIDs 51.77 M/s and 64 LLIDs 43.91 M/s (`runs/pnr_store_margin.md`). The full-length rate runs still deliver 40.00 M/s on every port (`make rates` on 4626c3b, `runs/rates.md`), with the backlog1 latency 44 ns longer. |
