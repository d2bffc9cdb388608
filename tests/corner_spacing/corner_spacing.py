#!/usr/bin/env python3
"""Corner-to-corner and line-end spacing of the routing metals, measured on the whole GDS.

The rules (ASAP7 design rule manual, M2.S.6 and M3.S.6): two shapes of one metal whose convex corners face each
other diagonally stand at least 20 nm apart, corner to corner. This check takes each layer flat and merged, finds
every convex corner of every polygon, and measures every pair of corners of two different polygons that face each
other: each corner lies in the other's outward quadrant (boundary included, so two line ends that meet exactly in
projection count). A pair closer than the limit is a violation, printed with both corners and the gap. It then
measures the gaps at line ends (see line_ends).

It fails on a violation, on a layer without shapes, on an unreadable file, and when the top cell is ambiguous.

    python3 tests/corner_spacing/corner_spacing.py LAYOUT.gds [--layers M2 M3] [--limit-nm 20] [--report FILE]
"""
import argparse
import math
import sys

try:
    import klayout.db as kdb
except ImportError:  # klayout -zz -r gives the module as pya
    import pya as kdb

# the flow's layer map for the kit (its KLayout deck reads the same numbers)
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}


def convex_corners(polygon):
    """(x, y, sx, sy) for each convex corner; (sx, sy) points out of the shape, diagonally."""
    corners = []
    contours = [list(polygon.each_point_hull())]
    for hole in range(polygon.holes()):
        contours.append(list(polygon.each_point_hole(hole)))
    for points in contours:
        count = len(points)
        for index in range(count):
            before = points[index - 1]
            here = points[index]
            after = points[(index + 1) % count]
            d1x, d1y = here.x - before.x, here.y - before.y
            d2x, d2y = after.x - here.x, after.y - here.y
            if d1x and d1y or d2x and d2y:
                raise ValueError(f"non-Manhattan edge at ({here.x}, {here.y})")
            # KLayout keeps the interior on the right of every contour, hull and holes alike: a right turn is
            # a convex corner of the metal
            if d1x * d2y - d1y * d2x >= 0:
                continue
            ux = (d1x > 0) - (d1x < 0) - ((d2x > 0) - (d2x < 0))
            uy = (d1y > 0) - (d1y < 0) - ((d2y > 0) - (d2y < 0))
            corners.append((here.x, here.y, ux, uy))
    return corners


def measure(region, limit):
    """Violating corner pairs of a merged region, limit in database units."""
    grid = {}
    for ident, polygon in enumerate(region.each()):
        for x, y, sx, sy in convex_corners(polygon):
            grid.setdefault((x // limit, y // limit), []).append((x, y, sx, sy, ident))
    pairs = []
    for (cx, cy), cell in grid.items():
        for x, y, sx, sy, ident in cell:
            # each pair once: from the corner that points up and right, or up and left
            if sy < 0:
                continue
            for nx in (cx - 1, cx, cx + 1):
                for ny in (cy, cy + 1):
                    for qx, qy, tx, ty, other in grid.get((nx, ny), ()):
                        if other == ident or tx != -sx or ty != -sy:
                            continue
                        dx = (qx - x) * sx
                        dy = qy - y
                        if dx < 0 or dy < 0 or (dx == 0 and dy == 0):
                            continue
                        gap = math.hypot(dx, dy)
                        if gap < limit:
                            pairs.append(((x, y), (qx, qy), gap))
    return pairs


# Gaps at line ends (the rules M2.S.2 and M2.S.4-5, M3 alike): a facing pair of edges of two polygons that overlap
# in projection, one of them no longer than 24 nm (a line end), needs 25 nm to an edge over 36 nm and 31 nm to
# another line end. Facing pairs of edges of 24 to 36 nm (via pads' sides, rules M2.S.2 and M2.S.3 read
# literally) are counted and printed, and not judged: the technology LEF that the router works to gives no such
# rule, and the stock flow's own example breaks it.
def line_ends(region, dbu_nm):
    """(judged violations, counts of the pairs not judged) of a merged region."""
    reach = int(round(31 / dbu_nm))
    pairs = region.space_check(reach, True, kdb.Region.Projection, None, 1, None)
    judged = []
    unjudged = {}
    for pair in pairs.each():
        short, long = sorted([pair.first.length() * dbu_nm, pair.second.length() * dbu_nm])
        gap = pair.distance() * dbu_nm
        if short > 36:
            continue  # M2.S.1, 18 nm, held by the router and the deck
        if short <= 24 and long > 36:
            rule, need = "end-to-side", 25.0
        elif long <= 24:
            rule, need = "end-to-end", 31.0
        else:
            rule, need = ("medium-to-side" if long > 36 else "medium"), 25.0 if long > 36 else 27.0
            if gap < need:
                unjudged[rule] = unjudged.get(rule, 0) + 1
            continue
        if gap < need:
            judged.append((rule, pair.first.p1, pair.second.p1, gap, short, long))
    return judged, unjudged


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3"])
    parser.add_argument("--limit-nm", type=float, default=20.0)
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--report", help="write every violation here, one a line")
    parser.add_argument("--show", type=int, default=10, help="violations printed per layer")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"corner spacing FAIL: cannot read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"corner spacing FAIL: no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print(f"corner spacing FAIL: {len(tops)} top cells in {args.gds}; name one with --top")
            return 1
        top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    limit = int(round(args.limit_nm / dbu_nm))
    lines = []
    status = 0
    for name in args.layers:
        if name not in LAYERS:
            print(f"corner spacing FAIL: unknown layer {name}")
            return 1
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            print(f"corner spacing FAIL: {name} {LAYERS[name]} has no shapes in {args.gds}")
            status = 1
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print(f"corner spacing FAIL: {name} {LAYERS[name]} has no shapes in {args.gds}")
            status = 1
            continue
        pairs = measure(region, limit)
        pairs.sort(key=lambda pair: (pair[2], pair[0]))
        print(f"{name}: {region.count()} polygons, {len(pairs)} corner pairs under {args.limit_nm:g} nm")
        for first, second, gap in pairs:
            line = (f"{name} corner ({first[0] * layout.dbu:.4f}, {first[1] * layout.dbu:.4f}) "
                    f"({second[0] * layout.dbu:.4f}, {second[1] * layout.dbu:.4f}) {gap * dbu_nm:.2f} nm")
            lines.append(line)
        ends, unjudged = line_ends(region, dbu_nm)
        print(f"{name}: {len(ends)} line-end gaps under their spacing; not judged: "
              + (", ".join(f"{count} {rule} pairs" for rule, count in sorted(unjudged.items())) or "none"))
        for rule, first, second, gap, short, long in sorted(ends, key=lambda end: end[3]):
            lines.append(f"{name} {rule} ({first.x * layout.dbu:.4f}, {first.y * layout.dbu:.4f}) "
                         f"({second.x * layout.dbu:.4f}, {second.y * layout.dbu:.4f}) {gap:.2f} nm, edges {short:.0f} "
                         f"and {long:.0f} nm")
        for line in [line for line in lines if line.startswith(name + " ")][: args.show]:
            print("  " + line)
        if pairs or ends:
            status = 1
    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))
    print("corner spacing " + ("FAIL" if status else "PASS") + f": {len(lines)} violations in {args.gds}")
    return status


if __name__ == "__main__":
    sys.exit(main())
