#!/usr/bin/env python3
"""Fold the on-chip variation derates into a timing model from write_timing_model, which
leaves them out: every setup, hold and clock-tree latency figure takes the value measured
with the derates, and every clock-to-output table moves by the difference at the port's
sign-off load. The early model is the same but for its clock-to-output tables, which move
to the earliest clock to output instead of the latest."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty import LibertyError, Model, fail, interpolate, read_figures, read_loads, table_index, table_values  # noqa: E402

SCALARS = ("setup", "hold", "tree_min", "tree_max")


def mend(text):
    # write_timing_model ends the cell's area without a semicolon
    return re.sub(r"^(\s*area : [\d.]+)[ \t]*$", r"\1;", text, count=1, flags=re.M)


def fold(model, figures, loads, early):
    output_kind = "early_output" if early else "output"
    edits = []
    used = set()
    missing = []
    dropped = []
    for arc in model.arcs():
        if arc.kind is None:
            raise LibertyError(f"{arc.pin}: no fold for timing_type {arc.timing_type}")
        keys = [arc.key(transition) for transition in arc.tables()]
        unchecked = [("unchecked_hold",) + key[1:] in figures for key in keys]
        if arc.kind == "hold" and all(unchecked):
            # write_timing_model writes a hold arc where the flat timing has none, because an
            # exception makes that hold false: the arc is left out of the model
            for key in keys:
                if key in figures:
                    raise LibertyError(f"{' '.join(key)}: measured and also unchecked")
            start, end = arc.group.span
            line_start = model.text.rfind("\n", 0, start) + 1
            line_end = model.text.find("\n", end) + 1
            if not model.text[line_start:start].strip() and not model.text[end:line_end].strip():
                start, end = line_start, line_end
            edits.append(((start, end), ""))
            dropped.append(f"{arc.pin} to {arc.clock} {arc.edge}")
            continue
        for transition, table in arc.tables().items():
            key = arc.key(transition)
            if arc.kind == "output":
                key = (output_kind,) + key[1:]
            if key not in figures:
                missing.append(" ".join(key))
                continue
            used.add(key)
            values, span = table_values(table)
            if arc.kind in SCALARS:
                if len(values) != 1:
                    raise LibertyError(f"{arc.pin} {arc.timing_type}: a scalar table with {len(values)} values")
                folded = [figures[key]]
            else:
                if arc.pin not in loads:
                    raise LibertyError(f"{arc.pin}: the SDC sets no load")
                load = model.capacitance(arc.pin) + loads[arc.pin]
                shift = figures[key] - interpolate(table_index(table), values, load)
                folded = [value + shift for value in values]
            edits.append((span, '"' + ",".join(f"{value:.5f}" for value in folded) + '"'))
    kinds = set(SCALARS) | {output_kind}
    unused = sorted(" ".join(key) for key in figures if key[0] in kinds and key not in used)
    return edits, missing, unused, dropped


def write(model, figures, loads, early, path):
    edits, missing, unused, dropped = fold(model, figures, loads, early)
    if missing or unused:
        for key in missing[:20]:
            print(f"fold_derates: model arc without a measured figure: {key}", file=sys.stderr)
        for key in unused[:20]:
            print(f"fold_derates: measured figure without a model arc: {key}", file=sys.stderr)
        fail(f"fold_derates: {len(missing)} arcs unmeasured, {len(unused)} figures unused in {model.path}")

    comment = model.library.attributes.get("comment")
    if not comment:
        fail(f"fold_derates: {model.path} has no comment attribute")
    note = "derates folded in, earliest clock to output" if early else "derates folded in"
    for arc in dropped:
        print(f"fold_derates: {path}: the hold arc of {arc} is left out, the flat timing has no hold check there")
    edits.append((comment[0][1], f'"written by flow/handoff.tcl with write_timing_model and '
                                 f'scripts/handoff/fold_derates.py, {note}"'))
    text = model.text
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    if early:
        text, count = re.subn(r"^library \((\w+)\)", r"library (\1_early)", text, count=1, flags=re.M)
        if count != 1:
            fail(f"fold_derates: no library name in {model.path}")
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)
    print(f"fold_derates: {path}: {len(edits) - 1 - len(dropped)} tables folded")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--figures", required=True, help="boundary figures measured with the derates")
    parser.add_argument("--sdc", required=True, help="the mode's hand-off SDC, for the port loads")
    parser.add_argument("--out", required=True, help="the late model")
    parser.add_argument("--early-out", required=True, help="the early model")
    args = parser.parse_args()

    try:
        with open(args.raw) as handle:
            text = mend(handle.read())
        model = Model(args.raw, text)
        figures = read_figures(args.figures)
        loads = read_loads(args.sdc)
        write(model, figures, loads, False, args.out)
        write(model, figures, loads, True, args.early_out)
    except (LibertyError, OSError, ValueError) as error:
        fail(f"fold_derates: {error}")


if __name__ == "__main__":
    main()
