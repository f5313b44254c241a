#!/usr/bin/env python3
"""Writes the changed copies of RTL modules that the proofs compare with the originals."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each change: source file, module, lines added to the port list, and the text replaced, which
# must appear exactly once. A free port stands for a value that the change may pick in any cycle.
# A changed module that is compared with its original in one design is renamed NAME_mutant.
CHANGES = {
    # reset of every data length takes any value (sign-off mutant 106: bank C takes its end length)
    "stream_in_length_reset": {
        "file": "rtl/stream_in.sv",
        "module": "stream_in",
        "rename": True,
        "ports": ["  input  logic [2:0][10:0] free_length,\n"],
        "after_port": "  input  logic         scan_en,\n",
        "old": ("      if (rst) begin\n"
                "        data_loaded[b] <= 1'b0;\n"
                "        data_length[b] <= '0;\n"),
        "new": ("      if (rst) begin\n"
                "        data_loaded[b] <= 1'b0;\n"
                "        data_length[b] <= free_length[b];\n"),
    },
    # a header of the bank sets its length to any value (sign-off mutant 29: bank C keeps it)
    "stream_in_length_header": {
        "file": "rtl/stream_in.sv",
        "module": "stream_in",
        "rename": True,
        "ports": ["  input  logic [2:0][10:0] free_length,\n"],
        "after_port": "  input  logic         scan_en,\n",
        "old": ("      end else if (clear_target && header_bank[b]) begin\n"
                "        data_loaded[b] <= 1'b0;\n"
                "        data_length[b] <= '0;\n"),
        "new": ("      end else if (clear_target && header_bank[b]) begin\n"
                "        data_loaded[b] <= 1'b0;\n"
                "        data_length[b] <= free_length[b];\n"),
    },
    # bank C's length is one more than the words counted, so every job is refused
    "stream_in_length_counted": {
        "file": "rtl/stream_in.sv",
        "module": "stream_in",
        "rename": True,
        "ports": ["  input  logic [2:0][10:0] free_length,\n"],
        "after_port": "  input  logic         scan_en,\n",
        "old": "        data_length[b] <= end_length;\n",
        "new": "        data_length[b] <= b == 2 ? end_length + 11'd1 : end_length;\n",
    },
    # sign-off mutant 102: the add clock enable is held at 1 out of reset
    "pass_scheduler_add_held": {
        "file": "rtl/pass_scheduler.sv",
        "module": "pass_scheduler",
        "rename": False,
        "ports": [],
        "after_port": None,
        "old": "      add_run <= add_run_next;\n",
        "new": "      add_run <= 1'b1;\n",
    },
    # the add clock enable stuck at 0, which leaves every sum and difference stale
    "pass_scheduler_add_stuck": {
        "file": "rtl/pass_scheduler.sv",
        "module": "pass_scheduler",
        "rename": False,
        "ports": [],
        "after_port": None,
        "old": "      add_run <= add_run_next;\n",
        "new": "      add_run <= 1'b0;\n",
    },
    # sign-off mutant 100 of release 2.0: the first stage's gates no longer open in reset
    "point_pipe_stage1_reset": {
        "file": "rtl/point_pipe.sv",
        "module": "point_pipe",
        "rename": True,
        "ports": [],
        "after_port": None,
        "old": ("      .enable    (point_in_valid),\n"
                "      .scan_en   (scan_en),\n"
                "      .reset     (fab_rst),\n"),
        "new": ("      .enable    (point_in_valid),\n"
                "      .scan_en   (scan_en),\n"
                "      .reset     (1'b0),\n"),
    },
    # the first stage's gates never open out of reset, so no point reaches the output
    "point_pipe_stage1_stuck": {
        "file": "rtl/point_pipe.sv",
        "module": "point_pipe",
        "rename": True,
        "ports": [],
        "after_port": None,
        "old": "      .enable    (point_in_valid),\n",
        "new": "      .enable    (1'b0),\n",
    },
    # the macro clock gates lose the load term and follow only the scheduler's requests
    "stream_in_load_dropped": {
        "file": "rtl/stream_in.sv",
        "module": "stream_in",
        "rename": False,
        "ports": [],
        "after_port": None,
        "old": "  assign load_next        = write_word;\n",
        "new": "  assign load_next        = 1'b0;\n",
    },
    # the load window closes a word early, so the last word of a packet meets a closed gate
    "stream_in_load_short": {
        "file": "rtl/stream_in.sv",
        "module": "stream_in",
        "rename": False,
        "ports": [],
        "after_port": None,
        "old": "  assign load_next        = write_word;\n",
        "new": "  assign load_next        = write_word & ~in_last;\n",
    },
}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise ValueError(f"{what}: the text to replace appears {count} times, not once")
    return text.replace(old, new)


def write_change(name, change, out_dir):
    with open(os.path.join(ROOT, change["file"])) as handle:
        text = handle.read()
    module = change["module"]
    if change["rename"]:
        header = f"module {module}\n" if f"module {module}\n" in text else f"module {module} (\n"
        text = replace_once(text, header, header.replace(module, f"{module}_mutant"), name)
    if change["ports"]:
        text = replace_once(text, change["after_port"], change["after_port"] + "".join(change["ports"]), name)
    text = replace_once(text, change["old"], change["new"], name)
    path = os.path.join(out_dir, f"{name}.sv")
    with open(path, "w") as handle:
        handle.write(f"// {change['file']} with the change {name}, written by tests/proofs/mutants.py\n")
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs", "changed"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    names = arguments.names or sorted(CHANGES)
    for name in names:
        if name not in CHANGES:
            print(f"unknown change {name}", file=sys.stderr)
            return 1
        try:
            print(write_change(name, CHANGES[name], arguments.out))
        except ValueError as error:
            print(error, file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
