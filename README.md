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
model's own tests, runs the top-level testbench on fourteen short scenarios,
synthesizes the whole design, packs it for the device, and plants the faults
drawn in `flow/faults/faults.tsv`, each of which must be caught.

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full-size place and route on one seed, with the crossing check and a placement picture, in `build/pnr/seedn/` |
| `make pnr-seeds` | the committed seed and three others |
| `make model` | the two Murphi protocol models (Debian package `rumur`) |
| `make ooc` | out-of-context timing of each unit at a third above its clock |
| `tb/top/run.sh --long <scenario>` | full-length top-level runs |
| `make rates` | full-length runs of the five 40 M/s scenarios with a per-port rate check (`runs/rates.md`) |
| `make coverage` | the CI scenarios with Verilator line coverage, table in `runs/coverage.md` |
| `make netlist-smoke` | the smoke scenario on the synthesized netlist (`runs/netlist.md`) |
| `make fourstate` | the netlist in Icarus from power-on, every control output known after reset |
| `make hold-demo` | shows that nextpnr reports a hold violation, which `make pnr` needs before it trusts a silent log (`runs/hold.md`) |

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
| `sim/ecp5` | the project's simulation models of the ECP5 clock and gearing primitives |
| `tb` | unit testbenches, serial reference model, top-level testbench |
| `model` | Murphi models of the table hand-off and the grant pipeline |
| `flow` | synthesis, place and route, pin generator, crossing, constraint and planted-fault checks |
| `doc` | specification, interface, register map, pin plan, clock and reset plan, design review |
| `runs` | figures and short records of the runs that decided something |
| `tests/cases` | test inputs written by the project (model counterexample traces) |

## Status

Simulation figures come from the CI set of the top-level testbench
(`tb/top/run.sh`), which passes on every commit from b964c74 on, and from the
clean-clone CI runs of b964c74 (703 s), 3ad27bd (655 s), 88188e0 (707 s)
and eb744d6 (717 s, all seven stages; both carry the RTL of f37dd67). Place-and-route figures
come from `runs/pnr_seeds.md`: seeds 1 to 3 on commit f37dd67, which is the
RTL of this checkout, and earlier runs on a8d6e50 and 3ad27bd. Out-of-context
figures come from `runs/ooc.md` (RTL of a8d6e50).

### Met

| Item | Evidence |
|---|---|
| All four ports pass descriptors end to end through the real top level against the serial reference model | `tb/top/run.sh`: 14 passed, 0 failed (smoke, stalls, errors, resets, drift, collide, rate16, rate1000, backlog1, drain, fill25, idle, stats, clockstop) |
| 40 M/s per port with 16 and with 1,000 active LLIDs at minimum weight, one backlogged LLID, backlog drain without loss | scenarios rate16, rate1000, backlog1, drain (32,048 sent, 0 dropped); grant unit suites backlog1 48.1 M/s, backlog16 53.3 M/s, backlog64 48.3 M/s |
| Idle latency under 1 us | scenario idle: worst 391 ns |
| Link loss: queued descriptors returned as counted drops, relock under 50 us with no host action, other ports undisturbed | scenario errors: relock 13.7 us, drops reported by notices, port 1 untouched |
| A side's forwarded clock stopped for 1, 50 and 200 us: both ports flush with counted drops and relock with no host action, the other side undisturbed | scenario clockstop: flush notice 13.8 us after the restart for a 1 us stop and 4.3 to 4.5 us for 50 and 200 us stops, link alarms clear 4.2 to 4.4 us after the restart, FREE_COUNT 4,096 and QUEUED_TOTAL 0 after every flush, smallest commit margin 673 quanta |
| Records lost to a transmit or allocator reset are announced before the next record | scenario resets: the first block after the tx_l, tx_r and alloc resets is a flush notice on every affected port, and the model, which forgives no lost record, is clean |
| Per-LLID counters agree with the model, and a read during traffic returns a count its rule allows | every scenario: 5,712 counter reads of eight kinds, 5,176 of them with an exact expected value, none outside the model's range; scenario stats: 26 of 26 reads of a hot LLID met its traffic and lay between the counts at request and answer |
| QUEUED_TOTAL counts descriptors | every scenario: 1,051 still points and 22 flush ends with no miss; scenario stats: 1,500 held read as 1,500, and a full pool holds 4,096 descriptors with exactly 404 drops |
| Both channels forced onto one LLID with an enqueue in flight, counted | scenario collide: dual grants with an enqueue in flight 3/6/8/6 on ports 0 to 3, all checked against the model |
| Forwarded clocks at plus and minus 100 ppm | scenario drift (time base within 1 quantum); time base unit test over 10 ms |
| Each clock domain reset alone in mid-traffic, with an access in the first cycle after it | scenario resets (seven domains) and the unit suites |
| Every record reaches the MAC at least its 1 us commit lead before its start | reference model check in every scenario, smallest margin 565 quanta (resets) |
| Free count (free list plus parked nodes) plus queued descriptors equal 4,096 every cycle | descriptor assertion and node ownership check in `port_slice` in every scenario; pool check in every grant unit scenario |
| Full-size place and route, every clock met on the committed seed and on others | `runs/pnr_seeds.md`, commit f37dd67: seeds 1, 2 and 3 meet every clock (alloc_clk 77.4, 78.5 and 80.4 MHz, link clocks 155 to 191 MHz), nextpnr exit 0 on all three, no allow-fail option |
| Every routed clock crossing listed, synchronized and bounded | `flow/cdc_check.py` on every routed seed: 22 crossings, 0 failures |
| Both PLLs reach their side's edge clocks, forwarded clocks reach theirs, every pin with its I/O standard | `flow/pins/check_clocks.py`, `flow/check_constraints.py`, `doc/pin_plan.rst` |
| Protocol models of the hand-off and the grant pipeline | `make model`: both pass in 1 min 43 s (`runs/model.md`) |
| Every model counterexample replayed against the RTL, and a scrub rewrite of each table raced against its own writer | `tb/unit/replay/run.sh`: 85 passed, 0 failed (7 traces in 19 runs, 50 scrub races, 9 planted faults, 7 trace format checks) |
| Planted faults caught | CI: 6 caught, 0 missed (`flow/faults/faults.tsv`) |
| ECC scrub of every SECDED word of every slice, 6.99 ms a pass at the reset interval, corrected words rewritten only through each table's own writer | `tb/unit/scrub/run.sh`: 18 passed, 0 failed (single errors in all six tables corrected under traffic, double errors reported and left, no store write-back after a descriptor write, link write, allocation, free or free-list push of the node, a lone backlogged LLID at 99.6 % of its rate, the same grants per LLID with the scrub on and off, aimed visits) |
| CI within twenty minutes | clean-clone `.ci/run` of eb744d6: 717 s |
| 40 M/s per port in full-length runs | `make rates` on 6bf5cb8: rate16, rate1000, backlog1 and collide deliver 40.00 M/s on every port, drain 40.37 M/s (`runs/rates.md`) |
| Hold met, with the check shown to work | `make hold-demo` makes nextpnr report a violation, and seeds 1 to 4 of 6bf5cb8 meet every clock with no hold violation, each slice's `alloc_clk` path reported (`runs/hold.md`) |
| Testbench covers 90 % of the RTL lines | `make coverage` on 6bf5cb8: 92.8 % of 2,374 lines, a reason for each missed block (`runs/coverage.md`) |
| Smoke test passes on the synthesized netlist | `make netlist-smoke` on 6bf5cb8, and nine more scenarios on the same build (`runs/netlist.md`) |
| No unknown control output after reset in Icarus | `make fourstate` on 6bf5cb8: 28 control outputs over 40 us of the netlist (`runs/netlist.md`) |

## Known issues

| Issue | Reason or state |
|---|---|
| Seed 4 not routed on the latest RTL | Seeds 1 to 3 meet every clock on f37dd67; seed 4 was last routed on a8d6e50, where it missed `alloc_clk` and `tx_clk_r` on paths shortened since. Margins on `alloc_clk` are 0.4 to 0.9 ns. |
| Out-of-context targets a third above the clock are not all met | The grant pipeline with the store reaches about 82 MHz of 100, link receive 185 to 212 MHz and the record FIFO with link transmit about 195 MHz of 200 (`runs/ooc.md`). The full device meets 75 and 150 MHz on seeds 1 to 3 of f37dd67. |
| Out-of-context timing after parking not settled | The execute stage and the chase's link-to-address path keep their LUT levels. Over three seeds the slice's mean is 82.2 MHz against 81.9 before, but the grant unit alone, last timed on five seeds before the final two steps, fell from 84.5 to 82.0 MHz (`runs/ooc_parking.md`). Full-device place and route has not been rerun since parking. |
| ECC scrub can delay traffic by a cycle | A store read takes port B after an idle cycle, chosen from registers to keep the port B address path short, so a chase read arriving in that cycle waits one cycle (75 of 157,819 grants moved, none by more than 5 cycles, scrub unit test `same`). After waiting for a free slot (16 cycles for an offer, 64 for an enqueue read, 32 for a store read) a slot is forced, which delays one offer, one chase read or up to four enqueue cycles. A backlogged LLID alone on the ring keeps 99.6 % of its rate (scrub unit test `alone`). A store write-back that finds no quiet cycle for 64 cycles is dropped and left to the next pass. |
| Full device not placed and routed with the ECC scrub | One slice out of context reaches 82.1 MHz with the scrub against 85.4 MHz without it on seed 1 (`runs/ooc.md`), with its worst path outside the scrub. The scrub adds 717 LUT4 and no EBR per slice. Seeds 1 to 3 of f37dd67 predate it. |
| ECC events of one slice in one cycle give one log entry | The slice counters count every word. The slice queues four ECC events for the log. |
| The grant-pipeline model has no merge slots or read limits | On two threads the model already needs 304 s of its 300 s limit, so neither was added. The model run record says what the model does not check, and the replay of its traces against the RTL runs merge slots under its checks. |
| Hold of the gearing transfers bounded by routed delay only | nextpnr has no timing arcs on the IOLOGIC cells. The summary checks that each SCLK is divided from the gearing cell's own ECLK and that each fabric transfer has more routed delay than clock skew (0.48 ns or more on seed 1), but the IOLOGIC setup and hold times are not modelled (`runs/hold.md`). |
| nextpnr 0.11.1 mirrors the delay between related clocks | `make hold-demo` shows a false hold violation on a late launch clock and none on a late capture clock. The design has no related clocks, and the timing summary fails a route that has any. |
| Netlist runs leave out some checks | The free-plus-queued and dual-grant probes do not survive synthesis, so collide fails its dual-grant count on the netlist, and the resets scenario cannot force resets inside it. The four-state run covers reset with idle links only (`runs/netlist.md`). |
| Full-length runs of seven scenarios not made | Only the five 40 M/s scenarios were run at full length. |
| DRAIN messages are ignored during a flush | The model (decision 3) keeps taking them. The outcome is the same because the pool reset frees every node. |
| A flush notice after a long transmit reset can be ambiguous | The notice names a descriptor that waited out the reset, so at full load it resolves by the 512-sequence rule only for resets shorter than about 11 us. The same holds for the loss entry after a long allocator reset. |
| Receive timing budget not closed | No input delay cell is used, so the sampling point within the eye is not characterized (`doc/interface.rst`). The transmit clock's bank-to-bank skew is an assumed figure. |
| Real time lost while a forwarded clock is stopped is not recovered | The time base comes back about 93 quanta behind after every stop, whether it lasted 1, 50 or 200 us, and the loss adds up: after three stops of each side in clockstop it is 279 quanta behind. Each stop takes 93 quanta from the 137 quanta by which the commit lead exceeds the worst record wait plus the MAC's lead (1,024 - 497 - 390), so after a second stop a record that waits the worst case would miss the MAC's lead. The testbench, at 10 M/s, still sees 673 quanta. |
| Resources above the estimates | 196 EBR against 146 (statistics 14 per slice, dequeue table 6 with the cached nodes, record FIFO 2, enqueue tables 4, link column 5); about 67,000 LUT-equivalents against 49,000. The estimates are not targets; the field upgrade's 3 EBR per slice take the last 12 (208 of 208). |
