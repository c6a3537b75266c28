import argparse
import re
import sys
from collections import Counter

PHYSICAL = {"tap": re.compile(r"^TAPCELL"), "fill": re.compile(r"^FILLER"), "decap": re.compile(r"^DECAP")}
MACRO = re.compile(r"^(fakeram|fakeregfile|vqd_)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")

# cells that the layout adds go by the name the repair or the tree builder
# gives them; everything else comes from synthesis
ADDED = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts|sram_clock)")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length|input\d|output\d|split|wire\d|buffer\d)")),
    ("resized or remapped", re.compile(r"^remap\d")),
    ("ECO", re.compile(r"^eco_")),
]


def components(path):
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    yield fields[1].replace("\\", ""), re.sub(r"_ASAP7_75t_[RLS]+$", "", fields[2])
    sys.exit(f"cell_counts: {path} has no COMPONENTS section")


def count(path):
    counts = Counter()
    for name, master in components(path):
        kind = next((kind for kind, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind:
            counts[kind] += 1
            continue
        if MACRO.match(master):
            counts["macros"] += 1
            continue
        counts["placed"] += 1
        if master.startswith("ICG"):
            counts["clock gates"] += 1
        elif SEQUENTIAL.match(master):
            counts["flip-flops"] += 1
        origin = next((label for label, pattern in ADDED if pattern.match(name)), "synthesis")
        counts[origin] += 1
        if origin == "synthesis" and BUFFER.match(master):
            counts["synthesis buffers"] += 1
    if not counts["placed"]:
        sys.exit(f"cell_counts: {path} has no standard cells")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "COPIES"), required=True)
    options = parser.parse_args()

    columns = ["placed", "synthesis", "repair buffers", "hold buffers", "clock tree", "resized or remapped", "ECO",
               "flip-flops", "clock gates", "macros", "tap", "fill", "decap"]
    total = Counter()
    print("level," + ",".join(columns) + ",copies")
    for name, path, copies in options.level:
        counts = count(path)
        for key in columns:
            total[key] += counts[key] * int(copies)
        print(name + "," + ",".join(str(counts[key]) for key in columns) + "," + copies)
    print("design," + ",".join(str(total[key]) for key in columns) + ",")


if __name__ == "__main__":
    main()
