#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, drivers, lanes_of, read_liberty  # noqa: E402
from cell_models import rename_cells, write_icarus  # noqa: E402
from gate_run import finish, icarus, load_access, name_steps, set_pin, start, tap_program  # noqa: E402


def cut_ready_register(netlist, text):
    """The register behind s_axis_tready[0] loses the net on its D pin, so it can never leave X."""
    liberty = read_liberty(set(netlist.cells()))
    driven = drivers(netlist, liberty)
    instance, _ = driven[netlist.net("s_axis_tready[0]")]
    while liberty[netlist.instances[instance][0]]["ff"] is None:
        inputs = [pin for pin, info in liberty[netlist.instances[instance][0]]["pins"].items()
                  if info.get("direction") == "input"]
        if len(inputs) != 1:
            raise NetlistError(f"s_axis_tready[0] is not driven from a register through buffers ({instance})")
        instance, _ = driven[netlist.pin_nets(instance)[inputs[0]]]
    return set_pin(text, instance, "D", "", "cut"), instance


def main():
    arguments, report, started, lines = start(
        "xprop", "cut the D pin of the s_axis_tready[0] register in the run-time copy")
    try:
        access = load_access(arguments.access)
        netlist = Netlist(arguments.netlist)
        lanes = lanes_of(netlist)
        models, delayed = write_icarus(netlist.cells(), os.path.join(arguments.work, "cells.v"),
                                       netlist.physical_cells())
        edit = None
        if arguments.plant_fault:
            def edit(text):
                edited, instance = cut_ready_register(netlist, text)
                lines.append(f"planted fault: D pin of {instance} left open")
                return edited
        copy = rename_cells(arguments.netlist, os.path.join(arguments.work, "netlist.v"), delayed, edit)
        program = os.path.join(arguments.work, "tap_program.hex")
        labels = tap_program(access, [access["reset_state"]], program)
        output = icarus("xprop", lanes, copy, models, arguments.work, 1200, [f"+tap_program={program}"])
    except (NetlistError, RuntimeError, OSError, KeyError, ValueError) as error:
        return finish("gate-xprop", report, lines, started, str(error))
    failures = [line for line in output.splitlines() if line.startswith("gate-xprop: FAIL")]
    lines += name_steps(failures[:5], labels)
    lines += [line for line in output.splitlines() if line.startswith("gate-xprop:") and "FAIL" not in line]
    passed = output.rstrip().endswith("GATE PASS") or "\nGATE PASS" in output
    if passed and "FAIL" not in output:
        return finish("gate-xprop", report, lines, started, None, f"{lanes} lanes, no control output unknown after its reset")
    if any("TAP step" in line for line in failures):
        return finish("gate-xprop", report, lines, started, "the TAP did not read back as described (run.log)")
    return finish("gate-xprop", report, lines, started, "an output was unknown after its reset (run.log)")


if __name__ == "__main__":
    sys.exit(main())
