#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[().,;\[\]:{}=\#])
""", re.VERBOSE | re.DOTALL)

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
LATCH_CELLS = re.compile(r"^(DLL|DHL)")
SCAN_ENABLE_PIN = "SE"
SCAN_INPUT_PIN = "SI"


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("line %d: cannot read %r" % (line, text[position:position + 20]))
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def line(self):
        if self.index >= len(self.tokens):
            return "end of file"
        return "line %d" % (self.text.count("\n", 0, self.tokens[self.index][2]) + 1)

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or (expected is not None and token[1] != expected):
            raise NetlistError("%s: expected %s, found %s" % (self.line(), expected or "more text", token[1]))
        self.index += 1
        return token

    def identifier(self):
        kind, value, _, _ = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError("%s: expected a name, found %s" % (self.line(), value))
        self.index += 1
        return net_name(value)


def net_name(value):
    # an escaped name that is a plain identifier is that identifier
    if value.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value[1:]):
        return value[1:]
    return value


def read_bit(reader):
    if reader.peek()[0] == "number":
        reader.take()
        return None
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        kind, index, _, _ = reader.take()
        if kind != "number":
            raise NetlistError("%s: part selects are not read" % reader.line())
        reader.take("]")
        name = "%s[%s]" % (name, index)
    return name


def read_netlist(text):
    reader = Reader(text)
    module = None
    ports = []
    directions = {}
    instances = {}
    assigns = []
    while reader.peek()[0] is not None:
        kind, word, start, _ = reader.peek()
        if word == "module":
            if module is not None:
                raise NetlistError("%s: a second module" % reader.line())
            reader.take()
            module = reader.identifier()
            reader.take("(")
            while reader.peek()[1] != ")":
                ports.append(reader.identifier())
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
        elif word in ("input", "output", "inout", "wire"):
            reader.take()
            width = None
            if reader.peek()[1] == "[":
                reader.take("[")
                high = int(reader.take()[1])
                reader.take(":")
                low = int(reader.take()[1])
                reader.take("]")
                width = (high, low)
            while True:
                name = reader.identifier()
                if word != "wire":
                    directions[name] = (word, width)
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
            reader.take(";")
        elif word == "assign":
            reader.take()
            target = read_bit(reader)
            reader.take("=")
            source = read_bit(reader)
            reader.take(";")
            assigns.append((target, source))
        elif word == "endmodule":
            reader.take()
            if reader.peek()[0] is not None:
                raise NetlistError("%s: text after endmodule" % reader.line())
        elif kind == "name":
            cell = reader.identifier()
            if reader.peek()[1] == "#":
                raise NetlistError("%s: parameters on %s are not read" % (reader.line(), cell))
            instance = Instance(cell, reader.identifier(), start, None)
            if instance.name in instances:
                raise NetlistError("%s: instance %s twice" % (reader.line(), instance.name))
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                expression_start = reader.peek()[2]
                bits = []
                if reader.peek()[1] == "{":
                    reader.take("{")
                    while True:
                        bits.append(read_bit(reader))
                        if reader.peek()[1] != ",":
                            break
                        reader.take(",")
                    reader.take("}")
                elif reader.peek()[1] != ")":
                    bits.append(read_bit(reader))
                expression_end = reader.peek()[2]
                reader.take(")")
                if pin in instance.pins:
                    raise NetlistError("%s: pin %s of %s twice" % (reader.line(), pin, instance.name))
                instance.pins[pin] = (bits, expression_start, expression_end)
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            instance.end = reader.take(";")[3]
            instances[instance.name] = instance
        else:
            raise NetlistError("%s: cannot read %s" % (reader.line(), word))
    if module is None:
        raise NetlistError("no module")
    return module, ports, directions, instances, assigns


def port_bits(name, directions):
    direction, width = directions[name]
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


def fail(errors, what):
    for error in errors[:20]:
        print("layout_netlist_copy.py: %s" % error, file=sys.stderr)
    sys.exit("layout_netlist_copy.py: %d faults %s" % (len(errors), what))


def is_buffer(instance):
    return bool(BUFFER_CELLS.match(instance.cell) or INVERTER_CELLS.match(instance.cell))


class Netlist:
    def __init__(self, text):
        self.text = text
        self.module, self.ports, self.directions, self.instances, assigns = read_netlist(text)
        if set(self.ports) != set(self.directions):
            raise NetlistError("the header and the port declarations differ")
        self.connections = collections.defaultdict(list)
        for instance in self.instances.values():
            for pin, (bits, _, _) in instance.pins.items():
                for bit in bits:
                    if bit is not None:
                        self.connections[bit].append((instance, pin))
        self.assigned = collections.Counter()
        for target, source in assigns:
            self.assigned[target] += 1
            self.assigned[source] += 1
        self.outputs = set()
        for port, (direction, _) in self.directions.items():
            if direction != "input":
                self.outputs.update(port_bits(port, self.directions))

    def fixed(self, net):
        return net in self.outputs or self.assigned[net] > 0


def trace_scan_enable(netlist, port, removed):
    if netlist.directions.get(port, (None,))[0] != "input":
        sys.exit("layout_netlist_copy.py: no input port %s" % port)
    root = port_bits(port, netlist.directions)
    if len(root) != 1:
        sys.exit("layout_netlist_copy.py: %s is not one bit" % port)

    # buffers keep the value and inverters flip it; any other cell ends the tree
    ties = []
    counts = collections.Counter()
    errors = []
    visited = {root[0]}
    queue = [(root[0], False, None)]
    while queue:
        net, inverted, driver = queue.pop()
        if netlist.fixed(net):
            errors.append("net %s of the scan enable tree is an output or in an assign" % net)
        for instance, pin in netlist.connections[net]:
            if instance is driver:
                continue
            if pin == "A" and is_buffer(instance):
                output = instance.pins.get("Y", ([], 0, 0))[0]
                if set(instance.pins) != {"A", "Y"} or len(output) != 1 or output[0] is None:
                    errors.append("%s (%s) has pins other than A and Y" % (instance.name, instance.cell))
                elif output[0] in visited:
                    errors.append("the scan enable tree meets itself at %s" % output[0])
                else:
                    visited.add(output[0])
                    removed.add(instance.name)
                    flip = bool(INVERTER_CELLS.match(instance.cell))
                    counts["inverters" if flip else "buffers"] += 1
                    queue.append((output[0], inverted ^ flip, instance))
            elif pin == SCAN_ENABLE_PIN and len(instance.pins[pin][0]) == 1:
                if inverted:
                    errors.append("%s.%s (%s) takes the scan enable inverted" % (instance.name, pin, instance.cell))
                else:
                    ties.append((instance, pin))
                    counts[instance.cell] += 1
            else:
                errors.append("the scan enable reaches %s.%s (%s)" % (instance.name, pin, instance.cell))
    if errors:
        fail(errors, "in the scan enable tree")
    return ties, counts


def remove_latches(netlist, tied, removed):
    # a lockup latch passes a chain on to scan inputs alone, which a tied enable no longer selects
    ties = []
    errors = []
    latches = [instance for instance in netlist.instances.values() if LATCH_CELLS.match(instance.cell)]
    swept = 0
    for latch in latches:
        output = latch.pins.get("Q", ([], 0, 0))[0]
        if len(output) != 1 or output[0] is None:
            errors.append("latch %s has no single Q" % latch.name)
            continue
        if netlist.fixed(output[0]):
            errors.append("latch %s drives an output or an assign" % latch.name)
        for instance, pin in netlist.connections[output[0]]:
            if instance is latch:
                continue
            if pin != SCAN_INPUT_PIN or instance.name not in tied:
                errors.append("latch %s drives %s.%s (%s), not a scan input whose enable is tied"
                              % (latch.name, instance.name, pin, instance.cell))
            else:
                ties.append((instance, pin))
        removed.add(latch.name)

        # buffers that drove the latch alone
        pending = [bit for pin, (bits, _, _) in latch.pins.items() if pin != "Q" for bit in bits if bit is not None]
        while pending:
            net = pending.pop()
            live = [(instance, pin) for instance, pin in netlist.connections[net] if instance.name not in removed]
            if netlist.fixed(net) or len(live) != 1:
                continue
            instance, pin = live[0]
            if pin == "Y" and is_buffer(instance) and set(instance.pins) == {"A", "Y"}:
                removed.add(instance.name)
                swept += 1
                pending.extend(bit for bit in instance.pins["A"][0] if bit is not None)
    if errors:
        fail(errors, "at the lockup latches")
    return ties, len(latches), swept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-output", action="append", default=[], help="output port made a wire")
    parser.add_argument("--ports-only", action="store_true", help="change the scan outputs alone")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        netlist = Netlist(text)
    except (NetlistError, ValueError) as error:
        sys.exit("layout_netlist_copy.py: %s: %s" % (args.netlist, error))

    edits = []
    report = []
    if not args.ports_only:
        removed = set()
        physical = [instance for instance in netlist.instances.values() if PHYSICAL_CELLS.match(instance.cell)]
        removed.update(instance.name for instance in physical)
        ties, counts = trace_scan_enable(netlist, args.scan_enable, removed)
        tied = {instance.name for instance, _ in ties}
        latch_ties, latches, swept = remove_latches(netlist, tied, removed)

        for instance, pin in ties + latch_ties:
            _, start, end = instance.pins[pin]
            edits.append((start, end, "1'b0"))
        for name in removed:
            instance = netlist.instances[name]
            start = text.rfind("\n", 0, instance.start) + 1
            if text[start:instance.start].strip():
                start = instance.start
            end = instance.end + 1 if text[instance.end:instance.end + 1] == "\n" else instance.end
            edits.append((start, end, ""))

        cells = ", ".join("%d %s" % (count, cell) for cell, count in sorted(counts.items())
                          if cell not in ("buffers", "inverters"))
        enables = sum(1 for instance in netlist.instances.values() if SCAN_ENABLE_PIN in instance.pins)
        report += [
            "physical cells removed %d" % len(physical),
            "scan enable pins tied to 0: %d (%s)" % (len(ties), cells),
            "scan enable tree removed: %d buffers, %d inverters" % (counts["buffers"], counts["inverters"]),
            "lockup latches removed %d, scan inputs tied to 0 %d, their unloaded drivers removed %d"
            % (latches, len(latch_ties), swept),
            "scan enable pins not reached from %s: %d" % (args.scan_enable, enables - len(ties)),
        ]

    # scan outputs: the golden has no chains
    for port in args.scan_output:
        if netlist.directions.get(port, (None,))[0] != "output":
            sys.exit("layout_netlist_copy.py: no output port %s" % port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.MULTILINE)
        match = declaration.search(text)
        if not match:
            sys.exit("layout_netlist_copy.py: no output declaration of %s" % port)
        edits.append((match.start(), match.end(), "%swire%s%s;" % (match.group(1), match.group(2), port)))
    if args.scan_output:
        header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(netlist.module), text, re.DOTALL)
        kept = [port for port in netlist.ports if port not in args.scan_output]
        edits.append((header.start(1), header.end(1), ",\n    ".join(kept)))
        report.append("outputs made wires: %s" % " ".join(args.scan_output))

    # edits in order of place
    edits.sort()
    for first, second in zip(edits, edits[1:]):
        if first[1] > second[0]:
            sys.exit("layout_netlist_copy.py: overlapping edits at %d" % second[0])
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(args.copy, "w") as handle:
        handle.write("".join(pieces))
    print("\n".join(report))


if __name__ == "__main__":
    main()
