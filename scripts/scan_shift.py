#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and compare it at the scan outputs."""
import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
MACRO_MODELS = ROOT / "rtl" / "macro_models"
KIT_MODELS = ["empty.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL)\b")
INSTANCE = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(((?:\\\S+\s+|[^()\\])*)\)")

# toggles, then a lone one and a lone zero, ahead of the random bits
WALK = "0011" * 4 + "0" * 15 + "1" + "0" * 15 + "1" * 15 + "0" + "1" * 15


class ScanError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net, self.drivers.get(net)


def identifiers(text):
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bh][0-9a-fA-FxXzZ]+)")
    names = []
    for match in pattern.finditer(text):
        if match.group(1):
            names.append(match.group(1))
        elif match.group(2):
            names.append(re.sub(r"\s+", "", match.group(2)))
        else:
            names.append(match.group(3))
    return names


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return identifiers(text[1:-1])
    return identifiers(text)


def read_outputs(paths):
    outputs = {}
    for path in paths:
        body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        for module in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", body, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                text = re.sub(r"\breg\b|\bwire\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", text))
            outputs[module.group(1)] = names
    return outputs


def read_clock_pins(paths):
    """Inputs that each macro model samples on a rising edge."""
    clocks = {}
    for path in paths:
        body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        for module in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", body, re.S | re.M):
            pins = sorted(set(re.findall(r"@\s*\(\s*posedge\s+(\w+)\s*\)", module.group(2))))
            if pins:
                clocks[module.group(1)] = pins
    return clocks


def macro_clock_pins(netlist, clocks):
    """Every clock pin of every macro instance in the netlist, with the problems found on the way."""
    pins = []
    problems = []
    for name, (cell, connected) in sorted(netlist.instances.items()):
        for pin in clocks.get(cell, []):
            if pin in connected and connected[pin]:
                pins.append((name, cell, pin))
            else:
                problems.append(f"SRAM {name} ({cell}) has nothing on its clock pin {pin}")
    if not pins:
        problems.append(f"no SRAM macro of {', '.join(sorted(clocks)) or 'any kind'} found in the netlist")
    return pins, problems


def write_clock_monitor(path, pins):
    """A top around the testbench that counts clean rising edges at every SRAM clock pin."""
    width = max(len(pins), 1)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_top;", "", "  scan_shift_tb tb ();", "",
             f"  wire [{width - 1}:0] pin;"]
    if not pins:
        lines.append("  assign pin = 1'b0;")
    for index, (name, _, pin) in enumerate(pins):
        lines.append(f"  assign pin[{index}] = tb.dut.\\{name} .{pin};")
    lines += ["", f"  int rises [{width}];", f"  logic [{width - 1}:0] last;", "",
              "  // an edge from an unknown level is not counted",
              "  initial #0.001 last = pin;", "",
              "  always @(pin) begin",
              f"    for (int index = 0; index < {len(pins)}; index++)",
              "      if (last[index] === 1'b0 && pin[index] === 1'b1) rises[index]++;",
              "    last = pin;", "  end", "",
              "  final",
              f"    for (int index = 0; index < {len(pins)}; index++)",
              "      $display(\"MACRO_CLOCK %0d %0d\", index, rises[index]);", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def connections(text):
    return {match.group(1): split_bus(match.group(2)) for match in CONNECTION.finditer(text)}


def split_statements(text):
    statements = []
    start = 0
    for match in re.finditer(r"\\\S*|;", text):
        if match.group(0) == ";":
            statements.append(text[start:match.start()])
            start = match.end()
    statements.append(text[start:])
    return statements


def read_netlist(path, outputs):
    netlist = Netlist()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise ScanError(f"{path}: a flat netlist of one module is expected")
    unknown = set()
    for statement in split_statements(text):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[9:].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "wire", "reg", "supply0", "supply1"):
            continue
        if word in ("input", "output", "inout"):
            bus = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", statement, re.S)
            for name in identifiers(bus.group(3)):
                bits = [name]
                if bus.group(1) is not None:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    netlist.ports[bit] = word
                    if word == "input":
                        netlist.drivers[bit] = ("port", bit, None)
            continue
        if word == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            left, right = split_bus(match.group(1)), split_bus(match.group(2))
            if len(left) != len(right):
                raise ScanError(f"{path}: assignment of unequal widths: {statement[:120]}")
            netlist.aliases.update(zip(left, right))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ScanError(f"{path}: statement not understood: {statement[:120]}")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = connections(match.group(3))
        netlist.instances[name] = (cell, pins)
        model = FLAVOUR.sub(r"\1R", cell)
        if model not in outputs:
            unknown.add(cell)
            continue
        for pin, nets in pins.items():
            if pin in outputs[model]:
                for bit, net in enumerate(reversed(nets)):
                    netlist.drivers[net] = ("cell", name, pin if len(nets) == 1 else f"{pin}[{bit}]")
    if unknown:
        raise ScanError(f"{path}: no model for {', '.join(sorted(unknown)[:8])}")
    return netlist


def read_chains(path):
    chains = defaultdict(list)
    domains = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        needed = ["chain", "domain", "position", "instance"]
        if any(name not in header for name in needed):
            raise ScanError(f"{path}: columns {', '.join(needed)} are expected, found {', '.join(header)}")
        column = {name: header.index(name) for name in needed}
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ScanError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            chain, position = int(fields[column["chain"]]), int(fields[column["position"]])
            if position != len(chains[chain]):
                raise ScanError(f"{path}:{number}: chain {chain} position {position} out of order")
            if domains.setdefault(chain, fields[column["domain"]]) != fields[column["domain"]]:
                raise ScanError(f"{path}:{number}: chain {chain} changes domain")
            chains[chain].append(fields[column["instance"]])
    if not chains:
        raise ScanError(f"{path}: no chains")
    return dict(chains), domains


def back_to_source(netlist, net):
    """Follow a net back through buffers and inverters to a scan flop or a port."""
    inversions = 0
    cells = []
    while True:
        net, driver = netlist.driver(net)
        if driver is None:
            what = f"the constant {net}" if re.match(r"\d+'", net) else f"the undriven net {net}"
            return None, inversions, cells + [what]
        kind, name, pin = driver
        if kind == "port":
            return ("port", name), inversions, cells
        cell = netlist.instances[name][0]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return ("flop", name), inversions, cells
        if BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            cells.append(name)
            net = netlist.instances[name][1]["A"][0]
            continue
        return None, inversions, cells + [f"{cell} {name} pin {pin}"]


def trace_chain(netlist, chain, scan_in, scan_out):
    """The chain as the netlist wires it, last flop first, with the inversions of each link."""
    members = []
    links = []
    seen = set()
    source, inversions, path = back_to_source(netlist, scan_out)
    while True:
        links.append(inversions)
        if source is None:
            return members[::-1], links[::-1], f"chain {chain}: the scan path stops at {path[-1]}"
        if source[0] == "port":
            if source[1] != scan_in:
                return members[::-1], links[::-1], f"chain {chain}: the scan path starts at {source[1]}"
            return members[::-1], links[::-1], None
        name = source[1]
        if name in seen:
            return members[::-1], links[::-1], f"chain {chain}: the scan path loops at {name}"
        seen.add(name)
        members.append(name)
        si = netlist.instances[name][1].get("SI")
        if not si:
            return members[::-1], links[::-1], f"chain {chain}: {name} has no scan input"
        source, inversions, path = back_to_source(netlist, si[0])


def compare_structure(netlist, listed, chain_count):
    results = {}
    problems = []
    listed_flops = {name for members in listed.values() for name in members}
    netlist_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    for name in sorted(listed_flops - netlist_flops)[:10]:
        problems.append(f"{name} is listed but is not a scan flop of the netlist")
    for chain in range(chain_count):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
            problems.append(f"chain {chain}: the netlist has no {scan_in} or {scan_out} port")
            results[chain] = ([], [0], False)
            continue
        members, links, problem = trace_chain(netlist, chain, scan_in, scan_out)
        results[chain] = (members, links, problem is None)
        if problem:
            problems.append(problem)
        if chain not in listed:
            problems.append(f"chain {chain}: wired in the netlist ({len(members)} flops) but not listed")
            continue
        if problem is None and len(members) != len(listed[chain]):
            problems.append(f"chain {chain}: {len(members)} flops in the netlist, {len(listed[chain])} listed")
        for position, (found, wanted) in enumerate(zip(members, listed[chain])):
            if found != wanted and problem is None:
                problems.append(f"chain {chain} position {position}: the netlist has {found}, the list {wanted}")
                break
    for chain in sorted(set(listed) - set(range(chain_count))):
        problems.append(f"chain {chain}: listed, but the netlist has no scan port for it")
    unchained = netlist_flops - {name for members, _, _ in results.values() for name in members}
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, {sorted(unchained)[0]} among them")
    return results, problems


def spares_in_chains(listed, traced, prefix):
    """Spare cells wait for a metal-only change, so none may stand in a chain, listed or wired."""
    problems = []
    for chain, members in sorted(listed.items()):
        for position, name in enumerate(members):
            if name.startswith(prefix):
                problems.append(f"chain {chain} position {position}: {name} is a spare cell")
    for chain, (members, _, _) in sorted(traced.items()):
        for position, name in enumerate(members):
            if name.startswith(prefix) and name not in listed.get(chain, []):
                problems.append(f"chain {chain} position {position}: the netlist stitches the spare cell {name}")
    return problems


def polarity_table(members, links):
    """Polarity of each flop's stored value and of the scan output against the scan input bit."""
    table = []
    polarity = 0
    for position, name in enumerate(members):
        polarity ^= links[position] & 1
        table.append((position, name, links[position], polarity))
        polarity ^= 1
    return table, polarity ^ (links[len(members)] & 1 if len(links) > len(members) else 0)


def streams(chain_count, cycles, seed):
    generator = random.Random(seed)
    rows = []
    for chain in range(chain_count):
        bits = WALK + "".join(generator.choice("01") for _ in range(cycles - len(WALK)))
        rows.append(bits[:cycles])
    return rows


def expected_stream(bits, length, polarity, cycles):
    out = []
    for cycle in range(cycles):
        edge = cycle + 1
        if edge < length or length == 0:
            out.append("x")
        else:
            out.append(str(int(bits[edge - length]) ^ polarity))
    return out


def write_rows(path, columns, cycles):
    with open(path, "w") as rows:
        for cycle in range(cycles):
            rows.write("".join(columns[chain][cycle] for chain in reversed(range(len(columns)))) + "\n")


def arrival(bits, observed):
    """Edges after which the input stream shows at the output, and its polarity, if it shows at all."""
    for length in range(1, len(observed) - len(WALK)):
        for polarity in (0, 1):
            if all(value == str(int(bits[index - length + 1]) ^ polarity)
                   for index, value in enumerate(observed) if index + 1 >= length):
                return length, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="chain list (chain, domain, position, instance, ...)")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, sources and top are appended")
    parser.add_argument("--kit-models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--chain-count", type=int, default=20)
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=180, help="seconds")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the layout's spare cells")
    arguments = parser.parse_args()
    if not arguments.spare_prefix:
        raise ScanError("the spare prefix is empty")

    started = time.monotonic()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    stale_files = ("sim.log", "stimulus.txt", "expected.txt", "netlist.v", "macro_clocks.sv", "macro_clocks.tsv")
    for stale in stale_files:
        (out / stale).unlink(missing_ok=True)

    # structure
    models = [arguments.kit_models / name for name in KIT_MODELS] + sorted(MACRO_MODELS.glob("*.v"))
    for model in models:
        if not model.is_file():
            raise ScanError(f"no cell model {model}")
    netlist = read_netlist(arguments.netlist, read_outputs(models))
    listed, domains = read_chains(arguments.chains)
    traced, problems = compare_structure(netlist, listed, arguments.chain_count)
    problems += spares_in_chains(listed, traced, arguments.spare_prefix)
    macro_pins, macro_problems = macro_clock_pins(netlist, read_clock_pins(sorted(MACRO_MODELS.glob("*.v"))))
    problems += macro_problems
    parsed = time.monotonic()

    with open(out / "polarity.tsv", "w") as listing:
        listing.write("chain\tposition\tinstance\tlink_inversions\tpolarity\n")
        polarities = {}
        for chain, (members, links, _) in traced.items():
            table, polarities[chain] = polarity_table(members, links)
            for position, name, inversions, polarity in table:
                listing.write(f"{chain}\t{position}\t{name}\t{inversions}\t{polarity}\n")

    # stimulus and expected outputs, timed by the listed lengths
    lengths = {chain: len(listed.get(chain, [])) for chain in range(arguments.chain_count)}
    cycles = 2 * max(lengths.values()) + arguments.margin
    inputs = streams(arguments.chain_count, cycles, arguments.seed)
    outputs = [expected_stream(inputs[chain], lengths[chain], polarities[chain], cycles)
               for chain in range(arguments.chain_count)]
    write_rows(out / "stimulus.txt", inputs, cycles)
    write_rows(out / "expected.txt", outputs, cycles)

    # Only RVT models ship with the kit, so the run-time copy names every cell by its RVT twin.
    text = FLAVOUR.sub(r"\1R", arguments.netlist.read_text())
    (out / "netlist.v").write_text(text)
    write_clock_monitor(out / "macro_clocks.sv", macro_pins)
    sources = [str(model) for model in models]
    sources += [str(out / "netlist.v"), str(TESTBENCH), str(out / "macro_clocks.sv")]
    (out / "sources.f").write_text("\n".join(sources) + "\n")

    # simulation; the macro models would fail every edge that scan_en lets through with the enables low
    command = shlex.split(arguments.simulator) + ["-f", str(out / "sources.f"), "--top", "scan_shift_top",
                                                  f"+stimulus={out / 'stimulus.txt'}",
                                                  f"+expected={out / 'expected.txt'}", f"+cycles={cycles}",
                                                  "+macro_idle_clocks"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    with open(out / "sim.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    simulated = time.monotonic()

    observed = {}
    rises = {}
    verdict = None
    for line in (out / "sim.log").read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SCAN_OUT":
            observed[int(fields[1])] = fields[2]
        elif len(fields) == 3 and fields[0] == "MACRO_CLOCK":
            rises[int(fields[1])] = int(fields[2])
        elif line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
            verdict = line
    if status != 0:
        problems.append(f"simulation ended with status {status}, see {out / 'sim.log'}")
    if verdict is None or not verdict.startswith("SCAN PASS"):
        problems.append(f"the testbench gave {verdict or 'no verdict'}")
    if len(observed) != cycles:
        problems.append(f"{len(observed)} of {cycles} shift cycles seen in {out / 'sim.log'}")

    # every output against its stream
    print(f"{'chain':>5}  {'domain':<9} {'listed':>6} {'wired':>6} {'inverters':>9} {'polarity':>8} "
          f"{'checked':>7}  result")
    for chain in range(arguments.chain_count):
        members, links, complete = traced[chain]
        stream = [observed.get(cycle, "?")[-1 - chain] if cycle in observed else "?" for cycle in range(cycles)]
        wrong = [cycle + 1 for cycle in range(cycles) if outputs[chain][cycle] != "x" and
                 stream[cycle] != outputs[chain][cycle]]
        unknown = [cycle + 1 for cycle in range(cycles) if outputs[chain][cycle] != "x" and
                   stream[cycle] in "xXzZ"]
        checked = sum(value != "x" for value in outputs[chain])
        result = "pass"
        if not lengths[chain]:
            result = "FAIL not listed"
        elif wrong:
            result = f"FAIL {len(wrong)} wrong bits ({len(unknown)} unknown), first after edge {wrong[0]}"
            found = arrival(inputs[chain], stream)
            if found:
                result += f"; the stream arrives after {found[0]} edges with polarity {found[1]}"
        if result != "pass":
            problems.append(f"chain {chain}: {result[5:]}")
        print(f"{chain:>5}  {domains.get(chain, '-'):<9} {lengths[chain]:>6} "
              f"{len(members) if complete else '-':>6} {sum(links):>9} {polarities[chain]:>8} {checked:>7}  {result}")

    # Every SRAM clock pin sits behind an access gate whose test enable is scan_en, so each shift
    # cycle must reach it. A gate with its test enable stuck at 0 shows here and nowhere else.
    silent = []
    with open(out / "macro_clocks.tsv", "w") as listing:
        listing.write("instance\tcell\tpin\trising_edges\n")
        for index, (name, cell, pin) in enumerate(macro_pins):
            count = rises.get(index)
            listing.write(f"{name}\t{cell}\t{pin}\t{'-' if count is None else count}\n")
            if count is None:
                problems.append(f"no edge count for SRAM clock pin {name} {pin} in {out / 'sim.log'}")
            elif count != cycles:
                silent.append(f"{name} {pin} saw {count} of {cycles} edges")
    for finding in silent[:10]:
        problems.append(f"SRAM clock pin {finding}")
    if silent:
        problems.append(f"{len(silent)} of {len(macro_pins)} SRAM clock pins missed shift edges")
    kinds = defaultdict(set)
    for name, cell, _ in macro_pins:
        kinds[cell].add(name)
    print(f"SRAM clock pins: {len(macro_pins)} on {sum(len(names) for names in kinds.values())} macros ("
          + ", ".join(f"{len(names)} {cell}" for cell, names in sorted(kinds.items())) + "), "
          f"{len(macro_pins) - len(silent)} with an edge at every shift cycle")
    print(f"netlist {arguments.netlist}, chains {arguments.chains}")
    print(f"{cycles} shift cycles of {sum(lengths.values())} listed flops; read {parsed - started:.0f} s, "
          f"simulated {simulated - parsed:.0f} s")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1
    print("PASS  scan shift through every chain, shift clock at every SRAM clock pin")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
