Floorplan
=========

Each port slice is placed in its own quadrant of the LFE5U-85F, on the side of
its LVDS banks and across its share of the EBR rows. Port 0 takes the upper
left, port 1 the lower left, port 2 the upper right and port 3 the lower right.
The control block has no region and is placed by nextpnr between the slices,
near the centre of the device. The regions are made by ``flow/floorplan.py``,
a nextpnr pre-place hook that ``flow/pnr.sh`` passes with ``--pre-place``.

Why quadrants
-------------

Every slice holds the per-port read-modify-write loop of the grant pipeline,
which must close at 75 MHz, and it reads its own dequeue table, descriptor store
and link column in that loop. The loop is timed per slice, and a slice whose
cells spread across the device loses its margin on routing. Four identical
slices split the device's four EBR rows evenly, and the left and right banks
that carry their LVDS pins sit on the matching edges, so a quadrant per slice
keeps each loop next to its RAM and its pins. A clean figure for one slice says
nothing about the other three, which is why the timing summary reports the
worst path of each slice separately.

Regions
-------

The hook reads the grid from the chip database, 127 x 96 tiles for this device,
and draws four rectangles around the middle column 63 and row 48. The
rectangles overlap by a tenth of the grid each way (12 columns and 9 rows),
because exact quadrants left the placer's legaliser no room around the EBR
rows (*First full-size place and route*). Every movable cell whose name starts
with ``g_port[p].`` (LUTs, flip-flops, LUT RAM, carry cells, DP16KD and
MULT18X18D) is constrained to region ``port<p>``. Cells that are already fixed
(the I/O, the IOLOGIC, the PLLs and the edge clocks) keep their sites. Set
``OLT_FLOORPLAN=0`` to place without the regions.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 12 52

   * - Region
     - Slice
     - Columns
     - Rows
     - EBR inside
   * - ``port0``
     - port 0
     - 0 to 75
     - 0 to 57
     - 32 in row 22 and 32 in row 46
   * - ``port1``
     - port 1
     - 0 to 75
     - 39 to 95
     - 32 in each of rows 46, 70 and 82
   * - ``port2``
     - port 2
     - 51 to 126
     - 0 to 57
     - 31 in row 22 and 31 in row 46
   * - ``port3``
     - port 3
     - 51 to 126
     - 39 to 95
     - 31 in each of rows 46, 70 and 82

The two blocks of each slice's record FIFO are held tighter, in region
``record<p>``: the slice's rows, but only columns 0 to 21 for ports 0 and 1
and 105 to 126 for ports 2 and 3, beside the transmit pins. The FIFO's read
port runs on ``tx_clk`` at 150 MHz and feeds the lane register in ``link_tx``
directly, and after the block's 4.1 ns clock-to-out the route has about
2.5 ns. Those columns hold 16 blocks in the upper slices' rows and 24 in the
lower ones.

Each EBR row holds 52 blocks, 208 in all. A slice uses 49 (*Envelope allocation
FPGA specification*, Sizes and margins), so the two upper slices need 98 of the
104 blocks in rows 22 and 46, and the lower slices 98 of the 104 in rows 70 and
82. Row 46 lies in all four regions. The field upgrade's 3 blocks per slice
bring each pair of slices to exactly 104, which fills every row.

Banks and slices
----------------

The left banks serve ports 0 and 1, and the right banks ports 2 and 3. Each
side's receive lanes sit in its lower bank and its transmit lanes in its upper
bank, and the pin plan took the free pairs nearest each forwarded clock port by
port. The lanes of a lower slice therefore reach into the upper half of the
device, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Slice
     - Receive lanes
     - Transmit lanes
     - Region rows
     - Pins outside the region
   * - port 0
     - bank 6, rows 59 to 68
     - bank 7, rows 29 to 38
     - 0 to 57
     - receive lanes, 2 to 11 rows below
   * - port 1
     - bank 6, rows 71 to 80
     - bank 7, rows 17 to 26
     - 39 to 95
     - transmit lanes, 13 to 22 rows above
   * - port 2
     - bank 3, rows 59 to 68
     - bank 2, rows 29 to 38
     - 0 to 57
     - receive lanes, 2 to 11 rows below
   * - port 3
     - bank 3, rows 71 to 80
     - bank 2, rows 17 to 26
     - 39 to 95
     - transmit lanes, 13 to 22 rows above

Both forwarded receive clocks enter at row 47 and both forwarded transmit clocks
leave at row 53, in banks 6 and 3. The pins outside a region cost nothing in
the allocator loop. Only the 150 MHz transfers between the gearing cells and
the first fabric flip-flops cross that distance, and the link clocks kept at
least 14 MHz of margin on seeds 1 to 3 of *Full-size place and route with every
unit*. The pin plan is frozen because the golden image shares it, so the
floorplan is built around it and not the other way round.

Reading the placement picture
-----------------------------

``make pnr`` draws ``placement.png`` next to its log, and the pictures of the
runs that decided something are kept in ``runs/`` as
``pnr_<commit>_seed<n>_placement.png``. The picture has four pixels per tile,
with row 0 at the top and column 0 on the left, so it shows the device as the
tables above describe it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Colour
     - Cells
   * - red
     - port 0
   * - green
     - port 1
   * - blue
     - port 2
   * - yellow
     - port 3
   * - purple
     - control block
   * - grey
     - everything else, such as the clock tree and the I/O gearing
   * - darker shade of a slice colour
     - that slice's DP16KD and MULT18X18D, which show the EBR rows as dotted
       lines
   * - black
     - DP16KD and MULT18X18D outside the slices

In a good placement each colour fills its quadrant, the boundaries fall in the
overlap bands near column 63 and row 48, and the control block sits as a small
purple patch where the four meet. The release picture and the worst path of
each slice are in the run record *Release place and route*.

When a slice misses
-------------------

Start from the per-slice table that ``flow/timing_summary.py`` prints (the
``alloc_clk path`` lines of ``summary.txt``). It gives each slice's worst path,
its endpoint and the flip-flop it starts from.

1. Check that the path starts and ends in the same slice. A path from another
   slice usually means that synthesis merged equal flip-flops of several
   slices, as with the record FIFO's partner-reset mask in *Full-size place
   and route with every unit*. Keep one copy per slice in the RTL and
   synthesize again.
2. Look at the slice in the placement picture. Cells of its colour outside its
   quadrant, or its RAM spread along a row into the other half, show a region
   that is too full. Compare the slice's EBR and LUT count with the region's
   capacity above before you move any boundary.
3. Route the other seeds (``make pnr-seeds``). The requirement is the committed
   seed and at least one of three others. A miss on one seed alone points to
   placement, and a miss on all of them to logic depth that the RTL must
   shorten.
4. Fix the path in the RTL, as the run records do for the free list and the
   link column, and keep the 75 MHz target. The out-of-context run of the
   slice (``make ooc``) shows the same loop without the other slices.

Do not shrink the overlap back to exact quadrants, which has already failed in
the legaliser, and do not widen one region without checking the slice that
shares its band.
