#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path


def keep_worst(slacks, end, slack):
    slacks[end] = min(slack, slacks.get(end, slack))


def read_flow(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"setup_gap: {path}:{number}: not two columns")
        try:
            keep_worst(slacks, fields[0], float(fields[1]))
        except ValueError:
            sys.exit(f"setup_gap: {path}:{number}: not a number")
    if not slacks:
        sys.exit(f"setup_gap: {path} is empty")
    return slacks


# Sign-off's facts table has one line an end and path group, with the slack in ns and whether the end
# is a port.
def read_signoff(path):
    slacks = {}
    ports = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
            continue
        if len(fields) != 7:
            sys.exit(f"setup_gap: {path}:{number}: a setup slack line without seven columns")
        try:
            keep_worst(slacks, fields[5], float(fields[4]) * 1000.0)
        except ValueError:
            sys.exit(f"setup_gap: {path}:{number}: not a number")
        if fields[3] == "1":
            ports.add(fields[5])
    if not slacks:
        sys.exit(f"setup_gap: no setup slack in {path}")
    return slacks, ports


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def summary(name, gaps):
    gaps = sorted(gaps)
    return (f"{name}: {len(gaps)} ends, flow less sign-off: smallest {gaps[0]:.2f}, 1% {quantile(gaps, 0.01):.2f}, "
            f"median {quantile(gaps, 0.5):.2f}, 95% {quantile(gaps, 0.95):.2f}, 99% {quantile(gaps, 0.99):.2f}, "
            f"largest {gaps[-1]:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description="how far the flow's setup slack at SS lies from sign-off's")
    parser.add_argument("flow", type=Path, help="the flow's table, end and slack in ps")
    parser.add_argument("signoff", type=Path, help="sign-off's facts table of the SS corner (sta.tsv)")
    parser.add_argument("--near", type=float, default=30.0, help="ends within this sign-off slack, in ps")
    parser.add_argument("--share", type=float, default=1.0, help="share of the near ends the margin covers")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff, ports = read_signoff(arguments.signoff)
    common = [end for end in signoff if end in flow]
    missing = len(signoff) - len(common)
    print(f"{len(signoff)} ends in sign-off, {len(flow)} in the flow, {len(common)} in both")
    if missing > 0.01 * len(signoff):
        sys.exit(f"setup_gap: {missing} of sign-off's ends are not in the flow's table")

    print(summary("all ends", [flow[end] - signoff[end] for end in common]))
    print(summary("register and macro ends", [flow[end] - signoff[end] for end in common if end not in ports]))
    if any(end in ports for end in common):
        print(summary("port ends", [flow[end] - signoff[end] for end in common if end in ports]))
    near = sorted(flow[end] - signoff[end] for end in common if signoff[end] < arguments.near)
    if not near:
        sys.exit(f"setup_gap: no end within {arguments.near:g} ps in sign-off")
    print(summary(f"ends within {arguments.near:g} ps in sign-off", near))
    worst_flow = min(flow.values())
    worst_signoff = min(signoff.values())
    print(f"worst setup: flow {worst_flow:.2f} ps, sign-off {worst_signoff:.2f} ps")
    print(f"margin: {math.ceil(quantile(near, arguments.share))} ps covers {arguments.share:.0%} of the {len(near)} near ends")


if __name__ == "__main__":
    main()
