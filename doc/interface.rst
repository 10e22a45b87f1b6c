Interface
=========

The device is seen from its pins as four port slices and a control block. Each
port receives frame descriptors from its MAC ASIC on four LVDS lanes and returns
envelope records on four more. Each side of the card (ports 0 and 1 on the left,
ports 2 and 3 on the right) has one forwarded receive clock from its MAC ASIC
and one forwarded transmit clock to it. The host CPU reaches the registers over
QSPI, and a 25 MHz reference clock, an active-low reset and six alarm outputs
complete the pin list. This page gives what you need to verify the device at its
ports and registers. The internal design is in *Envelope allocation FPGA
specification*, the pins in *Pin and bank plan* and the clocks in *Clock and
reset plan*.

Ports
-----

Each LVDS port is a true differential pair with the positive ball first. The I/O
type LVDS is the ECP5 name for 2.5 V LVDS, and receive pairs have the 100 ohm
on-die termination switched on. The lanes of a vector are listed from bit 0 to
bit 3, and bit *l* of ``rx_lane_p`` or ``tx_lane_p`` carries lane *l* of port
*p*.

.. list-table::
   :header-rows: 1
   :widths: 14 6 5 22 5 11 10 27

   * - Port
     - Dir
     - Width
     - Balls
     - Bank
     - I/O standard
     - Clock
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     - B3
     - 0
     - LVCMOS33
     - itself
     - 25 MHz board reference, on the dedicated input of the upper-left PLL
   * - ``rst_n``
     - in
     - 1
     - A2
     - 0
     - LVCMOS33, pull-up
     - none
     - Board reset, active low
   * - ``qspi_sck``
     - in
     - 1
     - C17
     - 0
     - LVCMOS33
     - itself
     - Host serial clock, up to 25 MHz, on a PCLK input
   * - ``qspi_cs_n``
     - in
     - 1
     - D16
     - 0
     - LVCMOS33, pull-up
     - ``qspi_sck``
     - Host chip select, active low
   * - ``qspi_io``
     - inout
     - 4
     - C16, F16, E16, C15
     - 0
     - LVCMOS33, pull-up
     - ``qspi_sck``
     - Command, address and data nibbles, driven by the device only in the
       reply of a read or status command
   * - ``alarm_link_down``
     - out
     - 4
     - A19, B19, C19, D19
     - 1
     - LVCMOS33
     - ``ctrl_clk``
     - Bit *p* high while port *p* is not locked or its side's forwarded clock
       has stopped, unless masked in ALARM_MASK
   * - ``alarm_ecc``
     - out
     - 1
     - E19
     - 1
     - LVCMOS33
     - ``ctrl_clk``
     - High after an uncorrectable ECC event until the host clears it, unless
       masked in ALARM_MASK
   * - ``alarm_pll_unlock``
     - out
     - 1
     - F19
     - 1
     - LVCMOS33
     - none
     - High while either PLL is unlocked
   * - ``rx_fclk_l``
     - in
     - 1
     - P5/P4
     - 6
     - LVDS, 100 ohm
     - itself
     - 300 MHz forwarded receive clock of the left side
   * - ``rx_lane_0``
     - in
     - 4
     - P2/P3, N1/P1, R1/T2, T1/U1
     - 6
     - LVDS, 100 ohm
     - ``rx_fclk_l``
     - Descriptor link of port 0
   * - ``rx_lane_1``
     - in
     - 4
     - Y7/Y6, Y4/W4, AB5/AB6, AD6/AE6
     - 6
     - LVDS, 100 ohm
     - ``rx_fclk_l``
     - Descriptor link of port 1
   * - ``tx_fclk_l``
     - out
     - 1
     - R4/T5
     - 6
     - LVDS
     - ``tx_eclk_l``
     - 300 MHz forwarded transmit clock of the left side
   * - ``tx_lane_0``
     - out
     - 4
     - K6/K7, H6/H5, L2/L3, K2/J1
     - 7
     - LVDS
     - ``tx_eclk_l``
     - Record link of port 0
   * - ``tx_lane_1``
     - out
     - 4
     - H2/H3, F2/E1, F3/E3, B1/C2
     - 7
     - LVDS
     - ``tx_eclk_l``
     - Record link of port 1
   * - ``rx_fclk_r``
     - in
     - 1
     - P28/P29
     - 3
     - LVDS, 100 ohm
     - itself
     - 300 MHz forwarded receive clock of the right side
   * - ``rx_lane_2``
     - in
     - 4
     - P31/P30, N32/P32, R32/T31, T32/U32
     - 3
     - LVDS, 100 ohm
     - ``rx_fclk_r``
     - Descriptor link of port 2
   * - ``rx_lane_3``
     - in
     - 4
     - Y26/Y27, Y29/W29, AB28/AB27, AD27/AE27
     - 3
     - LVDS, 100 ohm
     - ``rx_fclk_r``
     - Descriptor link of port 3
   * - ``tx_fclk_r``
     - out
     - 1
     - R29/T28
     - 3
     - LVDS
     - ``tx_eclk_r``
     - 300 MHz forwarded transmit clock of the right side
   * - ``tx_lane_2``
     - out
     - 4
     - K27/K26, H27/H28, L31/L30, K31/J32
     - 2
     - LVDS
     - ``tx_eclk_r``
     - Record link of port 2
   * - ``tx_lane_3``
     - out
     - 4
     - H31/H30, F31/E32, F30/E30, B32/C31
     - 2
     - LVDS
     - ``tx_eclk_r``
     - Record link of port 3

Link formats
------------

The descriptor link is specified in the sections *Descriptor link*, *Block
format*, *Alignment and lock* and *Sequence check and loss entries* of the
specification. The record link, with its envelope records and its drop and flush
notices, is specified in *Record link* and *Drop and flush notices*. What a link
loss, a transmit reset or an uncorrectable word does to the traffic is in *Link
loss, flush and relock*, and the idle
latency from descriptor block to record is in *Sizes and margins*.

Electrical and timing budgets
-----------------------------

Every external interface has a budget below. Figures marked *assumed* come from
neither the RTL nor a tool report. They stand for the MAC ASIC, the host, the
board and the device data sheet, and each must be replaced by the real value
before the budget is signed off. The LVDS device figures are those that the
vendor's *ECP5 and ECP5-5G High-Speed I/O Interface* technical note gives for
X2 gearing at 800 Mb/s, in its section on timing analysis for high-speed DDR
interfaces. They are assumed to hold at 600 Mb/s. A unit interval (UI) is
1.667 ns on both LVDS links.

Place and route checks none of these paths. nextpnr has no timing arcs through
the IOLOGIC cells, and the constraint file gives it only pins, I/O types and
clock frequencies. The budgets are therefore kept by arithmetic, and the
figures must come from the data sheet, the board and the MAC ASIC.

Descriptor links
~~~~~~~~~~~~~~~~

The MAC ASIC sends each lane at 600 Mb/s, double data rate on its 300 MHz
forwarded clock, and must place the clock edge in the centre of the data eye at
the device pins. The clock enters on a PCLK pin and drives the receive edge
clock through the side's ECLKSYNCB. Each data lane passes a DELAYG with
``DEL_MODE`` ``"ECLK_CENTERED"`` before its IDDRX2F. This is the device's fixed
delay for a centred edge-clock receiver. It delays the data by about the edge
clock's insertion delay, so the centring at the pins holds at the capture
flip-flops. nextpnr-ecp5 0.11.1 packs the DELAYG into the lane's IOLOGIC and
sets 11 delay taps for this mode (its packer sets 21 for ``"ECLK_ALIGNED"`` and
29 for ``"ECLKBRIDGE_CENTERED"``). The published centred window below applies
to exactly this arrangement, so the clock's insertion delay against the
delayed data path is part of it and takes no line of its own.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - Setup side
     - Hold side
   * - Half of one UI, clock centred in the eye
     - 0.833 ns
     - 0.833 ns
   * - MAC launch skew between a lane and the clock, with jitter and
       duty-cycle error (assumed)
     - 0.200 ns
     - 0.200 ns
   * - Board mismatch between a lane and its clock pair (assumed)
     - 0.050 ns
     - 0.050 ns
   * - Edge-clock insertion against the data path delayed by the DELAYG
     - in the next line
     - in the next line
   * - IDDRX2F setup and hold at the pins, centred X2 receive, published
       0.320 ns at 800 Mb/s (assumed at 600 Mb/s)
     - 0.320 ns
     - 0.320 ns
   * - Margin
     - 0.263 ns
     - 0.263 ns

The block alignment tolerates lanes up to one bit apart, so the skew between
any two lanes of a port at the pins, MAC and board included, must stay below
one UI. The forwarded clock may drift from the reference by up to 100 ppm
(assumed, and exercised by the testbench). A forwarded clock that stops is
handled as described under *Channel time and positions* in the specification.

The device's channel time counts the cycles of this clock, as your channel time
must. While the clock is stopped the device's time stands still. After the
clock returns and the side restarts, the device's time keeps the offset to
your count of forwarded-clock cycles that it had before the stop, within one
``rx_clk`` cycle (2.6 quanta), however many stops there have been. You
therefore need not realign your channel time after a clock stop, and the
records after it meet your commit lead as before. A board reset or an
allocator reset is different. The device's time starts again from zero when
the allocator reset ends, an instant your MAC cannot see, and no register or
block carries the device's time, so the design gives your MAC no way to learn
the new offset or to place the starts of the records that follow.

If your MAC ASIC sends the clock edge aligned with the data instead, this
budget does not apply. The delay mode must then change to ``"ECLK_ALIGNED"``
and the budget be redone with the aligned figures, which ask for the data to
be valid 0.344 ns either side of the centre of the UI at 800 Mb/s.

Record links
~~~~~~~~~~~~

Each side sends its forwarded clock as the bit pattern 1, 0, 1, 0 through an
ODDRX2F on the same transmit edge clock as the lanes. The clock is therefore
edge aligned with the data, and the MAC ASIC must move its sampling point by a
quarter of the clock period (0.833 ns).

The forwarded transmit clock sits in the receive bank of its side (6 or 3) and
its lanes in the other bank (7 or 2), for the reason given in *Clock and reset
plan*. One ECLKSYNCB in the clock's bank drives ECLK0 of both banks. The lanes'
bank takes it through its neighbour edge-clock input, one multiplexer in place
of the clock bank's own, so both paths pass the same number of switches.
Neither the data sheet nor nextpnr gives the skew between the two (nextpnr
counts a flat 50 ps for every edge-clock switch), so it is an assumed figure
and is charged to both sides.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - Setup side
     - Hold side
   * - Half of one UI around the MAC sampling point
     - 0.833 ns
     - 0.833 ns
   * - Device output skew of data against the forwarded clock, aligned X2
       transmit, published 0.160 ns at 800 Mb/s (assumed at 600 Mb/s)
     - 0.160 ns
     - 0.160 ns
   * - Edge-clock skew between the clock bank and the lane bank (assumed)
     - 0.100 ns
     - 0.100 ns
   * - Board mismatch between a lane and its clock pair (assumed)
     - 0.050 ns
     - 0.050 ns
   * - MAC input setup and hold, after its quarter-period shift (assumed)
     - 0.300 ns
     - 0.300 ns
   * - Margin
     - 0.223 ns
     - 0.223 ns

If the measured skew between the banks eats the margin, a DELAYG can be placed
on the forwarded clock's output. nextpnr packs it after the clock's ODDRX2F
(``DELAY.OUTDEL``), so the clock can be moved late by whole taps. This release
has none.

QSPI host
~~~~~~~~~

The command rules (SPI mode 0, nibble order, ``cs_n`` setup and gap, dummy
clocks) are in *Register map*, section *Host timing*. At 25 MHz each direction
has half a period, 20 ns, from the launching falling edge of ``sck`` to the
capturing rising edge. ``qspi_sck`` enters on a PCLK pin and reaches the target
on a primary clock, and ``io`` and ``cs_n`` reach it through fabric routing.
The device figures below stand for those paths, pin to flip-flop and flip-flop
to pin, and are assumed because place and route does not report them.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - Host to device
     - Device to host
   * - Half period of ``sck``
     - 20.0 ns
     - 20.0 ns
   * - Launch, clock to output at the pins (host assumed, device assumed)
     - 8.0 ns
     - 12.0 ns
   * - Board skew between ``sck`` and ``io`` (assumed)
     - 1.0 ns
     - 1.0 ns
   * - Capture setup at the pins (device assumed, host assumed)
     - 4.0 ns
     - 5.0 ns
   * - Setup margin
     - 7.0 ns
     - 2.0 ns

Hold has half a period in hand on both paths, because the data changes on the
falling edge after the capturing rising edge. If your host needs more than 5 ns
of setup, lower the ``sck`` rate.

Reference clock, reset and alarms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these pins is sampled against another pin's clock, so none carries an
input or output delay constraint. The table gives what each needs and why.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Pin
     - Timing it needs
     - Constraint
   * - ``ref_clk``
     - 25 MHz within 100 ppm (assumed board figure), with the jitter that the
       PLL input accepts (data sheet, not yet entered). It feeds the
       upper-left PLL directly and the upper-right PLL through the primary
       clock network.
     - ``FREQUENCY PORT`` 25 MHz
   * - ``rst_n``
     - None. It is asynchronous and has no filter, and a low level of any
       length asserts the reset of every domain at once, so the board must
       keep the pin free of glitches. Each domain releases its own reset
       through a three-flop synchronizer after the PLL lock and the edge-clock
       restart sequence (*Clock and reset plan*).
     - none, because every flop it reaches is cleared asynchronously and
       released by a synchronizer
   * - ``alarm_link_down``, ``alarm_ecc``
     - None. They are levels from ``ctrl_clk`` flip-flops and follow a change
       in the slice within about 100 ns (two ``alloc_clk`` and three
       ``ctrl_clk`` cycles). Read them as levels.
     - none, because the host reads them as levels
   * - ``alarm_pll_unlock``
     - None. It is taken straight from the lock outputs of both PLLs, because
       ``ctrl_clk`` comes from a PLL, so it can pulse while a PLL acquires lock.
     - none, for the same reason

Registers
---------

The registers, their reset values and the QSPI commands are given in *Register
map*. Address bits 15:12 select the target and bits 11:0 the byte offset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Target
     - Registers
     - Clock and reset
   * - 0
     - global registers, error log
     - ``ctrl_clk``, control reset
   * - 1 to 4
     - slice registers of ports 0 to 3
     - ``alloc_clk``, allocator reset, except the two link counters, which
       follow the receive reset of their side

While PORT_ENABLE is 0 both channels of the port grant nothing, and the port
keeps queuing descriptors until its pool is full (*Register map*, PORT_ENABLE).

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, and the section of the specification (or of *Register map*) that
defines it. *Free* in the order column means that the device may take the
requests in either order and you must accept both. Where the outcome depends on
the order of arrival, the rule that decides it follows the table. Cycles are
``alloc_clk`` cycles, and for the scrub they count from the cycle in which the
scrub read is taken.

.. list-table::
   :header-rows: 1
   :widths: 22 52 8 18

   * - Requests
     - Outcome
     - Order
     - Defined in
   * - Both channels grant one LLID in one cycle
     - Channel 0 takes the head and channel 1 the next descriptor, and the
       result equals channel 0 followed by channel 1. Channel 1 takes the
       second descriptor only if the deficit is above the head's quanta, and
       takes the head if channel 0 is closed. Envelopes of that LLID open
       before the cycle close first, channel 0's envelope opened in the cycle
       closes in that cycle, and channel 1's stays open. The grant counter
       gains 2 in one event.
     - fixed
     - *Grant pipeline*, *Packers and records*
   * - A grant and a fill on one channel in one cycle
     - The grant wins and the fill waits. No fill is issued in the cycle
       right after a grant on that channel.
     - fixed
     - *Channel time and positions*
   * - Offers of one LLID in consecutive cycles, or an offer and a merge slot
       or fetch pass
     - Each offer sees the write-backs of the offers, merge slots and fetch
       passes ahead of it. The grants equal those of the same offers taken one
       at a time.
     - fixed
     - *Scheduler*, *Chase*
   * - A weight write and an offer of that LLID
     - The weight table forwards the write to an offer that reads it in the
       same cycle, so that offer and every later one use the new weight. The
       weight takes effect at the LLID's next join, rejoin or renewal.
     - fixed
     - *Scheduler*
   * - A rotation, a join and a release at the ring tail in one cycle
     - The tail takes two of them a cycle, in that order. A rotation that
       finds no room stays in its offer slot and is offered again, and a
       release that finds no room waits in the calendar. No LLID leaves the
       ring or appears on it twice, so every descriptor is still granted once
       and in order within its LLID.
     - fixed
     - *Scheduler*
   * - An enqueue and a grant on one LLID
     - The grant side counts the arrival at this offer or at the next one, as
       given below. Either way the descriptor is granted once and in order.
     - fixed
     - *Hand-off between enqueue and the grant side*
   * - A DRAIN and an arrival on one LLID
     - An arrival that reaches the enqueue table no later than the DRAIN makes
       enqueue refuse the DRAIN and send REJOIN. The LLID goes to the tail of
       the ring with a fresh deficit. A later arrival finds the LLID idle and
       sends JOIN. No descriptor is lost or reordered in either case.
     - fixed
     - *Hand-off between enqueue and the grant side*
   * - Enqueue link write and a free-list spill on link-column port A
     - Enqueue wins and the spill waits for a free cycle.
     - fixed
     - *Port budget*
   * - Chase read and free-list work on store port B
     - In priority order: a spill when the recycle buffer holds 8 nodes, the
       fetch of a list's second node when no node can be handed out, the chase
       read, any other fetch, then a spill while port A is busy. A refused
       chase read is retried in the next cycle.
     - fixed
     - *Port budget*, *Descriptor store and free list*
   * - A link write into a tail and a chase read of the same node
     - The read returns a link that the chase does not use, because a read
       that reaches the tail is not trusted. The read is not graded for ECC.
     - fixed
     - *Chase*
   * - Frees from enqueue and the grant pipeline in one cycle
     - All are taken, enqueue's first, then the grant pipeline's head and
       second. A freed node can be handed out from the next cycle on, and the
       most recently freed node is handed out first. A parked node is never
       handed out.
     - fixed
     - *Descriptor store and free list*, *Hand-off between enqueue and the
       grant side*
   * - Two or three envelopes close in one cycle
     - They enter the record FIFO one a cycle in the order channel 0's old
       envelope, channel 1's old envelope, channel 0's new envelope.
     - fixed
     - *Packers and records*
   * - A notice and records in one cycle
     - A drop notice goes ahead of all records still queued, including those
       closed in the same cycle. A flush notice is taken only when no record is
       queued or closing. It therefore follows all records closed before it.
       From a transmit reset until the packers have closed, records and drop
       notices are discarded and a flush notice waits.
     - fixed
     - *Packers and records*, *Link loss, flush and relock*
   * - A host read and traffic on one statistics counter
     - The read returns the count after all events before its read slot. An
       event in the cycle of the slot is counted one cycle later and is not in
       the value read. A read of selection 5 takes both flush arrays in the
       same slot.
     - fixed
     - *Per-LLID statistics*
   * - A STAT_SELECT write while a statistics read is out
     - The new selection replaces the old one, and only the newest result
       reaches STAT_VALUE.
     - fixed
     - *Register map*, Slice registers
   * - A slice register write during traffic
     - The write takes effect on one ``alloc_clk`` edge with all its fields
       together. Two registers written one after the other change on two
       different edges. The effect on traffic is given below.
     - fixed
     - *Quanta*, *Register map*, Slice registers
   * - A slice register write during a flush
     - The write lands as during traffic. A flush clears no register, weight
       or statistics counter, so the value applies to the traffic that
       follows the flush. A QUANTUM_BYTES write holds the FIFO for about 20
       cycles as usual, and the entries are waiting then anyway.
     - fixed
     - *Link loss, flush and relock*, *Register map*, Slice registers
   * - A FREE_COUNT read and a QUEUED_TOTAL read during traffic
     - Each is exact in its own cycle, but the two reads fall in different
       cycles, so their sum can differ from 4,096.
     - fixed
     - *Descriptor store and free list*, *Register map*, Slice registers
   * - A flush and an arriving descriptor
     - Every descriptor read from the FIFO until the flush ends is dropped and
       counted, whatever the cause, and has no drop notice of its own. The
       flush notice names the first descriptor kept, and the descriptors after
       it are queued.
     - fixed
     - *Link loss, flush and relock*, *Drop and flush notices*
   * - A notice and descriptors of the same sequence number
     - The number resolves to the one descriptor that carries it among the 511
       the MAC sent last and the next one it sends. Fewer than 511
       descriptors ever follow the named one when its notice arrives, however
       the losses and resets are spaced and however long they last.
     - fixed
     - *Drop and flush notices*
   * - A DRAIN and a flush
     - Enqueue ignores the DRAIN, because the pool reset frees its tail.
     - fixed
     - *Link loss, flush and relock*
   * - Two flush causes
     - A cause that arrives during a flush joins it, and the scan is not
       repeated. The three rows below give the cases. See also *Flush and
       arriving descriptors* below.
     - fixed
     - *Link loss, flush and relock*
   * - A transmit reset during a link-loss flush
     - The reset joins the flush and the scan is not repeated. Records still
       queued or closing from the start of the reset are discarded. The flush
       ends only when the scan is done, a resync entry has been read, the link
       is locked and the reset is over. One flush notice follows, naming the
       first descriptor kept.
     - fixed
     - *Link loss, flush and relock*
   * - A link loss during a flush for another cause
     - The loss joins the flush, which then ends only after a resync entry
       written after the loss has been read. The flush notice names the first
       descriptor kept.
     - fixed
     - *Link loss, flush and relock*
   * - An uncorrectable word during a flush
     - It is counted and logged and changes nothing else.
     - fixed
     - *Link loss, flush and relock*
   * - An uncorrectable word and a grant
     - The grant pipeline decides no grant from the cycle the word is
       reported, whichever LLID it belongs to, so the last grants reach the
       packers in that cycle. Arrivals still in the enqueue pipeline are
       dropped without a count.
     - fixed
     - *Link loss, flush and relock*, *Uncorrectable words*
   * - A host access and a reset
     - See *A host access during a reset* below.
     - free at the edges
     - *Resets*, *Register map*, Resets
   * - A read of CRC_ERRORS or LOCK_LOSSES and a receive reset
     - The counters of that side's ports return to 0, and a CRC error and a
       lock loss entry can be logged for each port.
     - free at the edges
     - *Register map*, Resets
   * - A new QSPI command before the previous one is answered
     - The new command is dropped and BUSY_DROP is set until a Read status
       command reports it.
     - fixed
     - *Register map*, Host timing
   * - An ALARM_STATUS write clearing bit 4 and an uncorrectable event in one
       ``ctrl_clk`` cycle
     - The event wins and bit 4 stays set.
     - fixed
     - *Register map*, Global registers
   * - ERRLOG_POP and a new entry in one ``ctrl_clk`` cycle with the log full
     - Both are taken, and the new entry takes the freed place.
     - fixed
     - *Register map*, Error log and alarms
   * - An ERRLOG_STATUS write and an entry lost to a full log in one
       ``ctrl_clk`` cycle
     - The count is cleared, and that loss is not counted.
     - fixed
     - *Register map*, Error log and alarms
   * - Store node written, linked, allocated or freed between the scrub read
       and its write-back
     - The watch is disarmed and nothing is written back. The node holds the
       writer's value. A link written into a tail that the scrub has just read
       is never replaced by the old link.
     - fixed
     - *Write-back rules*
   * - Pool reset while a store watch is armed
     - The watch is disarmed and nothing is written back.
     - fixed
     - *Write-back rules*
   * - Store write-back and any other store write or free in one cycle
     - The write-back waits, because it goes only in a cycle without other
       store writes or frees. It is dropped after 64 cycles and the word is
       read again at the next pass.
     - fixed
     - *Write-back rules*, *Scrub period*
   * - Store node allocated in the write-back cycle
     - The write-back lands. The node's descriptor is written two cycles later
       and replaces it, and its link is not followed before enqueue writes it.
     - fixed
     - *Write-back rules*
   * - Scrub read of a node in the cycle it is written, allocated or freed
     - The read is not graded and nothing is written back.
     - fixed
     - *Write-back rules*
   * - Scrub finds a store word uncorrectable, and a chase read of that node
     - The scrub poisons the node under the same watch and does not flush. A
       later chase read of the poisoned node reports it and flushes the slice.
       A chase read that found the word first has flushed the slice already,
       and the scrub's poisoning then reports it once more without a flush.
     - fixed
     - *Uncorrectable words*
   * - Scrub poisons the link of a node on a free list, and the list reaches it
     - The list's fetch of the poisoned link reports it as uncorrectable and
       flushes the slice. No node held by the list is handed out after the
       report's cycle, so no queued node is handed out.
     - fixed
     - *Uncorrectable words*
   * - Enqueue-table scrub and an arrival or DRAIN of the same LLID
     - The scrub takes no cycle with an arrival or DRAIN. An arrival within
       three cycles before it is forwarded into it, and the copies are then
       neither graded nor written. An arrival or DRAIN after it sees its
       write, if any, through the same forwarding as after an arrival. The
       enqueue count, tail and busy state are never changed by the scrub.
     - fixed
     - *Write-back rules*, *Slots*
   * - Scrub no-grant offer and an offer or merge slot of the same LLID
     - The scrub takes no S0 cycle with an offer. A merge slot asked for in
       the cycle the scrub takes waits one cycle. Offers and merge slots before
       and after it see its write-back, which holds the entry unchanged apart
       from its correction, so they grant what they would without the scrub.
     - fixed
     - *Write-back rules*, *Slots*
   * - Corrected shadow word and an arrival for that LLID
     - The arrival's shadow write stands. The scrub offers the LLID again, up
       to three offers in one step, and otherwise corrects the word at the
       next pass.
     - fixed
     - *Write-back rules*, *LLID tables*
   * - A scrub read and an offer, arrival or store read on one slot
     - The offer or arrival goes first and the scrub waits, for at most 16
       cycles for an offer and 64 for an arrival, and then takes one slot by
       force. A scrub store read takes port B after an idle cycle, or by force
       after 32 cycles.
     - fixed
     - *Slots*
   * - Scrub store read and a chase read in one cycle
     - The scrub read takes port B, and the chase read is retried in the next
       cycle.
     - fixed
     - *Slots*
   * - Forced scrub slot and traffic
     - A forced store read refuses one chase read, which is retried in the next
       cycle. A forced enqueue read holds the next descriptor in the FIFO for
       one to four cycles, until a cycle without DRAIN. A forced offer leaves
       one scheduler cycle without an offer, and a merge slot due in that
       cycle waits one cycle.
     - fixed
     - *Slots*
   * - A scrub step and a flush
     - The grant side takes no scrub offer while it flushes, so the step waits
       and the pass is longer by the flush.
     - fixed
     - *Scrub period*
   * - SCRUB_CONTROL cleared during a step
     - The step under way finishes and the scrub stops where it is. Setting
       the bit again continues from there.
     - fixed
     - *Register map*, Slice registers
   * - Both channels grant one shaped LLID in one cycle
     - Channel 1 is judged on the bucket as channel 0's grant leaves it, so the
       result equals channel 0 followed by channel 1, and the frame granted
       last may take the bucket below zero by its quanta.
     - fixed
     - *Conformance*
   * - A profile or index write and a pass of an LLID it covers
     - The write reaches its table on one edge, 16 cycles after it reaches the
       slice for a profile and two cycles after for an index. A pass that
       reads the LLID's weight word before that edge uses the old profile
       throughout, its refill included, and a pass that reads it in that cycle
       or later uses the new one. No pass mixes the two.
     - fixed
     - *Profiles*, *Profile index*, *Bucket*
   * - A WEIGHT_DATA write and an LLID_PROFILE write of one LLID
     - Both land. Each rewrites only its own field of the weight word, and
       host writes reach the slice one at a time.
     - fixed
     - *Profile index*
   * - A profile or index write and a parked LLID
     - The write starts a drain. Every LLID parked when the write lands is
       back on the ring within 2,600 cycles, is offered under the profile it
       names then, and parks again with a new due tick if its bucket is still
       not above zero. An LLID made unshaped is granted at that offer.
     - fixed
     - *Profile and index writes*
   * - A profile or index write during a drain
     - The drain runs one more pass over all 144 slots after the write lands.
     - fixed
     - *Profile and index writes*
   * - Offers in flight when their LLID parks
     - They find the parked bit, grant nothing, start no chase and report no
       outcome. The LLID is placed in the calendar once and released once.
     - fixed
     - *Parking*
   * - A release and a rotation, JOIN or REJOIN at the ring tail in one cycle
     - The tail takes the rotation first, then the JOIN or REJOIN, then the
       release. A release that finds two entries before it waits for the next
       cycle.
     - fixed
     - *Calendar*
   * - Arrivals for a parked LLID
     - Enqueue keeps the LLID busy, links the arrivals into its queue and sends
       no JOIN. They are granted after its release, in order.
     - fixed
     - *Parking*
   * - A pass within four cycles of an earlier pass's write-back of one LLID
     - The pass takes the forwarded bucket. It refills only if the forwarded
       stamp equals the stamp it read from the RAM, and otherwise the credit
       is taken at a later pass.
     - fixed
     - *Bucket*
   * - A bucket word with a correctable error and a pass
     - The pass uses the corrected level, takes no refill and writes the
       corrected word back. The credit is taken at a later pass.
     - fixed
     - *Bucket*, *Errors and flushes*
   * - Scrub or restamp offer, or a read-back, and an offer or merge slot of
       the same LLID
     - None takes an S0 cycle with an offer, and a merge slot asked for in
       that cycle waits one cycle. Each sees the forwarding of an offer,
       refills like an offer and writes both words back, so later offers grant
       what they would without it.
     - fixed
     - *Restamp sweep*, *Slots*
   * - Restamp on a lent merge slot and a pass of the same LLID
     - A pass that sits in S0 to S3 while the slot reads drops the sweep's
       write, because that pass refills the LLID itself. A pass that read the
       word earlier refills from the older word, and its later write replaces
       the sweep's. A pass whose read lands in the cycle of the sweep's write
       takes the sweep's word as forwarded.
     - fixed
     - *Restamp on a lent slot*
   * - Scrub rewrite of a calendar link and an insertion of that LLID
     - The insertion's link stands and the rewrite is dropped, also when the
       insertion is written in the cycle of the scrub's read. The word is read
       again at the next pass.
     - fixed
     - *Errors and flushes*
   * - Scrub read of a calendar link and the release engine's walk
     - The walk reads first. A scrub read that has waited 16 cycles holds the
       walk for one cycle.
     - fixed
     - *Errors and flushes*
   * - An index that fails its check and a host write to that LLID's weight
       word
     - If the host write holds the weight table's second port in the repair's
       cycle, the repair is dropped and the host's word stands. Otherwise the
       repair lands first and the host write replaces its field after it.
     - fixed
     - *Profile index*
   * - A flush, an allocator reset or a stopped forwarded clock with LLIDs
       parked
     - The calendar releases nobody and its slots are cleared within the
       first 144 cycles of the flush, a drain or insertion in progress is
       dropped, every parked bit clears and every
       bucket reads as full afterwards. The parked LLIDs' queued descriptors
       are counted and announced as for any other LLID.
     - fixed
     - *Errors and flushes*, *Link loss, flush and relock*

Enqueue and grant on one LLID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An arrival becomes visible to the grant side in the cycle that enqueue writes
its store node and the shadow table. An offer counts all arrivals written up to
and including the cycle after the offer. An arrival written later is counted at
the LLID's next offer. If the offer then grants everything it counted, the grant
pipeline sends DRAIN with its dequeue count three cycles after the offer.

Enqueue decides a DRAIN two cycles after it arrives, against the enqueue count
as it stands then. If an arrival that the offer did not count has reached that
point, or reaches it in the same cycle, the counts differ. Enqueue then refuses
the DRAIN and sends REJOIN. An accepted DRAIN clears the LLID's busy state and
frees its tail node, and the next arrival for the LLID is linked into a new
queue and sent as JOIN. In all three cases the records match the serial
reference model, because the MAC sees only the order of records within the
LLID.

Register write during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors already queued keep the quanta they were given at enqueue. A write
of FRAME_OVERHEAD applies to descriptors accepted from the second cycle after
it. A write of QUANTUM_BYTES holds new descriptors in the descriptor FIFO for
about 20 ``alloc_clk`` cycles while the reciprocal is recomputed. Each descriptor is
therefore converted with one consistent pair of quantum and overhead. The FIFO
absorbs the pause.

COMMIT_LEAD and WINDOW reach the channels within three cycles. A larger commit
lead moves the horizon forward at once, and a channel whose position falls
behind it fills and skips up to it. A smaller one leaves the positions ahead of
the new horizon, and a channel whose position is a window or more past it stops
granting until real time catches up. RT_STEP changes the rate of real time from
the next cycle.

The allocation grid is defined only while PAYLOAD_QUANTA stays fixed. A codeword
that is open when it changes may end on either the old or the new grid, so
change it only while the port carries no traffic.

Flush and arriving descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush starts in the cycle enqueue sees its cause: the lock falling (or the
side dying), the record FIFO's write side seeing its partner in reset, or an
uncorrectable word, which enqueue sees one cycle after its report unless the
word is in the enqueue table. The FIFO entry at the head in that cycle is not
queued. After a link loss or a transmit reset, descriptors already accepted
into the enqueue pipeline are written to the store first, and the scan counts
them as drops. After an uncorrectable word they are dropped without a count,
and the flush notice covers them. While the flush runs, no grants are made, open
envelopes are closed, and a DRAIN that reaches enqueue is ignored because the
pool reset frees its tail. The closed envelopes' records are sent, except after
a transmit reset, which discards them.

Every FIFO entry that enqueue reads during the flush is dropped, descriptors
with a count against their LLID and without a drop notice. Link receive writes
nothing while it is unlocked, and after relock it writes a resync entry ahead of
the first new descriptor. After a link loss the flush ends only once a resync
entry written after the last loss has been read, so a second loss during the
flush makes enqueue wait for the next one. A resync entry already waiting when
the second loss is seen is dropped and never ends the flush.

When the flush ends, enqueue sends the flush notice with the number that
follows the last entry it dropped and keeps the entries still in the FIFO. The
notice names the next descriptor when none is waiting, as when the MAC is idle,
so it never waits for traffic. A transmit reset holds the end of the flush until
the reset is over. A transmit reset that comes after a flush notice has left is
followed by another flush notice, because the reset may have lost the first.
An uncorrectable word during a flush changes nothing
but the counters.

A host access during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is no reset of one slice alone. The allocator reset covers all four
slices, a receive or transmit reset covers both ports of its side, and the
effect of each on the registers is given in *Register map*, section *Resets*.

A slice access that the control block sends while it sees the allocator reset is
answered with ERROR and not carried out. A slice in reset still acknowledges an
access, without carrying it out, and the control block answers ERROR when it has
seen the reset at any time during the access. The control block sees the reset
through a two-flop synchronizer, and its view starts and ends up to three
``ctrl_clk`` cycles late. An access near either edge of the reset can therefore
be carried out and still be answered with ERROR, which is why a write answered
with ERROR must be read back. A slice carries out an access whose request
reaches it in the first ``alloc_clk`` cycle after its reset ends.

A receive or transmit reset does not block register access. A transmit reset
flushes both slices of its side, as *Link loss, flush and relock* describes, and
LINK_STATUS shows the flush while it runs. A slice that has queued nothing since
its last flush or allocator reset, as at power-on, does not flush. It drops the
descriptors that arrive during the reset and sends a flush notice after it.
After an allocator reset, enqueue drops the loss and resync entries that come
first and sends a flush notice that names the first descriptor kept, before
that descriptor is used.

Scrub
~~~~~

The scrub only reads, and each table's own writer rewrites a corrected word.
The rules are in the specification, section *Scrub*, and what you see where a
scrub request meets traffic on one word or slot is in the table above.

The earliest write-backs come three cycles after the read in every table: at S3
of the scrub offer, at the arrival write slot of the enqueue table, and on the
store's port A once the word has been graded. For the tests that force these
meetings, the scrub in each slice has two simulation-only functions,
``backdoor_aim_llid(llid)`` and ``backdoor_aim_node(node)``, reached as
``dut.g_port[p].u_slice.u_scrub``. Each makes the next LLID or node visit go to
that address, and the walk continues from there. The RAMs keep their instance
names (``u_grant.u_dequeue_table``, ``u_grant.u_shadow_table``,
``u_enqueue.u_table.u_main``, ``u_enqueue.u_table.u_copy``, ``u_store.u_desc``
and ``u_store.g_link[*].u_link``), so errors can be planted with
``backdoor_flip`` and ``flip_link_bit``.

Uncorrectable words
~~~~~~~~~~~~~~~~~~~

An uncorrectable word in any SECDED table of a slice (the store's descriptor
and link columns, both enqueue table copies, the shadow table and the dequeue
table) flushes that slice at once when the reader that uses it finds it. The
scrub's finding flushes the slice too, except in the store, where the scrub
poisons the node instead (a zero descriptor word, which a stored descriptor
never holds, and a marked link word that no reader takes for a good link). A
later chase read of the poisoned node, or a free list that reaches its link,
flushes the slice, as the specification describes under *Uncorrectable words*.
The slice decides no grant from the cycle the word is reported, and the
arrivals still in the enqueue pipeline when enqueue sees it are dropped without
a count. The flush then runs as for a link loss, and the flush notice names the
first descriptor kept afterwards. The other three slices are not disturbed.

No LLID stays blocked. The flush scan counts the queued descriptors of every
LLID as drops, except those of an LLID whose dequeue-table or shadow word was
the uncorrectable one, whose counts are lost. The MAC learns of all of them from
the flush notice. Each event raises ``alarm_ecc`` and counts in
ECC_UNCORRECTABLE. Further uncorrectable words found during the flush are
counted but start no second flush.

Peak-rate shaping
~~~~~~~~~~~~~~~~~

With every LLID at profile 0 the ports behave as they do without shaping. A
shaped LLID is granted at most its peak rate times the interval, plus one tick
of credit, its burst and one frame, and over windows long enough for the bound
in the specification (*Peak-rate shaping*, Bounds) its rate is within 1 % of
the rate you set. The reference model keeps every LLID's bucket with the same
arithmetic, so the testbench checks each grant against it, and the figures it
needs (the rate and burst formats, the tick, the stamp's width and clamp, the
calendar's levels) are given once in the specification.

An LLID with a full bucket reaches the pins within the idle latency of an
unshaped LLID. An LLID whose bucket is empty waits in the calendar without an
offer, so it takes no offer slots from the others while it waits. Parking is
seen at the registers only (PARKS, RELEASES and SHAPE_STATUS), never on the
record link, where the LLID's frames leave in order as before.

A flush of any cause leaves every bucket full, so an LLID may burst once more
after the flush ends, and the bound above holds between flushes. While a side's
forwarded clock is stopped its real time stops, so no bucket refills on that
side, and the flush that follows the stop leaves every bucket full.

