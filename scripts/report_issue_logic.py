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
With --picture it also draws the block, the issue registers in red and the
cone in orange. It is a measurement for the run records, not a pass/fail
check, and it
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
    """Routed length in um of each wanted net, from the NETS section, and
    whether any net of the DEF has a route."""
    lengths = {}
    any_route = False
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
                    any_route = any_route or "ROUTED" in statement
                    name = netlist_graph._def_name(statement[1])
                    if name in wanted:
                        lengths[name] = statement_length(statement, name) / units
                statement = []
    return lengths, any_route


def statement_length(words, name):
    """Sum of the segments of a net's routing statement, in database units.
    A path starts at each ROUTED or NEW; RECT patches add no length, and a
    VIRTUAL point moves the path without wire."""
    total = 0
    position = 0
    routed = False
    previous = None

    def point_at(start):
        try:
            end = words.index(")", start)
        except ValueError:
            raise ValueError(f"net {name}: unterminated point")
        point = words[start + 1:end]
        if len(point) < 2 or (previous is None and "*" in point[:2]):
            raise ValueError(f"net {name}: unreadable point {point}")
        x = previous[0] if point[0] == "*" else int(point[0])
        y = previous[1] if point[1] == "*" else int(point[1])
        return (x, y), end + 1

    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            routed = routed or word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            previous = None
            position += 2  # the layer
            continue
        if routed and word == "RECT":
            position = words.index(")", position) + 1
            continue
        if routed and word == "VIRTUAL":
            previous, position = point_at(position + 1)
            continue
        if routed and word == "(":
            point, position = point_at(position)
            if previous is not None:
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            continue
        position += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", help="also draw the block with the issue logic marked into this PNG")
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
        lengths, any_route = routed_lengths(arguments.def_file, nets, units)
    except ValueError as error:
        fail(f"cannot read a route: {error}")
    routed = [n for n in nets if lengths.get(n, 0.0) > 0.0]
    if any_route and len(routed) != len(nets):
        fail(f"{len(nets) - len(routed)} of {len(nets)} issue nets have no route in a routed DEF")

    print(f"issue logic in {arguments.def_file}")
    xl, yl, xh, yh, cx, cy = box(sorted(register_names))
    print(f"registers: {len(registers)}, from ({xl:.1f}, {yl:.1f}) to ({xh:.1f}, {yh:.1f}) um, centre ({cx:.1f}, {cy:.1f}) um")
    xl, yl, xh, yh, cx, cy = box(cone)
    print(f"cone to the A pins: {len(cone)} cells, from ({xl:.1f}, {yl:.1f}) to ({xh:.1f}, {yh:.1f}) um, centre ({cx:.1f}, {cy:.1f}) um")
    if len(routed) == len(nets):
        print(f"nets: {len(nets)}, routed wire {sum(lengths.values()):.0f} um")
        # Each net's wire is put to the banks that it leads to through the cone
        cone_set = set(cone)
        bank_names = {bank.name for bank in banks}
        reached = {}

        def banks_of(name):
            if name in reached:
                return reached[name]
            reached[name] = frozenset()
            found = set()
            for net in output_nets(instances[name]):
                for load, pin in netlist.loads.get(net, []):
                    if load is None:
                        continue
                    if load in bank_names and netlist_graph.glob(PINS).match(pin):
                        found.add(load.rsplit(".", 1)[0])
                    elif load in cone_set:
                        found |= banks_of(load)
            reached[name] = frozenset(found)
            return reached[name]

        split = {}
        for net in nets:
            drivers = [n for n, _p in netlist.drivers.get(net, []) if n is not None]
            banks = banks_of(drivers[0]) if drivers else frozenset()
            key = "all four banks" if len(banks) == 4 else (" and ".join(sorted(banks)) or "no bank")
            split[key] = split.get(key, 0.0) + lengths[net]
        for key in sorted(split):
            print(f"  wire to {key}: {split[key]:.0f} um")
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
    if arguments.picture:
        draw(arguments, netlist, register_names, set(cone), units)


def draw(arguments, netlist, registers, cone, units, width=1200):
    """The die, the SRAMs and every cell, with the issue registers in red and
    the cone to the A pins in orange."""
    import struct
    import zlib

    try:
        import numpy
    except ImportError:
        fail("the picture needs NumPy")
    die = None
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(w) for w in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                die = list(zip(numbers[0::2], numbers[1::2]))
                break
    if not die:
        fail("the DEF has no DIEAREA")
    sizes = {}
    for path in arguments.lef:
        with open(path) as stream:
            macro = None
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    units = float(units)
    die_w = max(x for x, _ in die) / units
    die_h = max(y for _, y in die) / units
    scale = (width - 1) / die_w
    height = int(die_h * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def rows(y0, y1):
        return slice(max(0, height - 1 - int(y1 * scale)), height - int(y0 * scale))

    def cols(x0, x1):
        return slice(max(0, int(x0 * scale)), int(x1 * scale) + 1)

    # The L: the die box less the part that no edge of the polygon bounds
    image[:, :] = (235, 235, 235)
    corner = [(x / units, y / units) for x, y in die
              if 0 < x < max(p[0] for p in die) and 0 < y < max(p[1] for p in die)]
    if corner:
        cx, cy = corner[0]
        image[rows(cy, die_h), cols(0, cx)] = (255, 255, 255)
    for instance in netlist.instances.values():
        if instance.location is None:
            continue
        x, y = instance.location
        if instance.cell.kind == "macro":
            w, h = sizes.get(instance.master, (0.0, 0.0))
            image[rows(y, y + h), cols(x, x + w)] = (90, 110, 160)
        else:
            image[rows(y, y + 3.78), cols(x, x + 1.0)] = (175, 175, 175)
    for names, colour, size in ((cone, (240, 140, 0), 6.0), (registers, (210, 0, 0), 9.0)):
        for name in names:
            x, y = netlist.instances[name].location
            image[rows(y - size, y + size), cols(x - size, x + size)] = colour

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(arguments.picture, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"picture: {arguments.picture}")


if __name__ == "__main__":
    main()
