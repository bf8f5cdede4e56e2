#!/usr/bin/env python3
import argparse
import re

from check_common import CheckError, figure, number, read_figures, read_text, run

parser = argparse.ArgumentParser()
parser.add_argument("--workload-log", required=True)
parser.add_argument("--saif", required=True, help="activity of the full-load window on the netlist")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty views of the SRAM macros")
parser.add_argument("--added-mw", type=float, default=2.5)
args = parser.parse_args()

CLOCK_PINS = ("rclk", "wclk")


def edge_energy(path):
    """Largest rise and fall energy in pJ of each clock pin, by cell."""
    text = read_text(path)
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or 'voltage_unit : "1V"' not in text:
        raise CheckError(f"{path}: energy is not in pJ")
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    if not cell:
        raise CheckError(f"{path} has no cell")
    energies = {}
    for pin in CLOCK_PINS:
        block = re.search(rf"pin\s*\(\s*{pin}\s*\)(.*?)\bpin\s*\(", text, re.S)
        if not block:
            raise CheckError(f"{path} has no pin {pin}")
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block.group(1))
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block.group(1))
        if not rise or not fall:
            raise CheckError(f"{path}: pin {pin} has no rise and fall energy")
        energies[pin] = (max(map(float, rise.group(1).split(","))), max(map(float, fall.group(1).split(","))))
    return cell.group(1), energies


def macro_toggles(path):
    text = read_text(path)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration or not re.search(r"\(TIMESCALE\s+1\s*ps\)", text):
        raise CheckError(f"{path} has no DURATION in ps")
    toggles = {}
    for match in re.finditer(r"\(INSTANCE\s+(\S*u_macro)\s*\(NET(.*?)\n\)", text, re.S):
        name = match.group(1).replace("\\", "")
        counts = dict(re.findall(r"\((\w+)\s+\(T0 \d+\)\s*\(T1 \d+\)\s*\(TX \d+\)\s*\(TC (\d+)\)\)", match.group(2)))
        if not all(pin in counts for pin in CLOCK_PINS):
            raise CheckError(f"{path}: {name} has no activity on {CLOCK_PINS}")
        toggles[name] = {pin: int(counts[pin]) for pin in CLOCK_PINS}
    return float(duration.group(1)), toggles


def check():
    misses = []
    log = read_text(args.workload_log)
    figures = read_figures(log)
    for name in ("requests_per_cycle", "read_gbps", "read_gbps_at_128"):
        figure(name, number(figures, name, args.workload_log))

    energies = dict(edge_energy(path) for path in args.lib)
    duration, toggles = macro_toggles(args.saif)
    if len(toggles) != 13:
        misses.append(f"{len(toggles)} SRAM macros in the activity, 13 expected")
    print(f"{'macro':48} {'rclk MHz':>9} {'wclk MHz':>9} {'clock mW':>9} {'total mW':>9}")
    for name, counts in sorted(toggles.items()):
        cell = "fakeregfile_128x64" if "counter_tables" in name else "fakeregfile_64x64"
        clock_mw = 0.0
        rates = []
        for pin in CLOCK_PINS:
            rise, fall = energies[cell][pin]
            clock_mw += counts[pin] / 2 * (rise + fall) / duration * 1e3
            rates.append(counts[pin] / 2 / duration * 1e6)
        total = clock_mw + args.added_mw
        print(f"{name:48} {rates[0]:9.1f} {rates[1]:9.1f} {clock_mw:9.2f} {total:9.2f}")
        figure(f"sram_mw_{name}", total)
    return misses


run(check, "figures")
