#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_raw_resets.py  Raw-reset registers read across domains or by macros
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict, deque

# SRAM pins whose value the macro samples as control: chip, write and read
# enables, address and byte mask of each port, in the functional set and
# the BIST set, the BIST select and the read delay select. Every other
# signal pin of a macro must be data in, data out or a clock, or the check
# stops, so that a new macro cannot add a control pin unseen.
MACRO_PIN = re.compile(r"^([AB])_([A-Z_]+?)(\[(\d+)\])?$")
MACRO_CONTROL = {"MEN", "WEN", "REN", "ADDR", "BM", "DLY",
                 "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_BM"}
MACRO_DATA = {"DIN", "BIST_DIN"}
MACRO_CLOCK = {"CLK", "BIST_CLK"}
MACRO_OUTPUT = {"DOUT"}
MACRO_PREFIX = "RM_IHPSG13_"
UNRESOLVED_LISTED = 20

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.X | re.S)

LIBERTY_GROUP = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$")
LIBERTY_NAME = re.compile(r"[A-Za-z_]\w*")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()
        self.data_pins = set()
        self.reset_pins = set()
        self.enable_pins = set()
        self.widths = {}
        self.pin_clock = {}


def names_in(expression):
    return set(LIBERTY_NAME.findall(expression or ""))


def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    raw = {}
    stack = []
    cell = None
    pin = None
    sequential = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        opens = stripped.count("{")
        closes = stripped.count("}")
        group = LIBERTY_GROUP.match(stripped)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            if len(stack) == 1 and kind == "cell":
                cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False, "icg": None}
                raw[name] = cell
            elif len(stack) == 2 and cell is not None and kind in ("pin", "bus"):
                pin = cell["pins"].setdefault(name, {})
            elif len(stack) == 2 and cell is not None and kind in ("ff", "latch"):
                sequential = {}
                cell[kind] = sequential
            elif len(stack) == 2 and cell is not None and kind == "statetable":
                cell["statetable"] = True
            stack.append(kind)
            opens -= 1
        elif opens == 0 and closes == 0:
            attribute = LIBERTY_ATTRIBUTE.match(stripped)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                if len(stack) == 2 and stack[1] == "cell" and key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif len(stack) == 3 and stack[2] in ("pin", "bus") and pin is not None:
                    pin[key] = value
                elif len(stack) == 3 and stack[2] in ("ff", "latch") and sequential is not None:
                    sequential[key] = value
        stack.extend(["?"] * opens)
        for _ in range(closes):
            if not stack:
                raise CheckError(f"{path} line {number}: unbalanced braces")
            kind = stack.pop()
            if len(stack) == 1 and kind == "cell":
                cell = None
            elif len(stack) == 2 and kind in ("pin", "bus"):
                pin = None
            elif len(stack) == 2 and kind in ("ff", "latch"):
                sequential = None
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open at the end")
    if not raw:
        raise CheckError(f"{path} holds no cell")

    for name, data in raw.items():
        model = Cell(name)
        outputs = {}
        for pin_name, pin_data in data["pins"].items():
            direction = pin_data.get("direction", "").strip('"')
            if direction == "input":
                model.inputs.add(pin_name)
                if pin_data.get("clock", "").strip('"') == "true":
                    model.clock_pins.add(pin_name)
            elif direction == "output":
                outputs[pin_name] = pin_data
            elif direction == "inout":
                model.kind = "other"
        if data["ff"] is not None:
            model.kind = "flop"
            model.clock_pins = names_in(data["ff"].get("clocked_on"))
            model.data_pins = names_in(data["ff"].get("next_state"))
            model.reset_pins = names_in(data["ff"].get("clear")) | names_in(data["ff"].get("preset"))
            model.outputs = {pin_name: set() for pin_name in outputs}
        elif data["latch"] is not None:
            model.kind = "latch"
            model.clock_pins = names_in(data["latch"].get("enable"))
            model.data_pins = names_in(data["latch"].get("data_in"))
            model.reset_pins = names_in(data["latch"].get("clear")) | names_in(data["latch"].get("preset"))
            model.outputs = {pin_name: set() for pin_name in outputs}
        elif data["icg"]:
            model.kind = "icg"
            model.enable_pins = model.inputs - model.clock_pins
            model.outputs = {pin_name: set() for pin_name in outputs}
            if len(model.clock_pins) != 1 or len(model.outputs) != 1:
                model.kind = "other"
        elif data["statetable"] or model.kind == "other":
            model.kind = "other"
        else:
            for pin_name, pin_data in outputs.items():
                function = pin_data.get("function")
                if function is None:
                    model.kind = "other"
                    break
                model.outputs[pin_name] = (names_in(function) | names_in(pin_data.get("three_state"))) & model.inputs
            if model.kind == "comb" and outputs and not model.inputs:
                values = {pin_data.get("function", "").strip('"') for pin_data in outputs.values()}
                if values <= {"0", "1"}:
                    model.kind = "tie"
        cells[name] = model


def read_macro_lef(path, cells):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    macro = None
    pin = None
    found = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = {"name": words[1], "pins": {}}
        elif macro and words[0] == "PIN" and len(words) > 1:
            pin = macro["pins"].setdefault(words[1], {})
        elif macro and pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            pin[words[0]] = words[1]
        elif macro and words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] == macro["name"]:
                cells[macro["name"]] = macro_model(macro, path)
                found += 1
                macro = None
    if not found:
        raise CheckError(f"{path} holds no macro")


def macro_model(macro, path):
    name = macro["name"]
    if not name.startswith(MACRO_PREFIX):
        raise CheckError(f"{path}: macro {name} is not an SRAM of the kit")
    model = Cell(name)
    model.kind = "macro"
    for pin_name, pin in macro["pins"].items():
        if pin.get("USE") in ("POWER", "GROUND"):
            continue
        match = MACRO_PIN.match(pin_name)
        if not match:
            raise CheckError(f"{path}: pin {pin_name} of {name} has no port letter")
        port, role, _, bit = match.groups()
        base = f"{port}_{role}"
        width = int(bit) + 1 if bit is not None else 1
        model.widths[base] = max(model.widths.get(base, 1), width)
        if role in MACRO_CONTROL:
            model.enable_pins.add(base)
        elif role in MACRO_DATA:
            model.data_pins.add(base)
        elif role in MACRO_CLOCK:
            model.clock_pins.add(base)
        elif role in MACRO_OUTPUT:
            model.outputs[base] = set()
            continue
        else:
            raise CheckError(f"{path}: pin {pin_name} of {name} is in no class of the check")
        if pin.get("DIRECTION") != "INPUT":
            raise CheckError(f"{path}: pin {pin_name} of {name} is {pin.get('DIRECTION')}, expected INPUT")
        model.inputs.add(base)
        model.pin_clock[base] = f"{port}_BIST_CLK" if role.startswith("BIST_") and role != "BIST_EN" else f"{port}_CLK"
    for base, clock in model.pin_clock.items():
        if clock not in model.clock_pins:
            raise CheckError(f"{path}: {name} has no clock pin {clock} for {base}")
    return model


# ---------------------------------------------------------------------------
# Structural netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.net_index = {}
        self.net_names = []
        self.parent = []
        self.inputs = []
        self.outputs = []
        self.instances = []


def tokenize(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        snippet = text[position:position + 40].split("\n")[0]
        raise CheckError(f"{path} line {line}: cannot parse '{snippet}'")
    return text, tokens


def constant_bits(literal):
    literal = literal.replace(" ", "").replace("_", "")
    if "'" not in literal:
        width, base, digits = 32, "d", literal
    else:
        size, rest = literal.split("'", 1)
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:]
        width = int(size) if size else 32
    if base == "d":
        if not digits.isdigit():
            return ["constx"] * width
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit.lower() in "xz?":
                bits += "x" * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits[-width:].rjust(width, "0")
    return [{"0": "const0", "1": "const1"}.get(bit, "constx") for bit in bits]


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.index = 0

    def error(self, message):
        offset = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        token_kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        if kind is not None and token_kind != kind:
            self.error(f"expected a {kind}, found '{value}'")
        self.index += 1
        return value

    def integer(self):
        value = self.take(kind="number")
        if not value.isdigit():
            self.error(f"expected an index, found '{value}'")
        return int(value)

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.index + 1 < len(self.tokens) \
                    and self.tokens[self.index + 1][1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "number":
            return ("const", constant_bits(self.take()))
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                return ("part", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("ref", name)

    def declaration(self, module):
        direction = self.take()
        if direction in ("input", "output", "inout") and self.peek() in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take(kind="name")
            if bounds is not None:
                module["vectors"][name] = bounds
            if direction in ("input", "output", "inout"):
                module["ports"].append((direction, name))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take(kind="name")
        if self.peek() == "#":
            self.error(f"parameters on instance of {cell} are not read")
        name = self.take(kind="name")
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"instance {name} connects by position, which is not read")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            expression = None if self.peek() == ")" else self.expression()
            self.take(")")
            connections.append((pin, expression))
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.error(f"expected ',' or ')' in instance {name}, found '{self.peek()}'")
        self.take(")")
        self.take(";")
        module["instances"].append((cell, name, connections))

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = {"name": self.take(kind="name"), "ports": [], "vectors": {}, "instances": [], "assigns": []}
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    self.take()
                self.take(")")
            self.take(";")
            while True:
                word = self.peek()
                if word == "endmodule":
                    self.take()
                    break
                if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.declaration(module)
                elif word == "assign":
                    self.take()
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    module["assigns"].append((left, right))
                elif self.index < len(self.tokens) and self.tokens[self.index][0] == "name":
                    self.instance(module)
                else:
                    self.error(f"cannot parse statement starting with '{word}'")
            modules[module["name"]] = module
        if not modules:
            raise CheckError(f"{self.path} holds no module")
        return modules


def expand(expression, module):
    if expression is None:
        return []
    kind = expression[0]
    if kind == "const":
        return list(expression[1])
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expand(part, module))
        return bits
    if kind == "repeat":
        return expand(expression[2], module) * expression[1]
    name = expression[1]
    if kind == "bit":
        return [f"{name}[{expression[2]}]"]
    if kind == "part":
        high, low = expression[2], expression[3]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in module["vectors"]:
        high, low = module["vectors"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def build_netlist(path, cells, top):
    modules = Parser(path).modules()
    if top is None:
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, name the top with --top")
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    module = modules[top]
    netlist = Netlist()
    netlist.top = top

    def net(name):
        index = netlist.net_index.get(name)
        if index is None:
            index = len(netlist.net_names)
            netlist.net_index[name] = index
            netlist.net_names.append(name)
            netlist.parent.append(index)
        return index

    def find(index):
        while netlist.parent[index] != index:
            netlist.parent[index] = netlist.parent[netlist.parent[index]]
            index = netlist.parent[index]
        return index

    for constant in ("const0", "const1", "constx"):
        net(constant)

    # Assignments join nets
    for left, right in module["assigns"]:
        left_bits = expand(left, module)
        right_bits = expand(right, module)
        if len(left_bits) != len(right_bits):
            raise CheckError(f"assign of {len(right_bits)} bits to {len(left_bits)} in {top}")
        for one, other in zip(left_bits, right_bits):
            first, second = find(net(one)), find(net(other))
            if first != second:
                if netlist.net_names[second].startswith("const"):
                    first, second = second, first
                netlist.parent[second] = first

    for direction, name in module["ports"]:
        for bit in expand(("ref", name), module):
            if direction == "input":
                netlist.inputs.append((name, net(bit)))
            elif direction == "output":
                netlist.outputs.append((name, net(bit)))
            else:
                raise CheckError(f"port {name} of {top} is inout, which the check does not read")

    for cell_name, name, connections in module["instances"]:
        if cell_name in modules:
            raise CheckError(f"instance {name} of module {cell_name}: the check reads a flat netlist")
        model = cells.get(cell_name)
        if model is None:
            raise CheckError(f"instance {name}: cell {cell_name} is in no Liberty or LEF given")
        if model.kind == "other":
            raise CheckError(f"instance {name}: cell {cell_name} is of a kind the check does not model")
        pins = {}
        for pin, expression in connections:
            bits = expand(expression, module)
            if not bits:
                continue
            width = model.widths.get(pin, 1)
            if pin not in model.inputs and pin not in model.outputs:
                raise CheckError(f"instance {name}: {cell_name} has no pin {pin}")
            if len(bits) != width:
                raise CheckError(f"instance {name}: pin {pin} takes {width} bits, {len(bits)} connected")
            if width == 1:
                pins[pin] = net(bits[0])
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = net(bit)
        netlist.instances.append((name, model, pins))

    # Canonical nets, drivers and loads
    count = len(netlist.net_names)
    canonical = [find(index) for index in range(count)]
    netlist.driver = [None] * count
    netlist.loads = [[] for _ in range(count)]
    for constant in ("const0", "const1", "constx"):
        netlist.driver[canonical[netlist.net_index[constant]]] = ("const", constant)
    for name, index in netlist.inputs:
        netlist.driver[canonical[index]] = ("port", name)
    for number, (name, model, pins) in enumerate(netlist.instances):
        for pin, index in list(pins.items()):
            index = canonical[index]
            pins[pin] = index
            base = pin.split("[")[0]
            if base in model.outputs:
                if netlist.driver[index] is not None and netlist.driver[index][0] != "const":
                    raise CheckError(f"net {netlist.net_names[index]} has two drivers, one is {name}/{pin}")
                if netlist.driver[index] is not None:
                    raise CheckError(f"{name}/{pin} drives the constant net {netlist.net_names[index]}")
                netlist.driver[index] = ("cell", number, pin)
            else:
                netlist.loads[index].append((number, pin))
    netlist.outputs = [(name, canonical[index]) for name, index in netlist.outputs]
    netlist.output_nets = {index for _, index in netlist.outputs}
    return netlist


# ---------------------------------------------------------------------------
# Clock domains and reset sources
# ---------------------------------------------------------------------------

def display(name):
    return re.sub(r"\$.*$", "", name)


class Analysis:
    def __init__(self, netlist, clocks, resets, tests):
        self.netlist = netlist
        self.clocks = clocks
        self.resets = set(resets)
        self.tests = set(tests)
        self.domain_memo = {}
        self.cone_memo = {}
        self.class_memo = {}

    def clock_domain(self, index, seen=None):
        """Clock port behind a clock net, or raise CheckError with the cause."""
        if index in self.domain_memo:
            result = self.domain_memo[index]
            if isinstance(result, CheckError):
                raise result
            return result
        seen = seen or set()
        if index in seen:
            raise CheckError(f"clock net {self.netlist.net_names[index]} lies on a loop")
        seen.add(index)
        try:
            result = self.trace_clock(index, seen)
        except CheckError as error:
            self.domain_memo[index] = error
            raise
        self.domain_memo[index] = result
        return result

    def trace_clock(self, index, seen):
        netlist = self.netlist
        driver = netlist.driver[index]
        name = netlist.net_names[index]
        if driver is None:
            raise CheckError(f"clock net {name} is undriven")
        if driver[0] == "port":
            if driver[1] in self.clocks:
                return driver[1]
            raise CheckError(f"clock net {name} comes from port {driver[1]}, which is no clock")
        if driver[0] == "const":
            raise CheckError(f"clock net {name} is a constant")
        instance, model, pins = netlist.instances[driver[1]]
        if model.kind == "icg":
            clock = next(iter(model.clock_pins))
            if clock not in pins:
                raise CheckError(f"clock gate {instance} has no clock connected")
            return self.clock_domain(pins[clock], seen)
        if model.kind == "comb":
            domains = set()
            for pin in model.outputs[driver[2]]:
                if pin not in pins:
                    continue
                source = netlist.driver[pins[pin]]
                if source is not None and (source[0] == "const" or (source[0] == "port" and source[1] in self.tests)):
                    continue
                if source is not None and source[0] == "cell" and netlist.instances[source[1]][1].kind == "tie":
                    continue
                domains.add(self.clock_domain(pins[pin], seen))
            if len(domains) == 1:
                return domains.pop()
            raise CheckError(f"clock net {name} from {instance} ({model.name}) joins {sorted(domains) or 'no clock'}")
        raise CheckError(f"clock net {name} comes from {instance} ({model.name}), a {model.kind} output")

    def element_domain(self, number, pin=None):
        instance, model, pins = self.netlist.instances[number]
        if model.kind == "macro":
            clock = model.pin_clock[pin.split("[")[0]]
            if clock not in pins:
                raise CheckError(f"macro {instance} has {pin} connected but no {clock}")
            return self.clock_domain(pins[clock])
        domains = set()
        for clock in sorted(model.clock_pins):
            if clock not in pins:
                raise CheckError(f"{instance} ({model.name}) has no {clock} connected")
            domains.add(self.clock_domain(pins[clock]))
        if len(domains) != 1:
            raise CheckError(f"{instance} ({model.name}) is clocked from {sorted(domains)}")
        return domains.pop()

    def cone(self, index, seen=None):
        """Sources of a net through combinational cells."""
        if index in self.cone_memo:
            return self.cone_memo[index]
        seen = seen or set()
        if index in seen:
            raise CheckError(f"net {self.netlist.net_names[index]} lies on a combinational loop")
        seen.add(index)
        netlist = self.netlist
        driver = netlist.driver[index]
        if driver is None:
            sources = {("undriven", netlist.net_names[index])}
        elif driver[0] in ("port", "const"):
            sources = {driver[:2]}
        else:
            instance, model, pins = netlist.instances[driver[1]]
            if model.kind == "tie":
                sources = {("const", model.name)}
            elif model.kind == "comb":
                sources = set()
                for pin in model.outputs[driver[2]]:
                    if pin in pins:
                        sources |= self.cone(pins[pin], seen)
                    else:
                        sources.add(("undriven", f"{instance}/{pin}"))
            else:
                sources = {("cell", driver[1])}
        seen.discard(index)
        sources = frozenset(sources)
        self.cone_memo[index] = sources
        return sources

    def reset_class(self, number, chain=()):
        """None for no raw reset, else the list of raw sources; raises when unresolved."""
        if number in self.class_memo:
            return self.class_memo[number]
        if number in chain:
            raise CheckError(f"the reset of {self.netlist.instances[number][0]} depends on itself")
        instance, model, pins = self.netlist.instances[number]
        sources = set()
        for pin in sorted(model.reset_pins):
            if pin not in pins:
                raise CheckError(f"reset pin {pin} of {instance} is not connected")
            sources |= self.cone(pins[pin])
        ports = {source[1] for source in sources if source[0] == "port"}
        registers = [source[1] for source in sources if source[0] == "cell"]
        undriven = [source[1] for source in sources if source[0] == "undriven"]
        others = ports - self.resets - self.tests
        if undriven:
            raise CheckError(f"reset of {display(instance)} reaches undriven {undriven[0]}")
        if others:
            raise CheckError(f"reset of {display(instance)} comes from port {sorted(others)[0]}, "
                             f"which is no reset or test port")
        raw = []
        for source in registers:
            source_name, source_model, _ = self.netlist.instances[source]
            if source_model.kind != "flop":
                raise CheckError(f"reset of {display(instance)} comes from {source_name} ({source_model.name}), "
                                 f"a {source_model.kind} output")
            try:
                upstream = self.reset_class(source, chain + (number,))
            except CheckError as error:
                root = getattr(error, "root", str(error))
                behind = CheckError(f"reset of {display(instance)} is unresolved behind {display(source_name)}: {root}")
                behind.root = root
                raise behind
            if upstream:
                roots = sorted({root for _, root in upstream})
                raw.append((display(source_name), " and ".join(roots)))
        # A reset port behind the test-mode select passes in test mode alone,
        # so the functional arm decides. A port without that select is raw.
        direct = ports & self.resets
        if direct and (not registers or not ports & self.tests):
            for port in sorted(direct):
                raw.append((f"port {port}", port))
        result = sorted(set(raw)) or None
        self.class_memo[number] = result
        return result


# ---------------------------------------------------------------------------
# Endpoints and paths
# ---------------------------------------------------------------------------

def endpoint_kind(model, pin):
    base = pin.split("[")[0]
    if model.kind in ("flop", "latch"):
        if base in model.data_pins:
            return "data"
        if base in model.reset_pins:
            return "reset"
        return None
    if model.kind == "icg":
        return "enable" if base in model.enable_pins else None
    if model.kind == "macro":
        if base in model.enable_pins:
            return "control"
        if base in model.data_pins:
            return "data"
    return None


def endpoint_element(instance, model, pin):
    """Name that groups the bits of one endpoint, and the bit or pin to list."""
    if model.kind == "macro":
        return instance, pin
    name = display(instance)
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return f"{match.group(1)}[*]/{pin}", int(match.group(2))
    return f"{name}/{pin}", None


def bit_ranges(values):
    values = sorted(set(values))
    ranges = []
    for value in values:
        if ranges and value == ranges[-1][1] + 1:
            ranges[-1][1] = value
        else:
            ranges.append([value, value])
    return ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in ranges)


def macro_pins(pins):
    buses = defaultdict(list)
    for pin in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[pin] = []
    return ", ".join(f"{base}[{bit_ranges(bits)}]" if bits else base for base, bits in sorted(buses.items()))


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="List registers on a raw reset whose outputs reach "
                                     "the other clock domain or an SRAM control pin.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--top")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "lite_clk"])
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "lite_rst_n"])
    parser.add_argument("--test-ports", nargs="*", default=["test_mode", "scan_en"])
    args = parser.parse_args()

    try:
        return run(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("check_raw_resets: FAIL, the check could not finish")
        return 1


def run(args):
    for path in [args.netlist] + args.liberty + args.lef:
        try:
            open(path).close()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    for path in args.lef:
        read_macro_lef(path, cells)
    netlist = build_netlist(args.netlist, cells, args.top)
    for clock in args.clocks + args.resets:
        if clock not in {name for name, _ in netlist.inputs}:
            raise CheckError(f"{netlist.top} has no input port {clock}")
    analysis = Analysis(netlist, args.clocks, args.resets, args.test_ports)

    faults = []
    unresolved = []

    # A fault upstream repeats at every register behind it, so only the
    # first unresolved registers are listed.
    def fault(message, finding=False):
        faults.append(message)
        if not finding:
            unresolved.append(message)
            if len(unresolved) > UNRESOLVED_LISTED:
                return
        print(f"FAIL {message}")

    # Domain of every storage element
    domains = {}
    kinds = defaultdict(int)
    for number, (instance, model, pins) in enumerate(netlist.instances):
        if model.kind in ("flop", "latch", "icg"):
            kinds[model.kind] += 1
            try:
                domains[number] = analysis.element_domain(number)
            except CheckError as error:
                fault(f"domain of {display(instance)}: {error}")
        elif model.kind == "macro":
            kinds["macro"] += 1
            for pin in sorted(model.clock_pins):
                if pin in pins:
                    try:
                        analysis.clock_domain(pins[pin])
                    except CheckError as error:
                        fault(f"domain of {instance}/{pin}: {error}")
    clock_bit = {clock: 1 << offset for offset, clock in enumerate(args.clocks)}
    macro_bit = 1 << len(args.clocks)

    def load_bits(number, pin):
        instance, model, _ = netlist.instances[number]
        kind = endpoint_kind(model, pin)
        if kind is None:
            return 0
        try:
            domain = domains[number] if model.kind != "macro" else analysis.element_domain(number, pin)
        except (KeyError, CheckError):
            return 0
        return clock_bit[domain] | (macro_bit if kind == "control" else 0)

    # Endpoint classes that each net reaches through combinational cells
    reach = [0] * len(netlist.net_names)
    for index, loads in enumerate(netlist.loads):
        for number, pin in loads:
            reach[index] |= load_bits(number, pin)
    work = deque(index for index, bits in enumerate(reach) if bits)
    while work:
        index = work.popleft()
        driver = netlist.driver[index]
        if driver is None or driver[0] != "cell":
            continue
        _, model, pins = netlist.instances[driver[1]]
        if model.kind != "comb":
            continue
        for pin in model.outputs[driver[2]]:
            if pin in pins:
                source = pins[pin]
                merged = reach[source] | reach[index]
                if merged != reach[source]:
                    reach[source] = merged
                    work.append(source)

    # Reset source of every register
    registers = 0
    raw_registers = []
    crossings = 0
    source_counts = defaultdict(int)
    for number, (instance, model, pins) in enumerate(netlist.instances):
        if model.kind not in ("flop", "latch"):
            continue
        registers += 1
        if number not in domains:
            continue
        other = sum(bit for clock, bit in clock_bit.items() if clock != domains[number])
        outputs = [pins[pin] for pin in model.outputs if pin in pins]
        reached = 0
        for index in outputs:
            reached |= reach[index]
        if reached & other:
            crossings += 1
        try:
            sources = analysis.reset_class(number)
        except CheckError as error:
            fault(str(error))
            continue
        if sources:
            raw_registers.append((number, sources, reached & (other | macro_bit)))
            names = ", ".join(name for name, _ in sources)
            roots = ", ".join(sorted({root for _, root in sources}))
            source_counts[(names, roots)] += 1

    print(f"raw_resets: {netlist.top}, {len(netlist.instances)} cells, {kinds['flop']} flops, "
          f"{kinds['latch']} latches, {kinds['icg']} clock gates, {kinds['macro']} macros")
    for clock in args.clocks:
        count = sum(1 for number, domain in domains.items()
                    if domain == clock and netlist.instances[number][1].kind in ("flop", "latch"))
        print(f"raw_resets: {count:6d} registers on {clock}")
    for (names, root), count in sorted(source_counts.items()):
        print(f"raw_resets: {count:6d} registers on a raw reset from {names} ({root})")

    # Paths from each raw-reset register that reaches the other domain or a macro
    findings = {}
    for number, sources, reached in raw_registers:
        if not reached:
            continue
        instance, model, pins = netlist.instances[number]
        domain = domains[number]
        start = [pins[pin] for pin in sorted(model.outputs) if pin in pins]
        parent = {index: None for index in start}
        queue = deque(start)
        while queue:
            index = queue.popleft()
            for load, pin in netlist.loads[index]:
                load_name, load_model, load_pins = netlist.instances[load]
                if load_model.kind == "comb":
                    for output, inputs in load_model.outputs.items():
                        target = load_pins.get(output)
                        if pin in inputs and target is not None and target not in parent and reach[target] & reached:
                            parent[target] = (index, load)
                            queue.append(target)
                    continue
                kind = endpoint_kind(load_model, pin)
                if kind is None:
                    continue
                try:
                    load_domain = analysis.element_domain(load, pin)
                except CheckError:
                    continue
                if kind != "control" and load_domain == domain:
                    continue
                element, item = endpoint_element(load_name, load_model, pin)
                key = (display(instance), element, kind)
                if key not in findings:
                    steps = []
                    walk = index
                    while parent[walk] is not None:
                        walk, via = parent[walk]
                        steps.append(f"{display(netlist.instances[via][0])} ({netlist.instances[via][1].name})")
                    findings[key] = {"domain": load_domain, "items": [], "sources": sources,
                                     "macro": load_model.kind == "macro", "register": number,
                                     "path": [display(instance)] + steps[::-1]
                                     + [f"{display(load_name)}/{pin} ({load_model.name})"]}
                if item is not None:
                    findings[key]["items"].append(item)

    kind_names = {"data": "data", "reset": "reset", "enable": "clock gate enable", "control": "SRAM control"}
    for (register, element, kind), finding in sorted(findings.items()):
        number = finding["register"]
        source = " and ".join(f"{name} from {root}" for name, root in finding["sources"])
        if finding["macro"]:
            target = f"pins {macro_pins(finding['items'])} of {element}"
        elif "[*]" in element:
            target = f"pin {element.replace('[*]', '[' + bit_ranges(finding['items']) + ']')}"
        else:
            target = f"pin {element}"
        fault(f"{register} ({domains[number]}, raw reset {source}) reaches {kind_names[kind]} {target} "
              f"({finding['domain']})", finding=True)
        print("     path: " + " -> ".join(finding["path"]))

    if len(unresolved) > UNRESOLVED_LISTED:
        print(f"FAIL {len(unresolved) - UNRESOLVED_LISTED} more unresolved registers not listed")
    if faults:
        print(f"check_raw_resets: FAIL, {len(findings)} findings, {len(unresolved)} unresolved; "
              f"registers examined {registers}, raw-reset registers {len(raw_registers)}, "
              f"crossings traced {crossings}")
        return 1
    if registers == 0:
        print("check_raw_resets: FAIL, the netlist holds no register")
        return 1
    print(f"check_raw_resets: PASS, registers examined {registers}, raw-reset registers {len(raw_registers)}, "
          f"crossings traced {crossings}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
