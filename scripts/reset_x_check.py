import re
import sys
import time
from pathlib import Path

import gate_netlist as gates
from gate_netlist import NetlistError

CORE_PERIOD_PS = 1041.6
FAB_PERIOD_PS = 1250.0
FAB_OFFSET_PS = 137.3
RUN_IN_CYCLES = 3
AFTER_RESET_CYCLES = 300
CONTROL_OUTPUT = re.compile(r"valid|ready|done|pending|idle|err_|underrun")
CONTROL_INPUT = re.compile(r"valid|ready")

# minimum reset lengths of the specification: both top resets together need
# 8 clk_fab plus 7 clk_core cycles; a partition's rst_core_n comes from a top
# register and needs one clk_core edge
RESET_LENGTH_PS = {
    "top": 8 * FAB_PERIOD_PS + 7 * CORE_PERIOD_PS,
    "lane": CORE_PERIOD_PS,
    "codebook": CORE_PERIOD_PS,
}


def harness(module, level):
    inputs = [port for port, (direction, _) in module.ports.items() if direction == "input"]
    outputs = [port for port, (direction, _) in module.ports.items() if direction == "output"]
    controls = sorted(port for port in outputs if CONTROL_OUTPUT.search(port))
    clocks = [port for port in ("clk_core", "clk_fab") if port in inputs]
    resets = [port for port in ("rst_core_n", "rst_fab_n") if port in inputs]
    if "clk_core" not in clocks or "rst_core_n" not in resets:
        raise NetlistError(f"{module.name} has no clk_core or rst_core_n")

    # data inputs stay unknown, valid and ready inputs low
    lines = ["`timescale 1ps/100fs", "module reset_x_tb;"]
    lines += ["  logic clk_core = 1'b0;", f"  always #{CORE_PERIOD_PS / 2:.1f} clk_core = ~clk_core;"]
    if "clk_fab" in clocks:
        lines += ["  logic clk_fab = 1'b0;",
                  f"  initial #{FAB_OFFSET_PS:.1f} forever #{FAB_PERIOD_PS / 2:.1f} clk_fab = ~clk_fab;"]
    lines += [f"  logic {reset} = 1'b1;" for reset in resets]
    connections = []
    for port in sorted(module.ports):
        direction, (msb, lsb) = module.ports[port]
        if direction == "output" and port in controls:
            vector = f"[{msb}:{lsb}] " if msb is not None else ""
            lines.append(f"  wire {vector}{port};")
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks or port in resets:
            connections.append(f".{port}({port})")
        elif port == "scan_en" or CONTROL_INPUT.search(port):
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}('x)")
    lines += ["  integer samples;", "", f"  {module.name} u_dut ("]
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    run_in = RUN_IN_CYCLES * (FAB_PERIOD_PS if "clk_fab" in clocks else CORE_PERIOD_PS)
    length = RESET_LENGTH_PS[level]
    lines += [
        "  // a few cycles of the unknown state, then every reset low for its least length",
        "  initial begin",
        "    $timeformat(-12, 1, \"\", 0);",
        "    samples = $fopen(\"samples.txt\", \"w\");",
        f"    #{run_in:.1f};",
    ]
    lines += [f"    {reset} = 1'b0;" for reset in resets]
    lines.append(f"    #{length:.1f};")
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += [
        f"    #{(AFTER_RESET_CYCLES + 1) * CORE_PERIOD_PS:.1f};",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "  // mid-cycle in each domain",
        f"  always @({' or '.join(f'negedge {clock}' for clock in clocks)})",
        f"    $fdisplay(samples, \"%t {' '.join('%b' for _ in controls)}\", $realtime, {', '.join(controls)});",
        "endmodule",
        "",
    ]
    return "\n".join(lines), controls, run_in, run_in + length


def check_level(name, paths, options):
    module = gates.read_netlist(paths[name])[gates.LEVELS[name]]
    netlists = [paths[name]]
    if name == "top":
        netlists += [paths["lane"], paths["codebook"]]
    work = Path(options.work) / name
    work.mkdir(parents=True, exist_ok=True)
    text, controls, asserted, released = harness(module, name)
    if not controls:
        raise NetlistError(f"{name}: no control output found")
    (work / "reset_x_tb.sv").write_text(text)
    cells = set()
    for path in netlists:
        cells |= set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL))\s", Path(path).read_text(), flags=re.M))
    (work / "cells_vt.v").write_text(gates.vt_wrappers(cells, gates.cell_pin_directions()))
    output = work / "samples.txt"
    if output.exists():
        output.unlink()
    files = [work / "reset_x_tb.sv", work / "cells_vt.v"] + netlists + sorted(gates.MODEL_DIR.glob("*.sv"))
    command = gates.simulator_command(options, files, "reset_x_tb")
    start = time.time()
    status = gates.run_simulator(command, work, work / "sim.log", options.timeout)
    seconds = time.time() - start
    if status != 0:
        raise NetlistError(f"{name}: simulation ended with status {status} (log {work / 'sim.log'})")
    if not output.exists():
        raise NetlistError(f"{name}: simulation wrote no samples (log {work / 'sim.log'})")

    widths = [len(module.bits(port)) for port in controls]
    samples = []
    for line in output.read_text().splitlines():
        fields = line.split()
        try:
            sample_time = float(fields[0])
        except (IndexError, ValueError):
            raise NetlistError(f"{output}: sample not understood: {line!r}")
        if len(fields) != len(controls) + 1 or [len(field) for field in fields[1:]] != widths:
            raise NetlistError(f"{output}: sample not understood: {line!r}")
        samples.append((sample_time, fields[1:]))
    before = [sample for sample in samples if sample[0] < asserted]
    after = [sample for sample in samples if sample[0] > released]
    if not before or len(after) < AFTER_RESET_CYCLES:
        raise NetlistError(f"{name}: {len(before)} samples before reset and {len(after)} after, too few")

    print(f"== {name}: {paths[name]}" + (" with the partition netlists in the blocks" if name == "top" else ""))
    print(f"   four states from an unknown start; reset asserted at {asserted / 1000:.2f} ns for "
          f"{(released - asserted) / 1000:.2f} ns, {len(after)} samples over {AFTER_RESET_CYCLES} clk_core cycles "
          f"after release, simulated in {seconds:.1f} s")
    failures = []
    unknown_at_start = any(re.search(r"[xz]", value) for value in before[0][1])
    if not unknown_at_start:
        failures.append("no control output is unknown before reset, so the run shows no unknown state")
    print(f"   {'output':18} {'width':>5}  {'at start':8}  {'known from (ns)':>15}  {'value at end':14}  result")
    for column, port in enumerate(controls):
        bad = [sample for sample in after if re.search(r"[xz]", sample[1][column])]
        known_from = None
        for sample_time, values in reversed(samples):
            if re.search(r"[xz]", values[column]):
                break
            known_from = sample_time
        result = "pass" if not bad else f"FAIL {len(bad)} samples unknown after reset, first at {bad[0][0] / 1000:.2f} ns"
        if bad:
            failures.append(f"{port}: {result[5:]}")
        shown = "never" if known_from is None else f"{known_from / 1000:.2f}"
        start_value = before[0][1][column]
        print(f"   {port:18} {widths[column]:>5}  {start_value[:8]:8}  {shown:>15}  {after[-1][1][column][:14]:14}  {result}")
    print(f"   {name}: {'FAIL' if failures else 'PASS'}")
    return failures


def main():
    options = gates.check_options("build/checks/reset_x")
    paths = gates.level_netlists(options)

    failures = {name: check_level(name, paths, options) for name in options.levels}
    print("== summary")
    for name in options.levels:
        print(f"   {name}: {'FAIL (' + str(len(failures[name])) + ')' if failures[name] else 'PASS'}")
    if any(failures.values()):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        gates.fail(str(error))
