#!/usr/bin/env python3
# Crossing table cases
import json
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TABLE = "flow/crossings.tsv"
ARCS = Path(__file__).with_name("crossing_arcs.tsv")
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# Clock nets as nextpnr names them after promoting them to globals
CLOCK_NETS = {"qspi_sck": "$glbnet$qspi_sck$TRELLIS_IO_IN"}


def clock_net(name):
    return CLOCK_NETS.get(name, "$glbnet$" + name)


# Read the crafted arcs by case
cases = defaultdict(list)
for line in ARCS.read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split("\t")
    case, source, source_clock, target, target_clock, route_ns, path_ns, logic = fields[:8]
    cell, port = target.rsplit(".", 1)
    cases[case].append({"net": source, "from": source, "to": cell, "to_port": port,
                        "to_src": fields[8] if len(fields) > 8 else "",
                        "from_clock": clock_net(source_clock), "to_clock": clock_net(target_clock),
                        "route_ns": float(route_ns), "path_ns": float(path_ns),
                        "through_logic": logic == "yes"})
legal = cases.pop("legal")
renamed = cases.pop("legal renamed")

passed = 0
failed = 0


def run_check(name, arcs):
    stem = name.replace(" ", "_").replace("'", "")
    (out / f"{stem}.json").write_text(json.dumps(arcs, indent=0))
    result = subprocess.run([sys.executable, "flow/cdc_check.py", TABLE, str(out / f"{stem}.json")],
                            capture_output=True, text=True)
    (out / f"{stem}.txt").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    return result.returncode, lines, (lines[-1] if lines else result.stderr.strip())


def report(name, ok, detail):
    global passed, failed
    passed += ok
    failed += not ok
    print(f"crossings: {name} {'PASS' if ok else 'FAIL'}, {detail}", flush=True)


# Pass the legal set alone
status, lines, summary = run_check("legal", legal)
report("legal set", status == 0 and summary == f"cdc: {len(legal)} arcs, {len(legal)} crossings, 0 failure(s)",
       f"exit {status}, {summary}")

# Take a renamed flop by the RTL line that made it
status, lines, summary = run_check("legal renamed", legal + renamed)
report("renamed answer flop matched by its RTL line",
       status == 0 and summary == f"cdc: {len(legal) + len(renamed)} arcs, {len(legal)} crossings, 0 failure(s)",
       f"exit {status}, {summary}")

# Refuse each illegal arc as unlisted
for name, extra in cases.items():
    status, lines, summary = run_check(name, legal + extra)
    unlisted = [line for line in lines if line.startswith("cdc: FAIL unlisted crossing")]
    named = len(unlisted) == 1 and f"-> {extra[0]['to']} ({extra[0]['to_clock']})" in unlisted[0]
    report(name, status != 0 and named and summary.endswith(" 1 failure(s)"),
           f"exit {status}, {len(unlisted)} unlisted, {summary}")

print(f"crossings: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
