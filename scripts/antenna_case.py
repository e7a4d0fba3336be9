#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_case.py  Antenna report with one marker on a placed cell
# ----------------------------------------------------------------------------

import argparse
import re
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Add one Ant.b_Metal2 marker over the first placed cell.")
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# First standard cell of the DEF, and a point 0.5 um inside it
text = open(args.def_file).read()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
name, x, y = next((m.group(1), int(m.group(3)), int(m.group(4))) for m in re.finditer(
    r"-\s+(\S+)\s+(sg13g2_\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", section))
x, y = x / scale + 0.5, y / scale + 0.5

tree = ElementTree.parse(args.report)
items = tree.getroot().find("items")
item = ElementTree.SubElement(items, "item")
ElementTree.SubElement(item, "category").text = "'Ant.b_Metal2'"
ElementTree.SubElement(item, "cell").text = tree.getroot().findtext("top-cell")
values = ElementTree.SubElement(item, "values")
ElementTree.SubElement(values, "value").text = f"polygon: ({x - 0.1:.3f},{y - 0.1:.3f};{x - 0.1:.3f},{y + 0.1:.3f};" \
                                               f"{x + 0.1:.3f},{y + 0.1:.3f};{x + 0.1:.3f},{y - 0.1:.3f})"
tree.write(args.out, encoding="utf-8", xml_declaration=True)
print(name)
