#!/usr/bin/env python3
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def fail(message):
    print(f"VIEWS LEF FAIL: {message}")
    sys.exit(1)


def read_def_pins(path):
    pins = {}
    die = None
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                break
        name = None
        shapes = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            if words[0] == "-":
                name = words[1].replace("\\", "")
                shapes = []
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split("(", 1)[1])]
                shapes.append((words[2], numbers))
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                x, y = (int(value) for value in re.findall(r"-?\d+", line)[:2])
                if words[-2] != "N":
                    fail(f"DEF pin {name} has orientation {words[-2]}, which this check does not turn")
                pins[name] = {(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in shapes}
    if units is None or die is None or not pins:
        fail(f"{path} has no units, die area or pins")
    return units, die, pins


def read_lef(path, units):
    size = None
    pins = {}
    uses = {}
    obstructions = {}
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                section = ("pin", words[1])
                pins[words[1]] = set()
            elif words[0] == "USE" and section and section[0] == "pin":
                uses[section[1]] = words[1]
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "END" and len(words) > 1 and section and section[0] == "pin" and words[1] == section[1]:
                section = None
            elif words[0] == "END" and len(words) == 1 and section and section[0] == "obs":
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * units) for value in words[1:5])
                if section and section[0] == "pin":
                    pins[section[1]].add((layer, box))
                elif section and section[0] == "obs":
                    obstructions.setdefault(layer, []).append(box)
    if size is None:
        fail(f"{path} has no SIZE")
    return size, pins, uses, obstructions


def main():
    if len(sys.argv) != 3:
        fail("usage: views_lef.py ABSTRACT.lef LAYOUT.def")
    lef_path, def_path = sys.argv[1:]
    units, die, def_pins = read_def_pins(def_path)
    size, lef_pins, uses, obstructions = read_lef(lef_path, units)
    faults = []

    # OUTLINE
    if die[:2] != [0, 0] or size != (die[2], die[3]):
        faults.append(f"SIZE {size} is not the die {die}")

    # PINS
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the layout is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the layout")
    moved = [name for name in def_pins if name in lef_pins and def_pins[name] != lef_pins[name]]
    for name in sorted(moved)[:10]:
        faults.append(f"pin {name} differs from the layout: {sorted(lef_pins[name])[:2]} against {sorted(def_pins[name])[:2]}")
    if len(moved) > 10:
        faults.append(f"and {len(moved) - 10} more pins differ")

    # SUPPLIES
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = {layer for layer, _ in lef_pins.get(name, set())}
        if uses.get(name) != use or layers != set(SUPPLY_LAYERS):
            faults.append(f"{name} is not a {use} pin on {' and '.join(SUPPLY_LAYERS)} (use {uses.get(name)}, layers {sorted(layers)})")

    # OBSTRUCTIONS
    outline = (0, 0, die[2], die[3])
    for layer in SIGNAL_LAYERS:
        if outline not in obstructions.get(layer, []):
            faults.append(f"{layer} is not obstructed over the whole outline")
    for layer in SUPPLY_LAYERS:
        if layer in obstructions:
            faults.append(f"{layer} is obstructed, so the chip cannot reach the supply straps between pins")

    signal_pins = len(def_pins) - 2
    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(f"{len(faults)} faults in {lef_path}")
    print(f"VIEWS LEF PASS: outline {size[0] / units} x {size[1] / units} um, {signal_pins} signal pins and VDD, VSS as placed, "
          f"{', '.join(SIGNAL_LAYERS)} obstructed, {' and '.join(SUPPLY_LAYERS)} open")


if __name__ == "__main__":
    main()
