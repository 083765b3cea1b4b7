#!/usr/bin/env python3
"""Broken copies of the hand-off LEF for make handoff-faults: the first signal pin moved
by 0.5 um, or the first VSS strap moved onto the next bump column."""
import argparse
import re
import sys


def shift(match, step):
    values = [float(value) for value in match.group(2).split()]
    values[0] += step
    values[2] += step
    return match.group(1) + " ".join(f"{value:g}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["moved-pin", "moved-strap"])
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.lef) as handle:
        text = handle.read()
    if args.fault == "moved-pin":
        pattern = r"(PIN (?!VDD|VSS)\S+.*?RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)"
        step = 0.5
    else:
        pattern = r"(PIN VSS.*?LAYER M9 ;\s+RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)"
        step = 50.0
    broken, count = re.subn(pattern, lambda match: shift(match, step), text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"plant: no place for {args.fault} in {args.lef}")
    with open(args.out, "w") as handle:
        handle.write(broken)


if __name__ == "__main__":
    main()
