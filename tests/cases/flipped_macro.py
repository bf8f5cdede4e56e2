#!/usr/bin/env python3
import re
import sys

FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# turn bank 1 of table P away from its pin channel
pattern = re.compile(r"(-\s+\S*u_table_p_bank1\S*u_macro\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)")
text, count = pattern.subn(lambda match: match.group(1) + FLIPPED[match.group(2)], text)
if count != 1:
    sys.exit(f"{source}: found {count} placements of bank 1 of table P")
with open(target, "w") as handle:
    handle.write(text)
