#!/usr/bin/env python3
"""Holds every view of a hand-off set to one cell: its name, its outline and its pins, so that a set cannot mix two blocks."""
import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from block_views import ViewError, liberty_groups, read_abstract_lef, read_liberty_pins, read_module_ports, read_text  # noqa: E402
from check_gds_lef import compare as compare_gds_lef, read_layer_map  # noqa: E402

CORNERS = ("SS", "FF")
SUFFIXES = (".gds", ".lef", ".lib", ".v", ".spef", ".sdc")
SUPPLIES = {"VDD", "VSS"}
AREA_TOLERANCE = 0.01
NAMES_SHOWN = 8


def bits(ports):
    """Bit names of ports given as name to bit indices, or None for a scalar."""
    names = set()
    for name, port in ports.items():
        if port["bits"] is None:
            names.add(name)
        else:
            names.update(f"{name}[{bit}]" for bit in port["bits"])
    return names


def show(names):
    names = sorted(names)
    more = f" and {len(names) - NAMES_SHOWN} more" if len(names) > NAMES_SHOWN else ""
    return ", ".join(names[:NAMES_SHOWN]) + more


def kit_areas(paths):
    """Area of every cell of the kit's and the macros' timing views."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.name.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise ViewError(f"{path}: {error}")
        for name, area in re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)', text):
            areas[name] = float(area)
    if not areas:
        raise ViewError("no cell areas in the kit's timing views")
    return areas


def netlist_view(path, areas):
    """Module names, the ports of the one module, and the area of its instances in the kit's timing views."""
    text = read_text(path)
    modules = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)
    unknown = {master for master in masters if master not in areas and master != "module"}
    if unknown:
        raise ViewError(f"{path}: masters without a timing view: {show(unknown)}")
    area = sum(areas[master] for master in masters if master != "module")
    ports = read_module_ports(path, modules[0]) if len(modules) == 1 else {}
    return modules, bits(ports) - SUPPLIES, area


def liberty_view(path):
    """Library name, cell names, the area of each cell, and the pins of the first cell."""
    library = liberty_groups(read_text(path), path)
    cells = {name: attributes for kind, name, attributes, _ in library[3] if kind == "cell"}
    areas = {}
    for name, attributes in cells.items():
        try:
            areas[name] = float(attributes["area"])
        except (KeyError, ValueError):
            pass
    pins = set()
    if len(cells) == 1:
        pins, _ = read_liberty_pins(path, next(iter(cells)))
        pins = bits(pins)
    return library[1], areas, pins


def spef_view(path):
    """Design name and port names of the parasitics, read up to the first net."""
    design = None
    ports = set()
    name_map = {}
    section = None
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("*D_NET"):
                    break
                if words[0] == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = words[0]
                elif section == "*NAME_MAP" and len(words) == 2:
                    name_map[words[0]] = words[1]
                elif section == "*PORTS":
                    ports.add(name_map.get(words[0], words[0]).replace("\\", ""))
    except OSError as error:
        raise ViewError(f"{path}: {error}")
    return design, ports


def sdc_view(path):
    """Designs that the constraints name and the port patterns that they query."""
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    designs = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
    patterns = set()
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)", text):
        patterns.update(group.strip("{}").split())
    return designs, patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the hand-off set")
    parser.add_argument("--cell", required=True, help="the cell name of the set")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes of the standalone constraints")
    parser.add_argument("--technology", type=Path, required=True, help="the platform's KLayout technology file")
    parser.add_argument("--cell-liberty", type=Path, nargs="+", required=True,
                        help="timing views of the kit's cells and the macros, for the area of the netlist")
    arguments = parser.parse_args()

    cell = arguments.cell
    folder = arguments.views
    files = {"lef": folder / f"{cell}.lef", "gds": folder / f"{cell}.gds", "netlist": folder / f"{cell}.v",
             "spef": folder / f"{cell}.spef"}
    files.update({corner: folder / f"{cell}_{corner}.lib" for corner in CORNERS})
    files.update({mode: folder / "constraints" / f"{cell}_{mode}.sdc" for mode in arguments.modes})

    naming = []
    for path in sorted(list(folder.glob("*")) + list(folder.glob("constraints/*"))):
        if path.suffix in SUFFIXES and path not in files.values():
            naming.append(f"{path.relative_to(folder)} is named for another cell than {cell}")
    missing = [name for name, path in files.items() if not path.is_file()]
    if missing:
        for name in missing:
            print(f"FAIL  no {files[name].relative_to(folder)}")
        print(f"check_handoff_identity: {folder} lacks {len(missing)} view(s) of {cell}")
        return 1

    outline = []
    pin_problems = []
    pins = {}
    lef_name = files["lef"].name
    try:
        # abstract and layout
        macro = read_abstract_lef(files["lef"])
        foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", read_text(files["lef"]), re.M)
        if macro["name"] != cell:
            naming.append(f"{lef_name}: macro {macro['name']}, the set's cell is {cell}")
        if foreign != [cell]:
            naming.append(f"{lef_name}: FOREIGN {' '.join(foreign) or 'missing'}, {cell} expected")
        width, height = macro["size"]
        pins[lef_name] = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

        names, outline_name = read_layer_map(arguments.technology)
        layout = db.Layout()
        layout.read(str(files["gds"]))
        tops = layout.top_cells()
        gds_name = files["gds"].name
        if len(tops) != 1:
            naming.append(f"{gds_name}: {len(tops)} top cells, one expected")
        else:
            top = tops[0]
            if top.name != cell:
                naming.append(f"{gds_name}: top cell {top.name}, the set's cell is {cell}")
            # the comparison of check_gds_lef, its pin findings counted by pin
            gds_problems, _, _ = compare_gds_lef(layout, top, macro, names, outline_name)
            misplaced = set()
            for problem in gds_problems:
                if problem.startswith("top cell "):
                    continue
                if re.match(r"(boundary |the layout reaches |\d+ boundary boxes )", problem):
                    outline.append(f"{gds_name} against {lef_name}: {problem}")
                else:
                    misplaced.add(problem.split(":")[0].removeprefix("label ").split(" on ")[0])
                    example = problem
            if misplaced:
                pin_problems.append(f"{len(misplaced)} pins of {lef_name} lie elsewhere in {gds_name} ({show(misplaced)}), "
                                    f"such as {example}")
            extent = top.dbbox()
            print(f"{gds_name:<32} top cell {top.name}, extent {extent.width():.3f} x {extent.height():.3f} um")
        print(f"{lef_name:<32} macro {macro['name']}, size {width:.3f} x {height:.3f} um, {len(pins[lef_name])} signal pins")

        # netlist and timing views
        areas = kit_areas(arguments.cell_liberty)
        modules, pins[files["netlist"].name], netlist_area = netlist_view(files["netlist"], areas)
        if modules != [cell]:
            naming.append(f"{files['netlist'].name}: modules {' '.join(modules) or 'none'}, the one module {cell} expected")
        print(f"{files['netlist'].name:<32} module {' '.join(modules)}, cells {netlist_area:.3f} um2")
        for corner in CORNERS:
            path = files[corner]
            library, cell_areas, pins[path.name] = liberty_view(path)
            if library != f"{cell}_{corner}":
                naming.append(f"{path.name}: library {library}, {cell}_{corner} expected")
            if list(cell_areas) != [cell]:
                naming.append(f"{path.name}: cells {' '.join(cell_areas) or 'none'}, the one cell {cell} expected")
            for name, area in cell_areas.items():
                if area > width * height + AREA_TOLERANCE:
                    outline.append(f"{path.name}: area {area:.3f} um2 exceeds the outline of {width * height:.3f} um2")
                if abs(area - netlist_area) > AREA_TOLERANCE:
                    outline.append(f"{path.name}: area {area:.3f} um2, the cells of {files['netlist'].name} "
                                    f"come to {netlist_area:.3f} um2")
            print(f"{path.name:<32} library {library}, cell {' '.join(f'{name} area {area:.3f} um2' for name, area in cell_areas.items())}")

        # parasitics and constraints
        design, pins[files["spef"].name] = spef_view(files["spef"])
        if design != cell:
            naming.append(f"{files['spef'].name}: design {design}, the set's cell is {cell}")
        print(f"{files['spef'].name:<32} design {design}, {len(pins[files['spef'].name])} ports")
        for mode in arguments.modes:
            path = files[mode]
            designs, patterns = sdc_view(path)
            for name in designs:
                if name != cell:
                    naming.append(f"constraints/{path.name}: current_design {name}, the set's cell is {cell}")
            unmatched = [pattern for pattern in patterns if not fnmatch.filter(pins[lef_name], pattern.replace("[", "[[]"))]
            if unmatched:
                pin_problems.append(f"constraints/{path.name}: ports {show(unmatched)} match no pin of {lef_name}")
            print(f"{'constraints/' + path.name:<32} {len(patterns)} port queries"
                  + (f", current_design {' '.join(designs)}" if designs else ", no current_design"))
    except (ViewError, RuntimeError, OSError, IndexError) as error:
        naming.append(f"error: {error}")

    # the same signal pins in every view
    for view, names in pins.items():
        if view == lef_name or lef_name not in pins:
            continue
        if names - pins[lef_name]:
            pin_problems.append(f"{view}: pins not in {lef_name}: {show(names - pins[lef_name])}")
        if pins[lef_name] - names:
            pin_problems.append(f"{view}: lacks pins of {lef_name}: {show(pins[lef_name] - names)}")

    for problem in naming + outline + pin_problems:
        print(f"FAIL  {problem}")
    print(f"check_handoff_identity: {len(files)} views of {cell} in {folder}, {len(naming)} name, {len(outline)} outline "
          f"and {len(pin_problems)} pin problem(s)")
    return 1 if naming or outline or pin_problems else 0


if __name__ == "__main__":
    sys.exit(main())
