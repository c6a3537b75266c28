import argparse
import re

# turns ports of a netlist's top module into inner wires, so that an
# equivalence check can leave them out
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", dest="ports", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

text = open(options.netlist).read()
start = re.search(rf"^module\s+{re.escape(options.top)}\s*\(", text, re.M)
if not start:
    raise SystemExit(f"drop_ports: no module {options.top}")
header_end = text.index(");", start.end())
end = text.index("endmodule", header_end)
header = text[start.end():header_end]
body = text[header_end:end]

for port in options.ports:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        raise SystemExit(f"drop_ports: {options.top} has no port {port}")
    header = ",".join(part for part in header.split(",") if part.strip() != port)
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", body, flags=re.M)
    if count != 1:
        raise SystemExit(f"drop_ports: no output declaration of {port}")

with open(options.output, "w") as handle:
    handle.write(text[:start.end()] + header + body + text[end:])
