import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
LEVELS = ("vqd_top", "vqd_lane", "vqd_codebook")


def linked_copy(source, target, replaced=()):
    """A folder of links to a run's files, with the files named in replaced
    left for the caller to write."""
    if target.exists():
        shutil.rmtree(target)
    for path in source.rglob("*"):
        relative = path.relative_to(source)
        if path.is_dir() or str(relative) in replaced:
            continue
        (target / relative).parent.mkdir(parents=True, exist_ok=True)
        (target / relative).symlink_to(path.resolve())
    return target


def run(name, command, code, patterns, log):
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    log.write_text(text)
    missing = [pattern for pattern in patterns if not re.search(pattern, text, re.MULTILINE)]
    passed = result.returncode == code and not missing
    detail = f"exit {result.returncode}, wanted {code}" + "".join(f"; no match for {pattern!r}" for pattern in missing)
    return name, passed, detail


def flat_timing_cases(signoff, work):
    cases = []
    script = [sys.executable, str(SCRIPTS / "flat_timing.py"), "--signoff", str(signoff)]

    top = linked_copy(signoff / "vqd_top", work / "missing_netlist" / "vqd_top", {"layout/final.v"})
    cases.append(("flat-timing: top netlist missing",
                  script + ["--run", f"vqd_top={top}", "--work", str(work / "missing_netlist" / "timing")],
                  2, [r"missing or empty file .*vqd_top/layout/final\.v"]))

    # the codebook's parasitics left out: its SPEF keeps the header, names,
    # ports and first net, since the reader refuses a file without nets
    codebook = linked_copy(signoff / "vqd_codebook", work / "spef_left_out" / "vqd_codebook",
                           {"parasitics/FF.spef"})
    kept = []
    nets = 0
    with (signoff / "vqd_codebook" / "parasitics" / "FF.spef").open() as spef:
        for line in spef:
            nets += line.startswith("*D_NET")
            if nets == 2:
                break
            kept.append(line)
    (codebook / "parasitics" / "FF.spef").write_text("".join(kept))
    cases.append(("flat-timing: codebook parasitics left out",
                  script + ["--run", f"vqd_codebook={codebook}", "--corner", "FF",
                            "--work", str(work / "spef_left_out" / "timing")],
                  1, [r"^FAIL FF: \d+ loaded nets without parasitics, for example \w+ u_codebook/"]))

    # clk_core at 700 ps, which every crossing path in the lanes misses
    constraints = (ROOT / "constraints" / "vqd_top.sdc").read_text()
    tight, count = re.subn(r"set core_period 1041\.6", "set core_period 700.0", constraints)
    if count != 1:
        raise RuntimeError("constraints/vqd_top.sdc: no functional clk_core period to tighten")
    (work / "tight_clock").mkdir(parents=True, exist_ok=True)
    (work / "tight_clock" / "vqd_top.sdc").write_text(tight)
    cases.append(("flat-timing: clk_core at 700 ps",
                  script + ["--sdc", str(work / "tight_clock" / "vqd_top.sdc"), "--corner", "SS",
                            "--work", str(work / "tight_clock" / "timing")],
                  1, [r"^FAIL SS: setup slack -\d"]))
    return cases


def unparsed_report_case(signoff, work):
    """A path report cut short, judged again from the clock case's outputs."""
    source = work / "tight_clock" / "timing"
    target = work / "unparsed_report" / "timing"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    report = target / "SS" / "into_u_codebook.json"
    text = report.read_text()
    report.write_text(text[: len(text) // 2])
    return ("flat-timing: path report cut short",
            [sys.executable, str(SCRIPTS / "flat_timing.py"), "--signoff", str(signoff), "--judge",
             "--corner", "SS", "--work", str(target)],
            2, [r"into_u_codebook\.json: unparsed path report"])


def scaled_drop(text, factor):
    """A sign-off drop item with its percent and millivolts scaled alike."""
    match = re.fullmatch(r"([0-9.eE+-]+) % (\(at most [0-9.]+\)), ([0-9.eE+-]+) mV at (.+)", text)
    if match is None:
        raise RuntimeError(f"unparsed drop item {text!r}")
    return (f"{float(match[1]) * factor:.5f} % {match[2]}, "
            f"{float(match[3]) * factor:.3f} mV at {match[4]}")


def edited_report(source, target, edit):
    report = json.loads((source / "report.json").read_text())
    edit(report)
    (target / "report.json").write_text(json.dumps(report))


def ir_split_cases(signoff, work):
    cases = []
    script = [sys.executable, str(SCRIPTS / "ir_split.py"), "--signoff", str(signoff)]

    # the lane's VDD drop raised from its own figure to 1.2%
    lane = linked_copy(signoff / "vqd_lane", work / "lane_drop" / "vqd_lane", {"report.json"})

    def raise_lane(report):
        item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD")
        percent = float(item["text"].split()[0])
        item["text"] = scaled_drop(item["text"], 1.2 / percent)

    edited_report(signoff / "vqd_lane", lane, raise_lane)
    cases.append(("ir-split: lane VDD drop at 1.2%",
                  script + ["--run", f"vqd_lane={lane}", "--output", str(work / "lane_drop" / "split.tsv")],
                  1, [r"^VDD\s+vqd_lane\s+own grid\s+1\.2000\s+1\.00\s+FAIL",
                      r"^VDD\s+u_lane0\s+top and own grid\s+\S+\s+3\.00"]))

    # the top's VSS drop at u_codebook raised to 2.8%, in its report and its
    # voltage file alike. with shares of 2% and 1% the sum of both grids can
    # pass its 3% only where both shares pass, so the sum fails here alongside
    # the top's share
    top = linked_copy(signoff / "vqd_top", work / "top_drop" / "vqd_top", {"report.json", "ir/VSS.voltage.csv"})
    source = signoff / "vqd_top"
    volts = rail_volts(json.loads((source / "report.json").read_text()))
    raised = 0.028 * volts
    lines = (source / "ir" / "VSS.voltage.csv").read_text().splitlines()
    edited = [lines[0]]
    found = 0
    for line in lines[1:]:
        fields = line.split(",")
        if fields[0] == "u_codebook" and fields[1] == "VSS":
            fields[5] = f"{raised:.6f}"
            found += 1
        edited.append(",".join(fields))
    if not found:
        raise RuntimeError(f"{source}/ir/VSS.voltage.csv: no VSS terminal of u_codebook")
    (top / "ir" / "VSS.voltage.csv").write_text("\n".join(edited) + "\n")

    def raise_top(report):
        item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS")
        item["text"] = re.sub(r"^[0-9.eE+-]+ % (\(at most [0-9.]+\)), [0-9.eE+-]+ mV at .+$",
                              lambda match: f"2.80000 % {match[1]}, {raised * 1000:.3f} mV at u_codebook (0.0, 0.0)",
                              item["text"])

    edited_report(source, top, raise_top)
    cases.append(("ir-split: top VSS drop at u_codebook 2.8%",
                  script + ["--run", f"vqd_top={top}", "--output", str(work / "top_drop" / "split.tsv")],
                  1, [r"^VSS\s+vqd_top\s+own grid\s+2\.8000\s+2\.00\s+FAIL",
                      r"^VSS\s+u_codebook\s+top grid at pins\s+2\.80\d\d\s+2\.00\s+FAIL",
                      r"^VSS\s+u_codebook\s+top and own grid\s+\S+\s+3\.00\s+FAIL"]))

    # the top's VDD voltage file missing
    top = linked_copy(signoff / "vqd_top", work / "missing_voltage" / "vqd_top", {"ir/VDD.voltage.csv"})
    cases.append(("ir-split: top VDD voltage file missing",
                  script + ["--run", f"vqd_top={top}", "--output", str(work / "missing_voltage" / "split.tsv")],
                  2, [r"ir/VDD\.voltage\.csv: .*No such file"]))

    # a codebook run on another layout than the one the top placed
    codebook = linked_copy(signoff / "vqd_codebook", work / "stale_codebook" / "vqd_codebook", {"report.json"})

    def other_layout(report):
        for path in report["inputs"]:
            if path.endswith(".gds"):
                report["inputs"][path] = "0" * 64

    edited_report(signoff / "vqd_codebook", codebook, other_layout)
    cases.append(("ir-split: codebook run on another layout",
                  script + ["--run", f"vqd_codebook={codebook}",
                            "--output", str(work / "stale_codebook" / "split.tsv")],
                  1, [r"^FAIL vqd_codebook: build/flow/codebook/final\.gds differs"]))
    return cases


def rail_volts(report):
    item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD")
    match = re.match(r"([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV", item["text"])
    return float(match[2]) / float(match[1]) / 10.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat-timing", "ir-split", "all"])
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "flat" / "self_test")
    options = parser.parse_args()
    work = options.work.resolve()
    signoff = options.signoff.resolve()
    for level in LEVELS:
        if not (signoff / level).is_dir():
            print(f"self_test: error: no whole run of {level} in {signoff}", file=sys.stderr)
            return 2
    work.mkdir(parents=True, exist_ok=True)

    results = []
    if options.check in ("ir-split", "all"):
        for name, command, code, patterns in ir_split_cases(signoff, work):
            log = work / (re.sub(r"\W+", "_", name) + ".log")
            results.append(run(name, command, code, patterns, log))
    if options.check in ("flat-timing", "all"):
        cases = flat_timing_cases(signoff, work)
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = [pool.submit(run, name, command, code, patterns, work / (re.sub(r"\W+", "_", name) + ".log"))
                       for name, command, code, patterns in cases]
            results += [future.result() for future in futures]
        name, command, code, patterns = unparsed_report_case(signoff, work)
        results.append(run(name, command, code, patterns, work / "flat_timing_unparsed.log"))

    failed = 0
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}  ({detail})")
        failed += not passed
    print(f"self_test: {len(results) - failed} of {len(results)} bad inputs failed as they should")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
