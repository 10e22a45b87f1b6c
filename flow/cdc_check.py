#!/usr/bin/env python3
# Check every routed clock crossing against the crossing table
import csv
import json
import re
import sys
from collections import defaultdict

table_path, arcs_path = sys.argv[1], sys.argv[2]
CLOCK_TO_Q_SPREAD_NS = 0.1

rows = []
with open(table_path) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"cdc: FAIL, unparsed table line: {line.strip()}")
        name, source, target, cell, kind, bound = fields
        if kind not in ("gray", "level", "held", "reset"):
            sys.exit(f"cdc: FAIL, unknown kind {kind} in row {name}")
        rows.append({"name": name, "source": re.compile(source), "target": re.compile(target),
                     "cell": re.compile(cell), "kind": kind, "bound": float(bound)})

arcs = json.load(open(arcs_path))
if not arcs:
    sys.exit("cdc: FAIL, the routed design reports no clock-crossing arcs")

# Match rows on the target cell and pin
for arc in arcs:
    arc.setdefault("path_ns", arc["route_ns"] + 0.4)
    arc.setdefault("through_logic", False)
    arc["target"] = f"{arc['to']}.{arc.get('to_port', '')}"
    arc["target_source"] = f"{arc.get('to_src', '')}.{arc.get('to_port', '')}"

# Tell synchronizer flops from flops that yosys named after a nearby net
def plain_flop(cell):
    stem = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return not re.search(r"TRELLIS|LUT4|CCU2", stem)

# Assign each arc to the first matching row
groups = defaultdict(list)
unlisted = []
for arc in arcs:
    for row in rows:
        if row["kind"] in ("gray", "level") and not plain_flop(arc["to"]):
            continue
        if (row["source"].search(arc["from_clock"]) and row["target"].search(arc["to_clock"])
                and (row["cell"].search(arc["target"]) or row["cell"].search(arc["target_source"]))):
            groups[row["name"]].append(arc)
            break
    else:
        unlisted.append(arc)

failures = 0
for arc in unlisted:
    failures += 1
    print(f"cdc: FAIL unlisted crossing {arc['from']} ({arc['from_clock']}) -> "
          f"{arc['to']} ({arc['to_clock']}), {arc['route_ns']} ns")

# Bound each listed crossing
for row in rows:
    members = groups.get(row["name"], [])
    if not members:
        failures += 1
        print(f"cdc: FAIL {row['name']}: listed but not found in the routed design")
        continue
    delays = [arc["path_ns"] for arc in members]
    if row["kind"] in ("gray", "level"):
        for arc in members:
            if arc["through_logic"]:
                failures += 1
                print(f"cdc: FAIL {row['name']}: logic between {arc['from']} and synchronizer {arc['to']}")
    if row["kind"] == "gray":
        # Skew counts within one bus: one instance, all its bits
        buses = defaultdict(list)
        for arc in members:
            key = re.sub(r"_\d+$", "", arc["to"])
            key = re.sub(r"\[\d+\]\.sync_gray", ".sync_gray", key)
            buses[key].append(arc["path_ns"])
        figure = max(max(bus) - min(bus) for bus in buses.values()) + CLOCK_TO_Q_SPREAD_NS
        label = "skew"
    else:
        figure = max(delays)
        label = "max"
    ok = figure <= row["bound"]
    failures += 0 if ok else 1
    print(f"cdc: {'ok  ' if ok else 'FAIL'} {row['name']:28s} {len(members):4d} arcs  "
          f"{label} {figure:6.3f} ns  bound {row['bound']:.3f} ns")

print(f"cdc: {len(arcs)} arcs, {len(rows)} crossings, {failures} failure(s)")
sys.exit(1 if failures else 0)
