# Fault operators
import re


class Operator:
    def __init__(self, name, suffix, summary, sites):
        self.name = name
        self.suffix = suffix
        self.summary = summary
        self.sites = sites

    # List every mutation of one line, each a whole new line
    def mutations(self, line, lines=()):
        code, comment = split_comment(line, self.suffix)
        results = []
        for start, end, text in self.sites(code, mask_strings(code), lines):
            mutated = code[:start] + text + code[end:] + comment
            if mutated != line and mutated not in results:
                results.append(mutated)
        return results


def split_comment(line, suffix):
    marker = {".sv": "//", ".lpf": "#", ".sh": " #"}[suffix]
    masked = mask_strings(line)
    index = masked.find(marker)
    if suffix == ".lpf" and index < 0:
        index = masked.find("//")
    if index < 0:
        return line, ""
    return line[:index], line[index:]


# Hide the contents of string literals so that no operator edits them
def mask_strings(text):
    return re.sub(r'"(?:[^"\\]|\\.)*"', lambda match: '"' + "_" * (len(match.group(0)) - 2) + '"', text)


def matching_close(masked, open_index):
    pairs = {"(": ")", "[": "]", "{": "}"}
    opener = masked[open_index]
    depth = 0
    for index in range(open_index, len(masked)):
        if masked[index] == opener:
            depth += 1
        elif masked[index] == pairs[opener]:
            depth -= 1
            if depth == 0:
                return index
    return -1


# Index the part-select and replication spans, where literals are widths
def width_spans(masked):
    spans = []
    for match in re.finditer(r"\[", masked):
        close = matching_close(masked, match.start())
        if close > 0 and ":" in masked[match.start():close]:
            spans.append((match.start(), close))
    for match in re.finditer(r"\{\s*\d+\s*\{", masked):
        spans.append((match.start(), match.end()))
    return spans


def inside(index, spans):
    return any(start <= index <= end for start, end in spans)


def paren_depths(masked):
    depths = []
    depth = 0
    for char in masked:
        if char in "([{":
            depth += 1
        depths.append(depth)
        if char in ")]}":
            depth -= 1
    return depths


# SystemVerilog operators
def invert_condition(code, masked, lines):
    for match in re.finditer(r"\bif\s*\(", masked):
        open_index = match.end() - 1
        close = matching_close(masked, open_index)
        if close > 0:
            condition = code[open_index + 1:close]
            yield open_index, close + 1, f"(!({condition.strip()}))"


def equality_flip(code, masked, lines):
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", masked):
        yield match.start(), match.end(), "!=" if match.group(1) == "==" else "=="


def relational_boundary(code, masked, lines):
    depths = paren_depths(masked)
    for match in re.finditer(r"<<<?=?|>>>?=?|<->|->|=>|<=|>=|<|>", masked):
        token = match.group(0)
        if token == "<":
            yield match.start(), match.end(), "<="
        elif token == ">":
            yield match.start(), match.end(), ">="
        elif token == ">=":
            yield match.start(), match.end(), ">"
        elif token == "<=" and depths[match.start()] > 0:
            yield match.start(), match.end(), "<"


def sign_flip(code, masked, lines):
    spans = width_spans(masked)
    for match in re.finditer(r"(?<![+\-])[+\-](?![+\-=:>])", masked):
        before = masked[:match.start()].rstrip()
        if not before or before[-1] in "(=,?:[{<>!&|^~*/%+-":
            continue
        if re.search(r"\d[eE]$", before) or inside(match.start(), spans):
            continue
        yield match.start(), match.end(), "-" if match.group(0) == "+" else "+"


def bit_constant_flip(code, masked, lines):
    for match in re.finditer(r"(?<![\w'])(1'[bBdDhH]|')([01])(?![\w'])", masked):
        flipped = "1" if match.group(2) == "0" else "0"
        yield match.start(2), match.end(2), flipped


def assignment_at(masked, depths, index):
    if masked[index] != "=" or masked[index + 1:index + 2] == "=":
        return False
    if index > 0 and masked[index - 1] in "=!>":
        return False
    if index > 0 and masked[index - 1] == "<":
        return depths[index] == 0
    return True


def drop_term(code, masked, lines):
    depths = paren_depths(masked)
    for match in re.finditer(r"&&|\|\|", masked):
        operator = match.group(0)
        level = depths[match.start()]
        stops = ("||",) if operator == "||" else ("&&", "||")

        # Find the left operand
        left = match.start()
        while left > 0:
            previous = left - 1
            if depths[previous] < level:
                break
            if depths[previous] == level and (masked[previous] in "(?:,;" or assignment_at(masked, depths, previous)):
                break
            if depths[previous] == level and masked[previous - 1:previous + 1] in stops:
                break
            left -= 1

        # Find the right operand
        right = match.end()
        while right < len(masked):
            if depths[right] < level or (depths[right] == level and masked[right] in ")?:,;"):
                break
            if depths[right] == level and masked[right:right + 2] in stops:
                break
            right += 1
        left_text = code[left:match.start()]
        right_text = code[match.end():right]
        if not left_text.strip() or not right_text.strip():
            continue
        left_space = left_text[:len(left_text) - len(left_text.lstrip())]
        right_space = right_text[len(right_text.rstrip()):]
        yield left, right, left_space + right_text.strip() + right_space
        yield left, right, left_space + left_text.strip() + right_space


def off_by_one(code, masked, lines):
    spans = width_spans(masked)
    for match in re.finditer(r"(\d+)'([sS]?)([dDhH])([0-9a-fA-F_]+)\b", masked):
        width = int(match.group(1))
        base = 16 if match.group(3) in "hH" else 10
        value = int(match.group(4).replace("_", ""), base)
        for changed in (value + 1, value - 1):
            if 0 <= changed < 2 ** width and width > 1:
                digits = format(changed, "x" if base == 16 else "d")
                yield match.start(4), match.end(4), digits
    for match in re.finditer(r"(?<![\w'$.#])(\d+)(?![\w'.])", masked):
        if inside(match.start(), spans):
            continue
        value = int(match.group(1))
        yield match.start(), match.end(), str(value + 1)
        if value > 0:
            yield match.start(), match.end(), str(value - 1)


NONBLOCKING = re.compile(
    r"^(?P<prefix>\s*(?:(?:else\s+)?if\s*\(.*\)\s*|else\s+|[\w'.]+\s*:\s*)?)"
    r"(?P<target>[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*)\s*<=\s*(?P<value>[^;]+?)\s*;\s*$")


def stuck_assignment(code, masked, lines):
    match = NONBLOCKING.match(masked)
    if match and match.group("value").strip() != match.group("target").strip():
        yield match.start("value"), match.end("value"), code[match.start("target"):match.end("target")]


# LPF operators
IO_TYPE_CHANGES = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}


def io_type_change(code, masked, lines):
    for match in re.finditer(r"\bIO_TYPE=(\w+)", code):
        yield match.start(1), match.end(1), IO_TYPE_CHANGES.get(match.group(1), "LVCMOS33")


def drop_termination(code, masked, lines):
    for match in re.finditer(r"\s+DIFFRESISTOR=\w+", code):
        yield match.start(), match.end(), ""


def frequency_change(code, masked, lines):
    match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([\d.]+)', code)
    if match:
        value = float(match.group(1))
        for changed in (value * 2, value / 2):
            yield match.start(1), match.end(1), f"{changed:g}"


def ball_swap(code, masked, lines):
    match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', code)
    if not match:
        return
    for other in lines:
        found = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', other)
        if found and found.group(1) != match.group(1) and found.group(2) != match.group(2):
            yield match.start(2), match.end(2), found.group(2)


def drop_constraint(code, masked, lines):
    if re.match(r"\s*(LOCATE|IOBUF|FREQUENCY)\b", code):
        yield 0, 0, "# "


# Flow settings that a check reads
FLOW_OPTIONS = (r"--85k", r"--package\s+\S+", r"--speed\s+\S+", r"--lpf\s+\S+",
                r"--pre-place\s+\S+", r"--post-route\s+\S+", r"-D\s+SYNTHESIS", r"-Wall")


def drop_option(code, masked, lines):
    for option in FLOW_OPTIONS:
        for match in re.finditer(rf"(?<!\S){option}(?!\S)\s*", code):
            yield match.start(), match.end(), ""


def allow_timing_fail(code, masked, lines):
    match = re.search(r"(?<!\S)--85k(?!\S)", code)
    if match:
        yield match.start(), match.start(), "--timing-allow-fail "


OPERATORS = [
    Operator("invert_condition", ".sv", "negate an if condition", invert_condition),
    Operator("equality_flip", ".sv", "== to != or != to ==", equality_flip),
    Operator("relational_boundary", ".sv", "< to <=, > to >=, >= to >, <= to <", relational_boundary),
    Operator("sign_flip", ".sv", "binary + to - or - to +", sign_flip),
    Operator("bit_constant_flip", ".sv", "1'b1 to 1'b0 or '1 to '0 and back", bit_constant_flip),
    Operator("drop_term", ".sv", "drop one operand of && or ||", drop_term),
    Operator("off_by_one", ".sv", "integer literal plus or minus one", off_by_one),
    Operator("stuck_assignment", ".sv", "nonblocking assignment keeps its old value", stuck_assignment),
    Operator("io_type_change", ".lpf", "IO_TYPE changed to another standard", io_type_change),
    Operator("drop_termination", ".lpf", "DIFFRESISTOR dropped from an IOBUF", drop_termination),
    Operator("frequency_change", ".lpf", "FREQUENCY value doubled or halved", frequency_change),
    Operator("ball_swap", ".lpf", "LOCATE takes the ball of another port", ball_swap),
    Operator("drop_constraint", ".lpf", "LOCATE, IOBUF or FREQUENCY statement commented out", drop_constraint),
    Operator("drop_option", ".sh", "checked nextpnr, yosys or verilator option dropped", drop_option),
    Operator("allow_timing_fail", ".sh", "nextpnr told to accept failed timing", allow_timing_fail),
]

BY_NAME = {operator.name: operator for operator in OPERATORS}


def for_file(path):
    suffix = "." + path.rsplit(".", 1)[-1]
    return [operator for operator in OPERATORS if operator.suffix == suffix]
