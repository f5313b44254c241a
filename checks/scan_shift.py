#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
from pathlib import Path

from check_common import FLOW_HOME, FLOW_REPORTS, FLOW_RESULTS, ROOT, WORK, CheckError, finish, main, run

NAME = "scan_shift"
CHAINS = 16
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\d+) flops\s+(clk|fab_clk) to (clk|fab_clk)(?:\s+through (\S+))?$")
HEADER_LINE = re.compile(r"^flops: \d+ on clk, \d+ on fab_clk$")
SUMMARY_LINE = re.compile(r"^lengths \d+ to \d+, ratio [0-9.]+$")
RESULT_LINE = re.compile(r"^CHAIN (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+) complemented (\d+)$")


def read_chains(report):
    if not report.exists():
        raise CheckError(f"no chain report {report}")
    chains = {}
    for line in report.read_text().splitlines():
        line = line.strip()
        match = CHAIN_LINE.match(line)
        if match:
            chain, length, first, last, lockup = match.groups()
            if first != last and lockup is None:
                raise CheckError(f"chain {chain} runs from {first} to {last} with no lockup latch: {line}")
            chains[int(chain)] = (int(length), first, last, lockup)
        elif not (HEADER_LINE.match(line) or SUMMARY_LINE.match(line) or not line):
            raise CheckError(f"unparsed line in {report}: '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{report} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def cell_models(folder):
    """Cell models from the slow Liberty files; the clock gate comes from the project's own model."""
    libraries = FLOW_HOME / "platforms/asap7/lib/NLDM"
    plain = folder / "liberty"
    plain.mkdir(parents=True, exist_ok=True)
    names = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in (f"AO_{vt}_SS_nldm_211120.lib.gz", f"INVBUF_{vt}_SS_nldm_220122.lib.gz",
                      f"OA_{vt}_SS_nldm_211120.lib.gz", f"SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                      f"SEQ_{vt}_SS_nldm_220123.lib"):
            source = libraries / f"asap7sc7p5t_{group}"
            if not source.exists():
                raise CheckError(f"no Liberty file {source}")
            target = plain / source.name.removesuffix(".gz")
            if source.suffix == ".gz":
                run(["sh", "-c", f"gzip -dc {source} > {target}"], folder / "gunzip.log", 120)
            else:
                shutil.copyfile(source, target)
            names.append(str(target))
    models = folder / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(names)}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], folder / "cells.log", 300, env={"TMPDIR": "/tmp"})
    return models


GATE_MODEL = ROOT / "tb/models/icg_model.sv"
GATE_CELL = re.compile(r"^\s*(ICGx\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)


GATE_LIBERTY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def gate_function(cell):
    """The clock gate type, state table and output function that Liberty gives a gate cell."""
    flavor = re.match(r"ICGx\w+_ASAP7_75t_(R|L|SL)$", cell).group(1)
    library = FLOW_HOME / f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{GATE_LIBERTY[flavor]}_SS_nldm_220123.lib"
    if not library.exists():
        raise CheckError(f"no Liberty {library} for the clock gate cell {cell}")
    text = library.read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise CheckError(f"{library.name} has no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*(\w+)", body)
    table = re.search(r"statetable\s*\(([^)]*)\)\s*\{(.*?)\}", body, re.S)
    output = re.search(r"pin \(GCLK\).*?state_function\s*:\s*\"([^\"]*)\"", body, re.S)
    pins = sorted(re.findall(r"^\s*pin \((\w+)\)", body, re.M))
    if not kind or not table or not output:
        raise CheckError(f"{cell}: Liberty gives no clock gate type, state table or GCLK function")
    return (kind.group(1), " ".join(table.group(1).split()), " ".join(table.group(2).replace("\\", " ").split()),
            output.group(1).strip(), tuple(pins))


def gate_models(folder, netlist_text):
    """A model of each clock gate cell that the layout netlist uses.

    Liberty's clock gates have a state table, which the cell models read from Liberty leave
    out. The project's model describes the RVT gate of one drive. Every other gate cell, of
    another threshold or drive, is given that model under its own name only where its Liberty
    gives the same gate type, state table, GCLK function and pins as the model's cell; a gate
    cell that differs in any of them has no model, and the check fails."""
    if not GATE_MODEL.exists():
        raise CheckError(f"no clock gate model {GATE_MODEL}")
    model = GATE_MODEL.read_text()
    base = re.search(r"^module\s+(\w+)\s*\(", model, re.M)
    if not base:
        raise CheckError(f"{GATE_MODEL} defines no module")
    drive = re.match(r"(ICGx\w+)_ASAP7_75t_", base.group(1)).group(1)
    cells = sorted(set(GATE_CELL.findall(netlist_text)))
    if not cells:
        raise CheckError("the layout netlist has no clock gate cell")
    parts = []
    reference = gate_function(base.group(1))
    for cell in cells:
        if gate_function(cell) != reference:
            raise CheckError(f"no model of the clock gate cell {cell}: its Liberty differs from that of "
                             f"{base.group(1)}, the project's model")
        parts.append(model.replace(base.group(0), f"module {cell} (", 1) if cell != base.group(1) else model)
    target = folder / "clock_gates.sv"
    target.write_text("// Written by checks/scan_shift.py from tb/models/icg_model.sv, one module a gate cell\n"
                      + "\n".join(parts))
    return target, cells


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, default=FLOW_REPORTS / "scan_chains.txt")
    arguments = parser.parse_args()

    folder = WORK / NAME
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.report)
    for chain, (length, first, last, lockup) in sorted(chains.items()):
        print(f"chain {chain:2d}: {length} flops, {first} to {last}"
              f"{', through ' + lockup if lockup else ''}, output {'inverted' if length % 2 else 'true'}")

    netlist = folder / "layout.v"
    log = run(["openroad", "-no_init", "-exit", str(ROOT / "checks/write_netlist.tcl")], folder / "netlist.log", 600,
              env={"FLOW_RESULTS": str(FLOW_RESULTS), "NETLIST": str(netlist)})
    stage = re.search(r"^layout stage (\S+)", log, re.M)
    if not stage or not netlist.exists():
        raise CheckError("no layout netlist was written")
    print(f"layout netlist from {stage.group(1)}")

    # The chain that joins the clocks must hold its lockup latch in the layout.
    text = netlist.read_text()
    for chain, (length, first, last, lockup) in sorted(chains.items()):
        if lockup and not re.search(rf"^\s*DLL\w+\s+\\?{re.escape(lockup)}\s", text, re.M):
            raise CheckError(f"chain {chain} runs through {lockup}, which is no latch of the layout netlist")

    models = cell_models(folder)
    gates = gate_models(folder, text)
    print(f"clock gate cells of the layout netlist: {', '.join(gates[1])}")
    # The simulator build takes minutes, so it is kept while its sources are unchanged.
    build = folder / "obj"
    sources = [ROOT / "checks/scan_shift_tb.sv", netlist, models, gates[0], ROOT / "tb/models/fakeram7_256x256.sv"]
    digest = hashlib.sha256(b"".join(path.read_bytes() for path in sources)).hexdigest()
    stamp = build / "sources.sha256"
    if not (stamp.exists() and stamp.read_text() == digest and (build / "scan_shift").exists()):
        if build.exists():
            shutil.rmtree(build)
        threads = os.environ.get("CHECK_THREADS", "4")
        run(["verilator", "--binary", "--timing", "-j", threads, "--top-module", "scan_shift_tb",
             "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-O1", "--Mdir", str(build), "-o", "scan_shift",
             *map(str, sources)], folder / "verilator.log", 3000)
        stamp.write_text(digest)
    plusargs = [f"+length{chain}={chains[chain][0]}" for chain in range(CHAINS)]
    output = run([str(build / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7", *plusargs],
                 folder / "run.log", 1200)

    results = {}
    for line in output.splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            chain, length, inverted, compared, mismatches, complemented = map(int, match.groups())
            results[chain] = (length, inverted, compared, mismatches, complemented)
    if "SHIFT DONE" not in output or sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the simulation gave results for chains {sorted(results)} only, see {folder / 'run.log'}")

    details = []
    passing = 0
    for chain in range(CHAINS):
        length, inverted, compared, mismatches, complemented = results[chain]
        good = compared > 2 * length and mismatches == 0
        passing += good
        note = ""
        if complemented == compared and compared > 0:
            note = ", every bit complemented: the inversion is not the expected one"
        lockup = chains[chain][3]
        details.append(f"chain {chain:2d}{' (' + lockup + ')' if lockup else ''}: {compared} bits compared at "
                       f"{length} cycles, {mismatches} wrong{note}")
    finish(NAME, "scan_chains_passing", f"{passing}/{CHAINS}", passing == CHAINS, details)


if __name__ == "__main__":
    main(NAME, body)
