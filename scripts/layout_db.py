# ----------------------------------------------------------------------------
# layout_db.py  LEF and DEF reader for the layout checks
# ----------------------------------------------------------------------------

import re

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


# ---------------------------------------------------------------------------
# LEF: routing layers, vias and macros
# ---------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        _read_lef_file(path, lef)
    return lef


def _floats(words):
    return [float(word) for word in words if re.match(r"^-?[\d.]+(e-?\d+)?$", word, re.I)]


def _read_lef_file(path, lef):
    layer = via = macro = pin = None
    obstruction = False
    current_layer = None
    spacing_table = False
    skip = None
    with open(path) as text:
        for raw in text:
            words = raw.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()

            # Blocks that the checks do not read
            if skip is not None:
                if key == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
                continue
            if layer is None and via is None and macro is None:
                if key in ("VIARULE", "NONDEFAULTRULE", "SITE") and len(words) > 1:
                    skip = words[1]
                    continue
                if key in ("PROPERTYDEFINITIONS", "SPACING", "UNITS"):
                    skip = key
                    continue

            # Layer
            if layer is not None:
                if key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layer = None
                    spacing_table = False
                elif key == "TYPE":
                    layer["type"] = words[1]
                elif key == "WIDTH" and not spacing_table:
                    layer["width"] = float(words[1])
                elif key == "SPACING" and len(words) > 1 and re.match(r"^[\d.]+$", words[1]):
                    layer["spacings"].append(float(words[1]))
                elif key == "SPACINGTABLE":
                    spacing_table = True
                elif spacing_table and key == "WIDTH":
                    layer["spacings"].extend(_floats(words[2:]))
                if spacing_table and ";" in words:
                    spacing_table = False
                continue

            # Fixed via
            if via is not None:
                if key == "END" and len(words) > 1 and words[1] == via["name"]:
                    via = None
                elif key == "LAYER":
                    current_layer = words[1]
                elif key == "RECT" and current_layer:
                    x1, y1, x2, y2 = _floats(words[1:])[:4]
                    via["rects"].append((current_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue

            # Macro, its pins and obstructions
            if macro is not None:
                if key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
                elif pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                        pin = None
                    elif key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "LAYER":
                        current_layer = words[1]
                    elif key == "RECT" and current_layer:
                        x1, y1, x2, y2 = _floats(words[1:])[-4:]
                        pin["rects"].append((current_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif obstruction:
                    if key == "END":
                        obstruction = False
                    elif key == "LAYER":
                        current_layer = words[1]
                    elif key == "RECT" and current_layer:
                        x1, y1, x2, y2 = _floats(words[1:])[-4:]
                        macro["obstructions"].append((current_layer, min(x1, x2), min(y1, y2),
                                                      max(x1, x2), max(y1, y2)))
                elif key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                    current_layer = None
                elif key == "OBS":
                    obstruction = True
                    current_layer = None
                continue

            if key == "LAYER" and len(words) > 1:
                layer = {"name": words[1], "type": "", "width": 0.0, "spacings": []}
                lef.layers[words[1]] = layer
            elif key == "VIA" and len(words) > 1:
                via = {"name": words[1], "rects": []}
                lef.vias[words[1]] = via
                current_layer = None
            elif key == "MACRO" and len(words) > 1:
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "origin": (0.0, 0.0),
                         "pins": {}, "obstructions": []}
                lef.macros[words[1]] = macro
                pin = None
                obstruction = False


def min_spacing(lef, layer):
    """Smallest spacing of a routing layer, from SPACING or SPACINGTABLE."""
    spacings = lef.layers.get(layer, {}).get("spacings", [])
    return min(spacings) if spacings else None


# ---------------------------------------------------------------------------
# Placement transform
# ---------------------------------------------------------------------------

def transform(rect, origin, size, location, orient):
    """Rectangle of a macro in microns to DEF units on the die."""
    _, x1, y1, x2, y2 = rect
    width, height = size
    x1, x2 = x1 + origin[0], x2 + origin[0]
    y1, y2 = y1 + origin[1], y2 + origin[1]
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "W":
        box = (height - y2, x1, height - y1, x2)
    elif orient == "E":
        box = (y1, width - x2, y2, width - x1)
    elif orient == "FW":
        box = (y1, x1, y2, x2)
    else:
        box = (height - y2, width - x2, height - y1, width - x1)
    return box, location


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Def:
    def __init__(self):
        self.dbu = 1000
        self.design = ""
        self.die = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.fills = []


def _statements(lines):
    """Statements of a section, each a list of words up to its ';'."""
    words = []
    for line in lines:
        for word in line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def _section_lines(handle, first):
    name = first.split()[0]
    for line in handle:
        if line.startswith("END " + name):
            return
        yield line


def _generated_via(words):
    """Rectangles of a DEF via from its via rule parameters, in DEF units."""
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            values[words[index + 1]] = words[index + 2:]
        index += 1
    if "RECT" in values or "POLYGON" in values or "VIARULE" not in values:
        rects = []
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                numbers = [int(word) for word in words[index + 2:index + 12] if re.match(r"^-?\d+$", word)][:4]
                x1, y1, x2, y2 = numbers
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 1
        return rects

    def numbers(key, count):
        found = [int(word) for word in values.get(key, []) if re.match(r"^-?\d+$", word)]
        return (found + [0] * count)[:count]

    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in values else (1, 1)
    origin_x, origin_y = numbers("ORIGIN", 2)
    offset = numbers("OFFSET", 4)
    layers = values["LAYERS"][:3]
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    rects = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (layers[0], (bottom_x, bottom_y), (offset[0], offset[1])),
            (layers[2], (top_x, top_y), (offset[2], offset[3]))):
        x1 = -array_x // 2 - enclose_x + shift_x + origin_x
        y1 = -array_y // 2 - enclose_y + shift_y + origin_y
        rects.append((layer, x1, y1, x1 + array_x + 2 * enclose_x, y1 + array_y + 2 * enclose_y))
    return rects


def via_rects(layout, lef, name):
    """Metal and cut rectangles of a via in DEF units, centred on its point."""
    if name in layout.vias:
        return layout.vias[name]
    via = lef.vias.get(name)
    if via is None:
        return None
    scale = layout.dbu
    rects = [(layer, round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
             for layer, x1, y1, x2, y2 in via["rects"]]
    layout.vias[name] = rects
    return rects


def read_def(path, routing=False):
    """Components, pins, nets and their connections; with routing, the wiring
    of every net and special net as word lists to be decoded."""
    layout = Def()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                layout.die = tuple(numbers[:4])
            elif key == "VIAS":
                for statement in _statements(_section_lines(handle, line)):
                    layout.vias[statement[1]] = _generated_via(statement[2:])
            elif key == "NONDEFAULTRULES":
                for statement in _statements(_section_lines(handle, line)):
                    rule = {}
                    for index, word in enumerate(statement):
                        if word == "LAYER":
                            entry = {}
                            for field in ("WIDTH", "SPACING"):
                                if field in statement[index:index + 6]:
                                    position = statement.index(field, index)
                                    entry[field.lower()] = int(statement[position + 1])
                            rule[statement[index + 1]] = entry
                    layout.rules[statement[1]] = rule
            elif key == "COMPONENTS":
                for statement in _statements(_section_lines(handle, line)):
                    name, master = statement[1], statement[2]
                    entry = {"master": master, "status": "UNPLACED", "location": (0, 0), "orient": "N"}
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            entry["status"] = word
                            entry["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                            entry["orient"] = statement[index + 5]
                    layout.components[name] = entry
            elif key == "PINS":
                for statement in _statements(_section_lines(handle, line)):
                    layout.pins[statement[1]] = statement
            elif key == "FILLS":
                for statement in _statements(_section_lines(handle, line)):
                    layout.fills.extend(_fill(statement))
            elif key == "SPECIALNETS":
                for statement in _statements(_section_lines(handle, line)):
                    layout.special[statement[1]] = statement if routing else None
            elif key == "NETS":
                for statement in _statements(_section_lines(handle, line)):
                    name = statement[1]
                    terms = []
                    index = 2
                    while index + 3 < len(statement) and statement[index] == "(":
                        terms.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    rule = None
                    use = "SIGNAL"
                    for position in range(index, len(statement) - 1):
                        if statement[position] == "NONDEFAULTRULE":
                            rule = statement[position + 1]
                        elif statement[position] == "USE":
                            use = statement[position + 1]
                    layout.nets[name] = {"terms": terms, "rule": rule, "use": use,
                                         "words": statement[index:] if routing else None}
    return layout


def _fill(statement):
    """Entries of one FILLS statement: ("LAYER", layer, "RECT" or "POLYGON",
    points) for each shape, or ("VIA", name, None, points)."""
    if len(statement) < 3 or statement[0] != "-" or statement[1] not in ("LAYER", "VIA"):
        raise ValueError(f"FILLS statement not read: {' '.join(statement[:12])}")
    kind, name = statement[1], statement[2]
    entries = []
    shape = None
    points = []
    index = 3
    while index < len(statement):
        word = statement[index]
        if word == "+" and index + 1 < len(statement) and statement[index + 1] == "OPC":
            index += 2
        elif word == "+" and index + 2 < len(statement) and statement[index + 1] == "MASK":
            index += 3
        elif word in ("RECT", "POLYGON") and kind == "LAYER":
            if shape:
                entries.append((kind, name, shape, points))
            shape, points = word, []
            index += 1
        elif word == "(" and index + 3 < len(statement) and statement[index + 3] == ")" \
                and (shape or kind == "VIA"):
            points.append((int(statement[index + 1]), int(statement[index + 2])))
            index += 4
        else:
            raise ValueError(f"FILLS statement not read at '{word}': {' '.join(statement[:12])}")
    if kind == "VIA":
        shape = None
    elif not shape:
        raise ValueError(f"FILLS statement without a shape: {' '.join(statement[:12])}")
    if shape and len(points) < (2 if shape == "RECT" else 3) or kind == "VIA" and not points:
        raise ValueError(f"FILLS statement with too few points: {' '.join(statement[:12])}")
    entries.append((kind, name, shape, points))
    return entries


def polygon_rects(points):
    """Rectangles that cover a polygon, by horizontal slabs. A slab crossed by
    a slanted edge is covered to the edge's outer end, which can only make
    the shape larger."""
    levels = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))
    rects = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = []
        for (x1, y1), (x2, y2) in edges:
            if min(y1, y2) <= middle < max(y1, y2):
                if x1 == x2:
                    crossings.append((x1, x1))
                else:
                    low = x1 + (x2 - x1) * (bottom - y1) / (y2 - y1)
                    high = x1 + (x2 - x1) * (top - y1) / (y2 - y1)
                    crossings.append((min(low, high), max(low, high)))
        crossings.sort(key=lambda crossing: (crossing[0] + crossing[1]) / 2)
        for (left, _), (_, right) in zip(crossings[0::2], crossings[1::2]):
            rects.append((int(left), bottom, -int(-right), top))
    return rects


def fill_shapes(layout, lef=None):
    """Rectangles (layer, x1, y1, x2, y2) of every FILLS shape in DEF units.
    Via fill needs the LEF for vias that the DEF does not define."""
    shapes = []
    for kind, name, shape, points in layout.fills:
        if kind == "VIA":
            rects = via_rects(layout, lef, name) if lef else layout.vias.get(name)
            if rects is None:
                raise ValueError(f"FILLS via {name} is not defined")
            for x, y in points:
                shapes.extend((layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in rects)
        elif shape == "RECT":
            (x1, y1), (x2, y2) = points[:2]
            shapes.append((name, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            shapes.extend((name,) + rect for rect in polygon_rects(points))
    return shapes


# ---------------------------------------------------------------------------
# Wiring of a net as rectangles
# ---------------------------------------------------------------------------

def wire_shapes(words, layout, lef, rule=None, special=False):
    """Rectangles (layer, x1, y1, x2, y2, taper) of the routed, fixed and
    cover wiring in a net statement, in DEF units. Regular wires extend half
    their width past each end unless the point gives its own extension,
    special wires only by the extension given."""
    shapes = []
    index = 0
    count = len(words)
    routed = False
    layer = None
    width = 0
    taper = False
    last = None
    while index < count:
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < count else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                index += 2
                layer, width, taper, last, index = _start(words, index, layout, lef, rule, special)
                continue
            if keyword == "RECT" and special:
                rect_layer = words[index + 2]
                numbers = [int(value) for value in words[index + 3:index + 11] if re.match(r"^-?\d+$", value)]
                x1, y1, x2, y2 = numbers[:4]
                shapes.append((rect_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), False))
                routed = False
                index += 3
                continue
            if keyword == "SHAPE" or keyword == "MASK" or keyword == "STYLE":
                index += 3
                continue
            routed = False
            index += 2
            continue
        if not routed:
            index += 1
            continue
        if word == "NEW":
            index += 1
            layer, width, taper, last, index = _start(words, index, layout, lef, rule, special)
            continue
        if word == "(":
            values = []
            index += 1
            while words[index] != ")":
                values.append(words[index])
                index += 1
            index += 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            point = (x, y, extension)
            if last is not None and last[3]:
                shapes.append(_segment(layer, last, point, width, taper))
            last = (x, y, extension, True)
            continue
        if word == "RECT":
            numbers = [int(value) for value in words[index + 1:index + 9] if re.match(r"^-?\d+$", value)]
            x1, y1, x2, y2 = numbers[:4]
            shapes.append((layer, last[0] + min(x1, x2), last[1] + min(y1, y2),
                           last[0] + max(x1, x2), last[1] + max(y1, y2), taper))
            index = words.index(")", index) + 1
            continue
        if word == "VIRTUAL":
            index += 1
            last = (last[0], last[1], 0, False)
            continue
        if word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 2 if word != "TAPER" else 1
            continue
        if word in ORIENTATIONS:
            index += 1
            continue
        rects = via_rects(layout, lef, word)
        if rects is not None:
            repeat = (1, 1, 0, 0)
            if index + 6 < count and words[index + 1] == "DO":
                repeat = (int(words[index + 2]), int(words[index + 4]), int(words[index + 6]), int(words[index + 7]))
                index += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    x = last[0] + column * repeat[2]
                    y = last[1] + row * repeat[3]
                    for via_layer, x1, y1, x2, y2 in rects:
                        shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2, taper))

            # A wire that goes on after a via lies on the via's other metal
            metals = list(dict.fromkeys(rect[0] for rect in rects
                                        if lef.layers.get(rect[0], {}).get("type") == "ROUTING"))
            if layer in metals and len(metals) > 1:
                layer = metals[1] if metals[0] == layer else metals[0]
                if not special:
                    width = round(lef.layers[layer]["width"] * layout.dbu)
            last = (last[0], last[1], last[2], True)
        index += 1
    return shapes


def _start(words, index, layout, lef, rule, special):
    layer = words[index]
    index += 1
    width = 0
    if special:
        width = int(words[index])
        index += 1
    taper = False
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "+"):
        if words[index] == "TAPER":
            taper = True
            index += 1
        elif words[index] == "+":
            index += 3
        else:
            if words[index] == "TAPERRULE":
                taper = True
            index += 2
    if not special:
        width = None
        if rule and not taper:
            width = layout.rules.get(rule, {}).get(layer, {}).get("width")
        if width is None:
            width = round(lef.layers.get(layer, {}).get("width", 0.0) * layout.dbu)
    return layer, width, taper, None, index


def _segment(layer, start, end, width, taper):
    half = width // 2
    x1, y1, extension1 = start[:3]
    x2, y2, extension2 = end[:3]
    if y1 == y2:
        if x1 > x2:
            x1, x2, extension1, extension2 = x2, x1, extension2, extension1
        return (layer, x1 - extension1, y1 - half, x2 + extension2, y1 + half, taper)
    if y1 > y2:
        y1, y2, extension1, extension2 = y2, y1, extension2, extension1
    return (layer, x1 - half, y1 - extension1, x1 + half, y2 + extension2, taper)


def pin_shapes(statement, layout):
    """Rectangles of a block pin in DEF units."""
    rects = []
    location = (0, 0)
    orient = "N"
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(statement[index + 2]), int(statement[index + 3]))
            orient = statement[index + 5]
    for index, word in enumerate(statement):
        if word == "LAYER":
            numbers = [int(value) for value in statement[index + 2:index + 14] if re.match(r"^-?\d+$", value)]
            if len(statement) > index + 2 and statement[index + 2] == "MASK":
                numbers = numbers[1:]
            x1, y1, x2, y2 = numbers[:4]
            if orient in ("S", "FS"):
                y1, y2 = -y2, -y1
            if orient in ("S", "FN"):
                x1, x2 = -x2, -x1
            if orient in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = (-y2, x1, -y1, x2) if orient == "W" else (y1, -x2, y2, -x1)
            rects.append((statement[index + 1], location[0] + min(x1, x2), location[1] + min(y1, y2),
                          location[0] + max(x1, x2), location[1] + max(y1, y2)))
    return rects


def cell_shapes(layout, lef, name, layers):
    """Pin and obstruction rectangles of a placed instance on the given layers,
    in DEF units, as (layer, x1, y1, x2, y2, pin or None)."""
    component = layout.components[name]
    macro = lef.macros.get(component["master"])
    if macro is None:
        return None
    scale = layout.dbu
    shapes = []
    items = [(None, rect) for rect in macro["obstructions"]]
    for pin_name, pin in macro["pins"].items():
        items.extend((pin_name, rect) for rect in pin["rects"])
    for pin_name, rect in items:
        if rect[0] not in layers:
            continue
        box, location = transform(rect, macro["origin"], macro["size"], component["location"], component["orient"])
        shapes.append((rect[0], location[0] + round(box[0] * scale), location[1] + round(box[1] * scale),
                       location[0] + round(box[2] * scale), location[1] + round(box[3] * scale), pin_name))
    return shapes


def pin_centre(layout, lef, name, pin_name):
    """Centre of an instance pin's first shape in DEF units, or the instance
    centre when the pin has no shape."""
    component = layout.components[name]
    macro = lef.macros.get(component["master"])
    if macro is None:
        return component["location"]
    scale = layout.dbu
    pin = macro["pins"].get(pin_name)
    if pin and pin["rects"]:
        box, location = transform(pin["rects"][0], macro["origin"], macro["size"],
                                  component["location"], component["orient"])
        return (location[0] + round((box[0] + box[2]) / 2 * scale),
                location[1] + round((box[1] + box[3]) / 2 * scale))
    return cell_centre(layout, lef, name)


def cell_centre(layout, lef, name):
    component = layout.components[name]
    macro = lef.macros.get(component["master"])
    width, height = macro["size"] if macro else (0.0, 0.0)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["location"][0] + round(width / 2 * layout.dbu),
            component["location"][1] + round(height / 2 * layout.dbu))
