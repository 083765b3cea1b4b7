#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ROOT, Netlist, NetlistError, lanes_of  # noqa: E402
from cell_models import MACRO, write_verilator  # noqa: E402
from gate_run import finish, run, start  # noqa: E402

FAULT_LANE = 3


def main():
    arguments, report, started, lines = start(
        "bist", "give the clean run a faulty macro, so it must fail", threads=True)
    try:
        netlist = Netlist(arguments.netlist)
        lanes = lanes_of(netlist)
        macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell == MACRO)
        if len(macros) != 2 * lanes:
            raise NetlistError(f"{len(macros)} macros for {lanes} lanes")
        lines.append(f"{len(macros)} macros; one run with good models, then one with a stuck bit in each macro")
        models = write_verilator(netlist.cells(), os.path.join(arguments.work, "cells.v"), netlist.physical_cells())
        build = os.path.join(arguments.work, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
             "-j", str(arguments.threads), "--top-module", "gate_bist_tb", f"-GLANES={lanes}", "-Mdir", build,
             "-I" + os.path.join(ROOT, "tests", "gate"), os.path.join(ROOT, "tests", "gate", "gate_bist_tb.sv"),
             arguments.netlist] + models, os.path.join(arguments.work, "build.log"), timeout=1200)

        # the macro model takes the first instance path that contains the text
        runs = []
        for lane in range(lanes):
            for flag, table in enumerate(("dictionary", "transition")):
                text = f"gen_lane[{lane}].u_lane.u_{table}"
                hits = [name for name in macros if text in name]
                if len(hits) != 1:
                    raise NetlistError(f"{len(hits)} macros named like {text}")
                runs.append((f"fault_{lane}_{table}", hits[0], [f"+fault_macro={text}", f"+fault_bit={(7 * lane + 19 * flag) % 39}"],
                             1 << (2 * lane + flag)))
        planted = runs[2 * FAULT_LANE + 1][2] if arguments.plant_fault else []
        runs.insert(0, ("clean", None, planted, 0))
        errors = []
        for seed, (name, macro, plusargs, expected) in enumerate(runs):
            output = run([os.path.join(build, "Vgate_bist_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed + 1}",
                          f"+expect_fail={expected:x}"] + plusargs, os.path.join(arguments.work, f"{name}.log"), timeout=600)
            found = [line for line in output.splitlines() if line.startswith(("gate-bist", "fakeram"))]
            shown = found if name == "clean" else [line for line in found if "FAIL" in line or "fails" in line or "BIST_CTRL" in line]
            lines += [f"{name}: {line}" for line in shown]
            if not re.search(r"^GATE PASS$", output, re.M) or "FAIL at" in output:
                errors.append(name)
            stuck = re.findall(r"^fakeram7_2048x39 (\S+): bit", output, re.M)
            if macro and (len(stuck) != 1 or not stuck[0].endswith(macro)):
                errors.append(f"{name}, where the model matched {stuck} and not {macro} alone")
    except (NetlistError, RuntimeError, OSError) as error:
        return finish("gate-bist", report, lines, started, str(error))
    if errors:
        return finish("gate-bist", report, lines, started, "fail flags not as expected in the runs " + ", ".join(errors))
    return finish("gate-bist", report, lines, started, None,
                  f"{len(macros)} macros pass, and a stuck bit in each raises its own flag alone")


if __name__ == "__main__":
    sys.exit(main())
