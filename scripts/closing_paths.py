#!/usr/bin/env python3
import argparse
import pathlib
import sys
from collections import defaultdict

from check_common import CheckError, read_text

parser = argparse.ArgumentParser()
parser.add_argument("--setup", required=True, help="the functional session at the slow corner")
parser.add_argument("--hold", nargs="+", required=True, help="the hold sessions at the fast corner, one a mode")
parser.add_argument("--run", required=True, help="name of the run that made the layout, such as route-03")
parser.add_argument("--text", required=True)
parser.add_argument("--rst", required=True)
args = parser.parse_args()

FIELDS = {"MODE": 1, "CORNER": 1, "CHECK": 1, "LAYOUT": 1, "SPEF": 1, "UNANNOTATED_DRIVERS": 2, "OPEN_SPARE_OUTPUTS": 1, "REGISTERS": 2,
          "LOOP_REGISTERS": 4, "COUNT_REGISTERS": 1, "BUFFER_PINS": 3, "THROUGH_PINS": 1, "GROUP": 2, "PATH": 7, "END": 0}

SETUP_GROUPS = {
    "reg2reg": "register to register",
    "in2reg": "input to register",
    "reg2out": "register to output",
    "sram": "to or from an SRAM macro",
}
WATCH_GROUPS = {
    "counts_core": "count increments inside core_clk",
    "counts_hclk": "count writes from hclk, on the crossing bound",
    "head_copy": "into the order queue's head copy",
    "buffer_write_gates": "data buffer write gate enables",
    "buffer_read_rows": "data buffer read address",
    "buffer_write_rows": "data buffer write address",
}
LOOP_GROUPS = {
    "loop_closure": "head back into the head values",
    "loop_tables": "head to the table write pins",
    "loop_previous": "head to the held previous training",
    "loop_all": "every path from the head",
}


def parse(path, check):
    report = {"groups": defaultdict(list), "declared": {}}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        if FIELDS.get(key) != len(values):
            raise CheckError(f"unparsed line {number} of {path}: {line[:100]}")
        if key == "END":
            ended = True
        elif key == "GROUP":
            report["declared"][values[0]] = int(values[1])
        elif key == "PATH":
            group, rank, slack, start, end, start_clock, end_clock = values
            report["groups"][group].append({"slack": float(slack), "start": start, "end": end,
                                            "clocks": f"{start_clock} to {end_clock}"})
        else:
            report[key] = values
    if not ended:
        raise CheckError(f"{path} ends early")
    if report.get("CHECK", [""])[0] != check:
        raise CheckError(f"{path} is not a {check} report")
    for group, count in report["declared"].items():
        if count == 0 or len(report["groups"][group]) != count:
            raise CheckError(f"{path}: the group {group} is empty or cut short")
    return report


def need(report, group, path):
    if not report["groups"].get(group):
        raise CheckError(f"{path} has no {group} paths")
    return report["groups"][group]


def literal(text):
    return f"``{text}``"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def macro(pin):
    return "u_macro/" in pin


def main():
    setup = parse(args.setup, "setup")
    holds = [parse(path, "hold") for path in args.hold]
    corner = setup["CORNER"][0]
    text = [f"closing paths of run {args.run}", f"layout {setup['LAYOUT'][0]}"]
    for report in [setup] + holds:
        text.append(f"{report['MODE'][0]} at {report['CORNER'][0]} ({report['CHECK'][0]}): parasitics "
                    f"{report['SPEF'][0]}, {report['UNANNOTATED_DRIVERS'][0]} of {report['UNANNOTATED_DRIVERS'][1]} "
                    "drivers without parasitics")
    text.append("")
    rst = [f".. Written by scripts/closing_paths.py from the timing sessions of scripts/closing_paths.tcl on run "
           f"{args.run}, for the run records.", ""]

    # setup by group
    setup["groups"]["sram"] = sorted(need(setup, "sram_from", args.setup) + need(setup, "sram_to", args.setup),
                                     key=lambda path: path["slack"])[:5]
    setup_rows = []
    text.append(f"setup in {setup['MODE'][0]} at {corner}, five worst endpoints of each group (ps)")
    for group, title in SETUP_GROUPS.items():
        paths = need(setup, group, args.setup)
        text.append(f"  {title}")
        for path in paths:
            text.append(f"    {path['slack']:8.1f}  {path['start']} -> {path['end']}  ({path['clocks']})")
            note = ", estimate" if macro(path["start"]) or macro(path["end"]) else ""
            setup_rows.append([title, literal(path["start"]), literal(path["end"]), f"{path['slack']:.1f}{note}"])
    text.append("")
    rst += list_table(f"Worst setup paths in {setup['MODE'][0]} at {corner} ({args.run})",
                      ["group", "start", "end", "slack (ps)"], setup_rows)

    # hold in each mode
    hold_rows = []
    for report, path_name in zip(holds, args.hold):
        mode, hold_corner = report["MODE"][0], report["CORNER"][0]
        every = need(report, "hold", path_name)
        registers = need(report, "hold_registers", path_name)
        text.append(f"hold in {mode} at {hold_corner}, five worst endpoints (ps)")
        for path in every:
            text.append(f"    {path['slack']:8.1f}  {path['start']} -> {path['end']}  ({path['clocks']})")
        text.append("  at register and macro pins alone")
        for path in registers:
            text.append(f"    {path['slack']:8.1f}  {path['start']} -> {path['end']}  ({path['clocks']})")
        # the register rows follow any check on a clock cell that pushed them out of the five worst
        at_registers = {(path["start"], path["end"]) for path in registers}
        listed = {(path["start"], path["end"]) for path in every}
        for path in every + [path for path in registers if (path["start"], path["end"]) not in listed]:
            kind = "register or macro" if (path["start"], path["end"]) in at_registers else "clock cell"
            hold_rows.append([f"{mode}, {hold_corner}", literal(path["start"]), literal(path["end"]), kind,
                              f"{path['slack']:.1f}"])
        text.append("")
    rst += list_table(f"Worst hold paths ({args.run})", ["mode, corner", "start", "end", "end pin", "slack (ps)"],
                      hold_rows)

    # training loop
    if "LOOP_REGISTERS" not in setup:
        raise CheckError(f"{args.setup} does not name the training loop's registers")
    head, values, tables, previous = setup["LOOP_REGISTERS"]
    text.append(f"training loop in {setup['MODE'][0]} at {corner}: {head} head registers ({values} of them "
                f"values), {tables} table macros, {previous} held previous-training registers")
    loop_rows = []
    worst = None
    for group, title in LOOP_GROUPS.items():
        paths = need(setup, group, args.setup)
        text.append(f"  {title}")
        for path in paths:
            text.append(f"    {path['slack']:8.1f}  {path['start']} -> {path['end']}")
        first = paths[0]
        note = ", estimate" if macro(first["end"]) else ""
        loop_rows.append([title, literal(first["start"]), literal(first["end"]), f"{first['slack']:.1f}{note}"])
        if worst is None or first["slack"] < worst["slack"]:
            worst = first
    text.append(f"worst path of the training loop: {worst['slack']:.1f} ps, {worst['start']} -> {worst['end']}")
    text.append("")
    rst += list_table(f"Training loop, setup in {setup['MODE'][0]} at {corner} ({args.run})",
                      ["paths", "start", "end", "slack (ps)"], loop_rows)
    rst.append("Slacks marked as estimates end at or start from an SRAM pin, whose view is typical only.")
    rst.append("")

    # the counts
    if "COUNT_REGISTERS" not in setup:
        raise CheckError(f"{args.setup} does not name the count registers")
    counts = need(setup, "counts", args.setup)
    text.append(f"count registers in {setup['MODE'][0]} at {corner}: {setup['COUNT_REGISTERS'][0]} registers, "
                f"five worst endpoints (ps)")
    for path in counts:
        text.append(f"    {path['slack']:8.1f}  {path['start']} -> {path['end']}  ({path['clocks']})")
    text.append("")
    rst += list_table(f"Count registers, setup in {setup['MODE'][0]} at {corner} ({args.run})",
                      ["start", "end", "clocks", "slack (ps)"],
                      [[literal(path["start"]), literal(path["end"]), path["clocks"], f"{path['slack']:.1f}"]
                       for path in counts])

    # the paths that a shorter core_clk period takes first, worst of each
    watch_rows = []
    text.append(f"paths that a shorter period takes first, in {setup['MODE'][0]} at {corner} (ps)")
    for group, title in WATCH_GROUPS.items():
        first = need(setup, group, args.setup)[0]
        text.append(f"    {first['slack']:8.1f}  {title}: {first['start']} -> {first['end']}")
        watch_rows.append([title, literal(first["start"]), literal(first["end"]), f"{first['slack']:.1f}"])
    text.append("")
    rst += list_table(f"Paths that a shorter period takes first, setup in {setup['MODE'][0]} at {corner} ({args.run})",
                      ["paths", "start", "end", "slack (ps)"], watch_rows)
    rst.append("")

    for path, content in ((args.text, text), (args.rst, rst)):
        path = pathlib.Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(content) + "\n")
    print("\n".join(text))


try:
    main()
except CheckError as error:
    print(f"closing_paths: {error}")
    sys.exit(1)
