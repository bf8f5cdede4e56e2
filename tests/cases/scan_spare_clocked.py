#!/usr/bin/env python3
# copy of a stitched netlist with one more scan flop, named as a spare but with its clock
# pin on the leaf clock net of a chain's first flop, as when a change has taken a spare
# flop into use; it is on no chain, so the check must count it as an ordinary flop
import re
import sys

netlist, chains, prefix, target = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
first = next((line.split()[2].replace("\\", "") for line in open(chains) if line.startswith("1 flop ")), None)
if first is None:
    sys.exit(f"{chains} has no chain 1")
text = open(netlist).read()
match = re.search(r"(?:\\" + re.escape(first) + r" |\b" + re.escape(first) + r")\s*\((?:[^;]*?)\.CLK\(([^()]*)\)", text, re.S)
if not match:
    sys.exit(f"no flop {first} in {netlist}")
end = text.rindex("endmodule")
flop = f" SDFHx1_ASAP7_75t_R {prefix}taken_flop (.CLK({match.group(1).strip()}),\n    .D(1'b0),\n    .SE(1'b0),\n    .SI(1'b0),\n    .QN());\n"
open(target, "w").write(text[:end] + flop + text[end:])
print(f"{prefix}taken_flop is clocked by {match.group(1).strip()}")
