#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

from check_common import CheckError, read_text

parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                    help="a timing session's report, slow corner first")
parser.add_argument("--plan", required=True, help="the design plan, for its insertion budget")
parser.add_argument("--run", required=True, help="name of the run that made the layout, such as route-03")
parser.add_argument("--text", required=True)
parser.add_argument("--rst", required=True)
parser.add_argument("--insertion-ps", type=float, default=350.0)
parser.add_argument("--skew-ps", type=float, default=80.0)
parser.add_argument("--spread-ps", type=float, default=30.0)
parser.add_argument("--regional-gates", type=int, default=15)
args = parser.parse_args()

FIELDS = {
    "CORNER": 1, "LAYOUT": 1, "SPEF": 1, "SINKS": 2, "SINK_OUTSIDE": 1, "OTHER_LOAD": (1, 2),
    "LATEST": 2, "EARLIEST_LATE": 2, "EARLIEST": 2, "NOMINAL_LATEST": 2,
    "TRUNK": 15, "GATE": 11, "GATE_PARENT": 2, "GATE_PADDING": 2, "GATE_LATEST": 4, "GATE_SINKS": 4, "GATE_SOURCE": 3,
    "PATH_INPUT": 4, "PATH_OUTPUT": 6, "RULE": 6, "UNANNOTATED_DRIVERS": 1, "END": 0,
}


def parse(name, path):
    corner = defaultdict(list)
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        # the timer's braces around a name with brackets
        values = [value.strip("{}") for value in values]
        expected = FIELDS.get(key)
        if expected is None or (len(values) not in expected if isinstance(expected, tuple) else len(values) != expected):
            raise CheckError(f"unparsed line {number} of {path}: {line[:100]}")
        if key == "END":
            ended = True
        corner[key].append(values)
    if not ended:
        raise CheckError(f"{path} ends early")
    if corner["CORNER"][0][0] != name:
        raise CheckError(f"{path} is the report of corner {corner['CORNER'][0][0]}, not {name}")
    for key in ("SINKS", "LATEST", "EARLIEST_LATE", "EARLIEST", "NOMINAL_LATEST", "TRUNK", "GATE", "PATH_INPUT"):
        if not corner[key]:
            raise CheckError(f"{path} has no {key} lines")
    return corner


def number(text):
    return float("inf") if text == "inf" else float(text)


def short_gate(name):
    return re.sub(r"\.u_icg$", "", name)


def register(pin):
    return re.sub(r"\$_\w+$", "", pin.rsplit("/", 1)[0])


def registers_in_words(pins):
    """Registers by name: the bits of one vector joined, and many of one pattern counted."""
    patterns = defaultdict(list)
    for name in sorted({register(pin) for pin in pins}):
        patterns[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    words = []
    for pattern, members in sorted(patterns.items()):
        if len(members) == 1:
            words.append(members[0])
        elif pattern.count("[*]") == 1 and pattern.endswith("[*]") and len(members) <= 8:
            indexes = sorted(int(re.search(r"\[(\d+)\]$", member).group(1)) for member in members)
            words.append(f"{pattern[:-3]}[{','.join(map(str, indexes))}]")
        else:
            words.append(f"{pattern} ({len(members)})")
    return words


def trunk_stage(name, role):
    if role == "port_buffer":
        return "port buffer"
    if role == "mux":
        return "clock multiplexer"
    match = re.match(r"^clock_trunk_(.*)$", name)
    if not match:
        return name
    part = match.group(1)
    if part == "root":
        return "root"
    tap = re.match(r"^tap_(\d+)_(\d+)(?:_(\d+))?$", part)
    if tap:
        group = f", group {tap.group(3)}" if tap.group(3) is not None else ""
        return f"tap, column {tap.group(1)} row {tap.group(2)}{group}"
    return f"{part} branch"


def main_layers(layers, total):
    lengths = [(layer, float(value)) for layer, value in (item.split(":") for item in layers.split(","))]
    main = [(layer, value) for layer, value in lengths if value >= 0.1 * total]
    rest = sum(value for layer, value in lengths if value < 0.1 * total)
    words = [f"{layer} {value:.1f}" for layer, value in main]
    if rest >= 0.05:
        words.append(f"others {rest:.1f}")
    return ", ".join(words)


def plan_budget(path):
    """The insertion budget table of the plan's section Clock."""
    text = read_text(path)
    section = re.search(r"^Clock\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n)", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no section Clock")
    table = re.search(r"^\.\. list-table::.*?\n((?:\s*\n|   .*\n)+)", section.group(1), re.M)
    if not table:
        raise CheckError(f"the section Clock of {path} has no table")
    rows = re.findall(r"^   \* - (.+)\n     - (.+)$", table.group(1), re.M)
    budget = {}
    for stage, delay in rows[1:]:
        value = re.fullmatch(r"(\d+) ps", delay.strip())
        if not value:
            raise CheckError(f"unparsed budget row in {path}: {stage} / {delay}")
        for key, words in (("derated", "derate"), ("sum", "sum"), ("mux", "multiplexer"), ("trunk", "trunk"),
                           ("gate", "gate"), ("leaf", "leaf")):
            if words in stage:
                budget[key] = (stage.strip(), float(value.group(1)))
                break
        else:
            raise CheckError(f"budget row of {path} names no stage that the report knows: {stage}")
    for key in ("mux", "trunk", "gate", "leaf", "sum", "derated"):
        if key not in budget:
            raise CheckError(f"the budget table of {path} has no row for the {key}")
    return budget


def stages(corner, label, trunk_roles):
    """Stage delays along a traced path: each cell with the wire after it."""
    pins = [values for values in corner["PATH_INPUT"] if values[0] == label]
    outputs = [values for values in corner["PATH_OUTPUT"] if values[0] == label]
    if not pins or len(pins) != len(outputs) + 1:
        raise CheckError(f"the {label} path is incomplete")
    rows = []
    start_late = start_nominal = 0.0
    for index, (_, pin, name, cell, out_late, out_nominal) in enumerate(outputs):
        next_late, next_nominal = float(pins[index + 1][2]), float(pins[index + 1][3])
        if cell.startswith("ICG"):
            group = "gate"
        elif name in trunk_roles:
            group = {"port_buffer": "port", "mux": "mux"}.get(trunk_roles[name], "trunk")
        elif name.startswith("clock_padding"):
            group = "padding"
        elif name.startswith("clock_entry"):
            group = "entry"
        else:
            group = "leaf"
        rows.append({
            "group": group, "name": name, "cell": cell,
            "cell_nominal": float(out_nominal) - start_nominal, "wire_nominal": next_nominal - float(out_nominal),
            "cell_late": float(out_late) - start_late, "wire_late": next_late - float(out_late),
        })
        start_late, start_nominal = next_late, next_nominal
    sink = pins[-1][1]
    return rows, sink, float(pins[-1][3]), float(pins[-1][2])


def stage_table(rows, budget, trunk_roles):
    """Rows of the stage table, with subtotals against the plan."""
    groups = [("port", "port buffer", None), ("mux", "clock multiplexer", "mux"), ("trunk", "trunk", "trunk"),
              ("gate", "clock gate", "gate"), ("entry", "buffer to the entry-level gates", None),
              ("padding", "padding", None), ("leaf", "leaf tree", "leaf")]
    table = []
    overruns = []
    for group, title, budget_key in groups:
        members = [row for row in rows if row["group"] == group]
        if not members:
            if budget_key:
                table.append((title, "none on this path", "", 0.0, 0.0, budget[budget_key][1]))
            continue
        if group == "padding":
            nominal = sum(row["cell_nominal"] + row["wire_nominal"] for row in members)
            late = sum(row["cell_late"] + row["wire_late"] for row in members)
            cells = sorted({row["cell"] for row in members})
            table.append((f"padding, {len(members)} buffers", f"{members[0]['name']} to {members[-1]['name']}",
                          ", ".join(cells), nominal, late, None))
        else:
            level = 0
            for row in members:
                level += 1
                if group == "trunk":
                    stage = trunk_stage(row["name"], trunk_roles[row["name"]])
                elif group == "leaf":
                    stage = f"leaf level {level}"
                else:
                    stage = title
                table.append((stage, row["name"], row["cell"], row["cell_nominal"] + row["wire_nominal"],
                              row["cell_late"] + row["wire_late"], None))
            nominal = sum(row["cell_nominal"] + row["wire_nominal"] for row in members)
            late = sum(row["cell_late"] + row["wire_late"] for row in members)
            if len(members) > 1 or budget_key:
                if len(members) > 1:
                    table.append((f"{title}, {len(members)} stages", "", "", nominal, late,
                                  budget[budget_key][1] if budget_key else None))
                else:
                    table[-1] = table[-1][:5] + (budget[budget_key][1],)
        allowed = budget[budget_key][1] if budget_key else 0.0
        if nominal > allowed:
            overruns.append((title, nominal, allowed, budget_key is not None))
    return table, overruns


def write(path, text):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def literal(text):
    return f"``{text}``" if text else ""


def literal_word(word):
    """A register name in literal text, with its count outside."""
    match = re.fullmatch(r"(.*) \((\d+)\)", word)
    return f"{literal(match.group(1))} ({match.group(2)})" if match else literal(word)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell != "" else "     -")
    lines.append("")
    return lines


def stage_row(stage, instance, cell, nominal, late, allowed):
    if instance == "none on this path":
        names = instance
    else:
        names = " to ".join(literal(name) for name in instance.split(" to "))
    return [stage, names, literal(cell), f"{nominal:.1f}", f"{late:.1f}", "" if allowed is None else f"{allowed:.0f}"]


def main():
    names = [name for name, _ in args.corner]
    corners = {name: parse(name, path) for name, path in args.corner}
    slow = corners[names[0]]
    budget = plan_budget(args.plan)
    text = []
    rst = [f".. Generated by scripts/clock_doc.py from the timing sessions of scripts/clock_doc.tcl on run {args.run}. "
           "Do not edit; run make clock-doc.", ""]

    for name in names:
        sinks, reached = map(int, corners[name]["SINKS"][0])
        if sinks == 0:
            raise CheckError(f"corner {name} has no sinks")
        if corners[name]["TRUNK"] != slow["TRUNK"] and \
                [row[:10] for row in corners[name]["TRUNK"]] != [row[:10] for row in slow["TRUNK"]]:
            raise CheckError(f"corner {name} saw another trunk than corner {names[0]}")

    text.append(f"clock tree of run {args.run}")
    text.append(f"layout {slow['LAYOUT'][0][0]}")
    for name in names:
        text.append(f"corner {name}: parasitics {corners[name]['SPEF'][0][0]}, "
                    f"{corners[name]['UNANNOTATED_DRIVERS'][0][0]} drivers without parasitics, none on the clock")
    text.append("")

    # trunk
    trunk_roles = {row[0]: row[1] for row in slow["TRUNK"]}
    trunk_rows = []
    text.append("trunk")
    text.append(f"{'stage':28} {'instance':22} {'cell':22} {'x um':>7} {'y um':>7} {'rule':12} {'net um':>7} "
                f"{'in um':>6}  layers")
    for row in slow["TRUNK"]:
        name, role, cell, x, y, source, net, rule, layers, total, wire = row[:11]
        stage = trunk_stage(name, role)
        text.append(f"{stage:28} {name:22} {cell:22} {float(x):7.2f} {float(y):7.2f} {rule:12} {float(total):7.1f} "
                    f"{float(wire):6.1f}  {layers}")
        trunk_rows.append([stage, literal(name), literal(cell), f"{float(x):.1f}, {float(y):.1f}",
                           main_layers(layers, float(total)), literal(rule) if rule != "-" else "default",
                           f"{float(total):.1f}", f"{float(wire):.1f} from {literal(source.split('/')[0])}"])
    trunk_layers = defaultdict(float)
    for row in slow["TRUNK"]:
        if row[1] == "trunk":
            for item in row[8].split(","):
                layer, value = item.split(":")
                trunk_layers[layer] += float(value)
    main = sorted(sorted(trunk_layers, key=lambda layer: -trunk_layers[layer])[:2])
    alike = defaultdict(list)
    for rule, layer, width, spacing, layer_width, layer_spacing in slow["RULE"]:
        text.append(f"rule {rule} on {layer}: width {width} um, spacing {spacing} um "
                    f"(the layer's own {layer_width} and {layer_spacing})")
        if layer in main:
            alike[(rule, width, spacing, layer_width, layer_spacing)].append(layer)
    rule_lines = []
    for (rule, width, spacing, layer_width, layer_spacing), layers in sorted(alike.items()):
        rule_lines.append(f"On {' and '.join(layers)}, which carry most of the trunk, the rule {literal(rule)} keeps "
                          f"a width of {width} um and a spacing of {spacing} um, against the layer's own "
                          f"{layer_width} um and {layer_spacing} um.")
    if rule_lines:
        rule_lines = [" ".join(rule_lines), ""]
    text.append(f"trunk buffers' output nets run mainly on {' and '.join(main)}")
    text.append("")

    # gates
    gates = {}
    for corner_name in names:
        for row in corners[corner_name]["GATE"]:
            gate = gates.setdefault(row[0], {"name": row[0], "arrival": {}, "sinks": defaultdict(int),
                                             "sources": [], "above": {}})
            gate["arrival"][corner_name] = float(row[6])
            if corner_name == names[0]:
                gate.update(cell=row[1], x=float(row[2]), y=float(row[3]), tap=row[4], wire=float(row[5]),
                            setup=number(row[9]))
            if corner_name == names[-1]:
                gate["hold"] = number(row[10])
    for corner_name in names:
        if len(corners[corner_name]["GATE"]) != len(gates):
            raise CheckError(f"corner {corner_name} saw {len(corners[corner_name]['GATE'])} gates, not {len(gates)}")
    for gate, kind, region, count in slow["GATE_SINKS"]:
        gates[gate]["sinks"][(kind, region)] += int(count)
    for gate, count in slow["GATE_PADDING"]:
        gates[gate]["padding"] = int(count)
    for gate, pin, late, nominal in slow["GATE_LATEST"]:
        gates[gate]["latest"] = (pin, float(late), float(nominal))
    for gate, source, above in slow["GATE_SOURCE"]:
        gates[gate]["sources"].append(source)
        gates[gate]["above"][source] = above
    # a regional gate over entry-level gates counts the sinks below them
    parents = {gate: parent for gate, parent in slow["GATE_PARENT"]}
    for gate, parent in parents.items():
        if parent not in gates or gate not in gates:
            raise CheckError(f"gate {gate} below {parent}, which the report does not list")
        for key, count in gates[gate]["sinks"].items():
            gates[parent]["sinks"][key] += count
        if "latest" in gates[gate] and ("latest" not in gates[parent] or gates[gate]["latest"][1] > gates[parent]["latest"][1]):
            gates[parent]["latest"] = gates[gate]["latest"]
    empty = [name for name, gate in gates.items() if not gate["sinks"] or "latest" not in gate or "padding" not in gate]
    if empty:
        raise CheckError(f"no sinks, latest sink or padding count for {', '.join(empty)}")

    free = {name for name, gate in gates.items() if not gate["sources"]}
    enabled = [gate for name, gate in gates.items() if name not in free]
    common = set.intersection(*(set(gate["sources"]) for gate in enabled)) if enabled else set()
    gated_sources = sorted({(gate["name"], source, gate["above"][source]) for gate in enabled
                            for source in gate["sources"] if gate["above"][source] not in free})

    gate_rows = []
    text.append(f"clock gates: arrivals late with the derate, slacks in ps; enable setup at {names[0]}, "
                f"hold at {names[-1]}")
    order = sorted(gates.values(), key=lambda gate: (not gate["name"].startswith("u_gate_"), gate["name"]))
    for gate in order:
        sinks = sum(gate["sinks"].values())
        regions = sorted(gate["sinks"].items(), key=lambda item: -item[1])
        if len(regions) == 1:
            (kind, region), _ = regions[0]
            if kind == "sram":
                region_words = (region.split("/")[0].split(".")[-1], " " + region.split("/")[1])
            else:
                region_words = (region, "")
            region_text = "".join(region_words)
            region_rst = literal(region_words[0]) + region_words[1]
        else:
            region_text = ", ".join(f"{region} {count}" for (kind, region), count in regions)
            region_rst = ", ".join(f"{literal(region)} {count}" for (kind, region), count in regions)
        pin, latest_late, latest_nominal = gate["latest"]
        leaf = latest_late - gate["arrival"][names[0]]
        if gate["name"] in free:
            enable = enable_rst = "always enabled"
        else:
            words = registers_in_words(set(gate["sources"]) - common)
            enable = ", ".join(words)
            enable_rst = ", ".join(literal_word(word) for word in words)
        arrivals = [gate["arrival"][name] for name in names]
        text.append(f"{short_gate(gate['name'])}")
        text.append(f"    region {region_text}; place {gate['x']:.2f}, {gate['y']:.2f} um; {gate['cell']} "
                    f"on {gate['tap'].split('/')[0]}, {gate['wire']:.1f} um of wire")
        text.append(f"    sinks {sinks}; trunk arrival " + ", ".join(f"{value:.1f} at {name}"
                                                                      for name, value in zip(names, arrivals)))
        text.append(f"    padding buffers {gate['padding']}; leaf latency {leaf:.1f}, latest sink {latest_late:.1f} ({latest_nominal:.1f} without the "
                    f"derate) at {pin}")
        text.append(f"    enable setup {gate['setup']:.1f}, hold {gate['hold']:.1f}; from {enable}")
        if gate["name"] not in free:
            text.append(f"    all enable registers: {', '.join(registers_in_words(gate['sources']))}")
        gate_rows.append([literal(short_gate(gate["name"])), region_rst, f"{gate['x']:.1f}, {gate['y']:.1f}",
                          str(sinks)] + [f"{value:.1f}" for value in arrivals] +
                         [str(gate["padding"]), f"{leaf:.1f}", f"{latest_late:.1f}", enable_rst,
                          "" if gate["setup"] == float("inf") else f"{gate['setup']:.1f}",
                          "" if gate["hold"] == float("inf") else f"{gate['hold']:.1f}"])
    text.append("")
    common_words = " and ".join(literal_word(word) for word in registers_in_words(common))
    text.append(f"every enabled gate also takes: {', '.join(registers_in_words(common)) or 'nothing'}")
    gated_rows = []
    if gated_sources:
        text.append("enable registers that are not free-running:")
        by_gate = defaultdict(lambda: defaultdict(list))
        for gate, source, above in gated_sources:
            by_gate[gate][above].append(source)
        alike = defaultdict(list)
        for gate, aboves in sorted(by_gate.items()):
            for above, sources in sorted(aboves.items()):
                text.append(f"    {short_gate(gate)}: below {short_gate(above)}, {', '.join(registers_in_words(sources))}")
            words = registers_in_words([source for sources in aboves.values() for source in sources])
            alike[(tuple(sorted(aboves)), tuple(words))].append(gate)
        for (aboves, words), members in sorted(alike.items(), key=lambda item: item[1]):
            gated_rows.append([", ".join(literal(short_gate(gate)) for gate in members),
                               ", ".join(literal(short_gate(above)) for above in aboves),
                               ", ".join(literal_word(word) for word in words)])
    else:
        text.append("every enable register is free-running")
    text.append("")

    # insertion by stage
    rows, sink, insertion, insertion_late = stages(slow, "latest", trunk_roles)
    table, overruns = stage_table(rows, budget, trunk_roles)
    text.append(f"insertion delay at {names[0]} to the latest sink, {sink}, by stage (each cell with the wire after it)")
    text.append(f"{'stage':34} {'instance':34} {'cell':22} {'ps':>7} {'derated':>8} {'budget':>7}")
    stage_rows = []
    for stage, instance, cell, nominal, late, allowed in table:
        text.append(f"{stage:34} {instance:34} {cell:22} {nominal:7.1f} {late:8.1f} "
                    f"{'' if allowed is None else f'{allowed:.0f}':>7}")
        stage_rows.append(stage_row(stage, instance, cell, nominal, late, allowed))
    text.append(f"{'total':34} {'':34} {'':22} {insertion:7.1f} {insertion_late:8.1f} "
                f"{budget['sum'][1]:4.0f} / {budget['derated'][1]:.0f}")
    stage_rows.append(["total", "", "", f"{insertion:.1f}", f"{insertion_late:.1f}",
                       f"{budget['sum'][1]:.0f}, {budget['derated'][1]:.0f} with the derate"])
    overrun_words = []
    for title, nominal, allowed, budgeted in overruns:
        if budgeted:
            overrun_words.append(f"{title} {nominal:.1f} ps against {allowed:.0f}")
        else:
            overrun_words.append(f"{title} {nominal:.1f} ps, which the plan does not budget")
    text.append("over the plan: " + ("; ".join(overrun_words) if overrun_words else "no stage"))
    text.append("")

    unpadded = [values for values in slow["PATH_INPUT"] if values[0] == "unpadded"]
    unpadded_rows = []
    if unpadded:
        rows, unpadded_sink, unpadded_insertion, unpadded_late = stages(slow, "unpadded", trunk_roles)
        unpadded_table, unpadded_overruns = stage_table(rows, budget, trunk_roles)
        text.append(f"latest sink below a gate without padding, {unpadded_sink}, by stage")
        for stage, instance, cell, nominal, late, allowed in unpadded_table:
            text.append(f"{stage:34} {instance:34} {cell:22} {nominal:7.1f} {late:8.1f} "
                        f"{'' if allowed is None else f'{allowed:.0f}':>7}")
            unpadded_rows.append(stage_row(stage, instance, cell, nominal, late, allowed))
        text.append(f"{'total':34} {'':34} {'':22} {unpadded_insertion:7.1f} {unpadded_late:8.1f}")
        unpadded_rows.append(["total", "", "", f"{unpadded_insertion:.1f}", f"{unpadded_late:.1f}",
                              f"{budget['sum'][1]:.0f}, {budget['derated'][1]:.0f} with the derate"])
        text.append("")

    # each corner
    corner_rows = []
    text.append("by corner (ps): insertion as the tree gives it; skew and spreads late with the derate")
    for name in names:
        corner = corners[name]
        latest, latest_pin = float(corner["LATEST"][0][0]), corner["LATEST"][0][1]
        earliest_late, earliest_late_pin = float(corner["EARLIEST_LATE"][0][0]), corner["EARLIEST_LATE"][0][1]
        earliest = float(corner["EARLIEST"][0][0])
        nominal, nominal_pin = float(corner["NOMINAL_LATEST"][0][0]), corner["NOMINAL_LATEST"][0][1]
        regional = [gate["arrival"][name] for gate in gates.values() if gate["name"].startswith("u_gate_")]
        if len(regional) != args.regional_gates:
            raise CheckError(f"{len(regional)} regional gates at {name}, {args.regional_gates} expected")
        every = [gate["arrival"][name] for gate in gates.values()]
        spread = max(regional) - min(regional)
        skew = latest - earliest_late
        sinks, reached = map(int, corner["SINKS"][0])
        text.append(f"{name}: sinks {sinks} ({reached} below the trunk); insertion {nominal:.1f} at {nominal_pin} "
                    f"(limit {args.insertion_ps:.0f}); latest with the derate {latest:.1f}; earliest early {earliest:.1f}; "
                    f"skew {skew:.1f}, {latest_pin} against {earliest_late_pin} (limit {args.skew_ps:.0f}); "
                    f"spread over the {len(regional)} regional gates {spread:.1f} (limit {args.spread_ps:.0f}), "
                    f"over all {len(every)} gates {max(every) - min(every):.1f}")
        for pin in corner["SINK_OUTSIDE"]:
            text.append(f"    sink outside the tree from the port: {pin[0]}")
        for values in corner["OTHER_LOAD"]:
            text.append(f"    other clock load: {' '.join(values)}")
        corner_rows.append([name, str(sinks), f"{nominal:.1f}", f"{latest:.1f}", f"{earliest:.1f}", f"{skew:.1f}",
                            f"{spread:.1f}", f"{max(every) - min(every):.1f}"])
    text.append("")

    # tables for the reference manual
    rst.append(".. trunk-table-start")
    rst.append("")
    rst += list_table(f"core_clk trunk ({args.run})",
                      ["stage", "instance", "cell", "place (um)", "output net, routed um by layer", "rule",
                       "output net (um)", "input wire (um)"], trunk_rows)
    rst += rule_lines
    rst.append(".. trunk-table-end")
    rst.append("")
    rst.append(".. gate-table-start")
    rst.append("")
    rst += list_table(f"Clock gates ({args.run}; arrivals in ps, late with the derate; leaf latency and latest sink "
                      f"at {names[0]}; enable slacks in ps)",
                      ["gate", "region", "place (um)", "sinks"] + [f"trunk arrival {name}" for name in names] +
                      ["padding buffers", "leaf latency", "latest sink", "enable from", f"enable setup {names[0]}",
                       f"enable hold {names[-1]}"], gate_rows)
    rst.append(f"Every gate with an enable also takes {common_words or 'no common register'}, which the table "
               "leaves out." if common else "No register feeds every gate enable.")
    rst.append("")
    if parents:
        rst.append(f"{len(parents)} of the gates are entry-level gates below {len(set(parents.values()))} regional gates. "
                   "For them the trunk arrival is the arrival at the gate's own clock pin, below its regional gate, "
                   "and the enable slacks are timed to that pin. A regional gate over entry-level gates counts the "
                   "sinks below them.")
        rst.append("")
    if gated_rows:
        rst += list_table(f"Enable registers clocked below a gated clock ({args.run})",
                          ["gates", "registers clocked below", "registers"], gated_rows)
    else:
        rst.append("Every enable register is free-running.")
        rst.append("")
    rst.append(".. gate-table-end")
    rst.append("")
    rst.append(".. stage-table-start")
    rst.append("")
    rst += list_table(f"Insertion delay at {names[0]} to the latest sink, {sink} ({args.run}; each cell with the "
                      "wire after it)", ["stage", "instance", "cell", "ps", "ps with the derate", "plan (ps)"],
                      stage_rows)
    rst.append("Over the plan: " + ("; ".join(overrun_words) if overrun_words else "no stage") + ".")
    rst.append("")
    if unpadded_rows:
        rst += list_table(f"Insertion delay at {names[0]} to the latest sink below a gate without padding, "
                          f"{unpadded_sink} ({args.run})",
                          ["stage", "instance", "cell", "ps", "ps with the derate", "plan (ps)"], unpadded_rows)
    rst.append(".. stage-table-end")
    rst.append("")
    rst.append(".. corner-table-start")
    rst.append("")
    rst += list_table(f"Clock figures by corner ({args.run}, ps)",
                      ["corner", "sinks", f"insertion (limit {args.insertion_ps:.0f})", "latest with the derate",
                       "earliest early", f"skew (limit {args.skew_ps:.0f})",
                       f"spread, regional gates (limit {args.spread_ps:.0f})", "spread, all gates"], corner_rows)
    rst.append(".. corner-table-end")

    for rows, title in ((trunk_rows, "trunk"), (gate_rows, "gate"), (corner_rows, "corner")):
        if not rows:
            raise CheckError(f"the {title} table is empty")
    write(args.text, "\n".join(text) + "\n")
    write(args.rst, "\n".join(rst) + "\n")
    print(f"wrote {args.text} and {args.rst}")
    print(f"insertion at {names[0]} over the plan: " + ("; ".join(overrun_words) if overrun_words else "no stage"))
    for name, row in zip(names, corner_rows):
        print(f"{name}: insertion {row[2]} ps, skew {row[5]} ps, regional gate spread {row[6]} ps")


try:
    main()
except CheckError as error:
    print(f"clock_doc: {error}")
    sys.exit(1)
