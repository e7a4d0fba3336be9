#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_splice.py  Rerouted nets' wiring into a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def nets_section(lines, path):
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    stop = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or stop is None or stop < start:
        raise ValueError(f"{path} has no NETS section")
    return start, stop


def entries(lines, start, stop):
    """Net name to (first line, line after the entry) inside NETS"""
    found = {}
    index = start + 1
    while index < stop:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            raise ValueError(f"line {index + 1} does not start a net: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        found[match.group(1)] = (first, index)
    return found


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a DEF")
    parser.add_argument("--patched", required=True, help="DEF that keeps every other net")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets were routed")
    parser.add_argument("--nets", required=True, help="list of the rerouted nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    patched_start, patched_stop = nets_section(patched, args.patched)
    routed_start, routed_stop = nets_section(routed, args.routed)
    patched_nets = entries(patched, patched_start, patched_stop)
    routed_nets = entries(routed, routed_start, routed_stop)

    # The DEF escapes brackets in names, the list may not
    def key(name):
        return re.sub(r"\\(.)", r"\1", name)

    patched_keys = {key(name): name for name in patched_nets}
    routed_keys = {key(name): name for name in routed_nets}

    replacement = {}
    for name in changed:
        if key(name) not in patched_keys or key(name) not in routed_keys:
            raise ValueError(f"net {name} is missing from one of the DEFs")
        first, after = patched_nets[patched_keys[key(name)]]
        old_text = "".join(patched[first:after])
        first, after = routed_nets[routed_keys[key(name)]]
        new_text = "".join(routed[first:after])
        if "+ ROUTED" not in new_text:
            raise ValueError(f"net {name} has no wires in {args.routed}")
        if pins(old_text) != pins(new_text):
            raise ValueError(f"net {name} has other pins in {args.routed}")
        replacement[patched_nets[patched_keys[key(name)]][0]] = (patched_nets[patched_keys[key(name)]][1], new_text)

    out = patched[:patched_start + 1]
    index = patched_start + 1
    while index < patched_stop:
        if index in replacement:
            after, text = replacement[index]
            out.append(text)
            index = after
        else:
            out.append(patched[index])
            index += 1
    out.extend(patched[patched_stop:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"net_splice: {len(replacement)} nets with new wiring, "
          f"{len(patched_nets) - len(replacement)} nets as in {args.patched}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"net_splice: FAIL {error}")
        sys.exit(1)
