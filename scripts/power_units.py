#!/usr/bin/env python3
# power of a sign-off run by unit and kind of cell, from its instance table; synthesis is flat,
# so only flops, gates and SRAMs keep their unit in the name
import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="a sign-off output folder with report.json and power/instances.tsv")
parser.add_argument("--label", required=True, help="what the run is, for the table's title")
parser.add_argument("--output", required=True, help="reStructuredText table to write")
args = parser.parse_args()

KINDS = ["flops", "clock gates", "clock buffers", "logic", "SRAMs"]


def kind(instance, cell):
    if cell.startswith("fakeregfile"):
        return "SRAMs"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "flops"
    if re.match(r"(clkbuf|clock_|cts_)", instance):
        return "clock buffers"
    return "logic"


def unit(instance):
    head = instance.split(".")[0].split("/")[0]
    if head.startswith("u_gate_"):
        return "regional gates"
    if head.startswith("u_"):
        return head
    if re.match(r"(clkbuf|clock_)", head):
        return "clock tree"
    if head.startswith("spare"):
        return "spare cells"
    return "logic, flat names"


try:
    with open(f"{args.run}/report.json") as handle:
        figures = json.load(handle)["figures"]
    rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"power_units: {error}")
if not rows:
    sys.exit("power_units: the instance table is empty")

table = {}
leakage = {}
for row in rows:
    total = float(row["total_w"]) * 1e3
    if total == 0.0:
        continue
    key = unit(row["instance"])
    table.setdefault(key, dict.fromkeys(KINDS, 0.0))
    table[key][kind(row["instance"], row["cell"])] += total
    leakage[key] = leakage.get(key, 0.0) + float(row["leakage_w"]) * 1e3

# power_mw adds the configured power of each SRAM to what the instances draw
sum_instances = sum(sum(values.values()) for values in table.values())
macros = sum(1 for row in rows if row["cell"].startswith("fakeregfile"))
added = figures["power_mw"] - sum_instances
if added < 0 or not macros:
    sys.exit(f"power_units: the instances add up to {sum_instances:.2f} mW, more than sign-off's {figures['power_mw']:.2f} mW")

lines = [f"Power by unit, mW, {args.label}", ""]
header = ["unit"] + KINDS + ["leakage", "total"]
lines += [".. csv-table::", "   :header: " + ", ".join(f'"{name}"' for name in header), ""]
order = sorted(table, key=lambda name: -sum(table[name].values()))
for name in order + ["all"]:
    values = table[name] if name != "all" else {k: sum(table[u][k] for u in table) for k in KINDS}
    leak = leakage[name] if name != "all" else sum(leakage.values())
    cells = [name] + [f"{values[k]:.2f}" for k in KINDS] + [f"{leak:.2f}", f"{sum(values.values()):.2f}"]
    lines.append("   " + ", ".join(cells))
lines.append("")
lines.append(f"The instances draw {sum_instances:.2f} mW and the {macros} SRAMs' configured power adds {added:.2f} mW "
             f"({added / macros:.3f} mW each), {figures['power_mw']:.2f} mW in all.")
lines.append("")
lines.append("Sign-off's figures, mW: " + ", ".join(
    f"{name.replace('_power_mw', '').replace('_mw', '')} {figures[name]:.2f}"
    for name in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "internal_power_mw", "switching_power_mw", "leakage_power_mw"]))
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
