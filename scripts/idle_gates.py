#!/usr/bin/env python3
import argparse
import pathlib
import re

from check_common import CheckError, read_text, figure, tool_status, run

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder with TEST.log and TEST.status of each run")
parser.add_argument("--tests", nargs="+", required=True)
parser.add_argument("--testbench", help="testbench whose list of tests must match --tests")
parser.add_argument("--entry-gates", type=int, help="write-strobe gates that scripts/entry_gates_check.sv must report")
args = parser.parse_args()

ENTRY_GATES = re.compile(r"^entry gates: (\d+) write-strobe gates, (\d+) idle cycles checked$")
GATES = re.compile(r"^gates: (\d+) idle cycles in (\d+) windows checked, "
                   r"a gate open at most (\d+) cycles after the last port activity \((\d+) allowed\)$")


def bench_tests(path):
    text = read_text(path)
    block = re.search(r"task automatic run_test\(\);.*?case \(test\)(.*?)endcase", text, re.S) or \
        re.search(r"task automatic run_named\(input string name\);.*?case \(name\)(.*?)endcase", text, re.S)
    if not block:
        raise CheckError(f"no case over the tests in {path}")
    names = re.findall(r'^\s*"(\w+)"\s*:', block.group(1), re.M)
    if not names:
        raise CheckError(f"no test names in the case of {path}")
    return names


def judge(test, folder):
    misses = []
    status = tool_status(folder / f"{test}.status")
    if status != 0:
        misses.append(f"{test}: simulation ended with status {status}")
    log = read_text(folder / f"{test}.log")
    failures = [line for line in log.splitlines() if line.startswith("BENCH FAIL")]
    for line in failures[:3]:
        misses.append(f"{test}: {line}")
    if len(failures) > 3:
        misses.append(f"{test}: {len(failures) - 3} more BENCH FAIL lines")
    if not any(line.strip() == "BENCH PASS" for line in log.splitlines()):
        misses.append(f"{test}: no BENCH PASS")

    summaries = [line for line in log.splitlines() if line.startswith("gates:")]
    if len(summaries) != 1:
        misses.append(f"{test}: {len(summaries)} gate summaries, one expected (is GATE_CHECK defined?)")
        return misses, None
    match = GATES.match(summaries[0].strip())
    if not match:
        misses.append(f"{test}: unparsed gate summary: {summaries[0]}")
        return misses, None
    cycles, windows, trail, allowed = (int(value) for value in match.groups())
    if cycles == 0:
        misses.append(f"{test}: no idle cycle was checked")
    print(f"{test:14} {cycles:6} idle cycles {windows:4} windows  gate open up to {trail} cycles after the ports ({allowed} allowed)")
    if args.entry_gates is not None:
        entry = [line.strip() for line in log.splitlines() if line.startswith("entry gates:")]
        found = ENTRY_GATES.match(entry[0]) if len(entry) == 1 else None
        if not found:
            misses.append(f"{test}: {len(entry)} entry gate summaries, one of the form 'entry gates: N write-strobe gates, "
                          f"C idle cycles checked' expected")
        # the testbench counts at the falling edge and this check at the next rising one, so the
        # run may end between the two
        elif int(found.group(1)) != args.entry_gates or abs(int(found.group(2)) - cycles) > 1:
            misses.append(f"{test}: entry gate check saw {found.group(1)} gates in {found.group(2)} cycles, "
                          f"{args.entry_gates} gates in {cycles} cycles expected")
    return misses, cycles


def check():
    misses = []
    folder = pathlib.Path(args.dir)
    if args.testbench:
        expected = bench_tests(args.testbench)
        for name in sorted(set(expected) - set(args.tests)):
            misses.append(f"test {name} of the testbench is not run")
        for name in sorted(set(args.tests) - set(expected)):
            misses.append(f"test {name} is not in the testbench")

    total = 0
    for test in args.tests:
        try:
            test_misses, cycles = judge(test, folder)
        except CheckError as error:
            test_misses, cycles = [f"{test}: {error}"], None
        misses += test_misses
        total += cycles or 0
    figure("idle_gate_runs", len(args.tests))
    figure("idle_gate_cycles", total)
    return misses


run(check, "idle_gates")
