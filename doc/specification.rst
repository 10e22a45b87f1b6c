Envelope allocation FPGA specification
======================================

The device sits between the two MAC ASICs of a four-port 50G-EPON OLT line card
and decides, for every upstream frame the MACs announce, which of the port's two
25G channels carries it and where in that channel's time line it goes. Each MAC
ASIC serves two ports. For every frame it sends a descriptor (LLID, length,
flags) over a four-lane LVDS link, and it receives envelope records back over a
second four-lane link. A record gives an LLID, a channel, a start and a length in
envelope quanta, and the number of frames in the envelope. The MAC matches
records to the frames it holds by order and count within each LLID.

The design is four identical port slices and one control block on an
LFE5U-85F-8BG756. A slice receives and checks descriptor blocks, queues the
descriptors per LLID in a 4,096-node descriptor store, offers active LLIDs in a
weighted round robin, grants frames to both channels in one pipeline, packs
consecutive grants into envelopes, and sends the records. The host CPU reaches
the registers and counters through a QSPI target. The register map is in
*Register map*, the pins in *Pin and bank plan*, and the ports and the order of
colliding requests in *Interface*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``ref_clk``
     - 25 MHz
     - board clock buffer
     - both PLLs
   * - ``alloc_clk``
     - 75 MHz
     - upper-left PLL
     - enqueue, store, grant pipeline, scheduler, packers, record merge,
       statistics, time base
   * - ``ctrl_clk``
     - 50 MHz
     - upper-left PLL
     - register bus, error log, clock restart sequencer
   * - ``rx_clk_l``, ``rx_clk_r``
     - 150 MHz
     - forwarded clock of the side through ECLKSYNCB and CLKDIVF
     - lane capture, alignment, CRC check, descriptor FIFO write
   * - ``tx_clk_l``, ``tx_clk_r``
     - 150 MHz
     - PLL 300 MHz output through ECLKSYNCB and CLKDIVF
     - record FIFO read, framing, lane serialization
   * - ``qspi_sck``
     - up to 25 MHz
     - host
     - QSPI target shift logic

Every crossing between these clocks is treated as asynchronous, including the
related PLL outputs. Each domain has its own reset, asserted asynchronously and
released synchronously. What a reset of one domain alone does is described in
`Resets`_.

Descriptor link
---------------

Each port's descriptor link has four data lanes at 600 Mb/s. The MAC forwards
one 300 MHz clock pair per side for its two ports and centres it in the data
eye. Each lane passes a fixed input delay (DELAYG in its centred edge-clock
mode), which matches the data path to the edge clock's insertion delay, and is
captured by an IDDRX2F, which delivers four bits a lane per 150 MHz ``rx_clk``
cycle, so the link carries 16 bits a cycle.

Block format
~~~~~~~~~~~~

A descriptor block is 56 bits, 14 on each lane, sent most significant bit first.
Lane *l* carries the word ``{header, payload[12l+11:12l]}``, header first.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - header (each lane)
     - 2
     - ``01`` data block, ``10`` idle block. ``00`` and ``11`` are invalid. The
       four lanes of a good block carry the same header.
   * - LLID
     - payload[47:38]
     - 0 to 1,023
   * - length
     - payload[37:27]
     - frame length in bytes, 1 to 2,047. A data block with length 0 is
       dropped and reported.
   * - flags
     - payload[26:25]
     - kept with the descriptor, not interpreted in this release
   * - sequence
     - payload[24:16]
     - link sequence number, counts data blocks modulo 512
   * - CRC
     - payload[15:0]
     - CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no reflection,
       no final XOR) over the 40 bits ``{header3, header2, header1, header0,
       payload[47:16]}``, most significant bit first

An idle block has all descriptor fields zero except the sequence, which holds
the number that the next data block will carry. Idle blocks therefore let the
receiver notice a lost data block even when no data block follows it.

A block takes 14 bits / 4 bits a cycle = 3.5 ``rx_clk`` cycles, so a link
carries at most 150 MHz / 3.5 = 42.86 M blocks/s. The contracted 40 M
descriptors/s fill 93.3 % of it.

Alignment and lock
~~~~~~~~~~~~~~~~~~

Each lane has its own bit gearbox that cuts the bit stream into 14-bit words
and can slip its word boundary one bit later. Because the lane-to-lane skew at
the pins stays below one UI (*Interface*, Descriptor links), every lane of a
correctly aligned link cuts its words at one common bit offset or one bit after
it. The receiver hunts over exactly these alignments: a base offset of 0 to 13
bits, with any set of lanes but not all of them one bit late, which gives
14 x 15 = 210 alignments. A lane one bit late can finish its word one cycle
after the others, so the first words of a block wait one cycle for the rest.

Each alignment is judged on the first block assembled after its slip. A block
with an invalid or unequal header, a bad CRC or a lane out of step rejects the
alignment. The hunt then slips all four lanes one bit to the next base offset,
and after the fourteenth it puts every lane back at one offset and slips the
next set of late lanes once. A good block starts confirmation, and four good
blocks in a row, the judged one included, lock the link.

The hunt looks at whole blocks, never at one lane alone, because idle-only
traffic repeats one block and a single lane then shows a valid header at two
offsets or more. Lane 3 of an idle block (``10`` and twelve zeros) also reads
``01`` one bit early, for example. For each of the 512 idle blocks, none of the
909 readings within two bits of the true alignment has four equal valid headers
and a good CRC, so idle-only traffic never locks at a wrong alignment. The link
unit tests check this for every idle block.

An alignment takes at most 8 ``rx_clk`` cycles: up to four for the first word
after the slip, one of deskew, one to assemble the block and two for the CRC.
The hunt therefore passes every alignment within 210 x 8 = 1,680 cycles, and a
link locks within 1,750 ``rx_clk`` cycles (500 blocks, 11.7 us) of its first
clean block, in any traffic and at any skew below one UI.

A locked link counts a block with an invalid or unequal header, a bad CRC or a
lane out of step as a CRC error and drops it. Eight bad blocks in a row are a
loss of lock. The hunt then judges the alignment it had before, and only if
that fails does it go on through the others.

Sequence check and loss entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A locked receiver keeps the sequence number it expects next. Every good block,
data or idle, whose sequence differs from it produces a loss entry carrying the
first missing number and the count of missing numbers (the difference modulo
512). The expected number then follows the block, plus one after a data block.
When lock is gained the receiver writes a resync entry with the current block's
sequence.

Descriptor FIFO
~~~~~~~~~~~~~~~

Entries cross from ``rx_clk`` to ``alloc_clk`` in an asynchronous FIFO of 512
entries of 36 bits, one EBR.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Kind
     - Code
     - Data (bits 31:0)
   * - descriptor
     - 0
     - ``{LLID[9:0], length[10:0], flags[1:0], sequence[8:0]}``
   * - loss
     - 1
     - ``{14'd0, first sequence[8:0], count[8:0]}``
   * - resync
     - 2
     - ``{23'd0, sequence[8:0]}``

The allocator reads one entry per cycle, up to 75 M/s, against at most
42.86 M/s written, so the FIFO stays nearly empty in operation. Its depth serves
the link-loss flush, during which the allocator still reads and drops. The
receiver registers its write, so the FIFO reports full one entry early and holds
at most 511 entries. If the FIFO is full when an entry must be written, the
entry is lost and counted, and the receiver writes a loss entry for it when
space returns.

Quanta
------

Each frame is converted once, at enqueue, into envelope quanta:

``quanta = ceil((length + frame_overhead) / quantum_bytes)``

The division is a multiplication by a reciprocal that the slice computes in
hardware whenever ``quantum_bytes`` is written:
``recip = ceil(2^19 / quantum_bytes)`` and
``quanta = ((length + frame_overhead + quantum_bytes - 1) * recip) >> 19``.
With ``m`` the dividend and ``d = recip * quantum_bytes - 2^19 < quantum_bytes``,
the result is exact while ``m * d < 2^19``. The register ranges give
``m < 4,160`` and ``d < 64``, so ``m * d < 266,240 < 524,288``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Register
     - Reset
     - Range tested
     - Meaning
   * - ``quantum_bytes``
     - 8
     - 8 to 64
     - bytes per envelope quantum
   * - ``frame_overhead``
     - 20
     - 0 to 255
     - bytes added to each frame before conversion
   * - ``payload_quanta``
     - 228
     - 128 to 1,023
     - quanta in one LDPC codeword payload
   * - ``commit_lead``
     - 1,024
     - 896 to 2,048
     - quanta between real time and the horizon
   * - ``window``
     - 1,024
     - 256 to 4,096
     - quanta a channel may allocate past the horizon
   * - ``rt_step``
     - 170,667
     - +-100 ppm of reset
     - quanta per forwarded-clock cycle, times 131,072

The reset values fit 8-byte quanta at 25 Gb/s (2.56 ns a quantum) and a 14,592-bit
LDPC payload (228 quanta). The values in service are those of the MAC interface
specification. A frame is at most (2,047 + 255 + 7) / 8 = 288 quanta, less than
three payloads at the smallest payload of 128 quanta.

Descriptor store and free list
------------------------------

The store holds 4,096 nodes of 72 bits in 17 EBR. Three columns of four
1K x 18 blocks hold the descriptor. The link to the next node of the same LLID
sits in a column of its own, with its own write enable, so linking a tail never
rewrites its descriptor. The link column is built from five 4K x 4 blocks
rather than four 1K x 18 blocks, because a read from blocks stacked by address
needs an output multiplexer, and the link read is on the path that follows a
list at one node a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Column
     - Bits
     - Contents
   * - descriptor
     - 54
     - ``{LLID, length, flags, sequence, quanta}`` (42 bits), SECDED (7 bits),
       and a second, short code over the quanta alone (5 bits)
   * - link
     - 18
     - next node (12 bits), SECDED (6 bits), and in the blocks' two spare bits
       the mark of a poisoned link (see `Uncorrectable words`_)

The SECDED codes are Hamming codes over the data with an overall parity bit.
Both are corrected on every read, and an uncorrectable word is reported. The
chase registers the quanta raw with their short code and corrects them alone
in the next cycle, while the long code grades every error.

The chase sends a node's raw link bits straight back to the read address
through one multiplexer, so one LLID's list is followed at one node a cycle.
The link's syndrome is checked in parallel, and when it is not zero the store
drops that read and reads the corrected address in the next cycle.

Free nodes come first from a small recycle buffer of freed node numbers, which
hands out the most recently freed node first and spills its oldest entries into
two free lists threaded through the link column. Next come those lists and,
after reset or a flush, an initialization counter. A flush therefore returns the
whole pool in one cycle.

The recycle buffer holds 16 nodes and takes up to three frees a cycle: the tail
of a DRAIN that enqueue accepts, and two nodes from the grant pipeline. Every
granted node comes back exactly once, so the frees average at most two a cycle.
From 8 nodes on, the buffer spills on port B in every cycle and on port A
whenever enqueue does not write a link there, and a cycle in which enqueue
writes a link also takes a node, so at least two nodes leave every cycle. A
simulation assertion checks the buffer for overflow in every cycle. Port B
spills the oldest entry, and port A the next one when both spill. The buffer
sits in four banks of distributed RAM, picked by the low two bits of the entry.
The frees of one cycle land on consecutive entries, so each bank takes at most
one of them, and the four oldest entries are read one from each bank. The free
list forms its port B address and its claim on the port a cycle ahead, so the
port B address is chosen from registers and the chase's request alone.

Each free list holds its first three nodes in registers and reads the link of
the deepest one on port B whenever it has room, without waiting for a pop. The
raw link of that read becomes the list's next read address in the following
cycle, so one list gives a node every two cycles and the two lists together one
a cycle while port B is free. The followed read is checked when its word has
been corrected. After a nonzero syndrome it is dropped ungraded and the
corrected link is read instead. A link that lands on a list whose registers are
full is dropped too. An allocation takes the longer list when both have a node
ready, so that both stay long enough to be walked together. Held nodes are still
on their lists, so they count as free and a flush returns them with the pool.

The free count that the host reads is the free list plus the parked nodes
(see `Hand-off between enqueue and the grant side`_). A parked node is never
handed out.

Port budget
~~~~~~~~~~~

A descriptor costs three store accesses: its node write, the link write into the
old tail, and the read when the grant side fetches it. Port A belongs to enqueue
and port B to the grant side's reads and the free list. With arrivals at *A* and
fetches at *G*, each descriptor column carries *A* + *G* and the link column
carries *A* + *G* + \|*A* - *G*\|, because the free list threads or pops one
node for every node that the recycle buffer cannot pass straight from a free to
an allocation. The reads that a list drops add at most one each time it stops
walking and one for each corrected link. At the steady 40 M/s each column
carries 80 M of its 150 M accesses/s, and with *G* up to 75 M/s no column passes
150 M/s. Enqueue has first claim on port A. A fetch that finds port B taken by
free-list maintenance is retried the next cycle. The scrub adds one port B read
every 128 cycles (0.59 M/s) and writes a corrected word back on port A only in a
cycle that no other store write uses (see *Scrub*).

LLID tables
-----------

The per-LLID state is split by writer. The one exception is a corrected
shadow word, which the grant pipeline writes back only when enqueue has not
written that LLID since the read and leaves the port free in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - Table
     - Size
     - Written by
     - Fields
   * - enqueue table
     - 1024 x 32
     - enqueue
     - busy, enqueue count (13 bits), tail node, SECDED; kept twice, one copy
       read for arrivals and one for DRAINs
   * - shadow table
     - 1024 x 31
     - enqueue
     - enqueue count, tail node, SECDED; read by the grant pipeline
   * - dequeue table
     - 1024 x 108
     - grant pipeline
     - active, parked, head and second quanta and nodes with valid bits, chain
       node with a next-valid bit, dequeue count, deficit, bucket level bits
       9:0, SECDED
   * - bucket table
     - 1024 x 36
     - grant pipeline
     - stamp, bucket level bits 28:10, SECDED (`Peak-rate shaping`_)
   * - calendar link table
     - 1024 x 18
     - calendar
     - valid, next LLID, SECDED (`Peak-rate shaping`_)

The number of queued descriptors of an LLID is its enqueue count minus its
dequeue count, modulo 8,192. The grant pipeline reads the enqueue count from the
shadow table, which enqueue writes in the same cycle as its own table, so no
message is needed for a descriptor that joins a busy queue.

Hand-off between enqueue and the grant side
-------------------------------------------

Enqueue and the grant pipeline exchange three messages.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Message
     - Direction
     - Meaning
   * - JOIN
     - enqueue to scheduler
     - A descriptor arrived for an LLID that is not busy. The message carries
       the LLID, the descriptor's quanta and its node, so the first offer can
       grant it without a store read. Enqueue marks the LLID busy.
   * - DRAIN
     - grant pipeline to enqueue
     - The pipeline granted the last descriptor it counts for the LLID. The
       message carries the dequeue count.
   * - REJOIN
     - enqueue to scheduler
     - Enqueue refused a DRAIN because its enqueue count had moved on: a
       descriptor arrived while the DRAIN was under way.

On arrival for a busy LLID, enqueue writes the new node, writes the link of the
old tail, and updates the tail and count in both its tables. On a DRAIN whose
count equals the enqueue count, enqueue clears busy and frees the tail node.
On any other DRAIN it keeps the LLID busy and sends REJOIN.

The dequeue table keeps the node of each cached descriptor and one chain node
per LLID. With the next-valid bit set, the chain node is the first node not yet
read. Otherwise it is the holder, the last node obtained, whose link leads to
the first descriptor not yet cached and is still awaited. A holder is either
the last cached descriptor's node or, with the cache empty, a node whose
descriptor has been granted.

A node returns to the free list when its descriptor has been granted and its
link is no longer needed, whichever comes last. The grant pipeline frees every
granted node except the holder. A granted holder is parked instead, because a
descriptor arriving at that moment is linked into it. It counts as free but is
never handed out, and at most one node is parked per LLID. A parked node is
released in one of two ways:

* The grant pipeline merges returned descriptors into the LLID's cache. The
  chase reached them through the holder's link, or by reading the shadow
  table's tail, to which that link points, so the link is no longer needed and
  the pipeline frees the holder.
* Enqueue accepts the DRAIN and frees the tail, which is the parked holder.

The chase frees no node. The grant pipeline returns up to two nodes a cycle,
the two granted descriptors or a released holder. A holder is parked only
while the cache is empty, and no grant can happen then, so a release never
shares a cycle with a grant.

The queued count is the sum over the LLIDs of the enqueue count minus the
dequeue count. A descriptor counts as queued from the cycle its node is taken
until the cycle its node is freed or parked, a cycle after the grant leaves the
pipeline. Free plus queued therefore equals 4,096 at every cycle boundary, and
no node is handed out while its descriptor is queued.

Walk-through for short queues:

* Zero to one. A descriptor arrives for an idle LLID: JOIN with its quanta and
  node. The first offer caches it and may grant it at once. When it is granted
  and nothing else is counted, the node is parked, the pipeline sends DRAIN,
  the LLID leaves the ring, and enqueue frees the node.
* One to two. A second descriptor arrives before the first offer. Its node is
  linked into the first node and the shadow count shows two. The first offer
  grants the head and starts a chase from the first node's link. The head's
  node is parked until the second descriptor is merged into the cache.
* Drain race. The pipeline grants the last counted descriptor and sends DRAIN
  while a new descriptor is being linked into the same tail. Enqueue sees a
  newer count and answers with REJOIN. The LLID returns to the ring, and its
  first offer fetches the new descriptor through the link of the parked node,
  which is freed when that descriptor is merged.
* Three queued. The head and second are cached, and the third waits in the
  store. Every grant that empties a cache slot lets the chase fetch the next.

Scheduler
---------

Active LLIDs sit on a ring of up to 1,024 entries of 36 bits in two EBR, and
their weights in a third EBR, whose words also hold each LLID's profile index
(`Peak-rate shaping`_). A weight counts 32 quanta, from 1 to 1,023, and is
2 (64 quanta) after reset. An LLID joins at the
tail when enqueue sends JOIN or REJOIN, rotates to the tail when its deficit is
spent or it waits for the next round (unless it keeps its slot, `Chase`_),
leaves when it drains or parks, and joins the tail again when the calendar
releases it, so it is on the ring at most once.

The tail takes up to two entries a cycle, in the order rotation, join,
release. They enter a stage of four registers, which passes one entry a cycle
on to the ring's block RAM, or straight to the front of the queue when the
RAM holds nothing and the front has a free place. A join is always taken. A
rotation is taken only when the stage has room for it and one more entry
after that cycle's move, and otherwise the LLID stays in its offer slot, in
its new round, and is offered again. A release that meets a join goes
behind it only in a cycle without a rotation in which the stage has that
room, and otherwise waits in the calendar. A burst of joins at line rate
while backlogged LLIDs rotate fills the stage (top-level scenario
``join_bursts``).

The weight table is read in the cycle in which the offer is chosen, one cycle
before S0. A weight write to the offered LLID in that same cycle is forwarded
to the offer, so the offer uses the new weight, and a write in any later cycle
reaches the next offer.

The outcome of an offer (stay, spent, drained, parked) reaches the scheduler
three cycles after the offer. The scheduler therefore offers the first three
ring entries in turn and never offers an LLID again before its outcome is back,
except an LLID alone on the ring or the last LLID of the current round (see
below), which is offered every cycle and relies on the pipeline's forwarding.
A ring of two or three LLIDs fits in the slots, and its slots are also offered
again while their offers are in flight. The grant pipeline asks for these
re-offers for seven cycles after an offer found more than four descriptors
queued, and never while a no-grant pass (restamp, scrub, read-back or profile
view) waits for a cycle without an offer. Without them a ring of two gets
offers in only two cycles of four, which holds its one backlogged LLID below
the rate that it reaches alone. Lightly loaded LLIDs gain nothing from them,
and their grants would move with every cycle that the scrub takes. The
scheduler takes the ring count and the request from registers, a cycle late.
Re-offers of an LLID that are already in flight when it drains find it
inactive and report no outcome. Those in flight when it parks find its parked
bit set and report no outcome either.

The deficit starts at the weight on a join, is reduced by the quanta of each
frame granted, and gains the weight again once it is spent. A grant needs a
deficit above zero, and the deficit may go negative by the last frame's
quanta, so a visit of the current round that finds the deficit above zero
grants at least one frame when a channel is open. A backlogged LLID needs one
visit for every weight's worth of quanta it is granted. With
every LLID at the minimum weight of 32 quanta, the two channels together carry
at most 50 Gb/s / 64 bits = 781 M quanta/s of 8 bytes, which needs at most
24.4 M visits/s, below the 56 M offers/s that the scheduler makes.

A visit takes more than one offer, though. Each slot is offered once every
four cycles, and a visit's first offer takes the two descriptors that the
LLID cached while it waited. Their replacements are read after that offer and
arrive about seven cycles later, so one or two offers of a visit grant
nothing. A visit of six frames, such as six 64-byte frames (11 quanta
each) at the reset weight of 64 quanta, takes four or five offers, and
40 M/s needs at most 40 / 6 x 5 = 33.3 M of the 56 M offers/s. The channels
carry 40 M/s only of frames of at most 19 quanta (781 / 40 = 19.5), and
because the last frame may take the deficit below zero, a weight of 3
(96 quanta) holds at least six such frames. On a ring no longer than the
three offer slots no LLID rotates, so each reads ahead past its cache and no
offer waits for the chase (`Chase`_). With every backlogged LLID at a weight
of 3 or more, and at any weights on a ring of one to three LLIDs, the weight
therefore never limits the port's rate.

At weights of 1 and 2 a visit holds fewer frames: three of 64 bytes at
weight 1, and four of 110 to 130 bytes (17 to 19 quanta) at weight 2. If
the third were read only after the visit's first offer, the visit would take
four offers, and 40 M/s would need 53.3 M offers/s with three frames a visit
and 40 M with four, more than the offers to LLIDs that wait for the next
round leave. An LLID of weight 1 or 2 therefore reads its third descriptor
ahead of its visit, while it waits in a slot for the next round or while it
is near the front of the ring queue (`Chase`_). Its first offer then grants
the two cached descriptors and takes the ones read ahead, and its second
grants the third and fourth, so 40 M/s needs 26.7 M offers/s with three
frames a visit and 20 M with four. A read ahead that lands too late costs
the visit one or two offers. Four to sixteen backlogged LLIDs of 64-byte
frames at weight 1 are granted more than 40 M/s (grant unit cases
``pair-4-1-1`` to ``pair-16-1-1``), and four or five backlogged LLIDs of 110-
and 120-byte frames at weight 2 are granted 43.4 to 46.0 M/s
(``pair-4-2-2-110``, ``pair-4-2-2-120`` and ``pair-5-2-2-120``).

The deficits follow rounds, so that backlogged LLIDs share the channels by
their weights. An LLID grants only in the current round. The weight it gains
when its deficit is spent belongs to the next round, where the LLID waits,
granting nothing and rotating to the tail, until no LLID on the ring is left
in the current round. Without rounds, an LLID spent in one offer slot would
gain its weight again while the LLIDs in the other slots still hold theirs. A
JOIN, REJOIN or RELEASE offer takes the current round unless an LLID already
waits for the next one. Each ring entry carries the parity of its round, and
the grant pipeline counts the LLIDs of both rounds and forwards an LLID's
round to the offers in flight behind it.

On a ring of one to three LLIDs, an offer of the current round with a
deficit above zero that finds nothing cached ends the visit while another
LLID waits for the next round, if no more than 16 descriptors are queued on a
ring of two, or no more than four on a ring of three. So does an offer that
grants the last cached descriptor while no more than four are queued. The
LLID enters the next round with its deficit set to the weight, as after a
join. Its reads go on while the waiting LLIDs take their visits, so its next
visit finds them cached. Kept in the round, it would grant nothing until
they arrive and hold the waiting LLIDs back meanwhile, or until its own
arrivals had spent its deficit. Beside a backlogged LLID the port would then
grant at the rate of the lightly loaded LLID's reads for much of the time,
and the backlog would fall more slowly than beside no LLID at all, or not
at all (grant unit cases ``catchup-64-share20``, ``catchup-64-share20-w1``,
``catchup-64-1023-1`` and, with two lightly loaded LLIDs on a ring of three,
``catchup-64-1023-1-3``). Ending the visit only at an offer that finds nothing
cached cost each visit an offer that granted nothing, and on a ring of three,
where two such visits must end before the backlogged LLID's next one, the
backlog then grew at 40 M/s. An LLID with a longer queue never has its visit
shortened, so the weights set the shares of backlogged LLIDs. An LLID whose
queue stays within the limit, though, is sent to the next round whenever its
reads lag, and the LLIDs waiting there take their visits in between, so
beside a backlogged LLID it gets less than its weight gives (grant unit cases
``shares-window2`` and ``shares-window8-2``: 0.89 and 0.71 of its rate alone
held to 4 and to 8 waiting on a ring of two, at weights of 1,023 and 1). The
limit is four on a ring of three, so that an LLID held to 8 waiting there
keeps its share (``shares-window8-3``).

An offer to an LLID that waits for the next round grants nothing. Spent LLIDs
rotate behind those not yet visited in the round, so the offer slots hold a
waiting LLID only once two or fewer LLIDs are left in the current round, or
while a spent LLID keeps its slot (`Chase`_). While
two are left, each is still offered once every four cycles, as on a ring of
two LLIDs. When one is left, the scheduler offers only that LLID, in every
cycle, as it does an LLID alone on the ring, and the port grants at the rate
of a single backlogged LLID (`Chase`_). It does so while the grant pipeline
counts one LLID in the current round, a slot holds an LLID of that round, and
no slot holds a JOIN, REJOIN or RELEASE, whose round is not yet known until
the outcome of its first offer is back. On a ring that fits in the slots it
also needs the last offer of that slot to have found more than four
descriptors queued. A lightly loaded last LLID ends its
visit as soon as its cache is empty, and the offers that the scheduler had
already chosen for it in the three cycles before would grant nothing while
the waiting LLIDs hold descriptors. The
pipeline's round and count reach the scheduler from registers, and the
scheduler registers its decision, so the decision starts a cycle late. The
advance that ends the round stops it at once, so that the LLIDs of the new
round are not kept waiting. A re-offer made on a stale decision may find the
LLID waiting and then grants nothing. The spend of the last LLID starts the
next round, in which it is current again, so it keeps its slot instead of
rotating.

The ring carries no check bits, so an upset round bit, in the ring or in a
slot, can leave the counts at odds with the entries, and the current round
would then never empty. An LLID enters and leaves the counts through its own
bit, though, so the sum of the two counts stays right. Once a whole turn of
the ring and the three offers in flight have passed without an offer of the
current round, that round is empty whatever its count says. The grant pipeline
then clears the current round's count flags, the next cycle advances as
usual, and the new current round takes every LLID counted in either round.
The upset LLID moves one round early or late. With all LLIDs waiting, each
offer rotates its LLID and its slot is refilled and offered again within five
cycles, so the three slots make three offers in five cycles. A stuck round
therefore ends (ring count + 3) x 5 / 3 cycles after its last offer, plus two
cycles for the restart, and the first grant follows three cycles later, 37
cycles with 16 LLIDs (grant unit case ``ringflip``).

Grant pipeline
--------------

The pipeline takes one LLID a cycle from the scheduler.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - P
     - The scheduler chooses the offer, which addresses the weight and bucket
       tables.
   * - S0
     - The scheduler's offer addresses the dequeue and shadow tables. The
       profile is read and the refill's operands are registered.
   * - S1
     - The table outputs are registered, and the refill product is formed.
   * - S2
     - The execute stage corrects the dequeue entry and forwards into it the
       write-back still in flight, shadow writes from the last cycles, and
       descriptors the chase has returned for this LLID. Channel 0 decides,
       then channel 1 on channel 0's result, each on its deficit and bucket
       flags. The deficit, the bucket, each channel's
       position and codeword remainder, and the outcome are computed, and a
       chase is requested if the cache has room.
   * - S3
     - The dequeue entry and bucket word are written back, a parked LLID goes
       to the calendar, the outcome goes to the scheduler,
       grants and fills go to the packers, and DRAIN goes to enqueue. The
       granted nodes are freed or parked in the next cycle.

Channel 0 grants the head if the LLID is in the current round, the head is
valid, the deficit is above zero, the bucket is above zero and channel 0 is
open. Channel 1 grants the next
descriptor after channel 0's result (the second if channel 0 granted, otherwise
the head) if its remaining deficit and bucket are above zero and channel 1 is
open. When both channels take one LLID in one cycle the result is therefore
channel 0 followed by channel 1. The shaping work in each stage is listed under
`Peak-rate shaping`_.

Chase
~~~~~

Descriptors beyond the two cached ones are fetched by the chase engine. A
request names the LLID, the first node (the known next node, or the link of the
last node, or the shadow table's tail when exactly one descriptor is uncached)
and up to four nodes. The engine has five read contexts. Each serves one LLID at
a time and holds up to four returned descriptors, so the return buffer has
twenty entries. The engine reads one node a cycle on port B, corrects its link
and uses it as the next read address in the following cycle. A context whose
read has just returned keeps the port for its next read, and the other contexts
take turns.

A returned descriptor is held raw for one cycle while its quanta are
corrected, and enters its context's entries at the end of that cycle. An offer
or a merge slot can therefore take it from the second cycle after its read
returns. While it is held it counts against the request's limit and keeps its
context busy, and the context asks for no merge slot. Its link is used at
once.

The execute stage takes an LLID's returned descriptors at that LLID's next
offer, or earlier in a merge slot. When every read of a context has returned,
the engine asks for a merge slot, and the pipeline injects it in the next
cycle that carries no offer or fetch pass (below). The scheduler offers in at
most three cycles of four, so such cycles are frequent under load. An LLID
alone on the ring or last in its round is offered in every cycle, though, so a
merge request that has waited four cycles holds the scheduler, and it holds it
in every later cycle until no merge is requested. Without the hold, a parked
LLID's context would wait for as long as another LLID stays alone and
backlogged. A merge slot is a no-grant offer of the LLID. It moves the
returned descriptors into the dequeue table's cache and frees the context, but
it grants nothing, reports no outcome to the scheduler, leaves the deficit
unchanged and starts no chase. It takes the same forwarding paths as an offer,
so it can follow or precede an offer of the same LLID in any cycle. A merge
slot that finds nothing to take, because the cache is full or an offer took
the descriptors first, is harmless, and the engine asks again for that context
only after another read has returned into it.

A context must not keep descriptors for an LLID that has left the offer slots,
because the LLID will not be offered again for a whole turn of the ring. Each
request is therefore limited, counting the cache, the context and the reads in
flight, to what the LLID will surely take.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - LLID at write-back
     - Descriptors held at most
   * - on a ring of one or two LLIDs when it was offered, unshaped, with more
       than six queued
     - 4 plus its cached descriptors
   * - on a ring of at most three LLIDs, the number of offer slots, when it
       was offered
     - 4
   * - offered again in the next cycle, because it is alone on the ring
     - 4, or as the first row
   * - offered again in the next cycle as the last LLID of the current round,
       with an LLID waiting for the next round, a weight of 32 or more, and
       the round counts unchanged by this offer
     - 4, or as the first row
   * - spent and rotating to the tail
     - 2
   * - deficit above the quanta of its cached head, or with nothing cached
       above the 1,023 quanta of the largest frame
     - 4
   * - any other
     - 3

A spent LLID keeps only what fits in its cache, so its context is empty after
one merge slot. An LLID whose deficit is positive grants at least once more
before it leaves, and at least twice when the deficit covers its head, so once
it is spent, everything it holds fits in its cache. A limit only stops new
reads and never cancels one already granted.

A ring of at most three LLIDs fits in the offer slots, so none of them
rotates, and each reads four ahead whatever its deficit. Held to their cache
when spent, two LLIDs at the reset weight would get only 37.8 M/s of 64-byte
frames. On a ring of one or two, and for an LLID offered again because it is
alone or last in its round, an unshaped LLID with more than six queued fills
its context's four entries past its cache, so that it can be granted at
about the rate it reaches alone while another LLID shares the offers. The
limit counts the cache as it stands at the write-back, so the context never
holds more than its four entries, and with more than six queued the reads
never reach the tail, where each later descriptor would wait for the
holder's link. A ring of three is left at four, because one join takes it
past the slots, and an LLID of weight 1 that held six would then wait in its
slot with more than its cache while an LLID of the current round is queued.
The ring count is taken as the offer enters S1, and a spent offer on a ring
of at most three reports STAY, because the scheduler would rotate its LLID if
another LLID joined in the meantime. A spent offer also reports STAY, and its
LLID keeps its slot, in two more cases:

* The LLID holds more than its cache after the offer, counting the context's
  load. This covers an LLID that read ahead on a short ring when the ring
  then grew. The context is looked up a cycle before the offer's S2, and a
  credit that allocates a context in that same cycle is counted with it, so
  the reads of a pass three offers ahead are not missed.
* One of the two passes just ahead was of the same LLID and asked for reads
  that the context's load does not show yet, and they may reach past the
  cache. A pass on a short ring, a fetch pass or a kept spend (below) may
  always have reached past it. A pass on a longer ring reached past it only for grants that its
  deficit still owed (a spent pass with a weight below the largest frame
  stops at the cache), so a spent offer behind it that granted has taken
  them, and only one that granted nothing stays. The LLID's next offer, at
  least four cycles later, counts the reads.

Such an LLID waits in its slot, offered without a grant, until its round
comes, and then grants what it holds. An LLID reads beyond its cache while
spent only on a ring that fits in the slots, after a kept spend, or right
behind a fetch pass when a closed channel leaves the reads it started
untaken. From then on the queue
takes only joins, whose round is fixed at their first offer, and rotated LLIDs
of the next round, so every LLID counted in the current round is in a slot and
the round still ends. The second case keeps the last LLID of a round, whose
re-offers run back to back, and covers a re-offer made on a stale decision
that finds the LLID waiting. Should the slots ever hold only waiting LLIDs
while an LLID of the current round is queued, the restart of the rounds after
a whole turn without a current offer (`Scheduler`_) ends that round.

The last LLID of the current round also grants at least once more, and its
spend then starts the next round. A weight of 32 counts 1,024 quanta, more
than the last frame can take the deficit below zero, so the LLID is current
there with a deficit above zero, keeps its slot and grants again before it can
leave. A join enters the current round only once no LLID waits, so the LLID
can be left waiting instead only if every waiting LLID drains or parks in the
few cycles before its spend. Its context then keeps at most one descriptor
until its next offer.

At weights of 1 and 2, a visit's first offer must find the visit's third
descriptor already returned (`Scheduler`_), so an LLID of weight 1 or 2
reads ahead in three places.

* A waiting LLID of weight 1 or 2 other than a join keeps its slot while the
  ring queue is empty or its head is a rotation of the next round. An LLID of the
  current round rotates only while none waits, so none sits behind such a
  head, every LLID of the current round is in a slot, and the kept LLID holds
  up nobody. Its offers report STAY and read by its deficit as in the table
  above, so it holds up to four descriptors when its round comes. While an
  LLID of the current round or a JOIN, REJOIN or RELEASE, whose round is not
  yet known, is at the queue head, a waiting LLID rotates as before, so that
  the queue moves. Kept behind a JOIN, the slots would hold out an LLID of
  the current round queued behind it until the rounds restarted as after an
  upset (grant unit cases ``pair-joiners-32-1-1`` and ``shape-rounds``, which
  fail on any restart without an upset).
* An offer of an unshaped LLID of weight 1 or 2 that spends the deficit
  keeps its slot on the same condition when the renewed deficit is above
  zero and the LLID is not the last of its round, and reports STAY. Its
  reads for the next visit start at that offer, sized by the renewed
  deficit, instead of at its next offer. Each exception would leave the
  reads keeping the LLID in its slot while an LLID of the current round is
  queued. With the renewed deficit still not above zero, which a frame longer
  than the weight leaves, the next visit may grant nothing, and a bucket may
  stop a shaped LLID's. The last LLID's spend ends the round, which makes
  every queued LLID current at once. Such an offer rotates its LLID as
  before. A pass right behind a kept spend counts it as having read past the
  cache, as for a pass on a short ring or a fetch pass.
* A fetch pass takes a cycle without an offer that no scrub, restamp or
  read-back takes, ahead of a merge request that has waited fewer than four
  cycles. It names the entry behind the queue head, or else the head, if
  that entry is a rotation (not a JOIN, REJOIN or RELEASE) of the current
  round whose LLID had weight 1 or 2 at the offer that rotated it. Each ring
  entry carries that bit beside its round, and each front entry of the
  queue is fetched once. The pass is a merge slot that also starts a chase
  sized by the deficit, as for an offer of an LLID that stays. A queued LLID
  of the current round stays in that round until its next offer and is not
  parked, so the reads are taken after at most two pops of the queue, never
  a whole turn of the ring.

Requests that read ahead in these three ways never hold more than three of the
five contexts. The write-back stage drops such a request once three busy
contexts were last sized by one, counting the credit registered in that
cycle. An LLID that reads ahead cannot free its context before its visit, and
contexts held that way would otherwise leave the LLIDs that grant with none,
so the round would not end. Two contexts are therefore always left to the
LLIDs of the current round, the short-lived LLIDs that join and leave, and the
refills of spent LLIDs. With four contexts and three held ahead, those
requests met a busy engine so often that LLIDs at weight 1 reached their
visits with nothing cached, and six or eight LLIDs at weight 1 with 100-byte
frames beside short-lived LLIDs were granted about 39 M/s (grant unit cases
``pair-6-1-1-joiners-100`` and ``pair-8-1-1-joiners-100``).

A shaped LLID is limited by its bucket after the offer as well, and the lower
of the two limits applies. An unshaped LLID has no bucket limit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Bucket of a shaped LLID at write-back
     - Descriptors held at most
   * - not above zero, and the offer parks the LLID
     - no new read
   * - not above zero, and the LLID stays on the ring
     - 2
   * - above zero
     - 3
   * - above the quanta of its cached head, taken as for the deficit, or
       with nothing cached above the 1,023 quanta of the largest frame
     - 4

An LLID whose bucket is above zero grants at least once more before it can
park, and at least twice when the bucket covers its head. When it parks, what
the earlier offers asked for therefore fits in its cache, and the offer that
parks it starts no read of its own. Its context then empties after one merge
slot, as for a spent LLID.

The context of a parked LLID is held for at most 19 cycles after the park,
plus the cycles lost to other work. Cycle 0 is the park's write-back, in which the PARKED
outcome goes to the scheduler. The last request for the LLID came from an
earlier offer, at cycle -1 at the latest (an LLID alone on the ring). At most
two of its descriptors are outside the cache, so at most three reads are left:
a link-only read of the holder and two descriptor reads.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycle at the latest
   * - Last request sized, context allocated or extended
     - 0
   * - Link read and two descriptor reads, one a cycle along the chain
     - 1 to 3
   * - Last read returns
     - 4
   * - Last descriptor lands
     - 5
   * - Context asks for a merge slot
     - 6
   * - Merge request registered
     - 7
   * - Scheduler held, after four cycles of waiting
     - 11
   * - Merge slot injected, after the other four contexts take theirs
     - 15
   * - Merge slot in S3, descriptors taken
     - 19
   * - Context free
     - 20

A cycle is lost, and every later step moves by one, when the context has a
read due and port B serves another context or the free list, when port B
holds a read for a second cycle, or when the scheduler is held for merges and
the free cycle goes to a scrub, a host read-back or a view hold. A parking
offer that started reads would move the allocation to cycle 1 and the bound to
20 cycles, and those reads would wait behind the other contexts as well.

Because the reads run ahead of the grants, a single backlogged LLID is granted on
consecutive cycles at up to two frames a cycle until the buffer runs dry, and
the chase refills it at one descriptor a cycle. It holds at most six
descriptors, and about seven cycles pass from a grant until the descriptor read
in its place can be taken, so the LLID is granted about 0.64 descriptors a
cycle (grant unit case ``backlog1``: 48.2 M/s), above the 0.53 a cycle that
40 M/s needs at 75 MHz.
With many
backlogged LLIDs, the contexts turn over every few cycles, so each LLID
entering the offer slots finds its cache filled.

A request that reaches the tail does not trust the last node's link, because a
descriptor may be linked into it after the read. That node becomes the holder.

Channel time and positions
--------------------------

Each side counts real time from its forwarded clock, because the MAC's channels
run on the clock that it forwards. A 16-bit count of ``rx_clk`` cycles crosses
into ``alloc_clk`` Gray-coded. The allocator adds ``2 x delta x rt_step`` to a
41-bit accumulator each cycle, where delta is the count difference modulo 2^16,
and the position in quanta is the accumulator's bits 40:17. The accumulator
counts half ``rx_clk`` cycles, which are forwarded-clock cycles, so that a
restart can be restored exactly. A delta above eight is treated as a fault and
ignored, so time never moves backwards.

A side whose ``rx_clk`` activity toggle has not changed for 64 ``alloc_clk``
cycles is dead. Its time stops, both its ports flush, and it grants nothing until
the toggle has been seen again for 256 cycles.

Time across a clock stop
~~~~~~~~~~~~~~~~~~~~~~~~

The time base counts forwarded-clock cycles and nothing else, as the MAC does.
While a side's clock is stopped its time stands still, however long the stop,
and it goes on from the same value when the clock returns.

The clock restart sequencer then stops the side's edge clock for 12
``ctrl_clk`` cycles (240 ns) while the MAC's clock runs on. This hides 72
forwarded-clock cycles from ``rx_clk``, 93.75 quanta at the reset RT_STEP. The
time base restores them in three steps:

1. The sequencer's STOP reaches ``alloc_clk`` through a level synchronizer. A
   stop counts only if the count moved in the four cycles before the stop was
   seen. The power-on sequence and a stop of a clock that had already died
   therefore restore nothing.
2. Three cycles after the stop is seen, while the edge clock stands still and
   before the divider reset, the time base reads whether ``rx_clk`` stopped
   high. It compares the parity of the count with a copy taken on the falling
   edge of ``rx_clk``, and the two differ exactly when the clock stopped high.
3. When the stop ends, the time base adds 72 forwarded-clock cycles
   (``72 x rt_step`` in the accumulator), or 71 if ``rx_clk`` stopped high.
   That ``rx_clk`` cycle was counted whole at its rising edge, and the divider
   reset ends it after one forwarded-clock cycle.

The side is flushing and grants nothing while this happens, so the step of
the horizon is harmless. Between restarts the count follows the forwarded clock
to within one ``rx_clk`` cycle, because it counts whole cycles. A restart
changes the difference between the time base and the MAC's cycle count by the
cycles it restores and no more. After any number of stops of any length, each
side's time base therefore stays within one ``rx_clk`` cycle (2.6 quanta) of
the offset to the MAC's time that it had before the first stop. The testbench
checks this after every restart, counting two forwarded-clock cycles for every
``rx_clk`` rise and the cycles of every restore against the MAC's
forwarded-clock edges, so the check is exact to the cycle.

The bound keeps the commit lead's margin. A record reaches the MAC at least
``commit_lead`` - 497 quanta of device time before its start (see `Packers and
records`_), and so at least 1,024 - 497 - 2.6 = 524 quanta of the MAC's time,
against the MAC's 390.

The bound rests on two conditions, and the time base cannot detect a breach of
either:

* Each stop hides exactly 72 forwarded-clock cycles. The ECLKSYNCB takes STOP
  on falling clock edges, and the two edges of STOP are 12 ``ctrl_clk`` periods
  apart, which is 72 forwarded-clock periods to within 72 x 100 ppm = 0.007
  periods. When both edges of STOP land within 24 ps of a clock edge, a
  synchronizer can resolve them differently and the stop hides 71 or 73
  cycles. Each such restart moves the time base by 1.3 quanta.
* The clock runs through the whole stop. A clock that dies inside the 240 ns
  of a stop, about 4 us after it returned, has hidden an unknown part of the
  72 cycles, and the time base can then be off by up to 94 quanta.
* The clock stops and returns with whole pulses. A runt pulse at either end
  can be counted by the MAC and missed by the device, or the reverse, which
  moves the time base by one forwarded-clock cycle.

The horizon is real time plus ``commit_lead``. Each channel keeps a 24-bit
position (the next quantum to allocate) and the quanta left to the next codeword
payload boundary. Positions are compared by their signed 24-bit difference.

* A channel is open while 0 <= position - horizon < window, its side is alive,
  the slice is not flushing and the record path is not stalled. Only an open
  channel grants. A grant starts at the position and advances it by the frame's
  quanta.
* In a cycle without a grant on that channel, if position - horizon <= 0 and a
  codeword is open, the execute stage issues a fill to the end of the payload
  as a pseudo-grant and the position moves to the boundary.
* Otherwise, if position - horizon < 0 on a boundary, the position skips one
  whole payload. Positions therefore stay on the codeword grid, and after an
  idle period they catch up with the horizon at 128 or more quanta a cycle
  against about 5.2 quanta of real time a cycle.

At idle load a grant is placed within one payload of the horizon and its
codeword is filled as soon as real time reaches its end. Under load the
allocation runs ahead of real time by up to the window, and short gaps never
fill.

Packers and records
-------------------

Each channel has a packer with at most one open envelope (LLID, start, length,
frame count). At most one envelope per LLID is open across the two packers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event on channel *c*
     - Effect
   * - own grant of the open envelope's LLID
     - merges, unless the envelope would exceed 511 quanta or 15 frames
   * - own grant of another LLID, or a grant that cannot merge
     - closes the open envelope and opens a new one at the grant's start
   * - other channel's grant of the open envelope's LLID
     - closes the open envelope
   * - fill
     - closes the open envelope
   * - start - horizon < ``payload_quanta``, for an envelope open before this
       cycle
     - closes the open envelope

The last rule closes an envelope whose start is about to be committed, whether
or not a codeword is open. At idle load it closes each envelope the cycle after
it opens, and under load it lets consecutive grants of one LLID merge until the
allocation's start comes within one payload of real time.

Records leave in grant order, which the MAC needs because it matches them by
order and count within each LLID. In one cycle, envelopes that were open before
the cycle are written first (channel 0's, then channel 1's), then envelopes
opened in the cycle, channel 0 first. Only channel 0's new envelope can close in
its opening cycle, when channel 1 grants the same LLID in that cycle. A cycle
therefore closes at most three envelopes. Example: channel 1 holds {F1} of
LLID 5, and both channels grant LLID 5 in one cycle, F2 on channel 0 and F3 on
channel 1. The records leave as {F1} then {F2}, and {F3} stays open.

The record merge takes up to three records and one notice a cycle into an
ordered queue and writes one entry a cycle into the record FIFO. Notices go
ahead of queued records, so a drop notice always leaves before the record of any
later frame of its LLID. When the record FIFO and the queue together hold 48
entries, or the queue alone 32, the merge stalls the record path and both
channels stop granting.

The stall level bounds how long a closed envelope's record waits, and the
commit lead must cover that wait plus the MAC's own commit lead. A record waits
at most 48 entries x 20 ns behind others on the link, plus about 300 ns of
crossing, framing and serialization, 1.26 us or 492 quanta. An envelope is
closed no later than 5 quanta after its start reaches the horizon, so a record
reaches the MAC at least ``commit_lead`` - 497 quanta before its start. The
MAC commits envelopes 1 us (390 quanta) ahead, so ``commit_lead`` must be at
least 887 quanta, and its reset value is 1,024. The testbench checks every
record against the MAC's 390 quanta.

Record link
-----------

Each port's record link has four lanes at 600 Mb/s driven by ODDRX2F, with one
forwarded clock pair per side, sent as the bit pattern 1, 0, 1, 0 through an
ODDRX2F and therefore edge-aligned with the data. A block is 48 bits, 12 on each
lane, most significant bit first. Lane *l* carries block bits 12l+11 to 12l.
The MAC finds the block boundaries as link receive does, on consecutive blocks
with a valid header and CRC-8, and no bit rotation of the idle block is itself
a valid block.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bits
     - Meaning
   * - header
     - 47:46
     - ``01`` envelope record, ``10`` control block
   * - payload
     - 45:8
     - envelope or control payload
   * - CRC
     - 7:0
     - CRC-8 (polynomial 0x07, initial value 0, no reflection, no final XOR)
       over bits 47:8

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Envelope field
     - Bits
     - Meaning
   * - LLID
     - 45:36
     -
   * - channel
     - 35
     - 0 or 1
   * - start
     - 34:21
     - channel position of the first quantum, modulo 16,384
   * - length
     - 20:12
     - quanta, 1 to 511
   * - frames
     - 11:8
     - 1 to 15

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Control field
     - Bits
     - Meaning
   * - subtype
     - 45:44
     - 0 idle, 1 drop notice, 2 flush notice
   * - sequence
     - 43:35
     - drop notice: first dropped descriptor; flush notice: first descriptor
       kept after the flush
   * - count
     - 34:26
     - drop notice: number of consecutive sequence numbers dropped, 1 to 511
   * - zero
     - 25:8
     -

A block takes 12 bits / 4 bits a cycle = 3 ``tx_clk`` cycles, so the link
carries at most 50 M blocks/s, and 40 M single-frame envelopes fill 80 % of it.
Idle control blocks fill the gaps. The MAC unwraps the 14-bit start against its
own real time, which is unambiguous within plus or minus 8,192 quanta (21 us at
2.56 ns a quantum).

Drop and flush notices
~~~~~~~~~~~~~~~~~~~~~~

A descriptor that cannot be queued (the pool is full or its length is 0) is
reported by a drop notice with its sequence number and a count of one. A loss
entry is reported by a drop notice with the loss entry's first number and count,
which covers that many consecutive numbers. The MAC removes each covered frame
from its matching queue.

A flush notice follows every flush and every allocator reset. It names the first
descriptor kept after the flush. Every descriptor that the MAC sent before that
one, and that has neither a record nor a drop notice, was dropped.

The MAC resolves the number that a notice carries against the 511 descriptors it
sent last and the next one it will send. These 512 descriptors carry every
sequence number once, so each notice resolves to exactly one of them. The
device guarantees that fewer than 511 descriptors follow the named one when its
notice reaches the MAC, which is the right descriptor. A drop notice always
names a descriptor already sent, and a flush notice can name the next one.

The bound holds because no notice names an entry that waited out a flush or a
reset, whatever their length and spacing.

During a flush, whatever its cause, enqueue reads and drops every descriptor
FIFO entry, one a cycle, and sends no drop notice, since the flush notice
covers them. It keeps the number that follows the last entry read: a
descriptor's number plus one, a loss entry's first number plus its count, or a
resync entry's number. When the flush ends it sends the flush notice with that
number, and keeps the entries that wait, the first of which carries it. Enqueue
reads at 75 M/s while the link writes at most 42.86 M/s, so only the entries of
the last few cycles wait at that point. No grant is made during a flush, so the
record path is empty too, and the notice leaves within about 1 us of its
descriptor.

After an allocator reset, and after a transmit reset that met a slice with
nothing queued, enqueue has a flush notice to send and no flush to end. It drops
loss and resync entries until it sends the notice. The notice carries the number
of the first descriptor that waits, or, when none waits, the number that
follows the last entry dropped. If enqueue has read no entry since the
allocator reset, the notice waits for the first descriptor. A descriptor that
arrives during the transmit reset is dropped and counted, because the flush
notice covers it.

Outside a flush, enqueue takes a FIFO entry in every cycle except for short
waits (about 20 cycles after a QUANTUM_BYTES write, up to four cycles for a
forced scrub slot, and a cycle or two for a node), so the FIFO holds a few
entries. A drop notice then goes into one of the record merge's two notice
slots and the record FIFO. Records stop at the stall level of 48 entries, and
notices are formed at most once a block (42.86 M/s), below the 50 M/s that the
record link takes, so a notice waits behind at most about 50 blocks (1.0 us)
plus 0.3 us of crossing and framing. A loss entry outside a flush or reset
covers at most 7 numbers, because eight bad blocks in a row are a loss of lock,
so its first number is only a few blocks older than the entry.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Notice
     - Waits for
     - Age at the MAC
   * - drop notice
     - a few FIFO entries, two notice slots, up to 50 blocks on the record link
     - under 1.5 us, 64 descriptors
   * - flush notice at the end of a flush
     - the entries of the last few cycles, an empty record path
     - under 1 us, 43 descriptors
   * - flush notice after an allocator reset or a transmit reset of an empty
       slice
     - an empty record path once the reset is over
     - under 1 us, 43 descriptors
   * - bound
     -
     - 511 descriptors, 11.9 us at 42.86 M blocks/s

The testbench's MAC model resolves every notice by this rule and compares the
result with the FIFO entry that the notice came from, so a notice older than
the bound fails wherever it occurs. It reports the oldest notice of each port in
descriptors.

Dropping every entry during a flush costs the descriptors that arrive between
relock and the end of the scan after a link loss (about 13 us of traffic), and
those of the whole scan or reset for the other causes. They are counted against
their LLIDs as flush drops, a zero length as such, and covered by the flush
notice. Kept instead, they
would be up to 13.7 us old, or as old as the reset, when a second loss, a zero
length or the next flush dropped one of them.

Link loss, flush and relock
---------------------------

A slice flushes for any of three causes: its link loses lock or its side's
forwarded clock stops, its side's transmit clock domain is reset, or one of its
SECDED tables returns an uncorrectable word. Every cause runs the same steps.

1. Enqueue stops queuing. It reads and drops every FIFO entry until the flush
   ends and counts the dropped descriptors against their LLIDs, with no drop
   notice.
2. Both channels stop granting, and the packers close their open envelopes.
   Their records are sent, except after a transmit reset.
3. The grant side scans the 1,024 LLIDs, counts each LLID's queued descriptors
   as drops, and clears the dequeue and shadow tables, which clears every
   parked bit and leaves every bucket full. Enqueue clears its own
   table in parallel. The scheduler clears its ring, the calendar empties, and
   the chase and its return buffer are cleared.
4. The pool is reset in one cycle.
5. The flush ends when the scan is done and every cause has cleared. After a
   link loss a resync entry must have been read and the link must be locked,
   and a transmit reset must have ended. Traffic resumes behind the flush
   notice described in `Drop and flush notices`_.

.. list-table::
   :header-rows: 1
   :widths: 19 22 17 19 23

   * - Cause
     - Seen by enqueue as
     - Flush starts
     - Waiting FIFO entries
     - Records not yet sent
   * - Link loss or stopped clock
     - lock or side-alive falling
     - once accepted arrivals are written, up to 3 cycles
     - dropped until the end of the flush
     - sent
   * - Transmit reset of the side
     - the record FIFO's write side seeing its partner in reset
     - once accepted arrivals are written, up to 3 cycles
     - dropped until the end of the flush
     - discarded
   * - Uncorrectable word
     - ``ecc_uncorrectable`` of the slice
     - in the cycle it is reported for an enqueue-table word, one cycle later
       for any other
     - dropped until the end of the flush
     - sent

An uncorrectable word can come from any reader of the store, the enqueue table
copies, the shadow table or the dequeue table, and from the scrub. The grant
pipeline decides no grant from the cycle the word is reported until flushing
is raised, because a descriptor read from the store is graded two cycles after
it returns and its first grant could be decided in that cycle.
Enqueue drops the arrivals still in its own pipeline instead of writing them,
because their enqueue-table word may be the one that failed and a wrong tail
would link them into another queue. It takes an enqueue-table report in the
cycle it is made, so the arrival whose word failed is never written. Reports
of the store and the grant pipeline reach enqueue through a register, to keep
their OR off the store and shadow write enables, so an arrival written in the
cycle of such a report is queued and the scan counts it as a drop. Enqueue
takes no FIFO entry from the cycle it takes the report, so a free list that
reported a lost link has handed out no node behind it. The dropped arrivals
are counted neither as enqueued nor as dropped, and the flush notice covers
them.
The scan counts no drops for an LLID whose dequeue-table or shadow word is
uncorrectable, because its counts are lost.

A transmit reset loses the records in the record FIFO. The record merge
discards every record that is queued or closes from the start of the reset
until the packers have closed, three cycles into the flush, and it drops the
notices it holds or receives in that time. Enqueue drops the notice in its own
slot when the reset starts, because the flush notice that follows the reset
covers it. The flush notice is therefore the first block other than an idle
block that the MAC receives after the reset, ahead of every later record. A
block that the reset meets is finished, and a board reset keeps the transmit
edge clock running for it, so the MAC gets no cut block. Only when the side's
PLL loses lock do the lanes clear at once. A block cut that way reaches the
MAC completed with zeros, and its CRC-8 fails except for about one cut block
in 256 (one in 128 when two bits a lane are missing). A slice that has queued
nothing since its last pool reset or allocator reset, as at power-on, has no
record to lose and does not flush. It drops the entries that arrive during the
reset and sends a flush notice after it, as `Drop and flush notices`_
describes, so the 14 us scan does not delay the first descriptors.

A flush after a link loss ends only once enqueue has read a resync entry
written after the last loss of lock. Link receive writes nothing between losing and regaining lock, and it
takes at least four blocks to relock, so every entry that waits when enqueue
sees the loss was written before it. Enqueue counts these entries at the loss
(the FIFO's read level plus the entries it holds) and drops a resync entry among
them like any other. The count is never allowed to exceed the entries still
waiting, so a receive reset that empties the FIFO clears it too. Without this
rule a resync entry left from the lock before a second loss could end the flush
and let enqueue queue descriptors sent before that loss. The enqueue unit test
``stale_resync`` plants this case, and it fails on a rule that lets any resync
entry count.

A cause that arrives while the slice is flushing joins that flush, and the scan
is not repeated, because the scan and the pool reset already cover every queued
descriptor. A link loss during the flush holds its end until a resync entry
written after that loss has been read, and a transmit reset holds it until the
reset is over. Enqueue drops entries all the while, and the one flush notice
names the first descriptor kept. A transmit reset after the flush notice has
left is followed by a new flush notice, because the reset may have lost the
last one. An uncorrectable word found during the flush is counted and logged and
changes nothing else.

A link-loss flush and the relock take the times below.

.. list-table::
   :header-rows: 1
   :widths: 50 26 24

   * - Step
     - Cycles
     - Time
   * - Loss detection: 8 bad blocks, or 64 ``alloc_clk`` cycles of a stopped
       clock
     - 8 x 3.5 ``rx_clk`` or 64 ``alloc_clk``
     - 0.2 or 0.85 us
   * - Table scan, both tables in parallel
     - 1,024 ``alloc_clk``
     - 13.7 us
   * - Pool reset
     - 1
     -
   * - Relock, in parallel with the scan
     - up to 500 blocks
     - 11.7 us
   * - Total
     -
     - under 15 us of the 50 us limit

A flush without link loss takes the scan alone, about 14 us, plus the length of
a transmit reset. The other slices never wait on a flushing slice. A side whose
forwarded clock returns is restarted by the clock restart sequencer on
``ctrl_clk`` (ECLKSYNCB stopped, CLKDIVF reset, ECLKSYNCB started, then the
side's receive reset released). The loss of lock of one port never starts this
sequence, because it would disturb the other port of the side.

Per-LLID statistics
-------------------

Each slice counts, for every LLID, the descriptors it enqueued, the frames and
quanta it granted and the descriptors it dropped, by cause. Each count is 32
bits wide and is kept in one of five arrays. Every word of an array carries a
4-bit epoch, and each array adds at most one event a cycle in a
read-modify-write pipeline.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - Array
     - Event
     - Amount
     - Size
   * - Enqueued
     - a descriptor written to the store
     - 1
     - 1,024 words, 2 EBR
   * - Granted, frames and quanta in one word
     - a grant of the LLID on one or both channels
     - 1 or 2 frames, and the head's quanta plus the second descriptor's on
       a double grant
     - 1,024 words of two counts, 4 EBR
   * - Refusals
     - enqueue refuses a descriptor with no free node, or one of length 0,
       also when the pool is full
     - 1, in the word of its cause and LLID
     - 2,048 words, 4 EBR
   * - FIFO flush drops
     - enqueue drops a descriptor entry while flushing, or during a transmit
       reset of a slice with nothing queued
     - 1
     - 1,024 words, 2 EBR
   * - Scan drops
     - the flush scan counts the LLID's queued descriptors
     - enqueue count minus dequeue count
     - 1,024 words, 2 EBR

A zero-length descriptor is counted as zero length even during a flush, so its
count does not depend on when the flush began. Codeword fills belong to no
LLID and are not counted as quanta. Enqueue and the scan can drop for two
LLIDs in one cycle, so flush drops are kept in two arrays, and a read of their
sum takes both in the same slot. The read selections are listed in *Register
map*, and a read that meets an update is described in *Interface*, Requests
that meet.

An allocator reset starts a new epoch, and a word written in an older epoch
reads as zero, so every counter is clear from the first cycle after the reset.
A background sweep restamps idle words so that an old epoch never comes round
again.

For every LLID, the enqueued count equals the frames granted plus the scan
flush count plus the descriptors still queued. Every descriptor that reaches
enqueue is either enqueued or counted once as pool full, zero length or FIFO
flush. An LLID whose dequeue-table entry is uncorrectable at the flush gets no
scan count, and its descriptors are covered only by the flush notice.

Peak-rate shaping
-----------------

Each slice can limit the quanta granted to an LLID to a peak rate that you set.
The limit is a token bucket per LLID, kept in quanta and refilled from the
side's real time whenever the grant pipeline passes the LLID. A channel grants
only while the bucket is above zero, in the same way as the deficit. An LLID
whose bucket is not above zero after an offer, while it still has descriptors,
leaves the ring and waits in a per-slice calendar until its bucket will be
above zero again. The ring therefore holds only LLIDs that can be granted, and
a port whose LLIDs are mostly shaped out still grants at full rate to the rest.

Every LLID names one of 64 profiles of its slice. Profile 0 is unshaped and is
every LLID's setting after power-on. An unshaped LLID never waits on its
bucket, so with every LLID at profile 0 the slice grants as it does without
shaping.

Profiles
~~~~~~~~

The profile table of a slice holds 64 entries in distributed RAM. Entry 0 is
fixed and reads as zero. Entries 1 to 63 hold the fields below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Format
   * - rate *R*
     - 21
     - Granted quanta per real-time quantum in units of 2^-19, 1 to
       1,048,576. The peak rate *r* is *R* / 2^19, so *R* = 1,048,576 is
       *r* = 2, the port's 50 Gb/s over both channels. One step is
       25 Gb/s / 2^19 = 47.7 kb/s at every quantum size, so a rate from
       64 kb/s to 50 Gb/s is set to within 47.7 kb/s.
   * - burst *B*
     - 16
     - Bucket size in quanta of QUANTUM_BYTES, 1 to 32,768. A burst from 2 KB
       to 256 KB is 256 to 32,768 quanta of 8 bytes, or 32 to 4,096 quanta of
       64 bytes.
   * - reciprocal
     - 17
     - Exponent *L* (5 bits), the bit length of *R*, so that
       2^(L-1) <= *R* < 2^L, and mantissa *m* = ceil(2^(L+10) / *R*)
       (12 bits, 1,025 to 2,048). Then *m* / 2^(L+10) is 1/*R* rounded up by
       less than 2^-10 of itself.

The slice forms the reciprocal itself. A write of PROFILE_RATE or
PROFILE_BURST goes to a restoring divider in the slice's register block, which
takes one quotient bit a cycle, and the new rate, burst and reciprocal enter
the table together, on one edge, 16 ``alloc_clk`` cycles (213 ns) after the
write reaches the slice. Until that edge every offer uses the old entry as a
whole. Two host writes are at least 560 ns apart (a write command is 14
``qspi_sck`` clocks), so the divider is always free when a write arrives.

At power-on every entry from 1 to 63 holds *R* = 1,048,576, *B* = 32,768,
*L* = 21 and *m* = 2,048, which shapes nothing. The table is kept through an
allocator reset, as the weights are.

The divider starts from the top bit of *R*, 2^(L-1), as its first partial
remainder and takes 12 quotient bits, so it needs no normalizing shift. A rate
or burst write that reaches the slice while the divider is busy replaces the
write under way. The host's spacing of writes never lets this happen.

The table stores the rate and the mantissa without their top bits and
restores them on the read. Only legal values are written, so the rate's top
bit is set exactly when *L* is 21, and the mantissa's top bit exactly when *m*
is 2,048, the one legal mantissa with bit 10 clear. Entry 0 holds *L* = 0 and
reads as zero. A rate write therefore stores 36 bits and a burst write 16.

The table has one read port. PROFILE_RATE, PROFILE_BURST and PROFILE_RECIP
read a copy of the selected entry, which the slice refreshes after a write of
PROFILE_SELECT and after every table write. The refresh takes the read port in
a cycle whose S0 carries no pass that reads a profile. After waiting 16 cycles
it holds the scheduler for one cycle, as the scrub does, so the copy is
current within 18 cycles, well before the next host command.

Profile index
~~~~~~~~~~~~~

An LLID's profile index sits in the spare bits of its word in the weight
table, which the offer already reads. The word is 18 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - 9:0
     - weight XOR 2, clamped to 1 to 1,023 when it is written
   * - 15:10
     - profile index
   * - 16
     - even parity of index bits 0, 2 and 4
   * - 17
     - even parity of index bits 1, 3 and 5

A zeroed word is weight 2, profile 0 and a good check, which is the power-on
state. The two interleaved parity bits catch every single upset of the index
or check and every upset of two neighbouring index bits. The weight bits have
no check, as before.

The weight table's second port serves host writes and the index repair. A write
of WEIGHT_DATA or LLID_PROFILE reads the word, replaces its own field and
writes the word back two cycles later, so neither field disturbs the other. A
write in the cycle that an offer reads the word is forwarded to that offer.
The port reads or writes once a cycle, so a host write that reaches it in the
cycle a repair lands waits one cycle and lands three cycles after it arrived.
A repair is a read-modify-write of its own and starts only when no host write
is reading or merging in that cycle. It changes the word only if the index it
reads still fails its check, so a host write that lands between the offer's
read and the repair's read is kept.

An offer whose index fails its check is served as unshaped, takes no refill and
writes its bucket back as full. The scheduler then writes the word back with
index 0 and a good check, keeping the weight bits, and the slice counts the
event in INDEX_ERRORS and logs it. If a host write holds the second port in
that cycle, the repair is dropped and the LLID's next offer finds the error
again. The LLID stays at profile 0 until you write its index again.

Bucket
~~~~~~

The bucket level of an LLID is a signed 29-bit number in units of 2^-12 quanta
(17 integer and 12 fraction bits), and its stamp is the real-time tick of its
last refill. Real time is the side's 24-bit position in quanta that places the
channel positions (`Channel time and positions`_). A tick is 128 real-time
quanta (327.68 ns at 2.56 ns a quantum), and the tick count is real-time bits
23:7. The stamp keeps tick bits 9:0.

The level and stamp are written only by the grant pipeline, at S3, in two
words.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Word
     - Bits
     - Contents
   * - bucket word
     - 36
     - data bits 28:19 stamp, bits 18:0 level bits 28:10, SECDED in bits
       35:29, in its own table of 1,024 x 36 (2 EBR)
   * - dequeue word
     - 108
     - the release 1.0 fields, with ``parked`` after ``active`` and level
       bits 9:0 after ``deficit``: 100 data bits and the 8-bit SECDED code
       fill the six EBR

The refill is

``level = min(B x 2^12, level + p)``, with ``p = R x delta``,

where delta is the tick count bits 9:0 at the offer's S0 minus the stamp,
modulo 1,024. Because one tick is 2^7 quanta of real time and *r* is
*R* x 2^-19, the product is exact in units of 2^-12 quanta, so the refill
never rounds. A delta of 768 or more is taken as 768 and counted in
LATE_RESTAMPS. A refill sets the stamp to the tick of its S0.

Every pass through S0 refills, whether it is an offer, a merge slot, a fetch
pass, a scrub or restamp offer, or a read-back (see `Restamp sweep`_ and
*Register map*). A
merge slot lent to the sweep refills the sweep's LLID instead of its own
(`Restamp on a lent slot`_). Each pass reads the weight word and the bucket
word one cycle before S0, in the cycle in which the scheduler or the pipeline
chooses it, so that the product is in a register when S2 starts. The pipeline
therefore chooses a merge slot, a fetch pass, a scrub or restamp offer and a
read-back in P, from the scheduler's choice of whether the next cycle carries
an offer.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Shaping work
   * - P
     - The next pass's LLID addresses the weight table and the bucket table.
   * - S0
     - The words leave the RAMs. The index is checked and selects the profile,
       delta is formed from the raw stamp, and *R*, *B*, the reciprocal and
       delta are registered, *R* and delta in the input registers of two
       MULT18X18D.
   * - S1
     - The multipliers form *R*\ [20:10] x delta and *R*\ [9:0] x delta, and
       their sum *p* (30 bits) is registered. The bucket word's syndrome is
       formed and the word corrected, and write-backs still in flight are
       forwarded into it.
   * - S2
     - The conformance flags are formed beside the deficit flags, with the
       level's low bits from the corrected dequeue entry.
   * - S3
     - The bucket word and dequeue entry are written back, and a parked LLID is
       handed to the calendar.

An offer whose refill cannot be trusted takes none. It adds nothing and keeps
its stamp, so the credit is taken at a later pass and is never lost or
invented. The refill is trusted unless one of these holds:

* The bucket is forwarded from a write-back still in flight, and its stamp
  differs from the raw stamp that delta was formed from. A forwarded bucket
  with the same stamp had no refill in between, so its product holds.
* The bucket word has a non-zero syndrome, because the raw stamp may be wrong.
* The index failed its check.
* The pass is right behind another pass of the same LLID, one cycle ahead.

An index or profile write is never forwarded into a pass that has already read
its weight word, so a pass takes its product, burst and reciprocal from one
profile, and a profile change cannot reach a product formed for another.

S1 also adds *p* to the level it has forwarded, and S2 takes that sum or the
level alone. A pass right behind another of the same LLID takes its level from
S3 as written by the pass ahead and adds no refill, so the flags that decide
its grants compare registers only (`Conformance`_).

When the pass ahead refilled, the refill left out is at most one tick of
rate. In every case the pass keeps the stamp of the pass ahead, which carries
the credit to a later pass. An LLID
alone on the ring is offered every cycle and then refills only at the offer
that puts it on the ring (JOIN, REJOIN or RELEASE). While it stays on the ring
its level only falls, so it parks once the burst is spent, and the calendar
counts the kept credit from the old stamp. An LLID released with that credit
is due already and leaves the calendar at once. The cost is therefore one
park and release on the way, and credit is lost only if the LLID stays on the
ring without a refill for 768 ticks, which LATE_RESTAMPS counts. At the
port's 2 quanta a real-time quantum a burst of 32,768 quanta is spent in 128
ticks, so only a port that grants nothing for that long, while one LLID is
alone on its ring, can reach the clamp. The last LLID of a round is offered
every cycle only until it spends its deficit of at most 32,736 quanta
(`Scheduler`_), so the same bound holds for it.

Both words hold the level less one unit (2^-12 quanta). One sum then gives
the level after the grants, and its sign tells whether that level is above
zero, so S2 needs no separate compare. LLID_BUCKET adds the unit back.

The bucket word is read one cycle before the dequeue entry, so it misses one
write-back more than the entry does. S1 forwards the write-backs of the
three passes ahead of the one in S2 from S3, S4 and S5, and S2 takes the
pass just ahead from S3, as for the entry. A correctable bucket word is
corrected in S1 and used, but its refill is not trusted. An uncorrectable
bucket word blocks the grants of that pass and flushes the slice.

A pass whose index fails its check is served as unshaped. Only an offer
counts the failure and starts the repair, because a no-grant pass of the
same LLID is followed by its next offer, which finds the error again.

A bucket word not written since the last allocator reset or flush reads as a
full bucket and takes no refill. The dequeue table's record of written entries
covers it, because every pass through S3 writes both words. A pass of an
unshaped LLID writes its level as 32,768 quanta and its stamp as now, so an
LLID moved to a shaped profile starts with a full bucket.

Conformance
~~~~~~~~~~~

With *T* = level + *p* and the quanta *q* of the descriptors taken, the
bucket after an offer is ``min(B, T) - q``. Because
``min(B, T) - q > 0`` holds exactly when both ``T - q > 0`` and ``B - q > 0``
hold, the cap adds no serial step to the flags that decide the grants. The
flags below take the level of the pass's own bucket formed in S1 (with or
without *p*) or the level from S3 for the pass right behind another of the
same LLID. Because the stored level is
one unit low, *T* - *q* > 0 holds exactly when the whole quanta of the stored
*T* reach *q*, a 10-bit compare. *above* is the sign of a level register
and *above after head* such a compare on registers, taken for every level
and head source ahead of the forwarding mux. *above after both* and the
levels written back are taken after the cap, as the whole quanta of
``min(B, T)`` less those of the head or of both descriptors, one carry chain
each, with the fraction of ``min(B, T)`` passed through.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Flag
     - Condition
     - Used for
   * - above
     - *T* > 0
     - channel 0 granting the head, and channel 1 granting the head when
       channel 0 is closed
   * - above after head
     - *T* - *q*\ :sub:`head` > 0 and *B* - *q*\ :sub:`head` > 0
     - channel 1 granting the second after channel 0 granted the head
   * - above after both
     - *T* - *q*\ :sub:`head` - *q*\ :sub:`second` > 0 and
       *B* - *q*\ :sub:`head` - *q*\ :sub:`second` > 0
     - the state after a double grant

A channel grants only when its deficit flag and its bucket flag both allow it.
Channel 1 is judged on channel 0's result, so a double grant of one LLID is
still channel 0 followed by channel 1, and the frame granted last may take the
bucket below zero by its quanta. An unshaped LLID has every flag set. The
level written back is ``B - q`` when *T* > *B*, and ``T - q`` otherwise.

Parking
~~~~~~~

An offer of a shaped LLID that leaves its bucket not above zero while the LLID
still has descriptors parks it. The outcome is PARKED, a fifth outcome beside
STAY, SPENT and DRAINED. The scheduler takes the LLID off the ring as for
DRAINED, the write-back sets the dequeue entry's ``parked`` bit, and S3 hands
the LLID, its level and stamp as written and its profile's reciprocal to the
calendar. The LLID stays busy at enqueue, so arrivals keep linking into its
queue and no JOIN is sent. A parked LLID has nothing to do with the parked
nodes of the hand-off.

The parked bit is forwarded like the active bit. An offer already in flight
that finds it set (an LLID alone on the ring is offered every cycle) grants
nothing, starts no chase, reports no outcome and writes its entry and bucket
back unchanged. It takes no refill and keeps the stamp. Merge slots, scrub and restamp offers and read-backs pass a
parked LLID as usual.

The calendar releases an LLID by putting it at the ring tail as a ring entry of
kind RELEASE, the fourth kind beside none, JOIN and REJOIN. The offer of that
entry clears the parked bit, starts the deficit at the weight as a JOIN does
and then grants as any offer. It can park the LLID again. Each parked LLID has
exactly one release, so the LLID is on the ring at most once.

The offer that parks an LLID starts no chase read, and the offers in flight
behind it start none either. The limits of the earlier offers (`Chase`_) leave
no more outside the cache than one merge slot takes, so the LLID holds no chase
context through its wait, and its context is free within the bound that
`Chase`_ derives. A parked LLID whose cache was left empty is granted later
after its release. Its RELEASE offer finds nothing to grant, asks the chase for
reads and reports STAY, or SPENT when every context is busy and no LLID waits
for the next round, and the LLID is granted at its next offer.

The grant-pipeline model's shaped run (*Model checks of the hand-off and the
grant pipeline*, grant_park) settles these rules, and the RTL must keep them:

* An offer parks its LLID only when descriptors remain after it. An offer that
  leaves none reports DRAINED, whatever the bucket. A plain offer parks only
  after a grant, while a JOIN, REJOIN or RELEASE offer can park without one.
* The write-back sets ``parked`` and leaves ``active`` set. An in-flight offer
  that finds ``parked`` set merges nothing, and an in-flight JOIN or REJOIN
  offer that finds it set is an error, which an assertion checks.
* The scheduler removes the LLID when the PARKED outcome arrives, without
  waiting for the offers still in flight, and the calendar takes it in the
  same cycle. An LLID with descriptors is therefore always on the ring, in the
  calendar or draining, and never in two of them.
* The RELEASE offer clears ``parked`` in S2 before the channels decide.
* A merge slot merges a parked LLID's returned descriptors although its
  ``parked`` bit is set, so its chase context empties.
* A flush takes no outcome, request or release from its start until the scan
  ends, and the scan clears no entry before the last write-back in flight,
  three cycles after the offers stop.

Calendar
~~~~~~~~

A parked LLID's bucket is above zero again after *k* ticks from its stamp,
where

``S = floor(-level / 2^6) + 1`` and ``k = floor(S x m / 2^(L+4)) + 1``.

*S* is the shortfall in units of 2^-6 quanta, rounded up, and *k* never comes
before the tick at which the credit ``R x k x 2^-12`` quanta covers it. Like
a ceiling, the floor plus one is at most one tick above the exact quotient,
and it needs no rounding adder. The
calendar multiplies and never divides, in one MULT18X18D (*S* of 15 bits by
*m* of 12 bits) over the cycles after S3, outside the grant loop. The LLID is
due at tick *D* = stamp + *k*, and its distance is *d* = *D* - now in ticks.

The calendar is a wheel of three levels. The slot heads and their valid bits
sit in distributed RAM, and each slot's list is threaded through the LLIDs'
calendar links.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 20 20 22

   * - Level
     - Slots
     - Slot width
     - Span
     - Slot index
     - Released
   * - 0
     - 64
     - 2 ticks, 655 ns
     - 128 ticks, 41.9 us
     - tick bits 6:1
     - at the slot's second tick
   * - 1
     - 64
     - 128 ticks, 41.9 us
     - 8,192 ticks, 2.68 ms
     - tick bits 12:7
     - at the slot's first tick
   * - 2
     - 16
     - 8,192 ticks, 2.68 ms
     - 131,072 ticks, 42.9 ms
     - tick bits 16:13
     - at the slot's first tick

The distance is taken from the release engine's own tick, which follows
real time and falls behind it only while the engine walks. An LLID with
*d* <= 0 is released at once. Otherwise it goes into the finest level whose
slot holding *D* is less than one turn ahead and has not been released in
this turn. An LLID due beyond level 2's span waits in the level 2
slot 15 ahead of now. Levels 1 and 2 release early, so the first offer after
such a release usually finds the bucket still not above zero, parks the LLID
again and places it in a finer level. Level 0 releases at the due tick or one
tick after it, which is the only lateness the wheel adds. A release offer whose
refill is not trusted finds the bucket still not above zero and parks the LLID
again. An LLID parked by an offer that took no refill can be due already,
because its stamp is old, and it is then released at once.

Insertion pushes the LLID at the head of its slot's list. The calendar writes
the LLID's link word (the old head and its valid bit) and then makes the LLID
the head, at most one insertion a cycle. The link word is written only by the
calendar.

The due tick is formed in four registered steps after S3: the shortfall, which
is the complement of the stored level (one unit low) shifted down by 6 bits
plus one, then its product with *m*, then *k* - 1 with the stamp extended to a
full tick, then *D*. A wait of 2^17 - 4,096 ticks or more is marked as beyond
the span. Insertions then wait in a queue of 16. The oldest is held in
registers and placed against the engine's tick in the cycle before its slot
is written, while the engine takes a slot only after its tick has reached the
slot's release, so no insertion lands in a slot that has already been taken.
The slot heads have one address for reading and writing, and they see one
change a cycle: an insertion, a take, or the clear after a flush. An insertion
waits while the engine takes slots.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Word
     - Bits
     - Contents
   * - calendar link
     - 18
     - data bit 10 valid, bits 9:0 next LLID, SECDED (5 bits) in bits 15:11,
       bits 17:16 written as zero. One table of 1,024 x 18 (1 EBR).

The release engine takes level 0's slot at every odd tick, level 1's at every
tick whose bits 6:0 are zero and level 2's at every tick whose bits 12:0 are
zero. Taking a slot clears its valid bit, and the engine walks the taken lists
in order, one LLID a cycle. It reads a link word and sends the raw next LLID
straight back as the next read address. The word is registered and its
syndrome is checked in the following cycle, because the link RAM's output
arrives late in the cycle (4.26 ns) and leaves no time for the decoder.
When the check finds the word correctable or uncorrectable, the two reads
issued behind it are dropped. A correctable word's corrected next LLID is read
in the cycle after the check, and an uncorrectable word ends the walk.

A walked LLID is released only after its own link word has been checked, so
it joins the release queue at the end of the cycle after its word arrives.
It then waits in that queue of four in front of the ring tail, and the walk
reads ahead only while the queue holds at most one LLID, so the three words
in flight always find room.

The engine takes one slot a cycle and may take the next slot while a walk
runs. It holds that slot's head until the walk has checked its last word and
then reads it. An empty slot therefore costs one cycle, which a running walk
hides, and a list of *n* LLIDs costs *n* + 2 cycles: its *n* reads, the last
word's read latency and its check.
The engine never skips a slot. If it falls behind real time it walks the slots
it owes in order, and because no more than 1,024 LLIDs are parked, it is never
more than 1,024 LLIDs behind.

Released LLIDs go to the ring tail, a third source beside rotations and JOIN
or REJOIN. The tail takes up to two entries a cycle, in the order rotation,
then JOIN or REJOIN, then release. A JOIN or REJOIN that meets a release
and no rotation takes the first place, so the release can follow it. A
release that finds both places taken waits for the next cycle and holds the
walk. An LLID released at once by its insertion
goes ahead of the walk's next release. JOIN and REJOIN come at most once per
descriptor, 42.86 M/s of the 75 M cycles/s, so releases get at least three
cycles in seven.

Profile and index writes
~~~~~~~~~~~~~~~~~~~~~~~~

A write to the profile table or to an LLID's profile index empties the
calendar. In the cycle the write lands, the release engine starts a drain: it
takes every slot of every level, due or not, and releases every LLID on them,
and any LLID inserted while the drain runs is released at once instead of being
placed. Each released LLID is offered under its current profile, refills and
parks again if it must, with a new due tick. A write during a drain extends it
to one more pass over all 144 slots.

A drain takes the 144 slots and at most 1,024 LLIDs. Releases get at least
three cycles in seven at the ring tail, so a list of *n* LLIDs takes the larger
of *n* + 2 and 7 *n* / 3 cycles, which is at most 1 + 7 *n* / 3 for every *n*
of one or more. Each slot then counts one cycle, and the first take one more
because no walk hides it. Every LLID that was parked when the write landed is
therefore back on the ring within 145 + 1,024 x 7 / 3 = 2,535 cycles, which the
interface rounds to 2,600 cycles (34.7 us). A write of PROFILE_RATE
or PROFILE_BURST lands 16 cycles after it reaches the slice, and a write of
LLID_PROFILE two cycles after.

Restamp sweep
~~~~~~~~~~~~~

A stamp of 10 bits spans 1,024 ticks (335.5 us), and an LLID that no pass
visits for longer would be credited the wrong time. A restamp sweep therefore
visits every LLID in address order, whether or not the scrub is enabled. A
turn falls due every 8 cycles, so the sweep period is 8,192 cycles (109.2 us,
333.3 ticks). The sweep counts the turns it owes, up to 15, and takes each
turn in one of two ways:

* A cycle without an offer and without a merge request carries a restamp
  offer of the next LLID, a no-grant pass like the scrub's, which refills the
  bucket, grants nothing, merges nothing, starts no chase, reports no outcome
  and writes both words back.
* A merge slot taken while two turns or more are owed lends its bucket path to
  the next LLID (`Restamp on a lent slot`_).

The sweep never holds the scheduler, and it does not run while the slice
flushes, because the flush clears every bucket.

While the count stays below 15, a turn is taken less than 15 turns (120
cycles) after it falls due, because every turn still owed at that time would
add to the count. Two visits of one LLID are 1,024 turns apart, so they are
less than 8,312 cycles (338.2 ticks) apart. The grant unit's case ``sweep``
checks every gap against 8,720 cycles under a 64-LLID backlog, where free
cycles alone leave an LLID up to 17,088 cycles without a visit.

Forced restamps were rejected. With a restamp offer forced after 4 cycles,
the grant unit's run with 64 backlogged LLIDs fell from 46.7 M/s to 30.2 M/s,
and to 23.7 M/s with restamps ahead of merge slots, because the merge slots of
the chase contexts went short. Under a backlog that leaves no S0 cycle free,
every restamp is forced in the end, so the sweep takes one S0 cycle in every
period however the forcing is timed. A single backlogged LLID carries only
41.61 M/s, 4 % above the 40 M/s that the port needs, and it fell to 37.36 M/s
with restamps forced once 64 were owed.

The count reaches 15 only where, over 120 cycles or more, fewer than one cycle
in 8 is free of offers, scrub offers and read-backs. An LLID alone on the ring and backlogged,
or the last LLID of a round until it spends, is offered in every cycle and asks
for no merge slots, so there the sweep stops (21 visits in the grant unit's backlog1 run of 30,446 cycles), and
LATE_RESTAMPS counts the refills that reach the clamp. The passes right behind
their own LLID leave their bucket reads unused, but the weight table's port
for passes reads the offered LLID, so the sweep cannot get its LLID's profile
index in those cycles. Lending them needs the weight table's second port,
which the scheduler does not give the pipeline.

A cycle without an offer goes to the first of these that wants it: the scrub
offer, the restamp offer, the read-back, the fetch pass and the merge slot. A
fetch pass goes ahead of a merge request only until the request holds the
scheduler, so it delays a merge slot, and a restamp that would borrow it, by
four cycles at most. The scrub offer
waits one cycle behind a merge request unless it is forced, and the restamp
offer and the read-back wait behind a merge request, the read-back until it
is forced. A forced pass holds the scheduler in the cycle its pass is chosen,
one cycle before its S0.

A refill that is not trusted keeps its stamp. A restamp offer that meets one
is followed by the next visit less than 338.2 ticks later, so a restamp offer
leaves at most two gaps between trusted refills, 676.4 ticks, except for an
LLID alone on the ring, whose passes right behind its own take no refill
(`Bucket`_). A delta is taken as 768 from 768 ticks (251.7 us, 18,874
cycles), below the stamp's 1,024, so a delta that reaches the clamp means the
sweep was late, and it is counted in LATE_RESTAMPS.

Restamp on a lent slot
~~~~~~~~~~~~~~~~~~~~~~

A merge slot grants nothing, so it needs neither its LLID's bucket word nor
the refill datapath. A lent merge slot gives them to the sweep's LLID.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Resource
     - Cycle
     - Use
   * - bucket table read port
     - P
     - reads the sweep LLID's word
   * - weight table, port for passes
     - P
     - the pipeline names the sweep's LLID as its no-grant pass, so the
       scheduler reads that LLID's profile index
   * - profile table read port
     - S0
     - rate and burst of that profile
   * - multipliers, bucket word check, sum and cap
     - S1, S2
     - the refill, as for a pass
   * - bucket table write port
     - S3
     - writes the sweep's word

The merge itself uses only its dequeue entry and shadow word. It takes no
refill, writes no bucket word of its own LLID and writes the level's low bits
in its entry back as it found them. The forwarding of bucket words therefore
skips a lent slot in S3 and S4. S5 keeps the LLID whose word was written, so a
pass whose read lands in the cycle of the sweep's write takes the sweep's word,
because a read and a write of one address on the RAM's two ports are not
relied on. A pass right behind a lent slot of its own LLID takes its
level from its own read and its cached head from the slot, and its flag
*above after head* is the one bucket compare taken after the head's mux.

The level's low 10 bits stay in the LLID's dequeue entry, which the sweep does
not read. The sweep adds *p* to the stored high bits with the low bits taken
as zero, so it adds *p* rounded down to a multiple of 2^10 units, and a sum
that reaches the burst is written as the high bits of ``B x 2^12 - 1``.
Credit is never invented, and less than a quarter quantum is lost at each
write. A bucket at its burst only has its stamp moved, and an unshaped LLID is
written at 32,768 quanta with the stamp of now, as a pass writes it. A parked
LLID is refilled in the same way, and its due tick stays as the calendar
formed it. If the rounding leaves its release offer short of the level it
needs, the offer parks it again (`Calendar`_).

The sweep writes the word only when all of these hold:

* Delta at its read is at least 384 ticks, so no pass has refilled the LLID
  for that long.
* The word's syndrome is zero. A word with an error is left to the next pass
  or the scrub, which report it.
* No pass writes that LLID's bucket word between the sweep's read and its
  write. Such a pass sat in S0 to S3 when the slot was in P, and it is found
  by comparing the sweep's LLID with those of S2 to S5 when the slot is in S1.
  That pass refilled the LLID itself, and the sweep's word would undo its
  grants.

A pass of the LLID that reads the word in an earlier cycle refills from the
older word, and its own write, at least one cycle later, replaces the sweep's.
A pass that reads it in the cycle of the write takes the forwarded word as
from any write-back (`Bucket`_). A host index write that lands between the read and the write does
not stop the write, so the credit up to the read is taken at the old profile,
as a pass that read its weight word before the write would take it. The
dequeue entry is not written, so the unwritten flag of an LLID visited only on
lent slots stays set until a restamp offer or a pass reaches it.

For an LLID that no pass visits, the visits are less than 338.2 ticks apart,
so the first visit at or past 384 ticks comes before 722.2 ticks, and a pass
never finds a delta of 768 ticks, with a margin of 45.8 ticks (1,125 cycles).
A refill is written at most every second visit. A write that is dropped
because a pass met it leaves the LLID to that pass's stamp. Only if that pass
kept an old stamp (`Bucket`_) can the next visit find the clamp.

The credit lost at a write is less than 2^10 units of a refill of at least
384 x *R* units, so it is below 2.7 / *R* of the rate, 1 % from *R* of 267
(12.7 Mb/s) up. A slower LLID that waits in the calendar while the sweep
runs on lent slots falls further short of its rate, and *R* of 1 and 2 (47.7
and 95.4 kb/s) refill less than 2^10 units in 384 ticks, so a write moves the
stamp and adds nothing. A bucket word with the level's low bits would need a
third EBR a slice, and the device has none left, so these rates remain an
open point of this design. Restamp offers refill exactly, and only lent slots
round.

Errors and flushes
~~~~~~~~~~~~~~~~~~

The bucket word and the calendar link carry SECDED codes and are scrubbed. The
scrub grades the bucket word in its dequeue no-grant offer, which writes it
back corrected at S3. It reads the link word on the release engine's port in
a cycle the walk leaves free, or by force after 16 cycles, which holds the walk
for one cycle. A correctable link word is written back by the calendar only if
no insertion has written that LLID's link since the scrub read it.

An uncorrectable bucket word flushes the slice, as an uncorrectable dequeue
entry does. An uncorrectable link word, found by the walk or the scrub, is
written by the calendar as a zero word and flushes the slice, so it is reported
once. The walk does not release the LLID whose word was lost, and the flush
clears its parked bit. A correctable link word found by the walk releases its
LLID, and the walk reads the corrected next LLID in the cycle after the check. The slice counts both kinds in ECC_CORRECTED and ECC_UNCORRECTABLE and
logs them as tables 6 and 7 (*Register map*, Error log and alarms).

A flush for any cause, and so an allocator reset and a stopped forwarded
clock, empties the calendar with the ring. The slot valid bits are cleared in
order, one slot a cycle, in the first 144 cycles of the flush or after an
allocator reset, a drain or insertion in progress is dropped, and the parked
bits go with the dequeue table's clear. Insertions that arrive while the clear
runs wait in the queue. Every bucket reads as full after the flush.
While a side's clock is stopped its real time stops, so no bucket refills, and
the flush that the stopped clock causes leaves every bucket full when it ends.
A full bucket holds its burst, whether or not it has been written. The restamp
sweep resumes when the flush ends, and a restamp offer writes an idle bucket
back at its burst, so the unwritten flag of LLID_STATE stays set until a
restamp offer or a pass reaches the LLID. That is within 8,312 cycles of the
flush on a slice with free cycles, while a visit on a lent slot leaves the
flag set.

Bounds
~~~~~~

Credit arrives at tick boundaries, and a bucket holds at most *B* after any
refill. Over any interval without a flush, an LLID is therefore granted at most
``r x (interval + 128) + B + one frame`` quanta, with the interval in
real-time quanta. The 128 quanta is the one tick by which an interval can
begin just before a boundary.

A backlogged LLID whose bucket limits it is granted frames from one decision to
the next that differ from ``r`` times the time between the decisions by less
than ``D = r x (3 x 128 + W) + 0.3`` quanta. *W* is the time from a release
to its offer in real-time quanta, about 41 for the walk, the ring tail and the
pipeline and 7 more for every LLID ahead of it on the ring (an offer every
1.33 cycles). The three ticks are the credit's tick, the tick in which the
bucket rises above zero and the lateness of level 0, and the 0.3 quanta is the
reciprocal's rounding (2^-10 of a shortfall of at most 288 quanta). Over a
window of *N* frames of mean size *q* between two decisions the rate is within
a fraction ``D / (N x q)`` of *r*, so 100 frames are within 1 % when
*D* <= *q*. With *W* below 64 quanta (a few LLIDs on the ring) this holds for
an LLID whose frames take at least 448 quanta of its rate each, below about
0.87 M frames/s. The bound also needs the bucket to hold what accrues during
the wait, ``r x (3 x 128 + W) <= B``, or credit is lost at the cap.

An LLID with a full bucket is granted at its first offer, so its idle latency
is that of an unshaped LLID (`Sizes and margins`_).

Budgets
~~~~~~~

Shaping keeps the release 1.0 pins, clocks, PLL settings and floorplan
regions, and it adds no clock crossing, because all of it runs on
``alloc_clk``. Its three EBR per slice are placed in the slice's own quadrant,
next to the dequeue table.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Resource
     - Limit
     - Shaping uses, per slice
   * - EBR
     - 208 of 208 for the device
     - bucket table 2, calendar link table 1
   * - MULT18X18D
     - counted and reported
     - refill 2, calendar 1
   * - LUT4
     - the allocator (enqueue, enqueue table, grant pipeline, chase, dequeue
       and shadow tables) and the scheduler grow by at most a tenth, in LUT4
       cells and separately in LUT sites with carry and distributed RAM
       cells, measured as the run record *Allocator and scheduler baseline
       of release 1.0* describes
     - profile table 64 x 52 bits and slot heads with their valid bits
       144 x 11 bits in distributed RAM (52 and 27 TRELLIS_DPR16X4), the index check, the
       refill and flag arithmetic, the forwarding of the bucket, the
       calendar, the divider, the registers and counters

The profile table, the bucket logic and the calendar sit below the grant
pipeline's instance and the index check below the scheduler's, so the baseline
record's method counts them.

Scrub
-----

Every SECDED-protected word of a slice is read again by the slice's own scrub
sequencer, which runs on ``alloc_clk``, so a single upset is corrected before a
second one can land in the same word. The scrub only reads. A word it finds
correctable is rewritten by the table's own writer, and a word beyond correction
is reported and left as it is.

The sequencer works in steps. Each step reads one store node (descriptor and
link column in one port B read), and every fourth step also reads one LLID in
the enqueue table (both copies), in the dequeue, shadow and bucket tables and in
the calendar link table. Nodes and
LLIDs are visited in address order, so 4,096 steps make one pass, which visits
every protected word of the slice exactly once. A step starts when SCRUB_INTERVAL
cycles have passed since the last one started and the last one has finished.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 52

   * - Table
     - Words
     - Read in
     - Rewritten by
   * - store, descriptor column
     - 4,096
     - port B slot
     - the scrub's own write on port A, while its watch is armed
   * - store, link column
     - 4,096
     - same read
     - the scrub's own write on port A, while its watch is armed
   * - enqueue table, both copies
     - 2 x 1,024
     - enqueue read slot
     - enqueue's arrival write, as an arrival that changes nothing
   * - dequeue table
     - 1,024
     - S0 slot
     - the grant pipeline's write-back of a scrub no-grant offer
   * - shadow table
     - 1,024
     - same offer
     - the grant pipeline's shadow write-back, when enqueue leaves the port free
   * - bucket table
     - 1,024
     - same offer
     - the grant pipeline's write-back of the same offer
   * - calendar link table
     - 1,024
     - release engine's read port, a free cycle or forced after 16
     - the calendar, if no insertion wrote that link since the read

The weight word's profile index has its own check, which every offer and
restamp offer tests (`Peak-rate shaping`_), so the sweep finds an upset index
within 109.2 us without the scrub. The scheduler ring and the rest of the
weight table, the statistics counters and the descriptor and record FIFOs carry
no code, so the scrub has nothing to check in them. The requirements give
SECDED to the descriptor store only, and the LLID tables have it because they
hold the store's links and counts. A FIFO entry lives for microseconds, so an
upset there is not kept for long. A ring entry is rewritten at every rotation,
and an upset of its round bit moves that LLID one round early or late, because
the rounds restart within a turn of the ring once no offer finds the current
round (`Scheduler`_). An upset weight or counter changes a share or a count
that you read, not the descriptors.

Scrub period
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Quantity
     - Value at the reset interval of 128 cycles
   * - Step period
     - 128 x 13.33 ns = 1.71 us
   * - Pass
     - 4,096 steps = 524,288 cycles = 6.99 ms
   * - Longest step under any traffic
     - 101 cycles (below)
   * - Every word visited within
     - 6.99 ms, plus the length of any flush during the pass
   * - Store port B reads taken
     - 0.59 M/s of 75 M/s
   * - Enqueue read slots and S0 slots taken
     - 0.15 M/s each, plus up to two repeated shadow reads per corrected word

A step lasts at most 101 cycles whatever the traffic. A node read waits up to
32 cycles for a free slot and is then forced, it is graded two cycles later, and
its write-back waits for a quiet cycle for up to 64 cycles, after which it is
dropped and left to the next pass. The LLID reads run alongside and end sooner.
The enqueue-table read waits at most 64 cycles and then up to four more, and the
dequeue and shadow read takes at most three offers of 21 cycles each. As long as
SCRUB_INTERVAL is at least 101, the pass therefore takes exactly
4,096 x SCRUB_INTERVAL cycles. A smaller
interval shortens the pass only as far as the steps allow. The grant side takes
no scrub offer while it flushes, so a flush lengthens the step that meets it.

Slots
~~~~~

The scrub takes slots that enqueue and the grant side leave free. A read waits
for such a slot for a while (32 cycles for a node, 64 for the enqueue table and
16 for an offer) and is then given one by force. Each choice is made from
registers, so no slot decision lies on the store's port B address path, which is
the slice's critical path.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Read
     - Free slot
     - Forced slot
   * - store node
     - port B had no chase read, free-list fetch, free-list push or re-read in
       the cycle before, and has no re-read now. The port is held from the
       free list and the chase for that cycle, and a chase read that arrives
       in it is retried in the next cycle.
     - the same hold, without the condition on the cycle before
   * - enqueue table
     - enqueue holds no descriptor from its FIFO and no DRAIN reads the table
     - enqueue accepts no descriptor in the cycles the read waits for a cycle
       without DRAIN, at most four
   * - dequeue and shadow
     - S0 has no offer, and the chase asked for no merge slot in the cycle
       before. A merge slot asked for in this cycle waits one cycle.
     - the scheduler makes no offer in one cycle, and that cycle's merge slot
       waits one cycle

A forced slot is needed only where traffic leaves no free slot for that long,
for example one LLID alone on the ring or last in its round, which is offered
every cycle. It then
costs at most one offer cycle in 512, one port B cycle in 128 and up to four
enqueue cycles in 512, and a backlogged LLID alone on the ring keeps its rate
within 1 % (scrub unit test ``alone``). Port B at its busiest, while a backlog
drains at the chase's full rate, is still free often enough (scrub unit test
``busy``). A chase read that meets a scrub read is delayed by one cycle, and the
read-ahead of the chase absorbs most of these. With 64 LLIDs sending 22.5 M/s and
the scrub at its reset interval, 637 of 157,819 grants moved, the latest by 8
cycles, and every LLID got the same grants in the same order (scrub unit test
``same``). Most moved grants follow the last LLID of a round, whose offers in
every cycle leave the chase no slack, so that a delayed read or a forced slot
delays its grants directly. The test allows 1 grant in 200 to move, by up to
16 cycles. Enqueue and the scheduler are never delayed outside a forced slot,
and a merge slot at most by one cycle.

The restamp sweep takes only S0 cycles without an offer or a merge request, and
merge slots that it borrows, and is never forced (`Restamp sweep`_). A host
read-back of an LLID's bucket
takes its S0 cycle by the scrub's rule.

Write-back rules
~~~~~~~~~~~~~~~~

Store node. The scrub read arms a watch on its node. Any descriptor write, link
write (enqueue's or a free-list push on either port), allocation or free of the
node in a later cycle disarms it, and so does a pool reset. Any of these in the
read cycle itself leaves the read ungraded and the watch disarmed. A corrected column
is written back on port A only while the watch is armed and only in a cycle in
which the store sees no other write and no free, which keeps every write to the
node inside the watch. An allocation in the write-back cycle is allowed, because
the node's descriptor is written two cycles later and its link is not followed
before it is written. The earliest write-back is three cycles after the read.
Each column is written back only when its own word was correctable. The
descriptor word is correctable when its long code has one error, or when only
the short quanta code disagrees with the corrected quanta.

Enqueue table. The scrub read enters enqueue's arrival pipeline in a cycle
without arrival or DRAIN and reads the main copy on the arrival port and the
second copy on the DRAIN port. It takes the forwarding of an arrival, so it sees
the newest entry. When either copy was corrected and neither is beyond
correction, the entry is written to both copies in the cycle an arrival would
write, three cycles after the read. A later arrival or DRAIN of the LLID
forwards from that write as from an arrival. When an arrival to the LLID was
forwarded into the scrub read, the copies are not graded or written, because
that arrival rewrites both. An entry never written since the last reset or pool
reset is not graded.

Dequeue and shadow tables. The scrub no-grant offer reuses the merge slot's path.
It reads the entry at S0, sees it in S2 with all the forwarding an offer gets,
grants nothing, merges no returned descriptors, starts no chase, reports no
outcome and writes the entry back at S3 as S2 sees it, corrected where needed.
The scheduler does not count it. A corrected shadow word is written back at S3
only when enqueue neither writes the shadow table in that cycle nor wrote that
LLID since the read. The scrub therefore offers the LLID again, up to three
offers in one step, while the shadow word still reads as corrected.

Uncorrectable words
~~~~~~~~~~~~~~~~~~~

A word with two errors in one code is reported as uncorrectable. In the
enqueue, shadow and dequeue tables the scrub never writes it back, the dequeue
table's write-back keeps its raw bits, and the report raises the slice's
``ecc_uncorrectable``, which flushes the slice and clears those tables.

A store node is handled differently, because the scrub cannot tell a free node
from a queued one, and a flush leaves stale words in the free nodes. When the
scrub finds either word of a node uncorrectable, it poisons the node. The
write-back, under the same watch as a correction, writes a descriptor word of
all zeros (a valid codeword with length zero) and, if the link word was the bad
one, the link poison. The scrub's report is counted and logged but does not
flush the slice.

The link poison is the zero link with its two highest Hamming check bits
inverted, so that its code is uncorrectable, and with both spare bits of the
link column set. As the column's 20 bits it reads 0xD8000. Its syndrome names
no bit, so a reader that corrects it anyway gets the zero link.
Every other write of a link clears the spare bits. The poison differs from
every good link word in at least four bits, so it is still recognised after a
single upset, and a word with two upsets is never taken for a good link or for
the poison. Each reader of the link column treats a word as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Link word
     - Chase read
     - Free-list fetch
     - Scrub read
   * - good, or one bit from good, spare bits clear
     - used, corrected
     - used, corrected
     - rewritten if corrected, reported as corrected
   * - good, one spare bit set
     - used
     - used
     - rewritten with clear spare bits, reported as corrected
   * - poison, or one bit from it
     - not reported
     - reported as uncorrectable
     - not reported, rewritten unless exact
   * - any other word (lost)
     - reported as uncorrectable
     - reported as uncorrectable
     - reported as uncorrectable, node poisoned

A stored descriptor never has length zero, so a chase read of a node poisoned
while it was queued is reported as uncorrectable and flushes the slice. A free
list that reaches a node poisoned while it was on the list fetches the poison,
and the report flushes the slice, because the rest of that list is lost. The
fetched link lands on the list a cycle before the report and can reach its
head no earlier than a cycle after it, and enqueue takes no node after the
report's cycle, so no queued node is handed out. The chase ignores the poison
because it meets a poisoned link only at a tail allocated after the poison,
whose link it never uses.

A poisoned node that no list reaches, in the recycle buffer or above the
initialization counter after a flush, is allocated as usual. Its descriptor is
written at the allocation, and its link when a successor is linked to it or
when it is spilled onto a free list. A later scrub pass does not report a
poisoned link again and leaves the node's descriptor alone, because an
allocation may have written it since. A word lost in a node that a chase read
or a free-list fetch found first flushes the slice at once and stays in the RAM
until the scrub poisons it, which reports it once more without a flush.

Reports
~~~~~~~

Every read that finds a correctable or uncorrectable word reports it with its
table, its address (node or LLID) and whether the scrub made the read. Reads by
traffic keep reporting as before. The slice counts every report in
ECC_CORRECTED or ECC_UNCORRECTABLE, and the scrub's own in SCRUB_CORRECTED or
SCRUB_UNCORRECTABLE, so two tables in one cycle count two. SCRUB_PASSES counts
completed passes. The reports reach the error log one at a time with their
table and address (*Register map*, section *Error log and alarms*). The bucket
word reports as table 6 and the calendar link as table 7.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Domain
     - Effect of its reset alone
   * - ``rx_clk`` of a side
     - Both links of the side lose lock. The descriptor FIFOs' partners see the
       reset as a synchronized, stretched copy and hold both pointers, the
       allocator reads the FIFO as empty, and both slices flush as for a link
       loss.
   * - ``alloc_clk``
     - All four slices lose their queues, tables, positions and counters. The
       receive side sees its FIFO as full while the partner is in reset and
       counts the lost descriptors. Records in the record FIFOs are discarded
       and the transmit side sends idle blocks. A record that link transmit
       had already taken from the FIFO is sent in full. A flush notice names
       the first descriptor kept after the reset, as `Drop and flush notices`_
       describes. The calendars are empty, no LLID is parked and every bucket
       is full. The profile tables and profile indexes are kept, as the
       weights are.
   * - ``tx_clk`` of a side
     - Both slices of the side flush, unless a slice has queued nothing since
       its last pool reset. The record FIFOs of both ports hold their
       pointers and present full to the record merge, so the record path
       stalls. Records in the FIFO are lost, records queued in the merge
       or closing in the packers are discarded, and the flush notice is the
       first block other than an idle block after the reset ends (see `Link
       loss, flush and relock`_).
   * - ``ctrl_clk``
     - The register bus and error log restart. Port configuration lives in
       the slices and the clock restart sequencer has its own reset, so
       traffic and the link clocks are not disturbed. A command in flight is
       answered with ERROR.
   * - ``qspi_sck``
     - The target is held in reset while ``cs_n`` is high. This reset clears
       the shift register, bit counter and output enable only.

No port accepts a transfer while the logic behind it is in reset, and every port
accepts a transfer in the first cycle after its reset ends.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Derivation
   * - Descriptor link fill
     - 40 M/s / 42.86 M blocks/s = 93.3 %
   * - Record link fill, single-frame envelopes
     - 40 M/s / 50 M blocks/s = 80 %
   * - Allocator slots per descriptor at 40 M/s
     - 75 MHz / 40 M/s = 1.875 cycles
   * - Store column load at 40 M/s
     - 80 M of 150 M accesses/s per column
   * - Dequeue table load
     - one read and one write a cycle, one port each
   * - Bucket and calendar link tables
     - one read and one write a cycle each, one port each
   * - Descriptor FIFO
     - 512 x 36, drained at up to 75 M/s against 42.86 M/s written
   * - Record FIFO
     - 256 x 40, stall at 48 with the merge queue (record wait under 1.26 us)
   * - EBR per slice
     - store 17, enqueue table 4 (two copies), shadow table 2, dequeue
       table 6, scheduler 3, statistics 14 (five arrays), descriptor
       FIFO 1, record FIFO 2, bucket table 2, calendar link table 1: 52, so
       208 of 208 for the device
   * - MULT18X18D
     - one a slice for the quanta at enqueue, two for the refill and one for
       the calendar: 16 of 156
   * - Offer cycles with shaping
     - restamp visits 75 MHz / 8 = 9.4 M/s, taken from the cycles without an
       offer (at least 18.75 M/s unless one LLID is offered in every cycle)
       and from lent merge slots, never forced, so an LLID alone on the ring
       and backlogged leaves the sweep none
   * - Stamp range
     - 1,024 ticks x 128 quanta x 2.56 ns = 335.5 us, against at most
       221.6 us between trusted refills and the 251.7 us clamp
   * - Calendar
     - 64 + 64 + 16 = 144 slots spanning 42.9 ms. The longest wait, a
       shortfall of 288 quanta at *R* = 1, is 288 x 2^19 / 128 =
       1,179,648 ticks (386.5 ms), about ten releases from level 2.
   * - Shaped LLID, granted at most
     - *r* x (interval + 128) + *B* + one frame, between flushes
   * - Idle latency
     - about 470 ns of the 1 us limit (see below)
   * - Relock
     - under 15 us of the 50 us limit

Idle latency, from the last bit of a descriptor block at the pins to the last
bit of its record at the pins:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Estimate
   * - Block alignment and CRC
     - 50 ns
   * - Descriptor FIFO crossing
     - 55 ns
   * - Enqueue and JOIN
     - 70 ns
   * - Scheduler join and offer
     - 55 ns
   * - Grant pipeline
     - 55 ns
   * - Packer close
     - 55 ns
   * - Record FIFO crossing
     - 55 ns
   * - Framing, one record ahead, serialization
     - 75 ns
   * - Total
     - about 470 ns

Timing targets
~~~~~~~~~~~~~~

Each unit is timed out of context about a third faster than its clock, because
the full device takes that margin back.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Domain
     - Clock
     - Out-of-context target
   * - ``alloc_clk``
     - 75 MHz
     - 100 MHz
   * - ``rx_clk``, ``tx_clk``
     - 150 MHz
     - 200 MHz
   * - ``ctrl_clk``
     - 50 MHz
     - 67 MHz
   * - ``qspi_sck``
     - 25 MHz
     - 33 MHz

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Crossing
     - Count
     - Method
     - Routed bound
   * - ``rx_clk`` to ``alloc_clk``, descriptors
     - 4
     - asynchronous FIFO, Gray pointers
     - pointer skew under 6.67 ns
   * - ``alloc_clk`` to ``tx_clk``, records
     - 4
     - asynchronous FIFO, Gray pointers
     - pointer skew under 6.67 ns
   * - ``rx_clk`` to ``alloc_clk``, lock state
     - 4
     - level synchronizer
     - under 13.3 ns
   * - ``rx_clk`` to ``alloc_clk``, time count
     - 2
     - Gray-coded 16-bit count
     - skew under 6.67 ns
   * - ``rx_clk`` activity in ``alloc_clk``
     - 2
     - toggle synchronizer and timeout
     - under 13.3 ns
   * - ``rx_clk`` to ``alloc_clk``, divider phase
     - 2
     - level synchronizer, read only while the edge clock is stopped
     - under 13.3 ns
   * - ``ctrl_clk`` to ``alloc_clk``, edge clock stop
     - 2
     - level synchronizer
     - under 13.3 ns
   * - ``qspi_sck`` to ``ctrl_clk`` and back
     - 1
     - request toggle with held data
     - data under 40 ns
   * - ``ctrl_clk`` to each slice and back
     - 4
     - request toggle with held data
     - data under 26.7 ns
   * - resets
     - one per domain and FIFO partner
     - asynchronous assert, synchronous release, stretched copy
     - under one destination period

A Gray-coded bus may be skewed by no more than the shorter of its source and
destination periods. With one destination period (13.3 ns) of skew, a count
that changes every 6.67 ns can read a value that goes backwards. Held data must
be stable for two destination cycles before its request is seen. nextpnr does
not constrain these paths, so ``flow/cdc_check.py`` reads the routed delays and
fails when a bound is exceeded or a crossing is not in its table.

Invariants
----------

The testbench checks these against the serial reference model throughout every
run:

* Every descriptor leaves exactly once, in order within its LLID, or is reported
  as a drop by a drop or flush notice.
* No frame is split across envelopes. A record's length equals the sum of its
  frames' quanta.
* Each channel's envelopes never overlap, and each starts at the end of the
  previous one or on a codeword payload boundary, so whole payloads are filled.
* The two channels never grant the same frame or the same quanta. When both
  take one LLID in one cycle, the records equal channel 0 followed by channel 1.
* The free count (free list plus parked nodes) plus the queued descriptors
  equals 4,096 at every cycle boundary.
* Every grant of a shaped LLID is allowed by its bucket, which the reference
  model keeps with the same arithmetic, and no LLID is on the ring twice.
