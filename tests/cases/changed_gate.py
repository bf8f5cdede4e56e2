#!/usr/bin/env python3
# Writes a copy of a synthesized netlist in which one two-input AND gate is an OR gate.
# The equivalence check must refuse the copy.
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: changed_gate.py NETLIST COPY")
source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

gate = re.search(r"^(\s*)AND2x2_ASAP7_75t_R(\s+\S+\s*\()", text, re.MULTILINE)
if not gate:
    sys.exit("changed_gate.py: no AND2x2_ASAP7_75t_R in %s" % source)
text = text[:gate.start()] + gate.group(1) + "OR2x2_ASAP7_75t_R" + gate.group(2) + text[gate.end():]
with open(target, "w") as handle:
    handle.write(text)
print("changed %s to OR2x2_ASAP7_75t_R" % gate.group(2).strip(" ("))
