#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MONITOR = HERE / "macro_activity.sv"
COUNTS = ("reads", "writes", "rises", "falls")


class ActivityError(Exception):
    pass


# SIGN-OFF SETTINGS
def read_config(root, name):
    """The configuration with its included files merged, as sign-off reads it."""
    with open(root / name, "rb") as handle:
        config = tomllib.load(handle)
    include = config.pop("include", None)
    if include:
        base = read_config(root, include)
        for key, value in config.items():
            if isinstance(value, dict) and isinstance(base.get(key), dict):
                base[key].update(value)
            elif isinstance(value, list) and isinstance(base.get(key), list):
                base[key].extend(value)
            else:
                base[key] = value
        config = base
    return config


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def workload_run(design, power):
    """The bench run and extra plusargs that the power analysis takes."""
    runs = design["bench"]["plusargs"]
    wanted = power.get("workload")
    extra = []
    if wanted:
        words = wanted.split()
        extra = [word for word in words if word.startswith("+")]
        names = [word for word in words if not word.startswith("+")]
        if names:
            chosen = [run for run in runs if run_name(run) == names[0]]
            if not chosen:
                raise ActivityError(f"power.workload names no bench run: {wanted}")
            return chosen[0], extra
    chosen = [run for run in runs if "workload" in run_name(run)] or runs[:1]
    if not chosen:
        raise ActivityError("design.json lists no bench run")
    return chosen[0], extra


# SIMULATION
def simulator_command(listing, top, plusargs):
    template = os.environ.get("SIM_RUN")
    if not template:
        raise ActivityError("SIM_RUN is not set (the make include of the simulator exports it)")
    return shlex.split(template.format(files=listing, top=top, params="", plusargs=" ".join(plusargs)))


def simulate(root, design, plusargs, folder, name, timeout):
    listing = folder / f"{name}.f"
    files = design["files"] + design["bench"]["files"] + [str(MONITOR)]
    listing.write_text("\n".join(files) + "\n")
    command = simulator_command(listing, design["bench"]["top"], plusargs)
    log = folder / f"{name}.log"
    try:
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            result = subprocess.run(command, cwd=root, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ActivityError(f"the workload run timed out after {timeout} s, see {log}")
    except FileNotFoundError as error:
        raise ActivityError(f"cannot start the simulator: {error}")
    output = log.read_text(errors="replace")
    bench = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    if result.returncode != 0 or not bench or bench[-1] != "BENCH PASS":
        tail = "\n".join(output.splitlines()[-10:])
        raise ActivityError(f"the workload run did not pass (exit {result.returncode}), see {log}:\n{tail}")
    return output


def figure(output, name):
    found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", output, re.M)
    if not found:
        raise ActivityError(f"the workload run prints no FIGURE {name}")
    return float(found[-1])


# COUNTS
ROW = re.compile(r"^MACRO_ACTIVITY (\S+)\.u_activity (.*)$")
FIELD = re.compile(r"(\w+)=(-?[0-9.]+)")


def parse_counts(output, prefix):
    macros = {}
    for line in output.splitlines():
        match = ROW.match(line)
        if not match:
            if line.startswith("MACRO_ACTIVITY"):
                raise ActivityError(f"unreadable count line: {line}")
            continue
        path, rest = match.groups()
        if not path.startswith(prefix):
            raise ActivityError(f"a macro outside the design: {path}")
        fields = dict(FIELD.findall(rest))
        if len(fields) != len(rest.split()):
            raise ActivityError(f"unreadable count line: {line}")
        entry = macros.setdefault(path[len(prefix):], {})
        key = f"window{fields.pop('window')}" if "window" in fields else "run"
        if key in entry:
            raise ActivityError(f"two count lines of one kind for {path}")
        entry[key] = fields
    return macros


def check_counts(macros, expected):
    problems = [f"{name}: no counts (no such macro in the design, or its monitor did not report)"
                for name in expected if name not in macros]
    problems += [f"{name}: counted, but not in the macro list" for name in macros if name not in expected]
    for name in expected:
        entry = macros.get(name, {})
        for key, fields in (("run", ("end_ns", "from_ns", "to_ns", "power_on_unknown", "unknown")),
                            ("window0", COUNTS), ("window1", COUNTS)):
            if name in macros and (key not in entry or any(field not in entry[key] for field in fields)):
                problems.append(f"{name}: the {key} line lacks a count")
        if "run" in entry and int(entry["run"].get("unknown", 0)) > 0:
            problems.append(f"{name}: {entry['run']['unknown']} clock changes or chip enable cycles of unknown "
                            f"value after reset, the last at {entry['run']['last_unknown_ns']} ns")
    if problems:
        raise ActivityError("\n".join(problems))


def write_table(macros, expected, window, path):
    header = ["macro", "window", "from_ns", "to_ns", *COUNTS, "power_on_unknown"]
    lines = ["\t".join(header)]
    for name in expected:
        entry = macros[name]
        end = entry["run"]["end_ns"]
        for label, key, start, stop in (("run", "window0", "0.000", end), ("power", "window1", *window)):
            lines.append("\t".join([name, label, start, stop, *(entry[key][field] for field in COUNTS),
                                    entry["run"]["power_on_unknown"]]))
    path.write_text("\n".join(lines) + "\n")


def write_sources(root, design, path):
    """Checksums of the files that ran, so that the counts can be matched with a sign-off run."""
    names = ["design.json", *design["files"], *design["bench"]["files"]]
    lines = [f"{name}\t{hashlib.sha256((root / name).read_bytes()).hexdigest()}" for name in names]
    path.write_text("\n".join(lines) + "\n")


def print_table(macros, expected, window, end):
    print(f"whole run 0 to {end} ns; power window {window[0]} to {window[1]} ns")
    print(f"{'macro':<50} {'run reads':>9} {'writes':>7} {'rises':>7} {'falls':>7}"
          f" {'win reads':>9} {'writes':>7} {'rises':>7} {'falls':>7} {'X at start':>10}")
    for name in expected:
        entry = macros[name]
        run = [int(entry["window0"][field]) for field in COUNTS]
        power = [int(entry["window1"][field]) for field in COUNTS]
        print(f"{name:<50} {run[0]:>9} {run[1]:>7} {run[2]:>7} {run[3]:>7}"
              f" {power[0]:>9} {power[1]:>7} {power[2]:>7} {power[3]:>7} {entry['run']['power_on_unknown']:>10}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose RTL, bench and sign-off settings run")
    parser.add_argument("--config", default="signoff/torun_ntt.toml", help="sign-off configuration, in the tree")
    parser.add_argument("--macros", type=Path, default=HERE / "macros.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "activity")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        root = arguments.root.resolve()
        design = json.loads((root / "design.json").read_text())
        config = read_config(root, arguments.config)
        power = config.get("power", {})
        expected = [line.strip() for line in arguments.macros.read_text().splitlines() if line.strip()]
        if not expected:
            raise ActivityError(f"{arguments.macros} lists no macro")
        folder = arguments.out.resolve()
        folder.mkdir(parents=True, exist_ok=True)
        table = folder / "macro_activity.tsv"
        table.unlink(missing_ok=True)
        sources = folder / "sources.tsv"
        sources.unlink(missing_ok=True)

        # The bench check adds the first clock's period last, and the power analysis runs that.
        run, extra = workload_run(design, power)
        plusargs = run.split() + extra + [f"+period_ns={design['clocks'][0]['period_ns']}"]
        print(f"workload: {' '.join(plusargs)}, in {root}")

        # A window bound may be a figure that the run prints, read from a first run.
        bounds = [power.get("from_ns"), power.get("to_ns")]
        if any(isinstance(bound, str) for bound in bounds):
            output = simulate(root, design, plusargs, folder, "window", arguments.timeout)
            bounds = [figure(output, bound) if isinstance(bound, str) else bound for bound in bounds]
        window_args = [f"+activity_from_ns={bounds[0]}"] if bounds[0] is not None else []
        window_args += [f"+activity_to_ns={bounds[1]}"] if bounds[1] is not None else []

        output = simulate(root, design, plusargs + window_args, folder, "workload", arguments.timeout)
        macros = parse_counts(output, f"{design['bench']['top']}.dut.")
        check_counts(macros, expected)

        end = macros[expected[0]]["run"]["end_ns"]
        if any(entry["run"]["end_ns"] != end for entry in macros.values()):
            raise ActivityError("the macros report different end times")
        if bounds[1] is not None and float(bounds[1]) > float(end):
            raise ActivityError(f"the power window ends at {bounds[1]} ns, after the run's end at {end} ns")
        window = (f"{float(bounds[0] or 0):.3f}", f"{float(bounds[1]):.3f}" if bounds[1] is not None else end)

        write_table(macros, expected, window, table)
        write_sources(root, design, sources)
        print_table(macros, expected, window, end)
        print(f"table: {table}")
    except (ActivityError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR macro_activity: {type(error).__name__ + ': ' if not isinstance(error, ActivityError) else ''}{error}")
        print("FAIL macro_activity")
        return 1
    print("PASS macro_activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
