#!/usr/bin/env python3
import argparse
import re
import sys


def read_record(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith(("#", "stage\t", "array\t")):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit("register_map.py: %s:%d: not a register line" % (path, number))
            source, fate, instance, pin, polarity, _ = fields
            if fate != "kept":
                sys.exit("register_map.py: %s:%d: %s is %s, not kept" % (path, number, source, fate))
            if source in registers:
                sys.exit("register_map.py: %s:%d: %s twice" % (path, number, source))
            registers[source] = (instance, pin, polarity)
    if not registers:
        sys.exit("register_map.py: no registers in %s" % path)
    return registers


def read_names(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or any("{slot}" not in field for field in fields):
                sys.exit("register_map.py: %s:%d: not a pair of names with {slot}" % (path, number))
            golden, candidate = (re.escape(field).replace(r"\{slot\}", r"(\d+)") for field in fields)
            rules.append((re.compile(golden + r"(\[\d+\])?$"), fields[1]))
    return rules


def translate(source, rules):
    for pattern, target in rules:
        match = pattern.match(source)
        if match:
            return target.replace("{slot}", match.group(1)) + (match.group(2) or ""), True
    return source, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden_record")
    parser.add_argument("candidate_record")
    parser.add_argument("names")
    parser.add_argument("golden_netlist")
    parser.add_argument("copy")
    parser.add_argument("--map", help="pairs of instances, one a line")
    args = parser.parse_args()

    golden = read_record(args.golden_record)
    candidate = read_record(args.candidate_record)
    rules = read_names(args.names)

    # pair by source name, through the table where the change renamed a register
    renames = {}
    by_table = 0
    taken = set()
    unpaired = []
    for source, (instance, pin, polarity) in sorted(golden.items()):
        name, renamed = translate(source, rules)
        if name not in candidate or name in taken:
            unpaired.append(source)
            continue
        taken.add(name)
        by_table += renamed
        partner, partner_pin, partner_polarity = candidate[name]
        if (pin, polarity) != (partner_pin, partner_polarity):
            sys.exit("register_map.py: %s and %s differ in pin or polarity" % (source, name))
        renames[instance] = partner
    left = sorted(set(candidate) - taken)
    if unpaired or left:
        for source in unpaired[:10]:
            print("no partner in the candidate: %s" % source, file=sys.stderr)
        for source in left[:10]:
            print("no partner in the golden: %s" % source, file=sys.stderr)
        sys.exit("register_map.py: %d golden and %d candidate registers without a partner" % (len(unpaired), len(left)))

    # instance names are escaped identifiers, each ended by a blank
    with open(args.golden_netlist) as handle:
        text = handle.read()
    targets = set(renames.values()) - set(renames)
    present = set(re.findall(r"\\(\S+) ", text))
    clashes = targets & present
    if clashes:
        sys.exit("register_map.py: %s is already a name of the golden" % sorted(clashes)[0])
    missing = set(renames) - present
    if missing:
        sys.exit("register_map.py: instance %s is not in the golden netlist" % sorted(missing)[0])
    changed = sum(1 for old, new in renames.items() if old != new)
    text = re.sub(r"\\(\S+) ", lambda match: "\\%s " % renames.get(match.group(1), match.group(1)), text)
    with open(args.copy, "w") as handle:
        handle.write(text)

    if args.map:
        with open(args.map, "w") as handle:
            for old, new in sorted(renames.items()):
                handle.write("%s\t%s\n" % (old, new))
    print("registers %d, paired by the same name %d, through the table %d, instances renamed %d"
          % (len(renames), len(renames) - by_table, by_table, changed))


if __name__ == "__main__":
    main()
