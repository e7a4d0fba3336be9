#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare.py  Clock gates as enables, macros as shared ports
# ----------------------------------------------------------------------------

# A latch-based clock gate passes the rising edge of CLK exactly when
# GATE or SCE is high at that edge, so each register behind one is read as
# a register on CLK with that enable. The proof then needs one clock only.
#
# Each SRAM macro becomes ports of the module. Its input pins are outputs,
# compared like any other, and each read port's data is a register that
# loads a word from a new input on a read and holds it otherwise, as the
# macro's output does. The word input is shared by both copies, which is
# sound because their macro inputs are proved equal in every cycle.

import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}

source, target, top = sys.argv[1:4]
macros = sys.argv[4:]
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]

def all_bits():
    for cell in cells.values():
        for bits in cell["connections"].values():
            yield from (b for b in bits if isinstance(b, int))
    for port in module["ports"].values():
        yield from (b for b in port["bits"] if isinstance(b, int))
    for net in module["netnames"].values():
        yield from (b for b in net["bits"] if isinstance(b, int))

next_bit = max(all_bits()) + 1

def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1

def gate_cell(kind, a, b, select=None):
    y = new_bit()
    cell = {
        "hide_name": 1,
        "type": kind,
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]},
    }
    if kind == "$mux":
        cell["parameters"] = {"WIDTH": "1"}
        cell["port_directions"]["S"] = "input"
        cell["connections"]["S"] = [select]
    cells[f"$proof${kind}${y}"] = cell
    return y

def add_port(name, direction, bits):
    module["ports"][name] = {"direction": direction, "bits": bits}
    module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

# Macros as ports
for name, cell in list(cells.items()):
    if cell["type"] not in macros:
        continue
    pins = cell["connections"]
    label = name.replace(".", "_").replace("\\", "")
    for pin, direction in cell["port_directions"].items():
        if direction == "input":
            add_port(f"{label}_{pin}", "output", pins[pin])
    for pin, direction in cell["port_directions"].items():
        if direction != "output":
            continue
        side = pin.split("_")[0]
        word = [new_bit() for _ in pins[pin]]
        add_port(f"{label}_{pin}_word", "input", word)
        functional = gate_cell("$and", pins[f"{side}_MEN"][0], pins[f"{side}_REN"][0])
        bist = gate_cell("$and", pins[f"{side}_BIST_MEN"][0], pins[f"{side}_BIST_REN"][0])
        read = gate_cell("$mux", functional, bist, pins[f"{side}_BIST_EN"][0])
        cells[f"$proof$read${label}_{pin}"] = {
            "hide_name": 1,
            "type": "$dffe",
            "parameters": {"WIDTH": len(word), "CLK_POLARITY": 1, "EN_POLARITY": 1},
            "attributes": {},
            "port_directions": {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": pins[f"{side}_CLK"], "EN": [read], "D": word, "Q": pins[pin]},
        }
    del cells[name]

# Gated clocks and their enables
gated = {}
for name, cell in list(cells.items()):
    if cell["type"] == GATE_CELL:
        pins = cell["connections"]
        gated[pins["GCLK"][0]] = (pins["CLK"][0], gate_cell("$or", pins["GATE"][0], pins["SCE"][0]))
        del cells[name]

for clock, _ in gated.values():
    if clock in gated:
        sys.exit("prepare: a clock gate behind another")

# Registers behind a gate
moved = 0
for name, cell in cells.items():
    pins = cell.get("connections", {})
    if "CLK" not in pins or pins["CLK"][0] not in gated:
        continue
    if cell["type"] not in ENABLED:
        sys.exit(f"prepare: {cell['type']} {name} behind a clock gate")
    clock, enable = gated[pins["CLK"][0]]
    params = cell["parameters"]
    if int(params.get("CLK_POLARITY", "1"), 2) != 1:
        sys.exit(f"prepare: falling-edge register {name} behind a clock gate")
    if cell["type"] in ("$dffe", "$adffe"):
        own = pins["EN"][0]
        if int(params["EN_POLARITY"], 2) != 1:
            own = gate_cell("$not", own, own)
        enable = gate_cell("$and", enable, own)
    cell["type"] = ENABLED[cell["type"]]
    params["EN_POLARITY"] = "1"
    pins["CLK"] = [clock]
    pins["EN"] = [enable]
    cell["port_directions"]["EN"] = "input"
    moved += 1

# Nothing else may read a gated clock
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if port != "CLK" and any(b in gated for b in bits):
            sys.exit(f"prepare: {name}.{port} reads a gated clock")

design["modules"] = {top: module}
json.dump(design, open(target, "w"), indent=1)
print(f"prepare: {len(gated)} gates, {moved} registers")
