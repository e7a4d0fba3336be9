#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_def.py  Final DEF with a shape at single spacing to a clock
# ----------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--fill", action="store_true", help="plant a fill square instead of a signal wire")
args = parser.parse_args()
with open(args.source) as handle:
    text = handle.read()

# First horizontal Metal3 segment of 2 um or more on a clock net, outside its tapers
nets = text.index("\nNETS ")
segment = re.compile(r"(?:ROUTED|NEW) Metal3 \( (\d+) (\d+) \) \( (\d+) \* \)")
clock = None
for statement in re.finditer(r"\n    - (\S+) [^;]*NONDEFAULTRULE clock_double_space[^;]*;", text[nets:]):
    for match in segment.finditer(statement.group(0)):
        x1, y, x2 = (int(value) for value in match.groups())
        if abs(x2 - x1) >= 2000:
            clock = (statement.group(1), min(x1, x2), y)
            break
    if clock:
        break
if clock is None:
    raise SystemExit("no horizontal Metal3 clock segment of 2 um found")
name, x, y = clock

# A 1 um fill square whose lower edge is 0.31 um above the clock wire's
# centre line, so 0.21 um from its edge. It joins the FILLS section, or a
# new one before the special nets.
if args.fill:
    fill = f"    - LAYER Metal3 RECT ( {x + 500} {y + 310} ) ( {x + 1500} {y + 1310} ) ;\n"
    count = re.search(r"\nFILLS (\d+) ;\n", text)
    if count:
        text = text[:count.start()] + f"\nFILLS {int(count.group(1)) + 1} ;\n" + fill + text[count.end():]
    else:
        start = text.index("\nSPECIALNETS ") + 1
        text = text[:start] + "FILLS 1 ;\n" + fill + "END FILLS\n" + text[start:]
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"fill square beside {name} at ({(x + 1000) / 1000:.3f}, {(y + 810) / 1000:.3f}) um")
    raise SystemExit(0)

# A signal wire of default width with its centre 0.41 um above, so 0.21 um apart
probe = (f"    - clock_spacing_probe + USE SIGNAL\n"
         f"      + ROUTED Metal3 ( {x + 500} {y + 410} ) ( {x + 1500} * ) ;\n")
count = re.search(r"\nNETS (\d+) ;", text)
text = text[:count.start()] + f"\nNETS {int(count.group(1)) + 1} ;" + text[count.end():]
end = text.index("\nEND NETS") + 1
text = text[:end] + probe + text[end:]
with open(args.target, "w") as handle:
    handle.write(text)
print(f"clock_spacing_probe beside {name} at ({(x + 1000) / 1000:.3f}, {(y + 410) / 1000:.3f}) um")
