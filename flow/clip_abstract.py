#!/usr/bin/env python3
"""Clip the obstructions of the block's LEF abstract to its L, and describe the L on OVERLAP.

Layers named in --cover get the whole L as one obstruction instead of the
router's detailed boxes, so the chip level routes nothing through the block
on them. Layers named in --open lose their obstructions, where the block
has nothing but its supply pins. A layer named in --between is blocked over
the whole L except around the pins on it, which keep the layer's spacing
clear, so the chip level can reach the pins but route nothing between them.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_abstract  # noqa: E402


def subtract(box, cut):
    """The parts of box outside cut, as up to four boxes."""
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if min(x2, cx2) <= max(x1, cx1) or min(y2, cy2) <= max(y1, cy1):
        return [box]
    parts = []
    if y1 < cy1:
        parts.append((x1, y1, x2, cy1))
    if y2 > cy2:
        parts.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if x1 < cx1:
        parts.append((x1, low, cx1, high))
    if x2 > cx2:
        parts.append((cx2, low, x2, high))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cover", nargs="*", default=[], help="layers blocked over the whole L")
    parser.add_argument("--open", nargs="*", default=[], help="layers left without obstructions")
    parser.add_argument("--between", nargs="*", default=[], help="LAYER:SPACING, blocked between the pins on it")
    args = parser.parse_args()

    points = check_abstract.die_polygon(args.def_path)
    notch = check_abstract.notch_box(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    outline = subtract((min(xs), min(ys), max(xs), max(ys)), notch)

    lines = open(args.lef).read().splitlines()

    # Pin shapes on the layers blocked between pins
    between = {}
    for entry in args.between:
        layer, spacing = entry.split(":")
        between[layer] = float(spacing)
    pin_boxes = {layer: [] for layer in between}
    in_pin = False
    pin_layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin = True
        elif in_pin and words[:1] == ["OBS"]:
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            pin_layer = words[1]
        elif in_pin and words[:1] == ["RECT"] and pin_layer in between:
            pin_boxes[pin_layer].append(tuple(float(word) for word in words[1:5]))
    blocked = {}
    for layer, spacing in between.items():
        if not pin_boxes[layer]:
            check_abstract.fail(f"no pin on {layer} to keep clear")
        boxes = list(outline)
        for x1, y1, x2, y2 in pin_boxes[layer]:
            cut = (x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)
            boxes = [part for box in boxes for part in subtract(box, cut)]
        blocked[layer] = sorted(boxes)

    result = []
    in_macro = in_obstruction = False
    clipped = removed = 0
    opened = set()
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", args.top]:
            in_macro = True
        elif in_macro and words[:2] == ["END", args.top]:
            in_macro = False
        elif in_macro and words == ["OBS"]:
            in_obstruction = True
            result.append(line)
            result.append("    LAYER OVERLAP ;")
            result.extend(f"     RECT  {' '.join(number(value) for value in box)} ;" for box in outline)
            for layer in args.cover:
                result.append(f"    LAYER {layer} ;")
                result.extend(f"     RECT  {' '.join(number(value) for value in box)} ;" for box in outline)
            for layer, boxes in blocked.items():
                result.append(f"    LAYER {layer} ;")
                result.extend(f"     RECT  {' '.join(number(value) for value in box)} ;" for box in boxes)
            layer = None
            continue
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        if in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        if in_obstruction and layer in args.cover + args.open + list(between):
            if words[:1] == ["LAYER"] and layer in args.open:
                opened.add(layer)
            continue
        if in_obstruction and words[:1] == ["POLYGON"]:
            check_abstract.fail(f"polygons are not clipped: '{line.strip()}'")
        if in_obstruction and words[:1] == ["RECT"]:
            box = tuple(float(word) for word in words[1:5])
            parts = subtract(box, notch)
            if parts != [box]:
                clipped += 1
                removed += not parts
            indent = line[:len(line) - len(line.lstrip())]
            result.extend(f"{indent}RECT  {' '.join(number(value) for value in part)} ;" for part in parts)
            continue
        result.append(line)
    if in_macro or in_obstruction:
        check_abstract.fail(f"{args.lef} ends inside macro {args.top}")

    # A layer whose every box lay in the notch is left out
    kept = []
    for index, line in enumerate(result):
        following = result[index + 1].split()[:1] if index + 1 < len(result) else []
        if line.split()[:1] == ["LAYER"] and following in (["LAYER"], ["END"]):
            continue
        kept.append(line)
    with open(args.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"clip_abstract: {clipped} obstruction boxes clipped to the L, {removed} of them wholly in the notch; "
          f"the whole L blocked on {', '.join(args.cover) or 'no layer'}; obstructions removed on {', '.join(sorted(opened)) or 'no layer'}; "
          + "; ".join(f"{layer} blocked between {len(pin_boxes[layer])} pins in {len(boxes)} boxes" for layer, boxes in blocked.items()))


if __name__ == "__main__":
    main()
