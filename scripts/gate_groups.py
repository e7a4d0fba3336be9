#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_groups.py  Registers behind each clock gate of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?dfrbp")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
UNIT_GATES = {"u_clock_gate", "u_gate", "u_cfg_gate"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def group_name(instance):
    path = instance.lstrip("\\").strip()
    path = re.sub(r"\.u_cell$", "", path)
    return path


def main():
    parser = argparse.ArgumentParser(description="Count the registers behind each clock gate.")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    gates = {}
    flops = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell == GATE_CELL:
            if "GCLK" not in pins or "CLK" not in pins:
                fail(f"clock gate {name} has no GCLK or CLK connection")
            gates[pins["GCLK"]] = (group_name(name), pins["CLK"])
        elif FLOP.match(cell):
            if "CLK" not in pins:
                fail(f"register {name} has no clock connection")
            flops.append((name.lstrip("\\").strip(), pins["CLK"]))
    if not gates or not flops:
        fail(f"{args.netlist} holds {len(gates)} clock gates and {len(flops)} registers")

    behind = defaultdict(int)
    units = defaultdict(lambda: [0, 0, 0, 0])
    gate_nets = set(gates)
    for name, clock in flops:
        unit = name.split(".")[0]
        units[unit][0] += 1
        if clock in gates:
            gate, _ = gates[clock]
            behind[gate] += 1
            if gate.split(".")[-1] in UNIT_GATES:
                units[unit][2] += 1
            else:
                units[unit][1] += 1
        else:
            units[unit][3] += 1

    chained = [gate for gate, clock in gates.values() if clock in gate_nets]
    if chained:
        fail(f"{len(chained)} clock gates lie behind another gate, first {chained[0]}")
    empty = [gate for gate, _ in gates.values() if behind[gate] == 0]
    if empty:
        fail(f"{len(empty)} clock gates drive no register, first {empty[0]}")

    print(f"{'unit':10} {'registers':>9} {'group':>6} {'unit gate':>9} {'free':>5} {'gates':>5} {'share':>6}")
    totals = [0, 0, 0, 0, 0]
    for unit in sorted(units):
        registers, group, unit_gate, free = units[unit]
        count = sum(1 for gate, _ in gates.values() if gate.split(".")[0] == unit)
        share = 100.0 * group / registers
        print(f"{unit:10} {registers:9d} {group:6d} {unit_gate:9d} {free:5d} {count:5d} {share:5.1f}%")
        for index, value in enumerate((registers, group, unit_gate, free, count)):
            totals[index] += value
    print(f"{'total':10} {totals[0]:9d} {totals[1]:6d} {totals[2]:9d} {totals[3]:5d} {totals[4]:5d} "
          f"{100.0 * totals[1] / totals[0]:5.1f}%")
    print()
    for gate in sorted(behind):
        print(f"gate {gate} {behind[gate]}")


if __name__ == "__main__":
    main()
