#!/usr/bin/env python3
"""Writes the corner-spacing check's test layouts: a bad one with four M2 corner gaps under 20 nm and a good one
with the same wires spaced to the rule.

Each place has wires on tracks 36 nm apart, 18 nm wide, as the router draws them, and a third wire on the next
track that runs alongside one of the pair, so that a parallel-run marker touches the place (the case that the
flow's deck leaves out). In the bad layout the line ends of the pair stand 5, 0 (ends aligned), 8 and 3 nm apart
along the track; in the good one 9, 10, 12 and 20 nm (a gap of 20.1 nm and more). One place in each layout is on
M3, upright, where the bad one has a gap of 19.3 nm.

    python3 tests/cases/corner_spacing_cases.py OUT_DIR      writes OUT_DIR/corner_bad.gds and corner_good.gds
"""
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

WIDTH = 18
PITCH = 36


def place(cell, layer, origin, offset, upright=False):
    """Wire A ends at x0; wire B on the next track starts offset nm after it; wire C runs beside B."""
    x0, y0 = origin
    boxes = [
        (x0 - 400, y0, x0, y0 + WIDTH),                                 # A, ends at x0
        (x0 + offset, y0 + PITCH, x0 + offset + 400, y0 + PITCH + WIDTH),  # B, next track
        (x0 - 300, y0 + 2 * PITCH, x0 + 300, y0 + 2 * PITCH + WIDTH),      # C, beside B
    ]
    for x1, y1, x2, y2 in boxes:
        if upright:
            x1, y1, x2, y2 = y1, x1, y2, x2
        cell.shapes(layer).insert(kdb.Box(x1, y1, x2, y2))


def write(path, offsets, m3_offset):
    layout = kdb.Layout()
    layout.dbu = 0.001  # 1 nm
    top = layout.create_cell("corner_case")
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    for index, offset in enumerate(offsets):
        place(top, m2, (2000 * index, 0), offset)
    place(top, m3, (0, 3000), m3_offset, upright=True)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "corner_bad.gds"), [5, 0, 8, 3], 7)
    write(os.path.join(out, "corner_good.gds"), [9, 10, 12, 20], 9)


if __name__ == "__main__":
    main()
