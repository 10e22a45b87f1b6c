#!/usr/bin/env python3
# Run the planted faults
import argparse
import difflib
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import draw
import operators
import table

ROOT = table.ROOT
THRESHOLD = 0.75
LINE_THRESHOLD = 0.75
MARGIN = 0.1
print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(f"faults: {message}", flush=True)


class NotApplied(Exception):
    pass


def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second, autojunk=False).ratio()


def copy_tree(files, destination, source=ROOT):
    shutil.rmtree(destination, ignore_errors=True)
    for path in files:
        (destination / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source / path, destination / path)


# Find the row's line: same file and text, then the text anywhere, then the closest rewrite
def locate(row, tree, files):
    cache = {}

    def lines_of(path):
        if path not in cache:
            cache[path] = (tree / path).read_text().splitlines()
        return cache[path]

    def context_score(path, index):
        before, after = table.context(lines_of(path), index)
        return similarity(row["before"] + "\n" + row["after"], before + "\n" + after)

    target = row["line"]
    suffix = Path(row["file"]).suffix
    folder = row["file"].split("/")[0]
    others = [path for path in files if Path(path).suffix == suffix and path.split("/")[0] == folder
              and path != row["file"]]
    order = ([row["file"]] if row["file"] in files else []) + others

    if row["file"] in files:
        hits = [index for index, text in enumerate(lines_of(row["file"])) if text.strip() == target]
        if hits:
            return row["file"], max(hits, key=lambda index: context_score(row["file"], index)), "same line"

    hits = [(path, index) for path in others for index, text in enumerate(lines_of(path)) if text.strip() == target]
    if hits:
        path, index = max(hits, key=lambda hit: context_score(*hit))
        if context_score(path, index) >= 0.5:
            return path, index, "moved"

    # Take a close match, or a line that alone resembles the old one when its neighbours changed
    scored = []
    for path in order:
        for index, text in enumerate(lines_of(path)):
            text = text.strip()
            matcher = difflib.SequenceMatcher(None, target, text, autojunk=False)
            if not text or matcher.quick_ratio() < 0.5:
                continue
            line_score = matcher.ratio()
            if line_score < 0.5:
                continue
            scored.append((0.6 * line_score + 0.4 * context_score(path, index), line_score, path, index))
    scored.sort(reverse=True)
    best = scored[0] if scored else None
    runner_up = scored[1][0] if len(scored) > 1 else 0.0
    if best and (best[0] >= THRESHOLD or (best[1] >= LINE_THRESHOLD and best[0] - runner_up >= MARGIN)):
        return best[2], best[3], f"rewritten, match {best[0]:.2f}"
    detail = f", best match {best[0]:.2f} at {best[2]}:{best[3] + 1}" if best else ""
    raise NotApplied(f"line not found in any tracked file{detail}; retire the row if its logic was deleted")


# Split a one-line edit into the text before it, the old and new text, and the text after it
def edit_site(original, mutated):
    start = 0
    while start < min(len(original), len(mutated)) and original[start] == mutated[start]:
        start += 1
    end = 0
    while end < min(len(original), len(mutated)) - start and original[-1 - end] == mutated[-1 - end]:
        end += 1
    return (original[:start], original[start:len(original) - end], mutated[start:len(mutated) - end],
            original[len(original) - end:])


# Apply the row's operator to the located line, following a rewrite
def mutate(row, lines, index):
    operator = operators.BY_NAME.get(row["operator"])
    if operator is None:
        raise NotApplied(f"operator {row['operator']} is not in operators.py")
    current = lines[index].strip()
    candidates = operator.mutations(current, lines)
    if current == row["line"]:
        if row["mutated"] not in candidates:
            raise NotApplied(f"{operator.name} no longer produces the stored mutation")
        return row["mutated"]
    if not candidates:
        raise NotApplied(f"{operator.name} does not apply to the rewritten line '{current}'")
    before, *wanted, after = edit_site(row["line"], row["mutated"])

    # Prefer the same edit, then the site whose neighbouring text matches best
    def closeness(candidate):
        prefix, _, _, suffix = edit_site(current, candidate)
        return similarity(before[-20:], prefix[-20:]) + similarity(after[:20], suffix[:20])

    def core(part):
        return re.sub(r"\s+", "", part).strip("|&")

    wanted = [core(part) for part in wanted]
    same_edit = [candidate for candidate in candidates
                 if [core(part) for part in edit_site(current, candidate)[1:3]] == wanted]
    return max(same_edit or candidates, key=closeness)


def run_check(command, tree, limit, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", "-c", command], cwd=tree, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.time() - start


def baseline(command, files, out, limit):
    tree = out / "baseline" / command.replace("/", "_").replace(" ", "_") / "src"
    copy_tree(files, tree, out / "snapshot")
    say(f"baseline '{command}' started")
    status, seconds = run_check(command, tree, limit, tree.parent / "check.log")
    state = "passed" if status == 0 else ("timed out" if status is None else f"FAILED with exit {status}")
    say(f"baseline '{command}' {state} in {seconds:.0f} s")
    return status


def run_row(row, files, out, limit):
    work = out / row["id"]
    tree = work / "src"
    copy_tree(files, tree, out / "snapshot")
    path, index, how = locate(row, tree, files)
    lines = (tree / path).read_text().splitlines()
    mutated = mutate(row, lines, index)
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + mutated
    (tree / path).write_text("\n".join(lines) + "\n")

    # Follow a line that moved into another unit's file
    check = row["check"]
    if path != row["file"] and path.endswith(".sv"):
        unit = draw.suite_of(path)
        if unit is None:
            raise NotApplied(f"the line moved to {path}, which no unit suite covers")
        check = f"tb/unit/{unit}/run.sh"
    say(f"{row['id']} {row['operator']} at {path}:{index + 1} ({how}), running {check}")

    if path.endswith(".sv"):
        built, errors = table.elaborates(tree, path)
        if not built:
            raise NotApplied(f"the mutated {path} does not elaborate, retire the row: {errors}")
    status, seconds = run_check(check, tree, limit, work / "check.log")
    outcome = "timed out" if status is None else ("check failed" if status else "check passed")
    say(f"{row['id']} {outcome} in {seconds:.0f} s, log in {(work / 'check.log').relative_to(ROOT)}")
    return check, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=table.TABLE)
    parser.add_argument("--ids", help="comma-separated row ids to run (default: every active row)")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=480, help="seconds allowed for one check")
    args = parser.parse_args()

    rows = [row for row in table.read_rows(args.table) if row["status"] == "active"]
    if args.ids:
        wanted = set(args.ids.split(","))
        rows = [row for row in rows if row["id"] in wanted]
        missing = wanted - {row["id"] for row in rows}
        if missing:
            sys.exit(f"faults: FAIL, no active rows {', '.join(sorted(missing))}")
    else:
        constraint_rows = [row for row in rows if not row["file"].endswith(".sv")]
        if len(rows) < 3 or not constraint_rows:
            sys.exit(f"faults: FAIL, {len(rows)} active rows with {len(constraint_rows)} in constraints "
                     "or flow settings; at least three with one of those are needed")
    for tool in ("git", "bash", "verilator", "python3"):
        if shutil.which(tool) is None:
            sys.exit(f"faults: FAIL, {tool} is not installed")

    files = table.source_files()
    out = ROOT / "build/faults"
    out.mkdir(parents=True, exist_ok=True)
    say(f"{len(rows)} active faults, {len(files)} source files, {args.jobs} jobs")

    # Take one snapshot, so that every copy sees the same sources while the tree is edited
    copy_tree(files, out / "snapshot")

    # Start the unmutated checks first so that no row waits on a free slot
    checks = sorted({row["check"] for row in rows}, key=lambda command: command.startswith("python3"))
    rtl_first = sorted(rows, key=lambda row: not row["file"].endswith(".sv"))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {command: pool.submit(baseline, command, files, out, args.timeout) for command in checks}
        results = {row["id"]: pool.submit(run_row, row, files, out, args.timeout) for row in rtl_first}

    # Judge each row against its unmutated check
    caught, missed, broken = [], [], []
    for row in rows:
        try:
            check, status = results[row["id"]].result()
        except NotApplied as error:
            broken.append((row["id"], f"NOT APPLIED, {error}"))
            continue
        except Exception as error:
            broken.append((row["id"], f"NOT APPLIED, {type(error).__name__}: {error}"))
            continue
        reference = baselines[check].result() if check in baselines else baseline(check, files, out, args.timeout)
        if reference != 0:
            broken.append((row["id"], f"NOT JUDGED, '{check}' does not pass on the unmutated tree"))
        elif status is None:
            broken.append((row["id"], f"NOT JUDGED, '{check}' timed out after {args.timeout} s"))
        elif status != 0:
            caught.append(row["id"])
        else:
            missed.append(row["id"])

    print()
    for identifier in caught:
        say(f"{identifier} caught")
    for identifier in missed:
        say(f"{identifier} MISSED, its check passed with the fault planted")
    for identifier, reason in broken:
        say(f"{identifier} {reason}")
    if broken:
        say(f"{len(broken)} could not be applied or judged")
    say(f"{len(caught)} caught, {len(missed)} missed")
    return 1 if missed or broken else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except table.TableError as error:
        sys.exit(f"faults: FAIL, {error}")
