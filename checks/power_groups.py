#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "power"))
from macro_activity import read_config  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = str(FLOW_HOME / "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*")
TOLERANCE_MW = 0.1


class GroupError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}                  # pin or bus name: direction
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.power = {}                 # pin: {rise_power: [values], fall_power: [values]}


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
CAPACITANCE_UNIT = re.compile(r"^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)")
NUMBER = re.compile(r"-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?")


def read_liberty(path, cells):
    """Directions, clock pins, kinds and internal energy tables of each cell, and the units."""
    opener = gzip.open if str(path).endswith(".gz") else open
    units = {}
    stack = []                          # kinds of the open groups
    cell = None
    pin = None
    table = None
    values = None
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            group = GROUP.match(line)
            attribute = ATTRIBUTE.match(line)
            capacitance = CAPACITANCE_UNIT.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                stack += ["?"] * (line.count("{") - 1)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and cell:
                    cell.sequential = True
                elif kind in ("rise_power", "fall_power") and pin:
                    table = kind
            else:
                stack += ["?"] * line.count("{")
            if table and (values is not None or re.match(r"^\s*values\s*\(", line)):
                values = (values or "") + line
                if ")" in line:
                    cell.power.setdefault(pin, {})[table] = [float(number) for number in
                                                             NUMBER.findall(values.split("(", 1)[1])]
                    values = None
            elif attribute and cell and pin and len(stack) == 3:
                key, value = attribute.groups()
                if key == "direction":
                    cell.pins[pin] = value.strip()
                elif key == "clock" and value.strip() == "true":
                    cell.clock_pins.add(pin)
            elif attribute and cell and len(stack) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif attribute and len(stack) == 1 and attribute.group(1) == "voltage_unit":
                units["voltage_unit"] = attribute.group(2).strip()
            elif capacitance and len(stack) == 1:
                units["capacitive_load_unit"] = (float(capacitance.group(1)), capacitance.group(2).lower())
            for _ in range(line.count("}")):
                if not stack:
                    raise GroupError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == table:
                    table = None
                elif closed in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif closed == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise GroupError(f"{path}: unbalanced braces")
    return units


def energy_unit_pj(units, path):
    """Internal energy is in capacitance times voltage squared."""
    scale = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}
    if "capacitive_load_unit" not in units or "voltage_unit" not in units:
        raise GroupError(f"{path} states no capacitance or voltage unit")
    number, unit = units["capacitive_load_unit"]
    volts = re.match(r"([0-9.]+)\s*(m?)V", units["voltage_unit"])
    if unit not in scale or not volts:
        raise GroupError(f"{path}: unreadable units {units}")
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)
    return number * scale[unit] * volt * volt


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")


def net_names(text):
    return [name[1:] if name.startswith("\\") else re.sub(r"\s+", "", name)
            for name in TOKEN.findall(text) if "'" not in name]


def read_netlist(path):
    """Instances with their pin connections, the ports and the aliases of assign statements."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise GroupError(f"{path} holds {len(modules)} modules, and a flat netlist is expected")
    instances = {}
    ports = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not declaration:
                raise GroupError(f"unreadable port declaration: {statement[:80]}")
            direction, high, low, names = declaration.groups()
            for name in net_names(names):
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "assign":
            sides = words[1].split("=")
            left, right = net_names(sides[0]), net_names(sides[1]) if len(sides) == 2 else []
            if len(sides) != 2 or len(left) != 1 or len(right) > 1:
                raise GroupError(f"unreadable assign: {statement[:80]}")
            if right:
                aliases.append((left[0], right[0]))
            continue
        header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not header:
            raise GroupError(f"unreadable statement in {path}: {statement[:80]}")
        cell, name, body = header.groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+)*)\)", body):
            connections[pin] = net_names(expression)
        instances[name.lstrip("\\")] = (cell, connections)
    return instances, ports, aliases


class Graph:
    def __init__(self, instances, ports, aliases, cells):
        self.alias = {}
        for left, right in aliases:
            self.alias[self.find(left)] = self.find(right)
        self.instances = instances
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)            # instance: its output nets
        self.inputs = defaultdict(list)             # instance: (pin, net) of its inputs
        for name, direction in ports.items():
            net = self.find(name)
            if direction == "input":
                self.drivers[net] = ("port", name, None)
            else:
                self.sinks[net].append(("port", name, None))
        missing = set()
        for name, (cell, connections) in instances.items():
            library = cells.get(cell)
            if library is None:
                missing.add(cell)
                continue
            for pin, nets in connections.items():
                direction = library.pins.get(pin)
                if direction is None:
                    raise GroupError(f"{name}: cell {cell} has no pin {pin} in the Liberty")
                for net in nets:
                    net = self.find(net)
                    if direction == "output":
                        self.drivers[net] = ("cell", name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.sinks[net].append(("cell", name, pin))
                        self.inputs[name].append((pin, net))
        if missing:
            raise GroupError(f"cells without Liberty: {', '.join(sorted(missing))}")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# CLASSES OF INSTANCES
def clock_network(graph, cells):
    """Cells on the way from a port to a clock pin: buffers, inverters and clock gates."""
    network = set()
    unusual = set()
    pending = []
    for cell, connections in graph.instances.values():
        for pin in cells[cell].clock_pins if cell in cells else ():
            pending += [graph.find(net) for net in connections.get(pin, [])]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, name, _ = graph.drivers.get(net, (None, None, None))
        if kind != "cell" or name in network:
            continue
        library = cells[graph.instances[name][0]]
        inputs = graph.inputs[name]
        if library.clock_gate:
            network.add(name)
            pending += [net for pin, net in inputs if pin in library.clock_pins]
        elif not library.sequential and len(inputs) == 1:
            network.add(name)
            pending.append(inputs[0][1])
        elif not library.sequential and inputs:
            network.add(name)
            unusual.add(name)
    return network, unusual


def cone_labels(graph, cells, ends, network):
    """For each other cell, the labels of the ends that its output cone reaches."""
    memo = {}

    def end_label(kind, name, pin):
        if kind == "port":
            return {"ports"}
        if name in network:
            return set()
        if name.startswith("spare_"):
            return {"spare"}
        if name in ends:
            return set() if pin in cells[graph.instances[name][0]].clock_pins else {ends[name]}
        return None

    def step(net):
        found = set()
        successors = []
        for kind, name, pin in graph.sinks.get(net, []):
            label = end_label(kind, name, pin)
            if label is None:
                successors += graph.outputs[name]
            else:
                found |= label
        return found, successors

    # depth first, each net once; a net met again on its own path adds nothing
    def reach(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                found, successors = step(net)
                for successor in successors:
                    found |= memo.get(successor) or set()
                memo[net] = found
            elif net not in memo:
                memo[net] = None
                stack.append((net, True))
                stack += [(successor, False) for successor in step(net)[1] if successor not in memo]
        return memo[start]

    labels = {}
    for name in graph.instances:
        if name not in network and name not in ends and not name.startswith("spare_"):
            labels[name] = set().union(*[reach(net) for net in graph.outputs[name]])
    return labels


def driver_labels(graph, name, ends, network):
    """The labels of the registers that drive a cell, through other cells."""
    found = set()
    seen = set()
    pending = [net for _, net in graph.inputs[name]]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, driver, _ = graph.drivers.get(net, (None, None, None))
        if kind != "cell" or driver in network:
            continue
        if driver.startswith("spare_"):
            found.add("spare")
        elif driver in ends:
            found.add(ends[driver])
        else:
            pending += [net for _, net in graph.inputs[driver]]
    return found


# MACRO CLOCK PINS
def clock_energy_pj(cell, path, unit_pj):
    """Energy of one rising and one falling clock edge, from the macro's own tables."""
    if len(cell.clock_pins) != 1:
        raise GroupError(f"{cell.name} has {len(cell.clock_pins)} clock pins in {path}")
    pin = next(iter(cell.clock_pins))
    tables = cell.power.get(pin, {})
    energies = []
    for kind in ("rise_power", "fall_power"):
        values = tables.get(kind)
        if not values:
            raise GroupError(f"{cell.name}: no {kind} table on pin {pin} in {path}")
        # A table that varies with slew would need the pin's slew, which the counts do not give.
        if max(values) - min(values) > 1e-9:
            raise GroupError(f"{cell.name}: the {kind} of pin {pin} depends on slew ({values})")
        energies.append(values[0] * unit_pj)
    return energies


def read_counts(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("window") == "power":
                try:
                    rows[row["macro"]] = (float(row["from_ns"]), float(row["to_ns"]),
                                          int(row["rises"]), int(row["falls"]))
                except (KeyError, TypeError, ValueError):
                    raise GroupError(f"{path}: unreadable row {row}")
    if not rows:
        raise GroupError(f"{path} has no power window rows")
    return rows


# POWER TABLE
def read_power_table(path):
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise GroupError(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                raise GroupError(f"{path}: unreadable row {row}")
            power[row[0]] = (row[1], *[float(value) * 1e3 for value in row[2:]])
    return power


# GROUPS
def compose(arguments):
    report = json.loads((arguments.signoff / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        raise GroupError(f"{arguments.signoff / 'report.json'} has no power_mw or workload_ns")
    total_mw = float(figures["power_mw"])
    workload_ns = float(figures["workload_ns"])
    power = read_power_table(arguments.signoff / "power" / "instances.tsv")
    table_mw = sum(entry[4] for entry in power.values())

    # fixed macro power
    # Sign-off adds power.macro_mw to its instance table once for each instance of the macro.
    config_path = arguments.config.resolve()
    config = read_config(config_path.parent.parent, str(config_path.relative_to(config_path.parent.parent)))
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise GroupError(f"{arguments.config} sets no power.macro_mw")
    macros = {name: entry[0] for name, entry in power.items() if entry[0] in macro_mw}
    fixed_mw = sum(macro_mw[cell] for cell in macros.values())
    if abs(total_mw - table_mw - fixed_mw) > TOLERANCE_MW:
        raise GroupError(f"sign-off's {total_mw:.3f} mW is not the instance table's {table_mw:.3f} mW "
                         f"plus {fixed_mw:.3f} mW for {len(macros)} macros")

    # libraries
    cells = {}
    libraries = sorted(glob.glob(arguments.liberty))
    if not libraries:
        raise GroupError(f"no Liberty matches {arguments.liberty}")
    for path in libraries:
        read_liberty(path, cells)
    macro_energy = {}
    for path in sorted((arguments.signoff / "power").glob("macro*.lib")):
        units = read_liberty(path, cells)
        for cell in set(macros.values()) - set(macro_energy):
            if cells.get(cell) and cells[cell].power:
                macro_energy[cell] = clock_energy_pj(cells[cell], path, energy_unit_pj(units, path))
    unread = set(macros.values()) - set(macro_energy)
    if unread:
        raise GroupError(f"no Liberty of {', '.join(sorted(unread))} in {arguments.signoff / 'power'}")

    # netlist
    # The layout of the netlist must be the one that sign-off judged.
    layouts = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if not layouts:
        raise GroupError(f"{arguments.signoff / 'report.json'} names no layout among its inputs")
    for name, digest in layouts:
        local = arguments.results / Path(name).name
        if hashlib.sha256(local.read_bytes()).hexdigest() != digest:
            raise GroupError(f"{local} is not the layout that sign-off judged")
    netlist = arguments.results / arguments.netlist
    instances, ports, aliases = read_netlist(netlist)
    graph = Graph(instances, ports, aliases, cells)
    absent = [name for name in instances if name not in power]
    if absent:
        raise GroupError(f"{len(absent)} instances of {netlist} have no row in the power table, such as {absent[0]}")
    physical = [name for name in power if name not in instances]
    if sum(power[name][4] for name in physical) > 1e-6:
        raise GroupError(f"power on table rows that {netlist} lacks, such as {physical[0]}")

    # units
    # A register, clock gate or macro takes the unit of its name's first part.
    units = {name.split(".", 1)[0] for name, (cell, _) in instances.items()
             if "." in name and cells[cell].sequential and not cells[cell].clock_gate}
    ends = {name: name.split(".", 1)[0] for name, (cell, _) in instances.items()
            if name.split(".", 1)[0] in units and "." in name
            and (cells[cell].sequential or cells[cell].clock_gate or name in macros)}
    network, unusual = clock_network(graph, cells)
    gates = {name for name in network if cells[instances[name][0]].clock_gate}
    cones = cone_labels(graph, cells, ends, network - gates)

    # counts
    # The counts must come from the sources that sign-off ran.
    sources = arguments.counts.parent / "sources.tsv"
    inputs = report.get("inputs", {})
    checked = 0
    for line in sources.read_text().splitlines():
        name, digest = line.split("\t")
        if name in inputs:
            checked += 1
            if inputs[name] != digest:
                raise GroupError(f"{name} of the counts differs from the one that sign-off ran")
    if not checked:
        raise GroupError(f"no file of {sources} is among sign-off's inputs")
    counts = read_counts(arguments.counts)
    if set(counts) != set(macros):
        raise GroupError(f"the counts and the power table differ in macros: missing "
                         f"{sorted(set(macros) - set(counts))}, extra {sorted(set(counts) - set(macros))}")
    windows = {(start, stop) for start, stop, _, _ in counts.values()}
    if len(windows) != 1:
        raise GroupError(f"the counts have several windows: {sorted(windows)}")
    start, stop = windows.pop()
    if abs((stop - start) - workload_ns) > 1e-4 * workload_ns:
        raise GroupError(f"the counts' window of {stop - start:.3f} ns is not sign-off's {workload_ns:.3f} ns")

    # groups in mW
    groups = defaultdict(float)
    unit_power = defaultdict(lambda: [0.0, 0.0])         # registers, combinational
    shared = defaultdict(float)
    fallback = 0
    unplaced = 0
    for name, (cell, internal, switching, leakage, total) in power.items():
        groups["leakage"] += leakage
        dynamic = internal + switching
        if name in macros:
            groups["macro leakage"] += leakage
            rise_pj, fall_pj = macro_energy[cell]
            _, _, rises, falls = counts[name]
            clock_mw = (rises * rise_pj + falls * fall_pj) / (stop - start)
            if clock_mw > internal + 1e-3:
                raise GroupError(f"{name}: its clock pin's {clock_mw:.4f} mW from the counts exceeds its "
                                 f"internal power of {internal:.4f} mW")
            groups["macro clock"] += clock_mw
            groups["macro data"] += dynamic - clock_mw
        elif name not in instances:
            continue
        elif name.startswith("spare_"):
            groups["spare"] += dynamic
        elif name in network:
            groups["clock tree"] += dynamic
        elif name in ends:
            unit_power[ends[name]][0] += dynamic
        else:
            reached = cones[name]
            if not reached - {"ports"}:
                reached = driver_labels(graph, name, ends, network)
                fallback += 1
            reached = reached - {"spare", "ports"} or reached & {"spare"}
            if reached == {"spare"}:
                groups["spare"] += dynamic
            elif not reached:
                groups["no unit"] += dynamic
                unplaced += 1
            elif len(reached) == 1:
                unit_power[next(iter(reached))][1] += dynamic
            else:
                shared[" + ".join(sorted(reached))] += dynamic

    clock_cells = len([name for name in network if not name.startswith("spare_")])
    lines = [("fixed macro power", fixed_mw, f"{len(macros)} macros x power.macro_mw"),
             ("macro clock pins", groups["macro clock"], "counted edges x the Liberty's clock pin energy / window"),
             ("macro data and address pins", groups["macro data"], "the rest of the macros' internal and switching power"),
             ("clock tree", groups["clock tree"], f"{clock_cells} buffers, inverters and clock gates, and their nets")]
    for unit in sorted(unit_power, key=lambda unit: -sum(unit_power[unit])):
        registers, logic = unit_power[unit]
        lines.append((f"logic {unit}", registers + logic, f"registers {registers:.3f}, combinational {logic:.3f}"))
    lines += [("logic reaching several units", sum(shared.values()), f"{len(shared)} sets of units"),
              ("logic reaching no unit", groups["no unit"], f"{unplaced} cells"),
              ("spare cells", groups["spare"], "spare cells and the buffers on their nets"),
              ("leakage", groups["leakage"], f"every cell and macro, {groups['macro leakage']:.3f} of it in the macros")]
    grouped = sum(value for _, value, _ in lines)

    details = [f"sign-off: {total_mw:.3f} mW over {workload_ns:.3f} ns, the instance table's {table_mw:.3f} mW "
               f"and {fixed_mw:.3f} mW fixed; the counts ran {checked} of sign-off's input files unchanged",
               f"{'group':<30} {'mW':>9}  note"]
    details += [f"{label:<30} {value:>9.3f}  {note}" for label, value, note in lines]
    details += [f"{'sum of groups':<30} {grouped:>9.3f}", f"{'sign-off total':<30} {total_mw:>9.3f}",
                f"{fallback} cells whose cone reaches only ports took the units of their drivers"]
    details += [f"  several units: {units_set}: {value:.3f} mW"
                for units_set, value in sorted(shared.items(), key=lambda item: -item[1])[:8]]
    if unusual:
        details.append(f"clock tree cells with several inputs: {', '.join(sorted(unusual)[:10])}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("group\tpower_mw\tnote\n")
        handle.writelines(f"{label}\t{value:.4f}\t{note}\n" for label, value, note in lines)
        handle.write(f"sum of groups\t{grouped:.4f}\t\nsign-off total\t{total_mw:.4f}\t\n")
    details.append(f"table: {arguments.out}")
    return grouped, total_mw, details


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output of the level (build/signoff/NAME)")
    parser.add_argument("results", type=Path, help="flow results folder with the final netlist")
    parser.add_argument("counts", type=Path, help="macro activity table of the same run")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/torun_ntt.toml")
    parser.add_argument("--netlist", default="6_final.v")
    parser.add_argument("--liberty", default=LIBERTY, help="pattern of the standard cell Liberty files")
    parser.add_argument("--out", type=Path, default=ROOT / "build/activity/power_groups.tsv")
    arguments = parser.parse_args()

    try:
        grouped, total_mw, details = compose(arguments)
    except (GroupError, OSError, KeyError, ValueError, StopIteration) as error:
        kind = "" if isinstance(error, GroupError) else f"{type(error).__name__}: "
        print(f"ERROR power_groups: {kind}{error}")
        print("FAIL power_groups")
        return 1
    for line in details:
        print(line)
    if abs(grouped - total_mw) > TOLERANCE_MW:
        print(f"ERROR power_groups: the groups add up to {grouped:.3f} mW, not sign-off's {total_mw:.3f} mW")
        print("FAIL power_groups")
        return 1
    print("PASS power_groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
