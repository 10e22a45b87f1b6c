# Carry chains

nextpnr-ecp5 places each carry chain as a run of CCU2C and adds a CCU2C of
its own at either end where a pin has a net: a feed-in when the first CIN is
connected, a constant included, and a feed-out when the last COUT has a net,
even one that nothing reads. Synthesis ties the carry-in of every sum to its
constant and leaves a fresh net on every unused carry-out, so nearly every
chain cost four TRELLIS_COMB sites more than its CCU2C. On the shaping RTL
(1e7fdd3) the flat netlist has 806 chains, 777 with a constant carry-in and
752 with an unread carry-out, and packing turned 82,278 LUT4 sites into
85,504 TRELLIS_COMB, 3,226 more.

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

Sums of four bits or fewer and sums with a carry-in that is not a constant
keep the stock mapping. `flow/unit_budget.sh` keeps mapping its instances
with the stock carry chains, as the release 1.0 baseline was, so the budget
compares like with like.

## Checks

`tb/unit/flow/run.sh`, in the unit stage of CI, proves the map equal to
yosys's generic gates with a SAT miter on 70 sums and compares of 5 to 13
bits (63 of them on CCU2C chains), using the CCU2C model that the installed
yosys ships. It shows the proof failing on a map with a wrong bit-0 carry,
and packs a small design to show that the trim leaves no feed cells and
keeps every carry-in that a first half reads.

```
flow: map PASS, 70 cases proved, 63 of them on CCU2C chains
flow: mutant PASS, a wrong bit-0 carry is refused
flow: trim PASS, feed CCU2C 12 before and 0 after the trim
flow: trim-keep PASS, no carry-in read by its first half was disconnected
flow: 4 passed, 0 failed
```

The netlist smoke test and the four-state run simulate `build/synth/olt_top.v`,
which yosys writes before the trim, with yosys's own CCU2C model. The trim
changes no function in that model, since an open CIN is never read and an
open COUT drives nothing. `make netlist-smoke` on the netlist of 85f83eb (the
RTL of da2376e with the project's carry map) passed with the same figures as
the RTL run of the CI set (the netlist build took 2,980 s on a loaded machine):

```
smoke PASS sim 720.7 us, sent 396, delivered 396, dropped 0, max latency 2386 ns, min margin 965 quanta, ... model errors 0, bench errors 0, wall 104 s
```

`make fourstate` on the same netlist passed in 356 s of simulation
(`FOURSTATE PASS no unknown control output after reset`). It was not checked on a device, because no board is
used.

## Figures

`make synth pack`, then `make pnr-seeds` for the main branch's RTL:

| Design | Carry map | LUT4 | CCU2C | TRELLIS_COMB |
|---|---|---:|---:|---:|
| main (da2376e) | stock | | | 74,667 (89.3 %) |
| main (1e85c8f) | project map and trims | 58,231 | 4,851 | 72,717 (86.9 %) |
| shaping line (1e7fdd3) | stock | 63,666 | 5,835 | 85,504 (102.2 %) |
| shaping line | unread carry-outs open only | 63,666 | 5,835 | 84,000 (100.4 %) |
| shaping line (fd0a113) | project map and trims | 63,563 | 5,947 | 82,601 (98.8 %) |

`alloc_clk` on four seeds of the main branch's RTL, against 75 MHz:

| RTL and flow | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| da2376e, stock carry map (*Place and route of the defect fixes*) | 82.38 | 77.78 | 80.68 | 82.96 |
| 1e85c8f, project carry map and trims | 78.66 | 78.46 | 80.65 | 80.66 |

Every seed of 1e85c8f meets every clock, reports no hold violation, and
bounds its 26 crossings (2,181 arcs, 0 failures). The lowest seed moved up
and the others down by the spread that seeds give, so the map neither gains
nor costs timing that these runs can show. The worst `alloc_clk` path of each
slice is the write data of the shadow freshness map's distributed RAM or the
store's port B address, as on da2376e:

```
seed 1: g_port[3]             12.71   78.66     0.62  g_port[3].u_slice.u_store.u_desc.memory.0.10.ADB3
seed 1:                      from g_port[3].u_slice.u_store.g_link[0].u_link.b_addr_LUT4_Z
seed 2: g_port[3]             12.75   78.46     0.59  g_port[3].u_slice.u_store.u_free_list.fetch_target_TRELLIS_FF_Q_3.DI
seed 4: g_port[0]             12.40   80.66     0.93  g_port[0].u_slice.u_grant.u_shadow_fresh.word_at_set.0.8$DPRAM_COMB3.WD
```

Sums of up to 6 or 8 bits mapped to LUTs as well gained 18 and 171 sites
more on the shaping line, which is not worth the longer paths, so they were
not taken. `synth_ecp5 -dff` stopped with an internal assertion in
`abc9_ops` and gave no figure.

The placement of seed 1 is `runs/pnr_1e85c8f_seed1_placement.png`.
