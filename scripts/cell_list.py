#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBRARY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
CORNER = "SS"

REASON_DRIVE = "drive below x1"
REASON_GROUP = "group of three or more inputs"
REASON_BOTH = "drive below x1 and group of three or more inputs"


class ListError(Exception):
    pass


# liberty reading

LIBERTY_TOKEN = re.compile(
    r"""
      (?P<space>(?:\s|\\\n)+)
    | (?P<comment>/\*.*?\*/)
    | (?P<group>(?P<group_name>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{)
    | (?P<complex>\w+\s*\((?:"[^"]*"|[^)"])*\)\s*;?)
    | (?P<simple>(?P<attr_name>\w+)\s*:\s*(?P<attr_value>"[^"]*"|[^;\n]*?)\s*(?:;|\n))
    | (?P<close>\})
    """,
    re.VERBOSE | re.DOTALL,
)


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="ascii", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ListError(f"{path}: cannot read ({error})")


def read_liberty(path):
    text = read_text(path)
    cells = {}
    stack = []
    cell = None
    pin = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ListError(f"{path}:{line}: cannot parse Liberty text")
        position = match.end()
        kind = match.lastgroup
        if kind == "group":
            name = match.group("group_name")
            argument = match.group("group_args").strip().strip('"')
            stack.append(name)
            if name == "cell" and len(stack) == 2:
                cell = {"pins": {}, "file": path}
                if argument in cells:
                    raise ListError(f"{path}: cell {argument} defined twice")
                cells[argument] = cell
            elif name == "pin" and cell is not None and stack[-2] == "cell":
                pin = {"direction": None, "function": None}
                cell["pins"][argument] = pin
        elif kind == "simple" and pin is not None and stack[-1] == "pin":
            name = match.group("attr_name")
            if name in ("direction", "function"):
                pin[name] = match.group("attr_value").strip().strip('"')
        elif kind == "close":
            if not stack:
                line = text.count("\n", 0, position) + 1
                raise ListError(f"{path}:{line}: unbalanced closing brace")
            name = stack.pop()
            if name == "pin":
                pin = None
            elif name == "cell" and len(stack) == 1:
                cell = None
    if stack:
        raise ListError(f"{path}: file ends inside group {stack[-1]}")
    if not cells:
        raise ListError(f"{path}: no cell groups found")
    return cells


def read_lef_macros(path):
    macros = {}
    name = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            name = words[1]
            macros[name] = {}
        elif name is None:
            continue
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            macros[name][pin] = "SIGNAL"
        elif words[0] == "USE" and pin is not None and len(words) >= 2:
            macros[name][pin] = words[1].rstrip(";")
        elif words[0] == "END" and len(words) >= 2:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    if not macros:
        raise ListError(f"{path}: no MACRO found")
    return macros


# boolean functions as truth tables

def parse_function(text, variables):
    size = 1 << len(variables)
    full = (1 << size) - 1
    tables = {}
    for index, variable in enumerate(variables):
        bits = 0
        for row in range(size):
            if row >> index & 1:
                bits |= 1 << row
        tables[variable] = bits

    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError("missing )")
        elif token == "!":
            value = full & ~primary()
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in tables:
            value = tables[token]
        else:
            raise ValueError(f"unexpected {token!r}")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"trailing {tokens[position]!r}")
    return result


def expected_function(family, groups, pin_groups):
    gate_and = " * ".join
    gate_or = " + ".join
    if family in ("AO", "AOI"):
        text = gate_or(f"({gate_and(pins)})" for pins in pin_groups)
    elif family in ("OA", "OAI"):
        text = gate_and(f"({gate_or(pins)})" for pins in pin_groups)
    else:
        # compound cells nest left to right, A2O1A1I is !(((A1 A2) + B) C)
        operators = re.findall(r"[AO]", family)
        text = ""
        for operator, pins in zip(operators, pin_groups):
            join = gate_and if operator == "A" else gate_or
            text = f"({join(([text] if text else []) + pins)})"
    if family.endswith("I"):
        text = f"!({text})"
    return text


# name classification

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9_]+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
BASE_NAME = re.compile(
    r"^(?P<family>[A-Z][A-Z0-9]*)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<suffix>f|DC)?$"
)
AND_OR_FAMILY = re.compile(r"^(?P<kind>AOI|OAI|AO|OA)(?P<groups>[1-9]+)$")
COMPOUND_FAMILY = re.compile(r"^(?:[AO][1-9])+I$")
PLAIN_FAMILIES = [
    re.compile(r"^(AND|OR|NAND|NOR)[2-5]$"),
    re.compile(r"^XN?OR2$"),
    re.compile(r"^MAJI?$"),
    re.compile(r"^(FA|HA)$"),
    re.compile(r"^(INV|BUF|CKINVDC)$"),
    re.compile(r"^HB[1-4]$"),
    re.compile(r"^TIE(HI|LO)$"),
    re.compile(r"^(DFFASRHQN|DFFHQN|DFFHQ|DFFLQN|DFFLQ|DHL|DLL|SDFH|SDFL|ICG)$"),
]


def drive_strength(text):
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def group_pins(cell_name, pins):
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    groups = {}
    for name in inputs:
        if not re.fullmatch(r"[A-Z][0-9]*", name):
            raise ListError(f"{cell_name}: input pin {name} does not follow the group naming")
        groups.setdefault(name[0], []).append(name)
    return [groups[letter] for letter in sorted(groups)]


def confirm_groups(cell_name, family, groups, pins):
    pin_groups = group_pins(cell_name, pins)
    if [len(pins_in_group) for pins_in_group in pin_groups] != groups:
        raise ListError(
            f"{cell_name}: name gives groups {groups}, Liberty input pins give "
            f"{[len(p) for p in pin_groups]}"
        )
    outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
    if len(outputs) != 1 or not outputs[0]["function"]:
        raise ListError(f"{cell_name}: expected one output pin with a function")
    variables = [name for group in pin_groups for name in group]
    try:
        liberty = parse_function(outputs[0]["function"], variables)
        expected = parse_function(expected_function(family, groups, pin_groups), variables)
    except (ValueError, IndexError) as error:
        raise ListError(f"{cell_name}: cannot evaluate function ({error})")
    if liberty != expected:
        raise ListError(
            f"{cell_name}: Liberty function {outputs[0]['function']!r} does not match "
            f"groups {groups} from the name"
        )


def classify(cell_name, pins):
    match = CELL_NAME.match(cell_name)
    if match is None:
        raise ListError(f"{cell_name}: cannot classify, not an ASAP7 R, L or SL master name")
    base = match.group("base")
    if not any(pin["direction"] in ("input", "output", "inout") for pin in pins.values()):
        return None, False

    match = BASE_NAME.match(base)
    if match is None:
        raise ListError(f"{cell_name}: cannot classify, no drive strength in the name")
    family = match.group("family")
    weak = drive_strength(match.group("drive")) < 1.0

    dense = False
    confirmed = False
    and_or = AND_OR_FAMILY.match(family)
    if and_or:
        groups = [int(digit) for digit in and_or.group("groups")]
        confirm_groups(cell_name, and_or.group("kind"), groups, pins)
        dense = max(groups) >= 3
        confirmed = True
    elif COMPOUND_FAMILY.match(family):
        groups = [int(digit) for digit in re.findall(r"\d", family)]
        confirm_groups(cell_name, family, groups, pins)
        dense = max(groups) >= 3
        confirmed = True
    elif not any(pattern.match(family) for pattern in PLAIN_FAMILIES):
        raise ListError(f"{cell_name}: cannot classify, unknown family {family}")

    if weak and dense:
        return REASON_BOTH, confirmed
    if weak:
        return REASON_DRIVE, confirmed
    if dense:
        return REASON_GROUP, confirmed
    return None, confirmed


# file selection

def find_one(directory, pattern):
    matches = sorted(directory.glob(pattern))
    if not matches:
        raise ListError(f"no file {pattern} in {directory}")
    if len(matches) > 1:
        names = ", ".join(path.name for path in matches)
        raise ListError(f"more than one file {pattern} in {directory}: {names}")
    return matches[0]


def default_directory(option, below):
    if option:
        return Path(option)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ListError("FLOW_HOME is not set and no directory was given")
    return Path(flow_home) / "platforms" / "asap7" / below


def main():
    parser = argparse.ArgumentParser(description="Generate the approved ASAP7 cell list.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--lib-dir", help="Liberty folder (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--lef-dir", help="LEF folder (default $FLOW_HOME/platforms/asap7/lef)")
    arguments = parser.parse_args()

    try:
        library_directory = default_directory(arguments.lib_dir, "lib/NLDM")
        lef_directory = default_directory(arguments.lef_dir, "lef")
        if not library_directory.is_dir():
            raise ListError(f"Liberty folder {library_directory} does not exist")
        if not any(library_directory.glob("*.lib*")):
            raise ListError(f"no Liberty file in {library_directory}")

        sources = []
        masters = {}
        for flavour, tag in VT_FLAVOURS.items():
            cells = {}
            for group in LIBRARY_GROUPS:
                path = find_one(library_directory, f"asap7sc7p5t_{group}_{flavour}_{CORNER}_nldm_*.lib*")
                sources.append(path)
                for name, cell in read_liberty(path).items():
                    if not name.endswith(f"_ASAP7_75t_{tag}"):
                        raise ListError(f"{path}: cell {name} is not a {flavour} master")
                    if name in cells:
                        raise ListError(f"{name} is defined in {cells[name]['file']} and {path}")
                    cells[name] = cell

            # tap, fill and decap cells exist only in the LEF
            lef_path = find_one(lef_directory, f"asap7sc7p5t_28_{tag}_1x_*.lef")
            sources.append(lef_path)
            for name, lef_pins in read_lef_macros(lef_path).items():
                if name in cells:
                    continue
                signal = [pin for pin, use in lef_pins.items() if use not in ("POWER", "GROUND")]
                if signal:
                    raise ListError(
                        f"{lef_path}: {name} has signal pins {signal} but no Liberty view"
                    )
                cells[name] = {"pins": {}, "file": lef_path}

            for name, cell in cells.items():
                reason, confirmed = classify(name, cell["pins"])
                masters[name] = (flavour, reason, not cell["pins"], confirmed)
    except ListError as error:
        print(f"cell_list: error: {error}", file=sys.stderr)
        return 1

    approved = sorted(name for name, value in masters.items() if value[1] is None)
    removed = sorted(name for name, value in masters.items() if value[1] is not None)
    physical = sorted(name for name, value in masters.items() if value[2])
    confirmed = sum(1 for value in masters.values() if value[3])

    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    (output / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (output / "removed.txt").write_text("".join(f"{name}\n" for name in removed))
    (output / "dont_use.txt").write_text("".join(f"{name}\n" for name in removed))
    (output / "physical.txt").write_text("".join(f"{name}\n" for name in physical))
    (output / "reasons.txt").write_text(
        "".join(f"{name} {masters[name][1]}\n" for name in removed)
    )
    (output / "sources.txt").write_text("".join(f"{path.resolve()}\n" for path in sources))

    reasons = {
        REASON_DRIVE: "drive below x1 only",
        REASON_GROUP: "group of three or more inputs only",
        REASON_BOTH: "both rules",
    }
    lines = [f"{'flavour':<8} {'kept':>6} {'removed':>8} {'total':>6}"]
    for flavour in list(VT_FLAVOURS) + ["total"]:
        chosen = [value for value in masters.values() if flavour in ("total", value[0])]
        kept = sum(1 for value in chosen if value[1] is None)
        lines.append(f"{flavour:<8} {kept:>6} {len(chosen) - kept:>8} {len(chosen):>6}")
    lines.append("")
    lines.append(f"{'removal reason':<36} " + " ".join(f"{flavour:>5}" for flavour in VT_FLAVOURS) + f" {'total':>6}")
    for reason, label in reasons.items():
        row = [sum(1 for value in masters.values() if value[0] == flavour and value[1] == reason)
               for flavour in VT_FLAVOURS]
        lines.append(f"{label:<36} " + " ".join(f"{count:>5}" for count in row) + f" {sum(row):>6}")
    lines.append("")
    lines.append(f"kept masters without a signal pin: {len(physical)}")
    lines.append(f"AND-OR group sizes confirmed against the Liberty function: {confirmed} masters")
    (output / "counts.txt").write_text("\n".join(lines) + "\n")

    print("\n".join(lines))
    print(f"cell_list: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
