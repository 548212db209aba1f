#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

COLUMNS = ["clock", "registers", "min_ps", "mean_ps", "max_ps", "skew_ps", "sram_pins", "sram_ps", "port_regs",
           "port_ps", "limit_ps"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


# One corner's clock report, as scripts/clock_report.tcl writes it: {clock: {column: value}}.
def read_report(path, corner):
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise Unreadable(f"{path} is empty")
    if not lines[0].startswith(f"corner {corner}, layout "):
        raise Unreadable(f"{path}:1: not the report of corner {corner}")
    if len(lines) < 2 or lines[1].split() != COLUMNS:
        raise Unreadable(f"{path}:2: not the clock table's header")
    clocks = {}
    ended = set()
    for number_, line in enumerate(lines[2:], 3):
        where = f"{path}:{number_}"
        if line.startswith("balance "):
            ended.add("balance")
            continue
        if line.startswith("columns: "):
            ended.add("columns")
            continue
        fields = line.split()
        if ended or len(fields) != len(COLUMNS):
            raise Unreadable(f"{where}: cannot read '{line}'")
        row = {}
        for column, text in zip(COLUMNS[1:], fields[1:]):
            row[column] = None if column == "sram_ps" and text == "-" else number(text, where)
        clocks[fields[0]] = row
    if ended != {"balance", "columns"}:
        raise Unreadable(f"{path}: the report ends before its balance and columns lines")
    return clocks


def bounds(pairs, name):
    found = {}
    for pair in pairs:
        corner, _, value = pair.partition("=")
        try:
            found[corner] = float(value)
        except ValueError:
            sys.exit(f"check_clock_balance: --{name} {pair} is not CORNER=PS")
    return found


def main():
    parser = argparse.ArgumentParser(description="SRAM clock pins and port registers against the clock's register mean")
    parser.add_argument("--report", action="append", default=[], help="CORNER=PATH of a clock report")
    parser.add_argument("--sram", action="append", default=[], help="CORNER=PS, the bound of the SRAM clock pins")
    parser.add_argument("--port", action="append", default=[], help="CORNER=PS, the bound of the port registers")
    parser.add_argument("--clock", default="clk_core")
    arguments = parser.parse_args()

    reports = {corner: Path(path) for corner, _, path in (pair.partition("=") for pair in arguments.report)}
    sram = bounds(arguments.sram, "sram")
    port = bounds(arguments.port, "port")
    if not reports or set(sram) - set(reports) or set(port) - set(reports):
        sys.exit("check_clock_balance: every bounded corner needs a --report")

    failures = 0
    for corner, path in reports.items():
        try:
            clocks = read_report(path, corner)
            if arguments.clock not in clocks:
                raise Unreadable(f"{path}: no row for {arguments.clock}")
            row = clocks[arguments.clock]
            if corner in sram and (not row["sram_pins"] or row["sram_ps"] is None):
                raise Unreadable(f"{path}: {arguments.clock} reaches no SRAM clock pin")
        except Unreadable as error:
            print(f"FAIL  {corner}: {error}")
            failures += 1
            continue
        for name, limits, figure, count in (("SRAM clock pins", sram, row["sram_ps"], row["sram_pins"]),
                                            ("port registers", port, row["port_ps"], row["port_regs"])):
            if corner not in limits:
                continue
            verdict = "ok  " if figure <= limits[corner] else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}  {corner}: {count:.0f} {name} of {arguments.clock} within {figure:.1f} ps of the "
                  f"register mean, bound {limits[corner]:g} ps")
    print(f"clock balance: {'failed' if failures else 'passed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
