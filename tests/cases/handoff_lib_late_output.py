#!/usr/bin/env python3
# a Liberty view whose req_credit leaves 50 ps later than the block drives it
import re
import sys

PIN = "req_credit"
SHIFT_PS = 50.0


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"unbalanced group at offset {start}")


def shifted(match):
    values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_PS:g}",
                    match.group(2))
    return match.group(1) + values + ")"


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(rf'^\s*pin\("{re.escape(PIN)}"\)\s*\{{', text, re.M)
if not pin:
    sys.exit(f"{source} has no pin {PIN}")
end = group_end(text, pin.start())
body, count = re.subn(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)\)", shifted, text[pin.start():end])
if count == 0:
    sys.exit(f"{source}: pin {PIN} has no delay table")
open(target, "w").write(text[:pin.start()] + body + text[end:])
