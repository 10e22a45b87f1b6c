# Dump placement and clock-crossing arcs after routing (nextpnr post-route hook)
import json
import os

out = os.environ.get("OLT_PNR_OUT", "build/pnr/current")
os.makedirs(out, exist_ok=True)

# Record every placed cell with its location
placement = []
for name, cell in ctx.cells:
    if cell.bel:
        loc = ctx.getBelLocation(cell.bel)
        placement.append([name, cell.type, loc.x, loc.y])

# Find the clock net of each flop
def clock_of(cell):
    if cell.type != "TRELLIS_FF" and cell.type != "DP16KD":
        return None
    for port_name in ("CLK", "CLKA", "CLKB", "CLKW", "CLKR"):
        if port_name in cell.ports:
            port = cell.ports[port_name]
            if port.net is not None:
                return port.net.name
    return None

# Record every flop-to-flop arc between different clocks
arcs = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    source_clock = clock_of(driver.cell)
    if source_clock is None:
        continue
    for user in net.users:
        target_clock = clock_of(user.cell)
        if target_clock is None or target_clock == source_clock:
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        arcs.append({"net": name, "from": driver.cell.name, "to": user.cell.name,
                     "to_port": user.port, "from_clock": source_clock,
                     "to_clock": target_clock, "route_ns": round(delay, 3)})

with open(os.path.join(out, "placement.json"), "w") as handle:
    width = 1 + max(entry[2] for entry in placement)
    height = 1 + max(entry[3] for entry in placement)
    json.dump({"width": width, "height": height, "cells": placement}, handle)
with open(os.path.join(out, "crossings.json"), "w") as handle:
    json.dump(arcs, handle, indent=0)
print(f"post_route: {len(placement)} placed cells, {len(arcs)} clock-crossing arcs written to {out}")
