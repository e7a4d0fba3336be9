#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_keep_out.py  Clock nets to keep clear of fill
# ----------------------------------------------------------------------------
"""List the clock nets on the paths to the sinks that fill pushes past a margin.

Reads the facts of one fill-timing session pair (scripts/fill_timing.py):
the sink arrivals with fill at the upper bound and without it. A sink is
late when its arrival with fill, less the earliest arrival of its clock
without fill, is over the margin. Each late sink's clock path is traced
back to the clock port through the final netlist, and every clock net on
the paths to at least the given number of late sinks is printed, root
first, as the list of flow/fill_rules.toml.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_facts(path):
    sinks = []
    clock_nets = set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        fail(f"{path} does not end with its end line")
    for line in lines:
        key, *values = line.split("\t")
        if key == "sink":
            clock, kind, arrival, pin = values
            sinks.append((clock, kind, float(arrival), clean(pin)))
        elif key == "clock_net":
            clock_nets.add(clean(values[0]))
    if not sinks or not clock_nets:
        fail(f"{path} has no sink or no clock net")
    return sinks, clock_nets


def read_outputs(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == "output":
                outputs.setdefault(cell, set()).add(pin)
    if not outputs:
        fail("no output pin in the Liberty files")
    return outputs


def read_netlist(path, outputs):
    text = Path(path).read_text()
    connections = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = clean(name)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)", body):
            net = clean(net.strip())
            pins[pin] = net
            if pin in outputs.get(master, ()):
                drivers[net] = name
        connections[name] = (master, pins)
    if not connections:
        fail(f"no instance in {path}")
    return connections, drivers


def trace(pin, connections, drivers, clock_nets):
    instance, pin_name = pin.rsplit("/", 1)
    if instance not in connections:
        fail(f"sink {pin} is not in the netlist")
    net = connections[instance][1].get(pin_name)
    if net is None:
        fail(f"sink {pin} has no net in the netlist")
    path = []
    while net is not None and net not in path:
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            break
        master, pins = connections[driver]
        inputs = [other for name, other in pins.items() if other in clock_nets and other != net]
        net = inputs[0] if inputs else None
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--upper", required=True, help="session facts with fill at the upper bound")
    parser.add_argument("--lower", required=True, help="session facts without fill")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--sinks", type=int, required=True)
    args = parser.parse_args()

    upper, clock_nets = read_facts(args.upper)
    lower, _ = read_facts(args.lower)
    early = [arrival for clock, _, arrival, _ in lower if clock == args.clock]
    if not early:
        fail(f"no sink of {args.clock} without fill")
    earliest = min(early)
    skews = [(arrival - earliest, pin) for clock, _, arrival, pin in upper if clock == args.clock]
    if not skews:
        fail(f"no sink of {args.clock} with fill")
    late = [(skew, pin) for skew, pin in skews if skew > args.margin]
    print(f"clock_keep_out: {len(late)} sinks of {args.clock} over {args.margin:.3f} ns, "
          f"skew {max(skews)[0]:.3f} ns at {max(skews)[1]}")
    if not late:
        print("clock_keep_out: no net")
        return

    connections, drivers = read_netlist(args.netlist, read_outputs(args.liberty))
    counts = {}
    depth = {}
    for _, pin in late:
        path = trace(pin, connections, drivers, clock_nets)
        if path[-1] != args.clock:
            fail(f"the clock path of {pin} ends at {path[-1]}, not at {args.clock}")
        for level, net in enumerate(reversed(path)):
            counts[net] = counts.get(net, 0) + 1
            depth[net] = min(depth.get(net, level), level)
    chosen = sorted((net for net, count in counts.items() if count >= args.sinks),
                    key=lambda net: (depth[net], -counts[net], net))
    for net in chosen:
        print(f"net {net} depth {depth[net]} late_sinks {counts[net]}")
    print(f"clock_keep_out: {len(chosen)} nets on the paths to {args.sinks} or more late sinks")
    print("list " + ", ".join(f'"{net}"' for net in chosen))


if __name__ == "__main__":
    main()
