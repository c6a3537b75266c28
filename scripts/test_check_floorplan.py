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
    last.rename(f"u_sync_stage1_{last.getName()}")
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
    os.environ["MAX_ROUTING_LAYER"] = "M7"
    return "routing layers"


def crowded_start(block):
    database = block.getDataBase()
    for inst in list(check.std_cells(block)):
        name = inst.getMaster().getName()
        if name.startswith("DFFHQNx1"):
            inst.swapMaster(database.findMaster(name.replace("DFFHQNx1", "DFFHQNx3")))
    return "start utilization"


MUTATIONS = [turn_macro, row_in_halo, pin_on_wrong_side, chain_on_first_stage, chain_too_long, mixed_clocks,
             too_much_slvt, routed_too_high, crowded_start]


def run_checks(level, floorplan, placed):
    report = check.Report()
    check.check_utilization(report, level, floorplan, placed)
    check.check_slvt(report, placed)
    check.check_macros(report, placed)
    check.check_pins(report, level, placed)
    check.check_layers(report, level, placed)
    check.check_scan(report, placed)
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

    passed = failed = 0
    report = run_checks(options.level, check.load(options.floorplan), check.load(options.placed))
    if report.failed():
        print(f"FAIL  the good input fails: {report.failed()}")
        failed += 1
    else:
        print("pass  the good input passes every check")
        passed += 1

    for mutation in MUTATIONS:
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
