#!/usr/bin/env python3
"""Utilization of a DEF layout, overall and in each floorplan region."""
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / f"{name}.lef"
              for name in ("fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46")]
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ENDCAP", "ENDCAP PRE", "ENDCAP POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


def open_text(path):
    path = Path(path)
    try:
        if path.suffix == ".gz":
            return gzip.open(path, "rt", encoding="ascii", errors="replace")
        return open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise LayoutError(f"{path}: {error}")


def read_lef(paths):
    """Masters by name: width, height, class and pins with direction and layers."""
    masters = {}
    for path in paths:
        master = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                    masters[words[1]] = master
                    name = words[1]
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                    pin_name = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
    if not masters:
        raise LayoutError("no LEF master read")
    return masters


def def_statements(handle, section):
    """The statements of one DEF section, each joined into one string."""
    inside = False
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        statement.extend(words)
        if words[-1] == ";":
            yield " ".join(statement)
            statement = []
    if inside:
        raise LayoutError(f"DEF section {section} has no end")


def read_def(path):
    """Units, die, rows, components, pins and nets of a DEF file."""
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "regions": {}}
    text = open_text(path).read()
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    layout["units"] = units
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no rectangular DIEAREA")
    layout["die"] = tuple(int(value) / units for value in match.groups())
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    lines = text.splitlines(keepends=True)
    for statement in def_statements(iter(lines), "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise LayoutError(f"{path}: unreadable component: {statement[:120]}")
        component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None}
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            component["status"] = match.group(1)
            component["x"] = int(match.group(2)) / units
            component["y"] = int(match.group(3)) / units
            component["orient"] = match.group(4)
        match = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if match:
            component["halo"] = tuple(int(value) / units for value in match.groups())
        layout["components"][words[1].replace("\\", "")] = component

    for statement in def_statements(iter(lines), "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise LayoutError(f"{path}: unreadable pin: {statement[:120]}")
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None, "rects": []}
        match = re.search(r"\+\s+NET\s+(\S+)", statement)
        if match:
            pin["net"] = match.group(1)
        match = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if match:
            pin["direction"] = match.group(1)
        match = re.search(r"\+\s+USE\s+(\S+)", statement)
        if match:
            pin["use"] = match.group(1)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            pin["layers"].append(layer)
            pin["rects"].append(tuple(int(value) / units for value in (x0, y0, x1, y1)))
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            pin["x"] = int(match.group(2)) / units
            pin["y"] = int(match.group(3)) / units
        layout["pins"][words[1].replace("\\", "")] = pin

    for statement in def_statements(iter(lines), "NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise LayoutError(f"{path}: unreadable net: {statement[:120]}")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        layout["nets"][words[1].replace("\\", "")] = {
            "connections": [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in connections],
            "layers": layers}

    if re.search(r"^\s*SPECIALNETS\b", text, re.M):
        for statement in def_statements(iter(lines), "SPECIALNETS"):
            # Strap and rail wires count; via stacks and the fill of their pads do not.
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?", statement):
                if int(width) > 0 and shape != "DRCFILL":
                    layout["special_layers"].add(layer)
    return layout


def read_regions(path):
    regions = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["region", "llx", "lly", "urx", "ury"]:
            raise LayoutError(f"{path}: not a region table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 8:
                raise LayoutError(f"{path}: short line: {line.strip()}")
            regions[fields[0]] = {"box": tuple(float(value) for value in fields[1:5]),
                                  "planned": float(fields[5]) + float(fields[6]) + float(fields[7])}
    if not regions:
        raise LayoutError(f"{path}: no region")
    return regions


def size(master, orient):
    if orient and orient.upper() in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def is_physical(name, master):
    return master["class"] in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(name) is not None


def measure(layout, masters, regions):
    """Areas of cells, taps and macros, overall and by region."""
    core = (min(region["box"][0] for region in regions.values()),
            min(region["box"][1] for region in regions.values()),
            max(region["box"][2] for region in regions.values()),
            max(region["box"][3] for region in regions.values()))
    totals = {"cells": 0.0, "physical": 0.0, "macros": 0.0, "unplaced": 0}
    by_region = {name: {"cells": 0.0, "physical": 0.0, "macros": 0.0} for name in regions}
    unknown = set()
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = size(master, component["orient"])
        area = width * height
        block = master["class"].startswith("BLOCK")
        kind = "macros" if block else "physical" if is_physical(component["master"], master) else "cells"
        totals[kind] += area
        if component["x"] is None:
            totals["unplaced"] += 1
            continue
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for name, region in regions.items():
            if block:
                by_region[name][kind] += overlap(box, region["box"])
                continue
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            x0, y0, x1, y1 = region["box"]
            if x0 <= centre_x < x1 and y0 <= centre_y < y1:
                by_region[name][kind] += area
                break
    if unknown:
        raise LayoutError(f"masters without LEF: {' '.join(sorted(unknown))}")
    return core, totals, by_region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--regions", type=Path, required=True, help="region table of the floorplan")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of masters (default: the kit's)")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef or KIT_LEFS + MACRO_LEFS)
        layout = read_def(arguments.def_file)
        regions = read_regions(arguments.regions)
        core, totals, by_region = measure(layout, masters, regions)
    except LayoutError as error:
        print(f"utilization: error: {error}", file=sys.stderr)
        return 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = layout["die"]
    print(f"die           {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"core          {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    print(f"cells         {totals['cells']:.1f} um2")
    print(f"macros        {totals['macros']:.1f} um2")
    print(f"taps, fill    {totals['physical']:.1f} um2")
    print(f"utilization   {100 * (totals['cells'] + totals['macros']) / core_area:.1f} % "
          f"(cells and macros), {100 * (totals['cells'] + totals['macros'] + totals['physical']) / core_area:.1f} % "
          f"(taps too)")
    if totals["unplaced"]:
        print(f"unplaced      {totals['unplaced']} cells, regions give their planned use")
    print()
    print(f"{'region':<10} {'x0':>8} {'x1':>8} {'width':>7} {'cells um2':>10} {'macro um2':>10} {'util %':>7} "
          f"{'free util %':>11} {'planned %':>9}")
    for name, region in regions.items():
        x0, y0, x1, y1 = region["box"]
        area = (x1 - x0) * (y1 - y0)
        used = by_region[name]
        free = area - used["macros"]
        cells_share = 100 * used["cells"] / free if free > 0 else 0.0
        print(f"{name:<10} {x0:>8.2f} {x1:>8.2f} {x1 - x0:>7.2f} {used['cells']:>10.1f} {used['macros']:>10.1f} "
              f"{100 * (used['cells'] + used['macros']) / area:>7.1f} {cells_share:>11.1f} "
              f"{100 * region['planned'] / area:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
