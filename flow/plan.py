import math
import os
import re

# placement site of the kit
SITE_WIDTH = 0.054

# partitions leave ten sites between core and die at the west and east edges;
# rows reach the north and south edges, where macros stand flush
CORE_MARGIN_X = 0.54
CORE_MARGIN_Y = 0.0

# keep-out around each macro, counted against utilization
MACRO_HALO = 1.08

# partitions sit on a 0.432 x 2.16 um grid in the top, where site, row, M4
# and M5 tracks all repeat, so that their M4 and M5 pins land on the top's
# tracks; their heights are multiples of 2.16 um for the same reason
PARTITION_GRID_X = 0.432
PARTITION_GRID_Y = 2.16

# top outline
# The codebook stands over an 8.64 um channel for clock, reset, scan and
# status wires, which sets the height of the 2:1 outline. Four lanes of
# 43.2 um stack north to south behind the west strip, with a channel between
# neighbours and one between the lanes and the codebook, and the east strip
# takes what the partitions leave of the width.
#
# Two outlines share the lanes as hardened. The frozen one has a 200.88 um
# codebook and 10.8 um channels. The compact one is 194.4 um high, the
# highest multiple of the 2.16 um partition grid whose 2:1 outline stays
# within 76,000 um2: its codebook is 185.76 um high, and the lanes' channels
# are 6.48 um, three grid rows, which leaves 2.16 um below the south lane
# (7.2 um channels would put lanes 1 to 3 off the grid).
OUTLINE = os.environ.get("OUTLINE", "frozen")
OUTLINES = {
    "frozen": {"codebook_height": 200.88, "codebook_width": 163.296, "lane_channel": 10.8},
    "compact": {"codebook_height": 185.76, "codebook_width": 176.688, "lane_channel": 6.48},
}
if OUTLINE not in OUTLINES:
    raise SystemExit(f"plan: no outline {OUTLINE}, only {', '.join(OUTLINES)}")
TOP_ASPECT = 2.0
WEST_STRIP = 9.072
EAST_STRIP_MIN = 18.144
CHANNEL = OUTLINES[OUTLINE]["lane_channel"]
CODEBOOK_CHANNEL = 10.8
SOUTH_CHANNEL = 8.64
LANE_COUNT = 4

# a third of the M7 tracks over the whole top outline is left to the chip's
# NoC: 50 of every 150 tracks (3.2 um in 9.6 um), the top's M7 straps in the rest
M7_PERIOD = 9.6
M7_RESERVED = 3.2

# lane macro pairs, centred at these shares of the core width
LANE_PAIR_CENTERS = (1 / 3, 2 / 3)

# narrowest room between the two macros of a codebook pair
MIN_PAIR_CHANNEL = 4.0

# Outlines are fixed from RTL freeze on. Each partition's width was derived
# from its frozen netlist at the starting utilization and stands here, so that
# an ECO's cells leave the outline as it is; the derivation is still made and
# reported beside it. The compact codebook's width is the derivation's at its
# height, 176.688 um.
LEVELS = {
    "lane": {
        "top": "vqd_lane",
        "height": 43.2,
        "width": 127.872,
        "utilization": 0.46,
        # macros that abut side by side, each group flush with the south edge
        "macro_groups": [2, 2],
    },
    "codebook": {
        "top": "vqd_codebook",
        "height": OUTLINES[OUTLINE]["codebook_height"],
        "width": OUTLINES[OUTLINE]["codebook_width"],
        "utilization": 0.44,
        # in each row, the backs of neighbouring pairs abut, and the two end
        # macros stand alone
        "macro_groups": [1, 2, 2, 2, 1] * 2,
    },
    "top": {
        "top": "vqd_top",
    },
}

# flip-flop to scan twin, counted at the twin's area from the start
SCAN_TWINS = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "CORE", "pins": {}}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def scan_twin(master):
    match = re.match(r"(DFFHQNx\d)(_ASAP7_75t_\w+)$", master)
    if match and match.group(1) in SCAN_TWINS:
        return SCAN_TWINS[match.group(1)] + match.group(2)
    return master


def netlist_cells(path, top):
    """Instance masters of the flat netlist's top module."""
    masters = []
    inside = False
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if inside:
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                    masters.append(match.group(1))
    return masters


def cell_area(masters, library, with_scan=True):
    """Standard-cell area (flip-flops at their scan twin's size) and macro masters."""
    area = 0.0
    blocks = []
    for master in masters:
        if master not in library:
            raise SystemExit(f"no LEF view of cell {master}")
        if library[master]["class"] == "BLOCK":
            blocks.append(master)
            continue
        twin = scan_twin(master) if with_scan else master
        view = library.get(twin, library[master])
        area += view["width"] * view["height"]
    return area, blocks


# pins: horizontal M4 on the west and east edges, vertical M5 on the south
# and north edges, each on its own track grid (layer, offset, pitch)
PIN_LAYERS = {
    "west": ("M4", 0.012, 0.048),
    "east": ("M4", 0.012, 0.048),
    "south": ("M5", 0.012, 0.048),
    "north": ("M5", 0.012, 0.048),
}
PIN_MIN_STEP = 0.144


def top_height():
    return SOUTH_CHANNEL + LEVELS["codebook"]["height"]


def top_width():
    return TOP_ASPECT * top_height()


def lane_origin(lane):
    """South edge of lane 0 (north) to 3 (south) in the top."""
    height = LEVELS["lane"]["height"]
    return top_height() - (lane + 1) * height - lane * CHANNEL


def codebook_origin(lane_width=None):
    x = None if lane_width is None else WEST_STRIP + lane_width + CODEBOOK_CHANNEL
    return (x, SOUTH_CHANNEL)


def top_south_spans(width):
    """Spans of the top's south edge for the clock and reset group, the lanes'
    chains, the codebook's chains, the top's own chains and the error flags.

    In the frozen outline a 4.32 um gap runs below the south lane. In the
    compact one the south lane stands 2.16 um above the edge and blocks it
    up to M6, so the lanes' chains come out in the channel between the
    lanes and the codebook, and the clocks in the west strip."""
    if OUTLINE == "frozen":
        return [(0.0, 0.03 * width), (0.03 * width, 0.33 * width), (0.36 * width, 0.72 * width),
                (0.74 * width, 0.86 * width), (0.87 * width, width)]
    return [(0.3, WEST_STRIP - 0.3), (137.2, 160.0), (200.0, 272.0), (330.0, 360.0), (365.0, width - 2.0)]


def codebook_south_span(width):
    """Part of the codebook's south edge for clock, reset and scan pins.

    In the compact codebook the wider bank channels bring an SRAM pin
    column, and the M5 blockage over it, to 0.36 of the width, where the
    clock pin ran into it; the pins stand over the backs of the two middle
    SRAMs instead."""
    if OUTLINE == "frozen":
        return (0.35 * width, 0.65 * width)
    return (0.42 * width, 0.58 * width)


def middle_channel():
    """South and north edge of the channel between lanes 1 and 2, in the top."""
    return (lane_origin(1) - CHANNEL, lane_origin(1))


def lane_index_span():
    """Part of the lane's east edge that holds the index request, which the
    codebook's request slice for that lane faces one to one."""
    height = LEVELS["lane"]["height"]
    return (0.2 * height, 0.8 * height)


def codebook_return_span(height):
    """The 532 return pins, 0.15 um apart on M4, centred on the codebook."""
    span = 80.0
    return (height / 2 - span / 2, height / 2 + span / 2)
