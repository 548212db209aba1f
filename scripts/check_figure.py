#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="hold a figure of a stage report to a bound")
    parser.add_argument("report", type=Path, help="report with a line 'FIELD VALUE'")
    parser.add_argument("--field", default="wns", help="name of the figure's line")
    bounds = parser.add_mutually_exclusive_group(required=True)
    bounds.add_argument("--min", type=float, help="lowest value that passes")
    bounds.add_argument("--max", type=float, help="highest value that passes")
    parser.add_argument("--key", required=True, help="row of the pending list that may excuse a miss")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args()

    if not arguments.report.exists():
        sys.exit(f"check_figure: {arguments.report} is missing")
    match = None
    for line in arguments.report.read_text().splitlines():
        match = re.fullmatch(re.escape(arguments.field) + r"\s+(-?[0-9]+(?:\.[0-9]+)?)", line.strip())
        if match:
            break
    if not match:
        sys.exit(f"check_figure: no '{arguments.field}' line in {arguments.report}")

    value = float(match.group(1))
    if arguments.min is not None:
        passed = value >= arguments.min
        bound = f"at least {arguments.min:g}"
    else:
        passed = value <= arguments.max
        bound = f"at most {arguments.max:g}"
    figure = f"check_figure: {arguments.report} {arguments.field} {value:g}, {bound}"
    if passed:
        print(f"{figure}, PASS")
        return
    if arguments.key in read_pending(arguments.pending):
        print(f"{figure}, missed and listed as {arguments.key}")
        return
    sys.exit(f"{figure}, FAIL")

if __name__ == "__main__":
    main()
