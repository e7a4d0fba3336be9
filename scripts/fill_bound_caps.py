#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_bound_caps.py  Net capacitance without fill and with grounded fill
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def net_caps(path):
    # Total capacitance of each net in fF, by name
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"(?m)^\*C_UNIT (\S+) PF$", text)
    if not unit:
        raise ValueError(f"{path} has no *C_UNIT line in pF")
    scale = float(unit.group(1)) * 1000.0
    names = dict(re.findall(r"(?m)^\*(\d+) (\S+)$", text[:text.find("\n*D_NET ")]))
    caps = {}
    for key, cap in re.findall(r"(?m)^\*D_NET \*(\d+) (\S+)$", text):
        caps[names.get(key, key)] = float(cap) * scale
    if not caps:
        raise ValueError(f"{path} holds no *D_NET section")
    return caps


def main():
    parser = argparse.ArgumentParser(description="Compare each net's capacitance at the two fill bounds.")
    parser.add_argument("--lower", required=True, help="SPEF of the unfilled layout")
    parser.add_argument("--upper", required=True, help="SPEF with the fill grounded")
    parser.add_argument("--clock-nets", required=True, help="facts file that lists clock_net NAME")
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()

    try:
        lower = net_caps(args.lower)
        upper = net_caps(args.upper)
        with open(args.clock_nets) as handle:
            clocks = {line.split()[-1] for line in handle if line.startswith("clock_net\t")}
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read: {error}")
        return 1
    if set(lower) != set(upper):
        print(f"FAIL the two extractions hold different nets ({len(lower)} and {len(upper)})")
        return 1

    rises = sorted(((upper[name] - lower[name], name) for name in lower), reverse=True)
    moved = [entry for entry in rises if entry[0] > 1e-4]
    # Grounded metal can only add capacitance. The rules' patterns move a
    # net by a few hundredths of a femtofarad either way, so a drop counts
    # from the extraction's own coupling threshold (0.1 fF).
    fell = [entry for entry in rises if entry[0] < -0.1]
    small = [entry for entry in rises if -0.1 <= entry[0] < -1e-4]
    total_lower = sum(lower.values())
    total_upper = sum(upper.values())

    print(f"nets            {len(lower)}")
    print(f"nets moved      {len(moved)} ({sum(1 for _, name in moved if name in clocks)} clock nets)")
    print(f"nets lower      {len(small)} by at most {-min([0.0] + [rise for rise, _ in small]):.3f} fF")
    print(f"wire cap (pF)   {total_lower / 1000:.3f} without fill, {total_upper / 1000:.3f} with grounded fill, "
          f"{100 * (total_upper / total_lower - 1):+.2f}%")
    print()
    print(f"{'net':48} {'without (fF)':>12} {'grounded (fF)':>13} {'change':>8}")
    shown = moved[:args.count] + [entry for entry in moved if entry[1] in clocks][:args.count // 2]
    seen = set()
    for rise, name in shown:
        if name in seen:
            continue
        seen.add(name)
        label = f"{name} (clock)" if name in clocks else name
        print(f"{label:48} {lower[name]:12.3f} {upper[name]:13.3f} {100 * rise / lower[name]:+7.1f}%")
    print()

    faults = 0
    if not moved:
        print("FAIL no net's capacitance moved with the fill grounded")
        faults += 1
    for rise, name in sorted(fell)[:10]:
        print(f"FAIL {name} lost {-rise:.3f} fF with the fill grounded")
    faults += len(fell)
    print(f"fill_bound_caps: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
