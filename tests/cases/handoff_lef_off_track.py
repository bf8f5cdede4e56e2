#!/usr/bin/env python3
# an abstract LEF in which req_valid lies half a track pitch off its track, moved along its edge
# (the west edge of the block as drawn, the south edge of the derivative for a turned slot)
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
    if y0 <= 0.01:
        return f"RECT  {x0 + SHIFT_UM:.3f} {y0:.3f} {x1 + SHIFT_UM:.3f} {y1:.3f} ;"
    return f"RECT  {x0:.3f} {y0 + SHIFT_UM:.3f} {x1:.3f} {y1 + SHIFT_UM:.3f} ;"


body, count = re.subn(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", moved, pin.group(0))
if count == 0:
    sys.exit(f"{source}: pin {PIN} has no shape")
open(target, "w").write(text[:pin.start()] + body + text[pin.end():])
