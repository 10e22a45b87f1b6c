#!/usr/bin/env python3
# Content-keyed stage runner
import argparse
import hashlib
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()

command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("run_stage: no command given")

# Hash every input's content and the command itself
digest = hashlib.sha256()
for path in sorted(set(args.inputs)):
    if not os.path.isfile(path):
        sys.exit(f"run_stage: input {path} is missing")
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        digest.update(handle.read())
digest.update("\0".join(command).encode())
key = digest.hexdigest()

stamp_dir = os.path.join("build", "stamps")
os.makedirs(stamp_dir, exist_ok=True)
stamp = os.path.join(stamp_dir, args.name)

# Skip when inputs and outputs are unchanged
if os.path.isfile(stamp) and all(os.path.isfile(p) for p in args.outputs):
    with open(stamp) as handle:
        if handle.read().strip() == key:
            print(f"{args.name}: inputs unchanged, keeping previous result", flush=True)
            sys.exit(0)

print(f"{args.name}: running {' '.join(command)}", flush=True)
start = time.time()
result = subprocess.run(command)
elapsed = time.time() - start
if result.returncode != 0:
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: FAILED with exit code {result.returncode} after {elapsed:.0f} s", flush=True)
    sys.exit(result.returncode)
missing = [p for p in args.outputs if not os.path.isfile(p)]
if missing:
    print(f"{args.name}: FAILED, outputs missing: {' '.join(missing)}", flush=True)
    sys.exit(1)
with open(stamp, "w") as handle:
    handle.write(key + "\n")
print(f"{args.name}: done in {elapsed:.0f} s", flush=True)
