#!/usr/bin/env python3
"""Show that each of the flow's own checks fails on a bad input: every case plants one
fault in a copy of the placed database, the settings or the constraints, runs the check
and expects it to fail with the message that names the fault."""
import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# check, fault, expected words
CASES = [
    ("floorplan", "macro_turned", "is R90, the plan has"),
    ("floorplan", "pin_moved", "s_axis_tdata[0] is on the east edge"),
    ("floorplan", "chain_broken", "chains:"),
    ("floorplan", "hop_long", " hops "),
    ("floorplan", "keep_out", "keep-out:"),
    ("floorplan", "settings_layer", "signals may reach M8"),
    ("flow", "macro_overlap", "overlaps"),
    ("flow", "supply_open", "supply:"),
    ("flow", "sdc_unmatched", "sdc:"),
    ("flow", "sdc_unconstrained", "check_setup:"),
]


def run(command, env=None):
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lanes", default="5")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    missed = 0
    for check, fault, expected in CASES:
        odb = args.odb
        settings = args.settings
        sdc = os.path.join(ROOT, "constraints", "handan_trm.sdc")
        if fault in ("macro_turned", "pin_moved", "chain_broken", "hop_long", "keep_out", "macro_overlap", "supply_open"):
            odb = os.path.join(args.work, fault + ".odb")
            code, output = run(["openroad", "-python", "-no_init", "-exit", "scripts/flow_fault.py",
                                "--fault", fault, "--input", args.odb, "--output", odb])
            if code != 0 or not os.path.isfile(odb):
                print(f"check_faults: {fault}: could not be planted\n{output}")
                missed += 1
                continue
        elif fault == "settings_layer":
            settings = os.path.join(args.work, "settings_layer.txt")
            with open(args.settings) as source, open(settings, "w") as target:
                for line in source:
                    target.write("MAX_ROUTING_LAYER: M8\n" if line.startswith("MAX_ROUTING_LAYER") else line)
        else:
            folder = os.path.join(args.work, fault)
            shutil.rmtree(folder, ignore_errors=True)
            shutil.copytree(os.path.join(ROOT, "constraints"), folder)
            sdc = os.path.join(folder, "handan_trm.sdc")
            if fault == "sdc_unmatched":
                with open(os.path.join(folder, "west_streams.sdc"), "a") as handle:
                    handle.write("set_input_delay 0 -clock clk [get_ports s_axis_tstrb*]\n")
            else:
                path = os.path.join(folder, "resets.sdc")
                lines = [line for line in open(path) if "-clock clk [get_ports rst_n]" not in line]
                open(path, "w").writelines(lines)

        if check == "floorplan":
            command = ["openroad", "-python", "-no_init", "-exit", "scripts/check_floorplan.py",
                       "--odb", odb, "--settings", settings, "--lanes", args.lanes]
            env = None
        else:
            command = ["openroad", "-no_init", "-exit", "scripts/check_flow.tcl"]
            env = dict(os.environ, CHECK_ODB=odb, CHECK_SDC=sdc, CHECK_SETTINGS=settings)
        code, output = run(command, env)
        lines = [line for line in output.splitlines() if "FAIL" in line and expected in line]
        if code != 0 and lines:
            print(f"check_faults: {check} caught {fault}: {lines[0].strip()}")
        else:
            print(f"check_faults: {check} MISSED {fault} (exit {code})")
            missed += 1
    if missed:
        sys.exit(f"check_faults: {missed} of {len(CASES)} faults went uncaught")
    print(f"check_faults: all {len(CASES)} faults caught")


if __name__ == "__main__":
    main()
