#!/usr/bin/env python3
"""Power and cell area of a routed layout by the role of each instance, from sign-off's power table."""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from block_views import ViewError, liberty_groups
from utilization import KIT_LEFS, MACRO_LEFS, LayoutError, is_physical, open_text, read_def, read_lef

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|wire)\d+$")
HOLD_NAMES = re.compile(r"^hold\d+$")
INPUT_NAMES = re.compile(r"^input(_pin_)?\d+$")
OUTPUT_NAMES = re.compile(r"^output\d+$")
SYNTHESIS_NAMES = re.compile(r"(^|\.)_\d+_$")
# logic cones that timing repair built anew
REMAP_NAMES = re.compile(r"^remap\d+$")
TRUNK_NAMES = re.compile(r"^\w+_trunk_\d+_\d+$")
PAD_NAMES = re.compile(r"_pad_\d+$")

CLOCK_CLASSES = ["trunk and tap buffers", "balancing pads", "tree buffers", "SRAM clock gates", "register clock gates"]
CELL_CLASSES = CLOCK_CLASSES + ["registers", "combinational logic", "hold cells", "other repair buffers",
                                "input buffers", "output buffers", "ties"]


class BreakdownError(Exception):
    pass


# liberty

def read_liberty(paths, wanted):
    # Each wanted cell is cut out of its file and parsed alone, since whole files run to 22 MB.
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else text.rindex("}")
            # The kit leaves the semicolon off some simple attributes.
            body = re.sub(r"(?m)^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text[start:end])
            library = liberty_groups(f"library (cells) {{\n{body}\n}}\n", path)
            cells[name] = library[3][0]
    return cells


def subgroups(group, kind):
    return [child for child in group[3] if child[0] == kind]


def cell_kind(cell):
    # register, clock gate, buffer, inverter, tie or logic
    pins = {pin[1]: pin for pin in subgroups(cell, "pin")}
    inputs = [name for name, pin in pins.items() if pin[2].get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin[2].get("direction") == "output"]
    if "clock_gating_integrated_cell" in cell[2]:
        clock = [name for name in inputs if pins[name][2].get("clock_gate_clock_pin") == "true"]
        out = [name for name in outputs if pins[name][2].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(out) != 1:
            raise BreakdownError(f"clock gate {cell[1]} has no single clock and output pin")
        return {"kind": "gate", "clock": clock[0], "output": out[0]}
    if subgroups(cell, "ff") or subgroups(cell, "latch"):
        clock = [name for name in inputs if pins[name][2].get("clock") == "true"]
        if len(clock) != 1:
            raise BreakdownError(f"register {cell[1]} has no single clock pin")
        return {"kind": "register", "clock": clock[0], "output": None}
    functions = [pins[name][2].get("function", "").replace(" ", "") for name in outputs]
    if not inputs and len(outputs) == 1 and functions[0] in ("0", "1"):
        return {"kind": "tie", "clock": None, "output": outputs[0]}
    if len(inputs) == 1 and len(outputs) == 1:
        if functions[0] in (inputs[0], f"({inputs[0]})"):
            return {"kind": "buffer", "clock": inputs[0], "output": outputs[0]}
        if functions[0] in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
            return {"kind": "inverter", "clock": inputs[0], "output": outputs[0]}
    return {"kind": "logic", "clock": None, "output": None}


def table_at(table, slew):
    # tables over input transition only
    values = [float(value) for value in table[2]["values"][0].split(",")]
    if "index_1" not in table[2]:
        return values[0]
    index = [float(value) for value in table[2]["index_1"][0].split(",")]
    if len(values) != len(index):
        raise BreakdownError("clock pin power table is not one-dimensional")
    slew = min(max(slew, index[0]), index[-1])
    for number in range(len(index) - 1):
        if slew <= index[number + 1]:
            share = (slew - index[number]) / (index[number + 1] - index[number])
            return values[number] + share * (values[number + 1] - values[number])
    return values[-1]


def when_probability(when, duties):
    # pins taken as independent
    probability = 1.0
    for literal in when.replace("(", "").replace(")", "").split("*"):
        literal = literal.strip()
        if not literal:
            continue
        pin = literal.lstrip("!")
        duty = duties.get(pin)
        if duty is None:
            raise BreakdownError(f"no duty for pin {pin} of a when condition")
        probability *= (1.0 - duty) if literal.startswith("!") else duty
    return probability


def clock_pin_power(cell, pin_name, slews, density, duties):
    # Each group's energy, in fJ, is the mean of its rise and fall tables at the pin's slews, weighted by the
    # chance of its state, as the power check weights them.
    pin = next(pin for pin in subgroups(cell, "pin") if pin[1] == pin_name)
    power = 0.0
    for group in subgroups(pin, "internal_power"):
        energies = [table_at(table, slews[edge]) for edge, kind in (("rise", "rise_power"), ("fall", "fall_power"))
                    for table in subgroups(group, kind)]
        if not energies:
            continue
        weight = when_probability(group[2]["when"], duties) if "when" in group[2] else 1.0
        power += sum(energies) / len(energies) * weight * density * 1e-15
    return power


def mean_leakage(cell):
    values = [float(group[2]["value"]) for group in subgroups(cell, "leakage_power")]
    if "cell_leakage_power" in cell[2]:
        values.append(float(cell[2]["cell_leakage_power"]))
    return sum(values) / len(values) if values else 0.0


# sign-off's inputs

def read_power_table(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BreakdownError(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields where {len(HEADER)} are expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise BreakdownError(f"{path}:{number}: total differs from the sum of its parts")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_power_script(path):
    text = open_text(path).read()
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    activity = re.search(r'set ::so::annotate "([^"]+)"', text)
    if not libraries or not activity:
        raise BreakdownError(f"{path}: no Liberty list or activity file found")
    return [Path(name) for name in re.findall(r'"([^"]+)"', libraries.group(1))], Path(activity.group(1))


def read_activity(path):
    # toggle density and duty of each annotated pin
    activity = defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                instance, _, pin = name.rpartition(".")
                activity[instance][pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no pin activity")
    return activity


def read_table(path, columns):
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            raise BreakdownError(f"{path}: header is not {' '.join(columns)}")
        rows = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = [float(value) for value in fields[1:len(columns)]]
            except (ValueError, IndexError):
                raise BreakdownError(f"{path}:{number}: unreadable line")
    return rows


# structure

def connectivity(layout, masters):
    drivers = {}
    loads = defaultdict(list)
    pin_nets = {}
    for net, entry in layout["nets"].items():
        for instance, pin in entry["connections"]:
            if instance == "PIN":
                direction = layout["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            component = layout["components"].get(instance)
            if component is None:
                raise BreakdownError(f"net {net} names instance {instance}, which the DEF lacks")
            pin_entry = masters[component["master"]]["pins"].get(pin)
            if pin_entry is None:
                raise BreakdownError(f"net {net} names pin {pin} of {component['master']}, which its LEF lacks")
            pin_nets[(instance, pin)] = net
            if pin_entry["direction"] == "OUTPUT":
                drivers[net] = (instance, pin)
            elif pin_entry["direction"] == "INPUT":
                loads[net].append((instance, pin))
    return drivers, loads, pin_nets


def trace_clocks(layout, masters, kinds, drivers, loads, pin_nets):
    # ports that clock registers, found from the registers up
    registers = [name for name, component in layout["components"].items()
                 if kinds.get(component["master"], {}).get("kind") == "register"]
    roots = set()
    for register in registers:
        kind = kinds[layout["components"][register]["master"]]
        net = pin_nets.get((register, kind["clock"]))
        if net is None:
            raise BreakdownError(f"register {register} has no clock net")
        while True:
            driver = drivers.get(net)
            if driver is None:
                raise BreakdownError(f"clock net {net} of register {register} has no driver")
            if driver[0] == "PIN":
                roots.add(driver[1])
                break
            upper = kinds.get(layout["components"][driver[0]]["master"], {})
            if upper.get("kind") not in ("buffer", "inverter", "gate") or driver[1] != upper["output"]:
                raise BreakdownError(f"clock of register {register} passes {driver[0]}, neither buffer nor clock gate")
            net = pin_nets[(driver[0], upper["clock"])]

    # networks down from those ports
    cells = {}
    sinks = {"registers": {}, "macros": {}}
    for root in sorted(roots):
        pending = [(layout["pins"][root]["net"], None)]
        while pending:
            net, parent = pending.pop()
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    continue
                master = layout["components"][instance]["master"]
                if masters[master]["class"].startswith("BLOCK"):
                    sinks["macros"][(instance, pin)] = parent
                    continue
                kind = kinds.get(master, {})
                if kind.get("kind") == "register" and pin == kind["clock"]:
                    sinks["registers"][instance] = parent
                elif kind.get("kind") in ("buffer", "inverter", "gate") and pin == kind["clock"]:
                    if instance in cells:
                        raise BreakdownError(f"clock cell {instance} is reached twice")
                    cells[instance] = {"root": root, "parent": parent, "kind": kind["kind"]}
                    pending.append((pin_nets.get((instance, kind["output"])), instance))
                else:
                    raise BreakdownError(f"clock {root} reaches pin {pin} of {instance}, which is no clock pin")
    missing = set(registers) - set(sinks["registers"])
    if missing:
        raise BreakdownError(f"{len(missing)} registers are reached by no clock, such as {sorted(missing)[0]}")
    return cells, sinks


def clock_role(name, cell, macro_gates):
    if PAD_NAMES.search(name):
        if cell["kind"] != "buffer":
            raise BreakdownError(f"balancing pad {name} is no buffer")
        return "balancing pads"
    if TRUNK_NAMES.match(name):
        if cell["kind"] != "buffer":
            raise BreakdownError(f"trunk cell {name} is no buffer")
        return "trunk and tap buffers"
    if cell["kind"] == "gate":
        return "SRAM clock gates" if name in macro_gates else "register clock gates"
    return "tree buffers"


def sram_gates(cells, sinks):
    # the nearest clock gate above each macro clock pin
    gates = set()
    for parent in sinks["macros"].values():
        while parent is not None and cells[parent]["kind"] != "gate":
            parent = cells[parent]["parent"]
        gates.add(parent)
    return gates


def from_port(name, layout, kinds, drivers, pin_nets):
    # through buffers alone, hold cells among them
    while name != "PIN":
        kind = kinds.get(layout["components"][name]["master"], {})
        if kind.get("kind") != "buffer":
            return False
        name = drivers.get(pin_nets.get((name, kind["clock"])), (None,))[0]
        if name is None:
            return False
    return True


def classify(layout, masters, kinds, clock_cells, drivers, loads, pin_nets):
    classes = {}
    for name, component in layout["components"].items():
        master = component["master"]
        lef = masters.get(master)
        if lef is None:
            raise BreakdownError(f"{name}: master {master} has no LEF view")
        kind = kinds.get(master, {}).get("kind")
        if name in clock_cells:
            classes[name] = clock_cells[name]["role"]
        elif is_physical(master, lef):
            classes[name] = "physical"
        elif lef["class"].startswith("BLOCK"):
            classes[name] = f"macro {master}"
        elif kind is None:
            raise BreakdownError(f"{name}: cell {master} has no Liberty view")
        elif kind == "tie":
            classes[name] = "ties"
        elif kind == "register":
            classes[name] = "registers"
        elif kind == "gate":
            raise BreakdownError(f"clock gate {name} lies on no clock network")
        elif HOLD_NAMES.match(name):
            if kind != "buffer":
                raise BreakdownError(f"hold cell {name} is no buffer")
            classes[name] = "hold cells"
        elif INPUT_NAMES.match(name):
            if kind != "buffer" or not from_port(name, layout, kinds, drivers, pin_nets):
                raise BreakdownError(f"input buffer {name} is not driven from an input port through buffers")
            classes[name] = "input buffers"
        elif OUTPUT_NAMES.match(name):
            net = pin_nets.get((name, kinds[master]["output"]))
            if kind != "buffer" or not any(instance == "PIN" for instance, _ in loads.get(net, [])):
                raise BreakdownError(f"output buffer {name} drives no output port")
            classes[name] = "output buffers"
        elif REPAIR_NAMES.match(name):
            if kind not in ("buffer", "inverter"):
                raise BreakdownError(f"repair cell {name} is neither buffer nor inverter")
            classes[name] = "other repair buffers"
        elif SYNTHESIS_NAMES.search(name) or REMAP_NAMES.match(name):
            classes[name] = "combinational logic"
        else:
            raise BreakdownError(f"instance {name} ({master}) fits no class")
    return classes


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[match.group(1)] if match else None


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=Path, help="sign-off's power folder, with instances.tsv and power.tcl")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed layout")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of masters (default: the kit's)")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with the macros' macro_mw")
    parser.add_argument("--report", type=Path, help="sign-off's report.json (default: beside the power folder)")
    parser.add_argument("--clock-slews", type=Path, help="register clock pin slews at the power corner")
    parser.add_argument("--slacks", type=Path, help="setup slack of cells at the power corner")
    parser.add_argument("--slack-floor", type=float, default=50.0, help="ps of slack that leaves a cell swappable")
    parser.add_argument("--quiet-share", type=float, default=0.1,
                        help="largest share of cycles in which a quiet register's output changes")
    arguments = parser.parse_args()
    try:
        return breakdown(arguments)
    except (BreakdownError, LayoutError, ViewError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1


def breakdown(arguments):
    rows = read_power_table(arguments.power_dir / "instances.tsv")
    libraries, activity_file = read_power_script(arguments.power_dir / "power.tcl")
    masters = read_lef(arguments.lef or KIT_LEFS + MACRO_LEFS)
    layout = read_def(arguments.def_file)
    report = json.loads((arguments.report or arguments.power_dir.parent / "report.json").read_text())["figures"]
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict):
        raise BreakdownError(f"{arguments.limits}: no [power] macro_mw")

    names = set(layout["components"])
    if names != set(rows):
        extra = sorted(set(rows) - names)[:1] + sorted(names - set(rows))[:1]
        raise BreakdownError(f"power table and DEF hold different instances, such as {extra[0]}")
    for name, (cell, *_) in rows.items():
        if layout["components"][name]["master"] != cell:
            raise BreakdownError(f"{name} is {cell} in the power table, "
                                 f"{layout['components'][name]['master']} in the DEF")

    used = {component["master"] for component in layout["components"].values()}
    liberty = read_liberty(libraries, used)
    kinds = {name: cell_kind(cell) for name, cell in liberty.items()}
    drivers, loads, pin_nets = connectivity(layout, masters)
    clock_cells, sinks = trace_clocks(layout, masters, kinds, drivers, loads, pin_nets)
    macro_gates = sram_gates(clock_cells, sinks)
    for name, cell in clock_cells.items():
        cell["role"] = clock_role(name, cell, macro_gates)
    classes = classify(layout, masters, kinds, clock_cells, drivers, loads, pin_nets)

    # sums by class
    totals = defaultdict(lambda: {"count": 0, "power": [0.0, 0.0, 0.0], "area": 0.0,
                                  "RVT": 0, "LVT": 0, "SLVT": 0})
    for name, kind in classes.items():
        master, *power = rows[name]
        if kind == "physical":
            if any(power):
                raise BreakdownError(f"physical cell {name} draws power")
        entry = totals[kind]
        entry["count"] += 1
        entry["power"] = [total + part * 1e3 for total, part in zip(entry["power"], power)]
        lef = masters[master]
        entry["area"] += lef["width"] * lef["height"]
        if flavour(master):
            entry[flavour(master)] += 1

    macro_kinds = sorted(kind for kind in totals if kind.startswith("macro "))
    limit_mw = 0.0
    for kind in macro_kinds:
        master = kind.split()[1]
        if master not in macro_mw:
            raise BreakdownError(f"the limits give no macro_mw for {master}")
        limit_mw += macro_mw[master] * totals[kind]["count"]
    order = macro_kinds + CELL_CLASSES
    cell_power = [sum(totals[kind]["power"][part] for kind in order) for part in range(3)]
    table_mw = sum(cell_power)
    standard = CELL_CLASSES
    cell_area = sum(totals[kind]["area"] for kind in standard)
    macro_liberty = sum(sum(totals[kind]["power"]) for kind in macro_kinds)

    print(f"power by class (mW), sign-off table {arguments.power_dir / 'instances.tsv'}")
    print(f"{'class':<32} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share %':>7}")
    grand = table_mw + limit_mw
    for kind in order:
        entry = totals[kind]
        internal, switching, leakage = entry["power"]
        print(f"{kind:<32} {entry['count']:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} "
              f"{internal + switching + leakage:>8.3f} {100 * (internal + switching + leakage) / grand:>7.1f}")
    print(f"{'sum of the table':<32} {sum(totals[kind]['count'] for kind in order):>7} {cell_power[0]:>9.3f} "
          f"{cell_power[1]:>9.3f} {cell_power[2]:>8.3f} {table_mw:>8.3f} {100 * table_mw / grand:>7.1f}")
    print(f"{'macros at full access (limits)':<32} {'':>7} {'':>9} {'':>9} {'':>8} {limit_mw:>8.3f} "
          f"{100 * limit_mw / grand:>7.1f}")
    print(f"{'power_mw':<32} {'':>7} {'':>9} {'':>9} {'':>8} {grand:>8.3f} {100.0:>7.1f}")
    print(f"physical cells (fill, taps): {totals['physical']['count']}, no power, area left out")
    print()

    print("cell area by class (um2, LEF size)")
    print(f"{'class':<32} {'count':>7} {'area':>9} {'share %':>7} {'LVT':>6} {'RVT':>6} {'SLVT':>5}")
    for kind in standard:
        entry = totals[kind]
        print(f"{kind:<32} {entry['count']:>7} {entry['area']:>9.2f} {100 * entry['area'] / cell_area:>7.1f} "
              f"{entry['LVT']:>6} {entry['RVT']:>6} {entry['SLVT']:>5}")
    print(f"{'cell_area_um2':<32} {sum(totals[kind]['count'] for kind in standard):>7} {cell_area:>9.2f} "
          f"{100.0:>7.1f} {sum(totals[kind]['LVT'] for kind in standard):>6} "
          f"{sum(totals[kind]['RVT'] for kind in standard):>6} {sum(totals[kind]['SLVT'] for kind in standard):>5}")
    print(f"{'macros (apart)':<32} {sum(totals[kind]['count'] for kind in macro_kinds):>7} "
          f"{sum(totals[kind]['area'] for kind in macro_kinds):>9.2f}")
    print()

    # against sign-off's own figures
    group_mw = {group: sum(sum(totals[kind]["power"]) for kind in kinds)
                for group, kinds in (("clock", CLOCK_CLASSES), ("sequential", ["registers"]),
                                     ("combinational", CELL_CLASSES[len(CLOCK_CLASSES) + 1:]))}
    checks = [("internal_power_mw", cell_power[0], 1e-3), ("switching_power_mw", cell_power[1], 1e-3),
              ("leakage_power_mw", cell_power[2], 1e-3), ("macro_power_mw", macro_liberty + limit_mw, 1e-3),
              ("power_mw", grand, 1e-3), ("cell_area_um2", cell_area, 1e-2)]
    checks += [(f"{group}_power_mw", value, 1e-3) for group, value in group_mw.items()]
    failed = 0
    for figure, value, tolerance in checks:
        if figure not in report:
            raise BreakdownError(f"report has no figure {figure}")
        same = abs(value - report[figure]) <= tolerance
        failed += not same
        print(f"{figure:<22} {value:>12.3f} here, {report[figure]:>12.3f} in sign-off's report"
              f"{'' if same else '  DIFFERS'}")
    print(f"macro_power_mw is the macros' Liberty power {macro_liberty:.3f} mW from the table and "
          f"{limit_mw:.3f} mW of the limits' macro_mw, counted once a macro")
    print()

    print_clock_network(clock_cells, sinks, rows, masters)
    activity = read_activity(activity_file)
    print_clock_pins(arguments, layout, liberty, kinds, rows, activity, clock_cells, sinks)
    if arguments.slacks:
        print_slack_swaps(arguments, layout, liberty, classes, rows)
    if failed:
        raise BreakdownError(f"{failed} sums differ from sign-off's figures")
    return 0


def gated(instance, cells):
    while instance is not None:
        if cells[instance]["kind"] == "gate":
            return True
        instance = cells[instance]["parent"]
    return False


def print_clock_network(clock_cells, sinks, rows, masters):
    print("tree buffers by place")
    print(f"{'clock':<9} {'place':<14} {'level':<6} {'count':>6} {'area':>7} {'internal':>9} {'switching':>9} "
          f"{'leakage':>8} {'total':>7}")
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    other_names = 0
    for name, cell in clock_cells.items():
        if cell["role"] != "tree buffers":
            continue
        other_names += not name.startswith("clkbuf_")
        place = "behind gates" if gated(cell["parent"], clock_cells) else "free running"
        level = "leaf" if name.startswith("clkbuf_leaf_") else "upper"
        entry = groups[(cell["root"], place, level)]
        master, *power = rows[name]
        entry[0] += 1
        entry[1] += masters[master]["width"] * masters[master]["height"]
        for part in range(3):
            entry[2 + part] += power[part] * 1e3
    for (root, place, level), (count, area, *power) in sorted(groups.items()):
        print(f"{root:<9} {place:<14} {level:<6} {count:>6} {area:>7.2f} {power[0]:>9.3f} {power[1]:>9.3f} "
              f"{power[2]:>8.3f} {sum(power):>7.3f}")
    print(f"sinks: {len(sinks['registers'])} register clock pins, {len(sinks['macros'])} clock pins of "
          f"{len({instance for instance, _ in sinks['macros']})} macros; "
          f"tree buffers not named by the tree builder: {other_names}")
    print()

    # mean power of one buffer of each size
    print("free-running tree buffers of clk_core by size (uW a buffer)")
    print(f"{'level':<6} {'cell':<20} {'count':>6} {'internal':>9} {'switching':>9}")
    sizes = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell in clock_cells.items():
        if cell["role"] != "tree buffers" or cell["root"] != "clk_core" or gated(cell["parent"], clock_cells):
            continue
        master, internal, switching, _ = rows[name]
        entry = sizes[("leaf" if name.startswith("clkbuf_leaf_") else "upper", master)]
        entry[0] += 1
        entry[1] += internal * 1e6
        entry[2] += switching * 1e6
    for (level, master), (count, internal, switching) in sorted(sizes.items()):
        print(f"{level:<6} {master:<20} {count:>6} {internal / count:>9.2f} {switching / count:>9.2f}")
    print()


def print_clock_pins(arguments, layout, liberty, kinds, rows, activity, clock_cells, sinks):
    if not arguments.clock_slews:
        print("register clock pins: no slew table given, no estimate")
        return
    slews = read_table(arguments.clock_slews, ["pin", "rise_ps", "fall_ps"])
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0.0])
    quiet = [0, 0.0, 0.0]
    for register, parent in sorted(sinks["registers"].items()):
        master = layout["components"][register]["master"]
        clock = kinds[master]["clock"]
        pin = f"{register}/{clock}"
        if pin not in slews:
            raise BreakdownError(f"no slew for register clock pin {pin}")
        pins = activity.get(register, {})
        if clock not in pins:
            raise BreakdownError(f"no activity for register clock pin {pin}")
        density = pins[clock][0]
        duties = {name: duty for name, (_, duty) in pins.items()}
        rise, fall = slews[pin]
        power = clock_pin_power(liberty[master], clock, {"rise": rise, "fall": fall}, density, duties)
        root = clock_cells[parent]["root"] if parent else "-"
        place = "behind gates" if gated(parent, clock_cells) else "free running"
        entry = groups[(root, place)]
        entry[0] += 1
        entry[1] += rows[register][1] * 1e3
        entry[2] += power * 1e3
        entry[3] += density
        outputs = [entry[1] for entry in subgroups(liberty[master], "pin")
                   if entry[2].get("direction") == "output"]
        changes = max(pins.get(name, (0.0, 0.0))[0] for name in outputs) / (density / 2) if density else 0.0
        if changes <= arguments.quiet_share:
            entry[4] += 1
            entry[5] += power * 1e3
        if not any(toggles for name, (toggles, _) in pins.items() if name != clock):
            quiet = [quiet[0] + 1, quiet[1] + power * 1e3, quiet[2] + rows[register][1] * 1e3]
    print("register clock pins (estimate): Liberty clock pin energy at each pin's slews from the clock levels run,")
    print("weighted by the duties of the pins in its when conditions, at the clock pin's toggle density")
    print(f"quiet registers change their output in at most {100 * arguments.quiet_share:.0f} % of their clock's cycles")
    print(f"{'clock':<9} {'place':<14} {'registers':>9} {'internal':>9} {'clock_pin':>9} {'share %':>7} {'GHz':>6} "
          f"{'quiet':>6} {'quiet_pin':>9}")
    for (root, place), (count, internal, estimate, density, quiet_count, quiet_pin) in sorted(groups.items()):
        print(f"{root:<9} {place:<14} {count:>9} {internal:>9.3f} {estimate:>9.3f} {100 * estimate / internal:>7.1f} "
              f"{density / count / 2e9:>6.3f} {quiet_count:>6} {quiet_pin:>9.3f}")
    internal = sum(entry[1] for entry in groups.values())
    estimate = sum(entry[2] for entry in groups.values())
    print(f"{'all':<9} {'':<14} {sum(entry[0] for entry in groups.values()):>9} {internal:>9.3f} {estimate:>9.3f} "
          f"{100 * estimate / internal:>7.1f}")
    if quiet[0]:
        print(f"check on {quiet[0]} registers whose other pins never toggle: estimate {quiet[1]:.4f} mW, "
              f"sign-off {quiet[2]:.4f} mW")
    print()


def print_slack_swaps(arguments, layout, liberty, classes, rows):
    slacks = read_table(arguments.slacks, ["instance", "slack_ps"])
    twins = read_liberty(read_power_script(arguments.power_dir / "power.tcl")[0],
                         {re.sub(r"_L$", "_R", layout["components"][name]["master"]) for name in slacks})
    swappable = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (slack,) in slacks.items():
        master = layout["components"][name]["master"]
        if flavour(master) != "LVT" or slack < arguments.slack_floor or classes[name] in CLOCK_CLASSES + ["ties"]:
            continue
        twin = re.sub(r"_L$", "_R", master)
        if twin not in twins or not mean_leakage(liberty[master]):
            continue
        entry = swappable[classes[name]]
        entry[0] += 1
        entry[1] += rows[name][3] * 1e3
        entry[2] += rows[name][3] * 1e3 * mean_leakage(twins[twin]) / mean_leakage(liberty[master])
    print(f"LVT cells with more than {arguments.slack_floor:.0f} ps of setup slack (estimate of RVT twins' leakage)")
    for kind, (count, leakage, twin) in sorted(swappable.items()):
        print(f"  {kind:<28} {count:>6} cells, leakage {leakage:.3f} mW, as RVT {twin:.3f} mW")
    count, leakage, twin = (sum(entry[part] for entry in swappable.values()) for part in range(3))
    print(f"  {'all':<28} {count:>6} cells, leakage {leakage:.3f} mW, as RVT {twin:.3f} mW")
    print()


if __name__ == "__main__":
    sys.exit(main())
