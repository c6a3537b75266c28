"""Compares a level's final DEF with the DEF of the revision that its ECO
started from: the die and the rows (outline), every pin statement (shapes,
layers, placement), and every component by name (added, removed, moved,
resized), with fill and decap cells counted apart from logic.

    frozen_layout.py --start A.def --changed B.def [--max-added N]
        [--max-removed N] [--max-moved N] [--max-resized N] [--fill same|free]
        [--kept PATTERN ...]

A figure without its limit is counted and printed, not judged. --fill same holds fill and decap cells to the
start's too, as a metal-only change must; --fill free lets an ECO take
their sites. --kept names cells, by glob on their DEF names, that must
stand in both with the same master, place and orientation, as the SRAMs of a
level that is built again in its floorplan. A section whose statement count differs from its header, or a
statement that cannot be read, fails the check.
"""

import argparse
import fnmatch
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<rest>.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def statements(lines, index, header):
    """The statements of a section that starts at lines[index] with its
    header (PINS n ;), each joined to one line, and the index after it."""
    match = re.match(rf"^{header}\s+(\d+)\s*;", lines[index])
    count = int(match.group(1))
    found = []
    current = []
    index += 1
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line.startswith(f"END {header}"):
            if current:
                raise DefError(f"{header}: statement without its ';' before END: {' '.join(current)[:80]}")
            break
        if not line:
            continue
        if not current and not line.startswith("-"):
            raise DefError(f"{header}: unread line {line[:80]}")
        current.append(line)
        if line.endswith(";"):
            found.append(" ".join(" ".join(current).split()))
            current = []
    else:
        raise DefError(f"{header}: no END {header}")
    if len(found) != count:
        raise DefError(f"{header}: header gives {count} statements, {len(found)} read")
    return found, index


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    layout = {"die": None, "rows": [], "pins": None, "components": None}
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("DIEAREA"):
            layout["die"] = " ".join(line.split())
        elif line.startswith("ROW "):
            layout["rows"].append(" ".join(line.split()))
        elif re.match(r"^PINS\s+\d+", line):
            layout["pins"], index = statements(lines, index, "PINS")
            continue
        elif re.match(r"^COMPONENTS\s+\d+", line):
            layout["components"], index = statements(lines, index, "COMPONENTS")
            continue
        index += 1
    for key in ("die", "pins", "components"):
        if not layout[key]:
            raise DefError(f"{path}: no {key.upper()} section")
    if not layout["rows"]:
        raise DefError(f"{path}: no ROW")

    pins = {}
    for statement in layout["pins"]:
        name = statement.split()[1]
        if name in pins:
            raise DefError(f"{path}: pin {name} twice")
        pins[name] = statement
    components = {}
    for statement in layout["components"]:
        match = COMPONENT.match(statement)
        placement = PLACEMENT.search(statement)
        if not match or not placement:
            raise DefError(f"{path}: unread component {statement[:80]}")
        name = match.group("name")
        if name in components:
            raise DefError(f"{path}: component {name} twice")
        components[name] = (match.group("master"), placement.group(1), int(placement.group(2)),
                            int(placement.group(3)), placement.group(4))
    return {"die": layout["die"], "rows": layout["rows"], "pins": pins, "components": components}


def is_fill(master):
    return bool(FILL.match(master))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    for figure in ("added", "removed", "moved", "resized"):
        parser.add_argument(f"--max-{figure}", type=int, default=None,
                            help=f"bound on logic cells {figure}; left out, they are counted only")
    parser.add_argument("--fill", choices=["same", "free"], default="same")
    parser.add_argument("--kept", nargs="+", default=[])
    options = parser.parse_args()

    try:
        start = read_def(options.start)
        changed = read_def(options.changed)
    except (DefError, OSError) as error:
        sys.exit(f"FAIL {error}")

    failed = 0

    def verdict(ok, text):
        nonlocal failed
        failed += 0 if ok else 1
        print(f"{'pass' if ok else 'FAIL'}  {text}")

    verdict(start["die"] == changed["die"], f"die: {changed['die']} (start {start['die']})")
    verdict(start["rows"] == changed["rows"],
            f"rows: {len(changed['rows'])} (start {len(start['rows'])})"
            + ("" if start["rows"] == changed["rows"] else ", their origins, sites or counts differ"))

    lost = sorted(set(start["pins"]) - set(changed["pins"]))
    new = sorted(set(changed["pins"]) - set(start["pins"]))
    redrawn = sorted(name for name in set(start["pins"]) & set(changed["pins"])
                     if start["pins"][name] != changed["pins"][name])
    verdict(not (lost or new or redrawn),
            f"pins: {len(changed['pins'])}, {len(lost)} removed, {len(new)} added, {len(redrawn)} with other shapes"
            + "".join(f"\n        {kind} {name}" for kind, names in (("removed", lost), ("added", new),
                                                                       ("redrawn", redrawn)) for name in names[:5]))

    for pattern in options.kept:
        names = sorted(name for name in set(start["components"]) | set(changed["components"])
                       if fnmatch.fnmatchcase(name, pattern))
        differ = [name for name in names if start["components"].get(name) != changed["components"].get(name)]
        verdict(names and not differ, f"kept cells {pattern}: {len(names)}, {len(differ)} missing, resized or moved"
                + "".join(f"\n        {name}" for name in differ[:5]))

    figures = {}
    for kind in ("logic", "fill"):
        def selected(components):
            return {name: value for name, value in components.items() if is_fill(value[0]) == (kind == "fill")}
        before = selected(start["components"])
        after = selected(changed["components"])
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        both = set(before) & set(after)
        moved = sorted(name for name in both if before[name][1:] != after[name][1:])
        resized = sorted(name for name in both if before[name][0] != after[name][0])
        figures[kind] = {"added": added, "removed": removed, "moved": moved, "resized": resized}
        print(f"      {kind} cells: {len(before)} at the start, {len(after)} now; "
              + ", ".join(f"{len(names)} {figure}" for figure, names in figures[kind].items()))

    for figure in ("added", "removed", "moved", "resized"):
        names = figures["logic"][figure]
        limit = getattr(options, f"max_{figure}")
        if limit is None:
            print(f"      logic cells {figure}: {len(names)} (not bounded here)")
            continue
        verdict(len(names) <= limit, f"logic cells {figure}: {len(names)} (at most {limit})"
                + "".join(f"\n        {name}" for name in names[:5] if len(names) > limit))
    if options.fill == "same":
        changes = sum(len(names) for names in figures["fill"].values())
        verdict(changes == 0, f"fill and decap cells: {changes} added, removed, moved or resized (none may be)")
    else:
        print("      fill and decap cells free: an ECO's cells take their sites")

    print(f"{'FAIL' if failed else 'pass'}: {failed} of the layout items differ beyond their limits")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
