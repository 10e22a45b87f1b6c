# Line coverage

This file is written by `flow/coverage_table.py` (run by `make coverage`) and should not be edited by hand. The reasons for missed blocks are kept in `flow/coverage_reasons.tsv`.

The top-level testbench was built with Verilator line coverage on commit 0e11816 and run on 62 scenarios of the CI set on 2026-12-26. A line counts once it holds a coverage point that was reached. The target is 90 % of the lines of `rtl/`, and the check fails below it or when a missed block has no recorded reason. Branch and toggle coverage are not measured, the full-length runs are not included, and the simulation models in `sim/ecp5` are not counted.

Total: 3889 of 4004 lines, 97.1 % (met).

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/common/olt_pkg.sv` | 0 | 0 | no line points |
| `rtl/alloc/calendar.sv` | 227 | 222 | 97.8 |
| `rtl/alloc/chan_time.sv` | 78 | 78 | 100.0 |
| `rtl/alloc/chase.sv` | 320 | 320 | 100.0 |
| `rtl/alloc/desc_store.sv` | 128 | 119 | 93.0 |
| `rtl/alloc/desc_store_fix.sv` | 5 | 0 | 0.0 |
| `rtl/alloc/enqueue.sv` | 222 | 219 | 98.6 |
| `rtl/alloc/enqueue_recip.sv` | 20 | 7 | 35.0 |
| `rtl/alloc/enqueue_table.sv` | 136 | 136 | 100.0 |
| `rtl/alloc/free_list.sv` | 141 | 141 | 100.0 |
| `rtl/alloc/grant_channel.sv` | 72 | 72 | 100.0 |
| `rtl/alloc/grant_fresh.sv` | 14 | 14 | 100.0 |
| `rtl/alloc/grant_pipe.sv` | 1000 | 997 | 99.7 |
| `rtl/alloc/llid_stats.sv` | 59 | 58 | 98.3 |
| `rtl/alloc/llid_stats_counter.sv` | 81 | 81 | 100.0 |
| `rtl/alloc/packer.sv` | 48 | 48 | 100.0 |
| `rtl/alloc/profile_table.sv` | 20 | 15 | 75.0 |
| `rtl/alloc/record_merge.sv` | 92 | 92 | 100.0 |
| `rtl/alloc/scheduler.sv` | 230 | 223 | 97.0 |
| `rtl/alloc/scheduler_queue.sv` | 67 | 67 | 100.0 |
| `rtl/alloc/scrub.sv` | 101 | 95 | 94.1 |
| `rtl/common/async_fifo.sv` | 90 | 90 | 100.0 |
| `rtl/common/reset_sync.sv` | 3 | 3 | 100.0 |
| `rtl/common/sdp_ram.sv` | 8 | 8 | 100.0 |
| `rtl/common/secded_dec.sv` | 12 | 12 | 100.0 |
| `rtl/common/secded_enc.sv` | 16 | 16 | 100.0 |
| `rtl/common/sync_bit.sv` | 3 | 3 | 100.0 |
| `rtl/common/tdp_ram.sv` | 12 | 8 | 66.7 |
| `rtl/ctrl/ctrl_block.sv` | 140 | 123 | 87.9 |
| `rtl/ctrl/error_log.sv` | 16 | 15 | 93.8 |
| `rtl/ctrl/qspi_target.sv` | 59 | 53 | 89.8 |
| `rtl/ctrl/slice_regs.sv` | 292 | 275 | 94.2 |
| `rtl/link/link_rx.sv` | 164 | 159 | 97.0 |
| `rtl/link/link_tx.sv` | 28 | 23 | 82.1 |
| `rtl/top/clock_restart.sv` | 45 | 42 | 93.3 |
| `rtl/top/clock_tree.sv` | 6 | 6 | 100.0 |
| `rtl/top/link_io.sv` | 0 | 0 | no line points |
| `rtl/top/olt_io.sv` | 0 | 0 | no line points |
| `rtl/top/olt_top.sv` | 1 | 1 | 100.0 |
| `rtl/top/port_slice.sv` | 48 | 48 | 100.0 |
| total | 4004 | 3889 | 97.1 |

These sources hold only continuous assignments, instances, types and constant functions, where Verilator places no line points: `rtl/common/olt_pkg.sv`, `rtl/top/link_io.sv`, `rtl/top/olt_io.sv`.

## Missed blocks

| File | Lines | First line | Reason |
|---|---|---|---|
| `rtl/alloc/calendar.sv` | 428 to 430 | `if (walk_start && !room) begin` | A release walk that starts while the held queue toward the ring tail lacks room for three words, or while a scrub read is forced. No top-level scenario releases enough LLIDs at once to fill the queue, and no other test reaches the line. |
| `rtl/alloc/calendar.sv` | 443 to 444 | `walk_wait <= 1'b1;` | A release walk that reads a link word with a single-bit error and reads again at the corrected address. shape_ecc plants errors in link words, but in the release run none was first read by a walk. No other test reaches the line. |
| `rtl/alloc/desc_store.sv` | 302 to 308 | `function automatic void clear_links();` | Simulation-only clearing of the link column, called by the enqueue unit suite's four-state testbench. |
| `rtl/alloc/desc_store.sv` | 568 to 569 | `desc_pending <= 1'b0;` | A store write-back given up after waiting 64 cycles for its column's port A. In every scenario port A frees well within the wait. |
| `rtl/alloc/desc_store_fix.sv` | 15 to 19 | `function automatic logic [DATA_W-1:0] coverage(input int ...` | Constant function, evaluated during elaboration to build the correction masks. |
| `rtl/alloc/enqueue.sv` | 299 | `default: consume = 1'b1;` | Unreachable. Receive never writes the fourth code of the two-bit entry kind. |
| `rtl/alloc/enqueue.sv` | 357 | `stale_left <= stale_kept - 10'd1;` | A head entry taken while entries written before a loss of lock are still counted. No CI scenario took one in the release run, and why the losses of the errors, relapse and clockstop scenarios do not reach it was not traced. No other test reaches the line. |
| `rtl/alloc/enqueue.sv` | 696 | `default: mode <= MODE_RUN;` | Unreachable default of the enqueue mode. |
| `rtl/alloc/enqueue_recip.sv` | 45 to 58 | `busy      <= 1'b1;` | The start and the steps of a division after QUANTUM_BYTES changes. Every scenario keeps the reset value. |
| `rtl/alloc/grant_pipe.sv` | 301 to 303 | `default: begin` | Unreachable default of the scan state. |
| `rtl/alloc/llid_stats.sv` | 106 | `default: ;` | A statistics read of counter numbers 8 to 15, which are not defined and read as zero. No scenario selects them. |
| `rtl/alloc/profile_table.sv` | 67 to 73 | `function automatic void backdoor_write(input logic [PROFI...` | Simulation-only write of a whole profile, called by the grant unit suite, not by the top-level testbench. |
| `rtl/alloc/scheduler.sv` | 466 to 470 | `if (pending_en) begin` | A host weight or index write held for one cycle because a landing took the weight table's port in its cycle. The CI scenarios' host writes did not meet a landing in the release run, and no other test reaches the line. |
| `rtl/alloc/scheduler.sv` | 480 to 481 | `end else if (landing_en && host_en) begin` | The same collision of a host write with a landing, which sets the held write; not reached for the reason above. |
| `rtl/alloc/scrub.sv` | 82 to 84 | `function automatic void backdoor_aim_node(input logic [NO...` | Simulation-only aiming of the store walk, called by the scrub unit suite. The top-level testbench aims only the LLID walk. |
| `rtl/alloc/scrub.sv` | 232 to 234 | `deq_req  <= 1'b1;` | A repeated scrub offer after its own read corrected the shadow word. The ecc scenario plants shadow errors only in LLIDs with traffic, so a grant offer corrects each before the scrub comes by. |
| `rtl/common/tdp_ram.sv` | 42 to 48 | `function automatic void backdoor_flip(input logic [$clog2...` | Simulation-only error injection. The link column, the only user of this RAM, takes its planted errors through flip_link_bit of the descriptor store, which writes the memory directly. |
| `rtl/ctrl/ctrl_block.sv` | 164 to 165 | `REG_ALARM_MASK:    global_rdata = {27'd0, alarm_mask};` | Reads of ALARM_MASK and TIME, which no scenario makes. |
| `rtl/ctrl/ctrl_block.sv` | 220 to 221 | `resp_error <= 1'b1;` | Error answers to a command taken during a control reset, to an unmapped address or to a slice that times out. No scenario makes such an access. |
| `rtl/ctrl/ctrl_block.sv` | 235 | `resp_ack_tgl <= cmd_seen;` | An answer still owed in the idle state after a control reset, which no scenario leaves. |
| `rtl/ctrl/ctrl_block.sv` | 248 to 251 | `end else begin` | An access to an address that no register decodes, which no scenario makes. |
| `rtl/ctrl/ctrl_block.sv` | 257 to 260 | `if (alloc_rst_sync \|\| wait_count == SLICE_TIMEOUT) begin` | A slice access that meets an allocator reset or times out before the slice takes it. The resets scenario's access lands after the release. |
| `rtl/ctrl/ctrl_block.sv` | 284 to 286 | `resp_error <= 1'b1;` | Error answers to a command taken during a control reset, to an unmapped address or to a slice that times out. No scenario makes such an access. |
| `rtl/ctrl/ctrl_block.sv` | 306 | `default: bus_state <= BUS_IDLE;` | Unreachable default of the bus state. |
| `rtl/ctrl/error_log.sv` | 63 | `if (clear_overflow)                           overflow <=...` | Clearing the error log's overflow count, which no scenario does. |
| `rtl/ctrl/qspi_target.sv` | 121 to 122 | `out_shift <= {status_byte, 32'd0};` | The status opcode, which the testbench host never sends. |
| `rtl/ctrl/qspi_target.sv` | 159 to 160 | `end else begin` | A command completing while the previous one is still in flight. The testbench host waits for each answer. |
| `rtl/ctrl/qspi_target.sv` | 167 to 168 | `busy_drop  <= 1'b0;` | The status opcode, which the testbench host never sends. |
| `rtl/ctrl/slice_regs.sv` | 190 to 193 | `REG_QUANTUM_BYTES:  if (quantum_legal) cfg.quantum_bytes ...` | Writes of QUANTUM_BYTES, FRAME_OVERHEAD, PAYLOAD_QUANTA and COMMIT_LEAD. Every scenario runs on the reset values, which are the values of the MAC interface specification. |
| `rtl/ctrl/slice_regs.sv` | 196 | `REG_SCRUB_CONTROL:  scrub_enable       <= slice_wdata[0];` | A write of SCRUB_CONTROL. No scenario turns the scrub off. |
| `rtl/ctrl/slice_regs.sv` | 423 | `stat_again <= 1'b1;` | A STAT_SELECT write while the previous statistics read is still outstanding. A QSPI write takes several hundred nanoseconds, and a statistics read normally ends within a few allocator cycles, so no scenario's host overtakes it. |
| `rtl/ctrl/slice_regs.sv` | 432 to 433 | `stat_rd_req <= 1'b1;` | The repeated read after a STAT_SELECT write that overtook an outstanding read, for the reason given for stat_again. |
| `rtl/ctrl/slice_regs.sv` | 552 to 555 | `REG_QUANTUM_BYTES:     read_value = {25'd0, cfg.quantum_b...` | Reads of QUANTUM_BYTES, FRAME_OVERHEAD, PAYLOAD_QUANTA and COMMIT_LEAD, which no scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 564 | `REG_ECC_UNCORRECTABLE: read_value = {16'd0, ecc_uncorrect...` | A read of ECC_UNCORRECTABLE, which no scenario makes. The ecc scenario judges uncorrectable words by their flush notices and ALARM_STATUS. |
| `rtl/ctrl/slice_regs.sv` | 567 | `REG_SCRUB_CONTROL:     read_value = {31'd0, scrub_enable};` | A read of SCRUB_CONTROL, which no scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 569 to 570 | `REG_SCRUB_CORRECTED:   read_value = {16'd0, scrub_correct...` | Reads of SCRUB_CORRECTED and SCRUB_UNCORRECTABLE, which no scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 734 | `default: event_state <= EVENT_IDLE;` | Unreachable default of the event state. |
| `rtl/link/link_rx.sv` | 141 to 145 | `function automatic logic [39:0] crc_mask(input logic [3:0...` | Constant function, evaluated during elaboration to build the CRC masks. |
| `rtl/link/link_tx.sv` | 20 to 24 | `function automatic logic [39:0] crc_mask(input logic [2:0...` | Constant function, evaluated during elaboration to build the CRC masks. |
| `rtl/top/clock_restart.sv` | 100 to 102 | `step       <= STEP_STOP;` | A clock that drops out again during its own restart sequence, which no scenario makes. |
