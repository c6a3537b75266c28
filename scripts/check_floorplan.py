import argparse
import fnmatch
import json
import math
import os
import re
import sys

import numpy
import odb

# targets, from the requirements and the floorplan decisions, kept apart from
# the flow's own settings so that a wrong setting shows
TARGETS = {
    "lane": {"utilization": 46.0, "top_layer": "M6", "supply_layer": "M6"},
    "codebook": {"utilization": 44.0, "top_layer": "M6", "supply_layer": "M6"},
    "top": {"utilization": None, "top_layer": "M7", "supply_layer": "M7"},
}
UTILIZATION_TOLERANCE = 1.0
PLACED_GROWTH = 15.0
SLVT_SHARE = 28.0
CHAIN_LENGTH = 600
SCAN_EN_FANOUT = 64
MACRO_HALO = 1.08
LEGAL_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
M7_RESERVED_SHARE = 1 / 3
TOP_CHANNEL = 12.0
M4_TRACK = (0.012, 0.048)
SYNC_FIRST_STAGES = ["*sync.stage1*"]

# spare modules and fill
STAGES = ["floorplan", "macros", "pins", "pdn", "taps", "scan_swap", "place", "scan_stitch", "detail", "spares",
          "cts", "grt", "route", "fix", "final"]
SPARE_SHARE = 1.5
SPARE_DENSE_SHARE = 1 / 3
SPARE_MODULE = [f"{name}_ASAP7_75t_L" for name in ("SDFHx1", "NAND2x1", "NOR2x1", "NOR2x1", "NOR3x1", "AOI21x1",
                                                   "OAI21x1", "AOI22x1", "XNOR2x1", "INVx2", "INVx2", "BUFx4")]
SPARE_TIE_FANOUT = 16
SPREAD_PITCHES = 1.0
DENSE_PITCHES = 0.25
REPLACED_FILL = ("ECO_FILLER_", "FIX_FILLER_")
SPARE_CELL = re.compile(r"spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"spare_(\d+)_tie(\d+)$")

PIN_SIDES = {
    "lane": [("sub_", "west"), ("cfg_", "west"), ("clk_", "west"), ("rst_", "west"), ("scan_", "west"),
             ("idx_", "east")],
    "codebook": [("req_", "west"), ("cbw_", "west"), ("ret_", "east"), ("clk_", "south"), ("rst_", "south"),
                 ("scan_", "south")],
    "top": [("bs_", "west"), ("vec_", "east"), ("clk_", "south"), ("rst_", "south"), ("scan_", "south"),
            ("err_", "south")],
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.rows = []
        self.figures = {}

    def check(self, name, passed, detail):
        self.rows.append((name, bool(passed), detail))

    def not_applicable(self, name, reason):
        self.rows.append((name, None, reason))

    def figure(self, name, value):
        self.figures[name] = value

    def failed(self):
        return [row for row in self.rows if row[1] is False]


def load(def_path):
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.environ["TECH_LEF"])
    for lef in os.environ["LEFS"].split():
        odb.read_lef(database, lef)
    if odb.read_def(database.getTech(), def_path) is None:
        raise SystemExit(f"check: cannot read {def_path}")
    return database.getChip().getBlock()


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def std_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        yield inst


def cell_area(block, inst, scan_twins):
    master = inst.getMaster()
    name = master.getName()
    if scan_twins:
        match = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", name)
        if match:
            twin = block.getDataBase().findMaster(f"SDFHx{match.group(1)}{match.group(2)}")
            if twin:
                master = twin
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / scale / scale


def free_area(block):
    """Core area less the macros and their halos, by a raster of sites."""
    rows = [microns(block, row.getBBox()) for row in block.getRows()]
    if not rows:
        raise SystemExit("check: the design has no rows")
    die = microns(block, block.getDieArea())
    step = 0.054
    width = int(round((die[2] - die[0]) / step)) + 1
    height = int(round((die[3] - die[1]) / 0.27)) + 1
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows)]
    grid = numpy.zeros((height, width), dtype=bool)

    def paint(box, value):
        x0 = max(0, int(round((box[0] - die[0]) / step)))
        x1 = min(width, int(round((box[2] - die[0]) / step)))
        y0 = max(0, int(round((box[1] - die[1]) / 0.27)))
        y1 = min(height, int(round((box[3] - die[1]) / 0.27)))
        grid[y0:y1, x0:x1] = value

    paint(core, True)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = microns(block, inst.getBBox())
            paint([box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO], False)
    return grid.sum() * step * 0.27


def check_utilization(report, level, floorplan, placed, utilization=None):
    target = TARGETS[level]["utilization"] if utilization is None else utilization
    start_area = sum(cell_area(floorplan, inst, True) for inst in std_cells(floorplan))
    start = 100 * start_area / free_area(floorplan)
    placed_area = sum(cell_area(placed, inst, False) for inst in std_cells(placed))
    final = 100 * placed_area / free_area(placed)
    report.figure("start_utilization_pct", round(start, 2))
    report.figure("placed_utilization_pct", round(final, 2))
    report.figure("cell_area_um2", round(placed_area, 1))
    if target is None:
        report.check("utilization", final <= 70.0, f"start {start:.1f}%, placed {final:.1f}%")
        return
    report.check("start utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                 f"{start:.1f}% against {target:.0f}% +-{UTILIZATION_TOLERANCE:.0f}")
    report.check("placed utilization", final <= target + PLACED_GROWTH,
                 f"{final:.1f}%, at most {target + PLACED_GROWTH:.0f}%")


def endpoint_module(inst):
    """Module of the registers that a cell's output reaches first, by name."""
    seen = set()
    pending = [inst]
    found = {}
    while pending and len(seen) < 2000:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                if not load.isInputSignal():
                    continue
                reader = load.getInst()
                if reader.getName() in seen:
                    continue
                seen.add(reader.getName())
                if reader.getMaster().isBlock() or reader.getMaster().isSequential():
                    module = reader.getName().split(".")[0] if "." in reader.getName() else "top"
                    found[module] = found.get(module, 0) + 1
                else:
                    pending.append(reader)
    return max(found, key=found.get) if found else "none"


def check_slvt(report, block):
    cells = list(std_cells(block))
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = 100 * len(slvt) / len(cells) if cells else 0.0
    report.figure("slvt_share_pct", round(share, 2))
    report.figure("cells", len(cells))

    # where the SLVT cells lead, by the module of the registers that they feed
    ends = {}
    for inst in slvt:
        module = endpoint_module(inst)
        ends[module] = ends.get(module, 0) + 1
    leading = ", ".join(f"{module} {count}" for module, count in sorted(ends.items(), key=lambda item: -item[1])[:4])
    report.check("SLVT share", share <= SLVT_SHARE,
                 f"{len(slvt)} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE:.0f}%); they feed {leading or 'nothing'}")


def check_macros(report, block):
    die = microns(block, block.getDieArea())
    rows = [microns(block, row.getBBox()) for row in block.getRows()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.figure("macros", len(macros))
    problems = []
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = microns(block, inst.getBBox())
        boxes.append((name, box))
        if inst.getOrient() not in LEGAL_ORIENTATIONS:
            problems.append(f"{name} turned {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} leaves the die")
        # signal pins on the kit's M4 tracks, so the router reaches them
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "M4":
                        continue
                    local = (geometry.yMin() + geometry.yMax()) / 2
                    bottom, top = inst.getBBox().yMin(), inst.getBBox().yMax()
                    flipped = inst.getOrient() in ("R180", "MX")
                    centre = (top - local if flipped else bottom + local) / block.getDbUnitsPerMicron()
                    steps = (centre - M4_TRACK[0]) / M4_TRACK[1]
                    if abs(steps - round(steps)) > 0.01:
                        problems.append(f"{name}/{iterm.getMTerm().getName()} is off the M4 tracks")
                        break
                else:
                    continue
                break
        # keep-out: no row within the halo, but where the macro meets the die edge
        halo = [box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO]
        inner = [value + 0.001 if index < 2 else value - 0.001 for index, value in enumerate(halo)]
        for row in rows:
            if overlap(inner, row):
                problems.append(f"a row at y {row[1]:.2f} enters the halo of {name}")
                break
    for index, (name, box) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            if overlap(box, second):
                problems.append(f"{name} overlaps {other}")
    report.check("macros", not problems, "; ".join(problems[:6]) or f"{len(macros)} placed, legal, halos clear")


def side_of(block, bterm):
    die = microns(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            return "unplaced", None
        for box in bpin.getBoxes():
            shape = microns(block, box)
            layer = box.getTechLayer().getName()
            if shape[0] <= die[0] + 0.001:
                sides.add(("west", layer))
            elif shape[2] >= die[2] - 0.001:
                sides.add(("east", layer))
            elif shape[1] <= die[1] + 0.001:
                sides.add(("south", layer))
            elif shape[3] >= die[3] - 0.001:
                sides.add(("north", layer))
            else:
                sides.add(("inside", layer))
    if len(sides) != 1:
        return "several", None
    return next(iter(sides))


def check_pins(report, level, block):
    rules = PIN_SIDES[level]
    top_layer = LAYERS.index(TARGETS[level]["top_layer"])
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        wanted = [side for prefix, side in rules if name.startswith(prefix)]
        side, layer = side_of(block, bterm)
        if not wanted:
            problems.append(f"{name} has no side in the plan")
        elif side != wanted[0]:
            problems.append(f"{name} on the {side} edge, not {wanted[0]}")
        if layer is not None and LAYERS.index(layer) > top_layer:
            problems.append(f"{name} on {layer}, above {TARGETS[level]['top_layer']}")
    report.figure("signal_pins", count)
    report.check("pin sides", not problems, "; ".join(problems[:6]) or f"{count} pins on their edges")


def check_layers(report, level, block):
    target = TARGETS[level]
    problems = []
    setting = os.environ.get("MAX_ROUTING_LAYER", "")
    if setting != target["top_layer"]:
        problems.append(f"the flow routes up to {setting or 'an unset layer'}, not {target['top_layer']}")
    top_layer = LAYERS.index(target["top_layer"])
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top_layer:
                    problems.append(f"{net.getName()} has wires on {layer.getName()}")
                    break
    if target["supply_layer"] not in supply_layers:
        problems.append(f"supply pins on {sorted(supply_layers) or 'no layer'}, not {target['supply_layer']}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        # every segment and via of the net, by its layer; a via counts at its top layer
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                layer = via.getTopLayer() if via is not None else None
            else:
                layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top_layer:
                problems.append(f"net {net.getName()} is routed on {layer.getName()}")
                break
    if level == "top":
        die = microns(block, block.getDieArea())
        reserved = 0.0
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                shape = microns(block, box)
                reserved += (shape[2] - shape[0]) * (shape[3] - shape[1])
        share = reserved / ((die[2] - die[0]) * (die[3] - die[1]))
        report.figure("m7_reserved_pct", round(100 * share, 1))
        if share < M7_RESERVED_SHARE - 0.005:
            problems.append(f"M7 blockages cover {100 * share:.1f}% of the outline, under a third")
    report.check("routing layers", not problems,
                 "; ".join(problems[:6]) or f"up to {target['top_layer']}, supply pins on {target['supply_layer']}")


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("inst", iterm.getInst())
    return (None, None)


def through_buffers(net, limit=16):
    """The port or cell behind a net, past buffers and inverters."""
    for _ in range(limit):
        kind, found = driver_of(net)
        if kind != "inst" or not re.match(r"(BUF|INV|HB|CKINV)", found.getMaster().getName()):
            return kind, found
        source = found.findITerm("A")
        if source is None or source.getNet() is None:
            return None, None
        net = source.getNet()
    return None, None


def clock_domain(inst):
    """The clock port behind a flip-flop, past buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        kind, found = driver_of(net)
        if kind == "port":
            return found
        if kind != "inst":
            return None
        name = found.getMaster().getName()
        if name.startswith("ICG"):
            net = found.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", name):
            net = found.findITerm("A").getNet()
        else:
            return None
    return None


def first_stage(inst, domains):
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in SYNC_FIRST_STAGES):
        return True
    data = inst.findITerm("D").getNet()
    if data is None:
        return False
    kind, found = through_buffers(data)
    if kind == "port":
        return True
    if kind == "inst" and found.getName() in domains:
        return domains[found.getName()] != domains[inst.getName()]
    return False


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def follow(net):
    """Scan flip-flops whose SI the net reaches, and scan_out ports, past buffers and inverters."""
    flops, ports, seen = [], [], set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                ports.append(bterm.getName())
        for iterm in loads(current):
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and inst.findITerm("Y").getNet() is not None:
                pending.append(inst.findITerm("Y").getNet())
    return flops, ports


def is_spare(inst):
    return bool(SPARE_CELL.match(inst.getName()) or SPARE_TIE.match(inst.getName()))


def clocks_only_macros(gate):
    pending = [gate.findITerm("GCLK").getNet()]
    found = False
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock():
                found = True
            elif re.match(r"(BUF|HB|INV|CKINV)", master.getName()):
                pending.append(iterm.getInst().findITerm("Y").getNet())
            else:
                return False
    return found


def check_scan(report, block):
    # spare flip-flops stay off the chains, tied or used
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH") and not is_spare(inst)]
    plain = [inst for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    domains = {inst.getName(): clock_domain(inst) for inst in flops}
    report.figure("scan_flops", len(flops))
    problems = []
    if plain:
        problems.append(f"{len(plain)} flip-flops have no scan twin, such as {plain[0].getName()}")
    chains = []
    on_chain = set()
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        index = int(match.group(1))
        members = []
        net = bterm.getNet()
        end = None
        while True:
            following, ports = follow(net)
            if ports and not following:
                end = ports
                break
            if len(following) != 1 or ports:
                if following or ports:
                    problems.append(f"chain {index} forks after {len(members)} flip-flops")
                break
            flop = following[0]
            if flop.getName() in on_chain:
                problems.append(f"chain {index} meets {flop.getName()} a second time")
                break
            on_chain.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} stops at {flop.getName()}, whose output is open")
                break
        if not members:
            continue
        if end != [f"scan_out[{index}]"]:
            problems.append(f"chain {index} ends at {end or 'no port'}, not scan_out[{index}]")
        clocks = {domains[flop.getName()] for flop in members}
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in clocks)}")
        if len(members) > CHAIN_LENGTH:
            problems.append(f"chain {index} holds {len(members)} flip-flops, over {CHAIN_LENGTH}")
        if first_stage(members[-1], domains):
            problems.append(f"chain {index} ends on the synchronizer first stage {members[-1].getName()}")
        chains.append((index, len(members), sorted(str(clock) for clock in clocks)))
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, such as {missing[0]}")
    if not chains and flops:
        problems.append("no chain starts at a scan_in port")
    report.figure("scan_chains", len(chains))
    report.figure("longest_chain", max((length for _, length, _ in chains), default=0))

    # scan_en reaches every SE pin through a buffer tree
    scan_en = block.findBTerm("scan_en")
    widest = 0
    reached = 0
    if scan_en is None or scan_en.getNet() is None:
        problems.append("no scan_en port")
    else:
        pending = [scan_en.getNet()]
        while pending:
            net = pending.pop()
            widest = max(widest, len(loads(net)))
            for iterm in loads(net):
                master = iterm.getInst().getMaster().getName()
                if re.match(r"(BUF|HB|INV|CKINV)", master):
                    pending.append(iterm.getInst().findITerm("Y").getNet())
                elif iterm.getMTerm().getName() == "SE":
                    reached += 1
        # a gate that clocks only SRAMs shifts nothing, and its test enable is tied low
        gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
        sinks = len(flops) + sum(1 for gate in gates if not clocks_only_macros(gate))
        if reached < sinks:
            problems.append(f"scan_en reaches {reached} SE pins of {sinks}")
        if widest > SCAN_EN_FANOUT:
            problems.append(f"a scan_en net drives {widest} pins, over {SCAN_EN_FANOUT}")
    report.figure("scan_en_widest_fanout", widest)
    detail = f"{len(chains)} chains, longest {report.figures['longest_chain']}, one clock each; scan_en fanout at most {widest}"
    report.check("scan chains", not problems, "; ".join(problems[:6]) or detail)


def centres(block, insts):
    scale = block.getDbUnitsPerMicron()
    boxes = [inst.getBBox() for inst in insts]
    return numpy.array([[(box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale]
                        for box in boxes]).reshape(-1, 2)


def nearest(points, places):
    """Distance from each point to the nearest place, and that place's index."""
    if not len(places):
        return numpy.full(len(points), numpy.inf), numpy.zeros(len(points), dtype=int)
    nearest_distance = numpy.full(len(points), numpy.inf)
    nearest_index = numpy.zeros(len(points), dtype=int)
    for index, place in enumerate(places):
        distance = numpy.hypot(points[:, 0] - place[0], points[:, 1] - place[1])
        closer = distance < nearest_distance
        nearest_distance[closer] = distance[closer]
        nearest_index[closer] = index
    return nearest_distance, nearest_index


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") and not is_spare(inst)]


def half_up(value):
    return int(math.floor(value + 0.5))


def flow_settings():
    """The spare settings that the flow exports."""
    missing = [name for name in ("SPARE_CELLS", "SPARE_SHARE", "SPARE_TARGETS") if name not in os.environ]
    if missing:
        return None, f"the flow's settings {', '.join(missing)} are not set"
    try:
        share = float(os.environ["SPARE_SHARE"])
    except ValueError:
        return None, f"SPARE_SHARE is {os.environ['SPARE_SHARE']!r}, not a number"
    cells = os.environ["SPARE_CELLS"].split()
    if not cells:
        return None, "SPARE_CELLS is empty"
    return {"share": share, "cells": cells, "targets": os.environ["SPARE_TARGETS"].split()}, None


def spare_grid(block, settings, planned):
    """Target cells, the planned modules beside them, and the pitch of the uniform grid."""
    targets = [inst for inst in logic_cells(block)
               if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in settings["targets"])]
    dense = half_up(planned * SPARE_DENSE_SHARE) if targets else 0
    core = microns(block, block.getCoreArea())
    pitch = math.sqrt((core[2] - core[0]) * (core[3] - core[1]) / max(planned - dense, 1))
    return targets, dense, pitch


def spare_plan(settings, logic):
    return math.ceil(settings["share"] / 100 * logic / len(settings["cells"]))


class Spares:
    """The spare modules of a level, by the names that the spares stage gives them."""

    def __init__(self, block):
        self.cells = {}
        self.ties = {}
        for inst in block.getInsts():
            cell = SPARE_CELL.match(inst.getName())
            tie = SPARE_TIE.match(inst.getName())
            if cell:
                self.cells.setdefault(int(cell.group(1)), {})[int(cell.group(2))] = inst
            elif tie:
                self.ties.setdefault(int(tie.group(1)), {})[int(tie.group(2))] = inst
        self.modules = sorted(set(self.cells) | set(self.ties))
        self.all_cells = [inst for module in self.modules for _, inst in sorted(self.cells.get(module, {}).items())]

    @staticmethod
    def tie_module(net):
        """Module whose tie cell drives the net, or None."""
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            match = SPARE_TIE.match(iterm.getInst().getName())
            if match and iterm.getInst().getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH"):
                return int(match.group(1))
        return None

    def places(self, block, unused_only=False):
        """Centre of each module's cells, or of its unused cells where it has any."""
        found = []
        for module in self.modules:
            cells = [inst for _, inst in sorted(self.cells.get(module, {}).items())
                     if not (unused_only and self.connection(inst))]
            if cells:
                found.append(centres(block, cells).mean(axis=0))
        return found

    def connection(self, inst):
        """Why a spare cell counts as used, or None while it is tied and open."""
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal():
                return f"{pin} drives {net.getName()}"
            if iterm.isInputSignal() and self.tie_module(net) is None:
                return f"{pin} is on {net.getName()}, not a tie net"
        return None


def check_spares(report, block, stage, base, used_list):
    spares = Spares(block)
    items = ("spares", "spare spread", "spare dense share", "spare ties")
    if STAGES.index(stage) < STAGES.index("spares") and not spares.modules:
        for name in items:
            report.not_applicable(name, f"not applicable at the {stage} stage, which comes before the spares stage")
        return
    settings, problem = flow_settings()
    if problem is None and not spares.modules:
        problem = f"no spare modules at the {stage} stage"
    if problem:
        for name in items:
            report.check(name, False, problem)
        return

    # count against the plan, from the logic cells that the spares stage saw
    counted = base if base is not None else block
    logic = len(logic_cells(counted))
    planned = spare_plan(settings, logic)
    problems = []
    if abs(settings["share"] - SPARE_SHARE) > 1e-9:
        problems.append(f"the flow plans {settings['share']:g}% spares, not {SPARE_SHARE:g}%")
    if settings["cells"] != SPARE_MODULE:
        problems.append(f"the flow's module of {len(settings['cells'])} cells differs from the planned one")
    if len(spares.modules) != planned:
        problems.append(f"{len(spares.modules)} modules, not the {planned} planned")
    for module in spares.modules:
        cells = spares.cells.get(module, {})
        for index in sorted(set(cells) | set(range(len(SPARE_MODULE)))):
            wanted = SPARE_MODULE[index] if index < len(SPARE_MODULE) else "nothing"
            found = cells[index].getMaster().getName() if index in cells else "missing"
            if found != wanted:
                problems.append(f"spare_{module}_{index} is {found}, not {wanted}")
        if not spares.ties.get(module):
            problems.append(f"module {module} has no tie cell")
    used = [inst for inst in spares.all_cells if spares.connection(inst)]
    left = len(spares.all_cells) - len(used)
    report.figure("spare_modules", len(spares.modules))
    report.figure("spare_modules_planned", planned)
    report.figure("spare_cells", len(spares.all_cells))
    report.figure("spare_cells_used", len(used))
    report.figure("spare_cells_left", left)
    source = "at the spares stage" if base is not None or stage == "spares" else "in this layout"
    ties = sorted({len(found) for found in spares.ties.values()})
    more = f" and {len(problems) - 6} more" if len(problems) > 6 else ""
    report.check("spares", not problems, "; ".join(problems[:6]) + more if problems else
                 f"{len(spares.modules)} modules of {len(SPARE_MODULE)} cells and {'/'.join(map(str, ties))} ties "
                 f"({planned} planned for {logic} logic cells {source} at {SPARE_SHARE:g}%); "
                 f"{len(spares.all_cells)} placed, {len(used)} used, {left} left")

    # spread: the uniform modules sit at the centres of a square grid of this
    # pitch, and one full pitch reaches the centre of a square left without a
    # module (under a macro, or without room) from the modules beside it
    targets, dense, pitch = spare_grid(block, settings, planned)
    reach = SPREAD_PITCHES * pitch
    open_modules = spares.places(block, unused_only=True)
    logic_insts = logic_cells(block)
    distance, _ = nearest(centres(block, logic_insts), open_modules)
    worst = float(distance.max()) if len(distance) else 0.0
    far = numpy.flatnonzero(distance > reach)
    report.figure("spare_grid_pitch_um", round(pitch, 2))
    report.figure("spare_spread_worst_um", round(worst, 2))
    if len(far):
        farthest = logic_insts[int(distance.argmax())].getName()
        report.check("spare spread", False, f"{len(far)} logic cells farther than {reach:.1f} um from a module with "
                     f"unused cells, {farthest} at {worst:.1f} um")
    else:
        report.check("spare spread", True, f"every logic cell within {worst:.1f} um of a module with unused cells, "
                     f"at most {reach:.1f} um, one pitch of the grid of {planned - dense} modules")

    # dense share: a module within a quarter pitch of a target cell is nearer
    # than the grid's mean distance to a point of its square (0.38 pitch), so
    # it stands beside the targets rather than there by the grid
    if not settings["targets"]:
        report.not_applicable("spare dense share", "not applicable: the level names no cells for revision B to rewire")
    elif not targets:
        report.check("spare dense share", False, f"the patterns {' '.join(settings['targets'])} match no logic cell")
    else:
        radius = DENSE_PITCHES * pitch
        beside, _ = nearest(numpy.array(open_modules).reshape(-1, 2), centres(block, targets))
        count = int((beside <= radius).sum())
        report.figure("spare_modules_beside_targets", count)
        report.check("spare dense share", count >= dense,
                     f"{count} modules within {radius:.1f} um of the {len(targets)} target cells, "
                     f"{'at least' if count >= dense else 'under'} the {dense} planned")

    # ties and the used list
    problems = []
    widest = 0
    for module in spares.modules:
        for tie in spares.ties.get(module, {}).values():
            nets = [iterm.getNet() for iterm in tie.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            for net in nets:
                fanout = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
                widest = max(widest, fanout)
                if fanout > SPARE_TIE_FANOUT:
                    problems.append(f"tie net {net.getName()} has {fanout} pins, over {SPARE_TIE_FANOUT}")
    names = {inst.getName() for inst in spares.all_cells}
    for name in sorted(used_list - names):
        problems.append(f"the used list names {name}, which is no spare cell")
    for inst in spares.all_cells:
        module = int(SPARE_CELL.match(inst.getName()).group(1))
        connection = spares.connection(inst)
        if connection:
            if inst.getName() not in used_list:
                problems.append(f"{connection}, and {inst.getName()} is not in the used list")
            continue
        if inst.getName() in used_list:
            problems.append(f"{inst.getName()} is in the used list but still tied and open")
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.getNet() is None:
                problems.append(f"{pin} is open")
            elif spares.tie_module(iterm.getNet()) != module:
                problems.append(f"{pin} is tied by module {spares.tie_module(iterm.getNet())}, not its own")
    report.figure("spare_tie_widest_fanout", widest)
    if problems:
        more = f" and {len(problems) - 6} more" if len(problems) > 6 else ""
        report.check("spare ties", False, "; ".join(problems[:6]) + more)
    else:
        listed = f"{len(used)} used, all listed" if used else "none used"
        report.check("spare ties", True, f"{left} unused cells tied in their own modules, outputs open, tie fanout at "
                     f"most {widest}; {listed}")


def check_fill(report, block, stage):
    fill = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
    if not fill:
        if STAGES.index(stage) >= STAGES.index("route"):
            report.check("decap fill", False, f"no filler or decap cells at the routed {stage} stage")
        else:
            report.not_applicable("decap fill", f"not applicable at the {stage} stage, which comes before the fill")
        return
    decap_widths = [master.getWidth() for library in block.getDataBase().getLibs() for master in library.getMasters()
                    if master.getName().startswith("DECAP")]
    if not decap_widths:
        report.check("decap fill", False, "the libraries hold no decap cell")
        return
    smallest = min(decap_widths)
    scale = block.getDbUnitsPerMicron()

    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / scale / scale

    decaps = [inst for inst in fill if inst.getMaster().getName().startswith("DECAP")]
    fillers = [inst for inst in fill if inst.getMaster().getName().startswith("FILLER")]
    decap_area, filler_area = area(decaps), area(fillers)
    share = 100 * decap_area / (decap_area + filler_area)

    # runs of abutting fillers along each row: fillers that the ECO or the
    # timing fix put in place of removed fill may make up a run wide enough
    # for a decap, a run of the route stage's own fillers may not
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        name = inst.getMaster().getName()
        kind = ("replaced" if inst.getName().startswith(REPLACED_FILL) else "filler") if name.startswith("FILLER") \
            else "cell"
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), kind))
    wide_runs = []
    replaced_runs = 0
    for y, cells in rows.items():
        cells.sort()
        runs = []
        current = []
        for x_min, x_max, kind in cells:
            if current and (kind == "cell" or x_min != current[-1][1]):
                runs.append(current)
                current = []
            if kind != "cell":
                current.append((x_min, x_max, kind))
        if current:
            runs.append(current)
        for run in runs:
            if run[-1][1] - run[0][0] >= smallest and any(kind == "replaced" for _, _, kind in run):
                replaced_runs += 1
            plain_start = plain_end = None
            for x_min, x_max, kind in run + [(None, None, "replaced")]:
                if kind == "filler":
                    plain_start = x_min if plain_start is None else plain_start
                    plain_end = x_max
                    continue
                if plain_start is not None and plain_end - plain_start >= smallest:
                    wide_runs.append((plain_start, y))
                plain_start = None
    report.figure("decap_area_um2", round(decap_area, 2))
    report.figure("filler_area_um2", round(filler_area, 2))
    report.figure("decap_share_of_fill_pct", round(share, 2))
    report.figure("filler_runs_for_a_decap", len(wide_runs))
    report.figure("replaced_fill_runs", replaced_runs)
    problems = []
    if not decaps:
        problems.append("no decap cells")
    if wide_runs:
        x, y = wide_runs[0]
        problems.append(f"{len(wide_runs)} run{'s' if len(wide_runs) != 1 else ''} of fillers wide enough for a {smallest / scale:.3f} um decap, "
                        f"the first at ({x / scale:.3f}, {y / scale:.3f})")
    summary = (f"decaps {decap_area:.1f} um2, {share:.1f}% of the {decap_area + filler_area:.1f} um2 of fill; "
               f"{replaced_runs} run{'s' if replaced_runs != 1 else ''} of replaced fill")
    report.check("decap fill", not problems, "; ".join(problems + [summary]))


def check_top_outline(report, block):
    die = microns(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    problems = []
    if abs(width / height - 2.0) > 0.02:
        problems.append(f"outline {width:.1f} x {height:.1f} um is not 2:1")
    boxes = [(inst.getMaster().getName(), microns(block, inst.getBBox()))
             for inst in block.getInsts() if inst.getMaster().getName() in ("vqd_lane", "vqd_codebook")]
    if len(boxes) != 5:
        problems.append(f"{len(boxes)} partitions placed, not 5")
    # a channel is the gap from a partition to its nearest neighbour east or north
    widest = 0.0
    for name, box in boxes:
        east = [(second[0] - box[2], other) for other, second in boxes
                if min(box[3], second[3]) > max(box[1], second[1]) and second[0] >= box[2]]
        north = [(second[1] - box[3], other) for other, second in boxes
                 if min(box[2], second[2]) > max(box[0], second[0]) and second[1] >= box[3]]
        nearest = [min(side) for side in (east, north) if side]
        for gap, other in nearest:
            widest = max(widest, gap)
            if gap > TOP_CHANNEL:
                problems.append(f"{gap:.2f} um between {name} and {other}")
    report.figure("widest_channel_um", round(widest, 2))
    report.check("top outline", not problems, "; ".join(problems[:6]) or f"{width:.1f} x {height:.1f} um, channels at most {widest:.2f} um")


def run_checks(level, floorplan, placed, stage, spare_base=None, used_list=frozenset(), utilization=None):
    report = Report()
    check_utilization(report, level, floorplan, placed, utilization)
    check_slvt(report, placed)
    check_macros(report, placed)
    check_pins(report, level, placed)
    check_layers(report, level, placed)
    check_scan(report, placed)
    if level == "top":
        check_top_outline(report, placed)
    check_spares(report, placed, stage, spare_base, used_list)
    check_fill(report, placed, stage)
    return report


def read_used(path):
    if path is None:
        return frozenset()
    if not os.path.isfile(path):
        raise SystemExit(f"check: no used-spare list {path}")
    with open(path) as handle:
        return frozenset(line.strip() for line in handle if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--stage", required=True, choices=STAGES, help="flow stage that wrote the placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF with the synthesized netlist, rows cut")
    parser.add_argument("--placed", required=True, help="DEF after scan stitching or later")
    parser.add_argument("--spares-def", help="DEF of the spares stage, whose logic cells set the spare plan")
    parser.add_argument("--used", help="spare cells that a metal-only ECO connected, one name a line")
    parser.add_argument("--utilization", type=float,
                        help="starting utilization in percent where a revision's netlist sets its own")
    parser.add_argument("--json")
    options = parser.parse_args()

    used_list = read_used(options.used)
    floorplan = load(options.floorplan)
    placed = load(options.placed)
    spare_base = None
    if options.spares_def and STAGES.index(options.stage) > STAGES.index("spares"):
        spare_base = load(options.spares_def)
    report = run_checks(options.level, floorplan, placed, options.stage, spare_base, used_list, options.utilization)

    tags = {True: "pass", False: "FAIL", None: "n/a "}
    for name, passed, detail in report.rows:
        print(f"{tags[passed]}  {name:20s} {detail}")
    if options.json:
        with open(options.json, "w") as handle:
            json.dump({"level": options.level, "stage": options.stage,
                       "figures": {key: float(value) for key, value in report.figures.items()},
                       "checks": [{"name": name, "passed": passed, "detail": detail}
                                  for name, passed, detail in report.rows]}, handle, indent=2)
    failed = report.failed()
    skipped = sum(1 for row in report.rows if row[1] is None)
    print(f"{len(report.rows) - len(failed) - skipped} passed, {len(failed)} failed, {skipped} not applicable")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
