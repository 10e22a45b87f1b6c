#!/usr/bin/env python3
"""Carry trim of a synthesized ECP5 netlist

nextpnr-ecp5 ends every carry chain whose last COUT has a net with a
feed-out CCU2C, even when nothing reads that net, and starts every chain
whose first CIN has a net, constants included, with a feed-in CCU2C.
Synthesis leaves a fresh net on every unused COUT and ties the CIN of the
chains of flow/ecp5_alu.v to zero, although their first half never reads
it. Leaving such pins unconnected saves two logic sites a pin and changes
no function.
"""
import json
import sys


def first_half_blocks_carry(cell, readers):
    """True for a chain start whose first LUT4 is zero on every reachable input and whose S0 is unread"""
    connections = cell["connections"]
    if connections.get("CIN", ["x"])[0] not in ("0", "1"):
        return False
    s0 = connections["S0"][0]
    if isinstance(s0, int) and readers.get(s0, 0) > 0:
        return False
    init = int(cell["parameters"]["INIT0"], 2)

    # Try every address that the tied inputs allow
    fixed = {}
    for index, pin in enumerate(("A0", "B0", "C0", "D0")):
        bit = connections[pin][0]
        if bit == "x" or bit == "z":
            return False
        if bit in ("0", "1"):
            fixed[index] = int(bit)
    for address in range(16):
        if all((address >> index) & 1 == value for index, value in fixed.items()):
            if (init >> address) & 1:
                return False
    return True


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: carry_trim.py NETLIST.json TOP")
    path, top = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        netlist = json.load(handle)
    if top not in netlist.get("modules", {}):
        sys.exit(f"carry_trim: FAILED, module {top} not in {path}")
    module = netlist["modules"][top]
    cells = module["cells"]

    # Count the readers of every net
    readers = {}
    for cell in cells.values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"carry_trim: FAILED, a {cell['type']} cell has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    readers[bit] = readers.get(bit, 0) + 1
    for port in module["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit] = readers.get(bit, 0) + 1

    # Disconnect carry-outs that nothing reads
    carries = 0
    trimmed = 0
    for cell in cells.values():
        if cell["type"] != "CCU2C":
            continue
        carries += 1
        cout = cell["connections"].get("COUT")
        if cout is None or len(cout) != 1:
            sys.exit("carry_trim: FAILED, a CCU2C has no single-bit COUT")
        if isinstance(cout[0], int) and readers.get(cout[0], 0) == 0:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1

    # Disconnect carry-ins that the first half cannot pass on
    starts = 0
    for cell in cells.values():
        if cell["type"] == "CCU2C" and first_half_blocks_carry(cell, readers):
            cell["connections"]["CIN"] = ["x"]
            starts += 1

    with open(path, "w") as handle:
        json.dump(netlist, handle)
    print(f"carry_trim: {trimmed} of {carries} CCU2C carry-outs and {starts} carry-ins left unconnected")


if __name__ == "__main__":
    main()
