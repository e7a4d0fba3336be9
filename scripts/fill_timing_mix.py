#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_timing_mix.py  SPEF with clock nets of one bound
# ----------------------------------------------------------------------------

import argparse
import re
import sys

NAME_MAP_END = ("*PORTS", "*D_NET")


def read_sections(path):
    # Header with its name map, then each net's section by name
    with open(path) as handle:
        text = handle.read()
    start = text.find("\n*D_NET ")
    if start < 0:
        raise ValueError(f"{path} holds no *D_NET section")
    header = text[:start + 1]
    names = {}
    for index, name in re.findall(r"^\*(\d+) (\S+)$", header, re.M):
        names[name] = f"*{index}"
    sections = {}
    order = []
    for section in re.split(r"(?m)^(?=\*D_NET )", text[start + 1:]):
        if not section.strip():
            continue
        match = re.match(r"\*D_NET (\S+) ", section)
        if not match or "*END" not in section:
            raise ValueError(f"{path}: cannot read the section that starts {section[:60]!r}")
        sections[match.group(1)] = section
        order.append(match.group(1))
    return header, names, sections, order


def main():
    parser = argparse.ArgumentParser(description="Write a SPEF whose clock nets come from another extraction.")
    parser.add_argument("--data", required=True, help="SPEF that gives every net but the clock nets")
    parser.add_argument("--clock", help="SPEF that gives the clock nets")
    parser.add_argument("--clock-nets", help="file of clock net names, one a line or as 'clock_net NAME'")
    parser.add_argument("--c-unit", required=True, help="scale of *C_UNIT in pF, the corner's")
    parser.add_argument("--raise-net", nargs=2, metavar=("NET", "FF"), help="add capacitance to one net's first node")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        header, names, sections, order = read_sections(args.data)
        replaced = 0
        if args.clock:
            clock_header, clock_names, clock_sections, _ = read_sections(args.clock)
            # Both extractions read one netlist, so their name maps must agree
            if clock_names != names:
                print(f"FAIL the name maps of {args.data} and {args.clock} differ")
                return 1
            with open(args.clock_nets) as handle:
                wanted = [line.split()[-1] for line in handle if line.startswith("clock_net\t")]
            if not wanted:
                print(f"FAIL {args.clock_nets} lists no clock net")
                return 1
            for name in wanted:
                key = names.get(name, name)
                if key not in sections:
                    # A clock net with no wire (a port's own net) has no section in either file
                    if key in clock_sections:
                        print(f"FAIL clock net {name} has a section only in {args.clock}")
                        return 1
                    continue
                if key not in clock_sections:
                    print(f"FAIL clock net {name} has no section in {args.clock}")
                    return 1
                sections[key] = clock_sections[key]
                replaced += 1
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if args.raise_net:
        name, added = args.raise_net
        key = names.get(name, name)
        if key not in sections:
            print(f"FAIL no section of {name} in {args.data}")
            return 1
        scale = float(re.search(r"(?m)^\*C_UNIT (\S+) PF$", header).group(1))
        added_pf = float(added) / 1000.0 / scale
        section = sections[key]
        total = re.match(r"\*D_NET \S+ (\S+)", section).group(1)
        section = section.replace(f"*D_NET {key} {total}", f"*D_NET {key} {float(total) + added_pf:g}", 1)
        section, count = re.subn(r"(?m)^(\*CAP\n1 \S+ )(\S+)$",
                                 lambda m: f"{m.group(1)}{float(m.group(2)) + added_pf:g}", section, count=1)
        if count != 1:
            print(f"FAIL the section of {name} has no grounded first node")
            return 1
        sections[key] = section

    header, count = re.subn(r"(?m)^\*C_UNIT \S+ PF$", f"*C_UNIT {args.c_unit} PF", header)
    if count != 1:
        print(f"FAIL {args.data} has no *C_UNIT line in pF")
        return 1
    with open(args.out, "w") as handle:
        handle.write(header)
        for key in order:
            handle.write(sections[key])
    print(f"fill_timing_mix: {args.out}: {len(order)} nets, {replaced} clock nets from {args.clock or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
