import argparse
import os
import sys

import odb

import check_floorplan as check


def chain_heads(block):
    """Scan flip-flops at the head of each chain, and the last one, by chain index."""
    chains = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in[") or bterm.getNet() is None:
            continue
        index = int(name[len("scan_in["):-1])
        members = []
        net = bterm.getNet()
        while True:
            following, ports = check.follow(net)
            if len(following) != 1:
                break
            members.append(following[0])
            net = following[0].findITerm("QN").getNet()
        chains[index] = members
    return chains


def turn_macro(block):
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90")
    return "macros"


def row_in_halo(block):
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    row = next(iter(block.getRows()))
    box = macro.getBBox()
    odb.dbRow_create(block, "row_in_halo", row.getSite(), box.xMax() + 54, box.yMin() + 2700,
                     "R0", "HORIZONTAL", 10, row.getSpacing())
    return "macros"


def pin_on_wrong_side(block):
    die = block.getDieArea()
    bterm = next(term for term in block.getBTerms() if term.getSigType() == "SIGNAL")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    height = box.yMax() - box.yMin()
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, die.xMin() + 20000, die.yMax() - height, die.xMin() + 20084, die.yMax())
    return "pin sides"


def chain_on_first_stage(block):
    last = chain_heads(block)[0][-1]
    last.rename(f"u_check_sync.stage1_{last.getName()}")
    return "scan chains"


def chain_too_long(block):
    chains = chain_heads(block)
    for index in (1, 2):
        tail = chains[index - 1][-1]
        head = chains[index][0]
        output = block.findBTerm(f"scan_out[{index - 1}]")
        output.disconnect()
        head.findITerm("SI").disconnect()
        head.findITerm("SI").connect(tail.findITerm("QN").getNet())
    return "scan chains"


def mixed_clocks(block):
    flop = chain_heads(block)[0][1]
    clock = flop.findITerm("CLK")
    clock.disconnect()
    clock.connect(block.findNet("scan_en"))
    return "scan chains"


def too_much_slvt(block):
    database = block.getDataBase()
    if database.findMaster("INVx1_ASAP7_75t_SL") is None:
        kit = os.path.dirname(os.environ["TECH_LEF"])
        odb.read_lef(database, os.path.join(kit, "asap7sc7p5t_28_SL_1x_220121a.lef"))
    cells = list(check.std_cells(block))
    for inst in cells[:len(cells) // 3]:
        name = inst.getMaster().getName()
        for tag in ("_R", "_L"):
            if name.endswith(tag):
                twin = database.findMaster(name[:-len(tag)] + "_SL")
                if twin is not None:
                    inst.swapMaster(twin)
    return "SLVT share"


def routed_too_high(block):
    level = os.environ["CHECK_LEVEL"]
    above = check.LAYERS[check.LAYERS.index(check.TARGETS[level]["top_layer"]) + 1]
    os.environ["MAX_ROUTING_LAYER"] = above
    return "routing layers"


def wire_too_high(block):
    """A signal net with a 2 um wire one layer above the level's top layer."""
    level = os.environ["CHECK_LEVEL"]
    above = check.LAYERS[check.LAYERS.index(check.TARGETS[level]["top_layer"]) + 1]
    layer = block.getDataBase().getTech().findLayer(above)
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITermCount() > 1)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    box = block.getCoreArea()
    x, y = box.xMin() + 10000, box.yMin() + 10000
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2000, y)
    encoder.end()
    return "routing layers"


def wide_channel(block):
    """The codebook moved 4 um east, which opens its channel to the lanes past 12 um."""
    inst = block.findInst("u_codebook")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 4000, y)
    return "top outline"


def crowded_start(block):
    database = block.getDataBase()
    for inst in list(check.std_cells(block)):
        name = inst.getMaster().getName()
        if name.startswith("DFFHQNx1"):
            inst.swapMaster(database.findMaster(name.replace("DFFHQNx1", "DFFHQNx3")))
    return "start utilization"


MUTATIONS = [turn_macro, row_in_halo, pin_on_wrong_side, chain_on_first_stage, chain_too_long, mixed_clocks,
             too_much_slvt, routed_too_high, wire_too_high]
# the top has no starting utilization to crowd, and the partitions no outline of their own
LEVEL_MUTATIONS = {"lane": [crowded_start], "codebook": [crowded_start], "top": [wide_channel]}


def run_checks(level, floorplan, placed):
    report = check.Report()
    check.check_utilization(report, level, floorplan, placed)
    check.check_slvt(report, placed)
    check.check_macros(report, placed)
    check.check_pins(report, level, placed)
    check.check_layers(report, level, placed)
    check.check_scan(report, placed)
    if level == "top":
        check.check_top_outline(report, placed)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    setting = os.environ["MAX_ROUTING_LAYER"]
    os.environ["CHECK_LEVEL"] = options.level

    passed = failed = 0
    report = run_checks(options.level, check.load(options.floorplan), check.load(options.placed))
    if report.failed():
        print(f"FAIL  the good input fails: {report.failed()}")
        failed += 1
    else:
        print("pass  the good input passes every check")
        passed += 1

    for mutation in MUTATIONS + LEVEL_MUTATIONS[options.level]:
        os.environ["MAX_ROUTING_LAYER"] = setting
        floorplan = check.load(options.floorplan)
        placed = check.load(options.placed)
        target = placed if mutation is not crowded_start else floorplan
        expected = mutation(target)
        path = os.path.join(options.out, f"{mutation.__name__}.def")
        odb.write_def(target, path)
        report = run_checks(options.level, floorplan, placed)
        caught = [name for name, ok, _ in report.failed()]
        if expected in caught:
            detail = next(text for name, ok, text in report.rows if name == expected)
            print(f"pass  {mutation.__name__}: {expected} fails ({detail[:100]})")
            passed += 1
        else:
            print(f"FAIL  {mutation.__name__}: {expected} should fail, failed were {caught}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
