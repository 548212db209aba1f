#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port of its top turned into a wire."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--port", required=True)
    arguments = parser.parse_args()

    port = re.escape(arguments.port)
    text = arguments.netlist.read_text()
    head, _, rest = text.partition(");")
    head = re.sub(rf"\b{port}\s*,\s*|,\s*{port}\b", "", head, count=1)
    rest, count = re.subn(rf"\boutput(\s*\[[^]]*\])?\s+{port}\s*;", rf"wire\1 {arguments.port};", rest, count=1)
    if count != 1 or re.search(rf"\b{port}\b", head):
        print(f"drop_output_port: error: {arguments.netlist}: {arguments.port} is not an output of the top",
              file=sys.stderr)
        return 1
    arguments.out.write_text(head + ");" + rest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
