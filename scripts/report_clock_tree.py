#!/usr/bin/env python3
"""Clock power by part, and the free (ungated) part of a clock tree level by level and leaf by leaf."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from layout_files import read_def, read_lefs, read_power, read_spef_capacitance, net_index

UNITS = ["u_lane0", "u_lane1", "u_fifo", "u_twiddle", "u_reindex", "u_pilot_store", "u_estimator0", "u_estimator1",
         "u_combiner", "u_sequencer", "u_axil", "u_input", "u_mbist", "u_gate_mbist"]
REGISTER_CELL = re.compile(r"dfr|sdf|dll|dlh")
REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")

# Parts of the tree that the flow adds by name
TAP_NAME = re.compile(r"^sram_clock_tap_")
TRUNK_NAME = re.compile(r"^sram_clock_trunk_")
BALANCE_NAME = re.compile(r"^axil_clock_delay_")
SRAM_MACRO_NAME = re.compile(r"\.u_macro$")
SRAM_PORT_PINS = {"A": ("A_CLK", "A_BIST_CLK"), "B": ("B_CLK", "B_BIST_CLK")}


class TreeError(Exception):
    pass


def read_pin_capacitance(paths):
    """Input pin capacitance in pF by (cell, pin) from Liberty files."""
    capacitance = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if match and cell and pin and (cell, pin) not in capacitance:
                capacitance[(cell, pin)] = float(match.group(1))
    return capacitance


def unit_of(instance):
    first = re.split(r"[./]", instance, maxsplit=1)[0]
    if first.startswith("u_collar_"):
        return "u_collar_*"
    return first if first in UNITS else "top/other"


def spanning_length(points):
    """Rectilinear minimum spanning tree over the points, in um."""
    if len(points) < 2:
        return 0.0
    distance = {index: float("inf") for index in range(1, len(points))}
    current, total = 0, 0.0
    while distance:
        for index in distance:
            step = abs(points[index][0] - points[current][0]) + abs(points[index][1] - points[current][1])
            distance[index] = min(distance[index], step)
        current = min(distance, key=distance.get)
        total += distance.pop(current)
    return total


def origin(name, master, reference):
    """Where a tree cell came from: kept from the tree stage, resized after it, or added after it."""
    if reference is None:
        return ""
    if name not in reference:
        return "added after the tree stage"
    if reference[name] != master:
        return f"tree stage, resized from {reference[name].replace('sg13g2_', '')}"
    return "tree stage"


def walk(design, macros, clock, gate_pattern):
    """Repeaters of the free tree from the clock port, and the sinks that each drives."""
    components, nets = design["components"], design["nets"]
    terms_of = net_index(nets)

    def direction(instance, pin):
        return macros[components[instance]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    if clock not in design["pins"] or design["pins"][clock]["direction"] != "INPUT":
        raise TreeError(f"the layout has no clock input port {clock}")
    root_net = design["pins"][clock]["net"]
    if root_net not in nets:
        raise TreeError(f"the clock port {clock} has no net {root_net}")
    tree = {}
    todo = [(root_net, None, 0)]
    while todo:
        net, parent, depth = todo.pop()
        for instance, pin in nets[net]:
            if instance == "PIN" or direction(instance, pin) != "INPUT":
                continue
            master = components[instance]["master"]
            if REPEATER_CELL.match(master):
                outputs = [p for p, (way, _) in macros[master]["pins"].items() if way == "OUTPUT"]
                output_net = terms_of.get((instance, outputs[0]))
                tree[instance] = {"master": master, "parent": parent, "depth": depth, "net": output_net,
                                  "sinks": defaultdict(list), "children": []}
                if parent is not None:
                    tree[parent]["children"].append(instance)
                if output_net is not None:
                    todo.append((output_net, instance, depth + 1))
                continue
            if re.search(gate_pattern, master):
                kind = "gates"
            elif REGISTER_CELL.search(master):
                kind = "flops"
            elif macros[master]["class"] == "BLOCK":
                kind = "BIST_CLK pins" if pin.endswith("BIST_CLK") else "SRAM CLK pins"
            else:
                kind = "other"
            sink = f"{instance}/{pin}"
            if parent is None:
                tree.setdefault("(port)", {"master": "-", "parent": None, "depth": -1, "net": root_net,
                                           "sinks": defaultdict(list), "children": []})
                tree["(port)"]["sinks"][kind].append(sink)
            else:
                tree[parent]["sinks"][kind].append(sink)
    return tree, root_net


def output_net_of(instance, design, macros, terms_of):
    master = design["components"][instance]["master"]
    outputs = [pin for pin, (way, _) in macros[master]["pins"].items() if way == "OUTPUT"]
    return terms_of.get((instance, outputs[0])) if outputs else None


def gated_branches(design, macros, gates, gate_pattern):
    """Repeaters and clock gates behind the clock gates of the free tree, down to the sinks."""
    components, nets = design["components"], design["nets"]
    terms_of = net_index(nets)

    def output_net(instance):
        return output_net_of(instance, design, macros, terms_of)

    repeaters, inner_gates = {}, set()
    todo = [output_net(gate) for gate in gates]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            if macros[master]["pins"].get(pin, ("INPUT",))[0] != "INPUT":
                continue
            if REPEATER_CELL.match(master):
                repeaters[instance] = output_net(instance)
            elif re.search(gate_pattern, master) and pin == "CLK":
                inner_gates.add(instance)
            else:
                continue
            todo.append(output_net(instance))
    return repeaters, inner_gates


def sram_ports(name, tree):
    """Ports (A, B) of the SRAM clock pins that a tap reaches, through taps and trunk cells below it."""
    ports = set()
    node = tree[name]
    for kind in ("SRAM CLK pins", "BIST_CLK pins"):
        for sink in node["sinks"].get(kind, []):
            instance, pin = sink.rsplit("/", 1)
            if not SRAM_MACRO_NAME.search(instance):
                continue
            ports.update(port for port, pins in SRAM_PORT_PINS.items() if pin in pins)
    for child in node["children"]:
        if TAP_NAME.match(child) or TRUNK_NAME.match(child):
            ports |= sram_ports(child, tree)
    return ports


def is_part_cell(name):
    return bool(TAP_NAME.match(name) or TRUNK_NAME.match(name) or BALANCE_NAME.match(name))


def core_levels(tree):
    """Core tree repeaters above each repeater, so that the core tree's root is level 0 behind
    any balance chain."""
    levels = {}
    for name in sorted((n for n in tree if n != "(port)"), key=lambda n: tree[n]["depth"]):
        parent = tree[name]["parent"]
        above = levels[parent] if parent is not None else -1
        levels[name] = above if is_part_cell(name) else above + 1
    return levels


def level_of(name, node, tree):
    if node["sinks"]:
        return "leaf"
    if node["depth"] == 0 or (tree.get(node["parent"], {}).get("level") == "root/trunk" and len(
            tree[node["parent"]]["children"]) == 1):
        return "root/trunk"
    return "branch"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the power was computed on")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--power", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--spef", help="SPEF of the same layout, for the wire capacitance of each tree net")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files, for the sinks' pin capacitance")
    parser.add_argument("--reference", help="DEF of the tree stage, to tell tree cells from those added or resized later")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--gate-cell", default=r"^sg13g2_slgcp_", help="pattern of the clock gate cell")
    parser.add_argument("--label", default="", help="run name for the headings")
    parser.add_argument("--json", help="write the leaf table and totals here as well")
    args = parser.parse_args()
    try:
        return report(args)
    except TreeError as error:
        sys.exit(f"report_clock_tree.py: error: {error}")


def report(args):
    sites, macros = read_lefs(args.lef)
    design = read_def(args.layout, wired_nets=lambda name: True)
    tree, root_net = walk(design, macros, args.clock, args.gate_cell)
    power = read_power(args.power)
    if not power:
        raise TreeError(f"{args.power}: no instances")
    gates = sorted({sink.rsplit("/", 1)[0] for node in tree.values() for sink in node["sinks"].get("gates", [])})
    gated, inner_gates = gated_branches(design, macros, gates, args.gate_cell)
    gates = sorted(set(gates) | inner_gates)
    terms_of = net_index(design["nets"])
    gate_nets = {gate: output_net_of(gate, design, macros, terms_of) for gate in gates}
    tree_nets = {root_net} | {node["net"] for node in tree.values() if node["net"]}
    wire = read_spef_capacitance(args.spef, tree_nets | set(gated.values()) | set(gate_nets.values())) if args.spef else {}
    if args.spef:
        unextracted = sorted(net for net in tree_nets | set(gated.values()) if net and net not in wire)
        if unextracted:
            raise TreeError(f"{args.spef}: {len(unextracted)} clock nets have no parasitics, {unextracted[0]} first")
    for name in list(tree) + list(gated) + gates:
        if name != "(port)" and name not in power:
            raise TreeError(f"{args.power}: no row for the clock cell {name}")
    pins = read_pin_capacitance(args.liberty) if args.liberty else {}
    reference = None
    if args.reference:
        reference = {name: c["master"] for name, c in read_def(args.reference)["components"].items()}
    components = design["components"]

    def pin_load(node):
        total = 0.0
        for sinks in node["sinks"].values():
            for sink in sinks:
                instance, pin = sink.rsplit("/", 1)
                total += pins.get((components[instance]["master"], pin), 0.0)
        for child in node["children"]:
            total += pins.get((tree[child]["master"], "A"), 0.0)
        return total

    # Levels, from the root down
    for name in sorted((n for n in tree if n != "(port)"), key=lambda n: tree[n]["depth"]):
        tree[name]["level"] = level_of(name, tree[name], tree)
    levels = core_levels(tree)

    def net_points(net):
        points = []
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                continue
            component = components[instance]
            width, height = macros[component["master"]]["size"]
            if macros[component["master"]]["class"] == "CORE":
                points.append((component["x"] + width / 2, component["y"] + height / 2))
            else:
                points.append((component["x"], component["y"]))
        return points

    rows = []
    for name, node in tree.items():
        if name == "(port)":
            continue
        internal, switching, leakage, total = power[name]
        kinds = Counter({kind: len(sinks) for kind, sinks in node["sinks"].items()})
        units = Counter(unit_of(sink.rsplit("/", 1)[0]) for kind in ("flops", "gates") for sink in node["sinks"].get(kind, []))
        rows.append({
            "name": name, "cell": node["master"].replace("sg13g2_", ""), "level": node["level"], "depth": node["depth"],
            "buffers": len(node["children"]), "flops": kinds["flops"], "gates": kinds["gates"],
            "sram": kinds["SRAM CLK pins"], "bist": kinds["BIST_CLK pins"], "other": kinds["other"],
            "units": " ".join(f"{unit}:{count}" for unit, count in units.most_common()),
            "wire_pf": wire.get(node["net"]), "pin_pf": pin_load(node) if pins else None,
            "length_um": design["lengths"].get(node["net"]),
            "spanning_um": spanning_length(net_points(node["net"])) if node["net"] else 0.0,
            "internal_mw": internal * 1e3, "switching_mw": switching * 1e3, "leakage_mw": leakage * 1e3,
            "total_mw": total * 1e3, "origin": origin(name, node["master"], reference),
            "core_level": levels[name],
        })

    label = f" ({args.label})" if args.label else ""

    def total(selected, key):
        return sum(row[key] or 0.0 for row in selected)

    def cell_row(name, net):
        internal, switching, leakage, total_w = power[name]
        return {"name": name, "level": "", "internal_mw": internal * 1e3, "switching_mw": switching * 1e3,
                "leakage_mw": leakage * 1e3, "total_mw": total_w * 1e3,
                "length_um": design["lengths"].get(net, 0.0) if net else 0.0, "wire_pf": wire.get(net) if net else None}

    # Parts of the clock network
    core = [row for row in rows if not is_part_cell(row["name"])]
    core_leaves = [row for row in core if row["level"] == "leaf"]
    taps = [row for row in rows if TAP_NAME.match(row["name"])]
    tap_ports = {row["name"]: "".join(sorted(sram_ports(row["name"], tree))) for row in taps}
    parts = []
    for level in sorted({row["core_level"] for row in core}):
        title = f"core tree, level {level}" + (" (root)" if level == 0 else "")
        parts.append((title, [row for row in core if row["core_level"] == level]))
    parts.append(("core tree", core))
    if core_leaves:
        low, high = min(r["core_level"] for r in core_leaves), max(r["core_level"] for r in core_leaves)
        parts.append((f"- leaves of the core tree (levels {low} to {high})", core_leaves))
    parts.append(("SRAM clock trunk (sram_clock_trunk_*)", [row for row in rows if TRUNK_NAME.match(row["name"])]))
    parts.append(("SRAM clock taps (sram_clock_tap_*)", taps))
    for ports, title in (("A", "port A taps"), ("B", "port B taps"), ("AB", "taps of both ports"),
                         ("", "taps of no SRAM port")):
        selected = [row for row in taps if tap_ports[row["name"]] == ports]
        if selected or ports in ("A", "B"):
            parts.append((f"- {title}", selected))
    parts.append(("balance chain (axil_clock_delay_*)", [row for row in rows if BALANCE_NAME.match(row["name"])]))
    parts.append((f"free tree of {args.clock}, every repeater before the gates", rows))
    gate_rows = [cell_row(gate, gate_nets[gate]) for gate in gates]
    gated_rows = [cell_row(name, net) for name, net in sorted(gated.items())]
    parts.append(("clock gates", gate_rows))
    parts.append(("gated branches, repeaters behind the gates", gated_rows))
    parts.append((f"clock network of {args.clock}", rows + gate_rows + gated_rows))

    print(f"Clock power of {args.clock}{label} by part, root net {root_net} "
          f"(wire {wire.get(root_net, 0.0):.3f} pF, {design['lengths'].get(root_net, 0.0):,.0f} um)\n")
    print("| Part | Cells | Leaves | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) | Wire (um) | Wire (pF) |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|---:|")
    part_totals = []
    for title, selected in parts:
        leaves = sum(1 for row in selected if row["level"] == "leaf")
        figures = {key: total(selected, key) for key in
                   ("internal_mw", "switching_mw", "leakage_mw", "total_mw", "length_um", "wire_pf")}
        part_totals.append({"part": title, "cells": len(selected), "leaves": leaves, **figures})
        print(f"| {title} | {len(selected)} | {leaves} | {figures['internal_mw']:.4f} | {figures['switching_mw']:.4f} | "
              f"{figures['leakage_mw']:.5f} | {figures['total_mw']:.4f} | {figures['length_um']:,.0f} | "
              f"{figures['wire_pf']:.3f} |")
    print("\nA leaf drives a flop, a clock gate or an SRAM clock pin. The level rows add up to the core tree, "
          "and rows that begin with a dash are parts of the row above them.")
    print(f"Taps by port{label}: " + (", ".join(f"{row['name']} {tap_ports[row['name']] or 'none'}"
                                               for row in sorted(taps, key=lambda r: r["name"])) or "none"))

    # Totals by level
    print(f"\nFree tree of {args.clock}{label}: {len(rows)} repeaters, root net {root_net} "
          f"(wire {wire.get(root_net, 0.0):.3f} pF, {design['lengths'].get(root_net, 0.0):,.0f} um)\n")
    print("| Level | Buffers | Cells | Wire (pF) | Pins (pF) | Wire (um) | Internal (mW) | Switching (mW) | Total (mW) |")
    print("|---|---:|---|---:|---:|---:|---:|---:|---:|")
    for level in ("root/trunk", "branch", "leaf", "all"):
        selected = [row for row in rows if level == "all" or row["level"] == level]
        cells = Counter(row["cell"] for row in selected)
        print(f"| {level} | {len(selected)} | {', '.join(f'{c} {n}' for c, n in sorted(cells.items()))} | "
              f"{total(selected, 'wire_pf'):.3f} | {total(selected, 'pin_pf'):.3f} | {total(selected, 'length_um'):,.0f} | "
              f"{total(selected, 'internal_mw'):.4f} | {total(selected, 'switching_mw'):.4f} | {total(selected, 'total_mw'):.4f} |")

    # Totals by depth and by what a repeater drives
    print(f"\n| Depth{label} | Buffers | Wire (pF) | Wire (um) | Internal (mW) | Switching (mW) | Total (mW) |")
    print("|---:|---:|---:|---:|---:|---:|---:|")
    for depth in sorted({row["depth"] for row in rows}):
        selected = [row for row in rows if row["depth"] == depth]
        print(f"| {depth} | {len(selected)} | {total(selected, 'wire_pf'):.3f} | {total(selected, 'length_um'):,.0f} | "
              f"{total(selected, 'internal_mw'):.4f} | {total(selected, 'switching_mw'):.4f} | {total(selected, 'total_mw'):.4f} |")

    def role(row):
        if row["flops"]:
            return "drives flops"
        if row["sram"] or row["bist"]:
            return "drives SRAM clock pins"
        if row["gates"]:
            return "drives clock gates (and buffers)"
        if row["buffers"] == 1 and tree[row["name"]]["children"][0].startswith("sram_clock_delay_"):
            return "drives only an SRAM clock buffer"
        return "drives buffers only"
    print(f"\n| Role{label} | Buffers | Flops | Wire (pF) | Wire (um) | Total (mW) |")
    print("|---|---:|---:|---:|---:|---:|")
    for name in sorted({role(row) for row in rows}):
        selected = [row for row in rows if role(row) == name]
        print(f"| {name} | {len(selected)} | {sum(row['flops'] for row in selected)} | {total(selected, 'wire_pf'):.3f} | "
              f"{total(selected, 'length_um'):,.0f} | {total(selected, 'total_mw'):.4f} |")

    # Routed wire beyond the spanning tree of the net's cells: detours
    detours = sorted(((row["length_um"] or 0) - row["spanning_um"], row["name"], row["length_um"] or 0, row["spanning_um"])
                     for row in rows)
    excess = [entry for entry in detours if entry[0] > 50]
    print(f"\nDetours{label}: {sum(max(0.0, e[0]) for e in detours):,.0f} um routed beyond the spanning trees, "
          f"{sum(e[0] for e in excess):,.0f} um on {len(excess)} nets over 50 um: " +
          ", ".join(f"{e[1]} {e[2]:.0f} um for {e[3]:.0f}" for e in reversed(excess)))

    # Sinks of the free tree by kind and unit
    sinks = Counter()
    sink_units = defaultdict(Counter)
    for node in tree.values():
        for kind, members in node["sinks"].items():
            sinks[kind] += len(members)
            for sink in members:
                sink_units[kind][unit_of(sink.rsplit("/", 1)[0])] += 1
    print(f"\nSinks on the free tree{label}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sinks.items())))
    for kind in ("flops", "gates"):
        print(f"  {kind} by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(sink_units[kind].items())))
    gate_names = sorted(sink.rsplit("/", 1)[0] for node in tree.values() for sink in node["sinks"].get("gates", []))
    print(f"  gates: {' '.join(gate_names)}")
    if "(port)" in tree:
        print(f"  on the port's own net: {dict(Counter({k: len(v) for k, v in tree['(port)']['sinks'].items()}))}")

    # Leaves by origin and by name family
    leaves = [row for row in rows if row["level"] == "leaf"]
    print(f"\nLeaves by origin{label}: " + ", ".join(f"{key or 'unknown'} {count}" for key, count in
                                                  sorted(Counter(re.sub(r' from .*', '', r['origin']) for r in rows).items())))
    families = Counter(re.sub(r"_?\d+.*$", "", row["name"]) for row in rows)
    print(f"Repeaters by name{label}: " + ", ".join(f"{family} {count}" for family, count in sorted(families.items())))
    fanout = Counter(row["flops"] + row["gates"] + row["sram"] + row["bist"] + row["other"] + row["buffers"] for row in leaves)
    print(f"Leaf fanout{label}: " + ", ".join(f"{load} loads x {count}" for load, count in sorted(fanout.items())))

    # Leaf table
    print(f"\n| Leaf{label} | Cell | Depth | Flops | Gates | SRAM CLK | BIST_CLK | Buffers | Units | Wire (pF) | Pins (pF) | "
          "Wire (um) | Internal (mW) | Switching (mW) | Total (mW) | Origin |")
    print("|---|---|---:|---:|---:|---:|---:|---:|---|---:|---:|---:|---:|---:|---:|---|")
    for row in sorted(leaves, key=lambda r: -r["total_mw"]):
        print(f"| {row['name']} | {row['cell']} | {row['depth']} | {row['flops']} | {row['gates']} | {row['sram']} | "
              f"{row['bist']} | {row['buffers']} | {row['units']} | {row['wire_pf'] or 0:.4f} | {row['pin_pf'] or 0:.4f} | "
              f"{row['length_um'] or 0:.0f} | {row['internal_mw']:.4f} | {row['switching_mw']:.4f} | {row['total_mw']:.4f} | "
              f"{row['origin']} |")
    others = [row for row in rows if row["level"] != "leaf"]
    print(f"\n| Buffer above the leaves{label} | Level | Cell | Depth | Buffers driven | Wire (pF) | Wire (um) | Total (mW) | Origin |")
    print("|---|---|---|---:|---:|---:|---:|---:|---|")
    for row in sorted(others, key=lambda r: (r["depth"], r["name"])):
        print(f"| {row['name']} | {row['level']} | {row['cell']} | {row['depth']} | {row['buffers']} | "
              f"{row['wire_pf'] or 0:.4f} | {row['length_um'] or 0:.0f} | {row['total_mw']:.4f} | {row['origin']} |")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"root_net": root_net, "root_wire_pf": wire.get(root_net), "parts": part_totals, "rows": rows,
                       "sinks": {kind: {unit: n for unit, n in units.items()} for kind, units in sink_units.items()},
                       "gates": gate_names}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
