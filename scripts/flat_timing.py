import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from signoff_runs import INSTANCES, PARTITIONS, ROOT, TOP, InputError, add_arguments, other_layouts, read_report, run_folders

CHECKS = {"SS": "setup", "FF": "hold"}

LIBRARY_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
THRESHOLDS = ("RVT", "LVT", "SLVT")
MEMORIES = ("fakeregfile_128x64", "fakeram_256x128")

# the kit's combinational Liberty raises this on every read
KNOWN_WARNINGS = (re.compile(r"Warning 1212: \S+ line \d+, timing group from output port\."),)

FIGURES = ("corner", "delay", "worst_slack_ps", "total_negative_slack_ps", "unannotated_drivers",
           "partially_unannotated_drivers", "unannotated_loaded", "partitions", "reference")


def groups():
    names = ["worst"]
    for instance in INSTANCES:
        names += [f"into_{instance}", f"out_of_{instance}"]
    names += [f"inside_{instance}" for instance in INSTANCES]
    return names + ["inside_top"]


def level_of(pin):
    head = pin.split("/", 1)[0]
    return head if "/" in pin and head in INSTANCES else "top"


def clock_gate_copy(source, target):
    """A run-time copy of a sequential Liberty file in which the clock gates
    pass an edge with ENA or SE held at 1.

    The kit conditions the enabled GCLK arc on (ENA) + (!ENA * SE). OpenSTA
    then passes no edge where either pin is tied high, and the registers
    behind such a gate go untimed. The copy drops that condition only."""
    condition = 'when : "(ENA) + (!ENA * SE)";'
    lines = source.read_text().splitlines(keepends=True)
    pin = None
    depth = 0
    arc_depth = None
    dropped = 0
    kept = []
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
        if match:
            pin = match.group(1)
        if pin == "GCLK" and re.match(r"timing\s*\(\s*\)\s*\{", text):
            arc_depth = depth
        if arc_depth is not None and text == condition:
            kept.append("\n")
            dropped += 1
        else:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if arc_depth is not None and depth <= arc_depth:
            arc_depth = None
    if not dropped:
        raise InputError(f"{source}: no clock gate arc with the condition {condition}")
    target.write_text("".join(kept))
    return dropped


def liberty(kit, corner, work):
    folder = kit / "lib" / "NLDM"
    copies = work / "liberty"
    copies.mkdir(parents=True, exist_ok=True)
    files = []
    for threshold in THRESHOLDS:
        for group, date in LIBRARY_GROUPS:
            name = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{date}.lib"
            path = folder / name if group == "SEQ" else folder / f"{name}.gz"
            if not path.is_file():
                raise InputError(f"missing Liberty file {path}")
            if group == "SEQ":
                copy = copies / name
                clock_gate_copy(path, copy)
                path = copy
            files.append(path)
    for memory in MEMORIES:
        path = folder / f"{memory}.lib"
        if not path.is_file():
            raise InputError(f"missing Liberty file {path}")
        files.append(path)
    return files


def inputs(runs, corner):
    netlists = [runs[TOP] / "layout" / "final.v"]
    netlists += [runs[level] / "layout" / "final.v" for level in PARTITIONS]
    spef = ["-", runs[TOP] / "parasitics" / f"{corner}.spef"]
    for instance, level in INSTANCES.items():
        spef += [instance, runs[level] / "parasitics" / f"{corner}.spef"]
    for path in netlists + spef[1::2]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise InputError(f"missing or empty file {path}")
    return netlists, spef


def start(corner, runs, options):
    work = options.work / corner
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*"):
        if old.is_file():
            old.unlink()
    netlists, spef = inputs(runs, corner)
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_OUTPUT": str(work),
        "FLAT_PATHS": str(options.paths),
        "FLAT_TOP": TOP,
        "FLAT_SDC": str(options.sdc),
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty(options.kit, corner, options.work)),
        "FLAT_NETLISTS": " ".join(str(path) for path in netlists),
        "FLAT_SPEF": " ".join(str(item) for item in spef),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
               str(ROOT / "scripts" / "flat_timing.tcl")]
    log = (work / "sta.log").open("w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=work)


def read_figures(work):
    path = work / "figures.tsv"
    if not path.is_file():
        raise InputError(f"{path}: missing, so the session did not finish")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        key, tab, value = line.partition("\t")
        if not tab or key not in FIGURES:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        if key == "reference":
            figures.setdefault(key, []).append(value)
        else:
            figures[key] = value
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    for key in ("worst_slack_ps", "total_negative_slack_ps"):
        figures[key] = float(figures[key])
    for key in ("unannotated_drivers", "partially_unannotated_drivers", "unannotated_loaded"):
        figures[key] = int(figures[key])
    return figures


def read_paths(path):
    try:
        checks = json.loads(path.read_text())["checks"]
        return [{"slack_ps": check["slack"] * 1e12, "start": check["startpoint"], "end": check["endpoint"],
                 "group": check["path_group"]} for check in checks]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: unparsed path report ({error})") from None


def judge(corner, work, returncode):
    """Faults of one corner's session and its rows for the summary."""
    faults = []
    log = work / "sta.log"
    if returncode != 0:
        faults.append(f"the timer ended with {returncode}")
    if not log.is_file():
        raise InputError(f"{log}: missing")
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("Error"):
            faults.append(line)
        elif line.startswith("Warning") and not any(known.fullmatch(line) for known in KNOWN_WARNINGS):
            faults.append(f"unexpected {line}")
    if faults:
        return faults, []

    figures = read_figures(work)
    if figures["corner"] != corner:
        raise InputError(f"{work}/figures.tsv: corner {figures['corner']}, not {corner}")
    if figures["partitions"].split() != list(INSTANCES):
        raise InputError(f"{work}/figures.tsv: partitions {figures['partitions']}")
    if figures["unannotated_loaded"] or figures["partially_unannotated_drivers"]:
        listed = (work / "unannotated.txt").read_text().split("\n")[:5]
        faults.append(f"{figures['unannotated_loaded']} loaded nets without parasitics, for example "
                      + ", ".join(line for line in listed if line))

    rows = []
    for name in groups():
        paths = read_paths(work / f"{name}.json")
        if not paths:
            faults.append(f"{name}: no paths")
            continue
        worst = min(paths, key=lambda path: path["slack_ps"])
        crossing = sorted({f"{level_of(path['start'])}>{level_of(path['end'])}" for path in paths})
        rows.append((corner, CHECKS[corner], name, len(paths), worst["slack_ps"], worst["start"], worst["end"],
                     " ".join(crossing)))
    worst_row = next((row for row in rows if row[2] == "worst"), None)
    if worst_row and abs(worst_row[4] - figures["worst_slack_ps"]) > 0.1:
        faults.append(f"worst path of {worst_row[4]:.2f} ps, but a worst slack of {figures['worst_slack_ps']:.2f} ps")
    if figures["worst_slack_ps"] < 0:
        faults.append(f"{CHECKS[corner]} slack {figures['worst_slack_ps']:.2f} ps, "
                      f"total {figures['total_negative_slack_ps']:.2f} ps")
    return faults, rows


def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "flat" / "timing")
    parser.add_argument("--corner", action="append", choices=sorted(CHECKS))
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / f"{TOP}.sdc")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--judge", action="store_true", help="judge the outputs of an earlier run again")
    options = parser.parse_args()
    corners = options.corner or sorted(CHECKS, reverse=True)
    runs = run_folders(parser, options)

    try:
        if not options.sdc.is_file():
            raise InputError(f"missing constraints {options.sdc}")
        reports = {level: read_report(run) for level, run in runs.items()}
        stale = other_layouts(runs, reports)
        codes = {}
        if options.judge:
            codes = {corner: 0 for corner in corners}
        else:
            sessions = {corner: start(corner, runs, options) for corner in corners}
            deadline = time.monotonic() + options.timeout
            for corner, session in sessions.items():
                try:
                    codes[corner] = session.wait(max(1, deadline - time.monotonic()))
                except subprocess.TimeoutExpired:
                    session.kill()
                    session.wait()
                    codes[corner] = f"a time-out after {options.timeout} s"

        faults = {}
        rows = []
        for corner in corners:
            faults[corner], corner_rows = judge(corner, options.work / corner, codes[corner])
            rows += corner_rows
    except InputError as error:
        print(f"flat_timing: error: {error}", file=sys.stderr)
        return 2

    print("runs: " + ", ".join(f"{level} {runs[level]} ({reports[level].get('verdict')})" for level in runs))
    lines = ["corner\tcheck\tgroup\tpaths\tworst_slack_ps\tstartpoint\tendpoint\tlevels"]
    print(f"{'corner':<6} {'check':<5} {'group':<20} {'slack ps':>9}  worst path")
    for corner, check, name, count, slack, start_pin, end_pin, levels in rows:
        lines.append(f"{corner}\t{check}\t{name}\t{count}\t{slack:.2f}\t{start_pin}\t{end_pin}\t{levels}")
        print(f"{corner:<6} {check:<5} {name:<20} {slack:9.2f}  {start_pin} -> {end_pin}")
    (options.work / "summary.tsv").write_text("\n".join(lines) + "\n")

    failed = False
    for line in stale:
        print(f"FAIL {line}")
        failed = True
    for corner in corners:
        for fault in faults[corner]:
            print(f"FAIL {corner}: {fault}")
            failed = True
    print("flat_timing: FAIL" if failed else "flat_timing: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
