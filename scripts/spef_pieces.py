#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_pieces.py  Loaded nets that a SPEF holds in pieces
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from itertools import combinations


def read_nets(path):
    """Each net's pins, nodes with places, and resistors"""
    names = {}
    nets = []
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                if re.match(r"^\*\d+$", words[0]) and len(words) == 2:
                    names[words[0]] = words[1]
                    continue
                section = None
            if words[0] == "*D_NET":
                net = {"name": names.get(words[1], words[1]), "pins": [], "places": {}, "res": []}
                nets.append(net)
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
                section = None
            elif net is None:
                continue
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                net["pins"].append(words[1])
                if "*C" in words:
                    at = words.index("*C")
                    net["places"][words[1]] = (float(words[at + 1]), float(words[at + 2]))
            elif section == "*CONN" and words[0] == "*N" and "*C" in words:
                at = words.index("*C")
                net["places"][words[1]] = (float(words[at + 1]), float(words[at + 2]))
            elif section == "*RES" and len(words) >= 4:
                net["res"].append((words[1], words[2]))
    return names, nets


def pieces(net):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in net["res"]:
        parent[find(a)] = find(b)
    groups = {}
    for node in set(net["pins"]) | set(net["places"]) | set(parent):
        groups.setdefault(find(node), []).append(node)
    return [nodes for nodes in groups.values() if any(node in net["pins"] for node in nodes)]


def joint(net, parts):
    """Place where two pieces meet: a shared node place, else the nearest pair"""
    best = None
    for first, second in combinations(parts, 2):
        for a in first:
            for b in second:
                if a not in net["places"] or b not in net["places"]:
                    continue
                (ax, ay), (bx, by) = net["places"][a], net["places"][b]
                gap = abs(ax - bx) + abs(ay - by)
                if best is None or gap < best[0]:
                    best = (gap, (ax + bx) / 2, (ay + by) / 2)
    return best


def main():
    parser = argparse.ArgumentParser(description="List loaded nets read in more than one piece")
    parser.add_argument("spef")
    parser.add_argument("--out", required=True, help="net, pieces and joint place, one net a line")
    parser.add_argument("--fail", action="store_true", help="fail where a loaded net is in pieces")
    args = parser.parse_args()
    try:
        _, nets = read_nets(args.spef)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read {args.spef}: {error}")
        return 1
    if not nets:
        print(f"FAIL {args.spef} holds no net")
        return 1
    split = []
    for net in nets:
        if len(net["pins"]) < 2:
            continue
        parts = pieces(net)
        if len(parts) > 1:
            place = joint(net, parts)
            where = "no node places" if place is None else f"{place[1]:.3f} {place[2]:.3f} gap {place[0]:.3f}"
            split.append(f"{net['name']} {len(parts)} {where}")
    with open(args.out, "w") as handle:
        handle.writelines(line + "\n" for line in split)
    for line in split:
        print(f"pieces: {line}")
    print(f"pieces: {len(nets)} nets read, {len(split)} loaded nets in more than one piece")
    if args.fail and split:
        print(f"FAIL pieces: {len(split)} loaded nets in more than one piece")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
