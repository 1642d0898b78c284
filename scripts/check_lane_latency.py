#!/usr/bin/env python3
"""Lane latency: register stages from the issue registers behind each lane's read pins to its write pins."""

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed DEF or structural Verilog")
    parser.add_argument("--top", default=None)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane", nargs="+", default=["u_lane0", "u_lane1"])
    parser.add_argument("--limit", type=int, default=8)
    parser.add_argument("--sequencer", required=True,
                        help="sequencer RTL, whose LANE_LATENCY the netlist must match")
    parser.add_argument("--read-port", default=r"A_(ADDR|MEN|REN)(\[\d+\])?", help="bank inputs that start a read")
    parser.add_argument("--read-data", default=r"A_DOUT\[\d+\]", help="bank outputs of a read")
    parser.add_argument("--write-pins", default=r"B_(DIN|ADDR)\[\d+\]", help="bank write pins that the paths must reach")
    arguments = parser.parse_args()

    try:
        library = netlist_graph.Library(arguments.liberty, arguments.lef)
        netlist = netlist_graph.read_netlist(arguments.netlist, library, arguments.top)
    except (OSError, netlist_graph.NetlistError) as error:
        print(f"lane latency: cannot read the design: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    try:
        with open(arguments.sequencer) as handle:
            found = re.findall(r"localparam\s+int\s+LANE_LATENCY\s*=\s*(\d+)\s*;", handle.read())
    except OSError as error:
        found = []
        print(f"lane latency: cannot read {arguments.sequencer}: {error}")
    if len(found) != 1:
        print(f"lane latency: no single LANE_LATENCY in {arguments.sequencer}")
        print("0 passed, 1 failed")
        sys.exit(1)
    expected_latency = int(found[0])

    read_port = re.compile(arguments.read_port + r"\Z")
    read_data = re.compile(arguments.read_data + r"\Z")
    write_pins = re.compile(arguments.write_pins + r"\Z")
    depth_cap = arguments.limit + 4

    placed = arguments.netlist.endswith(".def")
    print(f"lane latency on the {'placed' if placed else 'synthesized'} netlist {arguments.netlist}, limit {arguments.limit} cycles, "
          f"{expected_latency} cycles in the sequencer")

    tally = netlist_graph.Tally()
    item = tally.item
    rows = []

    for lane in arguments.lane:
        banks = [i for i in netlist.instances.values()
                 if i.cell.kind == "macro" and netlist_graph.under(i.name, lane)
                 and any(p.startswith("A_ADDR") for p in i.cell.pins)]
        if not banks:
            item(False, f"{lane}: no bank with A_ADDR pins")
            continue
        bank_names = {b.name for b in banks}

        # Address issue: flops behind the read pins. The issue logic drives
        # the pins directly, so none of these flops may belong to the lane.
        sources = set()
        seen = set()
        pending = [b.pins[p] for b in banks for p in b.pins if read_port.match(p)]
        undriven = []
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = netlist.drivers.get(net, [])
            if not drivers:
                undriven.append(netlist.net_names.get(net, net))
            for name, pin in drivers:
                if name is None:
                    undriven.append(pin)
                    continue
                instance = netlist.instances[name]
                if instance.cell.kind == "flop":
                    sources.add(name)
                elif instance.cell.kind in ("logic", "buffer", "inverter"):
                    pending.extend(instance.pins[p] for p, d in instance.cell.pins.items()
                                   if d == "input" and p in instance.pins)
                elif instance.cell.kind != "tie":
                    undriven.append(f"{name}/{pin} ({instance.cell.kind})")
        if undriven or not sources:
            item(False, f"{lane}: bank read pins not driven by flops alone: {undriven[:4]}")
            continue
        inside = sorted(name for name in sources if netlist_graph.under(name, lane))
        if inside:
            item(False, f"{lane}: {len(inside)} registers of the lane drive its read pins "
                        f"({', '.join(inside[:4])}{', ...' if len(inside) > 4 else ''})")
            continue

        # Walk forward, counting register stages
        # The bank read counts as a stage (an A-port input reaches A_DOUT one
        # clock later). A write pin reached after c stages takes the result of
        # a butterfly issued in cycle t at the end of cycle t + c.
        reached = {}
        left = set()
        queue = deque()
        visited = set()
        for name in sorted(sources):
            instance = netlist.instances[name]
            for pin, direction in instance.cell.pins.items():
                if direction == "output" and pin in instance.pins:
                    queue.append((instance.pins[pin], 0))
        while queue:
            net, count = queue.popleft()
            if (net, count) in visited:
                continue
            visited.add((net, count))
            for name, pin in netlist.loads.get(net, []):
                if name is None:
                    continue
                instance = netlist.instances[name]
                kind = instance.cell.kind
                if kind in ("logic", "buffer", "inverter"):
                    for out_pin, direction in instance.cell.pins.items():
                        if direction == "output" and out_pin in instance.pins:
                            queue.append((instance.pins[out_pin], count))
                elif kind == "flop":
                    cell = instance.cell
                    if pin in cell.clock_pins | cell.scan_pins | cell.async_pins or name in sources:
                        continue
                    if not netlist_graph.under(name, lane):
                        left.add(name)
                        continue
                    if count + 1 > depth_cap:
                        reached.setdefault(("over", "", ""), set()).add(count + 1)
                        continue
                    for out_pin, direction in cell.pins.items():
                        if direction == "output" and out_pin in instance.pins:
                            queue.append((instance.pins[out_pin], count + 1))
                elif kind == "macro" and name in bank_names:
                    if write_pins.match(pin):
                        reached.setdefault((name, re.sub(r"\[\d+\]$", "", pin), pin), set()).add(count)
                    elif read_port.match(pin) and count + 1 <= depth_cap:
                        for out_pin in instance.pins:
                            if read_data.match(out_pin):
                                queue.append((instance.pins[out_pin], count + 1))
                elif kind in ("latch", "clock_gate", "macro"):
                    left.add(name)

        expected = [(b.name, re.sub(r"\[\d+\]$", "", p), p) for b in banks for p in b.pins if write_pins.match(p)]
        missing = [f"{b}/{p}" for b, _, p in expected if (b, _, p) not in reached]
        counts = set()
        for key, values in reached.items():
            counts |= values
        for bank in sorted(bank_names):
            for group in sorted({g for b, g, _ in expected if b == bank}):
                pins = [p for b, g, p in expected if b == bank and g == group]
                seen_counts = set()
                for p in pins:
                    seen_counts |= reached.get((bank, group, p), set())
                hit = sum(1 for p in pins if (bank, group, p) in reached)
                rows.append((lane, bank[len(lane) + 1:], group, hit, len(pins), sorted(seen_counts)))

        fixed = len(counts) == 1 and ("over", "", "") not in reached
        latency = max(counts) if counts else None
        ok = (fixed and not missing and latency is not None and latency <= arguments.limit
              and latency == expected_latency)
        issue = sorted({netlist_graph.register_base(name, "") for name in sources})
        detail = (f"{len(sources)} issue registers ({', '.join(issue[:4])}{', ...' if len(issue) > 4 else ''}), "
                  f"{len(expected) - len(missing)} of {len(expected)} write pins reached")
        if counts:
            detail += f", stages on the paths {sorted(counts)}"
        if missing:
            detail += f", not reached: {', '.join(missing[:4])}"
        if ("over", "", "") in reached:
            detail += f", paths longer than {depth_cap} stages"
        if len(counts) > 1:
            odd = sorted(f"{b}/{p} {sorted(v)}" for (b, _, p), v in reached.items() if b != "over" and v != {min(counts)})
            detail += f", not fixed: {', '.join(odd[:3])}"
        if fixed and latency != expected_latency:
            detail += f", latency {latency} cycles against {expected_latency} in the sequencer"
        if ok:
            detail += f", fixed latency {latency} cycles"
        item(ok, f"{lane}: {detail}")
        if left:
            print(f"      paths also reach {len(left)} registers or macros outside the lane, which are not counted "
                  f"(for example {sorted(left)[0]})")

    print()
    print(f"{'Lane':<10} {'Bank':<18} {'Pins':<8} {'Reached':>9}  Stages")
    for lane, bank, group, hit, total, counts in rows:
        print(f"{lane:<10} {bank:<18} {group:<8} {hit:>4}/{total:<4}  {', '.join(map(str, counts)) or '-'}")
    print()
    sys.exit(tally.close())


if __name__ == "__main__":
    main()
