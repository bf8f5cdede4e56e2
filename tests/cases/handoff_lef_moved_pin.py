#!/usr/bin/env python3
# an abstract LEF in which req_valid has moved to the opposite edge: from the west edge to the
# east edge of the block as drawn, from the south edge to the north edge of the derivative
import re
import sys

PIN = "req_valid"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
pin = re.search(rf"^\s*PIN\s+{re.escape(PIN)}\s*$.*?^\s*END\s+{re.escape(PIN)}\s*$", text, re.S | re.M)
if not size or not pin:
    sys.exit(f"{source} has no SIZE or no pin {PIN}")
width, height = float(size.group(1)), float(size.group(2))


def mirrored(match):
    x0, y0, x1, y1 = map(float, match.groups())
    if y0 <= 0.01:
        return f"RECT  {x0:.3f} {height - y1:.3f} {x1:.3f} {height - y0:.3f} ;"
    return f"RECT  {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f} ;"


body, count = re.subn(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", mirrored, pin.group(0))
if count == 0:
    sys.exit(f"{source}: pin {PIN} has no shape")
open(target, "w").write(text[:pin.start()] + body + text[pin.end():])
