#!/usr/bin/env python3
"""Compare the views' clock tree paths with the integration notes' table.

The chip balances its clock tree to each clock pin's min_clock_tree_path and
max_clock_tree_path in the Liberty views and counts the skew budget between
the two pins from them, and the integration notes give the same figures in
their table "Clock tree paths in the views", which says that they count the
registers. For every view named on the command line (its mode and corner
read from its library name), this reads the rising-edge values of both
clock pins at the input slew that the notes name, and fails when a value
differs from the notes' by more than 0.5 ps, when a row of the notes has no
view or a view no row, or when anything cannot be read.

Usage: check_view_clocks.py --notes doc/integration.rst --output FILE VIEW.lib...
"""

import argparse
import re
import sys

TOLERANCE = 0.0005  # ns
TABLE_TITLE = "Clock tree paths in the views"


def read_notes(path):
    text = open(path).read()
    at = text.find(TABLE_TITLE)
    if at < 0:
        raise SystemExit(f"{path}: no table titled '{TABLE_TITLE}'")
    lines = text[at:].splitlines()
    slew = None
    for line in lines[:40]:
        m = re.search(r"input slew of ([0-9.]+) ns", line)
        if m:
            slew = float(m.group(1))
            break
    if slew is None:
        raise SystemExit(f"{path}: the table '{TABLE_TITLE}' names no input slew ('input slew of X ns')")
    rows = {}
    rules = 0
    for line in lines:
        if re.match(r"^=+(\s+=+)+\s*$", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip():
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{path}: cannot read the row '{line.strip()}'")
            clock, mode, corner, low, high = fields
            rows[(clock.strip("`"), mode, corner)] = (float(low), float(high))
    if rules < 3 or not rows:
        raise SystemExit(f"{path}: the table '{TABLE_TITLE}' could not be read")
    return slew, rows


def read_view(path, slew):
    text = open(path).read()
    m = re.search(r'library\s*\(\s*"?(\w+)"?\s*\)', text)
    if not m:
        raise SystemExit(f"{path}: no library name")
    name = m.group(1)
    m = re.match(r"blowhole_dem_(shift_)?(slow|fast)$", name)
    if not m:
        raise SystemExit(f"{path}: library {name} names no mode and corner")
    mode = "shift" if m.group(1) else "func"
    corner = m.group(2)
    templates = {}
    for t in re.finditer(r"lu_table_template\((\w+)\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\(\"([^\"]*)\"\);", text):
        templates[t.group(1)] = [float(v) for v in t.group(2).split(",")]
    figures = {}
    for clock in ("clk", "s_axil_aclk"):
        start = text.find(f'pin("{clock}")')
        if start < 0:
            raise SystemExit(f"{path}: no pin {clock}")
        end = text.find("\n    pin(", start + 1)
        block = text[start:end if end > 0 else len(text)]
        values = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            t = re.search(r"timing_type : " + kind + r";\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\);", block)
            if not t:
                raise SystemExit(f"{path}: no {kind} of {clock}")
            index = templates.get(t.group(1))
            if index is None:
                raise SystemExit(f"{path}: template {t.group(1)} is not indexed by input slew")
            matches = [i for i, v in enumerate(index) if abs(v - slew) < 1e-4]
            if len(matches) != 1:
                raise SystemExit(f"{path}: the {kind} table of {clock} has no input slew of {slew} ns")
            values.append(float(t.group(2).split(",")[matches[0]]))
        figures[(clock, mode, corner)] = tuple(values)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--notes", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    slew, notes = read_notes(args.notes)
    views = {}
    for path in args.views:
        views.update(read_view(path, slew))

    lines = [f"Clock tree paths of the views against the integration notes, rising edge at {slew} ns of input slew, ns",
             f"{'clock':12} {'mode':6} {'corner':6} {'view min':>9} {'notes min':>9} {'view max':>9} {'notes max':>9}  verdict"]
    failed = 0
    passed = 0
    for key in sorted(set(notes) | set(views)):
        clock, mode, corner = key
        if key not in views:
            lines.append(f"{clock:12} {mode:6} {corner:6} no view for this row of the notes  FAIL")
            failed += 1
            continue
        if key not in notes:
            lines.append(f"{clock:12} {mode:6} {corner:6} no row in the notes for this view  FAIL")
            failed += 1
            continue
        (vmin, vmax), (nmin, nmax) = views[key], notes[key]
        ok = abs(vmin - nmin) <= TOLERANCE and abs(vmax - nmax) <= TOLERANCE
        lines.append(f"{clock:12} {mode:6} {corner:6} {vmin:9.4f} {nmin:9.4f} {vmax:9.4f} {nmax:9.4f}  {'pass' if ok else 'FAIL'}")
        passed += ok
        failed += not ok
    lines.append(f"{passed} passed, {failed} failed")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
