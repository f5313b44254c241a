#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PYTHON = os.environ.get("PYTHON", sys.executable)
THREADS = os.environ.get("CHECK_THREADS", "4")


def openroad(script):
    return ["openroad", "-no_init", "-threads", THREADS, "-exit", f"checks/{script}"]


CHECKS = {
    "scan_shift": [PYTHON, "checks/scan_shift.py"],
    "reset_outputs": [PYTHON, "checks/reset_outputs.py"],
    "broadcast_loads": openroad("broadcast_loads.tcl"),
    "stage_slack": openroad("stage_slack.tcl"),
    "butterfly_latency": [PYTHON, "checks/butterfly_latency.py"],
    "slvt_share": openroad("slvt_share.tcl"),
    "clock_slew": [PYTHON, "checks/clock_slew.py"],
    "clock_skew": openroad("clock_skew.tcl"),
    "spare_cells": openroad("spare_cells.tcl"),
    "scan_link": openroad("scan_link.tcl"),
}

# Banner and progress lines of the layout tool, left out of the summary but kept in the log
NOISE = ("[INFO", "[WARNING", "OpenROAD ", "Features included", "This program is licensed", "Components of this program")


def run_check(name, work, timeout):
    log = work / f"{name}.log"
    try:
        result = subprocess.run(CHECKS[name], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout if isinstance(error.stdout, str) else (error.stdout or b"").decode(errors="replace")
        output, code = output + f"\ntimed out after {timeout} s\n", None
    except FileNotFoundError as error:
        output, code = f"cannot run: {error}\n", None
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if not line.startswith(NOISE):
            print(f"  {line}")
    passed = code == 0 and bool(lines) and lines[-1].strip() == f"PASS {name}"
    if not passed:
        reason = "timed out or did not start" if code is None else f"exit {code}"
        print(f"  {name} failed ({reason}, log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("CHECK_TIMEOUT", "3600")))
    arguments = parser.parse_args()

    unknown = [name for name in arguments.names if name not in CHECKS]
    if unknown:
        print(f"no such check: {' '.join(unknown)}")
        return 1
    work = Path(os.environ.get("CHECK_WORK", ROOT / "build/checks"))
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name in arguments.names or CHECKS:
        print(f"{name}", flush=True)
        if run_check(name, work, arguments.timeout):
            passed += 1
        else:
            failed += 1
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
