#!/usr/bin/env python3
"""Writes the corner-spacing check's test layouts: a bad one with five corner gaps under 20 nm (four on M2, one on
M3) and two line-end gaps, and a good one with the same wires spaced to the rule.

Each place has two wires on tracks 36 nm apart, 18 nm wide, as the router draws them, whose line ends face each
other diagonally, and a third wire on the next track that runs alongside one of them. In the bad layout the line
ends stand 5, 0 (ends aligned), 8 and 3 nm apart along the track; in the good one 9, 10, 12 and 20 nm (a gap of
20.1 nm and more). One place in each layout is on M3, upright, where the bad one has a gap of 19.3 nm. Two more
places on M2 have line ends: two wires end to end on one track, 25 nm apart in the bad layout and 31 nm in the
good one, and a wire whose end faces the side of a wide shape, 20 and 25 nm away. The bad layout has seven
violations in all.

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


def line_end_places(cell, layer, origin, end_gap, side_gap):
    """Two wires on one track, end to end, and a wire whose end faces the side of a wide shape."""
    x0, y0 = origin
    for x1, y1, x2, y2 in [(x0 - 400, y0, x0, y0 + WIDTH), (x0 + end_gap, y0, x0 + end_gap + 400, y0 + WIDTH),
                           (x0 - 400, y0 + 200, x0, y0 + 200 + WIDTH),
                           (x0 + side_gap, y0 + 150, x0 + side_gap + 120, y0 + 300)]:
        cell.shapes(layer).insert(kdb.Box(x1, y1, x2, y2))


def write(path, offsets, m3_offset, end_gap, side_gap):
    layout = kdb.Layout()
    layout.dbu = 0.001  # 1 nm
    top = layout.create_cell("corner_case")
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    for index, offset in enumerate(offsets):
        place(top, m2, (2000 * index, 0), offset)
    place(top, m3, (0, 3000), m3_offset, upright=True)
    line_end_places(top, m2, (0, 6000), end_gap, side_gap)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "corner_bad.gds"), [5, 0, 8, 3], 7, 25, 20)
    write(os.path.join(out, "corner_good.gds"), [9, 10, 12, 20], 9, 31, 25)


if __name__ == "__main__":
    main()
