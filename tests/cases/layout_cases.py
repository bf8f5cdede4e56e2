#!/usr/bin/env python3
# two bad layouts from a good DEF: a square die, and every standard cell swapped to SLVT
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"{source} has no rectangular DIEAREA")
x0, y0, x1, y1 = map(int, die.groups())
square = f"DIEAREA ( {x0} {y0} ) ( {x1} {y0 + x1 - x0} ) ;"
open(f"{folder}/square_die.def", "w").write(text[:die.start()] + square + text[die.end():])
swapped, count = re.subn(r"(^\s*- \S+ \w+?_ASAP7_75t_)(R|L)\b", r"\1SL", text, flags=re.M)
if count == 0:
    sys.exit(f"{source} has no RVT or LVT cells")
open(f"{folder}/all_slvt.def", "w").write(swapped)
