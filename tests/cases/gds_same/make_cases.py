#!/usr/bin/env python3
"""Writes a small layout three times: as the reference, with other dates, and with one corner moved."""
import struct
import sys
from pathlib import Path


def record(kind, body=b""):
    return struct.pack(">HH", len(body) + 4, kind) + body


def layout(date, corner):
    dates = struct.pack(">12h", *date)
    points = [(0, 0), (corner, 0), (corner, 100), (0, 100), (0, 0)]
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, dates),
        record(0x0206, b"CASE"),
        record(0x0305, bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a54")),
        record(0x0502, dates),
        record(0x0606, b"TOP\0"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 1)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in points)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "reference.gds").write_bytes(layout((2026, 1, 1, 0, 0, 0) * 2, 200))
(folder / "redated.gds").write_bytes(layout((2026, 2, 2, 1, 1, 1) * 2, 200))
(folder / "moved.gds").write_bytes(layout((2026, 1, 1, 0, 0, 0) * 2, 204))
(folder / "cut.gds").write_bytes(layout((2026, 1, 1, 0, 0, 0) * 2, 200)[:-4])
