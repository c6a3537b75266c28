"""Share of cycles in which each clock gate opens on the workload, from the
activity that a sign-off run's power check simulated (activity/activity.tcl):
the gate's output toggles twice in each open cycle, as the clock does in
every cycle.

    gate_activity.py RUN_FOLDER [--csv OUT]
"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
GROUPS = [
    ("SRAM gates", re.compile(r"u_ram\.u_gate\.u_icg")),
    ("queue entry gates", re.compile(r"g_entry.*u_gate\.u_icg")),
    ("held request gates", re.compile(r"u_held_gate\.u_icg")),
    ("write half gates", re.compile(r"u_(low|high)_gate\.u_icg")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("run")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--csv")
    options = parser.parse_args()

    path = Path(options.run) / "activity" / "activity.tcl"
    if not path.exists():
        sys.exit(f"FAIL {path} is missing")
    rates = {}
    # the table of rates, followed by the loop that applies it
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL unread line in {path}: {line[:80]}")
        rates[match["pin"].replace("\\", "")] = float(match["rate"])
    clock = rates.get(options.clock)
    if not clock:
        sys.exit(f"FAIL no activity for the clock {options.clock}")
    gates = {pin[:-len(".GCLK")]: rate / clock for pin, rate in rates.items() if pin.endswith("u_icg.GCLK")}
    if not gates:
        sys.exit("FAIL no clock gate output in the activity")

    rows = []
    for label, pattern in GROUPS:
        members = {name: share for name, share in gates.items() if pattern.search(name)}
        if not members:
            continue
        mean = sum(members.values()) / len(members)
        print(f"{label}: {len(members)}, open on {100 * mean:.2f}% of cycles on average, "
              f"{100 * min(members.values()):.2f}% to {100 * max(members.values()):.2f}%")
        rows += [(label, name, share) for name, share in sorted(members.items())]
    grouped = {name for _, name, _ in rows}
    for name in sorted(set(gates) - grouped):
        print(f"other gate {name}: open on {100 * gates[name]:.2f}% of cycles")
        rows.append(("other", name, gates[name]))
    if options.csv:
        with open(options.csv, "w") as handle:
            handle.write("group,gate,open_share\n")
            for label, name, share in rows:
                handle.write(f"{label},{name},{share:.5f}\n")


if __name__ == "__main__":
    main()
