# Quadrant regions for the four port slices (nextpnr pre-place hook)
import os
import re

# Find the grid size from the bel locations
width = 0
height = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    width = max(width, loc.x + 1)
    height = max(height, loc.y + 1)
middle_x = width // 2
middle_y = height // 2

# Port 0 upper left, 1 lower left, 2 upper right, 3 lower right. The regions
# overlap by a tenth of the device each way, because exact quadrants left the
# legaliser no room around the EBR rows.
overlap_x = width // 10
overlap_y = height // 10
quadrants = {
    0: (0, 0, middle_x + overlap_x, middle_y + overlap_y),
    1: (0, middle_y - overlap_y, middle_x + overlap_x, height - 1),
    2: (middle_x - overlap_x, 0, width - 1, middle_y + overlap_y),
    3: (middle_x - overlap_x, middle_y - overlap_y, width - 1, height - 1),
}
movable = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "CCU2C"}
pattern = re.compile(r"^g_port\[(\d)\]\.")

# Keep each record FIFO's block RAM in the sixth of the device beside its
# transmit pins. Its read data reaches the lane register in 6.67 ns after a
# 4.1 ns clock-to-out, and a seed that put one block 65 columns away missed
# tx_clk_l at 129.70 MHz.
record = re.compile(r"^g_port\[(\d)\]\.u_slice\.u_record_fifo\.")
edge = width // 6

if os.environ.get("OLT_FLOORPLAN", "1") != "0":
    for port, (x0, y0, x1, y1) in quadrants.items():
        ctx.createRectangularRegion(f"port{port}", x0, y0, x1, y1)
        if port < 2:
            ctx.createRectangularRegion(f"record{port}", 0, y0, edge, y1)
        else:
            ctx.createRectangularRegion(f"record{port}", width - 1 - edge, y0, width - 1, y1)
    counts = {port: 0 for port in quadrants}
    record_counts = {port: 0 for port in quadrants}
    for name, cell in ctx.cells:
        match = pattern.match(name)
        if match and cell.type in movable and not cell.bel:
            port = int(match.group(1))
            if cell.type == "DP16KD" and record.match(name):
                ctx.constrainCellToRegion(name, f"record{port}")
                record_counts[port] += 1
            else:
                ctx.constrainCellToRegion(name, f"port{port}")
            counts[port] += 1
    print(f"floorplan: grid {width} x {height}, cells per quadrant {counts}")
    print(f"floorplan: record FIFO blocks beside the transmit pins {record_counts}")
    if any(count == 0 for count in record_counts.values()):
        raise RuntimeError("floorplan: a slice has no record FIFO block to place")
else:
    print("floorplan: disabled by OLT_FLOORPLAN=0")
