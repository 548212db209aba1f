#!/usr/bin/env python3
"""Writes a copy of one hand-off view (GDS, abstract LEF, netlist or parasitics) with the block's cell under a new name."""
import argparse
import os
import re
import shutil
import struct
import sys
from pathlib import Path

GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206
GDS_ENDLIB = 0x0400
HEADER_LINES = 100


class RenameError(Exception):
    pass


def gds_string(name):
    data = name.encode("ascii")
    return data + b"\0" * (len(data) % 2)


def rename_gds(source, target, old, new):
    """Rewrite the one structure name record of the top cell, leaving every other record as it is."""
    data = memoryview(Path(source).read_bytes())
    old_name, new_name = old.encode("ascii"), new.encode("ascii")
    found = []
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise RenameError(f"{source}: no ENDLIB record")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise RenameError(f"{source}: record of {length} bytes at byte {offset} runs past the file")
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = bytes(data[offset + 4:offset + length]).rstrip(b"\0")
            if name == new_name:
                raise RenameError(f"{source}: the layout holds a structure {new} already")
            if name == old_name and kind == GDS_SNAME:
                raise RenameError(f"{source}: structure {old} is placed inside another, so it is not the top cell")
            if name == old_name:
                found.append((offset, length))
        offset += length
        if kind == GDS_ENDLIB:
            break
    if len(found) != 1:
        raise RenameError(f"{source}: {len(found)} structures named {old}, one expected")
    start, length = found[0]
    body = gds_string(new)
    with open(target, "wb") as handle:
        handle.write(data[:start])
        handle.write(struct.pack(">HH", 4 + len(body), GDS_STRNAME) + body)
        handle.write(data[start + length:])


def replace_exactly(text, patterns, old, new, source):
    """Replace old by new in each pattern, each matching exactly once, with no other mention of old left."""
    for pattern in patterns:
        text, count = re.subn(pattern.format(name=re.escape(old)), lambda match: match.group(0).replace(old, new, 1),
                              text, flags=re.M)
        if count != 1:
            raise RenameError(f"{source}: {count} matches of {pattern.format(name=old)!r}, one expected")
    left = len(re.findall(rf"(?<![\w$\\]){re.escape(old)}(?![\w$])", text))
    if left:
        raise RenameError(f"{source}: {left} other mentions of {old}")
    return text


def rename_lef(source, target, old, new):
    text = Path(source).read_text()
    patterns = [r"^\s*MACRO\s+{name}\s*$", r"^\s*FOREIGN\s+{name}\s", r"^\s*END\s+{name}\s*$"]
    Path(target).write_text(replace_exactly(text, patterns, old, new, source))


def rename_verilog(source, target, old, new):
    text = Path(source).read_text()
    modules = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    if modules != [old]:
        raise RenameError(f"{source}: modules {' '.join(modules) or 'none'}, the flat netlist of {old} expected")
    Path(target).write_text(replace_exactly(text, [r"^\s*module\s+{name}\b"], old, new, source))


def rename_spef(source, target, old, new):
    """Rename the design in the header, which is all that names it, and copy the rest unread."""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        renamed = 0
        for _ in range(HEADER_LINES):
            line = reader.readline()
            if not line:
                break
            if line.startswith(b"*DESIGN "):
                if line.split(None, 1)[1].strip() != f'"{old}"'.encode():
                    raise RenameError(f"{source}: {line.decode(errors='replace').strip()}, design {old} expected")
                line = f'*DESIGN "{new}"\n'.encode()
                renamed += 1
            writer.write(line)
            if line.startswith(b"*NAME_MAP") or line.startswith(b"*PORTS"):
                break
        if renamed != 1:
            raise RenameError(f"{source}: no *DESIGN line in the header")
        shutil.copyfileobj(reader, writer, 1 << 24)


RENAMERS = {".gds": rename_gds, ".lef": rename_lef, ".v": rename_verilog, ".spef": rename_spef}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--from", dest="old", required=True, help="the cell name that the flow wrote")
    parser.add_argument("--to", dest="new", required=True, help="the cell name of the hand-off set")
    arguments = parser.parse_args()

    renamer = RENAMERS.get(arguments.source.suffix)
    if renamer is None:
        print(f"rename_cell: no renaming for {arguments.source.suffix} files")
        return 1
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", arguments.new):
        print(f"rename_cell: {arguments.new} is not a plain cell name")
        return 1

    # written beside the target and moved over it, so that a failed rename leaves no half-written view
    partial = arguments.target.with_name(arguments.target.name + ".partial")
    try:
        renamer(arguments.source, partial, arguments.old, arguments.new)
    except (RenameError, OSError, UnicodeError) as error:
        partial.unlink(missing_ok=True)
        print(f"rename_cell: {error}")
        return 1
    os.replace(partial, arguments.target)
    print(f"rename_cell: {arguments.target}, cell {arguments.old} renamed {arguments.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
