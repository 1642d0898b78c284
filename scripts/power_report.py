#!/usr/bin/env python3
"""Power of the workload by group, by unit and by phase, from sign-off power runs."""

import argparse
import csv
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

from layout_files import plain, read_verilog

UNITS = ["u_input", "u_fifo", "u_sequencer", "u_twiddle", "u_lane0", "u_lane1", "u_reindex",
         "u_pilot_store", "u_estimator0", "u_estimator1", "u_combiner", "u_axil",
         "u_mbist", "u_collar_fifo", "u_collar_twiddle", "u_collar_map", "u_collar_pilot",
         "u_collar_l0b0", "u_collar_l0b1", "u_collar_l1b0", "u_collar_l1b1"]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Clock paths in the run's own netlist
CLOCK_PORTS = ("clk", "s_axil_aclk")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp_")
CLOCK_GATE_INPUT = "CLK"
REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate4sd\d)_\d+$")
REGISTER_CELL = re.compile(r"dfr|sdf|dll")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")

# The walk alone decides what is on a clock path. These names only label
# the cells it found, and a cell that none of them fits is still counted.
CLOCK_KINDS = [
    ("clock gates", None),
    ("tree buffers (clkbuf_*)", re.compile(r"^(clkbuf_|clkinv_|clkload)")),
    ("balance chain (axil_clock_delay_*)", re.compile(r"^axil_clock_delay_")),
    ("SRAM clock trunk (sram_clock_trunk_*)", re.compile(r"^sram_clock_trunk_")),
    ("SRAM clock taps (sram_clock_tap_*)", re.compile(r"^sram_clock_tap_")),
    ("SRAM clock delay (sram_clock_delay_*)", re.compile(r"^sram_clock_delay_")),
    ("leaf delay (clock_leaf_delay_*)", re.compile(r"^clock_leaf_delay_")),
    ("other names", re.compile(r"")),
]

GROUPS = ["clock", "register", "logic", "sram"]
GROUP_TITLES = {
    "clock": "Clock network",
    "register": "Registers",
    "logic": "Combinational logic",
    "sram": "SRAMs",
}

TOP_ROW = "top level"
CLOCK_TREE_ROW = "clock tree"
UNATTRIBUTED_ROW = "logic not attributed to a unit"

RUN_TITLES = {"whole": "Whole run", "setup": "Setup", "load": "Load window", "busy": "Busy window",
              "test": "Memory test"}

# The memory test's run in the testbench
TEST_RUN = "test=mbist"

SUM_TOLERANCE = 0.001

# A run's length and a window's may differ from the phase log by one core period
EDGE_TOLERANCE_NS = 10


class ReportError(Exception):
    pass


def read_spef_outputs(path):
    """(instance, pin) of every cell output that the SPEF's connection lists mark O."""
    names, outputs = {}, set()
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*CONN"):
                section = "connections"
            elif line.startswith(("*D_NET", "*CAP", "*RES", "*END", "*PORTS")):
                section = None
            elif section == "names" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif section == "connections" and line.startswith("*I "):
                parts = line.split()
                if len(parts) < 3:
                    raise ReportError(f"{path}: cannot read the connection '{line.strip()}'")
                instance, _, pin = parts[1].rpartition(":")
                if parts[2] == "O":
                    outputs.add((plain(names.get(instance, instance)), pin))
    if not outputs:
        raise ReportError(f"{path}: no cell output in the connection lists")
    return outputs


def read_input_ports(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    ports = set()
    for declaration in re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(plain(name.strip()) for name in declaration.split(","))
    return ports


def is_clock_sink(cell, pin):
    if SRAM_CELL.search(cell):
        return pin.endswith("CLK")
    return REGISTER_CELL.search(cell) is not None and pin == "CLK"


def clock_path_cells(folder):
    """Cells on a clock path, by walking the run's netlist from the clock ports through
    repeaters and clock gates. Every other load of a clock net must be a clock pin."""
    netlist = folder / "layout" / "final.v"
    if not netlist.is_file():
        raise ReportError(f"{netlist}: file is missing")
    spefs = sorted((folder / "parasitics").glob("*.spef"))
    if len(spefs) != 1:
        raise ReportError(f"{folder / 'parasitics'}: {len(spefs)} SPEF files where one is expected")
    cells, nets = read_verilog(netlist)
    if not cells:
        raise ReportError(f"{netlist}: no cell instances")
    inputs = read_input_ports(netlist)
    outputs = read_spef_outputs(spefs[0])

    pins_of = defaultdict(list)
    for net, terms in nets.items():
        for instance, pin in terms:
            pins_of[instance].append((pin, net))

    found = {}
    visited = set()
    for port in CLOCK_PORTS:
        if port not in inputs or port not in nets:
            raise ReportError(f"{netlist}: no clock input port {port}")
        todo = [port]
        while todo:
            net = todo.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in nets[net]:
                if (instance, pin) in outputs:
                    continue
                cell = cells[instance]
                passes = (REPEATER_CELL.match(cell) is not None
                          or (CLOCK_GATE_CELL.search(cell) is not None and pin == CLOCK_GATE_INPUT))
                if not passes:
                    if is_clock_sink(cell, pin):
                        continue
                    raise ReportError(f"{netlist}: the clock net {net} from {port} reaches {instance}/{pin} "
                                      f"({cell}), which is neither a repeater, a clock gate nor a clock pin")
                driven = [out_net for out_pin, out_net in pins_of[instance] if (instance, out_pin) in outputs]
                if not driven:
                    raise ReportError(f"{spefs[0]}: no output of {instance} ({cell}) on the clock path from {port}")
                found[instance] = cell
                todo.extend(driven)
    return found


def clock_kind(instance, cell):
    for title, pattern in CLOCK_KINDS:
        if pattern is None:
            if CLOCK_GATE_CELL.search(cell):
                return title
        elif pattern.search(instance):
            return title


def classify(instance, cell, clock_cells):
    if SRAM_CELL.search(cell):
        return "sram", "sram"
    if instance in clock_cells:
        return "clock", "gate" if CLOCK_GATE_CELL.search(cell) else "tree"
    if REGISTER_CELL.search(cell):
        return "register", "register"
    return "logic", "logic"


def unit_of(instance):
    first = re.split(r"[./]", instance, maxsplit=1)[0]
    return first if first in UNITS else None


def row_of(instance, kind):
    unit = unit_of(instance)
    if unit is not None:
        return unit
    if kind == "tree":
        return CLOCK_TREE_ROW
    if kind == "logic":
        return UNATTRIBUTED_ROW
    return TOP_ROW


class PowerRun:
    """One sign-off power run: report.json, power/instances.tsv, and the netlist and SPEF
    that the power was computed on, in its folder."""

    def __init__(self, label, folder):
        self.label = label
        self.title = RUN_TITLES.get(label, label)
        self.folder = Path(folder)
        self.groups = {group: 0.0 for group in GROUPS}
        self.leakage = 0.0
        self.rows = {}
        self.clock_kinds = {title: [0, 0.0] for title, _ in CLOCK_KINDS}
        self.read_report(self.folder / "report.json")
        self.clock_cells = clock_path_cells(self.folder)
        self.read_instances(self.folder / "power" / "instances.tsv")
        self.check_sum()

    def read_report(self, path):
        if not path.is_file():
            raise ReportError(f"{path}: file is missing")
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: not JSON ({error})")
        figures = report.get("figures") or {}
        for key in ("power_mw", "workload_ns"):
            if not isinstance(figures.get(key), (int, float)):
                raise ReportError(f"{path}: figure {key} is missing")
        self.power_mw = float(figures["power_mw"])
        self.workload_ns = float(figures["workload_ns"])

    def read_instances(self, path):
        if not path.is_file():
            raise ReportError(f"{path}: file is missing")
        with path.open(newline="") as handle:
            reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
            header = next(reader, None)
            if header is None:
                raise ReportError(f"{path}: file is empty")
            missing = [column for column in COLUMNS if column not in header]
            if missing:
                raise ReportError(f"{path}: column {', '.join(missing)} is missing from the header")
            index = {column: header.index(column) for column in COLUMNS}
            count = 0
            seen = set()
            for fields in reader:
                line = reader.line_num
                if len(fields) != len(header):
                    raise ReportError(f"{path} line {line}: {len(fields)} fields where the header has {len(header)}")
                try:
                    internal, switching, leakage = (float(fields[index[name]]) for name in COLUMNS[2:5])
                except ValueError:
                    raise ReportError(f"{path} line {line}: a power field is not a number")
                self.add(fields[index["instance"]], fields[index["cell"]], internal, switching, leakage)
                seen.add(fields[index["instance"]])
                count += 1
        if count == 0:
            raise ReportError(f"{path}: no instances")
        missing = sorted(set(self.clock_cells) - seen)
        if missing:
            raise ReportError(f"{path}: {len(missing)} cells on a clock path have no row, {missing[0]} first")

    def add(self, instance, cell, internal, switching, leakage):
        group, kind = classify(instance, cell, self.clock_cells)
        dynamic = (internal + switching) * 1e3
        self.groups[group] += dynamic
        if group == "clock":
            entry = self.clock_kinds[clock_kind(instance, cell)]
            entry[0] += 1
            entry[1] += dynamic
        self.leakage += leakage * 1e3
        row = self.rows.setdefault(row_of(instance, kind),
                                   {"flops": 0, "register": 0.0, "sram": 0.0, "clock": 0.0, "logic": 0.0})
        row[group] += dynamic
        if kind == "register":
            row["flops"] += 1

    @property
    def total_mw(self):
        return sum(self.groups.values()) + self.leakage

    def check_sum(self):
        if abs(self.total_mw - self.power_mw) > SUM_TOLERANCE * self.power_mw:
            raise ReportError(f"{self.folder}: the groups add up to {self.total_mw:.4f} mW, "
                              f"but report.json gives power_mw = {self.power_mw:.4f}")

    def unit_total(self, row):
        values = self.rows.get(row)
        if values is None:
            return 0.0
        return sum(values[group] for group in GROUPS)


def read_phases(path):
    """The monitor's PHASE lines: event, symbol and time in ns."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: file is missing")
    events = {}
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith("PHASE "):
            continue
        match = re.fullmatch(r"PHASE (load_start|busy_start|busy_end|test_start|test_end|run_end) (\d+) (\d+)", line.strip())
        if match is None:
            raise ReportError(f"{path} line {line_number}: cannot read '{line.strip()}'")
        events.setdefault(match[1], {})[int(match[2])] = int(match[3])

    for event in ("load_start", "busy_start", "busy_end", "run_end"):
        if not events.get(event):
            raise ReportError(f"{path}: no {event} line")
    symbols = sorted(events["load_start"])
    if symbols != list(range(len(symbols))):
        raise ReportError(f"{path}: symbols {symbols} do not count from 0")
    for symbol in symbols:
        for event in ("busy_start", "busy_end"):
            if symbol not in events[event]:
                raise ReportError(f"{path}: symbol {symbol} has no {event} line")
        if not events["load_start"][symbol] < events["busy_start"][symbol] < events["busy_end"][symbol]:
            raise ReportError(f"{path}: symbol {symbol}'s boundaries are out of order")

    run_end = max(events["run_end"].values())
    busy = sum(events["busy_end"][symbol] - events["busy_start"][symbol] for symbol in symbols)
    setup = events["load_start"][0]
    return {
        "events": events,
        "symbols": symbols,
        "run_end": run_end,
        "durations": {"setup": setup, "load": run_end - setup - busy, "busy": busy},
    }


def test_window(phases):
    """The first full memory test's start and end: the run also abandons
    tests by a reset, so the first of the longest windows."""
    events = phases["events"]
    starts = events.get("test_start", {})
    ends = events.get("test_end", {})
    if not starts or sorted(starts) != sorted(ends):
        raise ReportError("the phase log has no complete memory test")
    if any(ends[n] <= starts[n] for n in starts):
        raise ReportError("a memory test ends before it starts")
    longest = max(ends[n] - starts[n] for n in starts)
    first = min(n for n in starts if ends[n] - starts[n] == longest)
    return starts[first], ends[first]


def write_test_window(arguments):
    start, end = test_window(read_phases(arguments.phases))
    path = Path(arguments.output)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"# Power of the memory test, from its start to the fall of its busy flag\n"
                    f"include = \"{arguments.include}\"\n"
                    f"\n"
                    f"[power]\n"
                    f"workload = \"{TEST_RUN}\"\n"
                    f"from_ns = {start}\n"
                    f"to_ns = {end}\n")
    print(f"{path}: {start} ns to {end} ns")


def windows(phases, symbol):
    """Setup, and one symbol's busy phase with the load just before it."""
    events = phases["events"]
    if symbol not in phases["symbols"] or symbol == 0:
        raise ReportError(f"symbol {symbol} has no load between two busy phases in this run")
    return {
        "setup": (0, events["load_start"][0]),
        "load": (events["busy_end"][symbol - 1], events["busy_start"][symbol]),
        "busy": (events["busy_start"][symbol], events["busy_end"][symbol]),
    }


def write_windows(arguments):
    phases = read_phases(arguments.phases)
    folder = Path(arguments.output_dir)
    folder.mkdir(parents=True, exist_ok=True)

    whole = folder / "whole.toml"
    whole.write_text(f"# Workload power over the whole run\ninclude = \"{arguments.include}\"\n")
    print(f"{whole}: the whole run")

    for name, (start, end) in windows(phases, arguments.symbol).items():
        path = folder / f"{name}.toml"
        path.write_text(f"# Workload power in the {name} window\n"
                        f"include = \"{arguments.include}\"\n"
                        f"\n"
                        f"[power]\n"
                        f"from_ns = {start}\n"
                        f"to_ns = {end}\n")
        print(f"{path}: {start} ns to {end} ns")


def table(header, rows):
    """A reStructuredText simple table, with columns of figures right aligned."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    figures = [column > 0 and all(re.fullmatch(r"[-+]?[0-9.]*( %)?", row[column]) for row in rows)
               for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [text.rjust(width) if figure else text.ljust(width)
                 for text, width, figure in zip(row, widths, figures)]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{value:.3f}"


def percent(value):
    return f"{value:.1f} %"


class Phases:
    """Phase times of the run and the window runs that measure them."""

    PHASES = ("setup", "load", "busy")

    def __init__(self, runs, path, symbol):
        self.log = read_phases(path)
        self.symbol = symbol
        self.spans = windows(self.log, symbol)
        by_label = {run.label: run for run in runs}
        missing = [label for label in ("whole",) + self.PHASES if label not in by_label]
        if missing:
            raise ReportError(f"the phase table needs the runs {', '.join(missing)}")
        self.whole = by_label["whole"]
        self.window_runs = {phase: by_label[phase] for phase in self.PHASES}

        self.total_ns = self.log["run_end"]
        if abs(self.whole.workload_ns - self.total_ns) > EDGE_TOLERANCE_NS:
            raise ReportError(f"{path} ends at {self.total_ns} ns, "
                              f"but the whole run's workload_ns is {self.whole.workload_ns:.0f}")
        for phase, (start, end) in self.spans.items():
            run = self.window_runs[phase]
            if abs(run.workload_ns - (end - start)) > EDGE_TOLERANCE_NS:
                raise ReportError(f"{run.folder}: workload_ns is {run.workload_ns:.0f}, "
                                  f"but the {phase} window is {end - start} ns long")
        self.durations = self.log["durations"]
        self.weights = {phase: self.durations[phase] / self.total_ns for phase in self.durations}

    def extrapolate(self, measure):
        """A run's figure, from each phase's window weighted by the phase's share of time."""
        return sum(measure(self.window_runs[phase]) * weight for phase, weight in self.weights.items())


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), width=90)


def section(title, *parts):
    return "\n\n".join([f"{title}\n{'-' * len(title)}"] + [part for part in parts if part])


def group_section(runs, phases):
    header = ["Group"] + [f"{run.title} (mW)" for run in runs]
    measures = [(GROUP_TITLES[group], lambda run, group=group: run.groups[group]) for group in GROUPS]
    measures.append(("Leakage, every cell", lambda run: run.leakage))
    measures.append(("Total", lambda run: run.total_mw))
    if phases:
        header.append("Extrapolated (mW)")
    rows = []
    for title, measure in measures:
        row = [title] + [milliwatts(measure(run)) for run in runs]
        if phases:
            row.append(milliwatts(phases.extrapolate(measure)))
        rows.append(row)
    row = ["power_mw of report.json"] + [milliwatts(run.power_mw) for run in runs]
    if phases:
        row.append("")
    rows.append(row)

    whole = runs[0]
    gates = whole.clock_kinds[CLOCK_KINDS[0][0]][1]

    kind_header = ["Clock path cells", "Cells"] + [f"{run.title} (mW)" for run in runs]
    kind_rows = [[title, str(whole.clock_kinds[title][0])] +
                 [milliwatts(run.clock_kinds[title][1]) for run in runs] for title, _ in CLOCK_KINDS]
    kind_rows.append(["Clock network", str(len(whole.clock_cells))] + [milliwatts(run.groups["clock"]) for run in runs])
    return section(
        "By group",
        paragraph(
            "Every row but leakage is internal plus switching power.",
            "The clock network is every cell on a clock path, found by walking the run's netlist from",
            f"the ports {' and '.join(f'``{port}``' for port in CLOCK_PORTS)} through buffers, inverters and clock gate",
            "cells (``sg13g2_slgcp_1``), whatever the cells are named.",
            "Registers are the flops (cells with ``dfr``, ``sdf`` or ``dll`` in their names),",
            "SRAMs are the ``RM_IHPSG13_*`` macros and combinational logic is every other cell.",
            "The leakage row is the leakage of every cell.",
            f"Each run's column adds up to its ``power_mw`` within {SUM_TOLERANCE * 100:.1f} %.",
            f"The clock gates take {milliwatts(gates)} mW of the {milliwatts(whole.groups['clock'])} mW",
            f"of the clock network in the {whole.title.lower()}.",
            "The extrapolated column weights the setup, load and busy runs by their phases' shares"
            " of the whole run's time (see By phase)." if phases else ""),
        table(header, rows),
        paragraph(
            "The cells that the walk found, sorted by the names that the flow gives them, in internal",
            "plus switching power.",
            "The names only sort the cells, and a cell named otherwise is counted under \"other names\"."),
        table(kind_header, kind_rows))


def unit_rows():
    return UNITS + [TOP_ROW, CLOCK_TREE_ROW, UNATTRIBUTED_ROW]


def unit_section(runs, phases):
    whole = runs[0]
    empty = {"flops": 0, "register": 0.0, "sram": 0.0, "clock": 0.0, "logic": 0.0}
    header = ["Unit", "Flops", "Registers", "SRAMs", "Clock", "Logic", "Total", "Share"]
    rows = []
    for name in unit_rows():
        values = whole.rows.get(name, empty)
        total = whole.unit_total(name)
        rows.append([name, str(values["flops"]), milliwatts(values["register"]), milliwatts(values["sram"]),
                     milliwatts(values["clock"]), milliwatts(values["logic"]), milliwatts(total),
                     percent(100 * total / whole.power_mw)])
    rows.append(["leakage", "", "", "", "", "", milliwatts(whole.leakage),
                 percent(100 * whole.leakage / whole.power_mw)])
    flops = sum(values["flops"] for values in whole.rows.values())
    rows.append(["Total", str(flops), milliwatts(whole.groups["register"]), milliwatts(whole.groups["sram"]),
                 milliwatts(whole.groups["clock"]), milliwatts(whole.groups["logic"]), milliwatts(whole.total_mw),
                 percent(100 * whole.total_mw / whole.power_mw)])

    run_header = ["Unit"] + [f"{run.title} (mW)" for run in runs]
    measures = [(name, lambda run, name=name: run.unit_total(name)) for name in unit_rows()]
    measures.append(("leakage", lambda run: run.leakage))
    measures.append(("Total", lambda run: run.total_mw))
    if phases:
        run_header.append("Extrapolated (mW)")
    run_rows = []
    for title, measure in measures:
        row = [title] + [milliwatts(measure(run)) for run in runs]
        if phases:
            row.append(milliwatts(phases.extrapolate(measure)))
        run_rows.append(row)

    attributed = sum(whole.rows[unit]["logic"] for unit in UNITS if unit in whole.rows)
    return section(
        "By unit",
        paragraph(
            f"The {whole.title.lower()} in mW, internal plus switching power, with the unit taken from",
            "the first level of each instance's flattened name.",
            "Synthesis flattens the block and names only registers, SRAMs, clock gates and tie cells",
            "after their units, so the combinational cells stand in the row",
            f"\"{UNATTRIBUTED_ROW}\", together with the repair, hold, scan enable and port buffers",
            f"({milliwatts(attributed)} mW of logic is attributed to units).",
            "The cells on a clock path outside the units (tree buffers, balance chain, SRAM clock taps and",
            f"trunk) stand in the row \"{CLOCK_TREE_ROW}\", and the clock column of a unit is its clock gate.",
            f"The top level's own flops stand in the row \"{TOP_ROW}\", and leakage is one row of its own."),
        table(header, rows),
        "The same rows in each run, internal plus switching power:",
        table(run_header, run_rows))


def phase_section(phases):
    whole = phases.whole
    estimate_mw = phases.extrapolate(lambda run: run.power_mw)
    difference = estimate_mw - whole.power_mw
    energies = {phase: phases.window_runs[phase].power_mw * phases.durations[phase] * 1e-3
                for phase in phases.durations}
    total_nj = sum(energies.values())
    symbols = len(phases.log["symbols"])

    group_differences = {group: phases.extrapolate(lambda run, group=group: run.groups[group]) - whole.groups[group]
                         for group in GROUPS}
    largest = max(group_differences, key=lambda group: abs(group_differences[group]))

    sources = {
        "setup": "whole phase",
        "load": f"window, symbol {phases.symbol}",
        "busy": f"window, symbol {phases.symbol}",
    }
    header = ["Phase", "Time (ns)", "Time share", "Power (mW)", "Measured on", "Energy (nJ)", "Energy share"]
    rows = []
    for phase in phases.PHASES:
        rows.append([phase, str(phases.durations[phase]), percent(100 * phases.weights[phase]),
                     milliwatts(phases.window_runs[phase].power_mw), sources[phase],
                     f"{energies[phase]:.0f}", percent(100 * energies[phase] / total_nj)])
    rows.append(["Sum of phases", str(phases.total_ns), percent(100.0), milliwatts(estimate_mw), "",
                 f"{total_nj:.0f}", percent(100.0)])
    rows.append(["Whole run", f"{whole.workload_ns:.0f}", "", milliwatts(whole.power_mw), "whole run",
                 f"{whole.power_mw * whole.workload_ns * 1e-3:.0f}", ""])

    window_rows = [[phase, str(start), str(end), str(end - start)] for phase, (start, end) in phases.spans.items()]

    return section(
        "By phase",
        paragraph(
            "A busy phase runs from the end of a symbol's load, when the sequencer leaves its load state",
            "for the passes, to the cycle in which the symbol's last carrier leaves.",
            "The load is the rest of the run from the first symbol's load on, waits between symbols and",
            "the quiet cycles at the end included, and setup is the prologue before it, which holds the",
            "table writes over AXI4-Lite.",
            "The boundaries come from a simulation of the RTL with the testbench and a monitor of the",
            "sequencer's state and the re-indexer's busy flag, with symbols counted from 0.",
            f"Each phase's time is its total over the {symbols} symbols of the run."),
        table(["Window", "From (ns)", "To (ns)", "Length (ns)"], window_rows),
        paragraph(
            "The setup power is measured over the whole phase.",
            "The load and busy powers are measured on one steady-state window each,",
            f"symbol {phases.symbol}'s busy phase and the load just before it, and are extrapolated to",
            "every load and busy phase of the run, so the energies of those two rows and the sum of the",
            "phases are extrapolated figures.",
            f"The extrapolated power is {milliwatts(estimate_mw)} mW against the whole run's measured",
            f"{milliwatts(whole.power_mw)} mW, {difference:+.3f} mW or {100 * difference / whole.power_mw:+.1f} %.",
            f"Of that, {group_differences[largest]:+.3f} mW falls in the row \"{GROUP_TITLES[largest]}\" of the",
            "group table, and the extrapolated column of the unit table shows which units carry it."),
        table(header, rows))


def write_report(arguments):
    runs = []
    for entry in arguments.run:
        label, separator, folder = entry.partition("=")
        if not separator or not label or not folder:
            raise ReportError(f"--run {entry}: give LABEL=FOLDER")
        runs.append(PowerRun(label, folder))
    for run in runs[1:]:
        if run.clock_cells != runs[0].clock_cells:
            raise ReportError(f"{run.folder} and {runs[0].folder} have different clock paths, "
                              "so they were not measured on one layout")
    phases = Phases(runs, arguments.phases, arguments.symbol) if arguments.phases else None

    if runs[0].label == "test":
        title = "Memory test power"
        opening = paragraph(
            f"Power of the memory test in the testbench's run ``+{TEST_RUN}``, from the sign-off power",
            "check on the routed block over the test's window, from its start to the fall of its busy",
            "flag, with the activity of the final netlist at the typical corner.",
            "Glitches are not counted.")
    else:
        title = "Workload power"
        opening = paragraph(
            "Power of the sustained workload run (``+test=workload``) from the sign-off power check on",
            "the routed block, with the activity of the final netlist at the typical corner.",
            "Glitches are not counted.",
            "The first column is the whole run and the others are runs on windows of it.")
    sections = [
        f"{title}\n{'=' * len(title)}",
        opening,
        group_section(runs, phases),
        unit_section(runs, phases),
    ]
    if phases:
        sections.append(phase_section(phases))

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n\n".join(sections) + "\n")
    print(output.read_text(), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("windows", help="write a sign-off configuration for the whole run and each window")
    window_parser.add_argument("--phases", required=True, help="simulation log with the monitor's PHASE lines")
    window_parser.add_argument("--symbol", type=int, default=3, help="symbol whose busy phase and load are measured")
    window_parser.add_argument("--include", required=True, help="sign-off configuration that the windows include")
    window_parser.add_argument("--output-dir", required=True)
    window_parser.set_defaults(action=write_windows)

    test_parser = commands.add_parser("test-window", help="write a sign-off configuration for the memory test's window")
    test_parser.add_argument("--phases", required=True, help="simulation log of the memory test run with the monitor")
    test_parser.add_argument("--include", required=True, help="sign-off configuration that the window includes")
    test_parser.add_argument("--output", required=True)
    test_parser.set_defaults(action=write_test_window)

    report_parser = commands.add_parser("report", help="write the tables as reStructuredText")
    report_parser.add_argument("--run", action="append", required=True,
                               help="LABEL=FOLDER of a power run, the whole run first (labels whole, setup, load, busy)")
    report_parser.add_argument("--phases", help="simulation log with the monitor's PHASE lines")
    report_parser.add_argument("--symbol", type=int, default=3)
    report_parser.add_argument("--output", required=True)
    report_parser.set_defaults(action=write_report)

    arguments = parser.parse_args()
    try:
        arguments.action(arguments)
    except ReportError as error:
        sys.exit(f"power_report.py: error: {error}")


if __name__ == "__main__":
    main()
