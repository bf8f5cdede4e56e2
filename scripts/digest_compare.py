#!/usr/bin/env python3
"""Compare the input digests that two runs of the testbench print (lines starting with DIGEST)."""
import argparse
import sys


def digests(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.startswith("DIGEST ")]
    except OSError as error:
        sys.exit(f"digest: cannot read {path}: {error}")
    if not lines:
        sys.exit(f"digest: {path} holds no DIGEST line")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--differ", action="store_true", help="pass only if the two runs drove different inputs")
    arguments = parser.parse_args()
    first = digests(arguments.first)
    second = digests(arguments.second)
    equal = first == second
    mismatch = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
    if equal:
        print(f"digest: {len(first)} lines equal, last '{first[-1]}'")
    else:
        print(f"digest: the runs differ from line {mismatch + 1}:")
        print(f"  {arguments.first}: {first[mismatch] if mismatch < len(first) else '(no line)'}")
        print(f"  {arguments.second}: {second[mismatch] if mismatch < len(second) else '(no line)'}")
    if arguments.differ:
        return 0 if not equal else 1
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
