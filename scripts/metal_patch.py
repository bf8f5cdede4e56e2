#!/usr/bin/env python3
import argparse
import json
import math
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

import eco_patch as common

GATE_CELLS = {"AND": "PATCH_GATE_AND", "OR": "PATCH_GATE_OR"}


def expand_buses(source, target):
    """Writes a copy of a netlist with each concatenated bus pin split into its bits."""
    with open(source) as netlist:
        text = netlist.read()

    def expand(match):
        items = [item.strip() for item in match.group(2).split(",")]
        width = len(items)
        return " ".join(f".{match.group(1)}__bit{width - 1 - index}__({item})" for index, item in enumerate(items))

    with open(target, "w") as out:
        out.write(re.sub(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", expand, text))


class Netlist(common.Netlist):
    def __init__(self, path, directions, work):
        expanded = f"{work}/{path.replace('/', '_')}"
        expand_buses(path, expanded)
        original = common.read_netlist

        def read(netlist_path):
            ports, instances = original(netlist_path)
            for _, pins in instances.values():
                for pin in list(pins):
                    match = re.match(r"(\w+)__bit(\d+)__$", pin)
                    if match:
                        pins[f"{match.group(1)}[{match.group(2)}]"] = pins.pop(pin)
            return ports, instances

        common.read_netlist = read
        try:
            super().__init__(expanded, directions)
        finally:
            common.read_netlist = original
        self.path = path

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.directions[cell][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[cell][pin] == "OUTPUT"]

    def fanout_ends(self, nets):
        """Register and macro inputs and output ports that the nets reach through logic."""
        seen = set(nets)
        stack = list(nets)
        ends = set()
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    ends.add(("port", pin))
                elif self.is_leaf(name):
                    ends.add((common.register_key(name), pin))
                else:
                    for output in self.outputs(name):
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return ends


class Vectors:
    """Random leaf values in six stripes, each with its own density of ones, so that decoded
    addresses and equal indexes come up too."""

    def __init__(self, seed, width, forced=None):
        self.generator = random.Random(seed)
        self.width = width
        self.stripe = width // 6
        self.mask = (1 << width) - 1
        self.forced = forced or {}
        self.values = {}

    def next_round(self):
        self.values = {}

    def __call__(self, key):
        if key in self.forced:
            return self.forced[key] & self.mask
        if key not in self.values:
            bits = 0
            for density in range(6):
                words = [self.generator.getrandbits(self.stripe) for _ in range(4)]
                stripe = (words[0], words[0] & words[1] & words[2] & words[3], words[0] | words[1] | words[2] | words[3],
                          words[0] & words[1], words[0] | words[1], words[0] & words[1] & words[2])[density]
                bits |= stripe << (density * self.stripe)
            self.values[key] = bits
        return self.values[key]


def compared_ends(layout, new, ignored):
    layout_ends = layout.ends()
    new_ends = new.ends()
    ends = {}
    for end, net in new_ends.items():
        if end[0] == "port" and any(re.fullmatch(pattern, end[1]) for pattern in ignored):
            continue
        ends[end] = (layout_ends.get(end), net)
    return ends


def differing_ends(layout, new, ends, functions, rounds, width, seed, skip=()):
    vectors = Vectors(seed, width)
    differing = set()
    for _ in range(rounds):
        vectors.next_round()
        layout_values = {}
        new_values = {}
        for end, (layout_net, new_net) in ends.items():
            if end in differing or end in skip:
                continue
            if layout_net is None or new_net is None:
                differing.add(end)
                continue
            if layout.evaluate(layout_net, vectors, functions, layout_values, vectors.mask) != \
                    new.evaluate(new_net, vectors, functions, new_values, vectors.mask):
                differing.add(end)
    return differing


def all_values(netlist, ends, functions, vectors):
    values = {}
    for net in ends:
        if net is not None:
            netlist.evaluate(net, vectors, functions, values, vectors.mask)
    return values


def read_components(def_path):
    """Cell name: (master, x, y) from a DEF, in microns."""
    components = {}
    units = 1000.0
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return components


def verilog_expression(function, operand):
    """A Liberty function as a Verilog expression, with operand() giving each pin's term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", function)
    if "'" in tokens:
        raise SystemExit(f"postfix complement in {function} is not handled")
    words = []
    previous = None
    for token in tokens:
        starts = token == "(" or token == "!" or re.match(r"\w", token)
        if starts and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            words.append("&")
        if token in ("0", "1"):
            words.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]", token):
            words.append(f"({operand(token)})")
        else:
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return "(" + " ".join(words) + ")"


def derive(args):
    directions = common.read_directions(args.lef)
    functions = common.read_functions(args.liberty)
    layout = Netlist(args.layout, directions, args.work)
    new = Netlist(args.new, directions, args.work)
    common.CLOCK_PINS.update(args.clock_pins)
    report = []

    # the register that the change adds
    added = sorted(set(new.keys) - set(layout.keys))
    if len(added) != 1:
        raise SystemExit(f"the new netlist must add exactly one register, it adds {added}")
    register = new.keys[added[0]]
    register_cell, register_pins = new.instances[register]
    if set(register_pins) - {"D", "CLK", "QN"}:
        raise SystemExit(f"{register} ({register_cell}) is not a plain flop with D, CLK and QN")
    state = register_pins["QN"]
    state_key = f"{added[0]}/QN"
    report.append(f"register added {added[0]} ({register_cell})")

    ends = compared_ends(layout, new, args.ignore_ports)
    reached = new.fanout_ends([state])
    differing = differing_ends(layout, new, ends, functions, args.rounds, args.width, args.seed)
    outside = sorted(end for end in differing if end not in reached)
    if outside:
        raise SystemExit(f"ends differ that the new register does not reach: {outside[:8]}")
    report.append(f"ends reached by the new register {len(reached)}, differing by simulation {len(differing)}")

    # the new register's state enters the layout's model as a leaf of its own
    directions["PATCH_GATE_AND"] = {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}
    directions["PATCH_GATE_OR"] = {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}
    directions["PATCH_STATE"] = {"QN": "OUTPUT"}
    functions["PATCH_GATE_AND"] = {"Y": "(A & B)"}
    functions["PATCH_GATE_OR"] = {"Y": "(A | (~B & MASK))"}
    common.raw_functions["PATCH_GATE_AND"] = {"Y": "(A*B)"}
    common.raw_functions["PATCH_GATE_OR"] = {"Y": "(A+!B)"}
    state_source = f"{added[0]}$_PATCH_"
    layout.instances[state_source] = ("PATCH_STATE", {"QN": "metal_state"})
    layout.rebuild()
    layout.keys[added[0]] = state_source
    original_leaf = layout.is_leaf
    layout.is_leaf = lambda name: name == state_source or original_leaf(name)

    def output_values(netlist, net, base, level):
        forced = Vectors(args.seed, args.width, {state_key: level})
        forced.values = dict(base.values)
        return netlist.evaluate(net, forced, functions, {}, base.mask)

    # first the signals that the new register gates (a load of its output that is constant
    # for one value and follows another signal for the other), then the signals that the new
    # netlist combines with those; each layout net that carries one of them, in either
    # polarity, gets a gated copy for its loads that reach only ends still to be changed
    family = {}
    moves = defaultdict(list)
    gated = {}
    remaining = set(differing)
    gate_outputs = []
    for level in (1,):
        vectors = Vectors(args.seed + level, args.width)
        layout_values = all_values(layout, [net for net, _ in ends.values()], functions, vectors)
        by_value = defaultdict(list)
        for net, value in layout_values.items():
            by_value[value].append(net)
        signals = []
        if level == 1:
            # an inverter or buffer of the state passes the search on to its own loads
            frontier = [state]
            seen = {state}
            while frontier:
                for name, pin in new.loads[frontier.pop()]:
                    if name == "port" or new.is_leaf(name):
                        continue
                    output = new.outputs(name)[0]
                    held = output_values(new, output, vectors, 0)
                    free = output_values(new, output, vectors, vectors.mask)
                    if held in (0, vectors.mask) and free not in (0, vectors.mask):
                        signals.append((name, "AND" if held == 0 else "OR", free))
                        gate_outputs.append(output)
                    elif {held, free} == {0, vectors.mask} and output not in seen:
                        seen.add(output)
                        frontier.append(output)
            if not signals:
                raise SystemExit("no load of the new register gates a signal")
        else:
            for output in gate_outputs:
                for name, pin in new.loads[output]:
                    if name == "port" or new.is_leaf(name):
                        continue
                    for _, net in new.inputs(name):
                        if net == output:
                            continue
                        free = output_values(new, net, vectors, vectors.mask)
                        if free not in (0, vectors.mask):
                            signals.append((name, "AND", free))
        level_family = {}
        for name, kind, free in signals:
            opposite = "OR" if kind == "AND" else "AND"
            for net in by_value.get(free, []):
                level_family.setdefault(net, kind)
            for net in by_value.get(free ^ vectors.mask, []):
                level_family.setdefault(net, opposite)
        level_moves = defaultdict(list)
        for net in sorted(level_family):
            if net in gated or net in gated.values():
                continue
            for name, pin in layout.loads[net]:
                if name == "port":
                    continue
                if layout.is_leaf(name):
                    targets = {(common.register_key(name), pin)}
                else:
                    outputs = layout.outputs(name)
                    if outputs and all(output in level_family for output in outputs):
                        continue
                    targets = layout.fanout_ends(outputs)
                if targets and targets <= (reached if level == 1 else remaining):
                    level_moves[net].append((name, pin))
        for net in sorted(level_moves):
            index = len(gated)
            gate_net = f"metal_gated_{index}"
            layout.instances[f"metal_gate_{index}"] = (GATE_CELLS[level_family[net]], {"A": net, "B": "metal_state", "Y": gate_net})
            for name, pin in level_moves[net]:
                layout.instances[name][1][pin] = gate_net
            gated[net] = gate_net
            family[net] = (level_family[net], level)
            moves[net] = level_moves[net]
        layout.rebuild()
        ends = compared_ends(layout, new, args.ignore_ports)
        remaining = differing_ends(layout, new, ends, functions, args.rounds, args.width, args.seed + 10 + level)
        report.append(f"level {level}: {len(signals)} signals, {len(level_family)} layout nets carry them, "
                      f"{sum(len(loads) for loads in level_moves.values())} loads moved onto gated copies of {len(level_moves)} nets, "
                      f"ends still differing {len(remaining)}")

    # ends that the gates leave different are built from the new netlist's cone, cut where a
    # layout net carries the same signal
    # further cuts: a layout net in the cones of the ends still differing whose gated copy, given
    # to all its loads, makes ends equal and changes no other end
    def fanout_nets(net):
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, _ in layout.loads.get(current, []):
                if name == "port" or layout.is_leaf(name):
                    continue
                for output in layout.outputs(name):
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        return seen

    def fanin_nets(net, depth):
        seen = {net}
        level = [net]
        for _ in range(depth):
            following = []
            for current in level:
                driver = layout.driver.get(current)
                if driver is None or driver[0] == "port" or layout.is_leaf(driver[0]):
                    continue
                for _, input_net in layout.inputs(driver[0]):
                    if input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
            level = following
        return seen

    # a moved load whose ends all still differ is moved back: its end needs another cut
    reverted = 0
    for net in sorted(moves):
        gate_net = gated[net]
        for name, pin in list(moves[net]):
            if layout.is_leaf(name):
                targets = {(common.register_key(name), pin)}
            else:
                targets = layout.fanout_ends(layout.outputs(name))
            if targets and targets <= remaining:
                layout.instances[name][1][pin] = net
                moves[net].remove((name, pin))
                reverted += 1
    if reverted:
        for net in [net for net in moves if not moves[net]]:
            index = gated[net].rsplit("_", 1)[1]
            del layout.instances[f"metal_gate_{index}"]
            del gated[net], moves[net], family[net]
        layout.rebuild()
        ends = compared_ends(layout, new, args.ignore_ports)
        before = len(remaining)
        remaining = differing_ends(layout, new, ends, functions, args.rounds, args.width, args.seed + 25)
        report.append(f"loads moved back {reverted}: ends still differing {before} -> {len(remaining)}")

    while remaining:
        vectors = Vectors(args.seed + 30 + len(gated), args.width)
        base = all_values(layout, [net for net, _ in ends.values()], functions, vectors)
        new_values = {}
        wanted = {end: new.evaluate(ends[end][1], vectors, functions, new_values, vectors.mask) for end in ends if ends[end][0] is not None}
        state_value = vectors(state_key)
        candidates = set()
        for end in remaining:
            if ends[end][0] is not None:
                candidates |= fanin_nets(ends[end][0], args.cut_depth)
        best = None
        for net in sorted(candidates):
            if net in gated or net in gated.values() or net == "metal_state" or net not in base:
                continue
            fanout = fanout_nets(net)
            if len(fanout) > args.cut_fanout:
                continue
            affected = [end for end in layout.fanout_ends([net]) if end in ends and ends[end][0] is not None]
            for kind in ("AND", "OR"):
                values = {key: value for key, value in base.items() if key not in fanout}
                values[net] = base[net] & state_value if kind == "AND" else base[net] | (state_value ^ vectors.mask)
                fixed = 0
                broken = False
                for end in affected:
                    value = layout.evaluate(ends[end][0], vectors, functions, values, vectors.mask)
                    if value != wanted[end]:
                        if end not in remaining:
                            broken = True
                            break
                    elif end in remaining:
                        fixed += 1
                if not broken and fixed and (best is None or fixed > best[0] or (fixed == best[0] and len(layout.loads[net]) < best[3])):
                    best = (fixed, net, kind, len(layout.loads[net]))
        if best is None:
            break
        _, net, kind, _ = best
        index = len(gated)
        gate_net = f"metal_gated_{index}"
        moved = [load for load in layout.loads[net]]
        layout.instances[f"metal_gate_{index}"] = (GATE_CELLS[kind], {"A": net, "B": "metal_state", "Y": gate_net})
        for name, pin in moved:
            if name != "port":
                layout.instances[name][1][pin] = gate_net
        gated[net] = gate_net
        family[net] = (kind, 2)
        moves[net] = [load for load in moved if load[0] != "port"]
        layout.rebuild()
        ends = compared_ends(layout, new, args.ignore_ports)
        before = len(remaining)
        remaining = differing_ends(layout, new, ends, functions, args.rounds, args.width, args.seed + 40 + index)
        report.append(f"cut {net} ({kind} with the state, {len(moves[net])} loads): ends still differing {before} -> {len(remaining)}")
        if len(remaining) >= before:
            raise SystemExit(f"the cut at {net} made no end equal")

    report.append(f"ends still differing once gated {len(remaining)}: " + " ".join(f"{key}/{pin}" for key, pin in sorted(remaining)))
    vectors = Vectors(args.seed + 20, args.width)
    layout_values = all_values(layout, [net for net, _ in ends.values()], functions, vectors)
    by_value = {}
    all_by_value = defaultdict(list)
    for net, value in sorted(layout_values.items(), key=lambda item: (item[0].startswith("net"), item[0])):
        by_value.setdefault(value, net)
        if not net.startswith("metal_"):
            all_by_value[value].append(net)
    alternatives = {}
    new_values = {}
    cone_cells = []
    inputs = {}
    outputs = {}

    # a signal that simulation finds on a layout net is taken only once the solver proves it
    def proved_equal(net, layout_net, inverted):
        lines = ["(set-option :produce-models false)"]
        leaves = {}
        new_term = new.smt_cone(net, "new", {}, lines, leaves)
        layout_term = layout.smt_cone(layout_net, "layout", {}, lines, leaves)
        if inverted:
            layout_term = f"(not {layout_term})"
        lines += [f"(assert (distinct {new_term} {layout_term}))", "(check-sat)"]
        answer = subprocess.run([args.solver, "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
        verdict = answer.stdout.strip()
        if verdict not in ("sat", "unsat"):
            raise SystemExit(f"the solver gave no answer for {net}: {answer.stdout[-200:]} {answer.stderr[-200:]}")
        return verdict == "unsat"

    def layout_net_of(net):
        value = new.evaluate(net, vectors, functions, new_values, vectors.mask)
        if value in (0, vectors.mask):
            return None
        name, pin = new.driver[net]
        if name != "port" and new.is_leaf(name) and common.register_key(name) == added[0]:
            return ("metal_state", False)
        for candidate, inverted in ((value, False), (value ^ vectors.mask, True)):
            if candidate in by_value and proved_equal(net, by_value[candidate], inverted):
                # other layout nets with the same signal, from which the layout may tap it
                others = [other for other in all_by_value[candidate] if other != by_value[candidate]]
                alternatives[by_value[candidate]] = [other for other in others[:args.alternatives]
                                                     if proved_equal(net, other, inverted)]
                return (by_value[candidate], inverted)
            if candidate in by_value:
                rejected.append(net)
        return None

    rejected = []

    expressions = {}

    def build(net):
        if net in expressions:
            return expressions[net]
        found = layout_net_of(net)
        if found is not None:
            layout_net, inverted = found
            port = inputs.setdefault(layout_net, f"in_{len(inputs)}")
            expressions[net] = f"~{port}" if inverted else port
            return expressions[net]
        name, pin = new.driver[net]
        value = new_values[net]
        if name == "port" or new.is_leaf(name):
            if value in (0, vectors.mask):
                expressions[net] = "1'b1" if value else "1'b0"
                return expressions[net]
            raise SystemExit(f"{name}/{pin} of the new netlist has no signal in the layout")
        cell, pins = new.instances[name]
        operands = {input_pin: build(input_net) for input_pin, input_net in new.inputs(name)}
        cone_cells.append(name)
        expressions[net] = verilog_expression(common.raw_functions[cell][pin], lambda input_pin: operands[input_pin])
        return expressions[net]

    for end in sorted(remaining):
        key, pin = end
        if key == "port":
            raise SystemExit(f"output {pin} differs; outputs are not patched")
        new_net = ends[end][1]
        outputs[end] = build(new_net)
    report.append(f"cells of the new netlist rebuilt for those ends {len(cone_cells)}, signals matched by simulation and refused by the solver {len(rejected)}")

    # the patch as a module for synthesis onto the spare cells
    for net in sorted(gated):
        inputs.setdefault(net, f"in_{len(inputs)}")
    state_port = inputs.pop("metal_state", None)
    body = []
    for index, net in enumerate(sorted(gated)):
        operator = "&" if family[net][0] == "AND" else "| ~"
        body.append(f"  assign gated_{index} = {inputs[net]} {operator}state;")
    for index, end in enumerate(sorted(outputs)):
        expression = re.sub(rf"\b{state_port}\b", "state", outputs[end]) if state_port else outputs[end]
        body.append(f"  assign end_{index} = {expression};")
    port_lines = [f"  input {port}" for port in inputs.values()] + ["  input state"]
    port_lines += [f"  output gated_{index}" for index in range(len(gated))]
    port_lines += [f"  output end_{index}" for index in range(len(outputs))]
    with open(f"{args.work}/patch.v", "w") as out:
        out.write("module metal_patch (\n" + ",\n".join(port_lines) + "\n);\n" + "\n".join(body) + "\nendmodule\n")

    patch = {
        "register": added[0],
        "register_new_name": register,
        "inputs": {port: net for net, port in inputs.items()},
        "alternatives": {port: alternatives.get(net, []) for net, port in inputs.items()},
        "gated": {f"gated_{index}": {"net": net, "kind": family[net][0], "loads": moves[net]} for index, net in enumerate(sorted(gated))},
        "ends": {f"end_{index}": list(end) for index, end in enumerate(sorted(outputs))},
        "reached": sorted(list(end) for end in reached),
    }
    with open(f"{args.work}/patch.json", "w") as out:
        json.dump(patch, out, indent=1)
    keep = set(args.spare_types)
    suffixes = {cell.rsplit("_", 1)[1] for cell in keep}
    names = sorted(cell for cell in functions if cell.rsplit("_", 1)[-1] in suffixes and cell not in keep)
    with open(f"{args.work}/dont_use.txt", "w") as out:
        out.write("\n".join(names) + "\n")
    with open(f"{args.work}/derive.txt", "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("derive", help="the patch as logic, from the start layout's netlist and the new netlist")
    step.add_argument("--layout", required=True)
    step.add_argument("--new", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--spare-types", nargs="+", required=True)
    step.add_argument("--clock-pins", nargs="+", default=["CLK", "rclk", "wclk"])
    step.add_argument("--ignore-ports", nargs="*", default=[r"scan_out\[\d+\]"])
    step.add_argument("--rounds", type=int, default=4)
    step.add_argument("--width", type=int, default=3072)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--solver", default="z3")
    step.add_argument("--alternatives", type=int, default=8, help="other layout nets with a rebuilt cone's input, at most")
    step.add_argument("--cut-depth", type=int, default=8, help="logic levels above an end where a cut is looked for")
    step.add_argument("--cut-fanout", type=int, default=400, help="nets in the fanout of a cut, at most")
    step.add_argument("--work", required=True)
    args = parser.parse_args()
    derive(args)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
