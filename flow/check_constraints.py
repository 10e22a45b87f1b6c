#!/usr/bin/env python3
# Pin, clock and flow settings check
import argparse
import glob
import json
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

# LVDS banks of the lanes by direction and side, and of the forwarded clocks
LVDS_BANKS = {("rx", "left"): 6, ("tx", "left"): 7, ("rx", "right"): 3, ("tx", "right"): 2}
# The forwarded transmit clocks sit in the receive banks so that each side's
# transmit and receive edge clocks take different clock dividers
CLOCK_BANKS = {"rx_fclk_l": 6, "tx_fclk_l": 6, "rx_fclk_r": 3, "tx_fclk_r": 3}
TOP_BANKS = {"ref_clk": 0, "rst_n": 0, "qspi_": 0, "alarm_": 1}

PORT_CLOCKS = {"ref_clk": 25, "qspi_sck": 25, "rx_fclk_l": 300, "rx_fclk_r": 300}
NET_CLOCKS = {
    "alloc_clk": 75, "ctrl_clk": 50,
    "rx_eclk_l": 300, "rx_eclk_r": 300, "rx_clk_l": 150, "rx_clk_r": 150,
    "tx_eclk_l": 300, "tx_eclk_r": 300, "tx_clk_l": 150, "tx_clk_r": 150,
}

NEXTPNR_REQUIRED = {"--85k": None, "--package": PACKAGE, "--speed": "8", "--lpf": "flow/olt_top.lpf"}
NEXTPNR_FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained")
PLACE_HOOKS = {"--pre-place": "flow/floorplan.py", "--post-route": "flow/post_route.py"}


class Report:
    def __init__(self):
        self.problems = 0

    def section(self, title):
        print(f"constraints: {title}", flush=True)

    def fail(self, message):
        self.problems += 1
        print(f"  FAIL {message}", flush=True)

    def ok(self, message):
        print(f"  ok   {message}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Expand the ANSI port list of the top module into bit names
def read_ports(path, report):
    text = strip_comments(path.read_text())
    header = re.search(r"\bmodule\s+olt_top\b(.*?)\)\s*;", text, re.S)
    if not header:
        report.fail(f"{path.name}: no port list for module olt_top")
        return {}
    body = header.group(1)
    body = re.sub(r"^\s*import\s+[\w:*,\s]+;", "", body)
    body = body.strip()
    if not body.startswith("("):
        report.fail(f"{path.name}: port list of olt_top does not start with '('")
        return {}
    ports = {}
    direction = None
    width = 1
    for item in body[1:].split(","):
        item = " ".join(item.split())
        declared = re.fullmatch(r"(input|output|inout)\s+(?:(?:wire|logic|reg|var)\s+)*"
                                r"(?:\[(\d+):(\d+)\]\s+)?(\w+)", item)
        continued = re.fullmatch(r"(\w+)", item)
        if declared:
            direction = declared.group(1)
            width = abs(int(declared.group(2) or 0) - int(declared.group(3) or 0)) + 1
            low = min(int(declared.group(2) or 0), int(declared.group(3) or 0))
            name = declared.group(4)
        elif continued and direction:
            name = continued.group(1)
        else:
            report.fail(f"{path.name}: port declaration not understood: '{item}'")
            continue
        if width == 1 and not (declared and declared.group(2)):
            ports[name] = direction
        else:
            for bit in range(low, low + width):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_signals(path):
    text = strip_comments(path.read_text())
    signals = set()
    for declaration in re.findall(r"\b(?:logic|wire)\b((?:\s*signed)?(?:\s*\[[^\]]*\])*)([^;()]*);", text):
        for piece in declaration[1].split(","):
            name = re.match(r"\s*(\w+)", piece)
            if name:
                signals.add(name.group(1))
    return signals


# Parse the LPF statement by statement
def read_lpf(path, report):
    text = re.sub(r"(#|//)[^\n]*", "", path.read_text())
    locates, iobufs, clocks = {}, {}, []
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        if not statement:
            continue
        locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        iobuf = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        frequency = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) (MHZ|KHZ|HZ)', statement, re.I)
        if locate:
            if locate.group(1) in locates:
                report.fail(f"LPF: {locate.group(1)} is located twice")
            locates[locate.group(1)] = locate.group(2)
        elif iobuf:
            if iobuf.group(1) in iobufs:
                report.fail(f"LPF: {iobuf.group(1)} has two IOBUF statements")
            iobufs[iobuf.group(1)] = dict(pair.split("=") for pair in iobuf.group(2).split())
        elif frequency:
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[frequency.group(4).upper()]
            clocks.append((frequency.group(1).upper(), frequency.group(2), float(frequency.group(3)) * scale))
        else:
            report.fail(f"LPF: statement not understood: '{statement}'")
    return locates, iobufs, clocks


def load_balls(report):
    if not DATABASE.is_file():
        report.fail(f"Trellis database {DATABASE} is missing")
        return {}
    data = json.loads(DATABASE.read_text())
    meta = {(entry["row"], entry["col"], entry["pio"]): entry for entry in data["pio_metadata"]}
    balls = {}
    for ball, site in data["packages"][PACKAGE].items():
        entry = meta.get((site["row"], site["col"], site["pio"]), {})
        balls[ball] = {"row": site["row"], "col": site["col"], "pio": site["pio"],
                       "bank": entry.get("bank"), "function": entry.get("function", "")}
    return balls


def lvds_group(name):
    match = re.fullmatch(r"(rx|tx)_(?:fclk_([lr])|lane_(\d+)\[\d+\])", name)
    if not match:
        return None
    if match.group(2):
        side = "left" if match.group(2) == "l" else "right"
    else:
        side = "left" if int(match.group(3)) in (0, 1) else "right"
    return match.group(1), side


def check_pins(ports, locates, iobufs, balls, report):
    report.section(f"{len(ports)} top-level port bits, {len(locates)} LOCATE, {len(iobufs)} IOBUF")
    start = report.problems
    used = {}
    for name, direction in ports.items():
        site = locates.get(name)
        attributes = iobufs.get(name)
        if site is None:
            report.fail(f"{name}: no LOCATE")
        if attributes is None or "IO_TYPE" not in attributes:
            report.fail(f"{name}: no IO_TYPE")
        if site is None or attributes is None:
            continue
        ball = balls.get(site)
        if ball is None:
            report.fail(f"{name}: ball {site} does not exist in {PACKAGE}")
            continue
        if site in used:
            report.fail(f"{name}: ball {site} is already used by {used[site]}")
        used[site] = name
        io_type = attributes.get("IO_TYPE")
        group = lvds_group(name)

        # Check a differential port
        if name.startswith(("rx_", "tx_")):
            if group is None:
                report.fail(f"{name}: LVDS port name not understood")
                continue
            kind, side = group
            bank = CLOCK_BANKS.get(name, LVDS_BANKS[group])
            if direction != ("input" if kind == "rx" else "output"):
                report.fail(f"{name}: declared {direction}, a {'receive' if kind == 'rx' else 'transmit'} pair must be "
                            f"{'an input' if kind == 'rx' else 'an output'}")
            if io_type != "LVDS":
                report.fail(f"{name}: IO_TYPE={io_type}, must be LVDS (the 2.5 V LVDS25 standard)")
            if ball["bank"] != bank:
                report.fail(f"{name}: ball {site} is in bank {ball['bank']}, must be in bank {bank} "
                            f"with the {side} {'receive' if kind == 'rx' else 'transmit'} link")
            # The LPF names the positive pin only, and the negative pin is the B pin of the same site
            partner = (ball["row"], ball["col"], "B")
            partner_ball = next((key for key, value in balls.items()
                                 if (value["row"], value["col"], value["pio"]) == partner), None)
            if ball["pio"] != "A" or partner_ball is None:
                report.fail(f"{name}: ball {site} is not the positive pin of a bonded true pair")
            elif partner_ball in locates.values():
                report.fail(f"{name}: the negative pin {partner_ball} of its pair is located to another port")
            termination = attributes.get("DIFFRESISTOR")
            if kind == "rx" and termination != "100":
                report.fail(f"{name}: receive pair without DIFFRESISTOR=100")
            if kind == "tx" and termination is not None:
                report.fail(f"{name}: transmit pair with DIFFRESISTOR={termination}")
            if name.startswith("rx_fclk") and not ball["function"].startswith("PCLKT"):
                report.fail(f"{name}: ball {site} is not a PCLK input")
            continue

        # Check a top-bank port
        if io_type != "LVCMOS33":
            report.fail(f"{name}: IO_TYPE={io_type}, must be LVCMOS33")
        bank = next((value for prefix, value in TOP_BANKS.items() if name.startswith(prefix)), None)
        if bank is None and ball["bank"] not in (0, 1):
            report.fail(f"{name}: ball {site} is in bank {ball['bank']}, must be in bank 0 or 1")
        elif bank is not None and ball["bank"] != bank:
            report.fail(f"{name}: ball {site} is in bank {ball['bank']}, must be in bank {bank}")
        if name == "ref_clk" and not re.fullmatch(r"ULC_GPLL\dT_IN", ball["function"]):
            report.fail(f"{name}: ball {site} is not an upper-left PLL input")
        if name == "qspi_sck" and not ball["function"].startswith("PCLKT"):
            report.fail(f"{name}: ball {site} is not a PCLK input")

    # Look for constraints on ports that do not exist
    for name in sorted((set(locates) | set(iobufs)) - set(ports)):
        report.fail(f"{name}: constrained in the LPF but not a port of olt_top")
    if report.problems == start:
        report.ok(f"every port has its ball and I/O type, {len(used)} balls used once")


def check_clocks(clocks, ports, signals, report):
    report.section(f"{len(clocks)} FREQUENCY constraints")
    start = report.problems
    seen = {}
    for kind, name, mhz in clocks:
        expected = (PORT_CLOCKS if kind == "PORT" else NET_CLOCKS).get(name)
        if name in seen:
            report.fail(f"{name}: constrained twice")
        seen[name] = mhz
        if expected is None:
            report.fail(f"FREQUENCY {kind} {name}: not a known {kind.lower()} clock")
        elif abs(mhz - expected) > 1e-6:
            report.fail(f"{name}: FREQUENCY {mhz:g} MHz, must be {expected} MHz")
        if kind == "PORT" and name not in ports:
            report.fail(f"{name}: FREQUENCY PORT on a name that is not a port of olt_top")
        if kind == "NET" and name not in signals:
            report.fail(f"{name}: FREQUENCY NET on a name that olt_top does not declare")
    for name in sorted(set(PORT_CLOCKS) | set(NET_CLOCKS)):
        if name not in seen:
            report.fail(f"{name}: no FREQUENCY constraint")
    if report.problems == start:
        report.ok(f"{len(seen)} clocks at their frequencies")


# Split a shell script into simple commands, keeping quoted strings whole
def shell_commands(path, report):
    commands = []
    pending = ""
    for line in path.read_text().splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        pending += line[:-1] + " " if line.endswith("\\") else line + "\n"
        if line.endswith("\\"):
            continue
        try:
            lexer = shlex.shlex(pending, posix=True, punctuation_chars=";&|()<>")
            lexer.whitespace_split = True
            lexer.commenters = ""
            tokens = list(lexer)
        except ValueError:
            continue
        pending = ""
        command = []
        for token in tokens + [";"]:
            if token and set(token) <= set(";&|()<>"):
                if command:
                    commands.append(command)
                command = []
            else:
                command.append(token)
    if pending.strip():
        report.fail(f"{path.name}: unbalanced quotes at the end of the script")
    return commands


def tool_arguments(command, tool):
    words = list(command)
    while words and (words[0] in ("if", "!", "then", "do", "else", "time", "exec") or re.fullmatch(r"\w+=.*", words[0])):
        words.pop(0)
    if words[:1] == ["timeout"] and len(words) > 1:
        words = words[2:]
    if words[:1] == [tool]:
        return words[1:]
    return None


def option_value(arguments, option):
    if option not in arguments:
        return None
    index = arguments.index(option)
    return arguments[index + 1] if index + 1 < len(arguments) else ""


def check_flow(flow_dir, report):
    scripts = sorted(Path(path) for path in glob.glob(str(flow_dir / "*.sh")))
    report.section(f"flow settings in {len(scripts)} scripts")
    start = report.problems
    counts = {"nextpnr-ecp5": 0, "read_slang": 0, "synth_ecp5": 0, "lint": 0}
    for script in scripts:
        for command in shell_commands(script, report):

            # Check the device, pins and sign-off options of nextpnr
            arguments = tool_arguments(command, "nextpnr-ecp5")
            if arguments is not None:
                counts["nextpnr-ecp5"] += 1
                for option, value in NEXTPNR_REQUIRED.items():
                    if option not in arguments:
                        report.fail(f"{script.name}: nextpnr-ecp5 without {option}")
                    elif value is not None and option_value(arguments, option) != value:
                        report.fail(f"{script.name}: nextpnr-ecp5 {option} {option_value(arguments, option)}, must be {value}")
                for option in NEXTPNR_FORBIDDEN:
                    if option in arguments:
                        report.fail(f"{script.name}: nextpnr-ecp5 with {option}")
                if "--pack-only" not in arguments:
                    for option, value in PLACE_HOOKS.items():
                        if option_value(arguments, option) != value:
                            report.fail(f"{script.name}: place and route without {option} {value}")

            # Check how yosys reads the design
            arguments = tool_arguments(command, "yosys")
            if arguments is not None and "-p" in arguments:
                script_text = option_value(arguments, "-p")
                for step in re.split(r"[;\n]", script_text):
                    words = step.split()
                    if words[:1] == ["read_slang"]:
                        counts["read_slang"] += 1
                        if "-D" not in words or words[words.index("-D") + 1:words.index("-D") + 2] != ["SYNTHESIS"]:
                            report.fail(f"{script.name}: read_slang without -D SYNTHESIS")
                    if words[:1] == ["synth_ecp5"]:
                        counts["synth_ecp5"] += 1

            # Check the lint warnings
            arguments = tool_arguments(command, "verilator")
            if arguments is not None and "--lint-only" in arguments:
                counts["lint"] += 1
                if "-Wall" not in arguments:
                    report.fail(f"{script.name}: verilator --lint-only without -Wall")

    for name, count in counts.items():
        if count == 0:
            report.fail(f"no {name} command found in {flow_dir}/*.sh, so its settings cannot be checked")
    if report.problems == start:
        report.ok(f"{counts['nextpnr-ecp5']} nextpnr-ecp5, {counts['read_slang']} read_slang, "
                  f"{counts['synth_ecp5']} synth_ecp5 and {counts['lint']} lint commands")


def shown(path):
    try:
        return path.resolve().relative_to(ROOT)
    except ValueError:
        return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", type=Path, default=ROOT / "flow/olt_top.lpf")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl/top/olt_top.sv")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow")
    args = parser.parse_args()

    report = Report()
    for path in (args.lpf, args.top, args.flow):
        if not path.exists():
            print(f"constraints: FAIL, {path} is missing")
            return 1

    # Read the ports, the LPF and the device
    report.section(f"reading {shown(args.top)} and {shown(args.lpf)}")
    ports = read_ports(args.top, report)
    signals = read_signals(args.top)
    locates, iobufs, clocks = read_lpf(args.lpf, report)
    balls = load_balls(report)
    if not ports or not balls:
        report.fail("no ports or no ball table, nothing can be checked")
        print(f"constraints: {report.problems} problems")
        return 1

    check_pins(ports, locates, iobufs, balls, report)
    check_clocks(clocks, ports, signals, report)
    check_flow(args.flow, report)

    print(f"constraints: {report.problems} problems", flush=True)
    return 1 if report.problems else 0


if __name__ == "__main__":
    sys.exit(main())
