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


OUTPUT_PINS = re.compile(r"/(Y|Q|QN|CON|SN|GCLK|rd_out\[\d+\]|rdata\[\d+\]|\w*out\w*(\[\d+\])?)$")
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)")


def budgets(path):
    """Each path of a full_clock_expanded report with input pins, split into its parts in ps."""
    with open(path) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        launch, capture = block.split("data arrival time", 1)
        parts = {"launch": 0.0, "clock_to_q": 0.0, "cells": 0.0, "wires": 0.0, "levels": 0}
        state = "clock"
        for line in launch.splitlines():
            external = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay", line)
            if external:
                parts["input_delay"] = float(external.group(1))
                parts["launch"] = float(external.group(2)) - parts["input_delay"]
                state = "data"
                continue
            match = LINE.match(line)
            if not match:
                continue
            increment, time, pin = float(match.group(1)), float(match.group(2)), match.group(3)
            if state == "clock":
                if pin.startswith(start + "/"):
                    parts["launch"] = time
                    state = "start"
                continue
            if state == "start":
                parts["clock_to_q"] = increment
                state = "data"
                continue
            if OUTPUT_PINS.search(pin):
                parts["cells"] += increment
                parts["levels"] += 1
            else:
                parts["wires"] += increment
        capture_times = [LINE.match(line) for line in capture.splitlines()]
        capture_pins = [match for match in capture_times if match]
        parts["period"] = float(re.search(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \((rise|fall) edge\)", capture,
                                          re.M).group(2))
        parts["capture"] = parts["period"]
        for match in capture_pins:
            if match.group(3).startswith(end.split("/")[0] + "/") or match.group(3) == end:
                parts["capture"] = float(match.group(2))
        def figure(label):
            found = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+" + label, capture, re.M)
            return float(found.group(1)) if found else 0.0
        parts["uncertainty"] = -figure("clock uncertainty")
        parts["crpr"] = figure("clock reconvergence pessimism")
        parts["setup"] = -figure("library setup time") - figure("output external delay")
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        parts["slack"] = float(slack.group(1)) if slack else float("nan")
        parts["start"], parts["end"] = start, end
        yield parts


def print_budgets(path, table):
    print("worst path of each failing group at SS, in ps (OCV is the derates' share, estimated as 5% of the")
    print("launch and data delays and of the capture clock, less the reconvergence credit)")
    print(f"{'group':<34} {'period':>6} {'launch':>6} {'capture':>7} {'clk-q':>6} {'logic':>6} {'wire':>6} "
          f"{'setup':>6} {'unc':>4} {'OCV':>5} {'levels':>6} {'slack':>6}")
    for parts in budgets(path):
        row = table.get(parts["end"]) or next((row for key, row in table.items() if key.startswith(parts["end"] + "/")), None)
        name = group_of(row) if row else "?"
        data = parts["launch"] + parts["clock_to_q"] + parts["cells"] + parts["wires"] + parts.get("input_delay", 0.0)
        ocv = data * 0.05 / 1.05 + (parts["capture"] - parts["period"]) * 0.05 / 0.95 - parts["crpr"]
        print(f"{name:<34} {parts['period']:>6.1f} {parts['launch']:>6.1f} {parts['capture'] - parts['period']:>7.1f} "
              f"{parts['clock_to_q']:>6.1f} {parts['cells']:>6.1f} {parts['wires']:>6.1f} {parts['setup']:>6.1f} "
              f"{parts['uncertainty']:>4.0f} {ocv:>5.1f} {parts['levels']:>6} {parts['slack']:>6.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="table at the reference periods")
    parser.add_argument("new", help="table at the new periods")
    parser.add_argument("--slack-limit", type=float, required=True,
                        help="the slack below which the tables list every end, in ps")
    parser.add_argument("--ends-out", help="write the worst end of each failing group here")
    parser.add_argument("--budget", help="full path reports of those ends, to split into a budget")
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
    print(f"{'group':<34} {'ends':>6} {'worst ps':>9}  worst path")
    for name in sorted(failing, key=lambda key: min(row['slack'] for row in failing[key])):
        rows = sorted(failing[name], key=lambda row: row["slack"])
        worst = rows[0]
        print(f"{name:<34} {len(rows):>6} {worst['slack']:>9.1f}  "
              f"{worst['start']} -> {worst['end']} ({worst['source_clock']} to {worst['target_clock']})")
    if args.ends_out:
        with open(args.ends_out, "w") as handle:
            for name in sorted(failing):
                worst = min(failing[name], key=lambda row: row["slack"])
                handle.write(f"{worst['start']} {worst['end']}\n")
    if args.budget:
        print()
        print_budgets(args.budget, new)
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
