#!/usr/bin/env python3
import re
import sys

PIN = "rsp_data[0]"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not die:
    sys.exit(f"{source}: no DIEAREA")
low_y, high_x, high_y = int(die.group(2)), int(die.group(3)), int(die.group(4))

# a south pin moved to the middle of the east edge, its shape laid along that edge
pattern = re.compile(r"(-\s+" + re.escape(PIN) + r"\s+\+\s+NET[^;]*?\+\s+LAYER\s+\S+\s+)\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                     r"(\s+\+\s+(?:FIXED|PLACED|FIRM)\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"{source}: no place for pin {PIN}")
half_width, half_length = int(found.group(2)), int(found.group(3))
x, y = high_x - half_length, (low_y + high_y) // 2
text = (text[:found.start()] + found.group(1) + f"( {-half_length} {-half_width} ) ( {half_length} {half_width} )"
        + found.group(4) + f"( {x} {y} )" + text[found.end():])
with open(target, "w") as handle:
    handle.write(text)
print(f"pin {PIN} moved to ( {x} {y} ) on the east edge")
