import argparse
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
    if threads:
        parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--plant-fault", action="store_true", help=fault_help)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    report = os.path.join(arguments.work, "report.txt")
    started = time.time()
    return arguments, report, started, [f"netlist {arguments.netlist}"]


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
    run(["iverilog", "-g2012", "-o", binary, "-s", top, f"-P{top}.LANES={lanes}",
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
