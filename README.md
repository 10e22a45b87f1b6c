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

Figures below come from commit `HEAD_AT_RECORD` unless a row names another run.

### Met

| Item | Evidence |
|---|---|
| All four ports pass descriptors end to end through the real top level against the serial reference model | `tb/top/run.sh`: 12 passed, 0 failed (smoke, stalls, errors, resets, drift, collide, rate16, rate1000, backlog1, drain, fill25, idle) |
| 40 M/s per port with 16 and with 1,000 active LLIDs, one backlogged LLID, backlog drain without loss | scenarios rate16, rate1000, backlog1, drain (0 dropped of 32,048) |
| Idle latency under 1 us | scenario idle: worst 391 ns |
| Relock under 50 us with no host action, other ports undisturbed | scenario errors: relock 13.7 us after a bad-block burst |
| Dual grants of one LLID with an enqueue in flight, forced and counted | scenario collide: 3/6/8/6 dual grants with an enqueue in flight on ports 0 to 3 |
| Forwarded clocks at plus and minus 100 ppm | scenario drift; time base unit test over 10 ms |
| Every record reaches the MAC at least its 1 us commit lead before its start | reference model check in every scenario, smallest margin 565 quanta (resets) |
| Protocol models | `make model`: both models pass in 1 min 43 s (`runs/model.md`) |
| Pins, banks, I/O standards, both PLLs to their edge clocks | `flow/check_constraints.py`, `flow/pins/check_clocks.py`, `doc/pin_plan.rst` |

### Open

See the known-issues list. The main open targets are timing closure at full
size and the release checks (coverage, netlist smoke test, four-state run,
four seeds).

## Known issues

| Issue | Reason |
|---|---|
| See the place and route record | Filled in from the latest run |
