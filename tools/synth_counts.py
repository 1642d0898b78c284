#!/usr/bin/env python3
"""Sum up a gatesyn run: cells with and without buffers, area and slack."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"synth_counts: {message}")


def read_cells(path, macros):
    cells = {}
    listed = None
    with open(path) as report:
        for line in report:
            match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if not match:
                continue
            count, area, name = match.groups()
            if name == "cells":
                listed = int(count)
            else:
                cells[name] = (int(count), float(area))
    if not cells or listed is None:
        fail(f"no cell lines or no total in {path}")
    if sum(count for count, _ in cells.values()) != listed:
        fail(f"{path}: the cell lines do not add up to the total of {listed}")
    for name in cells:
        if name not in macros and not name.startswith("sg13g2_"):
            fail(f"{path}: cell {name} is neither a kit cell nor a listed macro")
    return cells


def read_results(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(cells|registers|area|worst slack|total negative slack) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = match.group(2)
    for key in ("cells", "registers", "area", "worst slack"):
        if key not in figures:
            fail(f"{path} has no '{key}' line")
    return figures


def read_log(path):
    estimate = None
    latest = None
    with open(path) as log:
        for line in log:
            if "[FLOW-040]" in line:
                estimate = line.split("]", 1)[1].strip()
            if "[FLOW-046]" in line:
                match = re.search(r"runs from (\S+) to (\S+?);", line)
                if match:
                    latest = f"{match.group(1)} -> {match.group(2)}"
    if estimate is None:
        fail(f"{path} has no FLOW-040 note")
    match = re.search(r"(met with|missed by) ([\d.]+) ns", estimate)
    if not match:
        fail(f"cannot read the slack in: {estimate}")
    slack = float(match.group(2))
    if match.group(1) == "missed by":
        slack = -slack
    return slack, latest or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--macros", required=True, help="macro names, blank separated")
    parser.add_argument("--macro-count", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    macros = args.macros.split()
    cells = read_cells(args.cells, macros)
    results = read_results(args.results)
    slack, latest = read_log(args.log)

    def total(test):
        return sum(count for name, (count, _) in cells.items() if test(name))

    def area(test):
        return sum(value for name, (_, value) in cells.items() if test(name))

    is_macro = lambda name: name in macros
    is_cell = lambda name: not is_macro(name)
    is_buffer = lambda name: name.startswith("sg13g2_buf_")
    is_tie = lambda name: name in ("sg13g2_tiehi", "sg13g2_tielo")
    is_latch = lambda name: re.match(r"sg13g2_dl[hl]", name) is not None
    is_gate = lambda name: name in ("sg13g2_lgcp_1", "sg13g2_slgcp_1")

    macro_count = total(is_macro)
    rows = [
        ("netlist", args.netlist),
        ("cells", total(is_cell)),
        ("cells_without_buffers_and_ties", total(lambda n: is_cell(n) and not is_buffer(n) and not is_tie(n))),
        ("buffers", total(is_buffer)),
        ("ties", total(is_tie)),
        ("registers", results["registers"]),
        ("latches", total(is_latch)),
        ("clock_gates", total(is_gate)),
        ("macros", macro_count),
        ("cell_area_um2", f"{area(is_cell):.1f}"),
        ("macro_area_um2", f"{area(is_macro):.1f}"),
        ("setup_slack_estimate_ns", f"{slack:.2f}"),
        ("latest_path", latest),
        ("setup_slack_ideal_ns", results["worst slack"]),
        ("total_negative_slack_ideal_ns", results.get("total negative slack", "-")),
    ]
    for name in sorted(cells):
        if is_macro(name):
            rows.append((f"macro {name}", cells[name][0]))
    with open(args.output, "w") as out:
        for key, value in rows:
            out.write(f"{key:32s} {value}\n")

    if macro_count != args.macro_count:
        fail(f"{macro_count} macros in the netlist, {args.macro_count} expected")


if __name__ == "__main__":
    main()
