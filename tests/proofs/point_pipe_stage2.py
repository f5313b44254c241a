#!/usr/bin/env python3
"""Writes the changed copies of the through-bus pipeline that point_pipe_stage2.sby compares."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mutants import ROOT, write_change

STAGE2_GATE = ("      .enable    (stage1_valid),\n"
               "      .scan_en   (scan_en),\n"
               "      .reset     (fab_rst),\n")

CHANGES = {
    # sign-off mutant 101 of release 2.1, taken for all sixteen gates: the second stage's gates
    # no longer open in reset
    "point_pipe_stage2_reset": {
        "file": "rtl/point_pipe.sv",
        "module": "point_pipe",
        "rename": True,
        "ports": [],
        "after_port": None,
        "old": STAGE2_GATE,
        "new": STAGE2_GATE.replace("(fab_rst)", "(1'b0)"),
    },
    # the second stage's gates never open out of reset, so the output keeps stale data
    "point_pipe_stage2_stuck": {
        "file": "rtl/point_pipe.sv",
        "module": "point_pipe",
        "rename": True,
        "ports": [],
        "after_port": None,
        "old": "      .enable    (stage1_valid),\n",
        "new": "      .enable    (1'b0),\n",
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs", "changed"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in sorted(CHANGES):
        try:
            path = write_change(name, CHANGES[name], arguments.out)
        except ValueError as error:
            print(error, file=sys.stderr)
            return 1

        # the shared writer names itself in the first line
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("written by tests/proofs/mutants.py", "written by tests/proofs/point_pipe_stage2.py", 1))
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
