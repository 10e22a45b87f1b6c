#!/usr/bin/env python3
"""Model trace reader for the replay testbench."""
import argparse
import re
import sys

CHECKS = ("free_count", "order", "data", "ownership", "drain", "fresh_entry", "return_space")

# Event codes shared with tb_replay.sv
EVENTS = {
    "arrive": (1, ("llid", "node")),
    "shadow": (2, ("llid", "cnt")),
    "join": (3, ("llid",)),
    "rejoin": (4, ("llid",)),
    "offer": (5, ("llid", "grants")),
    "chase": (6, ("llid", "node")),
    "drain": (7, ("llid", "cnt")),
    "scrub_read": (8, ("node", "column")),
    "scrub_write": (9, ("node",)),
    "link_loss": (10, ()),
    "pool_reset": (11, ()),
}
CYCLE_KEYS = ("arrive", "scrub", "open0", "open1", "port_b", "spent")


class TraceError(Exception):
    pass


def fields(words, keys, where):
    values = {}
    for word in words:
        match = re.fullmatch(r"([a-z_0-9]+)=([a-z_0-9]+)", word)
        if not match:
            raise TraceError(f"{where}: field '{word}' is not key=value")
        if match.group(1) in values:
            raise TraceError(f"{where}: field '{match.group(1)}' given twice")
        values[match.group(1)] = match.group(2)
    if tuple(values) != tuple(keys):
        raise TraceError(f"{where}: fields {' '.join(values) or 'none'}, expected {' '.join(keys) or 'none'}")
    return values


def number(text, limit, where, name):
    if not re.fullmatch(r"[0-9]+", text):
        raise TraceError(f"{where}: {name}={text} is not a decimal number")
    value = int(text)
    if limit is not None and value >= limit:
        raise TraceError(f"{where}: {name}={value} is out of range (below {limit})")
    return value


def read(path):
    """Return the header and the item list of one trace, or raise TraceError."""
    model = None
    size = None
    found = None
    expect = None
    items = []
    stopped = False
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    for number_line, raw in enumerate(lines, 1):
        where = f"{path}:{number_line}"
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        head = words[0]

        # Header lines
        if model is None and head != "model":
            raise TraceError(f"{where}: the model line must come first")
        if head == "model":
            if model is not None or len(words) != 2 or words[1] not in ("handoff", "grant_pipe"):
                raise TraceError(f"{where}: bad or second model line")
            model = words[1]
            continue
        if head == "size":
            if size is not None:
                raise TraceError(f"{where}: second size line")
            size = {}
            for word in words[1:]:
                match = re.fullmatch(r"(nodes|llids|depth|returns)=([0-9]+)", word)
                if not match or match.group(1) in size:
                    raise TraceError(f"{where}: bad size field '{word}'")
                size[match.group(1)] = int(match.group(2))
            if not {"nodes", "llids", "depth"} <= set(size):
                raise TraceError(f"{where}: size needs nodes, llids and depth")
            continue
        if head == "found":
            if found is not None or len(words) < 2:
                raise TraceError(f"{where}: bad or second found line")
            found = " ".join(words[1:])
            continue
        if head == "expect":
            if expect is not None or len(words) < 2:
                raise TraceError(f"{where}: bad or second expect line")
            for word in words[1:]:
                if word not in CHECKS:
                    raise TraceError(f"{where}: unknown check '{word}'")
            expect = words[1:]
            continue
        if size is None:
            raise TraceError(f"{where}: event before the size line")
        if head == "stop_traffic":
            if stopped or len(words) != 1:
                raise TraceError(f"{where}: bad or second stop_traffic")
            stopped = True
            items.append(("stop",))
            continue
        if stopped and model == "handoff":
            raise TraceError(f"{where}: handoff step after stop_traffic")

        # Hand-off steps
        if model == "handoff" and head in EVENTS:
            code, keys = EVENTS[head]
            values = fields(words[1:], keys, where)
            args = []
            for key in keys:
                if key == "column":
                    if values[key] not in ("desc", "link"):
                        raise TraceError(f"{where}: column={values[key]} is not desc or link")
                    args.append(1 if values[key] == "link" else 0)
                elif key == "grants":
                    args.append(number(values[key], 3, where, key))
                elif key == "llid":
                    args.append(number(values[key], size["llids"], where, key))
                elif key == "node":
                    args.append(number(values[key], size["nodes"], where, key))
                else:
                    args.append(number(values[key], 8192, where, key))
            items.append(("event", code, head, args))
            continue

        # Grant pipeline cycles
        if model == "grant_pipe" and head == "cycle":
            values = fields(words[1:], CYCLE_KEYS, where)
            args = []
            for key in CYCLE_KEYS:
                if key in ("arrive", "scrub"):
                    args.append(-1 if values[key] == "none"
                                else number(values[key], size["llids"], where, key))
                else:
                    args.append(number(values[key], 2, where, key))
            if stopped and (args[0] != -1 or args[1] != -1):
                raise TraceError(f"{where}: arrival or scrub after stop_traffic")
            items.append(("cycle", args))
            continue
        raise TraceError(f"{where}: unknown line '{text}'")

    if model is None or size is None or found is None or expect is None:
        raise TraceError(f"{path}: missing model, size, found or expect line")
    if not stopped:
        raise TraceError(f"{path}: no stop_traffic")
    return model, size, expect, items


def commands(model, size, expect, items):
    """Write the numeric command list that tb_replay.sv reads."""
    mask = sum(1 << CHECKS.index(check) for check in expect)
    out = [f"mode {0 if model == 'handoff' else 1}",
           f"size {size['nodes']} {size['llids']} {size['depth']} {size.get('returns', 0)}",
           f"expect {mask}"]

    # Predict each model node's hardware node by the order of first allocation
    order = {}
    for item in items:
        if item[0] == "event" and item[2] == "arrive" and item[3][1] not in order:
            order[item[3][1]] = len(order)
    for item in items:
        if item[0] == "stop":
            out.append("stop")
        elif item[0] == "cycle":
            out.append("cycle " + " ".join(str(value) for value in item[1]))
        else:
            _, code, name, args = item
            padded = list(args) + [0] * (2 - len(args))
            node = args[EVENTS[name][1].index("node")] if "node" in EVENTS[name][1] else None
            predicted = order.get(node, -1) if node is not None else -1
            out.append(f"event {code} {padded[0]} {padded[1]} {predicted}")
    out.append("end")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("traces", nargs="+")
    parser.add_argument("--check", action="store_true", help="only check the line format")
    parser.add_argument("--out", help="command file to write (one trace only)")
    args = parser.parse_args()
    if args.out and len(args.traces) != 1:
        parser.error("--out takes exactly one trace")

    errors = 0
    for path in args.traces:
        try:
            model, size, expect, items = read(path)
        except (TraceError, OSError, UnicodeDecodeError) as error:
            print(f"trace: {error}")
            errors += 1
            continue
        steps = sum(1 for item in items if item[0] != "stop")
        print(f"trace: {path}: {model}, {steps} lines, expect {' '.join(expect)}")
        if args.out:
            with open(args.out, "w", encoding="ascii") as handle:
                handle.write(commands(model, size, expect, items))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
