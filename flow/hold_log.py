# Hold results from a nextpnr-ecp5 log
import os
import re
import subprocess

DEMO_RESULT = os.path.join(os.environ.get("HOLD_DEMO_OUT", "build/hold_demo"), "result.txt")

# nextpnr prints hold lines only when a violation exists, so the final timing
# analysis after routing is taken as proof that the hold check ran
FINAL_ANALYSIS = re.compile(r"Critical path report for|No Fmax available|Max frequency for clock")
COUNT_LINE = re.compile(r"(\d+) Hold/min time violations \(showing (\d+) worst paths\)")
HEADER_LINE = re.compile(r"Hold/min time violation for (clock|path) '([^']*)'(?: -> '([^']*)')?")
SEGMENT_LINE = re.compile(r"Info:\s+([a-z-]+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(Source|Net)\s+(\S+)")
RELATED_LINE = re.compile(r"Clock to clock delay (.*) -> (.*): (-?[\d.]+) ns")


def nextpnr_version():
    result = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True)
    text = (result.stdout + result.stderr).strip()
    match = re.search(r"Version (\S+?)\)", text)
    if result.returncode != 0 or not match:
        raise RuntimeError(f"cannot read the nextpnr-ecp5 version: {text[:200]}")
    return match.group(1)


def parse(log_text):
    lines = log_text.splitlines()
    result = {"routed": False, "analysed": False, "count": 0, "violations": [],
              "related": [], "errors": []}

    # Find the analysis that follows routing
    start = None
    for index, line in enumerate(lines):
        if "Routing complete." in line:
            start = index
    if start is None:
        result["errors"].append("no 'Routing complete.' line")
        return result
    result["routed"] = True
    tail = lines[start:]
    result["analysed"] = any(FINAL_ANALYSIS.search(line) for line in tail)
    if not result["analysed"]:
        result["errors"].append("no timing analysis after routing")

    # Collect each printed violation with its slack, the running total of its last step
    current = None
    for line in tail:
        count = COUNT_LINE.search(line)
        if count:
            result["count"] = int(count.group(1))
            continue
        header = HEADER_LINE.search(line)
        if header:
            launch = header.group(2)
            capture = header.group(3) or launch
            current = {"launch": launch, "capture": capture, "slack": None, "endpoint": None}
            result["violations"].append(current)
            continue
        segment = SEGMENT_LINE.search(line)
        if segment and current is not None and segment.group(1) == "hold":
            current["slack"] = float(segment.group(3))
            current["endpoint"] = segment.group(5)
            current = None
        related = RELATED_LINE.search(line)
        if related:
            result["related"].append((related.group(1).strip(), related.group(2).strip(),
                                      float(related.group(3))))

    # Check the count against the paths shown
    shown = min(result["count"], 10)
    if len(result["violations"]) != shown:
        result["errors"].append(f"{result['count']} violations announced, {len(result['violations'])} shown")
    for violation in result["violations"]:
        if violation["slack"] is None:
            result["errors"].append(f"no hold step in the path {violation['launch']} -> {violation['capture']}")
    return result


def demo_passed():
    """Return None when the demonstration passed with this nextpnr, or the reason it did not"""
    if not os.path.isfile(DEMO_RESULT):
        return f"{DEMO_RESULT} is missing, run flow/hold_demo/run.sh"
    fields = dict(line.split(" ", 1) for line in open(DEMO_RESULT).read().splitlines() if " " in line)
    version = nextpnr_version()
    if fields.get("result") != "PASS":
        return f"the hold demonstration did not pass ({DEMO_RESULT})"
    if fields.get("nextpnr") != version:
        return f"the hold demonstration ran on nextpnr {fields.get('nextpnr')}, this is {version}"
    return None
