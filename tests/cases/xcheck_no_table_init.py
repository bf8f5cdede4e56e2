#!/usr/bin/env python3
# copy of the counter tables whose initialization writes never reach the SRAMs,
# so the first predictions read unknown counters
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
lines = ["p_write_enable = 4'b1111;", "c_write_enable = 4'b1111;"]
for line in lines:
    if line not in text:
        sys.exit(f"{source} has no line '{line}'")
    text = text.replace(line, line.replace("4'b1111", "4'b0000"))
open(target, "w").write(text)
