#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TITLE = re.compile(r"^(\S+), (\d+) (.+)$")
HEADER = ["level", "cells", "ends", "cell_ps", "wire_ps", "share_ps", "sizes"]
# rows as scripts/clock_levels.tcl writes them, the level's name in the first 26 characters
LEVEL_WIDTH = 26
ROW = re.compile(r"^\s*(\d+|-)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?:\s+(.*))?$")
TOTAL = re.compile(r"^total\s+(\d+)\s+(-?[\d.]+)\s+mean arrival (-?[\d.]+) ps$")
TAP = re.compile(r"^tap (\d+) (\S+)\s+(\d+) pads, input (-?[\d.]+) ps,\s+(\d+) registers at (-?[\d.]+) ps$")


def fail(message):
    sys.exit(f"compare_clock_levels: {message}")


# {section title: {"levels": {level: (cells, share)}, "mean": ps}} and {tap: (size, input, mean)}, in the
# report's order
def read_report(path):
    if not path.is_file():
        fail(f"no report {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner "):
        fail(f"{path}:1: not a clock levels report")
    sections = {}
    taps = {}
    section = None
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith(("columns:", "share_ps ")) or line.split() == HEADER:
            continue
        if line.endswith("taps: arrival at the tap's input and the mean of its registers"):
            section = "taps"
            continue
        if section == "taps":
            match = TAP.match(line)
            if not match:
                fail(f"{where}: cannot read '{line}'")
            taps[int(match[1])] = (match[2], float(match[4]), float(match[6]))
            continue
        match = TITLE.match(line)
        if match and not line.startswith("total"):
            # the two layouts may reach a different number of pins, so sections pair by clock and kind
            section = re.sub(r", \d+ ", ", ", line)
            sections[section] = {"levels": {}, "mean": None, "title": line}
            continue
        if section is None:
            fail(f"{where}: '{line}' comes before any clock")
        match = TOTAL.match(line)
        if match:
            sections[section]["mean"] = float(match[3])
            continue
        level = line[:LEVEL_WIDTH].strip()
        match = ROW.match(line[LEVEL_WIDTH:])
        if not level or not match:
            fail(f"{where}: cannot read '{line}'")
        cells = 0 if match[1] == "-" else int(match[1])
        sections[section]["levels"][level] = (cells, float(match[5]))
    if not sections:
        fail(f"{path} holds no clock")
    for title, section in sections.items():
        if section["mean"] is None:
            fail(f"{path}: '{title}' has no total line")
    return sections, taps


def merged(first, second):
    keys = list(first)
    keys += [key for key in second if key not in first]
    return keys


def cell(value, form):
    return "-" if value is None else format(value, form)


def main():
    parser = argparse.ArgumentParser(description="two clock levels reports side by side")
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--names", nargs=2, default=["first", "second"], help="a short name for each report")
    arguments = parser.parse_args()
    first_name, second_name = arguments.names

    first, first_taps = read_report(arguments.first)
    second, second_taps = read_report(arguments.second)
    print(f"{first_name}: {arguments.first}")
    print(f"{second_name}: {arguments.second}")
    print("shares in ps of the mean arrival, as in each report; change is the second less the first")
    for title in merged(first, second):
        one = first.get(title, {"levels": {}, "mean": None})
        other = second.get(title, {"levels": {}, "mean": None})
        print()
        print(" / ".join(dict.fromkeys(part["title"] for part in (first.get(title), second.get(title)) if part)))
        print(f"{'level':26s} {'cells':>8s} {'cells':>8s} {'share':>8s} {'share':>8s} {'change':>8s}")
        print(f"{'':26s} {first_name:>8s} {second_name:>8s} {first_name:>8s} {second_name:>8s}")
        for level in merged(one["levels"], other["levels"]):
            cells_one, share_one = one["levels"].get(level, (None, None))
            cells_other, share_other = other["levels"].get(level, (None, None))
            change = None if share_one is None or share_other is None else share_other - share_one
            print(f"{level:26s} {cell(cells_one, 'd'):>8s} {cell(cells_other, 'd'):>8s} {cell(share_one, '.1f'):>8s} "
                  f"{cell(share_other, '.1f'):>8s} {cell(change, '+.1f'):>8s}")
        change = None if one["mean"] is None or other["mean"] is None else other["mean"] - one["mean"]
        print(f"{'mean arrival':26s} {'':>8s} {'':>8s} {cell(one['mean'], '.1f'):>8s} {cell(other['mean'], '.1f'):>8s} "
              f"{cell(change, '+.1f'):>8s}")

    if first_taps or second_taps:
        print()
        print("taps: input arrival and the mean of the tap's registers, in ps")
        print(f"{'tap':>4s} {'input':>8s} {'input':>8s} {'mean':>8s} {'mean':>8s} {'change':>8s}")
        print(f"{'':>4s} {first_name:>8s} {second_name:>8s} {first_name:>8s} {second_name:>8s}")
        for tap in sorted(set(first_taps) | set(second_taps)):
            _, input_one, mean_one = first_taps.get(tap, (None, None, None))
            _, input_other, mean_other = second_taps.get(tap, (None, None, None))
            change = None if mean_one is None or mean_other is None else mean_other - mean_one
            print(f"{tap:4d} {cell(input_one, '.1f'):>8s} {cell(input_other, '.1f'):>8s} {cell(mean_one, '.1f'):>8s} "
                  f"{cell(mean_other, '.1f'):>8s} {cell(change, '+.1f'):>8s}")


if __name__ == "__main__":
    main()
