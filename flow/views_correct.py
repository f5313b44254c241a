"""Port-by-port correction of a timing view against the routed block.

Usage: views_correct.py --guard PS --constraints SDC RAW_LIB MODEL_PORTS ROUTED_PORTS OUT_LIB

Where the raw view reads a port's setup or hold slack within GUARD of the routed block's, or
better, that port's arcs are moved so that the view reads exactly GUARD below it. The top
derates delay arcs as cells, so an output's arcs move by the amount over the constraints' cell
derate. Any port timed on one side only, or without an arc to move, stops the script.
"""
import argparse
import re
import sys

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def fail(message):
    sys.exit(f"views correction: {message}")


def read_ports(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("setup", "hold"):
            fail(f"{path}:{number} does not parse: {line}")
        try:
            slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        except ValueError:
            fail(f"{path}:{number} does not parse: {line}")
    if not slacks:
        fail(f"{path} is empty")
    return slacks


def cell_derates(path):
    """The early and late cell derates that the constraints set on every cell."""
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        fail(f"{path} sets no early and late cell derate for every cell")
    return found


def shifts(model, routed, guard, pessimism):
    """The amount by which each port's check must lose slack (or gain it, where negative)."""
    if set(model) != set(routed):
        fail("the two port reports name different ports")
    wanted = {}
    for key in sorted(model):
        if model[key] is None and routed[key] is None:
            continue
        if model[key] is None or routed[key] is None:
            fail(f"{key[0]} {key[1]} is timed on one side only")
        difference = model[key] - routed[key]
        # Optimistic ports, and ports that the view reads worse by more than the pessimism
        # limit, are both brought to the guard below the routed block.
        if difference > -guard or difference < -pessimism:
            wanted[key] = difference + guard
    return wanted


def templates(lines):
    """Each table template's variables and indices: {name: [(variable, [index values]), ...]}."""
    found = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)\s*\{", line)
        if match:
            name = match.group(1)
            found[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r"\s*variable_(\d)\s*:\s*(\w+)\s*;", line)
        if match:
            found[name].setdefault(int(match.group(1)), [None, None])[0] = match.group(2)
        match = re.match(r'\s*index_(\d)\s*\("([^"]*)"\)\s*;', line)
        if match:
            found[name].setdefault(int(match.group(1)), [None, None])[1] = [float(text) for text in match.group(2).split(",")]
        if "}" in line:
            found[name] = [tuple(found[name][key]) for key in sorted(found[name])]
            name = None
    return found


def split_pins(lines):
    """Index ranges of each pin group: {name: (first, last)}."""
    pins = {}
    name = None
    depth = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match and name is None:
            name, start, depth = match.group(1), index, 0
        if name is not None:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                pins[name] = (start, index)
                name = None
    return pins


def timing_groups(lines, first, last):
    """Each timing group of a pin: (timing type, indices of its delay or constraint value lines)."""
    groups = []
    index = first
    while index <= last:
        if not re.match(r"\s*timing\(\)\s*\{", lines[index]):
            index += 1
            continue
        depth = 0
        kind = None
        values = []
        table = None
        template = None
        continuing = False
        while True:
            line = lines[index]
            depth += line.count("{") - line.count("}")
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                kind = match.group(1)
            match = re.match(r"\s*(\w+)\(([^)]*)\)\s*\{", line)
            if match:
                table = match.group(1)
                template = match.group(2)
                continuing = False
            elif table in TABLES and ("values(" in line or continuing):
                values.append((index, table, template))
                continuing = line.rstrip().endswith("\\")
            elif "}" in line:
                table = None
            if depth == 0:
                break
            index += 1
        groups.append((kind, values))
        index += 1
    return groups


def numbers(line):
    body = line.partition('"')[2].rpartition('"')[0]
    try:
        return [float(text) for text in body.split(",")]
    except ValueError:
        fail(f"values do not parse: {line}")


def add(lines, value_lines, amount):
    for index, _, _ in value_lines:
        head, quote, rest = lines[index].partition('"')
        if not quote:
            fail(f"line {index + 1} has no values: {lines[index]}")
        tail = rest.rpartition('"')[2]
        lines[index] = head + '"' + ",".join(f"{number + amount:.3f}" for number in numbers(lines[index])) + '"' + tail


def load_axis(lines, shapes, value_lines):
    """A delay table's output loads and, for each load, its delays over the other index."""
    template = shapes.get(value_lines[0][2])
    if template is None:
        fail(f"table template {value_lines[0][2]} is not defined")
    rows = [numbers(lines[index]) for index, _, _ in value_lines]
    variables = [variable for variable, _ in template]
    if "total_output_net_capacitance" not in variables:
        fail(f"table template {value_lines[0][2]} has no output load")
    axis = variables.index("total_output_net_capacitance")
    loads = template[axis][1]
    if len(template) == 1:
        columns = [[value] for value in rows[0]]
    elif axis == 1:
        columns = [[row[position] for row in rows] for position in range(len(loads))]
    else:
        columns = rows
    if len(columns) != len(loads):
        fail(f"a table of template {value_lines[0][2]} does not match its loads")
    return loads, columns


def delay_at(loads, columns, load):
    """Mean delay over the other index at one output load, interpolated along the load index."""
    if len(loads) == 1:
        return sum(columns[0]) / len(columns[0])
    position = 0
    while position < len(loads) - 2 and loads[position + 1] <= load:
        position += 1
    low, high = loads[position], loads[position + 1]
    weight = (load - low) / (high - low)
    values = [a + (b - a) * weight for a, b in zip(columns[position], columns[position + 1])]
    return sum(values) / len(values)


def earliest_first(lines, shapes, tables):
    """Tables of one edge ordered by their delay at the lowest load that all of them span."""
    axes = [load_axis(lines, shapes, table) for table in tables]
    load = max(loads[0] for loads, _ in axes)
    return [table for _, table in sorted(zip([delay_at(*axis, load) for axis in axes], tables), key=lambda pair: pair[0])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("--pessimism", type=float, required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("raw")
    parser.add_argument("model")
    parser.add_argument("routed")
    parser.add_argument("out")
    arguments = parser.parse_args()

    derate = cell_derates(arguments.constraints)
    wanted = shifts(read_ports(arguments.model), read_ports(arguments.routed), arguments.guard, arguments.pessimism)
    try:
        lines = open(arguments.raw).read().split("\n")
    except OSError as error:
        fail(f"cannot read {arguments.raw}: {error}")
    pins = split_pins(lines)
    shapes = templates(lines)

    moved = {"setup": 0, "hold": 0}
    largest = {"setup": (0.0, ""), "hold": (0.0, "")}
    for (port, check), amount in wanted.items():
        if port not in pins:
            fail(f"{port} has no pin in {arguments.raw}")
        groups = timing_groups(lines, *pins[port])
        direction = re.search(r"direction\s*:\s*(\w+)", "\n".join(lines[pins[port][0]:pins[port][1]]))
        if direction is None:
            fail(f"{port} has no direction")
        if direction.group(1) == "input":
            # A constraint arc of the check's kind, on every edge and clock that it has
            chosen = [group for group in groups if group[0] and group[0].startswith(check + "_") and group[1]]
            if not chosen:
                fail(f"input {port} has no {check} arc")
            for group in chosen:
                add(lines, group[1], amount)
        else:
            # Outputs have an early and a late arc from each clock. For each edge of the output,
            # the arc with the later delays is moved for setup and the earlier for hold.
            edges = [group for group in groups if group[0] in ("rising_edge", "falling_edge") and group[1]]
            if len(edges) < 2:
                fail(f"output {port} has {len(edges)} clock arcs, so its early and late delays cannot be moved apart")
            for table in ("cell_rise", "cell_fall"):
                tables = [[line for line in group[1] if line[1] == table] for group in edges]
                tables = earliest_first(lines, shapes, [entry for entry in tables if entry])
                if len(tables) < 2:
                    fail(f"output {port} has fewer than two {table} tables")
                if check == "setup":
                    add(lines, tables[-1], amount / derate["late"])
                else:
                    add(lines, tables[0], -amount / derate["early"])
        moved[check] += 1
        if abs(amount) > abs(largest[check][0]):
            largest[check] = (amount, port)

    open(arguments.out, "w").write("\n".join(lines))
    for check in ("setup", "hold"):
        print(f"views correction: {moved[check]} ports moved on {check}, the most by {largest[check][0]:.2f} ps "
              f"({largest[check][1] or 'none'}), guard {arguments.guard} ps, pessimism limit {arguments.pessimism} ps")


if __name__ == "__main__":
    main()
