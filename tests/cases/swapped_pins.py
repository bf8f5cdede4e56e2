#!/usr/bin/env python3
import re
import sys

# the places of two west pins of the order table trade, so that the edge leaves the order
source, table, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(table) as handle:
    west = [line.split("\t")[0] for line in handle if not line.startswith("#") and line.split("\t")[1] == "west"]
first, second = west[0], west[1]
with open(source) as handle:
    text = handle.read()

places = {}
for name in (first, second):
    pattern = re.compile(r"(-\s+" + re.escape(name) + r"\s+\+\s+NET.*?\+\s+(?:FIXED|PLACED|FIRM)\s+)(\(\s*-?\d+\s+-?\d+\s*\))", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"{source}: no place for pin {name}")
    places[name] = (pattern, found.group(2))
for name, other in ((first, second), (second, first)):
    pattern = places[name][0]
    text = pattern.sub(lambda match: match.group(1) + "@" + other + "@", text, count=1)
text = text.replace("@" + first + "@", places[first][1]).replace("@" + second + "@", places[second][1])
with open(target, "w") as handle:
    handle.write(text)
print(f"pins {first} and {second} trade places")
