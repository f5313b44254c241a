#!/usr/bin/env python3
import argparse
import re
import shlex
from pathlib import Path

from check_common import FLOW_RESULTS, ROOT, WORK, CheckError, finish, main, run

NAME = "clock_slew"
CORNERS = ("slow", "fast")


def commands(path):
    """SDC commands with continuations joined and comments dropped."""
    joined = []
    text = path.read_text()
    for line in re.sub(r"\\\n", " ", text).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        for part in stripped.split(";"):
            part = part.strip()
            if part.startswith("#"):
                break
            if part:
                joined.append(part)
    return joined


def clock_path_limits(path):
    limits = []
    for command in commands(path):
        if not command.startswith("set_max_transition"):
            continue
        words = command.replace("[", " [ ").replace("]", " ] ").split()
        if "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?\d+)?", word)]
        if len(values) != 1:
            raise CheckError(f"{path}: cannot read the limit of '{command}'")
        limits.append((float(values[0]), command))
    return limits


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    arguments = parser.parse_args()

    files = sorted(arguments.constraints.glob("*.sdc"))
    if not files:
        raise CheckError(f"no SDC files in {arguments.constraints}")
    found = {path: clock_path_limits(path) for path in files}
    names = ", ".join(str(path.relative_to(arguments.constraints.parent)) for path in files)
    if not any(found.values()):
        finish(NAME, "clock_path_slew_limits", 0, True,
               [f"read {names}: no set_max_transition -clock_path, so the clock-path slew has no limit "
                f"of its own to measure"])

    folder = WORK / NAME
    folder.mkdir(parents=True, exist_ok=True)
    details = []
    failed = False
    worst_all = 0.0
    for path, limits in found.items():
        if not limits:
            details.append(f"{path.name}: no clock-path slew limit")
            continue
        limit = min(value for value, _ in limits)
        for corner in CORNERS:
            log = folder / f"{path.stem}_{corner}.log"
            output = run(["openroad", "-no_init", "-exit", str(ROOT / "checks/clock_slew.tcl")], log, 900,
                         env={"FLOW_RESULTS": str(FLOW_RESULTS), "PROJECT_ROOT": str(ROOT), "CLOCK_SDC": str(path),
                              "CLOCK_MODE": path.stem, "CLOCK_CORNER": corner, "LAYOUT_CORNER": corner, "CLOCK_LIMIT": str(limit)})
            result = re.search(r"^CLOCK_SLEW mode \S+ corner \S+ pins (\d+) worst ([0-9.]+) at (\S*) limit \S+ over (\d+)$",
                               output, re.M)
            if not result:
                raise CheckError(f"no slew result in {log}")
            pins, worst, where, over = int(result.group(1)), float(result.group(2)), result.group(3), int(result.group(4))
            worst_all = max(worst_all, worst)
            failed |= over > 0
            details.append(f"{path.stem} {corner}: {pins} clock pins, worst slew {worst:.1f} ps at {where}, "
                           f"limit {limit:g}, {over} over")
    finish(NAME, "clock_path_slew_worst_ps", f"{worst_all:.1f}", not failed, details)


if __name__ == "__main__":
    main(NAME, body)
