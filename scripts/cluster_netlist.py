#!/usr/bin/env python3
"""Cluster a synthesized netlist by logic contraction.

The method is Seed-Growth from "Pre-layout Physical Connectivity Prediction
with Applications in Clustering, Placement and Logic Synthesis", sections 2.1,
3.2, 3.3 and 4.2. Ports and macros are fixed terminals outside every cluster.
"""

import argparse
import gzip
import heapq
import math
import re
import sys
from collections import Counter, defaultdict


class NetlistError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def read_liberty(paths):
    """Area and output pins of each cell, and the clock pins."""
    cells = {}
    cell_head = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    area_line = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
    pin_head = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    for path in paths:
        text = read_text(path)
        heads = list(cell_head.finditer(text))
        if not heads:
            raise NetlistError(f"{path}: no cell in this Liberty file")
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[head.end():end]
            area = area_line.search(body)
            outputs = set()
            clocks = set()
            pins = list(pin_head.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                if re.search(r"\bdirection\s*:\s*\"?output", pin_body):
                    outputs.add(pin.group(1))
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    clocks.add(pin.group(1))
            cells.setdefault(head.group(1), {
                "area": float(area.group(1)) if area else 0.0,
                "outputs": outputs,
                "clocks": clocks,
            })
    return cells


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def expand_signal(text, widths, where):
    """Net bits of a connection: a name, a bit, a range, a constant or a concatenation."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"{where}: unbalanced concatenation '{text[:60]}'")
        bits = []
        for part in split_top_level(text[1:-1]):
            bits.extend(expand_signal(part, widths, where))
        return bits
    if re.fullmatch(r"\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+", text):
        return [None]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", text)
    if not match:
        raise NetlistError(f"{where}: cannot read the connection '{text[:60]}'")
    name = clean_name(match.group(1))
    if match.group(2) is None:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if match.group(3) is None:
        return [f"{name}[{match.group(2)}]"]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    """Ports, instances and their pin connections of the single module in the file."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise NetlistError(f"{path}: no module")
    if len(modules) > 1:
        names = ", ".join(clean_name(module[0]) for module in modules[:4])
        raise NetlistError(f"{path}: {len(modules)} modules ({names}); give a flat netlist")
    name, _, body = modules[0]
    ports = {}
    widths = {}
    aliases = []
    instances = []
    statement = re.compile(r"(?:\\\S+\s|[^;\\])+;", flags=re.S)
    position = 0
    for match in statement.finditer(body):
        gap = body[position:match.start()].strip()
        if gap:
            raise NetlistError(f"{path}: cannot read '{gap[:60]}'")
        position = match.end()
        where = f"{path}: statement {match.group(0)[:40].strip()!r}"
        text_line = match.group(0)[:-1].strip()
        head = re.match(r"(input|output|inout|wire|reg|supply0|supply1|tri)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", text_line, flags=re.S)
        if head:
            kind = head.group(1)
            for signal in split_top_level(head.group(4)):
                signal = clean_name(signal)
                if head.group(2) is not None:
                    widths[signal] = (int(head.group(2)), int(head.group(3)))
                if kind in ("input", "output", "inout"):
                    ports[signal] = kind
            continue
        if text_line.startswith("assign"):
            sides = text_line[len("assign"):].split("=", 1)
            if len(sides) != 2:
                raise NetlistError(f"{where}: cannot read '{text_line[:60]}'")
            left = expand_signal(sides[0], widths, where)
            right = expand_signal(sides[1], widths, where)
            if len(left) != len(right):
                raise NetlistError(f"{where}: assignment of unequal widths")
            aliases.extend(zip(left, right))
            continue
        cell = re.match(r"(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$", text_line, flags=re.S)
        if not cell:
            raise NetlistError(f"{where}: cannot read '{text_line[:60]}'")
        master, instance, connections = clean_name(cell.group(1)), clean_name(cell.group(2)), cell.group(3)
        pins = {}
        for connection in split_top_level(connections):
            pin = re.fullmatch(r"\.\s*(" + IDENTIFIER + r")\s*\((.*)\)", connection, flags=re.S)
            if not pin:
                raise NetlistError(f"{where}: instance {instance} has a connection by position or a broken pin '{connection[:60]}'")
            pins[clean_name(pin.group(1))] = expand_signal(pin.group(2), widths, where)
        instances.append((master, instance, pins))
    if body[position:].strip():
        raise NetlistError(f"{path}: cannot read '{body[position:].strip()[:60]}'")
    if not instances:
        raise NetlistError(f"{path}: module {clean_name(name)} has no cells")
    port_bits = {}
    for port, kind in ports.items():
        for bit in expand_signal(port, widths, path):
            port_bits[bit] = kind
    return clean_name(name), port_bits, aliases, instances


class Graph:
    """Hypergraph of movable cells, fixed terminals (ports and macros) and nets."""

    def __init__(self):
        self.names = []
        self.kinds = []
        self.masters = []
        self.areas = []
        self.nets = []
        self.net_names = []
        self.net_drivers = []
        self.block_pins = []
        self.node_nets = []

    def add_node(self, name, kind, master, area):
        self.names.append(name)
        self.kinds.append(kind)
        self.masters.append(master)
        self.areas.append(area)
        self.node_nets.append([])
        return len(self.names) - 1

    def weight(self, net):
        return 1.0 / (len(self.nets[net]) - 1)


def build_graph(netlist, library, max_pins, blocks=(), macro_factor=100.0):
    _, port_bits, aliases, instances = netlist
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in aliases:
        if left is None or right is None:
            continue
        root_left, root_right = find(left), find(right)
        if root_left != root_right:
            parent[root_left] = root_right

    graph = Graph()
    members = defaultdict(list)
    block_pins = defaultdict(list)
    drivers = {}
    clock_nets = set()
    missing = Counter()
    for master, instance, pins in instances:
        view = library.get(master)
        if master in blocks:
            view = {"area": 0.0, "outputs": set(), "clocks": set()}
        if view is None:
            missing[master] += 1
            continue
        node = graph.add_node(instance, "block" if master in blocks else "cell", master, view["area"])
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if bit is None:
                    continue
                net = find(bit)
                members[net].append(node)
                if master in blocks:
                    block_pins[net].append(f"{instance}.{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else f"{instance}.{pin}")
                if pin in view["outputs"]:
                    drivers[net] = node
                if pin in view["clocks"]:
                    clock_nets.add(net)
    if missing:
        listed = ", ".join(f"{name} ({count})" for name, count in missing.most_common(5))
        raise NetlistError(f"cells without a Liberty view: {listed}")

    # macros stand where the floorplan puts them, so they are terminals like ports
    areas = sorted(graph.areas)
    median = areas[len(areas) // 2]
    for node, area in enumerate(graph.areas):
        if area > macro_factor * median or graph.kinds[node] == "block":
            graph.kinds[node] = "macro"
    for bit, kind in sorted(port_bits.items()):
        net = find(bit)
        node = graph.add_node(bit, "port", kind, 0.0)
        members[net].append(node)
        if kind == "input":
            drivers[net] = node

    excluded = {"clock": [], "fanout": []}
    for net, nodes in sorted(members.items()):
        unique = sorted(set(nodes))
        if len(unique) < 2:
            continue
        if net in clock_nets:
            excluded["clock"].append((net, len(unique)))
            continue
        if len(unique) > max_pins:
            excluded["fanout"].append((net, len(unique), drivers.get(net)))
            continue
        index = len(graph.nets)
        graph.nets.append(unique)
        graph.net_names.append(net)
        graph.net_drivers.append(drivers.get(net))
        graph.block_pins.append(sorted(block_pins.get(net, [])))
        for node in unique:
            graph.node_nets[node].append(index)
    return graph, excluded


def forces(graph, nodes):
    """Internal force, external force and cut nets of a set of nodes (EQ 3, EQ 4).

    Terminals in the set pair with its cells, but their other nets pull on
    nothing, since ports and macros do not move.
    """
    inside = Counter()
    moving = Counter()
    for node in nodes:
        fixed = graph.kinds[node] != "cell"
        for net in graph.node_nets[node]:
            inside[net] += 1
            if not fixed:
                moving[net] += 1
    internal = external = 0.0
    cut = 0
    for net, count in inside.items():
        size = len(graph.nets[net])
        weight = 1.0 / (size - 1)
        internal += count * (count - 1) / 2 * weight
        external += moving[net] * (size - count) * weight
        if count < size:
            cut += 1
    return internal, external, cut


def rent_exponent(cut, size, average_degree):
    """Local Rent's exponent of a cluster (EQ 8)."""
    if size < 2:
        return math.inf
    if cut == 0:
        return -math.inf
    return math.log(cut / average_degree) / math.log(size)


def grow_cluster(graph, seed, limit, taken, average_degree, start_share):
    """CreateClusterFromSeed (figure 9): greedy growth, then the prefix of least Rent's exponent."""
    cluster = [seed]
    inside = {seed}
    area = graph.areas[seed]
    count_on = Counter()
    cut = 0
    connectivity = defaultdict(float)
    heap = []
    best = None
    best_exponent = math.inf

    def add(node):
        nonlocal area, cut
        area += graph.areas[node]
        for net in graph.node_nets[node]:
            size = len(graph.nets[net])
            before = count_on[net]
            count_on[net] = before + 1
            if before == 0 and size > 1:
                cut += 1
            if before + 1 == size:
                cut -= 1
            weight = 1.0 / (size - 1)
            for other in graph.nets[net]:
                if other in inside or taken[other] or graph.kinds[other] != "cell":
                    continue
                connectivity[other] += weight
                heapq.heappush(heap, (-connectivity[other], other))

    add(seed)
    while True:
        chosen = None
        while heap:
            strength, node = heapq.heappop(heap)
            if node in inside or -strength != connectivity[node]:
                continue
            if area + graph.areas[node] > limit:
                continue
            chosen = node
            break
        if chosen is None:
            break
        inside.add(chosen)
        cluster.append(chosen)
        add(chosen)
        if area > start_share * limit:
            exponent = rent_exponent(cut, len(cluster), average_degree)
            if exponent < best_exponent:
                best_exponent = exponent
                best = len(cluster)
    if best is None:
        return cluster
    return cluster[:best]


def seed_growth(graph, target):
    """The Seed-Growth outline (figure 8), down to the target number of clusters."""
    movable = [node for node, kind in enumerate(graph.kinds) if kind == "cell"]
    if not movable:
        raise NetlistError("the netlist has no movable cell")
    total_area = sum(graph.areas[node] for node in movable)
    ratio = len(movable) / target
    expected = total_area / len(movable) * ratio
    limit = 3.0 * expected
    average_degree = sum(len(graph.node_nets[node]) for node in movable) / len(movable)
    if average_degree == 0:
        raise NetlistError("no net joins two cells")
    taken = [kind != "cell" for kind in graph.kinds]
    order = sorted(movable, key=lambda node: (-len(graph.node_nets[node]), graph.names[node]))
    remaining = len(movable)
    clusters = []
    cursor = 0
    while remaining > target and cursor < len(order):
        seed = order[cursor]
        cursor += 1
        if taken[seed]:
            continue
        cluster = grow_cluster(graph, seed, limit, taken, average_degree, 0.5)
        if len(cluster) == 1:
            continue
        for node in cluster:
            taken[node] = True
        clusters.append(cluster)
        remaining -= len(cluster) - 1
    leftover = [node for node in movable if not taken[node]]
    return clusters, leftover, {"ratio": ratio, "limit": limit, "average_degree": average_degree}


def unit_of(name, depth):
    """RTL unit of a register or macro: its first hierarchy levels, or the level's own logic."""
    base = name.split("$", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", base)
    if len(parts) <= 1:
        return "(own)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def terminal_unit(name, depth):
    """A macro's unit, or the instance itself where it stands at the top of the level."""
    return unit_of(name, depth) if "." in name.split("$", 1)[0] else name


def port_group(bit):
    base = bit.split("[", 1)[0]
    return base.split("_", 1)[0] + "_" if "_" in base else base


def made_up(name):
    return name.startswith("_") and name.endswith("_")


def bus_name(graph, net):
    """A net's bus: its port or driving register without the last bit index.

    A net from an unnamed inverter or buffer is named after what drives that cell.
    """
    driver = graph.net_drivers[net]
    if driver is None:
        if graph.block_pins[net]:
            return re.sub(r"\[\d+\]$", "", graph.block_pins[net][0])
        return graph.net_names[net]
    if graph.kinds[driver] == "macro":
        return f"{graph.names[driver]} outputs"
    name = graph.names[driver].split("$", 1)[0]
    if graph.kinds[driver] == "cell" and made_up(name):
        inputs = [other for other in graph.node_nets[driver] if other != net]
        source = graph.net_drivers[inputs[0]] if len(inputs) == 1 else None
        if source is None or made_up(graph.names[source].split("$", 1)[0]):
            return f"nets from {graph.masters[driver]}"
        name = graph.names[source].split("$", 1)[0]
        return re.sub(r"\[\d+\](?=[^\[]*$)", "", name) + f" through {graph.masters[driver]}"
    return re.sub(r"\[\d+\](?=[^\[]*$)", "", name)


def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    out.append(line)
    return "\n".join(out)


def report(graph, excluded, clusters, leftover, settings, options, design):
    owner = {}
    for index, cluster in enumerate(clusters):
        for node in cluster:
            owner[node] = index
    for node in leftover:
        owner[node] = len(clusters)
    groups = clusters + ([leftover] if leftover else [])
    lines = []
    movable = sum(1 for kind in graph.kinds if kind == "cell")
    macros = [node for node, kind in enumerate(graph.kinds) if kind == "macro"]
    lines.append(f"Netlist {design}: {movable} cells, {len(macros)} macros, "
                 f"{sum(1 for kind in graph.kinds if kind == 'port')} port bits, {len(graph.nets)} nets in the hypergraph")
    lines.append(f"Left out: {len(excluded['clock'])} clock nets and {len(excluded['fanout'])} nets of more than {options.max_pins} pins")
    for net, size, driver in sorted(excluded["fanout"], key=lambda item: -item[1])[:options.top]:
        source = graph.names[driver] if driver is not None else "no driver"
        lines.append(f"  {net}: {size} pins, driven by {source}")
    lines.append(f"Target {options.clusters} clusters: clustering ratio {settings['ratio']:.1f}, "
                 f"size limit {settings['limit']:.1f} um2, average node degree {settings['average_degree']:.2f}")
    lines.append("")

    rows = []
    for index, group in enumerate(groups):
        internal, external, cut = forces(graph, group)
        contraction = external / internal if internal > 0 else math.inf
        exponent = rent_exponent(cut, len(group), settings["average_degree"])
        registers = Counter()
        for node in group:
            name = graph.names[node]
            if not made_up(name):
                registers[unit_of(name, options.depth)] += 1
        named = sum(registers.values())
        units = ", ".join(f"{unit} {100 * count // max(named, 1)}%" for unit, count in registers.most_common(3))
        ties = Counter()
        for node in group:
            for net in graph.node_nets[node]:
                for other in graph.nets[net]:
                    if graph.kinds[other] == "port":
                        ties[port_group(graph.names[other])] += 1
                    elif graph.kinds[other] == "macro":
                        ties[terminal_unit(graph.names[other], options.depth)] += 1
        tied = ", ".join(f"{name} {count}" for name, count in ties.most_common(3))
        label = "rest" if index == len(clusters) else str(index)
        rows.append((label, len(group), f"{sum(graph.areas[node] for node in group):.1f}", named,
                     f"{internal:.1f}", f"{external:.1f}", f"{contraction:.3f}",
                     f"{exponent:.2f}" if math.isfinite(exponent) else "-", units or "-", tied or "-"))
    lines.append("Clusters")
    lines.append(table(("cluster", "cells", "area um2", "registers", "internal", "external", "ratio",
                        "rent", "units of the registers", "ties to ports and macros"), rows))
    lines.append("")

    spread = defaultdict(Counter)
    for index, group in enumerate(groups):
        for node in group:
            if not made_up(graph.names[node]):
                spread[unit_of(graph.names[node], options.depth)][index] += 1
    rows = []
    for unit, places in sorted(spread.items(), key=lambda item: -sum(item[1].values())):
        total = sum(places.values())
        main, count = places.most_common(1)[0]
        holding = sum(1 for value in places.values() if value >= 0.1 * total)
        rows.append((unit, total, main if main < len(clusters) else "rest", f"{100 * count / total:.0f}%",
                     holding, len(places)))
    lines.append("Units by the clusters that hold their registers")
    lines.append(table(("unit", "registers", "main cluster", "share", "clusters over 10%", "clusters"), rows))
    lines.append("")

    bundles = defaultdict(lambda: [0, 0.0])
    spans = []
    for net, nodes in enumerate(graph.nets):
        touched = sorted({owner[node] for node in nodes if node in owner})
        terminals = [node for node in nodes if graph.kinds[node] != "cell"]
        for first in range(len(touched)):
            for second in range(first + 1, len(touched)):
                bundle = bundles[(touched[first], touched[second])]
                bundle[0] += 1
                bundle[1] += graph.weight(net)
        if len(touched) + len(terminals) >= 2:
            spans.append((net, touched, terminals))
    rows = []
    for (first, second), (count, weight) in sorted(bundles.items(), key=lambda item: -item[1][0])[:options.top]:
        rows.append((first if first < len(clusters) else "rest", second if second < len(clusters) else "rest",
                     count, f"{weight:.1f}"))
    lines.append("Nets between clusters, by pairs")
    lines.append(table(("cluster", "cluster", "nets", "weight"), rows) if rows else "none")
    lines.append("")

    scored = []
    for net, touched, terminals in spans:
        places = len(touched) + len(terminals)
        if places < 3:
            continue
        internal, external, _ = forces(graph, graph.nets[net])
        contraction = external / internal if internal > 0 else math.inf
        scored.append((places, contraction, net, touched, terminals))
    scored.sort(key=lambda item: (-item[0], -item[1], item[2]))
    buses = {}
    for places, contraction, net, touched, terminals in scored:
        ends = Counter(port_group(graph.names[node]) if graph.kinds[node] == "port" else terminal_unit(graph.names[node], options.depth)
                       for node in terminals)
        key = (bus_name(graph, net), tuple(sorted(ends.items())))
        if key not in buses:
            buses[key] = {"bits": 0, "places": places, "ratio": contraction, "pins": len(graph.nets[net]),
                          "clusters": set(), "ends": ends}
        bus = buses[key]
        bus["bits"] += 1
        bus["ratio"] = max(bus["ratio"], contraction)
        bus["clusters"].update(touched)
    rows = []
    for key, bus in list(buses.items())[:options.top]:
        clusters_named = " ".join(str(item) if item < len(clusters) else "rest" for item in sorted(bus["clusters"]))
        rows.append((key[0], bus["bits"], bus["pins"], bus["places"], f"{bus['ratio']:.2f}", clusters_named,
                     ", ".join(f"{name} {count}" for name, count in sorted(bus["ends"].items())) or "-"))
    lines.append("Long nets: the most clusters, ports and macros on one net, then the highest logic contraction of its pins")
    lines.append(table(("net or bus", "bits", "pins", "places", "ratio", "clusters of all bits", "ports and macros"), rows) if rows else "none")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Verilog netlist from synthesis")
    parser.add_argument("--lib", action="append", default=[], required=True,
                        help="Liberty file for cell areas and pins; repeat for every library the netlist uses")
    parser.add_argument("--block", action="append", default=[],
                        help="module kept as a hardened block: a fixed terminal with no Liberty view")
    parser.add_argument("--clusters", type=int, default=24, help="target number of clusters")
    parser.add_argument("--max-pins", type=int, default=200,
                        help="nets with more pins (reset, scan enable) get a buffer tree and are left out")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name an RTL unit")
    parser.add_argument("--top", type=int, default=20, help="rows in the net tables")
    parser.add_argument("--assignment", help="write each cell's cluster to this file")
    parser.add_argument("--report", help="write the report here instead of to standard output")
    options = parser.parse_args()
    if options.clusters < 2:
        parser.error("--clusters must be 2 or more")

    try:
        library = read_liberty(options.lib)
        netlist = read_netlist(options.netlist)
        graph, excluded = build_graph(netlist, library, options.max_pins, set(options.block))
        if not graph.nets:
            raise NetlistError(f"{options.netlist}: no net joins two cells")
        clusters, leftover, settings = seed_growth(graph, options.clusters)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"cluster_netlist: {error}", file=sys.stderr)
        return 1

    text = report(graph, excluded, clusters, leftover, settings, options, netlist[0])
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    else:
        print(text)
    if options.assignment:
        with open(options.assignment, "w") as handle:
            for index, cluster in enumerate(clusters):
                for node in cluster:
                    handle.write(f"{graph.names[node]}\t{index}\n")
            for node in leftover:
                handle.write(f"{graph.names[node]}\trest\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
