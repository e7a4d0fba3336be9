#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_gate.py  Netlist copy with one gate of another function
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", required=True)
parser.add_argument("--to", required=True)
parser.add_argument("--under", default="")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# First instance of the cell whose name starts with the module path
instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\\?" + re.escape(args.under) + r"\S*)", re.M)
match = instance.search(text)
if not match:
    sys.exit(f"change_gate: no {args.cell} under '{args.under}' in {args.netlist}")

with open(args.output, "w") as handle:
    handle.write(text[:match.start()])
    handle.write(match.group(1) + args.to + match.group(2) + match.group(3))
    handle.write(text[match.end():])

print(f"change_gate: {match.group(3)} is now {args.to} in place of {args.cell}")
