#!/usr/bin/env python3
"""Hold a global route to the bar for detailed routing: no overflow, and setup and hold
at the slow and fast corners within a few picoseconds of met."""
import argparse
import json
import os
import re
import sys

SETUP_FLOOR = -30.0
HOLD_FLOOR = -5.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()

    log = os.path.join(args.logs, "5_1_grt.log")
    metrics = os.path.join(args.logs, "5_1_grt.json")
    for path in (log, metrics):
        if not os.path.isfile(path):
            sys.exit(f"route_gate: {path} is missing")
    text = open(log).read()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", text, re.M)
    if not totals:
        sys.exit(f"route_gate: {log} has no congestion table")
    overflow = int(totals[-1])

    # the router writes a congestion report for each of its incremental passes only where
    # resources overflow
    if not os.path.isdir(args.reports):
        sys.exit(f"route_gate: {args.reports} is missing")
    congested = [name for name in sorted(os.listdir(args.reports))
                 if name.startswith("congestion") and os.path.getsize(os.path.join(args.reports, name))]

    figures = json.load(open(metrics))
    needed = {"setup": "globalroute__timing__setup__ws", "hold": "globalroute__timing__hold__ws"}
    missing = [key for key in needed.values() if key not in figures]
    if missing:
        sys.exit(f"route_gate: {metrics} lacks {', '.join(missing)}")
    setup = float(figures[needed["setup"]])
    hold = float(figures[needed["hold"]])

    failures = []
    if overflow:
        failures.append(f"{overflow} overflowing routing resources")
    if congested:
        failures.append(f"congestion reported in {', '.join(congested)}")
    if setup < SETUP_FLOOR:
        failures.append(f"setup WNS {setup:.1f} ps, below {SETUP_FLOOR:g}")
    if hold < HOLD_FLOOR:
        failures.append(f"hold WNS {hold:.1f} ps, below {HOLD_FLOOR:g}")
    if failures:
        sys.exit("route_gate: FAIL " + "; ".join(failures))
    print(f"route_gate: PASS, overflow 0, setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps")


if __name__ == "__main__":
    main()
