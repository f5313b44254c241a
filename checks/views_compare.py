#!/usr/bin/env python3
import argparse
import sys

GROUPS = ["stream_in", "stream_out", "bus_in", "bus_out", "scan", "reset"]
CHECKS = ["setup", "hold"]


def read_report(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"VIEWS TIMING FAIL: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[2] == "none":
                slacks[(words[0], words[1])] = None
                continue
            try:
                group, check, slack, port = words
                slacks[(group, check)] = (float(slack), port)
            except ValueError:
                sys.exit(f"VIEWS TIMING FAIL: {path}:{number}: cannot read '{line.rstrip()}'")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL", "ROUTED", "ROUTED_NO_CREDIT"))
    arguments = parser.parse_args()

    faults = []
    judged = 0
    print(f"{'corner':6} {'group':10} {'check':5} {'model':>8} {'routed':>8} {'no credit':>9} {'difference':>10}  port")
    for corner, model_path, routed_path, bare_path in arguments.corner:
        model = read_report(model_path)
        routed = read_report(routed_path)
        bare = read_report(bare_path)
        for group in GROUPS:
            for check in CHECKS:
                key = (group, check)
                missing = [path for path, slacks in ((model_path, model), (routed_path, routed), (bare_path, bare)) if key not in slacks]
                if missing:
                    faults.append(f"{corner} {group} {check}: no path in {', '.join(missing)}")
                    print(f"{corner:6} {group:10} {check:5} {'missing':>8}")
                    continue
                timed = [slacks[key] is not None for slacks in (model, routed, bare)]
                if not any(timed):
                    print(f"{corner:6} {group:10} {check:5} {'none':>8}")
                    continue
                if not all(timed):
                    faults.append(f"{corner} {group} {check}: timed on one side only")
                    print(f"{corner:6} {group:10} {check:5} {'one side':>8}")
                    continue
                judged += 1
                difference = model[key][0] - bare[key][0]
                print(f"{corner:6} {group:10} {check:5} {model[key][0]:8.2f} {routed[key][0]:8.2f} {bare[key][0]:9.2f} {difference:10.2f}  {model[key][1]}")
                if abs(difference) > arguments.tolerance:
                    faults.append(f"{corner} {group} {check}: the view differs from the routed block by {difference:.2f} ps")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        sys.exit(f"VIEWS TIMING FAIL: {len(faults)} of {judged} group checks, tolerance {arguments.tolerance} ps")
    print(f"VIEWS TIMING PASS: {judged} group checks within {arguments.tolerance} ps of the routed block")


if __name__ == "__main__":
    main()
