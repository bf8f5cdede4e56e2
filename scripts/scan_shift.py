#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

from check_common import CheckError, figure, read_text, run, tool_status

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
parser.add_argument("--chains", required=True, help="the layout's chain report")
parser.add_argument("--log", required=True, help="log of scripts/scan_shift_tb.sv on the netlist")
parser.add_argument("--status", required=True)
parser.add_argument("--count", type=int, default=16)
parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells")
args = parser.parse_args()

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "reg", "endmodule"}


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def parse_netlist(text):
    masters = {}
    pins = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = clean(name)
        masters[name] = master
        pins[name] = {pin: clean(net) for pin, net in PIN.findall(body) if net.strip()}
        for pin, net in pins[name].items():
            loads[net].append((name, pin))
    aliases = defaultdict(list)
    for target, source in ASSIGN.findall(text):
        aliases[clean(source)].append(clean(target))
    if not masters:
        raise CheckError("no cell instances found in the netlist")
    return masters, pins, loads, aliases


def trace(start, chain, masters, pins, loads, aliases):
    """Follows scan_in[chain] to scan_out[chain]; returns the flop names and the output's inversion."""
    members = []
    latches = 0
    net, parity = start, 0
    visited = set()
    for _ in range(100000):
        found = []
        frontier = [(net, parity)]
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inverted))
            for alias in aliases.get(current, []):
                frontier.append((alias, inverted))
            for name, pin in loads.get(current, []):
                master = masters[name]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inverted))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", name, inverted))
                elif re.match(r"(BUF|HB|CKBUF)", master) and pin == "A":
                    frontier.append((pins[name].get("Y", ""), inverted))
                elif re.match(r"(INV|CKINV)", master) and pin == "A":
                    frontier.append((pins[name].get("Y", ""), inverted ^ 1))
        if len(found) != 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            raise CheckError(f"chain {chain}: after {where} the trace finds {len(found)} next elements "
                             f"({', '.join(item[1] for item in found[:4]) or 'none'})")
        kind, name, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends on {name}")
            return members, parity, latches
        if kind == "flop":
            members.append(name)
            net, parity = pins[name].get("QN", ""), parity ^ 1
        else:
            latches += 1
            net = pins[name].get("Q", "")
    raise CheckError(f"chain {chain} does not end")


def tied_nets(masters, pins, aliases):
    """Nets held by a tie cell or a constant, followed through assigns."""
    tied = {"1'b0", "1'b1"}
    for name, master in masters.items():
        if master.startswith(("TIELO", "TIEHI")):
            tied.update(net for pin, net in pins[name].items() if pin in ("L", "H"))
    frontier = list(tied)
    while frontier:
        for alias in aliases.get(frontier.pop(), []):
            if alias not in tied:
                tied.add(alias)
                frontier.append(alias)
    return tied


def spare_flops(masters, pins, aliases):
    """Spare scan flops: the prefix and a tied clock. A spare whose clock a change has
    taken into use counts as an ordinary flop again."""
    if not args.spare_prefix:
        return set()
    tied = tied_nets(masters, pins, aliases)
    return {name for name, master in masters.items()
            if master.startswith("SDF") and name.startswith(args.spare_prefix) and pins[name].get("CLK") in tied}


def report_chains(text):
    chains = defaultdict(list)
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[1] == "flop":
            chains[int(fields[0])].append(clean(fields[2]))
        elif len(fields) >= 3 and fields[1] == "latch":
            continue
        elif line.strip():
            raise CheckError(f"unparsed line in the chain report: {line.strip()[:80]}")
    return chains


def simulation(text):
    rows = []
    for line in text.splitlines():
        if line.startswith("SCAN END"):
            return rows
        if line.startswith("SCAN "):
            match = re.fullmatch(r"SCAN (\d+) ([01xzXZ]{16}) ([01xzXZ]{16})", line.strip())
            if not match or int(match.group(1)) != len(rows):
                raise CheckError(f"unparsed simulation line: {line.strip()[:80]}")
            rows.append((match.group(2), match.group(3)))
    raise CheckError("the simulation did not reach its end")


def check():
    misses = []
    masters, pins, loads, aliases = parse_netlist(read_text(args.netlist))
    reported = report_chains(read_text(args.chains))
    if sorted(reported) != list(range(args.count)):
        misses.append(f"the chain report lists chains {sorted(reported)}")
    status = tool_status(args.status)
    if status != 0:
        misses.append(f"simulation ended with status {status}")
    rows = simulation(read_text(args.log))
    cycles = len(rows)

    lengths = []
    chained = []
    for chain in range(args.count):
        members, parity, latches = trace(f"scan_in[{chain}]", chain, masters, pins, loads, aliases)
        chained.extend(members)
        length = len(members)
        lengths.append(length)
        figure(f"scan_chain_{chain}_length", length)
        if chain in reported and reported[chain] != members:
            misses.append(f"chain {chain}: {length} flops traced, {len(reported[chain])} in the chain report"
                          + ("" if length != len(reported[chain]) else ", in another order"))
        if 2 * length + 16 > cycles:
            misses.append(f"chain {chain}: {length} flops need more than the {cycles} cycles simulated")
            continue

        bit = 15 - chain
        wrong = 0
        for cycle in range(length, cycles):
            sent = rows[cycle - length][0][bit]
            seen = rows[cycle][1][bit]
            if seen not in "01" or int(seen) != int(sent) ^ parity:
                wrong += 1
        figure(f"scan_chain_{chain}_wrong_bits", wrong)
        if wrong:
            misses.append(f"chain {chain}: {wrong} of {cycles - length} bits at scan_out differ from scan_in "
                          f"{length} cycles earlier{' inverted' if parity else ''}")
        if latches:
            figure(f"scan_chain_{chain}_lockup_latches", latches)

    figure("scan_flops", sum(lengths))
    figure("scan_chain_min", min(lengths))
    figure("scan_chain_max", max(lengths))
    flops = {name for name, master in masters.items() if master.startswith("SDF")}
    spares = spare_flops(masters, pins, aliases)
    figure("scan_flops_in_netlist", len(flops))
    figure("scan_spare_flops", len(spares))
    off_chain = sorted(flops - spares - set(chained))
    if off_chain:
        misses.append(f"{len(off_chain)} ordinary scan flops of the netlist are on no chain "
                      f"({', '.join(off_chain[:4])}{', ...' if len(off_chain) > 4 else ''})")
    return misses


run(check, "scan_shift")
