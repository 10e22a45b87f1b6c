#!/usr/bin/env python3
# Top-level CI scenarios on the synthesized netlist
import argparse
import os
import re
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
parser = argparse.ArgumentParser()
parser.add_argument("--judge", action="store_true",
                    help="judge the summary and logs of the last run again, without building or running")
args = parser.parse_args()
out = os.environ.get("NETLIST_OUT", "build/netlist")
summary_path = os.path.join(out, "tb", "summary.txt")
table_path = os.path.join(out, "runs.md")
REQUIRED = ["sim", "sent", "delivered", "dropped", "max latency", "min margin", "relock",
            "model errors", "bench errors"]


def fail(message):
    print(f"netlist-runs: FAIL, {message}", flush=True)
    sys.exit(1)


def read_list(path, columns):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in columns:
            fail(f"{path}:{number}: expected {' or '.join(map(str, columns))} fields, got {len(fields)}")
        rows[fields[0]] = fields[1:]
    return rows


# Take the CI set and the netlist's exceptions
listing = subprocess.run(["tb/top/run.sh", "--list"], capture_output=True, text=True)
scenarios = listing.stdout.split()
if listing.returncode != 0 or not scenarios:
    fail("tb/top/run.sh --list gave no CI set")
exceptions = read_list("tb/netlist/exceptions.tsv", (3, 4))
known_misses = read_list("tb/top/known_misses.tsv", (2,))
for name, fields in exceptions.items():
    if name not in scenarios:
        fail(f"exception {name} is not a CI scenario; take it off tb/netlist/exceptions.tsv")
    if fields[0] == "skip" and len(fields) == 2:
        continue
    if fields[0] == "fails" and len(fields) == 3 and fields[2]:
        continue
    fail(f"exception {name}: a skip takes a reason, a failing scenario a reason and a pattern")
run = [name for name in scenarios if exceptions.get(name, ["run"])[0] != "skip"]
skipped = [name for name in scenarios if name not in run]
print(f"netlist-runs: {len(run)} of {len(scenarios)} CI scenarios on the netlist, "
      f"{len(skipped)} left out: {', '.join(skipped)}", flush=True)

# Build the bench on the netlist and run them; each is judged below
if not args.judge:
    if os.path.exists(summary_path):
        os.remove(summary_path)
    subprocess.run(["tb/netlist/smoke.sh"] + run)
try:
    summary_lines = open(summary_path).read().splitlines()
except OSError:
    fail(f"no {summary_path}, so the bench did not build or run")


# Split a summary line into its verdict and figures
def parse(line):
    match = re.fullmatch(r"(\S+) (PASS|FAIL) (.*)", line)
    if match is None:
        return None, None, {}
    figures = {}
    for part in match.group(3).split(", "):
        field = re.fullmatch(r"([a-z ]+?) (-?[\d.]+(?:/[\d.]+)*)(?: [a-z]+)?", part)
        if field:
            figures[field.group(1)] = field.group(2)
    return match.group(1), match.group(2), figures


results = {}
for line in summary_lines:
    name, verdict, figures = parse(line)
    if name is None:
        name = line.split(" ", 1)[0]
        verdict = "FAIL"
    results[name] = (verdict, figures, line)


# Errors in a log that its exception does not allow
def stray_errors(name, pattern):
    log = os.path.join(out, "tb", "logs", f"{name}.log")
    try:
        errors = [line for line in open(log) if line.startswith("TB ERROR")]
    except OSError:
        return None, [f"no log {log}"]
    return len(errors), [line.strip() for line in errors if not re.search(pattern, line)]


rows = []
failures = 0
for name in scenarios:
    if name in skipped:
        rows.append([name, "left out", exceptions[name][1]] + [""] * 8)
        continue
    if name not in results:
        failures += 1
        rows.append([name, "FAIL", "no summary line"] + [""] * 8)
        print(f"netlist-runs: {name} FAILED, no summary line", flush=True)
        continue
    verdict, figures, line = results[name]
    missing = [key for key in REQUIRED if key not in figures]
    note = ""
    if missing:
        verdict, note = "FAIL", f"summary without {', '.join(missing)}: {line}"
    elif name in exceptions:
        count, stray = stray_errors(name, exceptions[name][2])
        if verdict == "PASS":
            verdict, note = "FAIL", "passed, so take it off tb/netlist/exceptions.tsv"
        elif figures["model errors"] != "0" or stray or not count:
            verdict = "FAIL"
            note = f"model errors {figures['model errors']}, bench errors outside its exception {len(stray)}"
            for text in stray[:6]:
                print(f"    {text}", flush=True)
        else:
            verdict, note = "expected fail", f"{count} bench errors, all allowed: {exceptions[name][1]}"
    elif verdict == "FAIL" and name in known_misses:
        verdict, note = "known miss", known_misses[name][0]
    elif verdict == "FAIL":
        note = ", ".join(f"{key} {figures[key]}" for key in ("model errors", "bench errors"))
    if verdict == "FAIL":
        failures += 1
    wall = re.search(r"wall (\d+) s", line)
    rows.append([name, verdict, note] + [figures.get(key, "") for key in REQUIRED[:7]]
                + [wall.group(1) if wall else ""])
    print(f"netlist-runs: {name} {verdict}{': ' + note if note else ''}", flush=True)

# Write the table
heading = ["Scenario", "Result", "Note", "Sim (us)", "Sent", "Delivered", "Dropped",
           "Max latency (ns)", "Min margin (quanta)", "Relock (us)", "Wall (s)"]
with open(table_path, "w") as table:
    table.write("| " + " | ".join(heading) + " |\n")
    table.write("|---|---|---|" + "---:|" * (len(heading) - 3) + "\n")
    for row in rows:
        table.write("| " + " | ".join(row) + " |\n")
print(open(table_path).read(), end="")
passed = sum(1 for row in rows if row[1] == "PASS")
print(f"netlist-runs: {passed} passed, {failures} failed, {len(skipped)} left out, "
      f"table in {table_path}", flush=True)
sys.exit(1 if failures else 0)
