#!/usr/bin/env python3
"""Sign-off power window and supply feed points, from the phase log and the block's grid."""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"
STRIPE_LAYER = "TopMetal2"


class ConfigError(Exception):
    pass


# Phase log
# Lines "PHASE busy_start SYMBOL NS" and "PHASE busy_end SYMBOL NS" from the
# phase monitor; every line that starts with PHASE must parse.
def busy_window(path, symbol):
    starts = {}
    ends = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("PHASE "):
            continue
        words = line.split()
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise ConfigError(f"{path}: unparsed phase line: {line}")
        kind, number, time = words[1], int(words[2]), int(words[3])
        if kind == "busy_start":
            starts[number] = time
        elif kind == "busy_end":
            ends[number] = time
        elif kind not in ("load_start", "test_start", "test_end", "run_end"):
            raise ConfigError(f"{path}: unknown phase {kind}")
    if symbol not in starts or symbol not in ends:
        raise ConfigError(f"{path}: no busy window for symbol {symbol}")
    if ends[symbol] <= starts[symbol]:
        raise ConfigError(f"{path}: symbol {symbol} ends its busy phase before it starts")
    return starts[symbol], ends[symbol]


# The window of the first full memory test, from "PHASE test_start N NS" to
# "PHASE test_end N NS". The run also abandons tests by a reset, so the
# first of the longest windows is the full test.
def test_window(path):
    starts = {}
    ends = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("PHASE "):
            continue
        words = line.split()
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise ConfigError(f"{path}: unparsed phase line: {line}")
        if words[1] not in ("load_start", "busy_start", "busy_end", "test_start", "test_end", "run_end"):
            raise ConfigError(f"{path}: unknown phase {words[1]}")
        if words[1] == "test_start":
            starts[int(words[2])] = int(words[3])
        elif words[1] == "test_end":
            ends[int(words[2])] = int(words[3])
    if not starts or sorted(starts) != sorted(ends):
        raise ConfigError(f"{path}: no complete memory test window")
    for number in starts:
        if ends[number] <= starts[number]:
            raise ConfigError(f"{path}: memory test {number} ends before it starts")
    longest = max(ends[n] - starts[n] for n in starts)
    first = min(n for n in starts if ends[n] - starts[n] == longest)
    return starts[first], ends[first]


# Chip grid
# The flow platform's own chip grid: its add_pdn_stripe line on TopMetal2
# gives width, pitch and offset. pdngen spreads the two nets evenly over a
# pitch and starts with ground unless define_pdn_grid says otherwise.
def chip_stripes(path):
    text = Path(path).read_text()
    stripes = [line for line in text.splitlines()
               if line.strip().startswith("add_pdn_stripe") and re.search(rf"-layer\s+\{{?{STRIPE_LAYER}\}}?", line)]
    if len(stripes) != 1:
        raise ConfigError(f"{path}: expected one {STRIPE_LAYER} stripe command, found {len(stripes)}")
    values = {}
    for key in ("width", "pitch", "offset"):
        found = re.search(rf"-{key}\s+\{{?([0-9.]+)\}}?", stripes[0])
        if not found:
            raise ConfigError(f"{path}: no -{key} in: {stripes[0]}")
        values[key] = float(found.group(1))
    grids = [line for line in text.splitlines() if line.strip().startswith("define_pdn_grid")]
    if len(grids) != 1:
        raise ConfigError(f"{path}: expected one define_pdn_grid, found {len(grids)}")
    first = re.search(r"-starts_with\s+\{?(POWER|GROUND)\}?", grids[0])
    values["first"] = "VDD" if first and first.group(1) == "POWER" else "VSS"
    return values


def layer_directions(path):
    directions = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1].rstrip(";")
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return directions


# Straps
# The block's TopMetal1 stripes in the routed DEF's SPECIALNETS section.
# Every TopMetal1 shape must parse as a vertical stripe.
SHAPE = re.compile(r"(?:ROUTED|NEW)\s+TopMetal1\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def block_straps(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ConfigError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ConfigError(f"{path}: no SPECIALNETS section")
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for line in block.splitlines():
            if STRAP_LAYER not in line:
                continue
            found = SHAPE.search(line)
            if not found:
                raise ConfigError(f"{path}: unparsed {STRAP_LAYER} shape of {net}: {line.strip()}")
            if net not in straps:
                raise ConfigError(f"{path}: {STRAP_LAYER} shape on net {net}")
            width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                raise ConfigError(f"{path}: {STRAP_LAYER} stripe of {net} is not vertical: {line.strip()}")
            low, high = sorted((int(y1) / scale, int(y2) / scale))
            straps[net].append((int(x1) / scale, low, high, int(width) / scale))
    for net in NETS:
        if not straps[net]:
            raise ConfigError(f"{path}: no {STRAP_LAYER} stripes on {net}")
    return straps


# Feed points: the centre of each crossing of a chip stripe with a block
# strap of the same net, where the whole stripe width lies on the strap
def feed_points(straps, stripes):
    pitch = stripes["pitch"]
    width = stripes["width"]
    first_centre = stripes["offset"] + width / 2
    centres = {stripes["first"]: first_centre}
    other = "VDD" if stripes["first"] == "VSS" else "VSS"
    centres[other] = first_centre + pitch / 2
    points = {}
    for net in NETS:
        found = []
        for x, low, high, _ in straps[net]:
            k = 0
            while centres[net] + k * pitch - width / 2 < high:
                y = centres[net] + k * pitch
                if y - width / 2 >= low and y + width / 2 <= high:
                    found.append((x, y))
                k += 1
        if not found:
            raise ConfigError(f"no {STRIPE_LAYER} stripe of {net} crosses a {STRAP_LAYER} strap")
        points[net] = sorted(set(found))
    return points, centres


def write_config(path, window, points, header, with_window=True, with_sources=True, workload=None):
    lines = [f"# {line}" if line else "#" for line in header]
    lines.append("")
    lines.append("[power]")
    if workload:
        lines.append(f'workload = "{workload}"')
    if with_window:
        lines.append(f"from_ns = {window[0]}")
        lines.append(f"to_ns = {window[1]}")
    if with_sources:
        for net in NETS:
            lines.append(f"sources.{net} = [")
            lines.extend(f'    ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points[net])
            lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phases", required=True, help="phase monitor log of the workload run")
    parser.add_argument("--symbol", type=int, required=True, help="symbol whose busy window is judged")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the block's grid")
    parser.add_argument("--chip-grid", required=True, help="the flow platform's grid script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--variant-dir", help="also write the comparison configurations here")
    parser.add_argument("--test-phases", help="phase monitor log of the memory test run")
    parser.add_argument("--test-output", help="configuration of the drop over the memory test")
    parser.add_argument("--include", help="configuration that the comparison configurations include")
    arguments = parser.parse_args()

    try:
        directions = layer_directions(arguments.tech_lef)
        if directions.get(STRAP_LAYER) != "VERTICAL" or directions.get(STRIPE_LAYER) != "HORIZONTAL":
            raise ConfigError(f"{arguments.tech_lef}: expected {STRAP_LAYER} vertical and {STRIPE_LAYER} horizontal, "
                              f"found {directions.get(STRAP_LAYER)} and {directions.get(STRIPE_LAYER)}")
        window = busy_window(arguments.phases, arguments.symbol)
        stripes = chip_stripes(arguments.chip_grid)
        straps = block_straps(arguments.def_file)
        points, centres = feed_points(straps, stripes)
    except (ConfigError, OSError) as error:
        print(f"write_supply_config: {error}", file=sys.stderr)
        return 1

    header = [
        "Busy window and supply feed points of the static drop check.",
        "Generated by scripts/write_supply_config.py (make update-supply-config); do not edit.",
        "",
        f"The window is symbol {arguments.symbol}'s busy phase in the sustained workload, from the",
        "end of its load to its last carrier out, as the phase monitor (scripts/power_phases.sv)",
        "prints it in a simulation of the workload test.",
        "",
        f"The chip feeds the block only where its {STRIPE_LAYER} stripes cross the block's {STRAP_LAYER}",
        f"straps. The stripes are the flow platform's chip grid: {stripes['width']:g} um wide, every",
        f"{stripes['pitch']:g} um for each net, {stripes['first']} first at {stripes['offset']:g} um, here counted",
        f"from the block's lower edge (VSS centres at {centres['VSS']:.1f} um, VDD at {centres['VDD']:.1f} um).",
        f"A feed point is the centre of each crossing: {len(points['VDD'])} on VDD and {len(points['VSS'])} on VSS,",
        f"on {len(straps['VDD'])} and {len(straps['VSS'])} straps.",
    ]
    write_config(arguments.output, window, points, header)
    print(f"busy window of symbol {arguments.symbol}: {window[0]} to {window[1]} ns")
    print(f"feed points: VDD {len(points['VDD'])}, VSS {len(points['VSS'])}")

    if arguments.test_phases:
        if not arguments.test_output or not arguments.include:
            print("write_supply_config: --test-phases needs --test-output and --include", file=sys.stderr)
            return 1
        try:
            test = test_window(arguments.test_phases)
        except (ConfigError, OSError) as error:
            print(f"write_supply_config: {error}", file=sys.stderr)
            return 1
        test_header = [
            "Memory test window and supply feed points of the static drop over a memory test.",
            "Generated by scripts/write_supply_config.py (make update-supply-config); do not edit.",
            "",
            "The window runs from the start of the first full test to the fall of its busy flag in the",
            "testbench's memory test run, as the phase monitor (scripts/power_phases.sv) prints it. The",
            "feed points are those of the sign-off's own drop check, where the chip's stripes cross the",
            "block's straps.",
        ]
        write_config(arguments.test_output, test, points, test_header, workload="test=mbist")
        text = Path(arguments.test_output).read_text()
        Path(arguments.test_output).write_text(text.replace("\n\n[power]", f'\ninclude = "{arguments.include}"\n\n[power]', 1))
        print(f"memory test window: {test[0]} to {test[1]} ns")

    if arguments.variant_dir:
        if not arguments.include:
            print("write_supply_config: --variant-dir needs --include", file=sys.stderr)
            return 1
        folder = Path(arguments.variant_dir)
        folder.mkdir(parents=True, exist_ok=True)
        variants = {
            "busy_straps": ("busy window, every strap fed along its length", True, False),
            "whole_crossings": ("whole workload, fed at the crossings", False, True),
            "whole_straps": ("whole workload, every strap fed along its length", False, False),
        }
        for name, (title, with_window, with_sources) in variants.items():
            path = folder / f"{name}.toml"
            write_config(path, window, points, [f"Static drop comparison: {title}"], with_window, with_sources)
            text = path.read_text()
            path.write_text(text.replace("\n\n[power]", f'\ninclude = "{arguments.include}"\n\n[power]', 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
