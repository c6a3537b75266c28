import argparse
import re
import subprocess
import sys

# spare cells marked on a level's picture, which the flow draws at a known
# resolution with the die centred
CELL = re.compile(r"^\s*-\s+(spare_\d+_\w+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
ANY_CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="the flow's picture of the same DEF")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    parser.add_argument("--used", help="spare cells that a metal-only change connected, one a line")
    parser.add_argument("--mark", help="marks the cells whose names match this pattern in red, in place of the spares")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("out")
    options = parser.parse_args()

    text = open(options.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if options.mark:
        cells = [(name, int(x), int(y)) for name, _, x, y in ANY_CELL.findall(text) if re.search(options.mark, name)]
        if not cells:
            sys.exit(f"FAIL {options.def_path} has no cell named like {options.mark}")
        used = {name for name, _, _ in cells}
    else:
        cells = [(name, int(x), int(y)) for name, _, x, y in CELL.findall(text) if "_tie" not in name]
        if not cells:
            sys.exit(f"FAIL {options.def_path} has no spare cells")
        used = set(open(options.used).read().split()) if options.used else set()

    size = subprocess.run(["identify", "-format", "%w %h", options.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    die_width = (die[2] - die[0]) / units / options.resolution
    die_height = (die[3] - die[1]) / units / options.resolution
    left = (width - die_width) / 2
    bottom = (height + die_height) / 2

    draws = []
    for name, x, y in cells:
        column = left + (x - die[0]) / units / options.resolution
        row = bottom - (y - die[1]) / units / options.resolution
        colour = "red" if name in used else "yellow"
        draws += ["-fill", colour, "-stroke", colour, "-draw", f"circle {column:.0f},{row:.0f} {column + 5:.0f},{row:.0f}"]
    subprocess.run(["convert", options.picture, *draws, "-resize", f"{options.width}x", options.out], check=True)
    print(f"{len(cells)} cells marked" if options.mark else f"{len(cells)} spare cells marked, {len(used & {name for name, _, _ in cells})} of them used")


if __name__ == "__main__":
    main()
