#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_current_density.py  Supply current density against the DC limits
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
SRAM_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE = 20.0
SLACK = 0.002

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def stop(text):
    print(f"check_current_density: ERROR {text}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.MULTILINE | re.DOTALL)
    return found.group(1) if found else ""


def inside(x, y, box, margin=SLACK):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def tiles(box):
    for i in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
        for j in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
            yield i, j


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Supply current density of the sign-off IR run")
parser.add_argument("--ir-dir", default="build/signoff/wce/ir")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--def", dest="def_file", default="build/wce/orfs/results/ihp-sg13g2/wce/base/6_final.def")
parser.add_argument("--tech-lef", default=os.path.join(PLATFORM_LEF, "sg13g2_tech.lef"))
parser.add_argument("--cell-lef", nargs="*",
                    default=[os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"), os.path.join(SRAM_LEF, "*.lef")])
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--scaled", action="store_true", help="the current files already hold the target load")
parser.add_argument("--fraction", type=float, default=0.70)
options = parser.parse_args()
scale = 1.0 if options.scaled else options.scale

# ---------------------------------------------------------------------------
# Technology LEF: layer order and DC limits
# ---------------------------------------------------------------------------

tech_text = read(options.tech_lef)
layer_order = []
layer_type = {}
limit = {}
for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", tech_text, re.MULTILINE | re.DOTALL):
    kind = re.search(r"\bTYPE\s+(\w+)", body)
    if not kind or kind.group(1) not in ("ROUTING", "CUT"):
        continue
    layer_order.append(name)
    layer_type[name] = kind.group(1)
    density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([-\d.eE+]+)\s*;", body, re.MULTILINE)
    if density:
        limit[name] = float(density.group(1))
    elif "DCCURRENTDENSITY" in body:
        fault(f"layer {name} gives DCCURRENTDENSITY in a form other than AVERAGE value, which is not read")

cut_between = {}
for index in range(len(layer_order) - 2):
    lower, cut, upper = layer_order[index:index + 3]
    if layer_type[lower] == "ROUTING" and layer_type[cut] == "CUT" and layer_type[upper] == "ROUTING":
        cut_between[lower, upper] = cut_between[upper, lower] = cut

# ---------------------------------------------------------------------------
# Routed DEF: generated vias
# ---------------------------------------------------------------------------

def_text = read(options.def_file)
units_statement = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text)
if not units_statement:
    stop(f"{options.def_file} has no UNITS DISTANCE MICRONS statement")
units = float(units_statement.group(1))

# Each via keeps its cut layer, cut count, cut box and metal pads, in um
# around its origin.
vias = {}
for entry in section(def_text, "VIAS").split(";"):
    words = entry.replace("(", " ").replace(")", " ").split()
    if len(words) < 2:
        continue
    name = words[1]
    if "VIARULE" not in words or "PATTERN" in words:
        fault(f"via {name} is not a plain VIARULE array, which is not read")
        continue
    field = {}
    for part in " ".join(words[2:]).split("+"):
        if part.split():
            field[part.split()[0]] = part.split()[1:]

    def number(key, default):
        return [float(v) / units for v in field.get(key, default)]

    cut_w, cut_h = number("CUTSIZE", [])[:2]
    space_x, space_y = number("CUTSPACING", [])[:2]
    rows, columns = (int(v) for v in field.get("ROWCOL", ["1", "1"])[:2])
    origin_x, origin_y = number("ORIGIN", ["0", "0"])[:2]
    enclosure = number("ENCLOSURE", ["0"] * 4)
    offset = number("OFFSET", ["0"] * 4)
    half_x = (columns * cut_w + (columns - 1) * space_x) / 2
    half_y = (rows * cut_h + (rows - 1) * space_y) / 2
    bottom, cut, top = field["LAYERS"][:3]
    pads = [(layer, [origin_x + shift_x - half_x - grow_x, origin_y + shift_y - half_y - grow_y,
                     origin_x + shift_x + half_x + grow_x, origin_y + shift_y + half_y + grow_y])
            for layer, grow_x, grow_y, shift_x, shift_y in
            ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
             (top, enclosure[2], enclosure[3], offset[2], offset[3]))]
    vias[name] = (cut, rows * columns, [origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y], pads)

# ---------------------------------------------------------------------------
# Routed DEF: supply wires and via sites
# ---------------------------------------------------------------------------

metal = collections.defaultdict(list)
cut_sites = collections.defaultdict(list)
net_use = {}


def add_via(net, name, x, y):
    if name not in vias:
        fault(f"net {net} uses via {name}, which the DEF does not define")
        return
    cut, count, box, pads = vias[name]
    cut_sites[net, cut].append([x + box[0], y + box[1], x + box[2], y + box[3], count, name])
    for layer, pad in pads:
        metal[net, layer].append([x + pad[0], y + pad[1], x + pad[2], y + pad[3]])


for entry in section(def_text, "SPECIALNETS").split(";"):
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        continue
    net = words[1]
    if "USE" in words:
        net_use[net] = words[words.index("USE") + 1]
    position = 2
    layer = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            position += 2 if word == "SHIELD" else 1
            layer, width = words[position], float(words[position + 1]) / units
            points = []
            position += 2
        elif word == "RECT" and words[position - 1] == "+":
            x1, y1, x2, y2 = (float(words[position + k]) / units for k in (3, 4, 7, 8))
            metal[net, words[position + 1]].append([min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)])
            position += 10
        elif word == "POLYGON":
            fault(f"net {net} has a POLYGON, which is not read")
            position += 1
        elif word == "(" and layer is not None:
            x = points[-1][0] if words[position + 1] == "*" else float(words[position + 1]) / units
            y = points[-1][1] if words[position + 2] == "*" else float(words[position + 2]) / units
            points.append((x, y))
            if len(points) > 1:
                (xa, ya), half = points[-2], width / 2
                metal[net, layer].append([min(xa, x) - half, min(ya, y) - half, max(xa, x) + half, max(ya, y) + half])
            position = words.index(")", position) + 1

            # A word after a point that opens nothing else is a via placed there
            if position < len(words) and words[position] not in ("(", "NEW", "+"):
                via = words[position]
                columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                if position + 7 < len(words) and words[position + 1] == "DO":
                    columns, rows = int(words[position + 2]), int(words[position + 4])
                    step_x, step_y = float(words[position + 6]) / units, float(words[position + 7]) / units
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        add_via(net, via, x + column * step_x, y + row * step_y)
                position += 1
        else:
            position += 1

# ---------------------------------------------------------------------------
# Cell and macro supply pins
# ---------------------------------------------------------------------------

placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    section(def_text, "COMPONENTS"), re.MULTILINE)
masters = {master for name, master, x, y, orient in placed}

supply_pins = {}
for pattern in options.cell_lef:
    paths = glob.glob(pattern)
    if not paths:
        stop(f"no cell LEF matches {pattern}")
    for path in paths:
        macro = use = layer = None
        for line in read(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
                if macro:
                    supply_pins[macro] = {"size": None, "rects": []}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                supply_pins[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                use = layer = None
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and use and layer:
                supply_pins[macro]["rects"].append((use, layer, [float(v) for v in words[1:5]]))
            elif words[0] == "OBS":
                use = None

# Supply pins join every supply net of their use (VDD pins to POWER nets).
for name, master, x, y, orient in placed:
    if master not in supply_pins or not supply_pins[master]["rects"]:
        continue
    if orient not in ("N", "S", "FN", "FS"):
        fault(f"instance {name} has orientation {orient}, which is not read")
        continue
    width, height = supply_pins[master]["size"]
    x, y = float(x) / units, float(y) / units
    for use, layer, (x1, y1, x2, y2) in supply_pins[master]["rects"]:
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        for net in (net for net, kind in net_use.items() if kind == use):
            metal[net, layer].append([x + x1, y + y1, x + x2, y + y2])

metal_index = collections.defaultdict(list)
for key, boxes in metal.items():
    for box in boxes:
        for tile in tiles(box):
            metal_index[key + tile].append(box)
cut_index = collections.defaultdict(list)
for key, sites in cut_sites.items():
    for site in sites:
        for tile in tiles(site):
            cut_index[key + tile].append(site)

# ---------------------------------------------------------------------------
# Current files
# ---------------------------------------------------------------------------

worst = {}
checked = collections.Counter()
over = collections.Counter()
unmatched = collections.Counter()
slanted = collections.Counter()
via_current = collections.defaultdict(float)
no_limit = set()


def record(net, layer, density, place, detail):
    checked[net, layer] += 1
    share = density / limit[layer]
    if share > options.fraction:
        over[net, layer] += 1
    if (net, layer) not in worst or share > worst[net, layer][0]:
        worst[net, layer] = (share, density, place, detail)


for net in options.nets:
    path = os.path.join(options.ir_dir, f"{net}.current.csv")
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        fault(f"cannot read {path}: {error}")
        continue
    if not rows or rows[0] != COLUMNS:
        fault(f"{path} does not start with the header {','.join(COLUMNS)}")
        continue
    if len(rows) < 2:
        fault(f"{path} holds no segment")
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != 7:
                raise ValueError
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1, current = (float(row[k]) for k in (1, 2, 4, 5, 6))
        except ValueError:
            fault(f"{path} line {number} is not read: {','.join(row)}")
            continue
        current_ma = abs(current) * 1000.0 * scale

        span = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)

        # Vias: the cuts of a via share the current of every row that meets it
        if layer0 != layer1:
            cut = cut_between.get((layer0, layer1))
            if cut is not None and cut not in limit:
                no_limit.add(cut)
                continue
            sites = [site for tile in tiles(span) for site in cut_index.get((net, cut) + tile, [])
                     if site[0] - SLACK <= span[2] and span[0] <= site[2] + SLACK
                     and site[1] - SLACK <= span[3] and span[1] <= site[3] + SLACK]
            if not sites:
                unmatched[net, cut or f"{layer0}-{layer1}"] += 1
                continue
            nearest = min(sites, key=lambda site: abs(site[0] + site[2] - 2 * middle[0]) + abs(site[1] + site[3] - 2 * middle[1]))
            via_current[id(nearest)] += current_ma
            continue

        # Wires: the widest shape that holds the whole segment
        if layer0 not in limit:
            no_limit.add(layer0)
            continue
        boxes = [box for tile in set(tiles(span)) for box in metal_index.get((net, layer0) + tile, [])]
        across = 1 if y0 == y1 else 0
        widths = [box[2 + across] - box[across] for box in boxes
                  if (x0 == x1 or y0 == y1) and inside(x0, y0, box) and inside(x1, y1, box)]

        # A slanted or split segment, as inside a cell's pin, takes the
        # narrower side of the shapes at its two ends.
        if not widths:
            ends = [[min(box[2] - box[0], box[3] - box[1]) for box in boxes if inside(*point, box)]
                    for point in ((x0, y0), (x1, y1))]
            if all(ends):
                widths = [min(max(end) for end in ends)]
                slanted[net, layer0] += 1
        if not widths:
            unmatched[net, layer0] += 1
            continue
        record(net, layer0, current_ma / max(widths), f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})",
               f"{current_ma:.4f} mA over {max(widths):.3f} um")

for (net, cut), sites in cut_sites.items():
    for site in sites:
        if id(site) in via_current:
            total = via_current[id(site)]
            record(net, cut, total / site[4], f"({(site[0] + site[2]) / 2:.3f}, {(site[1] + site[3]) / 2:.3f})",
                   f"{total:.4f} mA over {site[4]} cuts of {site[5]}")

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

print(f"current scaled by {scale}, limit {options.fraction * 100:.0f}% of DCCURRENTDENSITY AVERAGE "
      f"(mA/um on metal, mA per cut on vias)")
print(f"{'net':<6} {'layer':<10} {'segments':>9} {'over':>6} {'limit':>7} {'worst':>9} {'share':>7}  place")
ordered = sorted(checked, key=lambda key: (key[0], layer_order.index(key[1])))
for net, layer in ordered:
    share, density, place, detail = worst[net, layer]
    print(f"{net:<6} {layer:<10} {checked[net, layer]:>9} {over[net, layer]:>6} {limit[layer]:>7.2f} "
          f"{density:>9.4f} {share * 100:>6.1f}%  {place}, {detail}")
for net, layer in ordered:
    if over[net, layer]:
        fault(f"{net} {layer}: {over[net, layer]} segments over {options.fraction * 100:.0f}% of the limit, "
              f"worst {worst[net, layer][0] * 100:.1f}% at {worst[net, layer][2]}")

for net, layer in sorted(slanted):
    print(f"note {net} {layer}: {slanted[net, layer]} slanted or split segments, taken at the narrower end shape")
for net, layer in sorted(unmatched):
    fault(f"{net} {layer}: {unmatched[net, layer]} segments match no wire, pin or via of the DEF")
for layer in sorted(no_limit):
    fault(f"layer {layer} carries supply current but has no DCCURRENTDENSITY limit")

if faults:
    print(f"check_current_density: FAIL {len(faults)} faults")
    sys.exit(1)
print("check_current_density: PASS")
