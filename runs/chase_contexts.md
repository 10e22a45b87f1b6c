# Five chase contexts and the short-ring visit end

Three rate defects of the RTL of 5d0933c came from two causes. On a ring of
three LLIDs, two lightly loaded LLIDs held a backlogged LLID below 40 M/s,
because a visit of a lightly loaded LLID ended only at an offer that found
nothing cached, one offer after its last grant. At weight 1 the chase engine
ran out of contexts. Reads ahead may hold three of its four contexts, so the
LLIDs of the current round, the short-lived LLIDs and the refills of spent
LLIDs shared one, and LLIDs at weight 1 reached their visits with nothing
cached. This cost six and eight LLIDs of 100-byte frames beside short-lived
LLIDs their 40 M/s, left four to eight backlogged LLIDs of 64-byte frames
beside them barely above it, and raised the standing queue of sixteen LLIDs at
weight 1.

The same traffic is now a set of top-level scenarios, each of which failed on
the RTL of 5d0933c on seeds 1 to 3 (*Specification*, Scheduler and Chase;
`tb/top/README.md`). The mend:

- The chase engine has five contexts, stepped modulo five, and reads ahead
  still hold at most three, so two are left to the LLIDs that grant.
- On a ring of one to three LLIDs a visit with at most four queued ends at the
  offer that grants its last cached descriptor, while another LLID waits.
- On such a ring the last LLID of a round is offered alone only when its
  slot's last offer found more than four queued. A lightly loaded last LLID
  ends its visit at once, and the three offers already chosen for it were
  lost.
- A slot that took a JOIN, REJOIN or RELEASE holds the lone offers off until
  the outcome of its first offer is back, when its round is known. The RTL
  had cleared the join's kind at the first offer, three cycles earlier, and a
  JOIN then took the lone offers of a round it did not belong to. This was
  found by the design review below and cut the round restarts without an
  upset.

## Top-level figures

The tb stage of the sign-off of 0e11816 for seed 1, and the same bench with
`+seed=2` and `+seed=3`. Before is the RTL of 5d0933c with the same bench, on
seeds 1 to 3. Each cell gives the four ports. The other joiner backlogs ran
on seeds 2 and 3 on ef9f10e only, where they gave their seed 1 figures.

| Scenario | Check | Before, seeds 1 to 3 | After, seed 1 | After, seeds 2 and 3 |
|---|---|---|---|---|
| backlog3_1023_1 | granted M/s, fall of b's backlog over 80 us, at least 100 | 37.71 to 38.31, growth of 134 to 181 | 42.06 to 42.88, falls of 166 to 231 | 41.98 to 42.75, falls of 154 to 216 |
| joiners_w1_backlog | above 40 M/s, fall at least 100 | 40.21 to 40.65, falls of 18 to 52 | 41.54 to 41.95, falls of 123 to 156 | the same on every seed |
| joiners_w1_64_8_backlog | as above | 39.95 to 41.00, -4 to 81 | 41.88 to 42.49, falls of 152 to 198 | not run |
| joiners_w1_100_6_backlog | as above | 39.24 to 40.05, -61 to 5 | 44.52 to 45.16, falls of 363 to 414 | not run |
| joiners_w1_100_8_backlog | as above | 38.84 to 39.95, growth of 4 to 94 | 42.75 to 44.44, falls of 220 to 356 | not run |
| joiners_w1_100_6_level | growth over 800 us at most 132 | 187 to 704, 39.12 to 39.77 M/s delivered | -1 to +22, 39.97 to 40.00 M/s | -13 to +12, 39.98 to 40.02 M/s |
| joiners_w1_100_8_level | growth at most 142 | 214 to 669, 39.16 to 39.73 M/s | -6 to +11, 39.98 to 40.01 M/s | -24 to +26, 39.97 to 40.03 M/s |
| standing16_w1 | at most 265 waiting over 800 us | 202 to 346 | 117 to 135 | 117 to 147 |
| joiners_w1_level | growth at most 122 | passed | -49 to +10 | not run |
| weight1_16 | growth at most 166 | passed | -10 to +14 | not run |

The joiner backlogs give the same figures on every seed, because each arrival
other than a joiner's goes to a backlogged LLID that never runs dry, so the
seed only picks the queue. joiners_w1_backlog passes with the least margin, a
fall of 123 on port 0 (101 on ef9f10e, before the fixes of the review).

## Grant unit figures

`tb/unit/grant/run.sh`, seed 1 unless noted.

| Case | 5d0933c | Now |
|---|---|---|
| catchup-64-1023-1-3 (new, ring of three) | 37.49 M/s, growth of 208 | 41.89 M/s, fall of 149 |
| catchup-64-1023-1 | 42.90 M/s, fall of 230 | 47.51 M/s, fall of 602 |
| pair-6-1-1-joiners-100 (new) | 39.26 M/s | 43.74 M/s |
| pair-8-1-1-joiners-100 (new) | 39.09 M/s | 42.87 M/s |
| pair-4-1-1-joiners | 40.53 M/s | 41.78 M/s |
| pair-16-1-1-mixed | 41.51 M/s | 43.43 M/s |
| walk-16-1, bound 136 | 442 waiting | 137 waiting |
| shares-window2, ring of two held to 4 | 0.894 | 0.871 |
| shares-window8-2, ring of two held to 8 | 0.714 | 0.703 |
| shares-window4-3 (new known miss), ring of three held to 4 | 0.818 | 0.741 |
| shares-window8-3, ring of three held to 8 | 0.998 | 0.998 |

A sweep over rings of two to four with joiners, weights of 1 and 2, frames of
64 and 120 bytes and seeds 1 to 8, with the rounds checked, restarts the
rounds in 2 of 144 runs (8 of 144 on 5d0933c), both on a ring of three at
weight 1 with 120-byte frames, seeds 3 and 7. The scrub unit case `same` moves
36 of 157,819 grants by at most 5 cycles with the scrub on (33 on seeds 2 and
3), so release 1.1's bound of 1 in 1,000 by 8 cycles holds again and is the
case's bound once more. The lone offers of the last LLID had left the chase no
slack.

## What was tried

| Variant | Result |
|---|---|
| The visit-end limit of a ring of two (16) on a ring of three | catchup-64-1023-1-3 at 38.31 to 39.00 M/s, shares-window8-3 fell from 0.998 to 0.582 |
| Reads past the cache, as on a ring of two, on a ring of three | 43.85 to 45.08 M/s, but pair-joiners-3-1-1-120 and pair-joiners-3-2-1-120 restarted the rounds |
| Re-offers on a short ring only to a slot with a backlog | 39.98 to 40.71 M/s |
| The visit end at an emptied cache without another LLID waiting | 40.85 to 41.50 M/s |
| At most two contexts read ahead, four contexts | walk-16-1 at 219, joiners_w1_level failed |
| Eight contexts | all top-level cases but joiners_w1_backlog passed, the grant unit grew by 970 LUT4 and reached 77.31 to 87.14 MHz out of context |
| The visit end at a grant with up to 16 queued on a ring of two | shares-window8-2 at 0.649 |

The lone-offer restriction on every ring cut pair-16-1-1-mixed on seed 1 and
weight1_16, whose last LLIDs are lightly loaded but whose lone offers carry
the port, so it applies only to a ring that fits in the slots.

## Design review

An independent review of the change worked cases through the grant unit
bench (*Design review*, R1 to R6). It found the JOIN whose round was not yet
known taking the lone offers (now fixed), the share losses above (listed),
the out-of-context timing below, the lone offers of a ring of two at 5 to 16
queued and the reset value of the new slot flag (both weaknesses, the second
fixed with the JOIN), and a calendar link upset reported twice when the scrub's
write and a walk read of the same word meet (calendar case, seed 18, older
than the change and listed).

## Timing

Out of context at 100 MHz, `flow/ooc/run_ooc.sh grant_pipe`:

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 5d0933c | 103.53 | 94.09 | 87.63 |
| ef9f10e, five contexts and the visit end | 93.14 | 95.79 | 96.74 |
| ef9f10e with the renewed deficit chosen by the queue test alone | 91.59 | 87.67 | |
| ef9f10e with the visit end on the raw queue count alone | 90.86 | | |
| 0e11816, the ooc-grant stage of the sign-off | 88.28 | | |

Seeds 4 and 5 of 5d0933c give 95.79 and 94.22 MHz. On ef9f10e seed 1's worst
path runs from the enqueue count through the queue-length compare and the emptied
cache into the dequeue entry's write-back (10.74 ns, 3.27 ns of logic). The two
attempts to shorten it moved the worst path elsewhere without a gain. On
0e11816 the worst path runs from the dequeue entry's write-back through the
round logic and the cache take back into the write-back (11.33 ns, 3.19 ns of
logic and 8.14 ns of routing). The grant unit grows from 5,762 to 6,070 LUT4 and from 168 to 183 TRELLIS_DPR16X4.

## Sign-off of 0e11816

`make release JOBS=12 RELEASE_FLAGS=--keep-going` ran on a clean clone of
0e11816 with an empty build folder, in 3,478 s. Its pnr-seeds stage was
stopped by mistake, by a command meant for another run, before its seeds
finished, so pnr-seeds and bitstream then ran in a second clean clone of the
same commit (`RELEASE_FLAGS="--keep-going --only pnr-seeds,bitstream"`), which
passed both in 2,416 s.

| Stage | Result | Seconds | Record |
|---|---|---:|---|
| lint | pass | 17 | |
| unit | pass | 269 | 11 suites, grant 84 of 84; known misses `shares-window2`, `shares-window8-2`, `shares-window4-3` and `walk-16-1` |
| synth | pass | 422 | 55,000 LUT4, 5,710 CCU2C, 31,583 flip-flops, 208 DP16KD, 1,361 TRELLIS_DPR16X4 |
| tb | pass | 691 | 62 passed, 0 failed, no known miss |
| hold-demo | pass | 1 | |
| ooc-grant | fail | 112 | 88.28 MHz of 100 on seed 1 |
| rates | pass | 697 | rate16, rate1000, backlog1 40.00 M/s on every port, drain 40.37 |
| shaping-rates | fail | 841 | shape_parked: LATE_RESTAMPS 4 on ports 0 and 1; shape_mix 39.97 to 40.00 M/s, the other three pass |
| coverage | pass | 1,747 | 3,889 of 4,004 lines, 97.1 % |
| fourstate | pass | 1,371 | 0 unknown samples over 40 us |
| netlist-runs | pass | 2,762 | 13 scenarios pass with the RTL's counts, stats fails only in its 106 allowed racing reads; 48 left out |
| pnr-seeds, second clone | pass | 2,413 | seeds 1 and 4 meet every clock, seeds 2 and 3 miss `alloc_clk` |
| bitstream, second clone | pass | 2 | seed 1 packs |

| Seed | `alloc_clk` MHz | Worst slice path | Link clocks MHz | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 77.42 | port 3, S0 side LLID (12.92 ns) | 173.76 to 187.65 | 0 | 2,973 arcs, 26 crossings, 0 failures |
| 2 | 72.57, missed | port 3, the free list's `force_spill` (13.78 ns) | 180.80 to 189.43 | 0 | same |
| 3 | 73.79, missed | port 3, the free list's `force_spill` (13.55 ns) | 177.40 to 188.57 | 0 | same |
| 4 | 76.30 | port 0, a store link address (13.11 ns) | 168.80 to 189.36 | 0 | same |

```
g_port[3]             12.92   77.42     0.42  g_port[3].u_slice.u_grant.s0_side_llid_TRELLIS_FF_Q_9.DI
g_port[3]             13.78   72.57    -0.45  g_port[3].u_slice.u_store.u_free_list.force_spill_TRELLIS_FF_Q.DI
```

The placement uses 74,780 TRELLIS_COMB (89.4 %, 72,377 on 5d0933c), and its
picture for seed 1 is `pnr_0e11816_seed1_placement.png`. The shortest gearing
transfer has 0.13 ns of route beyond the clock skew, on seeds 3 and 4. A
place and route of ef9f10e, before the fixes of the review, met `alloc_clk`
on seeds 2 and 3 (75.57 and 76.78 MHz) and missed it on seed 4 (74.35 MHz),
and its seed 1 was stopped before it finished.

## Allocator and scheduler budget

`flow/unit_budget.sh 0e11816`, the largest slice against release 1.0
(`baseline_1_0.md`). Sites count LUT4, CCU2C twice and TRELLIS_DPR16X4 six
times.

| Allocator plus scheduler, largest slice | Release 1.0 | 0e11816 | Limit |
|---|---:|---:|---:|
| LUT4 | 8,933 | 8,901 | 9,826 |
| CCU2C | 622 | 748 | |
| TRELLIS_DPR16X4 | 144 | 268 | |
| sites | 11,041 | 12,005 | 12,145 |
| flip-flops | 3,729 | 4,225 | |

## Not checked

The Murphi models were not updated or run. The netlist runs of the new
scenarios were not tried, since they count grants inside the slices.
