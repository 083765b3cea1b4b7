import argparse
import json
import os
import re
import shutil
import subprocess
import time

from netlist import ROOT, NetlistError


def run(command, log, timeout, cwd=None, env=None):
    """Run a tool with its output in a log; a missing tool, a non-zero exit or a time-out raises."""
    if shutil.which(command[0]) is None and not os.path.exists(command[0]):
        raise RuntimeError(f"{command[0]} not found")
    try:
        result = subprocess.run(command, cwd=cwd, env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise RuntimeError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log}): " + " | ".join(tail))
    return result.stdout


def start(name, fault_help, threads=False):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gate", name))
    parser.add_argument("--access", default=os.path.join(ROOT, "build", "test_access"),
                        help="folder of the test access description")
    if threads:
        parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--plant-fault", action="store_true", help=fault_help)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    report = os.path.join(arguments.work, "report.txt")
    started = time.time()
    return arguments, report, started, [f"netlist {arguments.netlist}", f"test access description {arguments.access}"]


def load_access(folder, chains=False):
    """The test access description, and with chains its scan chain file."""
    path = os.path.join(folder, "test_access.json")
    try:
        with open(path) as handle:
            description = json.load(handle)
        if chains:
            with open(os.path.join(folder, description["scan"]["file"])) as handle:
                description["chain_list"] = json.load(handle)["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise NetlistError(f"cannot read the test access description in {folder}: {error}")
    return description


# program words for the testbench's TAP player
TCK, WAIT, TRST, HAND_OVER, REPORT, TCK_HALF = 1, 2, 3, 4, 5, 6


def tap_program(access, sequences, path):
    """Lay TAP sequences out as words for $readmemh, with a hand-over between sequences.

    Steps are numbered from 1 over all the sequences. Returns their labels, to name a step in a failure."""
    words = [TCK_HALF << 28 | round(access["tap"]["tck_period_ns"] * 500)]
    labels = []
    for steps in sequences:
        for step in steps:
            number = len(labels) + 1
            label = step["action"] + "".join(f" {step[key]}" for key in ("instruction", "register") if key in step)
            labels.append(f"{label}: {step['purpose']}")
            if step["action"] == "trst":
                words.append(TRST << 28 | int(round(step["low_ns"])))
            elif step["action"] == "wait":
                if step["clock"] != "clk":
                    raise NetlistError(f"step {number} waits on {step['clock']}, the player counts clk")
                words.append(WAIT << 28 | step["cycles"])
            if not len(step["tms"]) == len(step["tdi"]) == len(step["tdo"]):
                raise NetlistError(f"step {number} ({label}) has tms, tdi and tdo of different lengths")
            shifted = range(step["first_shift"], step["first_shift"] + step["length"]) \
                if step["action"] in ("ir", "dr") else range(0)
            for cycle, (tms, tdi, tdo) in enumerate(zip(step["tms"], step["tdi"], step["tdo"])):
                care = tdo in "01"
                words.append(TCK << 28 | number << 12 | (cycle in shifted) << 4 | care << 3
                             | (tdo == "1") << 2 | int(tdi) << 1 | int(tms))
            if step.get("report"):
                words.append(REPORT << 28 | number << 12)
        words.append(HAND_OVER << 28)
    words.append(0)
    with open(path, "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in words)
    return labels


def name_steps(lines, labels):
    """Failure lines that give a TAP step number get the step's label."""
    def label(match):
        number = int(match.group(1))
        return match.group(0) + (f" ({labels[number - 1]})" if 0 < number <= len(labels) else "")
    return [re.sub(r"TAP step (\d+)", label, line) for line in lines]


def set_pin(text, instance, pin, net, action):
    """The first connection of the pin on the instance is replaced in the run-time copy."""
    pattern = re.compile(r"(\\?" + re.escape(instance) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.S)
    edited, count = pattern.subn(lambda m: m.group(1) + f".{pin}({net})", text, count=1)
    if count != 1:
        raise NetlistError(f"cannot {action} the {pin} pin of {instance}")
    return edited


def icarus(name, lanes, copy, models, work, timeout, plusargs=()):
    """Compile the gate testbench with the netlist copy in Icarus and run it; returns the output."""
    top = f"gate_{name}_tb"
    binary = os.path.join(work, f"{name}.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", top, f"-P{top}.LANES={lanes}", "-I", work,
         "-I", os.path.join(ROOT, "tests", "gate"), os.path.join(ROOT, "tests", "gate", f"{top}.sv"),
         copy] + models, os.path.join(work, "compile.log"), timeout=600)
    return run(["vvp", "-n", binary] + list(plusargs), os.path.join(work, "run.log"), timeout=timeout)


def finish(check, report, lines, started, error, summary=""):
    seconds = time.time() - started
    verdict = f"{check}: FAIL {error}" if error else f"{check}: PASS {summary}"
    verdict += f" ({seconds:.0f} s)"
    with open(report, "w") as handle:
        handle.write("\n".join(lines + [verdict]) + "\n")
    print(verdict)
    return 1 if error else 0
