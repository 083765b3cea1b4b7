#!/usr/bin/env python3
"""Static IR drop at 1.25 times peak draw, from the sign-off runs of both loads.

Peak draw is the worse of full-rate traffic and every macro under BIST at speed
(Handan-TRM specification, Targets and Floorplan and power). The static drop is
linear in the load currents, so the drop at 1.25 times a load is 1.25 times the
drop that the sign-off run reports at that load.
"""

import argparse
import json
import sys

PEAK_FACTOR = 1.25
DROP_LIMIT_PCT = 3.0


def load_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status is None:
            raise ValueError(f"{path}: the {check} check did not run")
        if status not in ("pass", "fail"):
            raise ValueError(f"{path}: the {check} check ended as {status}")
    figures = report.get("figures", {})
    for name in ("power_mw", "ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(name), (int, float)):
            raise ValueError(f"{path}: no figure {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True,
                        help="a load's name and the report.json of its sign-off run")
    parser.add_argument("--out", help="text report")
    args = parser.parse_args()

    lines = []
    rows = []
    try:
        for name, path in args.load:
            figures = load_figures(path)
            rows.append((name, figures["power_mw"], figures["ir_drop_pct"], figures["ir_drop_mv"]))
    except (OSError, ValueError) as error:
        lines.append(f"peak-ir: FAIL: {error}")
        rows = []
    if len(rows) < 2 and not lines:
        lines.append("peak-ir: FAIL: both loads are needed")

    worst = 0.0
    if not lines:
        lines.append(f"{'load':<10} {'power mW':>10} {'drop %':>8} {'drop mV':>8} {'x1.25 %':>8}")
        for name, power, drop_pct, drop_mv in rows:
            scaled = PEAK_FACTOR * drop_pct
            worst = max(worst, scaled)
            lines.append(f"{name:<10} {power:>10.2f} {drop_pct:>8.3f} {drop_mv:>8.2f} {scaled:>8.3f}")
        peak = max(rows, key=lambda row: row[1])
        lines.append(f"peak draw: {peak[0]}, {peak[1]:.2f} mW")
        verdict = "PASS" if worst <= DROP_LIMIT_PCT else "FAIL"
        lines.append(f"peak-ir: {verdict}: worst drop at {PEAK_FACTOR} times either load "
                     f"{worst:.3f} % (limit {DROP_LIMIT_PCT} %)")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0 if lines[-1].startswith("peak-ir: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
