#!/usr/bin/env python3
"""Judge a run of the chip-style test top: every instance linked to its timing models,
every clock propagated, check_setup clean (no unconstrained endpoint, no input without a
delay, no loop), and the ring hops between the matchers timed and met."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--matchers", type=int, default=4)
    args = parser.parse_args()

    errors = []
    hops = {}
    linked = None
    ports = None
    setup = args.report + ".setup"
    if not os.path.isfile(args.report) or not os.path.isfile(setup):
        print(f"check_top: FAIL: {args.report} or its check_setup report is missing")
        sys.exit(1)
    with open(args.report) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "unlinked":
                errors.append(f"instance {words[1]} has no timing model")
            elif words[0] == "linked":
                linked = int(words[1])
            elif words[0] == "ideal":
                errors.append(f"clock {words[1]} is ideal, so the models' clock-tree latency moves the block pins")
            elif words[0] == "hop" and len(words) == 5:
                hops[(int(words[1]), words[2], words[3])] = None if words[4] == "none" else float(words[4])
            elif words[0] == "ports":
                ports = (int(words[1]), int(words[2]))
            elif words[0] == "worst":
                continue
            else:
                errors.append(f"unread line: {line.strip()}")
    with open(setup) as handle:
        for line in handle:
            if line.strip():
                errors.append(f"check_setup: {line.strip()}")
    if linked != args.matchers:
        errors.append(f"{linked} instances linked, not {args.matchers}")
    summary = []
    for hop in range(args.matchers - 1):
        for name in ("data", "ready"):
            for side in ("max", "min"):
                slack = hops.get((hop, name, side))
                if slack is None:
                    errors.append(f"ring hop {hop}-{hop + 1} {name} {side}: no path")
                elif slack < 0:
                    errors.append(f"ring hop {hop}-{hop + 1} {name} {side}: slack {slack} ps")
                else:
                    summary.append(slack)
    if errors:
        for error in errors[:30]:
            print(f"check_top: {args.corner}: {error}")
        print(f"check_top: FAIL: {args.corner}: {len(errors)} problems")
        sys.exit(1)
    setups = [hops[(hop, name, "max")] for hop in range(args.matchers - 1) for name in ("data", "ready")]
    holds = [hops[(hop, name, "min")] for hop in range(args.matchers - 1) for name in ("data", "ready")]
    print(f"check_top: PASS: {args.corner}: {linked} matchers linked, {ports[0]} inputs and {ports[1]} outputs "
          f"constrained, ring hops setup slack {min(setups):.1f} ps and hold slack {min(holds):.1f} ps at least")


if __name__ == "__main__":
    main()
