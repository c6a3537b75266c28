import argparse
import re
import sys


def register_pattern(name):
    name = name.replace("\\", "")
    return re.sub(r"(\[\d+\])*\$_DFF_\w+$", "", name) + "*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--new-flops", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    removed, moved = [], []
    with open(options.changes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "removed":
                removed.append(fields[1].replace("\\", ""))
            elif fields[0] == "moved":
                moved.append(fields[1].replace("\\", ""))

    flops = []
    with open(options.new_flops) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][0] != "register":
        sys.exit(f"eco_frozen: {options.new_flops} has no header line")
    for row in rows[1:]:
        pattern = register_pattern(row[0])
        if pattern not in flops:
            flops.append(pattern)

    def names(items):
        return "".join(f'  "{item}",\n' for item in items)

    with open(options.out, "w") as handle:
        handle.write("# written by flow/eco_frozen.py from the ECO stage's list of changes\n")
        handle.write("[frozen]\n")
        handle.write(f'start = "{options.start}"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
        handle.write("except = [\n")
        handle.write("  # new flip-flops of the revised registers, on existing clock leaves\n")
        handle.write(names(flops))
        if removed:
            handle.write("  # cells of revision A that the change leaves dead, swept by the ECO\n")
            handle.write(names(removed))
        if moved:
            handle.write("  # cells that legalization of the new cells moved\n")
            handle.write(names(moved))
        handle.write("]\n")
        handle.write(f'reason = "the ECO adds {len(flops)} groups of new flip-flops on existing clock leaves and '
                     f'scan chains, sweeps {len(removed)} cells that the change leaves dead, and legalization '
                     f'moved {len(moved)} cells beside the new ones"\n')


if __name__ == "__main__":
    main()
