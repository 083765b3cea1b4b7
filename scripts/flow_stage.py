#!/usr/bin/env python3
"""Run one ORFS stage of handan_trm unless its inputs hash as at its last run.

The checkout is laid anew for every session while build/ survives, so file dates
say nothing; the stamp holds a hash of every input file's content, of the ORFS
configuration up to this stage's section, of the settings passed to ORFS and of
the stamp of the stage before.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, settings, previous, config, before):
    hasher = hashlib.sha256()
    if config:
        if not os.path.isfile(config):
            sys.exit(f"flow_stage: configuration {config} is missing")
        lines = open(config).read().splitlines()
        if before:
            starts = [index for index, line in enumerate(lines) if line.startswith(before)]
            if not starts:
                sys.exit(f"flow_stage: {config} has no line starting '{before}'")
            lines = lines[:starts[0]]
        hasher.update("\n".join(lines).encode())
    for path in sorted(paths):
        hasher.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"flow_stage: input {path} is missing")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    for setting in settings:
        hasher.update(setting.encode())
    hasher.update(previous.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--after", help="stage whose stamp this one depends on")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--config", help="ORFS configuration, of which only the stages up to this one count")
    parser.add_argument("--before", help="the start of the configuration's first line that no longer counts")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    previous = ""
    if args.after:
        stamp = os.path.join(args.stamps, args.after + ".sha256")
        if not os.path.isfile(stamp):
            sys.exit(f"flow_stage: {args.after} has not run, so {args.stage} can't")
        previous = open(stamp).read().strip()

    wanted = digest(args.inputs, args.setting, previous, args.config, args.before)
    stamp = os.path.join(args.stamps, args.stage + ".sha256")
    if os.path.isfile(stamp) and open(stamp).read().strip() == wanted \
            and all(os.path.isfile(path) for path in args.outputs):
        print(f"flow_stage: {args.stage} is up to date ({wanted[:12]})")
        return

    os.makedirs(args.stamps, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"flow_stage: running {args.stage} ({wanted[:12]})", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"flow_stage: {args.stage} left no {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
