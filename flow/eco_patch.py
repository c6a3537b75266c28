import argparse
import collections
import gzip
import hashlib
import itertools
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.setrecursionlimit(100000)

WORDS = 256
VECTORS = WORDS * 64
# a signature with fewer ones or zeros than this is too rare an event to
# tell functions apart, so such a net is rebuilt rather than reused
RARE = 32
ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)
SCAN_PORTS = ("scan_out",)
NEW_PREFIX = "eco_"
# how far, in um, a dead gate may stand from the logic it is rewired into
SPARE_REACH = 40.0


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.compiled = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def kind(self):
        if self.sequential:
            return "flop"
        if self.clock_gate:
            return "clock_gate"
        if self.name.startswith("TIEHI"):
            return "tie1"
        if self.name.startswith("TIELO"):
            return "tie0"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "macro"


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as text:
            for line in text:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell" and not any(entry[0] == "cell" for entry in stack):
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "ff" and cell is not None:
                        cell.sequential = True
                    stack.append((kind, name))
                    line = line[match.end():]
                else:
                    match = attribute.match(line)
                    if match and cell is not None and stack:
                        key, value = match.groups()
                        inner = stack[-1]
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif inner[0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                            if key == "direction":
                                cell.directions[inner[1]] = value.strip()
                            elif key == "function":
                                cell.functions[inner[1]] = value.strip()
                for character in line:
                    if character == "{":
                        stack.append(("", ""))
                    elif character == "}":
                        if stack:
                            stack.pop()
                        if not any(entry[0] == "cell" for entry in stack):
                            cell = None
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "1":
            result = "ONES"
        elif token == "0":
            result = "ZEROS"
        else:
            result = f"pins[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    source = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return eval(f"lambda pins: {source}", {"ONES": ONES, "ZEROS": ZEROS})


# netlist

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def index(self, library):
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for instance in self.instances.values():
            cell = library.get(instance.cell)
            if cell is None:
                raise SystemExit(f"eco: no library cell {instance.cell} for {instance.name}")
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                direction = cell.directions.get(pin, cell.directions.get(base))
                if direction is None:
                    raise SystemExit(f"eco: {instance.cell} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco: net {net} has several drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        for target, source in self.aliases:
            self.driver[target] = ("alias", source)
            self.loads[source].append(("alias", target))

    def kind(self, name):
        return self.library[self.instances[name].cell].kind

    def of_kind(self, kind):
        return [name for name, instance in self.instances.items() if self.library[instance.cell].kind == kind]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def read_verilog(path):
    with open_text(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(source)]
    netlist = Netlist()
    vectors = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"eco: {path}: expected {value} at {' '.join(tokens[position:position + 8])}")
        position += 1

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        constant = re.match(r"(\d+)'[bB]([01_]+)$", token)
        if constant:
            digits = constant.group(2).replace("_", "").zfill(int(constant.group(1)))
            return [f"const{digit}" for digit in digits[-int(constant.group(1)):]]
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{token}[{high}]"]
        if token in vectors:
            high, low = vectors[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]

    def declaration():
        nonlocal position
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = []
        while tokens[position] != ";":
            if tokens[position] != ",":
                names.append(tokens[position])
            position += 1
        position += 1
        return width, names

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.top = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout"):
            position += 1
            width, names = declaration()
            for name in names:
                if width:
                    vectors[name] = width
                    high, low = width
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        netlist.ports[f"{name}[{index}]"] = token
                else:
                    netlist.ports[name] = token
        elif token == "wire":
            position += 1
            width, names = declaration()
            for name in names:
                if width:
                    vectors[name] = width
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            netlist.aliases.extend(zip(left, right))
        elif token == "endmodule":
            position += 1
        else:
            cell = token
            name = tokens[position + 1]
            position += 2
            expect("(")
            instance = Instance(name, cell)
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = expression()
                expect(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances[name] = instance
    return netlist


def read_places(def_path):
    places = {}
    scale = 1000
    with open_text(def_path) as text:
        section = None
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and line.lstrip().startswith("-"):
                match = re.search(r"-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


# simulation

def anchor(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
    return numpy.random.Generator(numpy.random.PCG64(seed)).integers(0, 2**64, WORDS, dtype=numpy.uint64, endpoint=False)


def register_name(name):
    return name.split("$")[0]


def simulate(netlist):
    """Signature of every net, with ports, register outputs, macro outputs and clock gate outputs as shared cut points."""
    library = netlist.library
    values = {"const0": ZEROS, "const1": ONES}
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[name] = anchor("port:" + name)
    for name, instance in netlist.instances.items():
        cell = library[instance.cell]
        kind = cell.kind
        outputs = [pin for pin in instance.pins if cell.directions.get(pin.split("[")[0]) == "output"]
        for pin in outputs:
            net = instance.pins[pin]
            if net is None:
                continue
            if kind == "flop":
                values[net] = anchor("register:" + register_name(name))
            elif kind == "clock_gate":
                values[net] = anchor("clock_gate:" + name)
            elif kind == "macro":
                values[net] = anchor(f"macro:{name}/{pin}")
            elif kind == "tie1":
                values[net] = ONES
            elif kind == "tie0":
                values[net] = ZEROS

    def evaluate(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                values[net] = ZEROS
                stack.pop()
                continue
            if source[0] == "alias":
                if source[1] in values:
                    values[net] = values[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            instance = netlist.instances[source[0]]
            cell = library[instance.cell]
            pending = [instance.pins.get(pin) for pin in cell.inputs if instance.pins.get(pin) not in values]
            pending = [pin_net for pin_net in pending if pin_net is not None]
            if pending:
                if len(stack) > 4 * len(netlist.driver) + 10:
                    raise SystemExit(f"eco: combinational loop through {net}")
                stack.extend(pending)
                continue
            pins = {pin: values[instance.pins[pin]] if instance.pins.get(pin) is not None else ZEROS for pin in cell.inputs}
            for output in cell.outputs:
                if output not in cell.compiled:
                    cell.compiled[output] = compile_function(cell.functions[output])
                out_net = instance.pins.get(output)
                if out_net is not None:
                    values[out_net] = cell.compiled[output](pins)
            stack.pop()

    for net in list(netlist.driver) + list(netlist.loads):
        evaluate(net)
    return values


def popcount(signature):
    return int(numpy.unpackbits(signature.view(numpy.uint8)).sum())


def rare(signature):
    ones = popcount(signature)
    return ones < RARE or ones > VECTORS - RARE


# structure

def through_buffers(netlist, net, limit=64):
    """The source of a net behind buffers and inverters: an instance and its pin, or "port" and the port."""
    for _ in range(limit):
        source = netlist.driver.get(net)
        if source is None:
            return None, None
        if source[0] == "port":
            return "port", source[1]
        if source[0] == "alias":
            net = source[1]
            continue
        cell = netlist.library[netlist.instances[source[0]].cell]
        if identity(cell) or negation(cell):
            net = netlist.instances[source[0]].pins.get(cell.inputs[0])
            continue
        return source[0], source[1]
    return None, None


def clock_root(netlist, instance_name):
    net = netlist.instances[instance_name].pins.get("CLK")
    source, pin = through_buffers(netlist, net)
    return source if source != "port" else "port:" + pin


def registers(netlist):
    return {register_name(name): name for name in netlist.of_kind("flop")}


def scan_chains(netlist):
    """Flip-flops of each chain in shift order, by scan_in port, and the flip-flops that feed each scan_out port."""
    following = collections.defaultdict(list)
    for name in netlist.of_kind("flop"):
        source, pin = through_buffers(netlist, netlist.instances[name].pins.get("SI"))
        following[pin if source == "port" else source].append(name)
    chains = {}
    for port in sorted((p for p in netlist.ports if p.startswith("scan_in")), key=natural_key):
        members = []
        current = following.get(port, [])
        while len(current) == 1 and len(members) <= len(netlist.instances):
            members.append(current[0])
            current = following.get(current[0], [])
        chains[port] = members
    ends = {}
    for port in sorted((p for p in netlist.ports if p.startswith("scan_out")), key=natural_key):
        source, _ = through_buffers(netlist, port)
        ends[port] = source
    return chains, ends, following


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# comparison

def compare(edited, revised, edited_values, revised_values, chain_limit):
    """Faults of the edited netlist against the revised one, at every point where next state or an output is decided."""
    faults = []
    undecided = []
    constants = 0

    def differ(what, point, edited_net, revised_net):
        nonlocal constants
        edited_value = edited_values.get(edited_net, ZEROS) if edited_net else None
        revised_value = revised_values.get(revised_net, ZEROS) if revised_net else None
        if edited_value is None or revised_value is None:
            faults.append(f"{what}: unconnected")
        elif not numpy.array_equal(edited_value, revised_value):
            faults.append(f"{what}: differs")
        elif rare(revised_value):
            # random vectors cannot tell a rare event from a constant, so such a point passes only where
            # both sides are tied to the same value
            value = tied(edited, edited_net)
            if value is None or value != tied(revised, revised_net):
                undecided.append(point)
            else:
                constants += 1

    edited_registers = registers(edited)
    revised_registers = registers(revised)
    for base in sorted(set(edited_registers) | set(revised_registers)):
        if base not in edited_registers:
            faults.append(f"register {base}: missing")
            continue
        if base not in revised_registers:
            faults.append(f"register {base}: not in the revised design")
            continue
        edited_name, revised_name = edited_registers[base], revised_registers[base]
        if edited_name != revised_name:
            faults.append(f"register {base}: named {edited_name}, revised {revised_name}")
        differ(f"register {base} D", "register:" + base, edited.instances[edited_name].pins.get("D"), revised.instances[revised_name].pins.get("D"))
        if clock_root(edited, edited_name) != clock_root(revised, revised_name):
            faults.append(f"register {base}: clocked by {clock_root(edited, edited_name)}, revised {clock_root(revised, revised_name)}")
        scan_enable = edited.instances[edited_name].pins.get("SE")
        if scan_enable is None or not numpy.array_equal(edited_values.get(scan_enable, ZEROS), anchor("port:scan_en")):
            faults.append(f"register {base}: SE is not scan_en")

    edited_gates = set(edited.of_kind("clock_gate"))
    revised_gates = set(revised.of_kind("clock_gate"))
    for name in sorted(edited_gates ^ revised_gates):
        faults.append(f"clock gate {name}: only in the {'edited' if name in edited_gates else 'revised'} design")
    for name in sorted(edited_gates & revised_gates):
        differ(f"clock gate {name} ENA", "clock_gate:" + name, edited.instances[name].pins.get("ENA"), revised.instances[name].pins.get("ENA"))
        if clock_root(edited, name) != clock_root(revised, name):
            faults.append(f"clock gate {name}: clocked by {clock_root(edited, name)}")

    for name in sorted(revised.of_kind("macro")):
        if name not in edited.instances:
            faults.append(f"macro {name}: missing")
            continue
        cell = revised.library[revised.instances[name].cell]
        for pin, net in sorted(revised.instances[name].pins.items()):
            if cell.directions.get(pin.split("[")[0]) == "input":
                differ(f"macro {name}/{pin}", f"macro:{name}/{pin}", edited.instances[name].pins.get(pin), net)

    for port, direction in sorted(revised.ports.items()):
        if direction == "output" and not port.startswith(SCAN_PORTS):
            differ(f"output {port}", "port:" + port, port if port in edited.ports else None, port)

    for net, loads in edited.loads.items():
        if loads and net not in edited.driver and not net.startswith("const"):
            faults.append(f"net {net}: read by {loads[0][0]}/{loads[0][1]} and not driven")

    chains, ends, following = scan_chains(edited)
    stitched = collections.Counter(member for members in chains.values() for member in members)
    for count in sorted({stitched[name] for name in edited.of_kind("flop")} - {1}):
        names = sorted((name for name in edited.of_kind("flop") if stitched[name] == count), key=natural_key)
        faults.append(f"scan: {len(names)} flip-flops are on {count} chains, {names[0]} the first")
    for port, members in chains.items():
        out_port = port.replace("scan_in", "scan_out")
        if len(members) > chain_limit:
            faults.append(f"scan: chain {port} holds {len(members)} flip-flops, over {chain_limit}")
        if not members or ends.get(out_port) != members[-1]:
            faults.append(f"scan: chain {port} does not end at {out_port}")
    return faults, undecided, constants


def compare_points(netlist):
    """Where next state or an output is decided, by name: register D, clock gate enables, macro inputs, outputs."""
    points = {}
    for base, name in registers(netlist).items():
        points["register:" + base] = netlist.instances[name].pins.get("D")
    for name in netlist.of_kind("clock_gate"):
        points[f"clock_gate:{name}"] = netlist.instances[name].pins.get("ENA")
    for name in netlist.of_kind("macro"):
        cell = netlist.library[netlist.instances[name].cell]
        for pin, net in netlist.instances[name].pins.items():
            if cell.directions.get(pin.split("[")[0]) == "input":
                points[f"macro:{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith(SCAN_PORTS):
            points["port:" + port] = port
    return points


def write_blif(netlist, points, inputs, path):
    """The combinational logic between cut points, for an outside equivalence proof."""
    anchors = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            anchors[name] = "port:" + name
    for name, instance in netlist.instances.items():
        cell = netlist.library[instance.cell]
        for pin, net in instance.pins.items():
            if net is None or cell.directions.get(pin.split("[")[0]) != "output":
                continue
            if cell.kind == "flop":
                anchors[net] = "register:" + register_name(name)
            elif cell.kind == "clock_gate":
                anchors[net] = "clock_gate:" + name
            elif cell.kind == "macro":
                anchors[net] = f"macro:{name}/{pin}"
    symbol = {name: f"i{index}" for index, name in enumerate(inputs)}
    lines = [".model cut", ".inputs " + " ".join(symbol[name] for name in inputs),
             ".outputs " + " ".join(f"o{index}" for index in range(len(points)))]
    done = set()

    def node(net):
        return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net) + f"_{abs(hash(net)) % 1000000}"

    stack = [net for net in points.values() if net]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        if net in anchors:
            lines.append(f".names {symbol[anchors[net]]} {node(net)}\n1 1")
            continue
        if net in ("const0", "const1"):
            lines.append(f".names {node(net)}" + ("\n1" if net == "const1" else ""))
            continue
        source = netlist.driver.get(net)
        if source is None:
            lines.append(f".names {node(net)}")
            continue
        if source[0] == "alias":
            lines.append(f".names {node(source[1])} {node(net)}\n1 1")
            stack.append(source[1])
            continue
        instance = netlist.instances[source[0]]
        cell = netlist.library[instance.cell]
        if cell.kind in ("tie0", "tie1"):
            lines.append(f".names {node(net)}" + ("\n1" if cell.kind == "tie1" else ""))
            continue
        pins = [pin for pin in cell.inputs if instance.pins.get(pin) is not None]
        table = truth_table(cell, pins, False, source[1])
        rows = ["".join("1" if (index >> bit) & 1 else "0" for bit in range(len(pins))) + " 1"
                for index in range(len(table)) if table[index]]
        lines.append(f".names {' '.join(node(instance.pins[pin]) for pin in pins)} {node(net)}" +
                     "".join("\n" + row for row in rows))
        stack.extend(instance.pins[pin] for pin in pins)
    for index, net in enumerate(points.values()):
        lines.append(f".names {node(net)} o{index}\n1 1" if net else f".names o{index}")
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prove(edited, revised, names):
    """Combinational equivalence of both netlists at the named points, between the shared cut points, by an
    outside prover. Returns the prover's verdict line, or raises on anything but a proof."""
    edited_points = compare_points(edited)
    revised_points = compare_points(revised)
    names = sorted(names)
    inputs = sorted({"port:" + name for netlist in (edited, revised) for name, direction in netlist.ports.items() if direction == "input"}
                    | {"register:" + base for netlist in (edited, revised) for base in registers(netlist)}
                    | {"clock_gate:" + name for netlist in (edited, revised) for name in netlist.of_kind("clock_gate")}
                    | {f"macro:{name}/{pin}" for netlist in (edited, revised) for name in netlist.of_kind("macro")
                       for pin in netlist.instances[name].pins
                       if netlist.library[netlist.instances[name].cell].directions.get(pin.split("[")[0]) == "output"})
    with tempfile.TemporaryDirectory() as folder:
        write_blif(edited, {name: edited_points[name] for name in names}, inputs, os.path.join(folder, "edited.blif"))
        write_blif(revised, {name: revised_points[name] for name in names}, inputs, os.path.join(folder, "revised.blif"))
        run = subprocess.run(["yosys-abc", "-c", "cec edited.blif revised.blif"], cwd=folder,
                             capture_output=True, text=True, timeout=600)
    verdict = [line for line in run.stdout.splitlines() if "equivalent" in line.lower()]
    if run.returncode != 0 or len(verdict) != 1 or "Networks are equivalent" not in verdict[0]:
        failing = [names[int(match)] for match in re.findall(r"[Oo]utput\s+o?(\d+)", run.stdout) if int(match) < len(names)]
        raise ProofFailure(f"{' '.join(verdict) or run.stdout[-400:]} {failing[:5]}")
    return len(names), verdict[0].strip()


class ProofFailure(Exception):
    pass


def tied(netlist, net):
    """The constant a net carries through buffers from a tie cell, or None."""
    if net in ("const0", "const1"):
        return int(net[-1])
    source, _ = through_buffers(netlist, net)
    if source in netlist.instances and netlist.kind(source) in ("tie0", "tie1"):
        inverted = 0
        while netlist.driver.get(net, ("",))[0] != source:
            cell = netlist.library[netlist.instances[netlist.driver[net][0]].cell]
            inverted ^= negation(cell)
            net = netlist.instances[netlist.driver[net][0]].pins[cell.inputs[0]]
        return (netlist.kind(source) == "tie1") ^ inverted
    return None


# planning

class Plan:
    def __init__(self, old, new, places, prefix, chain_limit, forced=frozenset(), rewire=True):
        self.forced = forced
        self.rewire = rewire
        self.locked = set()
        self.pinned = set()
        self.free = set()
        self.spares = {}
        self.taken = []
        self.repurposed = {}
        self.rewired_nets = set()
        self.carried = {}
        self.reconnections = []
        self.sink_pins = set()
        self.old = old
        self.new = new
        self.places = places
        self.prefix = prefix
        self.chain_limit = chain_limit
        self.old_values = simulate(old)
        self.new_values = simulate(new)
        self.old_registers = registers(old)
        self.new_registers = registers(new)
        self.memo = {}
        self.cells = {}
        self.nets = []
        self.copied = {}
        self.new_flops = {}
        self.counter = 0
        self.index_old()

    def fresh(self, kind):
        while True:
            self.counter += 1
            name = f"{self.prefix}{kind}{self.counter}"
            if name not in self.old.instances and name not in self.old.driver and name not in self.old.loads:
                return name

    def index_old(self):
        excluded = set()
        for instance in self.old.instances.values():
            cell = self.old.library[instance.cell]
            for pin, net in instance.pins.items():
                if cell.kind in ("flop", "clock_gate") and pin in ("CLK", "GCLK", "SE"):
                    excluded.add(net)
                if cell.kind == "macro" and "clk" in pin:
                    excluded.add(net)
        frontier = list(excluded)
        while frontier:
            source = self.old.driver.get(frontier.pop())
            if source and source[0] in self.old.instances:
                instance = self.old.instances[source[0]]
                cell = self.old.library[instance.cell]
                if cell.kind == "logic" and len(cell.inputs) == 1:
                    upstream = instance.pins.get(cell.inputs[0])
                    if upstream not in excluded:
                        excluded.add(upstream)
                        frontier.append(upstream)

        # buffers that feed only scan inputs carry hold delay for the shift path
        for net, loads in self.old.loads.items():
            source = self.old.driver.get(net)
            if source and source[0] in self.old.instances and self.old.kind(source[0]) == "logic" \
                    and loads and all(pin == "SI" for _, pin in loads):
                excluded.add(net)
        self.by_signature = collections.defaultdict(list)
        for net, value in self.old_values.items():
            if net in excluded or net.startswith("const") or rare(value):
                continue
            self.by_signature[value.tobytes()].append(net)

    def place_of(self, net):
        source = self.old.driver.get(net)
        if source and source[0] in self.old.instances:
            return self.places.get(source[0])
        return None

    def choose(self, candidates, near):
        """The candidate driven nearest to where the net is needed; a port's own net comes last, behind its buffers."""
        def score(net):
            place = self.place_of(net)
            if near is None:
                return (place is None, 0.0, natural_key(net))
            return (place is None, distance(place, near), natural_key(net))
        return min(candidates, key=score)

    def nearest_copy(self, net, near):
        value = self.old_values.get(net)
        if value is not None and self.reusable(value) and net in self.by_signature[value.tobytes()]:
            return self.choose(self.by_signature[value.tobytes()], near)
        return net

    def lock(self, net):
        """Keeps a reused net's value: the dead gates behind it come back to life and may not be rewired."""
        self.locked.add(net)
        frontier = [net]
        while frontier:
            source = self.old.driver.get(frontier.pop())
            if not source or source[0] not in self.free or source[0] in self.pinned:
                continue
            self.pinned.add(source[0])
            instance = self.old.instances[source[0]]
            frontier.extend(instance.pins[pin] for pin in self.old.library[instance.cell].inputs if instance.pins.get(pin))

    def unsign(self, name):
        """Signatures downstream of a rewired gate no longer hold."""
        frontier = [self.old.instances[name].pins[pin] for pin in self.old.library[self.old.instances[name].cell].outputs]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            value = self.old_values.get(net)
            candidates = self.by_signature.get(value.tobytes()) if value is not None else None
            if candidates and net in candidates:
                candidates.remove(net)
                if not candidates:
                    del self.by_signature[value.tobytes()]
            for reader, _ in self.old.loads.get(net, []):
                if reader in self.old.instances and self.old.kind(reader) == "logic":
                    instance = self.old.instances[reader]
                    frontier.extend(instance.pins[pin] for pin in self.old.library[instance.cell].outputs if instance.pins.get(pin))

    def add_net(self):
        net = self.fresh("net")
        self.nets.append(net)
        return net

    def add_cell(self, cell, pins):
        name = self.fresh("")
        self.cells[name] = (cell, dict(pins))
        return name

    def tie(self, value, near):
        kind = "tie1" if value else "tie0"
        nets = [instance.pins[pin] for instance in self.old.instances.values()
                if self.old.library[instance.cell].kind == kind
                for pin in self.old.library[instance.cell].outputs if instance.pins.get(pin)]
        if nets:
            return self.choose(nets, near)
        key = ("tie", value)
        if key not in self.memo:
            self.memo[key] = self.add_net()
            self.add_cell("TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R", {"H" if value else "L": self.memo[key]})
        return self.memo[key]

    def reusable(self, value):
        return not rare(value) and value.tobytes() in self.by_signature

    def available(self, net):
        if net in self.memo or self.reusable(self.new_values[net]):
            return True
        source = self.new.driver.get(net)
        return source is not None and (source[0] == "port" or self.new.kind(source[0]) != "logic")

    def realize(self, net, near, hint=None):
        """A net of the routed design, existing or added, that carries the revised design's net."""
        if hint is not None and self.carried.get(hint) == (net, False):
            return hint
        if net in self.memo:
            return self.memo[net]
        if net in ("const0", "const1"):
            return self.tie(net == "const1", near)
        source = self.new.driver.get(net)
        if source is None:
            raise SystemExit(f"eco: revised net {net} has no driver")
        value = self.new_values[net]
        if source[0] == "port":
            result = self.nearest_copy(source[1], near)
        elif source[0] == "alias":
            result = self.realize(source[1], near, hint)
        else:
            kind = self.new.kind(source[0])
            if kind == "flop":
                result = self.register_output(source[0], near)
            elif kind in ("macro", "clock_gate"):
                old_instance = self.old.instances.get(source[0])
                if old_instance is None or old_instance.pins.get(source[1]) is None:
                    raise SystemExit(f"eco: {source[0]}/{source[1]} is not in the routed design")
                result = self.nearest_copy(old_instance.pins[source[1]], near)
            elif kind in ("tie0", "tie1"):
                result = self.tie(kind == "tie1", near)
            elif self.reusable(value):
                candidates = self.by_signature[value.tobytes()]
                result = hint if hint in candidates else self.choose(candidates, near)
            else:
                result = self.repurpose(net, hint, near) if self.rewire and hint else None
                if result is None:
                    instance = self.new.instances[source[0]]
                    cell = self.new.library[instance.cell]
                    inputs_ready = all(self.available(instance.pins[pin]) for pin in cell.inputs if instance.pins.get(pin))
                    if self.reusable(~value) and not inputs_ready:
                        complement = self.choose(self.by_signature[(~value).tobytes()], near)
                        self.lock(complement)
                        result = self.inverter(complement, near)
                    else:
                        result = self.copy_output(source[0], source[1], near)
        if result not in self.rewired_nets and result not in self.nets:
            self.lock(result)
        self.memo[net] = result
        return result

    def private(self, net, passed, depth=0):
        """Whether every reader of the net, through buffer trees, is changed logic; the buffers of such trees
        join the passed cells, since their function changes with the net."""
        loads = self.old.loads.get(net, [])
        if net in self.locked or not loads:
            return False
        for name, pin in loads:
            if (name, pin) in self.sink_pins or name in self.repurposed or name in passed:
                continue
            if name not in self.old.instances or depth > 8:
                return False
            cell = self.old.library[self.old.instances[name].cell]
            if identity(cell) or negation(cell):
                trial = list(passed) + [name]
                if self.private(self.old.instances[name].pins[cell.outputs[0]], trial, depth + 1):
                    passed[:] = trial
                    continue
            if not self.dead(name):
                return False
        return True

    def dead(self, name):
        """Whether a gate of the routed design feeds only changed inputs and no reused net."""
        return name in self.free and name not in self.pinned and name not in self.repurposed

    def repurpose(self, net, hint, near):
        """Rewires the routed design's gate at the same place in the cone when it computes the revised gate's
        function, directly or with every input complemented, and feeds nothing but the changed logic; the cone
        then keeps its cells and only their inputs move."""
        source = self.new.driver[net]
        new_instance = self.new.instances[source[0]]
        new_cell = self.new.library[new_instance.cell]
        if len(new_cell.outputs) != 1:
            return None
        origin = hint
        passed = []
        inverted = False
        while True:
            if not self.private(hint, passed):
                return None
            old_source = self.old.driver.get(hint)
            if not old_source or old_source[0] not in self.old.instances or old_source[0] in self.repurposed \
                    or old_source[0] in self.pinned:
                return None
            old_instance = self.old.instances[old_source[0]]
            old_cell = self.old.library[old_instance.cell]
            if old_cell.kind != "logic" or len(old_cell.outputs) != 1:
                return None
            if (identity(old_cell) or negation(old_cell)) and not (identity(new_cell) or negation(new_cell)):
                passed.append(old_source[0])
                inverted ^= negation(old_cell)
                hint = old_instance.pins[old_cell.inputs[0]]
                continue
            break
        pins = sorted(new_cell.inputs)
        if sorted(old_cell.inputs) != pins:
            return None
        old_table = truth_table(old_cell, pins, False)
        if inverted:
            old_table = ~old_table
        if numpy.array_equal(old_table, truth_table(new_cell, pins, False)):
            complemented = False
        elif numpy.array_equal(old_table, truth_table(new_cell, pins, True)) and self.dual_pays(new_instance, pins):
            complemented = True
        else:
            return None
        # what each net of the rewired buffer tree carries, from the gate's output outwards
        polarity = {old_instance.pins[old_source[1]]: inverted}
        settled = False
        while not settled:
            settled = True
            for name in passed:
                cell = self.old.library[self.old.instances[name].cell]
                upstream = self.old.instances[name].pins[cell.inputs[0]]
                downstream = self.old.instances[name].pins[cell.outputs[0]]
                if upstream in polarity and downstream not in polarity:
                    polarity[downstream] = polarity[upstream] ^ negation(cell)
                    settled = False
        for rewired, flipped in polarity.items():
            self.carried[rewired] = (net, flipped)
        for name in passed + [old_source[0]]:
            self.repurposed[name] = net
            self.rewired_nets.add(self.old.instances[name].pins[self.old.library[self.old.instances[name].cell].outputs[0]])
            self.unsign(name)
        self.memo[net] = origin
        for pin in pins:
            new_input = new_instance.pins.get(pin)
            old_input = old_instance.pins.get(pin)
            if new_input is None:
                continue
            if complemented:
                result = self.realize_complement(new_input, near, old_input)
            else:
                result = self.realize(new_input, near, old_input)
            if result != old_input:
                self.reconnections.append((old_source[0], pin, result))
        return origin

    def dual_pays(self, instance, pins):
        """Rewiring with complemented inputs costs an inverter for each complement that is not at hand; a copy
        costs the cell and each input that is not at hand."""
        nets = [instance.pins[pin] for pin in pins if instance.pins.get(pin)]
        inverters = sum(not self.complement_free(net) for net in nets)
        return inverters <= 1 + sum(not self.available(net) for net in nets)

    def complement_free(self, net):
        """Whether the complement of a revised net needs no added inverter."""
        if ("complement", net) in self.memo or self.reusable(~self.new_values[net]):
            return True
        source = self.new.driver.get(net)
        return bool(source and source[0] in self.new.instances and negation(self.new.library[self.new.instances[source[0]].cell]))

    def realize_complement(self, net, near, hint=None):
        if hint is not None and self.carried.get(hint) == (net, True):
            return hint
        key = ("complement", net)
        if key in self.memo:
            return self.memo[key]
        value = self.new_values[net]
        source = self.new.driver.get(net)
        if self.reusable(~value):
            candidates = self.by_signature[(~value).tobytes()]
            result = hint if hint in candidates else self.choose(candidates, near)
            self.lock(result)
        elif source and source[0] in self.new.instances and negation(self.new.library[self.new.instances[source[0]].cell]):
            instance = self.new.instances[source[0]]
            result = self.realize(instance.pins[self.new.library[instance.cell].inputs[0]], near, hint)
        else:
            result = self.inverter(self.realize(net, near), near)
        self.memo[key] = result
        return result

    def spare(self, cell, near):
        """The nearest dead gate of the routed design that computes the cell's function, and which of the cell's
        pins each of its inputs takes; a wider gate serves with some inputs on the same net."""
        if len(cell.outputs) != 1 or near is None:
            return None, None
        choices = []
        for master, gates in self.spares.items():
            gates = [name for name in gates if self.dead(name) and name in self.places
                     and distance(self.places[name], near) <= SPARE_REACH]
            if gates:
                mapping = pin_mapping(self.old.library[master], cell)
                if mapping is not None:
                    choices.extend((distance(self.places[name], near), natural_key(name), name, mapping) for name in gates)
        if not choices:
            return None, None
        _, _, name, mapping = min(choices)
        return name, mapping

    def take_spare(self, name, net):
        self.taken.append(name)
        self.repurposed[name] = net
        self.unsign(name)
        instance = self.old.instances[name]
        output = instance.pins[self.old.library[instance.cell].outputs[0]]
        self.rewired_nets.add(output)
        self.carried[output] = (net, False)
        return output

    def inverter(self, net, near):
        gate, mapping = self.spare(self.old.library["INVx1_ASAP7_75t_R"], near)
        if gate is None:
            result = self.add_net()
            self.add_cell("INVx1_ASAP7_75t_R", {"A": net, "Y": result})
            return result
        result = self.take_spare(gate, ("inverse", net))
        for pin in mapping:
            if self.old.instances[gate].pins[pin] != net:
                self.reconnections.append((gate, pin, net))
        return result

    def copy_output(self, name, pin, near):
        instance = self.new.instances[name]
        cell = self.new.library[instance.cell]
        gate = None
        if name not in self.copied and all(instance.pins.get(input_pin) for input_pin in cell.inputs):
            gate, mapping = self.spare(cell, near)
        if gate is not None:
            # a dead gate of the same function is rewired instead of copied
            self.copied[name] = gate
            result = self.take_spare(gate, instance.pins[pin])
            self.memo[instance.pins[pin]] = result
            old_instance = self.old.instances[gate]
            for spare_pin, input_pin in mapping.items():
                old_input = old_instance.pins.get(spare_pin)
                realized = self.realize(instance.pins[input_pin], near, old_input)
                if realized != old_input:
                    self.reconnections.append((gate, spare_pin, realized))
            return result
        if name in self.copied and self.copied[name] in self.old.instances:
            return self.memo[instance.pins[pin]]
        if name not in self.copied:
            copy = self.add_cell(instance.cell, {})
            self.copied[name] = copy
            for input_pin in cell.inputs:
                if instance.pins.get(input_pin) is not None:
                    self.cells[copy][1][input_pin] = self.realize(instance.pins[input_pin], near)
        pins = self.cells[self.copied[name]][1]
        if pin not in pins:
            pins[pin] = self.add_net()
        return pins[pin]

    def register_output(self, name, near):
        old_name = self.old_registers.get(register_name(name))
        if old_name is not None:
            return self.nearest_copy(self.old.instances[old_name].pins["QN"], near)
        if name not in self.new_flops:
            self.new_flops[name] = {"QN": self.add_net(), "near": near}
        return self.new_flops[name]["QN"]

    def build(self):
        self.renamed = []
        self.clock_moves = []
        self.sinks = []
        for base, new_name in sorted(self.new_registers.items()):
            old_name = self.old_registers.get(base)
            if old_name is None:
                continue
            if old_name != new_name:
                self.renamed.append((old_name, new_name))
            old_d = self.old.instances[old_name].pins.get("D")
            new_d = self.new.instances[new_name].pins.get("D")
            if not numpy.array_equal(self.old_values[old_d], self.new_values[new_d]) or "register:" + base in self.forced:
                self.sinks.append(("register", old_name, "D", new_d))
            new_clock = clock_root(self.new, new_name)
            if clock_root(self.old, old_name) != new_clock:
                self.clock_moves.append((old_name, new_clock))
        for name in sorted(self.new.of_kind("clock_gate")):
            if name not in self.old.instances:
                raise SystemExit(f"eco: clock gate {name} is new, and new clock gates are not handled")
            old_enable = self.old.instances[name].pins.get("ENA")
            new_enable = self.new.instances[name].pins.get("ENA")
            if not numpy.array_equal(self.old_values[old_enable], self.new_values[new_enable]) or f"clock_gate:{name}" in self.forced:
                self.sinks.append(("clock_gate", name, "ENA", new_enable))
        for name in sorted(self.new.of_kind("macro")):
            if name not in self.old.instances:
                raise SystemExit(f"eco: macro {name} is not in the routed design")
            cell = self.new.library[self.new.instances[name].cell]
            for pin, new_net in sorted(self.new.instances[name].pins.items(), key=lambda item: natural_key(item[0])):
                if cell.directions.get(pin.split("[")[0]) != "input" or new_net is None:
                    continue
                old_net = self.old.instances[name].pins.get(pin)
                if old_net is None or not numpy.array_equal(self.old_values[old_net], self.new_values[new_net]) \
                        or f"macro:{name}/{pin}" in self.forced:
                    self.sinks.append(("macro", name, pin, new_net))
        for port, direction in sorted(self.new.ports.items(), key=lambda item: natural_key(item[0])):
            if direction != "output" or port.startswith(SCAN_PORTS):
                continue
            if port not in self.old.ports:
                raise SystemExit(f"eco: output {port} is not in the routed design")
            if not numpy.array_equal(self.old_values[port], self.new_values[port]) or "port:" + port in self.forced:
                self.sinks.append(("port", port, None, port))

        self.reconnections = []
        self.sink_pins = {(name, pin) if kind != "port" else ("port", name) for kind, name, pin, _ in self.sinks}
        self.find_dead_gates()
        for kind, name, pin, new_net in self.sinks:
            old_net = name if kind == "port" else self.old.instances[name].pins.get(pin)
            # a macro's place is its corner, far from the pin: its old driver stands nearer
            near = (self.place_of(old_net) if kind == "macro" else None) or self.places.get(name)
            net = self.realize(new_net, near, old_net)
            if net == old_net:
                continue
            if kind == "port":
                driver = self.old.driver[name]
                self.reconnections.append((driver[0], driver[1], None))
                self.add_cell("BUFx2_ASAP7_75t_R", {"A": net, "Y": name})
            else:
                self.reconnections.append((name, pin, net))

        self.removed_registers = sorted(name for base, name in self.old_registers.items() if base not in self.new_registers)
        for base, name in sorted(self.new_registers.items()):
            if base not in self.old_registers:
                self.register_output(name, None)
        done = set()
        while set(self.new_flops) - done:
            for name in sorted(set(self.new_flops) - done):
                done.add(name)
                self.new_flops[name]["D"] = self.realize(self.new.instances[name].pins["D"], self.new_flops[name]["near"])

        self.patched = self.apply()
        self.hook_up_flops()
        self.patched = self.apply()
        self.sweep()
        self.patched = self.apply()

    def find_dead_gates(self):
        """Gates of the routed design that feed nothing once the changed inputs let go of their nets; the plan
        may rewire them like its own copies."""
        cut = Netlist()
        cut.ports = {port: direction for port, direction in self.old.ports.items() if ("port", port) not in self.sink_pins}
        cut.aliases = self.old.aliases
        for name, instance in self.old.instances.items():
            cut.instances[name] = Instance(name, instance.cell)
            cut.instances[name].pins = {pin: net for pin, net in instance.pins.items() if (name, pin) not in self.sink_pins}
        cut.index(self.old.library)
        live = live_cells(cut)
        self.free = {name for name in self.old.instances if name not in live and self.old.kind(name) == "logic"}
        self.spares = collections.defaultdict(list)
        for name in sorted(self.free, key=natural_key):
            cell = self.old.library[self.old.instances[name].cell]
            if len(cell.outputs) == 1 and all(self.old.instances[name].pins.get(pin) for pin in cell.inputs + cell.outputs):
                self.spares[cell.name].append(name)

    def apply(self):
        """The routed netlist with the edits so far, as a model for liveness and the check."""
        patched = Netlist()
        patched.top = self.old.top
        patched.ports = dict(self.old.ports)
        renames = dict(self.renamed)
        removed = set(self.removed_registers) | getattr(self, "swept", set())
        for name, instance in self.old.instances.items():
            if name in removed:
                continue
            copy = Instance(renames.get(name, name), instance.cell)
            copy.pins = dict(instance.pins)
            patched.instances[copy.name] = copy
        for name, (cell, pins) in self.cells.items():
            copy = Instance(name, cell)
            copy.pins = dict(pins)
            patched.instances[name] = copy
        for name, flop in self.new_flops.items():
            copy = Instance(name, flop.get("master", sdfh_twin(self.new.instances[name].cell)))
            copy.pins = {pin: flop[pin] for pin in ("D", "QN", "CLK", "SE", "SI") if flop.get(pin)}
            patched.instances[name] = copy
        for name, pin, net in self.reconnections + getattr(self, "chain_edits", []) + getattr(self, "clock_edits", []):
            name = renames.get(name, name)
            if name not in patched.instances:
                continue
            if net is None:
                patched.instances[name].pins.pop(pin, None)
            else:
                patched.instances[name].pins[pin] = net
        patched.index(self.old.library)
        return patched

    def hook_up_flops(self):
        """New flip-flops join the chain and clock leaf of the nearest flip-flop behind the same clock gate."""
        self.chain_edits = []
        self.clock_edits = []
        chains, ends, following = scan_chains(self.old)
        chain_of = {member: port for port, members in chains.items() for member in members}
        lengths = {port: len(members) for port, members in chains.items()}
        removed = set(self.removed_registers)
        for name in self.removed_registers:
            port = chain_of.get(name)
            if port:
                lengths[port] -= 1
            self.unstitch(name, following, ends)
        outputs = {self.old.instances[name].pins["QN"]: name for name in self.removed_registers}
        settled = False
        while not settled:
            settled = True
            for position, (name, pin, net) in enumerate(self.chain_edits):
                if net in outputs:
                    register = outputs[net]
                    inputs = [edit[2] for edit in self.chain_edits if edit[:2] == (register, "SI")]
                    self.chain_edits[position] = (name, pin, inputs[-1] if inputs else self.old.instances[register].pins["SI"])
                    settled = False
        roots = {name: clock_root(self.old, name) for name in self.old.of_kind("flop") if name not in removed}
        self.place_new_cells()
        scan_input = {name: self.old.instances[name].pins["SI"] for name in roots}
        scan_input.update({consumer: net for consumer, pin, net in self.chain_edits if pin == "SI" and consumer in scan_input})
        for name in sorted(self.new_flops):
            flop = self.new_flops[name]
            group = clock_root(self.new, name)
            place = self.new_places.get(name)
            candidates = [other for other, root in roots.items()
                          if root == group and lengths.get(chain_of.get(other), self.chain_limit) < self.chain_limit]
            if not candidates:
                raise SystemExit(f"eco: no chain with room behind {group} for {name}")
            neighbour = min(candidates, key=lambda other: (distance(self.places.get(other), place), natural_key(other)))
            old_neighbour = self.old.instances[neighbour]
            flop.update({"master": sdfh_twin(self.new.instances[name].cell), "CLK": old_neighbour.pins["CLK"],
                         "SE": old_neighbour.pins["SE"], "SI": scan_input[neighbour], "group": group,
                         "neighbour": neighbour, "chain": chain_of.get(neighbour)})
            self.chain_edits.append((neighbour, "SI", flop["QN"]))
            scan_input[neighbour] = flop["QN"]
            lengths[chain_of[neighbour]] += 1
        for name, group in self.clock_moves:
            place = self.places.get(name)
            leaves = [other for other, root in roots.items() if root == group]
            if not leaves:
                raise SystemExit(f"eco: no clock leaf behind {group} for {name}")
            nearest = min(leaves, key=lambda other: (distance(self.places.get(other), place), natural_key(other)))
            self.clock_edits.append((name, "CLK", self.old.instances[nearest].pins["CLK"]))

    def unstitch(self, name, following, ends):
        """Takes a removed flip-flop out of its chain: the pin that read its scan output reads its scan input."""
        scan_input = self.old.instances[name].pins["SI"]
        output = self.old.instances[name].pins["QN"]
        readers = [(follower, self.old.instances[follower].pins["SI"], "SI") for follower in following.get(name, [])]
        readers += [("port", port, port) for port, end in ends.items() if end == name]
        for reader, net, pin in readers:
            while net != output:
                reader, _ = self.old.driver[net]
                cell = self.old.library[self.old.instances[reader].cell]
                pin = cell.inputs[0]
                net = self.old.instances[reader].pins[pin]
            if reader == "port":
                self.add_cell("BUFx2_ASAP7_75t_R", {"A": scan_input, "Y": pin})
            else:
                self.chain_edits.append((reader, pin, scan_input))

    def place_new_cells(self):
        """New cells at the mean place of what they connect to, so that legalization starts near their logic."""
        patched = self.apply()
        added = set(self.cells) | set(self.new_flops)
        self.new_places = {}
        neighbours = collections.defaultdict(list)
        for name in added:
            for net in patched.instances[name].pins.values():
                pins = patched.loads.get(net, []) + ([patched.driver[net]] if net in patched.driver else [])
                if len(pins) > 32:
                    continue
                neighbours[name].extend(other for other, _ in pins if other != name and other in patched.instances)
        centre = mean([place for place in self.places.values()]) if self.places else (0.0, 0.0)
        for _ in range(30):
            for name in sorted(added):
                known = [self.places.get(other) or self.new_places.get(other) for other in neighbours[name]]
                known = [place for place in known if place]
                if name in self.new_flops and self.new_flops[name].get("near"):
                    known.append(self.new_flops[name]["near"])
                self.new_places[name] = mean(known) if known else self.new_places.get(name, centre)

    def sweep(self):
        """Cells that fed a register, macro or port before the edits and feed none after them."""
        before = live_cells(self.old)
        after = live_cells(self.patched)
        self.swept = {name for name in before - after if name in self.old.instances and self.old.kind(name) in ("logic", "tie0", "tie1", "clock_gate")}
        patched = self.apply()
        old_nets = set(self.old.driver) | set(self.old.loads)
        self.removed_nets = sorted(net for net in old_nets if net not in patched.driver and not patched.loads.get(net)
                                   and net not in self.old.ports and not net.startswith("const"))


def identity(cell):
    if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    return cell.functions[cell.outputs[0]].replace(" ", "").strip("()") == cell.inputs[0]


def negation(cell):
    if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    return cell.functions[cell.outputs[0]].replace(" ", "").strip("()") == "!" + cell.inputs[0]


def truth_table(cell, pins, complemented, output=None):
    """The cell's output over every assignment of its pins, in the given order."""
    positions = numpy.arange(1 << len(pins), dtype=numpy.uint64)
    values = {pin: ((positions >> numpy.uint64(index)) & numpy.uint64(1)).astype(bool) for index, pin in enumerate(pins)}
    if complemented:
        values = {pin: ~value for pin, value in values.items()}
    output = output or cell.outputs[0]
    if output not in cell.compiled:
        cell.compiled[output] = compile_function(cell.functions[output])
    return numpy.asarray(cell.compiled[output](values), dtype=bool)


MAPPINGS = {}


def pin_mapping(spare, cell):
    """Which of the cell's inputs each input of the spare cell takes so that both compute the same function:
    the same pins where the functions agree, or else the first assignment, with every input of the cell used,
    that agrees; None where no assignment does or there are too many to try."""
    key = (spare.name, cell.name)
    if key in MAPPINGS:
        return MAPPINGS[key]
    pins = sorted(cell.inputs)
    spare_pins = sorted(spare.inputs)
    table = truth_table(cell, pins, False)
    MAPPINGS[key] = None
    if spare_pins == pins and numpy.array_equal(truth_table(spare, pins, False), table):
        MAPPINGS[key] = {pin: pin for pin in pins}
    elif len(pins) < len(spare_pins) <= len(pins) + 3 and len(pins) ** len(spare_pins) <= 8192:
        positions = numpy.arange(1 << len(pins), dtype=numpy.uint64)
        columns = [((positions >> numpy.uint64(index)) & numpy.uint64(1)).astype(bool) for index in range(len(pins))]
        if spare.outputs[0] not in spare.compiled:
            spare.compiled[spare.outputs[0]] = compile_function(spare.functions[spare.outputs[0]])
        function = spare.compiled[spare.outputs[0]]
        for choice in itertools.product(range(len(pins)), repeat=len(spare_pins)):
            if len(set(choice)) == len(pins) and numpy.array_equal(
                    numpy.asarray(function({pin: columns[index] for pin, index in zip(spare_pins, choice)}), dtype=bool), table):
                MAPPINGS[key] = {pin: pins[index] for pin, index in zip(spare_pins, choice)}
                break
    return MAPPINGS[key]


def live_cells(netlist):
    live = set()
    frontier = []
    for name, instance in netlist.instances.items():
        if netlist.library[instance.cell].kind in ("flop", "macro"):
            live.add(name)
            frontier.extend(instance.pins[pin] for pin in instance.pins if pin not in netlist.library[instance.cell].outputs
                            and netlist.library[instance.cell].directions.get(pin.split("[")[0]) != "output")
    frontier.extend(port for port, direction in netlist.ports.items() if direction == "output")
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        if source[0] == "alias":
            frontier.append(source[1])
            continue
        if source[0] not in live:
            live.add(source[0])
            instance = netlist.instances[source[0]]
            cell = netlist.library[instance.cell]
            frontier.extend(instance.pins.get(pin) for pin in cell.inputs)
    return live


def sdfh_twin(cell):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$", cell)
    if not match:
        raise SystemExit(f"eco: {cell} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def distance(first, second):
    if not first or not second:
        return 0.0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(places):
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


# output

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(name):
    return "{" + odb_name(name) + "}"


def net_tcl(name):
    return "{" + name + "}"


def write_edits(plan, path):
    renames = dict(plan.renamed)
    lines = []
    lines.append("# nets")
    for net in plan.nets:
        lines.append(f"add_net {net_tcl(net)}")
    lines.append("")
    lines.append("# cells")
    for name, (cell, _) in sorted(plan.cells.items(), key=lambda item: natural_key(item[0])):
        x, y = plan.new_places[name]
        lines.append(f"add_cell {tcl(name)} {cell} {x:.3f} {y:.3f}")
    for name in sorted(plan.new_flops):
        flop = plan.new_flops[name]
        x, y = plan.new_places[name]
        lines.append(f"add_cell {tcl(name)} {flop['master']} {x:.3f} {y:.3f}")
    if plan.renamed:
        lines.append("")
        lines.append("# registers renamed as in the revised netlist")
        for old_name, new_name in plan.renamed:
            lines.append(f"rename_cell {tcl(old_name)} {tcl(new_name)}")
    lines.append("")
    lines.append("# changed inputs of registers, clock gates, macros and ports")
    for name, pin, net in plan.reconnections:
        name = renames.get(name, name)
        lines.append(f"detach {tcl(name)} {pin}")
        if net is not None:
            lines.append(f"attach {tcl(name)} {pin} {net_tcl(net)}")
    lines.append("")
    lines.append("# pins of the added cells")
    for name, (cell, pins) in sorted(plan.cells.items(), key=lambda item: natural_key(item[0])):
        for pin, net in sorted(pins.items()):
            lines.append(f"attach {tcl(name)} {pin} {net_tcl(net)}")
    for name in sorted(plan.new_flops):
        flop = plan.new_flops[name]
        for pin in ("D", "CLK", "SE", "SI", "QN"):
            lines.append(f"attach {tcl(name)} {pin} {net_tcl(flop[pin])}")
    if plan.chain_edits or plan.clock_edits:
        lines.append("")
        lines.append("# scan chains and clock leaves")
        for name, pin, net in plan.chain_edits + plan.clock_edits:
            name = renames.get(name, name)
            lines.append(f"detach {tcl(name)} {pin}")
            lines.append(f"attach {tcl(name)} {pin} {net_tcl(net)}")
    lines.append("")
    lines.append("# removed registers and dead logic")
    for name in plan.removed_registers:
        lines.append(f"remove_cell {tcl(name)}")
    for name in sorted(plan.swept, key=natural_key):
        lines.append(f"remove_cell {tcl(name)}")
    for net in plan.removed_nets:
        lines.append(f"remove_net {net_tcl(net)}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def touched_nets(plan):
    renames = {new: old for old, new in plan.renamed}

    def pins(netlist, net, rename):
        terminals = list(netlist.loads.get(net, [])) + ([netlist.driver[net]] if net in netlist.driver else [])
        return sorted((rename.get(name, name), pin) for name, pin in terminals)

    nets = set(plan.patched.driver) | set(plan.patched.loads)
    touched = [net for net in nets if not net.startswith("const")
               and pins(plan.patched, net, renames) != pins(plan.old, net, {})]
    return sorted(touched, key=natural_key)


def write_report(plan, faults, constants, proof, path, touched):
    added = collections.Counter(cell for cell, _ in plan.cells.values())
    added.update(flop["master"] for flop in plan.new_flops.values())
    removed = collections.Counter(plan.old.instances[name].cell for name in list(plan.swept) + plan.removed_registers)
    lines = []
    lines.append(f"routed design: {len(plan.old.instances)} cells, {len(plan.old_registers)} registers")
    lines.append(f"revised design: {len(plan.new.instances)} cells, {len(plan.new_registers)} registers")
    lines.append(f"signatures: {VECTORS} random vectors")
    lines.append("")
    lines.append(f"changed inputs: {len(plan.sinks)}")
    for kind, name, pin, _ in plan.sinks:
        lines.append(f"  {kind}\t{name}{'/' + pin if pin and kind != 'register' else ''}")
    lines.append(f"new registers: {len(plan.new_flops)}")
    for name in sorted(plan.new_flops):
        flop = plan.new_flops[name]
        lines.append(f"  {name}\t{flop['master']}\tclock {flop['group']}\tleaf {flop['CLK']}\tchain {flop['chain']}\tbefore {flop['neighbour']}")
    lines.append(f"removed registers: {len(plan.removed_registers)}")
    for name in plan.removed_registers:
        lines.append(f"  {name}")
    lines.append(f"renamed registers: {len(plan.renamed)}")
    for old_name, new_name in plan.renamed:
        lines.append(f"  {old_name} -> {new_name}")
    lines.append(f"registers moved to another clock gate: {len(plan.clock_moves)}")
    for name, group in plan.clock_moves:
        lines.append(f"  {name} -> {group}")
    lines.append("")
    lines.append(f"cells added: {sum(added.values())}")
    for cell, count in sorted(added.items()):
        lines.append(f"  {cell}\t{count}")
    lines.append(f"cells removed: {sum(removed.values())}")
    for cell, count in sorted(removed.items()):
        lines.append(f"  {cell}\t{count}")
    lines.append(f"cells of the routed design rewired: {len(plan.repurposed)}, {len(plan.taken)} of them dead gates taken for revised gates")
    lines.append(f"nets added: {len(plan.nets)}")
    lines.append(f"nets removed: {len(plan.removed_nets)}")
    lines.append(f"nets reconnected: {len([net for net in touched if net not in set(plan.nets)])}")
    lines.append("")
    lines.append(f"check of the edited model against the revised netlist: {'pass' if not faults else 'FAIL'}")
    lines.append(f"  points tied to a constant on both sides: {constants}")
    lines.append(f"  proof of the points too rare for the vectors: {proof or 'none needed'}")
    for fault in faults:
        lines.append(f"  {fault}")
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as out:
            out.write(text)
    return text


def write_flops(plan, path):
    with open(path, "w") as out:
        out.write("register\tcell\tclock_gate\tclock_net\tchain\tbefore\tx\ty\n")
        for name in sorted(plan.new_flops):
            flop = plan.new_flops[name]
            x, y = plan.new_places[name]
            out.write(f"{odb_name(name)}\t{flop['master']}\t{flop['group']}\t{flop['CLK']}\t{flop['chain']}\t"
                      f"{odb_name(flop['neighbour'])}\t{x:.3f}\t{y:.3f}\n")


# spare modules feed nothing, and the edit leaves them where they are
SPARE = re.compile(r"spare_\d+_")


def load(path, library):
    netlist = read_verilog(path)
    netlist.instances = {name: instance for name, instance in netlist.instances.items() if not SPARE.match(name)}
    netlist.index(library)
    return netlist


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan_command = commands.add_parser("plan")
    plan_command.add_argument("--routed", required=True)
    plan_command.add_argument("--def", dest="def_path", required=True)
    plan_command.add_argument("--revised", required=True)
    plan_command.add_argument("--out", required=True)
    plan_command.add_argument("--dry-run", action="store_true")
    check_command = commands.add_parser("check")
    check_command.add_argument("--edited", required=True)
    check_command.add_argument("--revised", required=True)
    for command in (plan_command, check_command):
        command.add_argument("--chain-limit", type=int, default=int(os.environ.get("SCAN_MAX_LENGTH", 600)))
    arguments = parser.parse_args()

    library = read_liberty(os.environ["LIBS"].split())
    if arguments.command == "check":
        edited = load(arguments.edited, library)
        revised = load(arguments.revised, library)
        faults, undecided, constants = compare(edited, revised, simulate(edited), simulate(revised), arguments.chain_limit)
        print(f"eco check: {len(registers(revised))} registers, {len(revised.of_kind('clock_gate'))} clock gates, "
              f"{len(revised.of_kind('macro'))} macros, {VECTORS} vectors, {constants} points tied to a constant, "
              f"{len(undecided)} points too rare for the vectors")
        for fault in faults[:50]:
            print(f"eco check: {fault}")
        if not faults and undecided:
            try:
                points, verdict = prove(edited, revised, undecided)
                print(f"eco check: proof of the {points} points too rare for the vectors: {verdict}")
            except (ProofFailure, OSError, subprocess.SubprocessError) as failure:
                faults.append(f"proof: {failure}")
                print(f"eco check: proof: {failure}")
        if faults:
            print(f"eco check: FAIL, {len(faults)} faults")
            sys.exit(1)
        print("eco check: pass")
        return

    old = load(arguments.routed, library)
    new = load(arguments.revised, library)
    forced = set()
    while True:
        plan = Plan(old, new, read_places(arguments.def_path), NEW_PREFIX, arguments.chain_limit, forced)
        plan.build()
        faults, undecided, constants = compare(plan.patched, new, simulate(plan.patched), plan.new_values, arguments.chain_limit)
        proof = None
        if not faults and undecided:
            try:
                proof = f"{len(undecided)} points, " + prove(plan.patched, new, undecided)[1]
            except ProofFailure as failure:
                failing = set(re.findall(r"'([a-z_]+:[^']+)'", str(failure))) - forced
                if not failing:
                    faults.append(f"proof: {failure}")
                else:
                    # a point whose change only rare vectors show is rebuilt like any other changed point
                    forced |= failing
                    continue
        break
    touched = touched_nets(plan)
    os.makedirs(arguments.out, exist_ok=True)
    report = write_report(plan, faults, constants, proof, None if arguments.dry_run else os.path.join(arguments.out, "report.txt"), touched)
    print(report, end="")
    if faults:
        sys.exit(1)
    if arguments.dry_run:
        return
    write_edits(plan, os.path.join(arguments.out, "edits.tcl"))
    write_flops(plan, os.path.join(arguments.out, "new_flops.tsv"))
    with open(os.path.join(arguments.out, "touched_nets.txt"), "w") as out:
        out.write("".join(net + "\n" for net in touched))


if __name__ == "__main__":
    main()
