import argparse
import csv
import gzip
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
NETLISTS = PDK_ROOT / "netlist"
MODELS = PDK_ROOT / "models" / "ngspice"
OSDI = PDK_ROOT / "models" / "osdi" / "bsimcmg.osdi"

# cell name suffix and Liberty name of each threshold voltage
VARIANTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SIZES = [10, 6, 4, 2, 1]
DECAPS = [f"DECAPx{size}_ASAP7_75t_{variant}" for variant in VARIANTS for size in SIZES]
CORNERS = ["TT", "SS", "FF"]

# the inverters have Liberty leakage to hold the method against
REFERENCES = [f"INVx1_ASAP7_75t_{variant}" for variant in VARIANTS]
REFERENCE_INPUTS = ["A"]
REFERENCE_FACTOR = 2.0

RAIL_MARGIN = 0.05


def fail(message):
    sys.exit(f"decap_leakage: {message}")


def variant_of(cell):
    match = re.fullmatch(r"\w+_ASAP7_75t_([A-Z]+)", cell)
    if not match or match.group(1) not in VARIANTS:
        fail(f"{cell} is not a cell of the {', '.join(VARIANTS)} libraries")
    return match.group(1)


def netlist_path(directory, variant):
    return directory / f"asap7sc7p5t_28_{variant}.cdl"


def lef_path(variant):
    return PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{variant}_1x_220121a.lef"


def liberty_path(variant, corner):
    return PLATFORM_DIR / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_{VARIANTS[variant]}_{corner}_nldm_220122.lib.gz"


def read_text(path):
    if not path.is_file():
        fail(f"{path} not found")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_value(text, name, path):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([-+.\w]+)\"?\s*;", text, re.MULTILINE)
    if not match:
        fail(f"{path} has no {name}")
    return match.group(1)


def to_nanowatts(unit, path):
    scales = {"1mW": 1e6, "1uW": 1e3, "1nW": 1.0, "1pW": 1e-3, "1fW": 1e-6}
    if unit not in scales:
        fail(f"{path} has a leakage_power_unit of {unit}")
    return scales[unit]


# a cell's total leakage: cell_leakage_power, else the sum over the pg pins
# of the leakage_power groups without a when condition
def liberty_leakage(text, cell, path):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{path} has no cell {cell}")
    body = text[start:]
    end = re.search(r"^\s*pin\s*\(", body, re.MULTILINE)
    if end:
        body = body[:end.start()]
    match = re.search(r"cell_leakage_power\s*:\s*([-+.\deE]+)\s*;", body)
    if match:
        return float(match.group(1))
    groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body)
    values = [float(re.search(r"value\s*:\s*([-+.\deE]+)", group).group(1)) for group in groups if "when" not in group]
    if not values:
        fail(f"{path} gives no leakage for {cell}")
    return sum(values)


class Corner:
    def __init__(self, variant, corner):
        self.path = liberty_path(variant, corner)
        self.text = read_text(self.path)
        self.volts = float(liberty_value(self.text, "nom_voltage", self.path))
        self.celsius = float(liberty_value(self.text, "nom_temperature", self.path))
        self.scale = to_nanowatts(liberty_value(self.text, "leakage_power_unit", self.path), self.path)

    def leakage(self, cell):
        return liberty_leakage(self.text, cell, self.path) * self.scale


def read_widths(cells):
    widths = {}
    texts = {}
    for cell in cells:
        lef = lef_path(variant_of(cell))
        if lef not in texts:
            texts[lef] = read_text(lef)
        match = re.search(rf"^MACRO {cell}\s*$.*?^\s*SIZE\s+([.\d]+)\s+BY", texts[lef], re.MULTILINE | re.DOTALL)
        if not match:
            fail(f"{lef} has no size for {cell}")
        widths[cell] = float(match.group(1))
    return widths


# device names get an N so that ngspice hands them to the OSDI model, and
# w goes because BSIM-CMG sizes a device by nfin alone
def read_subcircuit(netlist, cell, texts):
    if netlist not in texts:
        texts[netlist] = read_text(netlist)
    lines = texts[netlist].splitlines()
    joined = []
    for line in lines:
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)

    ports = None
    devices = []
    nets = set()
    for line in joined:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0].upper()
        if ports is None:
            if keyword == ".SUBCKT" and len(fields) > 1 and fields[1] == cell:
                ports = fields[2:]
            continue
        if keyword == ".ENDS":
            break
        if keyword.startswith("*"):
            continue
        if keyword[0] != "M" or len(fields) < 6:
            fail(f"{cell} in {netlist} has a line that is not a transistor: {line}")
        parameters = [field for field in fields[6:] if not field.lower().startswith("w=")]
        devices.append(" ".join(["N" + fields[0]] + fields[1:6] + parameters))
        nets.update(net for net in fields[1:5] if net not in ports)

    if ports is None:
        fail(f"{netlist} has no subcircuit {cell}")
    if not devices:
        fail(f"{cell} in {netlist} has no transistors")
    if "VDD" not in ports or "VSS" not in ports:
        fail(f"{cell} in {netlist} has no VDD or VSS port")
    return ports, devices, sorted(nets)


def build_deck(cell, ports, devices, nets, corner, volts, celsius, inputs):
    connections = []
    observed = [f"xcell.{net}".lower() for net in nets]
    for port in ports:
        if port == "VDD":
            connections.append("supply")
        elif port == "VSS":
            connections.append("0")
        elif port in inputs:
            connections.append("input_high" if inputs[port] else "0")
        else:
            connections.append(f"open_{port}".lower())
            observed.append(connections[-1])

    deck = "\n".join([
        f"{cell} leakage at {corner}",
        f".include {MODELS / f'7nm_{corner}.pm'}",
        f".temp {celsius}",
        f".subckt {cell} {' '.join(ports)}",
        *devices,
        ".ends",
        f"vsupply supply 0 {volts}",
        f"vinput input_high 0 {volts}",
        f"xcell {' '.join(connections)} {cell}",
        ".control",
        "op",
        "print -i(vsupply)",
        *(f"print v({node})" for node in observed),
        ".endc",
        ".end",
        "",
    ])
    return deck, observed


# the static current that the cell draws from VDD, in amperes
def supply_current(deck, observed, volts, work, name):
    deck_path = work / f"{name}.sp"
    deck_path.write_text(deck)
    (work / ".spiceinit").write_text(f"osdi {OSDI}\n")
    try:
        result = subprocess.run(["ngspice", "-b", deck_path.name], cwd=work, capture_output=True, text=True)
    except FileNotFoundError:
        fail("ngspice not found")
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)

    if result.returncode != 0:
        fail(f"ngspice exited with {result.returncode} on {deck_path}")
    problem = re.search(r"^.*(error|aborted|singular|too small|no convergence).*$", output, re.IGNORECASE | re.MULTILINE)
    if problem:
        fail(f"{deck_path}: {problem.group(0).strip()}")
    match = re.search(r"^-i\(vsupply\)\s*=\s*(\S+)\s*$", output, re.MULTILINE)
    if not match:
        fail(f"no supply current in the output of {deck_path}")
    try:
        current = float(match.group(1))
    except ValueError:
        fail(f"{deck_path} gave a supply current of {match.group(1)}")
    if not math.isfinite(current) or current <= 0:
        fail(f"{deck_path} gave a supply current of {current} A")

    # an internal node away from both rails means the operating point is not
    # the cell's static state
    for node in observed:
        match = re.search(rf"^v\({re.escape(node)}\)\s*=\s*(\S+)\s*$", output, re.MULTILINE)
        if not match:
            fail(f"no voltage of {node} in the output of {deck_path}")
        level = float(match.group(1)) / volts
        if RAIL_MARGIN < level < 1 - RAIL_MARGIN:
            fail(f"{deck_path}: {node} at {float(match.group(1)):.3f} V, away from both rails")
    return current


def reference_leakage(reference, subcircuit, corner, conditions, work):
    ports, devices, nets = subcircuit
    states = []
    for code in range(2 ** len(REFERENCE_INPUTS)):
        inputs = {pin: (code >> bit) & 1 for bit, pin in enumerate(REFERENCE_INPUTS)}
        deck, observed = build_deck(reference, ports, devices, nets, corner, conditions.volts, conditions.celsius, inputs)
        states.append(conditions.volts * supply_current(deck, observed, conditions.volts, work, f"{reference}_{corner}_{code}") * 1e9)
    return sum(states) / len(states), states


def measure(args, work):
    texts = {}
    subcircuits = {cell: read_subcircuit(netlist_path(args.netlists, variant_of(cell)), cell, texts) for cell in args.cells + args.references}
    widths = read_widths(args.cells)
    variants = sorted({variant_of(cell) for cell in args.cells + args.references}, key=list(VARIANTS).index)

    rows = []
    mismatches = []
    for corner in args.corners:
        conditions = {variant: Corner(variant, corner) for variant in variants}
        settings = {(conditions[variant].volts, conditions[variant].celsius) for variant in variants}
        if len(settings) > 1:
            fail(f"the Liberty files of {corner} differ in voltage or temperature: {sorted(settings)}")

        for reference in args.references:
            condition = conditions[variant_of(reference)]
            liberty_nw = condition.leakage(reference)
            mean_nw, states = reference_leakage(reference, subcircuits[reference], corner, condition, work)
            ratio = mean_nw / liberty_nw
            by_state = " ".join(f"{state:.4g}" for state in states)
            print(f"{reference} at {corner}, {condition.volts:g} V, {condition.celsius:g} C: SPICE {by_state} nW by input state, mean {mean_nw:.4g} nW, Liberty {liberty_nw:.4g} nW, ratio {ratio:.2f}")
            if not 1 / REFERENCE_FACTOR <= ratio <= REFERENCE_FACTOR:
                mismatches.append(f"{reference} {corner} ratio {ratio:.2f}")

        for cell in args.cells:
            condition = conditions[variant_of(cell)]
            volts = condition.volts
            ports, devices, nets = subcircuits[cell]
            deck, observed = build_deck(cell, ports, devices, nets, corner, volts, condition.celsius, {})
            leakage_nw = volts * supply_current(deck, observed, volts, work, f"{cell}_{corner}") * 1e9
            rows.append([cell, corner, f"{volts:g}", f"{condition.celsius:g}", f"{leakage_nw:.4g}", f"{widths[cell]:g}"])

    if mismatches:
        fail(f"SPICE leakage is not within a factor of {REFERENCE_FACTOR:g} of Liberty: {', '.join(mismatches)}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cell", "corner", "volts", "celsius", "leakage_nw", "width_um"])
        writer.writerows(rows)
    for row in rows:
        print(",".join(row))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--cells", nargs="+", default=DECAPS)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--references", nargs="*", default=REFERENCES)
    parser.add_argument("--netlists", type=Path, default=NETLISTS)
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()

    if args.work:
        args.work.mkdir(parents=True, exist_ok=True)
        measure(args, args.work)
    else:
        with tempfile.TemporaryDirectory(prefix="decap_leakage_") as work:
            measure(args, Path(work))


if __name__ == "__main__":
    main()
