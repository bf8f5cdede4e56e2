#!/usr/bin/env python3
import re
import sys

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SCAN_FLOP = re.compile(r"^\s*SDFH\w*\s", re.MULTILINE)
SCAN_OUTPUTS = ("scan_out",)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_copy.py NETLIST COPY")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # taps, fill and decap have no function
    cells = "|".join(PHYSICAL_CELLS)
    text = re.sub(r"^\s*(?:%s)\w*\s+\S+\s*\([^;]*\);\n" % cells, "", text, flags=re.MULTILINE)

    # the reference has no chains, so scan outputs become wires once scan flops are in
    removed = []
    if SCAN_FLOP.search(text):
        header = re.search(r"module\s+pacarana_mp\s*\((.*?)\);", text, re.DOTALL)
        if not header:
            sys.exit("netlist_copy.py: no module pacarana_mp in %s" % source)
        for port in SCAN_OUTPUTS:
            ports = [name.strip() for name in header.group(1).split(",")]
            if port not in ports:
                sys.exit("netlist_copy.py: port %s not in the header" % port)
            declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % port, re.MULTILINE)
            if not declaration.search(text):
                sys.exit("netlist_copy.py: no output declaration of %s" % port)
            text = declaration.sub(r"\1wire\2%s;" % port, text, count=1)
            ports.remove(port)
            text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
            header = re.search(r"module\s+pacarana_mp\s*\((.*?)\);", text, re.DOTALL)
            removed.append(port)

    with open(target, "w") as handle:
        handle.write(text)
    for port in removed:
        print(port)


if __name__ == "__main__":
    main()
