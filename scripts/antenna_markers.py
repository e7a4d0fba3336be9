#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_markers.py  Antenna markers with their cells and nets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a marker database")
    categories = [node.findtext("name") for node in root.iter("category")]
    if not any(name and name.startswith("Ant.") for name in categories):
        fail(f"{path} names no antenna rule")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")

    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        boxes = []
        notes = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind, _, body = text.partition(":")
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", body)]
            if kind in ("polygon", "box", "edge", "edge-pair", "path") and len(numbers) >= 4:
                xs, ys = numbers[0::2], numbers[1::2]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
            elif text:
                notes.append(text)
        if not boxes:
            fail(f"{path}: marker of {rule} without a shape")
        markers.append({"rule": rule, "box": boxes[0], "notes": notes})
    return markers


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place or master not in sizes:
            continue
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, x, y, x + width, y + height))

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?:;\s*$)", section.group(1), re.M | re.S):
        net, body = match.groups()
        head = body.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            nets.setdefault(inst, []).append(f"{pin}={net}")
    return cells, nets


# ---------------------------------------------------------------------------
# Listing
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List antenna markers with their cells and nets.")
    parser.add_argument("--report", required=True, help="marker database of the antenna deck")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    markers = read_report(args.report)
    cells, nets = read_def(args.def_file, read_lef_sizes(args.lef))
    if not cells:
        fail(f"{args.def_file}: no placed cell of a known master")

    lines = []
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        found = [cell for cell in cells if cell[2] <= x <= cell[4] and cell[3] <= y <= cell[5]]
        where = ", ".join(f"{name} ({master}) {' '.join(nets.get(name, []))}"
                          for name, master, *_ in found) or "no cell"
        notes = f" [{'; '.join(marker['notes'])}]" if marker["notes"] else ""
        lines.append(f"{marker['rule']} at ({x:.3f}, {y:.3f}){notes}: {where}")

    with open(args.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    for line in lines:
        print(line)
    print(f"antenna markers: {len(markers)}")
    if markers:
        fail(f"{len(markers)} antenna markers, listed in {args.out}")
    print("antenna_markers: PASS")


if __name__ == "__main__":
    main()
