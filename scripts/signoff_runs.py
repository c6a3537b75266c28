import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "vqd_top"
INSTANCES = {
    "u_lane0": "vqd_lane",
    "u_lane1": "vqd_lane",
    "u_lane2": "vqd_lane",
    "u_lane3": "vqd_lane",
    "u_codebook": "vqd_codebook",
}
PARTITIONS = sorted(set(INSTANCES.values()))


class InputError(Exception):
    pass


def add_arguments(parser):
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff",
                        help="folder that holds each level's whole sign-off run")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="take one level's run from another folder")


def run_folders(parser, options):
    runs = {level: options.signoff / level for level in [TOP, *PARTITIONS]}
    for entry in options.run:
        level, _, folder = entry.partition("=")
        if level not in runs or not folder:
            parser.error(f"--run {entry}: give one of {', '.join(runs)} and a folder")
        runs[level] = Path(folder).resolve()
    return runs


def read_report(run):
    path = run / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}") from None


def other_layouts(runs, reports):
    """Partition GDS files whose hash in the partition's run differs from the
    one that the top's run took, each as a line of text."""
    top_inputs = reports[TOP].get("inputs", {})
    found = []
    for level in PARTITIONS:
        inputs = reports[level].get("inputs", {})
        shared = [path for path in inputs if path.endswith(".gds") and path in top_inputs]
        if not shared:
            raise InputError(f"{level}: no GDS that both {runs[TOP]} and {runs[level]} list as inputs")
        found += [f"{level}: {path} differs between the {TOP} and {level} runs"
                  for path in shared if top_inputs[path] != inputs[path]]
    return found
