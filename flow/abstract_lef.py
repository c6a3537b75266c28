import argparse
import math
import re

import klayout.db as db

import plan

# The view blocks each routing layer over the whole partition, pins included.
# The layout tool's obstruction reaches 23 nm beyond the south edge over the
# whole width, where the top's router could not enter an M5 pin from the
# channel, so each layer's obstruction is cut back to the die, and the layers
# of --open_layers are opened over every pin on them from the pin's inner end
# out through the edge, with some room at its sides. The M4 pins on the west
# and east edges are entered along M4 and stay closed, since openings merged
# along their dense rows drew the router's vias into the partition's edge.
#
# With --gds, every shape of the level's own layout that reaches beyond the
# die on a metal or via layer is then blocked as drawn: the rails on the
# north and south edges stand half a rail outside, and the grid's via stacks
# on them up to 23 nm (M5), so the top's router keeps its spacing to them.
# A gap of up to 36 nm between such shapes is blocked with them. The
# openings over pins don't reach these shapes.

UNITS = 1000

# gaps up to this wide, in nm, between shapes beyond the die are blocked too
CLOSE_GAP = 36

# metal and via layers whose shapes beyond the die the view blocks; their
# GDS layers come from the layer map of the platform's KLayout technology
BLOCKED_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9")


def gds_layers(tech):
    """Layer name to GDS layer and datatype, from the layer map in a .lyt."""
    with open(tech) as handle:
        entries = re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", handle.read())
    mapping = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    missing = [name for name in BLOCKED_LAYERS if name not in mapping]
    if missing:
        raise SystemExit(f"abstract: {tech} maps no GDS layer for {', '.join(missing)}")
    return mapping

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--side_room", type=float, default=0.1)
parser.add_argument("--open_layers", nargs="*", default=["M5"])
parser.add_argument("--free_bands", metavar="LAYER",
                    help="open the bands of this layer that the chip keeps for its NoC")
parser.add_argument("--gds", help="the level's GDS, whose shapes beyond the die the view blocks")
parser.add_argument("--cell", help="the level's cell in --gds (default: the view's macro)")
parser.add_argument("--tech", help="the platform's KLayout technology (.lyt), whose layer map names --gds's layers")
options = parser.parse_args()

with open(options.lef) as handle:
    text = handle.read()

width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
die = db.Box(0, 0, round(width * UNITS), round(height * UNITS))

openings = {}
for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
        continue
    for port in re.finditer(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin.group(2)):
        layer = port.group(1)
        if layer not in options.open_layers:
            continue
        for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", port.group(2)):
            left, bottom, right, top = (round(float(value) * UNITS) for value in rect.groups())
            room = round(options.side_room * UNITS)
            reach = 10 * UNITS
            if left <= die.left:
                box = db.Box(left - reach, bottom - room, right, top + room)
            elif right >= die.right:
                box = db.Box(left, bottom - room, right + reach, top + room)
            elif bottom <= die.bottom:
                box = db.Box(left - room, bottom - reach, right + room, top)
            elif top >= die.top:
                box = db.Box(left - room, bottom, right + room, top + reach)
            else:
                raise SystemExit(f"abstract: pin {pin.group(1)} is not on an edge")
            openings.setdefault(layer, db.Region()).insert(box)

# the top's view leaves a third of M7 open over the whole outline, as the
# floorplan blocks it, so that the chip's router sees the NoC tracks
noc_bands = db.Region()
if options.free_bands:
    period = round(plan.M7_PERIOD * UNITS)
    band = round(plan.M7_RESERVED * UNITS)
    for left in range(0, die.right, period):
        noc_bands.insert(db.Box(left, die.bottom, min(left + band, die.right), die.top))

# shapes of the layout beyond the die, in the view's units, rounded outward
beyond = {}
if options.gds:
    if not options.tech:
        raise SystemExit("abstract: --gds needs --tech for its layer map")
    layer_map = gds_layers(options.tech)
    macro = options.cell or re.search(r"\n\s*MACRO\s+(\S+)", text).group(1)
    layout = db.Layout()
    layout.read(options.gds)
    cell = layout.cell(macro)
    if cell is None:
        raise SystemExit(f"abstract: {options.gds} has no cell {macro}")
    scale = layout.dbu * UNITS
    die_gds = db.Region(db.Box(round(die.left / scale), round(die.bottom / scale),
                               round(die.right / scale), round(die.top / scale)))
    for layer in BLOCKED_LAYERS:
        index = layout.find_layer(*layer_map[layer])
        if index is None:
            continue
        outside = (db.Region(cell.begin_shapes_rec(index)) - die_gds).merged()
        # gaps narrower than two spacings, such as those between the cuts of
        # a via row, hold no wire of the top: each run is blocked as one
        close = round(CLOSE_GAP / 2 / scale)
        outside = outside.sized(close).sized(-close)
        if outside.is_empty():
            continue
        region = db.Region()
        for polygon in outside.decompose_trapezoids_to_region(1).each():
            box = polygon.bbox()
            region.insert(db.Box(math.floor(box.left * scale + 1e-6), math.floor(box.bottom * scale + 1e-6),
                                 math.ceil(box.right * scale - 1e-6), math.ceil(box.top * scale - 1e-6)))
        beyond[layer] = region.merged()

obstruction = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
lines = []
layers = re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", obstruction.group(2))
named = {layer for layer, _ in layers}
layers += [(layer, "") for layer in BLOCKED_LAYERS if layer in beyond and layer not in named]
for layer, rects in layers:
    region = db.Region()
    for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
        left, bottom, right, top = (round(float(value) * UNITS) for value in rect.groups())
        region.insert(db.Box(left, bottom, right, top))
    region &= db.Region(die)
    region -= openings.get(layer, db.Region())
    if layer == options.free_bands:
        region -= noc_bands
    region += beyond.get(layer, db.Region())
    lines.append(f"    LAYER {layer} ;")
    for polygon in region.merged().decompose_trapezoids_to_region(1).each():
        box = polygon.bbox()
        lines.append(f"     RECT  {box.left / UNITS:.3f} {box.bottom / UNITS:.3f} {box.right / UNITS:.3f} {box.top / UNITS:.3f} ;")

start, end = obstruction.span(2)
with open(options.lef, "w") as handle:
    handle.write(text[:start] + "\n".join(lines) + text[end:])
print(f"abstract: {options.lef}, pins opened on {', '.join(sorted(openings)) or 'no layer'}"
      + (f", {options.free_bands} bands open for the NoC" if options.free_bands else "")
      + (", shapes beyond the die blocked: " + (", ".join(f"{layer} {region.count()}" for layer, region in beyond.items())
                                                 or "none") if options.gds else ""))
