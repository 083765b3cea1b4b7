#!/usr/bin/env python3
"""Each timing model's boundary figures against the flat timing of its mode and corner:
setup and hold at every input, clock to output at every output at its sign-off load (the
latest in a late model, the earliest in an early one), and the clock-tree latency."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty import LibertyError, Model, interpolate, read_figures, read_loads, table_index, table_values  # noqa: E402

GROUPS = [
    ("stream", "setup hold", r"s_axis_t(data|keep|last|user|valid)\[\d+\]"),
    ("ring-in", "setup hold", r"ring_in_(data\[\d+\]|first|valid)|ring_out_ready"),
    ("tap-in", "setup hold", r"tms|tdi"),
    ("scan-in", "setup hold", r"scan_in\[\d+\]|scan_en"),
    ("verdicts", "output", r"verdict_(valid|tag|match|rule)\[\d+\]"),
    ("tready", "output", r"s_axis_tready\[\d+\]"),
    ("ring-out", "output", r"ring_out_(data\[\d+\]|first|valid)|ring_in_ready"),
    ("tdo", "output", r"tdo|tdo_en"),
    ("scan-out", "output", r"scan_out\[\d+\]"),
    ("clock-tree", "tree_min tree_max", r"clk|ring_clk|tck"),
]


def model_figures(model, loads):
    figures = {}
    for arc in model.arcs():
        if arc.kind is None:
            raise LibertyError(f"{arc.pin}: no check for timing_type {arc.timing_type}")
        for transition, table in arc.tables().items():
            values, span = table_values(table)
            if arc.kind == "output":
                if arc.pin not in loads:
                    raise LibertyError(f"{arc.pin}: the SDC sets no load")
                value = interpolate(table_index(table), values, model.capacitance(arc.pin) + loads[arc.pin])
            else:
                value = values[0]
            figures[arc.key(transition)] = value
    return figures


def expected(flat, early):
    chosen = {}
    for key, value in flat.items():
        if key[0] == "unchecked_hold":
            continue
        if key[0] == "early_output":
            if early:
                chosen[("output",) + key[1:]] = value
        elif key[0] != "output" or not early:
            chosen[key] = value
    return chosen


def compare(name, model, flat, tolerance, percent):
    errors = []
    worst = (0.0, None)
    for key in sorted(set(model) | set(flat)):
        if key not in flat:
            errors.append(f"{name}: model arc {' '.join(key)} has no flat figure")
            continue
        if key not in model:
            errors.append(f"{name}: flat figure {' '.join(key)} has no model arc")
            continue
        difference = model[key] - flat[key]
        allowed = max(tolerance, abs(flat[key]) * percent / 100)
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > allowed:
            errors.append(f"{name}: {' '.join(key)}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps")
    counts = []
    for label, kinds, pattern in GROUPS:
        count = sum(1 for key in flat if key[0] in kinds.split() and re.fullmatch(pattern, key[1]))
        if count:
            counts.append(f"{label} {count}")
    return errors, worst, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=4, action="append", default=[], metavar=("NAME", "LIB", "FLAT", "SDC"),
                        help="a late model, the flat figures of its mode and corner and the mode's SDC")
    parser.add_argument("--early", nargs=4, action="append", default=[], metavar=("NAME", "LIB", "FLAT", "SDC"),
                        help="an early model, the flat figures of its mode and corner and the mode's SDC")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--percent", type=float, required=True, help="of the flat figure, where larger")
    parser.add_argument("--require", nargs="*", default=[], metavar="NAME:GROUP",
                        help="a group of ports that must be compared in that case")
    args = parser.parse_args()

    if not args.case and not args.early:
        parser.error("no model to check")
    failed = False
    cases = [(case, False) for case in args.case] + [(case, True) for case in args.early]
    names = {case[0] for case, early in cases}
    for requirement in args.require:
        if requirement.split(":", 1)[0] not in names:
            print(f"check_models: FAIL: {requirement} names no case")
            failed = True
    for (name, lib, flat_path, sdc), early in cases:
        try:
            model = model_figures(Model(lib), read_loads(sdc))
            flat = expected(read_figures(flat_path), early)
        except (LibertyError, OSError, ValueError) as error:
            print(f"check_models: FAIL: {name}: {error}")
            failed = True
            continue
        errors, worst, counts = compare(name, model, flat, args.tolerance, args.percent)
        present = {count.rsplit(" ", 1)[0] for count in counts}
        for requirement in args.require:
            case, group = requirement.split(":", 1)
            if case == name and group not in present:
                errors.append(f"{name}: no {group} were compared")
        for error in errors[:20]:
            print(f"check_models: {error}")
        if errors:
            print(f"check_models: FAIL: {name}: {len(errors)} differences")
            failed = True
        else:
            detail = f"worst {worst[0]:+.2f} ps at {' '.join(worst[1])}" if worst[1] else "no figures"
            print(f"check_models: {name}: {len(flat)} figures agree ({', '.join(counts)}); {detail}")
    if failed:
        sys.exit(1)
    print("check_models: PASS")


if __name__ == "__main__":
    main()
