import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

from signoff_runs import INSTANCES, PARTITIONS, ROOT, TOP, InputError, add_arguments, other_layouts, read_report, run_folders

RAILS = ("VDD", "VSS")

# static IR drop of the specification, for the top's grid and a partition's
# own grid together
RAIL_LIMIT_PCT = 3.0

# a drop at one node, as the sign-off report words it
DROP_TEXT = re.compile(
    r"(?P<pct>[0-9.eE+-]+) % \(at most (?P<limit>[0-9.]+)\), "
    r"(?P<mv>[0-9.eE+-]+) mV at (?P<where>.+) \((?P<x>[-0-9.]+), (?P<y>[-0-9.]+)\)")

# the report gives a drop to five digits and the voltage files to 1 uV
AGREEMENT = 1e-3


def share_pct(level):
    """The level's share of the rail, from its locked limits."""
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        limits = tomllib.loads(path.read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{path}: no ir_drop_pct ({error})") from None


def level_drops(run):
    """Drop of each rail in one level's own run: percent, millivolts and place."""
    report = read_report(run)
    try:
        check = report["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
    except (KeyError, TypeError) as error:
        raise InputError(f"{run}/report.json: no ir check ({error})") from None
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise InputError(f"{run}/report.json: no ir item drop/{rail}")
        match = DROP_TEXT.fullmatch(item.get("text", ""))
        if match is None:
            raise InputError(f"{run}/report.json: unparsed drop/{rail}: {item.get('text')!r}")
        drops[rail] = {
            "pct": float(match["pct"]),
            "mv": float(match["mv"]),
            "where": match["where"],
            "status": item.get("status"),
        }
    return report, drops


def rail_volts(report, run):
    """Supply of the rails, from the level's worst drop in millivolts and in
    percent, which the report keeps unrounded."""
    try:
        millivolts = float(report["figures"]["ir_drop_mv"])
        percent = float(report["figures"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{run}/report.json: no ir_drop figures ({error})") from None
    if percent <= 0:
        raise InputError(f"{run}/report.json: an IR drop of {percent} % gives no supply")
    return millivolts / percent / 10.0


def voltages(run, rail):
    """Each instance terminal's voltage in the level's own run."""
    path = run / "ir" / f"{rail}.voltage.csv"
    try:
        with path.open(newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"{path}: {error}") from None
    if not rows:
        raise InputError(f"{path}: no rows")
    found = []
    for number, row in enumerate(rows, start=2):
        try:
            found.append((row["Instance"].replace("\\", ""), row["Terminal"], float(row["Voltage"])))
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}:{number}: unparsed row {row}") from None
    return found


def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "flat" / "ir" / "split.tsv")
    options = parser.parse_args()
    runs = run_folders(parser, options)

    try:
        reports = {}
        drops = {}
        for level, run in runs.items():
            reports[level], drops[level] = level_drops(run)
        supply = {level: rail_volts(reports[level], runs[level]) for level in runs}
        volts = supply[TOP]
        for level, value in supply.items():
            if abs(value - volts) > 0.01 * volts:
                raise InputError(f"{level} was analysed at {value:.3f} V and {TOP} at {volts:.3f} V")

        shares = {level: share_pct(level) for level in runs}
        for level in PARTITIONS:
            if shares[TOP] + shares[level] > RAIL_LIMIT_PCT:
                raise InputError(f"shares of {TOP} ({shares[TOP]} %) and {level} ({shares[level]} %) "
                                 f"exceed the rail limit of {RAIL_LIMIT_PCT} %")

        stale = other_layouts(runs, reports)

        rows = []
        for rail in RAILS:
            reference = volts if rail == "VDD" else 0.0
            terminals = voltages(runs[TOP], rail)
            worst = 100.0 * max(abs(voltage - reference) for _, _, voltage in terminals) / volts
            if abs(worst - drops[TOP][rail]["pct"]) > AGREEMENT * drops[TOP][rail]["pct"] + 1e-4:
                raise InputError(f"{runs[TOP]}/ir/{rail}.voltage.csv: worst drop {worst:.5f} %, "
                                 f"but the report gives {drops[TOP][rail]['pct']} %")

            for level in [TOP, *PARTITIONS]:
                drop = drops[level][rail]
                rows.append((rail, level, "own grid", drop["pct"], shares[level], drop["where"]))

            for instance, level in INSTANCES.items():
                at_pins = [abs(voltage - reference) for name, terminal, voltage in terminals
                           if name == instance and terminal == rail]
                if not at_pins:
                    raise InputError(f"{runs[TOP]}/ir/{rail}.voltage.csv: no {rail} terminal of {instance}")
                top_pct = 100.0 * max(at_pins) / volts
                rows.append((rail, instance, "top grid at pins", top_pct, shares[TOP], instance))
                total = top_pct + drops[level][rail]["pct"]
                rows.append((rail, instance, "top and own grid", total, RAIL_LIMIT_PCT,
                             f"{instance} with {drops[level][rail]['where']}"))
    except InputError as error:
        print(f"ir_split: error: {error}", file=sys.stderr)
        return 2

    options.output.parent.mkdir(parents=True, exist_ok=True)
    misses = 0
    lines = ["rail\tlevel\tpart\tdrop_pct\tlimit_pct\tresult\twhere"]
    print(f"supply {volts:.3f} V; runs: " + ", ".join(f"{level} {runs[level]}" for level in runs))
    print(f"{'rail':<5} {'level':<13} {'part':<17} {'drop %':>8} {'limit %':>8}  result")
    for rail, level, part, drop, limit, where in rows:
        result = "pass" if drop <= limit else "FAIL"
        misses += result == "FAIL"
        lines.append(f"{rail}\t{level}\t{part}\t{drop:.5f}\t{limit}\t{result}\t{where}")
        print(f"{rail:<5} {level:<13} {part:<17} {drop:8.4f} {limit:8.2f}  {result}  {where}")
    options.output.write_text("\n".join(lines) + "\n")

    for line in stale:
        print(f"FAIL {line}")
    if misses or stale:
        print(f"ir_split: FAIL, {misses} drops over their limits, {len(stale)} partition runs on another layout")
        return 1
    print("ir_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
