#!/usr/bin/env python3
import argparse
import re

from check_common import read_figures, read_text, number, figure, tool_status, run

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--status", required=True)
parser.add_argument("--gates", type=int, required=True, help="clock gate cells in the design")
parser.add_argument("--netlist", help="netlist whose clock gate cells are counted as well")
parser.add_argument("--requests", type=int, default=24)
args = parser.parse_args()


def check():
    misses = []
    log = read_text(args.log)
    status = tool_status(args.status)
    if status != 0:
        misses.append(f"simulation ended with status {status}")
    if "XCHECK END" not in log:
        misses.append("the bench did not reach its end")
    figures = read_figures(log)

    expected_gates = args.gates
    if args.netlist:
        cells = len(re.findall(r"^\s*ICG\w+\s", read_text(args.netlist), re.M))
        figure("netlist_clock_gates", cells)
        if cells != expected_gates:
            misses.append(f"netlist has {cells} clock gate cells, the design {expected_gates}")

    watched = number(figures, "gates_watched", args.log)
    figure("gates_watched", int(watched))
    if watched != expected_gates:
        misses.append(f"{int(watched)} clock gates watched of {expected_gates}")

    requests = number(figures, "xcheck_requests", args.log)
    figure("xcheck_requests", int(requests))
    if requests < args.requests:
        misses.append(f"only {int(requests)} of {args.requests} requests accepted")
    for name in ("xcheck_reads", "xcheck_data_beats"):
        value = number(figures, name, args.log)
        figure(name, int(value))
        if value <= 0:
            misses.append(f"{name} is 0, so the read path was not exercised")

    for name in ("unknown_core_output_cycles", "unknown_ahb_output_cycles", "unknown_gate_enables"):
        value = number(figures, name, args.log)
        figure(name, int(value))
        if value != 0:
            misses.append(f"{name} {int(value)}")
    for line in log.splitlines():
        if line.startswith("XCHECK unknown"):
            print(line)
    return misses


run(check, "xcheck")
