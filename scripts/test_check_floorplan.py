import argparse
import os
import sys

import numpy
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


class NotApplicable(Exception):
    pass


# settings of the check for the case at hand, reset before each case
run = {}
# logic cells of the spares stage, which set the plan past that stage
plan = {}


def spares_of(block):
    spares = check.Spares(block)
    if not spares.modules:
        raise NotApplicable("the base has no spares")
    return spares


def remove_module(block, spares, module):
    ties = spares.ties.get(module, {}).values()
    nets = [iterm.getNet() for tie in ties for iterm in tie.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    for inst in list(spares.cells.get(module, {}).values()) + list(ties):
        odb.dbInst_destroy(inst)
    for net in nets:
        if net.getITermCount() == 0:
            odb.dbNet_destroy(net)


def spares_removed(block):
    """Every spare module and tie net taken out, checked as the spares stage or later."""
    for module in check.Spares(block).modules:
        remove_module(block, check.Spares(block), module)
    if check.STAGES.index(run["stage"]) < check.STAGES.index("spares"):
        run["stage"] = "spares"
    return "spares"


def flow_share_wrong(block):
    spares_of(block)
    os.environ["SPARE_SHARE"] = "1.0"
    return "spares"


def spare_input_untied(block):
    spares = spares_of(block)
    inst = spares.all_cells[1]
    next(iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()).disconnect()
    return "spare ties"


def tie_net_17_pins(block):
    """One more spare input moved onto the first tie net of its module, which holds 16."""
    spares = spares_of(block)
    module = spares.modules[0]
    tie = spares.ties[module][0]
    net = next(iterm.getNet() for iterm in tie.getITerms() if iterm.isOutputSignal())
    while sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) <= check.SPARE_TIE_FANOUT:
        iterm = next(iterm for inst in spares.cells[module].values() for iterm in inst.getITerms()
                     if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getName() != net.getName())
        iterm.disconnect()
        iterm.connect(net)
    return "spare ties"


def spare_driving_logic(block, tied):
    """A spare buffer's output driving a logic inverter, its input tied or on the inverter's old net."""
    spares = spares_of(block)
    spare = next(inst for inst in spares.all_cells if inst.getMaster().getName().startswith("BUF"))
    logic = next(inst for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("INVx") and not check.is_spare(inst)
                 and inst.findITerm("A").getNet() is not None)
    source = logic.findITerm("A").getNet()
    net = odb.dbNet_create(block, "eco_spare_out")
    if not tied:
        spare.findITerm("A").disconnect()
        spare.findITerm("A").connect(source)
    spare.findITerm("Y").connect(net)
    logic.findITerm("A").disconnect()
    logic.findITerm("A").connect(net)
    return spare.getName()


def spare_output_connected(block):
    spare_driving_logic(block, tied=True)
    return "spare ties"


def listed_spare_used(block):
    """A spare buffer put in front of a logic inverter and named in the used list, as a metal-only change does."""
    run["used"] = frozenset([spare_driving_logic(block, tied=False)])
    return "spare ties"


def spread_geometry(block, spares):
    settings, problem = check.flow_settings()
    if problem:
        raise NotApplicable(problem)
    planned = check.spare_plan(settings, plan["logic"] if "logic" in plan else len(check.logic_cells(block)))
    return check.spare_grid(block, settings, planned)


def dense_module_missing(block):
    """The modules nearest the target cells taken out until one fewer than planned stands beside them."""
    spares = spares_of(block)
    targets, dense, pitch = spread_geometry(block, spares)
    if not targets:
        raise NotApplicable("the level names no target cells")
    distance, _ = check.nearest(numpy.array(spares.places(block)), check.centres(block, targets))
    beside = [spares.modules[index] for index in numpy.argsort(distance)
              if distance[index] <= check.DENSE_PITCHES * pitch]
    for module in beside[:max(len(beside) - dense + 1, 0)]:
        remove_module(block, spares, module)
    return "spare dense share"


def grid_module_missing(block):
    """The module nearest to the most logic cells taken out."""
    spares = spares_of(block)
    _, index = check.nearest(check.centres(block, check.logic_cells(block)), spares.places(block))
    remove_module(block, spares, spares.modules[int(numpy.bincount(index).argmax())])
    return "spare spread"


def replace_decaps(block, count=None, prefix=""):
    """Decaps swapped for fillers of the same width, all of them or the first few."""
    decaps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DECAP")]
    if not decaps:
        raise NotApplicable("the base has no decaps")
    database = block.getDataBase()
    for inst in decaps[:count]:
        tag = inst.getMaster().getName().rsplit("_ASAP7_75t_", 1)[1]
        wide, narrow = database.findMaster(f"FILLER_ASAP7_75t_{tag}"), database.findMaster(f"FILLERxp5_ASAP7_75t_{tag}")
        x, y = inst.getLocation()
        end = x + inst.getMaster().getWidth()
        orient, name = inst.getOrient(), inst.getName()
        odb.dbInst_destroy(inst)
        index = 0
        while x < end:
            master = wide if end - x >= wide.getWidth() else narrow
            filler = odb.dbInst_create(block, master, f"{prefix}{name}_filler{index}")
            filler.setOrient(orient)
            filler.setLocation(x, y)
            filler.setPlacementStatus("PLACED")
            x += master.getWidth()
            index += 1
    return "decap fill"


def decaps_replaced(block):
    return replace_decaps(block)


def decap_gap_filled(block):
    """One decap's sites closed by fillers of the route stage's own naming."""
    return replace_decaps(block, count=1)


def eco_fill_replaced(block):
    """The same sites closed by fillers that an ECO put in place of removed fill, which the check must accept."""
    return replace_decaps(block, count=1, prefix="ECO_FILLER_")


MUTATIONS = [turn_macro, row_in_halo, pin_on_wrong_side, chain_on_first_stage, chain_too_long, mixed_clocks,
             too_much_slvt, routed_too_high, wire_too_high, spares_removed, flow_share_wrong, spare_input_untied,
             tie_net_17_pins, spare_output_connected, dense_module_missing, grid_module_missing, decaps_replaced,
             decap_gap_filled]
# the top has no starting utilization to crowd, and the partitions no outline of their own
LEVEL_MUTATIONS = {"lane": [crowded_start], "codebook": [crowded_start], "top": [wide_channel]}
# changes that the check must accept
ACCEPTED = [listed_spare_used, eco_fill_replaced]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=check.STAGES)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--spares-def")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    environment = dict(os.environ)
    os.environ["CHECK_LEVEL"] = options.level
    later = options.spares_def and check.STAGES.index(options.stage) > check.STAGES.index("spares")

    def checked(floorplan, placed):
        base = check.load(options.spares_def) if later else None
        return check.run_checks(options.level, floorplan, placed, run["stage"], base, run["used"])

    if later:
        plan["logic"] = len(check.logic_cells(check.load(options.spares_def)))
    passed = failed = skipped = 0
    run.update(stage=options.stage, used=frozenset())
    report = checked(check.load(options.floorplan), check.load(options.placed))
    if report.failed():
        print(f"FAIL  the good input fails: {[row[0] for row in report.failed()]}")
        failed += 1
    else:
        print("pass  the good input passes every check")
        passed += 1

    for mutation in MUTATIONS + LEVEL_MUTATIONS[options.level] + ACCEPTED:
        os.environ.clear()
        os.environ.update(environment, CHECK_LEVEL=options.level)
        run.update(stage=options.stage, used=frozenset())
        floorplan = check.load(options.floorplan)
        placed = check.load(options.placed)
        target = placed if mutation is not crowded_start else floorplan
        try:
            expected = mutation(target)
        except NotApplicable as reason:
            print(f"n/a   {mutation.__name__}: {reason}")
            skipped += 1
            continue
        path = os.path.join(options.out, f"{mutation.__name__}.def")
        odb.write_def(target, path)
        report = checked(floorplan, placed)
        rows = {name: (ok, text) for name, ok, text in report.rows}
        caught = [name for name, ok, _ in report.failed()]
        accepted = mutation in ACCEPTED
        if expected not in rows:
            print(f"FAIL  {mutation.__name__}: the check has no {expected} item")
            failed += 1
        elif accepted and rows[expected][0] is True:
            print(f"pass  {mutation.__name__}: {expected} passes ({rows[expected][1][:100]})")
            passed += 1
        elif not accepted and rows[expected][0] is False:
            print(f"pass  {mutation.__name__}: {expected} fails ({rows[expected][1][:100]})")
            passed += 1
        else:
            wanted = "pass" if accepted else "fail"
            print(f"FAIL  {mutation.__name__}: {expected} should {wanted}, it read {rows[expected][1][:100]}; "
                  f"failed were {caught}")
            failed += 1
    print(f"{passed} passed, {failed} failed, {skipped} not applicable")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
