#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_level_pins.py  Pins and taps of two levels' LEFs compared
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from check_views import read_lef, shapes

SUPPLIES = ("POWER", "GROUND")


def describe(pin):
    return (pin["direction"], pin["use"], shapes(pin))


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and supply taps of two levels' LEFs.")
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    args = parser.parse_args()

    faults = 0

    def fail(message):
        nonlocal faults
        faults += 1
        print(f"FAIL {message}")

    try:
        first = read_lef(args.first)
        second = read_lef(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the LEFs: {error}")
        return 1
    names = (first["name"], second["name"])

    if first["size"] != second["size"]:
        fail(f"size {first['size']} in {names[0]}, {second['size']} in {names[1]}")
    for name in sorted(set(first["pins"]) - set(second["pins"])):
        fail(f"pin {name} of {names[0]} is missing from {names[1]}")
    for name in sorted(set(second["pins"]) - set(first["pins"])):
        fail(f"pin {name} of {names[1]} is missing from {names[0]}")

    # Direction, use, layer, shape and position of every pin
    signals = 0
    taps = 0
    for name in sorted(set(first["pins"]) & set(second["pins"])):
        one = describe(first["pins"][name])
        other = describe(second["pins"][name])
        if one != other:
            kinds = [kind for kind, a, b in zip(("direction", "use", "shapes"), one, other) if a != b]
            extra = [shape for shape in one[2] if shape not in other[2]]
            missing = [shape for shape in other[2] if shape not in one[2]]
            fail(f"pin {name} differs in {', '.join(kinds)}: {one[:2]} {extra[:2]} in {names[0]}, "
                 f"{other[:2]} {missing[:2]} in {names[1]}")
        if first["pins"][name]["use"] in SUPPLIES:
            taps += len(one[2])
        else:
            signals += 1

    print(f"level_pins: {signals} signal pins and {taps} supply tap shapes of {names[0]} and {names[1]} "
          f"compared in direction, use, layer, shape and position")
    if faults:
        print(f"check_level_pins: FAIL, {faults} faults")
        return 1
    print("check_level_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
