#!/usr/bin/env python3
# Draw planted faults
import argparse
import fnmatch
import hashlib
import random
import re
import shutil
import sys
from pathlib import Path

import operators
import table

ROOT = table.ROOT

# Unit suite of each RTL file, first match wins
SUITES = [
    ("rtl/common/olt_pkg.sv", None),
    ("rtl/top/olt_top.sv", None),
    ("rtl/top/port_slice.sv", None),
    ("rtl/common/sdp_ram.sv", "grant"),
    ("rtl/common/tdp_ram.sv", "enq"),
    ("rtl/common/*.sv", "common"),
    ("rtl/link/*.sv", "link"),
    ("rtl/alloc/enqueue*.sv", "enq"),
    ("rtl/alloc/desc_store*.sv", "enq"),
    ("rtl/alloc/free_list*.sv", "enq"),
    ("rtl/alloc/flush*.sv", "enq"),
    ("rtl/alloc/scrub*.sv", "scrub"),
    ("rtl/alloc/grant*.sv", "grant"),
    ("rtl/alloc/scheduler*.sv", "grant"),
    ("rtl/alloc/chase*.sv", "grant"),
    ("rtl/alloc/calendar*.sv", "grant"),
    ("rtl/alloc/profile_table*.sv", "grant"),
    ("rtl/alloc/packer*.sv", "pack"),
    ("rtl/alloc/record_merge*.sv", "pack"),
    ("rtl/alloc/chan_time*.sv", "pack"),
    ("rtl/alloc/llid_stats*.sv", "pack"),
    ("rtl/ctrl/*.sv", "ctrl"),
    ("rtl/top/*.sv", "top"),
]
CONSTRAINT_CHECK = "python3 flow/check_constraints.py"
PACKAGE = "rtl/common/olt_pkg.sv"

DECLARATION = re.compile(
    r"^(module|endmodule|input|output|inout|logic|wire|reg|bit|byte|int|integer|longint|shortint|"
    r"genvar|localparam|parameter|typedef|import|package|endpackage|function|endfunction|task|"
    r"endtask|struct|enum|generate|endgenerate|`)\b")
TYPED_DECLARATION = re.compile(r"^\w+(::\w+)?\s+(\[[^\]]*\]\s*)*\w+\s*(\[[^\]]*\]\s*)*(,\s*\w+\s*(\[[^\]]*\]\s*)*)*;$")


def suite_of(path):
    for pattern, unit in SUITES:
        if fnmatch.fnmatch(path, pattern):
            return unit
    return None


# Keep only design lines: no comments, declarations or verification-only code
def rtl_lines(text):
    lines = text.splitlines()
    eligible = []
    in_block = False
    skip_depth = 0
    for index, line in enumerate(lines):
        code = line
        if in_block:
            if "*/" not in code:
                continue
            code = code.split("*/", 1)[1]
            in_block = False
        code = re.sub(r"/\*.*?\*/", " ", code)
        if "/*" in code:
            code = code.split("/*", 1)[0]
            in_block = True
        code = operators.split_comment(code, ".sv")[0].strip()
        if re.match(r"`ifndef\s+SYNTHESIS\b", code) or skip_depth:
            if re.match(r"`if(n?def)\b", code):
                skip_depth += 1
            elif re.match(r"`endif\b", code):
                skip_depth -= 1
            continue
        if not code or DECLARATION.match(code) or TYPED_DECLARATION.match(code):
            continue
        if "#(" in code or re.match(r"(initial|final)\b", code):
            continue
        eligible.append(index)
    return lines, eligible


def constraint_lines(text):
    lines = text.splitlines()
    eligible = []
    for index, line in enumerate(lines):
        code = line.strip()
        if not code or code.startswith(("#", "//")):
            continue
        eligible.append(index)
    return lines, eligible


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--kind", choices=("rtl", "constraint"))
    parser.add_argument("--table", type=Path, default=table.TABLE)
    parser.add_argument("--units", help="comma-separated unit suites to draw RTL lines from "
                                        "(default: every unit with tb/unit/<unit>/run.sh)")
    parser.add_argument("--top", metavar="COMMAND",
                        help="draw only from RTL files that no unit suite covers, checked by this "
                             "top-level testbench command")
    parser.add_argument("--files", metavar="GLOBS",
                        help="comma-separated globs of the files to draw from")
    parser.add_argument("--lines-matching", metavar="REGEX",
                        help="draw only lines whose text contains a match of this regular expression")
    parser.add_argument("--check", metavar="COMMAND",
                        help="judge the drawn rows by this command instead of their unit suite, "
                             "which allows any RTL file but the package")
    args = parser.parse_args()

    rows = table.read_rows(args.table)
    taken = {(row["file"], row["line"]) for row in rows}
    files = table.source_files()
    units = set(args.units.split(",")) if args.units else None
    globs = args.files.split(",") if args.files else None
    matching = re.compile(args.lines_matching) if args.lines_matching else None

    # Collect the candidate lines
    candidates = []
    for path in files:
        kind = None
        if globs and not any(fnmatch.fnmatch(path, pattern) for pattern in globs):
            continue
        rtl = path.startswith("rtl/") and path.endswith(".sv") and path != PACKAGE
        if args.check:
            if rtl:
                kind, check = "rtl", args.check
        elif args.top:
            if rtl and suite_of(path) is None:
                kind, check = "rtl", args.top
        elif rtl and args.kind != "constraint":
            unit = suite_of(path)
            suite = f"tb/unit/{unit}/run.sh"
            if unit is None or not (ROOT / suite).is_file() or (units and unit not in units):
                continue
            if not re.search(rf"\b{re.escape(Path(path).stem)}\b", (ROOT / suite).read_text()):
                print(f"draw: {path} skipped, {suite} does not name it")
                continue
            kind, check = "rtl", suite
        elif path == "flow/olt_top.lpf" or re.fullmatch(r"flow/[^/]+\.sh", path):
            kind, check = "constraint", CONSTRAINT_CHECK
        if kind is None or (args.kind and kind != args.kind):
            continue
        source = (ROOT / path).read_text()
        lines, eligible = rtl_lines(source) if kind == "rtl" else constraint_lines(source)
        seen = {}
        for index in eligible:
            text = lines[index].strip()
            seen[text] = seen.get(text, 0) + 1
            if (path, text) in taken or (matching and not matching.search(text)):
                continue
            if any(operator.mutations(text, lines) for operator in operators.for_file(path)):
                key = hashlib.sha256(f"{args.seed}\0{path}\0{text}\0{seen[text]}".encode()).hexdigest()
                candidates.append((key, path, index, check))
    print(f"draw: {len(candidates)} candidate lines in {len({candidate[1] for candidate in candidates})} files")
    if len(candidates) < args.count:
        sys.exit(f"draw: FAIL, only {len(candidates)} candidate lines for {args.count} faults")

    # Build a scratch tree to prove each mutation still elaborates
    scratch = ROOT / "build/faults/draw/src"
    shutil.rmtree(scratch.parent, ignore_errors=True)
    for path in files:
        (scratch / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, scratch / path)

    # Rank lines by a hash of seed and text, so that edits elsewhere leave a draw unchanged
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"F\d+", row["id"])]
    next_number = max(numbers, default=0) + 1
    drawn = []
    for key, path, index, check in sorted(candidates):
        if len(drawn) == args.count:
            break
        text = (ROOT / path).read_text()
        lines = text.splitlines()
        original = lines[index].strip()
        generator = random.Random(key)
        choices = []
        for operator in operators.for_file(path):
            mutations = operator.mutations(original, lines)
            if mutations:
                choices.append((operator, mutations))
        operator, mutations = generator.choice(choices)
        mutated = generator.choice(mutations)

        if path.endswith(".sv"):
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            (scratch / path).write_text("\n".join(lines[:index] + [indent + mutated] + lines[index + 1:]) + "\n")
            built, errors = table.elaborates(scratch, path)
            (scratch / path).write_text(text)
            if not built:
                print(f"draw: {path}:{index + 1} {operator.name} does not elaborate, line skipped")
                continue

        before, after = table.context(lines, index)
        note = f"drawn with seed {args.seed}"
        if globs:
            note += f" from {args.files}"
        if matching:
            note += f", lines matching '{args.lines_matching}'"
        if path.endswith(".sh"):
            note += ", flow setting read by the flow rules of flow/check_constraints.py"
        row = {"id": f"F{next_number:03d}", "status": "active", "file": path, "line": original,
               "before": before, "after": after, "operator": operator.name, "mutated": mutated,
               "check": check, "note": note}
        next_number += 1
        drawn.append(row)
        print(f"draw: {row['id']} {path}:{index + 1} {operator.name}")
        print(f"      - {original}")
        print(f"      + {mutated}")

    if len(drawn) < args.count:
        sys.exit(f"draw: FAIL, drew {len(drawn)} of {args.count} faults")
    table.append_rows(drawn, args.table)
    print(f"draw: {len(drawn)} rows appended to {args.table}")


if __name__ == "__main__":
    try:
        main()
    except table.TableError as error:
        sys.exit(f"draw: FAIL, {error}")
