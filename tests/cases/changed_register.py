#!/usr/bin/env python3
# Writes a copy of a layout netlist in which the first scan flop takes the D input of the next scan
# flop that has another one. The layout equivalence check must refuse the copy.
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: changed_register.py NETLIST COPY")
source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

flop = re.compile(r"^\s*SDFH\w*\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
data = re.compile(r"\.D\(\s*([^()\s]+)\s*\)")
first = None
for match in flop.finditer(text):
    if match.group(1).startswith("spare_"):
        continue
    pin = data.search(match.group(2))
    if not pin:
        sys.exit("changed_register.py: %s has no D" % match.group(1))
    if first is None:
        first = (match, pin)
    elif pin.group(1) != first[1].group(1):
        other = (match, pin)
        break
else:
    sys.exit("changed_register.py: no two scan flops with different D inputs in %s" % source)

match, pin = first
start = match.start(2) + pin.start(1)
end = match.start(2) + pin.end(1)
replacement = other[1].group(1) + (" " if other[1].group(1).startswith("\\") else "")
text = text[:start] + replacement + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print("%s takes %s, the D of %s, in place of %s"
      % (match.group(1), other[1].group(1), other[0].group(1), pin.group(1)))
