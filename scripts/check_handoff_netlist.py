#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

NAMES_SHOWN = 10


class CheckError(Exception):
    pass


def open_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    try:
        return opener(path, "rt", encoding="utf-8", errors="strict")
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")


def content_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    return digest.hexdigest()


def renamed_hash(path, design, cell):
    """Content hash of the routed netlist with its module named as the hand-off set names the cell."""
    try:
        text = Path(path).read_bytes()
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    text, count = re.subn(rb"^(\s*module\s+)" + re.escape(design.encode()) + rb"\b", rb"\g<1>" + cell.encode(), text,
                          count=1, flags=re.M)
    if count != 1:
        raise CheckError(f"{path}: no module {design}")
    return hashlib.sha256(text).hexdigest()


# gate-level verilog, flat, as the layout tool writes it

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]:;,.{}=#]",
                           re.DOTALL)


def verilog_tokens(path):
    with open_text(path) as handle:
        text = handle.read()
    position = 0
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("//") or token.startswith("/*")):
            line = text.count("\n", 0, position) + 1 if token in ("module", "endmodule") else 0
            tokens.append((token[1:] if token.startswith("\\") else token, line))
        position = match.end()
    return tokens


def read_verilog(path):
    tokens = verilog_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends early")
        token = tokens[index][0]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {token!r} (token {index})")
        index += 1
        return token

    def bus_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return range(min(high, low), max(high, low) + 1)

    def net_name():
        net = take()
        if tokens[index][0] == "[":
            take("[")
            net += f"[{take()}]"
            take("]")
        return net

    take("module")
    top = take()
    take("(")
    while take() != ")":
        pass
    take(";")

    ports = {}
    nets = set()
    instances = {}
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            bits = bus_range() if tokens[index][0] == "[" else None
            names = [take()]
            while take() == ",":
                names.append(take())
            for name in names:
                expanded = [f"{name}[{bit}]" for bit in bits] if bits else [name]
                nets.update(expanded)
                if keyword != "wire":
                    for bit in expanded:
                        ports[bit] = keyword
            continue
        if keyword == "assign":
            raise CheckError(f"{path}: assign statements are not expected in a routed netlist")
        master = keyword
        name = take()
        if name in instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        take("(")
        pins = {}
        while tokens[index][0] != ")":
            take(".")
            pin = take()
            take("(")
            # a bus pin takes a concatenation, most significant bit first
            if tokens[index][0] == "{":
                take("{")
                bits = [net_name()]
                while take() == ",":
                    bits.append(net_name())
                connected = {f"{pin}[{len(bits) - 1 - bit}]": net for bit, net in enumerate(bits)}
            elif tokens[index][0] == ")":
                connected = {}
            else:
                connected = {pin: net_name()}
            take(")")
            for bit_pin, net in connected.items():
                if net not in nets:
                    raise CheckError(f"{path}: instance {name} pin {bit_pin} names undeclared net {net}")
                pins[bit_pin] = net
            if tokens[index][0] == ",":
                take(",")
        take(")")
        take(";")
        instances[name] = (master, pins)
    if index != len(tokens):
        raise CheckError(f"{path}: text after endmodule")
    return top, ports, nets, instances


# def: components, pins and nets; special nets and wiring are skipped

DEF_ESCAPE = re.compile(r"\\(.)")


def def_name(text):
    return DEF_ESCAPE.sub(r"\1", text)


def read_def(path):
    sections = {}
    current = None
    statement = None
    components = {}
    pins = set()
    nets = {}
    design = None
    ended = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
                    current = words[0]
                    if current in sections:
                        raise CheckError(f"{path}:{number}: second {current} section")
                    sections[current] = [int(words[1]), 0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if statement is None:
                if words[:2] == ["END", current]:
                    declared, found = sections[current]
                    if declared != found:
                        raise CheckError(f"{path}: {current} declares {declared} and holds {found}")
                    current = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise CheckError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
                statement = []
                statement_line = number
            # only the head of a statement counts, up to its first option
            if current == "PINS" or (current != "SPECIALNETS" and "+" not in statement):
                statement.extend(words)
            if words[-1] != ";":
                continue
            sections[current][1] += 1
            head = statement[:statement.index("+")] if "+" in statement else statement[:-1]
            if current == "COMPONENTS":
                if len(head) != 3:
                    raise CheckError(f"{path}:{statement_line}: cannot parse component {' '.join(head)[:80]!r}")
                components[def_name(head[1])] = head[2]
            elif current == "PINS":
                uses = [statement[at + 1] for at, word in enumerate(statement[:-1]) if word == "USE"]
                if not set(uses) & {"POWER", "GROUND"}:
                    pins.add(def_name(head[1]))
            elif current == "NETS":
                name = def_name(head[1])
                connections = set()
                position = 2
                while position < len(head):
                    if head[position] != "(" or position + 3 >= len(head) or head[position + 3] != ")":
                        raise CheckError(f"{path}:{statement_line}: cannot parse the connections of net {name}")
                    owner, pin = head[position + 1], head[position + 2]
                    connections.add(("PIN", def_name(pin)) if owner == "PIN" else (def_name(owner), def_name(pin)))
                    position += 4
                nets[name] = connections
            statement = None
    if current is not None:
        raise CheckError(f"{path}: ends inside {current}, the file is cut short")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise CheckError(f"{path}: no {section} section")
    return design, components, pins, nets


def show(label, names):
    names = sorted(names)
    shown = ", ".join(names[:NAMES_SHOWN])
    more = f" and {len(names) - NAMES_SHOWN} more" if len(names) > NAMES_SHOWN else ""
    return f"  {label}: {len(names)} ({shown}{more})"


def main():
    parser = argparse.ArgumentParser(description="Check the delivered netlist against the routed netlist and layout.")
    parser.add_argument("netlist", help="delivered gate-level netlist")
    parser.add_argument("--routed", required=True, help="the routed netlist that equivalence and LVS read")
    parser.add_argument("--layout", required=True, help="the routed layout, DEF")
    parser.add_argument("--physical", required=True,
                        help="masters without a signal pin, which the netlist leaves out (physical.txt)")
    parser.add_argument("--cell", help="cell name of the hand-off set, where it renames the routed design")
    arguments = parser.parse_args()

    failures = []
    try:
        delivered = Path(arguments.netlist)
        routed = Path(arguments.routed)
        design, components, pins, def_nets = read_def(Path(arguments.layout))
        cell = arguments.cell or design
        delivered_hash = content_hash(delivered)
        routed_hash = content_hash(routed) if cell == design else renamed_hash(routed, design, cell)
        print(f"content hash  {delivered_hash}  {delivered}")
        print(f"              {routed_hash}  {routed}" + ("" if cell == design else f", module renamed {cell}"))
        if delivered_hash != routed_hash:
            failures.append("content hash differs from the routed netlist")

        physical = set(Path(arguments.physical).read_text().split())
        top, ports, nets, instances = read_verilog(delivered)
    except (CheckError, OSError) as error:
        print(f"check_handoff_netlist: error: {error}")
        print("FAIL")
        return 1

    if top != cell:
        failures.append(f"module {top} against DEF design {design}" if cell == design else
                        f"module {top} against the cell {cell} of the set")

    # instances, leaving out tap, fill and decap cells
    layout_instances = {name: master for name, master in components.items() if master not in physical}
    netlist_instances = {name: value[0] for name, value in instances.items()}
    physical_in_netlist = [name for name, master in netlist_instances.items() if master in physical]
    only_netlist = netlist_instances.keys() - layout_instances.keys()
    only_layout = layout_instances.keys() - netlist_instances.keys()
    other_master = [f"{name} {netlist_instances[name]}/{layout_instances[name]}"
                    for name in netlist_instances.keys() & layout_instances.keys()
                    if netlist_instances[name] != layout_instances[name]]
    print(f"instances     {len(netlist_instances)} in the netlist, {len(layout_instances)} in the layout "
          f"({len(components) - len(layout_instances)} tap, fill and decap left out)")
    for label, names in (("only in the netlist", only_netlist), ("only in the layout", only_layout),
                         ("other master", other_master), ("physical master in the netlist", physical_in_netlist)):
        if names:
            failures.append(show(f"instances {label}", names))

    # ports
    for label, names in (("ports only in the netlist", set(ports) - pins), ("pins only in the layout", pins - set(ports))):
        if names:
            failures.append(show(label, names))

    # nets by what they connect
    netlist_connections = {net: set() for net in nets}
    for port in ports:
        netlist_connections[port].add(("PIN", port))
    for name, (master, instance_pins) in instances.items():
        for pin, net in instance_pins.items():
            netlist_connections[net].add((name, pin))
    layout_connections = {net: {(owner, pin) for owner, pin in connections
                                if owner == "PIN" or owner in layout_instances}
                          for net, connections in def_nets.items()}
    only_netlist = netlist_connections.keys() - layout_connections.keys()
    only_layout = layout_connections.keys() - netlist_connections.keys()
    rewired = [net for net in netlist_connections.keys() & layout_connections.keys()
               if netlist_connections[net] != layout_connections[net]]
    connected = sum(len(connections) for connections in netlist_connections.values())
    print(f"nets          {len(netlist_connections)} in the netlist, {len(layout_connections)} in the layout, "
          f"{connected} pin connections")
    for label, names in (("nets only in the netlist", only_netlist), ("nets only in the layout", only_layout),
                         ("nets that connect other pins", rewired)):
        if names:
            failures.append(show(label, names))
    for net in sorted(rewired)[:NAMES_SHOWN]:
        extra = sorted(f"{owner}/{pin}" for owner, pin in netlist_connections[net] - layout_connections[net])
        missing = sorted(f"{owner}/{pin}" for owner, pin in layout_connections[net] - netlist_connections[net])
        failures.append(f"    {net}: netlist only {extra}, layout only {missing}")

    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
