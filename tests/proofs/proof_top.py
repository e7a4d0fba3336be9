#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# proof_top.py  Miter top of an original and a mutated module
# ----------------------------------------------------------------------------

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True, help="JSON netlist of the original module")
parser.add_argument("--module", required=True)
parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE with its reason")
parser.add_argument("--qualified", action="append", default=[],
                    help="OUTPUT=VALID: the output is compared only while VALID is high")
parser.add_argument("--split", action="append", default=[],
                    help="INPUT=VALID: each copy gets its own INPUT, assumed equal while input VALID is high")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# Ports of the original
module = json.load(open(args.ports))["modules"][args.module]
inputs = []
outputs = []
for name, port in module["ports"].items():
    (inputs if port["direction"] == "input" else outputs).append((name, len(port["bits"])))

held = {}
for item in args.hold:
    name, value = item.split("=")
    held[name] = value

qualified = dict(item.split("=") for item in args.qualified)
split = dict(item.split("=") for item in args.split)

names = [name for name, _ in inputs]
for name in held:
    if name not in names:
        raise SystemExit(f"proof_top: no input {name} on {args.module}")
for name, valid in split.items():
    if name not in names or valid not in names or valid in split or valid in held:
        raise SystemExit(f"proof_top: no inputs {name} and {valid} on {args.module}")
for name, valid in qualified.items():
    if name not in dict(outputs) or valid not in dict(outputs):
        raise SystemExit(f"proof_top: no outputs {name} and {valid} on {args.module}")

def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""

lines = []
lines.append("// " + "-" * 76)
lines.append("// proof_top.sv  Miter of a module against its mutant")
lines.append("// " + "-" * 76)
lines.append("// Written by tests/proofs/proof_top.py")
lines.append("")
lines.append("module proof_top (")
ports = []
for name, width in inputs:
    if name in split:
        ports.append(f"  input wire {vector(width)}gold_in_{name}")
        ports.append(f"  input wire {vector(width)}gate_in_{name}")
    elif name not in held:
        ports.append(f"  input wire {vector(width)}{name}")
lines.append(",\n".join(ports))
lines.append(");")
lines.append("")

for name, value in held.items():
    width = dict(inputs)[name]
    lines.append(f"  wire {vector(width)}held_{name} = {width}'d{value};")
if held:
    lines.append("")

for name, width in outputs:
    lines.append(f"  wire {vector(width)}gold_{name};")
    lines.append(f"  wire {vector(width)}gate_{name};")
lines.append("")

def connections(prefix):
    pins = []
    for name, _ in inputs:
        if name in held:
            pins.append(f"    .{name}(held_{name})")
        elif name in split:
            pins.append(f"    .{name}({prefix}_in_{name})")
        else:
            pins.append(f"    .{name}({name})")
    for name, _ in outputs:
        pins.append(f"    .{name}({prefix}_{name})")
    return ",\n".join(pins)

lines.append("  gold u_gold (")
lines.append(connections("gold"))
lines.append("  );")
lines.append("")
lines.append("  gate u_gate (")
lines.append(connections("gate"))
lines.append("  );")
lines.append("")

# Split inputs agree while their valid input is high
if split:
    lines.append("  always @* begin")
    for name, valid in split.items():
        lines.append(f"    assume (!{valid} || gold_in_{name} == gate_in_{name});")
    lines.append("  end")
    lines.append("")

# Every output in every step
lines.append("  always @* begin")
for name, _ in outputs:
    if name in qualified:
        valid = qualified[name]
        lines.append(f"    assert ((gold_{name} & gold_{valid}) == (gate_{name} & gate_{valid}));")
    else:
        lines.append(f"    assert (gold_{name} == gate_{name});")
lines.append("  end")
lines.append("")
lines.append("endmodule")

with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
