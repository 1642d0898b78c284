#!/usr/bin/env python3
"""Hold the block's LEF abstract to its L outline: nothing of it in the notch."""

import argparse
import re
import sys


def fail(message):
    print(f"check_abstract: FAIL {message}")
    sys.exit(1)


def die_polygon(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    if not units or not area:
        fail(f"{def_path} gives no units or die area")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    if len(points) != 6:
        fail(f"the die of {def_path} has {len(points)} points, not the six of an L")
    return points


def notch_box(points):
    """The bounding box's corner that the L leaves out, as a box up to the inner corner."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    corners = [(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1])]
    missing = [corner for corner in corners if corner not in points]
    inner = [point for point in points if point[0] not in (xs[0], xs[-1]) and point[1] not in (ys[0], ys[-1])]
    if len(missing) != 1 or len(inner) != 1:
        fail(f"the die {points} is not an L")
    (mx, my), (ix, iy) = missing[0], inner[0]
    return (min(mx, ix), min(my, iy), max(mx, ix), max(my, iy))


def abstract_shapes(lef_path, top):
    """Every RECT of the macro's pins and obstructions, as (section, layer, box)."""
    text = open(lef_path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{lef_path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"macro {top} has no SIZE")
    shapes = []
    section = "macro"
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = f"pin {words[1]}"
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if len(numbers) != 4:
                fail(f"cannot read the line '{line.strip()}'")
            shapes.append((section, layer, tuple(numbers)))
        elif words[0] == "POLYGON":
            fail(f"polygons are not read: '{line.strip()}'")
    if not any(section == "obstruction" for section, _, _ in shapes):
        fail(f"macro {top} has no obstruction at all, which no routed block gives")
    return (float(size.group(1)), float(size.group(2))), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    notch = notch_box(die_polygon(args.def_path))
    size, shapes = abstract_shapes(args.lef, args.top)
    inside = []
    for section, layer, (x1, y1, x2, y2) in shapes:
        if min(x2, notch[2]) > max(x1, notch[0]) and min(y2, notch[3]) > max(y1, notch[1]):
            inside.append(f"{section} {layer} ({x1} {y1}) ({x2} {y2})")
    print(f"abstract {args.lef}: {size[0]} x {size[1]} um, {len(shapes)} shapes")
    print(f"notch ({notch[0]} {notch[1]}) to ({notch[2]} {notch[3]}) um")
    if inside:
        fail(f"{len(inside)} shapes reach into the notch, such as " + ", ".join(inside[:3]))
    print("check_abstract: PASS, no pin or obstruction of the abstract reaches into the notch")


if __name__ == "__main__":
    main()
