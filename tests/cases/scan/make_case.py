#!/usr/bin/env python3
"""Write a copy of a netlist and its chain list with one scan fault, as a case's edit file asks."""
import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not match:
        sys.exit(f"make_case: no instance {name}")
    return match.start(), text.index(";", match.end())


def swap_scan_inputs(text, first, second):
    spans = sorted([instance_span(text, first), instance_span(text, second)])
    nets = []
    for start, end in spans:
        pin = re.search(r"\.SI\(((?:\\\S+\s+|[^()\\])*)\)", text[start:end])
        if not pin:
            sys.exit("make_case: an instance without SI")
        nets.append((start + pin.start(1), start + pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = nets
    pieces = [text[:first_start], second_net, text[first_end:second_start], first_net, text[second_end:]]
    return "".join(pieces)


def rename_instance(text, old, new):
    start, _ = instance_span(text, old)
    name = re.compile(r"\\?" + re.escape(old) + r"\s").search(text, start)
    return text[:name.start()] + new + " " + text[name.end():]


def cut_output(text, chain):
    port = re.escape(f"scan_out[{chain}]")
    text, count = re.subn(r"^\s*assign\s+" + port + r"\s*=[^;]*;", f" assign scan_out[{chain}] = 1'b0;", text,
                          flags=re.M)
    if count == 0:
        # a routed netlist drives the port from a cell, which is cut off and replaced by a constant
        text, count = re.subn(r"\(\s*" + port + r"\s*\)", f"(scan_cut_{chain})", text)
        text = re.sub(r"^\s*endmodule", f" assign scan_out[{chain}] = 1'b0;\nendmodule", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"make_case: scan_out[{chain}] is driven {count} times")
    return text


def statement_at(text, position):
    start = text.rindex(";", 0, position) + 1
    return start, text.index(";", position)


def tie_test_enable(text, macro, pin):
    start, end = instance_span(text, macro)
    connection = re.search(r"\." + pin + r"\(\s*((?:\\\S+|[^()\s\\])+)\s*\)", text[start:end])
    if not connection:
        sys.exit(f"make_case: {macro} has no pin {pin}")
    net = connection.group(1)

    # back from the clock pin through buffers to its gate
    for _ in range(64):
        driver = re.search(r"\.(GCLK|Y)\(\s*" + re.escape(net) + r"\s*\)", text)
        if not driver:
            sys.exit(f"make_case: nothing drives {net}")
        start, end = statement_at(text, driver.start())
        cell = text[start:end].split()[0]
        if cell.startswith("ICG"):
            enable = re.search(r"\.SE\(((?:\\\S+\s+|[^()\\])*)\)", text[start:end])
            if not enable:
                sys.exit(f"make_case: the gate of {macro} {pin} has no test enable")
            return text[:start + enable.start(1)] + "1'b0" + text[start + enable.end(1):]
        if not re.match(r"(BUF|HB)", cell):
            sys.exit(f"make_case: {macro} {pin} is driven by {cell}, not by a gate")
        net = re.search(r"\.A\(\s*((?:\\\S+|[^()\s\\])+)\s*\)", text[start:end]).group(1)
    sys.exit(f"make_case: no gate found in front of {macro} {pin}")


def drop_macros(text):
    models = Path(__file__).resolve().parents[3] / "rtl" / "macro_models"
    cells = [re.search(r"^\s*module\s+(\w+)", path.read_text(), re.M).group(1) for path in models.glob("*.v")]
    text, count = re.subn(r"^\s*(" + "|".join(cells) + r")\s[^;]*;", "", text, flags=re.M)
    if count == 0:
        sys.exit("make_case: no macro to drop")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path, help="case folder with its edit file")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    edit = (arguments.case / "edit").read_text().split()
    text = arguments.netlist.read_text()
    header, *rows = arguments.chains.read_text().splitlines()
    members = {}
    for row in rows:
        fields = row.split("\t")
        members[(int(fields[0]), int(fields[2]))] = fields[3]

    if edit[0] == "none":
        pass
    elif edit[0] == "swap_scan_inputs":
        chain, first, second = map(int, edit[1:4])
        text = swap_scan_inputs(text, members[(chain, first)], members[(chain, second)])
    elif edit[0] == "drop_row":
        chain, position = map(int, edit[1:3])
        kept = []
        for row in rows:
            fields = row.split("\t")
            if int(fields[0]) == chain and int(fields[2]) >= position:
                if int(fields[2]) == position:
                    continue
                fields[2] = str(int(fields[2]) - 1)
            kept.append("\t".join(fields))
        rows = kept
    elif edit[0] == "rename":
        chain, position = map(int, edit[1:3])
        old, new = members[(chain, position)], edit[3]
        text = rename_instance(text, old, new)
        renamed = []
        for row in rows:
            fields = row.split("\t")
            if fields[3] == old:
                fields[3] = new
            renamed.append("\t".join(fields))
        rows = renamed
    elif edit[0] == "cut_output":
        text = cut_output(text, int(edit[1]))
    elif edit[0] == "tie_test_enable":
        text = tie_test_enable(text, edit[1], edit[2])
    elif edit[0] == "drop_macros":
        text = drop_macros(text)
    else:
        sys.exit(f"make_case: unknown edit {edit[0]}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "netlist.v").write_text(text)
    (arguments.out / "scan_chains.tsv").write_text("\n".join([header] + rows) + "\n")


if __name__ == "__main__":
    main()
