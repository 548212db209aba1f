#!/usr/bin/env python3
"""Write a hand-off set that takes one view from another block, as a case's edit file asks, under the names of its base set."""
import argparse
import re
import shutil
import sys
from pathlib import Path

VIEWS = {"lef": "{cell}.lef", "gds": "{cell}.gds", "v": "{cell}.v", "spef": "{cell}.spef", "SS": "{cell}_SS.lib",
         "FF": "{cell}_FF.lib", "func": "constraints/{cell}_func.sdc", "shift": "constraints/{cell}_shift.sdc"}
LAYOUT = {"lef": None, "gds": "final.gds", "v": "final.v", "spef": "final.spef"}


def renamed_liberty(text, old, new, corner):
    """The timing view with the library and the cell of another block's name."""
    text, libraries = re.subn(rf"^library\s*\(\s*{re.escape(old)}_{corner}\s*\)", f"library ({new}_{corner})", text, flags=re.M)
    text, cells = re.subn(rf'^(\s*cell\s*\(\s*"?){re.escape(old)}("?\s*\))', rf"\g<1>{new}\g<2>", text, flags=re.M)
    if libraries != 1 or cells != 1:
        sys.exit(f"make_case: {libraries} library and {cells} cell groups of {old} in the timing view")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path, help="case folder with its edit file")
    parser.add_argument("--release", type=Path, required=True, help="release 1.0's hand-off set")
    parser.add_argument("--release-cell", required=True)
    parser.add_argument("--derivative", type=Path, required=True, help="the derivative's hand-off set")
    parser.add_argument("--derivative-cell", required=True)
    parser.add_argument("--derivative-layout", type=Path, required=True, help="the derivative's layout folder")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    edit = (arguments.case / "edit").read_text().split()
    sets = {"release": (arguments.release, arguments.release_cell),
            "derivative": (arguments.derivative, arguments.derivative_cell)}
    if edit[0] not in sets or len(edit) not in (1, 3) or (len(edit) == 3 and edit[1] not in VIEWS):
        sys.exit(f"make_case: cannot read the edit {' '.join(edit)}")
    folder, cell = sets[edit[0]]
    other_cell = sets["release" if edit[0] == "derivative" else "derivative"][1]

    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    (out / "views" / "constraints").mkdir(parents=True)
    (out / "cell").write_text(cell + "\n")

    # unchanged views are linked, under the base set's names
    for view, pattern in VIEWS.items():
        target = out / "views" / pattern.format(cell=cell)
        source = folder / pattern.format(cell=cell)
        if len(edit) == 3 and view == edit[1]:
            kind = edit[2]
            if kind in sets:
                source = sets[kind][0] / pattern.format(cell=sets[kind][1])
            elif kind == "derivative_layout" and LAYOUT.get(view):
                source = arguments.derivative_layout / LAYOUT[view]
            elif kind == "renamed" and view in ("SS", "FF"):
                if not source.is_file():
                    sys.exit(f"make_case: no file {source}")
                target.write_text(renamed_liberty(source.read_text(), cell, other_cell, view))
                continue
            else:
                sys.exit(f"make_case: no {kind} source for the {view} view")
        if not source.is_file():
            sys.exit(f"make_case: no file {source}")
        target.symlink_to(source.resolve())
    print(f"make_case: {arguments.case.name}: {' '.join(edit)}, cell {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
