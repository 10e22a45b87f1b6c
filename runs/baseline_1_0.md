# Allocator and scheduler baseline of release 1.0

The field upgrade may grow the allocator and the scheduler by a tenth at most. This record holds the release 1.0 figures that the upgraded image is measured against. They are a baseline and are not remeasured: you make the upgraded image's figures with the same script and compare them with the tables below.

The figures come from commit affe207 (release 1.0) and this command:

```
flow/unit_budget.sh affe207 build/unit_budget_affe207
```

The script takes the commit's sources with `git archive`, never the working tree, so the checkout it runs in does not matter. The same command with the upgraded image's commit makes the comparison figures.

## Method

The flow's `flow/synth.sh` flattens the design, so no unit can be told apart in its netlist. The script therefore runs a second synthesis with the same `synth_ecp5` options as the commit's own `flow/synth.sh` (`-nowidelut`), read with `read_slang --keep-hierarchy` and mapped with `-noflatten`. slang then gives every instance a module of its own (for example `chase$olt_top.g_port[2].u_slice.u_grant.u_chase`), and yosys maps each one separately. `flow/unit_budget.py` reads the local cell counts of every module from the `stat` report and sums each instance with the instances below it.

| Unit | Part | Instance below `olt_top.g_port[n].u_slice` |
|---|---|---|
| allocator | enqueue logic, with the reciprocal unit and the quanta multiplier | `u_enqueue`, less its table |
| allocator | enqueue table (main and copy words) | `u_enqueue.u_table` |
| allocator | grant pipeline, both channel stages and the forwarding | `u_grant`, less the parts below |
| allocator | chase | `u_grant.u_chase` |
| allocator | dequeue table | `u_grant.u_dequeue_table` |
| allocator | shadow table | `u_grant.u_shadow_table` |
| scheduler | scheduler, with the weight table | `u_scheduler`, less its ring |
| scheduler | ring of active LLIDs | `u_scheduler.u_queue` |

The plan counts the weight table among the LLID tables of the allocator. It is a memory inside the scheduler module, so its EBR and its read logic are counted in the scheduler rows. The sum of the two units, to which the upgrade's limit applies, is the same either way. The descriptor store, free list, packers, record merge, statistics and the slice's own glue are not part of either unit.

Because ABC maps each module alone, it cannot carry constants or remove logic across a module boundary, and the hierarchical design is larger than the flat one. Compare an upgraded image only with figures made the same way, never with the flat netlist. The flat row of the last table is the flow's own synthesis of the same commit and is there for scale.

The script fails when a part is missing in any slice or is instantiated more than once, when a line of the `stat` report does not parse, when the cells a module lists differ from its stated count, when an unmapped internal cell remains (the four QSPI `$_TBUF_` cells, which the flow also leaves to nextpnr, excepted), when a unit holds a cell type that no column counts, and when its sums differ from the design totals that yosys prints or the units and the rest of a slice do not add up to the slice. It was seen to fail on four altered copies of the report: a cell line with text appended, the chase module of slice 2 deleted, every line that names the chase of slice 1 deleted, and the chase instances renamed.

```
unit-budget: FAIL, bad/unparsed.txt:4168: unparsed stat line: 447   LUT4 (estimated)
unit-budget: FAIL, module chase$olt_top.g_port[2].u_slice.u_grant.u_chase is missing from the stat report
unit-budget: FAIL, bad/gone.txt:1899: wires after the cells of sync_bit$olt_top.g_port[1].u_slice.u_record_fifo.sync_rd_reset_req
unit-budget: FAIL, slice 0: no module chase$olt_top.g_port[0].u_slice.u_grant.u_chase for the chase
```

## Figures per slice

CCU2C carry cells and TRELLIS_DPR16X4 distributed RAM also take LUT sites, so they are listed beside the LUT4 cells. EBR counts DP16KD blocks and MULT counts MULT18X18D blocks.

| Slice | Unit | LUT4 | FF | EBR | MULT | CCU2C | DPR16X4 |
|---|---|---:|---:|---:|---:|---:|---:|
| 0 | allocator | 8,013 | 3,264 | 12 | 1 | 594 | 144 |
| 0 | scheduler | 920 | 465 | 3 | 0 | 28 | 0 |
| 0 | both | 8,933 | 3,729 | 15 | 1 | 622 | 144 |
| 0 | whole slice | 15,389 | 7,670 | 49 | 1 | 1,160 | 189 |
| 1 | allocator | 8,002 | 3,264 | 12 | 1 | 594 | 144 |
| 1 | scheduler | 920 | 465 | 3 | 0 | 28 | 0 |
| 1 | both | 8,922 | 3,729 | 15 | 1 | 622 | 144 |
| 1 | whole slice | 15,355 | 7,670 | 49 | 1 | 1,160 | 189 |
| 2 | allocator | 8,002 | 3,264 | 12 | 1 | 594 | 144 |
| 2 | scheduler | 920 | 465 | 3 | 0 | 28 | 0 |
| 2 | both | 8,922 | 3,729 | 15 | 1 | 622 | 144 |
| 2 | whole slice | 15,365 | 7,670 | 49 | 1 | 1,160 | 189 |
| 3 | allocator | 7,984 | 3,264 | 12 | 1 | 594 | 144 |
| 3 | scheduler | 920 | 465 | 3 | 0 | 28 | 0 |
| 3 | both | 8,904 | 3,729 | 15 | 1 | 622 | 144 |
| 3 | whole slice | 15,326 | 7,670 | 49 | 1 | 1,160 | 189 |

## Figures per part

Each part excludes the parts listed below it, so a cell counts once.

| Slice | Part | LUT4 | FF | EBR | MULT | CCU2C | DPR16X4 |
|---|---|---:|---:|---:|---:|---:|---:|
| 0 | enqueue logic | 653 | 744 | 0 | 1 | 56 | 0 |
| 0 | enqueue table | 1,051 | 390 | 4 | 0 | 7 | 80 |
| 0 | grant pipeline | 3,235 | 1,514 | 0 | 0 | 519 | 64 |
| 0 | chase | 3,074 | 616 | 0 | 0 | 12 | 0 |
| 0 | dequeue table | 0 | 0 | 6 | 0 | 0 | 0 |
| 0 | shadow table | 0 | 0 | 2 | 0 | 0 | 0 |
| 0 | scheduler and weight table | 447 | 213 | 1 | 0 | 6 | 0 |
| 0 | ring | 473 | 252 | 2 | 0 | 22 | 0 |
| 1 | enqueue logic | 653 | 744 | 0 | 1 | 56 | 0 |
| 1 | enqueue table | 1,040 | 390 | 4 | 0 | 7 | 80 |
| 1 | grant pipeline | 3,235 | 1,514 | 0 | 0 | 519 | 64 |
| 1 | chase | 3,074 | 616 | 0 | 0 | 12 | 0 |
| 1 | dequeue table | 0 | 0 | 6 | 0 | 0 | 0 |
| 1 | shadow table | 0 | 0 | 2 | 0 | 0 | 0 |
| 1 | scheduler and weight table | 447 | 213 | 1 | 0 | 6 | 0 |
| 1 | ring | 473 | 252 | 2 | 0 | 22 | 0 |
| 2 | enqueue logic | 653 | 744 | 0 | 1 | 56 | 0 |
| 2 | enqueue table | 1,040 | 390 | 4 | 0 | 7 | 80 |
| 2 | grant pipeline | 3,235 | 1,514 | 0 | 0 | 519 | 64 |
| 2 | chase | 3,074 | 616 | 0 | 0 | 12 | 0 |
| 2 | dequeue table | 0 | 0 | 6 | 0 | 0 | 0 |
| 2 | shadow table | 0 | 0 | 2 | 0 | 0 | 0 |
| 2 | scheduler and weight table | 447 | 213 | 1 | 0 | 6 | 0 |
| 2 | ring | 473 | 252 | 2 | 0 | 22 | 0 |
| 3 | enqueue logic | 653 | 744 | 0 | 1 | 56 | 0 |
| 3 | enqueue table | 1,040 | 390 | 4 | 0 | 7 | 80 |
| 3 | grant pipeline | 3,239 | 1,514 | 0 | 0 | 519 | 64 |
| 3 | chase | 3,052 | 616 | 0 | 0 | 12 | 0 |
| 3 | dequeue table | 0 | 0 | 6 | 0 | 0 | 0 |
| 3 | shadow table | 0 | 0 | 2 | 0 | 0 | 0 |
| 3 | scheduler and weight table | 447 | 213 | 1 | 0 | 6 | 0 |
| 3 | ring | 473 | 252 | 2 | 0 | 22 | 0 |

## Four slices and the whole design

| | LUT4 | FF | EBR | MULT | CCU2C | DPR16X4 |
|---|---:|---:|---:|---:|---:|---:|
| allocator, four slices | 32,001 | 13,056 | 48 | 4 | 2,376 | 576 |
| scheduler, four slices | 3,680 | 1,860 | 12 | 0 | 112 | 0 |
| both, four slices | 35,681 | 14,916 | 60 | 4 | 2,488 | 576 |
| whole design, hierarchical | 62,470 | 31,673 | 196 | 4 | 4,842 | 769 |
| whole design, flat | 58,176 | 30,157 | 196 | 4 | 4,590 | 769 |

## Limits for the upgrade

The upgrade may grow the allocator and scheduler of each slice by a tenth of these LUT4 figures. Compare each slice with its own row, because the slices already differ by up to 29 LUT4 from mapping alone.

| Slice | Allocator and scheduler LUT4 | Upper limit, plus a tenth |
|---|---:|---:|
| 0 | 8,933 | 9,826 |
| 1 | 8,922 | 9,814 |
| 2 | 8,922 | 9,814 |
| 3 | 8,904 | 9,794 |

## Notes

The four slices are the same RTL, but each instance is mapped alone, so their LUT4 counts differ by up to 29 cells, nearly all in the chase and the enqueue table. The flip-flop, EBR and multiplier counts are equal in every slice. The hierarchical design has 4,294 LUT4 (7.4 %) and 1,516 flip-flops more than the flat one, which is what the module boundaries cost ABC and the optimizer. Its EBR and multiplier counts are the same.

The command was run twice with yosys 0.69 and gave the same report to the cell. The two syntheses ran side by side and took 525 s and 623 s the first time, 464 s and 571 s the second. The flat figures equal those of the release synthesis (58,176 LUT4, 30,157 flip-flops, 196 DP16KD, 4 MULT18X18D).

The script's own report (`build/unit_budget_affe207/unit_budget.md`) also lists every other instance of each slice, so a unit that the upgrade adds outside `u_enqueue`, `u_grant` and `u_scheduler` shows up there and must be added to the parts before the comparison.
