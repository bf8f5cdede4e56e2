#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

from check_common import CheckError, figure, read_text, run, tool_status

FUNCTIONAL_CLOCKS = ("core_clk", "hclk")
# held by case analysis in func, so the views carry no arc on them
FUNC_CONSTANTS = ("scan_clk", "test_mode", "scan_en")

# the clock each data port is timed against; a chain's scan_in and scan_out take the
# clock of the flop at its end, which is in either domain
PORT_CLOCKS = [
    (("hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "hresetn"),
     ("hclk",)),
    (("req_*", "lkp_*", "rsp_*", "mc_*", "core_rst_n"), ("core_clk",)),
    (("scan_in*", "scan_out*"), ("core_clk", "hclk")),
]
# scan_in matters in shift only, which the views do not cover; in func it keeps a bound on its setup
# side, and chain 0, which starts in the hclk domain, has no hold check from the core_clk input delay
HOLD_OPTIONAL = ("scan_in*",)
# set_max_delay -ignore_clock_latency bounds these in the block, which a timing view cannot carry,
# so their late checks are listed apart from the others
BOUNDED_PORTS = ("core_rst_n", "hresetn", "scan_in*", "scan_out*")
SUPPLIES = ("VDD", "VSS")

# edges and the part of the north edge, as fractions of the die width, where the layout places each group
PIN_PLACES = [
    (("req_*", "lkp_*", "rsp_*"), "west", None),
    (("mc_cmd*", "mc_ret_*"), "east", None),
    (("hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"),
     "north", (0.0, 0.35)),
    (("hclk", "hresetn", "scan_clk", "core_rst_n", "test_mode", "scan_en", "core_clk"), "north", (0.40, 0.60)),
    (("scan_in*", "scan_out*"), "north", (0.65, 1.0)),
]
# the derivative for a turned slot: the block as drawn turned counter-clockwise, so the north edge's
# parts become parts of the west edge, counted from its south end as fractions of the die height
PIN_PLACES_TALL = [
    (patterns, {"west": "south", "east": "north", "north": "west"}[side], part)
    for patterns, side, part in PIN_PLACES
]
SUPPLY_LAYER = "M7"
EDGE_UM = 0.01


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_netlist(path):
    """Ports of the top module, bit by bit, and the input bits that nothing reads."""
    text = read_text(path)
    module = re.search(r"^module\s+pacarana_mp\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path} has no module pacarana_mp")
    body = module.group(2)
    ports, buses = {}, []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        buses.append((name, direction, high, low))
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    listed = [name.strip() for name in module.group(1).split(",")]
    if sorted(listed) != sorted(bus[0] for bus in buses):
        raise CheckError(f"{path}: the port list and the declarations of pacarana_mp differ")
    read = set()
    for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", body) + re.findall(r"^\s*assign\s+[^=]+=([^;]+);", body, re.M):
        read.update(re.findall(r"[\w$]+(?:\[\d+\])?", expression))
    unread = {name for name, direction in ports.items()
              if direction == "input" and name not in read and name.split("[")[0] not in read}
    return ports, buses, unread


def write_wrapper(args):
    _, buses, _ = read_netlist(args.netlist)
    lines = [f"module pacarana_mp_view ({', '.join(bus[0] for bus in buses)});"]
    for name, direction, high, low in buses:
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{bus[0]}({bus[0]})" for bus in buses)
    lines.append(f"  pacarana_mp u_block (\n    {connections});")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_ports_report(path):
    report = {"view_ports": [], "arcs": [], "ports": {}, "paths": {}, "clocks": {}}
    ended = False
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "END":
            ended = True
        elif key in ("CORNER", "DESIGN", "HELPER") and len(fields) == 2:
            report[key] = fields[1]
        elif key == "CLOCK" and len(fields) == 3:
            report["clocks"][fields[1]] = fields[2]
        elif key == "VIEW_PORT" and len(fields) == 2:
            report["view_ports"].append(fields[1])
        elif key == "VIEW_ARC" and len(fields) == 4:
            report["arcs"].append(tuple(fields[1:]))
        elif key == "PORT" and len(fields) == 3:
            report["ports"][fields[1]] = fields[2]
        elif key == "PATH" and len(fields) == 9:
            name, min_max, slack, role, clock, arrival, pin, credit = fields[1:]
            report["paths"].setdefault((name, min_max), []).append(
                {"slack": float(slack), "role": role, "clock": clock, "arrival": float(arrival), "pin": pin,
                 "credit": float(credit)})
        elif key == "NO_PATH" and len(fields) == 3:
            report["paths"].setdefault((fields[1], fields[2]), [])
        else:
            raise CheckError(f"unparsed line in {path}: {line[:80]}")
    if not ended:
        raise CheckError(f"{path} ends early")
    return report


def check_liberty(args):
    misses = []
    ports, _, unread = read_netlist(args.netlist)
    for report_path, status_path in zip(args.report, args.status):
        if tool_status(status_path) != 0:
            misses.append(f"{status_path}: the timing session failed")
        report = read_ports_report(report_path)
        corner = report.get("CORNER", report_path)
        in_view = set(report["view_ports"])
        for name in sorted(set(ports) - in_view):
            misses.append(f"{corner}: port {name} of the netlist is not in the view")
        for name in sorted(in_view - set(ports)):
            misses.append(f"{corner}: the view has a port {name} that the netlist lacks")
        figure(f"view_ports_{corner}", len(in_view))
        if not report["ports"]:
            misses.append(f"{corner}: the view was not timed")
            continue

        roles = {}
        for source, target, role in report["arcs"]:
            roles.setdefault((source, target), set()).add(role)
        for clock in FUNCTIONAL_CLOCKS:
            found = roles.get((clock, clock), set())
            for role in ("min_clock_tree_path", "max_clock_tree_path"):
                if role not in found:
                    misses.append(f"{corner}: clock port {clock} has no {role.replace('_', ' ')} arc")
        for constant in FUNC_CONSTANTS:
            if any(constant in pair for pair in roles):
                misses.append(f"{corner}: {constant}, a constant in func, has an arc in the view")

        timed = {"input": 0, "output": 0}
        for name, direction in sorted(ports.items()):
            if name in FUNCTIONAL_CLOCKS or name in FUNC_CONSTANTS:
                continue
            expected = next((clocks for patterns, clocks in PORT_CLOCKS if matches(name, patterns)), None)
            if expected is None:
                misses.append(f"{corner}: no clock is planned for port {name}")
                continue
            wanted = {"input": ("setup", "hold"), "output": ("output_setup", "output_hold")}[direction]
            missed = len(misses)
            for min_max, role in zip(("max", "min"), wanted):
                if (name, min_max) not in report["paths"]:
                    misses.append(f"{corner}: {name} was not timed")
                    continue
                paths = report["paths"][(name, min_max)]
                if name in unread:
                    if paths:
                        misses.append(f"{corner}: {name} drives nothing in the netlist but has a {role} arc")
                    continue
                if not paths and role == "hold" and matches(name, HOLD_OPTIONAL):
                    continue
                if not any(path["role"] == role and path["clock"] in expected for path in paths):
                    seen = ", ".join(f"{path['role']} on {path['clock']}" for path in paths) or "nothing"
                    misses.append(f"{corner}: {name} has no {role.replace('_', ' ')} against {' or '.join(expected)} "
                                  f"(the timer found {seen})")
            if name not in unread and len(misses) == missed:
                timed[direction] += 1
        figure(f"view_inputs_timed_{corner}", timed["input"])
        figure(f"view_outputs_timed_{corner}", timed["output"])
        figure(f"view_inputs_unread_{corner}", len(unread))
    return misses


def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+pacarana_mp\b(.*?)^END\s+pacarana_mp\b", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no MACRO pacarana_mp")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise CheckError(f"{path}: pacarana_mp has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        shapes = []
        for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
            layer = None
            for statement in port.group(1).split(";"):
                fields = statement.split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, fields[1:5])))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def read_die(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    return x1 - x0, y1 - y0


def read_config(path):
    """Settings of a make file; an include of a file beside it is read in its place."""
    settings = {}
    for line in read_text(path).splitlines():
        included = re.match(r"\s*include\s+(.+?)\s*$", line)
        if included:
            name = re.sub(r"^.*[)/]", "", included.group(1))
            settings.update(read_config(os.path.join(os.path.dirname(path), name)))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def shape_edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touches = [edge for edge, on in (("west", x0 <= EDGE_UM), ("east", x1 >= width - EDGE_UM),
                                     ("south", y0 <= EDGE_UM), ("north", y1 >= height - EDGE_UM)) if on]
    return touches[0] if len(touches) == 1 else None


def check_lef(args):
    misses = []
    width, height, pins = read_lef(args.lef)
    die_width, die_height = read_die(args.die)
    figure("lef_width_um", f"{width:.3f}")
    figure("lef_height_um", f"{height:.3f}")
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        misses.append(f"SIZE {width} BY {height} is not the die, {die_width} by {die_height} um")
    settings = read_config(args.config)
    horizontal, vertical = settings.get("PIN_LAYER_HORIZONTAL"), settings.get("PIN_LAYER_VERTICAL")
    if horizontal is None or vertical is None:
        raise CheckError(f"{args.config} sets no PIN_LAYER_HORIZONTAL or PIN_LAYER_VERTICAL")
    layers = {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}
    shape_name = settings.get("FLOORPLAN_SHAPE", "wide")
    if shape_name not in ("wide", "tall"):
        raise CheckError(f"{args.config}: unknown FLOORPLAN_SHAPE {shape_name}")
    places = PIN_PLACES_TALL if shape_name == "tall" else PIN_PLACES

    ports, _, _ = read_netlist(args.netlist)
    for name in sorted(set(ports) - set(pins)):
        misses.append(f"port {name} has no pin in the LEF")
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            misses.append(f"pin {name} is no port of the netlist")
            continue
        place = next(((side, part) for patterns, side, part in places if matches(name, patterns)), None)
        if place is None:
            misses.append(f"no side is planned for pin {name}")
            continue
        side, part = place
        if not pin["shapes"]:
            misses.append(f"pin {name} has no shape")
        for shape in pin["shapes"]:
            edge = shape_edge(shape, width, height)
            if edge != side:
                misses.append(f"pin {name} is on the {edge or 'no'} edge, not {side}")
            elif shape[0] != layers[side]:
                misses.append(f"pin {name} is on {shape[0]}, not {layers[side]}")
            elif part:
                along, length = ((shape[2] + shape[4]) / 2, height) if side in ("west", "east") \
                    else ((shape[1] + shape[3]) / 2, width)
                if not part[0] * length <= along <= part[1] * length:
                    misses.append(f"pin {name} lies at {along:.3f} um, outside "
                                  f"{part[0] * length:.1f} to {part[1] * length:.1f} um of the {side} edge")
    figure("lef_signal_pins", sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if not pin or pin["use"] != use:
            misses.append(f"no {use.lower()} pin {supply}")
            continue
        wrong = {shape[0] for shape in pin["shapes"]} - {SUPPLY_LAYER}
        if not pin["shapes"] or wrong:
            misses.append(f"supply pin {supply} is not on the {SUPPLY_LAYER} straps alone ({', '.join(sorted(wrong))})")
        figure(f"lef_{supply}_straps", len(pin["shapes"]))
    return misses


def check_spef(args):
    misses = []
    if tool_status(args.status) != 0:
        misses.append(f"{args.status}: the timing session failed")
    counts, dangling, ended = {}, [], False
    for line in read_text(args.report).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("NETS", "UNANNOTATED_DRIVERS", "PARTIAL_DRIVERS") and len(fields) == 2:
            counts[fields[0]] = int(fields[1])
        elif fields[0] == "DANGLING" and len(fields) == 2:
            dangling.append(fields[1])
        elif fields[0] == "WITHOUT_PARASITICS" and len(fields) == 2:
            misses.append(f"net {fields[1]} has no parasitics")
        elif fields[0] == "PARTIAL" and len(fields) == 2:
            misses.append(f"net {fields[1]} has parasitics in part only")
        elif fields[0] == "END":
            ended = True
        else:
            raise CheckError(f"unparsed line in {args.report}: {line[:80]}")
    if not ended:
        raise CheckError(f"{args.report} ends early")
    for key in ("NETS", "UNANNOTATED_DRIVERS", "PARTIAL_DRIVERS"):
        if key not in counts:
            raise CheckError(f"{args.report} has no {key} line")
    figure("netlist_nets", counts["NETS"])
    figure("drivers_without_load", len(dangling))
    figure("nets_without_parasitics", counts["UNANNOTATED_DRIVERS"] - len(dangling) + counts["PARTIAL_DRIVERS"])
    if counts["NETS"] == 0:
        misses.append("the netlist has no nets")
    return misses


def compare_timing(args):
    misses = []
    for status in args.status:
        if tool_status(status) != 0:
            misses.append(f"{status}: the timing session failed")
    view = read_ports_report(args.view)
    block = read_ports_report(args.block)
    corner = view.get("CORNER")
    if block.get("CORNER") != corner:
        raise CheckError(f"the view is timed at {corner}, the block at {block.get('CORNER')}")
    for name in sorted(set(block["ports"]) - set(view["ports"]) - set(SUPPLIES)):
        misses.append(f"{corner}: port {name} of the block is not in the view")
    rows = []
    for (name, min_max), block_paths in sorted(block["paths"].items()):
        if name in FUNCTIONAL_CLOCKS or name in SUPPLIES or name not in view["ports"]:
            continue
        view_paths = view["paths"].get((name, min_max), [])
        if bool(block_paths) != bool(view_paths):
            which = "the block" if block_paths else "the view"
            misses.append(f"{corner}: {name} {min_max} is timed only in {which}")
            continue
        if not block_paths:
            continue
        block_worst = min(block_paths, key=lambda path: path["slack"])
        view_worst = min(view_paths, key=lambda path: path["slack"])
        kind = {"setup": "setup", "hold": "hold", "output_setup": "output late",
                "output_hold": "output early"}.get(block_worst["role"], block_worst["role"])
        bounded = min_max == "max" and matches(name, BOUNDED_PORTS)
        rows.append((view_worst["slack"] - block_worst["slack"], name, kind, block_worst["slack"], view_worst["slack"],
                     bounded))
    if not rows:
        raise CheckError(f"{corner}: no port was timed in both")

    # a positive difference means that the view promises more slack than the block has
    ordinary = sorted((row for row in rows if not row[5]), key=lambda row: -abs(row[0]))
    print(f"corner {corner}: {len(ordinary)} port checks, slack in ps")
    print(f"{'port':28} {'check':14} {'block':>9} {'view':>9} {'view - block':>13}")
    for difference, name, kind, block_slack, view_slack, _ in ordinary[:args.top]:
        print(f"{name:28} {kind:14} {block_slack:9.1f} {view_slack:9.1f} {difference:13.1f}")
    groups = {}
    for row in rows:
        if row[5]:
            groups.setdefault((row[1].split("[")[0], row[2]), []).append(row[0])
    print(f"corner {corner}: late checks of the ports bounded without clock latency, view - block in ps")
    for (name, kind), differences in sorted(groups.items()):
        print(f"{name:28} {kind:14} {len(differences):3} ports {min(differences):9.1f} to {max(differences):.1f}")
    for kind in ("setup", "hold", "output late", "output early"):
        differences = [row[0] for row in rows if row[2] == kind and not row[5]]
        if differences:
            key = kind.replace(" ", "_")
            figure(f"view_minus_block_max_ps_{key}_{corner}", max(differences))
            figure(f"view_minus_block_min_ps_{key}_{corner}", min(differences))
    apart = [row for row in rows if row[5] and abs(row[0]) > args.tolerance_ps]
    figure(f"bounded_checks_apart_{corner}", len(apart))
    wide = sorted((row for row in rows if not row[5] and abs(row[0]) > args.tolerance_ps), key=lambda row: -abs(row[0]))
    for difference, name, kind, block_slack, view_slack, _ in wide[:20]:
        misses.append(f"{corner}: {name} {kind}: the view gives {view_slack:.1f} ps of slack, "
                      f"the block {block_slack:.1f} ps")
    if len(wide) > 20:
        misses.append(f"{corner}: {len(wide) - 20} more port checks differ by over {args.tolerance_ps:g} ps")
    return misses


def read_tracks(path):
    """Preferred-direction tracks of the layout's DEF by layer, in database units from the die's origin."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    origin = {"X": int(die.group(1)), "Y": int(die.group(2))}
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        tracks.setdefault((layer, axis), set()).add((int(start) - origin[axis], int(count), int(step)))
    if not tracks:
        raise CheckError(f"{path} has no TRACKS")
    return int(units.group(1)), tracks


def read_directions(path):
    directions, offsets = {}, {}
    for layer, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read_text(path), re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        if direction:
            directions[layer] = direction.group(1)
        offset = re.search(r"^\s*OFFSET\s+([\d.]+)\s*;", body, re.M)
        if offset:
            offsets[layer] = float(offset.group(1))
    if not directions:
        raise CheckError(f"{path} gives no layer a DIRECTION")
    return directions, offsets


def check_tracks(args):
    misses = []
    _, _, pins = read_lef(args.lef)
    units, tracks = read_tracks(args.tracks)
    directions, offsets = read_directions(args.tech_lef)
    used, checked = set(), 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in directions:
                misses.append(f"pin {name} is on {layer}, which the technology LEF gives no direction")
                continue
            # a horizontal layer's wires run on its Y tracks, a vertical one's on its X tracks
            axis, low, high = ("Y", y0, y1) if directions[layer] == "HORIZONTAL" else ("X", x0, x1)
            grids = tracks.get((layer, axis))
            if not grids:
                misses.append(f"pin {name}: the layout has no {axis} tracks on {layer}")
                continue
            twice = (low + high) * units
            if abs(twice - round(twice)) > 1e-6:
                misses.append(f"pin {name} has its centre off the database grid")
                continue
            twice = round(twice)
            on = [(start, step) for start, count, step in grids
                  if (twice - 2 * start) % (2 * step) == 0 and 0 <= (twice - 2 * start) // (2 * step) < count]
            if not on:
                grid = ", ".join(f"{start / units:g} + n * {step / units:g}" for start, _, step in sorted(grids))
                misses.append(f"pin {name} has its centre at {twice / 2 / units:.4f} um on {layer}, off its tracks ({grid} um)")
                continue
            used.update((layer, axis, start, step) for start, step in on)
            checked += 1
    if not checked:
        misses.append("no signal pin was checked")
    figure("pins_on_tracks", checked)
    for layer, axis, start, step in sorted(used):
        figure(f"track_offset_um_{layer}", start / units)
        figure(f"track_pitch_um_{layer}", step / units)
        if layer in offsets:
            figure(f"technology_lef_offset_um_{layer}", offsets[layer])
    return misses


def worst(paths, credited):
    """The worst path of a port check; credited takes the clock reconvergence credit off its slack."""
    return min(({**path, "slack": path["slack"] - (path["credit"] if credited else 0.0)} for path in paths),
               key=lambda path: path["slack"])


def compare_constraints(args):
    misses = []
    for status in args.status:
        if tool_status(status) != 0:
            misses.append(f"{status}: the timing session failed")
    own = read_ports_report(args.own)
    delivered = read_ports_report(args.delivered)
    corner = own.get("CORNER")
    if delivered.get("CORNER") != corner:
        raise CheckError(f"the own constraints are timed at {corner}, the delivered ones at {delivered.get('CORNER')}")
    if (own.get("DESIGN"), delivered.get("DESIGN")) != ("own", "delivered"):
        raise CheckError("the reports are not of the own and of the delivered constraints")
    if own.get("HELPER") != "loaded":
        raise CheckError(f"{args.own}: the own constraints did not load the sign-off helper")
    if delivered.get("HELPER") != "absent":
        misses.append(f"{args.name}: the delivered constraints need the sign-off helper")
    for name, report in (("own", own), ("delivered", delivered)):
        ideal = sorted(clock for clock, kind in report["clocks"].items() if kind != "propagated")
        if not report["clocks"] or ideal:
            misses.append(f"{args.name}: the {name} constraints leave {', '.join(ideal) or 'no clock'} unpropagated")
    if set(own["clocks"]) != set(delivered["clocks"]):
        misses.append(f"{args.name}: the delivered constraints create {', '.join(sorted(delivered['clocks']))}, "
                      f"the own ones {', '.join(sorted(own['clocks']))}")
    for port in sorted(set(own["ports"]) ^ set(delivered["ports"])):
        misses.append(f"{args.name}: port {port} is timed in one session only")

    # the own form credits an output with the clock path that its launching register shares with the
    # reference register; a delivered file can't name that register, so the credit is taken off
    rows = []
    for key in sorted(own["paths"]):
        own_paths, delivered_paths = own["paths"][key], delivered["paths"].get(key, [])
        if bool(own_paths) != bool(delivered_paths):
            misses.append(f"{args.name}: {key[0]} {key[1]} is timed only with the {'own' if own_paths else 'delivered'} constraints")
            continue
        if not own_paths:
            continue
        own_worst, delivered_worst = worst(own_paths, True), worst(delivered_paths, False)
        if own_worst["role"] != delivered_worst["role"]:
            misses.append(f"{args.name}: {key[0]} {key[1]} ends in {own_worst['role']} with the own constraints, "
                          f"in {delivered_worst['role']} with the delivered ones")
            continue
        rows.append((delivered_worst["slack"] - own_worst["slack"], key[0], own_worst["role"], own_worst["slack"],
                     delivered_worst["slack"], own_worst["credit"]))
    if not rows:
        raise CheckError(f"{args.name}: no port was timed with both")

    print(f"{args.name}: {len(rows)} port checks, slack in ps, the own less its reconvergence credit")
    print(f"{'check':20} {'count':>6} {'delivered - own':>22} {'credit':>16}")
    for role in sorted({row[2] for row in rows}):
        differences = [row[0] for row in rows if row[2] == role]
        credits = [row[5] for row in rows if row[2] == role]
        print(f"{role:20} {len(differences):6} {min(differences):10.3f} to {max(differences):.3f} "
              f"{min(credits):7.2f} to {max(credits):.2f}")
    figure(f"constraints_checks_{args.name}", len(rows))
    figure(f"constraints_difference_max_ps_{args.name}", max(abs(row[0]) for row in rows))
    figure(f"reconvergence_credit_max_ps_{args.name}", max(row[5] for row in rows))
    wide = sorted((row for row in rows if abs(row[0]) > args.tolerance_ps), key=lambda row: -abs(row[0]))
    for difference, port, role, own_slack, delivered_slack, _ in wide[:20]:
        misses.append(f"{args.name}: {port} {role}: {delivered_slack:.2f} ps of slack with the delivered constraints, "
                      f"{own_slack:.2f} ps with the own ones")
    if len(wide) > 20:
        misses.append(f"{args.name}: {len(wide) - 20} more port checks differ by over {args.tolerance_ps:g} ps")
    return misses


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper", help="a top that holds the block as one instance, for timing its view")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--output", required=True)
liberty = commands.add_parser("liberty")
liberty.add_argument("--netlist", required=True)
liberty.add_argument("--report", nargs="+", required=True, help="one report of handoff_ports.tcl a corner")
liberty.add_argument("--status", nargs="+", required=True)
lef = commands.add_parser("lef")
lef.add_argument("--lef", required=True)
lef.add_argument("--die", required=True, help="the routed DEF, for the die")
lef.add_argument("--netlist", required=True)
lef.add_argument("--config", required=True)
spef = commands.add_parser("spef")
spef.add_argument("--report", required=True)
spef.add_argument("--status", required=True)
compare = commands.add_parser("compare")
compare.add_argument("--view", required=True)
compare.add_argument("--block", required=True)
compare.add_argument("--status", nargs="+", required=True)
compare.add_argument("--top", type=int, default=12)
compare.add_argument("--tolerance-ps", type=float, default=5.0)
tracks = commands.add_parser("tracks", help="every signal pin's centre on a preferred-direction track of its layer")
tracks.add_argument("--lef", required=True)
tracks.add_argument("--tracks", required=True, help="the routed DEF, whose TRACKS the layout used")
tracks.add_argument("--tech-lef", required=True, help="for the layers' directions")
constraints = commands.add_parser("constraints", help="delivered constraints against the own ones on the routed block")
constraints.add_argument("--own", required=True)
constraints.add_argument("--delivered", required=True)
constraints.add_argument("--status", nargs="+", required=True)
constraints.add_argument("--name", required=True, help="mode and corner, for the messages and figures")
constraints.add_argument("--tolerance-ps", type=float, default=0.05)
args = parser.parse_args()

if args.command == "wrapper":
    try:
        write_wrapper(args)
    except CheckError as error:
        sys.exit(str(error))
elif args.command == "liberty":
    if len(args.report) != len(args.status):
        sys.exit("one status file is needed for each report")
    run(lambda: check_liberty(args), "handoff_liberty")
elif args.command == "lef":
    run(lambda: check_lef(args), "handoff_lef")
elif args.command == "spef":
    run(lambda: check_spef(args), "handoff_spef")
elif args.command == "tracks":
    run(lambda: check_tracks(args), "handoff_tracks")
elif args.command == "constraints":
    run(lambda: compare_constraints(args), "handoff_constraints")
else:
    run(lambda: compare_timing(args), "handoff_compare")
