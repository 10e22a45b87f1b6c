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

## Replay against the RTL

The unit suite in `tb/unit/replay` replays every model trace against a whole port slice, so the fix for each counterexample is shown on the hardware. You run it with `tb/unit/replay/run.sh`, and `make unit` runs it with the other suites. `tb/unit/replay/trace.py` reads a trace, rejects any line that does not match the tables above, and writes the numeric command list that the testbench reads. Build output goes to `build/replay` (`REPLAY_BUILD` overrides it).

The testbench drives the slice at the descriptor FIFO's read side and holds the receive lock itself. Every other part of the allocator runs as built: enqueue and its tables, the store and free list, the scheduler, the grant pipeline with its chase, the packers and the record path. The harness steers only what a trace names.

| Input | Hand-off trace | Pipeline trace |
|---|---|---|
| Descriptors | One per `arrive` step, taken when enqueue writes its node | One per `arrive` cycle |
| JOIN and REJOIN | Held in enqueue's join queue until their step | Left to the RTL |
| Offers | Only at an `offer` step, for the named LLID | Left to the scheduler |
| Channels | Open only for the stepped offer, as many as its `grants` | `open0` and `open1` of the line |
| Store port B for the chase | Closed, and opened at a `chase` step for the named node only | `port_b` of the line |
| Scrub | `scrub_read` plants a correctable error in a check bit and reads the node, and the write-back waits for `scrub_write` | `scrub` offers take S0, with the scheduler held the cycle before |
| Link loss | `link_loss` drops the lock, and the lock returns with a resync entry after `stop_traffic` | Not used |
| Deficit and rotation | Left to the RTL, so `spent` is not steered | Left to the RTL |

Each descriptor gets its own quanta, so a grant shows which descriptor it carries. Counts in `shadow` and `drain` steps are taken relative to the descriptors of that LLID granted so far, as the models rebase them. A node named before its first allocation (a scrub read of a free node) is predicted from the order of allocation after reset, and the replay fails if the slice then hands out another node.

A pipeline trace cannot line up cycle for cycle with the slice, because a descriptor reaches the S2 of its join offer five cycles later than in the model. The controls of a line are therefore applied a fixed delay after its arrivals, and the suite replays each pipeline trace at delays of 3 to 7 cycles. A delay of 5 puts the S2 of each join offer on the line that the model gives it.

The checks of the `expect` line decide the verdict, and the others are reported as notes. A step that cannot be followed (an offer that grants a different count, a chase that never reads the named node) fails the replay.

| Check | How the testbench checks it |
|---|---|
| `free_count` | The slice's free count plus queued count equals 4,096 in every cycle. Where no arrival is inside enqueue and the last dequeue write-back is two cycles old, the free count plus the enqueue counts less the dequeue counts of the tables also equals 4,096. |
| `order` | Every grant carries the quanta of the next descriptor of its LLID, channel 0 first. A flush must count every descriptor still queued as a drop. |
| `data` | Every chase read returns the descriptor and link last written to its node, and in every cycle the store holds them for every node in use |
| `ownership` | A node is handed out only when free, freed only once and only after its descriptor is granted, and the tail of a busy LLID is freed only by enqueue |
| `drain` | After `stop_traffic` the slice empties within 20,000 cycles, with every node free and nothing left on the ring or in the chase |
| `fresh_entry` | The entry that S2 decides on equals the latest write-back to its LLID |
| `return_space` | No read context holds more than its four entries |

Each check is also run once against a fault that the testbench plants, and the suite fails unless the check catches it.

| Planted fault | Trace | Caught by |
|---|---|---|
| S2 bypass of the S3 write-back removed | `model_early_free_reuse` | `fresh_entry` |
| JOIN carries the wrong quanta | `model_free_count_tail` | `order` |
| A stored descriptor bit flipped | `model_free_count_tail` | `data` |
| A queued node freed between two edges | `model_free_count_tail` | `ownership` |
| The free count probe one low between two edges | `model_free_count_tail` | `free_count` |
| Port B never granted after `stop_traffic` | `model_early_free_reuse` | `drain` |
| A read context one entry over its depth between two edges | `model_free_count_tail` | `return_space` |
| The store's scrub watch held armed | `model_scrub_link_clobber` and a link race | `data` |

The suite also races a scrub rewrite of each table against that table's own writer. The scrub reads a word that carries a correctable error in a check bit, and the writer updates the same word at one of ten offsets, from six cycles before the scrub read to three cycles after it. The sweep puts the writer before the read, on it, between the read and the rewrite, on the rewrite and after it. Every check runs, and at the end the table word must hold the writer's update.

| Race | Scrub path | Writer |
|---|---|---|
| `store_link` | store read on port B, write-back on port A | enqueue linking the next descriptor into the node |
| `store_desc` | store read on port B, write-back on port A | enqueue allocating and writing the node |
| `shadow` | no-grant offer, corrected word written back in S3 | enqueue's shadow write |
| `enqueue` | enqueue's own read-modify-write | an arrival for the LLID |
| `dequeue` | no-grant offer | offers that grant |

You can run one race with `+race=<name> +offset=<cycles>` on the built testbench.
