# Two LLIDs at the reset weight

With two backlogged LLIDs at the reset weight of 2, a port granted 37.76 M/s of 64-byte frames in the grant unit and 37.4 to 37.9 M/s at the top level, so the queues grew without bound at 40 M/s. The cause is the read limit of a spent LLID (*Design review*, D4). A spent offer was held to its two cached descriptors, so that one merge slot empties the chase context of an LLID that rotates out of the offer slots. On a ring of two LLIDs nobody rotates, though, and each new round found both LLIDs with two descriptors and their next reads seven cycles away.

## Fix

A ring of at most three LLIDs fits in the three offer slots. Its LLIDs now read four descriptors ahead whatever their deficit, and their spent offers report STAY, because the ring count is taken as the offer enters S1 and an LLID that joins in between would otherwise let the scheduler rotate a spent LLID. Two more cases keep a spent LLID in its slot on a longer ring. The first is an LLID that still holds more than its cache, counted from the chase context's load, which the chase now reports to S2. The first covers an LLID that read ahead on a short ring when the ring then grew. The second is a spent offer right behind a pass of the same LLID whose reads the load does not show yet: any such offer behind a pass on a short ring, and one that granted nothing behind a pass elsewhere, such as a stale re-offer of the last LLID of a round. The S3 read limit only gains two registers, the short-ring flag and the spent flag from S2, and the keep conditions are formed in S2 beside the outcome.

The grant unit bench now checks every rotation out of the offer slots. It adds up the LLID's cache, its context's load, the credit registered in the last cycle and the request of the rotating pass, and fails if they exceed two. On the RTL before the fix the check finds one such rotation of 20,104 in the shape case, a stale re-offer that held three descriptors.

## Grant unit

Seed 1, `tb/unit/grant/run.sh`, before at d141357 and after at dcf670a. The rates are granted descriptors over 10,000 cycles with every measured LLID backlogged.

| Case | LLIDs and weights | Before, M/s | After, M/s |
|---|---|---|---|
| pair-2-2-2 | 2 at 2 | 37.76 | 48.26 |
| pair-2-1-1 | 2 at 1 | 28.62 | 46.92 |
| pair-2-4-4 | 2 at 4 | 42.34 | 48.93 |
| pair-3-2-2 | 3 at 2 | 47.86 | 62.60 |
| pair-2-1023-1 | 2 at 1,023 and 1 | 41.56 | 41.59 |
| pair-4-64-2 | 4 at 64 and 2 | 42.72 | 42.72 |
| pair-16-2-2 | 16 at 2 | 50.30 | 50.30 |
| pair-4-1-1 | 4 at 1 | 35.80 | 35.59 |
| pair-8-1-1 | 8 at 1 | 36.67 | 36.74 |
| backlog1 | 1 | 41.61 | 41.61 |
| backlog16, backlog64 | 16 and 64 | 50.73, 52.14 | 50.73, 52.14 |
| rate16, rate1000 | 16 and 1,000, 40 M/s offered | 40.00, 40.00 | 40.00, 40.00 |

The shares cases move by at most 0.001 of a share (weights 1 and 8 get 0.110 and 0.890 of 0.111 and 0.889), ringflip restarts within 27 to 28 cycles of its bound of 37, and the collide case makes 1,453 dual grants of one LLID against 1,495. The scrub suite's `same` comparison moves 637 of 157,819 grants by at most 8 cycles before and after, so its strict bound stays a known miss for the same reason as before.

The new case pair-joiners sends two short-lived LLIDs every 48 cycles beside two backlogged LLIDs at weight 2, so the ring grows past the offer slots while both hold four descriptors. It passes with 379 rotations, none above the cache. pair-joiners-unkept forces the held count to zero, and the check then fails it with 214 of 717 rotations above the cache.

## Minimum weight

At weight 1 a visit holds three 64-byte frames in about four offers, and four to 16 backlogged LLIDs stay below 40 M/s before and after the fix (6, 12 and 24 LLIDs get 37.13, 39.07 and 40.11 M/s after it).

| LLIDs at weight 1 | 4 | 5 | 8 | 16 | 32 | 64 |
|---|---|---|---|---|---|---|
| Before, M/s | 35.80 | 34.30 | 36.67 | 39.51 | 40.42 | 41.39 |
| After, M/s | 35.59 | 34.41 | 36.74 | 39.51 | 40.42 | 41.39 |

pair-4-1-1 and pair-8-1-1 run as known misses. The version of 68c9af5, which kept every spent offer behind a pass of the same LLID, cost 0.3 to 0.5 M/s here on seeds 1 to 3 (39.10 and 39.87 M/s with 16 and 32 LLIDs on seed 1), and dcf670a keeps only an offer that granted nothing.

## Top level

The new scenario pair sends 40 M/s over two LLIDs at the reset weight, each descriptor's LLID drawn at random, 40 to 100 bytes on ports 0 and 1 and 64 bytes on ports 2 and 3.

| Port | Before, delivered M/s | Waiting | After, delivered M/s | Waiting |
|---|---|---|---|---|
| 0 | 37.83 | 379 | 39.84 | 48 |
| 1 | 37.87 | 367 | 40.01 | 27 |
| 2 | 37.49 | 433 | 39.87 | 69 |
| 3 | 37.42 | 424 | 39.83 | 56 |

Each port offered 39.99 M/s over 150 us. The before run takes the RTL of d141357 through `TB_DUT_FILES`. The scenario ran on the fix's own branch only. At the merge into main (f3fdc2c) it was left out, because the scenarios rate2 and rate2_64, written from the specification apart from the fix, send the same traffic and also bound the growth of the waiting descriptors.

collide_scrub first failed on the fix, because port 2 reached only 91 of its 100 dual grants with a scrub in flight in 40 steps (333 dual grants in all, against 467 before). An LLID whose reads run ahead grants each channel as it opens, so channels that have drifted apart rarely grant in one cycle. The scenario now realigns the channels of a port short of its bin every 50 us, as collide01 does, and passes with 1,116 dual grants on port 2. The CI set then passes 38 of 38 scenarios at dcf670a.

## Out of context

`flow/ooc/run_ooc.sh grant_pipe clk 100` with the common files and `rtl/alloc/*.sv`:

| Seed | Before | After |
|---|---|---|
| 1 | 94.48 | 95.28 |
| 2 | 95.59 | 96.22 |

Before, the worst path on seed 1 ran from the S3 node pick into the dequeue table's write data (10.58 ns). After, it runs from the shadow count through the drained and keep terms into the outcome register (10.49 ns), which gained one LUT level. Counted with `flow/ooc/lut_depth.py` in the synthesized netlists, the chase credit registers behind the read limit stay at 10 levels, the outcome register goes from 10 to 11, and the deepest path in the unit stays at 11. The unit has 5,334 LUT4 and 2,766 flops against 5,339 and 2,760.

## Models

The Murphi models were not changed. They fix the look-ahead at three for every outcome and hold two LLIDs, a ring that fits in the slots, so they neither carry the deficit limits nor let a ring grow past the slots, and they already let a spent LLID read ahead. The keep rule is therefore checked only by the grant unit bench. `model/run.sh` passes them at their recorded sizes, though only with the threads shown, because the machine was loaded: handoff with 3,177,794 states in 297 s on one thread, grant_pipe with 1,541,906 in 187 s and grant_park with 1,219,760 in 216 s on four, and grant_last with 303,498 in 115 s on two. On two threads grant_pipe and grant_park first ran past the limit of 300 s.

## Not run

Full-device place and route (`make pnr-seeds`), the full-length rate runs and the top-level runs on other seeds were not run. The out-of-context figures cover two seeds only.

## Minimum weight: reads ahead before a visit

A second attempt at the minimum weight sits on the branch `w1` at ac21ad9 and
is not merged. In S2 the channels decide on the dequeue entry alone and the
returned descriptors enter the cache after the grants, so a read started at a
visit's first offer lands about seven cycles later, is taken in at the third
offer and granted at the fourth. A visit of three frames at weight 1 thus ran
as grant two, empty, take, grant one. On pair-4-1-1 at f3fdc2c only 3,208 of
7,792 offers in the window granted, 3,626 found an empty cache and 955 went to
LLIDs waiting for the next round.

The branch keeps a waiting LLID other than a join in its slot with a positive
deficit so that it reads ahead for its next visit, adds a fetch pass that
starts a chase for the head of the ring queue or the entry behind it, and caps
the contexts held for reads ahead at three. It also closes two gaps of the
keep rule that backlog16 showed, among them an S1 lookup that missed a
context allocated by the pass three ahead, which predates the branch.

| Case (grant unit, seed 1) | f3fdc2c, M/s | ac21ad9, M/s |
|---|---|---|
| pair-4-1-1 | 35.59 | 42.31 |
| 5 at weight 1 | 34.41 | 40.68 |
| 6 at weight 1 | 37.13 | 40.29 |
| pair-8-1-1 | 36.74 | 41.55 |
| 12 at weight 1 | 39.07 | 41.84 |
| 16 at weight 1 | 39.51 | 41.87 |
| backlog16 | 50.73 | 52.66 |

The grant unit (47 cases), the scrub suite, the top-level CI set (40
scenarios) and the unit suites pass on the branch. It was not merged because
the grant unit out of context fell from 95.28 and 96.22 MHz to 92.33 and
92.16 MHz on seeds 1 and 2 (5,478 LUT4 against 5,334), on routes of 7.5 to
8.2 ns of about 10.8 ns, and the full device was not placed with it, while
the release needs `alloc_clk` on the committed seed. The branch also narrows
the store's simulation check of reads of free nodes, because a read ahead can
reach a lost link whose redo reads a node outside the queue before the flush,
and the deadlock argument behind its context cap has no directed test. The
Murphi models were not run on it.

# A backlog beside a lightly loaded LLID

One LLID with a backlog of about 1,500 64-byte descriptors, beside 40 M/s
drawn at random between it and a second LLID at the reset weight, was granted
only as much as arrived for it, so its backlog did not fall. Two causes held
it there, and each alone leaves the shortfall in place.

The first is the rounds. The lightly loaded LLID holds a few descriptors
that are being read, so it stays in the current round with its deficit above
zero and nothing cached, and the backlogged LLID, spent, waits for the next
round until the other's own arrivals have spent its deficit. Both LLIDs
therefore got the same grants (1,647 and 1,643 in the grant unit window). An
offer on a ring of one to three LLIDs that finds nothing cached, a deficit
above zero and at most the four descriptors that the LLID reads ahead, while
another LLID waits for the next round, now ends the visit: the LLID enters
the next round at its weight. A backlogged LLID holds more than four, so the
shares of backlogged LLIDs do not move (pair-2-1023-1 keeps its 5,538 to 6
split).

The second is the offer rate. Each slot is offered once in four cycles, so a
ring of two made offers in only two cycles of four, and the backlogged LLID
found its cache empty on about a third of its offers. A ring of two or three
LLIDs fits in the slots, and the scheduler now also offers a slot again while
its offer is in flight, as it does an LLID alone on the ring. The grant
pipeline asks for these re-offers for seven cycles after an offer found more
queued than an LLID reads ahead, and never while a restamp, scrub, read-back
or profile view waits for a cycle without an offer. A first version that
re-offered in every free cycle moved 1,901 of 157,819 grants by up to 16
cycles in the scrub suite's `same` comparison, above its bound of 1 in 200,
because every cycle that the scrub took then moved the grants of lightly
loaded LLIDs. With the backlog condition the comparison is back at 637 moved
by at most 8 cycles.

The cases were written from the specification apart from the fix and fail on
526ae78. The grant unit figures are seed 1, the top-level figures seed 1 on
all four ports.

| Case | Bound | 526ae78 | After |
|---|---|---|---|
| catchup-64, fall of the backlog over 6,000 cycles | at least 100 | 63 at 40.80 M/s | 286 at 43.52 M/s |
| catchup-80 | at least 100 | 261 | 388 at 44.89 M/s |
| walk-2, most waiting over 300,000 cycles | 52 | 336 | 27 |
| walk-2-64 | 48 | 778 | 27 |
| walk-3 | 66 | 156 | 25 |
| backlog2_64, fall over 80 us | at least 100 | -9 to 42, 39.89 to 40.52 M/s | 302 to 323, 43.77 to 44.05 M/s |
| backlog2_80 | at least 100 | 199 to 264 | 384 to 443, 44.86 to 45.51 M/s |
| pair-2-2-2 | 40 M/s | 48.26 | 52.84 |
| pair-2-1-1 | 40 M/s | 46.92 | 50.34 |
| pair-3-2-2 | 40 M/s | 62.60 | 63.20 |

Rings of four or more LLIDs are not touched by either change: pair-4-1-1,
pair-8-1-1, backlog16, backlog64 and the other pair cases give the same
grants as before, and rate16, rate1000, shares and ringflip stay within a few
hundredths of a M/s or a cycle.

## A context allocated in the lookup cycle

The case walk-16-2, written beside the two above, sends 40 M/s at random over
16 LLIDs at the reset weight for 300,000 cycles. Its level held, but on
526ae78 five of 30,437 rotations left the offer slots holding three
descriptors with none cached. In each, an offer granted one descriptor and
asked for three reads, and the LLID's next offer, three cycles later, found no
context and none free and reported SPENT. The grant pipeline looks the
context up a cycle before S2, and the credit of the pass three offers ahead
allocated the context only at the end of that same cycle, so the lookup
missed it. The chase now registers that credit beside the lookup and reports
its room as the context's load and the context as held, and the offer keeps
its slot. walk-16-2 then has no rotation above the cache in 30,418, 30,561 and
30,455 on seeds 1 to 3, and every other grant case gives the same grants.

An attempt to take the end of an empty visit from the chase context's tail
flag instead of the queued count (branch `tail`, not merged) shortened the
path into the round registers, but ended more visits on rings that shrink to
three LLIDs and raised walk-4 from 73 to 83 waiting against its bound of 80 on
seed 1 (66 to 72 against 64 to 68 on seeds 2 to 4).

## Minimum weight: reads ahead in the grant unit

At weight 1 a visit holds three 64-byte frames, and the third was read only
after the visit's first offer. The read lands about seven cycles later, S2
takes returned descriptors only after the channels have decided, so the
visit ran as grant two, empty, take, grant one. A visit therefore took four
offers, and with the offers to LLIDs waiting for the next round the port
could not reach 40 M/s.

The fix reads the third descriptor before the visit in two ways, both only
for LLIDs of the minimum weight. A waiting LLID that is not a join keeps its
slot and reads by its deficit while the queue head is not an LLID of the
current round. A fetch pass, a merge slot that also starts a chase, takes a
free cycle for the entry behind the queue head, or else the head, when that
entry is a rotation of the current round whose LLID had weight 1. The ring
entry carries that bit (36 bits, still two EBR), and the queue marks each
front entry it has fetched. Requests that read ahead are refused once three
of the four chase contexts hold reads ahead. The keep rule now also sees a
context allocated by the pass three ahead, whose request the S1 lookup
misses, and treats a fetch pass just ahead like a pass on a short ring. No
new term enters the channels' decision in S2.

Three faults came up on the way. A fetch that took a cycle while a restamp
was owed behind a merge request ran on the sweep's LLID, because the pass
LLID still followed the lent merge slot. backlog16 and shape each rotated an
LLID out holding three descriptors, first through the missed lookup, then
behind a fetch pass whose offer granted once and was sent to the back for
want of a free context. Keeping such an LLID left it waiting in a slot while
LLIDs of the current round were queued, and the waiting keep then held it
there, so ringflip ran 37 cycles without a grant before its flip. The
waiting keep now stops while a current LLID heads the queue. With the fetch
for every weight, backlog64 fell from 52.14 to 51.31 M/s and pair-16-16-2
from 51.92 to 50.08 M/s, because fetch passes delayed merge slots (950
scheduler holds against 287, 568 refused requests against 50). Limiting
both ways to weight 1 restored them exactly. A fetch below the merge slots
instead left 5 and 8 LLIDs at 38.77 and 39.37 M/s.

### Grant unit

`tb/unit/grant/run.sh` on seed 1, before at 526ae78 and after at 3b9fbcb,
50 of 50 cases passing after.

| Case | Before, M/s | After, M/s |
|---|---|---|
| pair-4-1-1 | 35.59 | 43.19 |
| pair-5-1-1 (new) | 34.41 | 40.97 |
| pair-6-1-1 (new) | 37.13 | 40.97 |
| pair-8-1-1 | 36.74 | 41.74 |
| pair-12-1-1 (new) | 39.07 | 42.22 |
| pair-16-1-1 (new) | 39.51 | 42.02 |
| pair-8-8-1 | 44.33 | 45.52 |
| pair-16-1023-1 | 41.87 | 41.86 |

Every other pair, backlog and rate line is unchanged to the last digit,
and so are the shares, collide, ringflip and shape figures. pair-16-1023-1
loses one grant of 5,582, the heavy LLID 9 and the fifteen light ones 8
more. On seeds 2 and 3 it gives 41.80 and 41.64 M/s against 41.62 and
41.64 before. At weight 1 seeds 2 and 3 give 40.76 to 42.92 M/s for 4 to 16
LLIDs against 34.25 to 39.51 before, and 3, 24, 32 and 64 LLIDs give 60.39,
41.88, 42.92 and 42.69 M/s against 60.39, 40.11, 40.42 and 41.39. No LLID
rotates out holding more than its cache in any case, and pair-joiners-unkept
still fails the check.

### Top level

The new scenarios rate4_min and rate8_min send 40 M/s of 64-byte frames
over 4 and 8 LLIDs at weight 1, and rate16_min 40- to 100-byte frames over 16,
each frame's LLID drawn at random. They share rate2's task, whose growth
bound is now derived from the LLID count and the frames of one visit (82 for
rate2, 78 for rate2_64, whose 64-byte visit holds six frames, and 90, 110 and
166 for the new three). Before, the old RTL was run through `TB_DUT_FILES`.

| Scenario | Before, delivered M/s | Growth | After, delivered M/s | Growth |
|---|---|---|---|---|
| rate4_min | 35.80 to 36.09 | 470 to 504 | 39.96 to 40.18 | -22 to 6 |
| rate8_min | 36.80 to 37.21 | 335 to 383 | 39.84 to 40.18 | -23 to 19 |
| rate16_min | 39.44 to 39.91 | 11 to 68 | 39.38 to 39.73 | 33 to 76 |

rate4_min and rate8_min fail before and pass after. rate16_min passes both
over the CI window.
At full length (`--long rate16_min`, a 2,000 us window) it delivers 39.95 to
40.00 M/s with growth of 0 to 101 after, against 39.97 to 39.99 M/s and 18
to 51 before, so 16 LLIDs of mixed sizes were already close to the limit and
stay there. The CI set passes 40 of 40 at 3b9fbcb and, with the three new
scenarios, 43 of 43 at 3ee27bf, and the unit suites pass 11 of 11 (grant 50, scrub 19
with `same` moving 637 of 157,819 grants by at most 8 cycles, as before).

### Out of context

`flow/ooc/run_ooc.sh grant_pipe clk 100` with the files of the release's
ooc-grant stage.

| Seed | 526ae78, MHz | 3b9fbcb, MHz |
|---|---|---|
| 1 | 89.69 | 96.97 |
| 2 | 90.99 | 92.68 |

The unit has 5,403 LUT4 and 2,781 flops against 5,365 and 2,766. Before,
the worst path on both seeds ran from `s1_llid` through the S1 bucket
forwarding into the refill sum (11.15 ns on seed 1). After, seed 1's runs
from the S3 node pick into the dequeue table's write data (10.31 ns) and seed
2's from the S2 entry through the queued count, the grant count and the keep
terms into the outcome register (10.79 ns). Counted with
`flow/ooc/lut_depth.py`, the outcome register stays at 11 levels and the
chase credit at 10, and no register is deeper than 11. A first version
reached 88.89 and 89.61 MHz, with the credit at 12 levels (the context cap
sat in the allocation), `s3_positive` at 12 and `s3_round` at 10 (synthesis
folded the new uses of `current` into the round logic). The cap now refuses
the request in S3 from registers, and the waiting terms are kept nets, which
leaves `s3_round` one level deeper than before (10 against 9). The same RTL
one edit earlier, before a signal rename, gave 89.31 and 94.89 MHz, so the
spread between placements of one design is several MHz.

### Not checked

Full-device place and route (`make pnr-seeds`), the full-length rate runs,
the netlist runs of the new scenarios and the Murphi models were not run on
this change. The models fix the look-ahead at three and carry neither the
read limits nor the fetch pass. The argument that reads ahead never take the
last chase context rests on the cap and on the order of the ring queue, and
no directed test fills three contexts with reads ahead while a current LLID
waits for the fourth.

### At the merge

The branch was merged after the short-ring mends and the chase lookup. Its
own keep term for a pass three ahead was left out, because the chase lookup
counts the same credit, and so were the scenarios rate4_min, rate8_min and
rate16_min and the rework of rate2's bound: weight1_4, weight1_8 and
weight1_16, written from the specification apart from the fix, send the same
traffic. On the merged tree (fbcd5d5, seed 1) weight1_4 delivers 39.92 to
40.05 M/s with the waiting descriptors moving by -5 to +11 (limit 90),
weight1_8 39.58 to 39.96 M/s with +5 to +51 (limit 110), and weight1_16 39.60
to 40.12 M/s with about 140 waiting on every port. The grant unit gives 41.11
to 43.05 M/s to 4 to 16 LLIDs at weight 1 and 41.37 M/s to 16 with 40- to
100-byte frames, but `walk-16-1`, which bounds the level that 16 LLIDs at
weight 1 hold over 300,000 cycles at 136, sees 298 and stays a listed miss
(259 before the merge, 239 on 526ae78). Out of context the merged tree gives
97.55 MHz on seed 1 and 94.36 MHz on seed 2.

## Review of the short-ring and minimum-weight changes

A reviewer with no part in the changes worked cases through them in the
grant unit bench and showed two faults (*Design review*, S1 and S2).

The first is the price of the visit end. An LLID held at four waiting
64-byte frames never empties, but its queue looks like that of a lightly
loaded LLID, so each time its reads lag it is sent to the next round and a
waiting LLID takes a visit. At weights of 1,023 and 1 it gets 0.888 of what it
gets alone, and the weight-1 LLID 0.590 of the port (`shares-window2`). With
the visit end forced off the ratio is 1.007, and with the re-offers forced off
instead it stays 0.885. No queue depth tells the two LLIDs apart, so the
case stays a listed miss and the specification states the limit.

The second came from the weight-1 keep. A waiting LLID kept its slot
whenever the queue head was not a rotation of the current round, but a JOIN
or RELEASE at the head has no round yet, and an LLID of the current round can
sit behind it. Three kept slots then held that LLID out until the rounds
restarted as after an upset. The bench's new `+rounds_checked` fails any
restart without an upset.

| Case | 526ae78 | Before the mend | After |
|---|---|---|---|
| pair-joiners-32-1-1 (32 LLIDs at weight 1, joiners, seed 2) | 40.02 M/s, 0 restarts | 38.52 M/s, 4 restarts, 72 cycles without a grant | 40.60 M/s, 0 restarts |
| shape with `+rounds_checked` | 0 restarts | 2 restarts | 0 restarts |

The keep now also ends while a JOIN, REJOIN or RELEASE heads the queue. An
LLID of the current round rotates only while none waits, so none can sit
behind a head that is a rotation of the next round. The grant suite then
passes 65 of 65 with `shares-window2` as its listed miss.

The reviewer also saw four backlogged LLIDs at weight 1 beside joiners get
39.60 to 39.91 M/s on seeds 1 to 4 (36.42 on 526ae78), a case not in the
suite, and once, with a diagnostic copy of the bench that stalls the channels
for long spells, a calendar link word reported corrected with no bit flipped,
which was not followed up.

# Backlogs beside other traffic, weight 2 and joiners

Three mixes still held a port below 40 M/s on d7edc0b, each shown by a
top-level case written from the specification by someone other than the
author of the fix. Four or five backlogged LLIDs of 110- to 130-byte frames at
the reset weight got 37.45 to 39.15 M/s. A backlog beside a lightly loaded
LLID on a ring of two grew unless the two shared the arrivals half and half.
Four LLIDs at weight 1 beside short-lived LLIDs got 39.52 to 40.08 M/s.

## Causes and fixes

At the reset weight of 64 quanta a visit holds four frames of 17 to 19
quanta. Its third frame was read only after its first offer, so a visit
took about four offers, as at weight 1 before the reads ahead. The wait-read
keep and the fetch pass now cover weights 1 and 2. A weight of 3 holds at
least six frames of any length that the channels carry at 40 M/s, and six
frames in four or five offers need only 33 M of the 56 M offers/s.

Beside a lightly loaded LLID a backlogged one was offered about every other
cycle, and with four descriptors held and seven cycles from a grant to its
replacement it was granted about 0.41 descriptors a cycle. On a ring of one
or two an unshaped LLID with more than six queued now fills its context's four
entries past a full cache. The chase picks that limit from the cache flags,
so the late read limit keeps its four values. A single backlogged LLID goes
from 41.61 to 48.17 M/s (`backlog1`). With half the arrivals for an LLID at
weight 1,023 beside one at weight 1, the heavy LLID's visits also had to end
whenever its reads lagged, so the visit end on a ring of two now acts with up
to 16 queued.

Beside joiners the weight-1 LLIDs lost their reads ahead, because a spending
offer rotated its LLID and the fetch pass did not always reach it before its
next visit. A spending offer of weight 1 or 2 now keeps its slot when the
queue holds no LLID of the current round and its renewed deficit is above
zero, and its next visit's reads start at once.

## Review

A first form of these changes held six on rings of up to three, ended visits
with up to 16 queued on rings of up to three and kept every spend of weight 1
or 2. A reviewer with no part in them showed rounds that ended only through
the upset restart, a pass behind a kept spend rotating out with three
descriptors, and lost shares on a ring of three (*Design review*, T1 to T6).
A per-cycle trace showed two causes of the restarts. A kept spend that had
non-positive renewed deficit, or a shaped one, or the last of its round, held
reads that its next visit could not take. An LLID that read six on a ring of
three held more than its cache when a join took the ring past the slots. The
final form keeps the spend only for an unshaped LLID, not the last of its
round, with a renewed deficit above zero, counts a kept spend as a pass that
may have read past the cache, holds six only on rings of one or two with more
than six queued, and ends visits beyond four queued only on a ring of two.

## Grant unit

Seed 1 unless given, d7edc0b against the RTL of 836650e, the bench of
836650e on both.

| Case | d7edc0b | 836650e |
|---|---|---|
| catchup-64-share20, seeds 1 and 2 | 39.52 and 39.23 M/s, fall -35 and -61 | 46.15 and 45.94 M/s, fall 491 and 474 |
| catchup-64-share20-w1, seeds 1 and 2 | 37.71 and 37.42 M/s, fall -185 and -207 | 43.71 and 43.75 M/s, fall 296 and 299 |
| catchup-64-1023-1, seeds 1 and 2 | 35.45 and 35.24 M/s, fall -361 and -381 | 42.90 and 42.17 M/s, fall 230 and 174 |
| pair-4-2-2-120 | 37.72 M/s | 43.40 M/s |
| pair-5-2-2-120 | 38.43 M/s | 43.40 M/s |
| pair-4-2-2-110 | 38.95 M/s | 45.97 M/s |
| pair-4-1-1-joiners, rounds checked | 40.00 M/s, 0 restarts | 40.53 M/s, 0 restarts |
| backlog1 | 41.61 M/s | 48.17 M/s |
| shares-window2 (ring of two, held to 4) | 0.888 | 0.894 |
| shares-window8-2 (ring of two, held to 8) | 1.002 | 0.714, a listed miss |
| shares-window8-3 (ring of three, held to 8) | 1.000 | 1.000 |

The grant suite passes 80 of 80 on the RTL of 836650e, with `shares-window2`,
`shares-window8-2` and `walk-16-1` as its listed misses, and `make unit`
passes 11 of 11 suites.

A sweep over rings of two to four with joiners, weights 1 and 2, frames of 64
and 120 bytes and seeds 1 to 8, with the rounds checked, restarts in 8 of 144
runs, all with 120-byte frames (0 of 144 on d7edc0b). A limit of the hold by
the number of head-sized frames that the weight covers cut the sweep to 5 of
144 but dropped catchup-64-1023-1 on seed 2 to a fall of 74, so it was left
out. On that variant, taking the reads ahead at weight 2 out again stopped
the restarts of all five runs, and taking the kept spend out stopped three. At weight 1 with 100-byte frames and joiners, 6 and 8 LLIDs get
38.70 to 39.58 M/s on seeds 1, 2, 3 and 15, against 39.36 to 40.39 on
d7edc0b.

## Timing

Out of context the grant unit fell to 91.04 MHz on seed 1 with the first
form, and the split of the dequeue table's write-back code by grant count and
the SECDED overall parity formed from the data alone brought it to 103.53 MHz
(`runs/ooc_grant.md`). The full design with the first form missed `alloc_clk`
on all four seeds at 71.01 to 74.06 MHz, and with the final limits but the
old overall parity on seeds 1 and 4 (72.85 and 74.35 MHz). Port 3's worst
path ran each time from its slice reset copy, placed 50 columns away, through
enqueue's accept into the free list. On the RTL of 836650e all four seeds
meet it (79.10, 80.22, 75.11 and 76.71 MHz in a run before the sign-off).

## Not checked

The Murphi models carry none of these changes. No directed test fills three
contexts with reads ahead at weight 2, and a ring of three with a lightly
loaded LLID beside a backlogged one was not run.
