#!/usr/bin/env python3
# delivered constraints of one corner that carry the clock reference of another corner
import re
import sys

REFERENCE = re.compile(r"^set[ \t]+(\w+_(?:early|late))[ \t]+(\S+)[ \t]*$", re.M)

corner_file, other_file, target = sys.argv[1:4]
text = open(corner_file).read()
other = dict(REFERENCE.findall(open(other_file).read()))
if not other:
    sys.exit(f"{other_file} sets no clock reference")


def swapped(match):
    if match.group(1) not in other:
        sys.exit(f"{other_file} has no {match.group(1)}")
    return f"set {match.group(1)} {other[match.group(1)]}"


text, count = REFERENCE.subn(swapped, text)
if count != len(other):
    sys.exit(f"{corner_file} sets {count} reference values, {other_file} {len(other)}")
open(target, "w").write(text)
