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
model's own tests, runs the top-level testbench on twelve short scenarios,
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
| `rtl/alloc` | enqueue, descriptor store and free list, grant pipeline and chase, scheduler, packers, record merge, time base, statistics |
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
| All four ports pass descriptors end to end through the real top level against the serial reference model | `tb/top/run.sh`: 12 passed, 0 failed (smoke, stalls, errors, resets, drift, collide, rate16, rate1000, backlog1, drain, fill25, idle) |
| 40 M/s per port with 16 and with 1,000 active LLIDs at minimum weight, one backlogged LLID, backlog drain without loss | scenarios rate16, rate1000, backlog1, drain (32,048 sent, 0 dropped); grant unit suites backlog1 48.1 M/s, backlog16 53.3 M/s, backlog64 48.3 M/s |
| Idle latency under 1 us | scenario idle: worst 391 ns |
| Link loss: queued descriptors returned as counted drops, relock under 50 us with no host action, other ports undisturbed | scenario errors: relock 13.7 us, drops reported by notices, port 1 untouched |
| Both channels forced onto one LLID with an enqueue in flight, counted | scenario collide: dual grants with an enqueue in flight 3/6/8/6 on ports 0 to 3, all checked against the model |
| Forwarded clocks at plus and minus 100 ppm | scenario drift (time base within 1 quantum); time base unit test over 10 ms |
| Each clock domain reset alone in mid-traffic, with an access in the first cycle after it | scenario resets (seven domains) and the unit suites |
| Every record reaches the MAC at least its 1 us commit lead before its start | reference model check in every scenario, smallest margin 565 quanta (resets) |
| Free plus queued nodes equal 4,096 every cycle | assertion in `port_slice` in every scenario |
| Full-size place and route, every clock met on the committed seed and on others | `runs/pnr_seeds.md`, commit f37dd67: seeds 1, 2 and 3 meet every clock (alloc_clk 77.4, 78.5 and 80.4 MHz, link clocks 155 to 191 MHz), nextpnr exit 0 on all three, no allow-fail option |
| Every routed clock crossing listed, synchronized and bounded | `flow/cdc_check.py` on every routed seed: 22 crossings, 0 failures |
| Both PLLs reach their side's edge clocks, forwarded clocks reach theirs, every pin with its I/O standard | `flow/pins/check_clocks.py`, `flow/check_constraints.py`, `doc/pin_plan.rst` |
| Protocol models of the hand-off and the grant pipeline | `make model`: both pass in 1 min 43 s (`runs/model.md`) |
| Planted faults caught | CI: 6 caught, 0 missed (`flow/faults/faults.tsv`) |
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
| Hold of the gearing transfers bounded by routed delay only | nextpnr has no timing arcs on the IOLOGIC cells. The summary checks that each SCLK is divided from the gearing cell's own ECLK and that each fabric transfer has more routed delay than clock skew (0.48 ns or more on seed 1), but the IOLOGIC setup and hold times are not modelled (`runs/hold.md`). |
| nextpnr 0.11.1 mirrors the delay between related clocks | `make hold-demo` shows a false hold violation on a late launch clock and none on a late capture clock. The design has no related clocks, and the timing summary fails a route that has any. |
| ECC scrub sequencer not built | The rule it must follow (read only, rewrite through each table's writer, store write-back cancelled by any other write) is in the specification and the handoff model; no RTL or test exists. The dequeue and shadow tables are corrected on read only. |
| Netlist runs leave out some checks | The free-plus-queued and dual-grant probes do not survive synthesis, so collide fails its dual-grant count on the netlist, and the resets scenario cannot force resets inside it. The four-state run covers reset with idle links only (`runs/netlist.md`). |
| Full-length runs of seven scenarios not made | Only the five 40 M/s scenarios were run at full length. |
| Free plus queued counts nodes, not descriptors | The last node of a granted LLID is held until a link is read from it or the LLID drains, and the chase frees a node when its link is read, possibly before its descriptor is granted. The models found this (decision 1 in `runs/model.md`) and propose parking nodes; the RTL does not park. The descriptor-level invariant is checked by the reference model instead. |
| Model traces not replayed against the RTL | The seven counterexample traces in `tests/cases/` have no replay testbench yet. The grant-pipeline model has no merge slots or read limits. |
| DRAIN messages are ignored during a flush | The model (decision 3) keeps taking them. The outcome is the same because the pool reset frees every node. |
| An uncorrectable dequeue-table word blocks its LLID until the next flush or allocator reset | Its queued descriptors are then covered only by the flush notice. |
| A weight write racing an offer of the same LLID | No forwarding in the weight table; the order is free. |
| Receive timing budget not closed | No input delay cell is used, so the sampling point within the eye is not characterized (`doc/interface.rst`). The transmit clock's bank-to-bank skew is an assumed figure. |
| Lanes one bit apart lock only on traffic that carries descriptors | Idle-only traffic never locks in that case; relock worst case 9.4 us in the unit test, inside the 10 us budget. |
| Records lost to a transmit or allocator reset carry no notice | The testbench opens a loss window around those resets. |
| Real time lost while a forwarded clock is stopped is not recovered | The time base comes back about 93 quanta behind after a 200 us stop. |
| Resources above the estimates | 168 EBR against 146 (statistics 8 per slice, record FIFO 2, enqueue tables 4, link column 5); about 67,000 LUT-equivalents against 49,000. The estimates are not targets; the field upgrade's 3 EBR per slice still fit (180 of 208). |
| Per-LLID statistics not cross-checked at the top level | Only the unit suite checks them. |
