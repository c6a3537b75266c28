import argparse
import re

import klayout.db as db

import plan

# The view blocks each routing layer over the whole partition and 23 nm
# beyond its south edge, pins included, so the top's router met the
# obstruction below the die and where it entered an M5 pin from the channel.
# Each layer's obstruction is cut back to the die, and the layers of
# --open_layers are opened over every pin on them from the pin's inner end out
# through the edge, with some room at its sides. The M4 pins on the west and
# east edges are entered along M4 and stay closed, since openings merged along
# their dense rows drew the router's vias into the partition's edge.

UNITS = 1000

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--side_room", type=float, default=0.1)
parser.add_argument("--open_layers", nargs="*", default=["M5"])
parser.add_argument("--free_bands", metavar="LAYER",
                    help="open the bands of this layer that the chip keeps for its NoC")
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

obstruction = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
lines = []
for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", obstruction.group(2)):
    region = db.Region()
    for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
        left, bottom, right, top = (round(float(value) * UNITS) for value in rect.groups())
        region.insert(db.Box(left, bottom, right, top))
    region &= db.Region(die)
    region -= openings.get(layer, db.Region())
    if layer == options.free_bands:
        region -= noc_bands
    lines.append(f"    LAYER {layer} ;")
    for polygon in region.merged().decompose_trapezoids_to_region(1).each():
        box = polygon.bbox()
        lines.append(f"     RECT  {box.left / UNITS:.3f} {box.bottom / UNITS:.3f} {box.right / UNITS:.3f} {box.top / UNITS:.3f} ;")

start, end = obstruction.span(2)
with open(options.lef, "w") as handle:
    handle.write(text[:start] + "\n".join(lines) + text[end:])
print(f"abstract: {options.lef}, pins opened on {', '.join(sorted(openings)) or 'no layer'}"
      + (f", {options.free_bands} bands open for the NoC" if options.free_bands else ""))
