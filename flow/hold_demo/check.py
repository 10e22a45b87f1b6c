#!/usr/bin/env python3
# Check the hold demonstration log
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import hold_log  # noqa: E402

log_path, exit_status = sys.argv[1], int(sys.argv[2])
result_path = sys.argv[3] if len(sys.argv) > 3 else None
if not os.path.isfile(log_path):
    print(f"hold_demo: FAIL, no log at {log_path}")
    sys.exit(1)
result = hold_log.parse(open(log_path).read())

# Report what nextpnr found on each path
reported = {}
for name in ("late_launch_out", "late_capture_out"):
    hits = [v for v in result["violations"] if v["endpoint"] and v["endpoint"].startswith(name)]
    reported[name] = hits[0]["slack"] if hits else None
    state = f"reported, slack {hits[0]['slack']:.2f} ns" if hits else "not reported"
    print(f"hold_demo: path into {name}: {state}")

# Demand a violation, its count line and a failing exit
problems = list(result["errors"])
if result["count"] < 1:
    problems.append("no 'Hold/min time violations' line")
if exit_status == 0:
    problems.append("nextpnr exited 0 despite a hold violation")
if any(v["slack"] is not None and v["slack"] >= 0 for v in result["violations"]):
    problems.append("a reported violation has a positive slack")
for problem in problems:
    print(f"hold_demo: {problem}")
verdict = "FAIL" if problems else "PASS"
print(f"hold_demo: {verdict}, {result['count']} violation(s), nextpnr exit {exit_status}")

if result_path:
    with open(result_path, "w") as handle:
        handle.write(f"result {verdict}\n")
        handle.write(f"nextpnr {hold_log.nextpnr_version()}\n")
        handle.write(f"violations {result['count']}\n")
        for name, slack in reported.items():
            handle.write(f"{name} {'missed' if slack is None else f'{slack:.2f}'}\n")
sys.exit(1 if problems else 0)
