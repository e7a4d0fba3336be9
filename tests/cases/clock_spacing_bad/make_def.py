#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_def.py  Final DEF with a wire at single spacing to a clock
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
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
    sys.exit("no horizontal Metal3 clock segment of 2 um found")

# A signal wire of default width with its centre 0.41 um above, so 0.21 um apart
name, x, y = clock
probe = (f"    - clock_spacing_probe + USE SIGNAL\n"
         f"      + ROUTED Metal3 ( {x + 500} {y + 410} ) ( {x + 1500} * ) ;\n")
count = re.search(r"\nNETS (\d+) ;", text)
text = text[:count.start()] + f"\nNETS {int(count.group(1)) + 1} ;" + text[count.end():]
end = text.index("\nEND NETS") + 1
text = text[:end] + probe + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"clock_spacing_probe beside {name} at ({(x + 1000) / 1000:.3f}, {(y + 410) / 1000:.3f}) um")
