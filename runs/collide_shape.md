# collide_shape on the shaping RTL

collide_shape was run on 1c6dc94 with `TB_BUILD=build/o0 TB_VFLAGS="--assert -CFLAGS -O0" tb/top/run.sh collide_shape collide01`. collide01 passed in 206 s. collide_shape ran 6,470 us of simulated time in 873 s and failed its weight bin on both ports, with no model error.

| Scenario | Sim time | Wall | Dual grants a port | Weight bin | Parks a port | Drops |
|---|---:|---:|---:|---:|---:|---:|
| collide01 | 1,552 us | 206 s | 21,599 and 20,223 | reached | 0 | 0 |
| collide_shape | 6,470 us | 873 s | 8,163 and 7,946 | 41 and 38 | 2,317 and 2,347 | 64,605 |

## Cause

A trace of port 0 (grant pipeline S2 flags, channel open bits, grants, outcomes and releases) shows why. After each release the bucket holds 1,200 to 1,400 quanta, and the LLID gets only two or three dual grants. At 35 M/s (717 M quanta/s) the queue of the LLID is emptied by the channels, which carry 781 M quanta/s, so each arrival is granted alone by whichever channel is open. The channels then open two cycles apart and the dual grants stop until the next park lets both fall behind real time. About one grant in ten is part of a dual grant here, against four in ten in collide01, so the weight writes meet a dual grant about ten times less often. While the LLID is granted at its shaped rate, which is below 35 M/s, the queue grows instead and fills the pool, which gives the drops and the long run.

A dual grant of a shaped LLID therefore needs the LLID backlogged while it is on the ring, which means offered load above the port's 781 M quanta/s in those periods, and an average offered load below the profile rate so that the pool does not fill.

## Attempt that failed

Traffic at 40 M/s stalled one microsecond in four (615 M quanta/s on average), profiles at 7/8 and 15/16 of 50 Gb/s, and a window of 512 quanta, so that the channels would stay ahead of the horizon through a park, were tried with `+collide_writes=300` at -O0. The queue stayed bounded (no drop, 151 and 145 parks), but only 210 and 189 of 28,000 grants a port were dual grants and the weight bin got 0 and 1. A window above one frame lets a channel that fell behind grant alone on the next offer, so the channels do not stay level. The change was not kept.

## Open

collide_shape still fails its weight bin and still runs past the CI time. The bins for a park, a release and a profile write in flight, and the flush and scrub bins with a shaped LLID, are not built. The next step is the window of 16 with bursts at 40 M/s and a stall pattern tied to the park and release times, measured with the same trace.

## Bins for a park, a release and a profile write

A rewrite of the scenario was tried on the shaping line after 1e7fdd3 and not
kept. It shaped the LLID to 50 Gb/s, rewrote its weight and profile rate
every round, and in a second part cut the rate until the LLID parked and
wrote it back to release it, with new bins for a park, a release offer and a
profile write meeting a dual grant. On ports 0 and 1 the park bin reached
267 and 141 and the release bin 151 and 114, but the weight bin fell to 12
and 12 (from 26 and 39, with about 1,150 instead of 2,030 weight writes to
stay under 400 s) and the profile bin reached 41 and 48. It also no longer
moved the LLID between two profiles. A trace showed the two channels opening
two cycles apart for a shaped LLID alone on its ring, with the second
descriptor seldom cached, so a weight write met a dual grant only about once
in 130 writes. The cause of the spacing was not found. It needs a look at the
chase's read limit for shaped LLIDs in S3 of the grant pipeline.
