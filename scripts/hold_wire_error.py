#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_table(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"hold_wire_error: {path}:{number}: not two columns")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"hold_wire_error: {path}:{number}: not a number")
    if not slacks:
        sys.exit(f"hold_wire_error: {path} is empty")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="how far estimated wires misread hold against extracted ones")
    parser.add_argument("prefix", help="the tables' common prefix, as WIRE_ERROR_OUT")
    parser.add_argument("--near", type=float, default=20.0, help="ends within this extracted slack, in ps")
    arguments = parser.parse_args()

    extracted = read_table(Path(f"{arguments.prefix}_extracted.tsv"))
    for name in ("global_route", "placement"):
        estimated = read_table(Path(f"{arguments.prefix}_{name}.tsv"))
        near = sorted(estimated[end] - slack for end, slack in extracted.items()
                      if end in estimated and slack < arguments.near)
        if not near:
            sys.exit(f"hold_wire_error: no end within {arguments.near} ps on both {name} and extracted wires")
        print(f"{name}: {len(near)} ends within {arguments.near:g} ps extracted, estimate less extracted: "
              f"median {quantile(near, 0.5):.2f}, 95% {quantile(near, 0.95):.2f}, 99% {quantile(near, 0.99):.2f}, "
              f"largest {near[-1]:.2f} ps")


if __name__ == "__main__":
    main()
