import argparse
import glob
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = "build/lp/src"
CODEBOOK_CONFIG = ROOT / "signoff/vqd_codebook_lp.toml"
TOP_CONFIG = ROOT / "signoff/vqd_top_lp.toml"
GATING_TOP = "vqd_gating_tb"
TOP_RUN = "+test=workload"
VARIANTS = ROOT / "tb/gating_open"
RANDOM_SEEDS = (1, 2, 3)
RUN_TIMEOUT_S = 120

VERILATOR = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
    "--x-assign", "unique",
]


class BenchError(Exception):
    pass


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    design = json.loads((ROOT / config["design"]).read_text())
    return config, design


def macro_models(config):
    return [model for macro in config.get("macro", []) for model in macro.get("model", [])]


# files of the configuration, with revision D's sources replaced by a copy
def expand(patterns, sources):
    files = []
    for pattern in patterns:
        if pattern.startswith(SOURCES + "/"):
            pattern = str(sources / pattern[len(SOURCES) + 1:])
        else:
            pattern = str(ROOT / pattern)
        found = sorted(glob.glob(pattern))
        if not found:
            raise BenchError(f"no file matches {pattern}")
        files += found
    return files


def build(top, files, work, threads):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = VERILATOR + ["-j", str(threads), "--Mdir", str(work / "obj"), "--top-module", top, "-o", "bench"] + files
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise BenchError(f"{top} did not build, see {work / 'build.log'}")
    return work / "obj" / "bench"


# A run passes as sign-off judges it: exit 0, no $error or BENCH FAIL, and
# BENCH PASS as the last line before the simulator's own report.
def run(binary, plusargs, log):
    try:
        result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        output = f"timed out after {RUN_TIMEOUT_S} s"
        returncode = None
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if failures:
        return False, failures[0].strip()
    if returncode != 0:
        return False, f"exit code {returncode}: {lines[-1] if lines else 'no output'}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, f"last line is not BENCH PASS: {lines[-1] if lines else 'no output'}"
    return True, "BENCH PASS"


def gating_bench(config):
    for bench in config.get("extra_bench", []):
        if bench["top"] == GATING_TOP:
            return bench
    raise BenchError(f"{CODEBOOK_CONFIG.name} has no extra bench {GATING_TOP}")


def period_plusarg(design):
    return f"+period_ns={design['clocks'][0]['period_ns']}"


def build_gating(sources, work, threads):
    config, design = read_config(CODEBOOK_CONFIG)
    bench = gating_bench(config)
    files = expand(["build/lp/src/models/ICGx2_ASAP7_75t_R.sv"], sources) + expand(macro_models(config), sources)
    files += expand(design["files"], sources) + expand(bench["files"], sources)
    binary = build(GATING_TOP, files, work / "gating", threads)
    runs = [plusargs.split() + [period_plusarg(design)] for plusargs in bench["plusargs"]]
    return binary, runs


def build_top(sources, work, threads):
    config, design = read_config(TOP_CONFIG)
    files = expand(["build/lp/src/models/ICGx2_ASAP7_75t_R.sv"], sources) + expand(macro_models(config), sources)
    files += expand(design["files"], sources) + expand(design["bench"]["files"], sources)
    binary = build(design["bench"]["top"], files, work / "top", threads)
    plusargs = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == TOP_RUN]
    if len(plusargs) != 1:
        raise BenchError(f"the top bench has no single run {TOP_RUN}")
    return binary, plusargs[0].split() + [period_plusarg(design)]


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs if not argument.startswith("+period_ns"))


# each run as sign-off makes it, then from random start states
def command_run(arguments):
    sources = ROOT / SOURCES
    if not sources.is_dir():
        raise BenchError(f"no {SOURCES}: run make lp-sources first")
    work = Path(arguments.work)
    binary, runs = build_gating(sources, work, arguments.threads)
    starts = [("zeros", [])] + [(f"random {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
                                 for seed in RANDOM_SEEDS]
    failed = 0
    for plusargs in runs:
        for start, options in starts:
            name = run_name(plusargs)
            log = work / f"{name}.{start.replace(' ', '_')}.log"
            passed, reason = run(binary, options + plusargs, log)
            print(f"{'PASS' if passed else 'FAIL'}  {name}, start {start}: {reason}")
            failed += not passed
    print(f"gating bench: {len(runs) * len(starts) - failed} of {len(runs) * len(starts)} runs passed")
    return 1 if failed else 0


# The unpatched copy must pass every run, and each copy with one gate tied
# open must fail at least one.
# gates whose opening no port shows: high_half and write_address are read
# only in the write cycle right after the beat that loads them, so a gate
# left open reloads them when nothing reads them
KNOWN_MISSES = {
    "high_gate": "high_half and write_address are read only in the cycle after their own beat",
}


def command_self_test(arguments):
    source_root = ROOT / SOURCES
    if not source_root.is_dir():
        raise BenchError(f"no {SOURCES}: run make lp-sources first")
    work = Path(arguments.work)
    patches = sorted(VARIANTS.glob("*.patch"))
    if not patches:
        raise BenchError(f"no patch in {VARIANTS}")

    results = {}
    for patch in [None] + patches:
        name = "unpatched" if patch is None else patch.stem
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        copy.mkdir(parents=True)
        for folder in ("rtl", "models", "tb"):
            shutil.copytree(source_root / folder, copy / "src" / folder)
        if patch is not None:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", str(copy / "src"),
                                     "-i", str(patch)], capture_output=True, text=True)
            if result.returncode != 0:
                raise BenchError(f"{patch.name} does not apply: {result.stdout.strip()}")

        gating_binary, gating_runs = build_gating(copy / "src", copy, arguments.threads)
        top_binary, top_plusargs = build_top(copy / "src", copy, arguments.threads)
        outcomes = []
        for plusargs in gating_runs:
            label = f"{GATING_TOP} {run_name(plusargs)}"
            outcomes.append((label, *run(gating_binary, plusargs, copy / f"{run_name(plusargs)}.log")))
        label = f"vqd_tb {run_name(top_plusargs)}"
        outcomes.append((label, *run(top_binary, top_plusargs, copy / "top_workload.log")))

        print(f"{name}:")
        for label, passed, reason in outcomes:
            print(f"  {'pass  ' if passed else 'failed'}  {label}: {reason}")
        results[name] = outcomes

    verdict = 0
    print("summary:")
    control = results.pop("unpatched")
    if not all(passed for _, passed, _ in control):
        print("  unpatched: FAIL, a run fails without a gate tied open")
        verdict = 1
    else:
        print(f"  unpatched: all {len(control)} runs pass")
    for name, outcomes in results.items():
        caught = [(label, reason) for label, passed, reason in outcomes if not passed]
        if caught:
            label, reason = caught[0]
            print(f"  {name}: caught by {len(caught)} of {len(outcomes)} runs, first {label}: {reason}")
        elif name in KNOWN_MISSES:
            print(f"  {name}: not caught, a listed miss: {KNOWN_MISSES[name]}")
        else:
            print(f"  {name}: NOT CAUGHT, all {len(outcomes)} runs pass")
            verdict = 1
        if caught and name in KNOWN_MISSES:
            print(f"  {name}: caught although listed as a miss; the list is out of date")
            verdict = 1
    print("gating bench self-test:", "PASS" if verdict == 0 else "FAIL")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "self-test"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            return command_run(arguments)
        return command_self_test(arguments)
    except BenchError as error:
        print(f"gating bench: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
