import argparse
import re
import subprocess
import sys
from pathlib import Path

import gate_netlist as gates
import scan_shift
from gate_netlist import NetlistError

SCRIPTS = Path(__file__).resolve().parent


def reference(net):
    """A net as the netlist writes it; an escaped name needs its space."""
    return f"{net} " if net.startswith("\\") else net


def edit_pin(text, instance, pin, net):
    """The netlist text with one pin of one instance connected to net, or
    left open where net is empty."""
    header = re.compile(r"(?<=\s)" + re.escape(instance.name) + r"\s*\(")
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise NetlistError(f"{instance.name} found {len(matches)} times in the netlist")
    start = matches[0].end()
    end = text.index(");", start)
    block = text[start:end]
    connection = re.compile(r"\." + pin + r"\((?:\\\S+ |[^()])*\)")
    if len(connection.findall(block)) != 1:
        raise NetlistError(f"{instance.name} has no single pin {pin}")
    block = connection.sub(lambda _: f".{pin}({reference(net)})", block)
    return text[:start] + block + text[end:]


def traced(path, name):
    module = gates.read_netlist(path)[gates.LEVELS[name]]
    level = scan_shift.Level(name, module, gates.directions_for({}), {})
    level.trace()
    return level


def scan_mutations(path):
    """Bad copies of a partition netlist, each with the text that its run
    must print."""
    text = path.read_text()
    level = traced(path, "lane")
    graph = level.graph
    chains = level.chains
    mutations = {}

    victim = chains[3].members[len(chains[3].members) // 2]
    mutations["open"] = (
        f"SI of {scan_shift.plain(victim.name)} in chain 3 left open",
        edit_pin(text, victim, "SI", ""), [r"^\s+3 .*FAIL cannot trace"])

    victim = chains[5].members[len(chains[5].members) // 2]
    mutations["scan_enable"] = (
        f"SE of {scan_shift.plain(victim.name)} in chain 5 tied low",
        edit_pin(text, victim, "SE", "1'b0"), [r"^\s+5 .*FAIL scan_out"])

    index = len(chains[1].members) // 2
    first = chains[1].members[index]
    second = chains[2].members[index]
    crossed = edit_pin(text, first, "SI", graph.net_of(second, "SI"))
    crossed = edit_pin(crossed, second, "SI", graph.net_of(first, "SI"))
    mutations["crossed"] = (
        f"SI of {scan_shift.plain(first.name)} (chain 1) and {scan_shift.plain(second.name)} (chain 2) exchanged",
        crossed, [r"^\s+1 .*FAIL cannot trace", r"^\s+2 .*FAIL cannot trace"])

    # two neighbours exchange places; the shift cannot see this, since every
    # stage is the same inverting flip-flop, so the chain report catches it
    members = chains[7].members
    first, second, after = members[0], members[1], members[2]
    swapped = edit_pin(text, second, "SI", graph.net_of(first, "SI"))
    swapped = edit_pin(swapped, first, "SI", graph.net_of(second, "QN"))
    swapped = edit_pin(swapped, after, "SI", graph.net_of(first, "QN"))
    mutations["order"] = (
        f"{scan_shift.plain(first.name)} and {scan_shift.plain(second.name)} exchanged at the head of chain 7",
        swapped, [r"chain 7 traced as .* the report gives"])
    # a spare flip-flop whose scan enable a change has taken from its tie
    # cell is no longer a spare, and must be on a chain
    if level.spare_flops:
        spare = level.spare_flops[0]
        mutations["spare"] = (
            f"SE of spare flip-flop {scan_shift.plain(spare.name)} taken from its tie cell to scan_en",
            edit_pin(text, spare, "SE", graph.net_of(victim, "SE")),
            [r"FAIL 1 scan flip-flops on no chain, such as " + re.escape(scan_shift.plain(spare.name))])
    else:
        print("scan-shift self-test: the lane netlist at this stage has no spare flip-flop, so the spare case is left out")
    return {label: ("lane",) + mutation for label, mutation in mutations.items()}


def gate_mutation(path):
    """The top with one clock gate's test enable tied low, so that its
    registers shift only where the functional enable happens to be high."""
    text = path.read_text()
    module = gates.read_netlist(path)["vqd_top"]
    gate = next((instance for instance in module.instances if instance.cell.startswith("ICG")), None)
    if gate is None:
        raise NetlistError("the top has no clock gate to break")
    return {"gate_enable": ("top", f"SE of clock gate {scan_shift.plain(gate.name)} tied low",
                            edit_pin(text, gate, "SE", "1'b0"), [r"^\s+\d+ .*FAIL scan_out"])}


def valid_register(graph, port):
    """The flip-flop behind an output port, through buffers."""
    net = graph.find(port)
    for _ in range(16):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] is None:
            break
        instance, pin = drivers[0]
        if scan_shift.is_scan_flop(instance.cell):
            return instance
        if not gates.buffer_kind(instance.cell):
            break
        net = graph.net_of(instance, "A")
    raise NetlistError(f"no flip-flop found behind {port}")


def reset_mutations(paths):
    mutations = {}
    for name, port in (("lane", "idx_valid"), ("codebook", "ret_valid[0]"), ("top", "vec_tvalid")):
        text = paths[name].read_text()
        module = gates.read_netlist(paths[name])[gates.LEVELS[name]]
        bus = port.split("[")[0]
        partitions = {} if name != "top" else {
            "vqd_lane": gates.read_netlist(paths["lane"])["vqd_lane"],
            "vqd_codebook": gates.read_netlist(paths["codebook"])["vqd_codebook"]}
        graph = gates.Graph(module, gates.directions_for(partitions))
        register = valid_register(graph, port)
        mutations[name] = (
            f"{port} register {scan_shift.plain(register.name)} fed from its own output, without its reset",
            edit_pin(text, register, "D", graph.net_of(register, "QN")), [rf"^\s+{bus} .*FAIL"])
    return mutations


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def expect_failure(label, description, status, output, patterns, log):
    print(f"== {label}: {description}")
    missing = [pattern for pattern in patterns if not re.search(pattern, output, flags=re.M)]
    for line in output.splitlines():
        if "FAIL" in line:
            print(f"   {line.strip()}")
    if status == 0:
        print(f"   SELF-TEST FAIL: the check passed on a bad input (log {log})")
        return False
    if missing:
        print(f"   SELF-TEST FAIL: exit {status}, but the output lacks {missing} (log {log})")
        return False
    print(f"   caught: exit {status}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan-shift", "reset-x"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="detail")
    parser.add_argument("--work", default="build/checks/self_test")
    gates.add_simulator_arguments(parser)
    options = parser.parse_args()

    work = Path(options.work) / options.check
    work.mkdir(parents=True, exist_ok=True)
    simulator = [f"--simulator={options.simulator}", f"--library-option={options.library_option}",
                 f"--top-option={options.top_option}", f"--timeout={options.timeout}"]
    results = []
    if options.check == "scan-shift":
        mutations = scan_mutations(gates.stage_netlist(options.build, "lane", options.stage))
        mutations.update(gate_mutation(gates.stage_netlist(options.build, "top", options.stage)))
        for label, (name, description, text, patterns) in mutations.items():
            netlist = work / f"{name}_{label}.v"
            netlist.write_text(text)
            log = work / f"{label}.log"
            status, output = run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--build", options.build,
                                  "--stage", options.stage, "--levels", name, "--netlist", f"{name}={netlist}",
                                  "--work", str(work / label)] + simulator, log)
            results.append(expect_failure(label, description, status, output, patterns, log))
    else:
        paths = {name: gates.stage_netlist(options.build, name, options.stage) for name in gates.LEVELS}
        for name, (description, text, patterns) in reset_mutations(paths).items():
            netlist = work / f"{name}_no_reset.v"
            netlist.write_text(text)
            log = work / f"{name}.log"
            status, output = run([sys.executable, str(SCRIPTS / "reset_x_check.py"), "--build", options.build,
                                  "--stage", options.stage, "--levels", name, "--netlist", f"{name}={netlist}",
                                  "--work", str(work / name)] + simulator, log)
            results.append(expect_failure(name, description, status, output, patterns, log))
    print(f"== {options.check} self-test: {sum(results)} of {len(results)} bad inputs caught")
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        gates.fail(str(error))
