#!/usr/bin/env python3
"""Register groups of a clock by their activity in sign-off's power window, and what a clock gate would save."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from utilization import KIT_LEFS, LayoutError, read_lef

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((\\\S+ |[^)]*)\)")
BIT = re.compile(r"\[\d+\]$")
COPY = re.compile(r"\[\d+\]")


class SurveyError(Exception):
    pass


# sign-off's activity: toggles a second and share of time high, by pin

def read_activity(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            # the settings end where the loop that applies them begins
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise SurveyError(f"{path}:{number}: not an activity line")
            try:
                pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError as error:
                raise SurveyError(f"{path}:{number}: {error}") from None
    if not pins:
        raise SurveyError(f"{path}: no activity")
    return pins


# synthesis's register record: source bit, instance and the gate in front of it

def read_registers(path):
    registers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SurveyError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            source, fate, instance, _, _, detail = fields
            if fate != "kept":
                continue
            registers.append({"source": source.replace("/", "."), "instance": instance,
                              "enable": "$_DFFE_" in instance, "gate": "clock gate" in detail})
    if not registers:
        raise SurveyError(f"{path}: no kept register")
    return registers


# the cell that drives each register's D pin, and how many pins its output drives

def hold_muxes(netlist, instances):
    drivers, loads, data_nets = {}, defaultdict(int), {}
    cell = name = None
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                cell, name = match.group(1), match.group(2).lstrip("\\").strip()
                continue
            match = PIN.match(line)
            if match and cell:
                pin, net = match.group(1), match.group(2).strip()
                if pin in ("Y", "QN", "CON", "SN", "GCLK"):
                    drivers[net] = (name, cell)
                else:
                    loads[net] += 1
                if pin == "D" and name in instances:
                    data_nets[name] = net
    muxes = {}
    for instance, net in data_nets.items():
        if net in drivers and loads[net] == 1:
            muxes[instance] = drivers[net][1]
    return muxes


def group_name(source):
    return COPY.sub("[*]", BIT.sub("", source))


def duty_of(expression, pins, clock_hz):
    # "high NAME xF": share of time a register's output is high, times F; "pulses NAME xN": N cycles
    # of enable for each rise of a register's output
    words = expression.split()
    if len(words) not in (2, 3) or words[0] not in ("high", "pulses"):
        raise SurveyError(f"enable source '{expression}' is not 'high NAME [xF]' or 'pulses NAME [xN]'")
    factor = float(words[2].lstrip("x")) if len(words) == 3 else 1.0
    names = [pin for pin in pins if pin.endswith(".QN") and re.fullmatch(words[1], pin.split("$")[0])]
    if not names:
        raise SurveyError(f"enable source '{expression}' matches no register output")
    values = []
    for pin in names:
        toggles, low = pins[pin]
        values.append((1.0 - low) * factor if words[0] == "high" else toggles / 2 / clock_hz * factor)
    return sum(values) / len(values)


def read_enables(path):
    enables = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise SurveyError(f"{path}:{number}: {len(fields)} fields, 4 expected")
        enables.append({"pattern": fields[0], "gates": int(fields[1]), "enable": fields[2], "source": fields[3]})
    return enables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", type=Path, help="sign-off's activity.tcl of the power window")
    parser.add_argument("--registers", type=Path, required=True, help="synthesis's register record")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist of that record")
    parser.add_argument("--enables", type=Path, required=True, help="planned enables, one line a group")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of masters (default: the kit's)")
    parser.add_argument("--clock", action="append", required=True, help="NAME=HZ of a clock port")
    parser.add_argument("--register-uw", action="append", required=True,
                        help="CLOCK=UW: clock pin, pin load and leaf power of one free-running register")
    parser.add_argument("--gate-uw", type=float, required=True, help="power of one clock gate on a free clock")
    parser.add_argument("--gate-area", type=float, required=True, help="area of one clock gate")
    parser.add_argument("--flop-area", type=float, required=True, help="area of one added scan flop")
    parser.add_argument("--added-flops", type=int, default=0, help="free-running registers that the enables add")
    parser.add_argument("--least", type=int, default=16, help="groups of fewer free-running bits are summed")
    arguments = parser.parse_args()
    try:
        survey(arguments)
    except (SurveyError, LayoutError, OSError) as error:
        sys.exit(f"gating_survey: {error}")


def survey(arguments):
    pins = read_activity(arguments.activity)
    clocks = {}
    for entry in arguments.clock:
        name, _, hertz = entry.partition("=")
        clocks[name] = float(hertz)
    power = {}
    for entry in arguments.register_uw:
        name, _, value = entry.partition("=")
        power[name] = float(value)
    registers = read_registers(arguments.registers)
    enables = read_enables(arguments.enables)
    masters = {name: master["width"] * master["height"]
               for name, master in read_lef(arguments.lef or KIT_LEFS).items()}
    muxes = hold_muxes(arguments.netlist, {register["instance"] for register in registers if register["enable"]})

    # each register's clock by the rate at its clock pin, and its output's changes per clock cycle
    groups = defaultdict(lambda: {"bits": 0, "gated": 0, "enable": 0, "mux_area": 0.0, "changes": 0.0, "clock": None})
    for register in registers:
        clock_pin = pins.get(register["instance"] + ".CLK")
        output = pins.get(register["instance"] + ".QN")
        if clock_pin is None or output is None:
            raise SurveyError(f"no activity for {register['instance']}")
        group = groups[group_name(register["source"])]
        rate = clock_pin[0] / 2
        free = [name for name, hertz in clocks.items() if abs(rate - hertz) < 0.01 * hertz]
        if register["gate"] or not free:
            group["gated"] += 1
            continue
        if group["clock"] not in (None, free[0]):
            raise SurveyError(f"group {group_name(register['source'])} has two clocks")
        group["clock"] = free[0]
        group["bits"] += 1
        group["changes"] += output[0] / 2 / rate
        if register["enable"]:
            group["enable"] += 1
            mux = muxes.get(register["instance"])
            if mux:
                if mux not in masters:
                    raise SurveyError(f"no LEF size for {mux}")
                group["mux_area"] += masters[mux]

    print(f"{'group':<52} {'clock':<9} {'bits':>5} {'changes':>8} {'enable':>6} {'mux um2':>8}  plan")
    planned = defaultdict(list)
    for name in groups:
        for enable in enables:
            if re.fullmatch(enable["pattern"], name):
                planned[enable["pattern"]].append(name)
                break
    small = defaultdict(lambda: [0, 0.0, 0])
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["bits"]):
        if not group["bits"]:
            continue
        plan = next((enable["pattern"] for enable in enables if name in planned[enable["pattern"]]), "")
        if group["bits"] < arguments.least and not plan:
            entry = small[group["clock"]]
            entry[0] += group["bits"]
            entry[1] += group["changes"]
            entry[2] += group["enable"]
            continue
        print(f"{name:<52} {group['clock']:<9} {group['bits']:>5} {group['changes'] / group['bits']:>8.3f} "
              f"{group['enable']:>6} {group['mux_area']:>8.2f}  {'planned' if plan else ''}")
    for clock, (bits, changes, enabled) in sorted(small.items()):
        print(f"{'groups under ' + str(arguments.least) + ' bits':<52} {clock:<9} {bits:>5} {changes / bits:>8.3f} "
              f"{enabled:>6}")
    totals = defaultdict(lambda: [0, 0, 0.0])
    for group in groups.values():
        if group["bits"]:
            total = totals[group["clock"]]
            total[0] += group["bits"]
            total[1] += group["enable"]
            total[2] += group["mux_area"]
    for clock, (bits, enabled, area) in sorted(totals.items()):
        print(f"free-running {clock}: {bits} bits, {enabled} with an RTL enable, {area:.2f} um2 of hold multiplexers")

    # the plan: each line's groups, the share of cycles its enable is high, and the estimated saving
    print()
    print(f"{'planned group':<44} {'clock':<9} {'bits':>5} {'gates':>5} {'duty':>6} {'saved mW':>9} {'area um2':>9}"
          f"  enable")
    saved_total = area_total = 0.0
    for enable in enables:
        names = planned[enable["pattern"]]
        if not names:
            raise SurveyError(f"planned group {enable['pattern']} matches no free-running register group")
        clock = groups[names[0]]["clock"]
        bits = sum(groups[name]["bits"] for name in names)
        mux_area = sum(groups[name]["mux_area"] for name in names)
        duty = duty_of(enable["source"], pins, clocks[clock])
        saved = (bits * (1 - duty) * power[clock] - enable["gates"] * arguments.gate_uw) / 1000
        area = enable["gates"] * arguments.gate_area - mux_area
        saved_total += saved
        area_total += area
        print(f"{enable['pattern']:<44} {clock:<9} {bits:>5} {enable['gates']:>5} {duty:>6.3f} {saved:>9.3f} "
              f"{area:>9.2f}  {enable['enable']}")
    added = arguments.added_flops
    flop_power = added * power["clk_core"] / 1000
    flop_area = added * arguments.flop_area
    print(f"{'enable registers':<44} {'clk_core':<9} {added:>5} {'':>5} {'':>6} {-flop_power:>9.3f} {flop_area:>9.2f}")
    print(f"{'sum':<44} {'':<9} {'':>5} {'':>5} {'':>6} {saved_total - flop_power:>9.3f} "
          f"{area_total + flop_area:>9.2f}")


if __name__ == "__main__":
    main()
