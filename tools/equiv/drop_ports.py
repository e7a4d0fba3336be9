#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py  Outputs of a netlist turned into inner wires
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# Port list of the top module
header = re.compile(r"(module\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
names = [name.strip() for name in match.group(2).split(",")]
kept = [name for name in names if name not in args.port]
missing = set(args.port) - set(names)
if missing:
    sys.exit(f"drop_ports: {args.top} has no port {' '.join(sorted(missing))}")
body_start = match.end()
body_end = text.find("endmodule", body_start)
body = text[body_start:body_end]

# The declaration becomes a wire, so that its drivers stay connected
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")

with open(args.output, "w") as handle:
    handle.write(text[:match.start()])
    handle.write(match.group(1) + ", ".join(kept) + match.group(3))
    handle.write(body)
    handle.write(text[body_end:])
