#!/usr/bin/env python3
import argparse
import json
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict

import eco_patch as common
from metal_patch import Netlist, compared_ends, differing_ends, read_components


def read_mapped(path):
    """Cells of the synthesized patch: name: (cell, {pin: net}), and its assigns."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    if re.search(r"^\s*assign\s", text, flags=re.M):
        raise SystemExit(f"{path}: the synthesized patch joins nets by assign")
    cells = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S | re.M):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        cells[match.group(2).lstrip("\\").strip()] = (match.group(1), pins)
    return cells


def clock_leaves(layout, gate_key):
    """Nets of the tree below a clock gate that reach register clock pins."""
    gate = layout.keys.get(gate_key)
    if gate is None:
        raise SystemExit(f"no clock gate {gate_key} in the layout")
    stack = [layout.instances[gate][1]["GCLK"]]
    leaves = []
    seen = set(stack)
    while stack:
        net = stack.pop()
        sinks = [(name, pin) for name, pin in layout.loads.get(net, []) if name != "port" and layout.is_leaf(name) and pin == "CLK"]
        if sinks:
            leaves.append((net, sinks))
        for name, pin in layout.loads.get(net, []):
            if name == "port" or layout.is_leaf(name):
                continue
            for output in layout.outputs(name):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
    return leaves


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as report:
        for line in report:
            words = line.split()
            if words:
                chains[words[0]].append(words)
    return chains


def assign(args):
    directions = common.read_directions(args.lef)
    layout = Netlist(args.layout, directions, args.work)
    components = read_components(args.def_file)
    with open(f"{args.work}/patch.json") as source:
        patch = json.load(source)
    cells = read_mapped(f"{args.work}/patch_mapped.v")

    def place(name):
        if name not in components:
            raise SystemExit(f"{name} has no place in the layout")
        return components[name][1:]

    # free spares of each type, and the spare flop nearest the registers the patch reads
    spares = defaultdict(list)
    for name, (master, x, y) in components.items():
        if name.startswith(args.spare_prefix) and master != args.tie_cell:
            spares[master].append((name, x, y))
    flops = spares.pop(args.spare_flop)
    anchor = place(layout.keys[args.flop_anchor])
    flop_name, flop_x, flop_y = min(flops, key=lambda spare: math.dist(spare[1:], anchor))

    # its clock: the leaf of the clock gate with a sink nearest the flop; its chain: after
    # the nearest register on that leaf that has a successor
    leaves = clock_leaves(layout, args.clock_gate)
    if not leaves:
        raise SystemExit(f"{args.clock_gate} drives no register")
    leaf_net, leaf_sinks = min(leaves, key=lambda leaf: min(math.dist(place(name), (flop_x, flop_y)) for name, _ in leaf[1]))
    chains = read_chains(args.chains)
    position = {}
    for chain, members in chains.items():
        for index, words in enumerate(members):
            position[words[2].replace("\\", "")] = (chain, index)
    candidates = []
    for name, _ in leaf_sinks:
        if name in position:
            chain, index = position[name]
            if index + 1 < len(chains[chain]) and chains[chain][index + 1][1] == "flop":
                candidates.append(name)
    if not candidates:
        raise SystemExit(f"no register on leaf {leaf_net} has a successor on its chain")
    previous = min(candidates, key=lambda name: math.dist(place(name), (flop_x, flop_y)))
    chain, index = position[previous]
    following = chains[chain][index + 1][2].replace("\\", "")
    shift_in = layout.instances[following][1]["SI"]
    scan_enable = layout.instances[previous][1]["SE"]

    edits = []
    nets = {}

    def net_of(port):
        if port == "state":
            return "metal_train_hold_n"
        if port in patch["inputs"]:
            return patch["inputs"][port]
        if port in patch["gated"] or port in patch["ends"]:
            return f"metal_{port}"
        return f"metal_{re.sub(r'[^A-Za-z0-9]', '_', port).strip('_')}"

    # patch cells onto the nearest free spare of their type, anchored at the layout pins that
    # their nets reach
    anchors = defaultdict(list)
    for port, gated in patch["gated"].items():
        for name, _ in gated["loads"]:
            anchors[net_of(port)].append(place(name))
    for port, (key, _) in patch["ends"].items():
        anchors[net_of(port)].append(place(layout.keys[key]) if key in layout.keys else (flop_x, flop_y))
    anchors["metal_train_hold_n"].append((flop_x, flop_y))
    for port, net in patch["inputs"].items():
        pins = [place(name) for name, _ in layout.loads.get(net, []) if name != "port" and name in components]
        driver = layout.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in components:
            pins.append(place(driver[0]))
        if pins:
            anchors[net].append((sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins)))
    where = {}
    for _ in range(8):
        for name, (cell, pins) in cells.items():
            points = []
            for pin, port in pins.items():
                net = net_of(port)
                output = directions[cell][pin] == "OUTPUT"
                points += anchors.get(net, []) * (3 if output else 1)
                points += [where[other] for other, (_, other_pins) in cells.items()
                           if other != name and other in where and net in [net_of(p) for p in other_pins.values()]]
            if points:
                where[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    # cells joined by a net of their own go into one spare module where one has room for
    # them all, so that a gate and its inverter sit side by side; the rest take the nearest
    group = {name: name for name in cells}

    def root(name):
        while group[name] != name:
            name = group[name]
        return name

    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, port in pins.items():
            if directions[cell][pin] == "OUTPUT":
                drivers[port] = name
    for name, (cell, pins) in cells.items():
        for pin, port in pins.items():
            if directions[cell][pin] != "OUTPUT" and port in drivers:
                group[root(name)] = root(drivers[port])
    clusters = defaultdict(list)
    for name in sorted(cells):
        clusters[root(name)].append(name)
    modules = defaultdict(list)
    for master, free in spares.items():
        for spare in free:
            modules[re.match(r"(.*?_\d+_\d+)_", spare[0]).group(1)].append((master,) + spare)

    taken = {}
    order = []
    for members in sorted(clusters.values(), key=lambda members: (-len(members), members)):
        need = Counter(cells[name][0] for name in members)
        best = None
        for module, free in modules.items():
            have = Counter(master for master, *_ in free)
            if any(have[master] < count for master, count in need.items()):
                continue
            x = sum(item[2] for item in free) / len(free)
            y = sum(item[3] for item in free) / len(free)
            cost = sum(math.dist((x, y), where.get(name, (flop_x, flop_y))) for name in members)
            if best is None or cost < best[0]:
                best = (cost, module)
        for name in members:
            cell = cells[name][0]
            target = where.get(name, (flop_x, flop_y))
            pool = [item for item in modules[best[1]] if item[0] == cell] if best else \
                [item for free in modules.values() for item in free if item[0] == cell]
            if not pool:
                raise SystemExit(f"no free spare {cell} is left for {name}")
            choice = min(pool, key=lambda item: math.dist(item[2:], target))
            for free in modules.values():
                if choice in free:
                    free.remove(choice)
            taken[name] = choice[1:]
            order.append(name)

    # the flop's output reaches the new logic through a tree of spare buffers: one beside the
    # flop, and one beside each far group of loads, so that no pin of the weak flop's long
    # net breaks the slew limit
    state_loads = sorted((name, pin) for name, (cell, pins) in cells.items() for pin, port in pins.items() if port == "state")
    free_buffers = [item for master in args.tap_buffers for item in spares.get(master, [])]

    def take_buffer(point):
        if not free_buffers:
            raise SystemExit("no free spare buffer is left for the flop's tree")
        spare = min(free_buffers, key=lambda item: math.dist(item[1:], point))
        free_buffers.remove(spare)
        for free in spares.values():
            if spare in free:
                free.remove(spare)
        return spare

    root = take_buffer((flop_x, flop_y))
    count = max(1, math.ceil(len(state_loads) / args.state_fanout))
    points = [taken[name][1:] for name, _ in state_loads]
    centres = [points[round(index * (len(points) - 1) / max(1, count - 1))] for index in range(count)]
    for _ in range(20):
        groups = [[] for _ in centres]
        for load, point in zip(state_loads, points):
            groups[min(range(len(centres)), key=lambda index: math.dist(point, centres[index]))].append((load, point))
        centres = [(sum(p[0] for _, p in group) / len(group), sum(p[1] for _, p in group) / len(group)) if group else centre
                   for group, centre in zip(groups, centres)]
    state_net = {}
    tree = [(root, "metal_train_hold_n", "metal_train_hold_root")]
    for index, (group, centre) in enumerate(zip(groups, centres)):
        if not group:
            continue
        if math.dist(centre, root[1:]) <= args.state_reach:
            net = "metal_train_hold_root"
        else:
            net = f"metal_train_hold_{index}"
            tree.append((take_buffer(centre), "metal_train_hold_root", net))
        for load, _ in group:
            state_net[load] = net

    # a layout net that the rebuilt cones read gets a spare buffer beside its driver, so that
    # the net itself takes one pin and a short wire, not the route to the spares
    gating_inputs = {gated["net"] for gated in patch["gated"].values()}
    buffers = [item for master in args.tap_buffers for item in spares.get(master, [])]
    # of the layout nets that carry the signal, the tap takes the one whose driver lies
    # nearest a free spare buffer. The taps share the spares so that the farthest spare from its
    # tapped driver is as near as it can be (a bottleneck matching), since the wire to the spare
    # loads the tapped net, which the change cannot resize: taken tap by tap in the order of their
    # names, or nearest pair first, the spares beside one ECO net's INVx1 with 18 loads went to
    # other taps, and its spare 64 um away put the net over the slew limit. Within that farthest
    # distance, the sum of the squared distances is the least
    options = {}
    for port, net in sorted(patch["inputs"].items()):
        if net in gating_inputs or not any(port in pins.values() for _, pins in cells.values()):
            continue
        best = {}
        for candidate in [net] + patch["alternatives"].get(port, []):
            driver = layout.driver.get(candidate)
            if driver is None or driver[0] == "port" or driver[0] not in components:
                continue
            for spare in buffers:
                option = (math.dist(spare[1:], place(driver[0])), candidate != net, candidate)
                if spare not in best or option < best[spare]:
                    best[spare] = option
        if best:
            options[port] = sorted((option, spare) for spare, option in best.items())

    def matching(reach):
        """Each tap to a spare within reach of its driver, by augmenting paths; None if one is left."""
        owner = {}

        def place_tap(port, seen):
            for (distance, _, _), spare in options[port]:
                if distance > reach or spare in seen:
                    continue
                seen.add(spare)
                if spare not in owner or place_tap(owner[spare], seen):
                    owner[spare] = port
                    return True
            return False

        for port in sorted(options):
            if not place_tap(port, set()):
                return None
        return {port: spare for spare, port in owner.items()}

    def least_squares(options, reach):
        """Each tap to a spare within reach, with the least sum of squared distances (the Hungarian method)."""
        ports = sorted(options)
        columns = sorted({spare for choices in options.values() for _, spare in choices})
        cost = [[math.inf] * len(columns) for _ in ports]
        for row, port in enumerate(ports):
            for (distance, _, _), spare in options[port]:
                if distance <= reach:
                    cost[row][columns.index(spare)] = distance * distance
        rows, width = len(ports), len(columns)
        u, v = [0.0] * (rows + 1), [0.0] * (width + 1)
        match, way = [0] * (width + 1), [0] * (width + 1)
        for row in range(1, rows + 1):
            match[0] = row
            column = 0
            least = [math.inf] * (width + 1)
            used = [False] * (width + 1)
            while True:
                used[column] = True
                current, delta, following = match[column], math.inf, 0
                for other in range(1, width + 1):
                    if not used[other]:
                        reduced = cost[current - 1][other - 1] - u[current] - v[other]
                        if reduced < least[other]:
                            least[other], way[other] = reduced, column
                        if least[other] < delta:
                            delta, following = least[other], other
                if delta == math.inf:
                    raise SystemExit("the free spare buffers within reach can't serve every tap")
                for other in range(width + 1):
                    if used[other]:
                        u[match[other]] += delta
                        v[other] -= delta
                    else:
                        least[other] -= delta
                column = following
                if match[column] == 0:
                    break
            while column:
                previous = way[column]
                match[column] = match[previous]
                column = previous
        return {ports[match[column] - 1]: columns[column - 1] for column in range(1, width + 1) if match[column]}

    taps = {}
    tap_reach = {}
    if options:
        reaches = sorted({option[0] for choices in options.values() for option, _ in choices})
        low, high = 0, len(reaches) - 1
        if matching(reaches[high]) is None:
            raise SystemExit("the free spare buffers can't serve every tap")
        while low < high:
            middle = (low + high) // 2
            if matching(reaches[middle]) is None:
                low = middle + 1
            else:
                high = middle
        for port, spare in sorted(least_squares(options, reaches[low]).items()):
            option = next(option for option, item in options[port] if item == spare)
            buffers.remove(spare)
            for free in spares.values():
                if spare in free:
                    free.remove(spare)
            patch["inputs"][port] = option[2]
            taps[port] = spare
            tap_reach[port] = option[0]

    def net_of(port, tapped=True):
        if tapped and port in taps:
            return f"metal_tap_{port}"
        if port == "state":
            return "metal_train_hold_n"
        if port in patch["inputs"]:
            return patch["inputs"][port]
        if port in patch["gated"] or port in patch["ends"]:
            return f"metal_{port}"
        return f"metal_{re.sub(r'[^A-Za-z0-9]', '_', port).strip('_')}"

    # the edits: new nets, the spares' pins onto them, the moved loads and ends
    made = set()

    def make(net):
        if net.startswith("metal_") and net not in made:
            made.add(net)
            edits.append(("net", net))

    for name in order:
        cell, pins = cells[name]
        spare = taken[name][0]
        for pin, port in sorted(pins.items()):
            net = state_net[(name, pin)] if port == "state" else net_of(port)
            make(net)
            edits.append(("connect", spare, pin, net))
    for spare, source, net in tree:
        make(source)
        make(net)
        edits.append(("connect", spare[0], "A", source))
        edits.append(("connect", spare[0], "Y", net))
    for port, spare in sorted(taps.items()):
        make(net_of(port))
        edits.append(("connect", spare[0], "A", net_of(port, tapped=False)))
        edits.append(("connect", spare[0], "Y", net_of(port)))
    for port, gated in patch["gated"].items():
        for name, pin in gated["loads"]:
            edits.append(("connect", name, pin, net_of(port)))
    for port, (key, pin) in patch["ends"].items():
        if key == patch["register"]:
            target = flop_name
        else:
            target = layout.keys[key]
        edits.append(("connect", target, pin, net_of(port)))
    make("metal_train_hold_n")
    edits += [("connect", flop_name, "QN", "metal_train_hold_n"), ("connect", flop_name, "CLK", leaf_net),
              ("connect", flop_name, "SE", scan_enable), ("connect", flop_name, "SI", shift_in),
              ("connect", following, "SI", "metal_train_hold_n")]
    with open(args.edits, "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")

    # the chain report with the flop after its predecessor
    with open(args.chains) as report, open(args.chains_out, "w") as out:
        for line in report:
            out.write(line)
            words = line.split()
            if words and words[0] == chain and words[2].replace("\\", "") == previous:
                out.write(f"{chain} flop {flop_name} {words[3]}\n")

    # the sign-off's frozen table: only the flop that joins the clock tree is let through
    quote = lambda name: '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'
    with open(args.frozen, "w") as out:
        out.write(f"# generated by make metal-edits (scripts/metal_assign.py assign); do not edit\n")
        out.write("[frozen]\n")
        out.write(f"start = {quote(args.frozen_start)}\n")
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]\n')
        out.write(f"reason = \"{flop_name} is the spare flop that holds {patch['register']}; it joins the clock tree on leaf {leaf_net} "
                  f"of {args.clock_gate}, in its place and without a new buffer\"\n")
        out.write(f"except = [{quote(flop_name)}]\n")

    # outputs of the spares taken, for the timing reports of the new logic
    with open(f"{args.work}/through.txt", "w") as out:
        for name in order:
            cell, pins = cells[name]
            for pin in sorted(pins):
                if directions[cell][pin] == "OUTPUT":
                    out.write(f"{taken[name][0]}/{pin}\n")
        for spare in list(taps.values()) + [spare for spare, _, _ in tree]:
            out.write(f"{spare[0]}/Y\n")
        out.write(f"{flop_name}/QN\n")

    with open(args.report, "w") as out:
        out.write(f"register {patch['register']} on spare flop {flop_name} at {flop_x:.3f} {flop_y:.3f}\n")
        out.write(f"clock leaf {leaf_net} of {args.clock_gate}, {len(leaf_sinks)} sinks before\n")
        out.write(f"scan chain {chain}: after {previous}, ahead of {following}\n")
        for port, spare in sorted(taps.items()):
            out.write(f"tap {patch['inputs'][port]} through {spare[0]} at {spare[1]:.3f} {spare[2]:.3f}, "
                      f"{tap_reach[port]:.1f} um from its driver\n")
        for spare, source, net in tree:
            loads = sum(1 for value in state_net.values() if value == net)
            out.write(f"tree {spare[0]} at {spare[1]:.3f} {spare[2]:.3f} from {source}, {loads} loads of the flop's output\n")
        counts = Counter(cell for cell, _ in cells.values())
        counts.update(components[spare[0]][0] for spare in list(taps.values()) + [spare for spare, _, _ in tree])
        out.write("spares taken " + ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())) + f", {args.spare_flop} 1\n")
        for name in order:
            cell, pins = cells[name]
            spare, x, y = taken[name]
            target = where.get(name, (flop_x, flop_y))
            out.write(f"cell {name} {cell} on {spare} at {x:.3f} {y:.3f}, {math.dist((x, y), target):.1f} um from its anchor\n")
    print(f"spares taken {len(cells) + 1}, flop {flop_name}, leaf {leaf_net}, chain {chain} after {previous}")


def verify(args):
    directions = common.read_directions(args.lef)
    functions = common.read_functions(args.liberty)
    layout = Netlist(args.layout, directions, args.work)
    new = Netlist(args.new, directions, args.work)
    common.CLOCK_PINS.update(args.clock_pins)
    with open(f"{args.work}/patch.json") as source:
        patch = json.load(source)

    # the edits on the start layout's netlist; the spare flop takes the new register's name
    with open(args.edits) as edits:
        for line in edits:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "connect":
                _, name, pin, net = fields
                if name not in layout.instances:
                    raise SystemExit(f"edit names no cell of the layout: {line.strip()}")
                layout.instances[name][1][pin] = net
            elif fields[0] != "net":
                raise SystemExit(f"unknown edit: {line.strip()}")
    flop = [fields for fields in (line.rstrip("\n").split("\t") for line in open(args.edits)) if fields[0] == "connect" and fields[2] == "QN"]
    if len(flop) != 1:
        raise SystemExit("the edits take no single spare flop")
    spare = flop[0][1]
    new_register = new.keys[patch["register"]]
    layout.instances[f"{patch['register']}$_SPARE_"] = layout.instances.pop(spare)
    layout.rebuild()
    layout.keys = {common.register_key(name): name for name, (cell, _) in layout.instances.items() if common.SEQUENTIAL.match(cell)}

    ends = compared_ends(layout, new, args.ignore_ports)
    missing = [end for end, (layout_net, _) in ends.items() if layout_net is None]
    if missing:
        raise SystemExit(f"ends of the new netlist that the patched layout lacks: {missing[:8]}")
    differing = differing_ends(layout, new, ends, functions, args.rounds, args.width, args.seed)
    lines = [f"ends compared by simulation {len(ends)}, vectors {args.rounds * args.width}, differing {len(differing)}"]
    for end in sorted(differing)[:20]:
        lines.append(f"differs {end[0]}/{end[1]}")

    # the ends that the new register reaches, proved equal by the solver
    proved = sorted(tuple(end) for end in patch["reached"])
    smt = ["(set-option :produce-models false)"]
    leaves = {}
    layout_defined = {}
    new_defined = {}
    for end in proved:
        layout_term = layout.smt_cone(ends[end][0], "layout", layout_defined, smt, leaves)
        new_term = new.smt_cone(ends[end][1], "new", new_defined, smt, leaves)
        smt += ["(push 1)", f"(assert (distinct {layout_term} {new_term}))", "(check-sat)", "(pop 1)"]
    with open(f"{args.work}/verify.smt2", "w") as out:
        out.write("\n".join(smt) + "\n")
    answers = subprocess.run([args.solver, f"{args.work}/verify.smt2"], capture_output=True, text=True)
    verdicts = answers.stdout.split()
    if answers.returncode != 0 or len(verdicts) != len(proved):
        raise SystemExit(f"the solver gave no answer for every end: {answers.stdout[-300:]} {answers.stderr[-300:]}")
    unproved = [end for end, verdict in zip(proved, verdicts) if verdict != "unsat"]
    lines.append(f"ends proved equal by the solver {len(proved) - len(unproved)} of {len(proved)}")
    for end in unproved[:20]:
        lines.append(f"not proved {end[0]}/{end[1]}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if differing or unproved:
        raise SystemExit("the patched layout does not compute the new netlist's functions")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("assign", help="the synthesized patch onto the nearest free spares, as edits of the layout")
    step.add_argument("--layout", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--chains", required=True, help="the start layout's chain report")
    step.add_argument("--chains-out", required=True)
    step.add_argument("--spare-prefix", required=True)
    step.add_argument("--spare-flop", required=True)
    step.add_argument("--tie-cell", required=True)
    step.add_argument("--clock-gate", required=True, help="the clock gate whose leaf the flop takes")
    step.add_argument("--flop-anchor", required=True, help="register near which the flop is taken")
    step.add_argument("--frozen", required=True, help="the frozen table to write")
    step.add_argument("--tap-buffers", nargs="+", default=["BUFx4f_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"])
    step.add_argument("--state-fanout", type=int, default=6, help="loads of the flop's output for each buffer of its tree")
    step.add_argument("--state-reach", type=float, default=20.0, help="distance in um within which a group of loads takes the root buffer")
    step.add_argument("--frozen-start", required=True, help="the start layout that the table names")
    step.add_argument("--edits", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--work", required=True)
    step = sub.add_parser("verify", help="the patched layout's netlist against the new netlist, by simulation and proof")
    step.add_argument("--layout", required=True)
    step.add_argument("--new", required=True)
    step.add_argument("--edits", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--clock-pins", nargs="+", default=["CLK", "rclk", "wclk"])
    step.add_argument("--ignore-ports", nargs="*", default=[r"scan_out\[\d+\]"])
    step.add_argument("--rounds", type=int, default=16)
    step.add_argument("--width", type=int, default=3072)
    step.add_argument("--seed", type=int, default=7)
    step.add_argument("--solver", default="z3")
    step.add_argument("--report", required=True)
    step.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.step == "assign":
        assign(args)
    else:
        verify(args)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
