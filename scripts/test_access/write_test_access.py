"""Write the test access description of handan_trm from its final database.

Run in OpenROAD's Python:
    openroad -python -no_init -exit scripts/test_access/write_test_access.py --odb 6_final.odb --out DIR
"""
import argparse
import hashlib
import json
import os
import re
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "gate"))
import design_facts  # noqa: E402
import tap_vectors  # noqa: E402
from cell_models import verilog_of  # noqa: E402
from netlist import read_liberty  # noqa: E402

GENERATOR = "scripts/test_access/write_test_access.py"
MACRO = "fakeram7_2048x39"


class TraceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def evaluate(function, values):
    expression = verilog_of(function).replace("1'b0", "0").replace("1'b1", "1").replace("~", "1^")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


def passing(liberty, master, pin):
    """How an output pin on a chain passes a bit on: (input pin, inverts, kind), or None."""
    cell = liberty.get(master)
    if cell is None:
        return None
    function = cell["pins"][pin].get("function", "")
    inputs = [name for name, info in cell["pins"].items() if info.get("direction") == "input"]
    if cell["ff"] and {"SI", "SE"} <= set(cell["pins"]):
        state, inverse = cell["ff"]["state"]
        seen = set()
        for data in (0, 1):
            for value in (0, 1):
                following = evaluate(cell["ff"]["next_state"], {"SI": value, "SE": 1, "D": data})
                seen.add(evaluate(function, {state: following, inverse: 1 - following}) ^ value)
        return ("SI", seen.pop(), "flop") if len(seen) == 1 else None
    if cell["latch"]:
        state, inverse = cell["latch"]["state"]
        seen = {evaluate(function, {state: value, inverse: 1 - value}) ^ value for value in (0, 1)}
        return (cell["latch"]["data_in"], seen.pop(), "latch") if len(seen) == 1 else None
    if len(inputs) == 1 and not cell["ff"] and function:
        seen = {evaluate(function, {inputs[0]: value}) ^ value for value in (0, 1)}
        return (inputs[0], seen.pop(), "buffer") if len(seen) == 1 else None
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    """The clock port behind a register's clock pin, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            break
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = source.getInst().findITerm("A").getNet()
        else:
            break
    raise TraceError(f"{plain(inst.getName())}: no clock port found behind its CLK pin")


def trace_chain(block, liberty, index, dbu):
    """One chain from scan_out back to its scan_in, then numbered from scan_in."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        raise TraceError(f"scan_out[{index}] is not connected")
    net = port.getNet()
    path = []
    for _ in range(100000):
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            source = inputs[0].getName()
            if not re.fullmatch(r"scan_in\[\d+\]", source):
                raise TraceError(f"chain {index} starts at the port {source}")
            break
        iterm = driver(net)
        if iterm is None:
            raise TraceError(f"chain {index}: net {plain(net.getName())} has no driver")
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        found = passing(liberty, master, iterm.getMTerm().getName())
        if found is None:
            raise TraceError(f"chain {index} passes through {master} {plain(inst.getName())}")
        pin, inverts, kind = found
        path.append((inst, kind, inverts))
        net = inst.findITerm(pin).getNet()
        if net is None:
            raise TraceError(f"chain {index}: pin {pin} of {plain(inst.getName())} is open")
    else:
        raise TraceError(f"chain {index} does not end")

    cells, latches = [], []
    parity = 0
    for inst, kind, inverts in reversed(path):
        if kind == "flop":
            box = inst.getBBox()
            cells.append({"bit": len(cells), "instance": plain(inst.getName()), "clock": clock_root(inst),
                          "inverted": parity, "master": inst.getMaster().getName(),
                          "x_um": round((box.xMin() + box.xMax()) / 2 / dbu, 3),
                          "y_um": round((box.yMin() + box.yMax()) / 2 / dbu, 3)})
        elif kind == "latch":
            enable = liberty[inst.getMaster().getName()]["latch"]["enable"].replace(" ", "")
            latches.append({"instance": plain(inst.getName()), "after_bit": len(cells) - 1,
                            "clock": clock_root(inst), "transparent": "clock low" if enable.startswith("!") else "clock high",
                            "master": inst.getMaster().getName()})
        parity ^= inverts
    return {"chain": index, "scan_in": source, "scan_out": f"scan_out[{index}]", "length": len(cells),
            "inverting": parity, "cells": cells, "lockup_latches": latches}


def domain_changes(chain):
    clocks = [cell["clock"] for cell in chain["cells"]]
    return [bit for bit in range(1, len(clocks)) if clocks[bit] != clocks[bit - 1]]


def check_chains(block, chains):
    problems = []
    scan_cells = {plain(inst.getName()) for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    listed = [cell["instance"] for chain in chains for cell in chain["cells"]]
    if len(set(listed)) != len(listed):
        problems.append("a scan cell is on two chains")
    if set(listed) != scan_cells:
        problems.append(f"{len(scan_cells - set(listed))} scan cells are on no chain")
    if sorted(chain["scan_in"] for chain in chains) != sorted(f"scan_in[{i}]" for i in range(len(chains))):
        problems.append("the chains do not take one scan_in each")
    for chain in chains:
        latched = sorted(latch["after_bit"] + 1 for latch in chain["lockup_latches"])
        if latched != domain_changes(chain):
            problems.append(f"chain {chain['chain']} changes clock at bits {domain_changes(chain)}, "
                            f"lockup latches stand before bits {latched}")
    if problems:
        raise TraceError("; ".join(problems))


def bist_flags(block, tap, lanes):
    first = tap["bist_flags"]["first_bit"]
    macros = [plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    if len(macros) != 2 * lanes:
        raise TraceError(f"{len(macros)} macros for {lanes} lanes")
    flags = []
    for lane in range(lanes):
        for offset, table in enumerate(tap["bist_flags"]["tables"]):
            hits = [name for name in macros if name.startswith(f"gen_lane[{lane}].") and f".u_{table}" in name]
            if len(hits) != 1:
                raise TraceError(f"{len(hits)} macros of lane {lane} are named like its {table} table")
            flags.append({"bit": first + 2 * lane + offset, "lane": lane, "table": table, "macro": hits[0]})
    return flags


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="ROLE=PATH",
                        help="read a source from another file, for the fault runs")
    args = parser.parse_args()
    for item in args.source:
        role, path = item.split("=", 1)
        if role not in design_facts.SOURCES:
            sys.exit(f"write_test_access: unknown source {role}")
        design_facts.SOURCES[role] = os.path.abspath(path)

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    if db is None or db.getChip() is None:
        sys.exit(f"write_test_access: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    ports = [bterm.getName() for bterm in block.getBTerms()]
    lanes = sum(1 for name in ports if re.fullmatch(r"s_axis_tvalid(\[\d+\])?", name))
    chain_count = sum(1 for name in ports if re.fullmatch(r"scan_out\[\d+\]", name))

    try:
        tap = design_facts.tap(lanes)
        run = design_facts.march()
        periods = design_facts.clock_periods()
        modes, pins = design_facts.mode_values()
        settle = design_facts.scan_enable_settle()
        for pin in pins.values():
            if block.findInst(pin.split("/")[0]) is None:
                raise TraceError(f"the mode pin {pin} is not in the database")
        masters = {inst.getMaster().getName() for inst in block.getInsts()}
        liberty = read_liberty({name for name in masters if not name.startswith(("FILL", "DECAP", "TAPCELL"))} - {MACRO})
        chains = [trace_chain(block, liberty, index, dbu) for index in range(chain_count)]
        check_chains(block, chains)
        flags = bist_flags(block, tap, lanes)
        if MACRO.split("_")[1].split("x")[0] != str(run["words"]):
            raise TraceError(f"the BIST address covers {run['words']} words, the macro is {MACRO}")
    except (design_facts.FactError, TraceError, ValueError) as error:
        sys.exit(f"write_test_access: FAIL {error}")

    generated = {
        "generator": GENERATOR,
        "note": "generated from the final database and the design sources; not to be edited",
        "database": os.path.abspath(args.odb),
        "database_sha256": digest(args.odb),
        "sources": dict(design_facts.SOURCES),
    }
    lengths = [chain["length"] for chain in chains]
    description = {
        "generated": generated,
        "design": block.getName(),
        "lanes": lanes,
        "tap": {
            "ports": {"tck": "tck", "tms": "tms", "tdi": "tdi", "tdo": "tdo", "tdo_enable": "tdo_en",
                      "reset": "trst_n"},
            "tck_period_ns": periods["tck"],
            "instruction_length": tap["instruction_length"],
            "instruction_capture": tap["instruction_capture"],
            "reset_instruction": tap["reset_instruction"],
            "idcode": f"0x{tap['idcode']:08X}",
            "instructions": tap["instructions"],
            "other_codes": tap["bypass"],
            "reset": {"trst_n_low_ns": tap_vectors.TRST_LOW_NS, "or_tms_high_clocks": tap_vectors.RESET_CLOCKS,
                      "clears": ["TAP state", "instruction", "TEST_CTRL", "BIST_CTRL start"]},
            "bist_ctrl_fields": tap["bist_fields"],
            "bit_order": "registers shift from tdi towards tdo, least significant bit out first",
        },
        "modes": {mode: held for mode, held in modes.items()},
        "mode_pins": pins,
        "reset_state": tap_vectors.reset_state(tap),
        "test_mode_entry": tap_vectors.test_mode_entry(tap),
        "test_mode_exit": tap_vectors.test_mode_exit(tap),
        "scan": {
            "chains": chain_count,
            "file": "scan_chains.json",
            "scan_enable": "scan_en",
            "cells": sum(lengths),
            "shortest": min(lengths),
            "longest": max(lengths),
            "lockup_latches": sum(len(chain["lockup_latches"]) for chain in chains),
            "inverting_chains": [chain["chain"] for chain in chains if chain["inverting"]],
            "shift": {"scan_en": modes["shift"]["scan_en"], "test_mode": modes["shift"]["test_mode"],
                      "clocks": {name: {"period_ns": period, "rise_ns": 0.0} for name, period in periods["shift"].items()},
                      "in_phase": True, "cycles_per_load": max(lengths)},
            "capture": {"scan_en": design_facts.capture_scan_enable(modes), "test_mode": modes["capture"]["test_mode"],
                        "clocks": {name: {"period_ns": period} for name, period in periods["capture"].items()},
                        "scan_en_settle_ns": settle,
                        "clk_ring_clk_timed_as": "asynchronous"},
        },
        "bist": {
            "march": run["notation"],
            "words": run["words"],
            "operations_per_word": run["operations_per_word"],
            "march_cycles": run["march_cycles"],
            "start_cycles": run["start_cycles"],
            "settle_cycles": run["settle_cycles"],
            "run_cycles": run["run_cycles"],
            "run_margin_cycles": tap_vectors.RUN_MARGIN,
            "mode": modes["bist"],
            "flags": flags,
            "procedure": tap_vectors.bist_run(tap, run, periods),
        },
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "test_access.json"), "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(args.out, "scan_chains.json"), "w") as handle:
        json.dump({"generated": generated, "design": block.getName(), "chains": chains}, handle, indent=1)
        handle.write("\n")
    print(f"write_test_access: {chain_count} chains of {min(lengths)} to {max(lengths)} cells "
          f"({sum(lengths)} in all, {description['scan']['lockup_latches']} lockup latches), "
          f"IDCODE {description['tap']['idcode']}, BIST run {run['run_cycles']} clk cycles, in {args.out}")


if __name__ == "__main__":
    main()
