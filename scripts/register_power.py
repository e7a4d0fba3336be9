#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_power.py  Internal power of register types by hand
# ----------------------------------------------------------------------------

# Each transition of a register pin in the window draws the energy of one
# internal_power group of that pin, read from its table at the pin's slew
# (input pins) or at the clock slew and the load (output pins):
#
#   P = sum over transitions k of E(group_k, rise or fall, slew, load) / T
#
# with T the window length. E is in pJ and T in ns, so P is in mW. The
# group of a transition is chosen in four ways:
#
#   (a) conditioned  the group whose `when` holds, or the group without
#                    `when` where none holds. A clock edge is judged on the
#                    state before it, any other transition on the state
#                    once the clock edge at the same time has passed.
#   (b) default      the group without `when`, always
#   (c) summed       the group without `when`, plus the group whose `when`
#                    holds
#   (d) by duty      at an input pin, the group without `when`, plus every
#                    other group weighted by the probability of its `when`,
#                    from each pin's share of the window at 1, the pins
#                    taken as independent. Output pins as in (a).
#
# An unconnected Q_N still switches inside the cell. It is taken as the
# complement of Q, with no load.

import argparse
import bisect
import itertools
import json
import re
import sys
from pathlib import Path

READINGS = ("conditioned", "default", "summed", "by duty")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"\\]+|\s+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word[1:-1] if word.startswith('"') else word


def liberty_group(stream):
    # (attributes, [(kind, arguments, attributes, children)]) up to "}"
    attributes = {}
    children = []
    for word in stream:
        if word == "}":
            return attributes, children
        following = next(stream)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            attributes[word] = " ".join(value)
        elif following == "(":
            arguments = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(part)
            after = next(stream)
            if after == "{":
                body, nested = liberty_group(stream)
                children.append((word, arguments, body, nested))
            elif after == ";":
                attributes.setdefault(word, []).append(arguments)
            else:
                raise ValueError(f"unexpected '{after}' after {word}")
        else:
            raise ValueError(f"unexpected '{following}' after {word}")
    raise ValueError("Liberty ends inside a group")


def cell_text(path, cell):
    text = Path(path).read_text()
    match = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text, re.M)
    if not match:
        fail(f"{path} has no cell {cell}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index + 1]
    fail(f"{path}: cell {cell} does not end")


def templates_of(path):
    text = Path(path).read_text()
    found = {}
    for name, body in re.findall(r"power_lut_template\s*\(\s*(\S+?)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\S+)\s*;", body)
        found[name] = variables
    return found


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, template, body, templates):
        self.variables = templates.get(template, [])
        self.axes = [numbers(body[f"index_{n}"][0][0]) for n in (1, 2) if f"index_{n}" in body]
        self.rows = [numbers(row) for row in body["values"][0]]
        if len(self.axes) != len(self.variables):
            raise ValueError(f"table of template {template} has {len(self.axes)} axes")

    def value(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            line = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.axes[0], line, point[self.variables[0]])
        across = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], across, point[self.variables[0]])


def interpolate(axis, values, point):
    # Linear between points and beyond the ends, as power engines read them
    index = min(max(bisect.bisect_left(axis, point) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


class Group:
    def __init__(self, pin, body, tables):
        self.pin = pin
        self.related = body.get("related_pin")
        self.when = body.get("when")
        self.expression = compile_when(self.when) if self.when else None
        self.tables = tables

    def holds(self, state):
        return self.expression is not None and bool(eval(self.expression, {"__builtins__": {}}, state))

    def energy(self, edge, point):
        table = self.tables.get(f"{edge}_power")
        return table.value(point) if table else 0.0

    def label(self):
        related = f" from {self.related}" if self.related else ""
        return f"{self.pin}{related} when {self.when}" if self.when else f"{self.pin}{related}, no when"


def compile_when(text):
    python = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if re.search(r"[^\w\s()]", python):
        raise ValueError(f"when '{text}' is not read")
    return compile(python, "<when>", "eval")


def read_cell(path, cell):
    templates = templates_of(path)
    stream = liberty_tokens(cell_text(path, cell))
    _, members = liberty_group(stream)
    groups = {}
    functions = {}
    for kind, arguments, body, children in members:
        if kind != "pin":
            continue
        pin = arguments[0]
        if "function" in body:
            functions[pin] = body["function"]
        for child_kind, _, child_body, tables in children:
            if child_kind != "internal_power":
                continue
            parsed = {name: Table(args[0], table_body, templates)
                      for name, args, table_body, _ in tables if "values" in table_body}
            groups.setdefault(pin, []).append(Group(pin, child_body, parsed))
    return groups, functions


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_instances(path, cell):
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net.strip()
        instances[name.strip().lstrip("\\")] = pins
    if not instances:
        fail(f"{path} holds no {cell}")
    return instances


# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

def read_vcd(path, scope, wanted):
    # {net: ([times], [values])} for the wanted nets, times in ns
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    step = None
    path_now = []
    codes = {}
    changes = {}
    time = 0.0
    in_header = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$timescale":
                    found = re.match(r"(\d+)\s*(fs|ps|ns|us)", " ".join(words[1:]))
                    step = int(found.group(1)) * scale[found.group(2)]
                elif words[0] == "$scope":
                    path_now.append(words[2])
                elif words[0] == "$upscope":
                    path_now.pop()
                elif words[0] == "$var" and "/".join(path_now) == scope:
                    width, code, reference = int(words[2]), words[3], words[4]
                    index = words[5] if len(words) > 6 and words[5].startswith("[") else None
                    if width == 1 and index is None and reference in wanted:
                        codes.setdefault(code, []).append((reference, None))
                    elif width > 1:
                        high, low = (int(v) for v in index.strip("[]").split(":")) if index else (width - 1, 0)
                        if high - low != width - 1:
                            fail(f"{path}: range {index} of {reference} is not read")
                        for bit in range(width):
                            name = f"{reference}[{low + bit}]"
                            if name in wanted:
                                codes.setdefault(code, []).append((name, (width, bit)))
                elif words[0] == "$enddefinitions":
                    in_header = False
                    if step is None:
                        fail(f"{path} has no $timescale")
                continue
            head = words[0]
            if head.startswith("#"):
                time = int(head[1:]) * step
            elif head[0] in "bB":
                value, code = head[1:], words[1]
                for name, place in codes.get(code, ()):
                    width, bit = place if place else (1, 0)
                    padded = value.lower().rjust(width, value[0].lower() if value[0] in "xXzZ" else "0")
                    record(changes, name, time, padded[width - 1 - bit])
            elif head[0] in "01xXzZ" and not head.startswith("$"):
                for name, _ in codes.get(head[1:], ()):
                    record(changes, name, time, head[0])
    return changes


def record(changes, name, time, value):
    times, values = changes.setdefault(name, ([], []))
    value = value.lower()
    if times and times[-1] == time:
        values[-1] = value
    elif not values or values[-1] != value:
        times.append(time)
        values.append(value)


def value_before(series, time):
    times, values = series
    index = bisect.bisect_left(times, time) - 1
    return values[index] if index >= 0 else "x"


def value_at(series, time):
    times, values = series
    index = bisect.bisect_right(times, time) - 1
    return values[index] if index >= 0 else "x"


def share_high(series, start, end):
    times, values = series
    high = 0.0
    level = value_before(series, start)
    moment = start
    for index in range(bisect.bisect_right(times, start), len(times)):
        if times[index] >= end:
            break
        if level == "1":
            high += times[index] - moment
        level, moment = values[index], times[index]
    if level == "1":
        high += end - moment
    return high / (end - start)


def duty(group, shares):
    # Probability of the group's `when` with independent pins
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", group.when)))
    total = 0.0
    for bits in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, bits))
        if group.holds(state):
            weight = 1.0
            for name, bit in state.items():
                weight *= shares[name] if bit else 1.0 - shares[name]
            total += weight
    return total


def transitions(series, start, end):
    times, values = series
    for index in range(1, len(times)):
        if start <= times[index] < end and values[index] in "01" and values[index - 1] in "01":
            yield times[index], "rise" if values[index] == "1" else "fall"


# ---------------------------------------------------------------------------
# Router's pin data
# ---------------------------------------------------------------------------

def read_pin_data(path):
    data = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\t"):
        fail(f"{path} has no header line")
    for line in lines[1:]:
        instance, pin, rise, fall, cap = line.split("\t")[:5]
        data[(instance, pin)] = {"rise": float(rise), "fall": float(fall), "cap": float(cap)}
    return data


def signoff_internal(path, names):
    total = 0.0
    seen = 0
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] in names:
            total += float(fields[2])
            seen += 1
    if seen != len(names):
        fail(f"{path} holds {seen} of the {len(names)} registers")
    return total * 1e3


def router_internal(path, names):
    entries = json.loads(Path(path).read_text())
    total = 0.0
    seen = 0
    for entry in entries:
        if entry["name"].replace("\\", "") in names:
            total += float(entry["internal"])
            seen += 1
    if seen != len(names):
        fail(f"{path} holds {seen} of the {len(names)} registers")
    return total * 1e3


# ---------------------------------------------------------------------------
# Computation
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Internal power of register types by hand.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True, action="append", help="register type, once for each")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="scope of the netlist's nets, a/b/c")
    parser.add_argument("--window", required=True, help="file with peak_start_ns and peak_end_ns")
    parser.add_argument("--pins", required=True, help="router's slews and loads of the registers")
    parser.add_argument("--router", required=True, help="router's report_power of the registers (JSON)")
    parser.add_argument("--signoff", help="sign-off command's power by instance (instances.tsv)")
    parser.add_argument("--instances", help="file for each register's power in every reading (TSV, mW)")
    args = parser.parse_args()

    window = Path(args.window).read_text()
    start = float(re.search(r"^peak_start_ns\s+(\S+)", window, re.M).group(1))
    end = float(re.search(r"^peak_end_ns\s+(\S+)", window, re.M).group(1))
    length = end - start

    cells = {}
    instances = {}
    cell_of = {}
    for cell in args.cell:
        cells[cell] = read_cell(args.liberty, cell)
        for name, pins in read_instances(args.netlist, cell).items():
            instances[name] = pins
            cell_of[name] = cell
    groups = {}
    for cell_groups, _ in cells.values():
        for pin in cell_groups:
            groups.setdefault(pin, [])
    pin_data = read_pin_data(args.pins)
    wanted = {net for pins in instances.values() for net in pins.values()}
    changes = read_vcd(args.vcd, args.scope, wanted)

    energy = {(pin, reading): 0.0 for pin in groups for reading in READINGS}
    counts = {pin: 0 for pin in groups}
    unknown = {pin: 0 for pin in groups}
    uncovered = {pin: 0 for pin in groups}
    overlap = 0
    clock_rises = 0
    by_instance = {}
    held_unknown = set()

    for name, pins in instances.items():
        cell = cell_of[name]
        cell_groups, functions = cells[cell]
        outputs = [pin for pin in cell_groups if pin in functions]
        own = {reading: 0.0 for reading in READINGS}
        by_instance[name] = own
        missing = [pin for pin in ("CLK", "D", "Q") if pin not in pins or pins[pin] not in changes]
        if missing:
            fail(f"{name}: no activity for {', '.join(missing)}")
        series = {pin: changes[net] for pin, net in pins.items() if net in changes}
        for pin in ("SCE", "SCD", "RESET_B"):
            if pin not in series:
                constant = re.fullmatch(r"1'b([01])", pins.get(pin, ""))
                if not constant:
                    fail(f"{name}: no activity for {pin}")
                series[pin] = ([start - 1.0], [constant.group(1)])
        if "Q_N" not in series:
            series["Q_N"] = (series["Q"][0], ["1" if v == "0" else "0" if v == "1" else v for v in series["Q"][1]])
        # A pin that stays unknown through the window never switches, and its
        # state is read as 0. One that turns unknown inside it is a fault.
        for pin, values in series.items():
            seen = {value_at(values, start)} | {v for t, v in zip(*values) if start < t < end}
            if seen - {"0", "1"}:
                if len(seen) > 1:
                    fail(f"{name}: {pin} turns unknown inside the window")
                held_unknown.add(name)

        shares = {pin: share_high(values, start, end) for pin, values in series.items()}

        for pin in cell_groups:
            if pin not in series:
                continue
            weights = {group: duty(group, shares) for group in cell_groups[pin] if group.when}
            for time, edge in transitions(series[pin], start, end):
                counts[pin] += 1
                if pin == "CLK" and edge == "rise":
                    clock_rises += 1

                # The state before a clock edge, and for every other pin
                # the state once the edge that caused it has passed
                read = value_before if pin == "CLK" else value_at
                state = {other: read(values, time) == "1" for other, values in series.items() if other != pin}
                if any(read(values, time) not in "01" for other, values in series.items() if other != pin):
                    unknown[pin] += 1

                if pin in outputs:
                    related = "CLK"
                    load = pin_data[(name, pin)]["cap"] if (name, pin) in pin_data else 0.0
                    point = {"input_transition_time": pin_data[(name, related)][edge],
                             "total_output_net_capacitance": load}
                    candidates = [group for group in cell_groups[pin] if group.related == related]
                else:
                    point = {"input_transition_time": pin_data[(name, pin)][edge]}
                    candidates = cell_groups[pin]

                default = [group for group in candidates if group.when is None]
                if len(default) != 1:
                    fail(f"{cell} pin {pin} has {len(default)} groups without when")
                holding = [group for group in candidates if group.holds(state)]
                if len(holding) > 1:
                    overlap += 1
                chosen = holding[0] if holding else default[0]
                if not holding:
                    uncovered[pin] += 1
                base = default[0].energy(edge, point)
                extra = holding[0].energy(edge, point) if holding else 0.0
                if pin in outputs:
                    by_duty = chosen.energy(edge, point)
                else:
                    by_duty = base + sum(weight * group.energy(edge, point) for group, weight in weights.items())
                for reading, value in zip(READINGS, (chosen.energy(edge, point), base, base + extra, by_duty)):
                    energy[(pin, reading)] += value
                    own[reading] += value

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    if args.instances:
        with open(args.instances, "w") as table:
            table.write("instance\tcell\t" + "\t".join(reading.replace(" ", "_") + "_mw" for reading in READINGS) + "\n")
            for name, own in sorted(by_instance.items()):
                table.write(f"{name}\t{cell_of[name]}\t" + "\t".join(f"{own[r] / length:.9f}" for r in READINGS) + "\n")

    registers = len(instances)
    print(f"Internal power of {', '.join(args.cell)} in the window")
    print("=" * 60)
    print()
    print(f"{'Liberty':28s} {args.liberty}")
    print(f"{'Netlist':28s} {args.netlist}")
    print(f"{'Activity':28s} {args.vcd}")
    print(f"{'Window':28s} {start:.0f} to {end:.0f} ns ({length:.0f} ns)")
    print(f"{'Registers':28s} {registers}")
    print(f"{'Clock edges per register':28s} {counts['CLK'] / registers:.1f} "
          f"({clock_rises / registers:.1f} rising)")
    print(f"{'Q transitions per register':28s} {counts.get('Q', 0) / registers:.2f} "
          f"({counts.get('Q', 0) / max(clock_rises, 1):.4f} per rising clock edge)")
    print(f"{'D transitions per register':28s} {counts.get('D', 0) / registers:.2f}")
    print()

    print("Groups of each pin")
    print("-" * 60)
    print()
    for cell, (cell_groups, _) in cells.items():
        print(f"  {cell}")
        for pin in cell_groups:
            for group in cell_groups[pin]:
                print(f"    {group.label()}")
    print()

    print("Internal power by pin (mW)")
    print("-" * 60)
    print()
    header = f"{'Pin':6s} {'Transitions':>12s} {'No when holds':>14s} " + " ".join(f"{r:>12s}" for r in READINGS)
    print(header)
    totals = {reading: 0.0 for reading in READINGS}
    for pin in groups:
        values = [energy[(pin, reading)] / length for reading in READINGS]
        for reading, value in zip(READINGS, values):
            totals[reading] += value
        print(f"{pin:6s} {counts[pin]:12d} {uncovered[pin]:14d} " + " ".join(f"{v:12.3f}" for v in values))
    print(f"{'Total':6s} {'':>12s} {'':>14s} " + " ".join(f"{totals[r]:12.3f}" for r in READINGS))
    print()
    print(f"Transitions with a pin unknown: {sum(unknown.values())}; with two conditions holding: {overlap}")
    print(f"Registers with a pin unknown through the whole window: {len(held_unknown)}")
    print()

    router = router_internal(args.router, set(instances))
    print("Engines on the same registers (mW)")
    print("-" * 60)
    print()
    print(f"{'Router power engine, internal':40s} {router:9.3f}")
    if args.signoff:
        print(f"{'Sign-off command, internal':40s} {signoff_internal(args.signoff, set(instances)):9.3f}")
    else:
        print(f"{'Sign-off command, internal':40s} {'not read':>9s}")
    for reading in READINGS:
        print(f"{'Hand, ' + reading:40s} {totals[reading]:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
