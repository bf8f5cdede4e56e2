#!/usr/bin/env python3
import argparse
import re

from check_common import CheckError, figure, read_text, run, tool_status

parser = argparse.ArgumentParser()
parser.add_argument("--full", required=True, help="power report of the full-load window")
parser.add_argument("--idle", required=True, help="power report of the idle window")
parser.add_argument("--simulation", nargs=2, required=True, help="logs of the two windows' netlist runs")
parser.add_argument("--status", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--missing-pct", type=float, default=5.0)
args = parser.parse_args()


def cell_power(path):
    """Standard-cell power in mW: the total without the macros and pads."""
    text = read_text(path)
    if "POWER REPORT END" not in text:
        raise CheckError(f"{path} ends early")
    activity = re.search(r"^ACTIVITY nets (\d+) missing (\d+)", text, re.M)
    if not activity:
        raise CheckError(f"{path} does not say how many nets got an activity")
    found, missing = map(int, activity.groups())
    if found == 0 or 100.0 * missing / (found + missing) > args.missing_pct:
        raise CheckError(f"{path}: {missing} nets of the activity file are not in the layout")
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"{path} has no {group} row")
        rows[group] = float(match.group(4)) * 1e3
    return rows["Total"] - rows["Macro"] - rows["Pad"], rows


def check():
    misses = []
    for status in args.status:
        if tool_status(status) != 0:
            misses.append(f"{status}: a step failed")
    for log in args.simulation:
        if "POWER WINDOW END" not in read_text(log):
            misses.append(f"{log}: the netlist run did not reach the end of its window")
    full, full_rows = cell_power(args.full)
    idle, idle_rows = cell_power(args.idle)
    for name, rows in (("full", full_rows), ("idle", idle_rows)):
        for group in ("Sequential", "Combinational", "Clock", "Macro"):
            figure(f"{name}_{group.lower()}_mw", rows[group])
    figure("full_cell_power_mw", full)
    figure("idle_cell_power_mw", idle)
    if full <= 0:
        raise CheckError("no standard-cell power in the full-load window")
    share = 100.0 * idle / full
    figure("idle_share_pct", share)
    if share > args.limit_pct:
        misses.append(f"idle standard-cell power is {share:.1f}% of full load, limit {args.limit_pct:.0f}%")
    return misses


run(check, "idle_power")
