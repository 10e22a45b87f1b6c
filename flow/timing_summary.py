#!/usr/bin/env python3
# Summarize a place-and-route run: clocks, utilization, critical paths
import json
import os
import re
import sys

run = sys.argv[1]
report_path = os.path.join(run, "report.json")
log_path = os.path.join(run, "nextpnr.log")
if not os.path.isfile(report_path):
    print(f"timing: FAIL, no report at {report_path}")
    if os.path.isfile(log_path):
        print("".join(open(log_path).readlines()[-15:]))
    sys.exit(1)
report = json.load(open(report_path))

# Clock frequencies against their constraints
failures = 0
print(f"{'clock':48s} {'target MHz':>10s} {'achieved MHz':>12s}  result")
for clock, figures in sorted(report.get("fmax", {}).items()):
    ok = figures["achieved"] >= figures["constraint"]
    failures += 0 if ok else 1
    print(f"{clock:48s} {figures['constraint']:10.2f} {figures['achieved']:12.2f}  {'met' if ok else 'MISSED'}")

# Hold and slack lines from the log
if os.path.isfile(log_path):
    log = open(log_path).read()
    for line in log.splitlines():
        if re.search(r"hold|Max frequency|Program finished|ERROR", line, re.IGNORECASE):
            if "Max frequency" in line or "ERROR" in line or "hold" in line.lower():
                print("log:", line.strip())

# Utilization of the main resources
print()
for resource in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                 "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IDDRX2F", "ODDRX2F", "TRELLIS_IO", "DCCA"):
    figures = report.get("utilization", {}).get(resource)
    if figures:
        print(f"{resource:14s} {figures['used']:7d} / {figures['available']:7d}"
              f"  ({100.0 * figures['used'] / max(1, figures['available']):5.1f} %)")

# Worst path per clock, first and last steps
print()
for path in report.get("critical_paths", []):
    steps = path["path"]
    total = sum(step["delay"] for step in steps)
    print(f"path {path['from']} -> {path['to']}: {total:.2f} ns in {len(steps)} steps")
    for step in steps[:2] + steps[-3:]:
        where = step["from"]["cell"]
        print(f"    {step['type']:10s} {step['delay']:6.3f} ns  {where}")
print(f"timing: {failures} clock(s) missed")
sys.exit(1 if failures else 0)
