import argparse
import sys

import klayout.db as db

# routing layers and vias that a metal-only change may redraw, by GDS layer;
# the rest (M1, V0, the cells' own layers) must stay
CHANGEABLE = {
    "partition": {20, 21, 25, 30, 35, 40, 45, 50, 55, 60},
    "top": {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70},
}


def flat_region(layout, cell, index):
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the revision that the change starts from")
    parser.add_argument("--changed", required=True, help="GDS after the metal-only change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kind", choices=sorted(CHANGEABLE), default="partition")
    options = parser.parse_args()

    layouts = []
    for path in (options.start, options.changed):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(options.top)
        if cell is None:
            sys.exit(f"FAIL {path} has no cell {options.top}")
        layouts.append((layout, cell))

    keys = [{(info.layer, info.datatype) for info in layout.layer_infos()} for layout, _ in layouts]
    if keys[0] != keys[1]:
        sys.exit(f"FAIL the layer sets differ: {sorted(keys[0] ^ keys[1])}")
    base = sorted(key for key in keys[0] if key[0] not in CHANGEABLE[options.kind])
    if not base:
        sys.exit("FAIL no base layer to compare")

    failed = 0
    for layer, datatype in base:
        regions = [flat_region(layout, cell, layout.find_layer(layer, datatype)) for layout, cell in layouts]
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0][0].dbu ** 2
        shapes = regions[0].count()
        if difference.is_empty():
            print(f"pass  {layer}/{datatype}: {shapes} merged shapes, the same")
        else:
            failed += 1
            box = difference.bbox()
            print(f"FAIL  {layer}/{datatype}: {difference.count()} pieces differ, {area:.4f} um2, "
                  f"first near ({box.left * layouts[0][0].dbu:.3f}, {box.bottom * layouts[0][0].dbu:.3f}) um")
    print(f"{len(base) - failed} of {len(base)} base layers unchanged")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
