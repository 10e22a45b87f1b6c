#!/usr/bin/env python3
# Device utilization from a nextpnr log
import re
import sys

text = open(sys.argv[1]).read()
block = re.search(r"Device utilisation:(.*?)\n\s*\n", text, re.DOTALL)
if not block:
    print("utilization: FAIL, no device utilisation section in the log")
    sys.exit(1)
for line in block.group(1).splitlines():
    line = line.strip()
    if line and not line.startswith("Info:") or re.search(r"\d+/\s*\d+", line):
        line = re.sub(r"^Info:\s*", "", line)
        if re.search(r"\d+/\s*\d+", line):
            print(line)
