#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# turn bank 1 of table P by 90 degrees, which no SRAM of the kit allows
pattern = re.compile(r"(-\s+\S*u_table_p_bank1\S*u_macro\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)")
text, count = pattern.subn(lambda match: match.group(1) + "W", text)
if count != 1:
    sys.exit(f"{source}: found {count} placements of bank 1 of table P")
with open(target, "w") as handle:
    handle.write(text)
print("bank 1 of table P turned to W")
