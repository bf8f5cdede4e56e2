#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="the abstract of the release that is kept")
parser.add_argument("candidate", help="the abstract of the new release")
args = parser.parse_args()


def statements(path):
    with open(path) as lef:
        lines = [line.split("#", 1)[0].rstrip() for line in lef]
    return [line for line in lines if line.strip()]


reference = statements(args.reference)
candidate = statements(args.candidate)
if not reference or not candidate:
    sys.exit(f"lef_compare: an abstract is empty: {args.reference} has {len(reference)} lines, {args.candidate} {len(candidate)}")
for number, (old, new) in enumerate(zip(reference, candidate), start=1):
    if old != new:
        sys.exit(f"lef_compare: statement {number} differs: '{old.strip()}' against '{new.strip()}'")
if len(reference) != len(candidate):
    sys.exit(f"lef_compare: {len(reference)} statements against {len(candidate)}")
pins = sum(1 for line in candidate if line.strip().startswith("PIN "))
print(f"lef_compare: {len(candidate)} statements equal, {pins} pins")
