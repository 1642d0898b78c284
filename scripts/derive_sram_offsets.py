#!/usr/bin/env python3
"""Derive each SRAM port's clock offset from the timing at its pins.

Reads the SRAM port report of a routed block (make sram-port-report: the
worst hold path to every timed input pin of every SRAM port in every scene,
the setup slack at every pin, the read paths, the clock arrivals and the
delay cells) and writes, per port and pin kind, the hold requirement at the
pins' clock slew, the hold slack with and without the delay cells on the
worst path, the setup slack of the input pins and of the read paths, and the
delay cells on the pins; then each port's offset per corner, the least that
leaves every pin's hold without pads at or above the margin at both corners,
capped so that no input pin falls below the setup aim at the slow corner,
and the delay cells to be expected under it.

The offset o is the amount by which the port's clock pins arrive ahead of
where they are on the measured block. It moves a pin's hold slack by
    +1.05 o - 0.10 (c - c')
and its setup slack by
    -0.95 o - 0.10 (c - c')
where 1.05 and 0.95 are the constraints' late and early derates, c is the
mean arrival of the common point of the launching and the capturing clock
paths (read from the path's clock reconvergence pessimism, 0.10 c), and c'
the new common point. For a port on the SRAM clock trunk that is the clock
root's net, c' = min(c, R) with R the root net's arrival. For a tap on a
core net it is the tap's net at most, which sits one tap buffer's delay
ahead of the pin, so c' = min(c, S - o - d) with S the pin's present
arrival and d the tap's delay. The tap is on the ungated tree, so c' never
lies below a clock gate. The clock slew at the pin moves the hold
requirement; the derivation adds the Liberty's slope for the slew cap over
the present slew.

Usage: derive_sram_offsets.py REPORT_DIR --tcl OUT.tcl --report OUT.rst
"""

import argparse
import collections
import csv
import math
import os
import re
import sys

MARGIN = 0.125        # the ECO's hold margin, ns
SETUP_AIM = 0.9       # the release's setup aim at the slow corner, ns
LATE, EARLY = 1.05, 0.95
SCENES = {"fast": ("fast", "shift_fast"), "slow": ("slow", "shift_slow")}

# Delay of the tap's buffer and its wire, by corner, ns: a buf_8 stage of
# the core tree as read in the hold reports (about 0.08 ns fast), scaled by
# the tree's ratio between the corners
TAP_DELAY_FAST = 0.08

# Slope of the SRAM inputs' hold time with the clock pin's slew, from the
# kit's Liberty for the address pins: 0.337 to 0.404 ns over 62 to 192 ps
# at the fast corner, 0.845 to 0.970 ns at the slow one
HOLD_SLEW_SLOPE = {"fast": (0.404 - 0.337) / (0.192 - 0.062),
                   "slow": (0.970 - 0.845) / (0.192 - 0.062)}
# Clock slew cap at the SRAM clock pins, ns, at each corner: the tap's
# buffer must deliver no slower an edge; the offsets are derived at it
SLEW_CAP = {"fast": 0.080, "slow": 0.200}
# Tolerance of a port's clock arrival about its plan, by corner, ns: the
# taps are discrete, and the routed wires come out faster than the
# placement's estimate of them, so a pin lands within some distance of its
# target. The offset is planned the late tolerance above the least that
# hold needs. Early costs setup only: each port may come early by as much
# as its setup cap leaves above the planned offset, and by twice the late
# tolerance at least, which the plan then keeps below the cap.
TOLERANCE_LATE = {"fast": 0.060, "typ": 0.090, "slow": 0.150}
TOLERANCE_EARLY = {c: 2 * v for c, v in TOLERANCE_LATE.items()}

KINDS = (("address and data", re.compile(r"^[AB]_(ADDR|DIN|BM)\b")),
         ("BIST address, data and mask", re.compile(r"^[AB]_BIST_(ADDR|DIN|BM)\b")),
         ("enables", re.compile(r"^[AB]_(BIST_)?(MEN|WEN|REN|EN)$")))


def pin_kind(pin):
    name = pin.split("/")[-1]
    base = re.sub(r"\[\d+\]$", "", name)
    for kind, pattern in KINDS:
        if pattern.match(base):
            return kind
    raise SystemExit(f"pin {pin} is of no known kind")


def parse_hold_report(path):
    """Worst hold path to each pin: slack, library hold time, CRPR, clock
    slew and arrival at the SRAM pin, the delay cells' delay on the path."""
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    paths = {}
    for block in blocks:
        lines = block.splitlines()
        data_end = None
        pin = None
        pads = 0.0
        pad_count = 0
        crpr = None
        hold = None
        slack = None
        clock_pin = None
        section = "launch"
        for line in lines:
            if "data arrival time" in line and section == "launch":
                section = "capture"
                continue
            m = re.match(r"^\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if m:
                slew, delay, time, name, cell = m.groups()
                if section == "launch":
                    if cell.startswith("sg13g2_dlygate"):
                        pads += float(delay)
                        pad_count += 1
                    if cell.startswith("RM_IHPSG13"):
                        pin = name
                elif cell.startswith("RM_IHPSG13") and name.endswith("CLK"):
                    clock_pin = (name, float(slew), float(time))
                continue
            m = re.match(r"^\s+([-\d.]+)\s+([-\d.]+)\s+clock reconvergence pessimism", line)
            if m:
                crpr = -float(m.group(1))
                continue
            m = re.match(r"^\s+([-\d.]+)\s+([-\d.]+)\s+library hold time", line)
            if m:
                hold = float(m.group(1))
                continue
            m = re.match(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if m:
                slack = float(m.group(1))
        if None in (pin, crpr, hold, slack, clock_pin):
            raise SystemExit(f"{path}: a path could not be read in full: {lines[0]}")
        if pin in paths:
            raise SystemExit(f"{path}: two paths to {pin}")
        paths[pin] = dict(slack=slack, hold=hold, crpr=crpr, pads=pads, pad_count=pad_count,
                          clock_slew=clock_pin[1], clock_late=clock_pin[2])
    return paths


HOLD_FIELDS = ("slack", "hold", "crpr", "pads", "pad_count", "clock_slew", "clock_late")


def read_csv(path):
    with open(path) as fh:
        return list(csv.DictReader(fh))


def solve_hold_offset(nopad, crpr, slope_extra, common):
    """Least offset o >= 0 with nopad - slope_extra + 1.05 o - 0.10 (c - c') >= MARGIN,
    c' = common(c, o) the new common point's arrival."""
    def gain(o):
        return hold_after(nopad, crpr, slope_extra, o, common)
    if gain(0.0) >= MARGIN:
        return 0.0
    lo, hi = 0.0, 3.0
    if gain(hi) < MARGIN:
        return math.inf
    for _ in range(60):
        mid = (lo + hi) / 2
        if gain(mid) >= MARGIN:
            hi = mid
        else:
            lo = mid
    return hi


def hold_after(nopad, crpr, slope_extra, o, common):
    c = crpr / 0.10
    return nopad - slope_extra + LATE * o - 0.10 * (c - common(c, o))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report_dir", help="the SRAM port report, or a folder of its tables with hold.csv")
    parser.add_argument("--extract", help="only write the tables that the derivation reads to this folder")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    args = parser.parse_args()

    scene_names = ("fast", "slow", "typ", "shift_fast", "shift_slow")
    scenes = {}
    hold_table = os.path.join(args.report_dir, "hold.csv")
    if os.path.exists(hold_table):
        for scene in scene_names:
            scenes[scene] = {}
        for row in read_csv(hold_table):
            scenes[row["scene"]][row["pin"]] = {key: (int(row[key]) if key == "pad_count" else float(row[key]))
                                                for key in HOLD_FIELDS}
    else:
        for scene in scene_names:
            path = os.path.join(args.report_dir, f"hold_{scene}.rpt")
            if not os.path.exists(path):
                raise SystemExit(f"missing {path}")
            scenes[scene] = parse_hold_report(path)
    if args.extract:
        os.makedirs(args.extract, exist_ok=True)
        with open(os.path.join(args.extract, "hold.csv"), "w") as fh:
            fh.write("scene,pin," + ",".join(HOLD_FIELDS) + "\n")
            for scene in scene_names:
                for pin in sorted(scenes[scene]):
                    p = scenes[scene][pin]
                    fh.write(f"{scene},{pin}," + ",".join(str(p[key]) for key in HOLD_FIELDS) + "\n")
        for name in ("pins.csv", "clocks.csv", "read_paths.csv", "delay_cells.csv", "collar_flops.csv"):
            src = os.path.join(args.report_dir, name)
            if not os.path.exists(src):
                raise SystemExit(f"missing {src}")
            open(os.path.join(args.extract, name), "w").write(open(src).read())
        return
    if not args.tcl or not args.report:
        raise SystemExit("--tcl and --report are needed unless --extract is given")

    pins = collections.defaultdict(dict)
    for row in read_csv(os.path.join(args.report_dir, "pins.csv")):
        pins[row["pin"]][row["scene"]] = (float(row["setup_ns"]), float(row["hold_ns"]))
        pins[row["pin"]]["port"] = row["port"]
    for pin, rows in pins.items():
        for scene in scenes:
            if pin not in scenes[scene]:
                raise SystemExit(f"{pin} has no hold path in the {scene} report")
            if abs(scenes[scene][pin]["slack"] - rows[scene][1]) > 0.0015:
                raise SystemExit(f"{pin}: the {scene} report's slack {scenes[scene][pin]['slack']} "
                                 f"differs from pins.csv's {rows[scene][1]}")

    clocks = {}
    for row in read_csv(os.path.join(args.report_dir, "clocks.csv")):
        clocks[(row["sink"], row["corner"])] = float(row["arrival_ns"])
    ratio = {c: clocks[("core registers mean", c)] / clocks[("core registers mean", "fast")]
             for c in ("fast", "typ", "slow")}
    tap_delay = {c: TAP_DELAY_FAST * ratio[c] for c in ratio}
    root_arrival = {}
    for corner in ("fast", "typ", "slow"):
        if ("clock root net", corner) not in clocks:
            raise SystemExit(f"clocks.csv gives no arrival of the clock root net at the {corner} corner")
        root_arrival[corner] = clocks[("clock root net", corner)]

    reads = {}
    for row in read_csv(os.path.join(args.report_dir, "read_paths.csv")):
        if row["scene"] == "slow":
            reads[row["port"]] = (int(row["endpoints"]), float(row["setup_ns"]) if row["setup_ns"] else None,
                                  row["endpoint"])

    cells = collections.Counter()
    cells_by_kind = collections.Counter()
    cell_delay = collections.defaultdict(list)
    for row in read_csv(os.path.join(args.report_dir, "delay_cells.csv")):
        end = row["endpoint"]
        if row["start_clock"] != row["end_clock"]:
            where = "crossings"
        elif "/" in end and end.split("/")[0].endswith("u_macro"):
            letter = end.split("/")[1][0]
            where = f"{end.split('/')[0]}:{letter}"
            cells_by_kind[(where, pin_kind(end))] += 1
        else:
            where = "registers"
        cells[where] += 1
    for scene in ("fast", "slow"):
        for pin, p in scenes[scene].items():
            if p["pad_count"]:
                cell_delay[scene].append(p["pads"] / p["pad_count"])
    mean_cell = {s: sum(v) / len(v) for s, v in cell_delay.items()}

    ports = sorted({rows["port"] for rows in pins.values()})

    def derive(port, root):
        """The port's offsets, setup cap and expected delay cells with its
        common point at the root's net (root given by corner) or at its tap
        on a core net (root None)."""
        def common(c, arrival, o, corner):
            if root is not None:
                return min(c, root[corner])
            return min(c, arrival - o - tap_delay[corner])

        port_pins = sorted(p for p, rows in pins.items() if rows["port"] == port)
        arrival = {c: clocks[(port, c)] for c in ("fast", "typ", "slow")}
        needs = {"fast": 0.0, "slow": 0.0}
        bist_needs = {"fast": 0.0, "slow": 0.0}
        cap = math.inf
        worst_setup = math.inf
        per_kind = collections.defaultdict(lambda: collections.defaultdict(list))
        for pin in port_pins:
            kind = pin_kind(pin)
            for corner, names in SCENES.items():
                extra = HOLD_SLEW_SLOPE[corner] * max(0.0, SLEW_CAP[corner] - scenes[corner][pin]["clock_slew"])
                for scene in names:
                    p = scenes[scene][pin]
                    nopad = p["slack"] - p["pads"]
                    o = solve_hold_offset(nopad, p["crpr"], extra,
                                          lambda c, o, corner=corner: common(c, arrival[corner], o, corner))
                    needs[corner] = max(needs[corner], o)
                    if "_BIST_" in pin:
                        bist_needs[corner] = max(bist_needs[corner], o)
                    per_kind[kind][f"nopad_{corner}"].append(nopad)
                    per_kind[kind][f"hold_{corner}"].append(p["slack"])
                per_kind[kind][f"req_{corner}"].append(scenes[corner][pin]["hold"])
                per_kind[kind][f"slew_{corner}"].append(scenes[corner][pin]["clock_slew"])
            setup = pins[pin]["slow"][0]
            worst_setup = min(worst_setup, setup)
            per_kind[kind]["setup_slow"].append(setup)
            # Setup cap at the slow corner, with the common point's loss
            c = scenes["slow"][pin]["crpr"] / 0.10
            lo, hi = 0.0, 3.0
            def setup_after(o):
                return setup - EARLY * o - 0.10 * (c - common(c, arrival["slow"], o, "slow"))
            if setup_after(0.0) < SETUP_AIM:
                cap = 0.0
            else:
                for _ in range(60):
                    mid = (lo + hi) / 2
                    if setup_after(mid) >= SETUP_AIM:
                        lo = mid
                    else:
                        hi = mid
                cap = min(cap, lo)
        # One tap serves every corner, so the offset scales with the tree
        want = max(needs["slow"] + TOLERANCE_LATE["slow"], (needs["fast"] + TOLERANCE_LATE["fast"]) * ratio["slow"])
        chosen = max(0.0, min(want, cap - TOLERANCE_EARLY["slow"]))
        offsets = {c: chosen * ratio[c] / ratio["slow"] for c in ("fast", "typ", "slow")}
        # The schedule counts from the core registers' mean insertion delay
        schedule = {c: offsets[c] + clocks[("core registers mean", c)] - arrival[c] for c in ("fast", "typ", "slow")}
        early = {c: max(TOLERANCE_EARLY["slow"], cap - chosen) * ratio[c] / ratio["slow"] for c in ("fast", "typ", "slow")}
        # Expected delay cells: every pin still short at a corner takes as
        # many cells as its deficit needs at that corner's cell delay
        expected = 0
        short_pins = 0
        for pin in port_pins:
            count = 0
            for corner, names in SCENES.items():
                extra = HOLD_SLEW_SLOPE[corner] * max(0.0, SLEW_CAP[corner] - scenes[corner][pin]["clock_slew"])
                for scene in names:
                    p = scenes[scene][pin]
                    after = hold_after(p["slack"] - p["pads"], p["crpr"], extra, offsets[corner],
                                       lambda c, o, corner=corner: common(c, arrival[corner], o, corner))
                    if after < MARGIN:
                        count = max(count, math.ceil((MARGIN - after) / mean_cell[corner]))
            expected += count
            short_pins += count > 0
        row = dict(port=port, arrival=arrival, needs=needs, bist_needs=bist_needs, cap=cap, want=want, offsets=offsets,
                   schedule=schedule, early=early, worst_setup=worst_setup, read=reads.get(port), cells=cells[port],
                   expected=expected, short_pins=short_pins, pins=len(port_pins),
                   common="root" if root is not None else "tap")
        return row, per_kind, port_pins

    # Every port A on the trunk from the root's net. A lane bank's port B
    # takes the trunk or a tap on a core net, whichever leaves fewer delay
    # cells at its pins; the core net on a tie, since it keeps the common
    # clock path with the write stage.
    table = []
    kind_rows = []
    options = []
    for port in ports:
        trunk, per_kind, port_pins = derive(port, root_arrival)
        if port.endswith(":B"):
            tap, tap_kind, _ = derive(port, None)
            options.append((port, tap, trunk))
            if tap["expected"] <= trunk["expected"]:
                trunk, per_kind = tap, tap_kind
        table.append(trunk)
        for kind, values in sorted(per_kind.items()):
            kind_rows.append((port, kind, len(values["setup_slow"]), values, cells_by_kind[(port, kind)]))

    # Generated schedule for the flow
    with open(args.tcl, "w") as fh:
        fh.write("# SRAM clock schedule: each port's clock arrival ahead of the core registers'\n")
        fh.write("# mean insertion delay by corner, in ns, how much earlier it may come (its\n")
        fh.write("# setup's room), the clock slew cap at its pins and its common clock point\n")
        fh.write("# with its launching registers (root: the trunk from the clock root's net;\n")
        fh.write("# tap: a tap on a core net); and how much later any port may come, by corner.\n")
        fh.write("# Generated by scripts/derive_sram_offsets.py from the SRAM port report of\n")
        fh.write(f"# the measured block; do not edit. Tap delay {TAP_DELAY_FAST:.3f} ns fast, margin\n")
        fh.write(f"# {MARGIN} ns, setup aim {SETUP_AIM} ns.\n")
        fh.write("set sram_clock_tolerance {" + " ".join(f"{c} {TOLERANCE_LATE[c]:.3f}" for c in ("fast", "typ", "slow")) + "}\n")
        fh.write("set sram_clock_schedule {\n")
        for row in table:
            o = row["schedule"]
            e = row["early"]
            fh.write(f"    {{{row['port'].replace(':', ' ')}}} {{fast {o['fast']:.3f} typ {o['typ']:.3f} slow {o['slow']:.3f} "
                     f"early_fast {e['fast']:.3f} early_typ {e['typ']:.3f} early_slow {e['slow']:.3f} "
                     f"slew_fast {SLEW_CAP['fast']:.3f} slew_slow {SLEW_CAP['slow']:.3f} common {row['common']}}}\n")
        fh.write("}\n")

    def rng(values, fmt="{:.3f}"):
        return f"{fmt.format(min(values))} to {fmt.format(max(values))}"

    out = []
    out.append(f"Derived from {args.report_dir}: margin {MARGIN} ns, setup aim {SETUP_AIM} ns, "
               f"tap delay {tap_delay['fast']:.3f}/{tap_delay['slow']:.3f} ns (fast/slow), "
               f"slew cap {SLEW_CAP['fast']*1000:.0f}/{SLEW_CAP['slow']*1000:.0f} ps, "
               f"mean delay cell {mean_cell['fast']:.3f}/{mean_cell['slow']:.3f} ns.")
    out.append("")
    out.append("Per port and pin kind (hold and setup in ns; hold without pads is the worst path's slack less its delay cells' delay; both modes):")
    out.append("")
    header = ("port", "kind", "pins", "hold req fast", "hold req slow", "clock slew fast/slow ps",
              "hold fast", "hold slow", "no pads fast", "no pads slow", "setup slow", "delay cells")
    rows = []
    for port, kind, n, v, cnt in kind_rows:
        rows.append((port, kind, str(n), rng(v["req_fast"]), rng(v["req_slow"]),
                     f"{min(v['slew_fast'])*1000:.0f}-{max(v['slew_fast'])*1000:.0f}/{min(v['slew_slow'])*1000:.0f}-{max(v['slew_slow'])*1000:.0f}",
                     f"{min(v['hold_fast']):.3f}", f"{min(v['hold_slow']):.3f}",
                     f"{min(v['nopad_fast']):.3f}", f"{min(v['nopad_slow']):.3f}",
                     f"{min(v['setup_slow']):.3f}", str(cnt)))
    out.extend(grid(header, rows))
    out.append("")
    out.append("Per port (offsets in ns ahead of the present arrival; read paths' worst setup at slow):")
    out.append("")
    header = ("port", "arrival fast/slow", "need fast", "need slow", "setup cap slow", "offset fast", "offset typ",
              "offset slow", "ahead of mean f/t/s", "worst input setup", "read paths setup", "delay cells now", "expected", "short pins")
    rows = []
    for row in table:
        read = row["read"]
        read_text = "none (no read data)" if not read or read[1] is None else f"{read[1]:.3f} ({read[0]} ends)"
        rows.append((row["port"], f"{row['arrival']['fast']:.3f}/{row['arrival']['slow']:.3f}",
                     f"{row['needs']['fast']:.3f}", f"{row['needs']['slow']:.3f}",
                     f"{row['cap']:.3f}", f"{row['offsets']['fast']:.3f}", f"{row['offsets']['typ']:.3f}",
                     f"{row['offsets']['slow']:.3f}",
                     "/".join(f"{row['schedule'][c]:.3f}" for c in ("fast", "typ", "slow")),
                     f"{row['worst_setup']:.3f}", read_text,
                     str(row["cells"]), str(row["expected"]), f"{row['short_pins']}/{row['pins']}"))
    out.extend(grid(header, rows))
    out.append("")
    out.append("Port B on a tap of a core net or on the trunk (offsets fast/slow, setup cap and expected delay cells; the choice is the one with fewer cells, the core net on a tie):")
    out.append("")
    header = ("port", "core net: offset f/s", "cap slow", "expected", "trunk: offset f/s", "cap slow", "expected", "chosen")
    rows = []
    for port, tap, trunk in options:
        chosen = "core net" if tap["expected"] <= trunk["expected"] else "trunk"
        rows.append((port, f"{tap['offsets']['fast']:.3f}/{tap['offsets']['slow']:.3f}", f"{tap['cap']:.3f}", str(tap["expected"]),
                     f"{trunk['offsets']['fast']:.3f}/{trunk['offsets']['slow']:.3f}", f"{trunk['cap']:.3f}", str(trunk["expected"]), chosen))
    out.extend(grid(header, rows))
    out.append("")
    # Late collar branch: where a port's offset leaves its BIST pins short,
    # a later clock on the collars' registers would have to make up the
    # rest; it delays their data inputs' hold and the setup of their paths
    # to anything but the SRAM pins by the same amount
    collars = {row["port"]: row for row in read_csv(os.path.join(args.report_dir, "collar_flops.csv"))}
    out.append("Late collar branch, where the port's offset leaves its BIST pins short (ns; the branch's delay at the fast corner, slow = fast x %.2f):" % ratio["slow"])
    out.append("")
    header = ("port", "BIST need fast", "offset fast", "short by", "collar flops", "hold into them fast",
              "setup out of them slow", "room for a late branch fast", "verdict")
    rows = []
    for row in table:
        short = row["bist_needs"]["fast"] + TOLERANCE_LATE["fast"] - row["offsets"]["fast"]
        if short <= 0.0005:
            continue
        c = collars[row["port"]]
        room = min(float(c["hold_into_fast_ns"]) - MARGIN, (float(c["setup_out_slow_ns"]) - SETUP_AIM) / ratio["slow"])
        verdict = "could cover it" if room >= short else ("could cover %.3f of it" % max(room, 0.0))
        rows.append((row["port"], f"{row['bist_needs']['fast']:.3f}", f"{row['offsets']['fast']:.3f}", f"{short:.3f}",
                     c["flops"], f"{float(c['hold_into_fast_ns']):.3f}", f"{float(c['setup_out_slow_ns']):.3f}",
                     f"{room:.3f}", verdict))
    if rows:
        out.extend(grid(header, rows))
    else:
        out.append("(no port)")
    out.append("")
    total_now = sum(cells.values())
    sram_now = sum(r["cells"] for r in table)
    sram_expected = sum(r["expected"] for r in table)
    out.append(f"Delay cells now: {total_now} in all, {sram_now} at SRAM pins, {cells['registers']} into registers "
               f"inside one clock, {cells['crossings']} on crossings. Expected at the SRAM pins under the offsets: "
               f"{sram_expected}; in all, with the rest unchanged: {sram_expected + cells['registers'] + cells['crossings']}.")
    open(args.report, "w").write("\n".join(out) + "\n")
    print("\n".join(out))


def grid(header, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *rows)]
    line = "+" + "+".join("-" * (w + 2) for w in widths) + "+"
    out = [line, "| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |", line.replace("-", "=")]
    for row in rows:
        out.append("| " + " | ".join(str(x).ljust(w) for x, w in zip(row, widths)) + " |")
        out.append(line)
    return out


if __name__ == "__main__":
    main()
