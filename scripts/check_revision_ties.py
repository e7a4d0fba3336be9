#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_revision_ties.py  Revision tie cells and their free partners
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db

TIE_OUTPUT = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
TIE_LEVEL = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
TIE_NAME = r"u_core\.u_regs\.u_revision_{bit}\.g_(high|low)\.u_cell"
SPARE_NAME = r"revision_spare_{bit}"
REGISTER_NAME = r"u_core\.u_lite\.rdata\[{bit}\](\$.*|_reg.*)?"
REGISTER_PIN = "D"

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Liberty: combinational cells
# ---------------------------------------------------------------------------

def combinational_cells(path):
    cells = {}
    cell = None
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    with open(path) as liberty:
        for line in liberty:
            match = pattern.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = True
            elif cell and re.match(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                cells[cell] = False
    return {name for name, plain_logic in cells.items() if plain_logic}


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        for name, net in layout.nets.items():
            for term in net["terms"]:
                self.net_of[term] = name

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        master = self.layout.components[instance]["master"]
        macro = self.lef.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            return "UNKNOWN"
        return macro["pins"][pin]["direction"]

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def loads(self, net, driver):
        return [term for term in self.layout.nets[net]["terms"]
                if term != driver and self.direction(*term) != "OUTPUT"]

    def outputs(self, instance):
        macro = self.lef.macros.get(self.master(instance))
        return [pin for pin, entry in macro["pins"].items()
                if entry["direction"] == "OUTPUT" and entry["use"] not in ("POWER", "GROUND")]

    def inputs(self, instance):
        macro = self.lef.macros.get(self.master(instance))
        return [pin for pin, entry in macro["pins"].items()
                if entry["direction"] == "INPUT" and entry["use"] not in ("POWER", "GROUND")]

    def driver(self, net):
        for term in self.layout.nets[net]["terms"]:
            if self.direction(*term) == "OUTPUT":
                return term
        return None


def forward_endpoints(netlist, logic, net, driver):
    """Register and port pins reached from a net through logic cells, and
    whether a pin of unknown kind stopped the search."""
    endpoints = set()
    seen = set()
    queue = collections.deque([(net, driver)])
    while queue:
        net, driver = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads(net, driver):
            if instance == "PIN" or netlist.master(instance) not in logic:
                endpoints.add((instance, pin))
                continue
            for output in netlist.outputs(instance):
                next_net = netlist.net_of.get((instance, output))
                if next_net:
                    queue.append((next_net, (instance, output)))
    return endpoints


def backward_ties(netlist, logic, net):
    """Tie cells in the logic cone that drives a net."""
    ties = set()
    seen = set()
    queue = collections.deque([net])
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None or driver[0] == "PIN":
            continue
        master = netlist.master(driver[0])
        if master in TIE_OUTPUT:
            ties.add(driver[0])
        elif master in logic:
            for pin in netlist.inputs(driver[0]):
                source = netlist.net_of.get((driver[0], pin))
                if source:
                    queue.append(source)
    return ties


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Revision tie cells of a final layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for the combinational cells")
    parser.add_argument("--revision", required=True, help="expected revision byte, such as 0x03")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest centre distance in um from a bit's tie to a free tie of the other level")
    args = parser.parse_args()

    for path in [args.def_file, args.liberty] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    revision = int(args.revision, 0)
    if not 0 <= revision <= 0xFF:
        print(f"FAIL revision {args.revision} is not a byte")
        return 1

    lef = layout_db.read_lef(args.lef)
    layout = layout_db.read_def(args.def_file)
    logic = combinational_cells(args.liberty)
    if not layout.components or not layout.nets or not logic:
        print(f"FAIL {args.def_file} has no components or nets, or {args.liberty} no cells")
        return 1
    netlist = Netlist(layout, lef)
    names = {plain(name): name for name in layout.components}
    dbu = float(layout.dbu)

    def centre(instance):
        x, y = layout_db.cell_centre(layout, lef, instance)
        return x / dbu, y / dbu

    # Free ties: no output net, or a net without load
    free = {0: [], 1: []}
    for name, component in layout.components.items():
        master = component["master"]
        if master not in TIE_OUTPUT:
            continue
        net = netlist.net_of.get((name, TIE_OUTPUT[master]))
        if net is None or not netlist.loads(net, (name, TIE_OUTPUT[master])):
            free[TIE_LEVEL[master]].append((name, centre(name)))
    print(f"revision 0x{revision:02X}, reach bound {args.reach:.1f} um, "
          f"free ties {len(free[1])} high and {len(free[0])} low")
    print()

    rows = []
    for bit in range(8):
        expected = (revision >> bit) & 1
        expected_master = "sg13g2_tiehi" if expected else "sg13g2_tielo"
        # The bit's tie is whichever of its pair drives the read data: the
        # cell from synthesis, or after a later metal-only revision the
        # free tie of the other level beside it
        tie_pattern = re.compile("^(" + TIE_NAME.format(bit=bit) + "|" + SPARE_NAME.format(bit=bit) + ")$")
        pair = [names[name] for name in names if tie_pattern.match(name)]
        ties = []
        for candidate in pair:
            master_of = layout.components[candidate]["master"]
            if master_of in TIE_OUTPUT:
                candidate_net = netlist.net_of.get((candidate, TIE_OUTPUT[master_of]))
                if candidate_net and netlist.loads(candidate_net, (candidate, TIE_OUTPUT[master_of])):
                    ties.append(candidate)
        if not ties and len(pair) == 1 and re.match("^" + TIE_NAME.format(bit=bit) + "$", plain(pair[0])):
            ties = pair
        register_pattern = re.compile("^" + REGISTER_NAME.format(bit=bit) + "$")
        registers = [names[name] for name in names
                     if register_pattern.match(name) and layout.components[names[name]]["master"] not in logic]
        register = registers[0] if len(registers) == 1 else None
        row = {"bit": bit, "tie": "-", "master": "-", "net": "-", "loads": "-", "register": "-",
               "load_um": "-", "free": "-", "free_um": "-"}
        rows.append(row)
        if register is None:
            fault(f"bit {bit}: {len(registers)} registers named u_core.u_lite.rdata[{bit}], not 1")

        # Tie of the bit, and a folded bit when it has none
        if len(ties) != 1:
            if not ties:
                fault(f"bit {bit}: tie cell missing, no instance u_core.u_regs.u_revision_{bit}.g_*.u_cell "
                      f"or revision_spare_{bit} drives the read data")
            else:
                fault(f"bit {bit}: {len(ties)} tie cells of the pair drive the read data")
            if register is not None:
                data_net = netlist.net_of.get((register, REGISTER_PIN))
                cone = backward_ties(netlist, logic, data_net) if data_net else set()
                if not cone:
                    fault(f"bit {bit}: folded into logic, no tie cell in the cone of "
                          f"{plain(register)} {REGISTER_PIN}")
            continue
        tie = ties[0]
        master = layout.components[tie]["master"]
        row["tie"] = plain(tie)
        row["master"] = master
        if master not in TIE_OUTPUT:
            fault(f"bit {bit}: {plain(tie)} is {master}, not a tie cell")
            continue
        if master != expected_master:
            fault(f"bit {bit}: {plain(tie)} is {master}, revision 0x{revision:02X} needs {expected_master}")

        # Loads and the register that they reach
        output = (tie, TIE_OUTPUT[master])
        net = netlist.net_of.get(output)
        loads = netlist.loads(net, output) if net else []
        row["net"] = plain(net) if net else "-"
        if not loads:
            fault(f"bit {bit}: {plain(tie)} output net {row['net']} has no load")
        else:
            tie_x, tie_y = centre(tie)
            distances = []
            for instance, pin in loads:
                if instance == "PIN":
                    distances.append("port")
                    continue
                x, y = layout_db.pin_centre(layout, lef, instance, pin)
                distances.append(f"{math.hypot(x / dbu - tie_x, y / dbu - tie_y):.1f}")
            row["loads"] = ", ".join(f"{plain(instance)}/{pin}" for instance, pin in loads)
            row["load_um"] = ", ".join(distances)
            endpoints = forward_endpoints(netlist, logic, net, output)
            row["register"] = ", ".join(sorted(f"{plain(instance)}/{pin}" for instance, pin in endpoints)) or "-"
            if register is not None and (register, REGISTER_PIN) not in endpoints:
                fault(f"bit {bit}: folded into logic, {row['net']} does not reach {plain(register)} "
                      f"{REGISTER_PIN} through logic cells alone")

        # Nearest free tie of the other level
        tie_x, tie_y = centre(tie)
        others = free[1 - TIE_LEVEL[master]]
        if not others:
            fault(f"bit {bit}: no free tie of the other level in the layout")
            continue
        distance, name = min((math.hypot(x - tie_x, y - tie_y), name) for name, (x, y) in others)
        row["free"] = plain(name)
        row["free_um"] = f"{distance:.1f}"
        if distance > args.reach:
            fault(f"bit {bit}: nearest free {'sg13g2_tielo' if TIE_LEVEL[master] else 'sg13g2_tiehi'} "
                  f"{plain(name)} is {distance:.1f} um from {plain(tie)}, over {args.reach:.1f} um")

    # Table by bit
    print()
    print("revision tie cells")
    header = ("bit", "tie", "master", "net", "loads", "load_um", "register", "free", "free_um")
    widths = [max(len(header[index]), *(len(str(row[key])) for row in rows)) for index, key in enumerate(header)]
    print("  ".join(title.ljust(widths[index]) for index, title in enumerate(header)))
    for row in rows:
        print("  ".join(str(row[key]).ljust(widths[index]) for index, key in enumerate(header)))
    print()
    if faults:
        print(f"check_revision_ties: FAIL {len(faults)} faults")
        return 1
    print("check_revision_ties: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
