#!/usr/bin/env python3
import re
import sys

PIN = "rsp_data[0]"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# a south pin taken from M5 down to M4, where the south edge's pins must not be
pattern = re.compile(r"(-\s+" + re.escape(PIN) + r"\s+\+\s+NET[^;]*?\+\s+LAYER\s+)M5\b", re.S)
text, count = pattern.subn(lambda match: match.group(1) + "M4", text, count=1)
if count != 1:
    sys.exit(f"{source}: pin {PIN} is not on M5")
with open(target, "w") as handle:
    handle.write(text)
print(f"pin {PIN} moved from M5 to M4")
