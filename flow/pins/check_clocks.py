# Clock path check after routing
import os
import re

lpf_path = os.environ.get("OLT_LPF", "flow/olt_top.lpf")
io = "u_io."
failures = []

SIDES = {
    "l": {"name": "left", "x": 0, "pll": io + "u_clocks.u_pll_left", "pll_bel": "EHXPLL_UL",
          "pll_wire": "G_JULCPLL0CLKOP"},
    "r": {"name": "right", "x": 126, "pll": io + "u_clocks.u_pll_right", "pll_bel": "EHXPLL_UR",
          "pll_wire": "G_JURCPLL0CLKOP"},
}


def report(good, message):
    print(f"check_clocks: {'ok  ' if good else 'FAIL'} {message}", flush=True)
    if not good:
        failures.append(message)


def wire_names(net):
    names = []
    for item in net.wires:
        names.append(str(item.first))
    return names


def cell_port(cell_name, port_name):
    if cell_name not in ctx.cells:
        report(False, f"cell {cell_name} is missing")
        return None, None
    cell = ctx.cells[cell_name]
    for name, port in cell.ports:
        if name == port_name:
            return cell, port.net
    report(False, f"cell {cell_name} has no port {port_name}")
    return cell, None


def bel_x(cell):
    return ctx.getBelLocation(cell.bel).x if cell.bel else None


# Check that every clock constraint names a net of the design
constrained = 0
with open(lpf_path) as handle:
    for line in handle:
        match = re.match(r'\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"', line)
        if match:
            constrained += 1
            report(match.group(2) in ctx.nets, f"{match.group(1).lower()} {match.group(2)} of the LPF exists")
report(constrained > 0, f"{constrained} clock constraints read from {lpf_path}")

# Check the reference paths into both PLLs
cell, net = cell_port(io + "u_clocks.u_pll_left", "CLKI")
if net is not None:
    pad_path = any(re.search(r"JREFCLK\d_[1-6]$", wire) for wire in wire_names(net))
    report(net.driver.cell is not None and net.driver.cell.name == "ref_clk$tr_io" and pad_path,
           "ref_clk pin reaches the upper-left PLL on its dedicated input")
cell, net = cell_port(io + "u_clocks.u_pll_right", "CLKI")
if net is not None:
    global_path = any(re.search(r"JREFCLK\d_0$", wire) for wire in wire_names(net))
    report(net.driver.cell is not None and net.driver.cell.type == "DCCA" and global_path,
           "ref_clk reaches the upper-right PLL through a DCCA and the primary clock network")

for side, plan in SIDES.items():
    # Check the PLL site and its path to the transmit edge clock
    pll = ctx.cells[plan["pll"]] if plan["pll"] in ctx.cells else None
    report(pll is not None and pll.bel is not None and str(pll.bel).endswith(plan["pll_bel"]),
           f"{plan['pll']} is placed on {plan['pll_bel']}")
    cell, net = cell_port(f"{io}u_link_{side}.u_tx_eclk", "ECLKI")
    if net is not None:
        report(bel_x(cell) == plan["x"] and net.driver.cell is not None
               and net.driver.cell.name == plan["pll"] and net.driver.port == "CLKOP"
               and plan["pll_wire"] in [wire.split("/")[-1] for wire in wire_names(net)],
               f"{plan['name']} PLL CLKOP reaches {cell.bel} over {plan['pll_wire']}")

    # Check the forwarded clock pin's path to the receive edge clock
    cell, net = cell_port(f"{io}u_link_{side}.u_rx_eclk", "ECLKI")
    if net is not None:
        report(bel_x(cell) == plan["x"] and net.driver.cell is not None
               and net.driver.cell.name == f"rx_fclk_{side}$tr_io"
               and any("G_JPCLKT" in wire for wire in wire_names(net)),
               f"rx_fclk_{side} reaches {cell.bel} over its PCLK wire")

    # Check that each divider takes its own edge clock, ECLK index equal to CLKDIV index
    for direction in ("tx", "rx"):
        cell, net = cell_port(f"{io}u_link_{side}.u_{direction}_div", "CLKI")
        if net is None:
            continue
        match = re.match(rf"{direction}_eclk_{side}\$eclk(\d)_(\d)$", net.name)
        bel = str(cell.bel)
        report(bel_x(cell) == plan["x"] and match is not None and bel.endswith(f"CLKDIV{match.group(2)}"),
               f"{cell.name} on {bel} divides {net.name}")

# Check every gearing cell runs on an edge clock of its own side
counts = {"l": 0, "r": 0}
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC":
        continue
    side = "l" if bel_x(cell) == 0 else "r"
    for port_name, port in cell.ports:
        if port_name == "ECLK" and port.net is not None:
            good = re.match(rf"(rx|tx)_eclk_{side}\$eclk\d_\d$", port.net.name) is not None
            if not good:
                report(False, f"{name} at {cell.bel} runs on {port.net.name}")
            counts[side] += 1
report(counts["l"] == 17 and counts["r"] == 17,
       f"gearing cells on their side's edge clocks: {counts['l']} left, {counts['r']} right (17 each)")

print(f"check_clocks: {len(failures)} failed", flush=True)
if failures:
    raise RuntimeError(f"{len(failures)} clock path checks failed")
