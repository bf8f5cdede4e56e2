#!/usr/bin/env python3
# a Liberty view in which req_valid has lost its setup and hold arcs
import re
import sys

PIN = "req_valid"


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


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(rf'^\s*pin\("{re.escape(PIN)}"\)\s*\{{', text, re.M)
if not pin:
    sys.exit(f"{source} has no pin {PIN}")
end = group_end(text, pin.start())
body = text[pin.start():end]
parts = []
position = 0
for timing in re.finditer(r"^\s*timing\(\)\s*\{", body, re.M):
    if timing.start() < position:
        continue
    parts.append(body[position:timing.start()])
    position = group_end(body, timing.start())
parts.append(body[position:])
if len(parts) == 1:
    sys.exit(f"{source}: pin {PIN} has no timing group")
open(target, "w").write(text[:pin.start()] + "".join(parts) + text[end:])
