#!/usr/bin/env python3
"""Holds the block's GDS to its abstract LEF: top cell name, boundary, and a label and pin shape for every LEF pin."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from block_views import ViewError, read_abstract_lef  # noqa: E402

TOLERANCE = 0.0005


def read_layer_map(path):
    """GDS layer and datatype of each name in the DEF reader's layer map of a KLayout technology, and the outline name."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ViewError(f"{path}: {error}")
    names = {}
    for lefdef in root.iter("lefdef"):
        for element in lefdef.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
                names[name] = (int(layer), int(datatype))
    outline = next((element.text.strip() for element in root.iter("cell-outline-layer") if element.text), None)
    if not names or outline not in names:
        raise ViewError(f"{path}: no layer map with the outline layer in its DEF reader options")
    return names, outline


def inside(point, box):
    x, y = point
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def compare(layout, top, macro, names, outline_name):
    """Name, boundary, labels and pin shapes of the top cell against the LEF macro: problems, pin layers checked, labels."""
    problems = []
    if top.name != macro["name"]:
        problems.append(f"top cell {top.name}, the LEF macro is {macro['name']}")

    def layer_index(name):
        if name not in names:
            return None
        return layout.find_layer(*names[name])

    # boundary
    x0, y0 = macro["origin"]
    lef_box = (-x0, -y0, macro["size"][0] - x0, macro["size"][1] - y0)
    index = layer_index(outline_name)
    boxes = [] if index is None else [shape.dbbox() for shape in top.shapes(index).each() if shape.is_box()]
    if len(boxes) != 1:
        problems.append(f"{len(boxes)} boundary boxes on {outline_name} {names[outline_name]}, one expected")
    else:
        box = boxes[0]
        gds_box = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > TOLERANCE for a, b in zip(gds_box, lef_box)):
            problems.append(f"boundary {box}, the LEF gives {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um "
                            f"from ({lef_box[0]:.3f}, {lef_box[1]:.3f})")
    extent = top.dbbox()
    if (extent.left < lef_box[0] - TOLERANCE or extent.bottom < lef_box[1] - TOLERANCE
            or extent.right > lef_box[2] + TOLERANCE or extent.top > lef_box[3] + TOLERANCE):
        problems.append(f"the layout reaches {extent}, beyond the LEF outline")

    # labels and pin shapes of every LEF pin
    labels = defaultdict(list)
    pin_boxes = {}
    label_count = 0
    for layer_name in {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}:
        for purpose in ("LABEL", "PIN"):
            index = layer_index(f"{layer_name}.{purpose}")
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    label_count += 1
                    position = shape.dtext.trans.disp
                    labels[(shape.text_string, layer_name)].append((position.x, position.y))
        index = layer_index(f"{layer_name}.PIN")
        pin_boxes[layer_name] = [] if index is None else [
            (box.left, box.bottom, box.right, box.top)
            for box in (shape.dbbox() for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon())]
    checked = 0
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            problems.append(f"{name} has no shape in the LEF")
            continue
        for layer_name in sorted({layer for layer, _ in pin["shapes"]}):
            rectangles = [(a - x0, b - y0, c - x0, d - y0) for layer, (a, b, c, d) in pin["shapes"] if layer == layer_name]
            placed = labels.get((name, layer_name), [])
            if not any(inside(point, box) for point in placed for box in rectangles):
                where = f", found at {placed[0][0]:.3f}, {placed[0][1]:.3f}" if placed else ""
                problems.append(f"{name}: no label on {layer_name} over its LEF shape{where}")
            for point in placed:
                if not any(inside(point, box) for box in rectangles):
                    problems.append(f"{name}: a label on {layer_name} at {point[0]:.3f}, {point[1]:.3f} lies off its LEF shape")
            for box in rectangles:
                if not any(inside(box[:2], shape) and inside(box[2:], shape) for shape in pin_boxes[layer_name]):
                    problems.append(f"{name}: no pin shape on {layer_name} in the GDS covers its LEF shape at "
                                    f"{', '.join(f'{value:.3f}' for value in box)}")
                    break
            checked += 1
    known = {(name, layer) for name, pin in macro["pins"].items() for layer, _ in pin["shapes"]}
    for name, layer_name in sorted(set(labels) - known):
        problems.append(f"label {name} on {layer_name} names no LEF pin on that layer")
    if not label_count:
        problems.append("no pin labels in the top cell")
    return problems, checked, label_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("lef", type=Path, help="abstract LEF of the block")
    parser.add_argument("--technology", type=Path, required=True, help="the platform's KLayout technology file")
    arguments = parser.parse_args()

    try:
        macro = read_abstract_lef(arguments.lef)
        names, outline_name = read_layer_map(arguments.technology)
        if not arguments.gds.is_file():
            raise ViewError(f"{arguments.gds}: no such file")
        layout = db.Layout()
        layout.read(str(arguments.gds))
    except (ViewError, RuntimeError) as error:
        print(f"check_gds_lef: error: {error}")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  {len(tops)} top cells in {arguments.gds}")
        return 1
    top = tops[0]
    problems, checked, label_count = compare(layout, top, macro, names, outline_name)

    for problem in problems[:40]:
        print(f"FAIL  {problem}")
    if len(problems) > 40:
        print(f"FAIL  and {len(problems) - 40} more")
    print(f"check_gds_lef: top cell {top.name} of {arguments.gds}, {checked} pin layers of {len(macro['pins'])} LEF pins, "
          f"{label_count} labels, {len(problems)} problem(s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
