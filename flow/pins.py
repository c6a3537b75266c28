import os
import re

import layout_db
import plan


def bits(ports, name):
    """Bits of one port, most significant first, as the database names them."""
    pattern = re.compile(re.escape(name) + r"(\[(\d+)\])?$")
    found = []
    for port in ports:
        match = pattern.match(port)
        if match:
            found.append((int(match.group(2) or 0), port))
    if not found:
        raise SystemExit(f"pins: no port {name}")
    return [port for _, port in sorted(found, reverse=True)]


def bit(ports, name, index):
    wanted = f"{name}[{index}]"
    if wanted not in ports:
        raise SystemExit(f"pins: no port {wanted}")
    return wanted


def lane_groups(ports, height):
    """West: splitter and parser ports, clock, reset and scan. East: index request."""
    west_top = bits(ports, "sub_data") + bits(ports, "sub_substream") + bits(ports, "sub_last") \
        + bits(ports, "sub_valid") + bits(ports, "sub_ready")
    west_middle = bits(ports, "clk_core") + bits(ports, "rst_core_n") + bits(ports, "scan_en") \
        + bits(ports, "scan_in") + bits(ports, "scan_out")
    west_bottom = bits(ports, "cfg_valid") + bits(ports, "cfg_rate") + bits(ports, "cfg_width") \
        + bits(ports, "cfg_length") + bits(ports, "cfg_column") + bits(ports, "cfg_done") \
        + bits(ports, "cfg_pending") + bits(ports, "cfg_underrun")
    east = bits(ports, "idx_valid") + bits(ports, "idx_ready") + bits(ports, "idx_index") + bits(ports, "idx_tag")
    low, high = plan.lane_index_span()
    return [
        ("west", 0.58 * height, height, west_top),
        ("west", 0.42 * height, 0.58 * height, west_middle),
        ("west", 0.0, 0.42 * height, west_bottom),
        ("east", low, high, east),
    ]


def codebook_groups(ports, height, width):
    """West: a request slice facing each lane and the write port at the middle
    lane channel. East: a return slice for each lane, lane 0 north. South:
    clock, reset and scan."""
    groups = []
    for lane in range(plan.LANE_COUNT):
        names = [bit(ports, "req_valid", lane), bit(ports, "req_ready", lane)]
        names += [bit(ports, "req_index", 12 * lane + index) for index in range(11, -1, -1)]
        names += [bit(ports, "req_tag", 3 * lane + index) for index in range(2, -1, -1)]
        low, high = plan.lane_index_span()
        offset = plan.lane_origin(lane) - plan.codebook_origin()[1]
        groups.append(("west", offset + low, offset + high, names))

    write = bits(ports, "cbw_valid") + bits(ports, "cbw_half") + bits(ports, "cbw_index") \
        + bits(ports, "cbw_data") + bits(ports, "cbw_idle")
    low, high = plan.middle_channel()
    middle = (low + high) / 2 - plan.codebook_origin()[1]
    groups.append(("west", middle - 12.0, middle + 12.0, write))

    # the return queues sit at the east end of the band between the macro
    # rows, so the return slices gather about the band's middle
    low, high = plan.codebook_return_span(height)
    slice_height = (high - low) / plan.LANE_COUNT
    for lane in range(plan.LANE_COUNT):
        names = [bit(ports, "ret_valid", lane), bit(ports, "ret_ready", lane)]
        names += [bit(ports, "ret_tag", 3 * lane + index) for index in range(2, -1, -1)]
        names += [bit(ports, "ret_data", 128 * lane + index) for index in range(127, -1, -1)]
        top = high - lane * slice_height
        groups.append(("east", top - slice_height, top, names))

    south = bits(ports, "clk_core") + bits(ports, "rst_core_n") + bits(ports, "scan_en") \
        + bits(ports, "scan_in") + bits(ports, "scan_out")
    low, high = plan.codebook_south_span(width)
    groups.append(("south", low, high, south))
    return groups


def top_groups(ports, height, width):
    """Bitstream west, vectors east; clocks, resets, scan and error flags
    south, each partition's scan pins below it and each chain's pair together."""
    west = bits(ports, "bs_tdata") + bits(ports, "bs_tlast") + bits(ports, "bs_tvalid") + bits(ports, "bs_tready")
    east = bits(ports, "vec_tdata") + bits(ports, "vec_tdest") + bits(ports, "vec_tlast") \
        + bits(ports, "vec_tvalid") + bits(ports, "vec_tready")

    def chains(first, last):
        return [bit(ports, name, index) for index in range(first, last + 1) for name in ("scan_in", "scan_out")]

    clocks = bits(ports, "clk_fab") + bits(ports, "rst_fab_n") + bits(ports, "clk_core") \
        + bits(ports, "rst_core_n") + bits(ports, "scan_en") + chains(0, 1)
    errors = bits(ports, "err_underrun") + bits(ports, "err_packet") + bits(ports, "err_stream_reset")
    spans = plan.top_south_spans(width)
    south = [clocks, chains(9, 48), chains(49, 58), chains(2, 8), errors]
    return [("west", 0.0, height, west), ("east", 0.0, height, east)] \
        + [("south", low, high, names) for (low, high), names in zip(spans, south)]


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


block = layout_db.load()
scale = block.getDbUnitsPerMicron()
die = layout_db.box_microns(block, block.getDieArea())
width, height = die[2] - die[0], die[3] - die[1]
ports = {bterm.getName() for bterm in block.getBTerms()}
level = os.environ["LEVEL"]
if level == "lane":
    groups = lane_groups(ports, height)
elif level == "codebook":
    groups = codebook_groups(ports, height, width)
else:
    groups = top_groups(ports, height, width)

placed = set()
lines = []
for side, low, high, names in groups:
    layer, offset, pitch = plan.PIN_LAYERS[side]
    step = (high - low) / len(names)
    if step < plan.PIN_MIN_STEP:
        raise SystemExit(f"pins: {len(names)} pins on {high - low:.1f} um of the {side} edge are too dense")
    taken = set()
    for index, name in enumerate(names):
        if name in placed:
            raise SystemExit(f"pins: {name} is in two groups")
        position = on_track(high - (index + 0.5) * step if side in ("west", "east") else low + (index + 0.5) * step,
                            offset, pitch)
        if position in taken:
            raise SystemExit(f"pins: two pins on one track at {position:.3f}")
        taken.add(position)
        placed.add(name)
        x, y = {"west": (0.0, position), "east": (width, position),
                "south": (position, 0.0), "north": (position, height)}[side]
        lines.append(f"place_pin -pin_name {layout_db.tcl_name(name)} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")

missing = sorted(ports - placed)
if missing:
    raise SystemExit(f"pins: no side for {', '.join(missing[:10])}")

with open(os.environ["OUTPUT_TCL"], "w") as handle:
    handle.writelines(lines)
print(f"{level}: {len(lines)} pins placed")
