#!/usr/bin/env python3
"""Runs the project's own tests and prints one closing line of counts."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "test")


def simulator_command(files, top, params=(), plusargs=(), random_start=None):
    template = os.environ.get("SIM_RUN")
    param_form = os.environ.get("SIM_PARAM")
    start_form = os.environ.get("SIM_RANDOM_START")
    if not template or not param_form or not start_form:
        raise RuntimeError("SIM_RUN, SIM_PARAM and SIM_RANDOM_START must be set (make test sets them)")
    param_words = " ".join(param_form.format(name=name, value=value) for name, value in params)
    if random_start is not None:
        module, seed = random_start
        param_words += " " + start_form.format(module=module, seed=seed)
    text = template.format(files=files, top=top, params=param_words,
                           plusargs=" ".join(plusargs))
    return shlex.split(text)


# The top-level testbench takes its files from the design description that sign-off reads.
def top_file_list():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    path = os.path.join(BUILD, "torun_ntt_tb.f")
    with open(path, "w") as handle:
        handle.write("\n".join(design["files"] + design["bench"]["files"]) + "\n")
    return os.path.relpath(path, ROOT), design["top"], design["bench"]["top"]


def python_command(*words):
    return [os.environ.get("PYTHON", sys.executable), *words]


# TEST LIST
# Each entry: name, command, the line that must end its output (None: exit code alone),
# and whether the command must fail. A test meant to fail shows that its check can catch.
def test_list(selection):
    lists = "tests/lists"
    vectors = "+vectors=tests/cases/mont_mul/vectors.hex"
    top_files, design_top, bench_top = top_file_list()
    tests = [
        ("model_self_test", python_command("model/torun_model.py", "--self-test"), None, False),
        ("vectors_current", python_command("tests/cases/make_cases.py", "--check"), None, False),
        ("wrappers", simulator_command(f"{lists}/wrappers.f", "wrappers_tb"), "BENCH PASS", False),
        ("stream_in", simulator_command(f"{lists}/stream_in.f", "stream_in_tb"), "BENCH PASS", False),
        ("stream_out", simulator_command(f"{lists}/stream_out.f", "stream_out_tb"), "BENCH PASS", False),
        ("point_pipe", simulator_command(f"{lists}/point_pipe.f", "point_pipe_tb"), "BENCH PASS", False),
        ("final_reduction", simulator_command(f"{lists}/final_reduction.f", "final_reduction_tb"), "BENCH PASS", False),
        ("butterfly", simulator_command(f"{lists}/butterfly.f", "butterfly_tb"), "BENCH PASS", False),
        ("bank_array", simulator_command(f"{lists}/bank_array.f", "bank_array_tb"), "BENCH PASS", False),
        ("pass_scheduler", simulator_command(f"{lists}/pass_scheduler.f", "pass_scheduler_tb"), "BENCH PASS", False),
        ("mont_mul_d16", simulator_command(f"{lists}/mont_mul.f", "tb_mont_mul",
                                           [("DIGIT_BITS", 16)], [vectors]), "BENCH PASS", False),
        ("mont_mul_d8", simulator_command(f"{lists}/mont_mul.f", "tb_mont_mul",
                                          [("DIGIT_BITS", 8)], [vectors]), "BENCH PASS", False),
    ]

    # RESET RUNS FROM A RANDOM START
    # The simulator draws the design's registers at random. Seeds differ from the sign-off
    # bench, which draws its own start.
    for seed, run in enumerate(["reset_packet", "reset_unload", "reset_fabric", "reset_both", "reset_phases"], 21):
        tests.append((f"random_start_{run}",
                      simulator_command(top_files, bench_top, plusargs=[f"+test={run}", f"+seed={seed}"],
                                        random_start=(design_top, seed)),
                      "BENCH PASS", False))

    # MACRO CLOCKS
    # Each run of the top-level testbench, at the period that sign-off gives it, with every
    # macro clock edge checked against the macro's chip enable. The run with +open_gate holds
    # one gate open and must fail.
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    clock_list = os.path.join(BUILD, "macro_clocks_tb.f")
    with open(os.path.join(ROOT, top_files)) as source, open(clock_list, "w") as handle:
        handle.write(source.read() + "tests/checks/macro_clocks_tb.sv\n")
    clock_list = os.path.relpath(clock_list, ROOT)
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        run = next(word for word in words if word.startswith("+test=")).split("=", 1)[1]
        tests.append((f"macro_clocks_{run}",
                      simulator_command(clock_list, "macro_clocks_tb", plusargs=words + [period]),
                      "BENCH PASS", False))
    tests.append(("macro_clocks_open_gate",
                  simulator_command(clock_list, "macro_clocks_tb",
                                    plusargs=["+test=workload", "+seed=1", "+open_gate", period]),
                  None, True))
    if selection:
        tests = [test for test in tests if test[0] in selection]
    return tests


def run_one(name, command, closing, must_fail, timeout):
    log_path = os.path.join(BUILD, f"{name}.log")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = None
    except FileNotFoundError as error:
        output = f"cannot run: {error}\n"
        code = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)

    if code is None:
        return False, f"did not finish ({log_path})"
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if must_fail:
        if code == 0:
            return False, "passed, but must fail"
        return True, f"failed as it must ({time.time() - start:.0f} s)"
    if code != 0:
        return False, f"exit code {code} ({log_path})"
    if closing is not None:
        if any(line.startswith("BENCH FAIL") for line in bench_lines):
            return False, f"BENCH FAIL ({log_path})"
        if not bench_lines or not bench_lines[-1].startswith(closing):
            return False, f"no closing '{closing}' line ({log_path})"
    return True, f"{time.time() - start:.0f} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    passed = 0
    failed = 0
    for name, command, closing, must_fail in test_list(arguments.names):
        ok, note = run_one(name, command, closing, must_fail, arguments.timeout)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {note}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    if passed + failed == 0:
        print("no test selected")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
