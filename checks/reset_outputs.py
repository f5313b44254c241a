#!/usr/bin/env python3
import argparse
import re

from check_common import ROOT, WORK, CheckError, finish, main, rtl_file_list, run, simulator_command

NAME = "reset_outputs"


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()

    folder = WORK / NAME
    listing = rtl_file_list("tests/checks/reset_outputs_tb.sv", folder)
    command = simulator_command(listing, "reset_outputs_tb", [f"+{word}" for word in arguments.plusargs])
    try:
        output = run(command, folder / "run.log", 900, cwd=ROOT)
    except CheckError as error:
        output = (folder / "run.log").read_text(errors="replace")
        if "BENCH FAIL" not in output:
            raise
    samples = re.search(r"^SAMPLES core (\d+) fabric (\d+) unknown (\d+)$", output, re.M)
    verdict = re.findall(r"^BENCH (PASS|FAIL)$", output, re.M)
    if not samples or len(verdict) != 1:
        raise CheckError(f"the bench gave no result, see {folder / 'run.log'}")
    core, fabric, unknown = map(int, samples.groups())
    details = [line for line in output.splitlines() if line.startswith("UNKNOWN")]
    details.append(f"{core} core and {fabric} fabric samples of the control outputs after the reset took hold")
    finish(NAME, "unknown_control_samples", unknown, verdict[0] == "PASS" and unknown == 0, details)


if __name__ == "__main__":
    main(NAME, body)
