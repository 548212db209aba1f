#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the dates of the library and its structures."""
import argparse
import struct
import sys
from pathlib import Path

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the file")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    arguments = parser.parse_args()
    try:
        first = list(records(arguments.first))
        second = list(records(arguments.second))
    except (OSError, ValueError) as error:
        print(f"gds_same: {error}")
        return 2
    dated = 0
    for (offset, kind, body), (_, other_kind, other_body) in zip(first, second):
        if kind != other_kind or len(body) != len(other_body):
            print(f"gds_same: DIFFER at byte {offset}: record {kind:#06x} against {other_kind:#06x}")
            return 1
        if body != other_body:
            if kind not in DATED:
                print(f"gds_same: DIFFER at byte {offset}: record {kind:#06x} has other content")
                return 1
            dated += 1
    if len(first) != len(second):
        print(f"gds_same: DIFFER in record count, {len(first)} against {len(second)}")
        return 1
    print(f"gds_same: SAME, {len(first)} records, {dated} of them differing only in their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
