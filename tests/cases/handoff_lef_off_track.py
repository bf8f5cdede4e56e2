#!/usr/bin/env python3
# an abstract LEF in which req_valid, on M4 at the west edge, lies half a track pitch off its track
import re
import sys

PIN = "req_valid"
SHIFT_UM = 0.024

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(rf"^\s*PIN\s+{re.escape(PIN)}\s*$.*?^\s*END\s+{re.escape(PIN)}\s*$", text, re.S | re.M)
if not pin:
    sys.exit(f"{source} has no pin {PIN}")


def moved(match):
    x0, y0, x1, y1 = map(float, match.groups())
    return f"RECT  {x0:.3f} {y0 + SHIFT_UM:.3f} {x1:.3f} {y1 + SHIFT_UM:.3f} ;"


body, count = re.subn(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", moved, pin.group(0))
if count == 0:
    sys.exit(f"{source}: pin {PIN} has no shape")
open(target, "w").write(text[:pin.start()] + body + text[pin.end():])
