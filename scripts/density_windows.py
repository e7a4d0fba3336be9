#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_windows.py  Density misses by rule, from the deck's markers
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Table of the density deck's misses by rule.")
parser.add_argument("report", help="marker database of the density rules")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
    items = root.find("items").findall("item")
except (OSError, ElementTree.ParseError, AttributeError) as error:
    print(f"FAIL cannot read {args.report}: {error}")
    sys.exit(1)

# Rule, windows, lowest and highest ratio, limit
rules = {}
for item in items:
    rule = (item.findtext("category") or "").strip("'\"")
    texts = [value.text or "" for value in item.iter("value")]
    fields = dict(re.findall(r"text: '(\w+)\s*:\s*([^']*)'", "\n".join(texts)))
    if "ratio_percent" not in fields or "limit_percent" not in fields:
        print(f"FAIL {args.report}: marker of {rule} without its ratio and limit")
        sys.exit(1)
    ratio = float(fields["ratio_percent"])
    entry = rules.setdefault(rule, {"windows": 0, "low": ratio, "high": ratio, "limit": fields["limit_percent"]})
    entry["windows"] += 1
    entry["low"] = min(entry["low"], ratio)
    entry["high"] = max(entry["high"], ratio)

print(f"{'rule':10} {'windows':>7} {'lowest %':>9} {'highest %':>10}   limit %")
for rule in sorted(rules):
    entry = rules[rule]
    print(f"{rule:10} {entry['windows']:7d} {entry['low']:9.2f} {entry['high']:10.2f}   {entry['limit']}")
print(f"density misses: {len(items)} markers, {len(rules)} rules")
