#!/usr/bin/env python3
import argparse
import os
import re
import shlex
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import FLOW_RESULTS, ROOT, WORK, CheckError, finish, main, run

NAME = "clock_slew"
CORNERS = ("slow", "typical", "fast")

# Sign-off holds register clock pins to 60 ps at TT in this kit. The design holds them, and the
# macros' clock pins, to the same figure at every corner.
CLOCK_PIN_LIMIT_PS = 60.0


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


RESULT = re.compile(r"^CLOCK_SLEW mode \S+ corner \S+ (sink|tree) pins (\d+) worst ([0-9.]+) at (\S*) limit (\S+) over (\d+)$", re.M)
REACHED = re.compile(r"^CLOCK_PINS mode \S+ corner \S+ registers (\d+) reached (\d+)$", re.M)


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    arguments = parser.parse_args()

    files = sorted(arguments.constraints.glob("*.sdc"))
    if not files:
        raise CheckError(f"no SDC files in {arguments.constraints}")

    folder = WORK / NAME
    folder.mkdir(parents=True, exist_ok=True)
    details = []
    failed = False
    worst = {"sink": 0.0, "tree": 0.0}
    # One session a mode and corner, several at once
    runs = []
    for path in files:
        limits = clock_path_limits(path)
        tree_limit = f"{min(value for value, _ in limits):g}" if limits else "none"
        for corner in CORNERS:
            runs.append((path, corner, tree_limit))

    def measure(entry):
        path, corner, tree_limit = entry
        log = folder / f"{path.stem}_{corner}.log"
        return log, run(["openroad", "-no_init", "-exit", str(ROOT / "checks/clock_slew.tcl")], log, 900,
                        env={"FLOW_RESULTS": str(FLOW_RESULTS), "PROJECT_ROOT": str(ROOT), "CLOCK_SDC": str(path),
                             "CLOCK_MODE": path.stem, "CLOCK_CORNER": corner, "LAYOUT_CORNER": corner,
                             "CLOCK_PIN_LIMIT": f"{CLOCK_PIN_LIMIT_PS:g}", "CLOCK_TREE_LIMIT": tree_limit})

    with ThreadPoolExecutor(max_workers=int(os.environ.get("CHECK_THREADS", "4"))) as pool:
        outputs = list(pool.map(measure, runs))

    listed = unlisted = 0
    for (path, corner, _), (log, output) in zip(runs, outputs):
        results = {match.group(1): match for match in RESULT.finditer(output)}
        reached = REACHED.search(output)
        if set(results) != {"sink", "tree"} or not reached:
            raise CheckError(f"no pin count and slew results in {log}")
        registers, found = int(reached.group(1)), int(reached.group(2))
        failed |= registers == 0 or found != registers
        details.append(f"{path.stem} {corner}: {found} of {registers} register, latch and macro clock pins on the walk")
        for kind in ("sink", "tree"):
            match = results[kind]
            pins, slew, where, limit, over = (int(match.group(2)), float(match.group(3)), match.group(4),
                                              match.group(5), int(match.group(6)))
            worst[kind] = max(worst[kind], slew)
            failed |= pins == 0 or over > 0
            details.append(f"{path.stem} {corner} {kind}: {pins} pins, worst slew {slew:.1f} ps at {where}, "
                           f"limit {limit}, {over} over")
        for line in output.splitlines():
            if not line.startswith("CLOCK_SLEW_OVER"):
                continue
            if listed < 40:
                details.append(f"  over {path.stem} {corner}: {line.split(None, 1)[1]}")
                listed += 1
            else:
                unlisted += 1
    if unlisted:
        details.append(f"  {unlisted} more pins over their limit, listed in the logs of {folder}")
    details.append(f"FIGURE clock_tree_slew_worst_ps {worst['tree']:.1f}")
    finish(NAME, "clock_pin_slew_worst_ps", f"{worst['sink']:.1f}", not failed, details)


if __name__ == "__main__":
    main(NAME, body)
