import os

import layout_db
import plan


def lane_places(block, macros):
    """Two mirrored pairs on the south edge, back to back, pins facing out.

    The S1 to S3 loop sits between the pairs, where the inner macros' pins
    face it; the outer macros' pins face the bit buffers (west) and the
    index path (east).
    """
    if len(macros) != 4:
        raise SystemExit(f"lane: {len(macros)} macros, the floorplan has room for 4")
    core = layout_db.core_box(block)
    width = macros[0].getMaster().getWidth() / block.getDbUnitsPerMicron()
    places = []
    for pair, share in enumerate(plan.LANE_PAIR_CENTERS):
        centre = core[0] + share * (core[2] - core[0])
        left = plan.snap(centre - width, plan.SITE_WIDTH)
        places.append((macros[2 * pair], left, 0.0, "R0"))
        places.append((macros[2 * pair + 1], left + width, 0.0, "MY"))
    return places


def codebook_places(block, macros):
    """A north and a south row of four pairs, each pair's pins facing its channel.

    Bank k owns the k-th column: its SRAMs 0 and 1 in the north pair, 2 and 3
    in the south pair. Half a channel is left at each end for the request
    registers (west) and the return path (east).
    """
    if len(macros) != 16:
        raise SystemExit(f"codebook: {len(macros)} macros, the floorplan has room for 16")
    core = layout_db.core_box(block)
    scale = block.getDbUnitsPerMicron()
    width = macros[0].getMaster().getWidth() / scale
    height = macros[0].getMaster().getHeight() / scale
    die_top = block.getDieArea().yMax() / scale
    channel = plan.snap_down((core[2] - core[0] - 8 * width) / 5, plan.SITE_WIDTH)
    if channel < plan.MIN_PAIR_CHANNEL:
        raise SystemExit(f"codebook: channels of {channel:.2f} um between pair macros are too narrow")
    places = []
    left = plan.snap_up(core[0] + channel / 2, plan.SITE_WIDTH)
    for bank in range(4):
        right = plan.snap_up(left + width + channel, plan.SITE_WIDTH)
        rams = macros[4 * bank:4 * bank + 4]
        places.append((rams[0], left, die_top - height, "MY"))
        places.append((rams[1], right, die_top - height, "R0"))
        places.append((rams[2], left, 0.0, "MY"))
        places.append((rams[3], right, 0.0, "R0"))
        # the next pair abuts this one exactly, since a snap to the site grid
        # would leave 20 nm between the two macros' M4 obstructions
        left = right + width
    if left > core[2]:
        raise SystemExit("codebook: the macro rows do not fit in the core")
    return places


def top_places(block, macros):
    """Lanes stacked from the north at the west strip, codebook east of them
    over the south channel, all unturned."""
    scale = block.getDbUnitsPerMicron()
    lanes = [inst for inst in macros if inst.getMaster().getName() == "vqd_lane"]
    codebooks = [inst for inst in macros if inst.getMaster().getName() == "vqd_codebook"]
    if len(lanes) != plan.LANE_COUNT or len(codebooks) != 1:
        raise SystemExit(f"top: {len(lanes)} lanes and {len(codebooks)} codebooks, the floorplan has 4 and 1")
    lane_width = lanes[0].getMaster().getWidth() / scale
    x = plan.snap_up(plan.WEST_STRIP, plan.PARTITION_GRID_X)
    places = [(lane, x, plan.lane_origin(index), "R0") for index, lane in enumerate(lanes)]
    codebook_x, codebook_y = plan.codebook_origin(lane_width)
    codebook_x = plan.snap_up(codebook_x, plan.PARTITION_GRID_X)
    places.append((codebooks[0], codebook_x, codebook_y, "R0"))
    east = block.getDieArea().xMax() / scale - codebook_x - codebooks[0].getMaster().getWidth() / scale
    if east < plan.EAST_STRIP_MIN:
        raise SystemExit(f"top: the east strip is {east:.1f} um, under {plan.EAST_STRIP_MIN}")
    print(f"top: east strip {east:.1f} um wide")
    return places


block = layout_db.load()
level = os.environ["LEVEL"]
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: layout_db.natural_key(inst.getName()))
places = {"lane": lane_places, "codebook": codebook_places, "top": top_places}[level](block, macros)

with open(os.environ["OUTPUT_TCL"], "w") as handle:
    for inst, x, y, orientation in places:
        handle.write(f"place_macro -macro_name {layout_db.tcl_name(inst.getName())} "
                     f"-location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact\n")
    handle.write(f"set macro_halo {plan.MACRO_HALO}\n")
for inst, x, y, orientation in places:
    print(f"{inst.getName():40s} {inst.getMaster().getName():20s} {x:8.3f} {y:8.3f} {orientation}")
