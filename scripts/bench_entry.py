#!/usr/bin/env python3
"""Print one entry of a bench description as sign-off's bench runs it, or the files of that bench."""
import argparse
import json
import sys

MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeregfile_64x64.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--test", help="the entry whose first test is this one")
    parser.add_argument("--drop", action="append", default=[], help="a plusarg to leave out of the entry, by name")
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE, a plusarg to put in place of the entry's")
    parser.add_argument("--files", action="store_true", help="print the RTL, the models and the bench files instead")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)

    if arguments.files:
        print(" ".join(design["files"] + MODELS + design["bench"]["files"]))
        return 0

    entries = [e for e in design["bench"]["plusargs"] if e.split()[0] == f"+test={arguments.test}"]
    if len(entries) != 1:
        sys.exit(f"{arguments.design}: {len(entries)} entries start with +test={arguments.test}, expected one")
    words = entries[0].split()
    dropped = [w for w in words if w.lstrip("+").split("=")[0] in arguments.drop]
    if len(dropped) != len(arguments.drop):
        sys.exit(f"{arguments.design}: the entry '{entries[0]}' has no {', '.join(arguments.drop)} to leave out")
    words = [w for w in words if w not in dropped]
    for item in arguments.set:
        name = item.split("=")[0]
        words = [w for w in words if w.lstrip("+").split("=")[0] != name] + ["+" + item]

    # sign-off's bench adds the first clock's period last
    words.append(f"+period_ns={design['clocks'][0]['period_ns']}")
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
