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

# Name the RTL line that made a cell, because synthesis may name a flop after
# a nearby net
def rtl_source(cell):
    for entry in cell.attrs:
        if entry.first == "src":
            return str(entry.second).split("|")[0]
    return ""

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
                         "to_port": user.port, "to_src": rtl_source(user.cell),
                         "from_clock": source_clock,
                         "to_clock": target_clock, "route_ns": round(delay, 3),
                         "path_ns": round(time + delay, 3), "through_logic": through_logic})

# Walk a clock back through its buffers to the cell that makes it
CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}

def clock_source(net):
    cell = net.driver.cell if net is not None else None
    while cell is not None and cell.type in CLOCK_BUFFERS:
        upstream = None
        for entry in cell.ports:
            if entry.first == CLOCK_BUFFERS[cell.type]:
                upstream = entry.second.net
        if upstream is None or upstream.driver.cell is None:
            break
        cell = upstream.driver.cell
    return cell

def port_net(cell, port_name):
    for entry in cell.ports:
        if entry.first == port_name:
            return entry.second.net
    return None

def sink_delay(net, cell_name, port_name):
    for user in net.users:
        if user.cell.name == cell_name and user.port == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return None

# Record each gearing cell's clocks and the routed delays of its fabric transfers
gearing = []
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC":
        continue
    mode = ""
    for entry in cell.params:
        if entry.first == "MODE":
            mode = str(entry.second)
    if mode not in ("IDDRXN", "ODDRXN"):
        continue
    eclk = clock_source(port_net(cell, "ECLK"))
    sclk_net = port_net(cell, "CLK")
    divider = clock_source(sclk_net)
    divider_eclk = clock_source(port_net(divider, "CLKI")) if divider is not None else None
    entry_out = {"cell": name, "mode": mode, "sclk": sclk_net.name if sclk_net else None,
                 "sclk_delay": sink_delay(sclk_net, name, "CLK") if sclk_net else None,
                 "eclk_source": eclk.name if eclk else None,
                 "divider": divider.name if divider else None,
                 "divider_type": divider.type if divider else None,
                 "divider_eclk_source": divider_eclk.name if divider_eclk else None,
                 "transfers": []}

    # Pair each data pin with the fabric cell at its other end
    for entry in cell.ports:
        port_name, port = entry.first, entry.second
        if port.net is None or not port_name.startswith(("TXDATA", "RXDATA")):
            continue
        ends = []
        if port.type == PortType.PORT_IN:
            ends.append((port.net.driver.cell, port.net.driver.port, sink_delay(port.net, name, port_name)))
        else:
            for user in port.net.users:
                ends.append((user.cell, user.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(port.net, user))))
        for fabric, fabric_port, route in ends:
            fabric_clock = port_net(fabric, "CLK") if fabric.type == "TRELLIS_FF" else None
            entry_out["transfers"].append({
                "port": port_name, "net": port.net.name, "fabric": fabric.name,
                "fabric_type": fabric.type, "fabric_port": fabric_port, "route_ns": route,
                "fabric_clock": fabric_clock.name if fabric_clock else None,
                "fabric_clock_delay": sink_delay(fabric_clock, fabric.name, "CLK") if fabric_clock else None})
    gearing.append(entry_out)

with open(os.path.join(out, "gearing.json"), "w") as handle:
    json.dump(gearing, handle, indent=0)

with open(os.path.join(out, "placement.json"), "w") as handle:
    width = 1 + max(entry[2] for entry in placement)
    height = 1 + max(entry[3] for entry in placement)
    json.dump({"width": width, "height": height, "cells": placement}, handle)
with open(os.path.join(out, "crossings.json"), "w") as handle:
    json.dump(arcs, handle, indent=0)
print(f"post_route: {len(placement)} placed cells, {len(arcs)} clock-crossing arcs, "
      f"{len(gearing)} gearing cells written to {out}")
