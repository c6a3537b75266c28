"""Gaps between shapes of the routing layers in a GDS, measured over the
whole layout:

- M1 to M3: every gap below 18 nm (the figure of M1.S.1 to M3.S.1, under
  every other spacing rule of these layers), Euclidian, against every edge,
  short ones too;
- M4: every gap below 40 nm along the track (M4.S.2), measured as the kit's
  rule does: by projection, between the edges that run across the track
  (M4 runs east-west, so its line ends face each other east and west).

sign-off's DRC reads sampled windows of a large layout, so a fault outside
them is judged by nothing else, and its spacing rules on M1 to M3 set aside
a marker that touches an edge of 36 nm or less, so a gap at a line end or a
via's landing is judged by neither. This check stands in for those parts.

    metal_gaps.py --gds FILE [--top CELL] [--layers M1,M2,M3,M4] [--markers FILE]

Without --top it measures the layout's one top cell, and fails on a layout
with several.

It prints the count of gaps and the narrowest on each layer, the places of
up to 20 of them, and writes every marker to --markers. The exit status is
1 on any gap, and 2 when the layout or a layer can't be read.
"""

import argparse
import math
import sys

import klayout.db as db

# GDS layer of each routing layer (the platform's layer map), the spacing in
# nm from the kit's design rules, and how it is measured: "any" between any
# two edges (Euclidian), "along" between edges across the track (projection)
LAYERS = {
    "M1": (19, 18, "any"),
    "M2": (20, 18, "any"),
    "M3": (30, 18, "any"),
    "M4": (40, 40, "along"),
}
ALONG = {"any": "", "along": " along the track"}
SHOWN = 20


def segment_distance(first, second):
    """Euclidian distance in database units between two edges that don't cross."""

    def point_to_segment(point, edge):
        ax, ay, bx, by = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
        dx, dy = bx - ax, by - ay
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - ax) * dx + (point.y - ay) * dy) / length))
        return math.hypot(point.x - ax - t * dx, point.y - ay - t * dy)

    return min(point_to_segment(first.p1, second), point_to_segment(first.p2, second),
               point_to_segment(second.p1, first), point_to_segment(second.p2, first))


def gaps(layout, cell, store, layer, spacing_nm, kind):
    index = layout.find_layer(layer, 0)
    if index is None:
        return None
    region = db.Region(cell.begin_shapes_rec(index), store)
    region.merge()
    distance = int(round(spacing_nm / 1000.0 / layout.dbu))
    if kind == "any":
        # Euclidian: corners and line ends count, with no lower bound on the
        # length of an edge or on the run that two edges share
        pairs = region.space_check(distance, False, db.Metrics.Euclidian)
    else:
        # the line ends of an east-west layer are its north-south edges; two
        # of them facing each other closer than the rule, where their spans
        # overlap, are a gap along the track. Parallel runs on tracks side
        # by side are other rules', and are not measured here.
        ends = region.edges().with_angle(90, False)
        pairs = ends.space_check(distance, False, db.Metrics.Projection)
    pairs.flatten()
    return region, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="cell to measure (default: the layout's one top cell)")
    parser.add_argument("--layers", default="M1,M2,M3,M4")
    parser.add_argument("--markers", help="text file of every gap: layer, gap in nm, box in um")
    options = parser.parse_args()

    names = [name.strip() for name in options.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in LAYERS]
    if not names or unknown:
        print(f"ERROR layers {unknown or names} are not among {', '.join(LAYERS)}")
        sys.exit(2)

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"ERROR {options.gds} can't be read: {error}")
        sys.exit(2)
    if options.top:
        cell = layout.cell(options.top)
        if cell is None:
            print(f"ERROR {options.gds} has no cell {options.top}")
            sys.exit(2)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"ERROR {options.gds} has {len(tops)} top cells ({', '.join(top.name for top in tops)}); "
                  f"name one with --top")
            sys.exit(2)
        cell = tops[0]
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = 1

    marker_lines = []
    total = 0
    for name in names:
        layer, spacing_nm, kind = LAYERS[name]
        result = gaps(layout, cell, store, layer, spacing_nm, kind)
        if result is None:
            print(f"ERROR {options.gds} has no shape on {name} ({layer}/0)")
            sys.exit(2)
        region, pairs = result
        found = []
        for pair in pairs.each():
            box = pair.bbox()
            found.append((segment_distance(pair.first, pair.second) * dbu * 1000.0, box))
        found.sort(key=lambda item: (item[1].left, item[1].bottom))
        total += len(found)
        shapes = region.count()
        if found:
            narrowest = min(gap for gap, _ in found)
            print(f"FAIL  {name}: {len(found)} gaps below {spacing_nm} nm{ALONG[kind]} among {shapes} merged shapes, "
                  f"narrowest {narrowest:.1f} nm")
        else:
            print(f"pass  {name}: no gap below {spacing_nm} nm{ALONG[kind]} among {shapes} merged shapes")
        for number, (gap, box) in enumerate(found):
            centre = box.center()
            line = (f"{name} {gap:.1f} nm at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um, "
                    f"box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
            marker_lines.append(line)
            if number < SHOWN:
                print(f"      {line}")
        if len(found) > SHOWN:
            print(f"      and {len(found) - SHOWN} more")

    if options.markers:
        with open(options.markers, "w") as handle:
            handle.write("".join(line + "\n" for line in marker_lines))
    print(f"metal gaps: {total} below the rule's spacing on {', '.join(names)} of {cell.name}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
