import os
import shutil
import subprocess
import time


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


def finish(check, report, lines, started, error, summary=""):
    seconds = time.time() - started
    verdict = f"{check}: FAIL {error}" if error else f"{check}: PASS {summary}"
    verdict += f" ({seconds:.0f} s)"
    with open(report, "w") as handle:
        handle.write("\n".join(lines + [verdict]) + "\n")
    print(verdict)
    return 1 if error else 0
