import re
import sys
import time
from pathlib import Path

import gate_netlist as gates
from gate_netlist import NetlistError

CLOCKS = ("clk_core", "clk_fab")
SHIFT_PERIOD_NS = 10
PATTERN_MARGIN = 64
LANE_CHAIN_BASE = 9
CODEBOOK_CHAIN_BASE = 49
PARTITION_CHAINS = 10


def plain(name):
    """Instance names as the chain report writes them, without escapes."""
    return name.lstrip("\\").replace("\\", "")


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# spare modules of the spares stage: cells spare_M_K, tie cells spare_M_tieK
# driving the nets spare_M_lowK
SPARE_CELL = re.compile(r"spare_\d+_\d+$")
SPARE_TIE = re.compile(r"spare_\d+_tie\d+$")


def tie_nets(module):
    """The nets that the spare modules' tie cells drive."""
    nets = set()
    for instance in module.instances:
        if SPARE_TIE.match(plain(instance.name)) and instance.cell.startswith("TIELO"):
            nets.update(instance.pins.get("L", []))
    return nets


def unused_spare(instance, ties):
    """A spare flip-flop that is still a spare: every input on a spare tie
    net. A spare that a change has used must be on a chain like any other."""
    if not SPARE_CELL.match(plain(instance.name)):
        return False
    inputs = [instance.pins.get(pin) for pin in ("CLK", "D", "SE", "SI")]
    return all(bits and all(bit in ties for bit in bits) for bits in inputs)


def is_plain_register(cell):
    return re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", cell) is not None


def port_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def top_chain_of(instance, pin):
    """Top scan port that a partition chain belongs to, by the interface's
    numbering: 9 + 10 l + j for lane l, 49 + j for the codebook."""
    index = port_index(pin, "scan_in")
    match = re.fullmatch(r"\\?u_lane(\d)", instance.name)
    if match and index is not None:
        return LANE_CHAIN_BASE + PARTITION_CHAINS * int(match.group(1)) + index
    if re.fullmatch(r"\\?u_codebook", instance.name) and index is not None:
        return CODEBOOK_CHAIN_BASE + index
    return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.members = []
        self.length = 0
        self.parity = 0
        self.domain = None
        self.segments = []
        self.error = None


class Level:
    """One level's netlist with its chains traced."""

    def __init__(self, name, module, directions, partitions):
        self.name = name
        self.module = module
        self.graph = gates.Graph(module, directions)
        self.partitions = partitions
        self.chains = []
        self.problems = []
        self.spare_flops = []
        self.clock_cache = {}

    def follow(self, net):
        """Scan inputs and scan_out ports that a net reaches past buffers and
        inverters, each with the inversions on its way."""
        hits = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            net, parity = pending.pop()
            for instance, pin in self.graph.loads.get(net, []):
                if instance is None:
                    if port_index(pin, "scan_out") is not None:
                        hits.append(("port", pin, parity))
                    continue
                kind = gates.buffer_kind(instance.cell)
                if kind and pin == "A":
                    output = self.graph.net_of(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, parity ^ (kind == "inverter")))
                elif is_scan_flop(instance.cell) and pin == "SI":
                    hits.append(("flop", instance, parity))
                elif instance.cell in self.partitions and port_index(pin, "scan_in") is not None:
                    hits.append(("partition", (instance, pin), parity))
        return hits

    def clock_of(self, net):
        """Clock port behind a clock pin, through buffers and clock gates."""
        start = net
        if start in self.clock_cache:
            return self.clock_cache[start]
        for _ in range(64):
            drivers = self.graph.drivers.get(net, [])
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            if instance is None:
                self.clock_cache[start] = pin
                return pin
            if gates.buffer_kind(instance.cell):
                net = self.graph.net_of(instance, "A")
            elif instance.cell.startswith("ICG"):
                net = self.graph.net_of(instance, "CLK")
            else:
                break
            if net is None:
                break
        self.clock_cache[start] = None
        return None

    def trace(self):
        self.trace_chains()
        self.chains.sort(key=lambda chain: chain.index)

    def trace_chains(self):
        ports = self.module.ports
        if "scan_in" not in ports or "scan_out" not in ports:
            raise NetlistError(f"{self.name}: no scan_in or scan_out port")
        flops = [instance for instance in self.module.instances if is_scan_flop(instance.cell)]
        plain_registers = [instance for instance in self.module.instances if is_plain_register(instance.cell)]
        if plain_registers:
            self.problems.append(f"{len(plain_registers)} registers that are not SDFH flip-flops, "
                                 f"such as {plain(plain_registers[0].name)}")
        on_chain = {}
        for bit in self.module.bits("scan_in"):
            chain = Chain(port_index(bit, "scan_in"))
            self.chains.append(chain)
            net = self.graph.find(bit)
            while chain.error is None:
                hits = self.follow(net)
                if len(hits) != 1:
                    where = plain(chain.members[-1].name) if chain.members else bit
                    chain.error = f"after {where} the chain reaches {len(hits)} scan inputs or ports, not one"
                    break
                kind, target, inversions = hits[0]
                chain.parity ^= inversions
                if kind == "port":
                    if port_index(target, "scan_out") != chain.index:
                        chain.error = f"ends at {target}, not scan_out[{chain.index}]"
                    break
                if kind == "flop":
                    if target.name in on_chain:
                        chain.error = f"reaches {plain(target.name)} again, which chain {on_chain[target.name]} holds"
                        break
                    on_chain[target.name] = chain.index
                    chain.members.append(target)
                    chain.length += 1
                    chain.parity ^= 1
                    clock = self.clock_of(self.graph.net_of(target, "CLK"))
                    if clock is None:
                        chain.error = f"no clock port behind {plain(target.name)}"
                        break
                    if chain.domain not in (None, clock):
                        chain.error = f"mixes {chain.domain} and {clock} at {plain(target.name)}"
                        break
                    chain.domain = clock
                    net = self.graph.net_of(target, "QN")
                    if net is None:
                        chain.error = f"{plain(target.name)} has no QN net"
                        break
                    continue
                instance, pin = target
                inner_chain = port_index(pin, "scan_in")
                expected = top_chain_of(instance, pin)
                if expected != chain.index:
                    chain.error = f"enters {plain(instance.name)}.{pin}, which belongs to top chain {expected}"
                    break
                inner = self.partitions[instance.cell].chains[inner_chain]
                if inner.error:
                    chain.error = f"{plain(instance.name)} chain {inner_chain} is broken: {inner.error}"
                    break
                chain.segments.append((plain(instance.name), inner_chain, inner.length))
                chain.length += inner.length
                chain.parity ^= inner.parity
                clock = self.clock_of(self.graph.net_of(instance, inner.domain))
                if clock is None:
                    chain.error = f"no clock port behind {plain(instance.name)}.{inner.domain}"
                    break
                if chain.domain not in (None, clock):
                    chain.error = f"mixes {chain.domain} and {clock} at {plain(instance.name)}"
                    break
                chain.domain = clock
                net = self.graph.net_of(instance, "scan_out", inner_chain)
                if net is None:
                    chain.error = f"{plain(instance.name)}.scan_out[{inner_chain}] is open"
                    break
        missing = [flop for flop in flops if flop.name not in on_chain]
        ties = tie_nets(self.module)
        self.spare_flops = [flop for flop in missing if unused_spare(flop, ties)]
        missing = [flop for flop in missing if flop not in self.spare_flops]
        if missing:
            self.problems.append(f"{len(missing)} scan flip-flops on no chain, such as {plain(missing[0].name)}")
        if not flops:
            self.problems.append("no scan flip-flop")

    def compare_report(self, report_path):
        """The traced chains against the flow's chain report."""
        if not report_path.exists():
            self.problems.append(f"chain report {report_path} is missing")
            return 0
        lines = report_path.read_text().splitlines()
        header = lines[0].split("\t") if lines else []
        if header[:5] != ["chain", "domain", "length", "first", "last"]:
            self.problems.append(f"chain report {report_path} has an unknown header")
            return 0
        reported = {}
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) < 5 or not fields[0].isdigit() or not fields[2].isdigit():
                self.problems.append(f"chain report line not understood: {line!r}")
                continue
            reported[int(fields[0])] = (fields[1], int(fields[2]), plain(fields[3]), plain(fields[4]))
        compared = 0
        for chain in self.chains:
            if chain.segments:
                continue
            compared += 1
            if chain.index not in reported:
                self.problems.append(f"chain {chain.index} is not in the chain report")
                continue
            if chain.error:
                continue
            domain, length, first, last = reported[chain.index]
            traced = (chain.domain, chain.length, plain(chain.members[0].name), plain(chain.members[-1].name))
            if traced != (domain, length, first, last):
                self.problems.append(f"chain {chain.index} traced as {traced[0]}, {traced[1]} cells, "
                                     f"{traced[2]} to {traced[3]}; the report gives {domain}, {length}, {first} to {last}")
        extra = sorted(set(reported) - {chain.index for chain in self.chains})
        if extra:
            self.problems.append(f"the chain report lists chains {extra}, which the netlist lacks")
        return compared


def lfsr_bits(seed, count):
    state = (seed * 40503 + 1) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits


def patterns(chain_count, cycles):
    """A walking one, an alternating run and a pseudo-random tail, different
    on every chain so that crossed chains show."""
    table = []
    for index in range(chain_count):
        head = [1] + [0] * 15 + [index % 2, 1 - index % 2] * 16
        table.append((head + lfsr_bits(index + 1, cycles))[:cycles])
    return table


def harness(module, chain_count, cycles):
    connections = []
    for port, (direction, width) in module.ports.items():
        if direction == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port in CLOCKS:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port.startswith("rst_"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    ports = ",\n    ".join(connections)
    half = SHIFT_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int Chains = {chain_count};
  localparam int Cycles = {cycles};

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in;
  wire [Chains-1:0] scan_out;
  logic [Chains-1:0] pattern [Cycles];
  integer samples;

  {module.name} u_dut (
    {ports}
  );

  always #{half} clock = ~clock;

  // inputs change 2 ns after the rising edge, and scan_out is sampled there
  // before they change
  initial begin
    $readmemb("pattern.txt", pattern);
    samples = $fopen("scan_out.txt", "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(posedge clock);
      #2;
      $fdisplay(samples, "%b", scan_out);
      if (cycle + 1 < Cycles)
        scan_in = pattern[cycle + 1];
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""


def fits(samples, pattern, length, parity):
    """Whether every sample from the chain's fill on is the pattern bit that
    entered length edges before, with the given inversion."""
    for cycle in range(length - 1, len(samples)):
        if samples[cycle] != str(pattern[cycle - length + 1] ^ parity):
            return False
    return True


def describe(samples, pattern):
    known = [cycle for cycle, value in enumerate(samples) if value in "01"]
    if not known:
        return "scan_out stays unknown"
    for length in range(1, len(samples) - 32):
        for parity in (0, 1):
            if fits(samples, pattern, length, parity):
                return f"scan_out fits a chain of {length} with {'odd' if parity else 'even'} inversion"
    unknown = len(samples) - len(known)
    return f"scan_out fits no chain length ({unknown} unknown samples, first known at cycle {known[0]})"


def simulate(level, netlists, work, options):
    chain_count = len(level.chains)
    longest = max(chain.length for chain in level.chains)
    cycles = 2 * longest + PATTERN_MARGIN
    table = patterns(chain_count, cycles)
    work.mkdir(parents=True, exist_ok=True)
    (work / "pattern.txt").write_text("".join(
        "".join(str(table[index][cycle]) for index in reversed(range(chain_count))) + "\n"
        for cycle in range(cycles)))
    (work / "scan_shift_tb.sv").write_text(harness(level.module, chain_count, cycles))
    cells = set()
    for path in netlists:
        cells |= set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL))\s", path.read_text(), flags=re.M))
    (work / "cells_vt.v").write_text(gates.vt_wrappers(cells, gates.cell_pin_directions()))
    output = work / "scan_out.txt"
    if output.exists():
        output.unlink()
    files = [work / "scan_shift_tb.sv", work / "cells_vt.v"] + list(netlists) + sorted(gates.MODEL_DIR.glob("*.sv"))
    command = gates.simulator_command(options, files, "scan_shift_tb")
    start = time.time()
    status = gates.run_simulator(command, work, work / "sim.log", options.timeout)
    seconds = time.time() - start
    if status != 0:
        raise NetlistError(f"simulation ended with status {status} (log {work / 'sim.log'})")
    if not output.exists():
        raise NetlistError(f"simulation wrote no samples (log {work / 'sim.log'})")
    rows = output.read_text().split()
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        raise NetlistError(f"{output}: {len(rows)} samples of the {cycles} expected, or of the wrong width")
    samples = [[row[chain_count - 1 - index] for row in rows] for index in range(chain_count)]
    return table, samples, cycles, seconds


def check_level(name, levels, netlists, options):
    level = levels[name]
    # the ECO writes the chains that it changed into a report of its own,
    # revision C's metal-only change keeps revision B's chains, and revision
    # D's codebook is stitched again while its lane and tops are revision C's
    revision = options.revision
    if revision == "c" or (revision == "d" and name != "codebook"):
        revision = "b"
    stage = "scan_stitch" if revision in ("a", "d") else "eco"
    report = gates.level_folder(options.build, name, revision) / stage / "chains.txt"
    compared = level.compare_report(report)
    failures = list(level.problems)
    print(f"== {name}: {netlists[0]}")
    print(f"   {compared} chains traced in the netlist compared with the flow's chain report {report}")
    if name == "top":
        print("   the partitions are placed blocks in the top netlist, so chains 0 to 8 are traced in the top's")
        print("   own netlist and every partition chain in its partition's netlist; the top's scan ports are")
        print("   traced to the partitions' pins, and the simulation puts the partition netlists in the blocks")
    table, samples, cycles, seconds = simulate(level, netlists, Path(options.work) / name, options)
    print(f"   {len(level.chains)} chains, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, simulated in {seconds:.1f} s")
    print(f"   {'chain':>5}  {'clock':8} {'length':>6}  {'parity':6}  result")
    for chain in level.chains:
        observed = samples[chain.index]
        if chain.error:
            result = f"FAIL cannot trace: {chain.error}; {describe(observed, table[chain.index])}"
        elif any(value in "01" for value in observed[:chain.length - 1]):
            result = f"FAIL scan_out known before the chain has filled; {describe(observed, table[chain.index])}"
        elif not fits(observed, table[chain.index], chain.length, chain.parity):
            result = f"FAIL {describe(observed, table[chain.index])}"
        else:
            result = "pass"
        if result != "pass":
            failures.append(f"chain {chain.index}: {result[5:]}")
        through = "".join(f", {segment[0]} chain {segment[1]} ({segment[2]})" for segment in chain.segments)
        parity = "odd" if chain.parity else "even"
        print(f"   {chain.index:>5}  {chain.domain or '?':8} {chain.length:>6}  {parity:6}  {result}{through}")
    if level.spare_flops:
        print(f"   {len(level.spare_flops)} spare flip-flops off the chains, every input on a spare tie cell, "
              f"such as {plain(level.spare_flops[0].name)}")
    for problem in level.problems:
        print(f"   FAIL {problem}")
    print(f"   {name}: {'FAIL' if failures else 'PASS'}")
    return failures


def main():
    options = gates.check_options("build/checks/scan_shift")
    paths = gates.level_netlists(options)

    modules = {}
    for name, path in paths.items():
        modules[name] = gates.read_netlist(path)[gates.LEVELS[name]]
    partition_modules = {modules[name].name: modules[name] for name in modules if name != "top"}
    directions = gates.directions_for(partition_modules)

    levels = {}
    for name in ("lane", "codebook", "top"):
        if name not in modules:
            continue
        partitions = {cell: levels[gates.PARTITIONS[cell]] for cell in partition_modules if gates.PARTITIONS[cell] in levels}
        level = Level(name, modules[name], directions, partitions)
        if level.graph.unknown_cells - set(partition_modules):
            raise NetlistError(f"{name}: cells without a model: {sorted(level.graph.unknown_cells)}")
        level.trace()
        levels[name] = level

    failures = {}
    for name in options.levels:
        netlists = [paths[name]]
        if name == "top":
            netlists += [paths["lane"], paths["codebook"]]
        failures[name] = check_level(name, levels, netlists, options)

    print("== summary")
    for name in options.levels:
        level = levels[name]
        lengths = sorted({chain.length for chain in level.chains})
        print(f"   {name}: {len(level.chains)} chains, lengths {lengths[0]} to {lengths[-1]}, "
              f"{'FAIL (' + str(len(failures[name])) + ')' if failures[name] else 'PASS'}")
    if any(failures.values()):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        gates.fail(str(error))
