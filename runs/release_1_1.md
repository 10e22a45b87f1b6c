# Release 1.1 runs

Release 1.1 is commit e055ce6. It carries the field upgrade (per-LLID
peak-rate shaping in the grant loop) and the fixes of the release 1.0 defects.
`make release JOBS=15 RELEASE_FLAGS=--keep-going` was run on a clean clone of
e055ce6 with an empty build folder and an empty HOME, on a machine that also
ran out-of-context and unit runs of other branches. The stages ran in three
groups, as for release 1.0.

| Stage | Result | Seconds | Record |
|---|---|---:|---|
| lint | pass | 21 | |
| unit | pass | 289 | 11 suites, every case passed |
| synth | pass | 561 | 50,397 LUT4, 5,458 CCU2C, 31,383 flip-flops, 208 DP16KD, 16 MULT18X18D |
| tb | pass | 599 | 33 passed, 0 failed, no known miss |
| hold-demo | pass | 3 | `hold.md` |
| ooc-grant | fail | 121 | the grant unit reaches 90.60 MHz of 100 on seed 1 |
| rates | pass | 840 | rate16, rate1000, backlog1 and drain at 40 M/s on every port |
| shaping-rates | fail | 1,056 | shape_parked fails on late restamps, the other four pass |
| coverage | fail | 1,623 | 97.1 % of 3,684 lines, six missed blocks without a reason (`coverage.md`) |
| fourstate | pass | 1,655 | 28 control outputs, no unknown sample after reset |
| pnr-seeds | pass | about 2,700 | seeds 1 and 3 meet every check, seeds 2 and 4 miss `alloc_clk` |
| bitstream | pass | 5 | seed 1 packs |
| netlist-runs | fail | 4,652 | 11 CI scenarios pass on the netlist and stats fails as its exception allows; relapse_worst is not built on the netlist bench and had no exception |

Four stages failed, and each stands in the README's known issues. The
coverage stage failed on its own rule that every missed block has a written
reason, as it did for release 1.0. The reasons for the six blocks were added
to `flow/coverage_reasons.tsv` after the run, and the table in `coverage.md`
was rebuilt from the run's merged data with `flow/coverage_table.py`, which
then passed (3,576 of 3,684 lines). The release's coverage stage was not
rerun, but `make coverage` on a clean clone of 9ce0bbf (the release RTL with
the merge pick below) passed with 3,578 of 3,686 lines (97.1 %) and a reason
for each of its 40 missed blocks, and `coverage.md` is that run's table.

The netlist-runs stage failed because relapse_worst, which joined the CI set
with the notice fixes, is left out of the netlist bench by its build guard but
had no row in `tb/netlist/exceptions.tsv`, so the bench reported it as an
unknown scenario. The row was added after the run and `tb/netlist/runs.py
--judge` judged the run's logs again with it: 11 passed, 0 failed, 21 left
out. The scenarios that pass on the netlist of e055ce6 are smoke, stalls,
errors, drift, rate16, rate1000, backlog1, drain, fill25, idle and clockstop,
each with the RTL's sent and delivered counts, and stats fails only in the 106
racing reads its exception allows. relapse_worst was not tried on the
netlist. `make synth` and `make netlist-runs TB_JOBS=3 TB_BUILD_JOBS=3` on a
clean clone of 9ce0bbf (the release RTL with the merge pick below) then
passed with the same 11 scenarios, stats failing as allowed and 21 left out.

## Pins, clocks and floorplan

The constraints, the pin generator, the PLL settings and the floorplan are
those of release 1.0. `git diff affe207 e055ce6` is empty for
`flow/olt_top.lpf`, `flow/floorplan.py`, `flow/pins/` and
`rtl/top/clock_tree.sv`. Two files that the route reads changed:

```
--- a/flow/crossings.tsv
+++ b/flow/crossings.tsv
@@ -15,6 +15,8 @@
 time_activity	rx_clk_[lr]	alloc_clk	u_chan_time\.sync_toggle	level	13.333
+time_divider_phase	rx_clk_[lr]	alloc_clk	u_chan_time\.sync_fall	level	13.333
+time_restart_gate	ctrl_clk	alloc_clk	u_chan_time\.sync_gate	level	13.333
 link_counters	rx_clk_[lr]	alloc_clk	u_regs\.sync_(crc|lock)_gray	gray	6.667
--- a/flow/pnr.sh
+++ b/flow/pnr.sh
+# Remove the outputs of an earlier run so that no report outlives a failed one
+rm -f "$out"/{report.json,olt_top.config,gearing.json,placement.json,placement.png,crossings.json,summary.txt,cdc.txt}
```

The two crossings are the time base's, added with the fix for the time base
after a forwarded-clock stop. Synthesis now maps LUTs against a delay target
of 4,600 ps and maps constant carry-ins itself (`flow/synth.sh`,
`carry_chains.md`, `shaping_rtl.md`).

## Place and route

One synthesis, then nextpnr on seeds 1 to 4 side by side with the release
1.0 options. Each route was checked by `flow/timing_summary.py`,
`flow/cdc_check.py` and `flow/pins/check_clocks.py`.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `alloc_clk` | 75 | 75.18 | 71.17 | 75.39 | 72.89 |
| `rx_clk_l` | 150 | 187.09 | 138.12 | 187.37 | 178.76 |
| `rx_clk_r` | 150 | 188.22 | 189.25 | 185.84 | 163.40 |
| `tx_clk_l` | 150 | 165.10 | 171.56 | 176.27 | 160.15 |
| `tx_clk_r` | 150 | 189.65 | 175.28 | 192.68 | 180.47 |
| `ctrl_clk` | 50 | 148.10 | 143.51 | 151.26 | 149.21 |
| `qspi_sck` | 25 | 152.81 | 168.75 | 155.81 | 160.64 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings (26 listed, 2,973 arcs) | | 0 failures | 0 failures | 0 failures | 0 failures |
| shortest gearing transfer beyond skew, ns | | 0.13 | 0.41 | 0.36 | 0.41 |
| result | | every check met | `alloc_clk`, `rx_clk_l` missed | every check met | `alloc_clk` missed |

The committed seed 1 and seed 3 meet every clock with no hold violation and
every crossing bounded, so the stage passes on its rule of the committed seed
and at least one other. Every seed packs 69,089 TRELLIS_COMB of 83,640
(82.6 %), 31,383 flip-flops, 1,265 TRELLIS_RAMW, 208 of 208 DP16KD and 16
MULT18X18D. ecppack packed seed 1 into a 1,806,789-byte compressed bitstream,
which is not committed. The same four routes had been made from 7f29c05, whose
RTL and flow are those of e055ce6, and every summary line came out the same.

Worst `alloc_clk` path of each slice in ns, against 13.33 ns:

| Seed | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| 1 | 13.12 | 12.66 | 13.00 | 13.30 |
| 2 | 12.95 | 12.74 | 12.75 | 14.05 |
| 3 | 12.98 | 12.51 | 12.74 | 13.26 |
| 4 | 13.39 | 12.60 | 13.55 | 13.72 |

Port 3's worst path is the chase's merge pick into `merge_llid` on every seed,
and port 0's on seed 1. It starts in the scheduler ring's count, takes the
offer decision and the pass choice of the grant pipeline (`p_merge`), and then
the chase's eligibility, round-robin pick and owner mux, with 2.37 ns of route
from the grant pipeline to the chase on seed 4. Seed 1 meets it with 0.03 ns
left. The other misses of seed 4 are enqueue's `stale_left` count after a link
loss (port 0) and the store's write enable (port 2). Seed 2's `rx_clk_l` miss
is the descriptor FIFO's gray-to-binary conversion of the read pointer, which
ABC mapped as a chain of five LUTs, placed in two columns 10 apart.

The placement of seed 1 is `pnr_e055ce6_seed1_placement.png` (port 0 red,
1 green, 2 blue, 3 yellow, control purple).

### Before the release

The shaping line at 499f7c7 met `alloc_clk` on seeds 1 to 3 but missed
`tx_clk_l` on seeds 1 and 3 (147.43 and 144.28 MHz). On seed 1 the record
FIFO's block RAM (4.26 ns clock to output) drove the transmit stage's
`staged` register over 2.52 ns of route. On seed 3 the side's transmit reset,
shared by two slices, reached the FIFO's read request over 3.48 ns of route
and three LUTs. 7f29c05 registers the FIFO head every cycle and forms the CRC
from that register, so the block RAM drives one flip-flop, and takes the reset
off the read request, which the FIFO's own reset already ignores. The lanes
carry the same blocks in the same cycles (link unit suite 61 of 61, with the
testbench's FIFO model now ignoring reads in reset as `async_fifo` does).
`tx_clk_l` then reached 160.15 to 176.27 MHz on the four seeds above.

## Rates

`make rates`: rate16, rate1000 and backlog1 deliver 40.00 to 40.01 M/s on
every port, and drain 40.36 M/s against 40.04 offered.

`make shaping-rates`: the reference model's serial rate runs passed 122 of
122. At full length:

| Scenario | Result | Delivered | Figure |
|---|---|---|---|
| shape_slow | pass | 7 of 7 | |
| shape_fast | pass | 216,080 of 216,661, 581 dropped as the scenario expects | |
| shape_alone | pass | 83,998 of 83,998 | |
| shape_mix | pass | 324,796 of 324,796 | 1,000 shaped LLIDs a port, 39.97 to 40.00 M/s delivered of 40.00 offered |
| shape_parked | fail | 325,718 of 325,718 | 40.00 M/s on every port, with LATE_RESTAMPS 4 on ports 0 and 1 |

shape_parked carries 40 M/s on every port, with four slow shaped LLIDs parked
beside one unshaped backlogged LLID on ports 0 and 1 and 990 shaped-out LLIDs
beside ten backlogged ones on port 2, and no chase context held a parked LLID.
It fails on its check of LATE_RESTAMPS:

```
[4068756.4 ns] port 0 shaping: PARKS 4, RELEASES 4, LATE_RESTAMPS 4, INDEX_ERRORS 0, listed 0, grants checked 80481
TB ERROR at 4068756.4 ns: port 0: LATE_RESTAMPS 4, the sweep was late
```

The backlogged LLID alone on the ring is offered every cycle, so the restamp
sweep finds no free S0 cycle, and the four parked LLIDs are released with a
refill clamped at 768 ticks (*Specification*, Restamp sweep).

## Out of context

`flow/ooc/run_ooc.sh grant_pipe clk 100 ...` on seed 1: 5,163 LUT4, 614 CCU2C,
168 TRELLIS_DPR16X4, 2,728 flip-flops and 11 DP16KD, 90.60 MHz against 100.

## Allocator and scheduler budget

`flow/unit_budget.sh 7f29c05` (the RTL of e055ce6), against
`flow/unit_budget.sh affe207` (`baseline_1_0.md`). The limit is a tenth over
the release 1.0 figure. Sites count LUT4, CCU2C twice and TRELLIS_DPR16X4 six
times, since carry cells and distributed RAM also take LUT sites.

| Allocator plus scheduler, largest slice | Release 1.0 | Release 1.1 | Change | Limit |
|---|---:|---:|---:|---:|
| LUT4 | 8,933 | 7,566 | -15.3 % | 9,826 |
| CCU2C | 622 | 690 | +10.9 % | |
| TRELLIS_DPR16X4 | 144 | 244 | +69.4 % | |
| sites | 11,041 | 10,410 | -5.7 % | 12,145 |
| flip-flops | 3,729 | 4,217 | +13.1 % | |
| DP16KD | 15 | 18 | +3 | |
| MULT18X18D | 1 | 4 | +3 | |

The device holds 208 of 208 DP16KD and 16 of 156 MULT18X18D. Slices 0 to 2
come out at 7,566 LUT4 and slice 3 at 7,522. Each slice's allocator has the
grant pipeline at 4,319 LUT4, the chase at 892, the enqueue logic at 350 and
its table at 1,026. The scheduler with its weight table is 573 and its ring
406. The LUT4 count and the sites are below the release 1.0 figures, but the
flip-flops grow by 13.1 % and the carry cells by 10.9 %, more than the tenth
the requirements allow the two units. The grant pipeline's flip-flops grew
from 1,514 to 2,545 a slice, with the shaping's stage registers, while the
chase's fell from 616 to 290 and enqueue's logic from 744 to 436. Both
growths stand in the known issues.

## Not run

The netlist smoke test ran as part of the netlist-runs stage (396 of 396
delivered). The full-length notice runs (`make notices`) and the Murphi models (`make model`)
are not release stages and were not run on e055ce6. The models were run on
its tree (`model.md`).

## After the release: the merge pick

The worst `alloc_clk` path of port 3 on every seed of release 1.1 ended in the
chase's `merge_llid`, because the chase excluded the context whose merge slot
was taken in the same cycle, and `merge_taken` comes from the scheduler's offer
through the grant pipeline's pass choice. 46ca0e7 forms the round-robin pick
twice, once for a slot taken and once for a slot left, and lets `merge_taken`
choose between the two at the registers. The chase behaves the same in every
cycle: the grant unit suite passed 25 of 25 on e055ce6 and on 46ca0e7, and
their logs differ in no line. Out of context the grant unit reached 93.65,
88.94 and 91.89 MHz on seeds 1 to 3, against 90.60, 89.60 and 89.88 for
e055ce6 (`flow/ooc/run_ooc.sh grant_pipe clk 100 ...`, `OOC_SEED` 1 to 3),
where the chase's merge request is a port and the scheduler is absent.

`make pnr-seeds SEEDS="1 2 3 4"` on 46ca0e7, with the flow of the release:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `alloc_clk` | 75 | 77.11 | 77.98 | 75.08 | 71.66 |
| `rx_clk_l` | 150 | 183.22 | 177.81 | 185.08 | 177.46 |
| `rx_clk_r` | 150 | 171.61 | 177.21 | 182.38 | 179.34 |
| `tx_clk_l` | 150 | 179.12 | 189.21 | 181.16 | 188.36 |
| `tx_clk_r` | 150 | 180.47 | 174.16 | 180.51 | 172.21 |
| `ctrl_clk` | 50 | 137.59 | 146.67 | 150.76 | 148.52 |
| `qspi_sck` | 25 | 161.45 | 145.29 | 150.81 | 143.06 |
| worst slice path, ns | 13.33 | 12.97 | 12.82 | 13.32 | 13.95 |

Every seed has no hold violation and 26 crossings bounded, and packs 69,207
TRELLIS_COMB (82.7 %, 118 more than e055ce6). Seeds 1 to 3 meet every clock.
`merge_llid` is no longer the worst path of any slice. The worst paths are now
enqueue's `stale_left` count (seed 1 port 1, seed 4 port 0 at 13.95 ns), the
free list's distributed RAM write data (seed 3 port 1, 0.01 ns left), the grant
pipeline's shadow word into S2 and the shadow table (seed 4 ports 2 and 3).
The placement of seed 1 is `pnr_46ca0e7_seed1_placement.png`. This is not a
release: the release 1.1 figures above stay those of e055ce6.
