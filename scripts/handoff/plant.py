#!/usr/bin/env python3
"""Broken copies of the hand-off views for make handoff-faults: the first signal pin moved
by 0.5 um, the first scan input moved 10 um along its edge, the first VSS strap moved onto
the next bump column, or a timing model with the clock-tree latency of its raw model."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty import LibertyError, Model, table_values  # noqa: E402

LEF_FAULTS = {
    "moved-pin": (r"(PIN (?!VDD|VSS)\S+.*?RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)", 0.5),
    "moved-scan-port": (r"(PIN scan_in\[0\].*?RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)", 10.0),
    "moved-strap": (r"(PIN VSS.*?LAYER M9 ;\s+RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)", 50.0),
}


def shift(match, step):
    values = [float(value) for value in match.group(2).split()]
    values[0] += step
    values[2] += step
    return match.group(1) + " ".join(f"{value:g}" for value in values)


def raw_latency(text, raw_path):
    model = Model("model", text)
    raw = {}
    for arc in Model(raw_path).arcs():
        if arc.kind and arc.kind.startswith("tree"):
            for transition, table in arc.tables().items():
                raw[arc.key(transition)] = table_values(table)[0]
    edits = []
    for arc in model.arcs():
        if arc.kind and arc.kind.startswith("tree"):
            for transition, table in arc.tables().items():
                values = raw.get(arc.key(transition))
                if values is None:
                    raise LibertyError(f"{raw_path} has no {' '.join(arc.key(transition))}")
                edits.append((table_values(table)[1], '"' + ",".join(f"{value:.5f}" for value in values) + '"'))
    if not edits:
        raise LibertyError("no clock-tree latency arcs")
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(LEF_FAULTS) + ["raw-latency"])
    parser.add_argument("view", help="the LEF, or the timing model for raw-latency")
    parser.add_argument("out")
    parser.add_argument("--raw", help="the raw model from write_timing_model, for raw-latency")
    args = parser.parse_args()
    with open(args.view) as handle:
        text = handle.read()
    if args.fault == "raw-latency":
        if not args.raw:
            sys.exit("plant: raw-latency needs --raw")
        try:
            broken = raw_latency(text, args.raw)
        except (LibertyError, OSError, ValueError) as error:
            sys.exit(f"plant: {error}")
    else:
        pattern, step = LEF_FAULTS[args.fault]
        broken, count = re.subn(pattern, lambda match: shift(match, step), text, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"plant: no place for {args.fault} in {args.view}")
    with open(args.out, "w") as handle:
        handle.write(broken)


if __name__ == "__main__":
    main()
