"""Port-by-port difference between a timing view and the routed block, on the inputs.

Usage: views_port_detail.py --tolerance PS --corner NAME MODEL ROUTED [--corner ...]

MODEL and ROUTED are port detail reports (group, port, setup or hold, slack in ps, or 'none'),
of the view in its small top and of the routed block. For each corner, group and check it prints
the ports, the largest difference either way (view minus routed block) with its port, and how
many ports differ by more than the tolerance. This is a report beside the views check, which
holds each group's worst slack to the tolerance: it exits 0 whatever the differences are, and 1
only when a report is missing, holds a line that does not parse, or names other ports than its
pair.
"""
import argparse
import sys


def read(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"views port detail: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("setup", "hold"):
            sys.exit(f"views port detail: {path}:{number} does not parse: {line}")
        group, port, check, value = fields
        try:
            slack = None if value == "none" else float(value)
        except ValueError:
            sys.exit(f"views port detail: {path}:{number} does not parse: {line}")
        slacks[(group, port, check)] = slack
    if not slacks:
        sys.exit(f"views port detail: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "ROUTED"))
    arguments = parser.parse_args()
    total_over = 0
    print("corner group      check  ports  most optimistic (port)           most pessimistic (port)          over")
    for corner, model_path, routed_path in arguments.corner:
        model, routed = read(model_path), read(routed_path)
        if set(model) != set(routed):
            sys.exit(f"views port detail: {model_path} and {routed_path} name different ports")
        rows = {}
        for key in model:
            if model[key] is None and routed[key] is None:
                continue
            if model[key] is None or routed[key] is None:
                sys.exit(f"views port detail: {key[1]} {key[2]} is timed on one side only at {corner}")
            rows.setdefault((key[0], key[2]), []).append((model[key] - routed[key], key[1]))
        for (group, check), differences in sorted(rows.items()):
            differences.sort()
            low, high = differences[0], differences[-1]
            over = sum(1 for difference, _ in differences if abs(difference) > arguments.tolerance)
            total_over += over
            print(f"{corner:6s} {group:10s} {check:6s} {len(differences):5d}  {high[0]:+7.2f} ({high[1]:22s})  "
                  f"{low[0]:+7.2f} ({low[1]:22s})  {over}")
    print(f"VIEWS PORTS REPORT: {total_over} port checks differ by more than {arguments.tolerance} ps")


if __name__ == "__main__":
    main()
