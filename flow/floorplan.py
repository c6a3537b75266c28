import argparse
import json

import plan


def partition_outline(level, area, macros, library):
    """Die and core of a partition from its cell area, its macros and the target utilization."""
    settings = plan.LEVELS[level]
    height = settings["height"]
    if abs(height / plan.PARTITION_GRID_Y - round(height / plan.PARTITION_GRID_Y)) > 1e-6:
        raise SystemExit(f"{level}: a height of {height} um is off the partition grid")
    core_height = height - 2 * plan.CORE_MARGIN_Y

    # each group of abutting macros keeps its halo on three sides, the
    # fourth being flush with the die
    blocked = 0.0
    groups = settings["macro_groups"]
    if sum(groups) != sum(macros.values()) or len(macros) != 1:
        raise SystemExit(f"{level}: the floorplan has room for {sum(groups)} macros of one kind, not {macros}")
    size = library[next(iter(macros))]
    for count in groups:
        blocked += (count * size["width"] + 2 * plan.MACRO_HALO) * (size["height"] + plan.MACRO_HALO)

    core_width = (area / settings["utilization"] + blocked) / core_height
    derived = plan.snap_up(core_width + 2 * plan.CORE_MARGIN_X, plan.PARTITION_GRID_X)
    width = settings.get("width", derived)
    core = [plan.CORE_MARGIN_X, plan.CORE_MARGIN_Y, width - plan.CORE_MARGIN_X, height - plan.CORE_MARGIN_Y]
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    return {
        "die": [0.0, 0.0, width, height],
        "core": core,
        "cell_area": area,
        "blocked_area": blocked,
        "utilization": area / free,
        "derived_width": derived,
        "macros": macros,
    }


def top_outline(area):
    """The top's 2:1 outline, set by the codebook's height over its south channel."""
    height = plan.top_height()
    width = plan.top_width()
    core = [plan.CORE_MARGIN_X, 0.0, width - plan.CORE_MARGIN_X, height]
    return {"die": [0.0, 0.0, width, height], "core": core, "cell_area": area}


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--json", required=True)
options = parser.parse_args()

library = plan.read_lef_macros(options.lefs)
top = plan.LEVELS[options.level]["top"]
masters = plan.netlist_cells(options.netlist, top)
area, blocks = plan.cell_area(masters, library)
macros = {}
for master in blocks:
    macros[master] = macros.get(master, 0) + 1

if options.level == "top":
    outline = top_outline(area)
else:
    outline = partition_outline(options.level, area, macros, library)

with open(options.json, "w") as handle:
    json.dump(outline, handle, indent=2)

die = " ".join(f"{value:.3f}" for value in outline["die"])
core = " ".join(f"{value:.3f}" for value in outline["core"])
with open(options.tcl, "w") as handle:
    handle.write(f"set die_area {{{die}}}\n")
    handle.write(f"set core_area {{{core}}}\n")
    if options.level == "top":
        handle.write(f"set m7_reserved {{{plan.M7_PERIOD} {plan.M7_RESERVED}}}\n")

if options.level == "top":
    print(f"top: die {outline['die'][2]:.2f} x {outline['die'][3]:.2f} um, {area:.0f} um2 of its own cells")
else:
    print(f"{options.level}: die {outline['die'][2]:.2f} x {outline['die'][3]:.2f} um "
          f"({outline['derived_width']:.2f} um wide at the starting utilization), "
          f"{area:.0f} um2 of cells with scan flip-flops, "
          f"starting utilization {100 * outline['utilization']:.1f}%")
