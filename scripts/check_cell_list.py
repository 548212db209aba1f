#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT = 0.25
NAMES_SHOWN = 20
MASTER_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise CheckError(f"cannot read ({error})")


def read_names(path):
    try:
        lines = path.read_text().split()
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    return set(lines)


# def components

def def_instances(path):
    text = read_text(path)
    lines = text.splitlines()

    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            if start is not None:
                raise CheckError(f"line {number + 1}: second COMPONENTS section")
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise CheckError(f"line {number + 1}: cannot parse {line.strip()!r}")
            declared = int(words[1])
            start = number + 1
    if start is None:
        raise CheckError("no COMPONENTS section")

    instances = []
    statement = []
    statement_line = None
    for number in range(start, len(lines)):
        words = lines[number].split()
        if not words:
            continue
        if not statement and words[:2] == ["END", "COMPONENTS"]:
            break
        if not statement:
            statement_line = number + 1
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if (
            len(statement) < 4
            or statement[0] != "-"
            or not MASTER_NAME.match(statement[2])
            or (len(statement) > 4 and statement[3] != "+")
        ):
            text_shown = " ".join(statement)[:120]
            raise CheckError(f"line {statement_line}: cannot parse component {text_shown!r}")
        instances.append((statement[1], statement[2]))
        statement = []
    else:
        raise CheckError("no END COMPONENTS, the file is cut short")
    if statement:
        raise CheckError(f"line {statement_line}: component without closing ;")

    if len(instances) != declared:
        raise CheckError(f"COMPONENTS declares {declared} but {len(instances)} are listed")
    if not any(line.split()[:2] == ["END", "DESIGN"] for line in lines[number:]):
        raise CheckError("no END DESIGN, the file is cut short")
    return instances


# verilog netlist

VERILOG_TOKEN = re.compile(
    r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<directive>`[^\n]*)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<symbol>[()\[\]{},;:.=#'+\-*/?!~&|^<>@])
    """,
    re.VERBOSE | re.DOTALL,
)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specparam",
}


def verilog_tokens(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"line {line}: cannot parse Verilog text")
        if match.lastgroup not in ("space", "comment", "attribute", "directive"):
            tokens.append((match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def skip_balanced(tokens, index, opening, closing):
    depth = 0
    while index < len(tokens):
        if tokens[index][0] == opening:
            depth += 1
        elif tokens[index][0] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise CheckError(f"line {tokens[-1][1]}: unbalanced {opening}")


def instance_statement(statement):
    master, line = statement[0]
    index = 1
    if index < len(statement) and statement[index][0] == "#":
        index = skip_balanced(statement, index + 1, "(", ")")
    found = []
    while True:
        if index >= len(statement):
            raise CheckError(f"line {line}: cannot parse instance of {master}")
        name = statement[index][0]
        if not (re.match(r"^[A-Za-z_\\]", name)):
            raise CheckError(f"line {line}: cannot parse instance of {master}")
        index += 1
        if index < len(statement) and statement[index][0] == "[":
            index = skip_balanced(statement, index, "[", "]")
        if index >= len(statement) or statement[index][0] != "(":
            raise CheckError(f"line {line}: cannot parse instance of {master}")
        index = skip_balanced(statement, index, "(", ")")
        found.append(name)
        if index == len(statement):
            return found
        if statement[index][0] != ",":
            raise CheckError(f"line {line}: cannot parse instance of {master}")
        index += 1


def verilog_instances(path):
    tokens = verilog_tokens(read_text(path))
    modules = {}
    index = 0
    while index < len(tokens):
        word, line = tokens[index]
        if word != "module":
            raise CheckError(f"line {line}: expected module, found {word!r}")
        if index + 1 >= len(tokens):
            raise CheckError(f"line {line}: module without name")
        module = tokens[index + 1][0]
        index += 2
        while index < len(tokens) and tokens[index][0] != ";":
            index += 1
        index += 1

        contents = []
        statement = []
        while True:
            if index >= len(tokens):
                raise CheckError(f"module {module} has no endmodule, the file is cut short")
            token = tokens[index]
            index += 1
            if token[0] == "endmodule" and not statement:
                break
            if token[0] != ";":
                statement.append(token)
                continue
            if statement[0][0] not in DECLARATIONS:
                for name in instance_statement(statement):
                    contents.append((name, statement[0][0]))
            statement = []
        modules[module] = contents
    if not modules:
        raise CheckError("no module found")

    used = {master for contents in modules.values() for _, master in contents}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {len(tops)}: {' '.join(tops)}")

    instances = []

    def expand(module, prefix, depth):
        if depth > 64:
            raise CheckError(f"module {module} instantiates itself")
        for name, master in modules[module]:
            if master in modules:
                expand(master, f"{prefix}{name}/", depth + 1)
            else:
                instances.append((f"{prefix}{name}", master))

    expand(tops[0], "", 0)
    return instances


# rules

def check_file(path, approved, physical, macros):
    if path.name.endswith((".def", ".def.gz")):
        instances = def_instances(path)
    elif path.name.endswith((".v", ".v.gz", ".vg", ".sv")):
        instances = verilog_instances(path)
    else:
        raise CheckError("neither DEF (.def) nor Verilog netlist (.v)")

    standard = [(name, master) for name, master in instances if master not in macros]
    if not standard:
        raise CheckError("no standard-cell instance to count")
    off_list = [(name, master) for name, master in standard if master not in approved]
    counted = [master for _, master in standard if master not in physical]
    slvt = sum(1 for master in counted if master.endswith(SLVT_SUFFIX))
    share = slvt / len(counted) if counted else 0.0

    print(f"  instances    {len(instances)} (standard cells {len(standard)}, "
          f"macros {len(instances) - len(standard)}, tap, fill and decap {len(standard) - len(counted)})")
    print(f"  off-list     {len(off_list)}")
    for name, master in off_list[:NAMES_SHOWN]:
        print(f"    {name} {master}")
    if len(off_list) > NAMES_SHOWN:
        print(f"    and {len(off_list) - NAMES_SHOWN} more")
    if off_list:
        masters = Counter(master for _, master in off_list)
        print("  off-list masters " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    print(f"  SLVT         {slvt} of {len(counted)}, share {100 * share:.1f} % (limit {100 * SLVT_LIMIT:.0f} %)")
    return not off_list and share <= SLVT_LIMIT


def main():
    parser = argparse.ArgumentParser(description="Check saved layouts and netlists against the cell list.")
    parser.add_argument("files", nargs="*", type=Path, help="DEF files or gate-level Verilog netlists")
    parser.add_argument("--list-dir", required=True, type=Path,
                        help="cell list folder with approved.txt and physical.txt")
    parser.add_argument("--macro", action="append", default=[], help="macro master name, repeatable")
    parser.add_argument("--macro-file", type=Path, help="file of macro master names")
    arguments = parser.parse_args()

    try:
        approved = read_names(arguments.list_dir / "approved.txt")
        physical = read_names(arguments.list_dir / "physical.txt")
        macros = set(arguments.macro)
        if arguments.macro_file:
            macros |= read_names(arguments.macro_file)
        if not approved:
            raise CheckError("approved.txt is empty")
        if not physical <= approved:
            raise CheckError("physical.txt names masters that approved.txt lacks")
        # a standard cell given as a macro would be skipped unseen
        standard_macros = sorted(name for name in macros if "_ASAP7_75t_" in name)
        if standard_macros:
            raise CheckError(f"standard cells given as macros: {' '.join(standard_macros)}")
    except CheckError as error:
        print(f"check_cell_list: error: {error}", file=sys.stderr)
        return 1
    if not arguments.files:
        print("check_cell_list: error: no database given", file=sys.stderr)
        return 1

    failed = 0
    for path in arguments.files:
        print(path)
        try:
            passed = check_file(path, approved, physical, macros)
        except CheckError as error:
            print(f"  error        {error}")
            passed = False
        print("  PASS" if passed else "  FAIL")
        failed += not passed

    print(f"check_cell_list: {len(arguments.files)} files, {len(arguments.files) - failed} PASS, {failed} FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
