# Planted faults in the shaping logic

Rows F014 to F018 are the first planted faults in the shaping logic of the field upgrade: the calendar, and the bucket, parking and read-back logic of the grant pipeline. They were drawn with seed 5 and run on the RTL of 837abc9, which the commits that add them (24447e1 for F014 to F017, abf9ae9 for F018) leave unchanged.

## Drawing

`flow/faults/draw.py` takes three options for a restricted draw. `--files` takes comma-separated globs, `--lines-matching` keeps only the lines whose text matches a regular expression, and `--check` judges every drawn row by a command of your own instead of its unit suite. Lines are still ranked by the hash of seed, file, text and occurrence, so a restriction removes candidates but never reorders them. The note of each row records its restriction, so you can repeat the draw. The calendar and the profile table are now mapped to the grant unit suite, which builds both. Before that, a draw from `rtl/alloc/calendar.sv` found no candidate line.

The rows were drawn in this order, each command appending one row:

```
python3 flow/faults/draw.py --count 1 --seed 5 --files rtl/alloc/calendar.sv
python3 flow/faults/draw.py --count 1 --seed 5 --files rtl/alloc/grant_pipe.sv --lines-matching \
  'bucket|park|level|stamp|burst|s[12]_trusted|refill_trusted|shaped|reaches|least|capped|product|readback|delta|profile|rate|mantissa|exponent'
python3 flow/faults/draw.py --count 1 --seed 5 --files rtl/alloc/calendar.sv \
  --check 'tb/top/run.sh shape_parked shape_alone shape_ecc'
python3 flow/faults/draw.py --count 1 --seed 5 --files rtl/alloc/grant_pipe.sv --lines-matching \
  'bucket|park|level|burst|s[12]_trusted|refill_trusted|shaped|reaches|least|capped|product|delta|(?<!re)stamp'
python3 flow/faults/draw.py --count 1 --seed 5 --files rtl/alloc/calendar.sv \
  --check 'tb/top/run.sh shape_parked shape_alone shape_ecc'
```

The first pattern for the grant pipeline also admits the read-back, and it drew F015 there. The second pattern leaves out the read-back, profile and restamp lines, and it drew F017 in the bucket and parking logic. F018 was drawn because the grant unit suite also catches F016, which was meant to need the top level.

## Results

F014 to F017 were run together and F018 alone, each time with `TB_TIMEOUT=900 TB_BUILD_JOBS=2 TB_JOBS=2 python3 flow/faults/run.py --ids <rows> --jobs 2 --timeout 2400`. No drawn row was shown to be equivalent.

| Row | Line | Operator | Mutation | Check | Result | Check time |
|---|---|---|---|---|---|---:|
| F014 | `calendar.sv:496` | stuck_assignment | the corrected report of a link word keeps its reset value | grant unit suite | missed (21 passed, 0 failed) | 109 s |
| F015 | `grant_pipe.sv:344` | off_by_one | `readback_wait[4]` becomes `[5]`, so a read-back never holds the scheduler | grant unit suite | caught by `shape` | 87 s |
| F016 | `calendar.sv:248` | bit_constant_flip | the link table's read enable is tied low | top level, shape_parked shape_alone shape_ecc | caught by shape_parked (1,112 model errors) and shape_ecc (4) | 557 s |
| F017 | `grant_pipe.sv:1614` | bit_constant_flip | the entry written on an ECC event sets the parked bit of a REJOIN or RELEASE offer | grant unit suite | missed (21 passed, 0 failed) | 89 s |
| F018 | `calendar.sv:497` | stuck_assignment | the uncorrectable report of a link word keeps its reset value | top level, shape_parked shape_alone shape_ecc | caught by shape_ecc | 539 s |

F015 and F018 failed with these lines:

```
ERROR period 2699: read-back of llid 900 took 199 cycles
TB ERROR at 601586.7 ns: port 2: 0 flush notices after one uncorrectable word
```

The grant unit suite was also run once on the mutated tree of each top-level row (`TB_JOBS=2 tb/unit/grant/run.sh` in `build/faults/<row>/src`). With F016 it failed `shape` (20 passed, 1 failed, 90 s), so F016 is not a fault that only the top level sees. With F018 it passed (21 passed, 0 failed, 93 s), because the unit testbench plants no error in the calendar's link table. Only shape_ecc catches F018.

## Misses on the first run

F014 and F017 change behaviour, so both stayed active, and the planted-fault stage of CI failed on them until the grant unit testbench gained the checks of *Grant unit checks for F014 and F017* below.

With F014 the slice's corrected ECC count misses every link word that the calendar walk or the scrub corrects. The word is still corrected and rewritten. The grant unit testbench leaves `ecc_calendar` open and plants no link error, so it cannot see the fault. shape_ecc plants link errors at the top level, but it was not run with F014.

With F017 an ECC event (a bad dequeue or shadow word, a lost bucket word or a flush) that meets a REJOIN or RELEASE offer leaves the LLID's parked bit set outside the calendar. Every later offer then skips the LLID while enqueue still counts it busy, so its queue is never served again. The grant suite passed with it at seed 1, so none of its scenarios brought an ECC event onto such an offer and then checked that LLID's queue. The top-level testbench was not run with F017.

## Time

The runs shared a machine with a load average of 20 to 50 on 15 cores. To keep to four cores, two checks ran at a time with two build jobs each, and a top-level check ran two scenarios at a time. CI gives each check five build jobs and runs all of its scenarios at once, so these times are upper bounds for a quiet machine.

| Top-level shaping check | Build | shape_alone | shape_ecc | shape_parked | Whole check |
|---|---:|---:|---:|---:|---:|
| unmutated, first run | 349 s | 53 s | 155 s | 260 s | 609 s |
| unmutated, second run | 315 s | 36 s | 108 s | 184 s | 500 s |
| F016 | 359 s | 36 s | 146 s | 198 s | 557 s |
| F018 | 332 s | 34 s | 123 s | 207 s | 539 s |

Every check ends well inside the 1,500 s that the planted-fault stage allows for one check. shape_parked, at 184 to 260 s here, is the closest scenario to the 300 s that CI gives each scenario of a fault check (`TB_TIMEOUT=300`). If it runs past that on a loaded CI machine, the unmutated shaping check times out and F016 and F018 are reported as not judged.

## Whole stage

You can run the whole planted-fault stage on four cores with `TB_TIMEOUT=300 TB_BUILD_JOBS=2 TB_JOBS=2 python3 flow/faults/run.py --jobs 2 --timeout 1500`, which keeps the CI scenario limit. It was run on abf9ae9. It ran 16 active rows and 10 unmutated checks in 2,582 s and exited with status 1. The log ended with these lines:

```
faults: F014 MISSED, its check passed with the fault planted
faults: F017 MISSED, its check passed with the fault planted
faults: 14 caught, 2 missed
```

Every older row was still caught. shape_parked took 213 s in the unmutated check and 175 s and 160 s with F016 and F018, under the 300 s limit. The longest check was the unmutated shaping check at 557 s.

CI runs six checks at a time. The stage was not run that way here. Instead, the measured time of each check was replayed in the driver's order on six workers. The same replay on two workers gives 2,569 s against the 2,582 s measured.

| Rows | Checks run | Work | Replayed on 6 workers |
|---|---:|---:|---:|
| F001 to F013 | 20 | 3,380 s | 798 s |
| F001 to F018 | 26 | 5,025 s | 1,038 s |

By this estimate the new rows add about 240 s, and the stage stays inside the twenty minutes that CI aims at, with every check far inside its 1,500 s. CI builds with five jobs beside its other stages, so the replay is an estimate and not a CI figure.

## Grant unit checks for F014 and F017

F014 and F017 are no longer missed. Two scenarios and one invariant were added to the grant unit testbench (25775a7 and b1738b1), and the RTL and the fault table are unchanged.

The `calendar` scenario puts 16 LLIDs on one slow profile (0.005 quanta per real-time quantum, burst 64 quanta), so most of them wait on the calendar's lists. Single-bit errors go into the link words of listed LLIDs in cycles without a walk, first for the walk and then for the scrub, which the testbench drives through the link scrub port. Every error must give exactly one corrected report with the LLID as its address and the right scrub flag, raise `ecc_corrected` in the same cycle, and come before the LLID is released. Then one double-bit error is found by the walk and one by the scrub. Each must give one uncorrectable report, a zero link word four cycles later, no release of its LLID and a flush. After the flush the testbench reads the lost word again and expects no report.

The `events` scenario keeps four shaped LLIDs backlogged and sends eight unshaped LLIDs single frames whose drains race an arrival, so enqueue sends REJOIN. At every REJOIN the testbench sends and every release the scheduler takes, it flips one bit of that LLID's dequeue or shadow word, so the returning offer is the first pass to read it. One flush is started with a RELEASE offer in S1, so that it meets the offer in S2. The scenario fails unless each of the four pairings (REJOIN or RELEASE, dequeue or shadow word) is met at least ten times and the flush meets a RELEASE offer. A backlogged LLID that is not parked must be granted within 3,000 cycles.

Every scenario now follows each LLID through parking. An LLID is parked from its PARKED outcome until its release is taken, and released until its RELEASE offer resolves. A second park, a release of an LLID that is not parked, and any dequeue entry written with the parked bit set for an LLID in neither state fail the run. Every flush also checks that nothing is released while it runs and that the calendar is empty when the scan ends.

### Results

You can repeat the runs with `TB_TIMEOUT=900 TB_BUILD_JOBS=4 python3 flow/faults/run.py --ids F014,F017 --jobs 2 --timeout 2400` and `python3 flow/faults/run.py --ids F015`. Both were run on b1738b1. The driver found each line where the table puts it, F014 now at `calendar.sv:507` and F017 at `grant_pipe.sv:1619`, and the unmutated grant suite passed as the baseline of both runs (74 s and 85 s).

| Row | Result | Failing scenario | First error | Check time |
|---|---|---|---|---:|
| F014 | caught (22 passed, 1 failed) | calendar | `ERROR period 1603: llid 14 released with its link error unreported` | 72 s |
| F017 | caught (22 passed, 1 failed) | events | `ERROR period 19: llid 5 written parked outside the calendar` | 68 s |
| F015 | caught (22 passed, 1 failed) | shape | `ERROR period 2699: read-back of llid 900 took 199 cycles` | 86 s |

With F017 the first REJOIN of LLID 5 met its flipped dequeue word in S2 at period 18, and the entry was written parked in the next cycle. With F014 the walk corrects every planted word and releases the LLID, but no report comes.

The calendar scenario was also run once with F018 planted by hand in a copy of the tree, outside the driver, and failed. Without the uncorrectable report no flush starts, and the LLIDs behind the lost word are still busy at the end. F018 stays judged by the top level.

### Suite time

| Commit | Command | Result | Wall time |
|---|---|---|---:|
| 1e7fdd3 | `TB_JOBS=4 tb/unit/grant/run.sh` | 21 passed, 0 failed | 54.5 s |
| b1738b1 | `TB_JOBS=4 tb/unit/grant/run.sh` | 23 passed, 0 failed | 54.2 s |

The new scenarios simulate in 2.1 s and 1.5 s, so the build still sets the suite's time. Both runs had a load average of about 5 on 15 cores. The two new scenarios also passed at seeds 2 to 8 (`+seed=<n>`).

### Not run

The whole planted-fault stage was not run again, and neither were the top-level shaping scenarios. `sweep` remains the suite's expected failure.
