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
model's own tests, runs the top-level testbench on its twenty-four CI scenarios,
synthesizes the whole design, packs it for the device, and plants the faults
drawn in `flow/faults/faults.tsv`, each of which must be caught. A scenario
listed in `tb/top/known_misses.tsv` still runs, and its failure is printed as a
known miss instead of failing CI, while its passing fails CI until the list is
updated.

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

Release 1.0 is commit affe207, and its figures come from `make release
JOBS=15` run on a clean clone of that commit (`runs/release.md`). The main
branch has since fixed five defects that release 1.0 lists: the time base after
a forwarded-clock stop, notices after a quick second loss or a long reset, the
receive aligner's margin, the untested DELAYG refusals and the store side of the
grant loop. The top-level testbench has lost its branches for a build without
the scrub, so a missing scrub source fails the build. Its RTL was that of da2376e until the field upgrade joined it, which was placed and routed on four
seeds (`runs/pnr_defects.md`). Since 1e85c8f the flow maps carry chains with
a constant carry-in itself and leaves unused carry pins open, so that nextpnr
adds no feed cells, and the same RTL packs 72,717 TRELLIS_COMB (86.9 %)
instead of 74,667 and meets every clock on four seeds (`runs/carry_chains.md`).
The the clean-clone CI runs of 4626c3b and db3a81d passed
all seven stages in 582 and 586 s, that of 1bdc4c5 in 840 s, and that of 51b9eb0, with the carry map, in 957 s. Rows that name no other run give release 1.0 figures, and a row
marked *main* gives the figure of the run it names on the RTL of da2376e.
Out-of-context figures come from `runs/ooc.md`.

The main branch now carries the field upgrade, per-LLID peak-rate shaping in
the grant loop (*Specification*, Peak-rate shaping; *Interface*; *Register
map*; *Design review*, U1 to U5), at 40f7570. Rows that name 40f7570 give its
figures; the rows above it still describe release 1.0. Release 1.1 is not
built (Known issues).

### Met

| Item | Evidence |
|---|---|
| All four ports pass descriptors end to end through the real top level against the serial reference model | release tb stage: 22 passed, 0 failed, no known miss; *main*: clean-clone CI of 4626c3b, 24 passed, 0 failed, no known miss |
| 40 M/s per port with 16 and with 1,000 active LLIDs at minimum weight, one backlogged LLID, backlog drain without loss | scenarios rate16, rate1000, backlog1, drain (32,050 sent, 0 dropped); grant unit suites backlog1 48.1 M/s, backlog16 53.3 M/s, backlog64 48.3 M/s |
| Idle latency under 1 us | scenario idle: worst 400 ns |
| Link loss: queued descriptors returned as counted drops, relock under 50 us with no host action, other ports undisturbed | scenario errors: relock 13.7 us, drops reported by notices, port 1 untouched; *main*: relock 13.69 us, 378 drops, because a flush now also drops the descriptors that arrive during its scan (`runs/notices.md`) |
| Lock on idle-only traffic at every lane skew below one UI | link unit suite: 14 bit phases with 16 lane skews in idle, full and mixed traffic (672 cases, each with a loss and relock), worst 250 blocks on idle traffic against the 500-block limit; `idle_alias` for every idle block (`runs/idle_lock.md`) |
| A side's forwarded clock stopped for 1 to 200 us any number of times: both ports flush with counted drops and relock with no host action, the other side undisturbed, and the time base back within one `rx_clk` cycle of the MAC after every restart | *main*: scenario clockstop, six stops of each side (1, 50, 200, 5, 20 and 2 us), time base error 0 forwarded-clock cycles after every restart against a bound of 2, a record held to the worst wait after the last stop 498 and 500 quanta ahead of its start against the MAC's lead of 390 (release 1.0 lost 72 cycles a stop, 428 after six); pack unit test `chan_time_events`, eight restarts within 0 to 1 quanta (`runs/timebase.md`, design review row P6) |
| Records lost to a transmit or allocator reset are announced before the next record | scenario resets: the first block after the tx_l, tx_r and alloc resets is a flush notice on every affected port, and the model, which forgives no lost record, is clean; *main*: scenario long_resets holds a 100 us transmit and allocator reset at 40 M/s and `make notices` 1 ms resets, every notice resolved to its own descriptor, the oldest 12 descriptors back (release 1.0: 922 and 884 descriptors, ambiguous) (`runs/notices.md`) |
| ECC scrub of every SECDED word of every slice, 6.99 ms a pass at the reset interval, corrected words rewritten only through each table's own writer | scrub unit suite 18 passed; scenario ecc: 96 single-bit errors planted at 40 M/s in all six tables of every port, including words of an LLID offered or granted in that cycle and store nodes written or linked in that cycle, each corrected by its reader or the scrub and logged with table and address, ECC_CORRECTED equal to the events, no descriptor lost, repeated or reordered |
| An uncorrectable word flushes only its own slice and blocks no LLID | scenario ecc: one double-bit error in each of the six tables, each followed by one flush notice of its own slice, `alarm_ecc` and ALARM_STATUS bit 4, no drop or flush on the other ports, and the LLID of a lost dequeue entry granted again after the flush; lost store words in free nodes poisoned by the scrub with the alarm clear afterwards |
| Per-LLID counters (enqueued, granted, quanta granted, drops by cause) agree with the model, and a read during traffic returns a count its rule allows | every scenario: counters of every touched LLID (a sample of 16 a port in the large ones) read over QSPI at the end, none outside the model's range; scenario stats: every racing read between the counts at its request and answer |
| Free count plus the queued descriptors equal 4,096 every cycle, and QUEUED_TOTAL counts descriptors | descriptor assertion and node ownership check in `port_slice` in every scenario; pool check in every grant unit scenario; scenario stats: 1,500 held read as 1,500 and a full pool holds 4,096 descriptors with exactly 404 drops |
| Both channels forced onto one LLID with each kind of third update in flight, at least 100 of each on every port | scenarios collide01, collide23 (weight writes 100 on every port, enqueue at -1, 0 and +1 cycles 9,232 to 11,400 each), collide_flush01, collide_flush23 (link-loss flush starts 100 after 176 to 205 losses a port) and collide_scrub (scrub rewrites 108 to 183); every grant checked against the LLID's queue, channel 0 first, and every record against the model |
| A weight write meeting an offer of its LLID has a defined outcome | the weight table forwards the write (grant unit `weight`, 969 collisions; collide01 and collide23 check every offer that reads a weight in its write cycle) |
| Forwarded clocks at plus and minus 100 ppm | scenario drift (time base within 1 quantum); time base unit test over 10 ms |
| Each clock domain reset alone in mid-traffic, with an access in the first cycle after it | scenario resets (seven domains) and the unit suites |
| Every record reaches the MAC at least its 1 us commit lead before its start | reference model check in every scenario, smallest margin 673 quanta (clockstop) |
| Every drop and flush notice resolves to exactly one descriptor, at any spacing of losses | *main*: scenario relapse_worst loses port 0's lock again 0 to 500 ns after each flush notice (24 rounds up to 2.3 us in `make notices`), no drop notice and the oldest flush notice 12 descriptors (254 ns) back; on release 1.0 it failed with 27 ambiguous notices up to 578 descriptors old; scenario relapse, no drop notice, smallest margin 940 quanta (`runs/notices.md`, design review row P5) |
| Receive lanes sampled with the device's fixed delay for a centred clock | DELAYG in ECLK_CENTERED mode ahead of each of the 16 IDDRX2F, packed by nextpnr as 11 taps (`doc/interface.rst`, Descriptor links) |
| The receive aligner keeps a third of its clock out of context | *main*: `link_rx` at 220.46, 220.99 and 232.23 MHz against 200 MHz on three seeds, the hunt deciding from registered flags; `rx_clk_l` 166.61 to 183.65 MHz and `rx_clk_r` 188.82 to 196.12 MHz against 150 on four seeds of da2376e (`runs/rx_align.md`, `runs/pnr_defects.md`, design review row P7) |
| The DELAYG model refuses every setting but the one the design uses | *main*: `tb/unit/top/delayg_tb.sv` shows the model stopping on a numeric `DEL_VALUE` and on another mode, and passing the design's setting (top unit suite, 159 passed) |
| The grant unit with its chase reaches 100 MHz out of context | 106.42, 106.52 and 103.72 MHz on seeds 1 to 3 of bc40855, 6,100 LUT4 (`runs/ooc.md`, The grant loop at 100 MHz); *main*: 105.71 MHz on 0e95003 and the store alone 103.38 MHz on 09e9e1b, with the quanta corrected as they land in the chase and the free list's port B address formed a cycle ahead (`runs/ooc.md`, The store side of the grant loop) |
| Every model counterexample replayed against the RTL, and a scrub rewrite of each table raced against its own writer | replay unit suite: 85 passed, 0 failed (7 traces in 19 runs, 50 scrub races, 9 planted faults, 7 trace format checks) |
| Protocol models of the hand-off, the grant pipeline and the shaping's parked outcome | `make model`: handoff 3,177,794 states, grant_pipe 1,168,954, grant_park 890,910 with 27 covers, each within its 300 s limit, and 11 planted model faults caught (`runs/model.md`) |
| Every clock met on the full device, hold too, on the committed seed and at least one other | release pnr-seeds stage: seeds 1, 3 and 4 meet every clock (alloc_clk 75.23, 78.76 and 76.29 MHz of 75), seed 2 misses alloc_clk by 0.18 ns; the worst path of each slice on every seed is in `runs/pnr_release.md`, and ecppack packs seed 1; *main*: all four seeds of da2376e meet every clock, `alloc_clk` 82.38, 77.78, 80.68 and 82.96 MHz, the worst path of seed 2 in the time base's `advance` sum with 0.48 ns left (`runs/pnr_defects.md`); with the carry map of 1e85c8f all four seeds meet every clock, `alloc_clk` 78.66, 78.46, 80.65 and 80.66 MHz, the worst path of each slice in `runs/carry_chains.md` |
| Every routed clock crossing listed, synchronized and bounded | `flow/cdc_check.py` on seeds 1 to 4 of the release: 24 crossings, 0 failures (`runs/pnr_release.md`); *main*: 26 crossings on four seeds of da2376e, 0 failures, the time base's two new crossings at most 1.578 ns against 13.333 ns (`runs/pnr_defects.md`); 26 crossings and 2,181 arcs on four seeds of 1e85c8f, 0 failures (`runs/carry_chains.md`) |
| No hold violation on the full device, with the check shown to work | `make hold-demo` makes nextpnr report a violation; seeds 1 to 4 of the release report none (`runs/pnr_release.md`, `runs/hold.md`); *main*: none on four seeds of da2376e (`runs/pnr_defects.md`) or of 1e85c8f (`runs/carry_chains.md`) |
| Both PLLs reach their side's edge clocks, forwarded clocks reach theirs, every pin with its I/O standard | `flow/pins/check_clocks.py`, `flow/check_constraints.py`, `doc/pin_plan.rst` |
| CI within twenty minutes | clean-clone CI of 430805f passed all seven stages in 921 s, with the planted faults beside the other stages and a coverage run on the same machine (`runs/release.md`); *main*: clean-clone CI of 4626c3b passed all seven stages in 582 s, of 1bdc4c5 in 840 s, synthesis its longest stage at 836 s, and of 51b9eb0 in 957 s, synthesis 951 s, on a machine that place-and-route runs shared |
| Planted faults caught | clean-clone CI of 430805f: 11 active rows caught, 0 missed (`flow/faults/faults.tsv`); F008 and F010 shown equivalent and replaced by F012 and F013; F011 and F013 sit in top-level RTL that only the top-level testbench checks; *main*: clean-clone CI of 4626c3b, 11 active rows caught, 0 missed |
| 40 M/s per port in full-length runs | release rates stage: rate16, rate1000 and backlog1 deliver 40.00 M/s on every port, drain 40.37 to 40.38 M/s (`runs/rates.md`); *main*: `make rates` on 4626c3b, rate16, rate1000 and backlog1 40.00 M/s on every port, drain 40.36 M/s |
| Testbench covers 90 % of the RTL lines | `make coverage` on a clean clone of 62062ed (RTL of the release): 96.5 % of 2,854 lines over the 22 CI scenarios, a reason for each of the 41 missed blocks (`runs/coverage.md`). The release run's own coverage stage reached the same figure but failed on four missed blocks that had no reason yet (`runs/release.md`) |
| Smoke test passes on the synthesized netlist | release netlist-smoke stage: 396 of 396 delivered against the model; ten more scenarios on the netlist of 6bf5cb8 (`runs/netlist.md`); *main*: `make netlist-runs` on 2986772, 13 of the 24 CI scenarios on the netlist, 12 pass with the RTL's figures and stats fails only as its exception allows (`runs/netlist.md`) |
| No unknown control output after reset in Icarus | release fourstate stage: 28 control outputs over 40 us of the netlist, 0 unknown samples (`runs/netlist.md`) |
| The allocator and scheduler of release 1.0 counted for the field upgrade's budget | `make unit-budget COMMIT=affe207`: 8,904 to 8,933 LUT4, 3,729 flip-flops, 15 EBR and 1 MULT18X18D a slice, from a hierarchical synthesis (`runs/baseline_1_0.md`) |
| Shaping design placed and routed at 75 MHz (40f7570) | `make pnr-seeds SEEDS="1 2 3 4"`: 69,478 TRELLIS_COMB (83 %), `alloc_clk` 76.06, 75.19, 75.71 and 75.47 MHz, every other clock met, no hold violation, 26 crossings bounded on every seed (`runs/shaping_rtl.md`, Four seeds with the delay target and the profile read) |
| Allocator and scheduler within a tenth of release 1.0 (a86d36a, same RTL in these units as 40f7570 but the scheduler ring) | `flow/unit_budget.sh a86d36a`: slice 0 at 7,411 LUT4, 684 CCU2C and 262 TRELLIS_DPR16X4 against 8,933, 622 and 144 (limit 9,826 LUT4); 10,351 sites against 11,041 counting CCU2C twice and DPR16X4 six times; 208 of 208 EBR, 16 MULT18X18D (`runs/shaping_rtl.md`, The area cuts together on the full device) |
| CI on the shaping RTL (40f7570) | clean-clone CI passed all seven stages in 1,400 s: unit suites 11 of 11, top-level CI set 33 passed with no known miss, 16 of 16 planted faults caught |

## Known issues

| Issue | Reason or state |
|---|---|
| `alloc_clk` margin on the release routes | Release 1.0 meets 75 MHz on seeds 1, 3 and 4 (75.23, 78.76, 76.29) and seed 2 reaches 74.03 MHz, 0.18 ns short on the quanta returned from the descriptor RAM to the chase of port 0 (`runs/pnr_release.md`). The main branch's RTL meets all four seeds (`runs/pnr_defects.md`), but no release has been built from it. |
| Out-of-context targets a third above the clock are not met by the slice | The grant unit with its chase reaches 105.71 MHz and the store 103.38 MHz, but one slice reaches 85.76 MHz of 100 at best, after three steps on the store side (`runs/ooc.md`, Attempts). At 0e95003 it is limited by the free list's register stage into `port_b_node` (11.66 ns), which 2136462 removed. After that the worst slice path lies outside the store and the chase, from an ECC report through enqueue's kill into the shadow fresh map (12.34 ns) or in a packer's carry chains (12.28 ns), logic these steps did not change. |
| ECC scrub can delay traffic by a cycle | A store read takes port B after an idle cycle, chosen from registers to keep the port B address path short, so a chase read arriving in that cycle waits one cycle (75 of 157,819 grants moved, none by more than 5 cycles, scrub unit test `same`). After waiting for a free slot (16 cycles for an offer, 64 for an enqueue read, 32 for a store read) a slot is forced, which delays one offer, one chase read or up to four enqueue cycles. A backlogged LLID alone on the ring keeps 99.6 % of its rate (scrub unit test `alone`). A store write-back that finds no quiet cycle for 64 cycles is dropped and left to the next pass. |
| A lost store word found by a chase read is reported again by the scrub | The read flushes the slice at once, and the word stays in the RAM until the scrub poisons it, which raises `alarm_ecc` once more without a flush (*Specification*, Uncorrectable words). |
| ECC events of one slice in one cycle give one log entry | The slice counters count every word. The slice queues four ECC events for the log. |
| The grant-pipeline model has no merge slots or read limits | On two threads the model already needs 304 s of its 300 s limit, so neither was added. The model run record says what the model does not check, and the replay of its traces against the RTL runs merge slots under its checks. |
| Hold of the gearing transfers bounded by routed delay only | nextpnr has no timing arcs on the IOLOGIC cells. The summary checks that each SCLK is divided from the gearing cell's own ECLK and that each fabric transfer has more routed delay than clock skew, but the IOLOGIC setup and hold times are not modelled (`runs/hold.md`). |
| nextpnr 0.11.1 mirrors the delay between related clocks | `make hold-demo` shows a false hold violation on a late launch clock and none on a late capture clock. The design has no related clocks, and the timing summary fails a route that has any. |
| Netlist runs leave out some checks | The free-plus-queued and dual-grant probes do not survive synthesis, and the collide, relapse, pool_full and ecc scenarios reach into the slices, so a netlist run leaves them out. The stats scenario fails on the netlist only in its 52 racing reads, which need probes that synthesis removes. The resets scenario cannot force resets inside the netlist. The four-state run covers reset with idle links only. The long_resets scenario holds its resets the same way, so it is left out too, and clockstop skips its held records. On the release netlist only smoke was run; the main branch's netlist ran 13 scenarios (`runs/netlist.md`). |
| Full-length runs of most scenarios not made | Only the four 40 M/s scenarios were run at full length, on the release commit (`runs/rates.md`). |
| Interface budgets rest on assumed figures | Receive keeps 0.263 ns a side and transmit 0.223 ns a side, QSPI 7.0 ns of setup to the device and 2.0 ns to the host (`doc/interface.rst`, Electrical and timing budgets). The MAC, board and host figures are assumed, the device's centred receive window is published for 800 Mb/s and assumed at 600 Mb/s, the transmit edge clock's skew between the clock bank and the lane bank (0.100 ns) has neither a published nor a tool figure, and the `ref_clk` jitter limit is not entered. The receive sampling point is not measured. |
| The DELAYG model is a pass-through | `sim/ecp5/DELAYG.v` has no delay, like the clock models, and accepts only ECLK_CENTERED with `DEL_VALUE` "DELAY0" (its refusals are tested in the top unit suite). Synthesis writes a numeric default `DEL_VALUE` of 0 that nextpnr would pack as 0 taps, which is why the RTL gives the string form. |
| collide01 and collide23 are not rate scenarios | They offer 820 M quanta/s against the 781 M quanta/s that two channels grant, to force dual grants, and deliver about 37.5 M/s a port by design. They stay in the CI set for their collision checks, and `make rates` runs the four scenarios that offer 40 M/s within the channels' capacity (`runs/rates.md`). |
| DRAIN messages are ignored during a flush | The model (decision 3) keeps taking them. The outcome is the same because the pool reset frees every node. |
| Resources above the estimates | 196 EBR against 146 on release 1.0 (statistics 14 per slice, dequeue table 6 with the cached nodes, record FIFO 2, enqueue tables 4, link column 5), and 208 of 208 with the field upgrade's 3 per slice. Release 1.0 used 74,400 LUT-equivalents (89.0 %) against 49,000. The shaping design packs 69,478 TRELLIS_COMB (83 %) at 40f7570, after the chase, free list, grant channels, fresh maps, record merge, enqueue unit, calendar and profile table were rebuilt with their ports and cycles unchanged (`runs/shaping_rtl.md`). The estimates are not targets. |
| A flush drops the descriptors that arrive during its scan | So that every notice resolves to one descriptor, enqueue drops every FIFO entry it reads during a flush without a drop notice, and the flush notice names the number that follows. A loss of lock therefore costs more descriptors than on release 1.0 (`errors` drops 378 instead of 220, port 0 of `relapse` 1,674 instead of 1,378; `runs/notices.md`). |
| The time base restore assumes whole restart stops | Each restart restores 72 forwarded-clock cycles, or 71 when `rx_clk` stopped high. A forwarded clock that stops or returns with a runt pulse can move the time base by one forwarded-clock cycle, which the specification allows. STOP edges within 24 ps of a clock edge and a clock that stops inside the 240 ns of a restart are not exercised (`runs/timebase.md`). |
| A single backlogged LLID has less grant margin | Because a returned descriptor is taken a cycle later, the grant unit test grants one backlogged LLID 41.62 M/s (48.1 on release 1.0), 16 LLIDs 51.77 M/s and 64 LLIDs 43.91 M/s (`runs/pnr_store_margin.md`). The full-length rate runs still deliver 40.00 M/s on every port (`make rates` on 4626c3b, `runs/rates.md`), with the backlog1 latency 44 ns longer. |
| Field upgrade open points | Release 1.1 is not built. The grant unit reaches 88 to 97 MHz of its 100 MHz out-of-context target on four seeds after several steps (`runs/shaping_rtl.md`). The full-length `make shaping-rates` on 8859f69 failed shape_fast, shape_alone and shape_mix; the chase read limit and the drain time were fixed (`runs/shaping_tb.md`), and the parked LLID that held a chase context 17 to 18 cycles in shape_mix is fixed on the shaping line at 499f7c7 (a parking offer starts no chase read), which is not on main: it passed clean-clone CI in 1,176 s, but its seed 1 misses `tx_clk_l` at 147.43 MHz of 150 while seed 2 meets every clock, and its seeds 3 and 4 were not finished. Full-length shape_parked fails with late restamps, because a single backlogged LLID alone on its ring stops the restamp sweep, which needs the scheduler's weight read. The grant-pipeline model does not carry the new parking rule. |
