"""Port-by-port agreement of a timing view with the routed block.

Usage: views_port_detail.py --noise PS --tolerance PS --corner NAME MODEL ROUTED [--corner ...]

MODEL and ROUTED are port detail reports (group, port, setup or hold, slack in ps, or 'none'),
of the view in its small top and of the routed block without clock credit. For each corner, group
and check it prints the ports, the least and the most pessimism of the view (routed block minus
view) with their ports, and how many ports are more pessimistic than the tolerance. It fails when
the view reads any port's slack better than the routed block by more than the noise, when any
port's slack in the view is negative, and when a report is missing, holds a line that does not
parse, names other ports than its pair, or times a port on one side only. Pessimism beyond the
tolerance is listed, not failed.
"""
import argparse
import sys


def read(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"VIEWS PORTS FAIL: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("setup", "hold"):
            sys.exit(f"VIEWS PORTS FAIL: {path}:{number} does not parse: {line}")
        group, port, check, value = fields
        try:
            slack = None if value == "none" else float(value)
        except ValueError:
            sys.exit(f"VIEWS PORTS FAIL: {path}:{number} does not parse: {line}")
        slacks[(group, port, check)] = slack
    if not slacks:
        sys.exit(f"VIEWS PORTS FAIL: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--noise", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "ROUTED"))
    arguments = parser.parse_args()
    faults = []
    checked = 0
    print("corner group      check  ports  least pessimism (port)           most pessimism (port)            over  view worst")
    for corner, model_path, routed_path in arguments.corner:
        model, routed = read(model_path), read(routed_path)
        if set(model) != set(routed):
            sys.exit(f"VIEWS PORTS FAIL: {model_path} and {routed_path} name different ports")
        rows = {}
        for key in sorted(model):
            if model[key] is None and routed[key] is None:
                continue
            if model[key] is None or routed[key] is None:
                sys.exit(f"VIEWS PORTS FAIL: {key[1]} {key[2]} is timed on one side only at {corner}")
            pessimism = routed[key] - model[key]
            rows.setdefault((key[0], key[2]), []).append((pessimism, key[1], model[key]))
            checked += 1
            if pessimism < -arguments.noise:
                faults.append(f"{corner} {key[1]} {key[2]}: the view reads {-pessimism:.3f} ps more slack than the routed block")
            if model[key] < 0:
                faults.append(f"{corner} {key[1]} {key[2]}: the view's slack is {model[key]:.3f} ps")
        if not rows:
            sys.exit(f"VIEWS PORTS FAIL: no port is timed in {model_path}")
        for (group, check), entries in sorted(rows.items()):
            entries.sort()
            low, high = entries[0], entries[-1]
            over = sum(1 for pessimism, _, _ in entries if pessimism > arguments.tolerance)
            worst = min(slack for _, _, slack in entries)
            print(f"{corner:6s} {group:10s} {check:6s} {len(entries):5d}  {low[0]:+7.2f} ({low[1]:22s})  "
                  f"{high[0]:+7.2f} ({high[1]:22s})  {over:4d}  {worst:9.2f}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        sys.exit(f"VIEWS PORTS FAIL: {len(faults)} of {checked} port checks are optimistic by more than "
                 f"{arguments.noise} ps or negative in the view")
    print(f"VIEWS PORTS PASS: {checked} port checks, none optimistic by more than {arguments.noise} ps, "
          f"none negative in the view")


if __name__ == "__main__":
    main()
