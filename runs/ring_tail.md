# Ring tail at a full stage

The scheduler's ring tail takes up to two entries a cycle, a rotation, a join
or a release, through a stage of four registers that passes one entry a cycle
on (*Specification*, Scheduler). `room_for_first` in `scheduler_queue` lets a
rotation in only while the stage keeps a place for a second entry after that
cycle's move. With that test one place too generous
(`stage_left + 3'd1 <= 3'(STAGE_DEPTH)` at line 56), a rotation and a join
that meet at a stage holding three entries both go in, and the second
overwrites the oldest queued entry. Every CI check passed with that fault on
97f520b.

## Why no scenario saw it

A probe module, bound to each scheduler for this run only and not committed,
counted the stage's fill over the 54 CI scenarios of 97f520b
(`tb/top/run.sh` with the probe in `TB_VFLAGS`, all on seed 1). The stage held
at most three entries in any scenario (ecc, joiners_w1_backlog and
joiners_w1_level), so no cycle ever offered two entries for its last place,
and the fault had nothing to act on.

## The scenario

join_bursts queues 12 frames of 1,500 bytes for each of 32 LLIDs per port at
line rate, and then sends 20 bursts, 4 us apart, of 96 single 64-byte frames
at line rate, each to the next of 800 other LLIDs. A 1,500-byte frame takes
190 quanta, three visits at the reset weight, so the backlogged LLIDs keep
rotating while each burst joins LLIDs at 0.57 a cycle. The bench counts the
cycles in which two of a ready rotation, a join and a release want the
stage's last place, and fails a port with fewer than 10.

Run on e2454bb (`tb/top/run.sh join_bursts`, 56 s):

```
[169380.0 ns] port 0: 54 cycles with two entries for the last place of the ring tail's stage
[169380.0 ns] port 2: 52 cycles with two entries for the last place of the ring tail's stage
join_bursts PASS sim 1381.9 us, sent 9216, delivered 9216, dropped 0, max latency 143344 ns, ... model errors 0, bench errors 0
```

Ports 1 and 3 count 54 and 52, as their neighbours on the same side. The
clean-clone CI of e2454bb gave the same counts and wall time, and `+seed=2`
and `+seed=3` give the same counts, because the traffic is directed.

## The fault planted

The fault was planted in a copy of `scheduler_queue.sv` passed in
`TB_DUT_FILES`, once with the bench built as in CI and once with
`TB_VFLAGS=--no-assert`, so that only the checks at the ports remain.

| Build | Result |
|---|---|
| e2454bb, no fault | PASS, 9,216 of 9,216 delivered, model errors 0 |
| fault, as in CI | FAIL at 24,593 ns: `scheduler_queue: join lost on a full stage` on port 1, no summary |
| fault, assertions off | FAIL: 2,108 of 9,216 delivered, model errors 7,116, bench errors 80 |

With assertions off the first errors come at 55.7 us, when every port grants
LLID 664 a frame while none of its frames waits:

```
REF ERROR port 0 at 55845 ns: record llid 664 ch 0 start 5559 length 11 count 1: only 0 frames of this LLID were waiting
TB ERROR at 397580.0 ns: port 0 queued after drain: register 1048 reads 000006ef, expected 00000000
```

After the drain QUEUED_TOTAL reads 1,775 on every port, and 1,777 of port
0's 2,304 descriptors never leave. These counts include every later effect of
the first overwrite, since a stage that counts five entries in four registers
goes on losing and repeating entries.

## Not checked

No release reaches a full tail in join_bursts, because none of its LLIDs is
shaped. The release's side of the rule is therefore not exercised by any
scenario. The netlist runs leave join_bursts out, because its count reads the
scheduler inside the slices. The grant unit suite was not run with the probe.
