Register map
============

You reach every register through the QSPI target on ``qspi_sck``. The target
collects a whole command and hands it to the control block on ``ctrl_clk``
(50 MHz), which serves the global registers itself and passes slice registers
over a toggle handshake to the slice's own register block on ``alloc_clk``
(75 MHz). The answer travels back the same way, and the target returns it in
the dummy clocks of the same read. Configuration is held in the slices, so a
reset of ``ctrl_clk`` alone does not disturb the ports or their traffic.

QSPI commands
-------------

The target works in SPI mode 0 with all four lines (``io[3:0]``) in every
phase, the most significant nibble first. You drive a nibble while ``sck`` is
low and the target samples it on the rising edge. The target drives its reply
from the falling edge, so you sample it on the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - Opcode
     - Command
     - Clocks after the two opcode clocks
     - Reply
   * - 0x02
     - Write register
     - 4 address, 8 data
     - none
   * - 0x0B
     - Read register
     - 4 address, 12 dummy, 2 status, 8 data
     - status byte, then the 32-bit value
   * - 0x05
     - Read status
     - 2 dummy, 2 status
     - status byte

The address has 16 bits. Bits 15:12 select the target (0 for the global
registers, 1 to 4 for the slices of ports 0 to 3) and bits 11:0 give the byte
offset of a 32-bit register. Bits 1:0 are ignored. Any other target is answered
with ERROR, and an offset that holds no register reads as 0 and ignores writes.

A command takes effect only when its last clock has arrived. If ``cs_n`` rises
earlier, the command is dropped without a trace. The target releases ``io``
after the last nibble of its reply.

Status byte
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - READY
     - The last command sent on to the control block has been answered. In the
       reply of a read, the value that follows is the register's value. When it
       is 0, the value reads as 0.
   * - 1
     - ERROR
     - That answer says the access was not carried out as asked. Reasons are a
       target beyond slice 3, a slice in reset or not answering within 5.1 us,
       and a control reset while the command was open. A write answered with
       ERROR may or may not have landed, so read the register back.
   * - 2
     - BUSY_DROP
     - A command arrived before the previous one was answered and was dropped.
       It stays set until a Read status command reports it.
   * - 3
     - BAD_OPCODE
     - An unknown opcode was received. It stays set until a Read status
       command reports it.
   * - 7:4
     - mark
     - Always 0101, so that a stuck or floating bus cannot pass for a status.

Host timing
~~~~~~~~~~~

``sck`` runs at up to 25 MHz. ``cs_n`` must fall at least 10 ns before the
first rising edge and stay high for at least 20 ns between commands. It may
rise at any time after the last falling edge. The target is held in reset while
``cs_n`` is high, so its first edges are never lost to a reset release, and
that reset touches only the shift register, the bit counter and the output
enable.

A write completes on its last rising edge. The command is kept in registers
that ``cs_n`` does not reset, and the request toggle follows on the next falling
edge. A write whose ``cs_n`` rises 20 ns after that falling edge lands exactly,
at every phase against ``ctrl_clk``. The control block sees the toggle through
two synchronizer flops, so the held command has been stable for at least two
``ctrl_clk`` periods (40 ns) when the toggle is seen and for three when it is
captured.

A command is sent on only when the one before it has been answered. A write to
a slice is answered up to 367 ns after its last rising edge (see below), and a
read checks this on its fourth rising edge. Start a read that follows a slice
write at least 230 ns after the write's last falling edge (250 ns after its
last rising edge at 25 MHz), or poll Read status
until READY is set. Otherwise the read is dropped, BUSY_DROP is set and the
reply shows READY clear. A write may start at once after a write or after a
read that returned READY, because it is checked on its twelfth rising edge.

Read answer time
~~~~~~~~~~~~~~~~

The 12 dummy clocks cover the slowest read, a slice register at 25 MHz
``sck``, 50 MHz ``ctrl_clk`` and 75 MHz ``alloc_clk``. A toggle is acted on at
most four destination periods after it changes: up to one period to the next
edge, one more when that edge meets the toggle inside its setup window, one for
the second synchronizer stage and one for the register that acts on it. Times
are counted from the last address edge (rising edge 6).

.. list-table::
   :header-rows: 1
   :widths: 62 20 18

   * - Step
     - Cycles
     - Worst time
   * - Request toggle on the next falling edge of ``sck``
     - 0.5 x 40 ns
     - 20 ns
   * - Taken by the control block
     - 4 x 20 ns
     - 100 ns
   * - Decoded, bus loaded, slice toggle sent
     - 3 x 20 ns
     - 160 ns
   * - Performed by the slice
     - 4 x 13.33 ns
     - 213.3 ns
   * - Slice acknowledge toggled
     - 1 x 13.33 ns
     - 226.7 ns
   * - Acknowledge taken by the control block, value captured
     - 4 x 20 ns
     - 306.7 ns
   * - Allocator reset watched, then the answer toggled
     - 3 x 20 ns
     - 366.7 ns
   * - First rising edge of ``sck`` after that (edge 16)
     -
     - 400 ns
   * - Second synchronizer stage (edge 17), reply loaded (edge 18)
     -
     - 480 ns

Edge 18 is the twelfth dummy clock, and the answer has 33 ns in hand against
edge 16. A global register is answered within 140 ns. A read whose answer is
late returns READY clear and a value of 0, and the answer shows in Read status
once it arrives. The unit testbench measures at most 300 ns over 200 reads at
random phases.

Global registers
----------------

The global registers live in ``ctrl_clk`` and are reset by the control reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 11 11 7 47

   * - Offset
     - Name
     - Access
     - Reset
     - Width
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x4F4C5401
     - 32
     - Design identifier, version 1 in bits 7:0.
   * - 0x004
     - SCRATCH
     - RW
     - 0
     - 32
     - Free for you, for example to test the bus.
   * - 0x008
     - ALARM_STATUS
     - RO, W1C
     - 0
     - 6
     - Bits 3:0 are the link-down state of ports 3 to 0 as it is now. Bit 4 is
       set by an uncorrectable ECC event and stays set until you write 1 to
       it. Bit 5 is set while the PLL is unlocked.
   * - 0x00C
     - ALARM_MASK
     - RW
     - 0
     - 5
     - A set bit holds the matching pin low (bits 3:0 ``alarm_link_down``,
       bit 4 ``alarm_ecc``). The status bits are not masked.
   * - 0x010
     - TIME
     - RO
     - 0
     - 32
     - ``ctrl_clk`` cycles since the control reset, wrapping every 85.9 s.
   * - 0x014
     - ERRLOG_STATUS
     - RO, write clears
     - 0
     - 32
     - Bits 4:0 hold the number of entries (0 to 16). Bits 31:16 count events
       lost to a full log and stop at 65535. Any write clears that count.
   * - 0x018
     - ERRLOG_HEAD
     - RO
     - 0
     - 32
     - Oldest entry. Bit 31 is set when it is valid, bits 5:4 give the slice and
       bits 1:0 the kind. For an ECC entry, bits 27:16 give the address, bits
       10:8 the table and bit 12 is set when the scrub found the word. Reads 0
       when the log is empty.
   * - 0x01C
     - ERRLOG_TIME
     - RO
     - 0
     - 32
     - TIME at which the oldest entry was logged.
   * - 0x020
     - ERRLOG_POP
     - WO
     - none
     - none
     - Any write removes the oldest entry.
   * - 0x024
     - PLL_STATUS
     - RO
     - none
     - 1
     - Bit 0 is set while the PLL is locked.

Every read is free of side effects. An entry leaves the log only through
ERRLOG_POP, so a read lost to a late answer loses nothing.

Slice registers
---------------

Each slice's registers live in ``alloc_clk`` and are reset only by the
allocator reset. The address is the target (1 + port) in bits 15:12 and the
offset below in bits 11:0, so WINDOW of port 2 is at 0x3018. A write takes effect
on one ``alloc_clk`` edge, which is also true during traffic, and all fields of
one register change together. Two registers written one after the other change
on two different edges, so set related values (for example QUANTUM_BYTES and
PAYLOAD_QUANTA) while the port is idle or disabled. Write bits above a
register's width are ignored, but the range checks of QUANTUM_BYTES,
PAYLOAD_QUANTA, PROFILE_RATE and PROFILE_BURST test the whole 32-bit value.

.. list-table::
   :header-rows: 1
   :widths: 8 19 9 9 7 48

   * - Offset
     - Name
     - Access
     - Reset
     - Width
     - Meaning
   * - 0x000
     - SLICE_ID
     - RO
     - port
     - 32
     - Port number of the slice, 0 to 3.
   * - 0x004
     - PORT_ENABLE
     - RW
     - 1
     - 1
     - Port enable. While it is 0 both channels grant nothing. Descriptors
       are still queued, and dropped with notices once the pool is full.
   * - 0x008
     - QUANTUM_BYTES
     - RW
     - 8
     - 7
     - Bytes per envelope quantum. Writes outside 8 to 64 are ignored.
   * - 0x00C
     - FRAME_OVERHEAD
     - RW
     - 20
     - 8
     - Bytes added to each frame before it is converted to quanta.
   * - 0x010
     - PAYLOAD_QUANTA
     - RW
     - 228
     - 10
     - LDPC codeword payload in quanta. Writes outside 128 to 1023 are ignored.
   * - 0x014
     - COMMIT_LEAD
     - RW
     - 1024
     - 24
     - Quanta between real time and the horizon. It must cover the MAC's
       commit lead plus the record path delay (see the specification).
   * - 0x018
     - WINDOW
     - RW
     - 1024
     - 24
     - Quanta a channel may allocate beyond the horizon.
   * - 0x01C
     - RT_STEP
     - RW
     - 170667
     - 18
     - Quanta per forwarded-clock cycle, times 131,072. The registers of ports 0
       and 2 set the time base of their side.
   * - 0x020
     - WEIGHT_LLID
     - WO
     - 0
     - 10
     - LLID for the next weight write. Reads 0.
   * - 0x024
     - WEIGHT_DATA
     - WO
     - 0
     - 16
     - Writing stores this weight for the LLID in WEIGHT_LLID, with one write
       pulse to the scheduler. A weight counts 32 quanta, 1 to 1023 (0 acts as
       1, larger values as 1023). Every LLID's weight is 2 after power-on.
       The write keeps the LLID's profile index. Reads 0.
   * - 0x028
     - STAT_SELECT
     - RW
     - 0
     - 32
     - Bits 9:0 select the LLID and bits 19:16 the counter (see the table
       below). A write starts a statistics read. Bit 31 reads 1 until
       STAT_VALUE holds the result.
   * - 0x02C
     - STAT_VALUE
     - RO
     - 0
     - 32
     - Result of the last statistics read.
   * - 0x030
     - LINK_STATUS
     - RO
     - none
     - 3
     - Bit 0 link receive locked, bit 1 forwarded clock of the side alive,
       bit 2 flush in progress.
   * - 0x034
     - CRC_ERRORS
     - RO
     - 0
     - 16
     - Bad blocks counted by link receive in ``rx_clk``, reset by the receive
       reset.
   * - 0x038
     - LOCK_LOSSES
     - RO
     - 0
     - 16
     - Losses of block lock counted by link receive in ``rx_clk``, reset by the
       receive reset.
   * - 0x03C
     - ECC_CORRECTED
     - RO
     - 0
     - 16
     - Words found correctable, one count per table and read, by traffic or
       by the scrub, stopping at 65535.
   * - 0x040
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - 16
     - Words found uncorrectable, counted as ECC_CORRECTED, stopping at
       65535.
   * - 0x044
     - FREE_COUNT
     - RO
     - none
     - 13
     - Free descriptor store nodes, including parked nodes (granted
       descriptors whose node still holds a link to be read). FREE_COUNT plus
       QUEUED_TOTAL is 4,096 in every ``alloc_clk`` cycle, but two reads are
       taken in different cycles, so during traffic their sum can differ.
   * - 0x048
     - QUEUED_TOTAL
     - RO
     - none
     - 13
     - Descriptors queued in the slice, summed over the LLIDs. A descriptor
       counts from its enqueue until its grant, and a flush clears the count.
   * - 0x04C
     - SCRUB_CONTROL
     - RW
     - 1
     - 1
     - Bit 0 enables the ECC scrub. When you clear it, the step under way
       finishes and the scrub stops where it is. Setting it again continues
       from there.
   * - 0x050
     - SCRUB_INTERVAL
     - RW
     - 128
     - 16
     - ``alloc_clk`` cycles from the start of one scrub step to the next. A
       pass takes 4,096 steps, 6.99 ms at the reset value. Values below 101
       shorten the pass only as far as the steps allow, and 0 acts as 1.
   * - 0x054
     - SCRUB_CORRECTED
     - RO
     - 0
     - 16
     - Words the scrub found correctable, stopping at 65535. A shadow word
       read again after its write-back lost the port counts again.
   * - 0x058
     - SCRUB_UNCORRECTABLE
     - RO
     - 0
     - 16
     - Words the scrub found uncorrectable, stopping at 65535.
   * - 0x05C
     - SCRUB_PASSES
     - RO
     - 0
     - 32
     - Completed scrub passes, wrapping.
   * - 0x060
     - PROFILE_SELECT
     - RW
     - 0
     - 6
     - Profile, 0 to 63, that PROFILE_RATE, PROFILE_BURST and PROFILE_RECIP
       reach.
   * - 0x064
     - PROFILE_RATE
     - RW
     - none
     - 21
     - Peak rate of the selected profile in units of 2^-19 granted quanta per
       real-time quantum, 47.7 kb/s a step, 1 to 1048576 (50 Gb/s). Writes
       outside that range and writes to profile 0 are ignored. Profile 0
       reads 0.
   * - 0x068
     - PROFILE_BURST
     - RW
     - none
     - 16
     - Burst of the selected profile in quanta of QUANTUM_BYTES, 1 to 32768.
       Writes outside that range and writes to profile 0 are ignored.
       Profile 0 reads 0.
   * - 0x06C
     - PROFILE_RECIP
     - RO
     - none
     - 21
     - Reciprocal of the selected profile's rate as the slice formed it:
       bits 11:0 the mantissa *m* and bits 20:16 the exponent *L*.
   * - 0x070
     - LLID_SELECT
     - RW
     - 0
     - 32
     - Bits 9:0 select the LLID for LLID_PROFILE and the read-back. A write
       starts a read-back of that LLID. Bit 31 reads 1 until LLID_PROFILE,
       LLID_BUCKET and LLID_STATE hold its result.
   * - 0x074
     - LLID_PROFILE
     - RW
     - 0
     - 9
     - Writing bits 5:0 sets the profile index of the LLID in LLID_SELECT.
       Reads give the read-back's result: bits 5:0 the index and bit 8 set
       when the index failed its check.
   * - 0x078
     - LLID_BUCKET
     - RO
     - 0
     - 32
     - Bucket level from the read-back in units of 2^-12 quanta, signed,
       29 bits extended to 32.
   * - 0x07C
     - LLID_STATE
     - RO
     - 0
     - 18
     - From the read-back: bits 9:0 the stamp, bit 16 set while the LLID is
       parked, bit 17 set when the bucket had not been written since the last
       flush or allocator reset and was read as full.
   * - 0x080
     - PARKS
     - RO
     - 0
     - 32
     - Parked outcomes, including the parks that follow an early release,
       wrapping.
   * - 0x084
     - RELEASES
     - RO
     - 0
     - 32
     - LLIDs the calendar put back on the ring, wrapping. Every release
       counts, so an LLID released again during a drain counts each time.
   * - 0x088
     - LATE_RESTAMPS
     - RO
     - 0
     - 16
     - Refills whose elapsed time was taken as 768 ticks, stopping at 65535.
   * - 0x08C
     - INDEX_ERRORS
     - RO
     - 0
     - 16
     - Profile indexes that failed their check at an offer, stopping at
       65535.
   * - 0x090
     - SHAPE_STATUS
     - RO
     - 0
     - 18
     - Bits 10:0 the LLIDs on the calendar's lists (0 to 1024), bit 16 set
       while a drain runs, bit 17 set while a profile write waits for its
       reciprocal.

To read a statistics counter, write STAT_SELECT and then read STAT_VALUE. The
counter is fetched within a few ``alloc_clk`` cycles, far sooner than the next
command can arrive, and bit 31 of STAT_SELECT tells you if it has not. A new
selection written while a read is out replaces it, and only the newest result
reaches STAT_VALUE.

Each LLID has seven 32-bit counters in the slice, which wrap at 2^32 and are
cleared by the allocator reset. Selection 5 returns the sum of selections 6
and 7, read at one instant.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Select
     - Counter
     - Counts
   * - 0
     - Enqueued
     - Descriptors queued in the store
   * - 1
     - Frames granted
     - Descriptors granted on either channel
   * - 2
     - Quanta granted
     - Envelope quanta of the frames granted, codeword fills not included
   * - 3
     - Pool full
     - Descriptors refused at enqueue because the store had no free node
   * - 4
     - Zero length
     - Descriptors refused at enqueue because their length was 0, also when
       the pool is full
   * - 5
     - Flushed
     - Descriptors dropped by a flush, the sum of selections 6 and 7
   * - 6
     - Flushed from the FIFO
     - Descriptors read and dropped from the descriptor FIFO during a flush,
       or during a transmit reset of a slice with nothing queued
   * - 7
     - Flushed by the scan
     - Queued descriptors counted as drops by the flush scan
   * - 8 to 15
     - none
     - Read as 0

Peak-rate shaping
~~~~~~~~~~~~~~~~~

The registers from 0x060 on set and watch the peak-rate shaping that the
specification describes under *Peak-rate shaping*. Host software that does
not write them sees the slice as before, because every LLID starts at
profile 0, which is unshaped.

To set a profile, write PROFILE_SELECT and then PROFILE_RATE and
PROFILE_BURST. Each write reaches the profile table 16 ``alloc_clk`` cycles
after it reaches the slice, together with the reciprocal that the slice forms
from the rate, and until then the registers read the old entry. A rate and a
burst written one after the other therefore change on two edges, so set both
before you give the profile to an LLID. At power-on every profile from 1 to 63
holds rate 1048576 and burst 32768, which shapes nothing, and an allocator
reset keeps the table. A rate of *R* is a peak rate of *R* x 25 Gb/s / 2^19 at
any quantum size. For a rate of 1 Gb/s write 20972, which gives 1.00002 Gb/s.

To give an LLID a profile, write its number to LLID_SELECT and the profile to
LLID_PROFILE. The index reaches the weight table two cycles after it reaches
the slice and, like the weights, is kept through an allocator reset. Every
profile write and every index write releases each parked LLID of the slice
within 2,600 ``alloc_clk`` cycles (34.7 us) of reaching its table, so no
parked LLID waits on a rate that no longer applies.

A read-back is a pass of the LLID through the grant pipeline that grants
nothing, taken in a free cycle or by force after 16 cycles, like the scrub's.
It refills the bucket to the time of the pass, which changes no later grant,
because refills in steps give the same bucket as one refill. Poll bit 31 of
LLID_SELECT, then read LLID_PROFILE, LLID_BUCKET and LLID_STATE. A new
selection written while a read-back is out replaces it, and only the newest
result reaches the registers.

Error log and alarms
--------------------

Each slice collects its events as a set of kinds and hands one set at a time to
the control block, which logs one entry per kind with TIME. A handover takes
about 0.2 us, and link events of one kind that arrive during it become a single
entry. A set carries at most one ECC event, with its table and address. The
slice queues up to four ECC events and takes one a cycle, an uncorrectable one
first and then the lowest table. ECC events beside it in the same cycle or
beyond a full queue are only counted, so take totals from the slice counters.
The control block takes a slice's next set only after it has logged the last
one. The log holds 16 entries. When several slices have events pending, the
lowest slice and kind is logged first.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Kind
     - Event
     - Source
   * - 0
     - ECC corrected
     - a correctable word in one of the slice's tables (see below)
   * - 1
     - ECC uncorrectable
     - an uncorrectable word, which also sets ALARM_STATUS bit 4
   * - 2
     - CRC error
     - CRC_ERRORS changed
   * - 3
     - Lock loss
     - LOCK_LOSSES changed

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Table
     - Words
     - Address
   * - 0
     - store, descriptor column
     - node
   * - 1
     - store, link column
     - node
   * - 2
     - enqueue table, copy read by arrivals
     - LLID
   * - 3
     - enqueue table, copy read by DRAINs
     - LLID
   * - 4
     - shadow table
     - LLID
   * - 5
     - dequeue table
     - LLID
   * - 6
     - bucket table
     - LLID
   * - 7
     - calendar link table, or the profile index in the weight table
     - LLID in bits 9:0, and bit 10 set for the profile index

A profile index that fails its check is logged as an uncorrectable ECC event
of table 7 with address bit 10 set, and it sets ALARM_STATUS bit 4 like any
uncorrectable event. It does not flush the slice, and it counts in
INDEX_ERRORS rather than in ECC_UNCORRECTABLE, because the slice repairs the
word by setting the LLID to profile 0. Write the LLID's index again.

The alarm pins are driven from ``ctrl_clk`` registers, except
``alarm_pll_unlock``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pin
     - Asserted when
   * - ``alarm_link_down[p]``
     - Port p is not locked or its side's clock has stopped, unless masked.
   * - ``alarm_ecc``
     - ALARM_STATUS bit 4 is set, unless masked.
   * - ``alarm_pll_unlock``
     - The PLL lock output is low. It is taken straight from the PLL, because
       ``ctrl_clk`` comes from that PLL.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - Board reset
     - Every domain is reset, and the QSPI handshake starts from its idle
       state.
   * - ``cs_n`` high
     - Only the target's shift register, bit counter and output enable. A held
       command and its request survive.
   * - Control reset alone
     - Global registers, error log and ECC alarm return to their reset values.
       A command that completes during the reset is not answered until the
       reset ends and is then answered with ERROR. A slice access already
       sent lands once and nothing is sent again, so port configuration and
       traffic are not disturbed. ``alarm_link_down`` keeps following the
       ports, unmasked.
   * - Allocator reset alone
     - Slice registers and counters return to their reset values. The weights,
       the profile tables and the profile indexes keep theirs. An access
       that meets the reset is answered with ERROR. Events the slices had not
       yet handed over are lost.
   * - Receive reset alone
     - CRC_ERRORS and LOCK_LOSSES of that side's ports return to 0. This can
       log a CRC error and a lock loss entry for each of those ports.

Clock crossings
---------------

Every synchronizer flop is named with the prefix ``sync_``. Held data must
reach its destination within two destination periods, and the bits of a Gray
count within one ``rx_clk`` period of each other.

.. list-table::
   :header-rows: 1
   :widths: 20 20 36 24

   * - From
     - To
     - Signals
     - Method
   * - ``qspi_sck``
     - ``ctrl_clk``
     - ``cmd_req_tgl`` with ``cmd_write``, ``cmd_addr``, ``cmd_wdata``
     - toggle and held data
   * - ``ctrl_clk``
     - ``qspi_sck``
     - ``resp_ack_tgl`` with ``resp_error``, ``resp_rdata``
     - toggle and held data
   * - ``ctrl_clk``
     - ``alloc_clk``
     - ``slice_req_tgl`` with ``slice_we``, ``slice_addr``, ``slice_wdata``
     - toggle and held data
   * - ``alloc_clk``
     - ``ctrl_clk``
     - ``slice_ack_tgl`` with ``slice_rdata``
     - toggle and held data
   * - ``alloc_clk``
     - ``ctrl_clk``
     - ``event_tgl`` with ``event_kinds`` and ``event_ecc``, and
       ``event_ack_tgl`` back
     - toggle and held data
   * - ``alloc_clk``
     - ``ctrl_clk``
     - ``alloc_rst``, ``link_down``
     - level
   * - PLL
     - ``ctrl_clk``
     - ``pll_lock``
     - level
   * - board reset
     - ``ctrl_clk``
     - ``qspi_rst``
     - reset, asynchronous assertion
   * - ``rx_clk``
     - ``alloc_clk``
     - CRC and lock loss counts
     - Gray code
