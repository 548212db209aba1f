#!/usr/bin/env python3
"""Draw a placed DEF with the cells that an ECO added marked, as SVG for conversion to PNG."""
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--changes", type=Path, required=True, help="the ECO's change report")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--crop", action="store_true", help="show only the area of the added cells")
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", text).groups()]
    added = {name.replace("\\", "") for name in re.findall(r"^  added (\S+) ", arguments.changes.read_text(), re.M)}
    if not added:
        print(f"eco_picture: error: no added cells in {arguments.changes}", file=sys.stderr)
        return 1
    sizes = macro_sizes(arguments.lef)

    scale = arguments.width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale
    shapes = {"macro": [], "cell": [], "added": []}
    found = set()
    box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master not in sizes:
            print(f"eco_picture: error: no LEF size for {master}", file=sys.stderr)
            return 1
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        plain = name.replace("\\", "")
        kind = "added" if plain in added else ("macro" if width > 5 and tall > 5 else "cell")
        left = (int(x) / units - die[0]) * scale
        top = height - (int(y) / units - die[1] + tall) * scale
        if kind == "added":
            found.add(plain)
            box = [min(box[0], left), min(box[1], top), max(box[2], left + width * scale), max(box[3], top + tall * scale)]
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        shapes[kind].append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{max(width * scale, 0.6):.1f}" '
                            f'height="{max(tall * scale, 0.6):.1f}"/>')
    missing = added - found
    if missing:
        print(f"eco_picture: error: {len(missing)} added cells not in the DEF, first {sorted(missing)[0]}", file=sys.stderr)
        return 1

    view = [0.0, 0.0, float(arguments.width), height]
    if arguments.crop:
        margin = 5.0 * scale
        view = [box[0] - margin, box[1] - margin, box[2] - box[0] + 2 * margin, box[3] - box[1] + 2 * margin]
    pixels = arguments.width * view[3] / view[2]
    with arguments.out.open("w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{pixels:.0f}" '
                  f'viewBox="{view[0]:.1f} {view[1]:.1f} {view[2]:.1f} {view[3]:.1f}">\n')
        out.write(f'<rect width="100%" height="100%" fill="white"/>\n')
        for kind, colour in (("macro", "#9a9a9a"), ("cell", "#d8d8d8"), ("added", "#d62020")):
            out.write(f'<g fill="{colour}">\n' + "\n".join(shapes[kind]) + "\n</g>\n")
        out.write("</svg>\n")
    print(f"{len(found)} added cells drawn among {len(shapes['cell'])} others")
    return 0


if __name__ == "__main__":
    sys.exit(main())
