#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare cell mix, reach and ties in a DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")

# Families of the spare mix, by master name
FAMILIES = [
    ("inverter", r"sg13g2_inv_\d+"),
    ("nand2", r"sg13g2_nand2_\d+"),
    ("nor2", r"sg13g2_nor2_\d+"),
    ("and-or-invert", r"sg13g2_a\d+oi_\d+"),
    ("xor", r"sg13g2_xn?or2_\d+"),
    ("mux2", r"sg13g2_mux2_\d+"),
    ("flip-flop", r"sg13g2_dfrbp_\d+"),
]
REGIONS = ["east", "west", "south", "array"]
SPARE = re.compile(r"^spare_(" + "|".join(REGIONS) + r")_\d+_\w+$")
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}

# Every spare input sits on a tie low, but the flip-flop's reset, which is
# held inactive. A metal-only change relies on the levels of the inputs
# that it leaves tied.
FLOP_TIES = {"RESET_B": "sg13g2_tiehi", "CLK": "sg13g2_tielo"}

BIN = 25.0
SHOWN = 5

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def fault_list(what, items):
    if items:
        shown = ", ".join(items[:SHOWN]) + (", ..." if len(items) > SHOWN else "")
        fault(f"{len(items)} {what}: {shown}")


# ---------------------------------------------------------------------------
# LEF: class, size and signal pins of each cell
# ---------------------------------------------------------------------------

def read_lef(path):
    cells = {}
    cell = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                cells[words[1]] = cell
                pin = None
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        cell["outputs"].append(pin["name"])
                pin = None
    return cells


# ---------------------------------------------------------------------------
# DEF: components and net connections
# ---------------------------------------------------------------------------

def section(text, name):
    start = text.find(f"\n{name} ")
    stop = text.find(f"\nEND {name}", start)
    if start < 0 or stop < 0:
        return None
    return text[start:stop]


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if not units or components is None or nets is None:
        return None
    dbu = float(units.group(1))

    blockages = []
    for statement in (section(text, "BLOCKAGES") or "").split(";"):
        if "PLACEMENT" in statement:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append(tuple(int(value) / dbu for value in box))

    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
    for match in pattern.finditer(components):
        name, master, rest = match.groups()
        where = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if where:
            status, x, y, orient = where.groups()
            placed[name] = (master, status, int(x) / dbu, int(y) / dbu, orient)
        else:
            placed[name] = (master, "UNPLACED", 0.0, 0.0, "N")

    # Connections stand before the first '+' of each net
    connections = {}
    pins_of = collections.defaultdict(list)
    pattern = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", re.M)
    for match in pattern.finditer(nets):
        net = match.group(1)
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        connections[net] = terms
        for term in terms:
            pins_of[term].append(net)
    return placed, connections, pins_of, blockages


# ---------------------------------------------------------------------------
# Reach: largest distance from a logic cell to its nearest spare
# ---------------------------------------------------------------------------

def nearest(x, y, targets):
    return min(abs(x - tx) + abs(y - ty) for tx, ty in targets)


def reach(logic, targets):
    """Largest Manhattan distance from a logic cell to its nearest target,
    with the cell. Cells are binned, and only the bins that can hold the
    worst cell are measured cell by cell."""
    bins = collections.defaultdict(list)
    for name, x, y in logic:
        bins[(int(x // BIN), int(y // BIN))].append((name, x, y))
    estimate = {}
    for key in bins:
        estimate[key] = nearest((key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN, targets)
    floor = max(estimate.values()) - BIN
    worst = (-1.0, None)
    for key, cells in bins.items():
        if estimate[key] + BIN < floor:
            continue
        for name, x, y in cells:
            distance = nearest(x, y, targets)
            if distance > worst[0]:
                worst = (distance, (name, x, y))
    return worst


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of an ECO layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=STDCELL_LEF)
    # A reconnected spare drives a leg as long as its distance from the
    # logic. At 400 um (0.07 pF) the weakest spare outputs, nor2_1 and
    # a21oi_1, switch in about 1.0 ns at the slow corner, against the 2.5 ns
    # limit. Spares stay out of the row channel, whose buffers lie more than
    # 400 um from a free row, so cells under blockages get 600 um (about
    # 1.5 ns).
    parser.add_argument("--bound", type=float, default=400.0,
                        help="largest distance in um from a logic cell to a spare of each family")
    parser.add_argument("--blocked-bound", type=float, default=600.0,
                        help="the same for logic cells under placement blockages")
    parser.add_argument("--used", help="CSV of the spares that a metal-only change used (column spare)")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file) or not os.path.isfile(args.lef):
        print(f"FAIL cannot read {args.def_file} or {args.lef}")
        return 1
    lef = read_lef(args.lef)
    parsed = read_def(args.def_file)
    if parsed is None:
        print(f"FAIL {args.def_file} has no UNITS, COMPONENTS or NETS section")
        return 1
    placed, connections, pins_of, blockages = parsed

    used = []
    if args.used:
        if not os.path.isfile(args.used):
            print(f"FAIL cannot read {args.used}")
            return 1
        with open(args.used) as handle:
            used = [row["spare"] for row in csv.DictReader(handle)]
        if not used:
            print(f"FAIL {args.used} lists no spare")
            return 1

    # Cells by kind
    spares = {}
    logic = []
    unknown = set()
    for name, (master, status, x, y, orient) in placed.items():
        if master not in lef:
            if master.startswith("sg13g2_"):
                unknown.add(master)
            continue
        cell = lef[master]
        width, height = cell["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if match:
            spares[name] = (master, match.group(1), status, centre)
        elif name.startswith("tie_spare_"):
            continue
        elif cell["class"] == "CORE" and status != "UNPLACED":
            logic.append((name, *centre))
    if unknown:
        fault(f"no LEF for {', '.join(sorted(unknown))}")
    if not spares:
        fault("the DEF holds no spare cells (spare_<region>_<n>_<master>)")
        print(f"check_spares: FAIL, {len(faults)} faults")
        return 1

    # Spares taken by a metal-only change are logic now: their inputs and
    # outputs must be connected, and the rest of the check sees only the
    # free spares.
    missing = [name for name in used if name not in spares]
    fault_list("spares listed as used are not in the DEF", missing)
    used_open = []
    used_idle = []
    for name in used:
        if name not in spares:
            continue
        master = spares[name][0]
        for pin in lef[master]["inputs"]:
            if not pins_of.get((name, pin)):
                used_open.append(f"{name}/{pin}")
        outputs = [net for pin in lef[master]["outputs"] for net in pins_of.get((name, pin), [])]
        if not any(len(connections[net]) > 1 for net in outputs):
            used_idle.append(name)
        del spares[name]
    fault_list("inputs of used spares are open", used_open)
    fault_list("spares listed as used drive nothing", used_idle)
    if used:
        print(f"{len(used)} spares used by the metal-only change, left out of the counts below")

    family_of = {}
    for name, (master, region, status, centre) in spares.items():
        for family, pattern in FAMILIES:
            if re.fullmatch(pattern, master):
                family_of[name] = family

    # Count by master and region
    count = collections.Counter((master, region) for master, region, status, centre in spares.values())
    masters = sorted({master for master, region in count})
    print("spare cells by master and region")
    print(f"  {'master':<16}" + "".join(f"{region:>7}" for region in REGIONS) + f"{'total':>7}")
    for master in masters:
        numbers = [count[(master, region)] for region in REGIONS]
        print(f"  {master:<16}" + "".join(f"{number:>7}" for number in numbers) + f"{sum(numbers):>7}")
    totals = [sum(count[(master, region)] for master in masters) for region in REGIONS]
    print(f"  {'total':<16}" + "".join(f"{number:>7}" for number in totals) + f"{sum(totals):>7}")
    print(f"  {len(spares)} spares, {100.0 * len(spares) / len(logic):.2f}% of {len(logic)} logic cells")
    outside = sorted(name for name in spares if name not in family_of)
    if outside:
        print(f"  {len(outside)} spares outside the mix's families, first {outside[0]}")

    # Reach of each family
    def blocked(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blockages)

    clear = [cell for cell in logic if not blocked(cell[1], cell[2])]
    under_blockages = [cell for cell in logic if blocked(cell[1], cell[2])]
    print(f"reach of each family: largest distance in um from a logic cell to the nearest spare, "
          f"bound {args.bound:.0f} clear of placement blockages and {args.blocked_bound:.0f} under them")
    print(f"  {'family':<14}{'spares':>7}{'clear':>8}  {'farthest clear cell':<36}{'under':>8}  farthest cell under")
    for family, pattern in FAMILIES:
        targets = [spares[name][3] for name in spares if family_of.get(name) == family]
        if not targets:
            fault(f"no spare of the family {family} ({pattern})")
            continue
        line = f"  {family:<14}{len(targets):>7}"
        for cells, bound in ((clear, args.bound), (under_blockages, args.blocked_bound)):
            if not cells:
                line += f"{'-':>8}  {'':<36}"
                continue
            distance, (cell, x, y) = reach(cells, targets)
            line += f"{distance:>8.1f}  {cell + f' ({x:.0f}, {y:.0f})':<36}"
            if distance > bound:
                fault(f"{family} spares are {distance:.1f} um from {cell} at ({x:.1f}, {y:.1f}), "
                      f"over {bound:.0f} um")
        print(line.rstrip())

    # Placement, ties and loads
    loose = []
    open_inputs = []
    untied = []
    wrong_level = []
    loaded = []
    for name in sorted(spares):
        master, region, status, centre = spares[name]
        if status != "FIXED":
            loose.append(f"{name} ({status})")
        cell = lef[master]
        for pin in cell["inputs"]:
            nets = pins_of.get((name, pin), [])
            if not nets:
                open_inputs.append(f"{name}/{pin}")
                continue
            drivers = [placed[inst][0] for inst, term in connections[nets[0]]
                       if inst in placed and TIE_OUTPUT.get(placed[inst][0]) == term]
            if not drivers:
                untied.append(f"{name}/{pin}")
            elif re.fullmatch(r"sg13g2_dfrbp_\d+", master) and pin in FLOP_TIES:
                if drivers[0] != FLOP_TIES[pin]:
                    wrong_level.append(f"{name}/{pin} on {drivers[0]}")
            elif drivers[0] != "sg13g2_tielo":
                wrong_level.append(f"{name}/{pin} on {drivers[0]}")
        for pin in cell["outputs"]:
            for net in pins_of.get((name, pin), []):
                if len(connections[net]) > 1:
                    loaded.append(f"{name}/{pin} ({net})")
    under = []
    for name in sorted(spares):
        master, region, status, centre = spares[name]
        if blocked(*centre):
            under.append(name)
    fault_list("spares are not fixed", loose)
    fault_list("spares lie under a placement blockage", under)
    fault_list("spare inputs are open", open_inputs)
    fault_list("spare inputs are not tied to a tie cell", untied)
    fault_list("spare inputs sit on the wrong tie level (low, a flip-flop's reset high)", wrong_level)
    fault_list("spare outputs have a load", loaded)
    if not (loose or under or open_inputs or untied or wrong_level or loaded):
        print("placement and ties: every spare is fixed clear of blockages, its inputs tied, its outputs open")

    if faults:
        print(f"check_spares: FAIL, {len(faults)} faults")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_spares stopped: {error!r}")
        sys.exit(1)
