#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, drivers, lanes_of, read_liberty  # noqa: E402
from cell_models import rename_cells, verilog_of, write_icarus  # noqa: E402
from gate_run import finish, icarus, load_access, name_steps, set_pin, start, tap_program  # noqa: E402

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
    return chains, liberty, driven


def port_index(name, kind):
    match = re.fullmatch(kind + r"\[(\d+)\]", name)
    if not match:
        raise NetlistError(f"the description names {name} where a {kind} port stands")
    return int(match.group(1))


def clock_port(netlist, driven, liberty, instance):
    """The clock port behind a register's or latch's CLK pin, through clock gates and buffers."""
    net = netlist.pin_nets(instance)["CLK"]
    for _ in range(32):
        if net not in driven:
            break
        source, pin = driven[net]
        if source is None:
            return pin
        info = liberty[netlist.instances[source][0]]
        inputs = [name for name, item in info["pins"].items() if item.get("direction") == "input"]
        if info["icg"]:
            net = netlist.pin_nets(source)["CLK"]
        elif len(inputs) == 1 and not info["ff"] and not info["latch"]:
            net = netlist.pin_nets(source)[inputs[0]]
        else:
            break
    raise NetlistError(f"{instance}: no clock port found behind its CLK pin")


def compare(chains, described, clocks):
    """Where the description's chains differ from those traced in the netlist."""
    problems = []
    if len(described) != len(chains):
        return [f"the description has {len(described)} chains, the netlist {len(chains)}"]
    for traced, chain in zip(chains, described):
        index = traced["index"]
        names = [cell["instance"] for cell in chain["cells"]]
        if chain["chain"] != index or port_index(chain["scan_out"], "scan_out") != index:
            problems.append(f"chain {index}: the description lists chain {chain['chain']} to {chain['scan_out']}")
        if port_index(chain["scan_in"], "scan_in") != traced["input"]:
            problems.append(f"chain {index}: the description starts it at {chain['scan_in']}, "
                            f"the netlist at scan_in[{traced['input']}]")
        if chain["length"] != len(traced["flops"]) or len(names) != len(traced["flops"]):
            problems.append(f"chain {index}: the description gives {chain['length']} bits and lists {len(names)} cells, "
                            f"the netlist has {len(traced['flops'])}")
        moved = [bit for bit, (name, flop) in enumerate(zip(names, traced["flops"])) if name != flop]
        if moved:
            problems.append(f"chain {index}: {len(moved)} cells out of the netlist's order, first at bit {moved[0]} "
                            f"({names[moved[0]]} described, {traced['flops'][moved[0]]} in the netlist)")
        if [latch["instance"] for latch in chain["lockup_latches"]] != traced["latches"]:
            problems.append(f"chain {index}: lockup latches {[latch['instance'] for latch in chain['lockup_latches']]} "
                            f"described, {traced['latches']} in the netlist")
        wrong = [cell for cell in chain["cells"] + chain["lockup_latches"]
                 if cell["instance"] in clocks and clocks[cell["instance"]] != cell["clock"]]
        if wrong:
            problems.append(f"chain {index}: {len(wrong)} cells on another clock than described, such as "
                            f"{wrong[0]['instance']} on {clocks[wrong[0]['instance']]}, not {wrong[0]['clock']}")
        if chain["inverting"] != traced["inversion"]:
            problems.append(f"chain {index}: the description gives inversion {chain['inverting']}, "
                            f"the netlist {traced['inversion']}")
    return problems


def write_cells(described, path):
    """The description's cells for the testbench: inversions, and a task that reads every QN."""
    longest = max(max(chain["length"], len(chain["cells"])) for chain in described)
    lines = [f"localparam int LONGEST = {longest};",
             "logic cell_inverted[CHAINS][LONGEST];",
             "initial begin",
             "  for (int i = 0; i < CHAINS; i++)",
             "    for (int b = 0; b < LONGEST; b++)",
             "      cell_inverted[i][b] = 1'b0;"]
    for chain in described:
        lines += [f"  cell_inverted[{chain['chain']}][{bit}] = 1'b{cell['inverted']};"
                  for bit, cell in enumerate(chain["cells"])]
    lines += ["end", "", "task automatic check_cells(input int load);"]
    for chain in described:
        lines += [f"  check_cell({chain['chain']}, {bit}, dut.\\{cell['instance']} .QN, load);"
                  for bit, cell in enumerate(chain["cells"])]
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def name_cells(lines, described):
    def label(match):
        chain, bit = int(match.group(1)), int(match.group(2))
        cells = described[chain]["cells"] if chain < len(described) else []
        return match.group(0) + (f" ({cells[bit]['instance']})" if bit < len(cells) else "")
    return [re.sub(r"chain (\d+) bit (\d+)", label, line) for line in lines]


def tie_scan_enable(chain, text):
    """The middle flop of a chain gets its SE pin tied low in the run-time copy."""
    instance = chain["flops"][len(chain["flops"]) // 2]
    return set_pin(text, instance, "SE", "1'b0", "tie"), instance


def main():
    arguments, report, started, lines = start(
        "scan", f"tie SE low on the middle flop of chain {FAULT_CHAIN} in the run-time copy")
    try:
        access = load_access(arguments.access, chains=True)
        described = access["chain_list"]
        shift = access["scan"]["shift"]
        periods = {clock["period_ns"] for clock in shift["clocks"].values()}
        if not shift["in_phase"] or len(periods) != 1 or set(shift["clocks"]) != {"clk", "ring_clk"}:
            raise NetlistError(f"the description's shift clocks {shift['clocks']} are not clk and ring_clk in phase")
        if shift["scan_en"] != 1:
            raise NetlistError("the description's shift does not hold scan_en high")
        netlist = Netlist(arguments.netlist)
        lanes = lanes_of(netlist)
        chains, liberty, driven = trace(netlist)
        clocks = {name: clock_port(netlist, driven, liberty, name)
                  for chain in chains for name in chain["flops"] + chain["latches"]}
        disagreements = compare(chains, described, clocks)
        lines += [f"description: {problem}" for problem in disagreements]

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
        write_cells(described, os.path.join(arguments.work, "scan_cells.svh"))
        program = os.path.join(arguments.work, "tap_program.hex")
        labels = tap_program(access, [access["test_mode_entry"], access["test_mode_exit"]], program)
        plusargs = [f"+tap_program={program}", f"+shift_period_ps={round(periods.pop() * 1000)}"]
        for chain in described:
            plusargs += [f"+length{chain['chain']}={chain['length']}", f"+invert{chain['chain']}={chain['inverting']}",
                         f"+input{chain['chain']}={port_index(chain['scan_in'], 'scan_in')}"]
        output = icarus("scan", lanes, copy, models, arguments.work, 1800, plusargs)
    except (NetlistError, RuntimeError, OSError, KeyError, ValueError) as error:
        return finish("gate-scan", report, lines, started, str(error))
    results = [line for line in output.splitlines() if line.startswith("gate-scan")]
    lines += name_cells(name_steps(results[:40], labels), described)
    if not re.search(r"^GATE PASS$", output, re.M) or any("FAIL" in line for line in results):
        return finish("gate-scan", report, lines, started, "the chains did not shift as described (run.log)")
    if disagreements:
        return finish("gate-scan", report, lines, started, "the description disagrees with the netlist's chains")
    return finish("gate-scan", report, lines, started, None,
                  f"{CHAINS} chains, {len(on_chains)} flops shifted through and loaded as described")


if __name__ == "__main__":
    sys.exit(main())
