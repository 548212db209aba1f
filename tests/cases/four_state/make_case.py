#!/usr/bin/env python3
"""Copy one RTL file with a line taken out, as a case's edit file asks, and print SOURCE=COPY."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path, help="case folder with its edit file")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    edit = {}
    for line in (arguments.case / "edit").read_text().splitlines():
        word, _, rest = line.strip().partition(" ")
        edit[word] = rest
    if "none" in edit:
        return
    source = Path(edit["file"].strip())
    removed = edit["remove"].strip()
    lines = source.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == removed]
    if len(matches) != 1:
        sys.exit(f"make_case: '{removed}' is in {source} {len(matches)} times, once expected")
    del lines[matches[0]]

    arguments.out.mkdir(parents=True, exist_ok=True)
    copy = arguments.out / source.name
    copy.write_text("".join(lines))
    print(f"{source}={copy}")


if __name__ == "__main__":
    main()
