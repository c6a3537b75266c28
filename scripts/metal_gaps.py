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
                  [--tech LYT]

Without --top it measures the layout's one top cell, and fails on a layout
with several. The GDS layer of each routing layer comes from the layer map
of the platform's KLayout technology (--tech, by default
$PLATFORM_DIR/KLayout/asap7.lyt), as in the view step.

It prints the count of gaps and the narrowest on each layer, the places of
up to 20 of them, and writes every marker to --markers. The exit status is
1 on any gap, and 2 when the layout or a layer can't be read.
"""

import argparse
import math
import os
import re
import sys

import klayout.db as db

# the spacing of each routing layer in nm, from the kit's design rules, and
# how it is measured: "any" between any two edges (Euclidian), or along the
# layer's track, east-west or north-south, between the edges that run
# across it (projection)
LAYERS = {
    "M1": (18, "any"),
    "M2": (18, "any"),
    "M3": (18, "any"),
    "M4": (40, "east-west"),
}
# the angle of the edges across a track of each direction
ACROSS_ANGLE = {"east-west": 90, "north-south": 0}
SHOWN = 20
DEFAULT_TECH = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "KLayout", "asap7.lyt")


def gds_layers(tech):
    """Layer name to GDS layer and datatype, from the layer map in a .lyt."""
    with open(tech) as handle:
        entries = re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", handle.read())
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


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
    index = layout.find_layer(*layer)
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
        # the line ends are the edges across the track; two of them facing
        # each other closer than the rule, where their spans overlap, are a
        # gap along the track. Parallel runs on tracks side by side are other
        # rules', and are not measured here.
        ends = region.edges().with_angle(ACROSS_ANGLE[kind], False)
        pairs = ends.space_check(distance, False, db.Metrics.Projection)
    pairs.flatten()
    return region, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="cell to measure (default: the layout's one top cell)")
    parser.add_argument("--layers", default="M1,M2,M3,M4")
    parser.add_argument("--markers", help="text file of every gap: layer, gap in nm, box in um")
    parser.add_argument("--tech", default=DEFAULT_TECH,
                        help="the platform's KLayout technology (.lyt), whose layer map names the GDS layers")
    options = parser.parse_args()

    names = [name.strip() for name in options.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in LAYERS]
    if not names or unknown:
        print(f"ERROR layers {unknown or names} are not among {', '.join(LAYERS)}")
        sys.exit(2)

    try:
        layer_map = gds_layers(options.tech)
    except OSError as error:
        print(f"ERROR {options.tech} can't be read: {error}")
        sys.exit(2)
    unmapped = [name for name in names if name not in layer_map]
    if unmapped:
        print(f"ERROR {options.tech} maps no GDS layer for {', '.join(unmapped)}")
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
        spacing_nm, kind = LAYERS[name]
        layer = layer_map[name]
        result = gaps(layout, cell, store, layer, spacing_nm, kind)
        if result is None:
            print(f"ERROR {options.gds} has no shape on {name} ({layer[0]}/{layer[1]})")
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
            print(f"FAIL  {name}: {len(found)} gaps below {spacing_nm} nm{'' if kind == 'any' else ' along the track'} among {shapes} merged shapes, "
                  f"narrowest {narrowest:.1f} nm")
        else:
            print(f"pass  {name}: no gap below {spacing_nm} nm{'' if kind == 'any' else ' along the track'} among {shapes} merged shapes")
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
