#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, drivers, lanes_of, read_liberty  # noqa: E402
from cell_models import rename_cells, verilog_of, write_icarus  # noqa: E402
from gate_run import finish, icarus, set_pin, start  # noqa: E402

CHAINS = 12
BALANCE = 0.01
FAULT_CHAIN = 5


def evaluate(function, values):
    expression = verilog_of(function).replace("1'b0", "0").replace("1'b1", "1").replace("~", "1^")
    return eval(expression, {}, dict(values)) & 1


def stage(liberty, cell, pin):
    """For an output pin on a chain: the pin it passes on, whether it inverts, and its kind."""
    info = liberty[cell]
    function = info["pins"][pin].get("function", "")
    inputs = [p for p, i in info["pins"].items() if i.get("direction") == "input"]
    if info["ff"] and "SI" in info["pins"] and "SE" in info["pins"]:
        state, inverse = info["ff"]["state"]
        bits = []
        for data in (0, 1):
            for value in (0, 1):
                next_state = evaluate(info["ff"]["next_state"], {"SI": value, "SE": 1, "D": data})
                bits.append(evaluate(function, {state: next_state, inverse: 1 - next_state}) ^ value)
        if len(set(bits)) != 1:
            raise NetlistError(f"{cell}: {pin} does not follow SI with SE high")
        return "SI", bits[0], "flop"
    if info["latch"]:
        state, inverse = info["latch"]["state"]
        data = info["latch"]["data_in"]
        bits = [evaluate(function, {state: value, inverse: 1 - value}) ^ value for value in (0, 1)]
        if len(set(bits)) != 1:
            raise NetlistError(f"{cell}: {pin} is not a plain latch output")
        return data, bits[0], "latch"
    if len(inputs) == 1 and not info["ff"] and function:
        bits = [evaluate(function, {inputs[0]: value}) ^ value for value in (0, 1)]
        if len(set(bits)) == 1:
            return inputs[0], bits[0], "buffer"
    return None


def trace(netlist):
    """Each chain from its scan_out back to a scan_in, through scan flops, lockup latches and buffers."""
    liberty = read_liberty(set(netlist.cells()) - set(netlist.physical_cells()))
    driven = drivers(netlist, liberty)
    chains = []
    for index in range(CHAINS):
        net = netlist.net(f"scan_out[{index}]")
        flops, latches, inversion = [], [], 0
        while True:
            if net not in driven:
                raise NetlistError(f"chain {index}: net {net} has no driver")
            instance, pin = driven[net]
            if instance is None:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if not match:
                    raise NetlistError(f"chain {index} starts at port {pin}, not at a scan_in")
                break
            cell = netlist.instances[instance][0]
            passed = stage(liberty, cell, pin)
            if passed is None:
                raise NetlistError(f"chain {index} passes through {cell} {instance} pin {pin}")
            source, inverts, kind = passed
            inversion ^= inverts
            if kind == "flop":
                flops.append(instance)
            elif kind == "latch":
                latches.append(instance)
            if len(flops) + len(latches) > len(netlist.instances):
                raise NetlistError(f"chain {index} loops")
            net = netlist.pin_nets(instance)[source]
        flops.reverse()
        chains.append({"index": index, "input": int(match.group(1)), "flops": flops, "latches": latches[::-1],
                       "inversion": inversion})
    return chains, liberty


def tie_scan_enable(chain, text):
    """The middle flop of a chain gets its SE pin tied low in the run-time copy."""
    instance = chain["flops"][len(chain["flops"]) // 2]
    return set_pin(text, instance, "SE", "1'b0", "tie"), instance


def main():
    arguments, report, started, lines = start(
        "scan", f"tie SE low on the middle flop of chain {FAULT_CHAIN} in the run-time copy")
    try:
        netlist = Netlist(arguments.netlist)
        lanes = lanes_of(netlist)
        chains, liberty = trace(netlist)

        # every scan flop on exactly one chain, chains within 1% of their mean
        scan_flops = {name for name, (cell, _) in netlist.instances.items()
                      if liberty.get(cell, {}).get("ff") and "SI" in liberty[cell]["pins"]}
        on_chains = [flop for chain in chains for flop in chain["flops"]]
        other_flops = sum(1 for cell, _ in netlist.instances.values()
                          if cell in liberty and liberty[cell]["ff"] and "SI" not in liberty[cell]["pins"])
        mean = len(on_chains) / CHAINS
        with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
            for chain in chains:
                handle.write(f"chain {chain['index']} scan_in[{chain['input']}] {len(chain['flops'])} flops "
                             f"{len(chain['latches'])} lockup latches inversion {chain['inversion']}\n")
                handle.writelines(f"  {flop}\n" for flop in chain["flops"])
        lines += [f"chain {c['index']:2d}: scan_in[{c['input']}] to scan_out[{c['index']}], {len(c['flops'])} flops, "
                  f"{len(c['latches'])} lockup latches, {'inverting' if c['inversion'] else 'not inverting'}" for c in chains]
        lines.append(f"{len(on_chains)} scan flops on chains of {min(len(c['flops']) for c in chains)} to "
                     f"{max(len(c['flops']) for c in chains)}, mean {mean:.1f}; {other_flops} other flip-flops")
        problems = []
        if len(set(on_chains)) != len(on_chains):
            problems.append("a scan flop is on two chains")
        if set(on_chains) != scan_flops:
            problems.append(f"{len(scan_flops - set(on_chains))} scan flops on no chain")
        if sorted(c["input"] for c in chains) != list(range(CHAINS)):
            problems.append("the chains do not take one scan_in each")
        if mean == 0 or any(abs(len(c["flops"]) - mean) > BALANCE * mean for c in chains):
            problems.append(f"a chain length is more than {BALANCE:.0%} from the mean")
        if problems:
            raise NetlistError("; ".join(problems))

        models, delayed = write_icarus(netlist.cells(), os.path.join(arguments.work, "cells.v"),
                                       netlist.physical_cells())
        edit = None
        if arguments.plant_fault:
            def edit(text):
                edited, instance = tie_scan_enable(chains[FAULT_CHAIN], text)
                lines.append(f"planted fault: SE of {instance} on chain {FAULT_CHAIN} tied low")
                return edited
        copy = rename_cells(arguments.netlist, os.path.join(arguments.work, "netlist.v"), delayed, edit)
        plusargs = []
        for chain in chains:
            plusargs += [f"+length{chain['index']}={len(chain['flops'])}", f"+invert{chain['index']}={chain['inversion']}",
                         f"+input{chain['index']}={chain['input']}"]
        output = icarus("scan", lanes, copy, models, arguments.work, 1800, plusargs)
    except (NetlistError, RuntimeError, OSError) as error:
        return finish("gate-scan", report, lines, started, str(error))
    results = [line for line in output.splitlines() if line.startswith("gate-scan")]
    lines += results[:30]
    if re.search(r"^GATE PASS$", output, re.M) and not any("FAIL" in line for line in results):
        return finish("gate-scan", report, lines, started, None,
                      f"{CHAINS} chains, {len(on_chains)} flops shifted through from scan_in to scan_out")
    return finish("gate-scan", report, lines, started, "a chain's output did not match its input (run.log)")


if __name__ == "__main__":
    sys.exit(main())
