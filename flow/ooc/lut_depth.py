#!/usr/bin/env python3
# LUT levels into groups of flops
"""Count the LUT4 levels on the deepest path into chosen flops of a netlist.

Usage: flow/ooc/lut_depth.py <netlist.json> <top> <flops>@<start> ...

<flops> is a regular expression on flop cell names. <start> is "reg" for any
flop or block RAM, "cell:<regex>" for flops or RAMs whose names match, or
"port:<regex>" for input ports. Carry cells count as no level, because a
carry chain is far faster than a LUT.
"""
import functools
import json
import re
import sys

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    path, top = sys.argv[1], sys.argv[2]
    print(f"lut_depth: reading {path}")
    module = json.load(open(path))["modules"][top]
    cells = module["cells"]

    # Index drivers and input ports by bit
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    port_of = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_of[bit] = name

    sys.setrecursionlimit(1_000_000)

    @functools.lru_cache(maxsize=None)
    def depth(bit, start):
        if isinstance(bit, str):
            return None
        if bit in port_of:
            matched = start.startswith("port:") and re.fullmatch(start[5:], port_of[bit])
            return 0 if matched else None
        if bit not in driver:
            return None
        name = driver[bit]
        cell = cells[name]
        if cell["type"] in SEQUENTIAL:
            if start == "reg" or (start.startswith("cell:") and re.search(start[5:], name)):
                return 0
            return None
        inputs = [depth(b, start)
                  for port, bits in cell["connections"].items()
                  if cell["port_directions"].get(port) == "input"
                  for b in bits]
        inputs = [d for d in inputs if d is not None]
        if not inputs:
            return None
        return max(inputs) + (0 if cell["type"] == "CCU2C" else 1)

    # Report the deepest flop of each group
    failed = False
    for spec in sys.argv[3:]:
        flops, _, start = spec.partition("@")
        worst = None
        for name, cell in cells.items():
            if cell["type"] == "TRELLIS_FF" and re.search(flops, name):
                levels = depth(cell["connections"]["DI"][0], start or "reg")
                if levels is not None and (worst is None or levels > worst[0]):
                    worst = (levels, name)
        if worst is None:
            print(f"lut_depth: {spec}: no path found")
            failed = True
        else:
            print(f"lut_depth: {spec}: {worst[0]} levels into {worst[1]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
