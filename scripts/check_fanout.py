#!/usr/bin/env python3
"""Loads of every flop in the sequencer, twiddle distribution and re-indexer."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph  # noqa: E402


def flop_loads(netlist, instance):
    """Input pins reached from the flop's outputs through buffers and inverters."""
    loads = []
    for pin, direction in instance.cell.pins.items():
        if direction == "output" and pin in instance.pins:
            loads.extend(netlist.through_buffers(instance.pins[pin]))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed DEF or structural Verilog")
    parser.add_argument("--top", default=None)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", default=["u_sequencer", "u_twiddle", "u_reindex"])
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    try:
        library = netlist_graph.Library(arguments.liberty, arguments.lef)
        netlist = netlist_graph.read_netlist(arguments.netlist, library, arguments.top)
    except (OSError, netlist_graph.NetlistError) as error:
        print(f"fanout: cannot read the design: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    placed = arguments.netlist.endswith(".def")
    print(f"fanout on the {'placed' if placed else 'synthesized'} netlist {arguments.netlist}, "
          f"limit {arguments.limit} loads through buffers and inverters")

    passed = 0
    failed = 0
    measured = []
    for scope in arguments.scope:
        flops = [i for i in netlist.instances.values()
                 if i.cell.kind == "flop" and netlist_graph.under(i.name, scope)]
        if not flops:
            print(f"FAIL  {scope}: no flop found")
            failed += 1
            continue
        over = 0
        for flop in flops:
            loads = flop_loads(netlist, flop)
            direct = sum(len(netlist.loads.get(flop.pins[p], [])) for p, d in flop.cell.pins.items()
                         if d == "output" and p in flop.pins)
            measured.append((len(loads), direct, flop))
            if len(loads) > arguments.limit:
                over += 1
        worst = max((m for m in measured if m[2] in flops), key=lambda m: m[0])
        ok = over == 0
        print(f"{'PASS' if ok else 'FAIL'}  {scope}: {len(flops)} flops, {over} over {arguments.limit}, "
              f"worst {worst[0]} loads ({worst[2].name})")
        if ok:
            passed += 1
        else:
            failed += 1

    measured.sort(key=lambda m: (-m[0], m[2].name))
    shown = measured[:max(arguments.worst, min(40, sum(1 for m in measured if m[0] > arguments.limit)))]
    print()
    print(f"{'Flop':<56} {'Cell':<18} {'Loads':>5} {'On net':>6}  Result")
    for count, direct, flop in shown:
        result = "PASS" if count <= arguments.limit else "FAIL"
        print(f"{flop.name:<56} {flop.master:<18} {count:>5} {direct:>6}  {result}")
    hidden = sum(1 for m in measured[len(shown):] if m[0] > arguments.limit)
    if hidden:
        print(f"and {hidden} more flops over the limit")
    print()
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
