#!/usr/bin/env python3
"""Setup ends of one layout timed at two sets of clock periods, by path group.

Each input is the table that scripts/period_screen.tcl writes for one SDC. The loss of an end is its
slack at the reference periods less its slack at the new ones; an end fails when its slack at the new
periods is negative.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

# first match wins: ports by the start or end, units by the end register
GROUPS = [
    ("track input ports", "start", r"^(trk_valid|trk_last|trk_keep|trk_event|trk_data)"),
    ("track ready", "end", r"^trk_ready$"),
    ("decision outputs", "end", r"^dec_"),
    ("AXI", "start", r"^axi_"),
    ("AXI", "end", r"^axi_"),
    ("AXI", "end", r"^u_(axi_lite_slave|register_file|table_loader)\."),
    ("seed FIFO", "end", r"^u_seed_link\."),
    ("seed FIFO", "start", r"^(seed_|u_seed_link\.)"),
    ("resets", "start", r"^rst_"),
    ("scan ports", "start", r"^scan_"),
    ("lanes", "end", r"^g_lane\["),
    ("track buffer", "end", r"^u_track_buffer\."),
    ("bundle memories", "end", r"^g_slot\["),
    ("running sums", "end", r"^u_cone_gather\.(g_seed\[\d+\]\.)?sum_"),
    ("gatherer comparators and queues", "end", r"^u_cone_gather\."),
    ("crossbar", "end", r"^u_fit_crossbar\."),
    ("vertex and chi-square", "end", r"^g_engine\[\d+\]\.u_fit_engine\.(vertex|chi|fit_|result|out)"),
    ("fit multipliers", "end", r"^g_engine\["),
    ("selector", "end", r"^u_pair_selector\."),
]


def group_of(row):
    for name, field, pattern in GROUPS:
        if re.search(pattern, row[field]):
            return name
    return "other"


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        return {}
    for key in ("end", "start", "source_clock", "target_clock", "slack_ps", "levels"):
        if key not in rows[0]:
            sys.exit(f"period screen: {path} has no column {key}")
    table = {}
    for row in rows:
        row["slack"] = float(row["slack_ps"])
        row["levels"] = int(row["levels"])
        table[row["end"]] = row
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="table at the reference periods")
    parser.add_argument("new", help="table at the new periods")
    parser.add_argument("--slack-limit", type=float, required=True,
                        help="the slack below which the tables list every end, in ps")
    args = parser.parse_args()

    reference = read(args.reference)
    new = read(args.new)
    if not new:
        sys.exit(f"period screen: {args.new} lists no end")

    # loss by clock pair, from ends listed at both periods
    losses = defaultdict(list)
    for end, row in new.items():
        if end in reference:
            pair = (row["source_clock"], row["target_clock"])
            losses[pair].append(reference[end]["slack"] - row["slack"])
    print("loss of slack by clock pair (ends listed at both periods)")
    print(f"{'launch':<10} {'capture':<10} {'ends':>6} {'min ps':>8} {'max ps':>8}")
    for (source, target), values in sorted(losses.items()):
        print(f"{source:<10} {target:<10} {len(values):>6} {min(values):>8.1f} {max(values):>8.1f}")

    # an end that fails at the new periods and is missing at the reference lost more than the limit allows
    unexplained = [end for end, row in new.items() if row["slack"] < 0 and end not in reference
                   and row["slack"] + args.slack_limit >= 0]
    failing = defaultdict(list)
    for row in new.values():
        if row["slack"] < 0:
            failing[group_of(row)].append(row)
    print()
    print(f"failing ends at the new periods: {sum(len(rows) for rows in failing.values())}")
    print(f"{'group':<34} {'ends':>6} {'worst ps':>9} {'levels':>7}  worst path")
    for name in sorted(failing, key=lambda key: min(row['slack'] for row in failing[key])):
        rows = sorted(failing[name], key=lambda row: row["slack"])
        worst = rows[0]
        print(f"{name:<34} {len(rows):>6} {worst['slack']:>9.1f} {worst['levels']:>7}  "
              f"{worst['start']} -> {worst['end']} ({worst['source_clock']} to {worst['target_clock']})")
    near = defaultdict(int)
    for row in new.values():
        if 0 <= row["slack"] < 20:
            near[group_of(row)] += 1
    print()
    print("ends with 0 to 20 ps at the new periods: " +
          ", ".join(f"{name} {count}" for name, count in sorted(near.items(), key=lambda item: -item[1])))
    if unexplained:
        print(f"period screen: {len(unexplained)} failing ends are missing at the reference periods, such as {unexplained[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
