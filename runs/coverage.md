# Line coverage

This file is written by `flow/coverage_table.py` (run by `make coverage`) and should not be edited by hand. The reasons for missed blocks are kept in `flow/coverage_reasons.tsv`.

The top-level testbench was built with Verilator line coverage on commit 6bf5cb8 and run on 12 scenarios of the CI set on 2026-12-21. A line counts once it holds a coverage point that was reached. The target is 90 % of the lines of `rtl/`, and the check fails below it or when a missed block has no recorded reason. Branch and toggle coverage are not measured, the full-length runs are not included, and the simulation models in `sim/ecp5` are not counted.

Total: 2202 of 2374 lines, 92.8 % (met).

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/common/olt_pkg.sv` | 0 | 0 | no line points |
| `rtl/alloc/chan_time.sv` | 52 | 52 | 100.0 |
| `rtl/alloc/chase.sv` | 248 | 248 | 100.0 |
| `rtl/alloc/desc_store.sv` | 66 | 51 | 77.3 |
| `rtl/alloc/desc_store_fix.sv` | 12 | 0 | 0.0 |
| `rtl/alloc/enqueue.sv` | 165 | 155 | 93.9 |
| `rtl/alloc/enqueue_recip.sv` | 20 | 12 | 60.0 |
| `rtl/alloc/enqueue_table.sv` | 110 | 110 | 100.0 |
| `rtl/alloc/free_list.sv` | 78 | 72 | 92.3 |
| `rtl/alloc/grant_channel.sv` | 66 | 64 | 97.0 |
| `rtl/alloc/grant_fresh.sv` | 7 | 7 | 100.0 |
| `rtl/alloc/grant_pipe.sv` | 411 | 404 | 98.3 |
| `rtl/alloc/llid_stats.sv` | 41 | 30 | 73.2 |
| `rtl/alloc/llid_stats_counter.sv` | 78 | 72 | 92.3 |
| `rtl/alloc/packer.sv` | 48 | 48 | 100.0 |
| `rtl/alloc/record_merge.sv` | 60 | 60 | 100.0 |
| `rtl/alloc/scheduler.sv` | 100 | 100 | 100.0 |
| `rtl/alloc/scheduler_queue.sv` | 51 | 51 | 100.0 |
| `rtl/common/async_fifo.sv` | 87 | 87 | 100.0 |
| `rtl/common/reset_sync.sv` | 3 | 3 | 100.0 |
| `rtl/common/sdp_ram.sv` | 8 | 4 | 50.0 |
| `rtl/common/secded_dec.sv` | 19 | 12 | 63.2 |
| `rtl/common/secded_enc.sv` | 11 | 11 | 100.0 |
| `rtl/common/sync_bit.sv` | 3 | 3 | 100.0 |
| `rtl/common/tdp_ram.sv` | 12 | 8 | 66.7 |
| `rtl/ctrl/ctrl_block.sv` | 136 | 113 | 83.1 |
| `rtl/ctrl/error_log.sv` | 15 | 14 | 93.3 |
| `rtl/ctrl/qspi_target.sv` | 59 | 53 | 89.8 |
| `rtl/ctrl/slice_regs.sv` | 131 | 96 | 73.3 |
| `rtl/link/link_rx.sv` | 182 | 175 | 96.2 |
| `rtl/link/link_tx.sv` | 25 | 20 | 80.0 |
| `rtl/top/clock_restart.sv` | 42 | 39 | 92.9 |
| `rtl/top/clock_tree.sv` | 0 | 0 | no line points |
| `rtl/top/link_io.sv` | 0 | 0 | no line points |
| `rtl/top/olt_io.sv` | 0 | 0 | no line points |
| `rtl/top/olt_top.sv` | 1 | 1 | 100.0 |
| `rtl/top/port_slice.sv` | 27 | 27 | 100.0 |
| total | 2374 | 2202 | 92.8 |

These sources hold only continuous assignments, instances, types and constant functions, where Verilator places no line points: `rtl/common/olt_pkg.sv`, `rtl/top/clock_tree.sv`, `rtl/top/link_io.sv`, `rtl/top/olt_io.sv`.

## Missed blocks

| File | Lines | First line | Reason |
|---|---|---|---|
| `rtl/alloc/desc_store.sv` | 142 | `if (redo)            port_b_other = redo_addr;` | Port B re-reads a link after a corrected link-column word, and no top-level scenario plants a memory error. |
| `rtl/alloc/desc_store.sv` | 210 to 227 | `function automatic void flip_link_bit(input logic [NODE_W...` | Simulation-only error injection, called only by testbenches that plant memory errors. |
| `rtl/alloc/desc_store_fix.sv` | 15 to 30 | `function automatic int position_of(input int index);` | Constant function, evaluated during elaboration to build the correction masks. |
| `rtl/alloc/enqueue.sv` | 180 to 181 | `end else if (pool_empty) begin` | Drop on an empty pool. No scenario of the CI set comes near the 4,096 nodes. |
| `rtl/alloc/enqueue.sv` | 195 to 198 | `RXE_DESC: drop_desc = notice_free;` | No descriptor or loss entry reaches the head of the receive FIFO between a flush's start and its resync marker in any scenario. |
| `rtl/alloc/enqueue.sv` | 201 | `default:    consume = 1'b1;` | Unreachable. Receive never writes the fourth code of the two-bit entry kind. |
| `rtl/alloc/enqueue.sv` | 455 to 456 | `if (link_fall) begin` | A second link fall while a flush is still running, which no scenario makes. |
| `rtl/alloc/enqueue.sv` | 472 | `default: mode <= MODE_RUN;` | Unreachable default of the enqueue mode. |
| `rtl/alloc/enqueue_recip.sv` | 51 to 58 | `end else begin` | Division steps after QUANTUM_BYTES changes. Every scenario keeps the reset value. |
| `rtl/alloc/free_list.sv` | 137 to 142 | `if (port_b_hold) begin` | Port B held for a re-read after a corrected link word, and no top-level scenario plants a memory error. |
| `rtl/alloc/grant_channel.sv` | 126 to 127 | `distance_next = QNT_W'(left_2);` | Needs a remainder more than one codeword payload (228 quanta) below zero, and the longest frame is 190 quanta. |
| `rtl/alloc/grant_pipe.sv` | 185 | `default: state <= RUN;` | Unreachable default of the scan state. |
| `rtl/alloc/grant_pipe.sv` | 425 | `if (weight == '0)             weight_clamped = DEFICIT_W'...` | A weight of zero, which no scenario writes. |
| `rtl/alloc/grant_pipe.sv` | 820 to 821 | `if (event_seen)` | An uncorrectable dequeue-table or shadow word, and no top-level scenario plants a memory error. |
| `rtl/alloc/grant_pipe.sv` | 916 to 918 | `s3_entry    <= event_entry;` | An uncorrectable dequeue-table or shadow word, and no top-level scenario plants a memory error. |
| `rtl/alloc/llid_stats.sv` | 68 to 70 | `COUNT_GRANTED:  needed = 4'b0010;` | Per-LLID statistics reads, which no top-level scenario makes. |
| `rtl/alloc/llid_stats.sv` | 80 | `if (rd_req) pending <= 1'b1;` | Per-LLID statistics reads, which no top-level scenario makes. |
| `rtl/alloc/llid_stats.sv` | 85 to 86 | `pending_counter <= rd_counter;` | Per-LLID statistics reads, which no top-level scenario makes. |
| `rtl/alloc/llid_stats.sv` | 119 to 123 | `case (launched_counter[READ_LATENCY-1])` | Per-LLID statistics reads, which no top-level scenario makes. |
| `rtl/alloc/llid_stats_counter.sv` | 67 to 72 | `if (read_valid) begin` | Per-LLID statistics reads, which no top-level scenario makes. |
| `rtl/common/sdp_ram.sv` | 30 to 36 | `function automatic void backdoor_flip(input logic [$clog2...` | Simulation-only error injection, called only by testbenches that plant memory errors. |
| `rtl/common/secded_dec.sv` | 28 to 35 | `function automatic int data_position(input int index);` | Constant function, evaluated during elaboration to build the syndrome table. |
| `rtl/common/tdp_ram.sv` | 42 to 48 | `function automatic void backdoor_flip(input logic [$clog2...` | Simulation-only error injection, called only by testbenches that plant memory errors. |
| `rtl/ctrl/ctrl_block.sv` | 161 to 164 | `REG_ALARM_STATUS:  global_rdata = {26'd0, !pll_lock_sync,...` | Reads of ALARM_STATUS, ALARM_MASK, TIME and ERRLOG_STATUS, which no scenario makes. |
| `rtl/ctrl/ctrl_block.sv` | 166 | `REG_ERRLOG_TIME:   global_rdata = log_head_time;` | A read of ERRLOG_TIME, which no scenario makes. |
| `rtl/ctrl/ctrl_block.sv` | 216 to 217 | `resp_error <= 1'b1;` | Error answers to a command taken during a control reset, to an unmapped address or to a slice that times out. No scenario makes such an access. |
| `rtl/ctrl/ctrl_block.sv` | 231 | `resp_ack_tgl <= cmd_seen;` | An answer still owed in the idle state after a control reset, which no scenario leaves. |
| `rtl/ctrl/ctrl_block.sv` | 244 to 247 | `end else begin` | An access to an address that no register decodes, which no scenario makes. |
| `rtl/ctrl/ctrl_block.sv` | 253 to 256 | `if (alloc_rst_sync \|\| wait_count == SLICE_TIMEOUT) begin` | A slice access that meets an allocator reset or times out before the slice takes it. The resets scenario's access lands after the release. |
| `rtl/ctrl/ctrl_block.sv` | 280 to 282 | `resp_error <= 1'b1;` | Error answers to a command taken during a control reset, to an unmapped address or to a slice that times out. No scenario makes such an access. |
| `rtl/ctrl/ctrl_block.sv` | 302 | `default: bus_state <= BUS_IDLE;` | Unreachable default of the bus state. |
| `rtl/ctrl/ctrl_block.sv` | 320 to 321 | `if (ecc_event) begin` | An uncorrectable ECC event, and no top-level scenario plants a memory error. |
| `rtl/ctrl/ctrl_block.sv` | 323 | `ecc_latched <= 1'b0;` | Clearing the latched ECC alarm, which is never raised. |
| `rtl/ctrl/error_log.sv` | 60 | `if (clear_overflow)                           overflow <=...` | Clearing the error log's overflow count, which no scenario does. |
| `rtl/ctrl/qspi_target.sv` | 121 to 122 | `out_shift <= {status_byte, 32'd0};` | The status opcode, which the testbench host never sends. |
| `rtl/ctrl/qspi_target.sv` | 159 to 160 | `end else begin` | A command completing while the previous one is still in flight. The testbench host waits for each answer. |
| `rtl/ctrl/qspi_target.sv` | 167 to 168 | `busy_drop  <= 1'b0;` | The status opcode, which the testbench host never sends. |
| `rtl/ctrl/slice_regs.sv` | 124 to 128 | `REG_PORT_ENABLE:    cfg.enable         <= slice_wdata[0];` | Writes of PORT_ENABLE, QUANTUM_BYTES, FRAME_OVERHEAD, PAYLOAD_QUANTA and COMMIT_LEAD. Every scenario runs on the reset values. |
| `rtl/ctrl/slice_regs.sv` | 130 | `REG_RT_STEP:        rt_step            <= slice_wdata[RT_...` | A write of RT_STEP, which no scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 173 to 180 | `stat_rd_llid    <= slice_wdata[LLID_W-1:0];` | Per-LLID statistics reads, which no top-level scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 185 to 191 | `if (stat_again \|\| stat_select_write) begin` | Per-LLID statistics reads, which no top-level scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 249 | `ecc_corrected_count <= ecc_corrected_count + 16'd1;` | A corrected ECC word, and no top-level scenario plants a memory error. |
| `rtl/ctrl/slice_regs.sv` | 252 | `ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;` | An uncorrectable ECC word, and no top-level scenario plants a memory error. |
| `rtl/ctrl/slice_regs.sv` | 263 to 267 | `REG_PORT_ENABLE:       read_value = {31'd0, cfg.enable};` | Reads of PORT_ENABLE, QUANTUM_BYTES, FRAME_OVERHEAD, PAYLOAD_QUANTA and COMMIT_LEAD, which no scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 269 to 272 | `REG_RT_STEP:           read_value = {14'd0, rt_step};` | Reads of RT_STEP, STAT_SELECT, STAT_VALUE and LINK_STATUS, which no scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 275 to 276 | `REG_ECC_CORRECTED:     read_value = {16'd0, ecc_corrected...` | Reads of the two ECC counts, which no scenario makes. |
| `rtl/ctrl/slice_regs.sv` | 345 | `default: event_state <= EVENT_IDLE;` | Unreachable default of the event state. |
| `rtl/link/link_rx.sv` | 155 to 159 | `function automatic logic [39:0] crc_mask(input logic [3:0...` | Constant function, evaluated during elaboration to build the CRC masks. |
| `rtl/link/link_rx.sv` | 310 to 311 | `if (check_bad) begin` | A CRC failure within the confirmation blocks right after alignment, which no scenario produces. |
| `rtl/link/link_tx.sv` | 19 to 23 | `function automatic logic [39:0] crc_mask(input logic [2:0...` | Constant function, evaluated during elaboration to build the CRC masks. |
| `rtl/top/clock_restart.sv` | 91 to 93 | `step       <= STEP_STOP;` | A clock that drops out again during its own restart sequence, which no scenario makes. |
