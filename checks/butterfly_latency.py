#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from check_common import ROOT, WORK, CheckError, finish, main, rtl_file_list, run, simulator_command

NAME = "butterfly_latency"
BUTTERFLIES = 32                                          # first stage of a 64-point transform


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", type=Path, default=ROOT / "tests/cases/job64.in.hex")
    arguments = parser.parse_args()
    if not arguments.case.exists():
        raise CheckError(f"no case file {arguments.case}")

    folder = WORK / NAME
    listing = rtl_file_list("tests/checks/butterfly_latency_tb.sv", folder)
    command = simulator_command(listing, "butterfly_latency_tb", [f"+case={arguments.case.resolve()}"])
    # The design's own assertions end the run with an error, but the figure is still read.
    try:
        output = run(command, folder / "run.log", 900, cwd=ROOT)
        asserted = []
    except CheckError as error:
        output = (folder / "run.log").read_text(errors="replace")
        if "LATENCY" not in output:
            raise
        asserted = [f"the simulator reported errors: {str(error).splitlines()[0]}"]

    problems = asserted + [line for line in output.splitlines()
                           if line.startswith("ERROR") or (line.startswith("BUTTERFLY") and "incomplete" in line)]
    result = re.search(r"^LATENCY longest (-?\d+) shortest (-?\d+) package (\d+) limit (\d+) butterflies (\d+)$",
                       output, re.M)
    if not result:
        raise CheckError(f"the bench gave no latency line, see {folder / 'run.log'}")
    longest, shortest, package, limit, butterflies = map(int, result.groups())
    if butterflies < BUTTERFLIES or longest < 0:
        raise CheckError(f"only {butterflies} of the first {BUTTERFLIES} butterflies finished, see {folder / 'run.log'}")

    details = [line for line in output.splitlines() if line.startswith("BUTTERFLY")] + problems
    details.append(f"read issue to result write: {shortest} to {longest} cycles over {butterflies} butterflies, "
                   f"BFLY_LATENCY {package}, limit 3 x 256/D + 12 = {limit}")
    if longest != package:
        details.append(f"the measured latency differs from BFLY_LATENCY, on which the schedule relies")
    passed = not problems and longest <= limit and longest == package and shortest == longest
    finish(NAME, "butterfly_latency_cycles", longest, passed, details)


if __name__ == "__main__":
    main(NAME, body)
