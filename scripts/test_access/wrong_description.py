#!/usr/bin/env python3
"""Copy a test access description with deliberate errors, for the fault runs of the gate-level checks."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tap_vectors  # noqa: E402


def longer(chains, chain):
    chains[chain]["length"] += 1
    return f"chain {chain} given {chains[chain]['length']} bits for {len(chains[chain]['cells'])} cells"


def swapped(chains, chain, bit):
    cells = chains[chain]["cells"]
    cells[bit], cells[bit + 1] = cells[bit + 1], cells[bit]
    for position, cell in enumerate(cells):
        cell["bit"] = position
    return f"chain {chain} bits {bit} and {bit + 1} swapped ({cells[bit]['instance']}, {cells[bit + 1]['instance']})"


def recoded(description, name, code):
    tap = description["tap"]
    changed = 0
    for steps in (description["reset_state"], description["test_mode_entry"], description["test_mode_exit"],
                  description["bist"]["procedure"]):
        for index, step in enumerate(steps):
            if step["action"] == "ir" and step["instruction"] == name:
                wrong = tap_vectors.instruction({"instruction_length": tap["instruction_length"],
                                                 "instruction_capture": tap["instruction_capture"],
                                                 "instructions": {name: {"code": code}}}, name, step["purpose"])
                steps[index] = wrong
                changed += 1
    tap["instructions"][name]["code"] = code
    if not changed:
        sys.exit(f"wrong_description: no step selects {name}")
    return f"{name} given the code {code:#x} in {changed} steps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--longer", type=int, metavar="CHAIN", help="give the chain one bit more than it has")
    parser.add_argument("--swap", metavar="CHAIN:BIT", help="swap the cell at BIT with the next one")
    parser.add_argument("--code", metavar="INSTRUCTION=CODE", help="give an instruction another code")
    args = parser.parse_args()

    with open(os.path.join(args.source, "test_access.json")) as handle:
        description = json.load(handle)
    with open(os.path.join(args.source, description["scan"]["file"])) as handle:
        chain_file = json.load(handle)
    chains = chain_file["chains"]
    changes = []
    if args.longer is not None:
        changes.append(longer(chains, args.longer))
    if args.swap:
        chain, bit = (int(value) for value in args.swap.split(":"))
        changes.append(swapped(chains, chain, bit))
    if args.code:
        name, code = args.code.split("=")
        changes.append(recoded(description, name, int(code, 0)))
    if not changes:
        sys.exit("wrong_description: no error asked for")

    for document in (description, chain_file):
        document["generated"]["note"] = "wrong on purpose: " + "; ".join(changes)
    os.makedirs(args.target, exist_ok=True)
    with open(os.path.join(args.target, "test_access.json"), "w") as handle:
        json.dump(description, handle, indent=1)
    with open(os.path.join(args.target, description["scan"]["file"]), "w") as handle:
        json.dump(chain_file, handle, indent=1)
    print("wrong_description: " + "; ".join(changes))


if __name__ == "__main__":
    main()
