#!/usr/bin/env python3
"""Fold the on-chip variation derates into a timing model from write_timing_model, which
leaves them out: every setup and hold figure takes the value measured with the derates,
and every clock-to-output table moves by the difference at the port's sign-off load."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty import LibertyError, Model, fail, interpolate, read_figures, read_loads, table_index, table_values  # noqa: E402

CHECKS = ("setup", "hold")
PASSED = ("min_clock_tree_path", "max_clock_tree_path")


def mend(text):
    # write_timing_model ends the cell's area without a semicolon
    return re.sub(r"^(\s*area : [\d.]+)[ \t]*$", r"\1;", text, count=1, flags=re.M)


def fold(model, figures, loads):
    edits = []
    used = set()
    missing = []
    for arc in model.arcs():
        if arc.kind is None:
            if arc.timing_type in PASSED:
                continue
            raise LibertyError(f"{arc.pin}: no fold for timing_type {arc.timing_type}")
        for transition, table in arc.tables().items():
            key = (arc.kind, arc.pin, transition, arc.clock, arc.edge)
            if key not in figures:
                missing.append(" ".join(key))
                continue
            used.add(key)
            values, span = table_values(table)
            if arc.kind in CHECKS:
                if len(values) != 1:
                    raise LibertyError(f"{arc.pin} {arc.timing_type}: a check table with {len(values)} values")
                folded = [figures[key]]
            else:
                if arc.pin not in loads:
                    raise LibertyError(f"{arc.pin}: the SDC sets no load")
                load = model.capacitance(arc.pin) + loads[arc.pin]
                shift = figures[key] - interpolate(table_index(table), values, load)
                folded = [value + shift for value in values]
            edits.append((span, '"' + ",".join(f"{value:.5f}" for value in folded) + '"'))
    unused = sorted(" ".join(key) for key in figures if key not in used)
    return edits, missing, unused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--figures", required=True, help="boundary figures measured with the derates")
    parser.add_argument("--sdc", required=True, help="the mode's hand-off SDC, for the port loads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.raw) as handle:
            text = mend(handle.read())
        model = Model(args.raw, text)
        edits, missing, unused = fold(model, read_figures(args.figures), read_loads(args.sdc))
    except (LibertyError, OSError, ValueError) as error:
        fail(f"fold_derates: {error}")
    if missing or unused:
        for key in missing[:20]:
            print(f"fold_derates: model arc without a measured figure: {key}", file=sys.stderr)
        for key in unused[:20]:
            print(f"fold_derates: measured figure without a model arc: {key}", file=sys.stderr)
        fail(f"fold_derates: {len(missing)} arcs unmeasured, {len(unused)} figures unused in {args.raw}")

    comment = model.library.attributes.get("comment")
    if not comment:
        fail(f"fold_derates: {args.raw} has no comment attribute")
    edits.append((comment[0][1], '"written by flow/handoff.tcl with write_timing_model and scripts/handoff/fold_derates.py, '
                                 'derates folded in"'))
    text = model.text
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(args.out + ".part", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".part", args.out)
    print(f"fold_derates: {args.out}: {len(edits) - 1} tables folded")


if __name__ == "__main__":
    main()
