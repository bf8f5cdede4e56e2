#!/usr/bin/env python3
import argparse

from check_common import CheckError, figure, run
from layout_def import read_def, read_lefs

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--utilization", type=float, default=53.0)
# the floorplan is sized for 53% from the synthesized area, and the tree, repair and
# row snapping move it by about a point, so two points either way are accepted
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--aspect-min", type=float, default=1.7)
parser.add_argument("--aspect-max", type=float, default=1.9)
# a block for a turned slot is as many times taller than wide
parser.add_argument("--tall", action="store_true", help="aspect is height over width")
args = parser.parse_args()


def check():
    misses = []
    macros, sites = read_lefs(args.lef)
    layout = read_def(args.def_file)
    scale = layout["scale"]

    # core: the rows' bounding box
    if not layout["rows"]:
        raise CheckError("the layout has no rows")
    left = min(row[1] for row in layout["rows"]) / scale
    bottom = min(row[2] for row in layout["rows"]) / scale
    right = max((row[1] + row[3] * row[4]) / scale for row in layout["rows"])
    top = max(row[2] / scale + sites[row[0]][1] for row in layout["rows"])
    core_area = (right - left) * (top - bottom)

    cell_area = macro_area = tap_area = 0.0
    unplaced = 0
    for name, master, placed in layout["components"]:
        if master not in macros:
            raise CheckError(f"{name}: master {master} is in no LEF given")
        kind, width, height = macros[master]
        if not placed:
            unplaced += 1
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind == "CORE WELLTAP":
            tap_area += width * height
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cell_area += width * height
    if unplaced:
        misses.append(f"{unplaced} components are not placed")

    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    x0, y0, x1, y1 = layout["die"]
    aspect = (y1 - y0) / (x1 - x0) if args.tall else (x1 - x0) / (y1 - y0)
    figure("core_width_um", right - left)
    figure("core_height_um", top - bottom)
    figure("core_area_um2", core_area)
    figure("cell_area_um2", cell_area)
    figure("tap_area_um2", tap_area)
    figure("macro_area_um2", macro_area)
    figure("utilization_pct", utilization)
    figure("die_width_um", x1 - x0)
    figure("die_height_um", y1 - y0)
    figure("die_aspect", aspect)
    figure("core_aspect", (top - bottom) / (right - left) if args.tall else (right - left) / (top - bottom))
    if abs(utilization - args.utilization) > args.tolerance:
        misses.append(f"utilization {utilization:.1f}% is outside {args.utilization:.0f} +/- {args.tolerance:.0f}")
    if not args.aspect_min <= aspect <= args.aspect_max:
        misses.append(f"die aspect {aspect:.2f} ({'height to width' if args.tall else 'width to height'}) "
                      f"is outside {args.aspect_min} to {args.aspect_max}")
    return misses


run(check, "utilization_aspect")
