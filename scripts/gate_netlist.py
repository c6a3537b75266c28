import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELL_MODEL_DIR = PLATFORM / "verilog" / "stdcell"
CELL_MODEL_FILES = sorted(CELL_MODEL_DIR.glob("asap7sc7p5t_*.v")) + [CELL_MODEL_DIR / "empty.v"]
MODEL_DIR = ROOT / "models"
LEVELS = {
    "lane": "vqd_lane",
    "codebook": "vqd_codebook",
    "top": "vqd_top",
}
PARTITIONS = {"vqd_lane": "lane", "vqd_codebook": "codebook"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},.;:=#]"
)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    # bits of a whole signal, most significant first
    def bits(self, name):
        for table in (self.ports, self.wires):
            if name in table:
                msb, lsb = table[name][1]
                if msb is None:
                    return [name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return (None, None)
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # a port connection or one side of an assign, as bits
    def signal(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.signal(module)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected '{separator}' in a concatenation")
        if "'" in token:
            size, value = token.split("'", 1)
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.rjust(int(size), "0")[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def module(self):
        while self.peek() is not None and self.peek() != "module":
            self.take()
        if self.peek() is None:
            return None
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError("parameterized modules are not expected in a netlist")
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                names = []
                while True:
                    names.append(self.take())
                    if self.take() == ";":
                        break
                for name in names:
                    if keyword == "wire":
                        module.wires[name] = (keyword, width)
                    else:
                        module.ports[name] = (keyword, width)
                continue
            if keyword == "assign":
                self.take()
                left = self.signal(module)
                self.take("=")
                right = self.signal(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
                continue
            cell = self.take()
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.signal(module) if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append(Instance(cell, name, pins))


def read_netlist(path):
    text = Path(path).read_text()
    parser = Parser(text)
    modules = {}
    while True:
        module = parser.module()
        if module is None:
            break
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def cell_pin_directions():
    directions = {}
    for path in CELL_MODEL_FILES:
        if not path.exists():
            raise NetlistError(f"cell model {path} is missing")
        current = None
        for line in strip_comments(path.read_text()).splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = directions.setdefault(match.group(1), {})
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = re.match(r"\s*(input|output)\s+([^;]+);", line)
            if match and current is not None:
                for pin in match.group(2).split(","):
                    current[pin.strip()] = (match.group(1), False)
    return directions


def model_pin_directions(path):
    text = strip_comments(Path(path).read_text())
    match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise NetlistError(f"{path}: no module header")
    pins = {}
    for declaration in match.group(2).split(","):
        bus = "[" in declaration
        words = re.sub(r"\[[^\]]*\]", " ", declaration).split()
        if words:
            pins[words[-1]] = ("input" if words[0] == "input" else "output", bus)
    return match.group(1), pins


# drivers and loads of every bit net of one module
class Graph:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.unknown_cells = set()
        for instance in module.instances:
            pins = directions.get(self.master(instance.cell))
            if pins is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                direction, bus = pins[pin]
                width = len(bits)
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    pin_bit = f"{pin}[{width - 1 - offset}]" if bus else pin
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        for port, (direction, _) in module.ports.items():
            for bit in module.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))

    @staticmethod
    def master(cell):
        return VT_SUFFIX.sub("_ASAP7_75t_R", cell)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, instance, pin, index=None):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if index is None:
            return self.find(bits[0]) if len(bits) == 1 else None
        if index >= len(bits):
            return None
        return self.find(bits[len(bits) - 1 - index])


# cells that pass A to Y
def buffer_kind(cell):
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return None


def directions_for(partitions):
    directions = cell_pin_directions()
    for path in sorted(MODEL_DIR.glob("*.sv")):
        name, pins = model_pin_directions(path)
        directions[name] = pins
    for name, module in partitions.items():
        directions[name] = {port: (direction, width[0] is not None) for port, (direction, width) in module.ports.items()}
    return directions


# the routed level's netlist leaves out taps and fillers
# revision B's levels are the ECOs of revision A's, each in a folder of its
# own; the compact outline's codebook and top have folders named with it, and
# its lanes are the frozen outline's. Revision C changes the lane in metal and
# the tops take it, while its codebook is revision B's. Revision D builds the
# codebook again in folders named with _lp, beside tops that take it and
# revision C's lane
def level_folder(build, level, revision="a"):
    outline = os.environ.get("OUTLINE", "frozen")
    name = level if outline == "frozen" or level == "lane" else f"{level}_{outline}"
    if revision == "d" and level == "lane":
        return Path(build) / "flow" / "lane_metal"
    suffix = {"a": "", "b": "_eco", "c": "_eco" if level == "codebook" else "_metal", "d": "_lp"}[revision]
    return Path(build) / "flow" / f"{name}{suffix}"


def stage_netlist(build, level, stage, revision="a"):
    folder = level_folder(build, level, revision)
    path = folder / "final.v" if stage == "final" else folder / stage / "netlist.v"
    if not path.exists():
        raise NetlistError(f"{path} is missing; run the flow's {stage} stage for {level}")
    return path


# the kit has models for its R cells only; each L and SL cell becomes a
# module around its R twin, which has the same function
def vt_wrappers(cells, directions):
    lines = []
    for cell in sorted(cells):
        if not VT_SUFFIX.search(cell):
            continue
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        pins = directions.get(twin)
        if pins is None:
            raise NetlistError(f"no model for {cell} or {twin}")
        names = sorted(pins)
        lines.append(f"module {cell} ({', '.join(names)});")
        for pin in names:
            lines.append(f"  {pins[pin][0]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in names)
        lines.append(f"  {twin} u_twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


# the kit's models go in as a library, so that the clock-gate model of
# models/ takes the place of the kit's own
def simulator_command(options, files, top):
    if not options.simulator:
        raise NetlistError("no simulator command given (see tools/checks.mk)")
    command = shlex.split(options.simulator)
    for path in files:
        command.append(str(Path(path).resolve()))
    for path in CELL_MODEL_FILES:
        command += shlex.split(options.library_option) + [str(path)]
    command += shlex.split(options.top_option) + [top]
    return command


def run_simulator(command, work, log, timeout):
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation timed out after {timeout} s (log {log})")
    errors = [line for line in Path(log).read_text().splitlines()[1:] if re.search(r"\berror\b", line, flags=re.I)]
    if errors:
        raise NetlistError(f"the simulator reported {len(errors)} errors, such as {errors[0]!r} (log {log})")
    return result.returncode


def add_simulator_arguments(parser):
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR", ""))
    parser.add_argument("--library-option", default=os.environ.get("CHECK_SIMULATOR_LIBRARY", ""))
    parser.add_argument("--top-option", default=os.environ.get("CHECK_SIMULATOR_TOP", ""))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("CHECK_SIMULATOR_TIMEOUT", "300")))


def check_options(work):
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="detail")
    parser.add_argument("--work", default=work)
    parser.add_argument("--levels", nargs="+", default=["lane", "codebook", "top"])
    parser.add_argument("--revision", choices=["a", "b", "c", "d"], default="a")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="a netlist to use in place of the stage's")
    add_simulator_arguments(parser)
    return parser.parse_args()


# the top needs the partitions' netlists as well as its own
def level_netlists(options):
    paths = {name: stage_netlist(options.build, name, options.stage, options.revision) for name in LEVELS
             if name in options.levels or (name != "top" and "top" in options.levels)}
    for entry in options.netlist:
        name, _, path = entry.partition("=")
        if name not in LEVELS or not Path(path).exists():
            fail(f"bad --netlist {entry}")
        paths[name] = Path(path)
    return paths


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
