#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys

TARGET_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.5
TARGET_ASPECT = 1.8
ASPECT_TOLERANCE = 0.05
MIN_PIN_CHANNEL_UM = 18.0
MIN_ROW_UM = 14.0
FLUSH_UM = 0.1
CHAINS = 16
CHAIN_SPREAD = 0.10
CORE_CLK_OFFSET = 0.05
MAX_SCAN_ENABLE_FANOUT = 64
TOP_LAYER = "M7"
ASYNCHRONOUS_INPUTS = ("core_rst_n", "hresetn")
FUNCTIONAL_CLOCKS = ("core_clk", "hclk")

SHAPES = ("wide", "tall")
CONTROL_PORTS = ["h*", "core_clk", "core_rst_n", "scan_clk", "test_mode", "scan_en", "scan_in*", "scan_out*"]
# an edge listed without ports must hold no signal pin
PIN_SIDES = {
    "wide": [
        ("west", ["req_*", "lkp_*", "rsp_*"]),
        ("east", ["mc_cmd*", "mc_ret_*"]),
        ("north", CONTROL_PORTS),
    ],
    "tall": [
        ("south", ["req_*", "lkp_*", "rsp_*"]),
        ("north", ["mc_cmd*", "mc_ret_*"]),
        ("west", CONTROL_PORTS),
        ("east", []),
    ],
}
PIN_LAYERS = {"tall": {"south": "M5", "north": "M5", "west": "M4"}}
AHB_PORTS = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
SCAN_PORTS = ["scan_in*", "scan_out*"]

# DEF orientation to where a LEF-left pin edge ends up
WEST_EDGE_AFTER = {"N": "west", "FS": "west", "S": "east", "FN": "east"}

failures = []


def fail(message):
    failures.append(message)


class Cannot(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Cannot(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).strip() if kind else "CORE",
                "pins": pins,
            }
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        raise Cannot(f"DEF has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Cannot("DEF has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    design = {"dbu": dbu, "die": [int(v) / dbu for v in die.groups()], "rows": [], "components": {},
              "pins": {}, "nets": {}, "special_layers": set()}
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu, int(count_x) * int(step_x) / dbu))
    if not design["rows"]:
        raise Cannot("DEF has no rows")
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        name, master = fields[1], fields[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][name] = {
            "master": master,
            "status": placed.group(1) if placed else None,
            "x": int(placed.group(2)) / dbu if placed else None,
            "y": int(placed.group(3)) / dbu if placed else None,
            "raw_x": int(placed.group(2)) if placed else None,
            "raw_y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        design["pins"].setdefault(name, []).append({
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / dbu if placed else None,
            "y": int(placed.group(3)) / dbu if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", special.group(1)))
    return design


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 99


def read_config(path):
    """Settings of a make file; an include of a file beside it is read in its place, and a
    later assignment wins, as in make."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            included = re.match(r"\s*include\s+(.+?)\s*$", line)
            if included:
                name = re.sub(r"^.*[)/]", "", included.group(1))
                settings.update(read_config(os.path.join(os.path.dirname(path), name)))
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pin_side(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
                 "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def check_settings(settings):
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    low = settings.get("MIN_ROUTING_LAYER")
    if layer_number(low) < 1 or layer_number(low) > layer_number(TOP_LAYER):
        fail(f"settings: MIN_ROUTING_LAYER {low} does not lie in M1 to {TOP_LAYER}")


def check_area(design, masters, settings, floorplan_shape):
    core_llx = min(r[0] for r in design["rows"])
    core_lly = min(r[1] for r in design["rows"])
    core_urx = max(r[0] + r[2] for r in design["rows"])
    core_ury = max(r[1] for r in design["rows"]) + min(m["height"] for m in masters.values() if m["class"] == "CORE")
    core = (core_llx, core_lly, core_urx, core_ury)
    die = design["die"]
    used = 0.0
    for name, component in design["components"].items():
        if component["status"] is None:
            fail(f"placement: {name} is not placed")
            continue
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["width"] * master["height"]
    core_area = (core_urx - core_llx) * (core_ury - core_lly)
    utilization = 100.0 * used / core_area
    # the core is sized for the target after routing, so placement sits between the target
    # scaled back by the routing growth and the target itself
    if float(settings.get("PLACED_UTILIZATION", "0")) != TARGET_UTILIZATION_PCT:
        fail(f"settings: PLACED_UTILIZATION is {settings.get('PLACED_UTILIZATION')}, not {TARGET_UTILIZATION_PCT}")
    growth = float(settings.get("PLACEMENT_GROWTH", "1"))
    low = TARGET_UTILIZATION_PCT / growth - UTILIZATION_TOLERANCE_PCT
    high = TARGET_UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% is not within {low:.1f}% to {high:.1f}% "
             f"(target {TARGET_UTILIZATION_PCT}% after a growth of {growth})")
    core_aspect = (core_urx - core_llx) / (core_ury - core_lly)
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    ratio = "aspect"
    if floorplan_shape == "tall":
        core_aspect, die_aspect, ratio = 1 / core_aspect, 1 / die_aspect, "height to width"
    for what, aspect in (("core", core_aspect), ("die", die_aspect)):
        if abs(aspect - TARGET_ASPECT) > ASPECT_TOLERANCE:
            fail(f"{what} {ratio} ratio {aspect:.3f} is not within {ASPECT_TOLERANCE} of {TARGET_ASPECT}")
    print(f"core {core_urx - core_llx:.2f} x {core_ury - core_lly:.2f} um, {ratio} {core_aspect:.3f} "
          f"(die {die_aspect:.3f}), utilization {utilization:.1f}%")
    return core


def pin_edge(component, masters):
    master = masters[component["master"]]
    xs = [(r[0] + r[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not xs:
        raise Cannot(f"{component['master']} has no signal pins")
    lef_west = sum(xs) / len(xs) < master["width"] / 2
    side = WEST_EDGE_AFTER.get(component["orient"])
    if side is None:
        return "turned"
    if lef_west:
        return side
    return "east" if side == "west" else "west"


def check_macros(design, masters, core, halo, floorplan_shape):
    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    boxes = {n: box(c, masters) for n, c in macros.items()}
    edges = {n: pin_edge(c, masters) for n, c in macros.items()}
    grid = design["dbu"] // 1000 or 1
    core_cx, core_cy = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2

    for name, (x0, y0, x1, y1) in boxes.items():
        # a FinFET SRAM keeps its gates in one direction, so only mirror images are legal
        if macros[name]["orient"] not in WEST_EDGE_AFTER:
            fail(f"macro {name} is placed {macros[name]['orient']}, turned by 90 degrees")
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            fail(f"macro {name} lies outside the core")
        if macros[name]["raw_x"] % grid or macros[name]["raw_y"] % grid:
            fail(f"macro {name} is off the manufacturing grid")
        for other, (u0, v0, u1, v1) in boxes.items():
            if other > name and x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                fail(f"macros {name} and {other} overlap")

        # rows beside a macro are either absent or long enough for a tap
        for side in ("west", "east"):
            limit = core[0] if side == "west" else core[2]
            gap = (x0 - limit) if side == "west" else (limit - x1)
            rows = gap - halo
            for other, (u0, v0, u1, v1) in boxes.items():
                if other == name or v1 <= y0 or v0 >= y1:
                    continue
                if side == "west" and u1 <= x0 + 1e-6 and x0 - u1 < gap:
                    gap, rows = x0 - u1, x0 - u1 - 2 * halo
                if side == "east" and u0 >= x1 - 1e-6 and u0 - x1 < gap:
                    gap, rows = u0 - x1, u0 - x1 - 2 * halo
            if gap > FLUSH_UM and 0 < rows < MIN_ROW_UM:
                fail(f"macro {name}: rows on its {side} side are {rows:.2f} um long, under {MIN_ROW_UM}")
            if side == edges[name] and gap < MIN_PIN_CHANNEL_UM:
                fail(f"macro {name}: its pin channel is {gap:.2f} um wide, under {MIN_PIN_CHANNEL_UM}")

    # counter tables: P row over C row, pairs facing their shared channel
    tables = {}
    for name in macros:
        match = re.search(r"u_counter_tables[./\\]+u_table_([pc])_bank(\d+)", name)
        if match:
            tables[(match.group(1), int(match.group(2)))] = name
    if len(tables) != 8:
        fail(f"found {len(tables)} counter table macros, not 8")
        return
    for table in "pc":
        row = sorted((boxes[tables[(table, b)]][0], tables[(table, b)]) for b in range(4))
        for position, (_, name) in enumerate(row):
            wanted = "east" if position % 2 == 0 else "west"
            if edges[name] != wanted:
                fail(f"counter macro {name} has its pins {edges[name]}, not {wanted} into its pair's channel")
    lowest_p = min(boxes[tables[("p", b)]][1] for b in range(4))
    highest_c = max(boxes[tables[("c", b)]][3] for b in range(4))
    if lowest_p < highest_c:
        fail("table P is not north of table C")
    for bank in range(4):
        if abs(boxes[tables[("p", bank)]][0] - boxes[tables[("c", bank)]][0]) > 0.5:
            fail(f"bank {bank} of table P is not over bank {bank} of table C")
    cluster = [boxes[n] for n in tables.values()]
    cluster_box = (min(b[0] for b in cluster), min(b[1] for b in cluster),
                   max(b[2] for b in cluster), max(b[3] for b in cluster))
    cluster_cx = (cluster_box[0] + cluster_box[2]) / 2
    cluster_cy = (cluster_box[1] + cluster_box[3]) / 2
    if abs(cluster_cx - core_cx) > 0.1 * (core[2] - core[0]) or abs(cluster_cy - core_cy) > 0.1 * (core[3] - core[1]):
        fail("the counter cluster is not in the middle of the core")

    payload = [n for n in macros if re.search(r"u_tracker[./\\]+u_payload", n)]
    buffers = [n for n in macros if re.search(r"u_data_buffer[./\\]", n)]
    if len(payload) != 1 or len(buffers) != 4:
        fail(f"found {len(payload)} payload and {len(buffers)} data buffer macros, not 1 and 4")
        return
    if floorplan_shape == "tall":
        check_tall_macros(boxes, edges, core, halo, cluster_box, payload[0], buffers)
        return

    # tracker payload east of the cluster, data buffer in the south-east, pins west
    for name in payload + buffers:
        if edges[name] != "west":
            fail(f"macro {name} has its pins {edges[name]}, not west")
    if boxes[payload[0]][0] < cluster_box[2]:
        fail("the tracker payload macro is not east of the counter cluster")
    for name in buffers:
        x0, y0, x1, y1 = boxes[name]
        if (x0 + x1) / 2 < core_cx or (y0 + y1) / 2 > core_cy:
            fail(f"data buffer macro {name} is not in the south-east quarter")


def check_tall_macros(boxes, edges, core, halo, cluster_box, payload, buffers):
    core_cx, core_cy = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2

    # the return bus runs south through the bands beside the cluster
    bands = {"west": cluster_box[0] - core[0], "east": core[2] - cluster_box[2]}
    for side, band in bands.items():
        if band - halo < MIN_ROW_UM:
            fail(f"the band {side} of the counter cluster keeps {band - halo:.2f} um of rows, under {MIN_ROW_UM}")
    print(f"counter cluster {cluster_box[2] - cluster_box[0]:.2f} um wide, bands of {bands['west']:.2f} um "
          f"west and {bands['east']:.2f} um east")

    # tracker payload north of the cluster, pins west
    if edges[payload] != "west":
        fail(f"macro {payload} has its pins {edges[payload]}, not west")
    if boxes[payload][1] < cluster_box[3] - 1e-6:
        fail("the tracker payload macro is not north of the counter cluster")

    # data buffer in the north-east, two columns facing their shared channel
    for name in buffers:
        x0, y0, x1, y1 = boxes[name]
        if x0 < core_cx - 1e-6 or y0 < core_cy - 1e-6:
            fail(f"data buffer macro {name} is not in the north-east quarter")
    ordered = sorted(buffers, key=lambda name: boxes[name][0])
    west_column, east_column = ordered[:2], ordered[2:]
    if (abs(boxes[west_column[0]][0] - boxes[west_column[1]][0]) > 0.5
            or abs(boxes[east_column[0]][0] - boxes[east_column[1]][0]) > 0.5
            or max(boxes[n][2] for n in west_column) > min(boxes[n][0] for n in east_column) + 1e-6):
        fail("the data buffer macros do not stand in two columns")
    for column, wanted in ((west_column, "east"), (east_column, "west")):
        for name in column:
            if edges[name] != wanted:
                fail(f"data buffer macro {name} has its pins {edges[name]}, not {wanted} into its column pair's channel")


def check_keepouts(design, masters, halo):
    macros = [box(c, masters) for c in design["components"].values()
              if masters[c["master"]]["class"].startswith("BLOCK") and c["status"]]
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["status"] is None:
            continue
        x0, y0, x1, y1 = box(component, masters)
        for u0, v0, u1, v1 in macros:
            if x0 < u1 + halo - 1e-6 and u0 - halo + 1e-6 < x1 and y0 < v1 + halo - 1e-6 and v0 - halo + 1e-6 < y1:
                fail(f"cell {name} lies inside a macro's {halo} um keep-out")
                break


def check_pins(design, masters, core, floorplan_shape):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    flush = []
    for component in design["components"].values():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            x0, y0, x1, y1 = box(component, masters)
            west, east = x0 - core[0] < 1.0, core[2] - x1 < 1.0
            south, north = y0 - core[1] < 1.0, core[3] - y1 < 1.0
            low_x, high_x = (die[0] if west else x0), (die[2] if east else x1)
            low_y, high_y = (die[1] if south else y0), (die[3] if north else y1)
            for edge, touches, low, high in (("west", west, low_y, high_y), ("east", east, low_y, high_y),
                                             ("south", south, low_x, high_x), ("north", north, low_x, high_x)):
                if touches:
                    flush.append((edge, low, high))
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["x"] is None:
                fail(f"pin {name} is not placed")
                continue
            if layer_number(shape["layer"]) > layer_number(TOP_LAYER):
                fail(f"pin {name} is on {shape['layer']}, above {TOP_LAYER}")
            if shape["use"] in ("POWER", "GROUND"):
                if shape["layer"] != TOP_LAYER:
                    fail(f"supply pin {name} is on {shape['layer']}, not on the {TOP_LAYER} straps")
                continue
            side = pin_side(shape, die)
            along = shape["y"] if side in ("west", "east") else shape["x"]
            if any(side == edge and low <= along <= high for edge, low, high in flush):
                fail(f"pin {name} lies beside a macro flush with the {side} edge")
            empty = [edge for edge, patterns in PIN_SIDES[floorplan_shape] if not patterns]
            if side in empty:
                fail(f"pin {name} is on the {side} edge, which holds no pins")
            else:
                for wanted, patterns in PIN_SIDES[floorplan_shape]:
                    if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                        if side != wanted:
                            fail(f"pin {name} is on the {side} edge, not {wanted}")
                        break
            layer = PIN_LAYERS.get(floorplan_shape, {}).get(side)
            if layer and shape["layer"] != layer:
                fail(f"pin {name} on the {side} edge is on {shape['layer']}, not {layer}")
            if floorplan_shape == "tall":
                middle = die[1] + height / 2
                if any(fnmatch.fnmatchcase(name, p) for p in AHB_PORTS) and shape["y"] > middle:
                    fail(f"AHB pin {name} is not in the south half of the west edge")
                if any(fnmatch.fnmatchcase(name, p) for p in SCAN_PORTS) and shape["y"] < middle:
                    fail(f"scan pin {name} is not in the north half of the west edge")
                if name == "core_clk" and abs(shape["y"] - middle) > CORE_CLK_OFFSET * height:
                    fail(f"core_clk lies {shape['y']:.1f} um along the west edge, not at its middle")
                continue
            if any(fnmatch.fnmatchcase(name, p) for p in AHB_PORTS) and shape["x"] > die[0] + width / 2:
                fail(f"AHB pin {name} is not in the north-west")
            if any(fnmatch.fnmatchcase(name, p) for p in SCAN_PORTS) and shape["x"] < die[0] + width / 2:
                fail(f"scan pin {name} is not in the north-east")
            if name == "core_clk" and abs(shape["x"] - (die[0] + width / 2)) > CORE_CLK_OFFSET * width:
                fail(f"core_clk lies {shape['x']:.1f} um along the north edge, not at its middle")
    supplies = [n for n, s in design["pins"].items() if s[0]["use"] in ("POWER", "GROUND")]
    if len(supplies) < 2:
        fail("the block has no supply pins")
    for layer in design["special_layers"]:
        if layer_number(layer) > layer_number(TOP_LAYER):
            fail(f"supply wires on {layer}, above {TOP_LAYER}")


def check_pin_order(design, path, floorplan_shape):
    """Each edge holds the pins of the table, in the table's order."""
    wanted = {}
    layers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            name, side = fields[:2]
            if side not in ("west", "east", "south", "north"):
                raise Cannot(f"{path}: pin {name} has no edge")
            wanted.setdefault(side, []).append(name)
            if floorplan_shape == "tall":
                if len(fields) < 3 or not fields[2]:
                    raise Cannot(f"{path}: pin {name} has no layer")
                layers[name] = fields[2]
    die = design["die"]
    found = {}
    for name, shapes in design["pins"].items():
        shape = shapes[0]
        if shape["use"] in ("POWER", "GROUND") or shape["x"] is None:
            continue
        side = pin_side(shape, die)
        along = shape["y"] if side in ("west", "east") else shape["x"]
        found.setdefault(side, []).append((along, name))
        if name in layers and shape["layer"] != layers[name]:
            fail(f"pin {name} is on {shape['layer']}, the order table's layer is {layers[name]}")
    for side in sorted(set(wanted) | set(found)):
        names = [name for _, name in sorted(found.get(side, []))]
        if sorted(names) != sorted(wanted.get(side, [])):
            fail(f"the {side} edge holds {len(names)} pins, the order table {len(wanted.get(side, []))} other or more")
            continue
        moved = [f"{a} for {b}" for a, b in zip(names, wanted[side]) if a != b]
        if moved:
            fail(f"the {side} edge leaves the table's order at {len(moved)} places, first {moved[0]}")
    print(f"pin order: {sum(len(v) for v in wanted.values())} pins in the order "
          f"{'and on the layers ' if layers else ''}of {path}")


def check_chains(design, masters, spare_prefix=None):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            if master is None:
                raise Cannot(f"net {net} names an unknown instance {inst}")
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_net = {name: shapes[0]["net"] for name, shapes in design["pins"].items()}
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def master_of(inst):
        return components[inst]["master"]

    def is_pass(inst):
        return re.match(r"(BUF|INV|HB|CKINV)", master_of(inst)) is not None

    def output_net(inst):
        for pin in ("QN", "Q", "Y"):
            if (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    with_port = {}
    for name, net in port_net.items():
        with_port.setdefault(net, []).append(name)

    def clock_port(net, depth=0, seen=None):
        seen = seen if seen is not None else set()
        if net in seen or depth > 16:
            return None
        seen.add(net)
        for name in with_port.get(net, []):
            if name in FUNCTIONAL_CLOCKS:
                return name
        driver = drivers.get(net)
        if driver is None:
            return None
        inst = driver[0]
        pins = ["CLK"] if master_of(inst).startswith("ICG") else [
            p for p, d in masters[master_of(inst)]["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        for pin in pins:
            if (inst, pin) in net_of:
                found = clock_port(net_of[(inst, pin)], depth + 1, seen)
                if found:
                    return found
        return None

    flops = [n for n, c in components.items() if re.match(r"SDF[HL]x", c["master"])]
    # spare flops wait unclocked and off the chains until a metal-only change takes one
    spares = [n for n in flops if spare_prefix and n.startswith(spare_prefix)]
    for spare in spares:
        clock_net = net_of.get((spare, "CLK"))
        if clock_net is None or clock_port(clock_net):
            fail(f"spare flop {spare} has a clock")
        if any((spare, pin) not in net_of for pin in ("D", "SE", "SI")):
            fail(f"spare flop {spare} has an open input")
    flops = [n for n in flops if n not in spares]
    plain = [n for n, c in components.items() if re.match(r"DFF", c["master"])]
    if plain:
        fail(f"{len(plain)} flops have no scan replacement, such as {plain[0]}")
    domain = {}
    for flop in flops:
        clock_net = net_of.get((flop, "CLK"))
        domain[flop] = clock_port(clock_net) if clock_net else None
        if domain[flop] is None:
            fail(f"scan flop {flop} has no functional clock")

    def first_stage(flop):
        net = net_of.get((flop, "D"))
        for _ in range(8):
            if net is None:
                return False
            for name in with_port.get(net, []):
                if name in ASYNCHRONOUS_INPUTS:
                    return True
            driver = drivers.get(net)
            if driver is None:
                return False
            inst = driver[0]
            if inst in domain:
                return domain[inst] != domain[flop]
            if not is_pass(inst):
                return False
            net = net_of.get((inst, "A"))
        return False

    # follow each chain from its scan input, through buffers, to its scan output
    in_chain = set()
    lengths = []
    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        end_net = port_net.get(f"scan_out[{chain}]")
        members = []
        latched = False
        while True:
            frontier, found = [net], []
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited or current is None:
                    continue
                visited.add(current)
                if current == end_net:
                    found.append(("end", None))
                for inst, pin in loads.get(current, []):
                    if pin == "SI" and inst in domain:
                        found.append(("flop", inst))
                    elif pin == "D" and master_of(inst).startswith("DLL"):
                        found.append(("latch", inst))
                    elif is_pass(inst):
                        frontier.append(output_net(inst))
            if len(found) != 1:
                fail(f"chain {chain} forks or breaks after {len(members)} flops")
                break
            kind, inst = found[0]
            if kind == "end":
                break
            if kind == "latch":
                latched = True
                net = output_net(inst)
                continue
            if inst in in_chain or len(members) > len(flops):
                fail(f"chain {chain} loops at {inst}")
                break
            if members and domain[members[-1]] != domain[inst] and not latched:
                fail(f"chain {chain} passes from {domain[members[-1]]} to {domain[inst]} without a lockup latch")
            latched = False
            members.append(inst)
            in_chain.add(inst)
            net = output_net(inst)
        if members and first_stage(members[-1]):
            fail(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
        lengths.append(len(members))
    # scan enable reaches every scan flop through a buffer tree
    reached = set()
    frontier, visited = [port_net.get("scan_en")], set()
    while frontier:
        net = frontier.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        if len(loads.get(net, [])) > MAX_SCAN_ENABLE_FANOUT:
            fail(f"scan enable net {net} drives {len(loads[net])} pins, over {MAX_SCAN_ENABLE_FANOUT}")
        for inst, pin in loads.get(net, []):
            if pin == "SE" and inst in domain:
                reached.add(inst)
            elif is_pass(inst):
                frontier.append(output_net(inst))
    if len(reached) != len(flops):
        fail(f"scan_en reaches {len(reached)} of {len(flops)} scan flops")

    missing = len(flops) - len(in_chain)
    if missing:
        fail(f"{missing} scan flops are in no chain")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        if spread > CHAIN_SPREAD:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    else:
        fail("a scan chain is empty")
    print(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(flops)} scan flops" + (f", {len(spares)} spare flops apart" if spares else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--pin-order", default=None, help="table of pins by edge in the order to keep")
    parser.add_argument("--spare-prefix", default=None, help="name prefix of spare cells, whose flops are counted apart")
    args = parser.parse_args()

    try:
        if args.lef:
            lefs = args.lef
        else:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs += [os.path.join(platform, f"fakeregfile_{size}.lef") for size in ("128x64", "64x64")]
        masters = read_lef(lefs)
        if not masters:
            raise Cannot("no LEF macros read")
        settings = read_config(args.config)
        design = read_def(args.def_file)
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise Cannot(f"{name} is a {component['master']}, which no LEF defines")
        halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
        floorplan_shape = settings.get("FLOORPLAN_SHAPE", "wide")
        if floorplan_shape not in SHAPES:
            raise Cannot(f"FLOORPLAN_SHAPE {floorplan_shape} is none of {', '.join(SHAPES)}")

        check_settings(settings)
        core = check_area(design, masters, settings, floorplan_shape)
        check_macros(design, masters, core, halo, floorplan_shape)
        check_keepouts(design, masters, halo)
        check_pins(design, masters, core, floorplan_shape)
        check_chains(design, masters, args.spare_prefix)
        if args.pin_order:
            check_pin_order(design, args.pin_order, floorplan_shape)
    except (OSError, Cannot, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} misses")
        return 1
    print("check_floorplan: the placement meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
