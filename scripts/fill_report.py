import argparse
import csv
import gzip
import io
import os
import re
import sys
from collections import Counter
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = [PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{variant}_1x_220121a.lef" for variant in ("R", "L", "SL")]
LEAKAGE = Path(__file__).resolve().parent.parent / "runs" / "decap_leakage.csv"
CORNERS = ["TT", "SS"]

DECAP = re.compile(r"^DECAP")
FILLER = re.compile(r"^FILLER")

HEADER = ["level", "decap cells", "decap area um2", "filler area um2", "decap share of fill"] + [f"leakage {corner} nW" for corner in CORNERS]


def fail(message):
    sys.exit(f"fill_report: {message}")


READ_ERRORS = (OSError, UnicodeDecodeError, EOFError)


def open_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        return opener(path, "rt")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror or error}")


def read_text(path):
    try:
        with open_text(path) as handle:
            return handle.read()
    except READ_ERRORS as error:
        fail(f"cannot read {path}: {error}")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = read_text(lef)
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([.\d]+)\s+BY\s+([.\d]+)\s*;", text, re.MULTILINE | re.DOTALL):
            sizes[name] = float(width) * float(height)
    if not sizes:
        fail(f"no cell sizes in {', '.join(map(str, lefs))}")
    return sizes


def read_leakage(path):
    leakage = {}
    with io.StringIO(read_text(path)) as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"cell", "corner", "leakage_nw"} <= set(reader.fieldnames):
            fail(f"{path} has no cell, corner and leakage_nw columns")
        for row in reader:
            try:
                leakage[row["cell"], row["corner"]] = float(row["leakage_nw"])
            except (TypeError, ValueError):
                fail(f"{path} has a leakage of {row['leakage_nw']} for {row['cell']} at {row['corner']}")
    if not leakage:
        fail(f"{path} has no rows")
    return leakage


# masters of the COMPONENTS section; a component may span several lines, and
# a DEF cut short while it is written has no END DESIGN
def read_masters(path):
    masters = Counter()
    declared = None
    inside = False
    ended = False
    statement = []
    try:
        with open_text(path) as handle:
            for line in handle:
                if not inside:
                    if declared is None:
                        match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                        if match:
                            declared = int(match.group(1))
                            inside = True
                    elif re.match(r"^\s*END\s+DESIGN\b", line):
                        ended = True
                    continue
                if re.match(r"^\s*END\s+COMPONENTS\b", line):
                    if statement:
                        fail(f"{path} ends its COMPONENTS inside a component")
                    inside = False
                    continue
                statement.extend(line.split())
                if statement and statement[-1] == ";":
                    if statement[0] != "-" or len(statement) < 3:
                        fail(f"{path} has a component that does not read: {' '.join(statement)}")
                    masters[statement[2]] += 1
                    statement = []
    except READ_ERRORS as error:
        fail(f"cannot read {path}: {error}")
    if declared is None:
        fail(f"{path} has no COMPONENTS")
    if inside:
        fail(f"{path} has no END COMPONENTS")
    if not ended:
        fail(f"{path} has no END DESIGN")
    if sum(masters.values()) != declared:
        fail(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return masters


def level_name(path):
    return path.parent.name if path.name.startswith("final.def") else path.name.split(".")[0]


def report(path, sizes, leakage):
    masters = read_masters(path)
    fill = {master: count for master, count in masters.items() if DECAP.match(master) or FILLER.match(master)}
    unsized = sorted(master for master in fill if master not in sizes)
    if unsized:
        fail(f"{path} has fill masters with no LEF size: {', '.join(unsized)}")
    decaps = {master: count for master, count in fill.items() if DECAP.match(master)}
    unmeasured = sorted(f"{master} at {corner}" for master in decaps for corner in CORNERS if (master, corner) not in leakage)
    if unmeasured:
        fail(f"{path} has decap masters with no leakage in the CSV: {', '.join(unmeasured)}")

    decap_area = sum(count * sizes[master] for master, count in decaps.items())
    filler_area = sum(count * sizes[master] for master, count in fill.items() if FILLER.match(master))
    share = decap_area / (decap_area + filler_area) if decap_area + filler_area else 0.0
    row = [level_name(path), str(sum(decaps.values())), f"{decap_area:.1f}", f"{filler_area:.1f}", f"{100 * share:.1f}%"]
    row += [f"{sum(count * leakage[master, corner] for master, count in decaps.items()):.2f}" for corner in CORNERS]
    return row, decaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", type=Path)
    parser.add_argument("--leakage", type=Path, default=LEAKAGE)
    parser.add_argument("--lefs", nargs="+", type=Path, default=LEFS)
    parser.add_argument("--masters", action="store_true")
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    leakage = read_leakage(args.leakage)
    rows = []
    for path in args.defs:
        row, decaps = report(path, sizes, leakage)
        rows.append(row)
        if args.masters:
            for master, count in sorted(decaps.items()):
                print(f"{row[0]} {master} {count}")

    widths = [max(len(line[column]) for line in [HEADER] + rows) for column in range(len(HEADER))]
    for line in [HEADER] + rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width) for column, (cell, width) in enumerate(zip(line, widths))))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(HEADER)
            writer.writerows(rows)


if __name__ == "__main__":
    main()
