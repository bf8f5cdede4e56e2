#!/usr/bin/env python3
# copy of a stitched netlist in which flop 100 of chain 9 is taken off its chain: the next
# flop takes its scan input and its own scan input is tied low, so every chain still shifts
import re
import sys

netlist, chains, target = sys.argv[1], sys.argv[2], sys.argv[3]
members = [line.split()[2].replace("\\", "") for line in open(chains) if line.startswith("9 flop ")]
if len(members) < 102 or any(line.startswith("9 latch ") for line in open(chains)):
    sys.exit(f"{chains} has no chain 9 of 102 flops or more without a latch")
text = open(netlist).read()


def scan_input(name):
    pattern = re.compile(r"(?:\\" + re.escape(name) + r" |\b" + re.escape(name) + r")\s*\((?:[^;]*?)\.SI\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no flop {name} in {netlist}")
    return match


taken = scan_input(members[100])
net = taken.group(1)
text = text[:taken.start(1)] + "1'b0" + text[taken.end(1):]
following = scan_input(members[101])
text = text[:following.start(1)] + net + text[following.end(1):]
open(target, "w").write(text)
print(f"{members[100]} is off chain 9")
