#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import (KIT_LEFS, MACRO_LEFS, LayoutError, measure, read_def, read_lef,  # noqa: E402
                         read_regions, size)

START_UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 1.5
DIE_TOLERANCE = 0.001
MIN_CHANNEL_UM = 8.0
MAX_CHAIN = 1000
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
SLVT_LIMIT = 0.25
EDGE_TOLERANCE = 0.01

INTERFACE_EDGES = [
    (re.compile(r"^trk_"), "north"),
    (re.compile(r"^(seed_|clk_seed$|rst_seed_n$)"), "west"),
    (re.compile(r"^(dec_|scan_|clk_core$|rst_core_n$)"), "south"),
    (re.compile(r"^(axi_|clk_axi$|rst_axi_n$)"), "east"),
]
LANE_REGIONS = {0: "lanes_01", 1: "lanes_01", 2: "lanes_23", 3: "lanes_23"}
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}
CASE_FILES = {"placed": "placed.def", "floorplan": "floorplan.def", "regions": "regions.tsv",
              "chains": "scan_chains.tsv", "settings": "settings", "limits": "limits.toml"}


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def result(self, name, problems):
        self.checks += 1
        if problems:
            self.failures += 1
            print(f"FAIL  {name}: {len(problems)} problem(s)")
            for problem in problems[:10]:
                print(f"        {problem}")
            if len(problems) > 10:
                print(f"        and {len(problems) - 10} more")
        else:
            print(f"PASS  {name}")


def read_settings(folders):
    """Settings of each folder in turn; a later folder's value of the same name in the same file wins."""
    values = {}
    for folder in folders:
        files = sorted(Path(folder).glob("*.tcl"))
        if not files:
            raise LayoutError(f"{folder}: no settings file")
        for path in files:
            for line in path.read_text().splitlines():
                match = re.match(r"^set\s+(\w+)\s+(\S.*?)\s*$", line)
                if match:
                    values[(path.stem, match.group(1))] = match.group(2).strip("{}")
    return values


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def check_settings(report, settings, max_die_area):
    problems = []

    def number(stage, name):
        if (stage, name) not in settings:
            problems.append(f"{stage}.tcl sets no {name}")
            return None
        try:
            return float(settings[(stage, name)])
        except ValueError:
            problems.append(f"{stage}.tcl: {name} is not a number: {settings[(stage, name)]}")
            return None

    die = None
    if ("floorplan", "die_size") not in settings:
        problems.append("floorplan.tcl sets no die_size")
    else:
        try:
            die = tuple(float(value) for value in settings[("floorplan", "die_size")].split())
        except ValueError:
            die = ()
        if len(die) != 2:
            problems.append(f"floorplan.tcl: die_size is not a width and a height: {settings[('floorplan', 'die_size')]}")
            die = None
        elif die[0] * die[1] > max_die_area:
            problems.append(f"die of {die[0] * die[1]:.0f} um2, over {max_die_area:.0f} um2")
    channel = number("floorplan", "channel_width")
    if channel is not None and channel < MIN_CHANNEL_UM:
        problems.append(f"macro channel {channel:g} um, under {MIN_CHANNEL_UM:g} um")
    halo = number("floorplan", "macro_halo")
    if halo is not None and halo <= 0:
        problems.append("macros get no keep-out")
    chain = number("scan", "max_chain_length")
    if chain is not None and chain > MAX_CHAIN:
        problems.append(f"chains of up to {chain:g} flops allowed, over {MAX_CHAIN}")
    share = number("place", "slvt_limit")
    if share is not None and share > SLVT_LIMIT:
        problems.append(f"SLVT share {share:g} allowed, over {SLVT_LIMIT:g}")
    for stage, name in (("common", "signal_layers"), ("common", "clock_layers")):
        if (stage, name) not in settings:
            problems.append(f"{stage}.tcl sets no {name}")
            continue
        top = settings[(stage, name)].split("-")[-1]
        if layer_number(top) is None or layer_number(top) > TOP_SIGNAL_LAYER:
            problems.append(f"{stage}.tcl: {name} reaches {top}, above M{TOP_SIGNAL_LAYER}")
    report.result("flow settings", problems)
    return halo, die


def core_of(regions):
    boxes = [region["box"] for region in regions.values()]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_outline(report, floorplan, masters, regions, fixed_die, max_die_area):
    problems = []
    core, totals, _ = measure(floorplan, masters, regions)
    area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (totals["cells"] + totals["macros"]) / area
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if fixed_die is None:
        problems.append("no fixed outline to compare with")
    elif abs(width - fixed_die[0]) > DIE_TOLERANCE or abs(height - fixed_die[1]) > DIE_TOLERANCE:
        problems.append(f"die {width:.3f} x {height:.3f} um, not the fixed {fixed_die[0]:.3f} x {fixed_die[1]:.3f} um")
    if width * height > max_die_area:
        problems.append(f"die of {width * height:.0f} um2, over {max_die_area:.0f} um2")
    # cells added after the outline was fixed can only raise the figure
    if utilization < START_UTILIZATION - UTILIZATION_TOLERANCE:
        problems.append(f"utilization at the floorplan {utilization:.1f} %, under {START_UTILIZATION:g} "
                        f"- {UTILIZATION_TOLERANCE:g} %")
    report.result(f"outline ({width:.3f} x {height:.3f} um, {utilization:.1f} % at the floorplan)", problems)


def macro_boxes(layout, masters):
    boxes = {}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            boxes[name] = None
            continue
        width, height = size(master, component["orient"])
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def check_macros(report, layout, masters, regions, halo):
    core = core_of(regions)
    boxes = macro_boxes(layout, masters)
    halo_problems = []
    channel_problems = []
    grid_problems = []
    if not boxes:
        halo_problems.append("no macro in the layout")
    rows = layout["rows"]
    row_x = min((row[0] for row in rows), default=core[0])
    row_y = min((row[1] for row in rows), default=core[1])
    for name, box in sorted(boxes.items()):
        component = layout["components"][name]
        if box is None:
            grid_problems.append(f"{name} is not placed")
            continue
        if component["status"] != "FIXED":
            grid_problems.append(f"{name} is {component['status']}, not FIXED")
        if component["halo"] is None:
            halo_problems.append(f"{name} has no halo")
        elif halo is not None and min(component["halo"]) + 1e-6 < halo:
            halo_problems.append(f"{name} has a halo of {min(component['halo']):g} um, under {halo:g} um")
        for value, origin, step, axis in ((box[0], row_x, 0.054, "x"), (box[1], row_y, 0.27, "y")):
            steps = (value - origin) / step
            if abs(steps - round(steps)) > 1e-4:
                grid_problems.append(f"{name} {axis} = {value:.3f} um is off the placement grid")

        orient = component["orient"]
        if orient in PINS_WEST:
            edge = box[0]
            neighbours = [other[2] for other_name, other in boxes.items()
                          if other and other_name != name and other[2] <= edge + 1e-6
                          and min(other[3], box[3]) - max(other[1], box[1]) > 0]
            channel = edge - max(neighbours + [core[0]])
        elif orient in PINS_EAST:
            edge = box[2]
            neighbours = [other[0] for other_name, other in boxes.items()
                          if other and other_name != name and other[0] >= edge - 1e-6
                          and min(other[3], box[3]) - max(other[1], box[1]) > 0]
            channel = min(neighbours + [core[2]]) - edge
        else:
            channel_problems.append(f"{name} is turned {orient}, so its pins leave the west or east edge")
            continue
        if channel + 1e-6 < MIN_CHANNEL_UM:
            channel_problems.append(f"{name} ({orient}) faces a channel of {channel:.2f} um, under {MIN_CHANNEL_UM:g} um")
    report.result("macro keep-outs", halo_problems)
    report.result("macros fixed on the placement grid", grid_problems)
    report.result(f"macro pins face channels of {MIN_CHANNEL_UM:g} um or more", channel_problems)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def check_pins(report, layout, regions):
    die = layout["die"]
    edge_problems = []
    span_problems = []
    layer_problems = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if layer_number(layer) is None or layer_number(layer) > TOP_SIGNAL_LAYER:
                layer_problems.append(f"{name} on {layer}")
        expected = next((edge for pattern, edge in INTERFACE_EDGES if pattern.match(name)), None)
        if expected is None:
            edge_problems.append(f"{name} belongs to no interface")
            continue
        if pin["x"] is None or not pin["rects"]:
            edge_problems.append(f"{name} is not placed")
            continue
        x0, y0, x1, y1 = [pin[axis] + value for axis, value in zip("xyxy", pin["rects"][0])]
        touching = [edge for edge, distance in (("west", x0 - die[0]), ("east", die[2] - x1),
                                                ("south", y0 - die[1]), ("north", die[3] - y1))
                    if distance <= EDGE_TOLERANCE]
        if expected not in touching:
            edge_problems.append(f"{name} lies on {'/'.join(touching) or 'no edge'}, not {expected}")
            continue
        centre = (x0 + x1) / 2
        region = None
        if name.startswith("trk_data["):
            region = LANE_REGIONS.get(bus_index(name) // 96)
        elif name.startswith("dec_"):
            region = "centre"
        if region:
            if region not in regions:
                span_problems.append(f"no region {region} for {name}")
                continue
            left, _, right, _ = regions[region]["box"]
            if not left <= centre <= right:
                span_problems.append(f"{name} at x = {centre:.2f} um lies outside {region} ({left:.2f} to {right:.2f})")
    if not layout["pins"]:
        edge_problems.append("no pin in the layout")
    report.result("pins on their interface's edge", edge_problems)
    report.result("track bits over their lanes, decision bits over the centre", span_problems)
    report.result(f"signal pins on M{TOP_SIGNAL_LAYER} or below", layer_problems)


def check_wiring(report, layout):
    problems = []
    for name, net in layout["nets"].items():
        for layer in net["layers"]:
            if layer_number(layer) is None or layer_number(layer) > TOP_SIGNAL_LAYER:
                problems.append(f"net {name} is wired on {layer}")
    for layer in sorted(layout["special_layers"]):
        if layer not in SUPPLY_LAYERS:
            problems.append(f"supply wire on {layer}")
    report.result(f"signal wires on M{TOP_SIGNAL_LAYER} or below, supply wires on {'/'.join(sorted(SUPPLY_LAYERS))}",
                  problems)


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["chain", "domain", "position", "instance", "first_stage"]:
            raise LayoutError(f"{path}: not a chain table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise LayoutError(f"{path}:{number}: short line")
            chains[int(fields[0])].append((int(fields[2]), fields[1], fields[3].replace("\\", ""), fields[4] == "1"))
    if not chains:
        raise LayoutError(f"{path}: no chain")
    return chains


def pin_map(layout):
    nets_of = {}
    for name, net in layout["nets"].items():
        for connection in net["connections"]:
            nets_of[connection] = name
    return nets_of


def clock_domain(layout, masters, nets_of, instance):
    net = nets_of.get((instance, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        connections = layout["nets"][net]["connections"]
        ports = [pin for owner, pin in connections if owner == "PIN" and layout["pins"].get(pin, {}).get("direction") == "INPUT"]
        if ports:
            return ports[0]
        driver = None
        for owner, pin in connections:
            if owner == "PIN" or owner not in layout["components"]:
                continue
            master = masters.get(layout["components"][owner]["master"])
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver = (owner, layout["components"][owner]["master"])
        if driver is None:
            return None
        owner, master = driver
        if master.startswith("ICG"):
            net = nets_of.get((owner, "CLK"))
        elif re.match(r"^(BUF|INV|HB)", master):
            net = nets_of.get((owner, "A"))
        else:
            return None
    return None


def reach(layout, nets_of, net, depth=16):
    """Pins that a net reaches directly or through buffers and inverters.

    At 800 ps, repair put nine buffers and inverters between a gatherer register with a wide fanout
    and the next flop's scan input, so the search goes twice as deep as that.
    """
    found = set()
    pending = [(net, 0)]
    while pending:
        current, level = pending.pop()
        if current is None:
            continue
        for owner, pin in layout["nets"][current]["connections"]:
            found.add((owner, pin))
            component = layout["components"].get(owner)
            if (component and pin == "A" and level < depth
                    and re.match(r"^(BUF|INV|HB|CKINV)", component["master"])):
                pending.append((nets_of.get((owner, "Y")), level + 1))
    return found


def check_chains(report, layout, masters, chains):
    problems = []
    nets_of = pin_map(layout)
    scan_inputs = sorted(name for name in layout["pins"] if re.match(r"^scan_in\[\d+\]$", name))
    if len(chains) != len(scan_inputs):
        problems.append(f"{len(chains)} chains for {len(scan_inputs)} scan inputs")
    scan_flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDFH")}
    seen = defaultdict(int)
    lengths = []
    for chain, members in sorted(chains.items()):
        members.sort()
        lengths.append(len(members))
        if [position for position, *_ in members] != list(range(len(members))):
            problems.append(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        if len(members) > MAX_CHAIN:
            problems.append(f"chain {chain} holds {len(members)} flops, over {MAX_CHAIN}")
        domains = {domain for _, domain, _, _ in members}
        if len(domains) != 1:
            problems.append(f"chain {chain} mixes domains {' '.join(sorted(domains))}")
        if members[0][3] or members[-1][3]:
            problems.append(f"chain {chain} starts or ends on a synchroniser's first stage")
        for _, domain, instance, _ in members:
            seen[instance] += 1
            if instance not in layout["components"]:
                problems.append(f"chain {chain}: {instance} is not in the layout")
                continue
            actual = clock_domain(layout, masters, nets_of, instance)
            if actual != domain:
                problems.append(f"chain {chain}: {instance} is clocked from {actual}, listed as {domain}")

        # connections in the layout, through the buffers that repair may have put in
        names = [instance for _, _, instance, _ in members]
        if (names[0], "SI") not in reach(layout, nets_of, nets_of.get(("PIN", f"scan_in[{chain}]"))):
            problems.append(f"chain {chain}: scan_in[{chain}] does not reach {names[0]}/SI")
        for before, after in zip(names, names[1:]):
            if (after, "SI") not in reach(layout, nets_of, nets_of.get((before, "QN"))):
                problems.append(f"chain {chain}: {before}/QN does not drive {after}/SI")
        if ("PIN", f"scan_out[{chain}]") not in reach(layout, nets_of, nets_of.get((names[-1], "QN"))):
            problems.append(f"chain {chain}: {names[-1]}/QN does not reach scan_out[{chain}]")
    for instance, count in seen.items():
        if count > 1:
            problems.append(f"{instance} stands in {count} chains")
    missing = scan_flops - set(seen)
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    longest = max(lengths) if lengths else 0
    report.result(f"scan chains ({len(chains)} chains, longest {longest} flops)", problems)


def read_die_area_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    bounds = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(bounds) != 1 or not isinstance(bounds[0], (int, float)):
        raise ValueError(f"{path}: expected one die_area_um2 goal with a max, found {len(bounds)}")
    return float(bounds[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", type=Path, help="DEF after placement and scan stitching")
    parser.add_argument("--floorplan", type=Path, help="DEF after the scan swap, before placement")
    parser.add_argument("--regions", type=Path, help="region table of the floorplan")
    parser.add_argument("--chains", type=Path, help="scan chain table")
    parser.add_argument("--settings", type=Path, nargs="+",
                        help="folders of the flow's settings, a derivative's own after the common one")
    parser.add_argument("--limits", type=Path, help="locked limits whose die_area_um2 goal bounds the outline")
    parser.add_argument("--case", type=Path, help="folder with the five inputs; missing ones come from ../good")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of masters (default: the kit's)")
    arguments = parser.parse_args()

    if arguments.case:
        for key, name in CASE_FILES.items():
            own = arguments.case / name
            setattr(arguments, key, own if own.exists() else arguments.case.parent / "good" / name)
        arguments.settings = [arguments.settings]
    missing = [key for key in CASE_FILES if getattr(arguments, key) is None]
    if missing:
        print(f"check_floorplan: error: give --{' --'.join(missing)} or --case", file=sys.stderr)
        return 1

    report = Report()
    try:
        masters = read_lef(arguments.lef or KIT_LEFS + MACRO_LEFS)
        settings = read_settings(arguments.settings)
        regions = read_regions(arguments.regions)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        chains = read_chains(arguments.chains)
        max_die_area = read_die_area_goal(arguments.limits)
        halo, die = check_settings(report, settings, max_die_area)
        check_outline(report, floorplan, masters, regions, die, max_die_area)
        unplaced = [name for name, component in placed["components"].items() if component["x"] is None]
        report.result("every cell placed", [f"{len(unplaced)} unplaced, such as {unplaced[0]}"] if unplaced else [])
        check_macros(report, placed, masters, regions, halo)
        check_pins(report, placed, regions)
        check_wiring(report, placed)
        check_chains(report, placed, masters, chains)
    except (LayoutError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: error: {error}", file=sys.stderr)
        return 1
    print(f"check_floorplan: {report.checks} checks, {report.checks - report.failures} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
