#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_excerpt.py  Chosen nets of a SPEF as a small SPEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the named nets of a SPEF, with their header and names")
    parser.add_argument("spef")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--note", required=True, help="comment line naming the source and the generator")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = []
    names = {}
    blocks = {}
    block = None
    section = "header"
    with open(args.spef) as handle:
        for line in handle:
            words = line.split()
            if section == "header":
                if words and words[0] == "*NAME_MAP":
                    section = "map"
                elif not words or not words[0].startswith("*DATE"):
                    header.append(line)
                continue
            if section == "map":
                if len(words) == 2 and re.match(r"^\*\d+$", words[0]):
                    names[words[0]] = words[1]
                    continue
                if words:
                    section = "nets"
            if words and words[0] == "*D_NET":
                block = [] if names.get(words[1]) in args.nets else None
                if block is not None:
                    blocks[names[words[1]]] = block
            if block is not None:
                block.append(line)
                if words and words[0] == "*END":
                    block = None

    missing = [net for net in args.nets if net not in blocks]
    if missing:
        print(f"spef_excerpt: FAIL nets not in {args.spef}: {' '.join(missing)}")
        return 1

    used = set()
    for net in args.nets:
        for line in blocks[net]:
            used.update(re.findall(r"\*\d+", line.split(":")[0] if line.startswith("*D_NET") else line))
    with open(args.out, "w") as handle:
        handle.write(f"// {args.note}\n")
        handle.writelines(header)
        handle.write("*NAME_MAP\n")
        for key in sorted(used & set(names), key=lambda k: int(k[1:])):
            handle.write(f"{key} {names[key]}\n")
        handle.write("\n")
        for net in args.nets:
            handle.writelines(blocks[net])
            handle.write("\n")
    print(f"spef_excerpt: {len(args.nets)} nets written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
