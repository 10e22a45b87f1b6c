#!/usr/bin/env python3
# Allocator and scheduler figures from a hierarchical yosys stat
import argparse
import re
import sys

SLICES = 4
COLUMNS = ["LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "CCU2C", "TRELLIS_DPR16X4"]
HEADINGS = ["LUT4", "FF", "EBR", "MULT", "CCU2C", "DPR16X4"]

# Parts of each unit, as instances below a slice. A part's figures exclude
# the parts listed below it, so every cell is counted once.
PARTS = [
    ("allocator", "enqueue logic", "enqueue", "u_enqueue"),
    ("allocator", "enqueue table", "enqueue_table", "u_enqueue.u_table"),
    ("allocator", "grant pipeline", "grant_pipe", "u_grant"),
    ("allocator", "chase", "chase", "u_grant.u_chase"),
    ("allocator", "dequeue table", "sdp_ram", "u_grant.u_dequeue_table"),
    ("allocator", "shadow table", "sdp_ram", "u_grant.u_shadow_table"),
    ("scheduler", "scheduler and weight table", "scheduler", "u_scheduler"),
    ("scheduler", "ring", "scheduler_queue", "u_scheduler.u_queue"),
]
UNITS = ["allocator", "scheduler"]

# Lines of a module's local count that carry no cell
COUNT_NAMES = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
               "memories", "memory bits", "processes"}

# Internal cells that the flow leaves for nextpnr
KEPT_INTERNAL = {"$_TBUF_"}


def fail(message):
    print(f"unit-budget: FAIL, {message}")
    sys.exit(1)


# Read the local cells and submodules of every module; any other line fails
def read_stat(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    tree = {}
    block = None
    part = 0
    mode = None
    declared = {}

    # Check the listed cells and submodules against their stated counts
    def close(name):
        if name is None or name not in modules:
            return
        for kind in ("cells", "submodules"):
            listed = sum(modules[name][kind].values())
            if listed != declared.get(kind, 0):
                fail(f"{path}: {name} lists {listed} {kind}, its count says {declared.get(kind, 0)}")

    for number, line in enumerate(lines, 1):
        text = line.strip()
        header = re.fullmatch(r"=== (.+) ===", text)
        if header:
            close(block)
            block = header.group(1).lstrip("\\")
            part = 0
            mode = None
            declared = {}
            if block in modules or block in tree:
                fail(f"{path}:{number}: module {block} listed twice")
            modules[block] = {"cells": {}, "submodules": {}}
            continue
        if block is None or not text or text == "|" or text == "3. Printing statistics.":
            continue
        if text.startswith("+-"):
            part += 1
            continue
        row = re.fullmatch(r"(\d+|-) +(\S+(?: \S+)*)", text)
        if row is None:
            fail(f"{path}:{number}: unparsed stat line: {text}")
        count, name = row.group(1), row.group(2).lstrip("\\")

        # Keep the local cell counts that the design hierarchy lists
        if block == "design hierarchy" and part == 1:
            if count == "-" or " " in name:
                fail(f"{path}:{number}: unparsed stat line: {text}")
            tree[name] = int(count)
            continue
        if name in COUNT_NAMES:
            if mode is not None:
                fail(f"{path}:{number}: {name} after the cells of {block}")
        elif name in ("cells", "submodules") and count != "-":
            mode = name
            declared[name] = int(count)
        elif mode is not None and count != "-" and " " not in name:
            listing = modules[block][mode]
            listing[name] = listing.get(name, 0) + int(count)
        else:
            fail(f"{path}:{number}: unparsed stat line: {text}")
    close(block)
    hierarchy = modules.pop("design hierarchy", None)
    if not modules:
        fail(f"{path}: no module statistics")
    return modules, tree, hierarchy


# Sum a module's cells with those of its submodules
def totals(modules, name, seen=()):
    if name in seen:
        fail(f"module {name} instantiates itself")
    if name not in modules:
        fail(f"module {name} is missing from the stat report")
    result = {}
    for cell, count in modules[name]["cells"].items():
        if cell.startswith("$") and cell not in KEPT_INTERNAL:
            fail(f"module {name} holds {count} unmapped {cell} cells")
        result[cell] = result.get(cell, 0) + count
    for child, count in modules[name]["submodules"].items():
        for key, value in totals(modules, child, seen + (name,)).items():
            result[key] = result.get(key, 0) + count * value
    return result


# Count how often each module is instantiated below the top
def instances(modules, name, counts):
    for child, count in modules[name]["submodules"].items():
        if child not in modules:
            fail(f"module {child}, instantiated in {name}, is missing from the stat report")
        counts[child] = counts.get(child, 0) + count
        for _ in range(count):
            instances(modules, child, counts)
    return counts


def subtract(left, right):
    return {key: left.get(key, 0) - right.get(key, 0) for key in set(left) | set(right)}


def add(left, right):
    return {key: left.get(key, 0) + right.get(key, 0) for key in set(left) | set(right)}


def row(label, figures):
    return f"| {label} | " + " | ".join(f"{figures.get(c, 0):,}" for c in COLUMNS) + " |"


parser = argparse.ArgumentParser()
parser.add_argument("stat", help="stat report of the hierarchical synthesis")
parser.add_argument("--flat", required=True, help="stat report of the flat synthesis")
parser.add_argument("--commit", required=True)
parser.add_argument("--options", required=True, help="synth_ecp5 options of both runs")
parser.add_argument("--yosys", required=True, help="yosys version")
parser.add_argument("--top", default="olt_top")
args = parser.parse_args()

modules, tree, hierarchy = read_stat(args.stat)
flat_modules, _, _ = read_stat(args.flat)
if list(flat_modules) != [args.top]:
    fail(f"{args.flat} should hold the flat {args.top} alone, not {', '.join(flat_modules)}")
design = totals(modules, args.top)
flat = totals(flat_modules, args.top)
placed = instances(modules, args.top, {})

# Check the sums against the design totals that yosys prints
if hierarchy is None:
    fail(f"{args.stat} has no design hierarchy section")
if set(tree) != set(modules):
    fail(f"the design hierarchy and the module list differ in {sorted(set(tree) ^ set(modules))[:4]}")
for cell in set(design) | set(hierarchy["cells"]):
    if design.get(cell, 0) != hierarchy["cells"].get(cell, 0):
        fail(f"{cell}: {design.get(cell, 0)} summed over the modules, "
             f"{hierarchy['cells'].get(cell, 0)} in the design hierarchy")

# Find every part of every slice, each instantiated exactly once
figures = {}
for slice_index in range(SLICES):
    base = f"{args.top}.g_port[{slice_index}].u_slice"
    for unit, part, module_type, path in PARTS:
        name = f"{module_type}${base}.{path}"
        if name not in modules:
            fail(f"slice {slice_index}: no module {name} for the {part}")
        if placed.get(name) != 1:
            fail(f"slice {slice_index}: {name} is instantiated {placed.get(name, 0)} times")
        figures[slice_index, part] = totals(modules, name)
    for unit, part, module_type, path in PARTS:
        for _, inner, inner_type, inner_path in PARTS:
            if inner_path.startswith(path + "."):
                figures[slice_index, part] = subtract(figures[slice_index, part],
                                                      totals(modules, f"{inner_type}${base}.{inner_path}"))
    for unit in UNITS:
        figures[slice_index, unit] = {}
        for part_unit, part, _, _ in PARTS:
            if part_unit == unit:
                figures[slice_index, unit] = add(figures[slice_index, unit], figures[slice_index, part])
        if any(value < 0 for value in figures[slice_index, unit].values()):
            fail(f"slice {slice_index}: negative count in the {unit}")
        stray = sorted(set(figures[slice_index, unit]) - set(COLUMNS))
        if stray:
            fail(f"slice {slice_index}: the {unit} holds {', '.join(stray)}, which no column counts")
    figures[slice_index, "both"] = add(figures[slice_index, "allocator"], figures[slice_index, "scheduler"])

    # Account for the rest of the slice, instance by instance
    slice_name = f"port_slice${base}"
    if slice_name not in modules:
        fail(f"slice {slice_index}: no module {slice_name}")
    rest = {"slice glue": {cell: count for cell, count in modules[slice_name]["cells"].items()}}
    counted = {f"{module_type}${base}.{path}" for _, _, module_type, path in PARTS if "." not in path}
    for child in modules[slice_name]["submodules"]:
        if child not in counted:
            rest[child.split(f"{base}.", 1)[-1]] = totals(modules, child)
    figures[slice_index, "rest"] = rest
    whole = figures[slice_index, "both"]
    for value in rest.values():
        whole = add(whole, value)
    figures[slice_index, "slice"] = totals(modules, slice_name)
    if {key: value for key, value in whole.items() if value} != figures[slice_index, "slice"]:
        fail(f"slice {slice_index}: the units and the rest of the slice do not add up to the slice")

print(f"# Allocator and scheduler resources of {args.commit}\n")
print(f"{args.yosys}, synth_ecp5 {args.options.strip()}. The parts come from a run with")
print("`read_slang --keep-hierarchy` and `-noflatten`, every instance mapped on its own.")
print("The flat row is the flow's own synthesis of the same commit.\n")
print("## Per slice\n")
print("| Slice | Unit | " + " | ".join(HEADINGS) + " |\n|---|---|" + "---:|" * len(COLUMNS))
for slice_index in range(SLICES):
    for unit, label in (("allocator", "allocator"), ("scheduler", "scheduler"), ("both", "both"),
                        ("slice", "whole slice")):
        print(row(f"{slice_index} | {label}", figures[slice_index, unit]))
print("\n## Parts\n")
print("| Slice | Part | " + " | ".join(HEADINGS) + " |\n|---|---|" + "---:|" * len(COLUMNS))
for slice_index in range(SLICES):
    for _, part, _, _ in PARTS:
        print(row(f"{slice_index} | {part}", figures[slice_index, part]))
print("\n## Rest of each slice\n")
print("| Slice | Instance | " + " | ".join(HEADINGS) + " |\n|---|---|" + "---:|" * len(COLUMNS))
for slice_index in range(SLICES):
    for name, value in sorted(figures[slice_index, "rest"].items()):
        print(row(f"{slice_index} | {name}", value))
print("\n## Four slices and the whole design\n")
print("| | " + " | ".join(HEADINGS) + " |\n|---|" + "---:|" * len(COLUMNS))
for unit in ("allocator", "scheduler", "both"):
    total = {}
    for slice_index in range(SLICES):
        total = add(total, figures[slice_index, unit])
    print(row(f"{unit}, four slices", total))
print(row("whole design, hierarchical", design))
print(row("whole design, flat", flat))
print(f"\nunit-budget: {len(modules)} modules, {len(PARTS)} parts in each of {SLICES} slices found")
