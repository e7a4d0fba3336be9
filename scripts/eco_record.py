#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_record.py  Spares used and wiring of a metal-only change
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys

# Order of a cluster's spares, as the spare placement writes them
CLUSTER_FIRST = "sg13g2_inv_2"


def section(text, name):
    start = text.find(f"\n{name} ")
    stop = text.find(f"\nEND {name}", start)
    if start < 0 or stop < 0:
        raise ValueError(f"no {name} section")
    return text[start:stop]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "COMPONENTS"), re.M):
        name, master, x, y = match.groups()
        components[name] = (master, int(x) / dbu, int(y) / dbu)
    nets = {}
    for entry in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = entry.split()[0]
        nets[name] = entry
    return components, nets, dbu


def wiring(entry, dbu):
    """Wire length by layer in um and via count of a DEF net entry"""
    lengths = collections.Counter()
    vias = 0
    if "+ ROUTED" not in entry:
        return lengths, vias
    routing = entry.split("+ ROUTED", 1)[1].split(";")[0]
    for path in re.split(r"\bNEW\b", routing):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "RECT":
                index = words.index(")", index) + 1
            elif word == "(":
                close = words.index(")", index)
                x, y = words[index + 1:index + 3]
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
                index = close + 1
            else:
                vias += 1
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
    return lengths, vias


def clusters(components):
    """Spare name to cluster label: a region's serial numbers in order, a
    new cluster starting at each first master of the mix"""
    by_region = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = re.match(r"^spare_([a-z]+)_(\d+)_", name)
        if match:
            by_region[match.group(1)].append((int(match.group(2)), name, master))
    label = {}
    for region, spares in by_region.items():
        number = 0
        previous = None
        for serial, name, master in sorted(spares):
            if master == CLUSTER_FIRST and previous not in (None, CLUSTER_FIRST):
                number += 1
            label[name] = f"{region}_{number}"
            previous = master
    return label


def main():
    parser = argparse.ArgumentParser(description="Record of a metal-only change")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--spares", required=True, help="CSV of the spares used")
    parser.add_argument("--nets", required=True, help="nets routed again")
    parser.add_argument("--unloaded", required=True, help="tie nets left without loads")
    args = parser.parse_args()

    start_cells, start_nets, dbu = read_def(args.start)
    final_cells, final_nets, _ = read_def(args.final)
    with open(args.spares) as handle:
        used = list(csv.DictReader(handle))
    with open(args.nets) as handle:
        rerouted = [line.strip() for line in handle if line.strip()]
    with open(args.unloaded) as handle:
        unloaded = [line.strip() for line in handle if line.strip()]

    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name) if name not in final_nets else name

    label = clusters(final_cells)
    print("spare cells used")
    print(f"  {'spare':<26}{'master':<16}{'cluster':<10}{'x um':>10}{'y um':>10}{'to logic um':>13}")
    for row in used:
        print(f"  {row['spare']:<26}{row['master']:<16}{label.get(row['spare'], '-'):<10}"
              f"{float(row['x_um']):>10.2f}{float(row['y_um']):>10.2f}{float(row['distance_um']):>13.1f}")
    print(f"  {len(used)} spares, distance from the centre of the read data logic")

    print("nets routed again")
    print(f"  {'net':<28}{'before um':>11}{'after um':>11}{'vias':>7}  layers after")
    total_before = total_after = 0.0
    added_nets = 0
    for name in rerouted:
        key = def_name(name)
        if key not in final_nets:
            raise ValueError(f"net {name} is not in {args.final}")
        after, vias = wiring(final_nets[key], dbu)
        if key in start_nets:
            before, _ = wiring(start_nets[key], dbu)
        else:
            before = collections.Counter()
            added_nets += 1
        total_before += sum(before.values())
        total_after += sum(after.values())
        layers = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(after.items()))
        print(f"  {name:<28}{sum(before.values()):>11.1f}{sum(after.values()):>11.1f}{vias:>7}  {layers}")
    print(f"  {len(rerouted)} nets routed, {added_nets} of them new")
    for name in unloaded:
        key = def_name(name)
        before, _ = wiring(start_nets.get(key, ""), dbu)
        after, _ = wiring(final_nets.get(key, ""), dbu)
        total_before += sum(before.values())
        total_after += sum(after.values())
        print(f"  {name:<28}{sum(before.values()):>11.1f}{sum(after.values()):>11.1f}{0:>7}  "
              f"tie cell left without loads")
    print(f"  {len(rerouted) + len(unloaded)} nets in all; wire {total_before:.1f} um before, "
          f"{total_after:.1f} um after, {total_after - total_before:+.1f} um")

    # Free spares that remain, by master and by the clusters touched
    used_names = {row["spare"] for row in used}
    free = collections.Counter()
    for name, (master, x, y) in final_cells.items():
        if name.startswith("spare_") and name not in used_names:
            free[master] += 1
    print("free spares after the change")
    for master in sorted(free):
        print(f"  {master:<16}{free[master]:>6}")
    print(f"  {sum(free.values())} free of {sum(free.values()) + len(used_names)}")
    touched = sorted({label[name] for name in used_names if name in label})
    for cluster in touched:
        members = [name for name in label if label[name] == cluster]
        before = collections.Counter(final_cells[name][0] for name in members)
        after = collections.Counter(final_cells[name][0] for name in members if name not in used_names)
        print(f"cluster {cluster}: " + ", ".join(f"{master[7:]} {after[master]} of {before[master]}"
                                                for master in sorted(before)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_record: FAIL {error}")
        sys.exit(1)
