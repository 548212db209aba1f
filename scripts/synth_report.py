#!/usr/bin/env python3
"""Cell count, area and flops of a flat gate netlist, in total and by top-level unit."""
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$")
LIBERTY_FLOP = re.compile(r"^\s*ff\s*\(")
LIBERTY_LATCH = re.compile(r"^\s*latch\s*\(")
LIBERTY_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
UNIT = re.compile(r"^((?:[\w$]+\[\d+\]\.)*u_[\w$]+)\.")


class ReportError(Exception):
    pass


def open_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        return opener(path, "rt", encoding="ascii", errors="replace")
    except OSError as error:
        raise ReportError(f"{path}: {error}")


def read_liberty(path, cells):
    name = None
    with open_text(path) as handle:
        for line in handle:
            match = LIBERTY_CELL.match(line)
            if match:
                name = match.group(1)
                cells.setdefault(name, {"area": None, "kind": "logic"})
                continue
            if name is None:
                continue
            match = LIBERTY_AREA.match(line)
            if match and cells[name]["area"] is None:
                cells[name]["area"] = float(match.group(1))
            elif LIBERTY_FLOP.match(line):
                cells[name]["kind"] = "flop"
            elif LIBERTY_LATCH.match(line) and cells[name]["kind"] == "logic":
                cells[name]["kind"] = "latch"
            elif LIBERTY_GATE.match(line):
                cells[name]["kind"] = "clock gate"


def read_lef_sizes(path):
    sizes = {}
    name = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def read_instances(path, top):
    instances = []
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = len(words) > 1 and re.match(rf"{re.escape(top)}\b", words[1]) is not None
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            if not inside or words[0] in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            match = INSTANCE.match(line)
            if match:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise ReportError(f"{path}: no instance found in module {top}")
    return instances


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", type=Path, action="append", default=[], help="Liberty file")
    parser.add_argument("--macro-lef", type=Path, action="append", default=[], help="LEF of a macro")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.lib:
            read_liberty(path, cells)
        macros = {}
        for path in arguments.macro_lef:
            macros.update(read_lef_sizes(path))
        instances = read_instances(arguments.netlist, arguments.top)
    except ReportError as error:
        print(f"synth_report: error: {error}", file=sys.stderr)
        return 1

    units = defaultdict(lambda: defaultdict(float))
    totals = defaultdict(float)
    masters = defaultdict(int)
    unknown = set()
    for master, name in instances:
        unit = units[unit_of(name)]
        if master in macros:
            unit["macros"] += 1
            unit["macro area"] += macros[master]
            totals["macros"] += 1
            totals["macro area"] += macros[master]
            masters[master] += 1
            continue
        cell = cells.get(master)
        if cell is None or cell["area"] is None:
            unknown.add(master)
            continue
        unit["cells"] += 1
        unit["cell area"] += cell["area"]
        totals["cells"] += 1
        totals["cell area"] += cell["area"]
        if cell["kind"] == "flop":
            unit["flops"] += 1
            totals["flops"] += 1
        elif cell["kind"] == "clock gate":
            totals["clock gates"] += 1
        elif cell["kind"] == "latch":
            totals["latches"] += 1
    if unknown:
        print(f"synth_report: error: masters without area: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    print(f"standard cells      {int(totals['cells']):>9}")
    print(f"standard-cell area  {totals['cell area']:>12.2f} um2")
    print(f"flops               {int(totals['flops']):>9}")
    print(f"clock gates         {int(totals['clock gates']):>9}")
    print(f"latches             {int(totals['latches']):>9}")
    print(f"macros              {int(totals['macros']):>9}")
    print(f"macro area          {totals['macro area']:>12.2f} um2")
    for master in sorted(masters):
        print(f"  {master:<22} {masters[master]:>4}")
    print()
    print(f"{'unit':<40} {'cells':>8} {'flops':>7} {'cell um2':>10} {'macros':>6} {'macro um2':>10}")
    for name in sorted(units):
        unit = units[name]
        print(f"{name:<40} {int(unit['cells']):>8} {int(unit['flops']):>7} {unit['cell area']:>10.2f}"
              f" {int(unit['macros']):>6} {unit['macro area']:>10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
