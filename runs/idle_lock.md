# Lock on idle-only traffic with skewed lanes

A link whose lanes arrive one bit apart never locked on idle blocks. Each lane
hunted alone for 16 valid headers, and an idle block repeats, so a lane shows
a valid header at two offsets or more. Lane 3 of an idle block (`10` and
twelve zeros) also reads `01` one bit early. The lanes settled on offsets that
no CRC check could confirm, the joint search that followed moved all lanes
together and kept their wrong spacing, and the hunt went round for ever. The
link unit testbench on the old receiver, idle traffic, lanes 0 and 2 one bit
late:

```
link_rx_tb: idle only, offset 3, lanes delayed one bit 0101, seed 54
  cycle 1759: initial lock: no lock within 1750 cycles
FAIL link_rx_tb: 2 errors
```

The receiver now tries each of the 210 alignments that a skew below one UI
allows (14 base offsets, each with any set of lanes but not all one bit late)
and judges each on one whole block, by its four headers and its CRC. A script
reads every idle block at every alignment within two bits of the true one and
finds none that passes:

```
idle_alias: sequences 0 to 511 done, 0 aliases
idle_alias: PASS no idle block passes at a wrong alignment
```

With a spread of 13 bits, which the hunt never tries, it finds 9 aliases and
fails, as it must.

Both receivers were run on the same matrix of the link unit suite: 14 bit
phases times 16 lane skews (each lane at 0 or +1 bit), 20 events each starting
with a loss of lock, with the 500-block lock limit of the specification.

| Traffic | Old receiver (6bf5cb8) | New receiver |
|---|---|---|
| Idle only | 196 of 224 failed, worst lock 52 blocks among the rest | 0 failed, worst lock 250 blocks |
| Full load | 0 failed, worst lock 424 blocks | 0 failed, worst lock 257 blocks |
| Mixed | 0 failed, worst lock 250 blocks | 0 failed, worst lock 259 blocks |

Out of context the new receiver reaches 203.13 MHz at the 200 MHz target
(seed 1, 469 LUT4, 514 TRELLIS_FF), against 200.44 MHz in `ooc.md`. The top
level passes all twelve CI scenarios. Its errors scenario had relied on a
three-block lane slip that happened to hit a data block, and with the new lock
time it fell between two. The bench now starts every slip on a data block.

On the full device, seed 1 with the new receiver and the new statistics
together, `rx_clk_l` reaches 169.23 MHz and `rx_clk_r` 169.09 MHz, and every
other clock is met too (figures in `stats_arrays.md`). Seeds 2 to 4 were not
run.
