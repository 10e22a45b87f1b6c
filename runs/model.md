# Model checks of the hand-off and the grant pipeline

Two Murphi models check the protocol between enqueue and the grant pipeline before its RTL is written. `model/handoff.m` is a message model. Every protocol step is atomic, and a message that its receiver does not expect is an error. `model/grant_pipe.m` models the grant pipeline cycle by cycle, with the dequeue table, shadow table, scheduler ring, chase engine and return buffer. The same file, with its constant `SHAPING` set, also models the parked outcome of the field upgrade's per-LLID shaping. That run is called grant_park and is described in its own section below. With its constant `LAST` set, it models the scheduler's offers of the last LLID of the current round in every cycle, in the run grant_last. All run under Rumur v2025.02.02 and are compiled with `cc -O2 -mcx16` (Debian gcc 12.4).

You run them with `make model`, which calls `model/run.sh`. The script first checks every trace in `tests/cases/model_*.txt` against the line format given in the README of `tests/cases`, with the same reader that the RTL replay uses (`tb/unit/replay/trace.py`). It then generates and compiles each verifier and fails if rumur or cc is missing, if a verifier reports an error, a deadlock or a cover that was never hit, or if a model runs past 300 s. `model/run.sh --liveness` adds the property that every queue drains once traffic stops. That run takes about four minutes a model, so it is kept out of `make model`. For grant_park it takes 3 nodes and drops two covers that need 4, the return buffer stall and a burst that starts at the known next node. At 4 nodes the run of d5941ce explored its 890,910 states and then proved 901 of 445,451 liveness constraints in 80 s, a pace that would take hours. You can name single model files as arguments, and `grant_park` for the shaped run, which the script writes to `build/model/grant_park.m` from `model/grant_pipe.m` by setting `SHAPING` to 1 and `SCRUB` to 0, and `grant_last`, which it writes by setting `LAST` to 1 and `SCRUB` to 0. The script fails if a constant is missing. `MODEL_TIME_LIMIT` and `MODEL_BUILD` override the time limit and the output folder (`build/model` by default), and `MODEL_THREADS` sets the verifier's thread count (all of the machine's threads by default).

## Models

| Model | Contents | Size |
|---|---|---|
| handoff | Enqueue table, shadow writes, in-order JOIN/REJOIN channel (enqueue to scheduler) and DRAIN channel (grant to enqueue), dequeue table with cache and return buffer, chase reads with trusted and untrusted links, frees by both sides, link-loss flush and pool reset, scrub read and write-back of one store word | 2 LLIDs, 5 nodes, queues of 0 to 4, look-ahead 3, 4 and 2 channel slots |
| grant_pipe | Scheduler ring with the three-entry offer rule, S0 to S3 with outcomes three cycles after the offer, both channel decisions, dequeue and shadow tables, chase engine reading one node a cycle along the links, read pipeline, return buffer, enqueue arrivals and drains, scrub no-grant offers | 2 LLIDs, 4 nodes, queues of 0 to 4, look-ahead 3, 3 return entries |
| grant_park | grant_pipe without the scrub offers, with the parked bit, the parked outcome, a calendar of parked LLIDs, releases at the ring tail and a flush with LLIDs parked | as grant_pipe, with no chase read from a parking offer and releases only after a parked LLID's reads have landed |
| grant_last | grant_pipe without the scrub offers, where the scheduler may also offer the LLID of the latest offer in flight again while the other LLID is on the ring | as grant_pipe |

The models check these properties:

| Property | Check |
|---|---|
| Ownership | A node is free, parked or holds exactly one queued descriptor. No node is freed twice, and a granted or chased node must hold the descriptor the queue expects. |
| Data | Every descriptor read back equals the one written to its node. The cycle model also checks that a trusted link is never read in the cycle it is written. |
| Order | Every LLID is granted in arrival order, once per descriptor, channel 0 ahead of channel 1 within a cycle |
| Count | Free nodes plus parked nodes plus queued descriptors equal the pool size after every step |
| Progress | Each busy LLID has exactly one thing that moves it on (its ring entry, or a JOIN, REJOIN or DRAIN in flight). In the cycle model a drained outcome waiting in S3 stands in for the DRAIN. Once traffic stops, the state drains without a deadlock. |

A `stop_traffic` rule turns off arrivals, scrubs and link loss. The protocol must then reach an empty pool, and only there does `resume_traffic` restart the traffic. Without it, the always-enabled outside events would hide a stuck protocol from Rumur's deadlock check. Covers in both models show that every path named in the results was taken at least once, and an unhit cover fails the run.

## Results

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| handoff | 3,177,794 | 20,843,108 | 36 to 68 s | no error, 14 covers hit |
| grant_pipe | 1,168,954 | 16,066,914 | 36 to 85 s | no error, 14 covers hit |
| handoff with `--liveness` | 3,177,794 | 20,843,108 | 225 s | no error |
| grant_pipe with `--liveness` | 1,168,954 | 16,066,914 | 242 s | no error |

Times were taken on 15 threads while other jobs shared the machine. The final `make model` run reported these lines:

```
model: traces pass
model: handoff: pass, 3177794 states in 36 s
model: grant_pipe: pass, 1168954 states in 37 s
model: 3 passed, 0 failed
```

The first versions were far too large. The handoff model passed 51 million states without finishing, and the grant pipeline passed 8.9 million. Three steps brought them inside the limit. Nodes became scalarsets, and a cancelled scrub write-back is dropped at once. Every sequence number of an LLID is shifted after each step so that its dequeue count is zero, which is sound because the protocol only compares counts and takes their differences. Inputs that cannot change the next state (channel flags without an offer in S2, port B without a burst) are fixed to one value. The freed time then went into larger sizes.

| Step | handoff | grant_pipe |
|---|---|---|
| First complete model | over 51.3 M states at 300 s | over 5.3 M states at 289 s |
| Scalarsets, input pruning | 5.58 M states in 54 s, without the drain check | over 8.9 M states at 296 s |
| Drain check through `stop_traffic` | 11.15 M states in 152 s | |
| Sequence numbers rebased | 0.45 M states in 9 s | 0.95 M states in 70 s |
| Final sizes | 3.18 M states in 36 s | 1.17 M states in 37 s |

With the shaped run added, at commit d7c9c15, `MODEL_THREADS=4 make model` and `MODEL_THREADS=4 model/run.sh --liveness grant_park` give the figures below. The machine's load was between 11 and 28 on its 15 cores during these runs, so the times are long and vary by a third from run to run. grant_pipe keeps exactly its states and rules fired with `SHAPING` at 0. Both pipeline runs list 28 covers. A run that leaves out the scrub or the shaped outcome hits those covers once at reset, so grant_pipe has 14 real covers and grant_park 27.

| Run | States | Rules fired | Time on 4 threads | Result |
|---|---|---|---|---|
| handoff | 3,177,794 | 20,843,108 | 104 s | no error, 14 covers hit |
| grant_pipe | 1,168,954 | 16,066,914 | 139 s | no error, 14 covers hit |
| grant_park | 890,910 | 12,099,264 | 150 s | no error, 27 covers hit |
| grant_park with `--liveness`, 3 nodes | 115,336 | 1,246,998 | 90 s | no error |
| grant_park with `--liveness`, 4 nodes (d5941ce) | 890,910 | | stopped at 436 s | 901 of 445,451 liveness constraints proved |

```
model: traces pass
model: handoff: pass, 3177794 states in 104 s
model: grant_pipe: pass, 1168954 states in 139 s
model: grant_park: pass, 890910 states in 150 s
model: 4 passed, 0 failed
```

The shaped inputs cost the unshaped run about a fifth more processor time for the same states. The first version (d5941ce) gave the bucket and the release a boolean and an LLID choice in every run, so the unshaped run evaluated six times as many rule instances. It took 280 s on 4 threads where 8eda391, with ranges that hold one value without shaping, took 218 s, both in `make model` runs at a load of about 20. Hitting the covers of the left-out parts once at reset (d7c9c15) changed nothing measurable. The times below are user time on 4 threads, each pair run back to back.

| Commit | grant_pipe user time | Run with it |
|---|---|---|
| f28cbc9, before the shaped outcome | 7 min 48 s | 8eda391, 9 min 17 s |
| f28cbc9, before the shaped outcome | 7 min 55 s | d7c9c15, 9 min 14 s |

The parking rule of 7ad51fd changed only grant_park (section Size and time below). `MODEL_THREADS=4 make model` on that commit and `MODEL_THREADS=4 model/run.sh --liveness grant_park` on df1f7f2, which only drops a second cover from the 3-node run, gave these figures at a load of 9 to 12. grant_pipe keeps exactly its states and rules fired. Both pipeline runs now list 30 covers, and grant_park has 29 real ones.

| Run | States | Rules fired | Time on 4 threads | Result |
|---|---|---|---|---|
| handoff | 3,177,794 | 20,843,108 | 103 s | no error, 14 covers hit |
| grant_pipe | 1,168,954 | 16,066,914 | 150 s | no error, 14 covers hit |
| grant_park | 998,044 | 11,446,409 | 178 s | no error, 29 covers hit |
| grant_park with `--liveness`, 3 nodes | 52,544 | 467,108 | 41 s | no error, 28 covers listed |

```
model: traces pass
model: handoff: pass, 3177794 states in 103 s
model: grant_pipe: pass, 1168954 states in 150 s
model: grant_park: pass, 998044 states in 178 s
model: 4 passed, 0 failed
```

The limit of 300 s applies to each model's check. The whole `make model` took 7 min 49 s of wall time, 431 s of it in the three checks and the rest in rumur and cc, so it is not within five minutes as a whole on 4 threads. Nor was it at d7c9c15, whose three checks took 393 s. The default thread count of `model/run.sh` (all 15 of the machine's threads) was not run. Two threads were not tried. At a fifth more than the 304 s recorded below, grant_pipe would miss the limit there by more than before.

## Last LLID of a round

The scheduler offers the last LLID of the current round in every cycle, as it offers an LLID alone on the ring (*Specification*, Scheduler). Before, an LLID with a second one on the ring was never offered while an offer of it was in flight. The model has no rounds, so a choice `again` in every cycle stands for that LLID. With two LLIDs on the ring and an offer other than a scrub offer in S1 or S2, it offers the LLID of the latest such offer once more, whether or not that offer is still in flight, provided its ring entry is a plain one. Otherwise the three-entry rule chooses as before.

With the choice in every run, the runs were too large. On 4 threads, at a load of 7 to 10 on the machine's 15 cores, grant_pipe with it passed 1.63 M states at 249 s and was stopped by the limit of 300 s, against 1,541,906 states in 125 s without it. grant_park with it had passed 0.82 M states at 182 s, against 1,219,760 states in 160 s without it, when it was stopped by hand. The choice is therefore a constant `LAST` of its own, whose range holds one value when it is 0, so grant_pipe and grant_park keep their states and rule instances. The run grant_last sets it and leaves out the scrub offers. `MODEL_THREADS=4 model/run.sh grant_last` reported:

```
model: traces pass
model: grant_last: cover "last llid of the round offered every cycle beside another" hit 1506528 times
model: grant_last: pass, 303498 states in 49 s
model: 2 passed, 0 failed
```

`MODEL_THREADS=4 model/run.sh`, which `make model` calls, then took 8 min of wall time and reported these lines. grant_pipe and grant_park kept exactly their states.

```
model: traces pass
model: handoff: pass, 3177794 states in 92 s
model: grant_pipe: pass, 1541906 states in 144 s
model: grant_park: pass, 1219760 states in 170 s
model: grant_last: pass, 303498 states in 44 s
model: 5 passed, 0 failed
```

grant_last has no scrub offers and no shaped outcome, so a scrub offer or a park among these offers is checked only for an LLID alone on the ring. It does not model the rule that the last LLID keeps its slot when its spend starts the next round, which changes only the order of the ring, and like the other runs it has one chase limit of 3.

## What the models leave out

The handoff model has no timing. Any ring entry can be offered next, and an offer grants 0, 1 or 2 cached descriptors, so deficits, weights, windows and packers are outside it. The recycle FIFO, threaded free list and initialization counter are one set of free nodes, so the scrub hazard on free-list links is covered only by the rule that a free disarms the watch. ECC is not modelled, and a scrub write-back restores exactly the word it read. The flush scan is one step, and at most one scrub write-back is pending. The look-ahead of four descriptors is cut to three, because with queues this short a burst would otherwise always reach the tail and the `nxt` path would never run.

The grant pipeline model leaves out link loss and the store scrub, which the handoff model covers, and it has a flush only in the shaped run. Window, deficit, record stall and side-alive are folded into one open flag per channel, and a spent flag decides the rotation. Channel positions, codeword fills and packers are absent. The dequeue table in the model holds the value that S2 sees after the forwarding in decision 5, so the read path is checked as a rule, not bit by bit. Frees take effect in the S2 cycle rather than in S3, which only lets a node be reused one cycle sooner. Enqueue does one operation a cycle. The return buffer has 3 entries (8 in the design) so that its stall is reached, and a fifth node was tried and dropped because that run passed five minutes.

The grant pipeline model also leaves out two parts of the chase that the RTL has.

- Merge slots. In the RTL a context whose reads have all returned asks for a merge slot, a no-grant offer that the pipeline injects in a cycle without an offer. The model merges returned descriptors only at the LLID's next offer, so a merge slot next to an offer of the same LLID is not checked by the model.
- Read limits. The RTL limits each chase request by the LLID's state at write-back (the chase request limits table in the specification, section Chase): 4 descriptors for an LLID alone on the ring or with a deficit above its head's quanta, 2 for a spent LLID and 3 otherwise. The model uses one limit of 3 (its look-ahead), so the limits of 4 and 2 and the rule that a spent LLID keeps only what fits in its cache are not checked.

Both were left out because the model is already at the time limit. On the two threads that a build may use, the unchanged grant pipeline model took 304 s (1,168,954 states, no error, every cover hit), past the 300 s of `make model`, which stays inside the limit only on the machine's 15 threads. A merge slot adds an S0 choice in every cycle without an offer. The RTL replay covers part of the gap, because its traces run merge slots (counted in each replay's covers) under the `fresh_entry` and `order` checks.

Neither model checks livelock in `make model`. Only the `--liveness` run does that.

## Parked outcome

The grant_park run checks the parked outcome of per-LLID shaping on the grant pipeline model before its RTL is written. It adds the parked bit to the dequeue entry, the parked outcome, an eligibility calendar and a release engine. The bucket is not modelled. At every offer that could park, the model picks whether the bucket is above zero after the offer, and the release engine may release any LLID in the calendar in any cycle after its park. The calendar is a set of parked LLIDs, because with two LLIDs its slots and links add nothing that a set does not.

An offer parks its LLID when descriptors remain and the bucket is not above zero after the offer. The write-back sets the parked bit and leaves the active bit set. The scheduler takes the LLID off the ring when the outcome leaves S3, and the calendar takes it in the same cycle. Offers already in flight for it (an LLID alone on the ring is offered every cycle) find the bit, grant nothing and report no outcome. Enqueue keeps the LLID busy, so arrivals link into its queue and no JOIN is sent. A release puts the LLID at the ring tail with a release entry, whose offer clears the bit and then acts as a plain offer that can park the LLID again. Decisions 13 to 18 give the rules that the model needed.

The ring tail takes, in one cycle and in this order, a rotation, then a JOIN or REJOIN, then a release. Because the model may release in any cycle, a release that waits for a free cycle at the tail is covered too. With two LLIDs a rotation that meets a release is always that of an LLID alone on the ring, which does not move, so the order of a rotation and a release behind a third LLID is not checked.

A flush may start in any cycle in which an LLID has its parked bit set. It empties the ring, the calendar and the chase at once. The offers in flight then run out with both channels closed, while the scheduler and the calendar take no outcome and the release engine releases nothing. The scan follows, clears the tables and resets the pool. The model checks after the scan that no LLID is parked or in the calendar, and that traffic restarts from there.

The run adds these properties to those of grant_pipe:

| Property | Check |
|---|---|
| Ring and calendar | An LLID is on the ring at most once, in the calendar at most once, and never in both. A parked outcome for an LLID already in the calendar, and a release of an LLID on the ring, are errors. |
| No grant while parked | A grant of an LLID whose parked bit S2 sees set is an error. |
| Parked bit | A parked LLID is in the calendar, or its parked outcome is in S3, or its release entry is on the ring or in S1 or S2. An LLID in the calendar is active, parked and has queued descriptors. An idle LLID is never parked. |
| No chase context | No chase read starts for an LLID whose parked bit is set, from the offer that parks it or from the offers in flight behind it. Reads that earlier offers started go on, and the last of them lands in the return buffer by the fourth cycle after the parking offer's S2 cycle, plus the cycles in which its reads wait for port B, for return buffer space or behind the other LLID's burst. A parked LLID has at most 2 descriptors cached, read or in the return buffer, which is what the dequeue entry's cache holds. |
| Progress | A busy LLID is on the ring, in the calendar or draining. Once traffic stops, every parked LLID is released and granted and the pool empties without a deadlock. |

The look-ahead of the model is 3 (`HOLD` and `CHASE_LIMIT`), where the RTL has 4. The limit of 3 for a bucket above zero is therefore the model's own limit and never stops a read, and the limit of 4 for a bucket above the head's quanta cannot be expressed. Decision 17 gives the argument for the limit of 4. A parked LLID's returned descriptors stay in the model's return buffer until its release offer merges them, because the model has no merge slots. In the RTL a merge slot moves them into the cache, which has room for them because a parked LLID holds at most 2 (`PARK_HOLD`).

The bound of 4 cycles (`PARK_RETURN`) is the read part of the context bound in the specification (section Chase), counted in the model's own cycles. The model takes a chase request in the offer's S2 cycle and allocates no context, so the last request, from the offer in the cycle before the park, reads in the park's cycle and the two after it. That is one cycle earlier than the RTL's cycles 1 to 3. A read lands two cycles after it is made, as in the RTL, so the last read lands at cycle 4 where the RTL's lands at 5. The count behind the check (`park_age`) starts in the park's cycle and skips each cycle in which the parked LLID has a read due that waits for port B, for return buffer space or behind the other LLID's burst. Note that the testbench excuses every cycle in which a due read is not issued, while the model does not excuse a cycle in which the chase could have read for the LLID and did not.

### Size and time

Added to the grant pipeline model as it stands, the parked outcome passed 1.22 M states at 203 s on 4 threads with its queue still growing, so the shaped run leaves out the scrub no-grant offers (`SCRUB` 0), which the grant_pipe run keeps. A flush that could start from any state with a parked LLID, with the chase still reading and the pipeline free to run on after its last offer, more than doubled the run. Stopping the chase reads, scanning as soon as the last offer has left and starting a flush only while a park or a release was on its way saved little. Emptying the ring, the calendar and the chase when the flush starts, as the scheduler's RTL does with its ring, let the flush start from every state with a parked LLID again for 32 k more states.

The steps were runs of working versions of the model, generated with `rumur --threads 4`.

| Step | States | Time on 4 threads |
|---|---|---|
| grant_pipe with the parked outcome | over 1.22 M | over 203 s |
| Scrub offers left out | 859,202 | 162 s |
| Flush added, chase and pipeline running | 2,011,886 | 291 s |
| Chase stopped, scan at once, flush only with a park or release on its way | 1,805,436 | 280 s |
| Ring, calendar and chase emptied at the flush | 890,910 | 164 s |

When the parking offer stopped starting chase reads (7ad51fd), the run grew from 890,910 to 2,786,410 states. The old parking offer filled the cache before the wait, while a parked LLID now waits with 0, 1 or 2 descriptors cached and its reads partly landed, and the release engine could release it while its reads were still out. The count behind the bound of 4 cycles is state of its own and accounts for about three fifths of the growth, because without it the run had 1,741,104 states. The count was kept, because it is the check of the new rule.

The release was bounded instead. The release engine now releases a parked LLID only once its reads have landed (`releasable` in the model). In the RTL a release follows the due tick, which is formed in four registered steps after S3 (specification, section Calendar), and the release offer passes S0 and S1 before it reaches S2. The reads of a park that loses no cycle land by cycle 5 (section Chase), so only a release offer that meets reads delayed by lost cycles is left out.

| Step | States | Time |
|---|---|---|
| Parking offer without a chase read, with the bound | 2,786,410 | 506 s on 4 threads |
| The same without the count behind the bound | 1,741,104 | 647 s on 2 threads |
| Release only after the reads have landed | 998,044 | 334 s on 2 threads, 178 s on 4 |

The first row was `MODEL_THREADS=4 MODEL_TIME_LIMIT=1500 model/run.sh grant_park` on the working version before the release was bounded, and the second and third were copies of the derived `build/model/grant_park.m`, generated with `rumur --threads 2` and run side by side. The 178 s is the `make model` run of 7ad51fd above. The machine's load was between 9 and 19 during these runs.

### What the shaped run leaves out

The shaped run has no scrub no-grant offers, so a scrub or restamp offer of a parked LLID is not checked. The grant_pipe run keeps them. It has no bucket arithmetic, profiles, restamp sweep or calendar slots, and no profile change, which the plan lets release an LLID at once (the model's release of a parked LLID with its bucket still spent stands for that case). It keeps everything else that the grant pipeline model leaves out, merge slots and the limit of 4 among them.

A release offer that finds a parked LLID's reads still out, because they lost cycles to port B, to the return buffer or to the other LLID's burst, is not checked, because the release engine waits for the reads to land. Of the context bound of 18 cycles in the specification, the model checks only the reads and their landing. The merge request, the scheduler hold and the merge slot that free the context in the RTL are absent, so cycles 6 to 19 of that bound are left to the grant unit testbench.

### Planted faults

Each new check was seen to fail on a fault planted in a copy of `build/model/grant_park.m`:

| Planted fault | Reported |
|---|---|
| An offer in flight that finds the parked bit grants nothing but reports parked again, as in the plan before the parked bit | `llid on the ring or in the calendar twice` |
| An offer in flight ignores the parked bit | `outcome for an llid not on the ring` |
| An offer in flight grants its head but reports nothing | `parked llid granted` |
| The parking offer chases up to 3 descriptors | `parked llid holds no chase context` |
| The parked outcome leaves the ring without entering the calendar | `busy llid is on the ring, in the calendar or draining` |
| A release leaves the calendar but never reaches the ring | `busy llid is on the ring, in the calendar or draining` |
| The release offer keeps the parked bit | `parked llid is in the calendar or on its way back` |
| The release engine stops with the traffic | deadlock |
| The same, in the `--liveness` run with Rumur's deadlock check off | `liveness property "stopped traffic drains" violated` |
| The scan starts before the last write-back | `outcome for an llid not on the ring` |
| The flush leaves the calendar as it is | `idle llid is not parked` |
| The calendar takes a parked outcome during the flush | `idle llid is not parked` |

Each failed within 2 s and 3 k states at commit eb452b0, and the liveness fault after 138 s. The parking rule of 7ad51fd was checked the same way, on copies of its `build/model/grant_park.m` in `build/faults`, each built with `rumur --threads 4` and `cc -O2 -mcx16`:

| Planted fault | Reported | States |
|---|---|---|
| The parking offer chases up to 2 descriptors, the rule before 7ad51fd | `parked llid starts a chase read` | 35 |
| The same, with that check taken out | `parked llid reads past its bound` | 3,775 |
| The parking offer chases up to 3 descriptors, with that check taken out | `parked llid holds no chase context` | 67 |
| An offer in flight that finds the parked bit starts a chase read | `parked llid starts a chase read` | 89 |
| The chase engine holds a parked LLID's read while its read pipeline is busy | `parked llid reads past its bound` | 6,104 |

Each failed within 1 s. The second row shows that the old rule breaks the bound by itself, which matches the specification, where a parking offer that started reads would move the bound to 19 cycles. `model/run.sh --liveness` on df1f7f2 stopped with `cover "burst starts at the known next node" not found once` when that cover was deleted from a copy of `model/grant_pipe.m`. `model/run.sh` also stops with a message, before any verifier is built, when `SHAPING` or `SCRUB` is missing from `model/grant_pipe.m` or, for `--liveness`, either cover that the 3-node run drops is. The shaped run found no counterexample on the rules of decisions 13 to 18, so it adds no trace to `tests/cases`. The first fault is the case that the design review found before the parked bit was added (*Design review of the architecture plan*, Field upgrade review, U3), and the model reports it in six cycles. Descriptors arrive for one LLID, its JOIN offer parks it, and the offer behind it, made because the LLID was alone on the ring, reports parked a second time.

## Counterexamples

Each counterexample hit while the models were built is kept as a trace in `tests/cases/`.

| Trace | Model | Found | Fix |
|---|---|---|---|
| `model_free_count_tail.txt` | handoff | A drained tail stays allocated until enqueue accepts the DRAIN, so free plus queued fell to 3 of 4 after one grant | Decision 1 |
| `model_early_free_reuse.txt` | handoff | The chase freed a node when it read its link while the descriptor was still cached, and enqueue reused it for the other LLID | Decision 1 |
| `model_scrub_link_clobber.txt` | handoff | A scrub read a link word, the node was allocated and linked, and the write-back restored the old word, so the chase followed a stale link | Decision 2 |
| `model_flush_drain.txt` | handoff | A DRAIN sent just before link loss was never taken, so the pool reset waited forever | Decision 3 |
| `model_scrub_offer_collision.txt` | grant_pipe | A scrub offer for LLID 0 was written back in the cycle the next offer of LLID 0 read the table, and the offer between them was for LLID 1, so forwarding from S3 alone missed it | Decision 5 |
| `model_reoffer_collision.txt` | grant_pipe | With two LLIDs the scheduler offered LLID 0 again in the cycle its outcome left S3, and that read missed the write-back | Decision 5 |
| `model_return_overflow.txt` | grant_pipe | With 5 nodes and 4 return entries, returns piled up while scrub offers held S0 | Decision 10 |

The first four came from the handoff model run on the protocol as written. The first report was:

```
	invariant "free plus queued equals pool" failed
Rule "arrive", l: 0, n: 3 fired.
Rule "deliver" fired.
Rule "deliver" fired.
Rule "offer", i: 0, g: 1 fired.
```

The grant pipeline model first tracked, for each read, whether a write-back to the same LLID landed in the read cycle or the cycle after, and flagged any such read that S2 used without the S3 bypass. Both collisions were found this way within 500 states (`S2 uses a stale dequeue-table entry`). The flag was removed after decision 5, because the forwarding it describes makes every such read current.

`model_early_free_reuse.txt` began as a fault of the model, which tried to park a node at its grant while still freeing nodes at the link read. It is kept because the same sequence is the test for decision 1.

Each check was seen to fail on a planted fault in a copy of the models:

| Planted fault | Reported |
|---|---|
| Link writes do not cancel a scrub write-back | read of undefined value in `store_link` in rule "chase" |
| DRAIN ignored while flushing | deadlock |
| DRAIN accepted without comparing the counts | drained tail is not parked |
| REJOIN lost after a refused DRAIN | deadlock |
| Burst never starts at the shadow tail | cover not hit (the burst from the holder's link takes over, so the protocol stays correct) |
| Model file missing, run limit 5 s, rumur off the path | run.sh fails with each reason |
| Trace with `grants=3`, a short `cycle` line and no `expect` line | the trace check names each line |

## Decisions

Where the specification (sections Store, tables and the hand-off protocol, and Link loss and flush) was silent or could not meet the requirements, the models use the following rules.

1. **Freeing and the free count.** A node returns to the free list when its descriptor has been granted and its link is no longer needed, whichever comes last. A granted node whose link is still awaited is parked. A parked node counts as free, because it holds no queued descriptor, but it is never allocated. It is released when the chase reads its link, when a burst starts at the shadow tail, or when enqueue accepts the DRAIN. The rule in the specification frees a node as soon as its link is read, so free plus queued drifts both ways (the two free-count traces). The rule costs three things. The dequeue table must keep the node numbers of its cached descriptors (24 more bits, 114 data bits and 8 SECDED bits, 7 EBR instead of 6). The grant pipeline returns up to three nodes a cycle (two grants and one released holder) while the chase engine frees none. The slice must add the parked count to `dbg_free_count`.
2. **Scrub write-back of a store word.** The scrub read arms a watch on its node. Any write to that node disarms it, whether a descriptor write, a link write, an allocation or a free-list push, and the write-back is issued only while the watch is armed. Checking only the writes in flight at the moment of write-back is not enough.
3. **DRAIN during a flush.** Enqueue keeps taking DRAIN while flushing, because the strobe has no ready. The pool reset waits until no JOIN, REJOIN or DRAIN is in flight. The 1,024-cycle scan covers that wait by a wide margin.
4. **Shadow writes.** Every arrival writes the shadow table, the one that sends a JOIN included. A shadow write reaches the grant pipeline no later than any JOIN or REJOIN sent after it.
5. **Dequeue-table read path.** S1 patches the registered RAM output with the write-backs of the read cycle and of the next cycle, and S2 bypasses S3. This is needed because an LLID is offered again in the cycle its outcome returns, and because a scrub offer or an empty slot can separate two offers of one LLID. Forwarding from S3 alone fails in both cases.
6. **Shadow view in S2.** S2 sees the shadow table as it stood at the start of its cycle. An arrival in the S2 cycle is seen at the next offer. A stale count can only delay a drain, which is then refused and rejoins, or delay a burst.
7. **Outcome timing.** The scheduler applies an outcome in the cycle it leaves S3, before it chooses that cycle's offer.
8. **Enqueue operations.** Enqueue does one operation a cycle. A DRAIN takes its cycle and the descriptor FIFO waits.
9. **Link of the holder.** A burst that starts at the holder (`lnk`) returns a link-consumed entry through the return buffer. S2 alone frees or parks nodes, so the chase engine never races S2 for the holder.
10. **Return buffer space.** The chase engine starts a read only while the return buffer has room for it and for every read still in its pipeline, and otherwise waits as it does for port B.
11. **Scrub no-grant offer.** The offer rewrites the entry as S2 sees it, grants nothing, merges no returns, starts no burst and reports no outcome. The scheduler does not count it as pending.
12. **Drained re-offer.** An offer that finds `act` clear and is neither a join nor a rejoin writes nothing back.

The shaped run adds these rules for the parked outcome of per-LLID shaping.

13. **Parked outcome.** An offer parks its LLID when descriptors remain after it and the bucket is not above zero after it. An offer that leaves no descriptor reports drained whatever the bucket. Only a grant lowers the bucket, so a plain offer parks only if it granted. A JOIN, REJOIN or release offer can find the bucket already spent and park without a grant.
14. **Parked bit.** The parking write-back sets the parked bit and leaves the active bit set. A plain offer that finds the bit set, as forwarded into S2, grants nothing, merges no returns, starts no chase, writes nothing back and reports no outcome, like the drained re-offer of decision 12. A JOIN or REJOIN offer that finds the bit set is an error, because the bit is clear on every idle LLID.
15. **Parked outcome at the scheduler.** The scheduler takes the LLID off the ring when its parked outcome arrives, as for drained, without waiting for offers of it still in flight, because those report nothing. The calendar takes the LLID in the same cycle, so a parked LLID is on the ring or in the calendar, never in both and never in neither.
16. **Release.** A release puts a release entry at the ring tail, behind a rotation and a JOIN or REJOIN of the same cycle. The offer of that entry clears the parked bit in S2 before the channels decide, and then acts as a plain offer, so it can grant and can park the LLID again. A release may wait any number of cycles for room at the tail.
17. **No chase read from a parking offer.** The offer that parks its LLID starts no chase read, and neither do the offers in flight behind it. A burst that an earlier offer started is not cancelled, and its reads land in the return buffer. It cannot take a parked LLID above 2 descriptors, counting the cache, the reads in flight and the returned ones, which is what the dequeue entry's cache holds, because that offer's limit was 3 and a plain offer parks only after a grant. It has at most a link read and two descriptor reads left, so its last read lands by the fourth cycle after the park, plus the cycles that its reads wait. A JOIN or REJOIN offer finds no burst, and a release offer finds at most the 2 of the earlier park. With the RTL's limit of 4 for a bucket above the head's quanta, a park needs grants on both channels, which leaves 2 as well. A merge slot must move a parked LLID's returned descriptors into its cache although its parked bit is set.
18. **Flush with LLIDs parked.** A flush empties the ring, the calendar and the chase when it starts. Until the scan ends, the scheduler and the calendar take no outcome, the chase takes no request and the release engine releases nothing. The scan clears every parked bit with the dequeue table, and it must not clear an LLID's entry before the write-back of the last offer in flight, three cycles after the offers stop.

## Replay against the RTL

Each trace is replayed against a whole port slice by the unit suite `tb/unit/replay`, which the README of `tests/cases` describes. The hand-off traces run once, and the pipeline traces at control delays of 3 to 7 cycles. The suite also races a scrub rewrite of each table against that table's own writer, with the writer moved over ten offsets from before the scrub read to after the rewrite, and plants one fault for each check. It was run on the RTL at commit 6bf5cb8, on two later commits before they were merged (granted nodes parked, 6ca9000, and the ECC scrub, 62a2510), and on e600ae5, which holds both. The last column was repeated on 60741d4 with the same result.

| Trace or run | 6bf5cb8 | Parked nodes | Scrub | Both (e600ae5) |
|---|---|---|---|---|
| `model_free_count_tail` | fail, `free_count` | pass | fail, `free_count` | pass |
| `model_early_free_reuse` | fail, `ownership` | pass | fail, `ownership` | pass |
| `model_flush_drain` | pass | pass | pass | pass |
| `model_reoffer_collision`, 5 delays | pass | pass | pass | pass |
| `model_scrub_offer_collision`, 5 delays | fail, no scrub offers | fail, no scrub offers | fail, `ownership` only | pass |
| `model_return_overflow`, 5 delays | fail, no scrub offers | fail, no scrub offers | fail, `ownership` only | pass |
| `model_scrub_link_clobber` | fail, no store scrub | fail, no store scrub | fail, `ownership` only | pass |
| Scrub against each writer, 50 runs | not run | not run | `ownership` fails, the rest pass | pass |
| Planted faults | 7 of 7 caught | 7 of 7 caught | 9 of 9 caught | 9 of 9 caught |

At 6bf5cb8 the replay shows both faults of decision 1. In `model_early_free_reuse` the chase reads the link of LLID 1's cached head (node 0), frees it, and enqueue hands node 0 to LLID 0:

```
replay: chase llid=1 node=2 read node 0 at cycle 54
ERROR ownership cycle 55: node 0 of llid 1 freed by the chase while its descriptor is queued
replay: arrive llid=0 node=2 took node 0 at cycle 59
```

With parked nodes the same arrival takes node 4, and the trace passes. In `model_free_count_tail` the drained tail stays outside the free count until enqueue takes the DRAIN (`queued probe 1, enqueue less dequeue counts 0` for two cycles). `model_flush_drain` passes at 6bf5cb8, because the pool reset never waits for a DRAIN. Every failure with the scrub alone was the chase freeing a cached head, which parking removes.

With both, `model_scrub_link_clobber` reads the link of node 0 while it is free, and the allocation and link write that follow cancel the write-back (`scrub_write node=0 was cancelled by a newer write`), so the chase reads the new link. The pipeline traces exercise the paths they were written for, as the covers of the replay at delay 5 show.

| Trace at delay 5 | Scrub offers | S1 forwards from S3 and S4 | S2 bypasses | Merge slots | Return peak |
|---|---|---|---|---|---|
| `model_reoffer_collision` | 0 | 1 and 0 | 0 | 0 | 0 |
| `model_scrub_offer_collision` | 3 | 7 and 3 | 4 | 3 | 2 |
| `model_return_overflow` | 11 | 12 and 14 | 16 | 13 | 3 |

In the races the writer lands from several cycles before the scrub read to several cycles after the rewrite. A store or enqueue-table rewrite that meets a newer write is cancelled, and a shadow or dequeue rewrite goes through the pipeline's forwarding, so it always carries the newest word.

| Race | Writer, cycles after the scrub read | Rewritten | Cancelled |
|---|---|---|---|
| `store_link` | -3 to 6 | 4 | 6 |
| `store_desc` | -3 to 6 | 2 | 8 |
| `shadow` | -3 to 6 | 10 | 0 |
| `enqueue` | -4 to 5 | 5 | 5 |
| `dequeue` | -6 to 3 | 10 | 0 |

With parked nodes the pipeline frees a granted node one cycle after its dequeue-table write-back, so the free count lags the table counts by one cycle. The replay compares the two once the last write-back is two cycles old, and checks the slice's own free and queued probes in every cycle.

## Not checked

The liveness property runs only with `--liveness`. Sizes above two LLIDs, five nodes (handoff) and four nodes (grant_pipe and grant_park) were not checked. The shaped run has no scrub offers, no merge slots, no chase limit of 4 and no third LLID, so a rotation behind a release and a scrub or restamp offer of a parked LLID are not checked. Since 7ad51fd it also has no release that meets a parked LLID's reads still out, and it checks only the read part of the specification's context bound of 18 cycles. On 7ad51fd and df1f7f2 the planted faults of eb452b0 and the 4-node liveness run were not run again, and `make model` was run on 4 threads only, not on the script's default of all 15. The replay steers only what a trace names, so a trace replays one path of the RTL, and the control delays of a pipeline trace are a sweep rather than an exact match with the model's cycles. The `spent` flag of a pipeline trace is not steered, because the RTL's deficit decides the rotation.
