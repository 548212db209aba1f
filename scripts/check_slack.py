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
    parser = argparse.ArgumentParser(description="hold a stage's worst slack to a bound")
    parser.add_argument("report", type=Path, help="timing report with a line 'wns VALUE' in ps")
    parser.add_argument("--min-ps", type=float, required=True, help="lowest slack that passes")
    parser.add_argument("--key", required=True, help="row of the pending list that may excuse a miss")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args()

    if not arguments.report.exists():
        sys.exit(f"check_slack: {arguments.report} is missing")
    match = None
    for line in arguments.report.read_text().splitlines():
        match = re.fullmatch(r"wns\s+(-?[0-9]+(?:\.[0-9]+)?)", line.strip())
        if match:
            break
    if not match:
        sys.exit(f"check_slack: no 'wns' line in {arguments.report}")

    slack = float(match.group(1))
    if slack >= arguments.min_ps:
        print(f"check_slack: {arguments.report} wns {slack} ps, bound {arguments.min_ps} ps, PASS")
        return
    if arguments.key in read_pending(arguments.pending):
        print(f"check_slack: {arguments.report} wns {slack} ps, bound {arguments.min_ps} ps, listed as {arguments.key}")
        return
    sys.exit(f"check_slack: {arguments.report} wns {slack} ps is below {arguments.min_ps} ps, FAIL")


if __name__ == "__main__":
    main()
