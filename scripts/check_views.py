#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views against the routed block
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db

CORNERS = ["slow", "typ", "fast"]
TAPS = 5
TAP_LAYER = "TopMetal1"
ROUTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FREE_LAYERS = ["TopMetal2"]

# Interfaces and the arcs that each must show in the timing model
INTERFACES = {
    "pix": ["setup", "hold"],
    "cen": ["setup", "hold", "clock_to_max", "clock_to_min"],
    "lite": ["setup", "hold", "clock_to_max", "clock_to_min"],
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print(message)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path):
    macro = {"name": None, "pins": {}, "obs": [], "size": None}
    pin = None
    port = None
    in_obs = False
    layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "ports": [], "antenna": set()}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 1:
            if port is not None:
                port = None
            elif in_obs:
                in_obs = False
        elif key == "END" and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "PORT":
            port = []
            pin["ports"].append(port)
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].append((layer, rect))
            elif port is not None:
                port.append((layer, rect))
            else:
                raise ValueError(f"{path}: RECT outside a port or OBS: {raw.strip()}")
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key.startswith("ANTENNA"):
            pin["antenna"].add(key)
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro size or pins")
    return macro


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    design = {"pins": {}, "straps": [], "loaded": set()}
    section = None
    pin = None
    net_pins = 0
    net_port = None
    in_connections = False
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = tuple(int(value) / units for value in box.groups())

    for raw in text.splitlines():
        line = raw.strip()
        if re.match(r"^(PINS|SPECIALNETS|NETS) \d+", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue

        if section == "PINS":
            match = re.match(r"^- (\S+) \+ NET (\S+)", line)
            if match:
                pin = {"direction": None, "use": None, "special": "+ SPECIAL" in line, "ports": []}
                design["pins"][match.group(1)] = pin
            for key in ("DIRECTION", "USE"):
                found = re.search(rf"\+ {key} (\S+)", line)
                if found:
                    pin[key.lower()] = found.group(1)
            if line.startswith("+ PORT"):
                pin["ports"].append({})
            found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                if not pin["ports"] or "layer" in pin["ports"][-1]:
                    pin["ports"].append({})
                pin["ports"][-1]["layer"] = found.group(1)
                pin["ports"][-1]["shape"] = tuple(int(value) for value in found.groups()[1:])
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                if found.group(3) != "N":
                    raise ValueError(f"{path}: pin orientation {found.group(3)} is not read: {line}")
                pin["ports"][-1]["origin"] = (int(found.group(1)), int(found.group(2)))

        elif section == "SPECIALNETS":
            found = re.search(rf"{TAP_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
            if found:
                width, x0, y0 = (int(value) for value in found.groups()[:3])
                x1 = x0 if found.group(4) == "*" else int(found.group(4))
                y1 = y0 if found.group(5) == "*" else int(found.group(5))
                x0, x1 = sorted((x0, x1))
                y0, y1 = sorted((y0, y1))
                half = width / 2
                if x0 == x1:
                    design["straps"].append(((x0 - half) / units, y0 / units, (x0 + half) / units, y1 / units))
                else:
                    design["straps"].append((x0 / units, (y0 - half) / units, x1 / units, (y0 + half) / units))

        elif section == "NETS":
            # Connections stand ahead of the first '+' or ';' of a net
            match = re.match(r"^- (\S+)(.*)$", line)
            if match:
                if net_port is not None and net_pins > 0:
                    design["loaded"].add(net_port)
                net_port = None
                net_pins = 0
                in_connections = True
                line = match.group(2)
            if in_connections:
                head = re.split(r"[+;]", line)[0]
                in_connections = head == line
                for owner, name in re.findall(r"\( (\S+) (\S+) \)", head):
                    if owner == "PIN":
                        net_port = name
                    else:
                        net_pins += 1
    if net_port is not None and net_pins > 0:
        design["loaded"].add(net_port)

    for name, pin in design["pins"].items():
        rects = []
        for port in (port for port in pin["ports"] if port):
            if "shape" not in port or "origin" not in port:
                raise ValueError(f"{path}: pin {name} has a port without shape or place")
            x, y = port["origin"]
            x0, y0, x1, y1 = port["shape"]
            rects.append((port["layer"], ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)))
        pin["rects"] = rects
    return design


def edges(rect, width, height):
    x0, y0, x1, y1 = rect
    found = []
    if abs(x0) < 1e-6:
        found.append("W")
    if abs(x1 - width) < 1e-6:
        found.append("E")
    if abs(y0) < 1e-6:
        found.append("S")
    if abs(y1 - height) < 1e-6:
        found.append("N")
    return "".join(found) or "inside"


def same_rect(first, second):
    return all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def covered(rect, boxes):
    x0, y0, x1, y1 = rect
    upright = (y1 - y0) >= (x1 - x0)
    spans = []
    for bx0, by0, bx1, by1 in boxes:
        if upright and bx0 <= x0 + 1e-6 and bx1 >= x1 - 1e-6:
            spans.append((by0, by1))
        if not upright and by0 <= y0 + 1e-6 and by1 >= y1 - 1e-6:
            spans.append((bx0, bx1))
    reach = y0 if upright else x0
    end = y1 if upright else x1
    for start, stop in sorted(spans):
        if reach >= end - 1e-6:
            break
        if start > reach + 1e-6:
            return False
        reach = max(reach, stop)
    return reach >= end - 1e-6


def union_area(rects):
    levels = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0.0
    for y0, y1 in zip(levels, levels[1:]):
        reach = None
        for x0, x1 in sorted((rect[0], rect[2]) for rect in rects if rect[1] < y1 and rect[3] > y0):
            if reach is None or x0 > reach:
                area += (x1 - x0) * (y1 - y0)
                reach = x1
            elif x1 > reach:
                area += (x1 - reach) * (y1 - y0)
                reach = x1
    return area


def check_lef(lef, design, cell):
    if lef["name"] != cell:
        fail(f"LEF cell is {lef['name']}, not {cell}")
    width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    if lef["size"] != (width, height):
        fail(f"LEF size {lef['size']} differs from the die {width} x {height}")

    # Signal pins
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in design["pins"].items() if not pin["special"]}
    for name in sorted(def_signals - lef_signals):
        fail(f"LEF lacks signal pin {name}")
    for name in sorted(lef_signals - def_signals):
        fail(f"LEF pin {name} is not in the final DEF")
    compared = 0
    for name in sorted(lef_signals & def_signals):
        lef_pin = lef["pins"][name]
        def_pin = design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            fail(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        lef_rects = [rect for port in lef_pin["ports"] for rect in port]
        if len(lef_rects) != len(def_pin["rects"]):
            fail(f"pin {name}: {len(lef_rects)} shapes in the LEF, {len(def_pin['rects'])} in the DEF")
            continue
        for (lef_layer, lef_rect), (def_layer, def_rect) in zip(sorted(lef_rects), sorted(def_pin["rects"])):
            lef_edge = edges(lef_rect, width, height)
            def_edge = edges(def_rect, width, height)
            if lef_layer != def_layer:
                fail(f"pin {name}: layer {lef_layer} in the LEF, {def_layer} in the DEF")
            elif lef_edge != def_edge or lef_edge == "inside":
                fail(f"pin {name}: edge {lef_edge} in the LEF, {def_edge} in the DEF")
            elif not same_rect(lef_rect, def_rect):
                fail(f"pin {name}: shape {lef_rect} in the LEF, {def_rect} in the DEF")
        compared += 1

        # Antenna areas on each pin that reaches a gate or a driver
        if def_pin["direction"] == "INPUT" and name in design["loaded"] \
                and "ANTENNAGATEAREA" not in lef_pin["antenna"]:
            fail(f"pin {name}: input without ANTENNAGATEAREA")
        if def_pin["direction"] == "OUTPUT" and "ANTENNADIFFAREA" not in lef_pin["antenna"]:
            fail(f"pin {name}: output without ANTENNADIFFAREA")
    note(f"lef: {compared} signal pins compared with the final DEF in direction, layer, edge and shape")

    # Supply taps
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin = lef["pins"].get(rail)
        def_pin = design["pins"].get(rail)
        if lef_pin is None or def_pin is None:
            fail(f"{rail} is missing from the {'LEF' if lef_pin is None else 'DEF'}")
            continue
        if lef_pin["use"] != use:
            fail(f"{rail} is USE {lef_pin['use']} in the LEF, not {use}")
        taps = [rect for port in lef_pin["ports"] for rect in port]
        if len(lef_pin["ports"]) != TAPS or len(taps) != TAPS:
            fail(f"{rail} has {len(taps)} tap shapes in {len(lef_pin['ports'])} ports, not {TAPS}")
        for layer, rect in taps:
            if layer != TAP_LAYER or edges(rect, width, height) != "N":
                fail(f"{rail} tap {rect} on {layer} is not a {TAP_LAYER} shape on the north edge")
        unmatched = [rect for _, rect in taps
                     if not any(same_rect(rect, other) for _, other in def_pin["rects"])]
        if unmatched or len(def_pin["rects"]) != len(taps):
            fail(f"{rail} taps in the LEF differ from the final DEF's {len(def_pin['rects'])}")
        else:
            note(f"lef: {rail} {use} has {len(taps)} {TAP_LAYER} taps on the north edge, as in the DEF")

    # Obstructions
    layers = {layer for layer, _ in lef["obs"]}
    for layer in ROUTED_LAYERS:
        rects = [rect for other, rect in lef["obs"] if other == layer]
        if abs(union_area(rects) - width * height) > 1e-3 * width * height:
            fail(f"LEF obstructions on {layer} leave {100 - 100 * union_area(rects) / (width * height):.1f}% "
                 f"of the outline open")
    for layer in FREE_LAYERS:
        if layer in layers:
            fail(f"LEF blocks {layer}, which belongs to the chip")
    top_obs = [rect for layer, rect in lef["obs"] if layer == TAP_LAYER]
    bare = [strap for strap in design["straps"] if not covered(strap, top_obs)]
    if not design["straps"]:
        fail(f"final DEF has no {TAP_LAYER} straps")
    elif bare:
        fail(f"{len(bare)} of {len(design['straps'])} {TAP_LAYER} straps lie outside the obstructions, first {bare[0]}")
    else:
        note(f"lef: {', '.join(ROUTED_LAYERS)} blocked over the outline, obstructions over all "
             f"{len(design['straps'])} {TAP_LAYER} straps, none on {', '.join(FREE_LAYERS)}")


def shapes(pin):
    return sorted((layer, tuple(round(value, 3) for value in rect)) for port in pin["ports"] for layer, rect in port)


def check_footprint(lef, reference, release):
    # The chip places this block in the footprint of the reference LEF
    before = len(failures)
    if lef["size"] != reference["size"]:
        fail(f"footprint: LEF size {lef['size']} differs from release {release}'s {reference['size']}")
    for name in sorted(set(reference["pins"]) - set(lef["pins"])):
        fail(f"footprint: pin {name} of release {release} is missing")
    for name in sorted(set(lef["pins"]) - set(reference["pins"])):
        fail(f"footprint: pin {name} is not in release {release}")

    signals = 0
    taps = 0
    for name in sorted(set(lef["pins"]) & set(reference["pins"])):
        pin = lef["pins"][name]
        old = reference["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != old[key]:
                fail(f"footprint: pin {name} is {key.upper()} {pin[key]}, {old[key]} in release {release}")
        if shapes(pin) != shapes(old):
            moved = [shape for shape in shapes(pin) if shape not in shapes(old)]
            were = [shape for shape in shapes(old) if shape not in shapes(pin)]
            fail(f"footprint: pin {name} moved, {moved[:2]} here and {were[:2]} in release {release}")
        if pin["use"] in ("POWER", "GROUND"):
            taps += len(shapes(pin))
        else:
            signals += 1

    blocked = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in lef["obs"])
    old_blocked = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in reference["obs"])
    if blocked != old_blocked:
        fail(f"footprint: obstructions differ from release {release}'s, "
             f"first {[shape for shape in blocked if shape not in old_blocked][:1]}")
    if len(failures) == before:
        note(f"footprint: size, {signals} signal pins, {taps} supply taps and {len(blocked)} obstructions "
             f"equal release {release}'s LEF in layer, shape and position")


def check_pin_use(lef, clocks):
    if not clocks:
        fail("hand-off constraints define no clock on a port")
        return
    before = len(failures)
    for name in sorted(clocks):
        if name not in lef["pins"]:
            fail(f"clock port {name} is not a LEF pin")
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = "CLOCK" if name in clocks else "SIGNAL"
        if pin["use"] != expected:
            fail(f"pin {name}: USE {pin['use']} in the LEF, not {expected}")
    if len(failures) == before:
        note(f"lef: {', '.join(sorted(clocks))} USE CLOCK as the hand-off constraints' clocks, "
             f"every other signal pin USE SIGNAL")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word[1:-1] if word.startswith('"') else word


def parse_group(stream):
    # Returns (attributes, groups) of one group body, up to its closing brace
    attributes = {}
    groups = []
    for word in stream:
        if word == "}":
            return attributes, groups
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
                body = parse_group(stream)
                groups.append((word, arguments, body[0], body[1]))
            elif after == ";":
                attributes.setdefault(word, []).append(arguments)
            else:
                raise ValueError(f"Liberty: unexpected '{after}' after {word}")
        else:
            raise ValueError(f"Liberty: unexpected '{following}' after {word}")
    raise ValueError("Liberty: file ends inside a group")


def read_liberty(path):
    stream = tokens(Path(path).read_text())
    if next(stream) != "library" or next(stream) != "(":
        raise ValueError(f"{path}: does not start with a library group")
    name = next(stream)
    for word in stream:
        if word == "{":
            break
    library, groups = parse_group(stream)
    templates = {arguments[0]: body for kind, arguments, body, _ in groups if kind == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    cell_groups = cells[0][3]

    pins = {}
    pg_pins = {}

    def collect(members):
        for kind, arguments, body, children in members:
            if kind == "pin":
                pins[arguments[0]] = (body, children)
            elif kind == "bus":
                collect(children)
            elif kind == "pg_pin":
                pg_pins[arguments[0]] = body.get("pg_type")

    collect(cell_groups)
    return {"library": name, "cell": cells[0][1][0], "pins": pins, "pg_pins": pg_pins, "templates": templates,
            "comment": library.get("comment", "")}


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    # Linear between points and beyond the ends, as timers read the tables
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


def table_value(arguments, attributes, templates, point):
    # point gives a value for each variable of the table's template
    template = templates.get(arguments[0], {}) if arguments else {}
    rows = [numbers(row) for row in attributes["values"][0]]
    variables = []
    axes = []
    for position in ("1", "2"):
        variable = template.get(f"variable_{position}")
        if variable is None:
            break
        index = attributes.get(f"index_{position}") or template.get(f"index_{position}")
        variables.append(variable)
        axes.append(numbers(index[0][0]))
    for variable in variables:
        if variable not in point:
            raise ValueError(f"no value for table variable {variable}")
    if len(variables) == 2:
        across = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
        return interpolate(axes[0], across, point[variables[0]])
    if len(variables) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0], line, point[variables[0]])
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    raise ValueError(f"table of template {arguments} is not read")


def liberty_arcs(liberty, loads):
    # {(kind, port, clock): ns} as the chip times the model: ideal input and
    # clock slews and the port's own load. The model carries the derates, so
    # they are not applied again. Kinds the check does not read map to None.
    arcs = {}
    edge_delays = {}
    templates = liberty["templates"]
    for port, (attributes, children) in liberty["pins"].items():
        point = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": float(attributes.get("capacitance", 0.0)) + loads.get(port, 0.0),
        }
        for kind, _, timing, tables in children:
            if kind != "timing":
                continue
            timing_type = timing.get("timing_type")
            clock = timing.get("related_pin")
            values = {name: table_value(arguments, body, templates, point)
                      for name, arguments, body, _ in tables if "values" in body}
            if timing_type in ("setup_rising", "hold_rising"):
                key = ("setup" if timing_type == "setup_rising" else "hold", port, clock)
                found = [values[name] for name in ("rise_constraint", "fall_constraint") if name in values]
                arcs[key] = max(found + [arcs.get(key, float("-inf"))])
            elif timing_type == "rising_edge":
                # Early times stand in the groups with an sdf_cond
                side = "early" if "sdf_cond" in timing else "late"
                found = [values[name] for name in ("cell_rise", "cell_fall") if name in values]
                edge_delays.setdefault((port, clock), {}).setdefault(side, []).extend(found)
            elif timing_type not in ("min_pulse_width", "minimum_period",
                                     "min_clock_tree_path", "max_clock_tree_path"):
                arcs[(timing_type, port, clock)] = None

    for (port, clock), sides in edge_delays.items():
        late = sides.get("late") or sides.get("early")
        early = sides.get("early") or late
        arcs[("clock_to_max", port, clock)] = max(late)
        arcs[("clock_to_min", port, clock)] = min(early)
    return arcs


def read_handoff(path):
    loads = {}
    derates = {}
    text = Path(path).read_text()
    for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text, re.M):
        loads[port] = float(value)
    for side, value in re.findall(r"^set_timing_derate -(early|late) (\S+)\s*$", text, re.M):
        derates[side] = float(value)
    if "-reference_pin" in text:
        fail(f"{path} still names an inner reference pin")
    if not re.search(r"^create_clock ", text, re.M):
        fail(f"{path} creates no clock")
    return loads, derates


def clock_ports(path):
    # Ports on which a create_clock or create_generated_clock line defines
    # its clock. The master named by -source is left out.
    ports = set()
    text = Path(path).read_text()
    for line in re.findall(r"^\s*create(?:_generated)?_clock\b.*$", text, re.M):
        line = re.sub(r"-source\s+\[[^\]]*\]", "", line)
        for names in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
            ports.update(names.strip("{}").split())
    return ports


def read_routed(path):
    routed = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        kind, port, clock, value = line.split("\t")
        routed[(kind, port, clock)] = float(value)
    if not routed:
        raise ValueError(f"{path}: no routed timing")
    return routed


# A Liberty value above the routed one is optimistic for these kinds, one
# below it for the others
OPTIMISTIC_ABOVE = {"clock_to_min"}


def check_timing(corner, liberty, lef, routed, loads, derates, tolerance, skip, cell):
    # Names, pins and supplies
    if (liberty["library"], liberty["cell"]) != (f"{cell}_{corner}", cell):
        fail(f"{corner}: Liberty library {liberty['library']} with cell {liberty['cell']}, "
             f"not {cell}_{corner} with {cell}")
    lef_pins = {name: pin["direction"] for name, pin in lef["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    lib_pins = {name: attributes.get("direction", "").upper()
                for name, (attributes, _) in liberty["pins"].items()}
    if lib_pins != lef_pins:
        missing = sorted(set(lef_pins) - set(lib_pins))
        extra = sorted(set(lib_pins) - set(lef_pins))
        turned = sorted(name for name in set(lef_pins) & set(lib_pins) if lef_pins[name] != lib_pins[name])
        fail(f"{corner}: Liberty pins differ from the LEF (missing {missing[:4]}, extra {extra[:4]}, direction {turned[:4]})")
    if liberty["pg_pins"] != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(f"{corner}: Liberty supply pins are {liberty['pg_pins']}")
    note(f"{corner}: {len(lib_pins)} Liberty pins equal the LEF's in name and direction")

    if set(derates) != {"early", "late"}:
        fail(f"{corner}: hand-off constraints give no early and late derate")
        return
    stated = re.search(r"derates (\S+) early and (\S+) late", liberty["comment"])
    if stated is None:
        fail(f"{corner}: the timing model states no derates")
    elif (float(stated.group(1)), float(stated.group(2))) != (derates["early"], derates["late"]):
        fail(f"{corner}: the timing model states derates {stated.group(1)} early and {stated.group(2)} late, "
             f"the hand-off constraints {derates['early']} and {derates['late']}")
    else:
        note(f"{corner}: timing model states the derates of the hand-off constraints, "
             f"{derates['early']} early and {derates['late']} late")
    arcs = liberty_arcs(liberty, loads)
    unknown = sorted(key for key, value in arcs.items() if value is None and key[1] not in skip)
    if unknown:
        fail(f"{corner}: arcs of a kind the check does not read: {unknown[:4]}")

    # Arcs against the routed block
    worst = {}
    compared = 0
    for key in sorted(set(routed) | {key for key, value in arcs.items() if value is not None}):
        kind, port, clock = key
        if port in skip:
            continue
        if key not in routed:
            fail(f"{corner}: {kind} arc of {port} to {clock} has no routed path")
            continue
        if arcs.get(key) is None:
            fail(f"{corner}: routed {kind} path of {port} to {clock} has no Liberty arc")
            continue
        difference = arcs[key] - routed[key]
        optimism = difference if kind in OPTIMISTIC_ABOVE else -difference
        compared += 1
        if optimism > tolerance:
            fail(f"{corner}: {kind} {port} Liberty {arcs[key]:.4f} ns is {optimism:.4f} ns optimistic "
                 f"against routed {routed[key]:.4f} ns")
        elif -optimism > tolerance:
            fail(f"{corner}: {kind} {port} Liberty {arcs[key]:.4f} ns is {-optimism:.4f} ns pessimistic "
                 f"against routed {routed[key]:.4f} ns")
        group = worst.setdefault((kind, port.split("_")[0]), {"count": 0, "port": port, "difference": 0.0})
        group["count"] += 1
        if abs(difference) >= abs(group["difference"]):
            group["port"] = port
            group["difference"] = difference

    for interface, kinds in INTERFACES.items():
        for kind in kinds:
            if (kind, interface) not in worst:
                fail(f"{corner}: no {kind} arc compared on the {interface} interface")
    note(f"{corner}: {compared} arcs compared, tolerance {tolerance * 1000:.0f} ps, Liberty less routed:")
    for (kind, interface), group in sorted(worst.items()):
        note(f"  {kind:13s} {interface:5s} {group['count']:4d} arcs, largest {group['difference'] * 1000:+7.2f} ps"
             f" at {group['port']}")


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_top_cells(path):
    layout = db.Layout()
    layout.read(str(path))
    return sorted(layout.cell(index).name for index in layout.each_top_cell())


def check_files(views, final, cell):
    before = len(failures)
    gds = views / f"gds/{cell}.gds"
    if not gds.is_file() or sha256(gds) != sha256(final / "6_final.gds"):
        fail(f"{gds} is not a copy of the final GDS")
    elif gds_top_cells(gds) != [cell]:
        fail(f"{gds} has top cells {gds_top_cells(gds)}, not {cell}")
    netlist = views / f"verilog/{cell}.v"
    if not netlist.is_file() or netlist.read_bytes() != (final / "6_final.v").read_bytes():
        fail(f"{netlist} is not a copy of the final netlist")
    elif not re.search(rf"^module {re.escape(cell)} ", netlist.read_text(), re.M):
        fail(f"{netlist} has no module {cell}")
    supplied = views / f"verilog/{cell}_pg.v"
    text = supplied.read_text() if supplied.is_file() else ""
    if not re.search(rf"^module {re.escape(cell)} ", text, re.M) or not all(
            re.search(rf"^\s*inout {rail};", text, re.M) for rail in ("VDD", "VSS")):
        fail(f"{supplied} has no module {cell} with VDD and VSS ports")
    for corner in CORNERS:
        spef = views / f"spef/{cell}_{corner}.spef"
        if not spef.is_file() or f'*DESIGN "{cell}"' not in spef.read_text(errors="replace")[:2000]:
            fail(f"{spef} is missing or not the block's")
    if len(failures) == before:
        note(f"files: GDS with top cell {cell} and netlist are the final copies, netlist with supplies "
             f"and SPEF of each corner present, all named {cell}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed block.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--final", required=True, type=Path, help="folder of the final database set")
    parser.add_argument("--cell", required=True, help="name of the level's cell in every view")
    parser.add_argument("--lef", type=Path, help="LEF in place of the views' own")
    parser.add_argument("--footprint", type=Path, required=True, help="LEF of the release whose footprint is kept")
    parser.add_argument("--footprint-release", required=True, help="name of that release")
    parser.add_argument("--modes", nargs="+", required=True, help="modes of the hand-off constraints")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty of a corner in place of the views' own")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--skip", nargs="*", default=[], help="ports whose arcs are not compared")
    args = parser.parse_args()

    libs = {corner: args.views / f"lib/{args.cell}_{corner}.lib" for corner in CORNERS}
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        libs[corner] = Path(path)

    try:
        check_files(args.views, args.final, args.cell)
        lef = read_lef(args.lef or args.views / f"lef/{args.cell}.lef")
        design = read_def(args.final / "6_final.def")
        check_lef(lef, design, args.cell)
        check_footprint(lef, read_lef(args.footprint), args.footprint_release)
        before = len(failures)
        handoff = {(mode, corner): read_handoff(args.views / f"sdc/{args.cell}_{mode}_{corner}.sdc")
                   for mode in args.modes for corner in CORNERS}
        if len(failures) == before:
            note(f"sdc: {len(handoff)} hand-off files with clocks and no inner reference pin")
        clocks = set()
        for mode in args.modes:
            for corner in CORNERS:
                clocks |= clock_ports(args.views / f"sdc/{args.cell}_{mode}_{corner}.sdc")
        check_pin_use(lef, clocks)
        for corner in CORNERS:
            loads, derates = handoff[("func", corner)]
            routed = read_routed(args.views / f"work/routed_{corner}.tsv")
            check_timing(corner, read_liberty(libs[corner]), lef, routed, loads, derates,
                         args.tolerance, set(args.skip), args.cell)
    except Exception as error:
        fail(f"check could not run: {error!r}")

    if failures:
        print(f"check_views: FAIL, {len(failures)} faults")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
