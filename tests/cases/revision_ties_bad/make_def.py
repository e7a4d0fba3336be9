#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_def.py  Final DEF with a revision bit folded, stranded or revised
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import layout_db

TIE_OUTPUT = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
MOVE = 200000

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["folded", "moved", "revised"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--reach", type=float, default=20.0)
parser.add_argument("--bit", type=int, default=2, help="bit to fold or to revise")
args = parser.parse_args()

lef = layout_db.read_lef(args.lef)
layout = layout_db.read_def(args.source)
with open(args.source) as handle:
    text = handle.read()

ties = {}
for name in layout.components:
    match = re.match(r"^u_core\.u_regs\.u_revision_([0-7])\.g_(high|low)\.u_cell$", name.replace("\\", ""))
    if match:
        ties[int(match.group(1))] = name
net_of = {term: net for net, entry in layout.nets.items() for term in entry["terms"]}


def direction(instance, pin):
    macro = lef.macros.get(layout.components[instance]["master"]) if instance != "PIN" else None
    return macro["pins"][pin]["direction"] if macro and pin in macro["pins"] else "PORT"


def net_statement(net):
    match = re.search(r"\n    - " + re.escape(net) + r" [^;]*;", text)
    if match is None:
        sys.exit(f"no statement of net {net}")
    return match


# ---------------------------------------------------------------------------
# Folded: the tie removed and its load moved onto another input's net
# ---------------------------------------------------------------------------

if args.fault == "folded":
    tie = ties.get(args.bit)
    if tie is None:
        sys.exit(f"no revision tie of bit {args.bit}")
    master = layout.components[tie]["master"]
    net = net_of.get((tie, TIE_OUTPUT[master]))
    loads = [term for term in layout.nets[net]["terms"] if term[0] != tie] if net else []
    if not loads:
        sys.exit(f"revision tie of bit {args.bit} drives nothing")
    instance, pin = loads[0]
    macro = lef.macros[layout.components[instance]["master"]]
    siblings = [other for other in macro["pins"] if other != pin and macro["pins"][other]["direction"] == "INPUT"
                and (instance, other) in net_of]
    if not siblings:
        sys.exit(f"{instance} has no other connected input")
    logic = net_of[(instance, siblings[0])]

    # Load onto the logic net, tie and its net out
    match = net_statement(logic)
    statement = match.group(0).replace(f"\n    - {logic} ", f"\n    - {logic} ( {instance} {pin} ) ", 1)
    text = text[:match.start()] + statement + text[match.end():]
    match = net_statement(net)
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"\n    - " + re.escape(tie) + r" [^;]*;", "", text, 1)
    print(f"bit {args.bit}: {tie} removed, {instance} {pin} moved onto {logic}")

# ---------------------------------------------------------------------------
# Revised: a later revision's metal-only change of one bit, its load taken
# from the bit's tie onto the free tie of the other level beside it
# ---------------------------------------------------------------------------

elif args.fault == "revised":
    tie = ties.get(args.bit)
    spare = f"revision_spare_{args.bit}"
    if tie is None or spare not in layout.components:
        sys.exit(f"bit {args.bit} has no tie or no {spare}")
    master = layout.components[tie]["master"]
    net = net_of.get((tie, TIE_OUTPUT[master]))
    loads = [term for term in layout.nets[net]["terms"] if term[0] != tie] if net else []
    if len(loads) != 1:
        sys.exit(f"revision tie of bit {args.bit} drives {len(loads)} inputs, not 1")
    instance, pin = loads[0]
    match = net_statement(net)
    statement = match.group(0).replace(f" ( {instance} {pin} )", "", 1)
    if statement == match.group(0):
        sys.exit(f"cannot take {instance} {pin} off {net}")
    text = text[:match.start()] + statement + text[match.end():]
    spare_pin = TIE_OUTPUT[layout.components[spare]["master"]]
    added = f"\n    - {spare}_net ( {spare} {spare_pin} ) ( {instance} {pin} ) + USE SIGNAL ;"
    text, count = re.subn(r"\nEND NETS", added + "\nEND NETS", text, 1)
    text, header = re.subn(r"\nNETS (\d+) ;", lambda found: f"\nNETS {int(found.group(1)) + 1} ;", text, 1)
    if count != 1 or header != 1:
        sys.exit("cannot add the revised net")
    print(f"bit {args.bit}: {instance} {pin} moved from {tie} onto {spare}")

# ---------------------------------------------------------------------------
# Moved: the only free tie of the other level in reach of a bit, 200 um away
# ---------------------------------------------------------------------------

else:
    dbu = float(layout.dbu)
    free = {}
    for name, component in layout.components.items():
        master = component["master"]
        if master in TIE_OUTPUT:
            net = net_of.get((name, TIE_OUTPUT[master]))
            if net is None or all(term[0] == name for term in layout.nets[net]["terms"]):
                free[name] = master
    chosen = None
    for bit, tie in sorted(ties.items()):
        x, y = layout_db.cell_centre(layout, lef, tie)
        master = layout.components[tie]["master"]
        near = [name for name, other in free.items() if other != master and
                math.dist((x, y), layout_db.cell_centre(layout, lef, name)) <= args.reach * dbu]
        if len(near) == 1:
            chosen = (bit, near[0])
            break
    if chosen is None:
        sys.exit("no revision bit has exactly one free tie of the other level in reach")
    bit, name = chosen
    component = layout.components[name]
    x, y = component["location"]
    x = x + MOVE if x + MOVE < layout.die[2] - 20000 else x - MOVE
    text, count = re.subn(r"(\n    - " + re.escape(name) + r" \S+ \+ (?:PLACED|FIXED) \( )\d+ \d+( \))",
                          rf"\g<1>{x} {y}\g<2>", text, 1)
    if count != 1:
        sys.exit(f"cannot move {name}")
    print(f"bit {bit}: {name} moved to ({x / dbu:.2f}, {y / dbu:.2f}) um")
    print(f"moved_bit {bit}")

with open(args.target, "w") as handle:
    handle.write(text)
