#!/usr/bin/env python3
# copy of a stitched netlist in which one flop of chain 5 takes its scan input from
# ten flops further on, so the chain is short by ten and those flops form a loop
import re
import sys

netlist, chains, target = sys.argv[1], sys.argv[2], sys.argv[3]
members = [line.split()[2].replace("\\", "") for line in open(chains)
           if line.startswith("5 flop ")]
if len(members) < 40:
    sys.exit(f"{chains} has no chain 5 of 40 flops or more")
text = open(netlist).read()


def scan_input(name):
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no flop {name} in {netlist}")
    return match


later = scan_input(members[30]).group(2)
first = scan_input(members[20])
text = text[:first.start(2)] + later + text[first.end(2):]
open(target, "w").write(text)
