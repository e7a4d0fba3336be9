#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_timing_case.py  Clock net of the latest register sink
# ----------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: fill_timing_case.py FACTS.tsv NETLIST.v", file=sys.stderr)
        return 1
    facts, netlist = sys.argv[1:]
    sinks = []
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 5 and fields[2] == "register":
                sinks.append((float(fields[3]), fields[4]))
    if not sinks:
        print(f"FAIL {facts} lists no register sink", file=sys.stderr)
        return 1
    _, pin = max(sinks)
    instance, port = pin.rsplit("/", 1)
    text = open(netlist).read()
    match = re.search(r"(?:\\" + re.escape(instance) + r"|\b" + re.escape(instance) + r")\s*\((.*?)\);", text, re.S)
    if not match:
        print(f"FAIL {instance} is not in {netlist}", file=sys.stderr)
        return 1
    net = re.search(r"\." + re.escape(port) + r"\s*\(\s*([^)\s]+)\s*\)", match.group(1))
    if not net:
        print(f"FAIL {instance} has no pin {port} in {netlist}", file=sys.stderr)
        return 1
    print(net.group(1).lstrip("\\"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
