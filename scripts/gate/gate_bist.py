#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ROOT, Netlist, NetlistError, lanes_of  # noqa: E402
from cell_models import MACRO, write_verilator  # noqa: E402
from gate_run import finish, load_access, name_steps, run, start, tap_program  # noqa: E402

FAULT_LANE = 3


def main():
    arguments, report, started, lines = start(
        "bist", "give the clean run a faulty macro, so it must fail", threads=True)
    try:
        access = load_access(arguments.access)
        bist = access["bist"]
        netlist = Netlist(arguments.netlist)
        lanes = lanes_of(netlist)
        macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell == MACRO)
        flags = bist["flags"]
        missing = [flag["macro"] for flag in flags if flag["macro"] not in macros]
        if len(flags) != len(macros) or missing:
            raise NetlistError(f"the description has {len(flags)} fail flags for {len(macros)} macros"
                               + (f", and names {missing[0]}, which is not in the netlist" if missing else ""))
        flag_mask = sum(1 << flag["bit"] for flag in flags)
        program = os.path.join(arguments.work, "tap_program.hex")
        labels = tap_program(access, [bist["procedure"]], program)
        lines.append(f"{len(macros)} macros; one run with good models, then one with a stuck bit in each macro")
        lines.append(f"procedure of {len(labels)} TAP steps, run of {bist['run_cycles']} clk cycles "
                     f"(reads {bist['run_margin_cycles']} cycles before and after its end)")
        models = write_verilator(netlist.cells(), os.path.join(arguments.work, "cells.v"), netlist.physical_cells())
        build = os.path.join(arguments.work, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
             "-j", str(arguments.threads), "--top-module", "gate_bist_tb", f"-GLANES={lanes}", "-Mdir", build,
             "-I" + os.path.join(ROOT, "tests", "gate"), os.path.join(ROOT, "tests", "gate", "gate_bist_tb.sv"),
             arguments.netlist] + models, os.path.join(arguments.work, "build.log"), timeout=1200)

        # the macro model takes the first instance path that contains the name
        runs = []
        for index, flag in enumerate(flags):
            runs.append((f"fault_{flag['lane']}_{flag['table']}", flag["macro"],
                         [f"+fault_macro={flag['macro']}", f"+fault_bit={(7 * flag['lane'] + 19 * (index % 2)) % 39}"],
                         1 << flag["bit"]))
        planted = runs[2 * FAULT_LANE + 1][2] if arguments.plant_fault else []
        runs.insert(0, ("clean", None, planted, 0))
        errors = []
        for seed, (name, macro, plusargs, expected) in enumerate(runs):
            output = run([os.path.join(build, "Vgate_bist_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed + 1}",
                          f"+tap_program={program}", f"+flag_mask={flag_mask:x}", f"+expect_fail={expected:x}"] + plusargs,
                         os.path.join(arguments.work, f"{name}.log"), timeout=600)
            found = name_steps([line for line in output.splitlines() if line.startswith(("gate-bist", "fakeram"))], labels)
            reads = [int(value, 16) for value in re.findall(r"^gate-bist: TAP step \d+ read ([0-9a-f]+)$", output, re.M)]
            raised = [flag for flag in flags if reads and reads[0] >> flag["bit"] & 1]
            summary = ", ".join(f"lane {flag['lane']} {flag['table']}" for flag in raised) or "none"
            shown = found if name == "clean" else [line for line in found if "FAIL" in line]
            lines += [f"{name}: {line}" for line in shown] + [f"{name}: fail flags raised: {summary}"]
            if not re.search(r"^GATE PASS$", output, re.M) or "FAIL at" in output:
                errors.append(name)
            stuck = re.findall(r"^fakeram7_2048x39 (\S+): bit", output, re.M)
            if macro and (len(stuck) != 1 or not stuck[0].endswith(macro)):
                errors.append(f"{name}, where the model matched {stuck} and not {macro} alone")
    except (NetlistError, RuntimeError, OSError, KeyError, ValueError) as error:
        return finish("gate-bist", report, lines, started, str(error))
    if errors:
        return finish("gate-bist", report, lines, started, "fail flags not as expected in the runs " + ", ".join(errors))
    return finish("gate-bist", report, lines, started, None,
                  f"{len(macros)} macros pass, and a stuck bit in each raises its own flag alone")


if __name__ == "__main__":
    sys.exit(main())
