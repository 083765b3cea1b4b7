#!/usr/bin/env python3
"""Copy the built abstract and timing models into the committed hand-off folder, and name
the database, GDS and commit they were built from in its run.txt."""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    missing = [view for view in args.views if not os.path.isfile(os.path.join(args.built, view))]
    if missing:
        sys.exit(f"release: {' '.join(missing)} not built; run make handoff first")
    # the checkout is judged before the views land in it, since they change it themselves
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    for view in args.views:
        shutil.copyfile(os.path.join(args.built, view), os.path.join(args.out, view))

    with open(os.path.join(args.out, "run.txt"), "w") as handle:
        handle.write(f"make handoff-release at commit {commit}{' with uncommitted changes' if changed else ''}\n")
        handle.write(f"final database sha256 {digest(args.odb)}\n")
        handle.write(f"GDS sha256 {digest(args.gds)}\n")
    print(f"release: {len(args.views)} views in {args.out}")


if __name__ == "__main__":
    main()
