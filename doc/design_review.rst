Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and worked from the requirements and the plan alone. Each row below
is a fault they showed with a concrete case, the fix taken, and the test or run
that shows the fix. A second reading of the plan added the cases S1 to S6, and
the protocol models added the M rows. The "Covered by" column names a test that
exists in this repository; where none exists yet, it says so.

Severity is high when the fault loses, duplicates or misorders traffic or misses
a rate of the requirements, and medium when it needs an unusual sequence of host
or clock events.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scheduler offered the ring head again and again until its outcome
       returned three cycles later, so one-frame visits used two or three offer
       slots. With 1,000 LLIDs each sending one descriptor every 25 us the port
       reached only 25 to 37.5 M/s.
     - high
     - The scheduler offers the first three ring entries in turn and never
       offers an LLID again before its outcome is back, except an LLID alone
       on the ring.
     - Grant unit test ``rate1000`` and ``rate16``; top-level scenarios
       ``rate16`` and ``rate1000``.
   * - R2
     - Back-to-back grants of one LLID put the store's clock-to-out (4.26 ns),
       a 64-bit SECDED correction, the multiplier and the remainder arithmetic
       in one 13.33 ns cycle, about 14.4 ns in total.
     - high
     - Quanta are computed at enqueue. The dequeue table caches the head and
       second descriptors already corrected and converted. Store reads land in
       registers before they join the loop.
     - Out-of-context run of one port slice at 100 MHz and of each unit
       (``make ooc``), record in ``runs/ooc.md`` with the slice's critical
       path. The slice reaches 73.9 MHz out of context, short of the
       one-third margin, and its worst path is now the chase's
       link-to-address step, not the grant loop. The full device meets
       75 MHz on seed 1.
   * - R3
     - Channel 1 could not take the second descriptor in the cycle channel 0
       took the head, so an LLID shared by both channels differed from
       "channel 0 followed by channel 1" from its second frame on.
     - high
     - The second descriptor is cached, and channel 1 grants it in the same
       cycle on channel 0's result.
     - Grant unit test with forced dual grants and an enqueue in flight;
       top-level scenario ``collide``; grant pipeline model.
   * - R4
     - One LLID at 40 M/s needs a store read every 1.875 cycles, and each
       address comes from the previous read's link.
     - high
     - The link column has its own short SECDED code, and a corrected link is
       the next read address one cycle later. Reads run ahead of the grants
       into a return buffer (see S4).
     - Grant unit test ``backlog1``; top-level scenario ``backlog1``.
   * - R5
     - The store budget left out the tail-link write. Draining a backlog at
       more than 55 M/s needed 166 to 188 M accesses/s of the 150 M that two
       ports give, and the descriptor FIFO overflowed without a count.
     - high
     - The link sits in its own EBR column with its own write enable. Each
       descriptor column carries A + G and the link column A + G + abs(A - G).
       Enqueue has first claim on port A, and a chase read without a port slot
       is retried.
     - Enqueue and store unit tests; top-level scenario ``drain``.
   * - R6
     - The packers filled codewords on their own idle timer. A later grant
       could land inside a fill, the packer's position drifted from the
       allocator's, and a 55 ns timer filled on ordinary gaps.
     - high
     - The execute stage owns each channel's position and codeword remainder
       and issues fills only when real time plus the commit lead reaches the
       allocation position.
     - Grant unit test fill checks; reference model payload check in every
       top-level scenario; scenario ``fill25``.
   * - R7
     - Two packers merged around each other's grants of one LLID and wrote
       records out of frame order, so a 1,500-byte frame landed in a 384-byte
       envelope.
     - high
     - At most one envelope per LLID is open across both packers, and records
       leave in grant order.
     - Packer unit test ``pack_directed`` (windows alternating between
       channels); reference model order check.
   * - R8
     - Channel real time counted from the board reference drifts from the
       MAC's channel time, 1 us after 10 ms at 100 ppm.
     - high
     - Each side's real time is counted from its forwarded clock and crosses
       into the allocator clock Gray-coded.
     - Time base unit test at plus and minus 100 ppm; top-level scenario
       ``drift``.
   * - R9
     - The scrub wrote corrected words back over newer updates from the grant
       pipeline or enqueue, granting a descriptor again.
     - high
     - The scrub only reads. Each table's own writer rewrites a corrected
       word, and a store write-back is cancelled if another write to that node
       is in flight.
     - Handoff model (scrub rewrite through the owner); scrub unit tests
       ``pass`` (one error in every table under traffic), ``double``,
       ``alone``, ``busy`` and ``same``; replay unit races of a scrub rewrite
       against the writer of each table (store link, store descriptor,
       shadow, enqueue and dequeue tables) at ten offsets from before the
       read to after the rewrite, with ``race_armed`` failing as it must;
       top-level scenario ``ecc`` (single-bit errors in every table of every
       port at 40 M/s, each corrected, with no descriptor lost, repeated or
       reordered).
   * - R10
     - A reset of one domain reset only its half of each asynchronous FIFO,
       so stale entries were read again (324 replayed descriptors in the
       worked case).
     - high
     - Both halves of every asynchronous FIFO are coupled: each side's reset
       reaches the other as a synchronized, stretched copy, and a reader sees a
       partner in reset as empty.
     - Asynchronous FIFO unit test with each side reset alone; top-level
       scenario ``resets``.
   * - R11
     - A stopped forwarded clock froze the lock state at "locked", so nothing
       was flushed, and nothing restarted the X2 gearing when it returned.
     - high
     - A clock-activity monitor per side in the allocator clock, and an
       ECLKSYNCB and CLKDIVF restart sequencer on the control clock.
     - Time base unit test ``chan_time_events`` (clock stop); top-level
       scenario ``errors`` (clock stop case).
   * - R12
     - The QSPI domain's synchronized reset release needed two ``qspi_sck``
       edges, which are the first edges of the next command.
     - medium
     - The QSPI target is held in reset by ``cs_n`` high and released
       asynchronously while the clock is stopped.
     - Control unit tests ``power_on_read``, ``power_on_write``,
       ``power_on_slice_write`` and ``ctrl_reset_command``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On an idle port an LLID's frames end exactly at a payload end, so no
       fill is issued and the envelope waits for unrelated traffic. An LLID
       sending slightly faster than one channel keeps channel 0's envelope
       open for hundreds of microseconds.
     - high
     - A packer closes an envelope whose start has come within one payload of
       the horizon (real time plus commit lead), whether or not a codeword is
       open.
     - Packer unit test ``pack_directed`` (time close); top-level scenario
       ``idle``.
   * - S2
     - Channel 1 holds {F1} of LLID 5, then both channels grant LLID 5 in one
       cycle (F2, F3). Writing channel 0's record first sends {F2} ahead of
       {F1}.
     - high
     - Envelopes open before the cycle are written first, then envelopes
       opened in the cycle in channel order. The merge takes three records in
       one cycle.
     - Packer and record merge unit test ``pack_directed``, which runs this
       exact case.
   * - S3
     - After one descriptor is dropped (CRC error or full pool) the MAC
       matches every later record of that LLID to the wrong frame.
     - high
     - Descriptors carry a 9-bit link sequence number. Lost blocks (sequence
       gaps), drops and flushes are returned as drop and flush notices on the
       record link, ahead of any later record.
     - Link receive unit test (loss entries); reference model notice checks
       in the top-level ``errors`` scenario.
   * - S4
     - One backlogged LLID served by both channels reached only 37.5 M/s,
       because the next offer waited for the second store read after a
       double grant.
     - high
     - The chase engine follows links one read per cycle and runs ahead of the
       grants into a return buffer, up to four descriptors per LLID.
     - Grant unit test ``backlog1``; top-level scenario ``backlog1``.
   * - S5
     - A Gray-coded time count skewed by one destination period (13.33 ns)
       can read a count that goes backwards.
     - high
     - The skew of each Gray-coded bus is bounded by the shorter of its source
       and destination periods (6.67 ns here), and the time base ignores
       negative and implausible deltas.
     - Routed-delay crossing check on the full place and route; time base
       unit test.
   * - S6
     - Raising ``cs_n`` 20 ns after the last ``qspi_sck`` edge reset the
       request and held data before the control domain took them.
     - high
     - ``cs_n`` resets only the shift register and bit counter. The request
       toggle and the held command sit in registers that ``cs_n`` does not
       reset.
     - Control unit test ``write_phase_sweep`` (``cs_n`` rising 20 ns after
       the last edge at 80 phases against the control clock).

Changes found by implementation
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the transmit lanes and their forwarded clock alone in banks 7
       and 2 and the receive lanes in banks 6 and 3, each bank's first edge
       clock is ECLK0, so both clock dividers of a side ask for CLKDIV0 and
       the packer cannot route the second one.
     - high
     - The forwarded transmit clock of each side moves into the receive bank
       (R4/T5 in bank 6, R29/T28 in bank 3), so transmit takes ECLK0 and
       receive ECLK1 on each side. The transmit lanes stay in banks 7 and 2.
     - ``flow/pins/check_clocks.py`` after every place and route; full-size
       runs in ``runs/pnr_first.md`` and ``runs/pnr_seeds.md``, where both
       PLLs reach their side's ECLKSYNCB and the dividers of each side take
       different edge clocks.
   * - P2
     - With any lane one bit behind the others on idle-only traffic, each
       lane's header hunt settled on the first offset with a valid header.
       An idle block repeats, and lane 3 (``10`` and twelve zeros) also reads
       ``01`` one bit early, so the CRC check failed on every attempt and the
       link never locked. A link comes up on idle blocks after every power-on
       and loss of lock.
     - high
     - The hunt judges whole blocks by their headers and CRC over the 210
       alignments that a skew below one UI allows (*Specification*,
       Alignment and lock).
     - Link unit tests: every bit phase with every combination of lanes at
       0 and +1 bit, each with a loss and relock, in idle, full and mixed
       traffic, and ``idle_alias`` for every idle block.
   * - P3
     - A double error planted in a store node that no read reached stayed in
       the RAM after the flush it caused, and each scrub pass found it in the
       free node and flushed the slice again.
     - medium
     - The scrub poisons a node it finds uncorrectable (zero descriptor word,
       length zero) under the usual write-back watch and does not flush. A
       chase read of a poisoned node flushes the slice.
     - Scrub unit tests ``store_double`` and ``double``; top-level scenario
       ``ecc``, which lets the scrub poison every lost word and then requires
       a clear alarm.
   * - P4
     - A second loss of lock while the descriptor FIFO holds several hundred
       entries gives each dropped entry a drop notice of its own, and the
       notices, which go ahead of queued records, delay records of other
       LLIDs past the MAC's commit lead (922 quanta late).
     - high
     - During a link-loss flush enqueue merges consecutive drops into one
       notice of up to 64 sequence numbers (*Specification*, Drop and flush
       notices). Because it then drops faster, it also counts the entries
       waiting when it sees a loss, and a resync entry among them never ends
       the search (*Specification*, Link loss, flush and relock). In
       ``relapse`` port 0 now sends 10 drop notices instead of 520, and the
       smallest commit-lead margin is 851 quanta instead of 922 quanta late.
     - Top-level scenario ``relapse``. Enqueue unit test ``stale_resync``,
       which also runs against a planted rule that lets any resync entry end
       the search and must fail. Row P5 later replaced the merged notices.
   * - P5
     - A notice could name a FIFO entry that had waited out a flush or a
       reset, after more than 511 later descriptors, and the MAC resolved it
       against a later descriptor of the same number. With a link that
       relocks at once, the flush notice named the resync entry 558
       descriptors after it at the end of the scan, and a second loss then
       dropped the entries behind it with notices up to 578 descriptors old.
       After a 100 us transmit reset at 40 M/s the flush notice named an
       entry 922 descriptors back. An allocator reset also resets the
       receive side through ``side_alive``, so its first entry was fresh.
     - high
     - Every flush drops each FIFO entry it reads, without a notice, and the
       flush notice names the number after the last entry dropped or the
       first descriptor kept. Loss and resync entries ahead of a flush
       notice that no flush precedes, as after an allocator reset, are
       dropped the same way. The
       MAC resolves each number among the 511 descriptors it sent last and
       the next one (*Specification*, Drop and flush notices). A flush now
       costs the descriptors that arrive during its scan.
     - Top-level scenarios ``relapse_worst`` and ``long_resets`` (100 us) in
       the CI set and ``long_resets_1ms`` under ``make notices``, where the
       MAC model compares every notice with the FIFO entry it came from;
       enqueue unit tests ``flush``, ``flush_level``, ``stale_resync``,
       ``tx_flush`` and ``reset``.
   * - P6
     - Each return of a stopped forwarded clock put the time base 72
       forwarded-clock cycles (93.75 quanta) behind the MAC, because the
       receive restart stops the edge clock for 240 ns while the MAC's clock
       runs. The loss added up, so after a second stop a record that waited
       the worst case missed the MAC's lead (52 and 65 quanta late in the
       worked case).
     - high
     - The time base adds back the cycles that each restart hides, 72, or 71
       when ``rx_clk`` stopped high, and counts half ``rx_clk`` cycles, so it
       stays within one ``rx_clk`` cycle of its offset to the MAC after any
       number of stops (*Specification*, Channel time and positions).
     - Top-level scenario ``clockstop`` (six stops of each side, the error
       counted after every restart, a record held to the worst wait);
       time base unit test ``chan_time_events``.
   * - P7
     - The receive aligner decided each slip from the raw block headers
       through eleven LUT levels, and ``rx_clk_r`` met 150 MHz by 0.04 ns on
       one release seed and missed it on two seeds of an earlier commit.
     - medium
     - The header-uniform compare and the hunt's quiet state are formed a
       cycle early and registered, so the slip decision starts from flags.
       Lock behaviour is unchanged cycle for cycle.
     - Link unit suite (681 case logs equal to the release RTL);
       ``runs/rx_align.md`` (out of context at 200 MHz, four seeds);
       ``runs/pnr_defects.md``.
   * - P8
     - The release routes met ``alloc_clk`` by 0.04 ns on seed 1 and missed
       it by 0.18 ns on seed 2, on the quanta correction after the
       descriptor RAM into a chase entry and on the free list's pointer
       into the store's port B address.
     - medium
     - The chase registers the returned quanta raw and corrects them as the
       descriptor lands, and the free list forms its port B address and
       claim a cycle ahead (*Specification*, Chase and Descriptor store and
       free list).
     - Grant, enqueue and scrub unit suites; ``runs/pnr_store_margin.md``
       and ``runs/pnr_defects.md`` (four seeds met).

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A drained tail stays allocated until enqueue accepts the DRAIN, and the
       chase frees a node when it reads its link while the descriptor may
       still be cached, so free plus queued drifts both ways when queued counts
       descriptors.
     - medium
     - A granted node whose link is still awaited is parked and counts as
       free. The dequeue table keeps the nodes of its cached descriptors, the
       grant pipeline frees or parks every granted node and releases a parked
       holder when it next merges descriptors for that LLID, and the chase
       frees none. The queued count is kept in descriptors.
     - Handoff model traces ``model_free_count_tail.txt`` and
       ``model_early_free_reuse.txt``, replayed by the grant unit scenario
       ``handoff``; the pool check (free plus parked plus queued, and every
       freed node granted) in every grant unit scenario; the descriptor
       assertion and the node ownership check in ``port_slice`` in every
       top-level scenario.
   * - M2
     - A scrub read a link word, the node was allocated and linked, and the
       write-back restored the old word, so the chase followed a stale link.
     - high
     - A scrub read arms a watch on its node, any write to the node disarms
       it, and the write-back happens only while armed.
     - Handoff model, ``model_scrub_link_clobber.txt``, replayed against
       the slice by the replay unit suite; scrub unit tests
       ``store_watch_*`` (descriptor write, link write, allocation, free and
       free-list push between read and write-back), with
       ``store_watch_left_out`` and the replay's ``scrub_armed`` failing as
       they must.
   * - M3
     - A DRAIN sent just before link loss was never taken, so the pool reset
       waited forever.
     - high
     - The pool reset waits until no message is in flight. The RTL ignores
       DRAIN during a flush and resets the pool after the scan, with the
       same outcome.
     - Handoff model, ``model_flush_drain.txt``; top-level scenario
       ``errors``.
   * - M4
     - An LLID offered again in the cycle its outcome leaves S3, or two offers
       of one LLID separated by another, read a dequeue entry that missed the
       write-back.
     - high
     - S1 patches the RAM output with the write-backs of the read cycle and
       the next, and S2 bypasses S3.
     - Grant pipeline model, ``model_scrub_offer_collision.txt`` and
       ``model_reoffer_collision.txt``; grant unit tests.
   * - M5
     - Returns piled up beyond the return buffer while offers held S0.
     - high
     - The chase starts a read only while the buffer has room for it and for
       every read still in flight.
     - Grant pipeline model, ``model_return_overflow.txt``; assertion in the
       chase.

Field upgrade
-------------

The peak-rate shaping of the field upgrade was reviewed in the same way, by a
reviewer who had no part in it and worked from the requirements, the release
1.0 specification and the shaping plan. The five faults below were accepted
and the plan was changed, and none eased a requirement. The grant-pipeline
model's shaped run (grant_park) and the top-level scenarios in the last column
exist and run on the shaping RTL. Every shaping scenario passes in the
top-level CI set of release 1.1, and of the five run at full length every one but
``shape_parked``, which carries 40 M/s but counts late restamps beside a
backlogged LLID alone on its ring (run record *Release 1.1 runs*). The
allocator and scheduler of release 1.1 take fewer LUT4 than those of release
1.0, and the design places on the device at 82.6 %.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Rate, reciprocal, burst, tokens, stamp and calendar link per LLID need
       about 72 data bits (91 with SECDED), 7 EBR a slice, against the 3 a
       slice that release 1.0 leaves spare, 224 of 208 for the device.
     - high
     - 64 profiles a slice hold rate, burst and reciprocal in distributed RAM,
       and each LLID names one in its weight word's spare bits. The bucket
       level and stamp take a bucket word of 36 bits (2 EBR) and ten spare
       bits of the dequeue word, and the calendar link a word of 18 bits
       (1 EBR), each with its own SECDED code and writer, 208 of 208
       (*Specification*, Peak-rate shaping).
     - ``flow/unit_budget.sh``: 208 of 208 DP16KD, 3 a slice for shaping;
       the allocator and scheduler of release 1.1 at 7,566 LUT4 against
       8,933, with flip-flops 13.1 % and carry cells 10.9 % over release 1.0
       (run record *Release 1.1 runs*). Top-level scenarios ``shape_slow`` and ``shape_fast``
       (accuracy at the slowest and fastest rates), and the reference
       model's serial rate runs (``make shaping-rates``).
   * - U2
     - An LLID that parks with a positive deficit keeps up to two descriptors
       in a chase context for its whole wait (440 us at 6.4 Mb/s). Four such
       LLIDs take every context, and a backlogged unshaped LLID starves.
     - high
     - The chase limits its reads by the bucket as well as by the deficit and
       takes the lower limit: 2 when the bucket is not above zero after the
       offer, 3 when it is above zero and 4 when it is above the cached
       head's quanta.
     - Top-level scenario ``shape_parked`` (four slow shaped LLIDs parked
       beside a backlogged unshaped LLID, 40 M/s on the port, and 990
       shaped-out LLIDs beside ten backlogged ones), with a check on every
       cycle that no chase context holds a parked LLID. Grant unit case
       ``backlog1-parkers`` (four slow LLIDs parking while one LLID is alone
       on the ring and backlogged).
   * - U3
     - An LLID alone on the ring is offered every cycle. The offers in flight
       behind the one that parks it each report parked, so it is placed in
       the calendar two or three times, its single link is overwritten, and
       it returns to the ring more than once.
     - high
     - A parked bit in the dequeue word, forwarded like the active bit. An
       offer that finds it set grants nothing and reports no outcome, and
       the offer of the release's ring entry clears it.
     - Grant-pipeline model, shaped run grant_park, with the RTL's rule
       that a parking offer starts no chase read (run record *Model checks
       of the hand-off and the grant pipeline*, Parked outcome). Top-level
       scenario ``shape_alone`` (one shaped LLID alone on the ring parking
       and released, with the at-most-once check of the ring and calendar on
       every cycle and its rate), and the reference model's parked-outcome
       tests.
   * - U4
     - The 24-bit real-time position wraps every 42.95 ms, so an LLID at
       64 kb/s parked for about 287 ms is credited 29 quanta instead of 287
       and starves. An idle LLID does not always find a full bucket, and 1 %
       over 1 ms is out of reach at low rates.
     - high
     - A restamp sweep passes every LLID every 109.2 us whether or not the
       scrub runs, within the stamp's 335.5 us, and an elapsed time of 768
       ticks or more is clamped and counted. The calendar takes any wait in
       three levels and parks again after an early release. The accuracy is
       stated as a bound in quanta and as 1 % over 100 frames where that
       bound is below one frame.
     - Top-level scenario ``shape_slow`` (the slowest rate parking after
       its burst, and an LLID idle for longer than the stamp's range finding
       a full bucket); ``shape_fast``; ``shape_mix`` (1,000 shaped LLIDs at
       40 M/s, every grant checked against the model's bucket);
       ``shape_idle`` (idle latency with a full bucket); ``shape_flush``
       (link loss, stopped clock and allocator reset with LLIDs parked). The
       slowest rate over several wraps is run on the reference model
       (``make shaping-rates``), because one frame at 47.7 kb/s takes 258 ms.
       The sweep stops beside a backlogged LLID alone on its ring, which
       ``shape_parked`` at full length counts as late restamps (run record
       *Release 1.1 runs*).
   * - U5
     - The refill product is formed from raw words, so a correctable error in
       the stamp refills a bucket to its burst (355 quanta over the bound in
       the worked case). A profile write in flight cannot reach the product,
       and a parked LLID made unshaped still waits for its release, up to
       287 ms.
     - medium
     - A pass whose refill cannot be trusted (a forwarded bucket with another
       stamp, a non-zero syndrome, a failed index check) takes none and keeps
       its stamp. A profile or index write is never forwarded into a pass
       that has read its weight word, and it drains the calendar, so every
       parked LLID is back on the ring within 2,600 cycles.
     - Top-level scenario ``shape_ecc`` (single-bit errors planted in
       bucket and link words at 40 M/s with the bound checked at every
       grant, upset indexes, and double errors that flush their slice once);
       ``collide_shape`` (profile, index and weight writes meeting offers,
       parked LLIDs and drains, releases meeting rotations and JOINs at the
       ring tail, with the outcomes that *Interface* gives).

Weighted rounds and free-list look-ahead
----------------------------------------

The mends of the release 1.1 defects changed the architecture in two places:
the scheduler's deficits follow rounds of the ring, so that backlogged LLIDs
share the channels by weight, and each free list holds its first three nodes
and follows its links ahead of the pops. A reviewer who had no part in either
change worked cases through *Specification* (Scheduler, Grant pipeline,
Descriptor store and free list, Scrub) and the RTL, and showed four faults in
simulation. D1 and D2 came from the rounds, and D3 and D4 predate both
changes. All four are fixed. D4 at the minimum weight was fixed later by
reads ahead of a visit, which the next review covers. Among the cases that
showed no fault were round forwarding to the offers in flight, a round
count reaching zero with offers in flight, JOIN, REJOIN and RELEASE meeting
a drain or a park, flushes and resets mid-round, weight writes mid-round,
and, for the free lists, pops against fetches in flight, landed links
against pushes, syndromes on followed links and pool resets mid-walk.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The ring entries carry no check bits. One upset of an entry's round
       bit made the round counts disagree with the entries for good, the
       current round never emptied, and the port granted nothing until its
       next flush (16 backlogged LLIDs, no grant from a few thousand cycles
       after the upset to the end of the run).
     - high
     - An offer that finds its LLID waiting for the next round is counted,
       and any offer of the current round clears the count. A whole turn of
       the ring plus the offers in flight without a current-round offer
       restarts the rounds, which puts every counted LLID into the new
       current round, so an upset LLID moves one round early or late.
     - Grant unit cases ``ringflip`` on seeds 1 to 3 (both directions of the
       flip), each passing only if a grant follows the upset within 37
       cycles (27 to 30 seen).
   * - D2
     - With unequal weights, once the lighter LLIDs had spent, the heavy LLID
       was the only one left in the current round, and the offer slots beside
       it held LLIDs waiting for the next round, whose offers grant nothing.
       The heavy LLID was offered once every four cycles, at most 37.5 M
       frames/s, and 16 LLIDs at weights 1,023 and 1 with 64-byte frames got
       24.94 M/s.
     - high
     - While the pipeline counts one LLID in the current round and no slot
       holds a JOIN, REJOIN or RELEASE, the scheduler offers that LLID in
       every cycle, as it offers an LLID alone on the ring, with the decision
       registered a cycle ahead. Its spend starts the next round, so it keeps
       its slot.
     - Grant unit cases ``pair`` at 16 LLIDs 1,023/1, 16/2 and 2/2, 8 LLIDs
       8/1, 4 LLIDs 64/2 and 2 LLIDs 1,023/1, each passing only at 40 M/s
       granted (41.56 to 51.92 seen). Grant pipeline model run grant_last.
   * - D3
     - The scrub writes an uncorrectable link word back as zeros, a valid
       word for node 0. On a node of a threaded free list the list then
       follows that link and hands out node 0 while it is queued.
     - high, after a double-bit upset
     - The scrub writes a lost link as the link poison, the zero link with its
       two highest Hamming check bits inverted and both spare bits of the
       link column set. It is uncorrectable, still recognized after one more
       upset, and never taken for a good link. A free-list fetch that meets
       it reports an uncorrectable word, which flushes the slice before the
       link can reach the list's head, and enqueue takes no node from the
       cycle it sees the report. The chase ignores the poison, which it meets
       only at a tail allocated after the poison, and a later scrub pass does
       not report it again.
     - Enqueue unit case ``poison``: the flush is asked for the poisoned node,
       no held node is handed out and free plus held is 4,096 in every cycle,
       with a second pass, a reused tail and one more upset; it must catch a
       planted zero-link write-back. Scrub unit cases ``store_double``,
       ``store_poison`` and ``double``. Top-level scenario ``scrub_link``,
       which fails on the zero link (node 0 handed out while queued).
   * - D4
     - Two backlogged LLIDs at the reset weight of 2 with 64-byte frames get
       36.65 M/s granted, against 38.95 M/s before the rounds, because a
       spent LLID is held to its two cached descriptors even when it keeps
       its slot.
     - high by the rate rule
     - A ring of at most three LLIDs fits in the offer slots, so none of them
       rotates. Each reads four descriptors ahead whatever its deficit, and
       its spent offers report STAY. On a longer ring a spent LLID keeps its
       slot while it holds more than its cache, counted from the chase
       context's load, and when its offer granted nothing right behind a pass
       of the same LLID whose reads the load does not show yet. At weight 1
       an LLID reads its next visit's third descriptor ahead, while it waits
       in a slot or near the front of the ring queue (*Specification*,
       Chase).
     - Grant unit cases ``pair-2-2-2``, ``pair-2-1-1``, ``pair-2-4-4`` and
       ``pair-3-2-2``, each passing only at 40 M/s granted (46.92 to 62.60
       seen), and ``pair-joiners`` with the check that no LLID rotates out
       holding more than its cache, which ``pair-joiners-unkept`` must fail.
       Top-level scenarios ``rate2`` and ``rate2_64`` (40 M/s and a level
       queue), which fail before the fix. At the minimum weight, grant unit
       cases ``pair-4-1-1`` to ``pair-16-1-1`` (4 to 16 LLIDs), each passing
       only at 40 M/s granted (41.11 to 43.05 on 7368572).

Short rings and the minimum weight
----------------------------------

Three later changes touched the scheduler and the grant pipeline again. On a
ring of one to three LLIDs the scheduler re-offers slots whose offers are in
flight, and an offer that finds nothing cached and at most four descriptors
queued ends its visit while another LLID waits for the next round. At weight 1
an LLID reads ahead of its visit, by keeping its slot while it waits and by a
fetch pass for the front of the ring queue. The chase lookup counts a credit
that allocates a context in the lookup cycle. A reviewer who had no part in
these changes worked cases through *Specification* (Scheduler, Chase) and the
RTL in the grant unit bench, and showed two faults. Among the cases that
showed no fault were shares of deeply backlogged LLIDs with short frames and
unequal weights, rings growing from three to four LLIDs with re-offers in
flight, flushes, resets and ECC events on rings of one to four, the restamp
sweep on rings of two to four, and chase contexts under long channel stalls.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - LLID 0 at weight 1,023 is held at four waiting 64-byte frames, so it
       never empties, and a backlogged LLID at weight 1 joins it on a ring of
       two. LLID 0 gets 0.888 of what it got alone, and the weight-1 LLID
       0.590 of the port (0.855 at weights 8 and 8, 0.727 with three LLIDs at
       weight 8). The visit end takes the LLID for lightly loaded whenever its
       cache is empty.
     - medium
     - None. The visit end is what lets a backlog beside a lightly loaded
       LLID fall, and a queue of four or fewer looks the same in both cases.
       The shares hold for LLIDs that hold more than four, and the limit is
       stated in *Specification*, Scheduler.
     - Grant unit case ``shares-window2``, a listed miss, and
       ``shares-window4`` (a ring of four, which passes).
   * - S2
     - A waiting LLID of weight 1 kept its slot whenever the queue head was
       not a rotation of the current round. With a RELEASE at the head and an
       LLID of the current round behind it, three kept slots held that LLID
       out until the rounds restarted as after an upset: four restarts and 72
       cycles without a grant with 32 LLIDs at weight 1 and joiners
       (38.52 M/s), and two restarts in the CI case ``shape``.
     - high by the rate rule
     - A JOIN, REJOIN or RELEASE at the head also ends the keep, since its
       round is not yet known.
     - Grant unit cases ``pair-joiners-32-1-1`` and ``shape-rounds``, which
       fail on any restart without an upset (40.60 M/s, no restart).

Reads ahead at weight 2, the hold on short rings and the kept spend
-------------------------------------------------------------------

Four further changes touched the grant pipeline. The reads ahead of a visit
cover weights 1 and 2. An unshaped LLID on a ring of one or two fills its
context past a full cache. The visit end acts with up to 16 queued. A spending
offer of weight 1 or 2 can keep its slot and start its next visit's reads. A
reviewer who had no part in them worked cases through *Specification*
(Scheduler, Chase) and the RTL in the grant unit bench, built the tree of
d7edc0b with the same bench to compare, and built copies that each undid one
change. The review was of a first form of the changes, which held six on rings
of up to three, ended visits with up to 16 queued on rings of up to three, and
kept every spend of weight 1 or 2. The chase context depth, load and parked
context bounds, the deficit checks and the shares of backlogged LLIDs on rings
of four to sixteen stayed clean over about 3,000 runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Rounds that end only through the restart meant for upsets: 2 to 7
       restarts in 13,000 cycles with joiners on rings of two and three at
       weights 1 and 2 with 64- and 120-byte frames, and 3 in ``shape`` on
       seed 5. A spend that ended its round kept its slot with reads ahead,
       and an LLID that read six on a ring of three kept more than its cache
       when a join took the ring past the slots. Both then held slots as
       waiting LLIDs while an LLID of the new current round was queued.
     - high
     - The kept spend leaves out the last LLID of its round and shaped LLIDs,
       and needs a renewed deficit above zero. The hold past four applies on
       rings of one or two only, and only with more than six queued.
     - Grant unit cases ``pair-joiners-2-1-1``, ``pair-joiners-3-1-1-120``,
       ``pair-joiners-3-2-1-120``, ``shape-rounds-5`` and
       ``pair-4-1-1-joiners-rounds``, which fail on any restart without an
       upset. A sweep of the final form over rings of two to four with
       joiners, weights 1 and 2, frames of 64 and 120 bytes and seeds 1 to 8
       still restarts in 8 of 144 runs, all with 120-byte frames (none on
       d7edc0b), a known issue.
   * - T2
     - A pass right behind a kept spend of the same LLID granted, spent and
       rotated out holding three descriptors, because the held check took a
       pass elsewhere to read only for grants that its deficit still owed
       (300-byte frames at weight 2 with joiners, seed 8).
     - high
     - A kept spend counts as a pass that may have read past the cache, as a
       pass on a short ring or a fetch pass does.
     - The grant unit bench's check of every rotation. The case itself stays
       out of the suite, because 300-byte frames miss its 40 M/s check on
       both trees.
   * - T3
     - LLID 0 held to 8 waiting at weight 1,023 on a ring of three beside two
       LLIDs at weight 1 got 0.730 of its rate alone, and held to 20 at
       weight 4 got 0.958. Alone and held to 8 it got 25,410 quanta instead
       of 31,999, because reads of six reached the tail and waited for the
       holder's link.
     - medium
     - The visit end acts with up to 16 queued on a ring of two only, and up
       to 4 on a ring of three. The hold past four needs more than six
       queued. LLID 0 then gets 1.000 and 0.998, and 34,111 quanta alone.
     - Grant unit cases ``shares-window8-3`` and ``shares-window20-3``.
   * - T4
     - On a ring of two the limit remains. LLID 0 held to 8 waiting at weight
       1,023 beside a backlogged LLID at weight 1 gets 0.714 of its rate
       alone (0.894 held to 4, row S1).
     - medium
     - None. On a ring of two the visit end up to 16 queued is what works
       off a backlog beside an LLID at weight 1,023 that takes half the
       arrivals, and no queue length tells the two apart.
     - Grant unit case ``shares-window8-2``, a listed miss.
   * - T5
     - At weight 1 with 100-byte frames and joiners, 6 and 8 LLIDs get
       39.12 and 38.80 M/s averaged over 32 seeds, against 39.85 and 39.75
       on d7edc0b. The *Specification* sets no rate for this mix.
     - medium
     - None at the time. Undoing the kept spend or the reads ahead at weight 2
       each recovered part of it. The fifth chase context (below) mends it.
     - Grant unit cases ``pair-6-1-1-joiners-100`` and
       ``pair-8-1-1-joiners-100``, and the top-level joiner scenarios.
   * - T6
     - Figures and sentences of the *Specification* that the first form
       left wrong: the weight-2 range, the kept spend missing from the cases
       that read past the cache, and the minimum weight and four queued in
       the README and row S1.
     - low
     - Corrected with the final form.
     - None.

Five chase contexts and the short-ring visit end
------------------------------------------------

Three changes touched the grant pipeline, the scheduler and the chase engine.
The chase has five contexts, of which reads ahead hold at most three. On a
ring of one to three LLIDs a visit also ends at the offer that grants the last
cached descriptor. On such a ring the last LLID of a round is offered alone
only when its slot's last offer found a backlog. The review, with no part in
the changes, worked cases through *Specification* (Scheduler, Chase) and the
RTL in the grant unit bench, built the tree before the changes with the same
bench to compare, and built copies that each undid one change. The review was of a
first form in which the visit ended at a grant with up to 16 queued on a ring
of two. The modulo steps of the read and merge turns, the 20 return entries,
the cap of three contexts read ahead, the parked-context bound of 19 cycles
and the rotations held to the cache stayed clean over about 900 runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An LLID held to a few waiting beside backlogged LLIDs gets less of its
       rate alone: 0.871 held to 4 and 0.649 held to 8 on a ring of two
       (0.894 and 0.714 before), and 0.741 held to 4 on a ring of three
       beside two LLIDs at weight 1 (0.818 before). The visit end at a grant
       and the lone-offer condition both cost part of it.
     - medium
     - The visit end at a grant acts only with up to four queued, which
       brings the ring of two held to 8 back to 0.703. The rest is the cost
       of working off a backlog beside lightly loaded LLIDs, as in rows S1
       and T4, and is listed.
     - Grant unit cases ``shares-window2``, ``shares-window8-2`` and
       ``shares-window4-3``, listed misses.
   * - R2
     - A JOIN that entered a slot had its kind cleared at its first offer,
       three cycles before its round was known, and the slot's placeholder
       round matched the current one. The scheduler then offered the JOIN
       alone as the last LLID of a round it did not belong to, for five
       cycles, and the rounds restarted without an upset (three LLIDs at
       weight 1, joiners, 120-byte frames, seed 7). The same occurs on the
       tree before the changes.
     - high
     - A slot that took a JOIN, REJOIN or RELEASE holds the lone offers off
       until the outcome of its first offer is back.
     - Grant unit cases ``pair-joiners-3-1-1-120`` and ``shape-rounds`` over
       seeds 13 to 62: restarts in 4 and 0 of 50 (8 and 6 of 50 before the
       fix). The sweep of row T1 restarts in 2 of 144 runs, a known issue.
   * - R3
     - The grant unit out of context reaches 93.14 MHz on seed 1, the
       stage's seed, against 103.53 before, on a path from the enqueue count
       through the queue-length compare and the emptied cache into the
       dequeue entry's write-back. Seeds 2 and 3 give 95.79 and 96.74 MHz,
       against 94.09 and 87.63.
     - medium
     - None that helped. Two attempts to take the visit end off that path
       moved the worst path elsewhere. Listed in the known issues.
     - The ooc-grant stage of the release.
   * - R4
     - On a ring of two a last LLID with 5 to 16 queued is still offered
       alone, although its visit ends once its cache is empty. Up to 379
       offers of 6,000 cycles then grant nothing (``catchup-64-1023-1``).
     - low
     - None. A limit of 16 in the slot flag would raise the backlog's fall
       but lower the share of an LLID held to 8.
     - ``catchup-64-1023-1`` keeps its fall of 100.
   * - R5
     - A slot refilled by a new LLID kept the flag of its last occupant, or
       the flag's reset value, for the lone-offer condition.
     - low
     - The flag is cleared when a slot is filled, with the fix of row R2.
     - As row R2.
   * - R6
     - A single-bit calendar link upset is reported twice when the scrub's
       fix write and a walk read of the same word meet in one cycle, so
       ECC_CORRECTED counts it twice (grant unit case ``calendar``, seed 18,
       5 of 56 seeds). The calendar is unchanged, and the changes' timing
       shows the race.
     - low
     - None in this change. Listed in the known issues.
     - Not covered.
