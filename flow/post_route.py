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

# Find the clock of a flop, or of the RAM port a pin belongs to
def clock_of(cell, port_name):
    if cell.type == "TRELLIS_FF":
        clock_port = "CLK"
    elif cell.type == "DP16KD":
        # In the 36-bit mode port A writes all data pins and port B reads all
        wide = False
        for entry in cell.params:
            if entry.first == "DATA_WIDTH_A":
                text = str(entry.second)
                wide = (int(text, 2) if set(text) <= {"0", "1"} else int(text)) == 36
        if wide and port_name.startswith("DI"):
            side = "A"
        elif wide and port_name.startswith("DO"):
            side = "B"
        else:
            side = "A" if port_name.startswith(("DOA", "DIA", "ADA", "CEA", "OCEA", "WEA", "CSA", "RSTA")) else "B"
        clock_port = "CLK" + side
    else:
        return None
    for entry in cell.ports:
        if entry.first == clock_port and entry.second.net is not None:
            return entry.second.net.name
    return None

# Arrival time of each source clock at a net, through logic cells
LOGIC_DELAY_NS = 0.2
memo = {}

def arrivals(net, depth=0):
    if net is None or net.driver.cell is None:
        return {}
    key = net.name
    if key in memo:
        return memo[key]
    memo[key] = {}
    driver = net.driver
    clock = clock_of(driver.cell, driver.port)
    result = {}
    if clock is not None:
        result = {clock: (0.4, False)}
    elif driver.cell.type in ("TRELLIS_COMB", "CCU2C") and depth < 24:
        for entry in driver.cell.ports:
            port_name, port = entry.first, entry.second
            if port.type != PortType.PORT_IN or port.net is None:
                continue
            if port_name in ("CLK", "LSR", "CE", "WCK", "WRE"):
                continue
            delay = 0.0
            for user in port.net.users:
                if user.cell.name == driver.cell.name and user.port == port_name:
                    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(port.net, user))
            for source, (time, _) in arrivals(port.net, depth + 1).items():
                total = time + delay + LOGIC_DELAY_NS
                if source not in result or total > result[source][0]:
                    result[source] = (total, True)
    memo[key] = result
    return result

# Record every path between flops or RAM ports of different clocks
arcs = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        target_clock = clock_of(user.cell, user.port)
        if target_clock is None or user.port in ("CLK", "CLKA", "CLKB"):
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        for source_clock, (time, through_logic) in arrivals(net).items():
            if source_clock == target_clock:
                continue
            arcs.append({"net": name, "from": net.driver.cell.name, "to": user.cell.name,
                         "to_port": user.port, "from_clock": source_clock,
                         "to_clock": target_clock, "route_ns": round(delay, 3),
                         "path_ns": round(time + delay, 3), "through_logic": through_logic})

with open(os.path.join(out, "placement.json"), "w") as handle:
    width = 1 + max(entry[2] for entry in placement)
    height = 1 + max(entry[3] for entry in placement)
    json.dump({"width": width, "height": height, "cells": placement}, handle)
with open(os.path.join(out, "crossings.json"), "w") as handle:
    json.dump(arcs, handle, indent=0)
print(f"post_route: {len(placement)} placed cells, {len(arcs)} clock-crossing arcs written to {out}")
