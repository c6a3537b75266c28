"""The two layout comparisons of the ECO revisions, base_masks.py (GDS
layers below M2) and frozen_layout.py (die, rows, pins, cell places), and the
gap measurement metal_gaps.py, each on a small layout written here and on bad
copies of it, where it must fail with the line that names the fault. A good
copy must pass, so that a check that fails on everything fails this test too.

    layout_checks_self_test.py --work DIR
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPTS = Path(__file__).resolve().parent

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 540 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 810 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 5000 ) N ;
END PINS
END DESIGN
"""

# name: (changes to the text as pattern and replacement pairs, options, pattern that the run must print, whether it must pass)
DEF_CASES = {
    "same": (None, ["--fill", "same", "--max-added", "0", "--max-moved", "0"], r"^pass: 0 of", True),
    "cell_moved": ((r"u_nand NAND2xp5_ASAP7_75t_R \+ PLACED \( 1080 540 \)",
                    "u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1134 540 )"),
                   ["--max-moved", "0"], r"^FAIL  logic cells moved: 1 \(at most 0\)", False),
    "cell_resized": (("NAND2xp5_ASAP7", "NAND2xp67_ASAP7"), ["--max-resized", "0"],
                     r"^FAIL  logic cells resized: 1", False),
    "tap_moved": ((r"FIXED \( 540 540 \)", "FIXED ( 594 540 )"), ["--max-moved", "0"],
                  r"^FAIL  logic cells moved: 1", False),
    "decap_removed": ((r"    - FILLER_0_1 [^\n]*\n", "", r"COMPONENTS 5 ;", "COMPONENTS 4 ;"), ["--fill", "same"],
                      r"^FAIL  fill and decap cells: 1 ", False),
    "decap_removed_free": ((r"    - FILLER_0_1 [^\n]*\n", "", r"COMPONENTS 5 ;", "COMPONENTS 4 ;"), ["--fill", "free"],
                           r"^pass: 0 of", True),
    "cell_added": ((r"    - u_flop ", "    - u_new BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;\n    - u_flop ",
                    r"COMPONENTS 5 ;", "COMPONENTS 6 ;"),
                   ["--max-added", "0"], r"^FAIL  logic cells added: 1 \(at most 0\)", False),
    "pin_moved": ((r"PLACED \( 20000 5000 \)", "PLACED ( 20000 5400 )"), [],
                  r"^FAIL  pins: 2, 0 removed, 0 added, 1 with other shapes", False),
    "die_changed": ((r"\( 20000 10000 \)", "( 20000 10270 )"), [], r"^FAIL  die:", False),
    "row_changed": ((r"DO 300 BY 1", "DO 299 BY 1"), [], r"^FAIL  rows:", False),
    "kept_same": ((r"u_nand NAND2xp5_ASAP7_75t_R \+ PLACED \( 1080 540 \)",
                   "u_other NAND2xp5_ASAP7_75t_R + PLACED ( 1134 540 )"),
                  ["--fill", "free", "--kept", "u_flop", "TAP_*"], r"^pass: 0 of", True),
    "kept_moved": ((r"u_flop SDFHx1_ASAP7_75t_R \+ PLACED \( 2160 540 \) N",
                    "u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) FN"),
                   ["--kept", "u_flop"], r"^FAIL  kept cells u_flop: 1, 1 missing", False),
    "kept_none": (None, ["--kept", "u_sram*"], r"^FAIL  kept cells u_sram\*: 0,", False),
    "count_wrong": ((r"COMPONENTS 5 ;", "COMPONENTS 6 ;"), [], r"^FAIL .*header gives 6 statements, 5 read", False),
    "unread_line": ((r"    - FILLER_1_1 ", "    junk\n    - FILLER_1_1 "), [], r"^FAIL .*unread line", False),
}

# GDS layers: 19 (M1) is a base layer, 20 (M2) may change
GDS_CASES = {
    "same": (None, r"^pass  19/0", True),
    "m1_shape_added": ((19, db.Box(3000, 3000, 3100, 3500)), r"^FAIL  19/0: 1 pieces differ", False),
    "m2_shape_added": ((20, db.Box(3000, 3000, 3100, 3500)), r"^1 of 1 base layers unchanged", True),
    "layer_added": ((2, db.Box(0, 0, 100, 100)), r"^FAIL the layer sets differ", False),
}

# M3 shapes in nm, added to a clean layout of two partitions' copies of one
# cell (wires at 36 nm pitch) and a top wire 18 nm beside them; name: (boxes,
# pattern that the run must print, exit status)
GAP_CASES = {
    "clean": ((), r"^pass  M3: no gap below 18 nm", 0),
    "long_edges": (((2000, 0, 2018, 1000), (2035, 0, 2053, 1000)),
                   r"^FAIL  M3: 1 gaps below 18 nm .* narrowest 17\.0 nm", 1),
    "line_end": (((3000, 0, 3018, 1000), (2982, 1017, 3000, 1047)),
                 r"^FAIL  M3: 1 gaps below 18 nm .* narrowest 17\.0 nm", 1),
    "stub_beside": (((4000, 0, 4018, 1000), (4035, 400, 4053, 430)),
                    r"^FAIL  M3: 1 gaps below 18 nm .* narrowest 17\.0 nm", 1),
    "corner": (((5000, 0, 5018, 1000), (5029, 1011, 5047, 2000)),
               r"^FAIL  M3: \d+ gaps below 18 nm .* narrowest 15\.6 nm", 1),
    "at_rule": (((6000, 0, 6018, 1000), (6036, 0, 6054, 1000)), r"^pass  M3: no gap below 18 nm", 0),
    "top_to_partition": (((143, 0, 161, 1700),), r"^FAIL  M3: 2 gaps below 18 nm .* narrowest 17\.0 nm", 1),
    "no_layer": (None, r"^ERROR .* no shape on M3", 2),
}

# M4 shapes in nm on east-west tracks 24 nm wide at a 48 nm pitch, beside a
# clean pair of wires 40 nm apart end to end; name: (boxes, pattern, exit)
ALONG_CASES = {
    "m4_clean": ((), r"^pass  M4: no gap below 40 nm along the track", 0),
    "m4_line_end": (((2000, 0, 2500, 24), (2538, 0, 3000, 24)),
                    r"^FAIL  M4: 1 gaps below 40 nm along the track .* narrowest 38\.0 nm", 1),
    # a via's landing off the track grid, overlapping the wire's span by 12 nm
    "m4_landing": (((2000, 0, 2500, 24), (2454, 36, 2500, 60), (2538, 48, 3000, 72)),
                   r"^FAIL  M4: 1 gaps below 40 nm along the track .* narrowest 38\.0 nm", 1),
    "m4_at_rule": (((2000, 0, 2500, 24), (2540, 0, 3000, 24)), r"^pass  M4: no gap below 40 nm", 0),
    # ends on tracks side by side, whose spans don't overlap: not this rule
    "m4_next_track": (((2000, 0, 2500, 24), (2520, 48, 3000, 72)), r"^pass  M4: no gap below 40 nm", 0),
    # long wires side by side 24 nm apart: a parallel run, not a line end
    "m4_parallel": (((2000, 0, 3000, 24), (2000, 48, 3000, 72)), r"^pass  M4: no gap below 40 nm", 0),
}


def write_along_gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    m4 = layout.layer(40, 0)
    top.shapes(m4).insert(db.Box(0, 0, 800, 24))
    top.shapes(m4).insert(db.Box(840, 0, 1600, 24))
    for box in boxes:
        top.shapes(m4).insert(db.Box(*box))
    layout.write(str(path))


def write_gap_gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    part = layout.create_cell("part")
    m3 = layout.layer(30, 0)
    for layer in (19, 20):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 1000, 72))
    if boxes is not None:
        for column in range(4):
            part.shapes(m3).insert(db.Box(column * 36, 0, column * 36 + 18, 800))
        # the top's wire 18 nm west of the partitions' copies
        top.shapes(m3).insert(db.Box(-36, 0, -18, 1000))
        for box in boxes:
            top.shapes(m3).insert(db.Box(*box))
    top.insert(db.CellInstArray(part.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(part.cell_index(), db.Trans(0, 900)))
    layout.write(str(path))


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def judge(name, status, output, pattern, must_pass):
    seen = re.search(pattern, output, re.M) is not None
    ok = seen and ((status == 0) == must_pass)
    want = "pass" if must_pass else "fail"
    print(f"{'pass' if ok else 'FAIL'}  {name}: must {want}, exit {status}, "
          f"{'printed' if seen else 'did not print'} /{pattern}/")
    if not ok:
        print("    " + output.strip().replace("\n", "\n    "))
    return ok


def write_gds(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    for layer, box in ((19, db.Box(0, 0, 1000, 72)), (20, db.Box(0, 500, 72, 2000))):
        top.shapes(layout.layer(layer, 0)).insert(box)
    if extra:
        layer, box = extra
        top.shapes(layout.layer(layer, 0)).insert(box)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    results = []
    start = work / "start.def"
    start.write_text(DEF)
    for name, (change, arguments, pattern, must_pass) in DEF_CASES.items():
        text = DEF
        for pattern_index in range(0, len(change or ()), 2):
            text, count = re.subn(change[pattern_index], change[pattern_index + 1], text, count=1)
            if count != 1:
                sys.exit(f"layout_checks_self_test: case {name} finds no {change[pattern_index]}")
        changed = work / f"{name}.def"
        changed.write_text(text)
        status, output = run([sys.executable, str(SCRIPTS / "frozen_layout.py"), "--start", str(start),
                              "--changed", str(changed), *arguments])
        results.append(judge(f"frozen_layout {name}", status, output, pattern, must_pass))

    start = work / "start.gds"
    write_gds(start, None)
    for name, (extra, pattern, must_pass) in GDS_CASES.items():
        changed = work / f"{name}.gds"
        write_gds(changed, extra)
        status, output = run([sys.executable, str(SCRIPTS / "base_masks.py"), "--start", str(start),
                              "--changed", str(changed), "--top", "small", "--kind", "partition"])
        results.append(judge(f"base_masks {name}", status, output, pattern, must_pass))

    for name, (boxes, pattern, status_wanted) in GAP_CASES.items():
        path = work / f"gaps_{name}.gds"
        write_gap_gds(path, boxes)
        status, output = run([sys.executable, str(SCRIPTS / "metal_gaps.py"), "--gds", str(path), "--top", "small",
                              "--layers", "M3"])
        seen = re.search(pattern, output, re.M) is not None
        ok = seen and status == status_wanted
        print(f"{'pass' if ok else 'FAIL'}  metal_gaps {name}: must exit {status_wanted}, exit {status}, "
              f"{'printed' if seen else 'did not print'} /{pattern}/")
        if not ok:
            print("    " + output.strip().replace("\n", "\n    "))
        results.append(ok)

    for name, (boxes, pattern, status_wanted) in ALONG_CASES.items():
        path = work / f"gaps_{name}.gds"
        write_along_gds(path, boxes)
        status, output = run([sys.executable, str(SCRIPTS / "metal_gaps.py"), "--gds", str(path), "--layers", "M4"])
        results.append(judge(f"metal_gaps {name}", status, output, pattern, status_wanted == 0))

    # a layer map without M4 can't name the layer, and the check refuses it
    no_m4 = work / "no_m4.lyt"
    no_m4.write_text("<layer-map>layer_map('M1 : 19/0';'M2 : 20/0';'M3 : 30/0')</layer-map>\n")
    status, output = run([sys.executable, str(SCRIPTS / "metal_gaps.py"), "--gds", str(work / "gaps_m4_line_end.gds"),
                          "--layers", "M4", "--tech", str(no_m4)])
    results.append(judge("metal_gaps layer map without M4", status, output, r"^ERROR .* maps no GDS layer for M4$",
                         False))

    # without --top the check finds the layout's one top cell, and refuses a
    # layout with two
    path = work / "gaps_long_edges.gds"
    status, output = run([sys.executable, str(SCRIPTS / "metal_gaps.py"), "--gds", str(path), "--layers", "M3"])
    results.append(judge("metal_gaps long_edges, top cell found", status, output,
                         r"^FAIL  M3: 1 gaps below 18 nm .*\n(.*\n)*metal gaps: 1 below .* of small$", False))
    layout = db.Layout()
    layout.read(str(path))
    layout.create_cell("stray").shapes(layout.layer(30, 0)).insert(db.Box(0, 0, 18, 100))
    two_tops = work / "gaps_two_tops.gds"
    layout.write(str(two_tops))
    status, output = run([sys.executable, str(SCRIPTS / "metal_gaps.py"), "--gds", str(two_tops), "--layers", "M3"])
    results.append(judge("metal_gaps two top cells", status, output, r"^ERROR .* has 2 top cells", False))

    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} cases as they must be")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
