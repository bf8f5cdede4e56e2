#!/usr/bin/env python3
import argparse
import math

from check_common import CheckError, figure, read_text, run, tool_status

parser = argparse.ArgumentParser()
parser.add_argument("--report", nargs="+", required=True, help="one report of clock_report.tcl a corner")
parser.add_argument("--status", nargs="+", required=True)
parser.add_argument("--insertion-ps", type=float, default=350.0)
parser.add_argument("--skew-ps", type=float, default=80.0)
parser.add_argument("--spread-ps", type=float, default=30.0)
# a leaf net of the tree builder drives a few dozen sinks; more means no tree yet
parser.add_argument("--tree-fanout", type=int, default=64)
parser.add_argument("--regional-gates", type=int, default=15)
args = parser.parse_args()


def parse(path):
    corner = {"gates": []}
    ended = False
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "END":
            ended = True
        elif key == "GATE" and len(fields) == 5:
            late, early, slack = (float(value) if value not in ("", "inf", "-inf") else math.inf
                                  for value in fields[2:])
            corner["gates"].append((fields[1], late, early, slack))
        elif key in ("CORNER", "PARASITICS"):
            corner[key] = " ".join(fields[1:])
        elif key in ("SINKS", "UNTIMED_SINKS", "WIDEST_CLOCK_NET", "LATEST", "EARLIEST_LATE", "EARLIEST", "NOMINAL_LATEST", "SLEW_MAX"):
            corner[key] = fields[1:]
        else:
            raise CheckError(f"unparsed line in {path}: {line[:80]}")
    if not ended:
        raise CheckError(f"{path} ends early")
    return corner


def check():
    misses = []
    if len(args.report) != len(args.status):
        raise CheckError("one status file is needed for each report")
    for status in args.status:
        if tool_status(status) != 0:
            misses.append(f"{status}: the timing session failed")
    for path in args.report:
        corner = parse(path)
        name = corner["CORNER"]
        print(f"corner {name}, parasitics from {corner['PARASITICS']}")
        fanout, net = int(corner["WIDEST_CLOCK_NET"][0]), corner["WIDEST_CLOCK_NET"][1]
        if fanout > args.tree_fanout:
            misses.append(f"{name}: no clock tree built yet, net {net} drives {fanout} clock pins")
            continue
        sinks = int(corner["SINKS"][0])
        if sinks == 0 or int(corner["UNTIMED_SINKS"][0]) != 0:
            misses.append(f"{name}: {corner['UNTIMED_SINKS'][0]} of {sinks} sinks have no clock arrival")
            continue

        latest = float(corner["LATEST"][0])
        earliest_late = float(corner["EARLIEST_LATE"][0])
        earliest = float(corner["EARLIEST"][0])
        if "NOMINAL_LATEST" not in corner:
            raise CheckError(f"{path} has no NOMINAL_LATEST line")
        insertion = float(corner["NOMINAL_LATEST"][0])
        skew = latest - earliest_late
        figure(f"clock_sinks_{name}", sinks)
        figure(f"insertion_max_ps_{name}", insertion)
        figure(f"insertion_max_derated_ps_{name}", latest)
        figure(f"insertion_min_derated_ps_{name}", earliest)
        figure(f"skew_ps_{name}", skew)
        if "SLEW_MAX" not in corner or float(corner["SLEW_MAX"][0]) <= 0:
            raise CheckError(f"{path} has no clock slew at the sinks")
        figure(f"clock_slew_max_ps_{name}", float(corner["SLEW_MAX"][0]))
        # the insertion delay is the tree's own, as the mesh stop's is given; skew keeps the late derate
        if insertion > args.insertion_ps:
            misses.append(f"{name}: insertion {insertion:.1f} ps at {corner['NOMINAL_LATEST'][1]}, limit {args.insertion_ps:.0f}")
        if skew > args.skew_ps:
            misses.append(f"{name}: skew {skew:.1f} ps ({corner['LATEST'][1]} against "
                          f"{corner['EARLIEST_LATE'][1]}), limit {args.skew_ps:.0f}")

        print(f"{'gate':58} {'arrival late':>12} {'arrival early':>13} {'enable slack':>12}")
        for gate, late, early, slack in corner["gates"]:
            print(f"{gate:58} {late:12.1f} {early:13.1f} {slack:12.1f}")
        regional = [gate for gate in corner["gates"] if gate[0].startswith("u_gate_")]
        if len(regional) != args.regional_gates:
            misses.append(f"{name}: {len(regional)} regional gates found, {args.regional_gates} expected")
            continue
        arrivals = [gate[1] for gate in regional]
        spread = max(arrivals) - min(arrivals)
        figure(f"gate_arrival_spread_ps_{name}", spread)
        if spread > args.spread_ps:
            misses.append(f"{name}: regional gate arrivals spread {spread:.1f} ps, limit {args.spread_ps:.0f}")
        slacks = [gate[3] for gate in corner["gates"] if math.isfinite(gate[3])]
        if slacks:
            figure(f"gate_enable_slack_min_ps_{name}", min(slacks))
    return misses


run(check, "clock_report")
