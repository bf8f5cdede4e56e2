#!/usr/bin/env python3
# an abstract LEF in which req_valid has moved from the west edge to the east edge
import re
import sys

PIN = "req_valid"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
pin = re.search(rf"^\s*PIN\s+{re.escape(PIN)}\s*$.*?^\s*END\s+{re.escape(PIN)}\s*$", text, re.S | re.M)
if not size or not pin:
    sys.exit(f"{source} has no SIZE or no pin {PIN}")
width = float(size.group(1))


def mirrored(match):
    x0, y0, x1, y1 = map(float, match.groups())
    return f"RECT  {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f} ;"


body, count = re.subn(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", mirrored, pin.group(0))
if count == 0:
    sys.exit(f"{source}: pin {PIN} has no shape")
open(target, "w").write(text[:pin.start()] + body + text[pin.end():])
