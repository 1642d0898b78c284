"""Where the sequencer's issue logic sits, and how long its nets are.

python3 scripts/report_issue_logic.py --def BLOCK.def --liberty CELLS.lib --lef CELLS.lef MACRO.lef ...

The issue registers (the butterfly count, the pass masks, the span and the
pass flags) feed the A pins of all four banks in the same cycle. This
report reads a placed or routed DEF and gives
- the issue registers: count, bounding box and centre;
- the issue cone: every cell on the way from those registers to the banks'
  A pins (in the registers' forward cone and in the pins' backward cone,
  buffers and the lanes' pass/sweep selects included), its bounding box;
- the issue nets: the output nets of the registers and of the cone, their
  count and total routed wire length (for a DEF without routes, the sum of
  their half perimeters, and it says so).
It is a measurement for the run records, not a pass/fail check, and it
stops with exit 1 when the DEF, a register pattern or the cone is empty or
a routing statement cannot be read.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph  # noqa: E402

REGISTERS = ["u_sequencer.butterfly_previous*", "u_sequencer.low_mask*",
             "u_sequencer.span*", "u_sequencer.pass_valid*"]
BANKS = ["u_lane0.u_bank*", "u_lane1.u_bank*"]
PINS = "A_*"


def fail(message):
    print(f"issue logic: {message}")
    sys.exit(1)


def routed_lengths(path, wanted, units):
    """Routed length in um of each wanted net, from the NETS section."""
    lengths = {}
    in_nets = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "NETS":
                    in_nets = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if statement and statement[0] == "-":
                    name = netlist_graph._def_name(statement[1])
                    if name in wanted:
                        lengths[name] = statement_length(statement, name) / units
                statement = []
    return lengths


def statement_length(words, name):
    total = 0
    position = 0
    routed = False
    previous = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            routed = routed or word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            previous = None
            position += 2  # the layer
            continue
        if word == "RECT" or word == "VIRTUAL":
            position += 6 if word == "RECT" else 5
            continue
        if routed and word == "(" and position + 3 < len(words):
            end = words.index(")", position)
            point = words[position + 1:end]
            if len(point) < 2:
                raise ValueError(f"net {name}: unreadable point {point}")
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            position = end + 1
            continue
        position += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        library = netlist_graph.Library(arguments.liberty, arguments.lef)
        netlist = netlist_graph.read_def(arguments.def_file, library)
    except (OSError, netlist_graph.NetlistError) as error:
        fail(f"cannot read the design: {error}")
    instances = netlist.instances

    registers = []
    for pattern in REGISTERS:
        found = [i for i in instances.values()
                 if i.cell.kind == "flop" and netlist_graph.glob(pattern).match(i.name)]
        if not found:
            fail(f"no register matches {pattern}")
        registers.extend(found)
    register_names = {i.name for i in registers}

    def output_nets(instance):
        return [net for pin, net in instance.pins.items() if instance.cell.pins.get(pin) == "output"]

    def passes(instance):
        return instance.cell.kind in ("logic", "buffer", "inverter")

    forward = set()
    queue = list(registers)
    while queue:
        instance = queue.pop()
        for net in output_nets(instance):
            for name, _pin in netlist.loads.get(net, []):
                if name is not None and name not in forward and passes(instances[name]):
                    forward.add(name)
                    queue.append(instances[name])

    backward = set()
    queue = []
    banks = [i for i in instances.values() if i.cell.kind == "macro"
             and any(netlist_graph.glob(p).match(i.name) for p in BANKS)]
    if len(banks) != 4:
        fail(f"expected four banks, found {len(banks)}")
    for bank in banks:
        for pin, net in bank.pins.items():
            if netlist_graph.glob(PINS).match(pin) and bank.cell.pins.get(pin) == "input":
                queue.append(net)
    while queue:
        net = queue.pop()
        for name, _pin in netlist.drivers.get(net, []):
            if name is None or name in backward or not passes(instances[name]):
                continue
            backward.add(name)
            instance = instances[name]
            queue.extend(n for p, n in instance.pins.items() if instance.cell.pins.get(p) == "input")
    cone = sorted(forward & backward)
    if not cone:
        fail("no cell between the issue registers and the banks' A pins")

    def box(members):
        xs = [instances[n].location[0] for n in members if instances[n].location]
        ys = [instances[n].location[1] for n in members if instances[n].location]
        if len(xs) != len(members):
            fail("an issue cell is not placed")
        return (min(xs), min(ys), max(xs), max(ys), sum(xs) / len(xs), sum(ys) / len(ys))

    nets = set()
    for name in list(register_names) + cone:
        nets.update(output_nets(instances[name]))
    with open(arguments.def_file) as stream:
        units = 1000
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
    try:
        lengths = routed_lengths(arguments.def_file, nets, units)
    except ValueError as error:
        fail(f"cannot read a route: {error}")
    routed = [n for n in nets if lengths.get(n, 0.0) > 0.0]

    print(f"issue logic in {arguments.def_file}")
    xl, yl, xh, yh, cx, cy = box(sorted(register_names))
    print(f"registers: {len(registers)}, from ({xl:.1f}, {yl:.1f}) to ({xh:.1f}, {yh:.1f}) um, centre ({cx:.1f}, {cy:.1f}) um")
    xl, yl, xh, yh, cx, cy = box(cone)
    print(f"cone to the A pins: {len(cone)} cells, from ({xl:.1f}, {yl:.1f}) to ({xh:.1f}, {yh:.1f}) um, centre ({cx:.1f}, {cy:.1f}) um")
    if len(routed) == len(nets):
        print(f"nets: {len(nets)}, routed wire {sum(lengths.values()):.0f} um")
    elif not routed:
        total = 0.0
        for net in nets:
            points = [instances[n].location for n, _p in netlist.drivers.get(net, []) + netlist.loads.get(net, [])
                      if n is not None and instances[n].location]
            if points:
                total += max(p[0] for p in points) - min(p[0] for p in points) \
                    + max(p[1] for p in points) - min(p[1] for p in points)
        print(f"nets: {len(nets)}, not routed in this DEF: half perimeters of the cells' origins {total:.0f} um")
    else:
        fail(f"{len(nets) - len(routed)} of {len(nets)} issue nets have no route in a routed DEF")


if __name__ == "__main__":
    main()
