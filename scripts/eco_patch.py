#!/usr/bin/env python3
"""Functional patch of a routed layout from two synthesized netlists.

The ends of the patch are the register and macro inputs, within the changed modules'
instances, whose fan-in cone computes another function in the new netlist than in the one
that the layout was built from. Synthesis restructures unchanged logic too, so a cone that
differs in structure is simulated on both sides from the same random register and port
values, and only a cone that gives another value somewhere is patched. The equivalence
checks of the patched layout against the new netlist and the RTL prove the rest.

The new cone of each end is copied as new cells and nets, joined to the layout's nets at
the registers, macros and ports that bound it, and the end is moved onto it. The old cone
is left for the layout session to sweep.
"""

import argparse
import gzip
import random
import subprocess
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")
CLOCK_PINS = {"CLK"}


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


raw_functions = {}


def smt_expression(expression, operand):
    """A Liberty function as an SMT-LIB term, with operand() naming each pin's term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise SystemExit(f"unbalanced function {expression}")
        elif token == "!":
            term = f"(not {primary()})"
        elif token == "0":
            term = "false"
        elif token == "1":
            term = "true"
        else:
            term = operand(token)
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if position != len(tokens):
        raise SystemExit(f"unparsed function {expression}")
    return term


def read_functions(liberty_paths):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    raw_functions.setdefault(cell, {})[pin] = expression
                    expression = re.sub(r"!\s*", " ~", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports with their direction, and instances as name: (cell, {pin: net})."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in re.split(r";", text):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("module", "endmodule", "wire", "assign"):
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            if keyword == "module" and "endmodule" in statement:
                statement = statement.split("endmodule", 1)[0]
            continue
        if keyword.startswith("endmodule"):
            continue
        if keyword in ("input", "output", "inout"):
            declaration = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
            names = (match.group(3) if match else declaration).replace(",", " ").split()
            for name in names:
                name = unescape(name)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = pin_match.group(2).strip()
            if net:
                pins[pin_match.group(1)] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    return ports, instances


def register_key(name):
    """A register's name without the synthesis suffix of its kind ($_DFF_P_, $_DFFE_PP_)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f"{path}: no LEF view of {cell}")
            for pin, net in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.keys = {}
        for name, (cell, _) in self.instances.items():
            if SEQUENTIAL.match(cell):
                key = register_key(name)
                if key in self.keys:
                    raise SystemExit(f"{path}: two registers named {key}")
                self.keys[key] = name
        self.memo = {}

    def is_leaf(self, name):
        return SEQUENTIAL.match(self.instances[name][0]) is not None

    def inputs(self, name):
        cell, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[cell][pin] != "OUTPUT")

    def signature(self, net):
        """A canonical form of the logic that drives net, down to registers, macros and ports."""
        if net is None:
            return ("open",)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = ("undriven", current)
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = ("port", pin)
                stack.pop()
                continue
            if self.is_leaf(name):
                self.memo[current] = ("register", register_key(name), pin)
                stack.pop()
                continue
            waiting = [input_net for _, input_net in self.inputs(name) if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.instances[name][0]
            self.memo[current] = hash((cell, pin, tuple((input_pin, self.memo[input_net]) for input_pin, input_net in self.inputs(name))))
            stack.pop()
        return self.memo[net]

    def evaluate(self, net, leaf_values, functions, values, mask):
        """Value of net as a bit vector, from the values of the leaves it depends on."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit(f"{self.path}: net {current} has no driver")
            name, pin = driver
            if name == "port" or self.is_leaf(name):
                key = pin if name == "port" else f"{register_key(name)}/{pin}"
                values[current] = leaf_values(key)
                stack.pop()
                continue
            waiting = [input_net for _, input_net in self.inputs(name) if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.instances[name][0]
            function = functions.get(cell, {}).get(pin)
            if function is None:
                raise SystemExit(f"{self.path}: no Liberty function for {cell}/{pin}")
            scope = {input_pin: values[input_net] for input_pin, input_net in self.inputs(name)}
            scope["MASK"] = mask
            values[current] = eval(function, {}, scope) & mask
            stack.pop()
        return values[net]

    def smt_cone(self, net, side, defined, lines, leaves):
        """SMT-LIB definitions of the cone that drives net, each net named side_index."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "port" or self.is_leaf(name):
                key = pin if name == "port" else f"{register_key(name)}/{pin}"
                if key not in leaves:
                    leaves[key] = f"leaf_{len(leaves)}"
                    lines.append(f"(declare-const {leaves[key]} Bool)")
                defined[current] = leaves[key]
                stack.pop()
                continue
            waiting = [input_net for _, input_net in self.inputs(name) if input_net not in defined]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.instances[name][0]
            inputs = dict(self.inputs(name))
            term = smt_expression(raw_functions[cell][pin], lambda input_pin: defined[inputs[input_pin]])
            symbol = f"{side}_{len(defined)}"
            lines.append(f"(define-fun {symbol} () Bool {term})")
            defined[current] = symbol
            stack.pop()
        return defined[net]

    def ends(self):
        """Register and macro inputs (clock pins aside) and output ports, with the net at each."""
        ends = {}
        for name, (cell, pins) in self.instances.items():
            if not SEQUENTIAL.match(cell):
                continue
            for pin, direction in self.directions[cell].items():
                if direction == "OUTPUT" or pin in CLOCK_PINS or pin in ("VDD", "VSS"):
                    continue
                ends[(register_key(name), pin)] = pins.get(pin)
        for name, direction in self.ports.items():
            if direction == "output":
                ends[("port", name)] = name
        return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries with the cells' functions")
    parser.add_argument("--rtl-patch", required=True, help="the RTL change, whose files name the changed modules")
    parser.add_argument("--top-rtl", required=True, help="the top level's RTL, where those modules are instanced")
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True, help="edit list for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.rtl_patch) as patch:
        modules = sorted(set(re.findall(r"^\+\+\+ b/\S*?(\w+)\.sv", patch.read(), flags=re.M)))
    with open(args.top_rtl) as top:
        top_text = top.read()
    args.scope = []
    for module in modules:
        instances = re.findall(rf"^\s*{module}\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", top_text, flags=re.M)
        if not instances:
            raise SystemExit(f"the changed module {module} has no instance in {args.top_rtl}")
        args.scope.extend(instances)

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)

    old_ends = old.ends()
    new_ends = new.ends()
    if set(old_ends) != set(new_ends):
        only_old = sorted(set(old_ends) - set(new_ends))[:10]
        only_new = sorted(set(new_ends) - set(old_ends))[:10]
        raise SystemExit(f"the netlists differ in registers or ports: only old {only_old}, only new {only_new}")
    outside = [end for end in new_ends if not end[0].startswith(tuple(f"{scope}." for scope in args.scope))]
    restructured = sorted(end for end in new_ends if old.signature(old_ends[end]) != new.signature(new_ends[end]))
    candidates = [end for end in restructured if end not in outside]

    # random leaf values, each group of words with its own density of ones so that
    # all-ones counts and decoded addresses come up too
    functions = read_functions(args.liberty)
    generator = random.Random(args.seed)
    width = 4096
    mask = (1 << width) - 1
    differing = set()
    for round_index in range(max(1, args.vectors // width)):
        density = ("half", "half", "sparse", "dense", "quarter", "three_quarters")[round_index % 6]
        leaves = {}

        def leaf_values(key):
            if key not in leaves:
                words = [generator.getrandbits(width) for _ in range(4)]
                if density == "half":
                    bits = words[0]
                elif density == "sparse":
                    bits = words[0] & words[1] & words[2] & words[3]
                elif density == "dense":
                    bits = words[0] | words[1] | words[2] | words[3]
                elif density == "quarter":
                    bits = words[0] & words[1]
                else:
                    bits = words[0] | words[1]
                leaves[key] = bits
            return leaves[key]

        old_values = {}
        new_values = {}
        for end in candidates:
            if end in differing or old_ends[end] is None:
                continue
            if old.evaluate(old_ends[end], leaf_values, functions, old_values, mask) != \
                    new.evaluate(new_ends[end], leaf_values, functions, new_values, mask):
                differing.add(end)
    # a cone that gave the same values everywhere is proved equal, or shown to differ, by a solver
    lines = ["(set-option :produce-models false)"]
    leaves = {}
    old_defined = {}
    new_defined = {}
    proved = [end for end in candidates if end not in differing]
    for end in proved:
        if old_ends[end] is None or new_ends[end] is None:
            raise SystemExit(f"{end} is open in one of the netlists")
        old_term = old.smt_cone(old_ends[end], "old", old_defined, lines, leaves)
        new_term = new.smt_cone(new_ends[end], "new", new_defined, lines, leaves)
        lines.append("(push 1)")
        lines.append(f"(assert (distinct {old_term} {new_term}))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with open(args.edits + ".smt2", "w") as out:
        out.write("\n".join(lines) + "\n")
    answers = subprocess.run([args.solver, args.edits + ".smt2"], capture_output=True, text=True)
    verdicts = answers.stdout.split()
    if answers.returncode != 0 or len(verdicts) != len(proved) or set(verdicts) - {"sat", "unsat"}:
        raise SystemExit(f"the solver gave no answer for every cone: {answers.stdout[-400:]} {answers.stderr[-400:]}")
    for end, verdict in zip(proved, verdicts):
        if verdict == "sat":
            differing.add(end)
    changed = sorted(differing)
    if not changed:
        raise SystemExit("no register or macro input of the changed modules computes another function")

    edits = []
    report = []
    new_cell_of = {}
    new_net_of = {}
    counter = {"cell": 0, "net": 0}

    def layout_register(key):
        name = layout.keys.get(key)
        if name is None:
            raise SystemExit(f"register or macro {key} is not in the layout")
        return name

    def layout_leaf_net(net):
        """The layout net that carries what the new netlist's leaf net carries."""
        driver = new.driver[net]
        name, pin = driver
        if name == "port":
            port = pin
            loads = layout.loads.get(port, [])
            if len(loads) == 1 and loads[0][0] != "port":
                buffer, _ = loads[0]
                cell, pins = layout.instances[buffer]
                if cell.startswith("BUF"):
                    return pins["Y"]
            raise SystemExit(f"input {port} has no single input buffer in the layout")
        layout_name = layout_register(register_key(name))
        net_name = layout.instances[layout_name][1].get(pin)
        if net_name is None:
            raise SystemExit(f"{layout_name}/{pin} drives no net in the layout")
        return net_name

    def copy_net(net):
        """Layout net for a net of the new netlist, copying its driving cells on first use."""
        if net in new_net_of:
            return new_net_of[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        if driver[0] == "port" or new.is_leaf(driver[0]):
            new_net_of[net] = layout_leaf_net(net)
            return new_net_of[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_net_of:
                stack.pop()
                continue
            name, pin = new.driver[current]
            if name == "port" or new.is_leaf(name):
                new_net_of[current] = layout_leaf_net(current)
                stack.pop()
                continue
            waiting = [input_net for _, input_net in new.inputs(name) if input_net not in new_net_of]
            if waiting:
                stack.extend(waiting)
                continue
            if name not in new_cell_of:
                counter["cell"] += 1
                cell_name = f"{args.prefix}cell_{counter['cell']}"
                new_cell_of[name] = cell_name
                edits.append(("instance", cell_name, new.instances[name][0]))
                for input_pin, input_net in new.inputs(name):
                    edits.append(("connect", cell_name, input_pin, new_net_of[input_net]))
            cell_name = new_cell_of[name]
            counter["net"] += 1
            net_name = f"{args.prefix}net_{counter['net']}"
            edits.append(("net", net_name))
            edits.append(("connect", cell_name, pin, net_name))
            new_net_of[current] = net_name
            stack.pop()
        return new_net_of[net]

    for end in changed:
        key, pin = end
        if key == "port":
            raise SystemExit(f"output {pin} changed; output ports are not patched by this script")
        net = copy_net(new_ends[end])
        layout_name = layout_register(key)
        edits.append(("move", layout_name, pin, net))
        report.append(f"end {layout_name}/{pin}")

    with open(args.edits, "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    with open(args.report, "w") as out:
        out.write(f"changed modules {' '.join(modules)}, instances {' '.join(args.scope)}\n")
        out.write(f"ends restructured by synthesis {len(restructured)}, of them in the changed modules {len(candidates)}\n")
        out.write(f"ends outside the changed modules {len(outside)}, left as they are\n")
        out.write(f"ends shown to differ by simulation {len(candidates) - len(proved)}\n")
        out.write(f"ends proved equal by the solver {len(candidates) - len(changed)}, shown to differ {len(changed) - len(candidates) + len(proved)}\n")
        out.write(f"ends changed {len(changed)}\n")
        out.write(f"cells copied {counter['cell']}\n")
        out.write(f"nets made {counter['net']}\n")
        registers = sorted({layout_register(key) for key, _ in changed})
        out.write(f"registers {len(registers)}\n")
        for line in report:
            out.write(line + "\n")
    print(f"ends changed {len(changed)}, registers {len(registers)}, cells copied {counter['cell']}")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
