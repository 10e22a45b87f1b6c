# Netlist runs and four-state run

Both runs use the Verilog netlist that `make synth` writes next to `build/synth/olt_top.json` from the same yosys run (`write_verilog -noattr`), first from commit 6bf5cb8 and last from the RTL of the release commit affe207. The installed yosys cell models are used where they lie (`ecp5/common_sim.vh`, `ecp5/ccu2c_sim.vh` and, for the one tristate buffer of the QSPI pins, `simcells.v`). yosys ships DP16KD and MULT18X18D only as black boxes, so `sim/ecp5` now holds the project's own models of both, next to the clock and gearing models.

## Smoke test on the netlist

`make netlist-smoke` (`tb/netlist/smoke.sh`) renames the netlist's top to `olt_top_gates` and builds the top-level testbench against `tb/netlist/olt_top_shell.sv`, a module `olt_top` that instantiates the netlist and gives the bench its clocks, resets and the per-slice `alloc_clk`, `alloc_rst` and `rt_pos` under their RTL names. The bench is built with `+define+TB_NETLIST`, which leaves out the checks on the debug probes that synthesis removes.

| Check skipped on the netlist | Why |
|---|---|
| free plus queued equals 4,096 on every allocator cycle (`dbg_free_count`, `dbg_queued_total`) | probes removed by synthesis, and the end-of-run FREE_COUNT and QUEUED register reads still run |
| dual grants of one LLID, and those with an enqueue in flight (`dbg_dual_same_llid`, `dbg_dual_enq_inflight`) | probes removed by synthesis, so collide fails its own dual-grant check |
| the resets scenario | its forces land on the shell's copies of the reset nets, not inside the netlist |

The first build took over an hour in the C++ compiler on one translation unit and was stopped. With `--output-split 5000 --output-split-cfuncs 500` and `-O1` the build took 862 s, and 734 s on the final run.

The first complete run failed, which showed that the check works:

```
smoke FAIL sim 246.3 us, sent 396, delivered 0, dropped 0, ..., model errors 396, bench errors 4
TB ERROR port 0 at 6785.8 ns: bad record block 000000000000
```

Every record block was zero because the installed DP16KD is a black box, so the record FIFOs and every other block RAM read nothing. With the project's DP16KD model the smoke scenario passed:

```
smoke PASS sim 49.3 us, sent 396, delivered 396, dropped 0, max latency 2326 ns, min margin 956 quanta, ..., model errors 0, bench errors 0
```

The latency and margin equal those of the RTL run of the same seed. The binary that `make netlist-smoke` builds (`build/netlist/tb/obj/tb_top`) takes the same plusargs as the RTL bench, so you can run it on other scenarios without a new build. It was run this way on ten more scenarios of the CI set, before and after a lint clean-up of the DP16KD model, with the same results both times.

| Scenario | Netlist result | Sent | Delivered | Dropped |
|---|---|---:|---:|---:|
| smoke | pass | 396 | 396 | 0 |
| stalls | pass | 7,138 | 7,138 | 0 |
| errors | pass (relock 13.68 us) | 6,658 | 6,530 | 128 |
| drift | pass | 19,198 | 19,198 | 0 |
| collide | fail, only the skipped dual-grant check (4 bench errors, 0 model errors) | 16,010 | 16,010 | 0 |
| rate16 | pass | 30,513 | 30,513 | 0 |
| rate1000 | pass | 28,796 | 28,796 | 0 |
| backlog1 | pass | 25,596 | 25,596 | 0 |
| drain | pass | 32,048 | 32,048 | 0 |
| fill25 | pass | 15,996 | 15,996 | 0 |
| idle | pass (worst latency 391 ns) | 160 | 160 | 0 |

## Four-state run

`make fourstate` (`tb/netlist/fourstate.sh`) runs the same netlist in Icarus 13, which takes it where it rejects the RTL's struct-array ports. The bench `tb/netlist/fourstate_tb.sv` holds `rst_n` low for 2 us, then runs 40 us with both forwarded clocks at 300 MHz, the receive lanes at zero and the QSPI idle (`qspi_cs_n` high, the data lines pulled up as on the board). From the release of reset it checks every change of the 28 control outputs and samples them on every reference clock edge.

| Outputs checked | Bits |
|---|---:|
| `alarm_link_down[3:0]`, `alarm_ecc`, `alarm_pll_unlock` | 6 |
| `tx_fclk_l`, `tx_fclk_r` | 2 |
| `tx_lane_0` to `tx_lane_3` | 16 |
| `qspi_io[3:0]`, where an unknown output enable shows as x against the pull-ups | 4 |

The script first checks the two primitive models on their own. The MULT18X18D model is compared with 64-bit products of 4,000 operand pairs (signed and unsigned), and that check was seen to fail with a copy of the model that ignores `SIGNEDB` (1,038 products wrong). The DP16KD model is run for 3,000 cycles at widths 9, 18 and 36 against a reference array (read-before-write on both ports, the 18-bit byte enables on ADA1 and ADA0, the 36-bit word split over the A and B pins), and that check was seen to fail with copies whose 36-bit halves were swapped (2,479 wrong reads) or whose 18-bit byte enables were swapped (2,311).

```
fourstate: checked 28 control bits: alarm_link_down[3:0], alarm_ecc, alarm_pll_unlock, tx_fclk_l, tx_fclk_r, tx_lane_0..3[3:0], qspi_io[3:0]
fourstate: 37747 changes and 1000 reference-clock samples after reset
FOURSTATE PASS no unknown control output after reset
```

Icarus took 1,218 s to compile the netlist and 591 s to simulate 42 us. The final run, with the cleaned-up DP16KD model, gave the same result in 1,026 s and 430 s. The alarms settled at link down on all four ports, as expected with idle lanes, and at no ECC or PLL alarm. The check was seen to fail on a stand-in `olt_top` with one transmit lane bit left unassigned (`fourstate: unknown on tx_lane_0[0]`, `FOURSTATE FAIL 150 unknown samples`).

## Not covered

The four-state run does not send descriptors or QSPI commands, so unknowns that only traffic would expose are not looked for. The DP16KD model covers the configurations synthesis uses here (equal port widths, no output register, no chip-select decoding, an all-zero image) and stops with an error on any other. Its own check follows the pin usage of the yosys mapping, so the netlist runs above are what tie it to the design. Neither model has been compared with the silicon.

## Repeat on ee6f5cd

Both runs were repeated on ee6f5cd, which adds the scrub, the local flush, parking, the statistics by cause and the block-level lane aligner to 6bf5cb8. Synthesis took 498 s and gave 56,885 LUT4, 29,713 flip-flops and 196 DP16KD. Neither flow needed a change, because the shell's nets and the testbench's netlist guards still match the design.

| Run | 6bf5cb8 | ee6f5cd |
|---|---|---|
| netlist build (Verilator) | 734 s on three cores | 959 s on two cores |
| smoke | pass, max latency 2,326 ns, min margin 956 quanta | pass, max latency 2,376 ns, min margin 957 quanta, 157 s wall |
| Icarus compile of the netlist | 1,026 s | 893 s |
| four-state run of 42 us | pass, 37,747 changes, 430 s | pass, 37,747 changes, 449 s |

The smoke figures equal those of the RTL run of the same seed. The same binary was then run on four more scenarios, one at a time (199 to 313 s each).

| Scenario | Netlist result | Sent | Delivered | Dropped |
|---|---|---:|---:|---:|
| errors | pass (relock 13.67 us, as in the RTL) | 6,660 | 6,440 | 220 |
| idle | pass (worst latency 400 ns) | 160 | 160 | 0 |
| clockstop | pass (relock 13.83 us, min margin 673 quanta, as in the RTL) | 16,220 | 15,810 | 410 |
| stats | fail, 106 bench errors and 0 model errors | 26,486 | 25,678 | 808 |

stats fails on the netlist by its own design. Its 52 racing counter reads need the statistics unit's ports, which synthesis removes, so the bench reports each one ("a racing counter read needs the statistics unit's ports, which a netlist lacks"), then finds the value outside the range it could not sample, and on ports 1 and 3 that no read met an update. Those are all 106 errors, and the model found none. The four-state run still covers reset with idle links only.

## Release commit affe207

Both runs were repeated on the release commit affe207 as stages of `make release`, from a clean clone, beside the release's place and route. The netlist carries the closure changes, the restructured grant loop, the merged drop notices and the receive delay cells, with 58,176 LUT4, 30,157 flip-flops and 196 DP16KD. The DELAYG model in `sim/ecp5` passes its lane through unchanged.

| Run | affe207 |
|---|---|
| netlist build (Verilator) | 1,005 s |
| smoke | pass, 396 of 396 delivered, max latency 2,376 ns, min margin 957 quanta, 150 s wall |
| Icarus compile of the netlist | 1,104 s |
| four-state run of 42 us | pass, 28 control bits, 37,747 changes, 0 unknown samples |

The other scenarios of the table above were not rerun in the release run. They ran later on the same RTL, as the next section shows.

## Every CI scenario on the release RTL

`make netlist-runs` (`tb/netlist/runs.py`) builds the netlist bench once, as `make netlist-smoke` does, and runs every scenario of the top-level CI set on it. The CI set comes from `tb/top/run.sh --list`, so a scenario added to the CI set also runs on the netlist. A scenario that the netlist cannot check stays in `tb/netlist/exceptions.tsv` with its reason, and is either left out (not built on the netlist) or run as an expected failure. An expected failure must end with no model error and with bench errors that all match the pattern listed for it. The target fails on any other failure, on a scenario with no summary line or a summary it cannot read, on an expected failure that passes, and on an exception that names no CI scenario. It writes the table below to `build/netlist/runs.md`, and `tb/netlist/runs.py --judge` judges the last run again without a new build.

The run used the netlist that `make synth` made from the RTL of f28cbc9, which is the RTL of the release commit affe207 (58,176 LUT4, 30,157 flip-flops, 196 DP16KD, 4 MULT18X18D). The command was `make netlist-runs TB_JOBS=3 TB_BUILD_JOBS=3` with the scripts of 8fa4915, except that the wording of the judge's notes changed while the run was under way, so the table was judged again with `tb/netlist/runs.py --judge` of that commit, with the same verdicts. The bench was built in 818 s and the whole target took 1,654 s.

| Scenario | Netlist result | Sent | Delivered | Dropped | Max latency | Min margin | Relock | Wall |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| smoke | pass | 396 | 396 | 0 | 2,376 ns | 957 | | 117 s |
| stalls | pass | 7,148 | 7,148 | 0 | 2,405 ns | 954 | | 215 s |
| errors | pass | 6,660 | 6,440 | 220 | 8,443 ns | 861 | 13.67 us | 151 s |
| drift | pass | 19,198 | 19,198 | 0 | 2,374 ns | 951 | | 218 s |
| rate16 | pass | 30,512 | 30,512 | 0 | 2,403 ns | 945 | | 202 s |
| rate1000 | pass | 28,798 | 28,798 | 0 | 2,386 ns | 948 | | 182 s |
| backlog1 | pass | 25,596 | 25,596 | 0 | 2,446 ns | 948 | | 52 s |
| drain | pass | 32,050 | 32,050 | 0 | 122,846 ns | 932 | | 189 s |
| fill25 | pass | 15,996 | 15,996 | 0 | 2,390 ns | 945 | | 201 s |
| idle | pass | 160 | 160 | 0 | 400 ns | 955 | | 203 s |
| clockstop | pass | 16,220 | 15,810 | 410 | 2,356 ns | 673 | 13.83 us | 247 s |
| stats | expected failure, 106 bench errors, 0 model errors | 26,486 | 25,678 | 808 | 297,502 ns | 949 | | 179 s |

Margins are in quanta. Every figure of the table, and the simulated time and time drift of each scenario, equals that of the RTL run of the same seed (`tb/top/run.sh` on the same commit, 22 of 22 passed). The only difference is the stats scenario's bench errors, which are 0 on the RTL.

The 106 stats errors are 52 racing counter reads that report the missing statistics ports, 52 values found outside a range that the bench could not sample (26 enqueued, 26 granted), and ports 1 and 3 reporting that no read met an update. These are the same 106 errors as on ee6f5cd.

| Scenario | Handling on the netlist | Reason |
|---|---|---|
| resets | left out | forces the domain reset nets of the top level, which on the netlist are the shell's copies, so no reset reaches the gates |
| collide01, collide23, collide_flush01, collide_flush23, weight_max | left out | built on the collide bench, which samples the dual-grant probes and the grant pipeline inside the slices |
| collide_scrub | left out | built on the collide bench, and aims the scrub through a task of the scrub sequencer |
| relapse, pool_full | left out | kept with the collide bench, whose grant check samples the grant ports inside the slices on every cycle |
| ecc | left out | flips stored bits through backdoor tasks of the table RAMs and counts the ECC reports inside the slices |
| stats | expected failure | its racing counter reads compare against event probes of the statistics unit, which synthesis removes |

relapse and pool_full reach no signal inside the slices themselves. They could run on the netlist if they were moved out of the collide bench, which was not done.

The judge was seen to fail on altered copies of this run's summary and logs: with drift's summary line removed (`drift FAILED, no summary line`), with two model errors in idle (`idle FAIL: model errors 2, bench errors 0`), with a stats error that its pattern does not allow (`stats FAIL: model errors 0, bench errors outside its exception 1`), with stats passing (`stats FAIL: passed, so take it off tb/netlist/exceptions.tsv`), with no summary at all, and with an exception for a scenario that the CI set does not have.

The four-state run was not repeated.

## Every CI scenario on the main branch's RTL

`make netlist-runs JOBS=4` was run on 2986772 with the tree of this record, whose RTL is that of da2376e: the release 1.0 RTL with the receive aligner, notice, time base and store-side fixes. Synthesis gave 57,967 LUT4, 30,339 flip-flops, 196 DP16KD and 4 MULT18X18D, and the netlist bench was built in 412 s.

The first run failed on `relapse_worst`, which the CI set had gained with the notice fix: the netlist bench left the scenario out, because its tuning values were read by a function of the collide bench, so it reported `unknown scenario relapse_worst` and sent nothing. The scenario reaches no signal inside the slices, so the function moved to the top of the bench and the scenario now runs on the netlist as well. `long_resets` stays out, as `resets` does, because it holds its resets through the top-level reset nets.

| Scenario | Netlist result | Sent | Delivered | Dropped | Max latency | Min margin | Relock | Wall |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| smoke | pass | 396 | 396 | 0 | 2,386 ns | 965 | | 68 s |
| stalls | pass | 7,148 | 7,148 | 0 | 2,396 ns | 952 | | 128 s |
| errors | pass | 6,660 | 6,282 | 378 | 396 ns | 950 | 13.69 us | 90 s |
| drift | pass | 19,198 | 19,198 | 0 | 2,383 ns | 951 | | 152 s |
| relapse_worst | pass | 35,376 | 28,670 | 6,706 | 3,788 ns | 909 | | 84 s |
| rate16 | pass | 30,512 | 30,512 | 0 | 2,383 ns | 946 | | 138 s |
| rate1000 | pass | 28,798 | 28,798 | 0 | 2,366 ns | 950 | | 128 s |
| backlog1 | pass | 25,596 | 25,596 | 0 | 2,493 ns | 947 | | 36 s |
| drain | pass | 32,050 | 32,050 | 0 | 120,640 ns | 925 | | 128 s |
| fill25 | pass | 15,996 | 15,996 | 0 | 2,389 ns | 944 | | 128 s |
| idle | pass | 160 | 160 | 0 | 400 ns | 951 | | 132 s |
| clockstop | pass | 24,330 | 23,508 | 822 | 2,085 ns | 950 | 13.83 us | 153 s |
| stats | expected failure, 106 bench errors, 0 model errors | 26,486 | 25,678 | 808 | 299,671 ns | 951 | | 88 s |

```
netlist-runs: 13 of 24 CI scenarios on the netlist, 11 left out: resets, long_resets, collide01, collide23, collide_flush01, collide_flush23, collide_scrub, weight_max, relapse, pool_full, ecc
netlist-runs: 12 passed, 0 failed, 11 left out, table in build/netlist/runs.md
```

The summary lines were compared with those of the RTL runs in the clean-clone CI of 2986772, field by field. Eleven scenarios give the same figures. The dual-grant counts read 0 on the netlist, because their probes do not survive synthesis. clockstop on the netlist ends after the sixth stop of each side, because the records held to the worst wait, which set its RTL margin of 498 quanta, are held through the record FIFO's read enable inside the slices and are left out of a netlist run. The stats errors are the same 106 as on the release RTL. The four-state run was not repeated.
