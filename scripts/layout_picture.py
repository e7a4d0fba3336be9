#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py  Placement picture by unit, macros and pins
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell groups in drawing order. The buffers that repair, hold fixing, the
# clock tree and scan add draw last in light colours, or the closed unit
# regions below would hide them.
#   key            legend          colour
CELL_GROUPS = [
    ("u_pred",     "PRED",         0x1f5fd0),
    ("u_sched",    "SCHED",        0xf28e1c),
    ("u_cut",      "CUT",          0x2ca02c),
    ("u_shift",    "SHIFT",        0xd62728),
    ("u_acc",      "ACC",          0x8b4fc8),
    ("u_cent",     "CENT",         0x8c564b),
    ("u_regs",     "REGS",         0xe83e9c),
    ("u_lite",     "LITE",         0x12b5c8),
    ("u_bridge",   "BRIDGE",       0x505050),
    ("u_mbist",    "MBIST",        0xd8b400),
    ("reset",      "RESET SYNC",   0x00d0a0),
    ("repair",     "REPAIR",       0xc4c4c4),
    ("hold",       "HOLD",         0xdcc89c),
    ("clock",      "CLOCK TREE",   0x9cc2e4),
    ("scan",       "SCAN",         0xc8a8d8),
    ("top",        "TOP LOGIC",    0x909090),
    ("gate",       "CLOCK GATE",   0xff0000),
    ("spare",      "SPARE",        0x000000),
    ("eco",        "ECO SPARE",    0x00e000),
]
LIGHT_GROUPS = {"repair", "hold", "clock", "scan", "top"}

# Spare cells and clock gates are drawn larger than they are, or they would
# not show
SPARE_GROW = 3.0
ECO_GROW   = 10.0
GATE_CELL  = "sg13g2_slgcp_1"

UNIT_NAMES  = {"u_pred", "u_sched", "u_cut", "u_shift", "u_acc", "u_cent", "u_regs", "u_lite", "u_bridge", "u_mbist"}
RESET_NAMES = {"u_core_rst", "u_lite_rst", "u_core_rst_lite", "u_lite_rst_core"}

# Top-level cells by the instance names that repair, clock tree and scan give
#   group      name pattern
TOP_PATTERNS = [
    ("spare",  r"(spare_|tie_spare_|revision_spare_)"),
    ("clock",  r"(clkbuf_|clkload|clk_trunk_|clk_lite_delay_|cts_)"),
    ("hold",   r"hold\d"),
    ("scan",   r"(scan_lockup_|scan_out_gate_|port_buffer_)"),
    ("repair", r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap|input|output|ANTENNA_)\d"),
    ("top",    r"(u_core\.)?_\d+_$"),
    ("skip",   r"(FILLER_|TAP_|PHY_|WELLTAP_)"),
]

# Pin groups by interface, first match wins
#   key        label         colour     name pattern
PIN_GROUPS = [
    ("pix",    "PIX",        0x2ca02c,  r"pix_"),
    ("cen",    "CEN",        0x8c564b,  r"cen_"),
    ("clock",  "CLK, RST",   0x000000,  r"(core|lite)_(clk|rst_n)$"),
    ("lite",   "LITE",       0x12b5c8,  r"lite_"),
    ("test",   "TEST",       0x707070,  r"(scan_|test_mode$)"),
    ("supply", "VDD, VSS",   0x404040,  r"(VDD|VSS)$"),
]

MACRO_NAMES = {"cat_ram": "CATALOG"}

# Sizes in um
TEXT_HEIGHT   = 60.0
MACRO_TEXT    = 70.0
PIN_LENGTH    = 45.0
PIN_WIDTH     = 6.0
TAP_WIDTH     = 24.0
TAP_LENGTH    = 70.0
LABEL_GAP     = 25.0
MACRO_FRAME   = 8.0
DIE_FRAME     = 4.0
LEGEND_GAP    = 320.0
MARGIN        = 80.0

# Gaps under twice this between cells of one unit are closed, so that a unit
# reads as one region and not as speckle at about 4 um a pixel.
UNIT_CLOSING  = 6.0

MACRO_FILL    = 0xeeeeee
MACRO_EDGE    = 0x303030
DIE_EDGE      = 0x303030
TEXT_COLOUR   = 0x000000
WIDTH_PIXELS  = 900
OVERSAMPLING  = 2


def fail(text):
    print(f"layout_picture: ERROR {text}")
    sys.exit(2)


def statements(lines):
    text = []
    for line in lines:
        if line.strip().startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def text_region(string, height):
    return generator.text(string, layout.dbu, height / 0.7)


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Placement picture of a final DEF by unit")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--used", help="CSV of the spares that a metal-only change used (column spare)")
options = parser.parse_args()

used_spares = set()
if options.used:
    try:
        with open(options.used) as handle:
            used_spares = {row["spare"] for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        fail(f"cannot read the spares used from {options.used}: {error}")
    if not used_spares:
        fail(f"{options.used} lists no spare")

# ---------------------------------------------------------------------------
# Master sizes and classes
# ---------------------------------------------------------------------------

masters = {}
for path in options.lef:
    try:
        lef_lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    for line in lef_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"size": None, "class": None}
        elif macro and words[0] == "END" and words[1:2] == [macro]:
            macro = None
        elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
            masters[macro]["class"] = words[1]
        elif macro and words[0] == "SIZE" and masters[macro]["size"] is None:
            masters[macro]["size"] = (float(words[1]), float(words[3]))
for name, master in masters.items():
    if master["size"] is None:
        fail(f"macro {name} has no SIZE")

# ---------------------------------------------------------------------------
# Final DEF
# ---------------------------------------------------------------------------

try:
    def_lines = iter(open(options.def_file).read().splitlines())
except OSError as error:
    fail(f"cannot read {options.def_file}: {error}")

units = None
die = None
components = []
pins = []
for line in def_lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "DIEAREA":
        points = [int(value) for value in re.findall(r"-?\d+", line)]
        die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    elif words[0] == "COMPONENTS":
        for statement in statements(def_lines):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not match or not place:
                fail(f"unplaced or unparsed component: {statement.strip()[:120]}")
            name = match.group(1).replace("\\", "")
            components.append((name, match.group(2), int(place.group(2)), int(place.group(3)), place.group(4)))
    elif words[0] == "PINS":
        for statement in statements(def_lines):
            name = statement.split()[1]
            places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not places:
                fail(f"unplaced pin {name}")
            pins.extend((name, int(x), int(y)) for x, y in places)
if units is None or die is None:
    fail(f"no UNITS or DIEAREA in {options.def_file}")
if not components or not pins:
    fail(f"no COMPONENTS or PINS in {options.def_file}")

# ---------------------------------------------------------------------------
# Layout with one layer per group
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("wce")
micron = units
generator = db.TextGenerator.default_generator()

layers = {}
groups = [(key, colour) for key, legend, colour in CELL_GROUPS]
groups += [("pin_" + key, colour) for key, label, colour, pattern in PIN_GROUPS]
groups += [("macro_fill", MACRO_FILL), ("macro_edge", MACRO_EDGE), ("die", DIE_EDGE), ("text", TEXT_COLOUR)]
for number, (key, colour) in enumerate(groups, start=1):
    layers[key] = layout.layer(number, 0)

# Die outline
frame = round(DIE_FRAME * micron)
top.shapes(layers["die"]).insert(db.Region(die.enlarged(frame, frame)) - db.Region(die))

# Macros boxed and labelled, cells by group
regions = {key: db.Region() for key, legend, colour in CELL_GROUPS}
unknown = []
for name, master_name, x, y, orient in components:
    master = masters.get(master_name)
    if master is None:
        fail(f"no LEF SIZE for {master_name} ({name})")
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * micron), y + round(height * micron))

    if master["class"] == "BLOCK":
        frame = round(MACRO_FRAME * micron)
        top.shapes(layers["macro_fill"]).insert(box)
        top.shapes(layers["macro_edge"]).insert(db.Region(box) - db.Region(box.enlarged(-frame, -frame)))
        parts = name.split(".")
        short = parts[1][2:] if len(parts) > 2 and parts[1].startswith("u_") else parts[-1]
        label = MACRO_NAMES.get(short, short.replace("_", " ").upper())
        glyph = min(MACRO_TEXT, 0.85 * box.width() / micron / len(label) * 0.7 / 0.6, 0.5 * box.height() / micron)
        text = text_region(label, glyph)
        top.shapes(layers["text"]).insert(text.moved(box.center() - text.bbox().center()))
        continue
    if master_name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue

    # Clock gates, then cells by unit, or by the step that added them
    parts = re.split(r"[./]", name)
    unit = parts[1] if parts[0] == "u_core" and len(parts) > 1 else parts[0]
    if master_name == GATE_CELL:
        group = "gate"
    elif unit in UNIT_NAMES:
        group = unit
    elif unit in RESET_NAMES:
        group = "reset"
    else:
        group = next((key for key, pattern in TOP_PATTERNS if re.match(pattern, name)), None)
        if group is None:
            unknown.append(name)
            continue
        if group == "skip":
            continue
    if name in used_spares:
        group = "eco"
        box = box.enlarged(round(ECO_GROW * micron), round(ECO_GROW * micron))
    elif group in ("spare", "gate"):
        box = box.enlarged(round(SPARE_GROW * micron), round(SPARE_GROW * micron))
    regions[group].insert(box)
if unknown:
    fail(f"{len(unknown)} cells fit no group, for example {', '.join(unknown[:5])}")

closing = round(UNIT_CLOSING * micron)
for group, region in regions.items():
    if group not in LIGHT_GROUPS:
        region = region.merged().sized(closing).sized(-closing)
    top.shapes(layers[group]).insert(region)

# Pins as marks outside the die edge, labelled by interface
spans = {}
for name, x, y in pins:
    group = next((key for key, label, colour, pattern in PIN_GROUPS if re.match(pattern, name)), None)
    if group is None:
        fail(f"pin {name} fits no interface")
    if group == "supply":
        along, out = round(TAP_WIDTH * micron / 2), round(TAP_LENGTH * micron)
    else:
        along, out = round(PIN_WIDTH * micron / 2), round(PIN_LENGTH * micron)
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        mark = db.Box(die.left - out, y - along, die.left, y + along)
    elif edge == "east":
        mark = db.Box(die.right, y - along, die.right + out, y + along)
    elif edge == "south":
        mark = db.Box(x - along, die.bottom - out, x + along, die.bottom)
    else:
        mark = db.Box(x - along, die.top, x + along, die.top + out)
    top.shapes(layers["pin_" + group]).insert(mark)
    spans[(group, edge)] = spans.get((group, edge), mark) + mark

# Labels beyond the marks, moved one line further out where two would touch
labels = {key: label for key, label, colour, pattern in PIN_GROUPS}
gap = round(LABEL_GAP * micron)
outward = {"west": db.Vector(-1, 0), "east": db.Vector(1, 0), "south": db.Vector(0, -1), "north": db.Vector(0, 1)}
clearance = round(1.5 * TEXT_HEIGHT * micron)
placed = []
for (group, edge), span in sorted(spans.items(), key=lambda item: (item[0][1], item[1].left, item[1].bottom)):
    text = text_region(labels[group], TEXT_HEIGHT)
    size = text.bbox()
    if edge == "west":
        corner = db.Point(span.left - gap - size.width(), span.center().y - size.height() // 2)
    elif edge == "east":
        corner = db.Point(span.right + gap, span.center().y - size.height() // 2)
    elif edge == "south":
        corner = db.Point(span.center().x - size.width() // 2, span.bottom - gap - size.height())
    else:
        corner = db.Point(span.center().x - size.width() // 2, span.top + gap)
    text.move(corner - size.p1)
    while any(text.bbox().enlarged(clearance, gap).overlaps(other) for other in placed):
        text.move(outward[edge] * round(1.5 * size.height()))
    placed.append(text.bbox())
    top.shapes(layers["text"]).insert(text)

# ---------------------------------------------------------------------------
# Legend beside the die
# ---------------------------------------------------------------------------

swatch = round(TEXT_HEIGHT * micron)
row = round(1.6 * swatch)
column = die.right + round(LEGEND_GAP * micron)
cursor = die.top


def legend_line(string, layer=None, height=TEXT_HEIGHT):
    global cursor
    left = column
    if layer is not None:
        top.shapes(layer).insert(db.Box(column, cursor - swatch, column + swatch, cursor))
        left += round(1.5 * swatch)
    text = text_region(string, height)
    top.shapes(layers["text"]).insert(text.moved(db.Vector(left, cursor - swatch)))
    cursor -= row


for key, legend, colour in CELL_GROUPS:
    if key == "repair":
        cursor -= row // 2
    if not regions[key].is_empty():
        legend_line(legend, layers[key])
cursor -= row // 2
legend_line(f"DIE {die.width() / micron:.0f} X {die.height() / micron:.0f} UM", height=0.75 * TEXT_HEIGHT)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

view = lay.LayoutView()
margin = round(MARGIN * micron)
extent = top.bbox().enlarged(margin, margin)
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

for key, colour in groups:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = 0xff000000 | colour
    properties.frame_color = 0xff000000 | colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

height_pixels = round(WIDTH_PIXELS * extent.height() / extent.width())
view.save_image_with_options(options.out, WIDTH_PIXELS, height_pixels, 0, OVERSAMPLING, 0,
                             extent.to_dtype(layout.dbu), False)
print(f"layout_picture: {options.out} {WIDTH_PIXELS} x {height_pixels} pixels")
for key, legend, colour in CELL_GROUPS:
    print(f"  {legend:<12} {regions[key].count():>6} cells")
