#!/usr/bin/env python3
import argparse

from check_common import CheckError, figure, run
from layout_def import read_def, read_lefs

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, default=35.0)
args = parser.parse_args()


def check():
    macros, _ = read_lefs(args.lef)
    layout = read_def(args.def_file)
    flavors = {"R": 0, "L": 0, "SL": 0}

    # logic cells only: taps, fillers and decaps carry no flavor choice
    for name, master, placed in layout["components"]:
        if master not in macros:
            raise CheckError(f"{name}: master {master} is in no LEF given")
        kind = macros[master][0]
        if kind.startswith("BLOCK") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if not placed:
            raise CheckError(f"{name} is not placed")
        flavor = master.rsplit("_", 1)[-1]
        if flavor not in flavors:
            raise CheckError(f"{name}: no threshold flavor in the name {master}")
        flavors[flavor] += 1

    total = sum(flavors.values())
    if total == 0:
        raise CheckError("no standard cells placed")
    share = 100.0 * flavors["SL"] / total
    figure("placed_cells", total)
    figure("rvt_cells", flavors["R"])
    figure("lvt_cells", flavors["L"])
    figure("slvt_cells", flavors["SL"])
    figure("slvt_pct", share)
    return [f"SLVT share {share:.1f}% is over {args.limit_pct:.0f}%"] if share > args.limit_pct else []


run(check, "slvt_share")
