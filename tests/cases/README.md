# Test cases

This folder holds the test inputs that the project writes itself. Inputs taken from elsewhere go in `tests/fixtures/`.

## Model traces

Each counterexample found by the Murphi models in `model/` is kept here as a trace named `model_<name>.txt`, so a unit testbench can replay it against the RTL. The run record of the model checks describes the models, their sizes and what each trace found.

A trace is plain text with one item per line. Blank lines and everything after `#` are ignored, and all numbers are decimal. The header comes first:

| Line | Meaning |
|---|---|
| `model handoff` or `model grant_pipe` | The model that produced the trace. It fixes the meaning of the events below. |
| `size nodes=N llids=L depth=D` | Pool size, number of LLIDs and longest queue of that run. Other limits of the run (such as `returns`) may follow. |
| `found <text>` | The fault the model reported on the protocol as it stood then |
| `expect <check> ...` | The checks that a replay on the current protocol must pass, listed below |

The `expect` line may come anywhere, and is normally the last line.

### Hand-off events

A `model handoff` trace lists protocol steps in the order they happened. Every step completes before the next one starts.

| Event | Step |
|---|---|
| `arrive llid=L node=N` | Enqueue takes a descriptor for L into free node N. If L was idle, a JOIN follows. |
| `shadow llid=L cnt=C` | The shadow-table write that gives L the enqueue count C reaches the grant pipeline |
| `join llid=L` | The JOIN of L is appended to the scheduler ring |
| `rejoin llid=L` | The REJOIN of L is appended to the ring |
| `offer llid=L grants=G` | L is offered and grants G descriptors (0, 1 or 2) |
| `chase llid=L node=N` | The chase engine reads node N for L |
| `drain llid=L cnt=C` | Enqueue takes the DRAIN of L carrying the dequeue count C |
| `scrub_read node=N column=desc` | The scrub reads the descriptor word of node N (`column=link` for the link word) |
| `scrub_write node=N` | The corrected word of node N is handed to enqueue for write-back |
| `link_loss` | The link loses lock and the slice starts its flush |
| `pool_reset` | The flush scan ends and the pool is reset |
| `stop_traffic` | No further descriptor, scrub read or link loss arrives |

Node numbers name the node that the model allocated. The hardware picks its own nodes, so you match them by order of allocation. After a fix, an allocation in a trace can name a node that is no longer free. The replay then takes any free node.

### Grant pipeline cycles

A `model grant_pipe` trace has one line per `alloc_clk` cycle, after reset with all tables empty:

```
cycle arrive=L scrub=L open0=B open1=B port_b=B spent=B
```

| Field | Input in that cycle |
|---|---|
| `arrive` | Enqueue takes a descriptor for LLID L, or `none` |
| `scrub` | A scrub no-grant offer for L takes S0 in place of the scheduler's offer, or `none` |
| `open0`, `open1` | Channel 0 or 1 may grant (1) or not (0). The flag stands for the window, the deficit, the record stall and side-alive together. |
| `port_b` | Store port B is granted to the chase engine (1) or taken by another user (0) |
| `spent` | The deficit of the LLID in S2 is spent after its grants (1), so it moves to the ring tail |

The scheduler, the pipeline and enqueue's choice of node follow from these inputs. A `stop_traffic` line means that every later cycle has no arrival and no scrub offer.

### Checks

After `stop_traffic`, the replay keeps both channels open and port B granted until the pool is free again.

| Check | Passes when |
|---|---|
| `free_count` | The free count (free list plus parked nodes) plus the queued count equals the pool size after every step |
| `order` | Each descriptor of an LLID is granted exactly once and in arrival order, with channel 0 ahead of channel 1 in one cycle |
| `data` | Every descriptor read back or granted equals the one written to its node |
| `ownership` | No node is freed twice, and no node is reused while it holds a queued descriptor or a link still to be read |
| `drain` | After `stop_traffic` every queue empties and every node returns to the free list, with no message left in flight |
| `fresh_entry` | S2 never decides on a dequeue-table entry that misses a write-back to that LLID |
| `return_space` | The return buffer never overflows |
